// ============================================================================
// epn_compute.v : partition compute side
// ============================================================================
module epn_compute #(
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         hyp_valid,
    input  wire [255:0] hyp_data,
    output wire         hyp_free,

    output wire         gout_valid,
    output wire [127:0] gout_data,
    output wire         gout_hold,
    input  wire         gin_valid,
    input  wire [511:0] gin_data,
    input  wire         gin_stall,

    input  wire         start,
    input  wire [7:0]   width,
    input  wire [11:0]  height,

    output wire         idx_valid,
    output wire [5:0]   idx_index,
    output wire [12:0]  idx_mean,
    output wire [7:0]   idx_offset,
    output wire [8:0]   idx_addr,
    output wire         idx_anchor,
    output wire         idx_last,
    input  wire         idx_pop,

    input  wire         lw_valid,
    input  wire [8:0]   lw_addr,
    input  wire [127:0] lw_data,
    input  wire         lw_anchor,

    input  wire         mem_valid,
    input  wire         mem_write,
    input  wire         mem_sel,
    input  wire [8:0]   mem_addr,
    input  wire [127:0] mem_wdata,
    output reg          mem_ready,
    output reg  [127:0] mem_rdata
);

    localparam COLS = LANES / 8;

    localparam [1:0] JOB_HIDDEN  = 2'd1;
    localparam [1:0] JOB_HEAD    = 2'd2;

    // Only 8 and 16 lanes fit the weight word layout. Any other value
    // names a module that does not exist, so elaboration stops with the
    // rule in its message.
    generate
        if (LANES != 8 && LANES != 16) begin : unsupported_lanes
            epn_compute_supports_lanes_8_and_16_only u_stop ();
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------
    reg         hyp_valid_pin;
    reg [255:0] hyp_data_pin;
    reg         gin_valid_pin;
    reg [511:0] gin_data_pin;
    reg         gin_stall_pin;
    reg         start_pin;
    reg [7:0]   width_pin;
    reg [11:0]  height_pin;

    always @(posedge clk) begin
        if (!rst_n) begin
            hyp_valid_pin <= 1'b0;
            gin_valid_pin <= 1'b0;
            gin_stall_pin <= 1'b1;
            start_pin     <= 1'b0;
        end else begin
            hyp_valid_pin <= hyp_valid;
            gin_valid_pin <= gin_valid;
            gin_stall_pin <= gin_stall;
            start_pin     <= start;
        end
        hyp_data_pin <= hyp_data;
        gin_data_pin <= gin_data;
        width_pin    <= width;
        height_pin   <= height;
    end

    // Host requests are taken into a register first, because they come
    // from the register target across the partition.
    reg         host_valid;
    reg         host_write;
    reg         host_sel;
    reg [8:0]   host_addr;
    reg [127:0] host_wdata;

    always @(posedge clk) begin
        if (!rst_n)
            host_valid <= 1'b0;
        else
            host_valid <= mem_valid;
        host_write <= mem_write;
        host_sel   <= mem_sel;
        host_addr  <= mem_addr;
        host_wdata <= mem_wdata;
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    wire        image_active;
    wire        image_init;
    wire        hyp_present;
    wire        context_present;
    wire [1:0]  hidden_present;
    wire        params_ready;
    wire [7:0]  flag_index;
    wire        flag_written;
    wire        issue_free;
    wire        job_start;
    wire        job_valid;
    wire [1:0]  job_type;
    wire        job_anchor;
    wire        job_parity;
    wire [8:0]  job_addr;
    wire [35:0] job_taps;
    wire [3:0]  job_tap_inside;

    epn_sequencer u_sequencer (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (start_pin),
        .width           (width_pin),
        .height          (height_pin),
        .active          (image_active),
        .image_init      (image_init),
        .stall           (gin_stall_pin),
        .hold            (gout_hold),
        .hyp_present     (hyp_present),
        .context_present (context_present),
        .hidden_present  (hidden_present),
        .params_ready    (params_ready),
        .idx_pop         (idx_pop),
        .flag_index      (flag_index),
        .flag_written    (flag_written),
        .issue_free      (issue_free),
        .job_start       (job_start),
        .job_valid       (job_valid),
        .job_type        (job_type),
        .job_anchor      (job_anchor),
        .job_parity      (job_parity),
        .job_addr        (job_addr),
        .job_taps        (job_taps),
        .job_tap_inside  (job_tap_inside)
    );

    wire hidden_start  = job_start && job_type == JOB_HIDDEN;
    wire head_start    = job_start && job_type == JOB_HEAD;

    // ------------------------------------------------------------------------
    // Issue pipeline
    // ------------------------------------------------------------------------
    wire               pass_load;
    wire               next_bank;
    wire               pass_active;
    wire               last_pass;
    wire               late_in_pass;
    wire [1:0]         pass_type;
    wire [1:0]         pass_number;
    wire               tap_load;
    wire               tap_read;
    wire [8:0]         tap_addr;
    wire               stream_valid;
    wire [8:0]         stream_addr;
    wire [127:0]       weight_word;
    wire               operand_parity;
    wire [31:0]        operand_select;
    wire [2:0]         tap_pair;
    wire [15:0]        hyp_pair_data;
    wire [15:0]        context_pair_data;
    wire [15:0]        hidden_pair_data;
    wire [15:0]        tap_pair_data;
    wire               hyp_release;
    wire               mac_valid;
    wire               mac_first;
    wire               mac_last;
    wire [8*COLS-1:0]  mac_act;
    wire [8*LANES-1:0] mac_weight;
    wire [1:0]         mac_type;
    wire [1:0]         mac_pass;
    wire               mac_bank;
    wire               mac_parity;

    epn_issue #(
        .LANES (LANES)
    ) u_issue (
        .clk               (clk),
        .rst_n             (rst_n),
        .job_start         (job_start),
        .job_type          (job_type),
        .job_anchor        (job_anchor),
        .job_parity        (job_parity),
        .job_taps          (job_taps),
        .job_tap_inside    (job_tap_inside),
        .issue_free        (issue_free),
        .pass_load         (pass_load),
        .next_bank         (next_bank),
        .pass_active       (pass_active),
        .last_pass         (last_pass),
        .late_in_pass      (late_in_pass),
        .pass_type         (pass_type),
        .pass_number       (pass_number),
        .tap_load          (tap_load),
        .tap_read          (tap_read),
        .tap_addr          (tap_addr),
        .stream_valid      (stream_valid),
        .stream_addr       (stream_addr),
        .stream_data       (weight_word),
        .operand_parity    (operand_parity),
        .operand_select    (operand_select),
        .tap_pair          (tap_pair),
        .hyp_pair_data     (hyp_pair_data),
        .context_pair_data (context_pair_data),
        .hidden_pair_data  (hidden_pair_data),
        .tap_pair_data     (tap_pair_data),
        .hyp_release       (hyp_release),
        .mac_valid         (mac_valid),
        .mac_first         (mac_first),
        .mac_last          (mac_last),
        .mac_act           (mac_act),
        .mac_weight        (mac_weight),
        .mac_type          (mac_type),
        .mac_pass          (mac_pass),
        .mac_bank          (mac_bank),
        .mac_parity        (mac_parity)
    );

    // ------------------------------------------------------------------------
    // Weight memory and parameters
    // ------------------------------------------------------------------------
    wire         param_valid;
    wire [8:0]   param_addr;
    wire         param_grant;
    wire         param_return;
    wire [127:0] param_data;
    wire         offset_valid;
    wire [8:0]   offset_addr;
    wire         offset_grant;
    wire         offset_return;
    wire [127:0] offset_data;
    wire         weight_host_return;
    wire [127:0] weight_host_data;

    epn_weight_memory u_weight_memory (
        .clk           (clk),
        .rst_n         (rst_n),
        .stream_valid  (stream_valid),
        .stream_addr   (stream_addr),
        .stream_data   (weight_word),
        .param_valid   (param_valid),
        .param_addr    (param_addr),
        .param_grant   (param_grant),
        .param_return  (param_return),
        .param_data    (param_data),
        .offset_valid  (offset_valid),
        .offset_addr   (offset_addr),
        .offset_grant  (offset_grant),
        .offset_return (offset_return),
        .offset_data   (offset_data),
        .host_valid    (host_valid && !host_sel),
        .host_write    (host_write),
        .host_addr     (host_addr),
        .host_wdata    (host_wdata),
        .host_return   (weight_host_return),
        .host_data     (weight_host_data)
    );

    wire [255:0] bias;
    wire         feed_bank;
    wire [2:0]   feed_row;
    wire         feed_done;
    wire [15:0]  feed_mult;
    wire [5:0]   feed_shift;

    epn_param_fetch u_param_fetch (
        .clk          (clk),
        .rst_n        (rst_n),
        .pass_active  (pass_active),
        .last_pass    (last_pass),
        .late_in_pass (late_in_pass),
        .pass_type    (pass_type),
        .pass_number  (pass_number),
        .pass_load    (pass_load),
        .next_bank    (next_bank),
        .job_valid    (job_valid),
        .job_type     (job_type),
        .params_ready (params_ready),
        .read_valid   (param_valid),
        .read_addr    (param_addr),
        .read_grant   (param_grant),
        .return_valid (param_return),
        .return_data  (param_data),
        .bias         (bias),
        .feed_bank    (feed_bank),
        .feed_row     (feed_row),
        .feed_done    (feed_done),
        .feed_mult    (feed_mult),
        .feed_shift   (feed_shift)
    );

    wire [5:0] offset_index;
    wire [7:0] offset_value;
    wire       offsets_loaded;

    epn_offset_table u_offset_table (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .load_start   (image_init),
        .read_valid   (offset_valid),
        .read_addr    (offset_addr),
        .read_grant   (offset_grant),
        .return_valid (offset_return),
        .return_data  (offset_data),
        .loaded       (offsets_loaded),
        .index        (offset_index),
        .offset       (offset_value)
    );

    // ------------------------------------------------------------------------
    // Latent row buffer
    // ------------------------------------------------------------------------
    wire         latent_host_return;
    wire [127:0] latent_host_data;

    epn_latent_buffer u_latent_buffer (
        .clk              (clk),
        .rst_n            (rst_n),
        .tap_load         (tap_load),
        .tap_read         (tap_read),
        .tap_addr         (tap_addr),
        .tap_pair         (tap_pair),
        .tap_pair_data    (tap_pair_data),
        .lw_valid         (lw_valid),
        .lw_addr          (lw_addr),
        .lw_data          (lw_data),
        .lw_anchor        (lw_anchor),
        .flag_clear       (head_start && job_anchor),
        .flag_clear_index ({job_addr[8:7], job_addr[6:1]}),
        .flag_index       (flag_index),
        .flag_written     (flag_written),
        .host_valid       (host_valid && host_sel),
        .host_write       (host_write),
        .host_addr        (host_addr),
        .host_wdata       (host_wdata),
        .host_return      (latent_host_return),
        .host_data        (latent_host_data)
    );

    // ------------------------------------------------------------------------
    // Hyperprior and gather buffers
    // ------------------------------------------------------------------------
    epn_hyp_buffer u_hyp_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .beat_valid   (hyp_valid_pin),
        .beat_data    (hyp_data_pin),
        .consume      (hidden_start),
        .release_slot (hyp_release),
        .hyp_free     (hyp_free),
        .present      (hyp_present),
        .read_slot    (operand_parity),
        .read_select  (operand_select),
        .read_data    (hyp_pair_data)
    );

    wire gout_hidden;
    wire gout_parity;

    epn_gather_buffer u_gather_buffer (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .gin_valid             (gin_valid_pin),
        .gin_data              (gin_data_pin),
        .expect_valid          (gout_valid),
        .expect_hidden         (gout_hidden),
        .expect_parity         (gout_parity),
        .context_consume       (hidden_start && !job_anchor),
        .hidden_consume        (head_start),
        .hidden_consume_parity (job_parity),
        .context_present       (context_present),
        .hidden_present        (hidden_present),
        .read_select           (operand_select),
        .context_data          (context_pair_data),
        .hidden_slot           (operand_parity),
        .hidden_data           (hidden_pair_data)
    );

    // ------------------------------------------------------------------------
    // MAC array and layer output
    // ------------------------------------------------------------------------
    wire         acc_valid;
    wire [255:0] acc;

    epn_mac_array #(
        .LANES (LANES)
    ) u_mac_array (
        .clk       (clk),
        .rst_n     (rst_n),
        .mac_valid (mac_valid),
        .mac_first (mac_first),
        .mac_last  (mac_last),
        .act       (mac_act),
        .wgt       (mac_weight),
        .bias      (bias),
        .acc_valid (acc_valid),
        .acc       (acc)
    );

    epn_layer_output u_layer_output (
        .clk          (clk),
        .rst_n        (rst_n),
        .mac_valid    (mac_valid),
        .mac_last     (mac_last),
        .mac_type     (mac_type),
        .mac_pass     (mac_pass),
        .mac_bank     (mac_bank),
        .mac_parity   (mac_parity),
        .acc_valid    (acc_valid),
        .acc          (acc),
        .feed_bank    (feed_bank),
        .feed_row     (feed_row),
        .feed_done    (feed_done),
        .feed_mult    (feed_mult),
        .feed_shift   (feed_shift),
        .head_start   (head_start),
        .head_parity  (job_parity),
        .head_addr    (job_addr),
        .head_anchor  (job_anchor),
        .offset_index (offset_index),
        .offset_value (offset_value),
        .gout_valid   (gout_valid),
        .gout_data    (gout_data),
        .gout_hidden  (gout_hidden),
        .gout_parity  (gout_parity),
        .idx_valid    (idx_valid),
        .idx_index    (idx_index),
        .idx_mean     (idx_mean),
        .idx_offset   (idx_offset),
        .idx_addr     (idx_addr),
        .idx_anchor   (idx_anchor),
        .idx_last     (idx_last)
    );

    // ------------------------------------------------------------------------
    // Host response
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n)
            mem_ready <= 1'b0;
        else
            mem_ready <= weight_host_return || latent_host_return;
        mem_rdata <= latent_host_return ? latent_host_data : weight_host_data;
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

    offsets_before_push: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        idx_valid |-> offsets_loaded);

    host_only_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        mem_valid |-> !image_active);

endmodule
