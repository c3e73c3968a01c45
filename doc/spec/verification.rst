Verification
============

The top-level testbench ``tb_top`` runs ``swingbridge_top`` under
Verilator with ``--timing`` and ``-DSIMULATION``. Every pin of the device
is driven or checked by a model written from the interface specification
and the requirements, never from the RTL. The expected output comes from
the reference model, and the received link stream is compared with it
word for word. A scenario is a short text file that the runner turns into
a plan, which the testbench then executes line by line.

Testbench
---------

====================  ==============================================================
file                  role
====================  ==============================================================
``tb_top.sv``         board clock and reset, the device, the models, plan interpreter
``video_source``      source clock and raster from frame files, planted source faults
``sdram_model``       four x16 SDR SDRAM parts (``sdram_part``) on the shared bus
``usb_host``          bridge chip of the USB FIFO port and the framed host protocol
``lvds_receiver``     bit recovery, lane alignment, framing, CRC and idle checks
``scoreboard``        identifies each received frame and compares it word for word
``tb_pkg.sv``         error counter, CRC-8 and CRC-32, records shared by the models
``run_scenario.py``   model runs, plan generation, simulation and the verdict
====================  ==============================================================

The board oscillator runs at 25.000 MHz. The board reset is held for 2 µs
and the host then stays idle for 4,200 USB clocks before its first
command. Every scenario starts by waiting for STATUS bits 0, 6, 7 and 8
(PLLs locked, source clock present and inside its window, memory
initialized), programs the settings through the USB port and enables
capture before the source sends its first frame start.

Each source frame of a scenario is generated with ``sbdsc gen`` from its
stream's case and frame index, and encoded with ``sbdsc encode`` at frame
number 0. The scoreboard patches the frame number of header word 0 and
checks it on its own, so one encoding serves any capture. Frames differ
by index, so the scoreboard can tell which source frame reached the link.

Models
------

Video source. Edges of ``vid_clk`` are placed on an absolute grid from
the last frequency change, so 150.000 MHz stays exact against the
oscillator over the whole run. Outputs change 100 ps after the rising
edge. A line is HS for ``h_sync`` clocks, ``h_back`` clocks of blanking,
the active run and the rest of ``h_total``. A frame is VS for ``v_sync``
lines, ``v_back`` blank lines, the active lines and the rest of
``v_total``. After the last queued frame the source sends one more frame
start, because a frame is committed at the next frame start. Planted
faults are a clock stop at a line and clock for a time, a frequency
change at a frame start, extra lines, a short or long line and a stuck
VS.

SDRAM model. Each part decodes commands at the rising edge of its own
``sd_clk`` and stores data in a full 4 x 8192 x 512 array. The FPGA pads
have no delay in simulation, so the testbench places the board between
the device and the parts. Clock, command, address, DQM and write data
reach the parts 4.5 ns late (the assumed 4.0 ns clock to pad and 0.5 ns
of flight of the read capture budget in the speed bridge specification),
and read data reaches the device pads 0.5 ns late. The delays are
transport delays made with forked copies of each value, because an
inertial delay longer than half a clock period swallows the clock. Read data for
edge n+1 is driven from tAC after edge n until tOH after edge n+1, and
random data fills the bus between tOH and tAC, so a capture at the wrong
phase fails. DQM masks reads two clocks later and writes in the same
clock. The model enforces the assumed part timing below and reports each
violation with its time and parameter.

===========================  ===========================================
rule                         value
===========================  ===========================================
tRCD, tRP, tRAS min          20 ns, 20 ns, 45 ns
tRAS max                     100 µs
tRC, tRFC                    67.5 ns
tRRD, tWR                    15 ns
tMRD                         2 clocks
tIS, tIH (assumed)           1.5 ns, 0.8 ns on every command edge
tAC, tOH (assumed)           5.4 ns, 2.7 ns at CL 3
refresh                      none more than 15.6 µs apart, at most one behind 7.8125 µs on average
power-up                     200 µs of CKE high, NOP or DESELECT and a steady clock, PRECHARGE ALL,
                             8 AUTO REFRESH, LOAD MODE REGISTER (CL 3), then tMRD
===========================  ===========================================

Capture and readout never use the memory at the same time, so a READ
within 1 µs of a WRITE, or a WRITE within 1 µs of a READ, is an error.
The short rasters leave at least 3 µs between the last write of a
capture and the first read of its readout. A raster without blanking
after its last line leaves less, so its scenario lowers the gap with
``+sdram_share_gap_ns``. The model also rejects
commands before initialization, ACTIVE to an open
bank, access to an idle bank, a WRITE that cuts a READ without DQM on the
read data, reserved mode bits and any command other than DESELECT while
the board reset is held. CKE low after initialization is taken as
power-down. Its entry must find no burst and no refresh running, the
entry and exit edges must carry NOP or DESELECT, and the refresh interval
still applies. After a
memory-domain soft reset it requires a new PRECHARGE ALL, 8 AUTO REFRESH
and LOAD MODE REGISTER before the next ACTIVE, without a second power-up
wait. The reset pulse leaves the register file 256 core cycles after the
write, so the model is told before the write and again 20 µs after the
reply. A PRECHARGE ALL between the two may start the new initialization,
and an ACTIVE after it shows it was ordinary traffic.

USB host. The chip model follows the cycle rules of the host port
specification. It keeps separate tags for every command, checks each
reply's sync, length, CRC-8, tag order and the echo of written data, and
fails a command without a reply within 200 µs. ``usb_gaps`` makes the
chip hold ``usb_rxf_n`` and ``usb_txe_n`` high at random. Cut commands
and commands with a bad CRC are sent without expecting a reply.

LVDS receiver. Each rising edge of the clock lane starts a word, and the
four bits of every lane are taken in the middle of each quarter of the
clock period, which is measured edge to edge (the nominal 6.667 ns after
a pause). The clock lane must show 1100. Each lane is searched on its own
for the nibbles 0001 and 1011, which aligns the lanes, and the nibbles
before them must be idle that alternates between 1111 and 0000. The
receiver then checks:

- at least 4 idle words before every packet, and at least 64 before the
  first packet after power-on and after a link reset,
- the magic byte 0xD5 and a payload length from ``chunk_bytes``,
- the CRC-32 over header and payload,
- a cut packet, recognized when the last two words equal the complement
  of the CRC over the words before them, is counted and never passed on.

Good packets go to the scoreboard and to the received packet file
(``+rx_packets``).

The receiver also checks the slice checksum words (specification,
section Coding) of every packet whose header word 1 has ``slice_check``
set. It rebuilds the four slice streams of a slice row from chunk L of
each line, as the interface specification gives the payload (section
Output link). At the row's last line it looks in each stream for the
first word k whose upper 32 bits are zero, whose low 16 bits are the
CRC-16 of words 0 to k-1 and after which every word is zero. A slice
without such a word is a testbench error. A slice row with a missing or
cut line is not checked. The testbench prints the number of slices
checked and failing, and a run that received complete frames but checked
no slice fails, so a stream without the header bit cannot pass unseen.
``+rx_flip_bit=N`` flips payload bit N of the first checked packet in the
receiver's copy for this check only. After power-on, and after a link reset once it shows on
the lanes, nothing is checked until lane 0 alternates for four idle
words, because the gearbox start shows a few zero words. The 64 idle words
are then counted from the first of those idle words.

Scoreboard. A packet that starts a frame opens a received frame, which
keeps every source frame whose expected packet matches. Each further
packet must be the next line and must match one of them, so the set
narrows and a packet that matches none is reported with the first word
that differs. At the end the complete frames must be exactly the
expected list in order, each with its frame number, frame numbers never
fall, a frame may stop early only where the scenario allows it, and no
frame of a dropped source frame may appear at all.

Running
-------

==================================  ============================================================================
target                              action
==================================  ============================================================================
``make tb-build``                   Verilator build of ``tb_top`` with the whole RTL in ``build/tb/obj``
``make tb-models``                  model self-tests, each against a small counterpart and a bad input
``make tb-short``                   ``tb-models``, every ``tests/cases/tb/ci_*.txt`` scenario (15 in parallel),
                                    ``tb-phase-selftest``, the planted abort of the core's abort contract and
                                    the planted payload bit flip of the slice checksum check
``make tb-full``                    every ``tests/cases/tb/full_*.txt`` scenario
``make tb-planted``                 faults planted in copies of the RTL, outside CI
``make tb-coverage``                CI scenarios on a ``--coverage-line`` build, RTL coverage summary
``make tb-fifo-lockstep``           every library FIFO form beside its registered-flag variant, five seeds
``make tb-fifo-lockstep-selftest``  three planted variants and a planted FIFO that the lockstep must catch
``make tb-phase-selftest``          SDRAM phase and cadence checks on planted scenarios
``make periph-trace-unguarded``     ``trace_pre_write_capturing`` on a trace unit without the TRACE_PRE guard,
                                    which must fail, outside CI
==================================  ============================================================================

Every scenario prints one ``RESULT`` line. A scenario fails on any model
error, a time-out, a missing or extra frame, a model run that fails, a
simulation that ends without a verdict or a post-check that fails. The
simulation log, plan and received packet file are kept in
``build/tb/run/<scenario>/``. A CI scenario simulates 0.3 ms to 0.7 ms of
device time in 4 s to 15 s. The accounting scenarios that place many
resets run longer, up to 2.1 ms for ``ci_fault_count_vid_start``. In the CI trial of e8fab84, beside the
full-size runs, ``tb-short`` was the last check to end, 813 s after the
suite started (CI run record).

Scenario files
--------------

