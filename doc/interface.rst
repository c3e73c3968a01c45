=======================
Interface specification
=======================

This document gives what is seen at the subsystem's ports and registers:
the pins, the register map, the host command framing, the frame
descriptor and the output link format. A receiver for the panel decoder
and a verification environment can be built from it alone. The coding of
the payload is given in the specification (section Coding).

Frame descriptor
================

Capture builds a 64-bit descriptor from the published frame settings when
it arms. The descriptor is stored with the frame's slot and travels with
the frame to the encoders, the interleaver, the packer and the link
header. No unit reads a live register for a per-frame value.

=========  =============  ==============================================
bits       field          meaning
=========  =============  ==============================================
63:48      frame_number   frames committed before this one since power-on, modulo 2^16
47:36      width          frame width in pixels
35:24      height         frame height in lines
23:12      slice_height   lines per slice, never 0 (0 in the register is resolved to the height)
11         chroma         0 for 4:2:2, 1 for 4:2:0
10:7       bpp            8 or 6
6:5        rc_set         rate-control parameter set
4:0        reserved       0
=========  =============  ==============================================

Register map
============

The register bus is 32 bits wide with byte addresses, and every register
is word aligned. It runs in the core clock domain. Status from the video,
memory and link domains is read from core-domain copies, so a read always
completes, whether or not the other clocks run. Unmapped addresses read
as 0 and ignore writes. A read of a WO register returns 0 with status
0x00. The register file is cleared only by the power-on reset.

=======  ==================  ======  ====================================================
address  name                access  contents
=======  ==================  ======  ====================================================
0x0000   ID                  RO      0x5342_4453
0x0004   VERSION             RO      0x0001_0000
0x0008   CONTROL             RW      bit 0 capture enable, bit 1 trace probes enable
0x000C   SOFT_RESET          WO      bit 0 vid, 1 mem, 2 core, 3 link, 4 usb; self-clearing
0x0010   FRAME_WIDTH         RW      bits 11:0, shadow
0x0014   FRAME_HEIGHT        RW      bits 11:0, shadow
0x0018   FORMAT              RW      bit 0 chroma (1 = 4:2:0), bits 11:8 bpp, shadow
0x001C   SLICE_HEIGHT        RW      bits 11:0, 0 = frame height, shadow
0x0020   RC_SET              RW      bits 1:0, shadow
0x0024   SETTINGS_COMMIT     WO      write 1 to check and publish the shadow settings
0x0028   SETTINGS_STATUS     RO      see below
0x002C   PUBLISHED_LO        RO      published settings, descriptor bits 31:0 (frame number 0)
0x0030   PUBLISHED_HI        RO      published settings, descriptor bits 63:32
0x0034   STATUS              RO      see below
0x0038   FAULT_STICKY        RW1C    see below
0x003C   FAULT_COUNT         RC      started frames lost before their commit, 16 bits
0x0040   FRAMES_COMMITTED    RO      committed frames, 32 bits
0x0044   FRAMES_ENCODED      RO      frame_done pulses of the core, 32 bits (see below)
0x0048   FREQ_WINDOW         RW      bits 15:0 low limit, 31:16 high limit, clk_vid cycles per 1,024 clk_osc cycles
0x004C   FREQ_MEASURED       RO      last clk_vid count per 1,024 clk_osc cycles
0x0050   BAL_PEAK_01         RO      peak balance FIFO fill in bits, slice 0 (15:0) and 1 (31:16)
0x0054   BAL_PEAK_23         RO      the same for slices 2 and 3
0x0058   EBUF_PEAK_01        RO      peak encoder buffer fill in 48-bit words, slices 0 and 1
0x005C   EBUF_PEAK_23        RO      the same for slices 2 and 3
0x0060   PEAK_CLEAR          WO      write 1 to clear the five peak registers
0x0064   CF_PEAK             RO      peak capture FIFO level, both FIFOs together, in words, bits 9:0
0x0100   TRACE_CONTROL       WO      bit 0 arm, 1 stop, 2 force trigger, 3 three levels (read only with bit 0)
0x0104   TRACE_STATUS        RO      bit 0 capturing, 1 level 1 fired, 2 triggered, 3 done, 4 level 2 fired, 5 PRE write refused
0x0108   TRACE_*             --      0x0108 to 0x0170, pre-trigger depth, readout and levels 1 and 2
0x0180   TRACE_L3_*          RW      level 3 mask (0x0180, 0x0184), value (0x0188, 0x018C) and count (0x0190)
=======  ==================  ======  ====================================================

