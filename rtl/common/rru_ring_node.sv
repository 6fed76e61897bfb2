// One node of the configuration ring. Every byte leaves on the next ring_clk
// edge. The node follows the header, address and data bytes of each command,
// passes every header with its hop count decreased by one, and serves the
// command that arrives with hop count 0: it sets the served bit, replaces the
// data byte of a read with the register's value, or pulses the write strobe of
// the addressed register. The registers themselves belong to the node's owner.
module rru_ring_node #(
    parameter int NUM_REGS = 4
) (
    input  logic                  ring_clk,
    input  logic                  ring_rst_n,
    input  logic [7:0]            ring_in,
    output logic [7:0]            ring_out,
    input  logic [NUM_REGS*8-1:0] read_values,
    output logic [NUM_REGS-1:0]   write_strobe,
    output logic [7:0]            write_data
);

    typedef enum logic [1:0] {
        PHASE_IDLE,
        PHASE_ADDRESS,
        PHASE_DATA
    } phase_t;

    phase_t     phase;
    logic       serving;
    logic       writing;
    logic [7:0] address;
    logic       header;
    logic       here;
    logic [7:0] read_byte;
    logic [NUM_REGS-1:0] address_hit;

    assign header = phase == PHASE_IDLE && ring_in[7];
    assign here = ring_in[3:0] == 4'd0;

    // Register decode
    always_comb begin
        read_byte = 8'h00;
        for (int index = 0; index < NUM_REGS; index++) begin
            address_hit[index] = address == 8'(index);
            if (address_hit[index]) begin
                read_byte = read_values[8*index +: 8];
            end
        end
    end

    // Command framing
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            phase <= PHASE_IDLE;
            serving <= 1'b0;
            writing <= 1'b0;
            address <= 8'h00;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (ring_in[7]) begin
                        phase <= PHASE_ADDRESS;
                        serving <= here;
                        writing <= ring_in[6];
                    end
                end
                PHASE_ADDRESS: begin
                    phase <= PHASE_DATA;
                    address <= ring_in;
                end
                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    // Outgoing byte
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out <= 8'h00;
        end else if (header) begin
            ring_out <= {ring_in[7:6], ring_in[5] | here, ring_in[4], ring_in[3:0] - 4'd1};
        end else if (phase == PHASE_DATA && serving && !writing) begin
            ring_out <= read_byte;
        end else begin
            ring_out <= ring_in;
        end
    end

    // Register writes
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            write_strobe <= '0;
            write_data <= 8'h00;
        end else begin
            write_strobe <= (phase == PHASE_DATA && serving && writing) ? address_hit : '0;
            write_data <= ring_in;
        end
    end

endmodule
