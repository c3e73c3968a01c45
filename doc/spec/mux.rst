Substream mux
=============

Everything in the core after the four slice encoders is described here:
the group formers, the substream muxes with their encoder buffers, the
slice interleaver, the output packer and the frame control. The coding
they implement is given in the specification (section Coding), and the
ports and packet format in the interface specification (section Output
link).

Structure
---------

Each slice-pair engine holds two slice encoders, one group former and one
substream mux. The substream mux has one lane per slice. The interleaver,
the packer and the frame control are shared by the whole core.

==================  ===========================================================
file                contents
==================  ===========================================================
``group_former``    DSU-VLC elements of a group, shared by the two slices
``substream_mux``   the two lanes of a pair
``mux_lane``        shift network, balance FIFOs, decoder model, request
                    sequencer, slice checksum and encoder buffer of one slice
``mux_fifo``        first-word-fall-through FIFO on ``ram_sdp``
``interleaver``     chunk L of slices 0 to 3 for every output line
``output_packer``   headers, 48-to-64-bit packing, link FIFO port, cut packets
``core_ctrl``       descriptor handoff, enable, readout pops, flush and abort
``slice_pair``      two encoders, group former and mux
``dsc_core``        two pairs, interleaver, packer, control, status and probes
==================  ===========================================================

Group former
------------

Every slice delivers one group record every six enabled clocks. The group
former holds one record per slice and builds the elements in two
registered stages, each shared by the two slices and each taking one
record per clock. The first stage forms the three suffixes of every
component, right aligned, with the prefix length and the element length.
The second stage left-aligns each element in a 46-bit field: the group
header on substream 0, the prefix as a run of ones behind it, and the
suffixes ending at bit 46 - len. Inactive components give a length of 0.

No shift amount passes through an adder. The prefix is placed from its
count and the header length, never shifted by the suffix length. In six
bits 46 - len equals ~len - 17, so the suffixes are shifted by ~len into
a wider field and read 17 bits up.

Each stage moves a record only into an empty register of the same slice.
The data select of each stage is itself a flop, set a clock ahead from
the next state of the handshake, because it drives a few hundred
multiplexers. A simulation assertion checks it against the handshake in
every clock. The element register of each slice is handed to its mux lane
with a valid and ready pair, so a lane that is busy at a slice end holds
up only its own slice.

The length of the three suffixes, three times the size, is a shift and an
add in LUTs. Written as a product, it was mapped to a MULT18X18D, and in
the placed core the route to the multiplier and back was the longest
path.

Each slice has four records in flight at most: the held group record, the
first-stage record, the element record waiting for the lane, and the
record the lane is working on. A lane needs five clocks for an ordinary
group and up to ten for the last group of a slice. The three registers
ahead of the lane cover 18 clocks of arrivals, so the hold register is
free whenever the next record comes. A record arriving while the previous
one of its slice is still held sets ``overrun``, which is an assertion in
simulation and a probe bit.

Mux lane
--------

Shift network
~~~~~~~~~~~~~

A lane takes its group's active elements one per clock, in substream
order. Each substream keeps an accumulator of up to 47 bits that have not
yet formed a word. The element is shifted right by the accumulator count
into a 94-bit window. When the window holds 48 bits or more, its first 48
bits are written to the balance FIFO as one word. After the last group of
a slice, every accumulator that is not empty is written out as one word
padded with zeros, and the lane records the end of the slice in each
substream. The two lanes of a pair form the two-group shift network, so
both slices of a pair are aligned in the same clocks.

The shifter is driven from flops only. The substream select, the element
data of the next substream and its accumulator count are registered a
clock ahead. The word test (count plus length of at least 48) and the
count after each step are taken for all four substreams when the element
is captured, because a substream's count does not move before its own
step. Simulation assertions compare the registered copies with the
accumulators in every clock of the packing phase.

Decoder model and requests
~~~~~~~~~~~~~~~~~~~~~~~~~~

The funnel fills of the decoder model depend only on the element lengths,
so the lane runs the model when it takes a group in. For every active
substream with ``fill < MAX_SE`` a request bit is set, and the fill is
updated by 48 per request less the element length. The request bits, the
group's stuffing flag and its last-of-slice flag go into the request
queue once the group's words are in the balance FIFO.

