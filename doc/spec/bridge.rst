Speed bridge
============

The speed bridge takes the source at 148.5 MHz, stores one frame in three
in the four SDRAMs and reads it back as four slice streams at 220 Mpixel/s
into the readout FIFOs. It has five clock domains: clk_vid (capture),
clk_mem (SDRAM controller, frame DMA, slot controller), clk_sdram (the
forwarded SDRAM clock only), clk_osc (watchdog and the commit count) and
clk_core (readout port and status). The handoff of a frame between them
follows the section Frame handoff, and this section gives the data path
around it.

===================  ========  ==========================================
unit                 clock     function
===================  ========  ==========================================
video_capture        clk_vid   raster checks, arming, packing, FIFO markers
clock_watchdog       clk_osc   source clock loss and frequency window
sdram_ctrl           clk_mem   initialization, refresh, per-bank scheduling
frame_dma            clk_mem   slot writes, slice reads, pixel unpacking
slot_ctrl            clk_mem   slot table, grant, commit, offer
readout_port         clk_core  desc_req, desc_ack, frame_done, abort
===================  ========  ==========================================

Video capture
-------------

The 44 bus pins are registered in the I/O cells on clk_vid. Capture
follows the raster rules of the top-level ports: a frame starts at the
rising edge of vid_vs, a line at the rising edge of vid_hs, and the
active pixels of a line are one vid_de run. A frame is checked only while
capture is armed for it or capturing it. The first violation aborts the
frame, sends ABORT with the frame's tag and pulses one FAULT_STICKY bit.

=========================================================  ==============  ==========
violation                                                  fault           bit
=========================================================  ==============  ==========
vid_de run longer or shorter than width/2 clocks           line length     2
vid_de run after the last line, before the next vid_vs     line count      3
vid_vs before the last line is complete                    line count      3
vid_vs while armed and before the first pixel              sync order      4
vid_vs or vid_hs rising inside a vid_de run                sync order      4
vid_de run without a vid_hs rising edge since the last     sync order      4
data word, descriptor or EOF meets a full capture FIFO     FIFO overflow   5
=========================================================  ==============  ==========

A frame with too many lines is therefore aborted by its first extra pixel,
which comes before the vid_vs that would carry its EOF. The vid_vs that
ends an armed frame without pixels is also the next frame start, and
capture takes it as a new request (section Frame handoff, Capture).
Pixels are only written between the first pixel of an armed frame and
its last line, so nothing outside the programmed window reaches the FIFO.

Packing
~~~~~~~

A pixel is 20 bits, ``Y << 10 | C``. Sixteen pixels fill five 64-bit words
without gaps. Pixel ``j`` of a group of sixteen occupies bits
``20j + 19`` down to ``20j`` of the 320-bit group, and word ``k`` is bits
``64k + 63`` down to ``64k``, so the left pixel sits in the low bits. A
3840-pixel line is 1,200 words and a slice line (W/4 pixels) is
``W * 5 / 64`` words, 300 at 3840. W/4 is a multiple of 48 pixels, so every
slice line starts on a word boundary and no word holds pixels of two
slices.

Capture FIFO word
~~~~~~~~~~~~~~~~~

The capture FIFO is 512 words of 70 bits, ``{kind[1:0], info[3:0],
data[63:0]}``, in two DP16KD.

=====  =======  ===================  ==========================================
kind   name     info                 data
=====  =======  ===================  ==========================================
0      DATA     slice                3.2 pixels of one slice
1      FS       bit 0 request        unused
2      DESC     tag                  frame descriptor, written at the first pixel
3      EOF      tag                  data words written for the frame (23:0)
=====  =======  ===================  ==========================================

Every rising edge of vid_vs writes one FS, or one EOF when it ends a
captured frame. ARM and ABORT travel in handshake registers beside the
FIFO. Tags are two bits. A DESC or DATA word is written to SDRAM only
while its tag is the tag of the WRITING slot, so words left over from an
aborted capture are dropped after a new grant.

Capture sends the highest write level seen since its previous transfer
through a handshake_reg, and clk_core keeps the largest value received as
CF_PEAK, so PEAK_CLEAR takes effect in clk_core alone.

Capture FIFO size
~~~~~~~~~~~~~~~~~

We size the FIFO from the packed line peak and the longest SDRAM stall.
During an active line capture writes 5 words every 8 clk_vid cycles.

