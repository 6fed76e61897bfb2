// Memories and stash as black boxes for the full-stash window property; every output
// takes any value in every cycle

(* blackbox *)
module rru_ram_bucket (
    input  logic         clk,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata
);
endmodule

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
