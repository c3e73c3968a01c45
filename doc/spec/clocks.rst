Clocks, resets and clock crossings
==================================

The subsystem runs on eight clocks. Three come from pins, and five are
made by three EHXPLLL from the 25 MHz board oscillator. No clock is
gated or divided in the fabric. Every divided clock comes from a PLL
output divider or from CLKDIVF, and slower rates inside a domain use
clock enables.

Clocks
------

==========  =====================================  ==========  ==============================================
clock       source                                 frequency   used by
==========  =====================================  ==========  ==============================================
clk_osc     pin A6 (ULC_GPLL1T_IN, bank 0)         25 MHz      PLL reference, reset controller, gearbox start, source watchdog, commit count, LEDs
clk_vid     pin vid_clk, B12 (PCLKT1_0, bank 1)    148.5 MHz   video capture
clk_usb     pin usb_clk, G2 (PCLKT6_1, bank 6)     60 MHz      USB FIFO interface of the host bridge
clk_mem     PLL_MEM CLKOP                          66.67 MHz   SDRAM controller, frame DMA, slot controller, SDRAM I/O cells
clk_sdram   PLL_MEM CLKOS                          133.33 MHz  the two forwarded SDRAM clocks only
clk_core    PLL_CORE CLKOP                         55 MHz      compression core, register file, trace, host and link core sides
clk_link_e  PLL_LINK CLKOP through ECLKSYNCB       300 MHz     ECLK of the four ODDRX2F gearboxes and the clock lane
clk_link    CLKDIVF of clk_link_e, divide by 2     150 MHz     link framer and the gearbox SCLK
==========  =====================================  ==========  ==============================================

The LPF constrains the three pin clocks (clk_osc 25 MHz, vid_clk 151 MHz,
usb_clk 60 MHz). vid_clk is timed above the highest source clock that the
default watchdog window accepts (Speed bridge, Clock watchdog). nextpnr derives the PLL and
CLKDIVF outputs from the cell parameters.

PLL settings
------------

An EHXPLLL with CLKOP feedback gives CLKOP = 25 MHz x CLKFB_DIV /
CLKI_DIV. The VCO runs at CLKOP x CLKOP_DIV and must stay within
400 to 800 MHz, and the phase detector input (25 MHz / CLKI_DIV) must
be at least 3.125 MHz. The loop filter settings (ICP_CURRENT 12,
LPF_RESISTOR 8) are those ecppll gives for these ratios.

========  ========  =========  =========  ===========  =========  ============
PLL       CLKI_DIV  CLKFB_DIV  CLKOP_DIV  PFD          VCO        CLKOP
========  ========  =========  =========  ===========  =========  ============
PLL_MEM   3         8          10         8.333 MHz    666.7 MHz  66.667 MHz
PLL_CORE  5         11         11         5 MHz        605 MHz    55.000 MHz
PLL_LINK  1         12         2          25 MHz       600 MHz    300.000 MHz
========  ========  =========  =========  ===========  =========  ============

PLL_MEM also drives CLKOS with CLKOS_DIV 5, so clk_sdram runs at
exactly twice clk_mem from the same VCO. One clk_sdram period is one SDRAM
bus cycle, and a clk_mem cycle holds two of them. The phase of CLKOS after
CLKOP is (CLKOS_CPHASE - CLKOP_CPHASE + CLKOS_FPHASE / 8) VCO cycles. A VCO
cycle is 1.5 ns and the fine step 187.5 ps. Because the CLKOS period is
half the CLKOP period, every clk_sdram rising edge falls the same time
after a clk_mem edge, rising or falling.

The phase is the parameter SDRAM_PHASE of clock_gen, in fine steps. It
gives CLKOS_CPHASE = CLKOP_CPHASE + SDRAM_PHASE / 8 and CLKOS_FPHASE =
SDRAM_PHASE mod 8, with CLKOP_CPHASE 4 as ecppll sets it for CLKOP_DIV 10.

