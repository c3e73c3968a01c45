Link transmitter
================

The link transmitter takes packets from the core through the link FIFO
and sends them on four LVDS data lanes and a clock lane in the format of
the interface specification (section Output link). It has three parts:

- the link FIFO, a store-and-forward crossing from ``clk_core`` to
  ``clk_link`` (``link_tx``),
- the framer, which reads whole packets and sequences sync, header,
  payload and CRC words (``link_framer``, reset by ``rst_link_n`` and by
  the gearbox reset),
- the lane stage, which computes the CRC, fills idle, closes cut packets
  and drives the five ``io_oddrx2`` gearboxes (``link_lanes``, reset by
  ``link_gear_rst`` only).

Ports
-----

=======================  =====  ============================================================
port                     clock  meaning
=======================  =====  ============================================================
``lf_wr``                core   write one word, taken when ``lf_full`` is low
``lf_data[63:0]``        core   packet word
``lf_sop``               core   first word of a packet
``lf_eop``               core   last word of a packet
``lf_drop``              core   with ``lf_eop``: discard the whole packet
``lf_full``              core   no word is taken in this cycle
``link_idle``            core   no packet in the FIFO and none being sent (synchronized)
``link_fault_overflow``  core   one-cycle pulse, ``lf_wr`` while ``lf_full``
``link_sending``         core   a packet is on the lanes (synchronized level)
``clk_link``             --     150 MHz gearbox SCLK
``clk_link_e``           --     300 MHz gearbox ECLK, rising edges aligned with ``clk_link``
``link_gear_rst``        --     gearbox reset, active high, asserted at power-on
``lvds_data[3:0]``       pads   lane ``l`` sends word bits ``4l+3`` to ``4l``, in that order
``lvds_clk``             pads   1, 1, 0, 0 in the same four bit times
=======================  =====  ============================================================

Rate
----

A link word is 16 bits per 150 MHz clock, so the link carries 2.4 Gb/s raw
on four lanes of 600 Mb/s. At 3840 pixels and 8 bpp one output line is
a packet of:

====================  ===========  ================
part                  link words   notes
====================  ===========  ================
sync                  2
header                8            two 64-bit words
payload               1,920        480 64-bit words
CRC                   2
idle, minimum         4
total                 1,936        12.9 µs
====================  ===========  ================

The core encodes a frame in 37.7 ms, which is 17.45 µs per line at 2160
lines, so the link is busy 74 % of the time and the payload rate of
1.76 Gb/s has a margin of 1.35. At 6 bpp a line is 1,456 words (9.7 µs).
The link FIFO is 1,024 words of 65 bits ({eop, data}) in four DP16KD in
1024 x 18 mode, read through their output registers. It holds two whole
8 bpp packets (964 words) with 60 words to spare, so the core writes the next line while the link sends
the last one. The core writes 482 words in 8.8 µs at 55 MHz, and the
link reads one 64-bit word per four link clocks (26.7 ns).

Packets
-------

A packet starts only when its end mark is on the link side. The end mark
is a one-bit entry (the drop flag) in a second FIFO of 32 entries, written
two core cycles after the packet's eop word. Both FIFOs cross their
pointers with the same synchronizer depth, so the mark is never seen
before the last data word. ``lf_full`` is raised when either FIFO is full
or the mark FIFO holds 30 entries, because two marks may still be on their
way.

A packet whose mark carries drop is read out of the FIFO and discarded
while idle continues on the lanes.

We start a packet only after an idle 0x0000 word, so every lane shows
1111 0000 and then 0001 1011. It counts idle words as the lane stage
sends them and starts after at least 64 after a reset of the framer or the
lane stage and at least 4 after every packet. In normal operation the
lanes show:

- idle, 0xFFFF and 0x0000 alternately, ending with 0x0000,
- 0x1111 and 0xBBBB,
- the header and payload words, most significant 16 bits first,
- the CRC, high half first,
- idle again, starting with 0xFFFF.

