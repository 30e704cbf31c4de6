// ============================================================================
// epn_lookup.v : partition lookup side
// ============================================================================
module epn_lookup (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         reg_start,
    input  wire         slot_valid,
    input  wire [15:0]  slot_data,
    output wire         slot_credit,
    output wire         res_valid,
    output wire [37:0]  res_data,
    output wire         lat_valid,
    output wire [127:0] lat_data,
    input  wire         lat_free,
    input  wire         idx_valid,
    input  wire [5:0]   idx_index,
    input  wire [12:0]  idx_mean,
    input  wire [7:0]   idx_offset,
    input  wire [8:0]   idx_addr,
    input  wire         idx_anchor,
    input  wire         idx_last,
    output wire         idx_pop,
    output wire         lw_valid,
    output wire [8:0]   lw_addr,
    output wire [127:0] lw_data,
    output wire         lw_anchor,
    input  wire         cdf_valid,
    input  wire         cdf_write,
    input  wire [1:0]   cdf_macro,
    input  wire [5:0]   cdf_addr,
    input  wire [255:0] cdf_wdata,
    output wire         cdf_ready,
    output wire [255:0] cdf_rdata
);

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------
    reg start_held;
    reg lat_free_held;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_held    <= 1'b0;
            lat_free_held <= 1'b0;
        end else begin
            start_held    <= reg_start;
            lat_free_held <= lat_free;
        end
    end

    // ------------------------------------------------------------------------
    // Index queue
    // ------------------------------------------------------------------------
    wire        slot_held;
    wire        read_enable;
    wire [37:0] head_entry;
    wire [5:0]  next_index;

    epn_index_queue u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .clear       (start_held),
        .push_valid  (idx_valid),
        .push_entry  ({idx_last, idx_anchor, idx_addr, idx_offset, idx_mean, idx_index}),
        .slot_held   (slot_held),
        .lat_free    (lat_free_held),
        .slot_credit (slot_credit),
        .idx_pop     (idx_pop),
        .read_enable (read_enable),
        .head_entry  (head_entry),
        .next_index  (next_index)
    );

    // ------------------------------------------------------------------------
    // Symbol lookup
    // ------------------------------------------------------------------------
    // The tag carries {last, anchor, addr, mean - offset} of the entry to the
    // latent former, so that only the symbol is added after the lookup.
    wire [13:0] head_bias = {head_entry[18], head_entry[18:6]} - {{6{head_entry[26]}}, head_entry[26:19]};
    wire [24:0] res_tag;

    epn_symbol_lookup u_symbol (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .slot_valid  (slot_valid),
        .slot_data   (slot_data),
        .res_valid   (res_valid),
        .res_data    (res_data),
        .slot_held   (slot_held),
        .read_enable (read_enable),
        .head_index  (head_entry[5:0]),
        .next_index  (next_index),
        .head_tag    ({head_entry[37:27], head_bias}),
        .res_tag     (res_tag),
        .cdf_valid   (cdf_valid),
        .cdf_write   (cdf_write),
        .cdf_macro   (cdf_macro),
        .cdf_addr    (cdf_addr),
        .cdf_wdata   (cdf_wdata),
        .cdf_ready   (cdf_ready),
        .cdf_rdata   (cdf_rdata)
    );

    // ------------------------------------------------------------------------
    // Latent formation
    // ------------------------------------------------------------------------
    epn_latent_former u_latent (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .clear         (start_held),
        .result_valid  (res_valid),
        .result_symbol (res_data[37:32]),
        .result_bias   (res_tag[13:0]),
        .result_addr   (res_tag[22:14]),
        .result_anchor (res_tag[23]),
        .result_last   (res_tag[24]),
        .lat_valid     (lat_valid),
        .lat_data      (lat_data),
        .lw_valid      (lw_valid),
        .lw_addr       (lw_addr),
        .lw_data       (lw_data),
        .lw_anchor     (lw_anchor)
    );

endmodule
