// ============================================================================
// epn_tb.sv : self-checking top-level testbench of epn_top
// ============================================================================
`timescale 1ns / 1ps

module epn_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    // Minimum reset lengths
    localparam int  RST_N_CLK_CYCLES    = 8;
    localparam int  RST_N_HCLK_CYCLES   = 4;
    localparam int  HRESETN_HCLK_CYCLES = 8;
    localparam int  HRESETN_CLK_CYCLES  = 4;

    // Clocks
    localparam real CLK_DEFAULT_NS      = 0.943;
    localparam real HCLK_PERIOD_NS      = 2.0;
    localparam real HCLK_OFFSET_NS      = 0.317;

    // Case storage
    localparam int  MAX_POSITIONS       = 512;
    localparam int  MAX_BEATS           = 2 * MAX_POSITIONS;
    localparam int  LANE_SLOTS          = 16 * MAX_POSITIONS;
    localparam int  MAX_LOAD_PAIRS      = 16384;
    localparam int  MAX_TRANSFERS       = MAX_LOAD_PAIRS;

    // Latent credits of a partition. A credit returns only after the
    // position has left the latent output, so a lane takes the slots of at
    // most this many positions beyond those sent.
    localparam int  LAT_SLOTS           = 2;

    // Watchdogs and limits
    localparam int  IDLE_LIMIT_CYCLES   = 20000;
    localparam int  AHB_WAIT_LIMIT      = 2000;
    localparam real RUN_LIMIT_NS        = 1.0e6;
    localparam int  ERROR_LIMIT         = 20;
    localparam int  RECOVERY_HCLK       = 16;
    localparam int  SCAN_CHAINS         = 172;

    // Register map
    localparam logic [31:0] ADDR_ID        = 32'h0000_0000;
    localparam logic [31:0] ADDR_CTRL      = 32'h0000_0004;
    localparam logic [31:0] ADDR_WIDTH     = 32'h0000_0008;
    localparam logic [31:0] ADDR_HEIGHT    = 32'h0000_000C;
    localparam logic [31:0] ADDR_STATUS    = 32'h0000_0010;
    localparam logic [31:0] ADDR_POSITIONS = 32'h0000_0014;
    localparam logic [31:0] ADDR_COMMANDS  = 32'h0000_0018;
    localparam logic [31:0] ADDR_SCRATCH   = 32'h0000_001C;
    localparam logic [31:0] PART_BASE      = 32'h0001_0000;
    localparam logic [31:0] PART_STRIDE    = 32'h0001_0000;
    localparam logic [31:0] BROADCAST_BASE = 32'h0005_0000;
    localparam logic [31:0] CDF_OFFSET     = 32'h0000_2000;
    localparam logic [31:0] LATENT_OFFSET  = 32'h0000_4000;
    localparam logic [31:0] ID_VALUE       = 32'h4550_4E01;
    localparam logic [31:0] STATUS_BUSY    = 32'h0000_0001;
    localparam logic [31:0] STATUS_DONE    = 32'h0000_0002;

    // AHB encodings
    localparam logic [1:0]  TRANS_IDLE     = 2'b00;
    localparam logic [1:0]  TRANS_BUSY     = 2'b01;
    localparam logic [1:0]  TRANS_NONSEQ   = 2'b10;
    localparam logic [2:0]  SIZE_WORD      = 3'b010;
    localparam logic [2:0]  BURST_SINGLE   = 3'b000;
    localparam logic [2:0]  BURST_INCR     = 3'b001;

    // Case flags
    localparam int  FLAG_EXTREMES       = 1;

    // ========================================================================
    // Design under test
    // ========================================================================
    logic                   clk;
    logic                   hclk;
    logic                   rst_n;
    logic                   hresetn;

    logic                   hyp_valid;
    wire                    hyp_ready;
    logic [255:0]           hyp_data;

    logic                   ahb_hsel;
    logic [31:0]            ahb_haddr;
    logic [1:0]             ahb_htrans;
    logic                   ahb_hwrite;
    logic [2:0]             ahb_hsize;
    logic [2:0]             ahb_hburst;
    logic [3:0]             ahb_hprot;
    logic [31:0]            ahb_hwdata;
    wire                    ahb_hready;
    wire                    ahb_hreadyout;
    wire                    ahb_hresp;
    wire  [31:0]            ahb_hrdata;

    wire                    lat_valid;
    logic                   lat_ready;
    wire  [255:0]           lat_data;

    logic [3:0]             rans_slot_valid;
    wire  [3:0]             rans_slot_ready;
    logic [63:0]            rans_slot;
    wire  [3:0]             rans_res_valid;
    logic [3:0]             rans_res_ready;
    wire  [151:0]           rans_res;

    logic                   scan_en;
    logic                   test_mode;
    wire  [SCAN_CHAINS-1:0] scan_out;

    // The engine is the only slave on the bus
    assign ahb_hready = ahb_hreadyout;

    epn_top dut (
        .clk             (clk),
        .hclk            (hclk),
        .rst_n           (rst_n),
        .hresetn         (hresetn),
        .hyp_valid       (hyp_valid),
        .hyp_ready       (hyp_ready),
        .hyp_data        (hyp_data),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hburst      (ahb_hburst),
        .ahb_hprot       (ahb_hprot),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .ahb_hrdata      (ahb_hrdata),
        .lat_valid       (lat_valid),
        .lat_ready       (lat_ready),
        .lat_data        (lat_data),
        .rans_slot_valid (rans_slot_valid),
        .rans_slot_ready (rans_slot_ready),
        .rans_slot       (rans_slot),
        .rans_res_valid  (rans_res_valid),
        .rans_res_ready  (rans_res_ready),
        .rans_res        (rans_res),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ('0),
        .scan_out        (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================
    real clk_period_ns;

    initial begin : clk_generator
        int high_ps;
        int low_ps;
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = CLK_DEFAULT_NS;
        high_ps = $rtoi(clk_period_ns * 500.0);
        low_ps  = $rtoi(clk_period_ns * 1000.0 + 0.5) - high_ps;
        forever begin
            #(low_ps * 0.001);
            clk = 1'b1;
            #(high_ps * 0.001);
            clk = 1'b0;
        end
    end

    // The odd offset keeps hclk edges away from clk edges at the start.
    initial begin : hclk_generator
        hclk = 1'b0;
        #(HCLK_OFFSET_NS);
        forever begin
            #(HCLK_PERIOD_NS / 2.0);
            hclk = ~hclk;
        end
    end

    // ========================================================================
    // Bench state
    // ========================================================================

    // Edge counters
    int            cycle;
    int            hcycle;

    // Verdict
    int            error_count;
    int            seed;

    // Random streams, one per interface so that runs repeat exactly
    logic [31:0]   rng_hyp;
    logic [31:0]   rng_lat;
    logic [31:0]   rng_ahb;
    logic [31:0]   rng_test;
    logic [31:0]   rng_lane [0:3];
    logic [31:0]   rng_res  [0:3];

    // Case files, one bit wider than their values so that an all-ones
    // sentinel shows a missing or short file
    string         case_name;
    int            case_width;
    int            case_height;
    int            case_positions;
    int            case_load_pairs;
    int            case_flags;
    logic [32:0]   case_info [0:7];
    logic [32:0]   case_load [0:2*MAX_LOAD_PAIRS];
    logic [256:0]  case_hyp  [0:MAX_BEATS];
    logic [256:0]  case_lat  [0:MAX_BEATS];
    logic [16:0]   case_slot [0:4*LANE_SLOTS];
    logic [38:0]   case_res  [0:4*LANE_SLOTS];
    logic [6:0]    case_idx  [0:4*LANE_SLOTS];
    logic [13:0]   case_mean [0:4*LANE_SLOTS];

    // Decode order of the current image
    int            order_row    [0:MAX_POSITIONS-1];
    int            order_col    [0:MAX_POSITIONS-1];
    logic          order_anchor [0:MAX_POSITIONS-1];
    int            pass_count;
    int            pass_first   [0:MAX_POSITIONS-1];
    int            pass_length  [0:MAX_POSITIONS-1];
    logic          pass_anchor  [0:MAX_POSITIONS-1];

    // Memory contents written through the host port, by partition address
    logic [31:0]   memory_model [logic [31:0]];
    int            loaded_pairs;
    logic [32:0]   loaded_words [0:2*MAX_LOAD_PAIRS];

    // Image engines
    logic          image_active;
    logic          image_finished;
    int            image_beats;
    int            image_slots;
    int            hyp_sent;
    int            lat_seen;
    int            slot_sent    [0:3];
    int            res_seen     [0:3];
    int            slot_cycle   [0:4*LANE_SLOTS-1];
    int            lat_cycle    [0:MAX_POSITIONS-1];
    int            idle_cycles;
    int            worst_latency;
    int            images_passed;

    // Interface behaviour
    int            hyp_gap_pct;
    int            slot_gap_pct;
    int            res_gap_pct;
    int            lat_gap_pct;
    int            ahb_gap_pct;
    int            gap_longest;
    int            hyp_gap_left;
    int            lat_gap_left;
    int            slot_gap_left [0:3];
    int            res_gap_left  [0:3];
    logic          onedeep;
    logic [3:0]    lane_pause;
    logic          lat_hold;
    logic          stall_check;
    logic          xcheck_on;

    // Protocol monitors
    logic          lat_pending;
    logic [255:0]  lat_last;
    logic [3:0]    res_pending;
    logic [37:0]   res_last [0:3];
    int            reset_edges;
    int            hreset_edges;
    logic          error_first;
    int            wait_states;

    // Reset events, as the index of the next hclk edge
    int            rst_n_assert_edge;
    int            rst_n_release_edge;
    int            hresetn_assert_edge;
    int            hresetn_release_edge;
    int            epoch_reset_edge;

    // Register model
    int            commands_model;
    logic [31:0]   scratch_model;
    logic          scratch_known;
    logic [31:0]   scratch_history [$];
    int            scratch_serial;

    // AHB master transfer list and results
    int            req_count;
    logic [31:0]   req_addr      [0:MAX_TRANSFERS-1];
    logic          req_write     [0:MAX_TRANSFERS-1];
    logic [31:0]   req_wdata     [0:MAX_TRANSFERS-1];
    logic [2:0]    req_size      [0:MAX_TRANSFERS-1];
    logic [1:0]    req_trans     [0:MAX_TRANSFERS-1];
    logic [2:0]    req_burst     [0:MAX_TRANSFERS-1];
    int            req_gap       [0:MAX_TRANSFERS-1];
    logic          rsp_done      [0:MAX_TRANSFERS-1];
    logic          rsp_error     [0:MAX_TRANSFERS-1];
    logic [31:0]   rsp_rdata     [0:MAX_TRANSFERS-1];
    int            rsp_waits     [0:MAX_TRANSFERS-1];
    int            rsp_edge      [0:MAX_TRANSFERS-1];
    int            rsp_addr_edge [0:MAX_TRANSFERS-1];
    logic          ahb_aborted;
    int            ahb_abort_item;
    int            ahb_transfers;

    // ========================================================================
    // Helpers
    // ========================================================================
    function automatic logic [31:0] scramble(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    function automatic real larger(input real a, input real b);
        return (a > b) ? a : b;
    endfunction

    function automatic string choose(input logic condition, input string yes, input string no);
        if (condition)
            return yes;
        return no;
    endfunction

    function automatic string response_name(input logic error);
        if (error === 1'b1)
            return "ERROR";
        if (error === 1'b0)
            return "OKAY";
        return "unknown";
    endfunction

    task automatic finish_bench();
        $display("INFO images %0d, AHB transfers %0d, wait states %0d, errors %0d",
                 images_passed, ahb_transfers, wait_states, error_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    task automatic fail(input string message);
        error_count = error_count + 1;
        $display("ERROR %t %s", $realtime, message);
        if (error_count >= ERROR_LIMIT) begin
            $display("INFO stopping after %0d errors", error_count);
            finish_bench();
        end
    endtask

    // ========================================================================
    // Edge counters
    // ========================================================================
    always @(posedge clk)
        cycle <= cycle + 1;

    // ========================================================================
    // Gaps and back-pressure
    // ========================================================================
    // A gap starts with the given chance on any cycle and lasts 1 to
    // gap_longest cycles, so buffers see long stalls as well as short ones.
    function automatic logic gap_step(inout int left, inout logic [31:0] state, input int percent);
        state = scramble(state);
        if (left > 0)
            left = left - 1;
        else if ((state % 100) < percent)
            left = 1 + int'((state >> 8) % gap_longest);
        return left > 0;
    endfunction

    // ========================================================================
    // Hyperprior source
    // ========================================================================
    function automatic logic hyperprior_offer(input int beat);
        int position;
        position = beat / 2;
        if (!onedeep || beat % 2 == 1 || position == 0)
            return 1'b1;
        return lat_seen >= 2 * position;
    endfunction

    always @(posedge clk) begin : hyperprior_source
        int   sent;
        logic hold;
        logic gap;
        sent = hyp_sent;
        if (hyp_valid && hyp_ready)
            sent = sent + 1;
        hold = hyp_valid && !hyp_ready;
        rng_hyp = scramble(rng_hyp);
        gap = gap_step(hyp_gap_left, rng_hyp, hyp_gap_pct);
        if (!image_active) begin
            hyp_sent  <= 0;
            hyp_valid <= 1'b0;
            hyp_data  <= {8{rng_hyp}};
        end else begin
            hyp_sent <= sent;
            if (!hold) begin
                if (sent < image_beats && !gap && hyperprior_offer(sent)) begin
                    hyp_valid <= 1'b1;
                    hyp_data  <= case_hyp[sent][255:0];
                end else begin
                    hyp_valid <= 1'b0;
                    hyp_data  <= {8{rng_hyp}};
                end
            end
        end
    end

    // ========================================================================
    // rANS decoder: slot sources
    // ========================================================================
    always @(posedge clk) begin : slot_sources
        for (int k = 0; k < 4; k++) begin
            int   sent;
            logic hold;
            logic gap;
            sent = slot_sent[k];
            if (rans_slot_valid[k] && rans_slot_ready[k]) begin
                slot_cycle[k * LANE_SLOTS + sent] <= cycle;
                sent = sent + 1;
            end
            hold = rans_slot_valid[k] && !rans_slot_ready[k];
            rng_lane[k] = scramble(rng_lane[k]);
            gap = gap_step(slot_gap_left[k], rng_lane[k], slot_gap_pct);
            if (!image_active) begin
                slot_sent[k]          <= 0;
                rans_slot_valid[k]    <= 1'b0;
                rans_slot[16*k +: 16] <= rng_lane[k][31:16];
            end else begin
                slot_sent[k] <= sent;
                if (!hold) begin
                    if (sent < image_slots && !gap && !lane_pause[k]) begin
                        rans_slot_valid[k]    <= 1'b1;
                        rans_slot[16*k +: 16] <= case_slot[k * LANE_SLOTS + sent][15:0];
                    end else begin
                        rans_slot_valid[k]    <= 1'b0;
                        rans_slot[16*k +: 16] <= rng_lane[k][31:16];
                    end
                end
            end
        end
    end

    // ========================================================================
    // rANS decoder: result sinks
    // ========================================================================
    task automatic check_result(input int lane, input int index, input logic [37:0] value);
        int          slot;
        int          position;
        int          channel;
        logic [37:0] expected;
        slot = lane * LANE_SLOTS + index;
        if (index >= image_slots) begin
            fail($sformatf("lane %0d: result %0d beyond the %0d slots of the image", lane, index, image_slots));
            return;
        end
        if (index >= slot_sent[lane]) begin
            fail($sformatf("lane %0d: result %0d before its slot was taken", lane, index));
            return;
        end

        // Indices and means are not visible at the pins. A wrong index
        // selects another CDF row and shows here as a wrong start or
        // frequency, and a wrong mean shows in the latent beats.
        expected = case_res[slot][37:0];
        if (value !== expected) begin
            position = index / 16;
            channel  = 16 * lane + index % 16;
            fail($sformatf("lane %0d result %0d (position %0d row %0d col %0d channel %0d, index %0d mean %0d): got symbol %0d start %0d freq %0d, expected symbol %0d start %0d freq %0d",
                           lane, index, position, order_row[position], order_col[position], channel,
                           case_idx[slot][5:0], $signed(case_mean[slot][12:0]),
                           value[37:32], value[31:16], value[15:0],
                           expected[37:32], expected[31:16], expected[15:0]));
        end
        if (cycle - slot_cycle[slot] > worst_latency)
            worst_latency = cycle - slot_cycle[slot];
    endtask

    always @(posedge clk) begin : result_sinks
        for (int k = 0; k < 4; k++) begin
            int seen;
            seen = res_seen[k];
            if (rans_res_valid[k] && rans_res_ready[k]) begin
                if (!image_active)
                    fail($sformatf("lane %0d: result taken outside an image", k));
                else
                    check_result(k, seen, rans_res[38*k +: 38]);
                seen = seen + 1;
            end
            rng_res[k] = scramble(rng_res[k]);
            if (!image_active) begin
                res_seen[k]       <= 0;
                rans_res_ready[k] <= 1'b0;
            end else begin
                res_seen[k]       <= seen;
                rans_res_ready[k] <= !gap_step(res_gap_left[k], rng_res[k], res_gap_pct);
            end
        end
    end

    // ========================================================================
    // Latent sink
    // ========================================================================
    task automatic check_latent(input int beat, input logic [255:0] value);
        int           position;
        logic [255:0] expected;
        if (beat >= image_beats) begin
            fail($sformatf("latent beat %0d beyond the %0d beats of the image", beat, image_beats));
            return;
        end
        expected = case_lat[beat][255:0];
        if (value !== expected) begin
            position = beat / 2;
            for (int i = 0; i < 32; i++) begin
                if (value[8*i +: 8] !== expected[8*i +: 8]) begin
                    fail($sformatf("latent position %0d (row %0d col %0d %s) channel %0d: got %0d, expected %0d",
                                   position, order_row[position], order_col[position],
                                   choose(order_anchor[position], "anchor", "non-anchor"),
                                   32 * (beat % 2) + i, $signed(value[8*i +: 8]), $signed(expected[8*i +: 8])));
                    break;
                end
            end
        end
    endtask

    always @(posedge clk) begin : latent_sink
        int seen;
        seen = lat_seen;
        if (lat_valid && lat_ready) begin
            if (!image_active) begin
                fail("latent beat taken outside an image");
            end else begin
                check_latent(seen, lat_data);
                if (seen % 2 == 0 && seen < image_beats)
                    lat_cycle[seen / 2] <= cycle;
            end
            seen = seen + 1;
        end
        rng_lat = scramble(rng_lat);
        if (!image_active) begin
            lat_seen  <= 0;
            lat_ready <= 1'b0;
        end else begin
            lat_seen  <= seen;
            lat_ready <= !lat_hold && !gap_step(lat_gap_left, rng_lat, lat_gap_pct);
        end
    end

    // ========================================================================
    // Image progress and watchdog
    // ========================================================================
    always @(posedge clk) begin : image_progress
        logic moved;
        logic complete;
        moved = (hyp_valid && hyp_ready) || (lat_valid && lat_ready)
                || |(rans_slot_valid & rans_slot_ready) || |(rans_res_valid & rans_res_ready);
        complete = image_active && hyp_sent == image_beats && lat_seen == image_beats;
        for (int k = 0; k < 4; k++)
            complete = complete && slot_sent[k] == image_slots && res_seen[k] == image_slots;
        image_finished <= complete;
        if (!image_active || moved) begin
            idle_cycles <= 0;
        end else begin
            idle_cycles <= idle_cycles + 1;
            if (idle_cycles == IDLE_LIMIT_CYCLES) begin
                fail($sformatf("no transfer for %0d cycles: hyperprior %0d/%0d, slots %0d %0d %0d %0d, results %0d %0d %0d %0d, latent beats %0d/%0d",
                               IDLE_LIMIT_CYCLES, hyp_sent, image_beats,
                               slot_sent[0], slot_sent[1], slot_sent[2], slot_sent[3],
                               res_seen[0], res_seen[1], res_seen[2], res_seen[3],
                               lat_seen, image_beats));
                finish_bench();
            end
        end
    end

    // ========================================================================
    // Output protocol checks, clk domain
    // ========================================================================
    always @(posedge clk) begin : output_protocol
        if (rst_n !== 1'b1) begin
            if (reset_edges < 1000)
                reset_edges <= reset_edges + 1;
            if (reset_edges >= 5 && {hyp_ready, lat_valid, rans_slot_ready, rans_res_valid} !== '0)
                fail($sformatf("rst_n low for %0d edges: hyp_ready %b lat_valid %b rans_slot_ready %b rans_res_valid %b",
                               reset_edges, hyp_ready, lat_valid, rans_slot_ready, rans_res_valid));
            lat_pending <= 1'b0;
            res_pending <= 4'b0000;
        end else begin
            reset_edges <= 0;

            // Valid holds with its data until the transfer
            if (lat_pending && (lat_valid !== 1'b1 || lat_data !== lat_last))
                fail("lat_valid dropped or lat_data changed before lat_ready");
            lat_pending <= lat_valid === 1'b1 && lat_ready !== 1'b1;
            lat_last    <= lat_data;
            for (int k = 0; k < 4; k++) begin
                if (res_pending[k] && (rans_res_valid[k] !== 1'b1 || rans_res[38*k +: 38] !== res_last[k]))
                    fail($sformatf("lane %0d: rans_res_valid dropped or rans_res changed before rans_res_ready", k));
                res_pending[k] <= rans_res_valid[k] === 1'b1 && rans_res_ready[k] !== 1'b1;
                res_last[k]    <= rans_res[38*k +: 38];
            end

            // Slots only against reserved latent room
            if (image_active) begin
                for (int k = 0; k < 4; k++) begin
                    if (slot_sent[k] > 16 * (lat_seen / 2 + LAT_SLOTS))
                        fail($sformatf("lane %0d took %0d slots while only %0d positions had left the latent output",
                                       k, slot_sent[k], lat_seen / 2));
                end
            end

            // Latent stall reaches the lanes
            if (stall_check) begin
                for (int k = 0; k < 4; k++) begin
                    if (slot_sent[k] < image_slots && rans_slot_ready[k] !== 1'b0)
                        fail($sformatf("lane %0d: rans_slot_ready high while the latent output is stalled", k));
                end
            end
        end
    end

    // ========================================================================
    // AHB protocol checks
    // ========================================================================
    always @(posedge hclk) begin : ahb_protocol
        hcycle <= hcycle + 1;
        if (hresetn !== 1'b1) begin
            if (hreset_edges < 1000)
                hreset_edges <= hreset_edges + 1;
            if (hreset_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
                fail("HREADYOUT low or HRESP ERROR while hresetn is low");
            error_first <= 1'b0;
        end else begin
            hreset_edges <= 0;
            if (error_first && (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1))
                fail("ERROR response not completed in its second cycle");
            if (!error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
                fail("ERROR response without its first cycle");
            error_first <= ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
            if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0)
                wait_states <= wait_states + 1;
        end
    end

    // ========================================================================
    // Unknown control outputs
    // ========================================================================
    always @(posedge clk) begin : xcheck_clk
        if (xcheck_on && rst_n === 1'b1 && hresetn === 1'b1
            && $isunknown({hyp_ready, lat_valid, rans_slot_ready, rans_res_valid, scan_out}))
            fail($sformatf("unknown control output: hyp_ready %b lat_valid %b rans_slot_ready %b rans_res_valid %b",
                           hyp_ready, lat_valid, rans_slot_ready, rans_res_valid));
    end

    always @(posedge hclk) begin : xcheck_hclk
        if (xcheck_on && hresetn === 1'b1 && $isunknown({ahb_hreadyout, ahb_hresp}))
            fail($sformatf("unknown AHB response: HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
    end

    // ========================================================================
    // Test sequences
    // ========================================================================
    // Methods of a class are compiled once, where tasks of the module would be
    // copied into every caller.
    class Bench;

        static function automatic int test_random(input int low, input int high);
            rng_test = scramble(rng_test);
            return low + int'(rng_test % (high - low + 1));
        endfunction

        // ========================================================================
        // AHB master
        // ========================================================================
        static task automatic req_clear();
            req_count = 0;
        endtask

        static task automatic req_add(input logic [31:0] addr, input logic write, input logic [31:0] wdata,
                                      input logic [2:0] size = SIZE_WORD, input logic [1:0] trans = TRANS_NONSEQ,
                                      input int gap = 0, input logic [2:0] burst = BURST_SINGLE);
            req_addr[req_count]  = addr;
            req_write[req_count] = write;
            req_wdata[req_count] = wdata;
            req_size[req_count]  = size;
            req_trans[req_count] = trans;
            req_gap[req_count]   = gap;
            req_burst[req_count] = burst;
            req_count = req_count + 1;
        endtask

        static function automatic int random_gap();
            rng_ahb = scramble(rng_ahb);
            if ((rng_ahb % 100) >= ahb_gap_pct)
                return 0;
            return 1 + int'((rng_ahb >> 8) % 3);
        endfunction

        static task automatic ahb_drive(input int item);
            ahb_hsel   <= 1'b1;
            ahb_haddr  <= req_addr[item];
            ahb_htrans <= req_trans[item];
            ahb_hwrite <= req_write[item];
            ahb_hsize  <= req_size[item];
            ahb_hburst <= req_burst[item];
        endtask

        static task automatic ahb_drive_idle();
            rng_ahb = scramble(rng_ahb);
            ahb_hsel   <= 1'b0;
            ahb_haddr  <= rng_ahb;
            ahb_htrans <= TRANS_IDLE;
            ahb_hwrite <= 1'b0;
            ahb_hsize  <= SIZE_WORD;
            ahb_hburst <= BURST_SINGLE;
        endtask

        // Runs the transfer list with pipelined address and data phases. The
        // first address phase is driven at once, so a call at a reset release
        // reaches the first hclk edge after it. The master shares hresetn and
        // drops the rest of the list at an edge where hresetn is low.
        static task automatic ahb_run(input int count);
            int next_item;
            int addr_item;
            int data_item;
            int idle_left;
            int waits;
            ahb_aborted    = 1'b0;
            ahb_abort_item = -1;
            for (int i = 0; i < count; i++)
                rsp_done[i] = 1'b0;
            next_item = 0;
            addr_item = -1;
            data_item = -1;
            waits     = 0;
            idle_left = (count > 0) ? req_gap[0] : 0;
            if (count > 0 && idle_left == 0 && hresetn === 1'b1) begin
                ahb_drive(0);
                addr_item = 0;
                next_item = 1;
                idle_left = (count > 1) ? req_gap[1] : 0;
            end
            while (addr_item >= 0 || data_item >= 0 || next_item < count) begin
                @(posedge hclk);
                if (hresetn !== 1'b1) begin
                    ahb_aborted    = 1'b1;
                    ahb_abort_item = (data_item >= 0) ? data_item : addr_item;
                    ahb_drive_idle();
                    return;
                end
                if (ahb_hready === 1'b1) begin
                    if (data_item >= 0) begin
                        rsp_error[data_item] = ahb_hresp;
                        rsp_rdata[data_item] = ahb_hrdata;
                        rsp_waits[data_item] = waits;
                        rsp_edge[data_item]  = hcycle;
                        rsp_done[data_item]  = 1'b1;
                        ahb_transfers = ahb_transfers + 1;
                    end
                    if (addr_item >= 0)
                        rsp_addr_edge[addr_item] = hcycle;
                    data_item = addr_item;
                    addr_item = -1;
                    waits     = 0;
                    rng_ahb = scramble(rng_ahb);
                    if (data_item >= 0 && req_write[data_item])
                        ahb_hwdata <= req_wdata[data_item];
                    else
                        ahb_hwdata <= rng_ahb;
                    if (next_item < count && idle_left == 0) begin
                        ahb_drive(next_item);
                        addr_item = next_item;
                        next_item = next_item + 1;
                        idle_left = (next_item < count) ? req_gap[next_item] : 0;
                    end else begin
                        ahb_drive_idle();
                        if (idle_left > 0)
                            idle_left = idle_left - 1;
                    end
                end else begin
                    waits = waits + 1;
                    if (waits == AHB_WAIT_LIMIT) begin
                        fail($sformatf("HREADYOUT low for %0d hclk cycles, address 0x%08h", waits,
                                       (data_item >= 0) ? req_addr[data_item] : 32'hFFFF_FFFF));
                        finish_bench();
                    end
                end
            end
        endtask

        // ========================================================================
        // Register accesses
        // ========================================================================
        static task automatic scratch_written(input logic [31:0] value);
            scratch_model = value;
            scratch_known = 1'b1;
            scratch_history.push_back(value);
            if (scratch_history.size() > 64)
                void'(scratch_history.pop_front());
        endtask

        static task automatic ahb_write(input logic [31:0] addr, input logic [31:0] data, input logic expect_error,
                                        input string what, input logic [2:0] size = SIZE_WORD);
            req_clear();
            req_add(addr, 1'b1, data, size);
            ahb_run(1);
            if (!rsp_done[0]) begin
                fail($sformatf("%s: write to 0x%08h did not complete", what, addr));
            end else if (rsp_error[0] !== expect_error) begin
                fail($sformatf("%s: write of 0x%08h to 0x%08h ended %s, expected %s", what, data, addr,
                               response_name(rsp_error[0]), response_name(expect_error)));
            end
            if (rsp_done[0] && rsp_error[0] === 1'b0 && addr != ADDR_ID) begin
                commands_model = commands_model + 1;
                if (addr == ADDR_SCRATCH)
                    scratch_written(data);
            end
        endtask

        static task automatic ahb_read(input logic [31:0] addr, output logic [31:0] data, input logic expect_error,
                                       input string what, input logic [2:0] size = SIZE_WORD);
            req_clear();
            req_add(addr, 1'b0, 32'h0, size);
            ahb_run(1);
            data = rsp_rdata[0];
            if (!rsp_done[0])
                fail($sformatf("%s: read of 0x%08h did not complete", what, addr));
            else if (rsp_error[0] !== expect_error)
                fail($sformatf("%s: read of 0x%08h ended %s, expected %s", what, addr,
                               response_name(rsp_error[0]), response_name(expect_error)));
        endtask

        static task automatic ahb_expect(input logic [31:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                                         input string what);
            logic [31:0] data;
            ahb_read(addr, data, 1'b0, what);
            if (rsp_error[0] === 1'b0 && (data & mask) !== (expected & mask))
                fail($sformatf("%s: 0x%08h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, data, expected, mask));
        endtask

        static function automatic logic [31:0] next_scratch_value();
            scratch_serial = scratch_serial + 1;
            return 32'h5C00_0000 ^ (scratch_serial * 32'h0001_0101);
        endfunction

        static function automatic logic scratch_candidate(input logic [31:0] value);
            if (value == 32'h0)
                return 1'b1;
            foreach (scratch_history[i])
                if (scratch_history[i] == value)
                    return 1'b1;
            return 1'b0;
        endfunction

        // Register traffic: SCRATCH write and read, COMMANDS read, ID read
        static task automatic add_register_traffic(input int items);
            for (int i = 0; i < items; i++) begin
                case (i % 4)
                    0: req_add(ADDR_SCRATCH, 1'b1, next_scratch_value());
                    1: req_add(ADDR_SCRATCH, 1'b0, 32'h0);
                    2: req_add(ADDR_COMMANDS, 1'b0, 32'h0);
                    default: req_add(ADDR_ID, 1'b0, 32'h0);
                endcase
            end
        endtask

        // Effect of one transfer of register traffic that ended OKAY
        static task automatic apply_okay(input int i, input string what);
            if (req_write[i]) begin
                commands_model = commands_model + 1;
                if (req_addr[i] == ADDR_SCRATCH)
                    scratch_written(req_wdata[i]);
            end else if (req_addr[i] == ADDR_SCRATCH) begin
                if (scratch_known && rsp_rdata[i] !== scratch_model)
                    fail($sformatf("%s: SCRATCH reads 0x%08h, last written 0x%08h", what, rsp_rdata[i], scratch_model));
                else if (!scratch_known && !scratch_candidate(rsp_rdata[i]))
                    fail($sformatf("%s: SCRATCH reads 0x%08h after reset, neither 0 nor a value written before", what, rsp_rdata[i]));
                scratch_model = rsp_rdata[i];
                scratch_known = 1'b1;
            end else if (req_addr[i] == ADDR_COMMANDS) begin
                if (rsp_rdata[i] !== commands_model)
                    fail($sformatf("%s: COMMANDS reads %0d after %0d performed writes", what, rsp_rdata[i], commands_model));
            end
        endtask

        static task automatic reset_register_model();
            commands_model = 0;
            scratch_known  = 1'b0;
        endtask

        // Checks register traffic against an rst_n pulse (assert_edge < 0 for
        // none). An access still open two hclk edges after the assertion and
        // taken before the release must end ERROR. The response of the first
        // two edges may already have been on its way. After the release an
        // access may end ERROR until the first OKAY, for at most RECOVERY_HCLK.
        static task automatic check_traffic(input int count, input int assert_edge, input int release_edge, input string what);
            logic recovered;
            int   refused;
            recovered = 1'b0;
            refused   = 0;
            for (int i = 0; i < count; i++) begin
                int   e;
                int   a;
                logic must_error;
                logic may_error;
                string label;
                label = $sformatf("%s, transfer %0d", what, i);
                if (!rsp_done[i]) begin
                    fail($sformatf("%s: not completed", label));
                    continue;
                end
                e = rsp_edge[i];
                a = rsp_addr_edge[i];
                if (req_addr[i] == ADDR_ID) begin
                    if (rsp_error[i] !== 1'b0 || rsp_rdata[i] !== ID_VALUE)
                        fail($sformatf("%s: ID read ended %s with 0x%08h", label, response_name(rsp_error[i]), rsp_rdata[i]));
                    continue;
                end
                if (assert_edge >= 0 && epoch_reset_edge != assert_edge && e >= assert_edge + 2) begin
                    epoch_reset_edge = assert_edge;
                    reset_register_model();
                end
                must_error = 1'b0;
                may_error  = 1'b0;
                if (assert_edge >= 0 && e >= assert_edge) begin
                    if (e <= assert_edge + 1)
                        may_error = 1'b1;
                    else if (a < release_edge)
                        must_error = 1'b1;
                    else if (!recovered && a < release_edge + RECOVERY_HCLK)
                        may_error = 1'b1;
                end
                if (must_error && rsp_error[i] !== 1'b1)
                    fail($sformatf("%s: access to 0x%08h taken at hclk edge %0d ended OKAY at %0d with rst_n asserted at %0d",
                                   label, req_addr[i], a, e, assert_edge));
                else if (!must_error && !may_error && rsp_error[i] !== 1'b0)
                    fail($sformatf("%s: access to 0x%08h taken at hclk edge %0d ended ERROR at %0d (rst_n %0d to %0d)",
                                   label, req_addr[i], a, e, assert_edge, release_edge));
                if (rsp_error[i] === 1'b0) begin
                    if (assert_edge >= 0 && e > assert_edge + 1)
                        recovered = 1'b1;
                    apply_okay(i, label);
                end else begin
                    refused = refused + 1;
                    if (req_write[i] && req_addr[i] == ADDR_SCRATCH)
                        scratch_history.push_back(req_wdata[i]);
                end
            end
            if (count > 1)
                $display("INFO %s: %0d transfers, %0d ended ERROR", what, count, refused);
            if (assert_edge >= 0 && epoch_reset_edge != assert_edge) begin
                epoch_reset_edge = assert_edge;
                reset_register_model();
            end
        endtask

        // ========================================================================
        // Resets
        // ========================================================================

        // Moves off an hclk edge, so that a reset event has a clear next edge
        static task automatic apart_from_hclk();
            real phase;
            #0.05;
            phase = $realtime - HCLK_OFFSET_NS - HCLK_PERIOD_NS / 2.0;
            phase = phase - $floor(phase / HCLK_PERIOD_NS) * HCLK_PERIOD_NS;
            if (phase < 0.1 || phase > HCLK_PERIOD_NS - 0.1)
                #0.2;
        endtask

        static function automatic real rst_n_length();
            return larger(RST_N_CLK_CYCLES * clk_period_ns, RST_N_HCLK_CYCLES * HCLK_PERIOD_NS);
        endfunction

        static function automatic real hresetn_length();
            return larger(HRESETN_HCLK_CYCLES * HCLK_PERIOD_NS, HRESETN_CLK_CYCLES * clk_period_ns);
        endfunction

        static task automatic pulse_rst_n(input logic abort_image);
            apart_from_hclk();
            rst_n = 1'b0;
            rst_n_assert_edge = hcycle;
            if (abort_image)
                image_active = 1'b0;
            #(rst_n_length());
            apart_from_hclk();
            rst_n = 1'b1;
            rst_n_release_edge = hcycle;
        endtask

        // With a stray write, a write of 0xFED to HEIGHT stands on the bus
        // while hresetn is low. The slave must ignore it.
        static task automatic pulse_hresetn(input logic stray_write);
            real start;
            apart_from_hclk();
            start   = $realtime;
            hresetn = 1'b0;
            hresetn_assert_edge = hcycle;
            if (stray_write) begin
                @(posedge hclk);
                #0.1;
                ahb_hsel   <= 1'b1;
                ahb_haddr  <= ADDR_HEIGHT;
                ahb_htrans <= TRANS_NONSEQ;
                ahb_hwrite <= 1'b1;
                ahb_hsize  <= SIZE_WORD;
                ahb_hwdata <= 32'h0000_0FED;
                #(hresetn_length() - ($realtime - start) - HCLK_PERIOD_NS);
                ahb_drive_idle();
            end
            if ($realtime - start < hresetn_length())
                #(hresetn_length() - ($realtime - start));
            apart_from_hclk();
            hresetn = 1'b1;
            hresetn_release_edge = hcycle;
        endtask

        static task automatic pulse_both(input logic abort_image);
            real start;
            apart_from_hclk();
            start   = $realtime;
            rst_n   = 1'b0;
            hresetn = 1'b0;
            rst_n_assert_edge   = hcycle;
            hresetn_assert_edge = hcycle;
            if (abort_image)
                image_active = 1'b0;
            #(rst_n_length());
            apart_from_hclk();
            rst_n = 1'b1;
            rst_n_release_edge = hcycle;
            if ($realtime - start < hresetn_length())
                #(hresetn_length() - ($realtime - start));
            apart_from_hclk();
            hresetn = 1'b1;
            hresetn_release_edge = hcycle;
        endtask

        static task automatic power_on_reset();
            rst_n   = 1'b0;
            hresetn = 1'b0;
            repeat (2 * HRESETN_HCLK_CYCLES) @(posedge hclk);
            #0.3;
            hresetn = 1'b1;
            repeat (3) @(posedge clk);
            #0.1;
            rst_n = 1'b1;
            repeat (12) @(posedge hclk);
            reset_register_model();
        endtask

        // ========================================================================
        // Test cases
        // ========================================================================
        static task automatic add_pass(input int row, input logic anchor);
            int first;
            first = case_positions;
            for (int c = 0; c < case_width; c++) begin
                if ((((row + c) % 2) == 0) == anchor) begin
                    order_row[case_positions]    = row;
                    order_col[case_positions]    = c;
                    order_anchor[case_positions] = anchor;
                    case_positions = case_positions + 1;
                end
            end
            if (case_positions > first) begin
                pass_first[pass_count]  = first;
                pass_length[pass_count] = case_positions - first;
                pass_anchor[pass_count] = anchor;
                pass_count = pass_count + 1;
            end
        endtask

        // Passes A0, A1, N0, A2, N1 ... A(H-1), N(H-2), N(H-1)
        static task automatic build_order();
            case_positions = 0;
            pass_count     = 0;
            add_pass(0, 1'b1);
            for (int r = 1; r < case_height; r++) begin
                add_pass(r, 1'b1);
                add_pass(r - 1, 1'b0);
            end
            add_pass(case_height - 1, 1'b0);
        endtask

        static task automatic read_case(input string name);
            string folder;
            int    slots;
            folder    = {"tests/cases/", name, "/"};
            case_name = name;

            // Sizes
            for (int i = 0; i < 8; i++)
                case_info[i] = '1;
            $readmemh({folder, "info.hex"}, case_info);
            if (case_info[4] === '1) begin
                fail($sformatf("case %s: info.hex missing or short", name));
                finish_bench();
            end
            case_width      = int'(case_info[0][31:0]);
            case_height     = int'(case_info[1][31:0]);
            case_load_pairs = int'(case_info[3][31:0]);
            case_flags      = int'(case_info[4][31:0]);
            if (case_width < 1 || case_width > 128 || case_height < 1 || case_width * case_height > MAX_POSITIONS
                || int'(case_info[2][31:0]) != case_width * case_height || case_load_pairs > MAX_LOAD_PAIRS) begin
                fail($sformatf("case %s: sizes %0d x %0d, %0d positions, %0d load pairs do not fit the bench",
                               name, case_width, case_height, case_info[2][31:0], case_load_pairs));
                finish_bench();
            end
            build_order();
            slots = 16 * case_positions;

            // Host load
            case_load[2 * case_load_pairs - 1] = '1;
            case_load[2 * case_load_pairs]     = '1;
            $readmemh({folder, "load.hex"}, case_load);
            if (case_load[2 * case_load_pairs - 1] === '1 || case_load[2 * case_load_pairs] !== '1)
                fail($sformatf("case %s: load.hex does not hold %0d pairs", name, case_load_pairs));

            // Hyperprior and latent beats
            case_hyp[2 * case_positions - 1] = '1;
            case_hyp[2 * case_positions]     = '1;
            $readmemh({folder, "hyp.hex"}, case_hyp);
            if (case_hyp[2 * case_positions - 1] === '1 || case_hyp[2 * case_positions] !== '1)
                fail($sformatf("case %s: hyp.hex does not hold %0d beats", name, 2 * case_positions));
            case_lat[2 * case_positions - 1] = '1;
            case_lat[2 * case_positions]     = '1;
            $readmemh({folder, "lat.hex"}, case_lat);
            if (case_lat[2 * case_positions - 1] === '1 || case_lat[2 * case_positions] !== '1)
                fail($sformatf("case %s: lat.hex does not hold %0d beats", name, 2 * case_positions));

            // Lanes
            for (int k = 0; k < 4; k++) begin
                int base;
                base = k * LANE_SLOTS;
                case_slot[base + slots - 1] = '1;
                case_slot[base + slots]     = '1;
                case_res[base + slots - 1]  = '1;
                case_res[base + slots]      = '1;
                case_idx[base + slots - 1]  = '1;
                case_idx[base + slots]      = '1;
                case_mean[base + slots - 1] = '1;
                case_mean[base + slots]     = '1;
                $readmemh($sformatf("%sslot%0d.hex", folder, k), case_slot, base);
                $readmemh($sformatf("%sres%0d.hex", folder, k), case_res, base);
                $readmemh($sformatf("%sidx%0d.hex", folder, k), case_idx, base);
                $readmemh($sformatf("%smean%0d.hex", folder, k), case_mean, base);
                if (case_slot[base + slots - 1] === '1 || case_slot[base + slots] !== '1)
                    fail($sformatf("case %s: slot%0d.hex does not hold %0d slots", name, k, slots));
                if (case_res[base + slots - 1] === '1 || case_res[base + slots] !== '1)
                    fail($sformatf("case %s: res%0d.hex does not hold %0d results", name, k, slots));
                if (case_idx[base + slots - 1] === '1 || case_mean[base + slots - 1] === '1)
                    fail($sformatf("case %s: idx%0d.hex or mean%0d.hex is short", name, k, k));
            end
            $display("INFO case %s: %0d x %0d, %0d positions in %0d passes, %0d load pairs, flags %0d",
                     name, case_width, case_height, case_positions, pass_count, case_load_pairs, case_flags);
        endtask

        // ========================================================================
        // Host load
        // ========================================================================
        static task automatic model_memory_write(input logic [31:0] addr, input logic [31:0] data);
            if (addr >= BROADCAST_BASE && addr < BROADCAST_BASE + PART_STRIDE) begin
                for (int g = 0; g < 4; g++)
                    memory_model[PART_BASE + PART_STRIDE * g + (addr - BROADCAST_BASE)] = data;
            end else begin
                memory_model[addr] = data;
            end
        endtask

        static task automatic load_memories();
            int   errors;
            logic same;
            same = loaded_pairs == case_load_pairs;
            for (int i = 0; same && i < 2 * case_load_pairs; i++)
                same = loaded_words[i] === case_load[i];
            if (same) begin
                $display("INFO case %s: memories already hold its load", case_name);
                return;
            end

            req_clear();
            for (int i = 0; i < case_load_pairs; i++)
                req_add(case_load[2*i][31:0], 1'b1, case_load[2*i+1][31:0], SIZE_WORD, TRANS_NONSEQ, random_gap());
            ahb_run(req_count);
            errors = 0;
            for (int i = 0; i < req_count; i++) begin
                if (!rsp_done[i] || rsp_error[i] !== 1'b0) begin
                    errors = errors + 1;
                    if (errors <= 3)
                        fail($sformatf("load of case %s: write %0d to 0x%08h ended ERROR", case_name, i, req_addr[i]));
                end else begin
                    commands_model = commands_model + 1;
                    model_memory_write(req_addr[i], req_wdata[i]);
                end
            end
            loaded_pairs = (errors == 0) ? case_load_pairs : 0;
            for (int i = 0; i < 2 * case_load_pairs; i++)
                loaded_words[i] = case_load[i];
            $display("INFO case %s: loaded %0d words by %t", case_name, case_load_pairs, $realtime);
        endtask

        // ========================================================================
        // Images
        // ========================================================================
        static task automatic free_flow();
            hyp_gap_pct  = 0;
            slot_gap_pct = 0;
            res_gap_pct  = 0;
            lat_gap_pct  = 0;
            ahb_gap_pct  = 0;
            gap_longest  = 24;
            onedeep      = 1'b0;
            lane_pause   = 4'b0000;
            lat_hold     = 1'b0;
            stall_check  = 1'b0;
        endtask

        static task automatic random_flow();
            hyp_gap_pct  = 8;
            slot_gap_pct = 8;
            res_gap_pct  = 8;
            lat_gap_pct  = 8;
            ahb_gap_pct  = 30;
        endtask

        static task automatic start_image();
            image_beats   = 2 * case_positions;
            image_slots   = 16 * case_positions;
            worst_latency = 0;
            ahb_write(ADDR_WIDTH, case_width, 1'b0, "WIDTH");
            ahb_write(ADDR_HEIGHT, case_height, 1'b0, "HEIGHT");
            ahb_write(ADDR_CTRL, 32'h1, 1'b0, "CTRL.START");
            image_active = 1'b1;
        endtask

        static task automatic finish_image();
            wait (image_finished);

            // Anything more is an extra beat or result
            repeat (64) @(posedge clk);
            image_active = 1'b0;
            repeat (2) @(posedge clk);
            ahb_expect(ADDR_STATUS, STATUS_DONE, STATUS_BUSY | STATUS_DONE, "STATUS after the image");
            ahb_expect(ADDR_POSITIONS, case_positions, 32'hFFFF_FFFF, "POSITIONS after the image");
            images_passed = images_passed + 1;
            $display("INFO image %s %0d x %0d done by %t", case_name, case_width, case_height, $realtime);
        endtask

        static task automatic run_image();
            start_image();
            finish_image();
        endtask

        // Steady state from the latent output inside each pass, leaving out
        // its first two and last positions
        static task automatic report_figures();
            real anchor_worst;
            real nonanchor_worst;
            anchor_worst    = 0.0;
            nonanchor_worst = 0.0;
            for (int p = 0; p < pass_count; p++) begin
                int  first;
                int  last;
                real per_position;
                if (pass_length[p] >= 6) begin
                    first = pass_first[p] + 2;
                    last  = pass_first[p] + pass_length[p] - 2;
                    per_position = real'(lat_cycle[last] - lat_cycle[first]) / real'(last - first);
                    if (pass_anchor[p] && per_position > anchor_worst)
                        anchor_worst = per_position;
                    if (!pass_anchor[p] && per_position > nonanchor_worst)
                        nonanchor_worst = per_position;
                end
            end
            if (anchor_worst == 0.0 || nonanchor_worst == 0.0)
                fail("no pass is long enough to measure the steady state");
            $display("FIGURE nonanchor_cycles %0d", $rtoi(nonanchor_worst + 0.5));
            $display("FIGURE anchor_cycles %0d", $rtoi(anchor_worst + 0.5));
            $display("FIGURE slot_latency_cycles %0d", worst_latency);
        endtask

        // ========================================================================
        // Tests
        // ========================================================================
        static task automatic test_workload();
            power_on_reset();
            read_case("workload");
            load_memories();
            free_flow();
            run_image();
            report_figures();
            ahb_expect(ADDR_COMMANDS, commands_model, 32'hFFFF_FFFF, "COMMANDS after the workload");
        endtask

        static task automatic test_widths();
            string names [4];
            names = '{"w1", "w2", "w3", "w4"};
            power_on_reset();
            free_flow();
            foreach (names[i]) begin
                read_case(names[i]);
                load_memories();
                run_image();

                // Again with one lane late at the end of every anchor row
                start_image();
                fork
                    finish_image();
                    boundary_pauses(i % 4);
                join
            end
        endtask

        // Holds a lane in the last position of each anchor row that a
        // non-anchor row follows, so that the next context waits for it
        static task automatic boundary_pauses(input int lane);
            for (int p = 0; p + 1 < pass_count; p++) begin
                if (pass_anchor[p] && !pass_anchor[p + 1]) begin
                    wait (slot_sent[lane] >= 16 * (pass_first[p] + pass_length[p] - 1) + 8);
                    lane_pause[lane] = 1'b1;
                    repeat (200) @(posedge clk);
                    lane_pause[lane] = 1'b0;
                end
            end
        endtask

        static task automatic test_pause();
            int target;
            power_on_reset();
            read_case("pause");
            load_memories();
            free_flow();

            // Pause in the middle of the second anchor row, whose latents the
            // context of the next non-anchor row reads
            target = 16 * (pass_first[1] + pass_length[1] / 2) + 7;
            if (pass_count < 3 || !pass_anchor[1] || pass_anchor[2])
                fail("case pause has no anchor row followed by a non-anchor row");

            start_image();
            fork
                finish_image();
                begin : pauses
                    wait (slot_sent[2] >= target);
                    lane_pause[2] = 1'b1;
                    repeat (400) @(posedge clk);
                    lane_pause[2] = 1'b0;
                    while (image_active && !image_finished) begin
                        int lane;
                        repeat (test_random(50, 300)) @(posedge clk);
                        lane = test_random(0, 3);
                        lane_pause[lane] = 1'b1;
                        repeat (test_random(20, 200)) @(posedge clk);
                        lane_pause[lane] = 1'b0;
                    end
                end
            join
        endtask

        static task automatic test_onedeep();
            power_on_reset();
            read_case("onedeep");
            load_memories();
            free_flow();
            onedeep = 1'b1;
            run_image();

            // The only image that ends on an anchor
            read_case("single");
            load_memories();
            run_image();
        endtask

        static task automatic test_extremes();
            logic top_mean;
            logic bottom_mean;
            logic low_index;
            logic high_index;
            power_on_reset();
            read_case("extremes");
            if ((case_flags & FLAG_EXTREMES) == 0)
                fail("case extremes is not flagged as holding crafted values");
            top_mean    = 1'b0;
            bottom_mean = 1'b0;
            low_index   = 1'b0;
            high_index  = 1'b0;
            for (int k = 0; k < 4; k++) begin
                for (int j = 0; j < 16 * case_positions; j++) begin
                    top_mean    = top_mean    || case_mean[k * LANE_SLOTS + j][12:0] == 13'h0800;
                    bottom_mean = bottom_mean || case_mean[k * LANE_SLOTS + j][12:0] == 13'h1800;
                    low_index   = low_index   || case_idx[k * LANE_SLOTS + j][5:0] == 6'd0;
                    high_index  = high_index  || case_idx[k * LANE_SLOTS + j][5:0] == 6'd63;
                end
            end
            if (!(top_mean && bottom_mean && low_index && high_index))
                fail($sformatf("case extremes misses a crafted value: mean +2048 %b, mean -2048 %b, index 0 %b, index 63 %b",
                               top_mean, bottom_mean, low_index, high_index));
            load_memories();
            free_flow();
            run_image();
        endtask

        static task automatic test_backpressure();
            int waits_before;
            power_on_reset();
            read_case("backpressure");
            random_flow();
            waits_before = wait_states;
            load_memories();
            if (wait_states == waits_before)
                fail("the load saw no AHB wait state");
            run_image();
        endtask

        static task automatic test_narrow();
            string names [3];
            names = '{"w2", "w3", "w4"};
            power_on_reset();
            free_flow();
            random_flow();
            foreach (names[i]) begin
                read_case(names[i]);
                load_memories();
                start_image();
                fork
                    finish_image();
                    while (image_active && !image_finished) begin : pauses
                        int lane;
                        repeat (test_random(20, 200)) @(posedge clk);
                        lane = test_random(0, 3);
                        lane_pause[lane] = 1'b1;
                        repeat (test_random(10, 150)) @(posedge clk);
                        lane_pause[lane] = 1'b0;
                    end
                join
            end
        endtask

        static task automatic test_latstall();
            int stalled [4];
            power_on_reset();
            read_case("backpressure");
            load_memories();
            free_flow();
            start_image();

            // Stall after two positions, while every lane still offers slots
            wait (lat_seen >= 4);
            lat_hold = 1'b1;
            repeat (2500) @(posedge clk);
            for (int k = 0; k < 4; k++) begin
                stalled[k] = slot_sent[k];
                if (slot_sent[k] >= image_slots)
                    fail($sformatf("lane %0d has no slot left to offer during the stall", k));
            end
            stall_check = 1'b1;
            repeat (3500) @(posedge clk);
            stall_check = 1'b0;
            for (int k = 0; k < 4; k++)
                if (slot_sent[k] != stalled[k])
                    fail($sformatf("lane %0d took %0d slots while the latent output was stalled", k, slot_sent[k] - stalled[k]));
            $display("INFO latent stall held %0d beats out, lanes stopped at %0d %0d %0d %0d slots",
                     lat_seen, stalled[0], stalled[1], stalled[2], stalled[3]);
            lat_hold = 1'b0;
            finish_image();
        endtask

        // Address of one 32-bit part in a partition window
        static function automatic logic [31:0] weight_address(input int g, input int word, input int part);
            return PART_BASE + PART_STRIDE * g + 16 * word + 4 * part;
        endfunction

        static function automatic logic [31:0] cdf_address(input int g, input int row, input int part);
            return PART_BASE + PART_STRIDE * g + CDF_OFFSET + 128 * row + 4 * part;
        endfunction

        static function automatic logic [31:0] latent_address(input int g, input int word, input int part);
            return PART_BASE + PART_STRIDE * g + LATENT_OFFSET + 16 * word + 4 * part;
        endfunction

        static task automatic expect_memory(input logic [31:0] addr, input string what);
            if (!memory_model.exists(addr))
                fail($sformatf("%s: the bench never wrote 0x%08h", what, addr));
            else
                ahb_expect(addr, memory_model[addr], 32'hFFFF_FFFF, what);
        endtask

        static task automatic host_registers();
            logic [31:0] patterns [6];
            logic [31:0] data;
            patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h8000_0001, 32'h1234_5678};

            ahb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
            ahb_expect(ADDR_STATUS, 32'h0, STATUS_BUSY | STATUS_DONE, "STATUS after reset");
            ahb_expect(ADDR_POSITIONS, 32'h0, 32'hFFFF_FFFF, "POSITIONS after reset");
            ahb_expect(ADDR_COMMANDS, 32'h0, 32'hFFFF_FFFF, "COMMANDS after reset");
            foreach (patterns[i]) begin
                ahb_write(ADDR_SCRATCH, patterns[i], 1'b0, "SCRATCH");
                ahb_expect(ADDR_SCRATCH, patterns[i], 32'hFFFF_FFFF, "SCRATCH");
            end
            ahb_write(ADDR_WIDTH, 32'h0000_0155, 1'b0, "WIDTH");
            ahb_expect(ADDR_WIDTH, 32'h0000_0055, 32'h0000_00FF, "WIDTH");
            ahb_write(ADDR_HEIGHT, 32'h0000_FABC, 1'b0, "HEIGHT");
            ahb_expect(ADDR_HEIGHT, 32'h0000_0ABC, 32'h0000_0FFF, "HEIGHT");
            ahb_expect(ADDR_COMMANDS, commands_model, 32'hFFFF_FFFF, "COMMANDS");

            // Illegal sizes and alignments
            ahb_write(ADDR_SCRATCH, 32'h0BAD_0000, 1'b0, "SCRATCH");
            for (int size = 0; size < 8; size++) begin
                if (3'(size) != SIZE_WORD) begin
                    ahb_write(ADDR_SCRATCH, 32'hDEAD_0000 + size, 1'b1, $sformatf("SCRATCH write with HSIZE %0d", size), 3'(size));
                    ahb_read(ADDR_SCRATCH, data, 1'b1, $sformatf("SCRATCH read with HSIZE %0d", size), 3'(size));
                    ahb_read(ADDR_ID, data, 1'b1, $sformatf("ID read with HSIZE %0d", size), 3'(size));
                end
            end
            for (int offset = 1; offset < 4; offset++) begin
                ahb_write(ADDR_SCRATCH + offset, 32'hDEAD_1000 + offset, 1'b1, $sformatf("SCRATCH write at offset %0d", offset));
                ahb_read(ADDR_SCRATCH + offset, data, 1'b1, $sformatf("SCRATCH read at offset %0d", offset));
                ahb_read(ADDR_ID + offset, data, 1'b1, $sformatf("ID read at offset %0d", offset));
                ahb_read(PART_BASE + 16 * 470 + offset, data, 1'b1, $sformatf("weight read at offset %0d", offset));
            end
            ahb_expect(ADDR_SCRATCH, 32'h0BAD_0000, 32'hFFFF_FFFF, "SCRATCH after refused writes");
            ahb_expect(ADDR_COMMANDS, commands_model, 32'hFFFF_FFFF, "COMMANDS after refused writes");

            // Unmapped addresses
            begin
                logic [31:0] unmapped [12];
                unmapped = '{32'h0000_0020, 32'h0000_0040, 32'h0000_FFFC, 32'h0000_8000,
                             32'h0001_6000, 32'h0002_FFFC, 32'h0004_8000, 32'h0005_6000,
                             32'h0006_0000, 32'h0010_0000, 32'h8000_0000, 32'hFFFF_FFFC};
                foreach (unmapped[i]) begin
                    ahb_write(unmapped[i], 32'hDEAD_2000 + i, 1'b1, "unmapped write");
                    ahb_read(unmapped[i], data, 1'b1, "unmapped read");
                end
                ahb_read(BROADCAST_BASE, data, 1'b1, "broadcast read");
                ahb_read(BROADCAST_BASE + CDF_OFFSET, data, 1'b1, "broadcast read");
            end
            // SCRATCH with one more address bit set, outside every window
            for (int bit_index = 5; bit_index < 32; bit_index++) begin
                if (bit_index < 16 || bit_index > 18) begin
                    ahb_write(ADDR_SCRATCH | (32'h1 << bit_index), 32'hDEAD_3000 + bit_index, 1'b1,
                              $sformatf("write with address bit %0d", bit_index));
                    ahb_read(ADDR_SCRATCH | (32'h1 << bit_index), data, 1'b1,
                             $sformatf("read with address bit %0d", bit_index));
                end
            end
            ahb_expect(ADDR_SCRATCH, 32'h0BAD_0000, 32'hFFFF_FFFF, "SCRATCH after unmapped writes");
            ahb_expect(ADDR_COMMANDS, commands_model, 32'hFFFF_FFFF, "COMMANDS after unmapped accesses");

            // IDLE and BUSY take no wait state and end OKAY
            req_clear();
            req_add(ADDR_ID, 1'b0, 32'h0, SIZE_WORD, TRANS_NONSEQ, 0, BURST_INCR);
            req_add(ADDR_ID + 4, 1'b0, 32'h0, SIZE_WORD, TRANS_BUSY, 0, BURST_INCR);
            req_add(ADDR_SCRATCH, 1'b0, 32'h0, SIZE_WORD, TRANS_IDLE);
            req_add(ADDR_SCRATCH, 1'b1, 32'h0, SIZE_WORD, TRANS_IDLE);
            req_add(ADDR_SCRATCH, 1'b0, 32'h0);
            ahb_run(req_count);
            for (int i = 1; i < 4; i++)
                if (rsp_error[i] !== 1'b0 || rsp_waits[i] != 0)
                    fail($sformatf("%s transfer ended %s after %0d wait states", choose(i == 1, "BUSY", "IDLE"),
                                   response_name(rsp_error[i]), rsp_waits[i]));
            if (rsp_error[4] !== 1'b0 || rsp_rdata[4] !== 32'h0BAD_0000)
                fail("SCRATCH changed by an IDLE write");

            // START with illegal sizes
            ahb_write(ADDR_WIDTH, 32'd0, 1'b0, "WIDTH 0");
            ahb_write(ADDR_HEIGHT, 32'd2, 1'b0, "HEIGHT 2");
            ahb_write(ADDR_CTRL, 32'h1, 1'b1, "START with WIDTH 0");
            ahb_write(ADDR_WIDTH, 32'd129, 1'b0, "WIDTH 129");
            ahb_write(ADDR_CTRL, 32'h1, 1'b1, "START with WIDTH 129");
            ahb_write(ADDR_WIDTH, 32'h100, 1'b0, "WIDTH 256");
            ahb_write(ADDR_CTRL, 32'h1, 1'b1, "START with WIDTH 256");
            ahb_write(ADDR_WIDTH, 32'd4, 1'b0, "WIDTH 4");
            ahb_write(ADDR_HEIGHT, 32'd0, 1'b0, "HEIGHT 0");
            ahb_write(ADDR_CTRL, 32'h1, 1'b1, "START with HEIGHT 0");
            ahb_write(ADDR_HEIGHT, 32'h1000, 1'b0, "HEIGHT 4096");
            ahb_write(ADDR_CTRL, 32'h1, 1'b1, "START with HEIGHT 4096");
            ahb_expect(ADDR_STATUS, 32'h0, STATUS_BUSY | STATUS_DONE, "STATUS after refused starts");
            ahb_expect(ADDR_COMMANDS, commands_model, 32'hFFFF_FFFF, "COMMANDS after refused starts");
        endtask

        static task automatic host_staging();
            // Weight word: parts wait in the staging register until part 3
            for (int part = 0; part < 4; part++)
                ahb_write(weight_address(1, 470, part), 32'hA000_0000 + part, 1'b0, "weight word 470");
            for (int part = 0; part < 3; part++)
                ahb_write(weight_address(1, 470, part), 32'hB000_0000 + part, 1'b0, "weight word 470 staged");
            for (int part = 0; part < 4; part++)
                ahb_expect(weight_address(1, 470, part), 32'hA000_0000 + part, 32'hFFFF_FFFF, "weight word 470 before its commit");
            ahb_write(weight_address(1, 470, 3), 32'hB000_0003, 1'b0, "weight word 470 commit");
            for (int part = 0; part < 4; part++) begin
                model_memory_write(weight_address(1, 470, part), 32'hB000_0000 + part);
                expect_memory(weight_address(1, 470, part), "weight word 470 after its commit");
            end

            // CDF row 1 is never selected, so the image does not see it
            for (int part = 0; part < 32; part++) begin
                ahb_write(cdf_address(2, 1, part), 32'hC100_0000 + part, 1'b0, "CDF row 1");
                model_memory_write(cdf_address(2, 1, part), 32'hC100_0000 + part);
            end
            for (int part = 0; part < 32; part += 5)
                expect_memory(cdf_address(2, 1, part), "CDF row 1");

            // Latent word of a row the small image does not use
            for (int part = 0; part < 4; part++) begin
                ahb_write(latent_address(3, 300, part), 32'hD300_0000 + part, 1'b0, "latent word 300");
                model_memory_write(latent_address(3, 300, part), 32'hD300_0000 + part);
            end
            for (int part = 0; part < 4; part++)
                expect_memory(latent_address(3, 300, part), "latent word 300");

            // Broadcast write of an unused weight word
            for (int part = 0; part < 4; part++) begin
                ahb_write(BROADCAST_BASE + 16 * 500 + 4 * part, 32'hE000_0000 + part, 1'b0, "broadcast word 500");
                model_memory_write(BROADCAST_BASE + 16 * 500 + 4 * part, 32'hE000_0000 + part);
            end
            for (int g = 0; g < 4; g++)
                expect_memory(weight_address(g, 500, g), "broadcast word 500");
        endtask

        static task automatic host_busy();
            logic [31:0] data;
            logic [31:0] positions;
            logic [31:0] refused [6];
            int          count;
            refused[0] = weight_address(0, 0, 0);
            refused[1] = weight_address(3, 300, 2);
            refused[2] = cdf_address(1, 63, 31);
            refused[3] = latent_address(3, 300, 1);
            refused[4] = BROADCAST_BASE + 16 * 464;
            refused[5] = BROADCAST_BASE + CDF_OFFSET + 128 * 40;

            // Latent output held, so the image stays busy
            lat_hold = 1'b1;
            start_image();
            ahb_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_DONE, "STATUS while busy");
            ahb_write(ADDR_CTRL, 32'h1, 1'b1, "START while busy");
            ahb_write(ADDR_WIDTH, 32'd8, 1'b1, "WIDTH write while busy");
            ahb_write(ADDR_HEIGHT, 32'd8, 1'b1, "HEIGHT write while busy");
            foreach (refused[i]) begin
                ahb_write(refused[i], 32'hFEED_0000 + i, 1'b1, "memory write while busy");
                if (refused[i] < BROADCAST_BASE)
                    ahb_read(refused[i], data, 1'b1, "memory read while busy");
            end
            ahb_read(weight_address(2, 10, 1), data, 1'b1, "weight read while busy");
            ahb_read(cdf_address(0, 8, 0), data, 1'b1, "CDF read while busy");
            ahb_read(latent_address(1, 0, 0), data, 1'b1, "latent read while busy");
            ahb_expect(ADDR_WIDTH, case_width, 32'h0000_00FF, "WIDTH while busy");
            ahb_expect(ADDR_HEIGHT, case_height, 32'h0000_0FFF, "HEIGHT while busy");
            ahb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID while busy");
            ahb_write(ADDR_SCRATCH, 32'h600D_0001, 1'b0, "SCRATCH while busy");
            ahb_expect(ADDR_SCRATCH, 32'h600D_0001, 32'hFFFF_FFFF, "SCRATCH while busy");
            ahb_expect(ADDR_COMMANDS, commands_model, 32'hFFFF_FFFF, "COMMANDS while busy");
            ahb_read(ADDR_POSITIONS, positions, 1'b0, "POSITIONS while busy");
            if (positions > 32'(case_positions))
                fail($sformatf("POSITIONS reads %0d while busy", positions));
            ahb_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_DONE, "STATUS while busy");
            lat_hold = 1'b0;

            // Positions count up while the image drains
            count = 0;
            while (!image_finished && count < 40) begin
                ahb_read(ADDR_POSITIONS, data, 1'b0, "POSITIONS while busy");
                if (data < positions || data > 32'(case_positions))
                    fail($sformatf("POSITIONS reads %0d after %0d", data, positions));
                positions = data;
                count = count + 1;
            end
            finish_image();

            // Refused writes left the memories alone
            foreach (refused[i]) begin
                if (refused[i] < BROADCAST_BASE) begin
                    expect_memory(refused[i], "memory after a refused write");
                end else begin
                    for (int g = 0; g < 4; g++)
                        expect_memory(PART_BASE + PART_STRIDE * g + (refused[i] - BROADCAST_BASE), "memory after a refused broadcast");
                end
            end
        endtask

        static task automatic host_readback();
            int positions [3];

            // Weights, requantization, offsets and CDF rows of the load
            for (int g = 0; g < 4; g++) begin
                for (int part = 0; part < 4; part++) begin
                    expect_memory(weight_address(g, 0, part), "weight word 0");
                    expect_memory(weight_address(g, 143 + 64 * g, part), "weight word");
                    expect_memory(weight_address(g, 431, part), "requantization word 431");
                    expect_memory(weight_address(g, 464 + g, part), "offset word");
                end
                for (int part = 0; part < 32; part++)
                    expect_memory(cdf_address(g, 20 + 13 * g, part), "CDF row");
                expect_memory(cdf_address(g, 0, 0), "CDF row 0");
                expect_memory(cdf_address(g, 63, 31), "CDF row 63");
            end

            // Latent row buffer holds the decoded latents
            positions = '{0, case_positions / 2, case_positions - 1};
            foreach (positions[i]) begin
                int           p;
                int           word;
                logic [127:0] latents;
                p    = positions[i];
                word = 128 * (order_row[p] % 4) + order_col[p];
                for (int g = 0; g < 4; g++) begin
                    latents = case_lat[2 * p + g / 2][128 * (g % 2) +: 128];
                    for (int part = 0; part < 4; part++)
                        ahb_expect(latent_address(g, word, part), latents[32 * part +: 32], 32'hFFFF_FFFF,
                                   $sformatf("latent word of position %0d in partition %0d", p, g));
                end
            end
        endtask

        // The one-word latent write buffer is empty once an image is done,
        // so the word it wrote last reads back as the host then writes it.
        static task automatic host_latent_rewrite();
            int p;
            int word;
            p    = case_positions - 1;
            word = 128 * (order_row[p] % 4) + order_col[p];
            for (int g = 0; g < 4; g++) begin
                for (int part = 0; part < 4; part++) begin
                    ahb_write(latent_address(g, word, part), 32'h1A7E_0000 + 32'(16 * g + part), 1'b0,
                              "last latent word of the image");
                    model_memory_write(latent_address(g, word, part), 32'h1A7E_0000 + 32'(16 * g + part));
                end
                for (int part = 0; part < 4; part++)
                    expect_memory(latent_address(g, word, part),
                                  $sformatf("last latent word in partition %0d after a host write", g));
            end
        endtask

        static task automatic test_host();
            power_on_reset();
            free_flow();
            host_registers();
            read_case("small");
            load_memories();
            host_staging();
            slot_gap_pct = 10;
            host_busy();
            host_readback();

            // START clears DONE
            lat_hold = 1'b1;
            start_image();
            ahb_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_DONE, "STATUS after a second START");
            lat_hold = 1'b0;
            finish_image();
            host_latent_rewrite();
            ahb_expect(ADDR_COMMANDS, commands_model, 32'hFFFF_FFFF, "COMMANDS at the end");
        endtask

        // Weight memory traffic, then START as the next command. The offset
        // words are written back with the values they hold and the words
        // next to them are read, then broadcast writes of two unused words
        // reach both macros of every partition just before the START. The
        // gap before START is swept over eight hclk cycles.
        static task automatic host_then_start(input int gap);
            logic [31:0] addr;
            string       what;
            int          last;
            what = $sformatf("START %0d hclk cycles after host access", gap);
            ahb_write(ADDR_WIDTH, case_width, 1'b0, "WIDTH");
            ahb_write(ADDR_HEIGHT, case_height, 1'b0, "HEIGHT");

            // Offset words and their neighbours
            req_clear();
            for (int word = 0; word < 4; word++) begin
                for (int g = 0; g < 4; g++) begin
                    for (int part = 0; part < 4; part++) begin
                        addr = weight_address(g, 464 + word, part);
                        if (!memory_model.exists(addr)) begin
                            fail($sformatf("case %s does not write 0x%08h", case_name, addr));
                            return;
                        end
                        req_add(addr, 1'b1, memory_model[addr]);
                    end
                    req_add(weight_address(g, 462 + word % 2, (g + word) % 4), 1'b0, 32'h0);
                end
            end

            // Unused words, then START
            for (int word = 500; word < 502; word++) begin
                for (int part = 0; part < 4; part++)
                    req_add(BROADCAST_BASE + 16 * word + 4 * part, 1'b1,
                            32'h0FF5_0000 + 32'(16 * gap + 4 * (word - 500) + part));
            end
            req_add(ADDR_CTRL, 1'b1, 32'h1, SIZE_WORD, TRANS_NONSEQ, gap);
            ahb_run(req_count);

            last = req_count - 1;
            for (int i = 0; i < req_count; i++) begin
                if (!rsp_done[i] || rsp_error[i] !== 1'b0) begin
                    fail($sformatf("%s: transfer %0d to 0x%08h ended %s", what, i, req_addr[i],
                                   response_name(rsp_error[i])));
                end else if (req_write[i]) begin
                    commands_model = commands_model + 1;
                    if (i != last)
                        model_memory_write(req_addr[i], req_wdata[i]);
                end else if (rsp_rdata[i] !== memory_model[req_addr[i]]) begin
                    fail($sformatf("%s: 0x%08h reads 0x%08h, expected 0x%08h", what, req_addr[i], rsp_rdata[i],
                                   memory_model[req_addr[i]]));
                end
            end
            if (!rsp_done[last] || rsp_error[last] !== 1'b0)
                return;

            image_beats   = 2 * case_positions;
            image_slots   = 16 * case_positions;
            worst_latency = 0;
            image_active  = 1'b1;
            finish_image();
        endtask

        static task automatic test_offsets();
            power_on_reset();
            read_case("small");
            load_memories();
            free_flow();
            for (int gap = 0; gap < 8; gap++)
                host_then_start(gap);
            ahb_expect(ADDR_COMMANDS, commands_model, 32'hFFFF_FFFF, "COMMANDS at the end");
        endtask

        // Checks the state after an image cut short by rst_n
        static task automatic expect_idle_after_reset(input string what);
            ahb_expect(ADDR_STATUS, 32'h0, STATUS_BUSY | STATUS_DONE, {"STATUS ", what});
            ahb_expect(ADDR_POSITIONS, 32'h0, 32'hFFFF_FFFF, {"POSITIONS ", what});
            ahb_expect(ADDR_COMMANDS, commands_model, 32'hFFFF_FFFF, {"COMMANDS ", what});
        endtask

        static task automatic test_reset_clk();
            power_on_reset();
            read_case("small");
            load_memories();
            free_flow();

            // rst_n in the middle of an image and of register traffic
            start_image();
            wait (lat_seen >= 4);
            req_clear();
            add_register_traffic(48);
            fork
                ahb_run(req_count);
                begin
                    repeat (60) @(posedge hclk);
                    pulse_rst_n(1'b1);
                end
            join
            check_traffic(req_count, rst_n_assert_edge, rst_n_release_edge, "traffic across rst_n");
            expect_idle_after_reset("after rst_n");

            // Access in the first hclk cycle after rst_n
            req_clear();
            add_register_traffic(24);
            pulse_rst_n(1'b0);
            ahb_run(req_count);
            if (rsp_addr_edge[0] != rst_n_release_edge)
                fail("bench: first access not taken at the first hclk edge after rst_n");
            if (rsp_error[0] !== 1'b1)
                fail("access in the first hclk cycle after rst_n ended OKAY, before the crossing left reset");
            check_traffic(req_count, rst_n_assert_edge, rst_n_release_edge, "traffic after rst_n");
            $display("INFO first access after rst_n ended %s after %0d wait states",
                     response_name(rsp_error[0]), rsp_waits[0]);
            repeat (40) @(posedge hclk);
            ahb_expect(ADDR_COMMANDS, commands_model, 32'hFFFF_FFFF, "COMMANDS some time after rst_n");

            // A fresh image
            run_image();
            ahb_expect(ADDR_COMMANDS, commands_model, 32'hFFFF_FFFF, "COMMANDS after the image");
        endtask

        // Transfers that completed before hresetn cut the list, and the one it
        // cut, whose write may or may not have been performed
        static task automatic check_cut_traffic(input string what, output logic maybe_write);
            int completed;
            completed = 0;
            while (completed < req_count && rsp_done[completed])
                completed = completed + 1;
            check_traffic(completed, -1, 0, what);
            maybe_write = ahb_aborted && ahb_abort_item >= 0 && req_write[ahb_abort_item];
            if (maybe_write && req_addr[ahb_abort_item] == ADDR_SCRATCH)
                scratch_history.push_back(req_wdata[ahb_abort_item]);
        endtask

        static task automatic test_reset_hclk();
            logic        maybe_write;
            logic [31:0] value;
            power_on_reset();
            read_case("small");
            load_memories();
            free_flow();
            slot_gap_pct = 5;

            // hresetn in the middle of an image and of register traffic
            start_image();
            wait (lat_seen >= 2);
            req_clear();
            add_register_traffic(40);
            fork
                ahb_run(req_count);
                begin
                    repeat (50) @(posedge hclk);
                    pulse_hresetn(1'b0);
                end
            join
            check_cut_traffic("traffic before hresetn", maybe_write);

            // NONSEQ write in the first hclk cycle after hresetn
            value = next_scratch_value();
            req_clear();
            req_add(ADDR_SCRATCH, 1'b1, value);
            req_add(ADDR_COMMANDS, 1'b0, 32'h0);
            req_add(ADDR_SCRATCH, 1'b0, 32'h0);
            ahb_run(req_count);
            if (rsp_addr_edge[0] != hresetn_release_edge)
                fail("bench: write not taken at the first hclk edge after hresetn");
            if (rsp_error[0] !== 1'b0)
                fail("write in the first hclk cycle after hresetn ended ERROR");
            $display("INFO write in the first hclk cycle after hresetn: %0d wait states", rsp_waits[0]);
            commands_model = commands_model + 1;
            scratch_written(value);
            if (maybe_write && rsp_rdata[1] == commands_model + 1)
                commands_model = commands_model + 1;
            if (rsp_rdata[1] !== commands_model)
                fail($sformatf("COMMANDS reads %0d after hresetn, expected %0d%s", rsp_rdata[1], commands_model,
                               choose(maybe_write, " or one more", "")));
            if (rsp_rdata[2] !== value)
                fail($sformatf("SCRATCH reads 0x%08h after the first write after hresetn, expected 0x%08h", rsp_rdata[2], value));
            repeat (40) @(posedge hclk);
            ahb_expect(ADDR_COMMANDS, commands_model, 32'hFFFF_FFFF, "COMMANDS some time after hresetn");

            // The image carries on
            finish_image();
            ahb_expect(ADDR_COMMANDS, commands_model, 32'hFFFF_FFFF, "COMMANDS after the image");
        endtask

        // One write with rst_n asserted a number of clk cycles after its
        // address phase, then register traffic from the first hclk cycle after
        static task automatic sweep_rst_n(input int delay);
            string what;
            what = $sformatf("rst_n %0d cycles into a write", delay);
            ahb_write(ADDR_SCRATCH, next_scratch_value(), 1'b0, what);
            req_clear();
            req_add(ADDR_SCRATCH, 1'b1, next_scratch_value());
            fork
                ahb_run(1);
                begin
                    repeat (delay) @(posedge clk);
                    pulse_rst_n(1'b0);
                end
            join
            check_traffic(1, rst_n_assert_edge, rst_n_release_edge, what);
            req_clear();
            add_register_traffic(12);
            ahb_run(req_count);
            if (rsp_addr_edge[0] == rst_n_release_edge && rsp_error[0] !== 1'b1)
                fail($sformatf("%s: access in the first hclk cycle after rst_n ended OKAY", what));
            check_traffic(req_count, rst_n_assert_edge, rst_n_release_edge, {what, ", after"});
            repeat (30) @(posedge hclk);
            ahb_expect(ADDR_COMMANDS, commands_model, 32'hFFFF_FFFF, {what, ", later"});
        endtask

        // The same with hresetn. WIDTH is written first after the release, so
        // that SCRATCH still tells whether the cut write was performed.
        static task automatic sweep_hresetn(input int delay);
            string       what;
            logic [31:0] previous;
            logic [31:0] value;
            logic [31:0] width;
            logic [31:0] height;
            logic        maybe;
            what     = $sformatf("hresetn %0d cycles into a write", delay);
            previous = next_scratch_value();
            value    = next_scratch_value();
            width    = 32'(1 + delay % 128);
            height   = 32'(100 + delay);
            ahb_write(ADDR_HEIGHT, height, 1'b0, what);
            ahb_write(ADDR_SCRATCH, previous, 1'b0, what);
            req_clear();
            req_add(ADDR_SCRATCH, 1'b1, value);
            fork
                ahb_run(1);
                begin
                    repeat (delay) @(posedge clk);
                    pulse_hresetn(1'b1);
                end
            join
            maybe = 1'b0;
            if (!ahb_aborted) begin
                if (rsp_error[0] !== 1'b0)
                    fail($sformatf("%s: write ended ERROR before the reset", what));
                else
                    apply_okay(0, what);
            end else begin
                maybe = ahb_abort_item == 0;
            end
            if (!ahb_aborted)
                wait (hresetn === 1'b1);

            req_clear();
            req_add(ADDR_WIDTH, 1'b1, width);
            req_add(ADDR_SCRATCH, 1'b0, 32'h0);
            req_add(ADDR_COMMANDS, 1'b0, 32'h0);
            req_add(ADDR_WIDTH, 1'b0, 32'h0);
            req_add(ADDR_HEIGHT, 1'b0, 32'h0);
            ahb_run(req_count);
            if (ahb_aborted || rsp_error[0] !== 1'b0) begin
                fail($sformatf("%s: write in the first hclk cycle after the release ended ERROR", what));
                return;
            end
            commands_model = commands_model + 1;
            if (maybe && rsp_rdata[1] === value) begin
                commands_model = commands_model + 1;
                scratch_written(value);
            end else if (maybe && rsp_rdata[1] === previous) begin
                scratch_model = previous;
            end
            if (rsp_rdata[1] !== scratch_model)
                fail($sformatf("%s: SCRATCH reads 0x%08h, expected 0x%08h%s", what, rsp_rdata[1], scratch_model,
                               choose(maybe, $sformatf(" or 0x%08h", value), "")));
            if (rsp_rdata[2] !== commands_model)
                fail($sformatf("%s: COMMANDS reads %0d, expected %0d", what, rsp_rdata[2], commands_model));
            if ((rsp_rdata[3] & 32'hFF) !== (width & 32'hFF))
                fail($sformatf("%s: WIDTH reads %0d, expected %0d", what, rsp_rdata[3], width));
            if ((rsp_rdata[4] & 32'hFFF) !== height)
                fail($sformatf("%s: HEIGHT reads %0d after a write presented during hresetn, expected %0d",
                               what, rsp_rdata[4] & 32'hFFF, height));
            repeat (30) @(posedge hclk);
            ahb_expect(ADDR_COMMANDS, commands_model, 32'hFFFF_FFFF, {what, ", later"});
        endtask

        static task automatic test_reset_both();
            logic maybe_write;
            int   start;
            int   span;
            power_on_reset();
            read_case("small");
            load_memories();
            free_flow();

            // Both resets in the middle of an image and of register traffic
            start_image();
            wait (lat_seen >= 4);
            req_clear();
            add_register_traffic(40);
            fork
                ahb_run(req_count);
                begin
                    repeat (50) @(posedge hclk);
                    pulse_both(1'b1);
                end
            join
            check_cut_traffic("traffic before both resets", maybe_write);
            req_clear();
            add_register_traffic(24);
            ahb_run(req_count);
            if (rsp_addr_edge[0] != hresetn_release_edge)
                fail("bench: first access not taken at the first hclk edge after both resets");
            check_traffic(req_count, rst_n_assert_edge, hresetn_release_edge, "traffic after both resets");
            expect_idle_after_reset("after both resets");
            run_image();

            // Length of one write through the crossing, in clk cycles
            start = cycle;
            ahb_write(ADDR_SCRATCH, next_scratch_value(), 1'b0, "timed write");
            span = cycle - start + 12;
            $display("INFO reset sweep over %0d clk cycles of one write", span);
            for (int delay = 0; delay <= span; delay++)
                sweep_rst_n(delay);
            for (int delay = 0; delay <= span; delay++)
                sweep_hresetn(delay);
            expect_idle_after_reset("after the sweep");
            run_image();

            // Both resets with the synchronizers bypassed. test_mode falls
            // only once the synchronizers hold ones again, so that its edge
            // is no reset of its own.
            test_mode = 1'b1;
            pulse_both(1'b0);
            reset_register_model();
            repeat (4) @(posedge hclk);
            ahb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in test mode");
            ahb_write(ADDR_SCRATCH, 32'h7E57_0001, 1'b0, "SCRATCH in test mode");
            ahb_expect(ADDR_SCRATCH, 32'h7E57_0001, 32'hFFFF_FFFF, "SCRATCH in test mode");
            test_mode = 1'b0;
            expect_idle_after_reset("after resets in test mode");
            run_image();
        endtask

        static task automatic test_xcheck();
            logic [31:0] data;
            power_on_reset();
            xcheck_on = 1'b1;
            free_flow();
            ahb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
            ahb_write(ADDR_SCRATCH, 32'h1357_9BDF, 1'b0, "SCRATCH");
            ahb_expect(ADDR_SCRATCH, 32'h1357_9BDF, 32'hFFFF_FFFF, "SCRATCH");
            ahb_read(32'h0000_0040, data, 1'b1, "unmapped read");
            ahb_expect(ADDR_STATUS, 32'h0, STATUS_BUSY | STATUS_DONE, "STATUS");
            read_case("small");
            load_memories();
            run_image();
            pulse_rst_n(1'b0);
            reset_register_model();
            repeat (50) @(posedge clk);
            expect_idle_after_reset("after rst_n");
        endtask

        // ========================================================================
        // Set-up
        // ========================================================================

        static task automatic seed_streams();
            rng_hyp  = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
            rng_lat  = 32'h7F4A_7C15 ^ (seed * 32'h0001_0003);
            rng_ahb  = 32'h94D0_49BB ^ (seed * 32'h0100_0193);
            rng_test = 32'h2545_F491 ^ (seed * 32'h0003_0001);
            for (int k = 0; k < 4; k++) begin
                rng_lane[k] = 32'hBF58_476D ^ ((seed * 4 + k) * 32'h0002_0021);
                rng_res[k]  = 32'h1CE4_E5B9 ^ ((seed * 4 + k) * 32'h0041_0001);
            end
        endtask

    endclass

    // ========================================================================
    // Bench set-up
    // ========================================================================
    task automatic bench_init();
        cycle                = 0;
        hcycle               = 0;
        error_count          = 0;
        images_passed        = 0;
        rst_n                = 1'b0;
        hresetn              = 1'b0;
        scan_en              = 1'b0;
        test_mode            = 1'b0;
        hyp_valid            = 1'b0;
        hyp_data             = '0;
        lat_ready            = 1'b0;
        rans_slot_valid      = 4'b0000;
        rans_slot            = '0;
        rans_res_ready       = 4'b0000;
        ahb_hsel             = 1'b0;
        ahb_haddr            = 32'h0;
        ahb_htrans           = TRANS_IDLE;
        ahb_hwrite           = 1'b0;
        ahb_hsize            = SIZE_WORD;
        ahb_hburst           = BURST_SINGLE;
        ahb_hprot            = 4'b0011;
        ahb_hwdata           = 32'h0;
        image_active         = 1'b0;
        image_finished       = 1'b0;
        image_beats          = 0;
        image_slots          = 0;
        hyp_sent             = 0;
        lat_seen             = 0;
        idle_cycles          = 0;
        worst_latency        = 0;
        xcheck_on            = 1'b0;
        lat_pending          = 1'b0;
        lat_last             = '0;
        res_pending          = 4'b0000;
        reset_edges          = 0;
        hreset_edges         = 0;
        error_first          = 1'b0;
        wait_states          = 0;
        rst_n_assert_edge    = -1;
        rst_n_release_edge   = -1;
        hresetn_assert_edge  = -1;
        hresetn_release_edge = -1;
        epoch_reset_edge     = -1;
        commands_model       = 0;
        scratch_model        = 32'h0;
        scratch_known        = 1'b0;
        scratch_serial       = 0;
        req_count            = 0;
        ahb_aborted          = 1'b0;
        ahb_abort_item       = -1;
        ahb_transfers        = 0;
        loaded_pairs         = -1;
        case_positions       = 0;
        pass_count           = 0;
        scratch_history.delete();
        memory_model.delete();
        hyp_gap_left         = 0;
        lat_gap_left         = 0;
        for (int k = 0; k < 4; k++) begin
            slot_sent[k]     = 0;
            res_seen[k]      = 0;
            res_last[k]      = '0;
            slot_gap_left[k] = 0;
            res_gap_left[k]  = 0;
        end
        Bench::free_flow();
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    initial begin : main
        string test;
        $timeformat(-9, 3, " ns", 12);
        bench_init();
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        Bench::seed_streams();
        #0.001;
        $display("INFO test %s, seed %0d, clk %.3f ns, hclk %.3f ns", test, seed, clk_period_ns, HCLK_PERIOD_NS);
        case (test)
            "workload":     Bench::test_workload();
            "widths":       Bench::test_widths();
            "pause":        Bench::test_pause();
            "onedeep":      Bench::test_onedeep();
            "extremes":     Bench::test_extremes();
            "backpressure": Bench::test_backpressure();
            "narrow":       Bench::test_narrow();
            "latstall":     Bench::test_latstall();
            "host":         Bench::test_host();
            "offsets":      Bench::test_offsets();
            "reset_clk":    Bench::test_reset_clk();
            "reset_hclk":   Bench::test_reset_hclk();
            "reset_both":   Bench::test_reset_both();
            "xcheck":       Bench::test_xcheck();
            default:        fail($sformatf("unknown test %s", test));
        endcase
        finish_bench();
    end

    initial begin : run_limit
        #(RUN_LIMIT_NS);
        fail("run time limit reached");
        finish_bench();
    end

endmodule
