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
| `make test` | the CI suite: lint, pin check, I/O budgets, wrapper, unit and model tests, the top-level testbench on short frames, planted faults, flow self-tests, synthesis, place and route, pack | 18 min at 5eb6bb6, on an idle machine |
| `make full` | the release run outside CI: model on every full-size case, the full frames through the top level, long unit runs, the FIFO lockstep and its self-test, Murphi models, coverage, netlist and four-state runs, timing on four seeds, pin check, I/O budgets, unit sizes, pack | 56 min at 7514789, 1 h 27 min in the release 1.1 run |
| `make io-budget` | recomputes every I/O budget of the specification from the device timing data, the RTL parameters and the LPF, and compares the section's printed margins with it | seconds |
| `make pnr-seeds` | place and route on seeds 1 to 4 side by side with the floorplan, judged on clocks, hold and every crossing | 25 to 45 min after synthesis |
| `make ooc-core`, `make ooc-bridge`, `make ooc-sdram`, `make ooc-periph`, `make ooc-encoder`, `make ooc-mux`, `make ooc-former`, `make ooc-trace` | units placed and routed alone against targets a third above their clocks | 10 to 30 min |
| `make model` | the Murphi models of the frame-buffer handoff | about 3 min |
| `make refmodel` | builds `build/model/sbdsc` | |
| `make tb-short`, `make tb-full` | top-level testbench, CI scenarios or the 31 full-size scenarios side by side (`TB_FULL_JOBS`, default 14), with `runs/tb-full/summary.md` written from the logs | tb-full 1 h 26 min in the release 1.1 run |
| `make unit-sizes` | the whole device synthesized with the unit boundaries kept, now and at release 1.0, with the growth of the changed units | about 6 min |
| `make synth`, `make pnr`, `make pack` | the implementation flow (committed seed 2) | |
| `make synth-parts` | the CI synthesis: the largest units and the rest of the device side by side, joined | 2 to 7 min |

`make test` ends with a line `N passed, N failed`. Every check prints one `RESULT PASS` or `RESULT FAIL`
line per case, and a check that cannot run counts as failed.

`build/` is the output folder. It can be a symlink to a cache folder, and every result in it is rebuilt
from committed files by the make targets above.

## Status

**Release 1.1 is commit abbc498.** It adds the design change of the requirements to release 1.0
(52497a6): a CRC-16 checksum word at the end of every slice of the mux words, marked by bit 32 of
header word 1, and a third trace trigger level chosen by bit 3 of the arming write. `make full` ran
from a fresh clone of abbc498 with an empty HOME and gave 2,214 passed and 1 failed (`runs/release-1.1`).

**Main adds the work since release 1.1, four mends and the video clock window, and the memory reset
copies** (sections below). `make full` ran from a fresh clone of 7514789 with an empty HOME and gave
2,213 passed and 2 failed (`runs/full-mends`): seed 4 misses clk_mem, which the release rule allows
because the committed seed 2 and seeds 1 and 3 meet every clock, and the four-state check expected CKE
one clk_mem edge too early, since moved (8adadf8) and passing from a fresh clone. The commits after
7514789 change the four-state testbench, the CI placement (5eb6bb6), documents and records only. Figures below name the run that
made them, and the records in `runs/` name their commits. The design figures are those of 7514789
unless a row names another.

### Requirements

