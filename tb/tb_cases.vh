// ----------------------------------------------------------------------------
// tb_cases.vh  Replay of protocol model counterexample files
// ----------------------------------------------------------------------------

    // ========================================================================
    // Line tokens
    // ========================================================================

    localparam CASE_TOKENS = 12;

    reg  [8*256-1:0] case_line;
    reg  [8*64-1:0]  case_token [0:CASE_TOKENS-1];
    integer          case_count;

    // splits case_line, right-justified as $fgets leaves it, at blanks
    task case_tokenize(input integer length);
        integer    i;
        reg [7:0]  ch;
        reg        in_word;
        begin
            case_count = 0;
            in_word     = 1'b0;
            for (i = 0; i < CASE_TOKENS; i = i + 1) case_token[i] = 0;
            for (i = length - 1; i >= 0; i = i - 1) begin
                ch = case_line[8*i +: 8];
                if (ch == " " || ch == 8'h09 || ch == 8'h0A || ch == 8'h0D || ch == 8'h00) begin
                    if (in_word) case_count = case_count + 1;
                    in_word = 1'b0;
                end else if (case_count < CASE_TOKENS) begin
                    case_token[case_count] = {case_token[case_count][8*63-1:0], ch};
                    in_word = 1'b1;
                end
            end
            if (in_word && case_count < CASE_TOKENS) case_count = case_count + 1;
        end
    endtask

    // value of key=value among the tokens from index first on, or 0
    function [8*64-1:0] case_argument(input [8*64-1:0] key, input integer first);
        integer    t;
        integer    i;
        integer    split;
        reg [8*64-1:0] word;
        begin
            case_argument = 0;
            for (t = first; t < case_count; t = t + 1) begin
                word = case_token[t];
                split = -1;
                for (i = 63; i >= 0; i = i - 1)
                    if (split < 0 && word[8*i +: 8] == "=") split = i;
                if (split >= 0 && (word >> (8 * (split + 1))) == key)
                    case_argument = word & ((({8*64{1'b0}} | 1'b1) << (8 * split)) - 1);
            end
        end
    endfunction

    function integer case_number(input [8*64-1:0] text);
        integer i;
        begin
            case_number = 0;
            for (i = 63; i >= 0; i = i - 1)
                if (text[8*i +: 8] >= "0" && text[8*i +: 8] <= "9")
                    case_number = case_number * 10 + (text[8*i +: 8] - "0");
        end
    endfunction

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
                     reason, line >> 8);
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

    task case_forces_on;
        begin
            @(posedge core_clk);
            #2;
            force `TB_SUBSYSTEM.u_xbar.dm_ready =
                {dut.u_sdram1.cmd_ready, dut.u_sdram0.cmd_ready} & ~{2{case_hold_dm}} & {2{case_tick != 2'd3}};
            force dut.u_sdram0.cmd_valid =
                `TB_SUBSYSTEM.u_xbar.dm_valid[0] & ~case_hold_dm & (case_tick != 2'd3);
            force dut.u_sdram1.cmd_valid =
                `TB_SUBSYSTEM.u_xbar.dm_valid[1] & ~case_hold_dm & (case_tick != 2'd3);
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
    wire [7:0]  case_ck_valid    = `TB_SUBSYSTEM.ck_valid;
    wire [7:0]  probe_ck_ready    = `TB_SUBSYSTEM.ck_ready;
    wire [8*21-1:0] probe_ck_line = `TB_SUBSYSTEM.ck_line;
    wire [7:0]  probe_ck_write    = `TB_SUBSYSTEM.ck_write;
    wire [8*36-1:0] probe_lk_vpn  = `TB_SUBSYSTEM.lk_vpn;
    wire        probe_hm_accept   = `TB_SUBSYSTEM.hm_valid && `TB_SUBSYSTEM.hm_ready &&
                                    `TB_SUBSYSTEM.hm_write;
    wire        case_hm_dvalid   = `TB_SUBSYSTEM.hm_dvalid;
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
        end else if (arm_chunk_port >= 0 && case_ck_valid[arm_chunk_port] &&
                     probe_ck_ready[arm_chunk_port]) begin
            if (arm_chunk_dram) begin
                case_hold_dm   = 1'b1;
                arm_chunk_port = -1;
            end else
                arm_chunk_pending = 1'b1;
        end

        // chunks and lookups of the two case ports
        for (p = 2; p < 4; p = p + 1) begin
            fire = case_ck_valid[p] && probe_ck_ready[p] && !case_hold_ck[p];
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
        if (case_hm_dvalid) case_host_done_time = $time;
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
    // Replay
    // ========================================================================

    localparam CASE_LINES = 64;
    reg  [8*256-1:0] case_text   [0:CASE_LINES-1];
    integer          case_length [0:CASE_LINES-1];
    integer          case_total;

    // true when line n is a step or expect line
    function case_meaningful(input integer n);
        reg [7:0] first;
        begin
            first = case_text[n][8*(case_length[n]-1) +: 8];
            case_meaningful = case_length[n] > 1 && first != "#" && first != 8'h0A;
        end
    endfunction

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
        integer    handle;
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
            handle = $fopen(file_name, "r");
            if (handle == 0) begin
                $sformat(message, "cannot open %0s", file_name);
                error(message);
            end else begin
                case_total = 0;
                while (!$feof(handle) && case_total < CASE_LINES) begin
                    case_line = 0;
                    length = $fgets(case_line, handle);
                    if (length > 0) begin
                        case_text[case_total]   = case_line;
                        case_length[case_total] = length;
                        case_total = case_total + 1;
                    end
                end
                $fclose(handle);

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
                    if (case_count == 0 || case_line[8*(length-1) +: 8] == "#") begin
                    end else if (kind == "model:" || kind == "rule:") begin
                        $display("%0.1f ns  %0s: %0s", $realtime, current_test, case_line >> 8);
                    end else if (kind == "level:") begin
                        if (actor != "top") begin
                            $sformat(message, "the case names another bench: %0s", case_line >> 8);
                            error(message);
                        end
                    end else if (case_abandoned) begin
                        case_skip(case_line, 1'b1, "after a line not run");
                    end else if (actor == "peer" || actor == "fpga" || actor == "link") begin
                        case_skip(case_line, kind == "step:", "needs the RGMII peer");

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
