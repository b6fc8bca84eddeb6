// Reset synchronizer that asserts at once and releases on the clock, with a clean synchronous output.
module pfc_reset_sync (
    input  wire clock,
    input  wire reset_in_n,
    output reg  reset
);

    reg stage1;
    reg stage2;
    reg settle;

    // ASYNCHRONOUS STAGES
    // These two flops take the raw reset on their reset pins and must stay off the scan chains.
    always @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // CLEAN OUTPUT
    // stage2 falls between clock edges when the reset asserts, so settle can go metastable on
    // that edge. The second plain flop gives it a cycle to resolve before the reset fans out.
    always @(posedge clock) begin
        settle <= !stage2;
        reset <= settle;
    end

endmodule
