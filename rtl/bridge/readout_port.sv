// Core side of the frame handoff: descriptor offer, ack and done.
module readout_port
  import dsc_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  flush,            // core crossing group in reset
  input  logic  ready,            // READY message
  input  desc_t ready_desc,
  output logic  desc_req,
  output desc_t desc,
  input  logic  desc_ack,
  input  logic  frame_done,
  output logic  ack,              // ACK message
  output logic  done,             // DONE message
  output logic  abort
);

  typedef enum logic [1:0] {IDLE, OFFERED, RUN} state_t;

  state_t state;
  logic   ready_held;       // READY that came while a frame was running

  // desc_req falls in the cycle the flush is seen
  assign desc_req = state == OFFERED && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      ready_held <= 1'b0;
      desc       <= '0;
      ack   <= 1'b0;
      done  <= 1'b0;
      abort <= 1'b0;
    end else begin
      ack   <= 1'b0;
      done  <= 1'b0;
      abort <= 1'b0;
      if (ready)
        ready_held <= 1'b1;
      if (flush) begin
        if (state != IDLE)
          abort <= 1'b1;
        state      <= IDLE;
        ready_held <= 1'b0;
      end else begin
        case (state)
          IDLE:
            if (ready || ready_held) begin
              state      <= OFFERED;
              desc       <= ready_desc;
              ready_held <= 1'b0;
            end
          OFFERED:
            if (desc_ack) begin
              state <= RUN;
              ack   <= 1'b1;
            end
          RUN:
            if (frame_done) begin
              state <= IDLE;
              done  <= 1'b1;
            end
          default: state <= IDLE;
        endcase
      end
    end
  end

endmodule
