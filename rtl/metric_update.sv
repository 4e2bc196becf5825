// One step of the accumulator recursion, sat6(channel + bp(metric, partial)).
module metric_update (
    input  logic [5:0] metric,     // sign in bit 5, magnitude in 4:0
    input  logic [5:0] partial,    // boxplus of the check's messages, same form
    input  logic [5:0] channel,    // parity LLR, same form
    output logic [5:0] updated
);

    // Both magnitudes are summed with the channel before the compare settles,
    // so the loop sees one adder and two muxes
    function automatic logic [5:0] magnitude_sum(logic [5:0] llr, logic sign, logic [4:0] magnitude);
        logic [5:0] total;
        logic [5:0] excess;
        logic [4:0] deficit;
        logic [5:0] result;
        total = {1'b0, llr[4:0]} + {1'b0, magnitude};
        excess = {1'b0, llr[4:0]} - {1'b0, magnitude};
        deficit = magnitude - llr[4:0];
        if (llr[5] == sign) begin
            result = {llr[5], total[5] ? 5'd31 : total[4:0]};
        end else if (excess[5]) begin
            result = {sign, deficit};
        end else begin
            result = {llr[5], excess[4:0]};
        end
        return result;
    endfunction

    logic       metric_smaller;
    logic       combined_sign;
    logic [5:0] metric_candidate;
    logic [5:0] partial_candidate;

    assign metric_smaller = metric[4:0] < partial[4:0];
    assign combined_sign = metric[5] ^ partial[5];

    assign metric_candidate = magnitude_sum(channel, combined_sign, metric[4:0]);
    assign partial_candidate = magnitude_sum(channel, combined_sign, partial[4:0]);
    assign updated = metric_smaller ? metric_candidate : partial_candidate;

endmodule