The trace registers are described with the capture in the specification
(section Trace). VERSION is unchanged from release 1.0, so a host tells a
stream with slice checksums by its slice_check header bit (section Output
link), and a trace unit with a third level by writing TRACE_L3_COUNT and
reading it back (a release 1.0 unit reads that address as 0).

CONTROL is 0 at power-on, so capture and the trace probes start
disabled. The shadow settings start as 3840, 2160, 4:2:2 at
8 bpp, slice height 0 and set 0, and they are published at power-on.
FREQ_WINDOW resets to 5,900 to 6,182 (148.5 MHz gives 6,083). A host-written
high limit must stay at or below 6,182, the highest count inside the
151 MHz at which vid_clk is timed (specification, section Clock watchdog).

The peak registers (BAL_PEAK_01 to EBUF_PEAK_23 and CF_PEAK) hold the
highest fill since power-on, the last PEAK_CLEAR or the last core soft
reset. A BAL_PEAK field is never below the model's balance_peak of its
slice, in any substream. CF_PEAK is the sum of the write levels of the two capture FIFOs
(at most 1,018 words, see the specification, section Speed bridge). It
is kept in the core clock from levels that the capture
domain sends in turn, each the highest since the one before. One
transfer takes about 7 clk_vid and 6 clk_core cycles (0.16 µs at
148.5 MHz and 55 MHz), and a level can wait one transfer before it is
sent. While the source clock runs, a read therefore lags the capture
FIFO by less than 0.5 µs, and a level reached less than 0.5 µs before a
PEAK_CLEAR can still appear after it.

STATUS bit 10 tells the host that CF_PEAK is not being refreshed. The
core side counts the core clocks since the last level arrived, and the
bit reads 1 once 64 clocks in a row (1.16 µs at 55 MHz) have passed
without one. It reads 0 again from the clock after the next level
arrives. While the source clock runs a level arrives about every 0.16
µs, so the bit is set only when the source clock has stopped or the vid
domain is in reset, which includes the time from power-on until the
source clock first runs. CF_PEAK can then lack the levels of the window
held in clk_vid, which is at most the last 0.5 µs before the clock
stopped. That window is sent when the clock runs again, unless a vid
soft reset clears it first. A core soft reset clears the bit, and it
reads 0 for at least the 64 clocks after the reset.

SETTINGS_COMMIT checks the five shadow registers together against the
legal settings of the specification (section Coding, Slices). A legal set
is published as one unit, and capture copies only the last published set
when it arms, never the shadow registers being written. An illegal set is
not published, and the previous set stays in force.

SETTINGS_STATUS bits: 0 a published set exists, 1 the last commit was
refused, 2 width illegal, 3 height illegal, 4 slice height illegal, 5 bpp
or parameter set illegal, 6 the last SETTINGS_COMMIT write was ignored
because a check was running, 31:16 count of accepted commits.

A check runs for 14 clocks, counted from the request clock of the
SETTINGS_COMMIT write that starts it (clock 0) to clock 13. Bits 1 to 5
and 31:16 change at the end of clock 13, so a read requested in clock 14
or later returns the result. A SETTINGS_COMMIT write whose request clock
is one of clocks 1 to 13 is ignored. It starts no check and changes
neither the set being checked nor bits 1 to 5 and 31:16, and it sets
bit 6 from the clock after its request. The next SETTINGS_COMMIT write
that starts a check clears bit 6 from the clock after its request. A
write in clock 14 or later starts a new check as usual.

The count in bits 31:16 counts only SETTINGS_COMMIT writes whose check
passed, so it reads 0 after power-on although the power-on set is
published. A host can then compare the count with the commits it has
made itself, and bit 0 already shows that a set is in force. The count
wraps at 65,536.

STATUS bits: 0 PLLs locked, 1 capture armed, 2 capture active, 3 readout
active, 4 slot 0 holds a committed frame, 5 slot 1 holds a committed
frame, 6 source clock present, 7 source frequency inside the window,
8 memory initialized, 9 link idle, 10 CF_PEAK not refreshed for 64 core
clocks.

