// Kogge-Stone parallel-prefix adder that can leave out its low sum bits.
module prefix_adder #(
    parameter int WIDTH = 38,
    parameter int DROPPED = 0   // low sum bits not formed
) (
    input  logic [WIDTH-1:0]       addend_0,
    input  logic [WIDTH-1:0]       addend_1,
    input  logic                   carry_in,
    output logic [WIDTH-1:DROPPED] sum
);

    function automatic int prefix_levels(int width);
        int levels;
        levels = 0;
        while ((1 << levels) < width) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = prefix_levels(WIDTH);

    // BIT SIGNALS
    logic [WIDTH-1:0] bit_generate;
    logic [WIDTH-1:0] bit_propagate;

    assign bit_generate = addend_0 & addend_1;
    assign bit_propagate = addend_0 ^ addend_1;

    // PREFIX TREE
    logic [WIDTH-1:0] group_generate [LEVELS+1];
    logic [WIDTH-1:0] group_propagate [LEVELS+1];

    assign group_generate[0] = {bit_generate[WIDTH-1:1], bit_generate[0] | (bit_propagate[0] & carry_in)};
    assign group_propagate[0] = bit_propagate;

    for (genvar level = 0; level < LEVELS; level++) begin : tree
        localparam int SPAN = 1 << level;

        assign group_generate[level+1][SPAN-1:0] = group_generate[level][SPAN-1:0];
        assign group_propagate[level+1][SPAN-1:0] = group_propagate[level][SPAN-1:0];
        assign group_generate[level+1][WIDTH-1:SPAN] = group_generate[level][WIDTH-1:SPAN]
                                                     | (group_propagate[level][WIDTH-1:SPAN] & group_generate[level][WIDTH-1-SPAN:0]);
        assign group_propagate[level+1][WIDTH-1:SPAN] = group_propagate[level][WIDTH-1:SPAN] & group_propagate[level][WIDTH-1-SPAN:0];
    end

    // SUM
    for (genvar i = DROPPED; i < WIDTH; i++) begin : sum_bit
        if (i == 0) begin : lowest
            assign sum[i] = bit_propagate[i] ^ carry_in;
        end else begin : upper
            assign sum[i] = bit_propagate[i] ^ group_generate[LEVELS][i-1];
        end
    end

endmodule
