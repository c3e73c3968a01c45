Frame handoff
=============

The speed bridge keeps two frame slots in SDRAM. Capture (clk_vid) writes
one frame into a free slot, the frame DMA and slot controller (clk_mem)
commit it, and the readout port (the bridge's clk_core ports) hands it to
the core, which reports it done. A clock-loss watchdog in clk_osc holds
the capture domain in reset while the source clock is missing or out of
its window. The domains exchange short messages through the wrapper
crossings, and every decision about a slot is taken in one place, the slot
controller.

We specify the slot controller as a state machine that takes one event
at a time. Each event reads the slot table and writes it back before the
next event is chosen, so there is no bypass between events. In the RTL the
choice of an event is registered and the table is written in the following
clk_mem cycle, in which no event is chosen. An event therefore takes two
cycles and is seen by its peers one clk_mem cycle later than a choice in
the same cycle would be, which the models already allow, as they hold every
message for any time. The second model checks the cadence counter with
faults rather than a controller pipeline. The capture FIFO and the
readout FIFOs carry the bulk data, and the DMA engines count and move
words without asking the controller.

Capture and readout never use the SDRAM at the same time. Capture needs
4.98 Gb/s and readout 4.4 Gb/s, against 5.96 Gb/s usable, so the
controller gives the memory to one of them at a time.

Slot table
----------

The table holds two entries and a few controller registers, all in
flops.

==============  =====  ======================================================
field           bits   meaning
==============  =====  ======================================================
state           3      FREE, WRITING, COMMITTED, READING or READ_DONE
tag             2      grant tag of the capture writing the slot
has_desc        1      the capture's descriptor word has been taken
words           22     data words the DMA has written into the slot
desc            64     frame descriptor, from the capture's descriptor word
==============  =====  ======================================================

==============  =====  ======================================================
register        bits   meaning
==============  =====  ======================================================
oldest          1      the slot committed first, while both hold frames
offered         1      the readout port holds a READY
offer_slot      1      the slot that READY describes
cadence         2      frame starts seen since the last commit, saturating at 3
next_tag        2      tag of the next grant
commit_count    32     copy of the commit count, the source of frame_number
==============  =====  ======================================================

A slot holds a frame in COMMITTED, READING and READ_DONE. When a slot is
committed, oldest names the other slot if that one holds a frame, and
this slot otherwise. A slot is owned by one party at a time:

==========  ====================  ==========================================
state       owner                 left by
==========  ====================  ==========================================
FREE        controller            a grant (to WRITING)
WRITING     capture               commit (COMMITTED), abort or flush (FREE)
COMMITTED   nobody, data at rest  ACK from the core (READING)
READING     readout DMA           last word read (READ_DONE), core reset (COMMITTED)
READ_DONE   core                  DONE (FREE), core reset (COMMITTED or FREE)
==========  ====================  ==========================================

A core reset puts every slot in READING or READ_DONE back to COMMITTED,
and each frame is read again from its first word, in commit order. A
frame whose last word the link framer has taken but whose DONE the
controller has not taken is therefore sent twice, whether the reset
came before or after frame_done (interface specification, section
Register map, for how FRAMES_ENCODED counts it). Apart from that,
a committed frame leaves its slot only through DONE or a mem reset.
The DMA writes only the WRITING slot and reads only the READING slot.

Each slot is one half of the memory, selected by the top row address bit.
Half the memory is 4 banks x 4,096 rows x 512 columns of 64 bits
(512 Mbit), and a 3840x2160 frame of 20-bit pixels needs 166 Mbit. Write
addresses are clamped to the slot.

Messages
--------

Messages between vid and mem travel in one crossing group, and messages
between mem and core in another. Each group is reset and reopened as a
unit (see Resets and flush order).

========  ============  =================================  =========================================================
message   direction     fields                             carried by
========  ============  =================================  =========================================================
FS        vid to mem    request                            capture FIFO, marker word
DESC      vid to mem    tag, descriptor                    capture FIFO, first word of a capture
DATA      vid to mem    tag, 64 bits of pixels             capture FIFO
EOF       vid to mem    tag                                capture FIFO, marker word, also a frame start
ANSWER    mem to vid    granted, tag, frame_number         handshake_reg
ABORT     vid to mem    tag                                handshake_reg, out of band so an overflow cannot block it
READY     mem to core   desc                               handshake_reg, drives desc_req and desc
ACK       core to mem   (none)                             desc_ack through pulse_sync
WORD      mem to core   pixel                              the four readout FIFOs
DONE      core to mem   (none)                             frame_done through pulse_sync
SETTINGS  core to vid   published settings, valid          handshake_reg, a group of its own
========  ============  =================================  =========================================================

A capture FIFO word holds the kind (FS, DESC, DATA, EOF), the tag and
64 bits of payload. DATA carries 16 pixels in five words, as packed by
capture. Every capture word carries the tag, not only the markers (see
Counterexamples).

Every rising edge of vid_vs puts one FS or one EOF into the capture FIFO,
whether capture is armed or not. The controller counts them for the
cadence, so the count survives any reset of the capture domain. A marker
that meets a full or closed FIFO is dropped, which can only delay the
next grant.

Two frame_done pulses are at least one frame of the smallest legal size
apart (192 core clocks at 384 x 2), far more than the pulse_sync needs
between two toggles, so they never merge. The models allow two in flight.

A message that reaches a state which does not expect it is a design error.
The models flag it, and the RTL should carry an assertion for it.

Capture
-------

Capture (clk_vid) holds the published settings copy from the core
register file and the CONTROL capture enable. It is ready when the copy is
valid (not stale) and capture is enabled. It keeps at most one request
open, from the FS that carries it until its ANSWER is taken.

Only a vid reset makes the settings copy stale, until the register file
sends the set again. A core reset keeps the copy in capture, because the
register file keeps the published set and the first word it sends after
the reset is already valid. Capture therefore keeps requesting through a
core reset, and a frame whose vid_vs falls inside it is armed and
captured with the set in force.

=========  ==============================================================================
state      behaviour
=========  ==============================================================================
IDLE       At vid_vs, writes FS with request = 1 if ready and no request is open, and goes to WAIT. Otherwise writes FS with request = 0.
WAIT       A granted ANSWER goes to ARMED. A refused one goes to IDLE. The first active pixel goes to IDLE with the request still open, and a granted ANSWER in its clock is declined. vid_vs writes FS with request = 0.
ARMED      The first active pixel writes DESC and goes to CAPTURE.
CAPTURE    Writes DATA. At vid_vs after the last active line, writes EOF and goes to IDLE.
=========  ==============================================================================

A granted ANSWER taken in IDLE or in the clock of the first active pixel
has missed its frame and is declined at once with ABORT carrying its tag.
A refused one is dropped. An ANSWER in ARMED or CAPTURE cannot happen.

The descriptor is built when the ANSWER is taken, from the settings copy
and the frame_number in the ANSWER. A new settings copy that arrives later
does not affect the frame in flight, and clearing capture enable only
stops new requests.

In ARMED and CAPTURE any fault sends ABORT with the frame's tag and goes
to IDLE without an EOF. The faults are a line length error, a line count
error, a sync order error (vid_vs in ARMED) and a capture FIFO overflow,
including an EOF that meets a full FIFO. A frame with too many lines is
aborted by its first extra pixel, which always comes before the vid_vs
that would have carried the EOF. A frame with too few lines is aborted at
that vid_vs. After an abort, the same vid_vs is handled as in IDLE.

A vid_vs in ARMED, before the frame's first pixel, is therefore both a
sync order fault (FAULT_STICKY bit 4) and a new request. Capture gives
the grant back with ABORT and writes FS with request = 1 if
it is ready. We do not let the grant carry over to the next frame,
because the grant, its frame_number and the cadence count belong to the
frame start that was granted, and a grant kept across a vid_vs would let
one request stand for two frames. The frame had no pixel, so it is not a
dropped frame and FAULT_COUNT does not change. An abort leaves cadence
alone, so the next frame can be armed at once. The FS takes the capture
FIFO path (write stage, pointer synchronizer, registered flags, DMA
head), which is longer than the ABORT handshake, so the controller normally frees the
slot before it sees the FS. If the FS came first, it would be refused and
capture would ask again at the following vid_vs (see Requests that meet).

The ANSWER must reach capture at least one clock before the first active
pixel, both taken after the edge register. The FS and the ANSWER take the
path below. The figures are derived from the RTL and counted from the
clock in which the registered vid_vs edge is seen.

================================================  =========  =========
stage                                             clk_vid    clk_mem
================================================  =========  =========
check stage and FIFO write choice                 2
FIFO push and write stage, pointer sent           2
write pointer synchronizer, three flops                      2 + phase
not-empty flag and FIFO output                               2
DMA head buffer, marker seen and offered                     3
controller choice and table write (ARM)                      2 to 4
ARM handshake source, load and request                       2
ARM synchronizer, two flops, and update           2 + phase
================================================  =========  =========

A phase is the wait for the first sampling edge of a synchronizer, up to
one period of the receiving clock. The controller takes 2 clk_mem unless
it chooses a DONE just ahead of the marker, which adds up to 2. The ANSWER
therefore reaches capture 6 clk_vid and 11 clk_mem plus the two phases
after the registered vid_vs edge. That is 31 to 34 clk_vid clocks at
150.98 MHz (205 to 225 ns) and 31 to 33 at 148.5 MHz (209 to 222 ns),
and up to 38 clocks (252 ns at 150.98 MHz) behind a DONE. A probe on the
speed bridge unit bench measured 31 to 33 clocks at 148.5 MHz and 31 to
34 at 150.97 MHz, over 44 grants each and none behind a DONE.

The first active pixel must therefore come at least 39 clk_vid clocks
after vid_vs rises, which arms capture in every case up to 150.98 MHz,
the top of the accepted frequency window. Both edges pass the same two registers (I/O cell and
edge register), so the count is the same at the pins. With fewer, capture
may miss the frame, which is then neither written nor counted. The 4K30
raster has 82 lines (1.2 ms) there.

Slot controller
---------------

The controller takes one of these events at a time, at most one in two
clk_mem cycles:

============================  =========================================================
event                         action
============================  =========================================================
FS, request = 0               advance cadence
FS, request = 1               advance cadence, then grant if the grant rule holds, else send a refused ANSWER
DESC with the WRITING tag     store the descriptor, set has_desc
DATA with the WRITING tag     (DMA) write it if has_desc is set and the count is below the expected count
DESC or DATA, other tag       drop it
EOF with the WRITING tag      commit if the commit rule holds, else free the slot
ABORT with the WRITING tag    free the slot, a dropped frame if capture had started
ACK                           offer_slot to READING, start the readout DMA
last word read                READING to READ_DONE
DONE                          the oldest READ_DONE slot to FREE
vid group reset seen          a WRITING slot to FREE, a dropped frame if capture had started
core group reset seen         every READING or READ_DONE slot to COMMITTED, the one read first as oldest, clear offered
============================  =========================================================

Grant rule. At an FS with request = 1 the controller grants when all of
these hold:

- cadence is 3 after counting this FS,
- no slot is WRITING, COMMITTED or READING,
- a slot is FREE.

A grant sets the FREE slot (slot 0 first) to WRITING with tag next_tag,
advances next_tag and sends a granted ANSWER with the low 16 bits of
commit_count as frame_number. A READ_DONE slot does not block a grant,
because its data is already out of the SDRAM. This is the only case in
which both slots are in use, and it is why there are two. A COMMITTED slot
blocks a grant, so a waiting frame is always read before the next
capture.

Offer rule. When no slot is WRITING or READING, nothing is offered, and a
slot is COMMITTED (the oldest one, if both are), the controller sends READY
with that slot's descriptor and sets offered and offer_slot.

Cadence rule. Capture arms at the first frame start that is at least
three frame starts after the last committed capture, and only when no
readout is running and a slot is free. An EOF that commits sets cadence to
1, because its vid_vs is itself the first frame start after the captured
one. Every other FS or EOF adds 1, up to 3. An abort leaves cadence alone,
so the count restarts only from the next committed frame, and capture may
arm again at the very next frame start. A mem reset sets cadence to 3.

At 4K30 in normal operation:

- frame period 2250 x 2200 / 148.5 MHz = 33.33 ms,
- commit at the next frame start, 33.33 ms after the captured frame's start,
- readout 8,294,400 pixels / 220 Mpixel/s = 37.70 ms, done 71.0 ms after it,
- next grant at the third frame start, 100.0 ms after it, leaving 29.0 ms
  for readout stalls before a grant is delayed.

Commit rule. A frame is committed only on its EOF, and only when:

- the EOF tag equals the tag of the WRITING slot,
- the descriptor was taken (has_desc),
- words equals the expected count, W x H / 16 x 5 (2,592,000 at 3840x2160).

A commit sets the slot COMMITTED, updates oldest, sets cadence to 1 and
sends a commit pulse to clk_osc. A failed check frees the slot, which is
a dropped frame. Dropped frames are counted beside the controller from
capture's start pulse and the slot leaving WRITING without a commit (see
the section Speed bridge, Dropped frames), so a mem reset, which clears
the controller itself, is counted as well. An EOF or ABORT whose tag matches no WRITING slot is
ignored. The messages model shows that neither can occur, so the RTL
should assert against both.

