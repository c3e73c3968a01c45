# swingbridge-dsc

Compression subsystem of a display encoder, built as a pre-silicon prototype on a Lattice
LFE5U-85F-8BG381. It captures 3840x2160 video at 30 frames/s, stores one frame in three in four SDR
SDRAMs, codes it in four slices with the DSC 1.2 coding structure (10-bit 4:2:2 or native 4:2:0, 8 or
6 bits per pixel) and sends the stream over a four-lane LVDS link. The C++ model in `model/` defines
every bit of the stream, and the RTL matches it bit for bit in simulation. The RTL is SystemVerilog written the way
an ASIC team writes it: every memory, clock source and I/O register goes through a wrapper in
`rtl/lib`, and clock enables replace gated clocks.

## Documents

| document | contents |
| --- | --- |
| `doc/specification.rst` | data path, rates, coding, every unit, clocks, resets, crossings, verification plan |
| `doc/interface.rst` | frame descriptor, register map, host command framing, output link format, exchange files |
| `doc/pins.rst` | pin and bank plan |
| `doc/floorplan.rst` | floorplan regions, their reasons and the region sets that did not place |
| `doc/design_review.rst` | review findings with the fix and the test that covers each |
| `runs/` | one record for each run that decided something |

## Building and testing

The machine needs yosys (with read_slang), nextpnr-ecp5, ecppack, Verilator 5, Icarus, g++ and
Python 3. `.ci/run` installs the Debian packages it uses and then calls the test command.

| command | what it does | time |
| --- | --- | --- |
| `make test` | the CI suite: lint, pin check, wrapper, unit and model tests, the top-level testbench on short frames, planted faults, flow self-tests, synthesis, place and route, pack | 25 to 30 min |
| `make full` | full-size runs outside CI (model on every full-size case, the 30 full frames through the top level, long unit runs, Murphi models, coverage, netlist and four-state runs, timing on four seeds, pack) | hours |
| `make pnr-seeds` | place and route on seeds 1 to 4 side by side with the floorplan, judged on clocks, hold and every crossing | about 45 min after synthesis |
| `make ooc-core`, `make ooc-bridge`, `make ooc-sdram`, `make ooc-periph`, `make ooc-encoder`, `make ooc-mux`, `make ooc-former` | units placed and routed alone against targets a third above their clocks | 10 to 30 min |
| `make model` | the Murphi models of the frame-buffer handoff | about 3 min |
| `make refmodel` | builds `build/model/sbdsc` | |
| `make tb-short`, `make tb-full` | top-level testbench, CI scenarios or the 30 full frames side by side (`TB_FULL_JOBS`, default 14), with `runs/tb-full/summary.md` written from the logs | tb-full about 1 to 2 h |
| `make synth`, `make pnr`, `make pack` | the implementation flow | |

`make test` ends with a line `N passed, N failed`. Every check prints one `RESULT PASS` or `RESULT FAIL`
line per case, and a check that cannot run counts as failed.

`build/` is the output folder. It can be a symlink to a cache folder, and every result in it is rebuilt
from committed files by the make targets above.

## Status

Figures below name the run that made them. The records are in `runs/`, each with its commit. The
design figures are those of commit 08f45dd unless a row names another.

### Requirements

