// One decoder lane: variable-node unit, accumulator segment and window buffer.
module decoder_lane (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,             // lane clock runs
    input  logic        check_pass,
    input  logic        zero_messages,      // first variable-node pass
    input  logic        clear,
    input  logic [2:0]  phase,
    input  logic [5:0]  network_message,    // from the read network
    input  logic [5:0]  channel_llr,        // lane field of the channel capture register

    // FORWARD
    input  logic        alpha_start,
    input  logic        alpha_step,
    input  logic [5:0]  alpha_start_value,
    output logic [5:0]  alpha,
    input  logic        buffer_write,
    input  logic [4:0]  buffer_write_address,

    // BACKWARD
    input  logic [4:0]  buffer_read_address,
    input  logic        window_load,
    input  logic        window_start,
    input  logic [1:0]  window,
    input  logic        boundary_store,
    input  logic [1:0]  boundary_window,
    input  logic [5:0]  next_lane_beta,
    output logic [5:0]  first_beta,

    // RESULTS
    output logic [5:0]  edge_message,
    output logic [5:0]  apriori,
    output logic [7:0]  payload_byte
);

    // LANE CLOCK
    logic lane_clk;

    clock_gate gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
    );

    // INCOMING MESSAGE
    // The edge memory is not read in the first pass, so its messages are forced to zero
    logic [5:0] message;

    always_ff @(posedge lane_clk) begin
        if (zero_messages) begin
            message <= 6'd0;
        end else begin
            message <= network_message;
        end
    end

    // VARIABLE NODES
    logic [5:0] variable_message;
    logic [5:0] variable_apriori;

    variable_node_unit variable_nodes (
        .clk          (lane_clk),
        .phase        (phase),
        .message      (message),
        .channel_llr  (channel_llr),
        .edge_message (variable_message),
        .apriori      (variable_apriori),
        .payload_byte (payload_byte)
    );

    // ACCUMULATOR
    logic [23:0] buffer_write_entry;
    logic [23:0] buffer_read_entry;
    logic [5:0]  check_message;
    logic [5:0]  parity_apriori;

    accumulator_segment accumulator (
        .clk                (lane_clk),
        .phase              (phase),
        .clear              (clear),
        .message            (message),
        .channel_llr        (channel_llr),
        .alpha_start        (alpha_start),
        .alpha_step         (alpha_step),
        .alpha_start_value  (alpha_start_value),
        .alpha              (alpha),
        .buffer_write_entry (buffer_write_entry),
        .buffer_read_entry  (buffer_read_entry),
        .window_load        (window_load),
        .window_start       (window_start),
        .window             (window),
        .boundary_store     (boundary_store),
        .boundary_window    (boundary_window),
        .next_lane_beta     (next_lane_beta),
        .first_beta         (first_beta),
        .edge_message       (check_message),
        .parity_apriori     (parity_apriori)
    );

    window_buffer buffer (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (buffer_write),
        .write_address (buffer_write_address),
        .write_entry   (buffer_write_entry),
        .read_address  (buffer_read_address),
        .read_entry    (buffer_read_entry)
    );

    // RESULTS
    assign edge_message = check_pass ? check_message : variable_message;
    assign apriori = check_pass ? parity_apriori : variable_apriori;

endmodule
