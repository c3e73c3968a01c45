# Out-of-context placement of the speed bridge

We synthesized `speed_bridge` with yosys (`synth_ecp5 -nowidelut`) and placed and routed it with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed 1`, with the five clocks
given in `clocks.py` (clk_vid 150 MHz, clk_mem and clk_sdram 133.33 MHz, clk_core 55 MHz, clk_osc
25 MHz). `make ooc-bridge` repeats the last run and prints one RESULT line per clock.

An out-of-context block has no pads, so `io_cells_ooc.sv` replaces the I/O cells with fabric
registers. The DQ output registers are kept but drive nothing, and the forwarded clocks are plain
toggles. The run therefore says nothing about the pad timing of the SDRAM read capture, which is
budgeted in the specification (section Speed bridge, Read capture timing).

## Result

Neither fast clock closes. clk_mem reaches about 90 MHz against 133.33 MHz and clk_vid about
107 to 125 MHz against 150 MHz. clk_core and clk_osc pass with a wide margin.

| run | change | clk_vid (150) | clk_mem (133.33) | clk_core (55) | clk_osc (25) |
|-----|--------|---------------|------------------|---------------|--------------|
| 1 | first cut | 111.10 | 78.05 | 172.92 | 97.59 |
| 2 | capture FIFO head registered in the DMA, line-complete and FIFO-full registered in capture | 116.69 | 84.19 | 152.81 | 113.40 |
| 3 | two-entry head buffer ahead of the decode, raster events registered | 125.31 | 83.48 | 167.79 | 109.43 |
| 4 | end of a slice stream kept in a flop | 106.89 | 89.78 | 180.96 | 112.55 |

Figures are the final "Max frequency" lines of each log, in MHz. Each run is one seed, and the
spread between runs 3 and 4 on clk_vid comes from placement, since the clk_vid logic did not change.

Resources in run 4:

```
Info: 	              DP16KD:       6/    208     2%
Info: 	          TRELLIS_FF:    4050/  83640     4%
Info: 	        TRELLIS_COMB:    5612/  83640     6%
```

yosys counts 4,756 LUT4, 329 CCU2C and 4,050 flip-flops, against the 3,800 LUTs the
requirements estimate for the speed bridge. The four slice unpackers take about 1,400 LUT4 of it
(cutting a 20-bit pixel at any of 32 positions of a two-word ring), measured by synthesizing
`frame_dma` with the cut replaced by a fixed slice.

## Critical paths

clk_vid, run 4 (9.36 ns). The whole path lies in `async_fifo` of the capture FIFO: the
synchronized read pointer is turned from Gray to binary through a chain of XORs, compared for
`wr_full`, and gates the write pointer. Capture's own logic no longer shows. Comparing the pointers
in Gray code, or registering the converted pointer, would remove the chain. The FIFO belongs to
the wrapper library, so this is passed on rather than changed here.

clk_mem, run 4 (11.14 ns). The path starts at the SDRAM controller's bank state, goes through the
row compare and the round-robin choice of the next command, and ends in the DMA registers that
advance on the grant (write queue and read addresses). About 13 LUT levels, 70 % of the delay in
routing. Cutting it needs the scheduler split into two stages: register the per-bank candidates
and mask the bank granted in the previous clock (reads already wait four clocks between words of
a slice), and let consecutive writes to one row go out without a new compare by marking, when a
word enters the write queue, whether it continues the row of the word before it.

## Not checked

- Pad timing of the SDRAM interface and the video bus, which needs the placed top level.
- Clock-domain crossings are not constrained here. nextpnr lists only the worst path of each clock
  pair, and each of those twelve ends in a synchronizer chain, a reset synchronizer or the held
  data of a handshake register. The other crossing paths were not listed or checked.
- Only seed 1 was run.
