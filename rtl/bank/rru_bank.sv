// Hash bank: the bucket table of the pages hashed to this bank, its overflow
// stash, a replica of the buffer descriptors and the read reference counts.
// A lookup moves one stage per edge from the input register (edge 3) to the
// result register (edge 8) and is folded with the inserts and deletes that are
// still queued. Inserts, deletes, decrements and release checks use the edges
// that no lookup needs, and slot requests make such edges when they run out.
module rru_bank #(
    parameter int STASH_ENTRIES = 48
) (
    input  logic        clk,
    input  logic        ring_clk,
    input  logic        core_rst_n,
    input  logic        ring_rst_n,

    input  logic        lkup_valid,
    input  logic [7:0]  lkup_bucket,
    input  logic [20:0] lkup_key,

    output logic [1:0]  rslt_kind,
    output logic [8:0]  rslt_buf,
    output logic [1:0]  rslt_page,
    output logic [29:0] rslt_slc,

    input  logic        upd_valid,
    input  logic [73:0] upd_data,
    output logic        upd_credit,

    input  logic        dec_valid,
    input  logic [8:0]  dec_buf,
    output logic        dec_credit,

    output logic        cnt_high,
    output logic        slot_req,
    output logic        init_done,

    input  logic        chain_in_valid,
    input  logic [8:0]  chain_in_buf,
    output logic        chain_out_valid,
    output logic [8:0]  chain_out_buf,

    input  logic [7:0]  ring_in,
    output logic [7:0]  ring_out,

    input  logic        scan_en,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out
);

    localparam logic [1:0] OP_WORDLINE = 2'd2;
    localparam logic [1:0] STATE_RETAINED = 2'd1;
    localparam logic [1:0] STATE_SLC_COPY = 2'd2;
    localparam logic [1:0] KIND_MISS = 2'd0;
    localparam logic [1:0] KIND_RETAINED = 2'd1;
    localparam logic [1:0] KIND_SLC_COPY = 2'd2;

    // Resets
    logic core_reset_n;
    logic ring_reset_n;

    always_ff @(posedge clk) begin
        core_reset_n <= core_rst_n;
    end

    always_ff @(posedge ring_clk) begin
        ring_reset_n <= ring_rst_n;
    end

    // Memory clear
    logic       clearing;
    logic [7:0] clear_row;

    assign clearing = !init_done;

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            clear_row <= '0;
            init_done <= 1'b0;
        end else if (clearing) begin
            clear_row <= clear_row + 8'd1;
            init_done <= clear_row == 8'hFF;
        end
    end

    // Input registers
    logic        lookup_valid;
    logic [7:0]  lookup_bucket;
    logic [20:0] lookup_key;
    logic        update_valid;
    logic [73:0] update_data;
    logic        decrement_valid;
    logic [8:0]  decrement_buffer;
    logic        token_valid;
    logic [8:0]  token_buffer;

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            lookup_valid <= 1'b0;
            update_valid <= 1'b0;
            decrement_valid <= 1'b0;
            token_valid <= 1'b0;
        end else begin
            lookup_valid <= lkup_valid;
            update_valid <= upd_valid;
            decrement_valid <= dec_valid;
            token_valid <= chain_in_valid;
        end
    end

    always_ff @(posedge clk) begin
        lookup_bucket <= lkup_bucket;
        lookup_key <= lkup_key;
        update_data <= upd_data;
        decrement_buffer <= dec_buf;
        token_buffer <= chain_in_buf;
    end

    logic [1:0]  update_op;
    logic [29:0] update_slc;
    logic [1:0]  update_state;
    logic [1:0]  update_page;
    logic [8:0]  update_buffer;
    logic [20:0] update_key;
    logic [7:0]  update_bucket;

    assign {update_op, update_slc, update_state, update_page, update_buffer, update_key, update_bucket} = update_data;

    // Insert and delete queue
    logic        candidate_valid;
    logic        candidate_index;
    logic        candidate_delete;
    logic [7:0]  candidate_bucket;
    logic [31:0] candidate_entry;
    logic        read_start;
    logic        apply_valid;
    logic        apply_index;
    logic        apply_delete;
    logic [7:0]  apply_bucket;
    logic [31:0] apply_entry;
    logic        complete;
    logic        apply_accept;
    logic        held_valid;
    logic        held_index;
    logic        held_write;
    logic        head_done;
    logic        remove;
    logic        remove_index;
    logic        queue_waiting;
    logic        queue_crowded;
    logic        fold_insert;
    logic [10:0] fold_insert_entry;
    logic        fold_insert_first;
    logic [7:0]  fold_delete;
    logic [87:0] fold_delete_entries;

    rru_bank_queue u_queue (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .push                (update_valid && !update_op[1]),
        .push_delete         (update_op[0]),
        .push_bucket         (update_bucket),
        .push_key            (update_key),
        .push_entry          ({update_buffer, update_page}),
        .candidate_valid     (candidate_valid),
        .candidate_index     (candidate_index),
        .candidate_delete    (candidate_delete),
        .candidate_bucket    (candidate_bucket),
        .candidate_entry     (candidate_entry),
        .read_start          (read_start),
        .apply_index         (apply_index),
        .complete            (complete),
        .retry               (apply_valid && !apply_accept),
        .held_index          (held_index),
        .held_complete       (held_write),
        .head_done           (head_done),
        .remove              (remove),
        .remove_index        (remove_index),
        .waiting             (queue_waiting),
        .crowded             (queue_crowded),
        .lookup_bucket       (lookup_bucket),
        .lookup_key          (lookup_key),
        .fold_insert         (fold_insert),
        .fold_insert_entry   (fold_insert_entry),
        .fold_insert_first   (fold_insert_first),
        .fold_delete         (fold_delete),
        .fold_delete_entries (fold_delete_entries)
    );

    // Stash, compared by the lookup in the input register, else by the
    // operation about to be read
    logic [STASH_ENTRIES-1:0] stash_hit_select;
    logic                     stash_hit;
    logic [10:0]              stash_hit_entry;
    logic [STASH_ENTRIES-1:0] stash_write_select;
    logic                     stash_free;
    logic [STASH_ENTRIES-1:0] stash_free_select;
    logic [7:0]               stash_used;
    logic                     stash_overwrite;
    logic                     stash_allocate;
    logic                     stash_release;
    logic                     stash_allocated;
    logic                     stash_released;

    rru_bank_stash #(
        .ENTRIES (STASH_ENTRIES)
    ) u_stash (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .compare_bucket (lookup_valid ? lookup_bucket : candidate_bucket),
        .compare_key    (lookup_valid ? lookup_key : candidate_entry[31:11]),
        .hit            (stash_hit),
        .hit_select     (stash_hit_select),
        .hit_entry      (stash_hit_entry),
        .write_select   (stash_write_select),
        .write_valid    (!stash_release),
        .write_bucket   (apply_bucket),
        .write_entry    (apply_entry),
        .free           (stash_free),
        .free_select    (stash_free_select),
        .allocated      (stash_allocated),
        .released       (stash_released),
        .used           (stash_used)
    );

    logic                     compare_hit;
    logic [STASH_ENTRIES-1:0] compare_select;
    logic [10:0]              compare_entry;
    logic                     compare_free;

    always_ff @(posedge clk) begin
        compare_hit <= stash_hit;
        compare_select <= stash_hit_select;
        compare_entry <= stash_hit_entry;
        compare_free <= stash_free;
    end

    // Operation read and apply
    logic                     read_op_valid;
    logic                     read_op_index;
    logic                     read_op_delete;
    logic [7:0]               read_op_bucket;
    logic [31:0]              read_op_entry;
    logic                     apply_stash_hit;
    logic [STASH_ENTRIES-1:0] apply_stash_select;
    logic [10:0]              apply_stash_entry;
    logic                     index_shifts;

    assign read_start = init_done && !lookup_valid && !apply_valid && !held_valid && candidate_valid;

    // An operation in flight at position 1 moves to position 0 when the
    // applied operation at position 0 leaves.
    assign index_shifts = remove && !remove_index;

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            read_op_valid <= 1'b0;
            apply_valid <= 1'b0;
        end else begin
            read_op_valid <= read_start;
            apply_valid <= read_op_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_op_index <= candidate_index && !index_shifts;
        read_op_delete <= candidate_delete;
        read_op_bucket <= candidate_bucket;
        read_op_entry <= candidate_entry;
        apply_index <= read_op_index && !index_shifts;
        apply_delete <= read_op_delete;
        apply_bucket <= read_op_bucket;
        apply_entry <= read_op_entry;
        apply_stash_hit <= compare_hit;
        apply_stash_select <= compare_select;
        apply_stash_entry <= compare_entry;
    end

    // Bucket SRAMs
    // A bucket write that meets a lookup is held here and written at the next
    // edge without one. No operation is read meanwhile.
    logic [255:0] bucket_word;
    logic [255:0] bucket_read;
    logic [255:0] new_ways;
    logic [1:0]   half_write;
    logic         write_half;
    logic         apply_hold;
    logic [7:0]   bucket_address;
    logic         held_half;
    logic [7:0]   held_bucket;
    logic [127:0] held_data;

    assign held_write = held_valid && !lookup_valid;

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= held_valid ? lookup_valid : apply_valid && apply_hold;
        end
    end

    always_ff @(posedge clk) begin
        if (held_valid) begin
            held_index <= held_index && !index_shifts;
        end else begin
            held_index <= apply_index && !index_shifts;
            held_half <= write_half;
            held_bucket <= apply_bucket;
            held_data <= write_half ? new_ways[255:128] : new_ways[127:0];
        end
    end

    always_comb begin
        if (clearing) begin
            bucket_address = clear_row;
        end else if (lookup_valid) begin
            bucket_address = lookup_bucket;
        end else if (held_valid) begin
            bucket_address = held_bucket;
        end else if (apply_valid) begin
            bucket_address = apply_bucket;
        end else begin
            bucket_address = candidate_bucket;
        end
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
        logic write;
        logic [127:0] data;

        assign write = apply_valid && half_write[half] || held_write && held_half == half[0];
        assign data = held_valid ? held_data : new_ways[128*half +: 128];

        rru_ram_bucket u_ram (
            .clk   (clk),
            .ce    (clearing || lookup_valid || read_start || write),
            .we    (clearing || write),
            .addr  (bucket_address),
            .wdata (clearing ? '1 : data),
            .rdata (bucket_read[128*half +: 128])
        );
    end

    always_ff @(posedge clk) begin
        bucket_word <= bucket_read;
    end

    // Lookup stages 4 and 5
    logic        stage4_valid;
    logic [20:0] stage4_key;
    logic        stage5_valid;
    logic [20:0] match_key;
    logic        stage5_stash_hit;
    logic [10:0] stage5_stash_entry;
    logic        stage5_stash_free;

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
        end else begin
            stage4_valid <= lookup_valid;
            stage5_valid <= stage4_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage4_key <= lookup_key;
        match_key <= read_op_valid ? read_op_entry[31:11] : stage4_key;
        stage5_stash_hit <= compare_hit;
        stage5_stash_entry <= compare_entry;
        stage5_stash_free <= compare_free;
    end

    // Eight-way compare, for lookups and for the operation being applied
    logic [7:0]  key_hit;
    logic [7:0]  empty;
    logic [1:0]  half_hit;
    logic [10:0] half_entry [2];
    logic [1:0]  half_pending [2];
    logic [1:0]  pending_valid;
    logic [15:0] pending_words;

    for (genvar half = 0; half < 2; half++) begin : g_match
        rru_bank_match u_match (
            .ways          (bucket_word[128*half +: 128]),
            .key           (match_key),
            .pending_words (pending_words),
            .key_hit       (key_hit[4*half +: 4]),
            .empty         (empty[4*half +: 4]),
            .hit           (half_hit[half]),
            .hit_entry     (half_entry[half]),
            .hit_pending   (half_pending[half])
        );
    end

    logic dropped;
    logic delete_missed;

    rru_bank_apply u_apply (
        .ways            (bucket_word),
        .key_hit         (key_hit),
        .empty           (empty),
        .delete          (apply_delete),
        .entry           (apply_entry),
        .stash_hit       (apply_stash_hit),
        .stash_entry     (apply_stash_entry),
        .stash_free      (stash_free),
        .oldest          (!apply_index || head_done),
        .slot_free       (!lookup_valid),
        .write_busy      (held_valid),
        .accept          (apply_accept),
        .hold            (apply_hold),
        .half_write      (half_write),
        .write_half      (write_half),
        .new_ways        (new_ways),
        .stash_overwrite (stash_overwrite),
        .stash_allocate  (stash_allocate),
        .stash_release   (stash_release),
        .dropped         (dropped),
        .delete_missed   (delete_missed)
    );

    assign complete = apply_valid && apply_accept && !apply_hold;

    always_comb begin
        stash_write_select = '0;
        if (apply_valid && (stash_overwrite || stash_release)) begin
            stash_write_select = apply_stash_select;
        end else if (apply_valid && stash_allocate) begin
            stash_write_select = stash_free_select;
        end
    end

    // Stored entry and fold
    // A queued insert with nothing pending ahead of it meets exactly the
    // bucket and stash that this lookup sees, so a drop by a full stash is
    // known here. With other operations ahead, the insert counts as stored.
    logic        stored_found;
    logic [10:0] stored_entry;
    logic [1:0]  stored_pending;
    logic        insert_all_ones;
    logic        all_ones_dropped;
    logic        insert_dropped;
    logic        insert_kept;
    logic [10:0] lookup_entry;
    logic        lookup_read;
    logic [1:0]  lookup_pending;

    always_comb begin
        if (half_hit[0]) begin
            stored_entry = half_entry[0];
            stored_pending = half_pending[0];
        end else if (half_hit[1]) begin
            stored_entry = half_entry[1];
            stored_pending = half_pending[1];
        end else if (stage5_stash_hit) begin
            stored_entry = stage5_stash_entry;
            stored_pending[0] = stage5_stash_entry[10:3] == pending_words[7:0];
            stored_pending[1] = stage5_stash_entry[10:3] == pending_words[15:8];
        end else begin
            stored_entry = '0;
            stored_pending = '0;
        end
        stored_found = |half_hit || stage5_stash_hit;

        insert_all_ones = &match_key && &fold_insert_entry;
        all_ones_dropped = fold_insert_first && insert_all_ones && !stage5_stash_hit && !stage5_stash_free;
        insert_dropped = all_ones_dropped || fold_insert_first && !insert_all_ones
            && !stored_found && !(|empty) && !stage5_stash_free;
        insert_kept = fold_insert && !insert_dropped;

        lookup_read = stage5_valid && (fold_insert || stored_found);
        if (fold_insert && !all_ones_dropped) begin
            lookup_entry = fold_insert_entry;
            lookup_pending[0] = fold_insert_entry[10:3] == pending_words[7:0];
            lookup_pending[1] = fold_insert_entry[10:3] == pending_words[15:8];
        end else begin
            lookup_entry = stored_entry;
            lookup_pending = stored_pending;
        end
    end

    // Descriptors
    logic        descriptor_request;
    logic        descriptor_grant;
    logic [8:0]  check_buffer;
    logic [31:0] descriptor;
    logic        arrival_valid;
    logic [8:0]  arrival_buffer;
    logic [1:0]  read_conflict;

    assign descriptor_grant = init_done && descriptor_request && !stage5_valid;

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            if (stage5_valid) begin
                read_conflict[slot] = pending_valid[slot] && lookup_read && lookup_pending[slot];
            end else begin
                read_conflict[slot] = pending_valid[slot] && descriptor_grant
                    && check_buffer[8:1] == pending_words[8*slot +: 8];
            end
        end
    end

    rru_bank_desc u_desc (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .clearing          (clearing),
        .clear_word        (clear_row[6:0]),
        .update_valid      (update_valid && update_op == OP_WORDLINE),
        .update_buffer     (update_buffer),
        .update_descriptor ({update_state, update_slc}),
        .arrival_valid     (arrival_valid),
        .arrival_buffer    (arrival_buffer),
        .read_valid        (lookup_read || descriptor_grant),
        .read_buffer       (stage5_valid ? lookup_entry[10:2] : check_buffer),
        .read_conflict     (read_conflict),
        .pending_valid     (pending_valid),
        .pending_words     (pending_words),
        .descriptor        (descriptor)
    );

    // Lookup stage 6
    logic        stage6_valid;
    logic        stage6_check;
    logic        stage6_found;
    logic [10:0] stage6_entry;
    logic [7:0]  stage6_delete;
    logic [87:0] stage6_delete_entries;

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            stage6_valid <= 1'b0;
            stage6_check <= 1'b0;
        end else begin
            stage6_valid <= stage5_valid;
            stage6_check <= descriptor_grant;
        end
    end

    always_ff @(posedge clk) begin
        stage6_found <= insert_kept || stored_found;
        stage6_entry <= lookup_entry;
        stage6_delete <= fold_delete;
        stage6_delete_entries <= fold_delete_entries;
    end

    // Lookup stage 7
    logic        stage7_valid;
    logic        stage7_check;
    logic        stage7_found;
    logic [10:0] stage7_entry;
    logic        deleted;

    always_comb begin
        deleted = 1'b0;
        for (int index = 0; index < 8; index++) begin
            if (stage6_delete[index] && stage6_delete_entries[11*index +: 11] == stage6_entry) begin
                deleted = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            stage7_valid <= 1'b0;
            stage7_check <= 1'b0;
        end else begin
            stage7_valid <= stage6_valid;
            stage7_check <= stage6_check;
        end
    end

    always_ff @(posedge clk) begin
        stage7_found <= stage6_found && !deleted;
        stage7_entry <= stage6_entry;
    end

    // Result, stage 8
    logic       result_hit;
    logic [1:0] result_state;
    logic       increment;
    logic       slc_copy;

    assign result_hit = stage7_valid && stage7_found;
    assign result_state = descriptor[31:30];
    assign increment = result_hit && result_state == STATE_RETAINED;
    assign slc_copy = result_hit && result_state == STATE_SLC_COPY;

    // An entry whose buffer is empty or done reads as a miss, all fields 0.
    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            rslt_kind <= KIND_MISS;
            rslt_buf <= '0;
            rslt_page <= '0;
            rslt_slc <= '0;
        end else begin
            if (increment) begin
                rslt_kind <= KIND_RETAINED;
            end else if (slc_copy) begin
                rslt_kind <= KIND_SLC_COPY;
            end else begin
                rslt_kind <= KIND_MISS;
            end
            rslt_buf <= increment || slc_copy ? stage7_entry[10:2] : 9'd0;
            rslt_page <= increment || slc_copy ? stage7_entry[1:0] : 2'd0;
            rslt_slc <= slc_copy ? descriptor[29:0] : 30'd0;
        end
    end

    // Counts
    logic       count_request;
    logic       count_grant;
    logic       count_done;
    logic       count_zero;
    logic       decrement_pop;
    logic       decrement_waiting;
    logic       decrement_seen;
    logic [8:0] decrement_seen_buffer;
    logic       decrement_zero;

    rru_bank_count u_count (
        .clk                   (clk),
        .rst_n                 (core_reset_n),
        .clearing              (clearing),
        .clear_word            (clear_row[5:0]),
        .increment             (increment),
        .increment_buffer      (stage7_entry[10:2]),
        .decrement_push        (decrement_valid),
        .decrement_push_buffer (decrement_buffer),
        .decrement_pop         (decrement_pop),
        .decrement_waiting     (decrement_waiting),
        .decrement_seen        (decrement_seen),
        .decrement_seen_buffer (decrement_seen_buffer),
        .decrement_zero        (decrement_zero),
        .check_request         (count_request),
        .check_buffer          (check_buffer),
        .check_grant           (count_grant),
        .check_done            (count_done),
        .check_zero            (count_zero),
        .count_high            (cnt_high)
    );

    // Release chain
    rru_bank_release u_release (
        .clk                   (clk),
        .rst_n                 (core_reset_n),
        .token_valid           (token_valid),
        .token_buffer          (token_buffer),
        .pass_valid            (chain_out_valid),
        .pass_buffer           (check_buffer),
        .descriptor_request    (descriptor_request),
        .descriptor_grant      (descriptor_grant),
        .descriptor_done       (stage7_check),
        .descriptor_state      (result_state),
        .count_request         (count_request),
        .count_grant           (count_grant),
        .count_done            (count_done),
        .count_zero            (count_zero),
        .arrival_valid         (arrival_valid),
        .arrival_buffer        (arrival_buffer),
        .decrement_seen        (decrement_seen),
        .decrement_seen_buffer (decrement_seen_buffer)
    );

    assign chain_out_buf = check_buffer;

    // Slot requests
    rru_bank_slots u_slots (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .update_waiting     (queue_waiting),
        .update_progress    (complete || held_write),
        .decrement_waiting  (decrement_waiting),
        .decrement_progress (decrement_pop),
        .check_waiting      (descriptor_request || count_request),
        .check_progress     (descriptor_grant || count_grant),
        .crowded            (queue_crowded),
        .slot_req           (slot_req)
    );

    // Credits and error bits
    // The counters take the apply outcome one edge late, off the bucket
    // compare path.
    logic       stash_full;
    logic       dec_zero;
    logic [7:0] delete_misses;
    logic       dropped_held;
    logic       delete_missed_held;

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            upd_credit <= 1'b0;
            dec_credit <= 1'b0;
            dropped_held <= 1'b0;
            delete_missed_held <= 1'b0;
            stash_allocated <= 1'b0;
            stash_released <= 1'b0;
            stash_full <= 1'b0;
            dec_zero <= 1'b0;
            delete_misses <= '0;
        end else begin
            upd_credit <= remove;
            dec_credit <= decrement_pop;
            dropped_held <= apply_valid && dropped;
            delete_missed_held <= apply_valid && delete_missed;
            stash_allocated <= apply_valid && stash_allocate;
            stash_released <= apply_valid && stash_release;
            stash_full <= stash_full || dropped_held;
            dec_zero <= dec_zero || decrement_zero;
            if (delete_missed_held && delete_misses != 8'hFF) begin
                delete_misses <= delete_misses + 8'd1;
            end
        end
    end

    // Configuration ring
    logic [23:0] ring_values;

    rru_sync_bus #(
        .WIDTH (24)
    ) u_status_sync (
        .src_clk    (clk),
        .src_rst_n  (core_reset_n),
        .src_data   ({stash_used, delete_misses, 6'd0, dec_zero, stash_full}),
        .dst_clk    (ring_clk),
        .dst_rst_n  (ring_reset_n),
        .dst_data   (ring_values),
        .dst_update ()
    );

    rru_ring_node #(
        .NUM_REGS (3)
    ) u_ring_node (
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_reset_n),
        .ring_in      (ring_in),
        .ring_out     (ring_out),
        .read_values  (ring_values),
        .write_strobe (),
        .write_data   ()
    );

    assign scan_out = 2'b00;

endmodule
