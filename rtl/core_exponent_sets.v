// ---------------------------------------------------------------------------
// core_exponent_sets.v : three line-exponent sets with SECDED and scrub
// ---------------------------------------------------------------------------
`default_nettype none

module core_exponent_sets #(
    parameter LOG2N = 12
) (
    input  wire                    clk,
    input  wire                    rst,

    input  wire                    write_request,
    input  wire [1:0]              write_set,
    input  wire [LOG2N-1:0]        write_line,
    input  wire signed [7:0]       write_exponent,
    output wire                    write_busy,

    input  wire                    pass_enable,
    input  wire                    pass_active,
    input  wire [1:0]              pass_set,
    input  wire [LOG2N-1:0]        pass_address,
    output wire signed [7:0]       pass_exponent,
    output wire                    pass_error,

    input  wire                    drain_enable,
    input  wire                    drain_active,
    input  wire [1:0]              drain_set,
    input  wire [LOG2N-1:0]        drain_address,
    output wire signed [7:0]       drain_exponent,
    output wire                    drain_error,

    input  wire                    scrub_request,
    output reg                     corrected,
    output reg                     uncorrectable
);

    // Two exponents a word, line 2w in bits 7:0 and 2w + 1 in bits 15:8
    localparam AW    = LOG2N - 1;
    localparam WIDTH = 22;

    // =======================================================================
    // Writer, read-modify-write of one word a line
    // =======================================================================
    localparam [2:0] WRITE_IDLE   = 3'd0;
    localparam [2:0] WRITE_CLAIM  = 3'd1;
    localparam [2:0] WRITE_READ   = 3'd2;
    localparam [2:0] WRITE_WAIT   = 3'd3;
    localparam [2:0] WRITE_DECODE = 3'd4;
    localparam [2:0] WRITE_ENCODE = 3'd5;
    localparam [2:0] WRITE_STORE  = 3'd6;

    wire [2:0]       write_state;
    wire [1:0]       writer_set;
    wire [LOG2N-1:0] writer_line;

    wire start_write = (write_state == WRITE_IDLE) & write_request;

    reg [2:0] write_state_next;
    always @(*)
        case (write_state)
            WRITE_IDLE:   write_state_next = write_request ? WRITE_CLAIM : WRITE_IDLE;
            WRITE_CLAIM:  write_state_next = WRITE_READ;
            WRITE_READ:   write_state_next = WRITE_WAIT;
            WRITE_WAIT:   write_state_next = WRITE_DECODE;
            WRITE_DECODE: write_state_next = WRITE_ENCODE;
            WRITE_ENCODE: write_state_next = WRITE_STORE;
            default:      write_state_next = WRITE_IDLE;
        endcase

    fft_tmr #(.WIDTH(3 + 2 + LOG2N)) u_writer (
        .clk(clk), .rst(rst), .en(1'b1),
        .d({write_state_next,
            start_write ? write_set : writer_set,
            start_write ? write_line : writer_line}),
        .q({write_state, writer_set, writer_line})
    );

    assign write_busy = write_state != WRITE_IDLE;

    reg  [7:0]       writer_value;
    reg  [WIDTH-1:0] fetched;
    reg  [15:0]      merged;
    wire [WIDTH-1:0] store_word;
    wire [15:0]      fetched_data;
    wire             fetched_single;
    wire             fetched_double;

    wire [WIDTH-1:0] a_read [0:2];

    /* verilator lint_off PINCONNECTEMPTY */
    secded_decode #(.DATA_WIDTH(16)) u_fetched (
        .word(fetched), .data(fetched_data), .corrected_word(),
        .single_error(fetched_single), .double_error(fetched_double)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    secded_encode #(.DATA_WIDTH(16)) u_store (
        .data(merged), .word(store_word)
    );

    reg [WIDTH-1:0] store_held;

    always @(posedge clk) begin
        if (start_write)
            writer_value <= write_exponent;
        if (write_state == WRITE_WAIT)
            fetched <= a_read[writer_set];
        if (write_state == WRITE_DECODE)
            merged <= writer_line[0] ? {writer_value, fetched_data[7:0]} :
                                       {fetched_data[15:8], writer_value};
        if (write_state == WRITE_ENCODE)
            store_held <= store_word;
    end

    wire writer_check = write_state == WRITE_DECODE;

    // =======================================================================
    // Port a, one owner a set
    // =======================================================================
    // Owners and reader addresses are registered, so the scrubber compares
    // its word with registers only. Owners change at a pass start and the
    // writer claims its set one cycle before its read.
    wire [AW-1:0] writer_word = writer_line[LOG2N-1:1];
    reg  [AW-1:0] pass_word;
    reg  [AW-1:0] drain_word;
    wire [2:0]    writer_owns;
    wire [2:0]    pass_owns;
    wire [2:0]    drain_owns;
    wire [2:0]    writer_claims;
    wire [2:0]    pass_claims;
    wire [2:0]    drain_claims;

    wire [2:0]    a_enable;
    wire [2:0]    a_write;
    wire [AW-1:0] a_address [0:2];

    always @(posedge clk or posedge rst)
        if (rst) begin
            pass_word  <= {AW{1'b0}};
            drain_word <= {AW{1'b0}};
        end else begin
            if (pass_enable)
                pass_word <= pass_address[LOG2N-1:1];
            if (drain_enable)
                drain_word <= drain_address[LOG2N-1:1];
        end

    fft_tmr #(.WIDTH(9)) u_owners (
        .clk(clk), .rst(rst), .en(1'b1),
        .d({writer_claims, pass_claims, drain_claims}),
        .q({writer_owns, pass_owns, drain_owns})
    );

    genvar set;
    generate
        for (set = 0; set < 3; set = set + 1) begin : g_port
            assign writer_claims[set] = write_busy & (writer_set == set);
            assign pass_claims[set]   = pass_active & (pass_set == set);
            assign drain_claims[set]  = drain_active & (drain_set == set) & ~pass_claims[set];

            assign a_write[set]   = writer_owns[set] & (write_state == WRITE_STORE);
            assign a_enable[set]  = writer_owns[set] ? (write_state == WRITE_READ) | a_write[set] :
                                    (pass_owns[set] & pass_enable) | (drain_owns[set] & drain_enable);
            assign a_address[set] = writer_owns[set] ? writer_word :
                                    pass_owns[set] ? pass_word : drain_word;
        end
    endgenerate

    // =======================================================================
    // Readers, four enabled cycles from address to exponent
    // =======================================================================
    reg  [1:0]       pass_set_0;
    reg  [1:0]       pass_set_1;
    reg              pass_half_0;
    reg              pass_half_1;
    reg              pass_half_2;
    reg  [WIDTH-1:0] pass_word_2;
    reg  [7:0]       pass_value;
    reg              pass_double;
    reg              pass_single_seen;
    reg              pass_double_seen;
    wire [15:0]      pass_data;
    wire             pass_single;
    wire             pass_double_now;

    reg  [1:0]       drain_set_0;
    reg  [1:0]       drain_set_1;
    reg              drain_half_0;
    reg              drain_half_1;
    reg              drain_half_2;
    reg  [WIDTH-1:0] drain_word_2;
    reg  [7:0]       drain_value;
    reg              drain_double;
    reg              drain_single_seen;
    reg              drain_double_seen;
    wire [15:0]      drain_data;
    wire             drain_single;
    wire             drain_double_now;

    // The set selects and checked words start at zero, as the flip-flops do
    // after configuration. The first enabled cycle of a reader checks its
    // word before the word is loaded, and an unknown start would reach the
    // error flags in simulation.
    initial begin
        pass_set_0   = 2'd0;
        pass_set_1   = 2'd0;
        pass_word_2  = {WIDTH{1'b0}};
        drain_set_0  = 2'd0;
        drain_set_1  = 2'd0;
        drain_word_2 = {WIDTH{1'b0}};
    end

    /* verilator lint_off PINCONNECTEMPTY */
    secded_decode #(.DATA_WIDTH(16)) u_pass (
        .word(pass_word_2), .data(pass_data), .corrected_word(),
        .single_error(pass_single), .double_error(pass_double_now)
    );

    secded_decode #(.DATA_WIDTH(16)) u_drain (
        .word(drain_word_2), .data(drain_data), .corrected_word(),
        .single_error(drain_single), .double_error(drain_double_now)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk) begin
        pass_single_seen  <= pass_enable & pass_active & pass_single;
        drain_single_seen <= drain_enable & drain_active & drain_single;
        pass_double_seen  <= pass_enable & pass_active & pass_double_now;
        drain_double_seen <= drain_enable & drain_active & drain_double_now;

        if (pass_enable) begin
            pass_set_0  <= pass_set;
            pass_half_0 <= pass_address[0];
            pass_set_1  <= pass_set_0;
            pass_half_1 <= pass_half_0;
            pass_half_2 <= pass_half_1;
            pass_word_2 <= a_read[pass_set_1];
            pass_value  <= pass_half_2 ? pass_data[15:8] : pass_data[7:0];
            pass_double <= pass_active & pass_double_now;
        end

        if (drain_enable) begin
            drain_set_0  <= drain_set;
            drain_half_0 <= drain_address[0];
            drain_set_1  <= drain_set_0;
            drain_half_1 <= drain_half_0;
            drain_half_2 <= drain_half_1;
            drain_word_2 <= a_read[drain_set_1];
            drain_value  <= drain_half_2 ? drain_data[15:8] : drain_data[7:0];
            drain_double <= drain_active & drain_double_now;
        end
    end

    assign pass_exponent  = pass_value;
    assign pass_error     = pass_double;
    assign drain_exponent = drain_value;
    assign drain_error    = drain_double;

    // =======================================================================
    // Scrub on port b
    // =======================================================================
    // A corrected word is written back only while port a does not address
    // it, and not at all if port a wrote it after the scrub read.
    localparam [1:0] SCRUB_IDLE  = 2'd0;
    localparam [1:0] SCRUB_WAIT  = 2'd1;
    localparam [1:0] SCRUB_CHECK = 2'd2;
    localparam [1:0] SCRUB_WRITE = 2'd3;

    wire [1:0]       scrub_state;
    wire             scrub_pending;
    wire [AW-1:0]    scrub_word;
    wire [2:0]       dirty;
    wire [2:0]       pending_write;
    reg  [WIDTH-1:0] scrub_read [0:2];
    reg  [WIDTH-1:0] repaired [0:2];

    wire [WIDTH-1:0] b_read [0:2];
    wire [WIDTH-1:0] scrub_fixed [0:2];
    wire [2:0]       scrub_single;
    wire [2:0]       scrub_double;
    wire [2:0]       collide;
    wire [2:0]       user_write;
    wire [2:0]       write_back;

    wire scrub_start = (scrub_state == SCRUB_IDLE) & scrub_pending;

    // Each port a address is compared with the scrub word on its own, and
    // the owner picks the result, so the address multiplexer does not sit
    // in front of the compare
    wire writer_hit = writer_word == scrub_word;
    wire pass_hit   = pass_word == scrub_word;
    wire drain_hit  = drain_word == scrub_word;

    generate
        for (set = 0; set < 3; set = set + 1) begin : g_scrub
            /* verilator lint_off PINCONNECTEMPTY */
            secded_decode #(.DATA_WIDTH(16)) u_check (
                .word(scrub_read[set]), .data(), .corrected_word(scrub_fixed[set]),
                .single_error(scrub_single[set]), .double_error(scrub_double[set])
            );
            /* verilator lint_on PINCONNECTEMPTY */

            wire hit = writer_owns[set] ? writer_hit : pass_owns[set] ? pass_hit : drain_hit;

            assign collide[set]    = a_enable[set] & hit;
            assign user_write[set] = a_write[set] & hit;
            assign write_back[set] = (scrub_state == SCRUB_WRITE) & pending_write[set] &
                                     ~dirty[set] & ~collide[set];

            core_exponent_ram #(.WIDTH(WIDTH), .ADDRESS_WIDTH(AW)) u_ram (
                .clk          (clk),
                .a_enable     (a_enable[set]),
                .a_write      (a_write[set]),
                .a_address    (a_address[set]),
                .a_write_data (store_held),
                .a_read_data  (a_read[set]),
                .b_enable     (scrub_start | write_back[set]),
                .b_write      (write_back[set]),
                .b_address    (scrub_word),
                .b_write_data (repaired[set]),
                .b_read_data  (b_read[set])
            );
        end
    endgenerate

    wire [2:0] still_pending = pending_write & ~dirty & ~write_back;

    // Scrub control, triplicated, so an upset cannot write back a stale word
    reg  [1:0]    state_next;
    reg           pending_next;
    reg  [AW-1:0] word_next;
    reg  [2:0]    writes_next;

    always @(*) begin
        state_next   = scrub_state;
        pending_next = scrub_pending | scrub_request;
        word_next    = scrub_word;
        writes_next  = pending_write;
        case (scrub_state)
            SCRUB_IDLE:
                if (scrub_pending) begin
                    pending_next = scrub_request;
                    state_next   = SCRUB_WAIT;
                end
            SCRUB_WAIT:
                state_next = SCRUB_CHECK;
            SCRUB_CHECK: begin
                writes_next = scrub_single;
                state_next  = SCRUB_WRITE;
            end
            default: begin
                writes_next = still_pending;
                if (still_pending == 3'b000) begin
                    word_next  = scrub_word + 1'b1;
                    state_next = SCRUB_IDLE;
                end
            end
        endcase
    end

    fft_tmr #(.WIDTH(2 + 1 + AW + 3 + 3)) u_scrub (
        .clk(clk), .rst(rst), .en(1'b1),
        .d({state_next, pending_next, word_next, writes_next,
            (scrub_start ? 3'b000 : dirty) | user_write}),
        .q({scrub_state, scrub_pending, scrub_word, pending_write, dirty})
    );

    integer index;

    always @(posedge clk)
        for (index = 0; index < 3; index = index + 1) begin
            if (scrub_state == SCRUB_WAIT)
                scrub_read[index] <= b_read[index];
            if (scrub_state == SCRUB_CHECK)
                repaired[index] <= scrub_fixed[index];
        end

    // =======================================================================
    // Events
    // =======================================================================
    // Scrub results are registered beside the decoders before they are joined
    wire scrub_check = scrub_state == SCRUB_CHECK;
    reg  scrub_single_seen;
    reg  scrub_double_seen;

    always @(posedge clk or posedge rst)
        if (rst) begin
            scrub_single_seen <= 1'b0;
            scrub_double_seen <= 1'b0;
            corrected         <= 1'b0;
            uncorrectable     <= 1'b0;
        end else begin
            scrub_single_seen <= scrub_check & |scrub_single;
            scrub_double_seen <= scrub_check & |scrub_double;
            corrected         <= (writer_check & fetched_single) | pass_single_seen |
                                 drain_single_seen | scrub_single_seen;
            uncorrectable     <= (writer_check & fetched_double) | pass_double_seen |
                                 drain_double_seen | scrub_double_seen;
        end

endmodule

`default_nettype wire
