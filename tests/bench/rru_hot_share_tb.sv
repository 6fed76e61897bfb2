// Lookup and update rates with one hot bank, judged against the Kilwinning-RRU interface (Lookup
// stalls): while every lookup goes to one bank and an update is offered every cycle, with at most
// 12% of all updates going to that bank as inserts and deletes, lookups are accepted at 0.75 per
// cycle or more and updates at 0.9 per cycle or more. Without a hot bank (uniform traffic) both
// are accepted in every cycle, and every lookup returns after 12 cycles in all cases.
//
// Plusargs:
//   +stream=even     update n goes to the hot bank when floor(share * n) steps up
//   +stream=random   each update goes to the hot bank with probability share
//   +stream=uniform  lookups and updates spread over the eight banks
//   +stream=age      directed: bank 0 gets a lookup in every cycle but one in 12, so it is never
//                    starved, and one insert every 48 cycles, whose held write can then wait 10
//                    cycles; each insert must make the bank request slots by age
//   +stream=ride     directed: every lookup reads one retained entry of bank 0, and a read
//                    complete follows each result; each decrement must ride along with an
//                    increment of the same count word, so no lookup may be refused before the
//                    count can reach 240
//   +share=N         share of all updates at the hot bank, in tenths of a percent (default 110)
//   +windows=N       measured windows of 5,000 cycles (default 8)
//   +warmup=N        cycles before the first window (default 1000)
//   +seed=N          stimulus seed (default 1)
//   +min_lookups=X   lowest lookup rate a window may show (default 0.75, uniform 1.0)
//   +min_updates=X   lowest update rate a window may show (default 0.9, uniform 1.0)
//   +judge_share=N   judge only the windows whose measured share at the hot bank is at most N
//                    tenths of a percent (default: every window); the others are printed as not
//                    judged
//   +hot_lookups=N   share of the lookups that go to the hot bank, in tenths of a percent
//                    (default 1000: every lookup; the rest go to the other banks)
//   +latency=N       lookup latency that the run expects (default 12; another value is the
//                    latency check's bad input)
//
// The hot bank is bank 0. Its inserts and deletes alternate: an insert of a key that is not
// stored (random bucket, buffer and page), then a delete of the oldest entry that this stream
// inserted there, with its own buffer and page, so that its buckets neither fill nor empty. The
// other updates are inserts of new keys to banks 1 to 7 (70%) and wordline state updates (30%).
// Each window's rates are printed; the run fails if any window falls below its limits, if a
// lookup returns at any latency other than 12 cycles, or if a result is missing. Built with
// +define+HOT_SHARE_TRACE (RTL only), it also counts the cycles with a slot request and prints the
// hot bank's queue and bucket stages for +trace_from=N and +trace_cycles=N.

