`timescale 1ns / 1ps

// Scan shift test: every chain shifts a pseudo-random pattern at 100 MHz, and the pattern must
// leave scan_out unchanged exactly as many shifts after it entered as the chain has flops.
module scan_shift_tb;

    `include "scan_chains.svh"

    localparam int CHECKED_BITS = 256;
    localparam realtime PERIOD = 10.0;
    localparam realtime RING_OFFSET = 3.0;

    logic              clk = 1'b0;
    logic              ring_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    int                finished = 0;
    int                misses = 0;

    scan_dut dut (
        .clk      (clk),
        .ring_clk (ring_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Clocks
    // ring_clk lags clk by 3 ns. A flop of the other clock inside a chain then moves the
    // pattern by one shift, so the length check also catches a chain that mixes clocks.
    always #(PERIOD / 2) clk = ~clk;

    initial begin
        #RING_OFFSET;
        forever #(PERIOD / 2) ring_clk = ~ring_clk;
    end

    // Chains
    // scan_in changes and scan_out is sampled at the falling edge of the chain's clock. After
    // rising edge s, the last flop of a chain of length L holds the bit driven before edge s-L+1.
    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        localparam int LENGTH = CHAIN_LENGTH[chain];
        localparam int SHIFTS = LENGTH + CHECKED_BITS;

        logic pattern [SHIFTS];
        logic seen [SHIFTS];

        task automatic next_edge();
            if (CHAIN_ON_RING[chain]) begin
                @(negedge ring_clk);
            end else begin
                @(negedge clk);
            end
        endtask

        // Shift delay that the last CHECKED_BITS outputs fit, else -1
        function automatic int delay_found(bit inverted);
            for (int delay = 0; delay < SHIFTS; delay++) begin
                int agreeing = 0;
                for (int shift = LENGTH; shift < SHIFTS; shift++) begin
                    if (shift >= delay && seen[shift] === (pattern[shift - delay] ^ inverted)) begin
                        agreeing++;
                    end
                end
                if (agreeing == CHECKED_BITS) begin
                    return delay;
                end
            end
            return -1;
        endfunction

        initial begin
            automatic logic [31:0] lfsr = 32'hACE1_0001 + 32'(chain) * 32'h9E37_79B9;
            automatic int intact = 0;
            automatic int unknown = 0;

            for (int shift = 0; shift < SHIFTS; shift++) begin
                pattern[shift] = lfsr[0];
                lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
            end

            scan_in[chain] = pattern[0];
            for (int shift = 0; shift < SHIFTS; shift++) begin
                next_edge();
                seen[shift] = scan_out[chain];
                if (shift + 1 < SHIFTS) begin
                    scan_in[chain] = pattern[shift + 1];
                end
            end

            // seen[s] is the output after edge s+1, which must be the bit driven before edge s+1-L.
            for (int shift = LENGTH; shift < SHIFTS; shift++) begin
                if (seen[shift] === pattern[shift + 1 - LENGTH]) begin
                    intact++;
                end
                if ($isunknown(seen[shift])) begin
                    unknown++;
                end
            end

            if (intact == CHECKED_BITS) begin
                $display("ok    chain %0d on %s: %0d flops, %0d of %0d bits intact after %0d shifts",
                         chain, CHAIN_ON_RING[chain] ? "ring_clk" : "clk", LENGTH, intact, CHECKED_BITS, LENGTH);
            end else begin
                automatic int straight = delay_found(1'b0);
                automatic int inverted = delay_found(1'b1);
                automatic string found;
                if (straight >= 0) begin
                    found = $sformatf("the pattern comes out after %0d shifts", straight + 1);
                end else if (inverted >= 0) begin
                    found = $sformatf("the pattern comes out inverted after %0d shifts", inverted + 1);
                end else if (unknown > 0) begin
                    found = $sformatf("%0d bits unknown", unknown);
                end else begin
                    found = "the pattern never comes out";
                end
                $display("MISS  chain %0d on %s: %0d flops, %0d of %0d bits intact after %0d shifts, %s",
                         chain, CHAIN_ON_RING[chain] ? "ring_clk" : "clk", LENGTH, intact, CHECKED_BITS, LENGTH, found);
                misses++;
            end
            finished++;
        end
    end

    initial begin
        wait (finished == CHAINS);
        if (misses > 0) begin
            $fatal(1, "Scan shift: %0d of %0d chains failed", misses, CHAINS);
        end
        $display("Scan shift: all %0d chains intact", CHAINS);
        $finish;
    end

endmodule
