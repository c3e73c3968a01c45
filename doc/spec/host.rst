Host port and register file
===========================

The host reaches the register bus through the synchronous FIFO port of a
USB 2.0 bridge chip at 60 MHz. The host bridge reads command bytes from
the chip, parses the framed commands of the interface specification
(section Host command framing) in the core clock, runs one register
access per command and sends a tagged reply. The register file holds the
register map of the interface specification (section Register map) and
answers on the same bus.

Units and ports
---------------

======================  =========================================================
module                  role
======================  =========================================================
``usb_fifo_if``         pins, byte transfers, gap detection (``clk_usb``)
``host_cmd``            frame parser, bus master, reply builder (``clk_core``)
``host_bridge``         the two above and the two crossing FIFOs
``settings_check``      legality check of a committed set of settings
``reg_file``            registers, commit, faults, counters, trace window
======================  =========================================================

The bridge and register file ports are fixed by the top level. The
register file inputs are mapped as follows.

=============================================  =============================================================
input                                          use
=============================================  =============================================================
``bridge_status[8:1]``, ``bridge_status[10]``  STATUS bits 8 to 1 and 10, in place (bits 0, 9, 15:11 unused)
``pll_locked``, ``link_idle``                  STATUS bits 0 and 9
``bridge_fault_set[5:0]``                      FAULT_STICKY bits 5 to 0, one-cycle pulses
``bridge_frame_dropped``                       increments FAULT_COUNT, one-cycle pulse
``core_fault_request_short``                   FAULT_STICKY bit 6
``core_fault_ebuf_overflow``                   FAULT_STICKY bit 7
``link_fault_overflow``                        FAULT_STICKY bit 8
``host_fault_crc``, ``host_fault_timeout``     FAULT_STICKY bits 9 and 10
``core_frame_done``                            increments FRAMES_ENCODED
=============================================  =============================================================

FAULT_COUNT counts the ``bridge_frame_dropped`` pulses, one for every
frame that capture started and that was lost before its commit (see the
interface specification, section Register map). The register file adds
no judgement of its own, so a fault outside a capture and a second fault
of the same frame are left out by the bridge. The register file is on
the power-on reset, and the bridge drives ``bridge_frame_dropped`` from
logic on the power-on reset as well, so a pulse that arrives during a
core soft reset is counted.

Chip port cycle rules
---------------------

Every FPGA output (``usb_oe_n``, ``usb_rd_n``, ``usb_wr_n``, the data
drivers and their enable) comes from a register in the I/O cell, and
``usb_rxf_n``, ``usb_txe_n`` and ``usb_data`` are registered in the I/O
cell at the rising edge of ``usb_clk``, each behind a DELAYG of
``USB_IN_DELAY`` steps (a parameter of the top level, 127 by default). A model of the chip must follow
these rules, all at the rising edge of ``usb_clk``:

- The chip sees the pin levels as they were just before the edge.
- A byte moves from the chip to the FPGA at an edge where ``usb_oe_n``,
  ``usb_rd_n`` and the chip's own ``usb_rxf_n`` are all low. After that
  edge the chip shows its next byte, or raises ``usb_rxf_n`` when it has
  none.
- A byte moves from the FPGA to the chip at an edge where ``usb_wr_n``
  and the chip's own ``usb_txe_n`` are both low. A byte presented while
  ``usb_txe_n`` is high is not taken, and the FPGA presents it again.
- The chip drives ``usb_data`` from just after the edge at which it sees
  ``usb_oe_n`` low until just after the edge at which it sees it high.

The FPGA keeps to the following sequence:

- ``usb_oe_n`` goes low one edge before ``usb_rd_n``. While reading,
  ``usb_rd_n`` stays low as long as the chip has bytes and the command
  FIFO has room, so one byte moves per clock.
- After reading, ``usb_oe_n`` returns high, and the FPGA enables its data
  drivers no earlier than three clocks later. After writing, the drivers
  are off one clock before ``usb_oe_n`` goes low, which is two clocks
  before the chip drives.
- A write holds ``usb_wr_n`` low for one clock and high for the next, so
  each byte's acceptance is known before the next byte is presented. A
  reply of nine bytes takes 18 clocks when the chip is ready.
- Replies waiting and a chip ready to take them win over new reads.
- In reset every strobe is high and the drivers are off.

Command handling
----------------

Bytes cross into the core clock through a 16-entry FIFO, 9 bits wide. The
ninth bit marks a gap. The FIFO is placed near the core, far from the USB
pins, so its write and its room flag each pass a ``usb_clk`` register
in ``host_bridge``. A read strobe then has up to five bytes behind it
that the room flag has not yet counted, and reading continues only while
at most 10 entries are in use. ``usb_fifo_if`` counts the clocks in which the chip
reports ``usb_rxf_n`` high, restarts at every byte, and places one gap
mark in the stream after 4,097 such clocks. A pause of 4,096 clocks or
less never separates two bytes of one command. The count also starts
at reset, so the first mark after a USB reset clears a partial command
left in the parser.