One statement per line, ``#`` starts a comment, and numbers are decimal
unless written with ``0x``. Register names of the interface specification
may stand for addresses.

==========================================  =========================================================
statement                                   meaning
==========================================  =========================================================
``stream N key=value ...``                  a case for ``sbdsc``: class, width, height, chroma, bpp,
                                            slice_height, rc_set, seed
``raster key=value ...``                    h_total, h_sync, h_back, v_total, v_sync, v_back for later
                                            sources (0 totals take the active size plus blanking)
``prologue``                                power-on, host start, wait for STATUS bits 0, 6, 7, 8
``settings N``                              write the five shadow registers of stream N and commit
``source N a-b [key=value]``                queue source frames a to b of stream N, with mhz, ppm,
                                            extra_lines, short_line, short_clocks, long_line,
                                            long_clocks, stuck_vs, stop_line, stop_clock, stop_us,
                                            cut_lines (the next frame start follows that many lines),
                                            vs_lead (a one-clock vid_vs that many clocks before the
                                            first active line, in place of the sync and back porch)
``video_start``                             start the source on its queue
``expect N i k``                            frame i of stream N must arrive complete as frame number k
                                            (``*`` for any frame or any rising number)
``forbid N i``                              no packet of frame i of stream N may reach the link
``allow_partial``, ``complete_after_mark``  a frame may stop early, and so many complete frames must
                                            start after the last reset
``write``, ``read_expect``, ``read_range``  register access, value and mask, or inclusive range
``save``, ``compare_saved``                 registers that must not change
``soft_reset bits``                         SOFT_RESET write, with the models told of the reset
``abort_at_slice_end row delay``            force the core's abort after slice 0's end token of the
                                            slice row, delay enabled clocks later
``host_partial n reg value bad_crc``        the first n bytes of a write, optionally with a bad CRC
``wait_source f l``, ``wait_mid_packet n``  wait for a source position, or for packet n on the link
``wait_frames us``, ``wait_link_quiet``     wait for the expected frames, then for an idle link
``monitor_status us``                       poll STATUS in the background, capture and readout must
                                            never show active together
``decode_check``                            decode each received frame with ``sbdsc decode`` and
                                            compare it with the encoder's reconstruction
``sdram_initializations n``                 the SDRAM model saw exactly n initializations
``plusarg``, ``timeout_us``                 simulator arguments and the scenario time limit
``wait_source_done``                        wait until the source has sent its last frame start
``trace_read file words``                   read all 10,240 trace samples into ``file`` and check
                                            them (see Trace at the top level)
``trace_run a b mask value``                trace samples ``a`` to ``b`` of the last readout all match
``trace_differs a b mask value``            none of trace samples ``a`` to ``b`` matches
``expect_lost n``, ``account_frames``       FAULT_COUNT reads n, and started frames equal
                                            FRAMES_COMMITTED plus every FAULT_COUNT read so far
``vid_reset_near_pixel line clock lead``    vid reset placed lead clk_vid clocks before the first
                                            pixel of the next armed frame, counted once if it started
``mem_reset_at_commit``                     mem reset asserted in the clk_mem clock of the next commit
``reset_after_start vid|mem n``             reset asserted n clk_vid edges after the edge of the next
                                            start, counted once
``expect_late_drops n``                     at least n drops from a start pulse that reached clk_mem
                                            after the slot was freed
``expect_drops_in_core_reset n``,           so many drop pulses reached the register file during a
``expect_early_vid_resets n``               core reset, at least n counted vid resets within 30 ns of
                                            the start
``expect_encoded_received``                 FRAMES_ENCODED equals the whole frames received
``cf_peak_clear_at_level point``            clear pulse in the arrival clock of a CF_PEAK level or in
                                            the clock after it, CF_PEAK 0 until the next level
``monitor_cf_stale``,                       STATUS bit 10 against the level arrivals in every core
``expect_cf_stale_edges n``                 clock, and at least n rises and n falls
``arm_mark``, ``expect_arm_hits n``         place the ARMs after the mark against their frame's first
                                            pixel in clk_vid edges, up to the first that capture can
                                            take, and at least n marks ended one edge after the pixel
``watch reg mask low high us``              poll a register in the background, the masked value must
                                            stay inside the inclusive range
``core_reset_in_packet n words``            core reset pulse once good packet n lacks that many link
                                            words at the receiver
==========================================  =========================================================

Scenarios
---------

The short rasters keep the 4K rules for sync order and a frame start
before every frame, with 16 clocks of front porch and two blank lines
at the bottom. Capture takes one frame in three, so seven source frames
give captures of frames 0, 3 and 6 numbered 0, 1 and 2.

============================  ==================================================================  ========
scenario                      stimulus and checks                                                 review
============================  ==================================================================  ========
ci_422_8bpp                   384x8 gradient, frames 0, 3 and 6 bit-exact, cadence, counters      R4, R8
ci_422_6bpp                   384x8 text at 6 bpp, set 1, slice height 4                          R4
ci_420_8bpp                   384x8 noise in 4:2:0, the dropped chroma is random                  R4
ci_420_6bpp                   384x8 edges in 4:2:0 at 6 bpp, slice height 2                       R4, R14
ci_qp01_422_8bpp              384x4 gradient, frames 0 and 3 code groups at QP 0 and 1 with luma
                              residuals (case ``ci_qp01_gradient_422_8bpp_384x4``)
ci_qp01_420_8bpp              the same in 4:2:0 (case ``ci_qp01_gradient_420_8bpp_384x4``)
ci_full_width                 3840x4 edges, the full width end to end, peak fills shown           R10, R11
ci_readout_stalls             768x6 noise with ``+sdram_stall_permille=300``                      R12
ci_vid_150mhz                 source at exactly 150.000 MHz, no fault, FREQ_MEASURED near 6,144   R1
ci_vid_148m5                  source at 148.5 MHz, no fault, FREQ_MEASURED 6,080 to 6,086         R1
ci_clock_drift                oscillator 100 ppm slow, source 300 ppm fast, 768x6 in 4:2:0        R1
ci_clock_stop                 clock stops 5 µs in a captured frame, frame dropped, flagged        R1, R8
ci_extra_lines                a captured frame grows two lines, line count fault, not committed   R9
ci_raster_faults              long line, short line and stuck VS in captured frames, dropped      R9
ci_clock_stop_idle            clock stop outside a capture, flagged, FAULT_COUNT stays 0          R1
ci_vid_297mhz                 frames at 297 MHz flagged and never committed, then clean frames    R2
ci_last_packet                one frame and its closing frame start, every packet leaves          R10
ci_reset_vid                  vid reset mid-line of a captured frame, next frame whole            R6
ci_reset_mem                  mem reset mid-packet, SDRAM re-initialized, next frame whole        R6, R13
ci_reset_core                 core reset mid-packet, the frame is read again whole                R6
ci_reset_link                 link reset mid-packet, cut packet, 64 idle words, next frame        R6
ci_reset_usb                  usb reset during capture, a command at once, video unaffected       R6, R7
ci_trace                      one source frame captured three times, trace enabled mid-frame      R16
ci_trace_levels               trace stop and re-arm, both levels with counts, PRE 1,000 and       R16
                              7,000, all 10,240 samples read and checked
ci_trace_three_levels         three trace levels with counts at PRE 2,000 and 6,000, a two-level  R16
                              arm between them, all 10,240 samples read and checked
ci_trace_three_neutral        one source frame captured six times, trace off, then three trace    R16
                              levels armed mid-frame, every frame bit-exact
ci_settings_change            format, bpp, width and slice height change, link-only decoding      R5
ci_settings_illegal           width, height, slice height, bpp and set refused, old set in force  R14
ci_host_cut                   write cut in its payload, bad CRC, unmapped read, nothing changes   R7
ci_handoff_reset_at_offer     core reset near the first commit, the frame is offered again        R6
ci_handoff_stale_words        frame without active lines, frame cut after one line, slow SDRAM    R9
ci_handoff_readout_guard      readout slowed past the third frame start, capture waits for it     R8
ci_handoff_abort_rearm        line error in a capture, next frame at once, the one after at +3    R8
ci_handoff_vid_reset_cadence  vid reset right after a commit, the next grant never early          R6, R8
ci_fault_count                FAULT_COUNT and FAULT_STICKY after two faults in one capture, a     R9, R16
                              drop right after a drop and two faults outside a capture
ci_fault_count_resets         vid reset in a captured frame, counted once                         R6
ci_reset_mem_capture          mem reset 5 µs into a capture, counted once, SDRAM initialized      R6, R13
ci_armed_no_pixels            armed frame ended by vid_vs before its first pixel, bit 4, the      R8, R9
                              next frame armed at once, not counted
ci_settings_count             SETTINGS_STATUS count 0 after power-on, power-on set published,     R14
                              only accepted commits counted
ci_capture_overflow           3840x4 frame at 297 MHz inside a widened window, FIFO overflow      R2, R3
                              only, one count, CF_PEAK 1,010 to 1,018, next frame at once
ci_cf_peak                    CF_PEAK 0 before the source runs, 1 to 500 after frames, 0 after    R3
                              PEAK_CLEAR and after a core reset with the source idle
ci_capture_disable            capture enable cleared in a captured frame, which is committed
                              and read whole, none while clear, then the next frame number
ci_freq_window_live           FREQ_WINDOW changed while the source runs, FAULT_STICKY bit 1 set   R2
                              and STATUS bit 7 clear within two windows, back with the default
ci_commit_at_arm              SETTINGS_COMMIT timed from one clk_vid edge before the grant to     S2
                              one after it, every frame bit-exact under one of two sets
