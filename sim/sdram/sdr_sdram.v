// ---------------------------------------------------------------------------
// sdr_sdram.v : x16 SDR SDRAM model with timing checks
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module sdr_sdram #(
    parameter integer ROWS           = 8192,
    parameter integer COLUMNS        = 1024,
    parameter integer STORE_BITS     = 16,
    parameter [15:0]  FILL           = 16'hxxxx,
    parameter real    T_AC           = 5.4,
    parameter real    T_OH           = 2.7,
    parameter real    T_LZ           = 1.0,
    parameter real    T_HZ           = 5.4,
    parameter real    T_DS           = 1.5,
    parameter real    T_DH           = 0.8,
    parameter real    T_IS           = 1.5,
    parameter real    T_IH           = 0.8,
    parameter real    T_CLOCK_PATH   = 3.747,
    parameter real    T_COMMAND_PATH = 4.024,
    parameter real    T_READ_PATH    = 1.945,
    parameter real    T_RCD          = 15.0,
    parameter real    T_RP           = 15.0,
    parameter real    T_RAS          = 42.0,
    parameter real    T_RAS_MAX      = 120000.0,
    parameter real    T_RC           = 60.0,
    parameter real    T_RRD          = 12.0,
    parameter real    T_RFC          = 66.0,
    parameter integer T_WR_CK        = 2,
    parameter integer T_MRD_CK       = 2,
    parameter real    T_INIT         = 100000.0,
    parameter integer INIT_REFRESHES = 2,
    parameter integer REFRESH_COUNT  = 8192,
    parameter real    REFRESH_PERIOD = 64.0e6,
    parameter integer FATAL          = 0
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [1:0]  dqm,
    // DQ is both watched for write data and sampled at the edge
    /* verilator lint_off SYNCASYNCNET */
    inout  wire [15:0] dq
    /* verilator lint_on SYNCASYNCNET */
);

    localparam integer STORE_SIZE = 1 << STORE_BITS;

    // Times are compared with a margin of 1 ps, so that an edge that lands
    // exactly on a limit after rounding still counts as meeting it.
    localparam real MARGIN = 0.001;

    localparam [2:0] CMD_NOP   = 3'd0,
                     CMD_ACT   = 3'd1,
                     CMD_READ  = 3'd2,
                     CMD_WRITE = 3'd3,
                     CMD_PRE   = 3'd4,
                     CMD_REF   = 3'd5,
                     CMD_LMR   = 3'd6,
                     CMD_BST   = 3'd7;

    // =======================================================================
    // State
    // =======================================================================
    integer errors;
    integer refreshes;

    integer cycle;
    reg     cke_prev;
    real    now;
    real    first_edge;

    // mode register
    reg        mode_set;
    reg [2:0]  cas_latency;
    integer    burst_length;
    reg        full_page;
    reg        interleaved;
    reg        single_write;
    integer    init_refreshes;
    integer    lmr_cycle;

    // banks
    reg        active     [0:3];
    reg [12:0] open_row   [0:3];
    real       act_time   [0:3];
    real       ready_time [0:3];
    reg        ap_pending [0:3];
    integer    ap_cycle   [0:3];
    integer    write_cycle[0:3];
    reg        ras_reported [0:3];
    real       last_act_any;
    real       last_ref;

    // burst in progress
    reg        burst_on;
    reg        burst_write;
    reg [1:0]  burst_bank;
    reg [9:0]  burst_start;
    integer    burst_index;
    integer    burst_words;
    reg        burst_ap;
    reg        bus_reported;

    // read data, slot k is sampled by the controller k edges from now
    reg        pipe_valid [0:4];
    reg [15:0] pipe_data  [0:4];
    reg [1:0]  pipe_mask  [0:4];

    // driven word
    reg [15:0] dq_out;
    reg [1:0]  dq_oe;
    reg        driving;
    reg [15:0] driven_data;
    reg [1:0]  driven_mask;
    real       release_time;

    // refresh history
    real       refresh_time [0:REFRESH_COUNT-1];
    integer    refresh_head;

    // sparse store
    reg        store_used [0:STORE_SIZE-1];
    reg [24:0] store_key  [0:STORE_SIZE-1];
    reg [15:0] store_data [0:STORE_SIZE-1];
    integer    store_count;

    assign dq[7:0]  = dq_oe[0] ? dq_out[7:0]  : 8'bzzzzzzzz;
    assign dq[15:8] = dq_oe[1] ? dq_out[15:8] : 8'bzzzzzzzz;

    // =======================================================================
    // Paths between the controller's pin registers and the device
    // =======================================================================
    // The ports sit at the controller's pin registers. The clock, command,
    // mask and write data reach the device T_CLOCK_PATH and T_COMMAND_PATH
    // later (output cell, buffer and board), and read data reach the input
    // register T_READ_PATH after the device drives them. The delays are
    // transport delays, so a path longer than a clock phase keeps its edges.
    // device_clk starts low and only follows clk
    /* verilator lint_off PROCASSINIT */
    reg        device_clk = 1'b0;
    /* verilator lint_on PROCASSINIT */
    reg        device_cke;
    reg        device_cs_n;
    reg        device_ras_n;
    reg        device_cas_n;
    reg        device_we_n;
    reg [1:0]  device_ba;
    reg [12:0] device_a;
    reg [1:0]  device_dqm;
    reg [15:0] device_dq;

    always @(clk)
        device_clk <= #(T_CLOCK_PATH) clk;

    // Each signal of an event list costs the simulator a trigger, so the
    // command pins are watched as one vector
    wire [21:0] pin_command    = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
    wire [21:0] device_command = {device_cke, device_cs_n, device_ras_n, device_cas_n, device_we_n, device_ba,
                                  device_a, device_dqm};

    // A pin that keeps its level from time 0 may raise no event, and would
    // stay unknown at the device, so the copy is also started once 1 ps in.
    reg         kick;
    wire [22:0] pin_watch = {kick, pin_command};

    initial begin
        kick = 1'b0;
        #(MARGIN) kick = 1'b1;
    end

    always @(pin_watch)
        {device_cke, device_cs_n, device_ras_n, device_cas_n, device_we_n, device_ba, device_a, device_dqm}
            <= #(T_COMMAND_PATH) pin_command;

    always @(dq)
        device_dq <= #(T_COMMAND_PATH) dq;

    // Setup and hold of the command and the write data at the device. Write
    // data are checked only around the edges that store them.
    real last_edge;
    real last_command_change;
    real last_data_change;
    real last_write_edge;

    initial begin
        last_edge           = -1.0e9;
        last_command_change = -1.0e9;
        last_data_change    = -1.0e9;
        last_write_edge     = -1.0e9;
    end

    always @(device_command) begin
        last_command_change = $realtime;
        if ($realtime - last_edge < T_IH - MARGIN)
            violation("command or address changed inside tIH");
    end

    always @(device_dq) begin
        last_data_change = $realtime;
        if ($realtime - last_write_edge < T_DH - MARGIN)
            violation("write data changed inside tDH");
    end

    integer i;
    initial begin
        errors         = 0;
        refreshes      = 0;
        cycle          = 0;
        cke_prev       = 1'b0;
        mode_set       = 1'b0;
        cas_latency    = 3'd3;
        burst_length   = 1;
        full_page      = 1'b0;
        interleaved    = 1'b0;
        single_write   = 1'b0;
        init_refreshes = 0;
        lmr_cycle      = -1000;
        burst_on       = 1'b0;
        bus_reported   = 1'b0;
        dq_out         = 16'hxxxx;
        dq_oe          = 2'b00;
        driving        = 1'b0;
        refresh_head   = 0;
        store_count    = 0;
        for (i = 0; i < 4; i = i + 1) begin
            active[i]       = 1'b0;
            open_row[i]     = 13'd0;
            act_time[i]     = -1.0e9;
            ready_time[i]   = 0.0;
            ap_pending[i]   = 1'b0;
            ap_cycle[i]     = 0;
            write_cycle[i]  = -1000;
            ras_reported[i] = 1'b0;
        end
        last_act_any = -1.0e9;
        last_ref     = -1.0e9;
        release_time = -1.0e9;
        for (i = 0; i <= 4; i = i + 1) begin
            pipe_valid[i] = 1'b0;
            pipe_data[i]  = 16'h0000;
            pipe_mask[i]  = 2'b00;
        end
        for (i = 0; i < STORE_SIZE; i = i + 1)
            store_used[i] = 1'b0;
    end

    // =======================================================================
    // Errors
    // =======================================================================
    task violation;
        input [8*72-1:0] text;
        begin
            $display("%t %m: error: %0s", $realtime, text);
            errors = errors + 1;
            if (FATAL != 0)
                $fatal(1, "sdr_sdram: stopping at the first violation");
        end
    endtask

    task bank_violation;
        input [8*72-1:0] text;
        input [1:0]      bank;
        begin
            $display("%t %m: error: %0s, bank %0d", $realtime, text, bank);
            errors = errors + 1;
            if (FATAL != 0)
                $fatal(1, "sdr_sdram: stopping at the first violation");
        end
    endtask

    // =======================================================================
    // Sparse store, open addressing on {bank, row, column}
    // =======================================================================
    function [STORE_BITS-1:0] slot_of;
        input [24:0]           key;
        // the low product bits are the weak half of a multiplicative hash
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [31:0]           product;
        /* verilator lint_on UNUSEDSIGNAL */
        reg   [STORE_BITS-1:0] probe;
        reg                    found;
        begin
            product = {7'd0, key} * 32'd2654435761;
            probe   = product[31 -: STORE_BITS];
            found   = 1'b0;
            while (!found) begin
                if (!store_used[probe] || store_key[probe] == key)
                    found = 1'b1;
                else
                    probe = probe + 1'b1;
            end
            slot_of = probe;
        end
    endfunction

    function [15:0] load_word;
        input [1:0]  bank;
        input [12:0] row;
        input [9:0]  column;
        reg   [STORE_BITS-1:0] slot;
        begin
            slot = slot_of({bank, row, column});
            if (store_used[slot])
                load_word = store_data[slot];
            else
                load_word = FILL;
        end
    endfunction

    task store_word;
        input [1:0]  bank;
        input [12:0] row;
        input [9:0]  column;
        input [15:0] data;
        input [1:0]  mask;
        reg   [STORE_BITS-1:0] slot;
        reg   [15:0] old;
        begin
            slot = slot_of({bank, row, column});
            if (!store_used[slot]) begin
                if (store_count == STORE_SIZE - 1) begin
                    $display("%t %m: store of %0d words is full, raise STORE_BITS", $realtime,
                             STORE_SIZE);
                    $fatal(1, "sdr_sdram: store full");
                end
                store_used[slot] = 1'b1;
                store_key[slot]  = {bank, row, column};
                store_data[slot] = FILL;
                store_count      = store_count + 1;
            end
            old = store_data[slot];
            store_data[slot] = {mask[1] ? old[15:8] : data[15:8], mask[0] ? old[7:0] : data[7:0]};
        end
    endtask

    // =======================================================================
    // Bursts
    // =======================================================================
    function [9:0] burst_column;
        input [9:0] start;
        input integer index;
        integer     span;
        integer     base;
        /* verilator lint_off UNUSEDSIGNAL */
        reg [31:0]  column;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            base = 0;
            base[9:0] = start;
            if (full_page)
                column = (base + index) % COLUMNS;
            else begin
                span = (burst_write && single_write) ? 1 : burst_length;
                if (interleaved)
                    column = (base & ~(span - 1)) | ((base ^ index) & (span - 1));
                else
                    column = (base & ~(span - 1)) | ((base + index) & (span - 1));
            end
            burst_column = column[9:0];
        end
    endfunction

    task auto_precharge;
        input [1:0] bank;
        begin
            ap_pending[bank] = 1'b0;
            if (now - act_time[bank] < T_RAS - MARGIN)
                bank_violation("tRAS violated by auto precharge", bank);
            active[bank]       = 1'b0;
            ready_time[bank]   = now + T_RP;
            ras_reported[bank] = 1'b0;
        end
    endtask

    // A read burst with auto precharge closes its row on the edge after its
    // last column, a write burst T_WR_CK edges after its last data.
    task end_burst;
        input interrupted;
        begin
            if (burst_ap) begin
                ap_pending[burst_bank] = 1'b1;
                if (burst_write)
                    ap_cycle[burst_bank] = cycle - (interrupted ? 1 : 0) + T_WR_CK;
                else
                    ap_cycle[burst_bank] = interrupted ? cycle : cycle + 1;
                if (ap_cycle[burst_bank] <= cycle)
                    auto_precharge(burst_bank);
            end
            burst_on = 1'b0;
        end
    endtask

    task burst_step;
        reg [9:0] column;
        begin
            column = burst_column(burst_start, burst_index);
            if (burst_write) begin
                if (!bus_reported && now - last_data_change < T_DS - MARGIN)
                    violation("write data changed inside tDS");
                last_write_edge = now;
                store_word(burst_bank, open_row[burst_bank], column, device_dq, device_dqm);
                write_cycle[burst_bank] = cycle;
            end else begin
                pipe_valid[cas_latency] = 1'b1;
                pipe_data[cas_latency]  = load_word(burst_bank, open_row[burst_bank], column);
                pipe_mask[cas_latency]  = 2'b00;
            end
            burst_index = burst_index + 1;
            if (burst_index == burst_words)
                end_burst(1'b0);
        end
    endtask

    // =======================================================================
    // Precharge
    // =======================================================================
    task start_precharge;
        input [1:0] bank;
        begin
            if (now - act_time[bank] < T_RAS - MARGIN)
                bank_violation("tRAS violated, precharge too soon after ACTIVE", bank);
            active[bank]       = 1'b0;
            ready_time[bank]   = now + T_RP;
            ras_reported[bank] = 1'b0;
        end
    endtask

    function all_idle;
        input real at;
        integer k;
        begin
            all_idle = 1'b1;
            for (k = 0; k < 4; k = k + 1)
                if (active[k] || ap_pending[k] || at < ready_time[k] - MARGIN)
                    all_idle = 1'b0;
        end
    endfunction

    // =======================================================================
    // Clock edge
    // =======================================================================
    reg [2:0]  command;
    reg        command_known;
    integer    k;
    reg        interrupt;
    reg        read_due;
    reg        contention;
    reg [1:0]  bank;

    // The model updates its state in program order within one edge, as a
    // behavioral description, so blocking assignments are intended here.
    /* verilator lint_off BLKSEQ */
    always @(posedge device_clk) begin
        now   = $realtime;
        cycle = cycle + 1;
        if (now - last_command_change < T_IS - MARGIN)
            violation("command or address changed inside tIS");
        last_edge = now;
        bus_reported = 1'b0;

        // power-up wait starts at the first clock edge
        if (cycle == 1) begin
            first_edge = now;
            for (k = 0; k < REFRESH_COUNT; k = k + 1)
                refresh_time[k] = now;
        end

        // word sampled at this edge must be ours alone
        contention = driving && ((dq[7:0] !== driven_data[7:0] && !driven_mask[0])
                                 || (dq[15:8] !== driven_data[15:8] && !driven_mask[1]));

        // refresh and tRAS limits
        // A shortfall is reported once, and the window then starts again.
        if (now - refresh_time[refresh_head] > REFRESH_PERIOD + MARGIN) begin
            violation("fewer refreshes than REFRESH_COUNT within REFRESH_PERIOD");
            for (k = 0; k < REFRESH_COUNT; k = k + 1)
                refresh_time[k] = now;
        end
        for (k = 0; k < 4; k = k + 1)
            if (active[k] && !ras_reported[k] && now - act_time[k] > T_RAS_MAX + MARGIN) begin
                bank_violation("row open longer than tRAS maximum", k[1:0]);
                ras_reported[k] = 1'b1;
            end

        // auto precharges falling due
        for (k = 0; k < 4; k = k + 1)
            if (ap_pending[k] && ap_cycle[k] == cycle)
                auto_precharge(k[1:0]);

        if (cke_prev) begin

            // decode
            command_known = 1'b1;
            if (device_cs_n === 1'b1)
                command = CMD_NOP;
            else if (device_cs_n !== 1'b0 || ^{device_ras_n, device_cas_n, device_we_n} === 1'bx) begin
                command       = CMD_NOP;
                command_known = 1'b0;
            end else
                case ({device_ras_n, device_cas_n, device_we_n})
                    3'b111: command = CMD_NOP;
                    3'b011: command = CMD_ACT;
                    3'b101: command = CMD_READ;
                    3'b100: command = CMD_WRITE;
                    3'b010: command = CMD_PRE;
                    3'b001: command = CMD_REF;
                    3'b000: command = CMD_LMR;
                    default: command = CMD_BST;
                endcase
            if (!command_known)
                violation("unknown level on CS#, RAS#, CAS# or WE#");

            // a WRITE on this edge is reported by its own bus checks
            if (contention && command != CMD_WRITE)
                violation("DQ does not hold the read word, bus contention");
            if (command != CMD_NOP && command != CMD_BST && ^{device_ba, device_a} === 1'bx)
                violation("unknown level on BA or A with a command");
            bank = device_ba;

            if (command != CMD_NOP && now - first_edge < T_INIT - MARGIN)
                violation("command before the power-up wait has passed");

            // a new column command, a burst stop or a precharge of the
            // burst's bank ends the burst before this edge's word
            interrupt = burst_on && (command == CMD_READ || command == CMD_WRITE
                                     || command == CMD_BST
                                     || (command == CMD_PRE && (device_a[10] || bank == burst_bank)));
            if (interrupt)
                end_burst(1'b1);

            // read pipeline
            for (k = 0; k < 4; k = k + 1) begin
                pipe_valid[k] = pipe_valid[k + 1];
                pipe_data[k]  = pipe_data[k + 1];
                pipe_mask[k]  = pipe_mask[k + 1];
            end
            pipe_valid[4] = 1'b0;

            if (burst_on)
                burst_step;

            case (command)
                CMD_ACT: begin
                    if (!mode_set || init_refreshes < INIT_REFRESHES)
                        violation("ACTIVE before the mode load and power-up refreshes");
                    if (ap_pending[bank])
                        bank_violation("ACTIVE to a bank in auto precharge", bank);
                    else if (active[bank])
                        bank_violation("ACTIVE to a bank with an open row", bank);
                    else if (now < ready_time[bank] - MARGIN)
                        bank_violation("tRP violated", bank);
                    if (now - act_time[bank] < T_RC - MARGIN)
                        bank_violation("tRC violated", bank);
                    if (now - last_act_any < T_RRD - MARGIN)
                        violation("tRRD violated");
                    if (now - last_ref < T_RFC - MARGIN)
                        violation("tRFC violated by ACTIVE");
                    if (cycle - lmr_cycle < T_MRD_CK)
                        violation("tMRD violated by ACTIVE");
                    if ({19'd0, a} >= ROWS)
                        bank_violation("row address beyond the ROWS parameter", bank);
                    // an ACTIVE to a bank in use is reported and not applied
                    if (!active[bank] && !ap_pending[bank]) begin
                        active[bank]   = 1'b1;
                        open_row[bank] = device_a;
                        act_time[bank] = now;
                    end
                    last_act_any = now;
                end

                CMD_READ, CMD_WRITE: begin
                    if (!mode_set)
                        violation("READ or WRITE before the mode register was loaded");
                    if (ap_pending[bank])
                        bank_violation("READ or WRITE to a bank in auto precharge", bank);
                    else if (!active[bank])
                        bank_violation("READ or WRITE to a bank without an open row", bank);
                    else if (now - act_time[bank] < T_RCD - MARGIN)
                        bank_violation("tRCD violated", bank);
                    if ({22'd0, device_a[9:0]} >= COLUMNS)
                        bank_violation("column address beyond the COLUMNS parameter", bank);
                    if (command == CMD_WRITE) begin
                        read_due = 1'b0;
                        for (k = 0; k <= 4; k = k + 1)
                            if (pipe_valid[k] && pipe_mask[k] != 2'b11)
                                read_due = 1'b1;
                        // The read word echoes into the write data through the
                        // read and command paths, so the tDS check of this word
                        // is skipped to report the fault once.
                        bus_reported = read_due || release_time > now - T_DS + MARGIN;
                        if (read_due)
                            violation("WRITE while read data is still due on DQ");
                        else if (release_time > now - T_DS + MARGIN)
                            violation("WRITE data set up before DQ was released (tHZ)");
                    end
                    if (device_a[10] && full_page)
                        violation("auto precharge with a full-page burst");
                    burst_on    = 1'b1;
                    burst_write = command == CMD_WRITE;
                    burst_bank  = bank;
                    burst_start = device_a[9:0];
                    burst_index = 0;
                    burst_ap    = device_a[10];
                    if (full_page)
                        burst_words = COLUMNS;
                    else if (burst_write && single_write)
                        burst_words = 1;
                    else
                        burst_words = burst_length;
                    if (active[bank] && !ap_pending[bank])
                        burst_step;
                    else
                        burst_on = 1'b0;
                end

                CMD_PRE: begin
                    for (k = 0; k < 4; k = k + 1)
                        if (device_a[10] || k[1:0] == bank) begin
                            if (ap_pending[k])
                                bank_violation("PRECHARGE to a bank in auto precharge", k[1:0]);
                            else if (active[k]) begin
                                if (cycle - write_cycle[k] < T_WR_CK)
                                    bank_violation("tWR violated", k[1:0]);
                                start_precharge(k[1:0]);
                            end
                        end
                end

                CMD_REF: begin
                    if (!device_cke)
                        violation("self refresh is not modelled");
                    if (!all_idle(now))
                        violation("AUTO REFRESH with a bank not idle");
                    if (now - last_act_any < T_RC - MARGIN)
                        violation("tRC violated, AUTO REFRESH too soon after ACTIVE");
                    if (now - last_ref < T_RFC - MARGIN)
                        violation("tRFC violated by AUTO REFRESH");
                    if (cycle - lmr_cycle < T_MRD_CK)
                        violation("tMRD violated by AUTO REFRESH");
                    last_ref = now;
                    refreshes = refreshes + 1;
                    init_refreshes = init_refreshes + 1;
                    refresh_time[refresh_head] = now;
                    refresh_head = (refresh_head + 1) % REFRESH_COUNT;
                end

                CMD_LMR: begin
                    if (!all_idle(now))
                        violation("LOAD MODE REGISTER while banks are active");
                    if (now - last_ref < T_RFC - MARGIN)
                        violation("tRFC violated by LOAD MODE REGISTER");
                    if (cycle - lmr_cycle < T_MRD_CK)
                        violation("tMRD violated by LOAD MODE REGISTER");
                    if (device_a[6:4] != 3'd2 && device_a[6:4] != 3'd3)
                        violation("mode register CAS latency other than 2 or 3");
                    if (device_a[8:7] != 2'b00 || device_a[12:10] != 3'b000)
                        violation("mode register reserved bits set");
                    if ((device_a[2:0] > 3'd3 && device_a[2:0] != 3'd7) || (device_a[2:0] == 3'd7 && device_a[3]))
                        violation("mode register burst length reserved");
                    // The refresh window starts when the device is set up,
                    // because it holds no data before
                    if (!mode_set)
                        for (k = 0; k < REFRESH_COUNT; k = k + 1)
                            refresh_time[k] = now;
                    mode_set     = 1'b1;
                    cas_latency  = device_a[6:4];
                    full_page    = device_a[2:0] == 3'd7;
                    burst_length = 1 << device_a[1:0];
                    interleaved  = device_a[3];
                    single_write = device_a[9];
                    lmr_cycle    = cycle;
                end

                default: ;
            endcase

            // DQM masks the read word two edges on
            pipe_mask[2] = pipe_mask[2] | device_dqm;

            // word for the next edge, valid tAC after this one. The delays are
            // parameters above zero.
            /* verilator lint_off ZERODLY */
            if (pipe_valid[1] && pipe_mask[1] != 2'b11) begin
                dq_oe  <= #((driving ? T_OH : T_LZ) + T_READ_PATH) ~pipe_mask[1];
                dq_out <= #((driving ? T_OH : T_LZ) + T_READ_PATH) 16'hxxxx;
                dq_out <= #(T_AC + T_READ_PATH) pipe_data[1];
                driving      = 1'b1;
                driven_data  = pipe_data[1];
                driven_mask  = pipe_mask[1];
                release_time = 1.0e18;
            end else begin
                if (driving) begin
                    dq_out <= #(T_OH + T_READ_PATH) 16'hxxxx;
                    dq_oe  <= #(T_HZ + T_READ_PATH) 2'b00;
                    release_time = now + T_HZ;
                end
                driving = 1'b0;
            end
            /* verilator lint_on ZERODLY */
        end

        cke_prev = device_cke;
    end
    /* verilator lint_on BLKSEQ */

endmodule
