// Eight decoder lanes with their networks, address streams and pass control.
module decoder_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // PASS CONTROL
    input  logic        burst_start,
    input  logic        v_start,
    input  logic        first_iteration,
    input  logic        c_start,
    input  logic        decision_start,
    output logic        v_done,
    output logic        c_read_done,
    output logic        c_done,
    output logic        decision_channel_done,
    output logic        decision_done,

    // CHANNEL MEMORY
    output logic        chn_read_enable,
    output logic [7:0]  chn_read_address,
    input  logic [31:0] chn_read_data_0,
    input  logic [31:0] chn_read_data_1,

    // A-PRIORI MEMORY
    output logic        apr_write_enable,
    output logic [7:0]  apr_write_address,
    output logic [31:0] apr_write_data_0,
    output logic [31:0] apr_write_data_1,

    // EDGE MEMORY
    output logic        edge_write_enable,
    output logic [8:0]  edge_write_row,
    output logic [31:0] edge_write_data_0,
    output logic [31:0] edge_write_data_1,
    output logic        edge_read_enable,
    output logic [8:0]  edge_read_row,
    input  logic [31:0] edge_read_data_0,
    input  logic [31:0] edge_read_data_1
);

    // Cycle 0 of a pass is its first read. V and the decision pass read row t
    // in cycle t, C reads row pi(t) mod 384, and all results follow at fixed
    // offsets from the read
    localparam logic [8:0] LAST_READ = 9'd383;
    localparam logic [8:0] FIRST_RESULT = 9'd6;
    localparam logic [8:0] LAST_RESULT = 9'd387;
    localparam logic [8:0] LAST_VARIABLE_WRITE = 9'd389;
    localparam logic [8:0] LAST_CHANNEL_READ = 9'd381;
    localparam logic [8:0] LAST_DECISION_WRITE = 9'd388;
    localparam logic [8:0] ALPHA_START = 9'd4;
    localparam logic [8:0] FIRST_ALPHA_STEP = 9'd7;
    localparam logic [8:0] LAST_ALPHA_STEP = 9'd388;
    localparam logic [8:0] FIRST_BACKWARD_CHANNEL = 9'd97;
    localparam logic [8:0] LAST_BACKWARD_CHANNEL = 9'd478;
    localparam logic [8:0] FIRST_BACKWARD_READ = 9'd100;
    localparam logic [8:0] LAST_BACKWARD_READ = 9'd481;
    localparam logic [8:0] FIRST_PARITY_WRITE = 9'd103;
    localparam logic [8:0] LAST_PARITY_WRITE = 9'd484;
    localparam logic [8:0] FIRST_CHECK_WRITE = 9'd104;
    localparam logic [8:0] LAST_CHECK_WRITE = 9'd487;

    // PASS STATE
    logic       variable_pass;
    logic       check_pass;
    logic       decision_pass;
    logic       zero_messages;
    logic [8:0] cycle;
    logic [2:0] phase;            // one-hot, cycle mod 3
    logic       clear_metrics;

    logic       starting;
    logic       running;
    logic       next_variable;
    logic       next_check;
    logic       next_decision;
    logic       next_zero;
    logic       next_running;
    logic [8:0] next_cycle;
    logic [2:0] next_phase;

    assign starting = v_start | c_start | decision_start;
    assign running = variable_pass | check_pass | decision_pass;
    assign next_variable = v_start | (variable_pass & (cycle != LAST_VARIABLE_WRITE));
    assign next_check = c_start | (check_pass & (cycle != LAST_CHECK_WRITE));
    assign next_decision = decision_start | (decision_pass & (cycle != LAST_DECISION_WRITE));
    assign next_zero = v_start ? first_iteration : (zero_messages & ~starting);
    assign next_running = next_variable | next_check | next_decision;
    assign next_cycle = starting ? 9'd0 : cycle + 9'd1;
    assign next_phase = starting ? 3'b001 : {phase[1:0], phase[2]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            variable_pass <= 1'b0;
            check_pass <= 1'b0;
            decision_pass <= 1'b0;
            zero_messages <= 1'b0;
            cycle <= 9'd0;
            phase <= 3'b000;
            clear_metrics <= 1'b0;
        end else begin
            variable_pass <= next_variable;
            check_pass <= next_check;
            decision_pass <= next_decision;
            zero_messages <= next_zero;
            if (starting || running) begin
                cycle <= next_cycle;
                phase <= next_phase;
            end
            clear_metrics <= burst_start;
        end
    end

    // WINDOWS OF THE NEXT CYCLE
    logic next_read;
    logic next_result;
    logic next_variable_write;
    logic next_alpha_step;
    logic next_forward_channel;
    logic next_backward_channel;
    logic next_backward_read;
    logic next_parity_write;
    logic next_check_write;

    assign next_read = next_running & (next_cycle <= LAST_READ);
    assign next_result = (next_cycle >= FIRST_RESULT) & (next_cycle <= LAST_RESULT) & next_phase[0];
    assign next_variable_write = next_variable & (next_cycle >= FIRST_RESULT) & (next_cycle <= LAST_VARIABLE_WRITE);
    assign next_alpha_step = next_check & (next_cycle >= FIRST_ALPHA_STEP) & (next_cycle <= LAST_ALPHA_STEP) & next_phase[1];
    assign next_forward_channel = next_read & (next_check ? next_phase[2] : next_phase[0]);
    assign next_backward_channel = next_check & (next_cycle >= FIRST_BACKWARD_CHANNEL) & (next_cycle <= LAST_BACKWARD_CHANNEL) & next_phase[1];
    assign next_backward_read = next_check & (next_cycle >= FIRST_BACKWARD_READ) & (next_cycle <= LAST_BACKWARD_READ) & next_phase[1];
    assign next_parity_write = next_check & (next_cycle >= FIRST_PARITY_WRITE) & (next_cycle <= LAST_PARITY_WRITE) & next_phase[1];
    assign next_check_write = next_check & (next_cycle >= FIRST_CHECK_WRITE) & (next_cycle <= LAST_CHECK_WRITE);

    // DONE PULSES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v_done <= 1'b0;
            c_read_done <= 1'b0;
            c_done <= 1'b0;
            decision_channel_done <= 1'b0;
            decision_done <= 1'b0;
        end else begin
            v_done <= next_variable & (next_cycle == LAST_VARIABLE_WRITE);
            c_read_done <= next_check & (next_cycle == LAST_READ);
            c_done <= next_check & (next_cycle == LAST_CHECK_WRITE);
            decision_channel_done <= next_decision & (next_cycle == LAST_CHANNEL_READ);
            decision_done <= next_decision & (next_cycle == LAST_DECISION_WRITE);
        end
    end

    // ADDRESS STREAMS
    logic       stream_restart;
    logic       stream_advance;
    logic       stream_capture;
    logic       window_start;
    logic [8:0] forward_row;
    logic [2:0] forward_rotation;
    logic [8:0] backward_row;
    logic [2:0] backward_rotation;

    // The forward stream runs one cycle ahead of the read row, so pi at a
    // window's last read (cycle 96w + 95) is captured in cycle 96w + 93
    assign stream_restart = check_pass & (cycle == LAST_READ);
    assign stream_advance = c_start | (check_pass & (cycle < LAST_READ));
    assign stream_capture = check_pass & ((cycle == 9'd93) | (cycle == 9'd189) | (cycle == 9'd285) | (cycle == 9'd381));

    interleaver_address streams (
        .clk               (clk),
        .rst_n             (rst_n),
        .restart           (stream_restart),
        .advance           (stream_advance),
        .capture           (stream_capture),
        .load_backward     (window_start),
        .retreat           (check_pass),
        .forward_row       (forward_row),
        .forward_rotation  (forward_rotation),
        .backward_row      (backward_row),
        .backward_rotation (backward_rotation)
    );

    // EDGE AND CHANNEL READS
    logic [2:0] read_rotation;
    logic [2:0] network_rotation;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_read_enable <= 1'b0;
            edge_read_row <= 9'd0;
            read_rotation <= 3'd0;
            network_rotation <= 3'd0;
        end else begin
            edge_read_enable <= next_read & ~(next_variable & next_zero);
            if (next_check) begin
                edge_read_row <= forward_row;
            end else begin
                edge_read_row <= next_cycle;
            end
            read_rotation <= forward_rotation;
            network_rotation <= read_rotation;
        end
    end

    // C reads each parity word twice, in phase 2 for its forward run and in
    // phase 1 for its backward run, whose order is that of the a-priori writes
    logic       forward_channel_read;
    logic       backward_channel_read;
    logic [6:0] forward_channel_step;
    logic [6:0] backward_channel_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chn_read_enable <= 1'b0;
            chn_read_address <= 8'd0;
            forward_channel_read <= 1'b0;
            backward_channel_read <= 1'b0;
            forward_channel_step <= 7'd0;
            backward_channel_step <= 7'd0;
        end else begin
            forward_channel_read <= next_forward_channel;
            backward_channel_read <= next_backward_channel;
            chn_read_enable <= next_forward_channel | next_backward_channel;
            if (next_backward_channel) begin
                chn_read_address <= {1'b1, backward_channel_step[6:5], ~backward_channel_step[4:0]};
            end else if (starting) begin
                chn_read_address <= {c_start, 7'd0};
            end else begin
                chn_read_address <= {check_pass, forward_channel_step};
            end
            if (starting) begin
                forward_channel_step <= 7'd0;
            end else if (forward_channel_read) begin
                forward_channel_step <= forward_channel_step + 7'd1;
            end
            if (starting) begin
                backward_channel_step <= 7'd0;
            end else if (backward_channel_read) begin
                backward_channel_step <= backward_channel_step + 7'd1;
            end
        end
    end

    // LANE CONTROL
    logic       alpha_start;
    logic       alpha_step;
    logic       buffer_write;
    logic [6:0] forward_check;
    logic [4:0] buffer_write_address;
    logic       backward_read;
    logic [6:0] backward_check;
    logic [4:0] buffer_read_address;
    logic       window_load;
    logic       window_last;
    logic [3:0] window_end_delay;
    logic [1:0] boundary_window;
    logic       boundary_store;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alpha_start <= 1'b0;
            alpha_step <= 1'b0;
            buffer_write <= 1'b0;
            forward_check <= 7'd0;
            backward_read <= 1'b0;
            backward_check <= 7'd0;
            window_start <= 1'b0;
            window_end_delay <= 4'd0;
            boundary_window <= 2'd0;
        end else begin
            alpha_start <= next_check & (next_cycle == ALPHA_START);
            alpha_step <= next_alpha_step;
            buffer_write <= next_check & next_result;
            if (starting) begin
                forward_check <= 7'd0;
            end else if (buffer_write) begin
                forward_check <= forward_check + 7'd1;
            end
            backward_read <= next_backward_read;
            if (starting) begin
                backward_check <= 7'd0;
            end else if (backward_read) begin
                backward_check <= backward_check + 7'd1;
            end
            window_start <= window_load;
            window_end_delay <= {window_end_delay[2:0], window_last};
            if (window_last) begin
                boundary_window <= backward_check[6:5];
            end
        end
    end

    // Consecutive windows fill the buffer in opposite orders, and the backward
    // run reads each window in the order opposite to its own filling
    assign buffer_write_address = forward_check[4:0] ^ {5{forward_check[5]}};
    assign buffer_read_address = backward_check[4:0] ^ {5{~backward_check[5]}};
    assign window_load = backward_read & (backward_check[4:0] == 5'd0);
    assign window_last = backward_read & (backward_check[4:0] == 5'd31);
    assign boundary_store = window_end_delay[3];

    // READ NETWORK
    logic [7:0][5:0] stored_words;
    logic [7:0][5:0] check_words;

    for (genvar lane = 0; lane < 4; lane++) begin : read_field
        assign stored_words[lane] = edge_read_data_0[6*lane +: 6];
        assign stored_words[lane + 4] = edge_read_data_1[6*lane +: 6];
    end

    lane_network read_network (
        .clk       (clk),
        .permute   (check_pass),
        .rotation  (network_rotation),
        .words_in  (stored_words),
        .words_out (check_words)
    );

    // LANES
    logic [7:0][5:0] alpha;
    logic [7:0][5:0] first_beta;
    logic [7:0][5:0] lane_messages;
    logic [7:0][5:0] lane_apriori;
    logic [7:0][7:0] payload_bytes;
    logic            lane_enable;

    assign lane_enable = running | clear_metrics;

    for (genvar lane = 0; lane < 8; lane++) begin : lanes

        logic [5:0] channel_llr;
        logic [5:0] alpha_start_value;
        logic [5:0] next_lane_beta;

        if (lane < 4) begin : low_group
            assign channel_llr = chn_read_data_0[6*lane +: 6];
        end else begin : high_group
            assign channel_llr = chn_read_data_1[6*(lane - 4) +: 6];
        end

        // Lane 0 starts from +31 for p(-1) = 0, and lane 7 ends on a zero metric
        if (lane == 0) begin : chain_start
            assign alpha_start_value = 6'd31;
        end else begin : chain_link
            assign alpha_start_value = alpha[lane - 1];
        end

        if (lane == 7) begin : chain_end
            assign next_lane_beta = 6'd0;
        end else begin : chain_next
            assign next_lane_beta = first_beta[lane + 1];
        end

        decoder_lane lane_unit (
            .clk                  (clk),
            .scan_en              (scan_en),
            .enable               (lane_enable),
            .check_pass           (check_pass),
            .zero_messages        (zero_messages),
            .clear                (clear_metrics),
            .phase                (phase),
            .network_message      (check_words[lane]),
            .channel_llr          (channel_llr),
            .alpha_start          (alpha_start),
            .alpha_step           (alpha_step),
            .alpha_start_value    (alpha_start_value),
            .alpha                (alpha[lane]),
            .buffer_write         (buffer_write),
            .buffer_write_address (buffer_write_address),
            .buffer_read_address  (buffer_read_address),
            .window_load          (window_load),
            .window_start         (window_start),
            .window               (backward_check[6:5]),
            .boundary_store       (boundary_store),
            .boundary_window      (boundary_window),
            .next_lane_beta       (next_lane_beta),
            .first_beta           (first_beta[lane]),
            .edge_message         (lane_messages[lane]),
            .apriori              (lane_apriori[lane]),
            .payload_byte         (payload_bytes[lane])
        );

    end

    // Bits 31:24 of every word and the chain ends carry nothing
    logic [43:0] unused_bits;

    assign unused_bits = {chn_read_data_0[31:24], chn_read_data_1[31:24], edge_read_data_0[31:24], edge_read_data_1[31:24], alpha[7], first_beta[0]};

    // A-PRIORI WRITES
    // C writes the checks of each window in reverse, so its address counts the
    // check down within a window and the window up
    logic decision_bit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apr_write_enable <= 1'b0;
            apr_write_address <= 8'd0;
            decision_bit <= 1'b0;
        end else begin
            apr_write_enable <= (next_variable & next_result) | next_parity_write;
            decision_bit <= next_decision & next_result;
            if (starting) begin
                apr_write_address <= c_start ? 8'd159 : 8'd0;
            end else if (apr_write_enable && check_pass) begin
                apr_write_address <= {1'b1, apr_write_address[6:5] + 2'(apr_write_address[4:0] == 5'd0), apr_write_address[4:0] - 5'd1};
            end else if (apr_write_enable || decision_bit) begin
                apr_write_address <= apr_write_address + 8'd1;
            end
        end
    end

    assign apr_write_data_0 = {8'd0, lane_apriori[3], lane_apriori[2], lane_apriori[1], lane_apriori[0]};
    assign apr_write_data_1 = {8'd0, lane_apriori[7], lane_apriori[6], lane_apriori[5], lane_apriori[4]};

    // EDGE WRITES
    logic [7:0][5:0] storage_words;
    logic [8:0]      write_row_delayed;
    logic            byte_ready;

    lane_network write_network (
        .clk       (clk),
        .permute   (check_pass),
        .rotation  (backward_rotation),
        .words_in  (lane_messages),
        .words_out (storage_words)
    );

    // A payload byte is complete after every eighth decision
    assign byte_ready = decision_bit & (apr_write_address[2:0] == 3'd7);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_write_enable <= 1'b0;
            edge_write_row <= 9'd0;
            write_row_delayed <= 9'd0;
        end else begin
            edge_write_enable <= next_variable_write | next_check_write | byte_ready;
            write_row_delayed <= backward_row;
            if (next_check) begin
                edge_write_row <= write_row_delayed;
            end else if (next_variable) begin
                edge_write_row <= next_cycle - (next_phase[0] ? 9'd4 : 9'd7);
            end else begin
                edge_write_row <= {5'd0, apr_write_address[6:3]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (decision_pass) begin
            edge_write_data_0 <= {payload_bytes[3], payload_bytes[2], payload_bytes[1], payload_bytes[0]};
            edge_write_data_1 <= {payload_bytes[7], payload_bytes[6], payload_bytes[5], payload_bytes[4]};
        end else begin
            edge_write_data_0 <= {8'd0, storage_words[3], storage_words[2], storage_words[1], storage_words[0]};
            edge_write_data_1 <= {8'd0, storage_words[7], storage_words[6], storage_words[5], storage_words[4]};
        end
    end

endmodule
