// PPDU life, hypotheses, decode jobs and the result of each PPDU.
module pfc_ppdu_control #(
    parameter integer DECODERS = 2
) (
    input  wire         core_clk,
    input  wire         reset,
    input  wire         sym_start,
    input  wire [2:0]   sym_start_symbol,
    input  wire         sym_start_first,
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
    input  wire [1:0]   lane_result_valid,
    input  wire [51:0]  lane0_bits,
    input  wire [51:0]  lane1_bits,
    output wire         job_valid,
    output reg  [1:0]   job_lanes,
    output wire [2:0]   job_symbol,
    output reg          job_imag,
    output reg          job_wide,
    output reg          job_first,
    output reg          job_last,
    output wire [31:0]  job_mask,
    output wire         ppdu_open,
    output wire         write_enable,
    output reg          ppdu_abort,
    output reg  [23:0]  lsig_bits,
    output reg          lsig_valid,
    output reg          result_valid,
    output wire [255:0] result_data
);

  // PHASES
  // {decoding, symbol}: waiting for the closure of symbol n, or for the lane result of the job
  // that symbol n closed. The phase is IDLE whenever no PPDU is open.
  localparam [3:0] IDLE = 4'b0000;
  localparam [3:0] WAIT_SYMBOL0 = 4'b0000;
  localparam [3:0] WAIT_SYMBOL1 = 4'b0001;
  localparam [3:0] WAIT_SYMBOL2 = 4'b0010;
  localparam [3:0] WAIT_SYMBOL3 = 4'b0011;
  localparam [3:0] WAIT_SYMBOL4 = 4'b0100;
  localparam [3:0] WAIT_SYMBOL5 = 4'b0101;
  localparam [3:0] WAIT_SYMBOL6 = 4'b0110;
  localparam [3:0] DECODE_LSIG = 4'b1010;
  localparam [3:0] DECODE_SYMBOL4 = 4'b1100;
  localparam [3:0] DECODE_SYMBOL5 = 4'b1101;
  localparam [3:0] DECODE_SYMBOL6 = 4'b1110;

  reg        active;
  reg  [3:0] phase;
  wire       decoding = phase[3];
  wire [2:0] phase_symbol = phase[2:0];

  // FORMAT CODES DECIDED HERE
  localparam [3:0] NON_HT = 4'd0;
  localparam [3:0] INVALID = 4'd15;

  // PPDU FIELDS
  reg [7:0]  sequence_number;
  reg [15:0] punctured_mask;
  reg        lsig_parity_ok;
  reg [1:0]  length_mod3;
  reg        qbpsk3;
  reg        qbpsk4;
  reg        qbpsk5;
  reg        repetition_seen;
  reg [3:0]  result_format;
  reg [2:0]  result_symbol;
  reg        result_misaligned;
  reg        result_sig_valid;
  reg        result_crc_ok;
  reg        result_usig2_valid;
  reg        result_usig2_crc_ok;

  // HYPOTHESES
  wire ht = qbpsk3;
  wire repetition = repetition_seen & ~qbpsk3;
  wire extended_range = repetition & qbpsk5 & (length_mod3 == 2'd1);
  wire usig = repetition & (length_mod3 == 2'd0);
  wire usig2 = usig & cfg_usig_second_enable;

  // CHECKS
  wire [51:0] primary_bits = ht ? lane1_bits : lane0_bits;
  wire        check_parity_ok;
  wire        check_rate_ok;
  wire [1:0]  check_length_mod3;
  wire        crc8_ok;
  wire        crc4_ok;
  wire        usig2_crc_ok;
  wire [3:0]  final_format;
  wire        final_crc_ok;

  pfc_sig_check u_sig_check (
      .lsig(lane0_bits[17:0]),
      .primary(primary_bits[45:0]),
      .second(lane1_bits[45:0]),
      .lsig_parity_ok(check_parity_ok),
      .lsig_rate_ok(check_rate_ok),
      .lsig_length_mod3(check_length_mod3),
      .primary_crc8_ok(crc8_ok),
      .primary_crc4_ok(crc4_ok),
      .second_crc4_ok(usig2_crc_ok)
  );

  pfc_format u_format (
      .ht(ht),
      .repetition(repetition),
      .extended_range(extended_range),
      .length_mod3(length_mod3),
      .crc8_ok(crc8_ok),
      .crc4_ok(crc4_ok),
      .format_bit(primary_bits[0]),
      .uplink(primary_bits[6]),
      .ppdu_type(primary_bits[27:26]),
      .format(final_format),
      .crc_ok(final_crc_ok)
  );

  // EVENTS
  // A PPDU opens only on a symbol 0 taken from subcarrier 0, and each symbol it waits for counts
  // only from a whole burst, so every estimate and soft value it reads was written by it. None opens
  // while every antenna is disabled, on products taken before, since no burst could then close it.
  wire open_event = sym_start & sym_start_first & (sym_start_symbol == 3'd0) & (cfg_antenna_enable != 8'd0);
  wire close_event = sym_close & active & (sym_close_symbol != 3'd7);
  wire misaligned_close = close_event & sym_misaligned;
  wire expected_close = close_event & ~sym_misaligned & sym_whole & ~decoding & (sym_close_symbol == phase_symbol);
  wire lsig_done = (phase == DECODE_LSIG) & lane_result_valid[0];
  wire final_done;

  generate
    if (DECODERS == 2) begin : two_lanes
      // The second U-SIG runs the same segments as lane 0 from the same cycle, so both results
      // arrive together and one decision covers both.
      assign final_done = decoding & (phase_symbol != 3'd2) & (ht ? lane_result_valid[1] : lane_result_valid[0]);

      always @(posedge core_clk) begin
        assert ((reset !== 1'b0) || !(decoding && usig2) || (lane_result_valid[0] == lane_result_valid[1]));
      end
    end else begin : one_lane
      // Slot 1 is traced back after slot 0, so the second U-SIG's result is the later one.
      assign final_done = decoding & (phase_symbol != 3'd2) & ((ht | usig2) ? lane_result_valid[1] : lane_result_valid[0]);

      always @(posedge core_clk) begin
        assert ((reset !== 1'b0) || !(lane_result_valid[0] && lane_result_valid[1]));
      end
    end
  endgenerate

  // JOBS
  // Every job reads the symbol that has just closed.
  reg job_needed;

  always @(*) begin
    job_needed = 1'b1;
    job_lanes = 2'b01;
    job_imag = 1'b0;
    job_wide = 1'b0;
    job_first = 1'b0;
    job_last = 1'b0;
    case (phase_symbol)
      3'd0, 3'd1: job_needed = 1'b0;
      3'd2: begin
        job_first = 1'b1;
        job_last = 1'b1;
      end
      3'd3: begin
        job_needed = sym_qbpsk | ~sym_rep;
        job_lanes = sym_qbpsk ? 2'b10 : 2'b01;
        job_imag = sym_qbpsk;
        job_first = 1'b1;
      end
      3'd4: begin
        job_needed = ht | repetition | sym_qbpsk;
        job_lanes = ht ? 2'b10 : {usig2, 1'b1};
        job_imag = ~repetition;
        job_wide = repetition;
        job_first = repetition;
        job_last = ~repetition;
      end
      3'd5: begin
        job_needed = ~(sym_qbpsk & (length_mod3 == 2'd1));
        job_lanes = {usig2, 1'b1};
        job_wide = 1'b1;
        job_last = 1'b1;
      end
      default: begin
        job_wide = 1'b1;
        job_last = 1'b1;
      end
    endcase
  end

  wire [15:0] usable = cfg_channel_mask & ~punctured;
  wire [15:0] subblock0 = usig ? 16'h000F : 16'hFFFF;
  wire [15:0] subblock1 = usig ? (16'h000F << {cfg_usig_second_subblock, 2'b00}) : 16'hFFFF;

  assign job_valid = expected_close & job_needed;
  assign job_symbol = sym_close_symbol;
  assign job_mask = {usable & subblock1, usable & subblock0};

  // PPDU STATE
  always @(posedge core_clk) begin
    if (reset) begin
      active <= 1'b0;
      phase <= IDLE;
      sequence_number <= 8'd0;
      ppdu_abort <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      ppdu_abort <= 1'b0;
      result_valid <= 1'b0;
      if (open_event) begin
        ppdu_abort <= active;
        active <= 1'b1;
        phase <= WAIT_SYMBOL0;
        sequence_number <= sequence_number + 8'd1;
      end else if (misaligned_close) begin
        active <= 1'b0;
        phase <= IDLE;
        result_valid <= 1'b1;
      end else if (expected_close) begin
        case (phase_symbol)
          3'd0: phase <= WAIT_SYMBOL1;
          3'd1: phase <= WAIT_SYMBOL2;
          3'd2: phase <= DECODE_LSIG;
          3'd3: phase <= WAIT_SYMBOL4;
          3'd4: begin
            if (!job_needed) begin
              active <= 1'b0;
              phase <= IDLE;
              result_valid <= 1'b1;
            end else if (repetition) begin
              phase <= WAIT_SYMBOL5;
            end else begin
              phase <= DECODE_SYMBOL4;
            end
          end
          3'd5: phase <= job_needed ? DECODE_SYMBOL5 : WAIT_SYMBOL6;
          default: phase <= DECODE_SYMBOL6;
        endcase
      end else if (lsig_done) begin
        active <= check_parity_ok & check_rate_ok;
        phase <= (check_parity_ok & check_rate_ok) ? WAIT_SYMBOL3 : IDLE;
        result_valid <= ~(check_parity_ok & check_rate_ok);
      end else if (final_done) begin
        active <= 1'b0;
        phase <= IDLE;
        result_valid <= 1'b1;
      end
    end
  end

  // RESULT FIELDS
  always @(posedge core_clk) begin
    if (reset || open_event) begin
      punctured_mask <= 16'd0;
      lsig_bits <= 24'd0;
      lsig_valid <= 1'b0;
      lsig_parity_ok <= 1'b0;
      length_mod3 <= 2'd0;
      qbpsk3 <= 1'b0;
      qbpsk4 <= 1'b0;
      qbpsk5 <= 1'b0;
      repetition_seen <= 1'b0;
      result_format <= NON_HT;
      result_symbol <= 3'd0;
      result_misaligned <= 1'b0;
      result_sig_valid <= 1'b0;
      result_crc_ok <= 1'b0;
      result_usig2_valid <= 1'b0;
      result_usig2_crc_ok <= 1'b0;
    end else if (misaligned_close) begin
      result_format <= INVALID;
      result_symbol <= sym_close_symbol;
      result_misaligned <= 1'b1;
    end else if (expected_close) begin
      result_symbol <= sym_close_symbol;
      case (phase_symbol)
        3'd2: punctured_mask <= punctured;
        3'd3: begin
          qbpsk3 <= sym_qbpsk;
          repetition_seen <= sym_rep;
        end
        3'd4: qbpsk4 <= sym_qbpsk;
        3'd5: qbpsk5 <= sym_qbpsk;
        default: ;
      endcase
    end else if (lsig_done) begin
      lsig_bits <= lane0_bits[23:0];
      lsig_valid <= 1'b1;
      lsig_parity_ok <= check_parity_ok;
      length_mod3 <= check_length_mod3;
      result_format <= check_parity_ok ? NON_HT : INVALID;
    end else if (final_done) begin
      result_format <= final_format;
      result_sig_valid <= 1'b1;
      result_crc_ok <= final_crc_ok;
      result_usig2_valid <= usig2;
      result_usig2_crc_ok <= usig2 & usig2_crc_ok;
    end
  end

  // A PPDU that opens on this edge counts as open, so no configuration is taken under it.
  assign ppdu_open = active | result_valid | open_event;
  assign write_enable = active;

  // RESULT PACKET
  wire [63:0] beat0 = {cfg_config_tag, sequence_number, 8'd0, punctured_mask, result_symbol,
                       result_usig2_crc_ok, result_usig2_valid, result_misaligned, qbpsk5, qbpsk4,
                       qbpsk3, repetition_seen, result_crc_ok, lsig_parity_ok, result_format};
  wire [51:0] beat2 = result_sig_valid ? primary_bits : 52'd0;
  wire [51:0] beat3 = result_usig2_valid ? lane1_bits : 52'd0;

  assign result_data = {12'd0, beat3, 12'd0, beat2, 40'd0, lsig_bits, beat0};

endmodule
