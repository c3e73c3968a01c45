// The SIMULATION views of the DDR and delay wrappers against their cells, sampled every 0.5 ns.
`timescale 1ps / 1fs

module tb_io_views;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #7500 clk = ~clk;

  // STIMULUS
  // Data changes on the clock, the far end of the DQ pin at an offset of its own.
  logic [1:0] d0 = '0, d1 = '0;
  logic       oe = 1'b0;
  logic       far = 1'b0;
  logic       line = 1'b0;

  always @(posedge clk) begin
    d0 <= 2'($urandom);
    d1 <= 2'($urandom);
    oe <= $urandom_range(3) != 0;
  end

  initial forever begin
    #2100 far = 1'($urandom);
    #5400;
  end

  initial forever #3000 line = 1'($urandom);

  // Both DQ pins share the far end, which drives only while neither pin drives
  wire       dq_view, dq_prim;
  logic      oe_seen;
  assign oe_seen = view_bidir.oe_q;
  assign dq_view = oe_seen ? 1'bz : far;
  assign dq_prim = oe_seen ? 1'bz : far;

  // VIEWS AND CELLS
  logic [1:0] out_view, out_prim, reset_view, reset_prim;
  logic       q0_view, q1_view, q0_prim, q1_prim, delay_view, delay_prim;

  io_ddr_out #(.WIDTH(2)) view_out (.clk, .rst_n (1'b1), .d0, .d1, .pad (out_view));
  cell_io_ddr_out #(.WIDTH(2)) cell_out (.clk, .rst_n (1'b1), .d0, .d1, .pad (out_prim));

  io_ddr_out #(.WIDTH(2), .RESET(1'b1)) view_reset (.clk, .rst_n, .d0, .d1, .pad (reset_view));
  cell_io_ddr_out #(.WIDTH(2), .RESET(1'b1)) cell_reset (.clk, .rst_n, .d0, .d1, .pad (reset_prim));

  io_ddr_bidir #(.WIDTH(1)) view_bidir (
    .clk, .rst_n, .d0 (d0[0]), .d1 (d1[0]), .oe, .q0 (q0_view), .q1 (q1_view), .pad (dq_view)
  );
  cell_io_ddr_bidir #(.WIDTH(1)) cell_bidir (
    .clk, .rst_n, .d0 (d0[0]), .d1 (d1[0]), .oe, .q0 (q0_prim), .q1 (q1_prim), .pad (dq_prim)
  );

  io_in_delay #(.DEL_VALUE(40)) view_delay (.pad (line), .z (delay_view));
  cell_io_in_delay #(.DEL_VALUE(40)) cell_delay (.pad (line), .z (delay_prim));

  // COMPARE
  int samples = 0;
  int mismatches [string];

  task automatic compare(string name, logic [1:0] view, logic [1:0] prim);
    if (view !== prim) begin
      if (!mismatches.exists(name)) begin
        mismatches[name] = 0;
        $display("%0.1f ns: %0s view %b cell %b", $realtime / 1000.0, name, view, prim);
      end
      mismatches[name]++;
    end
  endtask

  initial begin
    #20000;
    forever begin
      #500;
      samples++;
      compare("ddr_out", out_view, out_prim);
      compare("ddr_out_reset", reset_view, reset_prim);
      compare("ddr_bidir_pad", {1'b0, dq_view}, {1'b0, dq_prim});
      compare("ddr_bidir_q", {q1_view, q0_view}, {q1_prim, q0_prim});
      compare("in_delay", {1'b0, delay_view}, {1'b0, delay_prim});
    end
  end

  // A reset in mid-run, asserted between two edges
  initial begin
    #401_300 rst_n = 1'b0;
    #33_000  rst_n = 1'b1;
  end

  initial begin
    #2_000_000;
    foreach (mismatches[name])
      $display("RESULT FAIL io_views_%0s %0d of %0d samples differ", name, mismatches[name], samples);
    if (mismatches.size() == 0)
      $display("RESULT PASS io_views %0d samples of five wrappers equal", samples);
    $finish;
  end

endmodule
