// Compares every enabled antenna's output stream with the reference antenna each cycle.
module pfc_align_check (
    input  wire         core_clk,
    input  wire         reset,

    input  wire [7:0]   antenna_enable,
    input  wire [7:0]   prod_valid,
    input  wire [103:0] prod_index,
    input  wire [7:0]   noise_valid,
    input  wire [31:0]  noise_subchannel,

    output reg          reference_valid,
    output reg  [12:0]  reference_index,
    output reg          reference_noise_valid,
    output reg  [3:0]   reference_noise_subchannel,
    output reg          prod_mismatch,
    output reg          noise_mismatch,
    output reg          enable_joined
);

    // NEWLY ENABLED ANTENNAS
    // A partition takes subcarriers under a new enable three edges after the core takes it, and
    // their products reach this check six edges later. Until then a newly enabled antenna is left
    // out of the comparison and of the choice of reference, and the pulse marks where it joins.
    localparam [3:0] JOIN_EDGES = 4'd7;

    reg  [7:0] enable_before;
    reg  [7:0] joining;
    reg  [3:0] join_count;
    reg        join_edge;
    wire [7:0] gained = antenna_enable & ~enable_before;
    wire [7:0] compare_enable = antenna_enable & ~(joining | gained);

    always @(posedge core_clk) begin
        enable_before <= antenna_enable;
        if (reset) begin
            joining    <= 8'd0;
            join_count <= 4'd0;
            join_edge  <= 1'b0;
        end else begin
            join_edge <= 1'b0;
            if (|gained) begin
                joining    <= joining | gained;
                join_count <= JOIN_EDGES;
            end else if (join_count != 4'd0) begin
                join_count <= join_count - 4'd1;
                if (join_count == 4'd1) begin
                    joining   <= 8'd0;
                    join_edge <= |joining;
                end
            end
        end
    end

    // REFERENCE ANTENNA
    // The lowest compared antenna. While no antenna is compared, every product that reaches this
    // check was taken under an earlier enable, by whichever antennas that enable held, and all of
    // them carry the same subcarrier on the same edge: the reference is then the lowest antenna whose
    // product (or noise pulse) is valid on this edge, however many changes the hold has seen.
    wire [7:0] prod_set       = (compare_enable != 8'd0) ? compare_enable : prod_valid;
    wire [7:0] noise_set      = (compare_enable != 8'd0) ? compare_enable : noise_valid;
    wire [7:0] prod_select    = prod_set & (~prod_set + 8'd1);
    wire [7:0] noise_select   = noise_set & (~noise_set + 8'd1);

    reg        select_valid;
    reg [12:0] select_index;
    reg        select_noise_valid;
    reg [3:0]  select_noise_subchannel;
    integer    antenna;

    always @(*) begin
        select_valid            = 1'b0;
        select_index            = 13'd0;
        select_noise_valid      = 1'b0;
        select_noise_subchannel = 4'd0;
        for (antenna = 0; antenna < 8; antenna = antenna + 1) begin
            if (prod_select[antenna]) begin
                select_valid            = select_valid | prod_valid[antenna];
                select_index            = select_index | prod_index[13*antenna +: 13];
            end
            if (noise_select[antenna]) begin
                select_noise_valid      = select_noise_valid | noise_valid[antenna];
                select_noise_subchannel = select_noise_subchannel | noise_subchannel[4*antenna +: 4];
            end
        end
    end

    // COMPARISON
    // Indices are compared only under a valid, so idle outputs never flag a burst.
    reg [7:0] prod_differs;
    reg [7:0] noise_differs;

    always @(*) begin
        for (antenna = 0; antenna < 8; antenna = antenna + 1) begin
            prod_differs[antenna]  = (prod_valid[antenna] != select_valid)
                                   | (select_valid & (prod_index[13*antenna +: 13] != select_index));
            noise_differs[antenna] = (noise_valid[antenna] != select_noise_valid)
                                   | (select_noise_valid & (noise_subchannel[4*antenna +: 4] != select_noise_subchannel));
        end
    end

    always @(posedge core_clk) begin
        if (reset) begin
            reference_valid       <= 1'b0;
            reference_noise_valid <= 1'b0;
            prod_mismatch         <= 1'b0;
            noise_mismatch        <= 1'b0;
            enable_joined         <= 1'b0;
        end else begin
            reference_valid       <= select_valid;
            reference_noise_valid <= select_noise_valid;
            prod_mismatch         <= |(prod_differs & compare_enable);
            noise_mismatch        <= |(noise_differs & compare_enable);
            enable_joined         <= join_edge;
        end
        reference_index            <= select_index;
        reference_noise_subchannel <= select_noise_subchannel;
    end

endmodule
