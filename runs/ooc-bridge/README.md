# Out-of-context placement of the speed bridge

We synthesized `speed_bridge` with yosys (`synth_ecp5 -nowidelut`) and placed and routed it with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context`, with the five clocks given in
`clocks.py` (clk_vid 150 MHz, clk_mem 66.67 MHz, clk_sdram 133.33 MHz, clk_core 55 MHz, clk_osc
25 MHz). `make ooc-bridge` places the current netlist with seeds 1 and 2 side by side (`--placer
static`, one core each) and prints one RESULT line per seed and clock against the out-of-context
targets: clk_vid 200 MHz, clk_mem 89 MHz, clk_core 55 MHz and clk_osc 25 MHz. The targets keep
about a third over the clock rates, because the full device takes that back. Runs 1 to 28 placed
the full-rate memory side (clk_mem 133.33 MHz) and were judged against clk_mem targets of 160, 175
and 177 MHz.

An out-of-context block has no pads, so `flow/io_cells_ooc.sv` replaces the I/O cells with fabric
registers. The DDR cells become two rising-edge registers, and the forwarded clocks are plain
toggles. The run therefore says nothing about the pad timing of the SDRAM interface, which is
budgeted in the specification (section Speed bridge, SDRAM I/O timing).

## Mends and memory reset copies, run 36

Run 36 places the bridge of 7514789: the closed-burst registers of release 1.1, the capture and
watchdog mends and the memory reset copies. The machine ran a CI trial beside it (load about 15 to
30). `clocks.py` still gives clk_vid at 150 MHz, which only weights the placer; the aim stays 200 MHz,
a third over the 151 MHz constraint of the whole device.

| clock | run 35 (52497a6) | run 36 (7514789) | target |
|-------|------------------|------------------|--------|
| clk_vid | 200.64, 189.90 | **175.84**, 208.99 | 200 |
| clk_mem | 112.52, 100.19 | 113.19, 108.20 | 89 |
| clk_core | 159.90, 162.00 | 151.79, 164.69 | 55 |
| clk_osc | 113.80, 114.14 | 106.70, 108.07 | 25 |

The placed block has 14,368 LUT4 and 9,910 flip-flops. `make ooc-bridge` fails on seed 1's clk_vid, on
the path of run 35: from the read-side reset synchronizer of the odd capture FIFO through its flush
flag, the full flag, the push and the CF level adder into the flush register of the write side (5.69
ns, 1.65 ns logic, 4.03 ns routing, seven LUT levels). clk_mem keeps more than its third on both seeds.
On the whole device vid_clk reaches 161.89 to 165.84 MHz against 151 on all four seeds of the same RTL
(`runs/pnr-seeds`).

## Release commit, run 35

Run 35 places the bridge of the release commit 52497a6, which holds the capture write stage and packer
of run 32 together with the DMA and controller changes of runs 33 and 34. The machine was running the
end of the release run beside it (load 5 to 15).

| clock | run 32 (fd70bcd) | run 34 (49a502d) | run 35 (52497a6) | target |
|-------|------------------|------------------|------------------|--------|
| clk_vid | 189.79, 188.93 | 186.95, 182.78 | 200.64, **189.90** | 200 |
| clk_mem | 98.98, 93.91 | 109.95, 110.66 | 112.52, 100.19 | 89 |
| clk_core | 159.03, 156.45 | 168.10, 155.57 | 159.90, 162.00 | 55 |
| clk_osc | 110.50, 118.79 | 106.86, 114.53 | 113.80, 114.14 | 25 |

Synthesis gives 13,266 LUT4 and 9,902 flip-flops. `make ooc-bridge` fails on seed 2's clk_vid. On both
seeds the worst clk_vid path now runs through the capture FIFO's flush flags into its write side (4.98
and 5.27 ns, 1.65 ns of logic), and the packer is no longer in the report. On seed 1 the worst clk_mem
path leaves the capture FIFO block RAM (4.10 ns clock to output) and ends in the DMA head buffer; on
seed 2 it starts at the write-reset synchronizer of the odd capture FIFO (2.38 ns logic, 7.61 ns
routing), and its end carries an autoname name.

```
seed 2 clk_vid  clk-to-q  0.40  0.40  g_capture_fifo[1].u_fifo.u_rd_rst_w.chain_TRELLIS_FF_DI.Q
                setup     0.00  5.27  g_capture_fifo[0].u_fifo.wr_flush_..._TRELLIS_FF_Q.DI
                1.65 ns logic, 3.61 ns routing
seed 1 clk_mem  clk-to-q  4.10  4.10  g_capture_fifo[0].u_fifo.g_block.u_ram.g_latch.block_mem.0.1.DOA14
                setup     0.00  8.89  u_dma.buffer_TRELLIS_FF_Q_16.DI
                5.00 ns logic, 3.89 ns routing
