// ---------------------------------------------------------------------------
// core_pass3.v : pass 3 pipeline into the output crossing
// ---------------------------------------------------------------------------
`default_nettype none

module core_pass3 #(
    parameter LOG2N        = 12,
    parameter TWIDDLE_DIR  = "build/fft/twiddle",
    parameter RESET_COPIES = 1
) (
    input  wire                    clk,
    input  wire [RESET_COPIES-1:0] rst,

    input  wire                    start,
    input  wire [1:0]              start_set,
    input  wire signed [7:0]       start_max,
    input  wire signed [4:0]       start_shift,
    input  wire [15:0]             start_block,
    input  wire [15:0]             start_take,
    input  wire [5:0]              start_flags,
    input  wire                    abandon,
    output wire                    busy,
    output wire                    written,
    output wire                    sent,
    output wire                    abandoned,
    output reg  [2*LOG2N:0]        done_saturations,
    output reg  [LOG2N:0]          done_parity_lines,

    input  wire                    dr_valid,
    input  wire                    dr_sol,
    input  wire [11:0]             dr_line_index,
    input  wire [15:0]             dr_sample_re,
    input  wire [15:0]             dr_sample_im,
    input  wire                    dr_parity_error,
    output wire                    dr_take,

    output wire                    exponent_enable,
    output wire                    exponent_active,
    output wire [1:0]              exponent_set,
    output wire [LOG2N-1:0]        exponent_address,
    input  wire signed [7:0]       exponent,
    input  wire                    exponent_error,

    output reg                     table_corrected,
    output reg                     table_error,

    input  wire                    out_clk,
    input  wire                    out_rst,
    output wire                    source_ready,
    output wire [15:0]             source_block,
    output wire [15:0]             source_line,
    output wire [15:0]             source_exponent,
    output wire [15:0]             source_take,
    input  wire                    source_read,
    input  wire [LOG2N-1:0]        source_index,
    output wire [31:0]             source_data,
    output wire                    source_status_valid,
    output wire [31:0]             source_status,
    input  wire                    source_done,
    output wire                    source_cut
);

    localparam N = 1 << LOG2N;

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_RUN   = 2'd2;
    localparam [1:0] STATE_FLUSH = 2'd3;

    // =======================================================================
    // Local reset
    // =======================================================================
    // Every register of the unit takes rst through a local stage, so that the
    // engine's reset nets end here and the unit leaves reset one cycle after
    // the other units of the core, all of it in the same cycle. Each
    // triplicated group has a stage per copy of its own (core_staged_tmr),
    // and the single registers share the vote of u_unit_reset.
    wire [2:0] reset_in;
    wire [2:0] unit_reset_copy;
    wire       unit_reset;

    generate
        if (RESET_COPIES == 3) begin : own_resets
            assign reset_in = rst;
        end else begin : shared_reset
            assign reset_in = {3{rst[0]}};
        end
    endgenerate

    rst_fanout u_unit_reset (
        .clk(clk), .rst_in(reset_in), .rst_copy(unit_reset_copy), .rst(unit_reset)
    );

    // =======================================================================
    // Advance
    // =======================================================================
    // The advance is decided two cycles ahead and registered beside the
    // control as en_soon. The transform takes three more copies, left
    // unvoted so that each of its enable copies votes them itself. Every
    // copy forms the decision in logic of its own from registered inputs.
    // The reader and the transform register it again for each group of
    // their own, the output stage here.
    wire [2:0] advance_reset;
    wire [2:0] en_soon_copies;
    wire       en_soon;
    wire [2:0] en_soon_transform;
    wire       en_popping;
    wire       en_reader;
    wire       en_output;
    wire       en_exponent;

    wire       allow;
    wire [1:0] state;
    wire [2:0] queue_count;

    /* verilator lint_off PINCONNECTEMPTY */
    rst_fanout u_advance_reset (.clk(clk), .rst_in(reset_in), .rst_copy(advance_reset), .rst());
    /* verilator lint_on PINCONNECTEMPTY */

    core_advance u_en_soon (
        .clk(clk), .rst(advance_reset), .allow(allow), .state(state), .count(queue_count),
        .popping(en_popping), .soon(en_soon), .copies(en_soon_copies)
    );

    tmr_vote u_en_soon_vote (
        .a(en_soon_copies[0]), .b(en_soon_copies[1]), .c(en_soon_copies[2]), .y(en_soon)
    );

    core_advance u_en_soon_transform (
        .clk(clk), .rst(advance_reset), .allow(allow), .state(state), .count(queue_count),
        .popping(en_popping), .soon(en_soon), .copies(en_soon_transform)
    );

    core_staged_tmr u_en_popping  (.clk(clk), .rst_in(reset_in), .en(1'b1), .d(en_soon), .q(en_popping));
    core_staged_tmr u_en_reader   (.clk(clk), .rst_in(reset_in), .en(1'b1), .d(en_soon), .q(en_reader));
    core_staged_tmr u_en_output   (.clk(clk), .rst_in(reset_in), .en(1'b1), .d(en_soon), .q(en_output));

    // The exponent look-up of the sets in the other engine has an enable
    // register of its own, which is placed there
    core_staged_tmr u_en_exponent (.clk(clk), .rst_in(reset_in), .en(1'b1), .d(en_soon), .q(en_exponent));

    // The enable registers of the reader and the transform are reset by a
    // local copy of unit_reset that is released one cycle late, as in
    // core_pass12
    wire enable_reset;

    /* verilator lint_off PINCONNECTEMPTY */
    rst_fanout u_enable_reset (
        .clk(clk), .rst_in(unit_reset_copy), .rst_copy(), .rst(enable_reset)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The transform takes its own copy of the pipeline reset
    wire hold;
    wire hold_seen;
    wire pipeline_reset;
    wire reset_transform;

    core_staged_tmr #(.WIDTH(2), .RESET_VALUE(2'b11)) u_resets (
        .clk(clk), .rst_in(reset_in), .en(1'b1), .d({abandon | hold, hold}), .q({pipeline_reset, hold_seen})
    );

    core_staged_tmr #(.RESET_VALUE(1'b1)) u_reset_transform (
        .clk(clk), .rst_in(reset_in), .en(1'b1), .d(abandon | hold), .q(reset_transform)
    );

    // The output crossing drops a half-written line a cycle after abandon,
    // when the pipeline reset has stopped the writes
    wire drop_line;

    core_staged_tmr u_drop (.clk(clk), .rst_in(reset_in), .en(1'b1), .d(abandon), .q(drop_line));

    // =======================================================================
    // Drain control, triplicated
    // =======================================================================
    wire [1:0]        set;
    wire signed [7:0] top;
    wire signed [4:0] shift;
    wire [15:0]       block;
    wire [15:0]       take;
    wire [5:0]        flags;
    wire [LOG2N:0]    lines_done;
    wire              end_pending;
    wire [1:0]        end_mark;

    wire        last_pop;
    wire        room;
    wire        record_write;
    wire [1:0]  lines_written;
    wire [1:0]  lines_sent;

    wire idle       = state == STATE_IDLE;
    wire begin_pass = idle & start & ~hold;
    wire lose       = abandon | (hold & ~hold_seen);

    wire [LOG2N:0] lines_next = lines_done + {{LOG2N{1'b0}}, record_write};
    wire           finished   = lines_done == N;

    reg [1:0] state_next;
    always @(*) begin
        state_next = state;
        if (lose)
            state_next = STATE_IDLE;
        else
            case (state)
                STATE_IDLE:  if (begin_pass) state_next = STATE_RUN;
                STATE_RUN:   if (last_pop) state_next = STATE_FLUSH;
                default:     if (finished) state_next = STATE_IDLE;
            endcase
    end

    wire mark_end   = (state == STATE_FLUSH) & finished & ~lose;
    wire clear_mark = lose | (end_pending & (lines_sent == end_mark));

    // eo = E2 - 2 + n + S
    localparam signed [7:0] EXPONENT_BASE = LOG2N - 2;

    core_staged_tmr #(.WIDTH(2 + 2 + 8 + 5 + 16 + 16 + 6 + LOG2N + 1 + 1 + 2)) u_control (
        .clk(clk), .rst_in(reset_in), .en(1'b1),
        .d({state_next,
            begin_pass ? start_set   : set,
            begin_pass ? start_max   : top,
            begin_pass ? start_shift : shift,
            begin_pass ? start_block : block,
            begin_pass ? start_take  : take,
            begin_pass ? start_flags : flags,
            idle ? {(LOG2N + 1){1'b0}} : lines_next,
            mark_end | (end_pending & ~clear_mark),
            mark_end ? lines_written : end_mark}),
        .q({state, set, top, shift, block, take, flags, lines_done, end_pending, end_mark})
    );

    wire [7:0] output_exponent = top + EXPONENT_BASE + {{3{shift[4]}}, shift};

    assign allow = room & ~abandon & ~hold;
    assign busy    = ~idle;

    core_staged_tmr #(.WIDTH(3)) u_pulses (
        .clk(clk), .rst_in(reset_in), .en(1'b1),
        .d({mark_end, end_pending & (lines_sent == end_mark) & ~lose,
            hold & ~hold_seen & (~idle | end_pending)}),
        .q({written, sent, abandoned})
    );

    // =======================================================================
    // Reader and alignment
    // =======================================================================
    wire             aligned_valid;
    wire             aligned_sol;
    wire [17:0]      aligned_re;
    wire [17:0]      aligned_im;
    wire             tag_push;
    wire [LOG2N-1:0] tag_line;
    wire             tag_error;

    /* verilator lint_off PINCONNECTEMPTY */
    core_reader #(.LOG2N(LOG2N)) u_reader (
        .clk                 (clk),
        .rst                 (pipeline_reset),
        .enable_rst          (enable_reset),
        .en_ahead            (en_soon),
        .clear               (idle),
        .accept              (state == STATE_RUN),
        .feeding             (state == STATE_RUN),
        .align_enable        (1'b1),
        .top_exponent        (top),
        .stream_valid        (dr_valid),
        .stream_sol          (dr_sol),
        .stream_line         (dr_line_index),
        .stream_re           (dr_sample_re),
        .stream_im           (dr_sample_im),
        .stream_missing      (1'b0),
        .stream_parity_error (dr_parity_error),
        .stream_take         (dr_take),
        .exponent_enable     (),
        .exponent_address    (exponent_address),
        .exponent            (exponent),
        .exponent_error      (exponent_error),
        .queue_count         (queue_count),
        .last_pop            (last_pop),
        .out_valid           (aligned_valid),
        .out_sol             (aligned_sol),
        .out_re              (aligned_re),
        .out_im              (aligned_im),
        .tag_push            (tag_push),
        .tag_line            (tag_line),
        .tag_error           (tag_error)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign exponent_enable = en_exponent;
    assign exponent_active = ~idle;
    assign exponent_set    = set;

    // =======================================================================
    // Azimuth IFFT, in transform position order
    // =======================================================================
    wire        transform_valid;
    wire        transform_sol;
    wire [17:0] transform_re;
    wire [17:0] transform_im;
    wire        transform_error;
    wire        transform_saturation;
    wire        transform_corrected;
    wire        transform_uncorrectable;

    fft_r22sdf #(
        .LOG2N(LOG2N), .INVERSE(1), .TWIDDLE_DIR(TWIDDLE_DIR)
    ) u_transform (
        .clk             (clk),
        .rst             (reset_transform),
        .enable_rst      (enable_reset),
        .en_ahead        (en_soon_transform),
        .in_valid        (aligned_valid),
        .in_sol          (aligned_sol),
        .in_re           (aligned_re),
        .in_im           (aligned_im),
        .out_valid       (transform_valid),
        .out_sol         (transform_sol),
        .out_re          (transform_re),
        .out_im          (transform_im),
        .out_error       (transform_error),
        .out_saturation  (transform_saturation),
        .table_corrected (transform_corrected),
        .table_error     (transform_uncorrectable)
    );

    always @(posedge clk or posedge unit_reset)
        if (unit_reset) begin
            table_corrected <= 1'b0;
            table_error     <= 1'b0;
        end else begin
            table_corrected <= transform_corrected;
            table_error     <= transform_uncorrectable;
        end

    // The transform hands over a line's flags in the first enabled cycle
    // after its last sample.
    reg  [LOG2N-1:0] transform_position;
    reg              flags_due;
    reg  [1:0]       transform_flags;
    wire [LOG2N-1:0] transform_at = transform_sol ? {LOG2N{1'b0}} : transform_position;

    always @(posedge clk or posedge pipeline_reset)
        if (pipeline_reset)
            flags_due <= 1'b0;
        else if (en_output)
            flags_due <= transform_valid & (transform_at == N - 1);

    always @(posedge clk)
        if (en_output) begin
            if (transform_valid)
                transform_position <= transform_at + 1'b1;
            if (flags_due)
                transform_flags <= {transform_saturation, transform_error};
        end

    // =======================================================================
    // Output, o = sat16(shift(x, -S))
    // =======================================================================
    // Shift controls of the block, formed once from S and kept voted beside
    // the output stage, so no subtraction sits in the sample path
    wire        shift_left;
    wire        shift_none;
    wire [3:0]  right_amount;
    wire [3:0]  left_amount;
    wire [17:0] sticky_mask;

    wire [3:0] right_now = shift[3:0] - 4'd1;

    core_staged_tmr #(.WIDTH(2 + 4 + 4 + 18)) u_shift_controls (
        .clk(clk), .rst_in(reset_in), .en(1'b1),
        .d({shift[4], shift == 5'sd0, right_now, 4'd0 - shift[3:0],
            (18'd1 << right_now) - 18'd1}),
        .q({shift_left, shift_none, right_amount, left_amount, sticky_mask})
    );

    // First stage: q = x >>> S with its half bit and sticky bits, or x << -S
    function [27:0] scale(input [17:0] value, input left, input none, input [3:0] right,
                          input [3:0] amount, input [17:0] mask);
        reg signed [17:0] signed_value;
        reg signed [17:0] upper;
        reg signed [25:0] wide;
        begin
            signed_value = value;
            wide         = {{8{value[17]}}, value};
            if (left) begin
                wide  = wide <<< amount;
                scale = {wide, 2'b00};
            end else if (none) begin
                scale = {wide, 2'b00};
            end else begin
                upper = signed_value >>> right;
                scale = {{9{upper[17]}}, upper[17:1], upper[0], |(value & mask)};
            end
        end
    endfunction

    // Second stage: round to even, then sat16
    function [16:0] clamp(input [27:0] parts);
        reg signed [26:0] rounded;
        reg               up;
        begin
            up      = parts[1] & (parts[0] | parts[2]);
            rounded = {parts[27], parts[27:2]} + {26'd0, up};
            if (rounded > 27'sd32767)
                clamp = {1'b1, 16'h7FFF};
            else if (rounded < -27'sd32768)
                clamp = {1'b1, 16'h8000};
            else
                clamp = {1'b0, rounded[15:0]};
        end
    endfunction

    // The valid bits of both output stages are triplicated, because a flip
    // would add or drop a sample of the line
    wire       scaled_valid;
    reg        scaled_sol;
    reg [27:0] scaled_re;
    reg [27:0] scaled_im;

    fft_tmr u_scaled_valid (
        .clk(clk), .rst(pipeline_reset), .en(en_output), .d(transform_valid), .q(scaled_valid)
    );

    always @(posedge clk)
        if (en_output) begin
            scaled_sol <= transform_sol;
            scaled_re  <= scale(transform_re, shift_left, shift_none, right_amount, left_amount,
                                sticky_mask);
            scaled_im  <= scale(transform_im, shift_left, shift_none, right_amount, left_amount,
                                sticky_mask);
        end

    wire [16:0] clamped_re = clamp(scaled_re);
    wire [16:0] clamped_im = clamp(scaled_im);

    wire        out_valid;
    reg         out_sol;
    reg         out_clamped;
    reg  [31:0] out_sample;

    fft_tmr u_out_valid (
        .clk(clk), .rst(pipeline_reset), .en(en_output), .d(scaled_valid), .q(out_valid)
    );

    always @(posedge clk)
        if (en_output) begin
            out_sol     <= scaled_sol;
            out_clamped <= clamped_re[16] | clamped_im[16];
            out_sample  <= {clamped_im[15:0], clamped_re[15:0]};
        end

    // =======================================================================
    // Line records
    // =======================================================================
    wire write = en_output & out_valid;

    // The output position publishes the lines, so it is triplicated
    wire [LOG2N-1:0] out_position;
    reg  [LOG2N:0]   clamp_count;
    reg  [LOG2N-1:0] record_line;
    reg              record_error;
    wire [LOG2N:0]   line_tag;
    wire [LOG2N-1:0] out_at    = out_sol ? {LOG2N{1'b0}} : out_position;
    wire             out_start = write & out_sol;
    wire [LOG2N:0]   count_now = (out_sol ? {(LOG2N + 1){1'b0}} : clamp_count) +
                                 {{LOG2N{1'b0}}, out_clamped};

    assign record_write = write & (out_at == N - 1);

    core_line_tags #(.WIDTH(LOG2N + 1), .DEPTH_LOG2(2)) u_line_tags (
        .clk       (clk),
        .rst       (pipeline_reset),
        .clear     (idle),
        .push      (en_reader & tag_push),
        .push_data ({tag_line, tag_error}),
        .pop       (out_start),
        .head_data (line_tag)
    );

    core_staged_tmr #(.WIDTH(LOG2N)) u_out_position (
        .clk(clk), .rst_in(reset_in), .en(1'b1), .d(write ? out_at + 1'b1 : out_position), .q(out_position)
    );

    always @(posedge clk)
        if (write) begin
            clamp_count  <= count_now;
            if (out_sol) begin
                record_line  <= line_tag[LOG2N:1];
                record_error <= line_tag[0];
            end
        end

    wire [LOG2N-1:0] line_now  = out_sol ? line_tag[LOG2N:1] : record_line;
    wire             error_now = (out_sol ? line_tag[0] : record_error) | transform_flags[0];
    wire             clamp_now = (count_now != {(LOG2N + 1){1'b0}}) | transform_flags[1];
    wire [15:0]      count_out = {{(15 - LOG2N){1'b0}}, count_now};

    wire [31:0] status = {count_out, 8'd0, flags, clamp_now, error_now};

    core_output_buffer #(.LOG2N(LOG2N)) u_buffer (
        .clk                 (clk),
        .rst                 (unit_reset),
        .hold                (hold),
        .write               (write),
        .write_data          (out_sample),
        .write_soon          (en_soon),
        .drop                (drop_line),
        .room                (room),
        .record_write        (record_write),
        .record_line         (line_now),
        .record_block        (block),
        .record_take         (take),
        .record_exponent     (output_exponent),
        .record_status       (status),
        .lines_written       (lines_written),
        .lines_sent          (lines_sent),
        .out_clk             (out_clk),
        .out_rst             (out_rst),
        .source_ready        (source_ready),
        .source_block        (source_block),
        .source_line         (source_line),
        .source_exponent     (source_exponent),
        .source_take         (source_take),
        .source_read         (source_read),
        .source_index        (source_index),
        .source_data         (source_data),
        .source_status_valid (source_status_valid),
        .source_status       (source_status),
        .source_done         (source_done),
        .cut                 (source_cut)
    );

    // =======================================================================
    // Drain results
    // =======================================================================
    // Events are registered beside the output stage and counted a cycle
    // later, so the counters' carry chains do not hang off the output
    // enable. written follows the last record by two cycles and still sees
    // both counts complete.
    reg clamp_seen;
    reg flagged_seen;

    always @(posedge clk or posedge unit_reset)
        if (unit_reset) begin
            clamp_seen   <= 1'b0;
            flagged_seen <= 1'b0;
        end else begin
            clamp_seen   <= ~idle & write & out_clamped;
            flagged_seen <= ~idle & record_write & error_now;
        end

    always @(posedge clk or posedge unit_reset)
        if (unit_reset) begin
            done_saturations  <= {(2 * LOG2N + 1){1'b0}};
            done_parity_lines <= {(LOG2N + 1){1'b0}};
        end else if (begin_pass) begin
            done_saturations  <= {(2 * LOG2N + 1){1'b0}};
            done_parity_lines <= {(LOG2N + 1){1'b0}};
        end else begin
            done_saturations  <= done_saturations + {{(2 * LOG2N){1'b0}}, clamp_seen};
            done_parity_lines <= done_parity_lines + {{LOG2N{1'b0}}, flagged_seen};
        end

endmodule

// ===========================================================================
// Triplicated register with a reset stage per copy
// ===========================================================================
// Each copy takes its reset from a stage of its own, so that a wide group of
// copies needs no voted reset spread over all three. The stages release in
// the cycle of any other rst_fanout on the same three resets. The module is
// kept in this file so that every file list naming core_pass3.v has it.
/* verilator lint_off DECLFILENAME */
module core_staged_tmr #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire [2:0]       rst_in,
    input  wire             en,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    wire [2:0]       reset;
    wire [WIDTH-1:0] copy_a;
    wire [WIDTH-1:0] copy_b;
    wire [WIDTH-1:0] copy_c;

    /* verilator lint_off PINCONNECTEMPTY */
    rst_fanout u_reset (.clk(clk), .rst_in(rst_in), .rst_copy(reset), .rst());
    /* verilator lint_on PINCONNECTEMPTY */

    // Separate hierarchy keeps synthesis from merging the copies
    (* keep_hierarchy *)
    fft_tmr_reg #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_copy_a (
        .clk(clk), .rst(reset[0]), .en(en), .d(d), .q(copy_a)
    );

    (* keep_hierarchy *)
    fft_tmr_reg #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_copy_b (
        .clk(clk), .rst(reset[1]), .en(en), .d(d), .q(copy_b)
    );

    (* keep_hierarchy *)
    fft_tmr_reg #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_copy_c (
        .clk(clk), .rst(reset[2]), .en(en), .d(d), .q(copy_c)
    );

    tmr_vote #(.WIDTH(WIDTH)) u_vote (
        .a(copy_a), .b(copy_b), .c(copy_c), .y(q)
    );

endmodule

// ===========================================================================
// Staged triplicated register with its copies left unvoted
// ===========================================================================
module core_staged_copies #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire               clk,
    input  wire [2:0]         rst_in,
    input  wire               en,
    input  wire [WIDTH-1:0]   d,
    output wire [3*WIDTH-1:0] copies
);

    wire [2:0] reset;

    /* verilator lint_off PINCONNECTEMPTY */
    rst_fanout u_reset (.clk(clk), .rst_in(rst_in), .rst_copy(reset), .rst());
    /* verilator lint_on PINCONNECTEMPTY */

    (* keep_hierarchy *)
    fft_tmr_reg #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_copy_a (
        .clk(clk), .rst(reset[0]), .en(en), .d(d), .q(copies[0 +: WIDTH])
    );

    (* keep_hierarchy *)
    fft_tmr_reg #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_copy_b (
        .clk(clk), .rst(reset[1]), .en(en), .d(d), .q(copies[WIDTH +: WIDTH])
    );

    (* keep_hierarchy *)
    fft_tmr_reg #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_copy_c (
        .clk(clk), .rst(reset[2]), .en(en), .d(d), .q(copies[2 * WIDTH +: WIDTH])
    );

endmodule
/* verilator lint_on DECLFILENAME */

`default_nettype wire
