// Top of the PPDU format classifier: eight antenna partitions, combining, decoding and the MAC-side ports.
`ifdef YASS_PFC_ONE_LANE
`define YASS_PFC_DECODERS 1
`else
`define YASS_PFC_DECODERS 2
`endif

module yass_pfc #(
    parameter integer DECODERS = `YASS_PFC_DECODERS   // Viterbi lanes, 1 or 2
) (
    input  wire        core_clk,
    input  wire        mac_clk,
    input  wire        core_rst_n,
    input  wire        mac_rst_n,

    input  wire        fft0_valid,
    input  wire [11:0] fft0_i,
    input  wire [11:0] fft0_q,
    input  wire [12:0] fft0_index,

    input  wire        fft1_valid,
    input  wire [11:0] fft1_i,
    input  wire [11:0] fft1_q,
    input  wire [12:0] fft1_index,

    input  wire        fft2_valid,
    input  wire [11:0] fft2_i,
    input  wire [11:0] fft2_q,
    input  wire [12:0] fft2_index,

    input  wire        fft3_valid,
    input  wire [11:0] fft3_i,
    input  wire [11:0] fft3_q,
    input  wire [12:0] fft3_index,

    input  wire        fft4_valid,
    input  wire [11:0] fft4_i,
    input  wire [11:0] fft4_q,
    input  wire [12:0] fft4_index,

    input  wire        fft5_valid,
    input  wire [11:0] fft5_i,
    input  wire [11:0] fft5_q,
    input  wire [12:0] fft5_index,

    input  wire        fft6_valid,
    input  wire [11:0] fft6_i,
    input  wire [11:0] fft6_q,
    input  wire [12:0] fft6_index,

    input  wire        fft7_valid,
    input  wire [11:0] fft7_i,
    input  wire [11:0] fft7_q,
    input  wire [12:0] fft7_index,

    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,

    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tlast,
    input  wire        m_axis_tready,

    input  wire        scan_en,
    input  wire [10:0] scan_in,
    output wire [10:0] scan_out
);

    // Chains are stitched after the floorplan.
    assign scan_out = 11'd0;

    // RESET SYNCHRONIZERS
    wire core_reset_sync;
    wire mac_reset;
    wire core_reset_in_mac;
    wire mac_reset_in_core;

    pfc_reset_sync u_core_reset_sync (
        .clock      (core_clk),
        .reset_in_n (core_rst_n),
        .reset      (core_reset_sync)
    );

    pfc_reset_sync u_mac_reset_sync (
        .clock      (mac_clk),
        .reset_in_n (mac_rst_n),
        .reset      (mac_reset)
    );

    pfc_reset_sync u_core_reset_mac_sync (
        .clock      (mac_clk),
        .reset_in_n (core_rst_n),
        .reset      (core_reset_in_mac)
    );

    pfc_reset_sync u_mac_reset_core_sync (
        .clock      (core_clk),
        .reset_in_n (mac_rst_n),
        .reset      (mac_reset_in_core)
    );

    // CORE RESET DISTRIBUTION
    // One flop per partition feeds its core_rst_n pin, and the partition adds its own reset flop.
    // The top's core logic takes the same two edges, so the whole core domain leaves reset together.
    reg [7:0] antenna_reset_n;
    reg       reset_delay;
    reg       reset;

    always @(posedge core_clk) begin
        antenna_reset_n <= {8{~core_reset_sync}};
        reset_delay     <= core_reset_sync;
        reset           <= reset_delay;
    end

    // CONFIGURATION
    wire        config_request;
    wire        config_acknowledge;
    wire [51:0] config_crossing;
    wire        core_idle;
    wire [7:0]  cfg_antenna_enable;
    wire [15:0] cfg_channel_mask;
    wire        cfg_usig_second_enable;
    wire [1:0]  cfg_usig_second_subblock;
    wire [4:0]  cfg_soft_offset;
    wire [3:0]  cfg_puncture_shift;
    wire [15:0] cfg_config_tag;

    pfc_config_mac u_config_mac (
        .mac_clk           (mac_clk),
        .reset             (mac_reset),
        .core_reset_in_mac (core_reset_in_mac),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tready     (s_axis_tready),
        .acknowledge       (config_acknowledge),
        .request           (config_request),
        .crossing          (config_crossing)
    );

    pfc_config_core u_config_core (
        .core_clk                 (core_clk),
        .reset                    (reset),
        .core_idle                (core_idle),
        .request                  (config_request),
        .crossing                 (config_crossing),
        .acknowledge              (config_acknowledge),
        .cfg_antenna_enable       (cfg_antenna_enable),
        .cfg_channel_mask         (cfg_channel_mask),
        .cfg_usig_second_enable   (cfg_usig_second_enable),
        .cfg_usig_second_subblock (cfg_usig_second_subblock),
        .cfg_soft_offset          (cfg_soft_offset),
        .cfg_puncture_shift       (cfg_puncture_shift),
        .cfg_config_tag           (cfg_config_tag)
    );

    reg [7:0] antenna_enable;

    always @(posedge core_clk) begin
        antenna_enable <= cfg_antenna_enable;
    end

    // ANTENNA PARTITIONS
    wire [7:0]   prod_valid;
    wire [103:0] prod_index;
    wire [159:0] prod_re;
    wire [159:0] prod_im;
    wire [159:0] prod_gain;
    wire [7:0]   noise_valid;
    wire [31:0]  noise_subchannel;
    wire [191:0] noise_power;
    wire [15:0]  antenna_scan_out;

    pfc_antenna u_antenna0 (
        .core_clk         (core_clk),
        .core_rst_n       (antenna_reset_n[0]),
        .fft_valid        (fft0_valid),
        .fft_i            (fft0_i),
        .fft_q            (fft0_q),
        .fft_index        (fft0_index),
        .cfg_enable       (antenna_enable[0]),
        .prod_valid       (prod_valid[0]),
        .prod_index       (prod_index[12:0]),
        .prod_re          (prod_re[19:0]),
        .prod_im          (prod_im[19:0]),
        .prod_gain        (prod_gain[19:0]),
        .noise_valid      (noise_valid[0]),
        .noise_subchannel (noise_subchannel[3:0]),
        .noise_power      (noise_power[23:0]),
        .scan_en          (scan_en),
        .scan_in          (2'b00),
        .scan_out         (antenna_scan_out[1:0])
    );

    pfc_antenna u_antenna1 (
        .core_clk         (core_clk),
        .core_rst_n       (antenna_reset_n[1]),
        .fft_valid        (fft1_valid),
        .fft_i            (fft1_i),
        .fft_q            (fft1_q),
        .fft_index        (fft1_index),
        .cfg_enable       (antenna_enable[1]),
        .prod_valid       (prod_valid[1]),
        .prod_index       (prod_index[25:13]),
        .prod_re          (prod_re[39:20]),
        .prod_im          (prod_im[39:20]),
        .prod_gain        (prod_gain[39:20]),
        .noise_valid      (noise_valid[1]),
        .noise_subchannel (noise_subchannel[7:4]),
        .noise_power      (noise_power[47:24]),
        .scan_en          (scan_en),
        .scan_in          (2'b00),
        .scan_out         (antenna_scan_out[3:2])
    );

    pfc_antenna u_antenna2 (
        .core_clk         (core_clk),
        .core_rst_n       (antenna_reset_n[2]),
        .fft_valid        (fft2_valid),
        .fft_i            (fft2_i),
        .fft_q            (fft2_q),
        .fft_index        (fft2_index),
        .cfg_enable       (antenna_enable[2]),
        .prod_valid       (prod_valid[2]),
        .prod_index       (prod_index[38:26]),
        .prod_re          (prod_re[59:40]),
        .prod_im          (prod_im[59:40]),
        .prod_gain        (prod_gain[59:40]),
        .noise_valid      (noise_valid[2]),
        .noise_subchannel (noise_subchannel[11:8]),
        .noise_power      (noise_power[71:48]),
        .scan_en          (scan_en),
        .scan_in          (2'b00),
        .scan_out         (antenna_scan_out[5:4])
    );

    pfc_antenna u_antenna3 (
        .core_clk         (core_clk),
        .core_rst_n       (antenna_reset_n[3]),
        .fft_valid        (fft3_valid),
        .fft_i            (fft3_i),
        .fft_q            (fft3_q),
        .fft_index        (fft3_index),
        .cfg_enable       (antenna_enable[3]),
        .prod_valid       (prod_valid[3]),
        .prod_index       (prod_index[51:39]),
        .prod_re          (prod_re[79:60]),
        .prod_im          (prod_im[79:60]),
        .prod_gain        (prod_gain[79:60]),
        .noise_valid      (noise_valid[3]),
        .noise_subchannel (noise_subchannel[15:12]),
        .noise_power      (noise_power[95:72]),
        .scan_en          (scan_en),
        .scan_in          (2'b00),
        .scan_out         (antenna_scan_out[7:6])
    );

    pfc_antenna u_antenna4 (
        .core_clk         (core_clk),
        .core_rst_n       (antenna_reset_n[4]),
        .fft_valid        (fft4_valid),
        .fft_i            (fft4_i),
        .fft_q            (fft4_q),
        .fft_index        (fft4_index),
        .cfg_enable       (antenna_enable[4]),
        .prod_valid       (prod_valid[4]),
        .prod_index       (prod_index[64:52]),
        .prod_re          (prod_re[99:80]),
        .prod_im          (prod_im[99:80]),
        .prod_gain        (prod_gain[99:80]),
        .noise_valid      (noise_valid[4]),
        .noise_subchannel (noise_subchannel[19:16]),
        .noise_power      (noise_power[119:96]),
        .scan_en          (scan_en),
        .scan_in          (2'b00),
        .scan_out         (antenna_scan_out[9:8])
    );

    pfc_antenna u_antenna5 (
        .core_clk         (core_clk),
        .core_rst_n       (antenna_reset_n[5]),
        .fft_valid        (fft5_valid),
        .fft_i            (fft5_i),
        .fft_q            (fft5_q),
        .fft_index        (fft5_index),
        .cfg_enable       (antenna_enable[5]),
        .prod_valid       (prod_valid[5]),
        .prod_index       (prod_index[77:65]),
        .prod_re          (prod_re[119:100]),
        .prod_im          (prod_im[119:100]),
        .prod_gain        (prod_gain[119:100]),
        .noise_valid      (noise_valid[5]),
        .noise_subchannel (noise_subchannel[23:20]),
        .noise_power      (noise_power[143:120]),
        .scan_en          (scan_en),
        .scan_in          (2'b00),
        .scan_out         (antenna_scan_out[11:10])
    );

    pfc_antenna u_antenna6 (
        .core_clk         (core_clk),
        .core_rst_n       (antenna_reset_n[6]),
        .fft_valid        (fft6_valid),
        .fft_i            (fft6_i),
        .fft_q            (fft6_q),
        .fft_index        (fft6_index),
        .cfg_enable       (antenna_enable[6]),
        .prod_valid       (prod_valid[6]),
        .prod_index       (prod_index[90:78]),
        .prod_re          (prod_re[139:120]),
        .prod_im          (prod_im[139:120]),
        .prod_gain        (prod_gain[139:120]),
        .noise_valid      (noise_valid[6]),
        .noise_subchannel (noise_subchannel[27:24]),
        .noise_power      (noise_power[167:144]),
        .scan_en          (scan_en),
        .scan_in          (2'b00),
        .scan_out         (antenna_scan_out[13:12])
    );

    pfc_antenna u_antenna7 (
        .core_clk         (core_clk),
        .core_rst_n       (antenna_reset_n[7]),
        .fft_valid        (fft7_valid),
        .fft_i            (fft7_i),
        .fft_q            (fft7_q),
        .fft_index        (fft7_index),
        .cfg_enable       (antenna_enable[7]),
        .prod_valid       (prod_valid[7]),
        .prod_index       (prod_index[103:91]),
        .prod_re          (prod_re[159:140]),
        .prod_im          (prod_im[159:140]),
        .prod_gain        (prod_gain[159:140]),
        .noise_valid      (noise_valid[7]),
        .noise_subchannel (noise_subchannel[31:28]),
        .noise_power      (noise_power[191:168]),
        .scan_en          (scan_en),
        .scan_in          (2'b00),
        .scan_out         (antenna_scan_out[15:14])
    );

    // COMBINING
    wire [7:0]   antenna_prod_valid;
    wire [103:0] antenna_prod_index;
    wire [7:0]   antenna_noise_valid;
    wire [31:0]  antenna_noise_subchannel;
    wire [22:0]  sum_re;
    wire [22:0]  sum_im;
    wire [22:0]  sum_gain;
    wire [431:0] noise_sums;
    wire         reference_valid;
    wire [12:0]  reference_index;
    wire         reference_noise_valid;
    wire [3:0]   reference_noise_subchannel;
    wire         prod_mismatch;
    wire         noise_mismatch;
    wire         enable_joined;

    pfc_combine_tree u_combine_tree (
        .core_clk                   (core_clk),
        .reset                      (reset),
        .prod_valid                 (prod_valid),
        .prod_index                 (prod_index),
        .prod_re                    (prod_re),
        .prod_im                    (prod_im),
        .prod_gain                  (prod_gain),
        .noise_valid                (noise_valid),
        .noise_subchannel           (noise_subchannel),
        .noise_power                (noise_power),
        .reference_noise_valid      (reference_noise_valid),
        .reference_noise_subchannel (reference_noise_subchannel),
        .antenna_prod_valid         (antenna_prod_valid),
        .antenna_prod_index         (antenna_prod_index),
        .antenna_noise_valid        (antenna_noise_valid),
        .antenna_noise_subchannel   (antenna_noise_subchannel),
        .sum_re                     (sum_re),
        .sum_im                     (sum_im),
        .sum_gain                   (sum_gain),
        .noise_sums                 (noise_sums)
    );

    pfc_align_check u_align_check (
        .core_clk                   (core_clk),
        .reset                      (reset),
        .antenna_enable             (antenna_enable),
        .prod_valid                 (antenna_prod_valid),
        .prod_index                 (antenna_prod_index),
        .noise_valid                (antenna_noise_valid),
        .noise_subchannel           (antenna_noise_subchannel),
        .reference_valid            (reference_valid),
        .reference_index            (reference_index),
        .reference_noise_valid      (reference_noise_valid),
        .reference_noise_subchannel (reference_noise_subchannel),
        .prod_mismatch              (prod_mismatch),
        .noise_mismatch             (noise_mismatch),
        .enable_joined              (enable_joined)
    );

    // STREAM POSITION
    wire       stream_valid;
    wire [2:0] stream_symbol;
    wire [3:0] stream_subchannel;
    wire [5:0] stream_position;
    wire [5:0] stream_tone;
    wire       stream_data_tone;
    wire       stream_legacy_tone;
    wire       stream_legacy_data;
    wire       stream_misaligned;
    wire       stage4_start;
    wire       stage5_start;
    wire       stage5_close;
    wire [2:0] stage5_symbol;
    wire [3:0] stage5_subchannel;
    wire       sym_start;
    wire [2:0] sym_start_symbol;
    wire       sym_start_first;
    wire       sym_close;
    wire [2:0] sym_close_symbol;
    wire       sym_misaligned;
    wire       sym_whole;

    pfc_stream_tracker u_stream_tracker (
        .core_clk           (core_clk),
        .reset              (reset),
        .reference_valid    (reference_valid),
        .reference_index    (reference_index),
        .prod_mismatch      (prod_mismatch),
        .noise_mismatch     (noise_mismatch),
        .enable_joined      (enable_joined),
        .stream_valid       (stream_valid),
        .stream_symbol      (stream_symbol),
        .stream_subchannel  (stream_subchannel),
        .stream_position    (stream_position),
        .stream_tone        (stream_tone),
        .stream_data_tone   (stream_data_tone),
        .stream_legacy_tone (stream_legacy_tone),
        .stream_legacy_data (stream_legacy_data),
        .stream_misaligned  (stream_misaligned),
        .stage4_start       (stage4_start),
        .stage5_start       (stage5_start),
        .stage5_close       (stage5_close),
        .stage5_symbol      (stage5_symbol),
        .stage5_subchannel  (stage5_subchannel),
        .sym_start          (sym_start),
        .sym_start_symbol   (sym_start_symbol),
        .sym_start_first    (sym_start_first),
        .sym_close          (sym_close),
        .sym_close_symbol   (sym_close_symbol),
        .sym_misaligned     (sym_misaligned),
        .sym_whole          (sym_whole)
    );

    // SOFT VALUES AND MEASURES
    wire        write_enable;
    wire [47:0] lsig_pattern;
    wire        lsig_pattern_valid;
    wire        sw_valid;
    wire [2:0]  sw_symbol;
    wire [5:0]  sw_tone;
    wire [3:0]  sw_subchannel;
    wire [3:0]  sw_soft_re;
    wire [3:0]  sw_soft_im;
    wire        sw_imag;
    wire        sym_qbpsk;
    wire        sym_rep;
    wire [15:0] punctured;

    pfc_soft_demap u_soft_demap (
        .core_clk           (core_clk),
        .reset              (reset),
        .sum_re             (sum_re),
        .sum_im             (sum_im),
        .noise_sums         (noise_sums),
        .cfg_soft_offset    (cfg_soft_offset),
        .write_enable       (write_enable),
        .stream_valid       (stream_valid),
        .stream_symbol      (stream_symbol),
        .stream_subchannel  (stream_subchannel),
        .stream_tone        (stream_tone),
        .stream_data_tone   (stream_data_tone),
        .stream_legacy_data (stream_legacy_data),
        .stream_misaligned  (stream_misaligned),
        .stage5_symbol      (stage5_symbol),
        .stage5_subchannel  (stage5_subchannel),
        .sw_valid           (sw_valid),
        .sw_symbol          (sw_symbol),
        .sw_tone            (sw_tone),
        .sw_subchannel      (sw_subchannel),
        .sw_soft_re         (sw_soft_re),
        .sw_soft_im         (sw_soft_im),
        .sw_imag            (sw_imag)
    );

    pfc_measure u_measure (
        .core_clk           (core_clk),
        .reset              (reset),
        .sum_re             (sum_re),
        .sum_im             (sum_im),
        .sum_gain           (sum_gain),
        .noise_sums         (noise_sums),
        .stream_valid       (stream_valid),
        .stream_subchannel  (stream_subchannel),
        .stream_position    (stream_position),
        .stream_tone        (stream_tone),
        .stream_legacy_tone (stream_legacy_tone),
        .stream_legacy_data (stream_legacy_data),
        .stage4_start       (stage4_start),
        .stage5_start       (stage5_start),
        .stage5_close       (stage5_close),
        .stage5_symbol      (stage5_symbol),
        .stage5_subchannel  (stage5_subchannel),
        .cfg_channel_mask   (cfg_channel_mask),
        .cfg_puncture_shift (cfg_puncture_shift),
        .lsig_pattern       (lsig_pattern),
        .lsig_pattern_valid (lsig_pattern_valid),
        .sym_qbpsk          (sym_qbpsk),
        .sym_rep            (sym_rep),
        .punctured          (punctured)
    );

    // DECODER
    wire         ppdu_open;
    wire         decoder_busy;
    wire         result_valid;
    wire [255:0] result_data;
    wire         ppdu_abort;

    pfc_decoder #(
        .DECODERS(DECODERS)
    ) u_decoder (
        .core_clk                 (core_clk),
        .reset                    (reset),
        .scan_en                  (scan_en),
        .sym_start                (sym_start),
        .sym_start_symbol         (sym_start_symbol),
        .sym_start_first          (sym_start_first),
        .sw_valid                 (sw_valid),
        .sw_symbol                (sw_symbol),
        .sw_tone                  (sw_tone),
        .sw_subchannel            (sw_subchannel),
        .sw_soft_re               (sw_soft_re),
        .sw_soft_im               (sw_soft_im),
        .sw_imag                  (sw_imag),
        .sym_close                (sym_close),
        .sym_close_symbol         (sym_close_symbol),
        .sym_misaligned           (sym_misaligned),
        .sym_whole                (sym_whole),
        .sym_qbpsk                (sym_qbpsk),
        .sym_rep                  (sym_rep),
        .punctured                (punctured),
        .cfg_channel_mask         (cfg_channel_mask),
        .cfg_usig_second_enable   (cfg_usig_second_enable),
        .cfg_usig_second_subblock (cfg_usig_second_subblock),
        .cfg_config_tag           (cfg_config_tag),
        .cfg_antenna_enable       (cfg_antenna_enable),
        .write_enable             (write_enable),
        .lsig_pattern             (lsig_pattern),
        .lsig_pattern_valid       (lsig_pattern_valid),
        .ppdu_open                (ppdu_open),
        .busy                     (decoder_busy),
        .result_valid             (result_valid),
        .result_data              (result_data),
        .ppdu_abort               (ppdu_abort)
    );

    // CORE IDLE
    // Every partition's valid is counted, not only the reference's, since a disabled one sends none.
    reg  prod_seen;
    wire prod_present = |antenna_prod_valid;

    always @(posedge core_clk) begin
        if (reset) begin
            prod_seen <= 1'b0;
        end else begin
            prod_seen <= prod_present;
        end
    end

    assign core_idle = ~ppdu_open & ~decoder_busy & ~prod_present & ~prod_seen;

    // RESULT FIFO
    pfc_result_fifo u_result_fifo (
        .core_clk          (core_clk),
        .core_reset        (reset),
        .mac_reset_in_core (mac_reset_in_core),
        .result_valid      (result_valid),
        .result_data       (result_data),
        .ppdu_abort        (ppdu_abort),
        .mac_clk           (mac_clk),
        .mac_reset         (mac_reset),
        .core_reset_in_mac (core_reset_in_mac),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tready     (m_axis_tready)
    );

endmodule