=========  ===========  ============  ============  ===========================
setting    SDRAM_PHASE  CLKOS_CPHASE  CLKOS_FPHASE  clk_sdram after clk_mem
=========  ===========  ============  ============  ===========================
nominal    16           6             0             3.0 ns (two VCO cycles)
earliest   14           5             6             2.625 ns
latest     19           6             3             3.5625 ns
=========  ===========  ============  ============  ===========================

The nominal value and the range come from the SDRAM budget in the
section I/O timing, which closes from 2.48 to 3.61 ns.
The earliest and latest rows are the PLL steps inside that range, and a
change of board or part must keep the phase between them.

The three PLLs share the reference. PLL_LINK must be on the left side
next to bank 7, because its output feeds the bank 7 ECLKSYNCB.

Link gearbox start
------------------

The ODDRX2F gearboxes need their ECLK and SCLK to start together. A
small state machine on clk_osc in clock_gen does this after every lock
of PLL_LINK:

1. STOP of ECLKSYNCB is held high and link_gear_rst (RST of CLKDIVF and
   of every ODDRX2F) is asserted for 8 clk_osc cycles.
2. link_gear_rst is released while ECLK is still stopped, and the state
   machine waits 8 more cycles.
3. STOP is released. ECLK and the divided clk_link now start on the same
   edge, so every gearbox sees its first SCLK edge in the same ECLK cycle.

A loss of PLL_LINK lock goes back to step 1. The locked output of
clock_gen (STATUS bit 0 and LED 0) is high only when all three PLLs are
locked and the gearbox start has finished.

Simulation view
---------------

Under SIMULATION, clock_gen measures the period of clk_osc at every
rising edge and derives each output period from it with the PLL ratios,
so a testbench that drifts clk_osc drifts every clock with it. clk_sdram
rises the phase after every clk_mem edge, rising or falling, and falls a
quarter of the clk_mem period after that. The phase is SDRAM_PHASE x 187.5 ps unless the plusarg
``+sdram_phase_ps=N`` gives it in picoseconds, so a test can run at
either end of the range above. The
outputs start 64 clk_osc cycles after clk_osc first toggles (the lock
delay), and they stop, with lock low, when clk_osc has not toggled for
more than two periods. ECLKSYNCB and CLKDIVF are modelled with the same
STOP and reset order, and clk_link rises with clk_link_e.

Resets
------

Every domain has an active-low reset that is asserted asynchronously and
released on its own clock through reset_sync. The reset controller
builds them as follows.

===============  ==========  ===========================================================================
reset            domain      asserted by
===============  ==========  ===========================================================================
rst_osc_n        clk_osc     board reset (rst_n)
rst_por_core_n   clk_core    board reset, and until power-on has finished; it clears the register file
rst_por_mem_n    clk_mem     board reset, and until power-on has finished; it holds sd_cke low until the first initialization, and it keeps the dropped-frame count
rst_por_vid_n    clk_vid     board reset, and until power-on has finished; it keeps the capture start pulse through a vid soft reset
rst_vid_n        clk_vid     power-on, SOFT_RESET bit 0
rst_mem_n        clk_mem     power-on, SOFT_RESET bit 1
rst_core_n       clk_core    power-on, SOFT_RESET bit 2
rst_link_n       clk_link    power-on, SOFT_RESET bit 3
rst_usb_n        clk_usb     power-on, SOFT_RESET bit 4
===============  ==========  ===========================================================================

Power-on finishes 1,024 clk_osc cycles (41 us) after the board reset is
released and clock_gen reports lock. A later loss of lock does not
reset anything. It only shows in STATUS bit 0 and on LED 0.

A stop of clk_osc lengthens the watchdog window in progress, while the
source counter keeps running. With the power-on window a stop of more
than about 0.7 µs at 148.5 MHz therefore reads high (the 99 counts from
6,083 to the limit of 6,182 take 0.67 µs), sets FAULT_STICKY bit 1 and
holds capture until the next clean window. A stop of more than about
400 µs wraps the 16-bit count, which may then read inside the window.

