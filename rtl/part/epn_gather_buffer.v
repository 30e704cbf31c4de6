// ============================================================================
// epn_gather_buffer.v : gathered context and hidden vectors
// ============================================================================
module epn_gather_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         gin_valid,
    input  wire [511:0] gin_data,

    input  wire         expect_valid,
    input  wire         expect_hidden,
    input  wire         expect_parity,

    input  wire         context_consume,
    input  wire         hidden_consume,
    input  wire         hidden_consume_parity,
    output reg          context_present,
    output reg  [1:0]   hidden_present,

    input  wire [31:0]  read_select,
    output reg  [15:0]  context_data,
    input  wire         hidden_slot,
    output reg  [15:0]  hidden_data
);

    // ------------------------------------------------------------------------
    // Vector type, known from this partition's own gather output
    // ------------------------------------------------------------------------
    reg pending;
    reg pending_hidden;
    reg pending_parity;

    always @(posedge clk) begin
        if (!rst_n)
            pending <= 1'b0;
        else if (expect_valid)
            pending <= 1'b1;
        else if (gin_valid)
            pending <= 1'b0;
        if (expect_valid) begin
            pending_hidden <= expect_hidden;
            pending_parity <= expect_parity;
        end
    end

    wire context_load  = gin_valid && !pending_hidden;
    wire hidden_load_0 = gin_valid && pending_hidden && !pending_parity;
    wire hidden_load_1 = gin_valid && pending_hidden && pending_parity;

    always @(posedge clk) begin
        if (!rst_n) begin
            context_present <= 1'b0;
            hidden_present  <= 2'b00;
        end else begin
            if (context_load)
                context_present <= 1'b1;
            else if (context_consume)
                context_present <= 1'b0;
            if (hidden_load_0)
                hidden_present[0] <= 1'b1;
            else if (hidden_consume && !hidden_consume_parity)
                hidden_present[0] <= 1'b0;
            if (hidden_load_1)
                hidden_present[1] <= 1'b1;
            else if (hidden_consume && hidden_consume_parity)
                hidden_present[1] <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Vector banks, one gated clock each
    // ------------------------------------------------------------------------
    wire         context_clk;
    wire [1:0]   hidden_clk;
    reg  [511:0] context_vector;
    reg  [511:0] hidden_vector_0;
    reg  [511:0] hidden_vector_1;

    epn_clock_gate u_context_gate (
        .clk       (clk),
        .enable    (context_load),
        .scan_en   (scan_en),
        .gated_clk (context_clk)
    );

    epn_clock_gate u_hidden_gate_0 (
        .clk       (clk),
        .enable    (hidden_load_0),
        .scan_en   (scan_en),
        .gated_clk (hidden_clk[0])
    );

    epn_clock_gate u_hidden_gate_1 (
        .clk       (clk),
        .enable    (hidden_load_1),
        .scan_en   (scan_en),
        .gated_clk (hidden_clk[1])
    );

    always @(posedge context_clk)
        context_vector <= gin_data;

    always @(posedge hidden_clk[0])
        hidden_vector_0 <= gin_data;

    always @(posedge hidden_clk[1])
        hidden_vector_1 <= gin_data;

    wire [511:0] hidden_read = hidden_slot ? hidden_vector_1 : hidden_vector_0;

    integer p;

    always @(*) begin
        context_data = 16'd0;
        hidden_data  = 16'd0;
        for (p = 0; p < 32; p = p + 1) begin
            context_data = context_data | ({16{read_select[p]}} & context_vector[16*p +: 16]);
            hidden_data  = hidden_data  | ({16{read_select[p]}} & hidden_read[16*p +: 16]);
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // Off until rst_n is 1, not only while it is 0, because the reset
    // register is unknown before the first edge.
    // The assertions hold from the first reset on. Before it every register
    // may start with any value, the reset registers among them.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    gin_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        gin_valid |-> pending);

    context_not_overwritten: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        context_load |-> !context_present);

    hidden_not_overwritten: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        gin_valid && pending_hidden |-> !hidden_present[pending_parity]);

    gin_two_cycles_after_gout: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        gin_valid == $past(expect_valid, 2));

endmodule
