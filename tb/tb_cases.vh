// ----------------------------------------------------------------------------
// tb_cases.vh  Replay of protocol model counterexample files
// ----------------------------------------------------------------------------

`include "tb_case_reader.vh"

    // ========================================================================
    // Case state
    // ========================================================================

    // Pages are those of context 4, shared by engines 0 and 1 as the case's
    // port0 and port1. A frame named in the case gets its own 4 KB frame.
    localparam CASE_PAGES  = 8;
    localparam CASE_FRAMES = 8;

    reg  [8*64-1:0] case_frame_name [0:CASE_FRAMES-1];
    reg  [47:0]     case_frame_pa   [0:CASE_FRAMES-1];
    integer         case_frames;
    reg  [47:0]     case_page_frame [0:CASE_PAGES-1];
    reg  [47:0]     case_slot       [0:CASE_PAGES-1];
    integer         case_unsupported;
    reg             case_abandoned;
    reg             case_tables_open;

    function [47:0] case_va(input integer page);
        case_va = engine_va(0) + 48'h1000 * page;
    endfunction

    task case_frame(input [8*64-1:0] name, input integer page, output [47:0] pa);
        integer i;
        begin
            pa = 48'd0;
            if (name[7:0] == ")") begin
                i = case_number(name);
                pa = case_page_frame[i % CASE_PAGES];
            end else begin
                for (i = 0; i < case_frames; i = i + 1)
                    if (case_frame_name[i] == name) pa = case_frame_pa[i];
                if (pa == 48'd0 && case_frames < CASE_FRAMES) begin
                    frame_alloc(1, pa);
                    case_frame_name[case_frames] = name;
                    case_frame_pa[case_frames]   = pa;
                    case_frames = case_frames + 1;
                end
            end
        end
    endtask

    // A skipped step changes the scenario, so every line after it is skipped
    // too. A skipped expect line leaves the scenario as it is.
    task case_skip(input [8*256-1:0] line, input is_step, input [8*40-1:0] reason);
        begin
            case_unsupported = case_unsupported + 1;
            if (is_step) case_abandoned = 1'b1;
            $display("%0.1f ns  %0s: not run at the top level (%0s): %0s", $realtime, current_test,
                     reason, line);
        end
    endtask

    task case_close_tables;
        begin
            if (case_tables_open) begin
                tables_flush;
                ref_sync;
                case_tables_open = 1'b0;
            end
        end
    endtask

    // ========================================================================
    // Holds inside the subsystem
    // ========================================================================

    // A hold forces the ready seen by the sender and the valid seen by the
    // receiver low together, on the input ports of the two units, so neither
    // side takes a transfer the other has not. A held descriptor return has no
    // ready, so it is kept by the bench and shown to the walker on release.
    reg        case_hold_dm;
    reg  [7:0] case_hold_ck;
    reg        case_hold_wr;
    reg        case_hold_wk;
    reg  [3:0] case_hold_tag;
    reg        case_replay_valid;
    reg [63:0] case_replay_data;
    reg        case_replay_error;
    reg        case_captured;

    // Arms set at the access before a hold line, fired by the monitor below
    integer    arm_chunk_port;
    reg        arm_chunk_dram;
    reg        arm_chunk_pending;
    integer    arm_walk_page;
    reg        arm_walk_return;
    reg        arm_host_write;
    reg        check_inv_after_write;

    initial begin
        case_hold_dm      = 1'b0;
        case_hold_ck      = 8'd0;
        case_hold_wr      = 1'b0;
        case_hold_wk      = 1'b0;
        case_hold_tag     = 4'd0;
        case_replay_valid = 1'b0;
        case_replay_data  = 64'd0;
        case_replay_error = 1'b0;
        case_captured     = 1'b0;
        arm_chunk_port    = -1;
        arm_chunk_dram    = 1'b0;
        arm_chunk_pending = 1'b0;
        arm_walk_page     = -1;
        arm_walk_return   = 1'b0;
        arm_host_write    = 1'b0;
        check_inv_after_write = 1'b0;
    end

    // Each force reads the sending unit's own output. Verilator updates a
    // forced value only when a bench operand of its expression changes, not
    // when a signal in another unit does, so every expression also holds
    // case_tick, which changes just after each rising edge.
    reg  [1:0] case_tick;

    initial case_tick = 2'd0;

    always @(posedge core_clk) #1 case_tick = case_tick ^ 2'd1;

    // The channel command handshakes, held on both sides by a case or by a
    // test through bench_dm_hold. Verilator takes one force statement per
    // net, so every hold of these nets goes through these two tasks.
    reg  [1:0] bench_dm_hold;

    initial bench_dm_hold = 2'b00;

    task dm_forces_on;
        begin
            force `TB_SUBSYSTEM.u_xbar.dm_ready =
                {dut.u_sdram1.cmd_ready, dut.u_sdram0.cmd_ready} & ~{2{case_hold_dm}} & ~bench_dm_hold &
                {2{case_tick != 2'd3}};
            force dut.u_sdram0.cmd_valid =
                `TB_SUBSYSTEM.u_xbar.dm_valid[0] & ~case_hold_dm & ~bench_dm_hold[0] & (case_tick != 2'd3);
            force dut.u_sdram1.cmd_valid =
                `TB_SUBSYSTEM.u_xbar.dm_valid[1] & ~case_hold_dm & ~bench_dm_hold[1] & (case_tick != 2'd3);
        end
    endtask

    task dm_forces_off;
        begin
            release `TB_SUBSYSTEM.u_xbar.dm_ready;
            release dut.u_sdram0.cmd_valid;
            release dut.u_sdram1.cmd_valid;
        end
    endtask

    task case_forces_on;
        begin
            @(posedge core_clk);
            #2;
            dm_forces_on;
            force `TB_SUBSYSTEM.u_xbar.ck_valid =
                {`TB_SUBSYSTEM.g_port[7].u_port.ck_valid, `TB_SUBSYSTEM.g_port[6].u_port.ck_valid,
                 `TB_SUBSYSTEM.g_port[5].u_port.ck_valid, `TB_SUBSYSTEM.g_port[4].u_port.ck_valid,
                 `TB_SUBSYSTEM.g_port[3].u_port.ck_valid, `TB_SUBSYSTEM.g_port[2].u_port.ck_valid,
                 `TB_SUBSYSTEM.g_port[1].u_port.ck_valid, `TB_SUBSYSTEM.g_port[0].u_port.ck_valid} &
                ~case_hold_ck & {8{case_tick != 2'd3}};
            force `TB_SUBSYSTEM.g_port[2].u_port.ck_ready =
                `TB_SUBSYSTEM.u_xbar.ck_ready[2] & ~case_hold_ck[2] & (case_tick != 2'd3);
            force `TB_SUBSYSTEM.g_port[3].u_port.ck_ready =
                `TB_SUBSYSTEM.u_xbar.ck_ready[3] & ~case_hold_ck[3] & (case_tick != 2'd3);
            force `TB_SUBSYSTEM.u_walker.wr_ready =
                `TB_SUBSYSTEM.u_l2tlb.wr_ready & ~case_hold_wr & (case_tick != 2'd3);
            force `TB_SUBSYSTEM.u_l2tlb.wr_valid =
                `TB_SUBSYSTEM.u_walker.wr_valid & ~case_hold_wr & (case_tick != 2'd3);
            force `TB_SUBSYSTEM.u_walker.wk_rvalid =
                (`TB_SUBSYSTEM.u_xbar.wk_rvalid & (case_tick != 2'd3) &
                 ~(case_hold_wk & (`TB_SUBSYSTEM.u_xbar.wk_rtag == case_hold_tag))) | case_replay_valid;
            force `TB_SUBSYSTEM.u_walker.wk_rdata =
                (case_replay_valid || case_tick == 2'd3) ? case_replay_data : `TB_SUBSYSTEM.u_xbar.wk_rdata;
            force `TB_SUBSYSTEM.u_walker.wk_rtag =
                (case_replay_valid || case_tick == 2'd3) ? case_hold_tag : `TB_SUBSYSTEM.u_xbar.wk_rtag;
            force `TB_SUBSYSTEM.u_walker.wk_rerror =
                (case_replay_valid || case_tick == 2'd3) ? case_replay_error : `TB_SUBSYSTEM.u_xbar.wk_rerror;
        end
    endtask

    // ========================================================================
    // Internal events, observed only
    // ========================================================================

    wire        probe_mr_valid    = `TB_SUBSYSTEM.mr_valid;
    wire [35:0] probe_mr_vpn      = `TB_SUBSYSTEM.mr_vpn;
    wire        probe_wr_valid    = `TB_SUBSYSTEM.wr_valid;
    wire        probe_wr_ready    = `TB_SUBSYSTEM.wr_ready;
    wire [1:0]  probe_wr_status   = `TB_SUBSYSTEM.wr_status;
    wire [35:0] probe_wr_vpn      = `TB_SUBSYSTEM.wr_vpn;
    wire        probe_wk_valid    = `TB_SUBSYSTEM.wk_valid;
    wire        probe_wk_ready    = `TB_SUBSYSTEM.wk_ready;
    wire [26:3] probe_wk_addr     = `TB_SUBSYSTEM.wk_addr;
    wire [3:0]  probe_wk_tag      = `TB_SUBSYSTEM.wk_tag;
    wire        probe_wk_rvalid   = `TB_SUBSYSTEM.wk_rvalid;
    wire [63:0] probe_wk_rdata    = `TB_SUBSYSTEM.wk_rdata;
    wire [3:0]  probe_wk_rtag     = `TB_SUBSYSTEM.wk_rtag;
    wire        probe_wk_rerror   = `TB_SUBSYSTEM.wk_rerror;
    wire        probe_l2_inv_done = `TB_SUBSYSTEM.l2_inv_done;
    wire        probe_inv_pulse   = `TB_SUBSYSTEM.inv_start;
    wire [7:0]  probe_port_ck_valid = `TB_SUBSYSTEM.ck_valid;
    wire [7:0]  probe_ck_ready    = `TB_SUBSYSTEM.ck_ready;
    wire [8*21-1:0] probe_ck_line = `TB_SUBSYSTEM.ck_line;
    wire [7:0]  probe_ck_write    = `TB_SUBSYSTEM.ck_write;
    wire [8*36-1:0] probe_lk_vpn  = `TB_SUBSYSTEM.lk_vpn;
    wire        probe_hm_accept   = `TB_SUBSYSTEM.hm_valid && `TB_SUBSYSTEM.hm_ready &&
                                    `TB_SUBSYSTEM.hm_write;
    wire        probe_host_dvalid = `TB_SUBSYSTEM.hm_dvalid;
    wire [1:0]  probe_dm_done     = `TB_SUBSYSTEM.dm_done;

    // The events are logged as they happen, so a step can wait for one that
    // came before the step itself was reached.
    localparam EVENT_LOG = 64;
    integer     event_count;
    integer     event_kind   [0:EVENT_LOG-1];
    reg  [35:0] event_vpn    [0:EVENT_LOG-1];
    reg  [1:0]  event_status [0:EVENT_LOG-1];
    reg  [63:0] event_time   [0:EVENT_LOG-1];
    reg         scan_done_last;
    reg  [63:0] case_step_time;

    initial begin
        event_count    = 0;
        scan_done_last = 1'b1;
        case_step_time = 64'd0;
    end

    task event_add(input integer kind, input [35:0] vpn, input [1:0] status);
        begin
            event_kind[event_count % EVENT_LOG]   = kind;
            event_vpn[event_count % EVENT_LOG]    = vpn;
            event_status[event_count % EVENT_LOG] = status;
            event_time[event_count % EVENT_LOG]   = $time;
            event_count = event_count + 1;
        end
    endtask

    always @(posedge core_clk) begin
        if (probe_mr_valid) event_add(0, probe_mr_vpn, 2'd0);
        if (probe_wk_valid && probe_wk_ready) event_add(4, {12'd0, probe_wk_addr[26:3]}, 2'd0);
        if (probe_wr_valid && probe_wr_ready && !case_hold_wr) event_add(2, probe_wr_vpn, probe_wr_status);
        if (probe_l2_inv_done && !scan_done_last) event_add(3, 36'd0, 2'd0);
        scan_done_last = probe_l2_inv_done;
    end

    function event_seen(input integer kind, input integer page, input [1:0] status,
                        input [63:0] since);
        integer i;
        reg [35:0] vpn;
        begin
            event_seen = 1'b0;
            vpn = case_va(page) >> 12;
            for (i = (event_count > EVENT_LOG ? event_count - EVENT_LOG : 0); i < event_count; i = i + 1)
                if (event_time[i % EVENT_LOG] >= since)
                    case (kind)
                        0: if (event_kind[i % EVENT_LOG] == 0 && event_vpn[i % EVENT_LOG] == vpn)
                               event_seen = 1'b1;
                        1: if (event_kind[i % EVENT_LOG] == 4 &&
                               {event_vpn[i % EVENT_LOG][23:0], 3'b000} == case_slot[page][26:0])
                               event_seen = 1'b1;
                        2: if (event_kind[i % EVENT_LOG] == 2 && event_vpn[i % EVENT_LOG] == vpn &&
                               event_status[i % EVENT_LOG] == status)
                               event_seen = 1'b1;
                        default: if (event_kind[i % EVENT_LOG] == 3) event_seen = 1'b1;
                    endcase
        end
    endfunction

    // waits up to 50 us for one of the internal events that a case names
    task case_wait_event(input integer kind, input integer page, input [1:0] status,
                         output found);
        reg [63:0] start;
        begin
            start = $time;
            found = event_seen(kind, page, status, case_step_time);
            while (!found && $time - start < 50000) begin
                @(posedge core_clk);
                found = event_seen(kind, page, status, case_step_time);
            end
        end
    endtask

    // ========================================================================
    // Cycle monitor
    // ========================================================================

    // Sampled at the falling edge, so a handshake seen here completes on the
    // next rising edge and a hold set here is in place before it.
    localparam CHUNK_LOG = 64;
    integer     chunk_count;
    integer     chunk_port  [0:CHUNK_LOG-1];
    reg  [20:0] chunk_line  [0:CHUNK_LOG-1];
    reg  [63:0] chunk_time  [0:CHUNK_LOG-1];
    integer     lookup_count;
    integer     lookup_port [0:CHUNK_LOG-1];
    reg  [35:0] lookup_vpn  [0:CHUNK_LOG-1];
    reg  [63:0] lookup_time [0:CHUNK_LOG-1];

    reg  [63:0] case_inv_start_time;
    reg  [63:0] case_inv_done_time;
    reg  [63:0] case_host_done_time;
    reg  [63:0] case_release_time;
    reg  [63:0] case_dram_done_time;
    reg         case_busy_last;
    reg         case_active;

    initial begin
        chunk_count       = 0;
        lookup_count      = 0;
        case_inv_start_time    = 64'd0;
        case_inv_done_time     = 64'd0;
        case_host_done_time    = 64'd0;
        case_release_time = 64'd0;
        case_dram_done_time    = 64'd0;
        case_busy_last     = 1'b0;
        case_active       = 1'b0;
    end

    always @(negedge core_clk) begin : case_monitor
        integer p;
        reg     fire;

        // Chunk arms: a DRAM hold from the first chunk on, a chunk issue
        // hold from the cycle after the first chunk. They come before the
        // chunk log, which then sees a held chunk as not issued.
        if (arm_chunk_pending) begin
            $display("%0.1f ns  %0s: chunk issue of port %0d held", $realtime, current_test, arm_chunk_port);
            case_hold_ck[arm_chunk_port] = 1'b1;
            arm_chunk_pending = 1'b0;
            arm_chunk_port    = -1;
        end else if (arm_chunk_port >= 0 && probe_port_ck_valid[arm_chunk_port] &&
                     probe_ck_ready[arm_chunk_port]) begin
            if (arm_chunk_dram) begin
                case_hold_dm   = 1'b1;
                arm_chunk_port = -1;
            end else
                arm_chunk_pending = 1'b1;
        end

        // chunks and lookups of the two case ports
        for (p = 2; p < 4; p = p + 1) begin
            fire = probe_port_ck_valid[p] && probe_ck_ready[p] && !case_hold_ck[p];
            if (fire && case_active) begin
                $display("%0.1f ns  %0s: port %0d chunk to frame %h", $realtime, current_test, p,
                         probe_ck_line[p*21+6 +: 15]);
                chunk_port[chunk_count % CHUNK_LOG] = p;
                chunk_line[chunk_count % CHUNK_LOG] = probe_ck_line[p*21 +: 21];
                chunk_time[chunk_count % CHUNK_LOG] = $time;
                chunk_count = chunk_count + 1;
            end
            if (probe_lk_valid[p] && probe_lk_ready[p]) begin
                lookup_port[lookup_count % CHUNK_LOG] = p;
                lookup_vpn[lookup_count % CHUNK_LOG]  = probe_lk_vpn[p*36 +: 36];
                lookup_time[lookup_count % CHUNK_LOG] = $time;
                lookup_count = lookup_count + 1;
            end
        end

        // host write arm, on the write's acceptance by the crossbar
        if (arm_host_write && probe_hm_accept) case_hold_dm = 1'b1;

        // walk arms, on the level 3 descriptor read of the page
        if (arm_walk_page >= 0 && probe_wk_valid && probe_wk_ready &&
            {probe_wk_addr, 3'b000} == case_slot[arm_walk_page][26:0]) begin
            if (arm_walk_return) begin
                case_hold_tag = probe_wk_tag;
                case_hold_wk  = 1'b1;
                case_captured = 1'b0;
            end else
                case_hold_wr = 1'b1;
            arm_walk_page = -1;
        end
        if (case_hold_wk && !case_captured && probe_wk_rvalid && probe_wk_rtag == case_hold_tag) begin
            case_replay_data  = probe_wk_rdata;
            case_replay_error = probe_wk_rerror;
            case_captured     = 1'b1;
        end

        // invalidation, host write and DRAM completion times
        if (probe_inv_pulse) begin
            if (case_active) $display("%0.1f ns  %0s: inv_start", $realtime, current_test);
            case_inv_start_time = $time;
        end
        if (case_busy_last && !probe_inv_busy) case_inv_done_time = $time;
        case_busy_last = probe_inv_busy;
        if (probe_host_dvalid) case_host_done_time = $time;
        if (|probe_dm_done && case_dram_done_time < case_release_time) case_dram_done_time = $time;
    end

    // frame of the n-th chunk that port issued since the given time
    function [47:0] chunk_frame(input integer port, input integer n, input [63:0] since);
        integer i;
        integer seen;
        begin
            chunk_frame = {48{1'b1}};
            seen = 0;
            for (i = (chunk_count > CHUNK_LOG ? chunk_count - CHUNK_LOG : 0); i < chunk_count; i = i + 1)
                if (chunk_port[i % CHUNK_LOG] == port && chunk_time[i % CHUNK_LOG] >= since) begin
                    if (seen == n) chunk_frame = {21'd0, chunk_line[i % CHUNK_LOG][20:6], 12'd0};
                    seen = seen + 1;
                end
        end
    endfunction

    // time of the first lookup of a page by a port since the given time
    function [63:0] lookup_first(input integer port, input [35:0] vpn, input [63:0] since);
        integer i;
        begin
            lookup_first = 64'd0;
            for (i = (lookup_count > CHUNK_LOG ? lookup_count - CHUNK_LOG : 0); i < lookup_count; i = i + 1)
                if (lookup_port[i % CHUNK_LOG] == port && lookup_vpn[i % CHUNK_LOG] == vpn &&
                    lookup_time[i % CHUNK_LOG] >= since && lookup_first == 64'd0)
                    lookup_first = lookup_time[i % CHUNK_LOG];
        end
    endfunction

    task case_wait_flag(input integer which, input [8*64-1:0] what);
        reg [63:0] start;
        reg        set;
        begin
            start = $time;
            set   = 1'b0;
            while (!set && $time - start < 50000) begin
                case (which)
                    0:       set = case_hold_dm;
                    1:       set = |case_hold_ck;
                    2:       set = case_hold_wr;
                    default: set = case_hold_wk && case_captured;
                endcase
                if (!set) @(posedge core_clk);
            end
            if (!set) begin
                $sformat(message, "the hold of %0s never took effect", what);
                error(message);
            end
        end
    endtask

    // ========================================================================
    // Host packets posted behind a held write
    // ========================================================================

    // While a host write is held in DRAM, a table write and the invalidation
    // after it go out on the USB link back to back, and their responses are
    // read once the hold is released. The write's bookkeeping follows
    // serve_mem_write.
    reg         posted_write;
    reg         posted_inv;
    reg  [15:0] posted_write_tag;
    reg  [15:0] posted_inv_tag;
    reg  [47:0] posted_pa;
    reg  [63:0] posted_time;

    initial begin
        posted_write = 1'b0;
        posted_inv   = 1'b0;
    end

    task case_post_table_write(input [47:0] slot, input [63:0] value);
        integer    i;
        reg [47:0] word_pa;
        reg [63:0] word;
        reg        table_change;
        begin
            posted_pa    = {slot[47:6], 6'd0};
            table_change = 1'b0;
            for (i = 0; i < 8; i = i + 1) begin
                word_pa = posted_pa + 8*i;
                word    = (word_pa == slot) ? value : dram_read64(word_pa);
                host_buffer[2*i]   = word[31:0];
                host_buffer[2*i+1] = word[63:32];
                if (word_pa >= TABLE_AREA && word_pa < TABLE_END && dram_read64(word_pa) != word) begin
                    undo_record(word_pa, dram_read64(word_pa), word);
                    table_change = 1'b1;
                end
            end
            if (table_change) tx_repredict_all;
            for (i = 0; i < 8; i = i + 1)
                shadow_register(posted_pa + 8*i, {host_buffer[2*i+1], host_buffer[2*i]}, 8'hFF);

            usb_acquire;
            posted_write_tag = usb_tag;
            u_usb.send_word({OP_MEM_WRITE, 4'd0, 8'd1, usb_tag});
            u_usb.send_word(posted_pa[31:0]);
            u_usb.send_word({16'd0, posted_pa[47:32]});
            for (i = 0; i < 16; i = i + 1)
                u_usb.send_word(host_buffer[i]);
            posted_write = 1'b1;
            posted_time  = $time;
        end
    endtask

    task case_post_invalidate;
        begin
            usb_tag        = usb_tag + 16'd1;
            posted_inv_tag = usb_tag;
            u_usb.send_word({OP_REG_WRITE, 4'd0, 8'd0, usb_tag});
            u_usb.send_word({12'd0, R_INV_CMD});
            u_usb.send_word(32'd0);
            posted_inv = 1'b1;
        end
    endtask

    task case_collect_posted;
        integer    i;
        reg [3:0]  status;
        reg        written;
        begin
            if (posted_write) begin
                usb_tag = posted_write_tag;
                usb_header_check(OP_MEM_WRITE, 8'd1, status);
                if (status != 4'd0) error("posted MEM_WRITE answered with an error status");
                written = 1'b1;
                for (i = 0; i < 8; i = i + 1)
                    if (!shadow_written(posted_pa + 8*i, 8'hFF)) written = 1'b0;
                if (!written) error("posted MEM_WRITE acknowledged but not in DRAM");
                for (i = 0; i < 8; i = i + 1)
                    if (written)
                        shadow_commit(posted_pa + 8*i, {host_buffer[2*i+1], host_buffer[2*i]}, 8'hFF);
                    else
                        shadow_release(posted_pa + 8*i);
            end
            if (posted_inv) begin
                usb_tag = posted_inv_tag;
                usb_header_check(OP_REG_WRITE, 8'd0, status);
                if (status != 4'd0) error("posted INV_CMD answered with an error status");
            end
            if (posted_write || posted_inv) usb_release;
            if (posted_inv) mirror_write(R_INV_CMD, 32'd0);
            posted_write = 1'b0;
            posted_inv   = 1'b0;
        end
    endtask

    // ========================================================================
    // Link cases
    // ========================================================================

    // A link case runs on link 0, whose tenant port 0 executes the peer's
    // operations. Case operation n is a WRITE at link_va(0) + 0x100 n, of 64
    // bytes unless its send names a length, and case session numbers count
    // from the session that is open when the first operation is sent.
    localparam LINK_CASE_OPS = 8;
    localparam LINK_SERIALS  = 16;
    localparam LINK_FRAMES   = 256;
    localparam LINK_PROBE_OP = LINK_CASE_OPS - 1;

    reg             link_case_open;
    reg             link_armed;
    reg             link_hold;
    reg             link_hold_aw;
    reg             link_losing;
    reg             link_sent_any;
    reg  [7:0]      link_base_session;
    integer         link_first_session;
    integer         link_op [0:LINK_CASE_OPS-1];
    reg  [8*32-1:0] link_plant;
    reg  [31:0]     link_dropped_before;
    reg  [31:0]     link_dropped_start;
    reg  [63:0]     link_release_time;

    // standing checks, judged again when the case ends
    reg             link_ack_armed;
    reg  [7:0]      link_ack_session;
    reg  [15:0]     link_ack_next;
    integer         link_ack_serial;
    reg             link_window_armed;
    reg  [7:0]      link_window_session;
    reg  [15:0]     link_window_seq;
    reg             link_credit_armed;
    reg  [15:0]     link_credit_seq;
    reg  [15:0]     link_credit_words;
    reg             link_early_armed;
    integer         link_early_op;
    reg  [15:0]     link_early_received;
    reg             link_resend_armed;
    reg  [15:0]     link_resend_seq;
    reg  [7:0]      link_report_session;

    initial begin
        link_case_open    = 1'b0;
        link_armed        = 1'b0;
        link_hold         = 1'b0;
        link_hold_aw      = 1'b0;
        link_losing       = 1'b0;
        link_sent_any     = 1'b0;
        link_ack_armed    = 1'b0;
        link_window_armed = 1'b0;
        link_credit_armed = 1'b0;
        link_early_armed  = 1'b0;
        link_resend_armed = 1'b0;
        if (!$value$plusargs("plant=%s", link_plant)) link_plant = "";
    end

    function [15:0] link_case_length(input integer first);
        link_case_length = (case_argument("length", first) != 0) ? case_number(case_argument("length", first)) : 16'd64;
    endfunction

    function [7:0] link_case_session(input integer number);
        link_case_session = link_base_session + number - link_first_session;
    endfunction

    function link_case_read(input integer first);
        link_case_read = case_argument("kind", first) == "read";
    endfunction

    // A hold of execute forces low the AR and AW ready seen by the link and
    // the AR and AW valid seen by the subsystem, at the boundary of port 0.
    // A hold of AW forces only the AW pair.
    task link_forces_on;
        begin
            @(posedge core_clk);
            #2;
            force dut.u_rgmii0.m_awready =
                `TB_SUBSYSTEM.g_port[0].u_port.s_awready & ~link_hold & ~link_hold_aw & (case_tick != 2'd3);
            force dut.u_rgmii0.m_arready =
                `TB_SUBSYSTEM.g_port[0].u_port.s_arready & ~link_hold & (case_tick != 2'd3);
            force `TB_SUBSYSTEM.t_awvalid =
                {dut.g_engine[5].u_engine.m_awvalid, dut.g_engine[4].u_engine.m_awvalid,
                 dut.g_engine[3].u_engine.m_awvalid, dut.g_engine[2].u_engine.m_awvalid,
                 dut.g_engine[1].u_engine.m_awvalid, dut.g_engine[0].u_engine.m_awvalid,
                 dut.u_rgmii1.m_awvalid, dut.u_rgmii0.m_awvalid & ~link_hold & ~link_hold_aw} &
                {8{case_tick != 2'd3}};
            force `TB_SUBSYSTEM.t_arvalid =
                {dut.g_engine[5].u_engine.m_arvalid, dut.g_engine[4].u_engine.m_arvalid,
                 dut.g_engine[3].u_engine.m_arvalid, dut.g_engine[2].u_engine.m_arvalid,
                 dut.g_engine[1].u_engine.m_arvalid, dut.g_engine[0].u_engine.m_arvalid,
                 dut.u_rgmii1.m_arvalid, dut.u_rgmii0.m_arvalid & ~link_hold} & {8{case_tick != 2'd3}};
        end
    endtask

    // A test that holds port 0 through these forces gives the nets back at
    // its end, so the tests after it in a shard see the design alone.
    task link_forces_off;
        begin
            @(posedge core_clk);
            #2;
            release dut.u_rgmii0.m_awready;
            release dut.u_rgmii0.m_arready;
            release `TB_SUBSYSTEM.t_awvalid;
            release `TB_SUBSYSTEM.t_arvalid;
        end
    endtask

    // ------------------------------------------------------------------------
    // Port 0 executions
    // ------------------------------------------------------------------------

    // A write is known by the serial in its data, and it is executed at its
    // B handshake. B returns in AW order, which the W bursts follow. A read
    // is known by its address, and its AR handshake is recorded.
    integer     link_aw_count   [0:LINK_CASE_OPS-1];
    integer     link_ar_count   [0:LINK_CASE_OPS-1];
    reg  [63:0] link_ar_time    [0:LINK_CASE_OPS-1];
    reg  [63:0] link_accept_time [0:LINK_CASE_OPS-1];
    integer     link_done_count [0:LINK_SERIALS-1];
    reg  [63:0] link_done_time  [0:LINK_SERIALS-1];
    integer     link_b_serial   [0:LINK_SERIALS-1];
    integer     link_b_head;
    integer     link_b_tail;
    integer     link_wbeat;

    // frames that reached the peer's receive pins, kept or lost
    integer     link_frames;
    reg  [7:0]  link_frame_session [0:LINK_FRAMES-1];
    reg  [3:0]  link_frame_opcode  [0:LINK_FRAMES-1];
    reg  [15:0] link_frame_ack     [0:LINK_FRAMES-1];
    reg  [15:0] link_frame_received [0:LINK_FRAMES-1];
    reg  [15:0] link_frame_credit  [0:LINK_FRAMES-1];
    reg         link_frame_lost    [0:LINK_FRAMES-1];
    reg  [63:0] link_frame_time    [0:LINK_FRAMES-1];
    integer     link_logged;
    integer     link_lost;

    task link_monitor_reset;
        integer i;
        begin
            for (i = 0; i < LINK_CASE_OPS; i = i + 1) begin
                link_aw_count[i]    = 0;
                link_ar_count[i]    = 0;
                link_ar_time[i]     = 64'd0;
                link_op[i]          = -1;
                link_accept_time[i] = 64'd0;
            end
            for (i = 0; i < LINK_SERIALS; i = i + 1) begin
                link_done_count[i] = 0;
                link_done_time[i]  = 64'd0;
            end
            link_b_head = 0;
            link_b_tail = 0;
            link_wbeat  = 0;
            link_frames = 0;
            link_logged = u_peer0.log_count;
            link_lost   = u_peer0.rx_dropped;
        end
    endtask

    task link_frame_add(input [7:0] session, input [3:0] opcode, input [15:0] ack, input [15:0] received,
                        input [15:0] credit, input [63:0] time_ns, input lost);
        begin
            if (link_frames < LINK_FRAMES) begin
                link_frame_session[link_frames] = session;
                link_frame_opcode[link_frames]  = opcode;
                link_frame_ack[link_frames]     = ack;
                link_frame_received[link_frames] = received;
                link_frame_credit[link_frames]  = credit;
                link_frame_lost[link_frames]    = lost;
                link_frame_time[link_frames]    = time_ns;
            end
            link_frames = link_frames + 1;
        end
    endtask

    // A lost frame is read from the peer's receive buffer, which holds it
    // until the next frame reaches byte 22, many core cycles later.
    always @(posedge core_clk) begin : link_monitor
        reg [47:0] offset;
        integer    s;

        if (link_case_open) begin
            if (probe_awvalid[0] && probe_awready[0]) begin
                offset = probe_awaddr[47:0] - link_va(0);
                if (offset < 48'h100 * LINK_CASE_OPS) link_aw_count[offset[10:8]] = link_aw_count[offset[10:8]] + 1;
            end
            if (probe_arvalid[0] && probe_arready[0]) begin
                offset = probe_araddr[47:0] - link_va(0);
                if (offset < 48'h100 * LINK_CASE_OPS) begin
                    link_ar_count[offset[10:8]] = link_ar_count[offset[10:8]] + 1;
                    // planted: the bench records the AR 20 us early
                    link_ar_time[offset[10:8]]  = $time - (link_plant == "issue_early" ? 20000 : 0);
                end
            end
            if (probe_wvalid[0] && probe_wready[0]) begin
                if (link_wbeat == 0) begin
                    link_b_serial[link_b_tail % LINK_SERIALS] = probe_wdata[59:48];
                    link_b_tail = link_b_tail + 1;
                end
                link_wbeat = probe_wlast[0] ? 0 : link_wbeat + 1;
            end
            if (probe_bvalid[0] && probe_bready[0] && link_b_head != link_b_tail) begin
                s = link_b_serial[link_b_head % LINK_SERIALS];
                link_b_head = link_b_head + 1;
                if (s < LINK_SERIALS) begin
                    link_done_count[s] = link_done_count[s] + 1;
                    // planted: the bench records the execution 20 us late
                    link_done_time[s]  = $time + (link_plant == "exec_late" ? 20000 : 0);
                end
            end

            while (link_logged < u_peer0.log_count) begin
                link_frame_add(u_peer0.log_session[link_logged], u_peer0.log_opcode[link_logged],
                               u_peer0.log_ack[link_logged], u_peer0.log_received[link_logged],
                               u_peer0.log_credit[link_logged], u_peer0.log_time[link_logged], 1'b0);
                link_logged = link_logged + 1;
            end
            if (u_peer0.rx_dropped != link_lost) begin
                link_frame_add(u_peer0.rx_buffer[22], u_peer0.rx_buffer[23][7:4],
                               {u_peer0.rx_buffer[26], u_peer0.rx_buffer[27]},
                               {u_peer0.rx_buffer[30], u_peer0.rx_buffer[31]},
                               {u_peer0.rx_buffer[32], u_peer0.rx_buffer[33]}, $time, 1'b1);
                link_lost = u_peer0.rx_dropped;
            end

            // the cycle in which the receive framing takes each operation
            for (s = 0; s < LINK_CASE_OPS; s = s + 1)
                if (link_op[s] >= 0 && link_accept_time[s] == 64'd0 &&
                    u_peer0.op_state[link_op[s]] != 3'd1 &&
                    dut.u_rgmii0.u_framing.current == u_peer0.op_session[link_op[s]] &&
                    dut.u_rgmii0.u_framing.rx_expected - u_peer0.op_seq[link_op[s]] - 16'd1 < 16'd32768)
                    link_accept_time[s] = $time;
        end
    end

    // first time that a frame of the session, other than SYNC, carried an
    // acknowledge of at least next, or 0
    function [63:0] link_ack_time(input [7:0] session, input [15:0] next, input lost_too);
        integer i;
        begin
            link_ack_time = 64'd0;
            for (i = 0; i < link_frames && i < LINK_FRAMES; i = i + 1)
                if (link_ack_time == 64'd0 && link_frame_session[i] == session && link_frame_opcode[i] != 4'd5 &&
                    link_frame_ack[i] >= next && (lost_too || !link_frame_lost[i]))
                    link_ack_time = link_frame_time[i];
        end
    endfunction

    // first time that the peer sent a READ or WRITE of the session with the
    // sequence number, or 0
    function [63:0] link_sent_time(input [7:0] session, input [15:0] seq);
        integer i;
        begin
            link_sent_time = 64'd0;
            for (i = 0; i < u_peer0.sent_count; i = i + 1)
                if (link_sent_time == 64'd0 && u_peer0.sent_session[i] == session && u_peer0.sent_seq[i] == seq &&
                    (u_peer0.sent_opcode[i] == 4'd1 || u_peer0.sent_opcode[i] == 4'd2))
                    link_sent_time = u_peer0.sent_time[i];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    task link_check_ack;
        reg [63:0] acked;
        reg [63:0] done;
        begin
            acked = link_ack_time(link_ack_session, link_ack_next, 1'b1);
            done  = link_done_time[link_ack_serial];
            $sformat(message, "the FPGA acknowledged next=%0d at %0d ns, operation %0d executed at %0d ns",
                     link_ack_next, acked, link_ack_serial, done);
            if (acked != 64'd0 && (link_done_count[link_ack_serial] == 0 || acked < done)) error(message);
            else note(message);
        end
    endtask

    task link_check_window;
        reg [63:0] sent;
        reg [63:0] acked;
        begin
            sent  = link_sent_time(link_window_session, link_window_seq);
            acked = link_ack_time(link_window_session, 16'd1, 1'b0);
            $sformat(message, "the peer sent seq=%0d at %0d ns, first acknowledge at %0d ns", link_window_seq,
                     sent, acked);
            if (sent != 64'd0 && (acked == 64'd0 || sent < acked)) error(message);
            else note(message);
        end
    endtask

    // first time that a frame of the session, kept by the peer when kept
    // is set, reported a received number of at least received and a credit
    // of at least credit, or 0
    function [63:0] link_report_time(input [7:0] session, input [15:0] received, input [15:0] credit,
                                     input kept);
        integer i;
        begin
            link_report_time = 64'd0;
            for (i = 0; i < link_frames && i < LINK_FRAMES; i = i + 1)
                if (link_report_time == 64'd0 && link_frame_session[i] == session && link_frame_opcode[i] != 4'd5 &&
                    link_frame_received[i] >= received && link_frame_credit[i] >= credit &&
                    !(kept && link_frame_lost[i]))
                    link_report_time = link_frame_time[i];
        end
    endfunction

    // times that the peer sent a READ or WRITE of the session with the
    // sequence number
    function integer link_sends(input [7:0] session, input [15:0] seq);
        integer i;
        begin
            link_sends = 0;
            for (i = 0; i < u_peer0.sent_count; i = i + 1)
                if (u_peer0.sent_session[i] == session && u_peer0.sent_seq[i] == seq &&
                    (u_peer0.sent_opcode[i] == 4'd1 || u_peer0.sent_opcode[i] == 4'd2))
                    link_sends = link_sends + 1;
        end
    endfunction

    // The frame with the sequence number waits for a report that lets its
    // words in, from that number on.
    task link_check_credit;
        reg [63:0] sent;
        reg [63:0] admitted;
        begin
            sent     = link_sent_time(link_report_session, link_credit_seq);
            admitted = link_report_time(link_report_session, link_credit_seq, link_credit_words, 1'b1);
            $sformat(message, "the peer sent seq=%0d at %0d ns, first report of received=%0d credit=%0d or more at %0d ns",
                     link_credit_seq, sent, link_credit_seq, link_credit_words, admitted);
            if (sent != 64'd0 && (admitted == 64'd0 || sent < admitted)) error(message);
            else note(message);
        end
    endtask

    task link_check_early;
        reg [63:0] reported;
        reg [63:0] accepted;
        begin
            reported = link_report_time(link_report_session, link_early_received, 16'd0, 1'b0);
            accepted = link_accept_time[link_early_op];
            $sformat(message, "first report of received=%0d at %0d ns, op=%0d accepted at %0d ns",
                     link_early_received, reported, link_early_op, accepted);
            if (reported != 64'd0 && (accepted == 64'd0 || reported < accepted)) error(message);
            else note(message);
        end
    endtask

    task link_check_resend;
        begin
            $sformat(message, "the peer sent seq=%0d %0d times", link_resend_seq,
                     link_sends(link_report_session, link_resend_seq));
            if (link_sends(link_report_session, link_resend_seq) != 1) error(message);
            else note(message);
        end
    endtask

    task link_read(input [19:0] offset, output [31:0] value);
        host_reg_read(R_RGMII0 + offset, value);
    endtask

    // ------------------------------------------------------------------------
    // Arming
    // ------------------------------------------------------------------------

    // A hold or loss that follows a send, with only other sends or FPGA
    // accept and execute steps between, is put in place before the send, so
    // it catches the operation or acknowledge the steps between name.
    task link_arm(input integer from);
        integer        n;
        reg            done;
        reg [8*64-1:0] kind;
        reg [8*64-1:0] actor;
        reg [8*64-1:0] action;
        begin
            done = 1'b0;
            for (n = from + 1; n < case_total && !done; n = n + 1)
                if (case_meaningful(n)) begin
                    case_line = case_text[n];
                    case_tokenize(case_length[n]);
                    kind   = case_token[0];
                    actor  = case_token[1];
                    action = case_token[2];
                    if (kind == "step:" && ((actor == "peer" && action == "send") ||
                                            (actor == "fpga" && (action == "accept" || action == "execute")))) begin
                    end else begin
                        // holds and losses in a row are all put in place
                        done = !(kind == "step:" && ((actor == "fpga" && action == "hold") ||
                                                     (actor == "link" && (action == "lose" || action == "hold" ||
                                                                          action == "corrupt"))));
                        if (kind == "step:" && actor == "fpga" && action == "hold" && case_token[3] == "execute") begin
                            @(negedge core_clk);
                            link_hold = 1'b1;
                        end else if (kind == "step:" && actor == "fpga" && action == "hold" && case_token[3] == "aw") begin
                            @(negedge core_clk);
                            link_hold_aw = 1'b1;
                        end else if (kind == "step:" && actor == "link" && action == "lose" &&
                                     case_token[3] == "ack") begin
                            u_peer0.drop_rx(1 << 30);
                            link_losing = 1'b1;
                        end else if (kind == "step:" && actor == "link" && action == "hold" &&
                                     case_token[3] == "frame") begin
                            u_peer0.drop_tx(1);
                        end else if (kind == "step:" && actor == "link" && action == "corrupt" &&
                                     case_token[3] == "frame") begin
                            u_peer0.corrupt_tx(1);
                        end
                    end
                end
            case_line = case_text[from];
            case_tokenize(case_length[from]);
            link_armed = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Lines
    // ------------------------------------------------------------------------

    task link_case_begin;
        reg ok;
        begin
            case_close_tables;
            link_begin(1, 0, ok);
            link_base_session  = u_peer0.session;
            link_first_session = 0;
            link_monitor_reset;
            u_peer0.sent_clear;
            u_peer0.settle_on_report(link_plant != "nosettle");
            link_forces_on;
            link_read(20'h10, link_dropped_start);
            link_case_open = 1'b1;
            $sformat(message, "link 0 session %0d open", link_base_session);
            note(message);
        end
    endtask

    task case_link_line(input integer line_index);
        reg [8*64-1:0] kind;
        reg [8*64-1:0] actor;
        reg [8*64-1:0] action;
        integer        op;
        integer        serial;
        integer        number;
        integer        n;
        reg [63:0]     start;
        reg [63:0]     replay_time;
        reg [31:0]     value;
        reg [31:0]     dropped;
        reg [7:0]      session;
        reg [15:0]     seq;
        reg            ok;
        reg            found;
        begin
            kind   = case_token[0];
            actor  = case_token[1];
            action = case_token[2];
            if (!link_case_open) link_case_begin;
            op     = case_number(case_argument("op", 2)) % LINK_CASE_OPS;
            serial = link_op[op];

            // ---- operations
            if (kind == "step:" && actor == "peer" && action == "send" && case_argument("op", 3) != 0) begin
                if (!link_sent_any && case_argument("session", 3) != 0)
                    link_first_session = case_number(case_argument("session", 3));
                link_sent_any = 1'b1;
                if (!link_armed) link_arm(line_index);
                if (link_case_read(3))
                    u_peer0.op_read(link_va(0) + 48'h100 * op, link_case_length(3), link_user(0), serial);
                else
                    u_peer0.op_write(link_va(0) + 48'h100 * op, link_case_length(3), link_user(0), serial);
                link_op[op] = serial;
                start = $time;
                while (u_peer0.op_state[serial] == 3'd1 && $time - start < 20000) #100;
                if (u_peer0.op_state[serial] == 3'd1)
                    error("the peer did not send the operation");
                else if (case_argument("seq", 3) != 0 && u_peer0.op_seq[serial] != case_number(case_argument("seq", 3))) begin
                    $sformat(message, "op=%0d went out with seq=%0d", op, u_peer0.op_seq[serial]);
                    error(message);
                end else if (case_argument("session", 3) != 0 &&
                             u_peer0.op_session[serial] != link_case_session(case_number(case_argument("session", 3)))) begin
                    $sformat(message, "op=%0d went out in session %0d", op, u_peer0.op_session[serial]);
                    error(message);
                end
            end else if (kind == "step:" && actor == "peer" && action == "queue" && case_argument("op", 3) != 0) begin
                if (link_case_read(3))
                    u_peer0.op_read(link_va(0) + 48'h100 * op, link_case_length(3), link_user(0), serial);
                else
                    u_peer0.op_write(link_va(0) + 48'h100 * op, link_case_length(3), link_user(0), serial);
                link_op[op] = serial;
            end else if (serial < 0 && case_argument("op", 2) != 0) begin
                case_skip(case_line, kind == "step:", "operation not sent");

            end else if (kind == "step:" && actor == "fpga" && action == "accept") begin
                // the receive framing takes the frame and expects the next
                start = $time;
                seq   = u_peer0.op_seq[serial];
                while (!(dut.u_rgmii0.u_framing.current == u_peer0.op_session[serial] &&
                         dut.u_rgmii0.u_framing.rx_expected - seq - 16'd1 < 16'd32768) && $time - start < 20000)
                    @(posedge core_clk);
                if (!(dut.u_rgmii0.u_framing.rx_expected - seq - 16'd1 < 16'd32768))
                    error("the FPGA did not accept the operation");
            end else if (kind == "step:" && actor == "fpga" && action == "execute") begin
                start = $time;
                while (link_done_count[serial] == 0 && $time - start < 100000) @(posedge core_clk);
                if (link_done_count[serial] == 0) error("the operation was not executed at port 0");

            // ---- execute hold
            end else if (kind == "step:" && actor == "fpga" && action == "hold" && case_token[3] == "execute") begin
                if (!link_hold) begin
                    @(negedge core_clk);
                    link_hold = 1'b1;
                end
                start = $time;
                while (!dut.u_rgmii0.m_awvalid && !dut.u_rgmii0.m_arvalid && $time - start < 20000)
                    @(posedge core_clk);
                if (!dut.u_rgmii0.m_awvalid && !dut.u_rgmii0.m_arvalid)
                    error("the link offered no operation to the held port");
                else begin
                    $sformat(message, "operation offered on port 0 and held, %0d executions so far",
                             link_aw_count[op]);
                    note(message);
                end
            end else if (kind == "step:" && actor == "fpga" && action == "release" && case_token[3] == "execute") begin
                @(negedge core_clk);
                link_hold = 1'b0;

            // ---- AW hold
            end else if (kind == "step:" && actor == "fpga" && action == "hold" && case_token[3] == "aw") begin
                if (!link_hold_aw) begin
                    @(negedge core_clk);
                    link_hold_aw = 1'b1;
                end
                start = $time;
                while (!dut.u_rgmii0.m_awvalid && $time - start < 20000) @(posedge core_clk);
                if (!dut.u_rgmii0.m_awvalid) error("the link offered no WRITE to the held AW channel");
                else note("WRITE offered on port 0 and held at AW");
            end else if (kind == "step:" && actor == "fpga" && action == "release" && case_token[3] == "aw") begin
                @(negedge core_clk);
                link_hold_aw = 1'b0;

            // ---- READ issue against a WRITE's execution
            end else if (kind == "expect:" && actor == "fpga" && case_argument("op", 2) != 0 &&
                         case_token[3] == "issued" && (case_token[4] == "before" || case_token[4] == "after") &&
                         case_argument("op", 5) != 0 && case_token[6] == "executed") begin
                // the line names two operations, so each is read from its own word
                op     = case_number(case_token[2]) % LINK_CASE_OPS;
                number = case_number(case_token[5]) % LINK_CASE_OPS;
                start  = $time;
                while (link_ar_count[op] == 0 && $time - start < 100000) @(posedge core_clk);
                if (link_op[number] < 0) begin
                    case_skip(case_line, 1'b0, "operation not sent");
                end else if (link_ar_count[op] != 1) begin
                    $sformat(message, "op=%0d: %0d AR at port 0, the case expects 1", op, link_ar_count[op]);
                    error(message);
                end else begin
                    found = link_done_count[link_op[number]] != 0 && link_done_time[link_op[number]] <= link_ar_time[op];
                    if (link_done_count[link_op[number]] == 0)
                        $sformat(message, "op=%0d issued at %0d ns, op=%0d not yet executed", op, link_ar_time[op], number);
                    else
                        $sformat(message, "op=%0d issued at %0d ns, op=%0d executed at %0d ns", op, link_ar_time[op],
                                 number, link_done_time[link_op[number]]);
                    if (found != (case_token[4] == "after")) error(message);
                    else note(message);
                end

            // ---- acknowledges
            end else if (kind == "expect:" && actor == "fpga" && action == "no" && case_token[3] == "ack" &&
                         case_argument("next", 4) != 0 && case_token[5] == "before" &&
                         case_argument("op", 6) != 0 && case_token[7] == "executed") begin
                op     = case_number(case_argument("op", 6)) % LINK_CASE_OPS;
                serial = link_op[op];
                if (serial < 0)
                    case_skip(case_line, 1'b0, "operation not sent");
                else begin
                    // longer than the acknowledge delay of 1.2 us
                    n = link_frames;
                    wait_ns(10000);
                    link_ack_armed   = 1'b1;
                    link_ack_session = u_peer0.op_session[serial];
                    link_ack_next    = case_number(case_argument("next", 4));
                    link_ack_serial  = serial;
                    $sformat(message, "%0d FPGA frames in the 10 us after the check started, op=%0d executed %0d times",
                             link_frames - n, op, link_done_count[serial]);
                    note(message);
                    link_check_ack;
                end
            end else if (kind == "step:" && actor == "link" && action == "lose" && case_token[3] == "ack") begin
                if (!link_losing) begin
                    u_peer0.drop_rx(1 << 30);
                    link_losing = 1'b1;
                end
                if (case_argument("seq", 4) != 0) begin
                    seq     = case_number(case_argument("seq", 4));
                    session = u_peer0.session;
                    start   = $time;
                    found   = 1'b0;
                    while (!found && $time - start < 20000) begin
                        @(posedge core_clk);
                        for (n = 0; n < link_frames && n < LINK_FRAMES; n = n + 1)
                            if (link_frame_lost[n] && link_frame_session[n] == session && link_frame_ack[n] == seq)
                                found = 1'b1;
                    end
                    if (!found) error("no frame with that acknowledge was lost");
                    else begin
                        $sformat(message, "a frame of session %0d with acknowledge %0d was lost at the peer", session, seq);
                        note(message);
                    end
                end

            // ---- link drop and return
            end else if (kind == "step:" && actor == "link" && action == "drop") begin
                link_clock(0, 1'b0);
                start = $time;
                while ((!link_decoupled[0] || link_drained_ns[0] < start) && $time - start < LINK_LIMIT_NS) #100;
                if (!link_decoupled[0] || link_drained_ns[0] < start)
                    error("port 0 not decoupled and drained 1 ms after the receive clock stopped");
                link_b_head = link_b_tail;
                link_wbeat  = 0;
                wait_ns(20000);
            end else if (kind == "step:" && actor == "link" && action == "up") begin
                if (link_losing) begin
                    u_peer0.drop_rx(0);
                    link_losing = 1'b0;
                end
                number  = u_peer0.rx_syncs;
                session = u_peer0.session;
                link_clock(0, 1'b1);
                start = $time;
                while (u_peer0.rx_syncs == number && $time - start < 400000) #200;
                link_wait_session(0, 400000, ok);
                if (ok && u_peer0.session == session) error("the link returned in the session before the drop");
                start = $time;
                while (link_decoupled[0] && $time - start < 100000) #100;
                if (link_decoupled[0]) error("port 0 still decoupled 100 us after the session opened");
            end else if (kind == "step:" && actor == "fpga" && action == "announce" &&
                         case_argument("session", 3) != 0 && case_argument("last", 3) != 0 &&
                         case_argument("next", 3) != 0) begin
                // the SYNC that the peer answered, from the peer's log
                found = 1'b0;
                for (n = 0; n < u_peer0.log_count; n = n + 1)
                    if (u_peer0.log_opcode[n] == 4'd5 && u_peer0.log_session[n] == u_peer0.session) begin
                        found = 1'b1;
                        number = n;
                    end
                if (!found)
                    error("the peer holds no SYNC of the open session");
                else begin
                    $sformat(message, "SYNC session %0d, last session %0d, first not executed %0d, first not issued %0d",
                             u_peer0.log_session[number], u_peer0.log_tag[number], u_peer0.log_ack[number],
                             u_peer0.log_va[number][47:32]);
                    note(message);
                    if (u_peer0.log_session[number] != link_case_session(case_number(case_argument("session", 3))) ||
                        u_peer0.log_tag[number] != link_case_session(case_number(case_argument("last", 3))) ||
                        u_peer0.log_ack[number] != case_number(case_argument("next", 3))) begin
                        $sformat(message, "the case expects SYNC session %0d, last session %0d, first not executed %0d",
                                 link_case_session(case_number(case_argument("session", 3))),
                                 link_case_session(case_number(case_argument("last", 3))),
                                 case_number(case_argument("next", 3)));
                        error(message);
                    end
                end

            // ---- peer outcomes
            end else if (kind == "expect:" && actor == "peer" && case_argument("op", 2) != 0 &&
                         (case_token[3] == "done" || case_token[3] == "failed")) begin
                start = $time;
                while (u_peer0.op_state[serial] != (case_token[3] == "done" ? 3'd3 : 3'd4) &&
                       $time - start < (case_token[3] == "done" ? 100000 : 2000))
                    #100;
                if (u_peer0.op_state[serial] != (case_token[3] == "done" ? 3'd3 : 3'd4)) begin
                    $sformat(message, "op=%0d ended in peer state %0d (3 done, 4 failed)", op, u_peer0.op_state[serial]);
                    error(message);
                end

            // ---- executions
            end else if (kind == "expect:" && actor == "fpga" && case_argument("op", 2) != 0 &&
                         ((case_token[3] == "executed" && case_token[4] == "once") ||
                          (case_token[3] == "never" && case_token[4] == "executed"))) begin
                // a 1 KB WRITE takes its W beats and response after the ones ahead of it
                start = $time;
                while (case_token[3] == "executed" && link_done_count[serial] == 0 && $time - start < 100000)
                    @(posedge core_clk);
                wait_ns(5000);
                number = (case_token[3] == "never") ? 0 : 1;
                if (link_aw_count[op] != number || exec_count[serial] != number ||
                    link_done_count[serial] != number) begin
                    $sformat(message, "op=%0d: %0d AW, %0d W bursts and %0d B at port 0, the case expects %0d",
                             op, link_aw_count[op], exec_count[serial], link_done_count[serial], number);
                    error(message);
                end

            // ---- frame held in the link
            end else if (kind == "step:" && actor == "link" && action == "hold" && case_token[3] == "frame") begin
                if (u_peer0.tx_dropped == 0) error("the frame was not held");
                else if (dut.u_rgmii0.u_framing.rx_expected != u_peer0.op_seq[serial])
                    error("the FPGA took the held frame");
            end else if (kind == "step:" && actor == "link" && action == "release" && case_token[3] == "frame") begin
                link_read(20'h10, link_dropped_before);
                link_release_time = $time;
                number = u_peer0.tx_ghosts;
                if (link_plant == "session")
                    // planted: the frame comes back in the open session
                    u_peer0.send_frame_of(serial, u_peer0.session, u_peer0.tx_seq);
                else
                    u_peer0.send_frame_of(serial, u_peer0.op_session[serial], u_peer0.op_seq[serial]);
                start = $time;
                while (u_peer0.tx_ghosts == number && $time - start < 20000) #100;
                if (u_peer0.tx_ghosts == number) error("the peer did not send the held frame");
                wait_ns(5000);
            end else if (kind == "expect:" && actor == "fpga" && action == "drop" && case_token[3] == "frame" &&
                         case_argument("session", 4) != 0) begin
                session = link_case_session(case_number(case_argument("session", 4)));
                found = 1'b0;
                for (n = 0; n < u_peer0.sent_count; n = n + 1)
                    if (u_peer0.sent_session[n] == session && u_peer0.sent_time[n] > link_release_time)
                        found = 1'b1;
                link_read(20'h10, dropped);
                link_read(20'h08, value);
                if (!found) begin
                    $sformat(message, "the peer sent no frame of session %0d after the release", session);
                    error(message);
                end
                if (dropped[15:0] - link_dropped_before[15:0] != 16'd1) begin
                    $sformat(message, "DROPPED_FRAMES rose by %0d, the case expects the frame dropped",
                             dropped[15:0] - link_dropped_before[15:0]);
                    error(message);
                end
                if (!value[8] || value[7:0] != u_peer0.session) begin
                    $sformat(message, "LINK_STATUS %h after the frame, session %0d was open", value, u_peer0.session);
                    error(message);
                end
                $sformat(message, "DROPPED_FRAMES rose by %0d after the frame of session %0d, session %0d still open",
                         dropped[15:0] - link_dropped_before[15:0], session, value[7:0]);
                note(message);

            // ---- replay window
            end else if (kind == "step:" && actor == "peer" && action == "timeout" && case_token[3] == "replay" &&
                         case_argument("seq", 4) != 0) begin
                link_read(20'h10, link_dropped_before);
                seq = case_number(case_argument("seq", 4));
                serial = -1;
                for (n = 0; n < LINK_CASE_OPS; n = n + 1)
                    if (link_op[n] >= 0 && u_peer0.op_seq[link_op[n]] == seq && u_peer0.op_session[link_op[n]] == u_peer0.session)
                        serial = link_op[n];
                if (serial < 0)
                    error("no operation of the case went out with that sequence number");
                else begin
                    start = $time;
                    while (u_peer0.op_sends[serial] < 2 && $time - start < 100000) @(posedge core_clk);
                    link_release_time = $time;
                    if (u_peer0.op_sends[serial] < 2) error("the peer did not resend the frame");
                    if (link_plant == "alias")
                        // planted: the replay carries the sequence number the FPGA expects next
                        u_peer0.send_frame_of(serial, u_peer0.session, u_peer0.tx_seq);
                end
            end else if (kind == "expect:" && actor == "peer" && action == "sends" && case_token[3] == "no" &&
                         case_token[4] == "frame" && case_argument("seq", 6) != 0 && case_token[7] == "before" &&
                         case_token[9] == "acknowledge") begin
                // The peer's window is set to seq frames, the model's modulus
                // less one, and one more operation is queued behind.
                link_window_seq     = case_number(case_argument("seq", 6));
                link_window_session = u_peer0.session;
                link_window_armed   = 1'b1;
                u_peer0.frame_window(link_plant == "window" ? link_window_seq + 1 : link_window_seq);
                u_peer0.op_write(link_va(0) + 48'h100 * LINK_PROBE_OP, 16'd64, link_user(0), serial);
                link_op[LINK_PROBE_OP] = serial;
                wait_ns(10000);
                $sformat(message, "operation queued behind the window is in peer state %0d (1 queued, 2 sent)",
                         u_peer0.op_state[serial]);
                note(message);
                link_check_window;
            end else if (kind == "expect:" && actor == "fpga" && action == "drop" && case_argument("op", 3) != 0 &&
                         case_token[4] == "replayed") begin
                op     = case_number(case_argument("op", 3)) % LINK_CASE_OPS;
                serial = link_op[op];
                wait_ns(5000);
                link_read(20'h10, dropped);
                found = 1'b0;
                for (n = 0; n < link_frames && n < LINK_FRAMES; n = n + 1)
                    if (link_frame_time[n] > link_release_time && link_frame_session[n] == u_peer0.session &&
                        link_frame_ack[n] != u_peer0.tx_seq)
                        found = 1'b1;
                if (serial < 0 || u_peer0.op_sends[serial] < 2) begin
                    error("the operation was not resent");
                end else begin
                    if (dropped[15:0] == link_dropped_before[15:0]) error("DROPPED_FRAMES did not rise after the replay");
                    if (found) begin
                        $sformat(message, "after the replay the FPGA acknowledged other than next=%0d", u_peer0.tx_seq);
                        error(message);
                    end
                    if (exec_count[serial] != 1) begin
                        $sformat(message, "op=%0d ran %0d times after its replay", op, exec_count[serial]);
                        error(message);
                    end
                    $sformat(message, "DROPPED_FRAMES rose by %0d after the replay", dropped[15:0] - link_dropped_before[15:0]);
                    note(message);
                end

            // ---- receive buffer credit
            end else if (kind == "step:" && actor == "peer" && action == "credit" && case_token[3] == "ignore") begin
                // planted: the peer keeps to the credit
                u_peer0.ignore_credit(link_plant != "credit_kept");
            end else if (kind == "step:" && actor == "peer" && action == "window" &&
                         case_argument("bytes", 3) != 0) begin
                // a window without the interface's limit
                u_peer0.overrun_window(case_number(case_argument("bytes", 3)));
            end else if (kind == "expect:" && actor == "fpga" && action == "report" &&
                         case_argument("received", 3) != 0 && case_argument("credit", 3) != 0) begin
                // every report of that received number so far carries the credit
                seq     = case_number(case_argument("received", 3));
                number  = case_number(case_argument("credit", 3));
                session = u_peer0.session;
                start   = $time;
                found   = 1'b0;
                while (!found && $time - start < 20000) begin
                    @(posedge core_clk);
                    for (n = 0; n < link_frames && n < LINK_FRAMES; n = n + 1)
                        if (link_frame_session[n] == session && link_frame_opcode[n] != 4'd5 &&
                            link_frame_received[n] == seq)
                            found = 1'b1;
                end
                if (!found) begin
                    $sformat(message, "no FPGA frame of session %0d reported received=%0d", session, seq);
                    error(message);
                end
                for (n = 0; n < link_frames && n < LINK_FRAMES; n = n + 1)
                    if (link_frame_session[n] == session && link_frame_opcode[n] != 4'd5 &&
                        link_frame_received[n] == seq && link_frame_credit[n] != number) begin
                        $sformat(message, "FPGA frame %0d (opcode %0d) reported received=%0d with credit=%0d, the case expects %0d",
                                 n, link_frame_opcode[n], seq, link_frame_credit[n], number);
                        error(message);
                    end
                $sformat(message, "the FPGA reported received=%0d credit=%0d", seq, number);
                if (found) note(message);
            end else if (kind == "expect:" && actor == "fpga" && action == "drop" && case_argument("op", 3) != 0 &&
                         case_token[4] == "no" && case_token[5] == "room") begin
                // the frame has left the peer and reached the FPGA's buffer
                seq   = u_peer0.op_seq[serial];
                start = link_sent_time(u_peer0.session, seq) + 8 * (u_peer0.op_length[serial] + 80) + 2000;
                if ($time < start) wait_ns(start - $time);
                link_read(20'h10, dropped);
                if (dropped[15:0] == link_dropped_start[15:0]) error("DROPPED_FRAMES did not rise");
                if (dut.u_rgmii0.u_framing.rx_expected != seq) begin
                    $sformat(message, "the FPGA expects seq=%0d, so it took op=%0d of seq=%0d",
                             dut.u_rgmii0.u_framing.rx_expected, op, seq);
                    error(message);
                end
                if (link_report_time(u_peer0.session, seq + 16'd1, 16'd0, 1'b0) != 64'd0) begin
                    $sformat(message, "an FPGA frame reported op=%0d of seq=%0d received", op, seq);
                    error(message);
                end
                $sformat(message, "op=%0d dropped for lack of room, DROPPED_FRAMES rose by %0d", op,
                         dropped[15:0] - link_dropped_start[15:0]);
                note(message);
            end else if (kind == "expect:" && actor == "fpga" && action == "dropped" &&
                         case_argument("frames", 3) != 0) begin
                wait_ns(5000);
                link_read(20'h10, dropped);
                number = case_number(case_argument("frames", 3));
                $sformat(message, "DROPPED_FRAMES rose by %0d in the case, the case expects %0d",
                         dropped[15:0] - link_dropped_start[15:0], number);
                if (dropped[15:0] - link_dropped_start[15:0] != number) error(message);
                else note(message);
            end else if (kind == "expect:" && actor == "peer" && action == "sends" && case_token[3] == "no" &&
                         case_token[4] == "frame" && case_argument("seq", 6) != 0 && case_token[7] == "before" &&
                         case_argument("credit", 8) != 0) begin
                link_credit_seq     = case_number(case_argument("seq", 6));
                link_credit_words   = case_number(case_argument("credit", 8));
                link_report_session = u_peer0.session;
                link_credit_armed   = 1'b1;
                // planted: the peer sends beyond the credit
                if (link_plant == "credit_ignore") u_peer0.ignore_credit(1'b1);
                wait_ns(10000);
                link_check_credit;
            end else if (kind == "step:" && actor == "link" && action == "corrupt" && case_token[3] == "frame") begin
                if (u_peer0.fault_corrupt_tx != 0) error("the frame was not corrupted");
            end else if (kind == "expect:" && actor == "fpga" && action == "no" && case_token[3] == "report" &&
                         case_argument("received", 4) != 0 && case_token[5] == "before" &&
                         case_argument("op", 6) != 0 && case_token[7] == "accepted") begin
                link_early_received = case_number(case_argument("received", 4));
                link_early_op       = op;
                link_report_session = u_peer0.session;
                link_early_armed    = 1'b1;
                wait_ns(10000);
                link_check_early;
            end else if (kind == "expect:" && actor == "peer" && case_argument("op", 2) != 0 && case_token[3] == "open") begin
                if (u_peer0.op_state[serial] != 3'd2) begin
                    $sformat(message, "op=%0d in peer state %0d, the case expects it open (2)", op,
                             u_peer0.op_state[serial]);
                    error(message);
                end
            end else if (kind == "expect:" && actor == "peer" && action == "resends" && case_token[3] == "no" &&
                         case_token[4] == "frame" && case_argument("seq", 6) != 0) begin
                // longer than the replay timeout after the first send
                link_resend_seq     = case_number(case_argument("seq", 6));
                link_report_session = u_peer0.session;
                link_resend_armed   = 1'b1;
                // planted: the peer resends from its oldest kept frame
                if (link_plant == "resend") u_peer0.rb_sent_count = 0;
                start = link_sent_time(link_report_session, link_resend_seq);
                if ($time < start + 70000) wait_ns(start + 70000 - $time);
                link_check_resend;
            end else if (kind == "step:" && actor == "link" && action == "keep" && case_token[3] == "ack") begin
                u_peer0.drop_rx(0);
                link_losing = 1'b0;
            end else
                case_skip(case_line, kind == "step:", "no top-level action");
        end
    endtask

    // Holds and the loss end, every operation of the peer must finish, and
    // the standing checks are judged on the whole case.
    task link_case_close;
        begin
            @(negedge core_clk);
            link_hold    = 1'b0;
            link_hold_aw = 1'b0;
            if (link_losing) u_peer0.drop_rx(0);
            link_losing = 1'b0;
            link_wait_idle(0, 400000);
            u_peer0.set_window(16384, 32);
            u_peer0.ignore_credit(1'b0);
            if (link_ack_armed) link_check_ack;
            if (link_window_armed) link_check_window;
            if (link_credit_armed) link_check_credit;
            if (link_early_armed) link_check_early;
            if (link_resend_armed) link_check_resend;
            if (link_frames > LINK_FRAMES || u_peer0.sent_count >= 256)
                error("the case frame logs overflowed");
            u_peer0.settle_on_report(1'b0);
            link_case_open = 1'b0;
        end
    endtask

    // ========================================================================
    // Replay
    // ========================================================================

    // Arms the hold named by the first line after an access that is not a
    // wait, so it takes effect in the cycle after its event even when that
    // event comes before the bench reaches the hold line.
    task case_arm(input integer from, input integer page, input integer port);
        integer    n;
        reg        done;
        reg [8*64-1:0] actor;
        reg [8*64-1:0] action;
        begin
            done = 1'b0;
            for (n = from + 1; n < case_total && !done; n = n + 1)
                if (case_meaningful(n)) begin
                    case_line = case_text[n];
                    case_tokenize(case_length[n]);
                    actor  = case_token[1];
                    action = case_token[2];
                    if (case_token[0] == "step:" && (action == "wait" || action == "read_descriptor")) begin
                    end else begin
                        done = 1'b1;
                        if (case_token[0] == "step:" && action == "hold") begin
                            if (case_token[3] == "port_chunk" || case_token[3] == "chunk_issue") begin
                                arm_chunk_port = 2 + case_number(case_argument("port", 4));
                                arm_chunk_dram = case_token[3] == "port_chunk";
                            end else if (case_token[3] == "wr_ready") begin
                                arm_walk_page   = page;
                                arm_walk_return = 1'b0;
                            end else if (case_token[3] == "walk_return") begin
                                arm_walk_page   = case_number(case_argument("page", 4)) % CASE_PAGES;
                                arm_walk_return = 1'b1;
                            end
                        end
                    end
                end
        end
    endtask

    task case_run(input [8*256-1:0] file_name);
        reg [8*80-1:0] problem;
        integer    length;
        integer    line_index;
        integer    page;
        integer    port;
        integer    beats;
        integer    next_id;
        reg [47:0] pa;
        reg [47:0] got;
        reg [31:0] status;
        reg [63:0] start;
        reg [63:0] access_time [0:1];
        reg [63:0] first_lookup;
        reg        found;
        reg [8*64-1:0] kind;
        reg [8*64-1:0] actor;
        reg [8*64-1:0] action;
        reg [8*64-1:0] value;
        begin
            case_load(file_name, problem);
            if (problem != 0) begin
                $sformat(message, "%0s: %0s", file_name, problem);
                error(message);
            end else begin
                case_active      = 1'b1;
                case_frames      = 0;
                case_unsupported = 0;
                case_abandoned   = 1'b0;
                next_id          = 1;
                access_time[0]   = 64'd0;
                access_time[1]   = 64'd0;
                case_forces_on;

                // both engines on context 4, every case page mapped to a frame
                stream_map(0, 3'd2, engine_user(0), 11'h7FF, 4'd4);
                stream_map(1, 3'd3, engine_user(1), 11'h7FF, 4'd4);
                context_setup(4);
                for (page = 0; page < CASE_PAGES; page = page + 1) begin
                    frame_alloc(1, pa);
                    case_page_frame[page] = pa;
                    map_page(4, case_va(page), pa, 1'b1, 1'b1);
                    descriptor_address(4, case_va(page), 3, case_slot[page]);
                end
                case_tables_open = 1'b1;
                engine_directed_mode(0, 16'hCA5E);
                engine_directed_mode(1, 16'hCA5E);

                for (line_index = 0; line_index < case_total; line_index = line_index + 1) begin
                    case_line = case_text[line_index];
                    length    = case_length[line_index];
                    case_tokenize(length);
                    kind   = case_token[0];
                    actor  = case_token[1];
                    action = case_token[2];
                    page   = case_number(case_argument("page", 3)) % CASE_PAGES;
                    port   = (actor == "port1") ? 1 : 0;
                    if (!case_meaningful(line_index)) begin
                    end else if (kind == "model:" || kind == "rule:") begin
                        $display("%0.1f ns  %0s: %0s", $realtime, current_test, case_line);
                    end else if (kind == "level:") begin
                        if (actor != "top") begin
                            $sformat(message, "the case names another bench: %0s", case_line);
                            error(message);
                        end
                    end else if (case_abandoned) begin
                        case_skip(case_line, 1'b1, "after a line not run");
                    end else if (actor == "peer" || actor == "fpga" || actor == "link") begin
                        case_link_line(line_index);

                    // ---- host: tables and invalidation
                    end else if (kind == "step:" && actor == "host" && action == "map") begin
                        case_frame(case_argument("frame", 3), page, pa);
                        case_page_frame[page] = pa;
                        map_page(4, case_va(page), pa, 1'b1, 1'b1);
                        case_tables_open = 1'b1;
                    end else if (kind == "step:" && actor == "host" && action == "mem_write") begin
                        case_close_tables;
                        case_frame(case_argument("frame", 3), page, pa);
                        case_page_frame[page] = pa;
                        if (arm_host_write) begin
                            case_post_table_write(case_slot[page], leaf_descriptor(pa, 1'b1, 1'b1, 1'b1));
                        end else begin
                            table_set(case_slot[page], leaf_descriptor(pa, 1'b1, 1'b1, 1'b1));
                            tables_flush;
                        end
                    end else if (kind == "step:" && actor == "host" &&
                                 (action == "inv_page" || action == "inv_all") &&
                                 case_argument("cycle", 3) == 0) begin
                        case_close_tables;
                        case_step_time = $time;
                        if (posted_write && action == "inv_all") begin
                            case_post_invalidate;
                        end else if (action == "inv_page") begin
                            pa = case_va(page);
                            host_reg_write(R_INV_VA_LO, {pa[31:12], 12'd0});
                            host_reg_write(R_INV_VA_HI, {16'd0, pa[47:32]});
                            host_reg_write(R_INV_CMD, {24'd0, 4'd4, 2'd0, 2'd2});
                        end else
                            host_reg_write(R_INV_CMD, 32'd0);
                    end else if ((kind == "step:" && actor == "host" && action == "wait" &&
                                  case_token[3] == "inv_done") ||
                                 (kind == "expect:" && actor == "host" && action == "inv_done")) begin
                        start  = $time;
                        status = 32'h1;
                        while (status[0] && $time - start < invalidate_timeout_ns)
                            host_reg_read(R_INV_STATUS, status);
                        if (status[0]) error("invalidation did not complete");
                        ref_sync;
                    end else if (kind == "step:" && actor == "host" && action == "wait" &&
                                 case_token[3] == "mem_write_done") begin
                        // MEM_WRITE already waited for its response
                    end else if (kind == "expect:" && actor == "host" && action == "inv_status" &&
                                 case_token[3] == "busy") begin
                        host_reg_read(R_INV_STATUS, status);
                        if (!status[0]) error("INV_STATUS not busy where the case expects it");
                    end else if (kind == "expect:" && actor == "host" && action == "inv_all" &&
                                 case_token[3] == "takes" && case_token[6] == "mem_write_done") begin
                        // nothing may start while the write is held
                        if (!posted_inv) error("the case expects a posted invalidation");
                        wait_ns(5000);
                        if (case_inv_start_time >= posted_time) error("the invalidation started while the table write was held");
                        check_inv_after_write = 1'b1;

                    // ---- holds and releases
                    end else if (kind == "step:" && action == "hold" && case_token[3] == "host_write") begin
                        // earlier accesses finish first, so only the host write is held
                        port_wait_idle(2, 100000);
                        port_wait_idle(3, 100000);
                        arm_host_write = 1'b1;
                    end else if (kind == "step:" && action == "hold" && case_token[3] == "port_chunk") begin
                        case_wait_flag(0, "a port chunk in DRAM");
                    end else if (kind == "step:" && action == "hold" && case_token[3] == "chunk_issue") begin
                        case_wait_flag(1, "chunk issue");
                    end else if (kind == "step:" && action == "hold" && case_token[3] == "wr_ready") begin
                        case_wait_flag(2, "the walk result");
                    end else if (kind == "step:" && action == "hold" && case_token[3] == "walk_return") begin
                        case_wait_flag(3, "the descriptor return");
                        if (case_replay_data[47:12] != case_page_frame[page][47:12]) begin
                            $sformat(message, "the held descriptor names frame %h, the tables gave %h",
                                     case_replay_data[47:12], case_page_frame[page][47:12]);
                            error(message);
                        end
                    end else if (kind == "step:" && action == "release" &&
                                 (case_token[3] == "port_chunk" || case_token[3] == "host_write")) begin
                        @(negedge core_clk);
                        case_release_time = $time;
                        case_hold_dm      = 1'b0;
                        if (case_token[3] == "host_write") begin
                            arm_host_write = 1'b0;
                            case_collect_posted;
                            if (check_inv_after_write &&
                                !(case_inv_start_time > case_host_done_time && case_host_done_time > case_release_time)) begin
                                $sformat(message, "invalidation started at %0d ns, table write done at %0d ns",
                                         case_inv_start_time, case_host_done_time);
                                error(message);
                            end
                            check_inv_after_write = 1'b0;
                        end
                    end else if (kind == "step:" && action == "release" && case_token[3] == "chunk_issue") begin
                        @(negedge core_clk);
                        case_hold_ck = 8'd0;
                    end else if (kind == "step:" && action == "release" && case_token[3] == "wr_ready") begin
                        @(negedge core_clk);
                        case_hold_wr = 1'b0;
                    end else if (kind == "step:" && action == "release" && case_token[3] == "walk_return") begin
                        @(negedge core_clk);
                        case_hold_wk      = 1'b0;
                        case_replay_valid = 1'b1;
                        @(negedge core_clk);
                        case_replay_valid = 1'b0;

                    // ---- ports
                    end else if (kind == "step:" && (actor == "port0" || actor == "port1") &&
                                 (action == "read" || action == "write") &&
                                 case_argument("cycle", 3) == 0 &&
                                 case_argument("encode", 3) == 0) begin
                        case_close_tables;
                        beats = case_number(case_argument("len", 3));
                        if (beats == 0) beats = 8;
                        // a directed engine takes one burst at a time
                        if (port_outstanding[port + 2] != 0)
                            case_skip(case_line, 1'b1, "one burst per engine");
                        else begin
                            case_arm(line_index, page, port);
                            case_step_time      = $time;
                            access_time[port]   = $time;
                            engine_issue(port, case_va(page) + 48'h40 * next_id, beats - 1,
                                         next_id[3:0], action == "write", 3'd3, 2'd1, engine_user(port));
                            next_id = next_id % 15 + 1;
                            wait_ns(200);
                        end
                    end else if (kind == "step:" && (actor == "port0" || actor == "port1") &&
                                 action == "wait" && case_token[3] == "done") begin
                        port_wait_idle(port + 2, 100000);
                    end else if (kind == "step:" && (actor == "port0" || actor == "port1") &&
                                 action == "wait" && case_token[3] == "first_chunk_issued") begin
                        start = $time;
                        while (chunk_frame(port + 2, 0, access_time[port]) == {48{1'b1}} &&
                               $time - start < 50000)
                            @(posedge core_clk);
                        if (chunk_frame(port + 2, 0, access_time[port]) == {48{1'b1}})
                            error("the port issued no chunk");
                    end else if (kind == "expect:" && (actor == "port0" || actor == "port1") &&
                                 action == "read" && case_argument("chunk", 3) != 0) begin
                        port_wait_idle(port + 2, 100000);
                        case_frame(case_argument("frame", 3), page, pa);
                        got = chunk_frame(port + 2, case_number(case_argument("chunk", 3)), access_time[port]);
                        if (got[47:12] != pa[47:12]) begin
                            $sformat(message, "%0s read page %0d chunk %0d used frame %h, the case expects %h",
                                     actor, page, case_number(case_argument("chunk", 3)), got[47:12], pa[47:12]);
                            error(message);
                        end
                    end else if (kind == "expect:" && (actor == "port0" || actor == "port1") &&
                                 action == "read" &&
                                 (case_argument("frame", 3) != 0 || case_token[4] == "answered")) begin
                        port_wait_idle(port + 2, 100000);
                        if (case_argument("frame", 3) != 0) begin
                            case_frame(case_argument("frame", 3), page, pa);
                            if (port_last_read_pa[port + 2][47:12] != pa[47:12]) begin
                                $sformat(message, "%0s %0s page %0d used frame %h, the case expects %h",
                                         actor, action, page, port_last_read_pa[port + 2][47:12], pa[47:12]);
                                error(message);
                            end
                        end
                    end else if (kind == "expect:" && (actor == "port0" || actor == "port1") &&
                                 action == "write" && case_token[5] == "done" &&
                                 case_token[7] == "inv_done") begin
                        // the write's chunk used the frame named and was done in
                        // DRAM before the invalidation completed
                        port_wait_idle(port + 2, 100000);
                        case_frame(case_argument("frame", 3), page, pa);
                        got = chunk_frame(port + 2, 0, access_time[port]);
                        if (got[47:12] != pa[47:12]) begin
                            $sformat(message, "%0s write page %0d used frame %h, the case expects %h",
                                     actor, page, got[47:12], pa[47:12]);
                            error(message);
                        end
                        start = $time;
                        while (probe_inv_busy && $time - start < invalidate_timeout_ns) @(posedge core_clk);
                        @(negedge core_clk);
                        if (!(case_dram_done_time > case_release_time && case_inv_done_time > case_dram_done_time)) begin
                            $sformat(message, "write done in DRAM at %0d ns, invalidation done at %0d ns",
                                     case_dram_done_time, case_inv_done_time);
                            error(message);
                        end
                    end else if (kind == "expect:" && (actor == "port0" || actor == "port1") &&
                                 action == "lookup" && case_token[4] == "after" &&
                                 case_token[5] == "inv_done") begin
                        // no lookup of the page while busy, and one after completion
                        start = $time;
                        first_lookup = lookup_first(port + 2, case_va(page) >> 12, access_time[port]);
                        while (first_lookup == 64'd0 && $time - start < invalidate_timeout_ns) begin
                            @(posedge core_clk);
                            first_lookup = lookup_first(port + 2, case_va(page) >> 12, access_time[port]);
                        end
                        if (first_lookup == 64'd0)
                            error("the port never looked the page up");
                        else if (!(case_inv_done_time > access_time[port] && first_lookup >= case_inv_done_time)) begin
                            $sformat(message, "lookup at %0d ns, invalidation done at %0d ns",
                                     first_lookup, case_inv_done_time);
                            error(message);
                        end

                    // ---- walker and L2 events
                    end else if (kind == "step:" && actor == "walker" && action == "wait" &&
                                 case_token[3] == "miss") begin
                        case_wait_event(0, page, 2'd0, found);
                        if (!found) error("the walker saw no miss for the page");
                    end else if (kind == "step:" && actor == "walker" && action == "read_descriptor") begin
                        case_wait_event(1, page, 2'd0, found);
                        if (!found) error("the walker read no level 3 descriptor of the page");
                    end else if (kind == "step:" && actor == "walker" && action == "result" &&
                                 case_argument("cycle", 3) == 0 && case_hold_wr) begin
                        // the result waits at the walker output
                        value = case_argument("status", 3);
                        start = $time;
                        found = 1'b0;
                        while (!found && $time - start < 50000) begin
                            @(negedge core_clk);
                            found = probe_wr_valid && probe_wr_vpn == (case_va(page) >> 12) &&
                                    probe_wr_status == (value == "retry" ? 2'd2 : value == "fault" ? 2'd1 : 2'd0);
                        end
                        if (!found) error("the walker held no such result for the page");
                    end else if (kind == "step:" && actor == "walker" && action == "result" &&
                                 case_argument("cycle", 3) == 0) begin
                        value = case_argument("status", 3);
                        case_wait_event(2, page, value == "retry" ? 2'd2 : value == "fault" ? 2'd1 : 2'd0,
                                        found);
                        if (!found) error("the walker gave no such result for the page");
                    end else if (kind == "step:" && actor == "l2" && action == "wait" &&
                                 case_token[3] == "scan_done") begin
                        case_wait_event(3, page, 2'd0, found);
                        if (!found) error("the L2 scan did not end");
                    end else
                        case_skip(case_line, kind == "step:", "no top-level action");
                end
                if (link_case_open) link_case_close;
                port_wait_idle(2, 100000);
                port_wait_idle(3, 100000);
                case_hold_dm = 1'b0;
                case_hold_ck = 8'd0;
                case_hold_wr = 1'b0;
                case_hold_wk = 1'b0;
                if (posted_write || posted_inv) begin
                    error("posted host packets were never answered");
                    case_collect_posted;
                end
                if (case_unsupported != 0) begin
                    $sformat(message, "%0d lines of the case cannot be run at the top level", case_unsupported);
                    error(message);
                end
            end
        end
    endtask
