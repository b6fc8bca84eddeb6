// Scales the combined sums by the subchannel noise into 4-bit soft values for the soft-bit store.
module pfc_soft_demap (
    input  wire         core_clk,
    input  wire         reset,

    input  wire [22:0]  sum_re,
    input  wire [22:0]  sum_im,
    input  wire [431:0] noise_sums,
    input  wire [4:0]   cfg_soft_offset,
    input  wire         write_enable,

    input  wire         stream_valid,
    input  wire [2:0]   stream_symbol,
    input  wire [3:0]   stream_subchannel,
    input  wire [5:0]   stream_tone,
    input  wire         stream_data_tone,
    input  wire         stream_legacy_data,
    input  wire         stream_misaligned,
    input  wire [2:0]   stage5_symbol,
    input  wire [3:0]   stage5_subchannel,

    output wire         sw_valid,
    output wire [2:0]   sw_symbol,
    output reg  [5:0]   sw_tone,
    output wire [3:0]   sw_subchannel,
    output reg  [3:0]   sw_soft_re,
    output reg  [3:0]   sw_soft_im,
    output reg          sw_imag
);

    // Index of the highest set bit, 0 for zero.
    function [4:0] msb_of;
        input [26:0] value;
        integer bit_index;
        begin
            msb_of = 5'd0;
            for (bit_index = 1; bit_index < 27; bit_index = bit_index + 1) begin
                if (value[bit_index]) begin
                    msb_of = bit_index[4:0];
                end
            end
        end
    endfunction

    // Saturates a shifted sum to -7..7 as a 4-bit nibble.
    function [3:0] clamp_soft;
        input signed [22:0] value;
        begin
            if (value > 23'sd7) begin
                clamp_soft = 4'd7;
            end else if (value < -23'sd7) begin
                clamp_soft = 4'b1001;
            end else begin
                clamp_soft = value[3:0];
            end
        end
    endfunction

    // STAGE 4: SCALE SELECT
    wire [26:0] noise        = noise_sums[27*stream_subchannel +: 27];
    wire [6:0]  scale_sum    = {2'b00, msb_of(noise)} + {{2{cfg_soft_offset[4]}}, cfg_soft_offset};
    wire [4:0]  scale_shift  = scale_sum[6] ? 5'd0 : (scale_sum[5] ? 5'd31 : scale_sum[4:0]);
    wire        symbol_coded = (stream_symbol >= 3'd2) && (stream_symbol <= 3'd6);
    wire        symbol_imag  = (stream_symbol == 3'd3) || (stream_symbol == 3'd4);

    reg               write_pending;
    reg               imag_pending;
    reg        [5:0]  tone_hold;
    reg        [4:0]  shift_hold;
    reg signed [22:0] re_hold;
    reg signed [22:0] im_hold;

    always @(posedge core_clk) begin
        if (reset) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= stream_valid & stream_data_tone & symbol_coded & ~stream_misaligned;
        end
        imag_pending <= symbol_imag & stream_legacy_data;
        tone_hold    <= stream_tone;
        shift_hold   <= scale_shift;
        re_hold      <= sum_re;
        im_hold      <= sum_im;
    end

    // STAGE 5: SHIFT AND CLAMP
    wire signed [22:0] re_scaled = re_hold >>> shift_hold;
    wire signed [22:0] im_scaled = im_hold >>> shift_hold;
    reg                write_ready;

    always @(posedge core_clk) begin
        if (reset) begin
            write_ready <= 1'b0;
        end else begin
            write_ready <= write_pending;
        end
        sw_imag    <= imag_pending;
        sw_tone    <= tone_hold;
        sw_soft_re <= clamp_soft(re_scaled);
        sw_soft_im <= clamp_soft(im_scaled);
    end

    // The store takes a write only while the decoder allows it in that cycle.
    assign sw_valid      = write_ready & write_enable;
    assign sw_symbol     = stage5_symbol;
    assign sw_subchannel = stage5_subchannel;

endmodule
