// Four-packet result FIFO from the core domain to m_axis, committing whole packets.
module pfc_result_fifo (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         mac_reset_in_core,
    input  wire         result_valid,
    input  wire [255:0] result_data,
    input  wire         ppdu_abort,
    input  wire         mac_clk,
    input  wire         mac_reset,
    input  wire         core_reset_in_mac,
    output wire [63:0]  m_axis_tdata,
    output wire         m_axis_tvalid,
    output wire         m_axis_tlast,
    input  wire         m_axis_tready
);

    // Only the packet counts cross, in Gray code. Each side clears its own count only in a cycle in
    // which it sees both resets, so a joint reset needs core_rst_n and mac_rst_n low together for
    // at least 4 mac_clk cycles (8 ns), and two single resets must be at least 4 mac_clk cycles
    // apart. A synchronized reset lags its pin by up to 4 cycles on assertion and 3 to 5 on
    // release (2 core cycles more for the core's distributed copy), which sets this bound and also
    // lets a cleared count settle on the other side before that side leaves reset.

    reg  [255:0] slot [0:3];

    // CORE SIDE
    reg  [2:0]   write_count;
    reg  [2:0]   write_gray;
    reg  [7:0]   lost_count;
    wire [2:0]   read_gray_core;
    wire [2:0]   read_count_core;
    wire [2:0]   write_count_next;
    wire         space;
    wire         accept;
    wire         drop;
    wire [8:0]   lost_sum;

    // MAC SIDE
    reg  [2:0]   read_count;
    reg  [2:0]   read_gray;
    reg  [2:0]   fetch_count;    // packet of the next beat to load
    reg  [1:0]   fetch_beat;
    reg  [63:0]  out_data;
    reg          out_valid;
    reg          out_last;
    wire [2:0]   write_gray_mac;
    wire [2:0]   write_count_mac;
    wire [2:0]   read_count_next;
    wire         available;
    wire         transfer;
    wire         load;

    genvar bit_index;

    // COUNT SYNCHRONIZERS
    generate
        for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : g_count_sync
            pfc_sync u_read_sync (
                .clock    (core_clk),
                .data_in  (read_gray[bit_index]),
                .data_out (read_gray_core[bit_index])
            );
            pfc_sync u_write_sync (
                .clock    (mac_clk),
                .data_in  (write_gray[bit_index]),
                .data_out (write_gray_mac[bit_index])
            );
        end
    endgenerate

    // CORE WRITE
    assign read_count_core = {read_gray_core[2], read_gray_core[2] ^ read_gray_core[1], ^read_gray_core};
    assign write_count_next = write_count + 3'd1;
    assign space = (write_count - read_count_core) != 3'd4;
    assign accept = result_valid & space & !core_reset;
    assign drop = result_valid & !space;
    assign lost_sum = {1'b0, lost_count} + {8'd0, drop} + {8'd0, ppdu_abort};

    always @(posedge core_clk) begin
        if (core_reset) begin
            lost_count <= 8'd0;
            if (mac_reset_in_core) begin
                write_count <= 3'd0;
                write_gray <= 3'd0;
            end
        end else if (accept) begin
            write_count <= write_count_next;
            write_gray <= write_count_next ^ {1'b0, write_count_next[2:1]};
            lost_count <= {7'd0, ppdu_abort};
        end else if (lost_sum[8]) begin
            lost_count <= 8'hFF;
        end else begin
            lost_count <= lost_sum[7:0];
        end
    end

    // Each commit moves the published count by one, so at most one Gray bit changes per edge and
    // the MAC side never samples a half-moved count.
    wire [2:0] write_gray_change = (write_count_next ^ {1'b0, write_count_next[2:1]}) ^ write_gray;
    always @(posedge core_clk) begin
        assert ((core_reset !== 1'b0) || !accept || (write_gray_change & (write_gray_change - 3'd1)) == 3'd0);
    end

    wire [2:0] read_gray_change = (read_count_next ^ {1'b0, read_count_next[2:1]}) ^ read_gray;
    always @(posedge mac_clk) begin
        assert ((mac_reset !== 1'b0) || !(transfer & out_last) || (read_gray_change & (read_gray_change - 3'd1)) == 3'd0);
    end

    // The whole packet lands in its slot on the edge that commits it.
    always @(posedge core_clk) begin
        if (accept) begin
            slot[write_count[1:0]] <= {result_data[255:40], lost_count, result_data[31:0]};
        end
    end

    // MAC READ
    assign write_count_mac = {write_gray_mac[2], write_gray_mac[2] ^ write_gray_mac[1], ^write_gray_mac};
    assign read_count_next = read_count + 3'd1;
    assign available = fetch_count != write_count_mac;
    assign transfer = m_axis_tvalid & m_axis_tready;
    assign load = available & (!out_valid | m_axis_tready) & !mac_reset;

    // A MAC reset alone keeps read_count, so the packet in flight is fetched again from beat 0.
    always @(posedge mac_clk) begin
        if (mac_reset) begin
            out_valid <= 1'b0;
            fetch_beat <= 2'd0;
            if (core_reset_in_mac) begin
                read_count <= 3'd0;
                read_gray <= 3'd0;
                fetch_count <= 3'd0;
            end else begin
                fetch_count <= read_count;
            end
        end else begin
            if (transfer & out_last) begin
                read_count <= read_count_next;
                read_gray <= read_count_next ^ {1'b0, read_count_next[2:1]};
            end
            if (load) begin
                out_valid <= 1'b1;
                fetch_beat <= fetch_beat + 2'd1;
                if (fetch_beat == 2'd3) begin
                    fetch_count <= fetch_count + 3'd1;
                end
            end else if (m_axis_tready) begin
                out_valid <= 1'b0;
            end
        end
    end

    // OUTPUT REGISTER
    // The slot words were written at least two mac_clk cycles before available rises, so they are
    // stable when load selects them.
    always @(posedge mac_clk) begin
        if (load) begin
            out_data <= slot[fetch_count[1:0]][64 * fetch_beat +: 64];
        end
    end

    // tlast is a control output, so it is reset with tvalid and never unknown after reset.
    always @(posedge mac_clk) begin
        if (mac_reset) begin
            out_last <= 1'b0;
        end else if (load) begin
            out_last <= fetch_beat == 2'd3;
        end
    end

    // tvalid falls on the edge that raises the synchronized reset, not one cycle later.
    assign m_axis_tvalid = out_valid & !mac_reset;
    assign m_axis_tdata = out_data;
    assign m_axis_tlast = out_last;

endmodule
