// L-SIG re-encoding: the coded bit that each legacy data tone carries.
module pfc_lsig_encoder (
    input  wire [23:0] lsig_bits,
    output wire [47:0] pattern          // bit e for data tone e of 48
);

  // Six zero bits ahead of bit 0 stand for the encoder's start state.
  wire [29:0] history = {lsig_bits, 6'd0};

  genvar step;
  generate
    for (step = 0; step < 24; step = step + 1) begin : steps
      localparam integer CODED_A = 2 * step;
      localparam integer CODED_B = 2 * step + 1;
      localparam integer TONE_A = 3 * (CODED_A % 16) + CODED_A / 16;
      localparam integer TONE_B = 3 * (CODED_B % 16) + CODED_B / 16;
      wire [6:0] window = history[step + 6 -: 7];    // bit m in [6], bit m-6 in [0]

      // GENERATORS 133 AND 171
      assign pattern[TONE_A] = window[6] ^ window[4] ^ window[3] ^ window[1] ^ window[0];
      assign pattern[TONE_B] = window[6] ^ window[5] ^ window[4] ^ window[3] ^ window[0];
    end
  endgenerate

endmodule
