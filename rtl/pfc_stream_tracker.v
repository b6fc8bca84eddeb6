// Follows the reference antenna's subcarrier index and marks the symbol bursts.
module pfc_stream_tracker (
    input  wire        core_clk,
    input  wire        reset,

    input  wire        reference_valid,
    input  wire [12:0] reference_index,
    input  wire        prod_mismatch,
    input  wire        noise_mismatch,
    input  wire        enable_joined,

    output reg         stream_valid,
    output reg  [2:0]  stream_symbol,
    output reg  [3:0]  stream_subchannel,
    output reg  [5:0]  stream_position,
    output reg  [5:0]  stream_tone,
    output reg         stream_data_tone,
    output reg         stream_legacy_tone,
    output reg         stream_legacy_data,
    output reg         stream_misaligned,

    output reg         stage4_start,
    output reg         stage5_start,
    output reg         stage5_close,
    output reg  [2:0]  stage5_symbol,
    output reg  [3:0]  stage5_subchannel,

    output wire        sym_start,
    output wire [2:0]  sym_start_symbol,
    output wire        sym_start_first,
    output reg         sym_close,
    output reg  [2:0]  sym_close_symbol,
    output reg         sym_misaligned,
    output reg         sym_whole
);

    // Subchannel of a subcarrier from k div 8, counting the multiples of 7 passed.
    function [3:0] subchannel_of;
        input [6:0] octet;
        reg   [6:0] multiple;
        begin
            subchannel_of = 4'd0;
            for (multiple = 7'd1; multiple < 7'd16; multiple = multiple + 7'd1) begin
                if (octet >= multiple * 7'd7) begin
                    subchannel_of = multiple[3:0];
                end
            end
        end
    endfunction

    // Data tone d of position j, {data, d}.
    function [6:0] tone_of;
        input [5:0] position;
        begin
            if (position <= 6'd6) begin
                tone_of = {1'b1, position};
            end else if (position == 6'd7) begin
                tone_of = 7'd0;
            end else if (position <= 6'd20) begin
                tone_of = {1'b1, position - 6'd1};
            end else if (position == 6'd21) begin
                tone_of = 7'd0;
            end else if (position <= 6'd33) begin
                tone_of = {1'b1, position - 6'd2};
            end else if (position == 6'd34) begin
                tone_of = 7'd0;
            end else if (position <= 6'd47) begin
                tone_of = {1'b1, position - 6'd3};
            end else if (position == 6'd48) begin
                tone_of = 7'd0;
            end else if (position <= 6'd55) begin
                tone_of = {1'b1, position - 6'd4};
            end else begin
                tone_of = 7'd0;
            end
        end
    endfunction

    // POSITION DECODE
    // j div 8 is (k div 8) - 7s, which is (k div 8) + s modulo 8.
    wire [2:0] symbol     = reference_index[12:10];
    wire [9:0] subcarrier = reference_index[9:0];
    wire [3:0] subchannel = subchannel_of(subcarrier[9:3]);
    wire [2:0] row        = subcarrier[5:3] + subchannel[2:0];
    wire [5:0] position   = {row, subcarrier[2:0]};
    wire [6:0] tone       = tone_of(position);
    wire       legacy     = (position >= 6'd2) && (position <= 6'd53);

    // BURST STATE
    // A burst starts on the reference's first valid subcarrier after a close,
    // on a new symbol number or on subcarrier 0, and closes on subcarrier 895.
    reg       in_burst;
    reg [2:0] burst_symbol;
    reg       burst_misaligned;
    reg       late_noise_mismatch;
    reg [9:0] burst_next;
    reg       burst_whole;

    wire burst_start = reference_valid & (~in_burst | (symbol != burst_symbol) | (subcarrier == 10'd0));
    wire burst_close = reference_valid & (subcarrier == 10'd895);

    // A noise pulse may leave the partitions after the last subcarrier of its
    // symbol, so a noise mismatch between bursts is carried into the next one.
    // Product mismatches between bursts are dropped, because a shifted stream
    // also mismatches inside the reference's own burst. An antenna that joins
    // the comparison inside a burst has missed its first subcarriers.
    wire misaligned_now = burst_start ? (prod_mismatch | noise_mismatch | late_noise_mismatch)
                                      : (burst_misaligned | prod_mismatch | noise_mismatch | enable_joined);

    // A burst is whole when it starts at subcarrier 0 and takes every subcarrier in order.
    wire whole_now = burst_start ? (subcarrier == 10'd0) : (burst_whole & (subcarrier == burst_next));

    always @(posedge core_clk) begin
        if (reset) begin
            in_burst            <= 1'b0;
            burst_symbol        <= 3'd0;
            burst_misaligned    <= 1'b0;
            late_noise_mismatch <= 1'b0;
            burst_whole         <= 1'b0;
        end else begin
            if (burst_close) begin
                in_burst <= 1'b0;
            end else if (burst_start) begin
                in_burst <= 1'b1;
            end

            if (burst_start) begin
                burst_symbol <= symbol;
            end

            if (burst_start | in_burst) begin
                burst_misaligned <= misaligned_now;
            end

            if (reference_valid) begin
                burst_whole <= whole_now;
            end

            if (burst_start) begin
                late_noise_mismatch <= 1'b0;
            end else if (~in_burst & noise_mismatch) begin
                late_noise_mismatch <= 1'b1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (reference_valid) begin
            burst_next <= subcarrier + 10'd1;
        end
    end

    // STREAM POSITION
    reg stream_burst_start;
    reg stream_burst_close;
    reg stream_start_first;
    reg stream_whole;

    always @(posedge core_clk) begin
        if (reset) begin
            stream_valid       <= 1'b0;
            stream_burst_start <= 1'b0;
            stream_burst_close <= 1'b0;
            stream_start_first <= 1'b0;
        end else begin
            stream_valid       <= reference_valid;
            stream_burst_start <= burst_start;
            stream_burst_close <= burst_close;
            stream_start_first <= burst_start & (subcarrier == 10'd0);
        end
        stream_symbol      <= symbol;
        stream_subchannel  <= subchannel;
        stream_position    <= position;
        stream_tone        <= tone[5:0];
        stream_data_tone   <= tone[6];
        stream_legacy_tone <= legacy;
        stream_legacy_data <= tone[6] & legacy;
        stream_misaligned  <= misaligned_now;
        stream_whole       <= whole_now;
    end

    // SHARED PIPELINE
    // Stages are counted from the first top register, so the stream position
    // is stage 3 and the soft writes leave at stage 5.
    reg       stage4_close;
    reg       stage4_first;
    reg       stage5_first;
    reg [2:0] stage4_symbol;
    reg [3:0] stage4_subchannel;

    always @(posedge core_clk) begin
        if (reset) begin
            stage4_start <= 1'b0;
            stage4_close <= 1'b0;
            stage4_first <= 1'b0;
            stage5_start <= 1'b0;
            stage5_close <= 1'b0;
            stage5_first <= 1'b0;
        end else begin
            stage4_start <= stream_burst_start;
            stage4_close <= stream_burst_close;
            stage4_first <= stream_start_first;
            stage5_start <= stage4_start;
            stage5_close <= stage4_close;
            stage5_first <= stage4_first;
        end
        stage4_symbol     <= stream_symbol;
        stage4_subchannel <= stream_subchannel;
        stage5_symbol     <= stage4_symbol;
        stage5_subchannel <= stage4_subchannel;
    end

    // SYMBOL EVENTS
    // Starts line up with the first soft write and closes come one cycle
    // after the last, with the measures of the closing symbol.
    reg [1:0] misaligned_delay;
    reg [1:0] whole_delay;

    assign sym_start        = stage5_start;
    assign sym_start_symbol = stage5_symbol;
    assign sym_start_first  = stage5_first;

    always @(posedge core_clk) begin
        if (reset) begin
            sym_close <= 1'b0;
        end else begin
            sym_close <= stage5_close;
        end
        sym_close_symbol <= stage5_symbol;
        misaligned_delay <= {misaligned_delay[0], stream_misaligned};
        sym_misaligned   <= misaligned_delay[1];
        whole_delay      <= {whole_delay[0], stream_whole};
        sym_whole        <= whole_delay[1];
    end

endmodule
