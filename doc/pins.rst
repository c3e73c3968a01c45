Pin and bank plan
=================

The subsystem uses 163 top-level port bits of the LFE5U-85F-8BG381,
placed on 168 balls because each LVDS output also takes the complement
ball of its pair. Every ball, bank, clock input and pair below comes from
the Trellis I/O database of the device, and flow/pincheck.py checks the
LPF against that database (make pincheck).

Banks
-----

====  ======  =====  =====  ====  ===================================================================
bank  side    VCCIO  balls  used  contents
====  ======  =====  =====  ====  ===================================================================
0     top     2.5 V  27     17    clk_osc, rst_n, 11 video bus signals, 4 status LEDs
1     top     2.5 V  33     33    vid_clk and 32 video bus signals
2     right   3.3 V  34     34    SDRAM parts 0 and 1 (sd_dq[31:0]), sd_clk[0], sd_cke
3     right   3.3 V  33     33    SDRAM parts 2 and 3 (sd_dq[63:32]), sd_clk[1]
6     left    3.3 V  33     33    SDRAM address, bank, command and sd_dqm[7:0], usb_clk and the five USB controls
7     left    2.5 V  32     10    four LVDS data pairs and the LVDS clock pair
8     bottom  3.3 V  13     8     usb_data[7:0] on the configuration data pins D0 to D7
====  ======  =====  =====  ====  ===================================================================

The three 3.3 V banks 2, 3 and 6 hold 100 balls and all of them are
used. The SDRAM data, its two forwarded clocks and CKE fill banks 2 and 3
exactly (64 + 2 + 1 = 67), so the eight byte masks are placed on bank 6
with the address and command. A byte mask has the timing of a command
signal (the write mask applies in its own cycle and the read mask two
cycles ahead), so it belongs with that bus. Any further 3.3 V signal
would have to go to bank 8, which has 5 dual-purpose balls left.

Placement rules
---------------

Note that the SDRAM address, command and byte masks leave from bank 6 on
the left edge while the data is on the right edge, 126 columns away. The
output cells of both are in the I/O cells, so the controller logic that
feeds them must reach both edges within one clk_mem cycle (15.0 ns), or
it needs a pipeline stage in front of the bank 6 cells.

- Each SDRAM clock is in the bank of the data of the two parts it
  clocks, near the middle of their 32 data balls (sd_clk[0] on K16,
  sd_clk[1] on T16). Both are ODDRX1F outputs of clk_sdram.
- clk_osc is on A6, the dedicated input of the upper-left PLL, which
  must be PLL_LINK because it feeds the bank 7 edge clock. The other two
  PLLs and the clk_osc logic take it from the clock network.
- vid_clk is on B12 (PCLKT1_0), near the middle of the 43 video bus
  balls that surround it on banks 0 and 1.
- usb_clk is on G2 (PCLKT6_1), next to the USB controls on bank 6.
- The LVDS outputs use IO_TYPE=LVDS on the true ball (PIO A) of an A/B
  pair of bank 7. nextpnr places the complement on the B ball of the
  same pair, and no other port may use it.
- usb_data uses the configuration data balls of bank 8. They become user
  I/O after configuration because the LPF holds
  ``SYSCONFIG CONFIG_IOVOLTAGE=3.3 SLAVE_SPI_PORT=DISABLE
  MASTER_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE``, which
  nextpnr-ecp5 accepts. Note that D0 and D1 still carry the SPI flash
  data while the device configures, so the board must keep the USB
  bridge off the bus until configuration is done (a pull-up on usb_oe_n
  holds its outputs disabled).

I/O cells
---------

Every bus pin is registered in its I/O cell. The SDRAM side runs two bus
cycles per clk_mem cycle through DDR cells, and every video and USB input
passes a DELAYG in front of its register. The delay values and the
clk_sdram phase come from the budgets in the specification, section
I/O timing.

=================================  ===================================  ==========  ============  ===========================================
ports                              cells                                clock       input delay   reset level
=================================  ===================================  ==========  ============  ===========================================
vid_data, vid_hs, vid_vs, vid_de   DELAYG, IREG                         vid_clk     127           none
usb_rxf_n, usb_txe_n               DELAYG, IREG                         usb_clk     127           none
usb_data                           DELAYG, IREG, OREG, TSREG            usb_clk     127           released
usb_rd_n, usb_wr_n, usb_oe_n       OREG                                 usb_clk                   high
sd_cs_n, sd_ras_n, sd_cas_n,       ODDRX1F without reset                clk_mem                   DESELECT from fabric flops (rst_mem_n)
sd_we_n, sd_a, sd_ba, sd_dqm
sd_cke                             ODDRX1F                              clk_mem                   low (rst_por_mem_n)
sd_dq                              ODDRX1F, IDDRX1F, tristate register  clk_mem     none          released
sd_clk                             ODDRX1F, D0 high and D1 low          clk_sdram                 none
lvds_data, lvds_clk                ODDRX2F                              clk_link_e                link_gear_rst
status_led                         OREG                                 clk_osc                   low
=================================  ===================================  ==========  ============  ===========================================

