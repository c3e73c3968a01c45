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
| `make test` | the CI suite: lint, pin check, I/O budgets, wrapper, unit and model tests, the top-level testbench on short frames, planted faults, flow self-tests, synthesis, place and route, pack | 25 min in the last trial |
| `make full` | the release run outside CI: model on every full-size case, the full frames through the top level, long unit runs, the FIFO lockstep and its self-test, Murphi models, coverage, netlist and four-state runs, timing on four seeds, pin check, I/O budgets, pack | 1 h 52 min in the release run |
| `make io-budget` | recomputes every I/O budget of the specification from the device timing data, the RTL parameters and the LPF, and compares the section's printed margins with it | seconds |
| `make pnr-seeds` | place and route on seeds 1 to 4 side by side with the floorplan, judged on clocks, hold and every crossing | about 45 min after synthesis |
| `make ooc-core`, `make ooc-bridge`, `make ooc-sdram`, `make ooc-periph`, `make ooc-encoder`, `make ooc-mux`, `make ooc-former` | units placed and routed alone against targets a third above their clocks | 10 to 30 min |
| `make model` | the Murphi models of the frame-buffer handoff | about 3 min |
| `make refmodel` | builds `build/model/sbdsc` | |
| `make tb-short`, `make tb-full` | top-level testbench, CI scenarios or the 31 full-size scenarios side by side (`TB_FULL_JOBS`, default 14), with `runs/tb-full/summary.md` written from the logs | tb-full 1 h 35 min in the release run |
| `make synth`, `make pnr`, `make pack` | the implementation flow | |

`make test` ends with a line `N passed, N failed`. Every check prints one `RESULT PASS` or `RESULT FAIL`
line per case, and a check that cannot run counts as failed.

`build/` is the output folder. It can be a symlink to a cache folder, and every result in it is rebuilt
from committed files by the make targets above.

## Status

**Release 1.0 is commit 52497a6.** `make full` ran from a fresh clone of it with an empty HOME and gave
1,621 passed and 1 failed, the failure being clk_mem on seed 2 of the four place-and-route seeds, which
the release rule allows (`runs/release-1.0`). Figures below name the run that made them, and the records
in `runs/` name their commits. The design figures are those of 52497a6 unless a row names another.

### Requirements

| requirement | state | evidence |
| --- | --- | --- |
| bit-exact to the model on gradients, noise, text, flat fields and slice-edge stress, both chroma formats, 8 and 6 bpp | met in simulation | `make test` (1,166 passed, 0 failed at 52497a6); `runs/tb-full`: 31 of 31 full-size scenarios bit-exact at 52497a6 (the 28 model cases, the 150 MHz reduced-blanking frame, the trace frame and the four-frame cadence frame) |
| image quality from the model only | met | `runs/model-full/summary.md`, 28 full-size cases (52497a6) |
| peak balance FIFO and encoder buffer fill against capacity on worst-case frames | met | model: balance 2,792 of 6,144 bits (bound 4,278), rate buffer 3,246 of 4,373 bits; RTL: balance 2,815 bits and encoder buffer 283 of 2,048 words at most over the 30 single-frame scenarios (`runs/tb-full`, 52497a6) |
| capture FIFO peak against capacity | met in simulation | CF_PEAK 26 words (27 on the 150 MHz reduced-blanking frame) of the 1,018 words of the capture FIFO pair (`runs/tb-full`, 52497a6) |
| loss of the source clock recovers without a reset | met in simulation | `ci_clock_stop`, `ci_vid_297mhz`, `ci_extra_lines`, the bridge unit cases clock_stop and vid_stop_burst |
| trace on and trace off give identical output | met in simulation | `ci_trace`, and `full_4k_text_422_8bpp_trace` at full size |
| readout 220 Mpixel/s, output 1.76 Gb/s at 8 bpp | met in simulation | `runs/tb-full` (52497a6): readout 37.66 ms (220.2 Mpixel/s), link payload 1.761 Gb/s at 8 bpp and 1.321 Gb/s at 6 bpp; capture of frame k+3 follows the commit of frame k |
| core closed at 55 MHz, every clock met on the committed seed and one other | met | seeds 1 (committed), 3 and 4 meet every clock and hold; seed 2 misses clk_mem at 60.89 MHz against 66.67 (Timing below) |
| about 45,000 LUTs, 130 block RAMs, 8 multipliers | over on LUTs | 53,254 LUT4 and 7,249 CCU2C in synthesis, 67,794 LUT4 (81 %) and 31,622 FF placed, 100 DP16KD, 3 MULT18X18D (52497a6) |
| every port has its pin and I/O standard | met | `make pincheck` against the device database, 163 ports on 163 balls (`doc/pins.rst`) |
| each external interface has a timing budget, its assumed figures marked | met, on assumed figures | `make io-budget`: 51 of 51 at 52497a6 (`doc/spec/io_timing.rst`) |
| protocol of the frame-buffer handoff model-checked | met | `make model`: three Murphi models pass, ten planted protocol bugs caught (52497a6) |