FAULT_STICKY bits: 0 source clock lost, 1 frequency outside the window,
2 line length error, 3 line count error, 4 sync order error, 5 capture
FIFO overflow, 6 balance FIFO request found no whole word, 7 encoder
buffer overflow, 8 link FIFO overflow, 9 host command CRC error,
10 host command timeout.

FAULT_COUNT counts every frame that capture started and then lost
before its commit, once per frame. A frame has started when capture sets
STATUS bit 2 for it in clk_vid, even if the bit is set for a single
clk_vid cycle and no read ever sees it. A frame aborted by a fault in the
clock of its first pixel has not started. Every started frame ends in
exactly one of two ways. It is committed, and FRAMES_COMMITTED counts it,
or it is lost, and FAULT_COUNT counts it. A started frame is lost by any
of these events:

- a raster fault or a capture FIFO overflow,
- a loss of the source clock or a window fault,
- an end of frame that fails the commit check,
- a vid soft reset, at any clock of the frame including its first,
- a mem soft reset, which clears the slot table. An end of frame that the
  slot controller commits in the last clk_mem clock before the reset
  takes effect is lost with the table, so that frame counts as lost and
  FRAMES_COMMITTED does not count it.

Two events in one frame count once. An event while no frame is being
captured, including the vid_vs that ends an armed frame before its first
pixel, sets its FAULT_STICKY bit and does not count. The next started
frame counts again if it is lost as well. A loss is counted even while
the core soft reset is asserted, because the counter and the path that
brings the loss into clk_core are on the power-on reset only. The count
of a lost frame is in FAULT_COUNT within 1 µs of the event that lost it.
For a soft reset that event is the domain reset itself, 256 core clocks
after the write, and for a source clock loss it is the setting of
FAULT_STICKY bit 0. An end of frame that fails the commit check counts
only once it has left the capture FIFO behind the frame's last words.
The counter stops at 0xFFFF.

FRAMES_ENCODED steps one core clock after each frame_done. The core gives
frame_done once every packet of the frame has been written to the link
FIFO and the FIFO holds nothing of the frame, whether the link sent the
packets or a link reset flushed them (see Readout aborts). A committed
frame that a mem soft reset removes from its slot before the core has
written its last eop word to the link FIFO is counted by neither
FAULT_COUNT nor FRAMES_ENCODED.

A core reset sends a frame twice when its domain reset falls after the
link framer has taken the frame's last word and before the slot
controller has taken the frame's DONE (frame handoff specification,
section Slot table). FRAMES_ENCODED counts such a frame once if the
reset falls before the core clock edge that counts the first copy, and
twice if it falls after that edge. The edge comes 74 to 92 ns after the
framer's take, so 4, at most 5, core clock edges lie between. Counted
from the RTL at 55 MHz core and 150 MHz link clocks: the framer takes a
word 8 link clocks after the link FIFO's read side has fetched it, and
frame_done is set 6 core clocks after the first core clock edge that
follows the fetch (three synchronizer flops, two decode registers and
lf_drained), one clock before the count.

With the source idle, no readout and no committed frame held (STATUS bits
2 to 5 clear), FRAMES_COMMITTED less FRAMES_ENCODED is the number of
committed frames that mem soft resets have removed since power-on, less
one for each frame that a core reset had counted twice.

Every soft reset leaves 256 core clocks (4.6 µs) after its write, and bits
written together leave in one pulse. The reply to the write therefore
leaves the host bridge first, provided the USB chip accepts it within that
time.

Requests that meet
==================

The register bus has one master, so two bus requests never meet. The host
bridge runs one access at a time. Between two accesses it sends the
nine-byte reply and then takes the next command one byte per clock, so a
write (11 bytes) reaches the bus at least 22 core clocks after the access
before it. Commits sent back to back in ``host_commit_spacing`` were 23
clocks apart at commit e39aa3e. What can meet in one clock is a bus
access and a hardware event on the same register, or two events inside
the core.

The tables below give the outcome of each meeting, or say that the order
is free, with the test that checks it. The unit tests of the register
file, the host bridge and the trace unit place both requests in the same
clock. Top-level scenarios cover the meetings that span clock domains or
involve the core.

Registers
---------

