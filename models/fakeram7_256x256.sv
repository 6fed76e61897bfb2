// Simulation model of the fakeram7_256x256 macro (1RW, no write mask, read data after the capturing edge)
module fakeram7_256x256 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [255:0] wd_in,
    output logic [255:0] rd_out
);

    logic [255:0] memory [256];

    // Read data is unknown after a write or an idle cycle, so the design never
    // relies on the output holding its last value. Every write replaces the
    // whole word: the macro has no bit mask.
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end

        if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
            memory[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
            for (int word = 0; word < 256; word++) begin
                memory[word] <= 'x;
            end
        end
    end

endmodule
