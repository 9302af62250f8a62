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
    output reg              committed,
    output reg              overflow,
    output wire             write_held,

    // sdram side
    input  wire             read_clk,
    input  wire             read_rst,
    output wire [1:0]       lines_ready,
    output wire [35:0]      ready_line,
    output wire [47:0]      ready_take,
    output wire [47:0]      ready_block,
    input  wire [LOG2N-1:0] read_index,
    output reg  [95:0]      read_data,
    output reg  [2:0]       read_parity_error,
    input  wire             line_release,
    output wire             read_held,
    output wire             link_reset_event
);

    localparam HEADER = 44;
    localparam SLOTS  = 4;

    // ------------------------------------------------------------------------
    // Whole-crossing reset
    // ------------------------------------------------------------------------
    wire write_request, write_acknowledge, write_peer_seen;
    wire read_request, read_acknowledge, read_hold;

    cdc_crossing_reset write_reset (
        .clk              (write_clk),
        .rst              (write_rst),
        .peer_request     (read_request),
        .peer_acknowledge (read_acknowledge),
        .request          (write_request),
        .acknowledge      (write_acknowledge),
        .hold             (write_held),
        .peer_reset_seen  (write_peer_seen)
    );

    cdc_crossing_reset read_reset (
        .clk              (read_clk),
        .rst              (read_rst),
        .peer_request     (write_request),
        .peer_acknowledge (write_acknowledge),
        .request          (read_request),
        .acknowledge      (read_acknowledge),
        .hold             (read_hold),
        .peer_reset_seen  (link_reset_event)
    );

    // Committed lines belong to the read side. Only an sdram reset empties
    // them, and a link_in reset alone leaves the read side running.
    reg own_hold;

    always @(posedge read_clk or posedge read_rst)
        if (read_rst)
            own_hold <= 1'b1;
        else if (!read_hold)
            own_hold <= 1'b0;

    assign read_held = own_hold;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    // The committed count is kept in gray code only and has no reset, so a
    // link_in reset leaves it, and the lines it counts, as the read side
    // sees them. A commit that meets the assertion of the reset settles to
    // either count, which moves one bit. The count is cleared when the read
    // side reports its own reset.
    reg  [2:0] write_gray;
    wire [2:0] write_lines;
    reg  [1:0] fill_slot;
    reg        slot_free;
    reg        have_slot;
    wire [2:0] released_gray;
    wire [2:0] released_lines;
    reg  [2:0] read_lines_gray;

    gray_decode #(.WIDTH(3)) decode_written (
        .gray   (write_gray),
        .binary (write_lines)
    );

    cdc_sync #(.WIDTH(3)) sync_released (
        .clk (write_clk),
        .rst (write_rst),
        .d   (read_lines_gray),
        .q   (released_gray)
    );

    gray_decode #(.WIDTH(3)) decode_released (
        .gray   (released_gray),
        .binary (released_lines)
    );

    wire [2:0] occupied     = write_lines - released_lines;
    wire       first_sample = sample_valid && sample_index == {LOG2N{1'b0}};
    wire       store        = !write_held && sample_valid && (first_sample ? slot_free : have_slot);
    wire       commit       = !write_held && line_end && line_good && have_slot;
    wire [2:0] lines_next   = write_lines + 3'd1;

    always @(posedge write_clk)
        if (write_peer_seen)
            write_gray <= 3'd0;
        else if (commit)
            write_gray <= lines_next ^ (lines_next >> 1);

    // Slot choice a cycle behind the counts. A frame has six words before
    // its first sample, so the choice is current when it is used.
    always @(posedge write_clk or posedge write_rst)
        if (write_rst) begin
            fill_slot <= 2'd0;
            slot_free <= 1'b0;
        end else begin
            fill_slot <= write_lines[1:0];
            slot_free <= occupied != 3'd4;
        end

    always @(posedge write_clk or posedge write_rst) begin
        if (write_rst) begin
            have_slot <= 1'b0;
            committed <= 1'b0;
            overflow  <= 1'b0;
        end else if (write_held) begin
            have_slot <= 1'b0;
            committed <= 1'b0;
            overflow  <= 1'b0;
        end else begin
            committed <= commit;
            overflow  <= line_end && line_good && !have_slot;

            if (line_end)
                have_slot <= 1'b0;
            else if (first_sample)
                have_slot <= slot_free;
            else if (frame_begin)
                have_slot <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Storage, one RAM per line slot, even parity per byte in bits 17:16
    // ------------------------------------------------------------------------
    wire [17:0]           stored = {^sample_word[15:8], ^sample_word[7:0], sample_word};
    wire [18*SLOTS-1:0]   raw;
    wire [HEADER*SLOTS-1:0] header;

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : line_slot
            // Kept through a link_in reset with the line it describes
            reg [HEADER-1:0] slot_header;

            always @(posedge write_clk)
                if (!write_held && first_sample && slot_free && fill_slot == slot)
                    slot_header <= {line_number, block, take};

            assign header[HEADER*slot +: HEADER] = slot_header;

            cdc_ram #(
                .WIDTH         (18),
                .ADDRESS_WIDTH (LOG2N)
            ) storage (
                .write_clk     (write_clk),
                .write_enable  (store && fill_slot == slot),
                .write_address (sample_index),
                .write_data    (stored),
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
    wire [2:0] committed_gray;
    wire [2:0] committed_lines;
    reg  [2:0] seen_lines;
    reg  [2:0] read_lines;
    reg  [2:0] ready_count;
    wire [1:0] seen_slot = seen_lines[1:0];
    wire [1:0] head_slot = read_lines[1:0];
    wire       copy_now  = seen_lines != committed_lines;
    wire       take_line = line_release && ready_count != 3'd0;
    wire [2:0] read_next = read_lines + 3'd1;
    wire [HEADER*SLOTS-1:0] header_copy;

    cdc_sync #(.WIDTH(3)) sync_committed (
        .clk (read_clk),
        .rst (read_rst),
        .d   (write_gray),
        .q   (committed_gray)
    );

    gray_decode #(.WIDTH(3)) decode_committed (
        .gray   (committed_gray),
        .binary (committed_lines)
    );

    // The header registers of a slot are written at its first sample and
    // left alone until the slot is released, so they are stable whenever the
    // committed pointer shows the line.
    always @(posedge read_clk or posedge read_rst) begin
        if (read_rst) begin
            seen_lines      <= 3'd0;
            read_lines      <= 3'd0;
            read_lines_gray <= 3'd0;
            ready_count     <= 3'd0;
        end else if (own_hold) begin
            seen_lines      <= 3'd0;
            read_lines      <= 3'd0;
            read_lines_gray <= 3'd0;
            ready_count     <= 3'd0;
        end else begin
            if (copy_now)
                seen_lines <= seen_lines + 3'd1;

            if (take_line) begin
                read_lines      <= read_next;
                read_lines_gray <= read_next ^ (read_next >> 1);
            end

            ready_count <= ready_count + {2'd0, copy_now} - {2'd0, take_line};
        end
    end

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : copy_slot
            reg [HEADER-1:0] slot_copy;

            always @(posedge read_clk or posedge read_rst)
                if (read_rst)
                    slot_copy <= {HEADER{1'b0}};
                else if (!own_hold && copy_now && seen_slot == slot)
                    slot_copy <= header[HEADER*slot +: HEADER];

            assign header_copy[HEADER*slot +: HEADER] = slot_copy;
        end
    endgenerate

    // The port shows the three oldest lines. A fourth stays out of view
    // until the head is released.
    assign lines_ready = own_hold ? 2'd0 : ready_count[2] ? 2'd3 : ready_count[1:0];

    genvar position;
    generate
        for (position = 0; position < 3; position = position + 1) begin : ready_header
            wire [1:0]        pick  = head_slot + position[1:0];
            wire [HEADER-1:0] entry = header_copy[HEADER*pick +: HEADER];
            assign ready_take [16*position +: 16] = entry[15:0];
            assign ready_block[16*position +: 16] = entry[31:16];
            assign ready_line [12*position +: 12] = entry[43:32];
        end
    endgenerate

    // Read pipeline, three cycles from read_index to read_data
    reg [1:0]          map_address;
    reg [1:0]          map_data;
    reg [18*SLOTS-1:0] raw_held;

    always @(posedge read_clk or posedge read_rst) begin
        if (read_rst) begin
            map_address <= 2'd0;
            map_data    <= 2'd0;
            raw_held    <= {(18*SLOTS){1'b0}};
        end else begin
            map_address <= head_slot;
            map_data    <= map_address;
            raw_held    <= raw;
        end
    end

    generate
        for (position = 0; position < 3; position = position + 1) begin : read_out
            wire [1:0]  source = map_data + position[1:0];
            wire [17:0] entry  = raw_held[18*source +: 18];

            // Stored format, 128 times each 8-bit component
            always @(posedge read_clk or posedge read_rst) begin
                if (read_rst) begin
                    read_data[32*position +: 32] <= 32'd0;
                    read_parity_error[position]  <= 1'b0;
                end else begin
                    read_data[32*position +: 32] <= {entry[7], entry[7:0], 7'd0,
                                                     entry[15], entry[15:8], 7'd0};
                    read_parity_error[position]  <= (^entry[15:8] ^ entry[17]) | (^entry[7:0] ^ entry[16]);
                end
            end
        end
    endgenerate

endmodule

`default_nettype wire
