// Kilwinning-RRU self-checking top-level testbench

`timescale 1ns / 1ps

module rru_tb;

  import rru_bench_pkg::*;

  rru_bench_if ports ();
  rru_bench bench;
  core_outputs_t sampled;

  logic lkup_req_ready;
  logic lkup_rsp_valid;
  logic [55:0] lkup_rsp_data;
  logic upd_ready;
  logic rdc_ready;
  logic rls_req_ready;
  logic rls_gnt_valid;
  logic [8:0] rls_gnt_buf;
  logic [7:0] ring_out;
  logic [17:0] scan_out;
  logic [7:0] ring_in = 8'd0;

  rru_top dut (
    .clk (ports.clk),
    .rst_n (ports.rst_n),
    .ring_clk (ports.ring_clk),
    .ring_rst_n (ports.ring_rst_n),
    .lkup_req_valid (ports.lkup_req_valid),
    .lkup_req_ready (lkup_req_ready),
    .lkup_req_lpn (ports.lkup_req_lpn),
    .lkup_req_tag (ports.lkup_req_tag),
    .lkup_rsp_valid (lkup_rsp_valid),
    .lkup_rsp_data (lkup_rsp_data),
    .upd_valid (ports.upd_valid),
    .upd_ready (upd_ready),
    .upd_data (ports.upd_data),
    .rdc_valid (ports.rdc_valid),
    .rdc_ready (rdc_ready),
    .rdc_bank (ports.rdc_bank),
    .rdc_buf (ports.rdc_buf),
    .rls_req_valid (ports.rls_req_valid),
    .rls_req_ready (rls_req_ready),
    .rls_req_buf (ports.rls_req_buf),
    .rls_gnt_valid (rls_gnt_valid),
    .rls_gnt_buf (rls_gnt_buf),
    .ring_in (ring_in),
    .ring_out (ring_out),
    .scan_en (ports.scan_en),
    .scan_in (ports.scan_in),
    .scan_out (scan_out)
  );

  // Inputs change on falling edges, outputs are judged on rising edges.
  // Outputs are handed to the bench rather than kept in the interface, because the
  // interface's change triggers would make every output write restart the NBA region.
  always @(negedge ports.clk)
    if (bench != null && !bench.finished)
      bench.drive_ports();

  always @(posedge ports.clk) begin
    sampled.lkup_req_ready = lkup_req_ready;
    sampled.upd_ready = upd_ready;
    sampled.rdc_ready = rdc_ready;
    sampled.rls_req_ready = rls_req_ready;
    sampled.lkup_rsp_valid = lkup_rsp_valid;
    sampled.lkup_rsp_data = lkup_rsp_data;
    sampled.rls_gnt_valid = rls_gnt_valid;
    sampled.rls_gnt_buf = rls_gnt_buf;
    if (bench != null && !bench.finished)
      bench.monitor(sampled);
  end

  // The ring input is copied into a module variable after the class has written it. Verilator
  // 5.046 did not re-evaluate two netlist gates that read only ring_in when the class wrote the
  // interface, so the top's netlists served wrong ring headers.
  always @(negedge ports.ring_clk)
    if (bench != null && !bench.finished) begin
      bench.ring_drive();
      ring_in = ports.ring_in;
    end

  always @(posedge ports.ring_clk)
    if (bench != null && !bench.finished)
      bench.ring_monitor(ring_out);

  initial begin : watchdog
    #1;
    #(bench.period_ns * WATCHDOG_CYCLES);
    bench.watchdog_expired();
  end

  // The periods are not in an integer ratio. The ring clock starts on an odd picosecond, so
  // that no ring edge meets a core clock event, whose times are even, and the order of
  // processes never depends on the simulator.
  initial begin : main
    bench = new(ports);
    bench.configure();
    fork
      forever #(bench.period_ns / 2.0) ports.clk = ~ports.clk;
      begin
        #3.301;
        forever #5.0 ports.ring_clk = ~ports.ring_clk;
      end
    join_none
    bench.run();
  end

endmodule
