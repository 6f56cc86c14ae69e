// ----------------------------------------------------------------------------
// tb_tests_link_held.vh  Link WRITEs held at AW, top level
// ----------------------------------------------------------------------------

    // ========================================================================
    // Operations of one round
    // ========================================================================

    // A round is one fixed list of operations on four fresh pages of link
    // 0. Every event of port 0 is recorded against the operation it belongs
    // to, and every word that a READ can return is taken from the shadow
    // memory before the round's first frame is queued.
    localparam HELD_OPS     = 20;
    localparam HELD_WORDS   = 64;
    localparam HELD_FRAMES  = 512;
    localparam HELD_TRICKLE = 6;

    integer     held_total;
    integer     held_serial    [0:HELD_OPS-1];
    reg         held_write     [0:HELD_OPS-1];
    reg  [47:0] held_va        [0:HELD_OPS-1];
    reg  [15:0] held_length    [0:HELD_OPS-1];
    reg  [63:0] held_offer_ns  [0:HELD_OPS-1];
    reg  [63:0] held_aw_ns     [0:HELD_OPS-1];
    reg  [63:0] held_wlast_ns  [0:HELD_OPS-1];
    reg  [63:0] held_b_ns      [0:HELD_OPS-1];
    reg  [63:0] held_ar_ns     [0:HELD_OPS-1];
    reg  [63:0] held_rlast_ns  [0:HELD_OPS-1];
    reg  [63:0] held_before    [0:HELD_OPS*HELD_WORDS-1];

    // named operations of the round
    integer     held_read_ahead;
    integer     held_first_write;
    integer     held_read_page_b;
    integer     held_read_beside;
    integer     held_trickle;
    integer     held_second_write;
    integer     held_read_page_d;
    integer     held_read_over;
    integer     held_read_behind;
    integer     held_read_over_second;

    // in-order queues of port 0, by operation index
    integer     held_wq [0:15];
    integer     held_wq_head;
    integer     held_wq_tail;
    integer     held_bq [0:15];
    integer     held_bq_head;
    integer     held_bq_tail;
    integer     held_rq [0:31];
    integer     held_rq_head;
    integer     held_rq_tail;

    // frames from the FPGA with their report
    integer     held_frames;
    reg  [63:0] held_frame_ns       [0:HELD_FRAMES-1];
    reg  [15:0] held_frame_ack      [0:HELD_FRAMES-1];
    reg  [15:0] held_frame_received [0:HELD_FRAMES-1];
    reg  [15:0] held_frame_credit   [0:HELD_FRAMES-1];

    integer     held_reply_next;
    integer     held_replies_checked;
    integer     held_words_checked;
    reg         held_on;
    reg         held_aw_was_valid;
    reg         held_aw_was_taken;
    reg  [47:0] held_aw_was_addr;

    initial begin
        held_on    = 1'b0;
        held_total = 0;
    end

    task held_clear;
        integer i;
        begin
            for (i = 0; i < HELD_OPS; i = i + 1) begin
                held_serial[i]   = -1;
                held_offer_ns[i] = 64'd0;
                held_aw_ns[i]    = 64'd0;
                held_wlast_ns[i] = 64'd0;
                held_b_ns[i]     = 64'd0;
                held_ar_ns[i]    = 64'd0;
                held_rlast_ns[i] = 64'd0;
            end
            held_total        = 0;
            held_wq_head      = 0;
            held_wq_tail      = 0;
            held_bq_head      = 0;
            held_bq_tail      = 0;
            held_rq_head      = 0;
            held_rq_tail      = 0;
            held_frames       = 0;
            held_reply_next   = 0;
            held_aw_was_valid = 1'b0;
            held_aw_was_taken = 1'b0;
            held_aw_was_addr  = 48'd0;
        end
    endtask

    // Adds an operation to the round and keeps the shadow words of its range.
    task held_add(input write, input [47:0] va, input [15:0] length, output integer index);
        integer k;
        begin
            index = held_total;
            held_write[index]  = write;
            held_va[index]     = va;
            held_length[index] = length;
            for (k = 0; k < HELD_WORDS; k = k + 1)
                held_before[index * HELD_WORDS + k] =
                    (k < length / 8) ? shadow_value[shadow_index(link_pa(0, va + 8 * k))] : 64'd0;
            held_total = held_total + 1;
        end
    endtask

    task held_send(input integer index);
        link_queue(0, held_write[index], held_va[index], held_length[index], held_serial[index]);
    endtask

    function integer held_find(input write, input [47:0] va, input integer which);
        integer i;
        begin
            held_find = -1;
            for (i = 0; i < held_total; i = i + 1)
                if (held_find < 0 && held_write[i] == write && held_va[i] == va && held_serial[i] >= 0 &&
                    ((which == 0 && held_offer_ns[i] == 64'd0) || (which == 1 && held_aw_ns[i] == 64'd0) ||
                     (which == 2 && held_ar_ns[i] == 64'd0)))
                    held_find = i;
        end
    endfunction

    function integer held_words(input integer index);
        held_words = held_write[index] ? 2 + held_length[index] / 8 : 2;
    endfunction

    // ========================================================================
    // Port 0 monitor
    // ========================================================================

    // The AW offer is read from the link's own outputs, ahead of the hold,
    // so a WRITE offered too early is seen even while the port is held.
    always @(posedge core_clk) begin : held_monitor
        integer i;
        if (held_on) begin
            if (held_aw_was_valid && !held_aw_was_taken &&
                (!dut.u_rgmii0.m_awvalid || dut.u_rgmii0.m_awaddr != held_aw_was_addr)) begin
                $sformat(message, "link AW at %h was withdrawn or changed to %h before its handshake",
                         held_aw_was_addr, dut.u_rgmii0.m_awaddr);
                error(message);
            end
            if (dut.u_rgmii0.m_awvalid && !(held_aw_was_valid && !held_aw_was_taken)) begin
                i = held_find(1'b1, dut.u_rgmii0.m_awaddr, 0);
                if (i >= 0) held_offer_ns[i] = $time;
            end
            held_aw_was_valid = dut.u_rgmii0.m_awvalid;
            held_aw_was_taken = dut.u_rgmii0.m_awvalid && dut.u_rgmii0.m_awready;
            held_aw_was_addr  = dut.u_rgmii0.m_awaddr;

            if (probe_awvalid[0] && probe_awready[0]) begin
                i = held_find(1'b1, probe_awaddr[47:0], 1);
                if (i >= 0) held_aw_ns[i] = $time;
                held_wq[held_wq_tail % 16] = i;
                held_wq_tail = held_wq_tail + 1;
            end
            if (probe_wvalid[0] && probe_wready[0] && probe_wlast[0] && held_wq_head != held_wq_tail) begin
                i = held_wq[held_wq_head % 16];
                held_wq_head = held_wq_head + 1;
                if (i >= 0) held_wlast_ns[i] = $time;
                held_bq[held_bq_tail % 16] = i;
                held_bq_tail = held_bq_tail + 1;
            end
            if (probe_bvalid[0] && probe_bready[0] && held_bq_head != held_bq_tail) begin
                i = held_bq[held_bq_head % 16];
                held_bq_head = held_bq_head + 1;
                if (i >= 0) held_b_ns[i] = $time;
            end
            if (probe_arvalid[0] && probe_arready[0]) begin
                i = held_find(1'b0, probe_araddr[47:0], 2);
                if (i >= 0) held_ar_ns[i] = $time;
                held_rq[held_rq_tail % 32] = i;
                held_rq_tail = held_rq_tail + 1;
            end
            if (probe_rvalid[0] && probe_rready[0] && probe_rlast[0] && held_rq_head != held_rq_tail) begin
                i = held_rq[held_rq_head % 32];
                held_rq_head = held_rq_head + 1;
                if (i >= 0) held_rlast_ns[i] = $time;
            end
        end
    end

    // Every ACK and reply of the open session is kept with its report. The
    // peer holds the frame in its receive buffer until the next one arrives.
    always @(u_peer0.rx_frames) begin : held_frame_take
        reg [3:0] opcode;
        if (held_on && u_peer0.rx_length >= 8 + 64 && u_peer0.rx_buffer[22] == u_peer0.session) begin
            opcode = u_peer0.rx_buffer[23][7:4];
            if ((opcode == 4'd0 || opcode == 4'd3 || opcode == 4'd4) && held_frames < HELD_FRAMES) begin
                held_frame_ns[held_frames]       = $time;
                held_frame_ack[held_frames]      = {u_peer0.rx_buffer[26], u_peer0.rx_buffer[27]};
                held_frame_received[held_frames] = {u_peer0.rx_buffer[30], u_peer0.rx_buffer[31]};
                held_frame_credit[held_frames]   = {u_peer0.rx_buffer[32], u_peer0.rx_buffer[33]};
                held_frames = held_frames + 1;
            end
        end
    end

    // ========================================================================
    // Replies in operation order, against the shadow memory
    // ========================================================================

    // A word of a READ holds the data of the last earlier WRITE of the round
    // that covers it, else the shadow word taken before the round.
    // +plant=held_read_old leaves out the first held WRITE, and
    // +plant=held_reply_order expects the two READs behind it swapped.
    function [63:0] held_expected(input integer read, input integer k);
        integer    i;
        reg [47:0] va;
        begin
            va = held_va[read] + 8 * k;
            held_expected = held_before[read * HELD_WORDS + k];
            for (i = 0; i < read; i = i + 1)
                if (held_write[i] && va >= held_va[i] && va < held_va[i] + held_length[i] &&
                    !(planted("held_read_old") && i == held_first_write))
                    held_expected = link_word(0, held_serial[i], va);
        end
    endfunction

    function integer held_order(input integer position);
        if (!planted("held_reply_order"))      held_order = position;
        else if (position == held_read_page_b) held_order = held_read_beside;
        else if (position == held_read_beside) held_order = held_read_page_b;
        else                                   held_order = position;
    endfunction

    task held_reply;
        integer s;
        integer i;
        integer k;
        reg     bad;
        begin
            s = u_peer0.reply_serial;
            if (held_reply_next >= held_total) begin
                $sformat(message, "reply to operation %0d after the round's %0d replies", s, held_total);
                error(message);
            end else begin
                i = held_order(held_reply_next);
                held_reply_next = held_reply_next + 1;
                if (s != held_serial[i]) begin
                    $sformat(message, "reply %0d of the round answers operation %0d, operation %0d was due",
                             held_reply_next - 1, s, held_serial[i]);
                    error(message);
                end else if (u_peer0.reply_status != 4'd0) begin
                    $sformat(message, "operation %0d answered status %0d", s, u_peer0.reply_status);
                    error(message);
                end else if (!held_write[i]) begin
                    bad = 1'b0;
                    for (k = 0; k < held_length[i] / 8 && !bad; k = k + 1)
                        if (u_peer0.reply_data[k] != held_expected(i, k)) begin
                            $sformat(message, "READ %0d word %0d at %h returned %h, expected %h", s, k,
                                     held_va[i] + 8 * k, u_peer0.reply_data[k], held_expected(i, k));
                            error(message);
                            bad = 1'b1;
                        end
                    held_words_checked = held_words_checked + held_length[i] / 8;
                end
                held_replies_checked = held_replies_checked + 1;
            end
        end
    endtask

    always @(peer0_replies) if (held_on && monitor_enable) held_reply;

    // ========================================================================
    // Checks of one round
    // ========================================================================

    // words of the round's operations from first up to the received number,
    // leaving out the READs before last whose AR was at least 1.5 us before
    // the frame when at_ar is set
    function integer held_reserved(input integer first, input integer last, input [15:0] received,
                                   input [63:0] frame_ns, input at_ar);
        integer i;
        begin
            held_reserved = 0;
            for (i = first; i < held_total; i = i + 1)
                if (u_peer0.op_seq[held_serial[i]] - received >= 16'd32768 &&
                    !(at_ar && i < last && !held_write[i] && held_ar_ns[i] != 64'd0 &&
                      held_ar_ns[i] + 1500 <= frame_ns))
                    held_reserved = held_reserved + held_words(i);
        end
    endfunction

    task held_event(input integer index, input [63:0] at, input [8*24-1:0] what);
        if (at == 64'd0) begin
            $sformat(message, "operation %0d at %h: no %0s seen", held_serial[index], held_va[index], what);
            error(message);
        end
    endtask

    // The READs past the first WRITE up to the second, and the READ past
    // both, are issued and done while the first is held. The READ over the
    // first WRITE and the one behind it wait for its B, and are issued while
    // the second WRITE is held. The second WRITE is offered only after the
    // first one's last W beat, and the first only after the READ over its
    // range ahead of it has its last beat.
    task held_check_issue;
        integer    i;
        integer    first;
        integer    second;
        reg [63:0] first_last_beat;
        begin
            first  = held_first_write;
            second = held_second_write;
            for (i = 0; i < held_total; i = i + 1)
                if (held_write[i]) begin
                    held_event(i, held_offer_ns[i], "AW offer");
                    held_event(i, held_aw_ns[i], "AW handshake");
                    held_event(i, held_wlast_ns[i], "last W beat");
                    held_event(i, held_b_ns[i], "B response");
                end else begin
                    held_event(i, held_ar_ns[i], "AR handshake");
                    held_event(i, held_rlast_ns[i], "last R beat");
                end

            for (i = held_read_page_b; i <= held_read_page_d; i = i + 1)
                if (!held_write[i] && (held_rlast_ns[i] == 64'd0 || held_rlast_ns[i] >= held_aw_ns[first])) begin
                    $sformat(message, "READ %0d past the held WRITE %0d: AR at %0d ns, last R at %0d ns, AW at %0d ns",
                             held_serial[i], held_serial[first], held_ar_ns[i], held_rlast_ns[i], held_aw_ns[first]);
                    error(message);
                end
            for (i = held_read_over; i <= held_read_behind; i = i + 1) begin
                if (held_ar_ns[i] <= held_b_ns[first]) begin
                    $sformat(message, "READ %0d at or behind WRITE %0d's range issued at %0d ns, its B at %0d ns",
                             held_serial[i], held_serial[first], held_ar_ns[i], held_b_ns[first]);
                    error(message);
                end
                if (held_ar_ns[i] == 64'd0 || held_ar_ns[i] >= held_aw_ns[second]) begin
                    $sformat(message, "READ %0d issued at %0d ns, not while WRITE %0d was held (AW at %0d ns)",
                             held_serial[i], held_ar_ns[i], held_serial[second], held_aw_ns[second]);
                    error(message);
                end
            end
            i = held_read_over_second;
            if (held_ar_ns[i] <= held_b_ns[second]) begin
                $sformat(message, "READ %0d over WRITE %0d issued at %0d ns, that WRITE's B at %0d ns",
                         held_serial[i], held_serial[second], held_ar_ns[i], held_b_ns[second]);
                error(message);
            end
            i = held_read_ahead;
            if (held_offer_ns[first] <= held_rlast_ns[i]) begin
                $sformat(message, "WRITE %0d offered at %0d ns, the READ %0d ahead over its range had its last R at %0d ns",
                         held_serial[first], held_offer_ns[first], held_serial[i], held_rlast_ns[i]);
                error(message);
            end

            // planted: the bench records the first WRITE's last beat 100 us late
            first_last_beat = held_wlast_ns[first] + (planted("held_wlast_late") ? 64'd100000 : 64'd0);
            if (held_offer_ns[second] <= first_last_beat) begin
                $sformat(message, "WRITE %0d offered on AW at %0d ns, the last W beat of WRITE %0d at %0d ns",
                         held_serial[second], held_offer_ns[second], held_serial[first], first_last_beat);
                error(message);
            end
        end
    endtask

    // Before the first WRITE's last W beat no word of it or behind it is
    // free, however many READs past it were issued. Once it is executed and
    // until the second WRITE's last beat, every word up to the second WRITE
    // is free and no word from it on. +plant=held_credit_at_ar frees a READ
    // at its AR, and +plant=held_credit_partial keeps the READs between the
    // WRITEs reserved.
    task held_check_credit;
        integer    f;
        integer    i;
        integer    first;
        integer    second;
        integer    expected;
        integer    level_frames;
        integer    risen_frames;
        reg [63:0] first_ar;
        reg [63:0] at;
        reg [15:0] first_seq;
        begin
            first  = held_first_write;
            second = held_second_write;
            first_ar = 64'd0;
            for (i = first + 1; i < second; i = i + 1)
                if (held_ar_ns[i] != 64'd0 && (first_ar == 64'd0 || held_ar_ns[i] < first_ar))
                    first_ar = held_ar_ns[i];
            first_seq    = u_peer0.op_seq[held_serial[first]];
            level_frames = 0;
            risen_frames = 0;
            for (f = 0; f < held_frames; f = f + 1) begin
                at = held_frame_ns[f];
                if (first_ar != 64'd0 && at >= first_ar && at <= held_wlast_ns[first]) begin
                    expected = 1024 - held_reserved(first, second, held_frame_received[f], at,
                                                    planted("held_credit_at_ar"));
                    if (held_frame_credit[f] != expected) begin
                        $sformat(message, "credit %0d at %0d ns with received=%0d and WRITE %0d held, expected %0d",
                                 held_frame_credit[f], at, held_frame_received[f], held_serial[first], expected);
                        error(message);
                    end
                    if (at >= first_ar + 1500) level_frames = level_frames + 1;
                end

                // an acknowledge past the first WRITE was taken after its B
                if (held_frame_ack[f] - first_seq - 16'd1 < 16'd32767 && at < held_wlast_ns[second]) begin
                    expected = 1024 - held_reserved(planted("held_credit_partial") ? first + 1 : second, 0,
                                                    held_frame_received[f], at, 1'b0);
                    if (held_frame_credit[f] != expected) begin
                        $sformat(message, "credit %0d at %0d ns with ack=%0d received=%0d, WRITE %0d done, %0d held, expected %0d",
                                 held_frame_credit[f], at, held_frame_ack[f], held_frame_received[f],
                                 held_serial[first], held_serial[second], expected);
                        error(message);
                    end
                    risen_frames = risen_frames + 1;
                end
            end
            $sformat(message, "%0d frames reported the credit with READs past the held WRITE, %0d between the two WRITEs",
                     level_frames, risen_frames);
            note(message);
            if (level_frames < 3) error("fewer than 3 frames reported the credit with READs past the held WRITE");
            if (risen_frames < 1) error("no frame reported the credit between the two WRITEs' last beats");
        end
    endtask

    // ========================================================================
    // link_held_write
    // ========================================================================

    // One round on pages A to D: a READ over part of the first WRITE's
    // range, the first WRITE on A, READs on B and beside the WRITE on A, six
    // READs on C spaced 1.5 us apart, the second WRITE on D, a READ on D
    // beside it, a READ over the first WRITE's tail, a READ on B and a READ
    // over the second WRITE. AW is held from the first WRITE's offer for
    // hold_ns and again from its AW handshake until 10 us after its B.
    task held_round(input integer first_page, input [11:0] write_offset, input [15:0] write_length,
                    input integer hold_ns);
        integer    i;
        integer    index;
        reg [47:0] page_a;
        reg [47:0] page_b;
        reg [47:0] page_c;
        reg [47:0] page_d;
        reg [47:0] beside;
        reg [47:0] far;
        reg [63:0] start;
        begin
            page_a = link_va(0) + 48'h1000 * first_page;
            page_b = page_a + 48'h1000;
            page_c = page_a + 48'h2000;
            page_d = page_a + 48'h3000;
            beside = (write_offset + write_length + 64 <= 4096) ? page_a + write_offset + write_length
                                                                : page_a + write_offset - 64;
            far    = (beside > page_a + write_offset) ? beside + 48'h40 : beside - 48'h40;
            held_clear;
            held_add(1'b0, page_a + write_offset + 48'h40, 16'd64, held_read_ahead);
            held_add(1'b1, page_a + write_offset, write_length, held_first_write);
            held_add(1'b0, page_b + 48'h100, 16'd256, held_read_page_b);
            held_add(1'b0, beside, 16'd64, held_read_beside);
            for (i = 0; i < HELD_TRICKLE; i = i + 1) begin
                held_add(1'b0, page_c + 48'h80 * i, 16'd64, index);
                if (i == 0) held_trickle = index;
            end
            held_add(1'b1, page_d, 16'd512, held_second_write);
            held_add(1'b0, page_d + 48'h800, 16'd128, held_read_page_d);

            // planted: the READ meant to overlap the first WRITE lies 64
            // bytes clear of its range
            held_add(1'b0, planted("held_overlap_moved") ? far : page_a + write_offset + write_length - 64,
                     16'd64, held_read_over);
            held_add(1'b0, page_b + 48'h800, 16'd64, held_read_behind);
            held_add(1'b0, page_d, 16'd512, held_read_over_second);

            held_on = 1'b1;
            @(negedge core_clk);
            link_hold_aw = !planted("held_aw_early");
            for (i = held_read_ahead; i <= held_read_beside; i = i + 1) held_send(i);
            start = $time;
            while (held_offer_ns[held_first_write] == 64'd0 && $time - start < 100000) @(posedge core_clk);
            if (held_offer_ns[held_first_write] == 64'd0) error("the first WRITE was never offered on AW");
            for (i = held_trickle; i < held_trickle + HELD_TRICKLE; i = i + 1) begin
                wait_ns(1500);
                held_send(i);
            end
            for (i = held_second_write; i <= held_read_over_second; i = i + 1) held_send(i);
            start = held_offer_ns[held_first_write];
            if ($time < start + hold_ns) wait_ns(start + hold_ns - $time);

            // release for the first WRITE only
            @(negedge core_clk);
            link_hold_aw = 1'b0;
            start = $time;
            while (held_aw_ns[held_first_write] == 64'd0 && $time - start < 100000) @(negedge core_clk);
            link_hold_aw = !planted("held_aw_early");
            start = $time;
            while (held_b_ns[held_first_write] == 64'd0 && $time - start < 100000) @(posedge core_clk);
            wait_ns(10000);
            @(negedge core_clk);
            link_hold_aw = 1'b0;
            link_wait_idle(0, 400000);
            wait_ns(2000);
            held_on = 1'b0;

            if (held_reply_next != held_total) begin
                $sformat(message, "%0d replies of the round's %0d operations", held_reply_next, held_total);
                error(message);
            end
            held_check_issue;
            held_check_credit;
            $sformat(message, "round at page %0d: first WRITE held %0d ns at AW, READ over it issued %0d ns after its B",
                     first_page, held_aw_ns[held_first_write] - held_offer_ns[held_first_write],
                     held_ar_ns[held_read_over] - held_b_ns[held_first_write]);
            note(message);
        end
    endtask

    task test_link_held_write;
        integer round;
        integer rounds;
        integer hold_ns;
        reg     ok;
        begin
            rounds  = long_run ? 6 : 2;
            hold_ns = long_run ? 60000 : 40000;
            link_begin(4 * rounds, 0, ok);
            if (ok) begin
                link_forces_on;
                held_replies_checked = 0;
                held_words_checked   = 0;
                for (round = 0; round < rounds; round = round + 1)
                    if (test_errors == 0)
                        case (round % 3)
                            0: held_round(4 * round, 12'h100, 16'd1024, hold_ns);
                            1: held_round(4 * round, 12'h208, 16'd512, hold_ns);
                            2: held_round(4 * round, 12'hBF8, 16'd1024, hold_ns);
                        endcase
                @(negedge core_clk);
                link_hold_aw = 1'b0;
                link_forces_off;
                $sformat(message, "%0d replies in operation order, %0d READ words against the shadow memory",
                         held_replies_checked, held_words_checked);
                note(message);
                wait_ns(5000);
                if (u_peer0.rx_credit != 1024) begin
                    $sformat(message, "credit %0d with every operation answered, not 1024", u_peer0.rx_credit);
                    error(message);
                end
                link_final(0, 1'b1);
            end
        end
    endtask

    // ========================================================================
    // link_held_limit
    // ========================================================================

    // Two WRITEs wait for AW while both DRAM channels take no command, so
    // every READ issued behind them stays in execution. Counted from the
    // bench, a WRITE is in execution from its AW offer, or from the AR of a
    // READ behind it, which the link takes later in sequence order, until
    // its B. A READ is in execution from its AR to its last R beat. The sum
    // must never pass 8 and must reach it while the channels are held.
    // +plant=held_limit_seven expects a limit of 7, and
    // +plant=held_limit_dram_free leaves the channels running.
    reg         held_limit_on;
    integer     held_in_execution;
    integer     held_most;

    initial held_limit_on = 1'b0;

    always @(posedge core_clk) begin : held_limit_count
        integer i;
        integer j;
        integer count;
        reg     taken;
        #1;
        if (held_limit_on) begin
            count = 0;
            for (i = 0; i < held_total; i = i + 1)
                if (held_write[i]) begin
                    taken = held_offer_ns[i] != 64'd0;
                    for (j = i + 1; j < held_total; j = j + 1)
                        if (!held_write[j] && held_ar_ns[j] != 64'd0) taken = 1'b1;
                    if (taken && held_b_ns[i] == 64'd0) count = count + 1;
                end else if (held_ar_ns[i] != 64'd0 && held_rlast_ns[i] == 64'd0)
                    count = count + 1;
            held_in_execution = count;
            if (count > held_most) held_most = count;
        end
    end

    task test_link_held_limit;
        integer    i;
        integer    index;
        integer    serial;
        integer    limit;
        integer    issued;
        integer    rounds;
        integer    round;
        reg [47:0] page_a;
        reg [47:0] page_b;
        reg [63:0] start;
        reg        ok;
        begin
            limit  = planted("held_limit_seven") ? 7 : 8;
            rounds = long_run ? 4 : 1;
            link_begin(2 * rounds, 0, ok);
            if (ok) begin
                link_forces_on;
                held_replies_checked = 0;
                held_words_checked   = 0;
                for (round = 0; round < rounds && test_errors == 0; round = round + 1) begin
                    page_a = link_va(0) + 48'h2000 * round;
                    page_b = page_a + 48'h1000;

                    // translations of both pages in the micro-TLB first
                    link_queue(0, 1'b0, page_a + 48'hC00, 16'd64, serial);
                    link_queue(0, 1'b0, page_b + 48'hC00, 16'd64, serial);
                    link_wait_idle(0, 400000);

                    held_clear;
                    held_read_page_b = -1;
                    held_read_beside = -1;
                    held_add(1'b1, page_a, 16'd1024, held_first_write);
                    held_add(1'b1, page_a + 48'h800, 16'd512, held_second_write);
                    for (i = 0; i < 10; i = i + 1) held_add(1'b0, page_b + 48'h100 * i + 8 * round, 16'd64, index);
                    held_most     = 0;
                    held_on       = 1'b1;
                    held_limit_on = 1'b1;
                    @(negedge core_clk);
                    link_hold_aw = 1'b1;
                    if (!planted("held_limit_dram_free")) begin
                        channel_command_hold(0, 1'b1);
                        channel_command_hold(1, 1'b1);
                    end
                    for (i = 0; i < held_total; i = i + 1) held_send(i);

                    // every frame in, and 20 us more
                    start = $time;
                    while ((u_peer0.rx_received - u_peer0.op_seq[held_serial[held_total - 1]] - 16'd1) >= 16'd32768 &&
                           $time - start < 100000)
                        #100;
                    wait_ns(20000);
                    issued = 0;
                    for (i = 0; i < held_total; i = i + 1) if (!held_write[i] && held_ar_ns[i] != 64'd0) issued = issued + 1;
                    $sformat(message, "round %0d: %0d READs issued behind two held WRITEs with DRAM held, %0d in execution",
                             round, issued, held_in_execution);
                    note(message);
                    if (held_most < 8) begin
                        $sformat(message, "at most %0d operations were in execution with the READs behind two held WRITEs waiting",
                                 held_most);
                        error(message);
                    end

                    channel_command_hold(0, 1'b0);
                    channel_command_hold(1, 1'b0);
                    wait_ns(10000);
                    @(negedge core_clk);
                    link_hold_aw = 1'b0;
                    link_wait_idle(0, 400000);
                    wait_ns(2000);
                    held_on       = 1'b0;
                    held_limit_on = 1'b0;
                    if (held_most > limit) begin
                        $sformat(message, "%0d operations in execution at once, the limit is %0d", held_most, limit);
                        error(message);
                    end
                    if (held_reply_next != held_total) begin
                        $sformat(message, "%0d replies of the round's %0d operations", held_reply_next, held_total);
                        error(message);
                    end
                    held_event(held_second_write, held_offer_ns[held_second_write], "AW offer");
                    if (held_offer_ns[held_second_write] <= held_wlast_ns[held_first_write]) begin
                        $sformat(message, "WRITE %0d offered on AW at %0d ns, the last W beat of WRITE %0d at %0d ns",
                                 held_serial[held_second_write], held_offer_ns[held_second_write],
                                 held_serial[held_first_write], held_wlast_ns[held_first_write]);
                        error(message);
                    end
                end
                @(negedge core_clk);
                link_hold_aw = 1'b0;
                link_forces_off;
                link_final(0, 1'b1);
            end
        end
    endtask
