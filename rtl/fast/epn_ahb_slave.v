// ============================================================================
// epn_ahb_slave.v : AHB-Lite slave and hclk half of the crossing
// ============================================================================
module epn_ahb_slave (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        fabric_reset_n,
    input  wire        fabric_main_reset_n,

    input  wire        ahb_hsel,
    input  wire [31:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,
    output reg  [31:0] ahb_hrdata,

    output reg         cross_req,
    output reg  [16:0] cross_addr,
    output reg         cross_write,
    output reg  [31:0] cross_wdata,
    input  wire        cross_ack,
    input  wire [31:0] cross_rdata,
    input  wire        cross_error
);

    localparam [1:0] STATE_IDLE   = 2'd0;
    localparam [1:0] STATE_DECIDE = 2'd1;
    localparam [1:0] STATE_CROSS  = 2'd2;
    localparam [1:0] STATE_ERROR  = 2'd3;

    reg  [1:0]  state;
    reg  [31:0] address;
    reg         write;
    reg  [2:0]  size;

    wire        ack_sync;
    wire [31:0] id_value;

    // ------------------------------------------------------------------------
    // Identification
    // ------------------------------------------------------------------------
    epn_id_tie #(
        .VALUE (32'h4550_4E01)
    ) u_id_tie (
        .id_value (id_value)
    );

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------
    wire address_phase = ahb_hready && ahb_hsel && ahb_htrans[1];

    always @(posedge hclk) begin
        if (address_phase) begin
            address <= ahb_haddr;
            write   <= ahb_hwrite;
            size    <= ahb_hsize;
        end
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------
    wire [2:0] window       = address[18:16];
    wire [2:0] reg_index    = address[4:2];
    wire       word_access  = size == 3'd2 && address[1:0] == 2'b00;
    wire       upper_zero   = address[31:19] == 13'd0;
    wire       offset_legal = !(address[15] || (address[14] && address[13]));

    wire local_window = upper_zero && window == 3'd0 && address[15:5] == 11'd0;
    wire part_window  = upper_zero && window >= 3'd1 && window <= 3'd4 && offset_legal;
    wire broadcast    = upper_zero && window == 3'd5 && offset_legal;

    wire id_read = word_access && local_window && reg_index == 3'd0 && !write;

    reg local_legal;

    always @(*) begin
        case (reg_index)
            3'd1:    local_legal = write;
            3'd2:    local_legal = 1'b1;
            3'd3:    local_legal = 1'b1;
            3'd4:    local_legal = !write;
            3'd5:    local_legal = !write;
            3'd6:    local_legal = !write;
            3'd7:    local_legal = 1'b1;
            default: local_legal = 1'b0;
        endcase
    end

    wire needs_main = word_access
                      && ((local_window && local_legal) || part_window || (broadcast && write));

    // ------------------------------------------------------------------------
    // Data phase
    // ------------------------------------------------------------------------
    // This logic runs on the pin reset, not on the synchronized one, so an
    // address phase in the first cycle after hresetn rises is captured. Its
    // data phase then waits here until fabric_reset_n is released. Every
    // register here already holds its reset value while the bus is idle, so
    // an asynchronous release of hresetn cannot make one metastable.
    wire cross_reset_n = fabric_reset_n && fabric_main_reset_n;
    wire cross_busy    = cross_req || ack_sync;
    wire cross_start   = state == STATE_DECIDE && fabric_reset_n && fabric_main_reset_n
                         && needs_main && !cross_busy;

    always @(posedge hclk) begin
        if (!hresetn) begin
            state         <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (ahb_hready) begin
                        ahb_hresp <= 1'b0;
                        if (address_phase) begin
                            state         <= STATE_DECIDE;
                            ahb_hreadyout <= 1'b0;
                        end else begin
                            ahb_hreadyout <= 1'b1;
                        end
                    end
                end

                STATE_DECIDE: begin
                    if (fabric_reset_n) begin
                        if (id_read) begin
                            state         <= STATE_IDLE;
                            ahb_hreadyout <= 1'b1;
                            ahb_hrdata    <= id_value;
                        end else if (!needs_main || !fabric_main_reset_n) begin
                            state     <= STATE_ERROR;
                            ahb_hresp <= 1'b1;
                        end else if (cross_start) begin
                            state <= STATE_CROSS;
                        end
                    end
                end

                STATE_CROSS: begin
                    if (!cross_reset_n) begin
                        state     <= STATE_ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (ack_sync) begin
                        if (cross_error) begin
                            state     <= STATE_ERROR;
                            ahb_hresp <= 1'b1;
                        end else begin
                            state         <= STATE_IDLE;
                            ahb_hreadyout <= 1'b1;
                            ahb_hrdata    <= cross_rdata;
                        end
                    end
                end

                STATE_ERROR: begin
                    state         <= STATE_IDLE;
                    ahb_hreadyout <= 1'b1;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Request half of the handshake
    // ------------------------------------------------------------------------
    epn_sync u_ack_sync (
        .clk      (hclk),
        .data_in  (cross_ack),
        .data_out (ack_sync)
    );

    always @(posedge hclk) begin
        if (!cross_reset_n) begin
            cross_req <= 1'b0;
        end else if (cross_start) begin
            cross_req <= 1'b1;
        end else if (ack_sync) begin
            cross_req <= 1'b0;
        end
    end

    always @(posedge hclk) begin
        if (cross_start) begin
            cross_addr  <= address[18:2];
            cross_write <= write;
            cross_wdata <= ahb_hwdata;
        end
    end

endmodule
