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
sdram_ctrl           clk_mem   initialization, refresh, fixed burst schedule
frame_dma            clk_mem   slot writes, slice reads, pixel unpacking
slot_ctrl            clk_mem   slot table, grant, commit, offer
readout_port         clk_core  desc_req, desc_ack, frame_done, abort
===================  ========  ==========================================

Video capture
-------------

The 44 bus pins are registered in the I/O cells on clk_vid. vid_data[19:0]
carries the left pixel and vid_data[39:20] the right, each with Y in its
low 10 bits and C in its high 10 bits. A frame starts at the rising edge
of vid_vs, and its first active pixel is the first rising edge of vid_de
after that vid_vs. A line starts at the rising edge of vid_hs, and the
active pixels of a line are one vid_de run.

A frame is checked only while capture is armed for it or capturing it.
The first failing sample aborts the frame, sends ABORT with the frame's
tag and pulses the FAULT_STICKY bit of every rule that the sample breaks.
A vid_vs that rises inside a vid_de run before the last line, for
example, breaks the line count and the sync order rules at once. It sets
bits 3 and 4 together, and the frame is aborted and counted once.

=================================================================================  ==============  ==========
violation                                                                          fault           bit
=================================================================================  ==============  ==========
vid_de run longer or shorter than width/2 clocks                                   line length     2
vid_de run after the last line, before the next vid_vs                             line count      3
vid_vs before the last line is complete                                            line count      3
vid_vs while armed and before the first pixel                                      sync order      4
vid_vs rising inside a vid_de run                                                  sync order      4
vid_hs rising in a clock with vid_de high, a line's first pixel included           sync order      4
vid_de run without a vid_hs rising edge since the last                             sync order      4
data word, descriptor or EOF meets an almost-full flag                             FIFO overflow   5
=================================================================================  ==============  ==========

Sync pulses may be one clock long. vid_hs must rise in a clock with vid_de
low, after the line before has ended, and a line needs no other blanking.

A frame with too many lines is aborted by its first extra pixel,
which comes before the vid_vs that would carry its EOF. The vid_vs that
ends an armed frame without pixels is also the next frame start, and
capture takes it as a new request (section Frame handoff, Capture).
Pixels are only written between the first pixel of an armed frame and
its last line, so nothing outside the programmed window reaches the FIFO.

The checks are pipelined. The edge flags are registered after the pad
register, the check results and the word each clock offers to the FIFO
are registered next, and the FIFO write, ABORT and the fault pulse are
decided from those flops. ABORT and the fault pulse are asserted three
clk_vid clocks after the pad register takes the failing sample.

Capture is still in the frame in the clock after the failing one, so
what that clock registers is discarded, except an FS for a vid_vs rising
edge in it. No word holding a pixel after the failing one reaches the
FIFO. The DATA word completed by the failing pixel itself is written, as
the packer does not wait for the checks, but the frame is aborted and
never committed, because its EOF is written only when the checks of
the vid_vs clock pass. A first pixel that fails writes no DESC. The
STATUS bits ``armed`` and ``active`` are masked in the deciding clock, so
a failed first pixel never shows CAPTURE.

Packing
~~~~~~~

A pixel is 20 bits, ``Y << 10 | C``, so capture swaps the two halves of
each pixel on the bus. Sixteen pixels fill five 64-bit words
without gaps. Pixel ``j`` of a group of sixteen occupies bits
``20j + 19`` down to ``20j`` of the 320-bit group, and word ``k`` is bits
``64k + 63`` down to ``64k``, so the left pixel sits in the low bits. A
3840-pixel line is 1,200 words and a slice line (W/4 pixels) is
``W * 5 / 64`` words, 300 at 3840. W/4 is a multiple of 48 pixels, so every
slice line starts on a word boundary and no word holds pixels of two
slices.

The fill of the packer runs through eight phases (0, 40, 16, 56, 32, 8,
48 and 24 bits held), one pixel pair a phase, and a word leaves in the
five phases that hold 24 bits or more. The phase is kept one-hot in
eight flops beside 56 bits of held pixels, so every bit of the next held
value and of the word leaving is an AND-OR of phase and data flops, and
the pixel valid (``pixel_in``) only enables the registers. The words are
those of the layout above.

Capture FIFO
~~~~~~~~~~~~

The capture FIFO is a pair of async_fifo instances, the even and the odd
FIFO. Each holds 512 words of 70 bits, ``{kind[1:0], info[3:0],
data[63:0]}``, in two DP16KD, so the pair takes four DP16KD and holds
1,024 words. Capture writes word i of its stream into the even FIFO when
i is even and into the odd FIFO when i is odd. Each FIFO has its own Gray
pointers, which step by one code a word. Both FIFOs are in the vid
crossing group and flush together, and the word count of capture starts
again at the even FIFO after every capture reset. The DMA reads the pair
in stream order, one or two words a clk_mem cycle, so a marker word is
never held back to wait for a partner.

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

Capture sends the highest write level of the pair (the sum of the two
write levels) seen since its previous transfer through a handshake_reg,
and clk_core keeps the largest value received as CF_PEAK, so PEAK_CLEAR
takes effect in clk_core alone. The clk_core side also counts its clocks
since the last value arrived and sets ``status[10]`` (STATUS bit 10)
after 64 of them, which shows the host that a stopped source clock or a
vid reset holds the last window back.

Almost-full flags
~~~~~~~~~~~~~~~~~

Each FIFO registers its write level (write pointer less the synchronized
read pointer) in every clk_vid cycle. In the next cycle it sets its
almost-full flag from that register when the level is 508 or more, or
when its write port was closed by a flush. Reset sets the flag. Capture
reads the two flags directly and nothing else of the FIFO:

- a word is written only while both flags are clear,
- a DATA, DESC or EOF word that finds either flag set is an overflow,
- an FS that finds either flag set is dropped, which is not a fault.

The threshold leaves room for every word in flight. The flag in clock k
shows the level of clock k - 2. Capture decides a write in clock k from
that flag and registers it, and the write pointer moves at the end of
clock k + 1. The writes of clocks k - 2 to k + 1 are therefore missing
from the level that the flag of clock k shows. These are at most four
words, and at most two of them go to one FIFO, because the words
alternate. A FIFO thus holds at most 507 + 2 = 509 words, and the pair
at most 1,018, which fits the 10 bits of CF_PEAK. A level seen with a
stale read pointer is only ever too high.

Each FIFO writes its block RAM from a register stage, so the word
accepted at the end of clock k + 1 is in the RAM at the end of clock
k + 2. The write pointer and the level count the word from the end of
clock k + 1, when it enters the stage, so the stage adds no word outside
the level and the bound of 509 stands. The stage holds at most one word,
and it takes an entry that the full flag has already given to it. The
RAM and the stage of a FIFO therefore hold at most 509 words of its 512
entries, and 508 stays the threshold.

Capture FIFO size
~~~~~~~~~~~~~~~~~

We size the FIFO from the packed line peak and the longest SDRAM stall.
During an active line capture writes 5 words every 8 clk_vid cycles. The
DMA moves up to two words a clk_mem cycle, 133 Mword/s.

==========================  ================  ================  ===========================
figure                      4400x2250 raster  reduced blanking  note
==========================  ================  ================  ===========================
clk_vid                     148.5 MHz         150 MHz
clocks per line             2,200             2,000             80 blanking clocks
words in, active line       92.8 Mword/s      93.75 Mword/s     0.625 a clock
words in, line average      81.0 Mword/s      90.0 Mword/s
line excess at the average  153 words         48 words          1,200 - 1,920 x average
longest stall               23 words          23 words          32 bus cycles, 16 clk_mem
crossing latency            16 words          16 words          8 clk_mem and 7 clk_vid
==========================  ================  ================  ===========================

The line excess is what the FIFO would hold if the SDRAM only kept up
with the average. The controller writes faster than the active-line peak
(see Bus occupancy in the section SDRAM controller), so in practice only
the stall and the latency terms are used. The longest stall is a row
change followed at once by a refresh. The WRITE of the last burst of a
row is followed by PRECHARGE and ACTIVE of the new row, the refresh
falls due just after that ACTIVE and closes the bank again, and the next
WRITE comes 32 bus cycles after the last one instead of 4. The latency
counts the write stage, the write pointer's way into clk_mem (three
synchronizer stages, the decode, the not-empty flag, the FIFO output and
the DMA head) and the read pointer's way back into the almost-full flag.