The input delay is the DEL_VALUE of the DELAYG, 25 ps per step
(assumed). clk_sdram rises 3.0 ns after each clk_mem edge. The clock
inputs clk_osc, vid_clk and usb_clk and the board reset rst_n have no
register and no delay.

SDRAM pins before clk_mem runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command, address and byte mask cells have no reset, because the
ODDRX1F reset clears its output and all-zero command pins are LOAD MODE
REGISTER. They show the output of fabric flops that rst_mem_n presets to
DESELECT, so a memory-domain reset gives DESELECT from the next clk_mem
edge on. Before clk_mem runs, the command pins are undefined:

=================================  =====================  ========================  =======================
pins                               configuration          wake-up to clk_mem        first clk_mem edges
=================================  =====================  ========================  =======================
sd_cke                             board pull-down, low   low (rst_por_mem_n)       low until initialization
sd_cs_n, sd_ras_n, sd_cas_n,       not driven             undefined                 DESELECT
sd_we_n, sd_a, sd_ba, sd_dqm
sd_dq                              not driven             released                  released
sd_clk                             not driven             low                       clk_sdram
=================================  =====================  ========================  =======================

The board must therefore pull sd_cke low. With CKE low the SDRAM ignores
the command pins until the controller has put DESELECT on them. The levels
from wake-up assume that every I/O cell starts at its reset level, which
no simulation covers, because configuration is not simulated.

Pin check
---------

flow/pincheck.py reads the port list from the header of
rtl/top/swingbridge_top.sv and refuses an LPF if any of these fail:

- every port bit has exactly one LOCATE and an IOBUF with IO_TYPE, and
  every LOCATE and IOBUF names a port
- every ball is a user I/O ball of CABGA381 and is used once
- the I/O standard needs the VCCIO planned for its bank (table above)
- an LVDS port is on a true ball of an A/B pair in bank 2, 3, 6 or 7,
  and its complement ball is free
- clk_osc, vid_clk and usb_clk are on a PCLKT or PLL input ball
- a port on bank 8 comes with the SYSCONFIG settings that release the
  configuration ports

make pincheck-selftest runs it on five broken copies of the LPF (an LVDS
output on its complement ball, vid_clk off a clock ball, an LVCMOS33
port on bank 0, a missing LOCATE and a missing SYSCONFIG) and passes only
if each one is refused.

Ball assignment
---------------

The note column gives the clock or PLL function of a ball where it has
one, and the complement ball of each LVDS pair.

Board and status
~~~~~~~~~~~~~~~~

=============  ====  ====  ========  =============
port           ball  bank  standard  note
=============  ====  ====  ========  =============
clk_osc        A6    0     LVCMOS25  ULC_GPLL1T_IN
rst_n          E6    0     LVCMOS25
status_led[0]  E7    0     LVCMOS25
status_led[1]  D7    0     LVCMOS25
status_led[2]  C6    0     LVCMOS25
status_led[3]  C7    0     LVCMOS25
=============  ====  ====  ========  =============

Video bus
~~~~~~~~~

