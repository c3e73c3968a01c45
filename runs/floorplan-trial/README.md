# Floorplan trial

The committed floorplan holds one region, capture by the top banks (section Capture region below).
The earlier sections record how we got there. Every set of two or more regions stalled the static
placer in those trials, single regions placed, and from bfce5f4 to 6020c86 `make pnr` and
`make pnr-seeds` applied the memory region alone.

## Capture region by the top banks

At half rate the memory-side logic no longer sits by one edge, so the memory region was dropped.
`flow/floorplan.py` now has the single region `capture` at X54 to X121, Y2 to Y22, under the columns
of the video balls and down to block RAM row 22. It takes the cells of every
`u_speed_bridge.u_capture*` instance (video capture and the capture FIFO) that belong to the vid_clk
side: the vid_clk flops, the LUTs that feed only vid_clk flops or EBR write ports, and the FIFO EBRs.
Carry chains stay free as before.

```
floorplan: flops by clock: $glbnet$vid_clk$TRELLIS_IO_IN 575
floorplan: region capture: TRELLIS_COMB 390/10336 (4 %), TRELLIS_FF 575/10336 (6 %), DP16KD 2/29 (7 %)
floorplan: 967 of 93443 cells constrained to 1 regions
```

We placed and routed the netlist of 08f45dd (the latest synthesized main netlist, full-rate clk_mem)
on seeds 1 and 2 side by side with the `make pnr-seeds` options, once with the capture region and
once without a floorplan. The load average of the machine was 35 to 60 on 15 cores, so the wall times
of 35 to 49 minutes are long. Every run placed and routed, and no legaliser stalled. The memory-region
columns are the committed seeds of `runs/pnr-seeds` on the same netlist.

| figure | memory region, seed 1 | seed 2 | no floorplan, seed 1 | seed 2 | capture region, seed 1 | seed 2 |
| --- | --- | --- | --- | --- | --- | --- |
| clk_core (55 MHz) | 72.27 | 66.02 | 69.83 | **51.45** | 67.85 | 72.22 |
| clk_mem (133.33 MHz in this netlist) | 86.27 | 90.03 | 63.57 | 57.02 | 67.15 | 98.88 |
| vid_clk (150 MHz) | 139.43 | 142.78 | 141.28 | 125.69 | 132.84 | **160.93** |
| clk_link (150 MHz) | 151.03 | 151.24 | 92.30 | 116.12 | 92.06 | 110.62 |
| usb_clk (60 MHz) | 81.84 | 76.06 | 144.11 | 107.32 | 122.77 | 127.29 |
| clk_osc (25 MHz) | 86.93 | 89.32 | 96.26 | 86.68 | 74.92 | 87.07 |
| placer wirelength | 326,502 | 332,081 | 334,496 | 332,114 | 345,585 | 332,026 |
| routed wires | 1,033,740 | 1,036,697 | 1,045,343 | 1,050,827 | 1,049,534 | 1,045,395 |
| wall time (min) | about 30 | about 30 | 37.1 | 49.0 | 34.8 | 40.3 |
| hold violations | none | none | none | none | none | none |
| crossing groups passing | 59 of 60 | 60 of 60 | 58 of 60 | 58 of 60 | 58 of 60 | 58 of 60 |

The capture cells stay in the region (15 of 1,674 outside it on seed 1, the free chains), and the
capture FIFO EBRs land at X89 to X116 in row 22. On seed 2 vid_clk meets 150 MHz, 35 MHz above the
run without a floorplan. On seed 1 it is 8 MHz below that run, and its worst path stays inside the
capture packer, five LUT levels with 6.2 ns of routing between X94 and X105. Two seeds are too few to
call the region a gain for vid_clk. Every clock that passes without a floorplan still passes with the
region, although usb_clk and clk_osc lose about 21 MHz on seed 1, and clk_core misses 55 MHz only in
the run without a floorplan (seed 2).

clk_link falls to 92 and 111 MHz. Its worst path is the known one from the framer into the link FIFO
block RAM clock enable, and the link FIFO EBRs are placed far from the link: X118 and X120 of row 22
on seed 1 (4.7 ns on the last net), X78 and X87 on seed 2 (3.7 ns). The run without a floorplan shows
the same drop (92.30 MHz on seed 1, EBR at X71), so the capture region does not cause it. The memory
region happened to leave the link EBRs at X31 to X69. The framer change planned with the half-rate work
takes the logic off that path, and a link region is the next candidate once a trial shows that it places
together with the capture region.