ID, VERSION and TRACE_DEPTH are constants, and an unmapped address has
nothing to meet.

==================  ==============================  ===================================================  ============================
register            meets                           outcome                                              test
==================  ==============================  ===================================================  ============================
CONTROL bit 0       a capture in progress           The frame in flight is committed and read out.       ``ci_capture_disable``
                                                    No request is made while the bit is clear.
CONTROL bit 1       a trace sample                  Order free. The enable is registered with the        ``trace_enable_gates_capture``
                                                    probe word, so each sample is gated by the enable
                                                    of its own clock.
SOFT_RESET          a second write before the       The bits are merged, and one pulse leaves 256        ``reg_soft_reset_rewrite``
                    pulse leaves, up to its last    clocks after the later write.
                    clock
SOFT_RESET          any access in the clock the     The access completes. The register file is on the    ``reg_access_at_soft_reset``
                    pulse leaves                    power-on reset only.
FRAME_WIDTH to      a write during the commit       The check works on the copy taken at the commit.     ``reg_shadow_during_check``
RC_SET              check                           The write waits for the next commit.
SETTINGS_COMMIT     a second commit during the      The second commit is ignored and sets                ``reg_commit_during_check``,
                    14-clock check (request in      SETTINGS_STATUS bit 6. The running check ends with   ``host_commit_spacing``
                    clocks 1 to 13)                 the first set, which is published or refused and
                                                    counted as usual. The host port cannot do this,
                                                    because its writes are at least 22 clocks apart.
SETTINGS_COMMIT     a capture grant                 Order free. The published set reaches capture        ``ci_commit_at_arm``,
                                                    whole, some clocks after the check ends. A grant     ``reg_commit_after_arm``
                                                    takes the set that capture holds before its clock,
                                                    old or new, never a mix.
SETTINGS_STATUS,    a read in the clock the check   The read returns the state before the check.         ``reg_read_at_check_done``
PUBLISHED_LO/HI     ends
STATUS,             a read against a change         The read returns the value in its request clock.     ``reg_read_request_cycle``
FRAMES_COMMITTED,                                   FRAMES_COMMITTED, FREQ_MEASURED and CF_PEAK
FREQ_MEASURED,                                      change as whole words. STATUS bits 1 to 8 are
CF_PEAK                                             synchronized one by one and may come from
                                                    different instants. Bit 10 is kept in clk_core.
FAULT_STICKY        a write of 1 against a          The bit stays set.                                   ``reg_sticky_collision``
                    hardware set of that bit
FAULT_COUNT         a read against an increment     The read returns the count before the increment,     ``reg_fault_count``
                                                    and the counter restarts at 1, so no event is lost.
FAULT_COUNT         a lost frame while the core     Counted once. The loss reaches the register file     ``ci_fault_count_core_reset``
                    soft reset is asserted          on power-on reset logic, at most 1 µs later.
FAULT_COUNT         a vid soft reset in the first   Counted once. Capture reports the start on logic     ``ci_fault_count_vid_start``
                    clocks of a started frame       that no soft reset clears, at the clk_vid edge that
                                                    sets STATUS bit 2.
FAULT_COUNT         a mem soft reset during a       Counted once, also when the frame's end of frame     ``ci_reset_mem_capture``
                    started frame                   was committed in the last clk_mem clock before the
                                                    reset.
FRAMES_ENCODED      a read against an increment     The read returns the count before the increment,     ``reg_frames_encoded_read``
                                                    and the increment is kept.
FREQ_WINDOW         a write while the source runs   Order free. The limits cross to clk_osc and apply    ``ci_freq_window_live``
                                                    from the next window compare.
BAL_PEAK_01 to      PEAK_CLEAR in the clock of a    The clear wins, and the peaks grow again from the    ``ci_peak_clear_collision``
EBUF_PEAK_23        new peak                        next clock. A BAL peak is taken from fills three
                                                    clocks old, so a fill up to three clocks before the
                                                    clear can reappear after it.
CF_PEAK             PEAK_CLEAR against a transfer   The clear acts in the clock after the write's        ``ci_cf_peak`` (clear while
                    from clk_vid                    request clock. A level that arrives in that clock    the source is idle)
                                                    is discarded, and CF_PEAK reads 0 until the next
                                                    level arrives. A level that arrives in the request
                                                    clock is taken and then cleared. Levels of the
                                                    window still being collected can reappear (see
                                                    Register map).