============  ====  ====  ========  =============
port          ball  bank  standard  note
============  ====  ====  ========  =============
vid_clk       B12   1     LVCMOS25  PCLKT1_0
vid_data[0]   C9    0     LVCMOS25
vid_data[1]   D10   0     LVCMOS25
vid_data[2]   E10   0     LVCMOS25
vid_data[3]   B9    0     LVCMOS25
vid_data[4]   C10   0     LVCMOS25
vid_data[5]   A9    0     LVCMOS25  GR_PCLK0_1
vid_data[6]   B10   0     LVCMOS25  GR_PCLK0_0
vid_data[7]   A10   0     LVCMOS25  PCLKT0_1
vid_data[8]   A11   0     LVCMOS25  PCLKC0_1
vid_data[9]   B11   0     LVCMOS25  PCLKT0_0
vid_data[10]  C11   0     LVCMOS25  PCLKC0_0
vid_data[11]  D11   1     LVCMOS25  PCLKT1_1
vid_data[12]  E11   1     LVCMOS25  PCLKC1_1
vid_data[13]  C12   1     LVCMOS25  PCLKC1_0
vid_data[14]  D12   1     LVCMOS25  GR_PCLK1_0
vid_data[15]  E12   1     LVCMOS25  GR_PCLK1_1
vid_data[16]  A12   1     LVCMOS25
vid_data[17]  A13   1     LVCMOS25
vid_data[18]  B13   1     LVCMOS25
vid_data[19]  C13   1     LVCMOS25
vid_hs        D13   1     LVCMOS25
vid_vs        E13   1     LVCMOS25
vid_de        A14   1     LVCMOS25
vid_data[20]  C14   1     LVCMOS25
vid_data[21]  D14   1     LVCMOS25
vid_data[22]  E14   1     LVCMOS25
vid_data[23]  A15   1     LVCMOS25
vid_data[24]  B15   1     LVCMOS25
vid_data[25]  C15   1     LVCMOS25
vid_data[26]  D15   1     LVCMOS25
vid_data[27]  E15   1     LVCMOS25
vid_data[28]  A16   1     LVCMOS25
vid_data[29]  B16   1     LVCMOS25
vid_data[30]  C16   1     LVCMOS25
vid_data[31]  D16   1     LVCMOS25
vid_data[32]  B17   1     LVCMOS25
vid_data[33]  C17   1     LVCMOS25
vid_data[34]  A17   1     LVCMOS25
vid_data[35]  B18   1     LVCMOS25
vid_data[36]  A18   1     LVCMOS25
vid_data[37]  B19   1     LVCMOS25
vid_data[38]  A19   1     LVCMOS25  URC_GPLL1T_IN
vid_data[39]  B20   1     LVCMOS25  URC_GPLL1C_IN
============  ====  ====  ========  =============

SDRAM data and clocks
~~~~~~~~~~~~~~~~~~~~~

=========  ====  ====  ========  =============
port       ball  bank  standard  note
=========  ====  ====  ========  =============
sd_dq[0]   C18   2     LVCMOS33  URC_GPLL0T_IN
sd_dq[1]   D17   2     LVCMOS33  URC_GPLL0C_IN
sd_dq[2]   E16   2     LVCMOS33
sd_dq[3]   F16   2     LVCMOS33
sd_dq[4]   D18   2     LVCMOS33
sd_dq[5]   E17   2     LVCMOS33
sd_dq[6]   E18   2     LVCMOS33
sd_dq[7]   F18   2     LVCMOS33
sd_dq[8]   F17   2     LVCMOS33
sd_dq[9]   G18   2     LVCMOS33
sd_dq[10]  G16   2     LVCMOS33
sd_dq[11]  H16   2     LVCMOS33
sd_dq[12]  H18   2     LVCMOS33
sd_dq[13]  H17   2     LVCMOS33
sd_dq[14]  J17   2     LVCMOS33
sd_dq[15]  J16   2     LVCMOS33
sd_clk[0]  K16   2     LVCMOS33
sd_cke     K17   2     LVCMOS33
sd_dq[16]  C20   2     LVCMOS33
sd_dq[17]  D19   2     LVCMOS33
sd_dq[18]  D20   2     LVCMOS33  VREF1_2
sd_dq[19]  E19   2     LVCMOS33
sd_dq[20]  E20   2     LVCMOS33
sd_dq[21]  F19   2     LVCMOS33
sd_dq[22]  F20   2     LVCMOS33
sd_dq[23]  G20   2     LVCMOS33
sd_dq[24]  G19   2     LVCMOS33  GR_PCLK2_1
sd_dq[25]  H20   2     LVCMOS33
sd_dq[26]  J18   2     LVCMOS33  GR_PCLK2_0
sd_dq[27]  K18   2     LVCMOS33
sd_dq[28]  J19   2     LVCMOS33  PCLKT2_1
sd_dq[29]  K19   2     LVCMOS33  PCLKC2_1
sd_dq[30]  J20   2     LVCMOS33  PCLKT2_0
sd_dq[31]  K20   2     LVCMOS33  PCLKC2_0
sd_dq[32]  L20   3     LVCMOS33  PCLKT3_1
sd_dq[33]  M20   3     LVCMOS33  PCLKC3_1
sd_dq[34]  L19   3     LVCMOS33  PCLKT3_0
sd_dq[35]  M19   3     LVCMOS33  PCLKC3_0
sd_dq[36]  L16   3     LVCMOS33  GR_PCLK3_0
sd_dq[37]  L17   3     LVCMOS33
sd_dq[38]  L18   3     LVCMOS33  GR_PCLK3_1
sd_dq[39]  M18   3     LVCMOS33
sd_dq[40]  N16   3     LVCMOS33
sd_dq[41]  M17   3     LVCMOS33
sd_dq[42]  N18   3     LVCMOS33
sd_dq[43]  P17   3     LVCMOS33
sd_dq[44]  N17   3     LVCMOS33
sd_dq[45]  P16   3     LVCMOS33  VREF1_3
sd_dq[46]  R16   3     LVCMOS33
sd_dq[47]  R17   3     LVCMOS33
sd_clk[1]  T16   3     LVCMOS33
sd_dq[48]  N19   3     LVCMOS33
sd_dq[49]  N20   3     LVCMOS33
sd_dq[50]  P19   3     LVCMOS33
sd_dq[51]  P18   3     LVCMOS33
sd_dq[52]  P20   3     LVCMOS33
sd_dq[53]  R20   3     LVCMOS33
sd_dq[54]  T20   3     LVCMOS33
sd_dq[55]  U20   3     LVCMOS33
sd_dq[56]  T19   3     LVCMOS33
sd_dq[57]  R18   3     LVCMOS33
sd_dq[58]  U19   3     LVCMOS33
sd_dq[59]  T18   3     LVCMOS33
sd_dq[60]  U18   3     LVCMOS33
sd_dq[61]  U17   3     LVCMOS33
sd_dq[62]  U16   3     LVCMOS33  LRC_GPLL0T_IN
sd_dq[63]  T17   3     LVCMOS33  LRC_GPLL0C_IN
=========  ====  ====  ========  =============