ci_peak_clear_collision       PEAK_CLEAR in the clock of a new encoder buffer peak, clear wins    R16
ci_reset_command_in_flight    vid, mem and link resets with a register read in flight, every      R6, R7
                              read answered, frames whole afterwards
ci_abort_readout              mem resets on a readout, core aborts at and before the last         R6
                              packet (ignored), abort contract kept, no frame_done for a cut
                              frame, FRAMES_ENCODED 4
ci_fault_count_mem_reset      host mem reset in a capture, mem resets in the commit clock and     R6, R16
                              0 to 3 clk_vid edges after a start, each counted once, started =
                              committed + lost, a drop through the late flag
ci_fault_count_vid_start      16 vid resets from 6 clk_vid clocks before to 4 after the first     R6, R16
                              pixel and 3 at the start edge or one after, counted once when
                              the frame started, none otherwise
ci_fault_count_core_reset     vid and core reset in one write during a capture, the drop          R6, R16
                              reaches the register file in the core reset, counted once
ci_abort_eop_encoded          aborts in three eop_write clocks and a mem reset at the last        R6
                              word, FRAMES_ENCODED equals the whole frames received
ci_abort_tail                 3840x4 gradient, core aborts forced in the tail state of two        R6
                              frames and a mem reset placed in that of a third, with packets
                              still in the link FIFO, all ignored, every frame whole with
                              frame_done once the FIFO is empty, each counted once
ci_cf_peak_clear_level        clear pulse in and one clock after a CF_PEAK level's arrival        R3, R16
ci_cf_peak_stale              STATUS bit 10 in every core clock, source clock stopped twice and   R3, R16
                              a core reset while it is stopped
ci_sdram_phase_early          clk_sdram at 2.48 ns with the board delays of the section Speed     H3
                              bridge, Top-level scenarios
ci_sdram_phase_late           clk_sdram at 3.61 ns, board delays of the same section              H3
ci_ck_guard_422_8bpp          576x4 noise, slice height 1 (24 groups), guard forcing QP 15,
                              every slice checksum checked, decoded with the slice check
ci_ck_guard_422_6bpp          the same at 6 bpp, set 1
ci_ck_guard_420_6bpp          384x4 noise in 4:2:0, slice height 2 (32 groups), substream 2
                              unused, guard forcing QP 15
ci_ck_full_stream             1152x4 text, slice height 1, one slice of frame 0 takes 47 of
                              its 48 words, so its checksum word is the slice's last word
ci_ck_abort_slice_end         576x4 noise, core aborts after slice 0's end token, meeting the
                              end token, the checksum load and the checksum write, each
                              followed by a mem reset, the next two frames whole
ci_arm_first_pixel_power_up   384x8, vid_vs 32 clocks before the first line, the first ARM
                              after power-up one edge after the first pixel, every frame
                              sent bit-exact
ci_arm_first_pixel_mem_reset  the same raster, four mem resets with capture off, the first ARM
                              after two of them one edge after the first pixel
ci_arm_first_pixel_width      the same raster at 384x8 and 768x6, four width changes to 768
                              with capture off, the first ARM after three of them one edge
                              after the first pixel
ci_vs_after_last_pixel        384x8 with vid_vs in the clock after the last pixel, frames 0, 3
                              and 6 committed and bit-exact, no fault bit
ci_vid_reset_window           six vid resets between captures at points of the watchdog window,
                              STATUS bit 7 and FREQ_MEASURED watched, no fault, no frame lost
ci_core_reset_last_packet     3840x4, host core reset once the last packet is on the lanes,
                              a whole copy of the frame after the reset
ci_core_reset_packet_tail     the same with the reset pulse 24 link words before the end of
                              the last packet, a whole copy after the reset
ci_vid_151m3_refused          source at 151.3 MHz, FREQ_WINDOW reads 0x1826_170C, bit 1 set,
                              STATUS bit 7 clear, nothing committed
ci_vid_150m9                  source at 150.9 MHz, FREQ_MEASURED 6,179 to 6,183, frames 0, 3
                              and 6 bit-exact
full_4k_text_422_8bpp         one 3840x2160 frame on the 4400x2250 raster at 148.5 MHz            R3, R10
full_4k_text_422_8bpp_trace   the same frame, three trace levels armed at output line 1000,       R16
                              trigger at 1082
full_4k_edges_422_8bpp_rb150  3840x2160 at 150 MHz on a 2000x2222 raster, CF_PEAK at most 500     R3
full_4k_<class>_...           the other 27 full-size model cases on the 4400x2250 raster,         R3, R10
                              written from the case files, peak registers read
full_4k_cadence_422_8bpp      four frames, capture of frame 3 after the commit of frame 0,        R8
                              readout time checked (section Speed bridge, Top-level scenarios)
============================  ==================================================================  ========

Every CI scenario also runs the SDRAM checks over all of its traffic
(R13), and the receiver checks idle, CRC and framing on every packet
(R10).

Fault counting
--------------

The fault scenarios read FAULT_COUNT where the frame in question has
ended and the next one has not reached its first active line. Each read
clears the counter, so every count belongs to one event. FAULT_STICKY is
cleared by writing back the bits just seen.

============  ===========================================  ========  ===========  ============
source frame  stimulus                                     captured  FAULT_COUNT  FAULT_STICKY
============  ===========================================  ========  ===========  ============
3             long line at active line 1, short line at 5  yes       1            bit 2
4             two extra lines                              at once   1            bit 3
6             long line                                    no        0            none
10            5 µs clock stop in the last blank line       no        0            bit 0
============  ===========================================  ========  ===========  ============

The short line of frame 3 sets no bit of its own, because a frame is
checked only while it is armed or captured and the long line has already
aborted it. The long line of frame 6 sets nothing for the same reason.
``ci_fault_count_resets`` resets the vid domain at line 6 of a captured
frame and expects one count. ``ci_reset_mem_capture`` resets the mem
domain 5 µs into a capture and expects one count, as the interface
specification gives for a mem reset. ``ci_armed_no_pixels`` ends an
armed frame with a vid_vs before its first pixel. It expects bit 4, no
count, the next frame captured at once and the capture after that three
frames later.

``ci_capture_overflow`` widens FREQ_WINDOW to 5,900 to 13,000, so a 297
MHz frame is not a window fault, and captures one 3840-pixel frame at
297 MHz. The active line brings 186 Mword/s against about 128 Mword/s of
SDRAM writes, so the capture FIFO overflows in the second line. It
expects bit 5 alone, one count and the next frame at 148.5 MHz captured
at once.

Frame accounting and CF_PEAK status
-----------------------------------

The accounting scenarios hold the rule of the interface specification
that every started frame ends either committed or counted in
FAULT_COUNT. Capture can set STATUS bit 2 for a single clk_vid cycle that
no read sees, so the testbench counts starts from the bridge's start
pulse (``u_speed_bridge.starting_vid``). ``expect_lost`` and
``account_frames`` add up their FAULT_COUNT reads, and ``account_frames``
runs with the source idle and the link quiet.

Most of these meetings cannot be placed from the pins, and the trace
probe bus carries no capture start, eop word or CF_PEAK arrival. We
therefore place them by hierarchical name:

- ``vid_reset_near_pixel`` forces the register file's reset pulse for one
  core clock, timed from the source model's line and clock, because a
  host write leaves 256 core clocks later.
- ``mem_reset_at_commit`` forces ``rst_mem_n`` low right after the clk_mem
  edge that raises the slot controller's commit pulse.
- ``reset_after_start`` forces ``rst_vid_n`` or ``rst_mem_n`` low right
  after a clk_vid edge counted from the start, for 24 clk_mem cycles.
- ``abort_readout eop_write`` forces the core's abort input in the clock
  in which the packer writes the frame's last eop word.
- ``abort_readout tail`` forces the core's abort input in the first clock
  of the tail state (probe state 5), and ``abort_readout tail_mem``
  forces the register file's mem reset pulse there. Both log the link
  FIFO level when the abort reaches the core, and then expect the core to
  stay in the tail state until frame_done, the FIFO to be empty at
  frame_done, FRAMES_ENCODED to step by one and the frame to arrive whole.
- ``cf_peak_clear_at_level`` finds a level's arrival clock from
  ``window_update`` in the bridge and forces the register file's clear
  pulse. ``reg_peak_clear_clock`` checks in the register file bench that
  the pulse of a PEAK_CLEAR write is high in the clock after its request
  clock and only then.
- ``monitor_cf_stale`` compares STATUS bit 10 with the arrivals from
  ``window_update`` in every core clock.

``ci_fault_count_core_reset`` places its resets with one SOFT_RESET write
(0x05) and reads ``frame_dropped`` and ``rst_core_n`` at the top level
only to show that the drop arrived during the core reset.

In the run of ``ci_fault_count_vid_start`` on the RTL of 1a4c7fb, five
of the sixteen placed resets reached clk_vid before the frame started
and were not counted, and eleven reached it 6.7 ns to 40.4 ns after the
start and were counted once each, seven of them within 30 ns. None of
these drops, nor those of the three resets at and after the start edge,
came through the bridge's late flag, because the start pulse reached
clk_mem no later than the vid flush. The late flag is exercised by the
mem resets after a start in ``ci_fault_count_mem_reset``, which clear
the slot table at once, and all three of them were counted through it.

The register file bench places SETTINGS_COMMIT and PEAK_CLEAR writes on
the bus one request per clock. Clock 0 is the request clock of the
commit that starts a check.

