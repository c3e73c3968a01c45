// Reads chunk L of the four slice streams for every output line, in slice order.
module interleaver (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             start,          // frame settings valid, first line next

  input  logic [11:0]      height,
  input  logic [11:0]      slice_height,
  input  logic [7:0]       chunk_words,    // 48-bit words per chunk

  input  logic [3:0]       eb_valid,
  input  logic [3:0][47:0] eb_data,
  input  logic [3:0]       eb_last,
  output logic [3:0]       eb_pop,

  output logic             word_valid,
  output logic [47:0]      word_data,
  output logic             word_first,     // first word of an output line
  input  logic             word_ready,
  output logic [11:0]      line,
  output logic             line_slice_first,
  output logic             line_slice_last,

  output logic             active,
  output logic             stream_long     // a slice stream ran past its slice, pulse
);

  logic [11:0] row_line;       // line within the slice row
  logic [1:0]  slice;
  logic [7:0]  word;
  logic [3:0]  ended;          // slice stream of this row fully read
  logic        fire;
  logic        chunk_end;
  logic        line_end;
  logic        row_end;

  assign word_valid       = active && (ended[slice] || eb_valid[slice]);
  assign word_data        = ended[slice] ? 48'd0 : eb_data[slice];
  assign word_first       = slice == 2'd0 && word == 8'd0;
  assign line_slice_first = row_line == 12'd0;
  assign line_slice_last  = row_line == slice_height - 12'd1;

  assign fire      = word_valid && word_ready;
  assign chunk_end = word == chunk_words - 8'd1;
  assign line_end  = chunk_end && slice == 2'd3;
  assign row_end   = line_end && line_slice_last;

  always_comb begin
    eb_pop = '0;
    eb_pop[slice] = fire && !ended[slice];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      line        <= '0;
      row_line    <= '0;
      slice       <= '0;
      word        <= '0;
      ended       <= '0;
      stream_long <= 1'b0;
    end else if (clear) begin
      active      <= 1'b0;
      line        <= '0;
      row_line    <= '0;
      slice       <= '0;
      word        <= '0;
      ended       <= '0;
      stream_long <= 1'b0;
    end else begin
      stream_long <= 1'b0;
      if (start) active <= 1'b1;

      if (fire) begin
        if (!ended[slice] && eb_last[slice]) ended[slice] <= 1'b1;
        word <= chunk_end ? 8'd0 : word + 8'd1;
        if (chunk_end) slice <= slice + 2'd1;

        if (line_end) begin
          line     <= line + 12'd1;
          row_line <= line_slice_last ? 12'd0 : row_line + 12'd1;
          if (line == height - 12'd1) active <= 1'b0;
        end

        // The slice stream must end inside its own slice row.
        if (row_end) begin
          ended <= '0;
          if ((ended | (4'b1000 & {eb_last[3], 3'b000})) != 4'b1111) stream_long <= 1'b1;
        end
      end
    end
  end

endmodule
