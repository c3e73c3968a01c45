# Smoke run on the synthesized netlist

`make netlist-smoke` runs two CI scenarios of the top-level testbench on the netlist that `synth_ecp5`
makes of `swingbridge_top`, in place of the RTL. The testbench top, its models, the scenario runner and
the reference model are the ones `tb-short` uses.

| scenario | content |
| --- | --- |
| `ci_last_packet` | one 384x8 frame at 4:2:2 and 8 bpp, captured, encoded and sent on the link, compared word for word with the model's packets |
| `ci_clock_stop` | the source clock stops for 5 µs inside a captured frame, so the watchdog's `capture_hold` asserts and releases the capture reset, then clean frames follow |

`make gate-bridge` does the same for the speed bridge alone under its unit testbench, which builds in
minutes instead of most of an hour, and `make gate-bram` shows the cell library fault described below on
one block RAM.

## Netlist and models

The netlist is made with the flow's own script (`flow/synth.tcl`: `read_slang`, then
`synth_ecp5 -nowidelut`) into `build/release/netlist/`, and written as Verilog with
`write_verilog -noattr`. Before writing, `chtype` renames two cell types to models in `tb/gate`.

| cells | count | simulation model |
| --- | ---: | --- |
| LUT4 | 40,637 | yosys `cells_sim.v` |
| CCU2C | 6,382 | yosys `cells_sim.v` |
| TRELLIS_FF | 25,342 | yosys `cells_sim.v` |
| TRELLIS_DPR16X4 | 7 | yosys `cells_sim.v` |
| DP16KD | 94 | `DP16KD_MODEL`, `tb/gate/ecp5_bram.v` |
| TRELLIS_IO (all bidirectional) | 72 | `TRELLIS_IO_MODEL`, `tb/gate/ecp5_clocking.v` |
| EHXPLLL | 3 | `tb/gate/ecp5_clocking.v` |
| ECLKSYNCB, CLKDIVF | 1, 1 | `tb/gate/ecp5_clocking.v` |
| ODDRX2F, ODDRX1F | 5, 2 | `tb/gate/ecp5_clocking.v` |
| MULT18X18D | 3 | `tb/gate/ecp5_clocking.v` |

The counts are from the netlist of the RTL of ab38007, which later commits do not change.

- The yosys model of TRELLIS_IO compares `T` with z, which Verilator refuses.
- The yosys `cells_sim.v` declares DP16KD as a black box with its ports and parameters and no body.
  `DP16KD_MODEL` holds 2048 bytes of 9 bits. A port of width 9, 18 or 36 reaches 1, 2 or 4 bytes from
  its word address on, with byte enables on the low address bits at widths 18 and 36, and the 36-bit
  mode writes from port A and reads from port B on both data buses. WRITEMODE, REGMODE, CSDECODE,
  RESETMODE and INITVAL are modelled. Widths 1, 2 and 4 stop the run, and none is used.
- The PLL model derives its outputs from the measured CLKI period, CLKI_DIV, CLKFB_DIV and the output
  dividers, on a grid of one eighth of a VCO period. The CLKOS phase of the memory PLL (CPHASE 3 against
  2, FPHASE 5) then lands at 117 degrees exactly. LOCK rises after 64 input cycles, as in the wrapper view.
- ECLKSYNCB takes STOP on the falling edge. CLKDIVF divides by 2 and restarts low after RST.
- ODDRX2F loads D0 to D3 at the edge clock edge on which SCLK rises and sends D0 first. This adds one
  SCLK cycle of latency to every lane alike, which the receiver cannot see. ODDRX1F sends D0 in the
  high half of SCLK.
- MULT18X18D is modelled as the combinational product that synth_ecp5 maps, and stops the run if
  a registered or bypass mode is ever set.
- Every primitive model checks nothing but its own parameters. There are no delays, so this is a
  functional check of the netlist, not a timing simulation.

## Why no frame was captured

