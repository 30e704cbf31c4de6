// ============================================================================
// epn_hyp_input.v : hyperprior input, position credits and broadcast
// ============================================================================
module epn_hyp_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         hyp_valid,
    output reg          hyp_ready,
    input  wire [255:0] hyp_data,

    output reg          part_hyp_valid,
    output reg  [255:0] part_hyp_data,
    input  wire [3:0]   part_hyp_free
);

    localparam [1:0] HYP_SLOTS = 2'd2;

    reg         pin_valid;
    reg [255:0] pin_data;
    reg         second_beat;
    reg [3:0]   free_pulse;
    reg [7:0]   credits;

    wire        pin_clk;
    wire        broadcast_clk;

    // ------------------------------------------------------------------------
    // Pin register
    // ------------------------------------------------------------------------
    wire accept = hyp_valid && hyp_ready;

    epn_clock_gate u_pin_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (pin_clk)
    );

    always @(posedge pin_clk) begin
        pin_data <= hyp_data;
    end

    // ------------------------------------------------------------------------
    // Position credits
    // ------------------------------------------------------------------------
    // A position takes its credits when its first beat is accepted at the
    // pins. The beat then reaches the partitions on a fixed path, so no
    // buffer is needed behind the pin register.
    wire       take_position = accept && !second_beat;
    wire       second_next   = second_beat ^ accept;
    reg  [7:0] credits_next;
    reg        credits_open;
    integer    part;
    integer    check;

    always @(*) begin
        credits_open = 1'b1;
        for (part = 0; part < 4; part = part + 1) begin
            credits_next[2*part +: 2] = credits[2*part +: 2] + {1'b0, free_pulse[part]}
                                        - {1'b0, take_position};
            credits_open = credits_open && credits_next[2*part +: 2] != 2'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pin_valid   <= 1'b0;
            second_beat <= 1'b0;
            free_pulse  <= 4'd0;
            credits     <= {4{HYP_SLOTS}};
            hyp_ready   <= 1'b0;
        end else begin
            pin_valid   <= accept;
            second_beat <= second_next;
            free_pulse  <= part_hyp_free;
            credits     <= credits_next;
            hyp_ready   <= second_next || credits_open;
        end
    end

    // ------------------------------------------------------------------------
    // Broadcast register
    // ------------------------------------------------------------------------
    // Placed at the die centre. The pin register sits on the west edge, and
    // the far partitions take the beat about 300 um east of it.
    epn_clock_gate u_broadcast_gate (
        .clk       (clk),
        .enable    (pin_valid),
        .scan_en   (scan_en),
        .gated_clk (broadcast_clk)
    );

    always @(posedge broadcast_clk) begin
        part_hyp_data <= pin_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            part_hyp_valid <= 1'b0;
        end else begin
            part_hyp_valid <= pin_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // The checks hold from the first reset on. Before it every register may
    // start with any value, the aligned reset among them.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            for (check = 0; check < 4; check = check + 1) begin
                assert (!(take_position && credits[2*check +: 2] == 2'd0));
                assert (!(free_pulse[check] && credits[2*check +: 2] == HYP_SLOTS));
            end
        end
    end

endmodule
