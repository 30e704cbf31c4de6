// ============================================================================
// epn_mean_round.v : mean rounding to integer
// ============================================================================
module epn_mean_round (
    input  wire [15:0] mean,
    output wire [12:0] mean_int
);

    // The sum is one bit wider than the mean because 32767 + 8 must not
    // wrap. Dropping the four fraction bits is the arithmetic shift. A
    // negative mean takes a bias of 7, so that its tie rounds away from zero.
    wire signed [16:0] bias   = mean[15] ? 17'sd7 : 17'sd8;
    wire signed [16:0] biased = $signed({mean[15], mean}) + bias;

    assign mean_int = biased[16:4];

endmodule
