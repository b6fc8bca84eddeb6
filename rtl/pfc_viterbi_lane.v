// Viterbi decoder lane for one signal-field hypothesis, one trellis step per cycle.
module pfc_viterbi_lane (
    input  wire        core_clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        job_start,
    input  wire        job_first,
    input  wire        job_last,
    input  wire [5:0]  job_steps,
    input  wire [15:0] lane_mask,
    input  wire        step_valid,
    input  wire [63:0] word_a,
    input  wire [63:0] word_b,
    output reg         busy,
    output reg         segment_done,
    output reg         result_valid,
    output reg  [51:0] result_bits
);

  // REGISTERS
  reg          stage1_valid;     // sums of a step
  reg  [7:0]   sum_a;
  reg  [7:0]   sum_b;
  reg          stage2_valid;     // branch metrics of a step
  reg  [15:0]  branch_metric;
  reg  [15:0]  half_difference;
  reg  [511:0] path_metric;      // state s at [8s+7:8s]
  reg  [5:0]   row;              // survivor row written, or traced back
  reg  [5:0]   remaining;        // steps of the segment still to pass the compare
  reg          last_segment;
  reg          tracing;
  reg  [50:0]  trace_bits;       // decoded bits, the low six bits are the traceback state

  wire         metric_start = job_start & job_first;
  wire         acs_last = stage2_valid & (remaining == 6'd1);
  wire         trace_start = acs_last & last_segment;
  wire         trace_end = tracing & (row == 6'd6);

  // CLOCK GATES
  wire lane_clock;
  wire metric_clock;
  wire lane_enable = busy | job_start | step_valid | reset;
  wire metric_enable = stage2_valid | metric_start | reset;

  pfc_clock_gate u_lane_clock_gate (
      .clock(core_clk),
      .enable(lane_enable),
      .test_enable(scan_en),
      .gated_clock(lane_clock)
  );

  // The path metrics change only on a compare step or a codeword start, so they get a gate of
  // their own in place of a hold multiplexer on each of the 512 bits.
  pfc_clock_gate u_metric_clock_gate (
      .clock(core_clk),
      .enable(metric_enable),
      .test_enable(scan_en),
      .gated_clock(metric_clock)
  );

  // COMBINING
  wire [7:0] combined_a;
  wire [7:0] combined_b;

  pfc_soft_combiner u_combiner_a (
      .word(word_a),
      .mask(lane_mask),
      .sum(combined_a)
  );

  pfc_soft_combiner u_combiner_b (
      .word(word_b),
      .mask(lane_mask),
      .sum(combined_b)
  );

  always @(posedge lane_clock) begin
    sum_a <= combined_a;
    sum_b <= combined_b;
  end

  // BRANCH METRICS
  wire [15:0] next_branch_metric;
  wire [15:0] next_half_difference;

  pfc_branch_metric u_branch_metric (
      .sum_a(sum_a),
      .sum_b(sum_b),
      .branch_metric(next_branch_metric),
      .half_difference(next_half_difference)
  );

  always @(posedge lane_clock) begin
    branch_metric <= next_branch_metric;
    half_difference <= next_half_difference;
  end

  always @(posedge lane_clock) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= step_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // ADD-COMPARE-SELECT
  wire [511:0] next_metric;
  wire [63:0]  decision;

  genvar pair;
  generate
    for (pair = 0; pair < 32; pair = pair + 1) begin : butterfly
      // Coded pair {A, B} on the branch from state 2j with input 0.
      localparam [5:0] EVEN = 2 * pair;
      localparam CODE_A = EVEN[4] ^ EVEN[3] ^ EVEN[1] ^ EVEN[0];
      localparam CODE_B = EVEN[5] ^ EVEN[4] ^ EVEN[3] ^ EVEN[0];
      localparam CODE = 2 * CODE_A + CODE_B;

      pfc_acs_butterfly u_acs (
          .metric_even(path_metric[16 * pair + 7 -: 8]),
          .metric_odd(path_metric[16 * pair + 15 -: 8]),
          .branch_same(branch_metric[4 * CODE + 3 -: 4]),
          .branch_other(branch_metric[4 * (3 - CODE) + 3 -: 4]),
          .half_difference(half_difference[4 * CODE + 3 -: 4]),
          .metric_low(next_metric[8 * pair + 7 -: 8]),
          .metric_high(next_metric[8 * (pair + 32) + 7 -: 8]),
          .decision_low(decision[pair]),
          .decision_high(decision[pair + 32])
      );
    end
  endgenerate

  always @(posedge metric_clock) begin
    if (metric_start | reset) begin
      path_metric <= {{63{8'd32}}, 8'd0};
    end else begin
      path_metric <= next_metric;
    end
  end

  // SEGMENT CONTROL
  always @(posedge lane_clock) begin
    if (reset) begin
      remaining <= 6'd0;
      last_segment <= 1'b0;
    end else if (job_start) begin
      remaining <= job_steps;
      last_segment <= job_last;
    end else if (stage2_valid) begin
      remaining <= remaining - 6'd1;
    end
  end

  always @(posedge lane_clock) begin
    if (reset) begin
      row <= 6'd0;
    end else if (metric_start) begin
      row <= 6'd0;
    end else if (trace_start | tracing) begin
      row <= row - 6'd1;
    end else if (stage2_valid) begin
      row <= row + 6'd1;
    end
  end

  // SURVIVOR MEMORY
  // The traceback's last step uses no survivor word, so its read is held off.
  wire [63:0] survivor_word;
  wire        reading = (trace_start | tracing) & ~trace_end;

  pfc_regfile_64x64 u_survivor_memory (
      .clock(lane_clock),
      .test_enable(scan_en),
      .read_enable(reading),
      .read_address(row - 6'd1),
      .read_data(survivor_word),
      .write_enable(stage2_valid),
      .write_address(row),
      .write_data(decision)
  );

  // TRACEBACK
  // Rows 5 to 0 only lead back to the start state, whose bits are not output, so the traceback
  // stops after row 6 and the last step's row comes straight from the compare of state 0.
  // The shift register runs on every lane clock and is loaded whole when a traceback starts.
  wire        traced_decision = survivor_word[trace_bits[5:0]];
  wire [51:0] next_trace_bits = {trace_bits, traced_decision};

  always @(posedge lane_clock) begin
    if (trace_start) begin
      trace_bits <= {50'd0, decision[0]};
    end else begin
      trace_bits <= next_trace_bits[50:0];
    end
  end

  always @(posedge lane_clock) begin
    if (reset) begin
      tracing <= 1'b0;
    end else if (job_start) begin
      tracing <= 1'b0;
    end else if (trace_start) begin
      tracing <= 1'b1;
    end else if (trace_end) begin
      tracing <= 1'b0;
    end
  end

  // RESULTS
  always @(posedge lane_clock) begin
    if (reset) begin
      result_bits <= 52'd0;
    end else if (trace_end) begin
      result_bits <= next_trace_bits;
    end
  end

  always @(posedge lane_clock) begin
    if (reset) begin
      segment_done <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      segment_done <= acs_last & ~last_segment;
      result_valid <= trace_end;
    end
  end

  always @(posedge lane_clock) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (job_start) begin
      busy <= 1'b1;
    end else if (segment_done | result_valid) begin
      busy <= 1'b0;
    end
  end

endmodule
