// Builds the DSU-VLC elements of each group for the two slices of a pair.
module group_former
  import dsc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            en,
  input  logic            clear,

  input  logic [1:0]      grp_valid,
  input  grp_rec_t [1:0]  grp,

  output logic [1:0]      elem_valid,
  output elem_rec_t [1:0] elem,
  input  logic [1:0]      elem_ready,

  output logic            overrun        // a group arrived while its slice still held one
);

  // Element parts: three suffixes right aligned, and the prefix as a count
  // of ones, without the header.
  typedef struct packed {
    logic              slice_first;
    logic              slice_last;
    logic              frame_last;
    logic              stuff;
    logic [3:0]        active;
    logic [5:0]        header;           // right aligned
    logic [2:0]        header_len;
    logic [3:0][5:0]   len;              // header included on substream 0
    logic [3:0][3:0]   ones;
    logic [3:0][32:0]  suffix;
  } part_t;

  // ELEMENT PARTS OF ONE COMPONENT
  // Returns {element length without header, prefix ones, suffixes}. The
  // caller applies the active flag, and mask bit 11 only serves size 11.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [42:0] parts_of(input comp_rec_t comp, input logic mpp);
    logic [11:0] mask;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [32:0] suffix;
    logic [3:0]  ones;
    logic        zero;
    logic [5:0]  suffix_len;

    mask   = (12'd1 << comp.size) - 12'd1;
    suffix = ({22'd0, comp.q[0] & mask[10:0]} << {comp.size, 1'b0})
           | ({22'd0, comp.q[1] & mask[10:0]} << comp.size)
           | {22'd0, comp.q[2] & mask[10:0]};
    suffix_len = (6'(comp.size) << 1) + 6'(comp.size);   // not a DSP multiply, which sits far from the LUTs

    ones   = mpp ? 4'd0 : comp.size - comp.pred_size;
    zero   = !mpp && (comp.size != size_max(comp.ql));

    return {6'(ones) + 6'(zero) + suffix_len, ones, suffix};
  endfunction

  // STAGE HANDSHAKES
  // A stage only moves a record into an empty register, which costs a clock
  // per stage, far inside the six clocks a slice takes per group. The data
  // select of each stage is a flop, set a clock ahead from the next state of
  // the handshake, because the select drives a few hundred multiplexers.
  logic [1:0]     hold_valid;
  grp_rec_t [1:0] hold;
  logic [1:0]     part_valid;
  part_t [1:0]    part;
  logic [1:0]     take_hold;
  logic [1:0]     take_part;
  logic           turn_hold;      // slice served first when both wait
  logic           turn_part;
  logic           pick_hold;      // take_hold[1], from a flop
  logic           pick_part;      // take_part[1], from a flop

  function automatic logic [1:0] choose(input logic [1:0] ready, input logic turn);
    if (ready[0] && (!ready[1] || !turn)) return 2'b01;
    if (ready[1]) return 2'b10;
    return 2'b00;
  endfunction

  assign take_part = choose(part_valid & ~elem_valid, turn_part);
  assign take_hold = choose(hold_valid & ~part_valid, turn_hold);

  // NEXT HANDSHAKE STATE
  logic [1:0] hold_valid_next;
  logic [1:0] part_valid_next;
  logic [1:0] elem_valid_next;
  logic       turn_hold_next;
  logic       turn_part_next;

  always_comb begin
    hold_valid_next = hold_valid;
    part_valid_next = part_valid;
    elem_valid_next = elem_valid;
    turn_hold_next  = turn_hold;
    turn_part_next  = turn_part;
    if (clear) begin
      hold_valid_next = '0;
      part_valid_next = '0;
      elem_valid_next = '0;
      turn_hold_next  = 1'b0;
      turn_part_next  = 1'b0;
    end else if (en) begin
      hold_valid_next = (hold_valid & ~take_hold) | grp_valid;
      part_valid_next = (part_valid & ~take_part) | take_hold;
      elem_valid_next = (elem_valid & ~elem_ready) | take_part;
      if (take_hold != 2'b00) turn_hold_next = take_hold[0];
      if (take_part != 2'b00) turn_part_next = take_part[0];
    end
  end

  // FIRST STAGE, SUFFIXES AND LENGTHS
  /* verilator lint_off UNUSEDSIGNAL */  // line_last, bits and qp are not coded
  grp_rec_t src;
  /* verilator lint_on UNUSEDSIGNAL */
  part_t    first;

  always_comb begin
    logic mpp;
    src = pick_hold ? hold[1] : hold[0];
    mpp = src.mode == MODE_MPP;

    first.slice_first = src.slice_first;
    first.slice_last  = src.slice_last;
    first.frame_last  = src.frame_last;
    first.stuff       = src.stuff;
    case (src.mode)
      MODE_BP:  begin first.header = {src.flat, 2'b10, src.vi}; first.header_len = 3'd6; end
      MODE_MPP: begin first.header = {3'b0, src.flat, 2'b11};   first.header_len = 3'd3; end
      default:  begin first.header = {4'b0, src.flat, 1'b0};    first.header_len = 3'd2; end
    endcase

    for (int c = 0; c < 4; c++) begin
      logic [42:0] b;
      b = parts_of(src.comp[c], mpp);
      first.active[c] = src.comp[c].active;
      first.suffix[c] = src.comp[c].active ? b[32:0] : 33'd0;
      first.ones[c]   = src.comp[c].active ? b[36:33] : 4'd0;
      first.len[c]    = !src.comp[c].active ? 6'd0
                      : (c == COMP_Y0) ? b[42:37] + 6'(first.header_len) : b[42:37];
    end
  end

  // SECOND STAGE, LEFT ALIGNMENT
  // The prefix goes right behind the header and the suffixes end at bit
  // 46 - len. That shift is ~len - 17, so the suffixes are shifted by ~len
  // into a wider field and read 17 bits up, with no subtractor in front of
  // the shifter. The prefix is placed from its count, never shifted by the
  // suffix length.
  part_t     second;
  elem_rec_t built;

  always_comb begin
    logic [45:0] header_left;
    logic [45:0] prefix_y0;
    second = pick_part ? part[1] : part[0];
    case (second.header_len)
      3'd6:    header_left = {second.header, 40'd0};
      3'd3:    header_left = {second.header[2:0], 43'd0};
      default: header_left = {second.header[1:0], 44'd0};
    endcase
    case (second.header_len)
      3'd6:    prefix_y0 = ~(46'h3FFF_FFFF_FFFF >> second.ones[COMP_Y0]) >> 6;
      3'd3:    prefix_y0 = ~(46'h3FFF_FFFF_FFFF >> second.ones[COMP_Y0]) >> 3;
      default: prefix_y0 = ~(46'h3FFF_FFFF_FFFF >> second.ones[COMP_Y0]) >> 2;
    endcase

    built.slice_first = second.slice_first;
    built.slice_last  = second.slice_last;
    built.frame_last  = second.frame_last;
    built.stuff       = second.stuff;
    built.active      = second.active;
    built.len         = second.len;
    for (int c = 0; c < 4; c++) begin
      /* verilator lint_off UNUSEDSIGNAL */  // only bits 62 to 17 are the element
      logic [95:0] wide;
      /* verilator lint_on UNUSEDSIGNAL */
      wide          = {63'd0, second.suffix[c]} << ~second.len[c];
      built.data[c] = wide[62:17] | ((c == COMP_Y0) ? header_left | prefix_y0
                                                     : ~(46'h3FFF_FFFF_FFFF >> second.ones[c]));
    end
  end

  // REGISTERS
  /* verilator lint_off UNUSEDSIGNAL */  // bit 0 is the other slice
  logic [1:0] pick_hold_next;
  logic [1:0] pick_part_next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pick_hold_next = choose(hold_valid_next & ~part_valid_next, turn_hold_next);
  assign pick_part_next = choose(part_valid_next & ~elem_valid_next, turn_part_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
      part_valid <= '0;
      elem_valid <= '0;
      turn_hold  <= 1'b0;
      turn_part  <= 1'b0;
      pick_hold  <= 1'b0;
      pick_part  <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      part_valid <= part_valid_next;
      elem_valid <= elem_valid_next;
      turn_hold  <= turn_hold_next;
      turn_part  <= turn_part_next;
      pick_hold  <= pick_hold_next[1];
      pick_part  <= pick_part_next[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold    <= '0;
      part    <= '0;
      elem    <= '0;
      overrun <= 1'b0;
    end else if (clear) begin
      overrun <= 1'b0;
    end else begin
      overrun <= 1'b0;
      if (en) begin
        for (int i = 0; i < 2; i++) begin
          if (take_part[i]) elem[i] <= built;
          if (take_hold[i]) part[i] <= first;
          if (grp_valid[i]) begin
            hold[i] <= grp[i];
            if (hold_valid[i] && !take_hold[i]) overrun <= 1'b1;
          end
        end
      end
    end
  end

`ifdef SIMULATION
  // The reset term only masks the checks, it drives no flop.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar i = 0; i < 2; i++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || clear)
                     !(en && grp_valid[i] && hold_valid[i] && !take_hold[i]))
      else $error("group_former: slice %0d group arrived before the previous one was taken", i);
  end
  assert property (@(posedge clk) disable iff (!rst_n) pick_hold == take_hold[1] && pick_part == take_part[1])
    else $error("group_former: registered stage select differs from the handshake");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