The commit count itself is kept in clk_osc, which only the board reset
clears, and its copy returns to the controller and to FRAMES_COMMITTED
through handshake_reg. The copy is current within a few clk_osc cycles,
long before the next grant, which is at least two frame starts later.

Readout port
------------

The readout port (clk_core) turns READY into desc_req and desc, held
until the core pulses desc_ack. desc_ack becomes ACK, and the readout DMA
then fills the four readout FIFOs with the slot's pixels, sof on the first
pixel of each slice. frame_done from the core becomes DONE.

========  =============================================================
state     behaviour
========  =============================================================
IDLE      A valid READY raises desc_req and goes to OFFERED.
OFFERED   desc_ack sends ACK and goes to RUN.
RUN       The core pops pixels. frame_done sends DONE and goes to IDLE.
========  =============================================================

READY is a held register, so a READY sent while the port is in RUN waits
until the port returns to IDLE. The bridge pulses abort to the core when
the mem side flushes the group while the port is in OFFERED or RUN, and
drops desc_req in the same cycle.

Resets and flush order
----------------------

Every domain reset is asserted asynchronously and can arrive in any
state. A reset of either side of a crossing group aborts the frame in
flight on both sides.

Each crossing group has its own reset, grp_rst_n, the AND of the two
domain resets, brought into each domain by reset_sync. Every crossing in
the group uses it at both ends: wr_rst_n and rd_rst_n of the async_fifo
instances, and the source and destination resets of the handshake_reg and
pulse_sync instances. Each end also has an up flop on grp_rst_n, set in
the first cycle after release, and a sync_bit of the other end's up flop
(RESET_VALUE 0). An end starts a transfer only while both its own up and
the synchronized peer up are 1.

