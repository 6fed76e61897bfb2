// Overflow stash: fully associative entries {valid, bucket, entry}, one clock gate each
module rru_bank_stash #(
    parameter int ENTRIES = 32
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic [7:0]         compare_bucket,
    input  logic [20:0]        compare_key,
    output logic               hit,
    output logic [ENTRIES-1:0] hit_select,
    output logic [10:0]        hit_entry,

    input  logic [ENTRIES-1:0] write_select,
    input  logic               write_valid,
    input  logic [7:0]         write_bucket,
    input  logic [31:0]        write_entry,

    output logic               free,
    output logic [ENTRIES-1:0] free_select,

    input  logic               allocated,
    input  logic               released,
    output logic [7:0]         used
);

    logic [ENTRIES-1:0] valid;
    logic [7:0]         bucket [ENTRIES];
    logic [31:0]        entry [ENTRIES];
    logic [ENTRIES-1:0] gated_clk;

    // Entry storage
    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
        // The gate also opens during reset, so that the synchronous clear of
        // the valid bit sees a clock edge.
        rru_clock_gate u_gate (
            .clk       (clk),
            .enable    (write_select[index] || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (gated_clk[index])
        );

        logic        entry_valid;
        logic [7:0]  entry_bucket;
        logic [31:0] entry_word;

        always_ff @(posedge gated_clk[index]) begin
            if (!rst_n) begin
                entry_valid <= 1'b0;
            end else begin
                entry_valid <= write_valid;
            end
        end

        always_ff @(posedge gated_clk[index]) begin
            entry_bucket <= write_bucket;
            entry_word <= write_entry;
        end

        assign valid[index] = entry_valid;
        assign bucket[index] = entry_bucket;
        assign entry[index] = entry_word;
    end

    // Associative compare
    always_comb begin
        hit_entry = '0;
        for (int index = 0; index < ENTRIES; index++) begin
            hit_select[index] = valid[index]
                && bucket[index] == compare_bucket
                && entry[index][31:11] == compare_key;
            if (hit_select[index]) begin
                hit_entry = hit_entry | entry[index][10:0];
            end
        end
    end

    assign hit = |hit_select;

    // Lowest free entry
    always_comb begin
        free_select = '0;
        for (int index = ENTRIES - 1; index >= 0; index--) begin
            if (!valid[index]) begin
                free_select = '0;
                free_select[index] = 1'b1;
            end
        end
    end

    assign free = !(&valid);

    // Entries in use
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            used <= '0;
        end else if (released) begin
            used <= used - 8'd1;
        end else if (allocated) begin
            used <= used + 8'd1;
        end
    end

endmodule
