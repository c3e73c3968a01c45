# Smoke run on the synthesized netlist

`make netlist-smoke` runs one CI scenario of the top-level testbench on the netlist that `synth_ecp5`
makes of `swingbridge_top`, in place of the RTL. The testbench top, its models, the scenario runner and
the reference model are the ones `tb-short` uses. The scenario is `ci_last_packet`: one 384x8 frame at
4:2:2 and 8 bpp, captured, encoded and sent on the link, then compared word for word with the model's
packets. It is the shortest CI scenario with a whole frame (328 µs of device time at RTL).

## Netlist and models

The netlist is made with the flow's own script (`flow/synth.tcl`: `read_slang`, then
`synth_ecp5 -nowidelut`) into `build/release/netlist/`, and written as Verilog with
`write_verilog -noattr`. Before writing, `chtype` renames the I/O buffers from `TRELLIS_IO` to
`TRELLIS_IO_MODEL`, because Verilator refuses the yosys model of that cell, which compares `T` with z.

| cells | count | simulation model |
| --- | ---: | --- |
| LUT4 | 40,689 | yosys `cells_sim.v` |
| CCU2C | 6,329 | yosys `cells_sim.v` |
| TRELLIS_FF | 23,663 | yosys `cells_sim.v` |
| TRELLIS_DPR16X4 | 7 | yosys `cells_sim.v` |
| DP16KD | 94 | yosys `cells_sim.v` |
| TRELLIS_IO (all bidirectional) | 72 | `TRELLIS_IO_MODEL`, `tb/gate/ecp5_clocking.v` |
| EHXPLLL | 3 | `tb/gate/ecp5_clocking.v` |
| ECLKSYNCB, CLKDIVF | 1, 1 | `tb/gate/ecp5_clocking.v` |
| ODDRX2F, ODDRX1F | 5, 2 | `tb/gate/ecp5_clocking.v` |
| MULT18X18D | 11 | `tb/gate/ecp5_clocking.v` |

The netlist uses no IDDRX1F and no BB, because the input registers become TRELLIS_FF and the
bidirectional buffers become TRELLIS_IO, so no model was written for them.

- The PLL model derives its outputs from the measured CLKI period, CLKI_DIV, CLKFB_DIV and the output
  dividers, on a grid of one eighth of a VCO period. The CLKOS phase of the memory PLL (CPHASE 5 against
  2, FPHASE 6) then lands at 270 degrees exactly. LOCK rises after 64 input cycles, as in the wrapper view.
- ECLKSYNCB takes STOP on the falling edge. CLKDIVF divides by 2 and restarts low after RST.
- ODDRX2F loads D0 to D3 at the edge clock edge on which SCLK rises and sends D0 first. This adds one
  SCLK cycle of latency to every lane alike, which the receiver cannot see. ODDRX1F sends D0 in the
  high half of SCLK.
- MULT18X18D is modelled as the combinational product that synth_ecp5 maps, and stops the run if
  a registered or bypass mode is ever set.
- Every primitive model checks nothing but its own parameters. There are no delays, so this is a
  functional check of the netlist, not a timing simulation.

## Run times

| step | time |
| --- | --- |
| synthesis (yosys, one core) | 708 s |
| `read_json` and `write_verilog` | about 60 s, 104 MB of Verilog |
| Verilator build of testbench and netlist (`-j 8`, `-O2`) | 1,556 s beside two other such builds, 1,051 s alone for an earlier netlist of the same size |
| simulation of `ci_last_packet` | 112 s for 1.26 ms of device time (the scenario times out), 11.4 µs per second |

## Result at 316cc7e

We ran the target on an export of commit 316cc7e. It fails:

```
TB ERROR 253324.990 ns tb: register 0028 reads 00010000, expected 00000001 under mask 00000003
TB ERROR 1260208.323 ns tb: time-out after 1000.0 us waiting for frames, received:
TB SUMMARY ci_last_packet link packets good 0 cut 0 bad 0, errors 4, 1261.8 us simulated
RESULT FAIL netlist-smoke:ci_last_packet tb: register 0028 reads 00010000, expected 00000001 under mask 00000003
```

This is a design fault that the RTL testbench cannot see. In `reg_file`, `published_valid` is written
only in the reset branch of its flop. The yosys-slang front end turns a flop without a data path into an
undriven value (`assign published_valid = 1'hx` in the netlist), and synthesis folds the logic that uses
it: `u_speed_bridge.u_settings.src_load` is the constant `1'h0`. SETTINGS_STATUS bit 0 therefore
reads 0, the published settings never reach the capture domain, and no frame is captured. Verilator
reads the RTL as "1 after reset", so `tb-short` passes. The four-state run shows the same signal as X
for its whole length.

