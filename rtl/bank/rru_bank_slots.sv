// Slot requests. Each slot_req cycle makes the top drop one lookup, and the
// gap reaches this bank's input register BUBBLE_EDGES edges after the pulse
// leaves the bank, so the bucket SRAMs, the descriptor read and the count read
// are free one, three and five edges after that.
module rru_bank_slots #(
    parameter int BUBBLE_EDGES = 6
) (
    input  logic clk,
    input  logic rst_n,

    input  logic update_waiting,
    input  logic update_progress,
    input  logic decrement_waiting,
    input  logic decrement_progress,
    input  logic check_waiting,
    input  logic check_progress,
    input  logic crowded,

    output logic slot_req
);

    localparam int AGE_LIMIT = 8;
    // Long enough for the last gap of a pair to pass the count read.
    localparam int HOLD_CYCLES = BUBBLE_EDGES + 8;

    logic [3:0] update_age;
    logic [3:0] decrement_age;
    logic [3:0] check_age;
    logic [4:0] hold;
    logic [1:0] phase;
    logic [1:0] pair_delay;
    logic       was_crowded;
    logic       update_due;
    logic       other_due;
    logic       fire;
    logic       crowded_pulse;

    assign update_due = update_age == 4'(AGE_LIMIT);
    assign other_due = decrement_age == 4'(AGE_LIMIT) || check_age == 4'(AGE_LIMIT);
    assign fire = !crowded && hold == 5'd0 && (update_due || other_due);

    // While the queue is crowded, two gaps in every three cycles, spaced for
    // the bucket read and the write two edges later.
    assign crowded_pulse = crowded && phase != 2'd1;

    function automatic logic [3:0] next_age(logic [3:0] age, logic waiting, logic progress, logic reset_age);
        if (!waiting || progress || reset_age) begin
            return 4'd0;
        end else if (age == 4'(AGE_LIMIT)) begin
            return age;
        end else begin
            return age + 4'd1;
        end
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_age <= '0;
            decrement_age <= '0;
            check_age <= '0;
            hold <= '0;
            phase <= '0;
            pair_delay <= '0;
            was_crowded <= 1'b0;
            slot_req <= 1'b0;
        end else begin
            update_age <= next_age(update_age, update_waiting, update_progress, fire || crowded);
            decrement_age <= next_age(decrement_age, decrement_waiting, decrement_progress, fire);
            check_age <= next_age(check_age, check_waiting, check_progress, fire);

            if (fire || was_crowded && !crowded) begin
                hold <= 5'(HOLD_CYCLES);
            end else if (hold != 5'd0) begin
                hold <= hold - 5'd1;
            end

            phase <= crowded && phase != 2'd2 ? phase + 2'd1 : 2'd0;
            pair_delay <= {pair_delay[0], fire && update_due};
            was_crowded <= crowded;
            slot_req <= fire || pair_delay[1] || crowded_pulse;
        end
    end

endmodule
