// ---------------------------------------------------------------------------
// cdc_fifo.v : dual-clock FIFO with gray-coded word pointers
// ---------------------------------------------------------------------------
`default_nettype none

module cdc_fifo #(
    parameter WIDTH         = 18,
    parameter ADDRESS_WIDTH = 4,
    parameter DISTRIBUTED   = 1,
    parameter RESET_COPIES  = 1
) (
    input  wire                    write_clk,
    input  wire [RESET_COPIES-1:0] write_rst,
    input  wire [2:0]              write_enable,
    input  wire [WIDTH-1:0]        write_data,
    output wire [2:0]              write_full,
    output wire                    write_held,
    output wire                    write_peer_reset,

    input  wire                    read_clk,
    input  wire [RESET_COPIES-1:0] read_rst,
    input  wire [2:0]              read_enable,
    output wire [WIDTH-1:0]        read_data,
    output wire [2:0]              read_valid,
    output wire [2:0]              read_empty,
    output wire                    read_held,
    output wire                    read_peer_reset
);

    localparam PW = ADDRESS_WIDTH + 1;

    wire write_request, write_acknowledge, write_peer_holding;
    wire read_request, read_acknowledge, read_peer_holding;

    // Whole-crossing reset
    cdc_crossing_reset #(.RESET_COPIES(RESET_COPIES)) write_reset (
        .clk              (write_clk),
        .rst              (write_rst),
        .peer_request     (read_request),
        .peer_acknowledge (read_acknowledge),
        .request          (write_request),
        .acknowledge      (write_acknowledge),
        .hold             (write_held),
        .peer_reset_seen  (write_peer_reset),
        .peer_holding     (write_peer_holding)
    );

    cdc_crossing_reset #(.RESET_COPIES(RESET_COPIES)) read_reset (
        .clk              (read_clk),
        .rst              (read_rst),
        .peer_request     (write_request),
        .peer_acknowledge (write_acknowledge),
        .request          (read_request),
        .acknowledge      (read_acknowledge),
        .hold             (read_held),
        .peer_reset_seen  (read_peer_reset),
        .peer_holding     (read_peer_holding)
    );

    // The pointers and their synchronizers are triplicated, because an
    // upset pointer repeats or loses words. Each copy forms its next value,
    // its full or empty flag and its accept from its own vote and its own
    // enable, so no accept is shared across the copies. Copy k of each side
    // synchronizes the gray pointer of copy k of the other side, so no logic
    // sits in front of a synchronizer, and the synchronized pointers are
    // voted after the second stage. With three resets per side, copy k of
    // each side takes reset k.

    // The gray pointers that cross take no reset. Each loads the gray code
    // of its copy's binary successor, so out of the hold it equals the code
    // of the voted binary pointer. The binary pointers take no reset either
    // and are cleared by the hold, which the reset raises at once, so a
    // reset asserted just before an edge moves a gray word only to its old
    // value or to its step. A gray word keeps its value while its side
    // holds and is cleared only once the other side is seen holding, so the
    // other side never samples a clear of several bits as a pointer.

    // Write side {binary, read gray synchronized, first stage}, read side
    // {valid, binary, write gray synchronized, first stage}, and the gray
    // pointer of each side
    wire [3*PW-1:0] write_copy       [0:2];
    wire [2*PW-1:0] write_voted      [0:2];
    wire [PW-1:0]   write_gray_copy  [0:2];
    wire [PW-1:0]   write_gray_voted [0:2];
    wire [3*PW:0]   read_copy        [0:2];
    wire [2*PW:0]   read_voted       [0:2];
    wire [PW-1:0]   read_gray_copy   [0:2];
    wire [PW-1:0]   read_gray_voted  [0:2];

    // Copy 0's vote drives the storage
    wire [ADDRESS_WIDTH-1:0] write_address = write_voted[0][PW+ADDRESS_WIDTH-1:PW];
    wire [ADDRESS_WIDTH-1:0] read_address  = read_voted[0][PW+ADDRESS_WIDTH-1:PW];
    wire [2:0]               write_accept;
    wire [2:0]               read_accept;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : copy
            // Flags
            wire [PW-1:0] write_gray      = write_gray_voted[k];
            wire [PW-1:0] read_gray_sync  = write_voted[k][PW-1:0];
            wire [PW-1:0] read_gray       = read_gray_voted[k];
            wire [PW-1:0] write_gray_sync = read_voted[k][PW-1:0];

            assign write_full[k]   = write_held |
                (write_gray == {~read_gray_sync[PW-1:PW-2], read_gray_sync[PW-3:0]});
            assign read_empty[k]   = read_held | (read_gray == write_gray_sync);
            assign read_valid[k]   = read_voted[k][2*PW];
            assign write_accept[k] = write_enable[k] & ~write_full[k];
            assign read_accept[k]  = read_enable[k] & ~read_empty[k];

            // Write pointer
            // Both outcomes of the accept are formed from the votes, and the
            // accept picks between them in a multiplexer of its own
            // hierarchy, so that synthesis cannot fold it into the carry and
            // the encode behind it. An accept is never given while the side
            // holds, so the stepped outcome needs no hold branch.
            wire [PW-1:0] write_own       = write_voted[k][2*PW-1:PW];
            wire [PW-1:0] write_stepped   = write_own + {{(PW-1){1'b0}}, 1'b1};
            wire [PW-1:0] write_kept      = write_held ? {PW{1'b0}} : write_own;
            wire [PW-1:0] write_gray_kept = !write_held        ? write_own ^ (write_own >> 1) :
                                            write_peer_holding ? {PW{1'b0}} :
                                                                 write_gray;
            wire [PW-1:0] write_next;
            wire [PW-1:0] write_gray_next;

            cdc_fifo_choice #(.WIDTH(2 * PW)) write_choice (
                .choose (write_accept[k]),
                .chosen ({write_stepped, write_stepped ^ (write_stepped >> 1)}),
                .other  ({write_kept, write_gray_kept}),
                .y      ({write_next, write_gray_next})
            );

            cdc_copy #(.WIDTH(3 * PW), .VOTED(2 * PW), .SYNC(2 * PW), .RESET(0)) write_pointer (
                .clk    (write_clk),
                .rst    (write_rst[k % RESET_COPIES]),
                .d      ({write_next, write_copy[k][PW-1:0], read_gray_copy[k]}),
                .q      (write_copy[k]),
                .peer_b (write_copy[(k + 1) % 3][3*PW-1:PW]),
                .peer_c (write_copy[(k + 2) % 3][3*PW-1:PW]),
                .voted  (write_voted[k])
            );

            cdc_copy #(.WIDTH(PW), .RESET(0)) write_gray_pointer (
                .clk    (write_clk),
                .rst    (write_rst[k % RESET_COPIES]),
                .d      (write_gray_next),
                .q      (write_gray_copy[k]),
                .peer_b (write_gray_copy[(k + 1) % 3]),
                .peer_c (write_gray_copy[(k + 2) % 3]),
                .voted  (write_gray_voted[k])
            );

            // Read pointer
            wire [PW-1:0] read_own       = read_voted[k][2*PW-1:PW];
            wire [PW-1:0] read_stepped   = read_own + {{(PW-1){1'b0}}, 1'b1};
            wire [PW-1:0] read_kept      = read_held ? {PW{1'b0}} : read_own;
            wire [PW-1:0] read_gray_kept = !read_held        ? read_own ^ (read_own >> 1) :
                                           read_peer_holding ? {PW{1'b0}} :
                                                               read_gray;
            wire [PW:0]   read_next;
            wire [PW-1:0] read_gray_next;

            cdc_fifo_choice #(.WIDTH(2 * PW + 1)) read_choice (
                .choose (read_accept[k]),
                .chosen ({1'b1, read_stepped, read_stepped ^ (read_stepped >> 1)}),
                .other  ({1'b0, read_kept, read_gray_kept}),
                .y      ({read_next, read_gray_next})
            );

            cdc_copy #(.WIDTH(3 * PW + 1), .VOTED(2 * PW + 1), .SYNC(2 * PW), .RESET(0)) read_pointer (
                .clk    (read_clk),
                .rst    (read_rst[k % RESET_COPIES]),
                .d      ({read_next, read_copy[k][PW-1:0], write_gray_copy[k]}),
                .q      (read_copy[k]),
                .peer_b (read_copy[(k + 1) % 3][3*PW:PW]),
                .peer_c (read_copy[(k + 2) % 3][3*PW:PW]),
                .voted  (read_voted[k])
            );

            cdc_copy #(.WIDTH(PW), .RESET(0)) read_gray_pointer (
                .clk    (read_clk),
                .rst    (read_rst[k % RESET_COPIES]),
                .d      (read_gray_next),
                .q      (read_gray_copy[k]),
                .peer_b (read_gray_copy[(k + 1) % 3]),
                .peer_c (read_gray_copy[(k + 2) % 3]),
                .voted  (read_gray_voted[k])
            );
        end
    endgenerate

    // Storage
    cdc_ram #(
        .WIDTH         (WIDTH),
        .ADDRESS_WIDTH (ADDRESS_WIDTH),
        .DISTRIBUTED   (DISTRIBUTED)
    ) storage (
        .write_clk     (write_clk),
        .write_enable  (write_accept[0]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_clk      (read_clk),
        .read_enable   (read_accept[0]),
        .read_address  (read_address),
        .read_data     (read_data)
    );

endmodule

// ---------------------------------------------------------------------------
// Accept multiplexer, kept as its own hierarchy
// ---------------------------------------------------------------------------
// verilator lint_off DECLFILENAME
(* keep_hierarchy *)
module cdc_fifo_choice #(
    parameter WIDTH = 1
) (
    input  wire             choose,
    input  wire [WIDTH-1:0] chosen,
    input  wire [WIDTH-1:0] other,
    output wire [WIDTH-1:0] y
);

    assign y = choose ? chosen : other;

endmodule
// verilator lint_on DECLFILENAME

`default_nettype wire
