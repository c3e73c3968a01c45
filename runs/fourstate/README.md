# Four-state run of the top level

`make fourstate` powers up `swingbridge_top` in Icarus 13 with four-state values and checks that no pin and
no control net between the top-level units is X or Z once the board reset has been released. The device
sits idle: the clocks run, the video source sends nothing and the USB chip has nothing to send and no room.

## How the design is simulated

Icarus does not parse the whole RTL (`inside`, concurrent assertions and some assignment patterns in
`slice_encoder`, `reg_file` and `settings_check`), so yosys writes the elaborated design as plain Verilog
first:

```
read_slang <packages> <rtl> --top swingbridge_top; hierarchy -top swingbridge_top; proc; bwmuxmap; opt_clean
write_verilog -noattr build/release/fourstate/swingbridge_top_rtl.v
```

There is no synthesis step, so every register and memory stays as written, but three things differ from
an RTL simulator on the same source:

- SIMULATION is not defined, so the technology views of the wrappers are simulated. The PLLs,
  ECLKSYNCB, CLKDIVF and the output gearboxes use the models in `tb/gate`, the I/O registers and `BB`
  use the models in `tb/fourstate`. These I/O models start at X, not at the GSR value, so an X the RTL
  leaves in a pin register shows at the pin.
- `if` and `case` have become multiplexers, so an X select merges both inputs instead of taking the
  `else` branch. The run is more pessimistic than the RTL there.
- The concurrent assertions and the `$error` checks under SIMULATION are not part of the run.

## Stimulus

| input | value |
| --- | --- |
| `clk_osc`, `vid_clk`, `usb_clk` | 25 MHz, 148.5 MHz, 60 MHz from time 0 |
| `rst_n` | low from 1 ns to 2.001 µs, so the asynchronous resets see a falling edge |
| `vid_hs`, `vid_vs`, `vid_de`, `vid_data` | 0 |
| `usb_rxf_n`, `usb_txe_n` | 1 |
| `sd_dq`, `usb_data` | not driven by the testbench |

The PLL models lock after 64 oscillator cycles (2.56 µs). The power-on reset then counts 1,024 oscillator
cycles, so the domain resets are released at about 45 µs, and the run lasts 60 µs to see every domain
out of reset.

## Checks

Every signal below is sampled each nanosecond and on every change from 2.001 µs to 60 µs. A signal
reports its first bad sample with its time, and the run ends with the interval over which it was unknown.

| check | signals | rule |
| --- | --- | --- |
| `fourstate:outputs` | every output port | never X or Z |
| `fourstate:inouts` | `sd_dq`, `usb_data` | never X, Z allowed (the testbench drives nothing) |
| `fourstate:controls` | the six clocks and `locked`, the seven resets, `soft_reset`, readout `rd_valid` and `rd_pop`, descriptor `desc_req` and `desc_ack`, `frame_done`, `frame_abort`, `capture_enable`, `published_valid`, the core enable `en`, the link FIFO write port, `peak_clear`, the register and trace buses' strobes, link status and every fault pulse | never X or Z |
| `fourstate:alive` | `status_led[0]`, every domain reset, `lvds_clk` | PLLs locked, all domains out of reset and more than 100 link clock edges by 60 µs |

## Result

We ran it on an export of commit 316cc7e (`git archive`). It takes 2 min 40 s of CPU time, of which the
conversion and the Icarus compile take about 50 s. Commit 170c6d5, before the last change to
`async_fifo`, gave the same lines.

```
TB SUMMARY control published_valid unknown from 2.002 us to 60.000 us
TB SUMMARY inout sd_dq unknown from 2.002 us to 2.540 us
RESULT PASS fourstate:outputs
RESULT FAIL fourstate:inouts 540 samples with X
RESULT FAIL fourstate:controls 96657 samples with X or Z
RESULT PASS fourstate:alive
```

Every output port is known from the release of the board reset on. Two faults were found.

**`published_valid` is a constant X.** In `reg_file` the flop is written only in its reset branch
(`published_valid <= 1'b1`). The yosys-slang front end turns a flop without a data path into an undriven
value, and `write_verilog` shows `assign published_valid = 1'hx`. This is not an artefact of the
conversion alone: synthesis reads the RTL through the same front end, and in the synthesized netlist
`u_speed_bridge.u_settings.src_load` has been folded to `1'h0`. On the device, the published settings
would never be loaded into the capture domain. Verilator reads the same RTL as "1 after reset", so the
top-level testbench cannot see it. The fix belongs in `reg_file`: drive the signal without a flop
(`assign published_valid = 1'b1;`) or give the flop a data path. We checked the first form on a copy of
the RTL outside the repository.

**`sd_dq` is X until `clk_mem` runs.** The output-enable flop of `io_bidir_reg` has no reset, so it is
unknown until the first `clk_mem` edge, which comes 0.54 µs after the board reset with these PLL models.
On the device the flop starts at 0 from GSR, which means the pad drives, so the FPGA drives all 64 data
lines low from configuration until the memory PLL locks. The SDRAMs do not drive the bus at that time,
so there is no contention, but the bus is not released as it should be. A preset of the enable flop by the
memory-domain reset (OFS1P3BX) would release it. `usb_data` shows no X here because `usb_clk` runs from
time 0, which the USB chip does not promise.

| check | RTL at 316cc7e | copy with `assign published_valid = 1'b1` |
| --- | --- | --- |
| `fourstate:outputs` | PASS | PASS |
| `fourstate:inouts` | FAIL, `sd_dq` X from 2.002 µs to 2.540 µs | FAIL, same |
| `fourstate:controls` | FAIL, `published_valid` X for the whole run | PASS |
| `fourstate:alive` | PASS | PASS |

## Check on a bad input

`make fourstate-selftest` runs the same binary with `+plant_x`, which forces `sd_cs_n` to X from 10 µs
to 11 µs. The output check must fail, and it does:

```
TB ERROR 10.000 us: output sd_cs_n is 000000000000000000000000000000000000000000000000000000000000000x
RESULT FAIL fourstate:outputs 1678 samples with X or Z
```

## Not checked

- Data buses inside the design (pixel, packet and register data) are not checked, only the strobes that
  qualify them.
- The run is idle. No frame, register access or soft reset is made, so X that only appears with traffic
  is not covered.
- The behavioural views under SIMULATION, which the top-level testbench uses, are not part of this run.