```
ERROR: Max frequency for clock '$glbnet$vid_clk$TRELLIS_IO_IN': 132.84 MHz (FAIL at 150.01 MHz)   seed 1
Info: Max frequency for clock '$glbnet$vid_clk$TRELLIS_IO_IN': 160.93 MHz (PASS at 150.01 MHz)    seed 2
ERROR: Max frequency for clock              '$glbnet$clk_link': 92.06 MHz (FAIL at 150.01 MHz)   seed 1
```

The crossing groups were judged with `flow/crossings.py` of 6020c86, because the check of this
branch refuses the 133.33 MHz clk_mem constraint of a full-rate netlist (as `flow/pnr_report.py` now
does). Both failing groups on every run are the link FIFO write-reset synchronizer (7.29 to 10.62 ns
against 6.67), which the memory region had kept in bound.

Not checked: the clock figures belong to the full-rate netlist, and the half-rate netlist will change
the memory-side paths. `make pnr-seeds` on four seeds with this floorplan waits for that netlist.

## Reference run without a floorplan

`nextpnr-ecp5 ... --router router2 --placer static --seed 1 --detailed-timing-report` (the `make pnr`
options), checked with `flow/pnr_report.py` and `flow/crossings.py`.

```
ERROR: Max frequency for clock               '$glbnet$clk_mem': 62.34 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock '$glbnet$vid_clk$TRELLIS_IO_IN': 102.95 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_link': 121.07 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 122.41 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock '$glbnet$clk_osc$TRELLIS_IO_IN': 88.14 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_core': 59.38 MHz (PASS at 55.00 MHz)
```

| figure | static placer, seed 1 | heap placer, seed 1 |
| --- | --- | --- |
| clk_core (55 MHz) | 59.38 | 51.05 |
| clk_mem (133.33 MHz) | 62.34 | 56.37 |
| vid_clk (150 MHz) | 102.95 | 106.25 |
| clk_link (150 MHz) | 121.07 | 134.97 |
| usb_clk (60 MHz) | 122.41 | 113.55 |
| clk_osc (25 MHz) | 88.14 | 93.01 |
| placer wirelength (last annealing line) | 342,290 | 416,995 |
| routed wires (router2, last pass) | 958,927 | 988,509 |
| hold violations | none | none |
| crossing groups over their bound | 2 of 57 | 3 of 57 |

The heap run used the same options with `--placer heap`, as the reference for the heap trials below.
Every one of the 573 crossing endpoints of the static run was classified. Two groups break their bound,
and both rows are the same synchronizer. yosys merged the write-reset synchronizers of the two link
FIFOs (`u_link_tx.u_data_fifo.u_wr_rst_r` and `u_link_tx.u_mark_fifo.u_wr_rst_r`), and the core reset
reaches the asynchronous reset of its two flops 8.49 and 7.70 ns after the clk_core edge, against one
clk_link period (6.67 ns). The path starts at `u_reset_ctrl.g_domain[2].u_out` (X60/Y20), passes the
reset fan-out LUT at X60/Y45 and ends at X12/Y21 and X7/Y13 by bank 7. The Gray pointers of both link
FIFOs stay at 1.3 ns and under, with 0.55 ns of skew.

```
RESULT FAIL base1_crossing u_link_tx.u_data_fifo 28 nets clk_core->clk_link clk_link->clk_core, worst reset 8.49/6.67 ns, rd_ptr skew 0.68/6.67, wr_ptr skew 0.55/18.18
RESULT FAIL base1_crossing u_link_tx.u_mark_fifo 18 nets clk_core->clk_link clk_link->clk_core, worst reset 7.70/6.67 ns, rd_ptr skew 0.51/6.67, wr_ptr skew 0.37/18.18
```

The delay of an asynchronous reset assertion does not break the FIFO, whose flush handshake waits for
the synchronized reset. The bound marks a long route, and the fix is a clk_core reset copy inside
link_tx, so that the reset input of the synchronizer is driven from a flop beside it.

The placement pictures of these runs, one colour per unit, showed that without a floorplan the static
placer already puts pair 0 in the upper half, pair 1 in the lower half and the link by bank 7, and that
with the memory region the speed bridge holds the right-hand columns. They are not kept. The committed
picture is that of the seed runs (runs/pnr-seeds).

## Four seeds without the floorplan