Every reset_sync that power-on releases takes its asynchronous reset
straight from a clk_osc flop of its own (``por_hold`` in reset_ctrl), so
the placer can put the source beside the synchronizer. The board reset
sets those flops through rst_osc_n and still asserts every domain at
once.

The SDRAM controller, the frame DMA and the slot controller each take a
copy of rst_mem_n from a flop of their own (reset_copy in reset_sync),
asserted with it and released one clk_mem cycle after it, all three in
the same clock. The copy flop holds the reset high, so it drives the
flop reset pins of its block with no LUT between, and each copy is a net
of its own near its block.

A soft reset pulse from the register file crosses from clk_core to its
domain through pulse_sync, and there a counter holds the domain reset for
16 cycles of that domain. The soft reset logic itself runs on the
power-on reset of each domain, so the core bit of a SOFT_RESET write
cannot cancel the other bits of the same write. Bits written together
give domain resets that overlap in time, because each starts within a
few cycles of its own clock and lasts at least 107 ns (16 cycles at
150 MHz). A domain whose clock is stopped stays in reset until its clock
returns, because release needs the clock.

The register file sends the SOFT_RESET pulses 256 core cycles after the
write, so the reply to the write leaves the host bridge before a USB
reset.

Clock crossings
---------------

nextpnr ignores set_false_path and does not time paths between clocks
as a pair of related clocks. Every crossing is therefore safe by
construction, through one of the rtl/lib wrappers, and its routed delay is
bounded after routing. flow/crossings.py reads the per-endpoint arrival
times of the nextpnr report (``--detailed-timing-report``) and takes every
endpoint whose launching clock differs from its capturing clock. It
names the endpoint by the hierarchical net its flip-flop drives in the
yosys netlist, because the packed cell names come from yosys autoname and
often carry a neighbouring net's name.

Each crossing endpoint falls in one of the kinds below, and each kind has
a bound on its largest routed arrival (clock to Q plus routing, plus any
LUT on the way). P_src and P_dst are the periods the LPF and the PLLs
give the two clocks.

==============  ==============================================================  ===================================
kind            endpoint                                                        bound
==============  ==============================================================  ===================================
sync            first flop (``chain[0]``) of sync_bit, D input                  P_dst
reset           either flop of reset_sync, asynchronous reset input             P_dst
gray            first flop of a FIFO pointer bit or a watchdog count bit          min(P_src, P_dst)
gray_skew       all bits of one Gray value, largest arrival minus smallest      P_src
handshake_data  ``dst_data``, ``dst_valid``, ``dst_update`` of a handshake_reg   P_dst + smallest arrival of its req
fifo_read       ``rd_data`` of an async_fifo in LUT RAM                         2 x P_dst
==============  ==============================================================  ===================================

The reasons are these:

- A synchronizer input carries one bit. Any delay is safe for function,
  but a delay under one destination period keeps the added latency to
  one clock and keeps the source flop and the first flop close, so a
  longer one marks a placement to fix.
- A Gray value must be sampled as a value the source held. Each bit stays
  under the shorter period, and the spread of the bits stays under one
  source period, so at most one bit is in flight at any sampling edge.
- handshake_reg loads ``held`` and raises ``req`` on the same source edge,
  and ``held`` does not change until ``ack`` returns. req is taken by the
  destination edge after it reaches ``u_req_sync.chain[0]``, passes the
  second stage one edge later, and the data register loads on the edge
  after that, so the data is sampled at least two destination periods
  after req reached the first flop. The bound keeps one of those periods
  as margin for a metastable first flop and for the clock skew that
  nextpnr does not report, and allows the other.
- A LUT RAM word is written on the source edge that moves the pointer.
  The pointer passes three synchronizer stages and the registered
  not-empty flag before the read, so the bound of two destination periods
  keeps one period of margin. Note that nextpnr-ecp5 does not time the
  write clock of a LUT RAM to its read port, so the report has no such
  endpoint and these words rest on the argument alone.
- Block RAM words cross inside the DP16KD and have no fabric path.

