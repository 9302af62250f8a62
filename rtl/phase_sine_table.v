// ---------------------------------------------------------------------------
// phase_sine_table.v : quarter-wave phase table, two readers, scrubbed
// ---------------------------------------------------------------------------
`default_nettype none

module phase_sine_table #(
    parameter SHARED     = 1,
    parameter TABLE_FILE = "build/phase/tables/phase_sine.hex"
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        en,
    // Reader b enable, equal to en but registered on its own, unused
    // without a shared table
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        b_en,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire [11:0] a_index,
    output wire [16:0] a_near,
    output wire [16:0] a_far,

    input  wire [11:0] b_index,
    output wire [16:0] b_near,
    output wire [16:0] b_far,

    input  wire        scrub_request,
    output reg         corrected,
    output reg         uncorrectable
);

    localparam DATA_WIDTH = 28;
    localparam WORD_WIDTH = 35;
    localparam READERS    = SHARED ? 2 : 1;

    localparam [16:0] MIDPOINT = 17'd46341;

    // =======================================================================
    // Octant fold
    // =======================================================================
    wire [11:0] index [0:1];
    assign index[0] = a_index;
    assign index[1] = b_index;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] reader_en = {b_en, en};
    /* verilator lint_on UNUSEDSIGNAL */

    wire [10:0] folded    [0:1];
    reg  [10:0] address_1 [0:1];
    reg  [1:0]  side_1    [0:1];
    reg  [1:0]  side_2    [0:1];
    reg  [1:0]  side_3    [0:1];
    reg  [1:0]  side_4    [0:1];
    reg  [15:0] slope_2   [0:1];
    reg  [15:0] slope_3   [0:1];
    reg  [15:0] slope_4   [0:1];

    wire [WORD_WIDTH-1:0] read_2     [0:1];
    reg  [WORD_WIDTH-1:0] word_3     [0:1];
    reg  [DATA_WIDTH-1:0] data_4     [0:1];
    reg  [5:0]            syndrome_4 [0:1];
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [1:0]            odd_4;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [16:0]           near_5     [0:1];
    reg  [16:0]           far_5      [0:1];

    wire [1:0] single_4;
    wire [1:0] double_4;

    // Steal recovery for reader b
    reg                  stale;
    reg [WORD_WIDTH-1:0] held;

    // The table address, the checked word, its syndrome and the kept word
    // start at zero, as the flip-flops do after configuration. The first
    // enabled cycles check these registers before they are loaded, and an
    // unknown start would reach the error flags in simulation.
    initial begin
        address_1[0]  = 11'd0;
        address_1[1]  = 11'd0;
        word_3[0]     = {WORD_WIDTH{1'b0}};
        word_3[1]     = {WORD_WIDTH{1'b0}};
        syndrome_4[0] = 6'd0;
        syndrome_4[1] = 6'd0;
        odd_4         = 2'b00;
        held          = {WORD_WIDTH{1'b0}};
    end

    genvar reader;
    generate
        for (reader = 0; reader < READERS; reader = reader + 1) begin : g_reader
            wire [11:0] r    = index[reader];
            wire        swap = r[11];
            wire [10:0] fold = swap ? 11'd0 - r[10:0] : r[10:0];

            assign folded[reader] = fold;

            always @(posedge clk)
                if (reader_en[reader]) begin
                    address_1[reader] <= fold;
                    side_1[reader]    <= {swap, swap & (r[10:0] == 11'd0)};
                    slope_2[reader]   <= {1'b0, address_1[reader], 4'd0} + {2'b00, address_1[reader], 3'd0};
                    side_2[reader]    <= side_1[reader];
                    slope_3[reader]   <= slope_2[reader];
                    side_3[reader]    <= side_2[reader];
                    slope_4[reader]   <= slope_3[reader];
                    side_4[reader]    <= side_3[reader];
                end

            wire [WORD_WIDTH-1:0] fresh = (reader == 1 && stale) ? held : read_2[reader];

            always @(posedge clk)
                if (reader_en[reader])
                    word_3[reader] <= fresh;

            // Correction split over stage 4. The syndrome and parity are
            // registered with the raw data, and the bit select is applied in
            // the unfold, because the whole decoder behind the block RAM
            // word did not fit one core cycle in the engine.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [WORD_WIDTH-1:0] recomputed;
            /* verilator lint_on UNUSEDSIGNAL */

            secded_encode #(.DATA_WIDTH(DATA_WIDTH)) u_recompute (
                .data(word_3[reader][DATA_WIDTH-1:0]), .word(recomputed)
            );

            always @(posedge clk)
                if (reader_en[reader]) begin
                    data_4[reader]     <= word_3[reader][DATA_WIDTH-1:0];
                    syndrome_4[reader] <= word_3[reader][DATA_WIDTH +: 6] ^ recomputed[DATA_WIDTH +: 6];
                    odd_4[reader]      <= ^word_3[reader];
                end

            // The decoder sees zero data with the syndrome as its check
            // bits, so only its bit select is left
            wire [WORD_WIDTH-1:0] pattern = {odd_4[reader] ^ (^syndrome_4[reader]), syndrome_4[reader],
                                             {DATA_WIDTH{1'b0}}};
            /* verilator lint_off UNUSEDSIGNAL */
            wire [WORD_WIDTH-1:0] flipped;
            wire [DATA_WIDTH-1:0] located;
            /* verilator lint_on UNUSEDSIGNAL */

            secded_decode #(.DATA_WIDTH(DATA_WIDTH)) u_decode (
                .word(pattern), .data(located), .corrected_word(flipped),
                .single_error(single_4[reader]), .double_error(double_4[reader])
            );

            wire [DATA_WIDTH-1:0] data = data_4[reader] ^ flipped[DATA_WIDTH-1:0];

            // Unfold
            wire        swap_4     = side_4[reader][1];
            wire        middle_4   = side_4[reader][0];
            wire [12:0] residue    = data[12:0];
            wire [14:0] complement = data[27:13];
            wire [15:0] sine       = {{3{residue[12]}}, residue} + slope_4[reader];
            wire [16:0] cosine     = 17'h10000 - {2'b00, complement};

            always @(posedge clk)
                if (reader_en[reader]) begin
                    near_5[reader] <= middle_4 ? MIDPOINT : swap_4 ? cosine : {1'b0, sine};
                    far_5[reader]  <= middle_4 ? MIDPOINT : swap_4 ? {1'b0, sine} : cosine;
                end
        end

        if (SHARED) begin : g_shared
            assign b_near = near_5[1];
            assign b_far  = far_5[1];
        end else begin : g_single
            assign folded[1]   = 11'd0;
            assign single_4[1] = 1'b0;
            assign double_4[1] = 1'b0;
            assign b_near      = 17'd0;
            assign b_far       = 17'd0;
        end
    endgenerate

    assign a_near = near_5[0];
    assign a_far  = far_5[0];

    // =======================================================================
    // Scrubber
    // =======================================================================
    localparam SCRUB_IDLE   = 3'd0;
    localparam SCRUB_WAIT   = 3'd1;
    localparam SCRUB_CHECK  = 3'd2;
    localparam SCRUB_DECIDE = 3'd3;
    localparam SCRUB_WRITE  = 3'd4;

    reg [WORD_WIDTH-1:0] scrub_word;
    reg [WORD_WIDTH-1:0] scrub_fixed;
    reg                  scrub_found_single;
    reg                  scrub_found_double;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [DATA_WIDTH-1:0] scrub_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [WORD_WIDTH-1:0] scrub_repaired;
    wire                  scrub_single;
    wire                  scrub_double;

    secded_decode #(.DATA_WIDTH(DATA_WIDTH)) u_scrub_decode (
        .word(scrub_word), .data(scrub_data), .corrected_word(scrub_repaired),
        .single_error(scrub_single), .double_error(scrub_double)
    );

    // The scrubber's state and address are voted, because a false write-back
    // would store a valid code word at the wrong place
    wire [14:0] scrub_control;
    reg  [14:0] scrub_control_next;

    fft_tmr #(.WIDTH(15)) u_scrub_control (
        .clk(clk), .rst(rst), .en(1'b1), .d(scrub_control_next), .q(scrub_control)
    );

    wire [2:0]  scrub_state   = scrub_control[14:12];
    wire        scrub_pending = scrub_control[11];
    wire [10:0] scrub_address = scrub_control[10:0];

    // With a shared table port b belongs to reader b while en is high, so
    // the scrubber only takes it in cycles where en is low. Reader a is
    // then idle too, and a write-back cannot meet one of its reads.
    //
    // Reader a's next address is compared with the scrub address a cycle
    // ahead, to keep the compare off the vote of the scrubber state. The
    // scrub address holds from the decision through every write cycle, so
    // the voted match is exact whenever a write-back is due.
    wire [10:0] next_address_a = en ? folded[0] : address_1[0];
    wire        same_word;

    fft_tmr u_same_word (
        .clk(clk), .rst(rst), .en(1'b1), .d(next_address_a == scrub_address), .q(same_word)
    );

    wire port_free  = SHARED ? ~en : 1'b1;
    wire collision  = en & same_word;
    wire scrub_read = port_free & scrub_pending & (scrub_state == SCRUB_IDLE);
    wire scrub_save = port_free & ~collision & (scrub_state == SCRUB_WRITE);

    reg [2:0]  state_next;
    reg        pending_next;
    reg [10:0] address_next;

    always @(*) begin
        state_next   = scrub_state;
        pending_next = scrub_pending;
        address_next = scrub_address;

        case (scrub_state)
            SCRUB_IDLE:
                if (scrub_read) begin
                    pending_next = 1'b0;
                    state_next   = SCRUB_WAIT;
                end
            SCRUB_WAIT:
                state_next = SCRUB_CHECK;
            SCRUB_CHECK:
                state_next = SCRUB_DECIDE;
            SCRUB_DECIDE:
                if (scrub_found_single)
                    state_next = SCRUB_WRITE;
                else begin
                    state_next   = SCRUB_IDLE;
                    address_next = scrub_address + 11'd1;
                end
            SCRUB_WRITE:
                if (scrub_save) begin
                    state_next   = SCRUB_IDLE;
                    address_next = scrub_address + 11'd1;
                end
            default:
                state_next = SCRUB_IDLE;
        endcase

        if (scrub_request)
            pending_next = 1'b1;

        scrub_control_next = {state_next, pending_next, address_next};
    end

    always @(posedge clk) begin
        if (scrub_state == SCRUB_WAIT)
            scrub_word <= read_2[1];
        if (scrub_state == SCRUB_CHECK) begin
            scrub_fixed        <= scrub_repaired;
            scrub_found_single <= scrub_single;
            scrub_found_double <= scrub_double;
        end
    end

    // =======================================================================
    // Table
    // =======================================================================
    wire scrub_access = scrub_read | scrub_save;
    wire b_user       = SHARED ? en : 1'b0;

    phase_table_ram #(
        .WIDTH(WORD_WIDTH), .ADDRESS_WIDTH(11), .TABLE_FILE(TABLE_FILE)
    ) u_ram (
        .clk          (clk),
        .a_enable     (en),
        .a_write      (1'b0),
        .a_address    (address_1[0]),
        .a_write_data ({WORD_WIDTH{1'b0}}),
        .a_read_data  (read_2[0]),
        .b_enable     (b_user | scrub_access),
        .b_write      (~b_user & scrub_save),
        .b_address    (b_user ? address_1[1] : scrub_address),
        .b_write_data (scrub_fixed),
        .b_read_data  (read_2[1])
    );

    // A scrub access on the shared port leaves its word in read_2 of reader
    // b. The last word that reader b fetched is kept aside until its next
    // own read, so a stall that lends the port never changes the stream.
    always @(posedge clk or posedge rst)
        if (rst)
            stale <= 1'b0;
        else if (en)
            stale <= 1'b0;
        else if (scrub_access)
            stale <= 1'b1;

    always @(posedge clk)
        if (!stale)
            held <= read_2[1];

    // =======================================================================
    // Error events
    // =======================================================================
    // A read is flagged as its corrected data enters stage 5, no later than
    // the data leaves the table
    wire scrub_decided = scrub_state == SCRUB_DECIDE;

    always @(posedge clk or posedge rst)
        if (rst) begin
            corrected     <= 1'b0;
            uncorrectable <= 1'b0;
        end else begin
            corrected     <= |({2{en}} & single_4) | (scrub_decided & scrub_found_single);
            uncorrectable <= |({2{en}} & double_4) | (scrub_decided & scrub_found_double);
        end

endmodule

`default_nettype wire