The sum of all three terms is 192 words at 148.5 MHz. Capture stops at
508 words in either FIFO, about 1,015 in the pair, 5.3 times the need.

A 297 MHz source delivers 186 Mword/s during a line, about 240 words a
line more than the SDRAM can write. It fills the pair within four lines
(about 30 µs), so a 4K60 source is stopped by an overflow abort even
before the watchdog window of 41 µs ends.

Clock watchdog
--------------

The watchdog runs on clk_osc (25 MHz) and never on the source clock.

- A 16-bit counter runs on clk_vid and is reset only by the power-on
  reset of the domain, so a vid soft reset never breaks a window. Bit 4 changes every 16 clk_vid cycles and crosses
  through a two-flop synchronizer. No change for 32 clk_osc cycles
  (1.28 µs) is a clock loss. A faster bit would alias, because a 75 MHz
  toggle sampled at 25 MHz looks constant.
  A clock that has not run since power-on is not a loss, so FAULT_STICKY
  bit 0 stays clear and FREQ_MEASURED reads 0.
- The Gray-coded counter crosses bit by bit and is sampled every 1,024
  clk_osc cycles (40.96 µs). The difference is FREQ_MEASURED: 6,083 at
  148.5 MHz, 6,144 at 150 MHz and 12,165 at 297 MHz. Each sample may lag
  the count by one, so a reading is at most one away from the number of
  clk_vid edges in 1,024 clk_osc cycles, rounded either way. A high limit
  H therefore passes no clock at or above (H + 2) x 25 MHz / 1,024. The
  reset window 5,900 to 6,182 passes 148.5 and 150 MHz and nothing at or
  above 150.98 MHz, under the 151 MHz at which vid_clk is timed, and
  100 ppm of oscillator error moves that bound by 0.015 MHz. A window
  that the host writes must keep its high limit at or below 6,182.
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

Each slice of a frame lives in its own bank, so the four slice streams of
a readout never close each other's rows. A bank is addressed in 64-bit
words, and row bit 12 selects the slot, which gives a slot 2^21 words per
bank.

Every slice line starts on a burst boundary. The line pitch P is the
slice line's word count ``L = W * 5 / 64`` rounded up to a multiple of 4.

==========  ===================================================
field       value
==========  ===================================================
bank        slice s
word        ``SLOT_BASE + line * P + word within the slice line``
row         ``{slot, word[20:9]}``
column      ``word[8:0]``
==========  ===================================================

SLOT_BASE is a parameter of the speed bridge (default 0) and must be a
multiple of 4, so a burst never crosses a row. Tests set it a few words
below a row end to place row changes inside short lines.

=====  =====  =====  ===============  ===========================
W      L      P      bursts per line  last burst of a line
=====  =====  =====  ===============  ===========================
3840   300    300    75               4 words
384    30     32     8                2 words, 2 masked
=====  =====  =====  ===============  ===========================

Where L is not a multiple of 4, the last burst of each line is written
with DQM high on its unused words, and the DMA drops those words on read.
Since the pitch is a whole number of bursts, the burst address of a slice
simply counts up by one from ``SLOT_BASE / 4`` for every burst of the
frame. The largest frame uses 2,160 x 300 = 648,000 words of each bank.

Every column access of a frame lies inside ``[SLOT_BASE, SLOT_BASE + H * P)``
of its own slot and bank. The write address of a slice stops at the last
word of the slot. A word that would pass it is dropped and fails the
commit, so a capture can never write into the other slot.

Grants, commits, offers and the cadence are taken by the slot controller
as given in the section Frame handoff. The controller holds each slot state
one-hot. It registers the chosen event together with its operands (the
marker verdict, the grant rule with mem_ready, the ABORT tag match) and
writes the table from those flops in the next clock. It chooses nothing in
that clock, so the next choice sees the written table. An ABORT is not
chosen in the clock a new one arrives, because the arrival replaces the
pending tag, and a message that arrives in the clock its predecessor is
written stays pending. ``slot_held`` and ``readout_active`` are registered
before they cross to clk_core. The commit check on EOF
compares the data words the DMA wrote with the count in the EOF word and
with ``4 * L * H`` from the descriptor, which the DMA computes with a
serial multiplier after the DESC word. The commit count that feeds
frame_number and FRAMES_COMMITTED is kept on clk_osc, the only domain of
the bridge that no soft reset reaches, and is copied back to clk_mem and
clk_core through handshake registers.

Dropped frames
~~~~~~~~~~~~~~

A frame counts as dropped when capture started it (set ``active``,
STATUS bit 2) and its WRITING slot then left that state without a
commit. Two facts are needed, and both must survive the resets that lose
frames. Capture pulses ``starting`` in the clk_vid clock whose edge sets
``active``. The pulse crosses to clk_mem through a pulse_sync whose
source is on the vid power-on reset and whose destination is on
rst_por_mem_n, so a vid soft reset right after that edge cannot stop it.
On the clk_mem side the slot table view ``writing_valid`` and the commit
pulse of the slot controller are watched by a few flops on
rst_por_mem_n:

===========================================  ==============================================
event seen in clk_mem                        action
===========================================  ==============================================
``writing_valid`` rises (grant)              clear started and late
start pulse while a slot is WRITING          set started
``writing_valid`` falls with the commit      clear started
pulse
``writing_valid`` falls without it           started set: one drop, clear started;
                                             otherwise set late
start pulse while late is set                one drop, clear late
===========================================  ==============================================

``writing_valid`` falls for every way a WRITING slot is given up: an
ABORT, an EOF that fails the commit check, a vid group flush (clock
loss, window fault, vid reset) and a mem reset, whose asynchronous clear
empties the table. A commit set by the last clk_mem edge before a mem
reset is cleared with the table, so the watching flops see the slot fall
without it, and the commit pulse that FRAMES_COMMITTED counts is lost in
the same way. The commit pulse_sync to clk_osc is on rst_por_mem_n, so a
commit pulse that left the slot controller is never lost to a later mem
reset. The late flag covers a vid reset in the first clk_mem cycles of a
frame, when the flush can free the slot before the start pulse arrives.
The start pulse takes at most 6 clk_mem cycles, and the next grant needs
the vid reset to end (at least 16 clk_vid cycles) and a new FS through
the capture FIFO, so a late start pulse is always taken before the next
grant. The drop pulse crosses to clk_core through a pulse_sync on
rst_por_mem_n and rst_por_core_n and leaves the bridge as
``frame_dropped``, which feeds FAULT_COUNT in the register file, itself
on the power-on reset. A capture that was armed and never started, as
after a vid_vs in ARMED, sends no start pulse, so its slot falls with
started clear, the late flag is cleared again at the next grant, and it
is never counted.

SDRAM controller
----------------

The four x16 parts share the command bus and act as one 64-bit part with
4 banks x 8,192 rows x 512 columns. The bus runs at 133.33 MHz, one bus
cycle per clk_sdram period (7.5 ns), while the controller runs on clk_mem
at half that rate. Every SDRAM pin has a DDR cell in its IOLOGIC on
clk_mem, so clk_mem cycle n carries two bus cycles:

- bus cycle 2n (D0 of the cell), launched at the rising edge of clk_mem,
- bus cycle 2n+1 (D1 of the cell), launched at the falling edge.

The controller decides one pair of commands in every clk_mem cycle. It
runs a fixed schedule of burst slots, each four bus cycles or two clk_mem
cycles long (slot cycles A and B), and every column command moves one
aligned burst of four words. Two ODDRX1F cells forward clk_sdram to
sd_clk[1:0]. Times in this section are counted in bus cycles unless they
name clk_mem.

The mode register is 0x032: burst length 4, sequential, CAS latency 3,
write bursts as programmed. With the parameter CAS_LATENCY at 2 it is
0x022.

Initialization after every reset of the memory domain:

1. Pins at DESELECT and DQ released while rst_mem_n is asserted. CKE is
   low only until the first initialization after the power-on reset (see
   SDRAM pins from configuration).
2. After the power-on reset only, CKE high and NOP for INIT_CYCLES
   clk_mem cycles (13,334, 200 µs) with the clock running.
