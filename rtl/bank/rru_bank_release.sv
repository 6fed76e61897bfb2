// Release check. The token waits here until the descriptor of its buffer is no
// longer retained and the count is zero. The count is read at least two edges
// after the descriptor read, so every increment from a lookup that still saw
// the buffer retained has reached the count pipeline by then. A state update
// of the buffer during the check starts it again.
module rru_bank_release (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       token_valid,
    input  logic [8:0] token_buffer,
    output logic       pass_valid,
    output logic [8:0] pass_buffer,

    output logic       descriptor_request,
    input  logic       descriptor_grant,
    input  logic       descriptor_done,
    input  logic [1:0] descriptor_state,

    output logic       count_request,
    input  logic       count_grant,
    input  logic       count_done,
    input  logic       count_zero,

    input  logic       arrival_valid,
    input  logic [8:0] arrival_buffer,
    input  logic       decrement_seen,
    input  logic [8:0] decrement_seen_buffer
);

    typedef enum logic [2:0] {
        CHECK_IDLE,
        CHECK_DESCRIPTOR,
        CHECK_DESCRIPTOR_READ,
        CHECK_MARK_WAIT,
        CHECK_COUNT,
        CHECK_COUNT_READ,
        CHECK_DECREMENT_WAIT
    } check_state_t;

    localparam logic [1:0] STATE_RETAINED = 2'd1;

    check_state_t state;
    logic [8:0]   buffer;
    logic         restart;
    logic         drained;

    assign restart = arrival_valid && arrival_buffer == buffer;
    assign drained = decrement_seen && decrement_seen_buffer == buffer;
    assign descriptor_request = state == CHECK_DESCRIPTOR;
    assign count_request = state == CHECK_COUNT;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= CHECK_IDLE;
            pass_valid <= 1'b0;
        end else begin
            pass_valid <= 1'b0;
            if (state == CHECK_IDLE) begin
                if (token_valid) begin
                    state <= CHECK_DESCRIPTOR;
                end
            end else if (restart) begin
                state <= CHECK_DESCRIPTOR;
            end else begin
                case (state)
                    CHECK_DESCRIPTOR: begin
                        if (descriptor_grant) begin
                            state <= CHECK_DESCRIPTOR_READ;
                        end
                    end
                    CHECK_DESCRIPTOR_READ: begin
                        if (descriptor_done) begin
                            state <= descriptor_state == STATE_RETAINED ? CHECK_MARK_WAIT : CHECK_COUNT;
                        end
                    end
                    CHECK_COUNT: begin
                        if (count_grant) begin
                            state <= CHECK_COUNT_READ;
                        end
                    end
                    CHECK_COUNT_READ: begin
                        if (count_done && count_zero) begin
                            state <= CHECK_IDLE;
                            pass_valid <= 1'b1;
                        end else if (count_done) begin
                            state <= drained ? CHECK_COUNT : CHECK_DECREMENT_WAIT;
                        end
                    end
                    CHECK_DECREMENT_WAIT: begin
                        if (drained) begin
                            state <= CHECK_COUNT;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == CHECK_IDLE && token_valid) begin
            buffer <= token_buffer;
        end
    end

    assign pass_buffer = buffer;

endmodule
