// Deliberately broken test input: the memory pair with one extra register in its read path.
module sram_pair #(
    parameter bit SPLIT = 1'b0
) (
    input  logic        clk,

    // UNIT SIDE
    input  logic [1:0]  write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data_0,
    input  logic [31:0] write_data_1,
    input  logic [3:0]  write_mask,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    input  logic        read_select,
    output logic [31:0] read_data_0,
    output logic [31:0] read_data_1,

    // MACRO SIDE
    output logic        macro_write_enable_0,
    output logic        macro_write_enable_1,
    output logic [7:0]  macro_write_address,
    output logic [31:0] macro_write_data_0,
    output logic [31:0] macro_write_data_1,
    output logic [3:0]  macro_write_mask,
    output logic        macro_read_enable_0,
    output logic        macro_read_enable_1,
    output logic [7:0]  macro_read_address,
    input  logic [31:0] macro_read_data_0,
    input  logic [31:0] macro_read_data_1
);

    assign macro_write_enable_0 = write_enable[0];
    assign macro_write_enable_1 = write_enable[1];
    assign macro_write_address = write_address;
    assign macro_write_data_0 = write_data_0;
    assign macro_write_data_1 = write_data_1;
    assign macro_write_mask = write_mask;
    assign macro_read_address = read_address;

    if (SPLIT) begin : both_banks

        // BOTH MACROS READ AT ONE ADDRESS
        assign macro_read_enable_0 = read_enable;
        assign macro_read_enable_1 = read_enable;

        always_ff @(posedge clk) begin
            read_data_0 <= macro_read_data_0;
            read_data_1 <= macro_read_data_1;
        end

    end else begin : one_bank

        logic selected_bank;

        // SELECT REGISTERED WITH THE MACRO'S ADDRESS
        assign macro_read_enable_0 = read_enable & ~read_select;
        assign macro_read_enable_1 = read_enable & read_select;

        always_ff @(posedge clk) begin
            if (read_enable) begin
                selected_bank <= read_select;
            end
        end

        // The extra register below adds one cycle of read latency
        logic [31:0] delayed_data;

        always_ff @(posedge clk) begin
            delayed_data <= selected_bank ? macro_read_data_1 : macro_read_data_0;
        end

        always_ff @(posedge clk) begin
            read_data_0 <= delayed_data;
        end

        assign read_data_1 = '0;

    end

endmodule
