`timescale 1ns / 1ps

// Four-state reset check of the top: after both resets have acted, no control output may be
// unknown at any rising edge of its clock, through the clear and a short mixed workload.
module xprop_tb;

    localparam realtime CORE_PERIOD = 1.176;
    localparam realtime RING_PERIOD = 10.0;
    localparam realtime RING_OFFSET = 0.37;
    localparam realtime RESET_ASSERT = 0.2;
    localparam int RESET_RING_CYCLES = 8;
    localparam int SETTLE_EDGES = 4;
    localparam int READY_LIMIT = 5000;
    localparam int LOOKUPS = 200;
    localparam int WORKLOAD_LIMIT = 3000;
    localparam int DRAIN_CYCLES = 300;
    localparam int SHOWN_MISSES = 10;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b1;
    logic        lkup_req_valid = 1'b0;
    logic        lkup_req_ready;
    logic [31:0] lkup_req_lpn = '0;
    logic [9:0]  lkup_req_tag = '0;
    logic        lkup_rsp_valid;
    logic [55:0] lkup_rsp_data;
    logic        upd_valid = 1'b0;
    logic        upd_ready;
    logic [79:0] upd_data = '0;
    logic        rdc_valid = 1'b0;
    logic        rdc_ready;
    logic [2:0]  rdc_bank = '0;
    logic [8:0]  rdc_buf = '0;
    logic        rls_req_valid = 1'b0;
    logic        rls_req_ready;
    logic [8:0]  rls_req_buf = '0;
    logic        rls_gnt_valid;
    logic [8:0]  rls_gnt_buf;
    logic [7:0]  ring_in = '0;
    logic [7:0]  ring_out;
    logic        scan_en = 1'b0;
    logic [17:0] scan_in = '0;
    logic [17:0] scan_out;

    rru_top dut (.*);

    // Clocks
    // The 0.37 ns offset keeps every ring_clk edge off the core clock's 588 ps grid.
    always #(CORE_PERIOD / 2) clk = ~clk;

    initial begin
        #RING_OFFSET;
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // Checks
    // Outputs are sampled at the rising edge of their clock, as a receiver would, from the
    // SETTLE_EDGES-th edge after both resets are asserted to the end of the run. The RTL has its
    // core outputs known from the second edge and ring_out from the third, since the ring's output
    // register takes a registered reset, so four edges leave one to spare.
    localparam int CONTROLS = 7;
    localparam int RING_CONTROL = 6;
    localparam string CONTROL_NAME [CONTROLS] = '{
        "lkup_req_ready", "lkup_rsp_valid", "upd_ready", "rdc_ready", "rls_req_ready", "rls_gnt_valid", "ring_out"
    };

    bit checking_core = 1'b0;
    bit checking_ring = 1'b0;
    int core_edges = 0;
    int ring_edges = 0;
    int unknown_edges [CONTROLS] = '{default: 0};
    realtime first_unknown [CONTROLS];
    int shown = 0;

    function automatic void sample(int control, logic [7:0] value);
        if ($isunknown(value)) begin
            if (unknown_edges[control] == 0) begin
                first_unknown[control] = $realtime;
            end
            unknown_edges[control]++;
            if (shown < SHOWN_MISSES) begin
                $display("unknown %s = %s at %.3f ns", CONTROL_NAME[control],
                         control == RING_CONTROL ? $sformatf("%b", value) : $sformatf("%b", value[0]), $realtime);
                shown++;
            end
        end
    endfunction

    always @(posedge clk) begin
        if (checking_core) begin
            core_edges++;
            sample(0, 8'(lkup_req_ready));
            sample(1, 8'(lkup_rsp_valid));
            sample(2, 8'(upd_ready));
            sample(3, 8'(rdc_ready));
            sample(4, 8'(rls_req_ready));
            sample(5, 8'(rls_gnt_valid));
        end
    end

    always @(posedge ring_clk) begin
        if (checking_ring) begin
            ring_edges++;
            sample(RING_CONTROL, ring_out);
        end
    end

    // Both resets fall together, ahead of the first edge of either clock.
    initial begin
        #RESET_ASSERT;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
    end

    initial begin
        #RESET_ASSERT;
        repeat (SETTLE_EDGES) @(posedge clk);
        checking_core = 1'b1;
    end

    initial begin
        #RESET_ASSERT;
        repeat (SETTLE_EDGES) @(posedge ring_clk);
        checking_ring = 1'b1;
    end

    // Transfers seen
    int lookups_accepted = 0;
    int updates_accepted = 0;
    int completes_accepted = 0;
    int releases_accepted = 0;
    int results = 0;
    int grants = 0;

    always @(posedge clk) begin
        lookups_accepted += int'(lkup_req_valid === 1'b1 && lkup_req_ready === 1'b1);
        updates_accepted += int'(upd_valid === 1'b1 && upd_ready === 1'b1);
        completes_accepted += int'(rdc_valid === 1'b1 && rdc_ready === 1'b1);
        releases_accepted += int'(rls_req_valid === 1'b1 && rls_req_ready === 1'b1);
        results += int'(lkup_rsp_valid === 1'b1);
        grants += int'(rls_gnt_valid === 1'b1);
    end

    // Requests
    // Each request is offered at a falling edge and held until a rising edge sees ready.
    task automatic update(bit [1:0] operation, bit [31:0] lpn, bit [8:0] buffer, bit [1:0] page, bit [1:0] state);
        @(negedge clk);
        upd_valid = 1'b1;
        upd_data = {operation, 3'b000, 30'h0ABC_0000 | 30'(buffer), state, page, buffer, lpn};
        do @(posedge clk); while (upd_ready !== 1'b1);
        @(negedge clk);
        upd_valid = 1'b0;
    endtask

    task automatic read_complete(bit [2:0] bank, bit [8:0] buffer);
        @(negedge clk);
        rdc_valid = 1'b1;
        rdc_bank = bank;
        rdc_buf = buffer;
        do @(posedge clk); while (rdc_ready !== 1'b1);
        @(negedge clk);
        rdc_valid = 1'b0;
    endtask

    task automatic release_buffer(bit [8:0] buffer);
        @(negedge clk);
        rls_req_valid = 1'b1;
        rls_req_buf = buffer;
        do @(posedge clk); while (rls_req_ready !== 1'b1);
        @(negedge clk);
        rls_req_valid = 1'b0;
    endtask

    task automatic ring_command(bit write, bit [3:0] hop, bit [7:0] address, bit [7:0] data);
        @(negedge ring_clk);
        ring_in = {1'b1, write, 2'b00, hop};
        @(negedge ring_clk);
        ring_in = address;
        @(negedge ring_clk);
        ring_in = data;
        @(negedge ring_clk);
        ring_in = 8'h00;
        repeat (2) @(negedge ring_clk);
    endtask

    // Sequence
    localparam bit [1:0] INSERT = 2'd0;
    localparam bit [1:0] DELETE = 2'd1;
    localparam bit [1:0] WORDLINE = 2'd2;
    localparam bit [1:0] RESERVED = 2'd3;
    localparam bit [1:0] RETAINED = 2'd1;
    localparam bit [1:0] SLC_COPY = 2'd2;
    localparam bit [1:0] DONE = 2'd3;

    int misses = 0;

    initial begin
        automatic int waited = 0;

        repeat (RESET_RING_CYCLES) @(posedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;

        while (lkup_req_ready !== 1'b1 && waited < READY_LIMIT) begin
            @(posedge clk);
            waited++;
        end
        if (lkup_req_ready !== 1'b1) begin
            $display("MISS  lkup_req_ready not high within %0d cycles of the reset release", READY_LIMIT);
            misses++;
        end

        // A request that never sees ready would stall the run, so the workload has a time limit.
        fork
            begin
                fork
                    begin
                        ring_command(1'b1, 4'd0, 8'd0, 8'h5A);
                        ring_command(1'b0, 4'd0, 8'd0, 8'h00);
                        ring_command(1'b0, 4'd0, 8'd4, 8'h00);
                        ring_command(1'b0, 4'd1, 8'd0, 8'h00);
                        ring_command(1'b0, 4'd8, 8'd2, 8'h00);
                    end
                    begin
                        update(WORDLINE, 32'd0, 9'd17, 2'd0, RETAINED);
                        update(WORDLINE, 32'd0, 9'd18, 2'd0, SLC_COPY);
                        for (int entry = 0; entry < 16; entry++) begin
                            update(INSERT, 32'h0010_0000 + 32'(entry), entry % 2 ? 9'd17 : 9'd18, 2'(entry), 2'd0);
                        end
                        update(DELETE, 32'h0010_0003, 9'd17, 2'd3, 2'd0);
                        update(WORDLINE, 32'd0, 9'd300, 2'd0, DONE);
                        release_buffer(9'd300);
                        read_complete(3'd5, 9'd17);
                        update(RESERVED, 32'd0, 9'd0, 2'd0, 2'd0);
                    end
                    begin
                        repeat (40) @(negedge clk);
                        for (int lookup = 0; lookup < LOOKUPS; lookup++) begin
                            @(negedge clk);
                            lkup_req_valid = 1'b1;
                            lkup_req_lpn = 32'h0010_0000 + 32'(lookup % 24);
                            lkup_req_tag = 10'(lookup);
                            do @(posedge clk); while (lkup_req_ready !== 1'b1);
                        end
                        @(negedge clk);
                        lkup_req_valid = 1'b0;
                    end
                join
            end
            begin
                repeat (WORKLOAD_LIMIT) @(posedge clk);
                $display("MISS  the workload did not finish within %0d cycles", WORKLOAD_LIMIT);
                misses++;
            end
        join_any
        disable fork;

        repeat (DRAIN_CYCLES) @(posedge clk);

        // Results
        $display("info  clk edges checked: %0d, ring_clk edges checked: %0d", core_edges, ring_edges);
        $display("info  accepted: %0d lookups, %0d updates, %0d read completes, %0d releases; %0d results, %0d grants",
                 lookups_accepted, updates_accepted, completes_accepted, releases_accepted, results, grants);
        for (int control = 0; control < CONTROLS; control++) begin
            if (unknown_edges[control] == 0) begin
                $display("ok    %s: known at every edge", CONTROL_NAME[control]);
            end else begin
                $display("MISS  %s: unknown at %0d edges, first at %.3f ns",
                         CONTROL_NAME[control], unknown_edges[control], first_unknown[control]);
                misses++;
            end
        end
        if (lookups_accepted == 0 || updates_accepted == 0 || results == 0) begin
            $display("MISS  the workload did not run: no lookup, update or result");
            misses++;
        end

        if (misses > 0) begin
            $fatal(1, "Four-state check: %0d misses", misses);
        end
        $display("Four-state check: every control output known after reset");
        $finish;
    end

endmodule
