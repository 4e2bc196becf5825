// Window buffer writes and reads, with a new entry value on every cycle.
`timescale 1ns/1ps

module window_buffer_tb;

    logic clk = 1'b0;

    always #6.25 clk = ~clk;

    logic        scan_en = 1'b0;
    logic        write_enable;
    logic [4:0]  write_address;
    logic [23:0] write_entry;
    logic [4:0]  read_address;
    logic [23:0] read_entry;

    window_buffer buffer (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_entry   (write_entry),
        .read_address  (read_address),
        .read_entry    (read_entry)
    );

    // STIMULUS
    // Registers on clk drive the buffer, and the entry value changes on
    // every cycle. Every other read is of the entry written in the same
    // cycle, which must still show its old value, so a write taken at any
    // edge but the closing rising one shows.
    logic [23:0] expected [32];
    int          errors = 0;
    int          checked = 0;
    int          cycle = 0;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        write_entry <= 24'(cycle * 24'h010203 + 24'h5A5A5A);
        write_enable <= (cycle % 3) != 2;
        write_address <= 5'((cycle * 7) % 32);
        read_address <= (cycle % 2 == 0) ? 5'((cycle * 7) % 32) : 5'((cycle * 11) % 32);
    end

    initial begin
        write_enable = 1'b0;
        write_address = '0;
        write_entry = '0;
        read_address = '0;
        for (int i = 0; i < 32; i++) begin
            expected[i] = 'x;
        end
    end

    // REFERENCE AND CHECK
    // Sampled at each rising edge, where the signals show the cycle that ends
    always @(posedge clk) begin
        if (cycle > 2 && expected[read_address] !== 24'bx) begin
            checked = checked + 1;
            if (read_entry !== expected[read_address]) begin
                errors = errors + 1;
                if (errors <= 5) begin
                    $display("entry %0d reads %h, expected %h", read_address, read_entry, expected[read_address]);
                end
            end
        end
        if (write_enable) begin
            expected[write_address] = write_entry;
        end
    end

    initial begin
        repeat (2000) @(posedge clk);
        $display("reads checked %0d, wrong %0d", checked, errors);
        if (errors == 0 && checked > 1000) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
