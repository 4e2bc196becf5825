`timescale 1ns/1ps
// Unit testbench of the demapper on the symbol and a-priori memory pairs, against the model's vectors.
module demapper_tb;

    localparam int SYMBOLS = 512;
    localparam int MAX_CASES = 2048;
    localparam int CORNER_GROUPS = 7;
    localparam int CORNER_SIZE = 95;
    localparam int INFO_LATENCY = 264;
    localparam int PASS_TIMEOUT = 2000;
    localparam int WATCHDOG_CYCLES = 2000000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;

    always #6.25 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // DEMAPPER
    logic        start = 1'b0;
    logic        first_iteration = 1'b0;
    logic        buffer = 1'b0;
    logic [9:0]  length = '0;
    logic [17:0] scale = '0;
    logic        parity_permit = 1'b1;
    logic        info_done;
    logic        done;
    logic        symbols_done;
    logic        sym_read_enable;
    logic [7:0]  sym_read_address;
    logic        sym_read_select;
    logic [31:0] sym_read_data;
    logic        apr_read_enable;
    logic [7:0]  apr_read_address;
    logic        apr_read_select;
    logic [31:0] apr_read_data;
    logic [1:0]  chn_write_enable;
    logic [7:0]  chn_write_address;
    logic [31:0] chn_write_data;

    demapper dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .start             (start),
        .first_iteration   (first_iteration),
        .buffer            (buffer),
        .length            (length),
        .scale             (scale),
        .parity_permit     (parity_permit),
        .info_done         (info_done),
        .done              (done),
        .symbols_done      (symbols_done),
        .sym_read_enable   (sym_read_enable),
        .sym_read_address  (sym_read_address),
        .sym_read_select   (sym_read_select),
        .sym_read_data     (sym_read_data),
        .apr_read_enable   (apr_read_enable),
        .apr_read_address  (apr_read_address),
        .apr_read_select   (apr_read_select),
        .apr_read_data     (apr_read_data),
        .chn_write_enable  (chn_write_enable),
        .chn_write_address (chn_write_address),
        .chn_write_data    (chn_write_data)
    );

    // SYMBOL MEMORY
    logic [1:0]  sym_write_enable = '0;
    logic [7:0]  sym_write_address = '0;
    logic [31:0] sym_write_data = '0;
    logic        sym_macro_write_enable_0;
    logic        sym_macro_write_enable_1;
    logic [7:0]  sym_macro_write_address;
    logic [31:0] sym_macro_write_data_0;
    logic [31:0] sym_macro_write_data_1;
    logic [3:0]  sym_macro_write_mask;
    logic        sym_macro_read_enable_0;
    logic        sym_macro_read_enable_1;
    logic [7:0]  sym_macro_read_address;
    logic [31:0] sym_macro_read_data_0;
    logic [31:0] sym_macro_read_data_1;
    logic [31:0] sym_unused_data;

    sram_pair #(.SPLIT(1'b0)) sym_pair (
        .clk                  (clk),
        .write_enable         (sym_write_enable),
        .write_address        (sym_write_address),
        .write_data_0         (sym_write_data),
        .write_data_1         (sym_write_data),
        .write_mask           (4'b1111),
        .read_enable          (sym_read_enable),
        .read_address         (sym_read_address),
        .read_select          (sym_read_select),
        .read_data_0          (sym_read_data),
        .read_data_1          (sym_unused_data),
        .macro_write_enable_0 (sym_macro_write_enable_0),
        .macro_write_enable_1 (sym_macro_write_enable_1),
        .macro_write_address  (sym_macro_write_address),
        .macro_write_data_0   (sym_macro_write_data_0),
        .macro_write_data_1   (sym_macro_write_data_1),
        .macro_write_mask     (sym_macro_write_mask),
        .macro_read_enable_0  (sym_macro_read_enable_0),
        .macro_read_enable_1  (sym_macro_read_enable_1),
        .macro_read_address   (sym_macro_read_address),
        .macro_read_data_0    (sym_macro_read_data_0),
        .macro_read_data_1    (sym_macro_read_data_1)
    );

    sram_macro sym_b0 (
        .clk           (clk),
        .test_mode     (1'b0),
        .write_enable  (sym_macro_write_enable_0),
        .write_address (sym_macro_write_address),
        .write_data    (sym_macro_write_data_0),
        .write_mask    (sym_macro_write_mask),
        .read_enable   (sym_macro_read_enable_0),
        .read_address  (sym_macro_read_address),
        .read_data     (sym_macro_read_data_0)
    );

    sram_macro sym_b1 (
        .clk           (clk),
        .test_mode     (1'b0),
        .write_enable  (sym_macro_write_enable_1),
        .write_address (sym_macro_write_address),
        .write_data    (sym_macro_write_data_1),
        .write_mask    (sym_macro_write_mask),
        .read_enable   (sym_macro_read_enable_1),
        .read_address  (sym_macro_read_address),
        .read_data     (sym_macro_read_data_1)
    );

    // A-PRIORI MEMORY
    logic        apr_write_enable = 1'b0;
    logic [7:0]  apr_write_address = '0;
    logic [31:0] apr_write_data_0 = '0;
    logic [31:0] apr_write_data_1 = '0;
    logic        apr_macro_write_enable_0;
    logic        apr_macro_write_enable_1;
    logic [7:0]  apr_macro_write_address;
    logic [31:0] apr_macro_write_data_0;
    logic [31:0] apr_macro_write_data_1;
    logic [3:0]  apr_macro_write_mask;
    logic        apr_macro_read_enable_0;
    logic        apr_macro_read_enable_1;
    logic [7:0]  apr_macro_read_address;
    logic [31:0] apr_macro_read_data_0;
    logic [31:0] apr_macro_read_data_1;
    logic [31:0] apr_unused_data;

    sram_pair #(.SPLIT(1'b0)) apr_pair (
        .clk                  (clk),
        .write_enable         ({2{apr_write_enable}}),
        .write_address        (apr_write_address),
        .write_data_0         (apr_write_data_0),
        .write_data_1         (apr_write_data_1),
        .write_mask           (4'b1111),
        .read_enable          (apr_read_enable),
        .read_address         (apr_read_address),
        .read_select          (apr_read_select),
        .read_data_0          (apr_read_data),
        .read_data_1          (apr_unused_data),
        .macro_write_enable_0 (apr_macro_write_enable_0),
        .macro_write_enable_1 (apr_macro_write_enable_1),
        .macro_write_address  (apr_macro_write_address),
        .macro_write_data_0   (apr_macro_write_data_0),
        .macro_write_data_1   (apr_macro_write_data_1),
        .macro_write_mask     (apr_macro_write_mask),
        .macro_read_enable_0  (apr_macro_read_enable_0),
        .macro_read_enable_1  (apr_macro_read_enable_1),
        .macro_read_address   (apr_macro_read_address),
        .macro_read_data_0    (apr_macro_read_data_0),
        .macro_read_data_1    (apr_macro_read_data_1)
    );

    sram_macro apr_g0 (
        .clk           (clk),
        .test_mode     (1'b0),
        .write_enable  (apr_macro_write_enable_0),
        .write_address (apr_macro_write_address),
        .write_data    (apr_macro_write_data_0),
        .write_mask    (apr_macro_write_mask),
        .read_enable   (apr_macro_read_enable_0),
        .read_address  (apr_macro_read_address),
        .read_data     (apr_macro_read_data_0)
    );

    sram_macro apr_g1 (
        .clk           (clk),
        .test_mode     (1'b0),
        .write_enable  (apr_macro_write_enable_1),
        .write_address (apr_macro_write_address),
        .write_data    (apr_macro_write_data_1),
        .write_mask    (apr_macro_write_mask),
        .read_enable   (apr_macro_read_enable_1),
        .read_address  (apr_macro_read_address),
        .read_data     (apr_macro_read_data_1)
    );

    // REFERENCE
    function automatic int scale_multiply(logic [19:0] a, logic [17:0] s);
        logic signed [37:0] full;
        logic signed [37:0] result;
        full = 38'($signed(a)) * 38'($signed(s));
        result = full >>> 15;
        if (full[14] && (!full[37] || full[13:0] != 0)) begin
            result = result + 1;
        end
        if (result > 38'sd524287) begin
            result = 38'sd524287;
        end
        if (result < -38'sd524287) begin
            result = -38'sd524287;
        end
        return int'(result);
    endfunction

    function automatic logic [5:0] llr_from_metric(int metric);
        int value;
        value = (metric + 4096) >>> 13;
        if (value > 31) begin
            value = 31;
        end
        if (value < -31) begin
            value = -31;
        end
        return value[5:0];
    endfunction

    function automatic int maximum(int a, int b);
        return a > b ? a : b;
    endfunction

    function automatic logic [11:0] demap_dimension(logic [7:0] sample, logic [17:0] s, logic [5:0] apriori_sign,
                                                   logic [5:0] apriori_amplitude);
        int t;
        int u;
        int sign_term;
        int amplitude_term;
        int plus3;
        int minus3;
        int sign_llr;
        int amplitude_llr;
        t = scale_multiply({{3{sample[7]}}, sample, 9'd0}, s);
        u = scale_multiply(20'h02000, s);
        sign_term = int'($signed(apriori_sign)) * 8192;
        amplitude_term = int'($signed(apriori_amplitude)) * 8192;
        plus3 = 3 * t - 8 * u;
        minus3 = -3 * t - 8 * u;
        sign_llr = maximum(plus3 + amplitude_term, t) - maximum(minus3 + amplitude_term, -t);
        amplitude_llr = maximum(plus3 + sign_term, minus3) - maximum(t + sign_term, -t);
        return {llr_from_metric(amplitude_llr), llr_from_metric(sign_llr)};
    endfunction

    function automatic logic [23:0] demap_symbol(logic [15:0] symbol, logic [17:0] s, logic [23:0] apriori);
        return {demap_dimension(symbol[7:0], s, apriori[17:12], apriori[23:18]),
                demap_dimension(symbol[15:8], s, apriori[5:0], apriori[11:6])};
    endfunction

    // BURST UNDER TEST
    logic [15:0] burst_symbol [SYMBOLS];
    logic [31:0] burst_apriori [SYMBOLS];
    logic [23:0] expected [SYMBOLS];
    logic [17:0] burst_scale;
    int          burst_length;
    logic        burst_buffer;

    int errors = 0;
    int passes = 0;
    int checked_llrs = 0;
    int model_llrs = 0;

    task automatic report(string text);
        errors++;
        if (errors <= 20) begin
            $display("cycle %0d: %s", cycle, text);
        end
    endtask

    // MEMORY LOADING
    task automatic load_symbols();
        for (int k = 0; k < SYMBOLS / 2; k++) begin
            @(negedge clk);
            sym_write_enable = burst_buffer ? 2'b10 : 2'b01;
            sym_write_address = 8'(k);
            sym_write_data = {burst_symbol[2*k+1], burst_symbol[2*k]};
        end
        @(negedge clk);
        sym_write_enable = 2'b00;
    endtask

    task automatic load_apriori();
        for (int k = 0; k < SYMBOLS / 2; k++) begin
            @(negedge clk);
            apr_write_enable = 1'b1;
            apr_write_address = 8'(k);
            apr_write_data_0 = burst_apriori[2*k];
            apr_write_data_1 = burst_apriori[2*k+1];
        end
        @(negedge clk);
        apr_write_enable = 1'b0;
    endtask

    // Every third symbol takes a-priori fields of +31 or -31, the strongest
    // values, and the others any six-bit value including -32
    task automatic random_burst(int length_value);
        burst_length = length_value;
        for (int s = 0; s < SYMBOLS; s++) begin
            burst_symbol[s] = 16'($urandom);
            burst_apriori[s] = $urandom;
            if (s % 3 == 0) begin
                burst_apriori[s][23:0] = {4{($urandom_range(0, 1) == 1) ? 6'd31 : 6'h21}};
            end
        end
    endtask

    task automatic expect_pass(bit first);
        for (int s = 0; s < SYMBOLS; s++) begin
            if (s >= burst_length) begin
                expected[s] = '0;
            end else if (first) begin
                expected[s] = demap_symbol(burst_symbol[s], burst_scale, 24'd0);
            end else begin
                expected[s] = demap_symbol(burst_symbol[s], burst_scale, burst_apriori[s][23:0]);
            end
        end
    endtask

    // PASS MONITOR
    bit pass_active = 1'b0;
    bit pass_first = 1'b0;
    bit permit_seen = 1'b0;
    int start_cycle = 0;
    int writes = 0;
    int info_count = 0;
    int done_count = 0;
    int symbols_count = 0;
    int info_cycle = 0;
    int done_cycle = 0;
    int symbols_cycle = 0;
    int write_cycle_255 = 0;
    int write_cycle_511 = 0;
    int symbol_reads = 0;
    int apriori_reads = 0;

    bit cut_pass = 1'b0;

    always @(negedge clk) begin
        if (rst_n && !cut_pass && pass_active) begin
            if (chn_write_enable != 2'b00) begin
                if (writes >= SYMBOLS) begin
                    report("channel write after symbol 511");
                end else begin
                    if (chn_write_enable != (writes[0] ? 2'b10 : 2'b01) || chn_write_address != 8'(writes >> 1)) begin
                        report($sformatf("write %0d went to enable %b address %0d", writes, chn_write_enable,
                                         chn_write_address));
                    end
                    if (chn_write_data[31:24] != 8'd0 || chn_write_data[23:0] != expected[writes]) begin
                        report($sformatf("symbol %0d: LLRs %06x, expected %06x", writes, chn_write_data,
                                         expected[writes]));
                    end
                    if (writes == 255) begin
                        write_cycle_255 = cycle;
                    end
                    if (writes == 511) begin
                        write_cycle_511 = cycle;
                    end
                end
                writes++;
            end
            if (info_done) begin
                info_count++;
                info_cycle = cycle;
            end
            if (done) begin
                done_count++;
                done_cycle = cycle;
            end
            if (symbols_done) begin
                symbols_count++;
                symbols_cycle = cycle;
            end
            if (sym_read_enable) begin
                symbol_reads++;
                if (sym_read_select != burst_buffer) begin
                    report("symbol read from the other buffer");
                end
                if (int'(sym_read_address) * 2 >= burst_length) begin
                    report($sformatf("symbol word %0d read for erased symbols", sym_read_address));
                end
            end
            if (apr_read_enable) begin
                apriori_reads++;
                if (pass_first) begin
                    report("a-priori read in a first iteration");
                end
                if (apr_read_address[7] && !permit_seen) begin
                    report($sformatf("a-priori word %0d read before parity_permit", apr_read_address));
                end
            end
            if (parity_permit) begin
                permit_seen = 1'b1;
            end
        end else if (rst_n && !cut_pass) begin
            if (chn_write_enable != 2'b00 || info_done || done || symbols_done || sym_read_enable || apr_read_enable) begin
                report("output active outside a pass");
            end
        end
    end

    // One input changes between passes to show it is read only with start
    task automatic idle_inputs();
        first_iteration = 1'($urandom);
        buffer = 1'($urandom);
        length = 10'($urandom);
        scale = 18'($urandom);
    endtask

    task automatic run_pass(bit first, int permit_delay);
        int limit;
        int latest;
        @(negedge clk);
        start = 1'b1;
        first_iteration = first;
        buffer = burst_buffer;
        length = 10'(burst_length);
        scale = first ? burst_scale : 18'($urandom);
        parity_permit = (permit_delay == 0);
        pass_active = 1'b1;
        pass_first = first;
        permit_seen = 1'b0;
        start_cycle = cycle;
        writes = 0;
        info_count = 0;
        done_count = 0;
        symbols_count = 0;
        symbol_reads = 0;
        apriori_reads = 0;
        @(negedge clk);
        start = 1'b0;
        idle_inputs();
        limit = 0;
        while (done_count == 0 && limit < PASS_TIMEOUT) begin
            if (cycle - start_cycle == permit_delay) begin
                parity_permit = 1'b1;
            end
            @(negedge clk);
            limit++;
        end
        repeat (3) @(negedge clk);
        pass_active = 1'b0;
        passes++;

        // PASS CHECKS
        latest = permit_delay > 256 ? permit_delay : 256;
        if (writes != SYMBOLS || info_count != 1 || done_count != 1 || symbols_count != 1) begin
            report($sformatf("pass gave %0d writes, %0d info_done, %0d done, %0d symbols_done", writes, info_count,
                             done_count, symbols_count));
        end
        if (info_cycle != write_cycle_255 || info_cycle - start_cycle != INFO_LATENCY) begin
            report($sformatf("info_done %0d cycles after start, write of symbol 255 after %0d", info_cycle - start_cycle,
                             write_cycle_255 - start_cycle));
        end
        if (done_cycle != write_cycle_511 || done_cycle - start_cycle != latest + INFO_LATENCY) begin
            report($sformatf("done %0d cycles after start, expected %0d", done_cycle - start_cycle,
                             latest + INFO_LATENCY));
        end
        if (symbols_cycle - start_cycle != latest + 256) begin
            report($sformatf("symbols_done %0d cycles after start, expected %0d", symbols_cycle - start_cycle,
                             latest + 256));
        end
        if (symbol_reads != burst_length || apriori_reads != (first ? 0 : burst_length)) begin
            report($sformatf("%0d symbol and %0d a-priori reads for %0d symbols", symbol_reads, apriori_reads,
                             burst_length));
        end
        checked_llrs += 4 * SYMBOLS;
        parity_permit = 1'($urandom);
        repeat (2) @(negedge clk);
    endtask

    // MODEL VECTORS
    logic [31:0] words [1 + 4 * MAX_CASES];
    int          cases;

    task automatic place_case(int n, int s);
        burst_symbol[s] = words[2 + 4 * n][15:0];
        burst_apriori[s] = {8'($urandom), words[3 + 4 * n][23:0]};
    endtask

    task automatic check_case(int n, int s, bit first);
        if (first && words[3 + 4 * n][23:0] != 24'd0) begin
            return;
        end
        if (expected[s] != words[4 + 4 * n][23:0]) begin
            report($sformatf("reference gives %06x for case %0d, the model %06x", expected[s], n,
                             words[4 + 4 * n][23:0]));
        end
        expected[s] = words[4 + 4 * n][23:0];
        model_llrs += 4;
    endtask

    // D(0) and one later pass of a burst whose model cases sit at symbols first_symbol onwards
    task automatic run_burst(int first_case, int count, int first_symbol, int permit_delay);
        burst_scale = words[1 + 4 * first_case][17:0];
        for (int n = 0; n < count; n++) begin
            place_case(first_case + n, first_symbol + n);
        end
        load_symbols();
        load_apriori();
        expect_pass(1'b1);
        for (int n = 0; n < count; n++) begin
            check_case(first_case + n, first_symbol + n, 1'b1);
        end
        run_pass(1'b1, 0);
        expect_pass(1'b0);
        for (int n = 0; n < count; n++) begin
            check_case(first_case + n, first_symbol + n, 1'b0);
        end
        run_pass(1'b0, permit_delay);
    endtask

    // RESET IN A PASS
    task automatic reset_in_pass(int cut);
        @(negedge clk);
        cut_pass = 1'b1;
        start = 1'b1;
        first_iteration = 1'b1;
        buffer = burst_buffer;
        length = 10'(burst_length);
        scale = burst_scale;
        @(negedge clk);
        start = 1'b0;
        repeat (cut) @(negedge clk);
        rst_n = 1'b0;
        cut_pass = 1'b0;
        repeat (16) begin
            @(negedge clk);
            if (chn_write_enable != 2'b00 || info_done || done || symbols_done || sym_read_enable || apr_read_enable) begin
                report("output active in reset");
            end
        end
        rst_n = 1'b1;
        repeat (600) @(negedge clk);
    endtask

    int corner_lengths [CORNER_GROUPS] = '{95, 128, 255, 256, 257, 400, 512};
    int corner_permits [CORNER_GROUPS] = '{0, 1, 255, 256, 257, 300, 380};

    initial begin
        $readmemh("tests/cases/demapper.mem", words);
        cases = int'(words[0]);
        if (cases < CORNER_GROUPS * CORNER_SIZE || cases > MAX_CASES) begin
            $display("BENCH FAIL demapper.mem holds %0d cases", cases);
            $finish;
        end
        idle_inputs();
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        // CORNER CASES, ONE BURST PER SCALE
        for (int g = 0; g < CORNER_GROUPS; g++) begin
            burst_buffer = 1'(g);
            random_burst(corner_lengths[g]);
            run_burst(g * CORNER_SIZE, CORNER_SIZE, 0, corner_permits[g]);
        end

        // RANDOM CASES, ONE BURST EACH
        for (int n = CORNER_GROUPS * CORNER_SIZE; n < cases; n++) begin
            burst_buffer = 1'($urandom);
            random_burst($urandom_range(1, SYMBOLS));
            run_burst(n, 1, $urandom_range(0, burst_length - 1), ($urandom_range(0, 3) == 0) ? $urandom_range(1, 400) : 0);
        end

        // RESETS
        foreach (corner_permits[g]) begin
            random_burst(SYMBOLS);
            reset_in_pass(corner_permits[g] + g);
            run_burst(g * CORNER_SIZE, CORNER_SIZE, SYMBOLS - CORNER_SIZE, 0);
        end

        $display("FIGURE demapper_model_cases %0d", cases);
        $display("FIGURE demapper_passes %0d", passes);
        $display("FIGURE demapper_llrs_checked %0d", checked_llrs);
        $display("FIGURE demapper_llrs_from_model %0d", model_llrs);
        $display("FIGURE demapper_errors %0d", errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // WATCHDOG
    always @(posedge clk) begin
        if (cycle > WATCHDOG_CYCLES) begin
            $display("BENCH FAIL watchdog at cycle %0d", cycle);
            $finish;
        end
    end

endmodule
