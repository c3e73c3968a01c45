# Whole device on four seeds

`make pnr-seeds` placed and routed commit 08f45dd on seeds 1 to 4 side by side (`--placer static`,
router2, the memory-region floorplan of `flow/floorplan.py`, `--detailed-timing-report`, no
`--timing-allow-fail`), after `make synth`. The run was made in the main checkout with no local
change. The design has the SDRAM controller on a fixed schedule, the pipelined core, capture, link and
slot controller, and the frame_dropped and CF_PEAK additions. The later commit 938d622 adds one flop to
the SDRAM CKE path and was not placed.

## Utilization

```
Info:     Total LUT4s:     58182/83640    69%
Info:      Total DFFs:     29584/83640    35%
```

94 DP16KD of 208, 3 MULT18X18D of 156, 163 I/O of 365, 104 IOLOGIC and 55 SIOLOGIC.

## Clocks

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 | second run (75c1cfb, seed 1) |
| --- | --- | --- | --- | --- | --- | --- |
| clk_core | 55.00 | 72.27 | 66.02 | 73.82 | stopped | 54.76 |
| clk_mem | 133.33 | **86.27** | **90.03** | **89.98** | stopped | 72.80 |
| vid_clk | 150.00 | **139.43** | **142.78** | **112.45** | stopped | 114.97 |
| clk_link | 150.00 | 151.03 | 151.24 | 157.53 | stopped | 141.34 |
| usb_clk | 60.00 | 81.84 | 76.06 | 68.25 | stopped | 125.98 |
| clk_osc | 25.00 | 86.93 | 89.32 | 86.57 | stopped | 80.80 |
| hold | | no violation | no violation | no violation | not run | not checked |
| crossing groups over their bound | | 1 of 60 | 0 of 60 | 0 of 60 | not run | 1 of 18 clock pairs |

Seed 4 spent about 35 minutes in the static placer's strict legalisation without finishing, so we
stopped it by hand to let the judging step run. Seeds 3 and 4 had both stalled there for over 20
minutes, and seed 3 then went on. The run ends with `RESULT FAIL pnr_seeds 0 of 4 seeds pass`.

clk_core now meets 55 MHz with 11 to 19 MHz to spare and clk_link meets 150 MHz on all three
finished seeds. clk_mem and vid_clk fail on every seed. The worst clk_mem path of seed 1 leaves the DMA's capture FIFO head
word (a tag bit) and crosses the tall memory region three times before it ends in the write-size
logic, with 10.3 ns of its 11.6 ns in routing:

```
Info:   clk-to-q  0.40  0.40 Source u_speed_bridge.u_dma.ahead_TRELLIS_FF_Q_18.Q
Info:    routing  2.93  3.33 Net u_speed_bridge.u_dma.ahead[65] (112,20) -> (116,60)
Info:    routing  1.93  6.07 Net u_speed_bridge.u_dma.u_write_size.start_..._Z[0] (116,60) -> (117,39)
Info:      setup  0.00  11.59 Source u_speed_bridge.u_dma.u_write_size.start_..._TRELLIS_FF_DI.C
Info: 1.29 ns logic, 10.30 ns routing
```

The worst vid_clk path runs from the capture FIFO's write acknowledge through its fill level and full
flag into the capture side, 7.17 ns against 6.67 ns, with 5.70 ns of routing. The memory region spans
rows 12 to 93 by the right banks, so the bridge spreads over most of the die's height
(`placement.png`: slice pair 0 blue, slice pair 1 green, core control cyan, speed bridge red, link
orange, host purple, register file brown, trace pink, clocks and top level grey).

## Crossings and hold

`flow/crossings.py` classified all 592 crossing endpoints on each seed into 60 groups. Every Gray bit
and every pointer skew is within its bound on the three finished seeds, and seeds 2 and 3 pass every group. On seed 1 the power-on reset
reaches the clk_link base reset synchronizer 7.25 ns after its clk_osc edge, over one clk_link period,
so the seed fails the crossing check. The table is in the specification (section Clocks, resets and
clock crossings). nextpnr reported no hold violation on any finished seed.

## Not checked

Timing of the pads, which the I/O budgets of the specification cover with assumed figures, and the
CKE flop of 938d622.
