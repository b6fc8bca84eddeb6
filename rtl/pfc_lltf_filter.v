// Smoothing filter of the second L-LTF and the store writes of symbols 0 to 2.
module pfc_lltf_filter (
    input  wire         clock,
    input  wire         reset,
    input  wire         sample_valid,
    input  wire [1:0]   sample_symbol,
    input  wire [5:0]   sample_position,
    input  wire [8:0]   sample_word,
    input  wire         sample_legacy,
    input  wire [12:0]  aligned_i,
    input  wire [12:0]  aligned_q,
    input  wire [13:0]  stored_i,
    input  wire [13:0]  stored_q,
    output wire [1:0]   request_valid,
    output wire [15:0]  request_row,      // bank b in [8b+7:8b]
    output wire [127:0] request_data,     // bank b in [64b+63:64b]
    output wire         busy
);

    // 3:2 COMPRESSOR
    // Returns {carry, sum}. The carry vector is already shifted, so its bit 0 is free.
    function [35:0] compress;
        input [17:0] first;
        input [17:0] second;
        input [17:0] third;
        reg   [17:0] majority;
        begin
            majority = (first & second) | (first & third) | (second & third);
            compress = {majority[16:0], 1'b0, first ^ second ^ third};
        end
    endfunction

    // FIVE-TAP SMOOTHING
    // Weights 1, 4, C, 4, 1 with C = 6 inside and 7 or 11 where the missing end taps
    // have been added to the centre. Outside taps read zero at the ends of a subchannel.
    // C is built from shifts: 6 = 4 + 2, 7 = 8 - 1, 11 = 8 + 2 + 1.
    function [15:0] smooth;
        input [13:0] newest;
        input [13:0] next;
        input [13:0] centre;
        input [13:0] earlier;
        input [13:0] oldest;
        input        seven;
        input        eleven;
        reg   [17:0] outer_new;
        reg   [17:0] inner_new;
        reg   [17:0] inner_old;
        reg   [17:0] outer_old;
        reg   [17:0] middle;
        reg   [17:0] middle_major;
        reg   [17:0] middle_minor;
        reg   [17:0] middle_unit;
        reg   [35:0] level1_a;
        reg   [35:0] level1_b;
        reg   [35:0] level2;
        reg   [35:0] level3;
        reg   [35:0] level4;
        reg   [17:0] total;
        begin
            outer_new = {{4{newest[13]}}, newest};
            inner_new = {{4{next[13]}}, next} << 2;
            inner_old = {{4{earlier[13]}}, earlier} << 2;
            outer_old = {{4{oldest[13]}}, oldest};
            middle = {{4{centre[13]}}, centre};
            middle_major = (seven | eleven) ? middle << 3 : middle << 2;
            middle_minor = seven ? 18'd0 : middle << 1;
            middle_unit = eleven ? middle : (seven ? ~middle : 18'd0);

            level1_a = compress(outer_new, inner_new, inner_old);
            level1_b = compress(outer_old, middle_major, middle_minor);
            level2 = compress(level1_a[17:0], level1_a[35:18], level1_b[17:0]);
            level3 = compress(level2[17:0], level2[35:18], level1_b[35:18]);
            level4 = compress(level3[17:0], level3[35:18], middle_unit);

            // The +1 of -centre (weight 7) goes into the free carry bit
            total = level4[17:0] + {level4[35:19], seven};
            smooth = total[17:2];
        end
    endfunction

    // TAPS
    // Symbol 0 taps are ys, symbol 1 taps are a = r + ys (14 bits), and symbol 2 taps are
    // y v on the edge positions. Edge taps of the L-LTF symbols are zero.
    wire second = sample_symbol == 2'd1;
    wire used = sample_legacy | (sample_symbol == 2'd2);
    wire [13:0] base_i = second ? stored_i : 14'd0;
    wire [13:0] base_q = second ? stored_q : 14'd0;
    wire [13:0] tap_i = used ? base_i + {aligned_i[12], aligned_i} : 14'd0;
    wire [13:0] tap_q = used ? base_q + {aligned_q[12], aligned_q} : 14'd0;

    // WINDOW (stage 3)
    // Shifts once per sample. tap0 holds the newest position and tap2 the filter centre,
    // so the centre weights below are selected by the centre's position plus 2.
    reg        arrived;
    reg [1:0]  symbol;
    reg [5:0]  position;
    reg [8:0]  word;
    reg [13:0] tap0_i, tap1_i, tap2_i, tap3_i, tap4_i;
    reg [13:0] tap0_q, tap1_q, tap2_q, tap3_q, tap4_q;
    reg [15:0] previous_i;
    reg [15:0] previous_q;

    wire centre_inside = position >= 6'd4;
    wire centre_seven = position == 6'd5 || position == 6'd54;
    wire centre_eleven = position == 6'd4 || position == 6'd55;
    wire [15:0] smooth_i = smooth(tap0_i, tap1_i, tap2_i, tap3_i, tap4_i, centre_seven, centre_eleven);
    wire [15:0] smooth_q = smooth(tap0_q, tap1_q, tap2_q, tap3_q, tap4_q, centre_seven, centre_eleven);
    wire [15:0] estimate_i = centre_inside ? smooth_i : 16'd0;
    wire [15:0] estimate_q = centre_inside ? smooth_q : 16'd0;

    always @(posedge clock) begin
        if (reset)
            arrived <= 1'b0;
        else
            arrived <= sample_valid;
        if (sample_valid) begin
            symbol <= sample_symbol;
            position <= sample_position;
            word <= sample_word;
            tap0_i <= tap_i;
            tap1_i <= tap0_i;
            tap2_i <= tap1_i;
            tap3_i <= tap2_i;
            tap4_i <= tap3_i;
            tap0_q <= tap_q;
            tap1_q <= tap0_q;
            tap2_q <= tap1_q;
            tap3_q <= tap2_q;
            tap4_q <= tap3_q;
            previous_i <= estimate_i;
            previous_q <= estimate_q;
        end
    end

    // WRITE REQUESTS
    // An odd position completes a word. Symbol 1 lags by one word because each estimate
    // needs the two taps after it, so position 2w+3 writes word w of the subchannel and
    // position 55 also clears the edge word 27 in the other bank.
    wire odd = position[0];
    wire raw_write = arrived && symbol == 2'd0 && odd;
    wire edge_write = arrived && symbol == 2'd2 && (position == 6'd1 || position == 6'd55);
    wire smooth_write = arrived && symbol == 2'd1 && odd && position >= 6'd3;
    wire clear_write = arrived && symbol == 2'd1 && position == 6'd55;

    wire [63:0] raw_word = {{2{tap0_q[13]}}, tap0_q, {2{tap0_i[13]}}, tap0_i,
                            {2{tap1_q[13]}}, tap1_q, {2{tap1_i[13]}}, tap1_i};
    wire [63:0] edge_word = {tap0_q[12:0], 3'd0, tap0_i[12:0], 3'd0,
                             tap1_q[12:0], 3'd0, tap1_i[12:0], 3'd0};
    wire [63:0] smooth_word = {estimate_q, estimate_i, previous_q, previous_i};
    wire [63:0] current_word = raw_write ? raw_word : (edge_write ? edge_word : 64'd0);

    wire current_bank = word[0];
    wire current_write = raw_write | edge_write | clear_write;
    wire [7:0] current_row = word[8:1];
    wire [7:0] previous_row = word[8:1] - {7'd0, !word[0]};

    assign request_valid = current_bank ? {current_write, smooth_write} : {smooth_write, current_write};
    assign request_row = current_bank ? {current_row, previous_row} : {previous_row, current_row};
    assign request_data = current_bank ? {current_word, smooth_word} : {smooth_word, current_word};

    assign busy = arrived;

endmodule
