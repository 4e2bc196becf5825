// Radix-4 Booth multiplier, Q5.14 by Q2.15, rounded and saturated to Q5.14.
module booth_multiplier (
    input  logic        clk,
    input  logic [19:0] operand,   // Q5.14
    input  logic [17:0] scale,     // Q2.15
    output logic [19:0] product    // Q5.14, three cycles later
);

    localparam int DIGITS = 9;
    localparam int WIDTH = 38;

    // BOOTH DIGITS
    logic [18:0]       scale_padded;
    logic [DIGITS-1:0] digit_one;
    logic [DIGITS-1:0] digit_two;
    logic [DIGITS-1:0] digit_negative;

    assign scale_padded = {scale, 1'b0};

    for (genvar i = 0; i < DIGITS; i++) begin : booth_digit
        assign digit_one[i] = scale_padded[2*i+1] ^ scale_padded[2*i];
        assign digit_two[i] = (scale_padded[2*i+2] & ~scale_padded[2*i+1] & ~scale_padded[2*i])
                            | (~scale_padded[2*i+2] & scale_padded[2*i+1] & scale_padded[2*i]);
        assign digit_negative[i] = scale_padded[2*i+2];
    end

    // PARTIAL PRODUCTS
    logic [20:0] operand_single;
    logic [20:0] operand_double;
    logic [20:0] partial [DIGITS];
    logic        product_negative;

    assign operand_single = {operand[19], operand};
    assign operand_double = {operand, 1'b0};
    assign product_negative = operand[19] ^ scale[17];

    for (genvar i = 0; i < DIGITS; i++) begin : partial_product
        assign partial[i] = (({21{digit_one[i]}} & operand_single) | ({21{digit_two[i]}} & operand_double))
                          ^ {21{digit_negative[i]}};
    end

    // ROWS
    // Each row carries its inverted sign bit and a one above it, and the
    // correction row adds one at bit 20, which together cancel every sign
    // extension. Rounding half away from zero adds 2^14 - 1 for a negative
    // product and 2^14 otherwise, so 0x3FFF rides in the free low bits of
    // row 8 and the missing one enters as the first compressor's carry
    // input. A zero product rounds to zero either way, so the sign is taken
    // from the operands.
    logic [WIDTH-1:0] row [8];

    for (genvar i = 0; i < 8; i++) begin : row_place
        assign row[i] = WIDTH'({1'b1, ~partial[i][20], partial[i][19:0]}) << (2 * i);
    end

    // COMPRESSOR LEVELS 1 AND 2
    logic [WIDTH-1:0] low_sum;
    logic [WIDTH-1:0] low_carry;
    logic [WIDTH-1:0] high_sum;
    logic [WIDTH-1:0] high_carry;
    logic [WIDTH-1:0] middle_sum;
    logic [WIDTH-1:0] middle_carry;

    compressor_4to2 #(.WIDTH(WIDTH)) level1_low (
        .addend_0 (row[0]),
        .addend_1 (row[1]),
        .addend_2 (row[2]),
        .addend_3 (row[3]),
        .carry_in (~product_negative),
        .sum      (low_sum),
        .carry    (low_carry)
    );

    compressor_4to2 #(.WIDTH(WIDTH)) level1_high (
        .addend_0 (row[4]),
        .addend_1 (row[5]),
        .addend_2 (row[6]),
        .addend_3 (row[7]),
        .carry_in (1'b0),
        .sum      (high_sum),
        .carry    (high_carry)
    );

    compressor_4to2 #(.WIDTH(WIDTH)) level2 (
        .addend_0 (low_sum),
        .addend_1 (low_carry),
        .addend_2 (high_sum),
        .addend_3 (high_carry),
        .carry_in (1'b0),
        .sum      (middle_sum),
        .carry    (middle_carry)
    );

    // STAGE 1 REGISTERS
    logic [WIDTH-1:0]  compressed_sum;
    logic [WIDTH-1:0]  compressed_carry;
    logic [20:0]       last_partial;
    logic [DIGITS-1:0] negative_digits;

    always_ff @(posedge clk) begin
        compressed_sum <= middle_sum;
        compressed_carry <= middle_carry;
        last_partial <= partial[8];
        negative_digits <= digit_negative;
    end

    // COMPRESSOR LEVEL 3
    logic [WIDTH-1:0] last_row;
    logic [WIDTH-1:0] correction_row;
    logic [WIDTH-1:0] final_sum;
    logic [WIDTH-1:0] final_carry;

    assign last_row = {1'b1, ~last_partial[20], last_partial[19:0], 2'b00, 14'h3FFF};
    assign correction_row[WIDTH-1:2*DIGITS] = 20'h00004;   // bit 20

    for (genvar i = 0; i < DIGITS; i++) begin : correction
        assign correction_row[2*i] = negative_digits[i];
        assign correction_row[2*i+1] = 1'b0;
    end

    compressor_4to2 #(.WIDTH(WIDTH)) level3 (
        .addend_0 (compressed_sum),
        .addend_1 (compressed_carry),
        .addend_2 (last_row),
        .addend_3 (correction_row),
        .carry_in (1'b0),
        .sum      (final_sum),
        .carry    (final_carry)
    );

    // CARRY-PROPAGATE ADDER
    logic [WIDTH-1:15] total;

    prefix_adder #(.WIDTH(WIDTH), .DROPPED(15)) final_adder (
        .addend_0 (final_sum),
        .addend_1 (final_carry),
        .carry_in (1'b0),
        .sum      (total)
    );

    // STAGE 2 REGISTER
    logic [22:0] rounded;   // product / 2^15, rounded

    always_ff @(posedge clk) begin
        rounded <= total[37:15];
    end

    // SATURATION
    logic above;
    logic below;

    assign above = ~rounded[22] & (|rounded[21:19]);
    assign below = rounded[22] & (~&rounded[21:19] | ~|rounded[18:0]);

    always_ff @(posedge clk) begin
        product <= above ? 20'h7FFFF : below ? 20'h80001 : rounded[19:0];
    end

endmodule