==========================  ================================================  ================================================
case                        requests                                          checks
==========================  ================================================  ================================================
reg_commit_back_to_back     commits in clocks 0 and 1                         bit 6 in clock 2, the count unchanged in clock
                                                                              13 and one higher from clock 14, never two
reg_commit_second_set       commit, FRAME_WIDTH 100 in clock 1, commit in 2   the first set published, no refusal, bit 6
reg_commit_last_clock       commit, FRAME_WIDTH 100 in clock 1, commit in 13  bit 6 cleared by the commit in clock 0, set
                                                                              by the one in 13, the first set published
reg_commit_after_check      commit, FRAME_WIDTH 100 in clock 1, commit in 14  first set counted and bit 6 clear in clock 15,
                                                                              status unchanged up to clock 27, the second
                                                                              set refused in clock 28
reg_peak_clear_clock        PEAK_CLEAR in clock 0                             clear pulse in clock 1 only
==========================  ================================================  ================================================

With ``+break_rules`` the bench expects the later set of each pair, as
a check that restarts would give, and the four commit cases fail (``make
periph-bad-input``).

``reg_commit_after_check`` failed on the RTL of 1a4c7fb. A read in clock
13 of the second check returned 0x002F0005, with the width flag (bit 2)
already set while bit 1 and the count still held their old values. Bits
2 to 5 changed at the end of clock 12, one clock before the interface
specification gives, because ``settings_check`` registered its flags at
the edge that raised ``done``. The register file now holds bits 2 to 5
itself from the done cycle, next to bit 1 and the count, and the case
passes on the RTL of 2f321a9.

Trace at the top level
----------------------

The probes are not visible at the pins, but the mux specification
(section Status and probes) names two fields whose behaviour the
testbench can predict. The output line (bits 19:8) holds during a line, steps by one and
restarts at 0 when the control state (bits 3:1) goes from idle to settle.
``lf_wr`` without ``lf_full`` (bits 6 and 7) marks one link FIFO word, and
a frame is 2 header words and 48 payload words for each of its 8 lines at
384 pixels and 8 bpp. The triggers are placed on the output line, and
``trace_read`` checks every sample of the readout:

- the control state is 0 to 4,
- the output line holds, steps by one or restarts at 0,
- between two frame starts there are exactly 400 link FIFO writes, and at
  least one such whole frame is in the readout,
- after 10,240 reads of DATA_LO, READ_INDEX is back at 0.

``ci_trace_levels`` runs three captures on one stream.

=======  =====  ====================  ====================  =====================================================
capture  PRE    level 1               level 2               checks
=======  =====  ====================  ====================  =====================================================
1        0      control state 7       mask 0                never fires, stopped: status 0, COUNT 0, DATA_LO 0
2        1,000  line 7, count 1       line 2, count 5       armed between frames: no trigger at the next line 2,
                                                            level 1 fired after line 7, trigger at the fifth
                                                            line 2 sample of the frame after, samples 995 to 1,000
3        7,000  line 3, count 12      line 3, count 25      trigger on the 37th sample of line 3 (6,964 to 7,000
                                                            on line 3, 6,963 not), all 10,240 samples read
=======  =====  ====================  ====================  =====================================================

The counts stay below the 67 samples that an output line of these frames
lasts, because the run checks assume the matches and the trigger lie in
one line. The readout sends its reads back to back in blocks of 1,024
commands. It takes 10.9 ms of device time and about 80 s of wall time,
which makes ``ci_trace_levels`` the longest CI scenario.

``ci_trace_three_levels`` runs three captures on one stream. Level 3 of
the first capture also matches line 5, so a level 3 that counted the
sample on which level 2 fires would trigger one sample early, and one
armed by level 1 would trigger in line 4.

=======  =====  =================  =================  =======================  ==========================================
capture  PRE    level 1            level 2            level 3                  checks
=======  =====  =================  =================  =======================  ==========================================
1        2,000  line 2, count 5    line 5, count 7    lines 4 to 7, count 11   trigger on the 18th sample of line 5,
                                                                               samples 1,982, 1,983 and 2,000 read
2        2,000  as capture 1       as capture 1       left set, two levels     trigger on the seventh sample of line 5,
                                                                               samples 1,993, 1,994 and 2,000 read
3        6,000  line 1, count 30   line 3, count 0    lines 6 and 7, count 70  trigger on the third sample of line 7
                                                                               (5,998 to 6,000 on line 7, 5,931 to
                                                                               5,997 on line 6, 5,930 not), all 10,240
                                                                               samples read
=======  =====  =================  =================  =======================  ==========================================

``ci_trace_three_neutral`` sends one source frame six times. The trace
is off for the first frame. In the middle of the second, CONTROL bit 1
is set and three levels are armed with PRE 5,000 (line 3 count 4, line 4
count 9, line 6 count 3). The capture triggers in the fourth frame and
is read during the sixth, and all six frames are compared with the same
model packet file.

``full_4k_text_422_8bpp_trace`` sends the frame of
``full_4k_text_422_8bpp`` and arms three levels at link packet 1,000
with PRE 5,000: level 1 on line 1,080, level 2 on the tenth sample of
line 1,081 and level 3 on the fifth sample of line 1,082.
``full_scenarios.py`` writes it from the same case file. Both scenarios
compare the frame with the same model packet file, so a pass of both
shows that the armed and triggered trace leaves every link word
unchanged.

On the RTL of dd7b79a, ``ci_trace_three_levels`` and
``ci_trace_three_neutral`` pass, and so does a copy of the first with the
status reads 8 packets and 100 µs earlier. ``full_4k_text_422_8bpp_trace``
passes bit-exact, with its received packet file equal to the model's line
for line (71.35 ms simulated in 763 s beside other work).

Capture FIFO peak
-----------------

CF_PEAK is read in ``ci_cf_peak`` before the source starts, after
captured frames, and after PEAK_CLEAR and a core soft reset with the
source idle. It is also read at the end
of ``full_4k_edges_422_8bpp_rb150``, where the active lines come at
93.75 Mword/s. CF_PEAK counts both capture FIFOs, and capture stops at
508 words in either of them, so an overflow shows as 1,010 to 1,018
(``ci_capture_overflow``). The full-size scenario fails above 500 words,
well above the need from which the FIFO is sized (section Speed bridge,
Capture FIFO size) and well below an overflow.

Results
-------

The runs below used ``tb/top/run_scenario.py`` with a testbench that
``make tb-build`` built from the sources of cca24c6, whose RTL and
testbench are those of the commit that adds this table. The CI scenarios
ran two at a time (``--jobs 2``) instead of the fifteen of ``make
tb-short``, and took 4.4 minutes together.

============================  ===========  ========================================================
scenario                      result       figures
============================  ===========  ========================================================
all 37 CI scenarios           36 pass      ``ci_reset_mem_capture`` fails, see below
ci_trace_levels               pass         10,240 samples, 2 whole frames of 400 link FIFO writes
ci_cf_peak                    pass         CF_PEAK 17 words after three 384x8 frames at 148.5 MHz
ci_capture_overflow           pass         CF_PEAK 500 words, the level at which capture takes it as full
full_4k_edges_422_8bpp_rb150  pass         bit-exact, CF_PEAK 22 of 512 words, 67.65 ms in 711 s
full_4k_text_422_8bpp_trace   pass         bit-exact, received file equal to the model's, 71.35 ms in 875 s
============================  ===========  ========================================================

The CF_PEAK of 22 words at 150 MHz with reduced blanking is within the
30 words of stall and crossing latency that the capture FIFO sizing of
that commit allowed for, and 478 words below the level at which capture treats the
FIFO as full. ``full_4k_text_422_8bpp_trace`` passed on the RTL of bd9e5c6
as well, and there its received packet file equals the model's packet
file line for line.

Every new CI scenario was also run once with one expectation changed (a
count of 2, a nonzero CF_PEAK after a clear, frame 6 instead of 4, a
commit count of 1 at power-on, a trace status of 5, a trace run one
sample longer and 401 writes per frame), and each failed on that line.
On the RTL of bd9e5c6, before the frame_dropped pulse and CF_PEAK,
``ci_fault_count_resets`` fails (FAULT_COUNT 0 after the vid reset) and
``ci_cf_peak`` fails (0x0064 unmapped), and ``ci_capture_overflow``
fails on both (FAULT_COUNT 0, because that RTL did not count an
overflow). ``ci_fault_count``,
``ci_armed_no_pixels`` and ``ci_settings_count`` pass there too, because
that RTL already behaved as the rules now written.

``ci_reset_mem_capture`` first failed in the SDRAM model with ``tRAS max
exceeded``. The mem reset arrived while capture held rows open, and the
controller dropped CKE in reset and then waited the 200 µs power-up time
before its PRECHARGE ALL, so the rows stayed active for 207 µs with no
refresh. The controller now keeps CKE high through a soft reset and goes
from the release straight to PRECHARGE ALL (section Speed bridge, SDRAM
controller), and the scenario passes.

Not checked at the top level: the FAULT_COUNT stop at 0xFFFF and the
SETTINGS_STATUS wrap at 65,536 (too many frames or commits for a CI
run), a dropped frame from a failed commit check, and the CF_PEAK value against the true FIFO fill, which the pins
do not show.

Self-tests
----------

Each checker is run against a small counterpart written from the same
documents and then once on a bad input, which must fail.

=================  =========================================  ====================================================
model              counterpart                                bad inputs that must be reported
=================  =========================================  ====================================================
sdram_model        directed command sequence at 133.3 MHz     tRCD, tRAS, tRP, no initialization, short power-up,
                                                              missing refresh, reset not DESELECT, CL 2,
                                                              command changing at the edge, wrong read data,
                                                              a READ right after a WRITE, power-down entry
                                                              during a read burst
