// ============================================================================
// epn_gather.v : all-gather register and layer barrier
// ============================================================================
module epn_gather (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   gout_valid,
    input  wire [511:0] gout_data,
    input  wire [3:0]   gout_hold,

    output reg          gin_valid,
    output reg  [511:0] gin_data,
    output reg          gin_stall
);

    // ------------------------------------------------------------------------
    // Gather stage
    // ------------------------------------------------------------------------
    // The partitions start every layer on the same edge, so the four
    // gout_valid pulses coincide. The data register loads every cycle
    // because the partitions take gin_data only with gin_valid.
    always @(posedge clk) begin
        gin_data <= gout_data;
    end

    // The stall resets high, so no layer starts before every partition has
    // released its hold.
    always @(posedge clk) begin
        if (!rst_n) begin
            gin_valid <= 1'b0;
            gin_stall <= 1'b1;
        end else begin
            gin_valid <= &gout_valid;
            gin_stall <= |gout_hold;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // The checks hold from the first reset on. Before it every register may
    // start with any value, the aligned reset among them.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (gout_valid == 4'b0000 || gout_valid == 4'b1111);
        end
    end

endmodule
