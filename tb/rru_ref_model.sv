// Transaction-level reference model of Kilwinning-RRU

`timescale 1ns / 1ps

package rru_ref_pkg;

  localparam int NUM_BANKS = 8;
  localparam int NUM_BUCKETS = 256;
  localparam int NUM_WAYS = 8;
  localparam int STASH_ENTRIES = 48;
  localparam int NUM_BUFFERS = 512;
  localparam int LOOKUP_LATENCY = 12;
  localparam int COUNT_STALL = 240;
  localparam int COUNT_NEAR_STALL = 200;
  localparam int COUNT_MAX = 255;
  localparam int DROP_WINDOW = 64;

  localparam bit [31:0] EMPTY_WORD = 32'hFFFF_FFFF;
  localparam bit [20:0] ALL_ONES_KEY = 21'h1F_FFFF;

  localparam bit [1:0] OP_INSERT = 2'd0;
  localparam bit [1:0] OP_DELETE = 2'd1;
  localparam bit [1:0] OP_STATE = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  localparam bit [1:0] STATE_EMPTY = 2'd0;
  localparam bit [1:0] STATE_RETAINED = 2'd1;
  localparam bit [1:0] STATE_SLC = 2'd2;
  localparam bit [1:0] STATE_DONE = 2'd3;

  localparam bit [1:0] KIND_MISS = 2'd0;
  localparam bit [1:0] KIND_RETAINED = 2'd1;
  localparam bit [1:0] KIND_SLC = 2'd2;

  // Hash and its inverse
  function automatic bit [31:0] hash_lpn(bit [31:0] lpn, bit [31:0] seed);
    bit [31:0] x;
    x = lpn ^ seed;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Each left xor-shift is undone by iterating it until the shifted part runs out
  function automatic bit [31:0] unhash_lpn(bit [31:0] h, bit [31:0] seed);
    bit [31:0] x;
    x = h;
    repeat (7) x = h ^ (x << 5);
    x = x ^ (x >> 17);
    h = x;
    repeat (3) x = h ^ (x << 13);
    return x ^ seed;
  endfunction

  function automatic bit [2:0] hash_bank(bit [31:0] h);
    return h[2:0];
  endfunction

  function automatic bit [7:0] hash_bucket(bit [31:0] h);
    return h[10:3];
  endfunction

  function automatic bit [20:0] hash_key(bit [31:0] h);
    return h[31:11];
  endfunction

  // Port words
  function automatic bit [55:0] pack_result(bit [9:0] tag, bit [1:0] kind, bit [2:0] bank,
                                            bit [8:0] buffer, bit [1:0] page, bit [29:0] slc);
    return {slc, page, buffer, bank, kind, tag};
  endfunction

  function automatic bit [79:0] pack_update(bit [1:0] op, bit [29:0] slc, bit [1:0] state,
                                            bit [1:0] page, bit [8:0] buffer, bit [31:0] lpn,
                                            bit [2:0] unused = 3'd0);
    return {op, unused, slc, state, page, buffer, lpn};
  endfunction

  function automatic string result_text(bit [55:0] r);
    return $sformatf("tag %0d kind %0d bank %0d buf %0d page %0d slc %h",
                     r[9:0], r[11:10], r[14:12], r[23:15], r[25:24], r[55:26]);
  endfunction

  // A dropped insert, and its key's entry as the later updates of that key leave it when the
  // insert is taken as stored
  typedef struct {
    int bank;
    bit [7:0] bucket;
    bit [31:0] word;
    longint accepted;
    bit shadow_present;
    bit [31:0] shadow_word;
  } dropped_insert_t;

  class rru_ref_model;

    bit [31:0] seed;
    longint now;

    bit [31:0] way_word [NUM_BANKS][NUM_BUCKETS][NUM_WAYS];
    bit stash_valid [NUM_BANKS][STASH_ENTRIES];
    bit [7:0] stash_bucket [NUM_BANKS][STASH_ENTRIES];
    bit [31:0] stash_word [NUM_BANKS][STASH_ENTRIES];

    bit [1:0] desc_state [NUM_BUFFERS];
    bit [29:0] desc_slc [NUM_BUFFERS];

    int count [NUM_BANKS][NUM_BUFFERS];
    int high_counts;
    int stalled_counts;
    int max_count;

    bit stash_full [NUM_BANKS];
    bit dec_zero [NUM_BANKS];
    int delete_misses [NUM_BANKS];
    bit bad_op;

    // A lookup of a dropped insert's key shortly after it may also return the outcome of that
    // key's later updates applied with the insert stored
    dropped_insert_t dropped[$];
    bit [55:0] alternatives[$];

    // Staging manager rule: no buffer is set retained from the edge that accepts its release
    // until its grant
    bit release_open;
    bit [8:0] release_open_buffer;
    int retain_rule_breaks;

    int unsigned events [string];

    function new();
      reset(32'd0);
      events.delete();
    endfunction

    function void note(string name);
      if (events.exists(name))
        events[name] = events[name] + 1;
      else
        events[name] = 1;
    endfunction

    function int unsigned seen(string name);
      return events.exists(name) ? events[name] : 0;
    endfunction

    // Core reset, with every structure emptied and the seed taken from the ring
    function void reset(bit [31:0] new_seed);
      seed = new_seed;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int r = 0; r < NUM_BUCKETS; r++)
          for (int w = 0; w < NUM_WAYS; w++)
            way_word[b][r][w] = EMPTY_WORD;
        for (int s = 0; s < STASH_ENTRIES; s++) begin
          stash_valid[b][s] = 1'b0;
          stash_bucket[b][s] = 8'd0;
          stash_word[b][s] = 32'd0;
        end
        for (int f = 0; f < NUM_BUFFERS; f++)
          count[b][f] = 0;
        stash_full[b] = 1'b0;
        dec_zero[b] = 1'b0;
        delete_misses[b] = 0;
      end
      for (int f = 0; f < NUM_BUFFERS; f++) begin
        desc_state[f] = STATE_EMPTY;
        desc_slc[f] = 30'd0;
      end
      high_counts = 0;
      stalled_counts = 0;
      max_count = 0;
      bad_op = 1'b0;
      dropped.delete();
      alternatives.delete();
      release_open = 1'b0;
      release_open_buffer = 9'd0;
    endfunction

    function bit [31:0] lpn_for(bit [2:0] bank, bit [7:0] bucket, bit [20:0] key);
      return unhash_lpn({key, bucket, bank}, seed);
    endfunction

    function bit [2:0] bank_of(bit [31:0] lpn);
      return hash_bank(hash_lpn(lpn, seed));
    endfunction

    // Place of a key (way 0 to 7, NUM_WAYS plus the stash index, or -1)
    function int find(int bank, bit [7:0] bucket, bit [20:0] key);
      for (int w = 0; w < NUM_WAYS; w++)
        if (way_word[bank][bucket][w] != EMPTY_WORD && way_word[bank][bucket][w][31:11] == key)
          return w;
      for (int s = 0; s < STASH_ENTRIES; s++)
        if (stash_valid[bank][s] && stash_bucket[bank][s] == bucket && stash_word[bank][s][31:11] == key)
          return NUM_WAYS + s;
      return -1;
    endfunction

    function bit [31:0] word_at(int bank, bit [7:0] bucket, int place);
      if (place < NUM_WAYS)
        return way_word[bank][bucket][place];
      return stash_word[bank][place - NUM_WAYS];
    endfunction

    function int free_stash(int bank);
      for (int s = 0; s < STASH_ENTRIES; s++)
        if (!stash_valid[bank][s])
          return s;
      return -1;
    endfunction

    function int stash_used(int bank);
      int used = 0;
      for (int s = 0; s < STASH_ENTRIES; s++)
        used += stash_valid[bank][s];
      return used;
    endfunction

    function void put_stash(int bank, int slot, bit [7:0] bucket, bit [31:0] word);
      stash_valid[bank][slot] = 1'b1;
      stash_bucket[bank][slot] = bucket;
      stash_word[bank][slot] = word;
    endfunction

    // Result of a stored word under the current descriptors, without counting
    function bit [55:0] result_for(bit [9:0] tag, int bank, bit [31:0] word);
      bit [8:0] buffer;
      buffer = word[10:2];
      case (desc_state[buffer])
        STATE_RETAINED: return pack_result(tag, KIND_RETAINED, bank, buffer, word[1:0], 30'd0);
        STATE_SLC: return pack_result(tag, KIND_SLC, bank, buffer, word[1:0], desc_slc[buffer]);
        default: return pack_result(tag, KIND_MISS, bank, 9'd0, 2'd0, 30'd0);
      endcase
    endfunction

    // Lookup accepted at this edge, before any update accepted at the same edge
    function bit [55:0] lookup(bit [31:0] lpn, bit [9:0] tag);
      bit [31:0] h;
      int bank;
      bit [7:0] bucket;
      int place;
      bit [55:0] result;
      h = hash_lpn(lpn, seed);
      bank = hash_bank(h);
      bucket = hash_bucket(h);
      place = find(bank, bucket, hash_key(h));
      if (place < 0) begin
        note("lookup_miss");
        result = pack_result(tag, KIND_MISS, bank, 9'd0, 2'd0, 30'd0);
      end else begin
        note(place < NUM_WAYS ? "lookup_hit_way" : "lookup_hit_stash");
        if (place >= 4 && place < NUM_WAYS)
          note("lookup_hit_upper_way");
        result = result_for(tag, bank, word_at(bank, bucket, place));
        case (result[11:10])
          KIND_RETAINED: note("lookup_retained");
          KIND_SLC: note("lookup_slc");
          default: note("lookup_idle_buffer");
        endcase
        if (result[11:10] == KIND_RETAINED)
          add_count(bank, result[23:15]);
      end

      alternatives.delete();
      foreach (dropped[i]) begin
        bit [55:0] other;
        bit known;
        if (dropped[i].bank == bank && dropped[i].bucket == bucket && dropped[i].word[31:11] == hash_key(h) &&
            dropped[i].accepted < now && now - dropped[i].accepted <= DROP_WINDOW) begin
          if (dropped[i].shadow_present)
            other = result_for(tag, bank, dropped[i].shadow_word);
          else
            other = pack_result(tag, KIND_MISS, bank, 9'd0, 2'd0, 30'd0);
          known = other == result;
          foreach (alternatives[j])
            if (alternatives[j] == other)
              known = 1'b1;
          if (!known)
            alternatives.push_back(other);
        end
      end
      return result;
    endfunction

    // The design returned the alternative result, so its count follows that one
    function void take_alternative(bit [55:0] expected, bit [55:0] returned);
      int bank;
      bank = expected[14:12];
      if (expected[11:10] == KIND_RETAINED)
        set_count(bank, expected[23:15], count[bank][expected[23:15]] - 1);
      if (returned[11:10] == KIND_RETAINED)
        add_count(bank, returned[23:15]);
      note("lookup_took_dropped_entry");
    endfunction

    // Counts at or above the two thresholds are tracked as they change
    function void set_count(int bank, int buffer, int value);
      int old;
      old = count[bank][buffer];
      high_counts += int'(value >= COUNT_NEAR_STALL) - int'(old >= COUNT_NEAR_STALL);
      stalled_counts += int'(value >= COUNT_STALL) - int'(old >= COUNT_STALL);
      count[bank][buffer] = value;
      if (value > max_count)
        max_count = value;
    endfunction

    function void add_count(int bank, int buffer);
      set_count(bank, buffer, count[bank][buffer] + 1);
    endfunction

    // Read complete, returning 0 when the count was zero and the decrement is dropped
    function bit decrement(int bank, int buffer);
      if (count[bank][buffer] == 0) begin
        dec_zero[bank] = 1'b1;
        note("decrement_of_zero");
        return 1'b0;
      end
      set_count(bank, buffer, count[bank][buffer] - 1);
      note("decrement");
      return 1'b1;
    endfunction

    function void apply_update(bit [79:0] data);
      bit [1:0] op;
      op = data[79:78];
      case (op)
        OP_INSERT: insert(data[31:0], data[40:32], data[42:41]);
        OP_DELETE: remove(data[31:0], data[40:32], data[42:41]);
        OP_STATE: begin
          if (data[44:43] == STATE_RETAINED && release_open && data[40:32] == release_open_buffer) begin
            retain_rule_breaks++;
            note("retain_rule_broken");
            $error("stimulus breaks the retain rule: buffer %0d set retained at cycle %0d while its release waits for its grant",
                   data[40:32], now);
          end
          desc_state[data[40:32]] = data[44:43];
          desc_slc[data[40:32]] = data[74:45];
          note("state_update");
        end
        default: begin
          bad_op = 1'b1;
          note("reserved_op");
        end
      endcase
    endfunction

    function void note_drop(int bank, bit [7:0] bucket, bit [31:0] word);
      dropped_insert_t drop;
      while (dropped.size() != 0 && now - dropped[0].accepted > DROP_WINDOW)
        void'(dropped.pop_front());
      drop.bank = bank;
      drop.bucket = bucket;
      drop.word = word;
      drop.accepted = now;
      drop.shadow_present = 1'b1;
      drop.shadow_word = word;
      dropped.push_back(drop);
    endfunction

    // Later updates of a dropped insert's key, applied to its stored copy
    function void shadow_insert(int bank, bit [7:0] bucket, bit [31:0] word);
      foreach (dropped[i]) begin
        if (dropped[i].bank == bank && dropped[i].bucket == bucket && dropped[i].word[31:11] == word[31:11]) begin
          dropped[i].shadow_present = 1'b1;
          dropped[i].shadow_word = word;
        end
      end
    endfunction

    function void shadow_delete(int bank, bit [7:0] bucket, bit [20:0] key, bit [8:0] buffer, bit [1:0] page);
      foreach (dropped[i])
        if (dropped[i].bank == bank && dropped[i].bucket == bucket && dropped[i].word[31:11] == key &&
            dropped[i].shadow_present && dropped[i].shadow_word[10:0] == {buffer, page})
          dropped[i].shadow_present = 1'b0;
    endfunction

    // Release requests and grants as the ports carry them
    function void open_release(bit [8:0] buffer);
      release_open = 1'b1;
      release_open_buffer = buffer;
    endfunction

    function void close_release();
      release_open = 1'b0;
    endfunction

    function void insert(bit [31:0] lpn, bit [8:0] buffer, bit [1:0] page);
      bit [31:0] h;
      int bank;
      bit [7:0] bucket;
      bit [20:0] key;
      bit [31:0] word;
      int place;
      int slot;
      h = hash_lpn(lpn, seed);
      bank = hash_bank(h);
      bucket = hash_bucket(h);
      key = hash_key(h);
      word = {key, buffer, page};
      place = find(bank, bucket, key);
      shadow_insert(bank, bucket, word);

      // Same key in the stash, overwritten in place
      if (place >= NUM_WAYS) begin
        stash_word[bank][place - NUM_WAYS] = word;
        note("insert_overwrite_stash");
        return;
      end

      // Same key in a way
      if (place >= 0) begin
        if (word != EMPTY_WORD) begin
          way_word[bank][bucket][place] = word;
          note("insert_overwrite_way");
          return;
        end
        slot = free_stash(bank);
        if (slot < 0) begin
          stash_full[bank] = 1'b1;
          note_drop(bank, bucket, word);
          note("insert_all_ones_dropped");
          return;
        end
        put_stash(bank, slot, bucket, word);
        way_word[bank][bucket][place] = EMPTY_WORD;
        note("insert_all_ones_moved");
        return;
      end

      // New key to the lowest empty way, else the lowest free stash entry
      if (word != EMPTY_WORD) begin
        for (int w = 0; w < NUM_WAYS; w++) begin
          if (way_word[bank][bucket][w] == EMPTY_WORD) begin
            way_word[bank][bucket][w] = word;
            note("insert_way");
            return;
          end
        end
      end
      slot = free_stash(bank);
      if (slot < 0) begin
        stash_full[bank] = 1'b1;
        note_drop(bank, bucket, word);
        note("insert_dropped");
        return;
      end
      put_stash(bank, slot, bucket, word);
      note(word == EMPTY_WORD ? "insert_all_ones_stash" : "insert_stash");
    endfunction

    function void remove(bit [31:0] lpn, bit [8:0] buffer, bit [1:0] page);
      bit [31:0] h;
      int bank;
      bit [7:0] bucket;
      int place;
      bit [31:0] word;
      h = hash_lpn(lpn, seed);
      bank = hash_bank(h);
      bucket = hash_bucket(h);
      place = find(bank, bucket, hash_key(h));
      shadow_delete(bank, bucket, hash_key(h), buffer, page);
      if (place >= 0) begin
        word = word_at(bank, bucket, place);
        if (word[10:2] == buffer && word[1:0] == page) begin
          if (place < NUM_WAYS)
            way_word[bank][bucket][place] = EMPTY_WORD;
          else
            stash_valid[bank][place - NUM_WAYS] = 1'b0;
          note(place < NUM_WAYS ? "delete_way" : "delete_stash");
          return;
        end
      end
      if (delete_misses[bank] < 255)
        delete_misses[bank]++;
      note("delete_miss");
    endfunction

    // Release condition: marked in every replica and no count held in any bank
    function bit buffer_clear(int buffer);
      if (desc_state[buffer] == STATE_RETAINED)
        return 1'b0;
      for (int b = 0; b < NUM_BANKS; b++)
        if (count[b][buffer] != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function int buffer_reads(int buffer);
      int total = 0;
      for (int b = 0; b < NUM_BANKS; b++)
        total += count[b][buffer];
      return total;
    endfunction

    function bit [7:0] bank_status(int bank);
      return {6'd0, dec_zero[bank], stash_full[bank]};
    endfunction

    function bit [7:0] top_status();
      return {7'd0, bad_op};
    endfunction

    // Value of a ring register that mirrors the core (top address 4, bank addresses 0 to 2)
    function bit [7:0] ring_mirror(int hop, int address);
      int bank;
      if (hop == 0)
        return top_status();
      bank = (hop <= 4) ? 4 - hop : hop - 1;
      case (address)
        0: return bank_status(bank);
        1: return 8'(delete_misses[bank]);
        default: return 8'(stash_used(bank));
      endcase
    endfunction

  endclass

endpackage