| requirement | state | evidence |
| --- | --- | --- |
| bit-exact to the model on gradients, noise, text, flat fields and slice-edge stress, both chroma formats, 8 and 6 bpp | met in simulation | `make test` (933 passed, 0 failed at 08f45dd: 33 model cases through the encoder and the core, 37 top-level scenarios); `runs/tb-full` (four 3840x2160 frames through the top level, bit-exact at 08f45dd) |
| image quality from the model only | met | `runs/model-full/summary.md`, 28 full-size cases |
| peak balance FIFO and encoder buffer fill against capacity on worst-case frames | met | model: balance 2,792 of 6,144 bits (bound 4,278), rate buffer 3,246 of 4,373 bits; RTL: balance 2,815 bits, encoder buffer 282 of 2,048 words (`runs/model-full`, `doc/spec/mux.rst`) |
| capture FIFO peak against capacity | met in simulation | CF_PEAK 24 of 512 words on the 150 MHz reduced-blanking full frame (`runs/tb-full`) |
| loss of the source clock recovers without a reset | met in simulation | `ci_clock_stop`, `ci_vid_297mhz`, `ci_extra_lines`; the netlist smoke run of `ci_clock_stop` |
| trace on and trace off give identical output | met in simulation | `ci_trace`, and `full_4k_text_422_8bpp_trace` at full size (trace triggered mid-frame, link output equal to the model's) |
| readout 220 Mpixel/s, output 1.76 Gb/s at 8 bpp | met in simulation | `runs/tb-full`: readout 37.64 ms (220.3 Mpixel/s), link payload 1.761 Gb/s at 8 bpp and 1.321 Gb/s at 6 bpp |
| core closed at 55 MHz, every clock met | **not met** | clk_core meets 55 MHz on every finished seed (66.0 to 72.3 MHz); clk_mem, vid_clk and clk_link do not (Timing below) |
| about 45,000 LUTs, 130 block RAMs, 8 multipliers | over on LUTs | 43,718 LUT4 and 7,211 CCU2C (58,140 LUT4 in all), 29,584 FF, 94 DP16KD, 3 MULT18X18D (synthesis at 08f45dd) |
| every port has its pin and I/O standard | met | `make pincheck` against the device database, 163 port bits on 168 balls (`doc/pins.rst`) |
| protocol of the frame-buffer handoff model-checked | met | `make model`: three Murphi models pass, ten planted protocol bugs caught (3 of 3 pass and 10 of 10 planted bugs caught at 08f45dd) |

### Units

The out-of-context runs use `--placer static` and two seeds side by side, and aim a third above the
unit's clock, because the full device takes margin back.

| unit | alone, seeds 1 and 2 (MHz) | target | state | record |
| --- | --- | --- | --- | --- |
| compression core (four slice encoders, two group formers and muxes, interleaver, packer) | clk_core 78.01, 79.61 | 73 | met | `runs/ooc-core` (647e8f8) |
| speed bridge, memory side | clk_mem 140.85, 144.95 (best 141.52, 152.58 in run 27) | 177 | **not met** | `runs/ooc-bridge` runs 19 to 28 (05d3da5) |
| speed bridge, capture side | clk_vid 170.79, 180.02 in the whole bridge (best 182.32, 187.86) | 200 | **not met** | `runs/ooc-bridge` |
| SDRAM controller alone | clk_mem 239.8 (seed 1) | 177 | met | `runs/ooc-bridge` (a605ae9) |
| video capture alone | clk_vid 218.96, 227.38 | 200 | met | `runs/ooc-periph` (8f81041) |
| clock watchdog, clk_vid side | 307.50, 312.89 | 200 | met | `runs/ooc-periph` |
| link transmitter | clk_link 212.90, 207.08 | 200 | met | `runs/ooc-periph` (8f81041) |
| host bridge | clk_usb 141.50, 167.64; clk_core 112.76, 118.08 | 80, 73 | met | `runs/ooc-periph` |
| register file | clk_core 183.79, 197.75 | 73 | met | `runs/ooc-periph` |
| trace capture | not placed alone | | open | `doc/spec/trace.rst` |

The slice encoder, group former and mux records (`runs/ooc-slice-encoder`, `runs/ooc-substream-mux`)
describe the RTL before the core was pipelined for 73 MHz and were not run again.

### Timing

`make pnr-seeds` placed and routed commit 08f45dd on seeds 1 to 4 side by side with the memory-region
floorplan (`runs/pnr-seeds`). clk_core, clk_link, usb_clk and clk_osc meet their targets on every finished seed; clk_mem and vid_clk fail on all of them, so `make pnr-seeds` fails with 0 of 4 seeds passing. Seed 4 stalled in the placer's legalisation for about 35 minutes and was stopped by hand.

| clock | target MHz | seed 1 | seed 2 | seed 3 | second run (75c1cfb, seed 1) |
| --- | --- | --- | --- | --- | --- |
| clk_core | 55.00 | 72.27 | 66.02 | 73.82 | 54.76 |
| clk_mem | 133.33 | **86.27** | **90.03** | **89.98** | 72.80 |
| vid_clk | 150.00 | **139.43** | **142.78** | **112.45** | 114.97 |
| clk_link | 150.00 | 151.03 | 151.24 | 157.53 | 141.34 |
| usb_clk | 60.00 | 81.84 | 76.06 | 68.25 | 125.98 |
| clk_osc | 25.00 | 86.93 | 89.32 | 86.57 | 80.80 |
| hold violations | | none | none | none | not checked |
| crossing groups over their bound | | 1 of 60 | 0 of 60 | 0 of 60 | 1 of 18 clock pairs |

Every Gray pointer bit and pointer skew is within its bound on all three seeds (closest to its bound a Gray bit at 2.58 ns of 6.67 and a pointer skew at 1.76 ns of 7.50, both on seed 2). On seed 1 the power-on reset reaches the clk_link base reset synchronizer in 7.25 ns, over one clk_link period, and that seed fails the crossing check.

Hold is checked from nextpnr's own analysis, which leaves clock skew on the global nets out. The I/O
timing of each external interface is a budget in the specification (section I/O timing), from assumed
pad and board figures. It finds the video and USB input hold short by 2.7 and 2.3 ns if the far part
launches on the rising edge, and 0.16 ns of SDRAM command setup.

### Checks

| check | result | where |
| --- | --- | --- |
| `make test` (CI) | 933 passed, 0 failed at b19c972 in 26 minutes, at d7c49fd in 27 and at 08f45dd in 29, each from a fresh clone | `runs/ci` |
| Murphi models (`make model`) | 3 of 3 pass and 10 of 10 planted bugs caught at 08f45dd | `doc/spec/handoff.rst` |
| model, full size | 28 of 28 round trips bit-exact | `runs/model-full` (8f20945) |
| top level, full size | 4 of 4 bit-exact at 08f45dd, with the trace triggering mid-frame in the fourth | `runs/tb-full` |
| compression core, full size | tests A and B 28 of 28 each; slice encoder 21 of 28 cases finished, all passing | `runs/ooc-core` (647e8f8) |
| bridge unit bench, full set | 485 of 485 at c52739f | `doc/spec/bridge.rst`, Verification |
| smoke scenarios on the synthesized netlist | `ci_last_packet` and `ci_clock_stop` pass at d7c49fd and at f1f8e41; the self-test fails on its planted lane fault (f1f8e41) | `runs/netlist-smoke` |
| four-state run from reset | 5 of 5 pass at 938d622 | `runs/fourstate` |
| line coverage of the RTL over the CI scenarios | 98.5 % (2,930 of 2,975 lines, SIMULATION-only lines excluded) with 37 of 37 scenarios passing, at d7c49fd | `runs/coverage` |
| crossings and hold on four seeds | hold clean on seeds 1 to 3; crossings clean on seeds 2 and 3, one reset synchronizer over its bound on seed 1; seed 4 stopped in legalisation (08f45dd) | `runs/pnr-seeds` |

## Known issues

Each item is open. Work may land with them, and the release waits on the first four.

1. **clk_mem does not close on the whole device.** On the three finished seeds it reaches 86.27 to 90.03 MHz against 133.33 (`runs/pnr-seeds`, 08f45dd). Three changes were made, each for a
   cause read in the reports: the SDRAM controller was rebuilt on a fixed schedule (alone 239.8 MHz),
   the slot controller's event choice and the DMA's marker offer were registered (bridge alone from
   118 to 127 MHz up to 141 to 153), and the floorplan confines the controller and DMA to a region by
   the right banks (81 to 87 MHz on the older netlist). The bridge alone still misses its 177 MHz aim,
   limited by the DMA's capture FIFO head word (a tag bit with a 2.2 ns first net into five LUT
   levels), and in the whole device the memory-side control paths spread over the region with most
   of their delay in routing.
