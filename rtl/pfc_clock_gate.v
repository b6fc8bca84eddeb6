// Integrated clock gate on the kit cell, with the scan test enable.
module pfc_clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    ICGx1_ASAP7_75t_L u_cell (
        .GCLK(gated_clock),
        .ENA(enable),
        .SE(test_enable),
        .CLK(clock)
    );

endmodule
