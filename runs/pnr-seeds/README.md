# Whole device on four seeds

The release run (`make full` from a fresh clone of 52497a6, with an empty HOME) placed and routed the
design on seeds 1 to 4 side by side through `make pnr-seeds` (`--placer static`, router2, the
capture-region floorplan of `flow/floorplan.py`, `--detailed-timing-report`, no `--timing-allow-fail`).
The only local change in the clone was `runs/model-full/summary.md`, which `model-full` rewrites earlier
in the same run, so the seed table says "with uncommitted changes". No seed stalled, and each took 38 to
40 minutes beside the full-size testbench and the netlist runs.

This is the fourth run of the half-rate design. Since de69429 the capture FIFOs write their block RAM from
a register stage, the capture packer holds its fill one-hot, the DMA keeps a closed burst for one clock
before a ready register takes it, the controller registers its current bank, and the link framer decides
a start one clock ahead.

## Utilization

```
Info:     Total LUT4s:     67794/83640    81%
Info:      Total DFFs:     31622/83640    37%
Info: 	              DP16KD:     100/    208    48%
Info: 	          MULT18X18D:       3/    156     1%
```

163 I/O of 365, 104 IOLOGIC and 55 SIOLOGIC. Synthesis gave 53,254 LUT4 and 7,249 CCU2C.

## Clocks, hold and crossings

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| clk_core | 55.00 | 70.01 | 66.89 | 64.13 | 57.15 |
| clk_mem | 66.67 | 69.88 | **60.89** | 67.22 | 66.86 |
| vid_clk | 150.00 | 169.00 | 172.41 | 173.88 | 181.75 |
| clk_link | 150.00 | 182.28 | 187.86 | 184.13 | 169.43 |
| usb_clk | 60.00 | 148.17 | 144.82 | 133.17 | 162.18 |
| clk_osc | 25.00 | 78.46 | 87.47 | 83.16 | 81.16 |
| clk_sdram, clk_link_e | 133.33, 300.00 | no interior path | no interior path | no interior path | no interior path |
| hold | | no violation | no violation | no violation | no violation |
| crossing groups over their bound | | 0 of 62 | 0 of 62 | 0 of 62 | 0 of 62 |

The committed seed (1) and seeds 3 and 4 meet every clock, hold and every crossing bound, so the target
passes with 3 of 4 seeds (`make pnr-seeds`: 290 passed, 1 failed). Seed 2 misses clk_mem by 1.5 ns. All
610 crossing endpoints are inside their bounds on every seed, the closest the link FIFO write reset at
5.52 ns of 6.67 on seed 2. `placement.png` is seed 1: slice pair 0 blue, slice pair 1 green, core control
cyan, speed bridge red, link orange, host purple, register file brown, trace pink, clocks and top level
grey.

## What limits clk_mem

On seeds 1 and 2 the worst clk_mem path starts in the DMA head (the head buffer or the capture FIFO fetch
flags), passes four to seven LUTs of the push decode and ends on the clock enable of the closed-burst
registers (`closed_burst`, `closed_mask`). The placer put those registers on the left of the die (x 7 to
20), by the ready registers and the row and command registers that feed the bank 6 pins, while the head
decode sits by the capture FIFOs on the right (x 99 to 115), so the enable crosses the die:

```
seed 2  Net u_speed_bridge.u_dma.closed_mask_..._Z_A[3]        (7,14) -> (112,16)   4.32 ns
        Net u_speed_bridge.u_dma.closed_mask_..._LUT4_Z_D[3]   (115,17) -> (7,14)   4.71 ns
        Net u_speed_bridge.u_dma.closed_mask_..._LUT4_D_4_Z    (7,14) -> (108,14)   4.55 ns
        Info: 1.48 ns logic, 14.95 ns routing                  (16.42 ns, 60.89 MHz)
seed 1  Net u_speed_bridge.u_dma.buffer[65]                     (103,45) -> (45,45)   4.13 ns
        Net u_speed_bridge.u_dma.closed_mask_..._LUT4_D_4_Z    (109,47) -> (20,47)   4.26 ns
        Info: 1.29 ns logic, 13.02 ns routing                  (14.31 ns, 69.88 MHz)
```

The closed-burst registers are read only in the clock after a close, so they can load every clock
without an enable. That takes the decode off the enable net, and `closed_mask` keeps it on its data
input only. It was not made for this release.

## Half-rate runs

Four runs on the half-rate design, each after fixes read from the one before. The first two were placed
from the integration branch before it landed; their commits are in the history.

| run | commit | seeds | clk_mem | vid_clk | clk_link | fix that followed |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | ff19d14 | 1, 2 | 59.36, 58.07 | 144.47, 138.97 | 175.01, 154.77 | write-burst flops off the WRITE choice (controller), two-word DMA head finished |
| 2 | 21af359 | 1, 2, 3 | 67.40, 65.38, 56.25 | 123.99, 147.86, 147.99 | 151.65, 161.06, 127.50 | DMA takes `ready` from a local copy (4.8 ns on that net); FIFO closed flag from one flop; Gray decode in two stages; framer threshold off the carry chain; peer reset synchronizers cleared from a one-load flop (link FIFO write reset at 7.18 ns) |
| 3 | de69429 | 1 to 4 | 62.32, 66.78, 57.01, 66.21 | 142.98, 153.26, 138.85, 141.84 | 155.67, 165.29, 140.29, 122.31 | capture FIFO write stage and one-hot packer (vid_clk); DMA closed-burst stage, burst-close tests in flops and registered current bank (clk_mem); framer start one clock ahead and the link FIFO read latch enable (clk_link) |
| 4 | 52497a6 | 1 to 4 | 69.88, 60.89, 67.22, 66.86 | 169.00, 172.41, 173.88, 181.75 | 182.28, 187.86, 184.13, 169.43 | release run, this record |

In run 3 clk_mem failed on seeds 1, 3 and 4 on the path from the capture FIFO read side through the DMA
head decode to a write-burst register enable of the controller (2.2 ns logic, 13 to 15 ns routing),
vid_clk on the capture FIFO closed, full and push loop through the EBR-side push LUT (7.0 ns) and on the
packer (7.2 ns), and clk_link on the framer's start decision (8 LUT levels, 8.18 ns) and a data FIFO
block RAM enable routed 3.09 ns. Runs 1 and 2 failed the crossing check on the link FIFO write-reset
synchronizer (7.33 to 8.23 ns on both seeds of run 1, 6.69 to 7.18 ns on seeds 1 and 3 of run 2, against
6.67); runs 3 and 4 are within every bound. Before the half-rate change the best whole-device clk_mem was
90.03 MHz against 133.33 (08f45dd).

## Not checked

Pad timing, which the I/O budget of the specification covers with assumed figures (`make io-budget`).
The clk_sdram and clk_link_e constraints are checked only as derived clocks, because nextpnr finds no
path inside them.
