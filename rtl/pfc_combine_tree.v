// First top register of the partition outputs and the eight-antenna carry-save sums.
module pfc_combine_tree (
    input  wire         core_clk,
    input  wire         reset,

    input  wire [7:0]   prod_valid,
    input  wire [103:0] prod_index,
    input  wire [159:0] prod_re,
    input  wire [159:0] prod_im,
    input  wire [159:0] prod_gain,
    input  wire [7:0]   noise_valid,
    input  wire [31:0]  noise_subchannel,
    input  wire [191:0] noise_power,

    input  wire         reference_noise_valid,
    input  wire [3:0]   reference_noise_subchannel,

    output reg  [7:0]   antenna_prod_valid,
    output reg  [103:0] antenna_prod_index,
    output reg  [7:0]   antenna_noise_valid,
    output reg  [31:0]  antenna_noise_subchannel,

    output reg  [22:0]  sum_re,
    output reg  [22:0]  sum_im,
    output reg  [22:0]  sum_gain,
    output wire [431:0] noise_sums
);

    // Reduces eight 27-bit words to a sum and a carry word, {carry, sum}.
    // Bits above the result width only feed bits above it, so narrower sums
    // lose their upper columns in synthesis.
    function [53:0] compress_eight;
        input [215:0] words;
        reg   [26:0]  sum_1;
        reg   [26:0]  carry_1;
        reg   [26:0]  sum_2;
        reg   [26:0]  carry_2;
        reg   [26:0]  sum_3;
        reg   [26:0]  carry_3;
        reg   [26:0]  sum_4;
        reg   [26:0]  carry_4;
        reg   [26:0]  sum_5;
        reg   [26:0]  carry_5;
        reg   [26:0]  sum_6;
        reg   [26:0]  carry_6;
        begin
            // level 1: words 0-2 and 3-5
            sum_1   = words[26:0] ^ words[53:27] ^ words[80:54];
            carry_1 = ((words[26:0] & words[53:27]) | (words[26:0] & words[80:54]) | (words[53:27] & words[80:54])) << 1;
            sum_2   = words[107:81] ^ words[134:108] ^ words[161:135];
            carry_2 = ((words[107:81] & words[134:108]) | (words[107:81] & words[161:135]) | (words[134:108] & words[161:135])) << 1;

            // level 2: six words to four
            sum_3   = sum_1 ^ carry_1 ^ sum_2;
            carry_3 = ((sum_1 & carry_1) | (sum_1 & sum_2) | (carry_1 & sum_2)) << 1;
            sum_4   = carry_2 ^ words[188:162] ^ words[215:189];
            carry_4 = ((carry_2 & words[188:162]) | (carry_2 & words[215:189]) | (words[188:162] & words[215:189])) << 1;

            // level 3: four words to three
            sum_5   = sum_3 ^ carry_3 ^ sum_4;
            carry_5 = ((sum_3 & carry_3) | (sum_3 & sum_4) | (carry_3 & sum_4)) << 1;

            // level 4: three words to two
            sum_6   = sum_5 ^ carry_5 ^ carry_4;
            carry_6 = ((sum_5 & carry_5) | (sum_5 & carry_4) | (carry_5 & carry_4)) << 1;

            compress_eight = {carry_6, sum_6};
        end
    endfunction

    // STAGE 1: FIRST TOP REGISTER
    reg [159:0] antenna_prod_re;
    reg [159:0] antenna_prod_im;
    reg [159:0] antenna_prod_gain;
    reg [191:0] antenna_noise_power;

    always @(posedge core_clk) begin
        if (reset) begin
            antenna_prod_valid  <= 8'd0;
            antenna_noise_valid <= 8'd0;
        end else begin
            antenna_prod_valid  <= prod_valid;
            antenna_noise_valid <= noise_valid;
        end
        antenna_prod_index       <= prod_index;
        antenna_prod_re          <= prod_re;
        antenna_prod_im          <= prod_im;
        antenna_prod_gain        <= prod_gain;
        antenna_noise_subchannel <= noise_subchannel;
        antenna_noise_power      <= noise_power;
    end

    // SIGN AND ZERO EXTENSION
    reg [215:0] re_words;
    reg [215:0] im_words;
    reg [215:0] gain_words;
    reg [215:0] noise_words;
    integer antenna;

    always @(*) begin
        for (antenna = 0; antenna < 8; antenna = antenna + 1) begin
            re_words[27*antenna +: 27]    = {{7{antenna_prod_re[20*antenna+19]}}, antenna_prod_re[20*antenna +: 20]};
            im_words[27*antenna +: 27]    = {{7{antenna_prod_im[20*antenna+19]}}, antenna_prod_im[20*antenna +: 20]};
            gain_words[27*antenna +: 27]  = {7'd0, antenna_prod_gain[20*antenna +: 20]};
            noise_words[27*antenna +: 27] = {3'd0, antenna_noise_power[24*antenna +: 24]};
        end
    end

    wire [53:0] re_vectors    = compress_eight(re_words);
    wire [53:0] im_vectors    = compress_eight(im_words);
    wire [53:0] gain_vectors  = compress_eight(gain_words);
    wire [53:0] noise_vectors = compress_eight(noise_words);

    // STAGE 2: CARRY-SAVE
    // Only columns that can be set are registered: the two lowest carry bits
    // are always zero, and the unsigned sums never reach their top column in
    // carry-save form.
    reg [22:0] re_sum_word;
    reg [22:2] re_carry_word;
    reg [22:0] im_sum_word;
    reg [22:2] im_carry_word;
    reg [21:0] gain_sum_word;
    reg [21:2] gain_carry_word;
    reg [25:0] noise_sum_word;
    reg [25:2] noise_carry_word;

    always @(posedge core_clk) begin
        re_sum_word      <= re_vectors[22:0];
        re_carry_word    <= re_vectors[49:29];
        im_sum_word      <= im_vectors[22:0];
        im_carry_word    <= im_vectors[49:29];
        gain_sum_word    <= gain_vectors[21:0];
        gain_carry_word  <= gain_vectors[48:29];
        noise_sum_word   <= noise_vectors[25:0];
        noise_carry_word <= noise_vectors[52:29];
    end

    // STAGE 3: CARRY-PROPAGATE
    always @(posedge core_clk) begin
        sum_re   <= re_sum_word + {re_carry_word, 2'b00};
        sum_im   <= im_sum_word + {im_carry_word, 2'b00};
        sum_gain <= {1'b0, gain_sum_word} + {1'b0, gain_carry_word, 2'b00};
    end

    // NOISE PER SUBCHANNEL
    reg [26:0] noise_sum [0:15];
    wire [26:0] noise_total = {1'b0, noise_sum_word} + {1'b0, noise_carry_word, 2'b00};
    integer subchannel;

    always @(posedge core_clk) begin
        for (subchannel = 0; subchannel < 16; subchannel = subchannel + 1) begin
            if (reset) begin
                noise_sum[subchannel] <= 27'd0;
            end else if (reference_noise_valid && reference_noise_subchannel == subchannel[3:0]) begin
                noise_sum[subchannel] <= noise_total;
            end
        end
    end

    genvar flat;
    generate
        for (flat = 0; flat < 16; flat = flat + 1) begin : gen_noise_sums
            assign noise_sums[27*flat +: 27] = noise_sum[flat];
        end
    endgenerate

endmodule
