`timescale 1ns/1ps
// Decoder core against the reference model's memory images, pass by pass.
module decoder_core_tb;

    localparam int ROWS = 384;
    localparam int WORDS = 256;
    localparam int ITERATIONS = 6;
    localparam int WATCHDOG = 2000;

    // Pass lengths in cycles from the start pulse, taken from the core's schedule
    localparam int VARIABLE_DONE = 390;
    localparam int CHECK_READ_DONE = 384;
    localparam int CHECK_DONE = 488;
    localparam int DECISION_CHANNEL_DONE = 382;
    localparam int DECISION_DONE = 389;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #6.25 clk = ~clk;

    // CORE
    logic        burst_start = 1'b0;
    logic        v_start = 1'b0;
    logic        first_iteration = 1'b0;
    logic        c_start = 1'b0;
    logic        decision_start = 1'b0;
    logic        v_done;
    logic        c_read_done;
    logic        c_done;
    logic        decision_channel_done;
    logic        decision_done;
    logic        chn_read_enable;
    logic [7:0]  chn_read_address;
    logic [31:0] chn_read_data_0;
    logic [31:0] chn_read_data_1;
    logic        apr_write_enable;
    logic [7:0]  apr_write_address;
    logic [31:0] apr_write_data_0;
    logic [31:0] apr_write_data_1;
    logic        edge_write_enable;
    logic [8:0]  edge_write_row;
    logic [31:0] edge_write_data_0;
    logic [31:0] edge_write_data_1;
    logic        edge_read_enable;
    logic [8:0]  edge_read_row;
    logic [31:0] edge_read_data_0;
    logic [31:0] edge_read_data_1;

    decoder_core dut (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (1'b0),
        .burst_start           (burst_start),
        .v_start               (v_start),
        .first_iteration       (first_iteration),
        .c_start               (c_start),
        .decision_start        (decision_start),
        .v_done                (v_done),
        .c_read_done           (c_read_done),
        .c_done                (c_done),
        .decision_channel_done (decision_channel_done),
        .decision_done         (decision_done),
        .chn_read_enable       (chn_read_enable),
        .chn_read_address      (chn_read_address),
        .chn_read_data_0       (chn_read_data_0),
        .chn_read_data_1       (chn_read_data_1),
        .apr_write_enable      (apr_write_enable),
        .apr_write_address     (apr_write_address),
        .apr_write_data_0      (apr_write_data_0),
        .apr_write_data_1      (apr_write_data_1),
        .edge_write_enable     (edge_write_enable),
        .edge_write_row        (edge_write_row),
        .edge_write_data_0     (edge_write_data_0),
        .edge_write_data_1     (edge_write_data_1),
        .edge_read_enable      (edge_read_enable),
        .edge_read_row         (edge_read_row),
        .edge_read_data_0      (edge_read_data_0),
        .edge_read_data_1      (edge_read_data_1)
    );

    // MEMORIES, WIRED AS IN THE TOP
    logic [3:0][1:0]  pair_write_enable;
    logic [3:0][7:0]  pair_write_address;
    logic [3:0][31:0] pair_write_data;
    logic [3:0]       pair_read_enable;
    logic [3:0][7:0]  pair_read_address;
    logic [3:0]       pair_read_select;
    logic [3:0][31:0] pair_read_data_0;
    logic [3:0][31:0] pair_read_data_1;

    // Pair 0 is the channel memory, 1 the a-priori memory, 2 and 3 the edge banks
    assign pair_write_enable[0] = 2'b00;
    assign pair_write_address[0] = 8'd0;
    assign pair_write_data[0] = 32'd0;
    assign pair_read_enable[0] = chn_read_enable;
    assign pair_read_address[0] = chn_read_address;
    assign pair_read_select[0] = 1'b0;
    assign chn_read_data_0 = pair_read_data_0[0];
    assign chn_read_data_1 = pair_read_data_1[0];

    assign pair_write_enable[1] = {2{apr_write_enable}};
    assign pair_write_address[1] = apr_write_address;
    assign pair_write_data[1] = 32'd0;
    assign pair_read_enable[1] = 1'b0;
    assign pair_read_address[1] = 8'd0;
    assign pair_read_select[1] = 1'b0;

    for (genvar bank = 0; bank < 2; bank++) begin : edge_bank
        assign pair_write_enable[2 + bank] = edge_write_enable ? {edge_write_row[8], ~edge_write_row[8]} : 2'b00;
        assign pair_write_address[2 + bank] = edge_write_row[7:0];
        assign pair_write_data[2 + bank] = bank == 0 ? edge_write_data_0 : edge_write_data_1;
        assign pair_read_enable[2 + bank] = edge_read_enable;
        assign pair_read_address[2 + bank] = edge_read_row[7:0];
        assign pair_read_select[2 + bank] = edge_read_row[8];
    end

    assign edge_read_data_0 = pair_read_data_0[2];
    assign edge_read_data_1 = pair_read_data_0[3];

    for (genvar memory = 0; memory < 4; memory++) begin : memories

        logic        macro_write_enable_0;
        logic        macro_write_enable_1;
        logic [7:0]  macro_write_address;
        logic [31:0] macro_write_data_0;
        logic [31:0] macro_write_data_1;
        logic [3:0]  macro_write_mask;
        logic        macro_read_enable_0;
        logic        macro_read_enable_1;
        logic [7:0]  macro_read_address;
        logic [31:0] macro_read_data_0;
        logic [31:0] macro_read_data_1;

        sram_pair #(.SPLIT(memory == 0)) pair (
            .clk                  (clk),
            .write_enable         (pair_write_enable[memory]),
            .write_address        (pair_write_address[memory]),
            .write_data_0         (memory == 1 ? apr_write_data_0 : pair_write_data[memory]),
            .write_data_1         (memory == 1 ? apr_write_data_1 : pair_write_data[memory]),
            .write_mask           (4'b1111),
            .read_enable          (pair_read_enable[memory]),
            .read_address         (pair_read_address[memory]),
            .read_select          (pair_read_select[memory]),
            .read_data_0          (pair_read_data_0[memory]),
            .read_data_1          (pair_read_data_1[memory]),
            .macro_write_enable_0 (macro_write_enable_0),
            .macro_write_enable_1 (macro_write_enable_1),
            .macro_write_address  (macro_write_address),
            .macro_write_data_0   (macro_write_data_0),
            .macro_write_data_1   (macro_write_data_1),
            .macro_write_mask     (macro_write_mask),
            .macro_read_enable_0  (macro_read_enable_0),
            .macro_read_enable_1  (macro_read_enable_1),
            .macro_read_address   (macro_read_address),
            .macro_read_data_0    (macro_read_data_0),
            .macro_read_data_1    (macro_read_data_1)
        );

        sram_macro low (
            .clk           (clk),
            .test_mode     (1'b0),
            .write_enable  (macro_write_enable_0),
            .write_address (macro_write_address),
            .write_data    (macro_write_data_0),
            .write_mask    (macro_write_mask),
            .read_enable   (macro_read_enable_0),
            .read_address  (macro_read_address),
            .read_data     (macro_read_data_0)
        );

        sram_macro high (
            .clk           (clk),
            .test_mode     (1'b0),
            .write_enable  (macro_write_enable_1),
            .write_address (macro_write_address),
            .write_data    (macro_write_data_1),
            .write_mask    (macro_write_mask),
            .read_enable   (macro_read_enable_1),
            .read_address  (macro_read_address),
            .read_data     (macro_read_data_1)
        );

    end

    // CHECKS ON EVERY CYCLE
    int cycle_count = 0;
    int errors = 0;

    always @(posedge clk) begin
        cycle_count <= cycle_count + 1;
        if (cycle_count > WATCHDOG * 20 * ITERATIONS) begin
            $display("BENCH FAIL watchdog");
            $finish;
        end
        if (edge_write_enable && edge_read_enable && edge_write_row == edge_read_row) begin
            $display("ERROR cycle %0d: edge row %0d read and written together", cycle_count, edge_read_row);
            errors++;
        end
        if (edge_write_enable && edge_write_row >= 9'(ROWS)) begin
            $display("ERROR cycle %0d: edge write to row %0d", cycle_count, edge_write_row);
            errors++;
        end
        if (edge_read_enable && edge_read_row >= 9'(ROWS)) begin
            $display("ERROR cycle %0d: edge read of row %0d", cycle_count, edge_read_row);
            errors++;
        end
    end

    // MODEL IMAGES
    // The run script prefixes each word with 1, or writes 000000000 for a word
    // that the model leaves undefined
    logic [35:0] image [ROWS];

    function automatic logic [31:0] macro_word(int memory, int address);
        logic [31:0] word;
        case (memory)
            0: word = address < WORDS ? memories[0].low.sram.mem[address] : memories[0].high.sram.mem[address - WORDS];
            1: word = address < WORDS ? memories[1].low.sram.mem[address] : memories[1].high.sram.mem[address - WORDS];
            2: word = address < WORDS ? memories[2].low.sram.mem[address] : memories[2].high.sram.mem[address - WORDS];
            default: word = address < WORDS ? memories[3].low.sram.mem[address] : memories[3].high.sram.mem[address - WORDS];
        endcase
        return word;
    endfunction

    task automatic compare(string folder, string pass_name, string memory_name, int memory, int group, int size);
        int mismatches;
        logic [31:0] actual;
        mismatches = 0;
        $readmemh({folder, "/", pass_name, "_", memory_name, ".mem"}, image, 0, size - 1);
        for (int address = 0; address < size; address++) begin
            if (image[address][32]) begin
                actual = memory == 1 || memory == 0 ? macro_word(memory, group * WORDS + address) : macro_word(memory, address);
                if (actual !== image[address][31:0]) begin
                    if (mismatches < 4) begin
                        $display("ERROR %s %s word %0d: %08x, model %08x", pass_name, memory_name, address, actual, image[address][31:0]);
                    end
                    mismatches++;
                end
            end
        end
        errors += mismatches;
        if (mismatches > 0) begin
            $display("- %s %s: %0d words differ", pass_name, memory_name, mismatches);
        end
    endtask

    task automatic compare_pass(string folder, string pass_name);
        compare(folder, pass_name, "apr_g0", 1, 0, WORDS);
        compare(folder, pass_name, "apr_g1", 1, 1, WORDS);
        compare(folder, pass_name, "edge_bank0", 2, 0, ROWS);
        compare(folder, pass_name, "edge_bank1", 3, 0, ROWS);
    endtask

    task automatic load_channel(string folder, string pass_name);
        $readmemh({folder, "/", pass_name, "_chn_g0.mem"}, image, 0, WORDS - 1);
        for (int address = 0; address < WORDS; address++) begin
            memories[0].low.sram.mem[address] = image[address][31:0];
        end
        $readmemh({folder, "/", pass_name, "_chn_g1.mem"}, image, 0, WORDS - 1);
        for (int address = 0; address < WORDS; address++) begin
            memories[0].high.sram.mem[address] = image[address][31:0];
        end
    endtask

    // PASSES
    task automatic pulse(ref logic start);
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
    endtask

    task automatic expect_done(string name, ref logic done, input int start_cycle, input int expected);
        int waited;
        waited = 0;
        while (!done && waited < WATCHDOG) begin
            @(posedge clk);
            #1;
            waited++;
        end
        if (!done) begin
            $display("ERROR %s never came", name);
            errors++;
        end else if (cycle_count - start_cycle != expected) begin
            $display("ERROR %s %0d cycles after its start, expected %0d", name, cycle_count - start_cycle, expected);
            errors++;
        end
    endtask

    task automatic idle(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic run_burst(string folder, int iterations);
        int start_cycle;

        pulse(burst_start);
        for (int iteration = 0; iteration < iterations; iteration++) begin
            load_channel(folder, $sformatf("d%0d", iteration));

            first_iteration = iteration == 0;
            @(negedge clk);
            v_start = 1'b1;
            start_cycle = cycle_count;
            @(negedge clk);
            v_start = 1'b0;
            first_iteration = 1'b0;
            expect_done("v_done", v_done, start_cycle, VARIABLE_DONE);
            idle(3);
            compare_pass(folder, $sformatf("v%0d", iteration));

            @(negedge clk);
            c_start = 1'b1;
            start_cycle = cycle_count;
            @(negedge clk);
            c_start = 1'b0;
            expect_done("c_read_done", c_read_done, start_cycle, CHECK_READ_DONE);
            expect_done("c_done", c_done, start_cycle, CHECK_DONE);
            idle(3);
            compare_pass(folder, $sformatf("c%0d", iteration));
        end

        @(negedge clk);
        decision_start = 1'b1;
        start_cycle = cycle_count;
        @(negedge clk);
        decision_start = 1'b0;
        expect_done("decision_channel_done", decision_channel_done, start_cycle, DECISION_CHANNEL_DONE);
        expect_done("decision_done", decision_done, start_cycle, DECISION_DONE);
        idle(3);
        compare_pass(folder, "decision");
        $display("- burst from %s checked, %0d errors so far", folder, errors);
    endtask

    initial begin
        string folder;
        int iterations;

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        idle(2);

        for (int burst = 0; burst < 4; burst++) begin
            if ($value$plusargs($sformatf("burst%0d=%%s", burst), folder)) begin
                iterations = ITERATIONS;
                void'($value$plusargs($sformatf("iterations%0d=%%d", burst), iterations));
                run_burst(folder, iterations);
            end else if (burst == 0) begin
                $display("ERROR no +burst0= folder");
                errors++;
            end
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
