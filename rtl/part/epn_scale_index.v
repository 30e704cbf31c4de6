// ============================================================================
// epn_scale_index.v : scale to CDF row index
// ============================================================================
module epn_scale_index (
    input  wire [15:0] scale,
    output reg  [5:0]  index
);

    // A zero below bit 0 supplies the second mantissa bit when the leading
    // one sits at bit 1.
    wire [16:0] padded = {scale, 1'b0};

    integer position;

    always @(*) begin
        index = 6'd0;
        for (position = 1; position < 16; position = position + 1) begin
            if (scale[position]) begin
                index = {position[3:0], padded[position], padded[position-1]};
            end
        end
    end

endmodule
