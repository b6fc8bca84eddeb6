`timescale 1ns/1ps

module lane_port_monitor (
    input wire        core_clk,
    input wire        reset,
    input wire        scan_en,
    input wire        job_start,
    input wire        job_first,
    input wire        job_last,
    input wire [5:0]  job_steps,
    input wire [15:0] lane_mask,
    input wire        step_valid,
    input wire [63:0] word_a,
    input wire [63:0] word_b,
    input wire        busy,
    input wire        segment_done,
    input wire        result_valid,
    input wire [51:0] result_bits,
    input wire        read_enable,
    input wire        read_clock
);

  int     file = 0;
  longint edges = 0;
  longint lines = 0;
  longint reads = 0;
  longint read_clock_edges = 0;
  longint results = 0;
  string  last = "";

  // OPEN
  // The file is named after the lane's instance path, so both lanes of a top write files of their own.
  initial begin
    string folder;
    string scope;
    if ($value$plusargs("port_dump=%s", folder)) begin
      scope = $sformatf("%m");
      file = $fopen({folder, "/", scope.substr(0, scope.len() - 14), ".lane.txt"}, "w");
      if (file == 0) $fatal(1, "lane_port_monitor: cannot write to %s", folder);
      $fdisplay(file, "# ports reset scan_en job_start job_first job_last job_steps lane_mask step_valid word_a word_b",
                " | busy segment_done result_valid result_bits");
    end
  end

  // SAMPLES
  // A line is written only when a port changes. The ports are read in the edge's own active region,
  // so a register shows the value that the edge samples.
  always @(posedge core_clk) begin
    string line;
    edges++;
    if (read_enable === 1'b1) reads++;
    if (result_valid === 1'b1) results++;
    if (file != 0) begin
      line = $sformatf("%b %b %b %b %b %h %h %b %h %h | %b %b %b %h", reset, scan_en, job_start, job_first, job_last,
                       job_steps, lane_mask, step_valid, word_a, word_b, busy, segment_done, result_valid, result_bits);
      if (line != last) begin
        $fdisplay(file, "%0d %s", edges, line);
        lines++;
        last = line;
      end
    end
  end

  // Only rises from 0 to 1 count, since the gate's output moves through X until the lane's reset.
  logic last_read_clock = 1'b0;
  always @(read_clock) begin
    if (read_clock === 1'b1 && last_read_clock === 1'b0) read_clock_edges++;
    last_read_clock = read_clock;
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "# survivor reads %0d, read clock edges %0d, results %0d", reads, read_clock_edges, results);
      $fdisplay(file, "# end %0d core edges, %0d lines", edges, lines);
      $fclose(file);
    end
  end

endmodule

bind pfc_viterbi_lane lane_port_monitor lane_monitor (
    .core_clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .job_start(job_start),
    .job_first(job_first),
    .job_last(job_last),
    .job_steps(job_steps),
    .lane_mask(lane_mask),
    .step_valid(step_valid),
    .word_a(word_a),
    .word_b(word_b),
    .busy(busy),
    .segment_done(segment_done),
    .result_valid(result_valid),
    .result_bits(result_bits),
    .read_enable(u_survivor_memory.u_macro.ren_in),
    .read_clock(u_survivor_memory.u_macro.rclk)
);