The check groups the endpoints by wrapper instance (a whole async_fifo, a
handshake_reg, a pulse_sync, or a single sync_bit or reset_sync) and
prints one RESULT line per group with its worst endpoint against its
bound. An endpoint that fits none of the kinds, or a clock without a
period, fails the check. Paths launched from an unclocked source are not
listed. A pad is covered by the I/O budgets, and the PLL lock outputs
enter sync_bit only. The table file has one row per endpoint:

==========  ==============================================================
column      content
==========  ==============================================================
group       wrapper instance path
kind        one of the kinds above
detail      synchronizer instance, pointer side or bus
from, to    launching and capturing clock
endpoint    packed cell name, or the bit count for gray_skew
port        DI, M or LSR
min_ns      smallest routed arrival
max_ns      largest routed arrival, or the spread for gray_skew
bound_ns    bound of the kind
verdict     PASS or FAIL
==========  ==============================================================

==================  ==========  ==========  =========================================================  ====================================
unit                from        to          content                                                    method
==================  ==========  ==========  =========================================================  ====================================
clock_gen           PLL         clk_osc     lock of each PLL                                           sync_bit
clock_gen           clk_osc     clk_link    link_gear_rst, ECLKSYNCB STOP                              start order above, reset_sync in link_tx
reset_ctrl          clk_osc     all         power-on reset release                                     reset_sync per domain
reset_ctrl          clk_core    vid, mem,   SOFT_RESET pulses                                          pulse_sync, then a 16-cycle stretch
                                link, usb
swingbridge_top     clk_osc     clk_core    PLLs locked (STATUS bit 0)                                 sync_bit
swingbridge_top     clk_core    clk_osc     LED 1 to 3 levels                                          sync_bit
speed_bridge        clk_core    clk_vid     published settings, 64 bits                                handshake_reg
speed_bridge        clk_core    clk_vid     capture enable                                             sync_bit
speed_bridge        clk_core    clk_osc     FREQ_WINDOW, 32 bits                                       handshake_reg
speed_bridge        clk_vid     clk_mem     capture words, 70 bits, even and odd words                 async_fifo x2, 512 deep, block RAM, write stage
speed_bridge        clk_mem     clk_vid     arm message, 18 bits                                       handshake_reg
speed_bridge        clk_vid     clk_mem     abort message, 2 bits                                      handshake_reg
speed_bridge        clk_vid     clk_mem     capture start                                              pulse_sync on the power-on resets
speed_bridge        clk_mem     clk_core    readout pixel pairs, 42 bits, four slices                  async_fifo x4, 512 deep, block RAM
speed_bridge        clk_mem     clk_core    ready descriptor, 64 bits                                  handshake_reg
speed_bridge        clk_core    clk_mem     descriptor taken, frame done                               pulse_sync x2
speed_bridge        clk_mem     clk_osc     frame committed                                            pulse_sync, source on rst_por_mem_n
speed_bridge        clk_mem     clk_core    frame dropped (FAULT_COUNT)                                pulse_sync on the power-on resets
speed_bridge        clk_osc     clk_mem     commit count, 32 bits                                      handshake_reg
speed_bridge        clk_osc     clk_core    commit count, 32 bits (FRAMES_COMMITTED)                   handshake_reg
speed_bridge        clk_osc     clk_core    FREQ_MEASURED, 16 bits                                     handshake_reg
speed_bridge        vid, mem,   clk_core    STATUS bits 1 to 8                                         sync_bit x8
                    osc
