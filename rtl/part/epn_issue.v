// ============================================================================
// epn_issue.v : pass counters, weight addresses, MAC operands
// ============================================================================
module epn_issue #(
    parameter LANES = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,

    input  wire                    job_start,
    input  wire [1:0]              job_type,
    input  wire                    job_anchor,
    input  wire                    job_parity,
    input  wire [35:0]             job_taps,
    input  wire [3:0]              job_tap_inside,
    output wire                    issue_free,

    output wire                    pass_load,
    output reg                     next_bank,
    output reg                     pass_active,
    output wire                    last_pass,
    output wire                    late_in_pass,
    output reg  [1:0]              pass_type,
    output reg  [1:0]              pass_number,

    output wire                    tap_load,
    output wire                    tap_read,
    output wire [8:0]              tap_addr,

    output wire                    stream_valid,
    output wire [8:0]              stream_addr,
    input  wire [127:0]            stream_data,

    output wire                    operand_parity,
    output reg  [31:0]             operand_select,
    output wire [2:0]              tap_pair,
    input  wire [15:0]             hyp_pair_data,
    input  wire [15:0]             context_pair_data,
    input  wire [15:0]             hidden_pair_data,
    input  wire [15:0]             tap_pair_data,
    output wire                    hyp_release,

    output reg                     mac_valid,
    output reg                     mac_first,
    output reg                     mac_last,
    output reg  [8*(LANES/8)-1:0]  mac_act,
    output wire [8*LANES-1:0]      mac_weight,
    output reg  [1:0]              mac_type,
    output reg  [1:0]              mac_pass,
    output reg                     mac_bank,
    output reg                     mac_parity
);

    localparam [1:0] JOB_CONTEXT = 2'd0;
    localparam [1:0] JOB_HIDDEN  = 2'd1;
    localparam [1:0] JOB_HEAD    = 2'd2;

    // Buffers and weight words hold inputs in pairs. A cycle takes a whole
    // pair at 16 lanes and one byte of it at 8 lanes.
    localparam COLS       = LANES / 8;
    localparam PAIR_SHIFT = (COLS == 1) ? 1 : 0;
    localparam CYCLE_BITS = 7 + PAIR_SHIFT;

    localparam integer CONTEXT_END = 144 / COLS - 1;
    localparam integer HIDDEN_END  = 128 / COLS - 1;
    localparam integer HEAD_END    = 64 / COLS - 1;

    // ------------------------------------------------------------------------
    // Pass counter
    // ------------------------------------------------------------------------
    reg  [CYCLE_BITS-1:0] cycle;
    reg                   pass_anchor;
    reg                   pass_parity;
    reg                   pass_bank;
    reg  [35:0]           pass_taps;
    reg  [3:0]            pass_tap_inside;

    reg                   pass_end_next;
    reg                   pass_last;

    reg  [CYCLE_BITS-1:0] cycle_end;

    always @(*) begin
        case (pass_type)
            JOB_CONTEXT: cycle_end = CONTEXT_END[CYCLE_BITS-1:0];
            JOB_HIDDEN:  cycle_end = HIDDEN_END[CYCLE_BITS-1:0];
            default:     cycle_end = HEAD_END[CYCLE_BITS-1:0];
        endcase
    end

    // End-of-pass and last-pass are kept one cycle ahead in registers, so
    // the job start that follows a job end is two gates deep.
    wire pass_end = pass_active && pass_end_next;
    wire job_end  = pass_end && pass_last;

    assign last_pass    = pass_last;
    assign late_in_pass = cycle[CYCLE_BITS-1:4] != 0;
    assign issue_free   = !pass_active || job_end;
    assign pass_load    = job_start || (pass_end && !pass_last);

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_active   <= 1'b0;
            pass_number   <= 2'd0;
            pass_last     <= 1'b0;
            pass_end_next <= 1'b0;
            cycle         <= 0;
            next_bank     <= 1'b0;
        end else begin
            if (job_start) begin
                pass_active <= 1'b1;
                pass_number <= 2'd0;
                pass_last   <= 1'b0;
                cycle       <= 0;
            end else if (job_end) begin
                pass_active <= 1'b0;
            end else if (pass_end) begin
                pass_number <= pass_number + 2'd1;
                pass_last   <= (pass_type == JOB_HEAD) ? (pass_number == 2'd2) : 1'b1;
                cycle       <= 0;
            end else if (pass_active) begin
                cycle <= cycle + 1'b1;
            end
            if (pass_load)
                next_bank <= ~next_bank;
            pass_end_next <= pass_active && !pass_end && (cycle + 1'b1 == cycle_end);
        end
        if (job_start) begin
            pass_type       <= job_type;
            pass_anchor     <= job_anchor;
            pass_parity     <= job_parity;
            pass_taps       <= job_taps;
            pass_tap_inside <= job_tap_inside;
        end
        if (pass_load)
            pass_bank <= next_bank;
    end

    // ------------------------------------------------------------------------
    // Context taps
    // ------------------------------------------------------------------------
    // Tap t of the 3x3 window covers the 16 inputs 16t to 16t+15. Only the
    // edge neighbours (t = 1, 3, 5, 7) are anchors, and the other taps read
    // zero.
    wire [3:0] tap           = cycle[CYCLE_BITS-1:3+PAIR_SHIFT];
    wire [1:0] tap_neighbour = tap[2:1];

    assign tap_load = pass_active && pass_type == JOB_CONTEXT && cycle[2+PAIR_SHIFT:0] == 0;
    assign tap_read = tap_load && tap[0] && !tap[3] && pass_tap_inside[tap_neighbour];
    assign tap_addr = pass_taps[9*tap_neighbour +: 9];

    // ------------------------------------------------------------------------
    // Weight address stage
    // ------------------------------------------------------------------------
    reg                   s1_valid;
    reg  [1:0]            s1_type;
    reg  [1:0]            s1_pass;
    reg  [CYCLE_BITS-1:0] s1_cycle;
    reg                   s1_first;
    reg                   s1_last;
    reg                   s1_job_last;
    reg                   s1_anchor;
    reg                   s1_parity;
    reg                   s1_bank;

    always @(posedge clk) begin
        if (!rst_n)
            s1_valid <= 1'b0;
        else
            s1_valid <= pass_active;
        s1_type     <= pass_type;
        s1_pass     <= pass_number;
        s1_cycle    <= cycle;
        s1_first    <= cycle == 0;
        s1_last     <= pass_end;
        s1_job_last <= job_end;
        s1_anchor   <= pass_anchor;
        s1_parity   <= pass_parity;
        s1_bank     <= pass_bank;
    end

    reg [8:0] weight_base;

    always @(*) begin
        case (s1_type)
            JOB_CONTEXT: weight_base = s1_pass[0] ? 9'd72 : 9'd0;
            JOB_HIDDEN:  weight_base = s1_pass[0] ? 9'd208 : 9'd144;
            default:     weight_base = 9'd272 + {2'd0, s1_pass, 5'd0};
        endcase
    end

    wire [6:0] s1_pair = s1_cycle[CYCLE_BITS-1:PAIR_SHIFT];

    // ------------------------------------------------------------------------
    // Weight read and operand stage
    // ------------------------------------------------------------------------
    reg                   s2_valid;
    reg  [1:0]            s2_type;
    reg  [1:0]            s2_pass;
    reg  [CYCLE_BITS-1:0] s2_cycle;
    reg                   s2_first;
    reg                   s2_last;
    reg                   s2_job_last;
    reg                   s2_anchor;
    reg                   s2_parity;
    reg                   s2_bank;
    reg  [8:0]            s2_addr;

    always @(posedge clk) begin
        if (!rst_n)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
        s2_type     <= s1_type;
        s2_pass     <= s1_pass;
        s2_cycle    <= s1_cycle;
        s2_first    <= s1_first;
        s2_last     <= s1_last;
        s2_job_last <= s1_job_last;
        s2_anchor   <= s1_anchor;
        s2_parity   <= s1_parity;
        s2_bank     <= s1_bank;
        s2_addr     <= weight_base + {2'd0, s1_pair};
    end

    // Buffer reads take the pair one-hot, decoded a stage early
    always @(posedge clk)
        operand_select <= 32'd1 << s1_pair[4:0];

    wire [6:0] s2_pair = s2_cycle[CYCLE_BITS-1:PAIR_SHIFT];

    // At 8 lanes a weight word serves two cycles, so it is read only in the
    // first of them and the other macro cycle is left to parameter reads.
    wire s2_column = (PAIR_SHIFT == 1) && s2_cycle[0];

    assign stream_valid   = s2_valid && !s2_column;
    assign stream_addr    = s2_addr;
    assign operand_parity = s2_parity;
    assign tap_pair       = s2_pair[2:0];
    assign hyp_release    = s2_valid && s2_type == JOB_HIDDEN && s2_job_last;

    // Hidden inputs 64 to 127 are the gathered context, which is zero for
    // an anchor.
    reg [15:0] operand;

    always @(*) begin
        case (s2_type)
            JOB_CONTEXT: operand = tap_pair_data;
            JOB_HIDDEN:  operand = !s2_pair[5] ? hyp_pair_data :
                                   s2_anchor   ? 16'd0 : context_pair_data;
            default:     operand = hidden_pair_data;
        endcase
    end

    // ------------------------------------------------------------------------
    // MAC input stage
    // ------------------------------------------------------------------------
    wire [8*COLS-1:0] operand_bytes;

    always @(posedge clk) begin
        if (!rst_n)
            mac_valid <= 1'b0;
        else
            mac_valid <= s2_valid;
        mac_first  <= s2_valid && s2_first;
        mac_last   <= s2_valid && s2_last;
        mac_act    <= operand_bytes;
        mac_type   <= s2_type;
        mac_pass   <= s2_pass;
        mac_bank   <= s2_bank;
        mac_parity <= s2_parity;
    end

    // ------------------------------------------------------------------------
    // Operand columns
    // ------------------------------------------------------------------------
    // Byte 2r + c of a word is row r, column c. At 8 lanes column 0 goes to
    // the array straight from the SRAM and column 1 is held for the next
    // cycle, because the macro output is lost after a cycle without a read.
    genvar row;
    generate
        if (COLS == 1) begin : single_column
            reg mac_column;

            assign operand_bytes = s2_column ? operand[15:8] : operand[7:0];

            always @(posedge clk)
                mac_column <= s2_column;

            for (row = 0; row < 8; row = row + 1) begin : weight_row
                reg [7:0] held;

                always @(posedge clk) begin
                    if (mac_valid && !mac_column)
                        held <= stream_data[16*row+8 +: 8];
                end

                assign mac_weight[8*row +: 8] = mac_column ? held : stream_data[16*row +: 8];
            end
        end else begin : both_columns
            assign operand_bytes = operand;
            assign mac_weight    = stream_data[8*LANES-1:0];
        end
    endgenerate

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

    job_start_after_last_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        (job_start && pass_active) |-> (cycle == cycle_end && last_pass));

endmodule
