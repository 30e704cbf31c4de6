// ============================================================================
// epn_top.v : Coppermine-EPN top level, spine and four partitions
// ============================================================================
module epn_top #(
    localparam PART_SCAN_CHAINS  = 39,
    localparam SPINE_SCAN_CHAINS = 16,
    localparam SCAN_CHAINS       = SPINE_SCAN_CHAINS + 4*PART_SCAN_CHAINS
) (
    input  wire                   clk,
    input  wire                   hclk,
    input  wire                   rst_n,
    input  wire                   hresetn,

    input  wire                   hyp_valid,
    output wire                   hyp_ready,
    input  wire [255:0]           hyp_data,

    input  wire                   ahb_hsel,
    input  wire [31:0]            ahb_haddr,
    input  wire [1:0]             ahb_htrans,
    input  wire                   ahb_hwrite,
    input  wire [2:0]             ahb_hsize,
    input  wire [2:0]             ahb_hburst,
    input  wire [3:0]             ahb_hprot,
    input  wire [31:0]            ahb_hwdata,
    input  wire                   ahb_hready,
    output wire                   ahb_hreadyout,
    output wire                   ahb_hresp,
    output wire [31:0]            ahb_hrdata,

    output wire                   lat_valid,
    input  wire                   lat_ready,
    output wire [255:0]           lat_data,

    input  wire [3:0]             rans_slot_valid,
    output wire [3:0]             rans_slot_ready,
    input  wire [63:0]            rans_slot,
    output wire [3:0]             rans_res_valid,
    input  wire [3:0]             rans_res_ready,
    output wire [151:0]           rans_res,

    input  wire                   scan_en,
    input  wire                   test_mode,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out
);

    // ------------------------------------------------------------------------
    // Spine nets
    // ------------------------------------------------------------------------
    wire         main_reset_n;
    wire         main_fabric_reset_n;
    wire [3:0]   part_reset_n;
    wire         fabric_reset_n;
    wire         fabric_main_reset_n;

    wire         cross_req;
    wire [16:0]  cross_addr;
    wire         cross_write;
    wire [31:0]  cross_wdata;
    wire         cross_ack;
    wire [31:0]  cross_rdata;
    wire         cross_error;

    wire         cmd_valid;
    wire [16:0]  cmd_addr;
    wire         cmd_write;
    wire [31:0]  cmd_wdata;
    wire         cmd_idle;
    wire         cmd_done;
    wire [31:0]  cmd_rdata;
    wire         cmd_error;

    wire         position_sent;
    wire         bridge_reset_n = main_reset_n && main_fabric_reset_n;

    // ------------------------------------------------------------------------
    // Partition nets
    // ------------------------------------------------------------------------
    wire         part_hyp_valid;
    wire [255:0] part_hyp_data;
    wire [3:0]   part_hyp_free;

    wire [3:0]   part_gout_valid;
    wire [511:0] part_gout_data;
    wire [3:0]   part_gout_hold;
    wire         part_gin_valid;
    wire [511:0] part_gin_data;
    wire         part_gin_stall;

    wire [3:0]   part_lat_valid;
    wire [511:0] part_lat_data;
    wire         part_lat_free;

    wire [3:0]   part_slot_valid;
    wire [63:0]  part_slot_data;
    wire [3:0]   part_slot_credit;
    wire [3:0]   part_res_valid;
    wire [151:0] part_res_data;

    wire [3:0]   reg_valid;
    wire         reg_write;
    wire [13:0]  reg_addr;
    wire [31:0]  reg_wdata;
    wire [3:0]   reg_ready;
    wire [127:0] reg_rdata;
    wire         reg_start;
    wire [7:0]   reg_width;
    wire [11:0]  reg_height;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    epn_reset_ctrl u_reset (
        .clk                 (clk),
        .hclk                (hclk),
        .rst_n               (rst_n),
        .hresetn             (hresetn),
        .test_mode           (test_mode),
        .main_reset_n        (main_reset_n),
        .main_fabric_reset_n (main_fabric_reset_n),
        .part_reset_n        (part_reset_n),
        .fabric_reset_n      (fabric_reset_n),
        .fabric_main_reset_n (fabric_main_reset_n)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    epn_ahb_slave u_ahb (
        .hclk                (hclk),
        .hresetn             (hresetn),
        .fabric_reset_n      (fabric_reset_n),
        .fabric_main_reset_n (fabric_main_reset_n),
        .ahb_hsel            (ahb_hsel),
        .ahb_haddr           (ahb_haddr),
        .ahb_htrans          (ahb_htrans),
        .ahb_hwrite          (ahb_hwrite),
        .ahb_hsize           (ahb_hsize),
        .ahb_hwdata          (ahb_hwdata),
        .ahb_hready          (ahb_hready),
        .ahb_hreadyout       (ahb_hreadyout),
        .ahb_hresp           (ahb_hresp),
        .ahb_hrdata          (ahb_hrdata),
        .cross_req           (cross_req),
        .cross_addr          (cross_addr),
        .cross_write         (cross_write),
        .cross_wdata         (cross_wdata),
        .cross_ack           (cross_ack),
        .cross_rdata         (cross_rdata),
        .cross_error         (cross_error)
    );

    epn_bus_bridge u_bridge (
        .clk            (clk),
        .bridge_reset_n (bridge_reset_n),
        .cross_req      (cross_req),
        .cross_addr     (cross_addr),
        .cross_write    (cross_write),
        .cross_wdata    (cross_wdata),
        .cross_ack      (cross_ack),
        .cross_rdata    (cross_rdata),
        .cross_error    (cross_error),
        .cmd_valid      (cmd_valid),
        .cmd_addr       (cmd_addr),
        .cmd_write      (cmd_write),
        .cmd_wdata      (cmd_wdata),
        .cmd_idle       (cmd_idle),
        .cmd_done       (cmd_done),
        .cmd_rdata      (cmd_rdata),
        .cmd_error      (cmd_error)
    );

    epn_reg_file u_regs (
        .clk           (clk),
        .rst_n         (main_reset_n),
        .cmd_valid     (cmd_valid),
        .cmd_addr      (cmd_addr),
        .cmd_write     (cmd_write),
        .cmd_wdata     (cmd_wdata),
        .cmd_idle      (cmd_idle),
        .cmd_done      (cmd_done),
        .cmd_rdata     (cmd_rdata),
        .cmd_error     (cmd_error),
        .position_sent (position_sent),
        .reg_start     (reg_start),
        .reg_width     (reg_width),
        .reg_height    (reg_height),
        .reg_valid     (reg_valid),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ready     (reg_ready),
        .reg_rdata     (reg_rdata)
    );

    // ------------------------------------------------------------------------
    // Hyperprior input
    // ------------------------------------------------------------------------
    epn_hyp_input u_hyp (
        .clk            (clk),
        .rst_n          (main_reset_n),
        .scan_en        (scan_en),
        .hyp_valid      (hyp_valid),
        .hyp_ready      (hyp_ready),
        .hyp_data       (hyp_data),
        .part_hyp_valid (part_hyp_valid),
        .part_hyp_data  (part_hyp_data),
        .part_hyp_free  (part_hyp_free)
    );

    // ------------------------------------------------------------------------
    // All-gather
    // ------------------------------------------------------------------------
    epn_gather u_gather (
        .clk        (clk),
        .rst_n      (main_reset_n),
        .gout_valid (part_gout_valid),
        .gout_data  (part_gout_data),
        .gout_hold  (part_gout_hold),
        .gin_valid  (part_gin_valid),
        .gin_data   (part_gin_data),
        .gin_stall  (part_gin_stall)
    );

    // ------------------------------------------------------------------------
    // Latent output
    // ------------------------------------------------------------------------
    epn_lat_output u_lat (
        .clk            (clk),
        .rst_n          (main_reset_n),
        .scan_en        (scan_en),
        .part_lat_valid (part_lat_valid),
        .part_lat_data  (part_lat_data),
        .lat_free       (part_lat_free),
        .lat_valid      (lat_valid),
        .lat_ready      (lat_ready),
        .lat_data       (lat_data),
        .position_sent  (position_sent)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------
    // Spine chains are stitched in layout.
    assign scan_out[SPINE_SCAN_CHAINS-1:0] = {SPINE_SCAN_CHAINS{1'b0}};

    // ------------------------------------------------------------------------
    // Partitions
    // ------------------------------------------------------------------------
    // North-west, R0
    epn_part u_part0 (
        .clk         (clk),
        .rst_n       (part_reset_n[0]),
        .hyp_valid   (part_hyp_valid),
        .hyp_data    (part_hyp_data),
        .hyp_free    (part_hyp_free[0]),
        .gout_valid  (part_gout_valid[0]),
        .gout_data   (part_gout_data[127:0]),
        .gout_hold   (part_gout_hold[0]),
        .gin_valid   (part_gin_valid),
        .gin_data    (part_gin_data),
        .gin_stall   (part_gin_stall),
        .lat_valid   (part_lat_valid[0]),
        .lat_data    (part_lat_data[127:0]),
        .lat_free    (part_lat_free),
        .slot_valid  (part_slot_valid[0]),
        .slot_data   (part_slot_data[15:0]),
        .slot_credit (part_slot_credit[0]),
        .res_valid   (part_res_valid[0]),
        .res_data    (part_res_data[37:0]),
        .reg_valid   (reg_valid[0]),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ready   (reg_ready[0]),
        .reg_rdata   (reg_rdata[31:0]),
        .reg_start   (reg_start),
        .reg_width   (reg_width),
        .reg_height  (reg_height),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[SPINE_SCAN_CHAINS +: PART_SCAN_CHAINS]),
        .scan_out    (scan_out[SPINE_SCAN_CHAINS +: PART_SCAN_CHAINS])
    );

    // North-east, MY
    epn_part u_part1 (
        .clk         (clk),
        .rst_n       (part_reset_n[1]),
        .hyp_valid   (part_hyp_valid),
        .hyp_data    (part_hyp_data),
        .hyp_free    (part_hyp_free[1]),
        .gout_valid  (part_gout_valid[1]),
        .gout_data   (part_gout_data[255:128]),
        .gout_hold   (part_gout_hold[1]),
        .gin_valid   (part_gin_valid),
        .gin_data    (part_gin_data),
        .gin_stall   (part_gin_stall),
        .lat_valid   (part_lat_valid[1]),
        .lat_data    (part_lat_data[255:128]),
        .lat_free    (part_lat_free),
        .slot_valid  (part_slot_valid[1]),
        .slot_data   (part_slot_data[31:16]),
        .slot_credit (part_slot_credit[1]),
        .res_valid   (part_res_valid[1]),
        .res_data    (part_res_data[75:38]),
        .reg_valid   (reg_valid[1]),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ready   (reg_ready[1]),
        .reg_rdata   (reg_rdata[63:32]),
        .reg_start   (reg_start),
        .reg_width   (reg_width),
        .reg_height  (reg_height),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[SPINE_SCAN_CHAINS + PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
        .scan_out    (scan_out[SPINE_SCAN_CHAINS + PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
    );

    // South-west, MX
    epn_part u_part2 (
        .clk         (clk),
        .rst_n       (part_reset_n[2]),
        .hyp_valid   (part_hyp_valid),
        .hyp_data    (part_hyp_data),
        .hyp_free    (part_hyp_free[2]),
        .gout_valid  (part_gout_valid[2]),
        .gout_data   (part_gout_data[383:256]),
        .gout_hold   (part_gout_hold[2]),
        .gin_valid   (part_gin_valid),
        .gin_data    (part_gin_data),
        .gin_stall   (part_gin_stall),
        .lat_valid   (part_lat_valid[2]),
        .lat_data    (part_lat_data[383:256]),
        .lat_free    (part_lat_free),
        .slot_valid  (part_slot_valid[2]),
        .slot_data   (part_slot_data[47:32]),
        .slot_credit (part_slot_credit[2]),
        .res_valid   (part_res_valid[2]),
        .res_data    (part_res_data[113:76]),
        .reg_valid   (reg_valid[2]),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ready   (reg_ready[2]),
        .reg_rdata   (reg_rdata[95:64]),
        .reg_start   (reg_start),
        .reg_width   (reg_width),
        .reg_height  (reg_height),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[SPINE_SCAN_CHAINS + 2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
        .scan_out    (scan_out[SPINE_SCAN_CHAINS + 2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
    );

    // South-east, R180
    epn_part u_part3 (
        .clk         (clk),
        .rst_n       (part_reset_n[3]),
        .hyp_valid   (part_hyp_valid),
        .hyp_data    (part_hyp_data),
        .hyp_free    (part_hyp_free[3]),
        .gout_valid  (part_gout_valid[3]),
        .gout_data   (part_gout_data[511:384]),
        .gout_hold   (part_gout_hold[3]),
        .gin_valid   (part_gin_valid),
        .gin_data    (part_gin_data),
        .gin_stall   (part_gin_stall),
        .lat_valid   (part_lat_valid[3]),
        .lat_data    (part_lat_data[511:384]),
        .lat_free    (part_lat_free),
        .slot_valid  (part_slot_valid[3]),
        .slot_data   (part_slot_data[63:48]),
        .slot_credit (part_slot_credit[3]),
        .res_valid   (part_res_valid[3]),
        .res_data    (part_res_data[151:114]),
        .reg_valid   (reg_valid[3]),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ready   (reg_ready[3]),
        .reg_rdata   (reg_rdata[127:96]),
        .reg_start   (reg_start),
        .reg_width   (reg_width),
        .reg_height  (reg_height),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[SPINE_SCAN_CHAINS + 3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
        .scan_out    (scan_out[SPINE_SCAN_CHAINS + 3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
    );

    // ------------------------------------------------------------------------
    // rANS lanes
    // ------------------------------------------------------------------------
    epn_lane u_lane0 (
        .clk             (clk),
        .rst_n           (main_reset_n),
        .rans_slot_valid (rans_slot_valid[0]),
        .rans_slot_ready (rans_slot_ready[0]),
        .rans_slot       (rans_slot[15:0]),
        .rans_res_valid  (rans_res_valid[0]),
        .rans_res_ready  (rans_res_ready[0]),
        .rans_res        (rans_res[37:0]),
        .slot_valid      (part_slot_valid[0]),
        .slot_data       (part_slot_data[15:0]),
        .slot_credit     (part_slot_credit[0]),
        .res_valid       (part_res_valid[0]),
        .res_data        (part_res_data[37:0])
    );

    epn_lane u_lane1 (
        .clk             (clk),
        .rst_n           (main_reset_n),
        .rans_slot_valid (rans_slot_valid[1]),
        .rans_slot_ready (rans_slot_ready[1]),
        .rans_slot       (rans_slot[31:16]),
        .rans_res_valid  (rans_res_valid[1]),
        .rans_res_ready  (rans_res_ready[1]),
        .rans_res        (rans_res[75:38]),
        .slot_valid      (part_slot_valid[1]),
        .slot_data       (part_slot_data[31:16]),
        .slot_credit     (part_slot_credit[1]),
        .res_valid       (part_res_valid[1]),
        .res_data        (part_res_data[75:38])
    );

    epn_lane u_lane2 (
        .clk             (clk),
        .rst_n           (main_reset_n),
        .rans_slot_valid (rans_slot_valid[2]),
        .rans_slot_ready (rans_slot_ready[2]),
        .rans_slot       (rans_slot[47:32]),
        .rans_res_valid  (rans_res_valid[2]),
        .rans_res_ready  (rans_res_ready[2]),
        .rans_res        (rans_res[113:76]),
        .slot_valid      (part_slot_valid[2]),
        .slot_data       (part_slot_data[47:32]),
        .slot_credit     (part_slot_credit[2]),
        .res_valid       (part_res_valid[2]),
        .res_data        (part_res_data[113:76])
    );

    epn_lane u_lane3 (
        .clk             (clk),
        .rst_n           (main_reset_n),
        .rans_slot_valid (rans_slot_valid[3]),
        .rans_slot_ready (rans_slot_ready[3]),
        .rans_slot       (rans_slot[63:48]),
        .rans_res_valid  (rans_res_valid[3]),
        .rans_res_ready  (rans_res_ready[3]),
        .rans_res        (rans_res[151:114]),
        .slot_valid      (part_slot_valid[3]),
        .slot_data       (part_slot_data[63:48]),
        .slot_credit     (part_slot_credit[3]),
        .res_valid       (part_res_valid[3]),
        .res_data        (part_res_data[151:114])
    );

endmodule
