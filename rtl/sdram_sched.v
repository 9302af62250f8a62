// ---------------------------------------------------------------------------
// sdram_sched.v : SDRAM command scheduler, next state from voted state
// ---------------------------------------------------------------------------
`default_nettype none

module sdram_sched #(
    parameter READ_LATENCY     = 6,
    parameter POWERUP_CYCLES   = 12500,
    parameter REFRESH_INTERVAL = 976,
    parameter T_RCD            = 3,
    parameter T_RP             = 3,
    parameter T_RAS            = 6,
    parameter T_RRD            = 2,
    parameter T_WR             = 2,
    parameter T_RFC            = 9,
    parameter T_MRD            = 2,
    parameter READ_TO_WRITE    = 5,
    parameter PASS_RUN         = 8
) (
    input  wire [182+3*READ_LATENCY-1:0] state_q,
    output reg  [182+3*READ_LATENCY-1:0] state_d,

    input  wire [3:0]  offer_valid,
    input  wire [7:0]  offer_bank,
    input  wire [51:0] offer_row,
    input  wire [3:0]  offer_range,
    input  wire [19:0] offer_fixed,
    input  wire [3:0]  offer_last,
    output reg  [3:0]  take,

    input  wire [1:0]  write_valid,
    output wire [1:0]  write_ready,
    input  wire [1:0]  read_credit,
    input  wire [3:0]  flush,

    output wire [1:0]  read_valid,
    output wire [1:0]  read_last,
    output wire [3:0]  engaged,
    output wire        write_select_d,

    output reg  [22:0] out_d
);

    localparam INGEST     = 2'd0;
    localparam DRAIN      = 2'd1;
    localparam PASS_READ  = 2'd2;
    localparam PASS_WRITE = 2'd3;

    // Mode word: burst length 1, sequential, CAS latency 3
    localparam [12:0] MODE_WORD = 13'h0030;

    localparam PIPE_BITS = 3 * READ_LATENCY;

    // =======================================================================
    // State fields
    // =======================================================================
    wire                 run_q;
    wire [2:0]           step_q;
    wire [13:0]          wait_q;
    wire                 wait_zero_q;
    wire [9:0]           tick_q;
    wire                 tick_end_q;
    wire [2:0]           backlog_q;
    wire                 urgent_q;
    wire [9:0]           refreshes_q;
    wire                 reload_q;
    wire [3:0]           open_q;
    wire [3:0]           bank_free_q;
    wire [15:0]          bank_wait_q;
    wire [1:0]           rrd_q;
    wire [2:0]           turn_q;
    wire                 turn_zero_q;
    wire [2:0]           pall_q;
    wire                 act_slot_q;
    wire                 act_cur_q;
    wire                 ref_slot_q;
    wire                 mode_slot_q;
    wire                 pall_slot_q;
    wire                 flushed_q;
    wire                 stream_ok_q;
    wire [37:0]          cur_q;
    wire [37:0]          nxt_q;
    wire [3:0]           pick_hot_q;
    wire [1:0]           pick_port_q;
    wire                 pass_write_q;
    wire [3:0]           pass_run_q;
    wire [3:0]           credit_drain_q;
    wire [3:0]           credit_pass_q;
    wire [1:0]           credit_some_q;
    wire [PIPE_BITS-1:0] pipe_q;

    assign {run_q, step_q, wait_q, wait_zero_q, tick_q, tick_end_q, backlog_q, urgent_q,
            refreshes_q, reload_q, open_q, bank_free_q, bank_wait_q, rrd_q, turn_q, turn_zero_q,
            pall_q, act_slot_q, act_cur_q, ref_slot_q, mode_slot_q, pall_slot_q, flushed_q,
            stream_ok_q, cur_q, nxt_q, pick_hot_q, pick_port_q, pass_write_q, pass_run_q,
            credit_drain_q, credit_pass_q, credit_some_q, pipe_q} = state_q;

    reg                 run_d;
    reg [2:0]           step_d;
    reg [13:0]          wait_d;
    reg                 wait_zero_d;
    reg [9:0]           tick_d;
    reg                 tick_end_d;
    reg [2:0]           backlog_d;
    reg                 urgent_d;
    reg [9:0]           refreshes_d;
    reg                 reload_d;
    reg [3:0]           open_d;
    reg [3:0]           bank_free_d;
    reg [15:0]          bank_wait_d;
    reg [1:0]           rrd_d;
    reg [2:0]           turn_d;
    reg                 turn_zero_d;
    reg [2:0]           pall_d;
    reg                 act_slot_d;
    reg                 act_cur_d;
    reg                 ref_slot_d;
    reg                 mode_slot_d;
    reg                 pall_slot_d;
    reg                 flushed_d;
    reg                 stream_ok_d;
    reg [37:0]          cur_d;
    reg [37:0]          nxt_d;
    reg [3:0]           pick_hot_d;
    reg [1:0]           pick_port_d;
    reg                 pass_write_d;
    reg [3:0]           pass_run_d;
    reg [3:0]           credit_drain_d;
    reg [3:0]           credit_pass_d;
    reg [1:0]           credit_some_d;
    reg [PIPE_BITS-1:0] pipe_d;

    // Visit record {spent, final, reopened, valid, port, act, ready, rcd, bank, row, range, fixed, last, col}
    wire        cur_spent    = cur_q[37];
    wire        cur_final    = cur_q[36];
    wire        cur_reopened = cur_q[35];
    wire        cur_valid    = cur_q[34];
    wire [1:0]  cur_port     = cur_q[33:32];
    wire        cur_act      = cur_q[31];
    wire [2:0]  cur_rcd      = cur_q[29:27];
    wire [1:0]  cur_bank     = cur_q[26:25];
    wire [12:0] cur_row      = cur_q[24:12];
    wire        cur_range    = cur_q[11];
    wire [4:0]  cur_fixed    = cur_q[10:6];
    wire        cur_last     = cur_q[5];
    wire [4:0]  cur_col      = cur_q[4:0];

    wire        nxt_valid    = nxt_q[34];
    wire [1:0]  nxt_port     = nxt_q[33:32];
    wire        nxt_act      = nxt_q[31];
    wire [2:0]  nxt_rcd      = nxt_q[29:27];
    wire [1:0]  nxt_bank     = nxt_q[26:25];
    wire [12:0] nxt_row      = nxt_q[24:12];

    // =======================================================================
    // Decisions
    // =======================================================================
    wire cur_write = cur_port == INGEST || cur_port == PASS_WRITE;
    wire cur_data  = (cur_port == INGEST ? write_valid[0] : write_valid[1]) || flushed_q;

    wire banks_idle = bank_free_q == 4'hf;
    wire pall_safe  = (open_q | bank_free_q) == 4'hf;
    wire urgent     = urgent_q;
    wire hold       = backlog_q != 3'd0 || reload_q || !wait_zero_q;

    // Row activation, in a slot booked one cycle ahead so that the column
    // decision never waits on the bank table
    wire cur_can = cur_valid && !cur_spent && !cur_act && bank_free_q[cur_bank];
    // The next visit opens its row only after the current one has, so a
    // refresh that falls due between them cannot strand the current visit
    // behind an open row of the next
    wire nxt_can = nxt_valid && !nxt_act && bank_free_q[nxt_bank] && cur_valid && cur_act;
    wire act_ok  = run_q && !hold && rrd_q == 2'd0;
    wire handing = !cur_valid || cur_spent;

    // The slot remembers its candidate, which has moved to the current
    // record if a hand-over came between booking and slot. Nothing between
    // booking and slot can close the candidate's bank or take its record, so
    // the slot is used without a second look.
    wire        act_go   = act_slot_q;
    wire [1:0]  act_bank = act_cur_q ? cur_bank : nxt_bank;
    wire [12:0] act_row  = act_cur_q ? cur_row : nxt_row;
    wire        streaming = cur_valid && cur_act && !cur_spent;
    wire [12:0] col_addr  = {2'b00, cur_final, cur_range ? {cur_fixed, cur_col} : {cur_col, cur_fixed}};

    // Column command, from the registered stream flag of the current record
    wire col_ok   = stream_ok_q && !cur_spent && !act_slot_q;
    wire write_ok = col_ok && cur_write && turn_zero_q;
    wire read_go  = col_ok && !cur_write;
    wire write_go = write_ok && cur_data;
    wire col_go   = read_go || write_go;

    // Refresh, mode reload and forced precharge, each booked a cycle ahead.
    // Nothing can open a row or start a column between booking and slot.
    wire slot_free = !act_slot_q && !ref_slot_q && !mode_slot_q;
    wire mode_book = run_q && reload_q && wait_zero_q && banks_idle && slot_free;
    wire ref_book  = run_q && backlog_q != 3'd0 && !reload_q && wait_zero_q && banks_idle && slot_free;
    wire pall_book = run_q && urgent && open_q != 4'd0 && pall_q == 3'd0 && pall_safe && wait_zero_q
                     && !cur_spent && !pall_slot_q && !act_slot_q;
    wire mode_go   = mode_slot_q;
    wire ref_go    = ref_slot_q;
    wire pall_go   = pall_slot_q;

    // Arbiter, picking one cycle ahead of the hand-over into the next-visit slot
    wire elig_ingest = offer_valid[INGEST] && write_valid[0] && !flush[INGEST];
    wire elig_drain  = offer_valid[DRAIN] && credit_some_q[0] && !flush[DRAIN];
    wire elig_read   = offer_valid[PASS_READ] && credit_some_q[1] && !flush[PASS_READ];
    // A write port streaming its own visit raises valid for that visit's
    // words, which is no claim on the next visit
    wire own_write   = cur_valid && !cur_spent && cur_port == PASS_WRITE;
    wire elig_write  = offer_valid[PASS_WRITE] && write_valid[1] && !flush[PASS_WRITE] && !own_write;
    wire run_spent   = pass_run_q >= PASS_RUN;
    wire pick_read   = elig_read && (!elig_write || (pass_write_q ? run_spent : !run_spent));

    reg [1:0] grant;
    always @* begin
        if (elig_ingest)
            grant = INGEST;
        else if (elig_drain)
            grant = DRAIN;
        else if (pick_read)
            grant = PASS_READ;
        else
            grant = PASS_WRITE;
    end

    wire pick = run_q && !nxt_valid && pick_hot_q == 4'd0 && (elig_ingest || elig_drain || elig_read || elig_write);
    // A pick is never undone. Only a flush can retire the picked walk before
    // the hand-over, and a flushed port's visit runs to its end anyway.
    wire fill = pick_hot_q != 4'd0;

    // =======================================================================
    // Next state
    // =======================================================================
    reg [37:0] cur_next;
    reg [37:0] nxt_next;
    reg [3:0]  command;
    reg [1:0]  command_bank;
    reg [12:0] command_addr;
    reg [2:0]  pipe_entry;
    reg [1:0]  write_done;
    reg        wait_load;
    reg        init_pall;
    reg        init_refresh;
    reg        init_mode;
    reg        ras;
    reg        cas;
    reg        we;
    integer    i;

    always @* begin
        run_d          = run_q;
        step_d         = step_q;
        wait_d         = wait_q == 14'd0 ? 14'd0 : wait_q - 14'd1;
        wait_load      = 1'b0;
        tick_d         = tick_q;
        backlog_d      = backlog_q;
        refreshes_d    = refreshes_q;
        reload_d       = reload_q;
        open_d         = open_q;
        rrd_d          = rrd_q == 2'd0 ? 2'd0 : rrd_q - 2'd1;
        turn_d         = turn_q == 3'd0 ? 3'd0 : turn_q - 3'd1;
        pall_d         = pall_q == 3'd0 ? 3'd0 : pall_q - 3'd1;
        act_slot_d     = !act_slot_q && act_ok && (cur_can || nxt_can);
        act_cur_d      = cur_can || handing;
        ref_slot_d     = ref_book;
        mode_slot_d    = mode_book;
        pall_slot_d    = pall_book;
        pick_hot_d     = {4{pick}} & (4'd1 << grant);
        pick_port_d    = grant;
        pass_write_d   = pass_write_q;
        pass_run_d     = pass_run_q;
        credit_drain_d = credit_drain_q + {3'd0, read_credit[0]};
        credit_pass_d  = credit_pass_q + {3'd0, read_credit[1]};
        for (i = 0; i < 4; i = i + 1) begin
            bank_wait_d[4*i +: 4] = bank_wait_q[4*i +: 4] == 4'd0 ? 4'd0 : bank_wait_q[4*i +: 4] - 4'd1;
            bank_free_d[i]        = !open_q[i] && bank_wait_q[4*i +: 4] <= 4'd1;
        end

        pipe_entry   = 3'b000;
        write_done   = 2'b00;
        take         = 4'b0000;

        cur_next = cur_q;
        nxt_next = nxt_q;
        if (cur_act && cur_rcd != 3'd0)
            cur_next[29:27] = cur_rcd - 3'd1;
        if (nxt_act && nxt_rcd != 3'd0)
            nxt_next[29:27] = nxt_rcd - 3'd1;
        cur_next[30] = cur_act && cur_rcd <= 3'd1;
        nxt_next[30] = nxt_act && nxt_rcd <= 3'd1;

        // Power-up sequence
        if (!run_q)
            tick_d = REFRESH_INTERVAL - 1;
        init_pall    = 1'b0;
        init_refresh = 1'b0;
        init_mode    = 1'b0;
        if (!run_q) begin
            case (step_q)
                3'd0: begin
                    wait_d    = POWERUP_CYCLES - 1;
                    wait_load = 1'b1;
                    step_d    = 3'd1;
                end
                3'd1: if (wait_zero_q) begin
                    init_pall = 1'b1;
                    wait_d    = T_RP - 1;
                    wait_load = 1'b1;
                    step_d    = 3'd2;
                end
                3'd2, 3'd3: if (wait_zero_q) begin
                    init_refresh = 1'b1;
                    wait_d       = T_RFC - 1;
                    wait_load    = 1'b1;
                    step_d       = step_q + 3'd1;
                end
                3'd4: if (wait_zero_q) begin
                    init_mode = 1'b1;
                    wait_d    = T_MRD - 1;
                    wait_load = 1'b1;
                    step_d    = 3'd5;
                end
                default: if (wait_zero_q)
                    run_d = 1'b1;
            endcase
        end

        // Refresh timer, counting down to a registered end flag
        tick_end_d = 1'b0;
        if (run_q) begin
            if (tick_end_q) begin
                tick_d = REFRESH_INTERVAL - 1;
                if (backlog_q != 3'd7)
                    backlog_d = backlog_q + 3'd1;
            end else begin
                tick_d     = tick_q - 10'd1;
                tick_end_d = tick_q == 10'd1;
            end
        end

        // One command a cycle, the conditions exclude each other
        if (mode_go) begin
            reload_d  = 1'b0;
            wait_d    = T_MRD - 1;
            wait_load = 1'b1;
        end
        if (ref_go) begin
            backlog_d   = backlog_d - 3'd1;
            refreshes_d = refreshes_q + 10'd1;
            reload_d    = refreshes_q == 10'd1023;
            wait_d      = T_RFC - 1;
            wait_load   = 1'b1;
        end
        if (pall_go) begin
            for (i = 0; i < 4; i = i + 1)
                if (open_q[i]) begin
                    bank_wait_d[4*i +: 4] = T_RP - 1;
                    bank_free_d[i]        = 1'b0;
                end
            open_d          = 4'd0;
            cur_next[31:30] = 2'b00;
            cur_next[35]    = cur_valid;
            nxt_next[31:30] = 2'b00;
        end
        if (act_go) begin
            open_d[act_bank]      = 1'b1;
            bank_free_d[act_bank] = 1'b0;
            rrd_d  = T_RRD - 1;
            pall_d = T_RAS - 1;
            // A row opened again after a forced precharge waits tRAS, not
            // tRCD, as its auto precharge may come with its first column.
            if (act_cur_q) begin
                cur_next[31:30] = 2'b10;
                cur_next[29:27] = cur_reopened ? T_RAS - 1 : T_RCD - 1;
            end else begin
                nxt_next[31:30] = 2'b10;
                nxt_next[29:27] = T_RCD - 1;
            end
        end
        if (col_go) begin
            cur_next[4:0] = cur_col + 5'd1;
            cur_next[36]  = cur_col == 5'd30;
            cur_next[37]  = cur_final;
        end

        // The bank table sees the auto precharge one cycle late, from the
        // spent record, and counts one less.
        if (cur_valid && cur_spent) begin
            open_d[cur_bank]             = 1'b0;
            bank_wait_d[4*cur_bank +: 4] = cur_write ? T_WR + T_RP - 2 : T_RP - 1;
            bank_free_d[cur_bank]        = 1'b0;
        end

        // Write recovery counted from every write slot, used or not
        if (write_ok && pall_d < T_WR - 1)
            pall_d = T_WR - 1;
        if (write_go)
            write_done[cur_port == PASS_WRITE] = cur_final && cur_last;
        if (read_go) begin
            turn_d     = READ_TO_WRITE - 1;
            pipe_entry = {1'b1, cur_port == PASS_READ, cur_final && cur_last};
        end

        // Command word as an OR of the one-hot decisions
        ras     = mode_go || ref_go || pall_go || act_go || init_pall || init_refresh || init_mode;
        cas     = mode_go || ref_go || read_go || write_go || init_refresh || init_mode;
        we      = mode_go || pall_go || write_go || init_pall || init_mode;
        command = {1'b1, ras, cas, we};
        // The address pins follow the booked row or the streaming column
        // whatever the command, and hold the mode word otherwise. No late
        // decision steers them. REFRESH and MODE never meet a booked slot or
        // an open row, so they always see the mode word and bank 0, and A10
        // is high through a forced precharge while any row is open.
        command_bank = act_slot_q ? act_bank : streaming ? cur_bank : 2'd0;
        command_addr = act_slot_q ? act_row : streaming ? col_addr : MODE_WORD;
        if ((urgent && open_q != 4'd0) || init_pall)
            command_addr[10] = 1'b1;

        // Every load is at least one, so the flag needs no compare after it
        wait_zero_d = !wait_load && wait_q <= 14'd1;

        // Visit hand-over
        cur_d = cur_next;
        nxt_d = nxt_next;
        // The record that issued its last column is handed over a cycle
        // later, which keeps the column decision off the hand-over select.
        if (!cur_valid || cur_spent) begin
            cur_d      = nxt_next;
            cur_d[4:0] = 5'd0;
            nxt_d[34]  = 1'b0;
        end
        if (fill) begin
            take = pick_hot_q;
            nxt_d = {3'b000, 1'b1, pick_port_q, 2'b00, 3'b000, offer_bank[2*pick_port_q +: 2],
                     offer_row[13*pick_port_q +: 13], offer_range[pick_port_q], offer_fixed[5*pick_port_q +: 5],
                     offer_last[pick_port_q], 5'd0};
            if (pick_hot_q[DRAIN])
                credit_drain_d = credit_drain_d - 4'd1;
            if (pick_hot_q[PASS_READ])
                credit_pass_d = credit_pass_d - 4'd1;
            if (pick_port_q == PASS_READ || pick_port_q == PASS_WRITE) begin
                pass_write_d = pick_port_q == PASS_WRITE;
                if (pass_write_q != (pick_port_q == PASS_WRITE))
                    pass_run_d = 4'd1;
                else if (!run_spent)
                    pass_run_d = pass_run_q + 4'd1;
            end
        end
        if (flush[DRAIN])
            credit_drain_d = 4'd0;
        if (flush[PASS_READ])
            credit_pass_d = 4'd0;
        // Credit flags from the old counts, off the adders' carry paths
        credit_some_d[0] = !flush[DRAIN] && (credit_drain_q > 4'd1 || read_credit[0]
                           || (credit_drain_q == 4'd1 && !pick_hot_q[DRAIN]));
        credit_some_d[1] = !flush[PASS_READ] && (credit_pass_q > 4'd1 || read_credit[1]
                           || (credit_pass_q == 4'd1 && !pick_hot_q[PASS_READ]));

        urgent_d    = backlog_d[2:1] != 2'b00;
        flushed_d   = flush[cur_d[33:32]];
        stream_ok_d = run_q && !urgent_d && cur_d[34] && cur_d[30];
        turn_zero_d = !read_go && turn_q <= 3'd1;

        pipe_d = {pipe_q[PIPE_BITS-4:0], pipe_entry};

        state_d = {run_d, step_d, wait_d, wait_zero_d, tick_d, tick_end_d, backlog_d, urgent_d,
                   refreshes_d, reload_d, open_d, bank_free_d, bank_wait_d, rrd_d, turn_d, turn_zero_d,
                   pall_d, act_slot_d, act_cur_d, ref_slot_d, mode_slot_d, pall_slot_d, flushed_d,
                   stream_ok_d, cur_d, nxt_d, pick_hot_d, pick_port_d, pass_write_d, pass_run_d,
                   credit_drain_d, credit_pass_d, credit_some_d, pipe_d};

        out_d = {write_done, 1'b1, command, write_go, command_bank, command_addr};
    end

    // =======================================================================
    // Outputs of the voted state
    // =======================================================================
    wire [2:0] pipe_out = pipe_q[PIPE_BITS-1 -: 3];

    assign read_valid   = {pipe_out[2] && pipe_out[1], pipe_out[2] && !pipe_out[1]};
    assign read_last    = read_valid & {2{pipe_out[0]}};
    assign write_ready  = {write_ok && cur_port == PASS_WRITE, write_ok && cur_port == INGEST};
    assign write_select_d = cur_d[33:32] == PASS_WRITE;

    reg [3:0] pending_read;
    integer   stage;
    always @* begin
        pending_read = 4'b0000;
        for (stage = 0; stage < READ_LATENCY; stage = stage + 1)
            if (pipe_q[3*stage + 2])
                pending_read[pipe_q[3*stage + 1] ? PASS_READ : DRAIN] = 1'b1;
    end

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : port
            assign engaged[b] = (cur_valid && cur_port == b) || (nxt_valid && nxt_port == b) || pending_read[b];
        end
    endgenerate

endmodule

`default_nettype wire
