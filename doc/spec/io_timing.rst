I/O timing
==========

Every external bus is registered in the I/O cells, so each interface has
one budget from the I/O register to the far part and back. nextpnr does
not time these paths. The LPF gives no input or output delays, nextpnr
does not relate the forwarded SDRAM clock to clk_mem, and it leaves the
clock skew of the ECP5 global nets out of its analysis. It derives
133.3 MHz for clk_sdram and reports no path on it, because that clock
only drives the two sd_clk output cells. The budgets below are therefore
worked outside the tools from four kinds of figure:

- Device figures from the Trellis timing data on this machine,
  /usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json, read
  as min to max over its three columns.
- The clock network delay from a clock pin or PLL output to an I/O cell,
  which that file does not hold. We assume 1.5 to 3.0 ns, and 0.3 ns
  between two global clocks of the same PLL.
- Clock figures of PLL_MEM that are not in the timing data: a duty-cycle
  error of clk_mem of 0.375 ns, which moves every falling edge by up to
  that much, and 0.1 ns of jitter between any two PLL_MEM edges. Both
  are assumed.
- Board and far-part figures, all assumed, because no board or part has
  been chosen. Each must be replaced by its datasheet value before
  release.

The figures of the budgets below are held with their formulas in
flow/io_budget.py, which ``make io-budget`` runs in CI. It reads the
device figures from the timing data, the clk_sdram phase, the PLL
dividers, the DELAYG settings and the read latency from the RTL, and the
clock frequencies and I/O types from the LPF. It fails when a margin is
negative, when the design differs from the figures below, or when a
figure printed here differs from the computed one by more than 0.01 ns.
The command delay of the high-end testbench corner (2.94 ns) has no
formula here and is only compared with its scenario.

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
IDDRX1F setup, hold (DI)            0.305, 0.197    IOLOGIC:MODE=IDDRX1F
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

The timing data has no entry for the DELAYG input delay cell. We assume
25 ps per step of DEL_VALUE (0 to 127, so at most 3.175 ns), the figure
usually quoted for the ECP5 delay line. It is not taken from a document
held with this design, so it stays marked assumed, and each budget below
states the smallest step at which it still closes.

An input register clocked from a clock pin samples late. Its clock passes
the pin buffer and the global network (2.33 to 3.88 ns with LVCMOS25),
while the data passes only the pin buffer and any DELAYG. Relative to the
rising edge at the clock pin, a register behind a delay d therefore needs
its data at the data pin steady from
``t_in_clk + t_net - t_su - t_in_data - d`` to
``t_in_clk + t_net + t_h - t_in_data - d``. Without a delay that window
is 1.13 to 3.31 ns after the clock edge for both LVCMOS25 and LVCMOS33.

Video input
-----------

The 43 bus pins pass a DELAYG into IREG cells on vid_clk, which enters
on B12 (PCLKT1_0) without a delay. The LPF constrains vid_clk at 151 MHz
(6.62 ns), above the highest source clock that the default watchdog
window accepts (150.98 MHz, section Clock watchdog). All pins are
LVCMOS25.

=============================================  ============  =====================================
item                                           value (ns)    source
=============================================  ============  =====================================
window needed at the pins, no delay            1.13 - 3.31   device figures, clock network assumed
source launch edge                             rising        assumed
source output delay after its clock edge       0.8 - 3.5     assumed
clock to data skew on the board                0.2           assumed
DELAYG step                                    0.025         assumed
=============================================  ============  =====================================

The source changes its data 0.8 to 3.5 ns after its rising edge, inside
the window, so without a delay the register would see a mix of two
pixels. Each value is held at the pins from 3.5 + 0.2 - 6.62 = -2.92 ns
to 0.8 - 0.2 = 0.60 ns around the rising edge that must take it. The
delay must therefore move the window by at least 3.31 - 0.60 = 2.71 ns
for hold and by at most 1.13 + 2.92 = 4.06 ns for setup. The centre of
that range (3.38 ns) is beyond the longest delay, so every video input
uses the longest one:

==================  ==========
item                value
==================  ==========
DEL_VALUE           127
delay               3.175 ns
setup               0.88 ns
hold                0.47 ns
==================  ==========

Hold stays positive down to a step of 21.3 ps, 15 % below the assumed
step. A source that launches on the falling edge (data centred on the
rising edge) must instead run without a delay (DEL_VALUE 0), which leaves
0.74 ns of setup and 0.60 ns of hold, so the launch edge must be settled
with the board before the value is frozen.

SDRAM bus
---------

