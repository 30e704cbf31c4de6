// ============================================================================
// tb_epn_requant.sv : requantization unit testbench
// ============================================================================
`timescale 1ns / 1ps

module tb_epn_requant;

    localparam RQ_LATENCY   = 5;
    localparam RANDOM_COUNT = 40000;
    localparam HISTORY      = 1024;

    reg         clk;
    reg         rst_n;
    reg         in_valid;
    reg  [31:0] in_acc;
    reg  [15:0] in_mult;
    reg  [5:0]  in_shift;
    reg  [1:0]  in_mode;
    reg  [7:0]  in_tag;
    wire        out_valid;
    wire [15:0] out_value;
    wire [1:0]  out_mode;
    wire [7:0]  out_tag;

    epn_requant dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_acc    (in_acc),
        .in_mult   (in_mult),
        .in_shift  (in_shift),
        .in_mode   (in_mode),
        .in_tag    (in_tag),
        .out_valid (out_valid),
        .out_value (out_value),
        .out_mode  (out_mode),
        .out_tag   (out_tag)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------
    function automatic [15:0] reference(input [31:0] acc, input [15:0] mult, input [5:0] shift, input [1:0] mode);
        longint product;
        longint rounded;
        begin
            product = longint'($signed(acc)) * longint'({16'd0, mult});
            if (shift == 0) begin
                rounded = product;
            end else begin
                rounded = (product + (64'sd1 <<< (shift - 1))) >>> shift;
            end
            if (mode == 2'd0) begin
                if (rounded < 0) begin
                    rounded = 0;
                end else if (rounded > 127) begin
                    rounded = 127;
                end
            end else if (mode == 2'd1) begin
                if (rounded < -32768) begin
                    rounded = -32768;
                end else if (rounded > 32767) begin
                    rounded = 32767;
                end
            end else begin
                if (rounded < 0) begin
                    rounded = 0;
                end else if (rounded > 65535) begin
                    rounded = 65535;
                end
            end
            reference = rounded[15:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------
    reg         expect_valid [0:HISTORY-1];
    reg  [15:0] expect_value [0:HISTORY-1];
    reg  [1:0]  expect_mode  [0:HISTORY-1];
    reg  [7:0]  expect_tag   [0:HISTORY-1];

    integer cycle;
    integer checked;
    integer errors;
    integer slot;
    integer killed;

    initial begin
        cycle   = 0;
        checked = 0;
        errors  = 0;
    end

    // Outputs are read before the edge updates them, so the entry pushed
    // RQ_LATENCY edges earlier is the one due now.
    always @(posedge clk) begin
        if (cycle >= RQ_LATENCY) begin
            slot = (cycle - RQ_LATENCY) % HISTORY;
            if (out_valid !== expect_valid[slot]) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("FAIL cycle %0d: out_valid %b, expected %b", cycle, out_valid, expect_valid[slot]);
                end
            end else if (expect_valid[slot]) begin
                checked = checked + 1;
                if (out_value !== expect_value[slot] || out_mode !== expect_mode[slot] || out_tag !== expect_tag[slot]) begin
                    errors = errors + 1;
                    if (errors <= 10) begin
                        $display("FAIL cycle %0d: value %h mode %0d tag %h, expected %h mode %0d tag %h",
                                 cycle, out_value, out_mode, out_tag,
                                 expect_value[slot], expect_mode[slot], expect_tag[slot]);
                    end
                end
            end
        end

        slot = cycle % HISTORY;
        expect_valid[slot] = rst_n && in_valid;
        expect_value[slot] = reference(in_acc, in_mult, in_shift, in_mode);
        expect_mode[slot]  = in_mode;
        expect_tag[slot]   = in_tag;

        // A reset edge clears every stage, including the entry just pushed.
        if (!rst_n) begin
            for (killed = 0; killed < RQ_LATENCY; killed = killed + 1) begin
                if (cycle - killed >= 0) begin
                    expect_valid[(cycle - killed) % HISTORY] = 1'b0;
                end
            end
        end

        cycle = cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    task automatic send(input int acc, input int mult, input int shift, input int mode);
        begin
            @(negedge clk);
            in_valid = 1'b1;
            in_acc   = acc;
            in_mult  = 16'(mult);
            in_shift = 6'(shift);
            in_mode  = 2'(mode);
            in_tag   = 8'($urandom);
        end
    endtask

    task automatic idle(input integer count);
        integer index;
        begin
            for (index = 0; index < count; index = index + 1) begin
                @(negedge clk);
                in_valid = 1'b0;
                in_acc   = $urandom;
                in_mult  = 16'($urandom);
                in_shift = 6'($urandom);
                in_mode  = 2'($urandom);
                in_tag   = 8'($urandom);
            end
        end
    endtask

    function automatic [31:0] random_acc();
        reg [31:0] value;
        integer    width;
        begin
            width = $urandom_range(32, 1);
            value = $urandom;
            if (width < 32) begin
                value = $signed(value << (32 - width)) >>> (32 - width);
            end
            random_acc = value;
        end
    endfunction

    int edge_acc   [0:8];
    int edge_mult  [0:4];
    int edge_shift [0:9];

    integer a;
    integer m;
    integer s;
    integer mode;
    integer index;
    integer tie_shift;
    integer odd;
    int        tie_mult;
    longint    tie_acc;

    initial begin
        edge_acc[0] = 32'h7FFF_FFFF;
        edge_acc[1] = 32'h8000_0000;
        edge_acc[2] = 32'h8000_0001;
        edge_acc[3] = 32'h7FFF_FFFE;
        edge_acc[4] = 32'h0000_0000;
        edge_acc[5] = 32'h0000_0001;
        edge_acc[6] = 32'hFFFF_FFFF;
        edge_acc[7] = 32'h0000_0080;
        edge_acc[8] = 32'hFFFF_FF80;

        edge_mult[0] = 0;
        edge_mult[1] = 1;
        edge_mult[2] = 65535;
        edge_mult[3] = 32768;
        edge_mult[4] = 255;

        edge_shift[0] = 0;
        edge_shift[1] = 1;
        edge_shift[2] = 31;
        edge_shift[3] = 47;
        edge_shift[4] = 63;
        edge_shift[5] = 2;
        edge_shift[6] = 16;
        edge_shift[7] = 46;
        edge_shift[8] = 48;
        edge_shift[9] = 49;

        rst_n    = 1'b0;
        in_valid = 1'b0;
        in_acc   = 32'd0;
        in_mult  = 16'd0;
        in_shift = 6'd0;
        in_mode  = 2'd0;
        in_tag   = 8'd0;
        idle(8);
        @(negedge clk);
        rst_n = 1'b1;

        // Directed corners
        for (a = 0; a < 9; a = a + 1) begin
            for (m = 0; m < 5; m = m + 1) begin
                for (s = 0; s < 10; s = s + 1) begin
                    for (mode = 0; mode < 4; mode = mode + 1) begin
                        send(edge_acc[a], edge_mult[m], edge_shift[s], mode);
                    end
                end
            end
        end
        idle(3);

        // Every shift on full-scale products
        for (s = 0; s < 64; s = s + 1) begin
            for (mode = 0; mode < 3; mode = mode + 1) begin
                send(32'h7FFF_FFFF, 65535, s, mode);
                send(32'h8000_0000, 65535, s, mode);
                send(random_acc(), $urandom, s, mode);
            end
        end

        // Exact ties at every shift, where the product can hold one
        for (tie_shift = 1; tie_shift < 48; tie_shift = tie_shift + 1) begin
            for (odd = -7; odd <= 7; odd = odd + 2) begin
                tie_mult = (tie_shift > 16) ? 32768 : (1 << (tie_shift - 1));
                tie_acc  = (longint'(odd) <<< (tie_shift - 1)) / longint'(tie_mult);
                if (tie_acc >= -64'sd2147483648 && tie_acc <= 64'sd2147483647) begin
                    send(tie_acc[31:0], tie_mult, tie_shift, 1);
                end
            end
        end

        // Reset in flight
        for (index = 0; index < 6; index = index + 1) begin
            send(random_acc(), $urandom, $urandom_range(20, 0), $urandom_range(2, 0));
        end
        @(negedge clk);
        rst_n = 1'b0;
        in_valid = 1'b1;
        @(negedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        in_valid = 1'b0;

        // Random stream with gaps
        for (index = 0; index < RANDOM_COUNT; index = index + 1) begin
            send(random_acc(), $urandom, $urandom_range(40, 0), $urandom_range(3, 0));
            if ($urandom_range(7, 0) == 0) begin
                idle($urandom_range(3, 1));
            end
        end
        idle(RQ_LATENCY + 2);

        if (errors == 0 && checked > 0) begin
            $display("PASS tb_epn_requant: %0d results checked", checked);
            $finish;
        end else begin
            $display("FAIL tb_epn_requant: %0d errors in %0d results", errors, checked);
            $fatal(1);
        end
    end

endmodule
