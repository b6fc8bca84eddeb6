`timescale 1ns/1ps

module pfc_antenna_unit_tb;

    localparam int LATENCY = 5;

    // CLOCK AND PINS
    reg core_clk = 1'b0;
    always #0.588 core_clk = ~core_clk;

    reg        core_rst_n = 1'b0;
    reg        fft_valid = 1'b0;
    reg [11:0] fft_i = 12'd0;
    reg [11:0] fft_q = 12'd0;
    reg [12:0] fft_index = 13'd0;
    reg        cfg_enable = 1'b1;

    wire        prod_valid;
    wire [12:0] prod_index;
    wire [19:0] prod_re;
    wire [19:0] prod_im;
    wire [19:0] prod_gain;
    wire        noise_valid;
    wire [3:0]  noise_subchannel;
    wire [23:0] noise_power;
    wire [1:0]  scan_out;

    pfc_antenna dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .fft_valid(fft_valid),
        .fft_i(fft_i),
        .fft_q(fft_q),
        .fft_index(fft_index),
        .cfg_enable(cfg_enable),
        .prod_valid(prod_valid),
        .prod_index(prod_index),
        .prod_re(prod_re),
        .prod_im(prod_im),
        .prod_gain(prod_gain),
        .noise_valid(noise_valid),
        .noise_subchannel(noise_subchannel),
        .noise_power(noise_power),
        .scan_en(1'b0),
        .scan_in(2'b00),
        .scan_out(scan_out)
    );

    // CASE FILES
    typedef struct {
        bit        is_enable;
        bit        is_reset;
        int        reset_cycles;
        int        gap;
        bit        valid;
        bit [12:0] index;
        bit [23:0] iq;
    } stimulus_t;

    stimulus_t stimulus[$];
    bit [12:0] expect_index[$];
    bit [59:0] expect_value[$];
    bit [27:0] expect_noise[$];
    int errors = 0;
    longint edge_count = 0;

    task automatic error(input string text);
        errors++;
        if (errors <= 10)
            $display("ERROR %s at edge %0d", text, edge_count);
    endtask

    task automatic read_case(input string folder);
        int file;
        string line;
        stimulus_t entry;
        bit [3:0] valid;
        bit [12:0] index;
        bit [19:0] re, im, gain;
        bit [3:0] subchannel;
        bit [23:0] power;
        file = $fopen({folder, "/stim.txt"}, "r");
        if (file == 0)
            $fatal(1, "no stim.txt in %s", folder);
        while ($fgets(line, file) > 0) begin
            entry = '{default: 0};
            if ($sscanf(line, "W %d %h %h %h", entry.gap, valid, entry.index, entry.iq) == 4) begin
                entry.valid = valid[0];
                stimulus.push_back(entry);
            end else if ($sscanf(line, "E %d %h", entry.gap, valid) == 2) begin
                entry.is_enable = 1'b1;
                entry.valid = valid[0];
                stimulus.push_back(entry);
            end else if ($sscanf(line, "R %d %d", entry.gap, entry.reset_cycles) == 2) begin
                entry.is_reset = 1'b1;
                stimulus.push_back(entry);
            end
        end
        $fclose(file);
        file = $fopen({folder, "/expect.txt"}, "r");
        if (file == 0)
            $fatal(1, "no expect.txt in %s", folder);
        while ($fgets(line, file) > 0) begin
            if ($sscanf(line, "P %h %h %h %h", index, re, im, gain) == 4) begin
                expect_index.push_back(index);
                expect_value.push_back({re, im, gain});
            end else if ($sscanf(line, "N %h %h", subchannel, power) == 2) begin
                expect_noise.push_back({subchannel, power});
            end
        end
        $fclose(file);
    endtask

    // MONITOR
    // Runs at the falling edge: outputs show what the last rising edge loaded, and the
    // pins show what it sampled.
    longint accepted_edge[$];
    bit [12:0] accepted_index[$];
    bit reset_n_sampled = 1'b0;
    bit enable_sampled = 1'b1;
    int product_count = 0;
    int noise_count = 0;
    int latency_min = 1000;
    int latency_max = -1;
    int reads = 0;
    int writes = 0;
    int expected_writes = 0;
    bit read_expected = 1'b0;
    bit word_read [448];             // words read in the current burst of symbol 1

    always @(posedge core_clk)
        edge_count++;

    task automatic check_product();
        int latency;
        bit [12:0] index;
        if (!prod_valid) begin
            if (prod_index != 0 || prod_re != 0 || prod_im != 0 || prod_gain != 0)
                error("product outputs not zero without prod_valid");
            return;
        end
        if (accepted_edge.size() == 0) begin
            error("product without an accepted subcarrier");
        end else begin
            latency = int'(edge_count - accepted_edge.pop_front());
            index = accepted_index.pop_front();
            latency_min = latency < latency_min ? latency : latency_min;
            latency_max = latency > latency_max ? latency : latency_max;
            if (latency != LATENCY)
                error($sformatf("latency %0d for index %h", latency, index));
            if (prod_index != index)
                error($sformatf("prod_index %h, accepted %h", prod_index, index));
        end
        if (product_count >= expect_index.size())
            error("more products than expected");
        else if (prod_index != expect_index[product_count]
                 || {prod_re, prod_im, prod_gain} != expect_value[product_count])
            error($sformatf("product %0d: got %h %h %h %h, expected %h %h", product_count,
                            prod_index, prod_re, prod_im, prod_gain,
                            expect_index[product_count], expect_value[product_count]));
        product_count++;
    endtask

    task automatic check_noise();
        if (!noise_valid) begin
            if (noise_subchannel != 0 || noise_power != 0)
                error("noise outputs not zero without noise_valid");
            return;
        end
        if (noise_count >= expect_noise.size())
            error("more noise outputs than expected");
        else if ({noise_subchannel, noise_power} != expect_noise[noise_count])
            error($sformatf("noise %0d: got %h %h, expected %h", noise_count,
                            noise_subchannel, noise_power, expect_noise[noise_count]));
        noise_count++;
    endtask

    // BANK ACCESSES
    // Estimate-store accesses per symbol. The read for a subcarrier shows on the macro pins at the
    // falling edge after the edge that took it, and the writes are counted.
    task automatic expect_accesses(input bit [12:0] index);
        int symbol = index[12:10];
        int position = index[9:0] % 56;
        if (symbol >= 2) begin
            read_expected = 1'b1;
        end else if (symbol == 1) begin
            read_expected = !word_read[index[9:1]];
            word_read[index[9:1]] = 1'b1;
        end
        if (symbol != 1)
            word_read = '{default: 1'b0};
        if (symbol == 0 && position % 2 == 1)
            expected_writes++;
        if (symbol == 1 && position % 2 == 1 && position >= 3)
            expected_writes += position == 55 ? 2 : 1;
        if (symbol == 2 && (position == 1 || position == 55))
            expected_writes++;
    endtask

    // A held write must never be replaced before it reaches its bank. A netlist run
    // (+define+NETLIST) has no such names.
    task automatic check_store();
`ifndef NETLIST
        int bank_reads;
        if (|(dut.u_store.request_valid & dut.u_store.held_valid & dut.u_store.bank_read))
            error("store write request while a held write is blocked");
        if (|(dut.u_store.bank_read & dut.u_store.bank_write))
            error("read and write in one bank in one cycle");
        bank_reads = int'(dut.u_store.u_bank0.u_macro.ce_in && !dut.u_store.u_bank0.u_macro.we_in)
                   + int'(dut.u_store.u_bank1.u_macro.ce_in && !dut.u_store.u_bank1.u_macro.we_in);
        if (bank_reads != int'(read_expected))
            error($sformatf("%0d estimate bank reads, expected %0d", bank_reads, read_expected));
        reads += bank_reads;
        writes += int'(dut.u_store.u_bank0.u_macro.ce_in && dut.u_store.u_bank0.u_macro.we_in)
                + int'(dut.u_store.u_bank1.u_macro.ce_in && dut.u_store.u_bank1.u_macro.we_in);
`endif
    endtask

    always @(negedge core_clk) begin
        read_expected = 1'b0;
        if (fft_valid && enable_sampled && reset_n_sampled) begin
            accepted_edge.push_back(edge_count);
            accepted_index.push_back(fft_index);
            expect_accesses(fft_index);
        end

        // A low sample of core_rst_n drops the subcarriers taken on this edge and the four before it
        if (!core_rst_n) begin
            while (accepted_edge.size() > 0 && accepted_edge[$] >= edge_count - 4) begin
                void'(accepted_edge.pop_back());
                void'(accepted_index.pop_back());
            end
            word_read = '{default: 1'b0};
        end
        reset_n_sampled = core_rst_n;
        enable_sampled = cfg_enable;

        // Outputs are judged from the fourth edge of reset on.
        if (edge_count >= 4) begin
            if ($isunknown({prod_valid, prod_index, prod_re, prod_im, prod_gain,
                            noise_valid, noise_subchannel, noise_power, scan_out}))
                error("unknown output");
            check_product();
            check_noise();
            check_store();
        end
    end

    // MACRO CLOCK GATES
    // A bank clock rises exactly in the cycles whose ce_in was high at the core edge. The gated
    // edge comes a delta after core_clk, when that edge's updates may already have moved ce_in,
    // so the check uses a copy of ce_in held through the high phase, as the gate latch holds it.
`ifndef NETLIST
    wire [1:0]  bank_clock = {dut.u_store.u_bank1.u_macro.clk, dut.u_store.u_bank0.u_macro.clk};
    wire [1:0]  bank_enable = {dut.u_store.u_bank1.u_macro.ce_in, dut.u_store.u_bank0.u_macro.ce_in};
    logic [1:0] enable_held;
    logic       scan_held;
    logic [1:0] enable_at_edge = 2'b00;
    bit   [1:0] bank_clock_rose = 2'b00;
    bit         gate_checks_on = 1'b0;
    longint     bank_clock_edges [2] = '{0, 0};
    longint     bank_enabled_cycles [2] = '{0, 0};

    always @(core_clk or bank_enable or dut.scan_en) begin
        if (!core_clk) begin
            enable_held = bank_enable;
            scan_held = dut.scan_en;
        end
    end

    always @(posedge core_clk)
        enable_at_edge <= enable_held;

    for (genvar bank = 0; bank < 2; bank++) begin : bank_clock_check
        always @(posedge bank_clock[bank]) begin
            bank_clock_rose[bank] = 1'b1;
            if (gate_checks_on) begin
                bank_clock_edges[bank]++;
                if (enable_held[bank] !== 1'b1 && scan_held !== 1'b1)
                    error($sformatf("macro clock u_bank%0d.clk rose with ce_in low", bank));
            end
        end
    end

    always @(negedge core_clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (gate_checks_on && enable_at_edge[bank] === 1'b1) begin
                bank_enabled_cycles[bank]++;
                if (!bank_clock_rose[bank])
                    error($sformatf("macro clock u_bank%0d.clk did not rise with ce_in high", bank));
            end
        end
        bank_clock_rose = 2'b00;
        gate_checks_on = edge_count >= 4;
    end
`endif

    // DRIVER
    // Pins change 0.2 ns after the falling edge, clear of the monitor.
    int reset_cycles_left = 0;

    task automatic next_cycle();
        @(negedge core_clk);
        #0.2;
        if (reset_cycles_left > 0) begin
            reset_cycles_left--;
            if (reset_cycles_left == 0)
                core_rst_n <= 1'b1;
        end
    endtask

    task automatic idle_cycle();
        fft_valid <= 1'b0;
        fft_i <= 12'd0;
        fft_q <= 12'd0;
        fft_index <= 13'd0;
        next_cycle();
    endtask

    initial begin
        string folder;
        if (!$value$plusargs("case=%s", folder))
            $fatal(1, "give +case=FOLDER");
        read_case(folder);

        repeat (20) next_cycle();
        core_rst_n <= 1'b1;
        repeat (3) next_cycle();

        foreach (stimulus[position]) begin
            repeat (stimulus[position].gap)
                idle_cycle();
            if (stimulus[position].is_enable) begin
                cfg_enable <= stimulus[position].valid;
            end else if (stimulus[position].is_reset) begin
                core_rst_n <= 1'b0;
                reset_cycles_left = stimulus[position].reset_cycles;
            end else begin
                fft_valid <= stimulus[position].valid;
                fft_index <= stimulus[position].index;
                fft_i <= stimulus[position].iq[11:0];
                fft_q <= stimulus[position].iq[23:12];
                next_cycle();
            end
        end
        repeat (40)
            idle_cycle();

        if (product_count != expect_index.size())
            error($sformatf("%0d products, expected %0d", product_count, expect_index.size()));
        if (noise_count != expect_noise.size())
            error($sformatf("%0d noise outputs, expected %0d", noise_count, expect_noise.size()));
        if (accepted_edge.size() != 0)
            error("accepted subcarriers without a product");
`ifndef NETLIST
        if (dut.gate_enable !== 1'b0)
            error("clock gate still open when idle");
        if (writes != expected_writes)
            error($sformatf("%0d estimate bank writes, expected %0d", writes, expected_writes));
        for (int bank = 0; bank < 2; bank++)
            $display("macro clock u_bank%0d.clk: %0d edges, %0d cycles with ce_in", bank,
                     bank_clock_edges[bank], bank_enabled_cycles[bank]);
`endif
        $display("products %0d noise %0d reads %0d writes %0d", product_count, noise_count, reads, writes);
        $display("FIGURE product_latency_cycles %0d", latency_max);
        if (latency_min != latency_max)
            error($sformatf("latency varies from %0d to %0d", latency_min, latency_max));
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    // WATCHDOG
    initial begin
        #10ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
