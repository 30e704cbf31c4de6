// ============================================================================
// epn_reset_ctrl.v : reset synchronizers and aligned resets for both clocks
// ============================================================================
module epn_reset_ctrl (
    input  wire       clk,
    input  wire       hclk,
    input  wire       rst_n,
    input  wire       hresetn,
    input  wire       test_mode,
    output reg        main_reset_n,
    output reg        main_fabric_reset_n,
    output reg  [3:0] part_reset_n,
    output reg        fabric_reset_n,
    output reg        fabric_main_reset_n
);

    wire main_sync_n;
    wire main_fabric_sync_n;
    wire fabric_sync_n;
    wire fabric_main_sync_n;

    reg  main_aligned_n;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------
    epn_reset_sync u_main_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (main_sync_n)
    );

    epn_reset_sync u_main_fabric_sync (
        .clk       (clk),
        .rst_in_n  (hresetn),
        .test_mode (test_mode),
        .rst_out_n (main_fabric_sync_n)
    );

    epn_reset_sync u_fabric_sync (
        .clk       (hclk),
        .rst_in_n  (hresetn),
        .test_mode (test_mode),
        .rst_out_n (fabric_sync_n)
    );

    epn_reset_sync u_fabric_main_sync (
        .clk       (hclk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (fabric_main_sync_n)
    );

    // ------------------------------------------------------------------------
    // Aligning registers
    // ------------------------------------------------------------------------
    // One copy of the clk register is placed at the pins of each partition,
    // which registers rst_n once more. The spine takes its reset through a
    // matching second register, so spine and partitions enter and leave reset
    // on the same edge.
    always @(posedge clk) begin
        main_aligned_n      <= main_sync_n;
        main_reset_n        <= main_aligned_n;
        main_fabric_reset_n <= main_fabric_sync_n;
        part_reset_n        <= {4{main_sync_n}};
    end

    always @(posedge hclk) begin
        fabric_reset_n      <= fabric_sync_n;
        fabric_main_reset_n <= fabric_main_sync_n;
    end

endmodule
