SYSCONFIG CONFIG_IOVOLTAGE=3.3 SLAVE_SPI_PORT=DISABLE MASTER_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE;

# BOARD OSCILLATOR AND RESET, BANK 0
FREQUENCY PORT "clk_osc" 25 MHZ;
LOCATE COMP "clk_osc" SITE "A6";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS25;
LOCATE COMP "rst_n" SITE "E6";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# VIDEO BUS, BANKS 0 AND 1, CLK_VID
FREQUENCY PORT "vid_clk" 151 MHZ;
LOCATE COMP "vid_clk" SITE "B12";
IOBUF PORT "vid_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[0]" SITE "C9";
IOBUF PORT "vid_data[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[1]" SITE "D10";
IOBUF PORT "vid_data[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[2]" SITE "E10";
IOBUF PORT "vid_data[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[3]" SITE "B9";
IOBUF PORT "vid_data[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[4]" SITE "C10";
IOBUF PORT "vid_data[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[5]" SITE "A9";
IOBUF PORT "vid_data[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[6]" SITE "B10";
IOBUF PORT "vid_data[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[7]" SITE "A10";
IOBUF PORT "vid_data[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[8]" SITE "A11";
IOBUF PORT "vid_data[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[9]" SITE "B11";
IOBUF PORT "vid_data[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[10]" SITE "C11";
IOBUF PORT "vid_data[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[11]" SITE "D11";
IOBUF PORT "vid_data[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[12]" SITE "E11";
IOBUF PORT "vid_data[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[13]" SITE "C12";
IOBUF PORT "vid_data[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[14]" SITE "D12";
IOBUF PORT "vid_data[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[15]" SITE "E12";
IOBUF PORT "vid_data[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[16]" SITE "A12";
IOBUF PORT "vid_data[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[17]" SITE "A13";
IOBUF PORT "vid_data[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[18]" SITE "B13";
IOBUF PORT "vid_data[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[19]" SITE "C13";
IOBUF PORT "vid_data[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_hs" SITE "D13";
IOBUF PORT "vid_hs" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_vs" SITE "E13";
IOBUF PORT "vid_vs" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_de" SITE "A14";
IOBUF PORT "vid_de" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[20]" SITE "C14";
IOBUF PORT "vid_data[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[21]" SITE "D14";
IOBUF PORT "vid_data[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[22]" SITE "E14";
IOBUF PORT "vid_data[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[23]" SITE "A15";
IOBUF PORT "vid_data[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[24]" SITE "B15";
IOBUF PORT "vid_data[24]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[25]" SITE "C15";
IOBUF PORT "vid_data[25]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[26]" SITE "D15";
IOBUF PORT "vid_data[26]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[27]" SITE "E15";
IOBUF PORT "vid_data[27]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[28]" SITE "A16";
IOBUF PORT "vid_data[28]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[29]" SITE "B16";
IOBUF PORT "vid_data[29]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[30]" SITE "C16";
IOBUF PORT "vid_data[30]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[31]" SITE "D16";
IOBUF PORT "vid_data[31]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[32]" SITE "B17";
IOBUF PORT "vid_data[32]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[33]" SITE "C17";
IOBUF PORT "vid_data[33]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[34]" SITE "A17";
IOBUF PORT "vid_data[34]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[35]" SITE "B18";
IOBUF PORT "vid_data[35]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[36]" SITE "A18";
IOBUF PORT "vid_data[36]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[37]" SITE "B19";
IOBUF PORT "vid_data[37]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[38]" SITE "A19";
IOBUF PORT "vid_data[38]" IO_TYPE=LVCMOS25;
LOCATE COMP "vid_data[39]" SITE "B20";
IOBUF PORT "vid_data[39]" IO_TYPE=LVCMOS25;

# STATUS LEDS, BANK 0
LOCATE COMP "status_led[0]" SITE "E7";
IOBUF PORT "status_led[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "status_led[1]" SITE "D7";
IOBUF PORT "status_led[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "status_led[2]" SITE "C6";
IOBUF PORT "status_led[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "status_led[3]" SITE "C7";
IOBUF PORT "status_led[3]" IO_TYPE=LVCMOS25;

