// ============================================================================
// tb_epn_mean_round.sv : mean rounding unit testbench
// ============================================================================
`timescale 1ns / 1ps

module tb_epn_mean_round;

    reg  [15:0] mean;
    wire [12:0] mean_int;

    epn_mean_round dut (
        .mean     (mean),
        .mean_int (mean_int)
    );

    function automatic longint reference(input longint value);
        begin
            return (value + 8) >>> 4;
        end
    endfunction

    integer errors;
    integer checked;

    task automatic check(input int value, input int expected);
        begin
            mean = 16'(value);
            #1;
            checked = checked + 1;
            if (mean_int !== 13'(expected)) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("FAIL mean %0d: mean_int %0d, expected %0d", value, $signed(mean_int), expected);
                end
            end
        end
    endtask

    int value;

    initial begin
        errors  = 0;
        checked = 0;

        // Range ends and ties
        check(32759, 2047);
        check(32760, 2048);
        check(32767, 2048);
        check(-32768, -2048);
        check(-32761, -2048);
        check(-32760, -2047);
        check(7, 0);
        check(8, 1);
        check(-8, 0);
        check(-9, -1);
        check(-24, -1);
        check(-25, -2);

        // Every mean against the reference
        for (value = -32768; value < 32768; value = value + 1) begin
            check(value, int'(reference(longint'(value))));
        end

        if (errors == 0) begin
            $display("PASS tb_epn_mean_round: %0d values checked", checked);
            $finish;
        end else begin
            $display("FAIL tb_epn_mean_round: %0d errors in %0d values", errors, checked);
            $fatal(1);
        end
    end

endmodule
