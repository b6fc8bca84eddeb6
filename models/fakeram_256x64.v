// Behavioural model of the 256 x 64 single-port SRAM macro.
module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] memory [0:255];

    // ACCESS
    // The output register is loaded on every enabled access and holds otherwise.
    // A write cycle returns the old word, and the written word replaces it whole.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in)
                memory[addr_in] <= wd_in;
        end
    end

endmodule
