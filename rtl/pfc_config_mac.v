// Configuration writes from s_axis, staged and handed to the core domain one whole packet at a time.
module pfc_config_mac (
    input  wire        mac_clk,
    input  wire        reset,
    input  wire        core_reset_in_mac,
    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,
    input  wire        acknowledge,
    output reg         request,
    output wire [51:0] crossing
);

    // REGISTER MAP
    localparam [15:0] ADDRESS_ANTENNA_ENABLE = 16'h0000;
    localparam [15:0] ADDRESS_CHANNEL_MASK   = 16'h0001;
    localparam [15:0] ADDRESS_USIG_SECOND    = 16'h0002;
    localparam [15:0] ADDRESS_SOFT_OFFSET    = 16'h0003;
    localparam [15:0] ADDRESS_PUNCTURE_SHIFT = 16'h0004;
    localparam [15:0] ADDRESS_CONFIG_TAG     = 16'h0005;

    // STAGING COPY
    reg  [7:0]  staging_antenna_enable;
    reg  [15:0] staging_channel_mask;
    reg         staging_usig_second_enable;
    reg  [1:0]  staging_usig_second_subblock;
    reg  [4:0]  staging_soft_offset;
    reg  [3:0]  staging_puncture_shift;
    reg  [15:0] staging_config_tag;
    reg         staging_full;
    reg         receiving;       // a packet has started and its last beat is still to come
    reg         resend;

    // CROSSING REGISTER
    reg  [7:0]  cross_antenna_enable;
    reg  [15:0] cross_channel_mask;
    reg         cross_usig_second_enable;
    reg  [1:0]  cross_usig_second_subblock;
    reg  [4:0]  cross_soft_offset;
    reg  [3:0]  cross_puncture_shift;
    reg  [15:0] cross_config_tag;

    wire        acknowledge_sync;
    wire        beat;
    wire [15:0] address;
    wire        hand_over;

    pfc_sync u_acknowledge_sync (
        .clock    (mac_clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    // The output is a function of three registers only, so it falls on the same edge as either
    // synchronized reset and no beat is taken while the logic behind the port is in reset.
    assign s_axis_tready = !reset & !core_reset_in_mac & !staging_full;
    assign beat = s_axis_tvalid & s_axis_tready;
    assign address = s_axis_tdata[47:32];
    assign hand_over = (request == acknowledge_sync) & (staging_full | resend) & !core_reset_in_mac & !reset;

    // PACKET STATE
    // A MAC reset leaves the defaults in the staging copy as a complete packet, so they reach the
    // crossing register by the normal hand-over, never while the core may be capturing it.
    always @(posedge mac_clk) begin
        if (reset) begin
            staging_full <= 1'b1;
            receiving <= 1'b0;
            resend <= 1'b0;
        end else begin
            if (core_reset_in_mac) begin
                resend <= 1'b1;
            end else if (hand_over) begin
                resend <= 1'b0;
            end
            if (beat) begin
                staging_full <= s_axis_tlast;
                receiving <= !s_axis_tlast;
            end else if (hand_over) begin
                staging_full <= 1'b0;
            end
        end
    end

    // STAGING WRITES
    always @(posedge mac_clk) begin
        if (reset) begin
            staging_antenna_enable <= 8'hFF;
            staging_channel_mask <= 16'hFFFF;
            staging_usig_second_enable <= 1'b0;
            staging_usig_second_subblock <= 2'd1;
            staging_soft_offset <= 5'b11011;
            staging_puncture_shift <= 4'd3;
            staging_config_tag <= 16'h0000;
        end else if (beat) begin
            if (address == ADDRESS_ANTENNA_ENABLE) begin
                staging_antenna_enable <= s_axis_tdata[7:0];
            end
            if (address == ADDRESS_CHANNEL_MASK) begin
                staging_channel_mask <= s_axis_tdata[15:0];
            end
            if (address == ADDRESS_USIG_SECOND) begin
                staging_usig_second_enable <= s_axis_tdata[0];
                staging_usig_second_subblock <= s_axis_tdata[2:1];
            end
            if (address == ADDRESS_SOFT_OFFSET) begin
                staging_soft_offset <= s_axis_tdata[4:0];
            end
            if (address == ADDRESS_PUNCTURE_SHIFT) begin
                staging_puncture_shift <= s_axis_tdata[3:0];
            end
            if (address == ADDRESS_CONFIG_TAG) begin
                staging_config_tag <= s_axis_tdata[15:0];
            end
        end
    end

    // HAND-OVER
    // A resend after a core reset finds the staging copy halfway through a packet when that
    // packet was paused by the reset. The crossing register then keeps the last whole packet.
    always @(posedge mac_clk) begin
        if (hand_over & !receiving) begin
            cross_antenna_enable <= staging_antenna_enable;
            cross_channel_mask <= staging_channel_mask;
            cross_usig_second_enable <= staging_usig_second_enable;
            cross_usig_second_subblock <= staging_usig_second_subblock;
            cross_soft_offset <= staging_soft_offset;
            cross_puncture_shift <= staging_puncture_shift;
            cross_config_tag <= staging_config_tag;
        end
    end

    // REQUEST TOGGLE
    always @(posedge mac_clk) begin
        if (core_reset_in_mac) begin
            request <= 1'b0;
        end else if (hand_over) begin
            request <= !request;
        end
    end

    assign crossing = {
        cross_config_tag,
        cross_puncture_shift,
        cross_soft_offset,
        cross_usig_second_subblock,
        cross_usig_second_enable,
        cross_channel_mask,
        cross_antenna_enable
    };

endmodule
