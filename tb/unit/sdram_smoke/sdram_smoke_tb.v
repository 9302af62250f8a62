// ---------------------------------------------------------------------------
// sdram_smoke_tb.v : SDRAM controller smoke test with device models
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module sdram_smoke_tb;

    parameter LOG2N            = 8;
    parameter READ_LATENCY     = 11;
    parameter REFRESH_INTERVAL = 976;
    parameter T_RFC            = 9;
    parameter FORWARD_PHASE_A  = 3.333;
    parameter FORWARD_PHASE_B  = 3.333;
    parameter CLOCK_B_DELAY    = 1.0;
    parameter CREDITS          = 8;
    parameter FULL             = 1;

    localparam N          = 1 << LOG2N;
    localparam PAIRS      = N / 2;
    localparam LIST       = 2 * N;
    localparam ROW_BITS   = (2 * LOG2N - 13) > 0 ? 2 * LOG2N - 13 : 1;
    localparam [12:0] MODE_WORD = 13'h0030;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    // The forwarded clocks run FORWARD_PHASE after clk, as the PLL's
    // CLKOS2 and CLKOS3 do
    reg clk           = 1'b0;
    reg clk_forward_a = 1'b0;
    reg clk_forward_b = 1'b0;
    reg rst           = 1'b1;

    always #4.0 clk = ~clk;

    initial begin
        #(FORWARD_PHASE_A);
        forever #4.0 clk_forward_a = ~clk_forward_a;
    end

    initial begin
        #(FORWARD_PHASE_B);
        forever #4.0 clk_forward_b = ~clk_forward_b;
    end

    // =======================================================================
    // Controller
    // =======================================================================
    reg  [3:0]        request;
    wire [11:0]       accept_copies;
    reg  [1:0]        walk_slot  [0:3];
    reg  [3:0]        walk_range;
    reg  [LOG2N-1:0]  walk_index [0:3];
    reg  [3:0]        flush;
    wire [11:0]       idle_copies;
    wire [11:0]       done_copies;
    reg  [1:0]        push;
    reg  [65:0]       ingest_word;
    reg  [65:0]       pass_write_word;
    wire [5:0]        credit_copies;
    wire [1:0]        word_error;
    reg  [1:0]        read_credit;
    wire [63:0]       drain_data;
    wire [63:0]       pass_read_data;
    wire [5:0]        valid_copies;

    // The client side votes the copies as the movers do
    function [3:0] vote4;
        input [11:0] copies;
        begin
            vote4 = (copies[3:0] & copies[7:4]) | (copies[7:4] & copies[11:8]) | (copies[3:0] & copies[11:8]);
        end
    endfunction

    function [1:0] vote2;
        input [5:0] copies;
        begin
            vote2 = (copies[1:0] & copies[3:2]) | (copies[3:2] & copies[5:4]) | (copies[1:0] & copies[5:4]);
        end
    endfunction

    wire [3:0] accept       = vote4(accept_copies);
    wire [3:0] idle         = vote4(idle_copies);
    wire [3:0] done         = vote4(done_copies);
    wire [1:0] write_credit = vote2(credit_copies);
    wire [1:0] read_valid   = vote2(valid_copies);

    wire        sd_clk_a;
    wire        sd_clk_b;
    wire        sd_clk_unused_a;
    wire        sd_clk_unused_b;
    wire        sd_cke;
    wire        sd_cs_n;
    wire        sd_ras_n;
    wire        sd_cas_n;
    wire        sd_we_n;
    wire [1:0]  sd_ba;
    wire [12:0] sd_a;
    wire [31:0] sd_dq_a;
    wire [31:0] sd_dq_b;

    sdram_controller #(
        .LOG2N            (LOG2N),
        .READ_LATENCY     (READ_LATENCY),
        .REFRESH_INTERVAL (REFRESH_INTERVAL),
        .T_RFC            (T_RFC)
    ) dut (
        .clk                    (clk),
        .clk_read_a             (clk),
        .clk_read_b             (clk),
        .rst_copy               ({3{rst}}),
        .ingest_request         ({3{request[0]}}),
        .ingest_walk_slot       ({3{walk_slot[0]}}),
        .ingest_walk_range      ({3{walk_range[0]}}),
        .ingest_walk_index      ({3{walk_index[0]}}),
        .ingest_flush           ({3{flush[0]}}),
        .ingest_accept          ({accept_copies[8], accept_copies[4], accept_copies[0]}),
        .ingest_idle            ({idle_copies[8], idle_copies[4], idle_copies[0]}),
        .ingest_done            ({done_copies[8], done_copies[4], done_copies[0]}),
        .ingest_push            ({3{push[0]}}),
        .ingest_word            (ingest_word),
        .ingest_credit          ({credit_copies[4], credit_copies[2], credit_copies[0]}),
        .ingest_word_error      (word_error[0]),
        .drain_request          ({3{request[1]}}),
        .drain_walk_slot        ({3{walk_slot[1]}}),
        .drain_walk_range       ({3{walk_range[1]}}),
        .drain_walk_index       ({3{walk_index[1]}}),
        .drain_flush            ({3{flush[1]}}),
        .drain_accept           ({accept_copies[9], accept_copies[5], accept_copies[1]}),
        .drain_idle             ({idle_copies[9], idle_copies[5], idle_copies[1]}),
        .drain_done             ({done_copies[9], done_copies[5], done_copies[1]}),
        .drain_credit           ({3{read_credit[0]}}),
        .drain_data             (drain_data),
        .drain_valid            ({valid_copies[4], valid_copies[2], valid_copies[0]}),
        .pass_read_request      ({3{request[2]}}),
        .pass_read_walk_slot    ({3{walk_slot[2]}}),
        .pass_read_walk_range   ({3{walk_range[2]}}),
        .pass_read_walk_index   ({3{walk_index[2]}}),
        .pass_read_flush        ({3{flush[2]}}),
        .pass_read_accept       ({accept_copies[10], accept_copies[6], accept_copies[2]}),
        .pass_read_idle         ({idle_copies[10], idle_copies[6], idle_copies[2]}),
        .pass_read_done         ({done_copies[10], done_copies[6], done_copies[2]}),
        .pass_read_credit       ({3{read_credit[1]}}),
        .pass_read_data         (pass_read_data),
        .pass_read_valid        ({valid_copies[5], valid_copies[3], valid_copies[1]}),
        .pass_write_request     ({3{request[3]}}),
        .pass_write_walk_slot   ({3{walk_slot[3]}}),
        .pass_write_walk_range  ({3{walk_range[3]}}),
        .pass_write_walk_index  ({3{walk_index[3]}}),
        .pass_write_flush       ({3{flush[3]}}),
        .pass_write_accept      ({accept_copies[11], accept_copies[7], accept_copies[3]}),
        .pass_write_idle        ({idle_copies[11], idle_copies[7], idle_copies[3]}),
        .pass_write_done        ({done_copies[11], done_copies[7], done_copies[3]}),
        .pass_write_push        ({3{push[1]}}),
        .pass_write_word        (pass_write_word),
        .pass_write_credit      ({credit_copies[5], credit_copies[3], credit_copies[1]}),
        .pass_write_word_error  (word_error[1]),
        .sd_clk_a               (sd_clk_unused_a),
        .sd_clk_b               (sd_clk_unused_b),
        .sd_cke                 (sd_cke),
        .sd_cs_n                (sd_cs_n),
        .sd_ras_n               (sd_ras_n),
        .sd_cas_n               (sd_cas_n),
        .sd_we_n                (sd_we_n),
        .sd_ba                  (sd_ba),
        .sd_a                   (sd_a),
        .sd_dq_a                (sd_dq_a),
        .sd_dq_b                (sd_dq_b)
    );

    // sdram_clock_out passes its clock straight through in simulation
    assign sd_clk_a = clk_forward_a;
    assign sd_clk_b = clk_forward_b;

    // =======================================================================
    // Devices, two per channel, channel B clock arrives later
    // =======================================================================
    wire device_clk_b;

    assign #(CLOCK_B_DELAY) device_clk_b = sd_clk_b;

    `include "sdram_smoke_devices.vh"

    // =======================================================================
    // Expected contents and test data
    // =======================================================================
    reg [63:0] expected [0:4*PAIRS*N-1];

    function [31:0] mix;
        input [31:0] x;
        reg   [31:0] y;
        begin
            y   = x ^ (x >> 16);
            y   = y * 32'h7feb352d;
            y   = y ^ (y >> 15);
            y   = y * 32'h846ca68b;
            mix = y ^ (y >> 16);
        end
    endfunction

    function [63:0] pattern;
        input [7:0]  tag;
        input [1:0]  slot;
        input [11:0] pair;
        input [11:0] column;
        begin
            pattern = {mix({tag, slot, pair[10:0], 1'b1, column[9:0]} ^ 32'h5a5a0000),
                       mix({tag, slot, pair[10:0], 1'b0, column[9:0]})};
        end
    endfunction

    function integer word_index;
        input [1:0]  slot;
        input [11:0] pair;
        input [11:0] column;
        begin
            word_index = (slot * PAIRS + pair) * N + column;
        end
    endfunction

    // =======================================================================
    // Walk lists and client models
    // =======================================================================
    reg [1:0]       list_slot  [0:4*LIST-1];
    reg             list_range [0:4*LIST-1];
    reg [LOG2N-1:0] list_index [0:4*LIST-1];
    reg [7:0]       list_tag   [0:4*LIST-1];
    integer         list_count  [0:3];
    integer         list_issued [0:3];
    integer         data_walk   [0:3];
    integer         data_word   [0:3];
    integer         credit_due  [0:3];
    integer         done_count  [0:3];
    integer         errors;
    integer         corrupt_at;
    integer         word_count;

    // Pass writes of a walk wait until the pass read of the same walk is in
    reg pass_in_place;

    function [11:0] word_pair;
        input integer port;
        begin
            word_pair = list_range[LIST*port + data_walk[port]] ? list_index[LIST*port + data_walk[port]]
                                                                  : data_word[port];
        end
    endfunction

    function [11:0] word_column;
        input integer port;
        begin
            word_column = list_range[LIST*port + data_walk[port]] ? data_word[port]
                                                                    : list_index[LIST*port + data_walk[port]];
        end
    endfunction

    function integer walk_words;
        input integer port;
        begin
            walk_words = list_range[LIST*port + data_walk[port]] ? N : PAIRS;
        end
    endfunction

    function [63:0] write_word;
        input integer port;
        reg [1:0] slot;
        reg [7:0] tag;
        begin
            slot = list_slot[LIST*port + data_walk[port]];
            tag  = list_tag[LIST*port + data_walk[port]];
            if (port == 0)
                write_word = pattern(tag, slot, word_pair(port), word_column(port));
            else
                write_word = expected[word_index(slot, word_pair(port), word_column(port))]
                             ^ pattern(tag, slot, word_pair(port), word_column(port));
        end
    endfunction

    integer port;
    integer k;
    reg [63:0] got;
    reg [63:0] good;
    reg [63:0] word;

    integer credits_to_send [1:2];
    integer write_credits   [0:1];
    integer stall_at;
    integer stall_left;
    integer write_limit;
    integer phase_done      [0:3];
    reg     writing;

    initial begin
        credits_to_send[1] = CREDITS;
        credits_to_send[2] = CREDITS;
        write_credits[0]   = 16;
        write_credits[1]   = 16;
    end

    always @(posedge clk) begin
        read_credit <= 2'b00;
        push        <= 2'b00;
        for (port = 1; port < 3; port = port + 1)
            if (!rst && credits_to_send[port] > 0) begin
                read_credit[port - 1] <= 1'b1;
                credits_to_send[port]  = credits_to_send[port] - 1;
            end
        for (port = 0; port < 4; port = port + 1) begin

            // Walk requests, one outstanding per port
            if (!rst && request[port] == accept[port] && list_issued[port] < list_count[port] && !flush[port]
                && !(port == 3 && pass_in_place && data_walk[2] <= list_issued[3])) begin
                request[port]     <= !request[port];
                walk_slot[port]   <= list_slot[LIST*port + list_issued[port]];
                walk_range[port]  <= list_range[LIST*port + list_issued[port]];
                walk_index[port]  <= list_index[LIST*port + list_issued[port]];
                list_issued[port]  = list_issued[port] + 1;
            end

            // Write words, pushed under credits and written in push order
            if (port == 0 || port == 3) begin
                if (write_credit[port == 3])
                    write_credits[port == 3] = write_credits[port == 3] + 1;
                writing = !rst && !flush[port] && write_credits[port == 3] > 0 && data_walk[port] < list_issued[port]
                          && (port == 3 ? data_word[3] < write_limit : !(word_count == stall_at && stall_left > 0));
                if (flush[port])
                    write_credits[port == 3] = 16;
                if (writing) begin
                    good = write_word(port);
                    expected[word_index(list_slot[LIST*port + data_walk[port]], word_pair(port), word_column(port))] = good;
                    // A corrupted word keeps the parity of the good one
                    word = (port == 0 && word_count == corrupt_at) ? good ^ 64'h20000 : good;
                    if (port == 0) begin
                        ingest_word <= {^good[63:32], ^good[31:0], word};
                        word_count   = word_count + 1;
                    end else
                        pass_write_word <= {^good[63:32], ^good[31:0], word};
                    push[port == 3]          <= 1'b1;
                    write_credits[port == 3]  = write_credits[port == 3] - 1;
                    data_word[port]           = data_word[port] + 1;
                    if (data_word[port] == walk_words(port)) begin
                        data_word[port] = 0;
                        data_walk[port] = data_walk[port] + 1;
                    end
                end
                if (word_error[port == 3]) begin
                    errors = errors + 1;
                    $display("%t ERROR: port %0d parity error in a written word", $realtime, port);
                end
            end

            // Read data
            if ((port == 1 || port == 2) && read_valid[port - 1] && !flush[port]) begin
                got = port == 1 ? drain_data : pass_read_data;
                if (data_walk[port] >= list_issued[port]) begin
                    errors = errors + 1;
                    $display("%t ERROR: port %0d read data without a walk", $realtime, port);
                end else if (got !== expected[word_index(list_slot[LIST*port + data_walk[port]], word_pair(port), word_column(port))]) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("%t ERROR: port %0d slot %0d pair %0d column %0d read %h expected %h", $realtime, port,
                                 list_slot[LIST*port + data_walk[port]], word_pair(port), word_column(port), got,
                                 expected[word_index(list_slot[LIST*port + data_walk[port]], word_pair(port), word_column(port))]);
                end
                data_word[port] = data_word[port] + 1;
                if (data_word[port] == walk_words(port)) begin
                    data_word[port] = 0;
                    data_walk[port] = data_walk[port] + 1;
                end
                credit_due[port] = credit_due[port] + 1;
            end

            // Credits, one per row visit of space
            if ((port == 1 || port == 2) && credit_due[port] >= 32 && credits_to_send[port] == 0) begin
                credit_due[port] = credit_due[port] - 32;
                read_credit[port - 1] <= 1'b1;
            end

            if (done[port]) begin
                done_count[port] = done_count[port] + 1;
                phase_done[port] = phase_done[port] + 1;
            end
        end

        if (word_count == stall_at && stall_left > 0)
            stall_left = stall_left - 1;
    end

    // =======================================================================
    // Upsets of one control copy at a time, which the vote must mask
    // =======================================================================
    localparam STATE_BITS = 12 * LOG2N + 240 + 3 * READ_LATENCY;
    localparam SCHED_BITS = 182 + 3 * READ_LATENCY;
    localparam PORT_BASE  = SCHED_BITS + 8 * LOG2N;

    localparam WALK_BITS  = 2 * LOG2N;
    localparam WORDS_LOW  = PORT_BASE + 42;
    localparam WORDS_HIGH = PORT_BASE + 4 * LOG2N + 54;

    integer upset_every;
    integer upset_count = 0;
    integer upset_bit;
    integer upset_cycle = 0;
    reg     upset_double;

    // The copy's state sits in register groups, one per local reset leaf,
    // and each group flips its own bit when the upset falls in it
    reg [2:0] flip_copies;
    event     flip;

    genvar flip_copy, part;
    generate
        for (flip_copy = 0; flip_copy < 3; flip_copy = flip_copy + 1) begin : flip_in
            for (part = 0; part < 9; part = part + 1) begin : schedule
                localparam LOW  = part * SCHED_BITS / 9;
                localparam HIGH = (part + 1) * SCHED_BITS / 9;

                always @(flip)
                    if (flip_copies[flip_copy] && upset_bit >= LOW && upset_bit < HIGH)
                        dut.core.control.copy[flip_copy].control.schedule_part[part].part[upset_bit - LOW] =
                            !dut.core.control.copy[flip_copy].control.schedule_part[part].part[upset_bit - LOW];
            end

            for (part = 0; part < 4; part = part + 1) begin : walk
                localparam LOW = SCHED_BITS + part * WALK_BITS;

                always @(flip)
                    if (flip_copies[flip_copy] && upset_bit >= LOW && upset_bit < LOW + WALK_BITS)
                        dut.core.control.copy[flip_copy].control.walk_part[part].part[upset_bit - LOW] =
                            !dut.core.control.copy[flip_copy].control.walk_part[part].part[upset_bit - LOW];
            end

            always @(flip)
                if (flip_copies[flip_copy] && upset_bit >= PORT_BASE)
                    if (upset_bit < PORT_BASE + 22)
                        dut.core.control.copy[flip_copy].control.queue_low[upset_bit - PORT_BASE] =
                            !dut.core.control.copy[flip_copy].control.queue_low[upset_bit - PORT_BASE];
                    else if (upset_bit < WORDS_LOW)
                        dut.core.control.copy[flip_copy].control.queue_high[upset_bit - PORT_BASE - 22] =
                            !dut.core.control.copy[flip_copy].control.queue_high[upset_bit - PORT_BASE - 22];
                    else if (upset_bit < WORDS_HIGH)
                        dut.core.control.copy[flip_copy].control.walk_words[upset_bit - WORDS_LOW] =
                            !dut.core.control.copy[flip_copy].control.walk_words[upset_bit - WORDS_LOW];
                    else
                        dut.core.control.copy[flip_copy].control.request_toggles[upset_bit - WORDS_HIGH] =
                            !dut.core.control.copy[flip_copy].control.request_toggles[upset_bit - WORDS_HIGH];
        end
    endgenerate

    // +double hits two copies at once, which the vote cannot mask
    initial begin
        if (!$value$plusargs("upsets=%d", upset_every))
            upset_every = 0;
        upset_double = $test$plusargs("double");
    end

    always @(negedge clk) begin
        upset_cycle = upset_cycle + 1;
        if (upset_every > 0 && !rst && upset_cycle % upset_every == 0) begin
            upset_bit = (upset_count * 37) % STATE_BITS;
            flip_copies = {upset_count % 3 == 2, upset_count % 3 == 1 || upset_double,
                           upset_count % 3 == 0 || upset_double};
            -> flip;
            upset_count = upset_count + 1;
        end
    end

    // =======================================================================
    // Bus monitor at the devices
    // =======================================================================
    reg [63:0] physical [0:(4 << (ROW_BITS + 12)) - 1];
    reg [12:0] open_row [0:3];
    integer    data_cycles;
    integer    first_data;
    integer    last_data;
    integer    refreshes;
    integer    mode_loads;
    integer    last_refresh;
    integer    longest_gap;
    integer    cycle;
    reg        measure;
    reg        reload_due = 1'b0;

    function integer physical_index;
        input [1:0]  bank;
        input [12:0] row;
        input [9:0]  col;
        begin
            physical_index = ((((bank * 4 + row[12:11]) << ROW_BITS) + (row[ROW_BITS-1:0])) << 10) + col;
        end
    endfunction

    wire [3:0] bus_command = {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n};

    always @(posedge sd_clk_a) begin
        cycle = cycle + 1;
        if (measure && (bus_command == 4'b0101 || bus_command == 4'b0100)) begin
            if (data_cycles == 0)
                first_data = cycle;
            last_data   = cycle;
            data_cycles = data_cycles + 1;
        end
        if (reload_due && (bus_command == 4'b0011 || bus_command == 4'b0001)) begin
            errors = errors + 1;
            $display("%t ERROR: no mode reload after refresh %0d", $realtime, refreshes);
        end
        case (bus_command)
            4'b0011: begin
                open_row[sd_ba] = sd_a;
                if (sd_a[10:ROW_BITS] != 0 && LOG2N > 6) begin
                    errors = errors + 1;
                    $display("%t ERROR: row %h outside the slot's tiles", $realtime, sd_a);
                end
            end
            4'b0100: physical[physical_index(sd_ba, open_row[sd_ba], sd_a[9:0])] = {sd_dq_b, sd_dq_a};
            4'b0001: begin
                refreshes = refreshes + 1;
                reload_due = refreshes > 2 && (refreshes - 2) % 1024 == 0;
                if (cycle - last_refresh > longest_gap && refreshes > 1)
                    longest_gap = cycle - last_refresh;
                last_refresh = cycle;
                if (sd_a !== MODE_WORD || sd_ba !== 2'b00) begin
                    errors = errors + 1;
                    $display("%t ERROR: address %h bank %0d during refresh", $realtime, sd_a, sd_ba);
                end
            end
            4'b0000: begin
                mode_loads = mode_loads + 1;
                if (!reload_due && refreshes != 2) begin
                    errors = errors + 1;
                    $display("%t ERROR: mode load after refresh %0d", $realtime, refreshes);
                end
                reload_due = 1'b0;
                if (sd_a !== MODE_WORD || sd_ba !== 2'b00) begin
                    errors = errors + 1;
                    $display("%t ERROR: mode word %h", $realtime, sd_a);
                end
            end
            default: ;
        endcase
    end

    // Mapping of the specification, written apart from the RTL
    task check_mapping;
        input [1:0] slot;
        integer pair, column, ty, tx, bank, row, col, bad;
        begin
            bad = 0;
            for (pair = 0; pair < PAIRS; pair = pair + 1)
                for (column = 0; column < N; column = column + 1) begin
                    ty   = pair / 32;
                    tx   = column / 32;
                    bank = (tx + ty) % 4;
                    row  = 2048 * slot + (ty * (N / 32) + tx) / 4;
                    col  = (pair % 32) * 32 + column % 32;
                    if (physical[physical_index(bank, row, col)] !== expected[word_index(slot, pair, column)]) begin
                        bad = bad + 1;
                        if (bad < 4)
                            $display("ERROR: slot %0d pair %0d column %0d not at bank %0d row %0d col %0d",
                                     slot, pair, column, bank, row, col);
                    end
                end
            errors = errors + bad;
            $display("mapping of slot %0d: %0d words checked, %0d wrong", slot, PAIRS * N, bad);
        end
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================
    task add_walk;
        input integer    port;
        input [1:0]      slot;
        input            range;
        input integer    index;
        input [7:0]      tag;
        begin
            list_slot[LIST*port + list_count[port]]  = slot;
            list_range[LIST*port + list_count[port]] = range;
            list_index[LIST*port + list_count[port]] = index;
            list_tag[LIST*port + list_count[port]]   = tag;
            list_count[port] = list_count[port] + 1;
        end
    endtask

    task clear_lists;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                list_count[k]  = 0;
                list_issued[k] = 0;
                data_walk[k]   = 0;
                data_word[k]   = 0;
                phase_done[k]  = 0;
            end
        end
    endtask

    task run_phase;
        input [8*24-1:0] name;
        integer start;
        begin
            data_cycles = 0;
            start       = refreshes;
            measure     = 1'b1;
            wait (data_walk[0] == list_count[0] && data_walk[1] == list_count[1]
                  && data_walk[2] == list_count[2] && data_walk[3] == list_count[3]);
            wait (phase_done[0] == list_count[0] && phase_done[3] == list_count[3]);
            repeat (16) @(posedge clk);
            measure = 1'b0;
            $display("%0s: %0d data cycles in %0d cycles, efficiency %0.1f %%, %0d refreshes",
                     name, data_cycles, last_data - first_data + 1,
                     100.0 * data_cycles / (last_data - first_data + 1), refreshes - start);
            clear_lists;
        end
    endtask

    integer p;
    integer c;

    initial begin
        errors       = 0;
        word_count   = 0;
        refreshes    = 0;
        mode_loads   = 0;
        last_refresh = 0;
        longest_gap  = 0;
        cycle        = 0;
        measure      = 1'b0;
        data_cycles  = 0;
        first_data   = 0;
        last_data    = 0;
        stall_at     = -1;
        stall_left   = 0;
        write_limit  = 1 << 30;
        request      = 4'b0000;
        walk_range   = 4'b0000;
        flush        = 4'b0000;
        read_credit  = 2'b00;
        push         = 2'b00;
        ingest_word  = 66'd0;
        pass_write_word = 66'd0;
        pass_in_place = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
            walk_slot[k]  = 2'd0;
            walk_index[k] = 0;
            credit_due[k] = 0;
            done_count[k] = 0;
        end
        clear_lists;
        if (!$value$plusargs("corrupt=%d", corrupt_at))
            corrupt_at = -1;

        repeat (10) @(posedge clk);
        rst = 1'b0;

        if (FULL) begin
            // Ingest range walks into slots 0 and 1, one with a long stall inside a row visit
            for (p = 0; p < PAIRS; p = p + 1)
                add_walk(0, 2'd0, 1'b1, p, 8'd1);
            run_phase("range write");
            stall_at   = PAIRS * N + 3 * 32 + 10;
            stall_left = 3 * REFRESH_INTERVAL;
            for (p = 0; p < PAIRS; p = p + 1)
                add_walk(0, 2'd1, 1'b1, p, 8'd2);
            run_phase("range write, stalled");

            // Drain azimuth walks of slot 0
            for (c = 0; c < N; c = c + 1)
                add_walk(1, 2'd0, 1'b0, c, 8'd0);
            run_phase("azimuth read");

            // Pass 1 in place on slot 0 beside ingest into slot 2
            pass_in_place = 1'b1;
            for (c = 0; c < N; c = c + 1) begin
                add_walk(2, 2'd0, 1'b0, c, 8'd0);
                add_walk(3, 2'd0, 1'b0, c, 8'd3);
            end
            for (p = 0; p < PAIRS; p = p + 1)
                add_walk(0, 2'd2, 1'b1, p, 8'd4);
            run_phase("azimuth pass and ingest");

            // Pass 2 in place on slot 0 beside drain of slot 1
            for (p = 0; p < PAIRS; p = p + 1) begin
                add_walk(2, 2'd0, 1'b1, p, 8'd0);
                add_walk(3, 2'd0, 1'b1, p, 8'd5);
            end
            for (c = 0; c < N; c = c + 1)
                add_walk(1, 2'd1, 1'b0, c, 8'd0);
            run_phase("range pass and drain");
            pass_in_place = 1'b0;

            // Read back slots 0 and 2 in both directions
            for (p = 0; p < PAIRS; p = p + 1)
                add_walk(2, 2'd2, 1'b1, p, 8'd0);
            run_phase("range read");
            for (c = 0; c < N; c = c + 1)
                add_walk(1, 2'd0, 1'b0, c, 8'd0);
            run_phase("azimuth read");

            check_mapping(2'd0);
            check_mapping(2'd1);
            check_mapping(2'd2);

            // Flush a write walk and a read walk in the middle
            write_limit = 40;
            add_walk(3, 2'd2, 1'b1, 1, 8'd6);
            list_issued[3] = 0;
            wait (data_word[3] == 40);
            repeat (200) @(posedge clk);
            flush[3] = 1'b1;
            wait (idle[3]);
            @(posedge clk);
            flush[3] = 1'b0;
            write_limit = 1 << 30;
            add_walk(1, 2'd0, 1'b0, 7, 8'd0);
            wait (data_word[1] == 20);
            flush[1] = 1'b1;
            wait (idle[1]);
            @(posedge clk);
            flush[1] = 1'b0;
            credits_to_send[1] = CREDITS;
            clear_lists;
            repeat (50) @(posedge clk);

            // Normal traffic after the flushes
            add_walk(0, 2'd2, 1'b1, 1, 8'd7);
            run_phase("range write after flush");
            add_walk(2, 2'd2, 1'b1, 1, 8'd0);
            add_walk(1, 2'd0, 1'b0, 9, 8'd0);
            run_phase("reads after flush");

            // A flushed walk still pulses done when its last row visit was under way
            if (done_count[0] != 3 * PAIRS + 1 || done_count[3] != N + PAIRS + (N == 64)
                || done_count[1] != 3 * N + 1 + (N == 64) || done_count[2] != N + 2 * PAIRS + 1) begin
                errors = errors + 1;
                $display("ERROR: done pulses %0d %0d %0d %0d", done_count[0], done_count[1], done_count[2], done_count[3]);
            end
        end else begin
            // Efficiency: a whole slot of range writes, then part-slot walks
            for (p = 0; p < PAIRS; p = p + 1)
                add_walk(0, 2'd0, 1'b1, p, 8'd1);
            run_phase("range write");
            for (c = 0; c < N / 4; c = c + 1)
                add_walk(1, 2'd0, 1'b0, c, 8'd0);
            run_phase("azimuth read");
            for (p = 0; p < PAIRS / 4; p = p + 1)
                add_walk(2, 2'd0, 1'b1, p, 8'd0);
            run_phase("range read");
            pass_in_place = 1'b1;
            for (c = 0; c < N / 8; c = c + 1) begin
                add_walk(2, 2'd0, 1'b0, c, 8'd0);
                add_walk(3, 2'd0, 1'b0, c, 8'd3);
            end
            for (p = 0; p < PAIRS / 16; p = p + 1)
                add_walk(0, 2'd1, 1'b1, p, 8'd4);
            run_phase("azimuth pass and ingest");
            for (p = 0; p < PAIRS / 8; p = p + 1) begin
                add_walk(2, 2'd0, 1'b1, p, 8'd0);
                add_walk(3, 2'd0, 1'b1, p, 8'd5);
            end
            run_phase("range pass");
            pass_in_place = 1'b0;
            check_mapping(2'd0);
        end

        $display("refreshes %0d, longest gap %0d cycles, mode loads %0d, upsets %0d", refreshes, longest_gap,
                 mode_loads, upset_count);
        if (longest_gap > 2 * REFRESH_INTERVAL + 20) begin
            errors = errors + 1;
            $display("ERROR: refresh gap %0d cycles", longest_gap);
        end
        errors = errors + device_errors(0);
        if (errors == 0)
            $display("sdram_smoke: 1 passed, 0 failed");
        else
            $display("sdram_smoke: 0 passed, 1 failed (%0d errors)", errors);
        $finish;
    end

    // A stuck or badly broken controller ends the run early
    integer last_column = 0;

    always @(posedge sd_clk_a) begin
        if (bus_command == 4'b0101 || bus_command == 4'b0100)
            last_column = cycle;
        if (cycle - last_column > 50_000) begin
            $display("sdram_smoke: 0 passed, 1 failed (no column command for 50,000 cycles)");
            $finish;
        end
        if (errors > 100) begin
            $display("sdram_smoke: 0 passed, 1 failed (more than 100 errors)");
            $finish;
        end
    end

endmodule

`default_nettype wire
