// Spine registers above one bank pair: bank COLUMN in the south row and bank
// COLUMN + 4 in the north row. Lookups, updates and decrements leave the hash
// stage here for the pair, and the pair's results and status come back through
// here. Every signal to the banks starts at a register of this column.
module rru_top_column #(
    parameter int COLUMN = 0
) (
    input  logic        clk,
    input  logic        core_rst_n,
    output logic        bank_rst_n,

    input  logic        lkup_valid,
    input  logic [2:0]  lkup_bank,
    input  logic [7:0]  lkup_bucket,
    input  logic [20:0] lkup_key,
    output logic        lkup_valid_south,
    output logic        lkup_valid_north,
    output logic [7:0]  lkup_bucket_out,
    output logic [20:0] lkup_key_out,

    input  logic        upd_valid,
    input  logic        upd_broadcast,
    input  logic [2:0]  upd_bank,
    input  logic [73:0] upd_data,
    output logic        upd_valid_south,
    output logic        upd_valid_north,
    output logic [73:0] upd_data_out,

    input  logic        dec_valid,
    input  logic [2:0]  dec_bank,
    input  logic [8:0]  dec_buf,
    output logic        dec_valid_south,
    output logic        dec_valid_north,
    output logic [8:0]  dec_buf_out,

    input  logic [42:0] result_south,
    input  logic [42:0] result_north,
    output logic [42:0] result,

    input  logic        init_done_south,
    input  logic        init_done_north,
    input  logic        cnt_high_south,
    input  logic        cnt_high_north,
    input  logic        slot_req_south,
    input  logic        slot_req_north,
    input  logic        upd_credit_south,
    input  logic        upd_credit_north,
    input  logic        dec_credit_south,
    input  logic        dec_credit_north,
    output logic        init_done,
    output logic        cnt_high,
    output logic        slot_req,
    output logic        upd_refund_south,
    output logic        upd_refund_north,
    output logic        dec_refund_south,
    output logic        dec_refund_north
);

    localparam logic [1:0] PAIR = 2'(COLUMN);

    logic lkup_here;
    logic upd_here;
    logic dec_here;

    assign lkup_here = lkup_valid && lkup_bank[1:0] == PAIR;
    assign upd_here = upd_valid && (upd_broadcast || upd_bank[1:0] == PAIR);
    assign dec_here = dec_valid && dec_bank[1:0] == PAIR;

    // Bank pair reset
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            bank_rst_n <= 1'b0;
        end else begin
            bank_rst_n <= 1'b1;
        end
    end

    // Lookups
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            lkup_valid_south <= 1'b0;
            lkup_valid_north <= 1'b0;
            lkup_bucket_out <= 8'd0;
            lkup_key_out <= 21'd0;
        end else begin
            lkup_valid_south <= lkup_here && !lkup_bank[2];
            lkup_valid_north <= lkup_here && lkup_bank[2];
            lkup_bucket_out <= lkup_bucket;
            lkup_key_out <= lkup_key;
        end
    end

    // Updates
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            upd_valid_south <= 1'b0;
            upd_valid_north <= 1'b0;
            upd_data_out <= 74'd0;
        end else begin
            upd_valid_south <= upd_here && (upd_broadcast || !upd_bank[2]);
            upd_valid_north <= upd_here && (upd_broadcast || upd_bank[2]);
            upd_data_out <= upd_data;
        end
    end

    // Decrements
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            dec_valid_south <= 1'b0;
            dec_valid_north <= 1'b0;
            dec_buf_out <= 9'd0;
        end else begin
            dec_valid_south <= dec_here && !dec_bank[2];
            dec_valid_north <= dec_here && dec_bank[2];
            dec_buf_out <= dec_buf;
        end
    end

    // Result capture. A bank drives zeros when it has no result, and the two
    // banks of a pair never answer on the same edge, so an OR picks the one.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            result <= 43'd0;
        end else begin
            result <= result_south | result_north;
        end
    end

    // Status capture
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            init_done <= 1'b0;
            cnt_high <= 1'b0;
            slot_req <= 1'b0;
            upd_refund_south <= 1'b0;
            upd_refund_north <= 1'b0;
            dec_refund_south <= 1'b0;
            dec_refund_north <= 1'b0;
        end else begin
            init_done <= init_done_south && init_done_north;
            cnt_high <= cnt_high_south || cnt_high_north;
            slot_req <= slot_req_south || slot_req_north;
            upd_refund_south <= upd_credit_south;
            upd_refund_north <= upd_credit_north;
            dec_refund_south <= dec_credit_south;
            dec_refund_north <= dec_credit_north;
        end
    end

endmodule