A group is flushed in this order:

1. The domain reset pulls grp_rst_n low at both ends at once. Every
   crossing flop of the group and both up flops clear, so nothing in
   flight survives, and no toggle of a pulse_sync is left half sent.
2. The logic on the other side, which is not in reset, sees its own
   grp_rst_n low for at least two of its cycles, and aborts its frame in
   flight while it is low.
3. Each end is released in its own clock and sets up.
4. Each end starts sending once it sees the other end up. Held registers
   re-send their value then.

No message sent before the reset is delivered after it, and nothing is
sent into an end that is still in reset. The vid domain reset includes the
watchdog's hold, so a clock loss flushes the vid group in the same way.

======  ===================================================================
reset   effect
======  ===================================================================
vid     Capture to IDLE with no request open, settings copy stale. The vid group flushes and the controller frees a WRITING slot.
osc     The watchdog restarts and holds the vid domain in reset until the source clock is seen again, so it acts as a vid reset.
mem     Slot table cleared, both slots FREE, cadence 3, next_tag 0. Both groups flush. Capture aborts its frame and the port pulses abort to the core. The commit count in clk_osc is kept.
core    Port to IDLE, the settings copy in vid kept. The core group flushes and the controller puts every READING or READ_DONE slot back to COMMITTED, the one read first as oldest.
======  ===================================================================

