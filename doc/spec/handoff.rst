Frame handoff
=============

The speed bridge keeps two frame slots in SDRAM. Capture (clk_vid) writes
one frame into a free slot, the frame DMA and slot controller (clk_mem)
commit it, and the readout port (the bridge's clk_core ports) hands it to
the core, which reports it done. A clock-loss watchdog in clk_osc holds
the capture domain in reset while the source clock is missing or out of
its window. The four domains exchange short messages through the
wrapper crossings, and every decision about a slot is taken in one place,
the slot controller.

We specify the slot controller as a single-cycle state machine. It reads
the slot table and writes it back in the same clk_mem cycle and takes at
most one event per cycle, so there is no pipeline and no bypass between
events. The capture FIFO and the readout FIFOs carry the bulk data, and
the DMA engines count and move words without asking the controller.

Capture and readout never use the SDRAM at the same time. Capture needs
4.98 Gb/s and readout 4.4 Gb/s, against 5.96 Gb/s usable, so the
controller grants the memory to one of them at a time.

Slot table
----------

The table holds two entries and a few controller registers, all in
flops.

==============  =====  ======================================================
field           bits   meaning
==============  =====  ======================================================
state           3      FREE, WRITING, COMMITTED, READING or READ_DONE
tag             2      grant tag of the capture writing the slot
words           22     data words the DMA has written into the slot
desc            64     frame descriptor, taken from the capture's first word
==============  =====  ======================================================

==============  =====  ======================================================
register        bits   meaning
==============  =====  ======================================================
oldest          1      slot committed first, when both hold committed frames
offered         1      the readout port holds a READY for the oldest slot
cadence         2      frame starts seen since the last commit, saturating at 3
next_tag        2      tag of the next grant
commit_count    32     commits since power-on, the source of frame_number
==============  =====  ======================================================

A slot is owned by exactly one party at a time:

==========  ====================  ======================================
state       owner                 left by
==========  ====================  ======================================
FREE        controller            a grant (to WRITING)
WRITING     capture               commit (COMMITTED), abort or flush (FREE)
COMMITTED   nobody, data at rest  ACK from the core (READING)
READING     readout DMA           last word read (READ_DONE), core flush (COMMITTED)
READ_DONE   core                  DONE (FREE), core flush (COMMITTED)
==========  ====================  ======================================

A committed frame leaves its slot only through DONE or a mem reset. A core
reset puts it back to COMMITTED and it is read again from its first word.
The DMA writes only a WRITING slot and reads only a READING slot.

Each slot is one half of the memory, selected by the top row address bit.
Half is 4 banks x 4,096 rows x 512 columns of 64 bits, 512 Mbit, and a
3840x2160 frame of 20-bit pixels needs 166 Mbit.

Messages
--------

All messages between vid and mem travel inside one crossing group, and
all messages between mem and core inside another. Each group is closed
and reopened as a unit (see Resets and flush order below).

========  ==========  ===========================  ===================================
message   direction   fields                       carried by
========  ==========  ===========================  ===================================
FS        vid to mem  request                      capture FIFO, marker word
DATA      vid to mem  64-bit pixel data            capture FIFO, the first word holds the descriptor
EOF       vid to mem  tag                          capture FIFO, marker word, also a frame start
ARM       mem to vid  tag, slot, frame_number      handshake_reg
ABORT     vid to mem  tag                          handshake (out of band, so an overflow cannot block it)
READY     mem to core desc                         handshake_reg, drives desc_req and desc
ACK       core to mem (none)                       desc_ack through pulse_sync
WORD      mem to core pixel                        the four readout FIFOs
DONE      core to mem (none)                       frame_done through pulse_sync
========  ==========  ===========================  ===================================

Every rising edge of vid_vs puts one FS or one EOF into the capture FIFO,
whether capture is armed or not. The slot controller counts them for the
cadence, so the count survives any reset of the capture domain. A marker
that meets a full or closed FIFO is dropped. That only delays the next
arming, it never advances it.

A message that reaches a state which does not expect it is a design error.
The models flag it, and the RTL should carry an assertion for it.

Capture
-------

Capture (clk_vid) holds the published settings copy from the core
register file and the CONTROL capture enable. It is ready when the copy is
valid (not stale) and capture is enabled.

=========  ====================================================================
state      behaviour
=========  ====================================================================
IDLE       At vid_vs, writes FS with request = ready and goes to WAIT if ready.
WAIT       ARM goes to ARMED. The first active pixel goes back to IDLE (frame missed). vid_vs writes FS again.
ARMED      The first active pixel goes to CAPTURE and writes the descriptor word. vid_vs before it is a sync order fault.
CAPTURE    Writes DATA. At vid_vs after the last active line, writes EOF and goes to IDLE.
=========  ====================================================================

The descriptor is built when ARM is taken, from the settings copy and the
frame_number carried by ARM. A settings copy that goes stale after that
does not affect the frame in flight.

In ARMED and CAPTURE any fault sends ABORT with the frame's tag and goes
to IDLE without writing an EOF. The faults are a line length error, a
line count error, a sync order error and a capture FIFO overflow. A frame
with too many lines is aborted by its first extra pixel, which always
comes before the vid_vs that would have carried the EOF. A frame with
too few lines is aborted at that vid_vs.

An ARM that arrives in IDLE (its WAIT ended at the first active pixel) is
declined with ABORT carrying its tag. An ARM in ARMED or CAPTURE cannot
happen because only one grant is ever outstanding.

Slot controller
---------------

The controller handles these events, one per clk_mem cycle:

==========================  =========================================================
event                       action
==========================  =========================================================
FS, request = 0             advance cadence
FS, request = 1             advance cadence, then grant if the grant rule holds
EOF with WRITING tag        commit if the commit rule holds, else free the slot
ABORT with WRITING tag      free the slot
last data word written      (DMA) nothing, the count is checked at EOF
ACK                         oldest COMMITTED slot to READING, start the readout DMA
last word read              READING to READ_DONE
DONE                        READ_DONE to FREE
vid group flush             WRITING to FREE, then acknowledge the flush
core group flush            READING or READ_DONE to COMMITTED, offered = 0, then acknowledge
==========================  =========================================================

Grant rule. At an FS with request = 1, the controller grants when all of
these hold:

- cadence is 3 after counting this FS,
- no slot is WRITING, COMMITTED or READING,
- a slot is FREE.

A grant sets the FREE slot (slot 0 first) to WRITING with tag next_tag,
advances next_tag, and sends ARM. A READ_DONE slot does not block a grant,
because its data is already out of the SDRAM. This is the only case in
which both slots are in use, and it is why there are two. A COMMITTED slot
blocks it, so a waiting frame is always read before the next capture.

Offer rule. When no slot is WRITING or READING and the oldest slot is
COMMITTED and not offered, the controller sends READY with that slot's
descriptor and sets offered.

Cadence rule. Capture arms at the first frame start that is at least
three frame starts after the last committed capture, and only when no
readout is running and a slot is free. An EOF that commits sets cadence to
1, because its vid_vs is itself the first frame start after the captured
one. Every other FS or EOF adds 1, up to 3. An abort leaves cadence alone,
so the count restarts only from the next committed frame. After an abort
capture may arm at the very next frame start, but never while a readout
runs.

The timing in normal operation at 4K30:

- frame period 2250 x 2200 / 148.5 MHz = 33.33 ms,
- commit at the next frame start, 33.33 ms after the captured frame's start,
- readout 8,294,400 pixels / 220 Mpixel/s = 37.70 ms, done 71.0 ms after it,
- next grant at the third frame start, 100.0 ms after it, leaving 29.0 ms.

Commit rule. A frame is committed only on its EOF, and only when:

- the EOF tag equals the tag of the WRITING slot,
- no ABORT and no flush for that tag has been taken,
- the words count equals the expected count for the descriptor's width
  and height under the DMA packing,
- the descriptor word was the first word written.

A commit sets the slot COMMITTED, records it as the newer of the
committed slots, sets cadence to 1 and increments commit_count. A failed
check frees the slot and counts a dropped frame. An ABORT or EOF whose tag
matches no WRITING slot is ignored. The models show it cannot occur, so
the RTL should assert against it.

Readout port
------------

The readout port (clk_core) turns READY into desc_req and desc, held
until the core pulses desc_ack. desc_ack becomes ACK. The readout DMA then
fills the four readout FIFOs with the slot's pixels, sof on the first
pixel of each slice. frame_done from the core becomes DONE.

========  =============================================================
state     behaviour
========  =============================================================
IDLE      A valid READY raises desc_req and goes to OFFERED.
OFFERED   desc_ack sends ACK and goes to RUN.
RUN       The core pops pixels. frame_done sends DONE and goes to IDLE.
========  =============================================================

The bridge pulses abort to the core when the mem side of the group is
flushed while the port is in OFFERED or RUN. It drops desc_req in the
same cycle.

Resets and flush order
----------------------

Every domain reset is asserted asynchronously and can arrive in any
state. A reset of either side of a crossing group aborts the frame in
flight on both sides. The group is flushed in this order:

1. The reset side clears its own state and its end of every crossing in
   the group. The req/ack ends of the group's handshakes are reset
   together by the same reset.
2. Both ports of every FIFO in the group refuse transfers (wr_full and
   rd_empty held), and no handshake in the group starts a transfer.
3. The other side sees the closed group, aborts its own frame in flight,
   clears its end and acknowledges.
4. The group reopens when both ends are clear. Held registers then
   re-send their value.

Because the group is closed from step 1 to step 4, no message sent before
the reset is ever delivered after it.

======  ===================================================================
reset   effect
======  ===================================================================
vid     Capture to IDLE, settings copy stale. The vid group flushes. The controller frees a WRITING slot.
osc     The watchdog restarts and holds the vid domain in reset until the source clock is seen again, so it acts as a vid reset.
mem     Slot table cleared, both slots FREE, cadence 3, next_tag 0. Both groups flush. Capture aborts its frame, the port pulses abort to the core. commit_count is kept (power-on reset only).
core    Port to IDLE, settings copy in vid marked stale. The core group flushes. The controller puts a READING or READ_DONE slot back to COMMITTED.
======  ===================================================================

Capture does not arm until the capture domain holds a valid settings copy,
so after a core or vid reset it waits for the re-send.

Counters live in a domain that the counted event does not reset. The
cadence count lives in mem, since a source fault resets vid. FAULT_COUNT
and FAULT_STICKY are set by pulses from the controller and the watchdog
into the core register file, which only the power-on reset clears.

Requests that meet
------------------

These are the cases in which two requests reach one slot in an order
that the design does not control.

==============================================  ==============================================
meeting                                         outcome
==============================================  ==============================================
ABORT and FS request, ABORT taken second        FS finds the slot WRITING and grants nothing. Capture misses the frame and asks again at the next vid_vs.
ARM arrives after the first active pixel        Capture is back in IDLE and declines with ABORT. The slot is freed.
vid reset with EOF in the capture FIFO          The flush drops the EOF. The slot is freed and the frame is lost.
vid reset after the EOF was taken               The slot is already COMMITTED. The flush finds no WRITING slot and changes nothing.
core reset in READING or READ_DONE              The slot goes back to COMMITTED and is read again whole, before any newer frame.
core reset in READ_DONE while the other slot    The older slot waits for the capture to end. Both may then be COMMITTED and are read oldest first.
is WRITING
DONE lost in a core reset                       Same as a core reset in READ_DONE. The frame is sent twice.
mem reset during capture or readout             Both groups flush, capture aborts, the core gets abort, committed frames are lost.
==============================================  ==============================================

Models
------

Two Murphi models in ``formal/murphi`` are checked with rumur by
``make model``.

The messages model holds the four domains, the slot table and every
message above, with the channels of each crossing group able to delay
any message. It checks ownership, data, order, no capture during
readout, and that from every reachable state, including right after any
reset, a frame can still be delivered to the core.

The cadence model steps frame starts, capture, readout and faults and
checks the cadence rule.

Results are given below once both models pass.
