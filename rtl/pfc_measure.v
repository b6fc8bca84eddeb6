// Measures QBPSK energy, L-SIG repetition and subchannel puncturing on the combined sums.
module pfc_measure (
    input  wire         core_clk,
    input  wire         reset,

    input  wire [22:0]  sum_re,
    input  wire [22:0]  sum_im,
    input  wire [22:0]  sum_gain,
    input  wire [431:0] noise_sums,

    input  wire         stream_valid,
    input  wire [3:0]   stream_subchannel,
    input  wire [5:0]   stream_position,
    input  wire [5:0]   stream_tone,
    input  wire         stream_legacy_tone,
    input  wire         stream_legacy_data,
    input  wire         stage4_start,
    input  wire         stage5_start,
    input  wire         stage5_close,
    input  wire [2:0]   stage5_symbol,
    input  wire [3:0]   stage5_subchannel,

    input  wire [15:0]  cfg_channel_mask,
    input  wire [3:0]   cfg_puncture_shift,
    input  wire [47:0]  lsig_pattern,
    input  wire         lsig_pattern_valid,

    output reg          sym_qbpsk,
    output reg          sym_rep,
    output reg  [15:0]  punctured
);

    // The repetition test 4 * sum(c * RE) > 3 * E_re is kept as E_re > 8 * D,
    // where D sums |RE| over the tones whose sign disagrees with c. This is the
    // same test, since sum(c * RE) = E_re - 2 * D, and needs no signed sum.

    // STAGE 4: TERMS
    wire [15:0] measure_mask   = cfg_channel_mask & ~punctured;
    wire        measured       = stream_valid & stream_legacy_data & measure_mask[stream_subchannel];
    wire [5:0]  legacy_index   = stream_tone - 6'd2;
    wire [63:0] pattern_padded = {16'd0, lsig_pattern};
    wire        disagree       = sum_re[22] == pattern_padded[legacy_index];
    wire [22:0] re_magnitude   = sum_re[22] ? (~sum_re + 23'd1) : sum_re;
    wire [22:0] im_magnitude   = sum_im[22] ? (~sum_im + 23'd1) : sum_im;

    reg [22:0] re_term;
    reg [22:0] im_term;
    reg [22:0] disagree_term;
    reg [22:0] gain_term;
    reg        first_legacy;
    reg        last_legacy;

    always @(posedge core_clk) begin
        if (reset) begin
            first_legacy <= 1'b0;
            last_legacy  <= 1'b0;
        end else begin
            first_legacy <= stream_valid & (stream_position == 6'd2);
            last_legacy  <= stream_valid & (stream_position == 6'd53);
        end
        re_term       <= measured ? re_magnitude : 23'd0;
        im_term       <= measured ? im_magnitude : 23'd0;
        disagree_term <= (measured & disagree) ? re_magnitude : 23'd0;
        gain_term     <= (stream_valid & stream_legacy_tone) ? sum_gain : 23'd0;
    end

    // STAGE 5: ACCUMULATION
    reg [31:0] energy_re;           // 768 tones of at most 2^22
    reg [31:0] energy_im;
    reg [31:0] energy_disagree;
    reg [28:0] subchannel_energy;   // 52 tones below 2^23
    reg        subchannel_done;

    always @(posedge core_clk) begin
        if (reset) begin
            energy_re         <= 32'd0;
            energy_im         <= 32'd0;
            energy_disagree   <= 32'd0;
            subchannel_energy <= 29'd0;
            subchannel_done   <= 1'b0;
        end else begin
            energy_re         <= (stage4_start ? 32'd0 : energy_re) + {9'd0, re_term};
            energy_im         <= (stage4_start ? 32'd0 : energy_im) + {9'd0, im_term};
            energy_disagree   <= (stage4_start ? 32'd0 : energy_disagree) + {9'd0, disagree_term};
            subchannel_energy <= (first_legacy ? 29'd0 : subchannel_energy) + {6'd0, gain_term};
            subchannel_done   <= last_legacy;
        end
    end

    // STAGE 6: DECISIONS
    wire [26:0] noise        = noise_sums[27*stage5_subchannel +: 27];
    wire [41:0] noise_scaled = {15'd0, noise} << cfg_puncture_shift;
    wire        below_noise  = {13'd0, subchannel_energy} < noise_scaled;
    reg  [15:0] puncture_found;

    always @(posedge core_clk) begin
        if (reset) begin
            puncture_found <= 16'd0;
            punctured      <= 16'd0;
            sym_qbpsk      <= 1'b0;
            sym_rep        <= 1'b0;
        end else begin
            if (stage5_start) begin
                puncture_found <= 16'd0;
            end else if (subchannel_done && stage5_symbol == 3'd2) begin
                puncture_found[stage5_subchannel] <= cfg_channel_mask[stage5_subchannel] & below_noise;
            end

            if (stage5_start && stage5_symbol == 3'd0) begin
                punctured <= 16'd0;
            end else if (stage5_close && stage5_symbol == 3'd2) begin
                punctured <= puncture_found;
            end

            if (stage5_close) begin
                sym_qbpsk <= energy_im > energy_re;
                sym_rep   <= lsig_pattern_valid & ({3'd0, energy_re} > {energy_disagree, 3'd0});
            end
        end
    end

endmodule
