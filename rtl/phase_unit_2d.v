// ---------------------------------------------------------------------------
// phase_unit_2d.v : 2-D frequency phase unit, phi2 and take table
// ---------------------------------------------------------------------------
`default_nettype none

module phase_unit_2d #(
    parameter LOG2N     = 12,
    parameter TABLE_DIR = "build/phase/tables"
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               enable_rst,
    input  wire               en_ahead,

    input  wire               in_valid,
    input  wire               in_sol,
    input  wire signed [17:0] in_re,
    input  wire signed [17:0] in_im,
    output wire               out_valid,
    output wire               out_sol,
    output wire signed [17:0] out_re,
    output wire signed [17:0] out_im,
    output wire               out_saturation,

    input  wire [12:0]        load_address,
    input  wire [47:0]        load_data,
    input  wire               load_write,
    output wire               load_ready,

    input  wire               start,
    output wire               ready,
    output wire               late,

    input  wire               phi1_taken,
    input  wire               phi3_taken,
    output wire [47:0]        phi1_phase,
    output wire [47:0]        phi1_step,
    output wire [47:0]        phi1_curve,
    output wire [47:0]        phi3_phase,
    output wire [47:0]        phi3_step,
    output wire [47:0]        phi3_curve,
    output wire [16:0]        phi3_weight,

    input  wire               scrub_request,
    output reg                corrected,
    output reg                uncorrectable
);

    // =======================================================================
    // Table enable
    // =======================================================================
    // The rotator registers the advance itself. Each table takes its own
    // copy, because one enable for both spread over the unit and led the
    // port decisions of the take table.
    wire en_table;
    wire en_sine;

    fft_tmr u_en_table (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_table));
    fft_tmr u_en_sine  (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_sine));

    // =======================================================================
    // Scrub request
    // =======================================================================
    // The request comes from the scrub walk across the die and is
    // registered here, one voted stage per copy.
    wire scrub_local;

    fft_tmr u_scrub_request (.clk(clk), .rst(rst), .en(1'b1), .d(scrub_request), .q(scrub_local));

    // =======================================================================
    // Take table and expander
    // =======================================================================
    wire [11:0] wrap_line;
    wire        wrap_enable;
    wire        seed_read;
    wire [10:0] seed_row;
    wire [63:0] seed_data;
    wire [16:0] weight;
    wire        table_corrected;
    wire        table_uncorrectable;

    phase_seed_table #(.LOG2N(LOG2N)) u_table (
        .clk           (clk),
        .rst           (rst),
        .load_address  (load_address),
        .load_data     (load_data),
        .load_write    (load_write),
        .load_ready    (load_ready),
        .wrap_line     (wrap_line),
        .wrap_enable   (wrap_enable),
        .seed_read     (seed_read),
        .seed_row      (seed_row),
        .seed_data     (seed_data),
        .en            (en_table),
        .en_ahead      (en_ahead),
        .weight_valid  (in_valid),
        .weight_sol    (in_sol),
        .weight        (weight),
        .scrub_request (scrub_local),
        .corrected     (table_corrected),
        .uncorrectable (table_uncorrectable)
    );

    wire [47:0] phi2_phase;
    wire [47:0] phi2_step;
    wire [47:0] phi2_curve;
    wire        phi2_taken;
    wire        state_corrected;
    wire        state_uncorrectable;

    phase_expander #(.LOG2N(LOG2N)) u_expander (
        .clk           (clk),
        .rst           (rst),
        .start         (start),
        .take          ({phi3_taken, phi2_taken, phi1_taken}),
        .wrap_line     (wrap_line),
        .wrap_enable   (wrap_enable),
        .seed_read     (seed_read),
        .seed_row      (seed_row),
        .seed_data     (seed_data),
        .phi1_phase    (phi1_phase),
        .phi1_step     (phi1_step),
        .phi1_curve    (phi1_curve),
        .phi2_phase    (phi2_phase),
        .phi2_step     (phi2_step),
        .phi2_curve    (phi2_curve),
        .phi3_phase    (phi3_phase),
        .phi3_step     (phi3_step),
        .phi3_curve    (phi3_curve),
        .phi3_weight   (phi3_weight),
        .ready         (ready),
        .late          (late),
        .corrected     (state_corrected),
        .uncorrectable (state_uncorrectable)
    );

    // =======================================================================
    // phi2 with the range weight
    // =======================================================================
    wire [11:0] phi2_index;
    wire [16:0] phi2_near;
    wire [16:0] phi2_far;
    wire        sine_corrected;
    wire        sine_uncorrectable;

    phase_rotator #(.WEIGHT(2)) u_phi2 (
        .clk            (clk),
        .rst            (rst),
        .enable_rst     (enable_rst),
        .en_ahead       (en_ahead),
        .in_valid       (in_valid),
        .in_sol         (in_sol),
        .in_re          (in_re),
        .in_im          (in_im),
        .line_phase     (phi2_phase),
        .line_step      (phi2_step),
        .line_curve     (phi2_curve),
        .line_weight    (17'd0),
        .sample_weight  (weight),
        .line_taken     (phi2_taken),
        .table_index    (phi2_index),
        .table_near     (phi2_near),
        .table_far      (phi2_far),
        .out_valid      (out_valid),
        .out_sol        (out_sol),
        .out_re         (out_re),
        .out_im         (out_im),
        .out_saturation (out_saturation)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    phase_sine_table #(
        .SHARED(0), .TABLE_FILE({TABLE_DIR, "/phase_sine.hex"})
    ) u_sine (
        .clk           (clk),
        .rst           (rst),
        .en            (en_sine),
        .b_en          (1'b0),
        .a_index       (phi2_index),
        .a_near        (phi2_near),
        .a_far         (phi2_far),
        .b_index       (12'd0),
        .b_near        (),
        .b_far         (),
        .scrub_request (scrub_local),
        .corrected     (sine_corrected),
        .uncorrectable (sine_uncorrectable)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk or posedge rst)
        if (rst) begin
            corrected     <= 1'b0;
            uncorrectable <= 1'b0;
        end else begin
            corrected     <= table_corrected | state_corrected | sine_corrected;
            uncorrectable <= table_uncorrectable | state_uncorrectable | sine_uncorrectable;
        end

endmodule

`default_nettype wire
