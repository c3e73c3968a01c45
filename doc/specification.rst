===================================
Compression subsystem specification
===================================

The subsystem takes 3840x2160 video at 30 frames/s from a parallel source,
stores one frame in three in four SDR SDRAMs, reads that frame back at
220 Mpixel/s into four slice encoders clocked at 55 MHz, and sends the
compressed stream to the panel-controller board over a four-lane LVDS link.
A host reaches the register bus and the trace buffer through a USB FIFO
bridge. The device is an LFE5U-85F-8BG381 (83,640 LUTs, 208 EBRs,
156 MULT18, 205 user I/O).

What is seen at the ports and registers is given in the interface
specification. This document gives the function and the sizes behind it.

Data path
=========

- Video capture registers the 44-pin bus in the I/O cells on the source
  clock, checks the raster against the frame descriptor and packs 16
  pixels into five 64-bit words before the capture FIFO.
- The frame DMA writes the words to one of two frame slots in SDRAM. A
  frame that is committed is read back as four slice streams, one per
  quarter of the frame width, into four readout FIFOs.
- Each slice-pair engine holds two slice encoders, one DSU-VLC group
  former and one substream mux, and takes one pixel per clock for each of
  its two slices.
- The core advances on one enable, a register set a clock ahead. Each
  slice pops its readout FIFO into a two-pixel prefetch buffer on its own
  flags, and the enable is asserted when all four prefetch buffers hold a
  pixel (or the frame is being flushed) and every encoder buffer has room,
  so a stall never changes a bit.
- The slice interleaver collects each slice's chunk of a line and the
  output packer forms one link packet per output line into the link FIFO.
- The LVDS transmitter sends a packet only when it is whole in the link
  FIFO, with sync, header, CRC-32 and idle fill.

Rates
=====

=============================  ===============  ==============================================
path                           figure           derivation
=============================  ===============  ==============================================
source raster                  148.5 MHz        2200 x 2250 clocks at 30 frames/s, 2 pixels a clock
capture average                4.98 Gb/s        3840 x 2160 x 30 x 20 bits
capture peak in a line         5.94 Gb/s        2 x 20 bits x 148.5 MHz
SDRAM usable                   5.96 Gb/s        64 bits x 133.3 MHz x 70 %
readout                        4.4 Gb/s         220 Mpixel/s x 20 bits, 37.7 ms a frame
core                           220 Mpixel/s     4 slices x 1 pixel x 55 MHz, 960 clocks a line
compressed, 8 bpp              1.76 Gb/s        220 Mpixel/s x 8 bits, 32 bits a core clock
compressed, 6 bpp              1.32 Gb/s        24 bits a core clock
interleaver to link            3.52 Gb/s        64 bits a core clock
link raw                       2.4 Gb/s         4 lanes x 600 Mb/s
=============================  ===============  ==============================================

A line of output at 8 bpp is 30,720 payload bits plus 192 bits of sync,
header and CRC. The core produces a line every 960 clocks (17.45 µs) while
reading a frame, and the link carries 41,890 bits in that time, so the link
runs at 74 % of its raw rate during readout and drains between frames.

.. include:: spec/coding.rst
.. include:: spec/encoder.rst
.. include:: spec/mux.rst
.. include:: spec/bridge.rst
.. include:: spec/handoff.rst
.. include:: spec/clocks.rst
.. include:: spec/io_timing.rst
.. include:: spec/host.rst
.. include:: spec/link.rst
.. include:: spec/trace.rst
.. include:: spec/model.rst
.. include:: spec/verification.rst
