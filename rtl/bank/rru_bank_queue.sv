// Insert and delete queue. Operations wait here in arrival order until the
// bucket write and stash write of each have landed, and every lookup folds the
// waiting operations on its own bucket and key into its result. Positions 0
// and 1 can be applied, position 1 only while position 0 is already being
// applied and works on another bucket.
module rru_bank_queue (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         push,
    input  logic         push_delete,
    input  logic [7:0]   push_bucket,
    input  logic [20:0]  push_key,
    input  logic [10:0]  push_entry,

    output logic         candidate_valid,
    output logic         candidate_index,
    output logic         candidate_delete,
    output logic [7:0]   candidate_bucket,
    output logic [31:0]  candidate_entry,
    input  logic         read_start,

    input  logic         apply_index,
    input  logic         complete,
    input  logic         retry,
    input  logic         held_index,
    input  logic         held_complete,
    output logic         head_done,
    output logic         remove,
    output logic         remove_index,

    output logic         waiting,
    output logic         crowded,

    input  logic [7:0]   lookup_bucket,
    input  logic [20:0]  lookup_key,
    output logic         fold_insert,
    output logic [10:0]  fold_insert_entry,
    output logic         fold_insert_first,
    output logic [7:0]   fold_delete,
    output logic [87:0]  fold_delete_entries
);

    localparam int DEPTH = 8;

    logic [DEPTH-1:0] valid;
    logic [DEPTH-1:0] started;
    logic [DEPTH-1:0] done;
    logic [DEPTH-1:0] is_delete;
    logic [7:0]       bucket [DEPTH];
    logic [20:0]      key [DEPTH];
    logic [10:0]      entry [DEPTH];

    // An applied operation is marked done and leaves one edge later, which
    // keeps the queue shift off the apply path.
    assign head_done = done[0];
    assign remove = done[0] || done[1];
    assign remove_index = !done[0];

    logic [DEPTH-1:0] started_marked;
    logic [DEPTH-1:0] done_marked;
    logic [DEPTH-1:0] shift;
    logic [DEPTH-1:0] kept_valid;
    logic [DEPTH-1:0] load;

    always_comb begin
        started_marked = started;
        done_marked = done;
        if (read_start) begin
            started_marked[3'(candidate_index)] = 1'b1;
        end
        if (retry) begin
            started_marked[3'(apply_index)] = 1'b0;
        end
        if (complete) begin
            done_marked[3'(apply_index)] = 1'b1;
        end
        if (held_complete) begin
            done_marked[3'(held_index)] = 1'b1;
        end

        for (int index = 0; index < DEPTH; index++) begin
            shift[index] = remove && index >= int'(remove_index);
            if (!shift[index]) begin
                kept_valid[index] = valid[index];
            end else if (index < DEPTH - 1) begin
                kept_valid[index] = valid[index + 1];
            end else begin
                kept_valid[index] = 1'b0;
            end
        end

        for (int index = 0; index < DEPTH; index++) begin
            if (index == 0) begin
                load[index] = push && !kept_valid[index];
            end else begin
                load[index] = push && !kept_valid[index] && kept_valid[index - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
            started <= '0;
            done <= '0;
        end else begin
            for (int index = 0; index < DEPTH; index++) begin
                if (load[index]) begin
                    valid[index] <= 1'b1;
                    started[index] <= 1'b0;
                    done[index] <= 1'b0;
                end else if (!shift[index]) begin
                    valid[index] <= kept_valid[index];
                    started[index] <= started_marked[index];
                    done[index] <= done_marked[index];
                end else if (index < DEPTH - 1) begin
                    valid[index] <= kept_valid[index];
                    started[index] <= started_marked[index + 1];
                    done[index] <= done_marked[index + 1];
                end else begin
                    valid[index] <= 1'b0;
                    started[index] <= 1'b0;
                    done[index] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < DEPTH; index++) begin
            if (load[index]) begin
                is_delete[index] <= push_delete;
                bucket[index] <= push_bucket;
                key[index] <= push_key;
                entry[index] <= push_entry;
            end else if (shift[index] && index < DEPTH - 1) begin
                is_delete[index] <= is_delete[index + 1];
                bucket[index] <= bucket[index + 1];
                key[index] <= key[index + 1];
                entry[index] <= entry[index + 1];
            end
        end
    end

    assign waiting = valid[0];
    assign crowded = valid[4];

    // Next operation to read
    logic first_ready;
    logic second_ready;

    assign first_ready = valid[0] && !started[0];
    assign second_ready = valid[1] && !started[1] && started[0] && (bucket[1] != bucket[0] || done[0]);
    assign candidate_valid = first_ready || second_ready;
    assign candidate_index = !first_ready;
    assign candidate_delete = first_ready ? is_delete[0] : is_delete[1];
    assign candidate_bucket = first_ready ? bucket[0] : bucket[1];
    assign candidate_entry = first_ready ? {key[0], entry[0]} : {key[1], entry[1]};

    // Lookup snapshot, stage 4
    // An operation marked done has landed in the bucket and the stash, so the
    // lookup finds its effect there and leaves it out of the fold.
    logic [DEPTH-1:0] snapshot_insert;
    logic [DEPTH-1:0] snapshot_delete;
    logic [DEPTH-1:0] snapshot_pending;
    logic [10:0]      snapshot_entry [DEPTH];

    always_ff @(posedge clk) begin
        for (int index = 0; index < DEPTH; index++) begin
            snapshot_insert[index] <= valid[index] && !done[index] && !is_delete[index]
                && bucket[index] == lookup_bucket && key[index] == lookup_key;
            snapshot_delete[index] <= valid[index] && !done[index] && is_delete[index]
                && bucket[index] == lookup_bucket && key[index] == lookup_key;
            snapshot_pending[index] <= valid[index] && !done[index];
            snapshot_entry[index] <= entry[index];
        end
    end

    // Fold, stage 5
    // The youngest insert decides the entry, and only the deletes after it can
    // remove it again (or, without an insert, remove the stored entry). When
    // nothing else is pending ahead of that insert, the lookup itself can tell
    // whether a full stash will drop it, so the first flag is passed on.
    logic [DEPTH-1:0] youngest_insert;
    logic [DEPTH-1:0] after_inserts;
    logic [10:0]      insert_entry;
    logic             insert_first;

    always_comb begin
        insert_entry = '0;
        insert_first = 1'b0;
        for (int index = 0; index < DEPTH; index++) begin
            after_inserts[index] = (snapshot_insert >> index) == '0;
            youngest_insert[index] = snapshot_insert[index] && (snapshot_insert >> index) == DEPTH'(1);
            if (youngest_insert[index]) begin
                insert_entry = insert_entry | snapshot_entry[index];
                insert_first = (snapshot_pending & ((DEPTH'(1) << index) - DEPTH'(1))) == '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        fold_insert <= |snapshot_insert;
        fold_insert_entry <= insert_entry;
        fold_insert_first <= insert_first;
        fold_delete <= snapshot_delete & after_inserts;
        for (int index = 0; index < DEPTH; index++) begin
            fold_delete_entries[11*index +: 11] <= snapshot_entry[index];
        end
    end

endmodule
