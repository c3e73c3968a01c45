=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
was worked through as a concrete case and the plan was fixed. A second
review of the plan added the S rows. The last column says which test or
run covers the case and whether it has run. Later changes to the
architecture get the same review and add rows here.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - critical
     - A flop toggling at half of a 150 MHz source is exactly three times the 25 MHz watchdog clock, so every sample sees the same level and a running source looks stopped.
     - The watchdog samples bit 4 of a free-running clk_vid counter (16-cycle levels). No edge for 32 clk_osc cycles is a loss.
     - tb-short: clk_vid at 150.000 and 148.5 MHz, no abort; source clock stop mid-frame. Not yet run.
   * - R2
     - major
     - A 297 MHz source has the same line and frame counts, passes every raster check and overflows the capture FIFO with no defined action.
     - Frequency window on clk_vid cycles per 1,024 clk_osc cycles. Capture FIFO overflow aborts the frame.
     - tb-short: 297 MHz source flagged and never committed. Not yet run.
   * - R3
     - major
     - Packing after the crossing gives one 40-bit pop per clk_vid cycle, 97 % of the read side, and a reduced-blanking raster overflows.
     - Pack 16 pixels into five 64-bit words in clk_vid before the crossing (61 % of read cycles).
     - Capture FIFO sizing in the specification (section Speed bridge); full-frame run reports the capture FIFO peak. Not yet run.
   * - R4
     - critical
     - In 4:2:0 with Cb and Cr on their own substreams, odd lines have no Cb element, so a request in the line tail finds less than a mux word.
     - The line's chroma goes on substream 1 on every line and substream 2 is unused. Every active substream gets an element of at least one bit every group.
     - Model and RTL check a whole word at every request before the slice tail (model-selftest, unit-core, tb-short). Not yet run.
   * - R5
     - major
     - Settings written between capture and readout apply at different times in the domains, and the link header lacked slice height and frame size.
     - Published settings copied into a frame descriptor at arm, carried with the frame to every unit and into the header.
     - tb-short: settings changed between frames, receiver decodes from link data alone. Not yet run.
   * - R6
     - major
     - A one-domain reset mid-frame restarted the core on a wrong line, framed payload as a header and left configuration copies at defaults.
     - Start flags in every stream, abort on both sides, ordered FIFO flush, held registers re-sent after reset.
     - tb-short: reset of vid, mem, core, link and usb alone in mid-traffic with an access in the first cycle after release. Not yet run.
   * - R7
     - major
     - A cut fixed-length USB command left the parser out of step for good, a level soft-reset bit locked the host out, and a status read into a stopped domain hung the bus.
     - Framed commands with resync and tagged replies, self-clearing soft resets, status from core-domain copies.
     - unit-periph and tb-short: truncated commands, status reads during a clock stop. Not yet run.
   * - R8
     - major
     - After an aborted capture a fixed cadence arms while readout still runs, so capture and readout share the SDRAM.
     - Arm at the first frame start at least three after the last committed capture, with readout done and a slot free.
     - make model (Murphi); tb-short fault followed by clean frames. Not yet run.
   * - R9
     - major
     - A stuck VS or an extra line wrote past the slot into the committed frame, and an abort marker could not enter a full FIFO.
     - Window-limited writes, abort out of band, addresses clamped to the slot, commit on marker, count and tag, ordered flush.
     - tb-short: stuck VS, extra and long lines; the SDRAM model asserts slot bounds. Not yet run.
   * - R10
     - major
     - A 32-bit output path has no cycle for headers at 8 bpp, and the link runs dry inside a packet.
     - 64-bit interleaver-to-link path, store-and-forward packets.
     - tb-short: the receiver asserts no idle inside a packet. Not yet run.
   * - R11
     - major
     - A pair can need up to ten mux words per six clocks (four requests and one stuffing word per slice), and one word per clock per pair backs up beyond the request-delay sizing.
     - The arbiter rate is derived against the peak demand (specification, section Substream mux) and the RTL reports its own peak fills.
     - unit-core fill figures beside the model's. Not yet run.
   * - R12
     - major
     - Nothing stalled the core, so an empty readout FIFO coded a stale pixel.
     - One core-wide enable.
     - tb-short with random readout stalls, bit-exact. Not yet run.
   * - R13
     - major
     - Command flops reset to 0 issue LOAD MODE with a reserved CAS latency, and a reset right after ACTIVE breaks tRAS.
     - SDRAM pins reset to DESELECT, full initialization after a memory reset, DMA ports closed until done.
     - The SDRAM model checks every command across a memory-domain reset. Not yet run.
   * - R14
     - minor
     - Slice height 1079 in 4:2:0, or one that does not divide the frame, and a width of 480 were undefined.
     - Legal settings checked at commit (specification, section Coding, Slices), illegal sets refused with a flag.
     - unit-periph commit checks; model refuses illegal settings. Not yet run.
   * - R15
     - minor
     - The pin total was undercounted and the 3.3 V banks are exactly full.
     - The pin plan states the full banks and releases the configuration ports after configuration.
     - Pin check against the device database and the packed bitstream. Not yet run.
   * - R16
     - minor
     - Same-cycle host clear and hardware set of a sticky flag, counter clear against increment, torn trace reads, pre-trigger underfill and re-arming during readout were undefined.
     - The interface specification gives the outcome of each.
     - unit-periph directed tests; tb-short trace on and off give identical output. Not yet run.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - major
     - The source changes to 2,400 active lines mid-frame. The last word of line 2,159 meets the word count and the tag, so the frame is committed before the extra line aborts it.
     - Capture sends an end-of-frame marker at the next vertical sync, only if no fault occurred. Commit needs the marker, the count and the tag.
     - tb-short: too many lines mid-frame is never committed or encoded. Not yet run.
   * - S2
     - major
     - Capture arms between the host's write of bpp and its write of the parameter set and encodes a frame with a pair never asked for.
     - SETTINGS_COMMIT checks the five settings together and publishes them as one set. Arming copies only the published set.
     - unit-periph commit tests; tb-short settings changed between frames. Not yet run.
   * - S3
     - major
     - A host dies after a command's header and address. The next host's bytes complete the old payload and are written to the old address.
     - The CRC-8 covers the whole command and a command executes only after it checks. A partial command is discarded after 4,096 idle clk_usb cycles.
     - unit-periph and tb-short: command cut in its payload, then a new command after the gap. Not yet run.
   * - S4
     - major
     - The enable needs four non-empty readout FIFOs, so the last groups of a frame stay in the pipeline until the next frame, or are lost at a core reset.
     - After the last pixel the enable stays asserted without input, subject only to output room, until the last packet is written. Frame done is reported only then.
     - unit-core and tb-short: the last packet of the last frame leaves the link with no frame after it. Not yet run.
