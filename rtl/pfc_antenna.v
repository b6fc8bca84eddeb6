// Antenna partition: channel estimate store, noise estimate and combining products of one antenna.
module pfc_antenna (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        fft_valid,
    input  wire [11:0] fft_i,
    input  wire [11:0] fft_q,
    input  wire [12:0] fft_index,
    input  wire        cfg_enable,
    output wire        prod_valid,
    output wire [12:0] prod_index,
    output wire [19:0] prod_re,
    output wire [19:0] prod_im,
    output wire [19:0] prod_gain,
    output wire        noise_valid,
    output wire [3:0]  noise_subchannel,
    output wire [23:0] noise_power,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

    // Bit j is set where position j carries -1, from the L-LTF sequence on positions 2 to 53
    // and the L-SIG values on the edge positions. Positions above 55 do not occur.
    localparam [63:0] NEGATE = 64'h0042_b3ea_60a6_0533;

    // RESET AND ENABLE PINS
    // The enable copy has no reset, because it must hold the pin's value on the first edge
    // after reset release, when the first subcarrier is accepted.
    reg reset_n_pin;
    reg enable_pin;

    always @(posedge core_clk) begin
        reset_n_pin <= core_rst_n;
        enable_pin <= cfg_enable;
    end

    wire reset = !reset_n_pin;

    // INPUT REGISTER
    reg        input_valid;
    reg [11:0] input_i;
    reg [11:0] input_q;
    reg [12:0] input_index;

    always @(posedge core_clk) begin
        if (reset)
            input_valid <= 1'b0;
        else
            input_valid <= fft_valid & enable_pin;
        input_i <= fft_i;
        input_q <= fft_q;
        input_index <= fft_index;
    end

    wire [2:0] input_symbol = input_index[12:10];
    wire [8:0] input_word = input_index[9:1];

    // CLOCK GATE
    wire pipeline_clock;
    wire gate_enable;

    pfc_clock_gate u_clock_gate (
        .clock(core_clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clock(pipeline_clock)
    );

    // ESTIMATE READ
    // The address comes straight from the input register, so every product leaves five edges
    // after its subcarrier was loaded. Symbols 2 and later read every subcarrier. The second
    // L-LTF reads each word once and the data register serves both of its subcarriers. Any
    // other symbol clears held_second, so a word held from an earlier burst is never reused.
    reg [8:0] held_word;
    reg       held_second;

    wire input_second = input_symbol == 3'd1;
    wire input_products = input_symbol >= 3'd2;
    wire word_held = held_second & (held_word == input_word);
    wire read_enable = input_valid & (input_products | (input_second & !word_held));

    always @(posedge pipeline_clock) begin
        if (reset)
            held_second <= 1'b0;
        else if (input_valid)
            held_second <= input_second & (read_enable | held_second);
        if (read_enable)
            held_word <= input_word;
    end

    // STAGE 1
    // Subchannel s = k / 56 and position j = k mod 56, from k / 8 because 56 = 7 x 8.
    wire [6:0] input_eighths = input_index[9:3];
    wire [6:0] input_subchannel = input_eighths / 7'd7;
    wire [6:0] input_remainder = input_eighths - 7'd7 * input_subchannel;

    reg        stage1_valid;
    reg [11:0] stage1_i;
    reg [11:0] stage1_q;
    reg [12:0] stage1_index;
    reg [3:0]  stage1_subchannel;
    reg [5:0]  stage1_position;

    always @(posedge pipeline_clock) begin
        if (reset)
            stage1_valid <= 1'b0;
        else
            stage1_valid <= input_valid;
        stage1_i <= input_i;
        stage1_q <= input_q;
        stage1_index <= input_index;
        stage1_subchannel <= input_subchannel[3:0];
        stage1_position <= {input_remainder[2:0], input_index[2:0]};
    end

    // STAGE 2
    wire stage1_legacy = stage1_position >= 6'd2 && stage1_position <= 6'd53;
    wire stage1_negate = NEGATE[stage1_position];
    wire [12:0] stage1_wide_i = {stage1_i[11], stage1_i};
    wire [12:0] stage1_wide_q = {stage1_q[11], stage1_q};

    reg        stage2_valid;
    reg [11:0] stage2_i;
    reg [11:0] stage2_q;
    reg [12:0] stage2_index;
    reg [3:0]  stage2_subchannel;
    reg [5:0]  stage2_position;
    reg        stage2_legacy;
    reg [12:0] stage2_aligned_i;       // y times the known value of its position
    reg [12:0] stage2_aligned_q;

    always @(posedge pipeline_clock) begin
        if (reset)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= stage1_valid;
        stage2_i <= stage1_i;
        stage2_q <= stage1_q;
        stage2_index <= stage1_index;
        stage2_subchannel <= stage1_subchannel;
        stage2_position <= stage1_position;
        stage2_legacy <= stage1_legacy;
        stage2_aligned_i <= stage1_negate ? -stage1_wide_i : stage1_wide_i;
        stage2_aligned_q <= stage1_negate ? -stage1_wide_q : stage1_wide_q;
    end

    wire [2:0] stage2_symbol = stage2_index[12:10];

    // ESTIMATE STORE
    wire [1:0]   request_valid;
    wire [15:0]  request_row;
    wire [127:0] request_data;
    wire [63:0]  read_data;
    wire         store_busy;

    pfc_estimate_store u_store (
        .clock(pipeline_clock),
        .reset(reset),
        .test_enable(scan_en),
        .read_enable(read_enable),
        .read_word(input_word),
        .request_valid(request_valid),
        .request_row(request_row),
        .request_data(request_data),
        .read_data(read_data),
        .busy(store_busy)
    );

    wire [31:0] stage2_estimate = stage2_index[0] ? read_data[63:32] : read_data[31:0];

    // L-LTF AND EDGE-TONE WRITES
    wire filter_busy;

    pfc_lltf_filter u_filter (
        .clock(pipeline_clock),
        .reset(reset),
        .sample_valid(stage2_valid && stage2_symbol <= 3'd2),
        .sample_symbol(stage2_symbol[1:0]),
        .sample_position(stage2_position),
        .sample_word(stage2_index[9:1]),
        .sample_legacy(stage2_legacy),
        .aligned_i(stage2_aligned_i),
        .aligned_q(stage2_aligned_q),
        .stored_i(stage2_estimate[13:0]),
        .stored_q(stage2_estimate[29:16]),
        .request_valid(request_valid),
        .request_row(request_row),
        .request_data(request_data),
        .busy(filter_busy)
    );

    // NOISE ESTIMATE
    wire noise_busy;

    pfc_noise_estimate u_noise (
        .clock(pipeline_clock),
        .reset(reset),
        .sample_valid(stage2_valid && stage2_symbol == 3'd1 && stage2_legacy),
        .sample_position(stage2_position),
        .sample_subchannel(stage2_subchannel),
        .aligned_i(stage2_aligned_i),
        .aligned_q(stage2_aligned_q),
        .stored_i(stage2_estimate[13:0]),
        .stored_q(stage2_estimate[29:16]),
        .noise_valid(noise_valid),
        .noise_subchannel(noise_subchannel),
        .noise_power(noise_power),
        .busy(noise_busy)
    );

    // PRODUCTS
    wire product_busy;

    pfc_product u_product (
        .clock(pipeline_clock),
        .reset(reset),
        .sample_valid(stage2_valid),
        .sample_products(stage2_symbol >= 3'd2),
        .sample_index(stage2_index),
        .sample_i(stage2_i),
        .sample_q(stage2_q),
        .estimate(stage2_estimate),
        .prod_valid(prod_valid),
        .prod_index(prod_index),
        .prod_re(prod_re),
        .prod_im(prod_im),
        .prod_gain(prod_gain),
        .busy(product_busy)
    );

    // GATE ENABLE
    // Reset opens the gate so that the synchronous reset reaches every gated flop.
    assign gate_enable = reset | input_valid | stage1_valid | stage2_valid
                       | store_busy | filter_busy | noise_busy | product_busy;

    // SCAN
    assign scan_out = 2'b00;

endmodule
