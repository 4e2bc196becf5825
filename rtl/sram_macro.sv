// One 256x32 macro, written on port 0 and read on port 1.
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

    logic        write_request;
    logic        read_request;
    logic        write_clk;
    logic        read_clk;
    logic [31:0] unused_port0_data;

    // Test mode deselects both ports, so scan never reaches the array
    assign write_request = write_enable & ~test_mode;
    assign read_request = read_enable & ~test_mode;

    // PORT CLOCK GATES
    // The macro's Liberty charges every clock edge whether or not the port
    // is selected, so each port's clock runs only in the cycles whose
    // request drives its chip select. Test mode opens both gates, and the
    // deselected ports then see the clock as before. The gates take the
    // request ahead of test_mode, since the timer reads the cell's output
    // as constant when its enable is held at 0, whatever the test enable.
    clock_gate write_gate (
        .clk       (clk),
        .enable    (write_enable),
        .scan_en   (test_mode),
        .gated_clk (write_clk)
    );

    clock_gate read_gate (
        .clk       (clk),
        .enable    (read_enable),
        .scan_en   (test_mode),
        .gated_clk (read_clk)
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 sram (
        .clk0   (write_clk),
        .csb0   (~write_request),
        .web0   (1'b0),
        .wmask0 (write_mask),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (unused_port0_data),
        .clk1   (read_clk),
        .csb1   (~read_request),
        .addr1  (read_address),
        .dout1  (read_data)
    );

endmodule