==========================  ================  ================  ===================
figure                      4400x2250 raster  reduced blanking  note
==========================  ================  ================  ===================
clk_vid                     148.5 MHz         150 MHz
clocks per line             2,200             1,960             40 blanking clocks assumed
words in, active line       92.8 Mword/s      93.75 Mword/s     0.625 a clock
words in, line average      81.0 Mword/s      91.8 Mword/s
line excess at the average  153 words         25 words          1,200 - 1,920 x average
longest stall               20 words          20 words          29 clk_mem
crossing latency            10 words          10 words          pointer synchronizers, DMA queue
==========================  ================  ================  ===================

The line excess is what the FIFO would hold if the SDRAM only kept up
with the average. The controller writes faster than the active-line
peak (see SDRAM controller, about 128 Mword/s), so in practice only the
stall and the latency terms are used. The longest stall is a refresh that
must first wait out tRAS and tWR (6 clocks), then tRP, tRFC and tRCD
(15 clocks), followed at once by a row change (8 clocks). The sum of all
three terms is 183 words at 148.5 MHz. We use 512, the depth the two
DP16KD give at 70 bits. Capture treats the FIFO as full at 500 words,
because its fullness flag passes two registers, and that still leaves
2.7 times the need.

A 297 MHz source delivers 186 Mword/s during a line and fills the FIFO in
about 8 µs, so a 4K60 source is stopped by an overflow abort even before
the watchdog flags it.

Clock watchdog
--------------

The watchdog runs on clk_osc (25 MHz) and never on the source clock.

- A 16-bit counter runs on clk_vid and is reset by rst_vid_n only, not by
  the capture reset. Bit 4 changes every 16 clk_vid cycles and crosses
  through a two-flop synchronizer. No change for 32 clk_osc cycles
  (1.28 µs) is a clock loss. A faster bit would alias, because a 75 MHz
  toggle sampled at 25 MHz looks constant.
- The Gray-coded counter crosses bit by bit and is sampled every 1,024
  clk_osc cycles (40.96 µs). The difference is FREQ_MEASURED: 6,083 at
  148.5 MHz, 6,144 at 150 MHz and 12,165 at 297 MHz. The reset window
  5,900 to 6,300 accepts 144.0 to 153.8 MHz.
- A window counts only when the clock was present for all of it and the
  one before it set the start sample.

capture_hold is set at power-on, on a clock loss and on a clean window
outside the limits. It is released by a clean window inside the limits,
so capture starts at the earliest 82 µs after the watchdog leaves reset.
While capture_hold is set the vid crossing group is held in reset, which
aborts the frame in flight on both sides (see Resets). A loss pulses
FAULT_STICKY bit 0, and the first window outside the limits pulses bit 1.

Slots and layout
----------------

Each slice of a frame lives in its own bank, which lets the four slice
streams run without closing each other's rows. Row bit 12 selects the
slot.

==========  ===================================================
field       value
==========  ===================================================
bank        slice s
row         ``{slot, word[20:9]}``
column      ``word[8:0]``
word        ``line * W * 5 / 64 + word within the slice line``
==========  ===================================================

A slot holds 2^21 words per bank. The largest frame uses 2,160 x 300 =
648,000 of them. The write address of a slice stops at the last word of
the slot, and a word that would pass it is dropped and fails the commit,
so a capture can never write into the other slot.

Grants, commits, offers and the cadence are taken by the slot controller
exactly as given in the section Frame handoff. The commit check on EOF
compares the data words the DMA wrote with the count in the EOF word and
with ``4 * (W * 5 / 64) * H`` from the descriptor, which the DMA computes
with a serial multiplier after the DESC word. The commit count that feeds
frame_number and FRAMES_COMMITTED is kept on clk_osc, the only domain of
the bridge that no soft reset reaches, and is copied back to clk_mem and
clk_core through handshake registers.

Dropped frames
~~~~~~~~~~~~~~

The slot controller pulses ``dropped`` (clk_mem) once for every capture
that reached CAPTURE (STATUS bit 2) and then lost its slot without a
commit. The pulse crosses to clk_core through pulse_sync and leaves the
bridge as ``frame_dropped``, the last port, which feeds FAULT_COUNT.

===========================================  ==============================================
slot controller event                        cause
===========================================  ==============================================
ABORT for the WRITING slot, started = 1      raster fault, capture FIFO overflow, lost EOF
vid group flush of a started capture         clock loss, window fault, vid reset
EOF that fails the commit check              word count, clamped address
===========================================  ==============================================

Capture also sends ABORT when it declines a granted ANSWER or when an
armed frame ends without a pixel, so the ABORT message carries a started
bit, set when capture was in CAPTURE. For a flush, the controller keeps a
flag that is set while a slot is WRITING and the synchronized capture
state shows CAPTURE, and it also counts a pending ABORT with started
set. Each path frees the slot, so a capture is counted at most once, and
two pulses are at least one frame start apart.

