// ============================================================================
// epn_sequencer.v : layer job order and layer barrier
// ============================================================================
module epn_sequencer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire [7:0]  width,
    input  wire [11:0] height,
    output reg         active,
    output wire        image_init,

    input  wire        stall,
    output reg         hold,

    input  wire        hyp_present,
    input  wire        context_present,
    input  wire [1:0]  hidden_present,
    input  wire        params_ready,
    input  wire        idx_pop,

    output wire [7:0]  flag_index,
    input  wire        flag_written,

    input  wire        issue_free,
    output wire        job_start,
    output reg         job_valid,
    output reg  [1:0]  job_type,
    output reg         job_anchor,
    output reg         job_parity,
    output reg  [8:0]  job_addr,
    output reg  [35:0] job_taps,
    output reg  [3:0]  job_tap_inside
);

    localparam [1:0] JOB_CONTEXT = 2'd0;
    localparam [1:0] JOB_HIDDEN  = 2'd1;
    localparam [1:0] JOB_HEAD    = 2'd2;

    // Period orders. The period of position q runs C(q), H(q) and D(q-1).
    localparam [2:0] ORDER_NONE  = 3'd0;
    localparam [2:0] ORDER_FIRST = 3'd1;
    localparam [2:0] ORDER_HD    = 3'd2;
    localparam [2:0] ORDER_DH    = 3'd3;
    localparam [2:0] ORDER_CDH   = 3'd4;
    localparam [2:0] ORDER_DCH   = 3'd5;
    localparam [2:0] ORDER_LAST  = 3'd6;

    // ------------------------------------------------------------------------
    // Decode order
    // ------------------------------------------------------------------------
    wire        order_step;
    wire [11:0] order_row;
    wire [6:0]  order_column;
    wire        order_anchor;
    wire        order_valid;
    wire        order_settled;

    assign image_init = start && !active;

    epn_decode_order u_order (
        .clk     (clk),
        .rst_n   (rst_n),
        .init    (image_init),
        .step    (order_step),
        .width   (width),
        .height  (height),
        .row     (order_row),
        .column  (order_column),
        .anchor  (order_anchor),
        .valid   (order_valid),
        .settled (order_settled)
    );

    // ------------------------------------------------------------------------
    // Period state
    // ------------------------------------------------------------------------
    reg  [11:0] current_row;
    reg  [6:0]  current_column;
    reg         current_anchor;
    reg         current_parity;
    reg         current_valid;
    reg  [8:0]  previous_addr;
    reg         previous_anchor;
    reg         previous_parity;
    reg         position_parity;
    reg  [2:0]  order;
    reg  [1:0]  phase;

    reg  [1:0]  order_length;
    reg  [1:0]  phase_job;

    always @(*) begin
        case (order)
            ORDER_FIRST: order_length = 2'd1;
            ORDER_HD:    order_length = 2'd2;
            ORDER_DH:    order_length = 2'd2;
            ORDER_CDH:   order_length = 2'd3;
            ORDER_DCH:   order_length = 2'd3;
            ORDER_LAST:  order_length = 2'd1;
            default:     order_length = 2'd0;
        endcase
        case ({order, phase})
            {ORDER_FIRST, 2'd0}: phase_job = JOB_HIDDEN;
            {ORDER_HD,    2'd0}: phase_job = JOB_HIDDEN;
            {ORDER_HD,    2'd1}: phase_job = JOB_HEAD;
            {ORDER_DH,    2'd0}: phase_job = JOB_HEAD;
            {ORDER_DH,    2'd1}: phase_job = JOB_HIDDEN;
            {ORDER_CDH,   2'd0}: phase_job = JOB_CONTEXT;
            {ORDER_CDH,   2'd1}: phase_job = JOB_HEAD;
            {ORDER_CDH,   2'd2}: phase_job = JOB_HIDDEN;
            {ORDER_DCH,   2'd0}: phase_job = JOB_HEAD;
            {ORDER_DCH,   2'd1}: phase_job = JOB_CONTEXT;
            {ORDER_DCH,   2'd2}: phase_job = JOB_HIDDEN;
            default:             phase_job = JOB_HEAD;
        endcase
    end

    reg  period_done;

    wire fill        = active && !job_valid;
    wire take        = fill && !period_done;
    wire advance     = fill && period_done && order_settled;
    wire image_end   = advance && !order_valid && !current_valid;

    assign order_step = advance && order_valid;

    // The order is fixed here, once per period, from state that is the
    // same in all four partitions. It is never revisited.
    reg [2:0] next_order;

    always @(*) begin
        if (!current_valid)
            next_order = ORDER_FIRST;
        else if (!order_valid)
            next_order = ORDER_LAST;
        else if (order_anchor)
            next_order = hyp_present ? ORDER_HD : ORDER_DH;
        else if (current_anchor || !hyp_present)
            next_order = ORDER_DCH;
        else
            next_order = ORDER_CDH;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            active          <= 1'b0;
            current_valid   <= 1'b0;
            position_parity <= 1'b0;
            order           <= ORDER_NONE;
            phase           <= 2'd0;
            period_done     <= 1'b1;
        end else if (image_init) begin
            active         <= 1'b1;
            current_valid  <= 1'b0;
            order          <= ORDER_NONE;
            phase          <= 2'd0;
            period_done    <= 1'b1;
        end else if (image_end) begin
            active      <= 1'b0;
            order       <= ORDER_NONE;
            phase       <= 2'd0;
            period_done <= 1'b1;
        end else if (advance) begin
            previous_addr   <= {current_row[1:0], current_column};
            previous_anchor <= current_anchor;
            previous_parity <= current_parity;
            current_valid   <= order_valid;
            current_row     <= order_row;
            current_column  <= order_column;
            current_anchor  <= order_anchor;
            current_parity  <= position_parity;
            if (order_valid)
                position_parity <= ~position_parity;
            order       <= next_order;
            phase       <= 2'd0;
            period_done <= 1'b0;
        end else if (take) begin
            phase       <= phase + 2'd1;
            period_done <= (phase + 2'd1 == order_length);
        end
    end

    // ------------------------------------------------------------------------
    // Next job
    // ------------------------------------------------------------------------
    wire [1:0]  row_up      = current_row[1:0] - 2'd1;
    wire [1:0]  row_down    = current_row[1:0] + 2'd1;
    wire [6:0]  column_left  = current_column - 7'd1;
    wire [6:0]  column_right = current_column + 7'd1;
    wire [12:0] row_below    = {1'b0, current_row} + 13'd1;
    wire [7:0]  column_after = {1'b0, current_column} + 8'd1;

    reg  [1:0]  job_age;

    // Taps in check order: up, left, right, down
    always @(posedge clk) begin
        if (!rst_n) begin
            job_valid <= 1'b0;
            job_age   <= 2'd0;
        end else if (job_start) begin
            job_valid <= 1'b0;
        end else if (take) begin
            job_valid <= 1'b1;
            job_age   <= 2'd0;
        end else if (job_valid && job_age != 2'd3) begin
            job_age <= job_age + 2'd1;
        end
        if (take) begin
            job_type <= phase_job;
            if (phase_job == JOB_HEAD) begin
                job_anchor <= previous_anchor;
                job_parity <= previous_parity;
                job_addr   <= previous_addr;
            end else begin
                job_anchor <= current_anchor;
                job_parity <= current_parity;
                job_addr   <= {current_row[1:0], current_column};
            end
            job_taps <= {row_down,         current_column,
                         current_row[1:0], column_right,
                         current_row[1:0], column_left,
                         row_up,           current_column};
            job_tap_inside <= {row_below < {1'b0, height},
                               column_after < width,
                               current_column != 7'd0,
                               current_row != 12'd0};
        end
    end

    // ------------------------------------------------------------------------
    // Anchor written flags of the context window
    // ------------------------------------------------------------------------
    reg  [2:0] check_tap;
    reg  [1:0] check_wait;
    reg  [7:0] check_index;
    reg        check_inside;
    reg        check_pass;

    wire [8:0] check_addr = job_taps[9*check_tap[1:0] +: 9];

    assign flag_index = check_index;

    // The lookup takes two registers, so each tap waits two cycles for its
    // own result. A flag once seen set stays set until this job has started.
    always @(posedge clk) begin
        check_index  <= {check_addr[8:7], check_addr[6:1]};
        check_inside <= job_tap_inside[check_tap[1:0]];
        check_pass   <= !check_inside || flag_written;
        if (!rst_n || take) begin
            check_tap  <= 3'd0;
            check_wait <= 2'd2;
        end else if (check_wait != 2'd0) begin
            check_wait <= check_wait - 2'd1;
        end else if (job_valid && job_type == JOB_CONTEXT && !check_tap[2] && check_pass) begin
            check_tap  <= check_tap + 3'd1;
            check_wait <= 2'd2;
        end
    end

    // ------------------------------------------------------------------------
    // Index queue reservations
    // ------------------------------------------------------------------------
    reg  [5:0] reserved;

    wire head_start = job_start && job_type == JOB_HEAD;

    always @(posedge clk) begin
        if (!rst_n)
            reserved <= 6'd0;
        else
            reserved <= reserved + (head_start ? 6'd16 : 6'd0) - (idx_pop ? 6'd1 : 6'd0);
    end

    // ------------------------------------------------------------------------
    // Hold and start
    // ------------------------------------------------------------------------
    reg ready_kind;

    always @(*) begin
        case (job_type)
            JOB_CONTEXT: ready_kind = check_tap[2];
            JOB_HIDDEN:  ready_kind = hyp_present && (job_anchor || context_present);
            default:     ready_kind = hidden_present[job_parity] && reserved <= 6'd16;
        endcase
    end

    wire ready = job_valid && params_ready && ready_kind;

    // Every term of ready stays true until the job starts, so a hold that
    // was low two cycles ago still holds for the same job now.
    always @(posedge clk) begin
        if (!rst_n)
            hold <= 1'b1;
        else
            hold <= !ready;
    end

    // The stall shows holds from two cycles back; an age of 3 makes sure
    // they were computed for this job.
    assign job_start = job_valid && job_age == 2'd3 && !stall && issue_free;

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

    start_only_when_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        job_start |-> ready);

    ready_until_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        (ready && !job_start) |=> ready);

    reservations_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        reserved <= 6'd32);

    pop_only_when_reserved: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        idx_pop |-> reserved != 6'd0);

    start_only_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        start |-> !active);

    first_position_is_anchor: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        (advance && !current_valid && order_valid) |-> order_anchor);

endmodule
