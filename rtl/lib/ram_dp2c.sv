// Dual-clock block RAM with one write and one read port, mapped to DP16KD.
module ram_dp2c #(
  parameter int WIDTH      = 36,
  parameter int DEPTH      = 512,
  parameter bit OUTPUT_REG = 1'b0   // read through the DP16KD output register, DEPTH 1024 only
) (
  input  logic                     wr_clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_clk,
  input  logic                     rd_en,
  input  logic                     rd_out_en,    // loads the output register
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  // The read of a word written in the same moment from the other clock is undefined.
  generate
    if (!OUTPUT_REG) begin : g_latch
      (* ram_style = "block" *) logic [WIDTH-1:0] block_mem [DEPTH];

      always_ff @(posedge wr_clk) begin
        if (wr_en) block_mem[wr_addr] <= wr_data;
      end

      always_ff @(posedge rd_clk) begin
        if (rd_en) rd_data <= block_mem[rd_addr];
      end

      /* verilator lint_off UNUSEDSIGNAL */
      logic unused_out_en;
      assign unused_out_en = rd_out_en;
      /* verilator lint_on UNUSEDSIGNAL */
    end else if (DEPTH != 1024) begin : g_bad_depth
      $error("ram_dp2c: OUTPUT_REG needs DEPTH 1024");
    end else begin : g_output_reg
`ifdef SIMULATION
      logic [WIDTH-1:0] block_mem [DEPTH];
      logic [WIDTH-1:0] read_latch;

      always_ff @(posedge wr_clk) begin
        if (wr_en) block_mem[wr_addr] <= wr_data;
      end

      always_ff @(posedge rd_clk) begin
        if (rd_en || rd_out_en) read_latch <= block_mem[rd_addr];
        if (rd_out_en)          rd_data    <= read_latch;
      end
`else
      // yosys does not map a read register into REGMODE OUTREG, so the blocks
      // are placed here, in 1024 x 18 mode and connected as synth_ecp5 connects
      // its own. The read latch is enabled with the output register as well, so
      // the block works whether or not its output register also waits for CEB.
      // The word read into the latch that way is never used.
      localparam int BLOCKS = (WIDTH + 17) / 18;

      logic [18*BLOCKS-1:0] write_word;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [18*BLOCKS-1:0] read_word;    // bits above WIDTH are padding
      /* verilator lint_on UNUSEDSIGNAL */

      assign write_word = (18*BLOCKS)'(wr_data);
      assign rd_data    = read_word[WIDTH-1:0];

      /* verilator lint_off PINCONNECTEMPTY */
      for (genvar b = 0; b < BLOCKS; b++) begin : g_block
        logic [17:0] w;
        logic [17:0] r;

        assign w = write_word[18*b +: 18];
        assign read_word[18*b +: 18] = r;

        DP16KD #(
          .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
          .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
          .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"),
          .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"),
          .CSDECODE_A("0b000"), .CSDECODE_B("0b000"), .GSR("DISABLED"),
          .CLKAMUX("CLKA"), .CLKBMUX("CLKB")
        ) u_bram (
          .CLKA(wr_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(wr_en), .RSTA(1'b0),
          .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
          .ADA13(wr_addr[9]), .ADA12(wr_addr[8]), .ADA11(wr_addr[7]), .ADA10(wr_addr[6]),
          .ADA9(wr_addr[5]), .ADA8(wr_addr[4]), .ADA7(wr_addr[3]), .ADA6(wr_addr[2]),
          .ADA5(wr_addr[1]), .ADA4(wr_addr[0]), .ADA3(1'b0), .ADA2(1'b0),
          .ADA1(wr_en), .ADA0(wr_en),
          .DIA17(w[17]), .DIA16(w[16]), .DIA15(w[15]), .DIA14(w[14]), .DIA13(w[13]), .DIA12(w[12]),
          .DIA11(w[11]), .DIA10(w[10]), .DIA9(w[9]), .DIA8(w[8]), .DIA7(w[7]), .DIA6(w[6]),
          .DIA5(w[5]), .DIA4(w[4]), .DIA3(w[3]), .DIA2(w[2]), .DIA1(w[1]), .DIA0(w[0]),
          .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
          .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

          .CLKB(rd_clk), .CEB(rd_en || rd_out_en), .OCEB(rd_out_en), .WEB(1'b0), .RSTB(1'b0),
          .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
          .ADB13(rd_addr[9]), .ADB12(rd_addr[8]), .ADB11(rd_addr[7]), .ADB10(rd_addr[6]),
          .ADB9(rd_addr[5]), .ADB8(rd_addr[4]), .ADB7(rd_addr[3]), .ADB6(rd_addr[2]),
          .ADB5(rd_addr[1]), .ADB4(rd_addr[0]), .ADB3(1'b0), .ADB2(1'b0),
          .ADB1(1'b0), .ADB0(1'b0),
          .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
          .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
          .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
          .DOB17(r[17]), .DOB16(r[16]), .DOB15(r[15]), .DOB14(r[14]), .DOB13(r[13]), .DOB12(r[12]),
          .DOB11(r[11]), .DOB10(r[10]), .DOB9(r[9]), .DOB8(r[8]), .DOB7(r[7]), .DOB6(r[6]),
          .DOB5(r[5]), .DOB4(r[4]), .DOB3(r[3]), .DOB2(r[2]), .DOB1(r[1]), .DOB0(r[0])
        );
      end
      /* verilator lint_on PINCONNECTEMPTY */
`endif
    end
  endgenerate

endmodule
