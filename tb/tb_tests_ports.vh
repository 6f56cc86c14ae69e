// ----------------------------------------------------------------------------
// tb_tests_ports.vh  Port, fault, reset and share tests
// ----------------------------------------------------------------------------

    // ========================================================================
    // Shared helpers
    // ========================================================================

    // Ports with a traffic source in this bench. Ports 0 and 1 get one when
    // their RGMII peers carry operations.
    function port_driven(input integer port);
        port_driven = port >= 2;
    endfunction

    // offset of a line on the given channel, base or the line after it
    // (base has bit 6 clear)
    function [47:0] channel_offset(input [47:0] frame, input [47:0] base, input channel);
        channel_offset = (^{frame[26:12], base[11:6]} == channel) ? base : base + 48'h40;
    endfunction

    task channels_hold(input [1:0] mask);
        reg [31:0] status;
        reg [63:0] start;
        begin
            host_reg_write(R_CHAN_CTRL, {30'd0, mask});
            start  = $time;
            status = 32'h3;
            while ((status[1:0] & mask) != 2'd0 && $time - start < 20000)
                host_reg_read(R_CHAN_STATUS, status);
            if ((status[1:0] & mask) != 2'd0) begin
                $sformat(message, "CHAN_STATUS %h still shows a held channel up", status);
                error(message);
            end
        end
    endtask

    task channels_release;
        reg [31:0] status;
        reg [63:0] start;
        begin
            host_reg_write(R_CHAN_CTRL, 32'd0);
            start  = $time;
            status = 32'd0;
            while (status[1:0] != 2'b11 && $time - start < 300000)
                host_reg_read(R_CHAN_STATUS, status);
            if (status[1:0] != 2'b11) error("a channel did not come back after its reset");
        end
    endtask

    task directed_wait_accept(input integer engine, input integer accepts);
        reg [63:0] start;
        begin
            start = $time;
            while (port_accepts[engine + 2] == accepts && $time - start < 20000) #100;
            if (port_accepts[engine + 2] == accepts) begin
                $sformat(message, "port %0d did not accept the directed burst", engine + 2);
                error(message);
            end
        end
    endtask

    // ========================================================================
    // utlb_alias_copy
    // ========================================================================

    // The source page at VA 0x1000_0000 and the destination page at VA
    // 0x2000_0000 share VPN[15:0], so they meet in the micro-TLB comparators.
    // Once both are resident nothing may remove either: no invalidation runs,
    // the port uses only these two pages of its context, and fills replace
    // entries in turn among 32. The bound on misses and walks during the copy
    // is therefore zero. The port has no hit counter, so hits are given as
    // accepted bursts less CNT_MISSES.
    localparam [47:0] ALIAS_SOURCE      = 48'h0000_1000_0000;
    localparam [47:0] ALIAS_DESTINATION = 48'h0000_2000_0000;

    task test_utlb_alias_copy;
        integer    round;
        integer    rounds;
        integer    bursts;
        integer    accepts;
        reg [47:0] source_frame;
        reg [47:0] destination_frame;
        reg [31:0] misses_warm;
        reg [31:0] walks_warm;
        reg [31:0] misses;
        reg [31:0] walks;
        reg [31:0] reads;
        reg [31:0] writes;
        reg [63:0] start;
        begin
            rounds = long_run ? 32 : 4;
            engine_context(0);
            engine_pages(0, ALIAS_SOURCE, 1, 16'hA11A, source_frame);
            engine_pages(0, ALIAS_DESTINATION, 1, 16'hA11A, destination_frame);
            tables_flush;
            ref_sync;

            // first touch of each page
            engine_directed_mode(0, 16'hA11A);
            engine_access(0, ALIAS_SOURCE, 8'd7, 4'd1, 1'b0, engine_user(0));
            engine_access(0, ALIAS_DESTINATION, 8'd7, 4'd2, 1'b1, engine_user(0));
            counter_read(2, 8'h08, misses_warm);
            counter_read(2, 8'h0C, walks_warm);
            $sformat(message, "first touch of both pages: CNT_MISSES %0d, CNT_WALKS %0d", misses_warm, walks_warm);
            note(message);
            if (walks_warm != 2) error("the first touch of the two pages did not walk exactly twice");
            if (misses_warm != 2) error("the first touch of the two pages did not miss exactly twice");

            // Burst n starts at (n x 0x1000_0040) mod 0x2000_0000, so even
            // bursts read the source and odd ones write the destination, one
            // line further each time.
            accepts = port_accepts[2];
            start   = $time;
            for (round = 0; round < rounds; round = round + 1) begin
                engine_program(0, ALIAS_SOURCE, 32'h2000_0000, 32'h1000_0040, 8'd7, 8'hAA,
                               engine_user(0), 4'd0, 4'd4, 5'd4, 32'd64, 16'hA11A);
                engine_start(0);
                engine_wait_done(0, 400000);
                engine_expect_clean(0);
                engine_read(0, E_RD_BURSTS, reads);
                engine_read(0, E_WR_BURSTS, writes);
                if (reads != 32 || writes != 32) begin
                    $sformat(message, "copy round %0d completed %0d reads and %0d writes, not 32 and 32",
                             round, reads, writes);
                    error(message);
                end
            end
            bursts = port_accepts[2] - accepts;
            counter_read(2, 8'h08, misses);
            counter_read(2, 8'h0C, walks);
            misses = misses - misses_warm;
            walks  = walks - walks_warm;
            $sformat(message, "copy of %0d bursts in %0d ns: %0d micro-TLB misses, %0d walks, %0d bursts hit (bound: 0 misses, 0 walks)",
                     bursts, $time - start, misses, walks, bursts - misses);
            note(message);
            if (misses != 0) begin
                $sformat(message, "%0d of %0d copy bursts missed in the micro-TLB after both pages were resident",
                         misses, bursts);
                error(message);
            end
            if (walks != 0) begin
                $sformat(message, "%0d walks during the copy, after both pages were walked", walks);
                error(message);
            end
        end
    endtask

    // ========================================================================
    // fault_all_ports
    // ========================================================================

    // The six engines and both links run bypass traffic through context 9.
    // One register write disables the context, so all eight ports fault
    // CONTEXT from the same cycle, and a second write ends the faults. The
    // host pops nothing while they run, so the fault queue fills and drops.
    // Each fault raised must end up in the queue, in its dropped count or in
    // the port's CNT_LOST, and in only one of them.
    localparam FAULT_CONTEXT = 9;

    // The mirror takes a register write when the bridge answers it, some
    // hundreds of ns after the write takes effect, so under traffic it would
    // mispredict the requests in between. While context_follow is set, the
    // enable of FAULT_CONTEXT is taken from the subsystem in the cycle it
    // changes, and every open request may then have either outcome.
    wire [15:0] probe_ctx_enable = `TB_SUBSYSTEM.ctx_enable;
    reg         context_follow;
    reg         context_enable_last;

    initial context_follow = 1'b0;

    always @(posedge core_clk)
        if (context_follow && probe_ctx_enable[FAULT_CONTEXT] != context_enable_last) begin
            context_enable_last = probe_ctx_enable[FAULT_CONTEXT];
            mirror_enable[FAULT_CONTEXT] = context_enable_last;
            tx_repredict_all;
        end

    // Record handover between the ports and the fault queue. A presented
    // record waits at most 15 core cycles with all eight ports raising, and
    // a port may give up a record only once the record it presents has
    // waited that long. ev_lost follows the retire by one cycle, so it is
    // compared with the wait as it stood one cycle earlier. +plant=handover
    // blinds the watcher to f_ready and has it take ev_fault for ev_lost, and
    // +fault_lost_wait=13 gives it a wrong limit, to show that its checks can
    // fail.

    wire [7:0]  probe_f_valid  = `TB_SUBSYSTEM.f_valid;
    wire [7:0]  probe_f_ready  = `TB_SUBSYSTEM.f_ready;
    wire [7:0]  probe_ev_lost  = `TB_SUBSYSTEM.ev_lost;
    wire [7:0]  probe_ev_fault = `TB_SUBSYSTEM.ev_fault;
    reg         handover_plant;
    wire [7:0]  watch_f_ready  = handover_plant ? 8'd0 : probe_f_ready;
    wire [7:0]  watch_ev_lost  = handover_plant ? probe_ev_fault : probe_ev_lost;

    reg         handover_watch;
    integer     handover_limit;
    integer     handover_port;
    integer     handover_wait      [0:7];
    integer     handover_wait_last [0:7];
    integer     handover_wait_max  [0:7];
    integer     handover_taken     [0:7];
    integer     handover_lost      [0:7];
    integer     handover_early     [0:7];

    initial begin
        handover_watch = 1'b0;
        handover_plant = $test$plusargs("plant=handover");
        if (!$value$plusargs("fault_lost_wait=%d", handover_limit)) handover_limit = 15;
    end

    task handover_reset;
        integer p;
        for (p = 0; p < 8; p = p + 1) begin
            handover_wait[p]      = 0;
            handover_wait_last[p] = 0;
            handover_wait_max[p]  = 0;
            handover_taken[p]     = 0;
            handover_lost[p]      = 0;
            handover_early[p]     = 0;
        end
    endtask

    always @(posedge core_clk)
        if (handover_watch)
            for (handover_port = 0; handover_port < 8; handover_port = handover_port + 1) begin
                if (watch_ev_lost[handover_port]) begin
                    handover_lost[handover_port] = handover_lost[handover_port] + 1;
                    if (handover_wait_last[handover_port] < handover_limit)
                        handover_early[handover_port] = handover_early[handover_port] + 1;
                end
                handover_wait_last[handover_port] = handover_wait[handover_port];
                if (probe_f_valid[handover_port] && watch_f_ready[handover_port]) begin
                    handover_taken[handover_port] = handover_taken[handover_port] + 1;
                    handover_wait[handover_port]  = 0;
                end else if (probe_f_valid[handover_port]) begin
                    handover_wait[handover_port] = handover_wait[handover_port] + 1;
                    if (handover_wait[handover_port] > handover_wait_max[handover_port])
                        handover_wait_max[handover_port] = handover_wait[handover_port];
                end else
                    handover_wait[handover_port] = 0;
            end

    // Each link keeps FAULT_LINK_DEPTH operations open, READs and WRITEs of
    // 8 to 128 bytes in its own 8 pages. One in four goes to the 8 pages
    // from 128 MB instead, which answer DECERR (status 2) while the context
    // is enabled. +plant=link_status makes the bench expect status 2 of a
    // faulting operation, to show that the reply checks can fail.
    localparam FAULT_LINK_DEPTH = 8;
    localparam FAULT_LINK_MIN   = 4;

    reg         fault_link_on;
    integer     fault_link_seed;
    reg  [47:0] fault_link_window [0:1];
    reg  [3:0]  fault_link_code;

    initial begin
        fault_link_on = 1'b0;
        if (!$value$plusargs("seed=%d", fault_link_seed)) fault_link_seed = 32'h0FA1;
        fault_link_code = $test$plusargs("plant=link_status") ? 4'd2 : 4'd1;
    end

    task fault_link_step(input integer link);
        integer    serial;
        integer    length;
        integer    page;
        integer    offset;
        reg        write;
        reg [47:0] base;
        begin
            while (fault_link_on && link_session_up(link) && link_open_ops(link) < FAULT_LINK_DEPTH) begin
                write  = $random(fault_link_seed);
                length = 8 * (1 + $unsigned($random(fault_link_seed)) % 16);
                page   = $unsigned($random(fault_link_seed)) % 8;
                offset = 8 * ($unsigned($random(fault_link_seed)) % ((4096 - length) / 8 + 1));
                base   = ($unsigned($random(fault_link_seed)) % 4 == 0) ? DRAM_BYTES : fault_link_window[link];
                link_queue(link, write, base + 48'h1000 * page + offset, length, serial);
                if (link == 0) u_peer0.op_expect[serial] = 4'hF;
                else           u_peer1.op_expect[serial] = 4'hF;
            end
        end
    endtask

    always #200
        if (fault_link_on) begin
            fault_link_step(0);
            fault_link_step(1);
        end

    // Every operation from first on has its reply and ran once at the port.
    // One whose burst faulted answers status 1, and one above 128 MB that
    // did not fault answers status 2. The status 1 replies of a link must
    // match the monitor's count of faulting bursts on its port.
    task fault_link_check(input integer round, input integer link, input integer first,
                          input integer raised_count);
        integer    s;
        integer    last;
        integer    faulted;
        integer    decerr;
        integer    okay;
        reg [2:0]  state;
        reg [3:0]  status;
        reg [3:0]  outcome;
        reg [47:0] va;
        begin
            faulted = 0;
            decerr  = 0;
            okay    = 0;
            last    = (link == 0) ? u_peer0.next_serial : u_peer1.next_serial;
            for (s = first; s < last; s = s + 1) begin
                state   = (link == 0) ? u_peer0.op_state[s] : u_peer1.op_state[s];
                status  = (link == 0) ? u_peer0.op_status[s] : u_peer1.op_status[s];
                va      = (link == 0) ? u_peer0.op_va[s] : u_peer1.op_va[s];
                outcome = link_port_status(link, s);
                if (status == fault_link_code) faulted = faulted + 1;
                if (status == 4'd2) decerr = decerr + 1;
                if (status == 4'd0) okay = okay + 1;
                if (state != 3'd3) begin
                    $sformat(message, "round %0d link %0d: operation %0d at %h has no reply (peer state %0d)",
                             round, link, s, va, state);
                    error(message);
                end else if (link_exec_count(link, s) != 1) begin
                    $sformat(message, "round %0d link %0d: operation %0d at %h answered status %0d after %0d executions",
                             round, link, s, va, status, link_exec_count(link, s));
                    error(message);
                end else if (outcome == 4'd1 ? status != fault_link_code :
                             va >= DRAM_BYTES ? status != 4'd2 : status != 4'd0) begin
                    $sformat(message, "round %0d link %0d: operation %0d at %h answered status %0d, its burst %0s",
                             round, link, s, va, status,
                             outcome == 4'd1 ? "faulted" : outcome == 4'd2 ? "got DECERR" : "was OKAY");
                    error(message);
                end
            end
            $sformat(message, "round %0d link %0d: %0d operations, %0d answered status %0d, %0d status 2, %0d OKAY",
                     round, link, last - first, faulted, fault_link_code, decerr, okay);
            note(message);
            if (faulted != raised_count) begin
                $sformat(message, "round %0d link %0d: %0d operations answered status %0d, the monitor saw %0d faulting bursts",
                         round, link, faulted, fault_link_code, raised_count);
                error(message);
            end
        end
    endtask

    task test_fault_all_ports;
        integer    e;
        integer    l;
        integer    p;
        integer    r;
        integer    round;
        integer    rounds;
        integer    hold_ns;
        integer    presented_total;
        integer    expected_before [0:7];
        integer    expected_half   [0:7];
        integer    raised          [0:7];
        integer    popped          [0:7];
        integer    missing         [0:7];
        integer    link_first      [0:1];
        reg [31:0] faults_before   [0:7];
        reg [31:0] lost_before     [0:7];
        reg [31:0] faults;
        reg [31:0] lost;
        reg [31:0] read_errors;
        reg [31:0] write_errors;
        reg [31:0] status;
        reg [15:0] dropped_before;
        reg [15:0] dropped;
        integer    extra;
        reg [47:0] window [0:7];
        reg        ok;
        begin
            rounds  = long_run ? 4 : 1;
            hold_ns = 8000;

            // Engines on ports 2 to 7, links on ports 0 and 1. The links get
            // the specification's example weights. With equal shares their
            // reads and writes are slow under the engine load, and the first
            // faulting response of a link, held behind them by its ID, could
            // come after the first half of the hold.
            context_bypass(FAULT_CONTEXT);
            for (e = 0; e < 6; e = e + 1) begin
                stream_map(e, e + 2, engine_user(e), 11'h7FF, FAULT_CONTEXT);
                frame_alloc(8, window[e + 2]);
                memory_pattern(window[e + 2], window[e + 2], 48'h8000, 16'hF000 + e);
            end
            for (l = 0; l < 2; l = l + 1) begin
                stream_map(8 + l, l, link_user(l), 11'h7FF, FAULT_CONTEXT);
                frame_alloc(8, window[l]);
                fault_link_window[l] = window[l];
                link_first[l] = 0;
            end
            link_weights(84, 10);
            exec_reset;
            link_bypass_set(2'b11);
            ref_sync;
            link_wait_session(0, 400000, ok);
            link_wait_session(1, 400000, ok);

            context_enable_last = 1'b1;
            context_follow      = 1'b1;
            for (e = 0; e < 6; e = e + 1)
                engine_program(e, window[e + 2], 32'h8000, 32'h40 * (e + 1), 8'd0, 8'h11, engine_user(e),
                               4'd0, 4'd4, 5'd4, 32'd0, 16'hF000 + e);
            for (e = 0; e < 6; e = e + 1) engine_start(e);
            fault_link_on = 1'b1;
            wait_ns(4000);

            for (round = 0; round < rounds; round = round + 1) begin
                for (p = 0; p < 8; p = p + 1) begin
                    counter_read(p, 8'h10, faults_before[p]);
                    counter_read(p, 8'h14, lost_before[p]);
                end
                host_reg_read(R_FQ_STATUS, status);
                dropped_before = status[31:16];
                if (status[5:0] != 0) error("fault queue not empty before the faults");
                for (p = 0; p < 8; p = p + 1) expected_before[p] = port_records_expected[p];
                handover_reset;
                handover_watch = 1'b1;

                // all ports fault together
                context_register(FAULT_CONTEXT, 8'h00, 32'h2);
                wait_ns(hold_ns / 2);
                for (p = 0; p < 8; p = p + 1) expected_half[p] = port_records_expected[p];
                wait_ns(hold_ns / 2);
                context_register(FAULT_CONTEXT, 8'h00, 32'h3);
                wait_ns(3000);
                for (p = 0; p < 8; p = p + 1)
                    if (expected_half[p] == expected_before[p] || port_records_expected[p] == expected_half[p]) begin
                        $sformat(message, "round %0d: port %0d did not fault in both halves of the %0d ns hold",
                                 round, p, hold_ns);
                        error(message);
                    end

                // stop, then read the queue and the counters
                fault_link_on = 1'b0;
                for (e = 0; e < 6; e = e + 1) engine_stop(e);
                for (e = 0; e < 6; e = e + 1) engine_wait_idle(e, 200000);
                link_wait_idle(0, 200000);
                link_wait_idle(1, 200000);
                wait_ns(2000);
                handover_watch = 1'b0;
                host_reg_read(R_FQ_STATUS, status);
                dropped = status[31:16] - dropped_before;
                $sformat(message, "round %0d: queue holds %0d records and dropped %0d", round, status[5:0], dropped);
                note(message);
                if (status[5:0] != 32 || dropped == 0)
                    error("the fault queue did not fill, so the full-queue case was not reached");

                faults_reset;
                faults_check(1'b0);
                for (p = 0; p < 8; p = p + 1) begin
                    popped[p]  = 0;
                    missing[p] = 0;
                end
                extra = 0;
                for (r = 0; r < rec_count; r = r + 1) begin
                    popped[rec_word0[r][6:4]] = popped[rec_word0[r][6:4]] + 1;
                    if (!rec_used[r]) extra = extra + 1;
                end
                for (e = 0; e < EXP_MAX; e = e + 1)
                    if (exp_used[e]) begin
                        missing[exp_port[e]] = missing[exp_port[e]] + 1;
                        exp_used[e] = 1'b0;
                    end
                if (extra != 0) begin
                    $sformat(message, "round %0d: %0d records in the queue match no faulting burst", round, extra);
                    error(message);
                end

                // Each fault is presented (CNT_FAULTS) or given up in its port
                // (CNT_LOST), never both. A presented record is in the queue
                // or counted as dropped by it.
                presented_total = 0;
                for (p = 0; p < 8; p = p + 1) begin
                    counter_read(p, 8'h10, faults);
                    counter_read(p, 8'h14, lost);
                    if (lost[31:16] != 16'd0) begin
                        $sformat(message, "round %0d port %0d: CNT_LOST reads %h, bits 31:16 set", round, p, lost);
                        error(message);
                    end
                    faults = faults - faults_before[p];
                    lost   = lost - lost_before[p];
                    raised[p] = port_records_expected[p] - expected_before[p];
                    presented_total = presented_total + faults;
                    $sformat(message, "round %0d port %0d: %0d faulting bursts, CNT_FAULTS %0d, %0d in the queue, %0d dropped, CNT_LOST %0d, longest wait %0d cycles",
                             round, p, raised[p], faults, popped[p], faults - popped[p], lost, handover_wait_max[p]);
                    note(message);
                    if (raised[p] < (p < 2 ? FAULT_LINK_MIN : 16)) begin
                        $sformat(message, "round %0d: port %0d raised only %0d faults", round, p, raised[p]);
                        error(message);
                    end
                    if (faults + lost != raised[p]) begin
                        $sformat(message, "round %0d port %0d: CNT_FAULTS %0d + CNT_LOST %0d differ from the %0d faulting bursts",
                                 round, p, faults, lost, raised[p]);
                        error(message);
                    end
                    if (handover_taken[p] != faults) begin
                        $sformat(message, "round %0d port %0d: the queue took %0d records, CNT_FAULTS %0d",
                                 round, p, handover_taken[p], faults);
                        error(message);
                    end
                    if (handover_wait_max[p] > handover_limit) begin
                        $sformat(message, "round %0d port %0d: a presented record waited %0d core cycles, above %0d",
                                 round, p, handover_wait_max[p], handover_limit);
                        error(message);
                    end
                    if (handover_lost[p] != lost || handover_early[p] != 0) begin
                        $sformat(message, "round %0d port %0d: CNT_LOST %0d, %0d records given up, %0d of them before the presented record waited %0d cycles",
                                 round, p, lost, handover_lost[p], handover_early[p], handover_limit);
                        error(message);
                    end
                    if (p >= 2) begin
                        engine_read(p - 2, E_RD_ERRORS, read_errors);
                        engine_read(p - 2, E_WR_ERRORS, write_errors);
                        if (read_errors + write_errors != raised[p]) begin
                            $sformat(message, "round %0d port %0d: the engine counted %0d failed bursts, the monitor %0d",
                                     round, p, read_errors + write_errors, raised[p]);
                            error(message);
                        end
                    end
                    if (popped[p] > faults || popped[p] + missing[p] != raised[p]) begin
                        $sformat(message, "round %0d port %0d: %0d queued records and %0d unmatched faults against %0d presented and %0d raised",
                                 round, p, popped[p], missing[p], faults, raised[p]);
                        error(message);
                    end
                end
                if (presented_total != rec_count + dropped) begin
                    $sformat(message, "round %0d: %0d records presented, but %0d in the queue and %0d dropped",
                             round, presented_total, rec_count, dropped);
                    error(message);
                end
                faults_reset;

                // replies of the links
                for (l = 0; l < 2; l = l + 1) begin
                    fault_link_check(round, l, link_first[l], raised[l]);
                    link_first[l] = (l == 0) ? u_peer0.next_serial : u_peer1.next_serial;
                end

                if (round + 1 < rounds) begin
                    for (e = 0; e < 6; e = e + 1) engine_start(e);
                    fault_link_on = 1'b1;
                    wait_ns(4000);
                end
            end
            context_follow = 1'b0;
            link_final(0, 1'b1);
            link_final(1, 1'b1);
            link_bypass_set(2'b00);

            // FQ_STATUS.dropped clears only with the core reset. The session
            // numbers start again after it, so the peers start again too.
            u_peer0.peer_reset;
            u_peer1.peer_reset;
            board_reset;
        end
    endtask

    // ========================================================================
    // abandon_during_decouple
    // ========================================================================

    // Engine 0 strides over 48 pages, more than its micro-TLB holds, so at
    // the decouple it has requests parked on lookups and walks in flight.
    // Even rounds abandon before the port reports drained, odd rounds after.
    localparam ABANDON_PAGES = 48;

    task test_abandon_during_decouple;
        integer    k;
        integer    e;
        integer    round;
        integer    rounds;
        integer    open_requests;
        integer    beats_before [0:7];
        reg [47:0] frame;
        reg [31:0] status;
        reg [31:0] reads;
        reg [31:0] writes;
        reg [63:0] sent;
        begin
            rounds = long_run ? 6 : 2;
            engine_context(0);
            for (k = 0; k < ABANDON_PAGES; k = k + 8) begin
                engine_pages(0, engine_va(0) + 48'h1000 * k, 8, 16'hAB00, frame);
                wait_ns(20);
            end
            load_start(1, 2, 8'h5A, 5'd8);

            for (round = 0; round < rounds; round = round + 1) begin
                engine_program(0, engine_va(0), ABANDON_PAGES * 32'h1000, 32'h1040, 8'd15, 8'h5A,
                               engine_user(0), 4'd0, 4'd4, 5'd8, 32'd0, 16'hAB00);
                engine_start(0);
                wait_ns(4000 + 1300 * round);

                // decouple with requests open
                for (e = 3; e < 5; e = e + 1) beats_before[e] = port_beats[e];
                open_requests = port_outstanding[2];
                sent = $time;
                port_write(2, 8'h00, 32'h1);
                port_blocked[2] = 1'b1;
                if (round % 2 == 0) begin
                    engine_write(0, E_CTRL, 32'h8);
                    port_read(2, 8'h04, status);
                    $sformat(message, "round %0d: abandoned %0d ns after the decouple write, PORT_STATUS %h",
                             round, $time - sent, status);
                    note(message);
                end
                status = 32'd0;
                while (!status[0] && $time - sent < 100000) port_read(2, 8'h04, status);
                if (!status[0] || !status[2]) begin
                    $sformat(message, "port 2 not drained and decoupled (PORT_STATUS %h)", status);
                    error(message);
                end
                $sformat(message, "round %0d: %0d requests open at the decouple, drained seen %0d ns after the decouple write",
                         round, open_requests, $time - sent);
                note(message);
                if (open_requests == 0)
                    error("no request was open at the decouple, so the case was not reached");
                abandon_port(2);
                if (round % 2 == 1) engine_write(0, E_CTRL, 32'h8);
                engine_read(0, E_STATUS, status);
                if (status[0]) begin
                    $sformat(message, "engine 0 busy after CTRL.abandon (STATUS %h)", status);
                    error(message);
                end

                // held decoupled, the monitor failing any response of port 2
                wait_ns(5000);
                for (e = 3; e < 5; e = e + 1)
                    if (port_beats[e] == beats_before[e]) begin
                        $sformat(message, "port %0d stopped while port 2 was decoupled", e);
                        error(message);
                    end
                faults_check(1'b0);

                // recouple and run the same pages and IDs again
                port_blocked[2] = 1'b0;
                port_write(2, 8'h00, 32'h0);
                port_read(2, 8'h04, status);
                if (status[2]) error("port 2 still decoupled after release");
                engine_program(0, engine_va(0), ABANDON_PAGES * 32'h1000, 32'h1040, 8'd15, 8'h5A,
                               engine_user(0), 4'd0, 4'd4, 5'd8, 32'd96, 16'hAB00);
                engine_start(0);
                engine_wait_done(0, 400000);
                engine_expect_clean(0);
                engine_read(0, E_RD_BURSTS, reads);
                engine_read(0, E_WR_BURSTS, writes);
                if (reads + writes != 96) begin
                    $sformat(message, "round %0d: engine 0 completed %0d reads and %0d writes after the recouple, not 96 bursts",
                             round, reads, writes);
                    error(message);
                end
            end
            load_stop(1, 2);
            for (e = 1; e < 3; e = e + 1) engine_expect_clean(e);
            faults_check(1'b0);
        end
    endtask

    // ========================================================================
    // late_response_reused_id
    // ========================================================================

    // The old burst is held at the crossbar by a reset of both channels, or
    // behind a walk whose descriptor read the reset holds. The engine is
    // abandoned while the port still owes the old burst's response, and a
    // new burst reuses its ID at another address. The port must answer both
    // in acceptance order with their own data. The engine's documented
    // outcome is that the late response counts as an error or as the new
    // burst's response, and in the second case the new burst's own response
    // then arrives with no burst outstanding on the ID, also an error. So
    // the engine must count at least one error on that direction.
    task test_late_response_reused_id;
        integer    c;
        integer    cases;
        integer    accepts;
        reg        write;
        reg [3:0]  id;
        reg [47:0] va;
        reg [47:0] old_va;
        reg [47:0] new_va;
        reg [47:0] frame;
        reg [31:0] status;
        reg [31:0] d_status;
        reg [31:0] errors;
        reg [31:0] mismatch;
        reg [31:0] errors_after;
        reg [31:0] walks_before;
        reg [31:0] walks;
        begin
            cases = long_run ? 6 : 3;
            va = engine_va(0);
            engine_context(0);
            engine_pages(0, va, 2, 16'h1A7E, frame);
            // one fresh page for each walk case
            engine_pages(0, va + 48'h10000, 2, 16'h1A7E, frame);
            tables_flush;
            ref_sync;
            engine_directed_mode(0, 16'h1A7E);
            engine_access(0, va, 8'd7, 4'd1, 1'b0, engine_user(0));
            engine_access(0, va + 48'h1000, 8'd7, 4'd1, 1'b0, engine_user(0));

            for (c = 0; c < cases; c = c + 1) begin
                // 0 read held, 1 write held, 2 read behind a walk
                write  = (c % 3) == 1;
                id     = 4'd5 + c;
                old_va = ((c % 3) == 2) ? va + 48'h10000 + 48'h1000 * (c / 3) + 48'h100 : va + 48'h100 + 48'h200 * c;
                new_va = va + 48'h1000 + 48'h200 * c;

                engine_write(0, E_CTRL, 32'h6);
                counter_read(2, 8'h0C, walks_before);
                channels_hold(2'b11);
                accepts = port_accepts[2];
                engine_issue(0, old_va, 8'd7, id, write, 3'd3, 2'd1, engine_user(0));
                directed_wait_accept(0, accepts);
                wait_ns(500);
                if (port_outstanding[2] != 1) error("the old burst was answered before the abandon");

                engine_write(0, E_CTRL, 32'hC);
                engine_read(0, E_STATUS, status);
                engine_read(0, E_D_STATUS, d_status);
                if (status[0] || d_status[0]) begin
                    $sformat(message, "case %0d: engine still busy after CTRL.abandon (STATUS %h, D_STATUS %h)",
                             c, status, d_status);
                    error(message);
                end
                accepts = port_accepts[2];
                engine_issue(0, new_va, 8'd7, id, write, 3'd3, 2'd1, engine_user(0));
                directed_wait_accept(0, accepts);

                channels_release;
                port_wait_idle(2, 100000);
                wait_ns(1000);
                counter_read(2, 8'h0C, walks);
                if ((c % 3) == 2 && walks != walks_before + 1)
                    error("the old burst did not wait on a walk, so the walk case was not reached");

                engine_read(0, write ? E_WR_ERRORS : E_RD_ERRORS, errors);
                engine_read(0, E_MISMATCH, mismatch);
                engine_read(0, E_D_STATUS, d_status);
                engine_read(0, E_STATUS, status);
                $sformat(message, "case %0d (%0s%0s): engine %0s %0d, MISMATCH %0d, D_STATUS %h, STATUS %h",
                         c, write ? "write" : "read", (c % 3) == 2 ? " behind a walk" : " held at the crossbar",
                         write ? "WR_ERRORS" : "RD_ERRORS", errors, mismatch, d_status, status);
                note(message);
                if (errors == 0) begin
                    $sformat(message, "case %0d: the late response on reused ID %0d left no error in the engine",
                             c, id);
                    error(message);
                end
                if (mismatch != 0 && !d_status[3])
                    error("read beats mismatched but the directed burst was reported clean");
                if (status[0]) error("engine left busy after both responses arrived");

                // the ID is usable again
                engine_access(0, new_va + 48'h40, 8'd7, id, 1'b0, engine_user(0));
                engine_read(0, E_D_STATUS, d_status);
                engine_read(0, write ? E_WR_ERRORS : E_RD_ERRORS, errors_after);
                if (d_status[2:1] != 2'd0 || d_status[3] || errors_after != errors) begin
                    $sformat(message, "case %0d: the next burst on ID %0d was not clean (D_STATUS %h)", c, id, d_status);
                    error(message);
                end
            end

            // a whole run afterwards is clean
            engine_program(0, va, 32'h2000, 32'h40, 8'd7, 8'h5A, engine_user(0), 4'd0, 4'd8, 5'd8,
                           32'd128, 16'h1A7E);
            engine_start(0);
            engine_wait_done(0, 400000);
            engine_expect_clean(0);
        end
    endtask

    // ========================================================================
    // token_share_bytes
    // ========================================================================

    // Bytes are counted at the tenant ports (8 per R or W handshake) and,
    // for comparison, chunks at the admission cycle of the arbiters as the
    // specification measures them. Port p has demand in a cycle when it
    // offers a chunk or has one queued.
    wire [1:0]  probe_win_valid  = `TB_SUBSYSTEM.u_xbar.win_valid;
    wire [7:0]  probe_win_src    = `TB_SUBSYSTEM.u_xbar.win_src;
    wire [7:0]  probe_ck_valid   = `TB_SUBSYSTEM.u_xbar.ck_valid;
    wire [15:0] probe_q_nonempty = `TB_SUBSYSTEM.u_xbar.q_nonempty;

    localparam SHARE_SAMPLE_NS = 1000;
    localparam SHARE_WINDOW    = 100;
    localparam SHARE_LOG       = 1200;

    reg         share_watch;
    integer     share_read    [0:7];
    integer     share_write   [0:7];
    integer     share_admit   [0:15];
    integer     share_no_demand [0:7];
    integer     share_log_read  [0:8*SHARE_LOG-1];
    integer     share_log_write [0:8*SHARE_LOG-1];
    integer     share_log_admit [0:8*SHARE_LOG-1];
    integer     share_log_first [0:8*SHARE_LOG-1];
    integer     share_log_idle  [0:8*SHARE_LOG-1];

    integer     share_index;

    initial share_watch = 1'b0;

    always @(posedge core_clk)
        if (share_watch)
            for (share_index = 0; share_index < 8; share_index = share_index + 1) begin
                if (probe_rvalid[share_index] && probe_rready[share_index])
                    share_read[share_index] = share_read[share_index] + 1;
                if (probe_wvalid[share_index] && probe_wready[share_index])
                    share_write[share_index] = share_write[share_index] + 1;
                if (!probe_ck_valid[share_index] && !probe_q_nonempty[2*share_index] &&
                    !probe_q_nonempty[2*share_index+1])
                    share_no_demand[share_index] = share_no_demand[share_index] + 1;
                if (probe_win_valid[0] && probe_win_src[3:0] == share_index)
                    share_admit[2*share_index] = share_admit[2*share_index] + 1;
                if (probe_win_valid[1] && probe_win_src[7:4] == share_index)
                    share_admit[2*share_index+1] = share_admit[2*share_index+1] + 1;
            end

    integer share_weight [0:7];

    // Worst error over every window of SHARE_WINDOW samples, of one measure:
    // 0 read bytes, 1 write bytes, 2 both, 3 admitted chunks. The byte
    // measures take the six engine ports as the set with demand. The
    // admission measure follows the specification: B holds the ports with
    // demand in every cycle of the window, and a window counts when B holds
    // two ports and A is at least 400 chunks.
    task share_evaluate(input [8*12-1:0] phase, input integer samples, input integer measure,
                        input checked);
        integer    s;
        integer    p;
        integer    windows;
        integer    skipped;
        integer    amount [0:7];
        integer    members;
        integer    total;
        integer    weights;
        integer    short_windows [0:7];
        reg [7:0]  in_b;
        real       target;
        real       err;
        real       worst [0:7];
        real       worst_abs;
        begin
            for (p = 0; p < 8; p = p + 1) begin
                worst[p] = 0.0;
                short_windows[p] = 0;
            end
            windows = 0;
            skipped = 0;
            for (s = 0; s + SHARE_WINDOW < samples; s = s + 1) begin
                total   = 0;
                weights = 0;
                members = 0;
                in_b    = 8'd0;
                for (p = 2; p < 8; p = p + 1) begin
                    case (measure)
                        0: amount[p] = 8 * (share_log_read[8*(s+SHARE_WINDOW)+p] - share_log_read[8*s+p]);
                        1: amount[p] = 8 * (share_log_write[8*(s+SHARE_WINDOW)+p] - share_log_write[8*s+p]);
                        2: amount[p] = 8 * (share_log_read[8*(s+SHARE_WINDOW)+p] - share_log_read[8*s+p] +
                                            share_log_write[8*(s+SHARE_WINDOW)+p] - share_log_write[8*s+p]);
                        default: amount[p] = share_log_admit[8*(s+SHARE_WINDOW)+p] - share_log_admit[8*s+p];
                    endcase
                    in_b[p] = share_log_idle[8*(s+SHARE_WINDOW)+p] == share_log_idle[8*s+p];
                    if (!in_b[p]) short_windows[p] = short_windows[p] + 1;
                    if (measure != 3 || in_b[p]) begin
                        total   = total + amount[p];
                        weights = weights + share_weight[p];
                        members = members + 1;
                    end
                end
                if (measure == 3 && (members < 2 || total < 400))
                    skipped = skipped + 1;
                else begin
                    windows = windows + 1;
                    for (p = 2; p < 8; p = p + 1)
                        if (measure != 3 || in_b[p]) begin
                            target = (1.0 * total * share_weight[p]) / weights;
                            err    = (target > 0.0) ? (amount[p] - target) / target : 0.0;
                            worst_abs = (worst[p] < 0.0) ? -worst[p] : worst[p];
                            if ((err < 0.0 ? -err : err) > worst_abs) worst[p] = err;
                        end
                end
            end
            for (p = 2; p < 8; p = p + 1) begin
                $display("%0.1f ns  %0s: %0s %0s port %0d weight %0d: worst window error %0.1f%% over %0d windows, %0d windows with cycles without demand",
                         $realtime, current_test, phase,
                         measure == 0 ? "read bytes" : measure == 1 ? "write bytes" :
                         measure == 2 ? "read and write bytes" : "admitted chunks",
                         p, share_weight[p], worst[p] * 100.0, windows, short_windows[p]);
                if (checked && (worst[p] > 0.05 || worst[p] < -0.05)) begin
                    $sformat(message, "%0s: port %0d %0s share off by %0.1f%% in its worst 100 us window, beyond 5%%",
                             phase, p, measure == 0 ? "read byte" : measure == 1 ? "write byte" :
                             measure == 2 ? "byte" : "admission", worst[p] * 100.0);
                    error(message);
                end
            end
            if (skipped != 0) begin
                $sformat(message, "%0s: %0d windows with fewer than two ports in B or fewer than 400 chunks are left out of the admission measure",
                         phase, skipped);
                note(message);
            end
            if (windows == 0) begin
                $sformat(message, "%0s: no window to evaluate", phase);
                error(message);
            end
        end
    endtask

    // Channel plan: engine 0 only on channel 0, engine 1 only on channel 1,
    // engine 2 three quarters on channel 0, engines 3 to 5 even. With the
    // weights below each channel carries exactly half of the shares, the
    // specification's limit for a window that counts. The single-channel
    // engines can only issue one-chunk bursts, eight at a time, so they get
    // the small weights at which eight chunks still cover their latency.
    // The last phase repeats the reads with every weight divided by four.
    function integer share_plan(input integer phase, input integer port);
        integer weight;
        begin
            case (port)
                2: weight = 4;
                3: weight = 8;
                4: weight = 8;
                5: weight = 28;
                6: weight = 40;
                7: weight = 40;
                default: weight = 0;
            endcase
            share_plan = (phase == 3) ? weight / 4 : weight;
        end
    endfunction

    function [8*12-1:0] share_phase_name(input integer phase);
        case (phase)
            0: share_phase_name = "reads";
            1: share_phase_name = "writes";
            2: share_phase_name = "mixed";
            default: share_phase_name = "reads W/4";
        endcase
    endfunction

    task test_token_share_bytes;
        integer    e;
        integer    k;
        integer    p;
        integer    s;
        integer    phase;
        integer    samples;
        integer    weights;
        integer    chunks;
        integer    admitted [0:15];
        reg [47:0] frame;
        reg [7:0]  mix;
        begin
            samples = long_run ? SHARE_LOG : SHARE_WINDOW + 151;
            note("ports 0 and 1 carry no traffic until the RGMII framing is built and are left out of the shares");

            for (e = 0; e < 6; e = e + 1) begin
                engine_context(e);
                for (k = 0; k < 16; k = k + 1) begin
                    if (e == 0 || (e == 2 && k % 4 != 3))
                        frame_alloc_channel(1'b0, frame);
                    else if (e == 1 || e == 2)
                        frame_alloc_channel(1'b1, frame);
                    else
                        frame_alloc(1, frame);
                    map_page(e + 2, engine_va(e) + 48'h1000 * k, frame, 1'b1, 1'b1);
                    memory_pattern(frame, engine_va(e) + 48'h1000 * k, 48'h1000, 16'h5000 + e);
                    if (k % 4 == 3) wait_ns(20);
                end
            end
            tables_flush;
            ref_sync;
            for (e = 0; e < 6; e = e + 1) begin
                engine_program(e, engine_va(e), 32'h1_0000, 32'h1000, 8'd7, 8'h00, engine_user(e),
                               4'd0, 4'd1, 5'd4, 32'd16, 16'h5000 + e);
                engine_start(e);
            end
            for (e = 0; e < 6; e = e + 1) engine_wait_done(e, 200000);

            for (phase = 0; phase < 4; phase = phase + 1) begin
                mix = (phase == 1) ? 8'hFF : (phase == 2) ? 8'h55 : 8'h00;
                weights = 0;
                for (p = 2; p < 8; p = p + 1) begin
                    share_weight[p] = share_plan(phase, p);
                    weights = weights + share_weight[p];
                    port_write(p, 8'h08, share_weight[p]);
                end
                for (e = 0; e < 6; e = e + 1)
                    if (e < 3)
                        engine_program(e, engine_va(e), 32'h1_0000, 32'h1000, 8'd7, mix, engine_user(e),
                                       4'd0, 4'd8, 5'd16, 32'd0, 16'h5000 + e);
                    else
                        engine_program(e, engine_va(e), 32'h1_0000, 32'h200, 8'd63, mix, engine_user(e),
                                       4'd0, 4'd8, 5'd16, 32'd0, 16'h5000 + e);
                for (e = 0; e < 6; e = e + 1) engine_start(e);
                wait_ns(30000);

                for (p = 0; p < 8; p = p + 1) begin
                    share_read[p]      = 0;
                    share_write[p]     = 0;
                    share_no_demand[p] = 0;
                    share_admit[2*p]   = 0;
                    share_admit[2*p+1] = 0;
                end
                share_watch = 1'b1;
                for (s = 0; s < samples; s = s + 1) begin
                    for (p = 0; p < 8; p = p + 1) begin
                        share_log_read[8*s+p]  = share_read[p];
                        share_log_write[8*s+p] = share_write[p];
                        share_log_admit[8*s+p] = share_admit[2*p] + share_admit[2*p+1];
                        share_log_first[8*s+p] = share_admit[2*p];
                        share_log_idle[8*s+p]  = share_no_demand[p];
                    end
                    wait_ns(SHARE_SAMPLE_NS);
                end
                share_watch = 1'b0;
                for (p = 0; p < 16; p = p + 1) admitted[p] = share_admit[p];
                load_stop(0, 5);

                chunks = 0;
                for (p = 2; p < 8; p = p + 1) begin
                    chunks = chunks + admitted[2*p] + admitted[2*p+1];
                    $sformat(message, "%0s: port %0d weight %0d moved %0d read and %0d write bytes in %0d us, admitted %0d chunks on channel 0 and %0d on channel 1, %0d cycles without demand",
                             share_phase_name(phase), p, share_weight[p], 8 * share_read[p], 8 * share_write[p],
                             samples * SHARE_SAMPLE_NS / 1000, admitted[2*p], admitted[2*p+1], share_no_demand[p]);
                    note(message);
                    if (share_no_demand[p] != 0) begin
                        $sformat(message, "%0s: port %0d had no chunk offered or queued in %0d cycles, so full demand was not reached",
                                 share_phase_name(phase), p, share_no_demand[p]);
                        error(message);
                    end
                end
                $sformat(message, "%0s: windows of %0d us start every %0d ns, %0d windows; a deficit round of %0d chunks is %0d%% of the %0d chunks of a mean window",
                         share_phase_name(phase), SHARE_WINDOW * SHARE_SAMPLE_NS / 1000, SHARE_SAMPLE_NS,
                         samples - SHARE_WINDOW, weights,
                         weights * 100 * (samples - 1) / (chunks * SHARE_WINDOW),
                         chunks * SHARE_WINDOW / (samples - 1));
                note(message);
                case (phase)
                    0, 3: share_evaluate(share_phase_name(phase), samples, 0, 1'b1);
                    1:    share_evaluate(share_phase_name(phase), samples, 1, 1'b1);
                    default: begin
                        share_evaluate(share_phase_name(phase), samples, 2, 1'b1);
                        share_evaluate(share_phase_name(phase), samples, 0, 1'b1);
                        share_evaluate(share_phase_name(phase), samples, 1, 1'b1);
                    end
                endcase
                share_evaluate(share_phase_name(phase), samples, 3, 1'b1);
            end
            for (e = 0; e < 6; e = e + 1) engine_expect_clean(e);
        end
    endtask

    // ========================================================================
    // Share log of every port
    // ========================================================================

    // The log runs on its own microsecond ticks, so a test process that is
    // busy with a link drop can keep it going.
    reg         share_logging;
    integer     share_logged;
    integer     share_port;

    initial begin
        share_logging = 1'b0;
        share_logged  = 0;
    end

    always #SHARE_SAMPLE_NS
        if (share_logging && share_logged < SHARE_LOG) begin
            for (share_port = 0; share_port < 8; share_port = share_port + 1) begin
                share_log_read[8*share_logged+share_port]  = share_read[share_port];
                share_log_write[8*share_logged+share_port] = share_write[share_port];
                share_log_admit[8*share_logged+share_port] = share_admit[2*share_port] +
                                                             share_admit[2*share_port+1];
                share_log_first[8*share_logged+share_port] = share_admit[2*share_port];
                share_log_idle[8*share_logged+share_port]  = share_no_demand[share_port];
            end
            share_logged = share_logged + 1;
        end

    task share_log_begin;
        integer p;
        begin
            for (p = 0; p < 8; p = p + 1) begin
                share_read[p]      = 0;
                share_write[p]     = 0;
                share_no_demand[p] = 0;
                share_admit[2*p]   = 0;
                share_admit[2*p+1] = 0;
            end
            share_logged  = 0;
            share_watch   = 1'b1;
            share_logging = 1'b1;
        end
    endtask

    task share_log_end(output integer samples);
        begin
            share_watch   = 1'b0;
            share_logging = 1'b0;
            samples       = share_logged;
        end
    endtask

    function integer share_log_count(input integer unused);
        share_log_count = share_logged;
    endfunction

    task share_weights_set(input integer port, input integer weight);
        begin
            share_weight[port] = weight;
            port_write(port, 8'h08, weight);
        end
    endtask

    // Worst error of one measure over the windows that start at samples
    // first to last, for the ports in mask: 0 read bytes, 1 write bytes, 2
    // both, 3 admitted chunks. The byte measures take every port of the mask
    // as the set, and the admission measure takes the specification's B. Each
    // error is also given in chunks of 64 bytes, against the port's mean
    // share of a window. A measure with no window that the share rule
    // applies to fails when need_window is set. +plant=share_weight doubles
    // the weight that the check expects for port 2.
    //
    // For admitted chunks the task also gives the worst error over every
    // window with two ports in B, whatever its A, and the range of the
    // weighted share of B on channel 0 over the judged windows. The rule's
    // channel condition is not applied to the measured admissions: the two
    // channels' weighted shares add up to one, so the condition holds on
    // both only at exactly one half. The loads of the share tests split each
    // port's chunks evenly by address, and the printed range shows how far
    // a window's admissions stray from one half.
    task share_windows(input [8*24-1:0] phase, input integer first, input integer last,
                       input integer measure, input [7:0] mask, input checked, input need_window,
                       output integer windows);
        integer    s;
        integer    p;
        integer    skipped;
        integer    members;
        integer    total;
        integer    weights;
        integer    amount [0:7];
        integer    weight [0:7];
        integer    b_windows [0:7];
        reg [7:0]  in_b;
        real       unit;
        real       target;
        real       err;
        real       lead;
        real       worst [0:7];
        real       worst_chunks [0:7];
        real       mean [0:7];
        real       lead_max [0:7];
        integer    paired;
        integer    whole;
        integer    first_amount;
        real       paired_worst;
        real       judged_worst;
        real       channel_share;
        real       channel_low;
        real       channel_high;
        begin
            unit = (measure == 3) ? 1.0 : 64.0;
            paired        = 0;
            whole         = 0;
            paired_worst  = 0.0;
            judged_worst  = 0.0;
            channel_low   = 1.0;
            channel_high  = 0.0;
            for (p = 0; p < 8; p = p + 1) begin
                worst[p]        = 0.0;
                worst_chunks[p] = 0.0;
                mean[p]         = 0.0;
                lead_max[p]     = 0.0;
                b_windows[p]    = 0;
                weight[p]       = share_weight[p] * ((p == 2 && planted("share_weight")) ? 2 : 1);
            end
            windows = 0;
            skipped = 0;
            if (first < 0) first = 0;
            if (last > share_logged - SHARE_WINDOW - 1) last = share_logged - SHARE_WINDOW - 1;
            for (s = first; s <= last; s = s + 1) begin
                total   = 0;
                weights = 0;
                members = 0;
                in_b    = 8'd0;
                for (p = 0; p < 8; p = p + 1)
                    if (mask[p]) begin
                        case (measure)
                            0: amount[p] = 8 * (share_log_read[8*(s+SHARE_WINDOW)+p] - share_log_read[8*s+p]);
                            1: amount[p] = 8 * (share_log_write[8*(s+SHARE_WINDOW)+p] - share_log_write[8*s+p]);
                            2: amount[p] = 8 * (share_log_read[8*(s+SHARE_WINDOW)+p] - share_log_read[8*s+p] +
                                                share_log_write[8*(s+SHARE_WINDOW)+p] - share_log_write[8*s+p]);
                            default: amount[p] = share_log_admit[8*(s+SHARE_WINDOW)+p] - share_log_admit[8*s+p];
                        endcase
                        in_b[p] = share_log_idle[8*(s+SHARE_WINDOW)+p] == share_log_idle[8*s+p];
                        if (measure != 3 || in_b[p]) begin
                            total   = total + amount[p];
                            weights = weights + weight[p];
                            members = members + 1;
                        end
                    end
                // windows with two ports in B, whatever their A
                if (measure == 3 && members >= 2) begin
                    paired = paired + 1;
                    for (p = 0; p < 8; p = p + 1)
                        if (mask[p] && in_b[p]) begin
                            target = (1.0 * total * weight[p]) / weights;
                            err    = (target > 0.0) ? (amount[p] - target) / target : 0.0;
                            if (err < 0.0) err = -err;
                            if (err > paired_worst) paired_worst = err;
                        end
                end

                if (measure == 3 && (members < 2 || total < 400))
                    skipped = skipped + 1;
                else begin
                    windows = windows + 1;
                    if (measure == 3 && in_b == mask) whole = whole + 1;
                    if (measure == 3) begin
                        channel_share = 0.0;
                        for (p = 0; p < 8; p = p + 1)
                            if (mask[p] && in_b[p] && amount[p] > 0) begin
                                first_amount  = share_log_first[8*(s+SHARE_WINDOW)+p] - share_log_first[8*s+p];
                                channel_share = channel_share + (1.0 * weight[p] / weights) * first_amount / amount[p];
                            end
                        if (channel_share < channel_low) channel_low = channel_share;
                        if (channel_share > channel_high) channel_high = channel_share;
                    end
                    for (p = 0; p < 8; p = p + 1)
                        if (mask[p] && (measure != 3 || in_b[p])) begin
                            b_windows[p] = b_windows[p] + 1;
                            mean[p] = mean[p] + amount[p] / unit;
                            target = (1.0 * total * weight[p]) / weights;
                            err    = (target > 0.0) ? (amount[p] - target) / target : 0.0;
                            if ((err < 0.0 ? -err : err) > (worst[p] < 0.0 ? -worst[p] : worst[p])) begin
                                worst[p]        = err;
                                worst_chunks[p] = (amount[p] - target) / unit;
                            end
                            if ((err < 0.0 ? -err : err) > judged_worst) judged_worst = err < 0.0 ? -err : err;

                            // bytes that entered ahead of their admission or
                            // left after it, in chunks
                            if (measure == 2) begin
                                lead = amount[p] / unit - (share_log_admit[8*(s+SHARE_WINDOW)+p] - share_log_admit[8*s+p]);
                                if ((lead < 0.0 ? -lead : lead) > lead_max[p]) lead_max[p] = lead < 0.0 ? -lead : lead;
                            end
                        end
                end
            end
            for (p = 0; p < 8; p = p + 1)
                if (mask[p]) begin
                    $display("%0.1f ns  %0s: %0s %0s port %0d weight %0d: worst window error %0.1f%% (%0.1f chunks) of a mean share of %0.1f chunks, in %0d of %0d windows",
                             $realtime, current_test, phase,
                             measure == 0 ? "read bytes" : measure == 1 ? "write bytes" :
                             measure == 2 ? "read and write bytes" : "admitted chunks",
                             p, share_weight[p], worst[p] * 100.0, worst_chunks[p],
                             b_windows[p] == 0 ? 0.0 : mean[p] / b_windows[p], b_windows[p], windows);
                    if (measure == 2)
                        $display("%0.1f ns  %0s: %0s port %0d: bytes differ from its admitted chunks by up to %0.1f chunks in a window",
                                 $realtime, current_test, phase, p, lead_max[p]);
                    if (checked && (worst[p] > 0.05 || worst[p] < -0.05)) begin
                        $sformat(message, "%0s: port %0d %0s share off by %0.1f%% in its worst 100 us window, beyond 5%%",
                                 phase, p, measure == 0 ? "read byte" : measure == 1 ? "write byte" :
                                 measure == 2 ? "byte" : "admission", worst[p] * 100.0);
                        error(message);
                    end
                end
            $display("%0.1f ns  %0s: %0s %0s: %0d windows evaluated, %0d left out with fewer than two ports in B or fewer than 400 chunks",
                     $realtime, current_test, phase,
                     measure == 0 ? "read bytes" : measure == 1 ? "write bytes" :
                     measure == 2 ? "read and write bytes" : "admitted chunks", windows, skipped);
            if (measure == 3) begin
                $display("%0.1f ns  %0s: %0s admitted chunks: worst share error %0.2f%% over the %0d judged windows, %0.2f%% over the %0d windows with at least two ports in B",
                         $realtime, current_test, phase, judged_worst * 100.0, windows, paired_worst * 100.0, paired);
                if (windows > 0)
                    $display("%0.1f ns  %0s: %0s admitted chunks: every port of the set in B in %0d judged windows, weighted share of B on channel 0 from %0.4f to %0.4f",
                             $realtime, current_test, phase, whole, channel_low, channel_high);
            end
            if (windows == 0 && need_window) begin
                $sformat(message, "%0s: no window to evaluate", phase);
                error(message);
            end else if (windows == 0) begin
                $display("%0.1f ns  %0s: %0s: no window to evaluate, shares not checked in this run",
                         $realtime, current_test, phase);
            end
        end
    endtask

    // Admitted chunks and cycles without demand of every port per 10 us,
    // from sample first on
    task share_profile(input [8*24-1:0] phase, input integer first, input integer count);
        integer p;
        integer k;
        integer s;
        integer admitted [0:19];
        integer idle [0:19];
        begin
            for (p = 0; p < 8; p = p + 1) begin
                for (k = 0; k < 20; k = k + 1) begin
                    s = first + 10 * k;
                    if (k < count && s >= 0 && s + 10 < share_logged) begin
                        admitted[k] = share_log_admit[8*(s+10)+p] - share_log_admit[8*s+p];
                        idle[k]     = share_log_idle[8*(s+10)+p] - share_log_idle[8*s+p];
                    end else begin
                        admitted[k] = -1;
                        idle[k]     = -1;
                    end
                end
                $display("%0.1f ns  %0s: %0s port %0d chunks per 10 us: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d | %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                         $realtime, current_test, phase, p,
                         admitted[0], admitted[1], admitted[2], admitted[3], admitted[4],
                         admitted[5], admitted[6], admitted[7], admitted[8], admitted[9],
                         admitted[10], admitted[11], admitted[12], admitted[13], admitted[14],
                         admitted[15], admitted[16], admitted[17], admitted[18], admitted[19]);
                $display("%0.1f ns  %0s: %0s port %0d cycles without demand per 10 us: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d | %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                         $realtime, current_test, phase, p,
                         idle[0], idle[1], idle[2], idle[3], idle[4], idle[5], idle[6], idle[7], idle[8], idle[9],
                         idle[10], idle[11], idle[12], idle[13], idle[14], idle[15], idle[16], idle[17], idle[18],
                         idle[19]);
            end
        end
    endtask

    // ========================================================================
    // Engine load for the share tests with links
    // ========================================================================

    // Each engine gets 16 pages on fresh frames and reads each page once,
    // so the windows see no walks.
    task share_engines_setup;
        integer    e;
        integer    k;
        reg [47:0] frame;
        begin
            for (e = 0; e < 6; e = e + 1) begin
                engine_context(e);
                for (k = 0; k < 16; k = k + 1) begin
                    frame_alloc(1, frame);
                    map_page(e + 2, engine_va(e) + 48'h1000 * k, frame, 1'b1, 1'b1);
                    memory_pattern(frame, engine_va(e) + 48'h1000 * k, 48'h1000, 16'h5100 + e);
                    if (k % 4 == 3) wait_ns(20);
                end
            end
            tables_flush;
            ref_sync;
            for (e = 0; e < 6; e = e + 1) begin
                engine_program(e, engine_va(e), 32'h1_0000, 32'h1000, 8'd7, 8'h00, engine_user(e),
                               4'd0, 4'd1, 5'd4, 32'd16, 16'h5100 + e);
                engine_start(e);
            end
            for (e = 0; e < 6; e = e + 1) engine_wait_done(e, 200000);
        end
    endtask

    // One-chunk bursts follow each other without overlap, and every other
    // one is a write, so no write waits for an older request of its page.
    task share_engines_start;
        integer e;
        begin
            for (e = 0; e < 6; e = e + 1) begin
                engine_program(e, engine_va(e), 32'h1_0000, 32'h40, 8'd7, 8'h55, engine_user(e), 4'd0, 4'd8,
                               5'd16, 32'd0, 16'h5100 + e);
                engine_start(e);
            end
        end
    endtask

    // ========================================================================
    // token_share_all_ports
    // ========================================================================

    // Both links run 1 KB READs and WRITEs on separate pages through their
    // peers while the six engines run, half of their bursts writes. Every
    // port spreads its chunks evenly over the channels, so each channel
    // carries exactly half of the shares. The weights sum to 368, which puts
    // link 0 at about 80 MB/s each way, below its line rate, so it keeps
    // full demand. The specification's admission measure is checked, and
    // the byte measures at the tenant ports are reported beside it. Each
    // peer keeps a window of 8 KB and 32 frames and more operations
    // queued than the window holds, so the window and the credit set its
    // pace. No frame may be sent again or dropped on either link.
    function integer share_all_weight(input integer port);
        case (port)
            0: share_all_weight = 84;
            1: share_all_weight = 40;
            2: share_all_weight = 20;
            3: share_all_weight = 24;
            4: share_all_weight = 32;
            5: share_all_weight = 40;
            6: share_all_weight = 56;
            default: share_all_weight = 72;
        endcase
    endfunction

    // Samples in which a link's peer had no operation queued behind its
    // window and the credit, so the link took all that was offered
    integer share_link_dry [0:1];

    initial begin
        share_link_dry[0] = 0;
        share_link_dry[1] = 0;
    end

    always #SHARE_SAMPLE_NS
        if (share_logging) begin
            if (u_peer0.send_serial == u_peer0.next_serial) share_link_dry[0] = share_link_dry[0] + 1;
            if (u_peer1.send_serial == u_peer1.next_serial) share_link_dry[1] = share_link_dry[1] + 1;
        end

    task test_token_share_all_ports;
        integer    e;
        integer    k;
        integer    p;
        integer    link;
        integer    serial;
        integer    samples;
        integer    logged;
        integer    windows;
        integer    chunks;
        integer    admitted [0:15];
        integer    idle [0:7];
        integer    moved [0:15];
        integer    replays [0:1];
        integer    resent [0:1];
        reg [31:0] dropped [0:3];
        reg [31:0] fpga_replays [0:3];
        real       rate [0:3];
        reg        ok;
        begin
            samples = long_run ? SHARE_LOG : SHARE_WINDOW + 151;
            link_begin(16, 16, ok);
            if (ok) begin
                share_engines_setup;

                // one READ on each link page, so the windows see no walks
                for (link = 0; link < 2; link = link + 1)
                    for (k = 0; k < 16; k = k + 1)
                        link_queue(link, 1'b0, link_va(link) + 48'h1000 * k, 16'd8, serial);
                link_wait_idle(0, 200000);
                link_wait_idle(1, 200000);

                for (p = 0; p < 8; p = p + 1) share_weights_set(p, share_all_weight(p));
                share_engines_start;

                // Link 1 carries about 38 MB/s each way, so its operations
                // wait in the receive buffer. They are reported received
                // as they arrive, and the peer's timer does not cover them.
                // +plant=share_shallow keeps two operations open on link 1,
                // and +plant=share_lost_frame loses one of its frames.
                u_peer0.set_window(8192, 32);
                u_peer1.set_window(8192, 32);
                host_reg_read(R_RGMII0 + 20'h10, dropped[0]);
                host_reg_read(R_RGMII1 + 20'h10, dropped[1]);
                host_reg_read(R_RGMII0 + 20'h14, fpga_replays[0]);
                host_reg_read(R_RGMII1 + 20'h14, fpga_replays[1]);
                resent[0] = link_replays(0);
                resent[1] = link_replays(1);
                for (link = 0; link < 2; link = link + 1) begin
                    gen_config(link, 50, 1024, 0, 16, 0, 4096,
                               (link == 1 && planted("share_shallow")) ? 2 : 40, 0);
                    gen_split[link] = 1'b1;
                    gen_on[link]    = 1'b1;
                end
                wait_ns(30000);

                replays[0] = link_replays(0);
                replays[1] = link_replays(1);
                share_link_dry[0] = 0;
                share_link_dry[1] = 0;
                u_peer0.stats_reset;
                u_peer1.stats_reset;
                share_log_begin;
                if (planted("share_lost_frame")) u_peer1.drop_tx(1);
                while (share_log_count(0) < samples) #1000;
                share_log_end(logged);
                rate[0] = u_peer0.write_rate(0);
                rate[1] = u_peer0.read_rate(0);
                rate[2] = u_peer1.write_rate(0);
                rate[3] = u_peer1.read_rate(0);
                for (p = 0; p < 8; p = p + 1) begin
                    admitted[2*p]   = share_admit[2*p];
                    admitted[2*p+1] = share_admit[2*p+1];
                    idle[p]         = share_no_demand[p];
                    moved[2*p]      = 8 * share_read[p];
                    moved[2*p+1]    = 8 * share_write[p];
                end
                replays[0] = link_replays(0) - replays[0];
                replays[1] = link_replays(1) - replays[1];
                gen_on[0] = 1'b0;
                gen_on[1] = 1'b0;
                load_stop(0, 5);
                link_wait_idle(0, 400000);
                link_wait_idle(1, 400000);

                // no frame dropped or sent again on either link, from the
                // start of the link traffic to its end
                host_reg_read(R_RGMII0 + 20'h10, dropped[2]);
                host_reg_read(R_RGMII1 + 20'h10, dropped[3]);
                host_reg_read(R_RGMII0 + 20'h14, fpga_replays[2]);
                host_reg_read(R_RGMII1 + 20'h14, fpga_replays[3]);
                for (link = 0; link < 2; link = link + 1) begin
                    resent[link] = link_replays(link) - resent[link];
                    $sformat(message, "link %0d: %0.1f MB/s to the FPGA (writes) and %0.1f MB/s from it (reads) while logged, peer resent %0d frames, DROPPED_FRAMES rose by %0d, REPLAYS by %0d, %0d waits for credit, lowest credit %0d words",
                             link, rate[2 * link], rate[2 * link + 1], resent[link],
                             dropped[2 + link][15:0] - dropped[link][15:0],
                             fpga_replays[2 + link][15:0] - fpga_replays[link][15:0],
                             link == 0 ? u_peer0.credit_holds : u_peer1.credit_holds,
                             link == 0 ? u_peer0.credit_low : u_peer1.credit_low);
                    note(message);
                    if (resent[link] != 0 || dropped[2 + link][15:0] != dropped[link][15:0] ||
                        fpga_replays[2 + link][15:0] != fpga_replays[link][15:0]) begin
                        $sformat(message, "link %0d: the peer resent %0d frames, DROPPED_FRAMES rose by %0d and REPLAYS by %0d, where none may",
                                 link, resent[link], dropped[2 + link][15:0] - dropped[link][15:0],
                                 fpga_replays[2 + link][15:0] - fpga_replays[link][15:0]);
                        error(message);
                    end

                    // the window and the credit, not the traffic, limit the link
                    if (share_link_dry[link] != 0) begin
                        $sformat(message, "link %0d: the peer had no operation queued in %0d of %0d samples, so demand was not continuous",
                                 link, share_link_dry[link], logged);
                        error(message);
                    end
                end

                chunks = 0;
                for (p = 0; p < 8; p = p + 1) begin
                    chunks = chunks + admitted[2*p] + admitted[2*p+1];
                    $display("%0.1f ns  %0s: port %0d weight %0d moved %0d read and %0d write bytes in %0d us, admitted %0d chunks on channel 0 and %0d on channel 1, %0d cycles without demand",
                             $realtime, current_test, p, share_weight[p], moved[2*p], moved[2*p+1],
                             logged * SHARE_SAMPLE_NS / 1000, admitted[2*p], admitted[2*p+1], idle[p]);
                    if (idle[p] != 0) begin
                        $sformat(message, "port %0d had no chunk offered or queued in %0d cycles, so full demand was not reached",
                                 p, idle[p]);
                        error(message);
                    end
                end
                $sformat(message, "%0d windows of %0d us, %0d chunks admitted in a mean window, peers resent %0d and %0d frames while logged",
                         logged - SHARE_WINDOW, SHARE_WINDOW * SHARE_SAMPLE_NS / 1000,
                         chunks * SHARE_WINDOW / (logged - 1), replays[0], replays[1]);
                note(message);
                share_profile("all ports", 0, 20);
                share_windows("all ports", 0, logged, 2, 8'hFF, 1'b0, 1'b1, windows);
                share_windows("all ports", 0, logged, 0, 8'hFF, 1'b0, 1'b1, windows);
                share_windows("all ports", 0, logged, 1, 8'hFF, 1'b0, 1'b1, windows);
                share_windows("all ports", 0, logged, 3, 8'hFF, 1'b1, 1'b1, windows);
                for (e = 0; e < 6; e = e + 1) engine_expect_clean(e);
                link_final(0, 1'b1);
                link_final(1, 1'b1);
            end
        end
    endtask

    // ========================================================================
    // host_reset_under_load (DR-5)
    // ========================================================================

    // The host stalls and the reset cuts a MEM_READ with chunks in flight. The
    // read follows the USB_RESET write in the device, the host takes the
    // write's response and then no data, and the next packet waits in the
    // device through the reset.
    task host_reset_stalled(input integer round, input [15:0] delay, input [7:0] count_before);
        reg [15:0] tag;
        reg [31:0] value;
        reg        ok;
        reg        started;
        reg [47:0] read_pa;
        real       t0;
        integer    reads_before;
        integer    falls_before;
        integer    rises_before;
        integer    pins_before;
        integer    down_before;
        begin
            read_pa      = HOST_AREA + 48'h1_0000 + 48'h2000 * round;
            falls_before = usb_reset_falls;
            rises_before = usb_reset_rises;
            pins_before  = usb_pin_errors;
            host_issued_blocked = 0;
            host_count_returns  = 1'b1;

            usb_acquire;
            tag = usb_tag;
            u_usb.tx_hold = 1'b1;
            u_usb.send_word({OP_REG_WRITE, 4'd0, 8'd0, tag});
            u_usb.send_word({12'd0, R_USB_RESET});
            u_usb.send_word({!planted("usb_no_start"), 15'd0, planted("usb_delay") ? delay + 16'd20 : delay});
            u_usb.send_word({OP_MEM_READ, 4'd0, planted("usb_outstanding") ? 8'd4 : 8'd128, tag + 16'd1});
            u_usb.send_word(read_pa[31:0]);
            u_usb.send_word({16'd0, read_pa[47:32]});

            // nothing behind the write runs before T0
            reads_before = host_reads_issued;
            wait_ns(3000);
            if (host_reads_issued != reads_before)
                error("[usb t0] the MEM_READ behind the USB_RESET write issued chunks before T0");
            if (usb_reset_falls != falls_before) error("[usb t0] the usb reset started before T0");

            // the host takes the write's response and then nothing
            u_usb.take_limit = 1;
            u_usb.tx_hold    = 1'b0;
            raw_expect({OP_REG_WRITE, 4'd0, 8'd0, tag}, "the USB_RESET write", 10000);
            t0 = u_usb.taken_time;
            progress_begin;
            if (planted("usb_no_issue_window")) host_no_issue = 1'b1;
            host_block_on_fall = 1'b1;

            usb_reset_wait_start(falls_before, t0, delay, started);
            if (started) begin
                usb_reset_window_check(t0, delay);
                if (usb_reads_at_fall == 0)
                    error("[usb outstanding] no read chunk of the MEM_READ was in flight when the reset started");

                // words taken up to the first edge of the reset are from before it
                @(posedge usb_clk);
                @(posedge usb_clk);
                u_usb.up_head    = u_usb.up_tail;
                u_usb.take_limit = 0;
                u_usb.tx_hold    = 1'b0;

                // the next packet, no earlier than D + 10 core cycles after T0
                while ($realtime < t0 + (delay + 10) * CORE_NS || $realtime < usb_reset_fall_time + 500.0)
                    @(posedge usb_clk);
                down_before = u_usb.words_down;
                u_usb.send_word({OP_REG_READ, 4'd0, 8'd0, tag + 16'd2});
                u_usb.send_word({12'd0, R_USB_RESET});
                if (planted("usb_twice")) begin
                    u_usb.send_word({OP_REG_READ, 4'd0, 8'd0, tag + 16'd2});
                    u_usb.send_word({12'd0, R_USB_RESET});
                end

                if (planted("usb_pins")) begin
                    wait_ns(1000);
                    force usb_oe_n = 1'b0;
                    wait_ns(20);
                    release usb_oe_n;
                end
                usb_reset_wait_end(rises_before);
                usb_reset_end_check(pins_before);
                if (planted("usb_stale_word")) begin
                    u_usb.up_word[u_usb.up_tail] = 32'hDEAD_BEEF;
                    u_usb.up_tail = (u_usb.up_tail + 1) % USB_DEPTH;
                end

                // the first word after the reset answers the packet sent in it
                raw_expect({OP_REG_READ, 4'd0, 8'd0, tag + 16'd2}, "the first response after the reset", 20000);
                raw_receive(value, ok, 2000);
                if (value[8] || value[7:0] != count_before + (planted("usb_count") ? 8'd2 : 8'd1)) begin
                    $sformat(message, "[usb count] USB_RESET reads %h after the reset, count before was %0d",
                             value, count_before);
                    error(message);
                end
                $sformat(message, "stalled round %0d: D %0d, reset %0.1f core cycles after T0, %0d read chunks in flight and %0d offered, %0.1f ns long, FPGA read the device %0.1f ns after the reset ended",
                         round, delay, (usb_reset_fall_time - t0) / CORE_NS, usb_reads_at_fall, host_waiting_at_fall,
                         usb_reset_rise_time - usb_reset_fall_time, usb_oe_time - usb_reset_rise_time);
                note(message);
                host_no_issue      = 1'b0;
                host_block_on_fall = 1'b0;

                // every read chunk came back, none issued since the cut
                if (host_reads_returned != host_reads_issued) begin
                    $sformat(message, "[usb returned] %0d read chunks issued to the host memory port, %0d returned",
                             host_reads_issued, host_reads_returned);
                    error(message);
                end
                if (host_issued_blocked != 0) begin
                    $sformat(message, "[usb no issue] %0d read chunks offered on the host memory port after the cut", host_issued_blocked);
                    error(message);
                end

                // the waiting packet was taken and answered once
                wait_ns(2000);
                if (u_usb.words_down - down_before != 2 || u_usb.up_count(0) != 0) begin
                    $sformat(message, "[usb once] the device gave %0d words for a 2-word packet and holds %0d more response words",
                             u_usb.words_down - down_before, u_usb.up_count(0));
                    error(message);
                end
            end
            progress_end("during the stalled round", $time - t0, 10000);
            host_no_issue      = 1'b0;
            host_block_on_fall = 1'b0;
            host_count_returns = 1'b1;
            u_usb.take_limit   = 0;
            u_usb.tx_hold      = 1'b0;
            u_usb.up_head      = u_usb.up_tail;
            usb_release;
        end
    endtask

    // A long delay in which a packet runs whole and a MEM_WRITE of NOP-shaped
    // words is cut. The words the device still holds come back as NOP answers
    // after the reset, and DRAM must hold a leading run of whole chunks.
    task host_reset_cut_write(input integer round, input [15:0] delay, input [7:0] count_before);
        reg [15:0] tag;
        reg [31:0] word;
        reg [31:0] value;
        reg        ok;
        reg        started;
        reg        whole;
        reg        run_ok;
        reg [47:0] write_pa;
        reg [63:0] data;
        real       t0;
        integer    i;
        integer    c;
        integer    fresh;
        integer    stale;
        integer    written;
        integer    falls_before;
        integer    rises_before;
        integer    pins_before;
        integer    down_before;
        integer    writes_before;
        integer    done_before;
        integer    echo_errors;
        begin
            write_pa     = HOST_AREA + 48'h4_0000 + 48'h1_0000 * round;
            falls_before = usb_reset_falls;
            rises_before = usb_reset_rises;
            pins_before  = usb_pin_errors;
            for (i = 0; i < CUT_CHUNKS * 16; i = i + 1) host_buffer[i] = nop_data_word(i + 2048 * round);
            for (i = 0; i < CUT_CHUNKS * 8; i = i + 1)
                shadow_register(write_pa + 8 * i, {host_buffer[2*i+1], host_buffer[2*i]}, 8'hFF);

            usb_acquire;
            tag = usb_tag;
            u_usb.send_word({OP_REG_WRITE, 4'd0, 8'd0, tag});
            u_usb.send_word({12'd0, R_USB_RESET});
            u_usb.send_word({1'b1, 15'd0, planted("usb_delay") ? delay + 16'd20 : delay});
            raw_expect({OP_REG_WRITE, 4'd0, 8'd0, tag}, "the USB_RESET write", 10000);
            t0 = u_usb.taken_time;
            progress_begin;

            // a whole packet in the delay sees the reset busy
            u_usb.send_word({OP_REG_READ, 4'd0, 8'd0, tag + 16'd1});
            u_usb.send_word({12'd0, R_USB_RESET});
            raw_expect({OP_REG_READ, 4'd0, 8'd0, tag + 16'd1}, "a USB_RESET read in the delay", 10000);
            raw_receive(value, ok, 2000);
            if (value[8] == planted("usb_busy") || value[7:0] != count_before) begin
                $sformat(message, "[usb busy] USB_RESET reads %h in the delay, count before was %0d", value,
                         count_before);
                error(message);
            end

            // a MEM_WRITE that the reset cuts about half way
            while ($realtime < t0 + delay * CORE_NS - 5000.0) @(posedge usb_clk);
            writes_before = host_writes_issued;
            done_before   = host_writes_done;
            u_usb.send_word({OP_MEM_WRITE, 4'd0, CUT_COUNT, tag + 16'd2});
            u_usb.send_word(write_pa[31:0]);
            u_usb.send_word({16'd0, write_pa[47:32]});
            for (i = 0; i < CUT_CHUNKS * 16; i = i + 1) u_usb.send_word(host_buffer[i]);

            usb_reset_wait_start(falls_before, t0, delay, started);
            if (started) begin
                usb_reset_window_check(t0, delay);
                @(posedge usb_clk);
                @(posedge usb_clk);
                held_snapshot;
                if (planted("usb_echo") && held_count > 0) u_usb.down_head = (u_usb.down_head + 1) % USB_DEPTH;

                // words from before the reset: the write's response only if it ran whole
                whole = 1'b0;
                while (u_usb.up_count(0) != 0) begin
                    u_usb.receive_word(word);
                    if (word == {OP_MEM_WRITE, 4'd0, CUT_COUNT, tag + 16'd2}) whole = 1'b1;
                end

                // the next packet, no earlier than D + 10 core cycles after T0
                while ($realtime < t0 + (delay + 10) * CORE_NS || $realtime < usb_reset_fall_time + 500.0)
                    @(posedge usb_clk);
                down_before = u_usb.words_down;
                u_usb.send_word({OP_NOP, 4'd0, 8'd0, tag + 16'd3});
                usb_reset_wait_end(rises_before);
                usb_reset_end_check(pins_before);

                // held words come back as NOP answers, then the NOP
                echo_errors = test_errors;
                for (i = 0; i < held_count && test_errors == echo_errors; i = i + 1)
                    raw_expect(held_word[i], "a word the device held through the reset", 20000);
                raw_expect({OP_NOP, 4'd0, 8'd0, tag + 16'd3}, "the first packet after the reset", 20000);
                wait_ns(2000);
                if (u_usb.words_down - down_before != held_count + 1 || u_usb.up_count(0) != 0) begin
                    $sformat(message, "[usb once] the device gave %0d words for %0d held words and a NOP, and holds %0d more response words",
                             u_usb.words_down - down_before, held_count, u_usb.up_count(0));
                    error(message);
                end
                if (planted("usb_write_run")) dram_write64(write_pa + 8, shadow_value[shadow_index(write_pa + 8)]);

                // DRAM holds a leading run of whole chunks and nothing else
                written = 0;
                run_ok  = 1'b1;
                for (c = 0; c < CUT_CHUNKS; c = c + 1) begin
                    fresh = 0;
                    stale = 0;
                    for (i = 8 * c; i < 8 * c + 8; i = i + 1) begin
                        data = dram_read64(write_pa + 8 * i);
                        if (data == {host_buffer[2*i+1], host_buffer[2*i]}) fresh = fresh + 1;
                        if (data == shadow_value[shadow_index(write_pa + 8 * i)]) stale = stale + 1;
                    end
                    if (fresh == 8) begin
                        if (c != written) run_ok = 1'b0;
                        written = written + 1;
                    end else if (stale != 8) begin
                        $sformat(message, "[usb write] chunk %0d of the cut MEM_WRITE is partly written (%0d new words)",
                                 c, fresh);
                        error(message);
                        run_ok = 1'b0;
                    end
                end
                if (!run_ok) error("[usb write] the chunks of the cut MEM_WRITE in DRAM are not a leading run");
                if (whole) error("[usb write] the MEM_WRITE ran whole, so the reset cut nothing");
                if (host_writes_issued - writes_before != written || host_writes_done - done_before != written) begin
                    $sformat(message, "[usb write] %0d write chunks issued and %0d done for %0d chunks in DRAM",
                             host_writes_issued - writes_before, host_writes_done - done_before, written);
                    error(message);
                end
                for (i = 0; i < CUT_CHUNKS * 8; i = i + 1)
                    if (i < 8 * written) shadow_commit(write_pa + 8 * i, {host_buffer[2*i+1], host_buffer[2*i]}, 8'hFF);
                    else shadow_release(write_pa + 8 * i);
                $sformat(message, "write round %0d: D %0d, reset %0.1f core cycles after T0, %0d of %0d chunks written, %0d words taken at the first usb_clk edge of the reset, %0d held in the device",
                         round, delay, (usb_reset_fall_time - t0) / CORE_NS, written, CUT_CHUNKS,
                         usb_down_first_edge - usb_down_at_fall, held_count);
                note(message);
            end
            progress_end("during the write round", $time - t0, 10000);
            u_usb.up_head = u_usb.up_tail;
            usb_release;

            host_reg_read(R_USB_RESET, value);
            if (value[8] || value[7:0] != count_before + (planted("usb_count") ? 8'd2 : 8'd1)) begin
                $sformat(message, "[usb count] USB_RESET reads %h after the reset, count before was %0d", value,
                         count_before);
                error(message);
            end
        end
    endtask

    // DR-5 with the host in reset: engines 0 to 5 load every port while the
    // host resets its own bridge, once stalled with a read cut and once in a
    // long delay with a write cut.
    task test_host_reset_under_load;
        integer    round;
        integer    rounds;
        integer    e;
        reg [31:0] value;
        reg [7:0]  count;
        begin
            rounds = long_run ? 3 : 1;
            host_watch = 1'b1;
            load_start(0, 5, 8'h5A, 5'd8);
            wait_ns(5000);
            progress_measure_baseline(10000);
            host_reg_read(R_USB_RESET, value);
            count = value[7:0];
            if (value[8]) error("[usb busy] USB_RESET reads busy before any write");

            for (round = 0; round < rounds; round = round + 1) begin
                host_reset_stalled(round, planted("usb_outstanding") ? 16'd3000 : 16'd40 + 16'd60 * round, count);
                count = count + 8'd1;
                wait_ns(3000);
                host_reset_cut_write(round, 16'd1500 + 16'd500 * round, count);
                count = count + 8'd1;
                wait_ns(3000);
            end

            // the host works again
            reg_expect(R_ID, 32'hFFFF_FFFF, 32'hBA4B_0100);
            for (e = 0; e < 64; e = e + 1) host_buffer[e] = 32'h0D15_0000 + e;
            host_mem_write(HOST_AREA + 48'h8_0000, 4, 4'd0);
            host_mem_read(HOST_AREA + 48'h8_0000, 4, 4'd0);
            host_mem_read(HOST_AREA + 48'h1_0000, 16, 4'd0);
            load_stop(0, 5);
            for (e = 0; e < 6; e = e + 1) engine_expect_clean(e);
            host_watch = 1'b0;
        end
    endtask

    // ========================================================================
    // channel_reset_first_access
    // ========================================================================

    // DRAM port watch. A chunk taken while its channel is down is an error.
    // For each channel the rise of dm_up, the first command taken after it
    // and the commands taken on watched lines are recorded.
    wire [1:0]  probe_dm_valid = `TB_SUBSYSTEM.dm_valid;
    wire [1:0]  probe_dm_ready = `TB_SUBSYSTEM.dm_ready;
    wire [1:0]  probe_dm_up    = `TB_SUBSYSTEM.dm_up;
    wire [39:0] probe_dm_line  = `TB_SUBSYSTEM.dm_line;

    reg         dm_watch;
    reg  [1:0]  dm_up_last;
    reg  [1:0]  dm_wait_first;
    reg  [63:0] dm_up_time     [0:1];
    reg  [63:0] dm_first_time  [0:1];
    reg  [19:0] dm_first_line  [0:1];
    integer     dm_taken_down  [0:1];
    reg  [20:0] dm_watch_line  [0:7];
    integer     dm_watch_taken [0:7];
    integer     dm_index;
    integer     dm_line_index;

    initial begin
        dm_watch   = 1'b0;
        dm_up_last = 2'b00;
    end

    always @(posedge core_clk)
        if (dm_watch) begin
            for (dm_index = 0; dm_index < 2; dm_index = dm_index + 1) begin
                if (probe_dm_up[dm_index] && !dm_up_last[dm_index]) begin
                    dm_up_time[dm_index]    = $time;
                    dm_wait_first[dm_index] = 1'b1;
                end
                if (probe_dm_valid[dm_index] && probe_dm_ready[dm_index]) begin
                    if (!probe_dm_up[dm_index])
                        dm_taken_down[dm_index] = dm_taken_down[dm_index] + 1;
                    if (dm_wait_first[dm_index]) begin
                        dm_first_time[dm_index] = $time;
                        dm_first_line[dm_index] = probe_dm_line[dm_index*20 +: 20];
                        dm_wait_first[dm_index] = 1'b0;
                    end
                    for (dm_line_index = 0; dm_line_index < 8; dm_line_index = dm_line_index + 1)
                        if (dm_watch_line[dm_line_index] == {dm_index[0], probe_dm_line[dm_index*20 +: 20]})
                            dm_watch_taken[dm_line_index] = dm_watch_taken[dm_line_index] + 1;
                end
            end
            dm_up_last = probe_dm_up;
        end

    // watched line k as {channel, PA[26:7]}
    task dm_watch_set(input integer k, input [47:0] pa);
        begin
            dm_watch_line[k]  = {^pa[26:6], pa[26:7]};
            dm_watch_taken[k] = 0;
        end
    endtask

    function [47:0] host_line_on(input [47:0] base, input channel);
        host_line_on = (^base[26:6] == channel) ? base : base + 48'h40;
    endfunction

    // Engines 0 to 3 load both channels. For each channel, engine 4 reads and
    // engine 5 writes a line of that channel while it is held, so both wait
    // at the crossbar through the first cycle after the reset. Once
    // CHAN_STATUS shows the channel up, the host writes and reads a line of
    // it and engines 4 and 5 access it again.
    task test_channel_reset_first_access;
        integer    channel;
        integer    round;
        integer    rounds;
        integer    k;
        integer    accepts4;
        integer    accepts5;
        reg [47:0] frame4;
        reg [47:0] frame5;
        reg [47:0] va4;
        reg [47:0] va5;
        reg [47:0] read_offset;
        reg [47:0] write_offset;
        reg [47:0] later_read_offset;
        reg [47:0] later_write_offset;
        reg [47:0] host_pa;
        reg [31:0] status;
        reg [31:0] d_status;
        reg [63:0] start;
        reg [63:0] seen_up;
        reg [63:0] host_done;
        integer    count;
        begin
            rounds = long_run ? 6 : 2;
            va4 = engine_va(4);
            va5 = engine_va(5);
            engine_context(4);
            engine_context(5);
            engine_pages(4, va4, 1, 16'hC4C4, frame4);
            engine_pages(5, va5, 1, 16'hC5C5, frame5);
            for (k = 0; k < 8; k = k + 1) dm_watch_line[k] = 21'h1F_FFFF;
            for (channel = 0; channel < 2; channel = channel + 1) dm_taken_down[channel] = 0;
            dm_wait_first = 2'b00;
            dm_up_last    = probe_dm_up;
            dm_watch      = 1'b1;
            load_start(0, 3, 8'h5A, 5'd4);
            engine_directed_mode(4, 16'hC4C4);
            engine_directed_mode(5, 16'hC5C5);
            engine_access(4, va4, 8'd7, 4'd0, 1'b0, engine_user(4));
            engine_access(5, va5, 8'd7, 4'd0, 1'b0, engine_user(5));

            for (round = 0; round < rounds; round = round + 1) begin
                channel = round % 2;
                read_offset  = channel_offset(frame4, 48'h100 + 48'h400 * (round % 4), channel);
                write_offset = channel_offset(frame5, 48'h100 + 48'h400 * (round % 4), channel);
                later_read_offset  = channel_offset(frame4, 48'h200 + 48'h400 * (round % 4), channel);
                later_write_offset = channel_offset(frame5, 48'h200 + 48'h400 * (round % 4), channel);
                host_pa      = host_line_on(HOST_AREA + 48'h2_0000 + 48'h1000 * round, channel);
                dm_watch_set(0, frame4 + read_offset);
                dm_watch_set(1, frame5 + write_offset);
                dm_watch_set(2, host_pa);
                dm_watch_set(3, frame4 + later_read_offset);
                dm_watch_set(4, frame5 + later_write_offset);
                wait_ns(8000);

                // hold the channel in mid-traffic
                allow_channel_error = 1'b1;
                host_reg_write(R_CHAN_CTRL, 32'd1 << channel);
                start  = $time;
                status = 32'h3;
                while (status[channel] && $time - start < 20000) host_reg_read(R_CHAN_STATUS, status);
                if (status[channel]) error("channel still up after CHAN_CTRL asked for its reset");

                // one read and one write of this channel wait at the crossbar
                accepts4 = port_accepts[6];
                accepts5 = port_accepts[7];
                engine_issue(4, va4 + read_offset, 8'd7, 4'd1, 1'b0, 3'd3, 2'd1, engine_user(4));
                engine_issue(5, va5 + write_offset, 8'd7, 4'd1, 1'b1, 3'd3, 2'd1, engine_user(5));
                directed_wait_accept(4, accepts4);
                directed_wait_accept(5, accepts5);
                wait_ns(2000);
                if (port_outstanding[6] == 0 || port_outstanding[7] == 0)
                    error("a directed access to the held channel was answered while it was down");

                // release, and access as soon as CHAN_STATUS shows it up
                for (k = 0; k < 16; k = k + 1) host_buffer[k] = 32'hC0DE_0000 + 32'h100 * channel + k;
                host_reg_write(R_CHAN_CTRL, 32'd0);
                start  = $time;
                status = 32'd0;
                while (!status[channel] && $time - start < 300000) host_reg_read(R_CHAN_STATUS, status);
                seen_up = $time;
                if (!status[channel]) error("channel did not come back after its reset");
                host_mem_write(host_pa, 1, 4'd0);
                host_mem_read(host_pa, 1, 4'd0);
                host_done = $time;
                engine_wait_idle(4, 100000);
                engine_wait_idle(5, 100000);
                engine_read(4, E_D_STATUS, d_status);
                if (d_status[2:1] != 2'd0 || d_status[3]) begin
                    $sformat(message, "channel %0d: the read waiting through the reset ended with D_STATUS %h",
                             channel, d_status);
                    error(message);
                end
                engine_read(5, E_D_STATUS, d_status);
                if (d_status[2:1] != 2'd0) begin
                    $sformat(message, "channel %0d: the write waiting through the reset ended with D_STATUS %h",
                             channel, d_status);
                    error(message);
                end

                // tenant accesses after the reset, and the waiting write read back
                engine_access(4, va4 + later_read_offset, 8'd7, 4'd2, 1'b0, engine_user(4));
                engine_read(4, E_D_STATUS, d_status);
                if (d_status[2:1] != 2'd0 || d_status[3]) begin
                    $sformat(message, "channel %0d: a read after the reset ended with D_STATUS %h", channel, d_status);
                    error(message);
                end
                engine_access(5, va5 + later_write_offset, 8'd7, 4'd2, 1'b1, engine_user(5));
                engine_access(5, va5 + write_offset, 8'd7, 4'd3, 1'b0, engine_user(5));
                engine_read(5, E_D_STATUS, d_status);
                if (d_status[2:1] != 2'd0 || d_status[3]) begin
                    $sformat(message, "channel %0d: the write that waited through the reset reads back with D_STATUS %h",
                             channel, d_status);
                    error(message);
                end
                host_mem_read(frame5 + write_offset, 1, 4'd0);

                $sformat(message, "channel %0d: up %0d ns after the release write, first command taken %0d ns after dm_up rose (line %h), CHAN_STATUS seen up %0d ns after dm_up, host write and read done %0d ns after that",
                         channel, dm_up_time[channel] - start, dm_first_time[channel] - dm_up_time[channel],
                         dm_first_line[channel], seen_up - dm_up_time[channel], host_done - seen_up);
                note(message);
                $sformat(message, "channel %0d: commands taken on the waiting read, waiting write and host line: %0d %0d %0d, on the later read and write %0d %0d",
                         channel, dm_watch_taken[0], dm_watch_taken[1], dm_watch_taken[2], dm_watch_taken[3],
                         dm_watch_taken[4]);
                note(message);
                if (dm_watch_taken[0] != 1 || dm_watch_taken[1] != 3 || dm_watch_taken[2] != 2 ||
                    dm_watch_taken[3] != 1 || dm_watch_taken[4] != 1) begin
                    $sformat(message, "channel %0d: a watched access was lost or taken twice at the DRAM port", channel);
                    error(message);
                end
                if (dm_taken_down[channel] != 0) begin
                    $sformat(message, "channel %0d: %0d commands taken at the DRAM port while dm_up was low",
                             channel, dm_taken_down[channel]);
                    error(message);
                end
                wait_ns(8000);
            end

            load_stop(0, 3);
            allow_channel_error = 1'b0;
            dm_watch = 1'b0;
            faults_check(1'b0);
            faults_count_type(F_CHANNEL, count);
            $sformat(message, "%0d CHANNEL records after %0d channel resets", count, rounds);
            note(message);
            load_verify(0, 3);
        end
    endtask

    // ========================================================================
    // pll_a_loss
    // ========================================================================

    // PLL A drops LOCK while engines 0 to 5 run and a MEM_WRITE of NOP-shaped
    // words is half read. Two register reads sent during the loss wait in the
    // device behind the words it still holds. Afterwards every register is
    // at its reset value, both links open a new session numbered from 1, and
    // the bench sets up again what it uses and runs traffic on the links.
    task test_pll_a_loss;
        integer    loss_ns;
        integer    i;
        integer    e;
        integer    link;
        integer    syncs_before [0:1];
        integer    log_first    [0:1];
        reg        found;
        reg [7:0]  number;
        reg [39:0] reported;
        integer    differ;
        integer    marked;
        integer    falls_before;
        integer    down_window;
        integer    down_rise;
        integer    echo_errors;
        integer    undefined;
        reg [15:0] tag;
        reg [31:0] value;
        reg [31:0] first_status;
        real       status_time;
        reg        ok;
        reg [47:0] write_pa;
        real       fall;
        real       rise;
        real       answered;
        real       start;
        begin
            loss_ns = long_run ? 40000 : 10000;
            snap_list;
            host_watch = 1'b1;
            load_start(0, 5, 8'h5A, 5'd8);
            registers_mark;
            usb_reset_idle(16'd0);
            snap_take;
            marked = 0;
            for (i = 0; i < snap_count; i = i + 1)
                if ((snap_before[i] & snap_mask[i]) != (snap_reset[i] & snap_mask[i])) marked = marked + 1;
            if (rgmii0_phy_rst_n !== 1'b1 || rgmii1_phy_rst_n !== 1'b1)
                error("[phy reset] the PHY resets were not released before the loss");
            falls_before = usb_reset_falls;

            // both sessions open before the loss
            for (link = 0; link < 2; link = link + 1) begin
                link_wait_session(link, 400000, ok);
                if (ok) link_status_check(link, "before the loss");
                syncs_before[link] = link_syncs(link);
                log_first[link]    = (link == 0) ? u_peer0.log_count : u_peer1.log_count;
            end

            // a MEM_WRITE in progress when LOCK falls
            write_pa = HOST_AREA + 48'hA_0000;
            for (i = 0; i < 128; i = i + 1) host_buffer[i] = nop_data_word(i + 8192);
            for (i = 0; i < 64; i = i + 1)
                shadow_register(write_pa + 8 * i, {host_buffer[2*i+1], host_buffer[2*i]}, 8'hFF);
            usb_acquire;
            tag = usb_tag;
            u_usb.send_word({OP_MEM_WRITE, 4'd0, 8'd8, tag});
            u_usb.send_word(write_pa[31:0]);
            u_usb.send_word({16'd0, write_pa[47:32]});
            for (i = 0; i < 128; i = i + 1) u_usb.send_word(host_buffer[i]);
            wait_ns(1000);

            // the loss; requests in flight are lost with the core
            monitor_enable = 1'b0;
            shadow_inflight_undefined(undefined);
            pin_watch_clear;
            pin_led_mask   = 8'h7F;
            pin_led_value  = 8'h02;
            pin_sdram_idle = 1'b1;
            pin_tx_low     = 1'b1;
            pin_usb_idle   = 1'b1;
            fall = $realtime;
            fork
                begin
                    dut.u_clocks.u_pll_a.lose_lock(loss_ns);
                    pin_watch = 1'b0;
                    rise      = $realtime;
                    down_rise = u_usb.words_down;
                end
                begin
                    #(planted("pll_led_early") ? 1 : 61);
                    pin_watch = 1'b1;
                end
                begin
                    #61;
                    down_window = u_usb.words_down;
                    held_snapshot;
                end
                begin
                    wait_ns(loss_ns / 2);
                    u_usb.send_word({OP_REG_READ, 4'd0, 8'd0, tag + 16'd1});
                    u_usb.send_word({12'd0, R_SHELL_STATUS});
                    u_usb.send_word({OP_REG_READ, 4'd0, 8'd0, tag + 16'd2});
                    u_usb.send_word({12'd0, planted("pll_first_access") ? R_CONFIG : R_ID});
                    if (planted("usb_twice")) begin
                        u_usb.send_word({OP_REG_READ, 4'd0, 8'd0, tag + 16'd2});
                        u_usb.send_word({12'd0, R_ID});
                    end
                    if (planted("usb_echo") && held_count > 0) u_usb.down_head = (u_usb.down_head + 1) % USB_DEPTH;
                    if (planted("pll_sdram_pins")) begin
                        force sdram1_cke = 1'b1;
                        wait_ns(20);
                        release sdram1_cke;
                    end
                    if (planted("pll_tx_pins")) begin
                        force rgmii1_txd = 4'hF;
                        wait_ns(20);
                        release rgmii1_txd;
                    end
                    if (planted("pll_usb_pins")) begin
                        force usb_oe_n = 1'b0;
                        wait_ns(20);
                        release usb_oe_n;
                    end
                    if (planted("pll_usb_domain")) begin
                        force dut.usb_rst_n = 1'b0;
                        wait_ns(100);
                        release dut.usb_rst_n;
                    end
                    if (planted("pll_link_down")) rgmii0_running = 1'b0;
                end
                if (planted("pll_sync_repeat")) begin
                    wait (!probe_core_rst_n);
                    wait (probe_core_rst_n);
                    force dut.u_rgmii0.u_framing.last_session = 8'd1;
                    wait (u_peer0.rx_syncs != syncs_before[0]);
                    release dut.u_rgmii0.u_framing.last_session;
                end
            join

            // pins during the loss
            if (pin_led_errors != 0) begin
                $sformat(message, "[leds] LEDs read %b at %0d samples of the loss, expected %b under mask %b",
                         pin_led_seen, pin_led_errors, pin_led_value, pin_led_mask);
                error(message);
            end
            if (pin_sdram_errors != 0) begin
                $sformat(message, "[sdram pins] CKE high or CS_n low at %0d samples of the loss", pin_sdram_errors);
                error(message);
            end
            if (pin_tx_errors != 0) begin
                $sformat(message, "[tx pins] TXC, TX_CTL or TXD not low at %0d samples or edges of the loss", pin_tx_errors);
                error(message);
            end
            if (pin_usb_errors != 0 || down_rise != down_window) begin
                $sformat(message, "[usb pins] usb_rd_n or usb_oe_n low at %0d samples, %0d words read during the loss",
                         pin_usb_errors, down_rise - down_window);
                error(message);
            end

            // held words come back as NOP answers, then the two reads
            echo_errors = test_errors;
            for (i = 0; i < held_count && test_errors == echo_errors; i = i + 1)
                raw_expect(held_word[i], "a word the device held through the loss", 50000);
            raw_expect({OP_REG_READ, 4'd0, 8'd0, tag + 16'd1}, "the SHELL_STATUS read sent in the loss", 50000);
            status_time = u_usb.taken_time;
            raw_receive(first_status, ok, 2000);
            raw_expect({OP_REG_READ, 4'd0, 8'd0, tag + 16'd2}, "the ID read sent in the loss", 100000);
            answered = u_usb.taken_time;
            raw_receive(value, ok, 2000);
            if (value != 32'hBA4B_0100) begin
                $sformat(message, "[first access] the ID read sent in the loss returned %h", value);
                error(message);
            end
            if (answered - core_release_time < (planted("pll_config_clear") ? 2048 : 1024) * CORE_NS) begin
                $sformat(message, "[config clear] a subsystem register read was answered %0.1f ns after the core reset ended",
                         answered - core_release_time);
                error(message);
            end
            wait_ns(2000);
            if (u_usb.words_down - down_window != held_count + 4 || u_usb.up_count(0) != 0) begin
                $sformat(message, "[usb once] the device gave %0d words for %0d held words and two reads, and holds %0d more response words",
                         u_usb.words_down - down_window, held_count, u_usb.up_count(0));
                error(message);
            end
            u_usb.up_head = u_usb.up_tail;
            usb_release;
            $sformat(message, "%0d DRAM words with writes in flight left undefined; %0d words held through the loss; the core reset ended %0.1f ns after LOCK rose, SHELL_STATUS was answered %0.1f ns and the ID read %0.1f ns after that",
                     undefined, held_count, core_release_time - rise, status_time - core_release_time,
                     answered - core_release_time);
            note(message);

            // the bench follows the core reset
            mirror_reset;
            ref_sync;
            monitor_reset;
            faults_reset;
            monitor_enable = 1'b1;

            // SHELL_STATUS reads 0x3 until both channels are up, then 0xF
            value = first_status;
            start = $realtime;
            while (1) begin
                if (value[31:4] != 28'd0 || (value[3:0] != 4'h3 && value[3:0] != 4'hF) ||
                    (planted("pll_status_values") && value[3:0] == 4'hF)) begin
                    $sformat(message, "[shell status] SHELL_STATUS reads %h after the loss", value);
                    error(message);
                end
                if (value[3:0] != 4'h3 || $realtime - start > 300000.0) break;
                host_reg_read(R_SHELL_STATUS, value);
            end
            if (value[3:0] != 4'hF) error("[shell status] SHELL_STATUS did not reach 0xF after the loss");
            $sformat(message, "SHELL_STATUS first read %h after the loss, 0xF seen by %0.1f ns after LOCK rose",
                     first_status, $realtime - rise);
            note(message);

            // every register at its reset value, engines stopped
            if (rgmii0_phy_rst_n !== 1'b0 || rgmii1_phy_rst_n !== 1'b0)
                error("[phy reset] rgmii_phy_rst_n is not low after the loss");
            if (planted("pll_register_write")) port_write(3, 8'h08, 32'd99);
            snap_compare(1'b1, differ);
            $sformat(message, "%0d of %0d registers held other values than their reset values before the loss, %0d differ after it",
                     marked, snap_count, differ);
            note(message);
            snap_expect(R_FQ_STATUS, 32'd0);
            for (e = 2; e < 8; e = e + 1) begin
                snap_expect(R_COUNTERS + 20'h20 * e, 32'd0);
                snap_expect(R_COUNTERS + 20'h20 * e + 4, 32'd0);
            end
            for (e = 0; e < 6; e = e + 1) begin
                snap_expect(engine_address(e, E_STATUS), 32'd0);
                snap_expect(engine_address(e, E_RD_BURSTS), 32'd0);
                snap_expect(engine_address(e, E_WR_BURSTS), 32'd0);
            end

            // links up again with their receive clocks, PHY resets on the host's write
            start = $realtime;
            value = 32'd0;
            while (!value[1] && $realtime - start < 100000.0) host_reg_read(R_RGMII0, value);
            if (!value[1]) error("[links] RGMII_CTRL 0 does not read link up after the loss");
            host_reg_read(R_RGMII1, value);
            if (!value[1]) error("[links] RGMII_CTRL 1 does not read link up after the loss");
            rgmii0_running = 1'b1;
            if (!planted("pll_phy_write")) begin
                host_reg_write(R_RGMII0, 32'h1);
                host_reg_write(R_RGMII1, 32'h1);
            end
            wait_ns(1000);
            if (rgmii0_phy_rst_n !== 1'b1 || rgmii1_phy_rst_n !== 1'b1)
                error("[phy reset] rgmii_phy_rst_n did not follow the host's write of RGMII_CTRL bit 0");

            // set up again; each link proposes a new session, counting from 1
            // again, and reports no session opened since the core reset
            tables_reset;
            if (planted("pll_link_traffic")) u_peer0.hold_tx(1'b1);
            link_begin(2, 2, ok);
            for (link = 0; link < 2; link = link + 1) begin
                // The new link pages can hold words that the loss left
                // undefined, so they are written again by the backdoor.
                for (i = 0; i < 2; i = i + 1)
                    memory_pattern(link_frame[link * LINK_PAGES + i], link_va(link) + 48'h1000 * i, 48'h1000,
                                   16'hA000 + link);
                peer_first_sync(link, log_first[link], found, number, reported);
                if (!found || link_syncs(link) == syncs_before[link]) begin
                    $sformat(message, "[session] link %0d: the peer received no SYNC after the loss", link);
                    error(message);
                end else if (number != (planted("pll_session_number") ? 8'd2 : 8'd1) || reported != 40'd0) begin
                    $sformat(message, "[session] link %0d: the first SYNC after the loss proposed session %0d and reported session %0d, operations %0d and %0d",
                             link, number, reported[39:32], reported[31:16], reported[15:0]);
                    error(message);
                end
                if (link_session_up(link)) link_status_check(link, "after the loss");
                gen_config(link, 50, 256, 0, 2, 0, 4096, 8, long_run ? 200 : 40);
                gen_on[link] = 1'b1;
            end
            $sformat(message, "sessions %0d and %0d opened after the loss, %0d and %0d SYNC frames received since it",
                     link_session(0), link_session(1), link_syncs(0) - syncs_before[0],
                     link_syncs(1) - syncs_before[1]);
            note(message);

            // run the engines and both links
            load_start(0, 1, 8'h5A, 5'd8);
            wait_ns(20000);
            load_stop(0, 1);
            engine_expect_clean(0);
            engine_expect_clean(1);
            gen_wait_done(0, 400000);
            gen_wait_done(1, 400000);
            link_final(0, 1'b1);
            link_final(1, 1'b1);
            for (i = 0; i < 32; i = i + 1) host_buffer[i] = 32'hA11A_0000 + i;
            host_mem_write(HOST_AREA + 48'hC_0000, 2, 4'd0);
            host_mem_read(HOST_AREA + 48'hC_0000, 2, 4'd0);
            if (usb_reset_falls != falls_before) error("[usb domain] the usb domain was reset during the PLL A loss");
            host_watch = 1'b0;
        end
    endtask

    // ========================================================================
    // pll_b_loss
    // ========================================================================

    // PLL B drops LOCK inside a frame on link 0 while engines 0 to 5, the
    // host and both links run. The loss is a transmit reset of both links,
    // so each link keeps its session and resends its kept frames, and every
    // link operation runs exactly once.
    task test_pll_b_loss;
        integer    loss_ns;
        integer    link;
        integer    e;
        integer    differ;
        integer    frames;
        integer    syncs_before   [0:1];
        integer    failed_before  [0:1];
        integer    open_at_fall   [0:1];
        reg [7:0]  session_before [0:1];
        reg [15:0] replays_before [0:1];
        reg [1:0]  kept;
        reg [31:0] value;
        reg        cut;
        reg        ok;
        real       fall;
        real       rise;
        real       start;
        begin
            loss_ns = long_run ? 40000 : 20000;
            tx_decoder_clear;
            tx_decode_on = 1'b1;
            snap_list;
            link_begin(4, 4, ok);
            load_start(0, 5, 8'h5A, 5'd8);
            registers_mark;
            snap_take;
            for (link = 0; link < 2; link = link + 1) begin
                host_reg_read(link == 0 ? R_RGMII0 : R_RGMII1, value);
                if (!value[1]) error("[links] a link is not up before the loss");
            end

            // link traffic from the peers across the loss
            for (link = 0; link < 2; link = link + 1) begin
                gen_config(link, 50, 512, 0, 4, 0, 4096, 8, 0);
                gen_on[link] = ok;
            end
            progress_measure_baseline(10000);
            for (link = 0; link < 2; link = link + 1) begin
                syncs_before[link]   = link_syncs(link);
                session_before[link] = link_session(link);
                failed_before[link]  = link_failed(link);
                host_reg_read(link == 0 ? R_RGMII0 + 20'h14 : R_RGMII1 + 20'h14, value);
                replays_before[link] = value[15:0];
            end

            // LOCK falls inside a frame on link 0
            start  = $realtime;
            frames = tx_frames[0];
            while (tx_frames[0] == frames && $realtime - start < 150000.0) #100;
            if (tx_frames[0] == frames) error("[frames] link 0 sent no frame before the loss");
            wait_ns(200);
            cut = tx_in_frame[0];

            pin_watch_clear;
            pin_led_mask   = 8'h3F;
            pin_led_value  = 8'h3D;
            pin_sdram_idle = 1'b0;
            pin_tx_low     = 1'b1;
            pin_usb_idle   = 1'b0;
            txc_resume_time[0] = -1.0;
            txc_resume_time[1] = -1.0;
            if (planted("pll_links_idle")) begin
                gen_on[0] = 1'b0;
                gen_on[1] = 1'b0;
                link_wait_idle(0, 400000);
                link_wait_idle(1, 400000);
            end
            for (link = 0; link < 2; link = link + 1) begin
                open_at_fall[link] = link_open_ops(link);
                if (open_at_fall[link] == 0) begin
                    $sformat(message, "[operations] link %0d had no operation open when LOCK fell", link);
                    error(message);
                end
            end
            progress_begin;
            fall = $realtime;
            fork
                begin
                    if (planted("pll_swap")) dut.u_clocks.u_pll_a.lose_lock(loss_ns);
                    else                     dut.u_clocks.u_pll_b.lose_lock(loss_ns);
                    pin_watch = 1'b0;
                    rise      = $realtime;
                    txc_armed = 1'b1;
                    kept      = probe_replay_kept;
                    replay_first[0] = -1.0;
                    replay_first[1] = -1.0;
                    replay_watch    = 1'b1;
                end
                begin
                    #(planted("pll_led_early") ? 1 : 61);
                    pin_watch = 1'b1;
                end
                begin
                    if (planted("pll_lock_stuck")) begin
                        force dut.pll_b_lock = 1'b1;
                        fork
                            begin
                                wait_ns(loss_ns - 200);
                                release dut.pll_b_lock;
                            end
                        join_none
                    end
                    wait_ns(200);
                    host_reg_read(R_SHELL_STATUS, value);
                    if (value != 32'hD) begin
                        $sformat(message, "[shell status] SHELL_STATUS reads %h during the loss", value);
                        error(message);
                    end
                    host_reg_read(R_CHAN_STATUS, value);
                    if (value[1:0] != 2'b11) error("[channels] a channel is down during the PLL B loss");
                    if (planted("pll_tx_pins")) begin
                        force rgmii1_txd = 4'hF;
                        wait_ns(20);
                        release rgmii1_txd;
                    end
                    if (planted("pll_link_down")) rgmii1_running = 1'b0;
                    if (planted("pll_peer_restart")) u_peer0.restart;
                    for (e = 0; e < 32; e = e + 1) host_buffer[e] = 32'hB10C_0000 + e;
                    host_mem_write(HOST_AREA + 48'h9_0000, 2, 4'd0);
                    host_mem_read(HOST_AREA + 48'h9_0000, 2, 4'd0);
                end
            join
            wait_ns(100);
            txc_armed = 1'b0;
            progress_end("through the PLL B loss", $time - fall, 10000);

            // pins during and after the loss
            if (pin_led_errors != 0) begin
                $sformat(message, "[leds] LEDs read %b at %0d samples of the loss, expected %b under mask %b",
                         pin_led_seen, pin_led_errors, pin_led_value, pin_led_mask);
                error(message);
            end
            if (pin_tx_errors != 0) begin
                $sformat(message, "[tx pins] TXC, TX_CTL or TXD not low at %0d samples or edges of the loss", pin_tx_errors);
                error(message);
            end
            for (link = 0; link < 2; link = link + 1)
                if (txc_resume_time[link] < 0.0 ||
                    txc_resume_time[link] - rise > (planted("pll_txc_early") ? 0.0 : 4.0 * ETH_TX_NS)) begin
                    $sformat(message, "[txc] TXC of link %0d toggled again %0.1f ns after LOCK rose", link,
                             txc_resume_time[link] - rise);
                    error(message);
                end
            if ((leds & 8'h3F) !== 8'h3F) begin
                $sformat(message, "[leds] LEDs read %b after the loss", leds);
                error(message);
            end

            // status, links and every register as before
            host_reg_read(R_SHELL_STATUS, value);
            if (value != 32'hF) begin
                $sformat(message, "[shell status] SHELL_STATUS reads %h after the loss", value);
                error(message);
            end
            for (link = 0; link < 2; link = link + 1) begin
                host_reg_read(link == 0 ? R_RGMII0 : R_RGMII1, value);
                if (!value[1]) error("[links] RGMII_CTRL does not read link up after the loss");
                port_read(link, 8'h04, value);
                if (value[2:1] != 2'b01) begin
                    $sformat(message, "[links] PORT_STATUS of port %0d reads %h after the loss", link, value);
                    error(message);
                end
            end
            rgmii1_running = 1'b1;
            snap_compare(1'b0, differ);

            // a good frame on each link after the loss
            for (link = 0; link < 2; link = link + 1) begin
                while (tx_good_time[link] < rise && $realtime - rise < 110000.0) #500;
                if (tx_good_time[link] < rise) begin
                    $sformat(message, "[frames] link %0d sent no good frame in 110 us after LOCK rose (%0d bad)",
                             link, tx_bad[link]);
                    error(message);
                end
            end
            $sformat(message, "frame on link 0 %0s by the loss; TXC again %0.1f and %0.1f ns after LOCK rose; next good frames %0.1f and %0.1f us after; %0d and %0d bad frames",
                     cut ? "cut" : "not cut", txc_resume_time[0] - rise, txc_resume_time[1] - rise,
                     (tx_good_time[0] - rise) / 1000.0, (tx_good_time[1] - rise) / 1000.0, tx_bad[0], tx_bad[1]);
            note(message);

            // A link with kept frames when LOCK rose resends them as the
            // reset ends, well before its 64 us replay timeout.
            wait_ns(20000);
            replay_watch = 1'b0;
            for (link = 0; link < 2; link = link + 1) begin
                host_reg_read(link == 0 ? R_RGMII0 + 20'h14 : R_RGMII1 + 20'h14, value);
                if (kept[link] && (replay_first[link] < 0.0 || value[15:0] == replays_before[link] ||
                                   replay_first[link] - rise > (planted("pll_replay_late") ? 0.0 : 10000.0))) begin
                    $sformat(message, "[replay] link %0d held kept frames when LOCK rose, and its first replay started %0.1f ns after (REPLAYS %0d before, %0d after)",
                             link, replay_first[link] - rise, replays_before[link], value[15:0]);
                    error(message);
                end
                $sformat(message, "link %0d: %0s kept frames when LOCK rose, first replay %0.1f ns after, REPLAYS rose by %0d",
                         link, kept[link] ? "held" : "no", replay_first[link] - rise,
                         value[15:0] - replays_before[link]);
                note(message);
            end

            // the sessions go on, and every operation ran exactly once
            gen_on[0] = 1'b0;
            gen_on[1] = 1'b0;
            link_wait_idle(0, 400000);
            link_wait_idle(1, 400000);
            $sformat(message, "%0d and %0d link operations open when LOCK fell", open_at_fall[0], open_at_fall[1]);
            note(message);
            for (link = 0; link < 2; link = link + 1) begin
                if (link_syncs(link) != syncs_before[link] || link_session(link) != session_before[link]) begin
                    $sformat(message, "[session] link %0d: %0d SYNC frames across the loss, session %0d before and %0d after",
                             link, link_syncs(link) - syncs_before[link], session_before[link], link_session(link));
                    error(message);
                end
                if (link_failed(link) != failed_before[link]) begin
                    $sformat(message, "[operations] link %0d: %0d operations discarded across the loss", link,
                             link_failed(link) - failed_before[link]);
                    error(message);
                end
                if (planted("pll_op_twice")) exec_count[link * PEER_OPS] = 2;
                link_final(link, 1'b1);
            end

            tx_decode_on = 1'b0;
            load_stop(0, 5);
            for (e = 0; e < 6; e = e + 1) engine_expect_clean(e);
        end
    endtask