lvds_receiver      serializer of the link format              bad CRC, 2 idle words between packets, 40 idle
                                                              words at power-on, a payload bit flipped in the
                                                              slice check copy; a cut packet is counted and
                                                              passes, every slice checksum is checked, and the
                                                              received file equals the sent one
usb_host           bridge side of the framing                 bad reply CRC, wrong reply tag
video_source       raster monitor rebuilding the frame        a long line
scoreboard         packets of a model packet file             a flipped bit, a changed frame number, a missing line
=================  =========================================  ====================================================

The ``sdram_model`` self-test allows power-down, because its planted
power-down cases need CKE to fall. The bridge and top-level testbenches
leave power-down off, so there CKE must never fall after initialization,
soft resets included. ``make sdram-cke-selftest`` checks that rule in CI
on a bench of its own, ``sdram_cke_selftest``, which places the model
with power-down off as those testbenches do. The bench initializes the
parts, opens and closes one row and refreshes every 7 µs.

==========  ==========================================================  ==============================================
case        stimulus                                                    passes when
==========  ==========================================================  ==============================================
good        no CKE change                                               the model reports no error
drop        CKE low for eight clocks on NOP edges, no burst and no      the first error is ``CKE low after
            refresh running                                             initialization``
reset_drop  CKE low with DESELECT inside a memory-domain soft reset,    the same error
            before its PRECHARGE ALL, as the controller once did
            (see Results)
==========  ==========================================================  ==============================================

The bad input of this self-test is the model without the rule. A copy of
``sdram_part.sv`` with the rule's line deleted must fail both drop cases
and pass the good one.

On the models of 52497a6 the three cases pass, and the drop cases report
the rule's error at clock 29,594 and 29,595 on all four parts. With the
rule's line deleted, ``drop`` and ``reset_drop`` failed with no error
reported and ``good`` passed. The bench builds in about 50 s, and each
case runs in under a second.

Coverage
--------

``make tb-coverage`` builds the testbench with Verilator line coverage,
runs every CI scenario and merges the results. A coverage point is a
Verilator line block, counted once over all instances of its module, and
only points in ``rtl/`` count. The target is 90 %. The first run, on
a working tree that held uncommitted RTL changes of other units,
gave 94.1 % (1,378 of 1,464 points). The trace unit was lowest at 66 %,
because triggers, stop and re-arming are not used at the top level, and
the slot controller was at 87 %.

At d2f71f2 we built the coverage testbench with ``make
build/tb/coverage/obj/Vtb_top`` and ran the 37 CI scenarios through
``run_scenario.py --coverage`` on three jobs (3.6 minutes). The target
refuses the figure, because ``ci_reset_mem_capture`` fails. Counted by
``coverage_summary.py`` from the same 37 coverage files with the failing
result left out, it is 95.8 % (1,496 of 1,562 points). The trace unit is
at 82 % (73 of 89) with ``ci_trace_levels``, and the slot controller is
still at 87 %.

The release check ``make coverage`` counts source lines of ``rtl/``
instead of blocks. A line counts when any Verilator line or branch block
over it ran, in any instance, and lines compiled only under
``SIMULATION`` are left out. It holds the same 90 % bar and never passes
a run with a failed scenario. On the RTL of de69429 it gave 98.5 %
(3,013 of 3,058 lines) over the 45 CI scenarios, with the trace unit
lowest at 89.6 % (coverage run record).

Planted faults
--------------

``make tb-planted`` copies the RTL, changes one line and runs one
scenario on the copy, which must fail. It runs outside CI because each
fault needs its own build. Where the line occurs more than once, the
row names which occurrence is changed.

======================  ===========================================  =========================  ===================================
fault                   change                                       scenario                   caught by
======================  ===========================================  =========================  ===================================
crc_poly                link CRC polynomial 0x04C11DB6               ci_422_8bpp                receiver CRC check
trcd                    SDRAM controller tRCD of 2 clocks            ci_422_8bpp                SDRAM model, tRCD 15 ns < 20 ns
magic                   header magic 0xD4                            ci_422_8bpp                receiver header check
ql_table                luma shift 4 at QP 4 and 5                   ci_420_8bpp                scoreboard, first payload word
ql_low_qp               luma shift 2 at QP 0 and 1                   ci_qp01_420_8bpp           scoreboard, first payload word
trace_level2_alone      level 2 fires without level 1                ci_trace_levels            TRACE_STATUS 5 at the next line 2
trace_count             level 2 fires one match early                ci_trace_levels            sample 996 on line 1, not line 2
trace_level3_by_level1  level 3 armed from the sample after level 1  ci_trace_three_levels      sample 1,982 on line 3, not line 4
crc_over_clear          mux lane clear no longer restarts the CRC    ci_ck_abort_slice_end      receiver slice checksum, frame 1
drop_on_core_reset      frame_dropped crossing reset by rst_core_n   ci_fault_count_core_reset  no drop reached the register file
                                                                                                during the core reset
drop_skips_mem_reset    no drop while rst_mem_n is asserted          ci_fault_count_mem_reset   FAULT_COUNT 0 after the host mem
                                                                                                reset
start_on_vid_reset      start pulse source on rst_vid_n              ci_fault_count_vid_start   a started frame's reset not counted
late_flag_never_set     the late flag is never set                   ci_fault_count_mem_reset   the bridge's own assertion, a start
                                                                                                with no WRITING slot
cf_level_beats_clear    a level arriving with the clear is kept      ci_cf_peak_clear_level     CF_PEAK 1 after the clear
cf_stale_at_32          STATUS bit 10 from bit 5 of the age          ci_cf_peak_stale           bit 10 set 33 clocks after a level
abort_at_eop_write      abort taken in the eop_write clock           ci_abort_eop_encoded       abort taken, no frame_done
encoded_twice           FRAMES_ENCODED steps by 2                    ci_abort_eop_encoded       FRAMES_ENCODED 18, 9 frames
abort_in_tail           abort taken in the tail state                ci_abort_tail              abort taken, core left the tail
                                                                                                state for the drain
done_before_drained     tail state left without lf_drained           ci_abort_tail              frame_done with 527 words in the
                                                                                                link FIFO
encoded_twice_tail      FRAMES_ENCODED steps by 2                    ci_abort_tail              FRAMES_ENCODED from 0 to 2 at
                                                                                                frame_done
======================  ===========================================  =========================  ===================================

The three ci_abort_tail rows were run on the RTL of 1bb4f88.

The three trace rows were last run on the three-level RTL of dd7b79a,
where the first two plant the same faults in its shared level counter.
The four rows above them were not run again, because their files did not
change. The crc_over_clear row was run on the checksum RTL of a6327a2.

The frames of ci_420_8bpp are noise and code no group below QP 4, so a
luma shift changed at QP 0 and 1 passes that scenario. The ql_low_qp row
therefore runs ci_qp01_420_8bpp, whose frames code at least 56 groups at
QP 0 and 28 at QP 1 with nonzero luma residuals, and ``low-qp`` holds its
case to that (see Reference model checks). On the RTL of abbc498 the
ql_low_qp copy failed ci_qp01_420_8bpp at frame 0, line 0, word 2
(``ef2f4f56140a4f27`` against ``ef2f4f5614024f27``). The same planted
build passed ci_420_8bpp and failed ci_422_8bpp and ci_qp01_422_8bpp,
because the gradient frames of both 4:2:2 scenarios code groups at QP 0
and 1 as well. Only the ql_low_qp row was run, through
``tb/top/plant_fault.sh`` with the row's arguments, not the whole target.

``make mutation`` runs in CI on the committed table
``tests/mutation/table.csv``, whose rows name a file, a line, its text,
the change and the check that must catch it. Each row is applied to a
copy of the tracked tree. An RTL row must still pass the build check,
and the named check then runs on the copy. Every check that a row names is
first run once on an unmodified copy, shared by all its rows, and a row
counts as caught only when that baseline passed and the check failed on
the mutant. A baseline that fails fails the target by name and leaves
its rows unjudged, so a check that fails on every design no longer
catches every fault. ``make mutation-selftest`` runs a table of three
rows on a probe file. Rows 1 and 3 must be caught from one shared
baseline, row 2 names a check that fails on every design and must be
left unjudged, exactly two baseline runs must be made, and the runner
must exit with a failure.

Library FIFO with registered flags
----------------------------------

One version of ``async_fifo`` registered both its full and its not-empty
flag from the next pointer. It was reverted because every speed bridge
unit scenario stopped with it (no frame delivered). The read side kept
its registered not-empty flag, and the library now registers the
converted peer pointers instead. The stop has not been reproduced.

