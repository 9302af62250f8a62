// ---------------------------------------------------------------------------
// phase_ooc.v : both phase units joined for out-of-context timing
// ---------------------------------------------------------------------------
`default_nettype none

module phase_ooc #(
    parameter LOG2N     = 12,
    parameter TABLE_DIR = "build/tables"
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               enable_rst,
    input  wire               en_ahead,

    input  wire [2:0]         in_valid,
    input  wire [2:0]         in_sol,
    input  wire signed [17:0] phi1_in_re,
    input  wire signed [17:0] phi1_in_im,
    input  wire signed [17:0] phi2_in_re,
    input  wire signed [17:0] phi2_in_im,
    input  wire signed [17:0] phi3_in_re,
    input  wire signed [17:0] phi3_in_im,
    output wire [2:0]         out_valid,
    output wire [2:0]         out_sol,
    output wire [2:0]         out_saturation,
    output wire signed [17:0] phi1_out_re,
    output wire signed [17:0] phi1_out_im,
    output wire signed [17:0] phi2_out_re,
    output wire signed [17:0] phi2_out_im,
    output wire signed [17:0] phi3_out_re,
    output wire signed [17:0] phi3_out_im,

    input  wire [12:0]        load_address,
    input  wire [47:0]        load_data,
    input  wire               load_write,
    output wire               load_ready,
    input  wire               start,
    output wire               ready,
    output wire               late,
    input  wire               scrub_request,
    output wire [1:0]         corrected,
    output wire [1:0]         uncorrectable
);

    // Terms from the expander to the range-Doppler unit
    wire [47:0] phi1_phase;
    wire [47:0] phi1_step;
    wire [47:0] phi1_curve;
    wire [47:0] phi3_phase;
    wire [47:0] phi3_step;
    wire [47:0] phi3_curve;
    wire [16:0] phi3_weight;
    wire        phi1_taken;
    wire        phi3_taken;

    phase_unit_2d #(.LOG2N(LOG2N), .TABLE_DIR(TABLE_DIR)) u_2d (
        .clk(clk), .rst(rst), .enable_rst(enable_rst), .en_ahead(en_ahead),
        .in_valid(in_valid[1]), .in_sol(in_sol[1]), .in_re(phi2_in_re), .in_im(phi2_in_im),
        .out_valid(out_valid[1]), .out_sol(out_sol[1]), .out_re(phi2_out_re),
        .out_im(phi2_out_im), .out_saturation(out_saturation[1]),
        .load_address(load_address), .load_data(load_data), .load_write(load_write),
        .load_ready(load_ready), .start(start), .ready(ready), .late(late),
        .phi1_taken(phi1_taken), .phi3_taken(phi3_taken),
        .phi1_phase(phi1_phase), .phi1_step(phi1_step), .phi1_curve(phi1_curve),
        .phi3_phase(phi3_phase), .phi3_step(phi3_step), .phi3_curve(phi3_curve),
        .phi3_weight(phi3_weight), .scrub_request(scrub_request),
        .corrected(corrected[1]), .uncorrectable(uncorrectable[1])
    );

    phase_unit_rd #(.TABLE_DIR(TABLE_DIR)) u_rd (
        .clk(clk), .rst(rst), .enable_rst(enable_rst), .en_ahead(en_ahead),
        .phi1_in_valid(in_valid[0]), .phi1_in_sol(in_sol[0]),
        .phi1_in_re(phi1_in_re), .phi1_in_im(phi1_in_im),
        .phi1_out_valid(out_valid[0]), .phi1_out_sol(out_sol[0]),
        .phi1_out_re(phi1_out_re), .phi1_out_im(phi1_out_im),
        .phi1_out_saturation(out_saturation[0]),
        .phi3_in_valid(in_valid[2]), .phi3_in_sol(in_sol[2]),
        .phi3_in_re(phi3_in_re), .phi3_in_im(phi3_in_im),
        .phi3_out_valid(out_valid[2]), .phi3_out_sol(out_sol[2]),
        .phi3_out_re(phi3_out_re), .phi3_out_im(phi3_out_im),
        .phi3_out_saturation(out_saturation[2]),
        .phi1_phase(phi1_phase), .phi1_step(phi1_step), .phi1_curve(phi1_curve),
        .phi3_phase(phi3_phase), .phi3_step(phi3_step), .phi3_curve(phi3_curve),
        .phi3_weight(phi3_weight), .phi1_taken(phi1_taken), .phi3_taken(phi3_taken),
        .scrub_request(scrub_request), .corrected(corrected[0]), .uncorrectable(uncorrectable[0])
    );

endmodule

`default_nettype wire
