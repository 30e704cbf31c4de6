// ============================================================================
// epn_param_fetch.v : requantization word prefetch and storage
// ============================================================================
module epn_param_fetch (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         pass_active,
    input  wire         last_pass,
    input  wire         late_in_pass,
    input  wire [1:0]   pass_type,
    input  wire [1:0]   pass_number,
    input  wire         pass_load,
    input  wire         next_bank,
    input  wire         job_valid,
    input  wire [1:0]   job_type,
    output wire         params_ready,

    output wire         read_valid,
    output wire [8:0]   read_addr,
    input  wire         read_grant,
    input  wire         return_valid,
    input  wire [127:0] return_data,

    output wire [255:0] bias,

    input  wire         feed_bank,
    input  wire [2:0]   feed_row,
    input  wire         feed_done,
    output wire [15:0]  feed_mult,
    output wire [5:0]   feed_shift
);

    localparam [1:0] JOB_CONTEXT = 2'd0;
    localparam [1:0] JOB_HIDDEN  = 2'd1;

    // ------------------------------------------------------------------------
    // Next pass to load
    // ------------------------------------------------------------------------
    wire       same_job    = pass_active && !last_pass;
    wire       next_known  = same_job || job_valid;
    wire [1:0] next_type   = same_job ? pass_type : job_type;
    wire [1:0] next_number = same_job ? pass_number + 2'd1 : 2'd0;

    reg  [8:0] next_base;

    always @(*) begin
        case (next_type)
            JOB_CONTEXT: next_base = 9'd400 + {4'd0, next_number[0], 3'd0};
            JOB_HIDDEN:  next_base = 9'd416 + {4'd0, next_number[0], 3'd0};
            default:     next_base = 9'd432 + {3'd0, next_number, 3'd0};
        endcase
    end

    // ------------------------------------------------------------------------
    // Fetch control
    // ------------------------------------------------------------------------
    reg        fetched;
    reg        fetch_first;
    reg        fetching;
    reg        fetch_bank;
    reg  [8:0] fetch_base;
    reg  [3:0] request_row;
    reg  [2:0] return_row;
    reg  [1:0] bank_busy;

    // The bias of the pass in flight is taken at its first MAC cycle, three
    // cycles after it loads, so a fetch waits for cycle 16 of that pass.
    wire begin_fetch = !fetched && !fetching && next_known &&
                       (!pass_active || late_in_pass) && !bank_busy[next_bank];
    wire last_return = return_valid && return_row == 3'd7;

    assign read_valid   = fetching && !request_row[3];
    assign read_addr    = fetch_base + {5'd0, request_row};
    assign params_ready = fetched && fetch_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetched     <= 1'b0;
            fetching    <= 1'b0;
            bank_busy   <= 2'b00;
            request_row <= 4'd0;
            return_row  <= 3'd0;
        end else begin
            if (pass_load)
                fetched <= 1'b0;
            else if (last_return)
                fetched <= 1'b1;
            if (begin_fetch)
                fetching <= 1'b1;
            else if (last_return)
                fetching <= 1'b0;
            if (last_return)
                bank_busy[fetch_bank] <= 1'b1;
            if (feed_done)
                bank_busy[feed_bank] <= 1'b0;
            if (begin_fetch)
                request_row <= 4'd0;
            else if (read_valid && read_grant)
                request_row <= request_row + 4'd1;
            if (read_valid && read_grant)
                return_row <= request_row[2:0];
        end
        if (begin_fetch) begin
            fetch_first <= !same_job;
            fetch_bank  <= next_bank;
            fetch_base  <= next_base;
        end
    end

    // ------------------------------------------------------------------------
    // Parameter registers
    // ------------------------------------------------------------------------
    reg [31:0] bias_row  [0:7];
    reg [15:0] mult_row  [0:15];
    reg [5:0]  shift_row [0:15];

    always @(posedge clk) begin
        if (return_valid) begin
            bias_row[return_row]                <= return_data[31:0];
            mult_row[{fetch_bank, return_row}]  <= return_data[47:32];
            shift_row[{fetch_bank, return_row}] <= return_data[53:48];
        end
    end

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : bias_out
            assign bias[32*r +: 32] = bias_row[r];
        end
    endgenerate

    assign feed_mult  = mult_row[{feed_bank, feed_row}];
    assign feed_shift = shift_row[{feed_bank, feed_row}];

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

    params_before_pass: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        pass_load |-> fetched);

    bank_released_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        feed_done |-> bank_busy[feed_bank]);

    fetch_bank_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        last_return |-> !bank_busy[fetch_bank]);

endmodule
