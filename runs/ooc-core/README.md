# Compression core, out-of-context timing

The whole `dsc_core` (four slice encoders, two group formers, two substream muxes, the interleaver, the packer and the frame control) was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 73 --placer static --router router2`, seeds 1 and 2 side by side (`make ooc-core`). We aim at 73 MHz, a third above the 55 MHz core clock, because the full device takes margin back. No run reached it. The final netlist closes at 63.39 and 66.66 MHz.

## Cause

The diagnostic placement of the whole device reached 37.8 MHz on clk_core. Its longest path ran from the readout FIFO flags through the core enable, which was combinational (`run_go` from the four not-empty flags, the AND of the four `eb_room` flags and the `sof` bits of the readout words), to the clock enables of about 20,000 registers and on into a balance FIFO RAM address. The core alone shows the same path. Seed 1 of the starting netlist:

```
Info:   clk-to-q  0.40  0.40 Source g_pair[0].u_pair.u_mux.g_lane[1].u_lane.eb_room_..._TRELLIS_FF_Q.Q
Info:    routing  1.55  5.11 Net eb_room[1] (18,16) -> (33,12)
Info:    routing  4.56 12.81 Net en (67,21) -> (14,21)
Info:      setup  0.00 18.41 Source g_pair[0].u_pair.u_mux.g_lane[0].u_lane.u_queue.write_..._TRELLIS_FF_Q.DI
Info: 3.75 ns logic, 14.66 ns routing
```

Seed 2 (40.65 MHz) runs from the same room compare through `en` (4.73 ns of route) and the encoder's group load enable (8.53 ns of route) into the clock enable of a group record register, with 22.38 ns of routing in 24.60 ns.

## Fixes

- The enable is a flop. `core_ctrl` keeps up to two readout words per slice in flops, and the head feeds the encoder. `en` and `pix_valid` for the next clock are set from the fill counts after this clock's pops, the readout not-empty flags, the `sof` bits of the readout heads, the registered `eb_room` flags and the next control state. `eb_room` is now a flop in each mux lane, asserted up to 2,038 words, so every enabled clock still has room for eight words. The mux specification (section Enable timing) gives the pop rule and the margin.
- We then replicated the enable, one `en_copy` flop per slice encoder, group former and mux, with `setattr -set keep 1 c:*en_copy*` before `synth_ecp5`. Without that line yosys merged the copies back into one flop. The copies brought nothing. The enable was not on the longest path of any run with a single flop, so the copies were taken out again.
- After the enable, both seeds ended in the first stage of a group former. Its suffix length `size * 3` had been mapped to a MULT18X18D (3.07 ns in the cell plus 2 to 3 ns of route each way). It is now a shift and an add. The stage data selects, which drive a few hundred multiplexers each, are flops set a clock ahead from the next handshake state. A simulation assertion compares them with the handshake every clock.

`make unit-core` (78 cases, every packet word for word) passes after each step, and `make lint` passes on the final tree. The abort test now counts the pixels taken by the encoders (probe bit 4) instead of clocks where all four readout FIFOs pop together, because the slices pop on their own flags.

| netlist | LUT4 | FF | EBR | MULT18X18D | seed 1 | seed 2 |
|---|---|---|---|---|---|---|
| starting RTL (cc18682) | 43,466 | 18,174 | 44 | 11 | 54.32 MHz | 40.65 MHz |
| registered enable (a1fd97f) | 43,518 | 18,370 | 44 | 11 | 59.39 MHz | 56.05 MHz |
| eight enable copies (4de05d4) | 43,525 | 18,380 | 44 | 11 | 57.00 MHz | 54.98 MHz |
| copies and group former fix (300a445) | 43,544 | 18,384 | 44 | 3 | 65.20 MHz | 58.22 MHz |
| one enable flop and group former fix (final) | 43,552 | 18,374 | 44 | 3 | 63.39 MHz | 66.66 MHz |

The three middle rows were run through `make ooc-core`, which then still held the keep line. The first and last rows were run by hand with the same yosys and nextpnr commands on a copy of the sources. LUT4 is the nextpnr count before packing, logic and carry LUTs together. The final netlist packs into 47,990 TRELLIS_COMB. The two registered-enable netlists before the group former fix ended in the group former on both seeds, from its stage handshake flops through the multiplier:

```
Info:      logic  3.07  9.35 Source g_pair[0].u_pair.u_former.first_LUT4_Z_30_A_MULT18X18D_P5.P0
Info:    routing  3.13 12.48 Net g_pair[0].u_pair.u_former.first_LUT4_Z_183_D_..._LUT4_D_1_Z[0] (27,58) ->
Info:      setup  0.00 16.84 Source g_pair[0].u_pair.u_former.built_..._TRELLIS_FF_Q.M
Info: 5.08 ns logic, 11.76 ns routing
```

## Critical paths of the final netlist

Both seeds end in a slice encoder at the group record. The path runs from the block-prediction flags through the QP and `ql` choice into the shared shifters that form q at phases 2 and 3, and into `grp`:

```
Info:   clk-to-q  0.40  0.40 Source g_pair[1].u_pair.g_slice[1].u_encoder.u_search.line_odd_..._TRELLIS_FF_Q.Q
Info:    routing  1.81  3.74 Net g_pair[1].u_pair.g_slice[1].u_encoder.bp_now_..._LUT4_Z_C_CCU2C_COUT_A1_...
Info:      setup  0.00 15.00 Source g_pair[1].u_pair.g_slice[1].u_encoder.grp_TRELLIS_FF_Q_127.DI
Info: 2.99 ns logic, 12.01 ns routing
```

Seed 1 takes the same path in another encoder, 15.77 ns with 3.10 ns of logic. The encoder alone closed at 77.8 to 89.4 MHz. In the whole core the same logic has about 80 % routing. The group former's first stage is next, at 15.34 and 17.18 ns on the two seeds of the copies netlist.

## Open

- 73 MHz is not reached. Both seeds of the final netlist are above 60 MHz.
- The next changes would be in the slice encoder record (the q shifters read `ql` from the QP of the same clock) and in the group former's first stage (the prefix is shifted by the suffix length in the same clock as it is formed). Neither was tried.
- The whole device was not placed again after these changes, so the clk_core figure in context is not known.
- The routed delay of the single `en` net was not extracted (no `--detailed-timing-report`). We only know that it was not on the longest path of the four single-flop runs.
- Two seeds per netlist. Hold was not checked, because nextpnr reports no hold analysis.
