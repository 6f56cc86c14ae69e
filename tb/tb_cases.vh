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
    task case_skip(input [8*256-1:0] line, input is_step);
        begin
            case_unsupported = case_unsupported + 1;
            if (is_step) case_abandoned = 1'b1;
            $display("%0.1f ns  %0s: not run at the top level: %0s", $realtime, current_test, line >> 8);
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
    wire        probe_l2_inv_done = `TB_SUBSYSTEM.l2_inv_done;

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
        if (probe_wr_valid && probe_wr_ready) event_add(2, probe_wr_vpn, probe_wr_status);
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
    // Replay
    // ========================================================================

    task case_run(input [8*256-1:0] file_name);
        integer    handle;
        integer    length;
        integer    page;
        integer    port;
        integer    beats;
        integer    next_id;
        reg [47:0] pa;
        reg [31:0] status;
        reg [63:0] start;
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
                case_frames      = 0;
                case_unsupported = 0;
                case_abandoned   = 1'b0;
                next_id          = 1;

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

                while (!$feof(handle)) begin
                    case_line = 0;
                    length = $fgets(case_line, handle);
                    case_tokenize(length);
                    kind   = case_token[0];
                    actor  = case_token[1];
                    action = case_token[2];
                    if (case_count == 0 || case_line[8*(length-1) +: 8] == "#") begin
                    end else if (kind == "model:" || kind == "rule:") begin
                        $display("%0.1f ns  %0s: %0s", $realtime, current_test, case_line >> 8);
                    end else if (case_abandoned) begin
                        case_skip(case_line, 1'b1);
                    end else begin
                        page = case_number(case_argument("page", 3)) % CASE_PAGES;
                        port = (actor == "port1") ? 1 : 0;
                        if (kind == "step:" && actor == "host" && action == "map") begin
                            case_frame(case_argument("frame", 3), page, pa);
                            case_page_frame[page] = pa;
                            map_page(4, case_va(page), pa, 1'b1, 1'b1);
                            case_tables_open = 1'b1;
                        end else if (kind == "step:" && actor == "host" && action == "mem_write") begin
                            case_close_tables;
                            case_frame(case_argument("frame", 3), page, pa);
                            case_page_frame[page] = pa;
                            table_set(case_slot[page], leaf_descriptor(pa, 1'b1, 1'b1, 1'b1));
                            tables_flush;
                        end else if (kind == "step:" && actor == "host" &&
                                     (action == "inv_page" || action == "inv_all") &&
                                     case_argument("cycle", 3) == 0) begin
                            case_close_tables;
                            case_step_time = $time;
                            if (action == "inv_page") begin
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
                        end else if (kind == "step:" && (actor == "port0" || actor == "port1") &&
                                     (action == "read" || action == "write") &&
                                     case_argument("cycle", 3) == 0 &&
                                     case_argument("encode", 3) == 0) begin
                            case_close_tables;
                            beats = case_number(case_argument("len", 3));
                            if (beats == 0) beats = 8;
                            // a directed engine takes one burst at a time
                            if (port_outstanding[port + 2] != 0)
                                case_skip(case_line, 1'b1);
                            else begin
                                case_step_time = $time;
                                engine_issue(port, case_va(page) + 48'h40 * next_id, beats - 1,
                                             next_id[3:0], action == "write", 3'd3, 2'd1, engine_user(port));
                                next_id = next_id % 15 + 1;
                                wait_ns(200);
                            end
                        end else if (kind == "step:" && (actor == "port0" || actor == "port1") &&
                                     action == "wait" && case_token[3] == "done") begin
                            port_wait_idle(port + 2, 100000);
                        end else if (kind == "expect:" && (actor == "port0" || actor == "port1") &&
                                     action == "read" && case_argument("chunk", 3) == 0 &&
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
                        end else if (kind == "step:" && actor == "walker" && action == "wait" &&
                                     case_token[3] == "miss") begin
                            case_wait_event(0, page, 2'd0, found);
                            if (!found) error("the walker saw no miss for the page");
                        end else if (kind == "step:" && actor == "walker" && action == "read_descriptor") begin
                            case_wait_event(1, page, 2'd0, found);
                            if (!found) error("the walker read no level 3 descriptor of the page");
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
                            case_skip(case_line, kind == "step:");
                    end
                end
                $fclose(handle);
                port_wait_idle(2, 100000);
                port_wait_idle(3, 100000);
                if (case_unsupported != 0) begin
                    $sformat(message, "%0d lines of the case cannot be run at the top level", case_unsupported);
                    error(message);
                end
            end
        end
    endtask