The queue therefore holds exactly the groups that have entered and are
not yet served. The head group is released when the queue holds
``D + 1 = 94`` groups, which means group ``g + D`` has entered, or at once
when a whole slice has entered and is waiting to be served. The sequencer
issues one token per clock in the order of the decoder model:

- a request of substream 0, 1, 2 or 3, which reads the next word of that
  balance FIFO,
- the stuffing word, which is 48 zero bits,
- the end of the slice, after the last group's tokens.

A request after the slice has fully entered that finds no word of its own
slice gets a zero word. A request before that point that finds no word
pulses ``fault_request_short``. This never happens when the release rule
holds, and it is an assertion in simulation. The end token moves every
read pointer to the end of the slice, so the words of the next slice are
never taken by the previous one.

Each word is held for one token in ``held`` before it is written to the
encoder buffer. The word kind registered with each token decides what
enters ``held`` and whether the word leaving it carries the last-of-slice
flag:

=========  ================================  ===============================
kind       word loaded into ``held``         word written from ``held``
=========  ================================  ===============================
read       balance FIFO word of the request  previous word, flag clear
zero       48 zero bits (stuffing or a late  previous word, flag clear
           request)
check      checksum word                     last stream word, flag clear
end        none                              checksum word, flag set
=========  ================================  ===============================

The end token gives the check kind, and the end kind follows it one clock
later. The sequencer issues no token in that clock, so a slice costs one
clock more than its tokens.

Slice checksum
~~~~~~~~~~~~~~

Every slice stream ends with a checksum word in the first padding word of
the slice, right after the last word the decoder model takes (stuffing
words and zero words of late requests included). Its low 16 bits are the
CRC-16 of every earlier word of the slice (polynomial 0x1021, start value
0xFFFF, most significant bit first, no reflection and no final
inversion), taken over 48 bits per word from bit 47 down. Its upper 32
bits are zero. The specification (section Coding) shows that this word is
always inside the slice.

The lane computes the CRC from ``held``. ``crc16_next(crc, word)`` in
``dsc_pkg`` advances a CRC by one whole 48-bit word as a network of XOR
gates, up to 30 inputs per bit. The register ``crc`` is loaded with
``crc16_next(crc, held)`` whenever ``held`` is written to the encoder
buffer, so it always covers the words already written.

- The check kind loads ``held`` with ``crc16_next(crc, held)`` in the low
  16 bits, which covers the last stream word that leaves ``held`` in the
  same clock. Its upper 32 bits are forced to zero by the gate that zeroes
  a stuffing word, so only the low 16 bits of the word select gain an
  input.
- The end kind writes the checksum word with the last-of-slice flag and
  sets ``crc`` back to 0xFFFF for the next slice.

Note that a slice always has a word in ``held`` when its end token comes,
because group 0 requests a word on every active substream. A simulation
assertion checks this.

A core reset or an abort can assert ``clear`` after the end token and
before the checksum word is written. Clear empties ``held`` and the
encoder buffer, drops the pending end kind and sets ``crc`` to 0xFFFF, so
the next frame starts its first slice from the start value and no lone
checksum word is written after the clear.

Word rate
~~~~~~~~~

Per slice, a group can take four requests and one stuffing word, so a
pair needs up to 10 words per group period of six clocks. Each lane has
its own balance FIFO read port and encoder buffer write port and issues
one word per clock. The mux-word arbiter of the pair is therefore split
per lane, and the pair serves 12 words per six clocks.

- A group with n tokens takes n clocks, and a group without tokens takes
  one clock, so a lane never needs more than five clocks per group.
- Before the tail, groups are released one per six clocks, so the
  sequencer is idle at least one clock in six.
- At the tail of a slice, up to 94 groups are released at once and take
  at most 472 clocks including the end token and the clock of the
  checksum word. The next slice enters at six clocks per group and has at
  least 24 groups (144 clocks), so the tail is served before the next
  slice can finish entering, even at the smallest legal slice, where the
  tail is 24 groups and 122 clocks.

