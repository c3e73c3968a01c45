# Whole device on four seeds

`make pnr-seeds` placed and routed commit de69429 on seeds 1 to 4 side by side (`--placer static`,
router2, the capture-region floorplan of `flow/floorplan.py`, `--detailed-timing-report`, no
`--timing-allow-fail`), after `make synth`, in a checkout with no local change. This is the half-rate
memory side: clk_mem at 66.67 MHz with DDR cells on every SDRAM pin, the capture FIFO as two
single-word FIFOs, readout FIFOs of pixel pairs and DELAYG on the video and USB inputs. The region set
is the single capture region (X54 to X121, Y2 to Y22). No seed stalled. The machine ran the full-size
testbench and other checks beside the run, so the wall times of 35 to 44 minutes are long.

## Utilization

```
Info:     Total LUT4s:     68019/83640    81%
Info:      Total DFFs:     31459/83640    37%
```

100 DP16KD of 208, 3 MULT18X18D of 156, 163 I/O of 365, 104 IOLOGIC and 55 SIOLOGIC. Synthesis gave
53,510 LUT4 and 7,254 CCU2C.

## Clocks, hold and crossings

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| clk_core | 55.00 | 67.14 | 69.43 | 66.81 | 66.00 |
| clk_mem | 66.67 | **62.32** | 66.78 | **57.01** | **66.21** |
| vid_clk | 150.00 | **142.98** | 153.26 | **138.85** | **141.84** |
| clk_link | 150.00 | 155.67 | 165.29 | **140.29** | **122.31** |
| usb_clk | 60.00 | 144.63 | 135.81 | 144.89 | 166.09 |
| clk_osc | 25.00 | 88.64 | 85.77 | 95.95 | 84.30 |
| clk_sdram, clk_link_e | 133.33, 300.00 | no interior path | no interior path | no interior path | no interior path |
| hold | | no violation | no violation | no violation | no violation |
| crossing groups over their bound | | 0 of 62 | 0 of 62 | 0 of 62 | 0 of 62 |

The run ends with `RESULT FAIL pnr_seeds 1 of 4 seeds pass (seed 1 must be one)`. Seed 2 meets every
clock, hold and every crossing bound. Every seed is clean on hold and on all 610 crossing endpoints
(the worst a capture FIFO Gray bit at 3.73 ns of 6.67 on seed 4), and usb_clk is back at 136 to 166 MHz.
`placement.png` is seed 1: slice pair 0 blue, slice pair 1 green, core control cyan, speed bridge red,
link orange, host purple, register file brown, trace pink, clocks and top level grey.

## What limits each failing clock

clk_mem fails by up to 2.5 ns. On seeds 1, 3 and 4 the worst path leaves the read side of the odd
capture FIFO, passes the DMA head decode (ten LUT levels) and ends on the enable of a write-burst
register of the controller, with 13 to 15 ns of routing, because the DMA logic spreads from the DQ
columns towards the command side:

```
Info:   clk-to-q  0.40  0.40 Source u_speed_bridge.g_capture_fifo[1].u_fifo.fetch_..._TRELLIS_FF_DI_1.Q
Info:    routing  2.23  3.91 Net u_speed_bridge.u_sdram.ready_TRELLIS_FF_DI_Q[3] (122,8) -> (111,31)
Info:    routing  3.05 11.16 Net u_speed_bridge.u_sdram.wr_mask_..._LUT4_Z_B[2] (119,31) -> (46,31)
Info:    routing  2.96 16.05 Net u_speed_bridge.u_sdram.wr_mask_..._LUT4_D_5 ...
Info: 2.19 ns logic, 13.85 ns routing                                                  (seed 1)
```

vid_clk misses by 0.3 to 0.5 ns on the same path on every failing seed: the capture FIFO's closed and
full flags, its push, which is placed by the EBR on row 22, and back to the flop of the next full flag,
with 5.5 ns of its 7.0 ns in routing. clk_link fails on seeds 3 and 4 in the framer's start decision
(idle word, start and next state, seven to nine LUT levels).

## Half-rate runs

Three runs on the half-rate design, each after a fix read from the one before. The first two were
placed from the integration branch before it landed; their commits are in the history.

| run | commit | seeds | clk_mem | vid_clk | clk_link | fix that followed |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | ff19d14 | 1, 2 | 59.36, 58.07 | 144.47, 138.97 | 175.01, 154.77 | write-burst flops off the WRITE choice (controller), two-word DMA head finished |
| 2 | 21af359 | 1, 2, 3 | 67.40, 65.38, 56.25 | 123.99, 147.86, 147.99 | 151.65, 161.06, 127.50 | DMA takes `ready` from a local copy (4.8 ns on that net); FIFO closed flag from one flop; Gray decode in two stages; framer threshold off the carry chain; peer reset synchronizers cleared from a one-load flop (link FIFO write reset at 7.18 ns) |
| 3 | de69429 | 1 to 4 | 62.32, 66.78, 57.01, 66.21 | 142.98, 153.26, 138.85, 141.84 | 155.67, 165.29, 140.29, 122.31 | this record |

Runs 1 and 2 failed the crossing check on the link FIFO write-reset synchronizer (7.33 to 8.23 ns on both
seeds of run 1, 6.69 to 7.18 ns on seeds 1 and 3 of run 2, against 6.67); run 3 is within every bound. Before the half-rate change the best
whole-device clk_mem was 90.03 MHz against 133.33 (08f45dd).

## Not checked

Pad timing, which the I/O budget of the specification covers with assumed figures. The clk_sdram and
clk_link_e constraints are checked only as derived clocks, because nextpnr finds no path inside them.
