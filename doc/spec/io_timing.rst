I/O timing
==========

Every external bus is registered in the I/O cells, so each interface has
one budget from the I/O register to the far part and back. nextpnr does
not time these paths. The LPF gives no input or output delays, nextpnr
does not relate the forwarded SDRAM clock to clk_mem, and it leaves the
clock skew of the ECP5 global nets out of its analysis. The budgets below
are therefore worked by hand from three kinds of figure:

- Device figures from the Trellis timing data on this machine,
  /usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json, read
  as min to max over its three columns.
- The clock network delay from a clock pin or PLL output to an I/O cell,
  which that file does not hold. We assume 1.5 to 3.0 ns, and 0.3 ns
  between two global clocks of the same PLL.
- Board and far-part figures, all assumed, because no board or part has
  been chosen. Each must be replaced by its datasheet value before
  release.

Device figures
--------------

==================================  ==============  ==================================
item                                value (ns)      cells.json entry
==================================  ==============  ==================================
LVCMOS25 input, pad to PADDI        0.826 - 0.876   PIO:IOTYPE=LVCMOS25, PAD to PADDI
LVCMOS33 input, pad to PADDI        0.921 - 0.970   PIO:IOTYPE=LVCMOS33, PAD to PADDI
LVCMOS33 output, PADDO to pad       1.819 - 2.193   PIO:IOTYPE=LVCMOS33, PADDO to PAD
LVCMOS33 enable, PADDT to pad       2.113 - 2.542   PIO:IOTYPE=LVCMOS33, PADDT to PAD
LVDS output, PADDO to pad           0.957 - 0.959   PIO:IOTYPE=LVDS, PADDO to PAD
input register setup, hold (DI)     0.317, 0.258    IOLOGIC:MODE=IREG
output register clock to IOLDO      1.018           IOLOGIC:MODE=OREG
enable register clock to IOLTO      0.763           IOLOGIC:MODE=TSREG
ODDRX1F clock to IOLDO              0.739 - 0.743   IOLOGIC:MODE=ODDRX1F
ODDRX2F ECLK to IOLDO               0.973 - 0.977   IOLOGIC:MODE=ODDRX2F
ODDRX2F TXDATA setup, hold to SCLK  0.092, 0        IOLOGIC:MODE=ODDRX2F
ODDRX2F SCLK setup, hold to ECLK    0, 0            IOLOGIC:MODE=ODDRX2F
==================================  ==============  ==================================

Two pins of the same I/O type change at the same process corner, so
where a clock output and a data output are compared, their pad delays
are taken from the same column and cancel.

An input register clocked from a clock pin samples late. Its clock passes
the pin buffer and the global network (2.33 to 3.88 ns with LVCMOS25),
while the data passes only the pin buffer. Relative to the rising edge at
the clock pin, the register therefore needs its data at the data pin
steady from ``t_in_clk + t_net - t_su - t_in_data`` to
``t_in_clk + t_net + t_h - t_in_data``.

Video input
-----------

The 44 bus pins are captured in IREG cells on vid_clk, which enters on
B12 (PCLKT1_0). The LPF constrains vid_clk at 150 MHz (6.67 ns), with
margin over the 148.5 MHz pixel clock. All pins are LVCMOS25.

=============================================  ============  =====================================
item                                           value (ns)    source
=============================================  ============  =====================================
window needed at the pins after the clock      1.13 - 3.31   device figures, clock network assumed
source output delay after its clock edge       0.8 - 3.5     assumed
clock to data skew on the board                0.2           assumed
=============================================  ============  =====================================

A source that launches on the rising edge changes its data 0.8 to 3.5 ns
after that edge, inside the window, so the register would see a mix of
two pixels. Such a source fails hold by up to
3.31 + 0.2 - 0.8 = 2.71 ns and needs an input delay of at least that
on every bus pin, which io_in_reg does not yet provide.

A source that launches on the falling edge (data centred on the rising
edge) holds each value from 3.33 + 3.5 - 6.67 = 0.17 ns to
3.33 + 0.8 = 4.13 ns after the rising edge. That gives:

- setup 1.13 - 0.17 - 0.2 = 0.76 ns,
- hold 4.13 - 3.31 - 0.2 = 0.62 ns.

The launch edge of the video source must therefore be settled with the
board, and the RTL needs input delays if it is the rising edge.

SDRAM write
-----------

Command, address, CKE and DQ leave through OREG cells on clk_mem, and the
DQ output enable through a TSREG cell. Each SDRAM clock is an ODDRX1F on
clk_sdram, which trails clk_mem by 2.4375 ns (clock generator section).
Every command and its write data leave on the same clk_mem edge. DQM is
held low by its output register and has no budget.

At the pads, measured from the clk_mem edge at the I/O cells, a command
changes at 1.018 ns plus the pad delay, and the SDRAM clock rises at
2.4375 + 0.741 ns plus the same pad delay. The clock edge therefore
follows the command by 2.16 ns at every corner.

