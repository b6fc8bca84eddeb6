`timescale 1ns/1ps

module pfc_viterbi_lane_tb;

  // CLOCK AND PORTS
  logic clock = 1'b0;
  always #0.588 clock = ~clock;

  logic        reset;
  logic        scan_en;
  logic        job_start;
  logic        job_first;
  logic        job_last;
  logic [5:0]  job_steps;
  logic [15:0] lane_mask;
  logic        step_valid;
  logic [63:0] word_a;
  logic [63:0] word_b;
  wire         busy;
  wire         segment_done;
  wire         result_valid;
  wire  [51:0] result_bits;

  pfc_viterbi_lane dut (
      .core_clk(clock),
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
      .result_bits(result_bits)
  );

  // BENCH STATE
  int          cycle = 0;
  int          errors = 0;
  int          expected_done_cycle = -1;
  int          expected_result_cycle = -1;
  logic [51:0] expected_bits;
  logic [51:0] held_bits = 52'd0;
  int          codewords = 0;
  int          segments = 0;
  int          steps_total = 0;
  int          lane_edges = 0;
  int          metric_edges = 0;
  int          metric_edges_expected = 0;
  int          clean_checked = 0;

  logic [63:0] soft_a [0:51];
  logic [63:0] soft_b [0:51];
  bit          message [0:51];

  always @(posedge clock) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // ENCODER AND SOFT VALUES
  function automatic bit [1:0] encode(input bit [5:0] state, input bit x);
    bit a;
    bit b;
    a = x ^ state[4] ^ state[3] ^ state[1] ^ state[0];
    b = x ^ state[5] ^ state[4] ^ state[3] ^ state[0];
    return {a, b};
  endfunction

  function automatic logic [3:0] soft_nibble(input bit coded, input int mode);
    int value;
    int amplitude;
    case (mode)
      0: begin
        amplitude = $urandom_range(7, 3);
        value = (coded ? amplitude : -amplitude) + $urandom_range(2, 0) - 1;
      end
      1: begin
        amplitude = $urandom_range(4, 1);
        value = (coded ? amplitude : -amplitude) + $urandom_range(12, 0) - 6;
      end
      2: value = $urandom_range(15, 0) - 8;
      default: value = $urandom_range(2, 0) - 1;
    endcase
    if (mode != 2) begin
      if (value > 7) value = 7;
      if (value < -7) value = -7;
    end
    return value[3:0];
  endfunction

  // REFERENCE DECODER
  function automatic int combine(input logic [63:0] word, input logic [15:0] mask);
    int sum = 0;
    for (int s = 0; s < 16; s++) begin
      if (mask[s]) sum += int'($signed(word[4 * s +: 4]));
    end
    return sum;
  endfunction

  function automatic int branch_input(input int sum);
    int magnitude = (sum < 0) ? -sum : sum;
    int level = magnitude >> 1;
    if (level > 3) level = 3;
    return (sum < 0) ? -level : level;
  endfunction

  function automatic logic [51:0] reference_decode(input int steps, input logic [15:0] mask);
    int metric [0:63];
    int next [0:63];
    bit decision [0:51][0:63];
    int state;
    logic [51:0] bits = 52'd0;
    for (int s = 0; s < 64; s++) metric[s] = (s == 0) ? 0 : 32;
    for (int m = 0; m < steps; m++) begin
      int input_a = branch_input(combine(soft_a[m], mask));
      int input_b = branch_input(combine(soft_b[m], mask));
      for (int s = 0; s < 64; s++) begin
        int candidate [0:1];
        for (int k = 0; k < 2; k++) begin
          int predecessor = ((s & 31) << 1) | k;
          bit [1:0] code = encode(predecessor[5:0], s[5]);
          int branch = (code[1] ? 3 - input_a : 3 + input_a) + (code[0] ? 3 - input_b : 3 + input_b);
          candidate[k] = (metric[predecessor] + branch) & 255;
        end
        decision[m][s] = ((candidate[1] - candidate[0]) & 255) >= 128;
        next[s] = decision[m][s] ? candidate[1] : candidate[0];
      end
      metric = next;
    end
    state = 0;
    for (int m = steps - 1; m >= 0; m--) begin
      bits[m] = state[5];
      state = ((state & 31) << 1) | int'(decision[m][state]);
    end
    return bits;
  endfunction

  // MONITORS
  always @(posedge dut.lane_clock) lane_edges++;
  always @(posedge dut.metric_clock) if (!reset) metric_edges++;

  always @(negedge clock) begin
    if (!reset) begin
      if (segment_done !== (cycle == expected_done_cycle)) begin
        fail($sformatf("segment_done %b, expected at cycle %0d", segment_done, expected_done_cycle));
      end
      if (result_valid !== (cycle == expected_result_cycle)) begin
        fail($sformatf("result_valid %b, expected at cycle %0d", result_valid, expected_result_cycle));
      end
      if (result_valid) begin
        if (result_bits !== expected_bits) begin
          fail($sformatf("result_bits %h, expected %h", result_bits, expected_bits));
        end
        held_bits = result_bits;
      end else if (result_bits !== held_bits) begin
        fail($sformatf("result_bits changed to %h without result_valid", result_bits));
      end
    end
  end

  // Gated edges are checked against the enable terms the lane is specified with.
  logic idle_before_edge;
  always @(negedge clock) begin
    #0.2;
    idle_before_edge = !busy && !job_start && !step_valid && !reset && !scan_en;
  end
  always @(posedge dut.lane_clock) if (idle_before_edge) fail("lane clock ran while idle");

  // SURVIVOR MEMORY CLOCKS
  // Pin 0 is the read clock and pin 1 the write clock. Each rises exactly in the cycles whose
  // enable pin was high at the core edge. Both are gated twice and rise some deltas after the core
  // edge, when that edge's updates may already have moved the enables, so the check uses a copy of
  // the enables held through the high phase, as the gate latch holds them.
  wire  [1:0] survivor_clock = {dut.u_survivor_memory.u_macro.wclk, dut.u_survivor_memory.u_macro.rclk};
  wire  [1:0] survivor_enable = {dut.u_survivor_memory.u_macro.wen_in, dut.u_survivor_memory.u_macro.ren_in};
  string      survivor_pin [2] = '{"rclk", "wclk"};
  string      survivor_enable_pin [2] = '{"ren_in", "wen_in"};
  logic [1:0] enable_held;
  logic       scan_held;
  logic [1:0] enable_at_edge = 2'b00;
  bit   [1:0] survivor_clock_rose = 2'b00;
  bit         gate_checks_on = 1'b0;
  int         survivor_clock_edges [2] = '{0, 0};
  int         survivor_enabled_cycles [2] = '{0, 0};
  int         gate_errors = 0;

  task automatic gate_fail(input string text);
    gate_errors++;
    if (gate_errors <= 10) fail(text);
    else errors++;
  endtask

  always @(clock or survivor_enable or scan_en) begin
    if (!clock) begin
      enable_held = survivor_enable;
      scan_held = scan_en;
    end
  end

  always @(posedge clock) enable_at_edge <= enable_held;

  for (genvar pin = 0; pin < 2; pin++) begin : survivor_clock_check
    always @(posedge survivor_clock[pin]) begin
      survivor_clock_rose[pin] = 1'b1;
      if (gate_checks_on) begin
        survivor_clock_edges[pin]++;
        if (enable_held[pin] !== 1'b1 && scan_held !== 1'b1)
          gate_fail($sformatf("macro clock u_survivor_memory.%s rose with %s low", survivor_pin[pin],
                              survivor_enable_pin[pin]));
      end
    end
  end

  always @(negedge clock) begin
    for (int pin = 0; pin < 2; pin++) begin
      if (gate_checks_on && enable_at_edge[pin] === 1'b1) begin
        survivor_enabled_cycles[pin]++;
        if (!survivor_clock_rose[pin])
          gate_fail($sformatf("macro clock u_survivor_memory.%s did not rise with %s high",
                              survivor_pin[pin], survivor_enable_pin[pin]));
      end
    end
    check_read_end();
    survivor_clock_rose = 2'b00;
    gate_checks_on = cycle >= 2;
  end

  // TRACEBACK END
  // The edge that raises result_valid ends the traceback's last step, whose word no step uses, so
  // the survivor memory must see neither its read enable nor a read clock edge there.
  int trace_ends_checked = 0;
  int trace_end_reads = 0;

  task automatic check_read_end();
    if (gate_checks_on && cycle == expected_result_cycle) begin
      trace_ends_checked++;
      if (enable_at_edge[0] !== 1'b0 || survivor_clock_rose[0]) begin
        trace_end_reads++;
        if (enable_at_edge[0] !== 1'b0)
          gate_fail("survivor memory read in the last traceback step: u_survivor_memory.ren_in high");
        if (survivor_clock_rose[0])
          gate_fail("survivor memory read in the last traceback step: macro clock u_survivor_memory.rclk rose");
      end
    end
  endtask

  // STIMULUS
  task automatic idle_inputs();
    job_start = 1'b0;
    job_first = 1'($urandom_range(1, 0));
    job_last = 1'($urandom_range(1, 0));
    job_steps = 6'($urandom_range(63, 0));
    step_valid = 1'b0;
    word_a = {$urandom, $urandom};
    word_b = {$urandom, $urandom};
  endtask

  task automatic next_cycle();
    @(negedge clock);
  endtask

  task automatic wait_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      idle_inputs();
      next_cycle();
    end
  endtask

  task automatic make_codeword(input int steps, input int mode, input bit tail);
    bit [5:0] state = 6'd0;
    for (int m = 0; m < steps; m++) begin
      bit [1:0] code;
      message[m] = (tail && m >= steps - 6) ? 1'b0 : 1'($urandom_range(1, 0));
      code = encode(state, message[m]);
      state = {message[m], state[5:1]};
      for (int s = 0; s < 16; s++) begin
        soft_a[m][4 * s +: 4] = soft_nibble(code[1], mode);
        soft_b[m][4 * s +: 4] = soft_nibble(code[0], mode);
      end
    end
  endtask

  // One codeword of one or two segments, checked for timing and decoded bits.
  task automatic run_codeword(input int parts, input int part_steps, input logic [15:0] mask,
                              input int mode, input bit tail, input int abort_at);
    int steps = parts * part_steps;
    int last_step_cycle;
    make_codeword(steps, mode, tail);
    for (int part = 0; part < parts; part++) begin
      idle_inputs();
      job_start = 1'b1;
      job_first = (part == 0);
      job_last = (part == parts - 1);
      job_steps = 6'(part_steps);
      lane_mask = mask;
      next_cycle();
      idle_inputs();
      if (busy !== 1'b1) fail("busy low after job_start");
      wait_idle($urandom_range(3, 0));
      for (int m = part * part_steps; m < (part + 1) * part_steps; m++) begin
        idle_inputs();
        step_valid = 1'b1;
        word_a = soft_a[m];
        word_b = soft_b[m];
        last_step_cycle = cycle;
        next_cycle();
      end
      idle_inputs();
      segments++;
      if (part < parts - 1) begin
        expected_done_cycle = last_step_cycle + 3;
      end else begin
        expected_result_cycle = last_step_cycle + steps - 4;
        expected_bits = reference_decode(steps, mask);
      end
      if (abort_at >= 0) begin
        wait_idle(abort_at);
        reset = 1'b1;
        expected_done_cycle = -1;
        expected_result_cycle = -1;
        held_bits = 52'd0;
        wait_idle(3);
        reset = 1'b0;
        if (busy !== 1'b0 || segment_done !== 1'b0 || result_valid !== 1'b0 || result_bits !== 52'd0) begin
          fail("outputs not cleared by reset");
        end
        metric_edges_expected = metric_edges;
        return;
      end
      while (cycle < ((part < parts - 1) ? expected_done_cycle : expected_result_cycle)) begin
        if (busy !== 1'b1) fail("busy low before the end of the segment");
        next_cycle();
      end
      if (busy !== 1'b1) fail("busy low in the cycle of the end pulse");
      next_cycle();
      if (busy !== 1'b0) fail("busy high after the end pulse");
      if (part < parts - 1) begin
        wait_idle($urandom_range(40, 0));
      end
    end
    metric_edges_expected += steps + 1;
    codewords++;
    steps_total += steps;
    if (mode == 0 && mask != 16'd0 && tail) begin
      for (int m = 0; m < steps; m++) begin
        if (expected_bits[m] !== message[m]) fail($sformatf("clean codeword decoded wrong at bit %0d", m));
      end
      clean_checked++;
    end
    lane_mask = 16'($urandom);
    wait_idle($urandom_range(6, 0));
  endtask

  function automatic logic [15:0] pick_mask(input int choice);
    case (choice)
      0: return 16'hFFFF;
      1: return 16'h000F;
      2: return 16'h00F0;
      3: return 16'hF000;
      4: return 16'h0001;
      5: return 16'h0000;
      default: return 16'($urandom);
    endcase
  endfunction

  // RUN
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset = 1'b1;
    scan_en = 1'b0;
    lane_mask = 16'hFFFF;
    wait_idle(4);
    reset = 1'b0;
    wait_idle(2);
    metric_edges_expected = 0;
    metric_edges = 0;

    for (int i = 0; i < 480; i++) begin
      int parts;
      int part_steps;
      parts = $urandom_range(2, 1);
      part_steps = ($urandom_range(1, 0) != 0) ? 26 : 24;
      run_codeword(parts, part_steps, pick_mask($urandom_range(7, 0)), $urandom_range(3, 0), 1'($urandom_range(3, 0) != 0), -1);
    end

    // Reset during a segment and during a traceback, then decode again.
    run_codeword(2, 26, 16'hFFFF, 1, 1'b1, 1);
    run_codeword(1, 24, 16'hFFFF, 1, 1'b1, 10);
    for (int i = 0; i < 20; i++) begin
      run_codeword(2, 26, pick_mask(i % 8), i % 4, 1'b1, -1);
    end

    if (metric_edges != metric_edges_expected) begin
      fail($sformatf("metric clock ran %0d times, expected %0d", metric_edges, metric_edges_expected));
    end
    $display("codewords %0d, segments %0d, steps %0d, clean decodes %0d", codewords, segments, steps_total, clean_checked);
    $display("lane clock edges %0d of %0d cycles", lane_edges, cycle);
    for (int pin = 0; pin < 2; pin++) begin
      $display("macro clock u_survivor_memory.%s: %0d edges, %0d cycles with %s", survivor_pin[pin],
               survivor_clock_edges[pin], survivor_enabled_cycles[pin], survivor_enable_pin[pin]);
    end
    $display("last traceback steps %0d, survivor reads in them %0d", trace_ends_checked, trace_end_reads);
    if (trace_ends_checked == 0) fail("no traceback end was checked");
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
