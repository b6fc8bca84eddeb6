// L-SIG re-encoding: the coded bit that each legacy data tone carries.
module pfc_lsig_encoder (
    input  wire [23:0] lsig_bits,
    output reg  [47:0] pattern          // bit e for data tone e of 48
);

  integer    step;
  integer    tone;
  reg [29:0] history;
  reg [6:0]  window;                   // bit m in [6], bit m-6 in [0]

  // GENERATORS 133 AND 171, 48-TONE INTERLEAVER
  // Coded bit k goes to tone 3 (k mod 16) + k div 16, so bits 2m and 2m+1 land three tones apart.
  always @(*) begin
    history = {lsig_bits, 6'd0};       // zeros ahead of bit 0 are the encoder's start state
    pattern = 48'd0;
    for (step = 0; step < 24; step = step + 1) begin
      window = history[step +: 7];
      tone = 6 * (step % 8) + step / 8;
      pattern[tone] = window[6] ^ window[4] ^ window[3] ^ window[1] ^ window[0];
      pattern[tone + 3] = window[6] ^ window[5] ^ window[4] ^ window[3] ^ window[0];
    end
  end

endmodule
