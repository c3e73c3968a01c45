// Multi-bit register copy across clocks with a four-phase req/ack handshake.
module handshake_reg #(
  parameter int WIDTH  = 32,
  parameter int STAGES = 2
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid,
  output logic             dst_update
);

  // SOURCE SIDE
  // The word carries a valid flag, so a source reset sends an empty word that
  // marks the destination copy stale until the next load.
  logic [WIDTH-1:0] next_data;
  logic             next_valid;
  logic             pending;
  logic [WIDTH:0]   held;        // {valid, data}, stable while req is high
  logic             req;
  logic             ack_sync;
  logic             stale_sync;
  logic             ack;
  logic             stale;

  // Resets to 1 so that a source leaving reset waits for the real ack level.
  sync_bit #(.STAGES(STAGES), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk(src_clk), .rst_n(src_rst_n), .d(ack), .q(ack_sync));

  sync_bit #(.STAGES(STAGES)) u_stale_sync (
    .clk(src_clk), .rst_n(src_rst_n), .d(stale), .q(stale_sync));

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      next_data  <= '0;
      next_valid <= 1'b0;
      pending    <= 1'b1;
      held       <= '0;
      req        <= 1'b0;
    end else begin
      if (src_load) begin
        next_data  <= src_data;
        next_valid <= 1'b1;
        pending    <= 1'b1;
      end

      if (req) begin
        if (ack_sync) req <= 1'b0;
      end else if (!ack_sync && (pending || stale_sync)) begin
        held <= {next_valid, next_data};
        req  <= 1'b1;
        if (!src_load) pending <= 1'b0;
      end
    end
  end

  assign src_busy = pending || req || ack_sync;

  // DESTINATION SIDE
  logic req_sync;

  sync_bit #(.STAGES(STAGES)) u_req_sync (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(req), .q(req_sync));

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      ack        <= 1'b0;
      stale      <= 1'b1;
      dst_data   <= '0;
      dst_valid  <= 1'b0;
      dst_update <= 1'b0;
    end else begin
      dst_update <= 1'b0;
      if (req_sync && !ack) begin
        ack        <= 1'b1;
        stale      <= 1'b0;
        dst_data   <= held[WIDTH-1:0];
        dst_valid  <= held[WIDTH];
        dst_update <= held[WIDTH];
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
