// Lane permutation of one edge row, output lane c taking input lane (r - c) mod 8.
module lane_network (
    input  logic           clk,
    input  logic           permute,    // 0 passes lane c straight through
    input  logic [2:0]     rotation,   // r, one cycle ahead of the words
    input  logic [7:0][5:0] words_in,
    output logic [7:0][5:0] words_out
);

    // Selects are registered so that only the 8:1 mux lies on the data path
    logic [7:0][2:0] source;

    for (genvar lane = 0; lane < 8; lane++) begin : output_lane

        always_ff @(posedge clk) begin
            if (permute) begin
                source[lane] <= rotation - 3'(lane);
            end else begin
                source[lane] <= 3'(lane);
            end
        end

        assign words_out[lane] = words_in[source[lane]];

    end

endmodule
