// ---------------------------------------------------------------------------
// lin_staging.v : four-line input staging between link_in and sdram
// ---------------------------------------------------------------------------
`default_nettype none

module lin_staging #(
    parameter LOG2N = 12
) (
    // link_in side
    input  wire             write_clk,
    input  wire             write_rst,
    input  wire             frame_begin,
    input  wire             sample_valid,
    input  wire [LOG2N-1:0] sample_index,
    input  wire [15:0]      sample_word,
    input  wire [15:0]      take,
    input  wire [15:0]      block,
    input  wire [11:0]      line_number,
    input  wire             line_end,
    input  wire             line_good,
    output wire             committed,
    output wire             overflow,
    output wire             write_held,

    // sdram side
    input  wire             read_clk,
    input  wire             read_rst,
    output wire [1:0]       lines_ready,
    output wire [35:0]      ready_line,
    output wire [47:0]      ready_take,
    output wire [47:0]      ready_block,
    output wire [2:0]       lines_held,
    output wire             third_skipped,
    input  wire [LOG2N-1:0] read_index,
    output wire [95:0]      read_data,
    output wire [2:0]       read_parity_error,
    input  wire             line_release,
    output wire             read_held,
    output wire             link_reset_event
);

    // Header {parity, line, block, take}
    localparam HEADER = 45;
    localparam SLOTS  = 4;

    // ------------------------------------------------------------------------
    // Local reset stages
    // ------------------------------------------------------------------------
    // Each side takes its reset through registers of its own, so the reset
    // nets that gate the staging enables start beside the staging.
    wire [2:0] write_reset_copy, read_reset_copy;
    wire       write_reset, read_reset;

    rst_fanout write_fanout (
        .clk      (write_clk),
        .rst_in   ({3{write_rst}}),
        .rst_copy (write_reset_copy),
        .rst      (write_reset)
    );

    rst_fanout read_fanout (
        .clk      (read_clk),
        .rst_in   ({3{read_rst}}),
        .rst_copy (read_reset_copy),
        .rst      (read_reset)
    );

    // ------------------------------------------------------------------------
    // Whole-crossing reset
    // ------------------------------------------------------------------------
    wire write_request, write_acknowledge, write_peer_seen;
    wire read_request, read_acknowledge, read_hold, read_peer_holding;

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_crossing_reset write_crossing (
        .clk              (write_clk),
        .rst              (write_reset),
        .peer_request     (read_request),
        .peer_acknowledge (read_acknowledge),
        .request          (write_request),
        .acknowledge      (write_acknowledge),
        .hold             (write_held),
        .peer_reset_seen  (write_peer_seen),
        .peer_holding     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    cdc_crossing_reset #(.RESET_COPIES(3)) read_crossing (
        .clk              (read_clk),
        .rst              (read_reset_copy),
        .peer_request     (write_request),
        .peer_acknowledge (write_acknowledge),
        .request          (read_request),
        .acknowledge      (read_acknowledge),
        .hold             (read_hold),
        .peer_reset_seen  (link_reset_event),
        .peer_holding     (read_peer_holding)
    );

    // ------------------------------------------------------------------------
    // Line counts, one copy each, synchronized per copy
    // ------------------------------------------------------------------------
    // The committed count is kept in gray code only and has no reset, so a
    // link_in reset leaves it, and the lines it counts, as the read side
    // sees them. A commit that meets the assertion of the reset settles to
    // either count, which moves one bit. The count is cleared when the read
    // side reports its own reset. Each copy steps from its own vote of the
    // three (lin_staging_count), so no next-value LUT is shared between
    // copies that are placed apart.
    // The released count and the copy of it that crosses have no reset
    // either. The crossing copy is held while the read side is in its own
    // hold and cleared only once the write side is seen holding, so the
    // write side never samples a clear of several bits. It loads the count
    // register and not the read control, which the reset clears at once.
    wire       commit;
    wire [2:0] read_gray_next;
    wire [2:0] written_copy   [0:2];
    wire [2:0] released_copy  [0:2];
    wire [2:0] crossing_copy  [0:2];
    wire [2:0] committed_sync [0:2];
    wire [2:0] released_sync  [0:2];
    wire       own_hold;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : copy
            wire [2:0] written_next;

            lin_staging_count step_written (
                .own    (written_copy[k]),
                .peer_b (written_copy[(k + 1) % 3]),
                .peer_c (written_copy[(k + 2) % 3]),
                .step   (commit),
                .clear  (write_peer_seen),
                .next   (written_next)
            );

            lin_copy #(
                .WIDTH (3),
                .RESET (0)
            ) written (
                .clk (write_clk),
                .rst (1'b0),
                .d   (written_next),
                .q   (written_copy[k])
            );

            lin_copy #(
                .WIDTH (3),
                .RESET (0)
            ) released (
                .clk (read_clk),
                .rst (1'b0),
                .d   (read_gray_next),
                .q   (released_copy[k])
            );

            lin_copy #(
                .WIDTH (3),
                .RESET (0)
            ) released_crossing (
                .clk (read_clk),
                .rst (1'b0),
                .d   (!own_hold         ? released_copy[k] :
                      read_peer_holding ? 3'd0 : crossing_copy[k]),
                .q   (crossing_copy[k])
            );

            cdc_sync #(.WIDTH(3)) sync_committed (
                .clk (read_clk),
                .rst (read_reset_copy[k]),
                .d   (written_copy[k]),
                .q   (committed_sync[k])
            );

            cdc_sync #(.WIDTH(3)) sync_released (
                .clk (write_clk),
                .rst (write_reset_copy[k]),
                .d   (crossing_copy[k]),
                .q   (released_sync[k])
            );
        end
    endgenerate

    wire [2:0] write_gray, committed_gray, released_gray;

    tmr_vote #(.WIDTH(3)) vote_written (
        .a (written_copy[0]), .b (written_copy[1]), .c (written_copy[2]), .y (write_gray)
    );

    tmr_vote #(.WIDTH(3)) vote_committed (
        .a (committed_sync[0]), .b (committed_sync[1]), .c (committed_sync[2]), .y (committed_gray)
    );

    tmr_vote #(.WIDTH(3)) vote_freed (
        .a (released_sync[0]), .b (released_sync[1]), .c (released_sync[2]), .y (released_gray)
    );

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    wire [2:0] write_lines;
    wire [2:0] released_lines;
    wire [5:0] write_state;
    wire [1:0] fill_slot;
    wire       slot_free;
    wire       have_slot;

    gray_decode #(.WIDTH(3)) decode_written (
        .gray   (write_gray),
        .binary (write_lines)
    );

    gray_decode #(.WIDTH(3)) decode_released (
        .gray   (released_gray),
        .binary (released_lines)
    );

    assign {fill_slot, slot_free, have_slot, committed, overflow} = write_state;

    wire [2:0] occupied     = write_lines - released_lines;
    wire       first_sample = sample_valid && sample_index == {LOG2N{1'b0}};
    wire       store        = !write_held && sample_valid && (first_sample ? slot_free : have_slot);

    assign commit = !write_held && line_end && line_good && have_slot;

    // Slot choice a cycle behind the counts. A frame has six words before
    // its first sample, so the choice is current when it is used.
    reg have_slot_next;

    always @* begin
        have_slot_next = have_slot;
        if (write_held || line_end)
            have_slot_next = 1'b0;
        else if (first_sample)
            have_slot_next = slot_free;
        else if (frame_begin)
            have_slot_next = 1'b0;
    end

    // A good line that ends while the side is held in a crossing reset is
    // reported as an overflow too, so that the link counts it as dropped
    wire lost = line_end && line_good && (write_held || !have_slot);

    lin_triple #(
        .WIDTH (6)
    ) write_control (
        .clk      (write_clk),
        .rst_copy (write_reset_copy),
        .d        ({write_lines[1:0], occupied != 3'd4, have_slot_next, commit, lost}),
        .q        (write_state)
    );

    // ------------------------------------------------------------------------
    // Storage, one RAM per line slot, even parity per byte in bits 17:16
    // ------------------------------------------------------------------------
    wire [17:0]             stored = {^sample_word[15:8], ^sample_word[7:0], sample_word};
    wire [18*SLOTS-1:0]     raw;
    wire [HEADER*SLOTS-1:0] header;
    wire [HEADER-2:0]       header_fields = {line_number, block, take};

    // Write request held for one cycle
    // The slot decision is registered in front of the RAMs, so the enables
    // and the address start at a vote beside them. The last sample of a
    // line still lands a cycle before its commit, because line_end follows
    // that sample by two words.
    wire [SLOTS-1:0]  slot_store;
    wire [SLOTS-1:0]  slot_open;
    wire [SLOTS-1:0]  write_enable;
    wire [SLOTS-1:0]  header_enable;
    wire [LOG2N-1:0]  write_address;
    reg  [17:0]       write_word;

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : store_select
            assign slot_store[slot] = store && fill_slot == slot;
            assign slot_open[slot]  = slot_store[slot] && first_sample;
        end
    endgenerate

    // The header load of a slot is registered with the write request, a
    // cycle after sample 0. The header fields stay until the next frame.
    lin_triple #(
        .WIDTH (2 * SLOTS + LOG2N)
    ) write_stage (
        .clk      (write_clk),
        .rst_copy (write_reset_copy),
        .d        ({slot_open, slot_store, sample_index}),
        .q        ({header_enable, write_enable, write_address})
    );

    // Parity travels with the word, so a single register is enough
    always @(posedge write_clk)
        write_word <= stored;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : line_slot
            // Kept through a link_in reset with the line it describes
            reg [HEADER-1:0] slot_header;

            always @(posedge write_clk)
                if (header_enable[slot])
                    slot_header <= {^header_fields, header_fields};

            assign header[HEADER*slot +: HEADER] = slot_header;

            cdc_ram #(
                .WIDTH         (18),
                .ADDRESS_WIDTH (LOG2N)
            ) storage (
                .write_clk     (write_clk),
                .write_enable  (write_enable[slot]),
                .write_address (write_address),
                .write_data    (write_word),
                .read_clk      (read_clk),
                .read_enable   (1'b1),
                .read_address  (read_index),
                .read_data     (raw[18*slot +: 18])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    // State {take allowed, own_hold, seen, read, ready, arriving, counted,
    // quiet, head quiet, shown, skip}.
    // Committed lines belong to the read side. Only an sdram reset empties
    // them, and a link_in reset alone leaves the read side running.
    wire [21:0] read_state;
    wire        step_enable;
    wire [2:0]  seen_lines;
    wire [2:0]  read_lines;
    wire [2:0]  ready_count;
    wire        arriving;
    wire        counted;
    wire [1:0]  head_quiet;
    wire [3:0]  quiet;
    wire [1:0]  shown;
    wire        skip;
    wire [2:0]  committed_lines;

    assign {step_enable, own_hold, seen_lines, read_lines, ready_count, arriving, counted, quiet,
            head_quiet, shown, skip} = read_state;
    assign read_held = own_hold;

    gray_decode #(.WIDTH(3)) decode_committed (
        .gray   (committed_gray),
        .binary (committed_lines)
    );

    wire [1:0] head_slot = read_lines[1:0];
    wire       copy_now  = !own_hold && seen_lines != committed_lines;
    wire [2:0] read_next = read_lines + 3'd1;

    // Read-side header copies, taken in every cycle. The header registers
    // of a slot are written at its first sample and left alone until the
    // slot is released, so a copy is settled and exact whenever the
    // committed pointer shows the line. No enable means no copy decision
    // fanning out to every header bit.
    // The view multiplexers and the line comparisons each read a copy of
    // their own (slot_copy here, compare_copy in lin_staging_compare). One
    // shared copy sat between the two groups and reached the far one over
    // a 3 to 4.5 ns route.
    reg [HEADER-1:0] slot_copy [0:SLOTS-1];

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : copy_slot
            always @(posedge read_clk)
                slot_copy[slot] <= header[HEADER*slot +: HEADER];
        end
    endgenerate

    // Comparisons of the lines two slots apart
    wire [(HEADER-1)*SLOTS-1:0] compare_fields;
    wire [3:0]                  quiet_next;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : compare_slot
            assign compare_fields[(HEADER-1)*slot +: HEADER-1] = header[HEADER*slot +: HEADER-1];
        end
    endgenerate

    lin_staging_compare compare (
        .clk    (read_clk),
        .fields (compare_fields),
        .quiet  (quiet_next)
    );

    // The port shows up to three lines. Position 2 is the third held line,
    // or the fourth when the third says nothing, so that an even head is
    // never decided on two lines that cannot pair with it while its partner
    // waits in the fourth slot. With three lines held and the third saying
    // nothing, two are shown until the fourth arrives.
    function [2:0] view;
        input [2:0] count;
        input       third_quiet;
        begin
            case (count)
                3'd0:    view = 3'b00_0;
                3'd1:    view = 3'b01_0;
                3'd2:    view = 3'b10_0;
                3'd3:    view = third_quiet ? 3'b10_0 : 3'b11_0;
                default: view = {2'b11, third_quiet};
            endcase
        end
    endfunction

    // The view is registered. It is formed from the counts after a release
    // in the same cycle, so no stale header follows a release. The
    // comparisons of the head and the next line (head_quiet) are picked
    // from quiet a cycle ahead, so a new line is counted two cycles after
    // its copy and joins the view one cycle after its count.
    wire [1:0] head_moved  = head_slot + 2'd1;
    wire [1:0] head_third  = head_slot + 2'd2;
    wire [2:0] view_stay   = view(ready_count, head_quiet[0]);
    wire [2:0] view_moved  = view(ready_count - 3'd1, head_quiet[1]);
    wire [1:0] quiet_stay  = {quiet[head_moved], quiet[head_slot]};
    wire [1:0] quiet_moved = {quiet[head_third], quiet[head_moved]};
    wire [2:0] ready_stay  = ready_count + {2'd0, counted};
    wire [2:0] gray_stay   = read_lines ^ (read_lines >> 1);
    wire [2:0] gray_moved  = read_next ^ (read_next >> 1);

    // Next state with and without a release
    // Both are formed from registered state only, and the release picks
    // between them in a multiplexer of its own hierarchy, so that synthesis
    // cannot fold line_release into the deeper logic behind it. A release
    // while nothing is shown gives the same value as no release.
    wire [11:0] keep_next = own_hold ? 12'd0 : {gray_stay, read_lines, ready_stay, view_stay};
    wire [11:0] move_next = own_hold ? 12'd0 : {gray_moved, read_next, ready_stay - 3'd1, view_moved};
    wire [11:0] step_next;
    wire [2:0]  lines_read;
    wire [2:0]  ready_next;
    wire [2:0]  view_next;
    wire [1:0]  head_quiet_next;

    lin_staging_choice #(
        .WIDTH (14)
    ) step_choice (
        .choose (line_release),
        .enable (step_enable),
        .chosen ({move_next, quiet_moved}),
        .other  ({keep_next, quiet_stay}),
        .y      ({step_next, head_quiet_next})
    );

    assign {read_gray_next, lines_read, ready_next, view_next} = step_next;

    wire [2:0] seen_next = own_hold ? 3'd0 : seen_lines + {2'd0, copy_now};

    // A release is taken only while a line is shown and the side is out of
    // its hold. That condition is registered from the next state, here and
    // in each view select, because the vote of the shown count reached the
    // wide release multiplexers over one long route. Each select forms it
    // from the next state itself, so that one LUT is not pulled between the
    // read control and the three selects.
    wire take_next = !(own_hold && read_hold) && view_next[2:1] != 2'd0;

    lin_triple #(
        .WIDTH (22),
        .INIT  (22'h10_0000)
    ) read_control (
        .clk      (read_clk),
        .rst_copy (read_reset_copy),
        .d        ({take_next, own_hold && read_hold, seen_next, lines_read, ready_next, copy_now,
                    arriving && !own_hold, quiet_next, head_quiet_next, view_next}),
        .q        (read_state)
    );

    // Registered header view
    // Each position picks between two slots fixed by the registered head,
    // and the release only steers that last choice. A view after a release
    // never skips (at most three lines are then held), so position 2 is
    // then the slot three after the old head. Positions at or above
    // lines_ready may hold any header, including during own_hold.
    // Each header field (take, block, line with parity) has a select of its
    // own (view_select), which steps its slots from its own vote, so only
    // line_release, own_hold and the take and skip bits come from the read
    // control. The selects are then placed beside their multiplexers.
    wire [HEADER-1:0]   at_head;
    wire [HEADER-1:0]   at_second;
    wire [HEADER-1:0]   at_third;
    wire [HEADER-1:0]   at_fourth;
    wire [HEADER-1:0]   third_stay;
    wire [3*HEADER-1:0] view_entry_next;

    genvar field;
    generate
        for (field = 0; field < 3; field = field + 1) begin : view_select
            localparam LOW   = 16 * field;
            localparam WIDTH = field == 2 ? HEADER - 32 : 16;

            wire [7:0] view_slot;
            wire       view_enable;
            wire       view_skip;

            lin_staging_select select (
                .clk              (read_clk),
                .rst_copy         (read_reset_copy),
                .line_release     (line_release),
                .own_hold         (own_hold),
                .read_hold        (read_hold),
                .shown_next       (view_next[2:1]),
                .ready_next       (ready_next),
                .third_quiet_next (head_quiet_next[0]),
                .take             (view_enable),
                .skip             (view_skip),
                .view_slot        (view_slot)
            );

            assign at_head   [LOW +: WIDTH] = slot_copy[view_slot[1:0]][LOW +: WIDTH];
            assign at_second [LOW +: WIDTH] = slot_copy[view_slot[3:2]][LOW +: WIDTH];
            assign at_third  [LOW +: WIDTH] = slot_copy[view_slot[5:4]][LOW +: WIDTH];
            assign at_fourth [LOW +: WIDTH] = slot_copy[view_slot[7:6]][LOW +: WIDTH];
            assign third_stay[LOW +: WIDTH] = view_skip ? at_fourth[LOW +: WIDTH] : at_third[LOW +: WIDTH];

            lin_staging_choice #(
                .WIDTH (3 * WIDTH)
            ) view_choice (
                .choose (line_release),
                .enable (view_enable),
                .chosen ({at_fourth[LOW +: WIDTH], at_third[LOW +: WIDTH], at_second[LOW +: WIDTH]}),
                .other  ({third_stay[LOW +: WIDTH], at_second[LOW +: WIDTH], at_head[LOW +: WIDTH]}),
                .y      ({view_entry_next[2*HEADER + LOW +: WIDTH], view_entry_next[HEADER + LOW +: WIDTH],
                          view_entry_next[LOW +: WIDTH]})
            );
        end
    endgenerate

    reg [HEADER-1:0] view_entry [0:2];

    integer position;
    always @(posedge read_clk or posedge read_reset)
        if (read_reset) begin
            for (position = 0; position < 3; position = position + 1)
                view_entry[position] <= {HEADER{1'b0}};
        end else begin
            for (position = 0; position < 3; position = position + 1)
                view_entry[position] <= view_entry_next[HEADER*position +: HEADER];
        end

    assign lines_ready   = shown;
    assign lines_held    = ready_count;
    assign third_skipped = skip;

    genvar p;
    generate
        for (p = 0; p < 3; p = p + 1) begin : ready_header
            assign ready_take [16*p +: 16] = view_entry[p][15:0];
            assign ready_block[16*p +: 16] = view_entry[p][31:16];
            assign ready_line [12*p +: 12] = view_entry[p][43:32];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read pipeline, three cycles from read_index to read_data
    // ------------------------------------------------------------------------
    // The map {header bad, skip, head} follows the view of the cycle in which
    // read_index was given. A header upset flags the samples of its line.
    wire [2:0] header_bad = {^view_entry[2], ^view_entry[1], ^view_entry[0]};
    wire [5:0] map_address;
    wire [5:0] map_data;

    lin_triple #(
        .WIDTH (6)
    ) map_first (
        .clk      (read_clk),
        .rst_copy (read_reset_copy),
        .d        ({header_bad, skip, head_slot}),
        .q        (map_address)
    );

    lin_triple #(
        .WIDTH (6)
    ) map_second (
        .clk      (read_clk),
        .rst_copy (read_reset_copy),
        .d        (map_address),
        .q        (map_data)
    );

    reg [18*SLOTS-1:0] raw_held;

    always @(posedge read_clk)
        raw_held <= raw;

    // The last sample register keeps the stored byte parity, and the check
    // follows it, so an upset of that register flags its sample too. The
    // header result is registered beside it.
    generate
        for (p = 0; p < 3; p = p + 1) begin : read_out
            wire [1:0]  source = map_data[1:0] + p[1:0] + {1'b0, p == 2 && map_data[2]};
            reg  [17:0] sample;
            reg         header_error;

            always @(posedge read_clk or posedge read_reset)
                if (read_reset) begin
                    sample       <= 18'd0;
                    header_error <= 1'b0;
                end else begin
                    sample       <= raw_held[18*source +: 18];
                    header_error <= map_data[3 + p];
                end

            // Stored format, 128 times each 8-bit component
            assign read_data[32*p +: 32] = {sample[7], sample[7:0], 7'd0,
                                            sample[15], sample[15:8], 7'd0};
            assign read_parity_error[p]  = (^sample[15:8] ^ sample[17]) | (^sample[7:0] ^ sample[16])
                                           | header_error;
        end
    endgenerate

endmodule

// ---------------------------------------------------------------------------
// View slot select of one header field, kept as its own hierarchy
// ---------------------------------------------------------------------------
// The slots {fourth, third, second, head} follow the read head, so each
// select steps them itself. A release moves them on by one and own_hold
// returns them to slots 0 to 3, as it does the head. The take and skip bits
// of the three fields register the same values, so without a boundary
// synthesis merges their copies' next-value LUTs, and one LUT then drives a
// copy of each field, two of them as loose flip-flops.
// verilator lint_off DECLFILENAME
(* keep_hierarchy *)
module lin_staging_select (
    input  wire       clk,
    input  wire [2:0] rst_copy,
    input  wire       line_release,
    input  wire       own_hold,
    input  wire       read_hold,
    input  wire [1:0] shown_next,
    input  wire [2:0] ready_next,
    input  wire       third_quiet_next,
    output wire       take,
    output wire       skip,
    output wire [7:0] view_slot
);

    // Release taken in the next cycle, as in the read control
    wire take_next = !(own_hold && read_hold) && shown_next != 2'd0;

    // Position 2 shows the fourth line in the next cycle unless a release
    // comes
    wire skip_next = ready_next == 3'd4 && third_quiet_next;

    wire       advance = line_release && take;
    wire [7:0] slot_next;

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : step
            localparam [1:0] FIRST = position;

            assign slot_next[2*position +: 2] = own_hold ? FIRST : view_slot[2*position +: 2] + {1'b0, advance};
        end
    endgenerate

    lin_triple #(
        .WIDTH (10),
        .INIT  (10'b0_0_11_10_01_00)
    ) slots (
        .clk      (clk),
        .rst_copy (rst_copy),
        .d        ({take_next, skip_next, slot_next}),
        .q        ({take, skip, view_slot})
    );

endmodule
// verilator lint_on DECLFILENAME

// ---------------------------------------------------------------------------
// Line comparisons on header copies of their own, kept as their own hierarchy
// ---------------------------------------------------------------------------
// The copies load the same values as the view's header copies, and
// synthesis would merge the two sets without the boundary.
// verilator lint_off DECLFILENAME
(* keep_hierarchy *)
module lin_staging_compare (
    input  wire         clk,
    input  wire [175:0] fields,
    output wire [3:0]   quiet
);

    reg [43:0] compare_copy [0:3];

    // A line that cannot pair with the head (another take, or a line of the
    // head's block at or below the head's number) says nothing about the
    // head's partner. quiet[a] compares the line two slots after slot a.
    function says_nothing;
        input [43:0] later;
        input [43:0] head;
        begin
            says_nothing = later[15:0] != head[15:0]
                        || (later[31:16] == head[31:16] && later[43:32] <= head[43:32]);
        end
    endfunction

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : copy_slot
            always @(posedge clk)
                compare_copy[slot] <= fields[44*slot +: 44];

            assign quiet[slot] = says_nothing(compare_copy[(slot + 2) % 4], compare_copy[slot]);
        end
    endgenerate

endmodule
// verilator lint_on DECLFILENAME

// ---------------------------------------------------------------------------
// Committed count step of one copy, kept as its own hierarchy
// ---------------------------------------------------------------------------
// The three copies compute the same function of the same registers, so
// without the boundary synthesis merges them into one LUT set between
// copies that are placed apart.
// verilator lint_off DECLFILENAME
(* keep_hierarchy *)
module lin_staging_count (
    input  wire [2:0] own,
    input  wire [2:0] peer_b,
    input  wire [2:0] peer_c,
    input  wire       step,
    input  wire       clear,
    output wire [2:0] next
);

    wire [2:0] voted      = (own & peer_b) | (peer_b & peer_c) | (own & peer_c);
    wire [2:0] lines      = {voted[2], voted[2] ^ voted[1], ^voted};
    wire [2:0] lines_next = lines + 3'd1;

    assign next = clear ? 3'd0 :
                  step  ? lines_next ^ (lines_next >> 1) :
                          voted;

endmodule
// verilator lint_on DECLFILENAME

// ---------------------------------------------------------------------------
// Release multiplexer, kept as its own hierarchy
// ---------------------------------------------------------------------------
// verilator lint_off DECLFILENAME
(* keep_hierarchy *)
module lin_staging_choice #(
    parameter WIDTH = 1
) (
    input  wire             choose,
    input  wire             enable,
    input  wire [WIDTH-1:0] chosen,
    input  wire [WIDTH-1:0] other,
    output wire [WIDTH-1:0] y
);

    assign y = choose && enable ? chosen : other;

endmodule
// verilator lint_on DECLFILENAME

`default_nettype wire
