// ============================================================================
// epn_index_queue.v : index queue, slot credits and latent reservations
// ============================================================================
module epn_index_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        push_valid,
    input  wire [37:0] push_entry,
    input  wire        slot_held,
    input  wire        lat_free,
    output reg         slot_credit,
    output reg         idx_pop,
    output wire        read_enable,
    output reg  [37:0] head_entry,
    output reg  [5:0]  next_index
);

    localparam       DEPTH     = 32;
    localparam [1:0] LAT_SLOTS = 2'd2;

    // Entry fields: [5:0] index, [18:6] mean, [26:19] offset, [35:27] addr,
    // [36] anchor, [37] last
    localparam       LAST_BIT  = 37;

    reg  [5:0]          write_pointer;
    reg  [5:0]          read_pointer;
    reg  [DEPTH-1:0]    read_hot;
    reg  [5:0]          credit_pointer;
    reg  [5:0]          credits_open;
    reg  [1:0]          lat_credits;
    reg                 position_reserved;
    wire [38*DEPTH-1:0] storage;

    // ------------------------------------------------------------------------
    // Storage, one gated clock per entry
    // ------------------------------------------------------------------------
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
            localparam [4:0] SLOT_ADDR = slot;

            wire       entry_clk;
            reg [37:0] entry;

            epn_clock_gate u_gate (
                .clk       (clk),
                .enable    (push_valid && write_pointer[4:0] == SLOT_ADDR),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_entry;
            end

            assign storage[38*slot +: 38] = entry;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Queue pointers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            write_pointer <= 6'd0;
            read_pointer  <= 6'd0;
            read_hot      <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else begin
            if (push_valid) begin
                write_pointer <= write_pointer + 6'd1;
            end
            if (slot_held) begin
                read_pointer <= read_pointer + 6'd1;
                read_hot     <= {read_hot[DEPTH-2:0], read_hot[DEPTH-1]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Head prefetch
    // ------------------------------------------------------------------------
    // The head and the index behind it are read again every cycle, so an
    // entry pushed into an empty queue reaches them before its credit can be
    // answered with a slot. A one-hot copy of the read pointer keeps the
    // pointer decode out of this path.
    wire [DEPTH-1:0] hot_plus_1  = {read_hot[DEPTH-2:0], read_hot[DEPTH-1]};
    wire [DEPTH-1:0] hot_plus_2  = {read_hot[DEPTH-3:0], read_hot[DEPTH-1:DEPTH-2]};
    wire [DEPTH-1:0] head_select = slot_held ? hot_plus_1 : read_hot;
    wire [DEPTH-1:0] next_select = slot_held ? hot_plus_2 : hot_plus_1;

    reg  [37:0] head_next;
    reg  [5:0]  index_next;
    integer     i;

    always @(*) begin
        head_next  = 38'd0;
        index_next = 6'd0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            head_next  = head_next | ({38{head_select[i]}} & storage[38*i +: 38]);
            index_next = index_next | ({6{next_select[i]}} & storage[38*i +: 6]);
        end
    end

    always @(posedge clk) begin
        head_entry <= head_next;
        next_index <= index_next;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            idx_pop <= 1'b0;
        end else begin
            idx_pop <= slot_held;
        end
    end

    // ------------------------------------------------------------------------
    // Slot credits and latent reservations
    // ------------------------------------------------------------------------
    // The first slot credit of a position takes a latent credit, so slots are
    // only asked for once the spine has room for the 16 latents.
    wire credit_last      = storage[38*credit_pointer[4:0] + LAST_BIT];
    wire credit_available = credit_pointer != write_pointer;
    wire credit_issue     = credit_available && (position_reserved || lat_credits != 2'd0);
    wire credit_take      = credit_issue && !position_reserved;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            credit_pointer    <= 6'd0;
            position_reserved <= 1'b0;
            lat_credits       <= LAT_SLOTS;
            credits_open      <= 6'd0;
            slot_credit       <= 1'b0;
        end else begin
            if (credit_issue) begin
                credit_pointer    <= credit_pointer + 6'd1;
                position_reserved <= !credit_last;
            end
            lat_credits  <= lat_credits + {1'b0, lat_free} - {1'b0, credit_take};
            credits_open <= credits_open + {5'd0, credit_issue} - {5'd0, slot_held};
            slot_credit  <= credit_issue;
        end
    end

    // Read the CDF macros only while a credited slot can still arrive. A slot
    // already in the slot register has used its credit.
    assign read_enable = credits_open[5:1] != 5'd0 || (credits_open[0] && !slot_held);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    wire [5:0] queue_count = write_pointer - read_pointer;

    // The assertions hold from the first reset on. Before it every register
    // may start with any value, the reset registers among them.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n && reset_seen && !clear) begin
            assert (!(slot_held && credits_open == 6'd0));
            assert (!(push_valid && queue_count == DEPTH));
            assert (!(lat_free && !credit_take && lat_credits == LAT_SLOTS));
        end
    end

endmodule