==================  ==============================  ===================================================  ============================

Trace buffer
------------

========================================  =============================================================  =======================================
meeting                                   outcome                                                        test
========================================  =============================================================  =======================================
arm and stop in one write                 The arm wins and a capture starts.                             ``trace_control_bits_together``
stop and force in one write               The stop wins and the force is dropped.                        ``trace_control_bits_together``
arm in the clock that completes a         A new capture starts and done is never set for the old one.    ``trace_arm_at_done``
capture
DATA_LO read in the clock that completes  The read returns 0 and READ_INDEX stays. The next read         ``trace_read_at_done``
a capture                                 returns the oldest sample.
TRACE_COUNT read in the clock that        The read returns 0, the count before the capture ends.         ``trace_count_at_done``
completes a capture
force in the clock a level fires          The level's sample is the trigger.                             ``trace_force_at_fire``
force in the clock level 3 fires          The level 3 sample is the trigger.                             ``trace_force_at_level3_fire``
force in the clock level 2 fires, three   Level 2 fires and sets STATUS bit 4, and the next sample is    ``trace_force_at_level2_fire``
levels                                    the trigger.
stop in the clock level 3 fires           The stop wins. Level 3 does not fire, and the capture ends     ``trace_stop_at_level3_fire``
                                          without a trigger and without done.
arm in the clock level 2 fires            The arm wins. STATUS bit 4 stays clear and the new capture     ``trace_arm_at_level2_fire``
                                          starts at level 1.
level 2 fires in a two-level capture      Without an earlier force, STATUS bits 2 and 4 are set by       ``trace_level2_fired_status``
                                          the same sample.
TRACE_STATUS read in the clock level 2    The read returns bit 4 clear. The next read returns it set.    ``trace_status_at_level2_fire``
fires
level 3 match in the sample on which      Not counted. Level 3 counts from the next sample.              ``trace_level3_match_at_level2_fire``
level 2 fires
re-arm during a readout                   Done, COUNT, TRIGGER_INDEX and READ_INDEX clear at once.       ``trace_untorn_rearm``
                                          DATA_HI keeps the half latched before.
arm for two levels during or after a      The new capture has two levels and triggers on the sample      ``trace_two_levels_after_three``
three-level capture                       a two-level capture of release 1.0 triggers on.
TRACE_CONTROL bit 3 without bit 0         Ignored. A running capture keeps its number of levels, and     ``trace_three_levels_without_arm``
                                          the next arm takes bit 3 of its own write.
level match among the first PRE samples   Ignored, and not counted towards the level's COUNT.            ``trace_pre_trigger_wait``
level 3 and the first PRE samples         Level 3 counts no sample there, because it is armed only       ``trace_three_levels_pre_trigger_wait``
                                          after levels 1 and 2 have fired. With every mask at zero
                                          the trigger is sample PRE + 2.
level match on the arming clock, PRE 0    Counted, because that probe word is sample 0.                  ``trace_trigger_at_arm``
three levels armed, PRE 0, every mask     Levels 1, 2 and 3 fire on samples 0, 1 and 2, and sample 2     ``trace_three_levels_at_arm``
at zero                                   is the trigger.
level registers written while capturing   Used from the next sample.                                     ``trace_force_at_fire``
level 3 registers written while           Used from the next sample, the COUNT as the goal of the        ``trace_level3_write_capturing``
capturing                                 shared counter.
TRACE_PRE written while capturing         Refused. TRACE_PRE keeps its value and STATUS bit 5 is set     ``trace_pre_write_capturing``
                                          until the next arm. A write in the clock after the arm or in
                                          the clock of the last sample is refused. One in the clock
                                          after the last sample or after a stop is accepted.
core reset during a capture               Capture stops, every register returns to its reset value,      ``trace_reset_mid_capture``
                                          and an access in the first clock after the reset answers.
core reset during a three-level capture   As above. The three COUNT registers read 1, STATUS bit 4 is    ``trace_reset_three_levels``
                                          clear, and the next arm without bit 3 has two levels.
========================================  =============================================================  =======================================

A read of any trace register returns its value from before the update in
the request clock, as the two rows on a completing capture show.

Soft resets and commands
------------------------

