// Four-state reset simulation of the whole top.
`timescale 1ns/1ps

module four_state_tb;

    localparam int RUN_CYCLES = 4000;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        prst_n = 1'b1;
    logic        sym_valid = 1'b0;
    logic        sym_first = 1'b0;
    logic        sym_last = 1'b0;
    logic [15:0] sym_data = '0;
    logic [17:0] sym_scale = 18'h08000;
    logic        dec_ready = 1'b1;
    logic [11:0] apb_paddr = '0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = '0;
    wire         sym_ready;
    wire         dec_valid;
    wire         dec_last;
    wire  [7:0]  dec_data;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire  [7:0]  scan_out;

    always #6.25 clk = ~clk;
    always #12.5 pclk = ~pclk;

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
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // X AND Z CHECK
    // Every control output is checked in the middle of each clk and pclk
    // cycle from the moment both resets are asserted
    logic checking = 1'b0;
    int   unknown_count = 0;
    int   bytes_out = 0;

    always @(posedge clk) begin
        if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
            bytes_out = bytes_out + 1;
        end
    end

    // A reduction is used because $isunknown of a concatenation is always
    // true in Icarus 13
    task automatic check_outputs(input string clock_name);
        if ((^{sym_ready, dec_valid, dec_last, apb_pready, apb_pslverr, scan_out}) === 1'bx) begin
            unknown_count = unknown_count + 1;
            if (unknown_count <= 10) begin
                $display("%0.1f ns (%s): sym_ready %b dec_valid %b dec_last %b apb_pready %b apb_pslverr %b scan_out %b",
                         $realtime, clock_name, sym_ready, dec_valid, dec_last, apb_pready, apb_pslverr, scan_out);
            end
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            check_outputs("clk");
        end
    end

    always @(negedge pclk) begin
        if (checking) begin
            check_outputs("pclk");
        end
    end

    // APB ACCESS
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(negedge pclk);
        apb_penable = 1'b1;
        while (apb_pready !== 1'b1) begin
            @(negedge pclk);
        end
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    // A handshake that never completes ends the run as a failure
    initial begin
        #(RUN_CYCLES * 12.5 * 3);
        $display("stopped by the watchdog");
        $display("FOUR STATE FAIL");
        $finish;
    end

    // SEQUENCE
    initial begin
        #5;
        rst_n = 1'b0;
        prst_n = 1'b0;
        #1;
        checking = 1'b1;
        #250;
        rst_n = 1'b1;
        prst_n = 1'b1;

        // One short burst with one iteration, so the passes run
        apb_access(1'b1, 12'h000, 32'h0000_0001);
        apb_access(1'b0, 12'h014, 32'h0);
        apb_access(1'b0, 12'h004, 32'h0);
        for (int symbol = 0; symbol < 64; symbol++) begin
            @(negedge clk);
            sym_valid = 1'b1;
            sym_first = (symbol == 0);
            sym_last = (symbol == 63);
            sym_data = {8'(symbol * 37), 8'(symbol * 11)};
            while (sym_ready !== 1'b1) begin
                @(negedge clk);
            end
        end
        @(negedge clk);
        sym_valid = 1'b0;
        sym_first = 1'b0;
        sym_last = 1'b0;

        repeat (RUN_CYCLES) @(negedge clk);
        $display("%0d decoded bytes left the block", bytes_out);
        if (unknown_count == 0) begin
            $display("FOUR STATE PASS");
        end else begin
            $display("%0d samples with an unknown control output", unknown_count);
            $display("FOUR STATE FAIL");
        end
        $finish;
    end

endmodule
