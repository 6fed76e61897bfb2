// Free places in one bank queue, as seen by the top
module rru_credit_counter (
    input  logic clk,
    input  logic running,
    input  logic charge,
    input  logic refund,
    output logic enough
);

    localparam logic [3:0] CREDITS = 4'd8;
    localparam logic [3:0] MARGIN = 4'd3;

    logic [3:0] free;

    // The counter rests at full until the core runs, so a credit pulse that a
    // bank sends just before its own reset takes hold is never counted.
    always_ff @(posedge clk) begin
        if (!running) begin
            free <= CREDITS;
        end else begin
            free <= free - {3'b000, charge} + {3'b000, refund};
        end
    end

    assign enough = free >= MARGIN;

endmodule