The CRC register starts at 0xFFFFFFFF on each sync word and is updated
over the header and payload words, 16 bits per clock, most significant
bit first. The lanes send its inverse.

Cut packets
-----------

The framer reads the whole packet out of a FIFO that held all of it at the
start, so an empty FIFO inside a packet means a flush. In every case the
lane stage closes the packet by sending its CRC register without the final
inversion, which is the inverse of the correct CRC over the words sent,
and then idle.

====================  ===============================================================
event                 lanes show
====================  ===============================================================
``rst_core_n``        the packet goes on until the flush reaches the framer and the
                      current 64-bit word is out (at most 12 more words), then the
                      two closing words, then at least 4 idle words
``rst_link_n``        the framer drops to idle at once, the lane stage sends the two
                      closing words in the next two clocks and then idle, which goes on
                      alternating through the reset; at least 64 idle words follow the
                      release
``link_gear_rst``     the gearboxes, the lane stage and the framer are reset and the
                      pads show 0; a packet cut here is not closed, and at least 64
                      idle words follow the release
====================  ===============================================================

A core, link or gearbox reset flushes both FIFOs, including whole
packets that were waiting. The core side shows the flush as full with a level of zero.
After a flush it takes words from the core and drops them until the next
word with sop, so the tail of a packet written across a link reset never
reaches the lanes.

We run the lane stage on ``link_gear_rst`` alone so that it can close a
packet while ``rst_link_n`` holds the framer. Because ``rst_link_n``
asserts asynchronously, the lane stage can sample a framer output that
changes in that cycle. Any outcome of that cycle is still a cut packet
that fails its CRC check and is followed by idle. The top level must not
assert ``link_gear_rst`` for a link soft reset, or the closing words are
lost. The gearbox reset, synchronized to ``clk_link``, also resets the
framer, so a clock restart after a loss of lock never runs a packet into
a lane stage that has just left reset.

The framer and both FIFO read sides take their reset from a second
``reset_sync`` (``u_framer_reset``) on the AND of ``rst_link_n`` and the
synchronized gearbox reset. The gearbox synchronizer is placed by the
LVDS pins, and its output had run across the die into every read-side
flop. The framer therefore leaves reset two ``clk_link`` cycles after the
lane stage.

Clock crossings
---------------

===============  ===============  ==============================  =========================
from             to               content                         method
===============  ===============  ==============================  =========================
``clk_core``     ``clk_link``     packet words {eop, data}        ``async_fifo`` 65 x 1024
``clk_core``     ``clk_link``     end marks (drop flag)           ``async_fifo`` 1 x 32
``clk_link``     ``clk_core``     link idle                       ``sync_bit`` of a register
``clk_link``     ``clk_core``     link sending                    ``sync_bit`` of a register
``clk_osc``      ``clk_link``     ``link_gear_rst``               ``reset_sync``
===============  ===============  ==============================  =========================

Timing
------

The block RAM read latch alone has a clock-to-out of 4.26 ns, which left
about 5.1 ns for any path out of the FIFO. The data FIFO therefore
reads through the DP16KD output register (``async_fifo`` with
``OUTPUT_REG``). A word passes the read latch and then the output
register, each with its own enable, so the FIFO still falls through and
holds two words more than its depth. A word reaches the framer one link
clock later than from the latch, and since a packet is read at one word
per four link clocks, the two stages stay full during a packet. The
mark FIFO is in LUT RAM and has no such stage.

The read port of each link FIFO closes from a single flop. The peer
reset synchronizer sets that flop asynchronously and drives nothing else,
so it stays off the fetch and pointer enables. The flop follows the flush
flags one clock late, which never opens the port early, because every
flag that closes an open port rises with a reset that has already set it.
After a reset the port re-opens one clock after its flags have cleared.

