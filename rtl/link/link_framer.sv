// Packet sequencer of the link, reading whole packets out of the link FIFO.
module link_framer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [64:0] data_word,      // {eop, data}
  input  logic        data_empty,
  output logic        data_pop,
  input  logic        mark_drop,
  input  logic        mark_empty,
  output logic        mark_pop,

  input  logic        idle_out,       // lane stage sends an idle word now
  input  logic        idle_low,       // and that word is 0x0000
  output link_defs_pkg::kind_t kind,
  output logic [15:0] word,
  output logic        sending,
  output logic        quiet
);

  import link_defs_pkg::*;

  localparam logic [6:0] IDLE_AFTER_RESET  = 7'd64;
  localparam logic [6:0] IDLE_AFTER_PACKET = 7'd4;

  typedef enum logic [2:0] {
    S_IDLE, S_SYNC, S_BODY, S_CRC_HIGH, S_CRC_LOW, S_DROP
  } state_t;

  state_t      state;
  logic [1:0]  part;                  // 16-bit part of the 64-bit word
  logic [47:0] rest;
  logic        last;
  logic [6:0]  idle_count;            // saturates
  logic        after_reset;

  logic [6:0] idle_need;
  logic       start_ok;

  assign idle_need = after_reset ? IDLE_AFTER_RESET : IDLE_AFTER_PACKET;

  // A packet follows an idle 0x0000, so every lane shows 1111 0000 before 0001 1011.
  assign start_ok = idle_out && idle_low && idle_count >= idle_need - 7'd1;

  always_comb begin
    data_pop = 1'b0;
    mark_pop = 1'b0;
    case (state)
      S_IDLE: mark_pop = !mark_empty && (mark_drop || start_ok);
      S_BODY: data_pop = part == 2'd0 && !data_empty;
      S_DROP: data_pop = !data_empty;
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      part        <= '0;
      rest        <= '0;
      last        <= 1'b0;
      idle_count  <= '0;
      after_reset <= 1'b1;
      kind        <= K_IDLE;
      word        <= '0;
    end else begin
      if (idle_out && idle_count != '1) idle_count <= idle_count + 7'd1;

      kind <= K_IDLE;
      word <= '0;

      case (state)
        S_IDLE: begin
          if (!mark_empty && mark_drop) begin
            state <= S_DROP;
          end else if (!mark_empty && start_ok) begin
            kind        <= K_SYNC;
            word        <= SYNC_FIRST;
            after_reset <= 1'b0;
            state       <= S_SYNC;
          end
        end

        S_SYNC: begin
          kind  <= K_SYNC;
          word  <= SYNC_SECOND;
          part  <= '0;
          state <= S_BODY;
        end

        S_BODY: begin
          if (part == 2'd0) begin
            // The whole packet was in the FIFO at the start, so an empty FIFO here
            // means a core reset flushed it. Sending idle makes the lane stage close
            // the packet with an inverted CRC.
            if (data_empty) begin
              idle_count <= '0;
              state      <= S_IDLE;
            end else begin
              kind <= K_BODY;
              word <= data_word[63:48];
              rest <= data_word[47:0];
              last <= data_word[64];
              part <= 2'd1;
            end
          end else begin
            kind <= K_BODY;
            word <= rest[47:32];
            rest <= {rest[31:0], 16'd0};
            part <= part + 2'd1;
            if (part == 2'd3 && last) state <= S_CRC_HIGH;
          end
        end

        S_CRC_HIGH: begin
          kind  <= K_CRC_HIGH;
          state <= S_CRC_LOW;
        end

        S_CRC_LOW: begin
          kind       <= K_CRC_LOW;
          idle_count <= '0;
          state      <= S_IDLE;
        end

        S_DROP: begin
          if (data_empty || data_word[64]) state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // Registered, because both cross to the core clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      quiet   <= 1'b1;
    end else begin
      sending <= state inside {S_SYNC, S_BODY, S_CRC_HIGH, S_CRC_LOW};
      quiet   <= state == S_IDLE && mark_empty && data_empty;
    end
  end

endmodule
