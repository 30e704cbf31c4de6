// ============================================================================
// tb_epn_reg_target.sv : register-bus target unit testbench
// ============================================================================
`timescale 1ns / 1ps

module tb_epn_reg_target;

    localparam ACCESSES = 20000;

    reg          clk;
    reg          rst_n;
    reg          reg_valid;
    reg          reg_write;
    reg  [13:0]  reg_addr;
    reg  [31:0]  reg_wdata;
    wire         reg_ready;
    wire [31:0]  reg_rdata;
    wire         mem_valid;
    wire         mem_write;
    wire         mem_sel;
    wire [8:0]   mem_addr;
    wire [127:0] mem_wdata;
    reg          mem_ready;
    reg  [127:0] mem_rdata;
    wire         cdf_valid;
    wire         cdf_write;
    wire [1:0]   cdf_macro;
    wire [5:0]   cdf_addr;
    wire [255:0] cdf_wdata;
    reg          cdf_ready;
    reg  [255:0] cdf_rdata;

    epn_reg_target dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .reg_valid (reg_valid),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ready (reg_ready),
        .reg_rdata (reg_rdata),
        .mem_valid (mem_valid),
        .mem_write (mem_write),
        .mem_sel   (mem_sel),
        .mem_addr  (mem_addr),
        .mem_wdata (mem_wdata),
        .mem_ready (mem_ready),
        .mem_rdata (mem_rdata),
        .cdf_valid (cdf_valid),
        .cdf_write (cdf_write),
        .cdf_macro (cdf_macro),
        .cdf_addr  (cdf_addr),
        .cdf_wdata (cdf_wdata),
        .cdf_ready (cdf_ready),
        .cdf_rdata (cdf_rdata)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    int errors;
    int cycle;

    task automatic fail(input string message);
        begin
            errors++;
            if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Memories behind the target
    // ------------------------------------------------------------------------
    // The models hold what the target wrote. The reference holds what the
    // register map says they must hold.
    logic [127:0] weight_model     [0:511];
    logic [127:0] latent_model     [0:511];
    logic [255:0] cdf_model        [0:3][0:63];
    logic [127:0] weight_reference [0:511];
    logic [127:0] latent_reference [0:511];
    logic [255:0] cdf_reference    [0:3][0:63];
    logic [255:0] staging_reference;

    int  mem_wait;
    bit  mem_busy;
    bit  mem_is_write;
    bit  mem_is_latent;
    int  mem_word;
    int  cdf_wait;
    bit  cdf_busy;
    bit  cdf_is_write;
    int  cdf_number;
    int  cdf_row;
    int  mem_commits;
    int  cdf_commits;
    int  mem_reads;
    int  cdf_reads;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        mem_ready <= 1'b0;
        cdf_ready <= 1'b0;
        mem_rdata <= {4{$urandom}};
        cdf_rdata <= {8{$urandom}};

        if (!rst_n) begin
            mem_busy = 1'b0;
            cdf_busy = 1'b0;
        end else begin
            // Compute side: any latency of at least one cycle
            if (mem_valid) begin
                if (mem_busy || cdf_busy) fail("memory request while another is open");
                mem_busy      = 1'b1;
                mem_wait      = $urandom_range(4);
                mem_is_write  = mem_write;
                mem_is_latent = mem_sel;
                mem_word      = mem_addr;
                if (mem_write) begin
                    if (mem_sel) latent_model[mem_addr] = mem_wdata;
                    else weight_model[mem_addr] = mem_wdata;
                    mem_commits++;
                end else begin
                    mem_reads++;
                end
            end else if (mem_busy) begin
                if (mem_wait == 0) begin
                    mem_ready <= 1'b1;
                    if (!mem_is_write) mem_rdata <= mem_is_latent ? latent_model[mem_word] : weight_model[mem_word];
                    mem_busy = 1'b0;
                end else begin
                    mem_wait--;
                end
            end

            // CDF macros on the lookup side
            if (cdf_valid) begin
                if (mem_valid || mem_busy || cdf_busy) fail("CDF request while another is open");
                cdf_busy     = 1'b1;
                cdf_wait     = $urandom_range(4);
                cdf_is_write = cdf_write;
                cdf_number   = cdf_macro;
                cdf_row      = cdf_addr;
                if (cdf_write) begin
                    cdf_model[cdf_macro][cdf_addr] = cdf_wdata;
                    cdf_commits++;
                end else begin
                    cdf_reads++;
                end
            end else if (cdf_busy) begin
                if (cdf_wait == 0) begin
                    cdf_ready <= 1'b1;
                    if (!cdf_is_write) cdf_rdata <= cdf_model[cdf_number][cdf_row];
                    cdf_busy = 1'b0;
                end else begin
                    cdf_wait--;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bus accesses
    // ------------------------------------------------------------------------
    int expected_commits;
    int expected_cdf_commits;
    int reads_checked;
    int writes_done;
    int accesses_done;

    // One access, checked against the register map on completion
    task automatic access(input bit write, input [13:0] addr, input [31:0] data);
        int  waited;
        int  region;
        int  part;
        int  word;
        logic [31:0] expected;
        logic [255:0] line;
        begin
            // Inputs change and outputs are sampled in mid-cycle
            @(negedge clk);
            reg_valid = 1'b1;
            reg_write = write;
            reg_addr  = addr;
            reg_wdata = data;
            @(negedge clk);
            reg_valid = 1'b0;
            reg_write = $urandom;
            reg_addr  = $urandom;
            reg_wdata = $urandom;
            waited = 1;
            while (!reg_ready) begin
                @(negedge clk);
                waited++;
                if (waited > 40) begin
                    $display("FAIL access %0s %h: no reg_ready", write ? "write" : "read", addr);
                    $fatal(1);
                end
            end
            if (waited < 2) fail($sformatf("reg_ready %0d cycles after reg_valid", waited));
            accesses_done++;

            // Reference staging and memories
            region   = addr[13:11];
            expected = 32'd0;
            if (region == 1) begin
                part = addr[2:0];
                word = addr[10:5];
            end else begin
                part = addr[1:0];
                word = addr[10:2];
            end
            if (region <= 2 && write) begin
                staging_reference[32*part +: 32] = data;
                writes_done++;
                if (region == 0 && part == 3) begin
                    weight_reference[word] = staging_reference[127:0];
                    expected_commits++;
                end
                if (region == 2 && part == 3) begin
                    latent_reference[word] = staging_reference[127:0];
                    expected_commits++;
                end
                if (region == 1 && part == 7) begin
                    cdf_reference[addr[4:3]][word] = staging_reference;
                    expected_cdf_commits++;
                end
            end
            if (!write) begin
                if (region == 0) begin
                    line = {128'd0, weight_reference[word]};
                    expected = line[32*part +: 32];
                end else if (region == 2) begin
                    line = {128'd0, latent_reference[word]};
                    expected = line[32*part +: 32];
                end else if (region == 1) begin
                    line = cdf_reference[addr[4:3]][word];
                    expected = line[32*part +: 32];
                end
                reads_checked++;
                if (reg_rdata !== expected) begin
                    fail($sformatf("read %h: %h, expected %h", addr, reg_rdata, expected));
                end
            end
            @(negedge clk);
            if (reg_ready) fail("reg_ready longer than one cycle");
            if (mem_commits != expected_commits) fail($sformatf("%0d word commits, expected %0d", mem_commits, expected_commits));
            if (cdf_commits != expected_cdf_commits) fail($sformatf("%0d CDF commits, expected %0d", cdf_commits, expected_cdf_commits));
            repeat ($urandom_range(2)) @(negedge clk);
        end
    endtask

    function automatic [13:0] word_address(input int region, input int word, input int part);
        begin
            if (region == 1) word_address = {3'd1, 6'(word), 5'(part)};
            else word_address = {3'(region), 9'(word), 2'(part)};
        end
    endfunction

    // A whole word, parts in order or shuffled with the last part last
    task automatic write_word(input int region, input int word, input int macro, input bit shuffle);
        int parts;
        int order [0:7];
        int swap;
        int other;
        begin
            parts = (region == 1) ? 8 : 4;
            for (int p = 0; p < parts; p++) order[p] = p;
            if (shuffle) begin
                for (int p = 0; p < parts - 1; p++) begin
                    other = p + $urandom_range(parts - 2 - p);
                    swap = order[p];
                    order[p] = order[other];
                    order[other] = swap;
                end
            end
            for (int p = 0; p < parts; p++) begin
                if (region == 1) access(1'b1, word_address(1, word, 8 * macro + order[p]), $urandom);
                else access(1'b1, word_address(region, word, order[p]), $urandom);
            end
        end
    endtask

    int region;
    int word;
    int macro;
    int choice;

    initial begin
        errors               = 0;
        cycle                = 0;
        expected_commits     = 0;
        expected_cdf_commits = 0;
        reads_checked        = 0;
        writes_done          = 0;
        accesses_done        = 0;
        mem_commits          = 0;
        cdf_commits          = 0;
        mem_reads            = 0;
        cdf_reads            = 0;
        rst_n                = 1'b0;
        reg_valid            = 1'b0;
        reg_write            = 1'b0;
        reg_addr             = 14'd0;
        reg_wdata            = 32'd0;
        mem_ready            = 1'b0;
        cdf_ready            = 1'b0;
        staging_reference    = 256'd0;

        for (int w = 0; w < 512; w++) begin
            weight_model[w]     = {4{$urandom}};
            latent_model[w]     = {4{$urandom}};
            weight_reference[w] = weight_model[w];
            latent_reference[w] = latent_model[w];
        end
        for (int k = 0; k < 4; k++) begin
            for (int r = 0; r < 64; r++) begin
                cdf_model[k][r]     = {8{$urandom}};
                cdf_reference[k][r] = cdf_model[k][r];
            end
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        if (reg_ready !== 1'b0 || mem_valid !== 1'b0 || cdf_valid !== 1'b0) fail("control outputs not low after reset");

        // The staging register starts unknown, so fill it once
        for (int p = 0; p < 8; p++) access(1'b1, word_address(1, 0, 8 * 0 + p), $urandom);

        // Whole words of every memory, read back
        for (int count = 0; count < 64; count++) begin
            word = $urandom_range(511);
            write_word(0, word, 0, count[0]);
            for (int p = 0; p < 4; p++) access(1'b0, word_address(0, word, p), 32'd0);
            word = $urandom_range(511);
            write_word(2, word, 0, count[1]);
            for (int p = 0; p < 4; p++) access(1'b0, word_address(2, word, p), 32'd0);
            word  = $urandom_range(63);
            macro = $urandom_range(3);
            write_word(1, word, macro, count[0]);
            for (int p = 0; p < 8; p++) access(1'b0, word_address(1, word, 8 * macro + p), 32'd0);
        end

        // Random mix: parts of words, commits with parts left from other
        // memories, reads, and offsets 0x6000 and up
        for (int count = 0; count < ACCESSES; count++) begin
            choice = $urandom_range(99);
            region = $urandom_range(2);
            if (choice < 10) begin
                region = 3 + $urandom_range(4);
                access($urandom_range(1), {3'(region), 11'($urandom)}, $urandom);
            end else if (choice < 45) begin
                access(1'b1, (region == 1) ? {3'd1, 11'($urandom)} : {3'(region), 11'($urandom)}, $urandom);
            end else if (choice < 55) begin
                write_word(region, (region == 1) ? $urandom_range(63) : $urandom_range(511), $urandom_range(3), 1'b1);
            end else begin
                access(1'b0, {3'(region), 11'($urandom)}, 32'd0);
            end
        end

        // Every word the target committed
        for (int w = 0; w < 512; w++) begin
            if (weight_model[w] !== weight_reference[w]) fail($sformatf("weight word %0d", w));
            if (latent_model[w] !== latent_reference[w]) fail($sformatf("latent word %0d", w));
        end
        for (int k = 0; k < 4; k++) begin
            for (int r = 0; r < 64; r++) begin
                if (cdf_model[k][r] !== cdf_reference[k][r]) fail($sformatf("CDF macro %0d row %0d", k, r));
            end
        end

        $display("INFO %0d writes, %0d word and %0d CDF commits, %0d reads checked", writes_done, expected_commits,
                 expected_cdf_commits, reads_checked);
        if (errors == 0) begin
            $display("PASS tb_epn_reg_target: %0d accesses checked", accesses_done);
            $finish;
        end else begin
            $display("FAIL tb_epn_reg_target: %0d errors", errors);
            $fatal(1);
        end
    end

endmodule
