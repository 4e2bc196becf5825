// Deliberately broken test input: the output queue's valid bits lose their reset, so dec_valid is unknown after reset.
// Decoded byte output read back from the payload rows of the edge memory.
module output_unit (
    input  logic        clk,
    input  logic        rst_n,

    // SEQUENCER
    input  logic        start,
    output logic        reading,
    output logic        last_beat,

    // EDGE MEMORY READ PORTS
    output logic [1:0]  read_enable,
    output logic [3:0]  read_row,
    input  logic [31:0] read_data_0,
    input  logic [31:0] read_data_1,

    // DECODED STREAM
    output logic        dec_valid,
    input  logic        dec_ready,
    output logic        dec_last,
    output logic [7:0]  dec_data
);

    localparam int DEPTH = 4;   // a slot is reused four edges after its read, so four sustain one byte a cycle

    logic       issuing;
    logic [6:0] next_byte;
    logic [2:0] reserved;       // queue entries plus reads in flight
    logic       issue_last;
    logic [1:0] issue_lane;
    logic       pop;
    logic       issue;

    assign pop = dec_valid & dec_ready;
    assign issue = issuing & ~start & ((reserved - {2'b00, pop}) < DEPTH[2:0]);

    // READ ISSUE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            next_byte <= '0;
            read_enable <= 2'b00;
            read_row <= '0;
            issue_lane <= '0;
            issue_last <= 1'b0;
        end else begin
            if (start) begin
                issuing <= 1'b1;
                next_byte <= '0;
            end else if (issue) begin
                issuing <= (next_byte != 7'd127);
                next_byte <= next_byte + 7'd1;
            end

            read_enable[0] <= issue & ~next_byte[6];
            read_enable[1] <= issue & next_byte[6];
            read_row <= next_byte[3:0];
            issue_lane <= next_byte[5:4];
            issue_last <= (next_byte == 7'd127);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= '0;
        end else begin
            reserved <= reserved - {2'b00, pop} + {2'b00, issue};
        end
    end

    // READ PIPELINE TAGS
    logic       fetch_valid;
    logic       fetch_bank;
    logic [1:0] fetch_lane;
    logic       fetch_last;
    logic       arrive_valid;
    logic       arrive_bank;
    logic [1:0] arrive_lane;
    logic       arrive_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_bank <= 1'b0;
            fetch_lane <= '0;
            fetch_last <= 1'b0;
            arrive_valid <= 1'b0;
            arrive_bank <= 1'b0;
            arrive_lane <= '0;
            arrive_last <= 1'b0;
        end else begin
            fetch_valid <= |read_enable;
            fetch_bank <= read_enable[1];
            fetch_lane <= issue_lane;
            fetch_last <= issue_last;
            arrive_valid <= fetch_valid;
            arrive_bank <= fetch_bank;
            arrive_lane <= fetch_lane;
            arrive_last <= fetch_last;
        end
    end

    // BYTE SELECT
    logic [31:0] arrive_word;
    logic [7:0]  arrive_byte;
    logic        push;

    assign arrive_word = arrive_bank ? read_data_1 : read_data_0;
    assign arrive_byte = arrive_word[8*arrive_lane +: 8];
    assign push = arrive_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
        end else if (start) begin
            reading <= 1'b1;
        end else if (push & arrive_last) begin
            reading <= 1'b0;
        end
    end

    // BYTE QUEUE
    // Entry 0 drives the ports, so the outputs come straight from registers
    logic [7:0] entry_data [DEPTH];
    logic       entry_last [DEPTH];
    logic       entry_valid [DEPTH];
    logic [7:0] shifted_data [DEPTH];
    logic       shifted_last [DEPTH];
    logic       shifted_valid [DEPTH];

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (pop & (i < DEPTH - 1)) begin
                shifted_data[i] = entry_data[(i + 1) % DEPTH];
                shifted_last[i] = entry_last[(i + 1) % DEPTH];
                shifted_valid[i] = entry_valid[(i + 1) % DEPTH];
            end else begin
                shifted_data[i] = entry_data[i];
                shifted_last[i] = entry_last[i];
                shifted_valid[i] = entry_valid[i] & ~pop;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < DEPTH; i++) begin
                entry_data[i] <= '0;
                entry_last[i] <= 1'b0;
            end
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                if (push & ~shifted_valid[i] & ((i == 0) | shifted_valid[(i + DEPTH - 1) % DEPTH])) begin
                    entry_data[i] <= arrive_byte;
                    entry_last[i] <= arrive_last;
                    entry_valid[i] <= 1'b1;
                end else begin
                    entry_data[i] <= shifted_data[i];
                    entry_last[i] <= shifted_last[i];
                    entry_valid[i] <= shifted_valid[i];
                end
            end
        end
    end

    assign dec_valid = entry_valid[0];
    assign dec_last = entry_last[0];
    assign dec_data = entry_data[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_beat <= 1'b0;
        end else begin
            last_beat <= pop & dec_last;
        end
    end

endmodule
