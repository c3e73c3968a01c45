# First full place and route

The whole design went through `make synth` and nextpnr-ecp5 for the first
time, with every unit at its first version. Synthesis reads the working tree
of the main checkout, so units still in progress were included as they
stood. Run A used the netlist synthesized at commit c622b9f, and run B the
one synthesized from the tree of about a quarter of an hour later. Every run
used `--placer static` (accepted) and seed 1.

- Run A is the plain `pnr` run (router1, no `--timing-allow-fail`). It was
  stopped in routing, see below.
- Run B is the one diagnostic run allowed to route through timing failures
  (`--timing-allow-fail`, router2). Its figures are those of a design that
  does not meet timing.
- Run C is a plain `pnr` run with router2 of a later tree.

A density picture of run C was kept here until the placement picture
coloured by unit replaced it (runs/pnr-seeds).

## Utilization

From synthesis and the nextpnr packer of run A.

| resource | used | available | share |
|---|---|---|---|
| LUT4, logic | 45,841 | 83,640 | 55 % |
| LUT4, carry (8,121 CCU2C) | 16,242 | | 19 % |
| TRELLIS_COMB after packing | 68,071 | 83,640 | 81 % |
| FF in the fabric | 24,541 | 83,640 | 29 % |
| DP16KD | 94 | 208 | 45 % |
| MULT18X18D | 13 | 156 | 8 % |
| I/O pins | 163 | 365 | 44 % |
| IOLOGIC, SIOLOGIC | 104, 55 | 224, 141 | |
| EHXPLLL | 3 | 4 | |

Every register of the I/O wrappers was packed into IOLOGIC (159 IOLOGIC and
SIOLOGIC sites, none of the wrapper flops left in the fabric). The netlist
of run B had 43,256 logic LUT4, 7,639 CCU2C and 23,958 FF, with 66 wrapper
RAMs all on DP16KD.

The static placer reported `group COMB pre-spacer utilisation 81.39% (target
70.00%)`, so it started above its own density target.

## Run A

```
Info: SA placement time 793.47s
Info: Routing 255080 arcs.
Info:     175000 |    35020     139917 |  496   504 |    151263|     116.37    1955.06|
```

The static placer took about 5 minutes and the annealing refinement 13
minutes. Router1 then ran for 33 minutes. From the 150,000th iteration on,
the arcs left stayed at 151,000 while each batch of 1,000 took longer
(116 s for the last one), so the run was stopped. The flow now uses router2.

Clock estimates after placement, before routing:

| clock | target MHz | estimate MHz |
|---|---|---|
| clk_mem | 133.33 | 42.49 |
| vid_clk | 150.00 | 116.12 |
| clk_link | 150.00 | 120.76 |
| clk_core | 55.00 | 38.36 |
| usb_clk | 60.00 | 119.29 |
| clk_osc | 25.00 | 87.15 |

## Run B, diagnostic

Run B is the one diagnostic run of this record. It used `--timing-allow-fail`,
so it routed a design that fails timing, and its figures say where the
design stands, not that it works at speed. It took 27 minutes: about 6.5 minutes of
packing and static placement, 873 s of annealing, 352 s of router2 and 16 s of router1
clean-up. ecppack packed its result in 5 s. The configuration holds the
SYSCONFIG settings that release the bank 8 pins:

```
.sysconfig CONFIG_IOVOLTAGE 3.3
enum: SYSCONFIG.SLAVE_PARALLEL_PORT DISABLE
enum: SYSCONFIG.SLAVE_SPI_PORT DISABLE
enum: SYSCONFIG.MASTER_SPI_PORT DISABLE
```

After packing it used 64,330 TRELLIS_COMB (77 %), 23,662 FF, 94 DP16KD,
13 MULT18X18D, 163 I/O, 104 IOLOGIC and 55 SIOLOGIC, 3 PLLs and 7 global
buffers. nextpnr placed PLL_LINK in the upper left (EHXPLL_UL), PLL_MEM in
the lower left and PLL_CORE in the upper right, and promoted clk_link_e to
the bank 7 edge clock.

```
Warning: Max frequency for clock               '$glbnet$clk_mem': 33.77 MHz (FAIL at 133.33 MHz)
Warning: Max frequency for clock '$glbnet$vid_clk$TRELLIS_IO_IN': 90.16 MHz (FAIL at 150.01 MHz)
Warning: Max frequency for clock              '$glbnet$clk_link': 140.47 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 100.17 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock '$glbnet$clk_osc$TRELLIS_IO_IN': 72.82 MHz (PASS at 25.00 MHz)
Warning: Max frequency for clock              '$glbnet$clk_core': 37.84 MHz (FAIL at 55.00 MHz)
```