Two losses are not counted. A mem reset clears the slot table with the
frame in flight, and the core sees abort instead. A vid group reset in
the first few clk_mem cycles after a frame's first pixel can arrive
before the synchronized state shows CAPTURE.

SDRAM controller
----------------

The four x16 parts share the command bus and act as one 64-bit part with
4 banks x 8,192 rows x 512 columns. Every command, address, DQM and DQ
output and every DQ input is registered in the I/O cells on clk_mem. Two
ODDRX1F cells forward clk_sdram to sd_clk[1:0].

The mode register is 0x030: burst length 1, sequential, CAS latency 3,
write bursts as programmed. With burst length 1 every column command
moves one word, so the scheduler can switch bank and column on every
clock, and a slice read stream never wastes a burst.

Initialization after every reset of the memory domain:

1. Pins at DESELECT and CKE low while rst_mem_n is asserted.
2. CKE high and NOP for INIT_CYCLES (26,667 clocks, 200 µs) with the clock running.
3. PRECHARGE ALL, tRP, eight AUTO REFRESH each followed by tRFC.
4. LOAD MODE REGISTER, tMRD, then the DMA ports open (STATUS bit 8).

The scheduler issues one command a clock and takes two clocks to choose
it. The first clock works out, from the bank state and the held requests
(four read streams, the write queue head and the entry behind it), which
requests could take a column, PRECHARGE or ACTIVE command in the next
clock. It strikes out the candidates that its own command makes stale or
illegal and registers the rest:

- no command to a bank that got PRECHARGE or ACTIVE,
- no second READ from the stream just granted, since its address moves on,
- no WRITE right after a READ, no ACTIVE right after an ACTIVE, no
  PRECHARGE of a bank right after a WRITE to it,
- no command for the write head right after any PRECHARGE or ACTIVE.
  Reads and writes never share the memory, so the only bank commands
  during a capture are the write head's own.

The next clock picks one command among the registered candidates as a
one-hot choice: refresh first, then a WRITE, then a READ (banks round
robin), then PRECHARGE or ACTIVE for a request whose row is not open. The
grants and the bank state follow the one-hot choice directly.

A request stays up until it is granted, so a candidate still describes the
same request one clock later. Back-to-back WRITEs use the candidate
computed for the entry behind the head. A read stream loses its request
without a grant only when the readout is flushed, and a READ issued then
is dropped by the DMA, so the pick does not look at the live read
requests. The timing below is checked by per-bank counters. Every figure
is assumed from the requirements, not taken from a datasheet.

=======  ===============  ==================  =======================================
name     assumed figure   clocks at 7.5 ns    rule in the controller
=======  ===============  ==================  =======================================
tRCD     20 ns            3                   ACTIVE to READ or WRITE
tRAS     45 ns, 100 µs    6                   ACTIVE to PRECHARGE, rows close at every refresh
tRP      20 ns            3                   PRECHARGE to ACTIVE or REFRESH
tRC      67.5 ns          9                   follows from tRAS and tRP
tRRD     15 ns            2                   no ACTIVE in the clock after an ACTIVE
tWR      15 ns            2                   no PRECHARGE of a bank in the clock after a WRITE to it
tRFC     67.5 ns          9                   REFRESH to any command
tMRD     2 clk            2                   LOAD MODE to any command
refresh  7.8 µs average   1,000 (7.5 µs)      a refresh waits at most 6 clocks
turn     --               5                   READ to WRITE, so DQ is released
=======  ===============  ==================  =======================================

While capturing, the controller only writes. A bank's row changes every
512 words of that bank (8 clocks, about 16 clocks per 1,000 words), and a
refresh costs at most 21 clocks every 1,000. That leaves about
128 Mword/s for capture against 93.75 Mword/s needed.

The choice reaches the pins through three registers:

==========  ========================================  ==================================
stage       content                                   placed near
==========  ========================================  ==================================
choice      one-hot command, request addresses, data  the scheduler
pin         command code, bank and address            bank 6 (command) or banks 2/3 (DQ)
I/O cell    the same, one register per pin            the pad
==========  ========================================  ==================================

The command code and address are formed from the registered choice, off
the scheduler's own clock. The command and address pins are on bank 6 and
DQ, DQM and CKE on banks 2 and 3, on the other side of the die, so each
side has its own pin stage, and every I/O register with a changing input
is fed by a fabric register that can be placed next to it (DQM is
constant). Read data passes one more fabric
register after the DQ input registers. A READ therefore returns to the DMA
``READ_LATENCY + 3`` clocks after it was chosen. The timing rules above are
unaffected, because every command and its write data move through the
same number of stages.

