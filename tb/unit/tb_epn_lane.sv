// ============================================================================
// tb_epn_lane.sv : rANS lane pipeline testbench
// ============================================================================
`timescale 1ns / 1ps

module tb_epn_lane;

    localparam PIN_LATENCY  = 6;
    localparam QUEUE_DEPTH  = 32;
    localparam PHASE_CYCLES = 4000;

    reg         clk;
    reg         rst_n;

    reg         rans_slot_valid;
    wire        rans_slot_ready;
    reg  [15:0] rans_slot;
    wire        rans_res_valid;
    reg         rans_res_ready;
    wire [37:0] rans_res;

    wire        slot_valid;
    wire [15:0] slot_data;
    reg         slot_credit;
    reg         res_valid;
    reg  [37:0] res_data;

    epn_lane dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .rans_slot_valid (rans_slot_valid),
        .rans_slot_ready (rans_slot_ready),
        .rans_slot       (rans_slot),
        .rans_res_valid  (rans_res_valid),
        .rans_res_ready  (rans_res_ready),
        .rans_res        (rans_res),
        .slot_valid      (slot_valid),
        .slot_data       (slot_data),
        .slot_credit     (slot_credit),
        .res_valid       (res_valid),
        .res_data        (res_data)
    );

    initial begin
        clk = 1'b0;
        forever #0.4715 clk = ~clk;
    end

    integer errors;
    integer cycle;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors < 20) begin
                $display("FAIL cycle %0d: %s", cycle, message);
            end
        end
    endtask

    function automatic [37:0] lookup(input [15:0] slot);
        lookup = {slot[5:0] ^ slot[15:10], slot, slot ^ 16'h5A3C};
    endfunction

    // ------------------------------------------------------------------------
    // Partition model: credits, slot register, result two cycles later
    // ------------------------------------------------------------------------
    integer credit_percent;
    integer credits_given;
    integer slots_taken;
    reg         slot_q;
    reg  [15:0] slot_data_q;
    reg         stage_valid;
    reg  [15:0] stage_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_credit   <= 1'b0;
            slot_q        <= 1'b0;
            stage_valid   <= 1'b0;
            res_valid     <= 1'b0;
            credits_given  = 0;
            slots_taken    = 0;
        end else begin
            slot_q      <= slot_valid;
            slot_data_q <= slot_data;
            stage_valid <= slot_q;
            stage_data  <= slot_data_q;
            res_valid   <= stage_valid;
            res_data    <= stage_valid ? lookup(stage_data) : 38'($urandom);
            if (slot_valid) begin
                slots_taken = slots_taken + 1;
                if (slots_taken > credits_given) begin
                    fail("slot without a credit");
                end
            end
            if (credits_given - slots_taken < QUEUE_DEPTH && $urandom_range(99, 0) < credit_percent) begin
                slot_credit  <= 1'b1;
                credits_given = credits_given + 1;
            end else begin
                slot_credit <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decoder model
    // ------------------------------------------------------------------------
    integer valid_percent;
    integer ready_percent;
    integer ready_hold;
    bit     ready_always;
    bit     latency_strict;
    integer next_slot;
    integer accept_cycle [int];
    integer expected;
    integer accepted;
    integer taken;
    integer max_latency;
    integer min_latency;
    integer ready_latency_bad;
    integer phase_accepts;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst_n) begin
            if (rans_slot_valid && rans_slot_ready) begin
                accept_cycle[rans_slot] = cycle;
                accepted      = accepted + 1;
                phase_accepts = phase_accepts + 1;
                next_slot     = next_slot + 1;
            end
            if (rans_res_valid && rans_res_ready) begin
                if (rans_res !== lookup(16'(expected))) begin
                    fail($sformatf("result 0x%010x, expected slot %0d", rans_res, expected & 16'hFFFF));
                end else begin
                    if (cycle - accept_cycle[expected & 16'hFFFF] < min_latency) begin
                        min_latency = cycle - accept_cycle[expected & 16'hFFFF];
                    end
                    if (cycle - accept_cycle[expected & 16'hFFFF] > max_latency) begin
                        max_latency = cycle - accept_cycle[expected & 16'hFFFF];
                    end
                    if (latency_strict && cycle - accept_cycle[expected & 16'hFFFF] != PIN_LATENCY) begin
                        ready_latency_bad = ready_latency_bad + 1;
                    end
                end
                expected = expected + 1;
                taken    = taken + 1;
            end

            // Valid holds with its slot until the transfer
            if (!rans_slot_valid || rans_slot_ready) begin
                rans_slot_valid <= $urandom_range(99, 0) < valid_percent;
                rans_slot       <= 16'(next_slot);
            end

            if (ready_always) begin
                rans_res_ready <= 1'b1;
            end else if (ready_hold > 0) begin
                ready_hold = ready_hold - 1;
            end else begin
                rans_res_ready <= $urandom_range(99, 0) < ready_percent;
                if ($urandom_range(99, 0) < 3) begin
                    rans_res_ready <= 1'b0;
                    ready_hold      = $urandom_range(30, 5);
                end
            end
        end
    end

    task automatic run_phase(input string label, input int valid_p, input int ready_p,
                             input bit always_ready, input int credit_p);
        valid_percent  = valid_p;
        ready_percent  = ready_p;
        ready_always   = always_ready;
        credit_percent = credit_p;
        phase_accepts  = 0;
        repeat (PHASE_CYCLES) @(posedge clk);
        $display("%s: %0d slots accepted in %0d cycles", label, phase_accepts, PHASE_CYCLES);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        errors            = 0;
        cycle             = 0;
        next_slot         = 0;
        expected          = 0;
        accepted          = 0;
        taken             = 0;
        max_latency       = 0;
        min_latency       = 1000;
        ready_latency_bad = 0;
        ready_hold        = 0;
        rans_slot_valid   = 1'b0;
        rans_slot         = 16'd0;
        rans_res_ready    = 1'b0;
        valid_percent     = 0;
        ready_percent     = 0;
        ready_always      = 0;
        latency_strict    = 0;
        credit_percent    = 0;
        rst_n             = 1'b0;
        repeat (4) @(posedge clk);
        #0.1;
        rst_n = 1'b1;

        // Full rate: ready high, credits ahead
        latency_strict = 1;
        run_phase("full rate", 100, 100, 1, 100);
        if (phase_accepts < PHASE_CYCLES - 40) begin
            fail($sformatf("full rate took only %0d slots", phase_accepts));
        end
        run_phase("random valid, ready high", 60, 100, 1, 60);
        latency_strict = 0;

        // Random result ready, also with scarce credits
        run_phase("random ready", 90, 50, 0, 100);
        run_phase("random ready, slow credits", 90, 70, 0, 8);
        run_phase("mostly stalled", 100, 15, 0, 100);
        run_phase("random everything", 50, 50, 0, 50);

        // Drain
        valid_percent = 0;
        ready_always  = 1;
        repeat (200) @(posedge clk);

        if (taken != accepted) begin
            fail($sformatf("%0d slots accepted, %0d results taken", accepted, taken));
        end
        if (min_latency != PIN_LATENCY) begin
            fail($sformatf("shortest latency %0d", min_latency));
        end
        if (ready_latency_bad != 0) begin
            fail($sformatf("%0d results with ready high not at %0d cycles", ready_latency_bad, PIN_LATENCY));
        end

        if (errors == 0) begin
            $display("PASS tb_epn_lane: %0d results in order, latency %0d with ready high, %0d at most",
                     taken, min_latency, max_latency);
        end else begin
            $display("FAIL tb_epn_lane: %0d errors", errors);
            $error("tb_epn_lane failed");
        end
        $finish;
    end

endmodule
