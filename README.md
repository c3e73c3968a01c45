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
| `doc/design_review.rst` | review findings with the fix and the test that covers each |
| `runs/` | one record for each run that decided something |

## Building and testing

The machine needs yosys (with read_slang), nextpnr-ecp5, ecppack, Verilator 5, Icarus, g++ and
Python 3. `.ci/run` installs the Debian packages it uses and then calls the test command.

| command | what it does | time |
| --- | --- | --- |
| `make test` | the CI suite: lint, pin check, wrapper, unit and model tests, the top-level testbench on short frames, planted faults, synthesis, place and route, pack | about 25 min |
| `make full` | full-size runs outside CI (model on every full-size case, full frames through the top level, long unit runs, Murphi models, coverage, netlist and four-state runs, timing on four seeds) | hours |
| `make model` | the Murphi models of the frame-buffer handoff | about 3 min |
| `make refmodel` | builds `build/model/sbdsc` | |
| `make tb-short`, `make tb-full` | top-level testbench, CI scenarios or full frames | |
| `make synth`, `make pnr`, `make pack` | the implementation flow | |

`make test` ends with a line `N passed, N failed`. Every check prints one `RESULT PASS` or `RESULT FAIL`
line per case, and a check that cannot run counts as failed.

`build/` is the output folder. It can be a symlink to a cache folder, and every result in it is rebuilt
from committed files by the make targets above.

## Status

Figures below name the run that made them. The records are in `runs/`, each with its commit.

### Requirements

| requirement | state | evidence |
| --- | --- | --- |
| bit-exact to the model on gradients, noise, text, flat fields and slice-edge stress, both chroma formats, 8 and 6 bpp | met in simulation | `make test` (33 model cases through the encoder and the core, 29 top-level scenarios); `runs/tb-full` (three 3840x2160 frames through the top level, bit-exact) |
| image quality from the model only | met | `runs/model-full/summary.md`, 28 full-size cases |
| peak balance FIFO and encoder buffer fill against capacity on worst-case frames | met | model: balance 2,792 of 6,144 bits (bound 4,278), rate buffer 3,246 of 4,373 bits; RTL: balance 2,815 bits, encoder buffer 282 of 2,048 words (`runs/model-full`, `doc/spec/mux.rst`) |
| loss of the source clock recovers without a reset | met in simulation | `ci_clock_stop`, `ci_vid_297mhz`, `ci_extra_lines` |
| trace on and trace off give identical output | met in simulation | `ci_trace` |
| readout 220 Mpixel/s, output 1.76 Gb/s at 8 bpp | met in simulation | `runs/tb-full`: readout 37.62 ms (220.4 Mpixel/s), link payload 1.761 Gb/s at 8 bpp and 1.321 Gb/s at 6 bpp |
| core closed at 55 MHz, every clock met | **not met** | see Timing below |
| about 45,000 LUTs, 130 block RAMs, 8 multipliers | over on LUTs | 40,628 LUT4 and 6,363 CCU2C (53,354 LUT4 in all), 25,338 FF, 94 DP16KD, 11 MULT18X18D (synthesis at 75c1cfb) |
| every port has its pin and I/O standard | met | `make pincheck` against the device database, 163 port bits on 168 balls (`doc/pins.rst`) |
| protocol of the frame-buffer handoff model-checked | met | `make model`: three Murphi models pass, ten planted protocol bugs caught (`doc/spec/handoff.rst`) |

### Units

LUT4 counts logic and carry LUTs (a CCU2C is two). The out-of-context runs use `--placer static` and
the seeds named in their records.

| unit | estimate | built (LUT4, EBR, MULT18) | alone (MHz) | record |
| --- | --- | --- | --- | --- |
| host bridge, register file, clocks, resets, wrappers | 1,600 LUT, 2 RAM | host bridge 583, register file 592, FIFOs in LUT RAM | not run | `doc/spec/host.rst` |
| slice encoder with rate control (x4) | 5,900 LUT, 3 RAM, 2 MULT | 7,315, 2, 1 each | 77.8 to 89.4 at a 73 target | `runs/ooc-slice-encoder` |
| DSU-VLC group former (x2) | 3,000 LUT | 2,823 each | 73.0 to 76.7 | `runs/ooc-substream-mux` |
| substream mux (x2) | 2,600 LUT, 24 RAM | 3,399, 18 each | 98.2 to 100.1 | `runs/ooc-substream-mux` |
| slice interleaver and output packer | 1,000 LUT, 8 RAM | 954, 0 (the encoder buffers sit in the muxes) | 197 (packer) | `doc/spec/mux.rst` |
| speed bridge | 3,800 LUT, 16 RAM | 5,552, 6 plus the capture and readout FIFOs | clk_mem 118 to 127 for 133.33, clk_vid 122 to 132 for 150 | `runs/ooc-bridge` |
| LVDS link transmitter | 1,200 LUT, 4 RAM | 427, 4 | clk_link 164 to 168 for 150 | `doc/spec/link.rst` |
| trace capture | 2,600 LUT, 40 RAM | 1,285, 40 | not run | `doc/spec/trace.rst` |

### Timing

The whole device was placed and routed twice (`runs/pnr-first`, `runs/pnr-second`), each time from a
clean clone and with seed 1. Neither run meets timing. The second is the plain `make pnr` run, which
fails on timing after writing its report.

| clock | target MHz | first run, c622b9f (`--timing-allow-fail`) | second run, 75c1cfb |
| --- | --- | --- | --- |
| clk_core | 55.00 | 37.84 | 54.76 |
| clk_mem | 133.33 | 33.77 | 72.80 |
| vid_clk | 150.00 | 90.16 | 114.97 |
| clk_link | 150.00 | 140.47 | 141.34 |
| usb_clk | 60.00 | 100.17 | 125.98 |
| clk_osc | 25.00 | 72.82 | 80.80 |