Under ``SIMULATION`` the controller reads the plusarg
``+sdram_stall_permille=N`` (default 0) and withholds a READ in any clock
with probability N/1000, so a testbench can starve the readout FIFOs.

Read capture timing
~~~~~~~~~~~~~~~~~~~

The 64-bit read at 133 MHz is captured in the DQ input registers on
clk_mem. The capture edge is READ_LATENCY clk_mem edges after the edge
that registers the READ in the I/O cell. The forwarded clock and the
command outputs leave through the same kind of I/O register, so their
output delays largely cancel at the SDRAM, and the read window at the
pad moves with ``A = clock to pad + 2 x board flight - lead of
clk_sdram``, where the lead is the time from a clk_sdram edge to the next
clk_mem edge.

=========================================  =========  ==========
item                                       value      source
=========================================  =========  ==========
tCK                                        7.5 ns     requirement
tAC, CL 3                                  5.4 ns     assumed
tOH                                        2.7 ns     assumed
tIS, tIH (command setup and hold)          1.5, 0.8   assumed
I/O register clock to pad, clock and data  4.0 ns     assumed
board flight, each way                     0.5 ns     assumed
DQ input setup and hold at the pad         1.0, 0.5   assumed
=========================================  =========  ==========

Read data is valid at the pad from ``tAC + A`` after the edge before the
capture edge until ``tOH + A`` after it. The capture edge therefore works
for:

- READ_LATENCY = 4: A from -2.2 to 1.1 ns,
- READ_LATENCY = 5: A from 5.3 to 8.6 ns.

The clock generator sets clk_sdram 117 degrees after clk_mem, the PLL
step nearest to 120 degrees. That is 2.44 ns after a clk_mem edge and a
lead of 5.06 ns. With the assumed 4.0 ns clock to pad, A is -0.06 ns and
READ_LATENCY = 4 gives:

- read setup 7.5 - 5.4 + 0.06 - 1.0 = 1.16 ns and hold 2.7 - 0.06 - 0.5 = 2.14 ns,
- command setup at the SDRAM 2.44 - 1.5 = 0.94 ns and hold 7.5 - 2.44 - 0.8 = 4.26 ns.

The fabric stages ahead of the I/O registers and behind the DQ input
registers do not enter this budget. The phase and READ_LATENCY must be
settled against the placed design's I/O timing, which the out-of-context
run does not cover. The window is 4.8 ns wide at the pad, so about 1 ns
is left on each side once it is centred.

Frame DMA and readout rate
--------------------------

The write side takes one capture FIFO word a clock through a two-word
head buffer into a three-entry queue ahead of the controller. Markers are
passed to the slot controller only when the queue is empty, so every data
word of a frame has been written before its EOF is judged. A marker also
waits one clock at the head, so the word count check on an EOF is taken
from a register.

The read side walks the four slices of the READING slot in their own
banks. Each slice holds at most three words, in flight or queued, and an
unpacker cuts one 20-bit pixel a clock from the lower two at a 4-bit
offset, so it writes its readout FIFO at up to 133 Mpixel/s. sof is set
on the first pixel of the slice and sol on the first pixel of every slice
line. The DMA treats a readout FIFO as full at 506 entries, because the
level it sees passes two registers.

==========================================  ================  =======================
figure                                      value             derivation
==========================================  ================  =======================
core demand, all slices                     220 Mpixel/s      4 x 55 MHz
SDRAM words needed                          68.75 Mword/s     220 M x 20 / 64
SDRAM words needed, one slice               17.2 Mword/s      one word each 7.75 clk_mem
one slice, READ limit                       66.7 Mword/s      one READ every 2 clk_mem
one slice, queue limit                      about 28 Mword/s  3 words per round trip of about 14 clk_mem
column commands available                   130 Mword/s       1,000 clocks less a 21-clock refresh
==========================================  ================  =======================

A row change closes only its own bank for about 7 clocks while the other
three keep reading. The readout FIFOs are 512 pixels deep (one DP16KD
each) and only smooth the refresh gaps.

Resets
------

The vid and mem sides of the capture messages form one crossing group,
and the mem and core sides of the readout messages another. Both ends of
a group are reset together: the group reset is the AND of the two domain
resets, synchronized into each domain. No message sent before a reset of
either side is therefore delivered after it. The watchdog's capture_hold
joins the vid group reset.