| requirement | state | evidence |
| --- | --- | --- |
| bit-exact to the model on gradients, noise, text, flat fields and slice-edge stress, both chroma formats, 8 and 6 bpp | met in simulation | `make test` (1,442 passed, 0 failed at 5eb6bb6; 1,438 passed, 0 failed at 7514789); `runs/tb-full`: 31 of 31 full-size scenarios bit-exact at 7514789, with 736 slice checksums checked by the link receiver and none failing (the 28 model cases, the 150 MHz reduced-blanking frame, the trace frame and the four-frame cadence frame) |
| image quality from the model only | met, unchanged from release 1.0 | `runs/model-full`: 28 full-size cases at 7514789, every figure equal to the release 1.0 summary, every stream equal to the release 1.0 stream but for one checksum word per slice and header bit 32 (720 slices) |
| peak balance FIFO and encoder buffer fill against capacity on worst-case frames | met | model: balance 2,792 of 6,144 bits (bound 4,278), rate buffer 3,246 of 4,373 bits; RTL: balance 2,815 bits and encoder buffer 284 of 2,048 words at most over the 30 single-frame scenarios (`runs/tb-full`, 7514789) |
| capture FIFO peak against capacity | met in simulation | CF_PEAK 26 words (27 on the 150 MHz reduced-blanking frame) of the 1,018 words of the capture FIFO pair (`runs/tb-full`, 7514789) |
| loss of the source clock recovers without a reset | met in simulation | `ci_clock_stop`, `ci_vid_297mhz`, `ci_extra_lines`, the bridge unit cases clock_stop and vid_stop_burst |
| trace on and trace off give identical output | met in simulation | `ci_trace`, `ci_trace_three_neutral` (three levels armed mid-frame), and `full_4k_text_422_8bpp_trace` at full size with three levels armed at line 1,000 |
| readout 220 Mpixel/s, output 1.76 Gb/s at 8 bpp | met in simulation | `runs/tb-full` (7514789): readout 37.66 ms (220.2 Mpixel/s), link payload 1.761 Gb/s at 8 bpp and 1.321 Gb/s at 6 bpp; capture of frame k+3 follows the commit of frame k |
| core closed at 55 MHz, every clock met on the committed seed and one other | met | seeds 1, 2 (committed) and 3 meet every clock and hold at 7514789, clk_core 61.14 to 65.18 MHz; seed 4 misses clk_mem at 65.94 MHz against 66.67 (Timing below) |
| each changed unit grows by under a tenth | met | substream muxes +6.8 % and +6.1 %, trace capture -7.2 % at 7514789 (+7.2 %, +6.1 % and -7.4 % at abbc498; LUT4 plus CCU2C in the whole-device synthesis against 52497a6, Design change below) |
| closed again on the same pins | met | the LOCATE and IOBUF lines of `constraints/swingbridge.lpf` are those of 52497a6; since abbc498 only the vid_clk FREQUENCY line changed (150 to 151 MHz) |
| every port has its pin and I/O standard | met | `make pincheck` against the device database, 163 ports on 163 balls (`doc/pins.rst`) |
| about 45,000 LUTs, 130 block RAMs, 8 multipliers | over on LUTs | 53,533 LUT4 and 7,240 CCU2C in synthesis, 68,055 LUT4 (81 %) and 31,833 FF placed on seed 2, 100 DP16KD, 3 MULT18X18D (7514789) |
| each external interface has a timing budget, its assumed figures marked | met, on assumed figures | `make io-budget`: 51 of 51 at 7514789, video inputs worked at 151 MHz (`doc/spec/io_timing.rst`) |
| protocol of the frame-buffer handoff model-checked | met | `make model`: three Murphi models pass, ten planted protocol bugs caught (7514789) |

### Design change

`make unit-sizes` synthesizes the whole device with the unit boundaries kept, at the working tree and
at 52497a6 side by side, and judges the growth of the changed units (`runs/unit-sizes`, abbc498):

| unit | release 1.0 (LUT4 + CCU2C) | release 1.1 | growth | bound |
| --- | ---: | ---: | ---: | --- |
| substream mux 0 | 3,851 | 4,127 | +276 (+7.2 %) | under 10 %, met |
| substream mux 1 | 3,869 | 4,104 | +235 (+6.1 %) | under 10 %, met |
| trace capture | 1,372 | 1,270 | -102 (-7.4 %) | under 10 %, met |

Each mux lane computes the CRC-16 from its held-word register and writes the checksum word through
it as one more word kind after the end token (specification, section Substream mux). The trace unit
keeps the full 64-bit comparator for level 3 with one occurrence counter for all levels, and its
samples moved to 2048 x 9 blocks, which halves the banks the readout selects among (section Trace).
The other units moved by at most 46 cells, and `runs/unit-sizes` says why.

