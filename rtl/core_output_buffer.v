// ---------------------------------------------------------------------------
// core_output_buffer.v : dual-clock reorder buffer toward the output link
// ---------------------------------------------------------------------------
`default_nettype none

module core_output_buffer #(
    parameter LOG2N = 12
) (
    // core domain
    input  wire              clk,
    input  wire              rst,
    output wire              hold,
    input  wire              write,
    input  wire [31:0]       write_data,
    input  wire              write_soon,
    input  wire              drop,
    output wire              room,
    input  wire              record_write,
    input  wire [LOG2N-1:0]  record_line,
    input  wire [15:0]       record_block,
    input  wire [15:0]       record_take,
    input  wire [7:0]        record_exponent,
    input  wire [31:0]       record_status,
    output wire [1:0]        lines_written,
    output wire [1:0]        lines_sent,

    // link_out domain
    input  wire              out_clk,
    input  wire              out_rst,
    output wire              source_ready,
    output wire [15:0]       source_block,
    output wire [15:0]       source_line,
    output wire [15:0]       source_exponent,
    output wire [15:0]       source_take,
    input  wire              source_read,
    input  wire [LOG2N-1:0]  source_index,
    output wire [31:0]       source_data,
    output wire              source_status_valid,
    output wire [31:0]       source_status,
    input  wire              source_done,
    output wire              cut
);

    localparam N  = 1 << LOG2N;
    localparam PW = LOG2N + 2;

    localparam [PW-1:0] LINE      = N;
    localparam [PW-1:0] LINE_LESS = N - 1;
    localparam [PW-1:0] LINE_TWO  = N - 2;

    function [LOG2N-1:0] reverse(input [LOG2N-1:0] value);
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < LOG2N; bit_index = bit_index + 1)
                reverse[bit_index] = value[LOG2N - 1 - bit_index];
        end
    endfunction

    // =======================================================================
    // Whole-crossing reset
    // =======================================================================
    wire core_request, core_acknowledge, out_request, out_acknowledge;
    wire out_hold;
    wire core_peer_holding, out_peer_holding;

    reg  [1:0]    written_gray;
    reg  [1:0]    written_crossing;
    reg  [PW-1:0] out_requested_gray;
    reg  [PW-1:0] requested_crossing;
    reg  [1:0]    out_lines_gray;
    reg  [1:0]    lines_crossing;

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_crossing_reset core_side (
        .clk              (clk),
        .rst              (rst),
        .peer_request     (out_request),
        .peer_acknowledge (out_acknowledge),
        .request          (core_request),
        .acknowledge      (core_acknowledge),
        .hold             (hold),
        .peer_reset_seen  (),
        .peer_holding     (core_peer_holding)
    );

    cdc_crossing_reset out_side (
        .clk              (out_clk),
        .rst              (out_rst),
        .peer_request     (core_request),
        .peer_acknowledge (core_acknowledge),
        .request          (out_request),
        .acknowledge      (out_acknowledge),
        .hold             (out_hold),
        .peer_reset_seen  (),
        .peer_holding     (out_peer_holding)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The gray words and the copies that cross take no reset. A gray word
    // is formed from the next value of its pointer, so it is current with
    // the pointer. A crossing copy is held while its side holds and cleared
    // only once the other side is seen holding, so the other side never
    // samples a clear of several bits. It loads the gray word and not the
    // pointer, which the reset clears at once.
    /* verilator lint_off PROCASSINIT */
    initial written_crossing   = 2'd0;
    initial requested_crossing = {PW{1'b0}};
    initial lines_crossing     = 2'd0;
    /* verilator lint_on PROCASSINIT */

    // =======================================================================
    // Core side, write pointer and line records
    // =======================================================================
    // Line L is written with address map p (L even) or bitrev(p) (L odd)
    // and read with the other one, so sample p of line L + 1 lands in the
    // word that read request p of line L has just freed.
    wire [PW-1:0] written;
    wire [PW-1:0] requested;
    wire [PW-1:0] requested_gray;
    wire [1:0]    sent_gray;

    cdc_sync #(.WIDTH(PW)) sync_requested (
        .clk(clk), .rst(rst), .d(requested_crossing), .q(requested_gray)
    );

    gray_decode #(.WIDTH(PW)) decode_requested (
        .gray(requested_gray), .binary(requested)
    );

    cdc_sync #(.WIDTH(2)) sync_sent (
        .clk(clk), .rst(rst), .d(lines_crossing), .q(sent_gray)
    );

    gray_decode #(.WIDTH(2)) decode_sent (
        .gray(sent_gray), .binary(lines_sent)
    );

    // Room for a write two cycles ahead, counting this cycle's write and
    // taking the next cycle's advance (write_soon) as a write. The occupancy
    // is registered against the read count of the cycle before. Both only
    // make it larger, and the estimate is exact again once the writer
    // stalls, so a full line always gets its last sample in.
    reg [PW-1:0] occupancy;

    always @(posedge clk or posedge rst)
        if (rst)
            occupancy <= {PW{1'b0}};
        else
            occupancy <= written + {{(PW - 1){1'b0}}, write & ~hold} - requested;

    wire [1:0] coming = {1'b0, write} + {1'b0, write_soon};

    assign room          = ~hold & (coming == 2'd0 ? occupancy < LINE :
                                    coming == 2'd1 ? occupancy < LINE_LESS :
                                                     occupancy < LINE_TWO);
    assign lines_written = written[PW-1:LOG2N];

    // Pointers are triplicated, their gray copies are reloaded every cycle.
    // A dropped drain leaves its half-written line behind, so the pointer
    // returns to the start of that line and the next drain writes over it.
    // Only whole lines are published, so the step back never crosses.
    wire [PW-1:0] write_next = written + {{(PW - 1){1'b0}}, write};

    fft_tmr #(.WIDTH(PW)) u_written (
        .clk(clk), .rst(rst), .en(1'b1),
        .d(hold ? {PW{1'b0}} : {write_next[PW-1:LOG2N], drop ? {LOG2N{1'b0}} : write_next[LOG2N-1:0]}),
        .q(written)
    );

    always @(posedge clk) begin
        written_gray     <= hold ? 2'd0 : write_next[PW-1:LOG2N] ^ (write_next[PW-1:LOG2N] >> 1);
        written_crossing <= !hold             ? written_gray :
                            core_peer_holding ? 2'd0 : written_crossing;
    end

    // A record goes with the last sample of its line. It is read on out_clk
    // only after the pointer that publishes it has crossed, at least two
    // cycles later, and it is not written again before that line is sent.
    reg [87:0] records [0:1];

    always @(posedge clk)
        if (record_write && !hold)
            records[written[LOG2N]] <= {record_status, record_block, record_take, record_exponent,
                                        {(16 - LOG2N){1'b0}}, record_line};

    wire [LOG2N-1:0] write_position = written[LOG2N-1:0];
    wire [LOG2N-1:0] write_address  = written[LOG2N] ? reverse(write_position) : write_position;

    // =======================================================================
    // Storage, even parity in bit 32
    // =======================================================================
    wire [32:0]      read_word;
    wire             fetch;
    wire [LOG2N-1:0] fetch_address;

    cdc_ram #(
        .WIDTH         (33),
        .ADDRESS_WIDTH (LOG2N)
    ) storage (
        .write_clk     (clk),
        .write_enable  (write & ~hold),
        .write_address (write_address),
        .write_data    ({^write_data, write_data}),
        .read_clk      (out_clk),
        .read_enable   (fetch),
        .read_address  (fetch_address),
        .read_data     (read_word)
    );

    // =======================================================================
    // link_out side, line hand-over
    // =======================================================================
    wire [PW-1:0] out_requested;
    wire [1:0]    out_lines;
    wire [1:0]    out_written;
    wire [1:0]    out_written_gray;

    cdc_sync #(.WIDTH(2)) sync_written (
        .clk(out_clk), .rst(out_rst), .d(written_crossing), .q(out_written_gray)
    );

    gray_decode #(.WIDTH(2)) decode_written (
        .gray(out_written_gray), .binary(out_written)
    );

    // A frame that is running when the crossing is reset has lost the rest
    // of its line. It is cut, so the receiver sees a frame without its CRC,
    // as after a link_out reset. cut resets the formatter for one cycle.
    wire in_frame;

    wire accepting = ~out_hold;
    wire whole     = out_written != out_lines;
    wire running   = in_frame | source_read;

    wire in_frame_next = ~source_done & ~out_hold & running;
    wire cut_next      = out_hold & running & ~source_done;

    wire [PW-1:0] requested_next = out_hold ? {PW{1'b0}} :
                                   out_requested + {{(PW - 1){1'b0}}, source_read};
    wire [1:0]    lines_next     = out_hold ? 2'd0 : out_lines + {1'b0, source_done};

    fft_tmr #(.WIDTH(PW + 4)) u_read_side (
        .clk(out_clk), .rst(out_rst), .en(1'b1),
        .d({requested_next, lines_next, in_frame_next, cut_next}),
        .q({out_requested, out_lines, in_frame, cut})
    );

    always @(posedge out_clk) begin
        out_requested_gray <= requested_next ^ (requested_next >> 1);
        out_lines_gray     <= lines_next ^ (lines_next >> 1);
        requested_crossing <= !out_hold        ? out_requested_gray :
                              out_peer_holding ? {PW{1'b0}} : requested_crossing;
        lines_crossing     <= !out_hold        ? out_lines_gray :
                              out_peer_holding ? 2'd0 : lines_crossing;
    end

    assign fetch         = source_read & accepting;
    assign fetch_address = out_lines[0] ? source_index : reverse(source_index);

    // =======================================================================
    // link_out side, samples and status
    // =======================================================================
    reg  [32:0] sample;
    reg         fetched;
    reg         sampled;
    reg         parity_error;

    always @(posedge out_clk) begin
        fetched <= fetch;
        sampled <= fetched;
        if (fetched)
            sample <= read_word;
    end

    always @(posedge out_clk or posedge out_rst)
        if (out_rst)
            parity_error <= 1'b0;
        else if (fetch && source_index == {LOG2N{1'b0}})
            parity_error <= 1'b0;
        else if (sampled && ^sample)
            parity_error <= 1'b1;

    wire [87:0] record = records[out_lines[0]];

    // The status of a line is complete with its record
    assign source_ready        = accepting & whole;
    assign source_block        = record[55:40];
    assign source_take         = record[39:24];
    assign source_exponent     = {{8{record[23]}}, record[23:16]};
    assign source_line         = record[15:0];
    assign source_data         = sample[31:0];
    assign source_status_valid = accepting;
    assign source_status       = record[87:56] | {31'd0, parity_error};

endmodule

`default_nettype wire