`make pnr-seeds PNR_SEEDS="1 2 3 4"` at 66e6c09 (same netlist). The four runs were judged again
with `make pnr-seeds-judge` from dbd3d01, which fixed the seed names of the crossing lines, with the
checks of that commit. Seed 1 repeats the reference run exactly. No seed meets timing, so the
target fails with 0 of 4 seeds passing.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- | --- |
| clk_core | 55.00 | 59.38 | 61.79 | 62.51 | 60.98 |
| clk_link | 150.01 | 121.07 FAIL | 120.60 FAIL | 139.43 FAIL | 141.00 FAIL |
| clk_mem | 133.33 | 62.34 FAIL | 52.30 FAIL | 58.38 FAIL | 60.15 FAIL |
| clk_osc | 25.00 | 88.14 | 90.39 | 85.01 | 90.57 |
| usb_clk | 60.00 | 122.41 | 113.58 | 139.84 | 125.14 |
| vid_clk | 150.01 | 102.95 FAIL | 123.55 FAIL | 124.70 FAIL | 119.37 FAIL |
| hold | | pass | pass | pass | pass |
| crossing groups passing | | 55 of 57 | 55 of 57 | 55 of 57 | 57 of 57 |
| link FIFO write-reset synchronizer (ns, bound 6.67) | | 8.49, 7.70 | 6.84, 6.84 | 7.89, 10.01 | 5.93, 5.93 |
| placer wirelength | | 342,290 | 322,108 | 336,299 | 320,795 |
| routed wires | | 958,927 | 950,708 | 953,403 | 949,084 |

Every other crossing group passes on every seed. The link FIFO write-reset synchronizer is the only
crossing that moves across its bound with the seed.

## Floorplanned runs

Every trial is seed 1 on the same netlist. A run that printed nothing for the time given was stopped.

| trial | regions | placer | outcome |
| --- | --- | --- | --- |
| 1 | all eight, two rectangles for some, trace EBR row added bel by bel, carry chains constrained | static | logic legaliser silent for 17 min, stopped |
| 2 | the six outside the pairs, as trial 1 | static | logic legaliser silent for 23 min, stopped |
| 3 | all eight, one rectangle each, carry chains constrained | heap | `Unable to find legal placement for cell '$nextpnr_CCU2C_985$CCU2_COMB0'`, also with the regions of trial 1 |
| 4 | the six outside the pairs, as trial 3 | heap | the same error on `$nextpnr_CCU2C_765` |
| 5 | all eight, one rectangle each, only single cells constrained | heap | the same error on an unconstrained chain, `$nextpnr_CCU2C_1147` |
| 6 | the six outside the pairs, as trial 5 | heap | the same error on `$nextpnr_CCU2C_1147` |
| 7 | all eight, as trial 5 | static | analytic stage held at 22.3 % block RAM overlap (15 % needed) for 16 and for 9 min, stopped |
| 8 | the six outside the pairs, as trial 5 | static | held at 21.3 % block RAM overlap for 8 and for 9 min, stopped |
| 9 | link, command, capture, memory, as trial 5 | static | analytic stage passed, logic legaliser silent for 5 min, stopped to free the cores |

The rectangles of the committed `flow/floorplan.py` are those of trials 5 to 9 and of the
single-region runs below. The region fill it prints for all eight
regions is link 24 %, host 32 %, command 9 %, trace 10 % (EBR 74 %), capture 15 %, memory 54 %,
pair 0 47 % and pair 1 44 % of the LUTs, counting only the cells it constrains.

The static placer's analytic stage does not see regions, and its legaliser searches outward from the
analytic position until it meets a bel in the cell's region. The units then start far from their
regions, which is the likely reason for the silent legaliser in trials 1, 2 and 9. We did not find why
trials 7 and 8 hold the block RAM overlap above 15 % when the trace region is present, while trial 9
without it passes. The heap failures name carry chains, and they persist with every chain left free.

## Single regions

Later runs with one region each (static placer, seed 1, the committed `flow/floorplan.py`, selected
with `FLOORPLAN_REGIONS`) all placed and routed.

