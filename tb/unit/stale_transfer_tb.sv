// Status copies and committed configuration after a reset of one clock domain alone.
`timescale 1ns/1ps

module stale_transfer_tb;

    // BURST
    // Symbols 0 and 1 and the scale word of a 400-symbol case, sent as a
    // burst of two symbols
    localparam int CASE_WORDS = 644;
    localparam int CASE_LIMIT = 64;
    localparam int CASE_SOURCE = 20;
    localparam int BYTES = 128;
    localparam int ITERATIONS_MAX = 6;

    logic [31:0] case_memory [0:CASE_WORDS*CASE_LIMIT];

    function automatic logic [17:0] burst_scale();
        return case_memory[1 + CASE_WORDS * CASE_SOURCE][17:0];
    endfunction

    function automatic logic [15:0] burst_symbol(int s);
        return case_memory[1 + CASE_WORDS * CASE_SOURCE + 4 + s][15:0];
    endfunction

    // REGISTER MAP
    localparam logic [11:0] ADDRESS_CTRL = 12'h000;
    localparam logic [11:0] ADDRESS_STATUS = 12'h004;
    localparam logic [11:0] ADDRESS_BURSTS = 12'h008;
    localparam logic [11:0] ADDRESS_CYCLES = 12'h00C;
    localparam logic [11:0] ADDRESS_FRAMING = 12'h010;
    localparam logic [11:0] ADDRESS_CONFIG = 12'h018;

    localparam logic [31:0] CTRL_RESET = 32'h0000_0006;
    localparam logic [31:0] CTRL_BEFORE = 32'h0000_0001;
    localparam logic [31:0] STATUS_DECODING = 32'h1;

    // TIMING
    // pclk runs 0.3% slow, so its edges drift across the clk period
    localparam real CLK_PERIOD_NS = 12.5;
    localparam real PCLK_PERIOD_NS = 25.075;
    localparam real STATUS_AGE_NS = 500.0;
    localparam real FIRST_COPY_NS = 1000.0;
    localparam real POWER_ON_NS = 300.0;
    localparam real SETTLE_NS = 2000.0;
    localparam real READ_WINDOW_NS = 2000.0;
    localparam real CLK_RESET_NS = 1300.0;
    localparam real HOLD_WATCH_NS = 25_000.0;   // longer than a burst at one iteration
    localparam real CONFIG_WATCH_NS = 3000.0;
    localparam real ARRIVAL_LIMIT_NS = 10_000.0;
    localparam real BURST_LIMIT_NS = 150_000.0;
    localparam real RUN_LIMIT_NS = 3_000_000.0;
    localparam int  PRST_CYCLE = 100;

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

    // CLOCKS
    logic clk;
    logic pclk;
    int   phase;

    initial begin
        clk = 1'b0;
        forever begin
            #(CLK_PERIOD_NS / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        if (!$value$plusargs("phase=%d", phase)) begin
            phase = 0;
        end
        pclk = 1'b0;
        #(0.9 + 3.1 * (phase % 4));
        forever begin
            #(PCLK_PERIOD_NS / 2.0);
            pclk = ~pclk;
        end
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
        if (!rst_n && (sym_ready || dec_valid)) begin
            fail($sformatf("sym_ready %0d and dec_valid %0d while rst_n is low", sym_ready, dec_valid));
        end
    end

    always @(negedge pclk) begin
        apb_pready_seen = apb_pready;
        apb_pslverr_seen = apb_pslverr;
        apb_prdata_seen = apb_prdata;
        if (!prst_n && apb_pready) begin
            fail("apb_pready is 1 while prst_n is low");
        end
    end

    // EDGES SINCE EACH RESET
    int pclk_edges_since_prst;   // rising pclk edges since prst_n rose
    int pclk_edges_since_rst;    // rising pclk edges since rst_n fell

    always @(posedge pclk) begin
        pclk_edges_since_prst++;
        pclk_edges_since_rst++;
    end

    always @(posedge prst_n) begin
        pclk_edges_since_prst = 0;
    end

    always @(negedge rst_n) begin
        pclk_edges_since_rst = 0;
    end

    // ACCEPTED BEATS
    // beat_times[n] is the clk edge at which beat n + 1 moved
    bit      counting;
    realtime beat_times[$];
    int      ready_low_cycles;

    always @(posedge clk) begin
        if (counting && rst_n) begin
            if (sym_valid && sym_ready_seen) begin
                beat_times.push_back($realtime);
            end
            if (!sym_ready_seen) begin
                ready_low_cycles++;
            end
        end
    end

    function automatic int beats_before(input realtime moment);
        int count;
        count = 0;
        while (count < beat_times.size() && beat_times[count] < moment) begin
            count++;
        end
        return count;
    endfunction

    // DECODED OUTPUT
    logic [7:0] output_bytes[$];
    realtime    last_byte_time;
    bit         hold_guard;
    bit         hold_breached;

    always @(posedge clk) begin
        if (rst_n && dec_valid_seen && dec_ready) begin
            if (hold_guard && !hold_breached) begin
                hold_breached = 1'b1;
                fail("decoded bytes came out before HOLD was cleared");
            end
            if (dec_last_seen !== (output_bytes.size() == BYTES - 1)) begin
                fail($sformatf("byte %0d has dec_last %0d", output_bytes.size(), dec_last_seen));
            end
            output_bytes.push_back(dec_data_seen);
            last_byte_time = $realtime;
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

    // Offers both symbols from the next clk edge. first_symbol_time is the
    // edge at which the first one moved.
    realtime first_symbol_time;

    task automatic send_burst();
        @(posedge clk);
        #1;
        for (int s = 0; s < 2; s++) begin
            sym_valid = 1'b1;
            sym_first = s == 0;
            sym_last = s == 1;
            sym_data = burst_symbol(s);
            sym_scale = s == 0 ? burst_scale() : 18'(random_word());
            forever begin
                @(posedge clk);
                if (rst_n && sym_ready_seen) begin
                    break;
                end
            end
            if (s == 0) begin
                first_symbol_time = $realtime;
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

    task automatic pclk_step();
        @(posedge pclk);
        #1;
    endtask

    // One access, called 1 ns after a rising pclk edge, so back-to-back
    // calls leave no idle cycle. setup_edge is the edge that samples the
    // setup phase and done_edge the one that completes the access. An access
    // that starts within three pclk cycles of the release of prst_n may take
    // two wait states, any other none.
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit refused, output realtime setup_edge,
                              output realtime done_edge, output int edges_after_clk_reset);
        int waits;
        int allowed_waits;
        allowed_waits = pclk_edges_since_prst <= 3 ? 2 : 0;
        edges_after_clk_reset = pclk_edges_since_rst;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? write_data : random_word();
        @(posedge pclk);
        setup_edge = $realtime;
        #1;
        apb_penable = 1'b1;
        waits = 0;
        @(posedge pclk);
        while (!(prst_n && apb_pready_seen)) begin
            waits++;
            if (waits > 10) begin
                break;
            end
            @(posedge pclk);
        end
        done_edge = $realtime;
        read_data = apb_prdata_seen;
        refused = apb_pslverr_seen;
        if (waits > allowed_waits) begin
            fail($sformatf("access to %03h took %0d wait states, %0d allowed", address, waits, allowed_waits));
        end
        if (refused && read_data !== 32'd0) begin
            fail($sformatf("refused access to %03h returned %08h, not 0", address, read_data));
        end
        #1;
        apb_idle();
    endtask

    function automatic logic [31:0] stored_ctrl(input logic [31:0] value);
        logic [2:0] iterations;
        iterations = value[2:0] == 3'd0 || value[2:0] == 3'd7 ? 3'd6 : value[2:0];
        return {23'd0, value[8], 5'd0, iterations};
    endfunction

    task automatic write_ctrl(input logic [31:0] value, output realtime done_edge);
        logic [31:0] ignored;
        bit refused;
        realtime setup_edge;
        int edges;
        apb_access(1'b1, ADDRESS_CTRL, value, ignored, refused, setup_edge, done_edge, edges);
        if (refused) begin
            fail($sformatf("write of %08h to CTRL ended with PSLVERR", value));
        end
    endtask

    // Status reads are refused for up to 1 us after a reset
    task automatic read_status(input logic [11:0] address, output logic [31:0] value);
        bit refused;
        realtime start;
        realtime setup_edge;
        realtime done_edge;
        int edges;
        start = $realtime;
        forever begin
            apb_access(1'b0, address, 32'd0, value, refused, setup_edge, done_edge, edges);
            if (!refused) begin
                break;
            end
            if ($realtime > start + ARRIVAL_LIMIT_NS) begin
                fail($sformatf("status read of %03h refused for %0.0f ns", address, ARRIVAL_LIMIT_NS));
                break;
            end
        end
    endtask

    task automatic wait_config(input logic [31:0] expected, input string what);
        logic [31:0] value;
        realtime start;
        start = $realtime;
        forever begin
            read_status(ADDRESS_CONFIG, value);
            if (value == expected) begin
                break;
            end
            if ($realtime > start + ARRIVAL_LIMIT_NS) begin
                fail($sformatf("%s: CONFIG reads %08h, expected %08h", what, value, expected));
                break;
            end
        end
    endtask

    // RESETS
    task automatic power_on();
        idle_symbols();
        apb_idle();
        rst_n = 1'b0;
        prst_n = 1'b0;
        #(POWER_ON_NS);
        rst_n = 1'b1;
        #(3.7);
        prst_n = 1'b1;
        #(SETTLE_NS);
        pclk_step();
    endtask

    // STATUS AFTER PRST_N
    // Every beat is discarded, so the discard count rises by one at every
    // clk edge. A copy at most 500 ns old shows at least the beats that
    // moved up to 500 ns before the read. The read is taken as the edge
    // that completes it, where the master receives the value. The first copy
    // after prst_n is taken after the release, so it shows every beat before
    // the release. No allowance is made there for the counter's own delay,
    // because no copy can be taken sooner than a handshake round trip after
    // the release.
    task automatic run_status(input real length_ns);
        realtime fall_time;
        realtime release_time;
        realtime setup_edge;
        realtime done_edge;
        logic [31:0] value;
        bit refused;
        int edges;
        bit good_seen;
        int refused_reads;
        int good_reads;
        int discards;
        int due;
        real first_read_ns;
        real first_setup_ns;
        real first_age_low;
        real first_age_high;
        int first_discards;
        real oldest_age;
        real age_low;
        real age_high;

        power_on();
        beat_times.delete();
        ready_low_cycles = 0;

        // Cycle 0, every beat from here on without sym_first
        @(posedge clk);
        #1;
        counting = 1'b1;
        sym_valid = 1'b1;
        sym_first = 1'b0;
        sym_last = 1'b0;
        sym_data = 16'(random_word());
        repeat (PRST_CYCLE) @(posedge clk);
        #1;
        prst_n = 1'b0;
        fall_time = $realtime;
        #(length_ns);
        prst_n = 1'b1;
        release_time = $realtime;

        // FRAMING back to back from the first pclk cycle after the release
        good_seen = 1'b0;
        refused_reads = 0;
        good_reads = 0;
        oldest_age = 0.0;
        first_read_ns = -1.0;
        pclk_step();
        while ($realtime < release_time + READ_WINDOW_NS) begin
            apb_access(1'b0, ADDRESS_FRAMING, 32'd0, value, refused, setup_edge, done_edge, edges);
            if (refused) begin
                refused_reads++;
                if (good_seen) begin
                    fail($sformatf("FRAMING read refused %0.1f ns after the release, after a good read",
                                   done_edge - release_time));
                end
                if (setup_edge >= release_time + FIRST_COPY_NS) begin
                    fail($sformatf("FRAMING read refused %0.1f ns after the release, past the 1 us for the first copy",
                                   setup_edge - release_time));
                end
                continue;
            end

            discards = int'(value[23:8]);
            due = beats_before(done_edge - STATUS_AGE_NS);
            age_high = discards >= 1 && discards <= beat_times.size() ? done_edge - beat_times[discards - 1] : -1.0;
            age_low = discards < beat_times.size() ? done_edge - beat_times[discards] : 0.0;
            if (value[31:24] != 8'd0 || value[7:0] != 8'd0) begin
                fail($sformatf("FRAMING reads %08h, with restarts or unused bits set", value));
            end
            if (discards < due) begin
                fail($sformatf("FRAMING shows %0d discards %0.1f ns after the release, %0d were due 500 ns before the read, so the status copy is older than 500 ns (%0.1f to %0.1f ns)",
                               discards, done_edge - release_time, due, age_low, age_high));
            end
            if (discards > beats_before(done_edge)) begin
                fail($sformatf("FRAMING shows %0d discards, more than the %0d beats sent", discards,
                               beats_before(done_edge)));
            end
            if (!good_seen && discards < beats_before(release_time)) begin
                fail($sformatf("the first copy after prst_n shows %0d discards, fewer than the %0d beats before the release, so it was taken before the release",
                               discards, beats_before(release_time)));
            end
            if (!good_seen) begin
                good_seen = 1'b1;
                first_read_ns = done_edge - release_time;
                first_setup_ns = setup_edge - release_time;
                first_age_low = age_low;
                first_age_high = age_high;
                first_discards = discards;
            end
            if (age_low > oldest_age) begin
                oldest_age = age_low;
            end
            good_reads++;
        end
        if (!good_seen) begin
            fail($sformatf("no FRAMING read succeeded within %0.0f ns of the release", READ_WINDOW_NS));
        end
        if (ready_low_cycles != 0) begin
            fail($sformatf("sym_ready was 0 in %0d cycles with both buffers free", ready_low_cycles));
        end
        counting = 1'b0;
        idle_symbols();
        $display("status: prst_n low %0.0f ns from %0.1f ns, phase %0d: first good read done %0.1f ns after the release (setup edge %0.1f ns), its copy %0.1f to %0.1f ns old with %0d discards, %0d refused and %0d good reads, oldest good copy at least %0.1f ns",
                 length_ns, fall_time, phase, first_read_ns, first_setup_ns, first_age_low, first_age_high,
                 first_discards, refused_reads, good_reads, oldest_age);
    endtask

    // CALIBRATION
    // CYCLES of the two-symbol burst from an idle decoder at each iteration
    // count, with the configuration committed in the ordinary way. A burst
    // after a reset is matched against these to tell its iteration count.
    int         calibration_cycles[1:ITERATIONS_MAX];
    logic [7:0] calibration_bytes[1:ITERATIONS_MAX][BYTES];
    int         bursts_since_reset;

    task automatic wait_bytes(input realtime limit, input string what);
        while (output_bytes.size() < BYTES) begin
            @(posedge clk);
            if ($realtime > limit) begin
                fail($sformatf("%s: %0d of %0d bytes came out", what, output_bytes.size(), BYTES));
                break;
            end
        end
        #1;
    endtask

    // BURSTS shows the burst before CYCLES is taken, so both come from a
    // copy made after its last byte
    task automatic read_cycles(input int bursts, output int cycles);
        logic [31:0] value;
        realtime start;
        start = $realtime;
        forever begin
            read_status(ADDRESS_BURSTS, value);
            if (value == 32'(bursts)) begin
                break;
            end
            if ($realtime > start + ARRIVAL_LIMIT_NS) begin
                fail($sformatf("BURSTS reads %0d, expected %0d", value, bursts));
                break;
            end
        end
        read_status(ADDRESS_CYCLES, value);
        cycles = int'(value);
    endtask

    task automatic calibrate();
        realtime done_edge;
        int cycles;
        for (int iterations = 1; iterations <= ITERATIONS_MAX; iterations++) begin
            write_ctrl(32'(iterations), done_edge);
            wait_config(32'(iterations), "calibration");
            output_bytes.delete();
            send_burst();
            wait_bytes(first_symbol_time + BURST_LIMIT_NS, "calibration");
            bursts_since_reset++;
            pclk_step();
            read_cycles(bursts_since_reset, cycles);
            calibration_cycles[iterations] = cycles;
            for (int b = 0; b < BYTES; b++) begin
                calibration_bytes[iterations][b] = b < output_bytes.size() ? output_bytes[b] : 8'hxx;
            end
            $display("calibration: %0d iterations, CYCLES %0d", iterations, cycles);
            if (iterations > 1 && cycles <= calibration_cycles[iterations - 1]) begin
                fail($sformatf("CYCLES %0d at %0d iterations is no more than at %0d", cycles, iterations,
                               iterations - 1));
            end
        end
    endtask

    // Nearest calibrated count, or 0 when CYCLES is more than a quarter of
    // the step between iteration counts from every one
    function automatic int iterations_of(input int cycles);
        int best;
        int step;
        best = 1;
        step = calibration_cycles[2] - calibration_cycles[1];
        for (int iterations = 2; iterations <= ITERATIONS_MAX; iterations++) begin
            if ((cycles - calibration_cycles[iterations]) ** 2 < (cycles - calibration_cycles[best]) ** 2) begin
                best = iterations;
            end
        end
        if (4 * (cycles - calibration_cycles[best]) > step || 4 * (calibration_cycles[best] - cycles) > step) begin
            return 0;
        end
        return best;
    endfunction

    // CONFIGURATION AFTER RST_N
    // CTRL holds 0x001, committed, when rst_n falls. CTRL is written during
    // the reset, and a two-symbol burst is offered through it. After the
    // release the burst must run on the value written, never on 0x001. With
    // HOLD written it waits until a later write clears HOLD.
    realtime release_time;

    task automatic run_configuration(input int point, input real moment_ns, input logic [31:0] written,
                                     input logic [31:0] clearing);
        realtime fall_time;
        realtime write_done;
        realtime clear_done;
        realtime setup_edge;
        realtime done_edge;
        realtime start_time;
        logic [31:0] value;
        logic [31:0] final_config;
        logic [11:0] config_shown;
        bit refused;
        bit hold;
        bit read_config;
        bit good_seen;
        bit written_seen;
        bit decoding_seen;       // reported once a point
        bit stale_seen;
        int edges;
        int cycles;
        int iterations;
        int expected_iterations;
        int wrong_bytes;
        string history;

        hold = written[8];
        final_config = stored_ctrl(hold ? clearing : written);
        expected_iterations = int'(final_config[2:0]);

        // Start state
        write_ctrl(CTRL_BEFORE, done_edge);
        wait_config(CTRL_BEFORE, "before the reset");
        output_bytes.delete();
        hold_breached = 1'b0;
        @(posedge clk);
        #(1.0 + 1.7 * point);

        // rst_n, with the burst offered from its fall
        rst_n = 1'b0;
        fall_time = $realtime;
        release_time = fall_time + CLK_RESET_NS;
        fork
            begin
                #(CLK_RESET_NS);
                rst_n = 1'b1;
                hold_guard = hold;
            end
            send_burst();
        join_none

        // Status reads are refused in the reset, except one that starts
        // within three pclk cycles of its fall
        pclk_step();
        while ($realtime + 3.0 * PCLK_PERIOD_NS < fall_time + moment_ns) begin
            apb_access(1'b0, ADDRESS_STATUS, 32'd0, value, refused, setup_edge, done_edge, edges);
            if (!refused && edges > 3) begin
                fail($sformatf("STATUS read %0.1f ns into rst_n returned %08h", setup_edge - fall_time, value));
            end
        end

        // The write within the reset completes and stores its value
        if ($realtime < fall_time + moment_ns) begin
            #(fall_time + moment_ns - $realtime);
        end
        pclk_step();
        write_ctrl(written, write_done);
        if (write_done >= release_time) begin
            fail($sformatf("the write of %03h ended %0.1f ns after the fall of rst_n, after its release",
                           written[11:0], write_done - fall_time));
        end
        apb_access(1'b0, ADDRESS_CTRL, 32'd0, value, refused, setup_edge, done_edge, edges);
        if (refused || value !== stored_ctrl(written)) begin
            fail($sformatf("CTRL reads %08h (PSLVERR %0d) during rst_n, expected %08h", value, refused,
                           stored_ctrl(written)));
        end
        while ($realtime < release_time) begin
            apb_access(1'b0, ADDRESS_STATUS, 32'd0, value, refused, setup_edge, done_edge, edges);
            if (!refused && edges > 3) begin
                fail($sformatf("STATUS read %0.1f ns into rst_n returned %08h", setup_edge - fall_time, value));
            end
        end

        // After the release CONFIG may show the reset values until the
        // written value arrives, and then only that. With HOLD, STATUS must
        // show no decoding until HOLD is cleared.
        read_config = 1'b0;
        good_seen = 1'b0;
        written_seen = 1'b0;
        decoding_seen = 1'b0;
        stale_seen = 1'b0;
        history = "";
        config_shown = 12'hfff;
        while (!(written_seen && $realtime > release_time + (hold ? HOLD_WATCH_NS : CONFIG_WATCH_NS))) begin
            read_config = !read_config;
            apb_access(1'b0, read_config ? ADDRESS_CONFIG : ADDRESS_STATUS, 32'd0, value, refused, setup_edge,
                       done_edge, edges);
            if (refused) begin
                if (good_seen) begin
                    fail($sformatf("status read refused %0.1f ns after the release, after a good read",
                                   done_edge - release_time));
                end
                if (setup_edge >= release_time + FIRST_COPY_NS) begin
                    fail($sformatf("status read refused %0.1f ns after the release, past the 1 us for the first copy",
                                   setup_edge - release_time));
                end
            end else if (!read_config) begin
                good_seen = 1'b1;
                if (hold && (value & STATUS_DECODING) != 0 && !decoding_seen) begin
                    decoding_seen = 1'b1;
                    fail($sformatf("STATUS reads %08h %0.1f ns after the release, decoding before HOLD was cleared",
                                   value, done_edge - release_time));
                end
            end else begin
                good_seen = 1'b1;
                if (value[11:0] != config_shown) begin
                    config_shown = value[11:0];
                    history = {history, $sformatf(" %03h", config_shown)};
                end
                if (value == CTRL_BEFORE) begin
                    if (!stale_seen) begin
                        stale_seen = 1'b1;
                        fail($sformatf("CONFIG reads %08h %0.1f ns after the release, the value from before the reset",
                                       value, done_edge - release_time));
                    end
                end else if (value == stored_ctrl(written)) begin
                    written_seen = 1'b1;
                end else if (value != CTRL_RESET || written_seen) begin
                    fail($sformatf("CONFIG reads %08h %0.1f ns after the release, neither %08h nor the reset value before it",
                                   value, done_edge - release_time, stored_ctrl(written)));
                end
            end
            if (!written_seen && $realtime > release_time + ARRIVAL_LIMIT_NS) begin
                fail($sformatf("CONFIG did not read %03h within %0.0f ns of the release", stored_ctrl(written),
                               ARRIVAL_LIMIT_NS));
                break;
            end
        end

        // The clearing write, then the burst
        clear_done = release_time;
        if (hold) begin
            write_ctrl(clearing, clear_done);
            hold_guard = 1'b0;
        end
        wait_bytes(clear_done + BURST_LIMIT_NS, "after the release");
        pclk_step();
        read_cycles(1, cycles);
        start_time = last_byte_time - CLK_PERIOD_NS * real'(cycles);
        iterations = iterations_of(cycles);
        if (start_time < clear_done - CLK_PERIOD_NS) begin
            fail($sformatf("the burst started %0.1f ns before the write that cleared HOLD", clear_done - start_time));
        end
        if (iterations != expected_iterations) begin
            fail($sformatf("the burst ran with %0d iterations, expected %0d (CYCLES %0d)", iterations,
                           expected_iterations, cycles));
        end
        wrong_bytes = 0;
        foreach (output_bytes[b]) begin
            wrong_bytes += int'(output_bytes[b] !== calibration_bytes[expected_iterations][b]);
        end
        if (wrong_bytes != 0) begin
            fail($sformatf("%0d bytes differ from the same burst at %0d iterations", wrong_bytes,
                           expected_iterations));
        end
        wait_config(final_config, "after the burst");
        $display("configuration: point %0d, phase %0d, CTRL %03h written %0.0f ns into rst_n (done at %0.1f ns), first symbol taken %0.1f ns after the release, CONFIG read%s, burst started %0.1f ns after the release%s, CYCLES %0d, %0d iterations (expected %0d)",
                 point, phase, written[11:0], moment_ns, write_done - fall_time, first_symbol_time - release_time,
                 history, start_time - release_time,
                 !hold ? "" : $sformatf(" and %0.1f ns %s the write of %03h that cleared HOLD",
                                        start_time >= clear_done ? start_time - clear_done : clear_done - start_time,
                                        start_time >= clear_done ? "after" : "before", clearing[11:0]),
                 cycles, iterations, expected_iterations);
    endtask

    // RUN
    real status_lengths_ns[4] = '{200.0, 400.0, 1000.0, 3000.0};
    real write_moments_ns[3] = '{300.0, 576.0, 1200.0};

    initial begin
        string test;
        int point;
        rst_n = 1'b1;
        prst_n = 1'b1;
        error_count = 0;
        counting = 1'b0;
        hold_guard = 1'b0;
        hold_breached = 1'b0;
        bursts_since_reset = 0;
        dec_ready = 1'b1;
        if (!$value$plusargs("error_limit=%d", error_limit)) begin
            error_limit = 40;
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "status";
        end
        random_state = 32'h9E37_79B9;
        idle_symbols();
        apb_idle();
        $readmemh("tests/cases/bursts.mem", case_memory);
        if (int'(case_memory[0]) <= CASE_SOURCE || int'(case_memory[0]) > CASE_LIMIT) begin
            fail($sformatf("tests/cases/bursts.mem holds %0d cases, the bench takes case %0d", case_memory[0],
                           CASE_SOURCE));
        end
        #1;
        $display("test %s, phase %0d", test, phase);

        if (test == "status") begin
            foreach (status_lengths_ns[i]) begin
                run_status(status_lengths_ns[i]);
            end
        end else if (test == "configuration") begin
            power_on();
            wait_config(CTRL_RESET, "power-on");
            calibrate();
            point = 0;
            foreach (write_moments_ns[i]) begin
                run_configuration(point, write_moments_ns[i], 32'h106, 32'h003);
                point++;
                run_configuration(point, write_moments_ns[i], 32'h002, 32'h000);
                point++;
            end
        end else begin
            fail($sformatf("unknown test %s", test));
        end

        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", error_count);
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        #(RUN_LIMIT_NS);
        $display("BENCH ERROR: watchdog, the run did not end within %0.0f ns", RUN_LIMIT_NS);
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
