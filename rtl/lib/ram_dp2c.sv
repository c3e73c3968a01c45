// Dual-clock block RAM with one write and one read port, mapped to DP16KD.
module ram_dp2c #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic                     wr_clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_clk,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  (* ram_style = "block" *) logic [WIDTH-1:0] block_mem [DEPTH];

  always_ff @(posedge wr_clk) begin
    if (wr_en) block_mem[wr_addr] <= wr_data;
  end

  // The read of a word written in the same moment from the other clock is undefined.
  always_ff @(posedge rd_clk) begin
    if (rd_en) rd_data <= block_mem[rd_addr];
  end

endmodule