### Units

The out-of-context runs use `--placer static` and two or three seeds side by side, and aim a third above
the unit's clock, because the full device takes margin back.

| unit | alone (MHz) | target | state | record |
| --- | --- | --- | --- | --- |
| slice encoder | clk_core 95.17, 100.31, 96.69 | 73 | met | `runs/ooc-slice-encoder` (647e8f8) |
| substream mux | 131.41, 122.38, 129.23 (128.11, 128.88, 128.77 in release 1.0) | 73 | met | `runs/ooc-substream-mux` (a6327a2) |
| group former | 117.83, 118.55, 117.12 | 73 | met | `runs/ooc-substream-mux` (647e8f8) |
| compression core (four encoders, two formers and muxes, interleaver, packer) | clk_core 78.01, 79.61 | 73 | met | `runs/ooc-core` (647e8f8) |
| speed bridge, memory side | clk_mem 113.19, 108.20 (112.52, 100.19 at 52497a6) | 89 | met | `runs/ooc-bridge` run 36 (7514789) |
| speed bridge, capture side | clk_vid 175.84, 208.99 in the whole bridge (200.64, 189.90 at 52497a6) | 200 | **not met** on seed 1 | `runs/ooc-bridge` run 36 (7514789) |
| SDRAM controller alone | clk_mem 176.34, 171.06 | 89 | met | `runs/ooc-sdram` (6839401) |
| link transmitter | clk_link 248.32, 236.18, 242.37 | 200 | met | `runs/ooc-periph` (16f9902, the link RTL of the release) |
| host bridge | clk_usb 232.13, 247.34 | 80 | met | `runs/ooc-periph` (e4e4210) |
| register file | clk_core 183.79, 197.75 | 73 | met | `runs/ooc-periph` (8f81041) |
| trace capture | clk_core 113.52, 110.44, 119.80 (113.46, 110.28, 105.21 in release 1.0) | 73 | met | `runs/ooc-trace` (dd7b79a) |

### Timing

The run of 7514789 placed and routed the design on seeds 1 to 4 side by side with the capture-region
floorplan (`make pnr-seeds` inside `make full`, `runs/pnr-seeds`, section Memory reset copies). The
committed seed (2) and seeds 1 and 3 meet every clock, hold and every crossing bound, so the target
passes with 3 of 4 seeds. Seed 4 misses clk_mem by 0.17 ns on the DMA head decision. All 62 crossing
groups are inside their bounds on every seed.

| clock | target MHz | seed 1 | seed 2 (committed) | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| clk_core | 55.00 | 61.14 | 63.80 | 65.18 | 63.25 |
| clk_mem | 66.67 | 69.36 | 70.52 | 71.03 | **65.94** |
| vid_clk | 151.01 | 161.89 | 164.88 | 165.84 | 163.05 |
| clk_link | 150.01 | 166.42 | 178.41 | 166.67 | 169.89 |
| usb_clk | 60.00 | 136.05 | 145.90 | 144.43 | 162.39 |
| clk_osc | 25.00 | 79.93 | 88.61 | 97.23 | 97.34 |
| hold violations | | none | none | none | none |
| crossing groups over their bound | | 0 of 62 | 0 of 62 | 0 of 62 | 0 of 62 |

The same RTL without the reset copies (2c2cd54) missed clk_mem on every routed seed (59.09, 64.75 and
65.73 MHz; seed 3 did not converge), seed 2 on the memory reset net, which one inverter LUT drove to
1,841 flop reset pins across the die. The SDRAM controller, the DMA and the slot table now take each a
copy of rst_mem_n from a flop of their own, released one clk_mem cycle after it, so each reset net is
driven by a flop near its block (specification, section Clocks, Resets). The DMA head decision is the
worst clk_mem path on seed 4 (known issue 1).