The SDRAM runs at 133.33 MHz (7.5 ns per bus cycle) while the memory
fabric runs on clk_mem at 66.67 MHz (15.0 ns). Both clocks come from the
PLL_MEM VCO at 666.67 MHz, and clk_sdram rises a fixed phase p after each
clk_mem edge. Every pin except the two clocks is driven on clk_mem:

- Command, address, bank, CKE and DQM leave through an ODDRX1F. Bus cycle
  2n is D0, launched at the clk_mem rising edge, and bus cycle 2n+1 is
  D1, launched at the falling edge.
- Each DQ pin has an ODDRX1F for write data, an IDDRX1F for read data
  and a tristate register in one IOLOGIC. The enable changes only at a
  rising edge, so every burst starts on an even bus cycle.
- sd_clk[1:0] is an ODDRX1F on clk_sdram with D0 high and D1 low, so the
  SDRAM samples on every clk_sdram rising edge.

All times below are measured from a clk_mem rising edge at the I/O cells.
Every output leaves through an ODDRX1F and an LVCMOS33 pad, so the cell
and pad delays of a command and of sd_clk cancel (to 4 ps), and a command
edge reaches the SDRAM p before the clock edge that samples it, less the
mismatches below. The falling clk_mem edge, which launches the odd bus
cycles and samples every second read word, carries the duty-cycle error.

=============================================  ==========  ==================================
item                                           value (ns)  source
=============================================  ==========  ==================================
clk_mem to clk_sdram network mismatch          0.3         assumed
clock to command flight mismatch on the board  0.2         assumed (bank 6 against banks 2, 3)
flight each way, clock and DQ                  0.5         assumed
tIS, tIH (command, address, CKE, DQM)          1.5, 0.8    assumed
tDS, tDH (write data)                          1.5, 0.8    assumed
tAC (CL 3), tOH                                5.4, 2.7    assumed, as in the speed bridge
DQ enable later than DQ data at the pads       0.37        TSREG and PADDT against ODDRX1F and PADDO
clk_mem duty-cycle error                       0.375       assumed
PLL_MEM edge jitter                            0.1         assumed
=============================================  ==========  ==================================

Commands and write data
~~~~~~~~~~~~~~~~~~~~~~~

The SDRAM samples the command of bus cycle 2n on the clk_sdram edge at p
and that of bus cycle 2n+1 on the edge at p + 7.5 ns. The odd cycle
starts up to 0.375 ns late, and the even cycle ends up to 0.375 ns early,
because both meet at the falling edge. That gives:

- setup p - 0.3 - 0.2 - 1.5 - 0.375 - 0.1 = p - 2.475 ns (odd cycles),
- hold 7.5 - 0.375 - p - 0.3 - 0.2 - 0.8 - 0.1 = 5.725 - p ns (even
  cycles).

Write data has the same figures. Its first word after the bus turns is
always a D0 word, whose enable reaches the pad up to 0.37 ns after the
data, so its setup is p - 2.1 - 0.37 = p - 2.473 ns. The commands alone
would close best at p = 4.1 ns.

Read data
~~~~~~~~~

With CAS latency 3 a word is driven tAC after the second clk_sdram edge
following the READ and held until tOH after the third. From the
clk_sdram edge to the IDDRX1F input the word passes the ODDRX1F of
sd_clk, its pad, two board flights and the DQ input pad, 4.48 to 4.91 ns
in all, and the network mismatch moves the clk_sdram edge by 0.3 ns
against the sampling clock. For a READ in bus cycle 0, word 0 is
therefore steady at the IDDRX1F input from p + 15 + 4.91 + 5.4 + 0.3 =
p + 25.61 ns until p + 15 + 4.48 + 7.5 + 2.7 - 0.3 = p + 29.38 ns. The
rising clk_mem edge at 30 ns takes it, and the next three words follow
on the next three clk_mem edges, two of them falling. Taking the duty
error on every sample:

- read setup 30 - 0.305 - 0.375 - 0.1 - (p + 25.61) = 3.614 - p ns,
- read hold p + 29.38 - 30 - 0.197 - 0.375 - 0.1 = p - 1.293 ns.

One phase closes the read side together with the commands, so the DQ
inputs have no DELAYG. One is added only if a placed design shows a
figure that needs it.

Phase
~~~~~

Taking the three sides together, every budget closes for a clk_sdram
phase from 2.48 to 3.61 ns after the clk_mem edge, limited by command
setup at the low end and read setup at the high end. We use 3.0 ns, two
VCO cycles of 666.67 MHz, which is a PLL step and lies 0.52 ns inside the
low end and 0.61 ns inside the high end.