3. PRECHARGE ALL, tRP, eight AUTO REFRESH each followed by tRFC.
4. LOAD MODE REGISTER, tMRD, then the DMA ports open (``ready``, STATUS
   bit 8).

Every initialization command is sent in bus cycle D0 with a NOP in D1.
PRECHARGE ALL is followed by 3 NOP cycles (4 bus cycles to the first
AUTO REFRESH), each AUTO REFRESH by 9 (10 to the next command), and LOAD
MODE REGISTER by 3, so slot 0 begins exactly 4 bus cycles after LOAD MODE
REGISTER.

A soft reset of the memory domain can cut a burst and leave rows open. A
second 200 µs wait would then hold them open past the tRAS limit of
100 µs with no refresh, so after a soft reset the sequence goes from the
release straight to PRECHARGE ALL. A flag cleared only by the power-on
reset marks that the part has been initialized once.

Slot n belongs to bank ``n mod 4``, and its bus cycle 0 is always an even
bus cycle.

Parameters
~~~~~~~~~~

The speed bridge passes these parameters to the controller and the DMA.

==============  ========  ==================================================================
parameter       default   meaning
==============  ========  ==================================================================
INIT_CYCLES     13,334    power-up wait with CKE high, clk_mem cycles
REFRESH_CYCLES  500       refresh interval, clk_mem cycles of elapsed time (1,000 bus cycles)
REFRESH_FIRST   500       clk_mem cycles from the opening of the DMA ports to the first refresh due
CAS_LATENCY     3         CAS latency programmed in the mode register, 2 or 3
READ_LATENCY    4         bus cycles from a READ at the pins to the IDDRX1F sample of word 0
SLOT_BASE       0         word address of line 0 in every slot and bank, a multiple of 4
==============  ========  ==================================================================

READ_LATENCY is CAS_LATENCY + 1 at the nominal clk_sdram phase (see SDRAM
I/O timing). An odd value is legal and changes only the read return.

Phases
~~~~~~

The controller serves one phase at a time:

- capture, one write stream in raster order,
- readout, four slice streams.

The slot controller arms a capture only when no readout is running (see
Cadence rule in the section Frame handoff), so in normal operation the
phase follows the frame. If both sides have work, the phase changes at a
slot boundary when the phase in use has no burst ready and the other has
one. A change closes every bank with PRECHARGE ALL and leaves one slot
empty after it, so the phase changes only with every bank idle and every
burst finished. The controller leaves initialization in capture.

Burst slots
~~~~~~~~~~~

Each bus cycle of a slot has one use. A command is issued only if its
conditions hold, otherwise the bus cycle carries a NOP.

=========  ===========  ============================================  =============================================
bus cycle  cell half    readout, slot of bank k                       capture
=========  ===========  ============================================  =============================================
0          A, D0        READ of bank k                                WRITE of the burst ready
1          A, D1        ACTIVE of bank k+1 if its row changes         ACTIVE of the current bank, else the next bank
2          B, D0        PRECHARGE of bank k+2 if its row changes      PRECHARGE of the current bank, else the next bank
3          B, D1        PRECHARGE ALL or AUTO REFRESH, else spare     same
=========  ===========  ============================================  =============================================

Bank numbers count modulo 4. A bank is ready for a column command when it
is open on the row of its next burst. The controller compares the open
row of every bank with the row of that bank's next burst, which the DMA
gives from its address counters, and keeps the result in a register.
The conditions are:

- column command: the phase's burst for the bank is available (readout:
  the slice has room and its stream has not ended, capture: a burst is
  ready) and the bank is ready,
- ACTIVE: the bank is closed, its stream has work left and no refresh or
  phase change is being taken,
- PRECHARGE: the bank is open on a row other than its next burst's and
  tWR, tRAS and the last READ allow it.

Each clk_mem cycle decides the command pair of the next slot cycle from
registered state. In slot cycle B the controller decides the column
command and the ACTIVE of the next slot's cycle A, and in cycle A the
PRECHARGE and the PRECHARGE ALL or AUTO REFRESH of cycle B. The bank
state (open, open row, the per-bank PRECHARGE counters) is written in the
clock that registers a decision, so the next decision already sees it.
No command is chosen in the clock that issues it. The commands in between
never interfere, because of the slot positions:

- READ or WRITE at bus cycle 0 goes to an open bank, and ACTIVE at bus cycle 1 to a closed one,
- ACTIVE at bus cycle 1 opens a closed bank, and PRECHARGE at bus cycle 2 closes an open one,
- PRECHARGE ALL and AUTO REFRESH at bus cycle 3 follow a slot that has no other command.

The row of a bank's next burst (rd_row, wr_row) passes one register
before the compare, and the compare result is registered too. The DMA
moves a stream to its next burst in the clock after a grant, which is
also the clock that decides the next column command, so the ready flag
of the granted bank is stale for two clocks. The controller therefore
holds a bank not ready for the two clocks after it registers a column
command of the last burst of a row (column[8:2] = 127), the only case in
which the next burst of the same stream lies on another row. Any other
change of a bank's next row must show on rd_row or wr_row at least two
clk_mem cycles before a burst on the new row is offered.

Readout
~~~~~~~

The banks are served in the fixed rotation 0, 1, 2, 3. Each slice gets
one READ opportunity every 16 bus cycles. A slice gives up its slot, and
the slot carries no READ, when its store has no room for a whole burst
counting bursts in flight, or when its stream has ended. The ACTIVE and
PRECHARGE of the slot still go out.

A READ of the last burst of a row moves the slice's address counter to
the next row. The PRECHARGE and the ACTIVE then go out in the slots of
the next two banks, so the row change is decided two bursts ahead of the
bank's next READ and costs no slot. The PRECHARGE of bank k+2 goes out
while the burst of bank k is still on DQ, which is allowed because a
PRECHARGE ends only a burst of its own bank. With READ of bank b at T = 0:

=====  ======================================  ============================================
T      command                                 check
=====  ======================================  ============================================
0      READ of b, last burst of the old row    data at the pins in bus cycles 3 to 6
10     PRECHARGE of b (slot of b+2, cycle 2)   10 after the READ, at least 4 needed
13     ACTIVE of b (slot of b+3, cycle 1)      tRP 3 met, ACTIVEs of any banks 4 apart (tRRD)
16     READ of b, first burst of the new row   tRCD 3 met
26     earliest next PRECHARGE of b            tRAS 13 after the ACTIVE, tRC 16
=====  ======================================  ============================================

Capture
~~~~~~~

The DMA offers one burst at a time. A burst is ready when its four words
are waiting, or the last words of a line are. The current bank is the
bank of the oldest ready burst, or of the burst last gathered (closed or
still open) when none is ready, and the next bank is the one after it in
raster order. The
controller registers wr_current together with the rows of the next
bursts, so the choice of the bank to open or close sees DMA state of one
age. A stale current bank can only change the order of ACTIVE and
PRECHARGE commands, because a WRITE still needs the row of its own
burst.

A row change inside the current bank's segment is not hidden. With the
WRITE of the last burst of a row at T = 0, the PRECHARGE goes out at
T = 6 (bus cycle 2 of the next slot, tWR met), the ACTIVE at T = 9 and
the next WRITE at T = 12, so 8 bus cycles are lost once every 512 words
of a bank. The next segment's bank is opened during the current segment,
in the bus cycle 1 and 2 positions the current bank does not need, so a
segment that starts on a new row costs nothing.

Refresh
~~~~~~~

A refresh is due REFRESH_FIRST clk_mem cycles after the DMA ports open
and then every REFRESH_CYCLES clk_mem cycles of elapsed time, whatever
the refreshes cost. A refresh that is due is taken at the next slot
boundary. The sequence is four slots long:

======  ================================  ==============================================
slot    bus cycle 3                       other bus cycles
======  ================================  ==============================================
n       PRECHARGE ALL                     no command, the ACTIVE of a row change is held back
n+1     AUTO REFRESH                      no command
n+2     none                              no command
n+3     none                              no command
n+4     rotation resumes                  ACTIVE at bus cycle 1, 10 after AUTO REFRESH (tRFC 9)
======  ================================  ==============================================

