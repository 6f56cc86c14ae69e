// ----------------------------------------------------------------------------
// tb_tests_link_wrap.vh  Link sequence wrap and long random mix
// ----------------------------------------------------------------------------

    // ========================================================================
    // link_sequence_wrap
    // ========================================================================

    // Operations of 8 bytes, whose frames are all minimum frames, keep each
    // link at about 0.68 us an operation. With +full link 1 runs 67,584
    // operations in one session, so both of its sequence spaces wrap under
    // load, and link 0 stops 4 operations short of the wrap for the SYNC
    // check below. The CI run takes the same steps over WRAP_CI_SPAN
    // operations, which do not reach the wrap, because the 46 ms of the full
    // span take over half an hour of simulation. +wrap_span=N sets the span.
    //
    // SYNC check on link 0: both DRAM channels take no command, 16 READs are
    // sent, and the link drops while up to eight of them are issued and none
    // has executed. The SYNC of the next session must report the first READ
    // as executed and the first READ not issued as the issued number, which
    // with +full lies after the wrap while the executed number lies before
    // it. The peer settles the issued READs as unknown and sends the rest
    // again, which needs the comparison modulo 65,536 of the interface.
    localparam WRAP_CI_SPAN   = 1500;
    localparam WRAP_FULL_SPAN = 65536;
    localparam WRAP_HELD_OPS  = 16;
    localparam WRAP_BEHIND    = 4;

    reg         wrap_watch;
    reg  [63:0] wrap_image   [0:2*512-1];
    integer     wrap_base    [0:1];
    integer     wrap_last    [0:1];
    integer     wrap_replies [0:1];
    integer     wrap_turns   [0:1];
    integer     wrap_reads   [0:1];
    integer     wrap_errors;

    initial begin
        wrap_watch  = 1'b0;
        wrap_errors = 0;
    end

    task wrap_error(input [8*200-1:0] text);
        begin
            wrap_errors = wrap_errors + 1;
            if (wrap_errors <= 8) error(text);
        end
    endtask

    // Every reply comes in operation order with the sequence number of its
    // operation in the session, and OKAY. A READ returns, in its word, the
    // data of the latest earlier WRITE of the link to that word, or the
    // word's content at the start.
    task wrap_reply(input integer link);
        integer    s;
        integer    slot;
        integer    word;
        reg [15:0] seq;
        reg [15:0] expected_seq;
        reg [3:0]  status;
        reg [47:0] va;
        reg [63:0] value;
        begin
            s      = (link == 0) ? u_peer0.reply_serial : u_peer1.reply_serial;
            slot   = peer_slot(s);
            status = (link == 0) ? u_peer0.reply_status : u_peer1.reply_status;
            seq    = (link == 0) ? u_peer0.op_seq[slot] : u_peer1.op_seq[slot];
            va     = (link == 0) ? u_peer0.op_va[slot] : u_peer1.op_va[slot];
            word   = link * 512 + va[11:3];
            expected_seq = s - wrap_base[link] + (planted("wrap_seq_offset") ? 1 : 0);
            if (s <= wrap_last[link]) begin
                $sformat(message, "link %0d reply of operation %0d after that of operation %0d", link, s,
                         wrap_last[link]);
                wrap_error(message);
            end
            if (seq != expected_seq) begin
                $sformat(message, "link %0d operation %0d went out with sequence %0d, expected %0d", link, s, seq,
                         expected_seq);
                wrap_error(message);
            end
            if (wrap_replies[link] > 0 && seq == 16'd0 && s == wrap_last[link] + 1)
                wrap_turns[link] = wrap_turns[link] + 1;
            wrap_last[link]    = s;
            wrap_replies[link] = wrap_replies[link] + 1;
            if (status != 4'd0) begin
                $sformat(message, "link %0d operation %0d answered status %0d", link, s, status);
                wrap_error(message);
            end else if ((link == 0) ? u_peer0.op_write_kind[slot] : u_peer1.op_write_kind[slot]) begin
                if (!planted("wrap_stale_image")) wrap_image[word] = link_word(link, s, va);
            end else begin
                value = (link == 0) ? u_peer0.reply_data[0] : u_peer1.reply_data[0];
                wrap_reads[link] = wrap_reads[link] + 1;
                if (value != wrap_image[word]) begin
                    $sformat(message, "link %0d READ %0d at %h returned %h, expected %h", link, s, va, value,
                             wrap_image[word]);
                    wrap_error(message);
                end
            end
        end
    endtask

    always @(peer0_replies) if (wrap_watch) wrap_reply(0);
    always @(peer1_replies) if (wrap_watch) wrap_reply(1);

    task test_link_sequence_wrap;
        integer    span;
        integer    beyond;
        integer    link;
        integer    k;
        integer    first;
        integer    issued;
        integer    serial;
        integer    failed;
        integer    requeued_before;
        integer    ran_before;
        integer    state;
        integer    slot;
        reg [15:0] expected;
        reg [15:0] received;
        reg [15:0] issued_seq;
        reg [7:0]  old_session;
        reg [63:0] start;
        real       started_ns;
        real       end_ns;
        reg        ok;
        begin
            if (!$value$plusargs("wrap_span=%d", span))
                span = (long_run && !planted("wrap_short")) ? WRAP_FULL_SPAN : WRAP_CI_SPAN;
            beyond = span / 32;
            tb_top.watchdog_deadline = $time + 64'd2000 * span + 64'd5000000;
            link_begin(1, 1, ok);
            if (ok) begin
                for (link = 0; link < 2; link = link + 1) begin
                    for (k = 0; k < 512; k = k + 1)
                        wrap_image[link * 512 + k] = shadow_value[shadow_index(link_pa(link, link_va(link) + 8 * k))];
                    wrap_base[link]    = 0;
                    wrap_last[link]    = -1;
                    wrap_replies[link] = 0;
                    wrap_turns[link]   = 0;
                    wrap_reads[link]   = 0;
                end
                wrap_errors = 0;
                wrap_watch  = 1'b1;
                started_ns  = $realtime;

                // minimum frames on both links
                gen_config(0, 50, 8, 0, 1, 0, 4096, 32, span - WRAP_BEHIND);
                gen_config(1, 50, 8, 0, 1, 0, 4096, 32, span + beyond);
                gen_on[0] = 1'b1;
                gen_on[1] = 1'b1;
                gen_wait_done(0, 2000 * span);
                $sformat(message, "link 0: %0d operations in %0.1f us, %0.3f us each", u_peer0.next_serial,
                         ($realtime - started_ns) / 1000.0, ($realtime - started_ns) / 1000.0 / u_peer0.next_serial);
                note(message);

                // READs held behind the DRAM channels, then the drop
                first           = u_peer0.next_serial;
                old_session     = u_peer0.session;
                requeued_before = u_peer0.requeued_ops;
                ran_before      = u_peer0.ran_ops;
                channel_command_hold(0, 1'b1);
                channel_command_hold(1, 1'b1);
                for (k = 0; k < WRAP_HELD_OPS; k = k + 1)
                    link_queue(0, 1'b0, link_va(0) + 8 * (2 * k + 1), 16'd8, serial);
                received = first + WRAP_HELD_OPS;
                start = $time;
                while (u_peer0.rx_received != received && $time - start < 100000) #100;
                wait_ns(10000);
                issued = 0;
                for (k = 0; k < WRAP_HELD_OPS; k = k + 1)
                    if (exec_count[peer_slot(first + k)] != 0) issued = issued + 1;
                issued_seq = first + issued;
                $sformat(message, "link 0: received number %0d, %0d of %0d READs from sequence %0d issued with DRAM held",
                         u_peer0.rx_received, issued, WRAP_HELD_OPS, first[15:0]);
                note(message);
                if (u_peer0.rx_received != received)
                    wrap_error("link 0 did not report every held READ received");
                if (issued < WRAP_BEHIND + 1)
                    wrap_error("fewer READs issued with DRAM held than the check needs to pass the wrap");
                fork
                    link_drop_return(0, 20000, end_ns);
                    begin
                        start = $time;
                        while (!link_decoupled[0] && $time - start < 100000) #100;
                        wait_ns(2000);
                        channel_command_hold(0, 1'b0);
                        channel_command_hold(1, 1'b0);
                    end
                join
                wrap_base[0] = first + issued;
                link_wait_idle(0, 400000);
                faults_check(1'b0);

                // SYNC report of the first session
                expected = first + (planted("wrap_report_early") ? -1 : 0);
                $sformat(message, "link 0 SYNC report: session %0d, executed %0d, issued %0d",
                         u_peer0.last_report_session, u_peer0.last_report_executed, u_peer0.last_report_issued);
                note(message);
                if (u_peer0.last_report_session != old_session || u_peer0.last_report_executed != expected ||
                    u_peer0.last_report_issued != issued_seq) begin
                    $sformat(message, "link 0 SYNC reported session %0d, executed %0d, issued %0d; expected %0d, %0d, %0d",
                             u_peer0.last_report_session, u_peer0.last_report_executed,
                             u_peer0.last_report_issued, old_session, expected, issued_seq);
                    wrap_error(message);
                end

                // issued READs unknown, the rest sent again and answered
                failed = issued + (planted("wrap_settle_shift") ? 1 : 0);
                for (k = 0; k < WRAP_HELD_OPS; k = k + 1) begin
                    slot  = peer_slot(first + k);
                    state = u_peer0.op_state[slot];
                    if (k < failed ? state != 4 : (state != 3 || u_peer0.op_session[slot] == old_session)) begin
                        $sformat(message, "link 0 held READ %0d (sequence %0d) settled in state %0d, session %0d",
                                 k, u_peer0.op_seq[slot], state, u_peer0.op_session[slot]);
                        wrap_error(message);
                    end
                end
                if (u_peer0.requeued_ops - requeued_before != WRAP_HELD_OPS - issued ||
                    u_peer0.ran_ops != ran_before) begin
                    $sformat(message, "link 0 peer sent %0d operations again and settled %0d as executed, expected %0d and 0",
                             u_peer0.requeued_ops - requeued_before, u_peer0.ran_ops - ran_before,
                             WRAP_HELD_OPS - issued);
                    wrap_error(message);
                end

                gen_wait_done(1, 2000 * span);
                wrap_watch = 1'b0;
                $sformat(message, "replies checked: link 0 %0d (%0d READs), link 1 %0d (%0d READs); link 1 sent %0d operations, its replies wrapped %0d times",
                         wrap_replies[0], wrap_reads[0], wrap_replies[1], wrap_reads[1], u_peer1.next_serial,
                         wrap_turns[1]);
                note(message);
                if (wrap_replies[0] != first + WRAP_HELD_OPS - issued || wrap_replies[1] != u_peer1.next_serial)
                    wrap_error("a reply is missing");

                // with the full span both of link 1's sequence spaces and
                // link 0's operation space have passed the wrap
                if (span >= WRAP_FULL_SPAN || (long_run && planted("wrap_short"))) begin
                    if (wrap_turns[1] != 1 || u_peer1.tx_seq != (span + beyond) % 65536)
                        wrap_error("link 1's sequence numbers did not wrap in its session");
                    if (first % 65536 + issued < 65536)
                        wrap_error("link 0's issued number did not pass the wrap");
                end
                link_final(0, 1'b1);
                link_final(1, 1'b1);
            end
            wrap_watch = 1'b0;
        end
    endtask

    // ========================================================================
    // link_random_mix_window
    // ========================================================================

    // The traffic of link_random_mix's second phase, measured over a window
    // of operations that the draw does not decide (Barbet Subsystem
    // Specification, bandwidth budget): with +full each link answers at
    // least MIX_FULL_OPS operations in the window, and each direction must
    // carry 100 MB/s. The CI run measures over MIX_CI_OPS operations, where
    // the draw decides, and requires each direction to carry MIX_CI_SHARE of
    // the rate that the line allows for the READ share actually drawn. A
    // random order reaches only 92% to 94% of that rate at full length, so
    // the CI figure guards against a slower link and not the target.
    localparam      MIX_FULL_OPS = 3400;
    localparam      MIX_CI_OPS   = 100;
    localparam real MIX_CI_SHARE = 0.90;

    task test_link_random_mix_window;
        integer link;
        integer ops;
        integer answered [0:3];
        integer first_reply [0:1];
        integer reads;
        integer writes;
        real    rate [0:3];
        real    share;
        real    spread;
        real    busy;
        real    read_bound;
        real    write_bound;
        reg [63:0] start;
        reg     ok;
        begin
            ops = long_run ? MIX_FULL_OPS : MIX_CI_OPS;
            tb_top.watchdog_deadline = $time + 64'd12000 * ops + 64'd5000000;
            mix_order_words  = 0;
            mix_order_errors = 0;
            link_begin(16, 16, ok);
            if (ok) begin
                link_weights(84, 10);
                load_start(0, 5, 8'h5A, 5'd8);
                mix_order_on = 1'b1;
                for (link = 0; link < 2; link = link + 1) begin
                    gen_config(link, 50, 1024, 0, 16, 0, 4096, planted("mix_window_slow") ? 1 : 16, 0);
                    gen_on[link] = 1'b1;
                end
                wait_ns(30000);
                u_peer0.stats_reset;
                u_peer1.stats_reset;
                first_reply[0] = u_peer0.replies_ok + u_peer0.replies_error;
                first_reply[1] = u_peer1.replies_ok + u_peer1.replies_error;
                start = $time;
                while ((u_peer0.replies_ok + u_peer0.replies_error - first_reply[0] < ops ||
                        u_peer1.replies_ok + u_peer1.replies_error - first_reply[1] < ops) &&
                       $time - start < 64'd12000 * ops)
                    #1000;
                rate[0] = u_peer0.write_rate(0);
                rate[1] = u_peer0.read_rate(0);
                rate[2] = u_peer1.write_rate(0);
                rate[3] = u_peer1.read_rate(0);
                answered[0] = u_peer0.write_bytes / 1024;
                answered[1] = u_peer0.read_bytes / 1024;
                answered[2] = u_peer1.write_bytes / 1024;
                answered[3] = u_peer1.read_bytes / 1024;
                gen_on[0] = 1'b0;
                gen_on[1] = 1'b0;
                link_wait_idle(0, 400000);
                link_wait_idle(1, 400000);
                mix_order_on = 1'b0;

                // The busier direction is held to the line rate, and the
                // other carries the same number of operations.
                for (link = 0; link < 2; link = link + 1) begin
                    writes = answered[2 * link];
                    reads  = answered[2 * link + 1];
                    if (reads + writes < ops) begin
                        $sformat(message, "link %0d answered %0d operations of 1 KB in %0d us, the window needs %0d",
                                 link, reads + writes, ($time - start) / 1000, ops);
                        error(message);
                    end
                    share       = (reads + writes > 0) ? 1.0 * reads / (reads + writes) : 0.5;
                    spread      = $sqrt(0.25 / ((reads + writes > 0) ? reads + writes : 1));
                    busy        = (share < 0.5) ? 1078.0 * (1.0 - share) + 84.0 * share
                                                : 1078.0 * share + 84.0 * (1.0 - share);
                    read_bound  = 125.0 * 1024.0 * share / busy;
                    write_bound = 125.0 * 1024.0 * (1.0 - share) / busy;
                    $sformat(message, "link %0d over %0d operations in %0d us: %0d WRITEs and %0d READs, READ share %0.4f (%0.2f deviations), to the FPGA %0.1f MB/s of %0.1f at the line rate, from it %0.1f of %0.1f",
                             link, reads + writes, ($time - start) / 1000, writes, reads, share,
                             (share - 0.5) / spread, rate[2 * link], write_bound, rate[2 * link + 1], read_bound);
                    note(message);
                    if (long_run ? (rate[2 * link] < 100.0 || rate[2 * link + 1] < 100.0)
                                 : (rate[2 * link] < MIX_CI_SHARE * write_bound ||
                                    rate[2 * link + 1] < MIX_CI_SHARE * read_bound)) begin
                        $sformat(message, "link %0d carried %0.1f and %0.1f MB/s over %0d operations, below %0s",
                                 link, rate[2 * link], rate[2 * link + 1], reads + writes,
                                 long_run ? "100 MB/s each way" : "the share of the line rate for the draw");
                        error(message);
                    end
                end
                $sformat(message, "%0d read words checked against the latest earlier WRITE that covered them, %0d differed",
                         mix_order_words, mix_order_errors);
                note(message);
                if (mix_order_words == 0) error("no READ followed a WRITE over its bytes, so the order was not checked");

                load_stop(0, 5);
                link_final(0, 1'b1);
                link_final(1, 1'b1);
            end
            mix_order_on = 1'b0;
        end
    endtask
