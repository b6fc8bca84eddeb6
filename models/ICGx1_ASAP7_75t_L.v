// Behavioural model of the latch-based integrated clock gate cell.
module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latched;

    // ENABLE LATCH
    // Transparent while CLK is low, so the enable is frozen for the whole high phase.
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
