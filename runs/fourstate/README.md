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
The SDRAM pin levels are sampled each nanosecond and on every falling edge of `clk_mem`.

| check | signals | rule |
| --- | --- | --- |
| `fourstate:outputs` | every output port | never X or Z |
| `fourstate:inouts` | `sd_dq`, `usb_data` | never X, Z allowed (the testbench drives nothing) |
| `fourstate:controls` | the six clocks and `locked`, the seven resets, `soft_reset`, readout `rd_valid` and `rd_pop`, descriptor `desc_req` and `desc_ack`, `frame_done`, `frame_abort`, `capture_enable`, `published_valid`, the core enable `en`, the link FIFO write port, `peak_clear`, the register and trace buses' strobes, link status and every fault pulse | never X or Z |
| `fourstate:sdram_pins` | the SDRAM pins, `rst_mem_n`, `clk_mem` | the levels of the specification's table of SDRAM pins from configuration: while `rst_mem_n` is low CKE low, DESELECT, address and DQM 0, and `sd_dq` released; CKE high together with the first NOP on the fourth `clk_mem` edge after the release and never low again; `sd_dq` released for the whole run |
| `fourstate:alive` | `status_led[0]`, every domain reset, `lvds_clk` | PLLs locked, all domains out of reset and more than 100 link clock edges by 60 µs |

## Result

The run passes every check at commit f1f8e41 (`make fourstate`, 2 min 36 s wall time on the shared machine):

```
TB MEASURE 8505 lvds_clk edges, status_led 0001, resets osc 1 vid 1 mem 1 core 1 link 1 usb 1
RESULT PASS fourstate:outputs
RESULT PASS fourstate:inouts
RESULT PASS fourstate:controls
RESULT PASS fourstate:sdram_pins CKE high with the first NOP on clk_mem edge 4 after the release
RESULT PASS fourstate:alive
```

Two faults had made it fail.

**`sd_dq` was X until `clk_mem` ran.** The output-enable flop of `io_bidir_reg` had no reset, so it was
unknown until the first `clk_mem` edge, 0.54 µs after the board reset with these PLL models. On the
device the flop starts at 0 from GSR, which means the pad drives, so the FPGA would have driven all 64
data lines low from wake-up until the memory PLL locked. `io_bidir_reg` now has an active-low
asynchronous reset `rst_n`. In the technology view the enable flop is an OFS1P3BX, preset by the reset
(the buffer's T is active high, so preset means released), and the output data flop an OFS1P3DX,
cleared by it. The SDRAM DQ instance takes the controller's `rst_n` (`rst_mem_n`) and the USB data
instance the USB domain reset. `usb_data` never showed X here only because `usb_clk` runs from time 0,
which the USB chip does not promise. The reset covers that case too.

**`published_valid` was a constant X.** `reg_file` wrote it only in the reset branch of a flop, which
the yosys-slang front end turns into an undriven value. It has since become a constant
(`assign published_valid = 1'b1`) in `reg_file`, and the signal is known for the whole run.

| check | RTL at 316cc7e | RTL at f1f8e41 |
| --- | --- | --- |
| `fourstate:outputs` | PASS | PASS |
| `fourstate:inouts` | FAIL, `sd_dq` X from 2.002 µs to 2.540 µs | PASS |
| `fourstate:controls` | FAIL, `published_valid` X for the whole run | PASS |
| `fourstate:sdram_pins` | not in the run | PASS |
| `fourstate:alive` | PASS | PASS |

## Check on a bad input

`make fourstate-selftest` runs the same binary with `+plant_x`, which forces `sd_cs_n` to X from 10 µs
to 11 µs, while the memory domain is still in reset. The output check and the SDRAM pin check must both
fail, and they do at f1f8e41:

```
TB ERROR 10.000 us: output sd_cs_n is 000000000000000000000000000000000000000000000000000000000000000x
RESULT FAIL fourstate:outputs 1678 samples with X or Z
RESULT FAIL fourstate:sdram_pins 133 bad samples, first at 10.006 us: in reset, cke 0 command x111 address 0000 dqm 00
```

We also ran the testbench of f1f8e41 by hand on the RTL with `io_cells.sv`, `sdram_ctrl.sv` and
`usb_fifo_if.sv` taken from bd9e5c6, the last commit before the reset. Both the inout check and the
SDRAM pin check fail on the unreleased bus:

```
RESULT FAIL fourstate:inouts 540 samples with X
RESULT FAIL fourstate:sdram_pins 539 bad samples, first at 2.002 us: sd_dq driven (xxxxxxxxxxxxxxxx)
```

## Not checked

- Data buses inside the design (pixel, packet and register data) are not checked, only the strobes that
  qualify them.
- The run is idle. No frame, register access or soft reset is made, so X that only appears with traffic
  is not covered, and neither is the level of CKE in a memory-domain soft reset. The controller now keeps
  CKE on the domain's power-on reset, and the bridge unit bench checks that CKE stays high through its
  soft resets (`reset_pins`).
- The pins during configuration, before the device wakes, are outside any simulation. The table in the
  specification relies on a board pull-down on `sd_cke` there.
- The behavioural views under SIMULATION, which the top-level testbench uses, are not part of this run.

## Fixed-schedule controller

The new SDRAM controller sends the command code through one more stage than CKE, so at 08f45dd CKE
rose one clk_mem edge before the first NOP and the pin check failed (`CKE rose with command 1111`). The
link FIFO also instantiates DP16KD directly since 8f81041, which the conversion left without a model, so
the compile failed until the run converted DP16KD to the project's model (`tb/gate/ecp5_bram.v`). With
CKE through a code stage of its own (938d622) it rises with the first NOP on the fifth edge, and the
specification's pin table says so.

```
RESULT PASS fourstate:outputs
RESULT PASS fourstate:inouts
RESULT PASS fourstate:controls
RESULT PASS fourstate:sdram_pins CKE high with the first NOP on clk_mem edge 5 after the release
RESULT PASS fourstate:alive
RESULT PASS fourstate-selftest TB ERROR 10.000 us: output sd_cs_n is 000000000000000000000000000000000000000000000000000000000000000x
```
