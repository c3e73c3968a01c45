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
  input  logic        idle_next,      // it sends idle in the next clock if kind is K_IDLE then
  input  logic        idle_next_low,  // and that word is 0x0000
  output link_defs_pkg::kind_t kind,
  output logic [15:0] word,
  output logic        sending,
  output logic        quiet
);

  import link_defs_pkg::*;

  typedef enum logic [2:0] {
    S_IDLE, S_SYNC, S_BODY, S_CRC_HIGH, S_CRC_LOW, S_DROP
  } state_t;

  state_t      state;
  logic [1:0]  part;                  // 16-bit part of the 64-bit word
  logic [64:0] hold;                  // {eop, data}
  logic [6:0]  idle_count;            // saturates
  logic        after_reset;
  logic        drop_seen;             // hold has a word of the dropped packet

  logic       start;                  // decided in the clock before

  // START DECISION
  // A packet follows an idle 0x0000, so every lane shows 1111 0000 before 0001 1011.
  // The start is worked out one clock ahead and held in a flop, so the state,
  // word and read enables see a single flop. In S_IDLE nothing is read, so the
  // packet and its mark seen in one clock are still there in the next, unless a
  // flush empties both FIFOs, and then the packet is cut after its sync words.
  // The idle runs after a reset and after a packet (64 and 4 words) are checked
  // as counts of 63 and 3 in the next clock, written out bit by bit, because a
  // compare against the selected count was mapped as a carry chain.
  logic idle_enough_next;
  logic start_next;

  assign idle_enough_next = after_reset
      ? idle_count[6] || (&idle_count[5:1] && (idle_count[0] || idle_out))
      : |idle_count[6:2] || (idle_count[1] && (idle_count[0] || idle_out));
  assign start_next = state == S_IDLE && !start && !mark_empty && !mark_drop && !data_empty
                   && idle_next && idle_next_low && idle_enough_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) start <= 1'b0;
    else        start <= start_next;
  end

`ifdef SIMULATION
  localparam logic [6:0] IDLE_AFTER_RESET  = 7'd64;
  localparam logic [6:0] IDLE_AFTER_PACKET = 7'd4;

  wire [6:0] idle_need = after_reset ? IDLE_AFTER_RESET : IDLE_AFTER_PACKET;
  logic      waited;                  // last clock in S_IDLE without a start
  logic      enough_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waited       <= 1'b0;
      enough_ahead <= 1'b0;
    end else begin
      waited       <= state == S_IDLE && !start;
      enough_ahead <= idle_enough_next;
    end
  end

  // The check reads the reset as data, on purpose
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    if (rst_n && waited && enough_ahead != (idle_count >= idle_need - 7'd1))
      $error("link_framer: idle threshold differs from its constants");
  /* verilator lint_on SYNCASYNCNET */
`endif

  // FIFO READS
  // data_pop is a flop, loaded with the read that the next state will make, so
  // the link FIFO block RAM enables see no framer logic. A read of an empty FIFO
  // is ignored by the FIFO, and hold loads only a word that was there. The
  // reads of a started packet wait for its second sync word.
  logic       data_take;
  logic       drop_seen_next;
  logic       hold_end_next;
  logic       drop_pop_next;
  logic       data_pop_next;

  assign data_take      = data_pop && !data_empty;
  assign drop_seen_next = drop_seen || data_take;
  assign hold_end_next  = data_take ? data_word[64] : hold[64];
  assign drop_pop_next  = !(drop_seen_next && hold_end_next);

  always_comb begin
    mark_pop = 1'b0;
    case (state)
      S_IDLE: mark_pop = !mark_empty && mark_drop;
      S_SYNC: mark_pop = 1'b1;
      default: ;
    endcase
  end

  always_comb begin
    case (state)
      S_IDLE:  data_pop_next = (!mark_empty && mark_drop) || start;
      S_BODY:  data_pop_next = part == 2'd2 && !hold[64];
      S_DROP:  data_pop_next = !((drop_seen && hold[64]) || data_empty) && drop_pop_next;
      default: data_pop_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) data_pop <= 1'b0;
    else        data_pop <= data_pop_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) hold <= '0;
    else if (data_take) hold <= data_word;
  end

  // WORD SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      part        <= '0;
      idle_count  <= '0;
      after_reset <= 1'b1;
      drop_seen   <= 1'b0;
      kind        <= K_IDLE;
      word        <= '0;
    end else begin
      if (idle_out && idle_count != '1) idle_count <= idle_count + 7'd1;

      kind <= K_IDLE;
      word <= '0;

      case (state)
        S_IDLE: begin
          if (!mark_empty && mark_drop) begin
            drop_seen <= 1'b0;
            state     <= S_DROP;
          end else if (start) begin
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
          state <= data_empty ? S_IDLE : S_BODY;
          if (data_empty) idle_count <= '0;
        end

        S_BODY: begin
          kind <= K_BODY;
          word <= hold[63 - 16 * part -: 16];
          part <= part + 2'd1;
          if (part == 2'd3) begin
            // The whole packet was in the FIFO at the start, so an empty FIFO here
            // means a reset flushed it. Sending idle makes the lane stage close
            // the packet with an inverted CRC.
            if (hold[64]) begin
              state <= S_CRC_HIGH;
            end else if (data_empty) begin
              idle_count <= '0;
              state      <= S_IDLE;
            end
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
          if (data_take) drop_seen <= 1'b1;
          if ((drop_seen && hold[64]) || data_empty) state <= S_IDLE;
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
