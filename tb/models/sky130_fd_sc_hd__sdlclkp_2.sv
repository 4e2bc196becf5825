// Behavioral model of the kit's scan-enabled latch clock gate.
module sky130_fd_sc_hd__sdlclkp_2 (
`ifdef USE_POWER_PINS
    input  VPWR,
    input  VGND,
    input  VPB,
    input  VNB,
`endif
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