We keep the last 16 bytes in the parser, starting from the sync of the
frame in progress. A bad length, opcode or CRC sends the parser back to the
byte after that sync, which it reads again from this store before taking
new bytes. A frame is at most 11 bytes, so the store never loses a byte it
still needs. A gap mark inside a frame drops the frame and pulses
``fault_timeout``. A CRC mismatch pulses ``fault_crc``. A bad length or
opcode raises no fault.

A frame that checks is run as one bus access. The parser waits until the
reply FIFO (16 bytes) has room for the whole nine-byte reply, so a reply
is never split by back-pressure inside the core. The bus must answer
within four cycles. An access without an answer after 15 cycles is closed
with status 0x01 and data 0, so a missing slave cannot hang the bridge.
Replies leave in command order.

Register file
-------------

Local registers answer one cycle after ``reg_req``. The trace window
(0x0100 to 0x01FC) is passed through in the request cycle as
``trace_addr = reg_addr[7:2]`` and answered by the trace unit two cycles
later. Every address in that window is mapped. Any other address outside
the map, or one that is not word aligned, answers with ``reg_err`` and
data 0.

SETTINGS_COMMIT copies the five shadow registers and starts the check,
which ends 14 cycles later. Only then are PUBLISHED, ``published`` and
SETTINGS_STATUS updated, so a capture arming in the commit cycle or
during the check takes the previous set. A commit while the check runs
is ignored and sets SETTINGS_STATUS bit 6, so the copy under check is
never replaced. The check takes one set at a time, and a queue would
hide from the host which of two commits was published. The
height-divisibility rule is checked by a restoring division, one bit per cycle. We check the rule
``SH * GPL >= 24`` as ``SH >= 2`` or ``W >= 576``, which is the same for
every legal width. The published slice height is resolved,
so it is never 0. ``published_valid`` is high from reset, because the
power-on set is published at reset.

SOFT_RESET bits leave as one ``soft_reset`` pulse 256 core cycles after the
write, so the reply to the write has left the chip port before a USB
reset starts (the reply needs about 25 USB clocks when the chip takes
it). Bits written together leave in the same pulse. A second write
within the 256 cycles adds its bits and restarts the wait.

Resets
------

==============  =================================================================
reset           effect
==============  =================================================================
``rst_usb_n``   pins go idle, the partial byte stream is lost, both FIFOs flush and
                refuse transfers until the flush handshake ends; the parser keeps
                its state and drops a partial frame at the first gap mark
``rst_core_n``  parser, bus master and reply builder restart, both FIFOs flush;
                a command in progress gets no reply, and a reply still in the
                reply FIFO can be cut, so the host finds the next reply by its
                sync and CRC
``rst_por_n``   register file to its power-on values, power-on set published
==============  =================================================================

The register file is on the power-on reset only, so no soft reset
changes a register. A host must stay idle for the gap time after any
reset of the bridge before sending a command.

Clock crossings
---------------

==================  ===================  ====================  =====================
from                to                   content               method
==================  ===================  ====================  =====================
``clk_usb``         ``clk_core``         command bytes, gaps   ``async_fifo`` 9 x 16
``clk_core``        ``clk_usb``          reply bytes           ``async_fifo`` 8 x 16
==================  ===================  ====================  =====================

Timing
------

``make ooc-periph-host`` and ``make ooc-periph-reg`` place the host
bridge and the register file alone (nextpnr-ecp5 ``--out-of-context``,
``--placer static``, seeds 1 and 2), the bridge with fabric registers in
place of its I/O cells. The out-of-context aims are 80 MHz on
``clk_usb`` and 73 MHz on ``clk_core``, a third above the clock rates.
At commit 8f81041 the seeds reach:

===============  ============  ==========  ==========
unit             clock         seed 1 MHz  seed 2 MHz
===============  ============  ==========  ==========
``host_bridge``  ``clk_usb``   141.5       167.6
``host_bridge``  ``clk_core``  112.8       118.1
``reg_file``     ``clk_core``  183.8       197.8
===============  ============  ==========  ==========

Neither unit needed a change. The longest ``clk_usb`` path runs through
the command FIFO's full flag into its write pointer enable, and the
longest ``clk_core`` path of the bridge is the parser's replay pointer
(``scan``). The register file is limited inside ``settings_check``.
Paths from the unit ports are not timed out of context.

Verification
------------

The testbench in ``tb/unit/host`` drives the bridge with a model of the
chip that follows the rules above, refusing writes at random, and flags
bus contention, strobes in reset and reads from an undriven bus. It
covers single reads and writes, 256 back-to-back commands with every tag
value, a bad CRC, resynchronisation inside a refused frame, a command cut
in its payload followed by a new command after the gap, a short pause
that keeps a command whole, an unmapped address, a USB soft reset, and
a core reset and a USB reset in the middle of a burst of commands, with
a command sent in the first cycle after the core reset.
A second testbench drives the register file on the bus with 411 commits
checked against a reference of the legal settings, the FAULT_COUNT rule
above, and the collision rules for FAULT_STICKY, FAULT_COUNT,
SETTINGS_COMMIT and SOFT_RESET.
