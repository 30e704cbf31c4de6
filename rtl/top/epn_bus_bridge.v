// ============================================================================
// epn_bus_bridge.v : clk half of the register-port crossing
// ============================================================================
module epn_bus_bridge (
    input  wire        clk,
    input  wire        bridge_reset_n,

    input  wire        cross_req,
    input  wire [16:0] cross_addr,
    input  wire        cross_write,
    input  wire [31:0] cross_wdata,
    output reg         cross_ack,
    output reg  [31:0] cross_rdata,
    output reg         cross_error,

    output reg         cmd_valid,
    output reg  [16:0] cmd_addr,
    output reg         cmd_write,
    output reg  [31:0] cmd_wdata,
    input  wire        cmd_idle,
    input  wire        cmd_done,
    input  wire [31:0] cmd_rdata,
    input  wire        cmd_error
);

    reg  pending;
    wire req_sync;

    // ------------------------------------------------------------------------
    // Acknowledge half of the handshake
    // ------------------------------------------------------------------------
    // Both resets must stay low for three hclk periods or more. The hclk half
    // drops cross_req within three hclk edges of either reset asserting, and
    // this synchronizer needs up to three clk edges more to flush it, which
    // ends before this half can leave reset.
    epn_sync u_req_sync (
        .clk      (clk),
        .data_in  (cross_req),
        .data_out (req_sync)
    );

    wire take = req_sync && !cross_ack && !pending && cmd_idle;

    always @(posedge clk) begin
        if (!bridge_reset_n) begin
            pending   <= 1'b0;
            cross_ack <= 1'b0;
            cmd_valid <= 1'b0;
        end else begin
            cmd_valid <= take;
            if (take) begin
                pending <= 1'b1;
            end else if (cmd_done) begin
                pending <= 1'b0;
            end
            if (pending && cmd_done) begin
                cross_ack <= 1'b1;
            end else if (!req_sync) begin
                cross_ack <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Held request and response
    // ------------------------------------------------------------------------
    // The request fields are stable while req_sync is high, and the response
    // is stable while cross_ack is high, so both cross without synchronizers.
    always @(posedge clk) begin
        if (take) begin
            cmd_addr  <= cross_addr;
            cmd_write <= cross_write;
            cmd_wdata <= cross_wdata;
        end
        if (pending && cmd_done) begin
            cross_rdata <= cmd_rdata;
            cross_error <= cmd_error;
        end
    end

endmodule
