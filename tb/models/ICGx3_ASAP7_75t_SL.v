// ============================================================================
// ICGx3_ASAP7_75t_SL.v : simulation model of the strong clock gate
// ============================================================================
module ICGx3_ASAP7_75t_SL (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    // Transparent while the clock is low
    always @(*) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
