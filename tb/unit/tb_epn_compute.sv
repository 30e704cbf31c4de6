// ============================================================================
// tb_epn_compute.sv : four-partition bench of the compute side
// ============================================================================
`timescale 1ns/1ps

module tb_epn_compute #(
    parameter int LANES = 8
);

    localparam int MAX_POSITIONS = 512;
    localparam int MAX_ROWS      = 16;
    localparam int QUEUE_DEPTH   = 32;

    // ------------------------------------------------------------------------
    // Clock, reset, cycle count
    // ------------------------------------------------------------------------
    logic   clk   = 1'b0;
    logic   rst_n = 1'b0;
    longint cycle = 0;

    always #1 clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Partition ports
    // ------------------------------------------------------------------------
    logic         hyp_valid = 1'b0;
    logic [255:0] hyp_data  = '0;
    logic [3:0]   hyp_free;
    logic [3:0]   gout_valid;
    logic [127:0] gout_data [4];
    logic [3:0]   gout_hold;
    logic         gin_valid = 1'b0;
    logic [511:0] gin_data  = '0;
    logic         gin_stall = 1'b1;
    logic         start     = 1'b0;
    logic [7:0]   width     = 8'd1;
    logic [11:0]  height    = 12'd1;
    logic [3:0]   idx_valid;
    logic [5:0]   idx_index  [4];
    logic [12:0]  idx_mean   [4];
    logic [7:0]   idx_offset [4];
    logic [8:0]   idx_addr   [4];
    logic [3:0]   idx_anchor;
    logic [3:0]   idx_last;
    logic [3:0]   idx_pop    = '0;
    logic [3:0]   lw_valid   = '0;
    logic [8:0]   lw_addr    [4];
    logic [127:0] lw_data    [4];
    logic [3:0]   lw_anchor  = '0;
    logic [3:0]   mem_valid  = '0;
    logic [3:0]   mem_write  = '0;
    logic [3:0]   mem_sel    = '0;
    logic [8:0]   mem_addr   [4];
    logic [127:0] mem_wdata  [4];
    logic [3:0]   mem_ready;
    logic [127:0] mem_rdata  [4];

    for (genvar g = 0; g < 4; g++) begin : part
        epn_compute #(
            .LANES (LANES)
        ) u_dut (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (1'b0),
            .hyp_valid  (hyp_valid),
            .hyp_data   (hyp_data),
            .hyp_free   (hyp_free[g]),
            .gout_valid (gout_valid[g]),
            .gout_data  (gout_data[g]),
            .gout_hold  (gout_hold[g]),
            .gin_valid  (gin_valid),
            .gin_data   (gin_data),
            .gin_stall  (gin_stall),
            .start      (start),
            .width      (width),
            .height     (height),
            .idx_valid  (idx_valid[g]),
            .idx_index  (idx_index[g]),
            .idx_mean   (idx_mean[g]),
            .idx_offset (idx_offset[g]),
            .idx_addr   (idx_addr[g]),
            .idx_anchor (idx_anchor[g]),
            .idx_last   (idx_last[g]),
            .idx_pop    (idx_pop[g]),
            .lw_valid   (lw_valid[g]),
            .lw_addr    (lw_addr[g]),
            .lw_data    (lw_data[g]),
            .lw_anchor  (lw_anchor[g]),
            .mem_valid  (mem_valid[g]),
            .mem_write  (mem_write[g]),
            .mem_sel    (mem_sel[g]),
            .mem_addr   (mem_addr[g]),
            .mem_wdata  (mem_wdata[g]),
            .mem_ready  (mem_ready[g]),
            .mem_rdata  (mem_rdata[g])
        );
    end

    // ------------------------------------------------------------------------
    // Spine gather and barrier registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            gin_valid <= 1'b0;
            gin_stall <= 1'b1;
        end else begin
            gin_valid <= gout_valid[0];
            gin_stall <= |gout_hold;
        end
        gin_data <= {gout_data[3], gout_data[2], gout_data[1], gout_data[0]};
    end

    // ------------------------------------------------------------------------
    // Test case and image data
    // ------------------------------------------------------------------------
    string  test_name;
    int     image_width;
    int     image_height;
    int     positions;
    bit     one_deep;
    bit     random_pops;
    bit     random_hyp_gaps;
    int     pause_partition;
    int     pause_at;
    int     pause_length;
    int     lw_delay [4];
    bit     measure;

    logic [127:0] weights [4][512];
    int           position_row    [MAX_POSITIONS];
    int           position_column [MAX_POSITIONS];
    bit           position_anchor [MAX_POSITIONS];
    int           position_index  [MAX_ROWS][128];
    logic [511:0] hyp_vector      [MAX_POSITIONS];
    logic [511:0] latent_vector   [MAX_POSITIONS];

    logic [127:0] context_word [4][MAX_POSITIONS];
    logic [127:0] hidden_word  [4][MAX_POSITIONS];
    logic [127:0] expected_gout [4][2*MAX_POSITIONS];
    bit           expected_gout_hidden   [2*MAX_POSITIONS];
    int           expected_gout_position [2*MAX_POSITIONS];
    int           expected_gouts;
    logic [37:0]  expected_push [4][16*MAX_POSITIONS];

    int errors       = 0;
    int tests_run    = 0;
    int tests_failed = 0;

    int relu_zero;
    int relu_full;
    int relu_between;
    int wide_means;
    bit index_seen [64];

    // ------------------------------------------------------------------------
    // Reference numerics
    // ------------------------------------------------------------------------
    function automatic int signed byte_of(logic [127:0] word, int b);
        return int'($signed(word[8*b +: 8]));
    endfunction

    function automatic int signed layer_weight(int g, int base, int cycles, int o, int n);
        return byte_of(weights[g][base + cycles*(o/8) + n/2], 2*(o%8) + n%2);
    endfunction

    function automatic int requant(int acc, logic [127:0] param, int mode);
        longint product;
        longint rounded;
        int     shift;
        shift   = int'(param[53:48]);
        product = longint'(acc) * longint'(param[47:32]);
        if (shift == 0)
            rounded = product;
        else
            rounded = (product + (64'sd1 <<< (shift - 1))) >>> shift;
        case (mode)
            0:       return (rounded < 0) ? 0 : (rounded > 127) ? 127 : int'(rounded);
            1:       return (rounded < -32768) ? -32768 : (rounded > 32767) ? 32767 : int'(rounded);
            default: return (rounded < 0) ? 0 : (rounded > 65535) ? 65535 : int'(rounded);
        endcase
    endfunction

    function automatic int scale_to_index(int scale);
        int e;
        int m;
        if (scale < 2)
            return 0;
        e = 0;
        for (int i = 1; i < 16; i++)
            if (scale[i])
                e = i;
        m = ((scale << 2) >> (e)) & 3;
        return 4*e + m;
    endfunction

    function automatic int mean_round(int mean);
        return (mean + 8) >>> 4;
    endfunction

    function automatic int signed latent_of(int p, int channel);
        return int'($signed(latent_vector[p][8*channel +: 8]));
    endfunction

    function automatic int signed hyp_of(int p, int channel);
        return int'($signed(hyp_vector[p][8*channel +: 8]));
    endfunction

    // ------------------------------------------------------------------------
    // Decode order and reference outputs
    // ------------------------------------------------------------------------
    task automatic add_pass(bit anchor, int row);
        for (int c = 0; c < image_width; c++) begin
            if ((((row + c) % 2) == 0) == anchor) begin
                position_row[positions]    = row;
                position_column[positions] = c;
                position_anchor[positions] = anchor;
                position_index[row][c]     = positions;
                positions++;
            end
        end
    endtask

    task automatic build_order();
        positions = 0;
        add_pass(1'b1, 0);
        for (int r = 1; r < image_height; r++) begin
            add_pass(1'b1, r);
            add_pass(1'b0, r - 1);
        end
        add_pass(1'b0, image_height - 1);
    endtask

    task automatic count_relu(int value);
        if (value == 0)
            relu_zero++;
        else if (value == 127)
            relu_full++;
        else
            relu_between++;
    endtask

    task automatic build_reference();
        int acc;
        int value;
        int r;
        int c;
        int gathered;
        int means [16];
        int scales [16];
        int index;
        logic [127:0] word;

        relu_zero    = 0;
        relu_full    = 0;
        relu_between = 0;
        wide_means   = 0;
        for (int i = 0; i < 64; i++)
            index_seen[i] = 1'b0;
        for (int p = 0; p < positions; p++) begin
            r = position_row[p];
            c = position_column[p];

            // Context
            for (int g = 0; g < 4; g++) begin
                word = '0;
                if (!position_anchor[p]) begin
                    for (int o = 0; o < 16; o++) begin
                        acc = int'($signed(weights[g][400 + o][31:0]));
                        for (int t = 0; t < 9; t++) begin
                            int rr;
                            int cc;
                            rr = r + t/3 - 1;
                            cc = c + t%3 - 1;
                            if (rr < 0 || rr >= image_height || cc < 0 || cc >= image_width)
                                continue;
                            if (((rr + cc) % 2) != 0)
                                continue;
                            for (int i = 0; i < 16; i++)
                                acc += layer_weight(g, 0, 72, o, 16*t + i) *
                                       latent_of(position_index[rr][cc], 16*g + i);
                        end
                        value = requant(acc, weights[g][400 + o], 0);
                        count_relu(value);
                        word[8*o +: 8] = value[7:0];
                    end
                end
                context_word[g][p] = word;
            end

            // Hidden
            for (int g = 0; g < 4; g++) begin
                word = '0;
                for (int o = 0; o < 16; o++) begin
                    acc = int'($signed(weights[g][416 + o][31:0]));
                    for (int n = 0; n < 64; n++)
                        acc += layer_weight(g, 144, 64, o, n) * hyp_of(p, n);
                    for (int n = 0; n < 64; n++) begin
                        gathered = int'(context_word[n/16][p][8*(n%16) +: 8]);
                        acc += layer_weight(g, 144, 64, o, 64 + n) * gathered;
                    end
                    value = requant(acc, weights[g][416 + o], 0);
                    count_relu(value);
                    word[8*o +: 8] = value[7:0];
                end
                hidden_word[g][p] = word;
            end

            // Head and index pushes
            for (int g = 0; g < 4; g++) begin
                for (int j = 0; j < 32; j++) begin
                    acc = int'($signed(weights[g][432 + j][31:0]));
                    for (int n = 0; n < 64; n++) begin
                        gathered = int'(hidden_word[n/16][p][8*(n%16) +: 8]);
                        acc += layer_weight(g, 272, 32, j, n) * gathered;
                    end
                    if (j < 16)
                        means[j] = requant(acc, weights[g][432 + j], 1);
                    else
                        scales[j - 16] = requant(acc, weights[g][432 + j], 2);
                end
                for (int i = 0; i < 16; i++) begin
                    logic [5:0]  index_bits;
                    logic [12:0] mean_bits;
                    logic [7:0]  offset_bits;
                    logic [8:0]  addr_bits;
                    index       = scale_to_index(scales[i]);
                    index_bits  = index[5:0];
                    value       = mean_round(means[i]);
                    index_seen[index] = 1'b1;
                    if (value < -128 || value > 127)
                        wide_means++;
                    mean_bits   = value[12:0];
                    offset_bits = weights[g][464 + index/16][8*(index%16) +: 8];
                    addr_bits   = {r[1:0], c[6:0]};
                    expected_push[g][16*p + i] = {index_bits, mean_bits, offset_bits, addr_bits,
                                                  position_anchor[p], i == 15};
                end
            end
        end

        // Gather outputs in order: context (non-anchors), then hidden
        expected_gouts = 0;
        for (int p = 0; p < positions; p++) begin
            if (!position_anchor[p]) begin
                for (int g = 0; g < 4; g++)
                    expected_gout[g][expected_gouts] = context_word[g][p];
                expected_gout_hidden[expected_gouts]   = 1'b0;
                expected_gout_position[expected_gouts] = p;
                expected_gouts++;
            end
            for (int g = 0; g < 4; g++)
                expected_gout[g][expected_gouts] = hidden_word[g][p];
            expected_gout_hidden[expected_gouts]   = 1'b1;
            expected_gout_position[expected_gouts] = p;
            expected_gouts++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Random image data
    // ------------------------------------------------------------------------
    function automatic logic [127:0] random_word();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic logic [127:0] param_word(int bias_range, int mult_low, int mult_high,
                                                int shift_low, int shift_high);
        logic [31:0] bias;
        logic [15:0] mult;
        logic [5:0]  shift;
        bias  = 32'($signed(int'($urandom_range(2*bias_range)) - bias_range));
        mult  = 16'($urandom_range(mult_high, mult_low));
        shift = 6'($urandom_range(shift_high, shift_low));
        // Extremes now and then
        case ($urandom_range(31))
            0: shift = 6'd0;
            1: shift = 6'd63;
            2: shift = 6'd47;
            3: shift = 6'd48;
            4: mult  = 16'd0;
            5: mult  = 16'hffff;
            6: bias  = 32'h7fff_ffff;
            7: bias  = 32'h8000_0000;
            default: ;
        endcase
        return {74'd0, shift, mult, bias};
    endfunction

    task automatic make_image();
        for (int g = 0; g < 4; g++) begin
            for (int w = 0; w < 512; w++)
                weights[g][w] = random_word();
            for (int o = 0; o < 16; o++) begin
                weights[g][400 + o] = param_word(20000, 4096, 40000, 22, 25);
                weights[g][416 + o] = param_word(20000, 4096, 40000, 22, 25);
            end
            for (int j = 0; j < 16; j++) begin
                weights[g][432 + j]      = param_word(20000, 8192, 50000, 15, 19);
                weights[g][432 + 16 + j] = param_word(20000, 1, 65535, 4, 20);
            end
        end
        build_order();
        for (int p = 0; p < positions; p++) begin
            hyp_vector[p]    = {random_word(), random_word(), random_word(), random_word()};
            latent_vector[p] = {random_word(), random_word(), random_word(), random_word()};
        end
        build_reference();
    endtask

    // ------------------------------------------------------------------------
    // Host access through the memory port
    // ------------------------------------------------------------------------
    task automatic host_access(bit write, bit select, int addr, logic [127:0] data [4],
                               output logic [127:0] read_data [4]);
        logic [3:0] seen;
        @(posedge clk);
        for (int g = 0; g < 4; g++) begin
            mem_valid[g] <= 1'b1;
            mem_write[g] <= write;
            mem_sel[g]   <= select;
            mem_addr[g]  <= 9'(addr);
            mem_wdata[g] <= data[g];
        end
        @(posedge clk);
        mem_valid <= '0;
        seen = '0;
        while (seen != 4'hf) begin
            @(posedge clk);
            for (int g = 0; g < 4; g++) begin
                if (mem_ready[g]) begin
                    seen[g]      = 1'b1;
                    read_data[g] = mem_rdata[g];
                end
            end
        end
    endtask

    task automatic load_weights();
        logic [127:0] data [4];
        logic [127:0] readback [4];
        int           addr;
        for (int w = 0; w < 512; w++) begin
            for (int g = 0; g < 4; g++)
                data[g] = weights[g][w];
            host_access(1'b1, 1'b0, w, data, readback);
        end
        // Read back some weight words, write and read some latent words
        for (int k = 0; k < 8; k++) begin
            addr = $urandom_range(511);
            host_access(1'b0, 1'b0, addr, data, readback);
            for (int g = 0; g < 4; g++) begin
                if (readback[g] !== weights[g][addr]) begin
                    $display("ERROR %s: weight readback partition %0d word %0d", test_name, g, addr);
                    errors++;
                end
            end
            for (int g = 0; g < 4; g++)
                data[g] = random_word();
            host_access(1'b1, 1'b1, addr, data, readback);
            host_access(1'b0, 1'b1, addr, data, readback);
            for (int g = 0; g < 4; g++) begin
                if (readback[g] !== data[g]) begin
                    $display("ERROR %s: latent readback partition %0d word %0d", test_name, g, addr);
                    errors++;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Hyperprior source, two position credits per partition
    // ------------------------------------------------------------------------
    bit     image_running = 1'b0;
    longint image_start;
    int     hyp_next;
    bit     hyp_second;
    int     hyp_gap;
    int     hyp_credits [4];
    int     latents_written [4];

    function automatic int fewest_latents();
        int n;
        n = latents_written[0];
        for (int g = 1; g < 4; g++)
            if (latents_written[g] < n)
                n = latents_written[g];
        return n;
    endfunction

    always @(posedge clk) begin
        bit take;
        bit all_credits;
        take = 1'b0;
        hyp_valid <= 1'b0;
        all_credits = 1'b1;
        for (int g = 0; g < 4; g++)
            if (hyp_credits[g] == 0)
                all_credits = 1'b0;
        if (!rst_n) begin
            for (int g = 0; g < 4; g++)
                hyp_credits[g] = 2;
        end else if (image_running) begin
            if (hyp_gap != 0) begin
                hyp_gap--;
            end else if (hyp_second) begin
                hyp_valid  <= 1'b1;
                hyp_data   <= hyp_vector[hyp_next][511:256];
                hyp_second = 1'b0;
                hyp_next++;
                hyp_gap    = random_hyp_gaps ? $urandom_range(3) * $urandom_range(40) : 0;
            end else if (hyp_next < positions && all_credits &&
                         (!one_deep || fewest_latents() >= hyp_next)) begin
                hyp_valid  <= 1'b1;
                hyp_data   <= hyp_vector[hyp_next][255:0];
                hyp_second = 1'b1;
                take       = 1'b1;
                hyp_gap    = random_hyp_gaps ? $urandom_range(1) * $urandom_range(5) : 0;
            end
        end
        if (rst_n) begin
            for (int g = 0; g < 4; g++)
                hyp_credits[g] = hyp_credits[g] + int'(hyp_free[g]) - int'(take);
        end
    end

    // ------------------------------------------------------------------------
    // Lookup side: index queue, pops, latent writes
    // ------------------------------------------------------------------------
    logic [37:0] queue_entry [4][64];
    int          queue_head  [4];
    int          queue_count [4];
    int          pushes      [4];
    int          pops_position [4];
    longint      write_due   [4][64];
    int          write_position [4][64];
    logic [8:0]  write_addr  [4][64];
    bit          write_anchor [4][64];
    int          write_head  [4];
    int          write_count [4];
    longint      last_write  [4];
    bit          random_pause [4];
    longint      random_pause_end [4];

    function automatic bit pop_allowed(int g);
        longint t;
        t = cycle - image_start;
        if (g == pause_partition && t >= pause_at && t < pause_at + pause_length)
            return 1'b0;
        if (random_pause[g] && cycle < random_pause_end[g])
            return 1'b0;
        if (random_pops && $urandom_range(3) == 0)
            return 1'b0;
        return 1'b1;
    endfunction

    always @(posedge clk) begin
        logic [37:0] entry;
        logic [37:0] expect_entry;
        int          slot;
        for (int g = 0; g < 4; g++) begin
            idx_pop[g]  <= 1'b0;
            lw_valid[g] <= 1'b0;
            if (rst_n && image_running) begin
                // Push from the compute side
                if (idx_valid[g]) begin
                    entry = {idx_index[g], idx_mean[g], idx_offset[g], idx_addr[g],
                             idx_anchor[g], idx_last[g]};
                    expect_entry = expected_push[g][pushes[g]];
                    if (pushes[g] >= 16*positions) begin
                        $display("ERROR %s: partition %0d extra index push", test_name, g);
                        errors++;
                    end else if (entry !== expect_entry) begin
                        if (errors < 20)
                            $display("ERROR %s: partition %0d push %0d (position %0d channel %0d) got index %0d mean %0d offset %0d addr %03x anchor %0d last %0d, expected index %0d mean %0d offset %0d addr %03x anchor %0d last %0d",
                                     test_name, g, pushes[g], pushes[g]/16, pushes[g]%16,
                                     entry[37:32], $signed(entry[31:19]), $signed(entry[18:11]), entry[10:2], entry[1], entry[0],
                                     expect_entry[37:32], $signed(expect_entry[31:19]), $signed(expect_entry[18:11]), expect_entry[10:2], expect_entry[1], expect_entry[0]);
                        errors++;
                    end
                    pushes[g]++;
                    slot = (queue_head[g] + queue_count[g]) % 64;
                    queue_entry[g][slot] = entry;
                    queue_count[g]++;
                    if (queue_count[g] > QUEUE_DEPTH) begin
                        $display("ERROR %s: partition %0d index queue overflow", test_name, g);
                        errors++;
                    end
                end

                // Pop, one slot a cycle
                if (queue_count[g] != 0 && pop_allowed(g)) begin
                    entry = queue_entry[g][queue_head[g]];
                    queue_head[g] = (queue_head[g] + 1) % 64;
                    queue_count[g]--;
                    idx_pop[g] <= 1'b1;
                    if (entry[0]) begin
                        slot = (write_head[g] + write_count[g]) % 64;
                        write_due[g][slot]      = cycle + 4 + lw_delay[g];
                        write_position[g][slot] = pops_position[g];
                        write_addr[g][slot]     = entry[10:2];
                        write_anchor[g][slot]   = entry[1];
                        write_count[g]++;
                        pops_position[g]++;
                    end
                end

                // Latent write, at most one per 16 cycles
                if (write_count[g] != 0 && write_due[g][write_head[g]] <= cycle &&
                    cycle - last_write[g] >= 16) begin
                    slot = write_head[g];
                    lw_valid[g]  <= 1'b1;
                    lw_addr[g]   <= write_addr[g][slot];
                    lw_anchor[g] <= write_anchor[g][slot];
                    lw_data[g]   <= latent_vector[write_position[g][slot]][128*g +: 128];
                    write_head[g] = (write_head[g] + 1) % 64;
                    write_count[g]--;
                    last_write[g] = cycle;
                    latents_written[g]++;
                end

                // Random lane pauses
                if (random_pops && !random_pause[g] && $urandom_range(2999) == 0) begin
                    random_pause[g]     = 1'b1;
                    random_pause_end[g] = cycle + $urandom_range(800, 50);
                end else if (random_pause[g] && cycle >= random_pause_end[g]) begin
                    random_pause[g] = 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Gather output check and timing
    // ------------------------------------------------------------------------
    int     gouts [4];
    longint hidden_time [MAX_POSITIONS];

    always @(posedge clk) begin
        if (rst_n && image_running) begin
            if (gout_valid != 4'h0 && gout_valid != 4'hf) begin
                $display("ERROR %s: partitions out of lockstep, gout_valid %b", test_name, gout_valid);
                errors++;
            end
            for (int g = 0; g < 4; g++) begin
                if (gout_valid[g]) begin
                    if (gouts[g] >= expected_gouts) begin
                        $display("ERROR %s: partition %0d extra gather output", test_name, g);
                        errors++;
                    end else begin
                        if (gout_data[g] !== expected_gout[g][gouts[g]]) begin
                            if (errors < 20)
                                $display("ERROR %s: partition %0d %s of position %0d got %032x expected %032x",
                                         test_name, g,
                                         expected_gout_hidden[gouts[g]] ? "hidden" : "context",
                                         expected_gout_position[gouts[g]],
                                         gout_data[g], expected_gout[g][gouts[g]]);
                            errors++;
                        end
                        if (g == 0 && expected_gout_hidden[gouts[g]])
                            hidden_time[expected_gout_position[gouts[g]]] = cycle;
                    end
                    gouts[g]++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // One image
    // ------------------------------------------------------------------------
    // Hidden makes 2 passes of 128 inputs, head 4 of 64 and context 2 of 144
    localparam int ANCHOR_CYCLES    = (2 * 128 + 4 * 64) * 8 / LANES;
    localparam int NONANCHOR_CYCLES = ANCHOR_CYCLES + 2 * 144 * 8 / LANES;

    int anchor_worst;
    int nonanchor_worst;

    task automatic report_cycles();
        int interval;
        int anchor_best;
        int nonanchor_best;
        int anchor_count;
        int nonanchor_count;
        anchor_worst    = 0;
        nonanchor_worst = 0;
        anchor_best     = 1 << 30;
        nonanchor_best  = 1 << 30;
        anchor_count    = 0;
        nonanchor_count = 0;
        // Steady state, where the position and the two before it share a pass
        for (int p = 2; p < positions; p++) begin
            if (position_row[p] != position_row[p-2] || position_anchor[p] != position_anchor[p-2])
                continue;
            interval = int'(hidden_time[p] - hidden_time[p-1]);
            if (position_anchor[p]) begin
                anchor_count++;
                if (interval > anchor_worst) anchor_worst = interval;
                if (interval < anchor_best)  anchor_best  = interval;
            end else begin
                nonanchor_count++;
                if (interval > nonanchor_worst) nonanchor_worst = interval;
                if (interval < nonanchor_best)  nonanchor_best  = interval;
            end
        end
        $display("%s: steady state over %0d anchors %0d..%0d cycles, over %0d non-anchors %0d..%0d cycles",
                 test_name, anchor_count, anchor_best, anchor_worst,
                 nonanchor_count, nonanchor_best, nonanchor_worst);
        $display("FIGURE anchor_cycles %0d", anchor_worst);
        $display("FIGURE nonanchor_cycles %0d", nonanchor_worst);
        if (anchor_count == 0 || nonanchor_count == 0 ||
            anchor_worst > ANCHOR_CYCLES || nonanchor_worst > NONANCHOR_CYCLES) begin
            $display("ERROR %s: steady-state cycles above %0d / %0d", test_name,
                     ANCHOR_CYCLES, NONANCHOR_CYCLES);
            errors++;
        end
    endtask

    task automatic run_image(string name, int w, int h);
        int     errors_before;
        longint limit;
        bit     finished;
        int     indices;
        test_name    = name;
        image_width  = w;
        image_height = h;
        errors_before = errors;
        make_image();
        load_weights();

        for (int g = 0; g < 4; g++) begin
            queue_head[g]      = 0;
            queue_count[g]     = 0;
            pushes[g]          = 0;
            pops_position[g]   = 0;
            write_head[g]      = 0;
            write_count[g]     = 0;
            last_write[g]      = 0;
            latents_written[g] = 0;
            gouts[g]           = 0;
            random_pause[g]    = 1'b0;
        end
        hyp_next   = 0;
        hyp_second = 1'b0;
        hyp_gap    = 0;

        @(posedge clk);
        width         <= 8'(w);
        height        <= 12'(h);
        start         <= 1'b1;
        image_running = 1'b1;
        image_start   = cycle;
        @(posedge clk);
        start <= 1'b0;

        limit    = 64'(positions) * 4000 + 20000;
        finished = 1'b0;
        while (!finished && cycle - image_start < limit) begin
            @(posedge clk);
            finished = 1'b1;
            for (int g = 0; g < 4; g++)
                if (pushes[g] != 16*positions || latents_written[g] != positions ||
                    gouts[g] != expected_gouts || queue_count[g] != 0)
                    finished = 1'b0;
        end
        repeat (200) @(posedge clk);
        image_running = 1'b0;

        if (!finished) begin
            $display("ERROR %s: image did not finish in %0d cycles (pushes %0d of %0d, gathers %0d of %0d, latents %0d of %0d)",
                     name, limit, pushes[0], 16*positions, gouts[0], expected_gouts,
                     latents_written[0], positions);
            errors++;
        end
        for (int g = 0; g < 4; g++) begin
            if (pushes[g] != 16*positions || gouts[g] != expected_gouts) begin
                $display("ERROR %s: partition %0d ends with %0d pushes and %0d gathers", name, g,
                         pushes[g], gouts[g]);
                errors++;
            end
            if (hyp_credits[g] != 2) begin
                $display("ERROR %s: partition %0d holds %0d hyperprior credits at the end", name, g,
                         hyp_credits[g]);
                errors++;
            end
        end
        if (part[0].u_dut.u_sequencer.active || part[1].u_dut.u_sequencer.active ||
            part[2].u_dut.u_sequencer.active || part[3].u_dut.u_sequencer.active) begin
            $display("ERROR %s: sequencer still active after the image", name);
            errors++;
        end

        if (measure && finished)
            report_cycles();

        indices = 0;
        for (int i = 0; i < 64; i++)
            if (index_seen[i])
                indices++;
        $display("%s: layer outputs %0d zero, %0d at 127, %0d between; %0d distinct indices; %0d means outside int8",
                 name, relu_zero, relu_full, relu_between, indices, wide_means);

        tests_run++;
        if (errors == errors_before) begin
            $display("PASS %s: %0d x %0d, %0d positions, %0d cycles", name, w, h, positions,
                     cycle - image_start);
        end else begin
            $display("FAIL %s: %0d errors", name, errors - errors_before);
            tests_failed++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Test list
    // ------------------------------------------------------------------------
    localparam int TESTS = 16;

    // Each case sets its image and its conditions
    task automatic configure(int number, output string name, output int w, output int h);
        one_deep        = 1'b0;
        random_pops     = 1'b0;
        random_hyp_gaps = 1'b0;
        pause_partition = -1;
        pause_at        = 0;
        pause_length    = 0;
        measure         = 1'b0;
        for (int g = 0; g < 4; g++)
            lw_delay[g] = 0;
        case (number)
            0:  begin name = "w1h1"; w = 1; h = 1; end
            1:  begin name = "w1h6"; w = 1; h = 6; end
            2:  begin name = "w2h5"; w = 2; h = 5; end
            3:  begin name = "w3h5"; w = 3; h = 5; end
            4:  begin name = "w4h5"; w = 4; h = 5; end
            5:  begin name = "onedeep_w3h4"; w = 3; h = 4; one_deep = 1'b1; end
            6:  begin name = "onedeep_w5h3"; w = 5; h = 3; one_deep = 1'b1; end
            7:  begin name = "onedeep_w1h5"; w = 1; h = 5; one_deep = 1'b1; end
            // One partition's lane pauses mid-row and its latent writes lag
            8:  begin
                    name = "delayed_w4h4"; w = 4; h = 4;
                    pause_partition = 2; pause_at = 1800; pause_length = 1500; lw_delay[2] = 40;
                end
            9:  begin
                    name = "delayed_w2h6"; w = 2; h = 6;
                    pause_partition = 2; pause_at = 1800; pause_length = 1500; lw_delay[2] = 40;
                end
            10: begin
                    name = "delayed_w3h5"; w = 3; h = 5;
                    pause_partition = 1; pause_at = 3000; pause_length = 1500; lw_delay[1] = 25;
                end
            11: begin name = "random_w6h4"; w = 6; h = 4; random_pops = 1'b1; random_hyp_gaps = 1'b1; end
            12: begin name = "random_w7h3"; w = 7; h = 3; random_pops = 1'b1; random_hyp_gaps = 1'b1; end
            13: begin name = "random_w128h2"; w = 128; h = 2; random_pops = 1'b1; random_hyp_gaps = 1'b1; end
            // The row buffer holds four rows, so ten rows wrap it twice
            14: begin name = "rows_w3h10"; w = 3; h = 10; end
            default: begin name = "steady_w128h3"; w = 128; h = 3; measure = 1'b1; end
        endcase
    endtask

    initial begin
        string requested;
        string name;
        int    seed;
        int    w;
        int    h;
        if (!$value$plusargs("test=%s", requested))
            requested = "all";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        $display("tb_epn_compute: LANES %0d, seed %0d, test %s", LANES, seed, requested);

        repeat (10) @(posedge clk);
        rst_n <= 1'b1;
        repeat (5) @(posedge clk);

        // Control outputs must be known once reset has been applied
        tests_run++;
        if ($isunknown({hyp_free, gout_valid, gout_hold, idx_valid, mem_ready})) begin
            $display("FAIL reset: control output unknown");
            errors++;
            tests_failed++;
        end else begin
            $display("PASS reset: control outputs known");
        end

        for (int number = 0; number < TESTS; number++) begin
            configure(number, name, w, h);
            if (requested == "all" || requested == name)
                run_image(name, w, h);
        end

        $display("tb_epn_compute: %0d passed, %0d failed", tests_run - tests_failed, tests_failed);
        if (tests_run == 0 || tests_failed != 0)
            $fatal(1, "tb_epn_compute failed");
        $finish;
    end

endmodule
