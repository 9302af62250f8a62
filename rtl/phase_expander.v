// ---------------------------------------------------------------------------
// phase_expander.v : across-line expansion of the per-line phase terms
// ---------------------------------------------------------------------------
`default_nettype none

module phase_expander #(
    parameter LOG2N = 12
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [2:0]  take,

    input  wire [11:0] wrap_line,
    input  wire        wrap_enable,

    output wire        seed_read,
    output wire [10:0] seed_row,
    input  wire [63:0] seed_data,

    output wire [47:0] phi1_phase,
    output wire [47:0] phi1_step,
    output wire [47:0] phi1_curve,
    output wire [47:0] phi2_phase,
    output wire [47:0] phi2_step,
    output wire [47:0] phi2_curve,
    output wire [47:0] phi3_phase,
    output wire [47:0] phi3_step,
    output wire [47:0] phi3_curve,
    output reg  [16:0] phi3_weight,

    output wire        ready,
    output reg         late,
    output reg         corrected,
    output reg         uncorrectable
);

    localparam N           = 1 << LOG2N;
    localparam SEGMENT     = LOG2N - 6;
    localparam WORD_WIDTH  = 55;

    // =======================================================================
    // Control, triplicated
    // =======================================================================
    // Group 0 holds terms 0-2 (phi1), group 1 terms 3-5 (phi2), group 2
    // terms 6-9 (phi3 and the azimuth weight). Each advances when its own
    // rotator takes a line, so the rotators may sit on different lines. The
    // line counters and the job sequencer outlive a line, so they are voted
    // every cycle like the other sequencers of the core.
    localparam CONTROL_WIDTH = 4 * LOG2N + 38;

    wire [CONTROL_WIDTH-1:0] control;
    reg  [CONTROL_WIDTH-1:0] control_next;

    fft_tmr #(.WIDTH(CONTROL_WIDTH)) u_control (
        .clk(clk), .rst(rst), .en(1'b1), .d(control_next), .q(control)
    );

    wire [LOG2N:0]   line_0;
    wire [LOG2N:0]   line_1;
    wire [LOG2N:0]   line_2;
    wire [2:0]       pending;
    wire [2:0]       done;
    wire             job_setup;
    wire             job_active;
    wire [1:0]       setup_group;
    wire [LOG2N-1:0] setup_line;
    wire [1:0]       job_group;
    wire             job_load;
    wire [3:0]       job_term;
    wire [3:0]       job_final;
    wire [2:0]       job_slot;
    wire [10:0]      job_row;

    assign {line_0, line_1, line_2, pending, done, job_setup, job_active, setup_group,
            setup_line, job_group, job_load, job_term, job_final, job_slot, job_row} = control;

    wire       finish;
    wire [1:0] finish_group;

    assign ready = &done;

    // =======================================================================
    // Line takes
    // =======================================================================
    // The takes come from the rotators' transform strobes, across the die,
    // so they are registered before they reach the control. The jobs then
    // run a cycle later, which only delays term writes that already follow
    // the take. A take in the cycle of start is dropped, as start overrides
    // it. Late is still judged on the take as it arrives.
    wire [2:0] take_held;

    fft_tmr #(.WIDTH(3)) u_take (
        .clk(clk), .rst(rst), .en(1'b1), .d(take & {3{~start}}), .q(take_held)
    );

    // =======================================================================
    // Job set-up
    // =======================================================================
    wire [1:0]       pick      = pending[0] ? 2'd0 : pending[1] ? 2'd1 : 2'd2;
    wire             begin_job = ~job_active & ~job_setup & (|pending);
    wire [LOG2N-1:0] pick_line = (pick == 2'd0) ? line_0[LOG2N-1:0] :
                                 (pick == 2'd1) ? line_1[LOG2N-1:0] : line_2[LOG2N-1:0];

    localparam [11:0] SEGMENT_MASK = (N / 64) - 1;

    wire [11:0] wide_line = {{(12 - LOG2N){1'b0}}, setup_line};
    wire        regular   = (wide_line & SEGMENT_MASK) == 12'd0;
    wire        wrap_cut  = (wrap_line & SEGMENT_MASK) != 12'd0;
    wire        wrap_here = wrap_enable & wrap_cut & (wrap_line == wide_line);
    wire [6:0]  segment   = regular ? {1'b0, setup_line[LOG2N-1:SEGMENT]} : 7'd64;
    wire [3:0]  first     = {1'b0, setup_group, 1'b0} + {2'b00, setup_group};

    // Row 3(10s + t) of the first term, as 32s - 2s + 3t
    wire [10:0] first_row = {segment, 4'd0} + {segment, 4'd0} - {3'd0, segment, 1'b0} +
                            {6'd0, first, 1'b0} + {7'd0, first};

    wire [2:0] last_slot = job_load ? 3'd3 : 3'd4;
    wire       last_op   = (job_term == job_final) && (job_slot == last_slot);

    // =======================================================================
    // Next state
    // =======================================================================
    reg [LOG2N:0]   line_next [0:2];
    reg [2:0]       pending_next;
    reg [2:0]       done_next;
    reg             job_setup_next;
    reg             job_active_next;
    reg [1:0]       setup_group_next;
    reg [LOG2N-1:0] setup_line_next;
    reg [1:0]       job_group_next;
    reg             job_load_next;
    reg [3:0]       job_term_next;
    reg [3:0]       job_final_next;
    reg [2:0]       job_slot_next;
    reg [10:0]      job_row_next;

    wire [LOG2N:0] line_now [0:2];
    assign line_now[0] = line_0;
    assign line_now[1] = line_1;
    assign line_now[2] = line_2;

    integer group;

    always @(*) begin
        for (group = 0; group < 3; group = group + 1)
            line_next[group] = line_now[group];
        pending_next     = pending;
        done_next        = done;
        job_setup_next   = job_setup;
        job_active_next  = job_active;
        setup_group_next = setup_group;
        setup_line_next  = setup_line;
        job_group_next   = job_group;
        job_load_next    = job_load;
        job_term_next    = job_term;
        job_final_next   = job_final;
        job_slot_next    = job_slot;
        job_row_next     = job_row;

        // Jobs
        if (begin_job) begin
            job_setup_next   = 1'b1;
            setup_group_next = pick;
            setup_line_next  = pick_line;
        end else if (job_setup) begin
            job_setup_next  = 1'b0;
            job_active_next = 1'b1;
            job_group_next  = setup_group;
            job_load_next   = regular | wrap_here;
            job_term_next   = first;
            job_final_next  = first + ((setup_group == 2'd2) ? 4'd3 : 4'd2);
            job_slot_next   = 3'd0;
            job_row_next    = first_row;
        end else if (job_active) begin
            if (job_slot == last_slot) begin
                job_slot_next = 3'd0;
                job_term_next = job_term + 4'd1;
                job_row_next  = job_row + 11'd3;
                if (job_term == job_final)
                    job_active_next = 1'b0;
            end else
                job_slot_next = job_slot + 3'd1;
        end

        // Lines
        for (group = 0; group < 3; group = group + 1) begin
            if (begin_job && pick == group[1:0])
                pending_next[group] = 1'b0;
            if (finish && finish_group == group[1:0])
                done_next[group] = 1'b1;
            if (take_held[group]) begin
                line_next[group] = line_now[group] + 1'b1;
                if (line_now[group] == N - 1)
                    done_next[group] = 1'b1;
                else begin
                    done_next[group]    = 1'b0;
                    pending_next[group] = 1'b1;
                end
            end
        end

        if (start) begin
            for (group = 0; group < 3; group = group + 1)
                line_next[group] = {(LOG2N + 1){1'b0}};
            pending_next    = 3'b111;
            done_next       = 3'b000;
            job_setup_next  = 1'b0;
            job_active_next = 1'b0;
        end

        control_next = {line_next[0], line_next[1], line_next[2], pending_next, done_next,
                        job_setup_next, job_active_next, setup_group_next, setup_line_next,
                        job_group_next, job_load_next, job_term_next, job_final_next,
                        job_slot_next, job_row_next};
    end

    always @(posedge clk or posedge rst)
        if (rst)
            late <= 1'b0;
        else
            late <= ~start & |(take & ~done);

    // =======================================================================
    // Operation pipeline
    // =======================================================================
    // One slot per cycle. A load term reads its three seed rows in slots 0-2
    // and writes C0-C3 in slots 0-3. An update term reads v, d1, d2, d3 in
    // slots 0-3, writes the sums in slots 1-3 and rewrites d3 in slot 4, so
    // every state word is corrected once per line.
    localparam COMPUTE = 5;
    localparam FINISH  = COMPUTE + 3;

    // Every stage of the operation fields is triplicated and voted, because
    // a flip would expand or store the wrong term
    localparam FIELDS = 12;

    wire       op_valid [1:FINISH];
    wire       op_load  [1:FINISH];
    wire [3:0] op_term  [1:FINISH];
    wire [2:0] op_slot  [1:FINISH];
    wire [1:0] op_group [1:FINISH];
    wire       op_last  [1:FINISH];

    wire [FIELDS-1:0] op_fields [0:FINISH];

    assign op_fields[0] = {job_active, job_load, job_term, job_slot, job_group, last_op};

    genvar op_stage;
    generate
        for (op_stage = 1; op_stage <= FINISH; op_stage = op_stage + 1) begin : g_op
            wire [FIELDS-1:0] previous_fields = op_fields[op_stage - 1];

            fft_tmr #(.WIDTH(FIELDS)) u_fields (
                .clk(clk), .rst(rst), .en(1'b1),
                .d({previous_fields[FIELDS-1] & ~start, previous_fields[FIELDS-2:0]}),
                .q(op_fields[op_stage])
            );

            assign {op_valid[op_stage], op_load[op_stage], op_term[op_stage], op_slot[op_stage],
                    op_group[op_stage], op_last[op_stage]} = op_fields[op_stage];
        end
    endgenerate

    // Seed rows come back COMPUTE cycles after the read
    assign seed_read = job_active & job_load & (job_slot != 3'd3);
    assign seed_row  = job_row + {9'd0, job_slot[1:0]};

    // =======================================================================
    // State words, SECDED in distributed RAM
    // =======================================================================
    (* ram_style = "distributed" *)
    reg [WORD_WIDTH-1:0] state [0:39];

    // The read address has its own voted register, loaded with the next
    // term and slot, so that its vote sits beside the RAM and not beside
    // the control
    wire [5:0] read_address;

    fft_tmr #(.WIDTH(6)) u_read_address (
        .clk(clk), .rst(rst), .en(1'b1), .d({job_term_next, job_slot_next[1:0]}),
        .q(read_address)
    );
    reg  [WORD_WIDTH-1:0] raw_1;
    reg  [47:0] word_3;
    reg  [47:0] word_4;
    reg  [47:0] word_5;
    reg         read_1;
    reg         read_2;

    wire [47:0] word_2;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [WORD_WIDTH-1:0] repaired_2;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        single_2;
    wire        double_2;

    phase_secded_pipe #(.DATA_WIDTH(48)) u_check (
        .clk(clk), .word(raw_1), .data(word_2), .corrected_word(repaired_2),
        .single_error(single_2), .double_error(double_2)
    );

    always @(posedge clk) begin
        raw_1  <= state[read_address];
        read_1 <= job_active & ~job_load & (job_slot != 3'd4);
        read_2 <= read_1;
        word_3 <= word_2;
        word_4 <= word_3;
        word_5 <= word_4;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            corrected     <= 1'b0;
            uncorrectable <= 1'b0;
        end else begin
            corrected     <= read_2 & single_2;
            uncorrectable <= read_2 & double_2;
        end

    // =======================================================================
    // Sums and seed words
    // =======================================================================
    reg  [63:16] last_row;
    reg  [47:0]  previous;
    reg  [47:0]  value_6;
    wire         write_6;
    wire [5:0]   address_6;

    wire [2:0]  slot_5 = op_slot[COMPUTE];
    wire        load_5 = op_load[COMPUTE];
    reg  [47:0] seed_word;

    always @(*)
        case (slot_5[1:0])
            2'd0:    seed_word = seed_data[47:0];
            2'd1:    seed_word = {seed_data[31:0], last_row[63:48]};
            2'd2:    seed_word = {seed_data[15:0], last_row[63:32]};
            default: seed_word = last_row[63:16];
        endcase

    always @(posedge clk) begin
        if (load_5 && slot_5 != 3'd3)
            last_row <= seed_data[63:16];
        previous <= word_5;

        if (load_5)
            value_6 <= seed_word;
        else if (slot_5 == 3'd4)
            value_6 <= previous;
        else
            value_6 <= previous + word_5;
    end

    // The state write command is voted, because a flip would store a word
    // with a good code at the wrong place
    fft_tmr #(.WIDTH(7)) u_write_6 (
        .clk(clk), .rst(rst), .en(1'b1),
        .d({op_valid[COMPUTE] & (load_5 | (slot_5 != 3'd0)),
            op_term[COMPUTE], load_5 ? slot_5[1:0] : slot_5[1:0] - 2'd1}),
        .q({write_6, address_6})
    );

    wire [WORD_WIDTH-1:0] write_word;

    secded_encode #(.DATA_WIDTH(48)) u_encode (
        .data(value_6), .word(write_word)
    );

    always @(posedge clk)
        if (write_6)
            state[address_6] <= write_word;

    // =======================================================================
    // Terms of the next line
    // =======================================================================
    // The write enable of each term is decoded a stage ahead and voted per
    // term, because the decode behind the field vote drove 432 clock
    // enables. Term 9 is the azimuth weight.
    wire [9:0] term_6;
    reg  [9:0] term_5;

    always @(*) begin : term_decode
        integer index;
        for (index = 0; index < 10; index = index + 1)
            term_5[index] = op_valid[COMPUTE] & (load_5 ? slot_5 == 3'd0 : slot_5 == 3'd1) &
                            (op_term[COMPUTE] == index[3:0]);
    end

    fft_tmr #(.WIDTH(10)) u_term_6 (.clk(clk), .rst(rst), .en(1'b1), .d(term_5), .q(term_6));

    // A job ends when its azimuth weight is in place, two cycles after the
    // last state word
    assign finish       = op_valid[FINISH] & op_last[FINISH];
    assign finish_group = op_group[FINISH];

    reg [47:0] term_value [0:8];

    // g = clamp(rsh(v9, 30), 0, 131,071), rsh with ties to even
    wire        weight_up   = value_6[29] & ((|value_6[28:0]) | value_6[30]);
    reg  [18:0] weight_half;
    wire        weight_7;

    fft_tmr u_weight_7 (.clk(clk), .rst(rst), .en(1'b1), .d(term_6[9]), .q(weight_7));

    integer term;

    always @(posedge clk) begin
        for (term = 0; term < 9; term = term + 1)
            if (term_6[term])
                term_value[term] <= value_6;

        weight_half <= {value_6[47], value_6[47:30]} + {18'd0, weight_up};
        if (weight_7)
            phi3_weight <= weight_half[18] ? 17'd0 : weight_half[17] ? 17'h1FFFF : weight_half[16:0];
    end

    assign phi1_phase = term_value[0];
    assign phi1_step  = term_value[1];
    assign phi1_curve = term_value[2];
    assign phi2_phase = term_value[3];
    assign phi2_step  = term_value[4];
    assign phi2_curve = term_value[5];
    assign phi3_phase = term_value[6];
    assign phi3_step  = term_value[7];
    assign phi3_curve = term_value[8];

endmodule

`default_nettype wire
