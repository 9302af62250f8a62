// ---------------------------------------------------------------------------
// phase_unit_rd.v : range-Doppler phase unit, phi1 and phi3
// ---------------------------------------------------------------------------
`default_nettype none

module phase_unit_rd #(
    parameter TABLE_DIR = "build/phase/tables"
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               enable_rst,
    input  wire               en_ahead,

    input  wire               phi1_in_valid,
    input  wire               phi1_in_sol,
    input  wire signed [17:0] phi1_in_re,
    input  wire signed [17:0] phi1_in_im,
    output wire               phi1_out_valid,
    output wire               phi1_out_sol,
    output wire signed [17:0] phi1_out_re,
    output wire signed [17:0] phi1_out_im,
    output wire               phi1_out_saturation,

    input  wire               phi3_in_valid,
    input  wire               phi3_in_sol,
    input  wire signed [17:0] phi3_in_re,
    input  wire signed [17:0] phi3_in_im,
    output wire               phi3_out_valid,
    output wire               phi3_out_sol,
    output wire signed [17:0] phi3_out_re,
    output wire signed [17:0] phi3_out_im,
    output wire               phi3_out_saturation,

    input  wire [47:0]        phi1_phase,
    input  wire [47:0]        phi1_step,
    input  wire [47:0]        phi1_curve,
    input  wire [47:0]        phi3_phase,
    input  wire [47:0]        phi3_step,
    input  wire [47:0]        phi3_curve,
    input  wire [16:0]        phi3_weight,
    output wire               phi1_taken,
    output wire               phi3_taken,

    input  wire               scrub_request,
    output wire               corrected,
    output wire               uncorrectable
);

    // The rotators register the advance themselves, the table and its two
    // readers here
    wire en_table;
    wire en_reader_b;

    fft_tmr u_en_table    (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_table));
    fft_tmr u_en_reader_b (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_reader_b));

    // The request comes from the scrub walk across the die and is
    // registered here, one voted stage per copy.
    wire scrub_local;

    fft_tmr u_scrub_request (.clk(clk), .rst(rst), .en(1'b1), .d(scrub_request), .q(scrub_local));

    wire [11:0] phi1_index;
    wire [11:0] phi3_index;
    wire [16:0] phi1_near;
    wire [16:0] phi1_far;
    wire [16:0] phi3_near;
    wire [16:0] phi3_far;

    phase_rotator #(.WEIGHT(0)) u_phi1 (
        .clk            (clk),
        .rst            (rst),
        .enable_rst     (enable_rst),
        .en_ahead       (en_ahead),
        .in_valid       (phi1_in_valid),
        .in_sol         (phi1_in_sol),
        .in_re          (phi1_in_re),
        .in_im          (phi1_in_im),
        .line_phase     (phi1_phase),
        .line_step      (phi1_step),
        .line_curve     (phi1_curve),
        .line_weight    (17'd0),
        .sample_weight  (17'd0),
        .line_taken     (phi1_taken),
        .table_index    (phi1_index),
        .table_near     (phi1_near),
        .table_far      (phi1_far),
        .out_valid      (phi1_out_valid),
        .out_sol        (phi1_out_sol),
        .out_re         (phi1_out_re),
        .out_im         (phi1_out_im),
        .out_saturation (phi1_out_saturation)
    );

    phase_rotator #(.WEIGHT(1)) u_phi3 (
        .clk            (clk),
        .rst            (rst),
        .enable_rst     (enable_rst),
        .en_ahead       (en_ahead),
        .in_valid       (phi3_in_valid),
        .in_sol         (phi3_in_sol),
        .in_re          (phi3_in_re),
        .in_im          (phi3_in_im),
        .line_phase     (phi3_phase),
        .line_step      (phi3_step),
        .line_curve     (phi3_curve),
        .line_weight    (phi3_weight),
        .sample_weight  (17'd0),
        .line_taken     (phi3_taken),
        .table_index    (phi3_index),
        .table_near     (phi3_near),
        .table_far      (phi3_far),
        .out_valid      (phi3_out_valid),
        .out_sol        (phi3_out_sol),
        .out_re         (phi3_out_re),
        .out_im         (phi3_out_im),
        .out_saturation (phi3_out_saturation)
    );

    // One table serves both rotators through its two ports
    phase_sine_table #(
        .SHARED(1), .TABLE_FILE({TABLE_DIR, "/phase_sine.hex"})
    ) u_sine (
        .clk           (clk),
        .rst           (rst),
        .en            (en_table),
        .b_en          (en_reader_b),
        .a_index       (phi1_index),
        .a_near        (phi1_near),
        .a_far         (phi1_far),
        .b_index       (phi3_index),
        .b_near        (phi3_near),
        .b_far         (phi3_far),
        .scrub_request (scrub_local),
        .corrected     (corrected),
        .uncorrectable (uncorrectable)
    );

endmodule

`default_nettype wire