Capture does not request until it holds a valid settings copy, so after a
vid reset it waits for the re-send.

Counters live in a domain that the counted event does not reset. The
cadence count lives in mem, since a source fault resets vid, and the
commit count in clk_osc, since a mem reset must not restart the frame
numbers. The dropped-frame count is decided on rst_por_mem_n, since a
mem reset loses a frame. FAULT_COUNT and FAULT_STICKY are set by pulses
from the bridge and the watchdog into the core register file, which only
the power-on reset clears.

Requests that meet
------------------

These are the cases in which two requests reach one slot in an order
that the design does not control.

=============================================  ==================================================
meeting                                        outcome
=============================================  ==================================================
ABORT after a new FS request                   The FS finds the slot still WRITING and is refused. Capture asks again at the next vid_vs.
granted ANSWER at or after the first pixel     Capture declines it with ABORT. The slot is freed.
stale DESC or DATA after a new grant           Dropped by its tag (see Counterexamples).
vid reset with EOF in the capture FIFO         The flush drops the EOF, the slot is freed and the frame is lost.
vid reset after the EOF was taken              The slot is already COMMITTED. The flush finds no WRITING slot and changes nothing.
core reset in READING or READ_DONE             The slot goes back to COMMITTED and is read again whole, before any newer frame.
core reset with both slots in readout          Both slots go back to COMMITTED and both frames are read again, older first (see Counterexamples).
core reset in READ_DONE, other slot WRITING    The older frame waits for the capture to end. Both are then read oldest first.
both slots READ_DONE when DONE arrives         DONE frees the older one, since the core finishes frames in commit order.
DONE lost in a core reset                      The frame is read again, so the core can see the last frame it finished twice, never an older one.
mem reset during capture or readout            Both groups flush, capture aborts, the core gets abort, committed frames are lost. A started capture counts as dropped.
=============================================  ==================================================

