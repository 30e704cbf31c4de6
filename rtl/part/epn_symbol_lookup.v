// ============================================================================
// epn_symbol_lookup.v : slot to symbol, start and frequency
// ============================================================================
module epn_symbol_lookup (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         slot_valid,
    input  wire [15:0]  slot_data,
    output reg          res_valid,
    output reg  [37:0]  res_data,
    output reg          slot_held,
    input  wire         read_enable,
    input  wire [5:0]   head_index,
    input  wire [5:0]   next_index,
    input  wire [24:0]  head_tag,
    output reg  [24:0]  res_tag,
    input  wire         cdf_valid,
    input  wire         cdf_write,
    input  wire [1:0]   cdf_macro,
    input  wire [5:0]   cdf_addr,
    input  wire [255:0] cdf_wdata,
    output reg          cdf_ready,
    output reg  [255:0] cdf_rdata
);

    reg  [15:0]   slot_value;
    reg           host_read;
    reg           host_return;
    reg  [1:0]    host_macro;
    reg           compare_valid;
    reg  [63:0]   compare_bits;
    reg  [1023:0] row;
    reg  [24:0]   row_tag;
    wire [1023:0] macro_rdata;

    // ------------------------------------------------------------------------
    // Slot register (edge 1)
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_held <= 1'b0;
        end else begin
            slot_held <= slot_valid;
        end
    end

    always @(posedge clk) begin
        if (slot_valid) begin
            slot_value <= slot_data;
        end
    end

    // ------------------------------------------------------------------------
    // CDF macros
    // ------------------------------------------------------------------------
    // The macros capture the row of the slot that arrives on the same edge.
    // While a slot sits in the slot register its entry is still the queue
    // head, so the entry behind the head is addressed.
    wire [5:0] lookup_index = slot_held ? next_index : head_index;
    wire [5:0] macro_addr   = cdf_valid ? cdf_addr : lookup_index;
    wire [3:0] host_select;
    wire [3:0] macro_enable;
    wire [3:0] macro_write;

    assign host_select[0] = cdf_valid && cdf_macro == 2'd0;
    assign host_select[1] = cdf_valid && cdf_macro == 2'd1;
    assign host_select[2] = cdf_valid && cdf_macro == 2'd2;
    assign host_select[3] = cdf_valid && cdf_macro == 2'd3;

    assign macro_enable = host_select | {4{read_enable}};
    assign macro_write  = host_select & {4{cdf_write}};

    epn_sram_64x256 u_cdf0 (
        .clk   (clk),
        .ce    (macro_enable[0]),
        .we    (macro_write[0]),
        .addr  (macro_addr),
        .wdata (cdf_wdata),
        .rdata (macro_rdata[255:0])
    );

    epn_sram_64x256 u_cdf1 (
        .clk   (clk),
        .ce    (macro_enable[1]),
        .we    (macro_write[1]),
        .addr  (macro_addr),
        .wdata (cdf_wdata),
        .rdata (macro_rdata[511:256])
    );

    epn_sram_64x256 u_cdf2 (
        .clk   (clk),
        .ce    (macro_enable[2]),
        .we    (macro_write[2]),
        .addr  (macro_addr),
        .wdata (cdf_wdata),
        .rdata (macro_rdata[767:512])
    );

    epn_sram_64x256 u_cdf3 (
        .clk   (clk),
        .ce    (macro_enable[3]),
        .we    (macro_write[3]),
        .addr  (macro_addr),
        .wdata (cdf_wdata),
        .rdata (macro_rdata[1023:768])
    );

    // ------------------------------------------------------------------------
    // Comparison and row registers (edge 2)
    // ------------------------------------------------------------------------
    wire [63:0] compare_next;
    wire        row_clk;

    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_compare
            assign compare_next[entry] = macro_rdata[16*entry +: 16] <= slot_value;
        end
    endgenerate

    epn_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (slot_held || host_read),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
    );

    always @(posedge row_clk) begin
        compare_bits <= compare_next;
        row          <= macro_rdata;
        row_tag      <= head_tag;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= slot_held;
        end
    end

    // ------------------------------------------------------------------------
    // Symbol, start and frequency (edge 3)
    // ------------------------------------------------------------------------
    // The comparison bits of a monotonic row are a run of ones from entry 0,
    // so the symbol is the last one of the run. cdf[64] reads as 0, which
    // gives 65536 - cdf[63] modulo 2^16 for the top symbol.
    wire [63:0] symbol_hot = compare_bits & ~{1'b0, compare_bits[63:1]};
    wire [15:0] frequency;
    reg  [5:0]  symbol;
    reg  [15:0] start;
    reg  [15:0] limit;
    integer     s;

    always @(*) begin
        symbol = 6'd0;
        start  = 16'd0;
        limit  = 16'd0;
        for (s = 0; s < 64; s = s + 1) begin
            symbol = symbol | ({6{symbol_hot[s]}} & s[5:0]);
            start  = start | ({16{symbol_hot[s]}} & row[16*s +: 16]);
        end
        for (s = 0; s < 63; s = s + 1) begin
            limit = limit | ({16{symbol_hot[s]}} & row[16*s+16 +: 16]);
        end
    end

    assign frequency = limit - start;

    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= compare_valid;
        end
    end

    // The result register is clock gated rather than load enabled, which
    // keeps a mux level out of the longest path of the lookup.
    wire result_clk;

    epn_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (compare_valid),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        res_data <= {symbol, start, frequency};
        res_tag  <= row_tag;
    end

    // ------------------------------------------------------------------------
    // Host access
    // ------------------------------------------------------------------------
    // A host read returns through the row register, which keeps extra load
    // off the macro outputs that feed the comparators.
    wire return_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            host_read   <= 1'b0;
            host_return <= 1'b0;
            cdf_ready   <= 1'b0;
        end else begin
            host_read   <= cdf_valid && !cdf_write;
            host_return <= host_read;
            cdf_ready   <= host_return || (cdf_valid && cdf_write);
        end
    end

    always @(posedge clk) begin
        if (cdf_valid) begin
            host_macro <= cdf_macro;
        end
    end

    epn_clock_gate u_return_gate (
        .clk       (clk),
        .enable    (host_return),
        .scan_en   (scan_en),
        .gated_clk (return_clk)
    );

    always @(posedge return_clk) begin
        cdf_rdata <= row[256*host_macro +: 256];
    end

endmodule
