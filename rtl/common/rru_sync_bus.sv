// Carries a multi-bit value from src_clk to dst_clk continuously, one snapshot at
// a time. The source holds a snapshot and raises a request, the destination
// copies the held word once the request has crossed and answers with an
// acknowledge, and the four-phase handshake then returns to zero before the next
// snapshot. Both levels return to zero in reset, so a reset of either side alone
// lets the other side finish its phase and the transfers start again.
module rru_sync_bus #(
    parameter int WIDTH = 8
) (
    input  logic             src_clk,
    input  logic             src_rst_n,
    input  logic [WIDTH-1:0] src_data,
    input  logic             dst_clk,
    input  logic             dst_rst_n,
    output logic [WIDTH-1:0] dst_data,
    output logic             dst_update
);

    logic [WIDTH-1:0] held;
    logic             request;
    logic             acknowledge;
    logic             request_seen;
    logic             acknowledge_seen;
    logic             take;

    // Source side
    always_ff @(posedge src_clk) begin
        if (!src_rst_n) begin
            held <= '0;
            request <= 1'b0;
        end else if (!request && !acknowledge_seen) begin
            held <= src_data;
            request <= 1'b1;
        end else if (request && acknowledge_seen) begin
            request <= 1'b0;
        end
    end

    rru_sync_bit u_acknowledge_sync (
        .clk   (src_clk),
        .rst_n (src_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // Destination side
    rru_sync_bit u_request_sync (
        .clk   (dst_clk),
        .rst_n (dst_rst_n),
        .d     (request),
        .q     (request_seen)
    );

    assign take = request_seen && !acknowledge;

    // A reset of one side alone while a word is in flight can hand the other
    // side one stale or mixed word. Only the snapshots that follow a complete
    // handshake after the reset are sure to be whole and new.
    always_ff @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            acknowledge <= 1'b0;
            dst_update <= 1'b0;
            dst_data <= '0;
        end else begin
            acknowledge <= request_seen;
            dst_update <= take;
            if (take) begin
                dst_data <= held;
            end
        end
    end

endmodule
