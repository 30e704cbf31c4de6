// ============================================================================
// epn_mean_round.v : mean rounding to integer
// ============================================================================
module epn_mean_round (
    input  wire [15:0] mean,
    output wire [12:0] mean_int
);

    // The sum is one bit wider than the mean because 32767 + 8 must not
    // wrap. Dropping the four fraction bits is the arithmetic shift.
    wire signed [16:0] biased = $signed({mean[15], mean}) + 17'sd8;

    assign mean_int = biased[16:4];

endmodule
