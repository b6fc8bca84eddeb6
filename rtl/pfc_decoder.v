// Signal-field decoder: soft-bit store, job scheduler, Viterbi lanes, checks and result.
module pfc_decoder #(
    parameter integer DECODERS = 2     // Viterbi lanes, 1 or 2
) (
    input  wire         core_clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         sym_start,
    input  wire [2:0]   sym_start_symbol,
    input  wire         sym_start_first,
    input  wire         sw_valid,
    input  wire [2:0]   sw_symbol,
    input  wire [5:0]   sw_tone,
    input  wire [3:0]   sw_subchannel,
    input  wire [3:0]   sw_soft_re,
    input  wire [3:0]   sw_soft_im,
    input  wire         sw_imag,
    input  wire         sym_close,
    input  wire [2:0]   sym_close_symbol,
    input  wire         sym_misaligned,
    input  wire         sym_whole,
    input  wire         sym_qbpsk,
    input  wire         sym_rep,
    input  wire [15:0]  punctured,
    input  wire [15:0]  cfg_channel_mask,
    input  wire         cfg_usig_second_enable,
    input  wire [1:0]   cfg_usig_second_subblock,
    input  wire [15:0]  cfg_config_tag,
    input  wire [7:0]   cfg_antenna_enable,
    output wire         write_enable,
    output wire [47:0]  lsig_pattern,
    output wire         lsig_pattern_valid,
    output wire         ppdu_open,
    output wire         busy,
    output wire         result_valid,
    output wire [255:0] result_data,
    output wire         ppdu_abort
);

  // PPDU CONTROL
  wire        job_valid;
  wire [1:0]  job_lanes;
  wire [2:0]  job_symbol;
  wire        job_imag;
  wire        job_wide;
  wire        job_first;
  wire        job_last;
  wire [31:0] job_mask;
  wire [23:0] lsig_bits;
  wire [1:0]  lane_busy;
  wire [1:0]  lane_result_valid;
  wire [51:0] lane0_bits;
  wire [51:0] lane1_bits;

  pfc_ppdu_control #(
      .DECODERS(DECODERS)
  ) u_ppdu_control (
      .core_clk(core_clk),
      .reset(reset),
      .sym_start(sym_start),
      .sym_start_symbol(sym_start_symbol),
      .sym_start_first(sym_start_first),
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
      .lane_result_valid(lane_result_valid),
      .lane0_bits(lane0_bits),
      .lane1_bits(lane1_bits),
      .job_valid(job_valid),
      .job_lanes(job_lanes),
      .job_symbol(job_symbol),
      .job_imag(job_imag),
      .job_wide(job_wide),
      .job_first(job_first),
      .job_last(job_last),
      .job_mask(job_mask),
      .ppdu_open(ppdu_open),
      .write_enable(write_enable),
      .ppdu_abort(ppdu_abort),
      .lsig_bits(lsig_bits),
      .lsig_valid(lsig_pattern_valid),
      .result_valid(result_valid),
      .result_data(result_data)
  );

  pfc_lsig_encoder u_lsig_encoder (
      .lsig_bits(lsig_bits),
      .pattern(lsig_pattern)
  );

  // SCHEDULER
  wire [1:0]  lane_start;
  wire [1:0]  lane_first;
  wire [1:0]  lane_last;
  wire [11:0] lane_steps;
  wire [31:0] lane_mask;
  wire [1:0]  lane_step_valid;
  wire        lane_slot;
  wire        step_slot;
  wire        step_end;
  wire        step_last;
  wire [1:0]  read_valid;
  wire [5:0]  read_symbol;
  wire [1:0]  read_imag;
  wire [11:0] read_tone_a;
  wire [11:0] read_tone_b;

  pfc_scheduler #(
      .DECODERS(DECODERS)
  ) u_scheduler (
      .core_clk(core_clk),
      .reset(reset),
      .job_valid(job_valid),
      .job_lanes(job_lanes),
      .job_symbol(job_symbol),
      .job_imag(job_imag),
      .job_wide(job_wide),
      .job_first(job_first),
      .job_last(job_last),
      .job_mask(job_mask),
      .lane_start(lane_start),
      .lane_first(lane_first),
      .lane_last(lane_last),
      .lane_steps(lane_steps),
      .lane_mask(lane_mask),
      .lane_step_valid(lane_step_valid),
      .lane_slot(lane_slot),
      .step_slot(step_slot),
      .step_end(step_end),
      .step_last(step_last),
      .read_valid(read_valid),
      .read_symbol(read_symbol),
      .read_imag(read_imag),
      .read_tone_a(read_tone_a),
      .read_tone_b(read_tone_b)
  );

  // SOFT-BIT STORE
  wire [127:0] word_a;
  wire [127:0] word_b;

  pfc_softbit_store #(
      .LANES(DECODERS)
  ) u_softbit_store (
      .core_clk(core_clk),
      .reset(reset),
      .scan_en(scan_en),
      .write_allowed(write_enable),
      .sw_valid(sw_valid),
      .sw_symbol(sw_symbol),
      .sw_tone(sw_tone),
      .sw_subchannel(sw_subchannel),
      .sw_soft_re(sw_soft_re),
      .sw_soft_im(sw_soft_im),
      .sw_imag(sw_imag),
      .read_valid(read_valid),
      .read_symbol(read_symbol),
      .read_imag(read_imag),
      .read_tone_a(read_tone_a),
      .read_tone_b(read_tone_b),
      .word_a(word_a),
      .word_b(word_b)
  );

  // LANES
  generate
    if (DECODERS == 2) begin : two_lanes
      pfc_viterbi_lane u_lane0 (
          .core_clk(core_clk),
          .reset(reset),
          .scan_en(scan_en),
          .job_start(lane_start[0]),
          .job_first(lane_first[0]),
          .job_last(lane_last[0]),
          .job_steps(lane_steps[5:0]),
          .lane_mask(lane_mask[15:0]),
          .step_valid(lane_step_valid[0]),
          .word_a(word_a[63:0]),
          .word_b(word_b[63:0]),
          .busy(lane_busy[0]),
          .segment_done(),
          .result_valid(lane_result_valid[0]),
          .result_bits(lane0_bits)
      );

      pfc_viterbi_lane u_lane1 (
          .core_clk(core_clk),
          .reset(reset),
          .scan_en(scan_en),
          .job_start(lane_start[1]),
          .job_first(lane_first[1]),
          .job_last(lane_last[1]),
          .job_steps(lane_steps[11:6]),
          .lane_mask(lane_mask[31:16]),
          .step_valid(lane_step_valid[1]),
          .word_a(word_a[127:64]),
          .word_b(word_b[127:64]),
          .busy(lane_busy[1]),
          .segment_done(),
          .result_valid(lane_result_valid[1]),
          .result_bits(lane1_bits)
      );
    end else begin : one_lane
      // Slot s of the single lane takes the jobs of lane s.
      pfc_viterbi_one_lane u_lane (
          .core_clk(core_clk),
          .reset(reset),
          .scan_en(scan_en),
          .segment_start(lane_start[0]),
          .segment_slot(lane_slot),
          .segment_first(lane_first[0]),
          .step_valid(lane_step_valid[0]),
          .step_slot(step_slot),
          .step_end(step_end),
          .step_last(step_last),
          .step_mask(lane_mask[15:0]),
          .word_a(word_a[63:0]),
          .word_b(word_b[63:0]),
          .busy(lane_busy[0]),
          .result_valid(lane_result_valid),
          .result_bits({lane1_bits, lane0_bits})
      );

      assign lane_busy[1] = 1'b0;
    end
  endgenerate

  assign busy = |lane_busy | |read_valid | result_valid;

endmodule