Models
------

``make model`` checks three Murphi models in ``formal/murphi`` with rumur.
Each model is compiled with ``cc -O2 -mcx16`` and must finish within five
minutes. Each planted bug is a sed edit of a model that must make the
checker stop on a named property.

The messages model (``handoff_messages.m``) holds capture with its raster,
the watchdog, the slot controller with both slots, the readout port and
the core, and every message above. Each crossing group can hold its
messages for any time, and a reset of any domain can fire in any state.
It checks:

- ownership: DATA is written only to the WRITING slot of its own capture,
  and a held frame is never written,
- data: a held frame holds every word of one capture and its descriptor,
  and the core receives exactly those words, in order, from a frame that
  a slot holds,
- order: the core takes frames in commit order, and may take the last
  frame it finished once more after a core reset, never an older one,
- no capture during readout: never WRITING and READING at once,
- progress: from every reachable state, after any reset and with no
  further reset, a frame can still be delivered (rumur liveness),
- every message that a state does not expect is an error.

The model uses 2 data words a frame, a capture FIFO of 2 entries, one
readout FIFO entry standing for the four FIFOs, and 2 tags. The RTL has
4 tags, and fewer tags only make a stale word easier to take for a fresh
one. This is the smallest size at which requests collide. A stale word of
an aborted capture and the FS that leads to the next grant need two FIFO
entries, and a second frame can be committed while the first is still
held only with two slots.

The cadence model (``handoff_cadence.m``) steps whole frame starts, with
grants, commits, readout start and end, DONE, source faults and resets in
any order between them. It keeps a count of the frame starts the source
really sent, independent of the controller. It checks that no grant comes
less than three frame starts after the last commit, that a grant is made
at the first frame start at which the cadence rule allows it (as long as
no marker was lost), no capture during readout, and that a commit stays
possible.

The group model (``handoff_group.m``) holds the two ends of one crossing
group at flop level: both domain resets, grp_rst_n as each end sees it,
the up flops, the synchronized peer up, one transfer each way and a frame
in flight behind each end. Domain resets are asserted and released in any
order and every synchronizer takes any number of steps. It checks that no
transfer reaches an end in reset, that no message from before a reset is
taken after it, that an end never opens with a frame from before a reset,
and that the group reopens once resets stop. It assumes the far side
aborts before its grp_rst_n is released, which holds because reset_sync
keeps it low for two cycles and the abort takes one.

