// Forward and backward streams of pi(t) = 47 t + 96 t^2 mod 3072 as row and rotation.
module interleaver_address (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       restart,            // forward stream back to pi(0)
    input  logic       advance,            // forward stream to pi(t+1)
    input  logic       capture,            // keep pi(t+1) and d(t) for a backward start
    input  logic       load_backward,
    input  logic       retreat,            // backward stream to pi(t-1)
    output logic [8:0] forward_row,
    output logic [2:0] forward_rotation,
    output logic [8:0] backward_row,
    output logic [2:0] backward_rotation
);

    // Values are 384 rotation + row, and every sum wraps the row at 384 with a
    // carry into the rotation, so no stream divides
    localparam logic [8:0] START_STEP = 9'd143;

    // FORWARD STREAM, pi(t) AND d(t)
    logic [8:0] forward_step_row;
    logic [2:0] forward_step_rotation;
    logic [9:0] row_sum;
    logic       row_wrap;
    logic [8:0] next_forward_row;
    logic [2:0] next_forward_rotation;
    logic       step_wrap;

    assign row_sum = {1'b0, forward_row} + {1'b0, forward_step_row};
    assign row_wrap = row_sum[9] | (row_sum[8] & row_sum[7]);
    assign next_forward_row = row_wrap ? 9'(row_sum - 10'd384) : row_sum[8:0];
    assign next_forward_rotation = forward_rotation + forward_step_rotation + 3'(row_wrap);
    assign step_wrap = forward_step_row >= 9'd192;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_row <= 9'd0;
            forward_rotation <= 3'd0;
            forward_step_row <= START_STEP;
            forward_step_rotation <= 3'd0;
        end else if (restart) begin
            forward_row <= 9'd0;
            forward_rotation <= 3'd0;
            forward_step_row <= START_STEP;
            forward_step_rotation <= 3'd0;
        end else if (advance) begin
            forward_row <= next_forward_row;
            forward_rotation <= next_forward_rotation;
            forward_step_row <= step_wrap ? forward_step_row - 9'd192 : forward_step_row + 9'd192;
            forward_step_rotation <= forward_step_rotation + 3'(step_wrap);
        end
    end

    // WINDOW END
    logic [8:0] saved_row;
    logic [2:0] saved_rotation;
    logic [8:0] saved_step_row;
    logic [2:0] saved_step_rotation;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saved_row <= 9'd0;
            saved_rotation <= 3'd0;
            saved_step_row <= 9'd0;
            saved_step_rotation <= 3'd0;
        end else if (capture) begin
            saved_row <= next_forward_row;
            saved_rotation <= next_forward_rotation;
            saved_step_row <= forward_step_row;
            saved_step_rotation <= forward_step_rotation;
        end
    end

    // BACKWARD STREAM, pi(t) AND d(t-1)
    // Holding the earlier step lets pi(t-1) = pi(t) - d(t-1) and
    // d(t-2) = d(t-1) - 192 form side by side
    logic [8:0]  backward_step_row;
    logic [2:0]  backward_step_rotation;
    logic [9:0]  row_difference;
    logic        row_borrow;
    logic        step_borrow;

    assign row_difference = {1'b0, backward_row} - {1'b0, backward_step_row};
    assign row_borrow = row_difference[9];
    assign step_borrow = backward_step_row < 9'd192;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            backward_row <= 9'd0;
            backward_rotation <= 3'd0;
            backward_step_row <= 9'd0;
            backward_step_rotation <= 3'd0;
        end else if (load_backward) begin
            backward_row <= saved_row;
            backward_rotation <= saved_rotation;
            backward_step_row <= saved_step_row;
            backward_step_rotation <= saved_step_rotation;
        end else if (retreat) begin
            backward_row <= row_borrow ? 9'(row_difference + 10'd384) : row_difference[8:0];
            backward_rotation <= backward_rotation - backward_step_rotation - 3'(row_borrow);
            backward_step_row <= step_borrow ? backward_step_row + 9'd192 : backward_step_row - 9'd192;
            backward_step_rotation <= backward_step_rotation - 3'(step_borrow);
        end
    end

endmodule