==============================================================================================  =========================
run with the registered-flag variant                                                            result
==============================================================================================  =========================
FIFO testbench, 20 x 16, 20 x 64 and 70 x 512                                                   7 of 7 cases pass at each
bridge unit testbench, RTL of e1df6ff (the variant's commit)                                    65 of 65 pass
bridge unit testbench, RTL of 80ab39a (before the revert)                                       65 of 65 pass
bridge unit testbench, RTL of bd9e5c6, variant swapped in                                       65 of 65 pass
top-level CI scenarios on the RTL of cca24c6, all but ci_trace_levels and ci_reset_mem_capture  34 of 34 pass
==============================================================================================  =========================

``make tb-fifo-lockstep`` runs the FIFO testbench with the variant
(``tb/unit/lib/async_fifo_registered_flags.sv``) beside the library FIFO
on the same clocks, stimulus and resets. The variant takes only the
words the library takes and pops when the library pops, so the two hold
the same words even after a flag difference. Two comparisons are run
for each form:

- In lockstep the variant's full flag sees the read pointer one write
  clock later (``FULL_PTR_AGE`` of 1), which is the age the library's
  two-stage Gray decode adds, and the variant takes the clocks that the
  form adds (table below). ``wr_full``, ``rd_empty`` and the read data
  must then be equal on every edge.
- In the one-sided run the variant is as it was committed, with only the
  output register added where the form has one. The library may show
  full or empty where the variant does not, never the other way round,
  and its read data must equal the variant's whenever it is not empty.

=============  ========================  ==================================================
library form   variant in lockstep       reason
=============  ========================  ==================================================
FULL_REG       ``FULL_PTR_AGE`` of 2     the flag is registered against the decoded
                                         pointer, one clock older
WRITE_REG      ``SENT_LATE``             the write pointer is sent a write clock after the
                                         push, cleared in the same clock by a flush
OUTPUT_REG     ``OUTPUT_REG``            read latch and output register, the latch loaded
                                         on a fetch only
=============  ========================  ==================================================

Seven forms are compared, each on seeds 1 to 5 (``+verilator+seed``):
20 x 16, 20 x 64 and 70 x 512 without options, 70 x 512 with FULL_REG,
with WRITE_REG and with both (the capture FIFO), and 65 x 1,024 with
OUTPUT_REG (the link FIFO). The readout FIFO has the plain form. The 14
builds and 70 runs go three at a time. The result names carry the seed,
and those of the library cases also the comparison. The output register
form adds the collision case of section Clocks, Link FIFO read latch,
which is also a case of ``make unit-lib``.

In both runs the library's write level must be at least, and its read
level at most, the variant's, because the library takes its levels from
the decoded pointers. The results below are from the run at 23633e1 on
the RTL of b8b374f. The library was never empty where the variant was
not.

==========  =====================  ==================================================
FIFO        lockstep               one-sided, write edges with the library alone full
==========  =====================  ==================================================
20 x 16     8 of 8 cases pass      8 of 8 cases pass, 3,138
20 x 64     8 of 8 cases pass      8 of 8 cases pass, 2,060
70 x 512    8 of 8 cases pass      8 of 8 cases pass, 1,622
==========  =====================  ==================================================

Against the unchanged variant with equal stimulus, the run failed at all
three sizes (7,158, 4,317 and 3,646 differences at b8b374f). The first
difference, at 495 ns on the 20 x 16 FIFO, is the library still showing
full one write clock after the variant has cleared it. The variant then
took a word that the library refused, and every later difference
followed from the two FIFOs holding different words. The other changes
of the library since the last comparison move no flag edge. The closed
flag from ``wr_hold`` equals the flush flags in every clock, which the
FIFO's own simulation check confirms on every write clock. The reset
copies delay only the release of each peer reset synchronizer, and the
flush handshake keeps the port closed for longer, so the variant passes
the lockstep without them. Raising the variant's ``STAGES`` to 3 is no
model of the change, because it also slows the flag crossings of the
flush handshake (the variant then opens later than the library, first
at 235 ns).

The read sides of the variant and the library are equal edge for edge,
and the write sides differ only by that clock of pointer age. The
comparison therefore still rules out a fault in the variant's flags
other than the earlier release of its full flag as the cause of the
stop. A stop that depends on that earlier release is not covered. The
stop is most likely from a working tree that differed from every commit,
but the record does not show it, so its cause stays unknown.

The run at ac5e611 on the RTL of 1b504b6, which is that of 52497a6,
passed 570 of 570 cases in 75 s from a clean build on three jobs. Every comparison held on
every seed. The one-sided counts below are the write edges with the
library alone full and the read edges with it alone empty, over the five
seeds.

=========================  ===================  ===================  ===============
form                       lockstep, 5 seeds    alone full           alone empty
=========================  ===================  ===================  ===============
20 x 16                    pass                 3,021 to 3,052       0
20 x 64                    pass                 2,017 to 2,119       0
70 x 512                   pass                 1,556 to 1,611       0
70 x 512, FULL_REG         pass                 2,638 to 2,741       0
70 x 512, WRITE_REG        pass                 1,556 to 1,611       8,346 to 8,677
70 x 512, both             pass                 2,638 to 2,741       8,349 to 8,678
65 x 1,024, OUTPUT_REG     pass                 1,303 to 1,359       0
=========================  ===================  ===================  ===============

The write stage leaves the library empty on more read edges, because
the read side sees each pointer a write clock later, and the registered
full flag leaves it full on more write edges. Neither shows the other
way round.

``make tb-fifo-lockstep-selftest`` runs three planted variants at
20 x 16. Each must fail its comparison while the seven library cases
pass. A fourth plant is a library copy in the link FIFO form whose read
side fetches one entry past the write pointer, and its collision case
must find a latch load of an entry being written marked valid.

=========================================  ==========  ================================================
planted variant                            run         caught
=========================================  ==========  ================================================
no added clock of pointer age              lockstep    3,138 differences, 495 ns
full flag set one word late                lockstep    3,145 differences, 495 ns
two added clocks of pointer age            one-sided   5,254 differences, 505 ns
library fetching one entry early           collision   46 loads of an entry being written, 17 marked
(link form)                                            valid and 17 delivered
=========================================  ==========  ================================================

Crossing bench counts
---------------------

The crossing bench of ``make unit-lib`` judges each word it reads
against the newest word read in order. A word older than that, or one
whose hash does not match its serial number, counts once as stale and
leaves the newest word where it was, so every word of a stale run
counts and the good word after the run is still in order. A word newer
than the next one expected counts once as an order error and becomes
the newest. The stale result gives the number of words and the number
of runs they came in.

``make unit-lib-selftest`` runs the unchanged FIFO with five words of the
previous lap planted in front of one real word, once, four depths into
the run. Every shape must report exactly five stale words in one run
while its order check passes. The earlier counting, which moved the
expected word to each stale word, gives one stale word and one order
error there. The broken FIFOs give these counts over the four shapes on
1b504b6:

=========================================  ==========  =====================================
broken FIFO                                check       words
=========================================  ==========  =====================================
fetch one entry past the write pointer     stale       553,721 in 1,000 runs
full flag one word late                    order       2,204
write pointer left in binary               gray_step   168,310 pointer steps
pointer sent with the push (capture pair)  stale       4,097 in 5 runs
=========================================  ==========  =====================================

Reference model checks
----------------------

The model is checked against its own decoder, against the Python
crosscheck encoder and against the release 1.0 model (section Reference
model, Tests). For the slice checksum we added these checks:

- Release 1.0 comparison. The model of 52497a6 is built from its own
  sources, and for every CI case (``model-selftest``) and every full-size
  case (``model-full``) its stream must differ from ours in header bit 32
  of every packet and in exactly one word per slice. That word is zero in
  the 1.0 stream, sits right after the slice's last word taken (found by
  replaying the decoder model on the 1.0 trace) and holds the CRC-16 of
  the words before it. A second changed word, the checksum one word late
  and a cleared header bit must each fail the comparison.
- Decoder detection. In ``ci_flat_422_8bpp_384x8``,
  ``ci_edges_420_6bpp_3840x4`` and ``ci_gradient_420_8bpp_3840x4_sh2``
  one bit is flipped in the first mux word, the first stuffing word, the
  last word before the checksum word and the checksum word (a CRC bit and
  an upper bit) of slices 0 and 3 in the first slice row. The decoder must
  exit with 5 and report exactly that slice with its frame and lines. The
  unchanged stream must report no slice, and the stream with the header
  bit cleared and the checksum words zeroed must decode with the check
  off, equal the encoder reconstruction and equal the 1.0 model's stream.
  As a self-test, a flipped checksum bit behind a cleared header bit
  decodes without a report, and the detection rule must fail it.
- Stream rules. ``model-test`` checks the checksum word of every slice of
  its cases, the zero padding behind it and the ``slice_check`` bit, and
  a flipped checksum bit and a cleared header bit must be caught.
- Quality. ``model-full`` compares every figure of its summary with the
  release 1.0 summary, and one altered PSNR figure must be caught.

The ``ci_qp01`` cases are 384x4 gradients at 8 bpp, found with
``tests/cases/low_qp.py search`` for the rate control rather than the
checksum. ``low-qp`` checks that every one of their four frames still
codes at least one group at QP 0 and one at QP 1 with a nonzero luma
value. The counts come from the group trace and must add up to the
report's ``qp_histogram``. The check also reads each case's scenario and
fails when its stream differs from the case or when it expects a frame
that the case does not cover. Its self-test changes the 4:2:0 case to
noise, which codes nothing below QP 4 and must fail.

===================================  ======  ====================  ====================
case                                 frames  QP 0 groups, fewest   QP 1 groups, fewest
                                             in a frame            in a frame
===================================  ======  ====================  ====================
``ci_qp01_gradient_422_8bpp_384x4``  4       41                    8
``ci_qp01_gradient_420_8bpp_384x4``  4       56                    28
===================================  ======  ====================  ====================

Slice checksum tests
--------------------

These tests were written from the specification of the checksum word
(section Coding) and the interface (section Output link). Only the cut
tests depend on the RTL, because they find their clock through internal
names of the mux lane. Every check below has a self-test that must fail,
apart from the ``ci_ck`` cases in tests A and B, which rely on the
comparison with the model that every other case uses.

