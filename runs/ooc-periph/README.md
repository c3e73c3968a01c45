# Out-of-context placement of the peripheral units

We placed the link transmitter, the host bridge, the register file, video capture and the clock
watchdog each alone. `make ooc-periph` synthesizes every unit with yosys (`synth_ecp5 -nowidelut`),
places and routes it with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--placer static --timing-allow-fail` on seeds 1 and 2 side by side, and prints one RESULT line per
seed and judged clock. `make ooc-periph-link` (and `-host`, `-reg`, `-capture`, `-watchdog`) runs
one unit. The clocks are constrained at their plain rates through `clocks.py`, and the figures are
judged against out-of-context aims about a third higher, because the full device takes that back.

| unit | top | clocks constrained (MHz) | aims (MHz) |
|------|-----|--------------------------|------------|
| link | `link_tx` | clk_link 150, clk_core 55 | clk_link 200, clk_core 73 |
| host | `host_bridge` | clk_usb 60, clk_core 55 | clk_usb 80, clk_core 73 |
| reg | `reg_file` | clk 55 (clk_core) | clk 73 |
| capture | `video_capture` | clk 150 (clk_vid) | clk 200 |
| watchdog | `clock_watchdog` | clk_vid 150, clk_osc 25 | clk_vid 200, clk_osc 33 |

An out-of-context block has no pads, so `flow/io_cells_ooc.sv` (shared with the bridge run) replaces the I/O cells with fabric
registers. Each gearbox becomes a word register and a bit select on clk_link, so every gearbox
input stays on a timed path. The USB data pins are read only, and their output registers are kept
for the paths into them. Paths from and to the unit ports are not timed.

## Result

Every unit reaches its aims on both seeds.

| unit | clock | before, seed 1 | before, seed 2 | after, seed 1 | after, seed 2 | aim |
|------|-------|----------------|----------------|---------------|---------------|-----|
| link | clk_link | 197.01 | 196.97 | 212.90 | 207.08 | 200 |
| link | clk_core | 134.16 | 135.89 | 137.38 | 134.43 | 73 |
| host | clk_usb | 153.87 | 158.76 | 141.50 | 167.64 | 80 |
| host | clk_core | 111.32 | 115.92 | 112.76 | 118.08 | 73 |
| reg | clk_core | 210.88 | 192.57 | 183.79 | 197.75 | 73 |
| capture | clk_vid | 176.43 | 177.75 | 218.96 | 227.38 | 200 |
| watchdog | clk_vid | 307.50 | 312.89 | 307.50 | 312.89 | 200 |
| watchdog | clk_osc | 111.88 | 114.01 | 111.88 | 114.01 | 33 |

Figures are the final "Max frequency" lines of each log, in MHz. "Before" is the RTL of bd9e5c6
placed with the target as committed in 8859bd8. "After" is `make ooc-periph` at 8f81041. That
commit also holds the register file changes of the merged bridge branch (FAULT_COUNT from
`frame_dropped`, CF_PEAK). The register file and the host bridge were not changed for timing, and
their figures move with those changes, with the FIFO changes and with placement.

The target failed as it should while the link was short:

```
RESULT FAIL ooc_link:seed1:clk_link 196.97 MHz below 200
RESULT FAIL ooc_link:seed2:clk_link 195.50 MHz below 200
```

and at 8f81041 it prints, among the other lines:

```
RESULT PASS ooc_link:seed1:clk_link 212.90 MHz
RESULT PASS ooc_link:seed2:clk_link 207.08 MHz
RESULT PASS ooc_capture:seed1:clk 218.96 MHz
RESULT PASS ooc_capture:seed2:clk 227.38 MHz
```

## Link transmitter

The second whole-device run (`runs/pnr-second`) had its worst clk_link path from the reset
synchronizer of the end-mark FIFO, which brings the core reset into clk_link, through the read
port's closed term into the clock enables of the read pointer and fetch registers. The closed term
is now a single flop in `async_fifo`. The synchronizer output only sets it asynchronously, and
the flop takes the four flush flags one clock late. In the synthesized link netlist the
synchronizer's last stage drives one LUT, which forms the reset of that flop, and nothing else.

Out of context this path was never the worst one. Before, and after the flop alone (8859bd8, 196.97
and 195.50 MHz), the limit on both seeds was the read of the 65 x 1024 link FIFO itself:

```
clk-to-q  4.26  4.26 Source u_data_fifo.g_block.u_ram.block_mem.0.0.DOB9
routing   0.81  5.08 Net data_word[9] (60,46) -> (60,47)
setup     0.00  5.08 Source u_framer.sending_TRELLIS_FF_Q_DI_..._TRELLIS_FF_Q_1.M
```

The DP16KD clock-to-out without its output register is 4.26 ns at speed 8, and the word went
straight into the framer's hold register one tile away, so no framer change could lift this. With
REGMODE OUTREG the timing database gives 0.70 ns. A netlist with only that parameter changed
(a timing probe, not functional) reached 215.0 and 223.7 MHz. yosys does not map a read register
into the output register, so `ram_dp2c` now has an OUTPUT_REG option that places the DP16KD
directly. We compared its four blocks with those synth_ecp5 makes for the same 65 x 1024 memory:
every address, data and enable pin matches, and the differences are REGMODE_B, OCEB and the tie-off
of the padding bits. `async_fifo` with OUTPUT_REG keeps the word in the read latch and then in the
output register, each with its own enable. The link data FIFO uses it. The worst path is now the
framer state through the FIFO read enable into the read pointer enables:

```
clk-to-q  0.40  0.40 Source u_framer.state_TRELLIS_FF_Q.Q
setup     0.00  4.70 Source u_data_fifo.g_block.u_ram.g_output_reg.g_block[0].u_bram_CEB_..._TRELLIS_FF_Q.CE
1.29 ns logic, 3.40 ns routing
```

## Video capture

Before, the worst path started at the state register and ran through the raster error terms, the
"no error" test of the EOF and DESC choices and the write choice into `fifo_data` or `abort_tag`
(6 LUT levels, 5.67 ns on seed 1 with 4.19 ns routing). Now the error terms and every word
candidate are registered first, with the FIFO write, ABORT and the fault pulse decided from those
flops a clock later. The state is still in the frame in the clock after a failing one, so that
clock's candidates and checks are dropped (`stale`), except an FS. The STATUS bits `armed` and
`active` are masked in the deciding clock. ABORT and the fault pulse now leave one clock later.
Unless the FIFO is near full, it receives the same words as before, one clock later. This was
reasoned from the code and exercised by the tests below, not compared word by word.

The pipeline alone gave 207.8 and 195.3 MHz. Three carry chains then led in turn, and each was
taken out, in steps that were placed but not committed on their own:

| step | seed 1 | seed 2 | worst path after the step |
|------|--------|--------|---------------------------|
| checks and candidates registered | 207.77 | 195.31 | segment word compare into the slice enable |
| last word of a slice line known a word ahead | 197.67 | 201.61 | fill compare (`pack_fill >= 24`) into the packer |
| fill test from bits 5 to 3 | 211.60 | 197.20 | pixel and line counter compares |
| pixel and line counts run down | 218.96 | 227.38 | slice flag, 5 levels, and the packer shift, 4 levels |

The committed capture (e9002de) is the last row. Its worst path on seed 2:

```
clk-to-q  0.40  0.40 Source pad_de_LUT4_D_Z_TRELLIS_FF_DI.Q
setup     0.00  4.40 Source pack_next_..._TRELLIS_FF_Q.DI
1.12 ns logic, 3.28 ns routing
```

## Host bridge, register file and watchdog

None of them needed a change. The worst clk_usb path runs through the command FIFO's full flag
into its write pointer enable (8 levels, 6.0 to 7.1 ns), on seed 2 from the write port's own peer
reset synchronizer. The worst clk_core path of the bridge is the parser's replay pointer `scan`
into itself (10 levels, 8.5 to 8.9 ns). The register file is limited inside `settings_check` (the
shape and bpp checks, 5.0 to 5.4 ns), and the watchdog by the clk_vid Gray counter into its
synchronizers (3.2 ns).

## Whole device, one diagnostic run

To see whether the reset synchronizer path is gone in context, we placed and routed the netlist
of `make synth` at 8f81041 once, with the flow's device and router arguments, `--placer static
--seed 1 --timing-allow-fail`, and read it with `flow/pnr_report.py --name pnr_diag`. Routing
through timing failures is for diagnosis only, so this run judges nothing. The clk_mem and
clk_core figures belong to units outside this record.

| clock | target | second run (75c1cfb) | this run (8f81041) |
|-------|--------|----------------------|--------------------|
| clk_link | 150.00 | 141.34 | 149.72 |
| clk_vid | 150.00 | 114.97 | 143.47 |
| usb_clk | 60.00 | 125.98 | 134.46 |
| clk_core | 55.00 | 54.76 | 63.26 |
| clk_mem | 133.33 | 72.80 | 62.39 |

The worst clk_link path no longer starts at a reset synchronizer. It runs from the framer state
through the data FIFO's read enable and fetch into the read pointer enables (7 levels, 6.68 ns,
5.02 ns of it routing), 0.01 ns short of 150 MHz. The worst clk_vid path is the capture FIFO's
write pointer into the block RAM write enable (5 levels, 6.97 ns), inside `async_fifo`, not in
capture. The crossing from clk_core to clk_link, the link FIFO pointers, is 12.36 ns against its
bound of 6.67 ns (9.63 ns in the second run), so that known fault remains.

```
Warning: Max frequency for clock              '$glbnet$clk_link': 149.72 MHz (FAIL at 150.01 MHz)
Warning: Max frequency for clock '$glbnet$vid_clk$TRELLIS_IO_IN': 143.47 MHz (FAIL at 150.01 MHz)
RESULT FAIL pnr_diag_crossing__glbnet_clk_core_to__glbnet_clk_link 12.36 ns, bound 6.67 ns
```

## Checks run

At 8f81041:

| check | result |
|-------|--------|
| `make lint`, both views | pass |
| `make unit-lib`, `make unit-lib-selftest` | 27 of 27, 4 of 4, run at 8ea9d30 with the OUTPUT_REG cases below |
| `make unit-bridge` | 67 of 67 |
| 29 CI scenarios of `make tb-short` and the model self-tests | 57 of 57 |
| `make unit-periph` | 34 pass, register file testbench does not build |
| bad-input runs of the link, host and trace testbenches | 9, 12 and 4 cases fail as they should |
| `make mutation`, 4 planted faults | 4 caught |
| `make synth` of the whole design | pass, 94 DP16KD (4 with OUTREG, the link data FIFO) |

`make unit-lib` now also runs the FIFO testbench at 65 x 1024 with OUTPUT_REG, whose level
bound is one word higher, and `make unit-lib-selftest` plants a read latch that keeps its word
after moving it to the output register, which fails two of those cases. Before that was added, we
ran the testbench by hand on copies of `async_fifo` with OUTPUT_REG set at 20 x 1024 and 65 x
1024 (7 of 7 each), and the write-reset mutant failed two cases there. The simulation view of
`ram_dp2c` stands for the DP16KD, and the block itself was only compared pin by pin with the
yosys mapping, not simulated.

tb-short was run with the testbench build at `-j 3` and three scenarios at a time instead of the
target's 15, through the same `run_scenario.py`, and the mutation run with 3 jobs instead of 4.
`make unit-periph` passed in full at 8859bd8, before the merge.

The register file testbench stopped building with the merge of the bridge branch, because its
instance has no `bridge_frame_dropped` signal. The three RTL mutants were therefore checked in
their logs: each fails cases of its own testbench (the link run times out, the host shows a
FAULT_STICKY bit after reset, and six trace cases fail), not only the register file build.

## Not checked

- The whole device was placed once, on seed 1 and through timing failures. Its clk_link and
  clk_vid figures are short of 150 MHz and were not worked on.
- The write port of `async_fifo` still closes through a combinational term that includes its own
  peer reset synchronizer. It is the start of the worst clk_usb path on one seed, with margin.
- The DP16KD output register is assumed to load on OCEB. The read latch is enabled with it as well,
  so the block also works if the output register waits for CEB, but neither was seen in hardware or
  in a vendor simulation model.
- Clock crossings are not constrained. Paths from and to ports, I/O and pad timing are not timed.
- Seeds other than 1 and 2.

## Input delays, link read enable, reset sources and usb_clk

This round works on four items of the half-rate change: input delays on the video and USB pins,
the link FIFO read enable, the source of the clk_link base reset and the usb_clk paths of the
whole device. The RTL is that of e4e4210, and the link reset change of ced7ca1 follows from the
whole-device run.

### Input delays

`io_in_reg` and `io_bidir_reg` now have a `DELAY` parameter. A value from 1 to 127 places a
DELAYG (`DEL_MODE` USER_DEFINED, `DEL_VALUE` = DELAY) between the pad buffer and the input flop,
and 0 leaves it out. The simulation view does not model the delay. Every video pin (43 through
`video_capture`) and every USB input (`usb_rxf_n`, `usb_txe_n` and the eight `usb_data` pins)
takes it from the top-level parameters `VIDEO_IN_DELAY` and `USB_IN_DELAY`, so the I/O budget
sets them in one place.

The Trellis timing data holds no figure for DELAYG, so we assume 25 ps a step and use the largest
setting, 127 steps or 3.175 ns. With the I/O budget figures for a source that launches on the
rising edge:

| input | delay needed (ns) | hold left (ns) | setup left (ns) |
| --- | --- | --- | --- |
| video | 2.71 to 4.10 | 0.47 | 0.93 |
| USB | 2.31 to 10.80 | 0.87 | 7.63 |

For video the lower bound is 3.31 + 0.2 - 0.8 and the upper bound 6.67 + 1.13 - 3.5 - 0.2. For
USB they are 3.31 - 1.0 and 16.67 + 1.13 - 7.0. The step size must be taken from the device
datasheet before these values are trusted, and the video value is only right for a rising-edge
source.

We checked the packing on a small design with two inputs (DELAY 100) and two bidirectional pins
(DELAY 77) on the LFE5U-85F, placed with nextpnr-ecp5 0.11.1 and written with `--textcfg`. Each
delay lands in the IOLOGIC of its pin, next to the input flop, and for the bidirectional pins
beside the output and tristate registers too:

```
Info: IOLOGIC component u_in.g_bit[1].g_delay.u_delay connected to PIO Bel X78/Y0/PIOA
.tile MIB_R1C78:PICT0   word: IOLOGICA.DELAY.DEL_VALUE 1100100
.tile MIB_R1C78:PICT0   enum: IOLOGICA.FF.INREGMODE FF
.tile MIB_R1C79:PICT1   word: IOLOGICB.DELAY.DEL_VALUE 1001101
.tile MIB_R1C79:PICT1   enum: IOLOGICB.OUTREG.OUTREGMODE FF
.tile MIB_R1C79:PICT1   enum: IOLOGICB.TSREG.OUTREGMODE FF
```

### Link FIFO read enable

The framer's `data_pop` was a decode of its state, part counter and hold register, and it fed the
read latch and output register enables of the four link FIFO block RAMs. It is now a flop loaded
with the read of the next state. A yosys proof (`async2sync`, `equiv_make`, `equiv_simple -seq 5`,
`equiv_induct -seq 5`) of the new framer against the old one proves all 111 compared signal bits
equal, `data_pop`, `mark_pop`, `kind` and `word` among them. In the synthesized link netlist the
logic in front of the block RAM pins shrank, and the rest of it is inside `async_fifo`:

| pin | LUT levels before | after | sources after |
| --- | --- | --- | --- |
| CEB | 4 | 3 | FIFO read-side flops, framer `data_pop` flop |
| OCEB | 3 | 2 | FIFO read-side flops, framer `data_pop` flop |

Out of context (`make ooc-periph-link`, seeds 1 and 2 side by side):

| clock | 6020c86, seed 1 | seed 2 | d90d95e, seed 1 | seed 2 | aim |
| --- | --- | --- | --- | --- | --- |
| clk_link | 215.75 | 217.91 | 213.54 | 209.25 | 200 |
| clk_core | 128.19 | 127.94 | 132.49 | 139.59 | 73 |

The link was not limited by this path out of context, so the figure did not rise. Before, the
worst path on seed 1 ran from the framer state into the read pointer enables. Now the worst paths
are inside the FIFOs, on seed 1 the mark FIFO LUT RAM read and on seed 2 a read-side flag through
the block RAM enable logic:

```
clk-to-q  0.40  0.40 Source u_framer.state_TRELLIS_FF_Q.Q                   (6020c86, seed 1)
setup     0.00  4.64 Source u_data_fifo.g_ptr_sync[5].u_rd_ptr.d_..._TRELLIS_FF_Q.CE
clk-to-q  0.40  0.40 Source u_data_fifo.rd_flush_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q   (d90d95e, seed 2)
setup     0.00  4.78 Source u_framer.data_pop_next_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_Q_1.DI
```

### Power-on reset sources

On seed 1 of 08f45dd the power-on reset went through one LUT of `rst_n` and `por_done` at
(47,48) and then 2.55 ns of routing to the clk_link base synchronizer at (66,31):

```
routing  4.52  4.52 Net rst_n$TRELLIS_IO_IN (6,0) -> (47,48)
routing  2.55  7.25 Net rst_n_LUT4_D_Z (47,48) -> (66,31)
Sink u_reset_ctrl.g_domain[3].u_base.chain_TRELLIS_FF_Q.LSR
```

`reset_ctrl` now has six clk_osc flops (`por_hold`), one for each domain base synchronizer and
one for `rst_por_core_n`, preset by `rst_osc_n` and cleared once `por_done` is set. Each drives
the LSR of its synchronizer with no LUT between, as the synthesized `reset_ctrl` shows. yosys
merges flops with equal inputs even when they carry `keep`, so each copy holds its own state
(`por_hold & ~por_done`). The board reset still asserts every domain at once through
`rst_osc_n`, and the release comes one clk_osc cycle later than before. `flow/crossings.py`
classifies by the synchronizer endpoint and needs no change.

### usb_clk

The worst usb_clk path of each seed of 08f45dd ran from the command FIFO in `host_bridge`,
which the placer put near the core at x = 69 to 99, to the USB pin logic at x = 2 to 8 and, on
seeds 2 and 3, back again:

| seed | MHz | path | routing (ns) |
| --- | --- | --- | --- |
| 1 | 81.84 | FIFO level, `rx_room`, `rd_n_next`, `oe_n_next`, `usb_oe_n` IOLOGIC | 9.96 of 12.22 |
| 2 | 76.06 | write port peer reset synchronizer, `wr_full`, `rx_room`, `gap_push`, `rx_push`, `wr_push`, write pointer CE | 11.31 of 13.15 |
| 3 | 68.25 | the same as seed 2 | 12.82 of 14.65 |

```
routing  4.32  7.53 Net u_host_bridge.u_cmd_fifo.wr_en_TRELLIS_FF_CE_Q[2] (98,92) -> (5,85)
routing  2.04 11.01 Net u_host_bridge.u_usb.rd_n_next (2,85) -> (2,52)
routing  0.93 12.12 Net u_host_bridge.u_usb.oe_n_next (2,52) -> (0,50)
```

Every USB pad register was already in its IOLOGIC. The fix puts a usb_clk flop on each leg in
`host_bridge`: the push and its 9-bit word pass one register on the way to the FIFO, and the
room flag is registered from the level. A read strobe then has up to five bytes that the flag has
not yet counted, so reading stops at 10 entries in use instead of 12, with the one entry of spare
kept. Out of context (`make ooc-periph-host`, seeds 1 and 2 side by side):

| clock | 6020c86, seed 1 | seed 2 | e4e4210, seed 1 | seed 2 | aim |
| --- | --- | --- | --- | --- | --- |
| clk_usb | 150.90 | 176.99 | 232.13 | 247.34 | 80 |
| clk_core | 123.14 | 126.94 | 112.01 | 113.20 | 73 |

The worst clk_usb path is now inside the command FIFO, its full compare into its own write
pointer enable (4.04 and 4.31 ns). clk_core was not changed and moves with placement.

### Whole device, seeds 1 and 2

`make synth` and `make pnr-seeds PNR_SEEDS="1 2"` ran on the RTL of e4e4210 with the flow's
options (router2, `--placer static`, the memory-region floorplan, no `--timing-allow-fail`). A
seed 3 started later was stopped in the strict legaliser. We judged both seeds with
`flow/pnr_report.py` and `flow/crossings.py` as `pnr-seeds-judge` does:

| item | 08f45dd, seed 1 | seed 2 | e4e4210, seed 1 | seed 2 |
| --- | --- | --- | --- | --- |
| usb_clk (MHz, target 60) | 81.84 | 76.06 | 132.61 | 124.30 |
| clk_link (MHz, target 150) | 151.03 | 151.24 | 154.97 | **124.92** |
| clk_core (MHz, target 55) | 72.27 | 66.02 | 65.35 | 70.68 |
| clk_mem (MHz, target 133.33) | **86.27** | **90.03** | **86.31** | **80.04** |
| vid_clk (MHz, target 150) | **139.43** | **142.78** | **115.42** | **121.18** |
| clk_osc (MHz, target 25) | 86.93 | 89.32 | 88.39 | 91.40 |
| clk_link base reset synchronizer (ns, bound 6.67) | **7.25** | 5.63 | 0.86 | 1.06 |
| crossing groups over their bound | 1 of 60 | 0 of 60 | 0 of 61 | 0 of 61 |
| hold | no violation | no violation | no violation | no violation |

Every power-on synchronizer now receives its reset 0.85 to 1.09 ns after the clk_osc edge on both
seeds. All 53 delays show up in the routed configuration as `DELAY.DEL_VALUE 1111111`. On seed 2
the worst usb_clk path is the registered room flag, placed by the FIFO, crossing to the pin logic
once. On seed 1 it is the USB domain reset into the new push register (7.54 ns).

```
clk-to-q  0.40  0.40 Source u_host_bridge.u_usb.u_flags.g_bit[1].u_ff_Q_TRELLIS_FF_Q.Q
routing   3.91  4.31 Net u_host_bridge.rx_push_TRELLIS_FF_CE_Q[1] (100,84) -> (2,84)
routing   2.63  7.12 Net u_host_bridge.u_usb.oe_n_next_LUT4_Z_B[1] (2,84) -> (2,50)
setup     0.10  8.05 Source usb_oe_n$tr_io$IOL.TXDATA0
```

clk_mem and vid_clk belong to units outside this record and move with placement. On seed 2
clk_link fell below its target. Its worst path is no longer the framer read enable but the link
reset: the
gearbox reset synchronizer sits by the LVDS pins at (6,19), and its output, gated with
`rst_link_n` in one LUT, runs to the asynchronous resets of the whole FIFO read side:

```
clk-to-q  0.40  0.40 Source u_link_tx.u_gear_reset.chain_TRELLIS_FF_DI.Q
routing   2.79  3.19 Net u_link_tx.u_gear_reset.chain_TRELLIS_FF_DI_Q (6,19) -> (52,9)
routing   4.35  7.72 Net u_link_tx.u_mark_fifo.u_wr_rst_r.chain_TRELLIS_FF_DI_Q[1] (52,9) -> (27,21)
setup     0.29  8.01 Source u_link_tx.u_mark_fifo.rd_data_..._TRELLIS_FF_Q_1.LSR
```

The framer and the two FIFO read sides now take their reset from a synchronizer of their own
(`u_framer_reset`, ced7ca1), fed by the same AND of `rst_link_n` and the gearbox reset. The long
route then ends at two flops, and the synchronizer output can be placed by the link. The framer
leaves reset two clk_link cycles after the lane stage. This change was placed out of context
only:

| clock | d90d95e, seed 1 | seed 2 | ced7ca1, seed 1 | seed 2 | aim |
| --- | --- | --- | --- | --- | --- |
| clk_link | 213.54 | 209.25 | 229.25 | 228.83 | 200 |
| clk_core | 132.49 | 139.59 | 135.61 | 147.34 | 73 |

### Checks run

At e4e4210 with the model and specification changes of 6433c3c and 1a34871, and again where
the last column says so at ced7ca1:

| check | result |
| --- | --- |
| `make lint`, both views | pass |
| `make unit-periph` at ced7ca1 | 51 of 51 |
| 37 CI scenarios of `make tb-short` at ced7ca1 | 37 of 37 |
| `make unit-periph` | 51 of 51, bad-input runs of the link, host, register file and trace testbenches fail 9, 12, 2 and 4 cases as they should |
| `make unit-top` | 7 of 7 |
| `make unit-lib` | 27 of 27 |
| `make unit-bridge` | pass, every case set and both self-tests |
| 37 CI scenarios of `make tb-short` | 37 of 37 |
| `make mutation` | 4 of 4 planted faults caught |
| `make fourstate` | 5 of 5 |
| `make synth` | pass, 53 DELAYG at DEL_VALUE 127, 94 DP16KD, 29,605 TRELLIS_FF |

tb-short was built with `-j 3` (`-j 1` at ced7ca1) and run through `run_scenario.py` with two
or three scenarios at a time instead of the target's 15, and the mutation run used two jobs, to stay within the machine share.
The before figures of the out-of-context tables come from a copy of 6020c86 placed at the same
time as the new RTL.

### Not checked

- The DELAYG step size is assumed (25 ps), and nextpnr does not time the delay. The simulation
  views, the netlist model and the four-state model all leave the delay out, so no test sees it.
- The video delay is right only for a source that launches on the rising edge. A source that
  launches on the falling edge has 0.76 ns of setup without a delay, so for it the parameter must
  be 0.
- The block RAM enables of the link FIFO still pass two or three LUT levels inside `async_fifo`,
  whose read-side flags feed them. Taking them to a flop needs a change of the FIFO read port.
- The link reset change of ced7ca1 was placed out of context only. Whether clk_link meets 150 MHz
  on the whole device again is open, and seed 2 of e4e4210 fails it.
- `make mutation`, `make fourstate`, `make unit-lib` and `make unit-bridge` were not repeated at
  ced7ca1.
- The reply FIFO read (`tx_pop`, `tx_empty`) still crosses from the USB pin logic to the FIFO
  through logic. It was not in the worst paths of any seed.

## Link start decision and block RAM read enable

The whole-device run of de69429 (`make pnr-seeds`, four seeds) missed clk_link on seeds 3 and 4.
On seed 4 the worst path ran through the framer's start decision, from the idle count and lane
phase through the FIFO heads into the state, in 8 LUT levels. On seed 3 the framer `data_pop` flop
went through the FIFO's `advance` and `CEB` logic next to the framer and then 3.09 ns across the die
to a DP16KD. On seed 1 the state ran through `data_pop_next` in 7 levels.

```
routing  2.85  5.46 Net u_link_tx.u_framer.idle_low_..._LUT4_Z_5_C[2] (5,17) -> (4,17)      (seed 4)
setup    0.00  8.18 Source u_link_tx.u_framer.sending_..._TRELLIS_FF_Q.DI
routing  3.09  6.87 Net u_link_tx.u_data_fifo.g_block.u_ram.g_output_reg.g_block[0].u_bram_CEB (6,21) -> (71,22)   (seed 3)
```

We counted LUT levels in front of every flop and block RAM pin of the synthesized netlists, both
the link alone (`synth_ecp5 -nowidelut` as in `make ooc-periph-link`) and the whole device
(`make synth`), with a short script over the netlist JSON that is not in the repository and that
counts a carry chain as one level where it is entered. The whole-device netlist is much deeper than the link alone, because ABC area
recovery lengthens every path that has slack against the deepest logic of the design.

### Changes

- The framer decides a start one clock ahead into a flop (`start`). The decision reads the FIFO
  flags and head mark of the clock before, the idle count of the next clock, and from the lane
  stage whether the next word would be idle and 0x0000 (`idle_next`, `idle_next_low`). Both
  predictions are compared in simulation with what happens in the next clock.
- The data FIFO (`async_fifo` with OUTPUT_REG) enables its read latch in every clock except when
  it holds a word that stays, so `CEB` is a function of four flops instead of the fetch decode.
- Each lane-stage CRC bit is the parity of its own taps of {crc, word}, with an enable and a set
  decoded from `kind`, and it is compared with the loop form in simulation.

A start now waits for a clock in which the framer was already idle with the packet and its mark
present. Over the link testbench (105 packets) the packets are the same word for word, except the
one cut by the core reset, which is cut one word later. 20 of the 106 idle runs changed by two
words, where a mark arrived while the framer waited or a packet followed a dropped one. Packets
that wait whole in the FIFO still follow each other after exactly 4 idle words, which the link
testbench now checks.

### Levels

| logic | link alone, b8b374f | link alone, new | whole device, de69429 | whole device, new |
| --- | --- | --- | --- | --- |
| framer flops | 4 | 4 | 6 | 5 |
| lane stage (CRC, word) | 5 | 5 (one bit) | 7 | 5 |
| data FIFO `CEB` | 4 | 2 | 4 | 3 |
| data FIFO `OCEB` | 3 | 1 | 3 | 2 |
| data FIFO read side | 5 | 5 | 6 (1 endpoint) | 6 (34 endpoints) |

"New" is the RTL of 16f9902. The whole-device columns are the netlist of the de69429 run and
`make synth` of this tree. A third whole-device synthesis, of the new link with the `async_fifo`
of b8b374f, gave 6, 3, 2 and 5 levels for the framer, `CEB`, `OCEB` and the read side, so in the
whole device ABC moves these counts by a level from one netlist to the next, and the `async_fifo`
change alone did not lower `CEB` there.

### Out of context

`make ooc-periph-link` with `OOC_PERIPH_SEEDS="1 2 3"`, seeds side by side, static placer:

| clock | b8b374f, seed 1 | seed 2 | seed 3 | 16f9902, seed 1 | seed 2 | seed 3 | aim |
| --- | --- | --- | --- | --- | --- | --- | --- |
| clk_link | 221.34 | 218.96 | 220.02 | 248.32 | 236.18 | 242.37 | 200 |
| clk_core | 136.13 | 148.10 | 140.57 | 150.17 | 145.18 | 147.99 | 73 |

ced7ca1, the last committed figures, gave 229.25 and 228.83 MHz on seeds 1 and 2. `make
periph-ooc-link` (seeds 1 to 3 in turn, default placer, judged at the plain 150 MHz) gave 227.1,
232.1 and 220.8 MHz at b8b374f and 219.4, 245.5 and 228.4 MHz at 16f9902. The worst clk_link
paths at 16f9902 are 4.0 to 4.2 ns, 2.9 to 3.0 ns of it routing: on seed 1 a framer flop into the
lane word register (4 levels), on seed 2 a CRC bit into another (5 levels), and on seed 3 the mark
FIFO head through the drop read into the mark read pointer enable (4 levels).

### Checks run

At 16f9902, with the changes above in the working tree for the specification only:

| check | result |
| --- | --- |
| `make lint`, both views | pass |
| `make unit-periph` | 64 of 64, the bad-input runs of the link, host, register file and trace testbenches fail as they should |
| `make unit-lib`, `make unit-lib-selftest` | 49 of 49, every planted copy caught |
| 45 CI scenarios of `make tb-short` | 45 of 45, the phase self-tests fail as planted and the planted abort is reported |
| `make mutation` | 4 of 4 planted faults caught, row 1 at its new line 105 |
| `make synth` | pass, 53,589 LUT4, 100 DP16KD |
| `make periph-ooc-link` | 3 of 3 seeds |

tb-short was run through `run_scenario.py` with four scenarios at a time and a testbench built with
`-j 4`, and the mutation run used three jobs, to stay within the machine share.

### Not checked

- The whole device was not placed. Whether clk_link now meets 150 MHz on every seed is open.
- `CEB` is still two LUT levels in the link alone and three in the whole device, not one. A
  single LUT needs a flop that holds "latch and output register both full" and a `CEB` in
  `ram_dp2c` taken from the latch enable alone, or a hierarchy boundary around the enable, so that
  ABC cannot share the fetch nodes.
- In the whole-device netlist the data FIFO read side (read pointer and fetch enables from its own
  flags and `data_pop`) is 6 levels deep at 34 endpoints, where one endpoint was at 6 before.
- The two start prediction checks and the CRC tap check were each seen to stop the link
  testbench once on a planted copy (a wrong idle threshold, an inverted idle phase, one tap
  flipped), by hand. These self-tests are not in a Makefile.
- The intermediate commits were not tested one by one, only the last.