PRECHARGE ALL waits for the latest of tWR after the last write data,
tRAS after the last ACTIVE and the end of the last read burst. The slot
positions give all three at bus cycle 3 of slot n: the last WRITE can be
at bus cycle 0 of slot n-1 (7 before, 5 needed), the last ACTIVE at bus
cycle 1 of slot n-1 (6, 6 needed) and the last READ at bus cycle 0 of
slot n-1 (7, 4 needed). The controller also checks these limits with
per-bank counters and waits a further slot if one is not met.

After tRFC the rows the rotation needs are opened again in the normal
ACTIVE positions. A refresh therefore costs at most 5 column slots, 20
bus cycles, because slots n to n+4 carry no column command. The bank of
slot n+4 would have been opened in slot n+3, and in capture the current
bank is opened at bus cycle 1 of slot n+4 and written in slot n+5.

The refresh flag is read once a slot, so the AUTO REFRESH comes 11 to 17
bus cycles after the bus cycle in which the refresh fell due. Counted at
the pins:

- the first AUTO REFRESH after LOAD MODE REGISTER comes
  2 x REFRESH_FIRST + 11 to 2 x REFRESH_FIRST + 17 bus cycles after it,
- later ones are 2 x REFRESH_CYCLES - 6 to 2 x REFRESH_CYCLES + 6 bus
  cycles apart.

A phase change uses the same slot n with PRECHARGE ALL, followed by one
empty slot before the ACTIVEs of the new phase (tRP met with 6 bus
cycles). A refresh due at the same time is taken in place of the empty
slot.

Timing
~~~~~~

Every figure is assumed from the requirements, not taken from a datasheet.

=======  ================  ==========  ===============================================================
name     assumed figure    bus cycles  met by
=======  ================  ==========  ===============================================================
tRCD     20 ns             3           ACTIVE at bus cycle 1, column command at bus cycle 0 of a later slot (3 or more)
tRAS     45 ns, 100 µs     6           PRECHARGE of a bank at least 9 after its ACTIVE (13 in readout), PRECHARGE ALL at least 6; rows close at every refresh
tRP      20 ns             3           PRECHARGE at bus cycle 2, ACTIVE at bus cycle 1 of a later slot (3); PRECHARGE ALL to AUTO REFRESH 4, to ACTIVE 6
tRC      67.5 ns           9           ACTIVE to ACTIVE of one bank 12 or more in capture, 16 in readout
tRRD     15 ns             2           ACTIVE only at bus cycle 1, so 4 or more apart
tWR      15 ns             2           PRECHARGE at least 6 after a WRITE (3 after its last data), PRECHARGE ALL 7
tRFC     67.5 ns           9           AUTO REFRESH at bus cycle 3, next command at bus cycle 1 three slots later (10)
tMRD     2 clk             2           LOAD MODE REGISTER to slot 0, 4 bus cycles
refresh  7.8 µs average    1,000       one every REFRESH_CYCLES clk_mem cycles of elapsed time (7.5 µs)
=======  ================  ==========  ===============================================================

Read data and write data never meet on DQ. The two kinds of column
command belong to different phases, and a phase change puts at least 16
bus cycles between the last READ and the first WRITE.

Bus occupancy
~~~~~~~~~~~~~

We count the refresh over elapsed time, 20 bus cycles every 1,000,
because it comes due whether or not the bus is busy. A 3840-pixel line is
1,200 words, 300 bursts. Each bank gets 300 words a line and changes row
every 512 words, so a line holds 2.34 row changes of 8 bus cycles in
capture and none that cost a slot in readout.

=====================  ===============  ==========  =========  ==========  =========  ===========
stream                 line time        bus cycles  data       row change  refresh    busy
=====================  ===============  ==========  =========  ==========  =========  ===========
capture, 148.5 MHz     2,200 clk_vid    1,975       1,200      19          40         1,259 (64 %)
capture, 150 MHz       2,000 clk_vid    1,778       1,200      19          36         1,255 (71 %)
readout, 220 Mpixel/s  960 clk_core     2,327       1,200      0           47         1,247 (54 %)
=====================  ===============  ==========  =========  ==========  =========  ===========

The 150 MHz row is a reduced-blanking raster of 2,000 clocks per line.
During the active part of a capture line (1,920 clk_vid, 1,724 bus
cycles) the controller can write about 1,670 words against the 1,200
that arrive. A readout slice needs one burst every 31 bus cycles and is
offered one every 16.

Command and data pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

The address and command pins and DQM are on bank 6 on the left side, DQ
and CKE on banks 2 and 3 on the right, where the floorplan places the
controller. The pin stage is the last row of fabric registers before the
DDR cells, so the path from the controller to bank 6 crosses the die
between two registers and has a whole clk_mem period (15 ns).

=========  ==============================================  ==================================================
stage      command side                                    data side
=========  ==============================================  ==================================================
decision   commands of the slot cycle, bank one-hot        write burst taken from the DMA
code       command, bank and address of D0 and D1, DQM     words w0, w1 (cycle A) or w2, w3 (cycle B), enable
pin        the same, preset to DESELECT                    the same and CKE
I/O cell   ODDRX1F per pin                                 ODDRX1F, IDDRX1F and tristate register per DQ pin
=========  ==============================================  ==================================================

A command decided in clk_mem cycle d is at the pins in cycle d + 3. A
WRITE and its data move through the same stages. The WRITE goes out with
w0 in D0 of slot cycle A and w1 in D1, and w2 and w3 follow in D0 and D1
of cycle B, as burst length 4 with no write latency requires. DQM follows
the words in the same way, high on the masked words of a write burst and
low at every other time, including every read. The DQ output enable is
the tristate register of the pin, on for cycles A and B of a WRITE slot.
It changes only at a rising clk_mem edge, so a write burst always begins
on an even bus cycle.

Read return
~~~~~~~~~~~

Each DQ pin samples the pad at both edges of clk_mem in its IDDRX1F. At
the next rising edge Q0 holds the rising-edge sample and Q1 the
falling-edge sample, so the earlier word is in Q0. Word 0 of a READ is
the sample READ_LATENCY bus cycles after the READ at the pins, and a
READ is always on an even bus cycle:

- READ_LATENCY even: word 0 is a rising-edge sample, and each pair of a
  burst is Q0, Q1 of one IDDRX1F output,
- READ_LATENCY odd: word 0 is a falling-edge sample. The pairs are
  realigned by one word: the earlier word is Q1 of one output, held one
  clock in the fabric, and the later word Q0 of the next output.

The realignment is fixed by the parameter. The IDDRX1F outputs pass one
fabric register, and a shift register of bank tags that runs beside the
command stages steers each pair. If the READ is granted in clk_mem cycle
g (rd_grant high), the first pair of its burst is on the read-return port
in cycle g + 5 + ceil(READ_LATENCY / 2), which is g + 7 for READ_LATENCY
3 or 4, and the second pair, if any, in the next cycle. A burst with
rd_words 1 or 2 returns one pair and a burst with 3 or 4 returns two.

=============  ===========  =============================================================
port           width        meaning
=============  ===========  =============================================================
rd_valid       1            the pair holds at least one kept word
rd_bank        2            bank, and so slice, of the burst
rd_keep        2            bit 0 keeps the earlier word (word 0 or 2 of the burst), bit 1 the later
rd_data        2 x 64       index 0 is the earlier word
=============  ===========  =============================================================

rd_keep is 01 for the last pair of a burst with an odd rd_words and 11
otherwise. rd_valid is low and rd_keep 00 in every other cycle. The DMA
drops the words with rd_keep low, which are the unused words of a line's
last burst.

The other ports of the DMA interface keep their meaning: rd_room,
rd_live, rd_row, rd_burst, rd_words and rd_grant for the four readout
streams, wr_valid, wr_bank, wr_burst, wr_data[3:0][63:0] (word 0 first),
wr_mask, wr_row, wr_current, wr_live and wr_grant for capture, and
``ready``. A grant is high for one clk_mem cycle, in the cycle that holds
the decision, and the DMA shows the next burst from the following cycle.

Under ``SIMULATION`` the controller reads the plusarg
``+sdram_stall_permille=N`` (default 0) and withholds a READ from any
readout slot with probability N/1000, so a testbench can starve the
readout FIFOs.

SDRAM I/O timing
~~~~~~~~~~~~~~~~