Hold is checked from nextpnr's own analysis, which leaves clock skew on the global nets out. The I/O
timing of each external interface is a budget in the specification (section I/O timing) from assumed
pad, board and part figures, recomputed by `make io-budget` from the device timing data, the RTL
parameters and the LPF. The SDRAM side closes for a clk_sdram phase of 2.48 to 3.61 ns after clk_mem,
and 3.0 ns is used. Video and USB input hold is met with DELAYG 127 on every input for a source that
launches on its rising edge.

### Checks

| check | result | where |
| --- | --- | --- |
| `make test` (CI) | 1,442 passed, 0 failed at 5eb6bb6 (1,071 s), 7466a6c (1,110 s), 61b4c85 (1,156 s) and a6396ce (1,065 s), seed 2 of the placement race routing first in all but 61b4c85, where seed 1 did; the CI run of b13b910 (the records of 4a5a6cf) failed with 1,436 passed, 2 failed, its placement diverging until the 45-minute limit (mended in 5eb6bb6); 1,438 passed, 0 failed at 26884f5 (912 s) and at 7514789 beside its `make full` (1,369 s); 1,434 passed, 4 failed at 2c2cd54 (the packer proof and an I/O budget self-test plant could not apply to the mended files, mended in 610e233); 1,376 passed, 0 failed at abbc498; each from a fresh clone with an empty HOME | `runs/ci` |
| `make full` | 2,213 passed and 2 failed at 7514789 from a fresh clone with an empty HOME, in 3,346 s: seed 4's clk_mem and the four-state CKE edge (moved in 8adadf8, then 5 of 5); 2,214 passed and 1 failed at abbc498 (release 1.1) | `runs/full-mends`, `runs/release-1.1` |
| slice checksum, model | 39 of 39 CI streams and 28 of 28 full-size streams differ from the release 1.0 model's only in one word per slice and header bit 32; a flipped bit in the first, a stuffing, the last and the checksum word of slices 0 and 3 is reported for exactly that slice, none on the clean stream, and a 1.0-format stream decodes with the check off (`model-selftest`, `model-full`, abbc498) | `runs/model-full`, `doc/spec/verification.rst` |
| slice checksum, RTL | the lane CRC against a bit-serial reference (`ck-crc` 10 of 10 and its self-test), cuts at the end token, the checksum load and the checksum write with an abort and a core reset (`unit-core`), the guard, 4:2:0, last-group and full-length cases at unit and top level, and every slice of every top-level frame checked by the link receiver (abbc498) | `doc/spec/verification.rst` |
| third trigger level | `tb_trace_levels` 18 of 18 with its bad input, two-level programs after three-level captures equal to the trace unit of 52497a6 (`periph-trace-release` 2 of 2), `ci_trace_three_levels` and `ci_trace_three_neutral` (abbc498) | `doc/spec/trace.rst`, Verification |
| bridge unit bench | 312 of 312 in CI and the full set 713 of 713 at 7514789 | `doc/spec/bridge.rst`, Verification |
| top-level CI scenarios | 119 results, all passing, with the SDRAM phase corners, the abort contract, the planted slice flip and their self-tests (7514789) | `make tb-short` |
| Murphi models (`make model`) | 3 of 3 pass and 10 of 10 planted bugs caught at 7514789 | `doc/spec/handoff.rst` |
| model, full size | 28 of 28 round trips bit-exact at 7514789, figures unchanged from release 1.0 | `runs/model-full` |
| top level, full size | 31 of 31 scenarios bit-exact at 7514789, every figure but the wall times equal to abbc498 | `runs/tb-full` |
| slice encoder, full size | 28 of 28 cases at 7514789 (141 results with the wrong-trace case) | `runs/full-mends` |
| compression core, full size | tests A and B 28 of 28 each at 7514789 | `runs/full-mends` |
| FIFO lockstep | 570 of 570 (the plain, registered full flag, write stage and output register forms on seeds 1 to 5, and the output-register read of an entry being written) and 4 of 4 planted variants caught at 7514789 | `doc/spec/verification.rst` |
| line coverage of the RTL over the CI scenarios | 98.4 % (3,098 of 3,149 lines, SIMULATION-only lines excluded) with 70 of 70 scenarios passing, at 7514789 | `runs/coverage` |
| smoke scenarios on the synthesized netlist | `ci_last_packet` and `ci_clock_stop` pass on the netlist of 7514789, and the self-test, which swaps two gearbox inputs of lane 1 inside a copy of the netlist, is caught by both | `runs/netlist-smoke` |
| bridge unit bench on the speed-bridge netlist | 226 of 226 at 7514789 | `runs/gate-bridge` |
| block RAM model | the yosys black box reproduced, the project's model 64 of 64 words, port collisions within 3 ns read as X and five collision cases with their self-test, four-state runs of the link, capture and readout FIFOs (8 of 8 at 7514789) | `doc/spec/clocks.rst` |
| four-state run from reset | 5 of 5 and the self-test pass at 8adadf8 (RTL of 7514789) from a fresh clone | `runs/fourstate` |
| crossings and hold on four seeds | hold clean, 0 of 62 crossing groups over their bound on every seed (7514789) | `runs/pnr-seeds` |
| capture packer against the shift form it replaced | sby PDR proof passes, cover of every fill state at step 14, a broken copy fails (`formal-packer` in CI, 7514789) | `doc/spec/verification.rst` |
| SDRAM model CKE rule | 3 of 3, both drop cases caught (`sdram-cke-selftest` in CI, 7514789) | `doc/spec/verification.rst` |
| planted faults in CI | 4 of 4 table rows caught, each after its check passed on the unmodified design, and the runner's self-test (7514789) | `runs/ci` |