```

## Closed burst in the DMA, runs 33 and 34

On the whole device (seeds 1, 3 and 4 of the pnr-seeds run at de69429) clk_mem missed 66.67 MHz on a
path from the capture FIFO read side through the DMA head decode to the enable of a write-burst
register, with 13 to 15 ns of routing between the video side and the DQ side. The burst registers
that the controller reads were loaded straight from the decode, so a deep enable net spread over
the die. Placing the RTL of b8b374f again gave the run 31 figures exactly, and both seeds showed
ten LUT levels (the cell names come from autoname, so only the ends and the named groups were read):

- seed 1, 9.60 ns (2.19 ns logic): from a flop named after the capture FIFO fetch, through cells
  named after the DMA head and the controller's `ready` and `go_write`, into a DMA register,
- seed 2, 9.68 ns (2.19 ns logic): from a DMA flop enabled by the grant, through cells named after
  the write mask, `take_act` and `take_row`, into a row register of the controller.

Commit 16da14b keeps a closed burst in the gather for one clock and moves it to a ready register in
the next, so the ready registers load from flops on an enable from flops. Commit 801e9b3 registers
the current bank in the controller beside the next rows, and 49a502d keeps the two burst-close
tests of the head decode in flops.

| clock | run 31 (de69429) | run 33 (16da14b) | run 34 (49a502d) | target |
|-------|------------------|------------------|------------------|--------|
| clk_vid | 185.60, 182.52 | 168.38, 187.16 | 186.95, 182.78 | 200 |
| clk_mem | 104.19, 103.28 | 112.49, 109.94 | 109.95, 110.66 | 89 |
| clk_core | 155.67, 164.37 | 155.47, 148.52 | 168.10, 155.57 | 55 |
| clk_osc | 110.53, 112.91 | 115.34, 116.59 | 106.86, 114.53 | 25 |

In run 33 the worst clk_mem path on both seeds (8.89 and 9.10 ns) runs from a capture FIFO block
RAM output through five LUTs of the head buffer shift into a buffer register, 4.10 ns of it the
block RAM clock to output. In run 34 both seeds end in the DMA head itself, so the controller is
off the worst path:

```
seed 1  9.10 ns  2.78 ns logic  flop named after the FIFO fetch, 6 LUTs, a short carry chain, 3 LUTs, DMA register
seed 2  9.04 ns  2.38 ns logic  flop named after the FIFO fetch, 11 LUTs, the same flop group
```

The clk_vid logic is unchanged in these commits, so its spread (168 to 187 MHz) is the placement.

### Failed or not checked

- clk_vid misses 200 MHz on both seeds of runs 33 and 34, as before.
- The head decode still spans nine to eleven LUT levels from the head buffer back to itself. It is
  local to the DMA, but it does not meet a limit of four levels.
- The block RAM output still feeds the head buffer shift through five LUTs. A trial placement of
  the working tree on top of 49a502d (not committed) kept the head kind and pair flags in flops,
  chosen from one candidate per count of words used. It passed unit-bridge, but clk_mem fell to
  107.38 and 103.48 MHz, because the block RAM output then reaches those flags through six and
  seven LUTs (9.31 and 9.66 ns). The FIFO read data has to be registered before that helps.

Runs 33 and 34 were placed from the DMA change alone, without the capture write stage of run 32.
The two were merged afterwards and the merged bridge was not placed alone.

## Capture write stage and packer, run 32

Run 31 left clk_vid limited by capture, and the whole device (pnr-seeds at de69429) showed two
vid_clk paths of its own. On seeds 1 and 4 the capture FIFO push, a LUT of the write request and
the full and closed flags, was placed by the DP16KD at (108,21) because it drives the block RAM
write enable, and the path from the peer reset synchronizer through the push back to the level and
full flops at (117,7) crossed that distance twice (7.0 ns, 5.5 ns of routing). On seed 3 and in both
out-of-context seeds the packer was the limit, from the frame state and the registered vid_de
through the fill compare and the 104-bit shift into `pack_next`.

The capture FIFOs now set the new `WRITE_REG` option of `async_fifo`. The DP16KD takes its write
enable, address and data from a register stage, and the Gray write pointer crosses a clock later,
with the word, so the push drives only flops beside the pointers. The packer keeps its fill one-hot
in eight phase flops and its 56 live bits, so every bit of the next pack and of the word is an
AND-OR of phase and data flops, and the pixel only enables the registers. What reaches the FIFO is
unchanged.

Run 31b places the tree of b8b374f, whose RTL differs from de69429 only in a comment, and gives the
figures of run 31 again. Run 32 places fd70bcd, with the write stage and the packer.

| clock | run 31b (b8b374f) | run 32 (fd70bcd) | target |
|-------|-------------------|------------------|--------|
| clk_vid | 185.60, 182.52 | **189.79, 188.93** | 200 |
| clk_mem | 104.19, 103.28 | 98.98, 93.91 | 89 |
| clk_core | 155.67, 164.37 | 159.03, 156.45 | 55 |
| clk_osc | 110.53, 112.91 | 110.50, 118.79 | 25 |

Synthesis gives 13,488 LUT4 and 9,806 flip-flops against 13,575 and 9,740. The two FIFOs share one
data stage, because both take the same write data.

The packer and the FIFO write side are gone from the clk_vid report. Seed 1 now ends in the CF_PEAK
window, where the sum of the two write levels is formed from the levels as the FIFOs give them, a
subtraction and an addition on carry chains in series (5.27 ns). Seed 2 runs six LUT levels
through the almost-full test and `frame_abort` into the frame control of capture (5.29 ns). Its
ends carry autoname names, so only the `frame_abort` cell in the middle is certain.

```
clk-to-q  0.40  0.40  u_capture.armed_..._TRELLIS_FF_Q_2.Q
logic     0.18  1.28  g_capture_fifo[1].full_..._LUT4_Z.F
logic     0.18  3.17  u_capture.frame_abort_LUT4_Z.F
logic     0.18  5.18  u_capture.armed_TRELLIS_FF_Q_DI_LUT4_D_Z_LUT4_Z.F
setup     0.00  5.29  u_capture.armed_..._TRELLIS_FF_Q.DI
1.48 ns logic, 3.82 ns routing
```

clk_mem lost 5 to 9 MHz with no change on that clock. Its worst paths on both seeds start in the
DMA gather and end on the DMA descriptor slot and the controller write mask, with 2.19 ns of logic
and 7.9 to 8.5 ns of routing, against 7.4 to 7.5 ns in run 31b.

### Failed or not checked

- clk_vid still misses 200 MHz by 10 to 11 MHz. The CF_PEAK sum can take the registered levels of
  the almost-full logic, and the abort decision can be split from the frame state update. Neither
  was tried.
- The full device was not placed with these changes.
- Seeds other than 1 and 2.

## Half-rate memory side, runs 29 and 30

The memory side now runs at 66.67 MHz with DDR cells on the SDRAM pins. The DMA carries two words a
clk_mem cycle, the capture FIFO is an even and an odd FIFO with registered almost-full flags, and
the readout FIFOs hold pixel pairs. Run 29 places the bridge merged with the half-rate controller
(commit 7de146d). clk_mem passes with about 10 MHz to spare, and clk_vid does not.

| clock | run 28 (05d3da5, full rate) | run 29 (7de146d) | run 30 (010ecd2) | run 31 (de69429) | target |
|-------|-----------------------------|------------------|------------------|------------------|--------|
| clk_vid | 170.79, 180.02 | 160.57, 159.31 | **189.18, 185.77** | **185.60, 182.52** | 200 |
| clk_mem | 140.85, 144.95 | 101.40, 99.30 | 104.53, 99.35 | 104.19, 103.28 | 89 (177 for run 28) |
| clk_core | | 157.63, 158.25 | 160.10, 153.26 | 155.67, 164.37 | 55 |
| clk_osc | | 111.69, 116.88 | 118.02, 108.10 | 110.53, 112.91 | 25 |

Run 31 places the integrated RTL of de69429, with the async FIFO's closed flag from one flop, its
two-stage Gray decode and the peer reset copies, and the DMA's local copy of `ready`. The FIFO
changes took the capture FIFO paths out of the worst list, and clk_vid is again limited by capture
itself (seed 1: from the registered vid_de through the packer, 5.38 ns, 1.29 ns of logic and 4.09 ns
of routing). The machine ran the full-size testbench beside it.

Run 30 synthesizes to 13,623 LUT4, 545 CCU2C, 9,631 flip-flops and 12 DP16KD (four for the
capture FIFO pair and eight for the readout FIFOs, against two and four before).

In run 29 the worst clk_vid path on both seeds (6.23 and 6.28 ns) ran from the first-pixel flops
of capture through an adder and a compare (`segment_word + 2 == segment_words`) into
`segment_last`, about ten LUT levels with a carry chain. Commit 010ecd2 counts the words of a slice
line down from a reload value kept in a flop, so `segment_last` takes a compare of a counter with 1.

```
clk-to-q  0.40  0.40  u_capture.pad_de_LUT4_C_Z_TRELLIS_FF_DI.Q
logic     0.18  2.05  u_capture.slice_..._CCU2C_B0_S1_LUT4_Z.F
logic     0.18  4.24  u_capture.slice_..._CCU2C_CIN_COUT_CCU2C_CIN_S1_LUT4_Z.F
logic     0.18  6.11  u_capture.slice_..._S1_LUT4_D_Z_LUT4_D.F
setup     0.00  6.23  u_capture.slice_..._S1_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI.DI
```

An earlier trial placement of the working tree, which was not committed and whose figures were not
kept, had the Gray to binary decode of the capture FIFO's read pointer as the worst clk_vid path.
The running form `bin[i] = bin[i+1] ^ gray[i]` was mapped as a chain of nine LUTs. `async_fifo`
now forms each bit as its own XOR reduction (commit eaa6487), and the decode no longer appears.

In run 30 the worst clk_vid path (5.29 and 5.38 ns) is the pixel packer of capture, from the fill
flops through the shift of the pixel pair into `pack_bits`, five LUT levels with 3.8 to 4.1 ns of
routing. The worst clk_mem path (9.57 and 10.06 ns, 2.2 to 2.4 ns of logic) starts at a flop that
yosys named after the capture FIFO read side and crosses cells named after the slot controller, the
DMA and the controller's write mask. The names come from autoname, so only the ends and the
routing share (about three quarters) were read.

```
clk-to-q  0.40  0.40  u_capture.pad_hs_..._TRELLIS_FF_Q.Q
logic     0.18  1.07  u_capture.pad_hs_..._LUT4_Z.F
logic     0.18  2.94  u_capture.slice_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
logic     0.18  3.90  u_capture.pack_next_..._LUT4_Z_63_D_LUT4_Z_D_LUT4_Z.F
logic     0.18  5.17  u_capture.pack_next_..._LUT4_Z_63.F
setup     0.00  5.29  u_capture.pack_next_..._TRELLIS_FF_Q.DI
```

### Failed or not checked

- clk_vid misses 200 MHz by 11 to 14 MHz on both seeds of run 30. The packer path was read but not
  changed. Precomputing the shifted pixel pair one stage earlier is the next step.
- The pad timing of the SDRAM DDR cells and the video inputs, which needs the placed top level.
- Crossings are not constrained here, and only the worst path of each clock pair was read.
- Seeds other than 1 and 2.

## Registered slot controller, runs 26 to 28

The slot controller now registers its choice of event, with the operands
the table update needs, and writes the slot table from those flops in the
next clock. It chooses nothing in that clock, so an event takes two clocks
and every choice still sees the table left by the event before. The slot
states are one-hot, so every table view is a flop, and `slot_held` and
`readout_active` are registered before their synchronizers. The frame
handoff keeps its meaning. The events keep their priority and are taken
one at a time, and each is seen one clk_mem clock later than before, which
the handoff models already allow. An ABORT is not chosen in the clock a
new one arrives, and a message that arrives in the clock its predecessor
is written now stays pending, where the single-cycle controller cleared it.

The capture FIFO instance sets the new `FULL_REG` option of `async_fifo`,
which forms the full flag for the pointer after this clock against this
clock's peer pointer. The block RAM write enable then waits on one flop
instead of the pointer compare. Every other FIFO keeps the default.

Every run is `make ooc-bridge` on the commit named. Run 25b places the
branch as it stood before this work and is the reference for the steps.

| clock | seeds 1 and 2 before (25b) | seeds 1 and 2 after (best commit) | target |
|-------|----------------------------|-----------------------------------|--------|
| clk_vid | 163.03, 168.89 | 182.32, 187.86 (run 26) | 200 |
| clk_mem | 140.77, 135.41 | 141.52, 152.58 (run 27) | 177 |

Neither fast clock reaches its target on either seed. clk_vid gained about
19 MHz from the FIFO flag. clk_mem gained up to 17 MHz on seed 2 and
almost nothing on seed 1, because the slot controller loop has left the
top of the report and the DMA head is now the limit.

Run 25b, clk_mem, seed 2 (7.39 ns). Slot table through `writing_slot`,
the ABORT arrival and the event choice back into the table.

```
clk-to-q  0.40  0.40  u_slots.eof_owner_..._TRELLIS_FF_DI_Q ... .Q
logic     0.18  1.42  u_dma.writing_slot_LUT4_Z.F
logic     0.18  2.17  u_abort.dst_update_..._LUT4_Z.F
logic     0.18  4.44  u_st_readout.d_LUT4_Z_D_LUT4_Z.F
logic     0.18  6.51  u_slots.eof_owner_..._LUT4_C_Z_LUT4_D.F
setup     0.00  7.39  u_slots.eof_owner_..._TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q_1.DI
```

Run 25b, clk_vid, seed 1 (6.13 ns, 4.66 ns routing). The converted read
pointer of the capture FIFO through the full compare into the write
enable and the write pointer.

```
clk-to-q  0.40  0.40  cf_level_..._TRELLIS_FF_DI.Q
logic     0.18  2.98  cf_level_LUT4_Z_1_C_CCU2C_S1_S0_LUT4_Z_1.F
logic     0.18  3.61  u_capture.fifo_full_LUT4_Z.F
logic     0.18  4.63  u_capture_fifo.g_block.u_ram.wr_en_LUT4_Z.F
logic     0.18  5.55  u_capture_fifo.g_block.u_ram.wr_en_LUT4_D.F
setup     0.00  6.13  u_capture_fifo.g_ptr_sync[3].u_wr_ptr.d_TRELLIS_FF_Q.CE
```

Run 26, clk_mem, seed 1 (7.03 ns). The head word of the DMA (2.4 ns of
routing from `ahead`) through the marker tag compare into the registered
marker verdict. Run 27 offers the marker kind and tag from copies of the
head, which the marker's two clocks at the head make exact.

Run 27, clk_mem, seed 2 (6.55 ns, 4.90 ns routing). From the capture FIFO
read side through the descriptor and data decode of the head into bit 71
of a wide DMA bus, which we read as the shift of the head registers. Run 28 forms both candidates of the head without
`head_used`, which then only selects between them.

Run 28, clk_mem, seed 1 (7.10 ns, 5.62 ns routing). The shift left the top
of the report, but the figure did not move. The worst path starts at a tag
bit of the head word, whose first net alone is 2.4 ns long because the
head drives the 64-bit gather, and runs five LUTs deep into the write side.

```
clk-to-q  0.40  0.40  u_dma.ahead_TRELLIS_FF_Q_61.Q
routing   2.38  2.77  u_dma.ahead[65]
logic     0.18  2.95  u_dma.desc_slot_..._LUT4_Z_6_D_LUT4_Z.F
logic     0.18  4.62  u_dma.u_write_size.start_..._LUT4_Z_1_D_LUT4_Z.F
logic     0.18  6.98  u_dma.u_write_size.start_..._LUT4_B_LUT4_A.F
setup     0.00  7.10  u_dma.u_write_size.start_..._TRELLIS_FF_Q_1.DI
```

On clk_vid the worst paths of runs 27 and 28 lie in capture (the packer
and the raster checks) and in the CF_PEAK window of the bridge, both
outside this work. The clk_vid figures of runs 26 to 28 differ by up to
12 MHz with no change on that clock, which is the seed spread again.

### Checks

- `make unit-bridge` (232 RESULT PASS, no FAIL) on the trees of 1fe826b
  and 05d3da5, run through `run_bridge.py` with one job instead of three.
- `make unit-lib unit-lib-selftest` at af13c6e. The library testbench
  covers the default FIFOs only, so the FULL_REG write side was also run
  through `tb/unit/lib/tb_async_fifo.sv` from a copy under `build/` with the
  option set (20 x 64 and 70 x 512, every case passed), and a copy whose
  flag ignores the push failed six of seven cases.
- `make lint` on the whole tree.
- The three handoff models, which this work does not change, pass with the
  state counts of the specification (rumur with two threads). The planted
  bugs of `make model` were not run.
- The top-level CI scenarios at 2defe1a, through `run_scenario.py` with
  three jobs instead of fifteen: 36 of 37 pass. `ci_reset_mem_capture`
  fails with `sdram part 0: clock 57688: tRAS max exceeded on bank 1`, and
  fails the same way at a946cde, so it is not caused by this work.

### Open

- clk_mem is short of 177 MHz by 24 to 36 MHz on both seeds. The DMA head
  word drives the gather, the tag and slice decode and the marker copies
  from one register, and its first net is 2.2 to 2.4 ns long. A separate
  copy of the slice and tag bits beside their loads is the next step.
- clk_vid is short of 200 MHz by 12 to 29 MHz, with paths in capture and
  in the CF_PEAK window.
- The registered `slot_held` and `readout_active` reach STATUS one clk_mem
  clock later than before.

## Fixed-schedule controller, runs 19 to 25

The burst-length-1 controller stopped at 118 to 127 MHz on clk_mem (run 18 below). It was replaced
by the controller on a fixed schedule of four-clock burst slots (specification, section Speed
bridge, SDRAM controller), which decides every command one clock ahead in a register. Runs 19 to 25
place that design and the DMA changes that came with it. Every run is `make ooc-bridge` on the
commit named, seeds 1 and 2 side by side.

Neither fast clock reaches its target. In the last run (25, commit 5528ed6) clk_mem reaches 134.2
and 137.6 MHz (seeds 1 and 2) against 177 MHz, up from 117.4 and 123.1 MHz in the first run of the
new controller and from 118.5 and 126.5 MHz in run 18. clk_vid reaches 146.9 and 147.8 MHz against
200 MHz. clk_core and clk_osc pass with a wide margin.

```
RESULT FAIL ooc_bridge:seed1:clk_vid 146.86 MHz below 200
RESULT FAIL ooc_bridge:seed1:clk_mem 134.23 MHz below 177
RESULT PASS ooc_bridge:seed1:clk_core 178.76 MHz
RESULT PASS ooc_bridge:seed1:clk_osc 117.56 MHz
RESULT FAIL ooc_bridge:seed2:clk_vid 147.80 MHz below 200
RESULT FAIL ooc_bridge:seed2:clk_mem 137.61 MHz below 177
RESULT PASS ooc_bridge:seed2:clk_core 188.64 MHz
RESULT PASS ooc_bridge:seed2:clk_osc 122.87 MHz
```

### What limits clk_mem now

Out of context on its own (`sdram_ctrl` as the top, seed 1, `--freq 177`, a diagnostic synthesis
under `build/` that is not a make target), the controller reaches 239.8 MHz at a605ae9, so its own
decision paths are no longer the limit. `frame_dma` alone, placed the same way, reached 161.2 MHz
on the working tree of run 20 and 164.1 to 176.4 MHz over the following steps (174.2 MHz at
4acf765). Its worst path there is the head buffer of the capture FIFO: the pop, drop or marker take
of the head word and the shift of the two head registers.

In the whole bridge the worst clk_mem paths of runs 22 to 25 run from the slot controller's slot
table or from mem_ready through its event choice (`marker_take`, `eof_owner`, `writing_slot`,
`slot_held`, the abort handshake) back into the slot table, nine LUT levels with about 5.6 ns of
routing. The slot controller is unchanged by this work. The DMA steps of runs 21 to 25 took the
DMA side of these paths to one register stage wherever the slot controller's signals are not
needed in the same clock: the EOF verdict, the descriptor tag match, the readout start, the loss
of ownership and the pop of a taken marker.

### Steps

| run | commit | change | seed | clk_vid | clk_mem | clk_core | clk_osc |
|-----|--------|--------|------|---------|---------|----------|---------|
| 19 | 24e522e | fixed-schedule controller and burst DMA, first cut | 1 | 138.52 | 117.36 | 191.50 | 122.13 |
| 19 | | | 2 | 149.32 | 123.11 | 194.55 | 117.99 |
| 20 | between 24e522e and a605ae9 | ACTIVE picked a clock earlier, next rows registered, marker offer registered | 1 | 130.60 | 138.24 | 190.37 | 112.75 |
| 20 | | | 2 | 118.88 | 124.52 | 182.62 | 112.17 |
| 21 | 99c56e5 | push off the grant, unpacker ends in flops, count check in two stages, line sizes in registers | 1 | 129.43 | 137.04 | 181.13 | 116.63 |
| 21 | | | 2 | 136.50 | 124.64 | 162.31 | 110.07 |
| 22 | 4acf765 | end tests against last-less-2 registers | 1 | 136.86 | 134.19 | 162.81 | 116.73 |
| 22 | | | 2 | 144.47 | 137.91 | 197.82 | 108.20 |
| 23 | 0965574 without its REFRESH_FIRST line | EOF verdict, descriptor match and readout start registered | 1 | 132.42 | 129.27 | 165.56 | 115.62 |
| 23 | | | 2 | 133.24 | 145.20 | 145.60 | 109.03 |
| 24 | 9f1fdb8 | loss of ownership from the registered ownership | 1 | 137.93 | 113.38 | 179.89 | 117.45 |
| 24 | | | 2 | 121.49 | 130.31 | 177.53 | 113.56 |
| 25 | 5528ed6 | a taken marker leaves the head a clock later | 1 | 146.86 | 134.23 | 178.76 | 117.56 |
| 25 | | | 2 | 147.80 | 137.61 | 188.64 | 122.87 |
| 25b | a946cde | run 25 design with the later capture, link FIFO and status work, starting point of runs 26 on | 1 | 163.03 | 140.77 | 177.68 | 123.26 |
| 25b | | | 2 | 168.89 | 135.41 | 183.72 | 119.03 |
| 26 | af13c6e | slot controller event choice registered, one-hot slot states, capture FIFO full flag registered | 1 | 182.32 | 142.19 | 178.06 | 107.74 |
| 26 | | | 2 | 187.86 | 143.82 | 183.89 | 107.92 |
| 27 | 1fe826b | marker kind and tag offered from registers | 1 | 174.95 | 141.52 | 204.83 | 121.40 |
| 27 | | | 2 | 180.73 | 152.58 | 178.32 | 116.95 |
| 28 | 05d3da5 | head buffer shift with head_used as the last select | 1 | 170.79 | 140.85 | 179.86 | 116.04 |
| 28 | | | 2 | 180.02 | 144.95 | 175.72 | 114.01 |

Run 20 was placed from the working tree between the two commits and is kept for its critical
paths only. The spread between the seeds of one netlist (up to 16 MHz on clk_mem in run 23) is
again as large as any single step.

Run 19, clk_mem, seed 2 (8.12 ns). The path ran from a DMA register through the controller's
decision of the column command into the one shared bank register of all decisions. Run 20 split
that register by command and picked the ACTIVE at clock 3 of the slot before.

```
clk-to-q  0.40  0.40  u_dma.marker_take_..._TRELLIS_FF_CE.Q
logic     0.18  1.47  u_sdram.code_cmd_..._LUT4_A.F
logic     0.18  2.42  u_sdram.go_write_..._LUT4_Z_1.F
logic     0.18  5.58  u_sdram.go_write_..._LUT4_D.F
logic     0.18  6.48  u_sdram.read_keep_..._LUT4_Z.F
logic     0.18  8.01  u_sdram.go_bank_TRELLIS_FF_Q_DI_LUT4_Z.F
setup     0.00  8.12  u_sdram.go_bank_TRELLIS_FF_Q_1.DI
```

Run 21, clk_mem, seed 2 (8.02 ns, 2.66 ns logic). An adder and a rippled compare of the unpacker's
frame end, eleven levels. Run 22 compares the counters with registered last-less-2 values.

```
clk-to-q  0.40  0.40  u_dma.line_first_..._TRELLIS_FF_Q.Q
logic     0.35  1.66  u_dma.line_first_..._CCU2C_COUT$CCU2_COMB0.FCO
logic     0.18  2.98  u_dma.line_first_..._S0_LUT4_Z.F
logic     0.18  7.91  u_dma.line_first_..._LUT4_Z_2.F
setup     0.00  8.02  u_dma.line_first_..._TRELLIS_FF_Q.DI
```

Run 23, clk_mem, seed 1 (7.74 ns). Slot table to slot table through the event choice and the
abort handshake, with the DMA's ownership test on the way. Run 24 took the ownership test off it.

```
clk-to-q  0.40  0.40  u_st_slot1.d_..._TRELLIS_FF_Q.Q
logic     0.18  1.29  u_dma.writing_slot_LUT4_Z.F
logic     0.18  2.35  u_abort.dst_update_..._LUT4_Z.F
logic     0.18  5.16  u_st_slot1.d_LUT4_B_D_LUT4_Z.F
logic     0.18  7.62  u_st_slot1.d_LUT4_B_Z_LUT4_D_Z_LUT4_D.F
setup     0.00  7.74  u_st_slot1.d_..._TRELLIS_FF_DI.DI
```

Run 25, clk_mem, seed 2 (7.27 ns). From mem_ready through the marker take and the EOF owner test
of the slot controller. The cell names of the last stage point at the DMA, but the nets on the path
are the slot controller's.

```
clk-to-q  0.40  0.40  u_sdram.ready_TRELLIS_FF_Q.Q
routing   1.41  1.81  mem_ready
logic     0.18  1.99  u_dma.marker_take_..._LUT4_Z.F
logic     0.18  3.19  u_dma.marker_take_..._LUT4_C_1.F
logic     0.18  4.23  u_slots.eof_owner_..._LUT4_Z.F
logic     0.18  6.32  u_slots.eof_owner_..._LUT4_Z.F
logic     0.18  7.15  u_dma.desc_slot_..._LUT4.F
setup     0.00  7.27  u_dma.desc_slot_..._TRELLIS_FF.DI
```

### Open

- clk_mem is short of 177 MHz on every run. The remaining paths need the slot controller's event
  choice to be registered, which is outside this work.
- clk_vid is far short of 200 MHz. Its paths are in capture and in the capture FIFO, unchanged here.
- Utilisation rose from 5,552 LUT4 to 6,808 LUT4, 476 CCU2C and 7,462 flip-flops (synthesis log
  of run 25), mostly the eight-word stores and the burst registers of the DMA.
- Pad timing, the clock crossings and other seeds are not checked, as for runs 1 to 18 (see Not
  checked below). The added transit stage towards bank 6 only shows its worth in the placed top
  level.

## Burst-length-1 controller, runs 1 to 18

Neither fast clock reaches its target, and neither reaches its plain clock rate. In the last
run (18) clk_mem reaches 118 and 127 MHz (seeds 1 and 2) against 160 MHz, up from 102 and
109 MHz at the start of this series (run 8), and clk_vid reaches 122 and 132 MHz against
175 MHz. clk_core and clk_osc pass with a wide margin.

On clk_vid the worst path now lies inside `async_fifo` of the wrapper library, where the
synchronized Gray pointer is turned into a binary one by a serial chain of XOR LUTs before the full
compare. The same path inside the four readout FIFOs limited clk_mem in runs 15 and 17 (8.2 to
8.9 ns) and stays close behind the bridge's own paths in run 18. With a copy of the FIFO that
registers the converted pointer (run 18x, not committed, see below) the same bridge reaches 142
and 139 MHz on clk_vid and 118 and 131 MHz on clk_mem, and every worst path is then the bridge's
own.

Runs 1 to 7 used the default placer and seed 1 only. From run 8 on every run uses
`--placer static` with seeds 1 and 2 on the same netlist. Run 7 was synthesized with the
registered-flag async_fifo that the library carried for a few minutes, and run 8 with the
library's current one, so the two differ in the FIFO as well as in the placer.

| run | change | seed | clk_vid (150) | clk_mem (133.33) | clk_core (55) | clk_osc (25) |
|-----|--------|------|---------------|------------------|---------------|--------------|
| 1 | first cut | 1 | 111.10 | 78.05 | 172.92 | 97.59 |
| 2 | capture FIFO head registered in the DMA, line-complete and FIFO-full registered in capture | 1 | 116.69 | 84.19 | 152.81 | 113.40 |
| 3 | two-entry head buffer ahead of the decode, raster events registered | 1 | 125.31 | 83.48 | 167.79 | 109.43 |
| 4 | end of a slice stream kept in a flop | 1 | 106.89 | 89.78 | 180.96 | 112.55 |
| 5 | SDRAM command choice over two clocks, two-word ring unpackers | 1 | 128.34 | 103.95 | 171.53 | 113.58 |
| 6 | three-word slice queues with three credits, for the readout rate | 1 | 126.58 | 102.73 | 161.45 | 119.75 |
| 7 | DMA push from last clock's slot ownership and slot-end flags | 1 | 136.00 | 109.41 | 164.50 | 116.47 |
| 8 | run 7 design, static placer | 1 | 134.50 | 102.26 | 181.19 | 122.01 |
| 8 | | 2 | 125.80 | 108.52 | 189.61 | 118.57 |
| 9 | one-hot command choice, address and code formed a clock later, pin stage per side, DQ return register | 1 | 129.57 | 97.07 | 176.52 | 120.54 |
| 9 | | 2 | 132.22 | 107.72 | 177.18 | 118.95 |
| 10 | last-word and queue-full flags of the slice reads registered, FIFO fullness registered | 1 | 128.97 | 104.92 | 181.46 | 116.96 |
| 10 | | 2 | 133.21 | 111.72 | 172.71 | 107.31 |
| 11 | candidates registered with the last command's exclusions applied | 1 | 123.55 | 103.69 | 161.81 | 114.60 |
| 11 | | 2 | 132.89 | 107.14 | 173.52 | 117.22 |
| 12 | round robin as a table instead of shifts and a subtraction | 1 | 133.07 | 117.81 | 183.25 | 116.04 |
| 12 | | 2 | 124.60 | 106.42 | 179.05 | 126.74 |
| 13 | EOF count check registered, free flag and bank candidates registered, live read request out of the pick | 1 | 123.41 | 117.73 | 196.27 | 120.32 |
| 13 | | 2 | 123.55 | 113.13 | 185.46 | 113.61 |
| 13 | | 3 | 130.92 | 106.15 | 175.62 | 110.78 |
| 14 | slot controller's busy term written flat | 1 | 126.17 | 120.06 | 179.37 | 116.78 |
| 14 | | 2 | 125.09 | 125.27 | 160.88 | 122.56 |
| 15 | any-read and write-head candidates registered, write head barred after any bank command | 1 | 136.07 | 122.12 | 170.97 | 112.37 |
| 15 | | 2 | 141.10 | 116.39 | 190.29 | 111.31 |
| 16 | frame_dropped port, taken back out (see below) | 1 | 132.59 | 119.96 | 174.49 | 118.53 |
| 16 | | 2 | 129.92 | 120.12 | 182.48 | 123.06 |
| 17 | capture's armed and active registered before they cross | 1 | 130.75 | 123.09 | 183.92 | 116.21 |
| 17 | | 2 | 115.90 | 112.61 | 179.99 | 117.72 |
| 18 | readout FIFO level registered before the compare | 1 | 121.61 | 118.47 | 148.08 | 111.94 |
| 18 | | 2 | 132.12 | 126.50 | 163.11 | 108.17 |

Figures are the final "Max frequency" lines of each log, in MHz. Run 13 was also placed with
`clocks.py` raised to clk_vid 200 MHz and clk_mem 177 MHz. Both seeds gave exactly the same figures
as with the plain rates, so the static placer does not trade anything against the constraint here,
and `clocks.py` stays at the plain rates. The spread between seeds of one netlist (up to 15 MHz on
clk_vid in run 17) is as large as most single steps, so a step is judged on both seeds.

Run 16 added the frame_dropped output. It passed the unit testbench (73 cases), but the whole-tree
lint failed because the top level does not connect the new port yet, so it was taken out again.

### Library FIFO variants

These runs replace `rtl/lib/async_fifo.sv` with a modified copy under `build/`, to see what the
bridge would reach with a faster FIFO. Nothing of them is committed.

| run | bridge | FIFO copy | seed | clk_vid | clk_mem |
|-----|--------|-----------|------|---------|---------|
| 14x | run 14 | registered full and not-empty flags (the short-lived library version) | 1 | 136.82 | 119.39 |
| 14x | | | 2 | 141.56 | 120.70 |
| 14x2 | run 14 | as 14x, Gray to binary as one XOR reduction per bit | 1 | 147.21 | 122.85 |
| 14x2 | | | 2 | 136.61 | 121.83 |
| 16x2 | run 16 | as 14x2 | 1 | 133.14 | 117.99 |
| 16x2 | | | 2 | 133.08 | 126.23 |
| 17x3 | run 17 | current library, converted peer pointers registered | 1 | 132.03 | 129.35 |
| 17x3 | | | 2 | 131.23 | 134.59 |
| 18x | run 18 | as 17x3 | 1 | 142.47 | 118.41 |
| 18x | | | 2 | 139.02 | 131.37 |

Writing the conversion as a reduction per bit did not help, because ABC rebuilt the shared
chain. Registering the converted pointer did. The unit testbench passes all 65 simulation cases
with the registered-flag copy (on the design of run 10) and with the registered-pointer copy (on
the design of run 17), so the bridge tolerates the extra clock of pointer latency.

### What changed

The SDRAM choice was the limit in run 7 (11 LUT levels into the `sd_a` register, 74 % routing).
The choice is now one-hot. The grants and the bank state follow it directly, and the command code
and the address are formed in the next clock from the registered choice and a copy of every
request address. Each side of the die then has its own fabric register ahead of the I/O cells
(command and address for bank 6, DQ data, output enable and CKE for banks 2 and 3), and read data
passes one fabric register after the DQ input registers. READ_LATENCY keeps its meaning (I/O
command register to DQ input register, 4 at 117 degrees), and a READ reaches the DMA
READ_LATENCY + 3 clocks after the choice. The candidates are registered with the exclusions of
the command chosen in the same clock already applied, so the pick looks only at flops.

Elsewhere:

- the DMA keeps its last-word and queue-full flags in flops,
- a marker waits one clock at the capture FIFO head, so the EOF count check comes from a register,
- the slot controller's busy term no longer waits on its event priority chain,
- the readout FIFOs and the capture FIFO are seen through registered levels (full at 506 and 500 words).

`make unit-bridge` passed all 67 cases after every committed step (73 with frame_dropped), and
`make lint` passed on the whole tree after every step except the frame_dropped one, which was
committed before its lint result was read and taken out in the next commit.

### Critical paths

Run 18, clk_vid, seed 1 (8.22 ns, 2.40 ns logic, 5.83 ns routing). The path lies inside
`async_fifo` of the capture FIFO: the synchronized read pointer, the Gray to binary chain, the full
compare and the push into the block RAM write port.

```
clk-to-q  0.40  0.40  u_capture_fifo.g_ptr_sync[9].u_rd_ptr.chain_TRELLIS_FF_DI.Q
logic     0.18  1.39  u_capture_fifo.g_ptr_sync[5].u_rd_ptr.chain_TRELLIS_FF_DI_Q_LUT4_Z.F
logic     0.18  3.33  u_capture_fifo.g_ptr_sync[0].u_rd_ptr.chain_TRELLIS_FF_DI_Q_LUT4_Z.F
logic     0.18  5.05  u_capture.fifo_level_LUT4_Z_3_D_CCU2C_S1_CIN_CCU2C_COUT$CCU2_COMB0.F
logic     0.18  6.49  u_capture.fifo_full_LUT4_Z.F
logic     0.18  7.33  u_capture_fifo.g_block.u_ram.wr_en_LUT4_Z.F
setup     0.20  8.22  u_capture_fifo.g_block.u_ram.block_mem.0.1.ADA3
```

Run 18, clk_mem, seed 1 (8.44 ns, 2.19 ns logic, 6.25 ns routing). The path runs through the SDRAM
pick into the ACTIVE it implies and the exclusions applied to the next candidates. In seed 2 the
worst path (7.91 ns) is the slot controller's event choice into `marker_take`.

```
clk-to-q  0.40  0.40  u_sdram.ready_LUT4_A_1_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI.Q
logic     0.18  3.96  u_sdram.bank_active_LUT4_Z_B_LUT4_C_Z_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_...
logic     0.18  4.97  u_sdram.sel_read_act_LUT4_Z.F
logic     0.18  6.53  u_sdram.issue_active_LUT4_Z.F
logic     0.18  7.09  u_sdram.issue_pre_LUT4_D.F
setup     0.00  8.44  u_sdram.issue_pre_LUT4_D_1_Z_TRELLIS_FF_DI_Q_..._TRELLIS_FF_Q.DI
```

With the FIFO copy of run 18x the worst clk_vid path runs from the raster edge flops of capture
through the error terms and the FIFO write choice into the abort tag and state (about 10 LUT
levels). The worst clk_mem paths run through the SDRAM pick and the exclusions it applies to the
next candidates (9 levels), or through the slot controller's event choice into `marker_take` and
the slot table (7 levels with long routes). LUT names after ABC mapping are not reliable, so the
unit is read from the ends of the path and the cells around them.

### Not checked

- Pad timing of the SDRAM interface and the video bus, which needs the placed top level. Whether
  the pin stages remove the long routes between the two SDRAM pin sides seen in the whole-design
  run is not known until the top level is placed again.
- Clock-domain crossings are not constrained here. nextpnr lists only the worst path of each clock
  pair, and each of those ends in a synchronizer chain, a reset synchronizer or the held data of a
  handshake register. The other crossing paths were not listed or checked.
- Seeds other than 1 and 2 (3 for run 13), and the default placer after run 7.
