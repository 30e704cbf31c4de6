// ============================================================================
// scan_shift_tb.sv : scan shift check of every chain at once
// ============================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

    import scan_dut_pkg::CHAINS;

    // ========================================================================
    // Constants
    // ========================================================================
    localparam real PERIOD_NS     = 0.943;

    // Pattern segments, in shift cycles
    localparam int  ALTERNATING   = 16;
    localparam int  WALKING       = 32;
    localparam int  RANDOM_MARGIN = 64;

    // ========================================================================
    // Design
    // ========================================================================
    logic              shift_clock = 1'b0;
    logic              scan_en     = 1'b0;
    logic              test_mode   = 1'b0;
    logic [CHAINS-1:0] scan_in     = '0;
    logic [CHAINS-1:0] scan_out;

    scan_dut dut (
        .shift_clock (shift_clock),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    always #(PERIOD_NS / 2.0) shift_clock = ~shift_clock;

    // ========================================================================
    // Chain description
    // ========================================================================
    int length   [CHAINS];
    bit inverted [CHAINS];
    int max_length;

    task automatic read_description();
        string path;
        int    file;
        int    count;
        int    chain;
        int    chain_length;
        int    chain_inverted;
        string rest;

        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "SCAN FAIL no chain description given (+chains=FILE)");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "SCAN FAIL chain description %s cannot be read", path);
        max_length = 0;
        for (int index = 0; index < CHAINS; index++) begin
            count = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted);
            if (count != 3 || chain != index || chain_length < 1 || !(chain_inverted inside {0, 1}))
                $fatal(1, "SCAN FAIL %s: line %0d is not '%0d LENGTH 0|1'", path, index + 1, index);
            length[index]   = chain_length;
            inverted[index] = chain_inverted[0];
            if (chain_length > max_length)
                max_length = chain_length;
        end
        count = $fscanf(file, "%s", rest);
        if (count == 1)
            $fatal(1, "SCAN FAIL %s describes more than the netlist's %0d chains", path, CHAINS);
        $fclose(file);
    endtask

    // ========================================================================
    // Pattern
    // ========================================================================
    // Each chain gets alternating bits, a walking one and a walking zero at
    // a place set by its index, and a PRBS15 stream seeded by its index, so
    // that a wrong delay or a crossed chain cannot pass for the right one.
    bit pattern [CHAINS][];
    int cycles;

    task automatic make_pattern();
        int          random_bits;
        logic [14:0] state;
        int          walk;

        random_bits = max_length + RANDOM_MARGIN;
        cycles      = max_length + ALTERNATING + 2 * WALKING + random_bits;
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = new[cycles];
            state = 15'(chain * 1103 + 1);
            if (state == '0)
                state = 15'h1;
            walk = chain % WALKING;
            for (int cycle = 0; cycle < cycles; cycle++) begin
                if (cycle < ALTERNATING)
                    pattern[chain][cycle] = ~cycle[0];
                else if (cycle < ALTERNATING + WALKING)
                    pattern[chain][cycle] = (cycle - ALTERNATING == walk);
                else if (cycle < ALTERNATING + 2 * WALKING)
                    pattern[chain][cycle] = (cycle - ALTERNATING - WALKING != walk);
                else begin
                    pattern[chain][cycle] = state[14] ^ state[13];
                    state = {state[13:0], state[14] ^ state[13]};
                end
            end
        end
    endtask

    // ========================================================================
    // Shift
    // ========================================================================
    // scan_out is sampled at each falling edge, before scan_in takes the next
    // bit, so the sample of cycle k holds the bit driven at k - length.
    logic observed [CHAINS][];

    task automatic shift();
        for (int chain = 0; chain < CHAINS; chain++)
            observed[chain] = new[cycles];
        @(negedge shift_clock);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = scan_out[chain];
                scan_in[chain]         = pattern[chain][cycle];
            end
            @(negedge shift_clock);
        end
    endtask

    // ========================================================================
    // Checks
    // ========================================================================
    function automatic bit follows(int chain, int source, int delay, bit invert);
        for (int cycle = delay; cycle < cycles; cycle++)
            if (observed[chain][cycle] !== (pattern[source][cycle - delay] ^ invert))
                return 1'b0;
        return 1'b1;
    endfunction

    // What a failing chain does instead, for the log. A chain crossed with
    // another shows that chain's bits, so every source is tried.
    function automatic string behaviour(int chain);
        int ones    = 0;
        int zeros   = 0;
        int unknown = 0;
        int source;

        for (int offset = 0; offset < CHAINS; offset++) begin
            source = (chain + offset) % CHAINS;
            for (int delay = 1; delay <= cycles - ALTERNATING - 2 * WALKING; delay++)
                for (int invert = 0; invert < 2; invert++)
                    if (follows(chain, source, delay, invert[0]))
                        return $sformatf("shifts %s in %0d cycles, %s",
                                         source == chain ? "its input" : $sformatf("scan_in[%0d]", source),
                                         delay, invert ? "inverted" : "true");
        end
        for (int cycle = max_length; cycle < cycles; cycle++) begin
            if (observed[chain][cycle] === 1'b1)
                ones++;
            else if (observed[chain][cycle] === 1'b0)
                zeros++;
            else
                unknown++;
        end
        if (unknown > 0)
            return $sformatf("unknown in %0d late cycles", unknown);
        if (ones == 0 || zeros == 0)
            return $sformatf("stuck at %0d", ones > 0);
        return "follows no chain's pattern";
    endfunction

    int failures;

    initial begin
        read_description();
        make_pattern();

        scan_en   = 1'b1;
        test_mode = 1'b1;
        repeat (2) @(posedge shift_clock);
        shift();

        failures = 0;
        $display("chain  length  output    result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (follows(chain, chain, length[chain], inverted[chain])) begin
                $display("%5d  %6d  %s  pass", chain, length[chain], inverted[chain] ? "inverted" : "true    ");
            end else begin
                failures++;
                $error("SCAN FAIL chain %0d, expected %0d cycles %s, %s", chain, length[chain],
                       inverted[chain] ? "inverted" : "true", behaviour(chain));
            end
        end
        if (failures == 0)
            $display("SCAN PASS %0d chains shifted %0d cycles, %0d to %0d flops", CHAINS, cycles,
                     length.min()[0], max_length);
        else
            $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
