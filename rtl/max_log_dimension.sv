// Max-log extrinsic LLRs of the sign and amplitude bits of one 16QAM dimension.
module max_log_dimension (
    input  logic        clk,
    input  logic [19:0] scaled,              // t, Q5.14
    input  logic [19:0] negative_level,      // -u, Q5.14
    input  logic [5:0]  apriori_sign,
    input  logic [5:0]  apriori_amplitude,
    input  logic        erased,              // two cycles after scaled
    output logic [5:0]  sign_llr,
    output logic [5:0]  amplitude_llr
);

    function automatic logic [23:0] positive_part(logic [23:0] value);
        return value[23] ? 24'd0 : value;
    endfunction

    function automatic logic [5:0] saturate_llr(logic [11:0] value);
        logic above;
        logic below;
        above = ~value[11] & (|value[10:5]);
        below = value[11] & (~&value[10:5] | ~|value[4:0]);
        return above ? 6'd31 : below ? 6'h21 : value[5:0];
    endfunction

    // OPERANDS IN 24 BITS
    logic [23:0] twice_scaled;
    logic [23:0] four_scaled;
    logic [23:0] level_term;   // -8u
    logic [23:0] sign_term;
    logic [23:0] amplitude_term;

    assign twice_scaled = {{3{scaled[19]}}, scaled, 1'b0};
    assign four_scaled = {{2{scaled[19]}}, scaled, 2'b00};
    assign level_term = {negative_level[19], negative_level, 3'b000};
    assign sign_term = {{5{apriori_sign[5]}}, apriori_sign, 13'd0};
    assign amplitude_term = {{5{apriori_amplitude[5]}}, apriori_amplitude, 13'd0};

    // METRIC DIFFERENCES
    // Each maximum max(x, y) is taken as y + max(x - y, 0), so a maximum
    // costs one sum here and an AND in the next stage, and no compare.
    logic [23:0] sign_upper_next;        // M(+3) + A_a - M(+1)
    logic [23:0] sign_lower_next;        // M(-3) + A_a - M(-1)
    logic [23:0] amplitude_upper_next;   // M(+3) + A_s - M(-3)
    logic [23:0] amplitude_lower_next;   // M(+1) + A_s - M(-1)

    four_operand_adder #(.WIDTH(24)) sign_upper_adder (
        .addend_0 (twice_scaled),
        .addend_1 (amplitude_term),
        .addend_2 (level_term),
        .addend_3 (24'd0),
        .carry_in (2'b00),
        .sum      (sign_upper_next)
    );

    four_operand_adder #(.WIDTH(24)) sign_lower_adder (
        .addend_0 (~twice_scaled),
        .addend_1 (amplitude_term),
        .addend_2 (level_term),
        .addend_3 (24'd0),
        .carry_in (2'b01),
        .sum      (sign_lower_next)
    );

    four_operand_adder #(.WIDTH(24)) amplitude_upper_adder (
        .addend_0 (four_scaled),
        .addend_1 (twice_scaled),
        .addend_2 (sign_term),
        .addend_3 (24'd0),
        .carry_in (2'b00),
        .sum      (amplitude_upper_next)
    );

    prefix_adder #(.WIDTH(24)) amplitude_lower_adder (
        .addend_0 (twice_scaled),
        .addend_1 (sign_term),
        .carry_in (1'b0),
        .sum      (amplitude_lower_next)
    );

    logic [23:0] sign_upper;
    logic [23:0] sign_lower;
    logic [23:0] amplitude_upper;
    logic [23:0] amplitude_lower;
    logic [19:0] scaled_held;

    always_ff @(posedge clk) begin
        sign_upper <= sign_upper_next;
        sign_lower <= sign_lower_next;
        amplitude_upper <= amplitude_upper_next;
        amplitude_lower <= amplitude_lower_next;
        scaled_held <= scaled;
    end

    // EXTRINSIC SUMS
    // Only bits 23:12 go on, since the rounding adds 2^12 before the shift
    logic [23:0]  held_twice;
    logic [23:12] sign_sum;
    logic [23:12] amplitude_sum;

    assign held_twice = {{3{scaled_held[19]}}, scaled_held, 1'b0};

    four_operand_adder #(.WIDTH(24), .DROPPED(12)) sign_sum_adder (
        .addend_0 (held_twice),
        .addend_1 (positive_part(sign_upper)),
        .addend_2 (~positive_part(sign_lower)),
        .addend_3 (24'd0),
        .carry_in (2'b01),
        .sum      (sign_sum)
    );

    four_operand_adder #(.WIDTH(24), .DROPPED(12)) amplitude_sum_adder (
        .addend_0 (positive_part(amplitude_upper)),
        .addend_1 (~positive_part(amplitude_lower)),
        .addend_2 (~held_twice),
        .addend_3 (level_term),
        .carry_in (2'b11),
        .sum      (amplitude_sum)
    );

    logic [11:0] sign_metric;
    logic [11:0] amplitude_metric;

    always_ff @(posedge clk) begin
        sign_metric <= sign_sum;
        amplitude_metric <= amplitude_sum;
    end

    // ROUNDING AND SATURATION
    logic [11:0] sign_rounded;
    logic [11:0] amplitude_rounded;

    assign sign_rounded = 12'(({sign_metric[11], sign_metric} + 13'd1) >> 1);
    assign amplitude_rounded = 12'(({amplitude_metric[11], amplitude_metric} + 13'd1) >> 1);

    always_ff @(posedge clk) begin
        sign_llr <= erased ? 6'd0 : saturate_llr(sign_rounded);
        amplitude_llr <= erased ? 6'd0 : saturate_llr(amplitude_rounded);
    end

endmodule
