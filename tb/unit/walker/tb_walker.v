// ----------------------------------------------------------------------------
// tb_walker.v  Walker unit testbench with page tables in a memory model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_walker;

    parameter WALKS = 4;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam [1:0] STATUS_OK    = 2'd0,
                     STATUS_FAULT = 2'd1,
                     STATUS_RETRY = 2'd2;

    localparam [3:0] FAULT_NONE        = 4'd0,
                     FAULT_VWINDOW     = 4'd5,
                     FAULT_TRANSLATION = 4'd6,
                     FAULT_DESCRIPTOR  = 4'd7,
                     FAULT_ADDRESS     = 4'd8,
                     FAULT_OWINDOW     = 4'd10,
                     FAULT_CHANNEL     = 4'd13;

    localparam MEM_WORDS  = 131072;      // 1 MB of page tables
    localparam DRAM_PAGES = 36'h8000;    // 128 MB
    localparam PENDING    = 16;
    localparam ISSUE      = 256;
    localparam TIMEOUT    = 20000;

    // ------------------------------------------------------------------------
    // Clock, reset, DUT
    // ------------------------------------------------------------------------
    reg clk   = 1'b0;
    reg rst_n = 1'b0;
    always #5 clk = ~clk;

    reg          mr_valid = 1'b0;
    reg    [2:0] mr_port  = 3'd0;
    reg    [3:0] mr_ctx   = 4'd0;
    reg   [35:0] mr_vpn   = 36'd0;
    wire         wr_valid;
    reg          wr_ready = 1'b0;
    wire   [7:0] wr_ports;
    wire   [1:0] wr_status;
    wire         wr_fill;
    wire   [3:0] wr_ctx;
    wire  [35:0] wr_vpn;
    wire  [35:0] wr_ppn;
    wire         wr_block;
    wire         wr_from_block;
    wire         wr_read;
    wire         wr_write;
    wire   [3:0] wr_fault;
    wire   [1:0] wr_level;
    reg  [575:0] ctx_root_ppn = 576'd0;
    reg  [575:0] ctx_vbase    = 576'd0;
    reg  [575:0] ctx_vlimit   = 576'd0;
    reg  [575:0] ctx_obase    = 576'd0;
    reg  [575:0] ctx_olimit   = 576'd0;
    wire   [3:0] ctx_select;
    wire         wk_valid;
    reg          wk_ready  = 1'b0;
    wire  [26:3] wk_addr;
    wire   [3:0] wk_tag;
    reg          wk_rvalid = 1'b0;
    reg   [63:0] wk_rdata  = 64'd0;
    reg    [3:0] wk_rtag   = 4'd0;
    reg          wk_rerror = 1'b0;
    reg          inv_start = 1'b0;
    reg    [1:0] inv_kind  = 2'd0;
    reg    [3:0] inv_ctx   = 4'd0;
    reg   [35:0] inv_vpn   = 36'd0;
    wire         walk_inv_idle;
    wire         ev_walk;
    wire   [2:0] ev_walk_port;
    wire   [1:0] tr_valid;
    wire [111:0] tr_rec;

    barbet_walker #(
        .WALKS (WALKS)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .mr_valid      (mr_valid),
        .mr_port       (mr_port),
        .mr_ctx        (mr_ctx),
        .mr_vpn        (mr_vpn),
        .wr_valid      (wr_valid),
        .wr_ready      (wr_ready),
        .wr_ports      (wr_ports),
        .wr_status     (wr_status),
        .wr_fill       (wr_fill),
        .wr_ctx        (wr_ctx),
        .wr_vpn        (wr_vpn),
        .wr_ppn        (wr_ppn),
        .wr_block      (wr_block),
        .wr_from_block (wr_from_block),
        .wr_read       (wr_read),
        .wr_write      (wr_write),
        .wr_fault      (wr_fault),
        .wr_level      (wr_level),
        .ctx_select    (ctx_select),
        .ctx_root_ppn  (ctx_root_ppn[ctx_select*36 +: 36]),
        .ctx_vbase     (ctx_vbase[ctx_select*36 +: 36]),
        .ctx_vlimit    (ctx_vlimit[ctx_select*36 +: 36]),
        .ctx_obase     (ctx_obase[ctx_select*36 +: 36]),
        .ctx_olimit    (ctx_olimit[ctx_select*36 +: 36]),
        .wk_valid      (wk_valid),
        .wk_ready      (wk_ready),
        .wk_addr       (wk_addr),
        .wk_tag        (wk_tag),
        .wk_rvalid     (wk_rvalid),
        .wk_rdata      (wk_rdata),
        .wk_rtag       (wk_rtag),
        .wk_rerror     (wk_rerror),
        .inv_start     (inv_start),
        .inv_kind      (inv_kind),
        .inv_ctx       (inv_ctx),
        .inv_vpn       (inv_vpn),
        .walk_inv_idle (walk_inv_idle),
        .ev_walk       (ev_walk),
        .ev_walk_port  (ev_walk_port),
        .tr_valid      (tr_valid),
        .tr_rec        (tr_rec)
    );

    // ------------------------------------------------------------------------
    // Page table memory, written by the sequence only
    // ------------------------------------------------------------------------
    reg [63:0] mem [0:MEM_WORDS-1];
    reg [23:0] error_word = 24'hffffff;    // word that returns a read error
    integer    next_table = 1;             // next free 4 KB table

    function [8:0] level_index;
        input [1:0]  level;
        input [35:0] vpn;
        begin
            case (level)
                2'd0:    level_index = vpn[35:27];
                2'd1:    level_index = vpn[26:18];
                2'd2:    level_index = vpn[17:9];
                default: level_index = vpn[8:0];
            endcase
        end
    endfunction

    function [63:0] read_word;
        input [35:0] word;
        begin
            if (word < MEM_WORDS)
                read_word = mem[word];
            else
                read_word = 64'd0;
        end
    endfunction

    function [63:0] table_desc;
        input [35:0] ppn;
        begin
            table_desc = {16'd0, ppn, 8'd0, 4'b0011};
        end
    endfunction

    function [63:0] page_desc;
        input [35:0] ppn;
        input        r;
        input        w;
        begin
            page_desc = {16'd0, ppn, 8'd0, w, r, 2'b11};
        end
    endfunction

    function [63:0] block_desc;
        input [35:0] ppn;
        input        r;
        input        w;
        begin
            block_desc = {16'd0, ppn[35:9], 9'd0, 8'd0, w, r, 2'b01};
        end
    endfunction

    function [35:0] root_of;
        input [3:0] ctx;
        begin
            root_of = ctx_root_ppn[ctx*36 +: 36];
        end
    endfunction

    // Word address of the descriptor at a level, building tables above it
    function [35:0] desc_word;
        input [3:0]  ctx;
        input [35:0] vpn;
        input [1:0]  level;
        reg   [35:0] table_ppn;
        integer      l;
        begin
            table_ppn = root_of(ctx);
            for (l = 0; l < level; l = l + 1) begin
                if (!mem[table_ppn * 512 + level_index(l, vpn)][0]) begin
                    mem[table_ppn * 512 + level_index(l, vpn)] = table_desc(next_table);
                    next_table = next_table + 1;
                end
                table_ppn = mem[table_ppn * 512 + level_index(l, vpn)][47:12];
            end
            desc_word = table_ppn * 512 + level_index(level, vpn);
        end
    endfunction

    task set_desc;
        input [3:0]  ctx;
        input [35:0] vpn;
        input [1:0]  level;
        input [63:0] value;
        reg   [35:0] word;
        begin
            word      = desc_word(ctx, vpn, level);
            mem[word] = value;
        end
    endtask

    task new_context;
        input [3:0]  ctx;
        input [35:0] vbase;
        input [35:0] vlimit;
        input [35:0] obase;
        input [35:0] olimit;
        begin
            ctx_root_ppn[ctx*36 +: 36] = next_table;
            next_table                 = next_table + 1;
            ctx_vbase[ctx*36 +: 36]    = vbase;
            ctx_vlimit[ctx*36 +: 36]   = vlimit;
            ctx_obase[ctx*36 +: 36]    = obase;
            ctx_olimit[ctx*36 +: 36]   = olimit;
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference walk
    // ------------------------------------------------------------------------
    reg  [1:0] ref_status;
    reg  [3:0] ref_fault;
    reg  [1:0] ref_level;
    reg [35:0] ref_ppn;
    reg        ref_read;
    reg        ref_write;
    reg        ref_block;
    reg        ref_from_block;

    task reference_walk;
        input [3:0]  ctx;
        input [35:0] vpn;
        reg   [35:0] vbase, vlimit, obase, olimit, table_ppn, word, out, first, last;
        reg   [63:0] d;
        reg          done;
        integer      l;
        begin
            vbase  = ctx_vbase[ctx*36 +: 36];
            vlimit = ctx_vlimit[ctx*36 +: 36];
            obase  = ctx_obase[ctx*36 +: 36];
            olimit = ctx_olimit[ctx*36 +: 36];
            ref_status     = STATUS_FAULT;
            ref_fault      = FAULT_NONE;
            ref_level      = 2'd0;
            ref_ppn        = 36'd0;
            ref_read       = 1'b0;
            ref_write      = 1'b0;
            ref_block      = 1'b0;
            ref_from_block = 1'b0;
            done           = 1'b0;
            table_ppn      = root_of(ctx);
            if (vpn < vbase || vpn > vlimit) begin
                ref_fault = FAULT_VWINDOW;
                done      = 1'b1;
            end else if (table_ppn >= DRAM_PAGES) begin
                ref_fault = FAULT_ADDRESS;
                done      = 1'b1;
            end
            for (l = 0; l < 4; l = l + 1)
                if (!done) begin
                    ref_level = l;
                    word      = table_ppn * 512 + level_index(l, vpn);
                    d         = read_word(word);
                    done      = 1'b1;
                    if (word[23:0] == error_word && word < 36'h1000000)
                        ref_fault = FAULT_CHANNEL;
                    else if (!d[0])
                        ref_fault = FAULT_TRANSLATION;
                    else if (d[11:4] != 0 || d[63:48] != 0)
                        ref_fault = FAULT_DESCRIPTOR;
                    else if (!d[1] && l != 2)
                        ref_fault = FAULT_DESCRIPTOR;
                    else if (d[1] && l < 3 && (d[2] || d[3]))
                        ref_fault = FAULT_DESCRIPTOR;
                    else if (!d[1] && d[20:12] != 0)
                        ref_fault = FAULT_DESCRIPTOR;
                    else if (d[1] && l < 3 && d[47:12] >= DRAM_PAGES)
                        ref_fault = FAULT_ADDRESS;
                    else if (d[1] && l < 3) begin
                        table_ppn = d[47:12];
                        done      = 1'b0;
                    end else begin
                        ref_from_block = !d[1];
                        out            = d[1] ? d[47:12] : {d[47:21], vpn[8:0]};
                        if (out < obase || out > olimit || out >= DRAM_PAGES) begin
                            ref_fault      = FAULT_OWINDOW;
                            ref_from_block = 1'b0;
                        end else begin
                            ref_status = STATUS_OK;
                            ref_ppn    = out;
                            ref_read   = d[2];
                            ref_write  = d[3];
                            first      = {d[47:21], 9'd0};
                            last       = {d[47:21], 9'h1ff};
                            ref_block  = !d[1] &&
                                         {vpn[35:9], 9'd0} >= vbase && {vpn[35:9], 9'h1ff} <= vlimit &&
                                         first >= obase && last <= olimit && last < DRAM_PAGES;
                        end
                    end
                end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence controls, written only by the sequence at the falling edge
    // ------------------------------------------------------------------------
    reg        mem_hold          = 1'b0;
    integer    mem_latency_max   = 40;
    integer    ready_percent     = 80;
    integer    result_percent    = 80;
    reg        auto_retry        = 1'b1;
    integer    inv_requests      = 0;
    reg  [1:0] request_kind      = 2'd0;
    reg  [3:0] request_ctx       = 4'd0;
    reg [35:0] request_vpn       = 36'd0;
    integer    issue_tail        = 0;
    reg        issue_force [0:ISSUE-1];
    reg  [2:0] issue_port  [0:ISSUE-1];
    reg  [3:0] issue_ctx   [0:ISSUE-1];
    reg [35:0] issue_vpn   [0:ISSUE-1];
    integer    sequence_errors   = 0;

    // ------------------------------------------------------------------------
    // Memory model: random ready, random latency, out-of-order returns
    // ------------------------------------------------------------------------
    reg        pend_valid [0:PENDING-1];
    reg  [3:0] pend_tag   [0:PENDING-1];
    reg [23:0] pend_word  [0:PENDING-1];
    reg [63:0] pend_data  [0:PENDING-1];    // read when the request is taken
    integer    pend_due   [0:PENDING-1];
    reg  [3:0] pend_order [0:PENDING-1];
    integer    cycle          = 0;
    integer    stall          = 0;   // cycles without a result, work pending
    integer    stall_max      = 0;
    integer    memory_errors  = 0;
    integer    reads          = 0;
    integer    outstanding    = 0;
    integer    max_outstanding = 0;
    integer    out_of_order   = 0;
    integer    e, best;
    reg [15:0] tag_busy;
    reg        placed;
    integer    issued_serial = 0;
    integer    returned_serial = 0;
    integer    pend_serial [0:PENDING-1];

    task memory_fail;
        input [8*64-1:0] text;
        begin
            memory_errors = memory_errors + 1;
            if (memory_errors < 20)
                $display("ERROR cycle %0d: %0s", cycle, text);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            wk_ready  <= 1'b0;
            wk_rvalid <= 1'b0;
            tag_busy   = 16'd0;
            for (e = 0; e < PENDING; e = e + 1)
                pend_valid[e] = 1'b0;
        end else begin
            // Accept a read
            if (wk_valid && wk_ready) begin
                reads = reads + 1;
                if (wk_tag >= WALKS)
                    memory_fail("tag beyond the walk slots");
                if (tag_busy[wk_tag])
                    memory_fail("second read outstanding for one walk slot");
                tag_busy[wk_tag] = 1'b1;
                placed = 1'b0;
                for (e = 0; e < PENDING; e = e + 1)
                    if (!placed && !pend_valid[e]) begin
                        placed         = 1'b1;
                        pend_valid[e]  = 1'b1;
                        pend_tag[e]    = wk_tag;
                        pend_word[e]   = wk_addr;
                        pend_data[e]   = read_word({12'd0, wk_addr});
                        pend_due[e]    = cycle + 2 + ($urandom % mem_latency_max);
                        pend_serial[e] = issued_serial;
                        issued_serial  = issued_serial + 1;
                    end
                outstanding = outstanding + 1;
                if (outstanding > max_outstanding)
                    max_outstanding = outstanding;
            end
            wk_ready <= ($urandom % 100) < ready_percent;

            // Return one due read, picked at random among the due ones
            wk_rvalid <= 1'b0;
            best = -1;
            if (!mem_hold)
                for (e = 0; e < PENDING; e = e + 1)
                    if (pend_valid[e] && pend_due[e] <= cycle && (best < 0 || ($urandom % 2) == 0))
                        best = e;
            if (best >= 0) begin
                pend_valid[best]  = 1'b0;
                tag_busy[pend_tag[best]] = 1'b0;
                outstanding       = outstanding - 1;
                if (pend_serial[best] < returned_serial)
                    out_of_order = out_of_order + 1;
                returned_serial   = pend_serial[best];
                wk_rvalid        <= 1'b1;
                wk_rtag          <= pend_tag[best];
                wk_rdata         <= pend_data[best];
                wk_rerror        <= pend_word[best] == error_word;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port side: misses, results, checks
    // ------------------------------------------------------------------------
    // Misses answered RETRY wait in a ring until the sequence issues them
    reg  [2:0] again_port [0:63];
    reg  [3:0] again_ctx  [0:63];
    reg [35:0] again_vpn  [0:63];
    integer    again_tail = 0;
    integer    again_head = 0;

    // Eight tracked misses per port, so a fifth sent on purpose is tracked
    reg        out_valid [0:63];
    reg  [3:0] out_ctx   [0:63];
    reg [35:0] out_vpn   [0:63];
    integer    out_time  [0:63];
    integer    issue_head     = 0;
    integer    port_errors    = 0;
    integer    results        = 0;
    integer    retries        = 0;
    integer    merged_results = 0;
    integer    walks          = 0;
    integer    ok_results     = 0;
    integer    fault_results  = 0;
    integer    retry_port [0:7];
    integer    inv_served     = 0;
    integer    fills_traced   = 0;
    integer    p, i, slot, count, bits;
    reg        found;
    reg        busy_port;

    task port_fail;
        input [8*64-1:0] text;
        begin
            port_errors = port_errors + 1;
            if (port_errors < 20)
                $display("ERROR cycle %0d: %0s (ctx %0d vpn %h status %0d fault %0d)",
                         cycle, text, wr_ctx, wr_vpn, wr_status, wr_fault);
        end
    endtask

    // Trace records: a walk start with every counted walk, a fill one
    // cycle after each result with a fill is taken outside inv_start.
    reg        fill_taken = 1'b0;
    reg  [3:0] fill_ctx;
    reg [35:0] fill_vpn;

    always @(posedge clk) begin
        fill_taken <= rst_n && wr_valid && wr_ready && wr_fill && !inv_start;
        fill_ctx   <= wr_ctx;
        fill_vpn   <= wr_vpn;
        if (rst_n) begin
            if (tr_valid[0] != ev_walk ||
                (ev_walk && (tr_rec[55:52] != 4'd4 || tr_rec[51:49] != ev_walk_port ||
                             tr_rec[5:0] != 6'd0)))
                port_fail("walk start trace record");
            if (tr_valid[1] != fill_taken ||
                (fill_taken && tr_rec[111:56] != {4'd5, tr_rec[107:105], 5'd0, fill_ctx,
                                                  fill_vpn[33:0], 6'd0}))
                port_fail("fill trace record");
            if (tr_valid[1])
                fills_traced = fills_traced + 1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            mr_valid <= 1'b0;
            wr_ready <= 1'b0;
            for (i = 0; i < 64; i = i + 1)
                out_valid[i] = 1'b0;
            for (i = 0; i < 8; i = i + 1)
                retry_port[i] = 0;
            again_tail = 0;
        end else begin
            if (ev_walk)
                walks = walks + 1;

            // Results
            if (wr_valid && wr_ready) begin
                results = results + 1;
                bits    = 0;
                if (wr_ports == 8'd0)
                    port_fail("result with no port");
                if (wr_status == STATUS_RETRY) begin
                    retries = retries + 1;
                    if (wr_fill)
                        port_fail("RETRY with fill");
                end else begin
                    reference_walk(wr_ctx, wr_vpn);
                    if (wr_status != ref_status || wr_fault != ref_fault ||
                        (wr_status == STATUS_FAULT && wr_level != ref_level))
                        port_fail("status, fault or level differs from the reference walk");
                    if (wr_status == STATUS_OK &&
                        (wr_ppn != ref_ppn || wr_read != ref_read || wr_write != ref_write ||
                         wr_block != ref_block || wr_from_block != ref_from_block))
                        port_fail("translation differs from the reference walk");
                    if (wr_fill != (wr_status == STATUS_OK))
                        port_fail("fill flag wrong");
                    if (wr_status == STATUS_OK)
                        ok_results = ok_results + 1;
                    else
                        fault_results = fault_results + 1;
                end
                for (p = 0; p < 8; p = p + 1)
                    if (wr_ports[p]) begin
                        bits  = bits + 1;
                        found = 1'b0;
                        for (i = 0; i < 8; i = i + 1)
                            if (!found && out_valid[p*8+i] && out_ctx[p*8+i] == wr_ctx &&
                                out_vpn[p*8+i] == wr_vpn) begin
                                found = 1'b1;
                                slot  = p*8 + i;
                            end
                        if (!found) begin
                            port_fail("result for a port that is not waiting");
                        end else begin
                            out_valid[slot] = 1'b0;
                            if (wr_status == STATUS_RETRY) begin
                                retry_port[p] = retry_port[p] + 1;
                                if (auto_retry) begin
                                    again_port[again_tail % 64] = p;
                                    again_ctx[again_tail % 64]  = wr_ctx;
                                    again_vpn[again_tail % 64]  = wr_vpn;
                                    again_tail = again_tail + 1;
                                end
                            end
                        end
                    end
                if (bits > 1)
                    merged_results = merged_results + 1;
            end
            wr_ready <= ($urandom % 100) < result_percent;

            // Liveness
            for (i = 0; i < 64; i = i + 1)
                if (out_valid[i] && cycle - out_time[i] > TIMEOUT) begin
                    $display("ERROR cycle %0d: miss not answered (port %0d ctx %0d vpn %h)",
                             cycle, i / 8, out_ctx[i], out_vpn[i]);
                    port_errors  = port_errors + 1;
                    out_valid[i] = 1'b0;
                end

            // Invalidation
            inv_start <= 1'b0;
            if (inv_requests != inv_served) begin
                inv_served  = inv_served + 1;
                inv_start  <= 1'b1;
                inv_kind   <= request_kind;
                inv_ctx    <= request_ctx;
                inv_vpn    <= request_vpn;
            end

            // Next miss: a port holds at most four, except on purpose
            mr_valid <= 1'b0;
            if (issue_head != issue_tail) begin
                p     = issue_port[issue_head % ISSUE];
                count = 0;
                for (i = 0; i < 8; i = i + 1)
                    if (out_valid[p*8+i])
                        count = count + 1;
                busy_port = 1'b0;
                for (i = 0; i < 8; i = i + 1)
                    if (out_valid[p*8+i] && out_ctx[p*8+i] == issue_ctx[issue_head % ISSUE] &&
                        out_vpn[p*8+i] == issue_vpn[issue_head % ISSUE])
                        busy_port = 1'b1;
                if ((count < 4 || issue_force[issue_head % ISSUE]) && !busy_port) begin
                    found = 1'b0;
                    for (i = 0; i < 8; i = i + 1)
                        if (!found && !out_valid[p*8+i]) begin
                            found            = 1'b1;
                            out_valid[p*8+i] = 1'b1;
                            out_ctx[p*8+i]   = issue_ctx[issue_head % ISSUE];
                            out_vpn[p*8+i]   = issue_vpn[issue_head % ISSUE];
                            out_time[p*8+i]  = cycle;
                        end
                    mr_valid   <= 1'b1;
                    mr_port    <= p;
                    mr_ctx     <= issue_ctx[issue_head % ISSUE];
                    mr_vpn     <= issue_vpn[issue_head % ISSUE];
                    issue_head  = issue_head + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    task seq_fail;
        input [8*72-1:0] text;
        begin
            sequence_errors = sequence_errors + 1;
            $display("ERROR cycle %0d: %0s", cycle, text);
        end
    endtask

    task wait_cycles;
        input integer n;
        integer k;
        begin
            for (k = 0; k < n; k = k + 1)
                @(negedge clk);
        end
    endtask

    task miss;
        input [2:0]  port;
        input [3:0]  ctx;
        input [35:0] vpn;
        begin
            issue_force[issue_tail % ISSUE] = 1'b0;
            issue_port[issue_tail % ISSUE]  = port;
            issue_ctx[issue_tail % ISSUE]   = ctx;
            issue_vpn[issue_tail % ISSUE]   = vpn;
            issue_tail = issue_tail + 1;
        end
    endtask

    task forced_miss;
        input [2:0]  port;
        input [3:0]  ctx;
        input [35:0] vpn;
        begin
            miss(port, ctx, vpn);
            issue_force[(issue_tail - 1) % ISSUE] = 1'b1;
        end
    endtask

    task invalidate;
        input [1:0]  kind;
        input [3:0]  ctx;
        input [35:0] vpn;
        begin
            request_kind = kind;
            request_ctx  = ctx;
            request_vpn  = vpn;
            inv_requests = inv_requests + 1;
            @(negedge clk);
        end
    endtask

    // Requeued misses are moved to the issue list by the sequence
    task flush_requeue;
        begin
            while (again_head != again_tail) begin
                miss(again_port[again_head % 64], again_ctx[again_head % 64], again_vpn[again_head % 64]);
                again_head = again_head + 1;
            end
        end
    endtask

    function idle;
        input dummy;
        integer k;
        begin
            idle = issue_head == issue_tail && !mr_valid && !wr_valid && outstanding == 0 &&
                   inv_requests == inv_served && walk_inv_idle;
            for (k = 0; k < 64; k = k + 1)
                if (out_valid[k])
                    idle = 1'b0;
            if (again_head != again_tail)
                idle = 1'b0;
        end
    endfunction

    task wait_idle;
        integer limit;
        begin
            limit = cycle + 50000;
            @(negedge clk);
            while (!idle(1'b0) && cycle < limit) begin
                flush_requeue;
                @(negedge clk);
            end
            if (cycle >= limit)
                seq_fail("bench did not go idle");
            wait_cycles(10);
        end
    endtask

    // One miss from port 0, counting descriptor reads and walks
    integer reads_before, walks_before, results_before, retries_before;
    integer case_reads, case_walks;

    task one_miss;
        input [3:0]  ctx;
        input [35:0] vpn;
        begin
            @(negedge clk);
            reads_before = reads;
            walks_before = walks;
            miss(3'd0, ctx, vpn);
            wait_idle;
            case_reads = reads - reads_before;
            case_walks = walks - walks_before;
        end
    endtask

    // A miss whose result must be the given fault at the given level
    task expect_fault;
        input [3:0]  ctx;
        input [35:0] vpn;
        input [3:0]  fault;
        input [1:0]  level;
        begin
            reference_walk(ctx, vpn);
            if (ref_fault != fault || ref_level != level) begin
                $display("       vpn %h reference fault %0d level %0d", vpn, ref_fault, ref_level);
                seq_fail("bench set-up does not give the intended fault");
            end
            one_miss(ctx, vpn);
        end
    endtask

    task expect_reads;
        input integer n;
        begin
            if (case_reads != n) begin
                $display("       %0d descriptor reads, %0d expected", case_reads, n);
                seq_fail("descriptor read count");
            end
        end
    endtask

    integer    k, n, errors, w;
    reg [35:0] vpn_a, vpn_b;
    reg [63:0] saved_desc;

    initial begin
        for (k = 0; k < MEM_WORDS; k = k + 1)
            mem[k] = 64'd0;
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_walker.vcd");
            $dumpvars(0, tb_walker);
        end

        // --------------------------------------------------------------------
        // Contexts and tables
        // --------------------------------------------------------------------
        // Context 1 has open windows, context 2 narrow ones, context 3 a root
        // beyond DRAM, context 4 is for merges and random traffic.
        new_context(4'd1, 36'd0, 36'hf_ffff_ffff, 36'd0, 36'hf_ffff_ffff);
        new_context(4'd2, 36'h0_0010_0000, 36'h0_0010_0eff, 36'h0000_1000, 36'h0000_13ff);
        new_context(4'd3, 36'd0, 36'hf_ffff_ffff, 36'd0, 36'hf_ffff_ffff);
        ctx_root_ppn[3*36 +: 36] = 36'h0_0001_0000;
        new_context(4'd4, 36'd0, 36'hf_ffff_ffff, 36'd0, 36'h0000_7fff);
        new_context(4'd5, 36'd0, 36'hf_ffff_ffff, 36'h0000_1100, 36'h0000_7fff);

        // Pages of context 1: a run in one level 3 table and pages further up
        for (k = 0; k < 16; k = k + 1)
            set_desc(4'd1, 36'h0_0000_0100 + k, 2'd3, page_desc(36'h0_0000_2000 + k * 3, k % 2, k % 3 == 0));
        set_desc(4'd1, 36'h0_0000_0400, 2'd3, page_desc(36'h0_0000_3000, 1'b1, 1'b1));
        set_desc(4'd1, 36'h0_0004_0000, 2'd3, page_desc(36'h0_0000_3001, 1'b1, 1'b0));
        set_desc(4'd1, 36'h0_0800_0000, 2'd3, page_desc(36'h0_0000_3002, 1'b0, 1'b1));

        // Blocks of context 1 and 2
        set_desc(4'd1, 36'h0_0000_0a00, 2'd2, block_desc(36'h0_0000_4000, 1'b1, 1'b1));
        set_desc(4'd2, 36'h0_0010_0000, 2'd2, block_desc(36'h0_0000_1000, 1'b1, 1'b0));
        set_desc(4'd2, 36'h0_0010_0e00, 2'd2, block_desc(36'h0_0000_1200, 1'b1, 1'b0));
        set_desc(4'd1, 36'h0_0000_0c00, 2'd2, block_desc(36'h0_0000_7e00, 1'b1, 1'b0));
        set_desc(4'd1, 36'h0_0000_0e00, 2'd2, block_desc(36'h0_0000_8000, 1'b1, 1'b0));
        set_desc(4'd5, 36'h0_0000_0200, 2'd2, block_desc(36'h0_0000_1000, 1'b0, 1'b1));

        // Faults of context 1, one region each
        set_desc(4'd1, 36'h0_1000_0000, 2'd0, 64'd0);                                   // TRANSLATION L0
        set_desc(4'd1, 36'h0_1800_0000, 2'd0, table_desc(36'h0_0001_0000));             // ADDRESS L0 table
        set_desc(4'd1, 36'h0_2000_0000, 2'd0, table_desc(next_table) | 64'h10);         // DESCRIPTOR L0 reserved
        set_desc(4'd1, 36'h0_2800_0000, 2'd0, {16'd0, 36'h0_0000_2000, 8'd0, 4'b0001}); // DESCRIPTOR L0 block
        set_desc(4'd1, 36'h0_3000_0000, 2'd1, 64'd0);                                   // TRANSLATION L1
        set_desc(4'd1, 36'h0_3004_0000, 2'd1, table_desc(next_table) | 64'h4);          // DESCRIPTOR L1 read bit
        set_desc(4'd1, 36'h0_3008_0000, 2'd1, table_desc(36'h0_0008_0000));             // ADDRESS L1
        set_desc(4'd1, 36'h0_300c_0000, 2'd1, table_desc(next_table) | 64'h1000_0000_0000_0000); // DESCRIPTOR L1 high
        set_desc(4'd1, 36'h0_3010_0000, 2'd2, 64'd0);                                   // TRANSLATION L2
        set_desc(4'd1, 36'h0_3010_0200, 2'd2, block_desc(36'h0_0000_2000, 1'b1, 1'b1) | 64'h1000); // DESCRIPTOR L2 misaligned block
        set_desc(4'd1, 36'h0_3010_0400, 2'd2, table_desc(36'h0_0000_8000));             // ADDRESS L2
        set_desc(4'd1, 36'h0_3010_0600, 2'd3, 64'd0);                                   // TRANSLATION L3
        set_desc(4'd1, 36'h0_3010_0601, 2'd3, page_desc(36'h0_0000_2000, 1'b1, 1'b1) & ~64'h2); // DESCRIPTOR L3 table bit
        set_desc(4'd1, 36'h0_3010_0602, 2'd3, page_desc(36'h0_0000_2000, 1'b1, 1'b1) | 64'h80); // DESCRIPTOR L3 reserved
        set_desc(4'd1, 36'h0_3010_0603, 2'd3, page_desc(36'h0_0000_8000, 1'b1, 1'b1));  // OWINDOW L3 beyond DRAM
        set_desc(4'd1, 36'h0_3010_0604, 2'd3, page_desc(36'h0_0000_2000, 1'b1, 1'b1));  // CHANNEL L3
        set_desc(4'd2, 36'h0_0010_0400, 2'd3, page_desc(36'h0_0000_1400, 1'b1, 1'b1));  // OWINDOW L3 above olimit
        set_desc(4'd2, 36'h0_0010_0401, 2'd3, page_desc(36'h0_0000_0fff, 1'b1, 1'b1));  // OWINDOW L3 below obase
        set_desc(4'd2, 36'h0_0010_0402, 2'd3, page_desc(36'h0_0000_13ff, 1'b1, 1'b1));  // last page of the window

        // Pages of context 4
        for (k = 0; k < 64; k = k + 1)
            set_desc(4'd4, 36'h0_0000_1000 + k * 37, 2'd3, page_desc(36'h0_0000_5000 + k, 1'b1, k % 2));

        wait_cycles(4);
        rst_n = 1'b1;
        wait_cycles(4);
        if (!walk_inv_idle)
            seq_fail("walk_inv_idle low after reset");

        // --------------------------------------------------------------------
        // Four-level walks and the walk cache
        // --------------------------------------------------------------------
        one_miss(4'd1, 36'h0_0000_0100);
        expect_reads(4);
        if (case_walks != 1)
            seq_fail("walk not counted");
        one_miss(4'd1, 36'h0_0000_0101);
        expect_reads(1);
        one_miss(4'd1, 36'h0_0000_0400);
        expect_reads(2);
        one_miss(4'd1, 36'h0_0004_0000);
        expect_reads(3);
        one_miss(4'd1, 36'h0_0800_0000);
        expect_reads(4);
        one_miss(4'd1, 36'h0_0000_0102);
        expect_reads(1);
        $display("four-level walks and walk cache: done");

        // --------------------------------------------------------------------
        // 2 MB blocks and the window rule
        // --------------------------------------------------------------------
        one_miss(4'd1, 36'h0_0000_0a05);
        expect_reads(1);
        one_miss(4'd1, 36'h0_0000_0bff);           // same block, from the walk cache
        expect_reads(0);
        one_miss(4'd1, 36'h0_0000_0c10);           // block reaching the end of DRAM
        one_miss(4'd1, 36'h0_0000_0e10);           // block beyond DRAM
        one_miss(4'd2, 36'h0_0010_0003);           // block inside both windows
        one_miss(4'd2, 36'h0_0010_0e05);           // block half outside the windows
        one_miss(4'd2, 36'h0_0010_0eff);
        expect_fault(4'd5, 36'h0_0000_02a0, FAULT_OWINDOW, 2'd2);   // block across obase
        one_miss(4'd5, 36'h0_0000_03a0);
        reference_walk(4'd5, 36'h0_0000_03a0);
        if (ref_block || !ref_from_block || ref_status != STATUS_OK)
            seq_fail("bench set-up: block across the output window");
        reference_walk(4'd2, 36'h0_0010_0003);
        if (!ref_block)
            seq_fail("bench set-up: block inside both windows");
        reference_walk(4'd2, 36'h0_0010_0e05);
        if (ref_block || !ref_from_block)
            seq_fail("bench set-up: block half outside the windows");
        $display("blocks: done");

        // --------------------------------------------------------------------
        // Faults
        // --------------------------------------------------------------------
        expect_fault(4'd1, 36'h0_1000_0000, FAULT_TRANSLATION, 2'd0);
        expect_fault(4'd1, 36'h0_1800_0000, FAULT_ADDRESS,     2'd0);
        expect_fault(4'd1, 36'h0_2000_0000, FAULT_DESCRIPTOR,  2'd0);
        expect_fault(4'd1, 36'h0_2800_0000, FAULT_DESCRIPTOR,  2'd0);
        expect_fault(4'd1, 36'h0_3000_0000, FAULT_TRANSLATION, 2'd1);
        expect_fault(4'd1, 36'h0_3004_0000, FAULT_DESCRIPTOR,  2'd1);
        expect_fault(4'd1, 36'h0_3008_0000, FAULT_ADDRESS,     2'd1);
        expect_fault(4'd1, 36'h0_300c_0000, FAULT_DESCRIPTOR,  2'd1);
        expect_fault(4'd1, 36'h0_3010_0000, FAULT_TRANSLATION, 2'd2);
        expect_fault(4'd1, 36'h0_3010_0200, FAULT_DESCRIPTOR,  2'd2);
        expect_fault(4'd1, 36'h0_3010_0400, FAULT_ADDRESS,     2'd2);
        expect_fault(4'd1, 36'h0_3010_0600, FAULT_TRANSLATION, 2'd3);
        expect_fault(4'd1, 36'h0_3010_0601, FAULT_DESCRIPTOR,  2'd3);
        expect_fault(4'd1, 36'h0_3010_0602, FAULT_DESCRIPTOR,  2'd3);
        expect_fault(4'd1, 36'h0_3010_0603, FAULT_OWINDOW,     2'd3);
        expect_fault(4'd2, 36'h0_0010_0400, FAULT_OWINDOW,     2'd3);
        expect_fault(4'd2, 36'h0_0010_0401, FAULT_OWINDOW,     2'd3);
        expect_fault(4'd2, 36'h0_000f_ffff, FAULT_VWINDOW,     2'd0);
        expect_reads(0);
        expect_fault(4'd2, 36'h0_0010_0f00, FAULT_VWINDOW,     2'd0);
        expect_reads(0);
        expect_fault(4'd3, 36'h0_0000_0100, FAULT_ADDRESS,     2'd0);
        expect_reads(0);
        one_miss(4'd2, 36'h0_0010_0402);
        @(negedge clk);
        error_word = desc_word(4'd1, 36'h0_3010_0604, 2'd3);
        expect_fault(4'd1, 36'h0_3010_0604, FAULT_CHANNEL,     2'd3);
        error_word = 24'hffffff;
        $display("faults: done");

        // --------------------------------------------------------------------
        // Merges from two ports
        // --------------------------------------------------------------------
        @(negedge clk);
        invalidate(2'd0, 4'd0, 36'd0);
        mem_hold     = 1'b1;
        reads_before = reads;
        walks_before = walks;
        n            = merged_results;
        miss(3'd2, 4'd4, 36'h0_0000_1000);
        miss(3'd5, 4'd4, 36'h0_0000_1000);
        wait_cycles(20);
        miss(3'd7, 4'd4, 36'h0_0000_1000);
        wait_cycles(20);
        mem_hold = 1'b0;
        wait_idle;
        if (walks - walks_before != 1 || reads - reads_before != 4)
            seq_fail("merged misses walked more than once");
        if (merged_results - n != 1)
            seq_fail("merged misses not answered in one result");
        $display("merges: done");

        // --------------------------------------------------------------------
        // Per-port cap, reserve and RETRY when full
        // --------------------------------------------------------------------
        // With the memory held, ports 0 and 1 take four MSHRs each, port 2
        // takes the last two shared ones, and its next miss is refused while
        // ports 3 to 7 still get their reserved MSHR.
        @(negedge clk);
        mem_hold       = 1'b1;
        auto_retry     = 1'b0;
        retries_before = retries;
        for (k = 0; k < 8; k = k + 1)
            retry_port[k] = 0;
        for (k = 0; k < 4; k = k + 1) begin
            miss(3'd0, 4'd4, 36'h0_0000_1000 + (k + 1) * 37);
            miss(3'd1, 4'd4, 36'h0_0000_1000 + (k + 5) * 37);
        end
        for (k = 0; k < 3; k = k + 1)
            miss(3'd2, 4'd4, 36'h0_0000_1000 + (k + 9) * 37);
        wait_cycles(40);
        if (retries != retries_before)
            seq_fail("RETRY before the MSHRs were full");
        forced_miss(3'd0, 4'd4, 36'h0_0000_1000 + 20 * 37);      // fifth of port 0
        miss(3'd2, 4'd4, 36'h0_0000_1000 + 21 * 37);             // no shared MSHR left
        for (k = 3; k < 8; k = k + 1)
            miss(k, 4'd4, 36'h0_0000_1000 + (k + 22) * 37);
        wait_cycles(40);
        if (retry_port[2] != 1)
            seq_fail("port 2 was not refused with the shared MSHRs in use");
        if (retries - retries_before != 2)
            seq_fail("refusals are not exactly the fifth of port 0 and the extra of port 2");
        for (k = 3; k < 8; k = k + 1)
            if (retry_port[k] != 0)
                seq_fail("a port was refused its reserved MSHR");
        @(negedge clk);
        mem_hold   = 1'b0;
        auto_retry = 1'b1;
        wait_idle;
        $display("cap and reserve: done");

        // --------------------------------------------------------------------
        // Invalidation marking with a walk in flight
        // --------------------------------------------------------------------
        @(negedge clk);
        invalidate(2'd0, 4'd0, 36'd0);
        wait_idle;
        @(negedge clk);
        mem_hold       = 1'b1;
        auto_retry     = 1'b0;
        retries_before = retries;
        reads_before   = reads;
        for (k = 0; k < 8; k = k + 1)
            retry_port[k] = 0;
        vpn_a = 36'h0_0000_1000 + 3 * 37;
        miss(3'd0, 4'd4, vpn_a);
        // Fill every walk slot and leave MSHRs waiting for dispatch
        for (k = 0; k < WALKS + 2; k = k + 1)
            miss(3'd1 + k % 6, 4'd4, 36'h0_0000_1000 + (k + 30) * 37);
        wait_cycles(40);
        if (reads == reads_before)
            seq_fail("no walk in flight");
        // The host remaps the page, then invalidates it
        set_desc(4'd4, vpn_a, 2'd3, page_desc(36'h0_0000_6000, 1'b1, 1'b1));
        invalidate(2'd2, 4'd4, vpn_a);
        @(negedge clk);
        if (walk_inv_idle)
            seq_fail("walk_inv_idle high with marked walks");
        // A later miss of the page must not merge into the marked MSHR
        miss(3'd7, 4'd4, vpn_a);
        wait_cycles(40);
        mem_hold = 1'b0;
        wait_cycles(400);
        if (!walk_inv_idle)
            seq_fail("walk_inv_idle still low after the marked walks ended");
        if (retry_port[0] != 1 || retry_port[7] != 0)
            seq_fail("marked walk answered wrong");
        if (retries - retries_before != WALKS + 3)
            seq_fail("every walk and MSHR at inv_start must answer RETRY");
        auto_retry = 1'b1;
        wait_idle;
        one_miss(4'd4, vpn_a);
        $display("invalidation marking: done");

        // Walk cache entries go with their context
        one_miss(4'd1, 36'h0_0000_0103);
        one_miss(4'd4, 36'h0_0000_1000 + 7 * 37);
        invalidate(2'd1, 4'd1, 36'd0);
        one_miss(4'd1, 36'h0_0000_0104);
        expect_reads(4);
        one_miss(4'd4, 36'h0_0000_1000 + 8 * 37);
        expect_reads(1);
        invalidate(2'd2, 4'd4, 36'h0_0000_1000);
        one_miss(4'd4, 36'h0_0000_1000 + 9 * 37);
        expect_reads(4);
        one_miss(4'd1, 36'h0_0000_0105);
        expect_reads(1);
        invalidate(2'd0, 4'd0, 36'd0);
        one_miss(4'd1, 36'h0_0000_0106);
        expect_reads(4);
        $display("walk cache invalidation: done");

        // A marked walk whose descriptor was read before the host replaced it
        // must neither go on nor leave the old table in the walk cache.
        vpn_a = 36'h0_0000_1000 + 40 * 37;
        vpn_b = 36'h0_0000_1000 + 41 * 37;
        @(negedge clk);
        mem_hold     = 1'b1;
        reads_before = reads;
        miss(3'd0, 4'd4, vpn_a);
        while (reads == reads_before)
            @(negedge clk);
        w    = desc_word(4'd4, vpn_a, 2'd0);
        saved_desc = mem[w];
        mem[w] = table_desc(next_table);
        next_table = next_table + 1;
        set_desc(4'd4, vpn_a, 2'd3, page_desc(36'h0_0000_6100, 1'b1, 1'b1));
        set_desc(4'd4, vpn_b, 2'd3, page_desc(36'h0_0000_6101, 1'b1, 1'b0));
        invalidate(2'd1, 4'd4, 36'd0);
        wait_cycles(20);
        mem_hold = 1'b0;
        wait_idle;
        one_miss(4'd4, vpn_b);
        reference_walk(4'd4, vpn_b);
        if (ref_ppn != 36'h0_0000_6101)
            seq_fail("bench set-up: remapped page");
        mem[w] = saved_desc;
        invalidate(2'd1, 4'd4, 36'd0);
        wait_idle;
        $display("marked walk with a replaced descriptor: done");

        // --------------------------------------------------------------------
        // Random traffic: out-of-order returns, merges, stalls, invalidations
        // --------------------------------------------------------------------
        @(negedge clk);
        mem_latency_max = 80;
        ready_percent   = 60;
        result_percent  = 50;
        max_outstanding = 0;
        out_of_order    = 0;
        for (n = 0; n < 1500; n = n + 1) begin
            k = $urandom % 10;
            case (k)
                0, 1, 2, 3: miss($urandom % 8, 4'd4, 36'h0_0000_1000 + ($urandom % 64) * 37);
                4, 5:       miss($urandom % 8, 4'd1, 36'h0_0000_0100 + $urandom % 16);
                6:          miss($urandom % 8, 4'd1, 36'h0_0000_0a00 + $urandom % 512);
                7:          miss($urandom % 8, 4'd2, 36'h0_0010_0000 + $urandom % 4096);
                8:          miss($urandom % 8, 4'd1, 36'h0_3010_0600 + $urandom % 6);
                default:    miss($urandom % 8, 4'd4, $urandom);
            endcase
            if (n % 300 == 299)
                invalidate($urandom % 3, $urandom % 5, 36'h0_0000_1000);
            wait_cycles($urandom % 4);
            flush_requeue;
            while (issue_tail - issue_head > 64) begin
                @(negedge clk);
                flush_requeue;
            end
        end
        wait_idle;
        $display("random traffic: %0d results, %0d OK, %0d faults, %0d RETRY, %0d merged",
                 results, ok_results, fault_results, retries, merged_results);
        $display("                %0d reads, at most %0d outstanding, %0d returned out of order",
                 reads, max_outstanding, out_of_order);
        if (max_outstanding != WALKS)
            seq_fail("walk slots not all used at once");
        if (out_of_order == 0)
            seq_fail("no out-of-order return was exercised");
        $display("                %0d walks, %0d fills traced", walks, fills_traced);
        if (fills_traced == 0)
            seq_fail("no fill was traced");

        $display("                longest wait for a result with work pending: %0d cycles",
                 stall_max);
        errors = sequence_errors + port_errors + memory_errors;
        if (errors == 0)
            $display("TEST PASSED tb_walker WALKS=%0d", WALKS);
        else
            $display("TEST FAILED tb_walker WALKS=%0d with %0d errors", WALKS, errors);
        $finish;
    end

    initial begin
        #100000000;
        $display("TEST FAILED tb_walker: global time-out");
        $finish;
    end

    // Progress watchdog: with work in the walker or the bench's queues, a
    // result must come within STALL_LIMIT cycles, or the run ends at once
    // instead of at the global time-out, which Icarus takes many minutes to
    // reach. A walk takes at most four descriptor reads of 80 cycles each.
    localparam integer STALL_LIMIT = 5000;

    always @(posedge clk)
        if (!rst_n || (wr_valid && wr_ready) || idle(1'b0))
            stall <= 0;
        else begin
            stall <= stall + 1;
            if (stall + 1 > stall_max)
                stall_max <= stall + 1;
            if (stall + 1 == STALL_LIMIT) begin
                $display("ERROR cycle %0d: no result for %0d cycles with work pending", cycle,
                         STALL_LIMIT);
                $display("TEST FAILED tb_walker WALKS=%0d: no progress", WALKS);
                $finish;
            end
        end

endmodule
