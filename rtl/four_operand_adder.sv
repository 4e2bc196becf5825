// Sum of four operands and two carry inputs, modulo 2^WIDTH.
module four_operand_adder #(
    parameter int WIDTH = 24,
    parameter int DROPPED = 0   // low sum bits not formed
) (
    input  logic [WIDTH-1:0]       addend_0,
    input  logic [WIDTH-1:0]       addend_1,
    input  logic [WIDTH-1:0]       addend_2,
    input  logic [WIDTH-1:0]       addend_3,
    input  logic [1:0]             carry_in,   // each of weight one
    output logic [WIDTH-1:DROPPED] sum
);

    logic [WIDTH-1:0] compressed_sum;
    logic [WIDTH-1:0] compressed_carry;

    compressor_4to2 #(.WIDTH(WIDTH)) compressor (
        .addend_0 (addend_0),
        .addend_1 (addend_1),
        .addend_2 (addend_2),
        .addend_3 (addend_3),
        .carry_in (carry_in[0]),
        .sum      (compressed_sum),
        .carry    (compressed_carry)
    );

    prefix_adder #(.WIDTH(WIDTH), .DROPPED(DROPPED)) adder (
        .addend_0 (compressed_sum),
        .addend_1 (compressed_carry),
        .carry_in (carry_in[1]),
        .sum      (sum)
    );

endmodule
