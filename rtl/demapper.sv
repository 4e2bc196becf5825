// Soft demapper, one 16QAM symbol a cycle from the symbol and a-priori memories to the channel memory.
module demapper (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // PASS CONTROL
    input  logic        start,
    input  logic        first_iteration,
    input  logic        buffer,
    input  logic [9:0]  length,
    input  logic [17:0] scale,
    input  logic        parity_permit,
    output logic        info_done,
    output logic        done,
    output logic        symbols_done,

    // SYMBOL MEMORY
    output logic        sym_read_enable,
    output logic [7:0]  sym_read_address,
    output logic        sym_read_select,
    input  logic [31:0] sym_read_data,

    // A-PRIORI MEMORY
    output logic        apr_read_enable,
    output logic [7:0]  apr_read_address,
    output logic        apr_read_select,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] apr_read_data,   // bits 31:24 are written as zero
    /* verilator lint_on UNUSEDSIGNAL */

    // CHANNEL MEMORY
    output logic [1:0]  chn_write_enable,
    output logic [7:0]  chn_write_address,
    output logic [31:0] chn_write_data
);

    // CLOCK GATE
    // The gate also opens while rst_n is low. A simulation from a random
    // start can begin with rst_n already low, and its reset then acts only
    // through a clock edge.
    logic busy;
    logic gated_clk;

    clock_gate gate (
        .clk       (clk),
        .enable    (start | busy | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // The gate must still pass the edge that clears done and the last
    // write enable, so busy falls one cycle after done is shown
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= start | (busy & ~done);
        end
    end

    // PASS SETTINGS
    logic        use_apriori;
    logic        level_phase;   // level term in the I multiplier
    logic [9:0]  burst_length;
    logic [17:0] scale_word;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            use_apriori <= 1'b0;
            level_phase <= 1'b0;
            burst_length <= '0;
            sym_read_select <= 1'b0;
        end else begin
            level_phase <= start & first_iteration;
            if (start) begin
                use_apriori <= ~first_iteration;
                burst_length <= length;
                sym_read_select <= buffer;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (start & first_iteration) begin
            scale_word <= scale;
        end
    end

    // SYMBOL ISSUE
    // Symbol 0 is issued with start. The parity half waits at symbol 256
    // until parity_permit is seen, so its first a-priori read comes no
    // earlier than three cycles after that.
    logic [9:0] next_symbol;   // 512 once every symbol is issued
    logic       parity_wait;
    logic       issue;
    logic [8:0] issue_symbol;
    logic       issue_erased;
    logic       read_valid;
    logic       read_erased;
    logic       read_half;

    assign parity_wait = (next_symbol == 10'd256) & ~parity_permit;
    assign issue = start | (~next_symbol[9] & ~parity_wait);
    assign issue_symbol = start ? 9'd0 : next_symbol[8:0];
    assign issue_erased = ~start & (next_symbol >= burst_length);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_symbol <= 10'd512;
            read_valid <= 1'b0;
            read_erased <= 1'b0;
            read_half <= 1'b0;
            sym_read_enable <= 1'b0;
            sym_read_address <= '0;
            symbols_done <= 1'b0;
        end else begin
            if (issue) begin
                next_symbol <= {1'b0, issue_symbol} + 10'd1;
                read_half <= issue_symbol[0];
                sym_read_address <= issue_symbol[8:1];
            end
            read_valid <= issue;
            read_erased <= issue_erased;
            sym_read_enable <= issue & ~issue_erased;
            symbols_done <= issue & (issue_symbol == 9'd511);
        end
    end

    // A-PRIORI READ
    // The a-priori word is read three cycles after the symbol word, so that
    // it arrives together with the scaled samples and needs no delay line.
    logic       memory_apriori;
    logic [7:0] memory_address;
    logic       memory_half;
    logic       sample_apriori;
    logic [7:0] sample_address;
    logic       sample_half;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_apriori <= 1'b0;
            memory_address <= '0;
            memory_half <= 1'b0;
            sample_apriori <= 1'b0;
            sample_address <= '0;
            sample_half <= 1'b0;
            apr_read_enable <= 1'b0;
            apr_read_address <= '0;
            apr_read_select <= 1'b0;
        end else begin
            memory_apriori <= sym_read_enable & use_apriori;
            memory_address <= sym_read_address;
            memory_half <= read_half;
            sample_apriori <= memory_apriori;
            sample_address <= memory_address;
            sample_half <= memory_half;
            apr_read_enable <= sample_apriori;
            apr_read_address <= sample_address;
            apr_read_select <= sample_half;
        end
    end

    // VALID AND ERASED PIPELINE
    // Bit n follows the symbol n + 1 cycles after its read is shown
    logic [6:0] stage_valid;
    logic [6:0] stage_erased;
    logic [2:0] level_stage;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_erased <= '0;
            level_stage <= '0;
        end else begin
            stage_valid <= {stage_valid[5:0], read_valid};
            stage_erased <= {stage_erased[5:0], read_erased};
            level_stage <= {level_stage[1:0], level_phase};
        end
    end

    // SAMPLES
    // Byte -16 stands for -2^13 in Q5.14, so the I multiplier forms -u =
    // R(-2^13, S) in the cycle after a first-iteration start, before the
    // first symbol word arrives. The rounding is symmetric about zero, so
    // this is exactly the negated level term.
    logic [7:0]  in_phase;
    logic [7:0]  quadrature;
    logic [19:0] in_phase_operand;
    logic [19:0] quadrature_operand;

    assign in_phase = level_phase ? 8'hF0 : sample_half ? sym_read_data[31:24] : sym_read_data[15:8];
    assign quadrature = sample_half ? sym_read_data[23:16] : sym_read_data[7:0];
    assign in_phase_operand = {{3{in_phase[7]}}, in_phase, 9'd0};
    assign quadrature_operand = {{3{quadrature[7]}}, quadrature, 9'd0};

    // NOISE SCALING
    logic [19:0] in_phase_scaled;
    logic [19:0] quadrature_scaled;
    logic [19:0] negative_level;

    booth_multiplier in_phase_multiplier (
        .clk     (gated_clk),
        .operand (in_phase_operand),
        .scale   (scale_word),
        .product (in_phase_scaled)
    );

    booth_multiplier quadrature_multiplier (
        .clk     (gated_clk),
        .operand (quadrature_operand),
        .scale   (scale_word),
        .product (quadrature_scaled)
    );

    always_ff @(posedge gated_clk) begin
        if (level_stage[2]) begin
            negative_level <= in_phase_scaled;
        end
    end

    // A-PRIORI VALUES
    // The first pass of a burst takes them as zero, since the memory still
    // holds the previous burst's values
    logic [23:0] apriori;

    assign apriori = use_apriori ? apr_read_data[23:0] : 24'd0;

    // MAX-LOG METRICS
    logic [5:0] llr [4];

    max_log_dimension in_phase_metrics (
        .clk               (gated_clk),
        .scaled            (in_phase_scaled),
        .negative_level    (negative_level),
        .apriori_sign      (apriori[5:0]),
        .apriori_amplitude (apriori[11:6]),
        .erased            (stage_erased[6]),
        .sign_llr          (llr[0]),
        .amplitude_llr     (llr[1])
    );

    max_log_dimension quadrature_metrics (
        .clk               (gated_clk),
        .scaled            (quadrature_scaled),
        .negative_level    (negative_level),
        .apriori_sign      (apriori[17:12]),
        .apriori_amplitude (apriori[23:18]),
        .erased            (stage_erased[6]),
        .sign_llr          (llr[2]),
        .amplitude_llr     (llr[3])
    );

    assign chn_write_data = {8'd0, llr[3], llr[2], llr[1], llr[0]};

    // CHANNEL WRITE
    logic [8:0] write_symbol;   // wraps to 0 after symbol 511

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_symbol <= '0;
            chn_write_enable <= '0;
            chn_write_address <= '0;
            info_done <= 1'b0;
            done <= 1'b0;
        end else begin
            if (stage_valid[6]) begin
                write_symbol <= write_symbol + 9'd1;
                chn_write_address <= write_symbol[8:1];
            end
            chn_write_enable <= {2{stage_valid[6]}} & {write_symbol[0], ~write_symbol[0]};
            info_done <= stage_valid[6] & (write_symbol == 9'd255);
            done <= stage_valid[6] & (write_symbol == 9'd511);
        end
    end

endmodule
