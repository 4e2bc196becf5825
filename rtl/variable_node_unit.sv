// Variable-node sums, messages and decisions of one lane.
module variable_node_unit (
    input  logic       clk,
    input  logic [2:0] phase,          // one-hot, message e of a bit arrives in phase e
    input  logic [5:0] message,        // check-to-variable, two's complement
    input  logic [5:0] channel_llr,    // lane field of the channel word, valid in phase 2
    output logic [5:0] edge_message,   // variable-to-check
    output logic [5:0] apriori,
    output logic [7:0] payload_byte
);

    function automatic logic [5:0] saturate(logic [8:0] value);
        logic [5:0] result;
        if (!value[8] && value > 9'd31) begin
            result = 6'd31;
        end else if (value[8] && value < 9'h1E1) begin
            result = 6'h21;
        end else begin
            result = value[5:0];
        end
        return result;
    endfunction

    logic [5:0] channel;
    logic [6:0] with_first;       // l + m0
    logic [6:0] with_second;      // l + m1
    logic [6:0] message_sum;      // m0 + m1
    logic [7:0] partial;          // l + m0 + m1
    logic [5:0] held;             // message of edge 1, sent last

    // SIGN-EXTENDED SUMS
    logic [8:0] message_wide;
    logic [8:0] channel_wide;
    logic [8:0] first_total;
    logic [8:0] second_total;
    logic [8:0] sum_total;
    logic       total_negative;       // l + m0 + m1 + m2 < 0

    assign message_wide = {{3{message[5]}}, message};
    assign channel_wide = {{3{channel[5]}}, channel};
    assign first_total = {{2{with_first[6]}}, with_first} + message_wide;
    assign second_total = {{2{with_second[6]}}, with_second} + message_wide;
    assign sum_total = {{2{message_sum[6]}}, message_sum} + message_wide;
    assign total_negative = {partial[7], partial} + message_wide > 9'd255;

    // PHASE 0: FIRST MESSAGE
    always_ff @(posedge clk) begin
        if (phase[0]) begin
            with_first <= 7'(channel_wide + message_wide);
        end
    end

    always_ff @(posedge clk) begin
        if (phase[0]) begin
            message_sum <= 7'(message_wide);
        end else if (phase[1]) begin
            message_sum <= 7'(sum_total);
        end
    end

    // PHASE 1: SECOND MESSAGE
    always_ff @(posedge clk) begin
        if (phase[1]) begin
            with_second <= 7'(channel_wide + message_wide);
            partial <= first_total[7:0];
        end
    end

    // PHASE 2: THIRD MESSAGE
    always_ff @(posedge clk) begin
        if (phase[2]) begin
            held <= saturate(first_total);
            apriori <= saturate(sum_total);
            payload_byte <= {total_negative, payload_byte[7:1]};
            channel <= channel_llr;
        end
    end

    // Edges leave in the order 2, 0, 1 because edge 2 needs no third message
    always_ff @(posedge clk) begin
        if (phase[1]) begin
            edge_message <= saturate(first_total);
        end else if (phase[2]) begin
            edge_message <= saturate(second_total);
        end else begin
            edge_message <= held;
        end
    end

endmodule
