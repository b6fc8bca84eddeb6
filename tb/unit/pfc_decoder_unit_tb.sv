`timescale 1ns/1ps

module pfc_decoder_unit_tb #(
    parameter int DECODERS = 2
);

  // CLOCK AND PORTS
  logic core_clk = 1'b0;
  always #0.588 core_clk = ~core_clk;

  logic         reset;
  logic         sym_start;
  logic [2:0]   sym_start_symbol;
  logic         sw_valid;
  logic [2:0]   sw_symbol;
  logic [5:0]   sw_tone;
  logic [3:0]   sw_subchannel;
  logic [3:0]   sw_soft_re;
  logic [3:0]   sw_soft_im;
  logic         sw_imag;
  logic         sym_close;
  logic [2:0]   sym_close_symbol;
  logic         sym_misaligned;
  logic         sym_start_first = 1'b1;   // bursts start at subcarrier 0
  logic         sym_whole = 1'b1;         // and close whole
  logic         sym_qbpsk;
  logic         sym_rep;
  logic [15:0]  punctured;
  logic [15:0]  cfg_channel_mask;
  logic         cfg_usig_second_enable;
  logic [1:0]   cfg_usig_second_subblock;
  logic [15:0]  cfg_config_tag;
  logic [7:0]   cfg_antenna_enable = 8'hFF;
  wire          write_enable;
  wire  [47:0]  lsig_pattern;
  wire          lsig_pattern_valid;
  wire          ppdu_open;
  wire          busy;
  wire          result_valid;
  wire  [255:0] result_data;
  wire          ppdu_abort;

  pfc_decoder #(
      .DECODERS(DECODERS)
  ) dut (
      .core_clk(core_clk),
      .reset(reset),
      .scan_en(1'b0),
      .sym_start(sym_start),
      .sym_start_symbol(sym_start_symbol),
      .sym_start_first(sym_start_first),
      .sw_valid(sw_valid),
      .sw_symbol(sw_symbol),
      .sw_tone(sw_tone),
      .sw_subchannel(sw_subchannel),
      .sw_soft_re(sw_soft_re),
      .sw_soft_im(sw_soft_im),
      .sw_imag(sw_imag),
      .sym_close(sym_close),
      .sym_close_symbol(sym_close_symbol),
      .sym_misaligned(sym_misaligned),
      .sym_whole(sym_whole),
      .sym_qbpsk(sym_qbpsk),
      .sym_rep(sym_rep),
      .punctured(punctured),
      .cfg_channel_mask(cfg_channel_mask),
      .cfg_usig_second_enable(cfg_usig_second_enable),
      .cfg_usig_second_subblock(cfg_usig_second_subblock),
      .cfg_config_tag(cfg_config_tag),
      .cfg_antenna_enable(cfg_antenna_enable),
      .write_enable(write_enable),
      .lsig_pattern(lsig_pattern),
      .lsig_pattern_valid(lsig_pattern_valid),
      .ppdu_open(ppdu_open),
      .busy(busy),
      .result_valid(result_valid),
      .result_data(result_data),
      .ppdu_abort(ppdu_abort)
  );

  // FORMAT CODES
  localparam int NON_HT = 0;
  localparam int HT_MF = 1;
  localparam int VHT = 2;
  localparam int HE_SU = 3;
  localparam int HE_ER_SU = 4;
  localparam int HE_MU = 5;
  localparam int HE_TB = 6;
  localparam int EHT_MU = 7;
  localparam int EHT_TB = 8;
  localparam int INVALID = 15;

  localparam logic [3:0] RATE_6 = 4'b1011;    // R1..R4 = 1 1 0 1, R1 in bit 0
  localparam logic [3:0] RATE_9 = 4'b1111;

  // BENCH STATE
  int          errors = 0;
  int          checks = 0;
  longint      cycle = 0;
  int          opened = 0;
  logic [3:0]  real_soft [16][52];
  logic [3:0]  imag_soft [16][52];
  logic [255:0] results [$];
  int          aborts = 0;
  longint      last_close_cycle = -10;
  longint      last_lane_result_cycle = -10;
  longint      last_start_cycle = -10;
  bit          last_start_slot = 1'b0;
  int          result_delay_max = 0;
  int          start_count = 0;
  string       jobs [$];
  logic [3:0]  stored_real [3][16][52];      // by real slot n mod 3
  logic [3:0]  stored_imag [2][16][52];      // by imaginary slot n - 3
  int          job_symbol [2];
  bit          job_imag [2];
  bit          job_wide [2];
  int          job_step [2];
  int          job_entry [2];
  int          word_checks = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // LANE VIEW
  // Lane l of the two-lane build, or slot l of the one-lane build: its segment starts, its steps and
  // the words they read. With one lane the job's length and last flag come with the feed's steps.
  logic [1:0]  view_start;
  logic [1:0]  view_first;
  logic [1:0]  view_wide;
  logic [1:0]  view_step;
  logic [1:0]  view_step_end;
  logic [1:0]  view_last;
  logic [63:0] view_word_a [2];
  logic [63:0] view_word_b [2];
  logic [7:0]  macro_clock;
  logic [7:0]  macro_enable;
  string       survivor_name [2];

  generate
    if (DECODERS == 2) begin : two_lane_view
      always_comb begin
        view_start = dut.lane_start;
        view_first = dut.lane_first;
        view_wide = {dut.lane_steps[11:6] == 6'd26, dut.lane_steps[5:0] == 6'd26};
        view_step = dut.lane_step_valid;
        view_step_end = 2'b00;
        view_last = dut.lane_last;
        view_word_a = '{dut.word_a[63:0], dut.word_a[127:64]};
        view_word_b = '{dut.word_b[63:0], dut.word_b[127:64]};
        macro_clock[7:4] = {dut.two_lanes.u_lane1.u_survivor_memory.u_macro.wclk,
                            dut.two_lanes.u_lane1.u_survivor_memory.u_macro.rclk,
                            dut.two_lanes.u_lane0.u_survivor_memory.u_macro.wclk,
                            dut.two_lanes.u_lane0.u_survivor_memory.u_macro.rclk};
        macro_enable[7:4] = {dut.two_lanes.u_lane1.u_survivor_memory.u_macro.wen_in,
                             dut.two_lanes.u_lane1.u_survivor_memory.u_macro.ren_in,
                             dut.two_lanes.u_lane0.u_survivor_memory.u_macro.wen_in,
                             dut.two_lanes.u_lane0.u_survivor_memory.u_macro.ren_in};
      end

      initial survivor_name = '{"two_lanes.u_lane0.u_survivor_memory", "two_lanes.u_lane1.u_survivor_memory"};
    end else begin : one_lane_view
      always_comb begin
        view_start = {2{dut.lane_start[0]}} & {dut.lane_slot, ~dut.lane_slot};
        view_first = {2{dut.lane_first[0]}};
        view_wide = {2{dut.u_scheduler.one_lane.wide}};
        view_step = {2{dut.lane_step_valid[0]}} & {dut.step_slot, ~dut.step_slot};
        view_step_end = view_step & {2{dut.step_end}};
        view_last = {2{dut.step_last}};
        view_word_a = '{dut.word_a[63:0], dut.word_a[63:0]};
        view_word_b = '{dut.word_b[63:0], dut.word_b[63:0]};
        macro_clock[7:4] = {dut.one_lane.u_lane.u_survivor_memory1.u_macro.wclk,
                            dut.one_lane.u_lane.u_survivor_memory1.u_macro.rclk,
                            dut.one_lane.u_lane.u_survivor_memory0.u_macro.wclk,
                            dut.one_lane.u_lane.u_survivor_memory0.u_macro.rclk};
        macro_enable[7:4] = {dut.one_lane.u_lane.u_survivor_memory1.u_macro.wen_in,
                             dut.one_lane.u_lane.u_survivor_memory1.u_macro.ren_in,
                             dut.one_lane.u_lane.u_survivor_memory0.u_macro.wen_in,
                             dut.one_lane.u_lane.u_survivor_memory0.u_macro.ren_in};
      end

      initial survivor_name = '{"one_lane.u_lane.u_survivor_memory0", "one_lane.u_lane.u_survivor_memory1"};
    end
  endgenerate

  always_comb begin
    macro_clock[3:0] = {dut.u_softbit_store.u_bank1.u_macro.wclk, dut.u_softbit_store.u_bank1.u_macro.rclk,
                        dut.u_softbit_store.u_bank0.u_macro.wclk, dut.u_softbit_store.u_bank0.u_macro.rclk};
    macro_enable[3:0] = {dut.u_softbit_store.u_bank1.u_macro.wen_in, dut.u_softbit_store.u_bank1.u_macro.ren_in,
                         dut.u_softbit_store.u_bank0.u_macro.wen_in, dut.u_softbit_store.u_bank0.u_macro.ren_in};
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  // REFERENCE CODING
  function automatic logic [7:0] crc_register(input logic [51:0] bits, input int count);
    logic [7:0] register = 8'hFF;
    for (int index = 0; index < count; index++) begin
      logic feedback = register[7] ^ bits[index];
      register = {register[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return register;
  endfunction

  function automatic logic [23:0] make_lsig(input logic [3:0] rate, input logic [11:0] length,
                                            input bit bad_parity);
    logic [23:0] bits = 24'd0;
    bits[3:0] = rate;
    bits[16:5] = length;
    bits[17] = (^bits[16:0]) ^ bad_parity;
    return bits;
  endfunction

  // 48-bit fields carry CRC-8 over bits 0..33, 52-bit fields CRC-4 over bits 0..41.
  function automatic logic [51:0] make_sig(input logic [41:0] content, input bit wide);
    logic [51:0] bits = 52'd0;
    logic [7:0]  crc;
    if (wide) begin
      bits[41:0] = content;
      crc = ~crc_register(bits, 42);
      for (int index = 0; index < 4; index++) bits[42 + index] = crc[7 - index];
    end else begin
      bits[33:0] = content[33:0];
      crc = ~crc_register(bits, 34);
      for (int index = 0; index < 8; index++) bits[34 + index] = crc[7 - index];
    end
    return bits;
  endfunction

  function automatic logic [103:0] encode(input logic [51:0] bits, input int count);
    logic [103:0] coded = '0;
    logic [5:0]   state = 6'd0;    // d1 in bit 5
    for (int step = 0; step < count; step++) begin
      logic x = bits[step];
      coded[2 * step] = x ^ state[4] ^ state[3] ^ state[1] ^ state[0];
      coded[2 * step + 1] = x ^ state[5] ^ state[4] ^ state[3] ^ state[0];
      state = {x, state[5:1]};
    end
    return coded;
  endfunction

  function automatic int data_tone(input bit wide, input int coded_bit);
    if (wide) return 4 * (coded_bit % 13) + coded_bit / 13;
    return 3 * (coded_bit % 16) + coded_bit / 16 + 2;
  endfunction

  function automatic logic [47:0] lsig_reference_pattern(input logic [23:0] lsig);
    logic [103:0] coded = encode({28'd0, lsig}, 24);
    logic [47:0]  pattern;
    for (int k = 0; k < 48; k++) pattern[data_tone(1'b0, k) - 2] = coded[k];
    return pattern;
  endfunction

  function automatic logic [63:0] beat0(input int format, input bit parity_ok, input bit crc_ok,
                                        input bit rep, input bit qbpsk3, input bit qbpsk4,
                                        input bit qbpsk5, input bit misaligned, input bit usig2_valid,
                                        input bit usig2_crc_ok, input int closing,
                                        input logic [15:0] punctured_mask, input int sequence_number,
                                        input logic [15:0] tag);
    logic [63:0] beat = 64'd0;
    beat[3:0] = format[3:0];
    beat[4] = parity_ok;
    beat[5] = crc_ok;
    beat[6] = rep;
    beat[7] = qbpsk3;
    beat[8] = qbpsk4;
    beat[9] = qbpsk5;
    beat[10] = misaligned;
    beat[11] = usig2_valid;
    beat[12] = usig2_crc_ok;
    beat[15:13] = closing[2:0];
    beat[31:16] = punctured_mask;
    beat[47:40] = sequence_number[7:0];
    beat[63:48] = tag;
    return beat;
  endfunction

  // SOFT VALUES
  function automatic logic [3:0] soft_of(input bit value);
    logic [3:0] magnitude = 4'($urandom_range(3, 7));
    return value ? magnitude : -magnitude;
  endfunction

  task automatic fill_noise();
    for (int s = 0; s < 16; s++) begin
      for (int d = 0; d < 52; d++) begin
        real_soft[s][d] = 4'($urandom_range(0, 14)) - 4'd7;
        imag_soft[s][d] = 4'($urandom_range(0, 14)) - 4'd7;
      end
    end
  endtask

  // Puts coded bits first..first+count-1 on one axis of the subchannels in mask.
  task automatic place(input bit imag, input bit wide, input logic [103:0] coded, input int first,
                       input int count, input logic [15:0] mask);
    for (int k = 0; k < count; k++) begin
      int d = data_tone(wide, k);
      for (int s = 0; s < 16; s++) begin
        if (mask[s]) begin
          if (imag) imag_soft[s][d] = soft_of(coded[first + k]);
          else real_soft[s][d] = soft_of(coded[first + k]);
        end
      end
    end
  endtask

  // STREAM
  task automatic idle(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Symbol 0 starts from a falling edge, so that ppdu_open can be seen in the cycle whose edge opens the
  // PPDU: it must be high there already, so that no configuration is taken on that edge, and with every
  // antenna disabled no PPDU opens.
  task automatic start_symbol(input int n);
    if (n == 0) begin
      @(negedge core_clk);
      sym_start = 1'b1;
      sym_start_symbol = 3'd0;
      #0.1;
      check(ppdu_open == (cfg_antenna_enable != 8'd0),
            $sformatf("ppdu_open %b in the cycle that starts symbol 0 with ANTENNA_ENABLE %02h", ppdu_open,
                      cfg_antenna_enable));
      @(negedge core_clk);
      sym_start = 1'b0;
      @(posedge core_clk);
      if (cfg_antenna_enable != 8'd0) opened++;
    end else begin
      sym_start <= 1'b1;
      sym_start_symbol <= 3'(n);
      @(posedge core_clk);
      sym_start <= 1'b0;
    end
  endtask

  task automatic write_symbol(input int n);
    for (int s = 0; s < 16; s++) begin
      for (int d = 0; d < 52; d++) begin
        if ($urandom_range(0, 7) == 0) begin
          sw_valid <= 1'b0;
          @(posedge core_clk);
        end
        sw_valid <= 1'b1;
        sw_symbol <= 3'(n);
        sw_tone <= 6'(d);
        sw_subchannel <= 4'(s);
        sw_soft_re <= real_soft[s][d];
        sw_soft_im <= imag_soft[s][d];
        sw_imag <= (n == 3 || n == 4) && d >= 2 && d <= 49;
        @(posedge core_clk);
      end
    end
    sw_valid <= 1'b0;
  endtask

  task automatic close_symbol(input int n, input bit misaligned, input bit qbpsk, input bit rep);
    sym_close <= 1'b1;
    sym_close_symbol <= 3'(n);
    sym_misaligned <= misaligned;
    sym_qbpsk <= qbpsk;
    sym_rep <= rep;
    @(posedge core_clk);
    sym_close <= 1'b0;
    sym_misaligned <= 1'b0;
    sym_qbpsk <= 1'b0;
    sym_rep <= 1'b0;
  endtask

  // Symbol 0 to 7 at short spacing. The store sees the same writes whether or not the decoder
  // wants them.
  task automatic send_symbol(input int n, input bit misaligned = 0, input bit qbpsk = 0,
                             input bit rep = 0);
    start_symbol(n);
    idle(3);
    if (n >= 2 && n <= 6) write_symbol(n);
    else idle(40);
    idle(2);
    close_symbol(n, misaligned, qbpsk, rep);
    idle(140);
  endtask

  task automatic send_preamble();
    send_symbol(0);
    send_symbol(1);
  endtask

  // L-SIG on every subchannel of the mask; checks the re-encoded pattern once it is decoded.
  task automatic send_lsig(input logic [23:0] lsig, input logic [15:0] mask);
    fill_noise();
    place(1'b0, 1'b0, encode({28'd0, lsig}, 24), 0, 48, mask);
    send_symbol(2);
    check(lsig_pattern_valid, "L-SIG pattern valid after decoding");
    check(lsig_pattern == lsig_reference_pattern(lsig), "L-SIG pattern");
  endtask

  // RESULTS
  always @(posedge core_clk) begin
    if (!reset) begin
      if (result_valid) begin
        results.push_back(result_data);
        if (last_lane_result_cycle > last_close_cycle &&
            cycle - last_lane_result_cycle > result_delay_max) begin
          result_delay_max = int'(cycle - last_lane_result_cycle);
        end
      end
      if (ppdu_abort) aborts++;
      if (sym_close) last_close_cycle <= cycle;
      if (dut.lane_result_valid != 2'b00) last_lane_result_cycle <= cycle;
      if (view_start != 2'b00) begin
        start_count++;
        // With one lane, slot 1 of a U-SIG job starts with slot 0's last read.
        if (cycle != last_close_cycle + 1 &&
            !(DECODERS == 1 && view_start[1] && cycle == last_start_cycle + 26 && last_start_slot == 0)) begin
          errors++;
          $display("ERROR at cycle %0d: job started %0d cycles after its closure", cycle,
                   cycle - last_close_cycle);
        end
        last_start_cycle <= cycle;
        last_start_slot <= view_start[1];
      end
    end
  end

  // STORE CONTENTS AND LANE WORDS
  // The words that reach a lane must be the soft values last written for its symbol, axis and
  // tone, whatever the Viterbi decoder makes of them.
  function automatic logic [63:0] stored_word(input int symbol, input bit imag, input int tone);
    logic [63:0] word;
    for (int s = 0; s < 16; s++) begin
      word[4 * s +: 4] = imag ? stored_imag[symbol - 3][s][tone] : stored_real[symbol % 3][s][tone];
    end
    return word;
  endfunction

  always @(posedge core_clk) begin
    if (!reset) begin
      if (sw_valid && write_enable) begin
        stored_real[sw_symbol % 3][sw_subchannel][sw_tone] = sw_soft_re;
        if (sw_imag) stored_imag[sw_symbol - 3][sw_subchannel][sw_tone] = sw_soft_im;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (view_start[lane]) begin
          string job;
          job_symbol[lane] = int'(dut.read_symbol[2:0]);
          job_imag[lane] = dut.read_imag[0];
          if (DECODERS == 2) begin
            job_symbol[lane] = int'(dut.read_symbol[3 * lane +: 3]);
            job_imag[lane] = dut.read_imag[lane];
          end
          job_wide[lane] = view_wide[lane];
          job_step[lane] = 0;
          job = $sformatf("lane%0d symbol%0d %s %0d", lane, job_symbol[lane],
                          job_imag[lane] ? "imag" : "real", job_wide[lane] ? 26 : 24);
          if (view_first[lane]) job = {job, " first"};
          if (DECODERS == 2 && view_last[lane]) job = {job, " last"};
          job_entry[lane] = jobs.size();
          jobs.push_back(job);
        end
        if (view_step[lane]) begin
          automatic int step = job_step[lane];
          automatic logic [63:0] expected_a = stored_word(job_symbol[lane], job_imag[lane],
                                                          data_tone(job_wide[lane], 2 * step));
          automatic logic [63:0] expected_b = stored_word(job_symbol[lane], job_imag[lane],
                                                          data_tone(job_wide[lane], 2 * step + 1));
          word_checks++;
          if (view_word_a[lane] !== expected_a || view_word_b[lane] !== expected_b) begin
            errors++;
            $display("ERROR at cycle %0d: lane %0d step %0d words %h %h, expected %h %h", cycle, lane,
                     step, view_word_a[lane], view_word_b[lane], expected_a, expected_b);
          end
          job_step[lane] = step + 1;
        end
        if (view_step_end[lane]) begin
          if (job_step[lane] != (job_wide[lane] ? 26 : 24)) begin
            errors++;
            $display("ERROR at cycle %0d: slot %0d segment ends after %0d steps", cycle, lane, job_step[lane]);
          end
          if (view_last[lane] && job_entry[lane] < jobs.size()) jobs[job_entry[lane]] = {jobs[job_entry[lane]], " last"};
        end
      end
    end
  end

  // SOFT-BIT BANK READS
  // From the cycle in which lane_start shows a job, both banks are read in each of its steps and
  // in no other cycle. The two U-SIG lanes start together and share their reads, and with one lane
  // slot 1's reads follow slot 0's.
  int read_steps_left [2] = '{0, 0};
  int bank_reads = 0;

  always @(posedge core_clk) begin
    if (!reset) begin
      automatic bit job_reading = 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        if (view_start[lane])
          read_steps_left[lane] = view_wide[lane] ? 26 : 24;
        if (read_steps_left[lane] > 0) begin
          job_reading = 1'b1;
          read_steps_left[lane]--;
        end
      end
      if (dut.u_softbit_store.u_bank0.u_macro.ren_in !== job_reading ||
          dut.u_softbit_store.u_bank1.u_macro.ren_in !== job_reading) begin
        errors++;
        if (errors <= 10)
          $display("ERROR at cycle %0d: soft-bit bank reads %b %b, a job step %0s", cycle,
                   dut.u_softbit_store.u_bank0.u_macro.ren_in, dut.u_softbit_store.u_bank1.u_macro.ren_in,
                   job_reading ? "reads" : "does not read");
      end
      bank_reads += int'(dut.u_softbit_store.u_bank0.u_macro.ren_in === 1'b1);
    end
  end

  // MACRO CLOCK GATES
  // Pin p is the read (even p) or write clock of macro p / 2. A macro clock rises exactly in the
  // cycles whose enable pin was high at the core edge. The gated edge comes a delta after
  // core_clk, when that edge's updates may already have moved the enable, so the check uses a copy
  // of the enables held through the high phase, as the gate latch holds them.
  logic [7:0] enable_held;
  logic       scan_held;
  logic [7:0] enable_at_edge = '0;
  bit   [7:0] macro_clock_rose = '0;
  bit         gate_checks_on = 1'b0;
  int         macro_clock_edges [8] = '{default: 0};
  int         macro_enabled_cycles [8] = '{default: 0};
  int         gate_errors = 0;

  function automatic string macro_pin(input int pin);
    string macro_name = (pin < 4) ? $sformatf("u_softbit_store.u_bank%0d", pin / 2) : survivor_name[pin / 2 - 2];
    return $sformatf("%s.%s", macro_name, pin % 2 ? "wclk" : "rclk");
  endfunction

  function automatic string enable_pin(input int pin);
    return pin % 2 ? "wen_in" : "ren_in";
  endfunction

  task automatic gate_error(input string text);
    errors++;
    gate_errors++;
    if (gate_errors <= 10) $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  always @(core_clk or macro_enable or dut.scan_en) begin
    if (!core_clk) begin
      enable_held = macro_enable;
      scan_held = dut.scan_en;
    end
  end

  always @(posedge core_clk) enable_at_edge <= enable_held;

  for (genvar pin = 0; pin < 8; pin++) begin : macro_clock_check
    always @(posedge macro_clock[pin]) begin
      macro_clock_rose[pin] = 1'b1;
      if (gate_checks_on) begin
        macro_clock_edges[pin]++;
        if (enable_held[pin] !== 1'b1 && scan_held !== 1'b1)
          gate_error($sformatf("macro clock %s rose with %s low", macro_pin(pin), enable_pin(pin)));
      end
    end
  end

  always @(negedge core_clk) begin
    for (int pin = 0; pin < 8; pin++) begin
      if (gate_checks_on && enable_at_edge[pin] === 1'b1) begin
        macro_enabled_cycles[pin]++;
        if (!macro_clock_rose[pin])
          gate_error($sformatf("macro clock %s did not rise with %s high", macro_pin(pin),
                               enable_pin(pin)));
      end
    end
    macro_clock_rose = '0;
    gate_checks_on = cycle >= 2;
  end

  task automatic expect_jobs(input string name, input string expected [$]);
    check(jobs == expected, $sformatf("%s: jobs %p, expected %p", name, jobs, expected));
    jobs.delete();
  endtask

  task automatic expect_result(input string name, input logic [63:0] beat_0, input logic [23:0] beat_1,
                               input logic [51:0] beat_2, input logic [51:0] beat_3);
    logic [255:0] expected = {12'd0, beat_3, 12'd0, beat_2, 40'd0, beat_1, beat_0};
    idle(20);
    check(results.size() == 1, $sformatf("%s: %0d results", name, results.size()));
    if (results.size() > 0) begin
      logic [255:0] seen = results.pop_front();
      for (int beat = 0; beat < 4; beat++) begin
        check(seen[64 * beat +: 64] == expected[64 * beat +: 64],
              $sformatf("%s: beat %0d is %h, expected %h", name, beat, seen[64 * beat +: 64],
                        expected[64 * beat +: 64]));
      end
    end
    results.delete();
    check(!ppdu_open && !write_enable, $sformatf("%s: PPDU closed after its result", name));
  endtask

  task automatic expect_no_result(input string name);
    idle(20);
    check(results.size() == 0, $sformatf("%s: %0d unexpected results", name, results.size()));
    results.delete();
  endtask

  // CASES
  localparam logic [15:0] ALL = 16'hFFFF;

  task automatic case_legacy(input string name, input logic [3:0] rate, input bit bad_parity);
    logic [15:0] tag = 16'($urandom);
    logic [23:0] lsig = make_lsig(rate, 12'($urandom), bad_parity);
    cfg_config_tag = tag;
    send_preamble();
    fill_noise();
    place(1'b0, 1'b0, encode({28'd0, lsig}, 24), 0, 48, ALL);
    send_symbol(2);
    send_symbol(3);
    expect_result(name, beat0(bad_parity ? INVALID : NON_HT, !bad_parity, 0, 0, 0, 0, 0, 0, 0, 0, 2,
                              16'd0, opened, tag), lsig, 52'd0, 52'd0);
    expect_jobs(name, '{"lane0 symbol2 real 24 first last"});
  endtask

  // HT-SIG on the imaginary axis of symbols 3 and 4.
  task automatic case_ht(input string name, input bit corrupt);
    logic [15:0]  tag = 16'($urandom);
    logic [23:0]  lsig = make_lsig(RATE_6, 12'($urandom), 0);
    logic [51:0]  sig = make_sig(42'($urandom) << 10 ^ 42'($urandom), 1'b0);
    logic [103:0] coded;
    if (corrupt) sig[3] = ~sig[3];
    coded = encode(sig, 48);
    cfg_config_tag = tag;
    send_preamble();
    send_lsig(lsig, ALL);
    fill_noise();
    place(1'b1, 1'b0, coded, 0, 48, ALL);
    send_symbol(3, 0, 1, 0);
    fill_noise();
    place(1'b1, 1'b0, coded, 48, 48, ALL);
    send_symbol(4, 0, 1, 0);
    send_symbol(5);
    expect_result(name, beat0(corrupt ? NON_HT : HT_MF, 1, !corrupt, 0, 1, 1, 0, 0, 0, 0, 4, 16'd0,
                              opened, tag), lsig, sig, 52'd0);
    expect_jobs(name, '{"lane0 symbol2 real 24 first last", "lane1 symbol3 imag 24 first", "lane1 symbol4 imag 24 last"});
  endtask

  // VHT-SIG-A1 on the real axis of symbol 3, A2 on the imaginary axis of symbol 4.
  task automatic case_vht(input string name, input bit qbpsk4, input logic [15:0] mask,
                          input logic [15:0] punct);
    logic [15:0]  tag = 16'($urandom);
    logic [23:0]  lsig = make_lsig(RATE_6, 12'($urandom), 0);
    logic [51:0]  sig = make_sig(42'($urandom) << 10 ^ 42'($urandom), 1'b0);
    logic [103:0] coded = encode(sig, 48);
    logic [15:0]  usable = mask & ~punct;
    cfg_config_tag = tag;
    cfg_channel_mask = mask;
    send_preamble();
    punctured = punct;
    // Unused subchannels carry the inverted codeword, so a decode that combined them would fail.
    fill_noise();
    place(1'b0, 1'b0, encode({28'd0, lsig}, 24), 0, 48, usable);
    place(1'b0, 1'b0, ~encode({28'd0, lsig}, 24), 0, 48, ~usable);
    send_symbol(2);
    check(lsig_pattern == lsig_reference_pattern(lsig), {name, ": L-SIG pattern"});
    fill_noise();
    place(1'b0, 1'b0, coded, 0, 48, usable);
    place(1'b0, 1'b0, ~coded, 0, 48, ~usable);
    send_symbol(3, 0, 0, 0);
    fill_noise();
    place(1'b1, 1'b0, coded, 48, 48, usable);
    place(1'b1, 1'b0, ~coded, 48, 48, ~usable);
    send_symbol(4, 0, qbpsk4, 0);
    expect_result(name, beat0(qbpsk4 ? VHT : NON_HT, 1, qbpsk4, 0, 0, qbpsk4, 0, 0, 0, 0, 4, punct,
                              opened, tag), lsig, qbpsk4 ? sig : 52'd0, 52'd0);
    if (qbpsk4) expect_jobs(name, '{"lane0 symbol2 real 24 first last", "lane0 symbol3 real 24 first", "lane0 symbol4 imag 24 last"});
    else expect_jobs(name, '{"lane0 symbol2 real 24 first last", "lane0 symbol3 real 24 first"});
    cfg_channel_mask = ALL;
    punctured = 16'd0;
  endtask

  // HE-SIG-A or U-SIG over the real axis of symbols 4 and 5 (6 for HE ER SU, whose symbol 5
  // repeats symbol 4 on the imaginary axis).
  task automatic case_repetition(input string name, input int length_mod3, input logic [41:0] content,
                                 input bit extended, input bit corrupt, input bit second,
                                 input int subblock, input bit second_corrupt, input int format);
    logic [15:0]  tag = 16'($urandom);
    logic [11:0]  length = 12'(3 * $urandom_range(1, 1300) + length_mod3);
    logic [23:0]  lsig = make_lsig(RATE_6, length, 0);
    logic [51:0]  sig = make_sig(content, 1'b1);
    logic [51:0]  sig2 = make_sig(42'($urandom) << 10 ^ 42'($urandom), 1'b1);
    logic [103:0] coded;
    logic [103:0] coded2;
    logic [15:0]  primary_mask = (length_mod3 == 0) ? 16'h000F : ALL;
    logic [15:0]  second_mask = 16'h000F << (4 * subblock);
    bit           crc_ok = !corrupt;
    if (corrupt) sig[5] = ~sig[5];
    if (second_corrupt) sig2[1] = ~sig2[1];
    coded = encode(sig, 52);
    coded2 = encode(sig2, 52);
    cfg_config_tag = tag;
    cfg_usig_second_enable = second;
    cfg_usig_second_subblock = 2'(subblock);
    send_preamble();
    send_lsig(lsig, ALL);
    fill_noise();
    place(1'b0, 1'b0, encode({28'd0, lsig}, 24), 0, 48, ALL);
    send_symbol(3, 0, 0, 1);
    fill_noise();
    place(1'b0, 1'b1, coded, 0, 52, primary_mask);
    if (second) place(1'b0, 1'b1, coded2, 0, 52, second_mask);
    send_symbol(4, 0, 0, 0);
    fill_noise();
    if (extended) begin
      send_symbol(5, 0, 1, 0);
      fill_noise();
      place(1'b0, 1'b1, coded, 52, 52, primary_mask);
      send_symbol(6, 0, 0, 0);
    end else begin
      place(1'b0, 1'b1, coded, 52, 52, primary_mask);
      if (second) place(1'b0, 1'b1, coded2, 52, 52, second_mask);
      send_symbol(5, 0, 0, 0);
    end
    expect_result(name, beat0(crc_ok ? format : NON_HT, 1, crc_ok, 1, 0, 0, extended, 0,
                              second && length_mod3 == 0, second && length_mod3 == 0 && !second_corrupt,
                              extended ? 6 : 5, 16'd0, opened, tag),
                  lsig, sig, (second && length_mod3 == 0) ? sig2 : 52'd0);
    if (second && length_mod3 == 0) begin
      expect_jobs(name, '{"lane0 symbol2 real 24 first last", "lane0 symbol4 real 26 first", "lane1 symbol4 real 26 first",
                          "lane0 symbol5 real 26 last", "lane1 symbol5 real 26 last"});
    end else if (extended) begin
      expect_jobs(name, '{"lane0 symbol2 real 24 first last", "lane0 symbol4 real 26 first", "lane0 symbol6 real 26 last"});
    end else begin
      expect_jobs(name, '{"lane0 symbol2 real 24 first last", "lane0 symbol4 real 26 first", "lane0 symbol5 real 26 last"});
    end
    cfg_usig_second_enable = 1'b0;
  endtask

  // A misaligned burst closes the PPDU at once. Later closures of the same PPDU are ignored.
  task automatic case_misaligned(input string name, input int symbol);
    logic [15:0] tag = 16'($urandom);
    logic [23:0] lsig = make_lsig(RATE_6, 12'd300, 0);
    bit          lsig_done = symbol > 2;
    cfg_config_tag = tag;
    send_symbol(0);
    send_symbol(1, symbol == 1);
    if (symbol > 1) begin
      fill_noise();
      place(1'b0, 1'b0, encode({28'd0, lsig}, 24), 0, 48, ALL);
      send_symbol(2, symbol == 2);
    end
    if (symbol > 2) send_symbol(3, symbol == 3, 0, 0);
    check(!write_enable, {name, ": writes stopped"});
    expect_result(name, beat0(INVALID, lsig_done, 0, 0, 0, 0, 0, 1, 0, 0, symbol, 16'd0, opened, tag),
                  lsig_done ? lsig : 24'd0, 52'd0, 52'd0);
    fill_noise();
    send_symbol(4, 0, 1, 0);
    send_symbol(5, 1, 0, 0);
    expect_no_result({name, " (rest of the PPDU)"});
    if (symbol > 2) expect_jobs(name, '{"lane0 symbol2 real 24 first last"});
    else expect_jobs(name, '{});
  endtask

  // A new symbol 0 aborts the open PPDU, which then gives no result.
  task automatic case_abort(input string name);
    logic [23:0] lsig = make_lsig(RATE_6, 12'd301, 0);
    int          aborts_before = aborts;
    send_preamble();
    send_lsig(lsig, ALL);
    check(ppdu_open, {name, ": PPDU open"});
    send_symbol(0);
    check(aborts == aborts_before + 1, {name, ": one abort"});
    check(!lsig_pattern_valid, {name, ": pattern cleared"});
    expect_no_result(name);
    send_symbol(1);
    fill_noise();
    lsig = make_lsig(RATE_9, 12'd77, 0);
    place(1'b0, 1'b0, encode({28'd0, lsig}, 24), 0, 48, ALL);
    send_symbol(2);
    expect_result({name, " (next PPDU)"}, beat0(NON_HT, 1, 0, 0, 0, 0, 0, 0, 0, 0, 2, 16'd0, opened,
                                                 cfg_config_tag), lsig, 52'd0, 52'd0);
    check(aborts == aborts_before + 1, {name, ": no abort after a result"});
    expect_jobs(name, '{"lane0 symbol2 real 24 first last", "lane0 symbol2 real 24 first last"});
  endtask

  // With every antenna disabled a symbol 0 opens no PPDU and no sequence number is spent, the
  // products of symbols 0 to 2 having been taken before the change; the next PPDU then gets the
  // next number.
  task automatic case_disabled(input string name);
    logic [23:0] lsig = make_lsig(RATE_9, 12'd123, 0);
    string       no_jobs [$];
    cfg_antenna_enable = 8'h00;
    send_preamble();
    check(!ppdu_open && !write_enable, {name, ": no PPDU open"});
    fill_noise();
    place(1'b0, 1'b0, encode({28'd0, lsig}, 24), 0, 48, ALL);
    send_symbol(2);
    expect_no_result(name);
    check(!ppdu_open && !write_enable, {name, ": no PPDU open after symbol 2"});
    expect_jobs(name, no_jobs);
    cfg_antenna_enable = 8'h01;
    case_legacy({name, " (next PPDU)"}, RATE_9, 0);
  endtask

  // MAIN
  initial begin
    reset = 1'b1;
    sym_start = 1'b0;
    sym_start_symbol = 3'd0;
    sw_valid = 1'b0;
    sw_symbol = 3'd0;
    sw_tone = 6'd0;
    sw_subchannel = 4'd0;
    sw_soft_re = 4'd0;
    sw_soft_im = 4'd0;
    sw_imag = 1'b0;
    sym_close = 1'b0;
    sym_close_symbol = 3'd0;
    sym_misaligned = 1'b0;
    sym_qbpsk = 1'b0;
    sym_rep = 1'b0;
    punctured = 16'd0;
    cfg_channel_mask = ALL;
    cfg_usig_second_enable = 1'b0;
    cfg_usig_second_subblock = 2'd1;
    cfg_config_tag = 16'd0;
    idle(8);
    reset <= 1'b0;
    idle(4);
    check(!ppdu_open && !busy && !result_valid && !write_enable, "idle after reset");

    case_legacy("non-HT 6 Mb/s with parity failure", RATE_6, 1);
    case_legacy("non-HT 9 Mb/s", RATE_9, 0);
    case_ht("HT-MF", 0);
    case_ht("HT-MF with CRC failure", 1);
    case_vht("VHT", 1, ALL, 16'd0);
    case_vht("VHT with punctured and masked subchannels", 1, 16'hFF7F, 16'h0104);
    case_vht("VHT path without QBPSK symbol 4", 0, ALL, 16'd0);
    case_repetition("HE SU", 1, 42'h1 | (42'($urandom) << 1), 0, 0, 0, 1, 0, HE_SU);
    case_repetition("HE TB", 1, 42'($urandom) << 1, 0, 0, 0, 1, 0, HE_TB);
    case_repetition("HE MU", 2, 42'($urandom), 0, 0, 0, 1, 0, HE_MU);
    case_repetition("HE ER SU", 1, 42'($urandom), 1, 0, 0, 1, 0, HE_ER_SU);
    case_repetition("HE SU with CRC failure", 1, 42'h1, 0, 1, 0, 1, 0, HE_SU);
    case_repetition("EHT MU", 0, 42'h0000_0000_040 | (42'h1 << 26), 0, 0, 0, 1, 0, EHT_MU);
    case_repetition("EHT TB", 0, 42'h0000_0000_040 | (42'($urandom) << 28), 0, 0, 0, 1, 0, EHT_TB);
    case_repetition("EHT MU with a second U-SIG", 0, 42'h0000_0000_000 | 42'($urandom) << 8, 0, 0, 1, 2, 0,
                    EHT_MU);
    case_repetition("EHT TB with a failing second U-SIG", 0, 42'h0000_0000_040, 0, 0, 1, 3, 1, EHT_TB);
    case_repetition("HE MU with the second U-SIG enabled", 2, 42'($urandom), 0, 0, 1, 1, 0, HE_MU);
    case_misaligned("misaligned symbol 1", 1);
    case_misaligned("misaligned symbol 2", 2);
    case_misaligned("misaligned symbol 3", 3);
    case_abort("abort");
    case_ht("HT-MF after the abort", 0);
    case_disabled("symbols 0 to 2 with every antenna disabled");

    check(result_delay_max <= 3, $sformatf("result %0d cycles after the lane result", result_delay_max));
    $display("FIGURE decoder_result_delay_cycles %0d", result_delay_max);
    $display("%0d jobs started, %0d lane words, %0d reads of each soft-bit bank and %0d other checks",
             start_count, word_checks, bank_reads, checks);
    for (int pin = 0; pin < 8; pin++) begin
      $display("macro clock %s: %0d edges, %0d cycles with %s", macro_pin(pin), macro_clock_edges[pin],
               macro_enabled_cycles[pin], enable_pin(pin));
    end
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