Every SDRAM output, the forwarded clocks included, leaves through an
ODDRX1F and an LVCMOS33 pad, so the clock and the command or write data
have the same cell and pad delay. The clk_sdram edge that samples a bus
cycle therefore follows its launching clk_mem edge by the PLL phase p at
the pads. Read data is captured in the IDDRX1F on the clk_mem edge
READ_LATENCY bus cycles after the READ's launching edge. The budget, its
assumed figures and the closing range of p (2.48 to 3.61 ns) are given
once, in the section I/O timing.

SDRAM pins from configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SDRAM pin has a DDR cell. The ODDRX1F reset clears Q to 0, and
all-zero command pins are LOAD MODE REGISTER, so the command, address and
DQM cells have no reset. Their D0 and D1 come from the pin registers in
the fabric, which rst_mem_n presets to DESELECT with address 0 and DQM
low. The cells pass that state on from the first clk_mem edge of a reset.

====================================  ===========================================  ==============================  ==========================
pin                                   I/O cell                                     cell reset                      D0 and D1 from
====================================  ===========================================  ==============================  ==========================
sd_clk[1:0]                           ODDRX1F on clk_sdram                         none                            constants 1 and 0
sd_cke                                ODDRX1F on clk_mem                           rst_por_mem_n, to low           register on rst_por_mem_n
sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n  ODDRX1F on clk_mem                           none                            pin registers, DESELECT
sd_ba, sd_a                           ODDRX1F on clk_mem                           none                            pin registers, 0
sd_dqm                                ODDRX1F on clk_mem                           none                            pin registers, low
sd_dq                                 ODDRX1F, IDDRX1F and tristate register,      rst_mem_n, output released      pin registers
                                      one IOLOGIC (mode IDDRX1_ODDRX1)
====================================  ===========================================  ==============================  ==========================

The pin states from configuration to the end of initialization:

====================================  ================  ===============================  ================================  =====================================================================
pin                                   configuration     wake-up to first clk_mem edge    rst_mem_n asserted, clk_mem runs  initialization
====================================  ================  ===============================  ================================  =====================================================================
sd_cke                                board pull-down   low                              low, high after a soft reset      high with the first NOP, on the fifth clk_mem edge after the release
sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n  not driven        low (cell holds 0)               DESELECT                          DESELECT, then NOP, PRECHARGE ALL, AUTO REFRESH, LOAD MODE REGISTER
sd_ba, sd_a                           not driven        0                                0                                 0, A10 high for PRECHARGE ALL, the mode word for LOAD MODE REGISTER
sd_dqm                                not driven        low                              low                               low
sd_dq                                 not driven        released                         released                          released
sd_clk[1:0]                           not driven        low                              clk_sdram                         clk_sdram
====================================  ================  ===============================  ================================  =====================================================================

clk_sdram starts with clk_mem, when PLL_MEM locks. Between wake-up and
the first clk_mem edge the command cells show all zeros, which is LOAD
MODE REGISTER, but CKE is low and the SDRAM has no clock, so it ignores
them. Both D0 and D1 carry the same pin state in reset, so no pin
changes between the two halves of a clk_mem cycle.

The SDRAM needs CKE low while its supply and clock come up, and the FPGA
drives nothing until it wakes, so the board must pull sd_cke low. With
CKE low the SDRAM ignores the floating command pins. DQM stays low
throughout. It has no effect during initialization, because no READ is
issued before LOAD MODE REGISTER and the SDRAM drives DQ only for a READ.

A memory-domain soft reset must leave sd_cke high. CKE goes low only from
configuration and the board reset until the first initialization. The
reasons are:

- A powered SDRAM with a running clock needs no CKE-low phase to be
  initialized again. The wait, PRECHARGE ALL, the eight refreshes and the
  mode load are enough.
- The reset reaches the I/O registers asynchronously to clk_sdram, so a
  falling CKE lands at an arbitrary point of the SDRAM clock. Registered
  low at an edge, it turns an access into clock suspend, an idle part into
  power-down, and a REFRESH into self refresh, none of which the
  controller tracks.
- DESELECT alone stops the SDRAM. The command pins change to DESELECT
  at the first clk_mem edge of the reset, together with their pin
  registers, and a stray READ finds DQ released on the FPGA side.

The CKE register must therefore be cleared only by the memory domain's
power-on reset (the domain's base reset in reset_ctrl, without the
soft-reset hold) and keep its level through a soft reset, so the
initialization after a soft reset starts with CKE already high. A CKE
drop after the first initialization is then an error for the SDRAM
model. The controller takes this reset on its own port (rst_por_n of
sdram_ctrl, rst_por_mem_n of the bridge and the reset controller).

Frame DMA and readout rate
--------------------------

The DMA carries two 64-bit words a clk_mem cycle on both sides.

Write side
~~~~~~~~~~

A head buffer of four words holds the capture stream in order. Whenever
the buffer holds two words or fewer, as registered, the DMA pops the
FIFO that holds the next stream word, and the other FIFO as well if it
also has a word, so the pop never waits for the decode. The decode looks
at the two oldest words and takes one or two of them a clock:

- two DATA words of one slice when the first does not end its burst or
  its slice line,
- one word in every other case (a DATA word that ends its burst or line,
  a DATA word followed by a word of another kind or slice, a marker, a
  descriptor).

Data words that are not written because the frame is not owned are
dropped two at a time where both are DATA.

Data words of one slice are gathered into a burst at the position ``word
within the slice line mod 4``. A burst is complete after its fourth word
or after the last word of the slice line, and the words it did not get
are masked. A complete burst stays in the gather for one clock as the
closed burst and then moves into one of two ready registers, which the
controller takes in order, so a burst can be offered in every slot while
the next one is gathered. The words of the next burst may enter the
gather in the clock the closed burst leaves. The ready registers load
only from the closed burst, on an enable from flops, because their
outputs cross the die to the controller. A burst may complete only when
a ready register will be free in the next clock, which takes one free
register while no burst is closed and both while one is. A grant frees
its register in the next clock and is not counted in the clock it
arrives.

``wr_row`` of a bank is the row of its oldest ready or closed burst, or
of its next burst when none is ready or closed, and it moves in the clock
after a grant. ``wr_current`` is the bank of the oldest ready burst, or of
the burst last gathered when none is ready.

Markers are passed to the slot controller only when the gather, the
closed burst and both ready registers are empty, or the last ready burst
is granted in that clock, so every data word of a frame has been handed
to the controller before its EOF is judged. A marker waits two clocks as
the oldest head word, so the word count check on an EOF is taken from
registers, and leaves the head one clock after the slot controller takes
it. The kind and tag of the marker go to the controller from registers
that copy the head every clock. A DESC word waits one clock, for its line
size and tag match.

Read side
~~~~~~~~~

The read side walks the four slices of the READING slot in their own
banks. The controller returns each burst as one or two pairs, and the
kept words of a pair (``rd_keep``, a prefix of the pair) enter the
slice's store in one clock, the earlier word first. Each slice has a
store of twelve words, three bursts, in front of an unpacker that keeps a
two-word window, takes one word a clock from the store and cuts two
20-bit pixels a clock from the window at a 4-bit offset. The two pixels
lie in the first window word when the offset is 6 or less (24 bits) and
need both words otherwise. A line ends on a word boundary, so a pair
never reaches past the line's last word.

A slice has room for a READ when the words in its store plus the words
of its bursts in flight are at most eight, counted after the grants and
takes of the clock. A burst returns seven clk_mem cycles after its grant,
a cycle before the next slot of its slice, so the store must hold the
burst in flight and the one that has landed. A store of two bursts would
lose every other slot of a slice, and the readout would fall below the
core demand. Only the kept words of a line's last burst enter the store. A readout starts only when every word
of an earlier, flushed one has come back from the SDRAM.

Readout FIFOs
~~~~~~~~~~~~~

Each slice has a readout FIFO of 512 entries of 42 bits in two DP16KD.
An entry is one pair of pixels, ``{sof, sol, pixel0, pixel1}``, with
pixel0 the left one. sof and sol belong to pixel0: sof marks the first
pixel of the slice and sol the first pixel of every slice line. A slice
line has W/4 pixels, a multiple of 48, so a pair never spans two lines.
The unpacker writes at most one entry a clk_mem cycle. The DMA treats a
readout FIFO as full at 506 entries, because the level it sees passes
two registers.

