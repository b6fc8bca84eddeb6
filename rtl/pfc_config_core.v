// Core copy of the configuration, taken from the MAC side's crossing register between PPDUs.
module pfc_config_core (
    input  wire        core_clk,
    input  wire        reset,
    input  wire        core_idle,
    input  wire        request,
    input  wire [51:0] crossing,
    output reg         acknowledge,
    output reg  [7:0]  cfg_antenna_enable,
    output reg  [15:0] cfg_channel_mask,
    output reg         cfg_usig_second_enable,
    output reg  [1:0]  cfg_usig_second_subblock,
    output reg  [4:0]  cfg_soft_offset,
    output reg  [3:0]  cfg_puncture_shift,
    output reg  [15:0] cfg_config_tag
);

    wire request_sync;
    wire capture;

    pfc_sync u_request_sync (
        .clock    (core_clk),
        .data_in  (request),
        .data_out (request_sync)
    );

    // The crossing register holds still from the request toggle until the acknowledge returns.
    assign capture = (request_sync != acknowledge) & core_idle;

    always @(posedge core_clk) begin
        if (reset) begin
            acknowledge <= 1'b0;
            cfg_antenna_enable <= 8'hFF;
            cfg_channel_mask <= 16'hFFFF;
            cfg_usig_second_enable <= 1'b0;
            cfg_usig_second_subblock <= 2'd1;
            cfg_soft_offset <= 5'b11011;
            cfg_puncture_shift <= 4'd3;
            cfg_config_tag <= 16'h0000;
        end else if (capture) begin
            acknowledge <= !acknowledge;
            cfg_antenna_enable <= crossing[7:0];
            cfg_channel_mask <= crossing[23:8];
            cfg_usig_second_enable <= crossing[24];
            cfg_usig_second_subblock <= crossing[26:25];
            cfg_soft_offset <= crossing[31:27];
            cfg_puncture_shift <= crossing[35:32];
            cfg_config_tag <= crossing[51:36];
        end
    end

endmodule
