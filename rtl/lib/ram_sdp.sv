// Simple dual-port block RAM on one clock, mapped to DP16KD.
module ram_sdp #(
  parameter int WIDTH    = 36,
  parameter int DEPTH    = 512,
  parameter bit READ_OLD = 1'b1   // 0: caller never reads the word being written
) (
  input  logic                     clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  // The DP16KD gives no defined word when one port reads the address the other
  // writes, so yosys adds a delayed write and bypass to return the old word
  // (about one LUT and two flops per data bit). READ_OLD = 0 drops that logic.
  generate
    if (READ_OLD) begin : g_read_old
      (* ram_style = "block" *) logic [WIDTH-1:0] block_mem [DEPTH];

      always_ff @(posedge clk) begin
        if (wr_en) block_mem[wr_addr] <= wr_data;
        if (rd_en) rd_data <= block_mem[rd_addr];
      end
    end else begin : g_no_check
      (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] block_mem [DEPTH];

      always_ff @(posedge clk) begin
        if (wr_en) block_mem[wr_addr] <= wr_data;
        if (rd_en) rd_data <= block_mem[rd_addr];
      end

`ifdef SIMULATION
      always_ff @(posedge clk) begin
        if (wr_en && rd_en && wr_addr == rd_addr)
          $error("ram_sdp %m: read of address %0d while it is written", rd_addr);
      end
`endif
    end
  endgenerate

endmodule
