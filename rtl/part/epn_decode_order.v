// ============================================================================
// epn_decode_order.v : walks positions in decode order
// ============================================================================
module epn_decode_order (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        init,
    input  wire        step,
    input  wire [7:0]  width,
    input  wire [11:0] height,
    output reg  [11:0] row,
    output reg  [6:0]  column,
    output reg         anchor,
    output wire        valid,
    output wire        settled
);

    reg done;

    // ------------------------------------------------------------------------
    // Next pass
    // ------------------------------------------------------------------------
    // Image limits, from pin registers that are static while busy
    reg  [11:0] last_row;
    reg  [8:0]  column_limit;

    always @(posedge clk) begin
        last_row     <= height - 12'd1;
        column_limit <= {1'b0, width} - 9'd2;
    end

    wire [7:0]  column_step = {1'b0, column} + 8'd2;
    wire        pass_ends   = $signed({2'b00, column}) >= $signed(column_limit);
    wire [11:0] rows_left   = last_row - row;

    reg         next_anchor;
    reg  [11:0] next_row;
    reg         next_done;

    // Pass order A0, A1, N0, A2, N1, ..., A(H-1), N(H-2), N(H-1)
    always @(*) begin
        next_anchor = 1'b0;
        next_row    = row;
        next_done   = 1'b0;
        if (anchor) begin
            if (row != 12'd0) begin
                next_row = row - 12'd1;
            end else if (last_row != 12'd0) begin
                next_anchor = 1'b1;
                next_row    = 12'd1;
            end
        end else begin
            if (rows_left >= 12'd2) begin
                next_anchor = 1'b1;
                next_row    = row + 12'd2;
            end else if (rows_left == 12'd1) begin
                next_row = last_row;
            end else begin
                next_done = 1'b1;
            end
        end
    end

    // Anchors sit where row + column is even
    wire [6:0] first_column = {6'd0, next_anchor ? next_row[0] : ~next_row[0]};

    // ------------------------------------------------------------------------
    // Position register
    // ------------------------------------------------------------------------
    // The next position is prepared one cycle ahead in registers, so a step
    // leaves the walker unsettled for one cycle.
    reg        fresh;
    reg        in_image;
    reg        step_ends;
    reg        step_anchor;
    reg [11:0] step_row;
    reg [6:0]  step_column;
    reg        step_done;

    always @(posedge clk) begin
        in_image      <= !done && ({1'b0, column} < width);
        step_ends   <= pass_ends;
        step_anchor <= next_anchor;
        step_row    <= next_row;
        step_column <= pass_ends ? first_column : column_step[6:0];
        step_done   <= next_done;
    end

    assign valid   = fresh && in_image;
    assign settled = fresh && (done || in_image);

    // An empty pass (width 1, wrong parity) is left as soon as it is seen.
    always @(posedge clk) begin
        if (!rst_n) begin
            row    <= 12'd0;
            column <= 7'd0;
            anchor <= 1'b1;
            done   <= 1'b1;
            fresh  <= 1'b0;
        end else if (init) begin
            row    <= 12'd0;
            column <= 7'd0;
            anchor <= 1'b1;
            done   <= 1'b0;
            fresh  <= 1'b0;
        end else if (fresh && !done && (step || !in_image)) begin
            column <= step_column;
            fresh  <= 1'b0;
            if (step_ends) begin
                anchor <= step_anchor;
                row    <= step_row;
                done   <= step_done;
            end
        end else begin
            fresh <= 1'b1;
        end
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

    step_when_settled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        step |-> settled);

endmodule
