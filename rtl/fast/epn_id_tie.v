// ============================================================================
// epn_id_tie.v : identification value from tie cell pairs
// ============================================================================
module epn_id_tie #(
    parameter [31:0] VALUE = 32'd0
) (
    output wire [31:0] id_value
);

    // ------------------------------------------------------------------------
    // One tie-high and one tie-low cell per bit
    // ------------------------------------------------------------------------
    // Both cells of a pair are always present, and only the one that VALUE
    // selects drives the bit. A metal-only change can then flip a bit by
    // moving its net to the other cell of the pair, so both are kept although
    // one of them drives nothing.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_bit
            wire high;
            wire low;

            (* keep *)
            TIEHIx1_ASAP7_75t_R u_high (
                .H (high)
            );

            (* keep *)
            TIELOx1_ASAP7_75t_R u_low (
                .L (low)
            );

            assign id_value[bit_index] = VALUE[bit_index] ? high : low;
        end
    endgenerate

endmodule
