// Receiving end of a four-phase level handshake that carries a data word.
module handshake_sink #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             request,      // from the other domain
    input  logic [WIDTH-1:0] data_in,      // held by the other domain
    output logic             acknowledge,
    output logic [WIDTH-1:0] data,
    output logic             update        // pulse after data takes a new word
);

    logic             request_sync;
    logic             checking;
    logic [1:0]       check_count;
    logic [WIDTH-1:0] shadow;

    synchronizer request_synchronizer (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // CAPTURE AND CHECK
    // The word is committed only if the request stays high for three more
    // cycles. A source reset drops the request and may corrupt the word, and
    // the synchronizer shows that drop within the window.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checking <= 1'b0;
            check_count <= '0;
        end else if (!checking) begin
            checking <= request_sync & ~acknowledge;
            check_count <= '0;
        end else begin
            checking <= request_sync & (check_count != 2'd2);
            check_count <= check_count + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!checking & request_sync & ~acknowledge) begin
            shadow <= data_in;
        end
    end

    // COMMIT AND ACKNOWLEDGE
    // The source keeps a transfer open while this end is in reset, with a word
    // captured then, so the first transfer after this end's reset is
    // acknowledged without a commit. The source then sends a current word.
    logic accept;
    logic commit;
    logic first;

    assign accept = checking & request_sync & (check_count == 2'd2);
    assign commit = accept & ~first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first <= 1'b1;
        end else if (accept) begin
            first <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            data <= RESET_VALUE;
            update <= 1'b0;
        end else begin
            update <= commit;
            if (accept) begin
                acknowledge <= 1'b1;
            end else if (!request_sync) begin
                acknowledge <= 1'b0;
            end
            if (commit) begin
                data <= shadow;
            end
        end
    end

endmodule
