// Read latency of the five memories, wired as in the top.
`timescale 1ns/1ps

module memory_latency_tb;

    localparam int MEMORIES = 5;
    localparam int READS = 8;
    localparam int TIMEOUT = 6;

    logic clk = 1'b0;

    always #6.25 clk = ~clk;

    // UNIT SIDE
    logic [MEMORIES-1:0][1:0]  write_enable;
    logic [7:0]                write_address;
    logic [MEMORIES-1:0][31:0] write_data_0;
    logic [MEMORIES-1:0][31:0] write_data_1;
    logic                      read_enable;
    logic [7:0]                read_address;
    logic                      read_select;
    logic [MEMORIES-1:0][31:0] read_data_0;
    logic [MEMORIES-1:0][31:0] read_data_1;

    // MACRO SIDE
    logic [MEMORIES-1:0]       macro_write_enable_0;
    logic [MEMORIES-1:0]       macro_write_enable_1;
    logic [MEMORIES-1:0][7:0]  macro_write_address;
    logic [MEMORIES-1:0][31:0] macro_write_data_0;
    logic [MEMORIES-1:0][31:0] macro_write_data_1;
    logic [MEMORIES-1:0][3:0]  macro_write_mask;
    logic [MEMORIES-1:0]       macro_read_enable_0;
    logic [MEMORIES-1:0]       macro_read_enable_1;
    logic [MEMORIES-1:0][7:0]  macro_read_address;
    logic [MEMORIES-1:0][31:0] macro_read_data_0;
    logic [MEMORIES-1:0][31:0] macro_read_data_1;

    // MEMORIES
    // Memory 1 is the channel memory, whose pair reads both macros at once
    for (genvar m = 0; m < MEMORIES; m++) begin : memory

        sram_pair #(.SPLIT(m == 1)) pair (
            .clk                  (clk),
            .write_enable         (write_enable[m]),
            .write_address        (write_address),
            .write_data_0         (write_data_0[m]),
            .write_data_1         (write_data_1[m]),
            .write_mask           (4'b1111),
            .read_enable          (read_enable),
            .read_address         (read_address),
            .read_select          (read_select),
            .read_data_0          (read_data_0[m]),
            .read_data_1          (read_data_1[m]),
            .macro_write_enable_0 (macro_write_enable_0[m]),
            .macro_write_enable_1 (macro_write_enable_1[m]),
            .macro_write_address  (macro_write_address[m]),
            .macro_write_data_0   (macro_write_data_0[m]),
            .macro_write_data_1   (macro_write_data_1[m]),
            .macro_write_mask     (macro_write_mask[m]),
            .macro_read_enable_0  (macro_read_enable_0[m]),
            .macro_read_enable_1  (macro_read_enable_1[m]),
            .macro_read_address   (macro_read_address[m]),
            .macro_read_data_0    (macro_read_data_0[m]),
            .macro_read_data_1    (macro_read_data_1[m])
        );

        sram_macro low (
            .clk           (clk),
            .test_mode     (1'b0),
            .write_enable  (macro_write_enable_0[m]),
            .write_address (macro_write_address[m]),
            .write_data    (macro_write_data_0[m]),
            .write_mask    (macro_write_mask[m]),
            .read_enable   (macro_read_enable_0[m]),
            .read_address  (macro_read_address[m]),
            .read_data     (macro_read_data_0[m])
        );

        sram_macro high (
            .clk           (clk),
            .test_mode     (1'b0),
            .write_enable  (macro_write_enable_1[m]),
            .write_address (macro_write_address[m]),
            .write_data    (macro_write_data_1[m]),
            .write_mask    (macro_write_mask[m]),
            .read_enable   (macro_read_enable_1[m]),
            .read_address  (macro_read_address[m]),
            .read_data     (macro_read_data_1[m])
        );

    end

    function automatic logic [31:0] word(input int m, input int bank, input logic [7:0] address);
        return {4'hA, 4'(m), 4'(bank), 4'h0, address, address ^ 8'h5A};
    endfunction

    // MEASUREMENT
    // Sampled at each rising edge, where every signal still shows the value
    // of the cycle that the edge ends. A capture seen here was loaded one
    // edge earlier.
    int          edge_index = 0;
    int          started [MEMORIES][2];
    logic        waiting [MEMORIES][2];
    logic [31:0] expected [MEMORIES][2];
    int          shortest [MEMORIES][2];
    int          longest [MEMORIES][2];
    int          measured [MEMORIES][2];

    initial begin
        for (int m = 0; m < MEMORIES; m++) begin
            for (int bank = 0; bank < 2; bank++) begin
                waiting[m][bank] = 1'b0;
                shortest[m][bank] = 1000;
                longest[m][bank] = 0;
                measured[m][bank] = 0;
            end
        end
    end

    always @(posedge clk) begin
        logic [31:0] seen;
        logic        sampled;
        int          latency;

        edge_index = edge_index + 1;
        for (int m = 0; m < MEMORIES; m++) begin
            for (int bank = 0; bank < 2; bank++) begin
                seen = (m == 1 && bank == 1) ? read_data_1[m] : read_data_0[m];
                latency = edge_index - 1 - started[m][bank];
                if (waiting[m][bank] && (seen === expected[m][bank] || latency > TIMEOUT)) begin
                    waiting[m][bank] = 1'b0;
                    measured[m][bank] = measured[m][bank] + 1;
                    if (latency < shortest[m][bank]) begin
                        shortest[m][bank] = latency;
                    end
                    if (latency > longest[m][bank]) begin
                        longest[m][bank] = latency;
                    end
                end
                sampled = (bank == 0) ? macro_read_enable_0[m] : macro_read_enable_1[m];
                if (sampled) begin
                    waiting[m][bank] = 1'b1;
                    started[m][bank] = edge_index;
                    expected[m][bank] = word(m, bank, macro_read_address[m]);
                end
            end
        end
    end

    // STIMULUS
    initial begin
        string names [MEMORIES];
        logic  pass;

        names[0] = "sym";
        names[1] = "chn";
        names[2] = "apr";
        names[3] = "edg0";
        names[4] = "edg1";
        write_enable = '0;
        write_address = '0;
        write_data_0 = '0;
        write_data_1 = '0;
        read_enable = 1'b0;
        read_address = '0;
        read_select = 1'b0;

        // WRITE BOTH MACROS OF EVERY PAIR
        for (int address = 0; address < 32; address++) begin
            @(posedge clk);
            for (int m = 0; m < MEMORIES; m++) begin
                write_enable[m] <= 2'b11;
                write_data_0[m] <= word(m, 0, 8'(address));
                write_data_1[m] <= word(m, 1, 8'(address));
            end
            write_address <= 8'(address);
        end
        @(posedge clk);
        write_enable <= '0;
        repeat (3) @(posedge clk);

        // SPACED READS FOR EACH SELECT VALUE
        for (int select = 0; select < 2; select++) begin
            for (int i = 0; i < READS; i++) begin
                @(posedge clk);
                read_enable <= 1'b1;
                read_address <= 8'(3 * i + 1);
                read_select <= select[0];
                @(posedge clk);
                read_enable <= 1'b0;
                repeat (3) @(posedge clk);
            end
        end
        repeat (TIMEOUT + 2) @(posedge clk);

        // REPORT
        pass = 1'b1;
        for (int m = 0; m < MEMORIES; m++) begin
            $display("%-4s  bank 0: %0d to %0d edges (%0d reads)  bank 1: %0d to %0d edges (%0d reads)",
                     names[m], shortest[m][0], longest[m][0], measured[m][0],
                     shortest[m][1], longest[m][1], measured[m][1]);
            for (int bank = 0; bank < 2; bank++) begin
                if (measured[m][bank] != ((m == 1) ? 2 * READS : READS) || shortest[m][bank] != 1 || longest[m][bank] != 1) begin
                    pass = 1'b0;
                end
            end
        end
        if (pass) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
