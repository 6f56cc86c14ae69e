// ----------------------------------------------------------------------------
// tb_framing_session.v  Framing bench for a link drop mid-frame
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// verilator lint_off BLKSEQ
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WIDTHTRUNC
// verilator lint_off WIDTHEXPAND

module tb_framing_session;

    // ========================================================================
    // Bench options
    // ========================================================================

    localparam ERROR_LINES      = 0;
    localparam REPLIES_LABEL    = "replies";
    localparam CHECK_DEST_BYTE5 = 1;

    // rx_hold is RGMII_CTRL bit 2 at the port
    reg rx_hold       = 1'b0;
    reg tx_hold       = 1'b0;
    reg host_decouple = 1'b0;

`include "framing_bench.vh"

    localparam RX_WORDS = 1024;

    // ========================================================================
    // Tenant port
    // ========================================================================

    integer ar_taken;
    integer r_done;
    integer b_done;

    initial begin
        ar_taken = 0;
        r_done   = 0;
        b_done   = 0;
    end

    always @(posedge clk) begin
        if (!decoupled) begin
            if (arvalid && arready) ar_taken = ar_taken + 1;
            if (rvalid && rready && rlast) r_done = r_done + 1;
            if (bvalid && bready) b_done = b_done + 1;
        end
    end

    // ========================================================================
    // Peer transmit
    // ========================================================================

    reg  [7:0]  op_tag [0:OPS-1];
    reg         peer_quiet;
    integer     ack_owed_ns;

    initial begin
        p_credit    = RX_WORDS;
        peer_quiet  = 1'b0;
        ack_owed_ns = 0;
    end

    function [63:0] pattern;
        input [47:0] addr;
        input [7:0]  tag;
        begin
            pattern = {tag, 8'hC3, addr} ^ {addr[15:0], 48'h5A5A_0F0F_3C3C};
        end
    endfunction

    // Credit and window hold no frame of these steps, so only the session
    // gates a send.
    task send_op;
        input        is_write;
        input [47:0] addr;
        input [15:0] length;
        input [7:0]  tag;
        integer      n;
        integer      base;
        integer      slot;
        reg   [63:0] value;
        begin
            while (!p_can_send) @(posedge clk);
            slot = p_tx_seq % OPS;
            op_kind[slot]     = is_write ? 2'd2 : 2'd1;
            op_addr[slot]     = addr;
            op_length[slot]   = length;
            op_tag[slot]      = tag;
            op_copy[slot]     = -1;
            op_freed_ns[slot] = 0;

            base = (p_tx_seq % KEPT) * 1100;
            keep_header(is_write, addr, length, tag, 8'h40);
            kept_len[p_tx_seq % KEPT] = 30;
            if (is_write) begin
                for (n = 0; n < length; n = n + 1) begin
                    value = pattern(addr + (n / 8) * 8, tag);
                    kept_byte[base + 30 + n] = value[(n % 8) * 8 +: 8];
                end
                kept_len[p_tx_seq % KEPT] = 30 + length;
            end
            pad_kept(p_tx_seq % KEPT);
            put_kept(p_tx_seq, 1'b1);
            p_ack_owed = 1'b0;
            p_tx_seq   = p_tx_seq + 16'd1;
        end
    endtask

    // ACK 1 us after a new reply, unless the peer is held quiet
    always @(posedge clk) begin
        if (p_open && p_ack_owed && !peer_quiet && $time - ack_owed_ns >= 1000) begin
            send_control(p_session, 4'd0, p_rx_expected);
            p_ack_owed = 1'b0;
        end
    end

    // ========================================================================
    // Peer receive
    // ========================================================================

    // every frame from the FPGA, in the order they were offered
    localparam LOG = 512;

    integer     fr_count;
    integer     fr_start_ns [0:LOG-1];
    integer     fr_len      [0:LOG-1];
    reg  [7:0]  fr_session  [0:LOG-1];
    reg  [3:0]  fr_opcode   [0:LOG-1];
    reg  [3:0]  fr_status   [0:LOG-1];
    reg  [15:0] fr_seq      [0:LOG-1];
    reg  [15:0] fr_ack      [0:LOG-1];
    reg  [7:0]  fr_tag      [0:LOG-1];
    reg  [15:0] fr_received [0:LOG-1];
    reg  [15:0] fr_credit   [0:LOG-1];
    reg  [15:0] fr_length   [0:LOG-1];
    reg         fr_data_ok  [0:LOG-1];

    // SYNC_ACK of the latest SYNC, by its place in the MAC's receive queue
    integer     sync_ack_copy;
    integer     sync_index;

    initial begin
        fr_count      = 0;
        sync_ack_copy = -1;
        sync_index    = -1;
    end

    task log_frame;
        input data_ok;
        begin
            fr_start_ns[fr_count % LOG] = f_start_ns;
            fr_len[fr_count % LOG]      = f_len;
            fr_session[fr_count % LOG]  = f_session;
            fr_opcode[fr_count % LOG]   = f_opcode;
            fr_status[fr_count % LOG]   = f_status;
            fr_seq[fr_count % LOG]      = f_seq;
            fr_ack[fr_count % LOG]      = f_ack;
            fr_tag[fr_count % LOG]      = f_tag;
            fr_received[fr_count % LOG] = f_received;
            fr_credit[fr_count % LOG]   = f_credit;
            fr_length[fr_count % LOG]   = f_length;
            fr_data_ok[fr_count % LOG]  = data_ok;
            fr_count = fr_count + 1;
        end
    endtask

    // Read data is checked against the shadow, and write data enters it.
    function reply_data_ok;
        input integer slot;
        integer       j;
        integer       b;
        reg   [63:0]  value;
        begin
            reply_data_ok = f_len == 30 + f_length;
            if (f_opcode == 4'd3 && f_status == 4'd0) begin
                for (j = 0; j < f_length / 8 && reply_data_ok; j = j + 1) begin
                    for (b = 0; b < 8; b = b + 1) value[b*8 +: 8] = f_byte[30 + j*8 + b];
                    if (value !== shadow[(op_addr[slot] / 8 + j) % 8192]) reply_data_ok = 1'b0;
                end
            end else begin
                reply_data_ok = f_len == 30;
            end
        end
    endfunction

    task take_reply;
        integer slot;
        integer j;
        reg     data_ok;
        begin
            slot    = f_seq % OPS;
            data_ok = 1'b0;
            if (f_seq == p_rx_expected) begin
                data_ok = reply_data_ok(slot);
                if (!data_ok) fail("reply length or read data");
                if (f_opcode != op_kind[slot] + 2 || f_tag != op_tag[slot] || f_length != op_length[slot] ||
                    f_status != 4'd0) begin
                    fail("reply fields differ from the request");
                end
                if (f_opcode == 4'd4) begin
                    for (j = 0; j < op_length[slot] / 8; j = j + 1) begin
                        shadow[(op_addr[slot] / 8 + j) % 8192] = pattern(op_addr[slot] + j * 8, op_tag[slot]);
                    end
                end
                p_rx_expected = p_rx_expected + 16'd1;
                replies_seen  = replies_seen + 1;
                if (!peer_quiet) begin
                    p_ack_owed  = 1'b1;
                    ack_owed_ns = $time;
                end
            end
            log_frame(data_ok);
        end
    endtask

    always @(posedge clk) begin
        while (u_port.u_mac.tx_pending(0) > 0) begin
            take_frame;
            if (f_opcode == 4'd5) begin
                log_frame(1'b1);
                note_sync;
                if (auto_sync_ack) begin
                    sync_index = fr_count - 1;
                    open_session(RX_WORDS);
                    send_control(f_session, 4'd6, 16'd0);
                    sync_ack_copy = u_port.u_mac.rx_tail - 1;
                end
            end else if (f_opcode == 4'd0 || f_opcode == 4'd3 || f_opcode == 4'd4) begin
                if (p_open && f_session == p_session) begin
                    p_can_send = 1'b1;
                    p_acked    = f_ack;
                    p_received = f_received;
                    p_credit   = f_credit;
                end
                if (f_opcode != 4'd0 && p_open && f_session == p_session) take_reply;
                else log_frame(1'b1);
            end else begin
                fail("unexpected operation code from the FPGA");
                log_frame(1'b0);
            end
        end
    end

    // ========================================================================
    // Test steps
    // ========================================================================

    task step;
        input [8*64-1:0] name;
        begin
            $display("%0d ns: %0s, session %0d, sequence %0d", $time, name, session, p_tx_seq);
        end
    endtask

    task wait_until_replied;
        input integer timeout_us;
        integer t;
        begin
            t = 0;
            while (p_rx_expected != p_tx_seq && t < timeout_us * 50) begin
                @(posedge clk);
                t = t + 1;
            end
            if (p_rx_expected != p_tx_seq) fail("replies missing");
        end
    endtask

    task show_frame;
        input integer index;
        integer       i;
        begin
            i = index % LOG;
            $display("    %0d ns: session %0d code %0d status %0d seq %0d ack %0d tag %0d received %0d credit %0d, %0d bytes",
                     fr_start_ns[i], fr_session[i], fr_opcode[i], fr_status[i], fr_seq[i], fr_ack[i], fr_tag[i],
                     fr_received[i], fr_credit[i], fr_len[i]);
        end
    endtask

    // One round. READs of 1 KB at first and second, then a 1 KB WRITE over
    // second, which waits in the receive buffer for the second READ's
    // response. The reply to the first READ therefore starts with
    // acknowledge first + 1, received number first + 3 and credit 894. The
    // link drops from RGMII_CTRL bit 2 or from the MAC's link detect, either
    // while the reply's first word is offered and not yet taken or once half
    // of the reply has been taken.
    localparam DROP_NONE      = 0;
    localparam DROP_HOLD_HEAD = 1;
    localparam DROP_LINK_HEAD = 2;
    localparam DROP_HOLD_MID  = 3;
    localparam DROP_LINK_MID  = 4;

    // one frame takes 132 words, so this passes it to the MAC in about 22 us
    localparam SLOW_PERCENT = 12;

    integer    acks_in_new_session;
    integer    extra_acks;

    task round;
        input integer    kind;
        input [47:0]     base;
        reg   [47:0]     first;
        reg   [47:0]     second;
        reg   [15:0]     seq;
        reg   [7:0]      old_session;
        reg   [7:0]      new_session;
        reg   [15:0]     expect_next;
        reg   [15:0]     expect_issued;
        integer          mark;
        integer          mark_ar;
        integer          mark_b;
        integer          mark_cut;
        integer          mark_gaps;
        integer          mark_syncs;
        integer          reply_index;
        integer          opened_ns;
        integer          i;
        integer          t;
        integer          acks;
        begin
            first  = base;
            second = base + 48'h1000;

            // memory contents to read back
            u_port.u_mac.tx_ready_percent = 70;
            u_mem.hold_responses = 1'b0;
            u_mem.ready_percent  = 100;
            send_op(1'b1, first, 1024, 8'h11 + kind);
            send_op(1'b1, second, 1024, 8'h21 + kind);
            wait_until_replied(200);
            wait_us(3);

            // both READs issued, responses held, WRITE waiting behind them
            u_mem.hold_responses = 1'b1;
            seq     = p_tx_seq;
            mark_ar = ar_taken;
            send_op(1'b0, first, 1024, 8'h31 + kind);
            send_op(1'b0, second, 1024, 8'h41 + kind);
            t = 0;
            while (ar_taken < mark_ar + 2 && t < 5000) begin
                @(posedge clk);
                t = t + 1;
            end
            if (ar_taken < mark_ar + 2) fail("READs not issued");
            send_op(1'b1, second, 1024, 8'h51 + kind);
            t = 0;
            while (!(p_received == seq + 16'd3) && t < 1000) begin
                @(posedge clk);
                t = t + 1;
            end
            wait_us(3);
            if (p_received != seq + 16'd3 || p_credit != 894) begin
                $display("  received %0d credit %0d", p_received, p_credit);
                fail("report before the reply is not received first + 3 and credit 894");
            end

            // reply to the first READ, passed slowly to the MAC
            old_session = session;
            mark        = fr_count;
            mark_b      = b_done;
            mark_cut    = u_port.u_mac.tx_cut;
            mark_gaps   = u_port.u_mac.tx_gaps;
            mark_syncs  = syncs_seen;
            u_port.u_mac.tx_ready_percent = (kind == DROP_HOLD_HEAD || kind == DROP_LINK_HEAD) ? 0 : SLOW_PERCENT;
            wait_us(1);
            u_mem.hold_responses = 1'b0;

            if (kind == DROP_NONE) begin
                wait_until_replied(400);
                expect_next   = 16'd0;
                expect_issued = 16'd0;
            end else begin
                t = 0;
                if (kind == DROP_HOLD_HEAD || kind == DROP_LINK_HEAD) begin
                    while (!u_port.u_mac.tx_valid && t < 5000) begin
                        @(posedge clk);
                        #1;
                        t = t + 1;
                    end
                    if (!u_port.u_mac.tx_valid || u_port.u_mac.tx_put_ptr != u_port.u_mac.tx_start)
                        fail("reply not offered at the drop point");
                    expect_next   = seq + 16'd1;
                    expect_issued = seq + 16'd2;
                end else begin
                    while (!(b_done > mark_b && u_port.u_mac.tx_in_frame &&
                             u_port.u_mac.tx_put_ptr - u_port.u_mac.tx_start > 527) && fr_count == mark && t < 5000) begin
                        @(posedge clk);
                        #1;
                        t = t + 1;
                    end
                    if (fr_count != mark || !u_port.u_mac.tx_in_frame) fail("reply not halfway to the MAC at the drop point");
                    expect_next   = seq + 16'd3;
                    expect_issued = seq + 16'd3;
                end
                $display("  drop at %0d ns, %0d bytes of the reply passed, %0d READs and %0d WRITEs answered",
                         $time, u_port.u_mac.tx_put_ptr - u_port.u_mac.tx_start, r_done, b_done);

                // link-down as short as the design allows
                peer_quiet = 1'b1;
                p_ack_owed = 1'b0;
                if (kind == DROP_HOLD_HEAD || kind == DROP_HOLD_MID) rx_hold = 1'b1;
                else                                                 u_port.u_mac.link = 1'b0;
                @(posedge clk);
                #1;
                rx_hold = 1'b0;
                u_port.u_mac.link = 1'b1;
                u_port.u_mac.tx_ready_percent = SLOW_PERCENT;

                // the peer stays silent after its SYNC_ACK
                t = 0;
                while (!(syncs_seen > mark_syncs && p_open) && t < 200 * 50) begin
                    @(posedge clk);
                    t = t + 1;
                end
                if (syncs_seen == mark_syncs) fail("no SYNC after the drop");
                wait_us(80);
            end

            // ----------------------------------------------------------------
            // The reply that had started
            // ----------------------------------------------------------------

            $display("  frames from the FPGA since the reply was released:");
            for (i = mark; i < fr_count; i = i + 1) show_frame(i);
            if (u_port.u_mac.tx_cut != mark_cut) fail("frame cut on its way to the MAC");
            if (u_port.u_mac.tx_gaps != mark_gaps) fail("frame words not back to back");
            reply_index = mark;
            if (fr_count == mark) begin
                fail("no frame after the reply was released");
            end else if (fr_opcode[mark % LOG] != 4'd3 || fr_seq[mark % LOG] != seq) begin
                fail("first frame after the release is not the reply to the first READ");
            end else begin
                if (fr_session[mark % LOG] != old_session) fail("reply does not carry the session it started in");
                if (fr_len[mark % LOG] != 30 + 1024 || !fr_data_ok[mark % LOG] || fr_status[mark % LOG] != 4'd0)
                    fail("reply not whole, or its data differ");
                if (fr_ack[mark % LOG] != seq + 16'd1) fail("reply acknowledge is not that of its start");
                if (fr_received[mark % LOG] != seq + 16'd3) fail("reply received number is not that of its start");
                if (fr_credit[mark % LOG] != 16'd894) fail("reply credit is not that of its start");
            end

            if (kind == DROP_NONE) begin
                if (p_rx_expected != seq + 16'd3) fail("replies of the second READ and the WRITE do not follow");
            end else begin
                // ------------------------------------------------------------
                // Frames between the reply and SYNC_ACK
                // ------------------------------------------------------------

                new_session = sync_session;
                if (sync_index != mark + 1) begin
                    fail("frame other than SYNC between the started reply and SYNC_ACK");
                end else begin
                    if (syncs_seen != mark_syncs + 1) fail("more than one SYNC");
                    if (sync_session != (old_session == 8'd255 ? 8'd1 : old_session + 8'd1))
                        fail("SYNC does not propose the next session number");
                    if (sync_last != old_session) fail("SYNC does not report the dropped session");
                    if (sync_next != expect_next) fail("SYNC acknowledge is not the first operation not executed");
                    if (sync_issued != expect_issued) fail("SYNC issued number is not the first operation not issued");
                end

                // ------------------------------------------------------------
                // New session before the peer sends anything
                // ------------------------------------------------------------

                opened_ns = u_port.u_mac.rx_done_ns[sync_ack_copy % 4096];
                acks = 0;
                for (i = mark + 1; i < fr_count; i = i + 1) begin
                    if (fr_session[i % LOG] == old_session && fr_opcode[i % LOG] != 4'd5) begin
                        fail("frame of the dropped session sent after the drop");
                    end else if (i > sync_index) begin
                        if (fr_opcode[i % LOG] != 4'd0 || fr_session[i % LOG] != new_session) begin
                            fail("frame other than an ACK of the new session before the peer sent anything");
                        end else begin
                            acks = acks + 1;
                            if (fr_seq[i % LOG] != 16'd0 || fr_ack[i % LOG] != 16'd0 || fr_received[i % LOG] != 16'd0 ||
                                fr_credit[i % LOG] != RX_WORDS || fr_len[i % LOG] != 30)
                                fail("ACK of the new session does not carry 0, 0, 0 and the full credit");
                            if (acks == 1) begin
                                $display("  ACK started %0d ns after SYNC_ACK arrived", fr_start_ns[i % LOG] - opened_ns);
                                if (fr_start_ns[i % LOG] - opened_ns < 1000 || fr_start_ns[i % LOG] - opened_ns > 1300)
                                    fail("ACK of the session opening does not start 1.0 to 1.2 us after it");
                            end
                        end
                    end
                end
                $display("  session %0d to %0d, %0d ACKs of the new session in 80 us", old_session, new_session, acks);
                acks_in_new_session = acks_in_new_session + acks;
                if (acks == 0) fail("no ACK of the session opening");
                if (acks > 1) begin
                    extra_acks = extra_acks + acks - 1;
                    fail("ACK sent in the new session that rule 5 does not owe");
                end
                peer_quiet = 1'b0;
            end
        end
    endtask

    initial begin
        acks_in_new_session = 0;
        extra_acks          = 0;
        #200;
        rst_n = 1'b1;
        #200;

        // --------------------------------------------------------------------
        step("session open");
        u_port.u_mac.link = 1'b1;
        wait_open(300);

        // --------------------------------------------------------------------
        step("reply with no drop");
        round(DROP_NONE, 48'h0000);

        step("drop by RGMII_CTRL bit 2 as the reply is offered");
        round(DROP_HOLD_HEAD, 48'h2000);

        step("drop by link detect as the reply is offered");
        round(DROP_LINK_HEAD, 48'h4000);

        step("drop by RGMII_CTRL bit 2 halfway through the reply");
        round(DROP_HOLD_MID, 48'h6000);

        step("drop by link detect halfway through the reply");
        round(DROP_LINK_MID, 48'h8000);

        step("traffic in the last session");
        round(DROP_NONE, 48'hA000);

        // --------------------------------------------------------------------
        if (u_mem.errors != 0) fail("tenant port checks");
        $display("%0d ACKs in 4 new sessions, %0d not owed, dropped %0d, replays %0d", acks_in_new_session, extra_acks,
                 dropped_frames, replays);
        if (errors == 0) $display("tb_framing_session: PASSED");
        else             $display("tb_framing_session: FAILED, %0d errors", errors);
        $finish;
    end

    initial begin
        #5_000_000;
        fail("time-out");
        $display("tb_framing_session: FAILED, %0d errors", errors);
        $finish;
    end

endmodule
