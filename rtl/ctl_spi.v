// ---------------------------------------------------------------------------
// ctl_spi.v : SPI register port, one voted copy
// ---------------------------------------------------------------------------
`default_nettype none

(* keep_hierarchy *)
module ctl_spi #(
    parameter STATE_WIDTH = 60
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire                   spi_sck,
    input  wire                   spi_cs_n,
    input  wire                   spi_mosi,

    input  wire [STATE_WIDTH-1:0] peer_b,
    input  wire [STATE_WIDTH-1:0] peer_c,
    output reg  [STATE_WIDTH-1:0] state,
    output wire                   miso,

    output wire                   write_request,
    input  wire                   write_done,
    output wire [7:0]             address,
    output wire [31:0]            write_data,
    output wire                   read_request,
    input  wire                   read_ready,
    input  wire [31:0]            read_data
);

    localparam [7:0] COMMAND_WRITE = 8'h02;
    localparam [7:0] COMMAND_READ  = 8'h03;

    // Pins, synchronized by this copy alone
    // Chip select leaves reset low, as if selected, so that the port arms
    // only on a high level sampled from the pin after the reset.
    wire sck, cs_n, mosi;

    cdc_sync #(.WIDTH(3), .RESET_VALUE(3'b000)) sync_pins (
        .clk (clk),
        .rst (rst),
        .d   ({spi_sck, spi_cs_n, spi_mosi}),
        .q   ({sck, cs_n, mosi})
    );

    // Voted state
    wire [STATE_WIDTH-1:0] voted = (state & peer_b) | (peer_b & peer_c) | (state & peer_c);

    wire        sck_last;
    wire        armed;
    wire [6:0]  bit_count;
    wire [7:0]  command;
    wire [7:0]  address_held;
    wire [31:0] shift;
    wire        read_wait;
    wire        write_wait;
    wire        miso_bit;

    assign {sck_last, armed, bit_count, command, address_held, shift, read_wait,
            write_wait, miso_bit} = voted;

    // Edges of the oversampled clock
    wire selected = armed & ~cs_n;
    wire rising   = selected &  sck & ~sck_last;
    wire falling  = selected & ~sck &  sck_last;

    // One register shifts the command, address and write data in and the
    // read data out
    wire [31:0] shifted = {shift[30:0], mosi};

    // A write waits in the shift register until the register file takes
    // it, at most a few cycles, well inside the chip-select high time
    assign write_request = write_wait;
    // Every register sits below 0x80, so only the low bits are kept, with
    // bit 7 set for any address beyond them
    assign address       = address_held;
    assign write_data    = shift;
    assign read_request  = read_wait;
    assign miso          = miso_bit;

    // Phases of a transaction
    wire shift_in_phase  = bit_count < 7'd24 || (command == COMMAND_WRITE && bit_count < 7'd56);
    wire shift_out_phase = command == COMMAND_READ && bit_count >= 7'd32 && bit_count < 7'd64;
    wire load            = selected & read_wait & read_ready;
    wire shift_enable    = (rising & shift_in_phase) | (falling & shift_out_phase);

    // Next state
    reg        armed_next;
    reg [6:0]  bit_count_next;
    reg [7:0]  command_next;
    reg [7:0]  address_next;
    reg        read_wait_next;
    reg        write_wait_next;
    reg        miso_next;

    wire [31:0] shift_next = load ? read_data : shift_enable ? shifted : shift;

    always @(*) begin
        armed_next      = armed | cs_n;
        bit_count_next  = bit_count;
        command_next    = command;
        address_next    = address_held;
        read_wait_next  = read_wait & ~load;
        write_wait_next = write_wait & ~write_done;
        miso_next       = miso_bit;

        if (cs_n) begin
            // A transaction begins only after chip select has been seen high,
            // so one that overlaps a reset is ignored to its end
            bit_count_next = 7'd0;
            command_next   = 8'd0;
            read_wait_next = 1'b0;
            miso_next      = 1'b0;
        end

        if (rising) begin
            if (bit_count != 7'd64)
                bit_count_next = bit_count + 7'd1;
            if (bit_count == 7'd7)
                command_next = shifted[7:0];
            if (bit_count == 7'd23) begin
                address_next   = {shifted[15:7] != 9'd0, shifted[6:0]};
                read_wait_next = command == COMMAND_READ;
            end
            if (bit_count == 7'd55 && command == COMMAND_WRITE)
                write_wait_next = 1'b1;
        end

        // Data bits 32 to 63 of a read leave on the falling edges
        if (falling)
            miso_next = shift_out_phase & shift[31];
    end

    // Reset level from configuration, spi_miso low
    initial state = {STATE_WIDTH{1'b0}};

    always @(posedge clk or posedge rst) begin
        if (rst)
            state <= {STATE_WIDTH{1'b0}};
        else
            state <= {sck, armed_next, bit_count_next, command_next, address_next,
                      shift_next, read_wait_next, write_wait_next, miso_next};
    end

endmodule

`default_nettype wire
