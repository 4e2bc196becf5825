// Row of 4-2 compressors, two full adders a bit.
module compressor_4to2 #(
    parameter int WIDTH = 38
) (
    input  logic [WIDTH-1:0] addend_0,
    input  logic [WIDTH-1:0] addend_1,
    input  logic [WIDTH-1:0] addend_2,
    input  logic [WIDTH-1:0] addend_3,
    input  logic             carry_in,   // weight one
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry       // same weight as sum, bit 0 is zero
);

    // FIRST FULL ADDER
    // Carries out of the top bit are not formed, since the sum is taken
    // modulo 2^WIDTH.
    logic [WIDTH-1:0] first_sum;
    logic [WIDTH-2:0] first_carry;

    assign first_sum = addend_0 ^ addend_1 ^ addend_2;
    assign first_carry = (addend_0[WIDTH-2:0] & addend_1[WIDTH-2:0])
                       | (addend_0[WIDTH-2:0] & addend_2[WIDTH-2:0])
                       | (addend_1[WIDTH-2:0] & addend_2[WIDTH-2:0]);

    // SECOND FULL ADDER
    // The first adder's carry enters the next bit's second adder, so no
    // carry runs along the row.
    logic [WIDTH-1:0] second_in;
    logic [WIDTH-2:0] second_carry;

    assign second_in = {first_carry, carry_in};
    assign sum = first_sum ^ addend_3 ^ second_in;
    assign second_carry = (first_sum[WIDTH-2:0] & addend_3[WIDTH-2:0])
                        | (first_sum[WIDTH-2:0] & second_in[WIDTH-2:0])
                        | (addend_3[WIDTH-2:0] & second_in[WIDTH-2:0]);
    assign carry = {second_carry, 1'b0};

endmodule