The fix belongs in `reg_file`. We made it on a copy of the RTL of 316cc7e outside the repository
(`assign published_valid = 1'b1;` in place of the reset assignment) and ran the same steps on it. The
settings now reach the bridge, but the frame is still not captured, so a second fault remains:

| run | SETTINGS_STATUS | capture active (STATUS bit 2) | FRAMES_COMMITTED | ci_last_packet |
| --- | --- | --- | --- | --- |
| netlist of 316cc7e | 0x00010000 | not seen | 0 | FAIL, bit 0 of SETTINGS_STATUS is 0 |
| netlist of the copy with the fix | 0x00010001 | never seen in 5 µs polls | 0 | FAIL, time-out, no packet |
| elaborated RTL of the copy (yosys `read_slang`, `proc`), same primitive models | 0x00010001 | 275.6 to 281.4 µs | 1 | PASS, 8 packets bit-exact |
| RTL of 316cc7e | 0x00010001 | 275.6 to 281.4 µs | 1 | PASS |

The registers were read with a diagnostic plan of the same scenario that polls STATUS (kept in
`build/release/diag/`, not in the repository). The elaborated RTL passes with the same PLL, edge clock,
gearbox and I/O register models, so the front end and those models are not the cause, and the fault lies
between the elaborated RTL and the netlist: in a `synth_ecp5` mapping, or in a cell model only the netlist
uses (the yosys models of TRELLIS_FF, LUT4, CCU2C, DP16KD and TRELLIS_DPR16X4, or our MULT18X18D and
TRELLIS_IO_MODEL).

A second build with a probe bound into the testbench narrowed it down. The settings handshake into the
capture domain completes (125.0 µs and 254.0 µs), but `u_speed_bridge.rst_cap_n` stays low for the whole
run, so `enable_vid`, the arm and the capture stay in reset:

```
PROBE 253.976 us arm_mem 0 req 0 ack 0 req_sync 0 enable 0 armed 0 active 0 state 0 error 0 fault 0 rst_cap 0 rst_grp 1 set_req 1 set_ack 1 settings 0000180008000400 dst 0000180008000400
```

In the netlist the reset of `u_rst_cap` is one LUT4 (INIT 0xcfff) of `rst_vid_n`, of the second stage
of the memory-domain reset synchronizer and of a clk_osc flop that is set by reset, which matches
`capture_hold` of `clock_watchdog` (`vgroup_arst_n = rst_vid_n && rst_mem_n && !capture_hold`). A third
build probed those inputs. The hold flop clears at 124.98 µs on the first clean window, and `rst_vid_n`
is high from 44.3 µs, yet `rst_cap_n` never rises:

```
PROBE 124.940 us hold 1 ce 1 di 0 measured 1 freq_ok 1 present 1 rst_vid 1 rst_cap 0
PROBE 124.980 us hold 0 ce 0 di 0 measured 0 freq_ok 1 present 1 rst_vid 1 rst_cap 0
```

So either the memory-domain input of that LUT stays low or the two `u_rst_cap` flops on `vid_clk` never
load. We stopped there. The next probe is that LUT input and the `u_rst_cap` chain, each build taking
about 11 minutes at `-O1`.

## Check on a bad input

`make netlist-smoke-selftest` holds bit 11 of the link word low in the netlist (D0 of the lane 2
gearbox, the first bit of that lane in every word), builds it and runs the same scenario, which must fail.
A fault planted in a netlist that fails already proves little, so the target refuses to run until the
unchanged netlist has passed, and at 316cc7e it reports a failure for that reason.

We ran the same steps by hand on the netlist of the copy with the fix. The failure differs from that of
the unchanged netlist: the receiver refuses lane 2 from the first idle words on, 3.3 µs after power-on,
instead of waiting for a frame.

```
TB ERROR 3322.500 ns lvds receiver: lane 2 shows 0111 between packets
RESULT FAIL tb:ci_last_packet lvds receiver: lane 2 shows 0111 between packets
```

## Not checked

- Timing. The cell models have no delays and the run is cycle-accurate only.
- The placed and routed netlist, and any change nextpnr makes.
- The power-up values: the yosys flop model starts every TRELLIS_FF at its reset value, as GSR would,
  so an X the RTL leaves in a flop cannot show here. The four-state run covers that part.
- Only one scenario runs. The SDRAM stall hook under SIMULATION does not exist in the netlist, so
  `ci_readout_stalls` could not run on it.
