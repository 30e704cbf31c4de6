// ============================================================================
// epn_layer_output.v : requantization feed, gather output, index push
// ============================================================================
module epn_layer_output (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         mac_valid,
    input  wire         mac_last,
    input  wire [1:0]   mac_type,
    input  wire [1:0]   mac_pass,
    input  wire         mac_bank,
    input  wire         mac_parity,

    input  wire         acc_valid,
    input  wire [255:0] acc,

    output reg          feed_bank,
    output reg  [2:0]   feed_row,
    output wire         feed_done,
    input  wire [15:0]  feed_mult,
    input  wire [5:0]   feed_shift,

    input  wire         head_start,
    input  wire         head_parity,
    input  wire [8:0]   head_addr,
    input  wire         head_anchor,

    output wire [5:0]   offset_index,
    input  wire [7:0]   offset_value,

    output reg          gout_valid,
    output reg  [127:0] gout_data,
    output reg          gout_hidden,
    output reg          gout_parity,

    output reg          idx_valid,
    output reg  [5:0]   idx_index,
    output reg  [12:0]  idx_mean,
    output reg  [7:0]   idx_offset,
    output reg  [8:0]   idx_addr,
    output reg          idx_anchor,
    output reg          idx_last
);

    localparam [1:0] JOB_HIDDEN  = 2'd1;
    localparam [1:0] JOB_HEAD    = 2'd2;

    localparam [1:0] MODE_RELU  = 2'd0;
    localparam [1:0] MODE_MEAN  = 2'd1;
    localparam [1:0] MODE_SCALE = 2'd2;

    // ------------------------------------------------------------------------
    // Pass waiting for its accumulators
    // ------------------------------------------------------------------------
    reg       waiting;
    reg [1:0] waiting_type;
    reg [1:0] waiting_pass;
    reg       waiting_bank;
    reg       waiting_parity;

    always @(posedge clk) begin
        if (!rst_n)
            waiting <= 1'b0;
        else if (mac_valid && mac_last)
            waiting <= 1'b1;
        else if (acc_valid)
            waiting <= 1'b0;
        if (mac_valid && mac_last) begin
            waiting_type   <= mac_type;
            waiting_pass   <= mac_pass;
            waiting_bank   <= mac_bank;
            waiting_parity <= mac_parity;
        end
    end

    // ------------------------------------------------------------------------
    // Requantization feed, one row a cycle
    // ------------------------------------------------------------------------
    reg       feeding;
    reg [1:0] feed_type;
    reg [1:0] feed_pass;
    reg       feed_parity;

    assign feed_done = feeding && feed_row == 3'd7;

    always @(posedge clk) begin
        if (!rst_n) begin
            feeding  <= 1'b0;
            feed_row <= 3'd0;
        end else if (acc_valid) begin
            feeding  <= 1'b1;
            feed_row <= 3'd0;
        end else if (feeding) begin
            feeding  <= !feed_done;
            feed_row <= feed_row + 3'd1;
        end
        if (acc_valid) begin
            feed_type   <= waiting_type;
            feed_pass   <= waiting_pass;
            feed_bank   <= waiting_bank;
            feed_parity <= waiting_parity;
        end
    end

    reg        rq_valid;
    reg [31:0] rq_acc;
    reg [15:0] rq_mult;
    reg [5:0]  rq_shift;
    reg [1:0]  rq_mode;
    reg [7:0]  rq_tag;

    // Tag: job type, position parity, output number 0..31
    always @(posedge clk) begin
        if (!rst_n)
            rq_valid <= 1'b0;
        else
            rq_valid <= feeding;
        rq_acc   <= acc[32*feed_row +: 32];
        rq_mult  <= feed_mult;
        rq_shift <= feed_shift;
        rq_mode  <= (feed_type != JOB_HEAD) ? MODE_RELU :
                    feed_pass[1]            ? MODE_SCALE : MODE_MEAN;
        rq_tag   <= {feed_type, feed_parity, feed_pass, feed_row};
    end

    wire        out_valid;
    wire [15:0] out_value;
    wire [1:0]  out_mode;
    wire [7:0]  out_tag;

    epn_requant u_requant (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (rq_valid),
        .in_acc    (rq_acc),
        .in_mult   (rq_mult),
        .in_shift  (rq_shift),
        .in_mode   (rq_mode),
        .in_tag    (rq_tag),
        .out_valid (out_valid),
        .out_value (out_value),
        .out_mode  (out_mode),
        .out_tag   (out_tag)
    );

    wire [1:0] out_type   = out_tag[7:6];
    wire       out_parity = out_tag[5];
    wire [4:0] out_number = out_tag[4:0];

    // ------------------------------------------------------------------------
    // Gather output
    // ------------------------------------------------------------------------
    wire relu_out = out_valid && out_mode == MODE_RELU;

    // Bytes are written through constant selects. A write through a variable
    // part-select becomes a select with a negative base once flattened, and
    // some simulators read that base as zero.
    integer byte_index;

    always @(posedge clk) begin
        if (!rst_n)
            gout_valid <= 1'b0;
        else
            gout_valid <= relu_out && out_number[3:0] == 4'd15;
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin
            if (relu_out && out_number[3:0] == byte_index)
                gout_data[8*byte_index +: 8] <= out_value[7:0];
        end
        if (relu_out) begin
            gout_hidden <= out_type == JOB_HIDDEN;
            gout_parity <= out_parity;
        end
    end

    // ------------------------------------------------------------------------
    // Means
    // ------------------------------------------------------------------------
    wire [12:0] mean_int;
    reg  [12:0] means [0:15];

    epn_mean_round u_mean_round (
        .mean     (out_value),
        .mean_int (mean_int)
    );

    always @(posedge clk) begin
        if (out_valid && out_mode == MODE_MEAN)
            means[out_number[3:0]] <= mean_int;
    end

    // ------------------------------------------------------------------------
    // Scale to index, then offset and push
    // ------------------------------------------------------------------------
    wire [5:0] scale_index;

    epn_scale_index u_scale_index (
        .scale (out_value),
        .index (scale_index)
    );

    reg        scale_valid;
    reg [5:0]  scale_index_q;
    reg [12:0] scale_mean;
    reg [3:0]  scale_channel;
    reg        scale_parity;

    always @(posedge clk) begin
        if (!rst_n)
            scale_valid <= 1'b0;
        else
            scale_valid <= out_valid && out_mode == MODE_SCALE;
        scale_index_q <= scale_index;
        scale_mean    <= means[out_number[3:0]];
        scale_channel <= out_number[3:0];
        scale_parity  <= out_parity;
    end

    // Position of each head, by parity. The next head of the same parity
    // starts long after the last push of this one.
    reg [8:0] head_addr_slot   [0:1];
    reg       head_anchor_slot [0:1];

    always @(posedge clk) begin
        if (head_start) begin
            head_addr_slot[head_parity]   <= head_addr;
            head_anchor_slot[head_parity] <= head_anchor;
        end
    end

    assign offset_index = scale_index_q;

    always @(posedge clk) begin
        if (!rst_n)
            idx_valid <= 1'b0;
        else
            idx_valid <= scale_valid;
        idx_index  <= scale_index_q;
        idx_mean   <= scale_mean;
        idx_offset <= offset_value;
        idx_addr   <= head_addr_slot[scale_parity];
        idx_anchor <= head_anchor_slot[scale_parity];
        idx_last   <= scale_channel == 4'd15;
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

    acc_for_waiting_pass: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        acc_valid |-> waiting);

    feed_done_before_next: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        acc_valid |-> !feeding);

    pass_not_overtaken: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        (mac_valid && mac_last) |-> !waiting);

    mode_matches_tag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        out_valid |-> ((out_type == JOB_HEAD) == (out_mode != MODE_RELU)));

endmodule
