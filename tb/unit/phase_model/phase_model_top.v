// ---------------------------------------------------------------------------
// phase_model_top.v : both phase units at three lengths
// ---------------------------------------------------------------------------
`default_nettype none

// Configuration 0, 1 and 2 has LOG2N = 6, 8 and 12, each on its own clock.
// The units are joined as in the pass 2 engine. The phi2 terms are internal
// to phase_unit_2d and are brought out by hierarchical reference.
module phase_model_top #(
    parameter TABLE_DIR = "build/unit/phase"
) (
    input  wire [2:0]         clk,
    input  wire               rst,
    input  wire               enable_rst,
    input  wire               en_ahead,
    input  wire [1:0]         select,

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
    output wire [1:0]         uncorrectable,

    output wire [2:0]         taken,
    output wire [47:0]        phi1_phase,
    output wire [47:0]        phi1_step,
    output wire [47:0]        phi1_curve,
    output wire [47:0]        phi2_phase,
    output wire [47:0]        phi2_step,
    output wire [47:0]        phi2_curve,
    output wire [47:0]        phi3_phase,
    output wire [47:0]        phi3_step,
    output wire [47:0]        phi3_curve,
    output wire [16:0]        phi3_weight
);

    // Per configuration, packed for the selection below
    wire [2:0]   c_out_valid   [0:2];
    wire [2:0]   c_out_sol     [0:2];
    wire [2:0]   c_saturation  [0:2];
    wire [107:0] c_samples     [0:2];
    wire [2:0]   c_status      [0:2];
    wire [1:0]   c_corrected   [0:2];
    wire [1:0]   c_error       [0:2];
    wire [2:0]   c_taken       [0:2];
    wire [448:0] c_terms       [0:2];

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : g_config
            localparam integer LOG2N = i == 0 ? 6 : i == 1 ? 8 : 12;

            wire [47:0] term_phi1_phase;
            wire [47:0] term_phi1_step;
            wire [47:0] term_phi1_curve;
            wire [47:0] term_phi3_phase;
            wire [47:0] term_phi3_step;
            wire [47:0] term_phi3_curve;
            wire [16:0] term_phi3_weight;
            wire        phi1_taken;
            wire        phi3_taken;
            wire [17:0] sample [0:5];

            phase_unit_2d #(.LOG2N(LOG2N), .TABLE_DIR(TABLE_DIR)) u_2d (
                .clk(clk[i]), .rst(rst), .enable_rst(enable_rst), .en_ahead(en_ahead),
                .in_valid(in_valid[1]), .in_sol(in_sol[1]),
                .in_re(phi2_in_re), .in_im(phi2_in_im),
                .out_valid(c_out_valid[i][1]), .out_sol(c_out_sol[i][1]),
                .out_re(sample[2]), .out_im(sample[3]),
                .out_saturation(c_saturation[i][1]),
                .load_address(load_address), .load_data(load_data),
                .load_write(load_write), .load_ready(c_status[i][0]),
                .start(start), .ready(c_status[i][1]), .late(c_status[i][2]),
                .phi1_taken(phi1_taken), .phi3_taken(phi3_taken),
                .phi1_phase(term_phi1_phase), .phi1_step(term_phi1_step),
                .phi1_curve(term_phi1_curve), .phi3_phase(term_phi3_phase),
                .phi3_step(term_phi3_step), .phi3_curve(term_phi3_curve),
                .phi3_weight(term_phi3_weight),
                .scrub_request(scrub_request),
                .corrected(c_corrected[i][1]), .uncorrectable(c_error[i][1])
            );

            phase_unit_rd #(.TABLE_DIR(TABLE_DIR)) u_rd (
                .clk(clk[i]), .rst(rst), .enable_rst(enable_rst), .en_ahead(en_ahead),
                .phi1_in_valid(in_valid[0]), .phi1_in_sol(in_sol[0]),
                .phi1_in_re(phi1_in_re), .phi1_in_im(phi1_in_im),
                .phi1_out_valid(c_out_valid[i][0]), .phi1_out_sol(c_out_sol[i][0]),
                .phi1_out_re(sample[0]), .phi1_out_im(sample[1]),
                .phi1_out_saturation(c_saturation[i][0]),
                .phi3_in_valid(in_valid[2]), .phi3_in_sol(in_sol[2]),
                .phi3_in_re(phi3_in_re), .phi3_in_im(phi3_in_im),
                .phi3_out_valid(c_out_valid[i][2]), .phi3_out_sol(c_out_sol[i][2]),
                .phi3_out_re(sample[4]), .phi3_out_im(sample[5]),
                .phi3_out_saturation(c_saturation[i][2]),
                .phi1_phase(term_phi1_phase), .phi1_step(term_phi1_step),
                .phi1_curve(term_phi1_curve), .phi3_phase(term_phi3_phase),
                .phi3_step(term_phi3_step), .phi3_curve(term_phi3_curve),
                .phi3_weight(term_phi3_weight),
                .phi1_taken(phi1_taken), .phi3_taken(phi3_taken),
                .scrub_request(scrub_request),
                .corrected(c_corrected[i][0]), .uncorrectable(c_error[i][0])
            );

            assign c_samples[i] = {sample[5], sample[4], sample[3], sample[2], sample[1], sample[0]};
            assign c_taken[i] = {phi3_taken, u_2d.phi2_taken, phi1_taken};
            assign c_terms[i] = {term_phi3_weight,
                                 term_phi3_curve, term_phi3_step, term_phi3_phase,
                                 u_2d.phi2_curve, u_2d.phi2_step, u_2d.phi2_phase,
                                 term_phi1_curve, term_phi1_step, term_phi1_phase};
        end
    endgenerate

    assign out_valid      = c_out_valid[select];
    assign out_sol        = c_out_sol[select];
    assign out_saturation = c_saturation[select];
    assign {phi3_out_im, phi3_out_re, phi2_out_im, phi2_out_re, phi1_out_im, phi1_out_re} = c_samples[select];
    assign load_ready     = c_status[select][0];
    assign ready          = c_status[select][1];
    assign late           = c_status[select][2];
    assign corrected      = c_corrected[select];
    assign uncorrectable  = c_error[select];
    assign taken          = c_taken[select];
    assign {phi3_weight, phi3_curve, phi3_step, phi3_phase, phi2_curve, phi2_step, phi2_phase,
            phi1_curve, phi1_step, phi1_phase} = c_terms[select];

endmodule

`default_nettype wire
