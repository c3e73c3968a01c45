// Toggle-based single-cycle pulse crossing.
module pulse_sync #(
  parameter int STAGES = 2
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  localparam int QUIET = STAGES + 2;

  // SOURCE SIDE
  logic src_toggle;
  logic src_live;   // low in reset and for the cycle after

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_toggle <= 1'b0;
      src_live   <= 1'b0;
    end else begin
      src_toggle <= src_toggle ^ src_pulse;
      src_live   <= 1'b1;
    end
  end

  // DESTINATION SIDE
  // A source reset clears the toggle, which would look like one more pulse.
  // The toggle takes one stage more than src_live, so the reset is seen first
  // and the destination stays quiet for QUIET cycles while it follows the toggle.
  logic toggle_sync;
  logic live_sync;
  logic toggle_seen;
  logic [$clog2(QUIET+1)-1:0] quiet_count;
  logic quiet;

  sync_bit #(.STAGES(STAGES + 1)) u_toggle_sync (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(src_toggle), .q(toggle_sync));

  sync_bit #(.STAGES(STAGES)) u_live_sync (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(src_live), .q(live_sync));

  assign quiet = !live_sync || quiet_count != '0;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      toggle_seen <= 1'b0;
      quiet_count <= QUIET[$bits(quiet_count)-1:0];
      dst_pulse   <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      dst_pulse   <= !quiet && (toggle_sync != toggle_seen);
      if (!live_sync)
        quiet_count <= QUIET[$bits(quiet_count)-1:0];
      else if (quiet_count != '0)
        quiet_count <= quiet_count - 1'b1;
    end
  end

endmodule
