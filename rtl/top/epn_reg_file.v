// ============================================================================
// epn_reg_file.v : engine registers and partition register bus
// ============================================================================
module epn_reg_file (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         cmd_valid,
    input  wire [16:0]  cmd_addr,
    input  wire         cmd_write,
    input  wire [31:0]  cmd_wdata,
    output wire         cmd_idle,
    output reg          cmd_done,
    output reg  [31:0]  cmd_rdata,
    output reg          cmd_error,

    input  wire         position_sent,

    output reg          reg_start,
    output reg  [7:0]   reg_width,
    output reg  [11:0]  reg_height,

    output reg  [3:0]   reg_valid,
    output reg          reg_write,
    output reg  [13:0]  reg_addr,
    output reg  [31:0]  reg_wdata,
    input  wire [3:0]   reg_ready,
    input  wire [127:0] reg_rdata
);

    reg         busy;
    reg         done;
    reg  [31:0] positions;
    reg  [31:0] commands;
    reg  [31:0] scratch;
    reg  [6:0]  columns_left;
    reg  [11:0] rows_left;

    reg         bus_busy;
    reg  [3:0]  bus_target;
    reg  [3:0]  bus_seen;

    // ------------------------------------------------------------------------
    // Command decode
    // ------------------------------------------------------------------------
    wire [2:0] window    = cmd_addr[16:14];
    wire [2:0] reg_index = cmd_addr[2:0];
    wire       local_reg = window == 3'd0;

    wire geometry_ok = reg_width != 8'd0 && reg_width <= 8'd128 && reg_height != 12'd0;
    wire start_bit   = cmd_wdata[0];

    wire write_ctrl    = local_reg && cmd_write && reg_index == 3'd1;
    wire write_width   = local_reg && cmd_write && reg_index == 3'd2;
    wire write_height  = local_reg && cmd_write && reg_index == 3'd3;
    wire write_scratch = local_reg && cmd_write && reg_index == 3'd7;

    wire reject_start    = write_ctrl && start_bit && (busy || !geometry_ok);
    wire reject_geometry = (write_width || write_height) && busy;
    wire reject_window   = !local_reg && busy;
    wire reject          = reject_start || reject_geometry || reject_window;

    wire execute     = cmd_valid && !reject;
    wire start_image = execute && write_ctrl && start_bit;

    wire [3:0] target = window == 3'd5 ? 4'b1111 : 4'b0001 << (window - 3'd1);

    reg [31:0] local_rdata;

    always @(*) begin
        case (reg_index)
            3'd2:    local_rdata = {24'd0, reg_width};
            3'd3:    local_rdata = {20'd0, reg_height};
            3'd4:    local_rdata = {30'd0, done, busy};
            3'd5:    local_rdata = positions;
            3'd6:    local_rdata = commands;
            3'd7:    local_rdata = scratch;
            default: local_rdata = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Local registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            reg_width  <= 8'd0;
            reg_height <= 12'd0;
            scratch    <= 32'd0;
            commands   <= 32'd0;
        end else if (execute && cmd_write) begin
            commands <= commands + 32'd1;
            if (write_width) begin
                reg_width <= cmd_wdata[7:0];
            end
            if (write_height) begin
                reg_height <= cmd_wdata[11:0];
            end
            if (write_scratch) begin
                scratch <= cmd_wdata;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Engine control and position count
    // ------------------------------------------------------------------------
    // Count down from the image size so the end test is a compare with zero.
    // WIDTH 128 loads 127 through the wrap of the 7-bit difference.
    wire [6:0] last_column = reg_width[6:0] - 7'd1;
    wire       row_end     = columns_left == 7'd0;
    wire       image_end   = row_end && rows_left == 12'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy         <= 1'b0;
            done         <= 1'b0;
            reg_start    <= 1'b0;
            positions    <= 32'd0;
            columns_left <= 7'd0;
            rows_left    <= 12'd0;
        end else begin
            reg_start <= start_image;
            if (start_image) begin
                busy         <= 1'b1;
                done         <= 1'b0;
                positions    <= 32'd0;
                columns_left <= last_column;
                rows_left    <= reg_height - 12'd1;
            end else if (position_sent) begin
                positions <= positions + 32'd1;
                if (busy) begin
                    columns_left <= row_end ? last_column : columns_left - 7'd1;
                    rows_left    <= row_end ? rows_left - 12'd1 : rows_left;
                    if (image_end) begin
                        busy <= 1'b0;
                        done <= 1'b1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Partition register bus
    // ------------------------------------------------------------------------
    wire        issue    = execute && !local_reg;
    wire [3:0]  arrived  = reg_ready & bus_target;
    wire [3:0]  seen     = bus_seen | arrived;
    wire        bus_done = bus_busy && seen == bus_target;

    reg [31:0] bus_rdata;
    integer    part;

    always @(*) begin
        bus_rdata = 32'd0;
        for (part = 0; part < 4; part = part + 1) begin
            bus_rdata = bus_rdata | ({32{arrived[part]}} & reg_rdata[32*part +: 32]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reg_valid <= 4'd0;
            bus_busy  <= 1'b0;
        end else begin
            reg_valid <= issue ? target : 4'd0;
            if (issue) begin
                bus_busy <= 1'b1;
            end else if (bus_done) begin
                bus_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            reg_write  <= cmd_write;
            reg_addr   <= cmd_addr[13:0];
            reg_wdata  <= cmd_wdata;
            bus_target <= target;
            bus_seen   <= 4'd0;
        end else if (bus_busy) begin
            bus_seen <= seen;
        end
    end

    assign cmd_idle = !bus_busy;

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_done <= 1'b0;
        end else begin
            cmd_done <= (cmd_valid && !issue) || bus_done;
        end
    end

    always @(posedge clk) begin
        if (cmd_valid && !issue) begin
            cmd_rdata <= local_rdata;
            cmd_error <= reject;
        end else if (bus_done) begin
            cmd_rdata <= bus_rdata;
            cmd_error <= 1'b0;
        end
    end

endmodule
