# ---------------------------------------------------------------------------
# attribute.lpf : misspelt SLEWRATE attribute
# ---------------------------------------------------------------------------
# expect: lpf syntax

# ---------------------------------------------------------------------------
# Device
# ---------------------------------------------------------------------------
# nextpnr ignores BANK lines and sets each VCCIO from the I/O types alone, so
# tools/pincheck.py holds every I/O type to these voltages.
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;
BANK 8 VCCIO 3.3 V;

# The master SPI port stays with the configuration flash (CSSPIN, MOSI, MISO)
# for the reload after a configuration upset.
SYSCONFIG MASTER_SPI_PORT=ENABLE CONFIG_IOVOLTAGE=3.3;

# ---------------------------------------------------------------------------
# clk_osc and ctrl domain, bank 7
# ---------------------------------------------------------------------------
# The sdram, core, link_out and ctrl clocks come from the two PLLs, and
# nextpnr derives their constraints from the PLL settings.
FREQUENCY PORT "clk_osc" 25 MHZ;

LOCATE COMP "clk_osc"  SITE "K4";
LOCATE COMP "rst_n"    SITE "N5";
LOCATE COMP "spi_sck"  SITE "K5";
LOCATE COMP "spi_cs_n" SITE "J4";
LOCATE COMP "spi_mosi" SITE "M6";
LOCATE COMP "spi_miso" SITE "M4";
LOCATE COMP "irq"      SITE "J6";
LOCATE COMP "fault"    SITE "K6";

IOBUF PORT "clk_osc"  IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rst_n"    IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "spi_sck"  IO_TYPE=LVCMOS25 PULLMODE=DOWN;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "irq"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "fault"    IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# ---------------------------------------------------------------------------
# link_in, bank 6
# ---------------------------------------------------------------------------
# lin_clk sits on PCLKT6_1, the pin with a dedicated path to ECLKSYNCB.
FREQUENCY PORT "lin_clk" 200 MHZ;

LOCATE COMP "lin_clk"     SITE "H3";
LOCATE COMP "lin_frame"   SITE "K2";
LOCATE COMP "lin_data[0]" SITE "L2";
LOCATE COMP "lin_data[1]" SITE "N1";
LOCATE COMP "lin_data[2]" SITE "P4";
LOCATE COMP "lin_data[3]" SITE "R4";

IOBUF PORT "lin_clk"     IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lin_frame"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lin_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lin_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lin_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lin_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

# ---------------------------------------------------------------------------
# link_out, bank 2
# ---------------------------------------------------------------------------
LOCATE COMP "lout_data[0]" SITE "C25";
LOCATE COMP "lout_data[1]" SITE "D23";
LOCATE COMP "lout_clk"     SITE "D25";
LOCATE COMP "lout_frame"   SITE "F25";
LOCATE COMP "lout_data[2]" SITE "F22";
LOCATE COMP "lout_data[3]" SITE "J21";

IOBUF PORT "lout_data[0]" IO_TYPE=LVDS;
IOBUF PORT "lout_data[1]" IO_TYPE=LVDS;
IOBUF PORT "lout_clk"     IO_TYPE=LVDS;
IOBUF PORT "lout_frame"   IO_TYPE=LVDS;
IOBUF PORT "lout_data[2]" IO_TYPE=LVDS;
IOBUF PORT "lout_data[3]" IO_TYPE=LVDS;

# ---------------------------------------------------------------------------
# sdram, clocks and shared command and address, bank 1
# ---------------------------------------------------------------------------
# The command and address pins carry four device loads, the clocks two.
LOCATE COMP "sd_clk_a"  SITE "E13";
LOCATE COMP "sd_cke"    SITE "E14";
LOCATE COMP "sd_cs_n"   SITE "D13";
LOCATE COMP "sd_ras_n"  SITE "D14";
LOCATE COMP "sd_cas_n"  SITE "C13";
LOCATE COMP "sd_we_n"   SITE "C14";
LOCATE COMP "sd_ba[0]"  SITE "B13";
LOCATE COMP "sd_ba[1]"  SITE "B14";
LOCATE COMP "sd_a[0]"   SITE "A14";
LOCATE COMP "sd_a[1]"   SITE "A15";
LOCATE COMP "sd_a[2]"   SITE "D16";
LOCATE COMP "sd_a[3]"   SITE "E16";
LOCATE COMP "sd_a[4]"   SITE "B16";
LOCATE COMP "sd_a[5]"   SITE "C16";
LOCATE COMP "sd_a[6]"   SITE "A16";
LOCATE COMP "sd_a[7]"   SITE "A17";
LOCATE COMP "sd_a[8]"   SITE "B17";
LOCATE COMP "sd_a[9]"   SITE "C17";
LOCATE COMP "sd_a[10]"  SITE "D17";
LOCATE COMP "sd_a[11]"  SITE "E17";
LOCATE COMP "sd_a[12]"  SITE "C18";
LOCATE COMP "sd_clk_b"  SITE "C21";

IOBUF PORT "sd_clk_a"  IO_TYPE=LVCMOS33 DRIVE=12 SLEWRATE=FAST;
IOBUF PORT "sd_cke"    IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_cs_n"   IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_ras_n"  IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_cas_n"  IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_we_n"   IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_ba[0]"  IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_ba[1]"  IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_a[0]"   IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_a[1]"   IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_a[2]"   IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_a[3]"   IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_a[4]"   IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_a[5]"   IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_a[6]"   IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_a[7]"   IO_TYPE=LVCMOS33 DRIVE=16 SLEWRAT=FAST;
IOBUF PORT "sd_a[8]"   IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_a[9]"   IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_a[10]"  IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_a[11]"  IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_a[12]"  IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST;
IOBUF PORT "sd_clk_b"  IO_TYPE=LVCMOS33 DRIVE=12 SLEWRATE=FAST;

