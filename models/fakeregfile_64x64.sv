// Simulation model of the fakeregfile_64x64 macro (1R1W, masked write, read data after the capturing edge)
module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wen_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [64];

    // Both clocks are tied together by the wrapper. Reading the word that the
    // same edge writes gives unknown data, because the macro does not define
    // which value wins.
    always @(posedge rclk) begin
        if (ren_in !== 1'b1 || $isunknown(raddr_in)) begin
            rdata_out <= 'x;
        end else if (wen_in !== 1'b0 && (waddr_in === raddr_in || $isunknown(waddr_in))) begin
            rdata_out <= 'x;
        end else begin
            rdata_out <= memory[raddr_in];
        end
    end

    always @(posedge wclk) begin
        if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end else if (wen_in !== 1'b0) begin
            for (int word = 0; word < 64; word++) begin
                memory[word] <= 'x;
            end
        end
    end

endmodule
