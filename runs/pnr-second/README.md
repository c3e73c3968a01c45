# Second full place and route

We synthesized and placed and routed the whole design from a clean clone of commit 75c1cfb with
`make synth` and `make pnr` (router2, `--placer static`, seed 1, no `--timing-allow-fail`). It has the
registered core enable with the per-slice prefetch, the SDRAM command path with one register stage per
pin side, and the FIFO with registered converted pointers. It does not have the later group former
fix (300a445), which took the former's first stage off the critical path out of context. `make pnr`
failed on timing as it must, after writing its report, so the figures below are those of a routed
design that misses timing.

## Utilization

```
Info:     Total LUT4s:     53396/83640    63%
Info:         logic LUTs:  40628/83640    48%
Info:         carry LUTs:  12726/83640    15%
Info:      Total DFFs:     25338/83640    30%
```

94 DP16KD, 11 MULT18X18D, 163 I/O, and all 159 IOLOGIC and SIOLOGIC sites of the I/O wrappers used.
Placement took 676 s of annealing after the static placer and router2 383 s, about 24 minutes in all
after 10 minutes of synthesis.

## Clocks

| clock | target MHz | first run B (c622b9f) | this run (75c1cfb) | critical path now | routing share |
| --- | --- | --- | --- | --- | --- |
| clk_core | 55.00 | 37.84 | 54.76 | slice encoder prediction load into the group former first stage | 81 % |
| clk_mem | 133.33 | 33.77 | 72.80 | SDRAM scheduler ready flag through the bank-active choice into `sel_write_act` | 84 % |
| clk_vid | 150.00 | 90.16 | 114.97 | capture `want_word` into its own next state | 77 % |
| clk_link | 150.00 | 140.47 | 141.34 | end-mark FIFO reset synchronizer into its flush clock enable | 84 % |
| usb_clk | 60.00 | 100.17 | 125.98 | | |
| clk_osc | 25.00 | 72.82 | 80.80 | | |

```
ERROR: Max frequency for clock               '$glbnet$clk_mem': 72.80 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock '$glbnet$vid_clk$TRELLIS_IO_IN': 114.97 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_link': 141.34 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_core': 54.76 MHz (FAIL at 55.00 MHz)
```

The core is 0.08 ns short of 55 MHz. Its path leaves the slice encoder and crosses to the group former
of the pair with 3.82 ns in one route, which is the kind of path a floorplan that keeps each slice pair
together would shorten. The group former fix of 300a445 takes the former's first stage out of the path
when the unit is placed alone (63.4 and 66.7 MHz for the whole core on two seeds, `runs/ooc-core`), but
this was not yet routed in the whole device.

## Crossings

`flow/pnr_report.py` compares the longest routed path of each clock pair with the shorter of the two
periods. 17 pairs pass. One fails:

```
RESULT FAIL pnr_crossing__glbnet_clk_core_to__glbnet_clk_link 9.63 ns, bound 6.67 ns
```

That pair is the link FIFO, whose write side sits with the core and whose read side sits by the LVDS
bank. A Gray pointer whose bits arrive more than one link clock apart can be sampled as a value it
never held, so this must be fixed (a floorplan or a register stage at the read side) before release.

## Not checked

Hold and I/O timing, which nextpnr-ecp5 does not report, and seeds other than 1.
