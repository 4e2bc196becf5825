// Committed configuration under CTRL writes and resets in every phase of its transfer to clk.
`timescale 1ns/1ps

module mixed_configuration_tb;

    // BURST CASES
    localparam int CASE_WORDS = 644;
    localparam int CASE_LIMIT = 64;
    localparam int SYMBOLS = 512;
    localparam int BYTES = 128;
    localparam int CASE_SHORT_400_ITERATIONS_1 = 20;   // up to 25 for six iterations
    localparam int BURST_LENGTH = 400;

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

    function automatic int short_case(int iterations);
        return CASE_SHORT_400_ITERATIONS_1 + iterations - 1;
    endfunction

    // REGISTER MAP
    localparam logic [11:0] ADDRESS_CTRL = 12'h000;
    localparam logic [11:0] ADDRESS_STATUS = 12'h004;
    localparam logic [11:0] ADDRESS_CYCLES = 12'h00C;
    localparam logic [11:0] ADDRESS_CONFIG = 12'h018;

    localparam logic [31:0] CTRL_RESET = 32'h0000_0006;
    localparam logic [31:0] CTRL_HOLD = 32'h100;
    localparam logic [31:0] STATUS_DECODING = 32'h1;
    localparam logic [31:0] STATUS_HELD = 32'h6;
    localparam logic [31:0] STATUS_COMMITTED = 32'h8;

    // TIMING
    // pclk runs 0.3% slow, so its edges drift across the clk period from one
    // point to the next
    localparam real PCLK_PERIOD_NS = 25.075;
    localparam real CLK_PERIOD_NS = 12.5;
    localparam real RESET_MINIMUM_NS = 200.0;
    localparam real STATUS_AGE_NS = 600.0;
    localparam real SETTLE_NS = 1000.0;
    localparam real BURST_LIMIT_NS = 100_000.0;
    localparam real POINT_LIMIT_NS = 200_000.0;

    // POINTS
    // Point p disturbs the transfer of a new CTRL value with kind p mod 4, at
    // OFFSET_STEP_NS times p div 4 after the write's last edge. The step is no
    // divisor of either clock period, so the points fall on every phase of
    // both clocks. The offsets cover 326 ns, the whole four-phase round trip
    // and the release of the acknowledge.
    localparam int KIND_WRITE = 0;
    localparam int KIND_PCLK_RESET = 1;
    localparam int KIND_CLK_RESET = 2;
    localparam int KIND_BOTH_RESETS = 3;
    localparam int KINDS = 4;
    localparam int OFFSETS = 160;
    localparam real OFFSET_STEP_NS = 2.05;
    localparam int POINTS = KINDS * OFFSETS;

    // REPORTING
    int error_count;
    int error_limit;

    task automatic fail(input string message);
        error_count++;
        $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
        if (error_count >= error_limit) begin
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

    // CLOCKS
    logic clk;
    logic pclk;
    int   seed;
    int   cycle;

    initial begin
        clk = 1'b0;
        forever begin
            #(CLK_PERIOD_NS / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        int phase_seed;
        if (!$value$plusargs("seed=%d", phase_seed)) begin
            phase_seed = 1;
        end
        pclk = 1'b0;
        #(0.9 + 2.3 * (phase_seed % 5));
        forever begin
            #(PCLK_PERIOD_NS / 2.0);
            pclk = ~pclk;
        end
    end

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
    // Registered outputs are sampled at the falling edge and used at the next
    // rising edge. Bench inputs change 1 ns after a rising edge.
    logic        sym_ready_seen;
    logic        dec_valid_seen;
    logic        dec_last_seen;
    logic [7:0]  dec_data_seen;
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

    // COMMITTED CONFIGURATION PROBE
    // The ports show the committed configuration only through CONFIG, a
    // status copy up to 500 ns old, so a value that the clk domain holds for
    // a few cycles can pass there unseen. The probe reads the clk domain's
    // configuration register itself (the register block's configuration
    // outputs), in CTRL's layout, and compares it at every clk edge with the
    // values allowed at that moment: the value committed before, the values
    // written since, and the reset values after a reset.
    logic [31:0] committed_config;

    assign committed_config = {23'd0, dut.registers.config_hold, 5'd0, dut.registers.config_iterations};

    logic [31:0] allowed_configs[$];
    logic [31:0] previous_config;
    bit          probe_checks;
    string       history;
    int          mixes_seen;
    int          hold_clear_cycle;

    function automatic bit is_allowed(input logic [31:0] value);
        foreach (allowed_configs[i]) begin
            if (allowed_configs[i] == value) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic string allowed_list();
        string list;
        list = "";
        foreach (allowed_configs[i]) begin
            list = {list, $sformatf(" %08h", allowed_configs[i])};
        end
        return list;
    endfunction

    task automatic allow(input logic [31:0] value);
        if (!is_allowed(value)) begin
            allowed_configs.push_back(value);
        end
    endtask

    // Sampled half a cycle after each rising edge, so a value held for one
    // cycle is seen. A mix is reported once, on its first cycle.
    bit previous_mixed;

    always @(negedge clk) begin
        bit mixed;
        mixed = probe_checks && !is_allowed(committed_config);
        if (probe_checks && committed_config !== previous_config) begin
            history = {history, $sformatf(" %03h", committed_config[11:0])};
            if (!committed_config[8]) begin
                hold_clear_cycle = cycle;
            end
        end
        if (mixed && !(previous_mixed && committed_config === previous_config)) begin
            mixes_seen++;
            fail($sformatf("clk domain committed %08h, a mix of the allowed values%s", committed_config,
                           allowed_list()));
        end
        previous_config = committed_config;
        previous_mixed = mixed;
    end

    // DECODED OUTPUT
    // expected_case is -1 while HOLD is committed, when no byte may come
    int expected_case;
    int output_byte;
    int burst_errors;
    int bursts_checked;
    int last_byte_cycle;

    task automatic take_byte(input logic [7:0] data, input logic last);
        logic [7:0] expected;
        if (expected_case < 0) begin
            fail($sformatf("byte %02h came out while HOLD was committed", data));
            return;
        end
        expected = case_byte(expected_case, output_byte);
        if (data !== expected) begin
            burst_errors++;
            if (burst_errors <= 3) begin
                fail($sformatf("case %0d byte %0d is %02h, expected %02h", expected_case, output_byte, data,
                               expected));
            end
        end
        if (last !== (output_byte == BYTES - 1)) begin
            fail($sformatf("case %0d byte %0d has dec_last %0d", expected_case, output_byte, last));
        end
        output_byte++;
        if (output_byte == BYTES) begin
            if (burst_errors > 3) begin
                fail($sformatf("case %0d has %0d wrong bytes", expected_case, burst_errors));
            end
            output_byte = 0;
            burst_errors = 0;
            bursts_checked++;
            last_byte_cycle = cycle;
            expected_case = -1;
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && dec_valid_seen && dec_ready) begin
            take_byte(dec_data_seen, dec_last_seen);
        end
    end

    // SYMBOL INPUT
    task automatic idle_symbols();
        logic [31:0] noise;
        noise = random_word();
        sym_valid = 1'b0;
        sym_first = noise[0];
        sym_last = noise[1];
        sym_data = noise[31:16];
        sym_scale = {noise[15:2], noise[31:28]};
    endtask

    // The 400 symbols are those of every case from 20 to 25
    task automatic send_burst();
        int k;
        k = short_case(1);
        @(posedge clk);
        #1;
        for (int s = 0; s < BURST_LENGTH; s++) begin
            sym_valid = 1'b1;
            sym_first = s == 0;
            sym_last = s == BURST_LENGTH - 1;
            sym_data = case_symbol(k, s);
            sym_scale = s == 0 ? case_scale(k) : 18'(random_word());
            forever begin
                @(posedge clk);
                if (rst_n && sym_ready_seen) begin
                    break;
                end
            end
            #1;
        end
        idle_symbols();
    endtask

    // APB MASTER
    task automatic apb_idle();
        logic [31:0] noise;
        noise = random_word();
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = noise[0];
        apb_paddr = noise[31:20];
        apb_pwdata = random_word();
    endtask

    // The reset synchronizer holds an access that starts just after prst_n
    // for up to two wait states
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                output logic [31:0] read_data, output bit refused);
        int waits;
        @(posedge pclk);
        #1;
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
        while (!(prst_n && apb_pready_seen)) begin
            waits++;
            if (waits > 2) begin
                fail($sformatf("APB access to %03h took more than two wait states", address));
            end
            @(posedge pclk);
        end
        read_data = apb_prdata_seen;
        refused = apb_pslverr_seen;
        #1;
        apb_idle();
    endtask

    function automatic logic [31:0] stored_ctrl(input logic [31:0] value);
        logic [2:0] iterations;
        iterations = value[2:0] == 3'd0 || value[2:0] == 3'd7 ? 3'd6 : value[2:0];
        return {23'd0, value[8], 5'd0, iterations};
    endfunction

    task automatic write_ctrl(input logic [31:0] value);
        logic [31:0] ignored;
        bit refused;
        allow(stored_ctrl(value));
        apb_transfer(1'b1, ADDRESS_CTRL, value, ignored, refused);
        if (refused) begin
            fail($sformatf("write of %08h to CTRL ended with PSLVERR", value));
        end
    endtask

    // Status reads are refused for up to 1 us after a reset
    task automatic read_status(input logic [11:0] address, output logic [31:0] value);
        bit refused;
        realtime start;
        start = $realtime;
        forever begin
            apb_transfer(1'b0, address, 32'd0, value, refused);
            if (!refused) begin
                break;
            end
            if ($realtime > start + 3000.0) begin
                fail($sformatf("status read of %03h refused for 3 us", address));
                break;
            end
        end
        if (address == ADDRESS_CONFIG && !is_allowed(value)) begin
            fail($sformatf("CONFIG reads %08h, a mix of the allowed values%s", value, allowed_list()));
        end
    endtask

    // WAITS
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    task automatic wait_committed(input logic [31:0] expected, input string what);
        realtime start;
        start = $realtime;
        while (committed_config !== expected) begin
            @(negedge clk);
            if ($realtime > start + 3000.0) begin
                fail($sformatf("%s: the clk domain holds %08h, expected %08h", what, committed_config, expected));
                break;
            end
        end
        clk_step();
    endtask

    task automatic clk_step();
        @(posedge clk);
        #1;
    endtask

    // The cases hold one burst decoded at ITERATIONS 1 to 6, and each must
    // differ from the others in its bytes, so a burst that runs on any other
    // ITERATIONS shows
    task automatic check_cases();
        int count;
        count = int'(case_memory[0]);
        if (count < short_case(6) + 1 || count > CASE_LIMIT) begin
            fail($sformatf("tests/cases/bursts.mem holds %0d cases, the bench needs %0d", count, short_case(6) + 1));
            return;
        end
        for (int iterations = 1; iterations <= 6; iterations++) begin
            int k;
            k = short_case(iterations);
            if (case_length(k) != BURST_LENGTH || case_iterations(k) != iterations ||
                case_scale(k) != case_scale(short_case(1))) begin
                fail($sformatf("case %0d is not the 400-symbol burst at %0d iterations", k, iterations));
            end
            for (int s = 0; s < BURST_LENGTH; s++) begin
                if (case_symbol(k, s) != case_symbol(short_case(1), s)) begin
                    fail($sformatf("case %0d differs from case %0d in symbol %0d", k, short_case(1), s));
                    break;
                end
            end
            for (int other = 1; other < iterations; other++) begin
                bit differs;
                differs = 1'b0;
                for (int b = 0; b < BYTES; b++) begin
                    differs |= case_byte(k, b) != case_byte(short_case(other), b);
                end
                if (!differs) begin
                    fail($sformatf("cases %0d and %0d have the same bytes", k, short_case(other)));
                end
            end
        end
    endtask

    // ONE POINT
    function automatic string kind_name(input int kind);
        case (kind)
            KIND_WRITE: return "second CTRL write";
            KIND_PCLK_RESET: return "prst_n";
            KIND_CLK_RESET: return "rst_n";
            KIND_BOTH_RESETS: return "rst_n and prst_n";
            default: return "unknown";
        endcase
    endfunction

    function automatic int pick_other(input int low, input int high, input int avoid_a, input int avoid_b);
        int value;
        do begin
            value = low + random_below(high - low + 1);
        end while (value == avoid_a || value == avoid_b);
        return value;
    endfunction

    int senders;

    task automatic run_point(input int point);
        int kind;
        real offset_ns;
        int old_iterations;
        int new_iterations;
        int second_iterations;
        int restored_iterations;
        int release_iterations;
        logic [31:0] old_config;
        logic [31:0] new_config;
        logic [31:0] second_config;
        logic [31:0] restored_config;
        logic [31:0] release_config;
        logic [31:0] final_config;
        logic [31:0] value;
        bit loaded;
        int release_cycles;
        realtime release_time;

        kind = point % KINDS;
        offset_ns = OFFSET_STEP_NS * (point / KINDS);
        random_state = 32'h2545_F491 ^ (32'(point) * 32'h9E37_79B9);
        void'(random_word());

        // Values of the point
        // A second write complements the first in ITERATIONS, and a reset's
        // ITERATIONS of 6 is used by no write, so most mixes are values that
        // were never written. The burst runs on 1 or 2 iterations to keep
        // the run short.
        release_iterations = 1 + random_below(2);
        if (kind == KIND_WRITE) begin
            new_iterations = 2 + random_below(4);
            second_iterations = 7 - new_iterations;
        end else begin
            new_iterations = 1 + random_below(5);
            second_iterations = 0;
        end
        old_iterations = pick_other(1, 5, new_iterations, second_iterations);
        restored_iterations = pick_other(1, 5, release_iterations, release_iterations);
        old_config = CTRL_HOLD | 32'(old_iterations);
        new_config = CTRL_HOLD | 32'(new_iterations);
        second_config = CTRL_HOLD | 32'(second_iterations);
        restored_config = CTRL_HOLD | 32'(restored_iterations);
        release_config = 32'(release_iterations);

        // Start state, the old value committed and the handshake idle
        write_ctrl(old_config);
        wait_committed(old_config, "old value");
        #(STATUS_AGE_NS);
        allowed_configs = '{old_config};
        history = "";

        // A complete burst waits under HOLD through a second write. A clk
        // reset would drop it, and the reset values that follow a pclk reset
        // clear HOLD, so in those points it comes later.
        loaded = kind == KIND_WRITE;
        if (loaded) begin
            send_burst();
        end

        // New value, and the disturbance in its transfer
        write_ctrl(new_config);
        #(offset_ns);
        $display("point %0d: %s at %0.1f ns after the write of %03h over %03h, at %0.2f ns", point, kind_name(kind),
                 offset_ns, new_config[11:0], old_config[11:0], $realtime);
        case (kind)
            KIND_WRITE: begin
                write_ctrl(second_config);
                final_config = second_config;
            end
            KIND_PCLK_RESET: begin
                allow(CTRL_RESET);
                prst_n = 1'b0;
                #(RESET_MINIMUM_NS);
                prst_n = 1'b1;
                write_ctrl(restored_config);
                final_config = restored_config;
            end
            KIND_CLK_RESET: begin
                allow(CTRL_RESET);
                rst_n = 1'b0;
                #(RESET_MINIMUM_NS);
                rst_n = 1'b1;

                // The burst is sent at once and taken from the third clk edge
                // after the release, and it must wait for the reload, which
                // brings HOLD back
                senders++;
                fork
                    begin
                        send_burst();
                        senders--;
                    end
                join_none
                loaded = 1'b1;
                final_config = new_config;
            end
            KIND_BOTH_RESETS: begin
                allow(CTRL_RESET);
                rst_n = 1'b0;
                prst_n = 1'b0;
                #(RESET_MINIMUM_NS);
                rst_n = 1'b1;
                prst_n = 1'b1;
                write_ctrl(restored_config);
                final_config = restored_config;
            end
        endcase

        // Settled on the last value
        #(SETTLE_NS);
        wait_committed(final_config, "after the disturbance");
        while (senders != 0) begin
            clk_step();
        end
        allowed_configs = '{final_config};
        if (!loaded) begin
            send_burst();
        end

        // The burst still waits
        wait_cycles(10 + random_below(200));
        #(STATUS_AGE_NS);
        read_status(ADDRESS_STATUS, value);
        if ((value & STATUS_DECODING) != 0 || (value & STATUS_HELD) == 0 || (value & STATUS_COMMITTED) == 0) begin
            fail($sformatf("STATUS reads %08h under HOLD with a burst waiting", value));
        end
        read_status(ADDRESS_CONFIG, value);
        if (value != final_config) begin
            fail($sformatf("CONFIG reads %08h, expected %08h", value, final_config));
        end

        // Release, and the burst on the released value
        expected_case = short_case(release_iterations);
        hold_clear_cycle = -1;
        write_ctrl(release_config);
        release_time = $realtime;
        while (expected_case >= 0) begin
            clk_step();
            if ($realtime > release_time + BURST_LIMIT_NS) begin
                fail($sformatf("the burst on %0d iterations did not finish", release_iterations));
                break;
            end
        end

        // The burst started after HOLD was cleared. The count from the commit
        // is given one cycle of slack for a start at the commit edge itself.
        #(STATUS_AGE_NS);
        read_status(ADDRESS_CYCLES, value);
        release_cycles = last_byte_cycle - hold_clear_cycle;
        if (hold_clear_cycle < 0 || int'(value) > release_cycles + 1) begin
            fail($sformatf("CYCLES reads %0d, but HOLD was cleared %0d cycles before the last byte", value,
                           release_cycles));
        end
        $display("point %0d done, committed%s, %0d iterations, CYCLES %0d, last byte %0d cycles after the release",
                 point, history, release_iterations, value, release_cycles);
    endtask

    // RUN
    int point_first;
    int point_last;
    int point_stride;

    initial begin
        int count;
        rst_n = 1'b1;
        prst_n = 1'b1;
        error_count = 0;
        cycle = 0;
        expected_case = -1;
        output_byte = 0;
        burst_errors = 0;
        bursts_checked = 0;
        senders = 0;
        mixes_seen = 0;
        probe_checks = 1'b0;
        previous_mixed = 1'b0;
        dec_ready = 1'b1;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("point_first=%d", point_first)) begin
            point_first = 0;
        end
        if (!$value$plusargs("point_last=%d", point_last)) begin
            point_last = POINTS - 1;
        end
        if (!$value$plusargs("point_stride=%d", point_stride)) begin
            point_stride = 1;
        end
        if (!$value$plusargs("error_limit=%d", error_limit)) begin
            error_limit = 20;
        end
        random_state = 32'h9E37_79B9 ^ 32'(seed);
        idle_symbols();
        apb_idle();
        $readmemh("tests/cases/bursts.mem", case_memory);
        check_cases();
        if (point_first < 0 || point_last >= POINTS || point_stride < 1 || point_first > point_last) begin
            fail($sformatf("points %0d to %0d in steps of %0d, of 0 to %0d", point_first, point_last, point_stride,
                           POINTS - 1));
            $display("BENCH FAIL");
            $finish;
        end
        $display("points %0d to %0d in steps of %0d, seed %0d", point_first, point_last, point_stride, seed);

        // Power-on
        #1;
        rst_n = 1'b0;
        prst_n = 1'b0;
        #(RESET_MINIMUM_NS + 100.0);
        rst_n = 1'b1;
        prst_n = 1'b1;
        allowed_configs = '{CTRL_RESET};
        previous_config = committed_config;
        probe_checks = 1'b1;
        wait_committed(CTRL_RESET, "power-on");

        count = 0;
        for (int point = point_first; point <= point_last; point += point_stride) begin
            run_point(point);
            count++;
        end

        wait_cycles(300);
        if (expected_case >= 0 || output_byte != 0) begin
            fail("a burst is still expected at the end");
        end
        $display("%0d points, %0d bursts checked, %0d mixes, %0d errors", count, bursts_checked, mixes_seen,
                 error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", error_count);
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        int limit_points;
        #1;
        limit_points = (point_last - point_first) / (point_stride > 0 ? point_stride : 1) + 1;
        #(POINT_LIMIT_NS * limit_points + 10_000.0);
        $display("BENCH ERROR: watchdog, the run did not end within %0d points' time", limit_points);
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
