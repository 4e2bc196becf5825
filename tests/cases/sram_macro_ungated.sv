// Deliberately broken test input: the SRAM wrapper with both macro ports on the free-running clock.
module sram_macro (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_mask,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    logic [31:0] unused_port0_data;

    sky130_sram_1kbyte_1rw1r_32x256_8 sram (
        .clk0   (clk),
        .csb0   (~(write_enable & ~test_mode)),
        .web0   (1'b0),
        .wmask0 (write_mask),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (unused_port0_data),
        .clk1   (clk),
        .csb1   (~(read_enable & ~test_mode)),
        .addr1  (read_address),
        .dout1  (read_data)
    );

endmodule
