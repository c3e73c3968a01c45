`timescale 1ps/1fs
module video_selftest;
  import tb_pkg::*;

  logic        vid_clk, vid_hs, vid_vs, vid_de;
  logic [39:0] vid_data;

  video_source source (.vid_clk(vid_clk), .vid_data(vid_data), .vid_hs(vid_hs), .vid_vs(vid_vs), .vid_de(vid_de));

  // Frame rebuilt from the pins by the raster rules
  logic [19:0] captured[$];
  int          frames_seen = 0;
  int          run_length = 0;
  int          line_runs[$];
  logic        last_vs = 1'b0, last_de = 1'b0;
  longint      edges = 0;

  always @(posedge vid_clk) begin
    edges++;
    if (vid_vs && !last_vs) begin
      frames_seen++;
      if (frames_seen == 1) captured.delete();
    end
    if (vid_de) begin
      run_length++;
      if (frames_seen == 1) begin
        captured.push_back({vid_data[9:0], vid_data[19:10]});
        captured.push_back({vid_data[29:20], vid_data[39:30]});
      end
    end else if (last_de) begin
      if (frames_seen == 1) line_runs.push_back(run_length);
      run_length = 0;
    end
    last_vs = vid_vs;
    last_de = vid_de;
  end

  string test_case;
  string frame_path;

  initial begin
    video_frame_t frame;
    realtime start;
    longint start_edges;
    real measured;
    if (!$value$plusargs("case=%s", test_case)) test_case = "good";
    void'($value$plusargs("frame=%s", frame_path));

    frame = source.default_frame();
    frame.path = frame_path;
    if (test_case == "long_line") begin
      frame.long_line = 3;
      frame.long_clocks = 4;
    end
    source.queue_frame(frame);
    frame.long_line = -1;
    frame.mhz = 150.0;
    source.queue_frame(frame);
    source.run();

    start = $realtime;
    start_edges = edges;
    #(100.0e6);
    measured = real'(edges - start_edges) / (($realtime - start) / 1.0e6);

    if (!source.load(frame_path)) tb_error("selftest", "frame file");
    if (captured.size() != source.width * source.height)
      tb_error("selftest", $sformatf("%0d pixels captured, %0d expected", captured.size(), source.width * source.height));
    else
      foreach (captured[i])
        if (captured[i] != source.pixels[i]) begin
          tb_error("selftest", $sformatf("pixel %0d is %05h, %05h expected", i, captured[i], source.pixels[i]));
          break;
        end
    foreach (line_runs[i])
      if (line_runs[i] != source.width / 2) begin
        tb_error("selftest", $sformatf("line %0d has %0d active clocks", i, line_runs[i]));
        break;
      end
    if (measured < 149.999 || measured > 150.001)
      tb_error("selftest", $sformatf("clock measured at %0.4f MHz", measured));

    if (test_case == "good") begin
      if (error_count == 0) $display("RESULT PASS video_source_good");
      else $display("RESULT FAIL video_source_good %s", first_error);
    end else begin
      if (error_count != 0) $display("RESULT PASS video_source_monitor_rejects_%s", test_case);
      else $display("RESULT FAIL video_source_monitor_rejects_%s no error reported", test_case);
    end
    $finish;
  end

endmodule
