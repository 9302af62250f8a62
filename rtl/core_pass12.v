// ---------------------------------------------------------------------------
// core_pass12.v : pass 1 and pass 2 pipelines with exponent sets
// ---------------------------------------------------------------------------
`default_nettype none

module core_pass12 #(
    parameter LOG2N       = 12,
    parameter TWIDDLE_DIR = "build/fft/twiddle",
    parameter TABLE_DIR   = "build/phase/tables"
) (
    input  wire                    clk,
    input  wire                    rst,

    input  wire                    start,
    input  wire [1:0]              start_pass,
    input  wire [1:0]              start_read_set,
    input  wire [1:0]              start_write_set,
    input  wire signed [7:0]       start_read_max,
    input  wire                    abandon,
    output wire                    busy,
    output wire                    done,
    output wire signed [7:0]       done_max,
    output reg  [2*LOG2N+1:0]      done_saturations,
    output reg  [LOG2N:0]          done_parity_lines,
    output reg                     done_phase_late,
    output wire                    pair_mode,

    input  wire                    rd_valid,
    input  wire                    rd_sol,
    input  wire [11:0]             rd_line_index,
    input  wire [15:0]             rd_sample_re,
    input  wire [15:0]             rd_sample_im,
    input  wire                    rd_missing,
    input  wire                    rd_parity_error,
    output wire                    rd_take,

    output wire                    wr_push,
    output wire                    wr_sol,
    output wire [11:0]             wr_line_index,
    output wire [15:0]             wr_sample_re,
    output wire [15:0]             wr_sample_im,
    input  wire                    wr_space,
    input  wire                    wr_error,

    input  wire [12:0]             table_address,
    input  wire [47:0]             table_data,
    input  wire                    table_write,
    output wire                    table_ready,

    input  wire                    drain_exponent_enable,
    input  wire                    drain_exponent_active,
    input  wire [1:0]              drain_exponent_set,
    input  wire [LOG2N-1:0]        drain_exponent_address,
    output wire signed [7:0]       drain_exponent,
    output wire                    drain_exponent_error,

    input  wire                    phase_scrub_request,
    input  wire                    exponent_scrub_request,
    output reg                     secded_corrected,
    output reg                     secded_uncorrectable
);

    localparam N     = 1 << LOG2N;
    localparam COUNT = 2 * LOG2N + 1;

    localparam [COUNT-1:0] ALL_SAMPLES = N * N;

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_PREPARE = 2'd1;
    localparam [1:0] STATE_RUN     = 2'd2;
    localparam [1:0] STATE_FLUSH   = 2'd3;

    // =======================================================================
    // Advance
    // =======================================================================
    // One enable moves the whole pipeline. It is decided two cycles ahead
    // and registered beside the control as en_soon, with three more copies
    // for each transform. Those are left unvoted, and every enable copy in
    // the transform votes them itself. Each copy forms the decision in
    // logic of its own from registered inputs, so the nets to the far
    // transforms start at registers. The transforms, the phase units and
    // the reader take it as en_ahead and register it again for each group
    // of their own, so no voted enable net fans out across a whole unit.
    wire [2:0] en_soon_copies;
    wire       en_soon;
    wire [2:0] en_soon_azimuth;
    wire [2:0] en_soon_range;
    wire [2:0] en_soon_inverse;
    wire       en_popping;
    wire       en_reader;
    wire       en_store;
    wire       sets_enable;

    wire       allow;
    wire [1:0] state;
    wire [2:0] queue_count;

    core_advance u_en_soon (
        .clk(clk), .rst({3{rst}}), .allow(allow), .state(state), .count(queue_count),
        .popping(en_popping), .soon(en_soon), .copies(en_soon_copies)
    );

    tmr_vote u_en_soon_vote (
        .a(en_soon_copies[0]), .b(en_soon_copies[1]), .c(en_soon_copies[2]), .y(en_soon)
    );

    core_advance u_en_soon_azimuth (
        .clk(clk), .rst({3{rst}}), .allow(allow), .state(state), .count(queue_count),
        .popping(en_popping), .soon(en_soon), .copies(en_soon_azimuth)
    );

    core_advance u_en_soon_range (
        .clk(clk), .rst({3{rst}}), .allow(allow), .state(state), .count(queue_count),
        .popping(en_popping), .soon(en_soon), .copies(en_soon_range)
    );

    core_advance u_en_soon_inverse (
        .clk(clk), .rst({3{rst}}), .allow(allow), .state(state), .count(queue_count),
        .popping(en_popping), .soon(en_soon), .copies(en_soon_inverse)
    );

    fft_tmr u_en_popping (.clk(clk), .rst(rst), .en(1'b1), .d(en_soon), .q(en_popping));
    fft_tmr u_en_reader  (.clk(clk), .rst(rst), .en(1'b1), .d(en_soon), .q(en_reader));
    fft_tmr u_en_store   (.clk(clk), .rst(rst), .en(1'b1), .d(en_soon), .q(en_store));

    // The enable registers of each transform, and those of the reader and
    // the phase units, are reset by a local copy of rst that is released
    // one cycle later. That keeps them off the reset net of the engine and
    // cannot change them, because en_soon is low in the first two cycles
    // after the release of rst.
    wire enable_reset;
    wire enable_reset_azimuth;
    wire enable_reset_range;
    wire enable_reset_inverse;

    /* verilator lint_off PINCONNECTEMPTY */
    rst_fanout u_enable_reset (
        .clk(clk), .rst_in({3{rst}}), .rst_copy(), .rst(enable_reset)
    );

    rst_fanout u_enable_reset_azimuth (
        .clk(clk), .rst_in({3{rst}}), .rst_copy(), .rst(enable_reset_azimuth)
    );

    rst_fanout u_enable_reset_range (
        .clk(clk), .rst_in({3{rst}}), .rst_copy(), .rst(enable_reset_range)
    );

    rst_fanout u_enable_reset_inverse (
        .clk(clk), .rst_in({3{rst}}), .rst_copy(), .rst(enable_reset_inverse)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // An abandoned pass leaves no line in the pipeline. Each transform and
    // phase unit takes its own copy of the reset, so no reset net spans the
    // three transforms.
    wire pipeline_reset;
    wire reset_azimuth;
    wire reset_range;
    wire reset_inverse;
    wire reset_phase_rd;
    wire reset_phase_2d;

    fft_tmr #(.RESET_VALUE(1'b1)) u_pipeline_reset (
        .clk(clk), .rst(rst), .en(1'b1), .d(abandon), .q(pipeline_reset)
    );

    fft_tmr #(.RESET_VALUE(1'b1)) u_reset_azimuth (
        .clk(clk), .rst(rst), .en(1'b1), .d(abandon), .q(reset_azimuth)
    );

    fft_tmr #(.RESET_VALUE(1'b1)) u_reset_range (
        .clk(clk), .rst(rst), .en(1'b1), .d(abandon), .q(reset_range)
    );

    fft_tmr #(.RESET_VALUE(1'b1)) u_reset_inverse (
        .clk(clk), .rst(rst), .en(1'b1), .d(abandon), .q(reset_inverse)
    );

    fft_tmr #(.RESET_VALUE(1'b1)) u_reset_phase_rd (
        .clk(clk), .rst(rst), .en(1'b1), .d(abandon), .q(reset_phase_rd)
    );

    fft_tmr #(.RESET_VALUE(1'b1)) u_reset_phase_2d (
        .clk(clk), .rst(rst), .en(1'b1), .d(abandon), .q(reset_phase_2d)
    );

    // =======================================================================
    // Pass control, triplicated
    // =======================================================================
    wire              pass_two;
    wire [1:0]        read_set;
    wire [1:0]        write_set;
    wire signed [7:0] read_max;
    wire signed [7:0] running_max;
    wire [COUNT-1:0]  pushed;

    wire              all_pushed;
    wire              last_pop;
    wire              phase_ready;
    wire              ready_seen;
    wire              expander_start;
    wire              write_busy;
    wire              exponent_due;
    wire              exponent_request;
    reg  signed [7:0] exponent_value;
    wire              store_start;

    wire take_pass = start & ((start_pass == 2'd1) | (start_pass == 2'd2));
    wire [COUNT-1:0] pushed_next = pushed + {{(COUNT - 1){1'b0}}, wr_push};
    wire finished = all_pushed & ~write_busy & ~exponent_due & ~exponent_request;

    reg [1:0] state_next;
    always @(*) begin
        state_next = state;
        if (abandon)
            state_next = STATE_IDLE;
        else
            case (state)
                STATE_IDLE:    if (take_pass) state_next = start_pass[1] ? STATE_PREPARE : STATE_RUN;
                STATE_PREPARE: if (!expander_start && ready_seen) state_next = STATE_RUN;
                STATE_RUN:     if (last_pop) state_next = STATE_FLUSH;
                default:       if (finished) state_next = STATE_IDLE;
            endcase
    end

    wire idle          = state == STATE_IDLE;
    wire begin_pass    = idle & take_pass;
    wire pass_two_next = begin_pass ? start_pass[1] : pass_two;

    wire signed [7:0] max_next = begin_pass ? -8'sd128 :
                                 (exponent_request && exponent_value > running_max) ? exponent_value :
                                 running_max;

    fft_tmr #(.WIDTH(2 + 1 + 2 + 2 + 8 + 8 + COUNT + 1)) u_control (
        .clk(clk), .rst(rst), .en(1'b1),
        .d({state_next,
            pass_two_next,
            begin_pass ? start_read_set  : read_set,
            begin_pass ? start_write_set : write_set,
            begin_pass ? start_read_max  : read_max,
            max_next,
            idle ? {COUNT{1'b0}} : pushed_next,
            ~idle & (wr_push ? pushed == ALL_SAMPLES - 1'b1 : all_pushed)}),
        .q({state, pass_two, read_set, write_set, read_max, running_max, pushed, all_pushed})
    );

    assign allow     = wr_space & ~abandon;
    assign busy      = ~idle;
    assign pair_mode = pass_two;
    assign done_max  = running_max;

    // Pulses of the pass, voted
    wire done_now = (state == STATE_FLUSH) & finished & ~abandon;

    // The expander's ready is taken one cycle late, after its start has
    // cleared it, so its own logic does not sit in front of the advance
    fft_tmr #(.WIDTH(5)) u_pulses (
        .clk(clk), .rst(rst), .en(1'b1),
        .d({begin_pass & start_pass[1], store_start, exponent_due, done_now,
            phase_ready & ~expander_start}),
        .q({expander_start, exponent_due, exponent_request, done, ready_seen})
    );

    // =======================================================================
    // Reader and alignment
    // =======================================================================
    wire [LOG2N-1:0]  pass_exponent_address;
    wire signed [7:0] pass_exponent;
    wire              pass_exponent_error;

    wire              aligned_valid;
    wire              aligned_sol;
    wire [17:0]       aligned_re;
    wire [17:0]       aligned_im;
    wire              tag_push;
    wire [LOG2N-1:0]  tag_line;
    wire              tag_error;

    // The exponent sets take their own copy of the advance, the reader's
    // look-up enable equals it
    /* verilator lint_off PINCONNECTEMPTY */
    core_reader #(.LOG2N(LOG2N)) u_reader (
        .clk                 (clk),
        .rst                 (pipeline_reset),
        .enable_rst          (enable_reset),
        .en_ahead            (en_soon),
        .clear               (idle),
        .accept              ((state == STATE_PREPARE) | (state == STATE_RUN)),
        .feeding             (state == STATE_RUN),
        .align_enable        (pass_two),
        .top_exponent        (read_max),
        .stream_valid        (rd_valid),
        .stream_sol          (rd_sol),
        .stream_line         (rd_line_index),
        .stream_re           (rd_sample_re),
        .stream_im           (rd_sample_im),
        .stream_missing      (rd_missing),
        .stream_parity_error (rd_parity_error),
        .stream_take         (rd_take),
        .exponent_enable     (),
        .exponent_address    (pass_exponent_address),
        .exponent            (pass_exponent),
        .exponent_error      (pass_exponent_error),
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

    // =======================================================================
    // Route to the pass
    // =======================================================================
    // The aligned sample is registered once more with its pass, so the
    // voted pass bit does not sit in front of the phase recursions.
    reg        first_valid;
    reg        first_sol;
    reg        second_valid;
    reg        second_sol;
    reg [17:0] routed_re;
    reg [17:0] routed_im;

    always @(posedge clk or posedge pipeline_reset)
        if (pipeline_reset) begin
            first_valid  <= 1'b0;
            first_sol    <= 1'b0;
            second_valid <= 1'b0;
            second_sol   <= 1'b0;
        end else if (en_reader) begin
            first_valid  <= aligned_valid & ~pass_two;
            first_sol    <= aligned_sol & ~pass_two;
            second_valid <= aligned_valid & pass_two;
            second_sol   <= aligned_sol & pass_two;
        end

    always @(posedge clk)
        if (en_reader) begin
            routed_re <= aligned_re;
            routed_im <= aligned_im;
        end

    // =======================================================================
    // Pass 1, azimuth FFT
    // =======================================================================
    wire              azimuth_valid;
    wire              azimuth_sol;
    wire [17:0]       azimuth_re;
    wire [17:0]       azimuth_im;
    wire signed [4:0] azimuth_shift;
    wire [17:0]       azimuth_peak;
    wire              azimuth_error;
    wire              azimuth_saturation;
    wire              azimuth_corrected;
    wire              azimuth_uncorrectable;

    fft_unit #(
        .LOG2N(LOG2N), .INVERSE(0), .TOP_INVERT(0), .NORMALIZE(1), .TWIDDLE_DIR(TWIDDLE_DIR)
    ) u_azimuth (
        .clk             (clk),
        .rst             (reset_azimuth),
        .enable_rst      (enable_reset_azimuth),
        .en_ahead        (en_soon_azimuth),
        .in_valid        (first_valid),
        .in_sol          (first_sol),
        .in_re           (routed_re),
        .in_im           (routed_im),
        .out_valid       (azimuth_valid),
        .out_sol         (azimuth_sol),
        .out_re          (azimuth_re),
        .out_im          (azimuth_im),
        .out_shift       (azimuth_shift),
        .out_peak        (azimuth_peak),
        .out_error       (azimuth_error),
        .out_saturation  (azimuth_saturation),
        .table_corrected (azimuth_corrected),
        .table_error     (azimuth_uncorrectable)
    );

    // =======================================================================
    // Pass 2, phi1 and range FFT
    // =======================================================================
    wire        phi1_valid;
    wire        phi1_sol;
    wire [17:0] phi1_re;
    wire [17:0] phi1_im;
    wire        phi1_saturation;
    wire        phi3_in_valid;
    wire        phi3_in_sol;
    wire [17:0] phi3_in_re;
    wire [17:0] phi3_in_im;
    wire        phi3_valid;
    wire        phi3_sol;
    wire [17:0] phi3_re;
    wire [17:0] phi3_im;
    wire        phi3_saturation;

    wire [47:0] phi1_phase;
    wire [47:0] phi1_step;
    wire [47:0] phi1_curve;
    wire [47:0] phi3_phase;
    wire [47:0] phi3_step;
    wire [47:0] phi3_curve;
    wire [16:0] phi3_weight;
    wire        phi1_taken;
    wire        phi3_taken;
    wire        rd_corrected;
    wire        rd_uncorrectable;

    phase_unit_rd #(.TABLE_DIR(TABLE_DIR)) u_phase_rd (
        .clk                 (clk),
        .rst                 (reset_phase_rd),
        .enable_rst          (enable_reset),
        .en_ahead            (en_soon),
        .phi1_in_valid       (second_valid),
        .phi1_in_sol         (second_sol),
        .phi1_in_re          (routed_re),
        .phi1_in_im          (routed_im),
        .phi1_out_valid      (phi1_valid),
        .phi1_out_sol        (phi1_sol),
        .phi1_out_re         (phi1_re),
        .phi1_out_im         (phi1_im),
        .phi1_out_saturation (phi1_saturation),
        .phi3_in_valid       (phi3_in_valid),
        .phi3_in_sol         (phi3_in_sol),
        .phi3_in_re          (phi3_in_re),
        .phi3_in_im          (phi3_in_im),
        .phi3_out_valid      (phi3_valid),
        .phi3_out_sol        (phi3_sol),
        .phi3_out_re         (phi3_re),
        .phi3_out_im         (phi3_im),
        .phi3_out_saturation (phi3_saturation),
        .phi1_phase          (phi1_phase),
        .phi1_step           (phi1_step),
        .phi1_curve          (phi1_curve),
        .phi3_phase          (phi3_phase),
        .phi3_step           (phi3_step),
        .phi3_curve          (phi3_curve),
        .phi3_weight         (phi3_weight),
        .phi1_taken          (phi1_taken),
        .phi3_taken          (phi3_taken),
        .scrub_request       (phase_scrub_request),
        .corrected           (rd_corrected),
        .uncorrectable       (rd_uncorrectable)
    );

    wire              range_valid;
    wire              range_sol;
    wire [17:0]       range_re;
    wire [17:0]       range_im;
    wire signed [4:0] range_shift;
    wire [17:0]       range_peak;
    wire              range_error;
    wire              range_saturation;
    wire              range_corrected;
    wire              range_uncorrectable;

    fft_unit #(
        .LOG2N(LOG2N), .INVERSE(0), .TOP_INVERT(1), .NORMALIZE(1), .TWIDDLE_DIR(TWIDDLE_DIR)
    ) u_range (
        .clk             (clk),
        .rst             (reset_range),
        .enable_rst      (enable_reset_range),
        .en_ahead        (en_soon_range),
        .in_valid        (phi1_valid),
        .in_sol          (phi1_sol),
        .in_re           (phi1_re),
        .in_im           (phi1_im),
        .out_valid       (range_valid),
        .out_sol         (range_sol),
        .out_re          (range_re),
        .out_im          (range_im),
        .out_shift       (range_shift),
        .out_peak        (range_peak),
        .out_error       (range_error),
        .out_saturation  (range_saturation),
        .table_corrected (range_corrected),
        .table_error     (range_uncorrectable)
    );

    // =======================================================================
    // Pass 2, phi2 with the range weight and range IFFT
    // =======================================================================
    wire        phi2_valid;
    wire        phi2_sol;
    wire [17:0] phi2_re;
    wire [17:0] phi2_im;
    wire        phi2_saturation;
    wire        phase_late;
    wire        twod_corrected;
    wire        twod_uncorrectable;

    phase_unit_2d #(.LOG2N(LOG2N), .TABLE_DIR(TABLE_DIR)) u_phase_2d (
        .clk            (clk),
        .rst            (reset_phase_2d),
        .enable_rst     (enable_reset),
        .en_ahead       (en_soon),
        .in_valid       (range_valid),
        .in_sol         (range_sol),
        .in_re          (range_re),
        .in_im          (range_im),
        .out_valid      (phi2_valid),
        .out_sol        (phi2_sol),
        .out_re         (phi2_re),
        .out_im         (phi2_im),
        .out_saturation (phi2_saturation),
        .load_address   (table_address),
        .load_data      (table_data),
        .load_write     (table_write),
        .load_ready     (table_ready),
        .start          (expander_start),
        .ready          (phase_ready),
        .late           (phase_late),
        .phi1_taken     (phi1_taken),
        .phi3_taken     (phi3_taken),
        .phi1_phase     (phi1_phase),
        .phi1_step      (phi1_step),
        .phi1_curve     (phi1_curve),
        .phi3_phase     (phi3_phase),
        .phi3_step      (phi3_step),
        .phi3_curve     (phi3_curve),
        .phi3_weight    (phi3_weight),
        .scrub_request  (phase_scrub_request),
        .corrected      (twod_corrected),
        .uncorrectable  (twod_uncorrectable)
    );

    wire              inverse_valid;
    wire              inverse_sol;
    wire signed [4:0] inverse_shift;
    wire [17:0]       inverse_peak;
    wire              inverse_error;
    wire              inverse_saturation;
    wire              inverse_corrected;
    wire              inverse_uncorrectable;

    fft_unit #(
        .LOG2N(LOG2N), .INVERSE(1), .TOP_INVERT(0), .NORMALIZE(1), .TWIDDLE_DIR(TWIDDLE_DIR)
    ) u_inverse (
        .clk             (clk),
        .rst             (reset_inverse),
        .enable_rst      (enable_reset_inverse),
        .en_ahead        (en_soon_inverse),
        .in_valid        (phi2_valid),
        .in_sol          (phi2_sol),
        .in_re           (phi2_re),
        .in_im           (phi2_im),
        .out_valid       (inverse_valid),
        .out_sol         (inverse_sol),
        .out_re          (phi3_in_re),
        .out_im          (phi3_in_im),
        .out_shift       (inverse_shift),
        .out_peak        (inverse_peak),
        .out_error       (inverse_error),
        .out_saturation  (inverse_saturation),
        .table_corrected (inverse_corrected),
        .table_error     (inverse_uncorrectable)
    );

    assign phi3_in_valid = inverse_valid;
    assign phi3_in_sol   = inverse_sol;

    // =======================================================================
    // Line results of the range transforms
    // =======================================================================
    // norm(0) is 24, which the transform does not report, so an empty line
    // is found from its peak.
    function signed [5:0] line_shift(input signed [4:0] shift, input [17:0] peak);
        line_shift = (peak == 18'd0) ? 6'sd24 : {shift[4], shift};
    endfunction

    // The range FFT's markers are registered beside the line results, so
    // its voted valid, which also feeds the phase unit, ends at registers
    // here. The line flags are held with them, because the transform
    // replaces its own with the next line's first sample.
    wire       range_valid_1;
    wire       range_sol_1;
    reg  [7:0] range_flags_1;

    fft_tmr #(.WIDTH(2)) u_range_markers (
        .clk(clk), .rst(pipeline_reset), .en(en_store), .d({range_valid, range_sol}),
        .q({range_valid_1, range_sol_1})
    );

    always @(posedge clk)
        if (en_store)
            range_flags_1 <= {line_shift(range_shift, range_peak), range_error, range_saturation};

    // The range FFT position pushes the shift queue, so it is triplicated
    wire [LOG2N-1:0] range_position;
    reg  [LOG2N-1:0] inverse_position;
    reg              inverse_held_error;

    wire [LOG2N-1:0] range_at   = range_sol_1 ? {LOG2N{1'b0}} : range_position;
    wire [LOG2N-1:0] inverse_at = inverse_sol ? {LOG2N{1'b0}} : inverse_position;
    wire             range_end   = en_store & range_valid_1 & (range_at == N - 1);
    wire             inverse_end = en_store & inverse_valid & (inverse_at == N - 1);

    fft_tmr #(.WIDTH(LOG2N)) u_range_position (
        .clk(clk), .rst(rst), .en(1'b1),
        .d((en_store & range_valid_1) ? range_at + 1'b1 : range_position), .q(range_position)
    );

    always @(posedge clk)
        if (en_store) begin
            if (inverse_valid)
                inverse_position <= inverse_at + 1'b1;
            if (inverse_end)
                inverse_held_error <= inverse_error;
        end

    // =======================================================================
    // Store input
    // =======================================================================
    // A voted copy of the pass bit beside the store
    wire store_second;

    fft_tmr u_store_second (.clk(clk), .rst(rst), .en(1'b1), .d(pass_two), .q(store_second));

    // The output of the running pass is registered before the store, with
    // the flags that belong to its samples
    reg        store_in_valid;
    reg        store_in_sol;
    reg [17:0] store_in_re;
    reg [17:0] store_in_im;
    reg        phi3_clamp;
    reg        azimuth_line_error;
    reg        azimuth_line_clamp;

    always @(posedge clk or posedge pipeline_reset)
        if (pipeline_reset)
            store_in_valid <= 1'b0;
        else if (en_store)
            store_in_valid <= store_second ? phi3_valid : azimuth_valid;

    always @(posedge clk)
        if (en_store) begin
            store_in_sol       <= store_second ? phi3_sol : azimuth_sol;
            store_in_re        <= store_second ? phi3_re : azimuth_re;
            store_in_im        <= store_second ? phi3_im : azimuth_im;
            phi3_clamp         <= store_second & phi3_saturation;
            azimuth_line_error <= ~store_second & azimuth_error;
            azimuth_line_clamp <= ~store_second & azimuth_saturation;
        end

    reg  [LOG2N-1:0] store_position;
    wire [LOG2N-1:0] store_at    = store_in_sol ? {LOG2N{1'b0}} : store_position;
    assign           store_start = en_store & store_in_valid & store_in_sol;
    wire             store_end   = en_store & store_in_valid & (store_at == N - 1);

    always @(posedge clk)
        if (en_store && store_in_valid)
            store_position <= store_at + 1'b1;

    // Tags from the reader and from the range FFT
    wire [LOG2N:0]   line_tag;
    wire [7:0]       range_tag;
    wire signed [5:0] range_k = range_tag[7:2];

    core_line_tags #(.WIDTH(LOG2N + 1), .DEPTH_LOG2(3)) u_line_tags (
        .clk       (clk),
        .rst       (pipeline_reset),
        .clear     (idle),
        .push      (en_reader & tag_push),
        .push_data ({tag_line, tag_error}),
        .pop       (store_start),
        .head_data (line_tag)
    );

    core_line_tags #(.WIDTH(8), .DEPTH_LOG2(2)) u_range_tags (
        .clk       (clk),
        .rst       (pipeline_reset),
        .clear     (idle),
        .push      (range_end),
        .push_data (range_flags_1),
        .pop       (store_start & store_second),
        .head_data (range_tag)
    );

    // =======================================================================
    // Line exponent
    // =======================================================================
    // e1 = E0 + n - k1 with E0 = -7, e2 = E1 + 2n - k2 - k3
    wire signed [5:0] azimuth_k = line_shift(azimuth_shift, azimuth_peak);
    wire signed [5:0] inverse_k = line_shift(inverse_shift, inverse_peak);

    localparam signed [9:0] BASE_ONE = LOG2N - 7;
    localparam signed [9:0] BASE_TWO = 2 * LOG2N;

    // The shifts are taken with the line's first sample and the exponent
    // is formed in the next cycle
    reg signed [5:0]  first_k;
    reg signed [5:0]  second_k;

    wire signed [9:0] exponent_one = BASE_ONE - {{4{first_k[5]}}, first_k};
    wire signed [9:0] exponent_two = {{2{read_max[7]}}, read_max} + BASE_TWO -
                                     {{4{first_k[5]}}, first_k} - {{4{second_k[5]}}, second_k};

    reg [LOG2N-1:0] store_line;
    reg             line_error;
    reg             line_range_flags;

    always @(posedge clk) begin
        if (store_start) begin
            first_k    <= store_second ? range_k : azimuth_k;
            second_k   <= inverse_k;
            store_line <= line_tag[LOG2N:1];
        end
        if (exponent_due)
            exponent_value <= store_second ? exponent_two[7:0] : exponent_one[7:0];
    end

    wire sets_corrected;
    wire sets_uncorrectable;

    // The sets' pass enable is registered whole, from the advance and the
    // next pass bit, so no vote of the control sits before the port enables
    fft_tmr u_sets_enable (
        .clk(clk), .rst(rst), .en(1'b1), .d(en_soon & pass_two_next), .q(sets_enable)
    );

    core_exponent_sets #(.LOG2N(LOG2N)) u_sets (
        .clk            (clk),
        .rst            (rst),
        .write_request  (exponent_request),
        .write_set      (write_set),
        .write_line     (store_line),
        .write_exponent (exponent_value),
        .write_busy     (write_busy),
        .pass_enable    (sets_enable),
        .pass_active    (pass_two & ~idle),
        .pass_set       (read_set),
        .pass_address   (pass_exponent_address),
        .pass_exponent  (pass_exponent),
        .pass_error     (pass_exponent_error),
        .drain_enable   (drain_exponent_enable),
        .drain_active   (drain_exponent_active),
        .drain_set      (drain_exponent_set),
        .drain_address  (drain_exponent_address),
        .drain_exponent (drain_exponent),
        .drain_error    (drain_exponent_error),
        .scrub_request  (exponent_scrub_request),
        .corrected      (sets_corrected),
        .uncorrectable  (sets_uncorrectable)
    );

    // =======================================================================
    // Store, m = sat16(rsh(y, 2))
    // =======================================================================
    function [16:0] store_value(input [17:0] value);
        reg [15:0] quotient;
        reg        up;
        reg [16:0] rounded;
        begin
            quotient = value[17:2];
            up       = value[1] & (value[0] | quotient[0]);
            rounded  = {quotient[15], quotient} + {16'd0, up};
            if (rounded[16] != rounded[15])
                store_value = {1'b1, rounded[16] ? 16'h8000 : 16'h7FFF};
            else
                store_value = {1'b0, rounded[15:0]};
        end
    endfunction

    wire [16:0] stored_re = store_value(store_in_re);
    wire [16:0] stored_im = store_value(store_in_im);

    reg         store_valid;
    reg         store_sol;
    reg  [15:0] store_re;
    reg  [15:0] store_im;

    always @(posedge clk or posedge pipeline_reset)
        if (pipeline_reset)
            store_valid <= 1'b0;
        else if (en_store)
            store_valid <= store_in_valid;

    always @(posedge clk)
        if (en_store) begin
            store_sol <= store_in_sol;
            store_re  <= stored_re[15:0];
            store_im  <= stored_im[15:0];
        end

    assign wr_push       = en_store & store_valid;
    assign wr_sol        = store_sol;
    assign wr_line_index = {{(12 - LOG2N){1'b0}}, store_line};
    assign wr_sample_re  = store_re;
    assign wr_sample_im  = store_im;

    // =======================================================================
    // Pass results
    // =======================================================================
    // Every clamped sample counts once at each step that reports samples
    // (phi1, phi2, phi3 with the store), every clamped transform line once.
    // Events are registered and counted one cycle later, still before done
    wire sample_clamp = en_store & store_in_valid &
                        (stored_re[16] | stored_im[16] | phi3_clamp);
    wire line_clamp   = store_end & azimuth_line_clamp;
    wire line_flagged = line_error | wr_error |
                        (store_second ? line_range_flags | inverse_held_error : azimuth_line_error);

    reg [5:0] clamp_seen;
    reg       flagged_seen;

    always @(posedge clk or posedge rst)
        if (rst) begin
            clamp_seen   <= 6'd0;
            flagged_seen <= 1'b0;
        end else begin
            clamp_seen   <= {sample_clamp, en_store & phi1_saturation, en_store & phi2_saturation,
                             line_clamp, range_end & range_flags_1[0], inverse_end & inverse_saturation};
            flagged_seen <= store_end & line_flagged;
        end

    wire [2:0] clamp_events = {2'b00, clamp_seen[0]} + {2'b00, clamp_seen[1]} + {2'b00, clamp_seen[2]} +
                              {2'b00, clamp_seen[3]} + {2'b00, clamp_seen[4]} + {2'b00, clamp_seen[5]};

    always @(posedge clk or posedge rst)
        if (rst) begin
            done_saturations  <= {(COUNT + 1){1'b0}};
            done_parity_lines <= {(LOG2N + 1){1'b0}};
            done_phase_late   <= 1'b0;
            line_error        <= 1'b0;
            line_range_flags  <= 1'b0;
        end else begin
            if (begin_pass) begin
                done_saturations  <= {(COUNT + 1){1'b0}};
                done_parity_lines <= {(LOG2N + 1){1'b0}};
                done_phase_late   <= 1'b0;
            end else if (!idle) begin
                done_saturations  <= done_saturations + {{(COUNT - 2){1'b0}}, clamp_events};
                done_parity_lines <= done_parity_lines + {{LOG2N{1'b0}}, flagged_seen};
                done_phase_late   <= done_phase_late | (pass_two & phase_late);
            end

            if (store_start) begin
                line_error       <= line_tag[0] | wr_error;
                line_range_flags <= range_tag[1];
            end else if (store_end) begin
                line_error <= 1'b0;
            end else begin
                line_error <= line_error | wr_error;
            end
        end

    // Each source is registered beside it before the events are joined
    reg [5:0] corrected_seen;
    reg [5:0] uncorrectable_seen;

    always @(posedge clk or posedge rst)
        if (rst) begin
            corrected_seen       <= 6'd0;
            uncorrectable_seen   <= 6'd0;
            secded_corrected     <= 1'b0;
            secded_uncorrectable <= 1'b0;
        end else begin
            corrected_seen       <= {sets_corrected, azimuth_corrected, range_corrected,
                                     inverse_corrected, rd_corrected, twod_corrected};
            uncorrectable_seen   <= {sets_uncorrectable, azimuth_uncorrectable, range_uncorrectable,
                                     inverse_uncorrectable, rd_uncorrectable, twod_uncorrectable};
            secded_corrected     <= |corrected_seen;
            secded_uncorrectable <= |uncorrectable_seen;
        end

    // verilator lint_off UNUSEDSIGNAL
    wire unused = &{1'b0, range_tag[0], exponent_one[9:8], exponent_two[9:8]};
    // verilator lint_on UNUSEDSIGNAL

endmodule

`default_nettype wire