`timescale 1ns / 1ps

module rru_hot_share_tb;

  int latency = 12;
  localparam int WINDOW = 5000;
  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_DELETE = 2'd1;
  localparam logic [1:0] OP_WORDLINE = 2'd2;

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

  // Clocks: 850 MHz core, 100 MHz ring, the ring clock on an odd picosecond
  initial begin
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.301;
        forever #5.0 ring_clk = ~ring_clk;
      end
    join_none
  end

  // Hash of the interface with seed 0, the reset value of the seed
  function automatic logic [31:0] hash(input logic [31:0] lpn);
    logic [31:0] x0, x1, x2;
    x0 = lpn;
    x1 = x0 ^ (x0 << 13);
    x2 = x1 ^ (x1 >> 17);
    return x2 ^ (x2 << 5);
  endfunction

  function automatic logic [2:0] bank_of(input logic [31:0] lpn);
    logic [31:0] h;
    h = hash(lpn);
    return h[2:0];
  endfunction

  // A random LPN of one bank, or of any bank but 0 when other is set
  function automatic logic [31:0] random_lpn(input logic [2:0] bank, input bit other);
    logic [31:0] lpn;
    forever begin
      lpn = $urandom();
      if (other ? bank_of(lpn) != 3'd0 : bank_of(lpn) == bank)
        return lpn;
    end
  endfunction

  function automatic logic [79:0] pack(input logic [1:0] op, input logic [29:0] slc, input logic [1:0] state,
                                       input logic [1:0] page, input logic [8:0] buffer, input logic [31:0] lpn);
    return {op, 3'd0, slc, state, page, buffer, lpn};
  endfunction

  // Settings
  string stream = "even";
  int share = 110;
  int windows = 8;
  int warmup = 1000;
  int seed = 1;
  real min_lookups = 0.75;
  real min_updates = 0.9;
  int judge_share = 0;
  int hot_lookups = 1000;

  // Stimulus
  // Inputs change on falling edges of clk, and a transfer offered with its ready high is
  // accepted at the next rising edge. A lookup or update is held until it is accepted.
  int unsigned cycle = 0;
  int unsigned lookups_taken = 0;
  int unsigned updates_taken = 0;
  int unsigned hot_ops_taken = 0;
  int unsigned update_number = 0;
  bit running = 1'b0;
  bit directed = 1'b0;
  int unsigned refused = 0;
  bit hot_insert_next = 1'b1;
  logic [79:0] hot_inserted [$];
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit hot_update(input int unsigned n);
    if (stream == "even")
      return (longint'(share) * n) / 1000 != (longint'(share) * (n - 1)) / 1000;
    if (stream == "random")
      return ($urandom() % 1000) < share;
    return 1'b0;
  endfunction

  function automatic logic [79:0] next_update();
    logic [79:0] word;
    update_number++;
    if (hot_update(update_number)) begin
      if (hot_insert_next || hot_inserted.size() == 0) begin
        word = pack(OP_INSERT, 30'd0, 2'd0, 2'($urandom()), 9'($urandom()), random_lpn(3'd0, 1'b0));
        hot_inserted.push_back(word);
      end else begin
        logic [79:0] oldest;
        oldest = hot_inserted.pop_front();
        word = pack(OP_DELETE, 30'd0, 2'd0, oldest[42:41], oldest[40:32], oldest[31:0]);
      end
      hot_insert_next = !hot_insert_next;
    end else if (stream == "uniform") begin
      logic [31:0] lpn;
      lpn = $urandom();
      if ($urandom() % 10 < 7)
        word = pack(OP_INSERT, 30'd0, 2'd0, 2'($urandom()), 9'($urandom()), lpn);
      else
        word = pack(OP_WORDLINE, 30'($urandom()), 2'($urandom()), 2'd0, 9'($urandom()), 32'd0);
    end else if ($urandom() % 10 < 7) begin
      word = pack(OP_INSERT, 30'd0, 2'd0, 2'($urandom()), 9'($urandom()), random_lpn(3'd0, 1'b1));
    end else begin
      word = pack(OP_WORDLINE, 30'($urandom()), 2'($urandom()), 2'd0, 9'($urandom()), 32'd0);
    end
    return word;
  endfunction

  function automatic logic [31:0] next_lookup();
    if (stream == "uniform")
      return $urandom();
    if (hot_lookups < 1000 && $urandom() % 1000 >= hot_lookups)
      return random_lpn(3'd0, 1'b1);
    return random_lpn(3'd0, 1'b0);
  endfunction

  // Latency: the cycle in which each accepted lookup's result must be valid
  int unsigned due [$];

  always @(posedge clk) begin
    if (running) begin
      cycle <= cycle + 1;
      if (lkup_req_valid && lkup_req_ready) begin
        lookups_taken <= lookups_taken + 1;
        due.push_back(cycle + latency + 1);
      end
      if (lkup_req_valid && !lkup_req_ready)
        refused <= refused + 1;
      if (upd_valid && upd_ready) begin
        updates_taken <= updates_taken + 1;
        if (upd_data[31:0] != 32'd0 && upd_data[79:78] != OP_WORDLINE && bank_of(upd_data[31:0]) == 3'd0)
          hot_ops_taken <= hot_ops_taken + 1;
      end
    end
  end

  // The result of a lookup accepted at the edge that ends cycle c is valid in cycle c + 12.
  always @(negedge clk) begin
    if (running) begin
      if (lkup_rsp_valid) begin
        if (due.size() == 0)
          fail("lkup_rsp_valid with no lookup outstanding");
        else if (due[0] != cycle)
          fail($sformatf("result due in cycle %0d came in cycle %0d", due[0], cycle));
        if (due.size() != 0)
          void'(due.pop_front());
      end else if (due.size() != 0 && due[0] < cycle) begin
        fail($sformatf("result due in cycle %0d never came", due[0]));
        void'(due.pop_front());
      end
    end
  end

  always @(negedge clk) begin
    if (running) begin
      if (lkup_req_valid && lkup_req_ready && stream != "ride") begin
        lkup_req_lpn <= next_lookup();
        lkup_req_tag <= lkup_req_tag + 10'd1;
      end
      if (upd_valid && upd_ready && !directed)
        upd_data <= next_update();
    end
  end

  // Read completes of the ride case, one for each result of kind retained
  logic [11:0] completes [$];
  int unsigned completes_taken = 0;

  always @(posedge clk) begin
    if (running && rdc_valid && rdc_ready) begin
      void'(completes.pop_front());
      completes_taken <= completes_taken + 1;
    end
  end

  always @(negedge clk) begin
    if (running && stream == "ride" && lkup_rsp_valid && lkup_rsp_data[11:10] == 2'd1)
      completes.push_back({lkup_rsp_data[14:12], lkup_rsp_data[23:15]});
    rdc_valid <= running && completes.size() != 0;
    rdc_bank <= completes.size() != 0 ? completes[0][11:9] : '0;
    rdc_buf <= completes.size() != 0 ? completes[0][8:0] : '0;
  end

  // One update, held until it is taken
  task automatic offer_update(input logic [79:0] word);
    int unsigned taken_before;
    taken_before = updates_taken;
    upd_data = word;
    upd_valid = 1'b1;
    while (updates_taken == taken_before)
      @(negedge clk);
    upd_valid = 1'b0;
  endtask

  // Age requests of a bank that is never starved
  task automatic case_age(output int inserts, output int unsigned refused_after);
    int unsigned start;
    fork
      forever begin
        lkup_req_valid = cycle % 12 != 11;
        @(negedge clk);
      end
    join_none
    repeat (100) @(negedge clk);
    start = refused;
    inserts = 0;
    for (int index = 0; index < 20; index++) begin
      offer_update(pack(OP_INSERT, 30'd0, 2'd0, 2'($urandom()), 9'($urandom()), random_lpn(3'd0, 1'b0)));
      inserts++;
      repeat (47) @(negedge clk);
    end
    refused_after = refused - start;
  endtask

  // Decrements that ride along with the increments of a hot buffer
  // Every lookup increments the buffer's count, and the read completes can't keep up (the credit
  // loop takes about 0.7 per cycle), so the count climbs, but it can't reach 240 within 230 cycles
  // of the first lookup. Until then every waiting decrement pops with an increment of its word and
  // never waits eight cycles, so no slot is requested and no lookup may be refused.
  task automatic case_ride(output int unsigned refused_after);
    logic [31:0] lpn;
    int unsigned start;
    lpn = random_lpn(3'd0, 1'b0);
    offer_update(pack(OP_INSERT, 30'd0, 2'd0, 2'd1, 9'd5, lpn));
    offer_update(pack(OP_WORDLINE, 30'd0, 2'd1, 2'd0, 9'd5, 32'd0));
    repeat (40) @(negedge clk);
    start = refused;
    lkup_req_lpn = lpn;
    lkup_req_valid = 1'b1;
    repeat (230) @(negedge clk);
    refused_after = refused - start;
    lkup_req_valid = 1'b0;
    repeat (60) @(negedge clk);
  endtask

`ifdef HOT_SHARE_TRACE
  // Trace of the hot bank's queue, slot requests and bucket stages, for the cycles named by
  // +trace_from=N and +trace_cycles=N (RTL only)
  int trace_from = -1;
  int trace_cycles = 60;
  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_cycles=%d", trace_cycles));
  end
  int slot_cycles = 0;
  int hot_slot_pulses = 0;
  always @(posedge clk) begin
    if (running && dut.bank_slot_req != '0)
      slot_cycles++;
    if (running && dut.u_bank_0.slot_req)
      hot_slot_pulses++;
  end
  always @(negedge clk) begin
    if (running && trace_from >= 0 && cycle >= trace_from && cycle < trace_from + trace_cycles)
      $display("TRACE %0d valid %b started %b slot_req %b lookup %b read %b apply %b accept %b held %b",
               cycle, dut.u_bank_0.u_queue.valid, dut.u_bank_0.u_queue.started, dut.u_bank_0.slot_req,
               dut.u_bank_0.lookup_valid, dut.u_bank_0.read_start, dut.u_bank_0.apply_valid,
               dut.u_bank_0.apply_accept, dut.u_bank_0.held_valid);
  end
`endif

  // Main
  initial begin : main
    int measured_lookups [$];
    int measured_updates [$];
    int measured_hot [$];
    int failed_windows = 0;
    int judged_windows = 0;
    real lowest_lookups = 2.0;
    real lowest_updates = 2.0;
    string text;

    void'($value$plusargs("stream=%s", stream));
    void'($value$plusargs("share=%d", share));
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("seed=%d", seed));
    if (stream == "uniform") begin
      min_lookups = 1.0;
      min_updates = 1.0;
    end
    void'($value$plusargs("min_lookups=%f", min_lookups));
    void'($value$plusargs("min_updates=%f", min_updates));
    void'($value$plusargs("judge_share=%d", judge_share));
    void'($value$plusargs("hot_lookups=%d", hot_lookups));
    void'($value$plusargs("latency=%d", latency));
    if (stream != "even" && stream != "random" && stream != "uniform" && stream != "age" && stream != "ride")
      $fatal(1, "FAIL unknown stream %s", stream);
    void'($urandom(seed));
    $display("HOT SHARE stream %s share %0d.%0d%% windows %0d warmup %0d seed %0d", stream, share / 10, share % 10,
             windows, warmup, seed);

    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    rst_n = 1'b1;
    begin
      int waited = 0;
      while (!(lkup_req_ready && upd_ready) && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 2000)
        $fatal(1, "FAIL ready never rose after the reset");
    end

    // Directed cases
    if (stream == "age" || stream == "ride") begin
      int inserts;
      int unsigned refused_after;
      directed = 1'b1;
      lkup_req_lpn = next_lookup();
      running = 1'b1;
      if (stream == "age") begin
        case_age(inserts, refused_after);
        $display("age: %0d inserts, %0d lookups refused", inserts, refused_after);
        if (refused_after < 2 * inserts)
          fail($sformatf("%0d inserts at a bank that is never starved made only %0d lookups refused, two for each expected",
                         inserts, refused_after));
      end else begin
        case_ride(refused_after);
        $display("ride: %0d read completes taken, %0d lookups refused", completes_taken, refused_after);
        if (refused_after != 0)
          fail($sformatf("%0d lookups refused while every decrement could ride along", refused_after));
        if (completes_taken < 150)
          fail($sformatf("only %0d read completes were taken", completes_taken));
      end
      lkup_req_valid = 1'b0;
      disable fork;
      repeat (latency + 4) @(negedge clk);
      running = 1'b0;
      if (due.size() != 0)
        fail($sformatf("%0d results never came", due.size()));
      if (errors != 0) begin
        $display("HOT SHARE FAIL stream %s: %0d errors", stream, errors);
        $fatal(1, "hot share failed");
      end
      $display("HOT SHARE PASS stream %s", stream);
      $finish;
    end

    // Offer a lookup and an update in every cycle from here on
    lkup_req_lpn = next_lookup();
    upd_data = next_update();
    lkup_req_valid = 1'b1;
    upd_valid = 1'b1;
    running = 1'b1;
    repeat (warmup) @(negedge clk);

    for (int window = 0; window < windows; window++) begin
      int unsigned lookups_start, updates_start, hot_start;
      real lookup_rate, update_rate;
      lookups_start = lookups_taken;
      updates_start = updates_taken;
      hot_start = hot_ops_taken;
      repeat (WINDOW) @(negedge clk);
      lookup_rate = real'(lookups_taken - lookups_start) / WINDOW;
      update_rate = real'(updates_taken - updates_start) / WINDOW;
      if (judge_share != 0 && 1000 * (hot_ops_taken - hot_start) > judge_share * (updates_taken - updates_start)) begin
        text = "over";
      end else begin
        judged_windows++;
        text = "ok  ";
        if (lookup_rate < min_lookups || update_rate < min_updates) begin
          text = "LOW ";
          failed_windows++;
        end
        if (lookup_rate < lowest_lookups)
          lowest_lookups = lookup_rate;
        if (update_rate < lowest_updates)
          lowest_updates = update_rate;
      end
      $display("%s window %0d: %.4f lookups and %.4f updates per cycle, %0d inserts and deletes at the hot bank (%.2f%% of updates)",
               text, window, lookup_rate, update_rate, hot_ops_taken - hot_start,
               100.0 * (hot_ops_taken - hot_start) / real'(updates_taken - updates_start));
    end

    lkup_req_valid = 1'b0;
    upd_valid = 1'b0;
    repeat (latency + 4) @(negedge clk);
    running = 1'b0;
    if (due.size() != 0)
      fail($sformatf("%0d results never came", due.size()));

`ifdef HOT_SHARE_TRACE
    $display("PROBE %0d cycles with a slot request, %0d pulses of the hot bank, %0d inserts and deletes taken there",
             slot_cycles, hot_slot_pulses, hot_ops_taken);
`endif
    $display("lowest: %.4f lookups and %.4f updates per cycle (limits %.2f and %.2f), %0d of %0d windows judged",
             lowest_lookups, lowest_updates, min_lookups, min_updates, judged_windows, windows);
    $display("TOTAL %0d lookups and %0d updates taken in %0d cycles", lookups_taken, updates_taken, cycle);
    if (judged_windows == 0)
      fail("no window was judged");
    if (failed_windows != 0 || errors != 0) begin
      $display("HOT SHARE FAIL stream %s share %0d.%0d%%: %0d of %0d windows below the limits, %0d latency errors",
               stream, share / 10, share % 10, failed_windows, windows, errors);
      $fatal(1, "hot share failed");
    end
    $display("HOT SHARE PASS stream %s share %0d.%0d%%: %0d windows", stream, share / 10, share % 10, windows);
    $finish;
  end

  initial begin : watchdog
    #50_000_000;
    $fatal(1, "FAIL watchdog expired");
  end

endmodule
