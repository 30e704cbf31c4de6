// ============================================================================
// epn_mac_array.v : int8 multiply-accumulate array, 8 rows
// ============================================================================
module epn_mac_array #(
    parameter LANES = 16
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    mac_valid,
    input  wire                    mac_first,
    input  wire                    mac_last,
    input  wire [8*(LANES/8)-1:0]  act,
    input  wire [8*LANES-1:0]      wgt,
    input  wire [8*32-1:0]         bias,
    output reg                     acc_valid,
    output wire [8*32-1:0]         acc
);

    localparam ROWS        = 8;
    localparam COLS        = LANES / 8;
    localparam SUM_WIDTH   = 16 + $clog2(COLS);
    localparam MAC_LATENCY = 3;

    // ------------------------------------------------------------------------
    // Entry registers
    // ------------------------------------------------------------------------
    reg                 entry_valid;
    reg                 entry_first;
    reg                 entry_last;
    reg [8*COLS-1:0]    entry_act;
    reg [8*LANES-1:0]   entry_wgt;
    reg [8*32-1:0]      entry_bias;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= mac_valid;
        end
    end

    always @(posedge clk) begin
        entry_first <= mac_first;
        entry_last  <= mac_last;
        entry_act   <= act;
        entry_wgt   <= wgt;
    end

    // The bias is loaded only in the first cycle of a pass and is read two
    // edges later, so consecutive mac_first cycles must be at least two
    // cycles apart.
    always @(posedge clk) begin
        if (mac_valid && mac_first) begin
            entry_bias <= bias;
        end
    end

    // ------------------------------------------------------------------------
    // Product and accumulate stages
    // ------------------------------------------------------------------------
    reg product_valid;
    reg product_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            acc_valid     <= 1'b0;
        end else begin
            product_valid <= entry_valid;
            acc_valid     <= product_valid && product_last;
        end
    end

    always @(posedge clk) begin
        product_last <= entry_last;
    end

    genvar row;
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : g_row
            integer                     col;
            reg  signed [SUM_WIDTH-1:0] row_sum;
            reg  signed [SUM_WIDTH-1:0] product_sum;
            reg         [31:0]          accumulator;
            reg         [31:0]          result;
            wire        [31:0]          start;
            wire signed [31:0]          addend;
            wire        [31:0]          total;

            // Row copies of the product stage's controls. One register
            // drove the bias selects and enables of all 256 accumulator
            // bits through four buffer stages, which cost 96 ps at 833 ps.
            (* keep *) reg row_valid;
            (* keep *) reg row_first;
            (* keep *) reg row_last;

            always @(posedge clk) begin
                if (!rst_n) begin
                    row_valid <= 1'b0;
                end else begin
                    row_valid <= entry_valid;
                end
            end

            always @(posedge clk) begin
                row_first <= entry_first;
                row_last  <= entry_last;
            end

            // Row products
            always @(*) begin
                row_sum = {SUM_WIDTH{1'b0}};
                for (col = 0; col < COLS; col = col + 1) begin
                    row_sum = row_sum + $signed(entry_act[8*col +: 8]) * $signed(entry_wgt[8*(row*COLS+col) +: 8]);
                end
            end

            always @(posedge clk) begin
                product_sum <= row_sum;
            end

            // Accumulate
            assign start  = row_first ? entry_bias[32*row +: 32] : accumulator;
            assign addend = {{(32-SUM_WIDTH){product_sum[SUM_WIDTH-1]}}, product_sum};
            assign total  = start + addend;

            always @(posedge clk) begin
                if (row_valid) begin
                    accumulator <= total;
                end
            end

            always @(posedge clk) begin
                if (row_valid && row_last) begin
                    result <= total;
                end
            end

            assign acc[32*row +: 32] = result;
        end
    endgenerate

endmodule
