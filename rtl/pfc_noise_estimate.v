// Noise power of each 20 MHz subchannel from the difference of the two L-LTF symbols.
module pfc_noise_estimate (
    input  wire        clock,
    input  wire        reset,
    input  wire        sample_valid,
    input  wire [5:0]  sample_position,
    input  wire [3:0]  sample_subchannel,
    input  wire [12:0] aligned_i,
    input  wire [12:0] aligned_q,
    input  wire [13:0] stored_i,
    input  wire [13:0] stored_q,
    output reg         noise_valid,
    output reg  [3:0]  noise_subchannel,
    output reg  [23:0] noise_power,
    output wire        busy
);

    localparam [5:0] FIRST_LEGACY = 6'd2;
    localparam [5:0] LAST_LEGACY = 6'd53;

    // DIFFERENCE (stage 3)
    reg               difference_valid;
    reg        [5:0]  difference_position;
    reg        [3:0]  difference_subchannel;
    reg signed [13:0] difference_i;
    reg signed [13:0] difference_q;

    always @(posedge clock) begin
        if (reset)
            difference_valid <= 1'b0;
        else
            difference_valid <= sample_valid;
        difference_position <= sample_position;
        difference_subchannel <= sample_subchannel;
        difference_i <= {aligned_i[12], aligned_i} - stored_i;
        difference_q <= {aligned_q[12], aligned_q} - stored_q;
    end

    // SQUARES (stage 4)
    wire signed [27:0] square_i = difference_i * difference_i;
    wire signed [27:0] square_q = difference_q * difference_q;

    reg        power_valid;
    reg [5:0]  power_position;
    reg [3:0]  power_subchannel;
    reg [27:0] power;

    always @(posedge clock) begin
        if (reset)
            power_valid <= 1'b0;
        else
            power_valid <= difference_valid;
        power_position <= difference_position;
        power_subchannel <= difference_subchannel;
        power <= square_i + square_q;
    end

    // SUM AND OUTPUT (stage 5)
    // 32 bits hold any sum of 52 tones, so noise_power is exact even for a wrapped difference.
    reg  [31:0] sum;
    wire [31:0] sum_next = (power_position == FIRST_LEGACY ? 32'd0 : sum) + {4'd0, power};
    wire        sum_done = power_valid && power_position == LAST_LEGACY;

    always @(posedge clock) begin
        if (power_valid)
            sum <= sum_next;
        if (reset || !sum_done) begin
            noise_valid <= 1'b0;
            noise_subchannel <= 4'd0;
            noise_power <= 24'd0;
        end else begin
            noise_valid <= 1'b1;
            noise_subchannel <= power_subchannel;
            noise_power <= sum_next[31:8];
        end
    end

    assign busy = difference_valid | power_valid | noise_valid;

endmodule
