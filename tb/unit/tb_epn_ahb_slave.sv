// ============================================================================
// tb_epn_ahb_slave.sv : register port, crossing and reset testbench
// ============================================================================
`timescale 1ps / 1ps

module tb_epn_ahb_slave;

    localparam CLK_HALF_LOW  = 471;
    localparam CLK_HALF_HIGH = 472;
    localparam HCLK_HALF     = 1000;

    localparam [31:0] ID_VALUE = 32'h4550_4E01;

    // Minimum reset lengths in ps
    localparam RST_N_MIN   = 8000;
    localparam HRESETN_MIN = 16000;

    localparam CHECK_EXACT = 0;
    localparam CHECK_LOOSE = 1;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    reg clk;
    reg hclk;
    reg rst_n;
    reg hresetn;
    reg test_mode;

    integer clk_phase;
    integer hclk_phase;

    initial begin
        if (!$value$plusargs("clk_phase=%d", clk_phase)) begin
            clk_phase = 137;
        end
        if (!$value$plusargs("hclk_phase=%d", hclk_phase)) begin
            hclk_phase = 611;
        end
        clk = 1'b0;
        #(clk_phase);
        forever begin
            clk = 1'b1;
            #(CLK_HALF_HIGH);
            clk = 1'b0;
            #(CLK_HALF_LOW);
        end
    end

    initial begin
        hclk = 1'b0;
        #(hclk_phase);
        forever begin
            hclk = 1'b1;
            #(HCLK_HALF);
            hclk = 1'b0;
            #(HCLK_HALF);
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    wire        main_reset_n;
    wire        main_fabric_reset_n;
    wire [3:0]  part_reset_n;
    wire        fabric_reset_n;
    wire        fabric_main_reset_n;

    reg         ahb_hsel;
    reg  [31:0] ahb_haddr;
    reg  [1:0]  ahb_htrans;
    reg         ahb_hwrite;
    reg  [2:0]  ahb_hsize;
    reg  [31:0] ahb_hwdata;
    wire        ahb_hready;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire [31:0] ahb_hrdata;

    wire        cross_req;
    wire [16:0] cross_addr;
    wire        cross_write;
    wire [31:0] cross_wdata;
    wire        cross_ack;
    wire [31:0] cross_rdata;
    wire        cross_error;

    wire        cmd_valid;
    wire [16:0] cmd_addr;
    wire        cmd_write;
    wire [31:0] cmd_wdata;
    wire        cmd_idle;
    wire        cmd_done;
    wire [31:0] cmd_rdata;
    wire        cmd_error;

    reg          position_sent;
    wire         reg_start;
    wire [7:0]   reg_width;
    wire [11:0]  reg_height;
    wire [3:0]   reg_valid;
    wire         reg_write;
    wire [13:0]  reg_addr;
    wire [31:0]  reg_wdata;
    reg  [3:0]   reg_ready;
    reg  [127:0] reg_rdata;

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
        .bridge_reset_n (main_reset_n && main_fabric_reset_n),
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

    integer errors;
    bit     monitors_on;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Partition register targets
    // ------------------------------------------------------------------------
    bit [31:0] part_mem [4][bit [13:0]];
    int        ready_delay_min;
    int        ready_delay_max;
    int        part_busy  [4];
    int        part_count [4];
    bit        part_op_write [4];
    bit [13:0] part_op_addr [4];
    bit [31:0] part_op_wdata [4];

    function automatic bit [31:0] part_default(input int part, input bit [13:0] address);
        part_default = {12'hA5C, part[1:0], 4'd0, address};
    endfunction

    function automatic bit [31:0] part_read(input int part, input bit [13:0] address);
        if (part_mem[part].exists(address)) begin
            part_read = part_mem[part][address];
        end else begin
            part_read = part_default(part, address);
        end
    endfunction

    always @(posedge clk) begin
        for (int part = 0; part < 4; part++) begin
            reg_ready[part] <= 1'b0;
            reg_rdata[32*part +: 32] <= $urandom;
            if (!part_reset_n[part]) begin
                part_busy[part] = 0;
            end else if (reg_valid[part]) begin
                if (part_busy[part] != 0) begin
                    fail($sformatf("partition %0d: reg_valid while busy", part));
                end
                part_busy[part]     = 1;
                part_count[part]    = $urandom_range(ready_delay_max, ready_delay_min);
                part_op_write[part] = reg_write;
                part_op_addr[part]  = reg_addr;
                part_op_wdata[part] = reg_wdata;
            end else if (part_busy[part] != 0) begin
                part_count[part] = part_count[part] - 1;
                if (part_count[part] == 0) begin
                    part_busy[part]  = 0;
                    reg_ready[part] <= 1'b1;
                    if (part_op_write[part]) begin
                        part_mem[part][part_op_addr[part]] = part_op_wdata[part];
                    end else begin
                        reg_rdata[32*part +: 32] <= part_read(part, part_op_addr[part]);
                    end
                end
            end
        end
    end

    // Start pulses and engine progress
    integer start_count;

    always @(posedge clk) begin
        if (reg_start && monitors_on) begin
            start_count = start_count + 1;
        end
    end

    task automatic send_positions(input int count);
        for (int index = 0; index < count; index++) begin
            @(posedge clk);
            position_sent <= 1'b1;
            @(posedge clk);
            position_sent <= 1'b0;
            repeat ($urandom_range(3, 0)) @(posedge clk);
        end
    endtask

    // Every clk-side command must come from its own request edge
    integer cross_starts;
    integer clk_commands;
    reg     last_req;

    always @(posedge hclk) begin
        if (cross_req && !last_req && monitors_on) begin
            cross_starts = cross_starts + 1;
        end
        last_req = cross_req;
    end

    always @(posedge clk) begin
        if (cmd_valid && monitors_on) begin
            clk_commands = clk_commands + 1;
            if (clk_commands > cross_starts) begin
                fail($sformatf("command %0d without a request of its own", clk_commands));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reference model of the register map
    // ------------------------------------------------------------------------
    bit [7:0]  model_width;
    bit [11:0] model_height;
    bit [31:0] model_scratch;
    bit [31:0] model_commands;
    bit [31:0] model_positions;
    bit        model_busy;
    bit        model_done;
    bit [31:0] model_mem [4][bit [13:0]];
    int        model_starts;

    task automatic model_reset_main();
        model_width     = 0;
        model_height    = 0;
        model_scratch   = 0;
        model_commands  = 0;
        model_positions = 0;
        model_busy      = 0;
        model_done      = 0;
    endtask

    task automatic model_resync_memories();
        for (int part = 0; part < 4; part++) begin
            model_mem[part] = part_mem[part];
        end
    endtask

    function automatic bit [31:0] model_read(input int part, input bit [13:0] address);
        if (model_mem[part].exists(address)) begin
            model_read = model_mem[part][address];
        end else begin
            model_read = part_default(part, address);
        end
    endfunction

    task automatic model_access(input bit write, input bit [31:0] address, input bit [2:0] size,
                                input bit [31:0] wdata, output bit error, output bit [31:0] rdata);
        bit [2:0]  window;
        bit [15:0] offset;
        bit        upper_zero;
        bit        offset_legal;
        int        part;
        bit        legal;
        error        = 1'b1;
        rdata        = 32'd0;
        window       = address[18:16];
        offset       = address[15:0];
        upper_zero   = address[31:19] == 0;
        offset_legal = offset < 16'h6000;
        legal        = size == 3'd2 && address[1:0] == 2'b00;
        if (legal && upper_zero && window == 0 && offset < 16'h0020) begin
            case (offset[4:2])
                3'd0: begin
                    error = write;
                    rdata = ID_VALUE;
                end
                3'd1: begin
                    if (write && !wdata[0]) begin
                        error = 0;
                    end else if (write && !model_busy && model_width >= 1 && model_width <= 128
                                 && model_height >= 1) begin
                        error           = 0;
                        model_busy      = 1;
                        model_done      = 0;
                        model_positions = 0;
                        model_starts    = model_starts + 1;
                    end
                end
                3'd2: begin
                    error = write && model_busy;
                    rdata = {24'd0, model_width};
                    if (write && !error) begin
                        model_width = wdata[7:0];
                    end
                end
                3'd3: begin
                    error = write && model_busy;
                    rdata = {20'd0, model_height};
                    if (write && !error) begin
                        model_height = wdata[11:0];
                    end
                end
                3'd4: begin
                    error = write;
                    rdata = {30'd0, model_done, model_busy};
                end
                3'd5: begin
                    error = write;
                    rdata = model_positions;
                end
                3'd6: begin
                    error = write;
                    rdata = model_commands;
                end
                default: begin
                    error = 0;
                    rdata = model_scratch;
                    if (write) begin
                        model_scratch = wdata;
                    end
                end
            endcase
        end else if (legal && upper_zero && window >= 1 && window <= 5 && offset_legal) begin
            error = model_busy || (window == 5 && !write);
            if (!error && window == 5) begin
                for (part = 0; part < 4; part++) begin
                    model_mem[part][offset[15:2]] = wdata;
                end
            end else if (!error && write) begin
                model_mem[window - 1][offset[15:2]] = wdata;
            end else if (!error) begin
                rdata = model_read(window - 1, offset[15:2]);
            end
        end
        if (!error && write) begin
            model_commands = model_commands + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // AHB-Lite master with a second, bench-side slave
    // ------------------------------------------------------------------------
    typedef struct {
        int        id;
        bit        write;
        bit [31:0] addr;
        bit [2:0]  size;
        bit [31:0] wdata;
        bit [1:0]  trans;
        bit        select;
        int        check;
        bit [31:0] mask;
    } request_t;

    request_t  request_queue [$];
    bit        result_done  [int];
    bit        result_error [int];
    bit [31:0] result_rdata [int];
    bit        result_abort [int];
    int        result_waits [int];
    int        next_id;
    int        okay_writes;
    int        first_cycle_waits;
    int        completions;

    request_t  address_req;
    bit        address_active;
    request_t  data_req;
    bit        data_active;
    bit        last_ready;
    bit        last_resp;
    bit        last_hresetn;
    int        waits;
    int        max_waits;
    bit        cancel_on_error;

    // Bench slave, selected with ahb_hsel low
    bit        other_active;
    int        other_waits;
    reg        other_hreadyout;

    assign ahb_hready = data_active && !data_req.select ? other_hreadyout : ahb_hreadyout;

    task automatic drive_idle();
        ahb_hsel   <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_haddr  <= $urandom;
        ahb_hwrite <= $urandom;
        ahb_hsize  <= $urandom;
    endtask

    task automatic complete(input request_t request, input bit error, input bit [31:0] rdata);
        bit        expect_error;
        bit [31:0] expect_rdata;
        result_done[request.id]  = 1;
        result_waits[request.id] = waits;
        completions = completions + 1;
        result_error[request.id] = error;
        result_rdata[request.id] = rdata;
        if (!request.select) begin
            return;
        end
        if (request.trans[1] == 1'b0) begin
            if (error) begin
                fail("IDLE or BUSY transfer got ERROR");
            end
            return;
        end
        if (request.check == CHECK_EXACT) begin
            model_access(request.write, request.addr, request.size, request.wdata, expect_error, expect_rdata);
            if (error != expect_error) begin
                fail($sformatf("%s 0x%08x size %0d: response %0d, expected %0d",
                               request.write ? "write" : "read", request.addr, request.size,
                               error, expect_error));
            end else if (!error && !request.write && ((rdata ^ expect_rdata) & request.mask) != 0) begin
                fail($sformatf("read 0x%08x: 0x%08x, expected 0x%08x", request.addr, rdata, expect_rdata));
            end
        end
        if (!error && request.write) begin
            okay_writes = okay_writes + 1;
        end
    endtask

    always @(posedge hclk) begin
        // HREADYOUT high while hresetn is low, from the first edge on
        if (!last_hresetn && !hresetn && !ahb_hreadyout) begin
            fail("HREADYOUT low while hresetn is low");
        end
        last_hresetn = hresetn;

        if (!hresetn) begin
            if (address_active) begin
                result_abort[address_req.id] = 1;
            end
            if (data_active) begin
                result_abort[data_req.id] = 1;
            end
            while (request_queue.size() != 0) begin
                address_req = request_queue.pop_front();
                result_abort[address_req.id] = 1;
            end
            address_active = 0;
            data_active    = 0;
            other_active   = 0;
            other_hreadyout <= 1'b1;
            drive_idle();
            last_ready = 1;
            last_resp  = 0;
        end else begin
            // Bench slave
            if (data_active && !data_req.select && other_waits > 0) begin
                other_waits = other_waits - 1;
                other_hreadyout <= other_waits == 0;
            end

            if (ahb_hready) begin
                if (data_active && data_req.select) begin
                    if (ahb_hresp && !(last_resp && !last_ready)) begin
                        fail("ERROR response without its first cycle");
                    end
                    if (data_req.trans[1] == 1'b0 && waits != 0) begin
                        fail("IDLE or BUSY transfer was waited");
                    end
                    if (data_req.trans[1] && !fabric_reset_n) begin
                        fail("transfer answered during the internal hclk reset");
                    end
                    complete(data_req, ahb_hresp, ahb_hrdata);
                end else if (data_active) begin
                    complete(data_req, 1'b0, 32'd0);
                end
                if (waits > max_waits) begin
                    max_waits = waits;
                end
                waits = 0;

                data_active = address_active;
                data_req    = address_req;
                if (data_active) begin
                    ahb_hwdata <= data_req.write ? data_req.wdata : $urandom;
                    if (!data_req.select && data_req.trans[1]) begin
                        other_waits = $urandom_range(2, 0);
                        other_hreadyout <= other_waits == 0;
                    end else begin
                        other_waits = 0;
                        other_hreadyout <= 1'b1;
                    end
                end

                if (request_queue.size() != 0) begin
                    address_req    = request_queue.pop_front();
                    address_active = 1;
                    ahb_hsel   <= address_req.select;
                    ahb_haddr  <= address_req.addr;
                    ahb_htrans <= address_req.trans;
                    ahb_hwrite <= address_req.write;
                    ahb_hsize  <= address_req.size;
                end else begin
                    address_active = 0;
                    drive_idle();
                end
            end else begin
                waits = waits + 1;
                if (data_active && data_req.select && ahb_hresp && cancel_on_error && address_active) begin
                    result_abort[address_req.id] = 1;
                    address_active = 0;
                    drive_idle();
                end
            end
            last_ready = ahb_hready;
            last_resp  = ahb_hresp;
        end
    end

    function automatic int queue_request(input bit write, input bit [31:0] address, input bit [31:0] wdata,
                                         input bit [2:0] size = 3'd2, input bit [1:0] trans = 2'b10,
                                         input bit select = 1'b1, input int check = CHECK_EXACT,
                                         input bit [31:0] mask = 32'hFFFF_FFFF);
        request_t request;
        request.id     = next_id;
        request.write  = write;
        request.addr   = address;
        request.size   = size;
        request.wdata  = wdata;
        request.trans  = trans;
        request.select = select;
        request.check  = check;
        request.mask   = mask;
        next_id        = next_id + 1;
        request_queue.push_back(request);
        queue_request  = request.id;
    endfunction

    task automatic wait_result(input int id);
        int timeout;
        int seen;
        timeout = 0;
        seen    = completions;
        while (!result_done.exists(id) && !result_abort.exists(id)) begin
            @(posedge hclk);
            timeout = seen == completions ? timeout + 1 : 0;
            seen    = completions;
            if (timeout > 2000) begin
                fail($sformatf("transfer %0d never completed (queue %0d, address %0d/%0d, data %0d/%0d, state %0d, ready %0d)",
                               id, request_queue.size(), address_active, address_req.id, data_active,
                               data_req.id, u_ahb.state, ahb_hready));
                return;
            end
        end
    endtask

    task automatic access(input bit write, input bit [31:0] address, input bit [31:0] wdata,
                          output bit error, output bit [31:0] rdata, input int check = CHECK_EXACT);
        int id;
        id = queue_request(write, address, wdata, 3'd2, 2'b10, 1'b1, check);
        wait_result(id);
        error = result_error.exists(id) ? result_error[id] : 1'b1;
        rdata = result_rdata.exists(id) ? result_rdata[id] : 32'd0;
    endtask

    task automatic write_word(input bit [31:0] address, input bit [31:0] wdata);
        bit        error;
        bit [31:0] rdata;
        access(1'b1, address, wdata, error, rdata);
    endtask

    task automatic read_word(input bit [31:0] address);
        bit        error;
        bit [31:0] rdata;
        access(1'b0, address, 32'd0, error, rdata);
    endtask

    task automatic drain();
        int last;
        last = queue_request(1'b0, 32'h0, 32'd0);
        wait_result(last);
    endtask

    // ------------------------------------------------------------------------
    // Random traffic
    // ------------------------------------------------------------------------
    function automatic bit [31:0] random_address();
        int choice;
        bit [31:0] address;
        choice = $urandom_range(99, 0);
        if (choice < 30) begin
            address = {27'd0, 3'($urandom_range(7, 0)), 2'b00};
        end else if (choice < 60) begin
            address = {13'd0, 3'($urandom_range(4, 1)), 3'($urandom_range(2, 0)), 7'd0, 4'($urandom), 2'b00};
        end else if (choice < 70) begin
            address = {13'd0, 3'd5, 3'($urandom_range(2, 0)), 7'd0, 4'($urandom), 2'b00};
        end else if (choice < 76) begin
            address = {13'd0, 3'($urandom_range(5, 1)), 3'($urandom_range(7, 3)), 13'($urandom)};
            address[1:0] = 2'b00;
        end else if (choice < 82) begin
            address = {27'd0, 3'($urandom_range(7, 0)), 2'($urandom_range(3, 1))};
        end else if (choice < 88) begin
            address = {13'd0, 3'($urandom_range(7, 6)), 16'($urandom)};
            address[1:0] = 2'b00;
        end else if (choice < 94) begin
            address = $urandom;
            address[1:0] = 2'b00;
        end else begin
            address = {16'd0, 16'($urandom_range(16'h1FFF, 16'h0020))};
            address[1:0] = 2'b00;
        end
        random_address = address;
    endfunction

    task automatic random_traffic(input int count, input int gap_percent);
        int        id;
        int        last;
        bit [31:0] address;
        bit        write;
        bit [2:0]  size;
        for (int index = 0; index < count; index++) begin
            address = random_address();
            write   = $urandom_range(1, 0);
            size    = $urandom_range(99, 0) < 90 ? 3'd2 : 3'($urandom_range(3, 0));
            // Keep START out of random traffic, it is run on purpose below
            if (address == 32'h4 && write) begin
                address = 32'h1C;
            end
            last = queue_request(write, address, $urandom, size);
            while ($urandom_range(99, 0) < gap_percent) begin
                case ($urandom_range(2, 0))
                    0: id = queue_request(1'b0, $urandom, 32'd0, 3'd2, 2'b00);
                    1: id = queue_request(1'b0, $urandom, 32'd0, 3'd2, 2'b01);
                    default: id = queue_request(1'b0, $urandom, 32'd0, 3'd2, 2'b10, 1'b0);
                endcase
            end
        end
        wait_result(last);
    endtask

    // ------------------------------------------------------------------------
    // Checks on the counter and scratch register after a reset
    // ------------------------------------------------------------------------
    task automatic check_counter(input string label);
        bit        error;
        bit [31:0] rdata;
        access(1'b0, 32'h18, 32'd0, error, rdata, CHECK_LOOSE);
        if (error) begin
            fail($sformatf("%s: COMMANDS read got ERROR", label));
        end else if (rdata != model_commands) begin
            fail($sformatf("%s: COMMANDS %0d, expected %0d", label, rdata, model_commands));
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset sequences
    // ------------------------------------------------------------------------
    task automatic reset_both(input int length);
        rst_n   = 1'b0;
        hresetn = 1'b0;
        #(length);
        rst_n = 1'b1;
        @(negedge hclk);
        hresetn = 1'b1;
        model_reset_main();
        repeat (8) @(posedge hclk);
    endtask

    // rst_n alone, asserted a given time after a SCRATCH write starts
    task automatic rst_n_during_write(input int delay, input int length);
        int        id;
        bit [31:0] value;
        bit        error;
        bit [31:0] rdata;
        value = $urandom;
        @(posedge hclk);
        id = queue_request(1'b1, 32'h1C, value, 3'd2, 2'b10, 1'b1, CHECK_LOOSE);
        @(posedge hclk);
        #(delay);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
        wait_result(id);
        model_reset_main();
        repeat (6) @(posedge hclk);
        check_counter("rst_n alone");
        access(1'b0, 32'h1C, 32'd0, error, rdata, CHECK_LOOSE);
        if (error || rdata != 32'd0) begin
            fail($sformatf("rst_n alone: SCRATCH 0x%08x after reset", rdata));
        end
    endtask

    // rst_n alone with the bus idle, then a write in the first hclk cycle
    // after release, which still finds the clk side in reset
    task automatic rst_n_then_write(input int length);
        int id;
        @(posedge hclk);
        #($urandom_range(1999, 0));
        rst_n = 1'b0;
        #(length);
        @(negedge hclk);
        rst_n = 1'b1;
        model_reset_main();
        id = queue_request(1'b1, 32'h1C, 32'h1234_5678, 3'd2, 2'b10, 1'b1, CHECK_LOOSE);
        wait_result(id);
        if (!result_done.exists(id) || !result_error[id]) begin
            fail("write in the first cycle after rst_n did not get ERROR");
        end
        repeat (4) @(posedge hclk);
        write_word(32'h1C, 32'h8765_4321);
        read_word(32'h1C);
        check_counter("rst_n then write");
    endtask

    // hresetn alone, asserted a given time after a SCRATCH write starts
    task automatic hresetn_during_write(input int delay, input int length, input bit partition);
        int        id;
        bit [31:0] value;
        bit [31:0] address;
        bit        error;
        bit [31:0] rdata;
        bit [31:0] previous;
        value   = $urandom;
        address = partition ? 32'h0002_0040 : 32'h1C;
        previous = partition ? model_read(1, 14'h10) : model_scratch;
        @(posedge hclk);
        id = queue_request(1'b1, address, value, 3'd2, 2'b10, 1'b1, CHECK_LOOSE);
        @(posedge hclk);
        #(delay);
        hresetn = 1'b0;
        #(length);
        @(negedge hclk);
        hresetn = 1'b1;

        // NONSEQ write in the first cycle after release, served once the
        // internal reset ends
        id = queue_request(1'b1, 32'h0000_0008, 32'h0000_0005, 3'd2, 2'b10, 1'b1, CHECK_LOOSE);
        wait_result(id);
        if (!result_done.exists(id) || result_error[id]) begin
            fail("write in the first cycle after hresetn was not served");
        end else if (result_waits[id] < 2) begin
            fail($sformatf("write after hresetn answered after %0d wait states", result_waits[id]));
        end
        if (first_cycle_waits < 0) begin
            first_cycle_waits = result_waits[id];
        end

        // The interrupted write ran once or not at all
        if (partition) begin
            repeat (80) @(posedge clk);
        end
        access(1'b0, address, 32'd0, error, rdata, CHECK_LOOSE);
        if (error) begin
            fail("hresetn alone: read back got ERROR");
        end else if (rdata == value) begin
            model_commands = model_commands + 1;
            if (partition) begin
                model_mem[1][14'h10] = value;
            end else begin
                model_scratch = value;
            end
        end else if (rdata != previous) begin
            fail($sformatf("hresetn alone: 0x%08x read back, neither old nor new", rdata));
        end
        model_width    = 8'd5;
        model_commands = model_commands + 1;
        check_counter("hresetn alone");
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        bit        error;
        bit [31:0] rdata;
        int        id;
        int        writes_before;

        errors          = 0;
        cross_starts    = 0;
        clk_commands    = 0;
        last_req        = 1'b0;
        monitors_on     = 0;
        start_count     = 0;
        next_id         = 0;
        okay_writes     = 0;
        first_cycle_waits = -1;
        completions     = 0;
        model_starts    = 0;
        max_waits       = 0;
        waits           = 0;
        cancel_on_error = 0;
        ready_delay_min = 1;
        ready_delay_max = 6;
        position_sent   = 1'b0;
        test_mode       = 1'b0;
        last_hresetn    = 1'b1;
        address_active  = 0;
        data_active     = 0;
        other_hreadyout = 1'b1;
        reg_ready       = 4'd0;
        drive_idle();
        ahb_hwdata     <= 32'd0;
        for (int part = 0; part < 4; part++) begin
            part_busy[part] = 0;
        end
        model_reset_main();

        // Power-on reset at the minimum length of both
        rst_n   = 1'b0;
        hresetn = 1'b0;
        #(HRESETN_MIN);
        reset_both(HRESETN_MIN);
        monitors_on = 1;

        // Basic map
        id = queue_request(1'b0, 32'h0, 32'd0);
        wait_result(id);
        $display("ID read: %0d wait states", result_waits[id]);
        id = queue_request(1'b1, 32'h1C, 32'h0BAD_CAFE);
        wait_result(id);
        $display("SCRATCH write: %0d wait states", result_waits[id]);
        id = queue_request(1'b0, 32'h1C, 32'd0);
        wait_result(id);
        $display("SCRATCH read: %0d wait states", result_waits[id]);
        id = queue_request(1'b0, 32'h20, 32'd0);
        wait_result(id);
        $display("unmapped read: %0d wait states", result_waits[id]);
        read_word(32'h10);
        read_word(32'h18);
        write_word(32'h1C, 32'hCAFE_F00D);
        read_word(32'h1C);
        write_word(32'h8, 32'h0000_00FF);
        read_word(32'h8);
        write_word(32'h0001_0000, 32'h1111_1111);
        write_word(32'h0002_5FFC, 32'h2222_2222);
        write_word(32'h0005_4000, 32'h5555_5555);
        read_word(32'h0001_0000);
        read_word(32'h0002_5FFC);
        read_word(32'h0003_4000);
        read_word(32'h0004_4000);
        read_word(32'h0005_4000);
        read_word(32'h0001_6000);
        write_word(32'h0000_0000, 32'd0);
        write_word(32'h0000_0010, 32'd0);
        read_word(32'h0000_0004);
        read_word(32'h0000_0020);
        read_word(32'h0000_001E);
        drain();
        $display("map checks done, %0d errors", errors);

        // Back-to-back random traffic, then with gaps and the other slave
        random_traffic(400, 0);
        random_traffic(400, 40);
        cancel_on_error = 1;
        random_traffic(200, 20);
        cancel_on_error = 0;
        ready_delay_min = 8;
        ready_delay_max = 30;
        random_traffic(100, 10);
        ready_delay_min = 1;
        ready_delay_max = 6;
        $display("random traffic done, %0d transfers, %0d errors, %0d wait states at most",
                 next_id, errors, max_waits);

        // Engine control
        write_word(32'h8, 32'd0);
        write_word(32'h4, 32'd1);
        write_word(32'h8, 32'd129);
        write_word(32'h4, 32'd1);
        write_word(32'h8, 32'd128);
        write_word(32'hC, 32'd0);
        write_word(32'h4, 32'd1);
        write_word(32'hC, 32'd4096);
        write_word(32'h4, 32'd1);
        write_word(32'h8, 32'd3);
        write_word(32'hC, 32'd2);
        write_word(32'h4, 32'd0);
        writes_before = start_count;
        write_word(32'h4, 32'd1);
        drain();
        if (start_count != writes_before + 1) begin
            fail("START did not pulse reg_start once");
        end
        if (reg_width != 8'd3 || reg_height != 12'd2) begin
            fail("reg_width or reg_height wrong after START");
        end
        read_word(32'h10);
        write_word(32'h4, 32'd1);
        write_word(32'h8, 32'd4);
        write_word(32'hC, 32'd4);
        write_word(32'h0001_0000, 32'd7);
        read_word(32'h0002_0000);
        write_word(32'h0005_0000, 32'd7);
        write_word(32'h1C, 32'h600D_600D);
        drain();
        send_positions(5);
        model_positions = 5;
        read_word(32'h10);
        read_word(32'h14);
        send_positions(1);
        model_positions = 6;
        model_busy      = 0;
        model_done      = 1;
        repeat (4) @(posedge clk);
        read_word(32'h10);
        read_word(32'h14);
        write_word(32'h0001_0000, 32'd9);
        read_word(32'h0001_0000);
        write_word(32'h4, 32'd1);
        read_word(32'h10);
        read_word(32'h14);
        send_positions(6);
        model_positions = 6;
        model_busy      = 0;
        model_done      = 1;
        read_word(32'h10);
        drain();
        if (start_count != model_starts) begin
            fail($sformatf("%0d starts, expected %0d", start_count, model_starts));
        end
        check_counter("engine control");
        $display("engine control done, %0d errors", errors);

        // rst_n held low: clk accesses get ERROR, ID is served
        rst_n = 1'b0;
        repeat (6) @(posedge hclk);
        model_reset_main();
        access(1'b0, 32'h0, 32'd0, error, rdata, CHECK_LOOSE);
        if (error || rdata != ID_VALUE) begin
            fail("ID not served while rst_n is low");
        end
        access(1'b1, 32'h1C, 32'd1, error, rdata, CHECK_LOOSE);
        if (!error) begin
            fail("SCRATCH write got OKAY while rst_n is low");
        end
        access(1'b0, 32'h0001_0000, 32'd0, error, rdata, CHECK_LOOSE);
        if (!error) begin
            fail("partition read got OKAY while rst_n is low");
        end
        rst_n = 1'b1;
        repeat (8) @(posedge hclk);
        model_resync_memories();
        check_counter("rst_n held");

        // rst_n alone at the minimum length, swept over the crossing
        for (int delay = 0; delay < 14000; delay = delay + 250) begin
            rst_n_during_write(delay, RST_N_MIN);
        end
        for (int round = 0; round < 10; round++) begin
            rst_n_then_write(RST_N_MIN);
        end
        model_resync_memories();
        $display("rst_n sweep done, %0d errors", errors);

        // hresetn alone at the minimum length, swept over the crossing
        for (int delay = 0; delay < 14000; delay = delay + 250) begin
            hresetn_during_write(delay, HRESETN_MIN, 1'b0);
        end
        ready_delay_min = 20;
        ready_delay_max = 40;
        for (int delay = 0; delay < 30000; delay = delay + 700) begin
            hresetn_during_write(delay, HRESETN_MIN, 1'b1);
        end
        ready_delay_min = 1;
        ready_delay_max = 6;
        $display("hresetn sweep done, %0d errors, first write after release waited %0d cycles",
                 errors, first_cycle_waits);

        // Both together at the minimum length, in mid-traffic
        for (int round = 0; round < 20; round++) begin
            id = queue_request(1'b1, 32'h1C, $urandom, 3'd2, 2'b10, 1'b1, CHECK_LOOSE);
            id = queue_request(1'b1, 32'h0003_0010, $urandom, 3'd2, 2'b10, 1'b1, CHECK_LOOSE);
            #($urandom_range(12000, 0));
            reset_both(HRESETN_MIN);
            request_queue.delete();
            model_resync_memories();
            check_counter("both resets");
            random_traffic(20, 20);
        end

        random_traffic(200, 20);
        check_counter("final");
        repeat (20) @(posedge hclk);

        if (errors == 0) begin
            $display("PASS tb_epn_ahb_slave: %0d transfers, %0d OKAY writes, %0d requests crossed, %0d commands",
                     next_id, okay_writes, cross_starts, clk_commands);
        end else begin
            $display("FAIL tb_epn_ahb_slave: %0d errors", errors);
            $error("tb_epn_ahb_slave failed");
        end
        $finish;
    end

    initial begin
        #(400_000_000);
        $display("FAIL tb_epn_ahb_slave: timeout");
        $error("timeout");
        $finish;
    end

endmodule
