// Descriptor replica in two regfiles (buffer bit 8 picks the regfile, bits 7:1
// the word, bit 0 the half). A state update waits three cycles and then enters
// a two-entry write buffer, so that a lookup sees exactly the updates that
// reached the bank before it. The buffer writes an entry whose word is not
// being read on that edge and forwards its entries into reads.
module rru_bank_desc (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        clearing,
    input  logic [6:0]  clear_word,

    input  logic        update_valid,
    input  logic [8:0]  update_buffer,
    input  logic [31:0] update_descriptor,
    output logic        arrival_valid,
    output logic [8:0]  arrival_buffer,

    input  logic        read_valid,
    input  logic [8:0]  read_buffer,
    input  logic [1:0]  read_conflict,
    output logic [1:0]  pending_valid,
    output logic [15:0] pending_words,
    output logic [31:0] descriptor
);

    // Update delay
    logic        delay_valid [3];
    logic [8:0]  delay_buffer [3];
    logic [31:0] delay_descriptor [3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 3; stage++) begin
                delay_valid[stage] <= 1'b0;
            end
        end else begin
            delay_valid[0] <= update_valid;
            delay_valid[1] <= delay_valid[0];
            delay_valid[2] <= delay_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        delay_buffer[0] <= update_buffer;
        delay_descriptor[0] <= update_descriptor;
        for (int stage = 1; stage < 3; stage++) begin
            delay_buffer[stage] <= delay_buffer[stage - 1];
            delay_descriptor[stage] <= delay_descriptor[stage - 1];
        end
    end

    logic [31:0] arrival_descriptor;

    assign arrival_valid = delay_valid[2];
    assign arrival_buffer = delay_buffer[2];
    assign arrival_descriptor = delay_descriptor[2];

    // Write buffer
    // Two entries are enough. Entries always hold different words and one word
    // is read per cycle, so with both entries full one of them is written, and
    // the arrival of that cycle finds a place.
    logic        entry_valid [2];
    logic [7:0]  entry_word [2];
    logic [1:0]  entry_half [2];
    logic [63:0] entry_data [2];

    logic [7:0]  read_word;
    logic [7:0]  arrival_word;
    logic        written [2];
    logic        merge [2];
    logic        kept [2];
    logic        place;
    logic        write_second;

    assign read_word = read_buffer[8:1];
    assign arrival_word = arrival_buffer[8:1];

    // The reader compares each entry's word with every buffer it may read,
    // ahead of its way select, and passes the result in read_conflict.
    assign pending_valid = {entry_valid[1], entry_valid[0]};
    assign pending_words = {entry_word[1], entry_word[0]};

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            merge[slot] = arrival_valid && entry_valid[slot] && entry_word[slot] == arrival_word;
        end
        written[0] = !clearing && entry_valid[0] && !read_conflict[0];
        written[1] = !clearing && !written[0] && entry_valid[1] && !read_conflict[1];
        for (int slot = 0; slot < 2; slot++) begin
            kept[slot] = entry_valid[slot] && !written[slot];
        end
        place = arrival_valid && !merge[0] && !merge[1];
        write_second = !written[0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid[0] <= 1'b0;
            entry_valid[1] <= 1'b0;
        end else begin
            entry_valid[0] <= kept[0] || merge[0] || place && !kept[0];
            entry_valid[1] <= kept[1] || merge[1] || place && kept[0] && !kept[1];
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (merge[slot]) begin
                for (int half = 0; half < 2; half++) begin
                    if (arrival_buffer[0] == 1'(half)) begin
                        entry_half[slot][half] <= 1'b1;
                        entry_data[slot][32*half +: 32] <= arrival_descriptor;
                    end
                end
            end else if (place && (slot == 0 ? !kept[0] : kept[0] && !kept[1])) begin
                entry_word[slot] <= arrival_word;
                entry_half[slot] <= arrival_buffer[0] ? 2'b10 : 2'b01;
                for (int half = 0; half < 2; half++) begin
                    if (arrival_buffer[0] == 1'(half)) begin
                        entry_data[slot][32*half +: 32] <= arrival_descriptor;
                    end
                end
            end
        end
    end

    // Regfile ports
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic        write_regfile;
    logic        write_any;
    logic [63:0] regfile_data [2];

    always_comb begin
        write_any = written[0] || written[1];
        write_regfile = write_second ? entry_word[1][7] : entry_word[0][7];
        if (clearing) begin
            write_address = clear_word;
            write_data = '0;
            write_mask = '1;
        end else if (write_second) begin
            write_address = entry_word[1][6:0];
            write_data = entry_data[1];
            write_mask = {{32{entry_half[1][1]}}, {32{entry_half[1][0]}}};
        end else begin
            write_address = entry_word[0][6:0];
            write_data = entry_data[0];
            write_mask = {{32{entry_half[0][1]}}, {32{entry_half[0][0]}}};
        end
    end

    for (genvar regfile = 0; regfile < 2; regfile++) begin : g_regfile
        rru_rf_desc u_regfile (
            .clk     (clk),
            .rd_en   (read_valid && read_buffer[8] == regfile[0]),
            .rd_addr (read_buffer[7:1]),
            .rd_data (regfile_data[regfile]),
            .wr_en   (clearing || write_any && write_regfile == regfile[0]),
            .wr_addr (write_address),
            .wr_data (write_data),
            .wr_mask (write_mask)
        );
    end

    // Read with forwarding
    logic [7:0]  read_word_held;
    logic        read_half_held;
    logic [63:0] read_data;

    always_ff @(posedge clk) begin
        read_word_held <= read_word;
        read_half_held <= read_buffer[0];
    end

    always_comb begin
        read_data = read_word_held[7] ? regfile_data[1] : regfile_data[0];
        for (int slot = 0; slot < 2; slot++) begin
            for (int half = 0; half < 2; half++) begin
                if (entry_valid[slot] && entry_word[slot] == read_word_held && entry_half[slot][half]) begin
                    read_data[32*half +: 32] = entry_data[slot][32*half +: 32];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        descriptor <= read_half_held ? read_data[63:32] : read_data[31:0];
    end

endmodule
