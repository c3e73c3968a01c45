# Whole device on four seeds

The release 1.1 run (`make full` from a fresh clone of abbc498, with an empty HOME) placed and routed
the design on seeds 1 to 4 side by side through `make pnr-seeds` (`--placer static`, router2, the
capture-region floorplan of `flow/floorplan.py`, `--detailed-timing-report`, no `--timing-allow-fail`).
The committed seed is 2 from this release on, and the run passes when seed 2 and one other meet every
clock, hold and every crossing bound.

## Utilization and results

```
Info:     Total LUT4s:     67960/83640    81%
Info:      Total DFFs:     31823/83640    38%
```

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| clk_core | 55.00 | 69.57 | 57.45 | 68.57 | 70.88 |
| clk_link | 150.01 | 190.99 | 181.23 | 167.53 | 168.27 |
| clk_mem | 66.67 | **54.64** | 74.74 | 76.30 | 66.89 |
| clk_osc | 25.00 | 95.64 | 80.99 | 80.80 | 83.32 |
| usb_clk | 60.00 | 143.12 | 142.67 | 153.35 | 138.66 |
| vid_clk | 150.01 | 160.88 | 162.13 | 168.98 | 150.58 |
| run | | routed after 42 min | routed after 46 min | routed after 44 min | routed after 41 min |
| hold | | pass | pass | pass | pass |
| crossings | | 62 of 62 groups pass | 62 of 62 groups pass | 62 of 62 groups pass | 62 of 62 groups pass |
| placer wirelength | | 344738 | 341353 | 342643 | 350720 |
| routed wires | | 1208000 | 1207517 | 1206796 | 1210658 |
| all checks | | **fail** | pass | pass | pass |

`make pnr-seeds` gave 290 passed and 1 failed: seed 1 misses clk_mem, and seed 2 with seeds 3 and 4
meets every clock, hold and all 62 crossing groups, so the target passes. No seed stalled, and each
took 41 to 46 minutes beside the full-size testbench and the netlist runs. The same four seeds of the
same RTL, placed earlier at 6305cee beside other work, gave every figure of this table to the last
digit. `placement.png` is seed 2: slice pair 0 blue, slice pair 1 green, core control cyan, speed
bridge red, link orange, host purple, register file brown, trace pink, clocks and top level grey.

On seed 2, the committed one, clk_core has the least room, 0.77 ns at 57.45 MHz, on a register read
from the host reply FIFO pointer across the die into the host reply data (1.84 ns logic, 15.57 ns
routing). clk_mem on seed 2 is 74.74 MHz.

## clk_mem before and after the closed-burst change

In the release 1.0 run seed 2 missed clk_mem at 60.89 MHz on the clock enable of the DMA's
closed-burst registers, which the placer had put by the ready registers on the far side of the die
from the head decode, and seed 4 passed by 0.04 ns. The closed-burst registers are read only in the
clock after a close, so they now load every clock without an enable (36e32db), and the head decode
reaches them only on the data input of `closed_mask`. We placed that change alone, on the release 1.0
core, before the design change:

| clock | target MHz | 52497a6, seeds 1 to 4 | 36e32db, seeds 1 to 4 |
| --- | --- | --- | --- |
| clk_mem | 66.67 | 69.88, **60.89**, 67.22, 66.86 | 71.65, 75.48, 73.59, 69.24 |
| clk_core | 55.00 | 70.01, 66.89, 64.13, 57.15 | 66.34, 57.85, 60.24, 68.88 |
| vid_clk | 150.00 | 169.00, 172.41, 173.88, 181.75 | 175.04, 150.20, 173.82, 165.67 |
| clk_link | 150.00 | 182.28, 187.86, 184.13, 169.43 | 172.21, 179.24, **121.83**, 157.13 |

Every seed of 36e32db meets clk_mem, the worst with 0.56 ns of slack. Seed 3 missed clk_link on the
framer's `data_take`, two LUTs from the link FIFO flags that route 4.67 ns to the clock enables of
the held word across the link region. The next worst clk_mem path, on seeds 1 and 4, starts at a
capture FIFO read-side flop by the top banks and runs through eight LUT levels of the DMA head
decision (head kinds, push, head_used) into the head registers, with 1.7 to 1.8 ns of logic and 12 to
13 ns of routing:

