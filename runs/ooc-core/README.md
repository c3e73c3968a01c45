# Compression core, out-of-context timing

The whole `dsc_core` (four slice encoders, two group formers, two substream muxes, the interleaver, the packer and the frame control) is synthesized alone with the flow script (`flow/synth.tcl`, `synth_ecp5 -nowidelut`) and placed and routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 73 --placer static --router router2`, seeds 1 and 2 side by side (`make ooc-core`). We aim at 73 MHz, a third above the 55 MHz core clock, because the full device takes margin back. The netlist of 647e8f8 closes at 78.01 MHz on seed 1 and 79.61 MHz on seed 2.

## First round

### Cause

The diagnostic placement of the whole device reached 37.8 MHz on clk_core. Its longest path ran from the readout FIFO flags through the core enable, which was combinational (`run_go` from the four not-empty flags, the AND of the four `eb_room` flags and the `sof` bits of the readout words), to the clock enables of about 20,000 registers and on into a balance FIFO RAM address. The core alone shows the same path. Seed 1 of the starting netlist:

```
Info:   clk-to-q  0.40  0.40 Source g_pair[0].u_pair.u_mux.g_lane[1].u_lane.eb_room_..._TRELLIS_FF_Q.Q
Info:    routing  1.55  5.11 Net eb_room[1] (18,16) -> (33,12)
Info:    routing  4.56 12.81 Net en (67,21) -> (14,21)
Info:      setup  0.00 18.41 Source g_pair[0].u_pair.u_mux.g_lane[0].u_lane.u_queue.write_..._TRELLIS_FF_Q.DI
Info: 3.75 ns logic, 14.66 ns routing
```

Seed 2 (40.65 MHz) runs from the same room compare through `en` (4.73 ns of route) and the encoder's group load enable (8.53 ns of route) into the clock enable of a group record register, with 22.38 ns of routing in 24.60 ns.

### Fixes

- The enable is a flop. `core_ctrl` keeps up to two readout words per slice in flops, and the head feeds the encoder. `en` and `pix_valid` for the next clock are set from the fill counts after this clock's pops, the readout not-empty flags, the `sof` bits of the readout heads, the registered `eb_room` flags and the next control state. `eb_room` is now a flop in each mux lane, asserted up to 2,038 words, so every enabled clock still has room for eight words. The mux specification (section Enable timing) gives the pop rule and the margin.
- We then replicated the enable, one `en_copy` flop per slice encoder, group former and mux, with `setattr -set keep 1 c:*en_copy*` before `synth_ecp5`. Without that line yosys merged the copies back into one flop. The copies brought nothing. The enable was not on the longest path of any run with a single flop, so the copies were taken out again.
- After the enable, both seeds ended in the first stage of a group former. Its suffix length `size * 3` had been mapped to a MULT18X18D (3.07 ns in the cell plus 2 to 3 ns of route each way). It is now a shift and an add. The stage data selects, which drive a few hundred multiplexers each, are flops set a clock ahead from the next handshake state. A simulation assertion compares them with the handshake every clock.

`make unit-core` (78 cases, every packet word for word) passed after each step, and `make lint` passed on the tree of that round. The abort test now counts the pixels taken by the encoders (probe bit 4) instead of clocks where all four readout FIFOs pop together, because the slices pop on their own flags. The two registered-enable netlists before the group former fix ended in the group former on both seeds, from its stage handshake flops through the multiplier:

```
Info:      logic  3.07  9.35 Source g_pair[0].u_pair.u_former.first_LUT4_Z_30_A_MULT18X18D_P5.P0
Info:    routing  3.13 12.48 Net g_pair[0].u_pair.u_former.first_LUT4_Z_183_D_..._LUT4_D_1_Z[0] (27,58) ->
Info:      setup  0.00 16.84 Source g_pair[0].u_pair.u_former.built_..._TRELLIS_FF_Q.M
Info: 5.08 ns logic, 11.76 ns routing
```

The last netlist of that round (238a617) ended in a slice encoder at the group record on both seeds, 15.77 and 15.00 ns, with about 80 % routing.

## Second round

### Method

The `ooc-core` target now runs the flow script and writes, per seed, the log, the `--report` JSON with `--detailed-timing-report`, and an SDF. nextpnr prints a single critical path, so we rank the endpoints with `runs/ooc-core/endpoints.py`, which computes the arrival time of every flop and RAM input from the SDF and groups the endpoints by the source line of the launching and capturing flops. On the six core runs with an SDF, its worst endpoint matched the nextpnr critical path to 0.01 ns. The cell names in the reports are given by synthesis from a nearby net, so the source line of the flop is the reliable label (the encoder path of 238a617 starts at the phase register, although its cell is named after `u_search.line_odd`).

We first ran the 238a617 RTL again at bd9e5c6 through `make ooc-core` and got 63.39 and 66.66 MHz, the same figures as the hand-run row of the first round.

### Causes and fixes

Each fix leaves the group records, the elements and the packets of every group unchanged. Nothing was moved to another phase of the rate-control loop, and the coding is the model's.

- Slice encoder record. `q` was formed at phases 2 and 3 by six shared shifters. Their path ran from the phase register through the `ql` lookup of the current QP, the select of the sample by phase, the shift and a negation into `grp` (15.78 ns at 238a617). Each quantizer now forms `q` and the MPP value at phase 5 from `step_back` and `ql_back`, a copy of `ql(qp)` that follows the QP one clock later. Phase 2 writes the whole record from flops. Only the phase-4 steps, which run in the clock after the QP is written, still read `ql` from the QP.
- Group former. With the record fixed, both seeds ended in the first stage of the former, where the prefix was shifted by the suffix length behind three adders (15.74 and 15.83 ns at 2c7108f). The first stage now keeps the suffixes and the prefix count, and the second stage places the prefix behind the header from its count. The second stage shifts the suffixes by `~len` into a wider field instead of by `46 - len`, so no subtractor sits in front of a shifter. Placed alone by hand with the `ooc-core` nextpnr options, seed 1, the former went from 75.28 MHz and 3,018 TRELLIS_COMB at 2c7108f to 100.67 MHz and 2,270 TRELLIS_COMB at c4b429e.
- Rate control at phase 2. At c4b429e, seed 1 ended in `enc_rate` (15.78 ns): the 14-bit add of F(g), the seven threshold compares, the range select and the compare with the selected step level, three carry chains in series. Phase 4 now prepares the seven gaps `T[i] - F(g-1) + drain` and the stuffing gap, limited to 0 .. 256. Phase 2 compares `bits` with them and, at the same time, with the step levels of all eight ranges, and the one-hot range picks the results.
- Mux lane. Seed 2 of c4b429e ended in a mux lane (14.43 ns), from the pending-substream flags through the substream select and the accumulator add into the balance FIFO write. The select, the element data of the next substream and its accumulator count are now flops set a clock ahead, and the word test and the count after each step are taken for all four substreams at capture. At ca0c490 the next-data select still waited for the padding order and the enable (13.99 ns), so the data and count copies now follow the element order alone and take `en` as a clock enable. The request path finds the lowest request with a priority chain instead of `mask & -mask`, and compares the read pointers of all four substreams beside the token.
- Smaller steps. The mode decision sums the element lengths as a tree, and the length of an inactive component is zero at phase 0, so the sum needs no `chroma420` select (14.34 ns at c4b429e). The modified median of the search runs its compares beside the add (14.32 ns at c4b429e).

New simulation assertions in `mux_lane` compare the registered select, data and count with the accumulators, and the word test taken at capture with the sum at the step. Each was seen to fail once with a planted fault in a copy of `mux_lane.sv` (the count taken before the step, and `>` for `>=` in the word test), on test A of `ci_noise_422_8bpp_384x8`.

### Results

| netlist | change | LUT4 | FF | seed 1 | seed 2 |
|---|---|---|---|---|---|
| cc18682 | starting RTL | 43,466 | 18,174 | 54.32 MHz | 40.65 MHz |
| a1fd97f | registered enable | 43,518 | 18,370 | 59.39 MHz | 56.05 MHz |
| 4de05d4 | eight enable copies | 43,525 | 18,380 | 57.00 MHz | 54.98 MHz |
| 300a445 | copies and group former adder | 43,544 | 18,384 | 65.20 MHz | 58.22 MHz |
| 238a617 | one enable flop and group former adder | 43,552 | 18,374 | 63.39 MHz | 66.66 MHz |
| bd9e5c6 | 238a617 RTL through `make ooc-core` | 43,552 | 18,374 | 63.39 MHz | 66.66 MHz |
| 2c7108f | q formed per sample at phase 5 | 45,775 | 19,434 | 63.53 MHz | 63.17 MHz |
| c4b429e | group former without a shifted prefix | 44,410 | 19,290 | 63.36 MHz | 69.31 MHz |
| ca0c490 | rate-control gaps, median, length tree, lane select flops | 46,836 | 19,810 | 71.50 MHz | 74.97 MHz |
| 647e8f8 | lane data copies in element order, request path, inactive lengths | 46,664 | 19,810 | 78.01 MHz | 79.61 MHz |

The rows up to 238a617 are from the first round. There, cc18682 and 238a617 were run by hand with the same commands on a copy of the sources, and the three rows between them through `make ooc-core`, which then still held the keep line. Every later row is `make ooc-core OOC_CORE_DIR=...` on the commit named. For bd9e5c6 the target already ran the flow script, as committed in 2c7108f, but wrote no SDF yet. LUT4 is the nextpnr count before packing, logic and carry LUTs together. Every netlist uses 44 DP16KD, and from 300a445 on 3 MULT18X18D. The 647e8f8 netlist packs into 51,702 TRELLIS_COMB (47,990 at 238a617).

The fixes cost 3,112 LUT4 and 1,436 FF against 238a617. The per-sample `q` added 2,223 LUT4 and 1,060 FF (2c7108f), the group former change saved 1,365 LUT4 (c4b429e), and the steps of ca0c490 added 2,426 LUT4 and 520 FF, mostly the rate-control compares of all eight ranges.

### Checks

The RTL of 647e8f8 is the RTL of the last commit. On it:

| check | command | result |
|---|---|---|
| lint | `make lint`, `make lint-encoder` | pass |
| encoder unit | `make unit-encoder` | 167 of 167 |
| core unit | `make unit-core` | 78 of 78 |
| core, full-size cases | the two `run_core.py` commands of `make unit-core-full`, each over three case lists side by side | test A 28 of 28, test B 28 of 28 |
| encoder, full-size cases | the `run_unit.py` command of `make unit-encoder-full` with `--jobs 1`, over three case lists side by side | 21 of 28 cases, four slices and a cut run each, all pass (below) |
| top level | the commands of `make tb-short` with `-j 3` and `--jobs 3` | 28 model self-tests and 29 scenarios pass |

The full-size encoder run was stopped for time before these seven cases had finished: `full_edges_420_6bpp_sh108`, `full_flat_420_8bpp`, `full_flat_422_8bpp`, `full_gradient_420_6bpp`, `full_noise_422_6bpp_sh108`, `full_text_420_8bpp` and `full_text_422_6bpp`. They were finished later on the same RTL after the runner was changed, and all 28 cases pass (`runs/ooc-slice-encoder`, section Full-size cases). The encoder, the group former and the mux were also placed alone again on this RTL (`runs/ooc-slice-encoder`, `runs/ooc-substream-mux`).

Earlier, at c4b429e, test A of the full-size cases passed 28 of 28, and test B passed the 8 cases it reached before we stopped it for the later RTL. `make mutation` was not run, because no planted-fault site lies in `rtl/core`.

### Core enable

`en` is one flop in `core_ctrl`. The route delay of its net is taken from the SDF (`python3 runs/ooc-core/net_delay.py build/ooc_core/seed1.json u_ctrl.en_TRELLIS_FF_Q --sdf build/ooc_core/seed1.sdf`). The detailed timing report lists only the clocked pins of the net and counts from the clock edge, so its figures are 0.40 ns higher, the clock-to-Q of the flop.

| netlist | seed | pins | median | 90 % | max |
|---|---|---|---|---|---|
| c4b429e | 1 | 2,850 | 3.88 ns | 7.06 ns | 10.76 ns |
| c4b429e | 2 | 2,850 | 3.64 ns | 4.39 ns | 5.55 ns |
| ca0c490 | 1 | 2,849 | 3.85 ns | 7.50 ns | 8.75 ns |
| ca0c490 | 2 | 2,849 | 3.29 ns | 6.03 ns | 7.48 ns |
| 647e8f8 | 1 | 3,057 | 3.68 ns | 5.42 ns | 6.89 ns |
| 647e8f8 | 2 | 3,057 | 3.91 ns | 5.07 ns | 6.59 ns |

At bd9e5c6 the report gives 6.79 and 9.87 ns to the worst clocked pin on the two seeds (no SDF was written then). The net was not on the longest path of any run. Its worst pin at c4b429e (10.76 ns of route alone) shows how much of the 13.70 ns period the enable can take when the placer spreads the core.

### Critical paths of 647e8f8

Seed 1 ends in the first stage of a block-prediction search, from the phase register through the operand selects and the modified median into `pred_y` (12.82 ns):

```
Info:   clk-to-q  0.40  0.40 Source g_pair[1].u_pair.g_slice[1].u_encoder.u_search.line_odd_..._TRELLIS_FF_Q.Q
Info:    routing  2.78  3.18 Net g_pair[1].u_pair.g_slice[1].u_encoder.u_search.above_chroma_..._LUT4_D_Z[0] (34,45) -> (48,52)
Info:    routing  1.89  8.71 Net g_pair[1].u_pair.g_slice[1].u_encoder.u_search.above_luma_LUT4_B_Z_LUT4_Z_8_A[2] (54,52) -> (50,52)
Info:      setup  0.00 12.82 Source g_pair[1].u_pair.g_slice[1].u_encoder.u_search.above_luma_..._TRELLIS_FF_Q.DI
Info: 2.57 ns logic, 10.24 ns routing
```

Seed 2 ends in the mode decision at phase 1, from the element lengths through their sum and the compare with the MPP limit into the clock enables of the size state (12.56 ns, 2.48 ns of logic). The next groups on the two seeds are the quantizer sizes at phase 5 into the element lengths at phase 0 (12.00 to 12.62 ns), the two group formers (11.61 to 12.36 ns) and the frame constants into `enc_rate` (12.25 ns, see below).

## Open

- The out-of-context margin is 0.88 ns on seed 1 and 1.14 ns on seed 2 at 73 MHz. In the whole device clk_core reached 66.02 to 73.82 MHz on three seeds of 08f45dd (`runs/pnr-seeds`).
- Yosys merges the frame-constant registers of the four encoders (they load the same `cfg`), so one copy drives all four. Its routes to the far encoders reach 12.25 ns into `enc_rate` on seed 1. The values are static during a frame, but the path is timed as a single-cycle path, and no proof or assertion covers a multicycle reading of it.
- Two seeds per netlist. Hold was not checked, because nextpnr reports no hold analysis.
- The core grew by 3,112 LUT4 and 1,436 FF against 238a617, which the device-wide estimate does not yet include.
