`timescale 1ns/1ps

module yass_pfc_enable_tb #(
    parameter int DECODERS = 2
);

  localparam int RESET_MAC_CYCLES = 20;
  localparam int RESULT_WAIT_CYCLES = 20000;
  localparam int DRAIN_CYCLES = 500;
  localparam int MAX_REPORTED = 10;
  localparam int RESET_ACTED_EDGES = 8;
  localparam real MAC_PERIOD_NS = 2.0;
  localparam real MAC_OFFSET_NS = 0.371;
  localparam bit [31:0] CONFIG_TAG_ADDRESS = 32'd5;

  // CLOCKS
  real period_ns = 1.176;
  reg core_clk = 1'b0;
  reg mac_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The MAC clock starts at an odd picosecond, so none of its edges meets an edge of the core clock
  // while the core half period is a whole even number of picoseconds.
  initial begin
    #(MAC_OFFSET_NS);
    forever #(MAC_PERIOD_NS / 2.0) mac_clk = ~mac_clk;
  end

  // DESIGN
  reg core_rst_n = 1'b0;
  reg mac_rst_n = 1'b0;
  reg [7:0] fft_valid = 8'd0;
  reg [12:0] fft_index [8];
  reg [23:0] fft_iq [8];            // {q, i}
  reg [63:0] s_axis_tdata = 64'd0;
  reg s_axis_tvalid = 1'b0;
  reg s_axis_tlast = 1'b0;
  reg m_axis_tready = 1'b1;

  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [10:0] scan_out;

  initial begin
    for (int antenna = 0; antenna < 8; antenna++) begin
      fft_index[antenna] = 13'd0;
      fft_iq[antenna] = 24'd0;
    end
  end

  yass_pfc #(
    .DECODERS(DECODERS)
  ) dut (
    .core_clk      (core_clk),
    .mac_clk       (mac_clk),
    .core_rst_n    (core_rst_n),
    .mac_rst_n     (mac_rst_n),
    .fft0_valid    (fft_valid[0]),
    .fft0_i        (fft_iq[0][11:0]),
    .fft0_q        (fft_iq[0][23:12]),
    .fft0_index    (fft_index[0]),
    .fft1_valid    (fft_valid[1]),
    .fft1_i        (fft_iq[1][11:0]),
    .fft1_q        (fft_iq[1][23:12]),
    .fft1_index    (fft_index[1]),
    .fft2_valid    (fft_valid[2]),
    .fft2_i        (fft_iq[2][11:0]),
    .fft2_q        (fft_iq[2][23:12]),
    .fft2_index    (fft_index[2]),
    .fft3_valid    (fft_valid[3]),
    .fft3_i        (fft_iq[3][11:0]),
    .fft3_q        (fft_iq[3][23:12]),
    .fft3_index    (fft_index[3]),
    .fft4_valid    (fft_valid[4]),
    .fft4_i        (fft_iq[4][11:0]),
    .fft4_q        (fft_iq[4][23:12]),
    .fft4_index    (fft_index[4]),
    .fft5_valid    (fft_valid[5]),
    .fft5_i        (fft_iq[5][11:0]),
    .fft5_q        (fft_iq[5][23:12]),
    .fft5_index    (fft_index[5]),
    .fft6_valid    (fft_valid[6]),
    .fft6_i        (fft_iq[6][11:0]),
    .fft6_q        (fft_iq[6][23:12]),
    .fft6_index    (fft_index[6]),
    .fft7_valid    (fft_valid[7]),
    .fft7_i        (fft_iq[7][11:0]),
    .fft7_q        (fft_iq[7][23:12]),
    .fft7_index    (fft_index[7]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .scan_in       (11'd0),
    .scan_out      (scan_out)
  );

  // VERDICT
  string case_folder = "";
  string sweep_name = "";
  int error_count = 0;

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in sweep %s at %0.3f ns", error_count, sweep_name, period_ns);
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  task automatic fail(input string reason);
    error_count = error_count + 1;
    if (error_count <= MAX_REPORTED)
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    if (error_count == MAX_REPORTED)
      finish_run();
  endtask

  // FILE READING
  // Codes up to the space count as blanks, which covers CR without the escape sequence that not every
  // simulator reads.
  function automatic byte first_char(input string line);
    for (int position = 0; position < line.len(); position++) begin
      byte character = line.getc(position);
      if (character > 8'd32)
        return character;
    end
    return 0;
  endfunction

  function automatic void split_words(input string line, ref string words[$]);
    string word = "";
    words.delete();
    for (int position = 0; position < line.len(); position++) begin
      byte character = line.getc(position);
      if (character <= 8'd32) begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic bit parse_hex(input string word, output bit [63:0] value);
    value = 64'd0;
    if (word.len() == 0 || word.len() > 16)
      return 1'b0;
    for (int position = 0; position < word.len(); position++) begin
      byte character = word.getc(position);
      bit [3:0] digit;
      if (character >= "0" && character <= "9")
        digit = 4'(character - "0");
      else if (character >= "a" && character <= "f")
        digit = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F")
        digit = 4'(character - "A" + 10);
      else
        return 1'b0;
      value = {value[59:0], digit};
    end
    return 1'b1;
  endfunction

  function automatic bit parse_decimal(input string word, output int value);
    bit negative = 1'b0;
    int first = 0;
    value = 0;
    if (word.len() > 0 && word.getc(0) == "-") begin
      negative = 1'b1;
      first = 1;
    end
    if (word.len() <= first)
      return 1'b0;
    for (int position = first; position < word.len(); position++) begin
      byte character = word.getc(position);
      if (character < "0" || character > "9")
        return 1'b0;
      value = value * 10 + int'(character - "0");
    end
    if (negative)
      value = -value;
    return 1'b1;
  endfunction

  // Stimulus
  int stim_gap[$];
  bit [7:0] stim_mask[$];
  bit [103:0] stim_index[$];
  bit [191:0] stim_iq[$];
  longint stim_cycles = 0;

  task automatic read_stim(input string path);
    int file;
    string line;
    int fields;
    int gap;
    bit [7:0] mask;
    bit [12:0] index [8];
    bit [23:0] iq [8];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end
    while ($fgets(line, file) > 0) begin
      case (first_char(line))
        0, "#": ;
        "W": begin
          fields = $sscanf(line, " W %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", gap, mask,
                           index[0], index[1], index[2], index[3], index[4], index[5], index[6], index[7],
                           iq[0], iq[1], iq[2], iq[3], iq[4], iq[5], iq[6], iq[7]);
          if (fields != 18 || gap < 0)
            fail({"bad stimulus line: ", line});
          stim_gap.push_back(gap);
          stim_mask.push_back(mask);
          stim_index.push_back({index[7], index[6], index[5], index[4], index[3], index[2], index[1], index[0]});
          stim_iq.push_back({iq[7], iq[6], iq[5], iq[4], iq[3], iq[2], iq[1], iq[0]});
          stim_cycles = stim_cycles + gap + 1;
        end
        default: fail({"unknown stimulus line: ", line});
      endcase
    end
    $fclose(file);
  endtask

  // Events
  typedef enum int {TREADY, CONFIG, END} event_kind_type;

  int event_cycle[$];
  event_kind_type event_kind[$];
  int event_argument[$];
  int event_first_beat[$];
  bit [63:0] event_beat[$];
  int last_event_cycle = 0;

  task automatic read_events(input string path);
    int file;
    string line;
    string words[$];
    int cycle;
    int argument;
    bit [63:0] beat;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end
    while ($fgets(line, file) > 0) begin
      if (first_char(line) == 0 || first_char(line) == "#")
        continue;
      split_words(line, words);
      if (words.size() < 2 || !parse_decimal(words[0], cycle) || cycle < last_event_cycle) begin
        fail({"bad or unsorted event line: ", line});
        continue;
      end
      last_event_cycle = cycle;
      argument = 0;
      event_first_beat.push_back(event_beat.size());
      case (words[1])
        "tready": begin
          if (words.size() != 3 || !parse_decimal(words[2], argument))
            fail({"bad event line: ", line});
          event_kind.push_back(TREADY);
        end
        "config": begin
          if (words.size() < 3)
            fail({"config event without beats: ", line});
          for (int position = 2; position < words.size(); position++) begin
            if (!parse_hex(words[position], beat))
              fail({"bad config beat: ", line});
            event_beat.push_back(beat);
          end
          argument = words.size() - 2;
          event_kind.push_back(CONFIG);
        end
        "end": event_kind.push_back(END);
        default: begin
          fail({"event not used by this bench: ", line});
          event_kind.push_back(END);
        end
      endcase
      event_cycle.push_back(cycle);
      event_argument.push_back(argument);
    end
    $fclose(file);
  endtask

  // Expected packets. The sweep file names the forms that a point's PPDU may take, in the order in which
  // they appear along the sweep, and those that must appear. Each point gives the packets of every form,
  // one or more, four beats each: a form that is not seen gives only the point's follow-up PPDU.
  localparam int MAX_OUTCOMES = 8;
  localparam int UNMATCHED = -1;

  bit [7:0] enables[$];              // the old ANTENNA_ENABLE, then the value of each packet at the point
  string outcome_name[$];
  bit outcome_required[$];
  int point_offset[$];
  int point_start[$];
  int point_tag[$];                  // CONFIG_TAG of the point's first packet
  int expect_first[$];               // point p, outcome o at MAX_OUTCOMES p + o: first beat in expect_beat
  int expect_packets[$];             // and the number of packets
  bit [63:0] expect_beat[$];
  // A sweep may end with a trailer, a PPDU after the last point whose one expected packet shows by its
  // sequence number and lost_count that the last point's PPDU was counted.
  bit has_trailer = 1'b0;
  bit [63:0] trailer_beat [4];

  function automatic string outcome_label(input int outcome);
    return outcome == UNMATCHED ? "unmatched" : outcome_name[outcome];
  endfunction

  task automatic read_expect(input string path);
    int file;
    string line;
    string words[$];
    int number;
    int offset;
    int start;
    bit [63:0] value;
    int filled = 0;                  // outcome lines of the current point
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end
    while ($fgets(line, file) > 0) begin
      if (first_char(line) == 0 || first_char(line) == "#")
        continue;
      split_words(line, words);
      if (words[0] == "enable") begin
        if (words.size() < 3 || enables.size() != 0)
          fail({"bad or repeated enable line: ", line});
        for (int position = 1; position < words.size(); position++) begin
          if (!parse_hex(words[position], value))
            fail({"bad enable line: ", line});
          enables.push_back(value[7:0]);
        end
      end else if (words[0] == "outcomes") begin
        if (words.size() < 2 || words.size() > MAX_OUTCOMES + 1 || outcome_name.size() != 0)
          fail({"bad or repeated outcomes line: ", line});
        for (int position = 1; position < words.size(); position++) begin
          outcome_name.push_back(words[position]);
          outcome_required.push_back(1'b0);
        end
      end else if (words[0] == "required") begin
        if (words.size() < 2 || outcome_name.size() == 0)
          fail({"bad or misplaced required line: ", line});
        for (int position = 1; position < words.size(); position++) begin
          int found = UNMATCHED;
          for (int outcome = 0; outcome < outcome_name.size(); outcome++)
            if (outcome_name[outcome] == words[position])
              found = outcome;
          if (found == UNMATCHED)
            fail({"required outcome not among the outcomes: ", line});
          else
            outcome_required[found] = 1'b1;
        end
      end else if (words[0] == "point") begin
        if (words.size() != 5 || !parse_decimal(words[1], number) || !parse_decimal(words[2], offset) ||
            !parse_decimal(words[3], start) || !parse_hex(words[4], value) || number != point_offset.size() ||
            outcome_name.size() == 0 || (number > 0 && filled != outcome_name.size()) || has_trailer)
          fail({"bad or misplaced point line: ", line});
        point_offset.push_back(offset);
        point_start.push_back(start);
        point_tag.push_back(int'(value[15:0]));
        filled = 0;
        for (int outcome = 0; outcome < MAX_OUTCOMES; outcome++) begin
          expect_first.push_back(0);
          expect_packets.push_back(0);
        end
      end else if (words[0] == "trailer") begin
        if (words.size() != 5 || has_trailer || point_offset.size() == 0 || filled != outcome_name.size())
          fail({"bad or misplaced trailer line: ", line});
        for (int position = 1; position < 5; position++) begin
          if (!parse_hex(words[position], value))
            fail({"bad result beat: ", line});
          trailer_beat[position - 1] = value;
        end
        has_trailer = 1'b1;
      end else begin
        int slot = MAX_OUTCOMES * (point_offset.size() - 1) + filled;
        if (point_offset.size() == 0 || has_trailer || filled >= outcome_name.size() ||
            words[0] != outcome_name[filled] || words.size() < 5 || (words.size() - 1) % 4 != 0) begin
          fail({"unknown or misplaced expected line: ", line});
          continue;
        end
        expect_first[slot] = expect_beat.size();
        expect_packets[slot] = (words.size() - 1) / 4;
        for (int position = 1; position < words.size(); position++) begin
          if (!parse_hex(words[position], value))
            fail({"bad result beat: ", line});
          expect_beat.push_back(value);
        end
        filled = filled + 1;
      end
    end
    $fclose(file);
    if (enables.size() == 0 || point_offset.size() == 0 || filled != outcome_name.size())
      fail($sformatf("%s gives %0d enables, %0d points and %0d outcome lines at the last", path, enables.size(),
                     point_offset.size(), filled));
  endtask

  // The fewest packets that the sweep can give.
  function automatic int fewest_packets();
    int total = has_trailer;
    for (int point = 0; point < point_offset.size(); point++) begin
      int least = 1 << 30;
      for (int outcome = 0; outcome < outcome_name.size(); outcome++)
        if (expect_packets[MAX_OUTCOMES * point + outcome] < least)
          least = expect_packets[MAX_OUTCOMES * point + outcome];
      total = total + least;
    end
    return total;
  endfunction

  // CORE CYCLE COUNT
  // Cycle c is driven after a falling edge and sampled by the rising edge that follows. The edge that
  // samples the first subcarrier of each symbol 0 is timed for the report, by the cycle that drives it.
  longint cycle = 0;
  bit symbol0_driven = 1'b0;
  longint symbol0_cycle = 0;
  realtime symbol0_edge [longint];

  always @(posedge core_clk) begin
    if (symbol0_driven)
      symbol0_edge[symbol0_cycle] = $realtime;
    symbol0_driven = 1'b0;
  end

  // MAC SIDE MONITOR
  int mac_edges = 0;
  int mac_low_edges = 0;
  int core_low_mac_edges = 0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  bit previous_last = 1'b0;
  bit [63:0] previous_data = 64'd0;

  int packet_count = 0;
  int received_beats = 0;
  bit [63:0] received [4];
  bit config_fired = 1'b0;
  realtime last_beat_time [int];     // by CONFIG_TAG of the packet

  always @(posedge mac_clk) begin
    mac_edges = mac_edges + 1;
    mac_low_edges = (mac_rst_n === 1'b1) ? 0 : mac_low_edges + 1;
    core_low_mac_edges = (core_rst_n === 1'b1) ? 0 : core_low_mac_edges + 1;

    // Outputs are judged once the reset synchronizers have acted.
    if (mac_edges >= RESET_ACTED_EDGES)
      check_mac_side();

    previous_valid = (m_axis_tvalid === 1'b1);
    previous_ready = (m_axis_tready === 1'b1);
    previous_last = m_axis_tlast;
    previous_data = m_axis_tdata;
  end

  task automatic check_mac_side();
    if ($isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast) || $isunknown(s_axis_tready))
      fail($sformatf("control output unknown: m_axis_tvalid %b m_axis_tlast %b s_axis_tready %b",
                     m_axis_tvalid, m_axis_tlast, s_axis_tready));
    if (mac_low_edges >= 5 && m_axis_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid is %b while the MAC side is in reset", m_axis_tvalid));
    if ((mac_low_edges >= 5 || core_low_mac_edges >= 5) && s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready is %b with mac_rst_n low for %0d and core_rst_n low for %0d MAC cycles",
                     s_axis_tready, mac_low_edges, core_low_mac_edges));

    // Stream rules
    if (previous_valid && !previous_ready) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell without a transfer");
      else if (m_axis_tdata !== previous_data || m_axis_tlast !== previous_last)
        fail($sformatf("m_axis_tdata or m_axis_tlast changed while stalled: %h/%b after %h/%b",
                       m_axis_tdata, m_axis_tlast, previous_data, previous_last));
    end

    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      take_beat();

    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      config_fired = 1'b1;
      if (config_last[config_sent])
        last_beat_time[config_tag[config_sent]] = $realtime;
    end
  endtask

  bit [63:0] got_beat[$];             // every packet received, four beats each

  task automatic take_beat();
    if (m_axis_tlast !== (received_beats == 3))
      fail($sformatf("m_axis_tlast is %b on beat %0d of packet %0d", m_axis_tlast, received_beats, packet_count));
    received[received_beats] = m_axis_tdata;
    received_beats = received_beats + 1;
    if (received_beats == 4) begin
      for (int beat = 0; beat < 4; beat++)
        got_beat.push_back(received[beat]);
      received_beats = 0;
      packet_count = packet_count + 1;
    end
  endtask

  // OUTCOMES
  function automatic string describe(input bit [63:0] beat0, input bit [63:0] beat1);
    return $sformatf("format %0d closing %0d misaligned %0d punctured %04h lost %0d sequence %0d tag %04h L-SIG %06h",
                     beat0[3:0], beat0[15:13], beat0[10], beat0[31:16], beat0[39:32], beat0[47:40], beat0[63:48],
                     beat1[23:0]);
  endfunction

  function automatic string got_packet(input int packet);
    return $sformatf("%h %h %h %h (%s)", got_beat[4 * packet], got_beat[4 * packet + 1], got_beat[4 * packet + 2],
                     got_beat[4 * packet + 3], describe(got_beat[4 * packet], got_beat[4 * packet + 1]));
  endfunction

  function automatic string expected_packets(input int point, input int outcome);
    int slot = MAX_OUTCOMES * point + outcome;
    string text = outcome_name[outcome];
    for (int packet = 0; packet < expect_packets[slot]; packet++) begin
      int first = expect_first[slot] + 4 * packet;
      text = {text, $sformatf(" [%s]", describe(expect_beat[first], expect_beat[first + 1]))};
    end
    return text;
  endfunction

  // The sequence number of a point's packets depends on the forms that earlier points took, so it is
  // left out here and checked along the whole run instead.
  function automatic bit packets_match(input int point, input int outcome, input int packet);
    int slot = MAX_OUTCOMES * point + outcome;
    bit [63:0] sequence_field = 64'hFF << 40;
    if (packet + expect_packets[slot] > packet_count)
      return 1'b0;
    for (int index = 0; index < 4 * expect_packets[slot]; index++) begin
      bit [63:0] mask = (index % 4 == 0) ? ~sequence_field : ~64'd0;
      if ((got_beat[4 * packet + index] & mask) !== (expect_beat[expect_first[slot] + index] & mask))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  int outcome_of[$];
  bit trailer_seen = 1'b0;

  // Every PPDU that opens is counted, so the packets must carry the sequence numbers 1, 2, 3 and on
  // with lost_count 0; a gap shows a PPDU counted but not reported. Each point then takes the first of
  // its forms whose packets come next, and the trailer must follow exactly.
  task automatic check_packets();
    int packet = 0;
    for (int index = 0; index < packet_count; index++) begin
      bit [63:0] beat0 = got_beat[4 * index];
      if (beat0[47:40] != 8'(index + 1) || beat0[39:32] != 8'd0)
        fail($sformatf("packet %0d: sequence %0d and lost_count %0d where sequence %0d and lost_count 0 were due: %s",
                       index, beat0[47:40], beat0[39:32], 8'(index + 1), got_packet(index)));
    end
    for (int point = 0; point < point_offset.size(); point++) begin
      int outcome = UNMATCHED;
      for (int candidate = 0; candidate < outcome_name.size() && outcome == UNMATCHED; candidate++)
        if (packets_match(point, candidate, packet))
          outcome = candidate;
      outcome_of.push_back(outcome);
      if (outcome != UNMATCHED) begin
        packet = packet + expect_packets[MAX_OUTCOMES * point + outcome];
      end else begin
        string forms = "";
        for (int candidate = 0; candidate < outcome_name.size(); candidate++)
          forms = {forms, candidate == 0 ? "" : ", ", expected_packets(point, candidate)};
        fail($sformatf("packet %0d (point %0d, offset %0d): got %s, expected one of %s", packet, point,
                       point_offset[point], packet < packet_count ? got_packet(packet) : "no packet", forms));
        if (packet < packet_count)
          packet = packet + 1;
      end
    end
    if (has_trailer) begin
      if (packet >= packet_count) begin
        fail("trailer packet: not received");
      end else begin
        trailer_seen = 1'b1;
        if (got_beat[4 * packet] !== trailer_beat[0] || got_beat[4 * packet + 1] !== trailer_beat[1] ||
            got_beat[4 * packet + 2] !== trailer_beat[2] || got_beat[4 * packet + 3] !== trailer_beat[3])
          fail($sformatf("trailer packet: got %s, expected %h %h %h %h (%s)", got_packet(packet), trailer_beat[0],
                         trailer_beat[1], trailer_beat[2], trailer_beat[3], describe(trailer_beat[0], trailer_beat[1])));
        packet = packet + 1;
      end
    end
    for (; packet < packet_count; packet++)
      fail($sformatf("unexpected packet %0d: %s", packet, got_packet(packet)));
  endtask

  // The last beat of each point's first packet is timed against the edge that samples k = 0 of its
  // symbol 0, positive when the beat comes later.
  task automatic report_points();
    for (int point = 0; point < outcome_of.size(); point++) begin
      string timing = "last beat not seen";
      if (last_beat_time.exists(point_tag[point]) && symbol0_edge.exists(point_start[point]))
        timing = $sformatf("last beat %0.3f ns after the edge that samples k = 0",
                           last_beat_time[point_tag[point]] - symbol0_edge[point_start[point]]);
      $display("point %0d offset %0d: %s, %s", point, point_offset[point], outcome_label(outcome_of[point]), timing);
    end
    if (has_trailer)
      $display("trailer: %s", trailer_seen ? "received" : "not received");
  endtask

  // Along the sweep the packets come later and later relative to symbol 0, so the outcomes must run in
  // the order of the sweep file, and each required one must appear.
  task automatic check_sweep();
    string summary = "";
    string values = "";
    bit seen [MAX_OUTCOMES];
    int last = 0;
    int run_start = 0;
    for (int outcome = 0; outcome < MAX_OUTCOMES; outcome++)
      seen[outcome] = 1'b0;
    for (int point = 0; point < outcome_of.size(); point++) begin
      int outcome = outcome_of[point];
      if (outcome != UNMATCHED) begin
        seen[outcome] = 1'b1;
        if (outcome < last)
          fail($sformatf("point %0d (offset %0d) came out %s after an earlier point came out %s", point,
                         point_offset[point], outcome_name[outcome], outcome_name[last]));
        last = outcome;
      end
      if (point == outcome_of.size() - 1 || outcome_of[point + 1] != outcome) begin
        summary = {summary, summary == "" ? "" : ", ",
                   $sformatf("%s at %0d..%0d", outcome_label(outcome), point_offset[run_start], point_offset[point])};
        run_start = point + 1;
      end
    end
    for (int step = 1; step < enables.size(); step++)
      values = {values, step == 1 ? "" : " then ", $sformatf("%02h", enables[step])};
    $display("SWEEP %s enable %02h to %s, DECODERS %0d, %0.3f ns: %s", sweep_name, enables[0], values, DECODERS,
             period_ns, summary);
    for (int outcome = 0; outcome < outcome_name.size(); outcome++)
      if (outcome_required[outcome] && !seen[outcome])
        fail($sformatf("no point of the sweep came out %s", outcome_name[outcome]));
  endtask

  // MAC SIDE DRIVERS
  bit [63:0] config_data[$];
  bit config_last[$];
  int config_tag[$];                 // CONFIG_TAG written by the packet of each beat, -1 if none
  int config_sent = 0;

  always @(negedge mac_clk) begin
    if (config_fired) begin
      config_fired = 1'b0;
      config_sent = config_sent + 1;
    end
    if (mac_rst_n === 1'b1 && config_sent < config_data.size()) begin
      s_axis_tvalid = 1'b1;
      s_axis_tlast = config_last[config_sent];
      s_axis_tdata = config_data[config_sent];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tdata = 64'd0;
    end
  end

  // WATCHDOG
  longint watchdog_cycles = 0;

  initial begin
    wait (watchdog_cycles > 0);
    #(period_ns * watchdog_cycles);
    fail($sformatf("watchdog expired after %0d core cycles", watchdog_cycles));
    finish_run();
  end

  // CASE EXECUTION
  int stim_position = 0;
  int gap_left = 0;
  int event_position = 0;
  bit end_requested = 1'b0;
  bit tready_level = 1'b1;

  task automatic apply_event(input int position);
    int argument = event_argument[position];
    int tag = -1;
    case (event_kind[position])
      TREADY: tready_level = argument[0];
      CONFIG: begin
        for (int beat = 0; beat < argument; beat++) begin
          bit [63:0] data = event_beat[event_first_beat[position] + beat];
          if (data[63:32] == CONFIG_TAG_ADDRESS)
            tag = int'(data[15:0]);
        end
        for (int beat = 0; beat < argument; beat++) begin
          config_data.push_back(event_beat[event_first_beat[position] + beat]);
          config_last.push_back(beat == argument - 1);
          config_tag.push_back(tag);
        end
      end
      END: end_requested = 1'b1;
    endcase
  endtask

  always @(negedge mac_clk)
    m_axis_tready = tready_level;

  task automatic drive_idle();
    fft_valid = 8'd0;
    for (int antenna = 0; antenna < 8; antenna++) begin
      fft_index[antenna] = 13'd0;
      fft_iq[antenna] = 24'd0;
    end
  endtask

  task automatic drive_stim(input int position);
    fft_valid = stim_mask[position];
    for (int antenna = 0; antenna < 8; antenna++) begin
      fft_index[antenna] = stim_index[position][13 * antenna +: 13];
      fft_iq[antenna] = stim_iq[position][24 * antenna +: 24];
      if (stim_mask[position][antenna] && fft_index[antenna] == 13'd0) begin
        symbol0_driven = 1'b1;
        symbol0_cycle = cycle;
      end
    end
  endtask

  task automatic run_cycle();
    while (event_position < event_cycle.size() && event_cycle[event_position] == cycle) begin
      apply_event(event_position);
      event_position = event_position + 1;
    end
    if (end_requested)
      return;
    if (stim_position < stim_gap.size() && gap_left == 0) begin
      drive_stim(stim_position);
      stim_position = stim_position + 1;
      if (stim_position < stim_gap.size())
        gap_left = stim_gap[stim_position];
    end else begin
      drive_idle();
      if (gap_left > 0)
        gap_left = gap_left - 1;
    end
    @(negedge core_clk);
    cycle = cycle + 1;
  endtask

  initial begin
    longint wait_start;
    if (!$value$plusargs("case=%s", case_folder)) begin
      fail("no +case=FOLDER given");
      finish_run();
    end
    sweep_name = case_folder;
    for (int position = case_folder.len() - 1; position >= 0; position--)
      if (case_folder.getc(position) == "/") begin
        sweep_name = case_folder.substr(position + 1, case_folder.len() - 1);
        break;
      end
    read_stim({case_folder, "/stim.txt"});
    read_events({case_folder, "/events.txt"});
    read_expect({case_folder, "/expect.txt"});
    if (error_count != 0)
      finish_run();
    if (stim_gap.size() > 0)
      gap_left = stim_gap[0];
    watchdog_cycles = (stim_cycles > last_event_cycle ? stim_cycles : last_event_cycle) + RESULT_WAIT_CYCLES +
                      DRAIN_CYCLES + 4 * RESET_MAC_CYCLES;

    // Power-up reset, the core released first and the MAC side one MAC cycle later
    repeat (RESET_MAC_CYCLES) @(negedge mac_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge mac_clk);
    mac_rst_n = 1'b1;
    repeat (6) @(negedge core_clk);

    // Case stimulus and events, the remaining results, then a quiet stretch in which no packet may appear
    while (!end_requested && (stim_position < stim_gap.size() || event_position < event_cycle.size()))
      run_cycle();
    end_requested = 1'b0;
    wait_start = cycle;
    while (packet_count < fewest_packets() && cycle < wait_start + RESULT_WAIT_CYCLES)
      run_cycle();
    repeat (DRAIN_CYCLES)
      run_cycle();

    if (config_sent < config_data.size())
      fail($sformatf("%0d of %0d configuration beats accepted by cycle %0d", config_sent, config_data.size(), cycle));
    for (int point = 0; point < point_offset.size(); point++)
      if (!symbol0_edge.exists(point_start[point]))
        fail($sformatf("no symbol 0 presented at cycle %0d for point %0d", point_start[point], point));
    check_packets();
    report_points();
    check_sweep();
    $display("%0d packets received for %0d points%s", packet_count, point_offset.size(),
             has_trailer ? " and the trailer" : "");
    finish_run();
  end

endmodule