Alone, the whole core reaches 63.4 and 66.7 MHz on two seeds after the later group former fix
(`runs/ooc-core`, 300a445), short of the 73 MHz aim. The routed crossing from clk_core to clk_link
(9.63 ns) exceeds its bound of one link clock (6.67 ns); the other 17 clock pairs are within their
bounds. Hold is not reported by nextpnr-ecp5 and was not checked.

### Checks

| check | result | where |
| --- | --- | --- |
| `make test` (CI) | 736 passed, 0 failed at c013484, 25 minutes from a fresh clone (`runs/ci`) | `.ci/run` |
| Murphi models (`make model`) | 3 of 3 pass, 10 planted bugs caught | `doc/spec/handoff.rst` |
| model, full size | 28 of 28 round trips bit-exact | `runs/model-full` (8f20945) |
| top level, full size | 3 of 3 bit-exact | `runs/tb-full` (fa6e56f, 507505b, 8023310) |
| slice encoder, full size | 28 of 28 cases match the model trace | `doc/spec/encoder.rst` |
| line coverage of the RTL over the CI scenarios | 97.7 % (2,467 of 2,525 lines), but the target refused the figure because `ci_reset_mem` failed at that commit | `runs/coverage` (316cc7e) |
| smoke scenario on the synthesized netlist | **fails** | `runs/netlist-smoke` |
| four-state run from reset | **fails** on `sd_dq` (X until clk_mem runs); the `published_valid` fault it found is fixed | `runs/fourstate` |
| timing on four seeds | not run | |

## Known issues

Each item is open. Work may land with them, and the release waits on the first five.

1. **Timing is not closed.** The core at 55 MHz, clk_mem at 133.33 MHz, clk_vid and clk_link at
   150 MHz all fail in the whole design (figures above). The core's enable is now a replicated
   register, the SDRAM command path has a register stage per pin side and the FIFO pointer decode is
   registered, and the second whole-device run reaches 54.76 MHz on the core, 72.8 on clk_mem, 115 on
   clk_vid and 141 on clk_link. No floorplan is applied yet.
2. **The link FIFO crossing is too long.** Its routed path from clk_core to clk_link is 9.63 ns against
   the 6.67 ns bound of one link clock, so Gray pointer bits could arrive in different link clocks. A
   floorplan or a register stage at the read side must bring it under the bound.
3. **The synthesized netlist does not capture a frame.** In `make netlist-smoke` the capture-domain
   reset `rst_cap_n` never rises, although its input and a twin synchronizer on clk_mem release. The
   elaborated RTL with the same primitive models passes. The cause is not found, and it may be in a
   synthesis mapping or in a cell model that only the netlist uses (`runs/netlist-smoke`).
4. **SDRAM data pins drive low from configuration until clk_mem runs**, because the output-enable flop
   of `io_bidir_reg` has no reset. The parts do not drive then, so nothing contends, but the bus should
   be released. A preset from the memory-domain reset needs a reset port on the wrapper.
5. **Release runs not made.** Timing on four seeds, hold and I/O timing (nextpnr-ecp5 reports
   neither), `make full` from a clean checkout, and line coverage at a commit where every scenario
   passes are still to be run.
6. LUTs exceed the estimates: the slice encoder (7,315 against 5,900) quantizes all twelve samples of
   a group in parallel to close its loops in six clocks, the speed bridge (5,552 against 3,800) spends
   most of the difference on its four slice unpackers, and the mux (3,399 against 2,600) on its shift
   network. The design has 53,354 LUT4 against about 45,000.
7. FAULT_COUNT counts a frame when a source fault arrives while a capture is open, judged from STATUS
   and a 255-clock hold in the register file. An exact `frame_dropped` pulse from the speed bridge was
   written and tested but is not connected to the top level.
8. CI takes about 25 minutes against the 20-minute aim. Synthesis (8 to 16 minutes on one core) and
   place and route without timing-driven placement (about 15 minutes) are most of it.
9. The SDRAM read-capture budget uses assumed pad and board figures, and the clock crossings are bounded
   only by the longest routed path of each clock pair, which is all that nextpnr lists.
10. A memory-domain soft reset drops CKE for about 150 ns, which the SDRAM model accepts as a legal
   power-down. Whether CKE must stay high in that reset is not settled in the specification.
11. The first frame after a source fault is captured only after a whole frequency window (41 µs), so on
    the short CI rasters capture resumes several frames later. At 4K it is the next frame.
12. The capture FIFO peak fill is not reported, because its level is not visible at a register, and the
    SDRAM model does not check slot bounds.
13. The trace unit's second trigger level, stop and re-arm are exercised only by its unit testbench.
14. The parameter sets are not tuned: 4:2:2 text at 6 bpp decodes at 23.8 dB luma and 19 dB chroma.
15. A planted luma-shift fault at QP 0 and 1 is not caught by `ci_420_8bpp`, because that frame never
    codes below QP 2.
16. The per-slice checksum in the mux words and the third trace trigger level of the later design
    change are not started.
17. The core relies on the speed bridge to abort only a frame whose first pixel the core has taken,
    because a cut frame's first word left in a readout FIFO cannot be told from the next frame's
    (`doc/spec/mux.rst`). No test checks that the bridge keeps to this.
18. A FIFO version with both its full and not-empty flags registered stopped every speed bridge scenario
    in one top-level run, and the cause was not found (`runs/pnr-first`). The version in use registers
    the not-empty flag and the converted pointers and passes every test.
