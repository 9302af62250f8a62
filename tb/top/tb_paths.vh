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

// Gray words at their synchronizers, each with its width, reader clock and
// reset, source and first stage. With TB_GRAY_SKEW the testbench gives
// every one of them a skew model (gray_skew.sv).
`ifdef TB_GRAY_SKEW
`define TB_SKEW(name, width, reader_clock, reader_reset, source_word, first_word) \
    gray_skew #(.WIDTH(width)) name ( \
        .clock (reader_clock), .reset (reader_reset), .source (source_word), \
        .first_stage (first_word), .strobe (), .value () \
    ); \
    always @(name.strobe) first_word <= name.value;

`define TB_SKEW_SYNC(name, width, sync) \
    `TB_SKEW(name, width, sync.clk, sync.rst, sync.d, sync.chain[width-1:0])

`define TB_SKEW_FIFO(name, fifo, k) \
    `TB_SKEW(name``_write_``k, 4, fifo.copy[k].read_pointer.clk, fifo.copy[k].read_pointer.rst, \
             fifo.copy[k].write_gray_pointer.value, fifo.copy[k].read_pointer.synchronizer.stages[3:0]) \
    `TB_SKEW(name``_read_``k, 4, fifo.copy[k].write_pointer.clk, fifo.copy[k].write_pointer.rst, \
             fifo.copy[k].read_gray_pointer.value, fifo.copy[k].write_pointer.synchronizer.stages[3:0])

`define TB_GRAY_CROSSINGS \
    `TB_SKEW_SYNC(skew_crc_count, 16, dut.movers.ingest.sync_crc) \
    `TB_SKEW_SYNC(skew_committed_0, 3, dut.link.staging.copy[0].sync_committed) \
    `TB_SKEW_SYNC(skew_committed_1, 3, dut.link.staging.copy[1].sync_committed) \
    `TB_SKEW_SYNC(skew_committed_2, 3, dut.link.staging.copy[2].sync_committed) \
    `TB_SKEW_SYNC(skew_released_0, 3, dut.link.staging.copy[0].sync_released) \
    `TB_SKEW_SYNC(skew_released_1, 3, dut.link.staging.copy[1].sync_released) \
    `TB_SKEW_SYNC(skew_released_2, 3, dut.link.staging.copy[2].sync_released) \
    `TB_SKEW_SYNC(skew_pass_written, LOG2N + 2, dut.movers.pass.read_buffer.sync_written) \
    `TB_SKEW_SYNC(skew_pass_fetched, LOG2N + 2, dut.movers.pass.read_buffer.sync_fetched) \
    `TB_SKEW_SYNC(skew_drain_written, 11, dut.movers.drain.read_buffer.sync_written) \
    `TB_SKEW_SYNC(skew_drain_fetched, 11, dut.movers.drain.read_buffer.sync_fetched) \
    `TB_SKEW_SYNC(skew_write_filled, LOG2N + 2, dut.movers.pass.write_buffer.sync_filled) \
    `TB_SKEW_SYNC(skew_write_fetched, LOG2N + 2, dut.movers.pass.write_buffer.sync_fetched) \
    `TB_SKEW_SYNC(skew_output_written, 2, dut.pass3.u_buffer.sync_written) \
    `TB_SKEW_SYNC(skew_output_requested, LOG2N + 2, dut.pass3.u_buffer.sync_requested) \
    `TB_SKEW_SYNC(skew_output_sent, 2, dut.pass3.u_buffer.sync_sent) \
    `TB_SKEW_FIFO(skew_ctrl_to_core, dut.ctrl_to_core.queue, 0) \
    `TB_SKEW_FIFO(skew_ctrl_to_core, dut.ctrl_to_core.queue, 1) \
    `TB_SKEW_FIFO(skew_ctrl_to_core, dut.ctrl_to_core.queue, 2) \
    `TB_SKEW_FIFO(skew_core_to_ctrl, dut.core_to_ctrl.queue, 0) \
    `TB_SKEW_FIFO(skew_core_to_ctrl, dut.core_to_ctrl.queue, 1) \
    `TB_SKEW_FIFO(skew_core_to_ctrl, dut.core_to_ctrl.queue, 2) \
    `TB_SKEW_FIFO(skew_core_to_sdram, dut.core_to_sdram.queue, 0) \
    `TB_SKEW_FIFO(skew_core_to_sdram, dut.core_to_sdram.queue, 1) \
    `TB_SKEW_FIFO(skew_core_to_sdram, dut.core_to_sdram.queue, 2) \
    `TB_SKEW_FIFO(skew_sdram_to_core, dut.sdram_to_core.queue, 0) \
    `TB_SKEW_FIFO(skew_sdram_to_core, dut.sdram_to_core.queue, 1) \
    `TB_SKEW_FIFO(skew_sdram_to_core, dut.sdram_to_core.queue, 2)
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
