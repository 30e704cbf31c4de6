// ============================================================================
// epn_offset_table.v : 64 x int8 offset table and loader
// ============================================================================
module epn_offset_table (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         load_start,
    output wire         read_valid,
    output wire [8:0]   read_addr,
    input  wire         read_grant,
    input  wire         return_valid,
    input  wire [127:0] return_data,
    output reg          loaded,

    input  wire [5:0]   index,
    output wire [7:0]   offset
);

    // ------------------------------------------------------------------------
    // Loader for weight words 464 to 467
    // ------------------------------------------------------------------------
    reg [2:0] request_word;
    reg [1:0] return_word;

    assign read_valid = !request_word[2];
    assign read_addr  = 9'd464 + {7'd0, request_word[1:0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            request_word <= 3'd4;
            return_word  <= 2'd0;
            loaded       <= 1'b0;
        end else begin
            if (load_start)
                request_word <= 3'd0;
            else if (read_valid && read_grant)
                request_word <= request_word + 3'd1;
            if (read_valid && read_grant)
                return_word <= request_word[1:0];
            if (load_start)
                loaded <= 1'b0;
            else if (return_valid && return_word == 2'd3)
                loaded <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Table words, one gated clock each
    // ------------------------------------------------------------------------
    wire [127:0] word [0:3];

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : table_word
            wire        load = return_valid && return_word == q;
            wire        gated_clk;
            reg [127:0] data;

            epn_clock_gate u_gate (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk)
                data <= return_data;

            assign word[q] = data;
        end
    endgenerate

    wire [127:0] selected = word[index[5:4]];

    assign offset = selected[8*index[3:0] +: 8];

endmodule
