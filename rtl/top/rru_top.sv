// Spine of the redirect unit around the eight hash banks. Lookups and updates
// are registered at their ports, hashed with the core's copy of the seed and
// sent through the column above the target bank pair, so both reach a bank
// input on the same edge. Results come back through the columns and are merged
// by the bank index that a delay line carries beside the tag. The top also
// keeps the bank credits, the stall and release control, the ring's seed and
// status registers and the reset distribution.
module rru_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        lkup_req_valid,
    output logic        lkup_req_ready,
    input  logic [31:0] lkup_req_lpn,
    input  logic [9:0]  lkup_req_tag,
    output logic        lkup_rsp_valid,
    output logic [55:0] lkup_rsp_data,
    input  logic        upd_valid,
    output logic        upd_ready,
    input  logic [79:0] upd_data,
    input  logic        rdc_valid,
    output logic        rdc_ready,
    input  logic [2:0]  rdc_bank,
    input  logic [8:0]  rdc_buf,
    input  logic        rls_req_valid,
    output logic        rls_req_ready,
    input  logic [8:0]  rls_req_buf,
    output logic        rls_gnt_valid,
    output logic [8:0]  rls_gnt_buf,
    input  logic [7:0]  ring_in,
    output logic [7:0]  ring_out,
    input  logic        scan_en,
    input  logic [17:0] scan_in,
    output logic [17:0] scan_out
);

    localparam int BANKS = 8;
    localparam int COLUMNS = 4;
    localparam int TRAIL_STAGES = 8;
    localparam logic [1:0] OP_WORDLINE = 2'd2;
    localparam logic [1:0] OP_RESERVED = 2'd3;

    // Resets
    logic core_sync_n;
    logic core_rst_n;
    logic ring_sync_n;
    logic ring_reset_n;

    rru_reset_sync u_core_reset_sync (
        .clk    (clk),
        .arst_n (rst_n),
        .rst_n  (core_sync_n)
    );

    // The port registers, ready flags and response outputs take the
    // synchronizer's output directly, so that they drop on the first edge after
    // rst_n is asserted. The rest of the top and the banks follow one and two
    // edges later.
    always_ff @(posedge clk) begin
        if (!core_sync_n) begin
            core_rst_n <= 1'b0;
        end else begin
            core_rst_n <= 1'b1;
        end
    end

    rru_reset_sync u_ring_reset_sync (
        .clk    (ring_clk),
        .arst_n (ring_rst_n),
        .rst_n  (ring_sync_n)
    );

    always_ff @(posedge ring_clk) begin
        if (!ring_sync_n) begin
            ring_reset_n <= 1'b0;
        end else begin
            ring_reset_n <= 1'b1;
        end
    end

    // Column and bank nets
    logic [COLUMNS-1:0] bank_rst_n;
    logic [COLUMNS-1:0] lkup_valid_south;
    logic [COLUMNS-1:0] lkup_valid_north;
    logic [7:0]         lkup_bucket_col [COLUMNS];
    logic [20:0]        lkup_key_col [COLUMNS];
    logic [COLUMNS-1:0] upd_valid_south;
    logic [COLUMNS-1:0] upd_valid_north;
    logic [73:0]        upd_data_col [COLUMNS];
    logic [COLUMNS-1:0] dec_valid_south;
    logic [COLUMNS-1:0] dec_valid_north;
    logic [8:0]         dec_buf_col [COLUMNS];
    logic [42:0]        result_col [COLUMNS];
    logic [COLUMNS-1:0] init_done_col;
    logic [COLUMNS-1:0] cnt_high_col;
    logic [COLUMNS-1:0] slot_req_col;
    logic [COLUMNS-1:0] upd_refund_south;
    logic [COLUMNS-1:0] upd_refund_north;
    logic [COLUMNS-1:0] dec_refund_south;
    logic [COLUMNS-1:0] dec_refund_north;

    logic [42:0]      bank_result [BANKS];
    logic [BANKS-1:0] bank_init_done;
    logic [BANKS-1:0] bank_cnt_high;
    logic [BANKS-1:0] bank_slot_req;
    logic [BANKS-1:0] bank_upd_credit;
    logic [BANKS-1:0] bank_dec_credit;
    logic [BANKS-1:0] chain_valid;
    logic [8:0]       chain_buf [BANKS];
    logic [7:0]       bank_ring_out [BANKS];
    logic [1:0]       bank_scan_out [BANKS];

    // Core state
    logic        running;
    logic [31:0] core_seed;
    logic        bad_op;

    // Ring state
    logic [31:0] ring_seed;
    logic [4:0]  ring_write;
    logic [7:0]  ring_write_data;
    logic        bad_op_ring;

    // Lookup port and hash stage
    logic        lkup_valid_port;
    logic [31:0] lkup_lpn_port;
    logic [9:0]  lkup_tag_port;
    logic [2:0]  lkup_bank_hashed;
    logic [7:0]  lkup_bucket_hashed;
    logic [20:0] lkup_key_hashed;
    logic        lkup_valid_hash;
    logic [2:0]  lkup_bank_hash;
    logic [7:0]  lkup_bucket_hash;
    logic [20:0] lkup_key_hash;
    logic [9:0]  lkup_tag_hash;

    always_ff @(posedge clk) begin
        if (!core_sync_n) begin
            lkup_valid_port <= 1'b0;
            lkup_lpn_port <= 32'd0;
            lkup_tag_port <= 10'd0;
        end else begin
            lkup_valid_port <= lkup_req_valid && lkup_req_ready;
            lkup_lpn_port <= lkup_req_lpn;
            lkup_tag_port <= lkup_req_tag;
        end
    end

    rru_hash u_lookup_hash (
        .lpn    (lkup_lpn_port),
        .seed   (core_seed),
        .bank   (lkup_bank_hashed),
        .bucket (lkup_bucket_hashed),
        .key    (lkup_key_hashed)
    );

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            lkup_valid_hash <= 1'b0;
            lkup_bank_hash <= 3'd0;
            lkup_bucket_hash <= 8'd0;
            lkup_key_hash <= 21'd0;
            lkup_tag_hash <= 10'd0;
        end else begin
            lkup_valid_hash <= lkup_valid_port;
            lkup_bank_hash <= lkup_bank_hashed;
            lkup_bucket_hash <= lkup_bucket_hashed;
            lkup_key_hash <= lkup_key_hashed;
            lkup_tag_hash <= lkup_tag_port;
        end
    end

    // Update port and decode stage
    logic        upd_valid_port;
    logic [76:0] upd_data_port;
    logic [1:0]  upd_op_port;
    logic [2:0]  upd_bank_hashed;
    logic [7:0]  upd_bucket_hashed;
    logic [20:0] upd_key_hashed;
    logic        upd_valid_hash;
    logic        upd_broadcast_hash;
    logic [2:0]  upd_bank_hash;
    logic [73:0] upd_data_hash;
    logic [BANKS-1:0] upd_charge;

    // Bits 77:75 of upd_data carry nothing and are not registered.
    always_ff @(posedge clk) begin
        if (!core_sync_n) begin
            upd_valid_port <= 1'b0;
            upd_data_port <= 77'd0;
        end else begin
            upd_valid_port <= upd_valid && upd_ready;
            upd_data_port <= {upd_data[79:78], upd_data[74:0]};
        end
    end

    assign upd_op_port = upd_data_port[76:75];

    rru_hash u_update_hash (
        .lpn    (upd_data_port[31:0]),
        .seed   (core_seed),
        .bank   (upd_bank_hashed),
        .bucket (upd_bucket_hashed),
        .key    (upd_key_hashed)
    );

    // Bank update word: op, SLC address, state, page, buffer, key, bucket
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            upd_valid_hash <= 1'b0;
            upd_broadcast_hash <= 1'b0;
            upd_bank_hash <= 3'd0;
            upd_data_hash <= 74'd0;
            bad_op <= 1'b0;
        end else begin
            upd_valid_hash <= upd_valid_port && upd_op_port != OP_RESERVED;
            upd_broadcast_hash <= upd_op_port == OP_WORDLINE;
            upd_bank_hash <= upd_bank_hashed;
            upd_data_hash <= {upd_op_port, upd_data_port[74:32], upd_key_hashed, upd_bucket_hashed};
            if (upd_valid_port && upd_op_port == OP_RESERVED) begin
                bad_op <= 1'b1;
            end
        end
    end

    // Inserts and deletes are charged to their bank at the hash stage edge.
    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            upd_charge[bank] = upd_valid_port && !upd_op_port[1] && upd_bank_hashed == 3'(bank);
        end
    end

    // Read complete port and routing stage
    logic             rdc_valid_port;
    logic [2:0]       rdc_bank_port;
    logic [8:0]       rdc_buf_port;
    logic             dec_valid_route;
    logic [2:0]       dec_bank_route;
    logic [8:0]       dec_buf_route;
    logic [BANKS-1:0] dec_charge;

    always_ff @(posedge clk) begin
        if (!core_sync_n) begin
            rdc_valid_port <= 1'b0;
            rdc_bank_port <= 3'd0;
            rdc_buf_port <= 9'd0;
        end else begin
            rdc_valid_port <= rdc_valid && rdc_ready;
            rdc_bank_port <= rdc_bank;
            rdc_buf_port <= rdc_buf;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            dec_valid_route <= 1'b0;
            dec_bank_route <= 3'd0;
            dec_buf_route <= 9'd0;
        end else begin
            dec_valid_route <= rdc_valid_port;
            dec_bank_route <= rdc_bank_port;
            dec_buf_route <= rdc_buf_port;
        end
    end

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            dec_charge[bank] = rdc_valid_port && rdc_bank_port == 3'(bank);
        end
    end

    // Spine columns
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        rru_top_column #(
            .COLUMN (column)
        ) u_column (
            .clk              (clk),
            .core_rst_n       (core_rst_n),
            .bank_rst_n       (bank_rst_n[column]),
            .lkup_valid       (lkup_valid_hash),
            .lkup_bank        (lkup_bank_hash),
            .lkup_bucket      (lkup_bucket_hash),
            .lkup_key         (lkup_key_hash),
            .lkup_valid_south (lkup_valid_south[column]),
            .lkup_valid_north (lkup_valid_north[column]),
            .lkup_bucket_out  (lkup_bucket_col[column]),
            .lkup_key_out     (lkup_key_col[column]),
            .upd_valid        (upd_valid_hash),
            .upd_broadcast    (upd_broadcast_hash),
            .upd_bank         (upd_bank_hash),
            .upd_data         (upd_data_hash),
            .upd_valid_south  (upd_valid_south[column]),
            .upd_valid_north  (upd_valid_north[column]),
            .upd_data_out     (upd_data_col[column]),
            .dec_valid        (dec_valid_route),
            .dec_bank         (dec_bank_route),
            .dec_buf          (dec_buf_route),
            .dec_valid_south  (dec_valid_south[column]),
            .dec_valid_north  (dec_valid_north[column]),
            .dec_buf_out      (dec_buf_col[column]),
            .result_south     (bank_result[column]),
            .result_north     (bank_result[column + COLUMNS]),
            .result           (result_col[column]),
            .init_done_south  (bank_init_done[column]),
            .init_done_north  (bank_init_done[column + COLUMNS]),
            .cnt_high_south   (bank_cnt_high[column]),
            .cnt_high_north   (bank_cnt_high[column + COLUMNS]),
            .slot_req_south   (bank_slot_req[column]),
            .slot_req_north   (bank_slot_req[column + COLUMNS]),
            .upd_credit_south (bank_upd_credit[column]),
            .upd_credit_north (bank_upd_credit[column + COLUMNS]),
            .dec_credit_south (bank_dec_credit[column]),
            .dec_credit_north (bank_dec_credit[column + COLUMNS]),
            .init_done        (init_done_col[column]),
            .cnt_high         (cnt_high_col[column]),
            .slot_req         (slot_req_col[column]),
            .upd_refund_south (upd_refund_south[column]),
            .upd_refund_north (upd_refund_north[column]),
            .dec_refund_south (dec_refund_south[column]),
            .dec_refund_north (dec_refund_north[column])
        );
    end

    // Banks
    logic [BANKS-1:0] upd_refund;
    logic [BANKS-1:0] dec_refund;
    logic             release_valid;
    logic [8:0]       release_buf;
    logic [7:0]       node_ring_out;

    assign upd_refund = {upd_refund_north, upd_refund_south};
    assign dec_refund = {dec_refund_north, dec_refund_south};

    // Bank inputs by bank
    logic             bank_lkup_valid [BANKS];
    logic [7:0]       bank_lkup_bucket [BANKS];
    logic [20:0]      bank_lkup_key [BANKS];
    logic             bank_upd_valid [BANKS];
    logic [73:0]      bank_upd_data [BANKS];
    logic             bank_dec_valid [BANKS];
    logic [8:0]       bank_dec_buf [BANKS];
    logic             bank_core_rst_n [BANKS];
    logic             bank_chain_in_valid [BANKS];
    logic [8:0]       bank_chain_in_buf [BANKS];
    logic [7:0]       bank_ring_in [BANKS];
    logic [1:0]       bank_rslt_kind [BANKS];
    logic [8:0]       bank_rslt_buf [BANKS];
    logic [1:0]       bank_rslt_page [BANKS];
    logic [29:0]      bank_rslt_slc [BANKS];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        localparam int COLUMN = bank % COLUMNS;
        localparam bit NORTH = bank >= COLUMNS;

        // Release token and ring order: top, 3, 2, 1, 0, 4, 5, 6, 7
        if (bank == 3) begin : g_first
            assign bank_chain_in_valid[bank] = release_valid;
            assign bank_chain_in_buf[bank] = release_buf;
            assign bank_ring_in[bank] = node_ring_out;
        end else if (bank == 4) begin : g_turn
            assign bank_chain_in_valid[bank] = chain_valid[0];
            assign bank_chain_in_buf[bank] = chain_buf[0];
            assign bank_ring_in[bank] = bank_ring_out[0];
        end else if (bank < 3) begin : g_south
            assign bank_chain_in_valid[bank] = chain_valid[bank + 1];
            assign bank_chain_in_buf[bank] = chain_buf[bank + 1];
            assign bank_ring_in[bank] = bank_ring_out[bank + 1];
        end else begin : g_north
            assign bank_chain_in_valid[bank] = chain_valid[bank - 1];
            assign bank_chain_in_buf[bank] = chain_buf[bank - 1];
            assign bank_ring_in[bank] = bank_ring_out[bank - 1];
        end

        assign bank_core_rst_n[bank] = bank_rst_n[COLUMN];
        assign bank_lkup_valid[bank] = NORTH ? lkup_valid_north[COLUMN] : lkup_valid_south[COLUMN];
        assign bank_lkup_bucket[bank] = lkup_bucket_col[COLUMN];
        assign bank_lkup_key[bank] = lkup_key_col[COLUMN];
        assign bank_upd_valid[bank] = NORTH ? upd_valid_north[COLUMN] : upd_valid_south[COLUMN];
        assign bank_upd_data[bank] = upd_data_col[COLUMN];
        assign bank_dec_valid[bank] = NORTH ? dec_valid_north[COLUMN] : dec_valid_south[COLUMN];
        assign bank_dec_buf[bank] = dec_buf_col[COLUMN];
        assign bank_result[bank] = {bank_rslt_slc[bank], bank_rslt_page[bank], bank_rslt_buf[bank], bank_rslt_kind[bank]};
        assign scan_out[2*bank +: 2] = bank_scan_out[bank];
    end

    // Banks
    // Each bank is written out by name, so that the instances are u_bank_0 to u_bank_7 in every
    // netlist and layout.
    rru_bank u_bank_0 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_rst_n      (bank_core_rst_n[0]),
        .ring_rst_n      (ring_reset_n),
        .lkup_valid      (bank_lkup_valid[0]),
        .lkup_bucket     (bank_lkup_bucket[0]),
        .lkup_key        (bank_lkup_key[0]),
        .rslt_kind       (bank_rslt_kind[0]),
        .rslt_buf        (bank_rslt_buf[0]),
        .rslt_page       (bank_rslt_page[0]),
        .rslt_slc        (bank_rslt_slc[0]),
        .upd_valid       (bank_upd_valid[0]),
        .upd_data        (bank_upd_data[0]),
        .upd_credit      (bank_upd_credit[0]),
        .dec_valid       (bank_dec_valid[0]),
        .dec_buf         (bank_dec_buf[0]),
        .dec_credit      (bank_dec_credit[0]),
        .cnt_high        (bank_cnt_high[0]),
        .slot_req        (bank_slot_req[0]),
        .init_done       (bank_init_done[0]),
        .chain_in_valid  (bank_chain_in_valid[0]),
        .chain_in_buf    (bank_chain_in_buf[0]),
        .chain_out_valid (chain_valid[0]),
        .chain_out_buf   (chain_buf[0]),
        .ring_in         (bank_ring_in[0]),
        .ring_out        (bank_ring_out[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[1:0]),
        .scan_out        (bank_scan_out[0])
    );

    rru_bank u_bank_1 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_rst_n      (bank_core_rst_n[1]),
        .ring_rst_n      (ring_reset_n),
        .lkup_valid      (bank_lkup_valid[1]),
        .lkup_bucket     (bank_lkup_bucket[1]),
        .lkup_key        (bank_lkup_key[1]),
        .rslt_kind       (bank_rslt_kind[1]),
        .rslt_buf        (bank_rslt_buf[1]),
        .rslt_page       (bank_rslt_page[1]),
        .rslt_slc        (bank_rslt_slc[1]),
        .upd_valid       (bank_upd_valid[1]),
        .upd_data        (bank_upd_data[1]),
        .upd_credit      (bank_upd_credit[1]),
        .dec_valid       (bank_dec_valid[1]),
        .dec_buf         (bank_dec_buf[1]),
        .dec_credit      (bank_dec_credit[1]),
        .cnt_high        (bank_cnt_high[1]),
        .slot_req        (bank_slot_req[1]),
        .init_done       (bank_init_done[1]),
        .chain_in_valid  (bank_chain_in_valid[1]),
        .chain_in_buf    (bank_chain_in_buf[1]),
        .chain_out_valid (chain_valid[1]),
        .chain_out_buf   (chain_buf[1]),
        .ring_in         (bank_ring_in[1]),
        .ring_out        (bank_ring_out[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:2]),
        .scan_out        (bank_scan_out[1])
    );

    rru_bank u_bank_2 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_rst_n      (bank_core_rst_n[2]),
        .ring_rst_n      (ring_reset_n),
        .lkup_valid      (bank_lkup_valid[2]),
        .lkup_bucket     (bank_lkup_bucket[2]),
        .lkup_key        (bank_lkup_key[2]),
        .rslt_kind       (bank_rslt_kind[2]),
        .rslt_buf        (bank_rslt_buf[2]),
        .rslt_page       (bank_rslt_page[2]),
        .rslt_slc        (bank_rslt_slc[2]),
        .upd_valid       (bank_upd_valid[2]),
        .upd_data        (bank_upd_data[2]),
        .upd_credit      (bank_upd_credit[2]),
        .dec_valid       (bank_dec_valid[2]),
        .dec_buf         (bank_dec_buf[2]),
        .dec_credit      (bank_dec_credit[2]),
        .cnt_high        (bank_cnt_high[2]),
        .slot_req        (bank_slot_req[2]),
        .init_done       (bank_init_done[2]),
        .chain_in_valid  (bank_chain_in_valid[2]),
        .chain_in_buf    (bank_chain_in_buf[2]),
        .chain_out_valid (chain_valid[2]),
        .chain_out_buf   (chain_buf[2]),
        .ring_in         (bank_ring_in[2]),
        .ring_out        (bank_ring_out[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[5:4]),
        .scan_out        (bank_scan_out[2])
    );

    rru_bank u_bank_3 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_rst_n      (bank_core_rst_n[3]),
        .ring_rst_n      (ring_reset_n),
        .lkup_valid      (bank_lkup_valid[3]),
        .lkup_bucket     (bank_lkup_bucket[3]),
        .lkup_key        (bank_lkup_key[3]),
        .rslt_kind       (bank_rslt_kind[3]),
        .rslt_buf        (bank_rslt_buf[3]),
        .rslt_page       (bank_rslt_page[3]),
        .rslt_slc        (bank_rslt_slc[3]),
        .upd_valid       (bank_upd_valid[3]),
        .upd_data        (bank_upd_data[3]),
        .upd_credit      (bank_upd_credit[3]),
        .dec_valid       (bank_dec_valid[3]),
        .dec_buf         (bank_dec_buf[3]),
        .dec_credit      (bank_dec_credit[3]),
        .cnt_high        (bank_cnt_high[3]),
        .slot_req        (bank_slot_req[3]),
        .init_done       (bank_init_done[3]),
        .chain_in_valid  (bank_chain_in_valid[3]),
        .chain_in_buf    (bank_chain_in_buf[3]),
        .chain_out_valid (chain_valid[3]),
        .chain_out_buf   (chain_buf[3]),
        .ring_in         (bank_ring_in[3]),
        .ring_out        (bank_ring_out[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:6]),
        .scan_out        (bank_scan_out[3])
    );

    rru_bank u_bank_4 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_rst_n      (bank_core_rst_n[4]),
        .ring_rst_n      (ring_reset_n),
        .lkup_valid      (bank_lkup_valid[4]),
        .lkup_bucket     (bank_lkup_bucket[4]),
        .lkup_key        (bank_lkup_key[4]),
        .rslt_kind       (bank_rslt_kind[4]),
        .rslt_buf        (bank_rslt_buf[4]),
        .rslt_page       (bank_rslt_page[4]),
        .rslt_slc        (bank_rslt_slc[4]),
        .upd_valid       (bank_upd_valid[4]),
        .upd_data        (bank_upd_data[4]),
        .upd_credit      (bank_upd_credit[4]),
        .dec_valid       (bank_dec_valid[4]),
        .dec_buf         (bank_dec_buf[4]),
        .dec_credit      (bank_dec_credit[4]),
        .cnt_high        (bank_cnt_high[4]),
        .slot_req        (bank_slot_req[4]),
        .init_done       (bank_init_done[4]),
        .chain_in_valid  (bank_chain_in_valid[4]),
        .chain_in_buf    (bank_chain_in_buf[4]),
        .chain_out_valid (chain_valid[4]),
        .chain_out_buf   (chain_buf[4]),
        .ring_in         (bank_ring_in[4]),
        .ring_out        (bank_ring_out[4]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[9:8]),
        .scan_out        (bank_scan_out[4])
    );

    rru_bank u_bank_5 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_rst_n      (bank_core_rst_n[5]),
        .ring_rst_n      (ring_reset_n),
        .lkup_valid      (bank_lkup_valid[5]),
        .lkup_bucket     (bank_lkup_bucket[5]),
        .lkup_key        (bank_lkup_key[5]),
        .rslt_kind       (bank_rslt_kind[5]),
        .rslt_buf        (bank_rslt_buf[5]),
        .rslt_page       (bank_rslt_page[5]),
        .rslt_slc        (bank_rslt_slc[5]),
        .upd_valid       (bank_upd_valid[5]),
        .upd_data        (bank_upd_data[5]),
        .upd_credit      (bank_upd_credit[5]),
        .dec_valid       (bank_dec_valid[5]),
        .dec_buf         (bank_dec_buf[5]),
        .dec_credit      (bank_dec_credit[5]),
        .cnt_high        (bank_cnt_high[5]),
        .slot_req        (bank_slot_req[5]),
        .init_done       (bank_init_done[5]),
        .chain_in_valid  (bank_chain_in_valid[5]),
        .chain_in_buf    (bank_chain_in_buf[5]),
        .chain_out_valid (chain_valid[5]),
        .chain_out_buf   (chain_buf[5]),
        .ring_in         (bank_ring_in[5]),
        .ring_out        (bank_ring_out[5]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:10]),
        .scan_out        (bank_scan_out[5])
    );

    rru_bank u_bank_6 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_rst_n      (bank_core_rst_n[6]),
        .ring_rst_n      (ring_reset_n),
        .lkup_valid      (bank_lkup_valid[6]),
        .lkup_bucket     (bank_lkup_bucket[6]),
        .lkup_key        (bank_lkup_key[6]),
        .rslt_kind       (bank_rslt_kind[6]),
        .rslt_buf        (bank_rslt_buf[6]),
        .rslt_page       (bank_rslt_page[6]),
        .rslt_slc        (bank_rslt_slc[6]),
        .upd_valid       (bank_upd_valid[6]),
        .upd_data        (bank_upd_data[6]),
        .upd_credit      (bank_upd_credit[6]),
        .dec_valid       (bank_dec_valid[6]),
        .dec_buf         (bank_dec_buf[6]),
        .dec_credit      (bank_dec_credit[6]),
        .cnt_high        (bank_cnt_high[6]),
        .slot_req        (bank_slot_req[6]),
        .init_done       (bank_init_done[6]),
        .chain_in_valid  (bank_chain_in_valid[6]),
        .chain_in_buf    (bank_chain_in_buf[6]),
        .chain_out_valid (chain_valid[6]),
        .chain_out_buf   (chain_buf[6]),
        .ring_in         (bank_ring_in[6]),
        .ring_out        (bank_ring_out[6]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[13:12]),
        .scan_out        (bank_scan_out[6])
    );

    rru_bank u_bank_7 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_rst_n      (bank_core_rst_n[7]),
        .ring_rst_n      (ring_reset_n),
        .lkup_valid      (bank_lkup_valid[7]),
        .lkup_bucket     (bank_lkup_bucket[7]),
        .lkup_key        (bank_lkup_key[7]),
        .rslt_kind       (bank_rslt_kind[7]),
        .rslt_buf        (bank_rslt_buf[7]),
        .rslt_page       (bank_rslt_page[7]),
        .rslt_slc        (bank_rslt_slc[7]),
        .upd_valid       (bank_upd_valid[7]),
        .upd_data        (bank_upd_data[7]),
        .upd_credit      (bank_upd_credit[7]),
        .dec_valid       (bank_dec_valid[7]),
        .dec_buf         (bank_dec_buf[7]),
        .dec_credit      (bank_dec_credit[7]),
        .cnt_high        (bank_cnt_high[7]),
        .slot_req        (bank_slot_req[7]),
        .init_done       (bank_init_done[7]),
        .chain_in_valid  (bank_chain_in_valid[7]),
        .chain_in_buf    (bank_chain_in_buf[7]),
        .chain_out_valid (chain_valid[7]),
        .chain_out_buf   (chain_buf[7]),
        .ring_in         (bank_ring_in[7]),
        .ring_out        (bank_ring_out[7]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:14]),
        .scan_out        (bank_scan_out[7])
    );

    // The top's own chains are stitched in layout.
    assign scan_out[17:16] = 2'b00;

    // Credits
    logic [BANKS-1:0] upd_enough;
    logic [BANKS-1:0] dec_enough;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
        rru_credit_counter u_update_credit (
            .clk     (clk),
            .running (running),
            .charge  (upd_charge[bank]),
            .refund  (upd_refund[bank]),
            .enough  (upd_enough[bank])
        );

        rru_credit_counter u_decrement_credit (
            .clk     (clk),
            .running (running),
            .charge  (dec_charge[bank]),
            .refund  (dec_refund[bank]),
            .enough  (dec_enough[bank])
        );
    end

    // Clear and ready control
    //
    // Credit margin: an update accepted at edge n is charged at edge n+1, once
    // its bank is hashed. The ready register used at edge n+1 is loaded at edge
    // n from the counters as they stand after edge n-1, so the updates accepted
    // at n-1, n and n+1 may all be uncharged against one bank. Three free
    // credits cover them. Read completes are charged at the same edge.
    //
    // Slot bubble: when a bank's slot_req register is loaded at edge s, the
    // column captures it at s+1, lkup_req_ready is low after s+2, no lookup is
    // accepted at s+3, and the bank's input register loads no lookup at edge
    // s+6. A cnt_high register loaded at edge t stops acceptance from edge t+3.
    logic [1:0]  seed_copies;
    logic [31:0] seed_crossed;
    logic        seed_update;
    logic        seed_copied;
    logic        release_busy;
    logic        release_busy_next;
    logic        release_accept;

    assign seed_copied = seed_copies == 2'd3;
    assign release_accept = rls_req_valid && rls_req_ready;
    assign release_busy_next = release_accept || (release_busy && !chain_valid[7]);

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            running <= 1'b0;
        end else begin
            running <= seed_copied && &init_done_col;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_sync_n) begin
            lkup_req_ready <= 1'b0;
            upd_ready <= 1'b0;
            rdc_ready <= 1'b0;
        end else begin
            lkup_req_ready <= running && !(|cnt_high_col) && !(|slot_req_col);
            upd_ready <= running && &upd_enough;
            rdc_ready <= running && &dec_enough;
        end
    end

    // Seed copy. A reset of the core alone can leave up to two crossings in
    // flight that were started before it ended, so the core takes the third
    // snapshot after its reset and no later one.
    rru_sync_bus #(
        .WIDTH (32)
    ) u_seed_sync (
        .src_clk    (ring_clk),
        .src_rst_n  (ring_reset_n),
        .src_data   (ring_seed),
        .dst_clk    (clk),
        .dst_rst_n  (core_rst_n),
        .dst_data   (seed_crossed),
        .dst_update (seed_update)
    );

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            seed_copies <= 2'd0;
            core_seed <= 32'd0;
        end else if (seed_update && !seed_copied) begin
            seed_copies <= seed_copies + 2'd1;
            if (seed_copies == 2'd2) begin
                core_seed <= seed_crossed;
            end
        end
    end

    // Release
    always_ff @(posedge clk) begin
        if (!core_sync_n) begin
            release_valid <= 1'b0;
            release_buf <= 9'd0;
            release_busy <= 1'b0;
            rls_req_ready <= 1'b0;
            rls_gnt_valid <= 1'b0;
            rls_gnt_buf <= 9'd0;
        end else begin
            release_valid <= release_accept;
            release_buf <= rls_req_buf;
            release_busy <= release_busy_next;
            rls_req_ready <= running && !release_busy_next;
            rls_gnt_valid <= release_busy && chain_valid[7];
            rls_gnt_buf <= chain_buf[7];
        end
    end

    // Result delay line: valid, bank and tag from the hash stage to the merge
    logic [13:0] lookup_trail [TRAIL_STAGES];
    logic        trail_valid;
    logic [2:0]  trail_bank;
    logic [9:0]  trail_tag;
    logic [42:0] picked;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            for (int stage = 0; stage < TRAIL_STAGES; stage++) begin
                lookup_trail[stage] <= 14'd0;
            end
        end else begin
            lookup_trail[0] <= {lkup_valid_hash, lkup_bank_hash, lkup_tag_hash};
            for (int stage = 1; stage < TRAIL_STAGES; stage++) begin
                lookup_trail[stage] <= lookup_trail[stage - 1];
            end
        end
    end

    assign {trail_valid, trail_bank, trail_tag} = lookup_trail[TRAIL_STAGES - 1];
    assign picked = result_col[trail_bank[1:0]];

    // Merge, spare wire stage and response registers
    logic        merge_valid;
    logic [55:0] merge_data;
    logic        spare_valid;
    logic [55:0] spare_data;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            merge_valid <= 1'b0;
            merge_data <= 56'd0;
            spare_valid <= 1'b0;
            spare_data <= 56'd0;
        end else begin
            merge_valid <= trail_valid;
            merge_data <= trail_valid ? {picked[42:2], trail_bank, picked[1:0], trail_tag} : 56'd0;
            spare_valid <= merge_valid;
            spare_data <= merge_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_sync_n) begin
            lkup_rsp_valid <= 1'b0;
            lkup_rsp_data <= 56'd0;
        end else begin
            lkup_rsp_valid <= spare_valid;
            lkup_rsp_data <= spare_data;
        end
    end

    // Ring: top node, seed and status registers, output register
    rru_ring_node #(
        .NUM_REGS (5)
    ) u_ring_node (
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_reset_n),
        .ring_in      (ring_in),
        .ring_out     (node_ring_out),
        .read_values  ({7'd0, bad_op_ring, ring_seed}),
        .write_strobe (ring_write),
        .write_data   (ring_write_data)
    );

    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            ring_seed <= 32'd0;
        end else begin
            for (int index = 0; index < 4; index++) begin
                if (ring_write[index]) begin
                    ring_seed[8*index +: 8] <= ring_write_data;
                end
            end
        end
    end

    rru_sync_bit u_bad_op_sync (
        .clk   (ring_clk),
        .rst_n (ring_reset_n),
        .d     (bad_op),
        .q     (bad_op_ring)
    );

    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            ring_out <= 8'd0;
        end else begin
            ring_out <= bank_ring_out[7];
        end
    end

endmodule