On the clk_core side a stage in the speed bridge turns the pairs back
into the one-pixel core interface (``rd_valid``, ``rd_data[21:0]``,
``rd_pop`` per slice). It presents pixel0 with its sof and sol, then
pixel1 with sof and sol low, and pops the FIFO with the ``rd_pop`` of
pixel1. ``rd_valid`` is the FIFO's not-empty flag for both pixels, except
for an entry with sof. That entry is presented only once the FIFO holds at
least 12 entries (the read level, registered), because a burst returns
about 120 ns after its READ, and a slot lost to a refresh at the start of
a readout would otherwise leave the core without pixels after the first
burst. The core group reset returns the stage to pixel0.

Rates
~~~~~

==========================================  ================  ======================================
figure                                      value             derivation
==========================================  ================  ======================================
core demand, all slices                     220 Mpixel/s      4 x 55 MHz
SDRAM words needed                          68.75 Mword/s     220 M x 20 / 64
SDRAM words needed, one slice               17.2 Mword/s      one burst each 15.5 clk_mem
one slice, slot limit                       33.3 Mword/s      one burst each 8 clk_mem
one slice, store limit                      33.3 Mword/s      room is back before the next slot of the slice
one slice, unpacker limit                   133 Mpixel/s      two pixels a clk_mem cycle, 41.7 Mword/s
column slots available                      130.7 Mword/s     1,000 bus cycles less a 20-cycle refresh
==========================================  ================  ======================================

The store limit holds while the unpacker runs, because the unpacker
empties the store at up to 0.625 words a clk_mem cycle, faster than one
burst in eight cycles fills it, and the store keeps room for the burst
still in flight. A row change
costs a readout nothing. The readout FIFOs hold 1,024 pixels a slice and
only smooth the refresh gaps.

Resets
------

The vid and mem sides of the capture messages form one crossing group,
and the mem and core sides of the readout messages another. Both ends of
a group are reset together: the group reset is the AND of the two domain
resets, synchronized into each domain. No message sent before a reset of
either side is therefore delivered after it. The watchdog's capture_hold
joins the vid group reset.

The vid group reset is one LUT of three asynchronous inputs (rst_vid_n,
rst_mem_n and capture_hold) on the asynchronous clear of u_rst_cap
(clk_vid) and u_rst_vgroup (clk_mem). The LUT can glitch when two inputs
change together, but only one input combination releases the reset, so a
glitch can only be a short release. The second flop of each synchronizer
rises only after two clock edges with the clear released, so a release
shorter than one clock period never reaches the group reset.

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

The crossings are bounded with the periods of the whole device: clk_vid
6.67 ns, clk_mem 15 ns, clk_core 18.18 ns and clk_osc 40 ns. The
almost-full flags of the capture FIFO are formed in clk_vid from the
synchronized read pointer and cross nothing themselves.

=================  ==========  ============  ====================================  ===============================
signal             from        to            content                               method
=================  ==========  ============  ====================================  ===============================
capture FIFO       clk_vid     clk_mem       DATA, FS, DESC, EOF words             2 x async_fifo 512 x 70
ARM                clk_mem     clk_vid       tag, frame_number                     handshake_reg
ABORT              clk_vid     clk_mem       tag                                   handshake_reg
capture start      clk_vid     clk_mem       one pulse per started frame           pulse_sync, power-on resets
settings           clk_core    clk_vid       published descriptor                  handshake_reg
capture enable     clk_core    clk_vid       CONTROL bit 0                         sync_bit
readout FIFOs      clk_mem     clk_core      {sof, sol, pixel0, pixel1}            4 x async_fifo 512 x 42
READY              clk_mem     clk_core      descriptor                            handshake_reg
ACK, DONE          clk_core    clk_mem       desc_ack, frame_done                  pulse_sync
source counter     clk_vid     clk_osc       16-bit Gray count, bit 4              sync_bit per bit
frequency window   clk_core    clk_osc       FREQ_WINDOW                           handshake_reg
commit             clk_mem     clk_osc       one pulse per commit                  pulse_sync, source on power-on
commit count       clk_osc     clk_mem       32-bit count                          handshake_reg
commit count       clk_osc     clk_core      FRAMES_COMMITTED                      handshake_reg
FREQ_MEASURED      clk_osc     clk_core      16-bit count                          handshake_reg
capture hold       clk_osc     clk_vid, mem  group reset                           reset_sync
group resets       any         both ends     AND of two domain resets              reset_sync
STATUS bits 1-8    vid, mem,   clk_core      levels                                sync_bit
                   osc
fault pulses       vid, osc    clk_core      FAULT_STICKY bits 0 to 5              pulse_sync
frame dropped      clk_mem     clk_core      frame_dropped                         pulse_sync, power-on resets
capture FIFO peak  clk_vid     clk_core      highest write level since last sent   handshake_reg
=================  ==========  ============  ====================================  ===============================

Verification
------------

The unit testbench (``make unit-bridge``) drives the video pins with a
short raster, plays the core and uses the same SDRAM model as the
top-level testbench. Each pixel carries its source frame number, so the
core side knows which source frame it received and checks every pixel,
sof and sol. The core normally pops the four slices in step. clk_mem runs
at 66.67 MHz, and every clk_sdram rising edge follows a clk_mem edge by
the phase given with ``+sdram_phase_ps``.

The SDRAM model checks every command against the timing table, the
initialization order, the refresh interval and the DQ bus, and takes the
burst length and CAS latency (2 or 3) from LOAD MODE REGISTER. It
registers no command on an edge that follows a low CKE sample, so the
all-zero command pins before the first clk_mem edge pass unseen. Two
checks guard the half-rate pins:

- a LOAD MODE REGISTER is an error anywhere but after the eight AUTO
  REFRESH of an initialization, which catches a command cell cleared by
  a reset,
- the part and the controller must never drive DQ in the same bus cycle.
  The unit testbench gives the model the controller's DQ output enable,
  and the model also fails a write word taken with that enable off. The
  top-level testbench runs on the netlist as well, which has no such
  node, so there every unmasked write word stands for the controller's
  drive.

The testbench gives the model W, H and SLOT_BASE, and it then checks
every column access:

- every unmasked word of a READ or WRITE lies inside
  ``[SLOT_BASE, SLOT_BASE + H * P)`` of its slot,
- no unmasked WRITE word is line padding (``(word - SLOT_BASE) mod P >= L``),
- every burst starts on a burst boundary and holds at least one line word.

A monitor at the SDRAM pins checks the burst slots against the section
SDRAM controller, counting bus cycles at sd_clk. Slot positions are
counted from the first command after LOAD MODE REGISTER, because the
opening of the DMA ports is not visible at the pins.

- READ and WRITE at slot bus cycle 0, ACTIVE at 1, PRECHARGE at 2,
  PRECHARGE ALL and AUTO REFRESH at 3.
- The half of the command pair is taken from the clk_mem level at the
  sd_clk edge. READ, WRITE and PRECHARGE must be in D0, ACTIVE, PRECHARGE
  ALL and AUTO REFRESH of the slots in D1, and every initialization
  command in D0.
- Every READ of one initialization has the same ``(slot - bank) mod 4``,
  and in readout the slot of bank k carries ACTIVE only to bank k+1 and
  PRECHARGE only to bank k+2.
- The AUTO REFRESH commands keep the limits counted at the pins in the
  section Refresh.
- A PRECHARGE ALL lies between the last column command of one phase and
  the first of the next, and a READ and a WRITE are at least 16 bus
  cycles apart in either order (checked by the model).

A memory reset is asserted at a clk_mem edge. The pair the controller
registered at that edge still leaves through the command cells, which
have no reset, while DQ is already released. The testbench therefore
tells the model at that edge that the burst may end undriven, and
restarts the model's initialization one clk_mem edge later.

Builds and runs
~~~~~~~~~~~~~~~

The speed bridge parameters that place rows and refreshes are set per
build, in clk_mem cycles. INIT_CYCLES is 2,000 in every build. An odd
REFRESH_CYCLES lets the refresh fall due in cycle A of one slot and in
cycle B of another.

