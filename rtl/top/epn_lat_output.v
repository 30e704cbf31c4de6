// ============================================================================
// epn_lat_output.v : latent alignment buffers and output port
// ============================================================================
module epn_lat_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   part_lat_valid,
    input  wire [511:0] part_lat_data,
    output reg          lat_free,

    output reg          lat_valid,
    input  wire         lat_ready,
    output reg  [255:0] lat_data,

    output reg          position_sent
);

    reg  [3:0]    write_pointer;
    reg  [7:0]    fill;
    reg           read_pointer;
    reg           second_beat;
    reg           output_second;

    wire [1023:0] storage;
    wire          output_clk;

    // ------------------------------------------------------------------------
    // Alignment buffers, two positions per partition
    // ------------------------------------------------------------------------
    genvar part;
    genvar slot;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_part
            for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
                wire        entry_clk;
                reg [127:0] entry;

                epn_clock_gate u_gate (
                    .clk       (clk),
                    .enable    (part_lat_valid[part] && write_pointer[part] == slot),
                    .scan_en   (scan_en),
                    .gated_clk (entry_clk)
                );

                always @(posedge entry_clk) begin
                    entry <= part_lat_data[128*part +: 128];
                end

                assign storage[256*part + 128*slot +: 128] = entry;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Beat sequence
    // ------------------------------------------------------------------------
    wire take          = lat_valid && lat_ready;
    wire output_open   = !lat_valid || take;
    wire all_held      = fill[1:0] != 2'd0 && fill[3:2] != 2'd0 && fill[5:4] != 2'd0
                         && fill[7:6] != 2'd0;
    wire load_first    = output_open && !second_beat && all_held;
    wire load_second   = output_open && second_beat;
    wire load          = load_first || load_second;

    wire [127:0] head0 = storage[128*read_pointer +: 128];
    wire [127:0] head1 = storage[256 + 128*read_pointer +: 128];
    wire [127:0] head2 = storage[512 + 128*read_pointer +: 128];
    wire [127:0] head3 = storage[768 + 128*read_pointer +: 128];

    reg  [7:0]   fill_next;
    integer      index;
    integer      check;

    always @(*) begin
        for (index = 0; index < 4; index = index + 1) begin
            fill_next[2*index +: 2] = fill[2*index +: 2] + {1'b0, part_lat_valid[index]}
                                      - {1'b0, load_second};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            fill          <= 8'd0;
            read_pointer  <= 1'b0;
            second_beat   <= 1'b0;
            output_second <= 1'b0;
            lat_valid     <= 1'b0;
            lat_free      <= 1'b0;
            position_sent <= 1'b0;
        end else begin
            write_pointer <= write_pointer ^ part_lat_valid;
            fill          <= fill_next;
            if (load) begin
                second_beat   <= !second_beat;
                output_second <= second_beat;
                lat_valid     <= 1'b1;
            end else if (take) begin
                lat_valid <= 1'b0;
            end
            if (load_second) begin
                read_pointer <= !read_pointer;
            end
            lat_free      <= load_second;
            position_sent <= take && output_second;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    epn_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always @(posedge output_clk) begin
        lat_data <= second_beat ? {head3, head2} : {head1, head0};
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
            for (check = 0; check < 4; check = check + 1) begin
                assert (!(part_lat_valid[check] && fill[2*check +: 2] == 2'd2));
            end
        end
    end

endmodule