2. **vid_clk does not close, and clk_link has little margin.** vid_clk reaches 112.45 to 142.78 MHz against 150 and fails on every seed; its worst path runs from the capture FIFO's write acknowledge through the fill level and full flag into capture. clk_link passes on the three finished seeds (151.03 to 157.53 MHz) with little margin, and failed on two of four seeds of the earlier netlist. On clk_link the worst path ran
   from the framer through the link FIFO read enable into the block RAM output register's clock
   enable. Capture alone reaches 219 and 227 MHz and the link alone 207 and 213 MHz.
3. **The floorplan holds one region.** Every set of two or more regions stalled the static placer's
   legaliser for 12 to 23 minutes, and the heap placer failed to legalise with any region set
   (`runs/floorplan-trial`). A seed can still stall in legalisation, and `make pnr-seeds` stops a seed
   after 90 minutes.
4. **I/O budgets.** Under the assumed pad, board and part figures, video and USB input hold fail by
   2.7 and 2.3 ns for a source that launches on the rising edge, and SDRAM command setup is 0.16 ns
   (section I/O timing). The input registers have no delay setting yet, and the SDRAM read capture
   phase was never settled against a placed design.
5. On seed 1 the power-on reset reaches the four flops of the clk_link base reset synchronizer in
   reset_ctrl 7.25 ns after its clk_osc edge, over the one-period bound of the crossing check, so that
   seed fails the check. Seeds 2 and 3 pass. The release still passes two clk_link flops.
