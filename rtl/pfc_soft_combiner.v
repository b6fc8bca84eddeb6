// Sum of the soft nibbles of the subchannels selected by a lane mask.
module pfc_soft_combiner (
    input  wire [63:0] word,
    input  wire [15:0] mask,
    output wire [7:0]  sum
);

  wire [4:0] pair [0:7];
  wire [5:0] quad [0:3];
  wire [6:0] octet [0:1];

  genvar index;

  // MASKED NIBBLE PAIRS
  generate
    for (index = 0; index < 8; index = index + 1) begin : pairs
      wire [3:0] low  = word[8 * index + 3 -: 4] & {4{mask[2 * index]}};
      wire [3:0] high = word[8 * index + 7 -: 4] & {4{mask[2 * index + 1]}};
      assign pair[index] = {low[3], low} + {high[3], high};
    end
  endgenerate

  // ADDER TREE
  generate
    for (index = 0; index < 4; index = index + 1) begin : quads
      assign quad[index] = {pair[2 * index][4], pair[2 * index]} + {pair[2 * index + 1][4], pair[2 * index + 1]};
    end
    for (index = 0; index < 2; index = index + 1) begin : octets
      assign octet[index] = {quad[2 * index][5], quad[2 * index]} + {quad[2 * index + 1][5], quad[2 * index + 1]};
    end
  endgenerate

  assign sum = {octet[0][6], octet[0]} + {octet[1][6], octet[1]};

endmodule
