// Decides how one insert or delete changes its bucket and the stash, from the
// whole bucket as read and the stash compare made with the read. An operation
// that takes or frees a stash entry, or is dropped, keeps arrival order by
// going ahead only from queue position 0. A bucket write goes to the SRAM at
// once when no lookup needs it, else it is held for the next free edge. An
// operation that cannot go ahead is read again later.
module rru_bank_apply (
    input  logic [255:0] ways,
    input  logic [7:0]   key_hit,
    input  logic [7:0]   empty,

    input  logic         delete,
    input  logic [31:0]  entry,
    input  logic         stash_hit,
    input  logic [10:0]  stash_entry,
    input  logic         stash_free,
    input  logic         oldest,
    input  logic         slot_free,
    input  logic         write_busy,

    output logic         accept,
    output logic         hold,
    output logic [1:0]   half_write,
    output logic         write_half,
    output logic [255:0] new_ways,
    output logic         stash_overwrite,
    output logic         stash_allocate,
    output logic         stash_release,
    output logic         dropped,
    output logic         delete_missed
);

    logic       all_ones;
    logic       way_found;
    logic [10:0] way_entry;
    logic [7:0] first_empty;
    logic [7:0] target;
    logic       overwrite;
    logic       allocate;
    logic       release_entry;
    logic       drop;
    logic       missed;
    logic       needs_slot;
    logic       in_order;
    logic       write_now;

    assign all_ones = &entry;
    assign way_found = |key_hit;

    always_comb begin
        way_entry = '0;
        for (int way = 0; way < 8; way++) begin
            if (key_hit[way]) begin
                way_entry = way_entry | ways[32*way +: 11];
            end
        end
    end

    assign first_empty = empty & ~(empty - 8'd1);

    // Outcome
    always_comb begin
        target = '0;
        overwrite = 1'b0;
        allocate = 1'b0;
        release_entry = 1'b0;
        drop = 1'b0;
        missed = 1'b0;
        if (delete) begin
            if (way_found && way_entry == entry[10:0]) begin
                target = key_hit;
            end else if (stash_hit && stash_entry == entry[10:0]) begin
                release_entry = 1'b1;
            end else begin
                missed = 1'b1;
            end
        end else if (all_ones) begin
            // Written as a way it would read as empty, so it lives in the
            // stash, and the way with the same key is emptied.
            if (stash_hit) begin
                overwrite = 1'b1;
            end else if (stash_free) begin
                allocate = 1'b1;
                target = key_hit;
            end else begin
                drop = 1'b1;
            end
        end else if (way_found) begin
            target = key_hit;
        end else if (stash_hit) begin
            overwrite = 1'b1;
        end else if (|empty) begin
            target = first_empty;
        end else if (stash_free) begin
            allocate = 1'b1;
        end else begin
            drop = 1'b1;
        end
    end

    // New bucket contents
    always_comb begin
        for (int way = 0; way < 8; way++) begin
            if (target[way]) begin
                new_ways[32*way +: 32] = delete ? '1 : entry;
            end else begin
                new_ways[32*way +: 32] = ways[32*way +: 32];
            end
        end
    end

    assign needs_slot = |target;
    assign in_order = oldest || !(allocate || release_entry || drop);
    assign accept = in_order && !(needs_slot && write_busy);
    assign write_now = accept && needs_slot && slot_free;
    assign hold = accept && needs_slot && !slot_free;

    assign write_half = |target[7:4];
    assign half_write[0] = write_now && |target[3:0];
    assign half_write[1] = write_now && |target[7:4];
    assign stash_overwrite = accept && overwrite;
    assign stash_allocate = accept && allocate;
    assign stash_release = accept && release_entry;
    assign dropped = accept && drop;
    assign delete_missed = accept && missed;

endmodule
