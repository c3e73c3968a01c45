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

Neither fast clock closes. In the last run clk_mem reaches 109 MHz against 133.33 MHz and clk_vid
136 MHz against 150 MHz. clk_core and clk_osc pass with a wide margin.

| run | change | clk_vid (150) | clk_mem (133.33) | clk_core (55) | clk_osc (25) |
|-----|--------|---------------|------------------|---------------|--------------|
| 1 | first cut | 111.10 | 78.05 | 172.92 | 97.59 |
| 2 | capture FIFO head registered in the DMA, line-complete and FIFO-full registered in capture | 116.69 | 84.19 | 152.81 | 113.40 |
| 3 | two-entry head buffer ahead of the decode, raster events registered | 125.31 | 83.48 | 167.79 | 109.43 |
| 4 | end of a slice stream kept in a flop | 106.89 | 89.78 | 180.96 | 112.55 |
| 5 | SDRAM command choice over two clocks, two-word ring unpackers | 128.34 | 103.95 | 171.53 | 113.58 |
| 6 | three-word slice queues with three credits, for the readout rate | 126.58 | 102.73 | 161.45 | 119.75 |
| 7 | DMA push from last clock's slot ownership and slot-end flags | 136.00 | 109.41 | 164.50 | 116.47 |

Figures are the final "Max frequency" lines of each log, in MHz. Each run is one seed. The clk_vid
logic did not change after run 3, so its spread from 107 to 136 MHz comes from placement.

Resources in run 7:

```
Info: 	              DP16KD:       6/    208     2%
Info: 	          TRELLIS_FF:    4531/  83640     5%
Info: 	        TRELLIS_COMB:    6548/  83640     7%
```

yosys counts 5,552 LUT4, 379 CCU2C and 4,531 flip-flops, against the 3,800 LUTs the
requirements estimate for the speed bridge. The four slice unpackers are the largest part. In the
ring version of run 4 they took about 1,400 LUT4, measured by synthesizing `frame_dma` with the
pixel cut replaced by a fixed slice. The two-stage scheduler and the three-word queues of runs 5
to 7 added about 800 LUT4.

## Critical paths

clk_vid, run 7 (7.35 ns). The path starts in `async_fifo` of the capture FIFO: the synchronized
read pointer is turned from Gray to binary through a chain of XORs and subtracted for `wr_level`,
which capture compares with 504 for its registered early-full flag. Capture's own logic no longer
shows. Comparing the pointers in Gray code inside the FIFO, or registering the converted pointer
there, would remove the chain. The FIFO belongs to the wrapper library, so this is passed on
rather than changed here.

clk_mem, run 7 (9.14 ns). The path runs from the registered command candidates through the
masks of the last command, the round-robin choice among the read streams and the row and
column multiplexer into the `sd_a` output register, 11 LUT levels with 74 % of the delay in
routing. Runs 1 to 4 ended instead in the DMA registers that advance on a grant, which the
two-stage choice removed. The next step is to register the one-hot choice and the address it
selects, issuing the command a clock later with the read return pipeline one stage longer.

## Not checked

- Pad timing of the SDRAM interface and the video bus, which needs the placed top level.
- Clock-domain crossings are not constrained here. nextpnr lists only the worst path of each clock
  pair, and each of those twelve ends in a synchronizer chain, a reset synchronizer or the held
  data of a handshake register. The other crossing paths were not listed or checked.
- Only seed 1 was run.