6. usb_clk fell from 126 MHz in the second run to 68 to 82 MHz on the seeds of 08f45dd. It still meets
   60 MHz, and its paths were not read.
7. LUTs exceed the estimates: 58,140 LUT4 against about 45,000. The core grew to 46,664 LUT4 out of
   context when it was pipelined for 73 MHz (q formed in every quantizer, the rate-control compares
   of all eight ranges), and the bridge's DMA keeps eight-word stores per slice for the burst schedule.
8. Netlist simulation needs the project's DP16KD model (`tb/gate/ecp5_bram.v`), because the yosys
   cell library declares DP16KD as an empty black box, so every block RAM read in a netlist simulation
   returns 0 (`make gate-bram` shows it). The model is a reading of the primitive. A read on one port
   while the other writes the same address is not known to match the silicon. The earlier finding
   that rst_cap_n never rose in the netlist was a dangling net name left by synthesis, not a fault.
9. The board must pull sd_cke low during configuration, because the FPGA drives nothing until it
   wakes. No simulation covers configuration, and the power-up levels assume that every flop starts at
   its reset value.
10. FAULT_COUNT does not count a frame lost to a memory-domain reset, a frame lost to a vid reset in its
   first few clk_mem cycles, or a drop pulse that arrives while the core soft reset is asserted. It does
   count frames lost to a capture FIFO overflow and to a vid soft reset.
11. The vid_vs that ends an armed frame without pixels is flagged before the FS it writes, only because
   the ABORT path is shorter (a margin of 2 clk_mem cycles at 148.5 MHz). The specification says so,
   and `ci_handoff_stale_words` depends on it.
12. CF_PEAK is sent from clk_vid in windows of about 0.16 µs. Levels in the last window before a vid
    soft reset are lost, a stopped source clock holds the last window back, and a level reached just
    before PEAK_CLEAR can reappear after it.
13. The bridge unit bench checks burst slots against the first command after LOAD MODE, which is the
    only reference visible at the pins, and runs frames of at most 3840x16. Slot bounds are checked in
    the unit bench only, because the top-level scenarios change the frame size.
14. CI took 26 to 29 minutes in the last three trials, which ran beside other jobs, against the 20-minute aim. Synthesis (10 to 16 minutes on one core) and
    place and route without timing-driven placement are most of it.
15. The first frame after a source fault is captured only after a whole frequency window (41 µs), so on
    the short CI rasters capture resumes several frames later. At 4K it is the next frame.
16. The parameter sets are not tuned: 4:2:2 text at 6 bpp decodes at 23.8 dB luma and 19 dB chroma.
17. A planted luma-shift fault at QP 0 and 1 is not caught by `ci_420_8bpp`, because that frame never
    codes below QP 2.
18. The per-slice checksum in the mux words and the third trace trigger level of the later design
    change are not started.
19. The core relies on the speed bridge to abort only a frame whose first pixel the core has taken,
    because a cut frame's first word left in a readout FIFO cannot be told from the next frame's
    (`doc/spec/mux.rst`). No test checks that the bridge keeps to this.
20. A FIFO version with both flags registered once stopped the bridge scenarios at top level. It was
    never reproduced. `make tb-fifo-lockstep` runs the library FIFO beside that version and finds
    full, empty and read data equal on every clock edge, so flag timing cannot have caused it. It most
    likely came from an uncommitted working tree.
21. The DP16KD output register used by the link FIFO was compared with yosys's own mapping pin by pin
    but is simulated only with the project's model. The read latch is enabled with it, so the design
    works either way the block behaves.
22. The SDRAM phase arbitration switches only when the phase in use has no burst ready. The cadence rule
    keeps capture and readout apart, so this never starves capture in operation.
23. The slot table in the specification lists has_desc and words fields that the slot controller
    does not hold as such.
24. The SDRAM model's rule that CKE must not fall after initialization was seen to fail once, on the
    model self-test's planted power-down cases. Those cases now run with power-down allowed, so no
    standing self-test fails it.
25. Yosys merges the frame-constant registers of the four slice encoders into one copy, and their
    routes into the other encoders are timed as single-cycle paths.