One word per clock for the whole pair would give 6 words per six clocks
against a peak of 10, so the balance FIFOs would fill without bound in a
run of expensive groups.

Buffer sizes
------------

Balance FIFOs
~~~~~~~~~~~~~

Each lane keeps its four balance FIFOs in one ``ram_sdp`` of 512 words
of 48 bits, 128 words per substream (2 EBRs).

- Before the tail, a FIFO holds the bits of at most ``D`` groups that the
  funnel has not taken, ``D * MAX_SE = 4,278`` bits or 90 words, plus one
  padding word at a slice end.
- During a tail, the old slice's words leave at least as fast as the new
  slice's words arrive, because the tail is served at five clocks or
  less per group and the new slice enters at six. After k new groups
  the FIFO holds at most ``(94 - 0.2 k) * 46 / 48 + 3`` words, which is
  93 words at k = 0.

128 words leaves 35 words of margin. An overflow is an assertion in
simulation.

Request queue
~~~~~~~~~~~~~

The queue is a ``mux_fifo`` of 128 entries of 6 bits (one EBR). It holds
94 groups in steady state. During a tail the old groups are served
faster than new ones enter, so it never holds more than 95.

Encoder buffer
~~~~~~~~~~~~~~

Each lane has an encoder buffer of 2,048 words of 49 bits (48 data bits
and the last-of-slice flag) in a ``mux_fifo`` (6 EBRs). We size it from
the stream position of a slice, counted in groups that have entered.

Let ``S(h)`` be the stream bits taken up to the requests of group h. It
equals the coded bits and stuffing up to h, plus the funnel fills, so

``BPG * (h - X + 1) <= S(h) <= F_max + 372 + BPG * (h - X + 1)``

for h at or after X, where ``F_max`` is the fullness bound of the
specification (section Coding, 3,637 bits for set 0 and 4,373 bits for
set 1) and 372 bits bound the four funnel fills. When group g has entered,
the lane has written ``S(g - D)`` bits, a few clocks later.

- Chunk L of every slice is complete once
  ``g = (L + 1) * GPL + D + X - 1``, from the lower bound. All four slices
  reach it in the same clock, because they are fed together.
- A slice ahead of the others holds its chunk L, at most one further
  chunk produced while the interleaver reads the other three, and its
  lead over the lower bound.

This gives at most ``3 * C + F_max + 372`` bits in one encoder buffer,
with ``C = GPL * BPG`` the chunk size. One chunk is counted twice to cover
the rounding of a line boundary. The checksum word follows the stream and
adds one word to the bound.

=========  ======  ===============  ====================  ===============
set        C       ``F_max``        bound                 bound in words
=========  ======  ===============  ====================  ===============
0, 8 bpp   7,680   3,637            27,049 bits           565
1, 6 bpp   5,760   4,373            22,025 bits           460
=========  ======  ===============  ====================  ===============

The figures are for a 3840-pixel frame, which has the largest chunk.
1,024 words would hold the bound with a margin of 1.8. We use 2,048
words because the EBR budget of the pair allows it and because a full
encoder buffer while the interleaver waits for another slice would stop
the core for good. ``eb_room`` is a flop, set while the buffer holds at
most 2,038 words, and it stalls the whole core through the enable. The
margin is derived in the section Enable timing.

Link-side room
~~~~~~~~~~~~~~

The link transmitter starts a packet only when the packet's eop word is
in the link FIFO, so the link FIFO must hold at least one whole packet,
``2 + C / 16`` words. That is 482 words at 8 bpp and 362 words at
6 bpp for a 3840-pixel frame. With less room the packer stalls on
``lf_full`` inside a packet that is never sent.

Interleaver and packer
----------------------

For every output line L the interleaver reads ``C / 48`` words from each
encoder buffer in slice order. The last word of a slice stream in the
encoder buffer is its checksum word. After that word, it
supplies zero words for the rest of the slice row without reading. At the
end of every slice row it expects every stream to have ended, and
otherwise pulses ``stream_long`` (a probe bit).

