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

`tb_top.sv` reaches into the design in scenario tasks, plusarg blocks and module-level monitors, which
the netlist cannot build. `tb/gate/top_bench.py` writes a copy in which each such task or plusarg block
reports an error instead and each such monitor is left out, so the counts it keeps stay at zero. A
block reaches into the design when it names a path below `dut`, forces a net of `dut`, or reads a
top-level net of `dut` that the netlist does not declare. The script refuses a copy that still reaches
into the design, and a netlist whose declarations it cannot read. The smoke scenarios use none of the
stubbed blocks. At 7514789 the copy stubs ten tasks (among them `abort_readout`, `peak_clear_at_rise`,
`core_reset_in_packet` and `arm_probe`), `+plant_abort`, and the monitors of frame starts, frame drops
(`dut.frame_dropped`, which the netlist does not keep) and late drops.

The copy also places a mask between `lvds_data` and the receiver. It passes every lane unless
`+lvds_lane_low=N` is given, which holds lane N low on the board side of the pin. The self-test below
uses it, and the copy is refused if the receiver instance is not found exactly once.

## Build

The netlist build used to take the top-level testbench flags with `-j 4`. Verilator 5.046 then groups
the generated C++ into as many units as build jobs (four fast and four slow units), so a few very large
files were compiled at -O2 one per job. The build now sets:

| flag | reason |
| --- | --- |
| `--output-groups 0` | every split file is compiled on its own, 436 files for the netlist |
| `--output-split 20000 --output-split-cfuncs 2000` | large functions are split, so no single file dominates |
| `-MAKEFLAGS OPT_FAST=-O1` | a gate netlist gains little from -O2 |
| `--verilate-jobs REL_NET_JOBS` (4) | threads for Verilator itself |
| `--build-jobs REL_NET_JOBS` only without a make jobserver | under `make full` the C++ compile takes the jobserver slots |

| build | flags | load | time |
| --- | --- | --- | --- |
| de69429, release checks of c5ce38f | grouped, -O2, `-j 4` | about 45 runnable jobs on 15 cores | 3,842 s |
| b8b374f RTL, release checks of c12e802 | as above, `REL_NET_JOBS=3` | 12 to 24 | 1,152 s |

Verilator reported for the second build:

```
- Verilator: Built from 430.648 MB sources in 75 modules, into 249.920 MB in 436 C++ files needing 0.018 MB
- Verilator: Walltime 1149.865 s (elab=33.832, cvt=445.363, bld=612.202); cpu 543.275 s on 3 threads; allocated 4435.672 MB
```

The two builds ran at different loads and job counts, so the gain cannot be split between the flags
and the quieter machine. The old flags were not built again under the same load. The run time did
not suffer from -O1: both scenarios took 130 s side by side, against 216 s at -O2 under the heavier load.

## Result

In the release run (`make full` from a fresh clone of 52497a6) both scenarios passed on the netlist of that
commit with the packet counts of the earlier runs (8 and 24 packets, no cut or bad packet), and the self-test
failed `ci_last_packet` with lane 2 held low (`lvds receiver: lane 2 idle does not alternate`), as it should.
Synthesis took 493 s, the Verilator build 900 s through the run's jobserver, and the scenarios 129 s.

| run | commit | result |
| --- | --- | --- |
| `ci_last_packet` | 316cc7e | FAIL, time-out, the DP16KD black box |
| both scenarios | f1f8e41, d7c49fd | PASS, 8 and 24 packets bit-exact |
| build on the half-rate RTL with `tb_top.sv` unchanged | de69429 | FAIL, `Can't find definition of 'u_dsc_core'` from `tb_top.sv` line 190 on, until Verilator stopped at 50 errors |
| both scenarios with the testbench copy | de69429 | PASS, 8 and 24 packets bit-exact |
| both scenarios, build flags above | b8b374f | PASS, 8 and 24 packets bit-exact |
| build with the frame-loss monitors in the copy | 610e233 | FAIL, `Can't find definition of 'frame_dropped'`: the monitor read a top-level net that the netlist does not keep, which the copy did not count as inside the design |
| both scenarios, the copy leaving that monitor out, and the self-test | 7514789 | PASS; the exchanged gearbox inputs fail both (`lvds receiver: lane 1 shows 0001 between packets`), inside `make full` (`runs/full-mends`) |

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

The RTL of b8b374f differs from de69429 by one comment. With the release checks of c12e802 it passed
both scenarios again with the same packet counts and frames. Synthesis took 699 s and the build
1,152 s at a load of 12 to 24, and the scenarios ran at 4.3 and 4.9 µs of simulated time per second.

```
TB SUMMARY ci_last_packet link packets good 8 cut 0 bad 0, errors 0, 329.6 us simulated
TB SUMMARY ci_clock_stop link packets good 24 cut 0 bad 0, errors 0, 551.6 us simulated
RESULT PASS netlist-smoke:ci_last_packet
RESULT PASS netlist-smoke:ci_clock_stop
```

## Check on a bad input

`make netlist-smoke-selftest` runs `ci_last_packet` on the smoke binary with `+lvds_lane_low=2`, so
link lane 2 reads 0 at the receiver, and the case must fail on lane 2. It refuses to run until the
unchanged netlist has passed both scenarios, and when the smoke results are older than the binary.

The self-test used to hold bit 11 of the link word low inside a second copy of the netlist (D0 of the
lane 2 output cell) and build that copy. On the half-rate netlist the second build was stopped after
48 minutes, so the self-test had no verdict. That variant placed a one-bit fault on the netlist side of
the pin, which the present one does not. It was dropped, because the smoke run itself already shows
the netlist's output cells carrying every bit, the fault only has to show that the receiver judges the
pins, and the edit named a net of the link RTL (`u_link_tx.u_lanes.out_word`) that changes with it.

With the release checks of c12e802 on the binary above, the receiver refused lane 2 from the first idle
words on, 3.3 µs after power-on, and the target took 267 s:

```
TB ERROR 3322.500 ns lvds receiver: lane 2 idle does not alternate
RESULT PASS netlist-smoke-selftest tb:selftest_lane_low lvds receiver: lane 2 idle does not alternate
```

At f1f8e41 the earlier planted netlist failed in the same way (`lane 2 shows 0111 between packets`).

## Not checked

- Timing. The cell models have no delays and the run is cycle-accurate only.
- The placed and routed netlist, and any change nextpnr makes.
- The power-up values. The yosys flop model starts every TRELLIS_FF at its reset value, as GSR would,
  so an X the RTL leaves in a flop cannot show here. The four-state run covers that part.
- The DP16KD model is our reading of the primitive. A read of an address written in the same instant
  from the other port is not known to match the silicon.
- Only two scenarios run on the top netlist. `ci_readout_stalls` needs the SDRAM stall hook, which exists
  under SIMULATION only, and the three stubbed tasks above cannot run.
- The self-test holds a whole lane low on the board. No fault inside the netlist is planted.
- The build through the jobserver of `make full` was not run. The build above had no jobserver and
  compiled three files at a time.