Results of ``make model`` on the 15-thread development machine, shared
with other jobs, 2.4 minutes in all with the planted bugs:

======================================  ==========  ==========  ======
run                                     states      rules       time
======================================  ==========  ==========  ======
messages                                1,869,560   12,933,286  28 s
cadence                                 3,096       18,032      0 s
group                                   248         892         0 s
======================================  ==========  ==========  ======

Most of the messages run is the liveness pass, which rumur runs after the
state search. ``make model-deep`` runs two larger versions of the
messages model outside CI, and both passed:

======================================  ==========  ==========  ======
run                                     states      rules       time
======================================  ==========  ==========  ======
messages with 4 tags                    6,993,776   48,469,172  139 s
messages with a 3-entry capture FIFO    3,074,040   21,483,522  49 s
======================================  ==========  ==========  ======

Planted bugs, each caught:

===================================  =========================================  ===========================================
model and bug                        edit                                       stops on
===================================  =========================================  ===========================================
messages, readout-done dropped       grant ignores a READING slot               no capture during readout, at once
messages, offer kept over a reset    core group reset leaves offered set        liveness, no frame can be delivered
messages, newer frame offered first  offer ignores the commit order             frame out of commit order
messages, both readout slots kept    core reset re-reads both slots             frame out of commit order
cadence, readout-done dropped        grant ignores a READING slot               no capture during readout
cadence, counter in the vid domain   a vid reset sets cadence to 3              grant less than three frame starts
cadence, abort restarts the count    an abort clears cadence                    eligible frame start without a grant
group, peer up resets to 1           peer up synchronizer resets to 1           transfer into an end in reset
group, no abort before release       release does not wait for the abort        open end holds a frame from before a reset
group, ends reset apart              a reset clears only the source stage       message from before a reset
===================================  =========================================  ===========================================

Counterexamples
---------------

These came up while the models were built. Each is a testbench scenario
under ``tests/cases/tb``.

- Stale words into a new grant. With several requests allowed, capture
  asked at two vid_vs edges, was armed by the first, wrote its descriptor
  and was aborted by a short frame. The controller then granted on the
  second, older request and popped the aborted descriptor into the new
  slot. We now keep one request open at a time, answer every request, and
  tag every capture word. With one request open the model passes even
  without tags (capture FIFO of 2 and of 3 entries), so the tag is a
  second guard. (handoff_stale_words)
- DONE with two READ_DONE slots. Frame A waited for frame_done while B was
  captured, committed and read. DONE freed both slots, and B's slot was
  released under the core. DONE now frees the older one. The same trace
  had two frame_done pulses in flight. (handoff_done_order)
- Re-reading both slots after a core reset. Frame A was finished by the
  core and B was read out, and a core reset lost both DONE pulses. The
  controller put both slots back to COMMITTED and offered A again after B.
  The RTL now marks the slot read first as the oldest, so A is offered
  again before B. The messages model frees the older slot instead, which
  keeps the same order property with one frame fewer sent twice.
  (handoff_core_reset_order)
- The planted bugs give handoff_readout_guard,
  handoff_offer_after_core_reset, handoff_vid_reset_cadence,
  handoff_abort_rearm and, for the group model, handoff_group_reset. The
  planted order bug is covered by handoff_core_reset_order. No trace of
  the final models fails.

What the models leave out
-------------------------

- Pixel values, the DMA packing, SDRAM timing and refresh. A frame is two
  data words.
- Flop-level crossings in the messages model. It closes a group at once
  on a reset, lets the far side abort while it is closed, and reopens it
  when both sides have done so, which the group model shows for one group
  on its own.
- Real time. Any message can be delayed for any number of steps, so the
  blanking margin for the ANSWER and the spacing of frame_done pulses are
  taken from the figures above, not checked.
- Overlong frames at the controller. Capture aborts a frame at its first
  extra pixel, so the model never sends more words than a frame, and the
  controller's count check is exercised only through aborts.
- Settings values and SETTINGS_COMMIT. Only the valid bit of the settings
  copy is modelled. The model also clears it at a core reset, which the
  RTL does not do, so it checks a decline in WAIT that the RTL never
  takes.
- The watchdog's frequency window. A clock out of its window is the same
  event as a stopped clock.