The packer writes the two header words of a line first, with
``slice_check`` (header word 1, bit 32) set in every packet, and then packs the
48-bit words into 64-bit words. A line holds ``4 * C`` bits, which is
always a multiple of 64, so no bits are carried into the next line. The
accumulator holds up to 144 bits, so a 48-bit word can be taken in the
same clock as a 64-bit word leaves. The packer takes a line in
``4 * C / 48 + 2`` clocks when the link FIFO has room, 642 clocks at
3840 pixels and 8 bpp against the 960 clocks in which the slices deliver
a line.

The interleaver and packer run on their own handshakes and not on the
enable, because the enable depends on room in the encoder buffers that
they drain.

Frame control
-------------

Normal operation
~~~~~~~~~~~~~~~~

``core_ctrl`` waits in idle for ``desc_req``. It latches the descriptor
as ``cfg`` for the whole core, pulses ``desc_ack`` and holds the data
path in clear for 16 clocks while the derived settings settle. It then
starts the interleaver and waits for a word with ``sof`` at the head of
all four readout FIFOs.

Each slice has a prefetch buffer of two readout words in flops, and its
head feeds the slice encoder. The enable is asserted in a clock when the
frame is running, all four buffers hold a pixel and every encoder buffer
has room, and each encoder takes the head of its buffer in that clock.
The control counts the pixels taken per slice line and the lines, and
checks that ``sof`` and ``sol`` arrive on all four slices where the count
expects them. A mismatch sets a sticky probe bit.

After the frame's last pixel, the enable stays asserted without pixels,
subject only to room in the encoder buffers, so the encoders, mux lanes
and interleaver finish the frame. Once the packer has written the eop
word of the last line into the link FIFO, the control waits in its tail
state until the link FIFO holds no word and no end mark, pulses
``frame_done`` and
returns to idle. A core reset flushes the link FIFO, so a frame is only
reported done once a reset can no longer cut it, and a frame that a
core reset cuts is read again whole.

Words at the head of a readout FIFO that are not a frame's first pixel
are dropped one slice at a time whenever no frame is running, and while
the running frame's ``sof`` word has not yet reached that slice. This
removes what is left of a cut frame or from before a reset.

Enable timing
~~~~~~~~~~~~~

The enable drives the clock enable of about 20,000 registers and is also
data in the mux lanes, so it must come from a flop. The control therefore
decides the enable and pixel valid of the next clock from registered
state only: the fill count of each prefetch buffer, the readout FIFO
not-empty flags (flops inside the FIFO) with the ``sof`` bits of their
head words, the registered ``eb_room`` flags and the next control state.

A slice pops its readout FIFO in a clock of a running frame when the FIFO
is not empty and

- its buffer holds fewer than two words, or none when one pixel of the
  frame is left to take,
- and it has taken the frame's ``sof`` word or that word is at the FIFO
  head.

The next fill is the fill, less one when the encoders take a pixel, plus
one when the slice pops. The enable of the next clock is asserted in a
running frame when every next fill is at least one and ``room`` holds,
and in the flush when ``room`` holds. A slice never takes more words than
the pixels left in its frame, so the next frame's ``sof`` word stays in
its FIFO. Each slice pops on its own flags, so the pop of one FIFO never
waits for another.

Two words are enough for one pixel per clock. With the FIFO not empty a
slice pops whenever its fill is below two, so the fill stays at one while
the encoders take a pixel every clock. The second word holds the popped
pixel of a clock without room. The prefetch adds one clock of latency
from a readout word to the encoder and none to the throughput.

The encoder buffer room seen by the enable is two clocks old. ``eb_room``
at clock t is set from the level at t - 1, and it decides the enable of
t + 1. A lane writes at most one word per enabled clock, and only in an
enabled clock, so the level at t + 1 is at most the level at t - 1 plus
two. The threshold of 2,038 words (the depth less 10) therefore leaves
room for eight more words in every enabled clock, which is the margin the
enable had before it was registered.

``en`` is one flop for the whole core. Out of context it never appeared
on the longest path once it was a flop, with or without one copy per
unit, so it is not replicated. If a placement of the whole device shows
its route limiting, one copy per slice encoder, group former and mux can
be added. yosys merges identical flops even when the RTL marks them, so
the copies then need ``keep`` from the synthesis script
(``setattr -set keep 1 c:*en_copy*`` before ``synth_ecp5``, with the
copies named ``en_copy``).

