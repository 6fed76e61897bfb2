diff -ruN a/tb/rru_bench.sv b/tb/rru_bench.sv
--- a/tb/rru_bench.sv
+++ b/tb/rru_bench.sv
@@ -22,6 +22,12 @@
   localparam int MIRROR_DELAY = 48;
   localparam int WATCHDOG_CYCLES = 40000;
 
+  // The hot-bank run takes this many traffic streams, each from its own seed, and the
+  // watchdog allows each stream after the first this many more cycles
+  localparam int HOT_STREAMS = 16;
+  localparam int HOT_STREAM_CYCLES = 12000;
+  localparam int HOT_WINDOW = 800;
+
   // A token needs a free descriptor and count slot in each of the eight banks, and a
   // slot request frees one after eight cycles of waiting, so 256 cycles is generous.
   localparam int RELEASE_BOUND = 256;
@@ -54,6 +60,7 @@
   typedef bit [31:0] word_queue_t[$];
   typedef bit [79:0] update_queue_t[$];
   typedef int int_queue_t[$];
+  typedef string string_queue_t[$];
 
   typedef struct {
     int serial;
@@ -115,6 +122,8 @@
     real period_ns = 1.176;
     string test_name = "workload";
     int unsigned run_seed = 1;
+    int hot_streams = HOT_STREAMS;
+    int watchdog_cycles = WATCHDOG_CYCLES;
 
     // Scoreboard state
     rru_ref_model model;
@@ -2070,19 +2079,20 @@
         fail($sformatf("release test saw %0d grants, %0d expected", grants_seen, 24 + 2 * NUM_BANKS));
     endtask
 
-    task test_hotbank();
+    // One traffic stream, in which each bank in turn takes every lookup under full update
+    // traffic
+    task hotbank_stream(int seed, output int lowest_updates, output int lowest_lookups, output int longest_stall);
       longint window_start;
       longint lookups_start;
       longint updates_start;
-      int window;
+      longint grants_start;
       word_queue_t hot[NUM_BANKS];
-      int lowest_updates;
-      int lowest_lookups;
-      int longest_stall;
-      window = 800;
-      lowest_updates = window;
-      lowest_lookups = window;
+      string what;
+      what = $sformatf("hot bank stream %0d", seed);
+      lowest_updates = HOT_WINDOW;
+      lowest_lookups = HOT_WINDOW;
       longest_stall = 0;
+      grants_start = grants_seen;
       build_pool(640);
       for (int b = 0; b < 64; b++)
         mark(b, pick_state());
@@ -2094,11 +2104,10 @@
           void'(push_update(insert_word(hot[bank][$], buffer, buffer % 4)));
         end
       end
-      wait_quiet("hot bank setup");
+      wait_quiet($sformatf("%s setup", what));
       update_source = SOURCE_POOL;
       lookup_source = SOURCE_LIST;
 
-      // Each bank in turn takes every lookup under full update traffic
       for (int bank = 0; bank < NUM_BANKS; bank++) begin
         lookup_list = hot[bank];
         step(60);
@@ -2107,7 +2116,7 @@
         updates_start = updates_accepted;
         for (int p = 0; p < 4; p++)
           low_run_max[p] = 0;
-        while (cycle < window_start + window) begin
+        while (cycle < window_start + HOT_WINDOW) begin
           step();
           if (cycle % 100 == 0)
             maybe_release();
@@ -2122,23 +2131,56 @@
         // Each queued operation gets its slot within eight cycles and a queue holds eight
         for (int p = PORT_UPDATE; p <= PORT_READ_COMPLETE; p++)
           if (low_run_max[p] > HOT_QUEUE_BOUND)
-            fail($sformatf("%s port ready low for %0d cycles in a row under hot bank %0d, bound %0d",
-                           PORT_NAMES[p], low_run_max[p], bank, HOT_QUEUE_BOUND));
-        if ((updates_accepted - updates_start) * 10 < window * 9)
-          fail($sformatf("update port took %0d updates in %0d cycles under hot bank %0d, below 0.9 per cycle",
-                         updates_accepted - updates_start, window, bank));
+            fail($sformatf("%s: %s port ready low for %0d cycles in a row under hot bank %0d, bound %0d",
+                           what, PORT_NAMES[p], low_run_max[p], bank, HOT_QUEUE_BOUND));
+        if ((updates_accepted - updates_start) * 10 < HOT_WINDOW * 9)
+          fail($sformatf("%s: update port took %0d updates in %0d cycles under hot bank %0d, below 0.9 per cycle",
+                         what, updates_accepted - updates_start, HOT_WINDOW, bank));
       end
-      figure("hot_lookups_per_cycle", ratio(lowest_lookups, window));
-      figure("hot_updates_per_cycle", ratio(lowest_updates, window));
-      figure("hot_update_stall_cycles", $sformatf("%0d", longest_stall));
+      $display("%s: lowest %s updates and %s lookups per cycle, update ready low %0d cycles at the longest",
+               what, ratio(lowest_updates, HOT_WINDOW), ratio(lowest_lookups, HOT_WINDOW), longest_stall);
+
       lookup_source = SOURCE_NONE;
       update_source = SOURCE_NONE;
-      wait_idle("hot bank");
+      wait_idle(what);
+      if (grants_seen - grants_start < 5)
+        fail($sformatf("%s granted only %0d releases", what, grants_seen - grants_start));
+    endtask
+
+    // The first stream continues from the run's seed, and each later one starts after a core
+    // reset from the next seed. The figures are the worst over all streams.
+    // Each stream returns its own worst values, and the run's are kept in locals. As class
+    // members set at the top of this task, Verilator 5.046 printed the lookup figure at its
+    // starting value, 1.0000.
+    task test_hotbank();
+      int lowest_updates;
+      int lowest_lookups;
+      int longest_stall;
+      int stream_updates;
+      int stream_lookups;
+      int stream_stall;
+      lowest_updates = HOT_WINDOW;
+      lowest_lookups = HOT_WINDOW;
+      longest_stall = 0;
+      for (int stream = 0; stream < hot_streams; stream++) begin
+        if (stream != 0) begin
+          between_tests();
+          reseed(run_seed + stream);
+        end
+        hotbank_stream(int'(run_seed) + stream, stream_updates, stream_lookups, stream_stall);
+        if (stream_updates < lowest_updates)
+          lowest_updates = stream_updates;
+        if (stream_lookups < lowest_lookups)
+          lowest_lookups = stream_lookups;
+        if (stream_stall > longest_stall)
+          longest_stall = stream_stall;
+      end
+      figure("hot_lookups_per_cycle", ratio(lowest_lookups, HOT_WINDOW));
+      figure("hot_updates_per_cycle", ratio(lowest_updates, HOT_WINDOW));
+      figure("hot_update_stall_cycles", $sformatf("%0d", longest_stall));
       check_all_mirrors("hot bank");
       require("lookup_retained", 100);
       require("decrement", 100);
-      if (grants_seen < 5)
-        fail($sformatf("hot bank run granted only %0d releases", grants_seen));
     endtask
 
     // Lookup ready, sampled at each edge, with the cycles at which it was low
@@ -2204,9 +2246,65 @@
       wait_quiet(what);
     endtask
 
+    // Occupancy requests of a burst of eight inserts on consecutive edges, to other buckets of
+    // one bank, while every lookup goes to the next bank. The bank then has every slot free and
+    // drains its queue at its own pace, and lookup ready shows each slot request.
+    task burst_in_bank(int bank);
+      string what;
+      word_queue_t elsewhere;
+      word_queue_t keys;
+      int serials[$];
+      longint start;
+      int_queue_t lows;
+      int_queue_t expected;
+      string seen_text;
+      string expected_text;
+      what = $sformatf("burst of eight inserts to bank %0d", bank);
+      repeat (16)
+        elsewhere.push_back(lpn_in_bank((bank + 1) % NUM_BANKS));
+      lookup_list = elsewhere;
+      lookup_source = SOURCE_LIST;
+      step(40);
+      start = cycle + 2;
+      for (int i = 0; i < 8; i++) begin
+        keys = fresh_keys(bank, 32 * i + 5, 1);
+        serials.push_back(push_update(insert_word(lpn_at(bank, 32 * i + 5, keys[0][20:0]), below(NUM_BUFFERS), below(4)),
+                                      start + i));
+      end
+      for (int i = 0; i < 40; i++) begin
+        step();
+        if (seen.lkup_req_ready !== 1'b1)
+          lows.push_back(int'(cycle - start));
+      end
+      foreach (serials[i])
+        check_edge(serials[i], start + i, $sformatf("%s, insert %0d", what, i));
+
+      // Edges count from the first insert's acceptance. Insert i is queued at edge i+4. With no
+      // lookup in the bank the queue reads two operations at edges 5 and 6, the next two once
+      // both are applied, at 9 and 10, and so on, and each leaves three edges after its read.
+      // After edges 7 to 16 the queue holds 4 4 4 5 6 5 4 4 4 3, with one leaving at the next
+      // edge after 7, 8, 11, 12 and 15. Four or more with none leaving holds after 9 and 10 and
+      // after 13 and 14, phases 0 and 1 each time, so slot_req is loaded at 10 and 14 and the
+      // lookups at 13 and 17 are refused. Five or more (release 1.0) gives 14 and 16 instead.
+      expected = '{13, 17};
+      seen_text = "";
+      expected_text = "";
+      foreach (lows[i])
+        seen_text = {seen_text, $sformatf(" %0d", lows[i])};
+      foreach (expected[i])
+        expected_text = {expected_text, $sformatf(" %0d", expected[i])};
+      if (lows != expected)
+        fail($sformatf("%s: lookup ready low at edges%s after the first insert, expected%s", what,
+                       seen_text == "" ? " none" : seen_text, expected_text));
+      lookup_source = SOURCE_NONE;
+      wait_quiet(what);
+    endtask
+
     task test_slots();
       for (int bank = 0; bank < NUM_BANKS; bank++)
         slots_in_bank(bank);
+      for (int bank = 0; bank < NUM_BANKS; bank++)
+        burst_in_bank(bank);
       check_all_mirrors("slot requests");
     endtask
 
@@ -3253,11 +3351,37 @@
       end
     endfunction
 
+    function void reseed(int unsigned seed);
+      rng_state = (64'(seed) + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
+    endfunction
+
+    // Test names of the run, joined by plus signs in the plusarg
+    function string_queue_t test_names();
+      string_queue_t names;
+      int start;
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == "+") begin
+          names.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+      return names;
+    endfunction
+
     function void configure();
+      string_queue_t names;
       void'($value$plusargs("period_ns=%f", period_ns));
       void'($value$plusargs("test=%s", test_name));
       void'($value$plusargs("seed=%d", run_seed));
-      rng_state = (64'(run_seed) + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
+      void'($value$plusargs("hot_streams=%d", hot_streams));
+      if (hot_streams < 1)
+        hot_streams = 1;
+      names = test_names();
+      foreach (names[i])
+        if (names[i] == "hotbank")
+          watchdog_cycles = WATCHDOG_CYCLES + (hot_streams - 1) * HOT_STREAM_CYCLES;
+      reseed(run_seed);
       $display("test %s seed %0d clock %f ns", test_name, run_seed, period_ns);
     endfunction
 
@@ -3277,16 +3401,9 @@
     endtask
 
     task run();
-      string names[$];
-      int start;
+      string_queue_t names;
       power_on();
-      start = 0;
-      for (int i = 0; i <= test_name.len(); i++) begin
-        if (i == test_name.len() || test_name[i] == "+") begin
-          names.push_back(test_name.substr(start, i - 1));
-          start = i + 1;
-        end
-      end
+      names = test_names();
       foreach (names[i]) begin
         if (i != 0)
           between_tests();
@@ -3320,9 +3437,9 @@
     endtask
 
     function void watchdog_expired();
-      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
+      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
       finished = 1'b1;
-      $display("BENCH FAIL watchdog after %0d cycles, first error: %s", WATCHDOG_CYCLES, first_error);
+      $display("BENCH FAIL watchdog after %0d cycles, first error: %s", watchdog_cycles, first_error);
       $finish;
     endfunction
 
diff -ruN a/tb/rru_tb.sv b/tb/rru_tb.sv
--- a/tb/rru_tb.sv
+++ b/tb/rru_tb.sv
@@ -87,7 +87,7 @@
 
   initial begin : watchdog
     #1;
-    #(bench.period_ns * WATCHDOG_CYCLES);
+    #(bench.period_ns * bench.watchdog_cycles);
     bench.watchdog_expired();
   end
 
