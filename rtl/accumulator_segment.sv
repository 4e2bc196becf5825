// Forward and backward min-sum recursions of one lane's parity segment.
module accumulator_segment (
    input  logic        clk,
    input  logic [2:0]  phase,             // one-hot, message e of a check arrives in phase e
    input  logic        clear,             // burst start
    input  logic [5:0]  message,           // variable-to-check, two's complement
    input  logic [5:0]  channel_llr,       // lane field of a parity channel word, forward in phase 1, backward in phase 0

    // FORWARD
    input  logic        alpha_start,
    input  logic        alpha_step,
    input  logic [5:0]  alpha_start_value, // previous lane's end metric
    output logic [5:0]  alpha,
    output logic [23:0] buffer_write_entry,

    // BACKWARD
    input  logic [23:0] buffer_read_entry,
    input  logic        window_load,
    input  logic        window_start,
    input  logic [1:0]  window,
    input  logic        boundary_store,
    input  logic [1:0]  boundary_window,
    input  logic [5:0]  next_lane_beta,
    output logic [5:0]  first_beta,
    output logic [5:0]  edge_message,      // check-to-variable, two's complement
    output logic [5:0]  parity_apriori
);

    // Metrics and messages inside the segment are sign (bit 5) and magnitude
    function automatic logic [5:0] to_magnitude(logic [5:0] value);
        logic [4:0] magnitude;
        magnitude = value[5] ? 5'(~value[4:0] + 5'd1) : value[4:0];
        return {value[5], magnitude};
    endfunction

    function automatic logic [5:0] to_twos(logic [5:0] value);
        logic [5:0] positive;
        positive = {1'b0, value[4:0]};
        return value[5] ? 6'(~positive + 6'd1) : positive;
    endfunction

    function automatic logic [5:0] boxplus(logic [5:0] first, logic [5:0] second);
        logic [4:0] magnitude;
        magnitude = (first[4:0] < second[4:0]) ? first[4:0] : second[4:0];
        return {first[5] ^ second[5], magnitude};
    endfunction

    function automatic logic [5:0] saturate(logic [6:0] value);
        logic [5:0] result;
        if (!value[6] && value[5]) begin
            result = 6'd31;
        end else if (value[6] && (!value[5] || value[4:0] == 5'd0)) begin
            result = 6'h21;
        end else begin
            result = value[5:0];
        end
        return result;
    endfunction

    // FORWARD OPERANDS
    logic [5:0] first_message;
    logic [5:0] second_message;
    logic [5:0] third_message;
    logic [5:0] parity_llr;
    logic [5:0] forward_partial;
    logic [5:0] alpha_next;

    always_ff @(posedge clk) begin
        if (phase[0]) begin
            first_message <= to_magnitude(message);
        end
    end

    always_ff @(posedge clk) begin
        if (phase[1]) begin
            second_message <= to_magnitude(message);
            parity_llr <= to_magnitude(channel_llr);
        end
    end

    always_ff @(posedge clk) begin
        if (phase[2]) begin
            third_message <= to_magnitude(message);
        end
    end

    always_ff @(posedge clk) begin
        if (phase[0]) begin
            forward_partial <= boxplus(boxplus(first_message, second_message), third_message);
        end
    end

    assign buffer_write_entry = {alpha, third_message, second_message, first_message};

    // FORWARD RECURSION
    metric_update forward_update (
        .metric  (alpha),
        .partial (forward_partial),
        .channel (parity_llr),
        .updated (alpha_next)
    );

    always_ff @(posedge clk) begin
        if (clear) begin
            alpha <= 6'd0;
        end else if (alpha_start) begin
            alpha <= alpha_start_value;
        end else if (alpha_step) begin
            alpha <= alpha_next;
        end
    end

    // BACKWARD OPERANDS
    logic [23:0] entry;
    logic [5:0]  entry_first;
    logic [5:0]  entry_second;
    logic [5:0]  entry_third;
    logic [5:0]  entry_alpha;
    logic [5:0]  backward_llr;

    always_ff @(posedge clk) begin
        if (phase[1]) begin
            entry <= buffer_read_entry;
        end
    end

    assign entry_first = entry[5:0];
    assign entry_second = entry[11:6];
    assign entry_third = entry[17:12];
    assign entry_alpha = entry[23:18];

    // The parity LLR is read again from the channel memory rather than kept
    // in the window buffer, which saves a sixth of its flops
    always_ff @(posedge clk) begin
        if (phase[0]) begin
            backward_llr <= to_magnitude(channel_llr);
        end
    end

    logic [5:0] backward_partial;
    logic [5:0] without_first;     // bp(alpha, v1, v2)
    logic [5:0] without_second;
    logic [5:0] without_third;
    logic [5:0] all_apriori;       // bp(alpha, v0, v1, v2), two's complement

    always_ff @(posedge clk) begin
        if (phase[2]) begin
            backward_partial <= boxplus(boxplus(entry_first, entry_second), entry_third);
            without_first <= boxplus(boxplus(entry_alpha, entry_second), entry_third);
            without_second <= boxplus(boxplus(entry_alpha, entry_first), entry_third);
            without_third <= boxplus(boxplus(entry_alpha, entry_first), entry_second);
            all_apriori <= to_twos(boxplus(boxplus(entry_alpha, entry_third), boxplus(entry_first, entry_second)));
        end
    end

    // BACKWARD RECURSION
    // gamma(j) = sat6(lp(j) + beta(j)) is the loop variable, so the loop adds
    // after the compare as the forward one does, and the window's boundary beta
    // enters through a partial of full magnitude
    logic [5:0] start_beta;
    logic [5:0] gamma;
    logic [5:0] beta;              // beta(j), two's complement
    logic [5:0] loop_metric;
    logic [5:0] loop_partial;
    logic [5:0] gamma_next;
    logic [5:0] boundary [3];

    always_ff @(posedge clk) begin
        if (window_load) begin
            if (window == 2'd3) begin
                start_beta <= next_lane_beta;
            end else begin
                start_beta <= boundary[window];
            end
        end
    end

    assign loop_metric = window_start ? start_beta : gamma;
    assign loop_partial = window_start ? 6'd31 : backward_partial;

    metric_update backward_update (
        .metric  (loop_metric),
        .partial (loop_partial),
        .channel (backward_llr),
        .updated (gamma_next)
    );

    always_ff @(posedge clk) begin
        if (phase[2]) begin
            gamma <= gamma_next;
            beta <= to_twos(boxplus(loop_metric, loop_partial));
        end
    end

    // WINDOW BOUNDARIES
    logic [5:0] window_end_beta;

    assign window_end_beta = boxplus(gamma, backward_partial);

    always_ff @(posedge clk) begin
        if (clear) begin
            boundary[0] <= 6'd0;
            boundary[1] <= 6'd0;
            boundary[2] <= 6'd0;
        end else if (boundary_store && boundary_window != 2'd0) begin
            boundary[boundary_window - 2'd1] <= window_end_beta;
        end
    end

    always_ff @(posedge clk) begin
        if (boundary_store && boundary_window == 2'd0) begin
            first_beta <= window_end_beta;
        end
    end

    // CHECK MESSAGES
    // Edges leave in reverse order, 2, 1 and 0 in phases 0, 1 and 2
    logic [5:0] excluded;

    always_comb begin
        if (phase[0]) begin
            excluded = without_third;
        end else if (phase[1]) begin
            excluded = without_second;
        end else begin
            excluded = without_first;
        end
    end

    always_ff @(posedge clk) begin
        edge_message <= to_twos(boxplus(excluded, gamma));
    end

    always_ff @(posedge clk) begin
        if (phase[0]) begin
            parity_apriori <= saturate(7'({all_apriori[5], all_apriori} + {beta[5], beta}));
        end
    end

endmodule
