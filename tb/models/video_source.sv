`timescale 1ps/1fs
module video_source (
  output logic        vid_clk,
  output logic [39:0] vid_data,
  output logic        vid_hs,
  output logic        vid_vs,
  output logic        vid_de
);
  import tb_pkg::*;

  // CLOCK
  real     frequency_mhz = 148.5;
  real     drift_ppm = 0.0;
  logic    clock_run = 1'b1;
  realtime phase_start = 0.0;
  longint  half_cycles = 0;
  event    clock_changed;

  initial vid_clk = 1'b0;

  // Edges are placed on an absolute grid from the last change, so the frequency never drifts by rounding
  always begin
    realtime half_period;
    realtime target;
    if (!clock_run) @(clock_changed);
    else begin
      half_period = 1.0e6 / (frequency_mhz * (1.0 + drift_ppm * 1.0e-6)) / 2.0;
      half_cycles++;
      target = phase_start + half_cycles * half_period;
      if (target > $realtime) #(target - $realtime);
      if (clock_run) vid_clk = ~vid_clk;
    end
  end

  function automatic void restart_grid();
    phase_start = $realtime;
    half_cycles = 0;
  endfunction

  function automatic void set_frequency(real mhz, real ppm);
    frequency_mhz = mhz;
    drift_ppm = ppm;
    restart_grid();
  endfunction

  function automatic void stop_clock();
    clock_run = 1'b0;
    ->clock_changed;
  endfunction

  function automatic void start_clock();
    restart_grid();
    clock_run = 1'b1;
    ->clock_changed;
  endfunction

  // RASTER AND FRAME QUEUE

  video_frame_t frames[$];
  logic   close_with_vs = 1'b1;
  int     frame_index = -1;      // frames started, the current one
  int     line_index = 0;
  int     clock_index = 0;
  logic   running = 1'b0;
  logic   finished = 1'b0;
  logic [19:0] pixels[];
  int     width, height;

  function automatic video_frame_t default_frame();
    video_frame_t frame;
    frame.path = "";
    frame.h_total = 240; frame.h_active = 192; frame.h_sync = 8; frame.h_back = 16;
    frame.v_total = 12; frame.v_active = 8; frame.v_sync = 1; frame.v_back = 2;
    frame.mhz = 0.0; frame.ppm = 0.0;
    frame.extra_lines = 0;
    frame.short_line = -1; frame.short_clocks = 0;
    frame.long_line = -1; frame.long_clocks = 0;
    frame.stuck_vs = 1'b0;
    frame.stop_line = -1; frame.stop_clock_index = 0; frame.stop_us = 0.0;
    frame.cut_lines = -1;
    frame.vs_lead = 0;
    return frame;
  endfunction

  function automatic void queue_frame(video_frame_t frame);
    frames.push_back(frame);
  endfunction

  function automatic logic load(string path);
    int file;
    string magic;
    int value;
    file = $fopen(path, "r");
    if (file == 0) begin
      tb_error("video source", {"cannot read ", path});
      return 1'b0;
    end
    if ($fscanf(file, "%s %d %d", magic, width, height) != 3 || magic != "SBF1") begin
      tb_error("video source", {"bad frame file header in ", path});
      $fclose(file);
      return 1'b0;
    end
    pixels = new[width * height];
    for (int i = 0; i < width * height; i++)
      if ($fscanf(file, "%h", value) != 1) begin
        tb_error("video source", $sformatf("%s ends after %0d pixels", path, i));
        $fclose(file);
        return 1'b0;
      end else pixels[i] = value[19:0];
    $fclose(file);
    return 1'b1;
  endfunction

  initial begin
    vid_data = '0;
    vid_hs = 1'b0;
    vid_vs = 1'b0;
    vid_de = 1'b0;
  end

  task automatic clock_out(logic hs, logic vs, logic de, logic [39:0] data);
    @(posedge vid_clk);
    #(100.0);
    vid_hs = hs;
    vid_vs = vs;
    vid_de = de;
    vid_data = data;
    clock_index++;
  endtask

  // Start the queued frames and run until the queue is empty
  task automatic run();
    video_frame_t last;
    running = 1'b1;
    last = default_frame();
    while (frames.size() > 0) begin
      video_frame_t frame;
      int active_lines;
      int total_lines;
      frame = frames.pop_front();
      if (frame.mhz != 0.0) set_frequency(frame.mhz, frame.ppm);
      if (frame.path != "" && !load(frame.path)) begin
        width = frame.h_active * 2;
        height = frame.v_active;
        pixels = new[width * height];
      end else if (frame.path == "") begin
        width = frame.h_active * 2;
        height = frame.v_active;
        pixels = new[width * height];
      end
      frame_index++;
      active_lines = frame.v_active + frame.extra_lines;
      total_lines = frame.v_total + frame.extra_lines;
      if (frame.cut_lines >= 0) begin
        active_lines = frame.cut_lines;
        total_lines = frame.v_sync + frame.v_back + frame.cut_lines + 1;
      end
      // A short sync run stands for the sync and back porch lines
      if (frame.vs_lead > 0) begin
        line_index = 0;
        clock_index = 0;
        for (int c = 0; c < frame.vs_lead; c++) clock_out(1'b0, c == 0, 1'b0, '0);
      end

      for (int line = frame.vs_lead > 0 ? frame.v_sync + frame.v_back : 0; line < total_lines; line++) begin
        int active_line;
        int active_clocks;
        logic vs;
        line_index = line;
        clock_index = 0;
        active_line = line - frame.v_sync - frame.v_back;
        vs = (line < frame.v_sync) || frame.stuck_vs;
        active_clocks = frame.h_active;
        if (active_line == frame.short_line) active_clocks -= frame.short_clocks;
        if (active_line == frame.long_line) active_clocks += frame.long_clocks;
        for (int c = 0; c < frame.h_total; c++) begin
          logic de;
          logic [39:0] data;
          int column;
          if (line == frame.stop_line && c == frame.stop_clock_index) begin
            stop_clock();
            #(frame.stop_us * 1.0e6);
            start_clock();
          end
          de = (active_line >= 0 && active_line < active_lines &&
                c >= frame.h_sync + frame.h_back && c < frame.h_sync + frame.h_back + active_clocks);
          data = '0;
          if (de) begin
            logic [19:0] left, right;
            column = 2 * (c - frame.h_sync - frame.h_back);
            left = pixel(active_line, column);
            right = pixel(active_line, column + 1);
            data = {right[9:0], right[19:10], left[9:0], left[19:10]};
          end
          clock_out(c < frame.h_sync, vs, de, data);
        end
      end
      last = frame;
    end

    // One more frame start closes the last frame
    if (close_with_vs) begin
      frame_index++;
      line_index = 0;
      clock_index = 0;
      if (last.vs_lead > 0)
        for (int c = 0; c < last.vs_lead; c++) clock_out(1'b0, c == 0, 1'b0, '0);
      else for (int line = 0; line < last.v_sync + last.v_back; line++) begin
        line_index = line;
        clock_index = 0;
        for (int c = 0; c < last.h_total; c++) clock_out(c < last.h_sync, line < last.v_sync, 1'b0, '0);
      end
    end
    running = 1'b0;
    finished = 1'b1;
  endtask

  // Extra lines and long lines repeat the last real pixels
  function automatic logic [19:0] pixel(int line, int column);
    if (line >= height) line = height - 1;
    if (column >= width) column = width - 1;
    if (line < 0 || column < 0) return '0;
    return pixels[line * width + column];
  endfunction

endmodule
