// ============================================================================
// epn_weight_memory.v : weight and parameter SRAMs with arbitration
// ============================================================================
module epn_weight_memory (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         stream_valid,
    input  wire [8:0]   stream_addr,
    output wire [127:0] stream_data,

    input  wire         param_valid,
    input  wire [8:0]   param_addr,
    output wire         param_grant,
    output reg          param_return,
    output wire [127:0] param_data,

    input  wire         offset_valid,
    input  wire [8:0]   offset_addr,
    output wire         offset_grant,
    output reg          offset_return,
    output wire [127:0] offset_data,

    input  wire         host_valid,
    input  wire         host_write,
    input  wire [8:0]   host_addr,
    input  wire [127:0] host_wdata,
    output reg          host_return,
    output wire [127:0] host_data
);

    // ------------------------------------------------------------------------
    // Port arbitration, per macro (word bit 0)
    // ------------------------------------------------------------------------
    // The weight stream reads consecutive words, so it alternates macros
    // and leaves each macro free at least every other cycle for parameter
    // and offset reads. Host access only happens while the engine is idle
    // and is left out of the grants.
    wire [1:0] host_hit;
    wire [1:0] stream_hit;
    wire [1:0] param_hit;
    wire [1:0] offset_hit;
    wire [1:0] macro_ce;
    wire [1:0] macro_we;
    wire [7:0] macro_addr [0:1];
    wire [127:0] macro_rdata [0:1];

    genvar m;
    generate
        for (m = 0; m < 2; m = m + 1) begin : macro
            assign host_hit[m]   = host_valid && host_addr[0] == m;
            assign stream_hit[m] = stream_valid && stream_addr[0] == m;
            assign param_hit[m]  = param_valid && param_addr[0] == m && !stream_hit[m];
            assign offset_hit[m] = offset_valid && offset_addr[0] == m &&
                                   !stream_hit[m] && !param_hit[m];

            assign macro_ce[m] = host_hit[m] || stream_hit[m] || param_hit[m] || offset_hit[m];
            assign macro_we[m] = host_hit[m] && host_write;
            assign macro_addr[m] = host_hit[m]   ? host_addr[8:1]   :
                                   stream_hit[m] ? stream_addr[8:1] :
                                   param_hit[m]  ? param_addr[8:1]  :
                                                   offset_addr[8:1];

            epn_sram_256x128 u_sram (
                .clk   (clk),
                .ce    (macro_ce[m]),
                .we    (macro_we[m]),
                .addr  (macro_addr[m]),
                .wdata (host_wdata),
                .rdata (macro_rdata[m])
            );
        end
    endgenerate

    assign param_grant  = |param_hit;
    assign offset_grant = |offset_hit;

    // ------------------------------------------------------------------------
    // Read data steering
    // ------------------------------------------------------------------------
    reg stream_macro;
    reg param_macro;
    reg offset_macro;
    reg host_macro;

    always @(posedge clk) begin
        if (!rst_n) begin
            param_return  <= 1'b0;
            offset_return <= 1'b0;
            host_return   <= 1'b0;
        end else begin
            param_return  <= param_grant;
            offset_return <= offset_grant;
            host_return   <= host_valid;
        end
        stream_macro <= stream_addr[0];
        param_macro  <= param_hit[1];
        offset_macro <= offset_hit[1];
        host_macro   <= host_addr[0];
    end

    assign stream_data = stream_macro ? macro_rdata[1] : macro_rdata[0];
    assign param_data  = param_macro  ? macro_rdata[1] : macro_rdata[0];
    assign offset_data = offset_macro ? macro_rdata[1] : macro_rdata[0];
    assign host_data   = host_macro   ? macro_rdata[1] : macro_rdata[0];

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

    host_only_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        host_valid |-> !stream_valid && !param_valid && !offset_valid);

endmodule