```
seed 4  Source u_speed_bridge.g_capture_fifo[1].u_fifo.fetch_..._TRELLIS_FF_DI_1.Q
        Net    u_speed_bridge.u_sdram.go_write_LUT4_B_2_C_LUT4_Z_C[2]   (121,4) -> (116,32)  2.14 ns
        Net    u_speed_bridge.u_dma.closed_mask_..._LUT4_Z_A[3]         (115,30) -> (84,56)  2.47 ns
        Net    u_speed_bridge.u_abort.dst_update_..._LUT4_               ...                  3.67 ns
        Info: 1.65 ns logic, 12.79 ns routing                            (14.44 ns, 69.24 MHz)
```

## The release 1.1 netlist

The same fix on the release 1.1 netlist left seed 1 at 54.64 MHz on clk_mem, on the same head decision
path, which there also crossed to the command registers by the left banks and back (2.02 ns logic,
16.28 ns routing). Seeds 2, 3 and 4 met every clock. The committed seed moved from 1 to 2
(`FLOW_SEED` in `mk/flow.mk`), and seed 1 is reported as it is.

The head decision was then cut: a two-word stage register per capture FIFO in front of the head
buffer, head tests formed a clock ahead, and the capture FIFO's write port opened from one flop. The
speed bridge alone met clk_mem by a wide margin with it, but on the whole device router2 had not
converged on seeds 1, 3 and 4 when they were stopped, about 40 minutes into routing (34 to 1,082
overused wires after 190 to 377 iterations), and seed 2 alone routed (clk_mem 83.72 MHz). That change is not in this release, and the
head decision stays a known issue.

## Same pins

`git diff 52497a6 abbc498 -- constraints/swingbridge.lpf` is empty, so every LOCATE and IOBUF line is
that of release 1.0, and `make pincheck` passes on 163 ports in the release run.

## Runs of the half-rate design

| run | commit | seeds | clk_mem | vid_clk | clk_link | fix that followed |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | ff19d14 | 1, 2 | 59.36, 58.07 | 144.47, 138.97 | 175.01, 154.77 | write-burst flops off the WRITE choice (controller), two-word DMA head finished |
| 2 | 21af359 | 1, 2, 3 | 67.40, 65.38, 56.25 | 123.99, 147.86, 147.99 | 151.65, 161.06, 127.50 | DMA takes `ready` from a local copy; FIFO closed flag from one flop; Gray decode in two stages; framer threshold off the carry chain; peer reset synchronizers cleared from a one-load flop |
| 3 | de69429 | 1 to 4 | 62.32, 66.78, 57.01, 66.21 | 142.98, 153.26, 138.85, 141.84 | 155.67, 165.29, 140.29, 122.31 | capture FIFO write stage and one-hot packer; DMA closed-burst stage, burst-close tests in flops and registered current bank; framer start one clock ahead and the link FIFO read latch enable |
| 4 | 52497a6 | 1 to 4 | 69.88, 60.89, 67.22, 66.86 | 169.00, 172.41, 173.88, 181.75 | 182.28, 187.86, 184.13, 169.43 | release 1.0; closed-burst registers loaded without an enable |
| 5 | 36e32db | 1 to 4 | 71.65, 75.48, 73.59, 69.24 | 175.04, 150.20, 173.82, 165.67 | 172.21, 179.24, 121.83, 157.13 | the design change of release 1.1 |
| 6 | abbc498 | 1 to 4 | 54.64, 74.74, 76.30, 66.89 | 160.88, 162.13, 168.98, 150.58 | 190.99, 181.23, 167.53, 168.27 | release 1.1, this record |

## Not checked

Pad timing, which the I/O budget of the specification covers with assumed figures (`make io-budget`).
The clk_sdram and clk_link_e constraints are checked only as derived clocks, because nextpnr finds no
path inside them.

## Mends

The RTL with the capture, watchdog, frame-end and window mends (vid_clk at 151 MHz), that of 2c2cd54,
was placed with `make pnr-seeds` alone on the machine, seeds side by side:

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| clk_core | 55.00 | 67.80 | 71.14 | not routed | 61.90 |
| clk_link | 150.01 | **135.34** | 166.89 | not routed | 174.16 |
| clk_mem | 66.67 | **59.09** | **64.75** | not routed | **65.73** |
| vid_clk | 151.01 | 164.31 | 152.93 | not routed | 162.76 |
| hold, crossings | | pass, 62 of 62 | pass, 62 of 62 | not run | pass, 62 of 62 |
| placer wirelength | | 348697 | 350654 | 348522 | 345890 |