### Since release 1.1

Main holds work on top of release 1.1 that is not yet in a release. It passed CI at f860b03 (1,425
passed, 0 failed) and, with the mends below, at 7514789 (1,438 passed, 0 failed, `runs/ci`) and 5eb6bb6 (1,442 passed, 0 failed), and
`make full` ran on 7514789 (`runs/full-mends`).

| change | tests | closes |
| --- | --- | --- |
| FAULT_COUNT counts a frame lost to a memory-domain reset, to a vid reset in its first clocks and to a drop during the core soft reset, once each | `ci_fault_count_mem_reset`, `ci_fault_count_vid_start`, `ci_fault_count_core_reset`, four planted faults | the frame-loss counting of release 1.1 |
| an abort in the clock that writes a frame's last eop word is ignored, so frame_done and FRAMES_ENCODED agree with the link | `ci_abort_eop_encoded`, two planted faults | the abort at the last eop word |
| a SETTINGS_COMMIT during the 14-clock check is ignored and flagged in SETTINGS_STATUS bit 6 | `reg_commit_during_check`, `reg_commit_after_check` and three more register-bus cases | the dropped second commit |
| a TRACE_PRE write during a capture is refused and flagged in TRACE_STATUS bit 5 | `trace_pre_write_capturing`, `periph-trace-unguarded` | the unguarded TRACE_PRE write |
| STATUS bit 10 shows a CF_PEAK window held back, and a level in the clock of PEAK_CLEAR is discarded | `ci_cf_peak_stale`, `ci_cf_peak_clear_level`, two planted faults | part of the CF_PEAK item |
| CI frames that code at QP 0 and 1 in both chroma formats | `low-qp`, `ci_qp01_422_8bpp`, `ci_qp01_420_8bpp`, the planted `ql_low_qp` caught | the luma shift at QP 0 and 1 not caught in CI |

### Mends of four defects and the video clock window

Main also holds mends of four defects found at the top-level ports, with a test for each that fails on
e505306 and passes now, and the video clock timed at the top of the accepted window:

