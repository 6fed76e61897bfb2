// Inputs of rru_top, driven by the bench class

`timescale 1ns / 1ps

interface rru_bench_if;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic lkup_req_valid = 1'b0;
  logic [31:0] lkup_req_lpn = 32'd0;
  logic [9:0] lkup_req_tag = 10'd0;

  logic upd_valid = 1'b0;
  logic [79:0] upd_data = 80'd0;

  logic rdc_valid = 1'b0;
  logic [2:0] rdc_bank = 3'd0;
  logic [8:0] rdc_buf = 9'd0;

  logic rls_req_valid = 1'b0;
  logic [8:0] rls_req_buf = 9'd0;

  logic [7:0] ring_in = 8'd0;

  logic scan_en = 1'b0;
  logic [17:0] scan_in = 18'd0;

endinterface