============  =========  =============  ==============  ===========  ============  ================
build         SLOT_BASE  REFRESH_FIRST  REFRESH_CYCLES  CAS_LATENCY  READ_LATENCY  set
============  =========  =============  ==============  ===========  ============  ================
default       0          500            500             3            4             unit-bridge
rows          464        0              49              3            4             unit-bridge
odd_latency   0          500            500             2            3             unit-bridge
early_sample  0          500            500             3            3             unit-bridge-full
row_end       508        1              499             3            4             unit-bridge-full
refresh_125   4          1              125             3            4             unit-bridge-full
refresh_501   496        1              501             3            4             unit-bridge-full
slot_end      2,097,024  500            500             3            4             unit-bridge-full
============  =========  =============  ==============  ===========  ============  ================

With SLOT_BASE 464, a 576-pixel frame (L = 45, P = 48) starts line 1
at word 512, a row change at a segment boundary, and word 1024 falls
inside line 11. In a 384-pixel frame (L = 30, P = 32) word 512 falls
inside line 1. With SLOT_BASE 508 the first burst of a frame is the last
burst of a row. The short refresh intervals put hundreds of refreshes
into a run, so the refresh lands at many places in the schedule.

The testbench pads have no delay. With CAS latency 3, word 0 of a READ
is then valid at the pad from p + 20.4 ns to p + 25.2 ns after the
READ's launching edge (tAC 5.4 ns and tOH 2.7 ns of the model), 7.5 ns
earlier with CAS latency 2. The command pins need p of at least 1.5 ns
(tIS) and at most 6.7 ns (tIH before the next half at 7.5 ns). A
READ_LATENCY of CAS latency + 1 therefore works for p from 4.8 to
6.7 ns, and one equal to the CAS latency for p from 1.5 to 2.1 ns. The
runs use 5.0 ns by default, 6.25 ns in late_clock and 1.8 ns in the
early_sample runs, and odd_latency samples word 0 on a falling clk_mem
edge. L mod 4 gives the words of the last burst of a line: 2 at W = 384,
1 at 576 and 3 at 192 and 960.

=================  ============  ============  ==================================================
run                build         frame         other settings
=================  ============  ============  ==================================================
base               default       384x8
stall              default       384x8         SDRAM READs withheld 30 %, core pops 40 %
late_clock         default       384x8         phase 6.25 ns
odd_latency        odd_latency   384x8
narrow_192         default       192x16        L = 15, last burst 3 words
wide               default       3840x2
wide_stall         default       3840x2        SDRAM READs withheld 30 %
slice_stall        default       384x8         slices popped on their own, each 30 % gaps, SDRAM READs 20 %
narrow_rows        rows          384x8
rows               rows          576x12        L = 45, last burst 1 word
rows_stall         rows          576x12        SDRAM READs 30 %, core pops 20 % (full set only)
row_end            row_end       384x8         full set only
row_end_wide       row_end       3840x16       full set only
refresh_125        refresh_125   576x12        full set only
refresh_125_wide   refresh_125   3840x4        full set only
refresh_501        refresh_501   576x12        full set only
slot_overflow      slot_end      384x8         full set only, slot_overflow and sdram_protocol only
odd_latency_wide   odd_latency   3840x2        SDRAM READs 30 % (full set only)
early_sample       early_sample  384x8         phase 1.8 ns (full set only)
early_sample_rows  early_sample  576x12        phase 1.8 ns (full set only)
narrow_960         default       960x6         L = 75, last burst 3 words (full set only)
slice_stall_wide   default       3840x2        slices on their own, each 50 % gaps (full set only)
rows_960           rows          960x6         L = 75, last burst 3 words (full set only)
slice_stall_rows   rows          576x12        slices on their own, each 30 % gaps (full set only)
=================  ============  ============  ==================================================

Cases
~~~~~

Every run goes through the cases below in this order, and every case
also needs the SDRAM model free of errors at the end (sdram_protocol).

================  ==========================================================================================
case              pass condition
================  ==========================================================================================
frame_exact       first frame pixel-exact, descriptor width, height, slice height, bpp, frame_number 0
cadence           delivered source frames three apart, frame_number one apart
readout_rate      at least 0.99 pixels per core clock and slice (runs without core gaps)
clock_stop        clk_vid stopped 3 µs in a captured frame: loss flagged, later frame delivered
extra_lines       four frames with two extra lines: flagged, none delivered
stale_words       armed frame without pixels, then three one-line frames: none delivered
done_order        frame_done held until the next frame commits: both slots held, older freed first
core_reset        core reset in mid-readout: ports closed in the first cycle, same frame delivered whole
core_reset_burst  core reset 0, 2, 4 and 6 clk_mem cycles after a READ at the pins: each time the same frame
                  delivered whole
mem_reset         mem reset in mid-readout: table cleared, one abort, delivery resumes
vid_reset         vid reset in a captured frame: that frame lost, delivery resumes
fast_source       six frames at 297 MHz: window fault flagged, delivery resumes
slice_hold        slice 2 stops popping after half a line while the others run: the other three pop at least
                  600 pixels each (more than the readout FIFO and store of slice 2 hold), slice 2 stays
                  valid, then the frame completes pixel-exact
vid_stop_burst    clk_vid stopped 3 µs right after a WRITE at the pins during an active line: loss flagged,
                  a later frame delivered
mem_reset_write   mem reset at the clk_mem edge after a WRITE at the pins, so it cuts the burst before words
                  2 and 3: one new initialization, the next two frames delivered are newer than the source
                  frame sent at the reset
mem_reset_read    mem reset at the clk_mem edge after a READ at the pins, with the burst still to return: one
                  new initialization, one abort, the next two frames delivered are newer than the source
                  frame sent at the reset
mem_reset_init    mem reset, then a second one at the first AUTO REFRESH of the initialization: one
                  completed initialization, the next two frames delivered are newer than the source frame
                  sent at the first reset
drops             with the source held idle at the end: frame_dropped pulses equal the captures less the
                  commits, and at least one is seen
cf_peak           CF_PEAK above 0 after the first capture and never above the 1,018 words the pair can
                  hold, above 0 before PEAK_CLEAR with the source idle and 0 after it
no_bad_frame      every delivered frame whole and from a clean source frame, numbers in order
sdram_protocol    no timing, initialization, LOAD MODE, DQ or slot error in the SDRAM model, refreshes seen
slot_bounds       no slot error and at least one word checked
partial_burst     runs with L not a multiple of 4: masked write words seen, no slot error
dqm_use           with CKE high, DQM is either low or high on all eight lanes for a padding word of a
                  write burst, and masked words are seen where L is not a multiple of 4
reset_pins        CKE high and CS_n high in every clk_mem cycle of a memory reset after the first three
slot_schedule     no monitor error on slot positions, READ rotation and readout banks
pair_halves       every command in the half of its pair given above, ACTIVE and PRECHARGE ALL seen in D1
phase_change      every phase change has its PRECHARGE ALL, at least one change seen
turnaround        both turns of the bus seen, each at least 16 bus cycles after the other kind, and no
                  bus cycle with DQ driven from both sides
refresh_timing    first and later AUTO REFRESH within the limits above, at least four initializations
first_access      builds with REFRESH_FIRST 0 or 1: the first command after every LOAD MODE REGISTER is the
                  PRECHARGE ALL of a refresh, and refresh_timing holds
slot_overflow     SLOT_BASE 128 words below the slot end, 256 words a slice: twelve source frames with
                  no commit, no delivery and no slot error
row_changes       runs of the rows, row_end and refresh_501 builds: row changes seen in capture and in
                  readout inside a line, and at a line start where the frame has one
================  ==========================================================================================

The script also counts the placements below and fails if one is not seen
in any run of the set.

=================  ==========================================================================
placement          event
=================  ==========================================================================
after_write        PRECHARGE ALL of a refresh 7 bus cycles after a WRITE, the shortest the slots allow (tWR)
after_active       PRECHARGE ALL of a refresh 6 bus cycles after an ACTIVE (tRAS)
line_end           PRECHARGE ALL of a refresh 7 bus cycles after the column command of a line's last burst
phase_change       AUTO REFRESH at most 24 bus cycles before the first column command of a new phase
due_cycle_a        a refresh that fell due in slot cycle A
due_cycle_b        a refresh that fell due in slot cycle B
eof_even, eof_odd  an EOF written to the even and to the odd capture FIFO
=================  ==========================================================================

The corrupt run flips one stored bit and must fail no_bad_frame, which
shows that the pixel check sees a single bad word. The skip_drop run
leaves one drop pulse uncounted and must fail the drop check.