SDRAM address, command and byte masks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ====  ====  ========  =============
port       ball  bank  standard  note
=========  ====  ====  ========  =============
sd_a[0]    J3    6     LVCMOS33  GR_PCLK6_1
sd_a[1]    K3    6     LVCMOS33
sd_a[2]    K2    6     LVCMOS33
sd_a[3]    J1    6     LVCMOS33
sd_a[4]    H1    6     LVCMOS33
sd_a[5]    K1    6     LVCMOS33
sd_a[6]    K4    6     LVCMOS33
sd_a[7]    K5    6     LVCMOS33  VREF1_6
sd_a[8]    L4    6     LVCMOS33
sd_a[9]    L5    6     LVCMOS33
sd_a[10]   M5    6     LVCMOS33
sd_a[11]   M4    6     LVCMOS33
sd_a[12]   N5    6     LVCMOS33
sd_ba[0]   N4    6     LVCMOS33
sd_ba[1]   P5    6     LVCMOS33
sd_cs_n    N3    6     LVCMOS33
sd_ras_n   M3    6     LVCMOS33
sd_cas_n   L3    6     LVCMOS33
sd_we_n    L2    6     LVCMOS33
sd_dqm[0]  N2    6     LVCMOS33
sd_dqm[1]  M1    6     LVCMOS33
sd_dqm[2]  L1    6     LVCMOS33
sd_dqm[3]  N1    6     LVCMOS33
sd_dqm[4]  P1    6     LVCMOS33
sd_dqm[5]  P2    6     LVCMOS33
sd_dqm[6]  P3    6     LVCMOS33  LLC_GPLL0T_IN
sd_dqm[7]  P4    6     LVCMOS33  LLC_GPLL0C_IN
=========  ====  ====  ========  =============

USB FIFO
~~~~~~~~

===========  ====  ====  ========  ============
port         ball  bank  standard  note
===========  ====  ====  ========  ============
usb_clk      G2    6     LVCMOS33  PCLKT6_1
usb_rxf_n    F1    6     LVCMOS33  PCLKC6_1
usb_txe_n    H2    6     LVCMOS33  PCLKT6_0
usb_rd_n     G1    6     LVCMOS33  PCLKC6_0
usb_wr_n     J4    6     LVCMOS33  GR_PCLK6_0
usb_oe_n     J5    6     LVCMOS33
usb_data[0]  W2    8     LVCMOS33  D0/MOSI/IO0
usb_data[1]  V2    8     LVCMOS33  D1/MISO/IO1
usb_data[2]  Y2    8     LVCMOS33  D2/IO2
usb_data[3]  W1    8     LVCMOS33  D3/IO3
usb_data[4]  V1    8     LVCMOS33  D4/MOSI2/IO4
usb_data[5]  U1    8     LVCMOS33  D5/MISO2/IO5
usb_data[6]  T1    8     LVCMOS33  D6/IO6
usb_data[7]  R1    8     LVCMOS33  D7/IO7
===========  ====  ====  ========  ============

LVDS link
~~~~~~~~~

============  ====  ====  ========  =============
port          ball  bank  standard  note
============  ====  ====  ========  =============
lvds_data[0]  C4    7     LVDS      complement B4
lvds_data[1]  E4    7     LVDS      complement D5
lvds_clk      F4    7     LVDS      complement E3
lvds_data[2]  A2    7     LVDS      complement B1
lvds_data[3]  C1    7     LVDS      complement D1
============  ====  ====  ========  =============
