# SDRAM controller alone, half rate

`make ooc-sdram` synthesizes `sdram_ctrl` on its own with the I/O cells replaced by the fabric
stand-ins of `flow/io_cells_ooc.sv`, and places and routes it out of context on seeds 1 and 2 side by
side with the static placer. clk (clk_mem) is constrained to 89 MHz, a third above its 66.67 MHz, and
clk_sdram to 133.33 MHz. The first run was made at 3c96e7d, whose controller and stand-ins are those
of df284a1, and the second after the change below.

## Result

| seed | first run, clk_mem (MHz) | after the write burst change (MHz) | target |
| --- | --- | --- | --- |
| 1 | 165.04 | 176.34 | 89 |
| 2 | 170.24 | 171.06 | 89 |

Both runs use 609 LUT4 and carry cells and 1,151 flip-flops.

```
Info: Max frequency for clock       'clk': 176.34 MHz (PASS at 89.01 MHz)
Info: Max frequency for clock       'clk': 171.06 MHz (PASS at 89.01 MHz)
```

The full-rate controller reached 239.8 MHz against 133.33 in the same kind of run (a605ae9,
`runs/ooc-bridge`). The half-rate one decides a slot cycle in every clock and writes the bank state in
the same clock, so its paths are longer, and it has about twice the flip-flops because every pin
stage carries a pair of bus cycles.

In the first run the worst path on seed 1 ran from the READ decision register through the capture
WRITE choice into the clock enable of the write burst register, six LUT levels with 1.48 ns of logic
and 4.58 ns of routing (6.06 ns). The WRITE choice enabled all 260 flip-flops of the burst. The burst
register now loads in every clock that decides a slot cycle A, whether a WRITE is chosen or not, so
its enable comes from one flip-flop. The code stage reads it only after a WRITE. The worst path on
seed 1 is then 5.68 ns (1.48 ns of logic, 4.20 ns of routing) from the initialization state.

## What the run does not cover

- Out of context the controller's inputs come from ports, which nextpnr does not time. The paths
  from the DMA's burst registers (wr_valid, wr_row, rd_room, rd_row) into the decisions are timed
  only in the whole bridge (`make ooc-bridge`) and the device.
- The DDR cells, the pin registers beside them and the SDRAM pads are not placed here. Their timing is
  the budget in the speed bridge specification, section SDRAM I/O timing, which rests on assumed board
  and part figures.
