`timescale 1ns/1ps

module pfc_viterbi_one_lane_tb;

  // CLOCK AND PORTS
  logic clock = 1'b0;
  always #0.588 clock = ~clock;

  logic         reset;
  logic         scan_en;
  logic         segment_start;
  logic         segment_slot;
  logic         segment_first;
  logic         step_valid;
  logic         step_slot;
  logic         step_end;
  logic         step_last;
  logic [15:0]  step_mask;
  logic [63:0]  word_a;
  logic [63:0]  word_b;
  wire          busy;
  wire  [1:0]   result_valid;
  wire  [103:0] result_bits;

  pfc_viterbi_one_lane dut (
      .core_clk(clock),
      .reset(reset),
      .scan_en(scan_en),
      .segment_start(segment_start),
      .segment_slot(segment_slot),
      .segment_first(segment_first),
      .step_valid(step_valid),
      .step_slot(step_slot),
      .step_end(step_end),
      .step_last(step_last),
      .step_mask(step_mask),
      .word_a(word_a),
      .word_b(word_b),
      .busy(busy),
      .result_valid(result_valid),
      .result_bits(result_bits)
  );

  // BENCH STATE
  // Cycle t runs from core edge t to edge t + 1. Inputs are driven at the falling edge inside it and
  // every check samples at edge t + 1, before that edge's updates.
  int cycle = 0;
  int errors = 0;

  always @(posedge clock) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // CODEWORDS
  // Each slot holds the codeword it is decoding, with its soft values and reference decisions.
  logic [63:0] soft_a [2][52];
  logic [63:0] soft_b [2][52];
  logic [15:0] codeword_mask [2][52];
  logic [63:0] reference_decision [2][52];
  logic [51:0] reference_bits [2];
  bit          message [2][52];
  int          codeword_steps [2];
  int          codeword_id [2] = '{-1, -1};
  int          next_step [2] = '{0, 0};
  int          codewords_made = 0;
  bit          codeword_open [int];
  int          decoded [2] = '{0, 0};
  int          clean_checked = 0;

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

  task automatic reference_decode(input int slot);
    int metric [64];
    int next [64];
    int state;
    int steps = codeword_steps[slot];
    for (int s = 0; s < 64; s++) metric[s] = (s == 0) ? 0 : 32;
    for (int m = 0; m < steps; m++) begin
      int input_a = branch_input(combine(soft_a[slot][m], codeword_mask[slot][m]));
      int input_b = branch_input(combine(soft_b[slot][m], codeword_mask[slot][m]));
      for (int s = 0; s < 64; s++) begin
        int candidate [2];
        for (int k = 0; k < 2; k++) begin
          int predecessor = ((s & 31) << 1) | k;
          bit [1:0] code = encode(predecessor[5:0], s[5]);
          int branch = (code[1] ? 3 - input_a : 3 + input_a) + (code[0] ? 3 - input_b : 3 + input_b);
          candidate[k] = (metric[predecessor] + branch) & 255;
        end
        reference_decision[slot][m][s] = ((candidate[1] - candidate[0]) & 255) >= 128;
        next[s] = reference_decision[slot][m][s] ? candidate[1] : candidate[0];
      end
      metric = next;
    end
    reference_bits[slot] = 52'd0;
    state = 0;
    for (int m = steps - 1; m >= 0; m--) begin
      reference_bits[slot][m] = state[5];
      state = ((state & 31) << 1) | int'(reference_decision[slot][m][state]);
    end
  endtask

  task automatic make_codeword(input int slot, input int steps, input logic [15:0] mask, input int mode,
                               input bit tail);
    bit [5:0] state = 6'd0;
    codeword_steps[slot] = steps;
    for (int m = 0; m < steps; m++) begin
      bit [1:0] code;
      message[slot][m] = (tail && m >= steps - 6) ? 1'b0 : 1'($urandom_range(1, 0));
      code = encode(state, message[slot][m]);
      state = {message[slot][m], state[5:1]};
      codeword_mask[slot][m] = mask;
      for (int s = 0; s < 16; s++) begin
        soft_a[slot][m][4 * s +: 4] = soft_nibble(code[1], mode);
        soft_b[slot][m][4 * s +: 4] = soft_nibble(code[0], mode);
      end
    end
    reference_decode(slot);
    if (mode == 0 && mask != 16'd0 && tail) begin
      for (int m = 0; m < steps; m++)
        if (reference_bits[slot][m] !== message[slot][m]) fail("reference decoder wrong on a clean codeword");
      clean_checked++;
    end
  endtask

  // LANE MODEL
  // A step driven in cycle S is compared in S + 2. The compare of a codeword's last step raises its
  // traceback request in S + 3. The traceback unit takes a request in a cycle in which it is free,
  // slot 0 first, reads rows N - 2 down to 6 of that slot's memory from that cycle on, and pulses the
  // result N - 6 cycles after taking it.
  typedef struct {
    int          cycle;
    int          slot;
    int          row;
    logic [63:0] decisions;
    int          codeword;
  } compare_entry;

  typedef struct {
    int          cycle;
    int          slot;
    int          steps;
    logic [51:0] bits;
    int          codeword;
  } request_entry;

  typedef struct {
    int          cycle;
    int          slot;
    int          row;
  } read_entry;

  compare_entry compares [$];
  request_entry requests [$];
  request_entry results [$];
  read_entry    reads [$];
  bit           request_pending [2] = '{0, 0};
  request_entry pending_request [2];
  bit           trace_running = 1'b0;
  int           trace_end_cycle = 0;
  bit           stage_valid [2] = '{0, 0};       // steps in the sum and branch-metric stages
  logic [51:0]  held_bits [2] = '{52'd0, 52'd0};
  int           result_cycle [2] = '{-1, -1};
  int           owner [2][64];
  int           writes_checked = 0;
  int           reads_checked = 0;
  int           overlap_cycles = 0;
  int           overlap_total = 0;
  int           metric_edges [2] = '{0, 0};
  int           metric_edges_expected [2] = '{0, 0};
  bit           memory_write_due [2] = '{0, 0};

  initial begin
    for (int s = 0; s < 2; s++)
      for (int row = 0; row < 64; row++) owner[s][row] = -1;
  end

  task automatic clear_model();
    compares.delete();
    requests.delete();
    results.delete();
    reads.delete();
    request_pending = '{0, 0};
    trace_running = 1'b0;
    codeword_open.delete();
    held_bits = '{52'd0, 52'd0};
  endtask

  task automatic model_cycle();
    while (requests.size() > 0 && requests[0].cycle == cycle) begin
      request_pending[requests[0].slot] = 1'b1;
      pending_request[requests[0].slot] = requests[0];
      void'(requests.pop_front());
    end
    if (trace_running && cycle > trace_end_cycle) trace_running = 1'b0;
    if (!trace_running && (request_pending[0] || request_pending[1])) begin
      automatic int slot = request_pending[0] ? 0 : 1;
      automatic request_entry request = pending_request[slot];
      request_pending[slot] = 1'b0;
      trace_running = 1'b1;
      trace_end_cycle = cycle + request.steps - 7;
      for (int i = 0; i <= request.steps - 8; i++) reads.push_back('{cycle + i, slot, request.steps - 2 - i});
      request.cycle = cycle + request.steps - 6;
      results.push_back(request);
    end
  endtask

  // SURVIVOR WRITES AND OWNERSHIP
  // A row belongs to its codeword from its write until the codeword's result, a new first segment
  // in the slot or a reset. Any write to a row that an open codeword owns is an overwrite.
  wire [1:0]  memory_write = {dut.u_survivor_memory1.write_enable, dut.u_survivor_memory0.write_enable};
  wire [5:0]  memory_write_row [2] = '{dut.u_survivor_memory0.write_address, dut.u_survivor_memory1.write_address};
  wire [63:0] memory_write_data [2] = '{dut.u_survivor_memory0.write_data, dut.u_survivor_memory1.write_data};
  wire [1:0]  memory_read = {dut.u_survivor_memory1.read_enable, dut.u_survivor_memory0.read_enable};
  wire [5:0]  memory_read_row [2] = '{dut.u_survivor_memory0.read_address, dut.u_survivor_memory1.read_address};

  task automatic check_writes();
    bit expected [2] = '{0, 0};
    compare_entry entry [2];
    while (compares.size() > 0 && compares[0].cycle == cycle) begin
      expected[compares[0].slot] = 1'b1;
      entry[compares[0].slot] = compares[0];
      void'(compares.pop_front());
    end
    memory_write_due = expected;
    for (int s = 0; s < 2; s++) begin
      if (memory_write[s] !== expected[s]) begin
        fail($sformatf("survivor memory %0d write enable %b, a slot %0d compare %0s", s, memory_write[s], s,
                       expected[s] ? "runs" : "does not run"));
      end else if (expected[s]) begin
        writes_checked++;
        if (memory_write_row[s] !== 6'(entry[s].row))
          fail($sformatf("survivor memory %0d written at row %0d, slot %0d step %0d", s, memory_write_row[s], s,
                         entry[s].row));
        if (memory_write_data[s] !== entry[s].decisions)
          fail($sformatf("slot %0d step %0d decisions %h, expected %h", s, entry[s].row, memory_write_data[s],
                         entry[s].decisions));
      end
      if (memory_write[s] === 1'b1) begin
        automatic int row = int'(memory_write_row[s]);
        automatic int previous = owner[s][row];
        if (previous >= 0 && codeword_open.exists(previous))
          fail($sformatf("survivor memory %0d row %0d of open codeword %0d overwritten", s, row, previous));
        owner[s][row] = expected[s] ? entry[s].codeword : -1;
      end
    end
  endtask

  task automatic check_reads();
    bit expected [2] = '{0, 0};
    int row [2];
    while (reads.size() > 0 && reads[0].cycle == cycle) begin
      expected[reads[0].slot] = 1'b1;
      row[reads[0].slot] = reads[0].row;
      void'(reads.pop_front());
    end
    for (int s = 0; s < 2; s++) begin
      if (memory_read[s] !== expected[s]) begin
        fail($sformatf("survivor memory %0d read enable %b, a slot %0d traceback read %0s", s, memory_read[s], s,
                       expected[s] ? "is due" : "is not due"));
      end else if (expected[s]) begin
        reads_checked++;
        if (memory_read_row[s] !== 6'(row[s]))
          fail($sformatf("survivor memory %0d read at row %0d, expected %0d", s, memory_read_row[s], row[s]));
      end
    end
    if (memory_read[0] === 1'b1 && memory_write[1] === 1'b1) overlap_cycles++;
  endtask

  task automatic check_results();
    logic [1:0] expected = 2'b00;
    while (results.size() > 0 && results[0].cycle == cycle) begin
      automatic request_entry entry = results.pop_front();
      expected[entry.slot] = 1'b1;
      held_bits[entry.slot] = entry.bits;
      codeword_open.delete(entry.codeword);
      decoded[entry.slot]++;
    end
    if (result_valid !== expected)
      fail($sformatf("result_valid %b, expected %b", result_valid, expected));
    for (int s = 0; s < 2; s++) begin
      if (result_valid[s] === 1'b1) result_cycle[s] = cycle;
      if (result_bits[52 * s +: 52] !== held_bits[s]) begin
        fail($sformatf("slot %0d result bits %h, expected %h%0s", s, result_bits[52 * s +: 52], held_bits[s],
                       expected[s] ? "" : " (held)"));
        held_bits[s] = result_bits[52 * s +: 52];
      end
    end
  endtask

  // busy stays high from a segment start until the segment's last compare and, for a codeword's
  // last segment, until its result pulse.
  task automatic check_busy();
    bit expected = segment_start | step_valid | stage_valid[0] | stage_valid[1] | request_pending[0] |
                   request_pending[1] | trace_running | (results.size() > 0 && results[0].cycle == cycle);
    if (busy !== expected) fail($sformatf("busy %b, expected %b", busy, expected));
  endtask

  always @(posedge clock) begin
    if (reset) begin
      clear_model();
    end else begin
      model_cycle();
      check_busy();
      check_writes();
      // A first segment loads its slot's metrics in the cycle of an abandoned codeword's last
      // compare too, so the gate opens once for both.
      for (int s = 0; s < 2; s++)
        if ((segment_start && segment_first && segment_slot == 1'(s)) || memory_write_due[s])
          metric_edges_expected[s]++;
      check_reads();
      check_results();
    end
    stage_valid[1] = !reset && stage_valid[0];
    stage_valid[0] = !reset && step_valid;
  end

  // CLOCK GATES
  always @(posedge dut.metric_clock0) if (!reset) metric_edges[0]++;
  always @(posedge dut.metric_clock1) if (!reset) metric_edges[1]++;

  logic idle_before_edge;
  always @(negedge clock) begin
    #0.2;
    idle_before_edge = !busy && !reset && !scan_en;
  end
  always @(posedge dut.lane_clock) if (idle_before_edge) fail("lane clock ran while idle");

  // Pin p is the read (even p) or write clock of survivor memory p / 2. Each rises exactly in the
  // cycles whose enable pin was high at the core edge. The gated edge comes some deltas after the core
  // edge, when that edge's updates may already have moved the enable, so the check uses a copy of the
  // enables held through the high phase, as the gate latch holds them.
  wire  [3:0] macro_clock = {dut.u_survivor_memory1.u_macro.wclk, dut.u_survivor_memory1.u_macro.rclk,
                             dut.u_survivor_memory0.u_macro.wclk, dut.u_survivor_memory0.u_macro.rclk};
  wire  [3:0] macro_enable = {dut.u_survivor_memory1.u_macro.wen_in, dut.u_survivor_memory1.u_macro.ren_in,
                              dut.u_survivor_memory0.u_macro.wen_in, dut.u_survivor_memory0.u_macro.ren_in};
  logic [3:0] enable_held;
  logic       scan_held;
  logic [3:0] enable_at_edge = 4'b0000;
  bit   [3:0] macro_clock_rose = 4'b0000;
  bit         gate_checks_on = 1'b0;
  int         macro_clock_edges [4] = '{default: 0};
  int         macro_enabled_cycles [4] = '{default: 0};
  int         gate_errors = 0;

  function automatic string macro_pin(input int pin);
    return $sformatf("u_survivor_memory%0d.%s", pin / 2, pin % 2 ? "wclk" : "rclk");
  endfunction

  function automatic string enable_pin(input int pin);
    return pin % 2 ? "wen_in" : "ren_in";
  endfunction

  task automatic gate_fail(input string text);
    gate_errors++;
    if (gate_errors <= 10) fail(text);
    else errors++;
  endtask

  always @(clock or macro_enable or scan_en) begin
    if (!clock) begin
      enable_held = macro_enable;
      scan_held = scan_en;
    end
  end

  always @(posedge clock) enable_at_edge <= enable_held;

  for (genvar pin = 0; pin < 4; pin++) begin : macro_clock_check
    always @(posedge macro_clock[pin]) begin
      macro_clock_rose[pin] = 1'b1;
      if (gate_checks_on) begin
        macro_clock_edges[pin]++;
        if (enable_held[pin] !== 1'b1 && scan_held !== 1'b1)
          gate_fail($sformatf("macro clock %s rose with %s low", macro_pin(pin), enable_pin(pin)));
      end
    end
  end

  always @(negedge clock) begin
    for (int pin = 0; pin < 4; pin++) begin
      if (gate_checks_on && enable_at_edge[pin] === 1'b1) begin
        macro_enabled_cycles[pin]++;
        if (!macro_clock_rose[pin])
          gate_fail($sformatf("macro clock %s did not rise with %s high", macro_pin(pin), enable_pin(pin)));
      end
    end
    macro_clock_rose = 4'b0000;
    gate_checks_on = cycle >= 2;
  end

  // STIMULUS
  // Inputs that no valid qualifies carry random values.
  task automatic idle_inputs();
    segment_start = 1'b0;
    segment_slot = 1'($urandom_range(1, 0));
    segment_first = 1'($urandom_range(1, 0));
    step_valid = 1'b0;
    step_slot = 1'($urandom_range(1, 0));
    step_end = 1'($urandom_range(1, 0));
    step_last = 1'($urandom_range(1, 0));
    step_mask = 16'($urandom);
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

  task automatic wait_results();
    int limit = cycle + 400;
    while ((requests.size() > 0 || results.size() > 0 || request_pending[0] || request_pending[1] ||
            trace_running) && cycle < limit)
      wait_idle(1);
    if (cycle >= limit) fail("results still due after 400 cycles");
  endtask

  task automatic pulse_reset(input int cycles);
    idle_inputs();
    reset = 1'b1;
    wait_idle(cycles);
    reset = 1'b0;
    wait_idle(1);
    if (busy !== 1'b0 || result_valid !== 2'b00 || result_bits !== 104'd0)
      fail($sformatf("after reset busy %b result_valid %b result_bits %h", busy, result_valid, result_bits));
  endtask

  // Segments of one read feed: each starts a cycle before its first step, and a second segment's
  // start comes with the last step of the first, so its steps follow with no gap. A reset at cycle
  // offset reset_at (counted from the first start) ends the feed there.
  task automatic run_feed(input int count, input int slots [2], input bit firsts [2], input bit lasts [2],
                          input int steps [2], input int reset_at = -1);
    int start [2];
    int total;
    start[0] = 0;
    start[1] = steps[0];
    total = (count == 2) ? steps[0] + steps[1] + 1 : steps[0] + 1;
    for (int offset = 0; offset < total; offset++) begin
      if (offset == reset_at) begin
        pulse_reset($urandom_range(3, 1));
        return;
      end
      idle_inputs();
      for (int k = 0; k < count; k++) begin
        automatic int slot = slots[k];
        if (offset == start[k]) begin
          segment_start = 1'b1;
          segment_slot = 1'(slot);
          segment_first = firsts[k];
          if (firsts[k]) begin
            if (codeword_id[slot] >= 0) codeword_open.delete(codeword_id[slot]);
            codeword_id[slot] = codewords_made++;
            codeword_open[codeword_id[slot]] = 1'b1;
            next_step[slot] = 0;
          end
        end
        if (offset > start[k] && offset <= start[k] + steps[k]) begin
          automatic int m = next_step[slot];
          step_valid = 1'b1;
          step_slot = 1'(slot);
          step_end = (offset == start[k] + steps[k]);
          step_last = lasts[k];
          step_mask = codeword_mask[slot][m];
          word_a = soft_a[slot][m];
          word_b = soft_b[slot][m];
          compares.push_back('{cycle + 2, slot, m, reference_decision[slot][m], codeword_id[slot]});
          if (step_end && lasts[k]) begin
            if (m != codeword_steps[slot] - 1) fail("bench error: codeword length and segments disagree");
            requests.push_back('{cycle + 3, slot, codeword_steps[slot], reference_bits[slot],
                                 codeword_id[slot]});
          end
          next_step[slot] = m + 1;
        end
      end
      next_cycle();
    end
    if (reset_at >= total) begin
      wait_idle(reset_at - total);
      pulse_reset($urandom_range(3, 1));
    end
  endtask

  task automatic run_one(input int slot, input bit first, input bit last, input int steps,
                         input int reset_at = -1);
    run_feed(1, '{slot, 0}, '{first, 0}, '{last, 0}, '{steps, 0}, reset_at);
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

  function automatic int pick_mode();
    int choice = $urandom_range(7, 0);
    return (choice < 4) ? 0 : choice - 4;
  endfunction

  // JOBS
  int pair_jobs = 0;
  int single_jobs = 0;
  int abandoned = 0;
  int resets = 0;

  // A codeword alone in its slot, of one or two segments (L-SIG, HT-SIG, VHT-SIG-A, HE-SIG-A).
  task automatic single_job(input int slot, input int parts, input int part_steps, input bit abandon);
    make_codeword(slot, parts * part_steps, pick_mask($urandom_range(7, 0)), pick_mode(),
                  1'($urandom_range(3, 0) != 0));
    for (int part = 0; part < parts; part++) begin
      if (abandon && part == parts - 1) begin
        abandoned++;
        return;
      end
      run_one(slot, part == 0, part == parts - 1, part_steps);
      if (part < parts - 1) wait_idle($urandom_range(30, 0));
    end
    wait_results();
    single_jobs++;
  endtask

  // Both U-SIG subblocks: symbol 4 in slot 0 then slot 1, a gap, then symbol 5 the same way. The
  // slot-0 traceback must overlap every compare of slot 1's symbol-5 segment, and slot 0's result
  // must come first. reset_at, counted from the symbol-5 start, or from the symbol-4 start when
  // reset_symbol4 is set, cuts the job with both codewords open.
  task automatic pair_job(input bit abandon, input int reset_at, input bit reset_symbol4);
    logic [15:0] usable = pick_mask($urandom_range(7, 0));
    int subblock = $urandom_range(3, 1);
    make_codeword(0, 52, usable & 16'h000F, pick_mode(), 1'b1);
    make_codeword(1, 52, usable & (16'h000F << (4 * subblock)), pick_mode(), 1'b1);
    if ($urandom_range(3, 0) == 0) begin
      codeword_mask[0] = codeword_mask[1];
      reference_decode(0);
    end
    run_feed(2, '{0, 1}, '{1, 1}, '{0, 0}, '{26, 26}, reset_symbol4 ? reset_at : -1);
    if (reset_symbol4 && reset_at >= 0) begin
      resets++;
      return;
    end
    wait_idle($urandom_range(1, 0) ? $urandom_range(40, 0) : $urandom_range(400, 100));
    if (abandon) begin
      abandoned++;
      return;
    end
    overlap_cycles = 0;
    result_cycle = '{-1, -1};
    run_feed(2, '{0, 1}, '{0, 0}, '{1, 1}, '{26, 26}, reset_symbol4 ? -1 : reset_at);
    if (reset_at >= 0) begin
      resets++;
      return;
    end
    wait_results();
    if (overlap_cycles != 26)
      fail($sformatf("slot 0 traceback read in %0d of slot 1's 26 compare cycles", overlap_cycles));
    if (!(result_cycle[0] >= 0 && result_cycle[0] < result_cycle[1]))
      fail($sformatf("slot 0 result at cycle %0d, slot 1 at %0d", result_cycle[0], result_cycle[1]));
    overlap_total += overlap_cycles;
    pair_jobs++;
  endtask

  task automatic random_job();
    int choice = $urandom_range(11, 0);
    bit abandon = $urandom_range(9, 0) == 0;
    case (choice)
      0, 1: single_job(0, 1, 24, 1'b0);
      2: single_job(1, 2, 24, abandon);
      3: single_job(0, 2, 24, abandon);
      4: single_job(0, 2, 26, abandon);
      5: single_job($urandom_range(1, 0), $urandom_range(2, 1), $urandom_range(1, 0) ? 26 : 24, 1'b0);
      default: pair_job(abandon, -1, 1'b0);
    endcase
    wait_idle($urandom_range(6, 0));
  endtask

  // RUN
  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset = 1'b1;
    scan_en = 1'b0;
    idle_inputs();
    wait_idle(4);
    reset = 1'b0;
    wait_idle(2);
    metric_edges = '{0, 0};
    metric_edges_expected = '{0, 0};

    for (int i = 0; i < 300; i++) random_job();

    // Resets with two codewords open: during slot 1's symbol-4 steps, in the gap, during slot 1's
    // symbol-5 steps while slot 0 traces back, and during slot 1's traceback. Fresh codewords follow.
    pair_job(1'b0, 40, 1'b1);
    pair_job(1'b0, $urandom_range(27, 53), 1'b1);
    single_job(1, 2, 24, 1'b0);
    pair_job(1'b0, 60, 1'b1);
    pair_job(1'b0, 0, 1'b0);
    pair_job(1'b0, 0, 1'b0);
    pair_job(1'b0, 40, 1'b0);
    pair_job(1'b0, 0, 1'b0);
    pair_job(1'b0, $urandom_range(30, 52), 1'b0);
    single_job(0, 1, 24, 1'b0);
    pair_job(1'b0, 80, 1'b0);
    pair_job(1'b0, 0, 1'b0);
    pair_job(1'b0, -1, 1'b0);
    pair_job(1'b0, 100, 1'b0);
    for (int i = 0; i < 20; i++) random_job();

    for (int s = 0; s < 2; s++)
      if (metric_edges[s] != metric_edges_expected[s])
        fail($sformatf("metric clock %0d ran %0d times, expected %0d", s, metric_edges[s], metric_edges_expected[s]));
    $display("pair jobs %0d, single jobs %0d, abandoned %0d, resets %0d, clean reference checks %0d", pair_jobs,
             single_jobs, abandoned, resets, clean_checked);
    $display("results slot 0 %0d, slot 1 %0d; %0d writes and %0d traceback reads checked; %0d overlap cycles",
             decoded[0], decoded[1], writes_checked, reads_checked, overlap_total);
    for (int pin = 0; pin < 4; pin++)
      $display("macro clock %s: %0d edges, %0d cycles with %s", macro_pin(pin), macro_clock_edges[pin],
               macro_enabled_cycles[pin], enable_pin(pin));
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("BENCH FAIL (watchdog)");
    $fatal(1);
  end

endmodule