### Units

The out-of-context runs use `--placer static` and two or three seeds side by side, and aim a third above
the unit's clock, because the full device takes margin back.

| unit | alone (MHz) | target | state | record |
| --- | --- | --- | --- | --- |
| slice encoder | clk_core 95.17, 100.31, 96.69 | 73 | met | `runs/ooc-slice-encoder` (647e8f8) |
| substream mux | 128.11, 128.88, 128.77 | 73 | met | `runs/ooc-substream-mux` (647e8f8) |
| group former | 117.83, 118.55, 117.12 | 73 | met | `runs/ooc-substream-mux` (647e8f8) |
| compression core (four encoders, two formers and muxes, interleaver, packer) | clk_core 78.01, 79.61 | 73 | met | `runs/ooc-core` (647e8f8) |
| speed bridge, memory side | clk_mem 112.52, 100.19 | 89 | met | `runs/ooc-bridge` run 35 (52497a6) |
| speed bridge, capture side | clk_vid 200.64, 189.90 in the whole bridge | 200 | **not met** on seed 2 | `runs/ooc-bridge` run 35 (52497a6) |
| SDRAM controller alone | clk_mem 176.34, 171.06 | 89 | met | `runs/ooc-sdram` (6839401) |
| link transmitter | clk_link 248.32, 236.18, 242.37 | 200 | met | `runs/ooc-periph` (16f9902, the link RTL of the release) |
| host bridge | clk_usb 232.13, 247.34 | 80 | met | `runs/ooc-periph` (e4e4210) |
| register file | clk_core 183.79, 197.75 | 73 | met | `runs/ooc-periph` (8f81041) |
| trace capture | not placed alone | | open | `doc/spec/trace.rst` |

### Timing

The release run placed and routed 52497a6 on seeds 1 to 4 side by side with the capture-region
floorplan (`make pnr-seeds` inside `make full`, `runs/pnr-seeds`). The committed seed (1) and seeds 3
and 4 meet every clock, hold and every crossing bound, so the target passes with 3 of 4 seeds. Seed 2
misses clk_mem by 1.5 ns on the enable of the DMA's closed-burst registers. All 610 crossing endpoints
are inside their bounds on every seed.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| clk_core | 55.00 | 70.01 | 66.89 | 64.13 | 57.15 |
| clk_mem | 66.67 | 69.88 | **60.89** | 67.22 | 66.86 |
| vid_clk | 150.00 | 169.00 | 172.41 | 173.88 | 181.75 |
| clk_link | 150.00 | 182.28 | 187.86 | 184.13 | 169.43 |
| usb_clk | 60.00 | 148.17 | 144.82 | 133.17 | 162.18 |
| clk_osc | 25.00 | 78.46 | 87.47 | 83.16 | 81.16 |
| hold violations | | none | none | none | none |
| crossing groups over their bound | | 0 of 62 | 0 of 62 | 0 of 62 | 0 of 62 |

Hold is checked from nextpnr's own analysis, which leaves clock skew on the global nets out. The I/O
timing of each external interface is a budget in the specification (section I/O timing) from assumed
pad, board and part figures, recomputed by `make io-budget` from the device timing data, the RTL
parameters and the LPF. The SDRAM side closes for a clk_sdram phase of 2.48 to 3.61 ns after clk_mem,
and 3.0 ns is used. Video and USB input hold is met with DELAYG 127 on every input for a source that
launches on its rising edge.

### Checks