==================  ==========  ==========  ==========
margin (ns)         p = 2.48    p = 3.0     p = 3.61
==================  ==========  ==========  ==========
command setup       0.00        0.53        1.13
command hold        3.25        2.73        2.12
first write setup   0.01        0.53        1.14
read setup          1.13        0.61        0.00
read hold           1.19        1.71        2.32
==================  ==========  ==========  ==========

Across the whole range word 0 of a CAS latency 3 burst is sampled on the
clk_mem edge four bus cycles after the READ, so the read latency is 4,
which is even, and the IDDRX1F pairs need no realignment. With the test
setting CAS latency 2 every word arrives one bus cycle earlier, the read
latency is 3 (odd) and the one-word realignment is used. The margins are
the same, because the duty error is already taken on every sample. Note
that CAS latency 2 at 133 MHz is outside the usual SDRAM speed grades and
serves only to exercise the odd latency in simulation.

The top-level testbench runs the behavioural clock at both ends of the
range. Its pads have no delay and its clocks no duty error, so the board
delays of each corner carry the allowances that use up the margin at that
end. At the low end the command and write data trail the clock by the
network and board mismatches, the duty error and the jitter (0.975 ns).
At the high end the read delay carries the flight, the network mismatch,
the IDDRX1F setup, the duty error and the jitter, so word 0 reaches the
pad 4 ps before its capture edge. In every corner the SDRAM model keeps
the old word until tOH = 2.7 ns after its clock edge and drives the new
one tAC = 5.4 ns after it.

=========  ===============  =========  ==================  =========  ==========================
corner     +sdram_phase_ps  clock      command and write   read       margin left in simulation
=========  ===============  =========  ==================  =========  ==========================
low end    2480             3.06 ns    4.035 ns            1.12 ns    command setup 0.005 ns
nominal    3000             default    default             default
high end   3610             3.44 ns    2.94 ns             2.546 ns   read setup 0.004 ns
=========  ===============  =========  ==================  =========  ==========================

One PLL step outside the range (2.293 and 3.798 ns) the same scenarios
must fail, and ``tb-phase-selftest`` checks that they do.

SDRAM pins before clk_mem runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command, address and DQM ODDRX1F cells have no reset, because the
ODDRX1F reset clears its output and an all-zero command is LOAD MODE
REGISTER. Their D0 and D1 come from fabric flops that rst_mem_n presets
to DESELECT, so a memory-domain reset in the middle of a burst puts DESELECT on the
pins from the next clk_mem edge and never LOAD MODE. Until clk_mem
runs the command pins are undefined. Only CKE keeps the power-on reset
(rst_por_mem_n), and the board pull-down holds it low until clk_mem
runs, so the SDRAM ignores the undefined command pins.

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
(PCLKT6_1). Its flags and read data pass a DELAYG into IREG cells, and
the strobes and write data leave through OREG cells, all LVCMOS33, on
usb_clk. The chip launches on the rising edge and samples on the next
rising edge.

=============================================  ============  =====================================
item                                           value (ns)    source
=============================================  ============  =====================================
window needed at the pins, no delay            1.13 - 3.31   device figures, clock network assumed
output at the pads after the clock pin edge    5.26 - 7.18   device figures, clock network assumed
chip output delay after its clock edge         1.0 - 7.0     assumed
chip input setup, hold                         7.5, 0        assumed
flight each way, clock and data alike          0.5           assumed
DELAYG step                                    0.025         assumed
=============================================  ============  =====================================

The clock and the chip outputs have the same flight to the FPGA, which
cancels. Each input value is held from 7.0 - 16.67 = -9.67 ns to 1.0 ns
around the rising edge that takes it, so the delay must be at least
3.31 - 1.0 = 2.31 ns for hold and at most 1.13 + 9.67 = 10.80 ns for
setup. The longest delay is again the best one:

==================  ==========
item                value
==================  ==========
DEL_VALUE           127
delay               3.175 ns
setup               7.63 ns
hold                0.87 ns
==================  ==========

Hold stays positive down to a step of 18.2 ps. The chip datasheet figure
for its output hold must still confirm the 1.0 ns before release.

For the outputs, which the chip sees one flight after its own clock
and one flight before it samples:

- setup 16.67 - 7.18 - 0.5 - 0.5 - 7.5 = 0.99 ns,
- hold 5.26 + 0.5 + 0.5 - 0 = 6.26 ns.
