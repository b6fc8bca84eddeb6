// Soft-bit store of two single-read banks, written a nibble at a time and read by both lanes.
module pfc_softbit_store #(
    parameter integer LANES = 2
) (
    input  wire         core_clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         write_allowed,
    input  wire         sw_valid,
    input  wire [2:0]   sw_symbol,
    input  wire [5:0]   sw_tone,
    input  wire [3:0]   sw_subchannel,
    input  wire [3:0]   sw_soft_re,
    input  wire [3:0]   sw_soft_im,
    input  wire         sw_imag,
    input  wire [1:0]   read_valid,     // lane l in bit l
    input  wire [5:0]   read_symbol,
    input  wire [1:0]   read_imag,
    input  wire [11:0]  read_tone_a,
    input  wire [11:0]  read_tone_b,
    output wire [127:0] word_a,         // a cycle after the read
    output wire [127:0] word_b
);

  // BANK TABLE
  // Character d is the bank of the real-axis word of data tone d. The imaginary-axis word of a
  // tone sits in the other bank.
  localparam [8*52-1:0] BANK_TEXT = "0000111000011110001110001111000111000110001110001111";

  // Entry d holds {bank, rank among real words of its bank, rank among legacy imaginary words}.
  // Entries 52 to 63 are never read.
  function [64*11-1:0] place_table(input [8*52-1:0] text);
    integer tone;
    integer other;
    reg bank;
    reg [4:0] rank;
    reg [4:0] legacy_rank;
    begin
      place_table = {64*11{1'b0}};
      for (tone = 0; tone < 52; tone = tone + 1) begin
        bank = text[8 * (51 - tone)];
        rank = 5'd0;
        legacy_rank = 5'd0;
        for (other = 0; other < tone; other = other + 1) begin
          if (text[8 * (51 - other)] == bank) begin
            rank = rank + 5'd1;
            if (other >= 2) begin
              legacy_rank = legacy_rank + 5'd1;
            end
          end
        end
        place_table[11 * tone +: 11] = {bank, rank, legacy_rank};
      end
    end
  endfunction

  localparam [64*11-1:0] PLACE = place_table(BANK_TEXT);

  // ADDRESS MAP
  function [6:0] word_address(input [2:0] symbol, input imag, input [10:0] place);
    begin
      if (imag) begin
        word_address = 7'd78 + 7'd24 * ({4'd0, symbol} - 7'd3) + {2'b00, place[4:0]};
      end else begin
        word_address = 7'd26 * ({4'd0, symbol} % 7'd3) + {2'b00, place[9:5]};
      end
    end
  endfunction

  // WRITES
  // Bank, address and nibble are registered next to the banks. Both axes of a tone go out in the
  // same cycle, each to its own bank. The last write of a symbol can reach its bank on the edge
  // of the first read of that symbol, which is harmless because the first steps read tones 0 to
  // 5 and the last write is tone 49 or 51 of subchannel 15.
  wire [10:0] write_place = PLACE[11 * sw_tone +: 11];
  wire        real_bank = write_place[10];
  wire [6:0]  real_address = word_address(sw_symbol, 1'b0, write_place);
  wire [6:0]  imag_address = word_address(sw_symbol, 1'b1, write_place);
  wire        write_request = sw_valid & write_allowed;
  reg  [3:0]  write_subchannel;

  always @(posedge core_clk) begin
    write_subchannel <= sw_subchannel;
  end

  wire [63:0]  nibble_mask = {60'd0, 4'hF} << {write_subchannel, 2'b00};
  wire [1:0]   bank_write;
  wire [13:0]  bank_write_address;
  wire [127:0] bank_write_data;

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : writes
      wire       real_here = (real_bank == bank);
      reg        write;
      reg  [6:0] address;
      reg  [3:0] nibble;

      always @(posedge core_clk) begin
        if (reset) begin
          write <= 1'b0;
        end else begin
          write <= write_request & (real_here | sw_imag);
        end
        address <= real_here ? real_address : imag_address;
        nibble <= real_here ? sw_soft_re : sw_soft_im;
      end

      assign bank_write[bank] = write;
      assign bank_write_address[7 * bank +: 7] = address;
      assign bank_write_data[64 * bank +: 64] = {16{nibble}};
    end
  endgenerate

  // READ REQUESTS
  // Words A and B of a step always lie in different banks.
  wire [7*LANES-1:0] bank0_request;      // lane l at [7l+6:7l]
  wire [7*LANES-1:0] bank1_request;
  wire [63:0] bank0_data;
  wire [63:0] bank1_data;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      wire [2:0]  symbol = read_symbol[3 * lane +: 3];
      wire        imag = read_imag[lane];
      wire [10:0] place_a = PLACE[11 * read_tone_a[6 * lane +: 6] +: 11];
      wire [10:0] place_b = PLACE[11 * read_tone_b[6 * lane +: 6] +: 11];
      wire        a_in_bank1 = place_a[10] ^ imag;
      wire [6:0]  address_a = word_address(symbol, imag, place_a);
      wire [6:0]  address_b = word_address(symbol, imag, place_b);
      reg         swapped;

      assign bank0_request[7 * lane +: 7] = a_in_bank1 ? address_b : address_a;
      assign bank1_request[7 * lane +: 7] = a_in_bank1 ? address_a : address_b;

      always @(posedge core_clk) begin
        swapped <= a_in_bank1;
      end

      assign word_a[64 * lane +: 64] = swapped ? bank1_data : bank0_data;
      assign word_b[64 * lane +: 64] = swapped ? bank0_data : bank1_data;
    end
  endgenerate

  wire       read_enable = |read_valid;
  wire [6:0] bank0_read_address;
  wire [6:0] bank1_read_address;

  generate
    if (LANES == 2) begin : shared_read
      // The bank wrapper has a single read port, so the check looks at the two lanes' requests
      // before they merge. Both lanes may read in one cycle only when they ask for the same words.
      always @(posedge core_clk) begin
        assert ((reset !== 1'b0) || !(read_valid[0] && read_valid[1]) ||
                (bank0_request[6:0] == bank0_request[13:7] && bank1_request[6:0] == bank1_request[13:7]));
      end

      assign bank0_read_address = read_valid[0] ? bank0_request[6:0] : bank0_request[13:7];
      assign bank1_read_address = read_valid[0] ? bank1_request[6:0] : bank1_request[13:7];
    end else begin : single_read
      assign bank0_read_address = bank0_request;
      assign bank1_read_address = bank1_request;
      assign word_a[127:64] = 64'd0;
      assign word_b[127:64] = 64'd0;
    end
  endgenerate

  // BANKS
  pfc_regfile_128x64 u_bank0 (
      .clock(core_clk),
      .test_enable(scan_en),
      .read_enable(read_enable),
      .read_address(bank0_read_address),
      .read_data(bank0_data),
      .write_enable(bank_write[0]),
      .write_address(bank_write_address[6:0]),
      .write_data(bank_write_data[63:0]),
      .write_mask(nibble_mask)
  );

  pfc_regfile_128x64 u_bank1 (
      .clock(core_clk),
      .test_enable(scan_en),
      .read_enable(read_enable),
      .read_address(bank1_read_address),
      .read_data(bank1_data),
      .write_enable(bank_write[1]),
      .write_address(bank_write_address[13:7]),
      .write_data(bank_write_data[127:64]),
      .write_mask(nibble_mask)
  );

endmodule
