// ----------------------------------------------------------------------------
// tb_tests_walks.vh  Six concurrent walks under misses, invalidation and resets
// ----------------------------------------------------------------------------

    // ========================================================================
    // Walker probes
    // ========================================================================

    // Slots beyond the walker's own count read as free, so the count below
    // holds for any WALKS.
    wire [15:0] probe_slot_free   = {16'hFFFF, `TB_SUBSYSTEM.u_walker.slot_free};
    wire [15:0] probe_mshr_valid  = `TB_SUBSYSTEM.u_walker.mshr_valid;
    wire        probe_walk_start  = `TB_SUBSYSTEM.u_walker.take_start;
    wire [3:0]  probe_walk_slot   = `TB_SUBSYSTEM.u_walker.free_slot_index;
    wire [2:0]  probe_walk_port   = `TB_SUBSYSTEM.u_walker.cand_port;
    wire        probe_read_issue  = `TB_SUBSYSTEM.wk_valid && `TB_SUBSYSTEM.wk_ready;
    wire        probe_read_return = `TB_SUBSYSTEM.wk_rvalid;
    wire        probe_read_error  = `TB_SUBSYSTEM.wk_rerror;
    wire [1:0]  probe_channel_up  = `TB_SUBSYSTEM.dm_up;

    // walk count of the specification
    localparam SPEC_WALKS = 6;

    // ========================================================================
    // Walk counting
    // ========================================================================

    integer     walks_busy;
    integer     walks_busy_max;
    integer     walks_mshrs_at_max;
    integer     walk_reads_open;
    integer     walk_reads_max;
    integer     walk_mshrs;
    integer     walk_reads_ended;
    integer     walk_start_gap;
    reg         walks_checking;
    integer     walk_start_gap_min;
    reg  [15:0] inv_marked;
    integer     inv_left_max;
    reg         inv_busy_before;
    reg  [2:0]  walk_slot_port [0:15];
    integer     walk_slot;

    // values in the cycle of the last inv_start, port decouple and channel down
    integer     inv_walks;
    integer     inv_reads;
    integer     inv_count;
    integer     decouple_walks_own;
    integer     decouple_walks_other;
    integer     decouple_watch_port;
    reg         decouple_seen;
    integer     down_walks   [0:1];
    integer     down_reads   [0:1];
    reg         down_seen    [0:1];
    reg  [1:0]  channel_up_before;
    reg         decouple_before;

    task walks_watch_reset;
        begin
            walks_busy_max       = 0;
            walks_mshrs_at_max   = 0;
            walk_reads_max       = 0;
            walk_reads_ended     = 0;
            walk_start_gap_min   = 1000;
            walks_checking       = 1'b1;
            inv_left_max         = 0;
            inv_walks            = -1;
            inv_reads            = -1;
            inv_count            = 0;
            decouple_walks_own   = -1;
            decouple_walks_other = -1;
            decouple_seen        = 1'b0;
            down_seen[0]         = 1'b0;
            down_seen[1]         = 1'b0;
        end
    endtask

    initial begin
        walks_busy          = 0;
        walk_reads_open     = 0;
        walk_start_gap      = 1000;
        inv_marked          = 16'd0;
        inv_busy_before     = 1'b0;
        decouple_watch_port = -1;
        channel_up_before   = 2'b00;
        decouple_before     = 1'b0;
        walks_watch_reset;
    end

    function integer walks_of_port(input integer port);
        integer s;
        begin
            walks_of_port = 0;
            for (s = 0; s < 16; s = s + 1)
                if (!probe_slot_free[s] && walk_slot_port[s] == port) walks_of_port = walks_of_port + 1;
        end
    endfunction

    // The walker is reset with the board, so the open read count restarts
    // there.
    always @(posedge core_clk) begin
        if (!probe_core_rst_n) begin
            walk_reads_open = 0;
            walks_checking  = 1'b0;
        end

        walks_busy = 0;
        for (walk_slot = 0; walk_slot < 16; walk_slot = walk_slot + 1)
            if (!probe_slot_free[walk_slot]) walks_busy = walks_busy + 1;
        walk_mshrs = 0;
        for (walk_slot = 0; walk_slot < 16; walk_slot = walk_slot + 1)
            if (probe_mshr_valid[walk_slot]) walk_mshrs = walk_mshrs + 1;

        if (walks_busy > walks_busy_max) begin
            walks_busy_max     = walks_busy;
            walks_mshrs_at_max = walk_mshrs;
        end else if (walks_busy == walks_busy_max && walk_mshrs > walks_mshrs_at_max)
            walks_mshrs_at_max = walk_mshrs;

        if (probe_walk_start) begin
            walk_slot_port[probe_walk_slot] = probe_walk_port;
            if (walk_start_gap < walk_start_gap_min) walk_start_gap_min = walk_start_gap;
            if (walks_checking && walk_start_gap < 2) begin
                $sformat(message, "two walks started %0d cycle apart", walk_start_gap);
                error(message);
            end
            walk_start_gap = 0;
        end
        if (walk_start_gap < 1000) walk_start_gap = walk_start_gap + 1;
        if (probe_read_issue) walk_reads_open = walk_reads_open + 1;
        if (probe_read_return) walk_reads_open = walk_reads_open - 1;
        if (probe_read_return && probe_read_error) walk_reads_ended = walk_reads_ended + 1;
        if (walks_checking && walk_reads_open > SPEC_WALKS && walk_reads_max <= SPEC_WALKS) begin
            $sformat(message, "%0d descriptor reads open at once, above one per slot", walk_reads_open);
            error(message);
        end
        if (walk_reads_open > walk_reads_max) walk_reads_max = walk_reads_open;

        // MSHRs marked at inv_start, each until it is first seen free
        inv_marked = inv_marked & probe_mshr_valid;
        if (probe_inv_start) begin
            inv_walks  = walks_busy;
            inv_reads  = walk_reads_open;
            inv_count  = inv_count + 1;
            inv_marked = probe_mshr_valid;
        end
        if (inv_busy_before && !probe_inv_busy) begin
            for (walk_slot = 0; walk_slot < 16; walk_slot = walk_slot + 1)
                if (inv_marked[walk_slot]) inv_left_max = inv_left_max + 1;
            inv_marked = 16'd0;
        end
        inv_busy_before = probe_inv_busy;

        if (decouple_watch_port >= 0) begin
            if (probe_decouple[decouple_watch_port] && !decouple_before && !decouple_seen) begin
                decouple_walks_own   = walks_of_port(decouple_watch_port);
                decouple_walks_other = walks_busy - decouple_walks_own;
                decouple_seen        = 1'b1;
            end
            decouple_before = probe_decouple[decouple_watch_port];
        end

        for (walk_slot = 0; walk_slot < 2; walk_slot = walk_slot + 1) begin
            if (channel_up_before[walk_slot] && !probe_channel_up[walk_slot] && !down_seen[walk_slot]) begin
                down_walks[walk_slot] = walks_busy;
                down_reads[walk_slot] = walk_reads_open;
                down_seen[walk_slot]  = 1'b1;
            end
        end
        channel_up_before = probe_channel_up;
    end

    // ========================================================================
    // Miss load
    // ========================================================================

    // Engine e reads its own pages one burst per page, so nearly every burst
    // misses and walks until the L2 holds the window. Every page has its own
    // frame with the engine's pattern.
    localparam WALK_LOAD_PAGES = 128;

    task walk_load_setup(input integer first, input integer last);
        integer    e;
        integer    k;
        reg [47:0] frame;
        begin
            for (e = first; e <= last; e = e + 1) begin
                engine_context(e);
                frame_alloc(WALK_LOAD_PAGES, frame);
                for (k = 0; k < WALK_LOAD_PAGES; k = k + 1) begin
                    map_page(e + 2, engine_va(e) + 48'h1000 * k, frame + 48'h1000 * k, 1'b1, 1'b1);
                    #1;
                end
                memory_pattern(frame, engine_va(e), 48'h1000 * WALK_LOAD_PAGES, 16'h8000 + e);
                tables_flush;
            end
            ref_sync;
        end
    endtask

    task walk_load_start(input integer first, input integer last, input [7:0] len);
        integer e;
        begin
            for (e = first; e <= last; e = e + 1) begin
                engine_program(e, engine_va(e), 32'h1000 * WALK_LOAD_PAGES, 32'h1000 + 32'h40 * e, len,
                               8'h00, engine_user(e), 4'd0, 4'd4, 5'd16, 32'd0, 16'h8000 + e);
                engine_start(e);
            end
        end
    endtask

    // Walk slot rules that hold in every walks test: at most one start
    // every second cycle, at most one read per slot, and INV_STATUS.busy
    // high until every MSHR marked at inv_start is free. The first two are
    // checked in every cycle above.
    task walks_rules_check;
        begin
            if (inv_left_max != 0) begin
                $sformat(message, "INV_STATUS.busy fell with %0d MSHRs marked at inv_start not yet free",
                         inv_left_max);
                error(message);
            end
        end
    endtask

    // waits until the given walk and open read counts are seen together
    task walks_wait_busy(input integer walks, input integer reads, input integer timeout_ns,
                         output ok);
        reg [63:0] start;
        begin
            start = $time;
            while ((walks_busy < walks || walk_reads_open < reads) && $time - start < timeout_ns)
                @(posedge core_clk);
            ok = walks_busy >= walks && walk_reads_open >= reads;
        end
    endtask

    // ========================================================================
    // walks_eight_ports
    // ========================================================================

    // Every port opens one page of its own context at once. With hold set
    // the channels are held while the eight misses arrive, so every walk
    // waits for its first descriptor and the slot count alone decides how
    // many run.
    task walks_cross(input integer page, input hold);
        integer    e;
        integer    link;
        integer    serial;
        integer    accepts [0:7];
        reg [63:0] start;
        reg [31:0] status;
        integer    waiting;
        begin
            for (e = 0; e < 8; e = e + 1) accepts[e] = port_accepts[e];
            if (hold) channels_hold(2'b11);
            walks_watch_reset;

            for (e = 0; e < 6; e = e + 1)
                engine_issue(e, engine_va(e) + 48'h1000 * page + 48'h80, 8'd7, 4'd1, 1'b0, 3'd3, 2'd1,
                             engine_user(e));
            for (link = 0; link < 2; link = link + 1)
                link_queue(link, 1'b0, link_va(link) + 48'h1000 * page + 48'h200, 16'd512, serial);

            start = $time;
            waiting = 8;
            while (waiting != 0 && $time - start < 50000) begin
                #100;
                waiting = 0;
                for (e = 0; e < 8; e = e + 1)
                    if (port_accepts[e] == accepts[e]) waiting = waiting + 1;
            end
            if (waiting != 0) begin
                $sformat(message, "page %0d: %0d ports took no read in 50 us", page, waiting);
                error(message);
            end

            if (hold) begin
                start = $time;
                while (walk_mshrs < 8 && $time - start < 20000) #100;
                wait_ns(2000);
                $sformat(message, "page %0d with the channels held: %0d walks busy, %0d MSHRs valid, %0d descriptor reads open",
                         page, walks_busy, walk_mshrs, walk_reads_open);
                note(message);
                channels_release;
            end

            for (e = 2; e < 8; e = e + 1) port_wait_idle(e, 100000);
            link_wait_idle(0, 100000);
            link_wait_idle(1, 100000);
            for (e = 0; e < 6; e = e + 1) begin
                engine_read(e, E_D_STATUS, status);
                if (status[3:0] != 4'd0) begin
                    $sformat(message, "engine %0d: directed read of page %0d not clean (D_STATUS %h)", e, page,
                             status);
                    error(message);
                end
            end
            $sformat(message, "page %0d: at most %0d walks busy at once, with %0d MSHRs valid, %0d descriptor reads open at most",
                     page, walks_busy_max, walks_mshrs_at_max, walk_reads_max);
            note(message);
            if (walk_reads_ended != 0) begin
                $sformat(message, "page %0d: %0d descriptor reads that waited in the walker queues ended with an error",
                         page, walk_reads_ended);
                error(message);
            end
            walks_rules_check;
        end
    endtask

    task test_walks_eight_ports;
        integer    e;
        integer    p;
        reg [47:0] frame;
        reg [31:0] value;
        reg [31:0] config_value;
        reg        ok;
        begin
            link_begin(2, 2, ok);
            if (ok) begin
                for (e = 0; e < 6; e = e + 1) begin
                    engine_context(e);
                    engine_pages(e, engine_va(e), 2, 16'h5100 + e, frame);
                end
                tables_flush;
                ref_sync;
                for (e = 0; e < 6; e = e + 1) engine_directed_mode(e, 16'h5100 + e);

                host_reg_read(R_CONFIG, config_value);
                $sformat(message, "CONFIG reports %0d walks", config_value[12:9]);
                note(message);

                // cold: nothing cached, four-level walks
                walks_cross(0, 1'b1);
                if (walks_busy_max != SPEC_WALKS) begin
                    $sformat(message, "at most %0d walk slots were busy with eight ports missing, not %0d",
                             walks_busy_max, SPEC_WALKS);
                    error(message);
                end
                if (walks_mshrs_at_max < 8) begin
                    $sformat(message, "only %0d MSHRs were valid while %0d walks ran, so no miss waited for a slot",
                             walks_mshrs_at_max, walks_busy_max);
                    error(message);
                end

                // the next page, upper levels in the walk cache, unheld
                walks_cross(1, 1'b0);
                if (walks_busy_max > SPEC_WALKS) begin
                    $sformat(message, "%0d walk slots busy at once, above %0d", walks_busy_max, SPEC_WALKS);
                    error(message);
                end

                for (p = 0; p < 8; p = p + 1) begin
                    counter_read(p, 8'h0C, value);
                    if (value != 2) begin
                        $sformat(message, "port %0d counted %0d walks for two new pages", p, value);
                        error(message);
                    end
                end
                link_final(0, 1'b0);
                link_final(1, 1'b0);
            end
        end
    endtask

    // ========================================================================
    // walks_inv_each_kind
    // ========================================================================

    // The engines keep six walks running. For each kind the links' pages
    // are read, some of them move to new frames while those reads may still
    // be walking, and the invalidation of that kind follows. Reads and
    // writes of the moved pages accepted after completion must use the new
    // frames. +plant=walks_no_inv leaves the command out.
    localparam WALK_LINK_PAGES = 8;

    task walks_link_touch(input integer link, input integer first, input integer count,
                          input integer offset);
        integer k;
        integer serial;
        begin
            for (k = first; k < first + count; k = k + 1)
                link_queue(link, 1'b0, link_va(link) + 48'h1000 * k + offset, 16'd64, serial);
        end
    endtask

    task walks_link_move(input integer link, input integer first, input integer count);
        integer    k;
        reg [47:0] frame;
        begin
            for (k = first; k < first + count; k = k + 1) begin
                frame_alloc(1, frame);
                map_page(link, link_va(link) + 48'h1000 * k, frame, 1'b1, 1'b1);
                link_frame[link * LINK_PAGES + k] = frame;
                #1;
            end
        end
    endtask

    // reads, a write and its read-back on every moved page, all later
    task walks_link_check(input integer link, input integer first, input integer count);
        integer k;
        integer serial;
        begin
            for (k = first; k < first + count; k = k + 1) begin
                link_queue(link, 1'b0, link_va(link) + 48'h1000 * k + 48'h40, 16'd128, serial);
                link_queue(link, 1'b1, link_va(link) + 48'h1000 * k + 48'h800, 16'd64, serial);
            end
            link_wait_idle(link, 200000);
            for (k = first; k < first + count; k = k + 1)
                link_queue(link, 1'b0, link_va(link) + 48'h1000 * k + 48'h800, 16'd64, serial);
            link_wait_idle(link, 200000);
        end
    endtask

    task walks_inv_round(input [1:0] kind, input [3:0] ctx, input integer page0, input integer count0,
                         input integer page1, input integer count1);
        reg [47:0] va;
        reg        ok;
        integer    starts;
        begin
            walks_link_touch(0, 0, WALK_LINK_PAGES, 0);
            walks_link_touch(1, 0, WALK_LINK_PAGES, 0);
            link_wait_idle(0, 200000);
            link_wait_idle(1, 200000);

            // new frames, with first reads of the pages still walking
            walks_link_touch(0, 0, WALK_LINK_PAGES, 48'hC0);
            walks_link_touch(1, 0, WALK_LINK_PAGES, 48'hC0);
            if (count0 > 0) walks_link_move(0, page0, count0);
            if (count1 > 0) walks_link_move(1, page1, count1);
            tables_flush;

            // Both channels are held from before the command until inv_start,
            // so no walk ends while the host's INV_CMD write is on its way.
            // Without the hold a walk that ended in those microseconds left
            // five busy at inv_start, depending on the bench's timing.
            channel_command_hold(0, 1'b1);
            channel_command_hold(1, 1'b1);
            walks_wait_held(100000, ok);
            if (!ok) begin
                $sformat(message, "kind %0d: no %0d walks with reads open in 100 us (at most %0d walks busy)",
                         kind, SPEC_WALKS, walks_busy_max);
                error(message);
            end
            va = link_va(count0 > 0 ? 0 : 1) + 48'h1000 * (count0 > 0 ? page0 : page1);
            if (planted("walks_no_inv")) begin
                channel_command_hold(0, 1'b0);
                channel_command_hold(1, 1'b0);
                wait_ns(12000);
                ref_sync;
            end else begin
                starts = inv_count;
                fork
                    invalidate(kind, ctx, va);
                    begin : hold_until_start
                        reg [63:0] hold_start;
                        hold_start = $time;
                        while (inv_count == starts && $time - hold_start < 50000) @(posedge core_clk);
                        channel_command_hold(0, 1'b0);
                        channel_command_hold(1, 1'b0);
                    end
                join
            end
            $sformat(message, "kind %0d: %0d walks busy and %0d descriptor reads open at inv_start",
                     kind, inv_walks, inv_reads);
            note(message);
            if (!planted("walks_no_inv") && inv_walks != SPEC_WALKS) begin
                $sformat(message, "kind %0d: %0d walks busy at inv_start, not %0d", kind, inv_walks, SPEC_WALKS);
                error(message);
            end
            inv_walks = -1;
            link_wait_idle(0, 200000);
            link_wait_idle(1, 200000);

            if (count0 > 0) walks_link_check(0, page0, count0);
            if (count1 > 0) walks_link_check(1, page1, count1);
        end
    endtask

    task test_walks_inv_each_kind;
        reg ok;
        begin
            link_begin(WALK_LINK_PAGES, WALK_LINK_PAGES, ok);
            if (ok) begin
                walk_load_setup(0, 5);
                walk_load_start(0, 5, 8'd7);
                walks_watch_reset;

                // context: every page of link 0
                walks_inv_round(2'd1, 4'd0, 0, WALK_LINK_PAGES, 0, 0);
                // page: one page of link 1
                walks_inv_round(2'd2, 4'd1, 0, 0, 3, 1);
                // all, and the reserved kind that runs as all
                walks_inv_round(2'd0, 4'd5, 0, 4, 4, 4);
                walks_inv_round(2'd3, 4'd9, 4, 4, 0, 4);

                load_stop(0, 5);
                $sformat(message, "%0d invalidations, at most %0d walks busy, %0d descriptor reads open at most",
                         inv_count, walks_busy_max, walk_reads_max);
                note(message);
                walks_rules_check;
                link_final(0, 1'b0);
                link_final(1, 1'b0);
            end
        end
    endtask

    // ========================================================================
    // walks_channel_reset
    // ========================================================================

    // Each channel is reset while six walks have descriptor reads open. A
    // walk whose read the reset ends answers its waiters SLVERR with a
    // CHANNEL record. Bursts of 512 bytes keep both channels full. Before
    // each reset the channel's command handshake is held low on both sides,
    // so the walks whose reads go to the other channel move on until all six
    // wait on this one, and the hold is released once the channel is down.
    // The reset's register write takes several microseconds from the host,
    // longer than a descriptor read, so without the hold the count of open
    // reads at the reset depended on the bench's timing. A try whose reset
    // lands when fewer reads are open is repeated, up to eight times a
    // channel, and the records of each try are collected before the next,
    // so the fault queue never fills.
    // Six walks busy and six reads open for 3 us without a change, longer
    // than a read on the channel that is not held takes, so every open read
    // waits on the held channel.
    task walks_wait_held(input integer timeout_ns, output ok);
        reg [63:0] start;
        reg [63:0] steady_since;
        begin
            start = $time;
            steady_since = $time;
            ok = 1'b0;
            while (!ok && $time - start < timeout_ns) begin
                @(posedge core_clk);
                if (walks_busy != SPEC_WALKS || walk_reads_open != SPEC_WALKS)
                    steady_since = $time;
                ok = $time - steady_since >= 3000;
            end
        end
    endtask

    task channel_command_hold(input integer channel, input hold);
        begin
            bench_dm_hold[channel] = hold;
            if (hold)
                dm_forces_on;
            else if (bench_dm_hold == 2'b00)
                dm_forces_off;
        end
    endtask

    task test_walks_channel_reset;
        integer channel;
        integer attempt;
        integer count;
        integer ended;
        integer e;
        reg     ok;
        reg     done;
        begin
            walk_load_setup(0, 5);
            walk_load_start(0, 5, 8'd63);
            ended = 0;
            for (channel = 0; channel < 2; channel = channel + 1) begin
                done = 1'b0;
                for (attempt = 0; attempt < 8 && !done; attempt = attempt + 1) begin
                    walks_watch_reset;
                    channel_command_hold(channel, 1'b1);
                    walks_wait_held(100000, ok);
                    if (!ok) begin
                        $sformat(message, "no %0d walks with reads open in 100 us (at most %0d walks busy)",
                                 SPEC_WALKS, walks_busy_max);
                        note(message);
                        attempt = 8;
                    end
                    fork
                        channel_reset(channel, 4000);
                        begin : hold_until_down
                            reg [63:0] hold_start;
                            hold_start = $time;
                            while (!down_seen[channel] && $time - hold_start < 50000) #100;
                            channel_command_hold(channel, 1'b0);
                        end
                    join
                    if (!down_seen[channel]) error("the channel reset did not take the channel down");
                    else begin
                        $sformat(message, "channel %0d down with %0d walks busy and %0d descriptor reads open, %0d reads ended",
                                 channel, down_walks[channel], down_reads[channel], walk_reads_ended);
                        note(message);
                        done = down_walks[channel] == SPEC_WALKS && down_reads[channel] == SPEC_WALKS;
                    end
                    ended = ended + walk_reads_ended;
                    wait_ns(8000);
                    faults_check(1'b0);
                    walks_rules_check;
                end
                if (!done) begin
                    $sformat(message, "channel %0d never went down with %0d walks reading", channel, SPEC_WALKS);
                    error(message);
                end
            end
            load_stop(0, 5);
            allow_channel_error = 1'b0;
            faults_check(1'b0);
            faults_count_type(F_CHANNEL, count);
            $sformat(message, "%0d CHANNEL records after the channel resets, %0d descriptor reads ended by them",
                     count, ended);
            note(message);
            if (count == 0) error("no request ended with a CHANNEL record");
            if (ended == 0) error("no channel reset ended a descriptor read");

            // every page again, strict: the ended walks filled nothing
            for (e = 0; e < 6; e = e + 1) begin
                engine_program(e, engine_va(e), 32'h1000 * WALK_LOAD_PAGES, 32'h1000, 8'd7, 8'h00,
                               engine_user(e), 4'd0, 4'd4, 5'd8, WALK_LOAD_PAGES, 16'h8000 + e);
                engine_start(e);
            end
            for (e = 0; e < 6; e = e + 1) engine_wait_done(e, 400000);
            for (e = 0; e < 6; e = e + 1) engine_expect_clean(e);
        end
    endtask

    // ========================================================================
    // walks_port_reset
    // ========================================================================

    // Port 3 is decoupled and reset while walks of its own and of other
    // ports run. The port drains without waiting for its walks, and the
    // other five engines run on. +plant=walks_idle_port keeps port 3 idle.
    task test_walks_port_reset;
        reg ok;
        reg [63:0] start;
        begin
            walk_load_setup(0, 5);
            if (planted("walks_idle_port")) begin
                walk_load_start(0, 0, 8'd7);
                walk_load_start(2, 5, 8'd7);
                engine_directed_mode(1, 16'h8001);
            end else
                walk_load_start(0, 5, 8'd7);
            walks_watch_reset;
            decouple_watch_port = 3;
            decouple_before     = 1'b0;
            start = $time;
            ok = 1'b0;
            while (!ok && $time - start < 100000) begin
                @(posedge core_clk);
                ok = walks_busy == SPEC_WALKS && walks_of_port(3) > 0;
            end
            port_reset_cycle(3, 8'b1111_1100);
            decouple_watch_port = -1;
            $sformat(message, "port 3 decoupled with %0d walks of its own and %0d of other ports busy",
                     decouple_walks_own, decouple_walks_other);
            note(message);
            if (!decouple_seen) error("the decouple of port 3 was not seen");
            else begin
                if (decouple_walks_own < 1) error("port 3 had no walk busy when it was decoupled");
                if (decouple_walks_other < 1) error("no other port had a walk busy when port 3 was decoupled");
            end
            engine_abandon_rerun(1);
            load_stop(0, 5);
            faults_check(1'b0);
            walks_rules_check;
        end
    endtask

    // ========================================================================
    // walks_link_drop
    // ========================================================================

    // Link 0 reads its 64 pages at random while the engines keep the walker
    // busy, and its receive clock stops. Its open requests end with LINK
    // records within 1 ms, whatever its walks do, the engines run on, and
    // the link returns with a new session. +plant=walks_idle_port keeps
    // link 0 idle.
    task test_walks_link_drop;
        integer e;
        integer beats_before [0:7];
        real    end_ns;
        reg     ok;
        reg [63:0] start;
        begin
            link_begin(LINK_PAGES, 0, ok);
            if (ok) begin
                walk_load_setup(0, 5);
                walk_load_start(0, 5, 8'd7);
                gen_config(0, 100, 256, 0, LINK_PAGES, 0, 4096, 16, 0);
                gen_on[0] = !planted("walks_idle_port");
                walks_watch_reset;
                decouple_watch_port = 0;
                decouple_before     = 1'b0;
                start = $time;
                ok = 1'b0;
                while (!ok && $time - start < 100000) begin
                    @(posedge core_clk);
                    ok = walks_busy == SPEC_WALKS && walks_of_port(0) > 1;
                end
                for (e = 2; e < 8; e = e + 1) beats_before[e] = port_beats[e];
                link_drop_return(0, 20000, end_ns);
                decouple_watch_port = -1;
                $sformat(message, "link 0 decoupled with %0d walks of its port and %0d of other ports busy; last receive clock edge to drained port %0.1f us",
                         decouple_walks_own, decouple_walks_other, end_ns / 1000.0);
                note(message);
                if (end_ns < 0.0 || end_ns > 1.0e6) error("the drop took more than 1 ms to end the port's requests");
                if (!decouple_seen) error("the decouple of port 0 was not seen");
                else begin
                    if (decouple_walks_own < 1) error("port 0 had no walk busy when its link dropped");
                    if (decouple_walks_other < 1) error("no other port had a walk busy when link 0 dropped");
                end
                for (e = 2; e < 8; e = e + 1)
                    if (port_beats[e] == beats_before[e]) begin
                        $sformat(message, "port %0d stopped while link 0 was down", e);
                        error(message);
                    end
                wait_ns(20000);
                gen_on[0] = 1'b0;
                link_wait_idle(0, 400000);
                load_stop(0, 5);
                link_final(0, 1'b0);
                faults_check(1'b0);
                walks_rules_check;
            end
        end
    endtask

    // ========================================================================
    // Planted walker faults
    // ========================================================================

    // +plant=NAME breaks one walk slot rule inside the design for a cycle or
    // a few, so that its check is seen to fail: a second walk start in the
    // cycle after the first, a descriptor read that waited in a held channel
    // returned with an error, INV_STATUS.busy taken low in the cycle after
    // inv_start, and two descriptor reads issued beyond the slots.
`ifdef VERILATOR
    initial begin
        wait (monitor_enable === 1'b1);

        if (planted("walks_double_start")) begin
            wait (walks_checking === 1'b1);
            @(negedge core_clk);
            while (!probe_walk_start) @(negedge core_clk);
            @(negedge core_clk);
            force `TB_SUBSYSTEM.u_walker.take_start = 1'b1;
            @(negedge core_clk);
            release `TB_SUBSYSTEM.u_walker.take_start;
        end

        if (planted("walks_held_read_error")) begin
            wait (walks_checking === 1'b1 && probe_channel_up == 2'b00);
            wait (probe_channel_up == 2'b11);
            @(negedge core_clk);
            while (!probe_read_return) @(negedge core_clk);
            force `TB_SUBSYSTEM.wk_rerror = 1'b1;
            @(negedge core_clk);
            release `TB_SUBSYSTEM.wk_rerror;
        end

        if (planted("walks_inv_early")) begin
            wait (walks_checking === 1'b1);
            @(negedge core_clk);
            while (!probe_inv_start) @(negedge core_clk);
            @(negedge core_clk);
            repeat (40) begin
                force `TB_SUBSYSTEM.inv_busy = 1'b0;
                @(negedge core_clk);
            end
            release `TB_SUBSYSTEM.inv_busy;
        end

        if (planted("walks_extra_reads")) begin
            wait (walks_checking === 1'b1 && walk_reads_open == SPEC_WALKS);
            @(negedge core_clk);
            force `TB_SUBSYSTEM.wk_valid = 1'b1;
            force `TB_SUBSYSTEM.wk_ready = 1'b1;
            repeat (2) @(negedge core_clk);
            release `TB_SUBSYSTEM.wk_valid;
            release `TB_SUBSYSTEM.wk_ready;
        end
    end
`endif
