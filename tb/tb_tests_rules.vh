// ----------------------------------------------------------------------------
// tb_tests_rules.vh  Reset, register map and decouple record tests
// ----------------------------------------------------------------------------

    // ========================================================================
    // host_port_in_reset
    // ========================================================================

    // PLL A drops LOCK for 24 core cycles, which asserts the core reset. The
    // host decoder shares that reset and offers nothing in it, so the bench
    // drives the subsystem's host memory port itself: a write chunk of tag 5
    // offered from the first cycle of the reset and held, as a master that
    // keeps to the handshake does, until the command and eight beats are
    // taken. No ready towards a master of the subsystem, and no response
    // ready of the shell's link executors and request engines, may be high
    // at an edge where rst_n is low, and the chunk must be taken once after
    // the reset, answered for its tag and found in DRAM.
    localparam [20:0] RESET_LINE    = 21'h10000;
    localparam [3:0]  RESET_TAG     = 4'd5;
    localparam        RESET_LOSS_NS = 480;
    localparam        RESET_DONE_NS = 100000;

    wire        reset_rst_n     = `TB_SUBSYSTEM.rst_n;
    wire        reset_hm_ready  = `TB_SUBSYSTEM.hm_ready;
    wire        reset_hm_wready = `TB_SUBSYSTEM.hm_wready;
    wire        reset_hm_dvalid = `TB_SUBSYSTEM.hm_dvalid;
    wire [3:0]  reset_hm_dtag   = `TB_SUBSYSTEM.hm_dtag;
    wire        reset_hm_derror = `TB_SUBSYSTEM.hm_derror;
    wire [7:0]  reset_t_wready  = `TB_SUBSYSTEM.t_wready;
    wire [7:0]  reset_t_rready  = `TB_SUBSYSTEM.t_rready;
    wire [7:0]  reset_t_bready  = `TB_SUBSYSTEM.t_bready;
    wire        reset_rb_ack    = `TB_SUBSYSTEM.rb_ack;

    // host master, driven into the subsystem by force
    reg         master_on;
    reg         master_valid;
    reg         master_wvalid;
    reg  [63:0] master_wdata;
    reg         master_wlast;
    integer     master_beat;
    integer     master_commands_in_reset;
    integer     master_commands_after;
    integer     master_beats_in_reset;
    integer     master_beats_after;

    // what the subsystem showed
    reg         reset_watch;
    integer     reset_cycles;
    integer     reset_hm_ready_high;
    integer     reset_hm_wready_high;
    integer     reset_awready_high [0:7];
    integer     reset_wready_high  [0:7];
    integer     reset_arready_high [0:7];
    integer     reset_rready_high  [0:7];
    integer     reset_bready_high  [0:7];
    integer     reset_ack_high;
    integer     reset_dones;
    reg  [3:0]  reset_done_tag;
    reg         reset_done_error;
    reg  [63:0] reset_release_time;
    reg  [63:0] reset_command_time;
    integer     reset_port;

    initial begin
        master_on     = 1'b0;
        master_valid  = 1'b0;
        master_wvalid = 1'b0;
        master_wdata  = 64'd0;
        master_wlast  = 1'b0;
        reset_watch   = 1'b0;
    end

    // The beat holds its own physical address, so a beat written to the
    // wrong word shows.
    function [63:0] reset_beat_data(input integer beat);
        reset_beat_data = {16'h1234, 21'd0, RESET_LINE, beat[2:0], 3'b000};
    endfunction

    task reset_counts_clear;
        integer p;
        begin
            master_beat              = 0;
            master_commands_in_reset = 0;
            master_commands_after    = 0;
            master_beats_in_reset    = 0;
            master_beats_after       = 0;
            reset_cycles             = 0;
            reset_hm_ready_high      = 0;
            reset_hm_wready_high     = 0;
            reset_ack_high           = 0;
            reset_dones              = 0;
            reset_done_tag           = 4'd0;
            reset_done_error         = 1'b0;
            reset_release_time       = 64'd0;
            reset_command_time       = 64'd0;
            for (p = 0; p < 8; p = p + 1) begin
                reset_awready_high[p] = 0;
                reset_wready_high[p]  = 0;
                reset_arready_high[p] = 0;
                reset_rready_high[p]  = 0;
                reset_bready_high[p]  = 0;
            end
        end
    endtask

    // Handshakes are counted at the edge, and the next offer is set just
    // after it, so the design never sees the offer change at its own edge.
    always @(posedge core_clk)
        if (master_on) begin
            if (master_valid && reset_hm_ready) begin
                if (reset_rst_n) begin
                    master_commands_after = master_commands_after + 1;
                    reset_command_time    = $time;
                end else
                    master_commands_in_reset = master_commands_in_reset + 1;
            end
            if (master_wvalid && reset_hm_wready) begin
                if (reset_rst_n) master_beats_after = master_beats_after + 1;
                else             master_beats_in_reset = master_beats_in_reset + 1;
                master_beat = master_beat + 1;
            end
            #1;
            master_valid  = master_commands_in_reset + master_commands_after == 0;
            master_wvalid = master_beat < 8;
            master_wdata  = reset_beat_data(master_beat);
            master_wlast  = master_beat == 7;
        end

    always @(posedge core_clk)
        if (reset_watch) begin
            if (!reset_rst_n) begin
                reset_cycles = reset_cycles + 1;
                if (reset_hm_ready)  reset_hm_ready_high  = reset_hm_ready_high + 1;
                if (reset_hm_wready) reset_hm_wready_high = reset_hm_wready_high + 1;
                for (reset_port = 0; reset_port < 8; reset_port = reset_port + 1) begin
                    if (probe_awready[reset_port] || planted("reset_port_ready"))
                        reset_awready_high[reset_port] = reset_awready_high[reset_port] + 1;
                    if (reset_t_wready[reset_port] || planted("reset_port_ready"))
                        reset_wready_high[reset_port] = reset_wready_high[reset_port] + 1;
                    if (probe_arready[reset_port] || planted("reset_port_ready"))
                        reset_arready_high[reset_port] = reset_arready_high[reset_port] + 1;
                    if (reset_t_rready[reset_port] || planted("reset_port_ready"))
                        reset_rready_high[reset_port] = reset_rready_high[reset_port] + 1;
                    if (reset_t_bready[reset_port] || planted("reset_port_ready"))
                        reset_bready_high[reset_port] = reset_bready_high[reset_port] + 1;
                end
                if (reset_rb_ack || planted("reset_bus_ack")) reset_ack_high = reset_ack_high + 1;
            end else if (reset_cycles > 0 && reset_release_time == 64'd0)
                reset_release_time = $time;
            if (reset_hm_dvalid) begin
                reset_dones      = reset_dones + 1;
                reset_done_tag   = reset_hm_dtag;
                reset_done_error = reset_done_error || reset_hm_derror;
            end
        end

    task reset_forces_on;
        begin
            force `TB_SUBSYSTEM.hm_valid  = master_valid;
            force `TB_SUBSYSTEM.hm_write  = 1'b1;
            force `TB_SUBSYSTEM.hm_line   = RESET_LINE;
            force `TB_SUBSYSTEM.hm_tag    = RESET_TAG;
            force `TB_SUBSYSTEM.hm_wvalid = master_wvalid;
            force `TB_SUBSYSTEM.hm_wdata  = master_wdata;
            force `TB_SUBSYSTEM.hm_wstrb  = 8'hFF;
            force `TB_SUBSYSTEM.hm_wlast  = master_wlast;
        end
    endtask

    task reset_forces_off;
        begin
            release `TB_SUBSYSTEM.hm_valid;
            release `TB_SUBSYSTEM.hm_write;
            release `TB_SUBSYSTEM.hm_line;
            release `TB_SUBSYSTEM.hm_tag;
            release `TB_SUBSYSTEM.hm_wvalid;
            release `TB_SUBSYSTEM.hm_wdata;
            release `TB_SUBSYSTEM.hm_wstrb;
            release `TB_SUBSYSTEM.hm_wlast;
        end
    endtask

    task reset_ready_report(input [8*24-1:0] name, input integer port, input integer high);
        begin
            if (high != 0) begin
                if (port < 0)
                    $sformat(message, "%0s high in %0d of %0d core cycles of the core reset, so the port can take a transfer in reset",
                             name, high, reset_cycles);
                else
                    $sformat(message, "port %0d %0s high in %0d of %0d core cycles of the core reset, so the port can take a transfer in reset",
                             port, name, high, reset_cycles);
                error(message);
            end
        end
    endtask

    task test_host_port_in_reset;
        integer    k;
        integer    p;
        integer    missing;
        reg [47:0] pa;
        reg [63:0] value;
        reg [63:0] start;
        begin
            pa = {21'd0, RESET_LINE, 6'd0};
            for (k = 0; k < 8; k = k + 1) shadow_register(pa + 8 * k, reset_beat_data(k), 8'hFF);
            reset_counts_clear;
            master_valid  = 1'b0;
            master_wvalid = 1'b0;
            reset_forces_on;

            // the core reset, with the offer from its first cycle
            monitor_enable = 1'b0;
            reset_watch    = 1'b1;
            fork
                dut.u_clocks.u_pll_a.lose_lock(planted("reset_too_short") ? 100 : RESET_LOSS_NS);
                begin
                    wait (!reset_rst_n);
                    master_valid  = 1'b1;
                    master_wvalid = 1'b1;
                    master_wdata  = reset_beat_data(0);
                    master_wlast  = 1'b0;
                    master_on     = 1'b1;
                end
            join

            // the offer taken and the chunk answered
            start = $time;
            while ((master_valid || master_wvalid || reset_dones == 0) && $time - start < RESET_DONE_NS)
                @(posedge core_clk);
            wait_ns(2000);
            master_on   = 1'b0;
            reset_watch = 1'b0;
            reset_forces_off;

            // no ready high in the reset
            if (reset_cycles < 20) begin
                $sformat(message, "the subsystem saw rst_n low in only %0d core cycles", reset_cycles);
                error(message);
            end
            reset_ready_report("hm_ready", -1, reset_hm_ready_high);
            reset_ready_report("hm_wready", -1, reset_hm_wready_high);
            reset_ready_report("rb_ack", -1, reset_ack_high);
            for (p = 0; p < 8; p = p + 1) begin
                reset_ready_report("awready", p, reset_awready_high[p]);
                reset_ready_report("wready", p, reset_wready_high[p]);
                reset_ready_report("arready", p, reset_arready_high[p]);
                reset_ready_report("rready of its master", p, reset_rready_high[p]);
                reset_ready_report("bready of its master", p, reset_bready_high[p]);
            end

            // taken once after the reset, answered and written
            if (master_commands_in_reset != 0 || master_commands_after != 1) begin
                $sformat(message, "the write command offered through the core reset was taken %0d times in it and %0d times after it, not once after it",
                         master_commands_in_reset, master_commands_after);
                error(message);
            end
            if (master_beats_in_reset != 0 || master_beats_after != 8) begin
                $sformat(message, "%0d write beats were taken in the core reset and %0d after it, not 0 and 8",
                         master_beats_in_reset, master_beats_after);
                error(message);
            end
            if (reset_dones != 1 || reset_done_tag != RESET_TAG || reset_done_error) begin
                $sformat(message, "hm_dvalid came %0d times, the last with tag %0d and hm_derror %0d, not once with tag %0d and no error",
                         reset_dones, reset_done_tag, reset_done_error, RESET_TAG);
                error(message);
            end
            missing = 0;
            for (k = 0; k < 8; k = k + 1) begin
                value = dram_read64(pa + 8 * k);
                if (shadow_written(pa + 8 * k, 8'hFF) && value == reset_beat_data(k))
                    shadow_commit(pa + 8 * k, reset_beat_data(k), 8'hFF);
                else begin
                    missing = missing + 1;
                    shadow_release(pa + 8 * k);
                end
            end
            if (missing != 0) begin
                $sformat(message, "%0d of the 8 words of the chunk at PA %h are not in DRAM", missing, pa);
                error(message);
            end
            if (reset_command_time != 64'd0)
                $sformat(message, "rst_n low for %0d core cycles at the subsystem, the command taken %0d ns after it rose",
                         reset_cycles, reset_command_time - reset_release_time);
            else
                $sformat(message, "rst_n low for %0d core cycles at the subsystem, the command not taken after it",
                         reset_cycles);
            note(message);

            // The host decoder counted a done that it never issued, so the
            // board reset clears it before the bench uses the host again.
            u_peer0.peer_reset;
            u_peer1.peer_reset;
            board_reset;
            tables_reset;
            faults_reset;
        end
    endtask

    // ========================================================================
    // trace_unused_write
    // ========================================================================

    // The trace unit is passed 0x1000 to 0x13FF, and only 0x1000 to 0x1024
    // and the counters at 0x1100 to 0x11FF are used. A write to 0x1200 to
    // 0x13FF must change no trace register, and a read there returns 0
    // (Barbet Interface Specification, sections 5.2 and 6.4).
    localparam [19:0] UNUSED_FIRST = 20'h01200;
    localparam [19:0] UNUSED_LAST  = 20'h013FC;

    reg [31:0] trace_before [0:9];

    task trace_register_name(input [19:0] address, output [8*16-1:0] name);
        case (address)
            R_TRACE_CTRL:    name = "TRACE_CTRL";
            R_TRACE_TRIGGER: name = "TRACE_TRIGGER";
            R_TRACE_POST:    name = "TRACE_POST";
            R_TRACE_STATUS:  name = "TRACE_STATUS";
            R_TRACE_RDPTR:   name = "TRACE_RDPTR";
            R_TRACE_DATA0:   name = "TRACE_DATA0";
            R_TRACE_DATA1:   name = "TRACE_DATA1";
            R_TRACE_DATA2:   name = "TRACE_DATA2";
            R_TRACE_DROPPED: name = "TRACE_DROPPED";
            default:         name = "TRACE_TRIGPTR";
        endcase
    endtask

    task trace_register_expect(input [19:0] address, input [31:0] expected, input [8*48-1:0] when);
        reg [31:0]     value;
        reg [8*16-1:0] name;
        begin
            host_reg_read(address, value);
            if (value != expected) begin
                trace_register_name(address, name);
                $sformat(message, "%0s reads %h %0s, expected %h", name, value, when, expected);
                error(message);
            end
        end
    endtask

    task test_trace_unused_write;
        integer    k;
        reg [19:0] address;
        reg [31:0] value;
        reg [31:0] expected;
        integer    nonzero;
        begin
            host_reg_write(R_TRACE_TRIGGER, 32'h50);
            host_reg_write(R_TRACE_POST, 32'h123);
            host_reg_write(20'h01204, 32'hFFFF_FFFF);
            host_reg_write(20'h01208, 32'hFFFF_FFFF);
            host_reg_write(20'h01300, 32'h1);
            trace_register_expect(R_TRACE_TRIGGER, 32'h50, "after writes to 0x1204, 0x1208 and 0x1300");
            trace_register_expect(R_TRACE_POST, 32'h123, "after writes to 0x1204, 0x1208 and 0x1300");
            trace_register_expect(R_TRACE_STATUS, 32'h0, "after writes to 0x1204, 0x1208 and 0x1300");

            // every unused word written with ones
            for (k = 0; k < 10; k = k + 1) host_reg_read(R_TRACE_CTRL + 4 * k, trace_before[k]);
            for (address = UNUSED_FIRST; address <= UNUSED_LAST; address = address + 4)
                host_reg_write(address, 32'hFFFF_FFFF);
            for (k = 0; k < 10; k = k + 1)
                trace_register_expect(R_TRACE_CTRL + 4 * k, trace_before[k], "after ones written to 0x1200 to 0x13FF");

            // and read back as 0
            expected = planted("unused_read_value") ? 32'hFFFF_FFFF : 32'd0;
            nonzero  = 0;
            for (address = UNUSED_FIRST; address <= UNUSED_LAST; address = address + 4) begin
                host_reg_read(address, value);
                if (value != expected) begin
                    nonzero = nonzero + 1;
                    if (nonzero <= 4) begin
                        $sformat(message, "unused address %h reads %h, expected %h", address, value, expected);
                        error(message);
                    end
                end
            end
            if (nonzero > 4) begin
                $sformat(message, "%0d unused addresses in 0x1200 to 0x13FF read other than %h", nonzero, expected);
                error(message);
            end
        end
    endtask

    // ========================================================================
    // trace_data_reset
    // ========================================================================

    // A capture of one invalidation leaves a time mark at entry 0 and the
    // invalidation start record at entry 1, whose upper bits hold its event
    // and timestamp. A read of TRACE_DATA0 at entry 1 fills the copy, then
    // the board reset holds the core reset. TRACE_DATA1 and TRACE_DATA2
    // must then read 0 before any read of TRACE_DATA0, and so must every
    // other trace register (Barbet Interface Specification, section 6).
    task test_trace_data_reset;
        integer    k;
        reg [31:0] value;
        reg [31:0] data1;
        reg [31:0] data2;
        begin
            host_reg_write(R_TRACE_TRIGGER, {24'd0, 1'b1, 3'd0, TE_INV_DONE});
            host_reg_write(R_TRACE_POST, 32'd0);
            trace_ctrl_write(32'h1);
            invalidate(2'd0, 4'd0, 48'd0);
            trace_wait_stopped(20000);
            host_reg_write(R_TRACE_RDPTR, planted("trace_copy_empty") ? 32'd0 : 32'd1);
            host_reg_read(R_TRACE_DATA0, value);
            host_reg_read(R_TRACE_DATA1, data1);
            host_reg_read(R_TRACE_DATA2, data2);
            if (data1 == 32'd0 && data2 == 32'd0) begin
                $sformat(message, "the copy of entry 1 holds %h_%h_%h, so a copy kept through the reset would not show",
                         data2[7:0], data1, value);
                error(message);
            end
            for (k = 0; k < 10; k = k + 1) host_reg_read(R_TRACE_CTRL + 4 * k, trace_before[k]);

            board_reset;
            trace_register_expect(R_TRACE_DATA1, 32'd0, "after the core reset");
            trace_register_expect(R_TRACE_DATA2, 32'd0, "after the core reset");
            for (k = 0; k < 10; k = k + 1)
                if (R_TRACE_CTRL + 4 * k != R_TRACE_DATA0 && R_TRACE_CTRL + 4 * k != R_TRACE_DATA1 &&
                    R_TRACE_CTRL + 4 * k != R_TRACE_DATA2)
                    trace_register_expect(R_TRACE_CTRL + 4 * k, planted("trace_reset_kept") ? trace_before[k] : 32'd0,
                                          "after the core reset");
            $sformat(message, "the copy held %h_%h before the core reset", data2[7:0], data1);
            note(message);
        end
    endtask

    // ========================================================================
    // decerr_decouple_record and decerr_link_record
    // ========================================================================

    // A bypass read whose last byte is past the 128 MB of DRAM and a bypass
    // write that starts past it both get DECERR, which leaves no record.
    // The tenant holds RREADY and BREADY low, so both requests are still
    // open when the port is decoupled or its link drops, and each must then
    // leave one DECOUPLE or LINK record (Barbet Subsystem Specification,
    // sections 4.2 and 11). The bench drives the port unit's inputs by force,
    // which the tenant monitor at the subsystem boundary cannot follow, so
    // the monitor is off while the forces hold.
    localparam [47:0] DECERR_READ_VA  = DRAM_BYTES - 48'h8;
    localparam [7:0]  DECERR_READ_LEN = 8'd3;
    localparam [3:0]  DECERR_READ_ID  = 4'd1;
    localparam [47:0] DECERR_WRITE_VA = DRAM_BYTES + 48'h100;
    localparam [3:0]  DECERR_WRITE_ID = 4'd2;
    localparam [7:0]  DECERR_USER     = 8'h41;
    localparam [3:0]  DECERR_CONTEXT  = 4'd12;
    localparam        DECERR_ACCEPT_NS = 10000;

    reg         tenant_on;
    integer     tenant_port;
    reg         tenant_arvalid;
    reg         tenant_awvalid;
    reg         tenant_wvalid;

    always @(tenant_wvalid) port0_wvalid_value = tenant_wvalid;
    reg         tenant_read_taken;
    reg         tenant_write_taken;
    reg         tenant_beat_taken;
    reg  [47:0] tenant_read_va;
    reg  [47:0] tenant_write_va;
    reg  [7:0]  tenant_read_len;
    reg  [3:0]  tenant_read_id;
    reg  [3:0]  tenant_write_id;
    reg  [7:0]  tenant_user;
    reg  [7:0]  tenant_awuser;
    reg  [2:0]  tenant_arsize;
    reg  [1:0]  tenant_arburst;
    reg  [7:0]  tenant_awlen;
    reg  [2:0]  tenant_awsize;
    reg  [1:0]  tenant_awburst;
    reg  [63:0] tenant_wdata;
    reg  [7:0]  tenant_wstrb;
    reg         tenant_wlast;
    reg         tenant_rready;
    reg         tenant_bready;

    initial begin
        tenant_on       = 1'b0;
        tenant_port     = 0;
        tenant_arvalid  = 1'b0;
        tenant_awvalid  = 1'b0;
        tenant_wvalid   = 1'b0;
        tenant_read_va  = DECERR_READ_VA;
        tenant_write_va = DECERR_WRITE_VA;
        tenant_read_len = DECERR_READ_LEN;
        tenant_read_id  = DECERR_READ_ID;
        tenant_write_id = DECERR_WRITE_ID;
        tenant_user     = DECERR_USER;
    end

    // The read is offered first, then the write with its one beat.
    always @(posedge core_clk)
        if (tenant_on) begin
            if (tenant_arvalid && probe_arready[tenant_port]) tenant_read_taken  = 1'b1;
            if (tenant_awvalid && probe_awready[tenant_port]) tenant_write_taken = 1'b1;
            if (tenant_wvalid && reset_t_wready[tenant_port]) tenant_beat_taken  = 1'b1;
            #1;
            tenant_arvalid = !tenant_read_taken && !planted("decerr_port_idle");
            tenant_awvalid = tenant_read_taken && !tenant_write_taken;
            tenant_wvalid  = tenant_read_taken && !tenant_beat_taken;
        end

    // The port index of a generate block must be a constant, so each port
    // that these tests use has its own forces. A released input keeps its
    // forced value in Verilator until its driver changes, and the link
    // executor drives constant IDs and user bits, so the forces are given
    // the drivers' values before they are released. A second force statement
    // on any of these nets would break the first, so the same statements do
    // both.
    task tenant_forces(input integer port, input on);
        begin
            if (!on) tenant_driver_values(port);
            if (port == 3) begin
                force `TB_SUBSYSTEM.g_port[3].u_port.s_arid    = tenant_read_id;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_araddr  = tenant_read_va;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_arlen   = tenant_read_len;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_arsize  = tenant_arsize;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_arburst = tenant_arburst;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_aruser  = tenant_user;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_arvalid = tenant_arvalid;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_awid    = tenant_write_id;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_awaddr  = tenant_write_va;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_awlen   = tenant_awlen;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_awsize  = tenant_awsize;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_awburst = tenant_awburst;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_awuser  = tenant_awuser;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_awvalid = tenant_awvalid;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_wdata   = tenant_wdata;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_wstrb   = tenant_wstrb;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_wlast   = tenant_wlast;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_wvalid  = tenant_wvalid;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_rready  = tenant_rready;
                force `TB_SUBSYSTEM.g_port[3].u_port.s_bready  = tenant_bready;
            end
            if (port == 0) begin
                force `TB_SUBSYSTEM.g_port[0].u_port.s_arid    = tenant_read_id;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_araddr  = tenant_read_va;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_arlen   = tenant_read_len;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_arsize  = tenant_arsize;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_arburst = tenant_arburst;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_aruser  = tenant_user;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_arvalid = tenant_arvalid;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_awid    = tenant_write_id;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_awaddr  = tenant_write_va;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_awlen   = tenant_awlen;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_awsize  = tenant_awsize;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_awburst = tenant_awburst;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_awuser  = tenant_awuser;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_awvalid = tenant_awvalid;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_wdata   = tenant_wdata;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_wstrb   = tenant_wstrb;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_wlast   = tenant_wlast;
                port0_wvalid_tenant = 1'b1;
                port0_wvalid_value  = tenant_wvalid;
                port0_wvalid_force(1'b1);
                force `TB_SUBSYSTEM.g_port[0].u_port.s_rready  = tenant_rready;
                force `TB_SUBSYSTEM.g_port[0].u_port.s_bready  = tenant_bready;
            end
            if (port == 3 && !on) begin
                release `TB_SUBSYSTEM.g_port[3].u_port.s_arid;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_araddr;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_arlen;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_arsize;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_arburst;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_aruser;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_arvalid;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_awid;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_awaddr;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_awlen;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_awsize;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_awburst;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_awuser;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_awvalid;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_wdata;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_wstrb;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_wlast;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_wvalid;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_rready;
                release `TB_SUBSYSTEM.g_port[3].u_port.s_bready;
            end
            if (port == 0 && !on) begin
                release `TB_SUBSYSTEM.g_port[0].u_port.s_arid;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_araddr;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_arlen;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_arsize;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_arburst;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_aruser;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_arvalid;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_awid;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_awaddr;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_awlen;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_awsize;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_awburst;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_awuser;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_awvalid;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_wdata;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_wstrb;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_wlast;
                port0_wvalid_force(1'b0);
                port0_wvalid_tenant = 1'b0;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_rready;
                release `TB_SUBSYSTEM.g_port[0].u_port.s_bready;
            end
        end
    endtask

    // the values of the tenant's own outputs at the subsystem
    task tenant_driver_values(input integer port);
        begin
            tenant_read_id  = `TB_SUBSYSTEM.t_arid[port*4 +: 4];
            tenant_read_va  = `TB_SUBSYSTEM.t_araddr[port*48 +: 48];
            tenant_read_len = `TB_SUBSYSTEM.t_arlen[port*8 +: 8];
            tenant_arsize   = `TB_SUBSYSTEM.t_arsize[port*3 +: 3];
            tenant_arburst  = `TB_SUBSYSTEM.t_arburst[port*2 +: 2];
            tenant_user     = `TB_SUBSYSTEM.t_aruser[port*8 +: 8];
            tenant_arvalid  = `TB_SUBSYSTEM.t_arvalid[port];
            tenant_write_id = `TB_SUBSYSTEM.t_awid[port*4 +: 4];
            tenant_write_va = `TB_SUBSYSTEM.t_awaddr[port*48 +: 48];
            tenant_awlen    = `TB_SUBSYSTEM.t_awlen[port*8 +: 8];
            tenant_awsize   = `TB_SUBSYSTEM.t_awsize[port*3 +: 3];
            tenant_awburst  = `TB_SUBSYSTEM.t_awburst[port*2 +: 2];
            tenant_awuser   = `TB_SUBSYSTEM.t_awuser[port*8 +: 8];
            tenant_awvalid  = `TB_SUBSYSTEM.t_awvalid[port];
            tenant_wdata    = `TB_SUBSYSTEM.t_wdata[port*64 +: 64];
            tenant_wstrb    = `TB_SUBSYSTEM.t_wstrb[port*8 +: 8];
            tenant_wlast    = `TB_SUBSYSTEM.t_wlast[port];
            tenant_wvalid   = `TB_SUBSYSTEM.t_wvalid[port];
            tenant_rready   = `TB_SUBSYSTEM.t_rready[port];
            tenant_bready   = `TB_SUBSYSTEM.t_bready[port];
        end
    endtask

    // the offer of the two requests
    task tenant_offer_values;
        begin
            tenant_read_va  = DECERR_READ_VA;
            tenant_read_len = DECERR_READ_LEN;
            tenant_read_id  = DECERR_READ_ID;
            tenant_arsize   = 3'd3;
            tenant_arburst  = 2'd1;
            tenant_user     = DECERR_USER;
            tenant_write_va = DECERR_WRITE_VA;
            tenant_write_id = DECERR_WRITE_ID;
            tenant_awlen    = 8'd0;
            tenant_awsize   = 3'd3;
            tenant_awburst  = 2'd1;
            tenant_awuser   = DECERR_USER;
            tenant_wdata    = {16'd0, DECERR_WRITE_VA};
            tenant_wstrb    = 8'hFF;
            tenant_wlast    = 1'b1;
            tenant_rready   = 1'b0;
            tenant_bready   = 1'b0;
        end
    endtask

    // stream, bypass context and both requests accepted
    task decerr_offer(input integer port, output accepted);
        reg [63:0] start;
        begin
            stream_map(0, port, DECERR_USER, 11'h7FF, DECERR_CONTEXT);
            context_bypass(DECERR_CONTEXT);
            ref_sync;

            tenant_offer_values;
            tenant_port        = port;
            tenant_read_taken  = 1'b0;
            tenant_write_taken = 1'b0;
            tenant_beat_taken  = 1'b0;
            tenant_arvalid     = 1'b0;
            tenant_awvalid     = 1'b0;
            tenant_wvalid      = 1'b0;
            @(posedge core_clk);
            #2;
            monitor_enable = 1'b0;
            tenant_forces(port, 1'b1);
            tenant_on = 1'b1;
            start = $time;
            while (!(tenant_read_taken && tenant_write_taken && tenant_beat_taken) &&
                   $time - start < DECERR_ACCEPT_NS)
                @(posedge core_clk);
            accepted = tenant_read_taken && tenant_write_taken && tenant_beat_taken;
            if (!accepted) begin
                $sformat(message, "in %0d ns port %0d took %0d of 1 reads, %0d of 1 writes and %0d of 1 write beats, so the case is not reached",
                         DECERR_ACCEPT_NS, port, tenant_read_taken, tenant_write_taken, tenant_beat_taken);
                error(message);
            end
        end
    endtask

    task decerr_forces_off(input integer port);
        begin
            @(posedge core_clk);
            #2;
            tenant_on = 1'b0;
            tenant_forces(port, 1'b0);
            monitor_enable = 1'b1;
        end
    endtask

    task decerr_wait_drained(input integer port, input integer timeout_ns);
        reg [31:0] status;
        reg [63:0] start;
        begin
            start  = $time;
            status = 32'd0;
            while (!(status[0] && status[2]) && $time - start < timeout_ns) port_read(port, 8'h04, status);
            if (!(status[0] && status[2])) begin
                $sformat(message, "port %0d not decoupled and drained %0d us after the request (PORT_STATUS %h)",
                         port, timeout_ns / 1000, status);
                error(message);
            end
        end
    endtask

    // Every record in the queue is read and popped here, so the bench's own
    // fault check at the end of the test does not see them.
    task decerr_records_check(input integer port, input [3:0] fault);
        integer    k;
        integer    count;
        integer    read_found;
        integer    write_found;
        reg [3:0]  expected;
        reg [31:0] status;
        reg [31:0] word0;
        reg [31:0] word1;
        reg [31:0] word2;
        reg [47:0] va;
        reg        write;
        reg [3:0]  id;
        begin
            expected = planted("record_type_swapped") ? (fault == F_LINK ? F_DECOUPLE : F_LINK) : fault;
            host_reg_read(R_FQ_STATUS, status);
            if (status[5:0] != 6'd2) begin
                $sformat(message, "FQ_STATUS holds %0d records after port %0d ended its open DECERR read and write, expected 2 of type %0d",
                         status[5:0], port, expected);
                error(message);
            end

            count       = 0;
            read_found  = 0;
            write_found = 0;
            word0       = 32'h8000_0000;
            while (word0[31] && count < 8) begin
                host_reg_read(R_FQ_WORD0, word0);
                if (word0[31]) begin
                    host_reg_read(R_FQ_WORD1, word1);
                    host_reg_read(R_FQ_WORD2, word2);
                    host_reg_write(R_FQ_POP, 32'd0);
                    count = count + 1;
                    va    = {word2[15:0], word1};
                    write = word0[7];
                    id    = write ? DECERR_WRITE_ID : DECERR_READ_ID;
                    if (word0[3:0] != expected || word0[6:4] != port || word0[15:8] != DECERR_USER ||
                        word0[19:16] != DECERR_CONTEXT || !word0[20] || word0[24:21] != id ||
                        word0[26:25] != 2'd0 || va != (write ? DECERR_WRITE_VA : DECERR_READ_VA)) begin
                        $sformat(message, "record type %0d port %0d %0s stream %h ctx %0d valid %0d id %0d level %0d va %h, expected type %0d port %0d stream %h ctx %0d valid 1 id %0d level 0 va %h",
                                 word0[3:0], word0[6:4], write ? "write" : "read", word0[15:8], word0[19:16],
                                 word0[20], word0[24:21], word0[26:25], va, expected, port, DECERR_USER,
                                 DECERR_CONTEXT, id, write ? DECERR_WRITE_VA : DECERR_READ_VA);
                        error(message);
                    end else if (write)
                        write_found = write_found + 1;
                    else
                        read_found = read_found + 1;
                end
            end
            if (read_found != 1) begin
                $sformat(message, "%0d records of type %0d for the read at %h that port %0d ended, expected 1",
                         read_found, expected, DECERR_READ_VA, port);
                error(message);
            end
            if (write_found != 1) begin
                $sformat(message, "%0d records of type %0d for the write at %h that port %0d ended, expected 1",
                         write_found, expected, DECERR_WRITE_VA, port);
                error(message);
            end
            $sformat(message, "port %0d left %0d records for its two open DECERR requests", port, count);
            note(message);
        end
    endtask

    task test_decerr_decouple_record;
        reg accepted;
        begin
            decerr_offer(3, accepted);
            if (accepted) begin
                repeat (50) @(posedge core_clk);
                if (!planted("decerr_kept")) port_write(3, 8'h00, 32'h1);
                decerr_wait_drained(3, 20000);
                decerr_records_check(3, F_DECOUPLE);
            end
            decerr_forces_off(3);
            port_write(3, 8'h00, 32'h0);
        end
    endtask

    // The link's return is left to the board reset at the end, as the
    // return itself is covered by the link drop tests.
    task test_decerr_link_record;
        reg ok;
        reg accepted;
        begin
            link_wait_session(0, 400000, ok);
            if (ok) begin
                decerr_offer(0, accepted);
                if (accepted) begin
                    repeat (50) @(posedge core_clk);
                    if (!planted("decerr_kept")) link_clock(0, 1'b0);
                    decerr_wait_drained(0, 100000);
                    decerr_records_check(0, F_LINK);
                end
                decerr_forces_off(0);
            end
            link_clock(0, 1'b1);
            u_peer0.peer_reset;
            u_peer1.peer_reset;
            board_reset;
            tables_reset;
            faults_reset;
        end
    endtask
