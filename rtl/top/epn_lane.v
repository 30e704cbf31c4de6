// ============================================================================
// epn_lane.v : rANS lane pipeline with return buffer
// ============================================================================
module epn_lane (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rans_slot_valid,
    output reg         rans_slot_ready,
    input  wire [15:0] rans_slot,
    output reg         rans_res_valid,
    input  wire        rans_res_ready,
    output reg  [37:0] rans_res,

    output reg         slot_valid,
    output reg  [15:0] slot_data,
    input  wire        slot_credit,
    input  wire        res_valid,
    input  wire [37:0] res_data
);

    // Six buffer places cover the five pipeline stages and the slot taken on
    // the edge where the output stalls, so an unstalled lane takes a slot on
    // every edge.
    localparam       RETURN_DEPTH = 6;
    localparam [2:0] HELD_LIMIT   = 3'd7;

    reg        credit_pulse;
    reg [5:0]  credits;
    reg [2:0]  outstanding;

    reg        return_valid;
    reg [37:0] return_data;

    reg [37:0] buffer [0:RETURN_DEPTH-1];
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [2:0]  buffer_count;
    reg [37:0] buffer_head;

    // ------------------------------------------------------------------------
    // Lane input register (edge 0)
    // ------------------------------------------------------------------------
    wire accept = rans_slot_valid && rans_slot_ready;
    wire take   = rans_res_valid && rans_res_ready;

    always @(posedge clk) begin
        if (accept) begin
            slot_data <= rans_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Credits and slot ready
    // ------------------------------------------------------------------------
    // outstanding counts accepted slots whose results have not been taken at
    // the pins, in flight or held. Its limit is the number of places behind
    // the pipeline.
    wire [5:0] credits_next     = credits + {5'd0, credit_pulse} - {5'd0, accept};
    wire [2:0] outstanding_next = outstanding + {2'd0, accept} - {2'd0, take};

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid      <= 1'b0;
            credit_pulse    <= 1'b0;
            credits         <= 6'd0;
            outstanding     <= 3'd0;
            rans_slot_ready <= 1'b0;
        end else begin
            slot_valid      <= accept;
            credit_pulse    <= slot_credit;
            credits         <= credits_next;
            outstanding     <= outstanding_next;
            rans_slot_ready <= credits_next != 6'd0 && outstanding_next != HELD_LIMIT;
        end
    end

    // ------------------------------------------------------------------------
    // Lane return register (edge 4)
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        return_data <= res_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            return_valid <= 1'b0;
        end else begin
            return_valid <= res_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Lane output register (edge 5) and return buffer
    // ------------------------------------------------------------------------
    wire output_open = !rans_res_valid || take;
    wire from_buffer = output_open && buffer_count != 3'd0;
    wire to_buffer   = return_valid && !(output_open && buffer_count == 3'd0);

    wire [2:0] read_next  = read_pointer == RETURN_DEPTH - 1 ? 3'd0 : read_pointer + 3'd1;
    wire [2:0] write_next = write_pointer == RETURN_DEPTH - 1 ? 3'd0 : write_pointer + 3'd1;

    always @(*) begin
        case (read_pointer)
            3'd0:    buffer_head = buffer[0];
            3'd1:    buffer_head = buffer[1];
            3'd2:    buffer_head = buffer[2];
            3'd3:    buffer_head = buffer[3];
            3'd4:    buffer_head = buffer[4];
            default: buffer_head = buffer[5];
        endcase
    end

    always @(posedge clk) begin
        if (from_buffer) begin
            rans_res <= buffer_head;
        end else if (output_open && return_valid) begin
            rans_res <= return_data;
        end
        if (to_buffer) begin
            buffer[write_pointer] <= return_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rans_res_valid <= 1'b0;
            write_pointer  <= 3'd0;
            read_pointer   <= 3'd0;
            buffer_count   <= 3'd0;
        end else begin
            if (output_open) begin
                rans_res_valid <= from_buffer || return_valid;
            end
            if (from_buffer) begin
                read_pointer <= read_next;
            end
            if (to_buffer) begin
                write_pointer <= write_next;
            end
            buffer_count <= buffer_count + {2'd0, to_buffer} - {2'd0, from_buffer};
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
            assert (!(accept && credits == 6'd0));
            assert (!(to_buffer && !from_buffer && buffer_count == RETURN_DEPTH));
        end
    end

endmodule