| mend | tests |
| --- | --- |
| a frame armed one clock before its first pixel is sliced from a reload value that the ARM writes, so its first line is stored exactly | `ci_arm_first_pixel_power_up`, `ci_arm_first_pixel_mem_reset`, `ci_arm_first_pixel_width` |
| vid_vs in the clock after the last pixel ends the frame cleanly, because the last line is complete at its own vid_de fall | `ci_vs_after_last_pixel` |
| the watchdog's clk_vid counter runs on the power-on vid reset, so a vid soft reset never reads as a frequency fault | `ci_vid_reset_window` |
| the core gives frame_done only once the link FIFO has sent the frame's last packet, so a core reset in the tail reads the frame again | `ci_core_reset_last_packet`, `ci_core_reset_packet_tail`, `ci_abort_tail`, `link_drained_flag`, `link_drained_flush` |
| FREQ_WINDOW resets to 5,900 to 6,182, which passes no clock at or above 150.98 MHz, and vid_clk is timed at 151 MHz (met on all four seeds at 7514789, 161.89 to 165.84 MHz) | `ci_vid_150m9`, `ci_vid_151m3_refused`, `make io-budget` |

The documents were corrected beside them (request round trip and least blanking, fault bits per
sample, settings copy across a core reset, video bus layout and the other reader gaps of the
specification and register map). Placed on the whole device, this RTL missed clk_mem on every routed
seed (`runs/pnr-seeds`, section Mends). The memory reset copies followed (Timing above), and `make full`
ran on the result (7514789, `runs/full-mends`).

## Known issues

Each item is open. Work may land with them.

1. **clk_mem misses on seed 4.** In the run of 7514789 seeds 1, 2 (committed) and 3 meet every clock,
   and seed 4 reaches 65.94 MHz on clk_mem against 66.67. Its path runs from a capture FIFO read-side
   flop by the top banks through the SDRAM ready term, the slot marker and the write-size start logic of
   the DMA head decision, then 6.81 ns across the die to the descriptor slot logic (2.02 ns logic,
   13.15 ns routing). In release 1.1 seed 1 missed on the same decision (54.64 MHz), and before the
   memory reset copies every routed seed missed (`runs/pnr-seeds`).
2. **The DMA head decision spans eight to eleven LUT levels** from the capture FIFO read side and the
   head buffer back to the head registers, and it is the worst clk_mem path wherever clk_mem is close.
   A two-word stage register per capture FIFO, with the head tests formed a clock ahead, took it off
   the worst path of the bridge alone, but on the whole device router2 did not converge on three of four
   seeds with it, so it is not in the design (`runs/pnr-seeds`).
3. **The floorplan holds one region**, capture by the top banks. Every set of two or more regions
   stalled the static placer's legaliser for 5 to 23 minutes or failed in the heap placer
   (`doc/floorplan.rst`, `runs/floorplan-trial`). A memory-side region was not tried at half rate.
4. **The capture side alone misses its aim on one seed.** The bridge of 7514789 reaches 175.84 and
   208.99 MHz on clk_vid against 200 out of context (run 36; 200.64 and 189.90 at 52497a6), on the
   capture FIFO's flush flags, full flag and CF level into its write side. On the whole device vid_clk
   reaches 161.89 to 165.84 MHz against 151 at 7514789.
5. **I/O budgets rest on assumed figures.** The SDRAM margins are about 0.5 to 0.6 ns at the 3.0 ns phase
   and rest on assumed network and board mismatches, duty-cycle error (0.375 ns) and jitter (0.1 ns).
   The DELAYG tap of 25 ps is not in the Trellis timing data, nextpnr does not time the delay and no
   simulation models it. The video value is already the largest (127), so video hold has no room left
   if the tap is more than 15 % shorter, and a source that launches on its falling edge needs 0.
6. LUTs exceed the estimates: 53,533 LUT4 and 7,240 CCU2C in synthesis at 7514789 against about 45,000.
   The core grew when it was pipelined for 73 MHz, and the speed bridge is 16,858 LUT4 plus CCU2C in the
   whole-device synthesis (estimate 3,800): the DMA carries two words a clock, keeps twelve-word stores
   per slice and cuts two pixels a clock (`runs/unit-sizes`).