| check | result | where |
| --- | --- | --- |
| `make test` (CI) | 1,166 passed, 0 failed at 52497a6 beside the release run (27 minutes) and at 82a1cd6 (25 minutes), each from a fresh clone with an empty HOME | `runs/ci` |
| `make full` (release) | 1,621 passed, 1 failed at 52497a6 from a fresh clone with an empty HOME, in 6,747 s; the failure is seed 2's clk_mem | `runs/release-1.0` |
| bridge unit bench | 312 of 312 in CI and the full set 713 of 713 at 52497a6 | `doc/spec/bridge.rst`, Verification |
| top-level CI scenarios | 91 results, all passing, with the SDRAM phase corners, the abort contract and their self-tests (52497a6) | `make tb-short` |
| Murphi models (`make model`) | 3 of 3 pass and 10 of 10 planted bugs caught at 52497a6 | `doc/spec/handoff.rst` |
| model, full size | 28 of 28 round trips bit-exact at 52497a6 | `runs/model-full` |
| top level, full size | 31 of 31 scenarios bit-exact at 52497a6 | `runs/tb-full` |
| slice encoder, full size | 28 of 28 cases at 52497a6 (141 results with the wrong-trace case) | `runs/release-1.0` |
| compression core, full size | tests A and B 28 of 28 each at 52497a6 | `runs/release-1.0` |
| FIFO lockstep | 48 of 48 and 3 of 3 planted variants caught at 52497a6 | `doc/spec/verification.rst` |
| line coverage of the RTL over the CI scenarios | 98.3 % (3,053 of 3,105 lines, SIMULATION-only lines excluded) with 45 of 45 scenarios passing, at 52497a6 | `runs/coverage` |
| smoke scenarios on the synthesized netlist | `ci_last_packet` and `ci_clock_stop` pass on the netlist of 52497a6, and the self-test catches lane 2 held low | `runs/netlist-smoke` |
| bridge unit bench on the speed-bridge netlist | 226 of 226 at 52497a6 | `runs/gate-bridge` |
| four-state run from reset | 5 of 5 and the self-test pass at 52497a6 | `runs/fourstate` |
| crossings and hold on four seeds | hold clean, 0 of 62 crossing groups over their bound on every seed (52497a6) | `runs/pnr-seeds` |
| planted faults in CI | 4 of 4 table rows caught, each after its check passed on the unmodified design, and the runner's self-test (52497a6) | `runs/ci` |

## Known issues

Each item is open. Work may land with them.

1. **clk_mem misses on one of four seeds.** In the release run (52497a6) seeds 1, 3 and 4 meet every
   clock, and seed 2 reaches 60.89 MHz on clk_mem against 66.67. Its path runs from the DMA head decode
   by the capture FIFOs to the clock enable of the closed-burst registers, which the placer put on the
   far side of the die by the command pins (1.48 ns logic, 14.95 ns routing). clk_mem is 66.86 MHz on
   seed 4, a margin of 0.04 ns. Loading the closed-burst registers every clock, without an enable, would
   take the decode off that net, and was not made for this release (`runs/pnr-seeds`).
2. **The floorplan holds one region**, capture by the top banks. Every set of two or more regions
   stalled the static placer's legaliser for 5 to 23 minutes or failed in the heap placer
   (`doc/floorplan.rst`, `runs/floorplan-trial`). A memory-side region was not tried at half rate.
3. **The capture side alone misses its aim on one seed.** The bridge of the release commit reaches
   200.64 and 189.90 MHz on clk_vid against 200 out of context (run 35, 52497a6). The worst paths now
   run through the capture FIFO's flush flags into its write side, after the packer and the block RAM
   push left the report. On the whole device vid_clk reaches 169.00 to 181.75 MHz against 150.
4. **I/O budgets rest on assumed figures.** The SDRAM margins are about 0.5 to 0.6 ns at the 3.0 ns phase
   and rest on assumed network and board mismatches, duty-cycle error (0.375 ns) and jitter (0.1 ns).
   The DELAYG tap of 25 ps is not in the Trellis timing data, nextpnr does not time the delay and no
   simulation models it. The video value is already the largest (127), so video hold has no room left
   if the tap is more than 15 % shorter, and a source that launches on its falling edge needs 0.
5. LUTs exceed the estimates: 53,254 LUT4 and 7,249 CCU2C in synthesis at 52497a6 against about 45,000.
   The core grew when it was pipelined for 73 MHz, and the speed bridge is 13,266 LUT4 alone (estimate 3,800):
   the DMA carries two words a clock, keeps twelve-word stores per slice and cuts two pixels a clock.
6. Netlist simulation needs the project's DP16KD model (`tb/gate/ecp5_bram.v`), because the yosys cell
   library declares DP16KD as an empty black box. A read on one port while the other writes the same
   address is not known to match the silicon.
7. The board must pull sd_cke low during configuration and until clk_mem runs, because the command,
   address and DQM cells have no reset and their pins are undefined until the first clk_mem edge. No
   simulation covers configuration. Verilator starts every flop at 0, so in simulation the command cells
   show LOAD MODE for the first clk_mem cycle, which the SDRAM model ignores while CKE is low.
8. FAULT_COUNT does not count a frame lost to a memory-domain reset, a frame lost to a vid reset in its
   first few clk_mem cycles, or a drop pulse that arrives while the core soft reset is asserted.
9. The vid_vs that ends an armed frame without pixels is flagged before the FS it writes only because
   the ABORT path is shorter. The margin was derived with clk_mem at 133.33 MHz and was not derived
   again at 66.67 MHz; `ci_handoff_stale_words`, which depends on it, passes at 52497a6.