A command is in flight when its bytes are in the host bridge at the
moment the reset pulse leaves.

=====================  ========================================================  ================================
reset                  command in flight                                         test
=====================  ========================================================  ================================
vid, mem, link         Completes and is answered, because neither the host       ``ci_reset_command_in_flight``,
                       bridge nor the register file is in that reset.            ``reg_access_at_soft_reset``
core                   The parser and bus master restart, so the command gets    ``host_core_reset_mid_burst``
                       no reply. A reply still in the reply FIFO can be cut.
usb                    The bytes on their way are lost, and a partial command    ``host_usb_reset_mid_burst``,
                       is dropped at the first gap mark.                         ``host_usb_soft_reset``
=====================  ========================================================  ================================

Readout aborts
--------------

A mem reset flushes the mem-core crossing group, which empties the
readout FIFOs and aborts the frame that the core is reading. The link
then shows:

==========================================  ================================================  ====================  =======================
abort lands                                 link output                                       frame_done            test
==========================================  ================================================  ====================  =======================
before the frame's first readout word       nothing of the frame                              no                    ``ci_abort_readout``
in the middle of the frame                  the packets finished before the abort, and the    no                    ``ci_abort_readout``
                                            packet being written is dropped unsent
after the last word, before the last        the packets written before the abort              no                    ``ci_abort_readout``
packet is written
in the clock that writes the last eop       the whole frame                                   yes                   ``ci_abort_readout``
word
in the clock after it                       the whole frame                                   yes                   ``ci_abort_readout``
while the last packets wait in the link     the whole frame                                   yes, once the FIFO    ``ci_abort_tail``
FIFO                                                                                          has drained
==========================================  ================================================  ====================  =======================

The last three rows use an abort forced at the core's input, because a mem
reset cannot be placed on one clock. The core ignores an abort from the
clock that writes the frame's last eop word on. Under an abort,
frame_done, and with it the FRAMES_ENCODED step, therefore follows a
frame exactly when every packet of the frame is in the link FIFO. It is
given once the link FIFO holds nothing of the frame.

The core takes each slice's first readout word as that slice's start of
frame. It relies on the bridge to abort only a frame whose first word
every slice has taken, or to flush the readout FIFOs with the abort, so
that a cut frame's first word never starts the next frame. A
simulation-only check in the core control stops the run when a slice
that had not taken its first word offers a word between the abort and
the next descriptor. ``make tb-short`` runs it once more on a planted
abort without a flush and expects it to fire.

Not checked
-----------

- PEAK_CLEAR in the clock that a CF_PEAK level arrives from clk_vid.
  ``ci_cf_peak`` clears with the source idle.
- A frame lost while the core soft reset is asserted, and a vid soft
  reset in the first clocks of a started frame.
- STATUS bit 10 and SETTINGS_STATUS bit 6 in a top-level scenario.
- A SETTINGS_COMMIT that meets a grant in one clock is placed by timing
  host writes, so a change in the bridge's latency can move it. In the
  run of ``ci_commit_at_arm`` at commit cc93a97, a monitor that is not
  kept in the testbench saw the new set reach capture one clock before the
  grant in two frames (new set taken), in the grant's clock in one frame
  (old set taken), and 2 to 153 clocks after it in the others.

Host command framing
====================

The host bridge speaks the synchronous FIFO mode of a USB 2.0 bridge chip
at 60 MHz. Bytes from the host form framed commands.

====  =========================================================
byte  command
====  =========================================================
0     sync, 0xA5
1     length n of the bytes that follow, before the CRC: 4 for a read, 8 for a write
2     opcode: 0x01 read, 0x02 write
3     tag, returned in the reply
4, 5  register address, high byte first
6-9   write data, most significant byte first (writes only)
last  CRC-8 over bytes 1 to last-1
====  =========================================================

The CRC-8 has polynomial 0x07, initial value 0x00, no reflection and no
final XOR. A command executes only after its CRC checks, so a command
cut anywhere, header or payload, never executes. The parser looks for a
sync byte, checks the length and opcode, then collects the frame. A bad
length, opcode or CRC discards the frame and the search restarts at the
byte after its sync. A gap of more than 4,096 clk_usb cycles (68 µs)
between two bytes of one command discards the partial command and sets
FAULT_STICKY bit 10. A host must stay idle for that time before its first
command, so bytes left by a previous host are never joined to a new
command.