7. Netlist simulation needs the project's DP16KD model (`tb/gate/ecp5_bram.v`), because the yosys cell
   library declares DP16KD as an empty black box. The device family's memory usage guide could not be
   read here, so what a port reads while the other port writes the same address is not known. The model
   reads a byte as X within 3 ns of such a write, a choice of ours and not a device figure, and the
   four-state runs of the FIFOs show that no such word is used (`doc/spec/clocks.rst`).
8. The board must pull sd_cke low during configuration and until clk_mem runs, because the command,
   address and DQM cells have no reset and their pins are undefined until the first clk_mem edge. No
   simulation covers configuration. Verilator starts every flop at 0, so in simulation the command cells
   show LOAD MODE for the first clk_mem cycle, which the SDRAM model ignores while CKE is low.
9. FAULT_COUNT counts every frame that capture started and lost before its commit, since release 1.1,
   but a committed frame that a memory-domain reset removes is not counted. The host finds it as
   FRAMES_COMMITTED less FRAMES_ENCODED once the source is idle, less one for each frame that a core
   reset had counted twice (see 36, `doc/interface.rst`).
10. The vid_vs that ends an armed frame without pixels is flagged before the FS it writes only because
    the ABORT path is shorter. The margin was derived with clk_mem at 133.33 MHz and was not derived
    again at 66.67 MHz; `ci_handoff_stale_words`, which depends on it, passes at 7514789.
11. CF_PEAK is sent from clk_vid in windows of about 0.16 µs. Levels in the last window before a vid
    soft reset are lost, and a level reached just before PEAK_CLEAR can reappear after it. Since release
    1.1 STATUS bit 10 shows a window held back by a stopped source clock, and a level that arrives in the
    clock of PEAK_CLEAR is discarded (`ci_cf_peak_stale`, `ci_cf_peak_clear_level`).
12. The bridge unit bench checks burst slots against the first command after LOAD MODE and runs frames of
    at most 3840x16. A write burst right after a read burst cannot be reached in the bridge, because
    capture and readout never overlap; the 16-cycle bus turnaround is checked only in the SDRAM model's
    self-test. The unit bench judges DQ contention from an internal enable probe, the top level and
    the netlist only from write words.
13. CI leaves little margin on its 20-minute aim: 1,071 s at 5eb6bb6 on an otherwise idle machine,
    1,369 s at 7514789 beside a `make full` run. Place and route is most of the chain. `pnr-ci` places
    seeds 1, 2 and 3 side by side with the serial refinement, which repeats exactly, and packs the
    first seed that routes. On the netlist of 4a5a6cf seeds 1, 2 and 3 routed after 73, 60 and 125
    router2 iterations; the parallel refinement used before left router2 diverging on two of four
    placements of that netlist, one of them the CI run of b13b910, which failed. CI
    fails when all three seeds diverge on a later netlist, and a trial shows that before it lands. CI
    places a different netlist from the release runs, the joined parts, with about 350 LUT4 and 150
    CCU2C more. `pnr-ci` fills the heap placement to 70 % and places with timing weights, because
    router2 diverged at the default 90 % on the release 1.1 netlist and, without timing weights, at
    70 %, 60 % and 50 % on the netlist with the frame-loss status (`runs/ci`).
14. The first frame after a source fault is captured only after a whole frequency window (41 µs), so on
    the short CI rasters capture resumes several frames later. At 4K it is the next frame.
15. The parameter sets are not tuned: 4:2:2 text at 6 bpp decodes at 23.8 dB luma and 19 dB chroma.
16. `tb/top/tb_top.sv` reaches core internals by hierarchical name for the abort checks, and
    `ci_commit_at_arm` places its meeting by timing host writes, so a change of bridge latency moves it.
17. The readout FIFO holds back its first pixel until 12 entries are in, tuned to the present read
    latency, and the capture FIFO's almost-full threshold (508) relies on capture writing at most one
    word a clock.
18. The four-state models of ODDRX1F and IDDRX1F start at their GSR value. A trial with the DDR and clock
    divider cells starting unknown showed sd_clk unknown until the first clk_sdram edge (while CKE is
    low), which the pin plan does not allow for, and no unknown on any control net. `ci_abort_readout`
    and `ci_peak_clear_collision` cannot run on the netlist because the testbench reaches into the core.
    The bridge netlist run covers the default build only, without SDRAM stalls.
