// ----------------------------------------------------------------------------
// tb_engine.v  Unit bench of the request engine
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Task arguments carry whole registers of which a check reads a few bits.
// verilator lint_off UNUSEDSIGNAL

module tb_engine;

    // ------------------------------------------------------------------------
    // Clock, configuration enable and reset
    // ------------------------------------------------------------------------

    reg clk;
    reg rst_n;
    reg cfg_en;

    initial begin
        clk    = 1'b0;
        rst_n  = 1'b0;
        cfg_en = 1'b0;
    end

    always #10 clk = ~clk;

    always @(posedge clk) begin
        cfg_en <= rst_n ? ~cfg_en : 1'b0;
    end

    // ------------------------------------------------------------------------
    // Device and memory
    // ------------------------------------------------------------------------

    reg         reg_req   = 1'b0;
    reg         reg_write = 1'b0;
    reg  [7:2]  reg_addr  = 6'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    wire [3:0]  awid;
    wire [47:0] awaddr;
    wire [7:0]  awlen;
    wire [2:0]  awsize;
    wire [1:0]  awburst;
    wire [7:0]  awuser;
    wire        awvalid;
    wire        awready;
    wire [63:0] wdata;
    wire [7:0]  wstrb;
    wire        wlast;
    wire        wvalid;
    wire        wready;
    wire [3:0]  bid;
    wire [1:0]  bresp;
    wire        bvalid;
    wire        bready;
    wire [3:0]  arid;
    wire [47:0] araddr;
    wire [7:0]  arlen;
    wire [2:0]  arsize;
    wire [1:0]  arburst;
    wire [7:0]  aruser;
    wire        arvalid;
    wire        arready;
    wire [3:0]  rid;
    wire [63:0] rdata;
    wire [1:0]  rresp;
    wire        rlast;
    wire        rvalid;
    wire        rready;

    reg  [6:0]  ready_percent  = 7'd70;
    reg  [7:0]  response_delay = 8'd0;
    reg  [47:0] error_lo       = 48'hFFFF_FFFF_FFFF;
    reg  [47:0] error_hi       = 48'd0;
    reg         corrupt_enable = 1'b0;
    reg  [47:0] corrupt_addr   = 48'd0;
    reg  [15:0] expect_seed    = 16'd0;
    reg         short_enable   = 1'b0;
    reg  [47:0] short_addr     = 48'd0;

    shell_request_engine u_engine (
        .clk       (clk),
        .rst_n     (rst_n),
        .cfg_en    (cfg_en),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .m_awid    (awid),
        .m_awaddr  (awaddr),
        .m_awlen   (awlen),
        .m_awsize  (awsize),
        .m_awburst (awburst),
        .m_awuser  (awuser),
        .m_awvalid (awvalid),
        .m_awready (awready),
        .m_wdata   (wdata),
        .m_wstrb   (wstrb),
        .m_wlast   (wlast),
        .m_wvalid  (wvalid),
        .m_wready  (wready),
        .m_bid     (bid),
        .m_bresp   (bresp),
        .m_bvalid  (bvalid),
        .m_bready  (bready),
        .m_arid    (arid),
        .m_araddr  (araddr),
        .m_arlen   (arlen),
        .m_arsize  (arsize),
        .m_arburst (arburst),
        .m_aruser  (aruser),
        .m_arvalid (arvalid),
        .m_arready (arready),
        .m_rid     (rid),
        .m_rdata   (rdata),
        .m_rresp   (rresp),
        .m_rlast   (rlast),
        .m_rvalid  (rvalid),
        .m_rready  (rready)
    );

    tb_axi_memory u_memory (
        .clk            (clk),
        .rst_n          (rst_n),
        .decoupled      (1'b0),
        .drained        (),
        .ready_chance   (ready_percent),
        .response_delay (response_delay),
        .error_lo       (error_lo),
        .error_hi       (error_hi),
        .corrupt_enable (corrupt_enable),
        .corrupt_addr   (corrupt_addr),
        .expect_seed    (expect_seed),
        .short_enable   (short_enable),
        .short_addr     (short_addr),
        .s_awid         (awid),
        .s_awaddr       (awaddr),
        .s_awlen        (awlen),
        .s_awsize       (awsize),
        .s_awburst      (awburst),
        .s_awuser       (awuser),
        .s_awvalid      (awvalid),
        .s_awready      (awready),
        .s_wdata        (wdata),
        .s_wstrb        (wstrb),
        .s_wlast        (wlast),
        .s_wvalid       (wvalid),
        .s_wready       (wready),
        .s_bid          (bid),
        .s_bresp        (bresp),
        .s_bvalid       (bvalid),
        .s_bready       (bready),
        .s_arid         (arid),
        .s_araddr       (araddr),
        .s_arlen        (arlen),
        .s_arsize       (arsize),
        .s_arburst      (arburst),
        .s_aruser       (aruser),
        .s_arvalid      (arvalid),
        .s_arready      (arready),
        .s_rid          (rid),
        .s_rdata        (rdata),
        .s_rresp        (rresp),
        .s_rlast        (rlast),
        .s_rvalid       (rvalid),
        .s_rready       (rready)
    );

    // ------------------------------------------------------------------------
    // Register offsets
    // ------------------------------------------------------------------------

    localparam [7:0] CTRL        = 8'h00;
    localparam [7:0] STATUS      = 8'h04;
    localparam [7:0] BASE_LO     = 8'h08;
    localparam [7:0] BASE_HI     = 8'h0C;
    localparam [7:0] SIZE        = 8'h10;
    localparam [7:0] STRIDE      = 8'h14;
    localparam [7:0] LEN         = 8'h18;
    localparam [7:0] MIX         = 8'h1C;
    localparam [7:0] STREAM      = 8'h20;
    localparam [7:0] IDS         = 8'h24;
    localparam [7:0] OUTSTANDING = 8'h28;
    localparam [7:0] COUNT       = 8'h2C;
    localparam [7:0] SEED        = 8'h30;
    localparam [7:0] RD_BURSTS   = 8'h40;
    localparam [7:0] WR_BURSTS   = 8'h44;
    localparam [7:0] RD_ERRORS   = 8'h48;
    localparam [7:0] WR_ERRORS   = 8'h4C;
    localparam [7:0] MISMATCH    = 8'h50;
    localparam [7:0] RD_BEATS    = 8'h54;
    localparam [7:0] D_ADDR_LO   = 8'h60;
    localparam [7:0] D_ADDR_HI   = 8'h64;
    localparam [7:0] D_CMD       = 8'h68;
    localparam [7:0] D_STATUS    = 8'h6C;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer checks   = 0;
    integer failures = 0;

    task check;
        input        condition;
        input [8*64-1:0] what;
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("tb_engine: FAIL %0s", what);
            end
        end
    endtask

    task check_value;
        input [31:0]     actual;
        input [31:0]     expected;
        input [8*64-1:0] what;
        begin
            checks = checks + 1;
            if (actual !== expected) begin
                failures = failures + 1;
                $display("tb_engine: FAIL %0s: got %0d (0x%h), expected %0d (0x%h)",
                         what, actual, actual, expected, expected);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Register bus master, configuration domain
    // ------------------------------------------------------------------------

    // The bus is driven and sampled 1 ns after an edge that is followed by
    // an enabled edge, so the order of events at the edge does not matter.

    task cfg_window;
        begin
            @(posedge clk);
            #1;
            while (!cfg_en) begin
                @(posedge clk);
                #1;
            end
        end
    endtask

    task reg_access;
        input         write;
        input  [7:0]  offset;
        input  [31:0] data;
        output [31:0] result;
        begin
            cfg_window;
            reg_req   = 1'b1;
            reg_write = write;
            reg_addr  = offset[7:2];
            reg_wdata = data;
            cfg_window;
            while (!reg_ack) cfg_window;
            result    = reg_rdata;
            reg_req   = 1'b0;
            reg_write = 1'b0;
        end
    endtask

    reg [31:0] scratch;
    reg [31:0] value;

    task write_reg;
        input [7:0]  offset;
        input [31:0] data;
        begin
            reg_access(1'b1, offset, data, scratch);
        end
    endtask

    task read_reg;
        input  [7:0]  offset;
        output [31:0] data;
        begin
            reg_access(1'b0, offset, 32'd0, data);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run helpers
    // ------------------------------------------------------------------------

    reg [47:0] cfg_base;
    reg [31:0] cfg_size;
    reg [31:0] cfg_stride;
    reg [7:0]  cfg_len;
    reg [7:0]  cfg_mix;
    reg [7:0]  cfg_stream;
    reg [3:0]  cfg_first_id;
    reg [3:0]  cfg_id_span;
    reg [4:0]  cfg_outstanding;
    reg [31:0] cfg_count;
    reg [15:0] cfg_seed;

    task program_engine;
        begin
            write_reg(BASE_LO,     cfg_base[31:0]);
            write_reg(BASE_HI,     {16'd0, cfg_base[47:32]});
            write_reg(SIZE,        cfg_size);
            write_reg(STRIDE,      cfg_stride);
            write_reg(LEN,         {24'd0, cfg_len});
            write_reg(MIX,         {24'd0, cfg_mix});
            write_reg(STREAM,      {24'd0, cfg_stream});
            write_reg(IDS,         {24'd0, cfg_id_span, cfg_first_id});
            write_reg(OUTSTANDING, {27'd0, cfg_outstanding});
            write_reg(COUNT,       cfg_count);
            write_reg(SEED,        {16'd0, cfg_seed});
            expect_seed = cfg_seed;
        end
    endtask

    task wait_idle;
        input integer limit;
        integer waited;
        reg [31:0] status;
        begin
            waited = 0;
            read_reg(STATUS, status);
            while ((status[0] || (cfg_count != 0 && !status[1])) && waited < limit) begin
                repeat (50) @(posedge clk);
                waited = waited + 50;
                read_reg(STATUS, status);
            end
            check(waited < limit, "engine finished within the time limit");
        end
    endtask

    reg [31:0] ctrl_state = 32'd0;

    task set_ctrl;
        input [31:0] bits;
        begin
            ctrl_state = bits;
            write_reg(CTRL, bits);
        end
    endtask

    task clear_counters;
        begin
            write_reg(CTRL, ctrl_state | 32'h2);
        end
    endtask

    task run_to_done;
        input integer limit;
        begin
            set_ctrl(32'h1);
            wait_idle(limit);
            set_ctrl(32'h0);
        end
    endtask

    // Writes the pattern over every burst of the programmed run, so that a
    // later run with the same window reads only written words.
    task fill_pass;
        reg [7:0] mix_saved;
        begin
            mix_saved = cfg_mix;
            cfg_mix   = 8'hFF;
            program_engine;
            run_to_done(400000);
            cfg_mix   = mix_saved;
            program_engine;
            clear_counters;
        end
    endtask

    // Expected burst sequence of a normal run, computed independently of the
    // engine from the register definitions.
    integer    expected_beats;

    task check_sequence;
        input integer first_log;
        input integer bursts;
        integer    k;
        integer    entry;
        integer    beats;
        integer    room;
        reg [47:0] offset;
        reg [47:0] addr;
        reg [47:0] size_bytes;
        reg [47:0] stride_bytes;
        reg [47:0] window;
        reg [3:0]  id;
        integer    rotation;
        integer    errors;
        begin
            errors         = 0;
            expected_beats = 0;
            offset         = 48'd0;
            size_bytes     = {16'd0, cfg_size[31:3], 3'b000};
            stride_bytes   = {16'd0, cfg_stride[31:3], 3'b000};
            for (k = 0; k < bursts; k = k + 1) begin
                entry = first_log + k;
                addr  = {cfg_base[47:3], 3'b000} + offset;
                beats = {24'd0, cfg_len} + 1;
                room  = (4096 - {20'd0, addr[11:0]}) / 8;
                if (room < beats) beats = room;
                window = (size_bytes - offset) / 8;
                if (size_bytes != 0 && window < {16'd0, beats}) beats = window[31:0];
                rotation = k % ({28'd0, cfg_id_span} + 1);
                id       = cfg_first_id + rotation[3:0];
                expected_beats = expected_beats + (cfg_mix[k % 8] ? 0 : beats);
                if (u_memory.log_addr[entry] !== addr ||
                    {24'd0, u_memory.log_len[entry]} !== beats - 1 ||
                    u_memory.log_write[entry] !== cfg_mix[k % 8] ||
                    u_memory.log_id[entry] !== id ||
                    u_memory.log_user[entry] !== cfg_stream ||
                    u_memory.log_size[entry] !== 3'd3 ||
                    u_memory.log_burst[entry] !== 2'd1) begin
                    if (errors < 5) begin
                        $display("tb_engine: burst %0d is %h len %0d write %0d id %0d, expected %h len %0d write %0d id %0d",
                                 k, u_memory.log_addr[entry], u_memory.log_len[entry],
                                 u_memory.log_write[entry], u_memory.log_id[entry],
                                 addr, beats - 1, cfg_mix[k % 8], id);
                    end
                    errors = errors + 1;
                end
                offset = offset + stride_bytes;
                if (size_bytes != 0 && offset >= size_bytes) offset = offset - size_bytes;
                if (size_bytes != 0 && offset >= size_bytes) offset = 48'd0;
            end
            check_value(errors, 0, "burst sequence matches the register settings");
        end
    endtask

    task directed_burst;
        input  [31:0] command;
        output [31:0] status;
        begin
            write_reg(D_CMD, command);
            read_reg(D_STATUS, status);
            while (status[0]) read_reg(D_STATUS, status);
        end
    endtask

    // Every read-write register is written with a value unique to its
    // offset and read back through its implemented width.
    reg [7:0]  sweep_offsets [0:13];
    reg [31:0] sweep_masks   [0:13];

    initial begin
        sweep_offsets[0]  = BASE_LO;     sweep_masks[0]  = 32'hFFFF_FFFF;
        sweep_offsets[1]  = BASE_HI;     sweep_masks[1]  = 32'h0000_FFFF;
        sweep_offsets[2]  = SIZE;        sweep_masks[2]  = 32'hFFFF_FFFF;
        sweep_offsets[3]  = STRIDE;      sweep_masks[3]  = 32'hFFFF_FFFF;
        sweep_offsets[4]  = LEN;         sweep_masks[4]  = 32'h0000_00FF;
        sweep_offsets[5]  = MIX;         sweep_masks[5]  = 32'h0000_00FF;
        sweep_offsets[6]  = STREAM;      sweep_masks[6]  = 32'h0000_00FF;
        sweep_offsets[7]  = IDS;         sweep_masks[7]  = 32'h0000_00FF;
        sweep_offsets[8]  = OUTSTANDING; sweep_masks[8]  = 32'h0000_001F;
        sweep_offsets[9]  = COUNT;       sweep_masks[9]  = 32'hFFFF_FFFF;
        sweep_offsets[10] = SEED;        sweep_masks[10] = 32'h0000_FFFF;
        sweep_offsets[11] = D_ADDR_LO;   sweep_masks[11] = 32'hFFFF_FFFF;
        sweep_offsets[12] = D_ADDR_HI;   sweep_masks[12] = 32'h0000_FFFF;
        sweep_offsets[13] = D_CMD;       sweep_masks[13] = 32'hFFFF_FFFF;
    end

    function [31:0] sweep_pattern;
        input [7:0] offset;
        begin
            sweep_pattern = {~offset, offset ^ 8'h5A, offset ^ 8'hC3, offset | 8'h80} ^ 32'h0101_0101;
        end
    endfunction

    task check_registers_zero;
        integer n;
        reg [7:0] offset;
        begin
            for (n = 0; n < 32; n = n + 1) begin
                offset = {n[5:0], 2'b00};
                read_reg(offset, value);
                if (value !== 32'd0) begin
                    $display("tb_engine: register 0x%h reads 0x%h after reset", offset, value);
                end
                check_value(value, 32'd0, "every register reads 0 after reset");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    reg [31:0] beats_before;
    integer    log_start;
    integer    crossings_before;
    integer    test_count;

    initial begin
        test_count = 0;
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);

        // ---------------- reset values and read-back
        $display("tb_engine: test %0d, %0s", test_count + 1, "reset values and read-back");
        read_reg(STATUS, value);
        check_value(value, 32'd0, "STATUS after reset");
        read_reg(OUTSTANDING, value);
        check_value(value, 32'd0, "OUTSTANDING after reset");
        write_reg(BASE_HI, 32'hFFFF_ABCD);
        read_reg(BASE_HI, value);
        check_value(value, 32'h0000_ABCD, "BASE_HI keeps 16 bits");
        write_reg(D_CMD, 32'h1234_5678);
        read_reg(D_CMD, value);
        check_value(value, 32'h1234_5678, "D_CMD read-back");
        read_reg(D_STATUS, value);
        check_value(value, 32'd0, "D_CMD outside directed mode issues nothing");
        check_value(u_memory.log_count, 0, "no burst before any run");
        test_count = test_count + 1;

        // ---------------- streaming writes across pages and window wrap
        $display("tb_engine: test %0d, %0s", test_count + 1, "streaming writes across pages and window wrap");
        cfg_base        = 48'h7A5C_0001_3A08;
        cfg_size        = 32'h0000_4000;
        cfg_stride      = 32'd200;
        cfg_len         = 8'd15;
        cfg_mix         = 8'hFF;
        cfg_stream      = 8'h5A;
        cfg_first_id    = 4'd14;
        cfg_id_span     = 4'd3;
        cfg_outstanding = 5'd8;
        cfg_count       = 32'd300;
        cfg_seed        = 16'hBEEF;
        program_engine;
        log_start = u_memory.log_count;
        run_to_done(200000);
        check_sequence(log_start, 300);
        check_value(u_memory.log_count - log_start, 300, "write run issues COUNT bursts");
        read_reg(WR_BURSTS, value);
        check_value(value, 300, "WR_BURSTS after write run");
        read_reg(WR_ERRORS, value);
        check_value(value, 0, "WR_ERRORS after write run");
        check_value(u_memory.write_data_errors, 0, "write data follows the pattern");
        check_value(u_memory.page_crossings, 0, "no normal burst crosses 4 KB");
        check_value(u_memory.protocol_errors, 0, "no AXI protocol error");
        check(u_memory.max_outstanding <= 8, "outstanding bursts within OUTSTANDING");
        read_reg(STATUS, value);
        check_value(value, 32'h2, "STATUS done and idle after write run");
        test_count = test_count + 1;

        // ---------------- read back with reordering across IDs
        $display("tb_engine: test %0d, %0s", test_count + 1, "read back with reordering across IDs");
        clear_counters;
        cfg_mix = 8'h00;
        program_engine;
        log_start = u_memory.log_count;
        run_to_done(200000);
        check_sequence(log_start, 300);
        read_reg(RD_BURSTS, value);
        check_value(value, 300, "RD_BURSTS after read run");
        read_reg(RD_BEATS, value);
        check_value(value, expected_beats, "RD_BEATS after read run");
        read_reg(MISMATCH, value);
        check_value(value, 0, "MISMATCH after read-back of written data");
        read_reg(RD_ERRORS, value);
        check_value(value, 0, "RD_ERRORS after read run");
        check(u_memory.reorders > 0, "memory returned bursts out of issue order");
        test_count = test_count + 1;

        // ---------------- mixed reads and writes, many IDs, slow responses
        $display("tb_engine: test %0d, %0s", test_count + 1, "mixed reads and writes, many IDs, slow responses");
        clear_counters;
        cfg_mix         = 8'b1010_0110;
        cfg_first_id    = 4'd0;
        cfg_id_span     = 4'd15;
        cfg_outstanding = 5'd16;
        cfg_count       = 32'd400;
        cfg_len         = 8'd3;
        cfg_stride      = 32'd96;
        response_delay  = 8'd6;
        fill_pass;
        log_start = u_memory.log_count;
        run_to_done(400000);
        check_sequence(log_start, 400);
        read_reg(RD_BURSTS, value);
        check_value(value, 200, "RD_BURSTS after mixed run");
        read_reg(WR_BURSTS, value);
        check_value(value, 200, "WR_BURSTS after mixed run");
        read_reg(RD_BEATS, value);
        check_value(value, expected_beats, "RD_BEATS after mixed run");
        read_reg(MISMATCH, value);
        check_value(value, 0, "MISMATCH after mixed run");
        check(u_memory.max_outstanding <= 16, "at most 16 bursts outstanding");
        check_value(u_memory.page_crossings, 0, "no normal burst crosses 4 KB");
        check_value(u_memory.write_data_errors, 0, "write data follows the pattern");
        test_count = test_count + 1;

        // ---------------- outstanding limit reached and held
        $display("tb_engine: test %0d, %0s", test_count + 1, "outstanding limit reached and held");
        clear_counters;
        cfg_mix         = 8'h00;
        cfg_outstanding = 5'd3;
        cfg_count       = 32'd60;
        response_delay  = 8'd40;
        program_engine;
        u_memory.max_outstanding = 0;
        run_to_done(200000);
        check_value(u_memory.max_outstanding, 3, "outstanding limit 3 reached and held");
        cfg_outstanding = 5'd0;
        cfg_count       = 32'd20;
        program_engine;
        u_memory.max_outstanding = 0;
        run_to_done(200000);
        check_value(u_memory.max_outstanding, 1, "OUTSTANDING 0 runs one burst at a time");
        response_delay = 8'd0;
        test_count = test_count + 1;

        // ---------------- mismatch detection
        $display("tb_engine: test %0d, %0s", test_count + 1, "mismatch detection");
        clear_counters;
        cfg_seed        = 16'hBEEE;
        cfg_outstanding = 5'd8;
        cfg_count       = 32'd40;
        program_engine;
        run_to_done(200000);
        read_reg(RD_BEATS, beats_before);
        read_reg(MISMATCH, value);
        check_value(value, beats_before, "every beat mismatches under a wrong seed");
        check(beats_before > 0, "mismatch run returned data");
        read_reg(RD_ERRORS, value);
        check_value(value, 0, "mismatches are not response errors");

        clear_counters;
        cfg_seed = 16'hBEEF;
        program_engine;
        corrupt_enable = 1'b1;
        corrupt_addr   = cfg_base + 48'd16;
        set_ctrl(32'h4);
        write_reg(D_ADDR_LO, cfg_base[31:0]);
        write_reg(D_ADDR_HI, {16'd0, cfg_base[47:32]});
        write_reg(D_CMD, {8'h33, 6'd0, 2'd1, 3'd3, 1'b0, 4'd9, 8'd3});
        read_reg(D_STATUS, value);
        while (value[0]) read_reg(D_STATUS, value);
        check_value(value, 32'h8, "directed read with one corrupt beat: OKAY, mismatch seen");
        read_reg(MISMATCH, value);
        check_value(value, 1, "one corrupt beat counts one mismatch");
        corrupt_enable = 1'b0;
        test_count = test_count + 1;

        // ---------------- directed bursts
        $display("tb_engine: test %0d, %0s", test_count + 1, "directed bursts");
        clear_counters;
        log_start = u_memory.log_count;

        // write then read across a 4 KB boundary
        write_reg(D_ADDR_LO, 32'h0000_2FC0);
        write_reg(D_ADDR_HI, 32'h0000_0042);
        write_reg(D_CMD, {8'hA1, 6'd0, 2'd1, 3'd3, 1'b1, 4'd5, 8'd15});
        read_reg(D_STATUS, value);
        while (value[0]) read_reg(D_STATUS, value);
        check_value(value, 32'h0, "directed write across 4 KB: OKAY");
        write_reg(D_CMD, {8'hA1, 6'd0, 2'd1, 3'd3, 1'b0, 4'd5, 8'd15});
        read_reg(D_STATUS, value);
        while (value[0]) read_reg(D_STATUS, value);
        check_value(value, 32'h0, "directed read across 4 KB: OKAY, no mismatch");
        check_value(u_memory.page_crossings, 2, "directed bursts may cross 4 KB");
        check(u_memory.log_addr[log_start] === 48'h0042_0000_2FC0, "directed address, all 48 bits");
        check(u_memory.log_user[log_start] === 8'hA1, "directed AxUSER");
        check(u_memory.log_id[log_start] === 4'd5, "directed AxID");

        // FIXED burst and a narrow size are refused by the memory
        write_reg(D_CMD, {8'h00, 6'd0, 2'd0, 3'd3, 1'b0, 4'd1, 8'd3});
        read_reg(D_STATUS, value);
        while (value[0]) read_reg(D_STATUS, value);
        check_value(value, 32'h4, "directed FIXED read: SLVERR");
        check(u_memory.log_burst[log_start + 2] === 2'd0, "directed AxBURST");
        write_reg(D_CMD, {8'h00, 6'd0, 2'd1, 3'd2, 1'b1, 4'd1, 8'd0});
        read_reg(D_STATUS, value);
        while (value[0]) read_reg(D_STATUS, value);
        check_value(value, 32'h4, "directed 32-bit write: SLVERR");
        check(u_memory.log_size[log_start + 3] === 3'd2, "directed AxSIZE");
        read_reg(RD_ERRORS, value);
        check_value(value, 1, "RD_ERRORS counts the refused read");
        read_reg(WR_ERRORS, value);
        check_value(value, 1, "WR_ERRORS counts the refused write");
        read_reg(RD_BURSTS, value);
        check_value(value, 2, "RD_BURSTS counts directed reads");

        // a second command while one is pending is dropped
        response_delay = 8'd60;
        write_reg(D_CMD, {8'h00, 6'd0, 2'd1, 3'd3, 1'b0, 4'd2, 8'd0});
        write_reg(D_CMD, {8'h00, 6'd0, 2'd1, 3'd3, 1'b0, 4'd3, 8'd0});
        read_reg(D_STATUS, value);
        check(value[0] === 1'b1, "D_STATUS pending while the burst is out");
        while (value[0]) read_reg(D_STATUS, value);
        check_value(u_memory.log_count - log_start, 5, "command written while pending is dropped");
        response_delay = 8'd0;
        set_ctrl(32'h0);
        test_count = test_count + 1;

        // ---------------- error responses in normal mode
        $display("tb_engine: test %0d, %0s", test_count + 1, "error responses in normal mode");
        clear_counters;
        cfg_mix   = 8'b0000_1111;
        cfg_count = 32'd64;
        cfg_len   = 8'd7;
        cfg_stride = 32'd64;
        fill_pass;
        error_lo  = cfg_base + 48'h400;
        error_hi  = cfg_base + 48'h7FF;
        run_to_done(200000);
        read_reg(RD_ERRORS, value);
        check_value(value, 8, "RD_ERRORS counts SLVERR read bursts");
        read_reg(WR_ERRORS, value);
        check_value(value, 8, "WR_ERRORS counts SLVERR write bursts");
        read_reg(MISMATCH, value);
        check_value(value, 0, "SLVERR beats are not compared");
        error_lo = 48'hFFFF_FFFF_FFFF;
        error_hi = 48'd0;
        test_count = test_count + 1;

        // ---------------- run until stopped, then clear counters
        $display("tb_engine: test %0d, %0s", test_count + 1, "run until stopped, then clear counters");
        cfg_count = 32'd0;
        cfg_mix   = 8'h55;
        program_engine;
        set_ctrl(32'h1);
        repeat (3000) @(posedge clk);
        set_ctrl(32'h0);
        wait_idle(100000);
        read_reg(RD_BURSTS, value);
        check(value > 32'd50, "COUNT 0 runs until run is cleared");
        read_reg(STATUS, value);
        check_value(value, 32'h0, "STATUS idle and not done after an open run");
        clear_counters;
        read_reg(RD_BURSTS, value);
        check_value(value, 0, "clear zeroes RD_BURSTS");
        read_reg(RD_BEATS, value);
        check_value(value, 0, "clear zeroes RD_BEATS");
        read_reg(CTRL, value);
        check_value(value, 0, "CTRL clear bit reads 0");
        check_value(u_memory.protocol_errors, 0, "no AXI protocol error");
        test_count = test_count + 1;

        // ---------------- window corner cases
        $display("tb_engine: test %0d, %0s", test_count + 1, "window corner cases");
        clear_counters;
        crossings_before = u_memory.page_crossings;
        cfg_base        = 48'h0000_0002_0100;
        cfg_size        = 32'h0000_1000;
        cfg_stride      = 32'h0000_2440;
        cfg_len         = 8'd31;
        cfg_mix         = 8'hFF;
        cfg_first_id    = 4'd3;
        cfg_id_span     = 4'd2;
        cfg_outstanding = 5'd6;
        cfg_count       = 32'd40;
        cfg_seed        = 16'h1234;
        program_engine;
        log_start = u_memory.log_count;
        run_to_done(200000);
        check_sequence(log_start, 40);
        cfg_stride = 32'h0000_1C48;
        program_engine;
        log_start = u_memory.log_count;
        run_to_done(200000);
        check_sequence(log_start, 40);
        cfg_size   = 32'h0000_0007;
        cfg_stride = 32'h0000_0FF8;
        program_engine;
        log_start = u_memory.log_count;
        run_to_done(200000);
        check_sequence(log_start, 40);
        cfg_size   = 32'h0000_1000;
        cfg_stride = 32'h0000_03F8;
        cfg_len    = 8'd255;
        program_engine;
        log_start = u_memory.log_count;
        run_to_done(200000);
        check_sequence(log_start, 40);
        check_value(u_memory.write_data_errors, 0, "write data follows the pattern");
        check_value(u_memory.page_crossings - crossings_before, 0, "no normal burst crosses 4 KB");
        test_count = test_count + 1;

        // ---------------- single ID, single beats, back to back
        $display("tb_engine: test %0d, %0s", test_count + 1, "single ID, single beats, back to back");
        clear_counters;
        cfg_base        = 48'h0000_0003_0000;
        cfg_size        = 32'h0000_0800;
        cfg_stride      = 32'h0000_0008;
        cfg_len         = 8'd0;
        cfg_mix         = 8'b0110_0101;
        cfg_first_id    = 4'd7;
        cfg_id_span     = 4'd0;
        cfg_outstanding = 5'd16;
        cfg_count       = 32'd512;
        ready_percent   = 7'd100;
        fill_pass;
        log_start = u_memory.log_count;
        run_to_done(400000);
        check_sequence(log_start, 512);
        read_reg(RD_BURSTS, value);
        check_value(value, expected_beats, "RD_BURSTS of single-beat reads");
        read_reg(RD_BEATS, value);
        check_value(value, expected_beats, "RD_BEATS of single-beat reads");
        read_reg(WR_BURSTS, value);
        check_value(value, 512 - expected_beats, "WR_BURSTS of single-beat writes");
        read_reg(MISMATCH, value);
        check_value(value, 0, "MISMATCH on one ID back to back");
        read_reg(RD_ERRORS, value);
        check_value(value, 0, "RD_ERRORS on one ID back to back");
        check_value(u_memory.write_data_errors, 0, "write data follows the pattern");
        ready_percent = 7'd70;
        test_count = test_count + 1;

        // ---------------- responses for no burst, and a short burst
        $display("tb_engine: test %0d, %0s", test_count + 1, "responses for no burst, and a short burst");
        clear_counters;
        cfg_base        = 48'h0000_0004_0000;
        cfg_size        = 32'h0000_2000;
        cfg_stride      = 32'h0000_0040;
        cfg_len         = 8'd7;
        cfg_mix         = 8'b0011_0011;
        cfg_first_id    = 4'd0;
        cfg_id_span     = 4'd3;
        cfg_outstanding = 5'd12;
        cfg_count       = 32'd200;
        response_delay  = 8'd10;
        fill_pass;
        set_ctrl(32'h1);
        repeat (300) @(posedge clk);
        u_memory.stray_id     = 4'd9;
        u_memory.stray_reads  = 2;
        u_memory.stray_writes = 3;
        wait_idle(400000);
        set_ctrl(32'h0);
        read_reg(RD_BURSTS, value);
        check_value(value, 102, "RD_BURSTS counts stray last beats");
        read_reg(RD_ERRORS, value);
        check_value(value, 2, "RD_ERRORS counts stray last beats");
        read_reg(WR_BURSTS, value);
        check_value(value, 103, "WR_BURSTS counts stray responses");
        read_reg(WR_ERRORS, value);
        check_value(value, 3, "WR_ERRORS counts stray responses");
        read_reg(RD_BEATS, value);
        check_value(value, 802, "RD_BEATS counts stray beats");
        read_reg(MISMATCH, value);
        check_value(value, 0, "stray beats are not compared");
        response_delay = 8'd0;

        clear_counters;
        set_ctrl(32'h4);
        short_enable = 1'b1;
        short_addr   = cfg_base + 48'h80;
        write_reg(D_ADDR_LO, short_addr[31:0]);
        write_reg(D_ADDR_HI, {16'd0, short_addr[47:32]});
        directed_burst({8'h00, 6'd0, 2'd1, 3'd3, 1'b0, 4'd6, 8'd3}, value);
        check_value(value, 32'h0, "directed short read: OKAY data, no mismatch");
        short_enable = 1'b0;
        read_reg(RD_ERRORS, value);
        check_value(value, 1, "a burst ended early counts as a read error");
        read_reg(RD_BEATS, value);
        check_value(value, 1, "a burst ended early returns one beat");
        directed_burst({8'h00, 6'd0, 2'd0, 3'd3, 1'b1, 4'd6, 8'd3}, value);
        check_value(value, 32'h4, "directed FIXED write: SLVERR");
        check_value(u_memory.write_data_errors, 0, "FIXED write repeats the pattern of its address");
        set_ctrl(32'h0);
        test_count = test_count + 1;

        // ---------------- directed bursts behind a stopped run
        // Each directed burst ends differently from the normal bursts around
        // it, so D_STATUS shows whether the right response retired it.
        $display("tb_engine: test %0d, %0s", test_count + 1, "directed bursts behind a stopped run");
        clear_counters;
        set_ctrl(32'h4);
        write_reg(D_ADDR_LO, cfg_base[31:0] + 32'h2000);
        write_reg(D_ADDR_HI, {16'd0, cfg_base[47:32]});
        directed_burst({8'h00, 6'd0, 2'd1, 3'd3, 1'b1, 4'd0, 8'd7}, value);
        check_value(value, 32'h0, "directed write outside the window: OKAY");
        error_lo       = cfg_base + 48'h3000;
        error_hi       = cfg_base + 48'h30FF;
        corrupt_enable = 1'b1;
        corrupt_addr   = cfg_base + 48'h2008;
        cfg_count      = 32'd0;
        response_delay = 8'd30;
        program_engine;

        set_ctrl(32'h1);
        repeat (400) @(posedge clk);
        set_ctrl(32'h4);
        directed_burst({8'h00, 6'd0, 2'd1, 3'd3, 1'b0, 4'd0, 8'd7}, value);
        check_value(value, 32'h8, "directed read behind a run: OKAY, mismatch seen");
        check(u_memory.log_busy[u_memory.log_count - 1] > 0, "directed read issued while bursts are in flight");

        set_ctrl(32'h1);
        repeat (200) @(posedge clk);
        set_ctrl(32'h4);
        write_reg(D_ADDR_LO, cfg_base[31:0] + 32'h3000);
        directed_burst({8'h00, 6'd0, 2'd1, 3'd3, 1'b1, 4'd1, 8'd7}, value);
        check_value(value, 32'h4, "directed write behind writes of its ID: SLVERR");
        check(u_memory.log_busy[u_memory.log_count - 1] > 0, "directed write issued while bursts are in flight");

        set_ctrl(32'h1);
        repeat (200) @(posedge clk);
        set_ctrl(32'h4);
        directed_burst({8'h00, 6'd0, 2'd1, 3'd3, 1'b0, 4'd2, 8'd7}, value);
        check_value(value, 32'h4, "directed read behind reads of its ID: SLVERR, no mismatch");
        check(u_memory.log_busy[u_memory.log_count - 1] > 0, "directed read issued while bursts are in flight");

        set_ctrl(32'h0);
        wait_idle(100000);
        corrupt_enable = 1'b0;
        error_lo       = 48'hFFFF_FFFF_FFFF;
        error_hi       = 48'd0;
        read_reg(MISMATCH, value);
        check_value(value, 1, "MISMATCH counts only the corrupt directed beat");
        read_reg(RD_ERRORS, value);
        check_value(value, 1, "RD_ERRORS counts only the refused directed read");
        read_reg(RD_BURSTS, value);
        read_reg(RD_BEATS, beats_before);
        check_value(beats_before, value * 8, "RD_BEATS is eight per read burst");
        read_reg(STATUS, value);
        check_value(value, 32'h0, "STATUS idle after the stopped run");
        response_delay = 8'd0;
        test_count = test_count + 1;

        // ---------------- reset in mid-traffic
        $display("tb_engine: test %0d, %0s", test_count + 1, "reset in mid-traffic");
        clear_counters;
        cfg_mix         = 8'b1001_0110;
        cfg_id_span     = 4'd15;
        cfg_outstanding = 5'd16;
        cfg_count       = 32'd0;
        response_delay  = 8'd20;
        program_engine;
        set_ctrl(32'h1);
        repeat (700) @(posedge clk);
        check(u_memory.outstanding > 0, "bursts in flight when reset is asserted");
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        rst_n      = 1'b1;
        ctrl_state = 32'd0;
        response_delay = 8'd0;
        check_registers_zero;
        cfg_count = 32'd200;
        fill_pass;
        log_start = u_memory.log_count;
        run_to_done(400000);
        check_sequence(log_start, 200);
        read_reg(RD_BEATS, value);
        check_value(value, expected_beats, "RD_BEATS after reset and a new run");
        read_reg(MISMATCH, value);
        check_value(value, 0, "MISMATCH after reset and a new run");
        read_reg(RD_ERRORS, value);
        check_value(value, 0, "RD_ERRORS after reset and a new run");
        read_reg(WR_ERRORS, value);
        check_value(value, 0, "WR_ERRORS after reset and a new run");
        check_value(u_memory.protocol_errors, 0, "no AXI protocol error after reset");
        test_count = test_count + 1;

        // ---------------- an ID that empties beside a deep one
        // ID 1 keeps many reads in flight while ID 0 has one read in every
        // eight bursts, so reads are pushed onto an empty list whose last
        // tag may already sit inside the list of ID 1.
        $display("tb_engine: test %0d, %0s", test_count + 1, "an ID that empties beside a deep one");
        clear_counters;
        cfg_base        = 48'h0000_0005_0000;
        cfg_size        = 32'h0000_4000;
        cfg_stride      = 32'h0000_0040;
        cfg_len         = 8'd7;
        cfg_mix         = 8'b0101_0100;
        cfg_first_id    = 4'd0;
        cfg_id_span     = 4'd1;
        cfg_outstanding = 5'd16;
        cfg_count       = 32'd800;
        response_delay  = 8'd12;
        fill_pass;
        log_start = u_memory.log_count;
        run_to_done(800000);
        check_sequence(log_start, 800);
        read_reg(RD_BEATS, value);
        check_value(value, expected_beats, "RD_BEATS beside a deep ID");
        read_reg(MISMATCH, value);
        check_value(value, 0, "MISMATCH beside a deep ID");
        read_reg(RD_ERRORS, value);
        check_value(value, 0, "RD_ERRORS beside a deep ID");
        response_delay = 8'd0;
        test_count = test_count + 1;

        // ---------------- register read-back
        $display("tb_engine: test %0d, %0s", test_count + 1, "register read-back");
        for (log_start = 0; log_start < 14; log_start = log_start + 1) begin
            write_reg(sweep_offsets[log_start], sweep_pattern(sweep_offsets[log_start]));
        end
        for (log_start = 0; log_start < 14; log_start = log_start + 1) begin
            read_reg(sweep_offsets[log_start], value);
            check_value(value, sweep_pattern(sweep_offsets[log_start]) & sweep_masks[log_start],
                        "register reads back its implemented bits");
        end
        for (log_start = 13; log_start < 64; log_start = log_start + 1) begin
            if (log_start < 16 || log_start == 22 || log_start == 23 || log_start > 27) begin
                read_reg({log_start[5:0], 2'b00}, value);
                check_value(value, 32'd0, "unused offset reads 0");
            end
        end
        read_reg(D_STATUS, value);
        check_value(value, 32'd0, "D_CMD outside directed mode issues nothing");
        test_count = test_count + 1;

        // ---------------- registers kept across an abandon
        $display("tb_engine: test %0d, %0s", test_count + 1, "registers kept across an abandon");
        write_reg(CTRL, 32'h0000_0008);
        repeat (40) @(posedge clk);
        for (log_start = 0; log_start < 14; log_start = log_start + 1) begin
            if (sweep_offsets[log_start] != CTRL) begin
                read_reg(sweep_offsets[log_start], value);
                check_value(value, sweep_pattern(sweep_offsets[log_start]) & sweep_masks[log_start],
                            "register keeps its value across an abandon");
            end
        end
        test_count = test_count + 1;

        if (failures == 0) begin
            $display("tb_engine: PASSED %0d tests, %0d checks", test_count, checks);
        end else begin
            $display("tb_engine: FAILED %0d of %0d checks", failures, checks);
        end
        $finish;
    end

    initial begin
        #50_000_000;
        $display("tb_engine: FAILED time-out");
        $finish;
    end

endmodule
