// APB slave with the control register and the status copy from the clk domain.
module apb_register_file (
    input  logic        pclk,
    input  logic        prst_n,

    // APB
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] apb_paddr,      // bits 1:0 ignored
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,     // only CTRL's fields are stored
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // CONTROL REGISTER
    output logic [2:0]  ctrl_iterations,
    output logic        ctrl_hold,
    output logic        ctrl_written,

    // STATUS COPY
    input  logic [63:0] status_word,
    input  logic        status_update,
    input  logic        clk_running     // synchronized to pclk
);

    localparam logic [9:0] CTRL = 10'h000;
    localparam logic [9:0] STATUS = 10'h001;
    localparam logic [9:0] BURSTS = 10'h002;
    localparam logic [9:0] CYCLES = 10'h003;
    localparam logic [9:0] FRAMING = 10'h004;
    localparam logic [9:0] ID = 10'h005;
    localparam logic [9:0] CONFIG = 10'h006;

    localparam logic [31:0] ID_VALUE = 32'h4A46_0100;

    // STATUS WORD FIELDS
    logic        status_decoding;
    logic [1:0]  status_buffer_held;
    logic        status_committed;
    logic [15:0] status_bursts;
    logic [15:0] status_cycles;
    logic [7:0]  status_restarts;
    logic [15:0] status_discards;
    logic [2:0]  status_iterations;
    logic        status_hold;

    assign {status_decoding, status_buffer_held, status_committed, status_bursts, status_cycles,
            status_restarts, status_discards, status_iterations, status_hold} = status_word;

    // A status copy counts only once the clk domain has left reset, so reads
    // fail until a copy made after that reset has arrived
    logic status_valid;

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            status_valid <= 1'b0;
        end else begin
            status_valid <= clk_running & (status_valid | status_update);
        end
    end

    // ADDRESS DECODE
    logic [9:0]  word_address;
    logic        known;
    logic        status_register;
    logic        refused;
    logic [31:0] read_value;

    assign word_address = apb_paddr[11:2];
    assign known = (word_address <= CONFIG);
    assign status_register = known & (word_address != CTRL) & (word_address != ID);
    assign refused = ~known | (apb_pwrite & (word_address != CTRL)) | (status_register & ~status_valid);

    always_comb begin
        case (word_address)
            CTRL:    read_value = {23'd0, ctrl_hold, 5'd0, ctrl_iterations};
            STATUS:  read_value = {28'd0, status_committed, status_buffer_held, status_decoding};
            BURSTS:  read_value = {16'd0, status_bursts};
            CYCLES:  read_value = {16'd0, status_cycles};
            FRAMING: read_value = {8'd0, status_discards, status_restarts};
            ID:      read_value = ID_VALUE;
            CONFIG:  read_value = {23'd0, status_hold, 5'd0, status_iterations};
            default: read_value = '0;
        endcase
    end

    // ACCESS PHASE
    logic setup;
    logic complete;

    assign setup = apb_psel & ~apb_pready;
    assign complete = apb_psel & apb_penable & apb_pready;

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
        end else begin
            apb_pready <= setup;
            apb_pslverr <= setup & refused;
            apb_prdata <= (setup & ~refused & ~apb_pwrite) ? read_value : 32'd0;
        end
    end

    // CONTROL REGISTER
    logic       ctrl_write;
    logic [2:0] written_iterations;

    assign ctrl_write = complete & apb_pwrite & ~apb_pslverr;
    assign written_iterations = ((apb_pwdata[2:0] == 3'd0) | (apb_pwdata[2:0] == 3'd7)) ? 3'd6 : apb_pwdata[2:0];

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            ctrl_iterations <= 3'd6;
            ctrl_hold <= 1'b0;
        end else begin
            if (ctrl_write) begin
                ctrl_iterations <= written_iterations;
                ctrl_hold <= apb_pwdata[8];
            end
        end
    end

    assign ctrl_written = ctrl_write;

endmodule