The framer decides a start one clock ahead and holds it in a flop
(``start``), so the state, the word and the read enables see one flop
instead of the idle count, the lane phase and the FIFO heads. The
decision takes the FIFO flags and the head mark of the clock before,
the idle count of the next clock, and from the lane stage whether the
next word would be idle and 0x0000 if the framer sends idle
(``idle_next``, ``idle_next_low``). In ``S_IDLE`` the framer reads
neither FIFO, so a packet and its mark seen in one clock are still there
in the next, unless a flush empties both FIFOs. The packet is then cut
after its two sync words and closed like any other cut packet.

Compared with a start decided in its own clock, a start can come two
clocks later, at the next 0x0000, when the mark arrives while the framer
waits or when the packet follows a dropped one. A packet that waits in
the FIFO still follows the one before after exactly 4 idle words, so the
packet length and the rate above do not change. The simulation checks
both predictions in every clock, the lane stage against its next word
and the framer against the idle count.

The framer's data read enable (``data_pop``) is a flop, loaded each clock
with the read that its next state will make. The data FIFO enables its
read latch (``CEB``) in every clock except when the latch holds a word
that stays, and a word read into a free latch without a fetch is never
marked valid. ``CEB`` and ``OCEB`` are then each a function of four
flops: the latch and output valid flags, the closed flag and
``data_pop``. ABC still maps them in two and one LUT levels in the link
synthesized alone and in three and two in the whole device (``make
synth`` at 16f9902), because its
area recovery reuses the nodes of the fetch logic wherever a path has
slack against the deepest logic of the netlist.

Each CRC bit is updated as the parity of its own taps of {crc, word}
(at most 20 of the 48 bits), with an enable and a set decoded from
``kind``. The loop form of the same update mapped one or two levels
deeper. Under ``SIMULATION`` the lane stage compares every tap update
with the loop form (``crc32_word``) and stops with an error when they
differ.

``make ooc-periph-link`` places ``link_tx`` alone (nextpnr-ecp5
``--out-of-context``, ``--placer static``) with a fabric word register
and bit select in place of each gearbox. At commit 16f9902 with
``OOC_PERIPH_SEEDS="1 2 3"`` it reaches
248.3, 236.2 and 242.4 MHz on ``clk_link`` on seeds 1 to 3 against an
out-of-context aim of 200 MHz, and 150.2, 145.2 and 148.0 MHz on
``clk_core``. The gearbox and pad timing is checked in the full design
only.

Verification
------------

The testbench in ``tb/unit/link`` samples the five pads in the middle of
every bit time, rebuilds the link words, checks the clock lane, splits
the stream into idle runs and packets, reads each packet with the length
from its header and checks the CRC, the idle alternation, the idle count
before each packet and the 0x0000 before each sync. It covers packets of
several sizes, three full 8 bpp lines back to back against ``lf_full``
(the second and third after exactly 4 idle words), store-and-forward, a
dropped packet, the overflow flag, 40 packets of random size with random
drops and write gaps, a core reset and a link reset in the middle of a
packet (closing words and idle checked, and the next packet written from
the first cycle after the reset) and a link reset while the core writes
a packet, and a gearbox reset in the middle of a packet. Run with
``+break_crc``, the checker reports bad CRCs on good packets.

The bench also checks ``lf_drained`` in every core clock of the run. It
counts the words and end marks that enter the FIFO and those that the
framer takes, and clears the count when a core, link or gearbox reset
flushes the FIFO. The flag must be low in every clock after a push until
the count is back at zero, and it must be high once the count has been
zero for 7 core clocks. That bound is the read pointer's way back through
three synchronizer stages and two decode stages, the flag flop and the
clock that samples it. The flag rose at most 5 clocks after the count
reached zero. In ``link_drained_flush`` a link reset flushes two whole
lines, and the flag must rise without any of their words being taken.
With ``+break_drained`` the check counts a push one clock early, and
both cases fail (``make periph-bad-input``).
