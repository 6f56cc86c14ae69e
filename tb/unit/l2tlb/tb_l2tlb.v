// ----------------------------------------------------------------------------
// tb_l2tlb.v  L2 TLB unit testbench with port and walker models
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_l2tlb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam [1:0] STATUS_OK    = 2'd0,
                     STATUS_FAULT = 2'd1,
                     STATUS_RETRY = 2'd2;

    localparam MODE_IDLE     = 0,
               MODE_RANDOM   = 1,
               MODE_LIST     = 2,
               MODE_DIRECTED = 3;

    localparam QUEUE   = 32;     // walker model entries
    localparam KEYS    = 256;
    localparam TIMEOUT = 3000;

    // ------------------------------------------------------------------------
    // Clock, reset, DUT
    // ------------------------------------------------------------------------
    reg clk   = 1'b0;
    reg rst_n = 1'b0;
    always #5 clk = ~clk;

    reg    [7:0] lk_valid      = 8'd0;
    wire   [7:0] lk_ready;
    reg   [31:0] lk_ctx        = 32'd0;
    reg  [287:0] lk_vpn        = 288'd0;
    wire         mr_valid;
    wire   [2:0] mr_port;
    wire   [3:0] mr_ctx;
    wire  [35:0] mr_vpn;
    reg          wr_valid      = 1'b0;
    wire         wr_ready;
    reg    [7:0] wr_ports      = 8'd0;
    reg    [1:0] wr_status     = 2'd0;
    reg          wr_fill       = 1'b0;
    reg    [3:0] wr_ctx        = 4'd0;
    reg   [35:0] wr_vpn        = 36'd0;
    reg   [35:0] wr_ppn        = 36'd0;
    reg          wr_block      = 1'b0;
    reg          wr_from_block = 1'b0;
    reg          wr_read       = 1'b0;
    reg          wr_write      = 1'b0;
    reg    [3:0] wr_fault      = 4'd0;
    reg    [1:0] wr_level      = 2'd0;
    wire         xr_valid;
    wire   [7:0] xr_ports;
    wire   [1:0] xr_status;
    wire   [3:0] xr_ctx;
    wire  [35:0] xr_vpn;
    wire  [35:0] xr_ppn;
    wire         xr_block;
    wire         xr_from_block;
    wire         xr_read;
    wire         xr_write;
    wire   [3:0] xr_fault;
    wire   [1:0] xr_level;
    reg          inv_start     = 1'b0;
    reg    [1:0] inv_kind      = 2'd0;
    reg    [3:0] inv_ctx       = 4'd0;
    reg   [35:0] inv_vpn       = 36'd0;
    wire         l2_inv_done;

    barbet_l2tlb dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .lk_valid      (lk_valid),
        .lk_ready      (lk_ready),
        .lk_ctx        (lk_ctx),
        .lk_vpn        (lk_vpn),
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
        .xr_valid      (xr_valid),
        .xr_ports      (xr_ports),
        .xr_status     (xr_status),
        .xr_ctx        (xr_ctx),
        .xr_vpn        (xr_vpn),
        .xr_ppn        (xr_ppn),
        .xr_block      (xr_block),
        .xr_from_block (xr_from_block),
        .xr_read       (xr_read),
        .xr_write      (xr_write),
        .xr_fault      (xr_fault),
        .xr_level      (xr_level),
        .inv_start     (inv_start),
        .inv_kind      (inv_kind),
        .inv_ctx       (inv_ctx),
        .inv_vpn       (inv_vpn),
        .l2_inv_done   (l2_inv_done)
    );

    // ------------------------------------------------------------------------
    // Reference page tables
    // ------------------------------------------------------------------------
    // Each context has a generation that a remap increments. A page with
    // VPN[20:17] = 15 faults, VPN[6] clear grants read, VPN[7] grants write
    // and VPN[8] marks a page that came from a 2 MB block.
    reg [7:0] generation [0:15];

    function [35:0] ref_ppn;
        input [3:0]  ctx;
        input [35:0] vpn;
        input [7:0]  gen;
        begin
            ref_ppn = {vpn[35:20] ^ {gen, ctx, 4'h9}, vpn[19:0] ^ {gen[3:0], 16'h1234}};
        end
    endfunction

    function ref_fault;
        input [35:0] vpn;
        begin
            ref_fault = vpn[20:17] == 4'hf;
        end
    endfunction

    function [8:0] ref_set;
        input [3:0]  ctx;
        input [35:0] vpn;
        begin
            ref_set = vpn[8:0] ^ vpn[17:9] ^ vpn[26:18] ^ vpn[35:27] ^ {ctx, 5'b0};
        end
    endfunction

    // A VPN with the given upper bits that falls in the given set
    function [35:0] vpn_in_set;
        input [3:0]  ctx;
        input [8:0]  set;
        input [26:0] upper;
        reg   [35:0] v;
        begin
            v          = {upper, 9'd0};
            v[8:0]     = set ^ ref_set(ctx, v);
            vpn_in_set = v;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sequence controls, written only by the sequence at the falling edge
    // ------------------------------------------------------------------------
    integer    mode                  = MODE_IDLE;
    reg  [7:0] port_enable           = 8'd0;
    integer    directed_lookup_cycle = -1;
    integer    directed_port         = 0;
    reg  [3:0] directed_ctx          = 4'd0;
    reg [35:0] directed_vpn          = 36'd0;
    reg        directed_ignore_busy  = 1'b0;
    integer    inject_cycle          = -1;
    integer    inject_count          = 0;
    reg  [3:0] inject_ctx            = 4'd0;
    reg [35:0] inject_vpn            = 36'd0;
    reg        walker_pause          = 1'b0;
    reg        walker_retry_some     = 1'b0;
    integer    inv_requests          = 0;
    reg  [1:0] request_kind          = 2'd0;
    reg  [3:0] request_ctx           = 4'd0;
    reg [35:0] request_vpn           = 36'd0;
    integer    sequence_errors       = 0;

    reg  [3:0] key_ctx [0:KEYS-1];
    reg [35:0] key_vpn [0:KEYS-1];
    integer    key_count = 0;

    // ------------------------------------------------------------------------
    // Port models and result checks
    // ------------------------------------------------------------------------
    integer cycle          = 0;
    integer port_errors    = 0;
    integer inv_served     = 0;
    integer inv_epoch      = 0;
    integer inv_started_at = 0;
    reg     inv_busy       = 1'b0;
    integer retries_seen   = 0;
    integer faults_seen    = 0;
    integer ok_seen        = 0;
    integer answered [0:7];

    reg        out_valid   [0:31];
    reg  [3:0] out_ctx     [0:31];
    reg [35:0] out_vpn     [0:31];
    integer    out_time    [0:31];
    integer    out_epoch   [0:31];
    reg  [7:0] out_gen     [0:31];
    reg        again_valid [0:31];
    reg  [3:0] again_ctx   [0:31];
    reg [35:0] again_vpn   [0:31];

    task port_fail;
        input [8*64-1:0] text;
        begin
            port_errors = port_errors + 1;
            if (port_errors < 20)
                $display("ERROR cycle %0d: %0s (ctx %0d vpn %h)", cycle, text, xr_ctx, xr_vpn);
        end
    endtask

    integer    p, i, slot, pick, count;
    reg        found;
    reg        have_next;
    reg        duplicate;
    reg  [3:0] next_ctx;
    reg [35:0] next_vpn;
    reg  [7:0] gen_now;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (!rst_n) begin
            for (i = 0; i < 32; i = i + 1) begin
                out_valid[i]   = 1'b0;
                again_valid[i] = 1'b0;
            end
            for (i = 0; i < 8; i = i + 1)
                answered[i] = 0;
        end

        // Results
        if (rst_n && xr_valid)
            for (p = 0; p < 8; p = p + 1)
                if (xr_ports[p]) begin
                    found = 1'b0;
                    for (i = 0; i < 4; i = i + 1)
                        if (!found && out_valid[p*4+i] && out_ctx[p*4+i] == xr_ctx &&
                            out_vpn[p*4+i] == xr_vpn) begin
                            found = 1'b1;
                            slot  = p*4 + i;
                        end
                    if (!found) begin
                        port_fail("result for no outstanding lookup");
                    end else begin
                        out_valid[slot] = 1'b0;
                        answered[p]     = answered[p] + 1;
                        gen_now         = generation[xr_ctx];
                        case (xr_status)
                            STATUS_OK: begin
                                ok_seen = ok_seen + 1;
                                if (ref_fault(xr_vpn))
                                    port_fail("OK for a faulting page");
                                // Tables of the issue time or later, never older
                                if (xr_ppn != ref_ppn(xr_ctx, xr_vpn, gen_now) &&
                                    xr_ppn != ref_ppn(xr_ctx, xr_vpn, out_gen[slot]))
                                    port_fail("wrong PPN");
                                if (out_epoch[slot] != inv_epoch)
                                    port_fail("OK for a lookup issued before the last invalidation");
                                if (xr_read != !xr_vpn[6] || xr_write != xr_vpn[7] ||
                                    xr_from_block != xr_vpn[8])
                                    port_fail("wrong permission or block bit");
                                // Only a walk result can carry a 2 MB block, and the
                                // walker model reports one only where VPN[8] and VPN[5]
                                // are both set; an L2 hit always answers a 4 KB page.
                                if (xr_block && !(xr_vpn[8] && xr_vpn[5]))
                                    port_fail("block answer for a page mapped as 4 KB");
                            end
                            STATUS_FAULT: begin
                                faults_seen = faults_seen + 1;
                                if (!ref_fault(xr_vpn) || xr_fault != 4'd6 || xr_level != 2'd3)
                                    port_fail("unexpected fault");
                            end
                            STATUS_RETRY: begin
                                retries_seen      = retries_seen + 1;
                                again_valid[slot] = 1'b1;
                                again_ctx[slot]   = xr_ctx;
                                again_vpn[slot]   = xr_vpn;
                            end
                            default: port_fail("bad status");
                        endcase
                    end
                end

        // Invalidation start, after the results of this edge were taken
        inv_start <= 1'b0;
        if (rst_n && inv_requests != inv_served) begin
            inv_served      = inv_served + 1;
            inv_epoch       = inv_epoch + 1;
            inv_started_at  = cycle;
            inv_busy        = 1'b1;
            inv_start      <= 1'b1;
            inv_kind       <= request_kind;
            inv_ctx        <= request_ctx;
            inv_vpn        <= request_vpn;
        end else if (inv_busy && cycle == inv_started_at + 2 && l2_inv_done) begin
            port_fail("l2_inv_done high in the cycle after inv_start");
        end else if (inv_busy && cycle > inv_started_at + 2 && l2_inv_done) begin
            inv_busy = 1'b0;
            if (cycle - inv_started_at < 513)
                port_fail("scan shorter than 512 cycles");
        end

        // Liveness
        for (i = 0; i < 32; i = i + 1)
            if (out_valid[i] && cycle - out_time[i] > TIMEOUT) begin
                port_fail("lookup not answered");
                out_valid[i] = 1'b0;
            end

        // Accepted lookups
        for (p = 0; p < 8; p = p + 1)
            if (rst_n && lk_valid[p] && lk_ready[p]) begin
                found = 1'b0;
                for (i = 0; i < 4; i = i + 1)
                    if (!found && !out_valid[p*4+i]) begin
                        found            = 1'b1;
                        out_valid[p*4+i] = 1'b1;
                        out_ctx[p*4+i]   = lk_ctx[p*4 +: 4];
                        out_vpn[p*4+i]   = lk_vpn[p*36 +: 36];
                        out_time[p*4+i]  = cycle;
                        out_epoch[p*4+i] = inv_epoch;
                        out_gen[p*4+i]   = generation[lk_ctx[p*4 +: 4]];
                    end
                if (!found)
                    port_fail("bench issued a fifth lookup");
            end

        // Next lookups
        for (p = 0; p < 8; p = p + 1)
            if (!(lk_valid[p] && !lk_ready[p])) begin
                lk_valid[p] <= 1'b0;
                count = 0;
                for (i = 0; i < 4; i = i + 1)
                    if (out_valid[p*4+i])
                        count = count + 1;

                have_next = 1'b0;
                next_ctx  = 4'd0;
                next_vpn  = 36'd0;
                for (i = 0; i < 4; i = i + 1)
                    if (!have_next && again_valid[p*4+i]) begin
                        have_next = 1'b1;
                        next_ctx  = again_ctx[p*4+i];
                        next_vpn  = again_vpn[p*4+i];
                    end
                if (mode == MODE_DIRECTED) begin
                    if (cycle == directed_lookup_cycle && p == directed_port) begin
                        have_next = 1'b1;
                        next_ctx  = directed_ctx;
                        next_vpn  = directed_vpn;
                    end
                end else if (!have_next && mode != MODE_IDLE && port_enable[p] && key_count >= 8) begin
                    if (mode == MODE_LIST) begin
                        pick      = p + 8 * ($urandom % (key_count / 8));
                        have_next = 1'b1;
                    end else begin
                        pick      = $urandom % key_count;
                        have_next = ($urandom % 4) != 0;
                    end
                    next_ctx = key_ctx[pick];
                    next_vpn = key_vpn[pick];
                end

                // One lookup per key and port at a time
                duplicate = 1'b0;
                for (i = 0; i < 4; i = i + 1)
                    if (out_valid[p*4+i] && out_ctx[p*4+i] == next_ctx && out_vpn[p*4+i] == next_vpn)
                        duplicate = 1'b1;

                if (rst_n && have_next && !duplicate && count < 4 &&
                    (!inv_busy || (mode == MODE_DIRECTED && directed_ignore_busy))) begin
                    lk_valid[p]        <= 1'b1;
                    lk_ctx[p*4 +: 4]   <= next_ctx;
                    lk_vpn[p*36 +: 36] <= next_vpn;
                    for (i = 0; i < 4; i = i + 1)
                        if (again_valid[p*4+i] && again_ctx[p*4+i] == next_ctx &&
                            again_vpn[p*4+i] == next_vpn)
                            again_valid[p*4+i] = 1'b0;
                end
            end
    end

    // ------------------------------------------------------------------------
    // Walker model
    // ------------------------------------------------------------------------
    reg        q_valid  [0:QUEUE-1];
    reg        q_marked [0:QUEUE-1];
    reg  [3:0] q_ctx    [0:QUEUE-1];
    reg [35:0] q_vpn    [0:QUEUE-1];
    reg  [7:0] q_ports  [0:QUEUE-1];
    integer    q_ready  [0:QUEUE-1];
    integer    walker_errors = 0;
    integer    misses_seen   = 0;
    integer    fills_done    = 0;
    integer    q;
    reg        taken;
    reg        presented;
    reg  [7:0] g;
    reg [35:0] vi;

    always @(posedge clk) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            for (q = 0; q < QUEUE; q = q + 1)
                q_valid[q] = 1'b0;
        end else begin
            // Take a miss, merging into an unmarked entry of the same key
            if (mr_valid) begin
                misses_seen = misses_seen + 1;
                taken       = 1'b0;
                for (q = 0; q < QUEUE; q = q + 1)
                    if (!taken && q_valid[q] && !q_marked[q] && q_ctx[q] == mr_ctx && q_vpn[q] == mr_vpn) begin
                        taken      = 1'b1;
                        q_ports[q] = q_ports[q] | (8'd1 << mr_port);
                    end
                for (q = 0; q < QUEUE; q = q + 1)
                    if (!taken && !q_valid[q]) begin
                        taken       = 1'b1;
                        q_valid[q]  = 1'b1;
                        q_marked[q] = 1'b0;
                        q_ctx[q]    = mr_ctx;
                        q_vpn[q]    = mr_vpn;
                        q_ports[q]  = 8'd1 << mr_port;
                        q_ready[q]  = cycle + 3 + ($urandom % 40);
                    end
                if (!taken) begin
                    walker_errors = walker_errors + 1;
                    $display("ERROR cycle %0d: walker model full", cycle);
                end
            end

            if (inv_start)
                for (q = 0; q < QUEUE; q = q + 1)
                    q_marked[q] = 1'b1;

            // Present a result, turning a waiting one into RETRY at inv_start
            if (wr_valid && !wr_ready) begin
                if (inv_start) begin
                    wr_status <= STATUS_RETRY;
                    wr_fill   <= 1'b0;
                end
            end else begin
                if (wr_valid && wr_fill)
                    fills_done = fills_done + 1;
                wr_valid  <= 1'b0;
                presented  = 1'b0;
                if (mode == MODE_DIRECTED && cycle >= inject_cycle && cycle < inject_cycle + inject_count) begin
                    presented      = 1'b1;
                    vi             = inject_vpn + (cycle - inject_cycle) * 512;
                    vi[8:0]        = ref_set(inject_ctx, {vi[35:9], 9'd0}) ^ ref_set(inject_ctx, inject_vpn);
                    g              = generation[inject_ctx];
                    wr_valid      <= 1'b1;
                    wr_ports      <= 8'd0;
                    wr_status     <= STATUS_OK;
                    wr_fill       <= 1'b1;
                    wr_ctx        <= inject_ctx;
                    wr_vpn        <= vi;
                    wr_ppn        <= ref_ppn(inject_ctx, vi, g);
                    wr_block      <= 1'b0;
                    wr_from_block <= vi[8];
                    wr_read       <= !vi[6];
                    wr_write      <= vi[7];
                    wr_fault      <= 4'd0;
                    wr_level      <= 2'd3;
                end
                for (q = 0; q < QUEUE; q = q + 1)
                    if (!presented && !walker_pause && q_valid[q] && q_ready[q] <= cycle) begin
                        presented      = 1'b1;
                        q_valid[q]     = 1'b0;
                        g              = generation[q_ctx[q]];
                        wr_valid      <= 1'b1;
                        wr_ports      <= q_ports[q];
                        wr_ctx        <= q_ctx[q];
                        wr_vpn        <= q_vpn[q];
                        wr_ppn        <= ref_ppn(q_ctx[q], q_vpn[q], g);
                        wr_block      <= q_vpn[q][8] && q_vpn[q][5];
                        wr_from_block <= q_vpn[q][8];
                        wr_read       <= !q_vpn[q][6];
                        wr_write      <= q_vpn[q][7];
                        wr_fault      <= 4'd0;
                        wr_level      <= 2'd3;
                        if (q_marked[q] || inv_start || (walker_retry_some && ($urandom % 16) == 0)) begin
                            wr_status <= STATUS_RETRY;
                            wr_fill   <= 1'b0;
                        end else if (ref_fault(q_vpn[q])) begin
                            wr_status <= STATUS_FAULT;
                            wr_fill   <= 1'b0;
                            wr_fault  <= 4'd6;
                        end else begin
                            wr_status <= STATUS_OK;
                            wr_fill   <= 1'b1;
                        end
                    end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline observation
    // ------------------------------------------------------------------------
    integer collisions = 0;
    integer replays    = 0;

    always @(posedge clk)
        if (rst_n) begin
            if (dut.s1_valid && dut.s1_hit_write)
                collisions = collisions + 1;
            if (dut.s4_replay)
                replays = replays + 1;
        end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    task seq_fail;
        input [8*64-1:0] text;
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

    function quiet;
        input dummy;
        integer k;
        begin
            quiet = !inv_busy && !wr_valid && lk_valid == 8'd0 && inv_requests == inv_served &&
                    !mr_valid && !xr_valid;
            for (k = 0; k < 32; k = k + 1)
                if (out_valid[k] || again_valid[k] || q_valid[k])
                    quiet = 1'b0;
        end
    endfunction

    task wait_quiet;
        begin
            @(negedge clk);
            while (!quiet(1'b0))
                @(negedge clk);
            wait_cycles(8);
        end
    endtask

    task invalidate;
        input [1:0]  kind;
        input [3:0]  ctx;
        input [35:0] vpn;
        begin
            @(negedge clk);
            request_kind = kind;
            request_ctx  = ctx;
            request_vpn  = vpn;
            inv_requests = inv_requests + 1;
            @(negedge clk);
        end
    endtask

    // One lookup from port 0, noting whether it went to the walker
    reg lookup_missed;

    task lookup_once;
        input [3:0]  ctx;
        input [35:0] vpn;
        integer misses_before;
        begin
            @(negedge clk);
            misses_before         = misses_seen;
            mode                  = MODE_DIRECTED;
            directed_port         = 0;
            directed_ctx          = ctx;
            directed_vpn          = vpn;
            directed_lookup_cycle = cycle;
            wait_quiet;
            lookup_missed = misses_seen != misses_before;
        end
    endtask

    task expect_hit;
        input [3:0]  ctx;
        input [35:0] vpn;
        begin
            lookup_once(ctx, vpn);
            if (lookup_missed) begin
                $display("       ctx %0d vpn %h", ctx, vpn);
                seq_fail("expected an L2 hit");
            end
        end
    endtask

    task expect_miss;
        input [3:0]  ctx;
        input [35:0] vpn;
        begin
            lookup_once(ctx, vpn);
            if (!lookup_missed) begin
                $display("       ctx %0d vpn %h", ctx, vpn);
                seq_fail("expected an L2 miss");
            end
        end
    endtask

    integer    n, d, k, v, count_before, errors;
    integer    min_answered, max_answered;
    integer    start_answered [0:7];
    reg [35:0] base_vpn;
    reg [35:0] set_key   [0:3];
    reg [35:0] block_vpn [0:3];

    initial begin
        for (k = 0; k < 16; k = k + 1)
            generation[k] = 8'd0;
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_l2tlb.vcd");
            $dumpvars(0, tb_l2tlb);
        end

        wait_cycles(4);
        rst_n = 1'b1;

        // Reset clear
        wait_cycles(2);
        if (l2_inv_done)
            seq_fail("l2_inv_done high during the reset clear");
        while (!l2_inv_done)
            @(negedge clk);
        if (cycle < 512)
            seq_fail("reset clear shorter than 512 cycles");
        $display("reset clear done at cycle %0d", cycle);

        // --------------------------------------------------------------------
        // Miss, fill, hit
        // --------------------------------------------------------------------
        expect_miss(4'd3, 36'h0_1234_5670);
        expect_hit (4'd3, 36'h0_1234_5670);
        expect_miss(4'd4, 36'h0_1234_5670);
        expect_hit (4'd3, 36'h0_1234_5670);
        expect_hit (4'd4, 36'h0_1234_5670);
        expect_miss(4'd3, 36'h0_123f_e670);      // fault, not filled
        expect_miss(4'd3, 36'h0_123f_e670);
        $display("miss, fill and hit: done");

        // Four ways of one set stay resident, a fifth key evicts one
        for (k = 0; k < 4; k = k + 1) begin
            set_key[k] = vpn_in_set(4'd5, 9'd77, 27'h100 + k);
            expect_miss(4'd5, set_key[k]);
        end
        for (k = 0; k < 4; k = k + 1)
            expect_hit(4'd5, set_key[k]);
        expect_miss(4'd5, vpn_in_set(4'd5, 9'd77, 27'h200));
        expect_hit (4'd5, vpn_in_set(4'd5, 9'd77, 27'h200));
        count = 0;
        for (k = 0; k < 4; k = k + 1) begin
            lookup_once(4'd5, set_key[k]);
            if (lookup_missed)
                count = count + 1;
        end
        if (count == 0)
            seq_fail("five keys resident in a four-way set");
        $display("set capacity: done");

        // --------------------------------------------------------------------
        // Same-set collision forced on purpose
        // --------------------------------------------------------------------
        // The set is filled in way order after a clear, so the victim way
        // holds a known key. A fill of a new key and a lookup of the victim
        // key are swept across each other until the lookup reads the set in
        // the cycle of the write.
        n = collisions;
        for (d = 0; d < 10; d = d + 1) begin
            invalidate(2'd0, 4'd0, 36'd0);
            wait_quiet;
            for (k = 0; k < 4; k = k + 1) begin
                set_key[k] = vpn_in_set(4'd6, 9'd300, 27'h300 + k);
                expect_miss(4'd6, set_key[k]);
            end
            v = dut.victim;
            @(negedge clk);
            mode                  = MODE_DIRECTED;
            walker_pause          = 1'b1;
            inject_ctx            = 4'd6;
            inject_vpn            = vpn_in_set(4'd6, 9'd300, 27'h400 + d);
            inject_count          = 1;
            inject_cycle          = cycle + 5;
            directed_port         = 1;
            directed_ctx          = 4'd6;
            directed_vpn          = set_key[v];
            directed_lookup_cycle = cycle + d;
            wait_cycles(24);
            walker_pause          = 1'b0;
            wait_quiet;
        end
        if (collisions == n)
            seq_fail("the same-set collision never occurred");
        $display("same-set sweep: %0d collisions, %0d replays", collisions - n, replays);

        // Fills of one set on consecutive cycles must take different ways
        @(negedge clk);
        mode         = MODE_DIRECTED;
        inject_ctx   = 4'd7;
        inject_vpn   = vpn_in_set(4'd7, 9'd12, 27'h500);
        inject_count = 3;
        inject_cycle = cycle + 1;
        wait_cycles(10);
        wait_quiet;
        for (d = 0; d < 3; d = d + 1)
            expect_hit(4'd7, vpn_in_set(4'd7, 9'd12, 27'h500 + d));
        $display("consecutive fills of one set: done");

        // --------------------------------------------------------------------
        // Port fairness under full load of hits
        // --------------------------------------------------------------------
        @(negedge clk);
        key_count = 0;
        for (k = 0; k < 64; k = k + 1) begin
            key_ctx[k] = k % 8;
            key_vpn[k] = vpn_in_set(k % 8, k * 5, 27'h600 + k);
            key_count  = key_count + 1;
        end
        for (k = 0; k < 64; k = k + 1)
            expect_miss(key_ctx[k], key_vpn[k]);
        @(negedge clk);
        for (p = 0; p < 8; p = p + 1)
            start_answered[p] = answered[p];
        port_enable = 8'hff;
        mode        = MODE_LIST;
        wait_cycles(1600);
        min_answered = 1 << 30;
        max_answered = 0;
        for (p = 0; p < 8; p = p + 1) begin
            k = answered[p] - start_answered[p];
            if (k < min_answered) min_answered = k;
            if (k > max_answered) max_answered = k;
        end
        mode = MODE_IDLE;
        wait_quiet;
        $display("fairness: %0d to %0d lookups per port in 1600 cycles", min_answered, max_answered);
        if (max_answered - min_answered > 3)
            seq_fail("round-robin is unfair");
        if (min_answered < 190)
            seq_fail("lookup rate below one per cycle");

        // --------------------------------------------------------------------
        // Invalidation by page, including block-derived entries
        // --------------------------------------------------------------------
        base_vpn     = 36'h0_0abc_0000;             // one 2 MB block
        block_vpn[0] = base_vpn | 36'h105;          // from_block
        block_vpn[1] = base_vpn | 36'h1a6;          // from_block
        block_vpn[2] = base_vpn | 36'h007;          // same range, not from_block
        block_vpn[3] = base_vpn | 36'h0c0;          // the page invalidated
        for (k = 0; k < 4; k = k + 1) begin
            expect_miss(4'd1, block_vpn[k]);
            expect_miss(4'd2, block_vpn[k]);
        end
        expect_miss(4'd1, base_vpn ^ 36'h200);      // neighbouring block
        invalidate(2'd2, 4'd1, block_vpn[3]);
        wait_quiet;
        expect_miss(4'd1, block_vpn[3]);
        expect_miss(4'd1, block_vpn[0]);
        expect_miss(4'd1, block_vpn[1]);
        expect_hit (4'd1, block_vpn[2]);
        expect_hit (4'd1, base_vpn ^ 36'h200);
        for (k = 0; k < 4; k = k + 1)
            expect_hit(4'd2, block_vpn[k]);
        $display("page invalidation: done");

        // Invalidation by context, after a remap of that context
        @(negedge clk);
        generation[2] = generation[2] + 8'd1;
        invalidate(2'd1, 4'd2, 36'd0);
        wait_quiet;
        for (k = 0; k < 4; k = k + 1) begin
            expect_miss(4'd2, block_vpn[k]);
            expect_hit (4'd2, block_vpn[k]);
        end
        expect_hit(4'd1, block_vpn[2]);
        $display("context invalidation: done");

        // Invalidate everything
        invalidate(2'd0, 4'd0, 36'd0);
        wait_quiet;
        expect_miss(4'd1, block_vpn[2]);
        expect_miss(4'd2, block_vpn[0]);
        expect_miss(4'd3, 36'h0_1234_5670);
        $display("invalidate-all: done");

        // --------------------------------------------------------------------
        // RETRY for lookups in flight at inv_start and during the scan
        // --------------------------------------------------------------------
        count_before = retries_seen;
        for (k = 0; k < 8; k = k + 1) begin
            lookup_once(4'd3, 36'h0_1234_5670 + k * 512);
            @(negedge clk);
            mode                  = MODE_DIRECTED;
            directed_port         = k;
            directed_ctx          = 4'd3;
            directed_vpn          = 36'h0_1234_5670 + k * 512;
            directed_lookup_cycle = cycle;
            wait_cycles(k % 5);
            invalidate(2'd0, 4'd0, 36'd0);
            wait_quiet;
        end
        $display("in flight at inv_start: %0d of 8 lookups answered RETRY", retries_seen - count_before);
        if (retries_seen - count_before != 8)
            seq_fail("a lookup in flight at inv_start was not answered RETRY");

        // A port that ignores inv_busy gets RETRY
        expect_miss(4'd3, 36'h0_1234_5670);
        count_before = retries_seen;
        invalidate(2'd1, 4'd9, 36'd0);
        @(negedge clk);
        mode                  = MODE_DIRECTED;
        directed_ignore_busy  = 1'b1;
        directed_port         = 2;
        directed_ctx          = 4'd3;
        directed_vpn          = 36'h0_1234_5670;
        directed_lookup_cycle = cycle + 100;
        wait_quiet;
        directed_ignore_busy  = 1'b0;
        if (retries_seen - count_before != 1)
            seq_fail("a lookup issued during the scan was not answered RETRY");
        $display("issued during the scan: done");

        // --------------------------------------------------------------------
        // Random traffic with invalidations under load
        // --------------------------------------------------------------------
        @(negedge clk);
        walker_retry_some = 1'b1;
        key_count         = 0;
        for (k = 0; k < KEYS; k = k + 1) begin
            key_ctx[k] = $urandom % 4;
            // Many keys share a few sets, so ways are evicted
            key_vpn[k] = vpn_in_set(key_ctx[k], ($urandom % 24) * 7, $urandom % 4096);
            key_count  = key_count + 1;
        end
        port_enable = 8'hff;
        mode        = MODE_RANDOM;
        for (n = 0; n < 12; n = n + 1) begin
            wait_cycles(1500 + $urandom % 500);
            k = $urandom % 4;
            // Remaps are followed by an invalidation that covers them
            case (n % 3)
                0: begin
                    generation[k] = generation[k] + 8'd1;
                    invalidate(2'd0, 4'd0, 36'd0);
                end
                1: begin
                    generation[k] = generation[k] + 8'd1;
                    invalidate(2'd1, k, 36'd0);
                end
                default:
                    invalidate(2'd2, k, key_vpn[$urandom % KEYS]);
            endcase
        end
        mode = MODE_IDLE;
        wait_quiet;
        $display("random traffic: %0d OK, %0d faults, %0d retries, %0d misses, %0d fills",
                 ok_seen, faults_seen, retries_seen, misses_seen, fills_done);

        errors = sequence_errors + port_errors + walker_errors;
        if (errors == 0)
            $display("TEST PASSED tb_l2tlb");
        else
            $display("TEST FAILED tb_l2tlb with %0d errors", errors);
        $finish;
    end

    initial begin
        #50000000;
        $display("TEST FAILED tb_l2tlb: global time-out");
        $finish;
    end

endmodule
