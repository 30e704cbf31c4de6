// ============================================================================
// epn_latent_former.v : latent sum, saturation and word assembly
// ============================================================================
module epn_latent_former (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clear,
    input  wire         result_valid,
    input  wire [5:0]   result_symbol,
    input  wire [13:0]  result_bias,
    input  wire [8:0]   result_addr,
    input  wire         result_anchor,
    input  wire         result_last,
    output reg          lat_valid,
    output wire [127:0] lat_data,
    output reg          lw_valid,
    output reg  [8:0]   lw_addr,
    output wire [127:0] lw_data,
    output reg          lw_anchor
);

    // ------------------------------------------------------------------------
    // Latent sum
    // ------------------------------------------------------------------------
    // The bias is mean - offset of the entry. The sum lies within -2175..2239
    // and cannot overflow 14 bits.
    wire signed [13:0] sum = $signed({8'd0, result_symbol}) + $signed(result_bias);

    reg  [7:0] latent;

    always @(*) begin
        if (sum > 14'sd127) begin
            latent = 8'h7F;
        end else if (sum < -14'sd128) begin
            latent = 8'h80;
        end else begin
            latent = sum[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Word assembly (edge 4)
    // ------------------------------------------------------------------------
    // Entries arrive in channel order, so byte j is channel j of the position.
    reg [3:0] channel;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            channel <= 4'd0;
        end else if (result_valid) begin
            channel <= result_last ? 4'd0 : channel + 4'd1;
        end
    end

    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : g_byte
            localparam [3:0] CHANNEL = index;

            wire      byte_clk;
            reg [7:0] byte_data;

            epn_clock_gate u_gate (
                .clk       (clk),
                .enable    (result_valid && channel == CHANNEL),
                .scan_en   (scan_en),
                .gated_clk (byte_clk)
            );

            always @(posedge byte_clk) begin
                byte_data <= latent;
            end

            assign lat_data[8*index +: 8] = byte_data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Latent output and latent write
    // ------------------------------------------------------------------------
    wire word_done = result_valid && result_last;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            lat_valid <= 1'b0;
            lw_valid  <= 1'b0;
        end else begin
            lat_valid <= word_done;
            lw_valid  <= word_done;
        end
    end

    always @(posedge clk) begin
        if (word_done) begin
            lw_addr   <= result_addr;
            lw_anchor <= result_anchor;
        end
    end

    // The byte registers hold a finished word for the cycle of the pulse,
    // which is all that both receivers sample.
    assign lw_data = lat_data;

endmodule
