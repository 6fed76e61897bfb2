// Read reference counts: a read-modify-write pipeline on the count regfile
// (read, update, write two edges after the read). The updated word is
// forwarded from the two stages after the read, which also covers the read
// that meets a write of its own word. Increments from lookups always win the
// read, a waiting decrement of the same word rides along, and other
// decrements and release checks use the free reads.
module rru_bank_count (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       clearing,
    input  logic [5:0] clear_word,

    input  logic       increment,
    input  logic [8:0] increment_buffer,

    input  logic       decrement_push,
    input  logic [8:0] decrement_push_buffer,
    output logic       decrement_pop,
    output logic       decrement_waiting,
    output logic       decrement_seen,
    output logic [8:0] decrement_seen_buffer,
    output logic       decrement_zero,

    input  logic       check_request,
    input  logic [8:0] check_buffer,
    output logic       check_grant,
    output logic       check_done,
    output logic       check_zero,

    output logic       count_high
);

    localparam int DEPTH = 8;
    localparam logic [7:0] HIGH_MARK = 8'd240;

    // Decrement queue
    logic [8:0] queue [DEPTH];
    logic [2:0] head;
    logic [2:0] tail;
    logic [3:0] filled;
    logic [8:0] head_buffer;

    assign head_buffer = queue[head];
    assign decrement_waiting = filled != 4'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head <= '0;
            tail <= '0;
            filled <= '0;
        end else begin
            if (decrement_push) begin
                tail <= tail + 3'd1;
            end
            if (decrement_pop) begin
                head <= head + 3'd1;
            end
            filled <= filled + {3'd0, decrement_push} - {3'd0, decrement_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (decrement_push) begin
            queue[tail] <= decrement_push_buffer;
        end
    end

    // Read selection
    logic       ride_along;
    logic       decrement_alone;
    logic       read_valid;
    logic [5:0] read_word;

    assign ride_along = increment && decrement_waiting && head_buffer[8:3] == increment_buffer[8:3];
    assign check_grant = !clearing && !increment && check_request;
    assign decrement_alone = !clearing && !increment && !check_request && decrement_waiting;
    assign decrement_pop = ride_along || decrement_alone;
    assign read_valid = !clearing && (increment || check_request || decrement_waiting);

    always_comb begin
        if (increment) begin
            read_word = increment_buffer[8:3];
        end else if (check_request) begin
            read_word = check_buffer[8:3];
        end else begin
            read_word = head_buffer[8:3];
        end
    end

    // Stage 1: regfile read
    logic        read_increment;
    logic        read_decrement;
    logic        read_check;
    logic [5:0]  read_word_held;
    logic [2:0]  increment_lane;
    logic [2:0]  decrement_lane;
    logic [2:0]  check_lane;
    logic        follows_write;
    logic        follows_last;
    logic        write_valid;
    logic [5:0]  write_word;
    logic [63:0] write_data;
    logic [7:0]  write_lanes;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_increment <= 1'b0;
            read_decrement <= 1'b0;
            read_check <= 1'b0;
        end else begin
            read_increment <= increment;
            read_decrement <= decrement_pop;
            read_check <= check_grant;
        end
    end

    always_ff @(posedge clk) begin
        read_word_held <= read_word;
        increment_lane <= increment_buffer[2:0];
        decrement_lane <= head_buffer[2:0];
        check_lane <= check_buffer[2:0];
        follows_write <= read_word == read_word_held;
        follows_last <= read_word == write_word;
    end

    // Stage 2: update
    // The word compares for forwarding are made one edge ahead. A decrement
    // that finds zero still writes its word back unchanged.
    logic        last_valid;
    logic [63:0] last_data;
    logic [63:0] regfile_data;
    logic [63:0] current;
    logic [63:0] updated;
    logic [7:0]  lanes;
    logic [7:0]  increment_value;
    logic [7:0]  check_value;
    logic [7:0]  decrement_value;
    logic        same_lane;
    logic        decrement_applies;
    logic        rises;
    logic        falls;

    always_comb begin
        if (write_valid && follows_write) begin
            current = write_data;
        end else if (last_valid && follows_last) begin
            current = last_data;
        end else begin
            current = regfile_data;
        end

        increment_value = 8'd0;
        decrement_value = 8'd0;
        for (int lane = 0; lane < 8; lane++) begin
            if (increment_lane == 3'(lane)) begin
                increment_value = current[8*lane +: 8];
            end
            if (decrement_lane == 3'(lane)) begin
                decrement_value = current[8*lane +: 8];
            end
        end
        same_lane = read_increment && read_decrement && increment_lane == decrement_lane;
        decrement_applies = read_decrement && !same_lane && decrement_value != 8'd0;

        // An increment and a decrement of one count cancel, so that lane is
        // left as it is.
        // Lanes by constant index, since a variable part-select on the left
        // is read differently by some tools.
        updated = current;
        lanes = '0;
        for (int lane = 0; lane < 8; lane++) begin
            if (read_increment && !same_lane && increment_lane == 3'(lane)) begin
                updated[8*lane +: 8] = increment_value + 8'd1;
                lanes[lane] = 1'b1;
            end
            if (decrement_applies && decrement_lane == 3'(lane)) begin
                updated[8*lane +: 8] = decrement_value - 8'd1;
                lanes[lane] = 1'b1;
            end
        end

        rises = read_increment && !same_lane && increment_value == HIGH_MARK - 8'd1;
        falls = decrement_applies && decrement_value == HIGH_MARK;
    end

    assign decrement_seen = read_decrement;
    assign decrement_seen_buffer = {read_word_held, decrement_lane};

    // Stage 3: write, and the word held for one more read
    logic [9:0] high_counts;
    logic [9:0] high_counts_next;

    assign high_counts_next = high_counts + {9'd0, rises} - {9'd0, falls};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            last_valid <= 1'b0;
            check_done <= 1'b0;
            decrement_zero <= 1'b0;
            high_counts <= '0;
            count_high <= 1'b0;
        end else begin
            write_valid <= read_increment || read_decrement && !same_lane;
            last_valid <= write_valid;
            check_done <= read_check;
            decrement_zero <= read_decrement && !same_lane && decrement_value == 8'd0;
            high_counts <= high_counts_next;
            count_high <= high_counts_next != 10'd0;
        end
    end

    always_comb begin
        check_value = 8'd0;
        for (int lane = 0; lane < 8; lane++) begin
            if (check_lane == 3'(lane)) begin
                check_value = current[8*lane +: 8];
            end
        end
    end

    always_ff @(posedge clk) begin
        write_word <= read_word_held;
        write_data <= updated;
        write_lanes <= lanes;
        last_data <= write_data;
        check_zero <= check_value == 8'd0;
    end

    logic [63:0] write_mask;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            write_mask[8*lane +: 8] = {8{write_lanes[lane]}};
        end
    end

    rru_rf_count u_regfile (
        .clk     (clk),
        .rd_en   (read_valid),
        .rd_addr (read_word),
        .rd_data (regfile_data),
        .wr_en   (clearing || write_valid),
        .wr_addr (clearing ? clear_word : write_word),
        .wr_data (clearing ? 64'd0 : write_data),
        .wr_mask (clearing ? '1 : write_mask)
    );

endmodule