=============================================  ==========  ==================================
item                                           value (ns)  source
=============================================  ==========  ==================================
clock edge after the command change, at pads   2.16        device figures and PLL phase
clk_mem to clk_sdram network mismatch          0.3         assumed
clock to command flight mismatch on the board  0.2         assumed (bank 6 against banks 2, 3)
tIS, tIH (command, address, CKE)               1.5, 0.8    assumed, as in the speed bridge
tDS, tDH (write data)                          1.5, 0.8    assumed
DQ enable later than DQ data at the pads       0.09        TSREG and PADDT against OREG and PADDO
=============================================  ==========  ==================================

The command is sampled on the clock edge that follows it, and the next
command comes one clk_mem period (7.5 ns) after it:

- command setup 2.16 - 0.3 - 0.2 - 1.5 = 0.16 ns,
- command hold 7.5 - 2.16 - 0.3 - 0.2 - 0.8 = 4.04 ns,
- write data setup 0.16 ns, or 0.07 ns for the first word after the bus
  turns, whose enable reaches the pad 0.09 ns after the data,
- write data hold 4.04 ns.

Note that the 0.16 ns setup rests on the two assumed mismatches. The
speed bridge budget gives 0.94 ns for the same setup because it takes
one clock to pad figure for both outputs. The device figures show that
the ODDRX1F is 0.28 ns faster than the OREG, which takes that much from
the setup. One fine phase step later (CLKOS_FPHASE 6, 2.625 ns) would
give a setup of 0.35 ns and a hold of 3.85 ns, at the cost of 0.19 ns
of read setup.

SDRAM read capture
------------------

The read capture budget is the one of the speed bridge specification,
section Read capture timing, with READ_LATENCY 4 and the same assumed
SDRAM and board figures. The device figures refine two of its assumed
items. Measured from the I/O cell clock, the SDRAM clock reaches its pad
2.56 to 2.94 ns after the clk_sdram edge instead of the assumed 4.0 ns,
and the DQ input register needs 1.29 ns of setup and -0.66 ns of hold at
the pad instead of 1.0 and 0.5 ns. Both clocks share the network delay,
which cancels, and the 0.3 ns mismatch is added on each side. With
those figures A lies between -1.50 and -1.12 ns, inside the -2.2 to
1.1 ns range of READ_LATENCY 4, and the capture has 1.64 ns of setup and
1.56 ns of hold.

LVDS output
-----------

Each data lane and the clock lane is an ODDRX2F on clk_link_e (300 MHz
ECLK) and clk_link (150 MHz SCLK) in bank 7, at 600 Mb/s (1.667 ns per
bit). The clock lane sends 1100 in each word, so the receiver gets an
edge-aligned clock and places its own sampling point.

=============================================  ==========  ==================================
item                                           value (ns)  source
=============================================  ==========  ==================================
lane to lane spread of ECLK to pad             0.006       ODDRX2F and LVDS output ranges
ECLK skew across bank 7                        0.10        assumed
pair to pair skew on the board                 0.10        assumed
transmit jitter, peak to peak                  0.10        assumed
receiver setup plus hold window                0.50        assumed
=============================================  ==========  ==================================

The eye left at the receiver is 1.667 - 0.006 - 0.10 - 0.10 - 0.10 -
0.50 = 0.86 ns, or 0.43 ns of setup and of hold when the receiver
centres its sampling point.

The fabric drives the TXDATA inputs from clk_link flip-flops, a path that
nextpnr times inside clk_link, against 0.092 ns of setup and 0 ns of
hold. The SCLK edge itself needs no margin against ECLK (0 ns setup and
hold in the timing data) because CLKDIVF derives it from the same ECLK.

The gearbox start has no timing path. link_gear_rst falls 8 clk_osc
cycles (320 ns) before ECLKSYNCB STOP is released, and ECLK does not run
in between, so CLKDIVF and every ODDRX2F leave reset with a stopped clock
and start on the same ECLK edge. The 320 ns only has to exceed the reset
recovery of those cells, which is not in the timing data (assumed below
1 ns).

USB FIFO
--------

The USB bridge chip drives usb_clk at 60 MHz (16.67 ns) into G2
(PCLKT6_1). Its flags and read data are captured in IREG cells, and the
strobes and write data leave through OREG cells, all LVCMOS33, on
usb_clk. The chip launches on the rising edge and samples on the next
rising edge.

=============================================  ============  =====================================
item                                           value (ns)    source
=============================================  ============  =====================================
window needed at the pins after the clock      1.13 - 3.31   device figures, clock network assumed
output at the pads after the clock pin edge    5.26 - 7.18   device figures, clock network assumed
chip output delay after its clock edge         1.0 - 7.0     assumed
chip input setup, hold                         7.5, 0        assumed
flight each way, clock and data alike          0.5           assumed
=============================================  ============  =====================================

The clock and the chip outputs have the same flight to the FPGA, which
cancels. For the inputs:

- setup 16.67 + 1.13 - 7.0 = 10.80 ns,
- hold 1.0 - 3.31 = -2.31 ns.

For the outputs, which the chip sees one flight after its own clock
and one flight before it samples:

- setup 16.67 - 7.18 - 0.5 - 0.5 - 7.5 = 0.99 ns,
- hold 5.26 + 0.5 + 0.5 - 0 = 6.26 ns.

The input hold fails with these assumptions for the same reason as at
the video input: the clock network delay makes the input register sample
after the chip may already change its outputs. The chip datasheet figure
for its output hold and an input delay on the ten input pins must settle
this before release.