=====================  ==========================================================  ==============================
test                   what it shows                                               self-test
=====================  ==========================================================  ==============================
``ck-crc``             ``crc16_next`` of ``dsc_pkg`` equals a bit-serial CRC-16    a package copy with polynomial
                       in the bench for 4,000 words from FFFF, 4,000 words from    0x1031 fails all three
                       random register values and slices of 1 to 2,000 words,      comparisons
                       seeds 1 to 3. The bench's CRC gives the catalogue check
                       value 0x29B1 of CRC-16/CCITT-FALSE over "123456789".
``ck-slice-ends``      each ``ci_ck`` case still shows its slice end, from a       the full-stream case at seed
                       replay of the model's decoder requests on its group trace.  148, which has no full stream
                       The model's checksum word must sit right after the words
                       the replay counts and hold the CRC of the words before it.
receiver check         every slice of every top-level CI scenario (see Models,     ``slice_flip`` in
                       LVDS receiver)                                              ``link_selftest`` and the
                                                                                   planted scenario
                                                                                   ``selftest_slice_flip``
``unit-core``          tests A and B run the ``ci_ck`` cases bit-exact against     none of its own
                       the model
cuts at the slice end  an abort or a core reset 0, 1 or 2 enabled clocks after     a lane copy whose clear keeps
                       slice 0's end token of a slice row, so the lane's clear     the CRC fails frame 1
                       meets the end token, the checksum load into ``held`` and    (``unit-core-check-selftest``)
                       the checksum write. The bench finds the token through the
                       lane's ``issue``, ``token_end`` and ``word_kind``. Frame 1
                       must match the model (``unit-core-check-abort`` and
                       ``unit-core-check-reset``).
=====================  ==========================================================  ==============================

The cases were found with ``tests/cases/slice_end.py search``, which
prints the slices, forced groups, quiet ends and full streams of a range
of seeds:

====================================  ============================================================
case                                  slice end it shows
====================================  ============================================================
``ci_ck_noise_422_8bpp_576x4_sh1``    24-group slices at 8 bpp, 304 of 384 groups forced to QP 15,
                                      every last group takes no word
``ci_ck_noise_422_6bpp_576x4_sh1``    the same at 6 bpp, 368 groups forced
``ci_ck_noise_420_6bpp_384x4_sh2``    32-group 4:2:0 slices, 200 groups forced
``ci_ck_gradient_420_8bpp_768x4``     128-word 4:2:0 slices that take 82 to 90 words, no guard
``ci_ck_text_422_8bpp_1152x4_sh1``    slice row 2 of slice 2 takes 47 of its 48 words
====================================  ============================================================

A full stream needs the last fullness within 44 bits of L0 and at least
324 bits left in the four funnels after the last group, so it can occur
in 4:2:2 only, where four funnels can hold up to 368 bits. It is rare.
The search went through 62,080 slices of 24 to 64 groups in 4:2:2 frames
of noise, edges, text and gradient, 384 to 1,152 pixels wide at both
rates, and found two, both in text at 8 bpp and 1,152 pixels.

At the top level ``ci_ck_abort_slice_end`` forces the core's abort input
at the same three points (``abort_at_slice_end row delay``), because a
mem reset reaches the core too late to be placed on one lane clock. The
bridge does not see such an abort, so each is followed by a mem reset.
A core reset at the slice end is tested at unit level only, because the
soft reset pulse reaches the lane through the core's reset synchronizer
and cannot be placed on one lane clock without forcing it inside the
reset controller.

Results on the merge of the model at 3af18d6 and the mux RTL at a6327a2:

=========================================  ============================
run                                        result
=========================================  ============================
``ck-crc``, ``ck-crc-selftest``            10 of 10, 1 of 1
``ck-slice-ends``, ``-selftest``           6 of 6, 1 of 1
``unit-core`` with the cut tests           113 of 113
``tb-models``                              44 of 44, the two slice cases included
top-level CI scenarios                     50 of 50, 800 slices checked, none failing, 44 of
                                           them in ``ci_ck_abort_slice_end``
planted flip, phase and abort self-tests   5 of 5
``tb-planted`` row crc_over_clear          caught, frame 1 slice 0 checksum fails
=========================================  ============================

Capture packer equivalence
--------------------------

The capture packer holds its fill as a one-hot phase beside 56 bits of
held pixels (section Speed bridge, Packing). It replaced a packer that
kept a 7-bit fill count and shifted a 104-bit register, in commit
fd70bcd. ``make formal-packer`` proves the two forms equal with sby.

The make target rebuilds the shift form in the build folder, so no
second copy of the RTL is committed. It reverses the packer change of
fd70bcd on the current ``video_capture.sv`` and renames the module
``video_capture_shift``, which leaves the two copies different in the
packer alone. The miter (``formal/capture_packer/packer_miter.sv``)
places both whole capture units on the same inputs and asserts in every
clock after the first that every output is equal: the FIFO write
strobes and data word, ABORT with its tag and started flag, the fault
pulses, ``armed`` and ``active``. The capture reset is asserted in the
first clock and is a free input afterwards. Every other input, the
settings and the almost-full flags included, is free in every clock.

================  ========================  =========================================================
task              engine                    passes when
================  ========================  =========================================================
``prove``         ``abc pdr``               the outputs are equal in every reachable state
``cover``         ``smtbmc yices``, 40      a frame writes five data words, which takes eight pixels
                  clocks                    and so passes every one of the eight fill states
================  ========================  =========================================================

PDR proves the assertions for every reachable state, so no depth bound
applies. The cover task shows that the assumptions leave whole pixel
groups reachable, so the proof is not vacuous.
``make formal-packer-selftest`` runs the proof on a copy whose one-hot
packer takes bit 8p of the word from the held pixels instead of the new
pair in every phase p that sends a word, and the proof must fail with a
counterexample.

The ARM check compiled under ``SIMULATION`` is cut from both copies
before the proof, because read_slang refuses its ``$error`` call. The
sources are then read with ``SIMULATION`` defined, so ``io_in_reg`` takes
its simulation view, a plain flop without DELAYG. Both copies take the
same view, so neither change touches the packer.

On the RTL of 52497a6 the results were:

==============================================  =============================================
run                                             result
==============================================  =============================================
``prove``                                       pass, 36 to 59 s beside other work
``cover``                                       five data words at clock 14, 3 s
self-test, bit 8p from the held pixels          fails, the FIFO data word differs at clock 7
                                                or 10 (PDR gives no shortest trace), 13 to
                                                16 s
==============================================  =============================================

Both targets together take about a minute, so they run in CI.

CI and release checks
---------------------

``make test`` is the CI suite, which ``.ci/run`` calls. The runner
(``tests/run_suite.py``) builds the reference model and runs
``docs-check`` first, then starts every check at once at niceness 10 on a
shared make jobserver of 13 slots, and runs ``synth-selftest`` last,
because it reads the synthesis log. ``impl-ci`` (synthesis, ``pnr-ci``
and ``pack``) starts with the first stage at normal priority and runs
beside the others. Every ``RESULT`` line counts as one case. A target
that runs past 90 minutes, exits non-zero without a failing case or
prints no ``RESULT`` line counts as one failed case, and the suite ends
with ``N passed, N failed``.

==============================================  ================================================================
CI target                                       what it checks
==============================================  ================================================================
``docs-check``                                  every document builds with docutils without a warning
``lint``                                        Verilator lint of the RTL in its technology and simulation views
``pincheck``, ``pincheck-selftest``             the LPF against the device database (pin and bank plan)
``iologic-check``, ``iologic-check-selftest``   the DQ pin cells land in the IOLOGIC tile, not in the fabric
``io-views``, ``io-views-selftest``             simulation views of the I/O wrappers against their cell views
``io-budget``, ``io-budget-selftest``           every I/O budget recomputed and held to section I/O timing
``unit-lib``, ``unit-lib-selftest``             FIFO and crossing benches (section Speed bridge, FIFO crossings)
``unit-top``, ``unit-top-selftest``             clock generator and reset controller
``unit-encoder``, ``unit-core``                 slice encoder and compression core against the model, with
                                                cuts at the slice end (see Slice checksum tests)
``ck-crc``, ``ck-crc-selftest``                 the lane's CRC-16 function against a bit-serial reference
``ck-slice-ends``, ``ck-slice-ends-selftest``   the checksum cases still show their slice ends
``low-qp``, ``low-qp-selftest``                 the ``ci_qp01`` cases still code at QP 0 and 1 (see Reference
                                                model checks)
``unit-bridge``, ``unit-periph``                speed bridge, host, register file, trace and link benches
``periph-trace-release``                        two-level trace captures against the trace unit of 52497a6, and
                                                a planted copy that must differ (section Trace, Verification)
``model-selftest``, ``model-test``              reference model round trips, refusals, the Python crosscheck,
                                                the release 1.0 comparison and the slice check (see Reference
                                                model checks)
``tb-short``                                    top-level CI scenarios and their self-tests
``mutation``, ``mutation-selftest``             planted faults of the committed table (see Planted faults)
``flow-selftest``                               checks of the routed reports on planted report excerpts
``pnr-race-selftest``                           the CI placement race on a stand-in for nextpnr (see below)
``suite-selftest``                              the runner's own verdicts on a time-out, a missing target and a
                                                target without a verdict
``sdram-cke-selftest``                          the SDRAM model with power-down off reports CKE falling after
                                                initialization (see Self-tests)
``formal-packer``, ``formal-packer-selftest``   the one-hot capture packer equal to the shift form by sby (see
                                                Capture packer equivalence)
``impl-ci``                                     synthesis, ``pnr-ci`` and ``pack`` of the whole device
``synth-selftest``                              the RAM mapping check on a synthesis log with one RAM moved
==============================================  ================================================================

