// ============================================================================
// epn_reg_target.v : register-bus target with staging register
// ============================================================================
module epn_reg_target (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [13:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ready,
    output reg  [31:0]  reg_rdata,
    output reg          mem_valid,
    output reg          mem_write,
    output reg          mem_sel,
    output reg  [8:0]   mem_addr,
    output wire [127:0] mem_wdata,
    input  wire         mem_ready,
    input  wire [127:0] mem_rdata,
    output reg          cdf_valid,
    output reg          cdf_write,
    output reg  [1:0]   cdf_macro,
    output reg  [5:0]   cdf_addr,
    output wire [255:0] cdf_wdata,
    input  wire         cdf_ready,
    input  wire [255:0] cdf_rdata
);

    localparam [2:0] REGION_WEIGHT = 3'd0;
    localparam [2:0] REGION_CDF    = 3'd1;
    localparam [2:0] REGION_LATENT = 3'd2;

    // ------------------------------------------------------------------------
    // Request registers
    // ------------------------------------------------------------------------
    reg        request_valid;
    reg        request_write;
    reg [13:0] request_addr;
    reg [31:0] request_wdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= reg_valid;
        end
    end

    always @(posedge clk) begin
        if (reg_valid) begin
            request_write <= reg_write;
            request_addr  <= reg_addr;
            request_wdata <= reg_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    // Word address bits [13:11] select the 8 KiB region. A weight or latent
    // word has 4 parts, a CDF macro word 8, selected by the low bits.
    wire [2:0] region      = request_addr[13:11];
    wire       cdf_region  = region == REGION_CDF;
    wire       mapped      = region == REGION_WEIGHT || cdf_region || region == REGION_LATENT;
    wire [2:0] part        = cdf_region ? request_addr[2:0] : {1'b0, request_addr[1:0]};
    wire       last_part   = cdf_region ? request_addr[2:0] == 3'd7 : request_addr[1:0] == 2'd3;
    wire       stage_write = request_valid && request_write && mapped;
    wire       access      = request_valid && mapped && (!request_write || last_part);
    wire       local_reply = request_valid && !access;

    // ------------------------------------------------------------------------
    // Staging register, one gated clock per part
    // ------------------------------------------------------------------------
    // The macros have no write mask. Parts collect here, and the last part of
    // a word is written on the same edge that starts the commit.
    wire [255:0] staging;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_stage
            localparam [2:0] PART = index;

            wire       part_clk;
            reg [31:0] part_data;

            epn_clock_gate u_gate (
                .clk       (clk),
                .enable    (stage_write && part == PART),
                .scan_en   (scan_en),
                .gated_clk (part_clk)
            );

            always @(posedge part_clk) begin
                part_data <= request_wdata;
            end

            assign staging[32*index +: 32] = part_data;
        end
    endgenerate

    assign mem_wdata = staging[127:0];
    assign cdf_wdata = staging;

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------
    reg mem_pending;
    reg cdf_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            mem_valid   <= 1'b0;
            cdf_valid   <= 1'b0;
            mem_pending <= 1'b0;
            cdf_pending <= 1'b0;
        end else begin
            mem_valid <= access && !cdf_region;
            cdf_valid <= access && cdf_region;
            if (access && !cdf_region) begin
                mem_pending <= 1'b1;
            end else if (mem_ready) begin
                mem_pending <= 1'b0;
            end
            if (access && cdf_region) begin
                cdf_pending <= 1'b1;
            end else if (cdf_ready) begin
                cdf_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (access) begin
            mem_write <= request_write;
            mem_sel   <= region == REGION_LATENT;
            mem_addr  <= request_addr[10:2];
            cdf_write <= request_write;
            cdf_macro <= request_addr[4:3];
            cdf_addr  <= request_addr[10:5];
        end
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------
    wire        mem_done = mem_pending && mem_ready;
    wire        cdf_done = cdf_pending && cdf_ready;
    wire [31:0] mem_part = mem_rdata[32*request_addr[1:0] +: 32];
    wire [31:0] cdf_part = cdf_rdata[32*request_addr[2:0] +: 32];

    always @(posedge clk) begin
        if (!rst_n) begin
            reg_ready <= 1'b0;
        end else begin
            reg_ready <= local_reply || mem_done || cdf_done;
        end
    end

    always @(posedge clk) begin
        if (local_reply || request_write) begin
            reg_rdata <= 32'd0;
        end else if (mem_done) begin
            reg_rdata <= mem_part;
        end else if (cdf_done) begin
            reg_rdata <= cdf_part;
        end
    end

endmodule