The earlier record of this run found that `u_speed_bridge.rst_cap_n` stayed low in the netlist for the
whole run. That reading was not real. In the written netlist `rst_cap_n` is one of several names
(`u_rst_cap.chain[1]`, `u_settings.u_req_sync.rst_n`) of a wire that nothing drives. Synthesis renamed
the output of the second synchronizer flop to `u_rst_cap.chain_TRELLIS_FF_DI_Q` and left the old names
on a dangling net, which Verilator reads as 0. The same holds for 481 named nets of the speed bridge
netlist, none of which feeds a cell. Probes must therefore name the net at a cell output.

We synthesized `speed_bridge` alone with the flow script and the unit testbench's parameters
(`-G INIT_CYCLES=2000`) and ran the unit testbench on it. It failed the same way, with no frame
delivered. Probed at the flops, the capture reset behaves as in the RTL:

```
PROBE 82140000000 vid 1 mem 1 hold 0 lsr 0 c0 0 c1 0
PROBE 82144699000 vid 1 mem 1 hold 0 lsr 0 c0 1 c1 0
PROBE 82151433000 vid 1 mem 1 hold 0 lsr 0 c0 1 c1 1
```

(times in fs: `capture_hold` clears at 82.14 µs, and both `u_rst_cap` flops are set 11 ns later).
STATUS never showed capture armed (`status 01c0`). We then wrote the design out after each stage of
`synth_ecp5` and ran the `base` run of the unit testbench on each, with yosys's generic cells and
the same primitive models. These runs were made by hand on the RTL of bd9e5c6:

| netlist after | new cell types | `base` run |
| --- | --- | --- |
| `coarse` | none, memories still arrays | 13 of 13 checks PASS |
| `map_ram` | DP16KD | FAIL, no frame delivered, time-out |
| `map_ffram`, `map_gates`, `map_ffs` | generic gates, TRELLIS_FF | FAIL, the same |
| whole script | LUT4, CCU2C | FAIL, the same |

The step that breaks it is the mapping to block RAM, and the block RAM model is empty. Every read of
a DP16KD returns 0. The capture FIFO then delivers only words of kind 0 (`CF_DATA`), so the frame
start marker never reaches the slot controller, no ARM is sent, and capture never leaves IDLE. The
elaborated RTL keeps its memories as arrays, which is why it passed with the same models.

This is a fault of the simulation model, not of the synthesized design. `make gate-bram` shows it on a
512x36 RAM of two clocks (`tests/cases/gate/bram_readback.sv`), synthesized with the flow script and
read back once with `cells_sim.v` alone and once with `DP16KD_MODEL`:

```
RESULT PASS gate-bram:cells_sim black box reproduced, 64 words, 63 mismatches, address 1 reads 000000000 for 00e3779b1
RESULT PASS gate-bram:model 64 words, 0 mismatches
```

The target fails if the yosys model ever starts to read back, so the workaround can be dropped then.

We made no change to the RTL. The capture reset made of `rst_vid_n`, `rst_mem_n` and `capture_hold` in
one LUT was examined as a suspect. Only one of its input combinations releases the reset, so a glitch
can only be a short release, which the two-flop synchronizer does not pass on. The specification now
says so in the bridge's Resets section. `ci_clock_stop` exercises that reset on the netlist.

## Result

| run | commit | result |
| --- | --- | --- |
| speed bridge netlist, unit `base` run, `cells_sim.v` only | bd9e5c6 | FAIL, no frame delivered |
| speed bridge netlist, unit `base` run, with `DP16KD_MODEL` | bd9e5c6 | 13 of 13 checks PASS |
| `make gate-bridge` (five runs and the corrupt-word self-test) | 9912ae6 | 65 of 65 PASS |
| top netlist, `ci_last_packet`, earlier record | 316cc7e | FAIL, time-out, no packet |
| `make netlist-smoke`, `ci_last_packet` | f1f8e41 | PASS, 8 packets bit-exact, 329.8 µs simulated |
| `make netlist-smoke`, `ci_clock_stop` | f1f8e41 | PASS, 24 packets bit-exact, 551.8 µs simulated |

