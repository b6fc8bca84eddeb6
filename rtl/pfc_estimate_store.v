// Two-bank channel estimate store with read priority and one held write per bank.
module pfc_estimate_store (
    input  wire         clock,
    input  wire         reset,
    input  wire         test_enable,
    input  wire         read_enable,
    input  wire [8:0]   read_word,
    input  wire [1:0]   request_valid,
    input  wire [15:0]  request_row,      // bank b in [8b+7:8b]
    input  wire [127:0] request_data,     // bank b in [64b+63:64b]
    output reg  [63:0]  read_data,
    output wire         busy
);

    // HELD WRITES
    // A read and a write never reach one bank in the same cycle. The read goes first because
    // its latency is fixed, and the write waits here for a cycle in which its bank is not read.
    // Where a read meets a held write to the same word, the read returns the word as stored
    // before that write. The streams never do so: the second L-LTF reads each word before the
    // filter completes it, and a symbol 2 edge word is written after both its subcarriers are read.
    reg [1:0]  held_valid;
    reg [7:0]  held_row0;
    reg [7:0]  held_row1;
    reg [63:0] held_data0;
    reg [63:0] held_data1;

    wire [1:0] bank_read = {read_enable & read_word[0], read_enable & !read_word[0]};
    wire [1:0] bank_write = held_valid & ~bank_read;

    always @(posedge clock) begin
        if (reset)
            held_valid <= 2'b00;
        else
            held_valid <= request_valid | (held_valid & bank_read);
        if (request_valid[0]) begin
            held_row0 <= request_row[7:0];
            held_data0 <= request_data[63:0];
        end
        if (request_valid[1]) begin
            held_row1 <= request_row[15:8];
            held_data1 <= request_data[127:64];
        end
    end

    // BANKS
    wire [63:0] bank0_data;
    wire [63:0] bank1_data;

    pfc_sram_256x64 u_bank0 (
        .clock(clock),
        .test_enable(test_enable),
        .chip_enable(bank_read[0] | bank_write[0]),
        .write_enable(bank_write[0]),
        .address(bank_read[0] ? read_word[8:1] : held_row0),
        .write_data(held_data0),
        .read_data(bank0_data)
    );

    pfc_sram_256x64 u_bank1 (
        .clock(clock),
        .test_enable(test_enable),
        .chip_enable(bank_read[1] | bank_write[1]),
        .write_enable(bank_write[1]),
        .address(bank_read[1] ? read_word[8:1] : held_row1),
        .write_data(held_data1),
        .read_data(bank1_data)
    );

    // DATA REGISTER
    reg read_pending;
    reg read_bank;

    always @(posedge clock) begin
        if (reset)
            read_pending <= 1'b0;
        else
            read_pending <= read_enable;
        read_bank <= read_word[0];
        if (read_pending)
            read_data <= read_bank ? bank1_data : bank0_data;
    end

    assign busy = |held_valid | read_pending;

endmodule