10. CF_PEAK is sent from clk_vid in windows of about 0.16 µs. Levels in the last window before a vid
    soft reset are lost, a stopped source clock holds the last window back, and a level reached just
    before PEAK_CLEAR can reappear after it. PEAK_CLEAR in the clock a CF_PEAK level arrives has no test.
11. The bridge unit bench checks burst slots against the first command after LOAD MODE and runs frames of
    at most 3840x16. A write burst right after a read burst cannot be reached in the bridge, because
    capture and readout never overlap; the 16-cycle bus turnaround is checked only in the SDRAM model's
    self-test. The unit bench judges DQ contention from an internal enable probe, the top level and
    the netlist only from write words.
12. CI takes 25 minutes against the 20-minute aim: 1,483 s in the clean-clone trial of 82a1cd6 on an
    otherwise idle machine, and 27 minutes for the release commit beside the release run. Every check
    finishes within 10 minutes, and synthesis (595 s) followed by place and route is the whole critical
    path. The CI place and route refines its placement on 8 threads, the only nextpnr run on more than
    one core, which saved 86 to 116 s in a side-by-side trial (`runs/ci`).
13. The first frame after a source fault is captured only after a whole frequency window (41 µs), so on
    the short CI rasters capture resumes several frames later. At 4K it is the next frame.
14. The parameter sets are not tuned: 4:2:2 text at 6 bpp decodes at 23.8 dB luma and 19 dB chroma.
15. A planted luma-shift fault at QP 0 and 1 is not caught by `ci_420_8bpp`, because that frame never
    codes below QP 2.
16. The per-slice checksum in the mux words and the third trace trigger level of the later design
    change are not started.
17. An abort that reaches the core in the clock that writes a frame's last eop word is taken: the frame
    leaves whole on the link, but no frame_done is given and FRAMES_ENCODED does not count it
    (`ci_abort_readout`, `doc/spec/mux.rst`).
18. A second SETTINGS_COMMIT during the 14-clock settings check drops the first. The host port cannot
    issue writes that close together (22 clocks at least), but another bus master could. A TRACE_PRE
    write during a capture is not guarded against.
19. `tb/top/tb_top.sv` reaches core internals by hierarchical name for the abort checks, and
    `ci_commit_at_arm` places its meeting by timing host writes, so a change of bridge latency moves it.
20. The readout FIFO holds back its first pixel until 12 entries are in, tuned to the present read
    latency, and the capture FIFO's almost-full threshold (508) relies on capture writing at most one
    word a clock.
21. The four-state models of ODDRX1F and IDDRX1F start at their GSR value, so an unknown in the DDR
    pin cells before the first clk_mem edge would not show, and `ci_abort_readout` and
    `ci_peak_clear_collision` cannot run on the netlist because the testbench reaches into the core.
    The bridge netlist run covers the default build only, without SDRAM stalls.
22. The FIFO lockstep run compares only the default form of the library FIFO, with one random seed.
    The forms with a registered full flag, a write stage or an output register are not compared with a
    variant. The exact comparison gives the variant one clock of read-pointer age on its full flag, and
    a one-sided run holds the library FIFO to the unchanged variant (`doc/spec/verification.rst`).
23. The DP16KD output register used by the link FIFO is simulated only with the project's model.
24. The SDRAM phase arbitration switches only when the phase in use has no burst ready. The cadence rule
    keeps capture and readout apart, so this never starves capture in operation.
25. The slot table in the specification lists has_desc and words fields that the slot controller does
    not hold as such.
26. The SDRAM model's rule that CKE must not fall after initialization has no standing self-test.
27. Yosys merges the frame-constant registers of the four slice encoders into one copy, and their routes
    into the other encoders are timed as single-cycle paths.
28. The link data FIFO block RAM read enable passes two LUT levels in the link alone and three in the
    whole-device netlist, and the USB reply FIFO read crosses the die through logic (not a worst path
    on any seed).
29. The DMA head decision spans nine to eleven LUT levels from the head buffer back to itself. It is
    local to the DMA, and the capture FIFO read data reaches the head buffer through five LUTs after
    the block RAM output (4.1 ns clock to output). A register stage on the FIFO read data was not made.
30. The netlist smoke self-test holds a whole LVDS lane low between the netlist's pins and the
    receiver model. It plants no fault inside the netlist.
31. `make io-budget` checks the arithmetic of the I/O timing section and the design values against it,
    not the physical reasoning behind each formula. The USB bus turnaround has no budget, and the
    late-corner command delay of the phase scenario (2.94 ns) has no formula.
32. The capture packer was rewritten as AND-OR terms of phase and data flops without an equivalence
    proof. It rests on the bit-exact unit, top-level and full-size runs.
33. The crossing bench takes its expected word from what it reads after an error, so a run of stale
    words counts as one error.
