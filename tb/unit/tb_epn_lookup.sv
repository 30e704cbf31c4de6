// ============================================================================
// tb_epn_lookup.sv : lookup side unit testbench
// ============================================================================
`timescale 1ns / 1ps

module tb_epn_lookup;

    localparam MAX_ENTRIES = 16384;
    localparam LAT_SLOTS   = 2;
    localparam DEPTH       = 32;

    reg          clk;
    reg          rst_n;
    reg          reg_start;
    reg          slot_valid;
    reg  [15:0]  slot_data;
    wire         slot_credit;
    wire         res_valid;
    wire [37:0]  res_data;
    wire         lat_valid;
    wire [127:0] lat_data;
    reg          lat_free;
    reg          idx_valid;
    reg  [5:0]   idx_index;
    reg  [12:0]  idx_mean;
    reg  [7:0]   idx_offset;
    reg  [8:0]   idx_addr;
    reg          idx_anchor;
    reg          idx_last;
    wire         idx_pop;
    wire         lw_valid;
    wire [8:0]   lw_addr;
    wire [127:0] lw_data;
    wire         lw_anchor;
    reg          cdf_valid;
    reg          cdf_write;
    reg  [1:0]   cdf_macro;
    reg  [5:0]   cdf_addr;
    reg  [255:0] cdf_wdata;
    wire         cdf_ready;
    wire [255:0] cdf_rdata;

    epn_lookup dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .reg_start   (reg_start),
        .slot_valid  (slot_valid),
        .slot_data   (slot_data),
        .slot_credit (slot_credit),
        .res_valid   (res_valid),
        .res_data    (res_data),
        .lat_valid   (lat_valid),
        .lat_data    (lat_data),
        .lat_free    (lat_free),
        .idx_valid   (idx_valid),
        .idx_index   (idx_index),
        .idx_mean    (idx_mean),
        .idx_offset  (idx_offset),
        .idx_addr    (idx_addr),
        .idx_anchor  (idx_anchor),
        .idx_last    (idx_last),
        .idx_pop     (idx_pop),
        .lw_valid    (lw_valid),
        .lw_addr     (lw_addr),
        .lw_data     (lw_data),
        .lw_anchor   (lw_anchor),
        .cdf_valid   (cdf_valid),
        .cdf_write   (cdf_write),
        .cdf_macro   (cdf_macro),
        .cdf_addr    (cdf_addr),
        .cdf_wdata   (cdf_wdata),
        .cdf_ready   (cdf_ready),
        .cdf_rdata   (cdf_rdata)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Reference CDF rows
    // ------------------------------------------------------------------------
    int cdf [0:63][0:63];

    task automatic make_row(input int row, input int kind);
        int count;
        int candidate;
        int place;
        bit duplicate;
        begin
            cdf[row][0] = 0;
            case (kind)
                1: begin
                    for (int s = 1; s < 64; s++) cdf[row][s] = s;
                end
                2: begin
                    for (int s = 1; s < 64; s++) cdf[row][s] = 65472 + s;
                end
                3: begin
                    for (int s = 1; s < 64; s++) cdf[row][s] = 1024 * s;
                end
                4: begin
                    for (int s = 1; s < 64; s++) cdf[row][s] = cdf[row][s-1] + 1 + $urandom_range(19);
                end
                default: begin
                    // 63 distinct values in 1..65535, kept sorted
                    count = 1;
                    while (count < 64) begin
                        candidate = 1 + $urandom_range(65534);
                        duplicate = 1'b0;
                        for (int s = 1; s < count; s++) begin
                            if (cdf[row][s] == candidate) duplicate = 1'b1;
                        end
                        if (!duplicate) begin
                            place = count;
                            while (place > 1 && cdf[row][place-1] > candidate) begin
                                cdf[row][place] = cdf[row][place-1];
                                place--;
                            end
                            cdf[row][place] = candidate;
                            count++;
                        end
                    end
                end
            endcase
        end
    endtask

    function automatic [255:0] macro_word(input int row, input int macro);
        begin
            macro_word = 256'd0;
            for (int j = 0; j < 16; j++) begin
                macro_word[16*j +: 16] = 16'(cdf[row][16*macro + j]);
            end
        end
    endfunction

    function automatic [37:0] expected_result(input int row, input int slot);
        int symbol;
        int limit;
        begin
            symbol = 0;
            for (int s = 0; s < 64; s++) begin
                if (cdf[row][s] <= slot) symbol = s;
            end
            limit = (symbol == 63) ? 65536 : cdf[row][symbol+1];
            expected_result = {6'(symbol), 16'(cdf[row][symbol]), 16'(limit - cdf[row][symbol])};
        end
    endfunction

    function automatic [7:0] expected_latent(input int symbol, input int offset, input int mean);
        int sum;
        begin
            sum = symbol - offset + mean;
            if (sum > 127) sum = 127;
            if (sum < -128) sum = -128;
            expected_latent = 8'(sum);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Host access to the CDF macros
    // ------------------------------------------------------------------------
    int errors;
    int host_checked;

    task automatic host_access(input bit write, input int macro, input int row, input [255:0] data, output [255:0] rdata);
        int wait_cycles;
        begin
            // Inputs change and outputs are sampled in mid-cycle
            @(negedge clk);
            cdf_valid = 1'b1;
            cdf_write = write;
            cdf_macro = 2'(macro);
            cdf_addr  = 6'(row);
            cdf_wdata = data;
            @(negedge clk);
            cdf_valid = 1'b0;
            cdf_write = $urandom;
            cdf_macro = $urandom;
            cdf_addr  = $urandom;
            wait_cycles = 1;
            while (!cdf_ready) begin
                @(negedge clk);
                wait_cycles++;
                if (wait_cycles > 20) begin
                    $display("FAIL host access macro %0d row %0d: no cdf_ready", macro, row);
                    $fatal(1);
                end
            end
            rdata = cdf_rdata;
        end
    endtask

    task automatic load_row(input int row);
        logic [255:0] unused;
        begin
            for (int k = 0; k < 4; k++) host_access(1'b1, k, row, macro_word(row, k), unused);
        end
    endtask

    task automatic check_row(input int row);
        logic [255:0] word;
        begin
            for (int k = 0; k < 4; k++) begin
                host_access(1'b0, k, row, 256'd0, word);
                host_checked++;
                if (word !== macro_word(row, k)) begin
                    errors++;
                    if (errors <= 20) $display("FAIL host read macro %0d row %0d", k, row);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Compute side and spine models
    // ------------------------------------------------------------------------
    // Phase settings, written by the sequence below
    int  positions_target;
    int  send_percent;
    int  push_gap_percent;
    int  free_percent;
    int  slot_mode;
    bit  burst_mode;
    bit  world_clear;
    bit  expect_no_credit;

    // Entries, slots and history of the current image
    int  entry_index  [0:MAX_ENTRIES-1];
    int  entry_mean   [0:MAX_ENTRIES-1];
    int  entry_offset [0:MAX_ENTRIES-1];
    int  entry_addr   [0:MAX_ENTRIES-1];
    int  entry_anchor [0:MAX_ENTRIES-1];
    int  entry_slot   [0:MAX_ENTRIES-1];
    int  entry_sent   [0:MAX_ENTRIES-1];
    int  entry_result [0:MAX_ENTRIES-1];
    int  entry_done   [0:MAX_ENTRIES-1];

    int  cycle;
    int  pushed;
    int  pops_seen;
    int  credits_seen;
    int  takes_seen;
    int  slots_sent;
    int  results_seen;
    int  words_seen;
    int  frees_sent;
    int  frees_owed;
    int  lane_credits;
    int  push_position;
    int  push_channel;
    bit  push_active;
    int  position_addr;
    int  position_anchor;
    int  position_row;
    int  burst_left;
    bit  burst_on;
    int  enable_hold;
    int  enable_cycles;
    int  slot_cycles;
    int  first_slot_cycle;
    int  last_slot_cycle;
    int  frees_history [0:3];
    bit  [7:0] sent_history;

    // Corner coverage
    int  exact_hits;
    int  zero_slots;
    int  full_slots;
    int  top_symbols;
    int  high_latents;
    int  low_latents;

    function automatic int pick_slot(input int row);
        int s;
        begin
            s = $urandom_range(63);
            case (slot_mode == 0 ? 7 : $urandom_range(7))
                0: pick_slot = cdf[row][s];
                1: pick_slot = (s == 0) ? 0 : cdf[row][s] - 1;
                2: pick_slot = 0;
                3: pick_slot = 65535;
                4: pick_slot = cdf[row][63];
                5: pick_slot = (s == 63) ? 65535 : cdf[row][s+1] - 1;
                6: pick_slot = cdf[row][1] - 1;
                default: pick_slot = $urandom_range(65535);
            endcase
        end
    endfunction

    function automatic int pick_mean();
        int choice;
        begin
            choice = $urandom_range(9);
            if (choice == 0) pick_mean = 2048;
            else if (choice == 1) pick_mean = -2048;
            else if (choice < 5) pick_mean = $urandom_range(4096) - 2048;
            else pick_mean = $urandom_range(300) - 150;
        end
    endfunction

    task automatic fail(input string message);
        begin
            errors++;
            if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, message);
        end
    endtask

    always @(posedge clk) begin
        int  send;
        int  entry;
        int  position;
        int  expected_ce;
        int  pops_before;
        logic [37:0]  result;
        logic [127:0] word;
        int  free_now;

        cycle <= cycle + 1;

        if (!rst_n || world_clear) begin
            pushed            = 0;
            pops_seen         = 0;
            credits_seen      = 0;
            takes_seen        = 0;
            slots_sent        = 0;
            results_seen      = 0;
            words_seen        = 0;
            frees_sent        = 0;
            frees_owed        = 0;
            lane_credits      = 0;
            push_position     = 0;
            push_channel      = 0;
            push_active       = 1'b0;
            burst_left        = 0;
            burst_on          = 1'b1;
            sent_history      = 8'd0;
            frees_history     = '{0, 0, 0, 0};
            enable_hold       = 4;
            idx_valid  <= 1'b0;
            slot_valid <= 1'b0;
            lat_free   <= 1'b0;
        end else begin
            // Outputs of the last cycle, seen on this edge
            if (idx_pop !== sent_history[2]) fail("idx_pop not 3 cycles after the slot was sent");
            if (res_valid !== sent_history[3]) fail("res_valid not 2 cycles after the slot register");
            if (idx_pop) pops_seen++;

            if (slot_credit) begin
                if (expect_no_credit) fail("slot credit after start");
                if (credits_seen >= pushed) fail("slot credit for an entry not pushed");
                if (credits_seen % 16 == 0) takes_seen++;
                credits_seen++;
                lane_credits++;
            end
            if (takes_seen > LAT_SLOTS + frees_history[3]) fail("latent reservation exceeded");

            // Read enable against the credits the lane can still use
            pops_before = slots_sent - sent_history[0] - sent_history[1];
            expected_ce = (credits_seen - pops_before) > sent_history[1];
            if (enable_hold > 0) begin
                enable_hold--;
            end else if (!cdf_valid && dut.u_symbol.macro_enable !== {4{expected_ce[0]}}) begin
                fail($sformatf("CDF read enable %b, expected %0d", dut.u_symbol.macro_enable, expected_ce));
            end
            if (dut.u_symbol.macro_enable != 4'd0) enable_cycles++;

            if (res_valid) begin
                entry  = results_seen;
                result = expected_result(entry_index[entry], entry_slot[entry]);
                if (res_data !== result) begin
                    fail($sformatf("entry %0d row %0d slot %0d: result %h, expected %h",
                                   entry, entry_index[entry], entry_slot[entry], res_data, result));
                end
                if (cycle != entry_sent[entry] + 4) fail("result latency");
                entry_result[entry] = result[37:32];
                entry_done[entry]   = cycle;
                results_seen++;
                if (entry_slot[entry] == result[31:16]) exact_hits++;
                if (entry_slot[entry] == 0) zero_slots++;
                if (entry_slot[entry] == 65535) full_slots++;
                if (result[37:32] == 6'd63) top_symbols++;
            end

            if (lat_valid !== lw_valid) fail("lat_valid and lw_valid differ");
            if (lat_valid) begin
                position = words_seen;
                for (int j = 0; j < 16; j++) begin
                    entry = 16 * position + j;
                    word[8*j +: 8] = expected_latent(entry_result[entry], entry_offset[entry], entry_mean[entry]);
                    if (word[8*j +: 8] == 8'h7F) high_latents++;
                    if (word[8*j +: 8] == 8'h80) low_latents++;
                end
                if (results_seen < 16 * position + 16 || entry_done[16 * position + 15] != cycle - 1) begin
                    fail("latent word not 1 cycle after its last result");
                end
                if (lat_data !== word) fail($sformatf("position %0d: latents %h, expected %h", position, lat_data, word));
                if (lw_data !== lat_data) fail("lw_data differs from lat_data");
                if (lw_addr !== 9'(entry_addr[16*position])) fail("lw_addr");
                if (lw_anchor !== 1'(entry_anchor[16*position])) fail("lw_anchor");
                words_seen++;
                frees_owed++;
            end

            // Spine latent buffer returns credits
            free_now = 0;
            if (frees_owed > 0 && $urandom_range(99) < free_percent) begin
                free_now = 1;
                frees_owed--;
                frees_sent++;
            end
            lat_free <= free_now[0];
            frees_history[3] = frees_history[2];
            frees_history[2] = frees_history[1];
            frees_history[1] = frees_history[0];
            frees_history[0] = frees_sent;

            // Compute pushes a position once 16 places are free
            if (!push_active && push_position < positions_target && pushed - pops_seen <= DEPTH - 16) begin
                push_active     = 1'b1;
                push_channel    = 0;
                position_addr   = $urandom_range(511);
                position_anchor = $urandom_range(1);
                position_row    = $urandom_range(63);
            end
            if (push_active && $urandom_range(99) >= push_gap_percent) begin
                entry = pushed;
                entry_index[entry]  = ($urandom_range(3) == 0) ? position_row : $urandom_range(63);
                entry_mean[entry]   = pick_mean();
                entry_offset[entry] = $urandom_range(255) - 128;
                entry_addr[entry]   = position_addr;
                entry_anchor[entry] = position_anchor;
                idx_valid  <= 1'b1;
                idx_index  <= 6'(entry_index[entry]);
                idx_mean   <= 13'(entry_mean[entry]);
                idx_offset <= 8'(entry_offset[entry]);
                idx_addr   <= 9'(position_addr);
                idx_anchor <= 1'(position_anchor);
                idx_last   <= push_channel == 15;
                pushed++;
                push_channel++;
                if (push_channel == 16) begin
                    push_active = 1'b0;
                    push_position++;
                end
            end else begin
                idx_valid  <= 1'b0;
                idx_index  <= 6'($urandom);
                idx_mean   <= 13'($urandom);
                idx_offset <= 8'($urandom);
            end

            // Lane sends a slot for every credit, on the edge the credit is seen at the earliest
            if (burst_mode) begin
                if (burst_left == 0) begin
                    burst_on   = !burst_on;
                    burst_left = burst_on ? 1 + $urandom_range(39) : 1 + $urandom_range(29);
                end
                burst_left--;
            end
            send = lane_credits > 0 && (burst_mode ? burst_on : $urandom_range(99) < send_percent);
            if (send) begin
                entry = slots_sent;
                entry_slot[entry] = pick_slot(entry_index[entry]);
                entry_sent[entry] = cycle;
                slot_valid <= 1'b1;
                slot_data  <= 16'(entry_slot[entry]);
                slots_sent++;
                lane_credits--;
                slot_cycles++;
                if (first_slot_cycle < 0) first_slot_cycle = cycle;
                last_slot_cycle = cycle;
            end else begin
                slot_valid <= 1'b0;
                slot_data  <= 16'($urandom);
            end
            sent_history = {sent_history[6:0], 1'(send)};
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    int total_results;
    int total_words;

    task automatic run_image(input int positions, input int limit);
        int waited;
        begin
            positions_target = positions;
            waited = 0;
            while (words_seen < positions || frees_owed > 0) begin
                @(posedge clk);
                waited++;
                if (waited > limit) begin
                    $display("FAIL image of %0d positions stopped at %0d words, %0d results, %0d credits, %0d pushed",
                             positions, words_seen, results_seen, credits_seen, pushed);
                    $fatal(1);
                end
            end
            repeat (8) @(posedge clk);
            if (results_seen != 16 * positions || slots_sent != 16 * positions || pops_seen != 16 * positions) begin
                fail($sformatf("counts: %0d results, %0d slots, %0d pops", results_seen, slots_sent, pops_seen));
            end
            total_results = total_results + results_seen;
            total_words   = total_words + words_seen;
        end
    endtask

    task automatic start_image();
        begin
            positions_target = 0;
            @(negedge clk);
            reg_start   = 1'b1;
            world_clear = 1'b1;
            @(negedge clk);
            reg_start   = 1'b0;
            world_clear = 1'b0;
            repeat (4) @(negedge clk);
        end
    endtask

    int phase_cycles;

    initial begin
        errors           = 0;
        host_checked     = 0;
        cycle            = 0;
        rst_n            = 1'b0;
        reg_start        = 1'b0;
        slot_valid       = 1'b0;
        slot_data        = 16'd0;
        lat_free         = 1'b0;
        idx_valid        = 1'b0;
        cdf_valid        = 1'b0;
        cdf_write        = 1'b0;
        cdf_macro        = 2'd0;
        cdf_addr         = 6'd0;
        cdf_wdata        = 256'd0;
        positions_target = 0;
        send_percent     = 100;
        push_gap_percent = 0;
        free_percent     = 100;
        slot_mode        = 0;
        burst_mode       = 1'b0;
        world_clear      = 1'b0;
        expect_no_credit = 1'b0;
        enable_cycles    = 0;
        first_slot_cycle = -1;
        total_results    = 0;
        total_words      = 0;
        exact_hits       = 0;
        zero_slots       = 0;
        full_slots       = 0;
        top_symbols      = 0;
        high_latents     = 0;
        low_latents      = 0;

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        if (slot_credit !== 1'b0 || res_valid !== 1'b0 || lat_valid !== 1'b0 || idx_pop !== 1'b0 || cdf_ready !== 1'b0) begin
            fail("control outputs not low after reset");
        end

        // Rows 1 to 4 hold extremes, the others random values
        for (int row = 0; row < 64; row++) begin
            make_row(row, (row >= 1 && row <= 4) ? row : 0);
            load_row(row);
        end
        for (int row = 0; row < 64; row++) check_row(row);
        $display("INFO host: %0d macro words read back", host_checked);

        // Back-to-back slots, latents freed at once
        start_image();
        slot_cycles      = 0;
        first_slot_cycle = -1;
        run_image(300, 20000);
        $display("INFO back-to-back: %0d slots in %0d cycles", slot_cycles, last_slot_cycle - first_slot_cycle + 1);

        // Gapped slots and index pushes
        start_image();
        send_percent     = 40;
        push_gap_percent = 30;
        free_percent     = 30;
        run_image(300, 60000);

        // Crafted slots, slow latent consumer
        start_image();
        send_percent     = 100;
        push_gap_percent = 0;
        free_percent     = 3;
        slot_mode        = 1;
        run_image(200, 60000);

        // Start clears credits and queue
        start_image();
        free_percent     = 100;
        send_percent     = 0;
        positions_target = 2;
        phase_cycles     = 0;
        while (credits_seen < 32) begin
            @(posedge clk);
            phase_cycles++;
            if (phase_cycles > 200) begin
                $display("FAIL queue fill: %0d pushed, %0d credits", pushed, credits_seen);
                $fatal(1);
            end
        end
        repeat (10) @(posedge clk);
        if (pushed != 32 || credits_seen != 32) fail($sformatf("%0d pushed and %0d credited, expected 32", pushed, credits_seen));
        positions_target = 0;
        start_image();
        expect_no_credit = 1'b1;
        repeat (40) @(posedge clk);
        expect_no_credit = 1'b0;

        // New rows written between images, then bursts
        for (int count = 0; count < 8; count++) begin
            int row;
            row = $urandom_range(63);
            make_row(row, (count == 0) ? 1 : (count == 1) ? 2 : 0);
            load_row(row);
            check_row(row);
        end
        start_image();
        send_percent = 100;
        slot_mode    = 1;
        burst_mode   = 1'b1;
        free_percent = 50;
        run_image(200, 60000);

        $display("INFO CDF macros read in %0d of %0d cycles", enable_cycles, cycle);
        $display("INFO slots on a CDF entry %0d, slot 0 %0d, slot 65535 %0d, symbol 63 %0d, latents at 127 %0d and -128 %0d",
                 exact_hits, zero_slots, full_slots, top_symbols, high_latents, low_latents);
        if (exact_hits == 0 || zero_slots == 0 || full_slots == 0 || top_symbols == 0 || high_latents == 0 || low_latents == 0) begin
            fail("a corner case was never reached");
        end
        if (errors == 0) begin
            $display("PASS tb_epn_lookup: %0d results and %0d latent words checked", total_results, total_words);
            $finish;
        end else begin
            $display("FAIL tb_epn_lookup: %0d errors", errors);
            $fatal(1);
        end
    end

endmodule
