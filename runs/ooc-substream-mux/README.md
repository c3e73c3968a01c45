# Substream mux, out-of-context timing

The substream mux of one slice pair (`substream_mux`, two `mux_lane` with their balance FIFOs, request queues and encoder buffers) was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 73` on seeds 1, 2 and 3. The target is 73 MHz so that the mux keeps about 30 % margin over the 55 MHz core clock once it sits in the full design. `make ooc-mux` repeats the run and prints one RESULT line per seed. The group former and the slice encoders are not part of this run.

## First run

The first placement closed at 83.6 to 86.8 MHz. On every seed the critical path ran from the balance FIFO fill registers through the maximum over the four substreams and the compare with the peak register, into the clock enable of `bal_peak`:

```
Info: 4.26 ns logic, 7.46 ns routing
Info:                          Sink bal_peak_TRELLIS_FF_Q_22.CE
                               rtl/core/mux_lane.sv:333.11-333.32
```

The maximum was taken as a chain of three compare-and-select steps over 14-bit fills, followed by a fourth compare against the peak, all in one clock. It is a monitor, so its latency does not matter.

## Fix

The maximum is now taken in two registered steps, the two pairs first and then the two results, and the peak register compares against the registered maximum. The peak is three clocks late. This costs 84 flops and 239 LUT4.

A second change cut LUTs. Each lane wrote its accumulators through three separate indexed assignments (keep the rest, keep nothing after a word, clear after padding), and yosys built a 188-bit multiplexer for each. The lane now forms one 47-bit next value and loads it into the selected accumulator with a clock enable, which saves 400 LUT4 per pair.

| | LUT4 | CCU2C | FF | DP16KD | Fmax seed 1 | Fmax seed 2 | Fmax seed 3 |
|---|---|---|---|---|---|---|---|
| first run | 3,560 | 339 | 1,646 | 18 | 85.32 MHz | 86.84 MHz | 83.57 MHz |
| two-step maximum | 3,799 | 339 | 1,730 | 18 | 101.81 MHz | 100.16 MHz | 102.60 MHz |
| one accumulator load | 3,399 | 338 | 1,730 | 18 | 100.13 MHz | 98.53 MHz | 98.20 MHz |

LUT4, CCU2C and FF are from the yosys statistics. nextpnr reports 4,357 TRELLIS_COMB and 1,730 TRELLIS_FF for the last netlist on every seed. The 18 EBRs are 6 for each encoder buffer (2,048 x 49), 2 for each balance FIFO RAM (512 x 48) and 1 for each request queue (128 x 6).

## Critical path after the fixes

All three seeds end at the data input of a balance FIFO RAM. Seed 1:

```
Info:   clk-to-q  0.40  0.40 Source elem_valid_..._TRELLIS_FF_Q.Q
Info:      setup  0.18  9.99 Source g_lane[1].u_lane.u_balance.g_no_check.block_mem.0.0.DIA13
Info: 2.37 ns logic, 7.61 ns routing
```

The path starts at the lane's pending-substream mask or element register, selects the substream (`sel`), selects its accumulator count and shifts the element into the 94-bit window. Routing is 76 % of the path. We leave it as it is, because the mux has about 35 % margin over the 73 MHz target and 79 % over the core clock.

## Group former

The group former feeds the lanes and builds all elements of a group in one pass, so it was placed alone the same way (`make ooc-former`). The first version did the whole element in one clock and closed at 54.06 MHz on seed 1, below the core clock. Its critical path ran from an output valid flag through the arbitration and the whole builder into the element register, with 6.63 ns of logic and 11.87 ns of routing.

Three changes brought it to the 73 MHz target:

- The builder was split into two registered stages. The first forms the prefix and the three suffixes, and the second aligns the element behind the header.
- Each stage now moves a record only into an empty register, so its data select depends on flops alone. This adds a clock per stage, well inside the six clocks a slice takes per group.
- The three suffixes are shifted into place in parallel instead of one after the other.

| | LUT4 | CCU2C | FF | Fmax seed 1 | Fmax seed 2 | Fmax seed 3 |
|---|---|---|---|---|---|---|
| one stage | 2,963 | 82 | 826 | 54.06 MHz | not run | not run |
| two stages | 3,098 | 76 | 1,275 | 69.04 MHz | 62.81 MHz | 69.26 MHz |
| flop-only selects | 3,087 | 76 | 1,275 | 69.10 MHz | 72.58 MHz | 68.20 MHz |
| parallel suffix shifts | 2,823 | 76 | 1,275 | 75.17 MHz | 76.68 MHz | 73.04 MHz |

The worst seed (3) now ends in the first stage, at the prefix and suffix logic of one component:

```
Info:   clk-to-q  0.40  0.40 Source grp_valid_..._TRELLIS_FF_Q.Q
Info:      setup  0.00  13.69 Source built_..._TRELLIS_FF_Q.M
Info: 3.70 ns logic, 9.99 ns routing
```

The unit tests (A, room, B, abort and reset) were rerun after every step and pass.

## Not covered

- The LUT count is still above the 2,600 LUTs estimated for the mux of a pair. The shift network costs about 380 LUT4 per lane, and the rest is spread over the indexed reads of the accumulators, elements and pointers.
- Timing here is for the mux and the group former alone. A placement of the whole `dsc_core` with the slice encoders (one seed, 55 MHz, on a netlist from before both fixes) was stopped in routing after about 90 minutes. Its placement estimate was 33.15 MHz, and no path report was reached, so it is not known which unit limits it.
