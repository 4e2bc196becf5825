`timescale 1ns/1ps
// Unit testbench of the Booth multiplier against the model's vectors and a plain product.
module booth_multiplier_tb;

    localparam int LATENCY = 3;
    localparam int RANDOM_VECTORS = 200000;
    localparam int MAX_CASES = 1024;

    logic clk = 1'b0;

    always #6.25 clk = ~clk;

    logic [19:0] operand;
    logic [17:0] scale;
    logic [19:0] product;

    booth_multiplier dut (
        .clk     (clk),
        .operand (operand),
        .scale   (scale),
        .product (product)
    );

    // PLAIN PRODUCT
    function automatic logic [19:0] plain_product(logic [19:0] a, logic [17:0] s);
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
        return result[19:0];
    endfunction

    // VECTORS
    logic [31:0] words [1 + 3 * MAX_CASES];
    logic [19:0] applied_operand [RANDOM_VECTORS + MAX_CASES];
    logic [17:0] applied_scale [RANDOM_VECTORS + MAX_CASES];
    logic [19:0] expected [RANDOM_VECTORS + MAX_CASES];
    int          cases;
    int          total;
    int          errors;
    int          model_errors;

    initial begin
        errors = 0;
        model_errors = 0;
        $readmemh("tests/cases/multiplier.mem", words);
        cases = int'(words[0]);
        if (cases < 1 || cases > MAX_CASES) begin
            $display("BENCH FAIL multiplier.mem holds %0d cases", cases);
            $finish;
        end

        // MODEL CASES FIRST, THEN RANDOM OPERANDS
        for (int n = 0; n < cases; n++) begin
            applied_operand[n] = words[1 + 3 * n][19:0];
            applied_scale[n] = words[2 + 3 * n][17:0];
            expected[n] = words[3 + 3 * n][19:0];
            if (plain_product(applied_operand[n], applied_scale[n]) != expected[n]) begin
                model_errors++;
                $display("model case %0d: %05x x %05x gives %05x in the file and %05x here", n,
                         applied_operand[n], applied_scale[n], expected[n],
                         plain_product(applied_operand[n], applied_scale[n]));
            end
        end
        total = cases + RANDOM_VECTORS;
        for (int n = cases; n < total; n++) begin
            applied_operand[n] = 20'($urandom);
            applied_scale[n] = 18'($urandom);
            if (n % 4 == 1) begin
                applied_operand[n] = {{3{applied_operand[n][19]}}, applied_operand[n][16:9], 9'd0};
            end
            if (n % 8 == 3) begin
                applied_scale[n] = {applied_scale[n][17], {17{~applied_scale[n][17]}}};
            end
            expected[n] = plain_product(applied_operand[n], applied_scale[n]);
        end

        // ONE OPERAND PAIR A CYCLE
        for (int n = 0; n < total + LATENCY; n++) begin
            @(negedge clk);
            if (n >= LATENCY && product !== expected[n - LATENCY]) begin
                errors++;
                if (errors <= 10) begin
                    $display("vector %0d: %05x x %05x gives %05x, expected %05x", n - LATENCY,
                             applied_operand[n - LATENCY], applied_scale[n - LATENCY], product,
                             expected[n - LATENCY]);
                end
            end
            if (n < total) begin
                operand = applied_operand[n];
                scale = applied_scale[n];
            end
        end

        $display("FIGURE multiplier_model_vectors %0d", cases);
        $display("FIGURE multiplier_random_vectors %0d", RANDOM_VECTORS);
        $display("FIGURE multiplier_errors %0d", errors);
        $display("FIGURE multiplier_model_disagreements %0d", model_errors);
        if (errors == 0 && model_errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