``pnr-ci`` only shows that the design places, routes and packs. It
places seeds 1, 2 and 3 side by side with the heap placer and its timing
weights at a density of 0.7, each refined on one thread, packs the first
seed that routes and stops the others (``flow/pnr_race.py``). It prints
the clock figures of that seed without judging them, and fails when no
seed has routed after 45 minutes. The serial refinement repeats exactly,
so a trial of a commit shows which seeds route in CI; the parallel
refinement does not, and on the same netlist it left router2 diverging
in one CI run and routed in another (CI run record).
``pnr-race-selftest`` runs the race on a stand-in for nextpnr that
routes forever, fails, exits without finishing its log, or finishes, and
on a seed named twice. Timing is judged by ``make pnr`` and ``make
pnr-seeds``, which keep nextpnr on one core with the static placer.

``make io-budget`` reads the device figures from the Trellis timing
data, the clk_sdram phase, PLL dividers, DELAYG values and read latency
from the RTL, and the clock frequencies and I/O types from the LPF. It
fails when a margin is negative, when the design differs from the figures
of section I/O timing, or when a printed figure differs from the computed
one by more than 0.01 ns. Its self-test runs 14 planted edits of copies of
the RTL, LPF, section and phase scenarios, an unchanged copy and a
missing timing file, and each planted copy must fail on its own check. On
52497a6 the check passes 51 of 51 and the self-test 16 of 16.

``make full`` runs the full-size and release work outside CI. Its runner
starts four targets at a time in list order on a jobserver of 6 slots,
after the reference model and before ``pack``:

- ``release-checks`` and ``pnr-seeds`` first, the two longest chains,
- then ``tb-full``, ``model-full``, ``unit-encoder-full``,
  ``unit-core-full``, ``unit-bridge-full``, ``tb-fifo-lockstep``,
  ``tb-fifo-lockstep-selftest``, ``model``, ``pincheck`` and
  ``io-budget``.

``release-checks`` runs its targets one after the other:

==========================  ================================================================  ============================
target                      what it checks                                                    its self-test
==========================  ================================================================  ============================
``coverage``                line coverage of the RTL over the CI scenarios, bar 90 %, and     the bar raised to 101 % must
                            every scenario must pass                                          fail the same run
``gate-bram``               a DP16KD read back through the yosys cell library (must fail,     the cell library view, a
                            the black box) and through the project's model (must pass),       model with no collision
                            reads that meet a write of the other port, and the block RAM      margin and a link FIFO
                            FIFOs in four states (below)                                      fetching early
``gate-bridge``             the bridge unit bench on the synthesized speed bridge             a probe net without driver,
                                                                                              one DQ enable held off, a run
                                                                                              cut to 1 ms of simulated time
``netlist-smoke``           ``ci_last_packet`` and ``ci_clock_stop`` on the synthesized       both scenarios on a copy of
                            top level                                                         the netlist with two lane
                                                                                              gearbox inputs exchanged
``fourstate``               no X or Z on a pin or unit control net after reset (Icarus)       ``sd_cs_n`` forced to X
==========================  ================================================================  ============================

``gate-bram`` checks the DP16KD model and the design against the rule
of section Clocks, Block RAM port collisions. Icarus runs the read-back
netlist through five reads that meet a write of the same word: the
write on the read edge, 2 ns before and 2 ns after it must read X, and
4 ns before and 4 ns after must read the new and the old word. A copy of
the model with no margin must get at least one of them wrong. The link,
capture and readout FIFOs are then mapped to DP16KD with the memory
mapping of ``synth_ecp5``, the rest of the logic is left as generic
gates, and Icarus runs each with four-state values through five
segments of traffic, three of them with the reader waiting on every word
and the clock edges sliding. Every word read must be the next one and
carry no X, the flags must never be X, and the link FIFO must meet at
least one write with its read latch, seen from the model's messages (at
most two for each port of each block). A link FIFO copy that fetches one
entry past the write pointer must fail. At de2bf26 the five reads were
right and the copy without margin got three wrong, the link FIFO moved
6,407 words with its latch meeting writes in all four blocks, the
capture and readout FIFOs moved 3,195 and 3,196 words and met none, and
the early copy failed at its third word.

The same model serves the other release checks. At a863e05
``make fourstate`` passed 5 of 5 and its self-test caught the forced X,
but the device sits idle in that run, so no block RAM read met a write
there. ``make netlist-smoke`` passed both scenarios. Its reads that met a
write were all in the four link FIFO blocks, and the packets stayed
bit-exact. Verilator gives such a byte a constant value instead of X,
so this run shows only that the word did not reach a packet. The
``gate-bridge`` run was not repeated with the model.

A run that stands still is caught by wall limits that leave room for a
loaded machine. Each ``coverage`` scenario gets 3,600 s, because the 45
took about 5 minutes together in the last run and the release runs share
the machine with the full-size frames. Each ``gate-bridge`` run ends
itself with a timeout verdict after 20 ms of simulated time, and its wall
limit of 4,000 s lets it reach that at 5 µs/s, where the netlist ran at
36 to 47 µs/s beside other work.

The self-test of ``netlist-smoke`` plants its fault inside the netlist.
It copies the Verilog written from the smoke netlist and exchanges inputs
D1 and D2 of the ODDRX2F of link lane 1
(``u_link_tx.u_lanes.g_lane[1].u_gear.u_oddr``), so the middle two bits
of every lane 1 nibble trade places. Idle nibbles are unchanged by this,
but the sync nibble 1011 becomes 1101 and payload bits move. The copy
must differ from the netlist in exactly those two lines, and synthesis is
not run again. Both smoke scenarios then run on the copy, and each must
fail on an error of the LVDS receiver. The self-test refuses to run until
the unchanged netlist has passed both scenarios with results newer than
the binary, so a failure on the copy comes from the fault.

The Verilator build of the netlist is the long step, so the copy is
built in a copy of the smoke build folder (``build/release/netlist_fault``,
at the same depth, because the generated makefile holds a relative path).
Verilator writes every generated file again, and each file whose content
equals the smoke build's gets that file's time back, so make compiles
only the files that the fault changed. Verilation itself is not saved.
A tied input was tried first and rejected for the standing check. It
removes the flop in front of the input, which changes the class header
that every generated file includes, so everything is compiled again.
That trial also ran one folder deeper, which changed the generated
makefile as well.

===================================  ===============================  ==========================================
fault in the copy                    C++ build of the copy            both smoke scenarios
===================================  ===============================  ==========================================
lane 1 D2 tied to 0                  70 files changed, the class      fail, ``lane 1 shows 1101 between
                                     header among them, 441 compiler  packets``
                                     runs, 795 s with verilation
lane 1 D1 and D2 exchanged           1 file changed, 2 compiler       fail, ``lane 1 shows 0001 between
                                     runs, 10 s after verilation,     packets``
                                     494 s with it
===================================  ===============================  ==========================================

Verilation of the copy took 416 s to 555 s on 3 threads beside other
work, against 954 s for the whole smoke build. Both rows ran on the
netlist of the RTL of 52497a6, which passed both scenarios unchanged
first. ``make netlist-smoke-selftest`` with the exchanged inputs took
14 minutes from the smoke build to its verdict, most of it verilation
and the two failing scenarios.

The verdicts of the self-test were also checked on bad inputs of their
own. Judged on the passing results of the unchanged netlist, both cases
are reported as not caught, and a fault pattern that matches no cell
stops the target before the build.

The release run of 52497a6 (``make full`` from a fresh clone) gave the
results below. Its record is ``runs/release-1.0``.

======================================  ============================================================
release check                           result at 52497a6
======================================  ============================================================
``coverage``, ``coverage-selftest``     45 of 45 scenarios, 98.3 % (3,053 of 3,105 lines), the 101 %
                                        bar refused
``gate-bram``                           the black box reproduced, the project model without mismatch
``gate-bridge``                         226 of 226
``netlist-smoke``, its self-test        both scenarios bit-exact, lane 2 held low refused
``fourstate``, ``fourstate-selftest``   5 of 5, and the forced X seen at the pins
``pnr-seeds``                           seeds 1, 3 and 4 meet every clock and hold, seed 2 misses
                                        clk_mem, no crossing over its bound on any seed
``tb-full``                             31 of 31 full-size scenarios bit-exact
``pincheck``, ``io-budget``             163 ports on 163 balls, 51 of 51 budget checks
``pack``                                the routed design of seed 1 packed
======================================  ============================================================

Limits
------

- The register access "in the first cycle after" a core or mem reset
  cannot be placed from the pins. The next command follows the reset
  write at once, so it reaches the core within microseconds of the
  release, and the SDRAM model checks every memory cycle.
- Flops with an asynchronous reset start at 0 in a two-state simulator
  and see no reset edge before their clock runs, so the SDRAM pins are
  checked for DESELECT only at ``sd_clk`` edges and the USB strobes from
  the third ``usb_clk`` edge.
- The trace probes cannot be seen from the pins, so a trace readout is
  checked against rules that every probe word must follow and against the
  link words of each frame, not against a record of the probes.
- The SDRAM model checks the slot bounds of every burst only in the bridge
  unit testbench, which gives it the frame geometry. The top-level
  testbench does not, because its scenarios change the frame size.
- ``+sdram_stall_permille`` is read by the SDRAM controller itself under
  ``SIMULATION``, which then gives up readout slots at random (section
  Speed bridge, SDRAM controller). No testbench model reads it, and an SDRAM
  part cannot stall, so these scenarios slow the readout and never the
  capture.
- Bus contention on ``sd_dq`` and ``usb_data`` cannot be seen in a
  two-state simulator. The models check the strobes that would cause it.
