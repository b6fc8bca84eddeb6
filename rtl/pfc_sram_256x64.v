// Single-port 256 x 64 estimate bank on the kit macro.
module pfc_sram_256x64 (
    input  wire        clock,
    input  wire        test_enable,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // CLOCK GATE
    // The macro draws its clock energy on every edge, accessed or not, so it is clocked only in
    // cycles with an access. Its output register holds between accesses either way.
    wire macro_clock;

    pfc_clock_gate u_clock_gate (
        .clock(clock),
        .enable(chip_enable),
        .test_enable(test_enable),
        .gated_clock(macro_clock)
    );

    fakeram_256x64 u_macro (
        .rd_out(read_data),
        .addr_in(address),
        .we_in(write_enable),
        .wd_in(write_data),
        .clk(macro_clock),
        .ce_in(chip_enable)
    );

endmodule
