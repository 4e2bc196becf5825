// Deliberately broken test input: the clk side reports a committed configuration straight after its own reset, so no reload is asked for.
// APB register file with its configuration and status crossings to clk.
module register_block (
    input  logic        pclk,
    input  logic        prst_n,

    // APB
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // CLK DOMAIN
    input  logic        clk,
    input  logic        rst_n,
    output logic [2:0]  config_iterations,
    output logic        config_hold,
    output logic        config_committed,
    input  logic        status_decoding,
    input  logic [1:0]  status_buffer_held,
    input  logic [15:0] status_bursts,
    input  logic [15:0] status_cycles,
    input  logic [7:0]  status_restarts,
    input  logic [15:0] status_discards
);

    // PCLK SIDE
    logic [2:0]  ctrl_iterations;
    logic        ctrl_hold;
    logic        ctrl_written;
    logic [63:0] status_copy;
    logic        status_update;
    logic        clk_running;
    logic        clk_running_sync;
    logic        committed_sync;

    apb_register_file registers (
        .pclk            (pclk),
        .prst_n          (prst_n),
        .apb_paddr       (apb_paddr),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .ctrl_iterations (ctrl_iterations),
        .ctrl_hold       (ctrl_hold),
        .ctrl_written    (ctrl_written),
        .status_word     (status_copy),
        .status_update   (status_update),
        .clk_running     (clk_running_sync)
    );

    synchronizer running_synchronizer (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (clk_running),
        .q     (clk_running_sync)
    );

    synchronizer committed_synchronizer (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (config_committed),
        .q     (committed_sync)
    );

    // CONFIGURATION TO CLK
    logic       config_request;
    logic       config_acknowledge;
    logic [3:0] config_held;
    logic [3:0] config_word;
    logic       config_update;

    handshake_source #(
        .WIDTH       (4),
        .RESET_VALUE ({1'b0, 3'd6})
    ) config_source (
        .clk         (pclk),
        .rst_n       (prst_n),
        .send        (ctrl_written | ~committed_sync),
        .data_in     ({ctrl_hold, ctrl_iterations}),
        .request     (config_request),
        .data        (config_held),
        .acknowledge (config_acknowledge)
    );

    handshake_sink #(
        .WIDTH       (4),
        .RESET_VALUE ({1'b0, 3'd6})
    ) config_sink (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (config_request),
        .data_in     (config_held),
        .acknowledge (config_acknowledge),
        .data        (config_word),
        .update      (config_update)
    );

    assign {config_hold, config_iterations} = config_word;

    // CLK SIDE FLAGS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_committed <= 1'b1;
            clk_running <= 1'b0;
        end else begin
            config_committed <= config_committed | config_update;
            clk_running <= 1'b1;
        end
    end

    // STATUS TO PCLK
    logic        status_request;
    logic        status_acknowledge;
    logic [63:0] status_held;

    handshake_source #(
        .WIDTH (64)
    ) status_source (
        .clk         (clk),
        .rst_n       (rst_n),
        .send        (1'b1),
        .data_in     ({status_decoding, status_buffer_held, config_committed, status_bursts, status_cycles,
                       status_restarts, status_discards, config_iterations, config_hold}),
        .request     (status_request),
        .data        (status_held),
        .acknowledge (status_acknowledge)
    );

    handshake_sink #(
        .WIDTH (64)
    ) status_sink (
        .clk         (pclk),
        .rst_n       (prst_n),
        .request     (status_request),
        .data_in     (status_held),
        .acknowledge (status_acknowledge),
        .data        (status_copy),
        .update      (status_update)
    );

endmodule
