// Self-checking top-level testbench of the Jalap-FEC decoder.
`timescale 1ns/1ps

module jalap_fec_tb;

    // BURST CASES
    localparam int CASE_WORDS = 644;
    localparam int CASE_LIMIT = 64;
    localparam int SYMBOLS = 512;
    localparam int BYTES = 128;

    localparam int CASE_NOISELESS = 0;
    localparam int CASE_HIGH_SNR = 1;
    localparam int CASE_SNR_9DB = 2;
    localparam int CASE_SNR_8DB = 3;
    localparam int CASE_LOW_SNR = 4;
    localparam int CASE_BACK_TO_BACK_0 = 5;
    localparam int CASE_BACK_TO_BACK_1 = 6;
    localparam int CASE_SHORT_300 = 7;
    localparam int CASE_SHORT_100 = 8;
    localparam int CASE_SHORT_1 = 9;
    localparam int CASE_ITERATIONS_1 = 10;
    localparam int CASE_ITERATIONS_3 = 11;
    localparam int CASE_ITERATIONS_5 = 12;
    localparam int CASE_SCALE_HALF = 13;
    localparam int CASE_SCALE_MATCHED = 14;
    localparam int CASE_SCALE_DOUBLE = 15;
    localparam int CASE_SCALE_MAX = 16;
    localparam int CASE_SCALE_MIN = 17;
    localparam int CASE_SCALE_ZERO = 18;
    localparam int CASE_EXTREME_SAMPLES = 19;
    localparam int CASE_SHORT_400_ITERATIONS_1 = 20;   // up to 25 for six iterations
    localparam int CASE_ITERATIONS_2 = 26;
    localparam int CASE_ITERATIONS_4 = 27;
    localparam int CASE_SHORT_1_ITERATIONS_1 = 28;
    localparam int CASE_SHORT_1_ITERATIONS_2 = 29;
    localparam int CASES_USED = 30;

    logic [31:0] case_memory [0:CASE_WORDS*CASE_LIMIT];

    function automatic int case_base(int k);
        return 1 + CASE_WORDS * k;
    endfunction

    function automatic logic [17:0] case_scale(int k);
        return case_memory[case_base(k)][17:0];
    endfunction

    function automatic int case_length(int k);
        return int'(case_memory[case_base(k) + 1]);
    endfunction

    function automatic int case_iterations(int k);
        return int'(case_memory[case_base(k) + 2]);
    endfunction

    function automatic logic [15:0] case_symbol(int k, int s);
        return case_memory[case_base(k) + 4 + s][15:0];
    endfunction

    function automatic logic [7:0] case_byte(int k, int b);
        return case_memory[case_base(k) + 4 + SYMBOLS + b][7:0];
    endfunction

    // REGISTER MAP
    localparam logic [11:0] ADDRESS_CTRL = 12'h000;
    localparam logic [11:0] ADDRESS_STATUS = 12'h004;
    localparam logic [11:0] ADDRESS_BURSTS = 12'h008;
    localparam logic [11:0] ADDRESS_CYCLES = 12'h00C;
    localparam logic [11:0] ADDRESS_FRAMING = 12'h010;
    localparam logic [11:0] ADDRESS_ID = 12'h014;
    localparam logic [11:0] ADDRESS_CONFIG = 12'h018;

    localparam logic [31:0] CTRL_RESET = 32'h0000_0006;
    localparam logic [31:0] ID_VALUE = 32'h4A46_0100;
    localparam logic [31:0] STATUS_DECODING = 32'h1;
    localparam logic [31:0] STATUS_BUFFER0_HELD = 32'h2;
    localparam logic [31:0] STATUS_BUFFER1_HELD = 32'h4;
    localparam logic [31:0] STATUS_COMMITTED = 32'h8;
    localparam logic [31:0] CTRL_HOLD = 32'h100;

    // Burst length limits in clk cycles. The limit is the specification's for six
    // iterations. Each iteration fewer saves at least 1,000 cycles, because D(n),
    // V(n) and C(n) follow one another for at least 256 + 384 + 384 cycles, and a
    // burst cannot finish in less than that per iteration either.
    localparam int BURST_LIMIT = 7800;
    localparam int ITERATION_MINIMUM = 1000;
    localparam int OVERLAP_ALLOWANCE = 600;

    // pclk runs 0.3% slow, so its edges sweep across the clk period during a
    // run as they do between two oscillators. A fixed 2:1 ratio would give
    // every crossing the same phase.
    localparam real PCLK_PERIOD_NS = 25.075;
    localparam real RESET_MINIMUM_NS = 200.0;
    localparam int PCLK_RESET_POINTS = 40;
    localparam int PCLK_HOLD_CYCLES = 2500;
    localparam real STATUS_AGE_NS = 600.0;

    // REPORTING
    int error_count;
    string test_name;

    task automatic fail(input string message);
        error_count++;
        $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
        if (error_count >= 20) begin
            $display("BENCH FAIL (%0d errors, stopped)", error_count);
            $finish;
        end
    endtask

    // RANDOM NUMBERS
    logic [31:0] random_state;

    function automatic logic [31:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random_word() % 32'(limit));
    endfunction

    function automatic bit random_chance(int percent);
        return random_below(100) < percent;
    endfunction

    // CLOCKS
    real clk_period_ns;
    logic clk;
    logic pclk;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 12.5;
        end
        clk = 1'b0;
        forever begin
            #(clk_period_ns / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        int phase_seed;
        if (!$value$plusargs("seed=%d", phase_seed)) begin
            phase_seed = 1;
        end
        pclk = 1'b0;

        // Phase from the seed
        #(0.9 + 2.3 * (phase_seed % 5));
        forever begin
            #(PCLK_PERIOD_NS / 2.0);
            pclk = ~pclk;
        end
    end

    int cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // DESIGN
    logic        rst_n;
    logic        prst_n;
    logic        sym_valid;
    logic        sym_ready;
    logic        sym_first;
    logic        sym_last;
    logic [15:0] sym_data;
    logic [17:0] sym_scale;
    logic        dec_valid;
    logic        dec_ready;
    logic        dec_last;
    logic [7:0]  dec_data;
    logic [11:0] apb_paddr;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [7:0]  scan_out;

    jalap_fec dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .prst_n      (prst_n),
        .sym_valid   (sym_valid),
        .sym_ready   (sym_ready),
        .sym_first   (sym_first),
        .sym_last    (sym_last),
        .sym_data    (sym_data),
        .sym_scale   (sym_scale),
        .dec_valid   (dec_valid),
        .dec_ready   (dec_ready),
        .dec_last    (dec_last),
        .dec_data    (dec_data),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (8'h00),
        .scan_out    (scan_out)
    );

    // SAMPLED OUTPUTS
    // Outputs are sampled at the falling edge, where every registered output is
    // settled, and used at the next rising edge. Bench inputs change 1 ns after a
    // rising edge, so no edge sees a bench value and a design value change together.
    logic       sym_ready_seen;
    logic       dec_valid_seen;
    logic       dec_last_seen;
    logic [7:0] dec_data_seen;
    logic        apb_pready_seen;
    logic        apb_pslverr_seen;
    logic [31:0] apb_prdata_seen;

    always @(negedge clk) begin
        sym_ready_seen = sym_ready;
        dec_valid_seen = dec_valid;
        dec_last_seen = dec_last;
        dec_data_seen = dec_data;
    end

    always @(negedge pclk) begin
        apb_pready_seen = apb_pready;
        apb_pslverr_seen = apb_pslverr;
        apb_prdata_seen = apb_prdata;
    end

    // RESETS
    int reset_epoch;
    int clk_edges_after_release;
    int pclk_edges_after_release;
    bit reset_checks;
    realtime clk_release_time;
    realtime pclk_release_time;
    logic [31:0] ctrl_expected;

    // EXPECTED BURSTS
    typedef struct {
        int case_id;
        int last_symbol_cycle;
        bit timed;
    } expected_burst_t;

    expected_burst_t expected_queue[$];
    bit timing_checks;
    int output_byte;
    int burst_errors;
    int bursts_since_reset;
    int bursts_checked;
    int previous_last_cycle;
    int latencies[$];
    int idle_latencies[$];
    int last_case_finished;
    int last_progress_cycle;

    // Framing model
    int beat_case;
    bit burst_open;
    int burst_symbols;
    int burst_case;
    int expected_restarts;
    int expected_discards;
    int symbols_accepted;

    task automatic clear_clk_domain();
        reset_epoch++;
        burst_open = 1'b0;
        burst_symbols = 0;
        expected_restarts = 0;
        expected_discards = 0;
        expected_queue.delete();
        output_byte = 0;
        burst_errors = 0;
        bursts_since_reset = 0;
        previous_last_cycle = -1;
    endtask

    task automatic clk_reset_begin();
        rst_n = 1'b0;
        clear_clk_domain();
    endtask

    task automatic clk_reset_end();
        rst_n = 1'b1;
        clk_release_time = $realtime;
        clk_edges_after_release = 0;
    endtask

    task automatic pclk_reset_begin();
        prst_n = 1'b0;
        ctrl_expected = CTRL_RESET;
    endtask

    task automatic pclk_reset_end();
        prst_n = 1'b1;
        pclk_release_time = $realtime;
        pclk_edges_after_release = 0;
    endtask

    // RESET RULES
    // Each reset releases through a two-flop synchronizer, so its domain is
    // still in reset at the first clock edge after the pin rises. The rule
    // looks at that edge alone, which stays true when the pin rises on an edge.
    always @(posedge clk) begin
        clk_edges_after_release++;
    end

    always @(posedge pclk) begin
        pclk_edges_after_release++;
    end

    always @(negedge clk) begin
        if (reset_checks && !rst_n) begin
            assert (!sym_ready && !dec_valid)
            else $error("sym_ready or dec_valid high while rst_n is low");
        end
        if (reset_checks && rst_n && clk_edges_after_release <= 1) begin
            assert (!sym_ready && !dec_valid)
            else $error("sym_ready or dec_valid high at the first clk edge after rst_n");
        end
    end

    always @(negedge pclk) begin
        if (reset_checks && !prst_n) begin
            assert (!apb_pready)
            else $error("apb_pready high while prst_n is low");
        end
        if (reset_checks && prst_n && pclk_edges_after_release <= 1) begin
            assert (!apb_pready)
            else $error("apb_pready high at the first pclk edge after prst_n");
        end
    end

    // SYMBOL INPUT MONITOR
    task automatic burst_complete(input int case_id);
        expected_burst_t entry;
        if (case_id < 0) begin
            fail("a burst of filler beats was completed");
        end
        entry.case_id = case_id;
        entry.last_symbol_cycle = cycle;
        entry.timed = timing_checks;
        expected_queue.push_back(entry);
    endtask

    always @(posedge clk) begin
        if (rst_n && sym_valid && sym_ready_seen) begin
            symbols_accepted++;
            last_progress_cycle = cycle;
            if (sym_first) begin
                if (burst_open) begin
                    expected_restarts++;
                end
                burst_open = 1'b1;
                burst_symbols = 0;
                burst_case = beat_case;
            end
            if (burst_open) begin
                burst_symbols++;
                if (sym_last || burst_symbols == SYMBOLS) begin
                    burst_open = 1'b0;
                    burst_complete(burst_case);
                end
            end else begin
                expected_discards++;
            end
        end
    end

    // DECODED OUTPUT MONITOR
    function automatic int latency_limit(int iterations);
        return BURST_LIMIT - ITERATION_MINIMUM * (6 - iterations);
    endfunction

    function automatic int latency_floor(int iterations);
        return ITERATION_MINIMUM * iterations - OVERLAP_ALLOWANCE;
    endfunction

    task automatic burst_finished(input expected_burst_t entry);
        int start;
        int latency;
        int iterations;
        start = entry.last_symbol_cycle;
        if (previous_last_cycle > start) begin
            start = previous_last_cycle;
        end
        latency = cycle - start;
        iterations = case_iterations(entry.case_id);
        $display("burst %0d: case %0d, %0d iterations, 128 bytes, %0d wrong, %0d cycles", bursts_checked,
                 entry.case_id, iterations, burst_errors, latency);
        if (entry.timed && latency > latency_limit(iterations)) begin
            fail($sformatf("case %0d took %0d cycles, more than %0d for %0d iterations", entry.case_id, latency,
                           latency_limit(iterations), iterations));
        end
        if (entry.timed && latency < latency_floor(iterations)) begin
            fail($sformatf("case %0d took %0d cycles, less than %0d for %0d iterations", entry.case_id, latency,
                           latency_floor(iterations), iterations));
        end
        latencies.push_back(latency);
        idle_latencies.push_back(cycle - entry.last_symbol_cycle);
        last_case_finished = entry.case_id;
        previous_last_cycle = cycle;
        bursts_since_reset++;
        bursts_checked++;
        burst_errors = 0;
    endtask

    task automatic take_byte(input logic [7:0] data, input logic last);
        expected_burst_t entry;
        logic [7:0] expected;
        if (expected_queue.size() == 0) begin
            fail($sformatf("byte %02h with dec_last %0d when no burst is expected", data, last));
            return;
        end
        entry = expected_queue[0];
        expected = case_byte(entry.case_id, output_byte);
        if (data !== expected) begin
            burst_errors++;
            fail($sformatf("case %0d byte %0d is %02h, expected %02h", entry.case_id, output_byte, data, expected));
        end
        if (last !== (output_byte == BYTES - 1)) begin
            fail($sformatf("case %0d byte %0d has dec_last %0d", entry.case_id, output_byte, last));
        end
        output_byte++;
        last_progress_cycle = cycle;
        if (output_byte == BYTES) begin
            output_byte = 0;
            void'(expected_queue.pop_front());
            burst_finished(entry);
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && dec_valid_seen && dec_ready) begin
            take_byte(dec_data_seen, dec_last_seen);
        end
    end

    // OUTPUT STALL RULE
    bit         stalled;
    logic [7:0] stalled_data;
    logic       stalled_last;
    int         stalled_epoch;

    always @(posedge clk) begin
        if (stalled && rst_n && stalled_epoch == reset_epoch) begin
            assert (dec_valid_seen && dec_data_seen == stalled_data && dec_last_seen == stalled_last)
            else $error("dec_valid, dec_data or dec_last changed while dec_ready was low");
        end
        stalled = rst_n && dec_valid_seen && !dec_ready;
        stalled_data = dec_data_seen;
        stalled_last = dec_last_seen;
        stalled_epoch = reset_epoch;
    end

    // OUTPUT READY
    int ready_percent;
    int ready_stop_at;

    initial begin
        dec_ready = 1'b0;
        forever begin
            @(posedge clk);
            #1;
            dec_ready = random_chance(ready_percent) && (ready_stop_at < 0 || output_byte != ready_stop_at);
        end
    end

    // SYMBOL DRIVER
    int gap_percent;
    int senders;
    realtime symbol_free_time;

    task automatic idle_symbols();
        logic [31:0] noise;
        noise = random_word();
        sym_valid = 1'b0;
        sym_first = noise[0];
        sym_last = noise[1];
        sym_data = noise[31:16];
        sym_scale = {noise[15:2], noise[31:28]};
        beat_case = -1;
    endtask

    task automatic send_beat(input bit first, input bit last, input logic [15:0] data, input logic [17:0] scale,
                             input int case_id);
        if ($realtime != symbol_free_time) begin
            @(posedge clk);
            #1;
        end
        while (gap_percent > 0 && random_chance(gap_percent)) begin
            idle_symbols();
            @(posedge clk);
            #1;
        end
        sym_valid = 1'b1;
        sym_first = first;
        sym_last = last;
        sym_data = data;
        sym_scale = scale;
        beat_case = case_id;
        forever begin
            @(posedge clk);
            if (rst_n && sym_ready_seen) begin
                break;
            end
        end
        #1;
        idle_symbols();
        symbol_free_time = $realtime;
    endtask

    // Symbols from..to-1 of case k; the beat of symbol 0 carries sym_first
    task automatic send_range(input int k, input int from, input int to, input bit mark_last);
        logic [17:0] scale;
        for (int s = from; s < to; s++) begin
            scale = s == 0 ? case_scale(k) : 18'(random_word());
            send_beat(s == 0, mark_last && s == to - 1, case_symbol(k, s), scale, k);
        end
    endtask

    task automatic send_case(input int k);
        send_range(k, 0, case_length(k), case_length(k) < SYMBOLS || random_chance(50));
    endtask

    task automatic send_filler(input int count, input bit last_at_end);
        for (int beat = 0; beat < count; beat++) begin
            send_beat(1'b0, last_at_end && beat == count - 1, 16'(random_word()), 18'(random_word()), -1);
        end
    endtask

    // APB MASTER
    realtime apb_free_time;
    int apb_wait_states;   // of the last access

    task automatic apb_idle();
        logic [31:0] noise;
        noise = random_word();
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = noise[0];
        apb_paddr = noise[31:20];
        apb_pwdata = random_word();
    endtask

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                output logic [31:0] read_data, output bit refused);
        int waits;
        realtime setup_time;
        if ($realtime != apb_free_time) begin
            @(posedge pclk);
            #1;
        end
        setup_time = $realtime;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? write_data : random_word();
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        waits = 0;
        @(posedge pclk);
        while (!(prst_n && apb_pready_seen) && waits <= 16) begin
            waits++;
            @(posedge pclk);
        end
        // The reset synchronizer may hold an access that starts within
        // three pclk cycles of prst_n for at most two wait states
        if (waits > 2 || (waits != 0 && setup_time > pclk_release_time + 75.0)) begin
            fail($sformatf("APB access to %03h took %0d wait states", address, waits));
        end
        apb_wait_states = waits;
        read_data = apb_prdata_seen;
        refused = apb_pslverr_seen;
        if (!write && refused && read_data != 0) begin
            fail($sformatf("refused read of %03h returned %08h", address, read_data));
        end
        #1;
        apb_idle();
        apb_free_time = $realtime;
    endtask

    task automatic register_write(input logic [11:0] address, input logic [31:0] value, input bit refusal);
        logic [31:0] ignored;
        bit refused;
        apb_transfer(1'b1, address, value, ignored, refused);
        if (refused !== refusal) begin
            fail($sformatf("write of %08h to %03h ended with PSLVERR %0d", value, address, refused));
        end
    endtask

    task automatic write_ctrl(input logic [31:0] value);
        register_write(ADDRESS_CTRL, value, 1'b0);
        ctrl_expected = {23'd0, value[8], 5'd0, value[2:0] == 3'd0 || value[2:0] == 3'd7 ? 3'd6 : value[2:0]};
    endtask

    task automatic register_read(input logic [11:0] address, output logic [31:0] value, input bit refusal);
        bit refused;
        apb_transfer(1'b0, address, 32'd0, value, refused);
        if (refused !== refusal) begin
            fail($sformatf("read of %03h ended with PSLVERR %0d", address, refused));
        end
    endtask

    task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        register_read(address, value, 1'b0);
        if (value !== expected) begin
            fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
        end
    endtask

    // Status reads may be refused until the first copy after either reset
    // has arrived, at most 1 us after the later release
    task automatic read_status(input logic [11:0] address, output logic [31:0] value);
        bit refused;
        forever begin
            apb_transfer(1'b0, address, 32'd0, value, refused);
            if (!refused) begin
                break;
            end
            if ($realtime > clk_release_time + 1000.0 && $realtime > pclk_release_time + 1000.0) begin
                fail($sformatf("status read of %03h refused %0.1f ns after rst_n and %0.1f ns after prst_n",
                               address, $realtime - clk_release_time, $realtime - pclk_release_time));
                break;
            end
        end
    endtask

    task automatic check_status(input logic [11:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        read_status(address, value);
        if (value !== expected) begin
            fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
        end
    endtask

    task automatic check_framing();
        check_status(ADDRESS_FRAMING, {8'd0, 16'(expected_discards), 8'(expected_restarts)}, "FRAMING");
    endtask

    // CONFIG values other than those in allowed_configs are a mix of two writes
    logic [31:0] allowed_configs[$];

    task automatic wait_config(input logic [31:0] expected);
        logic [31:0] value;
        bit known;
        realtime start;
        start = $realtime;
        forever begin
            read_status(ADDRESS_CONFIG, value);
            if (value == expected) begin
                break;
            end
            known = allowed_configs.size() == 0;
            foreach (allowed_configs[i]) begin
                if (allowed_configs[i] == value) begin
                    known = 1'b1;
                end
            end
            if (!known) begin
                fail($sformatf("CONFIG reads %08h, which is no value written to CTRL", value));
            end
            if ($realtime > start + 3000.0) begin
                fail($sformatf("CONFIG still reads %08h, expected %08h", value, expected));
                break;
            end
        end
        allowed_configs.delete();
    endtask

    task automatic wait_committed();
        logic [31:0] status;
        realtime start;
        start = $realtime;
        forever begin
            read_status(ADDRESS_STATUS, status);
            if (status[3]) begin
                break;
            end
            if ($realtime > start + 3000.0) begin
                fail($sformatf("STATUS reads %08h, no configuration committed", status));
                break;
            end
        end
    endtask

    // WAITS
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    // A decode of six iterations shows no beat for about 7,000 cycles
    task automatic wait_drained(input string what);
        last_progress_cycle = cycle;
        while (senders != 0 || expected_queue.size() != 0 || output_byte != 0) begin
            @(posedge clk);
            if (cycle - last_progress_cycle > 10000) begin
                fail($sformatf("%s: no beat for 10,000 cycles with %0d bursts expected", what,
                               expected_queue.size()));
                break;
            end
        end
        #1;
    endtask

    task automatic wait_settled();
        #(STATUS_AGE_NS);
    endtask

    // Aligns the caller 1 ns after a rising edge of clk
    task automatic clk_step();
        @(posedge clk);
        #1;
    endtask

    task automatic pclk_step();
        @(posedge pclk);
        #1;
    endtask

    // START OF EVERY RUN
    task automatic power_on(input real length_ns);
        #1;
        clk_reset_begin();
        pclk_reset_begin();
        #(length_ns);
        clk_reset_end();
        pclk_reset_end();
        repeat (4) pclk_step();
        wait_committed();
        check_status(ADDRESS_CONFIG, CTRL_RESET, "CONFIG after power-on reset");
    endtask

    task automatic check_cases();
        int count;
        count = int'(case_memory[0]);
        if (count < CASES_USED || count > CASE_LIMIT) begin
            fail($sformatf("tests/cases/bursts.mem holds %0d cases, the bench needs %0d", count, CASES_USED));
            return;
        end
        for (int k = 0; k < CASES_USED; k++) begin
            if (case_length(k) < 1 || case_length(k) > SYMBOLS || case_iterations(k) < 1 ||
                case_iterations(k) > 6) begin
                fail($sformatf("case %0d has length %0d and %0d iterations", k, case_length(k),
                               case_iterations(k)));
            end
        end
        if (case_length(CASE_SHORT_300) != 300 || case_length(CASE_SHORT_100) != 100 ||
            case_length(CASE_SHORT_1) != 1 || case_iterations(CASE_ITERATIONS_1) != 1 ||
            case_iterations(CASE_ITERATIONS_3) != 3 || case_iterations(CASE_ITERATIONS_5) != 5 ||
            case_scale(CASE_SCALE_MAX) != 18'h1FFFF || case_scale(CASE_SCALE_MIN) != 18'h20000 ||
            case_scale(CASE_SCALE_ZERO) != 18'h00000 || case_length(CASE_ITERATIONS_2) != SYMBOLS ||
            case_iterations(CASE_ITERATIONS_2) != 2 || case_iterations(CASE_ITERATIONS_4) != 4 ||
            case_length(CASE_SHORT_1_ITERATIONS_1) != 1 || case_iterations(CASE_SHORT_1_ITERATIONS_1) != 1 ||
            case_length(CASE_SHORT_1_ITERATIONS_2) != 1 || case_iterations(CASE_SHORT_1_ITERATIONS_2) != 2) begin
            fail("tests/cases/bursts.mem does not hold the cases in the order of tests/cases/bursts.txt");
        end
        for (int iterations = 1; iterations <= 6; iterations++) begin
            if (case_length(short_case(iterations)) != 400 || case_iterations(short_case(iterations)) != iterations) begin
                fail($sformatf("case %0d is not the 400-symbol burst at %0d iterations", short_case(iterations),
                               iterations));
            end
        end
    endtask

    function automatic int short_case(int iterations);
        return CASE_SHORT_400_ITERATIONS_1 + iterations - 1;
    endfunction

    function automatic int full_case(int iterations);
        int cases[6] = '{CASE_ITERATIONS_1, CASE_ITERATIONS_2, CASE_ITERATIONS_3, CASE_ITERATIONS_4,
                         CASE_ITERATIONS_5, CASE_BACK_TO_BACK_0};
        return cases[iterations - 1];
    endfunction

    // WORKLOAD
    task automatic test_workload();
        int figure;
        int cases[5] = '{CASE_NOISELESS, CASE_HIGH_SNR, CASE_SNR_9DB, CASE_SNR_8DB, CASE_LOW_SNR};
        logic [31:0] cycles_value;
        timing_checks = 1'b1;
        senders++;
        fork
            begin
                foreach (cases[i]) begin
                    send_range(cases[i], 0, SYMBOLS, 1'b1);
                end
                senders--;
            end
        join_none
        wait_drained("workload");

        figure = 0;
        foreach (latencies[i]) begin
            if (latencies[i] > figure) begin
                figure = latencies[i];
            end
        end
        $display("FIGURE burst_cycles %0d", figure);
        if (figure > BURST_LIMIT) begin
            fail($sformatf("burst_cycles %0d is over the limit of %0d", figure, BURST_LIMIT));
        end

        wait_settled();
        check_status(ADDRESS_BURSTS, 32'd5, "BURSTS");
        read_status(ADDRESS_CYCLES, cycles_value);
        $display("CYCLES reads %0d, last burst %0d cycles from its last symbol", cycles_value,
                 idle_latencies[$]);
        if (cycles_value > 32'(idle_latencies[$] + 4) || cycles_value < 32'(6 * ITERATION_MINIMUM)) begin
            fail($sformatf("CYCLES reads %0d, but the burst took %0d cycles from its last symbol", cycles_value,
                           idle_latencies[$]));
        end
        check_status(ADDRESS_STATUS, STATUS_COMMITTED, "STATUS");
        $display("checked: five back-to-back full bursts bit-exact, burst_cycles, BURSTS, CYCLES");
    endtask

    // STALLS
    task automatic test_stalls();
        int pool[$] = '{CASE_NOISELESS, CASE_HIGH_SNR, CASE_SNR_9DB, CASE_SNR_8DB, CASE_LOW_SNR,
                        CASE_BACK_TO_BACK_0, CASE_BACK_TO_BACK_1, CASE_SHORT_300, CASE_SHORT_100, CASE_SHORT_1};
        int chosen[$];
        int pick;
        bit done;
        for (int b = 0; b < 3; b++) begin
            pick = random_below(pool.size());
            chosen.push_back(pool[pick]);
            pool.delete(pick);
        end
        done = 1'b0;
        senders++;
        fork
            begin
                foreach (chosen[i]) begin
                    gap_percent = random_below(60);
                    send_case(chosen[i]);
                end
                gap_percent = 0;
                senders--;
            end
            begin
                int choices[5] = '{0, 30, 60, 90, 100};
                while (!done) begin
                    ready_percent = choices[random_below(5)];
                    wait_cycles(50 + random_below(400));
                end
                ready_percent = 100;
            end
        join_none
        wait_drained("stalls");
        done = 1'b1;
        $display("checked: cases %0d, %0d and %0d with random symbol gaps and random dec_ready, bit-exact",
                 chosen[0], chosen[1], chosen[2]);
    endtask

    // FRAMING
    task automatic test_framing();
        senders++;
        fork
            begin
                send_filler(7, 1'b1);
                send_range(CASE_LOW_SNR, 0, 150, 1'b0);
                send_case(CASE_SHORT_300);
                send_case(CASE_SHORT_100);
                send_case(CASE_SHORT_1);
                send_range(CASE_NOISELESS, 0, SYMBOLS, 1'b0);
                send_filler(20, 1'b1);
                senders--;
            end
        join_none
        wait_drained("framing");
        if (expected_restarts != 1 || expected_discards != 27) begin
            fail($sformatf("bench framing model counts %0d restarts and %0d discards", expected_restarts,
                           expected_discards));
        end
        wait_settled();
        check_framing();
        check_status(ADDRESS_BURSTS, 32'd4, "BURSTS");
        $display("checked: 7 beats before sym_first, a restart after 150 symbols, bursts of 300, 100 and 1");
        $display("checked: 20 beats after a 512-symbol burst, FRAMING and BURSTS counts");
    endtask

    // REGISTERS
    task automatic test_registers();
        logic [31:0] value;
        logic [31:0] status;

        // Reset values
        check_register(ADDRESS_ID, ID_VALUE, "ID");
        check_register(ADDRESS_CTRL, CTRL_RESET, "CTRL");
        check_status(ADDRESS_STATUS, STATUS_COMMITTED, "STATUS");
        check_status(ADDRESS_BURSTS, 32'd0, "BURSTS");
        check_status(ADDRESS_FRAMING, 32'd0, "FRAMING");
        check_status(ADDRESS_CONFIG, CTRL_RESET, "CONFIG");
        read_status(ADDRESS_CYCLES, value);

        // CTRL fields
        write_ctrl(32'h0000_0103);
        check_register(ADDRESS_CTRL, 32'h103, "CTRL");
        write_ctrl(32'h0000_0000);
        check_register(ADDRESS_CTRL, 32'h006, "CTRL after ITERATIONS 0");
        write_ctrl(32'h0000_0007);
        check_register(ADDRESS_CTRL, 32'h006, "CTRL after ITERATIONS 7");
        write_ctrl(32'hFFFF_FEFD);
        check_register(ADDRESS_CTRL, 32'h005, "CTRL after unlisted bits");
        write_ctrl(32'hFFFF_FFFF);
        check_register(ADDRESS_CTRL, 32'h106, "CTRL after all ones");
        register_write(12'h003, 32'h0000_0002, 1'b0);
        ctrl_expected = 32'h002;
        check_register(12'h001, 32'h002, "CTRL at address 001");
        check_register(12'h017, ID_VALUE, "ID at address 017");

        // Refused accesses
        register_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b1);
        register_write(ADDRESS_ID, 32'h0000_0000, 1'b1);
        register_write(ADDRESS_CONFIG, 32'h0000_0001, 1'b1);
        register_write(ADDRESS_BURSTS, 32'h0000_0001, 1'b1);
        register_write(12'h01C, 32'h0000_0001, 1'b1);
        register_write(12'h020, 32'h0000_0001, 1'b1);
        register_write(12'h800, 32'h0000_0001, 1'b1);
        register_write(12'hFFC, 32'h0000_0001, 1'b1);
        register_read(12'h01C, value, 1'b1);
        register_read(12'h100, value, 1'b1);
        register_read(12'hFFC, value, 1'b1);
        check_register(ADDRESS_ID, ID_VALUE, "ID after refused writes");
        check_register(ADDRESS_CTRL, 32'h002, "CTRL after refused writes");
        wait_settled();
        check_status(ADDRESS_CONFIG, 32'h002, "CONFIG after refused writes");

        // CONFIG follows CTRL, one iteration
        write_ctrl(32'h001);
        wait_config(32'h001);
        timing_checks = 1'b1;
        send_case(CASE_ITERATIONS_1);
        wait_drained("one iteration");

        // HOLD
        timing_checks = 1'b0;
        write_ctrl(32'h101);
        wait_config(32'h101);
        send_case(CASE_ITERATIONS_1);
        wait_cycles(1500);
        if (bursts_since_reset != 1 || output_byte != 0) begin
            fail("a burst decoded while HOLD was set");
        end
        wait_settled();
        read_status(ADDRESS_STATUS, status);
        if (status[0] || (status[1] == status[2]) || !status[3]) begin
            fail($sformatf("STATUS reads %08h with one burst held", status));
        end
        send_case(CASE_ITERATIONS_1);
        wait_cycles(20);
        for (int i = 0; i < 100; i++) begin
            @(posedge clk);
            if (sym_ready_seen) begin
                fail("sym_ready high while both buffers hold a burst");
                break;
            end
        end
        wait_settled();
        check_status(ADDRESS_STATUS, STATUS_COMMITTED | STATUS_BUFFER0_HELD | STATUS_BUFFER1_HELD,
                     "STATUS with two bursts held");
        if (bursts_since_reset != 1 || output_byte != 0) begin
            fail("a burst decoded while HOLD was set");
        end
        write_ctrl(32'h001);
        wait_drained("release of HOLD");

        // CTRL written while a burst decodes
        write_ctrl(32'h003);
        wait_config(32'h003);
        timing_checks = 1'b1;
        senders++;
        fork
            begin
                send_case(CASE_ITERATIONS_3);
                send_case(CASE_ITERATIONS_5);
                senders--;
            end
        join_none
        while (expected_queue.size() == 0) begin
            clk_step();
        end
        wait_cycles(100);
        write_ctrl(32'h005);
        wait_drained("three and five iterations");

        // Back-to-back CTRL writes
        allowed_configs = '{32'h005, 32'h101, 32'h002, 32'h103, 32'h004, 32'h001};
        write_ctrl(32'h101);
        write_ctrl(32'h002);
        write_ctrl(32'h103);
        write_ctrl(32'h004);
        write_ctrl(32'h001);
        wait_config(32'h001);
        check_register(ADDRESS_CTRL, 32'h001, "CTRL after back-to-back writes");
        for (int i = 0; i < 3; i++) begin
            wait_settled();
            check_status(ADDRESS_CONFIG, 32'h001, "CONFIG after back-to-back writes");
        end
        send_case(CASE_ITERATIONS_1);
        wait_drained("after back-to-back writes");

        wait_settled();
        check_status(ADDRESS_BURSTS, 32'd6, "BURSTS");
        check_status(ADDRESS_FRAMING, 32'd0, "FRAMING");
        read_status(ADDRESS_CYCLES, value);
        if (value > 32'(idle_latencies[$] + 4) || value < 32'(ITERATION_MINIMUM)) begin
            fail($sformatf("CYCLES reads %0d, but the burst took %0d cycles from its last symbol", value,
                           idle_latencies[$]));
        end
        $display("checked: reset values, ID, CTRL fields, ITERATIONS 0 and 7, refused accesses");
        $display("checked: CONFIG, HOLD, 1, 3 and 5 iterations, CTRL written in a burst, back-to-back writes");
    endtask

    // RESET OF CLK ALONE
    bit resume_symbols;
    bit symbols_paused;

    // Burst a decodes and is stalled at byte 40 while burst b is cut by rst_n
    // after symbol cut. The rest of b follows the reset at once, then the bursts
    // in after_cut.
    task automatic reset_in_traffic(input int a, input int b, input int cut, input int after_cut[$],
                                    input logic [31:0] ctrl_during);
        logic [31:0] value;
        bit refused;
        int accepted_before;
        int release_cycle;
        int first_beat_cycles;
        realtime reset_start;
        resume_symbols = 1'b0;
        symbols_paused = 1'b0;
        ready_stop_at = 40;
        senders++;
        fork
            begin
                send_range(a, 0, SYMBOLS, 1'b1);
                send_range(b, 0, cut - 5, 1'b0);
                symbols_paused = 1'b1;
                while (!resume_symbols) begin
                    clk_step();
                end
                send_range(b, cut - 5, SYMBOLS, 1'b1);
                foreach (after_cut[i]) begin
                    send_case(after_cut[i]);
                end
                senders--;
            end
        join_none

        while (expected_queue.size() == 0) begin
            clk_step();
        end
        wait_cycles(100);
        if (ctrl_during != ctrl_expected) begin
            write_ctrl(ctrl_during);
        end
        for (int i = 0; i < 9000 && !(output_byte == 40 && symbols_paused); i++) begin
            clk_step();
        end
        if (output_byte != 40 || !symbols_paused) begin
            fail("the first burst did not reach byte 40");
        end
        resume_symbols = 1'b1;
        accepted_before = symbols_accepted;
        while (symbols_accepted < accepted_before + 5) begin
            clk_step();
        end
        reset_start = $realtime;
        clk_reset_begin();
        ready_stop_at = -1;

        // During the reset
        repeat (4) pclk_step();
        apb_transfer(1'b0, ADDRESS_STATUS, 32'd0, value, refused);
        if (!refused) begin
            fail($sformatf("STATUS read during rst_n returned %08h", value));
        end
        check_register(ADDRESS_ID, ID_VALUE, "ID during rst_n");
        check_register(ADDRESS_CTRL, ctrl_expected, "CTRL during rst_n");
        while ($realtime < reset_start + 400.0) begin
            clk_step();
        end
        clk_reset_end();

        // First cycle after the reset
        release_cycle = cycle;
        accepted_before = symbols_accepted;
        fork
            begin
                logic [31:0] bursts;
                bit bursts_refused;
                pclk_step();
                apb_free_time = $realtime;
                apb_transfer(1'b0, ADDRESS_BURSTS, 32'd0, bursts, bursts_refused);
                if (!bursts_refused && bursts != 0) begin
                    fail($sformatf("BURSTS read right after rst_n returned %0d", bursts));
                end
                $display("BURSTS read in the first pclk cycle after rst_n: PSLVERR %0d", bursts_refused);
            end
            begin
                while (symbols_accepted == accepted_before && cycle < release_cycle + 50) begin
                    @(posedge clk);
                end
                first_beat_cycles = cycle - release_cycle;
                $display("first symbol after rst_n accepted at clk edge %0d after release", first_beat_cycles);
                if (first_beat_cycles > 4) begin
                    fail($sformatf("first symbol after rst_n waited %0d clk edges", first_beat_cycles));
                end
                // Two synchronizer edges, then the sym_ready register
                if (first_beat_cycles < 4) begin
                    fail($sformatf("first symbol after rst_n accepted at clk edge %0d, inside the reset",
                                   first_beat_cycles));
                end
            end
        join
        #1;
    endtask

    task automatic test_reset_clk();
        logic [31:0] status;
        int after_odd[$] = '{CASE_ITERATIONS_1, CASE_ITERATIONS_1};
        int after_even[$] = '{CASE_SHORT_1};

        // After an odd number of CTRL writes
        write_ctrl(32'h001);
        wait_config(32'h001);
        timing_checks = 1'b1;
        reset_in_traffic(CASE_ITERATIONS_1, CASE_SNR_9DB, 480, after_odd, 32'h001);
        wait_drained("after rst_n with one CTRL write");
        if (expected_discards != 512 - 480) begin
            fail($sformatf("bench framing model counts %0d discards", expected_discards));
        end
        wait_settled();
        check_framing();
        check_status(ADDRESS_BURSTS, 32'd2, "BURSTS");
        check_status(ADDRESS_CONFIG, 32'h001, "CONFIG");

        // After an even number: HOLD comes back, so the one-symbol burst waits
        timing_checks = 1'b0;
        reset_in_traffic(CASE_ITERATIONS_1, CASE_SNR_8DB, 500, after_even, 32'h106);
        while (senders != 0) begin
            clk_step();
        end
        wait_settled();
        check_status(ADDRESS_CONFIG, 32'h106, "CONFIG after rst_n with two CTRL writes");
        read_status(ADDRESS_STATUS, status);
        if (status[0] || status[1] == status[2] || !status[3]) begin
            fail($sformatf("STATUS reads %08h, expected one burst held and none decoding", status));
        end
        if (expected_queue.size() != 1 || bursts_since_reset != 0 || output_byte != 0) begin
            fail("the one-symbol burst after rst_n is not waiting");
        end
        write_ctrl(32'h006);
        timing_checks = 1'b1;
        send_case(CASE_BACK_TO_BACK_1);
        wait_drained("after rst_n with two CTRL writes");
        wait_settled();
        check_framing();
        check_status(ADDRESS_BURSTS, 32'd2, "BURSTS");
        $display("checked: rst_n mid-input and mid-output after one and after two CTRL writes");
        $display("checked: outputs and status reads in reset, first beat and read after it, discards");
        $display("checked: programmed ITERATIONS and HOLD applied to the first burst after rst_n");
    endtask

    // RESET OF PCLK ALONE
    task automatic test_reset_pclk();
        logic [31:0] value;
        write_ctrl(32'h003);
        wait_config(32'h003);
        timing_checks = 1'b1;
        senders++;
        fork
            begin
                send_case(CASE_ITERATIONS_3);
                send_case(CASE_SNR_9DB);
                senders--;
            end
        join_none
        while (expected_queue.size() < 2) begin
            clk_step();
        end
        wait_cycles(200);

        // prst_n alone with an access open
        pclk_step();
        pclk_reset_begin();
        pclk_step();
        apb_psel = 1'b1;
        apb_pwrite = 1'b0;
        apb_paddr = ADDRESS_ID;
        pclk_step();
        apb_penable = 1'b1;
        repeat (12) begin
            pclk_step();
            if (apb_pready_seen) begin
                fail("an APB access completed during prst_n");
            end
        end
        apb_idle();
        pclk_step();
        pclk_reset_end();
        apb_free_time = $realtime;
        check_register(ADDRESS_CTRL, CTRL_RESET, "CTRL right after prst_n");
        check_register(ADDRESS_ID, ID_VALUE, "ID after prst_n");
        wait_drained("bursts across prst_n");
        wait_settled();
        check_status(ADDRESS_CONFIG, CTRL_RESET, "CONFIG after prst_n");
        check_status(ADDRESS_BURSTS, 32'd2, "BURSTS after prst_n");
        check_status(ADDRESS_FRAMING, 32'd0, "FRAMING after prst_n");
        check_status(ADDRESS_STATUS, STATUS_COMMITTED, "STATUS after prst_n");

        // Minimum prst_n and a write in the first cycle after it. The register
        // file stays in reset for two pclk cycles, so the write waits exactly two.
        pclk_step();
        pclk_reset_begin();
        repeat (8) pclk_step();
        pclk_reset_end();
        apb_free_time = $realtime;
        write_ctrl(32'h001);
        if (apb_wait_states != 2) begin
            fail($sformatf("write in the first pclk cycle after prst_n had %0d wait states, expected 2",
                           apb_wait_states));
        end
        check_register(ADDRESS_CTRL, 32'h001, "CTRL after a write right after prst_n");
        wait_config(32'h001);
        send_case(CASE_ITERATIONS_1);
        wait_drained("after minimum prst_n");

        // Minimum prst_n at random points of the status loop
        for (int i = 0; i < PCLK_RESET_POINTS; i++) begin
            #(0.1 * random_below(3000));
            pclk_reset_begin();
            #(RESET_MINIMUM_NS + 0.1 * random_below(250));
            pclk_reset_end();
            check_status(ADDRESS_STATUS, STATUS_COMMITTED, "STATUS after a minimum prst_n");
            check_status(ADDRESS_BURSTS, 32'(bursts_since_reset), "BURSTS after a minimum prst_n");
        end
        wait_settled();
        check_status(ADDRESS_CONFIG, CTRL_RESET, "CONFIG after minimum prst_n");
        $display("checked: prst_n during a decode with an access open, reset values, decoding continued");
        $display("checked: next burst on the reset configuration, minimum prst_n and an immediate write");
        $display("checked: status reads after %0d minimum prst_n at random points", PCLK_RESET_POINTS);
    endtask

    // RESETS AT MINIMUM LENGTH
    // Kind 0 is rst_n alone, 1 prst_n alone, 2 both
    task automatic minimum_reset(input int kind);
        if (kind != 1) begin
            clk_reset_begin();
        end
        if (kind != 0) begin
            pclk_reset_begin();
        end
        #(RESET_MINIMUM_NS);
        if (kind != 1) begin
            clk_reset_end();
        end
        if (kind != 0) begin
            pclk_reset_end();
        end
    endtask

    // One-iteration burst after a reset of the given kind
    task automatic burst_after_reset(input int kind, input logic [31:0] expected_config);
        wait_config(expected_config);
        if (kind != 0) begin
            write_ctrl(32'h001);
            wait_config(32'h001);
        end
        timing_checks = 1'b1;
        send_case(CASE_ITERATIONS_1);
        wait_drained("burst after a minimum reset");
        wait_settled();
        check_status(ADDRESS_STATUS, STATUS_COMMITTED, "STATUS after a minimum reset");
        check_status(ADDRESS_BURSTS, 32'(bursts_since_reset), "BURSTS after a minimum reset");
        check_framing();
    endtask

    task automatic test_reset_both();
        int kind;
        int delay;
        realtime offset;
        int points;
        int release_cycle;

        // From random traffic
        for (kind = 0; kind < 3; kind++) begin
            write_ctrl(32'h001);
            wait_config(32'h001);
            timing_checks = 1'b0;
            gap_percent = 20;
            ready_percent = 60;
            senders++;
            fork
                begin
                    send_case(CASE_ITERATIONS_1);
                    senders--;
                end
            join_none
            if (kind == 1) begin
                while (expected_queue.size() == 0) begin
                    clk_step();
                end
                delay = 60 + random_below(1100);
            end else begin
                delay = random_below(2400);
            end
            wait_cycles(delay);
            #(0.37 * random_below(10));
            $display("reset kind %0d at %0.2f ns in random traffic", kind, $realtime);
            minimum_reset(kind);
            wait_drained("random traffic");
            gap_percent = 0;
            ready_percent = 100;
            burst_after_reset(kind, kind == 0 ? 32'h001 : CTRL_RESET);
        end

        // rst_n inside prst_n. The burst has no configuration to start with
        // until the reset values arrive after prst_n, so it cannot finish
        // sooner than a six-iteration decode after that.
        write_ctrl(32'h001);
        wait_config(32'h001);
        pclk_reset_begin();
        repeat (2) pclk_step();
        minimum_reset(0);
        timing_checks = 1'b0;
        send_case(CASE_SHORT_1);
        wait_cycles(PCLK_HOLD_CYCLES);
        if (expected_queue.size() != 1 || output_byte != 0) begin
            fail("a burst decoded before any configuration reached the clk domain");
        end
        release_cycle = cycle;
        pclk_reset_end();
        wait_drained("burst held by prst_n");
        if (previous_last_cycle - release_cycle < latency_floor(6)) begin
            fail($sformatf("burst held by prst_n ended %0d cycles after prst_n, less than %0d for six iterations",
                           previous_last_cycle - release_cycle, latency_floor(6)));
        end
        burst_after_reset(1, CTRL_RESET);

        // Across a configuration transfer
        points = 15;
        for (int point = 0; point < points; point++) begin
            kind = point % 3;
            write_ctrl(32'h106);
            wait_config(32'h106);
            write_ctrl(32'h001);
            offset = 0.3 + 17.3 * point;
            #(offset);
            minimum_reset(kind);
            allowed_configs = '{32'h106, 32'h001, CTRL_RESET};
            burst_after_reset(kind, kind == 0 ? 32'h001 : CTRL_RESET);
        end
        $display("checked: minimum resets of each kind in random traffic and at %0d offsets after a CTRL write",
                 points);
        $display("checked: a burst after rst_n waits for prst_n to end, CONFIG never a mix of two writes");
    endtask

    // BACK TO BACK
    task automatic test_back_to_back();
        timing_checks = 1'b1;
        senders++;
        fork
            begin
                send_case(CASE_BACK_TO_BACK_0);
                send_case(CASE_BACK_TO_BACK_1);
                send_case(CASE_SHORT_300);
                senders--;
            end
        join_none
        wait_drained("back to back");
        $display("checked: first burst after reset, then two bursts back to back, the last one short");
    endtask

    // OUTPUT STALL
    task automatic test_output_stall();
        timing_checks = 1'b0;
        ready_percent = 0;
        senders++;
        fork
            begin
                send_case(CASE_BACK_TO_BACK_0);
                send_case(CASE_BACK_TO_BACK_1);
                senders--;
            end
        join_none
        for (int i = 0; i < 9000 && !dec_valid_seen; i++) begin
            clk_step();
        end
        if (!dec_valid_seen) begin
            fail("no output from the first burst");
        end
        wait_cycles(2500);
        if (expected_queue.size() != 2) begin
            fail("the second burst was not loaded while the output was stalled");
        end
        ready_percent = 100;
        while (output_byte < 64 && expected_queue.size() == 2) begin
            clk_step();
        end
        ready_percent = 0;
        wait_cycles(300);
        ready_percent = 60;
        wait_drained("output stall");
        $display("checked: dec_ready low for 2,500 cycles across the second burst's start, then stalls");
    endtask

    // EXTREMES
    task automatic test_extremes();
        int cases[7] = '{CASE_SCALE_MAX, CASE_SCALE_MIN, CASE_SCALE_ZERO, CASE_EXTREME_SAMPLES,
                         CASE_SCALE_HALF, CASE_SCALE_MATCHED, CASE_SCALE_DOUBLE};
        timing_checks = 1'b1;
        senders++;
        fork
            begin
                foreach (cases[i]) begin
                    send_case(cases[i]);
                end
                senders--;
            end
        join_none
        wait_drained("extremes");
        $display("checked: scale words 1FFFF, 20000 and 0, samples of -128 and 127, three scales of one burst");
    endtask

    task automatic test_transfer_cut();
        int release_cycle;
        for (int trial = 0; trial < 8; trial++) begin
            write_ctrl(32'h106);
            wait_config(32'h106);
            timing_checks = 1'b0;
            send_case(CASE_SNR_8DB);
            while (expected_queue.size() == 0) clk_step();
            wait_cycles(20);
            write_ctrl(32'h001);
            #(49.0 + 1.6 * trial);
            pclk_reset_begin();
            repeat (9) pclk_step();
            pclk_reset_end();
            release_cycle = cycle;
            wait_drained("cut transfer");
            $display("trial %0d: burst ended %0d cycles after prst_n", trial, previous_last_cycle - release_cycle);
            if (previous_last_cycle - release_cycle < latency_floor(6)) begin
                fail("the write cut by prst_n was committed");
            end
        end
    endtask

    // FEW ITERATIONS, SHORT BURSTS AND STALLS
    bit stalling;
    bit stall_running;

    // Each burst's output waits up to 1,200 cycles at its first byte, so the
    // next burst's first pass reaches its first edge write, then moves at
    // random rates
    task automatic stall_outputs();
        int choices[4] = '{30, 60, 90, 100};
        int finished;
        stall_running = 1'b1;
        while (stalling) begin
            ready_percent = 0;
            while (stalling && !(dec_valid_seen && output_byte == 0)) begin
                clk_step();
            end
            if (!stalling) begin
                break;
            end
            wait_cycles(random_below(1200));
            finished = bursts_checked;
            while (stalling && bursts_checked == finished) begin
                ready_percent = choices[random_below(4)];
                wait_cycles(20 + random_below(200));
            end
        end
        ready_percent = 100;
        stall_running = 1'b0;
    endtask

    task automatic test_few_iterations();
        int first;
        int shortest;
        logic [31:0] cycles_value;
        for (int iterations = 1; iterations <= 5; iterations++) begin
            write_ctrl(32'(iterations));
            wait_config(32'(iterations));
            shortest = iterations == 1 ? CASE_SHORT_1_ITERATIONS_1 :
                       iterations == 2 ? CASE_SHORT_1_ITERATIONS_2 : short_case(iterations);

            // Back to back with dec_ready high
            timing_checks = 1'b1;
            ready_percent = 100;
            first = latencies.size();
            senders++;
            fork
                begin
                    send_case(short_case(iterations));
                    send_case(full_case(iterations));
                    senders--;
                end
            join_none
            wait_drained("few iterations");
            wait_settled();
            read_status(ADDRESS_CYCLES, cycles_value);
            $display("ITERATIONS %0d: burst cycles %0d (400 symbols, idle decoder), %0d (512, back to back), CYCLES %0d",
                     iterations, latencies[first], latencies[first + 1], cycles_value);

            // Back to back with output stalls
            timing_checks = 1'b0;
            stalling = 1'b1;
            senders++;
            fork
                begin
                    send_case(shortest);
                    send_case(full_case(iterations));
                    send_case(shortest);
                    senders--;
                end
                stall_outputs();
            join_none
            wait_drained("few iterations with stalls");
            stalling = 1'b0;
            while (stall_running) begin
                clk_step();
            end
        end
        wait_settled();
        check_framing();
        check_status(ADDRESS_BURSTS, 32'(bursts_since_reset), "BURSTS");
        $display("checked: ITERATIONS 1 to 5, bursts of 1, 400 and 512 symbols back to back, with and without stalls");
    endtask

    // RESETS IN EVERY CYCLE OF A TRANSFER
    // A configuration transfer runs from the request's rise, at the first pclk
    // edge after the CTRL write, to the acknowledge's fall. One round trip, the
    // three-cycle commit window and the request's fall crossing back take about
    // 190 ns, and its points cover 325 ns from the write's last edge. A status
    // transfer has no mark at the ports, so its points follow the release of a
    // minimum prst_n, which restarts the status loop, and cover 600 ns, more
    // than the loop's period and one whole transfer (the copy is at most 500 ns
    // old).
    localparam int SWEEP_CONFIG_CLK = 26;
    localparam int SWEEP_CONFIG_PCLK = 13;
    localparam int SWEEP_STATUS_CLK = 48;
    localparam int SWEEP_STATUS_PCLK = 24;
    localparam int SWEEP_CYCLES = SWEEP_CONFIG_CLK + SWEEP_CONFIG_PCLK + SWEEP_STATUS_CLK + SWEEP_STATUS_PCLK;
    localparam int SWEEP_POINTS = 3 * SWEEP_CYCLES;
    localparam real SWEEP_POINT_NS = 150_000.0;

    int sweep_first;
    int sweep_last;
    int sweep_stride;

    function automatic int sweep_count();
        return sweep_last < sweep_first ? 0 : (sweep_last - sweep_first) / sweep_stride + 1;
    endfunction

    // Point p resets rst_n (kind 0), prst_n (1) or both (2) for p mod 3, in
    // cycle p div 3 of the list: clk cycles, then pclk cycles, of the
    // configuration transfer, then of the status transfer
    task automatic sweep_point(input int point);
        int kind;
        int index;
        bit status_point;
        bit pclk_aligned;
        int offset;
        int start_iterations;
        int old_iterations;
        int new_iterations;
        int expected_iterations;
        logic [31:0] old_config;
        logic [31:0] new_config;
        logic [31:0] expected_config;
        logic [31:0] value;
        bit refused;
        bit background;
        bit partial;
        int accepted_before;
        int first_beat_edge;
        realtime release_time;
        string transfer_name;
        string clock_name;

        kind = point % 3;
        index = point / 3;
        status_point = index >= SWEEP_CONFIG_CLK + SWEEP_CONFIG_PCLK;
        if (status_point) begin
            index -= SWEEP_CONFIG_CLK + SWEEP_CONFIG_PCLK;
            pclk_aligned = index >= SWEEP_STATUS_CLK;
            offset = pclk_aligned ? index - SWEEP_STATUS_CLK : index;
        end else begin
            pclk_aligned = index >= SWEEP_CONFIG_CLK;
            offset = pclk_aligned ? index - SWEEP_CONFIG_CLK : index;
        end

        // Random start state
        timing_checks = 1'b0;
        start_iterations = 1 + random_below(2);
        write_ctrl(32'(start_iterations));
        wait_config(32'(start_iterations));
        ready_percent = 20 + random_below(81);
        background = random_chance(70);
        if (background) begin
            gap_percent = random_below(30);
            send_case(short_case(start_iterations));
            gap_percent = 0;
            wait_cycles(10 + random_below(1100 * start_iterations + 700));
        end

        // A pclk reset must not let the next burst start on anything but the
        // reset values, so old and new configurations then carry HOLD
        old_iterations = 1 + random_below(5);
        new_iterations = 1 + random_below(kind == 0 ? 2 : 4);
        if (new_iterations >= old_iterations) begin
            new_iterations++;
        end
        old_config = 32'(old_iterations) | (kind != 0 || random_chance(50) ? CTRL_HOLD : 32'd0);
        new_config = 32'(new_iterations) | (kind != 0 ? CTRL_HOLD : 32'd0);
        write_ctrl(old_config);
        wait_config(old_config);
        partial = kind != 1 && random_chance(50);
        if (partial) begin
            send_range(CASE_SNR_9DB, 0, 1 + random_below(300), 1'b0);
        end

        // Start of the transfer
        if (status_point) begin
            pclk_step();
            pclk_reset_begin();
            #(RESET_MINIMUM_NS);
            pclk_reset_end();
            apb_free_time = $realtime;
            new_config = CTRL_RESET;
        end else begin
            write_ctrl(new_config);
        end
        expected_config = kind == 0 ? new_config : CTRL_RESET;
        expected_iterations = int'(expected_config[2:0]);
        allowed_configs = '{32'(start_iterations), old_config, new_config, CTRL_RESET};

        // Into the chosen cycle
        if (pclk_aligned) begin
            repeat (offset) @(posedge pclk);
            #(0.5 + 0.1 * random_below(235));
        end else begin
            repeat (offset) @(posedge clk);
            #(0.5 + 0.1 * random_below(115));
        end
        transfer_name = status_point ? "status" : "configuration";
        clock_name = pclk_aligned ? "pclk" : "clk";
        $display("sweep point %0d: kind %0d, %s transfer, %s cycle %0d, at %0.2f ns, %0d to %0d iterations", point,
                 kind, transfer_name, clock_name, offset, $realtime, old_iterations, expected_iterations);

        // Reset, with a symbol beat and an APB access waiting
        if (kind != 1) begin
            clk_reset_begin();
        end
        if (kind != 0) begin
            pclk_reset_begin();
        end
        release_time = $realtime + RESET_MINIMUM_NS;
        if (kind != 1) begin
            senders++;
            fork
                begin
                    send_case(short_case(expected_iterations));
                    senders--;
                end
            join_none
        end
        if (kind == 0) begin
            repeat (4) pclk_step();
            apb_transfer(1'b0, ADDRESS_STATUS, 32'd0, value, refused);
            if (!refused) begin
                fail($sformatf("STATUS read during rst_n returned %08h", value));
            end
        end else begin
            @(posedge pclk);
            #1;
            apb_psel = 1'b1;
            apb_pwrite = 1'b0;
            apb_paddr = ADDRESS_ID;
            @(posedge pclk);
            #1;
            apb_penable = 1'b1;
        end
        if ($realtime > release_time) begin
            fail("the bench overran the reset");
        end
        #(release_time - $realtime);
        if (kind != 1) begin
            clk_reset_end();
        end
        if (kind != 0) begin
            pclk_reset_end();
            apb_idle();
        end
        if (kind == 1) begin
            symbol_free_time = $realtime;
            senders++;
            fork
                begin
                    send_case(short_case(expected_iterations));
                    senders--;
                end
            join_none
        end

        // First cycle after the release
        accepted_before = symbols_accepted;
        fork
            begin
                apb_free_time = $realtime;
                if (kind == 0) begin
                    apb_transfer(1'b0, ADDRESS_BURSTS, 32'd0, value, refused);
                    if (!refused && value != 0) begin
                        fail($sformatf("BURSTS read right after rst_n returned %0d", value));
                    end
                end else begin
                    check_register(ADDRESS_CTRL, CTRL_RESET, "CTRL read right after prst_n");
                end
            end
            begin
                first_beat_edge = 0;
                while (first_beat_edge < 50) begin
                    @(posedge clk);
                    first_beat_edge++;
                    #0.1;
                    if (symbols_accepted != accepted_before) begin
                        break;
                    end
                end
                if (first_beat_edge != (kind == 1 ? 1 : 4)) begin
                    fail($sformatf("first symbol after the release accepted at clk edge %0d, expected %0d",
                                   first_beat_edge, kind == 1 ? 1 : 4));
                end
            end
        join
        #1;

        // Configuration named for the case, then the burst on it
        wait_config(expected_config);
        wait_drained("burst after a reset in a transfer");
        ready_percent = 100;
        wait_settled();
        check_status(ADDRESS_CONFIG, expected_config, "CONFIG after a reset in a transfer");
        check_status(ADDRESS_BURSTS, 32'(bursts_since_reset), "BURSTS after a reset in a transfer");
        check_framing();
        $display("sweep point %0d done, last case %0d", point, last_case_finished);
    endtask

    task automatic test_reset_sweep();
        int count;
        count = 0;
        for (int point = sweep_first; point <= sweep_last; point += sweep_stride) begin
            sweep_point(point);
            count++;
        end
        $display("checked: %0d of %0d reset points, from %0d to %0d in steps of %0d", count, SWEEP_POINTS, sweep_first,
                 sweep_last, sweep_stride);
    endtask

    // RUN
    // +test takes a list of tests separated by commas, run one after another
    // from the same power-on
    string tests[$];
    realtime watchdog_ns;

    task automatic split_tests(input string list);
        int start;
        start = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list[i] == ",") begin
                tests.push_back(list.substr(start, i - 1));
                start = i + 1;
            end
        end
    endtask

    initial begin
        int seed;
        rst_n = 1'b1;
        prst_n = 1'b1;
        error_count = 0;
        cycle = 0;
        reset_checks = 1'b0;
        timing_checks = 1'b0;
        ready_percent = 100;
        ready_stop_at = -1;
        gap_percent = 0;
        senders = 0;
        symbols_accepted = 0;
        bursts_checked = 0;
        apb_free_time = -1.0;
        symbol_free_time = -1.0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        split_tests(test_name);
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("sweep_first=%d", sweep_first)) begin
            sweep_first = 0;
        end
        if (!$value$plusargs("sweep_last=%d", sweep_last)) begin
            sweep_last = SWEEP_POINTS - 1;
        end
        if (!$value$plusargs("sweep_stride=%d", sweep_stride)) begin
            sweep_stride = 1;
        end
        if (sweep_first < 0 || sweep_last >= SWEEP_POINTS || sweep_stride < 1) begin
            fail($sformatf("sweep points %0d to %0d in steps of %0d, of 0 to %0d", sweep_first, sweep_last,
                           sweep_stride, SWEEP_POINTS - 1));
        end

        // Watchdog limit from the tests in the list
        watchdog_ns = 0.0;
        foreach (tests[i]) begin
            if (tests[i] == "reset_sweep") begin
                watchdog_ns += SWEEP_POINT_NS * sweep_count();
            end else if (tests[i] == "few_iterations") begin
                watchdog_ns += 2_500_000.0;
            end else begin
                watchdog_ns += 1_200_000.0;
            end
        end

        random_state = 32'h9E37_79B9 ^ 32'(seed);
        idle_symbols();
        apb_idle();
        $readmemh("tests/cases/bursts.mem", case_memory);
        check_cases();
        $display("run %s, seed %0d, clk %0.3f ns, pclk %0.3f ns", test_name, seed, clk_period_ns,
                 PCLK_PERIOD_NS);

        fork
            begin
                #(clk_period_ns * 2.0);
                reset_checks = 1'b1;
            end
        join_none
        power_on(tests[0] == "reset_both" ? RESET_MINIMUM_NS : 300.0);

        foreach (tests[i]) begin
            case (tests[i])
                "workload": test_workload();
                "stalls": test_stalls();
                "framing": test_framing();
                "registers": test_registers();
                "reset_clk": test_reset_clk();
                "reset_pclk": test_reset_pclk();
                "reset_both": test_reset_both();
                "back_to_back": test_back_to_back();
                "output_stall": test_output_stall();
                "extremes": test_extremes();
                "transfer_cut": test_transfer_cut();
                "few_iterations": test_few_iterations();
                "reset_sweep": test_reset_sweep();
                default: fail($sformatf("unknown test %s", tests[i]));
            endcase
        end

        // Nothing more may come out
        wait_cycles(300);
        if (expected_queue.size() != 0 || output_byte != 0) begin
            fail($sformatf("%0d bursts still expected at the end", expected_queue.size()));
        end
        $display("%0d bursts checked, %0d errors", bursts_checked, error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", error_count);
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        #1;
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.1f us", watchdog_ns / 1000.0));
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
