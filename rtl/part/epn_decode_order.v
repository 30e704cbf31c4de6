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
    wire [7:0]  column_step = {1'b0, column} + 8'd2;
    wire        pass_ends   = (column_step >= width);
    wire [12:0] row_wide    = {1'b0, row};
    wire [12:0] last_row    = {1'b0, height} - 13'd1;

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
            end else if (height != 12'd1) begin
                next_anchor = 1'b1;
                next_row    = 12'd1;
            end
        end else begin
            if (row_wide + 13'd2 <= last_row) begin
                next_anchor = 1'b1;
                next_row    = row + 12'd2;
            end else if (row_wide + 13'd1 == last_row) begin
                next_row = last_row[11:0];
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
    assign valid   = !done && ({1'b0, column} < width);
    assign settled = done || valid;

    // An empty pass (width 1, wrong parity) is left on the next edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            row    <= 12'd0;
            column <= 7'd0;
            anchor <= 1'b1;
            done   <= 1'b1;
        end else if (init) begin
            row    <= 12'd0;
            column <= 7'd0;
            anchor <= 1'b1;
            done   <= 1'b0;
        end else if (!done && (step || !settled)) begin
            if (!pass_ends) begin
                column <= column_step[6:0];
            end else begin
                anchor <= next_anchor;
                row    <= next_row;
                column <= first_column;
                done   <= next_done;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    step_when_settled: assert property (@(posedge clk) disable iff (!rst_n)
        step |-> settled);

endmodule
