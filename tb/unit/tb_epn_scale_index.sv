// ============================================================================
// tb_epn_scale_index.sv : scale-to-index unit testbench
// ============================================================================
`timescale 1ns / 1ps

module tb_epn_scale_index;

    reg  [15:0] scale;
    wire [5:0]  index;

    epn_scale_index dut (
        .scale (scale),
        .index (index)
    );

    // Leading one e, then bits e-1 and e-2 with zeros below bit 0
    function automatic int reference(input longint value);
        int position;
        begin
            if (value < 2) begin
                return 0;
            end
            position = 0;
            while ((value >> (position + 1)) != 0) begin
                position = position + 1;
            end
            return 4 * position + int'(((value << 2) >> position) & 3);
        end
    endfunction

    integer errors;
    integer checked;

    task automatic check(input int value, input int expected);
        begin
            scale = 16'(value);
            #1;
            checked = checked + 1;
            if (index !== 6'(expected)) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("FAIL scale %0d: index %0d, expected %0d", value, index, expected);
                end
            end
        end
    endtask

    int directed_scale [0:7];
    int directed_index [0:7];
    int value;
    int exponent;

    initial begin
        errors  = 0;
        checked = 0;

        // Small scales, typed in from the index table
        directed_index[0] = 0;
        directed_index[1] = 0;
        directed_index[2] = 4;
        directed_index[3] = 6;
        directed_index[4] = 8;
        directed_index[5] = 9;
        directed_index[6] = 10;
        directed_index[7] = 11;
        for (value = 0; value < 8; value = value + 1) begin
            directed_scale[value] = value;
            check(directed_scale[value], directed_index[value]);
        end

        // Powers of two and full scale
        check(1, 0);
        for (exponent = 1; exponent < 16; exponent = exponent + 1) begin
            check(1 << exponent, 4 * exponent);
        end
        check(65535, 63);

        // Every scale against the reference
        for (value = 0; value < 65536; value = value + 1) begin
            check(value, reference(longint'(value)));
        end

        if (errors == 0) begin
            $display("PASS tb_epn_scale_index: %0d values checked", checked);
            $finish;
        end else begin
            $display("FAIL tb_epn_scale_index: %0d errors in %0d values", errors, checked);
            $fatal(1);
        end
    end

endmodule
