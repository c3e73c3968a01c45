// Substream mux of a slice pair: two mux lanes, one per slice.
module substream_mux
  import dsc_pkg::*;
#(
  parameter int EBUF_DEPTH = 2048
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             en,
  input  logic             clear,

  input  logic [1:0]       elem_valid,
  input  elem_rec_t [1:0]  elem,
  output logic [1:0]       elem_ready,

  output logic [1:0]       eb_valid,
  output logic [1:0][47:0] eb_data,
  output logic [1:0]       eb_last,
  input  logic [1:0]       eb_pop,
  output logic [1:0]       eb_room,

  input  logic             peak_clear,
  output logic [1:0][15:0] bal_peak,
  output logic [1:0][15:0] ebuf_peak,
  output logic             fault_request_short,
  output logic             fault_ebuf_overflow
);

  logic [1:0] short;
  logic [1:0] overflow;

  for (genvar i = 0; i < 2; i++) begin : g_lane
    mux_lane #(.EBUF_DEPTH(EBUF_DEPTH)) u_lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .en                  (en),
      .clear               (clear),
      .elem_valid          (elem_valid[i]),
      .elem                (elem[i]),
      .elem_ready          (elem_ready[i]),
      .eb_valid            (eb_valid[i]),
      .eb_data             (eb_data[i]),
      .eb_last             (eb_last[i]),
      .eb_pop              (eb_pop[i]),
      .eb_room             (eb_room[i]),
      .peak_clear          (peak_clear),
      .bal_peak            (bal_peak[i]),
      .ebuf_peak           (ebuf_peak[i]),
      .fault_request_short (short[i]),
      .fault_ebuf_overflow (overflow[i])
    );
  end

  assign fault_request_short = |short;
  assign fault_ebuf_overflow = |overflow;

endmodule