# ---------------------------------------------------------------------------
# sdram, channel A data, bank 0
# ---------------------------------------------------------------------------
LOCATE COMP "sd_dq_a[0]"  SITE "A2";
LOCATE COMP "sd_dq_a[1]"  SITE "A3";
LOCATE COMP "sd_dq_a[2]"  SITE "B4";
LOCATE COMP "sd_dq_a[3]"  SITE "A4";
LOCATE COMP "sd_dq_a[4]"  SITE "D5";
LOCATE COMP "sd_dq_a[5]"  SITE "C5";
LOCATE COMP "sd_dq_a[6]"  SITE "E6";
LOCATE COMP "sd_dq_a[7]"  SITE "D6";
LOCATE COMP "sd_dq_a[8]"  SITE "C6";
LOCATE COMP "sd_dq_a[9]"  SITE "B6";
LOCATE COMP "sd_dq_a[10]" SITE "A5";
LOCATE COMP "sd_dq_a[11]" SITE "A6";
LOCATE COMP "sd_dq_a[12]" SITE "A8";
LOCATE COMP "sd_dq_a[13]" SITE "A9";
LOCATE COMP "sd_dq_a[14]" SITE "B8";
LOCATE COMP "sd_dq_a[15]" SITE "C8";
LOCATE COMP "sd_dq_a[16]" SITE "E8";
LOCATE COMP "sd_dq_a[17]" SITE "D8";
LOCATE COMP "sd_dq_a[18]" SITE "D9";
LOCATE COMP "sd_dq_a[19]" SITE "C9";
LOCATE COMP "sd_dq_a[20]" SITE "E10";
LOCATE COMP "sd_dq_a[21]" SITE "D10";
LOCATE COMP "sd_dq_a[22]" SITE "C10";
LOCATE COMP "sd_dq_a[23]" SITE "B10";
LOCATE COMP "sd_dq_a[24]" SITE "A10";
LOCATE COMP "sd_dq_a[25]" SITE "A11";
LOCATE COMP "sd_dq_a[26]" SITE "C11";
LOCATE COMP "sd_dq_a[27]" SITE "B11";
LOCATE COMP "sd_dq_a[28]" SITE "E11";
LOCATE COMP "sd_dq_a[29]" SITE "D11";
LOCATE COMP "sd_dq_a[30]" SITE "A12";
LOCATE COMP "sd_dq_a[31]" SITE "A13";

IOBUF PORT "sd_dq_a[0]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[1]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[2]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[3]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[4]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[5]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[6]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[7]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[8]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[9]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_a[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# ---------------------------------------------------------------------------
# sdram, channel B data, banks 8, 4 and 1
# ---------------------------------------------------------------------------
# Bank 8 pins AD2, AE2 and AA2 are left to the configuration flash. The other
# bank 8 pins may toggle during configuration, which is harmless because the
# SDRAM drives DQ only after a read command.
LOCATE COMP "sd_dq_b[0]"  SITE "AA1";
LOCATE COMP "sd_dq_b[1]"  SITE "AB1";
LOCATE COMP "sd_dq_b[2]"  SITE "AC1";
LOCATE COMP "sd_dq_b[3]"  SITE "AD1";
LOCATE COMP "sd_dq_b[4]"  SITE "AE1";
LOCATE COMP "sd_dq_b[5]"  SITE "AF2";
LOCATE COMP "sd_dq_b[6]"  SITE "AB2";
LOCATE COMP "sd_dq_b[7]"  SITE "AC2";
LOCATE COMP "sd_dq_b[8]"  SITE "AB3";
LOCATE COMP "sd_dq_b[9]"  SITE "B21";
LOCATE COMP "sd_dq_b[10]" SITE "AA22";
LOCATE COMP "sd_dq_b[11]" SITE "AA23";
LOCATE COMP "sd_dq_b[12]" SITE "AB24";
LOCATE COMP "sd_dq_b[13]" SITE "AA24";
LOCATE COMP "sd_dq_b[14]" SITE "AB25";
LOCATE COMP "sd_dq_b[15]" SITE "AA25";
LOCATE COMP "sd_dq_b[16]" SITE "AE25";
LOCATE COMP "sd_dq_b[17]" SITE "AD25";
LOCATE COMP "sd_dq_b[18]" SITE "AF25";
LOCATE COMP "sd_dq_b[19]" SITE "AE26";
LOCATE COMP "sd_dq_b[20]" SITE "AD26";
LOCATE COMP "sd_dq_b[21]" SITE "AC26";
LOCATE COMP "sd_dq_b[22]" SITE "AB26";
LOCATE COMP "sd_dq_b[23]" SITE "AA26";
LOCATE COMP "sd_dq_b[24]" SITE "D21";
LOCATE COMP "sd_dq_b[25]" SITE "E21";
LOCATE COMP "sd_dq_b[26]" SITE "C22";
LOCATE COMP "sd_dq_b[27]" SITE "D22";
LOCATE COMP "sd_dq_b[28]" SITE "A23";
LOCATE COMP "sd_dq_b[29]" SITE "B23";
LOCATE COMP "sd_dq_b[30]" SITE "A24";
LOCATE COMP "sd_dq_b[31]" SITE "A25";

IOBUF PORT "sd_dq_b[0]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[1]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[2]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[3]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[4]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[5]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[6]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[7]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[8]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[9]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq_b[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
