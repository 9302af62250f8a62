// ---------------------------------------------------------------------------
// ctl_msg_fifo.v : dual-clock control message FIFO
// ---------------------------------------------------------------------------
`default_nettype none

module ctl_msg_fifo (
    input  wire        write_clk,
    input  wire        write_rst,
    input  wire        write_valid,
    input  wire [31:0] write_data,
    output wire        write_ready,
    output wire        write_held,
    output wire        write_peer_reset,

    input  wire        read_clk,
    input  wire        read_rst,
    output wire        read_valid,
    output reg  [31:0] read_data,
    output wire        read_parity_error,
    input  wire        read_take,
    output wire        read_held,
    output wire        read_peer_reset
);

    wire        full;
    wire        empty;
    wire        fetch_valid;
    wire [32:0] fetch_data;
    wire        write_hold;
    wire        read_hold;

    // Ready and held leave the vote of their registers, so the users see no
    // path through the pointer compare. Ready falls for the cycle after each
    // write because the compare sees that write one cycle late, which allows
    // one message every second cycle.
    wire write_accept = write_valid & write_ready & ~full;

    // The flags are triplicated, because a false ready or valid loses or
    // repeats a message that parity does not see. Each copy forms its next
    // value from its own vote, and copy 0's vote leaves.
    wire [1:0] write_flag_q     [0:2];
    wire [1:0] write_flag_voted [0:2];

    assign {write_ready, write_held} = write_flag_voted[0];

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : write_copy
            wire accept = write_valid & write_flag_voted[k][1] & ~full;

            cdc_copy #(.WIDTH(2), .RESET_VALUE(2'b01)) register (
                .clk    (write_clk),
                .rst    (write_rst),
                .d      ({~full & ~accept, write_hold}),
                .q      (write_flag_q[k]),
                .peer_b (write_flag_q[(k + 1) % 3]),
                .peer_c (write_flag_q[(k + 2) % 3]),
                .voted  (write_flag_voted[k])
            );
        end
    endgenerate

    // A fetch is issued only while no word is on its way to the head, so the
    // head register is never overwritten before it is taken.
    wire fetch = ~empty & ~fetch_valid & (~read_valid | read_take);

    cdc_fifo #(
        .WIDTH         (33),
        .ADDRESS_WIDTH (3),
        .DISTRIBUTED   (1)
    ) queue (
        .write_clk        (write_clk),
        .write_rst        (write_rst),
        .write_enable     (write_accept),
        .write_data       ({^write_data, write_data}),
        .write_full       (full),
        .write_held       (write_hold),
        .write_peer_reset (write_peer_reset),
        .read_clk         (read_clk),
        .read_rst         (read_rst),
        .read_enable      (fetch),
        .read_data        (fetch_data),
        .read_valid       (fetch_valid),
        .read_empty       (empty),
        .read_held        (read_hold),
        .read_peer_reset  (read_peer_reset)
    );

    // Head word: {held, valid, parity error} in three copies
    wire [2:0] head_flag_q     [0:2];
    wire [2:0] head_flag_voted [0:2];

    assign {read_held, read_valid, read_parity_error} = head_flag_voted[0];

    generate
        for (k = 0; k < 3; k = k + 1) begin : head_copy
            wire [2:0] head_next = read_hold   ? 3'b100 :
                                   fetch_valid ? {1'b0, 1'b1, ^fetch_data} :
                                                 {1'b0, head_flag_voted[k][1] & ~read_take,
                                                  head_flag_voted[k][0]};

            cdc_copy #(.WIDTH(3), .RESET_VALUE(3'b100)) register (
                .clk    (read_clk),
                .rst    (read_rst),
                .d      (head_next),
                .q      (head_flag_q[k]),
                .peer_b (head_flag_q[(k + 1) % 3]),
                .peer_c (head_flag_q[(k + 2) % 3]),
                .voted  (head_flag_voted[k])
            );
        end
    endgenerate

    always @(posedge read_clk or posedge read_rst)
        if (read_rst)
            read_data <= 32'd0;
        else if (!read_hold && fetch_valid)
            read_data <= fetch_data[31:0];

endmodule

`default_nettype wire