Abort
~~~~~

On ``abort`` while a frame is in progress, the packer closes a packet
whose sop word is already in the link FIFO with one word with eop and drop
set. A packet not yet started is discarded. The control holds the data
path in clear for 256 clocks with the enable asserted and no pixels, which
drains the slice encoders, and returns to idle once the closing word has
been written. No ``frame_done`` is given for the cut frame. The packer
shows the write of the frame's last eop word in its own clock
(``frame_last``) and reports ``frame_sent`` one clock later. The control
ignores an abort from the clock of that write on, because every packet
of the frame is then whole in the link FIFO and leaves on the link. The
frame ends with ``frame_done`` as usual, so an abort neither cuts nor
leaves uncounted a frame whose packets are all written, and a frame that
it cuts is not counted (``ci_abort_readout``). Core and link resets in
the tail are counted as the interface specification, section Register
map, gives.

Note that a cut frame's ``sof`` word that is still in a readout FIFO
cannot be told from the next frame's. We rely on the bridge to abort only
frames whose first pixel has been popped, or to flush its readout FIFOs.

Status and probes
-----------------

================  ===========================================================
signal            meaning
================  ===========================================================
``bal_peak``      per slice, the largest balance FIFO fill in bits over its
                  substreams, taken as words times 48 plus accumulator bits
``ebuf_peak``     per slice, the largest encoder buffer fill in words,
                  output stages included
``peak_clear``    clears both peak sets
fault pulses      ``fault_request_short``, ``fault_ebuf_overflow``
``busy``          a frame is in progress, the interleaver is reading or a
                  packet is open
================  ===========================================================

The balance peak is taken every clock, three clocks late, so it is not
the model's figure, which is taken once per group after the requests of
that group. Both are given side by side in the unit test figures.

=========  ===================================================================
probes     contents
=========  ===================================================================
0          enable
3:1        control state (0 idle, 1 settle, 2 run, 3 flush, 4 drain, 5 tail)
4          pixel valid
5          sticky protocol error: readout sync, group overrun or long stream
6, 7       ``lf_wr``, ``lf_full``
19:8       output line of the interleaver
23:20      encoder buffer valid, slices 3 to 0
27:24      encoder buffer room
31:28      group record valid
47:32      QP of the last group, 4 bits per slice
63:48      F modulo 16 after the last group, 4 bits per slice
=========  ===================================================================

Verification
------------

``make unit-core`` runs the tests below and prints one RESULT line per
case. ``make unit-core-full`` runs tests A and B on the ``full_*`` cases.

- Test A drives the model's group trace into two group formers, two
  muxes, the interleaver and the packer, one group per six enabled clocks
  with a random enable (80 %) and a random ``lf_full`` (30 %), and compares
  the link words with the model's packet file.
- The room test repeats test A on the 3840-pixel cases with encoder
  buffers of 256 words and ``lf_full`` asserted 90 % of the time. It must
  see clocks without room and still match the model.
- Test B feeds the model's frame file through the readout ports of
  ``dsc_core`` with random ``rd_valid`` gaps (20 %) and ``lf_full`` (30 %),
  compares every packet with the model's, and checks that ``frame_done``
  comes once per frame and only after the frame's last packet.
- The abort test cuts frame 0 after 5/8 to 8/8 of its pixels, where 8/8
  falls in the flush, leaves up to 40 stale words in each readout FIFO,
  then runs a clean frame. The cut
  frame may leave only whole packets from line 0 on, and the clean frame
  must match the model.
- The reset test cuts frame 0 the same way with a five-clock core reset
  and offers the next descriptor in the first clock after it.

The model writes the checksum word and sets ``slice_check``, so these
tests compare both with the RTL like every other link word.

``make ooc-mux`` places and routes the substream mux alone at 73 MHz
with three seeds. ``make ooc-core`` does the same for the whole
``dsc_core`` with two seeds side by side, using the static placer and
router2.