speed_bridge        clk_vid     clk_core    capture faults (FAULT_STICKY bits 2 to 5)                  pulse_sync x4
speed_bridge        clk_osc     clk_core    clock lost, frequency off window (bits 0, 1)               pulse_sync x2
clock_watchdog      clk_vid     clk_osc     16-bit Gray cycle count, one toggling bit                  sync_bit per bit
host_bridge         clk_usb     clk_core    command bytes, 9 bits                                      async_fifo, 16 deep, LUT RAM
host_bridge         clk_core    clk_usb     reply bytes, 8 bits                                        async_fifo, 16 deep, LUT RAM
link_tx             clk_core    clk_link    link FIFO words with eop, 65 bits                          async_fifo, 1,024 deep, block RAM, output register
link_tx             clk_core    clk_link    packet end marks with drop, 1 bit                          async_fifo, 32 deep, LUT RAM
link_tx             clk_link    clk_core    link quiet, link sending                                   sync_bit x2
clk_mem             clk_mem     clk_sdram   none, clk_sdram only clocks the two ODDRX1F clock outputs  same PLL, fixed phase (I/O timing)
clk_link_e          clk_link_e  clk_link    gearbox words                                              ODDRX2F, start order above
==================  ==========  ==========  =========================================================  ====================================

Every Gray pointer steps by one code per clock of its own side.
A pointer that counted two entries in one clock would go, for example,
from 6 to 8 and change Gray bits 0 and 3 together. With a spread of up
to one source period between them, the far side can take the code of 9,
a value the pointer never held, and read a stale entry of the previous
lap. The FIFOs of the memory side are therefore built so that no port
moves more than one entry per clock:

- The capture stream crosses in two FIFOs of one word per entry. Capture
  writes word i into FIFO i mod 2, and the DMA reads one or two words per
  clk_mem cycle in stream order, so a marker word never waits for a
  partner.
- Each readout FIFO entry holds a pixel pair {sof, sol, pixel0, pixel1},
  written at most once per clk_mem cycle. A stage in the speed bridge
  gives the core one pixel per clk_core cycle as before.

With clk_mem at 66.67 MHz the bounds of the Gray pointers are these
(ns):

=================  =========  ====================  ===========  ============
FIFO               pointer    from, to              bit bound    skew bound
=================  =========  ====================  ===========  ============
capture, x2        write      clk_vid, clk_mem      6.62         6.62
capture, x2        read       clk_mem, clk_vid      6.62         15.00
readout, x4        write      clk_mem, clk_core     15.00        15.00
readout, x4        read       clk_core, clk_mem     15.00        18.18
host command       write      clk_usb, clk_core     16.67        16.67
host command       read       clk_core, clk_usb     16.67        18.18
host reply         write      clk_core, clk_usb     16.67        18.18
host reply         read       clk_usb, clk_core     16.67        16.67
link data, mark    write      clk_core, clk_link    6.67         18.18
link data, mark    read       clk_link, clk_core    6.67         6.67
watchdog count     count      clk_vid, clk_osc      6.62         6.62
=================  =========  ====================  ===========  ============

A sync, reset or handshake endpoint in clk_mem has 15.0 ns. The routed
figures below come from the run at 7514789 (``make pnr-seeds`` inside
``make full``), with 610 endpoints in 62 groups on each seed. The worst
endpoint of each kind is given against its own bound, and no endpoint of
any seed is over its bound.

==============  =========  ==================================  ==================================
kind            endpoints  seed 1, worst against bound (ns)    seed 2, worst against bound (ns)
==============  =========  ==================================  ==================================
gray            190        1.95 of 6.62 (capture FIFO 1)       2.33 of 6.62 (capture FIFO 1)
gray_skew       21         0.85 of 6.62 (capture FIFO 0)       0.96 of 6.62 (capture FIFO 1)
sync            108        1.75 of 6.67 (link soft reset)      1.80 of 6.62 (capture FIFO 0)
handshake_data  240        2.35 of 7.74 (ARM)                  2.33 of 7.48 (ARM)
reset           46         2.74 of 6.62 (capture reset)        3.42 of 6.67 (link FIFO)
gear_reset      5          2.35 of 320                         2.49 of 320
==============  =========  ==================================  ==================================

Seeds 3 and 4 are within every bound as well, the closest a link data FIFO
reset endpoint at 3.53 ns of 6.67 on seed 3. Each power-on reset synchronizer
takes its clear from a clk_osc flop of its own, and each peer reset
synchronizer of an async FIFO from a one-load flop of the other domain, so
the reset nets that crossed the die in earlier runs (7.25 ns to the
clk_link base reset at 08f45dd, 7.18 ns to the link FIFO write reset at
21af359) now stay short.

