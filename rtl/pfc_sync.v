// Two-flop synchronizer for one bit arriving from another clock domain.
module pfc_sync (
    input  wire clock,
    input  wire data_in,
    output wire data_out
);

    reg stage1;
    reg stage2;

    always @(posedge clock) begin
        stage1 <= data_in;
        stage2 <= stage1;
    end

    assign data_out = stage2;

endmodule
