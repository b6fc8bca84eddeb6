// Decode job scheduler: starts lane segments and steps their soft-bit reads through the interleaver.
module pfc_scheduler #(
    parameter integer DECODERS = 2
) (
    input  wire        core_clk,
    input  wire        reset,
    input  wire        job_valid,
    input  wire [1:0]  job_lanes,
    input  wire [2:0]  job_symbol,
    input  wire        job_imag,
    input  wire        job_wide,        // 52-tone interleaver, 26 steps
    input  wire        job_first,
    input  wire        job_last,
    input  wire [31:0] job_mask,        // lane l at [16l+15:16l]
    output wire [1:0]  lane_start,
    output wire [1:0]  lane_first,
    output wire [1:0]  lane_last,
    output wire [11:0] lane_steps,
    output wire [31:0] lane_mask,
    output wire [1:0]  lane_step_valid,
    output wire        lane_slot,       // one lane: slot of the segment that starts
    output wire        step_slot,       // one lane: flags that travel with each step
    output wire        step_end,
    output wire        step_last,
    output wire [1:0]  read_valid,
    output wire [5:0]  read_symbol,
    output wire [1:0]  read_imag,
    output wire [11:0] read_tone_a,
    output wire [11:0] read_tone_b
);

  // INTERLEAVER TABLES
  // Coded bit k sits on data tone 3 (k mod 16) + k div 16 + 2 with 48 tones, and on
  // 4 (k mod 13) + k div 13 with 52 tones. Entry m holds the tones of bits 2m and 2m+1.
  function [5:0] data_tone(input wide, input integer coded_bit);
    integer tone;
    begin
      if (wide) begin
        tone = 4 * (coded_bit % 13) + coded_bit / 13;
      end else begin
        tone = 3 * (coded_bit % 16) + coded_bit / 16 + 2;
      end
      data_tone = tone[5:0];
    end
  endfunction

  function [32*12-1:0] step_table(input wide);
    integer step;
    begin
      step_table = {32*12{1'b0}};
      for (step = 0; step < 26; step = step + 1) begin
        if (wide || step < 24) begin
          step_table[12 * step +: 12] = {data_tone(wide, 2 * step), data_tone(wide, 2 * step + 1)};
        end
      end
    end
  endfunction

  localparam [32*12-1:0] STEPS_48 = step_table(1'b0);
  localparam [32*12-1:0] STEPS_52 = step_table(1'b1);

  // LANE FEEDS
  // Jobs start in the cycle after their closure and are never queued. The job table never asks
  // for two different read streams at once, and closures come at least 2,720 cycles apart while
  // a job ends within about 110.
  genvar lane;
  generate
    if (DECODERS == 2) begin : two_lanes
      for (lane = 0; lane < 2; lane = lane + 1) begin : feeds
        reg        start;
        reg        first;
        reg        last;
        reg [15:0] mask;
        reg        reading;
        reg        step_valid;
        reg        wide;
        reg        imag;
        reg [2:0]  symbol;
        reg [4:0]  step;
        reg [5:0]  tone_a;
        reg [5:0]  tone_b;

        wire        load = job_valid & job_lanes[lane];
        wire [4:0]  last_step = wide ? 5'd25 : 5'd23;
        wire        next_wide = load ? job_wide : wide;
        wire [4:0]  next_step = load ? 5'd0 : step + 5'd1;
        wire [11:0] next_tones = next_wide ? STEPS_52[12 * next_step +: 12] : STEPS_48[12 * next_step +: 12];

        // SEGMENT CONTROL
        always @(posedge core_clk) begin
          if (reset) begin
            start <= 1'b0;
            first <= 1'b0;
            last <= 1'b0;
            mask <= 16'd0;
            reading <= 1'b0;
            step_valid <= 1'b0;
          end else begin
            start <= load;
            step_valid <= reading;
            if (load) begin
              first <= job_first;
              last <= job_last;
              mask <= job_mask[16 * lane +: 16];
              reading <= 1'b1;
            end else if (step == last_step) begin
              reading <= 1'b0;
            end
          end
        end

        // READ STEPS
        always @(posedge core_clk) begin
          if (load) begin
            wide <= job_wide;
            imag <= job_imag;
            symbol <= job_symbol;
          end
          if (load | reading) begin
            step <= next_step;
            {tone_a, tone_b} <= next_tones;
          end
        end

        assign lane_start[lane] = start;
        assign lane_first[lane] = first;
        assign lane_last[lane] = last;
        assign lane_steps[6 * lane +: 6] = wide ? 6'd26 : 6'd24;
        assign lane_mask[16 * lane +: 16] = mask;
        assign lane_step_valid[lane] = step_valid;
        assign read_valid[lane] = reading;
        assign read_symbol[3 * lane +: 3] = symbol;
        assign read_imag[lane] = imag;
        assign read_tone_a[6 * lane +: 6] = tone_a;
        assign read_tone_b[6 * lane +: 6] = tone_b;
      end

      assign lane_slot = 1'b0;
      assign step_slot = 1'b0;
      assign step_end = 1'b0;
      assign step_last = 1'b0;

    end else begin : one_lane
      // A job for both lanes runs the second subblock in slot 1 right after slot 0's reads,
      // with the same symbol, axis and tones.
      reg        start;
      reg        slot;
      reg        first;
      reg        last;
      reg [15:0] mask;
      reg        second;
      reg [15:0] second_mask;
      reg        reading;
      reg        wide;
      reg        imag;
      reg [2:0]  symbol;
      reg [4:0]  step;
      reg [5:0]  tone_a;
      reg [5:0]  tone_b;
      reg        step_valid;
      reg        step_slot_flag;
      reg        step_end_flag;
      reg        step_last_flag;
      reg [15:0] step_mask;

      wire        read_end = reading & (step == (wide ? 5'd25 : 5'd23));
      wire        load_second = read_end & second;
      wire        load = job_valid | load_second;
      wire        next_wide = job_valid ? job_wide : wide;
      wire [4:0]  next_step = load ? 5'd0 : step + 5'd1;
      wire [11:0] next_tones = next_wide ? STEPS_52[12 * next_step +: 12] : STEPS_48[12 * next_step +: 12];

      // A job must find the feed idle. Symbols close at least 896 cycles apart and both segments of a
      // job are read within 52.
      always @(posedge core_clk) begin
        assert ((reset !== 1'b0) || !(job_valid && (reading || second)));
      end

      // SEGMENT CONTROL
      always @(posedge core_clk) begin
        if (reset) begin
          start <= 1'b0;
          second <= 1'b0;
          reading <= 1'b0;
          step_valid <= 1'b0;
        end else begin
          start <= load;
          step_valid <= reading;
          if (job_valid) begin
            second <= &job_lanes;
            reading <= 1'b1;
          end else if (load_second) begin
            second <= 1'b0;
          end else if (read_end) begin
            reading <= 1'b0;
          end
        end
      end

      always @(posedge core_clk) begin
        if (job_valid) begin
          slot <= ~job_lanes[0];
          first <= job_first;
          last <= job_last;
          mask <= job_lanes[0] ? job_mask[15:0] : job_mask[31:16];
          second_mask <= job_mask[31:16];
          wide <= job_wide;
          imag <= job_imag;
          symbol <= job_symbol;
        end else if (load_second) begin
          slot <= 1'b1;
          mask <= second_mask;
        end
      end

      // READ STEPS
      always @(posedge core_clk) begin
        if (load | reading) begin
          step <= next_step;
          {tone_a, tone_b} <= next_tones;
        end
        step_slot_flag <= slot;
        step_end_flag <= read_end;
        step_last_flag <= last;
        step_mask <= mask;
      end

      assign lane_start = {1'b0, start};
      assign lane_first = {1'b0, first};
      assign lane_last = 2'b00;
      assign lane_steps = 12'd0;
      assign lane_mask = {16'd0, step_mask};
      assign lane_step_valid = {1'b0, step_valid};
      assign lane_slot = slot;
      assign step_slot = step_slot_flag;
      assign step_end = step_end_flag;
      assign step_last = step_last_flag;
      assign read_valid = {1'b0, reading};
      assign read_symbol = {3'd0, symbol};
      assign read_imag = {1'b0, imag};
      assign read_tone_a = {6'd0, tone_a};
      assign read_tone_b = {6'd0, tone_b};
    end
  endgenerate

endmodule