The smoke figures are from f1f8e41. Later commits change no RTL and no step of the smoke run, and
only a comment in `tb/gate/ecp5_bram.v`, so the netlist and its simulation were not rebuilt for them.

```
TB SUMMARY ci_last_packet link packets good 8 cut 0 bad 0, errors 0, 329.8 us simulated
TB SUMMARY ci_clock_stop frames: #0 A_0, #1 A_7, #2 A_10
TB SUMMARY ci_clock_stop link packets good 24 cut 0 bad 0, errors 0, 551.8 us simulated
RESULT PASS netlist-smoke:ci_last_packet
RESULT PASS netlist-smoke:ci_clock_stop
```

In `ci_clock_stop` the stopped frame 3 is not delivered, and frames 7 and 10 follow at the capture
cadence. The RTL run of both scenarios in `tb-short` at 9912ae6 gives the same frames, packet counts
and simulated times. The scenario's register checks (FAULT_STICKY, FAULT_COUNT and
FRAMES_COMMITTED) pass as well.

In `gate-bridge` the `stall` and `wide_stall` runs stall only the core side, because the SDRAM stall
hook exists under SIMULATION only and the netlist has none.

## Run times

| step | time |
| --- | --- |
| synthesis (yosys, one core) | 505 s |
| `read_json` and `write_verilog` | about 2 min, 104 MB of Verilog |
| Verilator build of testbench and netlist (`-j 4`, `-O2`) | 1,607 s on the shared machine |
| simulation of both scenarios side by side | 89 s, 6.4 µs of device time per second |
| `make gate-bridge` from scratch | 6 min 5 s at 9912ae6, synthesis about 30 s |

## Check on a bad input

`make netlist-smoke-selftest` holds bit 11 of the link word low in the netlist (D0 of the lane 2
gearbox, the first bit of that lane in every word), builds it and runs `ci_last_packet`, which must
fail. A fault planted in a netlist that fails already proves little, so the target refuses to run until
the unchanged netlist has passed both scenarios.

At f1f8e41 the good netlist passed first, and the planted fault fails as it should. The receiver refuses
lane 2 from the first idle words on, 3.3 µs after power-on (build 1,734 s):

```
TB ERROR 3322.500 ns lvds receiver: lane 2 shows 0111 between packets
RESULT PASS netlist-smoke-selftest tb:ci_last_packet lvds receiver: lane 2 shows 0111 between packets
```

The other checks written here were seen to fail as well. `gate-bram` reports the yosys model's black
box (63 of 64 words wrong) and would fail if the model read back. `gate-bridge` contains the unit
testbench's corrupt-word self-test, and it fails at `frame_exact` on a netlist without the DP16KD model
(the table above).

## Fixed-schedule controller

We ran `make netlist-smoke` again on the netlist of d7c49fd, which has the SDRAM controller on a fixed
schedule, the pipelined core and bridge, and the link FIFO that instantiates DP16KD directly. Both
scenarios pass with the same frames and packet counts as the RTL:

```
TB SUMMARY ci_last_packet link packets good 8 cut 0 bad 0, errors 0, 329.8 us simulated
TB SUMMARY ci_clock_stop link packets good 24 cut 0 bad 0, errors 0, 552.8 us simulated
RESULT PASS netlist-smoke:ci_last_packet
RESULT PASS netlist-smoke:ci_clock_stop
```

Synthesis took 637 s, the Verilator build 1,817 s beside other runs and the two scenarios 90 s. The
self-test was not run again on this netlist.

## Not checked

- Timing. The cell models have no delays and the run is cycle-accurate only.
- The placed and routed netlist, and any change nextpnr makes.
- The power-up values: the yosys flop model starts every TRELLIS_FF at its reset value, as GSR would,
  so an X the RTL leaves in a flop cannot show here. The four-state run covers that part.
- The DP16KD model is our reading of the primitive's ports and modes, checked only by the runs above.
  Its behaviour for a read of an address written in the same instant from the other port is a guess.
- Only two scenarios run on the top netlist. `ci_readout_stalls` cannot run on it, because the SDRAM
  stall hook exists under SIMULATION only.
