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
  ECLKSYNCB, CLKDIVF, the output gearboxes, the DDR cells of the SDRAM pins (94 ODDRX1F, 64 IDDRX1F)
  and the input delays (53 DELAYG, passed straight through) use the models in `tb/gate`. The SDR I/O
  registers and `BB` use the models in `tb/fourstate`, which start at X, not at the GSR value, so an X
  the RTL leaves in a pin register shows at the pin.
- The DDR cell models start at 0, the GSR value. The command, address and DQM cells have no reset, and
  the device gives them exactly that value until the first clk_mem edge loads DESELECT. An X on their
  inputs still reaches the pin at that edge.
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
| `fourstate:sdram_pins` | the SDRAM pins, `rst_mem_n`, `clk_mem` | the levels of the specification's table of SDRAM pins from configuration: while `rst_mem_n` is low CKE low, address and DQM 0, `sd_dq` released, and the command pins at 0 until clk_mem runs, DESELECT from its first edge; CKE high together with the first NOP on the fifth `clk_mem` edge after the release (the fourth before the memory reset copies) and never low again; `sd_dq` released for the whole run |
| `fourstate:alive` | `status_led[0]`, every domain reset, `lvds_clk` | PLLs locked, all domains out of reset and more than 100 link clock edges by 60 µs |

## Result

In the release run (`make full` from a fresh clone of 52497a6) all five checks passed (outputs, inouts,
controls, SDRAM pins with CKE high at the first NOP on clk_mem edge 4 after the release, and the alive check),
and the self-test caught the X forced onto `sd_cs_n`.

With the memory reset copies (7514789) the SDRAM controller leaves reset one clk_mem cycle after
rst_mem_n, and CKE rises with the first NOP on edge 5. The four-state run inside `make full` of 7514789
failed the SDRAM pin check on exactly that (`CKE high on clk_mem edge 5 after the release, expected 4`,
every other check and the self-test passing). The expected edge moved to 5 in 8adadf8, and `make fourstate
fourstate-selftest` from a fresh clone of 8adadf8 with an empty HOME passes 5 of 5 (`CKE high with the first
NOP on clk_mem edge 5 after the release`) and catches the X forced onto `sd_cs_n`.

The run passes every check on the RTL of de69429, with the release checks of c5ce38f (`make fourstate`,
about 2 minutes of conversion and compile and 2 minutes of simulation on the shared machine). The
converted design places the CKE cell's reset on `rst_por_n` of `sdram_ctrl` and ties the reset of the
command, address and DQM cells to 0.

```
TB MEASURE 8505 lvds_clk edges, status_led 0001, resets osc 1 vid 1 mem 1 core 1 link 1 usb 1
RESULT PASS fourstate:outputs
RESULT PASS fourstate:inouts
RESULT PASS fourstate:controls
RESULT PASS fourstate:sdram_pins CKE high with the first NOP on clk_mem edge 4 after the release
RESULT PASS fourstate:alive
```

| check | 316cc7e | f1f8e41 | 08f45dd | 938d622 | de69429 |
| --- | --- | --- | --- | --- | --- |
| `fourstate:outputs` | PASS | PASS | compile failed | PASS | PASS |
| `fourstate:inouts` | FAIL, `sd_dq` X from 2.002 to 2.540 µs | PASS | | PASS | PASS |
| `fourstate:controls` | FAIL, `published_valid` X for the whole run | PASS | | PASS | PASS |
| `fourstate:sdram_pins` | not in the run | PASS | FAIL, CKE rose with command 1111 | PASS, edge 5 | PASS, edge 4 |
| `fourstate:alive` | PASS | PASS | | PASS | PASS |

The faults behind the failures were these:

- `sd_dq` was X until clk_mem ran, because the output-enable flop of `io_bidir_reg` had no reset. On the
  device it starts at 0 from GSR, which drives the pad, so the FPGA would have driven all 64 data lines
  low until the memory PLL locked. The DQ cells now take `rst_mem_n` and the USB data cells the USB
  domain reset, with the enable flop preset and the data flop cleared.
- `published_valid` was written only in the reset branch of a flop, which the yosys-slang front end turns
  into an undriven value. It is now a constant in `reg_file`.
- At 08f45dd the fixed-schedule controller sent the command code through one more stage than CKE, and
  the link FIFO instantiated DP16KD directly, which the conversion left without a model. CKE went
  through a code stage of its own at 938d622, and the conversion maps DP16KD to the project's model.
  The half-rate controller registers both once more in its pin stage, and CKE rises with the first NOP
  on the fourth clk_mem edge after the release.

## Check on a bad input

`make fourstate-selftest` runs the same binary with `+plant_x`, which forces `sd_cs_n` to X from 10 µs
to 11 µs, while the memory domain is still in reset. The output check and the SDRAM pin check must both
fail, and they do on the RTL of de69429 (release checks of c5ce38f):

```
TB ERROR 10.000 us: output sd_cs_n is 000000000000000000000000000000000000000000000000000000000000000x
RESULT FAIL fourstate:outputs 1678 samples with X or Z
RESULT FAIL fourstate:sdram_pins 1067 bad samples, first at 10.000 us: in reset, cke 0 command x111 address 0000 dqm 00, clk_mem running
RESULT PASS fourstate-selftest TB ERROR 10.000 us: output sd_cs_n is 000000000000000000000000000000000000000000000000000000000000000x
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
  is not covered, and `rst_por_mem_n` and `rst_mem_n` never differ. CKE in a memory-domain soft reset is
  checked by the bridge unit testbench (`reset_pins`), on the RTL and on the bridge netlist
  (`runs/gate-bridge`).
- An X start of the DDR cells. Their models take the GSR value, so an X in them before the first
  clk_mem edge would not show.
- The pins during configuration, before the device wakes, are outside any simulation. The table in the
  specification relies on a board pull-down on `sd_cke` there.
- The behavioural views under SIMULATION, which the top-level testbench uses, are not part of this run.
