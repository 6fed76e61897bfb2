// Stimulus, scoreboard and runs of the Kilwinning-RRU testbench

`timescale 1ns / 1ps

package rru_bench_pkg;

  import rru_ref_pkg::*;

  // Bounds the bench holds the design to
  localparam int CLEAR_MIN_CYCLES = 256;
  localparam int READY_AFTER_RESET = 1500;

  // Edges from a core reset release to the four readies, the same at every reset. A
  // synchronizer stage lost or added moves it by one.
  localparam int READY_DELAY = 265;

  // A port that has taken nothing for this long has empty queues behind it
  localparam int QUIET_CYCLES = 200;
  localparam int STALL_BOUND = 300;
  localparam int HOT_QUEUE_BOUND = 64;
  localparam int RING_LATENCY = 9;
  localparam int MIRROR_DELAY = 48;
  localparam int WATCHDOG_CYCLES = 40000;

  // A token needs a free descriptor and count slot in each of the eight banks, and a
  // slot request frees one after eight cycles of waiting, so 256 cycles is generous.
  localparam int RELEASE_BOUND = 256;

  // Long enough for a token to pass all eight banks of a quiet unit several times
  localparam int TOKEN_HOLD = 100;

  localparam int PORT_LOOKUP = 0;
  localparam int PORT_UPDATE = 1;
  localparam int PORT_READ_COMPLETE = 2;
  localparam int PORT_RELEASE = 3;
  localparam string PORT_NAMES[4] = '{"lookup", "update", "read complete", "release"};

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_POOL = 1;
  localparam int SOURCE_LIST = 2;

  // Outputs of the design as sampled at a rising clock edge
  typedef struct {
    logic lkup_req_ready;
    logic upd_ready;
    logic rdc_ready;
    logic rls_req_ready;
    logic lkup_rsp_valid;
    logic [55:0] lkup_rsp_data;
    logic rls_gnt_valid;
    logic [8:0] rls_gnt_buf;
  } core_outputs_t;

  typedef bit [31:0] word_queue_t[$];
  typedef bit [79:0] update_queue_t[$];
  typedef int int_queue_t[$];

  typedef struct {
    int serial;
    longint not_before;
    bit [31:0] lpn;
  } lookup_item_t;

  typedef struct {
    int serial;
    longint not_before;
    bit [79:0] data;
  } update_item_t;

  typedef struct {
    int serial;
    longint not_before;
    bit [2:0] bank;
    bit [8:0] buffer;
  } read_item_t;

  typedef struct {
    int serial;
    longint not_before;
    bit [8:0] buffer;
  } release_item_t;

  localparam int MAX_ALTERNATIVES = 4;

  typedef struct {
    int serial;
    longint accepted;
    longint due;
    bit [55:0] data;
    bit [31:0] lpn;
    int alternative_count;
    bit [MAX_ALTERNATIVES-1:0][55:0] alternatives;
  } expect_t;

  typedef struct {
    int id;
    bit write;
    bit [3:0] hop;
    bit [7:0] address;
    bit [7:0] data;
  } ring_command_t;

  typedef struct {
    longint due;
    bit [7:0] value;
    bit exact;
    int id;
  } ring_expect_t;

  class rru_bench;

    virtual rru_bench_if ports;

    // Run settings
    real period_ns = 1.176;
    string test_name = "workload";
    int unsigned run_seed = 1;

    // Scoreboard state
    rru_ref_model model;
    bit [31:0] ring_seed = 32'd0;
    longint cycle = 0;
    longint rcycle = 0;
    int errors = 0;
    string first_error = "";
    bit finished = 1'b0;
    string figures[$];

    // Random numbers, identical in every simulator for one seed
    bit [63:0] rng_state = 64'h2545_F491_4F6C_DD1D;

    function bit [31:0] rand32();
      rng_state = rng_state ^ (rng_state >> 12);
      rng_state = rng_state ^ (rng_state << 25);
      rng_state = rng_state ^ (rng_state >> 27);
      return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int n);
      return int'(rand32() % 32'(n));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int p);
      return below(100) < p;
    endfunction

    // Failures and figures
    function void fail(string message);
      if (finished)
        return;
      errors++;
      if (errors == 1)
        first_error = message;
      if (errors <= 40)
        $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    endfunction

    function string ratio(longint numerator, longint denominator);
      longint scaled;
      if (denominator <= 0)
        return "0.0000";
      scaled = numerator * 10000 / denominator;
      return $sformatf("%0d.%04d", scaled / 10000, scaled % 10000);
    endfunction

    function void figure(string name, string value);
      figures.push_back($sformatf("FIGURE %s %s", name, value));
    endfunction

    function void require(string event_name, int minimum);
      if (model.seen(event_name) < minimum)
        fail($sformatf("run did not exercise %s (%0d seen, %0d wanted)", event_name, model.seen(event_name), minimum));
    endfunction

    // Port words with random values in every ignored field. Each draw is a statement of its
    // own, because the order in which operands are evaluated differs between simulators.
    function bit [79:0] junk_word();
      bit [79:0] word;
      word[31:0] = rand32();
      word[63:32] = rand32();
      word[79:64] = 16'(rand32());
      return word;
    endfunction

    function bit [79:0] insert_word(bit [31:0] lpn, int buffer, int page);
      bit [79:0] junk;
      junk = junk_word();
      return pack_update(OP_INSERT, junk[74:45], junk[44:43], 2'(page), 9'(buffer), lpn, junk[77:75]);
    endfunction

    function bit [79:0] delete_word(bit [31:0] lpn, int buffer, int page);
      bit [79:0] junk;
      junk = junk_word();
      return pack_update(OP_DELETE, junk[74:45], junk[44:43], 2'(page), 9'(buffer), lpn, junk[77:75]);
    endfunction

    function bit [79:0] state_word(int buffer, bit [1:0] state, bit [29:0] slc);
      bit [79:0] junk;
      junk = junk_word();
      return pack_update(OP_STATE, slc, state, junk[42:41], 9'(buffer), junk[31:0], junk[77:75]);
    endfunction

    function bit [79:0] reserved_word();
      bit [79:0] junk;
      junk = junk_word();
      return {OP_RESERVED, junk[77:0]};
    endfunction

    function bit [79:0] stale_delete_word(bit [31:0] lpn);
      int buffer;
      int page;
      buffer = below(NUM_BUFFERS);
      page = below(4);
      return delete_word(lpn, buffer, page);
    endfunction

    function bit [79:0] random_state_word(int buffer);
      bit [1:0] state;
      bit [29:0] slc;
      state = pick_state();
      slc = 30'(rand32());
      return state_word(buffer, state, slc);
    endfunction

    // Request queues, one per port
    int serial = 0;
    longint accept_cycle[int];
    lookup_item_t lookup_queue[$];
    update_item_t update_queue[$];
    read_item_t read_queue[$];
    release_item_t release_queue[$];

    function int push_lookup(bit [31:0] lpn, longint not_before = 0);
      lookup_item_t item;
      serial++;
      item.serial = serial;
      item.not_before = not_before;
      item.lpn = lpn;
      lookup_queue.push_back(item);
      return serial;
    endfunction

    function int push_update(bit [79:0] data, longint not_before = 0);
      update_item_t item;
      serial++;
      item.serial = serial;
      item.not_before = not_before;
      item.data = data;
      update_queue.push_back(item);
      return serial;
    endfunction

    function int push_read_complete(int bank, int buffer, longint not_before = 0);
      read_item_t item;
      serial++;
      item.serial = serial;
      item.not_before = not_before;
      item.bank = 3'(bank);
      item.buffer = 9'(buffer);
      read_queue.push_back(item);
      return serial;
    endfunction

    function int push_release(int buffer, longint not_before = 0);
      release_item_t item;
      serial++;
      item.serial = serial;
      item.not_before = not_before;
      item.buffer = 9'(buffer);
      release_queue.push_back(item);
      return serial;
    endfunction

    // Traffic sources
    int lookup_source = SOURCE_NONE;
    int update_source = SOURCE_NONE;
    int lookup_offer_pct = 100;
    int update_offer_pct = 100;
    int pool_lookup_pct = 85;
    int insert_pct = 45;
    int delete_pct = 20;
    int reserved_pct = 0;
    int delete_exact_pct = 85;
    int buffer_low = 0;
    int buffer_high = 63;
    bit [31:0] pool[$];
    bit [31:0] lookup_list[$];
    bit [10:0] host_entry[bit [31:0]];
    bit in_release[int];

    // Read completes for retained results, as the host read pipeline sends them
    bit auto_read_complete = 1'b1;
    int read_delay_min = 2;
    int read_delay_max = 10;
    read_item_t retained_reads[$];

    function bit [1:0] pick_state();
      int r;
      r = below(100);
      if (r < 35)
        return STATE_RETAINED;
      if (r < 70)
        return STATE_SLC;
      if (r < 90)
        return STATE_DONE;
      return STATE_EMPTY;
    endfunction

    function int open_buffer();
      int buffer;
      repeat (8) begin
        buffer = between(buffer_low, buffer_high);
        if (!in_release.exists(buffer) &&
            (model.desc_state[buffer] == STATE_RETAINED || model.desc_state[buffer] == STATE_SLC))
          return buffer;
      end
      return -1;
    endfunction

    function bit [31:0] gen_lookup();
      if (lookup_source == SOURCE_LIST && lookup_list.size() != 0)
        return lookup_list[below(lookup_list.size())];
      if (pool.size() != 0 && percent(pool_lookup_pct))
        return pool[below(pool.size())];
      return rand32();
    endfunction

    function bit [79:0] gen_update();
      int r;
      int buffer;
      bit [31:0] lpn;
      bit [1:0] page;
      bit [10:0] entry;
      r = below(100);
      if (pool.size() == 0)
        r = 99;
      if (r < insert_pct) begin
        lpn = pool[below(pool.size())];
        buffer = open_buffer();
        page = 2'(rand32());
        if (buffer >= 0) begin
          host_entry[lpn] = {9'(buffer), page};
          return insert_word(lpn, buffer, page);
        end
      end else if (r < insert_pct + delete_pct) begin
        lpn = pool[below(pool.size())];
        if (host_entry.exists(lpn) && percent(delete_exact_pct)) begin
          entry = host_entry[lpn];
          host_entry.delete(lpn);
          return delete_word(lpn, entry[10:2], entry[1:0]);
        end
        return stale_delete_word(lpn);
      end else if (r < insert_pct + delete_pct + reserved_pct) begin
        return reserved_word();
      end
      repeat (8) begin
        buffer = between(buffer_low, buffer_high);
        if (!in_release.exists(buffer))
          return random_state_word(buffer);
      end
      return stale_delete_word(rand32());
    endfunction

    // Driver, changing inputs on the falling edge away from the sampling edge
    bit lookup_taken = 1'b0;
    bit update_taken = 1'b0;
    bit read_taken = 1'b0;
    bit release_taken = 1'b0;
    int offered_lookup = 0;
    int offered_update = 0;
    int offered_read = 0;
    int offered_release = 0;
    bit [9:0] next_tag = 10'd0;

    function void drive_ports();
      longint next_edge;
      lookup_item_t lookup_item;
      update_item_t update_item;
      read_item_t read_item;
      release_item_t release_item;
      next_edge = cycle + 1;

      // Lookup port
      if (lookup_taken) begin
        ports.lkup_req_valid = 1'b0;
        lookup_taken = 1'b0;
      end
      if (!ports.lkup_req_valid) begin
        if (lookup_queue.size() == 0 && lookup_source != SOURCE_NONE && percent(lookup_offer_pct))
          void'(push_lookup(gen_lookup()));
        if (lookup_queue.size() != 0 && lookup_queue[0].not_before <= next_edge) begin
          lookup_item = lookup_queue.pop_front();
          ports.lkup_req_valid = 1'b1;
          ports.lkup_req_lpn = lookup_item.lpn;
          ports.lkup_req_tag = next_tag;
          next_tag++;
          offered_lookup = lookup_item.serial;
        end else begin
          ports.lkup_req_lpn = rand32();
          ports.lkup_req_tag = 10'(rand32());
        end
      end

      // Update port
      if (update_taken) begin
        ports.upd_valid = 1'b0;
        update_taken = 1'b0;
      end
      if (!ports.upd_valid) begin
        if (update_queue.size() == 0 && update_source != SOURCE_NONE && percent(update_offer_pct))
          void'(push_update(gen_update()));
        if (update_queue.size() != 0 && update_queue[0].not_before <= next_edge) begin
          update_item = update_queue.pop_front();
          ports.upd_valid = 1'b1;
          ports.upd_data = update_item.data;
          offered_update = update_item.serial;
        end else begin
          ports.upd_data = junk_word();
        end
      end

      // Read complete port
      if (read_taken) begin
        ports.rdc_valid = 1'b0;
        read_taken = 1'b0;
      end
      if (!ports.rdc_valid) begin
        if (read_queue.size() != 0 && read_queue[0].not_before <= next_edge) begin
          read_item = read_queue.pop_front();
          ports.rdc_valid = 1'b1;
          ports.rdc_bank = read_item.bank;
          ports.rdc_buf = read_item.buffer;
          offered_read = read_item.serial;
        end else begin
          ports.rdc_bank = 3'(rand32());
          ports.rdc_buf = 9'(rand32());
        end
      end

      // Release port
      if (release_taken) begin
        ports.rls_req_valid = 1'b0;
        release_taken = 1'b0;
      end
      if (!ports.rls_req_valid) begin
        if (release_queue.size() != 0 && release_queue[0].not_before <= next_edge) begin
          release_item = release_queue.pop_front();
          ports.rls_req_valid = 1'b1;
          ports.rls_req_buf = release_item.buffer;
          offered_release = release_item.serial;
        end else begin
          ports.rls_req_buf = 9'(rand32());
        end
      end
    endfunction

    // Monitor and scoreboard state
    core_outputs_t seen;
    expect_t expect_queue[$];
    bit in_reset = 1'b0;
    bit init_done = 1'b0;
    int reset_low_cycles = 0;
    bit reset_asserted = 1'b0;
    bit reset_pulsed = 1'b0;
    int since_release = 0;
    bit reset_reported = 1'b0;
    bit port_up[4];
    bit first_offered[4];
    int resets_seen = 0;

    longint lookups_accepted = 0;
    longint updates_accepted = 0;
    longint reads_accepted = 0;
    longint releases_accepted = 0;
    longint responses_seen = 0;
    longint grants_seen = 0;
    longint grant_cycles[$];
    bit [55:0] result_of[int];
    int max_latency = 0;
    int min_latency = 1000;

    bit release_pending = 1'b0;
    bit [8:0] release_buffer = 9'd0;
    longint release_clear_since = -1;
    bit release_ready_reported = 1'b0;
    int max_release_wait = 0;

    int low_run[4];
    int low_run_max[4];
    longint low_cycles[4];
    bit unknown_reported = 1'b0;

    longint last_charge[4];
    longint last_activity = 0;
    bit [3:0] quiet_reported = 4'b0000;

    function void retained_response(bit [55:0] data);
      read_item_t read;
      read.serial = 0;
      read.not_before = 0;
      read.bank = data[14:12];
      read.buffer = data[23:15];
      if (auto_read_complete)
        void'(push_read_complete(read.bank, read.buffer, cycle + between(read_delay_min, read_delay_max)));
      else
        retained_reads.push_back(read);
    endfunction

    function void enter_reset();
      in_reset = 1'b1;
      for (int p = 0; p < 4; p++) begin
        port_up[p] = 1'b0;
        first_offered[p] = 1'b0;
        low_run[p] = 0;
      end
      model.reset(ring_seed);
      note_activity();
      expect_queue.delete();
      release_pending = 1'b0;
      release_clear_since = -1;
      in_release.delete();
      host_entry.delete();

      // A release still queued or offered is taken after the clear, and its buffer stays
      // out of the random state updates until its grant
      foreach (release_queue[i])
        in_release[int'(release_queue[i].buffer)] = 1'b1;
      if (ports.rls_req_valid)
        in_release[int'(ports.rls_req_buf)] = 1'b1;
    endfunction

    function void reset_edge();
      if (!reset_asserted) begin
        reset_asserted = 1'b1;
        reset_low_cycles = 0;
        reset_reported = 1'b0;
        resets_seen++;
        if (!in_reset)
          enter_reset();
      end
      reset_low_cycles++;
      since_release = 0;

      // Power-on state is judged only once the reset has had a few edges to act. At the first
      // edge after a later assertion every ready must already be low, so that no transfer is
      // accepted, while a result or grant loaded before the assertion may still show.
      if (!init_done && reset_low_cycles <= 8)
        return;
      if (reset_low_cycles == 1) begin
        if (seen.lkup_req_ready !== 1'b0 || seen.upd_ready !== 1'b0 || seen.rdc_ready !== 1'b0 ||
            seen.rls_req_ready !== 1'b0) begin
          fail($sformatf("ready high at the first edge of core reset: lookup %b update %b read complete %b release %b",
                         seen.lkup_req_ready, seen.upd_ready, seen.rdc_ready, seen.rls_req_ready));
          reset_reported = 1'b1;
        end
        return;
      end
      if (reset_reported)
        return;
      if (seen.lkup_req_ready !== 1'b0 || seen.upd_ready !== 1'b0 || seen.rdc_ready !== 1'b0 ||
          seen.rls_req_ready !== 1'b0 || seen.lkup_rsp_valid !== 1'b0 || seen.rls_gnt_valid !== 1'b0 ||
          seen.lkup_rsp_data !== 56'd0) begin
        fail($sformatf("outputs not idle at edge %0d of core reset: ready lookup %b update %b read complete %b release %b, lkup_rsp_valid %b, rls_gnt_valid %b, lkup_rsp_data %h",
                       reset_low_cycles, seen.lkup_req_ready, seen.upd_ready, seen.rdc_ready, seen.rls_req_ready,
                       seen.lkup_rsp_valid, seen.rls_gnt_valid, seen.lkup_rsp_data));
        reset_reported = 1'b1;
      end
    endfunction

    function void after_reset_edge();
      logic [3:0] ready;
      logic [3:0] valid;
      since_release++;
      if (since_release == 1)
        model.seed = ring_seed;
      ready = sampled_readies();
      valid[PORT_LOOKUP] = ports.lkup_req_valid;
      valid[PORT_UPDATE] = ports.upd_valid;
      valid[PORT_READ_COMPLETE] = ports.rdc_valid;
      valid[PORT_RELEASE] = ports.rls_req_valid;
      for (int p = 0; p < 4; p++) begin
        if (!port_up[p] && ready[p] === 1'b1) begin
          port_up[p] = 1'b1;
          first_offered[p] = valid[p];
          if (since_release <= CLEAR_MIN_CYCLES)
            fail($sformatf("%s port ready %0d cycles after core reset release, before the clear can finish",
                           PORT_NAMES[p], since_release));
          else if (since_release != READY_DELAY)
            fail($sformatf("%s port ready at edge %0d after core reset release, %0d at every other reset",
                           PORT_NAMES[p], since_release, READY_DELAY));
        end
      end
      if (port_up[0] && port_up[1] && port_up[2] && port_up[3]) begin
        in_reset = 1'b0;
        init_done = 1'b1;
      end else if (since_release > READY_AFTER_RESET) begin
        fail($sformatf("ports not ready %0d cycles after core reset release (lookup %b update %b read complete %b release %b)",
                       since_release, port_up[0], port_up[1], port_up[2], port_up[3]));
        in_reset = 1'b0;
        init_done = 1'b1;
      end
    endfunction

    function logic [3:0] sampled_readies();
      logic [3:0] ready;
      ready[PORT_LOOKUP] = seen.lkup_req_ready;
      ready[PORT_UPDATE] = seen.upd_ready;
      ready[PORT_READ_COMPLETE] = seen.rdc_ready;
      ready[PORT_RELEASE] = seen.rls_req_ready;
      return ready;
    endfunction

    function void check_unknown();
      if (unknown_reported)
        return;
      if ($isunknown({seen.lkup_req_ready, seen.upd_ready, seen.rdc_ready, seen.rls_req_ready, seen.lkup_rsp_valid, seen.rls_gnt_valid})) begin
        fail($sformatf("control output unknown: lkup_req_ready %b upd_ready %b rdc_ready %b rls_req_ready %b lkup_rsp_valid %b rls_gnt_valid %b",
                       seen.lkup_req_ready, seen.upd_ready, seen.rdc_ready, seen.rls_req_ready, seen.lkup_rsp_valid, seen.rls_gnt_valid));
        unknown_reported = 1'b1;
      end
    endfunction

    function void check_responses();
      expect_t expected;
      int latency;
      if (expect_queue.size() != 0 && expect_queue[0].due == cycle) begin
        expected = expect_queue.pop_front();
        if (seen.lkup_rsp_valid !== 1'b1) begin
          fail($sformatf("no result for lookup of %h accepted at cycle %0d (lkup_rsp_valid %b)",
                         expected.lpn, expected.accepted, seen.lkup_rsp_valid));
        end else begin
          responses_seen++;
          latency = int'(cycle - expected.accepted - 1);
          if (latency > max_latency)
            max_latency = latency;
          if (latency < min_latency)
            min_latency = latency;
          for (int i = 0; i < expected.alternative_count; i++) begin
            if (seen.lkup_rsp_data === expected.alternatives[i]) begin
              model.take_alternative(expected.data, expected.alternatives[i]);
              expected.data = expected.alternatives[i];
            end
          end
          result_of[expected.serial] = seen.lkup_rsp_data;
          if (seen.lkup_rsp_data !== expected.data)
            fail($sformatf("result for lpn %h accepted at cycle %0d: got %s, expected %s%s",
                           expected.lpn, expected.accepted, result_text(seen.lkup_rsp_data), result_text(expected.data),
                           allowed_text(expected)));
          if (expected.data[11:10] == KIND_RETAINED)
            retained_response(expected.data);
        end
      end else if (seen.lkup_rsp_valid !== 1'b0) begin
        fail($sformatf("lkup_rsp_valid %b with no lookup due (%0d waiting, next due at cycle %0d): %s",
                       seen.lkup_rsp_valid, expect_queue.size(),
                       expect_queue.size() != 0 ? expect_queue[0].due : 0, result_text(seen.lkup_rsp_data)));
        if (expect_queue.size() != 0 && expect_queue[0].due > cycle && seen.lkup_rsp_data === expect_queue[0].data) begin
          expected = expect_queue.pop_front();
          latency = int'(cycle - expected.accepted - 1);
          if (latency < min_latency)
            min_latency = latency;
        end
      end
      if (seen.lkup_rsp_valid !== 1'b1 && seen.lkup_rsp_data !== 56'd0)
        fail($sformatf("lkup_rsp_data %h while lkup_rsp_valid is %b", seen.lkup_rsp_data, seen.lkup_rsp_valid));
    endfunction

    function string allowed_text(expect_t expected);
      string text;
      text = "";
      for (int i = 0; i < expected.alternative_count; i++)
        text = {text, " or ", result_text(expected.alternatives[i])};
      return text;
    endfunction

    function void check_grant();
      int wait_cycles;
      if (seen.rls_gnt_valid !== 1'b1)
        return;
      grants_seen++;
      grant_cycles.push_back(cycle);
      if (!release_pending) begin
        fail($sformatf("grant of buffer %0d with no release in progress", seen.rls_gnt_buf));
        return;
      end
      if (seen.rls_gnt_buf !== release_buffer)
        fail($sformatf("grant of buffer %0d, release in progress is for buffer %0d", seen.rls_gnt_buf, release_buffer));
      else if (!model.buffer_clear(release_buffer))
        fail($sformatf("grant of buffer %0d while its state is %0d and %0d reads are outstanding",
                       release_buffer, model.desc_state[release_buffer], model.buffer_reads(release_buffer)));
      wait_cycles = release_clear_since < 0 ? 0 : int'(cycle - release_clear_since);
      if (wait_cycles > max_release_wait)
        max_release_wait = wait_cycles;
      release_pending = 1'b0;
      model.close_release();
      last_activity = cycle;
      in_release.delete(int'(release_buffer));
    endfunction

    function void take_requests();
      bit [55:0] predicted;
      expect_t entry;

      // Lookups see only updates accepted at earlier edges
      model.now = cycle;
      if (ports.lkup_req_valid && seen.lkup_req_ready === 1'b1) begin
        predicted = model.lookup(ports.lkup_req_lpn, ports.lkup_req_tag);
        entry.serial = offered_lookup;
        entry.accepted = cycle;
        entry.due = cycle + LOOKUP_LATENCY + 1;
        entry.data = predicted;
        entry.lpn = ports.lkup_req_lpn;
        entry.alternative_count = 0;
        entry.alternatives = '0;
        foreach (model.alternatives[i]) begin
          if (i < MAX_ALTERNATIVES) begin
            entry.alternatives[i] = model.alternatives[i];
            entry.alternative_count++;
          end else begin
            fail($sformatf("lookup of %h at cycle %0d allows more than %0d results", ports.lkup_req_lpn, cycle,
                           MAX_ALTERNATIVES + 1));
          end
        end
        expect_queue.push_back(entry);
        last_activity = cycle;
        accept_cycle[offered_lookup] = cycle;
        lookup_taken = 1'b1;
        lookups_accepted++;
        if (predicted[11:10] == KIND_RETAINED && model.count[predicted[14:12]][predicted[23:15]] > COUNT_MAX)
          fail($sformatf("count of bank %0d buffer %0d would wrap: lookup accepted at %0d reads",
                         predicted[14:12], predicted[23:15], model.count[predicted[14:12]][predicted[23:15]]));
      end

      if (ports.rdc_valid && seen.rdc_ready === 1'b1) begin
        void'(model.decrement(ports.rdc_bank, ports.rdc_buf));
        last_activity = cycle;
        last_charge[PORT_READ_COMPLETE] = cycle;
        accept_cycle[offered_read] = cycle;
        read_taken = 1'b1;
        reads_accepted++;
      end

      // A release opens before the state update of its own edge, which must not set its buffer
      // retained
      if (release_pending && seen.rls_req_ready === 1'b1 && !release_ready_reported) begin
        fail($sformatf("rls_req_ready high while the release of buffer %0d is in progress", release_buffer));
        release_ready_reported = 1'b1;
      end
      if (ports.rls_req_valid && seen.rls_req_ready === 1'b1) begin
        if (!release_pending) begin
          release_pending = 1'b1;
          release_buffer = ports.rls_req_buf;
          release_clear_since = -1;
          release_ready_reported = 1'b0;
          model.open_release(ports.rls_req_buf);
        end
        last_activity = cycle;
        accept_cycle[offered_release] = cycle;
        release_taken = 1'b1;
        releases_accepted++;
      end

      if (ports.upd_valid && seen.upd_ready === 1'b1) begin
        model.apply_update(ports.upd_data);
        last_activity = cycle;
        if (ports.upd_data[79:78] == OP_INSERT || ports.upd_data[79:78] == OP_DELETE)
          last_charge[PORT_UPDATE] = cycle;
        accept_cycle[offered_update] = cycle;
        update_taken = 1'b1;
        updates_accepted++;
      end
    endfunction

    function void watch_release();
      if (!release_pending)
        return;
      if (!model.buffer_clear(release_buffer)) begin
        release_clear_since = -1;
      end else if (release_clear_since < 0) begin
        release_clear_since = cycle;
      end else if (cycle - release_clear_since == RELEASE_BOUND) begin
        fail($sformatf("no grant for buffer %0d within %0d cycles of its last read complete and state update",
                       release_buffer, RELEASE_BOUND));
      end
    endfunction

    function void note_activity();
      last_activity = cycle;
      for (int p = 0; p < 4; p++)
        last_charge[p] = cycle;
      quiet_reported = 4'b0000;
    endfunction

    // Readies of a quiet unit: queues drained, every count settled
    function void watch_quiet();
      logic [3:0] ready;
      bit [3:0] wanted;
      bit [3:0] judged;
      ready = sampled_readies();
      judged[PORT_UPDATE] = cycle - last_charge[PORT_UPDATE] > QUIET_CYCLES;
      judged[PORT_READ_COMPLETE] = cycle - last_charge[PORT_READ_COMPLETE] > QUIET_CYCLES;
      judged[PORT_LOOKUP] = cycle - last_activity > QUIET_CYCLES && !release_pending;
      judged[PORT_RELEASE] = judged[PORT_LOOKUP];
      wanted = 4'b1111;
      wanted[PORT_LOOKUP] = model.stalled_counts == 0;
      for (int p = 0; p < 4; p++) begin
        if (judged[p] && !quiet_reported[p] && ready[p] !== wanted[p]) begin
          fail($sformatf("%s ready %b after %0d quiet cycles, expected %b (%0d counts at %0d or more)",
                         PORT_NAMES[p], ready[p], QUIET_CYCLES, wanted[p], model.stalled_counts, COUNT_STALL));
          quiet_reported[p] = 1'b1;
        end
      end
    endfunction

    function void watch_stalls();
      logic [3:0] ready;
      bit [3:0] counted;
      ready = sampled_readies();
      counted[PORT_LOOKUP] = model.high_counts == 0;
      counted[PORT_UPDATE] = 1'b1;
      counted[PORT_READ_COMPLETE] = 1'b1;
      counted[PORT_RELEASE] = !release_pending;
      for (int p = 0; p < 4; p++) begin
        if (ready[p] !== 1'b1)
          low_cycles[p]++;
        if (ready[p] !== 1'b1 && counted[p]) begin
          low_run[p]++;
          if (low_run[p] > low_run_max[p])
            low_run_max[p] = low_run[p];
          if (low_run[p] == STALL_BOUND)
            fail($sformatf("%s port ready low for %0d cycles", PORT_NAMES[p], STALL_BOUND));
        end else begin
          low_run[p] = 0;
        end
      end
    endfunction

    function void monitor(core_outputs_t sample);
      seen = sample;
      cycle++;
      if (ports.rst_n !== 1'b1 || reset_pulsed) begin
        reset_edge();
        if (reset_pulsed) begin
          reset_pulsed = 1'b0;
          reset_asserted = 1'b0;
          since_release = 1;
          model.seed = ring_seed;
        end
        return;
      end
      reset_asserted = 1'b0;
      if (in_reset)
        after_reset_edge();
      if (init_done && !in_reset) begin
        check_unknown();
        watch_quiet();
      end
      check_responses();
      check_grant();
      take_requests();
      watch_release();
      if (init_done && !in_reset)
        watch_stalls();
    endfunction

    // Configuration ring, driven on the falling ring edge and judged on the rising one
    bit [7:0] ring_tx[$];
    ring_command_t ring_sent[$];
    ring_expect_t ring_expect[$];
    bit [7:0] ring_result[int];
    int ring_next_id = 0;
    bit ring_armed = 1'b0;
    int ring_phase = 0;
    ring_command_t ring_current;
    bit ring_reported = 1'b0;

    function void ring_drive();
      ports.ring_in = ring_tx.size() != 0 ? ring_tx.pop_front() : 8'h00;
    endfunction

    function void ring_predict(bit [7:0] value);
      ring_expect_t next;
      bit served;
      next.due = rcycle + RING_LATENCY + 1;
      next.value = value;
      next.exact = 1'b1;
      next.id = -1;
      served = ring_current.hop <= 4'd8;
      case (ring_phase)
        0: begin
          if (value[7]) begin
            if (ring_sent.size() == 0) begin
              fail("ring header with no command sent");
            end else begin
              ring_current = ring_sent.pop_front();
              served = ring_current.hop <= 4'd8;
              next.value = {1'b1, ring_current.write, served, 1'b0, ring_current.hop - 4'd9};
              ring_phase = 1;
            end
          end
        end
        1: ring_phase = 2;
        default: begin
          ring_phase = 0;
          next.id = ring_current.id;
          if (served && ring_current.write) begin
            if (ring_current.hop == 4'd0 && ring_current.address < 8'd4)
              ring_seed[8 * ring_current.address[1:0] +: 8] = value;
          end else if (served) begin
            if (ring_current.hop == 4'd0 && ring_current.address < 8'd4)
              next.value = ring_seed[8 * ring_current.address[1:0] +: 8];
            else if ((ring_current.hop == 4'd0 && ring_current.address == 8'd4) ||
                     (ring_current.hop != 4'd0 && ring_current.address < 8'd3))
              next.exact = 1'b0;
            else
              next.value = 8'h00;
          end
        end
      endcase
      ring_expect.push_back(next);
    endfunction

    function void ring_monitor(logic [7:0] ring_out);
      ring_expect_t due;
      rcycle++;
      if (ring_expect.size() != 0 && ring_expect[0].due == rcycle) begin
        due = ring_expect.pop_front();
        if (due.id >= 0)
          ring_result[due.id] = ring_out;
        if (ring_armed && due.exact && ring_out !== due.value && !ring_reported) begin
          fail($sformatf("ring_out %h at ring cycle %0d, expected %h", ring_out, rcycle, due.value));
          ring_reported = 1'b1;
        end
      end
      ring_predict(ports.ring_in);
    endfunction

    // Stepping: the test thread runs a quarter period after each rising edge
    task step(int count = 1);
      repeat (count) begin
        @(posedge ports.clk);
        #(period_ns * 0.25);
      end
    endtask

    task ring_step(int count);
      longint target;
      target = rcycle + count;
      while (rcycle < target)
        step();
    endtask

    function bit bench_idle();
      return lookup_queue.size() == 0 && update_queue.size() == 0 && read_queue.size() == 0 &&
             release_queue.size() == 0 && !ports.lkup_req_valid && !ports.upd_valid && !ports.rdc_valid && !ports.rls_req_valid &&
             expect_queue.size() == 0 && !release_pending &&
             lookup_source == SOURCE_NONE && update_source == SOURCE_NONE;
    endfunction

    task wait_idle(string what, int limit = 3000);
      longint start;
      start = cycle;
      while (!bench_idle()) begin
        step();
        if (cycle - start > limit) begin
          fail($sformatf("%s: traffic not drained after %0d cycles (release pending %b for buffer %0d, %0d reads held)",
                         what, limit, release_pending, release_buffer, model.buffer_reads(release_buffer)));
          return;
        end
      end
    endtask

    task wait_quiet(string what);
      wait_idle(what);
      step(24);
    endtask

    task wait_ports_up();
      longint start;
      start = cycle;
      while (in_reset && cycle - start < READY_AFTER_RESET + 200)
        step();
    endtask

    // Ring commands
    function int ring_issue(bit write, int hop, int address, bit [7:0] data);
      ring_command_t command;
      command.id = ring_next_id;
      command.write = write;
      command.hop = 4'(hop);
      command.address = 8'(address);
      command.data = data;
      ring_next_id++;
      ring_sent.push_back(command);
      ring_tx.push_back({1'b1, write, 2'b00, 4'(hop)});
      ring_tx.push_back(8'(address));
      ring_tx.push_back(data);
      ring_tx.push_back(8'h00);
      return command.id;
    endfunction

    task ring_wait(int id, output bit [7:0] value);
      longint start;
      start = rcycle;
      while (!ring_result.exists(id)) begin
        step();
        if (rcycle - start > 400) begin
          fail($sformatf("ring command %0d never came back", id));
          value = 8'h00;
          return;
        end
      end
      value = ring_result[id];
    endtask

    task ring_write(int hop, int address, bit [7:0] data);
      bit [7:0] value;
      ring_wait(ring_issue(1'b1, hop, address, data), value);
      if (value !== data)
        fail($sformatf("ring write to hop %0d address %0d came back with data %h, sent %h", hop, address, value, data));
    endtask

    task ring_read(int hop, int address, output bit [7:0] value);
      ring_wait(ring_issue(1'b0, hop, address, 8'h00), value);
    endtask

    task write_seed(bit [31:0] value);
      int ids[4];
      bit [7:0] back;
      for (int i = 0; i < 4; i++)
        ids[i] = ring_issue(1'b1, 0, i, value[8 * i +: 8]);
      for (int i = 0; i < 4; i++)
        ring_wait(ids[i], back);
    endtask

    // Seed bytes are predicted exactly by the ring monitor
    task read_seed();
      int ids[4];
      bit [7:0] back;
      for (int i = 0; i < 4; i++)
        ids[i] = ring_issue(1'b0, 0, i, 8'(rand32()));
      for (int i = 0; i < 4; i++)
        ring_wait(ids[i], back);
    endtask

    function int bank_hop(int bank);
      return bank <= 3 ? 4 - bank : bank + 1;
    endfunction

    // Registers that mirror the core are read until they match, within the settling time
    task check_mirrors(int_queue_t hops, int_queue_t addresses, string what);
      int ids[$];
      bit [7:0] value;
      bit [7:0] wanted;
      int_queue_t retry_hops;
      int_queue_t retry_addresses;
      for (int round = 0; round < 2; round++) begin
        ring_step(MIRROR_DELAY);
        ids.delete();
        foreach (hops[i])
          ids.push_back(ring_issue(1'b0, hops[i], addresses[i], 8'(rand32())));
        retry_hops.delete();
        retry_addresses.delete();
        foreach (ids[i]) begin
          ring_wait(ids[i], value);
          wanted = model.ring_mirror(hops[i], addresses[i]);
          if (value !== wanted) begin
            if (round == 0) begin
              retry_hops.push_back(hops[i]);
              retry_addresses.push_back(addresses[i]);
            end else begin
              fail($sformatf("%s: ring register hop %0d address %0d reads %h, expected %h",
                             what, hops[i], addresses[i], value, wanted));
            end
          end
        end
        if (retry_hops.size() == 0)
          return;
        hops = retry_hops;
        addresses = retry_addresses;
      end
    endtask

    task check_all_mirrors(string what);
      int_queue_t hops;
      int_queue_t addresses;
      hops.push_back(0);
      addresses.push_back(4);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int address = 0; address < 3; address++) begin
          hops.push_back(bank_hop(bank));
          addresses.push_back(address);
        end
      end
      check_mirrors(hops, addresses, what);
    endtask

    task check_bank_mirrors(int bank, string what);
      int_queue_t hops;
      int_queue_t addresses;
      for (int address = 0; address < 3; address++) begin
        hops.push_back(bank_hop(bank));
        addresses.push_back(address);
      end
      check_mirrors(hops, addresses, what);
    endtask

    // Resets, asserted and released between clock edges
    task core_reset(int hold = 6);
      #(period_ns * 0.12);
      ports.rst_n = 1'b0;
      step(hold);
      #(period_ns * 0.36);
      ports.rst_n = 1'b1;
      wait_ports_up();
    endtask

    // A pulse that ends before the next clock edge. That edge is both the first edge of the
    // reset and the first after its release.
    task core_reset_pulse();
      #(period_ns * 0.12);
      ports.rst_n = 1'b0;
      reset_pulsed = 1'b1;
      #(period_ns * 0.3);
      ports.rst_n = 1'b1;
      wait_ports_up();
    endtask

    task ring_reset();
      longint start;
      start = cycle;
      while ((ring_tx.size() != 0 || ring_sent.size() != 0 || ring_phase != 0) && cycle - start < 2000)
        step();
      ring_step(RING_LATENCY + 4);
      #(1.37);
      ports.ring_rst_n = 1'b0;
      ring_seed = 32'd0;
      ring_step(4);
      #(2.9);
      ports.ring_rst_n = 1'b1;
      ring_step(16);
    endtask

    task power_on();
      #(0.4);
      ports.rst_n = 1'b0;
      ports.ring_rst_n = 1'b0;
      ring_step(6);
      ring_armed = 1'b1;
      #(3.1);
      ports.ring_rst_n = 1'b1;
      step(9);
      #(period_ns * 0.3);
      ports.rst_n = 1'b1;
      wait_ports_up();
      if (!init_done)
        fail("ports never came up after power-on reset");
      step(4);
    endtask

    // Stimulus helpers
    task mark(int buffer, bit [1:0] state);
      void'(push_update(state_word(buffer, state, 30'(rand32()))));
    endtask

    function bit [31:0] lpn_at(int bank, int bucket, bit [20:0] key);
      return model.lpn_for(3'(bank), 8'(bucket), key);
    endfunction

    function bit [31:0] lpn_in_bank(int bank);
      bit [31:0] lpn;
      lpn = rand32();
      while (model.bank_of(lpn) != 3'(bank))
        lpn = rand32();
      return lpn;
    endfunction

    // Keys new to a bucket, never the all-ones key
    function word_queue_t fresh_keys(int bank, int bucket, int count);
      word_queue_t keys;
      bit [20:0] key;
      bit taken;
      while (keys.size() < count) begin
        key = 21'(rand32());
        taken = key == ALL_ONES_KEY || key == 21'd0 || model.find(bank, 8'(bucket), key) >= 0;
        foreach (keys[i])
          if (keys[i][20:0] == key)
            taken = 1'b1;
        if (!taken)
          keys.push_back({11'd0, key});
      end
      return keys;
    endfunction

    function word_queue_t lpns_in(int bank, int bucket, word_queue_t keys);
      word_queue_t lpns;
      foreach (keys[i])
        lpns.push_back(lpn_at(bank, bucket, keys[i][20:0]));
      return lpns;
    endfunction

    function word_queue_t same(bit [31:0] lpn, int count);
      word_queue_t lpns;
      repeat (count) lpns.push_back(lpn);
      return lpns;
    endfunction

    function word_queue_t alternate(bit [31:0] first, bit [31:0] second, int count);
      word_queue_t lpns;
      for (int i = 0; i < count; i++)
        lpns.push_back(i % 2 == 0 ? first : second);
      return lpns;
    endfunction

    function void build_pool(int count);
      pool.delete();
      repeat (count) pool.push_back(rand32());
    endfunction

    function bit state_update_queued(int buffer);
      if (ports.upd_valid && ports.upd_data[79:78] == OP_STATE && ports.upd_data[40:32] == 9'(buffer))
        return 1'b1;
      foreach (update_queue[i])
        if (update_queue[i].data[79:78] == OP_STATE && update_queue[i].data[40:32] == 9'(buffer))
          return 1'b1;
      return 1'b0;
    endfunction

    function void maybe_release();
      int buffer;
      if (release_pending || release_queue.size() != 0 || ports.rls_req_valid)
        return;
      repeat (8) begin
        buffer = between(buffer_low, buffer_high);
        if (!in_release.exists(buffer) && model.desc_state[buffer] != STATE_RETAINED && !state_update_queued(buffer)) begin
          in_release[buffer] = 1'b1;
          void'(push_release(buffer));
          return;
        end
      end
    endfunction

    // Lookups on consecutive edges with updates placed among them, each checked to land on its edge
    task train(word_queue_t lookups, update_queue_t updates, int_queue_t offsets, string what);
      longint start;
      int lookup_serials[$];
      int update_serials[$];
      wait_quiet(what);
      start = cycle + 2;
      foreach (lookups[i])
        lookup_serials.push_back(push_lookup(lookups[i], start + i));
      foreach (updates[i])
        update_serials.push_back(push_update(updates[i], start + offsets[i]));
      wait_idle(what);
      foreach (lookup_serials[i])
        if (!accept_cycle.exists(lookup_serials[i]) || accept_cycle[lookup_serials[i]] != start + i)
          fail($sformatf("%s: lookup %0d not accepted at its planned edge", what, i));
      foreach (update_serials[i])
        if (!accept_cycle.exists(update_serials[i]) || accept_cycle[update_serials[i]] != start + offsets[i])
          fail($sformatf("%s: update %0d not accepted at its planned edge", what, i));
    endtask

    task one_update_train(bit [31:0] lpn, bit [79:0] update, string what);
      update_queue_t updates;
      int_queue_t offsets;
      updates.push_back(update);
      offsets.push_back(3);
      train(same(lpn, 7), updates, offsets, what);
    endtask

    function void complete_one_read();
      read_item_t read;
      if (retained_reads.size() == 0 || read_queue.size() != 0)
        return;
      read = retained_reads.pop_front();
      void'(push_read_complete(read.bank, read.buffer));
    endfunction

    task take_reads(int count, int spacing, string what);
      longint start;
      longint next_time;
      read_item_t read;
      start = cycle;
      next_time = cycle + 1;
      while (count > 0) begin
        if (retained_reads.size() != 0 && cycle + 1 >= next_time) begin
          read = retained_reads.pop_front();
          void'(push_read_complete(read.bank, read.buffer, next_time));
          next_time = next_time + spacing;
          count--;
        end else begin
          step();
        end
        if (cycle - start > 20000) begin
          fail($sformatf("%s: reads to complete never arrived", what));
          return;
        end
      end
    endtask

    // Tests

    task test_workload();
      longint window_start;
      longint lookups_start;
      longint updates_start;
      longint time_start;
      int window;
      window = 3000;
      build_pool(640);
      for (int b = 0; b < 64; b++)
        mark(b, pick_state());
      lookup_source = SOURCE_POOL;
      update_source = SOURCE_POOL;
      step(700);

      window_start = cycle;
      lookups_start = lookups_accepted;
      updates_start = updates_accepted;
      time_start = longint'($realtime);
      while (cycle < window_start + window) begin
        step();
        if (cycle % 150 == 0)
          maybe_release();
      end
      figure("lookups_per_cycle", ratio(lookups_accepted - lookups_start, window));
      figure("updates_per_cycle", ratio(updates_accepted - updates_start, window));
      figure("window_start_ns", $sformatf("%0d", time_start));
      figure("window_end_ns", $sformatf("%0d", longint'($realtime)));

      lookup_source = SOURCE_NONE;
      update_source = SOURCE_NONE;
      wait_idle("workload");
      figure("lookup_latency_cycles", $sformatf("%0d", max_latency));
      require("lookup_retained", 100);
      require("lookup_slc", 100);
      require("lookup_idle_buffer", 20);
      require("lookup_miss", 100);
      require("insert_overwrite_way", 10);
      require("delete_way", 20);
      require("decrement", 100);
      if (grants_seen < 5)
        fail($sformatf("workload granted only %0d releases", grants_seen));
    endtask

    task order_in_bank(int bank);
      int bucket;
      word_queue_t keys;
      word_queue_t lpns;
      bit [31:0] x;
      bit [31:0] y;
      bit [31:0] z;
      update_queue_t updates;
      int_queue_t offsets;
      bit [31:0] twin;
      bucket = between(0, 255);
      keys = fresh_keys(bank, bucket, 8);
      lpns = lpns_in(bank, bucket, keys);
      x = lpns[0];
      y = lpns[1];
      z = lpns[2];
      mark(10, STATE_SLC);
      mark(20, STATE_SLC);
      mark(30, STATE_SLC);
      mark(31, STATE_RETAINED);

      // One LPN, one update, lookups from three edges before to three after
      one_update_train(x, insert_word(x, 10, 1), "insert beside lookups");
      one_update_train(x, state_word(10, STATE_RETAINED, 30'(rand32())), "state to retained beside lookups");
      one_update_train(x, state_word(10, STATE_SLC, 30'(rand32())), "state to SLC beside lookups");
      one_update_train(x, insert_word(x, 20, 2), "overwrite beside lookups");
      one_update_train(x, delete_word(x, 20, 2), "delete beside lookups");
      one_update_train(x, delete_word(x, 20, 2), "delete of absent key beside lookups");

      // Two updates to one bucket on consecutive edges
      updates.delete();
      updates.push_back(insert_word(y, 30, 0));
      updates.push_back(insert_word(z, 31, 3));
      offsets = '{3, 4};
      train(alternate(y, z, 9), updates, offsets, "two inserts to one bucket");
      updates.delete();
      updates.push_back(insert_word(x, 30, 1));
      updates.push_back(delete_word(x, 30, 1));
      train(same(x, 8), updates, offsets, "insert then delete of one key");
      updates.delete();
      updates.push_back(delete_word(y, 30, 0));
      updates.push_back(insert_word(y, 31, 2));
      train(alternate(y, x, 9), updates, offsets, "delete then insert of one key");
      updates.delete();
      updates.push_back(insert_word(z, 10, 0));
      updates.push_back(insert_word(z, 20, 1));
      train(same(z, 8), updates, offsets, "two inserts of one key");
      updates.delete();
      updates.push_back(delete_word(y, 31, 2));
      updates.push_back(delete_word(z, 20, 1));
      updates.push_back(insert_word(x, 30, 3));
      offsets = '{3, 4, 5};
      train(alternate(y, z, 10), updates, offsets, "three updates to one bucket");

      // Second copy with the first in ways 4 to 7
      wait_quiet("upper ways");
      for (int i = 0; i < 8; i++) begin
        if (model.find(bank, 8'(bucket), keys[i][20:0]) >= 0) begin
          bit [31:0] word;
          word = model.word_at(bank, 8'(bucket), model.find(bank, 8'(bucket), keys[i][20:0]));
          void'(push_update(delete_word(lpns[i], word[10:2], word[1:0])));
        end
      end
      for (int i = 1; i <= 4; i++)
        void'(push_update(insert_word(lpns[i], 30, i % 4)));
      void'(push_update(insert_word(x, 10, 1)));
      wait_quiet("upper ways fill");
      if (model.find(bank, 8'(bucket), keys[0][20:0]) != 4)
        fail("upper ways: first copy not in way 4");
      void'(push_update(delete_word(lpns[1], 30, 1)));
      wait_quiet("upper ways delete");
      one_update_train(x, insert_word(x, 20, 2), "second insert with a free lower way");
      one_update_train(x, delete_word(x, 20, 2), "delete of the only copy");
      require("lookup_hit_upper_way", 3);

      // The same with the lower way freed on the edge before the second insert
      void'(push_update(insert_word(lpns[5], 30, 1)));
      void'(push_update(insert_word(x, 10, 0)));
      wait_quiet("upper ways refill");
      if (model.find(bank, 8'(bucket), keys[0][20:0]) != 4)
        fail("upper ways: refilled copy not in way 4");
      updates.delete();
      updates.push_back(delete_word(lpns[2], 30, 2));
      updates.push_back(insert_word(x, 20, 3));
      offsets = '{3, 4};
      train(same(x, 8), updates, offsets, "second insert right after a lower way frees");
      one_update_train(x, delete_word(x, 20, 3), "delete after back-to-back case");

      // A delete of the old copy of a rewritten page must not remove the new one
      updates.delete();
      updates.push_back(insert_word(y, 10, 0));
      updates.push_back(insert_word(y, 20, 0));
      updates.push_back(delete_word(y, 10, 0));
      offsets = '{2, 3, 4};
      train(same(y, 9), updates, offsets, "rewritten page back to back");
      void'(push_update(insert_word(z, 10, 2)));
      wait_quiet("rewritten page");
      void'(push_update(insert_word(z, 20, 2)));
      wait_quiet("rewritten page");
      one_update_train(z, delete_word(z, 10, 2), "delete of an older copy");

      // Delete of one key beside lookups of another in the bucket
      updates.delete();
      updates.push_back(delete_word(y, 20, 0));
      offsets = '{3};
      train(alternate(z, y, 8), updates, offsets, "delete beside lookups of a neighbour");

      // The same key and entry in the neighbouring bucket, inserted and deleted beside lookups
      twin = lpn_at(bank, bucket ^ 1, keys[0][20:0]);
      one_update_train(x, insert_word(x, 30, 2), "insert before its twin");
      one_update_train(x, insert_word(twin, 10, 1), "twin insert beside lookups");
      one_update_train(x, insert_word(twin, 30, 2), "twin overwrite beside lookups");
      one_update_train(x, delete_word(twin, 30, 2), "twin delete beside lookups");
      one_update_train(x, insert_word(twin, 30, 2), "twin insert with the same entry");
      one_update_train(twin, delete_word(x, 30, 2), "delete beside lookups of the twin");
      one_update_train(twin, insert_word(x, 10, 1), "insert beside lookups of the twin");
      one_update_train(x, delete_word(twin, 30, 2), "twin delete at the end");
      one_update_train(twin, delete_word(x, 10, 1), "delete at the end");
    endtask

    // Bursts of mixed updates to keys of two neighbouring buckets, with deletes of absent keys
    // elsewhere in the bank, while most cycles look one of the keys up. The queue fills, each
    // position holds inserts and deletes, and the gaps let bucket writes meet lookups.
    task queue_bursts(int bank, int rounds);
      int bucket;
      word_queue_t keys;
      word_queue_t lpns;
      bit [10:0] planned[bit [31:0]];
      int buffers[4];
      longint start;
      int chosen[$];
      int pick;
      int offset;
      bit [31:0] lpn;
      bit [31:0] twin;
      bit [10:0] entry;
      int place;
      bit [31:0] word;
      buffers = '{10, 20, 30, 31};
      bucket = 2 * below(NUM_BUCKETS / 2);
      keys = fresh_keys(bank, bucket, 6);
      lpns = lpns_in(bank, bucket, keys);
      foreach (keys[i])
        lpns.push_back(lpn_at(bank, bucket + 1, keys[i][20:0]));
      for (int round = 0; round < rounds; round++) begin
        wait_quiet("queue burst setup");
        planned.delete();
        foreach (lpns[i]) begin
          place = model.find(bank, 8'(bucket + i / 6), keys[i % 6][20:0]);
          if (place >= 0) begin
            word = model.word_at(bank, 8'(bucket + i / 6), place);
            planned[lpns[i]] = word[10:0];
          end
        end
        chosen.delete();
        repeat (3) chosen.push_back(below(lpns.size()));
        start = cycle + 2;
        offset = 0;
        for (int i = 0; i < 44; i++) begin
          void'(push_lookup(lpns[chosen[below(3)]], start + offset));
          offset += percent(30) ? 2 : 1;
        end
        for (int j = 0; j < 16; j++) begin
          pick = chosen[below(3)];
          lpn = lpns[pick];
          twin = lpns[(pick + 6) % 12];
          case (below(5))
            0, 1: begin
              entry = {9'(buffers[below(4)]), 2'(below(4))};
              planned[lpn] = entry;
              void'(push_update(insert_word(lpn, entry[10:2], entry[1:0]), start + 2 + j));
            end
            2: begin
              if (planned.exists(lpn)) begin
                entry = planned[lpn];
                planned.delete(lpn);
              end else begin
                entry = {9'(buffers[below(4)]), 2'(below(4))};
              end
              void'(push_update(delete_word(lpn, entry[10:2], entry[1:0]), start + 2 + j));
            end
            3: begin
              if (planned.exists(twin))
                entry = planned[twin];
              else
                entry = {9'(buffers[below(4)]), 2'(below(4))};
              if (planned.exists(lpn) && planned[lpn] == entry)
                planned.delete(lpn);
              void'(push_update(delete_word(lpn, entry[10:2], entry[1:0]), start + 2 + j));
            end
            default: begin
              void'(push_update(delete_word(lpn_in_bank(bank), buffers[below(4)], 0), start + 2 + j));
            end
          endcase
        end
      end
      wait_quiet("queue bursts");
      foreach (lpns[i]) begin
        place = model.find(bank, 8'(bucket + i / 6), keys[i % 6][20:0]);
        if (place >= 0) begin
          word = model.word_at(bank, 8'(bucket + i / 6), place);
          void'(push_update(delete_word(lpns[i], word[10:2], word[1:0])));
        end
      end
    endtask

    task test_order();
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        order_in_bank(bank);
        queue_bursts(bank, 16);
      end
      check_all_mirrors("order");
      require("delete_miss", 3 * NUM_BANKS);
      require("lookup_hit_upper_way", 3 * NUM_BANKS);
    endtask

    task test_allones();
      int bucket[NUM_BANKS];
      bit [31:0] k[NUM_BANKS];
      word_queue_t others;
      int filler_bucket;
      word_queue_t filler;
      bit [31:0] new_key;
      update_queue_t updates;
      int_queue_t offsets;
      mark(7, STATE_SLC);
      mark(9, STATE_RETAINED);
      mark(511, STATE_SLC);

      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        bucket[bank] = between(0, 200);
        k[bank] = lpn_at(bank, bucket[bank], ALL_ONES_KEY);

        // Empty ways carry the all-ones key and must never match it
        wait_quiet("all-ones setup");
        void'(push_lookup(k[bank]));
        void'(push_lookup(k[bank]));

        // All-ones insert over a way holding the key
        void'(push_update(insert_word(k[bank], 7, 1)));
        one_update_train(k[bank], insert_word(k[bank], 511, 3), "all-ones insert over a way");
        one_update_train(k[bank], delete_word(k[bank], 511, 3), "delete of the all-ones entry");
        void'(push_lookup(k[bank]));

        // All-ones insert of a new key, then overwritten in the stash
        one_update_train(k[bank], insert_word(k[bank], 511, 3), "all-ones insert of a new key");
        one_update_train(k[bank], insert_word(k[bank], 9, 0), "overwrite of the all-ones entry");
        one_update_train(k[bank], insert_word(k[bank], 511, 3), "all-ones insert over its key in the stash");
      end
      check_all_mirrors("all-ones entries in the stash");

      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        one_update_train(k[bank], delete_word(k[bank], 511, 3), "delete of the overwritten entry");

        // The key in an upper way
        others = lpns_in(bank, bucket[bank], fresh_keys(bank, bucket[bank], 6));
        foreach (others[i])
          void'(push_update(insert_word(others[i], 7, i % 4)));
        void'(push_update(insert_word(k[bank], 7, 2)));
        wait_quiet("all-ones upper way");
        if (model.find(bank, 8'(bucket[bank]), ALL_ONES_KEY) != 6)
          fail("all-ones setup: key not in way 6");
        one_update_train(k[bank], insert_word(k[bank], 511, 3), "all-ones insert over way 6");
        one_update_train(k[bank], delete_word(k[bank], 511, 3), "delete leaves way 6 empty");

        // With the stash full the all-ones insert is dropped and the way keeps its entry
        filler_bucket = bucket[bank] + 1;
        filler = lpns_in(bank, filler_bucket,
                         fresh_keys(bank, filler_bucket, NUM_WAYS + STASH_ENTRIES - model.stash_used(bank)));
        foreach (filler[i])
          void'(push_update(insert_word(filler[i], 7, 0)));
        void'(push_update(insert_word(k[bank], 7, 3)));
        wait_quiet("all-ones stash fill");
        if (model.stash_used(bank) != STASH_ENTRIES)
          fail("all-ones setup: stash not full");
        one_update_train(k[bank], insert_word(k[bank], 511, 3), "all-ones insert with the stash full");
        new_key = lpn_at(bank, bucket[bank] + 2, ALL_ONES_KEY);
        updates.delete();
        updates.push_back(insert_word(new_key, 511, 3));
        offsets = '{3};
        train(alternate(new_key, k[bank], 7), updates, offsets, "all-ones new key with the stash full");
      end
      check_all_mirrors("all-ones inserts dropped");

      for (int bank = 0; bank < NUM_BANKS; bank++)
        one_update_train(k[bank], delete_word(k[bank], 7, 3), "delete after the dropped insert");
      require("insert_all_ones_moved", 2 * NUM_BANKS);
      require("insert_all_ones_stash", NUM_BANKS);
      require("insert_all_ones_dropped", NUM_BANKS);
      require("insert_dropped", NUM_BANKS);
      require("insert_overwrite_stash", 2 * NUM_BANKS);
    endtask

    task test_stash();
      int fill;
      int bucket[NUM_BANKS];
      word_queue_t keys[NUM_BANKS];
      word_queue_t lpns[NUM_BANKS];
      int buffers[NUM_BANKS][$];
      int pages[NUM_BANKS][$];
      word_queue_t extra;
      word_queue_t other;
      int deleted[$];
      bit [31:0] alias_lpn;
      longint start;
      int step_index;
      int place;
      bit [31:0] word;
      fill = NUM_WAYS + STASH_ENTRIES;

      // Every buffer shows its fields in a result
      for (int b = 0; b < NUM_BUFFERS; b++)
        mark(b, b % 5 == 0 ? STATE_RETAINED : STATE_SLC);
      for (int bank = 0; bank < NUM_BANKS; bank++)
        bucket[bank] = below(NUM_BUCKETS);

      // Two rounds, the second with every bucket, key, buffer and page bit inverted, so that
      // each bit of every way and stash entry holds both values once
      for (int round = 0; round < 2; round++) begin
        wait_quiet("stash setup");
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          if (round == 0) begin
            keys[bank] = fresh_keys(bank, bucket[bank], fill);
            buffers[bank].delete();
            pages[bank].delete();
            for (int i = 0; i < fill; i++) begin
              buffers[bank].push_back(below(NUM_BUFFERS));
              pages[bank].push_back(below(4));
            end
          end else begin
            bucket[bank] = 255 - bucket[bank];
            foreach (keys[bank][i]) begin
              keys[bank][i] = {11'd0, ~keys[bank][i][20:0]};
              buffers[bank][i] = 511 - buffers[bank][i];
              pages[bank][i] = 3 - pages[bank][i];
            end
          end
          lpns[bank] = lpns_in(bank, bucket[bank], keys[bank]);
        end

        // Ways first, then the stash, in every bank at once, each insert followed by its lookup
        start = cycle + 2;
        step_index = 0;
        for (int i = 0; i < fill; i++) begin
          for (int bank = 0; bank < NUM_BANKS; bank++) begin
            void'(push_update(insert_word(lpns[bank][i], buffers[bank][i], pages[bank][i]), start + step_index));
            void'(push_lookup(lpns[bank][i], start + step_index + 1));
            step_index++;
          end
        end
        wait_quiet("stash fill");
        for (int bank = 0; bank < NUM_BANKS; bank++)
          if (model.stash_used(bank) != STASH_ENTRIES)
            fail($sformatf("stash fill: model stash of bank %0d not full", bank));

        // One more is dropped in each bank
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          extra = lpns_in(bank, bucket[bank], fresh_keys(bank, bucket[bank], 1));
          one_update_train(extra[0], insert_word(extra[0], below(NUM_BUFFERS), below(4)), "insert with the stash full");
        end
        for (int i = 0; i < fill; i++)
          for (int bank = 0; bank < NUM_BANKS; bank++)
            void'(push_lookup(lpns[bank][i]));
        wait_quiet("stash lookups");
        check_all_mirrors("stash full in every bank");

        if (round == 0) begin
          for (int bank = 0; bank < NUM_BANKS; bank++) begin

            // Deletes free stash entries, and inserts take the lowest free one
            deleted = '{NUM_WAYS + 2, NUM_WAYS + 7, NUM_WAYS + 12 + bank, fill - 9, fill - 1};
            foreach (deleted[i])
              one_update_train(lpns[bank][deleted[i]], delete_word(lpns[bank][deleted[i]], buffers[bank][deleted[i]],
                                                                  pages[bank][deleted[i]]), "stash delete");
            extra = lpns_in(bank, bucket[bank], fresh_keys(bank, bucket[bank], 2));
            one_update_train(extra[0], insert_word(extra[0], below(NUM_BUFFERS), 1), "insert into a freed stash entry");
            one_update_train(lpns[bank][NUM_WAYS + 4], insert_word(lpns[bank][NUM_WAYS + 4], 115, 3), "stash overwrite");
            one_update_train(lpns[bank][NUM_WAYS + 4], delete_word(lpns[bank][NUM_WAYS + 4], 115, 2),
                             "stash delete with the wrong page");

            // A freed way is used before the stash
            one_update_train(lpns[bank][3], delete_word(lpns[bank][3], buffers[bank][3], pages[bank][3]), "way delete");
            one_update_train(extra[1], insert_word(extra[1], below(NUM_BUFFERS), 2), "insert into the freed way");

            // Another bucket shares the stash
            other = lpns_in(bank, bucket[bank] ^ 1, fresh_keys(bank, bucket[bank] ^ 1, 4));
            foreach (other[i])
              void'(push_update(insert_word(other[i], 101, i % 4)));
            alias_lpn = lpn_at(bank, bucket[bank] ^ 1, keys[bank][NUM_WAYS + 20][20:0]);
            foreach (other[i])
              void'(push_lookup(other[i]));
            void'(push_lookup(alias_lpn));
            void'(push_lookup(lpns[bank][NUM_WAYS + 20]));
            wait_quiet("second bucket");
            foreach (other[i])
              void'(push_update(delete_word(other[i], 101, i % 4)));

            // The delete-miss counter saturates
            repeat (260)
              void'(push_update(delete_word(lpn_in_bank(bank), 0, 0)));
          end
          wait_quiet("delete misses");
          check_all_mirrors("stash after deletes, overwrites and delete misses");
        end

        // Empty everything again, each delete beside a lookup of its key
        start = cycle + 2;
        step_index = 0;
        for (int i = 0; i < fill; i++) begin
          for (int bank = 0; bank < NUM_BANKS; bank++) begin
            place = model.find(bank, 8'(bucket[bank]), keys[bank][i][20:0]);
            if (place >= 0) begin
              word = model.word_at(bank, 8'(bucket[bank]), place);
              void'(push_update(delete_word(lpns[bank][i], word[10:2], word[1:0]), start + step_index));
              void'(push_lookup(lpns[bank][i], start + step_index + 1));
              step_index++;
            end
          end
        end
        wait_quiet("stash empty");
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          for (int w = 0; w < NUM_WAYS; w++) begin
            word = model.way_word[bank][bucket[bank]][w];
            if (word != EMPTY_WORD)
              void'(push_update(delete_word(lpn_at(bank, bucket[bank], word[31:11]), word[10:2], word[1:0])));
          end
          for (int s = 0; s < STASH_ENTRIES; s++) begin
            if (model.stash_valid[bank][s]) begin
              word = model.stash_word[bank][s];
              void'(push_update(delete_word(lpn_at(bank, model.stash_bucket[bank][s], word[31:11]), word[10:2], word[1:0])));
            end
          end
        end
        wait_quiet("stash leftovers");
        for (int bank = 0; bank < NUM_BANKS; bank++)
          foreach (lpns[bank][i])
            void'(push_lookup(lpns[bank][i]));
        wait_quiet("stash empty lookups");
        check_all_mirrors("stash empty");
      end
      require("lookup_hit_stash", 2 * NUM_BANKS * STASH_ENTRIES);
      require("insert_stash", 2 * NUM_BANKS * STASH_ENTRIES);
      require("insert_dropped", 2 * NUM_BANKS);
      require("delete_stash", 2 * NUM_BANKS * STASH_ENTRIES);
    endtask

    // Back-to-back increments, then increments and decrements of one buffer on the same edges
    task counts_in_bank(int bank, int buffer);
      bit [31:0] page;
      longint start;
      read_item_t read;
      page = lpn_in_bank(bank);
      mark(buffer, STATE_RETAINED);
      void'(push_update(insert_word(page, buffer, 2)));
      wait_quiet("counts setup");

      start = cycle + 2;
      for (int i = 0; i < 20; i++)
        void'(push_lookup(page, start + i));
      wait_quiet("back-to-back increments");
      if (model.count[bank][buffer] != 20)
        fail("counts: twenty increments not seen by the model");

      // Every offset inside the bank
      start = cycle + 2;
      for (int i = 0; i < 30; i++) begin
        void'(push_lookup(page, start + i));
        if (retained_reads.size() != 0) begin
          read = retained_reads.pop_front();
          void'(push_read_complete(read.bank, read.buffer, start + i));
        end
      end
      while (lookup_queue.size() != 0 || ports.lkup_req_valid) begin
        step();
        if (retained_reads.size() != 0 && read_queue.size() == 0 && !ports.rdc_valid) begin
          read = retained_reads.pop_front();
          void'(push_read_complete(read.bank, read.buffer));
        end
      end
      step(16);

      // Back-to-back decrements until nothing is held
      take_reads(retained_reads.size(), 1, "back-to-back decrements");
      wait_quiet("decrements");
      if (model.count[bank][buffer] != 0)
        fail("counts: reads left over after the decrements");
      mark(buffer, STATE_DONE);
      void'(push_release(buffer));
    endtask

    // A retained page read every cycle with slow read completes, until its count stalls lookups
    task hot_page_in_bank(int bank, int buffer);
      bit [31:0] page;
      longint start;
      longint stall_start;
      int peak;
      page = lpn_in_bank(bank);
      mark(buffer, STATE_RETAINED);
      void'(push_update(insert_word(page, buffer, 1)));
      wait_quiet("hot page setup");
      lookup_list = '{page};
      lookup_source = SOURCE_LIST;
      start = cycle;
      stall_start = 0;
      peak = 0;
      while (cycle - start < 1200 && (stall_start == 0 || cycle - stall_start < 60)) begin
        step();
        if (model.count[bank][buffer] > peak)
          peak = model.count[bank][buffer];
        if (stall_start == 0 && peak >= COUNT_STALL)
          stall_start = cycle;
        if (cycle % 4 == 0)
          complete_one_read();
      end
      if (stall_start == 0)
        fail($sformatf("hot page: count of bank %0d never reached the stall level", bank));

      // The release is asked for while the count is high, and lookups of the page go on
      mark(buffer, STATE_DONE);
      void'(push_release(buffer));
      start = cycle;
      while (cycle - start < 40) begin
        step();
        if (cycle % 4 == 0)
          complete_one_read();
      end
      lookup_source = SOURCE_NONE;
      if (peak < COUNT_STALL || peak > COUNT_MAX)
        fail($sformatf("hot page count of bank %0d peaked at %0d, the stall must hold it between %0d and %0d",
                       bank, peak, COUNT_STALL, COUNT_MAX));
      step(20);
      take_reads(retained_reads.size(), 1, "hot page reads");
      wait_quiet("hot page release");
    endtask

    task test_counts();
      auto_read_complete = 1'b0;
      for (int bank = 0; bank < NUM_BANKS; bank++)
        counts_in_bank(bank, 40 + 2 * bank);
      wait_quiet("releases after counts");
      check_all_mirrors("no decrement of zero yet");

      // Decrement of a zero count in every bank
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        void'(push_read_complete(bank, 41 + 2 * bank));
        wait_quiet("decrement of zero");
        if (bank == 3)
          check_all_mirrors("dec_zero set in banks 0 to 3");
      end

      for (int bank = 0; bank < NUM_BANKS; bank++)
        hot_page_in_bank(bank, 60 + bank);
      figure("peak_count", $sformatf("%0d", model.max_count));
      check_all_mirrors("counts end");
      require("decrement_of_zero", NUM_BANKS);
    endtask

    // A release whose checks must wait for slots, because lookups of one bank take every count
    // read (retained hits) or every descriptor read (SLC hits). The released buffer shares its
    // count lane with the hot retained buffer, in another word.
    task release_beside_hot_lookups(int bank);
      bit [31:0] retained_page;
      bit [31:0] slc_page;
      int hot_buffer;
      hot_buffer = 128 + 16 * bank + below(8);
      mark(hot_buffer, STATE_RETAINED);
      mark(hot_buffer + 8, STATE_DONE);
      mark(hot_buffer + 1, STATE_SLC);
      mark(hot_buffer + 9, STATE_EMPTY);
      retained_page = lpn_in_bank(bank);
      slc_page = lpn_in_bank(bank);
      void'(push_update(insert_word(retained_page, hot_buffer, 0)));
      void'(push_update(insert_word(slc_page, hot_buffer + 1, 1)));
      wait_quiet("release beside hot lookups setup");

      auto_read_complete = 1'b0;
      lookup_list = '{retained_page};
      lookup_source = SOURCE_LIST;
      step(20);
      void'(push_release(hot_buffer + 8));
      step(150);
      lookup_source = SOURCE_NONE;
      step(20);
      take_reads(retained_reads.size(), 1, "reads beside a release");
      wait_quiet("release beside retained hits");
      auto_read_complete = 1'b1;

      lookup_list = '{slc_page};
      lookup_source = SOURCE_LIST;
      step(20);
      void'(push_release(hot_buffer + 9));
      step(300);
      lookup_source = SOURCE_NONE;
      wait_quiet("release beside SLC hits");
    endtask

    task test_release();
      bit [31:0] lpn;
      bit [31:0] lpns[3];
      int banks[3];
      longint start;
      bit [31:0] lpns_held[NUM_BANKS];
      read_item_t held_reads[$];
      int chain_buffers[8];

      // Release with reads outstanding
      auto_read_complete = 1'b0;
      lpn = rand32();
      mark(60, STATE_RETAINED);
      void'(push_update(insert_word(lpn, 60, 0)));
      wait_quiet("release setup");
      repeat (6) void'(push_lookup(lpn));
      wait_quiet("reads outstanding");
      mark(60, STATE_DONE);
      void'(push_release(60));
      step(60);
      take_reads(6, 10, "release with reads");
      wait_quiet("release with reads");

      // Release before its state update
      mark(61, STATE_RETAINED);
      wait_quiet("early release setup");
      void'(push_release(61));
      step(100);
      if (!release_pending)
        fail("release of a retained buffer did not wait");
      mark(61, STATE_SLC);
      wait_quiet("early release");

      // State update and release accepted on one edge
      mark(62, STATE_RETAINED);
      wait_quiet("same-edge release setup");
      void'(push_update(state_word(62, STATE_DONE, 30'(rand32())), cycle + 3));
      void'(push_release(62, cycle + 3));
      wait_quiet("same-edge release");

      // Releases to different buffers back to back
      for (int b = 63; b < 71; b++)
        mark(b, b % 2 == 0 ? STATE_DONE : STATE_EMPTY);
      for (int b = 63; b < 71; b++)
        void'(push_release(b));
      wait_quiet("back-to-back releases");

      // Reads held at both ends of the chain
      mark(72, STATE_RETAINED);
      for (int i = 0; i < 3; i++) begin
        do lpns[i] = rand32();
        while (model.bank_of(lpns[i]) != (i == 0 ? 3 : i == 1 ? 0 : 7));
        banks[i] = model.bank_of(lpns[i]);
        void'(push_update(insert_word(lpns[i], 72, i)));
      end
      wait_quiet("chain setup");
      for (int i = 0; i < 3; i++)
        repeat (2) void'(push_lookup(lpns[i]));
      wait_quiet("chain reads");
      mark(72, STATE_SLC);
      void'(push_release(72));
      step(40);
      for (int i = 2; i >= 0; i--)
        take_reads(2, 15, "chain reads");
      wait_quiet("chain release");

      // Reads held in every bank, completed one bank at a time in a random order
      for (int round = 0; round < 3; round++) begin
        int order[NUM_BANKS];
        int buffer;
        buffer = 80 + round;
        mark(buffer, STATE_RETAINED);
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          order[bank] = bank;
          lpns_held[bank] = lpn_in_bank(bank);
          void'(push_update(insert_word(lpns_held[bank], buffer, bank % 4)));
        end
        for (int i = NUM_BANKS - 1; i > 0; i--) begin
          int j;
          int swap;
          j = below(i + 1);
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
        wait_quiet("reads in every bank setup");
        for (int bank = 0; bank < NUM_BANKS; bank++)
          repeat (1 + (bank + round) % 3) void'(push_lookup(lpns_held[bank]));
        wait_quiet("reads in every bank");
        mark(buffer, round == 1 ? STATE_EMPTY : STATE_SLC);
        void'(push_release(buffer));
        step(30);
        foreach (order[i]) begin
          held_reads = retained_reads;
          retained_reads.delete();
          foreach (held_reads[r])
            if (held_reads[r].bank == 3'(order[i]))
              void'(push_read_complete(held_reads[r].bank, held_reads[r].buffer, cycle + 12));
            else
              retained_reads.push_back(held_reads[r]);
          step(24);
        end
        wait_quiet("release of reads in every bank");
      end

      // Buffers with every bit set and clear, released back to back
      for (int i = 0; i < 4; i++) begin
        chain_buffers[2 * i] = 90 + below(300);
        chain_buffers[2 * i + 1] = 511 - chain_buffers[2 * i];
      end
      foreach (chain_buffers[i])
        mark(chain_buffers[i], i % 3 == 0 ? STATE_DONE : STATE_SLC);
      foreach (chain_buffers[i])
        void'(push_release(chain_buffers[i]));
      wait_quiet("released buffers with every bit");

      // Lookups of the buffer go on across its state change
      auto_read_complete = 1'b1;
      read_delay_min = 5;
      read_delay_max = 30;
      mark(73, STATE_RETAINED);
      lpn = rand32();
      void'(push_update(insert_word(lpn, 73, 3)));
      wait_quiet("lookups across the mark");
      start = cycle + 2;
      for (int i = 0; i < 40; i++)
        void'(push_lookup(lpn, start + i));
      void'(push_update(state_word(73, STATE_DONE, 30'(rand32())), start + 20));
      void'(push_release(73, start + 21));
      wait_quiet("release across the mark");
      for (int bank = 0; bank < NUM_BANKS; bank++)
        release_beside_hot_lookups(bank);
      if (grants_seen != 24 + 2 * NUM_BANKS)
        fail($sformatf("release test saw %0d grants, %0d expected", grants_seen, 24 + 2 * NUM_BANKS));
    endtask

    task test_hotbank();
      longint window_start;
      longint lookups_start;
      longint updates_start;
      int window;
      word_queue_t hot[NUM_BANKS];
      int lowest_updates;
      int lowest_lookups;
      int longest_stall;
      window = 800;
      lowest_updates = window;
      lowest_lookups = window;
      longest_stall = 0;
      build_pool(640);
      for (int b = 0; b < 64; b++)
        mark(b, pick_state());
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        repeat (32) begin
          int buffer;
          hot[bank].push_back(lpn_in_bank(bank));
          buffer = below(16);
          void'(push_update(insert_word(hot[bank][$], buffer, buffer % 4)));
        end
      end
      wait_quiet("hot bank setup");
      update_source = SOURCE_POOL;
      lookup_source = SOURCE_LIST;

      // Each bank in turn takes every lookup under full update traffic
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        lookup_list = hot[bank];
        step(60);
        window_start = cycle;
        lookups_start = lookups_accepted;
        updates_start = updates_accepted;
        for (int p = 0; p < 4; p++)
          low_run_max[p] = 0;
        while (cycle < window_start + window) begin
          step();
          if (cycle % 100 == 0)
            maybe_release();
        end
        if (lookups_accepted - lookups_start < lowest_lookups)
          lowest_lookups = int'(lookups_accepted - lookups_start);
        if (updates_accepted - updates_start < lowest_updates)
          lowest_updates = int'(updates_accepted - updates_start);
        if (low_run_max[PORT_UPDATE] > longest_stall)
          longest_stall = low_run_max[PORT_UPDATE];

        // Each queued operation gets its slot within eight cycles and a queue holds eight
        for (int p = PORT_UPDATE; p <= PORT_READ_COMPLETE; p++)
          if (low_run_max[p] > HOT_QUEUE_BOUND)
            fail($sformatf("%s port ready low for %0d cycles in a row under hot bank %0d, bound %0d",
                           PORT_NAMES[p], low_run_max[p], bank, HOT_QUEUE_BOUND));
        if ((updates_accepted - updates_start) * 10 < window * 9)
          fail($sformatf("update port took %0d updates in %0d cycles under hot bank %0d, below 0.9 per cycle",
                         updates_accepted - updates_start, window, bank));
      end
      figure("hot_lookups_per_cycle", ratio(lowest_lookups, window));
      figure("hot_updates_per_cycle", ratio(lowest_updates, window));
      figure("hot_update_stall_cycles", $sformatf("%0d", longest_stall));
      lookup_source = SOURCE_NONE;
      update_source = SOURCE_NONE;
      wait_idle("hot bank");
      check_all_mirrors("hot bank");
      require("lookup_retained", 100);
      require("decrement", 100);
      if (grants_seen < 5)
        fail($sformatf("hot bank run granted only %0d releases", grants_seen));
    endtask

    // Lookup ready, sampled at each edge, with the cycles at which it was low
    task watch_lookup_ready(int cycles, output int_queue_t lows, output int longest);
      int run;
      lows.delete();
      longest = 0;
      run = 0;
      for (int i = 0; i < cycles; i++) begin
        step();
        if (seen.lkup_req_ready !== 1'b1) begin
          lows.push_back(i);
          run++;
          if (run > longest)
            longest = run;
        end else begin
          run = 0;
        end
      end
    endtask

    // Slot requests of one hot bank, read at lkup_req_ready. A lone insert that has waited
    // eight cycles gets two pulses two cycles apart. A burst that fills the queue past four
    // gets pulses in two cycles of every three, so the port is never low three cycles running.
    task slots_in_bank(int bank);
      string what;
      word_queue_t hot;
      bit [31:0] lpn;
      int inserted;
      int_queue_t lows;
      int longest;
      what = $sformatf("slot requests of bank %0d", bank);
      repeat (16)
        hot.push_back(lpn_in_bank(bank));
      lookup_list = hot;
      lookup_source = SOURCE_LIST;
      step(40);
      watch_lookup_ready(40, lows, longest);
      if (lows.size() != 0)
        fail($sformatf("%s: lookup ready low in %0d cycles with nothing waiting", what, lows.size()));

      // Age request of one insert
      lpn = lpn_in_bank(bank);
      inserted = push_update(insert_word(lpn, below(NUM_BUFFERS), below(4)));
      wait_taken(inserted, what);
      watch_lookup_ready(60, lows, longest);
      if (lows.size() != 2)
        fail($sformatf("%s: one insert made %0d lookup ready low cycles, expected 2", what, lows.size()));
      else if (lows[1] - lows[0] != 2)
        fail($sformatf("%s: the pulses of one insert came %0d cycles apart, expected 2", what, lows[1] - lows[0]));

      // Occupancy requests of a burst of six
      for (int i = 0; i < 6; i++) begin
        lpn = lpn_in_bank(bank);
        void'(push_update(insert_word(lpn, below(NUM_BUFFERS), below(4))));
      end
      watch_lookup_ready(150, lows, longest);
      if (longest > 2)
        fail($sformatf("%s: lookup ready low %0d cycles running under a full queue, at most 2 expected", what, longest));
      if (lows.size() < 8)
        fail($sformatf("%s: six queued inserts made only %0d lookup ready low cycles", what, lows.size()));
      lookup_source = SOURCE_NONE;
      wait_quiet(what);
    endtask

    task test_slots();
      for (int bank = 0; bank < NUM_BANKS; bank++)
        slots_in_bank(bank);
      check_all_mirrors("slot requests");
    endtask

    task credits_in_bank(int bank);
      word_queue_t lpns;
      word_queue_t held;
      read_item_t held_reads[$];
      read_item_t read;
      longint low_start;
      longint start;
      int slc_buffer;
      int retained_buffer;
      int held_buffer;
      slc_buffer = 100 + 3 * bank;
      retained_buffer = slc_buffer + 1;
      held_buffer = slc_buffer + 2;
      mark(slc_buffer, STATE_SLC);
      mark(retained_buffer, STATE_RETAINED);
      repeat (80)
        lpns.push_back(lpn_in_bank(bank));
      wait_quiet("credits setup");

      // Back-to-back inserts to one bank
      low_start = low_cycles[PORT_UPDATE];
      for (int i = 0; i < 40; i++)
        void'(push_update(insert_word(lpns[i], slc_buffer, i % 4)));
      wait_quiet("inserts to one bank");
      if (low_cycles[PORT_UPDATE] == low_start)
        fail($sformatf("upd_ready never fell under back-to-back inserts to bank %0d", bank));

      // The same with every lookup going to that bank
      low_start = low_cycles[PORT_UPDATE];
      lookup_list = lpns;
      lookup_source = SOURCE_LIST;
      for (int i = 40; i < 80; i++)
        void'(push_update(insert_word(lpns[i], i % 2 == 0 ? slc_buffer : retained_buffer, i % 4)));
      while (update_queue.size() != 0 || ports.upd_valid)
        step();
      lookup_source = SOURCE_NONE;
      wait_quiet("inserts to a hot bank");
      if (low_cycles[PORT_UPDATE] == low_start)
        fail($sformatf("upd_ready never fell under inserts to hot bank %0d", bank));
      foreach (lpns[i])
        void'(push_lookup(lpns[i]));
      wait_quiet("credits lookups");

      // Read completes to the bank for one count word while its lookups increment another
      auto_read_complete = 1'b0;
      mark(held_buffer, STATE_RETAINED);
      repeat (16) begin
        held.push_back(lpn_in_bank(bank));
        void'(push_update(insert_word(held[$], held_buffer, 0)));
      end
      wait_quiet("held reads setup");
      for (int i = 0; i < 64; i++)
        void'(push_lookup(held[i % 16]));
      wait_quiet("held reads");
      held_reads = retained_reads;
      retained_reads.delete();

      low_start = low_cycles[PORT_READ_COMPLETE];
      lookup_list.delete();
      for (int i = 41; i < 80; i += 2)
        lookup_list.push_back(lpns[i]);
      lookup_source = SOURCE_LIST;
      start = cycle;
      while (cycle - start < 120) begin
        step();
        if (held_reads.size() != 0 && read_queue.size() < 2) begin
          read = held_reads.pop_front();
          void'(push_read_complete(read.bank, read.buffer));
        end
      end
      lookup_source = SOURCE_NONE;
      while (read_queue.size() != 0 || ports.rdc_valid)
        step();
      if (low_cycles[PORT_READ_COMPLETE] == low_start)
        fail($sformatf("rdc_ready never fell under read completes to hot bank %0d", bank));
      foreach (held_reads[i])
        retained_reads.push_back(held_reads[i]);
      step(20);
      take_reads(retained_reads.size(), 1, "read completes to one bank");
      wait_quiet("read completes to one bank");
      mark(retained_buffer, STATE_DONE);
      mark(held_buffer, STATE_DONE);
      void'(push_release(retained_buffer));
      void'(push_release(held_buffer));
      auto_read_complete = 1'b1;
      wait_quiet("credits release");
    endtask

    task test_credits();
      for (int bank = 0; bank < NUM_BANKS; bank++)
        credits_in_bank(bank);
      check_all_mirrors("credits");
    endtask


    // Each bank gets an entry for every listed buffer, looked up and deleted again
    task lookup_buffers(int_queue_t buffers, string what);
      bit [31:0] lpn;
      word_queue_t lpns;
      int_queue_t used;
      wait_quiet(what);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        foreach (buffers[i]) begin
          lpn = lpn_in_bank(bank);
          lpns.push_back(lpn);
          used.push_back(buffers[i]);
          void'(push_update(insert_word(lpn, buffers[i], 1)));
        end
      end
      wait_quiet(what);
      foreach (lpns[i])
        void'(push_lookup(lpns[i]));
      wait_quiet(what);
      foreach (lpns[i])
        void'(push_update(delete_word(lpns[i], used[i], 1)));
    endtask

    // The seed copy, checked through the all-ones key, whose entry must land in the stash of
    // its bank. Every seed bit moves that key, so a wrong core seed leaves the stashes empty.
    task seed_after_reset(bit [31:0] seed);
      word_queue_t lpns;
      write_seed(seed);
      core_reset();
      read_seed();
      mark(511, STATE_SLC);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        lpns.push_back(lpn_at(bank, below(NUM_BUCKETS), ALL_ONES_KEY));
        void'(push_update(insert_word(lpns[bank], 511, 3)));
      end
      foreach (lpns[i])
        void'(push_lookup(lpns[i]));
      repeat (64)
        void'(push_lookup(rand32()));
      wait_quiet("seed after reset");
      check_all_mirrors("all-ones key under the new seed");
      foreach (lpns[i])
        void'(push_update(delete_word(lpns[i], 511, 3)));
    endtask

    // A state update accepted shortly before a short core reset must not survive it
    task reset_after_state_update(int delay, int hold);
      int id;
      int_queue_t buffers;
      buffers.push_back(2 * below(NUM_BUFFERS / 2));
      buffers.push_back(buffers[0] + 1);
      wait_quiet("state update before reset");
      id = push_update(state_word(buffers[0], STATE_SLC, 30'(rand32())));
      void'(push_update(state_word(buffers[1], STATE_RETAINED, 30'(rand32()))));
      while (!accept_cycle.exists(id))
        step();
      step(delay);
      if (hold == 0)
        core_reset_pulse();
      else
        core_reset(hold);
      lookup_buffers(buffers, "descriptor after reset");
    endtask

    task test_core_reset();
      bit [31:0] seed;
      int stale_banks;

      // Seed from the ring, taken at a core reset without traffic, with each bit set once
      seed = rand32();
      seed_after_reset(seed);
      seed_after_reset(~seed);
      seed = rand32();
      write_seed(seed);
      core_reset();
      read_seed();

      // State updates just ahead of short resets
      for (int delay = 0; delay < 8; delay++)
        reset_after_state_update(delay, 0);
      for (int delay = 0; delay < 6; delay++)
        reset_after_state_update(delay, 1 + delay % 3);

      build_pool(160);
      buffer_high = 31;
      for (int b = 0; b <= 31; b++)
        mark(b, b % 4 == 3 ? STATE_SLC : STATE_RETAINED);
      foreach (pool[i])
        void'(push_update(insert_word(pool[i], i % 32, i % 4)));
      wait_quiet("core reset preload");
      read_delay_min = 20;
      read_delay_max = 80;
      pool_lookup_pct = 100;
      lookup_source = SOURCE_POOL;
      update_source = SOURCE_POOL;
      step(300);

      // Reset mid-traffic, with every port offering through it
      if (read_queue.size() < 10)
        fail($sformatf("core reset: only %0d read completes outstanding", read_queue.size()));
      void'(push_release(100));
      core_reset(9);
      foreach (first_offered[p])
        if (!first_offered[p])
          fail($sformatf("core reset: %s port had no request in its first ready cycle", PORT_NAMES[p]));
      for (int b = 0; b <= 31; b++)
        mark(b, b % 4 == 3 ? STATE_SLC : STATE_RETAINED);
      step(400);

      // A second reset while the clear of the first is still running
      #(period_ns * 0.2);
      ports.rst_n = 1'b0;
      step(3);
      #(period_ns * 0.45);
      ports.rst_n = 1'b1;
      step(120);
      if (!in_reset)
        fail("core reset: ports up within 120 cycles of the release");
      #(period_ns * 0.3);
      ports.rst_n = 1'b0;
      step(2);
      #(period_ns * 0.5);
      ports.rst_n = 1'b1;
      wait_ports_up();
      for (int b = 0; b <= 31; b++)
        mark(b, b % 4 == 3 ? STATE_SLC : STATE_RETAINED);
      read_delay_min = 2;
      read_delay_max = 10;
      step(300);
      lookup_source = SOURCE_NONE;
      update_source = SOURCE_NONE;
      wait_idle("core reset");
      stale_banks = 0;
      for (int b = 0; b < NUM_BANKS; b++)
        stale_banks += model.dec_zero[b];
      if (stale_banks == 0)
        fail("core reset: no read complete arrived for a count the reset cleared");
      check_all_mirrors("after core resets");
      read_seed();
      require("decrement_of_zero", 1);
      if (resets_seen < 5)
        fail("core reset: fewer resets than planned");
    endtask

    task test_ring();
      bit [7:0] value;
      bit [31:0] seed;
      int ids[$];
      bit [7:0] sent[$];
      int_queue_t hops;
      int_queue_t addresses;

      // Every node and register, served bit and hop count
      read_seed();
      for (int hop = 0; hop < 16; hop++)
        for (int address = 0; address < 6; address++)
          ids.push_back(ring_issue(1'b0, hop, address, 8'(rand32())));
      ids.push_back(ring_issue(1'b0, 0, 200, 8'h5A));
      ids.push_back(ring_issue(1'b0, 3, 77, 8'hA5));
      foreach (ids[i])
        ring_wait(ids[i], value);

      // Writes to every read-only or missing register come back with their data unchanged
      ids.delete();
      sent.delete();
      for (int hop = 0; hop < 16; hop++) begin
        for (int address = hop == 0 ? 4 : 0; address < 6; address++) begin
          sent.push_back(8'(rand32()));
          ids.push_back(ring_issue(1'b1, hop, address, sent[$]));
        end
      end
      foreach (ids[i]) begin
        ring_wait(ids[i], value);
        if (value !== sent[i])
          fail($sformatf("ring write %0d came back with data %h, sent %h", i, value, sent[i]));
      end
      ring_write(bank_hop(6), 9, 8'h3C);
      check_all_mirrors("ring after writes to read-only registers");

      // Error bits and counters of every bank
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        void'(push_read_complete(bank, 300 + bank));
        repeat (bank + 1)
          void'(push_update(delete_word(lpn_in_bank(bank), bank, 1)));
      end
      wait_quiet("errors in every bank");
      check_all_mirrors("ring after errors in every bank");

      seed = rand32();
      write_seed(seed);
      read_seed();

      // A seed written mid-traffic changes nothing until the next core reset
      build_pool(300);
      for (int b = 0; b < 64; b++)
        mark(b, pick_state());
      lookup_source = SOURCE_POOL;
      update_source = SOURCE_POOL;
      reserved_pct = 2;
      step(300);
      seed = rand32();
      write_seed(seed);
      read_seed();
      step(200);
      lookup_source = SOURCE_NONE;
      update_source = SOURCE_NONE;
      wait_idle("seed mid-traffic");
      check_all_mirrors("seed mid-traffic");
      core_reset();
      foreach (pool[i])
        void'(push_lookup(pool[i]));
      wait_idle("entries gone after reset");
      for (int b = 0; b < 64; b++)
        mark(b, pick_state());
      lookup_source = SOURCE_POOL;
      update_source = SOURCE_POOL;
      step(300);

      // Ring reset mid-traffic, after which the core keeps its seed
      ring_reset();
      read_seed();
      step(200);
      lookup_source = SOURCE_NONE;
      update_source = SOURCE_NONE;
      wait_idle("ring reset");
      hops = '{0, bank_hop(2), bank_hop(5)};
      addresses = '{4, 1, 2};
      check_mirrors(hops, addresses, "after ring reset");
      core_reset();
      for (int b = 0; b < 64; b++)
        mark(b, pick_state());
      lookup_source = SOURCE_POOL;
      update_source = SOURCE_POOL;
      step(200);
      lookup_source = SOURCE_NONE;
      update_source = SOURCE_NONE;
      wait_idle("ring end");
      check_all_mirrors("ring end");
      require("reserved_op", 1);
    endtask

    // Lookups of all eight ways of one bucket while state updates to the six buffers behind
    // them arrive in most cycles. The buffers share three descriptor words, so updates merge in
    // the write buffer, wait behind reads of their word and are forwarded into lookups. Each
    // phase draws new words and spreads their buffers over the ways anew.
    task descriptor_in_bank(int bank, int phases, int cycles);
      int bucket;
      int words[3];
      int buffers[6];
      int way_buffer[NUM_WAYS];
      word_queue_t lpns;
      longint start;
      int current;
      bit [1:0] state;
      int other;
      update_queue_t updates;
      int_queue_t offsets;
      word_queue_t reads;
      bucket = below(NUM_BUCKETS);
      lpns = lpns_in(bank, bucket, fresh_keys(bank, bucket, NUM_WAYS));
      for (int phase = 0; phase < phases; phase++) begin
        words[0] = 8'(rand32()) | 8'h40;
        do
          words[1] = 8'(rand32()) & 8'hBF;
        while (words[1] == words[0]);
        do
          words[2] = 8'(rand32());
        while (words[2] == words[0] || words[2] == words[1]);
        for (int i = 0; i < 6; i++) begin
          buffers[i] = 2 * words[i / 2] + i % 2;
          mark(buffers[i], STATE_SLC);
        end
        foreach (lpns[i]) begin
          way_buffer[i] = buffers[below(6)];
          void'(push_update(insert_word(lpns[i], way_buffer[i], below(4))));
        end
        wait_quiet("descriptor words setup");

        start = cycle + 2;
        current = 0;
        for (int i = 0; i < cycles; i++) begin
          if (percent(50))
            current = below(NUM_WAYS);
          void'(push_lookup(lpns[current], start + i));
          if (percent(60)) begin
            state = percent(70) ? STATE_SLC : pick_state();
            void'(push_update(state_word(buffers[below(6)], state, 30'(rand32())), start + i));
          end
        end
        wait_quiet("descriptor words");

        // For each way, an update of its word waits in the second write-buffer entry while the
        // first entry is held by a lookup of another word, and the way is then read twice
        for (int way = 0; way < NUM_WAYS; way++) begin
          other = -1;
          foreach (way_buffer[i])
            if (way_buffer[i] / 2 != way_buffer[way] / 2)
              other = i;
          if (other >= 0) begin
            updates.delete();
            updates.push_back(state_word(way_buffer[other], STATE_SLC, 30'(rand32())));
            updates.push_back(state_word(way_buffer[way], STATE_SLC, 30'(rand32())));
            offsets = '{0, 1};
            reads.delete();
            repeat (3) reads.push_back(lpns[other]);
            repeat (4) reads.push_back(lpns[way]);
            train(reads, updates, offsets, "second write-buffer entry read back");
          end
        end
      end
      foreach (lpns[i])
        void'(push_update(delete_word(lpns[i], way_buffer[i], model.way_word[bank][bucket][i][1:0])));
    endtask

    task test_descriptor();
      bit [31:0] a;
      bit [31:0] b;
      bit [31:0] c;
      bit [31:0] d;
      update_queue_t updates;
      int_queue_t offsets;
      longint start;
      a = rand32();
      b = rand32();
      c = rand32();
      d = rand32();
      mark(4, STATE_SLC);
      mark(5, STATE_SLC);
      mark(510, STATE_RETAINED);
      mark(511, STATE_SLC);
      void'(push_update(insert_word(a, 5, 1)));
      void'(push_update(insert_word(b, 4, 2)));
      void'(push_update(insert_word(c, 510, 0)));
      void'(push_update(insert_word(d, 511, 3)));

      // A write to one descriptor of a word beside reads of the other, every offset
      one_update_train(a, state_word(4, STATE_SLC, 30'(rand32())), "buffer 4 written, buffer 5 read");
      one_update_train(b, state_word(5, STATE_SLC, 30'(rand32())), "buffer 5 written, buffer 4 read");
      one_update_train(b, state_word(4, STATE_RETAINED, 30'(rand32())), "buffer 4 written and read");
      one_update_train(c, state_word(511, STATE_DONE, 30'(rand32())), "buffer 511 written, buffer 510 read");
      one_update_train(d, state_word(510, STATE_SLC, 30'(rand32())), "buffer 510 written, buffer 511 read");
      updates.delete();
      updates.push_back(state_word(4, STATE_SLC, 30'(rand32())));
      updates.push_back(state_word(5, STATE_RETAINED, 30'(rand32())));
      offsets = '{3, 4};
      train(alternate(a, b, 9), updates, offsets, "both halves of one word");

      // A state update every cycle to one word while lookups read it
      start = cycle + 2;
      for (int i = 0; i < 200; i++) begin
        void'(push_update(state_word(4 + i % 2, i % 5 == 0 ? STATE_RETAINED : i % 5 == 1 ? STATE_DONE : STATE_SLC,
                                     30'(rand32())), start + i));
        void'(push_lookup(i % 3 == 0 ? b : a, start + i));
      end
      wait_quiet("descriptor word every cycle");

      // Lookups across both words with the state of each buffer cycling
      start = cycle + 2;
      for (int i = 0; i < 200; i++) begin
        void'(push_update(random_state_word(i % 2 == 0 ? 510 : 511), start + i));
        void'(push_lookup(i % 2 == 0 ? c : d, start + i));
      end
      wait_quiet("descriptor second word");

      for (int bank = 0; bank < NUM_BANKS; bank++)
        descriptor_in_bank(bank, 3, 150);
      require("lookup_retained", 40);
      require("lookup_slc", 100);
      require("lookup_idle_buffer", 20);
    endtask

    task test_random();
      int bank;
      word_queue_t keys;
      bit [7:0] value;
      int lookup_pct[5];
      int update_pct[5];
      int inserts[5];
      int deletes[5];
      int reserved[5];
      int longest_read[5];
      int action[5];
      bit new_seed[5];
      bit [31:0] seed_value[5];
      int hold[5];
      int hop;

      // The plan is drawn before any traffic, so it is the same in every simulator
      for (int phase = 0; phase < 5; phase++) begin
        lookup_pct[phase] = between(40, 100);
        update_pct[phase] = between(30, 100);
        inserts[phase] = between(40, 60);
        deletes[phase] = between(15, 35);
        reserved[phase] = below(3);
        longest_read[phase] = between(4, 60);
        action[phase] = below(4);
        new_seed[phase] = percent(50);
        seed_value[phase] = rand32();
        hold[phase] = between(3, 12);
      end

      build_pool(200);
      bank = below(NUM_BANKS);
      for (int r = 0; r < 5; r++) begin
        keys = fresh_keys(bank, 40 + r, 14);
        foreach (keys[i])
          pool.push_back(lpn_at(bank, 40 + r, keys[i][20:0]));
      end
      buffer_high = 39;
      for (int b = 0; b <= 39; b++)
        mark(b, pick_state());

      for (int phase = 0; phase < 5; phase++) begin
        lookup_offer_pct = lookup_pct[phase];
        update_offer_pct = update_pct[phase];
        insert_pct = inserts[phase];
        delete_pct = deletes[phase];
        reserved_pct = reserved[phase];
        read_delay_min = 1;
        read_delay_max = longest_read[phase];
        lookup_source = SOURCE_POOL;
        update_source = SOURCE_POOL;
        repeat (600) begin
          step();
          if (percent(2))
            maybe_release();
          if (percent(1) && ring_tx.size() == 0) begin
            hop = below(9);
            ring_read(hop, below(4), value);
          end
        end
        if (action[phase] == 1) begin
          if (new_seed[phase])
            write_seed(seed_value[phase]);
          core_reset(hold[phase]);
          for (int b = 0; b <= 39; b++)
            mark(b, pick_state());
        end else if (action[phase] == 2) begin
          ring_reset();
        end else if (action[phase] == 3) begin
          lookup_source = SOURCE_NONE;
          update_source = SOURCE_NONE;
          wait_idle("random quiet point");
          check_bank_mirrors(bank, "random quiet point");
        end
      end
      lookup_source = SOURCE_NONE;
      update_source = SOURCE_NONE;
      wait_idle("random end");
      check_all_mirrors("random end");
      read_seed();
    endtask

    // Directed cases of the protocol models' findings

    task wait_taken(int serial, string what, int limit = 400);
      longint start;
      start = cycle;
      while (!accept_cycle.exists(serial)) begin
        step();
        if (cycle - start > limit) begin
          fail($sformatf("%s: request never accepted", what));
          return;
        end
      end
    endtask

    function void check_edge(int serial, longint planned, string what);
      if (!accept_cycle.exists(serial))
        fail($sformatf("%s: not accepted, planned for edge %0d", what, planned));
      else if (accept_cycle[serial] != planned)
        fail($sformatf("%s: accepted at edge %0d, planned for edge %0d", what, accept_cycle[serial], planned));
    endfunction

    function string short_result(bit [55:0] result);
      if (result[11:10] == KIND_MISS)
        return "miss";
      return $sformatf("(%0d, %0d)", result[23:15], result[25:24]);
    endfunction

    function int grants_in(longint first, longint last);
      int total = 0;
      foreach (grant_cycles[i])
        if (grant_cycles[i] >= first && grant_cycles[i] <= last)
          total++;
      return total;
    endfunction

    function longint first_grant_in(longint first, longint last);
      foreach (grant_cycles[i])
        if (grant_cycles[i] >= first && grant_cycles[i] <= last)
          return grant_cycles[i];
      return -1;
    endfunction

    // Result of a lookup against the entry and kind that the case calls for
    task check_result(int serial, int kind, int bank, int buffer, int page, string what);
      longint start;
      bit [55:0] result;
      start = cycle;
      while (!result_of.exists(serial) && cycle - start < 2 * LOOKUP_LATENCY + 400)
        step();
      if (!result_of.exists(serial)) begin
        fail($sformatf("%s: no result", what));
        return;
      end
      result = result_of[serial];
      if (result[11:10] != 2'(kind) || result[14:12] != 3'(bank) ||
          (kind != KIND_MISS && (result[23:15] != 9'(buffer) || result[25:24] != 2'(page))))
        fail($sformatf("%s: got %s, expected kind %0d bank %0d buf %0d page %0d", what, result_text(result),
                       kind, bank, kind == KIND_MISS ? 0 : buffer, kind == KIND_MISS ? 0 : page));
    endtask

    // The held read of (bank, buffer) is sent, and its acceptance edge returned
    task complete_read(int bank, int buffer, string what, output longint accepted);
      read_item_t held[$];
      bit found;
      int id;
      found = 1'b0;
      held = retained_reads;
      retained_reads.delete();
      foreach (held[i]) begin
        if (!found && held[i].bank == 3'(bank) && held[i].buffer == 9'(buffer))
          found = 1'b1;
        else
          retained_reads.push_back(held[i]);
      end
      if (!found)
        fail($sformatf("%s: no read of bank %0d buffer %0d is held", what, bank, buffer));
      id = push_read_complete(bank, buffer);
      wait_taken(id, what);
      accepted = accept_cycle.exists(id) ? accept_cycle[id] : cycle;
    endtask

    // After the last read complete at edge last_read: no grant at or before it, then one pulse
    task expect_one_grant(int buffer, longint since, longint last_read, string what);
      longint start;
      longint early;
      early = first_grant_in(since, last_read);
      if (early >= 0)
        fail($sformatf("%s: grant of buffer %0d at edge %0d, before the read complete accepted at edge %0d",
                       what, buffer, early, last_read));
      start = cycle;
      while (grants_in(last_read + 1, cycle) == 0 && cycle - start < RELEASE_BOUND)
        step();
      step(TOKEN_HOLD);
      if (grants_in(last_read + 1, cycle) != 1)
        fail($sformatf("%s: %0d grants of buffer %0d after the read complete at edge %0d, expected exactly 1",
                       what, grants_in(last_read + 1, cycle), buffer, last_read));
    endtask

    // Release token ahead of state updates: mark at n, lookup and unmark at n+1, release at n+offset
    task release_fence_case(bit [31:0] lpn, int bank, int buffer, int page, int offset);
      string what;
      longint n;
      int marked;
      int unmarked;
      int looked;
      int released;
      longint read_edge;
      what = $sformatf("release fence, lookup in bank %0d, buffer %0d, release at n+%0d", bank, buffer, offset);
      mark(buffer, STATE_SLC);
      void'(push_update(insert_word(lpn, buffer, page)));
      wait_quiet(what);

      n = cycle + 3;
      marked = push_update(state_word(buffer, STATE_RETAINED, 30'(rand32())), n);
      unmarked = push_update(state_word(buffer, STATE_SLC, 30'(rand32())), n + 1);
      looked = push_lookup(lpn, n + 1);
      released = push_release(buffer, n + offset);
      wait_taken(released, what);
      check_edge(marked, n, {what, ", state retained"});
      check_edge(unmarked, n + 1, {what, ", state SLC copy"});
      check_edge(looked, n + 1, {what, ", lookup"});
      check_edge(released, n + offset, {what, ", release"});
      check_result(looked, KIND_RETAINED, bank, buffer, page, {what, ", lookup"});

      step(TOKEN_HOLD);
      complete_read(bank, buffer, what, read_edge);
      expect_one_grant(buffer, n, read_edge, what);
      wait_quiet(what);
    endtask

    // Release before its mark: mark at n, release at n+1, lookups at n+2 and n+3, unmark at n+6
    task early_release_case(bit [31:0] lpn, int bank, int buffer, int page);
      string what;
      longint n;
      int marked;
      int unmarked;
      int looked[2];
      int released;
      longint read_edge;
      longint early;
      what = $sformatf("release before its mark, lookups in bank %0d, buffer %0d", bank, buffer);
      mark(buffer, STATE_SLC);
      void'(push_update(insert_word(lpn, buffer, page)));
      wait_quiet(what);

      n = cycle + 3;
      marked = push_update(state_word(buffer, STATE_RETAINED, 30'(rand32())), n);
      released = push_release(buffer, n + 1);
      looked[0] = push_lookup(lpn, n + 2);
      looked[1] = push_lookup(lpn, n + 3);
      unmarked = push_update(state_word(buffer, STATE_SLC, 30'(rand32())), n + 6);
      wait_taken(unmarked, what);
      check_edge(marked, n, {what, ", state retained"});
      check_edge(released, n + 1, {what, ", release"});
      check_edge(looked[0], n + 2, {what, ", first lookup"});
      check_edge(looked[1], n + 3, {what, ", second lookup"});
      check_edge(unmarked, n + 6, {what, ", state SLC copy"});
      check_result(looked[0], KIND_RETAINED, bank, buffer, page, {what, ", first lookup"});
      check_result(looked[1], KIND_RETAINED, bank, buffer, page, {what, ", second lookup"});

      step(TOKEN_HOLD);
      early = first_grant_in(n, n + 6);
      if (early >= 0)
        fail($sformatf("%s: grant at edge %0d, before the state update at edge %0d", what, early, n + 6));
      complete_read(bank, buffer, what, read_edge);
      step(TOKEN_HOLD);
      early = first_grant_in(n, cycle);
      if (early >= 0)
        fail($sformatf("%s: grant at edge %0d with one of two reads outstanding", what, early));
      complete_read(bank, buffer, what, read_edge);
      expect_one_grant(buffer, n, read_edge, what);
      wait_quiet(what);
    endtask

    task test_release_fence();
      bit [31:0] x;
      bit [31:0] y;
      int buffer;
      longint grants_before;
      grants_before = grants_seen;
      auto_read_complete = 1'b0;
      x = lpn_in_bank(3);
      y = lpn_in_bank(7);
      for (int offset = 2; offset <= 6; offset++) begin
        buffer = below(NUM_BUFFERS);
        release_fence_case(x, 3, buffer, 0, offset);
        release_fence_case(y, 7, buffer, 1, offset);
      end
      buffer = below(NUM_BUFFERS);
      early_release_case(x, 3, buffer, 0);
      early_release_case(y, 7, buffer, 1);
      if (grants_seen - grants_before != 12)
        fail($sformatf("release fence test saw %0d grants, 12 expected", grants_seen - grants_before));
    endtask

    // A release of one buffer waits on a read of bank 7 while another buffer is set retained
    // and read in bank 3. The second buffer's count is shown through its own release, which
    // must wait for exactly one read complete.
    task retain_rule_case(int held_buffer, int other_buffer);
      string what;
      bit [31:0] y;
      bit [31:0] z;
      int looked;
      int released;
      int marked;
      longint since;
      longint read_edge;
      bit [7:0] status;
      what = $sformatf("retain rule, release of buffer %0d held, buffer %0d set retained", held_buffer, other_buffer);
      y = lpn_in_bank(7);
      z = lpn_in_bank(3);
      mark(held_buffer, STATE_RETAINED);
      mark(other_buffer, STATE_SLC);
      void'(push_update(insert_word(y, held_buffer, 1)));
      void'(push_update(insert_word(z, other_buffer, 2)));
      wait_quiet(what);

      looked = push_lookup(y);
      check_result(looked, KIND_RETAINED, 7, held_buffer, 1, {what, ", held read"});
      mark(held_buffer, STATE_SLC);
      released = push_release(held_buffer);
      wait_taken(released, what);
      since = accept_cycle.exists(released) ? accept_cycle[released] : cycle;
      step(TOKEN_HOLD / 2);

      marked = push_update(state_word(other_buffer, STATE_RETAINED, 30'(rand32())));
      wait_taken(marked, what);
      looked = push_lookup(z);
      check_result(looked, KIND_RETAINED, 3, other_buffer, 2, {what, ", lookup in bank 3"});
      if (model.count[3][other_buffer] != 1)
        fail($sformatf("%s: model count of buffer %0d in bank 3 is %0d, expected 1", what, other_buffer,
                       model.count[3][other_buffer]));
      step(TOKEN_HOLD / 2);
      if (!release_pending)
        fail($sformatf("%s: release of buffer %0d no longer waits on the read of bank 7", what, held_buffer));
      complete_read(7, held_buffer, what, read_edge);
      expect_one_grant(held_buffer, since, read_edge, {what, ", first release"});

      mark(other_buffer, STATE_SLC);
      released = push_release(other_buffer);
      wait_taken(released, what);
      since = accept_cycle.exists(released) ? accept_cycle[released] : cycle;
      step(TOKEN_HOLD);
      complete_read(3, other_buffer, what, read_edge);
      expect_one_grant(other_buffer, since, read_edge, {what, ", release of the retained buffer"});
      wait_quiet(what);

      // The one read complete found a count of one, so bank 3 has no decrement of zero
      ring_step(MIRROR_DELAY);
      ring_read(bank_hop(3), 0, status);
      if (status[1] !== 1'b0)
        fail($sformatf("%s: dec_zero of bank 3 set, so its count of buffer %0d was not 1", what, other_buffer));
    endtask

    task test_retain_rule();
      int held_buffer;
      int other_buffer;
      longint grants_before;
      grants_before = grants_seen;
      auto_read_complete = 1'b0;
      for (int round = 0; round < 2; round++) begin
        held_buffer = below(NUM_BUFFERS);
        do
          other_buffer = below(NUM_BUFFERS);
        while (other_buffer == held_buffer);
        retain_rule_case(held_buffer, other_buffer);
      end
      check_all_mirrors("retain rule");
      if (grants_seen - grants_before != 4)
        fail($sformatf("retain rule test saw %0d grants, 4 expected", grants_seen - grants_before));
    endtask

    // Bad stimulus: the released buffer is set retained while its release waits on a read,
    // which the reference model must flag
    task test_retain_violation();
      bit [31:0] x;
      int buffer;
      int looked;
      int released;
      longint read_edge;
      auto_read_complete = 1'b0;
      buffer = below(NUM_BUFFERS);
      x = lpn_in_bank(3);
      mark(buffer, STATE_RETAINED);
      void'(push_update(insert_word(x, buffer, 0)));
      wait_quiet("retain violation setup");
      looked = push_lookup(x);
      check_result(looked, KIND_RETAINED, 3, buffer, 0, "retain violation, held read");
      mark(buffer, STATE_SLC);
      released = push_release(buffer);
      wait_taken(released, "retain violation release");
      step(20);
      mark(buffer, STATE_RETAINED);
      step(20);
      mark(buffer, STATE_SLC);
      complete_read(3, buffer, "retain violation", read_edge);
      wait_quiet("retain violation");
    endtask

    // Delete queued behind a dropped copy. The all-ones key of one bucket stands in a way with
    // (D, Q), and the stash has one free entry. An all-ones insert of another bucket takes it at
    // n, the all-ones word of the key is inserted at n+1 and dropped, and deleted at n+2. Bank
    // lookups on every edge hold the queue while the key is looked up from n+1 to n+8.
    task delete_after_drop_in_bank(int bank, int entry_buffer, int entry_page, output bit [31:0] key_lpn,
                                   ref int used_buckets[int]);
      string what;
      int bucket;
      int last_bucket;
      int fillers;
      int filler_bucket;
      longint n;
      int taken;
      int dropped_insert;
      int deleted;
      int looked[$];
      int final_lookup;
      bit [7:0] status;
      string results;
      what = $sformatf("delete after drop, bank %0d", bank);
      used_buckets.delete();
      bucket = below(NUM_BUCKETS);
      used_buckets[bucket] = 1;
      do
        last_bucket = below(NUM_BUCKETS);
      while (used_buckets.exists(last_bucket));
      used_buckets[last_bucket] = 1;
      key_lpn = lpn_at(bank, bucket, ALL_ONES_KEY);

      void'(push_update(insert_word(key_lpn, entry_buffer, entry_page)));
      fillers = STASH_ENTRIES - 1 - model.stash_used(bank);
      for (int i = 0; i < fillers; i++) begin
        do
          filler_bucket = below(NUM_BUCKETS);
        while (used_buckets.exists(filler_bucket));
        used_buckets[filler_bucket] = 1;
        void'(push_update(insert_word(lpn_at(bank, filler_bucket, ALL_ONES_KEY), 511, 3)));
      end
      wait_quiet(what);
      if (model.find(bank, 8'(bucket), ALL_ONES_KEY) >= NUM_WAYS || model.find(bank, 8'(bucket), ALL_ONES_KEY) < 0)
        fail($sformatf("%s: setup left the key of bucket %0d outside the ways", what, bucket));
      if (model.stash_used(bank) != STASH_ENTRIES - 1)
        fail($sformatf("%s: setup left %0d stash entries in use, %0d planned", what, model.stash_used(bank),
                       STASH_ENTRIES - 1));

      n = cycle + 5;
      for (int offset = -2; offset <= 0; offset++)
        void'(push_lookup(lpn_in_bank(bank), n + offset));
      for (int offset = 1; offset <= 8; offset++)
        looked.push_back(push_lookup(key_lpn, n + offset));
      taken = push_update(insert_word(lpn_at(bank, last_bucket, ALL_ONES_KEY), 511, 3), n);
      dropped_insert = push_update(insert_word(key_lpn, 511, 3), n + 1);
      deleted = push_update(delete_word(key_lpn, 511, 3), n + 2);
      wait_taken(looked[$], what);
      check_edge(taken, n, {what, ", insert taking the last stash entry"});
      check_edge(dropped_insert, n + 1, {what, ", all-ones insert of the key"});
      check_edge(deleted, n + 2, {what, ", delete of the all-ones word"});
      foreach (looked[i])
        check_edge(looked[i], n + 1 + i, $sformatf("%s, lookup of the key at n+%0d", what, 1 + i));
      wait_quiet(what);
      results = "";
      foreach (looked[i])
        results = {results, $sformatf(" n+%0d %s", 1 + i, result_of.exists(looked[i]) ? short_result(result_of[looked[i]]) : "none")};
      $display("%s, key lookups:%s", what, results);

      // Once the window is over and the queue has drained, only the way's entry is left
      step(DROP_WINDOW);
      final_lookup = push_lookup(key_lpn);
      check_result(final_lookup, KIND_SLC, bank, entry_buffer, entry_page, {what, ", lookup after the queue drained"});
      if (!model.stash_full[bank])
        fail($sformatf("%s: the model kept the all-ones insert of the key", what));
      ring_step(MIRROR_DELAY);
      ring_read(bank_hop(bank), 0, status);
      if (status[0] !== 1'b1)
        fail($sformatf("%s: stash_full reads %b, expected 1", what, status[0]));
    endtask

    // A dropped all-ones insert behind three operations in a hot bank, with every lookup on its
    // key. The queue stays below five, so only age requests serve it, one operation in about 18
    // cycles, and the insert is applied more than DROP_WINDOW cycles after its acceptance at a.
    // Lookups may count it as stored only while an operation ahead of it waits, up to about
    // a+50. Once it stands first they must see the drop, although it is still queued. The
    // margin is small: the insert leaves the queue at about a+72, so only the lookups from a+65
    // to a+68 would show a bank that keeps counting it as stored.
    localparam int SLOW_AHEAD = 3;
    localparam int SLOW_LOOKUPS = 130;

    task drop_behind_slow_queue(int bank, bit [31:0] key_lpn, int entry_buffer, int entry_page,
                                ref int used_buckets[int]);
      string what;
      int filler_bucket;
      word_queue_t keys;
      longint start;
      int looked[$];
      int dropped_insert;
      longint accepted;
      longint last_stored;
      longint first_dropped;
      what = $sformatf("drop behind a slow queue, bank %0d", bank);
      if (model.stash_used(bank) != STASH_ENTRIES)
        fail($sformatf("%s: %0d stash entries in use, the case needs a full stash", what, model.stash_used(bank)));

      start = cycle + 5;
      for (int i = 0; i < SLOW_LOOKUPS; i++)
        looked.push_back(push_lookup(key_lpn, start + i));
      for (int i = 0; i < SLOW_AHEAD; i++) begin
        do
          filler_bucket = below(NUM_BUCKETS);
        while (used_buckets.exists(filler_bucket));
        used_buckets[filler_bucket] = 1;
        keys = fresh_keys(bank, filler_bucket, 1);
        void'(push_update(insert_word(lpn_at(bank, filler_bucket, keys[0][20:0]), entry_buffer, i), start + 30 + i));
      end
      dropped_insert = push_update(insert_word(key_lpn, 511, 3), start + 30 + SLOW_AHEAD);
      wait_taken(looked[$], what, 2 * SLOW_LOOKUPS);
      wait_quiet(what);
      check_edge(dropped_insert, start + 30 + SLOW_AHEAD, {what, ", all-ones insert of the key"});

      // Edges, counted from the insert, of the last lookup that took it as stored and of the
      // first that saw the drop
      accepted = accept_cycle[dropped_insert];
      last_stored = -1;
      first_dropped = -1;
      foreach (looked[i]) begin
        if (!result_of.exists(looked[i]) || accept_cycle[looked[i]] <= accepted)
          continue;
        if (result_of[looked[i]][23:15] == 9'd511)
          last_stored = accept_cycle[looked[i]] - accepted;
        else if (first_dropped < 0)
          first_dropped = accept_cycle[looked[i]] - accepted;
      end
      $display("%s: key lookups took the insert as stored up to edge a+%0d, saw the drop from a+%0d",
               what, last_stored, first_dropped);
      check_result(push_lookup(key_lpn), KIND_SLC, bank, entry_buffer, entry_page, {what, ", lookup after the queue drained"});
    endtask

    task test_delete_after_drop();
      int drops;
      int misses;
      bit [31:0] key_lpn;
      int used_buckets[int];
      drops = model.seen("insert_all_ones_dropped");
      misses = model.seen("delete_miss");
      mark(511, STATE_SLC);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        mark(300 + bank, STATE_SLC);
        delete_after_drop_in_bank(bank, 300 + bank, bank % 4, key_lpn, used_buckets);
        drop_behind_slow_queue(bank, key_lpn, 300 + bank, bank % 4, used_buckets);
      end
      check_all_mirrors("delete after drop");
      if (model.seen("insert_all_ones_dropped") - drops != 2 * NUM_BANKS || model.seen("delete_miss") - misses != NUM_BANKS)
        fail($sformatf("delete after drop: %0d all-ones inserts dropped and %0d delete misses, %0d and %0d planned",
                       model.seen("insert_all_ones_dropped") - drops, model.seen("delete_miss") - misses,
                       2 * NUM_BANKS, NUM_BANKS));
    endtask

    // Summary and verdict
    task finish_run();
      string names[$];
      step(2);
      if (expect_queue.size() != 0)
        fail($sformatf("%0d lookups still without a result at the end", expect_queue.size()));
      if (model.retain_rule_breaks != 0)
        fail($sformatf("stimulus set a buffer retained during its release %0d times", model.retain_rule_breaks));
      figures.push_back($sformatf("FIGURE cycles %0d", cycle));
      if (responses_seen != 0 && min_latency != max_latency)
        fail($sformatf("lookup latency varied from %0d to %0d cycles", min_latency, max_latency));
      $display("lookups %0d, results %0d, updates %0d, read completes %0d, releases %0d, grants %0d, core resets %0d",
               lookups_accepted, responses_seen, updates_accepted, reads_accepted, releases_accepted, grants_seen, resets_seen);
      $display("ready low cycles: lookup %0d, update %0d, read complete %0d, release %0d; longest release wait %0d",
               low_cycles[0], low_cycles[1], low_cycles[2], low_cycles[3], max_release_wait);
      foreach (model.events[name])
        names.push_back($sformatf("%s %0d", name, model.events[name]));
      foreach (names[i])
        $display("  %s", names[i]);
      foreach (figures[i])
        $display("%s", figures[i]);
      finished = 1'b1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $finish;
    endtask

    function new(virtual rru_bench_if ports);
      this.ports = ports;
      model = new();
      for (int p = 0; p < 4; p++) begin
        port_up[p] = 1'b0;
        first_offered[p] = 1'b0;
        low_run[p] = 0;
        low_run_max[p] = 0;
        low_cycles[p] = 0;
      end
    endfunction

    function void configure();
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", run_seed));
      rng_state = (64'(run_seed) + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
      $display("test %s seed %0d clock %f ns", test_name, run_seed, period_ns);
    endfunction

    // Several tests in one run, each after a core reset that empties the unit and the model
    task between_tests();
      lookup_source = SOURCE_NONE;
      update_source = SOURCE_NONE;
      lookup_queue.delete();
      update_queue.delete();
      read_queue.delete();
      release_queue.delete();
      retained_reads.delete();
      step(24);
      core_reset();
      auto_read_complete = 1'b1;
      step(4);
    endtask

    task run();
      string names[$];
      int start;
      power_on();
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == "+") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (names[i]) begin
        if (i != 0)
          between_tests();
        $display("cycle %0d: test %s", cycle, names[i]);
        run_test(names[i]);
      end
      finish_run();
    endtask

    task run_test(string name);
      case (name)
        "workload": test_workload();
        "order": test_order();
        "allones": test_allones();
        "stash": test_stash();
        "counts": test_counts();
        "release": test_release();
        "hotbank": test_hotbank();
        "credits": test_credits();
        "core_reset": test_core_reset();
        "ring": test_ring();
        "descriptor": test_descriptor();
        "random": test_random();
        "release_fence": test_release_fence();
        "retain_rule": test_retain_rule();
        "delete_after_drop": test_delete_after_drop();
        "retain_violation": test_retain_violation();
        "slots": test_slots();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    function void watchdog_expired();
      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
      finished = 1'b1;
      $display("BENCH FAIL watchdog after %0d cycles, first error: %s", WATCHDOG_CYCLES, first_error);
      $finish;
    endfunction

  endclass

endpackage