Seed 3 was stopped by hand after 28 minutes with router2 at 40 overused wires after 690 iterations.
Seeds 1 and 4 miss on the DMA head decision (16.92 ns on seed 1, 14.44 ns of routing across the die),
seed 2 on the clk_mem reset net, whose inverter LUT at (72,26) drives 1,841 LSR pins with 12.35 ns of
routing. A reset synchronizer holding its chain high, so that the releasing flop drives LSR directly,
was placed next: seed 3 met every clock (clk_mem 72.13, clk_core 56.63) with one crossing 0.21 ns over
its bound (the mark FIFO read-side reset, 6.88 ns against 6.67), but the placer ended at 355,236 to
365,821 on the four seeds and router2 diverged on seeds 1, 2 and 4 (1,449 to 2,758 overused wires,
stopped after 36 minutes). That change was taken back.

## Memory reset copies

The SDRAM controller, the DMA and the slot table then took each a copy of rst_mem_n from a flop
primitive of its own (`reset_copy`), released one clk_mem cycle after it. Yosys merges identical flops
written in RTL, even with a keep attribute on the net or the instance, so the copy is an FD1S3BX,
which it does not merge. The synthesized netlist has three reset nets driven straight by flops where
there was one of 1,841 pins behind a LUT: the DMA's (1,131 pins), the controller's (400) and the slot
table's; the copy flops themselves take the old net through one inverter. This is 7514789, placed
inside `make full` from a fresh clone (`runs/full-mends`), beside the full-size testbench:

| clock | target MHz | seed 1 | seed 2 (committed) | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| clk_core | 55.00 | 61.14 | 63.80 | 65.18 | 63.25 |
| clk_link | 150.01 | 166.42 | 178.41 | 166.67 | 169.89 |
| clk_mem | 66.67 | 69.36 | 70.52 | 71.03 | **65.94** |
| clk_osc | 25.00 | 79.93 | 88.61 | 97.23 | 97.34 |
| usb_clk | 60.00 | 136.05 | 145.90 | 144.43 | 162.39 |
| vid_clk | 151.01 | 161.89 | 164.88 | 165.84 | 163.05 |
| run | | routed after 31 min | routed after 26 min | routed after 25 min | routed after 27 min |
| hold | | pass | pass | pass | pass |
| crossings | | 62 of 62 groups pass | 62 of 62 groups pass | 62 of 62 groups pass | 62 of 62 groups pass |
| placer wirelength | | 346356 | 362273 | 340359 | 354625 |
| routed wires | | 1209873 | 1215339 | 1206083 | 1211321 |
| all checks | | pass | pass | pass | **fail** |

```
Info:     Total LUT4s:     68055/83640    81%
Info:      Total DFFs:     31833/83640    38%
```

`pnr_seeds` passes: seed 2 and two others meet every clock, hold and all 62 crossing groups (290
passed, 1 failed). The same RTL placed before its commit, in a worktree alone on the machine, gave every
figure of this table to the last digit. Seed 4 misses clk_mem by 0.17 ns on the DMA head decision: from
a capture FIFO read-side flop at (124,4) through the SDRAM ready term, the slot marker and the write-size
start logic, then 6.81 ns of routing from (115,19) to the descriptor slot logic at (6,33), 15.17 ns in
all over nine logic stages (2.02 ns logic, 13.15 ns routing). `placement.png` is seed 2 of this run, in the colours given above.

The worst endpoint of each crossing kind against its own bound, on the four seeds:

| kind | endpoints | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| gray | 190 | 1.95 of 6.62 | 2.33 of 6.62 | 1.86 of 6.67 | 1.60 of 6.67 |
| gray_skew | 21 | 0.85 of 6.62 | 0.96 of 6.62 | 0.65 of 6.62 | 0.59 of 6.62 |
| sync | 108 | 1.75 of 6.67 | 1.80 of 6.62 | 2.67 of 6.67 | 2.05 of 6.67 |
| reset | 46 | 2.74 of 6.62 | 3.42 of 6.67 | 3.53 of 6.67 | 2.24 of 6.62 |
| handshake_data | 240 | 2.35 of 7.74 | 2.33 of 7.48 | 2.86 of 7.47 | 2.55 of 7.50 |
| gear_reset | 5 | 2.35 of 320 | 2.49 of 320 | 2.53 of 320 | 2.66 of 320 |
