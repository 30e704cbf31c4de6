// ============================================================================
// epn_requant.v : accumulator requantization pipeline
// ============================================================================
module epn_requant (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [31:0] in_acc,
    input  wire [15:0] in_mult,
    input  wire [5:0]  in_shift,
    input  wire [1:0]  in_mode,
    input  wire [7:0]  in_tag,
    output reg         out_valid,
    output reg  [15:0] out_value,
    output reg  [1:0]  out_mode,
    output reg  [7:0]  out_tag
);

    localparam RQ_LATENCY = 5;

    localparam MODE_RELU  = 2'd0;
    localparam MODE_MEAN  = 2'd1;

    // ------------------------------------------------------------------------
    // Entry registers
    // ------------------------------------------------------------------------
    reg        entry_valid;
    reg [31:0] entry_acc;
    reg [15:0] entry_mult;
    reg [5:0]  entry_shift;
    reg [1:0]  entry_mode;
    reg [7:0]  entry_tag;

    always @(posedge clk) begin
        entry_acc   <= in_acc;
        entry_mult  <= in_mult;
        entry_shift <= in_shift;
        entry_mode  <= in_mode;
        entry_tag   <= in_tag;
    end

    // ------------------------------------------------------------------------
    // Multiply, split by multiplier byte
    // ------------------------------------------------------------------------
    reg               partial_valid;
    reg signed [39:0] partial_low;
    reg signed [39:0] partial_high;
    reg        [5:0]  partial_shift;
    reg        [1:0]  partial_mode;
    reg        [7:0]  partial_tag;

    always @(posedge clk) begin
        partial_low   <= $signed(entry_acc) * $signed({1'b0, entry_mult[7:0]});
        partial_high  <= $signed(entry_acc) * $signed({1'b0, entry_mult[15:8]});
        partial_shift <= entry_shift;
        partial_mode  <= entry_mode;
        partial_tag   <= entry_tag;
    end

    // ------------------------------------------------------------------------
    // Rounding increments
    // ------------------------------------------------------------------------
    // Round half away from zero adds half of the last kept bit, less one
    // for a negative product, so that a negative tie shifts down to the
    // larger magnitude. Shifts of 48 and more are cleared after the
    // shifter, so their increment is not needed. Both increments depend on
    // the shift alone and are registered beside the product, so that the
    // rounding stage only selects one by the product's sign.
    wire [46:0] partial_half = (partial_shift == 6'd0) ? 47'd0 : (47'd1 << (partial_shift - 6'd1));
    wire [46:0] partial_less = (partial_shift == 6'd0) ? 47'd0 : (partial_half - 47'd1);

    reg               product_valid;
    reg signed [47:0] product;
    reg        [46:0] product_half;
    reg        [46:0] product_less;
    reg        [5:0]  product_shift;
    reg        [1:0]  product_mode;
    reg        [7:0]  product_tag;

    always @(posedge clk) begin
        product       <= $signed({partial_high, 8'd0}) + $signed({{8{partial_low[39]}}, partial_low});
        product_half  <= partial_half;
        product_less  <= partial_less;
        product_shift <= partial_shift;
        product_mode  <= partial_mode;
        product_tag   <= partial_tag;
    end

    wire [46:0] round_increment = product[47] ? product_less : product_half;

    reg               rounded_valid;
    reg signed [48:0] rounded;
    reg        [5:0]  rounded_shift;
    reg        [1:0]  rounded_mode;
    reg        [7:0]  rounded_tag;

    always @(posedge clk) begin
        rounded       <= product + $signed({2'b00, round_increment});
        rounded_shift <= product_shift;
        rounded_mode  <= product_mode;
        rounded_tag   <= product_tag;
    end

    // ------------------------------------------------------------------------
    // Shift and clamp
    // ------------------------------------------------------------------------
    wire signed [48:0] shifted    = (rounded_shift >= 6'd48) ? 49'sd0 : (rounded >>> rounded_shift);
    wire               negative   = shifted[48];
    wire               over_127   = |shifted[47:7];
    wire               over_32767 = |shifted[47:15];
    wire               over_65535 = |shifted[47:16];
    wire               fits_int16 = &shifted[47:15];

    reg [15:0] clamped;

    always @(*) begin
        if (rounded_mode == MODE_RELU) begin
            if (negative) begin
                clamped = 16'd0;
            end else if (over_127) begin
                clamped = 16'd127;
            end else begin
                clamped = {9'd0, shifted[6:0]};
            end
        end else if (rounded_mode == MODE_MEAN) begin
            if (negative && !fits_int16) begin
                clamped = 16'h8000;
            end else if (!negative && over_32767) begin
                clamped = 16'h7FFF;
            end else begin
                clamped = shifted[15:0];
            end
        end else begin
            if (negative) begin
                clamped = 16'd0;
            end else if (over_65535) begin
                clamped = 16'hFFFF;
            end else begin
                clamped = shifted[15:0];
            end
        end
    end

    always @(posedge clk) begin
        out_value <= clamped;
        out_mode  <= rounded_mode;
        out_tag   <= rounded_tag;
    end

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid   <= 1'b0;
            partial_valid <= 1'b0;
            product_valid <= 1'b0;
            rounded_valid <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            entry_valid   <= in_valid;
            partial_valid <= entry_valid;
            product_valid <= partial_valid;
            rounded_valid <= product_valid;
            out_valid     <= rounded_valid;
        end
    end

endmodule
