// ============================================================================
// epn_latent_buffer.v : latent row SRAMs, taps and written flags
// ============================================================================
module epn_latent_buffer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         tap_load,
    input  wire         tap_read,
    input  wire [8:0]   tap_addr,
    input  wire [2:0]   tap_pair,
    output wire [15:0]  tap_pair_data,

    input  wire         lw_valid,
    input  wire [8:0]   lw_addr,
    input  wire [127:0] lw_data,
    input  wire         lw_anchor,

    input  wire         flag_clear,
    input  wire [7:0]   flag_clear_index,
    input  wire [7:0]   flag_index,
    output wire         flag_written,

    input  wire         host_valid,
    input  wire         host_write,
    input  wire [8:0]   host_addr,
    input  wire [127:0] host_wdata,
    output reg          host_return,
    output wire [127:0] host_data
);

    // ------------------------------------------------------------------------
    // Latent write buffer
    // ------------------------------------------------------------------------
    reg         write_pending;
    reg  [8:0]  write_addr;
    reg  [127:0] write_data;
    reg         write_anchor;

    wire [1:0] tap_hit;
    wire [1:0] host_hit;
    wire       write_now = write_pending && !tap_hit[write_addr[0]] && !host_hit[write_addr[0]];

    always @(posedge clk) begin
        if (!rst_n)
            write_pending <= 1'b0;
        else if (lw_valid)
            write_pending <= 1'b1;
        else if (write_now)
            write_pending <= 1'b0;
        if (lw_valid) begin
            write_addr   <= lw_addr;
            write_data   <= lw_data;
            write_anchor <= lw_anchor;
        end
    end

    // ------------------------------------------------------------------------
    // SRAM ports, per macro (column bit 0)
    // ------------------------------------------------------------------------
    wire [1:0]   write_hit;
    wire [1:0]   macro_ce;
    wire [1:0]   macro_we;
    wire [7:0]   macro_addr  [0:1];
    wire [127:0] macro_wdata [0:1];
    wire [127:0] macro_rdata [0:1];

    genvar m;
    generate
        for (m = 0; m < 2; m = m + 1) begin : macro
            assign host_hit[m]  = host_valid && host_addr[0] == m;
            assign tap_hit[m]   = tap_read && tap_addr[0] == m;
            assign write_hit[m] = write_now && write_addr[0] == m;

            assign macro_ce[m]    = host_hit[m] || tap_hit[m] || write_hit[m];
            assign macro_we[m]    = host_hit[m] ? host_write : write_hit[m];
            assign macro_addr[m]  = host_hit[m] ? host_addr[8:1] :
                                    tap_hit[m]  ? tap_addr[8:1]  :
                                                  write_addr[8:1];
            assign macro_wdata[m] = host_hit[m] ? host_wdata : write_data;

            epn_sram_256x128 u_sram (
                .clk   (clk),
                .ce    (macro_ce[m]),
                .we    (macro_we[m]),
                .addr  (macro_addr[m]),
                .wdata (macro_wdata[m]),
                .rdata (macro_rdata[m])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Tap holding register
    // ------------------------------------------------------------------------
    reg         tap_load_q;
    reg         tap_read_q;
    reg         tap_macro_q;
    reg [127:0] tap_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            tap_load_q <= 1'b0;
            tap_read_q <= 1'b0;
        end else begin
            tap_load_q <= tap_load;
            tap_read_q <= tap_read;
        end
        tap_macro_q <= tap_addr[0];
        if (tap_load_q)
            tap_word <= tap_read_q ? macro_rdata[tap_macro_q] : 128'd0;
    end

    assign tap_pair_data = tap_word[16*tap_pair +: 16];

    // ------------------------------------------------------------------------
    // Host read data
    // ------------------------------------------------------------------------
    reg host_macro;

    always @(posedge clk) begin
        if (!rst_n)
            host_return <= 1'b0;
        else
            host_return <= host_valid;
        host_macro <= host_addr[0];
    end

    assign host_data = macro_rdata[host_macro];

    // ------------------------------------------------------------------------
    // Anchor written flags
    // ------------------------------------------------------------------------
    // One flag per anchor word, indexed {row mod 4, column / 2}. The flag is
    // set on the edge that writes the word and cleared when the head of the
    // word's next position starts.
    reg  [255:0] written;

    wire [7:0] write_index = {write_addr[8:7], write_addr[6:1]};
    wire       flag_set    = write_now && write_anchor;

    always @(posedge clk) begin
        if (!rst_n) begin
            written <= 256'd0;
        end else begin
            if (flag_clear)
                written[flag_clear_index] <= 1'b0;
            if (flag_set)
                written[write_index] <= 1'b1;
        end
    end

    assign flag_written = written[flag_index];

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // The assertions hold from the first reset on. Before it every register
    // may start with any value, the reset registers among them.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    latent_buffer_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        lw_valid |-> (!write_pending || write_now));

    flag_set_clear_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        (flag_set && flag_clear) |-> write_index != flag_clear_index);

    host_not_with_taps: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        host_valid |-> !tap_read);

endmodule
