`timescale 1ns/1ps

module pfc_mac_unit_tb;

    localparam [51:0] DEFAULT_CONFIG = {16'h0000, 4'd3, 5'b11011, 2'd1, 1'b0, 16'hFFFF, 8'hFF};
    localparam int KIND_WRITE = 0;
    localparam int KIND_ABORT = 1;
    localparam int KIND_RESET = 2;
    localparam int READY_HIGH = 0;
    localparam int READY_LOW = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_BUDGET = 3;
    localparam int IDLE_ALWAYS = 0;
    localparam int IDLE_NEVER = 1;
    localparam int IDLE_RANDOM = 2;

    // CLOCKS AND RESETS
    logic core_clk = 1'b0;
    logic mac_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic mac_rst_n = 1'b0;
    int unsigned seed;
    int unsigned random_state;
    int core_phase_ps;
    int mac_phase_ps;
    int errors = 0;
    bit checking = 0;    // flops start at random values until the resets have acted

    // HARNESS
    wire          core_reset_synced;
    logic [1:0]   core_reset_delay;
    wire          core_reset = core_reset_delay[1];
    wire          mac_reset;
    wire          core_reset_in_mac;
    wire          mac_reset_in_core;
    logic         result_valid = 1'b0;
    logic [255:0] result_data = '0;
    logic         ppdu_abort = 1'b0;
    logic         core_idle = 1'b1;
    wire  [63:0]  m_axis_tdata;
    wire          m_axis_tvalid;
    wire          m_axis_tlast;
    logic         m_axis_tready = 1'b1;
    logic [63:0]  s_axis_tdata = '0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tlast = 1'b0;
    wire          s_axis_tready;
    wire          request;
    wire          acknowledge;
    wire  [51:0]  crossing;
    wire  [7:0]   cfg_antenna_enable;
    wire  [15:0]  cfg_channel_mask;
    wire          cfg_usig_second_enable;
    wire  [1:0]   cfg_usig_second_subblock;
    wire  [4:0]   cfg_soft_offset;
    wire  [3:0]   cfg_puncture_shift;
    wire  [15:0]  cfg_config_tag;
    wire  [51:0]  core_config = {cfg_config_tag, cfg_puncture_shift, cfg_soft_offset,
                                 cfg_usig_second_subblock, cfg_usig_second_enable,
                                 cfg_channel_mask, cfg_antenna_enable};

    pfc_reset_sync u_core_reset_sync (
        .clock      (core_clk),
        .reset_in_n (core_rst_n),
        .reset      (core_reset_synced)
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

    // The top delays its own core reset by the two flops of the partition distribution.
    always @(posedge core_clk) begin
        core_reset_delay <= {core_reset_delay[0], core_reset_synced};
    end

    pfc_result_fifo u_result_fifo (
        .core_clk          (core_clk),
        .core_reset        (core_reset),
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

    pfc_config_mac u_config_mac (
        .mac_clk           (mac_clk),
        .reset             (mac_reset),
        .core_reset_in_mac (core_reset_in_mac),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tready     (s_axis_tready),
        .acknowledge       (acknowledge),
        .request           (request),
        .crossing          (crossing)
    );

    pfc_config_core u_config_core (
        .core_clk                 (core_clk),
        .reset                    (core_reset),
        .core_idle                (core_idle),
        .request                  (request),
        .crossing                 (crossing),
        .acknowledge              (acknowledge),
        .cfg_antenna_enable       (cfg_antenna_enable),
        .cfg_channel_mask         (cfg_channel_mask),
        .cfg_usig_second_enable   (cfg_usig_second_enable),
        .cfg_usig_second_subblock (cfg_usig_second_subblock),
        .cfg_soft_offset          (cfg_soft_offset),
        .cfg_puncture_shift       (cfg_puncture_shift),
        .cfg_config_tag           (cfg_config_tag)
    );

    // RANDOM NUMBERS
    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int unsigned random_below(int unsigned limit);
        return random_next() % limit;
    endfunction

    task automatic fail(string message);
        errors = errors + 1;
        $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    endtask

    // AXI4-STREAM RULES
    property m_axis_valid_held;
        @(posedge mac_clk) disable iff (mac_reset || !checking)
            (m_axis_tvalid && !m_axis_tready) |=> m_axis_tvalid;
    endproperty

    property m_axis_payload_held;
        @(posedge mac_clk) disable iff (mac_reset || !checking)
            (m_axis_tvalid && !m_axis_tready) |=> ($stable(m_axis_tdata) && $stable(m_axis_tlast));
    endproperty

    assert property (m_axis_valid_held)
        else $error("m_axis_tvalid fell without a transfer");

    assert property (m_axis_payload_held)
        else $error("m_axis_tdata or m_axis_tlast changed while waiting");

    always @(posedge mac_clk) begin
        if (checking && mac_reset) begin
            assert (!m_axis_tvalid && !s_axis_tready)
                else $error("a MAC-side port is open during the MAC reset");
        end
        if (checking && core_reset_in_mac) begin
            assert (!s_axis_tready)
                else $error("s_axis_tready is high while the core is seen in reset");
        end
        if (checking) begin
            assert (!$isunknown({m_axis_tvalid, s_axis_tready, request}))
                else $error("a MAC-side control output is unknown");
        end
        if (checking && m_axis_tvalid) begin
            assert (!$isunknown({m_axis_tdata, m_axis_tlast}))
                else $error("m_axis payload is unknown while valid");
        end
    end

    always @(posedge core_clk) begin
        if (checking) begin
            assert (!$isunknown({acknowledge, core_config}))
                else $error("a core-side configuration output is unknown");
        end
    end

    // RESULT PRODUCER
    int next_id = 1;
    int traffic_on = 0;
    int traffic_per_mille = 30;
    int abort_per_mille = 3;
    int forced_results = 0;
    int forced_aborts = 0;
    int forced_gap = 0;
    int gap_count = 0;
    int flood = 0;
    logic [255:0] result_table [int];

    function automatic logic [255:0] new_result();
        logic [255:0] data;
        data[31:0] = random_next();
        data[39:32] = 8'h00;
        data[47:40] = random_next();
        data[63:48] = next_id[15:0];
        data[95:64] = random_next();
        data[127:96] = random_next();
        data[159:128] = random_next();
        data[191:160] = random_next();
        data[223:192] = random_next();
        data[255:224] = random_next();
        result_table[next_id] = data;
        next_id = next_id + 1;
        return data;
    endfunction

    always @(posedge core_clk) begin
        result_valid <= 1'b0;
        ppdu_abort <= 1'b0;
        if (flood > 0) begin
            result_valid <= 1'b1;
            result_data <= new_result();
            flood = flood - 1;
        end else if (!core_reset) begin
            if (gap_count > 0) begin
                gap_count = gap_count - 1;
            end else if (forced_results > 0) begin
                result_valid <= 1'b1;
                result_data <= new_result();
                forced_results = forced_results - 1;
                gap_count = forced_gap;
            end else if (traffic_on != 0 && random_below(1000) < traffic_per_mille) begin
                result_valid <= 1'b1;
                result_data <= new_result();
            end
            if (forced_aborts > 0) begin
                ppdu_abort <= 1'b1;
                forced_aborts = forced_aborts - 1;
            end else if (traffic_on != 0 && random_below(1000) < abort_per_mille) begin
                ppdu_abort <= 1'b1;
            end
        end
    end

    // CORE EVENT LOG
    int  log_kind [$];
    int  log_id [$];
    real log_time [$];
    int  write_index [int];

    always @(posedge core_clk) begin
        if (core_reset) begin
            if (log_kind.size() == 0 || log_kind[log_kind.size() - 1] != KIND_RESET) begin
                log_kind.push_back(KIND_RESET);
                log_id.push_back(0);
                log_time.push_back($realtime);
            end
        end else begin
            if (result_valid) begin
                write_index[int'(result_data[63:48])] = log_kind.size();
                log_kind.push_back(KIND_WRITE);
                log_id.push_back(int'(result_data[63:48]));
                log_time.push_back($realtime);
            end
            if (ppdu_abort) begin
                log_kind.push_back(KIND_ABORT);
                log_id.push_back(0);
                log_time.push_back($realtime);
            end
        end
    end

    // RESULT SCOREBOARD
    real         completion_time [$];
    int          epoch_start = 0;
    int          resolved_index = -1;
    int          accepted_in_epoch = 0;
    int          last_accepted_index = -1;
    int          arrived_count = 0;
    int          dropped_count = 0;
    int          last_lost = 0;
    int          arrived [int];
    logic [63:0] packet_beats [0:3];
    int          beat_count = 0;
    int          restarted_packets = 0;
    real         head_rise_time = -1.0;
    real         last_mac_reset_time = -1.0;
    real         previous_mac_edge = 0.0;
    logic        previous_tvalid = 1'b0;
    int          latency_samples = 0;
    real         latency_max_ns = 0.0;
    int          latency_max_edges = 0;
    int          latency_min_edges = 100;

    function automatic int completions_before(real when);
        int count = 0;
        foreach (completion_time[index]) begin
            if (completion_time[index] < when) begin
                count = count + 1;
            end
        end
        return count;
    endfunction

    function automatic int mac_edges_between(real after_time, real until_time);
        int first_edge_ps = mac_phase_ps + 1000;
        int after_ps = int'(after_time * 1000.0);
        int until_ps = int'(until_time * 1000.0);
        return ((until_ps - first_edge_ps) / 2000) - ((after_ps - first_edge_ps) / 2000);
    endfunction

    task automatic finish_packet();
        int id;
        int index;
        int occupancy;
        int lost;
        int start;
        logic [255:0] expected;
        id = int'(packet_beats[0][63:48]);
        if (!write_index.exists(id)) begin
            fail($sformatf("packet with unknown id %0d", id));
            return;
        end
        index = write_index[id];
        if (index < epoch_start || index <= resolved_index) begin
            fail($sformatf("packet %0d arrived twice, out of order or from before a joint reset", id));
            return;
        end

        // drops between the previous packet and this one
        for (int entry = (resolved_index + 1 > epoch_start ? resolved_index + 1 : epoch_start); entry < index; entry++) begin
            if (log_kind[entry] == KIND_WRITE) begin
                occupancy = accepted_in_epoch - completions_before(log_time[entry]);
                if (occupancy < 3) begin
                    fail($sformatf("packet %0d dropped with only %0d packets queued", log_id[entry], occupancy));
                end
                dropped_count = dropped_count + 1;
            end
        end
        occupancy = accepted_in_epoch - completions_before(log_time[index]);
        if (occupancy > 3) begin
            fail($sformatf("packet %0d accepted with %0d packets queued", id, occupancy));
        end

        // lost count since the previous packet
        lost = 0;
        start = last_accepted_index >= epoch_start ? last_accepted_index + 1 : epoch_start;
        for (int entry = start; entry < index; entry++) begin
            if (log_kind[entry] == KIND_RESET) begin
                lost = 0;
            end else if (lost < 255) begin
                lost = lost + 1;
            end
        end
        expected = result_table[id];
        expected[39:32] = lost[7:0];
        for (int beat = 0; beat < 4; beat++) begin
            if (packet_beats[beat] !== expected[64 * beat +: 64]) begin
                fail($sformatf("packet %0d beat %0d is %h, expected %h", id, beat, packet_beats[beat], expected[64 * beat +: 64]));
            end
        end

        // latency of a packet that found the FIFO empty
        if (occupancy == 0 && head_rise_time > log_time[index] && last_mac_reset_time < log_time[index]) begin
            int edges;
            edges = mac_edges_between(log_time[index], head_rise_time);
            latency_samples = latency_samples + 1;
            if (head_rise_time - log_time[index] > latency_max_ns) begin
                latency_max_ns = head_rise_time - log_time[index];
            end
            if (edges > latency_max_edges) begin
                latency_max_edges = edges;
            end
            if (edges < latency_min_edges) begin
                latency_min_edges = edges;
            end
        end

        accepted_in_epoch = accepted_in_epoch + 1;
        resolved_index = index;
        last_accepted_index = index;
        last_lost = lost;
        arrived[id] = 1;
        arrived_count = arrived_count + 1;
    endtask

    always @(posedge mac_clk) begin
        if (!checking) begin
            beat_count = 0;
        end else if (mac_reset) begin
            if (beat_count != 0) begin
                restarted_packets = restarted_packets + 1;
            end
            beat_count = 0;
            last_mac_reset_time = $realtime;
            head_rise_time = -1.0;
        end else begin
            if (m_axis_tvalid && !previous_tvalid && beat_count == 0) begin
                head_rise_time = previous_mac_edge;
            end
            if (m_axis_tvalid && m_axis_tready) begin
                packet_beats[beat_count] = m_axis_tdata;
                if (m_axis_tlast != (beat_count == 3)) begin
                    fail($sformatf("m_axis_tlast is %0d on beat %0d", m_axis_tlast, beat_count));
                end
                if (beat_count == 3) begin
                    completion_time.push_back($realtime);
                    finish_packet();
                    beat_count = 0;
                    head_rise_time = -1.0;
                end else begin
                    beat_count = beat_count + 1;
                end
            end
        end
        previous_tvalid = m_axis_tvalid;
        previous_mac_edge = $realtime;
    end

    // READY AND IDLE PATTERNS
    int ready_mode = READY_HIGH;
    int ready_budget = 0;
    int idle_mode = IDLE_ALWAYS;

    always @(posedge mac_clk) begin
        if (m_axis_tvalid && m_axis_tready && ready_budget > 0) begin
            ready_budget = ready_budget - 1;
        end
        case (ready_mode)
            READY_HIGH: m_axis_tready <= 1'b1;
            READY_LOW: m_axis_tready <= 1'b0;
            READY_BUDGET: m_axis_tready <= ready_budget > 0;
            default: m_axis_tready <= random_below(100) < 60;
        endcase
    end

    always @(posedge core_clk) begin
        case (idle_mode)
            IDLE_ALWAYS: core_idle <= 1'b1;
            IDLE_NEVER: core_idle <= 1'b0;
            default: begin
                if (random_below(100) < 5) begin
                    core_idle <= !core_idle;
                end
            end
        endcase
    end

    // CONFIGURATION SENDER
    logic [63:0] send_beats [$];
    bit          send_lasts [$];
    bit          sending_midway = 0;
    int          config_tag_next = 16'h0100;

    always @(posedge mac_clk) begin
        if (s_axis_tvalid && s_axis_tready) begin
            sending_midway = !send_lasts[0];
            void'(send_beats.pop_front());
            void'(send_lasts.pop_front());
        end
        // The sender is reset with the MAC domain and gives up the rest of its packet.
        if (mac_reset && sending_midway) begin
            while (send_lasts.size() > 0 && !send_lasts[0]) begin
                void'(send_beats.pop_front());
                void'(send_lasts.pop_front());
            end
            if (send_lasts.size() > 0) begin
                void'(send_beats.pop_front());
                void'(send_lasts.pop_front());
            end
            sending_midway = 0;
        end
        if (send_beats.size() > 0) begin
            s_axis_tvalid <= 1'b1;
            s_axis_tdata <= send_beats[0];
            s_axis_tlast <= send_lasts[0];
        end else begin
            s_axis_tvalid <= 1'b0;
            s_axis_tdata <= {random_next(), random_next()};
            s_axis_tlast <= 1'b0;
        end
    end

    function automatic logic [63:0] config_beat(int address, int unsigned data);
        logic [15:0] ignored;
        ignored = random_next();
        return {ignored, address[15:0], data[31:0]};
    endfunction

    // Queue a packet of random writes, ending with a new CONFIG_TAG so that every packet
    // leaves a configuration that no earlier packet left.
    task automatic queue_config_packet(int length);
        for (int beat = 0; beat < length - 1; beat++) begin
            int address;
            address = random_below(100) < 15 ? 6 + random_below(20) : random_below(6);
            send_beats.push_back(config_beat(address, random_next()));
            send_lasts.push_back(1'b0);
        end
        send_beats.push_back(config_beat(5, config_tag_next));
        send_lasts.push_back(1'b1);
        config_tag_next = config_tag_next + 1;
    endtask

    // CONFIGURATION MODEL
    logic [51:0] model_staging = DEFAULT_CONFIG;
    logic [51:0] allowed_state [$];
    int          capture_floor = 0;
    int          captured_index [$];
    logic        model_in_reset = 1'b0;
    real         crossing_change_time = 0.0;

    function automatic logic [51:0] apply_beat(logic [51:0] state, logic [63:0] beat);
        logic [51:0] next_state;
        next_state = state;
        case (beat[47:32])
            16'h0000: next_state[7:0] = beat[7:0];
            16'h0001: next_state[23:8] = beat[15:0];
            16'h0002: next_state[26:24] = beat[2:0];
            16'h0003: next_state[31:27] = beat[4:0];
            16'h0004: next_state[35:32] = beat[3:0];
            16'h0005: next_state[51:36] = beat[15:0];
            default: next_state = state;
        endcase
        return next_state;
    endfunction

    always @(posedge mac_clk) begin
        if (!checking) begin
            model_in_reset = 1'b0;
        end else if (mac_reset) begin
            if (!model_in_reset) begin
                allowed_state.push_back(DEFAULT_CONFIG);
            end
            model_staging = DEFAULT_CONFIG;
            model_in_reset = 1'b1;
        end else begin
            model_in_reset = 1'b0;
            if (s_axis_tvalid && s_axis_tready) begin
                model_staging = apply_beat(model_staging, s_axis_tdata);
                if (s_axis_tlast) begin
                    allowed_state.push_back(model_staging);
                end
            end
        end
    end

    always @(crossing) begin
        crossing_change_time = $realtime;
    end

    logic        previous_acknowledge = 1'b0;
    logic        previous_core_reset = 1'b1;
    logic [51:0] previous_crossing = '0;
    real         previous_core_edge = 0.0;
    int          capture_count = 0;

    always @(posedge core_clk) begin
        if (checking && acknowledge !== previous_acknowledge && previous_core_reset === 1'b0) begin
            int found;
            found = -1;
            capture_count = capture_count + 1;
            if (core_config !== previous_crossing) begin
                fail($sformatf("core captured %h while the crossing register held %h", core_config, previous_crossing));
            end
            if (previous_core_edge - crossing_change_time < 2.3) begin
                fail("core captured the crossing register less than two core cycles after it changed");
            end
            for (int index = capture_floor; index < allowed_state.size(); index++) begin
                if (found < 0 && allowed_state[index] == core_config) begin
                    found = index;
                end
            end
            if (found < 0) begin
                fail($sformatf("core captured %h, which no whole packet left (or an older one)", core_config));
            end else begin
                capture_floor = found;
                captured_index.push_back(found);
            end
        end
        if (checking && core_reset && previous_core_reset && core_config !== DEFAULT_CONFIG) begin
            fail("core configuration is not at its defaults during the core reset");
        end
        previous_acknowledge = acknowledge;
        previous_core_reset = core_reset;
        previous_crossing = crossing;
        previous_core_edge = $realtime;
    end

    // SCENARIO HELPERS
    task automatic wait_mac(int cycles);
        repeat (cycles) @(posedge mac_clk);
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_quiet();
        int quiet;
        quiet = 0;
        while (quiet < 30) begin
            @(posedge mac_clk);
            if (m_axis_tvalid || forced_results > 0 || gap_count > 0 || flood > 0) begin
                quiet = 0;
            end else begin
                quiet = quiet + 1;
            end
        end
    endtask

    // Settled means nothing left to send, no open request and an empty staging copy.
    task automatic wait_config_settled();
        int quiet;
        quiet = 0;
        while (quiet < 40) begin
            @(posedge mac_clk);
            if (send_beats.size() > 0 || request !== acknowledge || (!s_axis_tready && !mac_reset && !core_reset_in_mac)) begin
                quiet = 0;
            end else begin
                quiet = quiet + 1;
            end
        end
    endtask

    task automatic wait_forced_done();
        while (forced_results > 0 || gap_count > 0 || flood > 0) begin
            @(posedge core_clk);
        end
        wait_core(4);
    endtask

    task automatic check_core_config(logic [51:0] expected, string context_name);
        if (core_config !== expected) begin
            fail($sformatf("%s: core configuration %h, expected %h", context_name, core_config, expected));
        end
        if (crossing !== expected) begin
            fail($sformatf("%s: crossing register %h, expected %h", context_name, crossing, expected));
        end
    endtask

    task automatic assert_core_reset(int hold_mac_cycles);
        #(0.1 + random_below(1900) / 1000.0);
        core_rst_n = 1'b0;
        wait_mac(hold_mac_cycles);
        #(random_below(1900) / 1000.0);
        core_rst_n = 1'b1;
    endtask

    task automatic assert_mac_reset(int hold_mac_cycles);
        #(0.1 + random_below(1900) / 1000.0);
        mac_rst_n = 1'b0;
        wait_mac(hold_mac_cycles);
        #(random_below(1900) / 1000.0);
        mac_rst_n = 1'b1;
    endtask

    task automatic wait_out_of_reset();
        while (core_reset || mac_reset || core_reset_in_mac || mac_reset_in_core) begin
            @(posedge mac_clk);
        end
        wait_mac(4);
    endtask

    // FIRST ACCEPT MEASUREMENTS
    // Each release falls 0.6 ns after a clock edge, so E0, the first edge that samples the pin
    // high, is the next edge of that clock. Results are edge numbers counted from E0.
    task automatic measure_mac_side(output int ready_edge, output int accept_edge, output int valid_edge);
        ready_edge = -1;
        accept_edge = -1;
        valid_edge = -1;
        for (int edge_number = 0; edge_number < 30; edge_number++) begin
            @(posedge mac_clk);
            if (s_axis_tready && ready_edge < 0) begin
                ready_edge = edge_number - 1;
            end
            if (s_axis_tvalid && s_axis_tready && accept_edge < 0) begin
                accept_edge = edge_number;
            end
            if (m_axis_tvalid && valid_edge < 0) begin
                valid_edge = edge_number - 1;
            end
        end
    endtask

    task automatic check_figure(string what, int measured, int expected);
        if (measured != expected) begin
            fail($sformatf("%s at edge %0d, expected %0d", what, measured, expected));
        end
    endtask

    // SCENARIOS
    int figure_mac_ready_edge;
    int figure_mac_accept_edge;
    int figure_mac_valid_edge;
    int figure_core_ready_edge;
    int figure_core_accept_edge;
    int figure_joint_ready_edge;
    int figure_joint_accept_edge;
    int figure_core_result_edge;

    task automatic scenario_power_up();
        int order;
        core_rst_n = 1'b0;
        mac_rst_n = 1'b0;
        order = random_below(3);
        #(40.0 + random_below(4000) / 1000.0);
        if (order == 0) begin
            core_rst_n = 1'b1;
            #(random_below(9000) / 1000.0);
            mac_rst_n = 1'b1;
        end else if (order == 1) begin
            mac_rst_n = 1'b1;
            #(random_below(9000) / 1000.0);
            core_rst_n = 1'b1;
        end else begin
            core_rst_n = 1'b1;
            mac_rst_n = 1'b1;
        end
        wait_out_of_reset();
        wait_config_settled();
        check_core_config(DEFAULT_CONFIG, "after power-up");
        if (m_axis_tvalid) begin
            fail("m_axis_tvalid is high after power-up with nothing written");
        end
    endtask

    task automatic scenario_traffic(int packets);
        int target;
        target = arrived_count + packets;
        ready_mode = READY_RANDOM;
        idle_mode = IDLE_RANDOM;
        traffic_on = 1;
        while (arrived_count < target) begin
            traffic_per_mille = random_below(100) < 15 ? 400 : 30;
            wait_mac(50);
            if (random_below(100) < 20) begin
                queue_config_packet(1 + random_below(4));
            end
        end
        traffic_on = 0;
        ready_mode = READY_HIGH;
        wait_quiet();
        idle_mode = IDLE_ALWAYS;
        wait_config_settled();
        check_core_config(allowed_state[allowed_state.size() - 1], "after traffic");
    endtask

    task automatic scenario_fifo_full();
        int first;
        ready_mode = READY_HIGH;
        wait_quiet();
        ready_mode = READY_LOW;
        wait_mac(2);
        first = next_id;
        forced_gap = 12;
        forced_results = 6;
        wait_forced_done();
        wait_core(40);
        ready_mode = READY_HIGH;
        wait_quiet();
        for (int id = first; id < first + 4; id++) begin
            if (!arrived.exists(id)) begin
                fail($sformatf("FIFO full: packet %0d of the first four did not arrive", id));
            end
        end
        for (int id = first + 4; id < first + 6; id++) begin
            if (arrived.exists(id)) begin
                fail($sformatf("FIFO full: packet %0d arrived although the FIFO was full", id));
            end
        end
        forced_results = 1;
        wait_quiet();
        if (!arrived.exists(first + 6) || last_lost != 2) begin
            fail($sformatf("FIFO full: next packet reported lost_count %0d, expected 2", last_lost));
        end
        forced_gap = 0;
    endtask

    task automatic scenario_aborts();
        wait_quiet();
        forced_aborts = 300;
        wait_core(320);
        forced_results = 1;
        wait_quiet();
        if (last_lost != 255) begin
            fail($sformatf("lost_count after 300 aborts is %0d, expected 255", last_lost));
        end
        forced_aborts = 3;
        wait_core(10);
        forced_results = 1;
        wait_quiet();
        if (last_lost != 3) begin
            fail($sformatf("lost_count after 3 aborts is %0d, expected 3", last_lost));
        end
    endtask

    task automatic scenario_core_reset_alone();
        int first;
        int transfers_in_reset;
        wait_quiet();
        ready_mode = READY_LOW;
        wait_mac(2);
        first = next_id;
        forced_gap = 3;
        forced_results = 4;
        wait_forced_done();
        wait_core(10);
        forced_gap = 0;
        ready_mode = READY_RANDOM;
        transfers_in_reset = 0;
        fork
            assert_core_reset(20);
            begin
                wait_mac(3);
                while (core_reset_in_mac || !core_rst_n) begin
                    @(posedge mac_clk);
                    if (m_axis_tvalid && m_axis_tready && core_reset_in_mac) begin
                        transfers_in_reset = transfers_in_reset + 1;
                    end
                end
            end
        join
        ready_mode = READY_HIGH;
        wait_out_of_reset();
        wait_quiet();
        for (int id = first; id < first + 4; id++) begin
            if (!arrived.exists(id)) begin
                fail($sformatf("core reset alone: committed packet %0d was not sent", id));
            end
        end
        if (transfers_in_reset == 0) begin
            fail("core reset alone: no beat was sent while the core was in reset");
        end
        wait_config_settled();
        check_core_config(allowed_state[allowed_state.size() - 1], "after core reset alone");
    endtask

    task automatic scenario_mac_reset_alone(int beats_before);
        int first;
        int restarted;
        wait_quiet();
        ready_mode = READY_LOW;
        wait_mac(2);
        first = next_id;
        forced_gap = 2;
        forced_results = 3;
        wait_forced_done();
        forced_gap = 0;
        ready_budget = beats_before;
        ready_mode = READY_BUDGET;
        while (ready_budget > 0) begin
            @(posedge mac_clk);
        end
        wait_mac(2 + random_below(3));
        restarted = restarted_packets;
        assert_mac_reset(20);
        ready_mode = READY_RANDOM;
        wait_out_of_reset();
        ready_mode = READY_HIGH;
        wait_quiet();
        for (int id = first; id < first + 3; id++) begin
            if (!arrived.exists(id)) begin
                fail($sformatf("MAC reset alone: packet %0d was lost", id));
            end
        end
        if (restarted_packets != restarted + 1) begin
            fail("MAC reset alone: the interrupted packet was not restarted");
        end
        wait_config_settled();
        check_core_config(DEFAULT_CONFIG, "after MAC reset alone");
    endtask

    task automatic scenario_config_busy();
        int floor_before;
        int stalled;
        wait_config_settled();
        idle_mode = IDLE_NEVER;
        wait_core(4);
        floor_before = allowed_state.size();
        for (int packet = 0; packet < 5; packet++) begin
            queue_config_packet(1 + random_below(5));
        end
        stalled = 0;
        repeat (300) begin
            @(posedge mac_clk);
            if (s_axis_tvalid && !s_axis_tready) begin
                stalled = stalled + 1;
            end
        end
        if (stalled == 0) begin
            fail("configuration while busy: s_axis never stalled");
        end
        if (capture_count_since(floor_before) != 0) begin
            fail("configuration while busy: the core took a configuration while not idle");
        end
        idle_mode = IDLE_RANDOM;
        wait_config_settled();
        idle_mode = IDLE_ALWAYS;
        wait_config_settled();
        for (int index = floor_before; index < allowed_state.size(); index++) begin
            bit seen;
            seen = 0;
            foreach (captured_index[entry]) begin
                if (captured_index[entry] == index) begin
                    seen = 1;
                end
            end
            if (!seen) begin
                fail($sformatf("configuration while busy: packet state %0d never reached the core", index));
            end
        end
        check_core_config(allowed_state[allowed_state.size() - 1], "after back-to-back packets");
    endtask

    function automatic int capture_count_since(int floor_index);
        int count = 0;
        foreach (captured_index[entry]) begin
            if (captured_index[entry] >= floor_index) begin
                count = count + 1;
            end
        end
        return count;
    endfunction

    task automatic scenario_config_core_reset_midway();
        int accepted_before;
        wait_config_settled();
        queue_config_packet(8);
        accepted_before = allowed_state.size();
        while (!(s_axis_tvalid && s_axis_tready)) begin
            @(posedge mac_clk);
        end
        @(posedge mac_clk);
        assert_core_reset(20);
        wait_out_of_reset();
        wait_config_settled();
        if (allowed_state.size() != accepted_before + 1) begin
            fail("configuration paused by a core reset did not complete");
        end
        check_core_config(allowed_state[allowed_state.size() - 1], "after core reset in mid-packet");
    endtask

    task automatic scenario_config_mac_reset_open_request();
        wait_config_settled();
        idle_mode = IDLE_NEVER;
        wait_core(4);
        queue_config_packet(2);
        wait_mac(30);
        if (request === acknowledge) begin
            fail("MAC reset with an open request: no request was open");
        end
        assert_mac_reset(20);
        wait_mac(40);
        idle_mode = IDLE_ALWAYS;
        wait_out_of_reset();
        wait_config_settled();
        check_core_config(DEFAULT_CONFIG, "after MAC reset with an open request");
    endtask

    task automatic scenario_joint_reset_pending();
        int first;
        wait_quiet();
        ready_mode = READY_LOW;
        wait_mac(2);
        first = next_id;
        forced_gap = 3;
        forced_results = 3;
        wait_forced_done();
        forced_gap = 0;
        queue_config_packet(2);
        wait_mac(10);
        #(random_below(1900) / 1000.0);
        core_rst_n = 1'b0;
        #(random_below(5000) / 1000.0);
        mac_rst_n = 1'b0;
        wait_mac(12);
        epoch_start = log_kind.size();
        resolved_index = epoch_start - 1;
        last_accepted_index = -1;
        accepted_in_epoch = 0;
        completion_time.delete();
        wait_mac(12);
        #(random_below(1900) / 1000.0);
        mac_rst_n = 1'b1;
        #(random_below(5000) / 1000.0);
        core_rst_n = 1'b1;
        ready_mode = READY_HIGH;
        wait_out_of_reset();
        wait_quiet();
        forced_results = 1;
        wait_quiet();
        for (int id = first; id < first + 3; id++) begin
            if (arrived.exists(id)) begin
                fail($sformatf("joint reset: packet %0d from before the reset was sent", id));
            end
        end
        if (!arrived.exists(first + 3)) begin
            fail("joint reset: the first packet after the reset did not arrive");
        end
        wait_config_settled();
        check_core_config(allowed_state[allowed_state.size() - 1], "after joint reset");
    endtask

    task automatic scenario_first_accept();
        int ready_edge;
        int accept_edge;
        int valid_edge;
        int first;
        int edge_number;

        // MAC reset alone, with a beat offered throughout and a packet waiting on m_axis
        wait_quiet();
        wait_config_settled();
        ready_mode = READY_LOW;
        forced_results = 1;
        wait_forced_done();
        wait_core(20);
        @(posedge mac_clk);
        mac_rst_n = 1'b0;
        wait_mac(20);
        queue_config_packet(1);
        @(posedge mac_clk);
        #0.6;
        mac_rst_n = 1'b1;
        measure_mac_side(ready_edge, accept_edge, valid_edge);
        figure_mac_ready_edge = ready_edge;
        figure_mac_accept_edge = accept_edge;
        figure_mac_valid_edge = valid_edge;
        ready_mode = READY_HIGH;
        wait_quiet();
        wait_config_settled();

        // core reset alone
        @(posedge mac_clk);
        core_rst_n = 1'b0;
        wait_mac(20);
        queue_config_packet(1);
        @(posedge mac_clk);
        #0.6;
        core_rst_n = 1'b1;
        measure_mac_side(ready_edge, accept_edge, valid_edge);
        figure_core_ready_edge = ready_edge;
        figure_core_accept_edge = accept_edge;
        wait_out_of_reset();
        wait_config_settled();

        // joint reset, both pins released together
        epoch_start = log_kind.size();
        resolved_index = epoch_start - 1;
        last_accepted_index = -1;
        accepted_in_epoch = 0;
        completion_time.delete();
        @(posedge mac_clk);
        core_rst_n = 1'b0;
        mac_rst_n = 1'b0;
        wait_mac(20);
        queue_config_packet(1);
        @(posedge mac_clk);
        #0.6;
        core_rst_n = 1'b1;
        mac_rst_n = 1'b1;
        measure_mac_side(ready_edge, accept_edge, valid_edge);
        figure_joint_ready_edge = ready_edge;
        figure_joint_accept_edge = accept_edge;
        wait_out_of_reset();
        wait_config_settled();

        // first result written after a core reset, one result offered on every core edge
        wait_quiet();
        @(posedge core_clk);
        core_rst_n = 1'b0;
        wait_core(40);
        @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
        first = next_id;
        flood = 12;
        wait_core(20);
        wait_out_of_reset();
        wait_quiet();
        forced_results = 1;
        wait_quiet();
        // The result offered after edge n is sampled on edge n + 1.
        figure_core_result_edge = -1;
        for (edge_number = 11; edge_number >= 0; edge_number--) begin
            if (arrived.exists(first + edge_number)) begin
                figure_core_result_edge = edge_number + 1;
            end
        end
    endtask

    // MAIN SEQUENCE
    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
        if (random_state == 0) begin
            random_state = 1;
        end
        core_phase_ps = random_below(1176);
        mac_phase_ps = random_below(2000);
        $display("seed %0d, core_clk phase %0d ps, mac_clk phase %0d ps", seed, core_phase_ps, mac_phase_ps);
        fork
            begin
                #(core_phase_ps * 1ps);
                forever #0.588 core_clk = !core_clk;
            end
            begin
                #(mac_phase_ps * 1ps);
                forever #1.0 mac_clk = !mac_clk;
            end
            begin
                #400us;
                $display("BENCH FAIL: watchdog");
                $finish;
            end
        join_none

        #20;
        checking = 1;
        scenario_power_up();
        scenario_traffic(150);
        scenario_fifo_full();
        scenario_aborts();
        scenario_core_reset_alone();
        for (int beats = 1; beats <= 3; beats++) begin
            scenario_mac_reset_alone(beats);
        end
        scenario_config_busy();
        scenario_config_core_reset_midway();
        scenario_config_mac_reset_open_request();
        scenario_joint_reset_pending();
        scenario_traffic(100);
        scenario_first_accept();

        forced_results = 1;
        wait_quiet();
        $display("packets %0d arrived, %0d dropped, %0d restarted after a MAC reset, %0d configuration captures",
                 arrived_count, dropped_count, restarted_packets, capture_count);
        $display("FIGURE fifo_latency_mac_edges_min %0d", latency_min_edges);
        $display("FIGURE fifo_latency_mac_edges_max %0d", latency_max_edges);
        $display("FIGURE fifo_latency_ns_max %0.3f", latency_max_ns);
        $display("FIGURE fifo_latency_samples %0d", latency_samples);
        $display("FIGURE mac_reset_s_axis_tready_edge %0d", figure_mac_ready_edge);
        $display("FIGURE mac_reset_s_axis_accept_edge %0d", figure_mac_accept_edge);
        $display("FIGURE mac_reset_m_axis_tvalid_edge %0d", figure_mac_valid_edge);
        $display("FIGURE core_reset_s_axis_tready_edge %0d", figure_core_ready_edge);
        $display("FIGURE core_reset_s_axis_accept_edge %0d", figure_core_accept_edge);
        $display("FIGURE joint_reset_s_axis_tready_edge %0d", figure_joint_ready_edge);
        $display("FIGURE joint_reset_s_axis_accept_edge %0d", figure_joint_accept_edge);
        $display("FIGURE core_reset_result_write_edge %0d", figure_core_result_edge);
        if (latency_samples == 0) begin
            fail("no latency sample was taken");
        end
        check_figure("s_axis_tready after a MAC reset", figure_mac_ready_edge, 4);
        check_figure("first s_axis beat after a MAC reset", figure_mac_accept_edge, 5);
        check_figure("m_axis_tvalid after a MAC reset", figure_mac_valid_edge, 4);
        check_figure("s_axis_tready after a core reset", figure_core_ready_edge, 3);
        check_figure("first s_axis beat after a core reset", figure_core_accept_edge, 4);
        check_figure("s_axis_tready after a joint reset", figure_joint_ready_edge, 4);
        check_figure("first s_axis beat after a joint reset", figure_joint_accept_edge, 5);
        check_figure("first result written after a core reset", figure_core_result_edge, 6);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
