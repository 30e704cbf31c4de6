// ============================================================================
// epn_hyp_buffer.v : two-position hyperprior buffer and credits
// ============================================================================
module epn_hyp_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire [255:0] beat_data,

    input  wire         consume,
    input  wire         release_slot,
    output reg          hyp_free,
    output wire         present,

    input  wire         read_slot,
    input  wire [31:0]  read_select,
    output reg  [15:0]  read_data
);

    // ------------------------------------------------------------------------
    // Slot control
    // ------------------------------------------------------------------------
    reg        write_slot;
    reg        write_beat;
    reg  [1:0] available;
    reg  [1:0] occupied;

    wire position_done = beat_valid && write_beat;
    wire position_open = beat_valid && !write_beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
            write_beat <= 1'b0;
            available  <= 2'd0;
            occupied   <= 2'd0;
            hyp_free   <= 1'b0;
        end else begin
            if (beat_valid)
                write_beat <= ~write_beat;
            if (position_done)
                write_slot <= ~write_slot;
            available <= available + (position_done ? 2'd1 : 2'd0) - (consume ? 2'd1 : 2'd0);
            occupied  <= occupied + (position_open ? 2'd1 : 2'd0) - (release_slot ? 2'd1 : 2'd0);
            hyp_free  <= release_slot;
        end
    end

    assign present = available != 2'd0;

    // ------------------------------------------------------------------------
    // Beat banks, one gated clock each
    // ------------------------------------------------------------------------
    // Bank {slot, beat} holds channels 32 * beat to 32 * beat + 31.
    wire [255:0] bank [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : beat_bank
            wire        load = beat_valid && {write_slot, write_beat} == b;
            wire        gated_clk;
            reg [255:0] data;

            epn_clock_gate u_gate (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk)
                data <= beat_data;

            assign bank[b] = data;
        end
    endgenerate

    // Pair p holds channels 2p and 2p + 1
    wire [511:0] read_position = read_slot ? {bank[3], bank[2]} : {bank[1], bank[0]};

    integer p;

    always @(*) begin
        read_data = 16'd0;
        for (p = 0; p < 32; p = p + 1)
            read_data = read_data | ({16{read_select[p]}} & read_position[16*p +: 16]);
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // The assertions hold from the first reset on. Before it every register
    // may start with any value, the reset registers among them.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    slots_not_exceeded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        position_open |-> occupied != 2'd2);

    consume_when_present: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        consume |-> present);

endmodule