The SDRAM read data is captured in IDDRX1F cells on clk_mem. Its timing
is an I/O budget (section I/O timing), not a clock crossing.

The two link FIFOs carry one packet between them, the words in one and
its end mark in the other. The mark is written two core cycles (36 ns)
after the last word, and both FIFOs cross their pointers with the same
synchronizer depth, so the mark can never be seen on clk_link before the
last word, whose pointer uncertainty is one clk_link cycle (6.7 ns).

Each async_fifo closes both ports at once when either side enters reset
and re-opens them only after a flush handshake has shown both pointers
cleared, so a reset of one domain never lets stale words through. This
holds for a reset that lasts at least two cycles of the other side's
clock, which every reset from the reset controller does (at least 16
cycles of its own clock). A pulse_sync likewise drops, rather than
invents, a pulse at a reset of either side, and it needs a source reset
of at least one destination cycle to see it.

Capture FIFO write stage
~~~~~~~~~~~~~~~~~~~~~~~~

The two capture FIFOs write their block RAM from a register stage
(async_fifo parameter WRITE_REG). The push is a LUT of the write request
and the full and closed flags, and without the stage it drove the write
enable of the DP16KD, so that LUT sat by the block RAM, away from the
pointer flops it also feeds. With the stage the DP16KD takes its write
enable, address and data from flops, and the push drives only flops
beside the write pointer.

A push loads the stage and moves the write pointer on one clk_vid edge,
and the stage writes the word into the RAM on the next edge. The Gray
pointer that crosses to the read side is a register of the write
pointer's Gray code, loaded on that next edge. The pointer that covers a
word therefore leaves in the clock in which the word is written, as it
does in a FIFO without the stage, and the read side fetches the entry
only after that pointer has passed three synchronizer stages and the
registered not-empty flag. A word can never be read before it is
written. The write pointer, the full flag and the write level count a
word from its push, so they are those of a FIFO without the stage, and
the stage only takes an entry that the read side has freed.

Flush and reset keep their behaviour:

- The crossing pointer is cleared in the same clock as the write pointer,
  so the flush handshake sees zero at the same time as before.
- A word still in the stage when a flush starts is written into an entry
  that the cleared pointers no longer cover, and it is overwritten before
  the write pointer covers that entry again.
- A write reset clears the stage enable asynchronously, and the word is
  lost with the rest of the FIFO. A read reset closes the write port at
  once through the peer reset synchronizer, as before.

Under SIMULATION the FIFO stops with an error when the read side fetches
the entry that waits in the stage. The crossing bench runs the capture
pair with the stage, with one segment in six at a slow writer and a
reader that waits on every word. A copy that sends the pointer with the
push instead of with the word fails the bench there (section Speed
bridge, FIFO crossings).

Link FIFO read latch
~~~~~~~~~~~~~~~~~~~~

The link FIFO reads its block RAM through the DP16KD output register
(async_fifo parameter OUTPUT_REG). A word passes the read latch of the
block and then its output register, each with its own enable. The latch
is enabled whenever it is free, not only on a fetch, so that the clock
enable of a block that may be placed far from the reader is a function
of four flops. A free latch therefore reads the entry at the read
pointer on every clk_link edge, and that entry can be the one clk_core is
writing in the same moment.

Such a word is never used. Only a fetch marks the latch valid, and a
fetch takes an entry only after its write pointer has passed three
synchronizer stages and the registered not-empty flag, at least three
clk_link cycles after the write. The next load overwrites the word, and
only a valid latch moves to the output register.

The FIFO testbench takes a latch load within 3 ns of a write of the same
entry, before or after it, as a read of an entry being written. In the
output register form it counts every such load and fails when one is
marked valid or moved to the output register. Its collision case holds
the reader on every word against a writer at 40 %, with the clocks at
10 ns against 10.2, 9.8 and 10 ns, so the edges slide through each other.
On seeds 1 to 5 it met 762 to 842 such loads, and none was marked valid
or delivered. A copy of the FIFO that fetches one entry past the write
pointer is caught with 17 of its 46 such loads used.

