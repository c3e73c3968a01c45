# Slice encoder, out-of-context timing and full-size cases

The slice encoder is synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 73 --placer static` on
seeds 1, 2 and 3 side by side (`make ooc-encoder`). 73 MHz is a third above the 55 MHz core clock.

## Pipelined RTL

We placed the encoder again on the RTL of 647e8f8, which is unchanged up to 6020c86. Against
9c2cce7 it forms `q` and the MPP value in every quantizer at phase 5, prepares the rate-control
gaps at phase 4 and compares the step levels of all eight ranges at phase 2, sums the element
lengths as a tree and runs the median compares beside the add (`runs/ooc-core`, second round).

| netlist | LUT4 | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | seed 1 (MHz) | seed 2 (MHz) | seed 3 (MHz) |
|---------|------|--------------|------------|--------|------------|--------------|--------------|--------------|
| 9c2cce7 | 7,315 | 8,251 | 3,138 | 2 | 1 | 89.36 | 88.46 | 77.80 |
| 647e8f8 | 8,279 | 9,381 | 3,475 | 2 | 1 | 95.17 | 100.31 | 96.69 |

```
Info:     Total LUT4s:      8279/83640     9%
Info:         logic LUTs:   5395/83640     6%
Info:         carry LUTs:   2884/83640     3%
Info: 	          TRELLIS_FF:    3475/  83640     4%
Info: Max frequency for clock 'clk': 96.02 MHz (PASS at 73.00 MHz)     (seed 2, after placement)
Info: Max frequency for clock 'clk': 100.31 MHz (PASS at 73.00 MHz)    (seed 2, after routing)
```

The worst seed gained 18.89 MHz, and the encoder costs 964 LUT4 and 337 FF more. All three
seeds now end at the element lengths of phase 0 (9.97 to 10.51 ns, 2.90 to 3.11 ns of logic).
The path runs through 14 to 18 LUT levels and ends in the subtraction of the predicted size
(`slice_encoder.sv` line 574, the only source line the report names). In the whole core the same
group (12.00 to 12.62 ns) comes behind the block-prediction search and the mode decision.

```
Info:      setup  0.00  10.51 Source mpp_bits_..._TRELLIS_FF_Q_2.DI
Info: 2.90 ns logic, 7.61 ns routing
```

## Full-size cases

`make unit-encoder-full` runs every `tests/cases/full_*.case` through the encoder testbench, each slice of the
3840x2160 frame against the model's trace group by group, with 200 stall clocks per 1,000. Every case also has a cut
run, a frame stopped a few lines in and then the whole case again after `pix_sof`. The first case also runs with one
wrong trace field, which must fail.

### Cause of the unfinished run

The earlier run on this RTL (`runs/ooc-core`) finished 21 of the 28 cases and was stopped for time. Its record lists
no failure and no time-out, so the run was simply too long. The target ran the cases one after another with four
simulations at a time, so the cut run of each case waited for a free slot, and the model preparation ran between
cases with nothing else going on. One slice of a full frame takes about 90 s alone, so we estimate about 100 minutes
for the set on a quiet machine, and the earlier run, with one simulation per case list, needed longer.

The runner now keeps one pool of simulations (`ENC_FULL_JOBS`, default 6) across the cases and prepares the next
cases while the simulations of the earlier ones run. A few cases are prepared ahead, not all, because each leaves
about 0.5 GB of frames and traces until it passes. The wall limit per simulation is `ENC_FULL_WALL` (1,800 s). CI
calls the runner with one job, and its order and output are unchanged (`make unit-encoder` 167 of 167).

### Results

We ran `make unit-encoder-full ENC_FULL_JOBS=3` on the RTL of 647e8f8 with the runner of b14bb98, at a load of 20
to 60 on the 15 cores. When the top-level runs beside it had finished, 50 minutes in, a second run of the same
command over cases 21 to 28 was started, and the first was stopped after its 20th case (75 minutes). The second took
26 minutes. All 28 cases pass, 140 simulations and both wrong-trace checks. At the default of six jobs on a quiet
machine we expect about 35 minutes for the set, which was not measured.

| case | slices 0 to 3 | cut run |
|------|---------------|---------|
| full_edges_420_6bpp | pass | pass |
| full_edges_420_6bpp_sh108 | pass | pass |
| full_edges_420_8bpp | pass | pass |
| full_edges_420_8bpp_sh108 | pass | pass |
| full_edges_422_6bpp | pass | pass |
| full_edges_422_6bpp_sh108 | pass | pass |
| full_edges_422_8bpp | pass | pass |
| full_edges_422_8bpp_sh108 | pass | pass |
| full_flat_420_6bpp | pass | pass |
| full_flat_420_8bpp | pass | pass |
| full_flat_422_6bpp | pass | pass |
| full_flat_422_8bpp | pass | pass |
| full_gradient_420_6bpp | pass | pass |
| full_gradient_420_8bpp | pass | pass |
| full_gradient_422_6bpp | pass | pass |
| full_gradient_422_8bpp | pass | pass |
| full_noise_420_6bpp | pass | pass |
| full_noise_420_6bpp_sh108 | pass | pass |
| full_noise_420_8bpp | pass | pass |
| full_noise_420_8bpp_sh108 | pass | pass |
| full_noise_422_6bpp | pass | pass |
| full_noise_422_6bpp_sh108 | pass | pass |
| full_noise_422_8bpp | pass | pass |
| full_noise_422_8bpp_sh108 | pass | pass |
| full_text_420_6bpp | pass | pass |
| full_text_420_8bpp | pass | pass |
| full_text_422_6bpp | pass | pass |
| full_text_422_8bpp | pass | pass |

Together with tests A and B of the core (`runs/ooc-core`, 28 of 28 each), every full-size case now passes through
the encoder alone and through the whole core on this RTL.

## Earlier netlists

The rest of this record covers the RTL up to 9c2cce7, before the core was pipelined.

### Critical paths of 9c2cce7

| seed | from | to | logic (ns) | routing (ns) |
|------|------|----|------------|--------------|
| 1 | element lengths, phase 0 | MPP decision, phase 1 | 3.49 | 7.30 |
| 2 | group bits, phase 1 | rate control finish, phase 2 (F, range, step) | 3.97 | 6.94 |
| 3 | group bits, phase 1 | rate control finish, phase 2 (F, range, step) | 4.15 | 8.31 |

Routing is 65 to 75 % of every path. The MPP decision fans out to 120 reconstruction flops
and the size state. The rate control finish is one 14-bit add, seven compares with T, the
one-hot range, the target select and the step compare.

### Cause and fix

The first netlist had nine MULT18X18D, because yosys turned every constant multiply (3s,
6(10 - ql), bpp x 6, W x 171) into a multiplier block. These became shifts and adds.

The first placed run then missed 73 MHz (68.37 and 63.68 MHz on two seeds). Its critical path
ran from the phase counter through the block-prediction search: the line-above select, the
modified median, the absolute differences and the accumulators, all in one clock. We moved
the search from the group registers to the arriving pixels, where the line above is already
in the fetch registers. That leaves a whole group period of slack, so the search is now three
register stages (median, differences, sums) and a two-clock minimum.

After that the MPP decision was the longest path, so the header size is now taken off the MPP
size one phase early and the decision compares the element sum against a register. The rest
of the gain came from area. q is formed in the record from `q << ql` by six shared shifters,
which removed two shifters per sample. Flatness no longer uses full-width compares, K(0) is
taken from slice height x GPL(BPG - 15) on the multiplier that formerly gave G_total, each
search difference needs one subtractor, and the rate control compares F(g) with T directly
instead of preparing nine saturated thresholds on the group size.

| version | LUT4 | TRELLIS_FF | Fmax seed 1 / 2 / 3 (MHz) |
|---------|------|------------|---------------------------|
| search on the group registers | 9,308 | 3,333 | 68.37 / 63.68 / not run |
| search on arriving pixels, three stages (ae2a277) | 8,373 | 3,441 | 81.64 / 77.98 / 87.15 |
| MPP limit register, shared q shifters (3b19457) | 8,170 | 3,222 | 83.60 / 82.47 / 79.43 |
| shifts registered with QP (19b9a4b, reverted) | 8,289 | 3,279 | 79.25 / 79.73 / 78.51 |
| flatness, K(0) and search differences (2dec5ef) | 7,773 | 3,209 | 86.98 / 88.50 / 87.41 |
| range and stuffing from F(g) itself (5d7da5b) | 7,451 | 3,138 | 83.91 / 91.52 / 88.52 |
| size of q without a subtractor (9c2cce7) | 7,315 | 3,138 | 89.36 / 88.46 / 77.80 |

Registering the shift, its half and its mask with the QP choice moved the critical path into
the QP choice itself and cost 119 LUT4, so it was reverted. Taking the range and stuffing from
F(g) puts one more adder on the rate-control path at phase 2. It is the longest path on seeds 2
and 3, and seed 3 has 0.85 ns to spare at 73 MHz. If a later change eats that margin, the
step compares can be made for all eight ranges in parallel with the range compares, at about
160 LUT4.

## Open

- The unit is at 8,279 LUT4 against the 5,900 LUT estimate. Twelve sample datapaths, four
  predictors and the search must all finish inside one six-clock group period. At 9c2cce7,
  synthesized module by module, they came to 5,023 LUT4 (quantizers 2,100, predictors 1,604,
  search 1,319, counting a CCU2C as two LUT4). This split was not taken again.
- These figures are for the unit alone, with no constraint on its ports. In the whole device,
  clk_core reached 66.02 to 73.82 MHz on three seeds of 08f45dd (`runs/pnr-seeds`).
- Hold was not checked, because nextpnr reports no hold analysis.
