// Pass sequencer for the demap, variable-node, check and decision passes.
module pass_sequencer (
    input  logic        clk,
    input  logic        rst_n,

    // CONFIGURATION
    input  logic [2:0]  config_iterations,
    input  logic        config_hold,
    input  logic        config_committed,

    // INPUT UNIT
    input  logic        burst_waiting,
    input  logic        waiting_buffer,
    input  logic [9:0]  waiting_length,
    input  logic [17:0] waiting_scale,
    output logic        burst_take,
    output logic        buffer_release,
    output logic        release_buffer,

    // DEMAPPER
    output logic        d_start,
    output logic        d_first_iteration,
    output logic        d_buffer,
    output logic [9:0]  d_length,
    output logic [17:0] d_scale,
    output logic        d_parity_permit,
    input  logic        d_info_done,
    input  logic        d_done,
    input  logic        d_symbols_done,

    // DECODER CORE
    output logic        v_start,
    output logic        v_first_iteration,
    output logic        c_start,
    output logic        decision_start,
    input  logic        v_done,
    input  logic        c_read_done,
    input  logic        c_done,
    input  logic        decision_channel_done,
    input  logic        decision_done,

    // OUTPUT UNIT
    output logic        output_start,
    input  logic        output_reading,
    input  logic        output_last_beat,

    // STATUS
    output logic        status_decoding,
    output logic [15:0] status_bursts,
    output logic [15:0] status_cycles
);

    logic [2:0] iterations;       // of the burst in decoding
    logic [2:0] d_count;          // passes started in this burst
    logic [2:0] v_count;
    logic [2:0] c_count;
    logic       channel_free;     // previous decision pass has read the channel memory
    logic       d_busy;
    logic       d_finished;
    logic       info_ready;
    logic       v_finished;
    logic       c_busy;
    logic       decision_busy;
    logic       output_waiting;   // decision done, output not yet reading

    // START CONDITIONS
    logic start_burst;
    logic next_demap;
    logic output_clear;
    logic start_variable;
    logic start_check;
    logic last_check;
    logic start_decision;

    assign start_burst = burst_waiting & config_committed & ~config_hold & channel_free & ~d_busy;
    assign next_demap = c_read_done & (c_count != iterations);
    assign output_clear = ~decision_busy & ~output_waiting & ~output_reading;
    assign start_variable = info_ready & ((v_count == 3'd0) ? output_clear : ~c_busy);
    assign start_check = v_finished & d_finished;
    assign last_check = (c_count == iterations);
    assign start_decision = c_done & last_check;

    // PASS STARTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_take <= 1'b0;
            d_start <= 1'b0;
            v_start <= 1'b0;
            c_start <= 1'b0;
            decision_start <= 1'b0;
            output_start <= 1'b0;
            buffer_release <= 1'b0;
        end else begin
            burst_take <= start_burst;
            d_start <= start_burst | next_demap;
            v_start <= start_variable;
            c_start <= start_check;
            decision_start <= start_decision;
            output_start <= decision_done;
            buffer_release <= d_symbols_done & (d_count == iterations);
        end
    end

    // BURST PARAMETERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iterations <= 3'd6;
            d_buffer <= 1'b0;
            d_length <= '0;
            d_scale <= '0;
        end else if (start_burst) begin
            iterations <= config_iterations;
            d_buffer <= waiting_buffer;
            d_length <= waiting_length;
            d_scale <= waiting_scale;
        end
    end

    assign release_buffer = d_buffer;

    // ITERATION COUNTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_count <= '0;
            v_count <= '0;
            c_count <= '0;
            d_first_iteration <= 1'b0;
            v_first_iteration <= 1'b0;
        end else begin
            if (start_burst) begin
                d_count <= 3'd1;
                d_first_iteration <= 1'b1;
            end else if (next_demap) begin
                d_count <= d_count + 3'd1;
                d_first_iteration <= 1'b0;
            end

            if (start_burst) begin
                v_count <= '0;
            end else if (start_variable) begin
                v_count <= v_count + 3'd1;
            end

            if (start_variable) begin
                v_first_iteration <= (v_count == 3'd0);
            end

            if (start_burst) begin
                c_count <= '0;
            end else if (start_check) begin
                c_count <= c_count + 3'd1;
            end
        end
    end

    // PASS STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_free <= 1'b1;
            d_busy <= 1'b0;
            d_finished <= 1'b0;
            info_ready <= 1'b0;
            v_finished <= 1'b0;
            c_busy <= 1'b0;
            d_parity_permit <= 1'b1;
            decision_busy <= 1'b0;
            output_waiting <= 1'b0;
        end else begin
            if (start_burst) begin
                channel_free <= 1'b0;
            end else if (decision_channel_done) begin
                channel_free <= 1'b1;
            end

            if (start_burst | next_demap) begin
                d_busy <= 1'b1;
            end else if (d_done) begin
                d_busy <= 1'b0;
            end

            if (d_done) begin
                d_finished <= 1'b1;
            end else if (start_check) begin
                d_finished <= 1'b0;
            end

            if (d_info_done) begin
                info_ready <= 1'b1;
            end else if (start_variable) begin
                info_ready <= 1'b0;
            end

            if (v_done) begin
                v_finished <= 1'b1;
            end else if (start_check) begin
                v_finished <= 1'b0;
            end

            if (start_check) begin
                c_busy <= 1'b1;
            end else if (c_done) begin
                c_busy <= 1'b0;
            end

            // C(n) may finish in the cycle that starts D(n+1). The finish
            // takes priority, so the parity half is never held back.
            if (c_done) begin
                d_parity_permit <= 1'b1;
            end else if (next_demap) begin
                d_parity_permit <= 1'b0;
            end

            if (start_decision) begin
                decision_busy <= 1'b1;
            end else if (decision_done) begin
                decision_busy <= 1'b0;
            end

            if (decision_done) begin
                output_waiting <= 1'b1;
            end else if (output_reading) begin
                output_waiting <= 1'b0;
            end
        end
    end

    // BURSTS IN FLIGHT
    // Up to three bursts count at once: one draining the output, one in
    // its decision pass and one in D(0), because the output can stall
    logic [1:0]  in_flight;
    logic [15:0] burst_cycles [3];
    logic        pop;
    logic [1:0]  push_slot;

    assign pop = output_last_beat & (in_flight != 2'd0);
    assign push_slot = in_flight - {1'b0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= '0;
            status_bursts <= '0;
            status_cycles <= '0;
        end else begin
            in_flight <= in_flight + {1'b0, start_burst} - {1'b0, pop};
            if (pop) begin
                status_bursts <= status_bursts + 16'd1;
                status_cycles <= burst_cycles[0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int slot = 0; slot < 3; slot++) begin
                burst_cycles[slot] <= '0;
            end
        end else begin
            for (int slot = 0; slot < 3; slot++) begin
                if (start_burst & (push_slot == slot[1:0])) begin
                    burst_cycles[slot] <= '0;
                end else if (pop & (slot < 2)) begin
                    burst_cycles[slot] <= saturated_increment(burst_cycles[(slot + 1) % 3]);
                end else begin
                    burst_cycles[slot] <= saturated_increment(burst_cycles[slot]);
                end
            end
        end
    end

    assign status_decoding = (in_flight != 2'd0);

    function automatic logic [15:0] saturated_increment(input logic [15:0] count);
        return (count == 16'hFFFF) ? count : count + 16'd1;
    endfunction

endmodule
