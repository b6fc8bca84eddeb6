// Viterbi lane of the one-lane build, holding two codewords in slots with their own metrics and survivor memories.
module pfc_viterbi_one_lane (
    input  wire         core_clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         segment_start,    // a cycle before the segment's first step
    input  wire         segment_slot,
    input  wire         segment_first,    // first segment of its codeword
    input  wire         step_valid,
    input  wire         step_slot,
    input  wire         step_end,         // last step of its segment
    input  wire         step_last,        // step of the codeword's last segment
    input  wire [15:0]  step_mask,
    input  wire [63:0]  word_a,
    input  wire [63:0]  word_b,
    output wire         busy,
    output reg  [1:0]   result_valid,
    output reg  [103:0] result_bits       // slot s at [52s+51:52s]
);

  // REGISTERS
  reg          stage1_valid;     // sums of a step
  reg          stage1_slot;
  reg          stage1_end;
  reg          stage1_last;
  reg  [7:0]   sum_a;
  reg  [7:0]   sum_b;
  reg          stage2_valid;     // branch metrics of a step
  reg          stage2_slot;
  reg          stage2_end;
  reg          stage2_last;
  reg  [15:0]  branch_metric;
  reg  [15:0]  half_difference;
  reg  [511:0] path_metric0;     // state s at [8s+7:8s]
  reg  [511:0] path_metric1;
  reg  [5:0]   next_row0;        // survivor row of the slot's next step
  reg  [5:0]   next_row1;
  reg  [1:0]   trace_request;
  reg  [1:0]   final_decision;   // decision of state 0 at the codeword's last step
  reg          tracing;
  reg          trace_slot;
  reg  [5:0]   trace_row;        // row whose word arrives in this cycle
  reg  [50:0]  trace_bits;       // decoded bits, the low six bits are the traceback state

  wire [1:0]   metric_start = {2{segment_start & segment_first}} & {segment_slot, ~segment_slot};
  wire [1:0]   compare = {2{stage2_valid}} & {stage2_slot, ~stage2_slot};
  wire         codeword_done = stage2_valid & stage2_end & stage2_last;
  wire         trace_start = ~tracing & |trace_request;
  wire         start_slot = ~trace_request[0];
  wire         trace_end = tracing & (trace_row == 6'd6);

  // CLOCK GATES
  wire lane_clock;
  wire metric_clock0;
  wire metric_clock1;
  wire lane_active = segment_start | step_valid | stage1_valid | stage2_valid | |trace_request | tracing |
                     |result_valid;
  wire lane_enable = lane_active | reset;
  wire metric_enable0 = compare[0] | metric_start[0] | reset;
  wire metric_enable1 = compare[1] | metric_start[1] | reset;

  assign busy = lane_active;

  pfc_clock_gate u_lane_clock_gate (
      .clock(core_clk),
      .enable(lane_enable),
      .test_enable(scan_en),
      .gated_clock(lane_clock)
  );

  pfc_clock_gate u_metric_clock_gate0 (
      .clock(core_clk),
      .enable(metric_enable0),
      .test_enable(scan_en),
      .gated_clock(metric_clock0)
  );

  pfc_clock_gate u_metric_clock_gate1 (
      .clock(core_clk),
      .enable(metric_enable1),
      .test_enable(scan_en),
      .gated_clock(metric_clock1)
  );

  // COMBINING
  wire [7:0] combined_a;
  wire [7:0] combined_b;

  pfc_soft_combiner u_combiner_a (
      .word(word_a),
      .mask(step_mask),
      .sum(combined_a)
  );

  pfc_soft_combiner u_combiner_b (
      .word(word_b),
      .mask(step_mask),
      .sum(combined_b)
  );

  always @(posedge lane_clock) begin
    sum_a <= combined_a;
    sum_b <= combined_b;
    stage1_slot <= step_slot;
    stage1_end <= step_end;
    stage1_last <= step_last;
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
    stage2_slot <= stage1_slot;
    stage2_end <= stage1_end;
    stage2_last <= stage1_last;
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
  wire [511:0] path_metric = stage2_slot ? path_metric1 : path_metric0;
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

  // A segment start loads only its own slot, so the other slot's codeword may still be in the
  // compare stage in that cycle.
  always @(posedge metric_clock0) begin
    if (metric_start[0] | reset) begin
      path_metric0 <= {{63{8'd32}}, 8'd0};
    end else begin
      path_metric0 <= next_metric;
    end
  end

  always @(posedge metric_clock1) begin
    if (metric_start[1] | reset) begin
      path_metric1 <= {{63{8'd32}}, 8'd0};
    end else begin
      path_metric1 <= next_metric;
    end
  end

  // SURVIVOR ROWS
  always @(posedge lane_clock) begin
    if (reset | metric_start[0]) begin
      next_row0 <= 6'd0;
    end else if (compare[0]) begin
      next_row0 <= next_row0 + 6'd1;
    end
  end

  always @(posedge lane_clock) begin
    if (reset | metric_start[1]) begin
      next_row1 <= 6'd0;
    end else if (compare[1]) begin
      next_row1 <= next_row1 + 6'd1;
    end
  end

  // SURVIVOR MEMORIES
  // A traceback starts on the row before the codeword's last one, whose decision of state 0 was
  // kept at the compare.
  wire [5:0]  start_row = (start_slot ? next_row1 : next_row0) - 6'd2;
  wire [5:0]  read_row = trace_start ? start_row : trace_row - 6'd1;
  wire        read_slot = trace_start ? start_slot : trace_slot;
  wire        reading = trace_start | (tracing & ~trace_end);
  wire [63:0] survivor_word0;
  wire [63:0] survivor_word1;

  pfc_regfile_64x64 u_survivor_memory0 (
      .clock(lane_clock),
      .test_enable(scan_en),
      .read_enable(reading & ~read_slot),
      .read_address(read_row),
      .read_data(survivor_word0),
      .write_enable(compare[0]),
      .write_address(next_row0),
      .write_data(decision)
  );

  pfc_regfile_64x64 u_survivor_memory1 (
      .clock(lane_clock),
      .test_enable(scan_en),
      .read_enable(reading & read_slot),
      .read_address(read_row),
      .read_data(survivor_word1),
      .write_enable(compare[1]),
      .write_address(next_row1),
      .write_data(decision)
  );

  // TRACEBACK REQUESTS
  always @(posedge lane_clock) begin
    if (reset) begin
      trace_request <= 2'b00;
    end else begin
      trace_request <= (trace_request & ~({2{trace_start}} & {start_slot, ~start_slot})) |
                       ({2{codeword_done}} & {stage2_slot, ~stage2_slot});
    end
  end

  always @(posedge lane_clock) begin
    if (codeword_done) begin
      final_decision[stage2_slot] <= decision[0];
    end
  end

  // TRACEBACK
  wire [63:0] survivor_word = trace_slot ? survivor_word1 : survivor_word0;
  wire        traced_decision = survivor_word[trace_bits[5:0]];
  wire [51:0] next_trace_bits = {trace_bits, traced_decision};

  always @(posedge lane_clock) begin
    if (reset) begin
      tracing <= 1'b0;
    end else if (trace_start) begin
      tracing <= 1'b1;
    end else if (trace_end) begin
      tracing <= 1'b0;
    end
  end

  always @(posedge lane_clock) begin
    if (trace_start) begin
      trace_slot <= start_slot;
      trace_row <= start_row;
      trace_bits <= {50'd0, final_decision[start_slot]};
    end else if (tracing) begin
      trace_row <= trace_row - 6'd1;
      trace_bits <= next_trace_bits[50:0];
    end
  end

  // RESULTS
  // Each slot's half is written on its own: the reader of the sign-off command's mutation runs
  // dropped slot 1's half of a part-select indexed by the slot.
  always @(posedge lane_clock) begin
    if (reset) begin
      result_bits <= 104'd0;
    end else if (trace_end & ~trace_slot) begin
      result_bits[51:0] <= next_trace_bits;
    end else if (trace_end & trace_slot) begin
      result_bits[103:52] <= next_trace_bits;
    end
  end

  always @(posedge lane_clock) begin
    if (reset) begin
      result_valid <= 2'b00;
    end else begin
      result_valid <= {2{trace_end}} & {trace_slot, ~trace_slot};
    end
  end

endmodule