# SDRAM DATA AND CLOCKS, PARTS 0 AND 1 ON BANK 2, CLK_MEM
LOCATE COMP "sd_dq[0]" SITE "C18";
IOBUF PORT "sd_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[1]" SITE "D17";
IOBUF PORT "sd_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[2]" SITE "E16";
IOBUF PORT "sd_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[3]" SITE "F16";
IOBUF PORT "sd_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[4]" SITE "D18";
IOBUF PORT "sd_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[5]" SITE "E17";
IOBUF PORT "sd_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[6]" SITE "E18";
IOBUF PORT "sd_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[7]" SITE "F18";
IOBUF PORT "sd_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[8]" SITE "F17";
IOBUF PORT "sd_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[9]" SITE "G18";
IOBUF PORT "sd_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[10]" SITE "G16";
IOBUF PORT "sd_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[11]" SITE "H16";
IOBUF PORT "sd_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[12]" SITE "H18";
IOBUF PORT "sd_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[13]" SITE "H17";
IOBUF PORT "sd_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[14]" SITE "J17";
IOBUF PORT "sd_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[15]" SITE "J16";
IOBUF PORT "sd_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_clk[0]" SITE "K16";
IOBUF PORT "sd_clk[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_cke" SITE "K17";
IOBUF PORT "sd_cke" IO_TYPE=LVCMOS33;
LOCATE COMP "sd_dq[16]" SITE "C20";
IOBUF PORT "sd_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[17]" SITE "D19";
IOBUF PORT "sd_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[18]" SITE "D20";
IOBUF PORT "sd_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[19]" SITE "E19";
IOBUF PORT "sd_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[20]" SITE "E20";
IOBUF PORT "sd_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[21]" SITE "F19";
IOBUF PORT "sd_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[22]" SITE "F20";
IOBUF PORT "sd_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[23]" SITE "G20";
IOBUF PORT "sd_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[24]" SITE "G19";
IOBUF PORT "sd_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[25]" SITE "H20";
IOBUF PORT "sd_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[26]" SITE "J18";
IOBUF PORT "sd_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[27]" SITE "K18";
IOBUF PORT "sd_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[28]" SITE "J19";
IOBUF PORT "sd_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[29]" SITE "K19";
IOBUF PORT "sd_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[30]" SITE "J20";
IOBUF PORT "sd_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[31]" SITE "K20";
IOBUF PORT "sd_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM DATA AND CLOCKS, PARTS 2 AND 3 ON BANK 3, CLK_MEM
LOCATE COMP "sd_dq[32]" SITE "L20";
IOBUF PORT "sd_dq[32]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[33]" SITE "M20";
IOBUF PORT "sd_dq[33]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[34]" SITE "L19";
IOBUF PORT "sd_dq[34]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[35]" SITE "M19";
IOBUF PORT "sd_dq[35]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[36]" SITE "L16";
IOBUF PORT "sd_dq[36]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[37]" SITE "L17";
IOBUF PORT "sd_dq[37]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[38]" SITE "L18";
IOBUF PORT "sd_dq[38]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[39]" SITE "M18";
IOBUF PORT "sd_dq[39]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[40]" SITE "N16";
IOBUF PORT "sd_dq[40]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[41]" SITE "M17";
IOBUF PORT "sd_dq[41]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[42]" SITE "N18";
IOBUF PORT "sd_dq[42]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[43]" SITE "P17";
IOBUF PORT "sd_dq[43]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[44]" SITE "N17";
IOBUF PORT "sd_dq[44]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[45]" SITE "P16";
IOBUF PORT "sd_dq[45]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[46]" SITE "R16";
IOBUF PORT "sd_dq[46]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[47]" SITE "R17";
IOBUF PORT "sd_dq[47]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_clk[1]" SITE "T16";
IOBUF PORT "sd_clk[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[48]" SITE "N19";
IOBUF PORT "sd_dq[48]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[49]" SITE "N20";
IOBUF PORT "sd_dq[49]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[50]" SITE "P19";
IOBUF PORT "sd_dq[50]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[51]" SITE "P18";
IOBUF PORT "sd_dq[51]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[52]" SITE "P20";
IOBUF PORT "sd_dq[52]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[53]" SITE "R20";
IOBUF PORT "sd_dq[53]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[54]" SITE "T20";
IOBUF PORT "sd_dq[54]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[55]" SITE "U20";
IOBUF PORT "sd_dq[55]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[56]" SITE "T19";
IOBUF PORT "sd_dq[56]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[57]" SITE "R18";
IOBUF PORT "sd_dq[57]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[58]" SITE "U19";
IOBUF PORT "sd_dq[58]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[59]" SITE "T18";
IOBUF PORT "sd_dq[59]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[60]" SITE "U18";
IOBUF PORT "sd_dq[60]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[61]" SITE "U17";
IOBUF PORT "sd_dq[61]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[62]" SITE "U16";
IOBUF PORT "sd_dq[62]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[63]" SITE "T17";
IOBUF PORT "sd_dq[63]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM ADDRESS, COMMAND AND BYTE MASKS, BANK 6, CLK_MEM
LOCATE COMP "sd_a[0]" SITE "J3";
IOBUF PORT "sd_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[1]" SITE "K3";
IOBUF PORT "sd_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[2]" SITE "K2";
IOBUF PORT "sd_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[3]" SITE "J1";
IOBUF PORT "sd_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[4]" SITE "H1";
IOBUF PORT "sd_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[5]" SITE "K1";
IOBUF PORT "sd_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[6]" SITE "K4";
IOBUF PORT "sd_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[7]" SITE "K5";
IOBUF PORT "sd_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[8]" SITE "L4";
IOBUF PORT "sd_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[9]" SITE "L5";
IOBUF PORT "sd_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[10]" SITE "M5";
IOBUF PORT "sd_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[11]" SITE "M4";
IOBUF PORT "sd_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[12]" SITE "N5";
IOBUF PORT "sd_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_ba[0]" SITE "N4";
IOBUF PORT "sd_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_ba[1]" SITE "P5";
IOBUF PORT "sd_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_cs_n" SITE "N3";
IOBUF PORT "sd_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_ras_n" SITE "M3";
IOBUF PORT "sd_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_cas_n" SITE "L3";
IOBUF PORT "sd_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_we_n" SITE "L2";
IOBUF PORT "sd_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dqm[0]" SITE "N2";
IOBUF PORT "sd_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dqm[1]" SITE "M1";
IOBUF PORT "sd_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dqm[2]" SITE "L1";
IOBUF PORT "sd_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dqm[3]" SITE "N1";
IOBUF PORT "sd_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dqm[4]" SITE "P1";
IOBUF PORT "sd_dqm[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dqm[5]" SITE "P2";
IOBUF PORT "sd_dqm[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dqm[6]" SITE "P3";
IOBUF PORT "sd_dqm[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dqm[7]" SITE "P4";
IOBUF PORT "sd_dqm[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# USB FIFO, CONTROLS ON BANK 6 AND DATA ON BANK 8, CLK_USB
FREQUENCY PORT "usb_clk" 60 MHZ;
LOCATE COMP "usb_clk" SITE "G2";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rxf_n" SITE "F1";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_txe_n" SITE "H2";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_rd_n" SITE "G1";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_wr_n" SITE "J4";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_oe_n" SITE "J5";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[0]" SITE "W2";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[1]" SITE "V2";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[2]" SITE "Y2";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[3]" SITE "W1";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[4]" SITE "V1";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[5]" SITE "U1";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[6]" SITE "T1";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[7]" SITE "R1";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33;

# LVDS LINK, BANK 7, CLK_LINK
LOCATE COMP "lvds_data[0]" SITE "C4";
IOBUF PORT "lvds_data[0]" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[1]" SITE "E4";
IOBUF PORT "lvds_data[1]" IO_TYPE=LVDS;
LOCATE COMP "lvds_clk" SITE "F4";
IOBUF PORT "lvds_clk" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[2]" SITE "A2";
IOBUF PORT "lvds_data[2]" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[3]" SITE "C1";
IOBUF PORT "lvds_data[3]" IO_TYPE=LVDS;
