// Combining products y conj(h) and gain |h|^2, over two multiplier stages.
module pfc_product (
    input  wire        clock,
    input  wire        reset,
    input  wire        sample_valid,
    input  wire        sample_products,
    input  wire [12:0] sample_index,
    input  wire [11:0] sample_i,
    input  wire [11:0] sample_q,
    input  wire [31:0] estimate,          // {hQ, hI}
    output reg         prod_valid,
    output reg  [12:0] prod_index,
    output reg  [19:0] prod_re,
    output reg  [19:0] prod_im,
    output reg  [19:0] prod_gain,
    output wire        busy
);

    wire signed [11:0] y_i = sample_i;
    wire signed [11:0] y_q = sample_q;
    wire signed [15:0] h_i = estimate[15:0];
    wire signed [15:0] h_q = estimate[31:16];

    // MULTIPLY (stage 3)
    reg               multiply_valid;
    reg               multiply_products;
    reg        [12:0] multiply_index;
    reg signed [27:0] product_ii;
    reg signed [27:0] product_qq;
    reg signed [27:0] product_qi;
    reg signed [27:0] product_iq;
    reg        [31:0] gain;

    always @(posedge clock) begin
        if (reset)
            multiply_valid <= 1'b0;
        else
            multiply_valid <= sample_valid;
        multiply_products <= sample_products;
        multiply_index <= sample_index;
        product_ii <= y_i * h_i;
        product_qq <= y_q * h_q;
        product_qi <= y_q * h_i;
        product_iq <= y_i * h_q;
        gain <= h_i * h_i + h_q * h_q;
    end

    // SUM (stage 4)
    wire signed [28:0] sum_re = product_ii + product_qq;
    wire signed [28:0] sum_im = product_qi - product_iq;

    reg        total_valid;
    reg        total_products;
    reg [12:0] total_index;
    reg [19:0] total_re;
    reg [19:0] total_im;
    reg [19:0] total_gain;

    always @(posedge clock) begin
        if (reset)
            total_valid <= 1'b0;
        else
            total_valid <= multiply_valid;
        total_products <= multiply_products;
        total_index <= multiply_index;
        total_re <= sum_re[27:8];
        total_im <= sum_im[27:8];
        total_gain <= gain[29:10];
    end

    // OUTPUT REGISTER (stage 5)
    // Symbols 0 and 1 leave with their index and zero products.
    always @(posedge clock) begin
        if (reset || !total_valid) begin
            prod_valid <= 1'b0;
            prod_index <= 13'd0;
            prod_re <= 20'd0;
            prod_im <= 20'd0;
            prod_gain <= 20'd0;
        end else begin
            prod_valid <= 1'b1;
            prod_index <= total_index;
            prod_re <= total_products ? total_re : 20'd0;
            prod_im <= total_products ? total_im : 20'd0;
            prod_gain <= total_products ? total_gain : 20'd0;
        end
    end

    assign busy = multiply_valid | total_valid | prod_valid;

endmodule
