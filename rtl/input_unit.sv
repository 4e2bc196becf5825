// Symbol input with burst framing into two symbol buffers.
module input_unit (
    input  logic        clk,
    input  logic        rst_n,

    // SYMBOL STREAM
    input  logic        sym_valid,
    output logic        sym_ready,
    input  logic        sym_first,
    input  logic        sym_last,
    input  logic [15:0] sym_data,
    input  logic [17:0] sym_scale,

    // SYMBOL MEMORY WRITE PORT
    output logic [1:0]  write_enable,
    output logic [7:0]  write_address,
    output logic [31:0] write_data,
    output logic [3:0]  write_mask,

    // BUFFER HAND-OVER
    output logic        burst_waiting,
    output logic        waiting_buffer,
    output logic [9:0]  waiting_length,
    output logic [17:0] waiting_scale,
    input  logic        burst_take,
    input  logic        buffer_release,
    input  logic        release_buffer,
    output logic [1:0]  buffer_held,

    // FRAMING COUNTERS
    output logic [7:0]  restart_count,
    output logic [15:0] discard_count
);

    logic        burst_open;
    logic        fill_buffer;
    logic [8:0]  symbol_count;   // symbols of the open burst so far
    logic [1:0]  waiting;        // complete, not yet taken
    logic [1:0]  decoding;
    logic [9:0]  buffer_length [2];
    logic [17:0] buffer_scale [2];

    // BEAT DECODE
    logic       accept;
    logic       open_beat;
    logic       fill_beat;
    logic       free_buffer;
    logic       target_buffer;
    logic [8:0] target_symbol;
    logic       complete;

    assign accept = sym_valid & sym_ready;
    assign open_beat = accept & sym_first;
    assign fill_beat = accept & ~sym_first & burst_open;
    assign free_buffer = buffer_held[0];

    // A restart stays in the buffer that is being filled
    assign target_buffer = burst_open ? fill_buffer : free_buffer;
    assign target_symbol = sym_first ? 9'd0 : symbol_count;
    assign complete = (open_beat | fill_beat) & (sym_last | (target_symbol == 9'd511));

    // FILL STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_open <= 1'b0;
            fill_buffer <= 1'b0;
            symbol_count <= '0;
        end else if (open_beat | fill_beat) begin
            burst_open <= ~complete;
            fill_buffer <= target_buffer;
            symbol_count <= target_symbol + 9'd1;
        end
    end

    // SYMBOL WRITE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 2'b00;
        end else begin
            write_enable[0] <= (open_beat | fill_beat) & ~target_buffer;
            write_enable[1] <= (open_beat | fill_beat) & target_buffer;
        end
    end

    always_ff @(posedge clk) begin
        write_address <= target_symbol[8:1];
        write_data <= {sym_data, sym_data};
        write_mask <= target_symbol[0] ? 4'b1100 : 4'b0011;
    end

    // BUFFER STATE
    logic [1:0] take;
    logic [1:0] release_now;
    logic [1:0] complete_into;
    logic [1:0] waiting_next;
    logic [1:0] decoding_next;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            take[b] = burst_take & (waiting_buffer == b[0]);
            release_now[b] = buffer_release & (release_buffer == b[0]);
            complete_into[b] = complete & (target_buffer == b[0]);
            waiting_next[b] = (waiting[b] & ~take[b]) | complete_into[b];
            decoding_next[b] = (decoding[b] & ~release_now[b]) | take[b];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 2'b00;
            decoding <= 2'b00;
            sym_ready <= 1'b0;
        end else begin
            waiting <= waiting_next;
            decoding <= decoding_next;
            sym_ready <= ~(&(waiting_next | decoding_next));
        end
    end

    assign buffer_held = waiting | decoding;
    assign burst_waiting = |waiting;

    // OLDEST WAITING BURST
    logic other_still_waiting;

    assign other_still_waiting = waiting[~target_buffer] & ~take[~target_buffer];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_buffer <= 1'b0;
        end else if (complete & ~other_still_waiting) begin
            waiting_buffer <= target_buffer;
        end else if (burst_take) begin
            waiting_buffer <= ~waiting_buffer;
        end
    end

    // BURST LENGTH AND SCALE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_length[0] <= '0;
            buffer_length[1] <= '0;
            buffer_scale[0] <= '0;
            buffer_scale[1] <= '0;
        end else begin
            if (complete) begin
                buffer_length[target_buffer] <= {1'b0, target_symbol} + 10'd1;
            end
            if (open_beat) begin
                buffer_scale[target_buffer] <= sym_scale;
            end
        end
    end

    assign waiting_length = buffer_length[waiting_buffer];
    assign waiting_scale = buffer_scale[waiting_buffer];

    // FRAMING COUNTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_count <= '0;
            discard_count <= '0;
        end else begin
            if (open_beat & burst_open) begin
                restart_count <= restart_count + 8'd1;
            end
            if (accept & ~sym_first & ~burst_open) begin
                discard_count <= discard_count + 16'd1;
            end
        end
    end

endmodule
