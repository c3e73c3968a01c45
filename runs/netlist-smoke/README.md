# Smoke run on the synthesized netlist

`make netlist-smoke` runs two CI scenarios of the top-level testbench on the netlist that `synth_ecp5`
makes of `swingbridge_top`, in place of the RTL. The testbench models, the scenario runner and the
reference model are the ones `tb-short` uses.

| scenario | content |
| --- | --- |
| `ci_last_packet` | one 384x8 frame at 4:2:2 and 8 bpp, captured, encoded and sent on the link, compared word for word with the model's packets |
| `ci_clock_stop` | the source clock stops for 5 µs inside a captured frame, so the watchdog's `capture_hold` asserts and releases the capture reset, then clean frames follow |

The speed bridge alone runs its unit testbench on its own netlist (`make gate-bridge`,
`runs/gate-bridge`), and `make gate-bram` shows the block RAM model fault described below.

## Netlist and models

The netlist is made with the flow's own script (`flow/synth.tcl`) into `build/release/netlist/` and
written as Verilog with `write_verilog -noattr`. Before writing, `chtype` renames DP16KD and
TRELLIS_IO to models in `tb/gate`.

| cells at de69429 | count | simulation model |
| --- | ---: | --- |
| LUT4 | 53,471 | yosys `cells_sim.v` |
| CCU2C | 7,253 | yosys `cells_sim.v` |
| TRELLIS_FF | 31,459 | yosys `cells_sim.v` |
| TRELLIS_DPR16X4 | 7 | yosys `cells_sim.v` |
| DP16KD | 100 | `DP16KD_MODEL`, `tb/gate/ecp5_bram.v` |
| TRELLIS_IO | 72 | `TRELLIS_IO_MODEL`, `tb/gate/ecp5_clocking.v` |
| ODDRX1F, IDDRX1F | 94, 64 | `tb/gate/ecp5_clocking.v` |
| DELAYG | 53 | `tb/gate/ecp5_clocking.v`, no delay, as in the simulation view of `io_in_reg` |
| EHXPLLL, ECLKSYNCB, CLKDIVF, ODDRX2F | 3, 1, 1, 5 | `tb/gate/ecp5_clocking.v` |
| MULT18X18D | 3 | `tb/gate/ecp5_clocking.v`, combinational product only |

- The yosys model of TRELLIS_IO compares `T` with z, which Verilator refuses.
- The yosys `cells_sim.v` declares DP16KD as a black box with no body, so every block RAM read returns
  0 and no frame is ever captured. `DP16KD_MODEL` holds 2048 bytes of 9 bits and models the 9, 18 and 36
  bit widths, WRITEMODE, REGMODE, CSDECODE, RESETMODE and INITVAL. Widths 1, 2 and 4 stop the run.
- The PLL model derives its outputs from the measured CLKI period and the dividers on a grid of one
  eighth of a VCO period, and LOCK rises after 64 input cycles.
- ODDRX1F sends D0 in the high half of SCLK and D1 in the low half. IDDRX1F shows the rising sample on
  Q0 and the falling sample on Q1 at the next rising edge. Both start at 0, the GSR value.
- Every primitive model checks nothing but its own parameters. There are no delays, so this is a
  functional check of the netlist, not a timing simulation.

Synthesis also leaves old names on nets that nothing drives, and Verilator reads such a net as 0. An
earlier reading that `rst_cap_n` never rose was one of these. Probes must therefore name a net at a
cell output.

## Testbench copy

`tb_top.sv` reaches into the design in two scenario tasks and one plusarg block, which the netlist
cannot build. `tb/gate/top_bench.py` writes a copy in which each of them reports an error instead, and
refuses a copy that still reaches into the design. The smoke scenarios use none of them.

| stubbed | used by |
| --- | --- |
| `abort_readout` (probes the core controller and packer, forces `frame_abort`) | `ci_abort_readout` |
| `peak_clear_at_rise` (probes an encoder buffer level, forces `soft_reset`) | `ci_peak_clear_collision` |
| `+plant_abort` | the core abort contract self-test |

## Result

| run | commit | result |
| --- | --- | --- |
| `ci_last_packet` | 316cc7e | FAIL, time-out, the DP16KD black box |
| both scenarios | f1f8e41, d7c49fd | PASS, 8 and 24 packets bit-exact |
| build on the half-rate RTL with `tb_top.sv` unchanged | de69429 | FAIL, `Can't find definition of 'u_dsc_core'` from `tb_top.sv` line 190 on, until Verilator stopped at 50 errors |
| both scenarios with the testbench copy | de69429 | PASS, 8 and 24 packets bit-exact |

On the RTL of de69429 with the release checks of c5ce38f, both scenarios pass with the frames and
packet counts of the earlier runs:

```
TB SUMMARY ci_last_packet link packets good 8 cut 0 bad 0, errors 0, 329.6 us simulated
TB SUMMARY ci_clock_stop frames: #0 A_0, #1 A_7, #2 A_10
TB SUMMARY ci_clock_stop link packets good 24 cut 0 bad 0, errors 0, 551.6 us simulated
RESULT PASS netlist-smoke:ci_last_packet
RESULT PASS netlist-smoke:ci_clock_stop
```

Synthesis took 577 s, the Verilator build 3,842 s on a machine loaded to about 45 runnable jobs on
15 cores, and the two scenarios 216 s side by side.

## Check on a bad input

`make netlist-smoke-selftest` holds bit 11 of the link word low in the netlist (D0 of the lane 2
gearbox, the first bit of that lane in every word), builds it and runs `ci_last_packet`, which must
fail. It refuses to run until the unchanged netlist has passed both scenarios.

At f1f8e41 the good netlist passed first, and the planted fault failed as it should. The receiver
refused lane 2 from the first idle words on, 3.3 µs after power-on:

```
TB ERROR 3322.500 ns lvds receiver: lane 2 shows 0111 between packets
RESULT PASS netlist-smoke-selftest tb:ci_last_packet lvds receiver: lane 2 shows 0111 between packets
```

On the half-rate netlist the self-test has no verdict. Its build was stopped by hand after 48 minutes,
still compiling, when this record was written.

## Not checked

- Timing. The cell models have no delays and the run is cycle-accurate only.
- The placed and routed netlist, and any change nextpnr makes.
- The power-up values. The yosys flop model starts every TRELLIS_FF at its reset value, as GSR would,
  so an X the RTL leaves in a flop cannot show here. The four-state run covers that part.
- The DP16KD model is our reading of the primitive. A read of an address written in the same instant
  from the other port is not known to match the silicon.
- Only two scenarios run on the top netlist. `ci_readout_stalls` needs the SDRAM stall hook, which exists
  under SIMULATION only, and the three stubbed tasks above cannot run.
