// Flushes a pseudo-random pattern through every scan chain of the netlist.
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 4096;
    localparam real HALF_PERIOD = 20.0;  // 25 MHz shift clock

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    jalap_fec dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .pclk         (pclk),
        .prst_n       (1'b1),
        .sym_valid    (1'b0),
        .sym_first    (1'b0),
        .sym_last     (1'b0),
        .sym_data     (16'h0000),
        .sym_scale    (18'h00000),
        .sym_ready    (),
        .dec_valid    (),
        .dec_ready    (1'b0),
        .dec_last     (),
        .dec_data     (),
        .apb_paddr    (12'h000),
        .apb_psel     (1'b0),
        .apb_penable  (1'b0),
        .apb_pwrite   (1'b0),
        .apb_pwdata   (32'h00000000),
        .apb_prdata   (),
        .apb_pready   (),
        .apb_pslverr  (),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Both clocks shift together, as in the shift mode's constraints
    always #(HALF_PERIOD) clk = ~clk;
    always #(HALF_PERIOD) pclk = ~pclk;

    int length [CHAINS];
    logic [CHAINS-1:0] pattern [MAX_LENGTH * 2];
    int cycles;
    int errors;
    int checked;
    logic [31:0] lfsr;

    initial begin
        cycles = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
                $display("BENCH FAIL: no +length%0d", c);
                $finish;
            end
            if (length[c] + 64 > cycles) cycles = length[c] + 64;
        end
        if (cycles > MAX_LENGTH * 2) begin
            $display("BENCH FAIL: chains longer than the bench allows");
            $finish;
        end

        lfsr = 32'hace1_2468;
        errors = 0;
        checked = 0;

        // Inputs change on the falling edge and outputs are read just
        // before the next one, so a chain of n flops returns bit k at cycle
        // k + n - 1
        for (int k = 0; k < cycles; k++) begin
            @(negedge clk);
            if (k > 0) begin
                for (int c = 0; c < CHAINS; c++) begin
                    if (k - 1 >= length[c] - 1) begin
                        checked++;
                        if (scan_out[c] !== pattern[k - length[c]][c]) begin
                            errors++;
                            if (errors <= 8) begin
                                $display("chain %0d: cycle %0d gave %b, expected %b", c, k - 1,
                                         scan_out[c], pattern[k - length[c]][c]);
                            end
                        end
                    end
                end
            end
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            pattern[k] = lfsr[CHAINS-1:0] ^ lfsr[CHAINS+7:8];
            scan_in = pattern[k];
        end

        for (int c = 0; c < CHAINS; c++) begin
            $display("chain %0d: %0d flops, %0d bits checked", c, length[c], cycles - length[c]);
        end
        if (errors == 0 && checked > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d of %0d scan_out bits wrong", errors, checked);
        end
        $finish;
    end

endmodule
