// ============================================================================
// epn_part.v : partition master, compute and lookup sides
// ============================================================================
module epn_part #(
    parameter LANES       = 8,
    parameter SCAN_CHAINS = 39
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   hyp_valid,
    input  wire [255:0]           hyp_data,
    output wire                   hyp_free,
    output wire                   gout_valid,
    output wire [127:0]           gout_data,
    output wire                   gout_hold,
    input  wire                   gin_valid,
    input  wire [511:0]           gin_data,
    input  wire                   gin_stall,
    output wire                   lat_valid,
    output wire [127:0]           lat_data,
    input  wire                   lat_free,
    input  wire                   slot_valid,
    input  wire [15:0]            slot_data,
    output wire                   slot_credit,
    output wire                   res_valid,
    output wire [37:0]            res_data,
    input  wire                   reg_valid,
    input  wire                   reg_write,
    input  wire [13:0]            reg_addr,
    input  wire [31:0]            reg_wdata,
    output wire                   reg_ready,
    output wire [31:0]            reg_rdata,
    input  wire                   reg_start,
    input  wire [7:0]             reg_width,
    input  wire [11:0]            reg_height,
    input  wire                   scan_en,
    input  wire                   test_mode,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out
);

    // ------------------------------------------------------------------------
    // Reset pin register
    // ------------------------------------------------------------------------
    // Every unit takes its synchronous reset from this one register, so the
    // whole partition enters and leaves reset on the same edge.
    reg part_rst_n;

    always @(posedge clk) begin
        part_rst_n <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Internal interfaces
    // ------------------------------------------------------------------------
    wire         idx_valid;
    wire [5:0]   idx_index;
    wire [12:0]  idx_mean;
    wire [7:0]   idx_offset;
    wire [8:0]   idx_addr;
    wire         idx_anchor;
    wire         idx_last;
    wire         idx_pop;

    wire         lw_valid;
    wire [8:0]   lw_addr;
    wire [127:0] lw_data;
    wire         lw_anchor;

    wire         mem_valid;
    wire         mem_write;
    wire         mem_sel;
    wire [8:0]   mem_addr;
    wire [127:0] mem_wdata;
    wire         mem_ready;
    wire [127:0] mem_rdata;

    wire         cdf_valid;
    wire         cdf_write;
    wire [1:0]   cdf_macro;
    wire [5:0]   cdf_addr;
    wire [255:0] cdf_wdata;
    wire         cdf_ready;
    wire [255:0] cdf_rdata;

    // ------------------------------------------------------------------------
    // Compute side
    // ------------------------------------------------------------------------
    epn_compute #(
        .LANES (LANES)
    ) u_compute (
        .clk        (clk),
        .rst_n      (part_rst_n),
        .scan_en    (scan_en),
        .hyp_valid  (hyp_valid),
        .hyp_data   (hyp_data),
        .hyp_free   (hyp_free),
        .gout_valid (gout_valid),
        .gout_data  (gout_data),
        .gout_hold  (gout_hold),
        .gin_valid  (gin_valid),
        .gin_data   (gin_data),
        .gin_stall  (gin_stall),
        .start      (reg_start),
        .width      (reg_width),
        .height     (reg_height),
        .idx_valid  (idx_valid),
        .idx_index  (idx_index),
        .idx_mean   (idx_mean),
        .idx_offset (idx_offset),
        .idx_addr   (idx_addr),
        .idx_anchor (idx_anchor),
        .idx_last   (idx_last),
        .idx_pop    (idx_pop),
        .lw_valid   (lw_valid),
        .lw_addr    (lw_addr),
        .lw_data    (lw_data),
        .lw_anchor  (lw_anchor),
        .mem_valid  (mem_valid),
        .mem_write  (mem_write),
        .mem_sel    (mem_sel),
        .mem_addr   (mem_addr),
        .mem_wdata  (mem_wdata),
        .mem_ready  (mem_ready),
        .mem_rdata  (mem_rdata)
    );

    // ------------------------------------------------------------------------
    // Lookup side
    // ------------------------------------------------------------------------
    epn_lookup u_lookup (
        .clk         (clk),
        .rst_n       (part_rst_n),
        .scan_en     (scan_en),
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

    epn_reg_target u_reg_target (
        .clk       (clk),
        .rst_n     (part_rst_n),
        .scan_en   (scan_en),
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

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------
    // Scan chains are stitched in layout. test_mode has no user here, because
    // the partition has no reset synchronizer.
    assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