Every executed command gets one reply, in command order:

====  ==================================================
byte  reply
====  ==================================================
0     sync, 0x5A
1     length, 6
2     status: 0x00 done, 0x01 address not mapped
3     tag of the command
4-7   read data, or the written data for a write, most significant byte first
8     CRC-8 over bytes 1 to 7
====  ==================================================

Output link
===========

The link has four data lanes and a clock lane. Every 150 MHz link clock
carries one 16-bit link word, 4 bits per lane. Lane ``l`` carries bits
``4l+3`` down to ``4l`` of the word, in that order in time. The clock lane
sends 1, 1, 0, 0 in the same four bit times, so its rising edge marks the
first bit of every nibble.

Between packets the link sends idle, the words 0xFFFF and 0x0000
alternately. Each lane then shows 1111 0000, from which a receiver finds
its nibble boundary. After any link reset, and after power-on, the
transmitter sends at least 64 idle words before its first packet. While
the gearbox restarts the lanes may show 0000 words, and the 64 idle words
count from the first idle word after the restart.

A packet is, in link words:

=======  ==========================================================
words    contents
=======  ==========================================================
1        sync 0x1111
1        sync 0xBBBB
8        header, two 64-bit words, most significant 16 bits first
n        payload, the output line as 64-bit words, most significant 16 bits first
2        CRC-32, high half first
=======  ==========================================================

Every lane shows nibble 0001 then 1011 at the start of a packet, which a
receiver uses to align the lanes to each other. At least 4 idle words
follow every packet. A packet is sent only when the whole packet is in
the link FIFO, so idle never falls inside a packet.

The CRC-32 is the IEEE 802.3 polynomial 0x04C11DB7, initial value
0xFFFFFFFF, computed most significant bit first over the header and
payload words, without reflection, with the result inverted. A packet cut
by a link or core reset is closed within 12 link words with the
complement of the CRC over the words sent, so it is shorter than its
header says, and idle follows. A restart of the link gearbox, which follows a
loss of PLL lock, ends a packet without a CRC. Words of a packet that the
core was still writing when a link reset flushed the link FIFO are dropped
up to the next packet start, so a receiver never sees a packet tail.

Header word 0:

=======  ================  ====================================
bits     field             meaning
=======  ================  ====================================
63:48    frame_number      from the descriptor
47:36    line              output line, 0 to height-1
35       last_of_frame     line = height-1
34       first_of_frame    line = 0
33       last_of_slice     last line of a slice
32       first_of_slice    first line of a slice
31:20    width             from the descriptor
19:8     height            from the descriptor
7:0      magic             0xD5
=======  ================  ====================================

Header word 1:

=======  ================  ====================================
bits     field             meaning
=======  ================  ====================================
63:52    slice_height      from the descriptor
51:40    chunk_bytes       slice width x bpp / 8
39       chroma            from the descriptor
38:35    bpp               from the descriptor
34:33    rc_set            from the descriptor
32       slice_check       1 when every slice ends with its checksum word
31:0     reserved          0
=======  ================  ====================================

The encoder always sets ``slice_check``. A stream with the bit clear is in
the release 1.0 format, without checksum words, and is decoded with the
check off. The checksum word is defined in the specification (section
Coding, Slice checksum).

The payload is ``4 * chunk_bytes / 8`` 64-bit words: chunk L of slices 0,
1, 2 and 3 as one bit string, most significant bit first.

Exchange files
==============

The model and the testbench share three plain-text formats.

Frame file. The first line is ``SBF1 <width> <height>``. Each following
line is one pixel in raster order, as five hex digits holding
``Y << 10 | C`` (Y and C 10 bits each, C being Cb on even columns and Cr on
odd ones).

Packet file. The first line is ``SBP1``. Each following line is one 64-bit
word as 16 hex digits: each packet's two header words and its payload
words, packet after packet, without sync, CRC or idle.

Case file. One ``key = value`` per line, ``#`` starts a comment. Keys:
``class`` (gradient, noise, text, flat, edges), ``width``, ``height``,
``chroma`` (422 or 420), ``bpp``, ``slice_height``, ``rc_set``, ``seed``,
``frames`` (number of frames, default 1).

.. include:: pins.rst