| figure | none | link | memory | capture | command |
| --- | --- | --- | --- | --- | --- |
| clk_core (55 MHz) | 59.38 | 59.86 | 62.39 | 58.43 | 58.23 |
| clk_mem (133.33 MHz) | 62.34 | 57.67 | 85.89 | 85.40 | 62.54 |
| vid_clk (150 MHz) | 102.95 | 111.37 | 113.64 | 131.80 | 111.04 |
| clk_link (150 MHz) | 121.07 | 151.98 | 120.54 | 129.75 | 127.88 |
| usb_clk (60 MHz) | 122.41 | 124.64 | 112.30 | 104.47 | 118.26 |
| clk_osc (25 MHz) | 88.14 | 78.03 | 86.13 | 87.06 | 83.51 |
| placer wirelength | 342,290 | 313,758 | 292,541 | 328,368 | 333,880 |
| routed wires | 958,927 | 951,208 | 933,852 | 950,869 | 952,064 |
| hold violations | none | none | none | none | none |
| crossing groups passing | 55 of 57 | 57 of 57 | 57 of 57 | 56 of 57 | 56 of 57 |
| link FIFO write-reset synchronizer (ns, bound 6.67) | 8.49, 7.70 | 5.07, 5.28 | 5.34, 5.34 | 6.64, 8.77 | 6.15, 7.29 |

```
Info: Max frequency for clock              '$glbnet$clk_link': 151.98 MHz (PASS at 150.01 MHz)
ERROR: Max frequency for clock               '$glbnet$clk_mem': 85.89 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock '$glbnet$vid_clk$TRELLIS_IO_IN': 131.80 MHz (FAIL at 150.01 MHz)
```

The link region alone meets clk_link and brings the reset synchronizer under its bound. The memory
region gives clk_mem 23.5 MHz more and the capture region gives vid_clk 28.9 MHz more, and either
also lifts the other of the two. Some other clocks lose: clk_mem drops to 57.67 MHz with the link
region, clk_core to 58.43 MHz with the capture region (still above 55), and usb_clk by 10 to 18 MHz
with the memory and capture regions (still above 60). The command region, which holds only the
command-pin stage, changes clk_mem by 0.2 MHz and is left out.

Two runs that combined these regions (link with memory, and link with memory and capture) stalled
in the logic legaliser for 13 and 12 minutes like trials 1, 2 and 9, and were stopped. We
kept the memory region, the single region with the largest gain that also keeps every crossing in
its bound.

## Four seeds with the memory region

`make pnr-seeds PNR_SEEDS="1 2 3 4"` at bfce5f4, the committed flow. Every seed placed, and seed 1
repeats the single-region run. No seed meets timing, so the target fails with 0 of 4 seeds passing,
but every crossing group of every seed is now inside its bound.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| clk_core | 55.00 | 62.39 | 63.18 | 65.47 | 64.49 |
| clk_link | 150.01 | 120.54 FAIL | 154.82 | 122.52 FAIL | 153.09 |
| clk_mem | 133.33 | 85.89 FAIL | 87.00 FAIL | 80.81 FAIL | 84.52 FAIL |
| clk_osc | 25.00 | 86.13 | 74.73 | 82.73 | 79.59 |
| usb_clk | 60.00 | 112.30 | 99.42 | 97.43 | 95.69 |
| vid_clk | 150.01 | 113.64 FAIL | 112.31 FAIL | 99.91 FAIL | 124.55 FAIL |
| hold | | pass | pass | pass | pass |
| crossing groups passing | | 57 of 57 | 57 of 57 | 57 of 57 | 57 of 57 |
| placer wirelength | | 292,541 | 294,666 | 301,381 | 289,636 |
| routed wires | | 933,852 | 938,522 | 937,123 | 934,869 |

Over the four seeds, before (66e6c09) and after (bfce5f4):

| figure | without the floorplan | with the memory region |
| --- | --- | --- |
| clk_core (MHz) | 59.38 to 62.51 | 62.39 to 65.47 |
| clk_mem (MHz) | 52.30 to 62.34 | 80.81 to 87.00 |
| vid_clk (MHz) | 102.95 to 124.70 | 99.91 to 124.55 |
| clk_link (MHz) | 120.60 to 141.00 | 120.54 to 154.82 |
| seeds with every crossing in bound | 1 of 4 | 4 of 4 |
| routed wires | 949,084 to 958,927 | 933,852 to 938,522 |

## Not done

- No set of two or more regions placed, so the link and capture gains cannot be had together with
  the memory gain yet. The cause of the stalled legaliser was not found.
- The host, trace, pair 0 and pair 1 regions were not tried alone.
- The heap placer was not tried with `--placer-heap-cell-placement-timeout` raised.
- pnr-ci stays without a floorplan, because the heap placer it uses failed with every region set.
