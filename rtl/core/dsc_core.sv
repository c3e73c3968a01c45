// Compression core: four slice encoders in two pairs, interleaver, packer and frame control.
module dsc_core
  import dsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       rd_valid,
  input  logic [3:0][21:0] rd_data,
  output logic [3:0]       rd_pop,

  input  logic             desc_req,
  input  desc_t            desc,
  output logic             desc_ack,
  output logic             frame_done,
  /* verilator lint_off SYMRSVDWORD */  // port name fixed by the core interface
  input  logic             abort,
  /* verilator lint_on SYMRSVDWORD */

  output logic             lf_wr,
  output logic [63:0]      lf_data,
  output logic             lf_sop,
  output logic             lf_eop,
  output logic             lf_drop,
  input  logic             lf_full,
  input  logic             lf_drained,

  output logic [3:0][15:0] bal_peak,
  output logic [3:0][15:0] ebuf_peak,
  input  logic             peak_clear,
  output logic             fault_request_short,
  output logic             fault_ebuf_overflow,
  output logic             busy,
  output logic [63:0]      probes
);

  // FRAME CONTROL
  desc_t       cfg;
  logic [7:0]  chunk_words;
  logic        en;
  logic        pix_valid;
  logic [3:0][21:0] pix;
  logic        clear;
  logic        start;
  logic        cut;
  logic        frame_sent;
  logic        frame_last;
  logic        closing;
  logic [3:0]  eb_room;
  logic [2:0]  state;
  logic        sync_error;
  logic        ctrl_busy;

  core_ctrl u_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_pop      (rd_pop),
    .desc_req    (desc_req),
    .desc        (desc),
    .desc_ack    (desc_ack),
    .frame_done  (frame_done),
    .abort       (abort),
    .eb_room     (eb_room),
    .frame_sent  (frame_sent),
    .frame_last  (frame_last),
    .closing     (closing),
    .lf_drained  (lf_drained),
    .cfg         (cfg),
    .chunk_words (chunk_words),
    .en          (en),
    .pix_valid   (pix_valid),
    .pix         (pix),
    .clear       (clear),
    .start       (start),
    .cut         (cut),
    .state_probe (state),
    .sync_error  (sync_error),
    .busy        (ctrl_busy)
  );

  // SLICE PAIRS
  logic [3:0]       eb_valid;
  logic [3:0][47:0] eb_data;
  logic [3:0]       eb_last;
  logic [3:0]       eb_pop;
  logic [1:0]       short;
  logic [1:0]       overflow;
  logic [1:0]       overrun;
  logic [3:0]       grp_probe;
  logic [3:0][3:0]  qp_probe;
  logic [3:0][3:0]  fullness_probe;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    slice_pair u_pair (
      .clk                 (clk),
      .rst_n               (rst_n),
      .en                  (en),
      .clear               (clear),
      .pix_valid           (pix_valid),
      .pix                 (pix[2*p+1:2*p]),
      .cfg                 (cfg),
      .eb_valid            (eb_valid[2*p+1:2*p]),
      .eb_data             (eb_data[2*p+1:2*p]),
      .eb_last             (eb_last[2*p+1:2*p]),
      .eb_pop              (eb_pop[2*p+1:2*p]),
      .eb_room             (eb_room[2*p+1:2*p]),
      .peak_clear          (peak_clear),
      .bal_peak            (bal_peak[2*p+1:2*p]),
      .ebuf_peak           (ebuf_peak[2*p+1:2*p]),
      .fault_request_short (short[p]),
      .fault_ebuf_overflow (overflow[p]),
      .overrun             (overrun[p]),
      .grp_probe           (grp_probe[2*p+1:2*p]),
      .qp_probe            (qp_probe[2*p+1:2*p]),
      .fullness_probe      (fullness_probe[2*p+1:2*p])
    );
  end

  assign fault_request_short = |short;
  assign fault_ebuf_overflow = |overflow;

  // INTERLEAVER
  logic        word_valid;
  logic [47:0] word_data;
  logic        word_first;
  logic        word_ready;
  logic [11:0] line;
  logic        line_slice_first;
  logic        line_slice_last;
  logic        reading;
  logic        stream_long;

  interleaver u_interleaver (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .start            (start),
    .height           (cfg.height),
    .slice_height     (cfg.slice_height),
    .chunk_words      (chunk_words),
    .eb_valid         (eb_valid),
    .eb_data          (eb_data),
    .eb_last          (eb_last),
    .eb_pop           (eb_pop),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_first       (word_first),
    .word_ready       (word_ready),
    .line             (line),
    .line_slice_first (line_slice_first),
    .line_slice_last  (line_slice_last),
    .active           (reading),
    .stream_long      (stream_long)
  );

  // OUTPUT PACKER
  logic in_packet;

  output_packer u_packer (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .cut              (cut),
    .cfg              (cfg),
    .chunk_words      (chunk_words),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_first       (word_first),
    .word_ready       (word_ready),
    .line             (line),
    .line_slice_first (line_slice_first),
    .line_slice_last  (line_slice_last),
    .lf_wr            (lf_wr),
    .lf_data          (lf_data),
    .lf_sop           (lf_sop),
    .lf_eop           (lf_eop),
    .lf_drop          (lf_drop),
    .lf_full          (lf_full),
    .frame_sent       (frame_sent),
    .frame_last       (frame_last),
    .closing          (closing),
    .in_packet        (in_packet)
  );

  assign busy = ctrl_busy || reading || in_packet;

  // PROBES
  // Sticky protocol errors share one probe bit: readout sync, group overrun
  // and a slice stream longer than its slice row.
  logic sticky_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sticky_error <= 1'b0;
    else if (desc_ack) sticky_error <= 1'b0;
    else if (sync_error || |overrun || stream_long) sticky_error <= 1'b1;
  end

  assign probes = {fullness_probe, qp_probe, grp_probe, eb_room, eb_valid, line,
                   lf_full, lf_wr, sticky_error, pix_valid, state, en};

endmodule
