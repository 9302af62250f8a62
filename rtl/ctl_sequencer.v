// ---------------------------------------------------------------------------
// ctl_sequencer.v : triplicated block sequencer
// ---------------------------------------------------------------------------
`default_nettype none

module ctl_sequencer #(
    parameter LOG2N = 12
) (
    input  wire        clk,
    input  wire [2:0]  rst_copy,
    input  wire [2:0]  rst_table_copy,

    input  wire        sdram_in_valid,
    input  wire [31:0] sdram_in_data,
    input  wire        sdram_in_parity_error,
    input  wire        sdram_in_held,
    output wire        sdram_in_take,
    output wire        sdram_out_valid,
    output wire [31:0] sdram_out_data,
    input  wire        sdram_out_ready,
    input  wire        sdram_out_held,

    input  wire        ctrl_in_valid,
    input  wire [31:0] ctrl_in_data,
    input  wire        ctrl_in_parity_error,
    input  wire        ctrl_in_held,
    input  wire        ctrl_in_peer_reset,
    output wire        ctrl_in_take,
    output wire        ctrl_out_valid,
    output wire [31:0] ctrl_out_data,
    input  wire        ctrl_out_ready,
    input  wire        ctrl_out_held,

    output wire        pass_start,
    output wire [1:0]  pass_number,
    output wire [1:0]  pass_read_set,
    output wire [1:0]  pass_write_set,
    output wire [7:0]  pass_read_max,
    input  wire        pass_done,
    input  wire [7:0]  pass_write_max,
    input  wire        pass_parity,
    input  wire        pass_saturated,
    input  wire        pass_uncorrectable,
    output wire        pass_done_take,

    output wire        drain_start,
    output wire [1:0]  drain_set,
    output wire [7:0]  drain_max,
    output wire [4:0]  drain_shift,
    output wire [15:0] drain_take,
    output wire [15:0] drain_block,
    output wire [5:0]  drain_flags,
    input  wire        drain_done,
    output wire        drain_done_take,

    input  wire        output_end,
    input  wire        output_end_lost,
    input  wire [15:0] output_end_block,
    input  wire [5:0]  output_end_flags,
    output wire        output_end_take,

    output wire        abandon,

    output wire        close_taken,
    output wire [12:0] close_lines,

    output wire        table_write,
    output wire [12:0] table_address,
    output wire [47:0] table_data,
    input  wire        table_ready
);

    localparam STATE_WIDTH = 77;

    // Per-copy outputs, all registered in the copies, in the order of the
    // voter below
    localparam OUTPUT_WIDTH = 1 + 1 + 32 + 1 + 1 + 32
                            + 1
                            + 1
                            + 1 + 3 + 1
                            + 1 + 13;

    // Pass and drain starts and the abandon, registered in each copy before
    // the vote, in the order of the second voter below
    localparam START_WIDTH = 1 + 2 + 2 + 2 + 8
                           + 1 + 2 + 8 + 5 + 16 + 16 + 6
                           + 1;

    wire [STATE_WIDTH-1:0]  copy_state  [0:2];
    wire [55:0]             copy_head   [0:2];
    wire [OUTPUT_WIDTH-1:0] copy_output [0:2];
    wire [START_WIDTH-1:0]  copy_start  [0:2];
    wire                    copy_table  [0:2];

    wire [2:0] table_capture;
    wire       table_stage_good;
    wire       table_stage_settled;

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : lane
            localparam PEER_B = (copy + 1) % 3;
            localparam PEER_C = (copy + 2) % 3;

            wire        sdram_in_take_copy;
            wire        sdram_out_valid_copy;
            wire [31:0] sdram_out_data_copy;
            wire        ctrl_in_take_copy;
            wire        ctrl_out_valid_copy;
            wire [31:0] ctrl_out_data_copy;
            wire        pass_start_copy;
            wire [1:0]  pass_number_copy;
            wire [1:0]  pass_read_set_copy;
            wire [1:0]  pass_write_set_copy;
            wire [7:0]  pass_read_max_copy;
            wire        pass_done_take_copy;
            wire        drain_start_copy;
            wire [1:0]  drain_set_copy;
            wire [7:0]  drain_max_copy;
            wire [4:0]  drain_shift_copy;
            wire [15:0] drain_take_copy;
            wire [15:0] drain_block_copy;
            wire [5:0]  drain_flags_copy;
            wire        drain_done_take_copy;
            wire        output_end_take_copy;
            wire        abandon_copy;
            wire        close_taken_copy;
            wire [12:0] close_lines_copy;
            wire [2:0]  table_capture_copy;
            wire        table_write_copy;

            ctl_sequencer_copy #(.LOG2N(LOG2N), .STATE_WIDTH(STATE_WIDTH)) sequencer (
                .clk                     (clk),
                .rst                     (rst_copy[copy]),
                .rst_table               (rst_table_copy[copy]),
                .peer_b                  (copy_state[PEER_B]),
                .peer_c                  (copy_state[PEER_C]),
                .state                   (copy_state[copy]),
                .peer_head_b             (copy_head[PEER_B]),
                .peer_head_c             (copy_head[PEER_C]),
                .head                    (copy_head[copy]),
                .peer_table_b            (copy_table[PEER_B]),
                .peer_table_c            (copy_table[PEER_C]),
                .table_kept              (copy_table[copy]),
                .sdram_head_valid        (sdram_in_valid),
                .sdram_head_data         (sdram_in_data),
                .sdram_head_parity_error (sdram_in_parity_error),
                .sdram_head_held         (sdram_in_held),
                .sdram_in_take           (sdram_in_take_copy),
                .sdram_out_valid         (sdram_out_valid_copy),
                .sdram_out_data          (sdram_out_data_copy),
                .sdram_out_ready         (sdram_out_ready),
                .sdram_out_held          (sdram_out_held),
                .ctrl_in_valid           (ctrl_in_valid),
                .ctrl_in_data            (ctrl_in_data),
                .ctrl_in_parity_error    (ctrl_in_parity_error),
                .ctrl_in_held            (ctrl_in_held),
                .ctrl_in_peer_reset      (ctrl_in_peer_reset),
                .ctrl_in_take            (ctrl_in_take_copy),
                .ctrl_out_valid          (ctrl_out_valid_copy),
                .ctrl_out_data           (ctrl_out_data_copy),
                .ctrl_out_ready          (ctrl_out_ready),
                .ctrl_out_held           (ctrl_out_held),
                .pass_start              (pass_start_copy),
                .pass_number             (pass_number_copy),
                .pass_read_set           (pass_read_set_copy),
                .pass_write_set          (pass_write_set_copy),
                .pass_read_max           (pass_read_max_copy),
                .pass_done               (pass_done),
                .pass_write_max          (pass_write_max),
                .pass_parity             (pass_parity),
                .pass_saturated          (pass_saturated),
                .pass_uncorrectable      (pass_uncorrectable),
                .pass_done_take          (pass_done_take_copy),
                .drain_start             (drain_start_copy),
                .drain_set               (drain_set_copy),
                .drain_max               (drain_max_copy),
                .drain_shift             (drain_shift_copy),
                .drain_take              (drain_take_copy),
                .drain_block             (drain_block_copy),
                .drain_flags             (drain_flags_copy),
                .drain_done              (drain_done),
                .drain_done_take         (drain_done_take_copy),
                .output_end              (output_end),
                .output_end_lost         (output_end_lost),
                .output_end_block        (output_end_block),
                .output_end_flags        (output_end_flags),
                .output_end_take         (output_end_take_copy),
                .abandon                 (abandon_copy),
                .close_taken             (close_taken_copy),
                .close_lines             (close_lines_copy),
                .table_capture           (table_capture_copy),
                .table_write             (table_write_copy),
                .table_stage_good        (table_stage_good),
                .table_stage_settled     (table_stage_settled),
                .table_ready             (table_ready)
            );

            assign copy_output[copy] = {
                sdram_in_take_copy, sdram_out_valid_copy, sdram_out_data_copy,
                ctrl_in_take_copy, ctrl_out_valid_copy, ctrl_out_data_copy,
                pass_done_take_copy,
                drain_done_take_copy,
                output_end_take_copy, table_capture_copy, table_write_copy,
                close_taken_copy, close_lines_copy};

            // The starts reach the pass engines across the die, so each copy
            // registers its own before the vote. The engines answer with
            // events that the copies wait for, so the cycle is not seen.
            reg [START_WIDTH-1:0] start_held;

            always @(posedge clk or posedge rst_copy[copy])
                if (rst_copy[copy])
                    start_held <= {START_WIDTH{1'b0}};
                else
                    start_held <= {pass_start_copy, pass_number_copy, pass_read_set_copy,
                                   pass_write_set_copy, pass_read_max_copy,
                                   drain_start_copy, drain_set_copy, drain_max_copy,
                                   drain_shift_copy, drain_take_copy, drain_block_copy,
                                   drain_flags_copy, abandon_copy};

            assign copy_start[copy] = start_held;
        end
    endgenerate

    // Voters at the consumers

    tmr_vote #(.WIDTH(OUTPUT_WIDTH)) vote_outputs (
        .a (copy_output[0]),
        .b (copy_output[1]),
        .c (copy_output[2]),
        .y ({sdram_in_take, sdram_out_valid, sdram_out_data,
             ctrl_in_take, ctrl_out_valid, ctrl_out_data,
             pass_done_take,
             drain_done_take,
             output_end_take, table_capture, table_write,
             close_taken, close_lines})
    );

    tmr_vote #(.WIDTH(START_WIDTH)) vote_starts (
        .a (copy_start[0]),
        .b (copy_start[1]),
        .c (copy_start[2]),
        .y ({pass_start, pass_number, pass_read_set, pass_write_set, pass_read_max,
             drain_start, drain_set, drain_max, drain_shift, drain_take, drain_block,
             drain_flags, abandon})
    );

    // =======================================================================
    // Take-table word staging
    // =======================================================================
    // A word arrives as four messages. The three held parts live for a few
    // cycles only, like a pipeline register, so they carry parity instead of
    // copies. A word whose staging fails the check is refused.
    reg [12:0] stage_address;
    reg [15:0] stage_high;
    reg [15:0] stage_middle;
    reg [2:0]  stage_parity;

    always @(posedge clk) begin
        if (table_capture[0]) begin
            stage_address   <= ctrl_in_data[12:0];
            stage_parity[0] <= ^ctrl_in_data[12:0];
        end
        if (table_capture[1]) begin
            stage_high      <= ctrl_in_data[15:0];
            stage_parity[1] <= ^ctrl_in_data[15:0];
        end
        if (table_capture[2]) begin
            stage_middle    <= ctrl_in_data[15:0];
            stage_parity[2] <= ^ctrl_in_data[15:0];
        end
    end

    // The check is registered off the copies' next-state paths. It is
    // current once a cycle has passed without a capture. A capture reaches
    // the staging a cycle after the copies decide it, so a capture in this
    // cycle holds the check back too.
    reg stage_good;
    reg stage_captured;

    always @(posedge clk) begin
        stage_good     <= stage_parity == {^stage_middle, ^stage_high, ^stage_address};
        stage_captured <= |table_capture;
    end

    assign table_stage_good    = stage_good;
    assign table_stage_settled = ~stage_captured & ~|table_capture;
    assign table_address    = stage_address;
    assign table_data       = {stage_high, stage_middle, ctrl_in_data[15:0]};

endmodule

`default_nettype wire