| clock | target MHz | after routing MHz | critical path | routing share |
|---|---|---|---|---|
| clk_mem | 133.33 | 33.77 | capture FIFO fetch to the SDRAM command register, about 20 LUT levels | 88 % |
| clk_vid | 150.00 | 90.16 | vid_vs input register through capture control to abort_tag | 79 % |
| clk_link | 150.00 | 140.47 | link FIFO write pointer synchronizer, empty compare, RAM read enable | 78 % |
| clk_core | 55.00 | 37.84 | readout FIFO RAM output through the core enable to a balance FIFO RAM | 77 % |
| usb_clk | 60.00 | 100.17 | host command FIFO pointers to its write enable | |
| clk_osc | 25.00 | 72.82 | source watchdog Gray count conversion to freq_ok | |

Every clock pair had its longest routed path under the shorter of its two
periods, which is the bound of the clock specification. The tightest were
clk_core to clk_link (6.16 ns against 6.67 ns) and clk_core to clk_mem
(5.69 ns against 7.50 ns). All 159 IOLOGIC and SIOLOGIC sites of the I/O
wrappers were used and no wrapper flop was left in the fabric.

## Run C

Run C is a plain `make pnr` (router2, no `--timing-allow-fail`) of a later
tree, synthesized with the combinational FIFO flags and clk_sdram still at
270 degrees. Synthesis gave 40,494 logic LUT4, 6,263 CCU2C, 23,675 FF,
94 DP16KD and 11 MULT18X18D in 8 minutes, and place and route took 24
minutes (533 s of annealing, 327 s of router2). It fails timing and ends
with an error, as it must without `--timing-allow-fail`, but it still
wrote its report. After packing it used 57,844 TRELLIS_COMB (69 %).

```
ERROR: Max frequency for clock               '$glbnet$clk_mem': 48.27 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock '$glbnet$vid_clk$TRELLIS_IO_IN': 77.91 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_link': 96.31 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 106.12 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock '$glbnet$clk_osc$TRELLIS_IO_IN': 64.78 MHz (PASS at 25.00 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_core': 40.69 MHz (FAIL at 55.00 MHz)
```

| clock | run B MHz | run C MHz | run C critical path | routing share |
|---|---|---|---|---|
| clk_mem | 33.77 | 48.27 | SDRAM column state to the DMA slot logic | 94 % |
| clk_vid | 90.16 | 77.91 | capture FIFO read pointer synchronizer to its write pointer | 77 % |
| clk_link | 140.47 | 96.31 | mark FIFO peer reset synchronizer through rd_empty to the framer state | 89 % |
| clk_core | 37.84 | 40.69 | substream mux lane to the group former element register | 74 % |
| usb_clk | 100.17 | 106.12 | host command FIFO pointers to its write pointer | |
| clk_osc | 72.82 | 64.78 | source watchdog Gray conversion to freq_ok | |

Every clock pair again stayed under its crossing bound. The critical paths
are mostly routing, and the clk_link and clk_vid paths now start in the
async_fifo flag logic (the peer reset synchronizer and the pointer
synchronizers), which the registered not-empty flag only partly covers.

## Changes after this record

- The clk_link critical path runs through the async_fifo empty compare. A
  version of the FIFO with registered full and not-empty flags passed the
  FIFO testbench, but with it every speed bridge unit scenario stopped
  delivering frames. Each half alone passes the bridge scenarios, and the
  cause of the failure with both was not found. The FIFO now registers
  only its not-empty flag, which is the half on the clk_link path. A
  65 x 1,024 FIFO alone at 150 MHz went from 193.7 to 235.8 MHz on its
  read clock with it.
- clk_sdram moved from 270 to 117 degrees after clk_mem, following the
  SDRAM timing budget of the speed bridge.
- The flow uses router2.

## Open

- Timing fails on clk_mem, clk_vid, clk_core and clk_link. The clk_mem
  path is inside the SDRAM controller, whose command logic is split between
  the middle of the die and the bank 6 pins on the left, while the data
  pins are on the right.
- nextpnr-ecp5 reported no hold analysis, so hold was not checked.
- The LPF has no input or output delay constraints, because nextpnr does
  not take them. I/O timing rests on the IOLOGIC registers and the budgets
  in the unit specifications.
- A full run takes 27 minutes of place and route after 8 minutes of
  synthesis on this machine, so CI cannot run it within 20 minutes.
  `make impl-ci` routes with `--timing-allow-fail` so that ecppack has a
  routed design to pack, and it prints the failing clocks as failed
  results. The bitstream it packs is therefore not one that meets timing.