19. The DP16KD output register used by the link FIFO is simulated only with the project's model.
20. The SDRAM phase arbitration switches only when the phase in use has no burst ready. The cadence rule
    keeps capture and readout apart, so this never starves capture in operation.
21. The slot table in the specification lists has_desc and words fields that the slot controller does
    not hold as such.
22. Yosys merges the frame-constant registers of the four slice encoders into one copy, and their routes
    into the other encoders are timed as single-cycle paths.
23. The link data FIFO block RAM read enable passes two LUT levels in the link alone and three in the
    whole-device netlist, and the USB reply FIFO read crosses the die through logic (not a worst path
    on any seed).
24. `make io-budget` checks the arithmetic of the I/O timing section and the design values against it,
    not the physical reasoning behind each formula. The USB bus turnaround has no budget, and the
    late-corner command delay of the phase scenario (2.94 ns) has no formula.
25. VERSION still reads 0x0001_0000 in release 1.1, so that the released netlist is the one placed on
    the four seeds. A host tells the slice checksum by header bit 32 and the third trigger level by
    TRACE_L3_COUNT reading back its reset value of 1 (`doc/interface.rst`).
26. The checksum detection check of the model (single flipped bits in chosen words of slices 0 and 3)
    runs on three CI cases, not on the full-size frames, and a core reset between the end token and the
    checksum word is placed exactly only in the unit bench, because at the top level it passes a reset
    synchronizer.
27. The mux and trace units placed alone were run at a6327a2 and dd7b79a, whose unit RTL is that of
    abbc498. The substream mux alone now ends in the CRC path on seed 2 (122.38 MHz against 73).
28. A link soft reset while a frame waits in the core's tail state flushes the link FIFO, so frame_done
    follows and FRAMES_ENCODED counts a frame that did not leave whole, and the frame is not read again.
29. Fault pulses that arrive during a core soft reset are lost before FAULT_STICKY.
30. The CF_PEAK window age restarts at 0 after a core reset.
31. The messages model frees the older slot at a core reset with both slots in readout, where the RTL
    reads both again in commit order (`doc/spec/handoff.rst`).
32. `ci_vs_after_last_pixel` runs with the SDRAM model's read-after-write gap at 500 ns instead of 1 µs
    (`+sdram_share_gap_ns=500`), because its raster has no blanking after the last line.
33. Of the units only the speed bridge was placed alone after release 1.1; the Units table names the
    commit of each figure.
    `tb-planted`, `tb-coverage` and `model-deep` are not part of `make full` and were not run at 7514789.
34. The memory reset copies release the SDRAM controller, the DMA and the slot table one clk_mem cycle
    after the other users of rst_mem_n (the group resets, their synchronizers and the commit count
    crossing). No test places an event in that one clock; the unit, top-level, netlist and four-state
    runs pass with it.
35. Reset copies exist only for the three large clk_mem blocks, placed in the speed bridge. The other
    domain resets still leave their synchronizer through one inverter LUT: in the synthesis of 7514789
    the clk_core reset drives 21,526 flop reset pins that way, the capture reset 749 and the readout FIFO
    pointer resets 537 and 431. clk_core meets 55 MHz on every seed, so they were left; copies made in
    the reset controller for every domain would be the general form, and would need a new placement.
36. A core reset whose domain reset falls after the link framer has taken a frame's last word and before
    the slot controller has taken the frame's DONE sends the frame twice. FRAMES_ENCODED counts it once
    when the reset falls before the core clock edge that counts the first copy, 74 to 92 ns after that
    take, and twice when it falls after that edge, so FRAMES_COMMITTED less FRAMES_ENCODED can fall
    below the mem-reset losses and below zero (`doc/interface.rst`, Register map). The window is counted
    from the RTL; no test of the suite places a core reset in it.
