// Memories and stash of the wide-bucket bank for its formal properties; every black
// box output takes any value in every cycle

`ifdef WINDOW_ROW
// Bucket SRAM that keeps one freely chosen row. A read of that row returns its
// content in the next cycle, and any other read returns any value. The content
// starts as any value, which covers the all-ones row that the clear leaves.
module rru_ram_bucket (
    input  logic         clk,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [255:0] wdata,
    output logic [255:0] rdata
);

    logic [7:0]   any_row;
    logic [255:0] any_data;
    logic         chosen = 1'b0;
    logic [7:0]   chosen_row;
    logic [7:0]   row;
    logic [255:0] content;
    logic         row_read = 1'b0;

    rru_ram_bucket_any u_any (
        .clk      (clk),
        .any_row  (any_row),
        .any_data (any_data)
    );

    // The row is taken in the first cycle and kept. A register that only keeps
    // itself would be optimized into a free value in every cycle.
    assign row = chosen ? chosen_row : any_row;

    always_ff @(posedge clk) begin
        chosen <= 1'b1;
        chosen_row <= row;
    end

    always_ff @(posedge clk) begin
        row_read <= ce && !we && addr == row;
        if (ce && we && addr == row) begin
            content <= wdata;
        end
    end

    assign rdata = row_read ? content : any_data;

endmodule

(* blackbox *)
module rru_ram_bucket_any (
    input  logic         clk,
    output logic [7:0]   any_row,
    output logic [255:0] any_data
);
endmodule
`else
(* blackbox *)
module rru_ram_bucket (
    input  logic         clk,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [255:0] wdata,
    output logic [255:0] rdata
);
endmodule
`endif

(* blackbox *)
module rru_rf_count (
    input  logic        clk,
    input  logic        rd_en,
    input  logic [5:0]  rd_addr,
    output logic [63:0] rd_data,
    input  logic        wr_en,
    input  logic [5:0]  wr_addr,
    input  logic [63:0] wr_data,
    input  logic [63:0] wr_mask
);
endmodule

(* blackbox *)
module rru_rf_desc (
    input  logic        clk,
    input  logic        rd_en,
    input  logic [6:0]  rd_addr,
    output logic [63:0] rd_data,
    input  logic        wr_en,
    input  logic [6:0]  wr_addr,
    input  logic [63:0] wr_data,
    input  logic [63:0] wr_mask
);
endmodule

(* blackbox *)
module rru_bank_stash #(
    parameter int ENTRIES = 32
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic [7:0]         compare_bucket,
    input  logic [20:0]        compare_key,
    output logic               hit,
    output logic [ENTRIES-1:0] hit_select,
    output logic [10:0]        hit_entry,
    input  logic [ENTRIES-1:0] write_select,
    input  logic               write_valid,
    input  logic [7:0]         write_bucket,
    input  logic [31:0]        write_entry,
    output logic               free,
    output logic [ENTRIES-1:0] free_select,
    input  logic               allocated,
    input  logic               released,
    output logic [7:0]         used
);
endmodule