======  ==============================================================  ==============================================
reset   frame in flight                                                 other domains
======  ==============================================================  ==============================================
vid     capture to IDLE, the WRITING slot is freed, settings re-sent      mem keeps committed frames, readout continues
osc     watchdog restarts and holds capture for at least two windows    acts as a vid reset, commit count is cleared
mem     capture aborted, committed frames lost, abort pulsed to core    full SDRAM initialization, cadence 3, tags 0
core    readout port to IDLE, a READING or READ_DONE slot is offered     capture continues, the frame is read again whole
======  ==============================================================  ==============================================

The commit count survives every reset except an osc reset, which only the
board reset drives.

Clock crossings
---------------

=================  ==========  ============  ====================================  ===========================
signal             from        to            content                               method
=================  ==========  ============  ====================================  ===========================
capture FIFO       clk_vid     clk_mem       DATA, FS, DESC, EOF words             async_fifo 512 x 70
ARM                clk_mem     clk_vid       tag, frame_number                     handshake_reg
ABORT              clk_vid     clk_mem       tag, capture had started              handshake_reg
capture active     clk_vid     clk_mem       registered CAPTURE state              sync_bit
settings           clk_core    clk_vid       published descriptor                  handshake_reg
capture enable     clk_core    clk_vid       CONTROL bit 0                         sync_bit
readout FIFOs      clk_mem     clk_core      {sof, sol, y, c}                      4 x async_fifo 512 x 22
READY              clk_mem     clk_core      descriptor                            handshake_reg
ACK, DONE          clk_core    clk_mem       desc_ack, frame_done                  pulse_sync
source counter     clk_vid     clk_osc       16-bit Gray count, bit 4              sync_bit per bit
frequency window   clk_core    clk_osc       FREQ_WINDOW                           handshake_reg
commit             clk_mem     clk_osc       one pulse per commit                  pulse_sync
commit count       clk_osc     clk_mem       32-bit count                          handshake_reg
commit count       clk_osc     clk_core      FRAMES_COMMITTED                      handshake_reg
FREQ_MEASURED      clk_osc     clk_core      16-bit count                          handshake_reg
capture hold       clk_osc     clk_vid, mem  group reset                           reset_sync
group resets       any         both ends     AND of two domain resets              reset_sync
STATUS bits 1-8    vid, mem,   clk_core      levels                                sync_bit
                   osc
fault pulses       vid, osc    clk_core      FAULT_STICKY bits 0 to 5              pulse_sync
frame dropped      clk_mem     clk_core      frame_dropped                         pulse_sync
capture FIFO peak  clk_vid     clk_core      highest write level since last sent   handshake_reg
=================  ==========  ============  ====================================  ===========================

Verification
------------

The unit testbench (``make unit-bridge``) drives the video pins with a
short raster, uses a behavioural SDRAM that checks every command against
the timing table above and plays the core. Each pixel carries its source
frame number, so the core side knows which source frame it received and
checks every pixel, sof and sol. It runs five times: 384x8 and 3840x2,
each with and without random gaps (SDRAM reads 30 %, core pops 40 % in
the 384x8 run, SDRAM only in the 3840x2 run), and 384x8 with clk_sdram
0.625 ns later than the default (late_clock).

==============  ===================================================================
case            pass condition
==============  ===================================================================
frame_exact     first frame pixel-exact, descriptor width, height, slice height, bpp, frame_number 0
cadence         delivered source frames three apart, frame_number one apart
readout_rate    at least 0.99 pixels per core clock and slice (runs without core gaps)
clock_stop      clk_vid stopped 3 µs in a captured frame: loss flagged, later frame delivered
extra_lines     four frames with two extra lines: flagged, none delivered
stale_words     armed frame without pixels, then three one-line frames: none delivered
done_order      frame_done held until the next frame commits: both slots held, older freed first
core_reset      core reset in mid-readout: ports closed in the first cycle, same frame delivered whole
mem_reset       mem reset in mid-readout: table cleared, one abort, delivery resumes
vid_reset       vid reset in a captured frame: that frame lost, delivery resumes
fast_source     six frames at 297 MHz: window fault flagged, delivery resumes
no_bad_frame    every delivered frame whole and from a clean source frame, numbers in order
sdram_protocol  no timing or initialization error in the SDRAM model, refreshes seen
==============  ===================================================================

The testbench pads have no delay. clk_sdram trails clk_mem by 5.0 ns by
default, so the capture edge is the one that 117 degrees gives with the
assumed pad delays, and by 5.625 ns in the late_clock run.
READ_LATENCY = 4 holds in both.

The tiny frames are shorter than one frequency window, so the testbench
does not show that a 297 MHz frame is never committed. At 3840x2160 the
window ends inside the frame and the FIFO overflows first.
