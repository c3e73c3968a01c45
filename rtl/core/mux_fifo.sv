// First-word-fall-through FIFO on a block RAM for the substream mux queues.
module mux_fifo #(
  parameter int WIDTH = 49,
  parameter int DEPTH = 2048
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,

  input  logic                   wr_en,
  input  logic [WIDTH-1:0]       wr_data,
  output logic                   overflow,     // write refused, FIFO full

  input  logic                   rd_pop,
  output logic                   rd_valid,
  output logic [WIDTH-1:0]       rd_data,

  output logic [$clog2(DEPTH):0] level         // words held, RAM and output stages
);

  localparam int AW = $clog2(DEPTH);

  logic [AW:0]      wr_ptr;
  logic [AW:0]      rd_ptr;       // next word to fetch from the RAM
  logic             ram_valid;    // RAM output holds a fetched word
  logic [WIDTH-1:0] ram_q;
  logic             full;
  logic             write;
  logic             move;
  logic             fetch;

  assign full  = (wr_ptr - rd_ptr) == (AW + 1)'(DEPTH);
  assign write = wr_en && !full;
  assign move  = ram_valid && (!rd_valid || rd_pop);
  assign fetch = (wr_ptr != rd_ptr) && (!ram_valid || move);

  ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .READ_OLD(1'b0)) u_ram (
    .clk     (clk),
    .wr_en   (write),
    .wr_addr (wr_ptr[AW-1:0]),
    .wr_data (wr_data),
    .rd_en   (fetch),
    .rd_addr (rd_ptr[AW-1:0]),
    .rd_data (ram_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr    <= '0;
      rd_ptr    <= '0;
      ram_valid <= 1'b0;
      rd_valid  <= 1'b0;
      rd_data   <= '0;
      overflow  <= 1'b0;
      level     <= '0;
    end else if (clear) begin
      wr_ptr    <= '0;
      rd_ptr    <= '0;
      ram_valid <= 1'b0;
      rd_valid  <= 1'b0;
      overflow  <= 1'b0;
      level     <= '0;
    end else begin
      overflow <= wr_en && full;
      if (write) wr_ptr <= wr_ptr + 1'b1;
      if (fetch) rd_ptr <= rd_ptr + 1'b1;

      if (fetch) ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;

      if (move) begin
        rd_valid <= 1'b1;
        rd_data  <= ram_q;
      end else if (rd_pop) begin
        rd_valid <= 1'b0;
      end

      level <= level + (AW + 1)'(write) - (AW + 1)'(rd_pop && rd_valid);
    end
  end

endmodule
