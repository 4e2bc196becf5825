// Window buffer with entry 6 on the inverted clock, which its bench must catch.
module window_buffer (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [4:0]  write_address,
    input  logic [23:0] write_entry,
    input  logic [4:0]  read_address,
    output logic [23:0] read_entry
);

    logic [23:0] contents [32];

    for (genvar index = 0; index < 32; index++) begin : entry

        logic        selected;
        logic        entry_clk;
        logic [23:0] stored;

        assign selected = write_enable & (write_address == 5'(index));

        // Entry 6 takes the inverted clock, as a wrong clock polarity would
        logic source_clk;

        assign source_clk = (index == 6) ? ~clk : clk;

        clock_gate gate (
            .clk       (source_clk),
            .enable    (selected),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= write_entry;
        end

        assign contents[index] = stored;

    end

    assign read_entry = contents[read_address];

endmodule
