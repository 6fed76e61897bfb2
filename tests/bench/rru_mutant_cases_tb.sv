// Directed cases for bank 0 of rru_top, judged against the Kilwinning-RRU interface

`timescale 1ns / 1ps

module rru_mutant_cases_tb;

  localparam int BUFFERS = 512;
  localparam int LATENCY = 12;
  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_WORDLINE = 2'd2;
  localparam logic [1:0] STATE_RETAINED = 2'd1;
  localparam logic [1:0] STATE_SLC_COPY = 2'd2;

  real period_ns = 1.176;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic lkup_req_valid = 1'b0;
  logic [31:0] lkup_req_lpn = '0;
  logic [9:0] lkup_req_tag = '0;
  logic upd_valid = 1'b0;
  logic [79:0] upd_data = '0;
  logic rdc_valid = 1'b0;
  logic [2:0] rdc_bank = '0;
  logic [8:0] rdc_buf = '0;
  logic rls_req_valid = 1'b0;
  logic [8:0] rls_req_buf = '0;
  logic [7:0] ring_in = '0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;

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

  rru_top dut (.*);

  // Clocks
  // The ring clock starts on an odd picosecond, so that no ring edge meets a core clock edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.301;
        forever #5.0 ring_clk = ~ring_clk;
      end
    join_none
  end

  int edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Hash of the interface with seed 0, the reset value of the seed
  function automatic logic [31:0] hash(input logic [31:0] lpn);
    logic [31:0] x0, x1, x2;
    x0 = lpn;
    x1 = x0 ^ (x0 << 13);
    x2 = x1 ^ (x1 >> 17);
    return x2 ^ (x2 << 5);
  endfunction

  // Model of the state that the ports show
  logic [1:0] model_state [BUFFERS];
  logic [29:0] model_slc [BUFFERS];
  logic [10:0] model_entry [logic [31:0]];

  task automatic model_clear();
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      model_state[buffer] = 2'd0;
      model_slc[buffer] = '0;
    end
    model_entry.delete();
  endtask

  function automatic logic [55:0] model_lookup(input logic [31:0] lpn, input logic [9:0] tag);
    logic [2:0] bank;
    logic [10:0] entry;
    logic [1:0] state;
    logic [31:0] h;
    h = hash(lpn);
    bank = h[2:0];
    if (!model_entry.exists(lpn))
      return {30'd0, 2'd0, 9'd0, bank, 2'd0, tag};
    entry = model_entry[lpn];
    state = model_state[entry[10:2]];
    if (state == STATE_RETAINED)
      return {30'd0, entry[1:0], entry[10:2], bank, 2'd1, tag};
    if (state == STATE_SLC_COPY)
      return {model_slc[entry[10:2]], entry[1:0], entry[10:2], bank, 2'd2, tag};
    return {30'd0, 2'd0, 9'd0, bank, 2'd0, tag};
  endfunction

  // Case bookkeeping
  string case_name = "";
  int case_errors [string];
  string case_order [$];
  int errors_printed = 0;

  task automatic start_case(input string name);
    case_name = name;
    case_errors[name] = 0;
    case_order.push_back(name);
    $display("CASE %s", name);
  endtask

  function automatic void mismatch(input string text);
    case_errors[case_name]++;
    if (errors_printed < 20) begin
      $display("MISMATCH %s edge %0d: %s", case_name, edge_count, text);
      errors_printed++;
    end
  endfunction

  function automatic string describe(input logic [55:0] data);
    return $sformatf("tag %0d kind %0d bank %0d buffer %0d page %0d slc 0x%08h", data[9:0], data[11:10],
                     data[14:12], data[23:15], data[25:24], data[55:26]);
  endfunction

  // Result monitor
  // Inputs change and outputs are read on falling edges of clk. A transfer offered with ready
  // high is accepted at the next rising edge, and its result is loaded LATENCY edges later.
  typedef struct {
    int edge_loaded;
    logic [55:0] data;
    string name;
  } expected_t;

  expected_t expected [$];
  bit checking = 1'b0;

  // The outputs hold their power-up values until the first edge of the first reset.
  always @(negedge clk) begin
    if (!checking) begin
    end else if (lkup_rsp_valid) begin
      if (expected.size() == 0) begin
        mismatch($sformatf("lkup_rsp_valid with no lookup outstanding, seen %s", describe(lkup_rsp_data)));
      end else begin
        expected_t head;
        head = expected.pop_front();
        if (head.edge_loaded != edge_count)
          mismatch($sformatf("result of tag %0d loaded at edge %0d, expected edge %0d", head.data[9:0],
                             edge_count, head.edge_loaded));
        if (lkup_rsp_data !== head.data)
          mismatch($sformatf("lkup_rsp_data of %s expected %s, seen %s", head.name, describe(head.data),
                             describe(lkup_rsp_data)));
      end
    end else if (lkup_rsp_data !== '0) begin
      mismatch($sformatf("lkup_rsp_data 0x%014h while lkup_rsp_valid is low", lkup_rsp_data));
    end
  end

  // One core cycle of stimulus
  // The lookup and the update of a cycle are offered together and held until both are taken.
  // A lookup is checked against the model before the update of its edge is applied.
  int tag_next = 0;

  task automatic core_cycle(input bit lookup, input logic [31:0] lpn, input string name,
                            input bit update, input logic [79:0] data);
    forever begin
      if ((!lookup || lkup_req_ready) && (!update || upd_ready))
        break;
      lkup_req_valid = 1'b0;
      upd_valid = 1'b0;
      @(negedge clk);
    end
    lkup_req_valid = lookup;
    lkup_req_lpn = lookup ? lpn : '0;
    lkup_req_tag = lookup ? 10'(tag_next) : '0;
    upd_valid = update;
    upd_data = update ? data : '0;
    if (lookup) begin
      expected_t item;
      item.edge_loaded = edge_count + 1 + LATENCY;
      item.data = model_lookup(lpn, 10'(tag_next));
      item.name = name;
      expected.push_back(item);
      tag_next++;
    end
    if (update) begin
      if (data[79:78] == OP_INSERT) begin
        model_entry[data[31:0]] = {data[40:32], data[42:41]};
      end else if (data[79:78] == OP_WORDLINE) begin
        model_state[data[40:32]] = data[44:43];
        model_slc[data[40:32]] = data[74:45];
      end
    end
    @(negedge clk);
    lkup_req_valid = 1'b0;
    upd_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    int waited = 0;
    while (expected.size() != 0 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      mismatch($sformatf("%0d results never came", expected.size()));
      expected.delete();
    end
  endtask

  function automatic logic [79:0] insert(input logic [31:0] lpn, input logic [8:0] buffer, input logic [1:0] page);
    return {OP_INSERT, 3'd0, 30'd0, 2'd0, page, buffer, lpn};
  endfunction

  function automatic logic [79:0] wordline(input logic [8:0] buffer, input logic [1:0] state, input logic [29:0] slc);
    return {OP_WORDLINE, 3'd0, slc, state, 2'd0, buffer, 32'd0};
  endfunction

  // LPNs of bank 0, at most three to a bucket
  logic [31:0] lpn_cursor = 32'h0001_0000;
  int bucket_use [256];

  function automatic logic [31:0] bank0_lpn();
    logic [31:0] h;
    forever begin
      lpn_cursor++;
      h = hash(lpn_cursor);
      if (h[2:0] == 3'd0 && bucket_use[h[10:3]] < 3) begin
        bucket_use[h[10:3]]++;
        return lpn_cursor;
      end
    end
  endfunction

  // Core reset with every client idle
  // The seed bytes are 0 after the ring reset, so the clear copies seed 0.
  task automatic core_reset();
    int waited = 0;
    @(negedge clk);
    rst_n = 1'b0;
    idle(8);
    rst_n = 1'b1;
    model_clear();
    foreach (bucket_use[bucket])
      bucket_use[bucket] = 0;
    while (!(lkup_req_ready && upd_ready && rdc_ready && rls_req_ready) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000)
      $fatal(1, "FAIL ready never rose after the core reset");
    idle(4);
  endtask

  // Ring commands
  // A command enters on falling edges of ring_clk. Bytes are read on falling edges as they leave,
  // and the header of a served command is the one with bit 5 set.
  task automatic ring_read(input logic [3:0] hop, input logic [7:0] address, input logic [7:0] value);
    logic [7:0] header_out;
    logic [7:0] address_out;
    logic [7:0] data_out;
    int waited = 0;
    @(negedge ring_clk);
    ring_in = {4'b1000, hop};
    @(negedge ring_clk);
    ring_in = address;
    @(negedge ring_clk);
    ring_in = 8'h00;
    @(negedge ring_clk);
    ring_in = 8'h00;
    while (!ring_out[7] && waited < 30) begin
      @(negedge ring_clk);
      waited++;
    end
    header_out = ring_out;
    @(negedge ring_clk);
    address_out = ring_out;
    @(negedge ring_clk);
    data_out = ring_out;
    if (header_out !== {4'b1010, hop - 4'd9})
      mismatch($sformatf("ring_out header of the read of hop %0d address 0x%02h expected 0x%02h, seen 0x%02h",
                         hop, address, {4'b1010, hop - 4'd9}, header_out));
    if (address_out !== address)
      mismatch($sformatf("ring_out address byte expected 0x%02h, seen 0x%02h", address, address_out));
    if (data_out !== value)
      mismatch($sformatf("ring_out data of the read of hop %0d address 0x%02h expected 0x%02h, seen 0x%02h",
                         hop, address, value, data_out));
    else
      $display("  ring read hop %0d address 0x%02h gave 0x%02h", hop, address, data_out);
    repeat (4) @(negedge ring_clk);
  endtask

  // Cases

  // Every descriptor is empty after a core reset (Kilwinning-RRU interface, Resets), whatever the
  // flops held at power-up, so a lookup of any stored entry is a miss. One entry of bank 0 is
  // stored for each buffer. Runs are started from random flop values, one seed per run.
  task automatic case_descriptor_reset();
    logic [31:0] lpns [BUFFERS];
    start_case("descriptor_reset");
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      lpns[buffer] = bank0_lpn();
      core_cycle(1'b0, '0, "", 1'b1, insert(lpns[buffer], 9'(buffer), 2'(buffer)));
    end
    idle(40);
    for (int buffer = 0; buffer < BUFFERS; buffer++)
      core_cycle(1'b1, lpns[buffer], $sformatf("buffer %0d", buffer), 1'b0, '0);
    drain();
  endtask

  // A read of a missing bank register returns 0, also while the status register is not 0
  // (Kilwinning-RRU interface, Configuration ring). A read complete for a zero count sets
  // dec_zero of bank 0.
  localparam logic [3:0] HOP_BANK_0 = 4'd4;

  task automatic case_ring_missing_register();
    start_case("ring_missing_register");
    for (int address = 0; address < 4; address++)
      ring_read(HOP_BANK_0, 8'(address), 8'h00);
    @(negedge clk);
    while (!rdc_ready) @(negedge clk);
    rdc_valid = 1'b1;
    rdc_bank = 3'd0;
    rdc_buf = 9'd17;
    @(negedge clk);
    rdc_valid = 1'b0;
    repeat (60) @(negedge ring_clk);
    ring_read(HOP_BANK_0, 8'h00, 8'h02);
    ring_read(HOP_BANK_0, 8'h01, 8'h00);
    ring_read(HOP_BANK_0, 8'h02, 8'h00);
    ring_read(HOP_BANK_0, 8'h03, 8'h00);
    ring_read(HOP_BANK_0, 8'h80, 8'h00);
    ring_read(HOP_BANK_0, 8'hFF, 8'h00);
  endtask

  // Lookups that meet a queued insert while state updates of its buffer and of another one wait
  // in bank 0, each expected as the order rule gives it (Kilwinning-RRU interface, Order). A filler lookup every cycle keeps the insert queued. Lookup Y reads buffer
  // low + 256 and X reads buffer low, whose bit 2 is 0, and the two state updates go in back to
  // back. The offset of lookup Y after the first update is swept, so that X's lookups meet the
  // second update at every stage of its arrival in the bank.
  task automatic case_fold_pending_conflict();
    logic [31:0] filler;
    filler = bank0_lpn();
    start_case("fold_pending_conflict");
    core_cycle(1'b0, '0, "", 1'b1, insert(filler, 9'd500, 2'd1));
    core_cycle(1'b0, '0, "", 1'b1, wordline(9'd500, STATE_SLC_COPY, 30'h0AB0_01F4));
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] lpn_x, lpn_y;
      logic [8:0] buffer_x, buffer_y;
      lpn_x = bank0_lpn();
      lpn_y = bank0_lpn();
      buffer_x = 9'(16 * offset + 8);
      buffer_y = buffer_x + 9'd256;
      core_cycle(1'b0, '0, "", 1'b1, insert(lpn_y, buffer_y, 2'd2));
      idle(30);
      for (int cycle = 0; cycle < 16; cycle++) begin
        bit update;
        logic [79:0] data;
        logic [31:0] lpn;
        string name;
        update = 1'b1;
        case (cycle)
          2: data = insert(lpn_x, buffer_x, 2'd3);
          3: data = wordline(buffer_y, STATE_SLC_COPY, 30'h1000_0000 | 30'(offset));
          4: data = wordline(buffer_x, STATE_SLC_COPY, 30'h2000_0000 | 30'(offset));
          default: update = 1'b0;
        endcase
        if (cycle == 3 + offset) begin
          lpn = lpn_y;
          name = $sformatf("Y, offset %0d", offset);
        end else if (cycle > 3 + offset && cycle <= 7 + offset) begin
          lpn = lpn_x;
          name = $sformatf("X, offset %0d", offset);
        end else begin
          lpn = filler;
          name = "filler";
        end
        core_cycle(1'b1, lpn, name, update, update ? data : '0);
      end
      drain();
      idle(20);
    end
  endtask

  // Main
  initial begin : main
    foreach (bucket_use[bucket])
      bucket_use[bucket] = 0;
    model_clear();
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    rst_n = 1'b1;
    begin
      int waited = 0;
      while (!(lkup_req_ready && upd_ready && rdc_ready) && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 2000)
        $fatal(1, "FAIL ready never rose after the power-up reset");
    end
    checking = 1'b1;
    idle(4);

    case_descriptor_reset();
    core_reset();
    case_ring_missing_register();
    core_reset();
    case_fold_pending_conflict();

    begin
      int failed = 0;
      foreach (case_order[index]) begin
        string name;
        name = case_order[index];
        if (case_errors[name] == 0) begin
          $display("PASS %s", name);
        end else begin
          $display("FAIL %s (%0d mismatches)", name, case_errors[name]);
          failed++;
        end
      end
      if (failed != 0) begin
        $display("MUTANT CASES FAIL (%0d of %0d cases)", failed, case_order.size());
        $fatal(1, "mutant cases failed");
      end
      $display("MUTANT CASES PASS (%0d cases)", case_order.size());
      $finish;
    end
  end

  initial begin : watchdog
    #2_000_000;
    $fatal(1, "FAIL watchdog expired in case %s", case_name);
  end

endmodule