``make unit-bridge`` runs the default, rows and odd_latency builds, three
builds or runs at a time. ``make unit-bridge-full`` adds the other builds
and runs and is not part of ``make test``. Every run ends itself at its
simulated time limit with a timeout verdict. The runner also stops a run
after a wall-clock limit and counts it as failed, to catch a simulator
whose time stands still. The limit is 900 s in ``make unit-bridge`` and
3,600 s in ``make unit-bridge-full``, whose row_end_wide took 274 s for
32 ms of simulated time beside other work and may run to 80 ms.

Results
~~~~~~~

=======================================  ========  =====================================================
run                                      commit    result
=======================================  ========  =====================================================
``make unit-bridge``                     769b8c5   312 of 312 in 3.7 minutes
``make unit-bridge``                     9c658d4   312 of 312 in 4.4 minutes, both phase scenarios pass
``make unit-bridge-full``                5c32f3e   713 of 713 in 13.1 minutes, beside other jobs
``make unit-bridge-full``                029a2f1   713 of 713 in 641 s with the 3,600 s wall limit
                                                   (RTL of b8b374f)
``make unit-bridge``, two jobs           49a502d   312 of 312 in 6.6 minutes, beside other jobs
``make unit-lib``, crossing bench        769b8c5   22 of 22, and 3 of 3 broken FIFOs caught
``make unit-bridge``                     fd70bcd   312 of 312 with the capture write stage and the
                                                   one-hot packer, two jobs instead of three
``make unit-lib``, crossing bench        fd70bcd   22 of 22, at most 509 words in a capture FIFO
                                                   under the flags, and 4 of 4 broken FIFOs caught
``make tb-short``                        fd70bcd   91 of 91, the 45 CI scenarios bit-exact, four jobs
                                                   instead of fifteen
top-level CI scenarios                   769b8c5   39 of 39 with both phase scenarios, and 3 of 3 planted
                                                   phase and cadence faults fail
top-level CI scenarios                   49a502d   45 of 45, 3 of 3 planted phase and cadence faults
                                                   fail, and the planted abort is reported
full_4k_cadence_422_8bpp                 48870fd   pass, readouts of 37.64 and 37.69 ms, capture of frame
                                                   3 at 101.5 ms after the first readout began at 33.6 ms,
                                                   2,446 s of wall time
=======================================  ========  =====================================================

The capture write stage and packer (fd70bcd) and the closed-burst stage
and registered current bank (49a502d) were each run on their own branch
before the merge. Together, at 52497a6, ``make unit-bridge`` gave 312 of
312 in CI and ``make unit-bridge-full`` 713 of 713 in the release run.

``make ooc-bridge`` places the speed bridge alone on seeds 1 and 2 with
fabric registers in place of its I/O cells, against out-of-context aims
of 200 MHz on clk_vid and 89 MHz on clk_mem. The same two branches were
placed apart (out-of-context record of the speed bridge):

==========  ======================  ======================  ======================  ==========
clock       run 32, fd70bcd (MHz)   run 34, 49a502d (MHz)   run 35, 52497a6 (MHz)   aim (MHz)
==========  ======================  ======================  ======================  ==========
clk_vid     189.79, 188.93          186.95, 182.78          200.64, 189.90          200
clk_mem     98.98, 93.91            109.95, 110.66          112.52, 100.19          89
==========  ======================  ======================  ======================  ==========

The runs start from the 185.60 and 182.52 MHz on clk_vid and 104.19 and
103.28 MHz on clk_mem of b8b374f. Run 35 places the merged RTL, and its
seed 2 still misses the clk_vid aim.

Before the CF_PEAK bound followed the pair, the full set failed cf_peak
in rows_stall, row_end_wide and slice_stall_rows with peaks of 872, 562
and 864 words, all below the 1,018 the pair can hold. The rows build
refreshes every 98 bus cycles, so capture there runs close to the bus
limit.

Limits of the bench:

- The tiny frames are shorter than one frequency window, so the
  testbench does not show that a 297 MHz frame is never committed. At
  3840x2160 the window ends inside the frame and the FIFO overflows
  first.
- Capture is not armed while a committed frame waits for the core, so
  the bus never turns from READ to WRITE soon after a read. The closest
  in the full set at 5c32f3e is 1,032 bus cycles (stall), against 100
  for the other turn.
  The shortest turn (16 bus cycles) is covered by the model self-test
  only, where a WRITE one bus cycle after the last read word must fail
  and one with an idle cycle between must pass.

FIFO crossings
~~~~~~~~~~~~~~

``make unit-lib`` runs every clock-crossing FIFO shape of the design in
one bench, each with its own pair of clocks. Every segment draws new
write and read periods (1.6 to 12 ns half periods, one segment in three
at the clk_vid to clk_mem or clk_mem to clk_core rates, and one in six
at 12 ns on the write side and 1.6 ns on the read side) and stretches
each half period by up to 5 %. Filling segments offer the reader about
70 % of the writer's words and draining ones about 250 %, and every
fifth segment resets one side. Each word carries a serial number and a
hash of it, so a word from an earlier lap, a flushed word or an entry
never written cannot pass.

===================  ================================  ====================================================
shape                FIFOs                             read side
===================  ================================  ====================================================
fifo_capture_pair    2 x 512 x 70, FULL_REG,           stream order, one or two words a clock, never
                     WRITE_REG                         waiting for the partner, writer on the almost-full
                                                       flags in one filling segment in two
fifo_readout_pair    512 x 42                          one entry a clock
fifo_link            1,024 x 65, OUTPUT_REG            one word a clock
fifo_host            16 x 9, LUT RAM                   one word a clock
===================  ================================  ====================================================

The writer on the flags follows capture: the level is registered, the
flag is set at 508 from that register a clock later, and the write
decided from the flag is registered once more. The checks are:

- order: every word read is the next one written, and more than 20
  depths of words went through,
- stale: no word from an earlier lap, a flush or an unwritten entry,
- gray_step: every change of a pointer that crosses flips one bit or
  returns to zero,
- near_full and near_empty: every filling segment was held off by a
  full FIFO or its flag, and every draining one found it empty,
- almost_full (capture pair): no write decided from the flags meets a
  full FIFO, and a FIFO holds at most 509 words,
- pairs (capture pair): pairs were read, and heads were read alone
  while the partner was not yet visible.

``make unit-lib-selftest`` builds the bench against three broken FIFOs
and each must fail its check in all four shapes: a read side that
fetches one entry past the write pointer (stale), a full flag one word
late (order) and a write pointer left in binary (gray_step). A fourth
copy sends the write pointer with the push instead of after the write
stage and must fail stale in the capture pair. The one-bit mark FIFO of
the link carries no serial number and is not in the bench.

Top-level scenarios
~~~~~~~~~~~~~~~~~~~

The top-level testbench adds the board delays by plusarg (ps) and passes
``+sdram_phase_ps`` to the clock generator, so a scenario can sit at one
end of the budget in the section I/O timing. The pads of the
simulated device have no delay and no setup or hold, so each end is set
by the delays that use up its margin.

===========================  ==========  ==============================================  ==========
scenario                     phase (ns)  board delays                                    set
===========================  ==========  ==============================================  ==========
ci_sdram_phase_early         2.48        clock 3.06, command and write data 4.035,       CI
                                         read 1.12, so command setup at the part is
                                         1.505 ns against tIS 1.5
ci_sdram_phase_late          3.61        clock 3.44, command and write data 2.94,        CI
                                         read 2.546 (flight, capture setup, duty error
                                         and jitter), so word 0 arrives 4 ps before
                                         its capture edge
full_4k_cadence_422_8bpp     nominal     defaults                                        full
===========================  ==========  ==============================================  ==========

``make tb-short`` also runs both phase scenarios one PLL step outside
the range (1.875 and 4.125 ns), which must fail on command setup and on
read data, and the cadence check with a readout limit of 30 to 40 ms,
which the short frames must fail.

The full-size scenario sends four 3840x2160 frames on the 4400x2250
raster. It polls STATUS every 50 µs and fails unless the capture of
frame 3 starts after the readout of frame 0 has begun (its commit) and
every readout takes 35.8 to 39.6 ms, against 37.7 ms at 220 Mpixel/s.
