// Two slice encoders with their shared group former and substream mux.
module slice_pair
  import dsc_pkg::*;
#(
  parameter int EBUF_DEPTH = 2048
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             en,
  input  logic             clear,

  input  logic             pix_valid,
  input  logic [1:0][21:0] pix,             // {sof, sol, y, c} per slice
  input  desc_t            cfg,

  output logic [1:0]       eb_valid,
  output logic [1:0][47:0] eb_data,
  output logic [1:0]       eb_last,
  input  logic [1:0]       eb_pop,
  output logic [1:0]       eb_room,

  input  logic             peak_clear,
  output logic [1:0][15:0] bal_peak,
  output logic [1:0][15:0] ebuf_peak,
  output logic             fault_request_short,
  output logic             fault_ebuf_overflow,
  output logic             overrun,

  output logic [1:0]       grp_probe,
  output logic [1:0][3:0]  qp_probe,
  output logic [1:0][3:0]  fullness_probe   // F modulo 16
);

  // SLICE ENCODERS
  logic [1:0]     grp_valid;
  grp_rec_t [1:0] grp;

  for (genvar i = 0; i < 2; i++) begin : g_slice
    slice_encoder u_encoder (
      .clk       (clk),
      .rst_n     (rst_n),
      .en        (en),
      .pix_valid (pix_valid),
      .pix_sof   (pix[i][21]),
      .pix_sol   (pix[i][20]),
      .pix_y     (pix[i][19:10]),
      .pix_c     (pix[i][9:0]),
      .cfg       (cfg),
      .grp_valid (grp_valid[i]),
      .grp       (grp[i])
    );
  end

  // GROUP FORMER
  logic [1:0]      elem_valid;
  elem_rec_t [1:0] elem;
  logic [1:0]      elem_ready;

  group_former u_former (
    .clk        (clk),
    .rst_n      (rst_n),
    .en         (en),
    .clear      (clear),
    .grp_valid  (grp_valid),
    .grp        (grp),
    .elem_valid (elem_valid),
    .elem       (elem),
    .elem_ready (elem_ready),
    .overrun    (overrun)
  );

  // SUBSTREAM MUX
  substream_mux #(.EBUF_DEPTH(EBUF_DEPTH)) u_mux (
    .clk                 (clk),
    .rst_n               (rst_n),
    .en                  (en),
    .clear               (clear),
    .elem_valid          (elem_valid),
    .elem                (elem),
    .elem_ready          (elem_ready),
    .eb_valid            (eb_valid),
    .eb_data             (eb_data),
    .eb_last             (eb_last),
    .eb_pop              (eb_pop),
    .eb_room             (eb_room),
    .peak_clear          (peak_clear),
    .bal_peak            (bal_peak),
    .ebuf_peak           (ebuf_peak),
    .fault_request_short (fault_request_short),
    .fault_ebuf_overflow (fault_ebuf_overflow)
  );

  // PROBES
  // Stuffing adds 48 bits, which leaves F modulo 16 unchanged.
  /* verilator lint_off UNUSEDSIGNAL */  // only the initial delay is needed here
  rc_set_t    params;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] budget;

  assign params = rc_set(cfg.rc_set);
  assign budget = (cfg.bpp == 4'd6) ? 4'd4 : 4'd0;      // 36 and 48 modulo 16

  for (genvar i = 0; i < 2; i++) begin : g_probe
    logic [7:0] group_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_count       <= '0;
        qp_probe[i]       <= '0;
        fullness_probe[i] <= '0;
        grp_probe[i]      <= 1'b0;
      end else begin
        grp_probe[i] <= en && grp_valid[i];
        if (en && grp_valid[i]) begin
          logic [7:0] index;
          logic [3:0] base;
          index             = grp[i].slice_first ? 8'd0 : group_count;
          base              = grp[i].slice_first ? 4'd0 : fullness_probe[i];
          qp_probe[i]       <= grp[i].qp;
          fullness_probe[i] <= base + grp[i].bits[3:0] - ((index >= params.init_delay) ? budget : 4'd0);
          if (index != 8'hFF) group_count <= index + 8'd1;
        end
      end
    end
  end

endmodule
