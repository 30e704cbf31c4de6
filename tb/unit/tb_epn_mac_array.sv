// ============================================================================
// tb_epn_mac_array.sv : MAC array unit testbench
// ============================================================================
`timescale 1ns / 1ps

module tb_epn_mac_array #(
    parameter LANES = 16
);

    localparam ROWS          = 8;
    localparam COLS          = LANES / 8;
    localparam MAC_LATENCY   = 3;
    localparam RANDOM_PASSES = 600;
    localparam HISTORY       = 1024;

    reg                    clk;
    reg                    rst_n;
    reg                    mac_valid;
    reg                    mac_first;
    reg                    mac_last;
    reg  [8*COLS-1:0]      act;
    reg  [8*LANES-1:0]     wgt;
    reg  [8*32-1:0]        bias;
    wire                   acc_valid;
    wire [8*32-1:0]        acc;

    epn_mac_array #(
        .LANES (LANES)
    ) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .mac_valid (mac_valid),
        .mac_first (mac_first),
        .mac_last  (mac_last),
        .act       (act),
        .wgt       (wgt),
        .bias      (bias),
        .acc_valid (acc_valid),
        .acc       (acc)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Reference accumulators
    // ------------------------------------------------------------------------
    longint model_acc [0:ROWS-1];

    reg             due_valid [0:HISTORY-1];
    reg [8*32-1:0]  due_acc   [0:HISTORY-1];

    reg [8*32-1:0]  held_acc;
    reg             held;

    integer cycle;
    integer results;
    integer errors;
    integer slot;
    integer row;
    integer col;
    integer killed;
    longint sum;

    initial begin
        cycle   = 0;
        results = 0;
        errors  = 0;
        held    = 1'b0;
    end

    always @(posedge clk) begin

        // Check outputs
        if (cycle >= MAC_LATENCY) begin
            slot = (cycle - MAC_LATENCY) % HISTORY;
            if (acc_valid !== due_valid[slot]) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("FAIL cycle %0d: acc_valid %b, expected %b", cycle, acc_valid, due_valid[slot]);
                end
            end else if (due_valid[slot]) begin
                results  = results + 1;
                held_acc = due_acc[slot];
                held     = 1'b1;
            end
            if (held && acc !== held_acc) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("FAIL cycle %0d: acc %h, expected %h", cycle, acc, held_acc);
                end
            end
        end

        // Model the cycle being sampled
        slot = cycle % HISTORY;
        due_valid[slot] = 1'b0;
        if (rst_n && mac_valid) begin
            for (row = 0; row < ROWS; row = row + 1) begin
                sum = 0;
                for (col = 0; col < COLS; col = col + 1) begin
                    sum = sum + longint'($signed(act[8*col +: 8])) * longint'($signed(wgt[8*(row*COLS+col) +: 8]));
                end
                if (mac_first) begin
                    model_acc[row] = longint'($signed(bias[32*row +: 32])) + sum;
                end else begin
                    model_acc[row] = model_acc[row] + sum;
                end
                model_acc[row] = longint'(int'(model_acc[row]));
                due_acc[slot][32*row +: 32] = model_acc[row][31:0];
            end
            due_valid[slot] = mac_last;
        end

        // A reset edge drops every pass still in the pipeline, and the result
        // register may change without a valid.
        if (!rst_n) begin
            held = 1'b0;
            for (killed = 0; killed < MAC_LATENCY; killed = killed + 1) begin
                if (cycle - killed >= 0) begin
                    due_valid[(cycle - killed) % HISTORY] = 1'b0;
                end
            end
        end

        cycle = cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    localparam DATA_RANDOM   = 0;
    localparam DATA_SMALL    = 1;
    localparam DATA_MOST_POS = 2;
    localparam DATA_MOST_NEG = 3;
    localparam DATA_ZERO     = 4;

    function automatic [8*32-1:0] random_word();
        reg [8*32-1:0] value;
        integer        part;
        begin
            for (part = 0; part < 8; part = part + 1) begin
                value[32*part +: 32] = $urandom;
            end
            random_word = value;
        end
    endfunction

    task automatic drive_data(input integer data_mode);
        integer lane;
        begin
            for (lane = 0; lane < COLS; lane = lane + 1) begin
                case (data_mode)
                    DATA_SMALL:    act[8*lane +: 8] = 8'($urandom_range(6, 0) - 3);
                    DATA_MOST_POS: act[8*lane +: 8] = 8'h80;
                    DATA_MOST_NEG: act[8*lane +: 8] = 8'h80;
                    DATA_ZERO:     act[8*lane +: 8] = 8'h00;
                    default:       act[8*lane +: 8] = 8'($urandom);
                endcase
            end
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                case (data_mode)
                    DATA_SMALL:    wgt[8*lane +: 8] = 8'($urandom_range(6, 0) - 3);
                    DATA_MOST_POS: wgt[8*lane +: 8] = 8'h80;
                    DATA_MOST_NEG: wgt[8*lane +: 8] = 8'h7F;
                    DATA_ZERO:     wgt[8*lane +: 8] = 8'($urandom);
                    default:       wgt[8*lane +: 8] = 8'($urandom);
                endcase
            end
        end
    endtask

    // Cycles without products carry random data and random first and last
    // flags, which the array must ignore.
    task automatic idle(input integer count);
        integer index;
        begin
            for (index = 0; index < count; index = index + 1) begin
                @(negedge clk);
                mac_valid = 1'b0;
                mac_first = 1'($urandom);
                mac_last  = 1'($urandom);
                bias      = random_word();
                drive_data(DATA_RANDOM);
            end
        end
    endtask

    task automatic pass(input integer length, input integer gap_percent, input integer data_mode, input [8*32-1:0] start);
        integer index;
        begin
            for (index = 0; index < length; index = index + 1) begin
                while ($urandom_range(99, 0) < gap_percent) begin
                    idle(1);
                end
                @(negedge clk);
                mac_valid = 1'b1;
                mac_first = (index == 0);
                mac_last  = (index == length - 1);
                bias      = (index == 0) ? start : random_word();
                drive_data(data_mode);
            end
        end
    endtask

    function automatic [8*32-1:0] same_bias(input [31:0] value);
        integer part;
        begin
            for (part = 0; part < 8; part = part + 1) begin
                same_bias[32*part +: 32] = value;
            end
        end
    endfunction

    integer index;
    integer length;

    initial begin
        rst_n     = 1'b0;
        mac_valid = 1'b0;
        mac_first = 1'b0;
        mac_last  = 1'b0;
        act       = '0;
        wgt       = '0;
        bias      = '0;
        idle(6);
        @(negedge clk);
        rst_n = 1'b1;
        mac_valid = 1'b0;

        // Accumulator edges
        pass(1, 0, DATA_ZERO, same_bias(32'h7FFF_FFFF));
        idle(1);
        pass(1, 0, DATA_ZERO, same_bias(32'h8000_0000));
        idle(1);
        pass(1, 0, DATA_MOST_POS, same_bias(32'h8000_0000 - 32'd16384 * COLS));
        idle(1);
        pass(1, 0, DATA_MOST_POS, same_bias(32'h8000_0000 - 32'd16384 * COLS - 32'd1));
        idle(1);
        pass(1, 0, DATA_MOST_NEG, same_bias(32'h8000_0000 + 32'd16256 * COLS));
        idle(1);
        pass(1, 0, DATA_MOST_NEG, same_bias(32'h8000_0000 + 32'd16256 * COLS - 32'd1));
        idle(1);
        pass(72, 0, DATA_MOST_POS, same_bias(32'h7FFF_0000));
        pass(72, 0, DATA_MOST_NEG, same_bias(32'h8000_FFFF));
        pass(300, 10, DATA_MOST_POS, random_word());

        // Shortest legal passes, back to back
        for (index = 0; index < 20; index = index + 1) begin
            pass(2, 0, DATA_RANDOM, random_word());
        end
        idle(4);

        // Reset in flight
        pass(5, 0, DATA_RANDOM, random_word());
        pass(3, 0, DATA_RANDOM, random_word());
        @(negedge clk);
        rst_n     = 1'b0;
        mac_valid = 1'b1;
        mac_first = 1'b1;
        mac_last  = 1'b1;
        idle(2);
        @(negedge clk);
        rst_n = 1'b1;
        mac_valid = 1'b0;
        idle(2);

        // Random passes with gaps
        for (index = 0; index < RANDOM_PASSES; index = index + 1) begin
            length = $urandom_range(80, 1);
            pass(length, $urandom_range(3, 0) * 10, $urandom_range(3, 0) == 0 ? DATA_SMALL : DATA_RANDOM, random_word());
            if (length == 1 || $urandom_range(3, 0) == 0) begin
                idle($urandom_range(3, 1));
            end
        end
        idle(MAC_LATENCY + 3);

        if (errors == 0 && results > 0) begin
            $display("PASS tb_epn_mac_array (LANES %0d): %0d results checked", LANES, results);
            $finish;
        end else begin
            $display("FAIL tb_epn_mac_array (LANES %0d): %0d errors in %0d results", LANES, errors, results);
            $fatal(1);
        end
    end

endmodule
