// Full-stash window of rru_bank, with the top as one bank sees it. We follow one insert
// from its load into the queue (edge a+4 for an update accepted at a) and check that no
// operation ahead of it is still pending LIMIT cycles later, 64 for the interface's
// window, since a lookup accepted at a+65 reads the queue at a+68. With WINDOW_ROW
// the same model checks the wide-bucket bank's whole-row writes against one bucket.
module rru_window_env #(
    parameter int LIMIT = 64,
    parameter int REACH = 0,
    parameter int REACH_WAIT = 40,
    parameter int ROW_CHECK = 3
) (
    input  logic        clk,

    input  logic        lkup_offer,
    input  logic [7:0]  lkup_bucket,
    input  logic [20:0] lkup_key,
    input  logic        upd_offer,
    input  logic [1:0]  upd_offer_op,
    input  logic [71:0] upd_fields,
    input  logic        rdc_offer,
    input  logic [8:0]  rdc_buf,
    input  logic        rls_offer,
    input  logic [8:0]  rls_buf,
    input  logic        watch
);

    // Core reset, low for four cycles
    logic [2:0] boot = 3'd0;
    logic       core_rst_n;

    always_ff @(posedge clk) begin
        if (boot != 3'd4) begin
            boot <= boot + 3'd1;
        end
    end

    assign core_rst_n = boot == 3'd4;

    // The bank
    logic [1:0]  upd_port_op;
    logic [1:0]  upd_op_hash;
    logic [1:0]  upd_op_column;
    logic        bank_lkup_valid;
    logic        bank_upd_valid;
    logic        bank_dec_valid;
    logic        bank_chain_in_valid;
    logic [1:0]  rslt_kind;
    logic [8:0]  rslt_buf;
    logic [1:0]  rslt_page;
    logic [29:0] rslt_slc;
    logic        upd_credit;
    logic        dec_credit;
    logic        cnt_high;
    logic        slot_req;
    logic        init_done;
    logic        chain_out_valid;
    logic [8:0]  chain_out_buf;
    logic [7:0]  ring_out;
    logic [1:0]  scan_out;

    // Nothing on ring_clk reaches the queue, so it runs on clk here.
    rru_bank u_bank (
        .clk             (clk),
        .ring_clk        (clk),
        .core_rst_n      (core_rst_n),
        .ring_rst_n      (core_rst_n),
        .lkup_valid      (bank_lkup_valid),
        .lkup_bucket     (lkup_bucket),
        .lkup_key        (lkup_key),
        .rslt_kind       (rslt_kind),
        .rslt_buf        (rslt_buf),
        .rslt_page       (rslt_page),
        .rslt_slc        (rslt_slc),
        .upd_valid       (bank_upd_valid),
        .upd_data        ({upd_op_column, upd_fields}),
        .upd_credit      (upd_credit),
        .dec_valid       (bank_dec_valid),
        .dec_buf         (rdc_buf),
        .dec_credit      (dec_credit),
        .cnt_high        (cnt_high),
        .slot_req        (slot_req),
        .init_done       (init_done),
        .chain_in_valid  (bank_chain_in_valid),
        .chain_in_buf    (rls_buf),
        .chain_out_valid (chain_out_valid),
        .chain_out_buf   (chain_out_buf),
        .ring_in         (8'd0),
        .ring_out        (ring_out),
        .scan_en         (1'b0),
        .scan_in         (2'b00),
        .scan_out        (scan_out)
    );

    // Top: column, ready and credit registers
    logic       init_done_column;
    logic       running;
    logic       cnt_high_column;
    logic       slot_req_column;
    logic       upd_refund;
    logic       dec_refund;
    logic       lkup_ready;
    logic       upd_ready;
    logic       rdc_ready;
    logic [3:0] upd_free;
    logic [3:0] dec_free;

    // Request pipelines, port to column
    logic       lkup_port;
    logic       lkup_hash;
    logic       lkup_column;
    logic       upd_port;
    logic       upd_hash;
    logic       upd_column;
    logic       rdc_port;
    logic       dec_route;
    logic       dec_column;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            init_done_column <= 1'b0;
            running <= 1'b0;
            cnt_high_column <= 1'b0;
            slot_req_column <= 1'b0;
            upd_refund <= 1'b0;
            dec_refund <= 1'b0;
            lkup_ready <= 1'b0;
            upd_ready <= 1'b0;
            rdc_ready <= 1'b0;
            lkup_port <= 1'b0;
            lkup_hash <= 1'b0;
            lkup_column <= 1'b0;
            upd_port <= 1'b0;
            upd_hash <= 1'b0;
            upd_column <= 1'b0;
            rdc_port <= 1'b0;
            dec_route <= 1'b0;
            dec_column <= 1'b0;
        end else begin
            init_done_column <= init_done;
            running <= init_done_column;
            cnt_high_column <= cnt_high;
            slot_req_column <= slot_req;
            upd_refund <= upd_credit;
            dec_refund <= dec_credit;
            lkup_ready <= running && !cnt_high_column && !slot_req_column;
            upd_ready <= running && upd_free >= 4'd3;
            rdc_ready <= running && dec_free >= 4'd3;

            lkup_port <= lkup_offer && lkup_ready;
            lkup_hash <= lkup_port;
            lkup_column <= lkup_hash;
            // Inserts and deletes are charged at the hash stage, wordline updates never.
            upd_port <= upd_offer && upd_ready;
            upd_hash <= upd_port;
            upd_column <= upd_hash;
            rdc_port <= rdc_offer && rdc_ready;
            dec_route <= rdc_port;
            dec_column <= dec_route;
        end
    end

    // Update operation, chosen at the port and carried to the bank
    always_ff @(posedge clk) begin
        upd_port_op <= upd_offer_op;
        upd_op_hash <= upd_port_op;
        upd_op_column <= upd_op_hash;
    end

    always_comb begin
        assume (upd_offer_op != 2'd3);
    end

    always_ff @(posedge clk) begin
        if (!running) begin
            upd_free <= 4'd8;
            dec_free <= 4'd8;
        end else begin
            upd_free <= upd_free - {3'd0, upd_port && !upd_port_op[1]} + {3'd0, upd_refund};
            dec_free <= dec_free - {3'd0, rdc_port} + {3'd0, dec_refund};
        end
    end

    assign bank_lkup_valid = lkup_column;
    assign bank_upd_valid = upd_column;
    assign bank_dec_valid = dec_column;

    // Release tokens, one in the bank at a time
    logic token_in_bank;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            token_in_bank <= 1'b0;
        end else if (bank_chain_in_valid) begin
            token_in_bank <= 1'b1;
        end else if (chain_out_valid) begin
            token_in_bank <= 1'b0;
        end
    end

    assign bank_chain_in_valid = rls_offer && running && !token_in_bank && !chain_out_valid;

    // Followed insert
    logic       tracked;
    logic       finished;
    logic [2:0] position;
    logic [7:0] age;
    logic [7:0] ahead_mask;
    logic       pending_ahead;
    logic       open;
    logic [2:0] load_index;
    logic       insert_loaded;

    always_comb begin
        load_index = 3'd0;
        for (int index = 0; index < 8; index++) begin
            if (u_bank.u_queue.load[index]) begin
                load_index = 3'(index);
            end
        end
        insert_loaded = u_bank.u_queue.push && !u_bank.u_queue.push_delete && |u_bank.u_queue.load;
        ahead_mask = (8'd1 << position) - 8'd1;
        pending_ahead = |(u_bank.u_queue.valid & ~u_bank.u_queue.done & ahead_mask);
        // A done operation has left the fold, so the insert is followed until then.
        open = tracked && !finished && !u_bank.u_queue.done[position];
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            tracked <= 1'b0;
            finished <= 1'b0;
            position <= 3'd0;
            age <= 8'd0;
        end else if (!tracked) begin
            if (watch && insert_loaded) begin
                tracked <= 1'b1;
                position <= load_index;
                age <= 8'd0;
            end
        end else begin
            if (age != 8'hFF) begin
                age <= age + 8'd1;
            end
            if (u_bank.u_queue.done[position]) begin
                finished <= 1'b1;
            end
            if (u_bank.u_queue.shift[position]) begin
                position <= position - 3'd1;
            end
        end
    end

    // Properties
    always_comb begin
`ifdef WINDOW_OWN
        // Own wait of the followed insert. Mutant 99 of the top's draw differs from
        // the RTL only while a dropped all-ones insert is queued, so WINDOW_OWN_DROP
        // bounds that time.
        if (core_rst_n && open) begin
            own_wait: assert (age < 8'(LIMIT));
        end
`ifdef WINDOW_OWN_DROP
        // All-ones insert, dropped when applied (other operations meet any stash)
        if (!tracked && watch && insert_loaded) begin
            assume (&u_bank.u_queue.push_key && &u_bank.u_queue.push_entry);
        end
        if (open && u_bank.apply_valid && u_bank.apply_index == position[0] && position <= 3'd1) begin
            assume (&u_bank.apply_entry && !u_bank.stash_free && !u_bank.apply_stash_hit);
        end
`endif
`elsif WINDOW_STASH_ORDER
        // Once nothing is pending ahead of the followed insert, no other operation
        // takes or frees a stash entry before it is done, so the stash that a lookup
        // compares then is the one that the insert meets when it is applied.
        if (core_rst_n && open && !pending_ahead && u_bank.apply_valid
                && !(position <= 3'd1 && u_bank.apply_index == position[0])) begin
            stash_order: assert (!u_bank.stash_allocate && !u_bank.stash_release);
        end
`elsif WINDOW_ROW
`elsif WINDOW_REACH
`else
        if (core_rst_n && open) begin
            // Window
            window_kept: assert (!(age >= 8'(LIMIT) && pending_ahead));
            // Followed insert still queued
            followed_queued: assert (u_bank.u_queue.valid[position]);
        end
`endif
`ifdef WINDOW_INVARIANTS
        // Invariants of every state that reset reaches, so that the inductive step
        // starts from no other. The core reset has reached every register by step 2.
        if (boot == 3'd4) begin
            if (tracked) begin
                assert (u_bank.core_reset_n && u_bank.init_done);
            end
            // Slot request counters
            assert (u_bank.u_slots.update_age <= 4'd8 && u_bank.u_slots.decrement_age <= 4'd8
                && u_bank.u_slots.check_age <= 4'd8);
            assert (u_bank.u_slots.hold <= 5'(u_bank.u_slots.HOLD_CYCLES)
                && u_bank.u_slots.phase <= 2'd2);
            // Credits: each of the eight places is free, on its way in, queued or on
            // its way back
            if (!running) begin
                assert (u_bank.u_queue.valid == 8'd0 && !upd_port && !upd_hash && !upd_column
                    && !u_bank.update_valid && !u_bank.upd_credit && !upd_refund);
            end else begin
                assert (init_done_column && u_bank.init_done);
                assert (32'(upd_free) + 32'($countones(u_bank.u_queue.valid))
                    + 32'(upd_hash && !upd_op_hash[1]) + 32'(upd_column && !upd_op_column[1])
                    + 32'(u_bank.update_valid && !u_bank.update_op[1])
                    + 32'(u_bank.upd_credit) + 32'(upd_refund) == 32'd8);
            end
            // Queue and read, apply and held stages
            for (int index = 0; index < 8; index++) begin
                if (index < 7 && u_bank.u_queue.valid[index + 1]) begin
                    assert (u_bank.u_queue.valid[index]);
                end
                if (u_bank.u_queue.started[index] || u_bank.u_queue.done[index]) begin
                    assert (u_bank.u_queue.valid[index] && u_bank.u_queue.started[index] && index <= 1);
                end
                if (u_bank.u_queue.started[index] && !u_bank.u_queue.done[index]) begin
                    assert (u_bank.read_op_valid && u_bank.read_op_index == index[0]
                        || u_bank.apply_valid && u_bank.apply_index == index[0]
                        || u_bank.held_valid && u_bank.held_index == index[0]);
                end
            end
            if (u_bank.u_queue.started[1]) begin
                assert (u_bank.u_queue.started[0]);
            end
            if (u_bank.read_op_valid) begin
                assert (u_bank.u_queue.started[u_bank.read_op_index]
                    && !u_bank.u_queue.done[u_bank.read_op_index]);
            end
            if (u_bank.apply_valid) begin
                assert (u_bank.u_queue.started[u_bank.apply_index]
                    && !u_bank.u_queue.done[u_bank.apply_index]);
            end
            if (u_bank.held_valid) begin
                assert (u_bank.u_queue.started[u_bank.held_index]
                    && !u_bank.u_queue.done[u_bank.held_index]);
            end
            if (u_bank.read_op_valid && u_bank.apply_valid) begin
                assert (u_bank.read_op_index != u_bank.apply_index);
            end
            if (u_bank.read_op_valid && u_bank.held_valid) begin
                assert (u_bank.read_op_index != u_bank.held_index);
            end
            if (u_bank.apply_valid && u_bank.held_valid) begin
                assert (u_bank.apply_index != u_bank.held_index);
            end
        end
`endif
    end

`ifdef WINDOW_ROW
    // Whole-row writes of the bucket row that the SRAM keeps
    // A write that meets a lookup is written from the held row later, so its
    // changed ways and the image it read are kept beside the held row.
    logic         row_write;
    logic         writer_index;
    logic [7:0]   writer_changed;
    logic [255:0] writer_image;
    logic [7:0]   held_changed;
    logic [255:0] held_image;
    logic [255:0] kept_ways;

    assign row_write = !u_bank.clearing && u_bank.u_ram.ce && u_bank.u_ram.we
        && u_bank.u_ram.addr == u_bank.u_ram.row;

    always_ff @(posedge clk) begin
        if (u_bank.apply_valid && u_bank.apply_hold && !u_bank.held_valid) begin
            held_changed <= u_bank.u_apply.target;
            held_image <= u_bank.u_apply.ways;
        end
    end

    always_comb begin
        writer_index = u_bank.held_valid ? u_bank.held_index : u_bank.apply_index;
        writer_changed = u_bank.held_valid ? held_changed : u_bank.u_apply.target;
        writer_image = u_bank.held_valid ? held_image : u_bank.u_apply.ways;
        for (int way = 0; way < 8; way++) begin
            kept_ways[32*way +: 32] = {32{!writer_changed[way]}};
        end
    end

    // Ways left alone kept, image read current
    always_comb begin
        if (core_rst_n && row_write) begin
            if ((ROW_CHECK & 1) != 0) begin
                row_kept: assert (((u_bank.u_ram.wdata ^ u_bank.u_ram.content) & kept_ways) == '0);
            end
            if ((ROW_CHECK & 2) != 0) begin
                row_image: assert (writer_image == u_bank.u_ram.content);
            end
        end
    end

    // Changes of the row, followed by queue position
    // A change is taken when the apply accepts an operation that writes the row.
    // Its write, direct or held, lands at the edge that marks the operation done,
    // so no other write of the row comes between, and the row must equal the new
    // ways of the change in the first cycle that the operation is done or leaves
    // the queue.
    logic              change_accepted;
    logic              change_position;
    logic [1:0]        change_open;
    logic [1:0][255:0] change_row;
    logic [1:0]        change_due;
    logic              change_lost;

    always_comb begin
        change_accepted = u_bank.apply_valid && u_bank.apply_accept && |u_bank.u_apply.target
            && u_bank.apply_bucket == u_bank.u_ram.row;
        change_position = u_bank.apply_index && !u_bank.index_shifts;
        change_lost = 1'b0;
        for (int index = 0; index < 2; index++) begin
            change_due[index] = change_open[index] && (u_bank.u_queue.done[index]
                || u_bank.remove && u_bank.remove_index == index[0]);
            if (change_due[index] && u_bank.u_ram.content != change_row[index]) begin
                change_lost = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            change_open <= 2'b00;
        end else begin
            if (u_bank.index_shifts) begin
                change_open <= {1'b0, change_open[1] && !change_due[1]};
                change_row[0] <= change_row[1];
            end else begin
                change_open <= change_open & ~change_due;
            end
            if (change_accepted) begin
                change_open[change_position] <= 1'b1;
                change_row[change_position] <= u_bank.new_ways;
            end
        end
    end

    // Accepted changes landed
    always_comb begin
        if (core_rst_n && (ROW_CHECK & 4) != 0) begin
            row_landed: assert (!change_lost);
        end
    end

`ifdef WINDOW_INVARIANTS
    // An open change is done, or held at its position for the row
    always_comb begin
        if (boot == 3'd4) begin
            for (int index = 0; index < 2; index++) begin
                if (change_open[index]) begin
                    assert (u_bank.u_queue.done[index] || u_bank.held_valid
                        && u_bank.held_index == index[0] && u_bank.held_bucket == u_bank.u_ram.row);
                end
            end
        end
    end
`endif

    // Reach targets, each asserted never to happen in a run of its own, every one a
    // write of the row after an earlier write of it: 1 from the held row, 2 by an
    // operation read again, 3 three cycles after the earlier one, so by the next
    // operation on the bucket, 4 by position 1 read while position 0 was in flight.
    logic [1:0] retried;
    logic [1:0] retried_marked;
    logic [1:0] read_beside;
    logic [1:0] beside_marked;
    logic       row_written;
    logic [3:0] row_since;

    always_comb begin
        retried_marked = retried;
        beside_marked = read_beside;
        if (u_bank.apply_valid && !u_bank.apply_accept) begin
            retried_marked[u_bank.apply_index] = 1'b1;
        end
        if (u_bank.read_start && u_bank.candidate_index && !u_bank.u_queue.done[0]) begin
            beside_marked[1] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            retried <= 2'b00;
            read_beside <= 2'b00;
            row_written <= 1'b0;
            row_since <= 4'd0;
        end else begin
            for (int index = 0; index < 2; index++) begin
                if (u_bank.u_queue.load[index]) begin
                    retried[index] <= 1'b0;
                    read_beside[index] <= 1'b0;
                end else if (u_bank.u_queue.shift[index]) begin
                    retried[index] <= index == 0 && retried_marked[1];
                    read_beside[index] <= index == 0 && beside_marked[1];
                end else begin
                    retried[index] <= retried_marked[index];
                    read_beside[index] <= beside_marked[index];
                end
            end
            if (row_write) begin
                row_written <= 1'b1;
                row_since <= 4'd0;
            end else if (row_since != 4'hF) begin
                row_since <= row_since + 4'd1;
            end
        end
    end

    always_comb begin
        if (core_rst_n && row_write && row_written) begin
            case (REACH)
                1: reach_held: assert (!u_bank.held_valid);
                2: reach_retried: assert (!retried[writer_index]);
                3: reach_next: assert (row_since > 4'd2);
                4: reach_beside: assert (!(writer_index && read_beside[1]));
                default: begin
                end
            endcase
        end
    end
`endif

`ifdef WINDOW_REACH
    // Reach targets, each asserted never to happen in a run of its own, so that the
    // search must find it: 1 a first operation into an empty queue with a decrement or
    // check one cycle from due, 2 a release check restarted while it waits, 3 and 4 a
    // wait of REACH_WAIT cycles after case 1 or with case 2 during it.
    logic first_into_empty;
    logic other_about_due;
    logic check_restart;
    logic seen_first_into_empty;
    logic seen_check_restart;

    assign first_into_empty = u_bank.u_queue.push && u_bank.u_queue.valid == 8'd0;
    assign other_about_due = u_bank.u_slots.decrement_age == 4'd7 || u_bank.u_slots.check_age == 4'd7;
    assign check_restart = u_bank.u_release.restart && u_bank.u_release.state != 3'd0
        && u_bank.u_slots.check_age != 4'd0;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            seen_first_into_empty <= 1'b0;
            seen_check_restart <= 1'b0;
        end else begin
            if (!tracked && first_into_empty && other_about_due) begin
                seen_first_into_empty <= 1'b1;
            end
            if (tracked && check_restart) begin
                seen_check_restart <= 1'b1;
            end
        end
    end

    always_comb begin
        if (core_rst_n) begin
            case (REACH)
                1: reach_first: assert (!(first_into_empty && other_about_due));
                2: reach_restart: assert (!check_restart);
                3: reach_first_wait: assert (!(open && pending_ahead && age == 8'(REACH_WAIT) && seen_first_into_empty));
                4: reach_restart_wait: assert (!(open && pending_ahead && age == 8'(REACH_WAIT) && seen_check_restart));
                default: begin
                end
            endcase
        end
    end
`endif

endmodule
