// Sending end of a four-phase level handshake that carries a data word.
module handshake_source #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             send,         // asks for a transfer of data_in
    input  logic [WIDTH-1:0] data_in,
    output logic             request,
    output logic [WIDTH-1:0] data,         // held while request is high
    input  logic             acknowledge   // from the other domain
);

    logic acknowledge_sync;
    logic pending;
    logic releasing;
    logic start;

    synchronizer acknowledge_synchronizer (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    assign start = pending & ~request & ~releasing & ~acknowledge_sync;

    // A transfer is pending from reset, so the other end always receives
    // this end's reset values once
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b1;
        end else begin
            pending <= send | (pending & ~start);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            releasing <= 1'b0;
            data <= RESET_VALUE;
        end else begin
            if (start) begin
                request <= 1'b1;
                data <= data_in;
            end else if (request & acknowledge_sync) begin
                request <= 1'b0;
                releasing <= 1'b1;
            end else if (releasing & ~acknowledge_sync) begin
                releasing <= 1'b0;
            end
        end
    end

endmodule
