// ---------------------------------------------------------------------------
// tb_paths.vh : hierarchical names the top-level testbench reaches
// ---------------------------------------------------------------------------

// Reset block (rst_domain) of each domain. A case forces the chains of its
// three synchronizers and watches its voted reset rst.
`define TB_RESET_LINK_IN   dut.reset_link_in
`define TB_RESET_SDRAM     dut.reset_sdram
`define TB_RESET_CORE      dut.reset_core
`define TB_RESET_LINK_OUT  dut.reset_link_out
`define TB_RESET_CTRL      dut.reset_ctrl

// Voted reset that the units of a domain leave last. The units of sdram and
// core take their resets through a local fanout, one cycle after rst.
`ifdef TB_STUB
`define TB_RELEASE_SDRAM   dut.reset_sdram.rst
`define TB_RELEASE_CORE    dut.reset_core.rst
`else
`define TB_RELEASE_SDRAM   dut.fanout_sdram_link.rst
`define TB_RELEASE_CORE    dut.fanout_core_glue.rst
`endif

// Slot state as STATUS.SLOT codes it (0 FREE ... 5 DRAIN), and a table load
// without the SPI port. Without them the testbench polls STATUS and loads
// the table over SPI.
`ifdef TB_HOOKS
`define TB_SLOT_STATE(s)        dut.slot_state[s]
`define TB_TABLE_BACKDOOR(path) dut.load_table(path)
`endif

// Beacon of the clock monitor (bit 3 of the free-running link_in counter)
// and the monitor's link_in reset request. The stub and the netlist have
// neither, and a case that needs them fails without them.
`ifdef TB_HOOKS
`ifndef TB_STUB
`ifndef TB_NETLIST
`define TB_LINK_BEACON          dut.beacon
`define TB_LINK_HOLD            dut.link_reset_request
`endif
`endif
`endif
