`timescale 1ns/1ps

module tb_bram_readback;

  localparam int WORDS = 64;

  logic        wr_clk = 0, rd_clk = 0;
  logic        wr_en = 0, rd_en = 0;
  logic [8:0]  wr_addr = '0, rd_addr = '0;
  logic [35:0] wr_data = '0;
  wire  [35:0] rd_data;

  always #5 wr_clk = !wr_clk;
  always #7 rd_clk = !rd_clk;

  bram_readback dut (.*);

  function automatic logic [35:0] pattern(input int address);
    return {address[8:0], 27'(address * 32'h9e3779b1)};
  endfunction

  int mismatches = 0;
  int first_bad = -1;
  logic [35:0] first_value;

  initial begin
    // WRITE
    for (int a = 0; a < WORDS; a++) begin
      @(negedge wr_clk);
      wr_en   = 1;
      wr_addr = 9'(a);
      wr_data = pattern(a);
    end
    @(negedge wr_clk) wr_en = 0;

    // READ BACK
    repeat (4) @(negedge rd_clk);
    for (int a = 0; a < WORDS; a++) begin
      rd_en   = 1;
      rd_addr = 9'(a);
      @(negedge rd_clk);
      if (rd_data !== pattern(a)) begin
        if (first_bad < 0) begin
          first_bad   = a;
          first_value = rd_data;
        end
        mismatches++;
      end
    end

    if (first_bad < 0)
      $display("READBACK %0d words, 0 mismatches", WORDS);
    else
      $display("READBACK %0d words, %0d mismatches, address %0d reads %h for %h", WORDS, mismatches,
               first_bad, first_value, pattern(first_bad));
    $finish;
  end

endmodule