Block RAM port collisions
~~~~~~~~~~~~~~~~~~~~~~~~~

Every DP16KD of the design writes on port A and reads on port B. The
write mode of a port only sets what that port shows of its own write,
which no block of the design reads. The synthesized netlist of 1b504b6
has these blocks:

=================================  ======  ==========  ===================  ===========
memories                           blocks  clocks      width A, B           WRITEMODE
=================================  ======  ==========  ===================  ===========
capture and readout FIFOs          12      two         36, 36               NORMAL
link FIFO (output register)        4       two         18, 18               READBEFOREWRITE
encoder and mux RAMs               12      one         36, 36               NORMAL
encoder and trace RAMs             44      one         18, 18               READBEFOREWRITE
mux RAMs                           28      one         9, 9                 READBEFOREWRITE
=================================  ======  ==========  ===================  ===========

The 36-bit blocks come from the yosys PDPW16KD mapping, which sets no
write mode, so they take the default. The link FIFO sets its mode in
``ram_dp2c``, and yosys chose the mode of the others.

What a read returns while the other port writes the same address is
given by the ECP5 and ECP5-5G Memory Usage Guide. That guide could not be
found with the search tool available to this work, so its text on the
case has not been read and no section of it is cited. We take the result
as undefined, as the yosys memory library of the DP16KD does, because it
declares no transparency between the two ports. The design must
therefore never use such a word:

- The capture and readout FIFOs enable the read port on a fetch only,
  three or more read cycles after the entry was written.
- The link FIFO may read an entry being written, but never uses the word
  (Link FIFO read latch).
- A single-clock RAM of ``ram_sdp`` with READ_OLD relies on the bypass
  that yosys adds to return the old word, which this section has not
  checked in the netlist. One without READ_OLD stops the simulation when
  it reads the address being written.

The DP16KD model of the netlist and four-state runs returns X for a byte
that one port reads within 3 ns of a write of the other port, before or
after the read edge. The 3 ns are a choice of the model, not a device
figure, and stay below the shortest block RAM clock period (6.7 ns).
``make gate-bram`` shows the model and the design against that rule
(section Verification, CI and release checks).

Reset of one domain
-------------------

Each domain can be reset alone, and no port accepts a transfer while the
logic behind it is in reset. The effect on the frame in flight is given
in the unit specifications and summarized here.

=========  =====================================================================================
domain     effect of its reset alone
=========  =====================================================================================
clk_osc    Only the board reset reaches it. It restarts power-on, the gearbox start and the
           source watchdog, and every other domain is reset with it.
clk_vid    Capture returns to idle and its settings copy becomes stale. The vid-mem crossings
           flush, the slot being written is freed and that frame is lost (frame handoff
           specification, section Resets and flush order).
clk_mem    The slot table is cleared and both crossing groups flush. Capture aborts its frame,
           the core gets abort, and committed frames are lost. The commit count survives,
           and a started capture is counted in FAULT_COUNT.
clk_core   The readout port returns to idle and a slot being read goes back to committed, so
           the frame is read again whole. The link FIFO flushes, and a packet in flight on the
           link is closed with an inverted CRC. The core gives frame_done only once the link
           FIFO has sent the frame's last packet, so a frame that the flush cuts is still
           held in its slot and is read again. The host bridge restarts its parser and a
           command in progress gets no reply. Trace capture returns to idle. The register file
           keeps its contents.
clk_link   The link FIFO flushes (the core sees lf_full until the flush ends), a packet in
           flight is closed with an inverted CRC, and at least 64 idle words follow before
           the next packet. The gearboxes keep running.
clk_usb    The USB pins go idle, the partial byte stream is lost and both host FIFOs flush.
           The parser drops a partial frame at the next gap mark.
=========  =====================================================================================

