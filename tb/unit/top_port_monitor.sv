`timescale 1ns/1ps

module top_port_monitor (
    input wire        core_clk,
    input wire        mac_clk,
    input wire        core_rst_n,
    input wire        mac_rst_n,
    input wire        fft0_valid,
    input wire [11:0] fft0_i,
    input wire [11:0] fft0_q,
    input wire [12:0] fft0_index,
    input wire        fft1_valid,
    input wire [11:0] fft1_i,
    input wire [11:0] fft1_q,
    input wire [12:0] fft1_index,
    input wire        fft2_valid,
    input wire [11:0] fft2_i,
    input wire [11:0] fft2_q,
    input wire [12:0] fft2_index,
    input wire        fft3_valid,
    input wire [11:0] fft3_i,
    input wire [11:0] fft3_q,
    input wire [12:0] fft3_index,
    input wire        fft4_valid,
    input wire [11:0] fft4_i,
    input wire [11:0] fft4_q,
    input wire [12:0] fft4_index,
    input wire        fft5_valid,
    input wire [11:0] fft5_i,
    input wire [11:0] fft5_q,
    input wire [12:0] fft5_index,
    input wire        fft6_valid,
    input wire [11:0] fft6_i,
    input wire [11:0] fft6_q,
    input wire [12:0] fft6_index,
    input wire        fft7_valid,
    input wire [11:0] fft7_i,
    input wire [11:0] fft7_q,
    input wire [12:0] fft7_index,
    input wire [63:0] s_axis_tdata,
    input wire        s_axis_tvalid,
    input wire        s_axis_tlast,
    input wire        m_axis_tready,
    input wire        scan_en,
    input wire [10:0] scan_in,
    input wire        s_axis_tready,
    input wire [63:0] m_axis_tdata,
    input wire        m_axis_tvalid,
    input wire        m_axis_tlast,
    input wire [10:0] scan_out,
    input wire        lane0_read_enable,
    input wire        lane0_read_clock,
    input wire        lane0_result_valid,
    input wire        lane1_read_enable,
    input wire        lane1_read_clock,
    input wire        lane1_result_valid
);

  int     file = 0;
  longint core_edges = 0;
  longint mac_edges = 0;
  longint lines = 0;
  longint packets = 0;
  longint reads [2] = '{0, 0};
  longint read_clock_edges [2] = '{0, 0};
  longint results [2] = '{0, 0};
  longint packet_reads [2] = '{0, 0};
  longint packet_read_clock_edges [2] = '{0, 0};
  longint packet_results [2] = '{0, 0};
  string  last = "";

  // OPEN
  initial begin
    string folder;
    if ($value$plusargs("port_dump=%s", folder)) begin
      file = $fopen({folder, "/top.txt"}, "w");
      if (file == 0) $fatal(1, "top_port_monitor: cannot write to %s", folder);
      $fwrite(file, "# ports core_rst_n mac_rst_n");
      for (int antenna = 0; antenna < 8; antenna++)
        $fwrite(file, " fft%0d_valid fft%0d_i fft%0d_q fft%0d_index", antenna, antenna, antenna, antenna);
      $fdisplay(file, " s_axis_tdata s_axis_tvalid s_axis_tlast m_axis_tready scan_en scan_in",
                " | s_axis_tready m_axis_tdata m_axis_tvalid m_axis_tlast scan_out");
    end
  end

  // SAMPLES
  // Every edge of either clock samples every port, and a line is written only when a port changes,
  // headed by the edge counts of both clocks. The ports are read in the edge's own active region, so
  // a register shows the value that the edge samples.
  task automatic sample();
    string line;
    if (file == 0) return;
    line = {$sformatf("%b %b", core_rst_n, mac_rst_n),
            $sformatf(" %b %h %h %h", fft0_valid, fft0_i, fft0_q, fft0_index),
            $sformatf(" %b %h %h %h", fft1_valid, fft1_i, fft1_q, fft1_index),
            $sformatf(" %b %h %h %h", fft2_valid, fft2_i, fft2_q, fft2_index),
            $sformatf(" %b %h %h %h", fft3_valid, fft3_i, fft3_q, fft3_index),
            $sformatf(" %b %h %h %h", fft4_valid, fft4_i, fft4_q, fft4_index),
            $sformatf(" %b %h %h %h", fft5_valid, fft5_i, fft5_q, fft5_index),
            $sformatf(" %b %h %h %h", fft6_valid, fft6_i, fft6_q, fft6_index),
            $sformatf(" %b %h %h %h", fft7_valid, fft7_i, fft7_q, fft7_index),
            $sformatf(" %h %b %b %b %b %h", s_axis_tdata, s_axis_tvalid, s_axis_tlast, m_axis_tready, scan_en, scan_in),
            $sformatf(" | %b %h %b %b %h", s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast, scan_out)};
    if (line != last) begin
      $fdisplay(file, "%0d %0d %s", core_edges, mac_edges, line);
      lines++;
      last = line;
    end
  endtask

  always @(posedge core_clk) begin
    core_edges++;
    if (lane0_read_enable === 1'b1) packet_reads[0]++;
    if (lane1_read_enable === 1'b1) packet_reads[1]++;
    if (lane0_result_valid === 1'b1) packet_results[0]++;
    if (lane1_result_valid === 1'b1) packet_results[1]++;
    sample();
  end

  // Only rises from 0 to 1 count, since the gates' outputs move through X until the lanes' reset.
  logic [1:0] last_read_clock = 2'b00;
  always @(lane0_read_clock or lane1_read_clock) begin
    if (lane0_read_clock === 1'b1 && last_read_clock[0] === 1'b0) packet_read_clock_edges[0]++;
    if (lane1_read_clock === 1'b1 && last_read_clock[1] === 1'b0) packet_read_clock_edges[1]++;
    last_read_clock = {lane1_read_clock, lane0_read_clock};
  end

  // SURVIVOR READS PER PACKET
  // The reads and tracebacks of both lanes since the last result packet go to the packet that leaves
  // next.
  task automatic count(input string what);
    $fwrite(file, "# %s: lane0 reads %0d, read clock edges %0d, tracebacks %0d; ", what, packet_reads[0],
            packet_read_clock_edges[0], packet_results[0]);
    $fdisplay(file, "lane1 reads %0d, read clock edges %0d, tracebacks %0d", packet_reads[1],
              packet_read_clock_edges[1], packet_results[1]);
    for (int lane = 0; lane < 2; lane++) begin
      reads[lane] += packet_reads[lane];
      read_clock_edges[lane] += packet_read_clock_edges[lane];
      results[lane] += packet_results[lane];
      packet_reads[lane] = 0;
      packet_read_clock_edges[lane] = 0;
      packet_results[lane] = 0;
    end
  endtask

  always @(posedge mac_clk) begin
    mac_edges++;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1) begin
      packets++;
      if (file != 0) count($sformatf("packet %0d at core edge %0d", packets, core_edges));
    end
    sample();
  end

  final begin
    if (file != 0) begin
      count("after the last packet");
      $fwrite(file, "# packets %0d, survivor reads %0d and %0d, ", packets, reads[0], reads[1]);
      $fdisplay(file, "read clock edges %0d and %0d, tracebacks %0d and %0d", read_clock_edges[0], read_clock_edges[1],
                results[0], results[1]);
      $fdisplay(file, "# end %0d core edges, %0d mac edges, %0d lines", core_edges, mac_edges, lines);
      $fclose(file);
    end
  end

endmodule

bind yass_pfc top_port_monitor top_monitor (
    .core_clk(core_clk),
    .mac_clk(mac_clk),
    .core_rst_n(core_rst_n),
    .mac_rst_n(mac_rst_n),
    .fft0_valid(fft0_valid),
    .fft0_i(fft0_i),
    .fft0_q(fft0_q),
    .fft0_index(fft0_index),
    .fft1_valid(fft1_valid),
    .fft1_i(fft1_i),
    .fft1_q(fft1_q),
    .fft1_index(fft1_index),
    .fft2_valid(fft2_valid),
    .fft2_i(fft2_i),
    .fft2_q(fft2_q),
    .fft2_index(fft2_index),
    .fft3_valid(fft3_valid),
    .fft3_i(fft3_i),
    .fft3_q(fft3_q),
    .fft3_index(fft3_index),
    .fft4_valid(fft4_valid),
    .fft4_i(fft4_i),
    .fft4_q(fft4_q),
    .fft4_index(fft4_index),
    .fft5_valid(fft5_valid),
    .fft5_i(fft5_i),
    .fft5_q(fft5_q),
    .fft5_index(fft5_index),
    .fft6_valid(fft6_valid),
    .fft6_i(fft6_i),
    .fft6_q(fft6_q),
    .fft6_index(fft6_index),
    .fft7_valid(fft7_valid),
    .fft7_i(fft7_i),
    .fft7_q(fft7_q),
    .fft7_index(fft7_index),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .scan_out(scan_out),
    .lane0_read_enable(u_decoder.two_lanes.u_lane0.u_survivor_memory.u_macro.ren_in),
    .lane0_read_clock(u_decoder.two_lanes.u_lane0.u_survivor_memory.u_macro.rclk),
    .lane0_result_valid(u_decoder.two_lanes.u_lane0.result_valid),
    .lane1_read_enable(u_decoder.two_lanes.u_lane1.u_survivor_memory.u_macro.ren_in),
    .lane1_read_clock(u_decoder.two_lanes.u_lane1.u_survivor_memory.u_macro.rclk),
    .lane1_result_valid(u_decoder.two_lanes.u_lane1.result_valid)
);
