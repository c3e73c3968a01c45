// Builds the DSU-VLC elements of each group for the two slices of a pair.
module group_former
  import dsc_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           en,
  input  logic           clear,

  input  logic [1:0]     grp_valid,
  input  grp_rec_t [1:0] grp,

  output logic [1:0]     elem_valid,
  output elem_rec_t [1:0] elem,
  input  logic [1:0]     elem_ready,

  output logic           overrun        // a group arrived while its slice still held one
);

  // ELEMENT OF ONE COMPONENT
  // Returns {len, data}, data left aligned in 46 bits.
  // The caller applies the active flag, and mask bit 11 only serves size 11.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [51:0] element(input comp_rec_t comp, input logic mpp,
                                          input logic [5:0] header, input logic [2:0] header_len);
    logic [11:0] mask;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [32:0] suffix;
    logic [3:0]  ones;
    logic        zero;
    logic [5:0]  suffix_len;
    logic [5:0]  prefix_len;
    logic [5:0]  len;
    logic [45:0] prefix;
    logic [45:0] value;

    mask   = (12'd1 << comp.size) - 12'd1;
    suffix = {22'd0, comp.q[0] & mask[10:0]};
    suffix = (suffix << comp.size) | {22'd0, comp.q[1] & mask[10:0]};
    suffix = (suffix << comp.size) | {22'd0, comp.q[2] & mask[10:0]};
    suffix_len = 6'(comp.size) * 6'd3;

    ones       = mpp ? 4'd0 : comp.size - comp.pred_size;
    zero       = !mpp && (comp.size != size_max(comp.ql));
    prefix_len = 6'(ones) + 6'(zero);
    prefix     = ((46'd1 << ones) - 46'd1) << zero;

    value = {13'd0, suffix} | (prefix << suffix_len)
          | ({40'd0, header} << (prefix_len + suffix_len));
    len   = 6'(header_len) + prefix_len + suffix_len;
    return {len, value << (6'd46 - len)};
  endfunction

  // INPUT HOLD
  logic [1:0]     hold_valid;
  grp_rec_t [1:0] hold;
  logic [1:0]     out_free;
  logic [1:0]     take;
  logic           turn;           // slice served first when both wait

  always_comb begin
    for (int i = 0; i < 2; i++) out_free[i] = !elem_valid[i] || elem_ready[i];
    take = '0;
    if (hold_valid[0] && out_free[0] && (!hold_valid[1] || !out_free[1] || !turn))
      take[0] = 1'b1;
    else if (hold_valid[1] && out_free[1])
      take[1] = 1'b1;
  end

  // SHARED BUILDER
  /* verilator lint_off UNUSEDSIGNAL */  // line_last, bits and qp are not coded
  grp_rec_t  src;
  /* verilator lint_on UNUSEDSIGNAL */
  elem_rec_t built;
  logic [5:0] header;
  logic [2:0] header_len;
  logic       mpp;

  always_comb begin
    src = take[1] ? hold[1] : hold[0];
    mpp = src.mode == MODE_MPP;
    case (src.mode)
      MODE_BP:  begin header = {src.flat, 2'b10, src.vi};           header_len = 3'd6; end
      MODE_MPP: begin header = {3'b0, src.flat, 2'b11};             header_len = 3'd3; end
      default:  begin header = {4'b0, src.flat, 1'b0};              header_len = 3'd2; end
    endcase

    built.slice_first = src.slice_first;
    built.slice_last  = src.slice_last;
    built.frame_last  = src.frame_last;
    built.stuff       = src.stuff;
    for (int c = 0; c < 4; c++) begin
      logic [51:0] e;
      e = element(src.comp[c], mpp, (c == COMP_Y0) ? header : 6'd0,
                  (c == COMP_Y0) ? header_len : 3'd0);
      built.active[c] = src.comp[c].active;
      built.len[c]    = src.comp[c].active ? e[51:46] : 6'd0;
      built.data[c]   = src.comp[c].active ? e[45:0] : 46'd0;
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
      hold       <= '0;
      elem_valid <= '0;
      elem       <= '0;
      turn       <= 1'b0;
      overrun    <= 1'b0;
    end else if (clear) begin
      hold_valid <= '0;
      elem_valid <= '0;
      turn       <= 1'b0;
      overrun    <= 1'b0;
    end else begin
      overrun <= 1'b0;
      if (en) begin
        for (int i = 0; i < 2; i++) begin
          if (elem_valid[i] && elem_ready[i]) elem_valid[i] <= 1'b0;
          if (take[i]) begin
            elem_valid[i] <= 1'b1;
            elem[i]       <= built;
            hold_valid[i] <= 1'b0;
            turn          <= !i[0];
          end
          if (grp_valid[i]) begin
            hold[i]       <= grp[i];
            hold_valid[i] <= 1'b1;
            if (hold_valid[i] && !take[i]) overrun <= 1'b1;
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
                     !(en && grp_valid[i] && hold_valid[i] && !take[i]))
      else $error("group_former: slice %0d group arrived before the previous one was taken", i);
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
