// Port clock gates of one SRAM wrapper, counted at the macro's clock pins.
`timescale 1ns/1ps

module macro_clock_gate_tb;

    localparam int CYCLES = 1100;
    localparam int LONG_IDLE = 200;
    localparam int REPORTED = 20;
    localparam real EDGE_PJ = 9.589466;

    logic clk = 1'b0;

    always #6.25 clk = ~clk;

    // STIMULUS TABLE
    // One row a cycle, filled at time zero and loaded into the port
    // registers below
    logic        table_test_mode [CYCLES];
    logic        table_write_enable [CYCLES];
    logic [7:0]  table_write_address [CYCLES];
    logic [31:0] table_write_data [CYCLES];
    logic [3:0]  table_write_mask [CYCLES];
    logic        table_read_enable [CYCLES];
    logic [7:0]  table_read_address [CYCLES];
    logic        table_after_idle [CYCLES];
    logic        table_back_to_back [CYCLES];
    logic        table_after_test [CYCLES];

    // PORT REGISTERS
    // Zero from power-up, and cleared at once by the bench reset
    logic        reset_n = 1'b1;
    int          cycle = 0;
    logic        test_mode = 1'b0;
    logic        write_enable = 1'b0;
    logic [7:0]  write_address = '0;
    logic [31:0] write_data = '0;
    logic [3:0]  write_mask = '0;
    logic        read_enable = 1'b0;
    logic [7:0]  read_address = '0;
    logic [31:0] read_data;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            test_mode <= 1'b0;
            write_enable <= 1'b0;
            write_address <= '0;
            write_data <= '0;
            write_mask <= '0;
            read_enable <= 1'b0;
            read_address <= '0;
        end else if (cycle < CYCLES) begin
            test_mode <= table_test_mode[cycle];
            write_enable <= table_write_enable[cycle];
            write_address <= table_write_address[cycle];
            write_data <= table_write_data[cycle];
            write_mask <= table_write_mask[cycle];
            read_enable <= table_read_enable[cycle];
            read_address <= table_read_address[cycle];
        end else begin
            test_mode <= 1'b0;
            write_enable <= 1'b0;
            read_enable <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    sram_macro dut (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // PIN EDGES
    int write_rises = 0;
    int write_falls = 0;
    int read_rises = 0;
    int read_falls = 0;
    int unknown_pins = 0;

    always @(posedge dut.sram.clk0) write_rises++;
    always @(negedge dut.sram.clk0) write_falls++;
    always @(posedge dut.sram.clk1) read_rises++;
    always @(negedge dut.sram.clk1) read_falls++;

    always @(dut.sram.clk0 or dut.sram.clk1) begin
        if ($isunknown(dut.sram.clk0) || $isunknown(dut.sram.clk1)) begin
            unknown_pins++;
        end
    end

    // STIMULUS
    function automatic logic [31:0] scramble(input logic [31:0] value);
        logic [31:0] x;
        x = value ^ 32'h9E37_79B9;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    int row = 0;
    int power_up_end;
    int reset_high_cycle;
    int reset_low_cycle;

    task automatic idle(input int count);
        row += count;
    endtask

    task automatic write_row(input int address, input logic [31:0] data, input logic [3:0] mask);
        table_write_enable[row] = 1'b1;
        table_write_address[row] = 8'(address);
        table_write_data[row] = data;
        table_write_mask[row] = mask;
    endtask

    task automatic read_row(input int address);
        table_read_enable[row] = 1'b1;
        table_read_address[row] = 8'(address);
    endtask

    initial begin
        logic [31:0] seed;
        int          address;
        int          other;

        for (int i = 0; i < CYCLES; i++) begin
            table_test_mode[i] = 1'b0;
            table_write_enable[i] = 1'b0;
            table_write_address[i] = '0;
            table_write_data[i] = '0;
            table_write_mask[i] = '0;
            table_read_enable[i] = 1'b0;
            table_read_address[i] = '0;
            table_after_idle[i] = 1'b0;
            table_back_to_back[i] = 1'b0;
            table_after_test[i] = 1'b0;
        end

        // POWER-UP, REQUESTS LOW
        idle(16);
        power_up_end = row;

        // WRITE BURST
        for (int i = 0; i < 64; i++) begin
            write_row(i, scramble(32'(i)), 4'b1111);
            row++;
        end
        idle(3);

        // SPACED READS
        for (int i = 0; i < 16; i++) begin
            read_row(3 * i + 1);
            row++;
            idle(2);
        end

        // BACK-TO-BACK READS
        for (int i = 0; i < 32; i++) begin
            read_row(16 + i);
            table_back_to_back[row] = (i > 0);
            row++;
        end

        // READ AND WRITE AFTER LONG IDLE RUNS
        idle(LONG_IDLE);
        read_row(5);
        table_after_idle[row] = 1'b1;
        row++;
        idle(LONG_IDLE / 4);
        write_row(100, 32'hC0DE_0100, 4'b1111);
        row++;
        idle(LONG_IDLE);
        read_row(100);
        table_after_idle[row] = 1'b1;
        row++;
        read_row(100);
        table_back_to_back[row] = 1'b1;
        row++;

        // MIXED TRAFFIC WITH MASKS
        seed = 32'h1234_5678;
        for (int i = 0; i < 300; i++) begin
            seed = scramble(seed);
            address = 32'(seed[7:0]) % 128;
            if (seed[10:8] < 3) begin
                write_row(address, scramble(seed), (seed[12:11] == 0) ? 4'(seed[16:13]) : 4'b1111);
            end
            seed = scramble(seed);
            other = 32'(seed[7:0]) % 128;
            if (seed[9:8] != 0 && !(table_write_enable[row] && other == address)) begin
                read_row(other);
            end
            row++;
        end
        idle(4);

        // TEST MODE WITH EVERY REQUEST SET
        for (int i = 0; i < 40; i++) begin
            table_test_mode[row] = 1'b1;
            write_row(i, 32'hDEAD_0000 | 32'(i), 4'b1111);
            read_row(40 + i);
            row++;
        end
        idle(2);

        // READ BACK AFTER TEST MODE
        for (int i = 0; i < 40; i++) begin
            read_row(i);
            table_after_test[row] = 1'b1;
            row++;
        end
        idle(4);

        // RESET IN THE MIDDLE OF BURSTS
        reset_high_cycle = row + 6;
        for (int i = 0; i < 16; i++) begin
            write_row(200 + i, scramble(32'(200 + i)), 4'b1111);
            read_row(i);
            row++;
        end
        idle(4);
        reset_low_cycle = row + 6;
        for (int i = 0; i < 16; i++) begin
            write_row(220 + i, scramble(32'(220 + i)), 4'b1111);
            read_row(40 + i);
            row++;
        end
        idle(4);
        for (int i = 0; i < 40; i++) begin
            read_row(200 + i);
            row++;
        end
        idle(8);

        if (row > CYCLES) begin
            $display("stimulus needs %0d cycles, table holds %0d", row, CYCLES);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // BENCH RESET
    // Asserted once just after a rising edge and once in a low phase,
    // three cycles each, and released in a low phase
    initial begin
        wait (cycle == reset_high_cycle + 1);
        #1.0 reset_n = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        #1.0 reset_n = 1'b1;

        wait (cycle == reset_low_cycle + 1);
        @(negedge clk);
        #2.0 reset_n = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        #1.0 reset_n = 1'b1;
    end

    // CHECKS
    // Sampled at each rising edge, where the port registers still hold the
    // cycle that the edge ends, and counted again 1 ns later, once the
    // gated edge has passed
    logic [31:0] reference [256];
    int          checked_cycle = 0;
    int          failures = 0;
    int          write_requests = 0;
    int          read_requests = 0;
    int          write_idle_edges = 0;
    int          read_idle_edges = 0;
    int          write_missing = 0;
    int          read_missing = 0;
    int          test_cycles = 0;
    int          test_write_edges = 0;
    int          test_read_edges = 0;
    int          power_up_edges = 0;
    int          select_errors = 0;
    int          reads_checked = 0;
    int          reads_wrong = 0;
    int          reads_after_idle = 0;
    int          reads_back_to_back = 0;
    int          idle_holds = 0;
    int          idle_hold_errors = 0;
    int          test_writes = 0;
    int          reads_after_test = 0;
    int          words_changed = 0;
    int          reset_cycles = 0;
    int          reset_edges = 0;
    int          pulse_errors = 0;

    task automatic report_failure(input string text);
        failures++;
        if (failures <= REPORTED) begin
            $display("FAIL cycle %0d: %s", checked_cycle, text);
        end
    endtask

    initial begin
        logic        write_request;
        logic        read_request;
        logic        write_clocked;
        logic        read_clocked;
        logic        sampled_test_mode;
        logic        sampled_reset;
        logic        expect_write_fall;
        logic        expect_read_fall;
        logic        pending;
        logic [31:0] pending_word;
        logic        pending_after_idle;
        logic        pending_back_to_back;
        logic        pending_after_test;
        logic        hold_valid;
        logic [31:0] hold_word;
        int          rises_write_before;
        int          rises_read_before;
        int          falls_write_before;
        int          falls_read_before;
        int          row_index;

        for (int i = 0; i < 256; i++) begin
            reference[i] = 'x;
        end
        pending = 1'b0;
        hold_valid = 1'b0;
        expect_write_fall = 1'b0;
        expect_read_fall = 1'b0;
        rises_write_before = 0;
        rises_read_before = 0;
        falls_write_before = 0;
        falls_read_before = 0;

        while (checked_cycle < CYCLES + 4) begin
            @(posedge clk);
            row_index = checked_cycle - 1;
            write_request = write_enable & ~test_mode;
            read_request = read_enable & ~test_mode;
            write_clocked = write_request | test_mode;
            read_clocked = read_request | test_mode;
            sampled_test_mode = test_mode;
            sampled_reset = !reset_n;

            // CHIP SELECTS
            if (dut.sram.csb0 !== ~write_request || dut.sram.csb1 !== ~read_request) begin
                select_errors++;
                report_failure($sformatf("csb0 %b csb1 %b against requests %b %b", dut.sram.csb0, dut.sram.csb1,
                                         write_request, read_request));
            end

            // READ DATA OF THE CYCLE BEFORE
            if (pending) begin
                reads_checked++;
                if (pending_after_idle) begin
                    reads_after_idle++;
                end
                if (pending_back_to_back) begin
                    reads_back_to_back++;
                end
                if (pending_after_test) begin
                    reads_after_test++;
                end
                if (read_data !== pending_word) begin
                    reads_wrong++;
                    if (pending_after_test) begin
                        words_changed++;
                    end
                    report_failure($sformatf("read data %h, expected %h", read_data, pending_word));
                end
                hold_valid = 1'b1;
                hold_word = pending_word;
            end else if (hold_valid) begin
                idle_holds++;
                if (read_data !== hold_word) begin
                    idle_hold_errors++;
                    report_failure($sformatf("idle dout1 %h, last word read %h", read_data, hold_word));
                end
            end

            // REFERENCE ARRAY
            // The read of this cycle takes the array before this cycle's
            // write, and the stimulus never puts both on one address
            pending = read_request;
            if (read_request) begin
                pending_word = reference[read_address];
                pending_after_idle = (row_index >= 0 && row_index < CYCLES) ? table_after_idle[row_index] : 1'b0;
                pending_back_to_back = (row_index >= 0 && row_index < CYCLES) ? table_back_to_back[row_index] : 1'b0;
                pending_after_test = (row_index >= 0 && row_index < CYCLES) ? table_after_test[row_index] : 1'b0;
                read_requests++;
            end
            if (write_request) begin
                for (int lane = 0; lane < 4; lane++) begin
                    if (write_mask[lane]) begin
                        reference[write_address][lane * 8 +: 8] = write_data[lane * 8 +: 8];
                    end
                end
                write_requests++;
            end
            if (write_enable && test_mode) begin
                test_writes++;
            end
            if (test_mode) begin
                test_cycles++;
                hold_valid = 1'b0;
            end
            if (!reset_n) begin
                reset_cycles++;
            end

            // EDGES OF THIS CYCLE
            #1.0;
            if (write_rises - rises_write_before != int'(write_clocked)) begin
                if (write_clocked) begin
                    write_missing++;
                end else begin
                    write_idle_edges++;
                end
                report_failure($sformatf("clk0 rose %0d times, request %b, test_mode %b",
                                         write_rises - rises_write_before, write_request, sampled_test_mode));
            end
            if (read_rises - rises_read_before != int'(read_clocked)) begin
                if (read_clocked) begin
                    read_missing++;
                end else begin
                    read_idle_edges++;
                end
                report_failure($sformatf("clk1 rose %0d times, request %b, test_mode %b",
                                         read_rises - rises_read_before, read_request, sampled_test_mode));
            end
            if (write_falls - falls_write_before != int'(expect_write_fall)
                    || read_falls - falls_read_before != int'(expect_read_fall)
                    || dut.sram.clk0 !== write_clocked || dut.sram.clk1 !== read_clocked) begin
                pulse_errors++;
                report_failure("clock pin pulse not one full high phase");
            end
            if (sampled_test_mode) begin
                test_write_edges += write_rises - rises_write_before;
                test_read_edges += read_rises - rises_read_before;
            end
            if (row_index < power_up_end) begin
                power_up_edges += write_rises - rises_write_before + read_rises - rises_read_before;
            end
            if (sampled_reset) begin
                reset_edges += write_rises - rises_write_before + read_rises - rises_read_before;
            end
            rises_write_before = write_rises;
            rises_read_before = read_rises;
            falls_write_before = write_falls;
            falls_read_before = read_falls;
            expect_write_fall = write_clocked;
            expect_read_fall = read_clocked;
            checked_cycle++;
        end

        report();
    end

    // WATCHDOG
    initial begin
        #((CYCLES + 100) * 12.5);
        $display("watchdog: checks stopped at cycle %0d", checked_cycle);
        $display("BENCH FAIL");
        $finish;
    end

    // REPORT
    task automatic report();
        logic pass;
        int   gated_edges;
        int   free_edges;

        gated_edges = write_rises + write_falls + read_rises + read_falls;
        free_edges = 4 * checked_cycle;
        $display("");
        $display("%-44s %8s %8s", "Figure", "clk0", "clk1");
        $display("%-44s %8d %8d", "requests (cycles selected)", write_requests, read_requests);
        $display("%-44s %8d %8d", "rising edges at the pin", write_rises, read_rises);
        $display("%-44s %8d %8d", "falling edges at the pin", write_falls, read_falls);
        $display("%-44s %8d %8d", "rising edges in idle cycles", write_idle_edges, read_idle_edges);
        $display("%-44s %8d %8d", "requests without an edge", write_missing, read_missing);
        $display("%-44s %8d %8d", "edges in test-mode cycles", test_write_edges, test_read_edges);
        $display("");
        $display("%-44s %8d", "cycles checked", checked_cycle);
        $display("%-44s %8d", "test-mode cycles", test_cycles);
        $display("%-44s %8d", "power-up cycles with requests low", power_up_end);
        $display("%-44s %8d", "edges in power-up cycles", power_up_edges);
        $display("%-44s %8d", "reset cycles", reset_cycles);
        $display("%-44s %8d", "edges in reset cycles", reset_edges);
        $display("%-44s %8d", "unknown values at the clock pins", unknown_pins);
        $display("%-44s %8d", "pulses other than one high phase", pulse_errors);
        $display("%-44s %8d", "chip selects against the requests", select_errors);
        $display("%-44s %8d", "reads checked", reads_checked);
        $display("%-44s %8d", "reads with wrong data", reads_wrong);
        $display("%-44s %8d", "reads in the first cycle after idle runs", reads_after_idle);
        $display("%-44s %8d", "back-to-back reads", reads_back_to_back);
        $display("%-44s %8d", "idle cycles holding the last word read", idle_holds);
        $display("%-44s %8d", "idle cycles with other data", idle_hold_errors);
        $display("%-44s %8d", "writes requested in test mode", test_writes);
        $display("%-44s %8d", "words read back after test mode", reads_after_test);
        $display("%-44s %8d", "of them changed by test mode", words_changed);
        $display("%-44s %8.1f", "port energy at 9.59 pJ an edge (nJ)", gated_edges * EDGE_PJ / 1000.0);
        $display("%-44s %8.1f", "the same with free-running clocks (nJ)", free_edges * EDGE_PJ / 1000.0);

        pass = failures == 0 && write_idle_edges == 0 && read_idle_edges == 0 && write_missing == 0
            && read_missing == 0 && unknown_pins == 0 && power_up_edges == 0 && reset_edges == 0
            && test_write_edges == test_cycles && test_read_edges == test_cycles && words_changed == 0
            && reads_wrong == 0 && reads_after_idle == 2 && reads_back_to_back >= 32 && test_writes == 40 && reads_after_test == 40
            && reset_cycles >= 6 && write_rises == write_requests + test_cycles
            && read_rises == read_requests + test_cycles;
        if (pass) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

endmodule
