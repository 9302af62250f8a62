// ---------------------------------------------------------------------------
// engine_top.sv : harness self-test stub, input frames looped out
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module engine_top #(
    parameter LOG2N = 6
) (
    input  wire        clk_osc,
    input  wire        rst_n,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output reg         spi_miso,
    output wire        irq,
    output wire        fault,

    input  wire        lin_clk,
    input  wire        lin_frame,
    input  wire [3:0]  lin_data,

    output wire        lout_clk,
    output wire        lout_frame,
    output wire [3:0]  lout_data,

    output wire        sd_clk_a,
    output wire        sd_clk_b,
    output wire        sd_cke,
    output wire        sd_cs_n,
    output wire        sd_ras_n,
    output wire        sd_cas_n,
    output wire        sd_we_n,
    output wire [1:0]  sd_ba,
    output wire [12:0] sd_a,
    inout  wire [31:0] sd_dq_a,
    inout  wire [31:0] sd_dq_b
);

    // Stands in for the engine only to exercise the testbench. Every input
    // frame with a good CRC comes back as an output frame of the same line
    // whose samples are the input bytes widened to 16 bits, with exponent
    // and status zero. The clocks, resets and output PHY are those of the
    // design, so the link models meet the real PLL and DDR cell models.
    localparam N          = 1 << LOG2N;
    localparam IN_WORDS   = N + 8;
    localparam OUT_WORDS  = 2 * N + 10;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    wire clk_sdram, clk_forward_a, clk_forward_b, eclk_out, clk_link_out, clk_core, clk_ctrl;
    wire locked_a, locked_b;

    clock_gen clocks (
        .clk_osc       (clk_osc),
        .clk_sdram     (clk_sdram),
        .clk_forward_a (clk_forward_a),
        .clk_forward_b (clk_forward_b),
        .eclk_out      (eclk_out),
        .clk_link_out  (clk_link_out),
        .clk_core      (clk_core),
        .clk_ctrl      (clk_ctrl),
        .locked_a      (locked_a),
        .locked_b      (locked_b)
    );

    wire link_clk;

    CLKDIVF #(
        .DIV ("2.0")
    ) link_divider (
        .CLKI    (lin_clk),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .CDIVX   (link_clk)
    );

    wire board_reset = !rst_n || !locked_a || !locked_b;
    wire [2:0] unused_copies [0:4];

    rst_domain reset_link_in  (.clk(link_clk),     .arst({3{board_reset}}), .rst_copy(unused_copies[0]), .rst());
    rst_domain reset_sdram    (.clk(clk_sdram),    .arst({3{board_reset}}), .rst_copy(unused_copies[1]), .rst());
    rst_domain reset_core     (.clk(clk_core),     .arst({3{board_reset}}), .rst_copy(unused_copies[2]), .rst());
    rst_domain reset_link_out (.clk(clk_link_out), .arst({3{board_reset}}), .rst_copy(unused_copies[3]), .rst());
    rst_domain reset_ctrl     (.clk(clk_ctrl),     .arst({3{board_reset}}), .rst_copy(unused_copies[4]), .rst());

    // =======================================================================
    // Input frames
    // =======================================================================
    lout_sink #(
        .LOG2N        (LOG2N),
        .FRAME_WORDS  (IN_WORDS),
        .SAMPLE_DELAY (0.0)
    ) receiver (
        .lout_clk   (lin_clk),
        .lout_frame (lin_frame),
        .lout_data  (lin_data)
    );

    reg [15:0] queue [$];
    integer    queued_frames = 0;
    integer    index;

    always @(receiver.good_frames)
        if (receiver.good_frames > 0 && reset_link_in.rst === 1'b0 && reset_sdram.rst === 1'b0 &&
            reset_core.rst === 1'b0) begin
            for (index = 0; index < IN_WORDS; index = index + 1)
                queue.push_back(receiver.words[index]);
            queued_frames = queued_frames + 1;
        end

    // =======================================================================
    // Output frames
    // =======================================================================
    function automatic [31:0] crc_word(input [31:0] crc, input [15:0] word);
        integer b;
        reg [31:0] value;
        begin
            value = crc ^ {word, 16'd0};
            for (b = 0; b < 16; b = b + 1)
                value = value[31] ? ({value[30:0], 1'b0} ^ 32'h04C11DB7) : {value[30:0], 1'b0};
            crc_word = value;
        end
    endfunction

    reg [15:0] frame_words [0:OUT_WORDS-1];
    reg [15:0] input_words [0:IN_WORDS-1];
    reg [15:0] out_word = 16'd0;
    reg        out_frame = 1'b0;
    integer    out_index = -1;
    integer    idle = 0;
    integer    sent_frames = 0;

    task automatic build_frame();
        integer i;
        reg [31:0] crc;
        begin
            for (i = 0; i < IN_WORDS; i = i + 1)
                input_words[i] = queue.pop_front();
            frame_words[0] = 16'h1ACF;
            frame_words[1] = 16'hFC1D;
            frame_words[2] = input_words[3];
            frame_words[3] = input_words[4];
            frame_words[4] = 16'd0;
            frame_words[5] = input_words[2];
            for (i = 0; i < N; i = i + 1) begin
                frame_words[6 + 2 * i]     = {{8{input_words[6 + i][15]}}, input_words[6 + i][15:8]};
                frame_words[6 + 2 * i + 1] = {{8{input_words[6 + i][7]}}, input_words[6 + i][7:0]};
            end
            frame_words[2 * N + 6] = 16'd0;
            frame_words[2 * N + 7] = 16'd0;
            crc = 32'hFFFFFFFF;
            for (i = 2; i < 2 * N + 8; i = i + 1)
                crc = crc_word(crc, frame_words[i]);
            crc = ~crc;
            frame_words[2 * N + 8] = crc[31:16];
            frame_words[2 * N + 9] = crc[15:0];
        end
    endtask

    always @(posedge clk_link_out or posedge reset_link_out.rst)
        if (reset_link_out.rst) begin
            out_word  <= 16'd0;
            out_frame <= 1'b0;
            out_index = -1;
            idle      = 0;
        end else if (out_index >= 0) begin
            out_word  <= frame_words[out_index];
            out_frame <= out_index == 0;
            out_index = out_index + 1;
            if (out_index == OUT_WORDS) begin
                out_index   = -1;
                idle        = 0;
                sent_frames = sent_frames + 1;
            end
        end else begin
            out_word  <= 16'd0;
            out_frame <= 1'b0;
            idle = idle + 1;
            if (idle >= 4 && queue.size() >= IN_WORDS) begin
                build_frame();
                out_index = 0;
            end
        end

    lout_phy transmitter (
        .eclk       (eclk_out),
        .sclk       (clk_link_out),
        .rst        (reset_link_out.rst),
        .word       (out_word),
        .frame      (out_frame),
        .lout_clk   (lout_clk),
        .lout_frame (lout_frame),
        .lout_data  (lout_data)
    );

    // =======================================================================
    // Slot state mimic
    // =======================================================================
    // Slot 0 walks through INGEST, PASS1, PASS2 and DRAIN with the first N
    // frames, so that cases waiting for a pass can run.
    reg [2:0] slot_state [0:3];

    initial begin
        for (index = 0; index < 4; index = index + 1)
            slot_state[index] = 3'd0;
        wait (queued_frames > 0);
        slot_state[0] = 3'd1;
        wait (queued_frames >= N);
        slot_state[0] = 3'd3;
        #(5000.0);
        slot_state[0] = 3'd4;
        #(5000.0);
        slot_state[0] = 3'd5;
        wait (sent_frames >= N);
        slot_state[0] = 3'd0;
    end

    // =======================================================================
    // Register port
    // =======================================================================
    integer    spi_bits = 0;
    reg [7:0]  spi_command = 8'd0;
    reg [55:0] spi_shift = 56'd0;
    reg [31:0] spi_value = 32'd0;

    always @(negedge spi_cs_n) begin
        spi_bits    = 0;
        spi_command = 8'd0;
    end

    always @(posedge spi_sck) if (!spi_cs_n) begin
        spi_shift = {spi_shift[54:0], spi_mosi};
        spi_bits  = spi_bits + 1;
        if (spi_bits == 8)
            spi_command = spi_shift[7:0];
        if (spi_bits == 24)
            case (spi_shift[15:0])
                16'h0000: spi_value = {16'h4353, LOG2N[7:0], 8'h01};
                16'h0002: spi_value = {20'd0, 12'd1};
                default:  spi_value = 32'd0;
            endcase
    end

    always @(negedge spi_sck or posedge spi_cs_n)
        if (spi_cs_n)
            spi_miso <= 1'b0;
        else if (spi_command == 8'h03 && spi_bits >= 32 && spi_bits < 64)
            spi_miso <= spi_value[63 - spi_bits];
        else
            spi_miso <= 1'b0;

    // Table load by path, for the harness alone
    integer table_words = 0;

    task automatic load_table(input string path);
        integer file;
        reg [47:0] word;
        begin
            file = $fopen(path, "r");
            if (file == 0)
                $fatal(1, "stub: cannot read %s", path);
            table_words = 0;
            while ($fscanf(file, "%h", word) == 1)
                table_words = table_words + 1;
            $fclose(file);
            if (table_words != 2601 + N)
                $fatal(1, "stub: %s holds %0d words", path, table_words);
        end
    endtask

    // =======================================================================
    // Other pins
    // =======================================================================
    assign irq      = 1'b0;
    assign fault    = 1'b0;
    assign sd_clk_a = ~clk_sdram;
    assign sd_clk_b = ~clk_sdram;
    assign sd_cke   = 1'b0;
    assign sd_cs_n  = 1'b1;
    assign sd_ras_n = 1'b1;
    assign sd_cas_n = 1'b1;
    assign sd_we_n  = 1'b1;
    assign sd_ba    = 2'd0;
    assign sd_a     = 13'd0;
    assign sd_dq_a  = 32'bz;
    assign sd_dq_b  = 32'bz;

endmodule

`default_nettype wire
