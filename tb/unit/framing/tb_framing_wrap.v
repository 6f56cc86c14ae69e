// ----------------------------------------------------------------------------
// tb_framing_wrap.v  Framing bench across the sequence wrap and without ACKs
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// verilator lint_off BLKSEQ
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WIDTHTRUNC
// verilator lint_off WIDTHEXPAND

module tb_framing_wrap;

    // ========================================================================
    // Bench options
    // ========================================================================

    localparam ERROR_LINES      = 40;
    localparam REPLIES_LABEL    = "replies up to";
    localparam CHECK_DEST_BYTE5 = 0;

    // no receive or transmit hold, no host decouple
    wire rx_hold       = 1'b0;
    wire tx_hold       = 1'b0;
    wire host_decouple = 1'b0;

`include "framing_bench.vh"

    // ========================================================================
    // Checks
    // ========================================================================

    task stop_failed;
        begin
            $display("tb_framing_wrap: FAILED, %0d errors", errors);
            $finish;
        end
    endtask

    // A number lies after another when it is 1 to 32,767 ahead of it,
    // modulo 65,536.
    function lies_after;
        input [15:0] a;
        input [15:0] b;
        reg   [15:0] d;
        begin
            d = a - b;
            lies_after = d != 16'd0 && !d[15];
        end
    endfunction

    function [15:0] distance;
        input [15:0] from;
        input [15:0] to;
        begin
            distance = to - from;
        end
    endfunction

    // ========================================================================
    // Peer state
    // ========================================================================

    localparam LOG    = 4096;
    localparam WINDOW = 8192;
    localparam FRAMES = 32;

    integer     p_write_beat;
    integer     p_ack_owed_ns;
    reg  [15:0] p_ack_carried;

    // operations sent in all sessions, which also numbers the write data
    integer     p_serial;

    // replay window bytes of the frames not acknowledged, and receive
    // buffer words of the frames after the latest received number
    integer     p_kept_bytes;
    integer     p_unreported;

    // write data number of each operation
    integer     op_serial   [0:OPS-1];

    // behaviour
    reg         ack_duty;
    reg         lose_op_armed;
    reg  [15:0] lose_op_seq;
    reg         lose_reply_armed;
    reg  [15:0] lose_reply_seq;
    reg         lose_wrap_ack;

    // buffer sizes as the design reports them
    integer     rx_words;
    integer     reply_room;

    // observations
    integer     duplicates;
    integer     replies_ahead;
    integer     acks_sent;
    integer     acks_suppressed;
    integer     acks_lost;
    integer     ops_lost;
    integer     replies_lost;
    integer     bursts;
    integer     reports_checked;
    integer     reports_high;
    integer     reports_low;
    reg         wrapped;
    integer     settled_ran;
    integer     settled_unknown;
    integer     settled_never;
    integer     last_progress_ns;
    integer     last_fpga_ack_ns;
    reg  [15:0] lost_ack_value;

    initial begin
        p_credit         = 0;
        p_write_beat     = 0;
        p_ack_owed_ns    = 0;
        p_ack_carried    = 16'd0;
        p_serial         = 0;
        p_kept_bytes     = 0;
        p_unreported     = 0;
        ack_duty         = 1'b1;
        lose_op_armed    = 1'b0;
        lose_op_seq      = 16'd0;
        lose_reply_armed = 1'b0;
        lose_reply_seq   = 16'd0;
        lose_wrap_ack    = 1'b0;
        rx_words         = 0;
        reply_room       = 0;
        duplicates       = 0;
        replies_ahead    = 0;
        acks_sent        = 0;
        acks_suppressed  = 0;
        acks_lost        = 0;
        ops_lost         = 0;
        replies_lost     = 0;
        bursts           = 0;
        reports_checked  = 0;
        reports_high     = 0;
        reports_low      = 0;
        wrapped          = 1'b0;
        settled_ran      = 0;
        settled_unknown  = 0;
        settled_never    = 0;
        last_progress_ns = 0;
        last_fpga_ack_ns = 0;
        lost_ack_value   = 16'd0;
        for (k = 0; k < OPS; k = k + 1) begin
            op_kind[k]     = 2'd0;
            op_copy[k]     = -1;
            op_freed_ns[k] = 0;
        end
    end

    function [63:0] pattern;
        input [47:0]  addr;
        input integer serial;
        begin
            pattern = {serial[31:0] ^ 32'h5A3C_0000, addr[31:0]};
        end
    endfunction

    // receive buffer words of an operation, and its bytes in the peer's window
    function integer buffer_words;
        input [15:0] seq;
        begin
            buffer_words = op_kind[seq[9:0]] == 2'd2 ? 2 + op_length[seq[9:0]] / 8 : 2;
        end
    endfunction

    function integer window_bytes;
        input [15:0] seq;
        begin
            window_bytes = op_kind[seq[9:0]] == 2'd2 ? 16 + op_length[seq[9:0]] : 16;
        end
    endfunction

    // ========================================================================
    // Peer transmit
    // ========================================================================

    // Every frame that the peer starts, lost or not, carries its acknowledge.
    task frame_started;
        begin
            p_ack_carried = p_rx_expected;
            p_ack_owed    = 1'b0;
        end
    endtask

    task send_kept;
        input [15:0] seq;
        begin
            put_kept(seq, 1'b1);
            frame_started;
        end
    endtask

    // One operation within the window and the credit. The frame numbered
    // lose_op_seq is lost once when armed.
    task send_op;
        input        is_write;
        input [47:0] addr;
        input [15:0] length;
        integer      n;
        integer      base;
        integer      cost;
        integer      words;
        reg   [9:0]  slot;
        reg   [63:0] word;
        begin
            cost  = 16 + (is_write ? length : 0);
            words = 2 + (is_write ? length / 8 : 0);
            while (!p_can_send || distance(p_acked, p_tx_seq) >= FRAMES || p_kept_bytes + cost > WINDOW ||
                   p_unreported + words > p_credit) begin
                @(posedge clk);
            end
            slot = p_tx_seq[9:0];
            op_kind[slot]     = is_write ? 2'd2 : 2'd1;
            op_addr[slot]     = addr;
            op_length[slot]   = length;
            op_serial[slot]   = p_serial;
            op_copy[slot]     = -1;
            op_freed_ns[slot] = 0;

            base = p_tx_seq[5:0] * 1100;
            keep_header(is_write, addr, length, p_serial[7:0], 8'h30);
            kept_len[p_tx_seq[5:0]] = 30;
            if (is_write) begin
                for (n = 0; n < length; n = n + 1) begin
                    word = pattern(addr + (n / 8) * 8, p_serial);
                    kept_byte[base + 30 + n] = word[(n % 8) * 8 +: 8];
                end
                kept_len[p_tx_seq[5:0]] = 30 + length;
            end
            pad_kept(p_tx_seq[5:0]);

            p_kept_bytes = p_kept_bytes + cost;
            p_unreported = p_unreported + words;
            if (lose_op_armed && p_tx_seq == lose_op_seq) begin
                lose_op_armed = 1'b0;
                ops_lost      = ops_lost + 1;
                kept_sent_ns[p_tx_seq[5:0]] = $time;
                frame_started;
            end else begin
                send_kept(p_tx_seq);
            end
            p_tx_seq = p_tx_seq + 16'd1;
            p_serial = p_serial + 1;
        end
    endtask

    // The peer owes an ACK for every reply, new or a duplicate, that no frame
    // started since has carried, and starts it 1.0 us later. Without its ACK
    // duty it forgets the debt. The first ACK that crosses the wrap is lost
    // when armed.
    always @(posedge clk) begin
        if (p_open && p_ack_owed) begin
            if (!ack_duty) begin
                p_ack_owed      = 1'b0;
                acks_suppressed = acks_suppressed + 1;
            end else if ($time - p_ack_owed_ns >= 1000) begin
                if (lose_wrap_ack && p_ack_carried[15] && !p_rx_expected[15]) begin
                    lose_wrap_ack  = 1'b0;
                    acks_lost      = acks_lost + 1;
                    lost_ack_value = p_rx_expected;
                end else begin
                    send_control(p_session, 4'd0, p_rx_expected);
                    acks_sent = acks_sent + 1;
                end
                frame_started;
            end
        end
    end

    // The peer's timer covers only frames that the received number does not
    // cover, and resends from the oldest of them with every later frame.
    reg [15:0] resend;
    integer    resend_words;
    always @(posedge clk) begin
        if (p_open && p_received != p_tx_seq && $time - kept_sent_ns[p_received[5:0]] >= 64000) begin
            peer_replays = peer_replays + 1;
            resend_words = 0;
            for (resend = p_received; resend != p_tx_seq; resend = resend + 16'd1) begin
                resend_words = resend_words + buffer_words(resend);
                if (resend_words <= p_credit) send_kept(resend);
                else kept_sent_ns[resend[5:0]] = $time;
            end
        end
    end

    // ========================================================================
    // Tenant port
    // ========================================================================

    // Operations are taken in sequence order, so each burst must be the next
    // operation sent, with its address and length. WRITEs are taken in order
    // and held until their AW handshakes, and a READ behind held WRITEs can
    // be issued first, so an AR also takes the WRITEs ahead of its READ.
    localparam HELD = 8;
    reg [15:0] held_seq [0:HELD-1];
    integer    held_head;
    integer    held_tail;
    reg        aw_offered;

    initial begin
        held_head  = 0;
        held_tail  = 0;
        aw_offered = 1'b0;
    end

    task check_burst;
        input        is_write;
        input [15:0] seq;
        input [47:0] addr;
        input [7:0]  len;
        begin
            if (op_kind[seq[9:0]] != (is_write ? 2'd2 : 2'd1) || op_addr[seq[9:0]] != addr ||
                op_length[seq[9:0]] != ({8'd0, len} + 16'd1) * 16'd8) begin
                $display("  burst %h len %0d, operation %0d at %h length %0d", addr, len, seq,
                         op_addr[seq[9:0]], op_length[seq[9:0]]);
                fail("burst does not belong to the next operation in sequence");
            end
        end
    endtask

    task take_read;
        input [47:0] addr;
        input [7:0]  len;
        begin
            while (p_issue != p_tx_seq && op_kind[p_issue[9:0]] == 2'd2) begin
                held_seq[held_tail % HELD] = p_issue;
                held_tail = held_tail + 1;
                p_issue   = p_issue + 16'd1;
            end
            if (p_issue == p_tx_seq) begin
                fail("burst with no operation left to issue");
            end else begin
                check_burst(1'b0, p_issue, addr, len);
                if (!p_write_open && held_tail == held_head) op_freed_ns[p_issue[9:0]] = $time;
                p_issue = p_issue + 16'd1;
                bursts  = bursts + 1;
            end
            p_write_held = held_tail != held_head;
        end
    endtask

    task offer_aw;
        input [47:0] addr;
        input [7:0]  len;
        begin
            if (held_tail == held_head) begin
                if (p_issue == p_tx_seq) begin
                    fail("burst with no operation left to issue");
                end else begin
                    held_seq[held_tail % HELD] = p_issue;
                    held_tail = held_tail + 1;
                    p_issue   = p_issue + 16'd1;
                end
            end
            if (held_tail != held_head) check_burst(1'b1, held_seq[held_head % HELD], addr, len);
            if (p_write_open) fail("AW offered before the last W beat of the WRITE ahead of it");
            p_write_held = held_tail != held_head;
        end
    endtask

    reg [63:0] expected_word;
    reg [15:0] free_seq;
    reg [15:0] free_stop;
    always @(posedge clk) begin
        if (p_open && !decoupled) begin
            if (arvalid && arready) take_read(araddr, arlen);
            if (awvalid && !aw_offered) offer_aw(awaddr, awlen);
            aw_offered = awvalid && !awready;
            if (awvalid && awready && held_tail != held_head) begin
                p_write_seq  = held_seq[held_head % HELD];
                held_head    = held_head + 1;
                p_write_held = held_tail != held_head;
                p_write_beat = 0;
                p_write_open = 1'b1;
                bursts       = bursts + 1;
            end
            if (wvalid && wready) begin
                expected_word = pattern(op_addr[p_write_seq[9:0]] + p_write_beat * 8, op_serial[p_write_seq[9:0]]);
                if (wdata !== expected_word) fail("write data differs from its operation's");
                p_write_beat = p_write_beat + 1;
                if (wlast) begin
                    free_stop = held_tail != held_head ? held_seq[held_head % HELD] : p_issue;
                    for (free_seq = p_write_seq; free_seq != free_stop; free_seq = free_seq + 16'd1)
                        op_freed_ns[free_seq[9:0]] = $time;
                    p_write_open = 1'b0;
                end
            end
        end
    end

    // ========================================================================
    // Peer receive
    // ========================================================================

    // frames of the open session from the FPGA, lost ones too
    integer     fr_count;
    integer     fr_start_ns [0:LOG-1];
    reg  [3:0]  fr_opcode   [0:LOG-1];
    reg  [15:0] fr_seq      [0:LOG-1];

    initial fr_count = 0;

    task log_frame;
        begin
            fr_start_ns[fr_count % LOG] = f_start_ns;
            fr_opcode[fr_count % LOG]   = f_opcode;
            fr_seq[fr_count % LOG]      = f_seq;
            fr_count = fr_count + 1;
        end
    endtask

    // The report is taken in the cycle before the frame's first word is
    // offered. Words freed up to 100 ns before the offer must be in the
    // credit, and none freed after it. Operations before the latest
    // acknowledge have run, so they hold no words.
    task check_report;
        integer    i;
        integer    held;
        integer    low;
        integer    high;
        integer    words;
        integer    done_ns;
        reg        found;
        reg [15:0] s;
        begin
            if (f_byte[26] != 8'd0 || f_byte[27] != 8'd0) fail("header bytes 12 and 13 of a report are not 0");
            if (f_credit > rx_words) fail("credit above the receive buffer");
            if (distance(p_received, f_received) > distance(p_received, p_tx_seq)) begin
                $display("  received %0d, latest %0d, sent up to %0d", f_received, p_received, p_tx_seq);
                fail("received number moved back or past the frames sent");
            end else begin
                if (f_received != p_received) begin
                    s = f_received - 16'd1;
                    done_ns = op_copy[s[9:0]] < 0 ? 0 : u_port.u_mac.rx_done_ns[op_copy[s[9:0]] % 4096];
                    if (done_ns == 0 || done_ns > f_start_ns) fail("received number counts a frame not yet delivered");
                end
                held = distance(p_acked, f_received);
                if (lies_after(p_acked, f_received) || held > 256) begin
                    $display("  received %0d, acknowledged %0d", f_received, p_acked);
                    fail("received number behind the acknowledge");
                end else begin
                    low  = 0;
                    high = 0;
                    for (i = 0; i < held; i = i + 1) begin
                        s = p_acked + i;
                        if (op_freed_ns[s[9:0]] != 0) begin
                            if (op_freed_ns[s[9:0]] <= f_start_ns - 100) low = i + 1;
                            if (op_freed_ns[s[9:0]] <= f_start_ns) high = i + 1;
                        end
                    end
                    words = 0;
                    for (i = high; i < held; i = i + 1) words = words + buffer_words(p_acked + i);
                    found = rx_words - words == f_credit;
                    for (i = high - 1; i >= low; i = i - 1) begin
                        words = words + buffer_words(p_acked + i);
                        if (rx_words - words == f_credit) found = 1'b1;
                    end
                    if (!found) begin
                        $display("  received %0d credit %0d, acknowledged %0d, freed %0d to %0d", f_received, f_credit,
                                 p_acked, low, high);
                        fail("credit does not match the receive buffer");
                    end
                end
                for (s = p_received; s != f_received; s = s + 16'd1) p_unreported = p_unreported - buffer_words(s);
                if (p_received >= 16'd65024 && f_received <= 16'd511) wrapped = 1'b1;
                p_received = f_received;
                p_credit   = f_credit;
            end
            reports_checked = reports_checked + 1;
            if (f_received >= 16'd65024) reports_high = reports_high + 1;
            if (f_received <= 16'd511 && wrapped) reports_low = reports_low + 1;
            if (f_opcode == 4'd0) begin
                if (last_fpga_ack_ns != 0 && f_start_ns - last_fpga_ack_ns < 1000) fail("ACK frames less than 1.0 us apart");
                last_fpga_ack_ns = f_start_ns;
            end
        end
    endtask

    task take_ack;
        reg [15:0] s;
        begin
            if (distance(p_acked, f_ack) > distance(p_acked, p_tx_seq)) begin
                $display("  acknowledge %0d, latest %0d, sent up to %0d", f_ack, p_acked, p_tx_seq);
                fail("acknowledge outside the operations sent");
            end else if (lies_after(f_ack, f_received)) begin
                fail("acknowledge passes the received number");
            end else begin
                for (s = p_acked; s != f_ack; s = s + 16'd1) p_kept_bytes = p_kept_bytes - window_bytes(s);
                p_acked = f_ack;
            end
        end
    endtask

    task take_reply;
        reg [9:0] slot;
        begin
            if (!p_ack_owed) p_ack_owed_ns = $time;
            p_ack_owed = 1'b1;
            slot = f_seq[9:0];
            if (f_seq != p_rx_expected) begin
                if (lies_after(p_rx_expected, f_seq) && distance(f_seq, p_rx_expected) <= 16'd64) begin
                    duplicates = duplicates + 1;
                end else if (distance(p_rx_expected, f_seq) < distance(p_rx_expected, p_tx_seq)) begin
                    replies_ahead = replies_ahead + 1;
                end else begin
                    $display("  reply %0d, expected %0d, sent up to %0d", f_seq, p_rx_expected, p_tx_seq);
                    fail("reply for an operation not sent");
                end
            end else begin
                if (f_opcode != op_kind[slot] + 2) fail("reply code does not match the operation");
                if (f_tag != op_serial[slot] % 256 || f_stream != 8'h30 || f_length != op_length[slot])
                    fail("reply fields differ from the request");
                if (f_status != 4'd0) begin
                    $display("  seq %0d status %0d", f_seq, f_status);
                    fail("reply status");
                end
                if (!lies_after(f_ack, f_seq)) fail("reply acknowledges less than its own operation");
                if (f_opcode == 4'd3) begin
                    if (f_len != 30 + f_length) fail("READ_REPLY length");
                    for (w = 0; w < f_length / 8; w = w + 1) begin
                        for (n = 0; n < 8; n = n + 1) word[n*8 +: 8] = f_byte[30 + w*8 + n];
                        if (!unknown[(op_addr[slot] / 8 + w) % 8192] && word !== shadow[(op_addr[slot] / 8 + w) % 8192]) begin
                            $display("  seq %0d word %0d: %h, expected %h", f_seq, w, word,
                                     shadow[(op_addr[slot] / 8 + w) % 8192]);
                            fail("read data");
                        end
                    end
                end else begin
                    if (f_len != 30) fail("WRITE_REPLY is not 30 bytes");
                    for (w = 0; w < f_length / 8; w = w + 1) begin
                        shadow[(op_addr[slot] / 8 + w) % 8192]  = pattern(op_addr[slot] + w * 8, op_serial[slot]);
                        unknown[(op_addr[slot] / 8 + w) % 8192] = 1'b0;
                    end
                end
                p_rx_expected    = p_rx_expected + 16'd1;
                replies_seen     = replies_seen + 1;
                last_progress_ns = $time;
            end
        end
    endtask

    // The SYNC report settles the operations of the last session: those
    // before its acknowledge ran, those from its issued number on never did,
    // and those between have an unknown effect.
    task settle;
        reg [15:0] s;
        integer    b;
        begin
            if (lies_after(p_acked, sync_next) || lies_after(p_rx_expected, sync_next))
                fail("SYNC reports an acknowledged or answered operation as not executed");
            if (lies_after(sync_next, sync_issued) || lies_after(sync_issued, p_tx_seq))
                fail("SYNC issued number outside the executed number and the frames sent");
            if (sync_issued != (held_tail != held_head ? held_seq[held_head % HELD] : p_issue))
                fail("SYNC issued number differs from the bursts at the tenant port");
            for (s = p_rx_expected; s != p_tx_seq; s = s + 16'd1) begin
                if (lies_after(sync_next, s)) settled_ran = settled_ran + 1;
                else if (lies_after(sync_issued, s)) settled_unknown = settled_unknown + 1;
                else settled_never = settled_never + 1;
                if (op_kind[s[9:0]] == 2'd2 && lies_after(sync_issued, s)) begin
                    for (b = 0; b < op_length[s[9:0]] / 8; b = b + 1) begin
                        w = (op_addr[s[9:0]] / 8 + b) % 8192;
                        if (lies_after(sync_next, s)) begin
                            shadow[w]  = pattern(op_addr[s[9:0]] + b * 8, op_serial[s[9:0]]);
                            unknown[w] = 1'b0;
                        end else begin
                            unknown[w] = 1'b1;
                        end
                    end
                end
            end
        end
    endtask

    task take_sync;
        begin
            note_sync;
            if (auto_sync_ack) begin
                if (p_session != 8'd0 && sync_last == p_session) settle;
                open_session(rx_words);
                held_head  = held_tail;
                aw_offered = 1'b0;
                p_ack_carried = 16'd0;
                p_kept_bytes  = 0;
                p_unreported  = 0;
                wrapped       = 1'b0;
                last_fpga_ack_ns = 0;
                send_control(f_session, 4'd6, 16'd0);
            end
        end
    endtask

    always @(posedge clk) begin
        while (u_port.u_mac.tx_pending(0) > 0) begin
            take_frame;
            if (f_opcode == 4'd5) begin
                take_sync;
            end else if (f_opcode == 4'd0 || f_opcode == 4'd3 || f_opcode == 4'd4) begin
                if (!p_open || f_session != p_session) begin
                    old_session_frames = old_session_frames + 1;
                end else begin
                    if (rx_words == 0) rx_words = f_credit;
                    log_frame;
                    if (f_opcode != 4'd0 && lose_reply_armed && f_seq == lose_reply_seq && f_seq == p_rx_expected) begin
                        lose_reply_armed = 1'b0;
                        replies_lost     = replies_lost + 1;
                    end else begin
                        if (f_opcode == 4'd0 && (f_seq != 16'd0 || f_len != 30)) fail("ACK frame with a sequence or data");
                        check_report;
                        take_ack;
                        p_can_send = 1'b1;
                        if (f_opcode != 4'd0) take_reply;
                    end
                end
            end else begin
                fail("unexpected operation code from the FPGA");
            end
        end
    end

    // A session that stops answering ends the run rather than the time-out.
    always @(posedge clk) begin
        if (!p_open || p_rx_expected == p_tx_seq || !p_can_send) begin
            last_progress_ns = $time;
        end else if ($time - last_progress_ns > 1000000) begin
            $display("  replies up to %0d of %0d, acknowledged %0d, received %0d, issued %0d, credit %0d, replays %0d",
                     p_rx_expected, p_tx_seq, p_acked, p_received, p_issue, p_credit, replays);
            $display("  dropped %0d, peer replays %0d, bursts open %0d, unreported %0d, kept %0d", dropped_frames,
                     peer_replays, u_mem.busy, p_unreported, p_kept_bytes);
            fail("no reply for 1 ms with operations outstanding");
            stop_failed;
        end
    end

    // ========================================================================
    // Test steps
    // ========================================================================

    // every operation sent ran once, in sequence order
    task check_bursts;
        begin
            if (p_issue != p_tx_seq) begin
                $display("  %0d operations issued of %0d", p_issue, p_tx_seq);
                fail("operations not issued");
            end
            if (u_mem.reads + u_mem.writes != bursts) begin
                $display("  bursts %0d, expected %0d", u_mem.reads + u_mem.writes, bursts);
                fail("bursts at the tenant port differ from the operations issued");
            end
        end
    endtask

    task step;
        input [8*64-1:0] name;
        begin
            if (errors != 0) stop_failed;
            $display("%0d ns: %0s, sequence %0d, dropped %0d replays %0d peer replays %0d", $time, name, p_tx_seq,
                     dropped_frames, replays, peer_replays);
        end
    endtask

    task random_op;
        integer    len;
        reg [47:0] addr;
        begin
            len  = 8 * (1 + $urandom % 3);
            addr = ($urandom % 16) * 4096 + 8 * ($urandom % (512 - len / 8 + 1));
            send_op($urandom % 2, addr, len);
        end
    endtask

    // Reads of the whole tenant memory check every word written so far.
    task read_back;
        integer i;
        begin
            for (i = 0; i < 64; i = i + 1) send_op(1'b0, i * 1024, 1024);
            wait_replies(2000);
        end
    endtask

    integer    i;
    integer    first;
    integer    round_start;
    integer    rounds;
    integer    gap;
    integer    gap_min;
    integer    gap_max;
    integer    mark_replays;
    integer    mark_dropped;
    integer    mark_bad;
    integer    mark_reads;
    integer    mark_writes;
    integer    mark_syncs;
    integer    mark_dups;
    integer    mark_peer;
    integer    mark_frames;
    integer    mark_acks;
    integer    duty_back_ns;
    integer    reads_held;
    integer    writes_held;
    integer    ack_back_ns;
    integer    after_ack_replays;
    integer    copies;
    reg [7:0]  mark_session;
    reg [15:0] held_first;
    reg [15:0] held_end;
    reg [15:0] seq_end;
    reg [15:0] expect_seq;
    reg        in_order;

    initial begin
        #200;
        rst_n = 1'b1;
        #200;

        // --------------------------------------------------------------------
        step("session open");
        u_port.u_mac.link = 1'b1;
        wait_open(300);
        reply_room = u_port.u_framing.free_words;
        $display("  receive buffer %0d words, reply room %0d words", rx_words, reply_room);

        // --------------------------------------------------------------------
        // The peer sends 1 KB READs until one waits for reply room, and 1 KB
        // WRITEs up to its credit, all before any reply arrives, so each frame
        // carries acknowledge 0. It then owes ACKs for the replies and sends
        // none. Nothing can move until an acknowledge arrives, and the FPGA
        // resends its kept replies at every replay timeout.
        step("peer that owes ACKs and sends none");
        reads_held  = reply_room / 130 + 1;
        writes_held = (rx_words - 2 * reads_held) / 130;
        mark_replays = replays;
        mark_dropped = dropped_frames;
        mark_bad     = bad_frames;
        mark_reads   = u_mem.reads;
        mark_writes  = u_mem.writes;
        mark_syncs   = syncs_seen;
        mark_dups    = duplicates;
        mark_peer    = peer_replays;
        mark_session = session;
        mark_frames  = fr_count;
        held_first   = p_tx_seq;
        held_end     = p_tx_seq + reads_held - 1;
        u_port.u_mac.tx_ready_percent = 100;
        ack_duty = 1'b0;
        for (i = 0; i < reads_held; i = i + 1) send_op(1'b0, i * 1024, 1024);
        for (i = 0; i < writes_held; i = i + 1) send_op(1'b1, 48'h8000 + i * 1024, 1024);

        // Four resends start within 290 us of the first reply, and the fifth
        // not before 320 us.
        i = 0;
        while (p_rx_expected == held_first && i < 100 * 50) begin
            @(posedge clk);
            i = i + 1;
        end
        first = 0;
        for (i = mark_frames; i < fr_count; i = i + 1) begin
            if (first == 0 && fr_opcode[i % LOG] != 4'd0 && fr_seq[i % LOG] == held_first) first = fr_start_ns[i % LOG];
        end
        while ($time < first + 290000) @(posedge clk);
        i = 0;
        while (duplicates - mark_dups < 4 * (reads_held - 1) && i < 30 * 50) begin
            @(posedge clk);
            i = i + 1;
        end
        repeat (2) @(posedge clk);
        $display("  %0d READs and %0d WRITEs sent, credit %0d words, %0d replies taken", reads_held, writes_held,
                 p_credit, p_rx_expected - held_first);
        if (u_mem.reads != mark_reads + reads_held - 1 || u_mem.writes != mark_writes) begin
            $display("  reads %0d writes %0d", u_mem.reads - mark_reads, u_mem.writes - mark_writes);
            fail("operations issued while the reply room is held");
        end
        if (p_rx_expected != held_end) fail("replies of the READs with room not all taken");
        if (p_credit != rx_words - 2 - 130 * writes_held) fail("credit while the READ waits for reply room");
        if (p_credit >= 130) fail("credit would let the peer send another 1 KB WRITE");

        // Each resend starts 64 to 65 us after the last start of the oldest
        // kept reply and carries every kept reply in order.
        rounds   = -1;
        gap_min  = 1000000;
        gap_max  = 0;
        in_order = 1'b1;
        expect_seq = held_first;
        for (i = mark_frames; i < fr_count; i = i + 1) begin
            if (fr_opcode[i % LOG] != 4'd0) begin
                if (fr_seq[i % LOG] == held_first) begin
                    if (rounds >= 0) begin
                        gap = fr_start_ns[i % LOG] - round_start;
                        if (gap < gap_min) gap_min = gap;
                        if (gap > gap_max) gap_max = gap;
                        if (expect_seq != held_end) in_order = 1'b0;
                    end
                    rounds = rounds + 1;
                    round_start = fr_start_ns[i % LOG];
                    expect_seq = held_first;
                end
                if (fr_seq[i % LOG] != expect_seq) in_order = 1'b0;
                expect_seq = fr_seq[i % LOG] + 16'd1;
            end
        end
        if (expect_seq != held_end) in_order = 1'b0;
        $display("  %0d resends of %0d replies, %0d to %0d ns apart, replays %0d, peer duplicates %0d, ACKs not sent %0d",
                 rounds, reads_held - 1, gap_min, gap_max, replays - mark_replays, duplicates - mark_dups,
                 acks_suppressed);
        if (rounds != 4) fail("not four resends in 290 us without an acknowledge");
        if (gap_min < 64000 || gap_max > 65100)
            fail("resend of the oldest reply does not start 64 to 65 us after its last start");
        if (!in_order) fail("a resend does not carry every kept reply in order");
        if (replays - mark_replays != rounds) fail("REPLAYS does not count each resend once");
        if (duplicates - mark_dups != rounds * (reads_held - 1)) fail("peer did not see each kept reply once a resend");
        if (peer_replays != mark_peer) fail("peer resent frames reported received");
        if (dropped_frames != mark_dropped || bad_frames != mark_bad) fail("frames dropped while the peer was silent");
        if (!session_open || session != mark_session || syncs_seen != mark_syncs) fail("session ended without an acknowledge");

        // The next duplicate makes the peer send its ACK, which frees the reply
        // room, and the held READ, the WRITEs and a WRITE that waited for
        // credit then run.
        ack_duty = 1'b1;
        duty_back_ns = $time;
        mark_acks = acks_sent;
        i = 0;
        while (acks_sent == mark_acks && i < 70 * 50) begin
            @(posedge clk);
            i = i + 1;
        end
        ack_back_ns = $time;
        wait_us(3);
        after_ack_replays = replays;
        send_op(1'b1, 48'h8000 + writes_held * 1024, 1024);
        wait_replies(500);
        send_op(1'b0, 48'h8000, 1024);
        send_op(1'b0, 48'h8000 + writes_held * 1024, 1024);
        wait_replies(200);
        wait_us(70);
        $display("  ACK sent %0d ns after the duty returned, replays %0d then, %0d after it, credit %0d",
                 ack_back_ns - duty_back_ns, after_ack_replays - mark_replays, replays - after_ack_replays, p_credit);
        if (acks_sent == mark_acks) fail("peer sent no ACK after its duty returned");
        if (replays != after_ack_replays) fail("replies resent after the acknowledge arrived");
        if (u_mem.reads != mark_reads + reads_held + 2 || u_mem.writes != mark_writes + writes_held + 1)
            fail("held operations did not each run once");
        if (p_acked != p_tx_seq || p_received != p_tx_seq || p_credit != rx_words)
            fail("session did not settle after the acknowledge");
        if (!session_open || session != mark_session || syncs_seen != mark_syncs) fail("session did not go on");
        u_port.u_mac.tx_ready_percent = 70;
        check_bursts;

        // --------------------------------------------------------------------
        step("operations up to sequence 65,528");
        u_port.u_mac.rx_gap_max = 1;
        u_mem.ready_percent = 90;
        u_mem.delay_max = 8;
        while (p_tx_seq != 16'd65528) begin
            random_op;
            if (p_tx_seq[13:0] == 14'd0) $display("  %0d ns: sequence %0d", $time, p_tx_seq);
        end
        wait_replies(500);
        check_bursts;

        // --------------------------------------------------------------------
        // Operation 65,535 is lost once, so the FPGA drops operation 0 and
        // the peer resends both. The first copy of reply 65,535 is lost, so
        // the FPGA resends it and reply 0. The peer's ACK of both, the first
        // acknowledge that crosses the wrap, is lost, so the FPGA resends
        // them once more.
        step("lost operation, reply and acknowledge at the wrap");
        mark_replays = replays;
        mark_dropped = dropped_frames;
        mark_peer    = peer_replays;
        mark_dups    = duplicates;
        mark_frames  = fr_count;
        lose_op_seq      = 16'd65535;
        lose_op_armed    = 1'b1;
        lose_reply_seq   = 16'd65535;
        lose_reply_armed = 1'b1;
        lose_wrap_ack    = 1'b1;
        for (i = 0; i < 9; i = i + 1) random_op;
        wait_replies(1000);
        wait_us(150);
        copies  = 0;
        gap_min = 1000000;
        gap_max = 0;
        for (i = mark_frames; i < fr_count; i = i + 1) begin
            if (fr_opcode[i % LOG] != 4'd0 && fr_seq[i % LOG] == 16'd65535) begin
                if (copies > 0) begin
                    gap = fr_start_ns[i % LOG] - round_start;
                    if (gap < gap_min) gap_min = gap;
                    if (gap > gap_max) gap_max = gap;
                end
                copies = copies + 1;
                round_start = fr_start_ns[i % LOG];
            end
        end
        $display("  lost operation %0d, reply %0d, acknowledge %0d; dropped %0d, replays %0d, peer replays %0d",
                 ops_lost, replies_lost, acks_lost, dropped_frames - mark_dropped, replays - mark_replays,
                 peer_replays - mark_peer);
        $display("  reply 65535 sent %0d times, %0d to %0d ns apart, lost ACK carried %0d, duplicates %0d, ahead %0d",
                 copies, gap_min, gap_max, lost_ack_value, duplicates - mark_dups, replies_ahead);
        if (ops_lost != 1 || replies_lost != 1 || acks_lost != 1) fail("a planned loss at the wrap did not happen");
        if (lost_ack_value[15] || lost_ack_value == 16'd0) fail("lost ACK did not cross the wrap");
        if (dropped_frames - mark_dropped < 1) fail("frames after the lost operation were not dropped");
        if (peer_replays - mark_peer != 1) fail("peer did not resend across the wrap once");
        if (replays - mark_replays != 2) fail("FPGA did not resend across the wrap exactly twice");
        if (copies != 3) fail("reply 65535 not sent three times");
        if (gap_min < 64000 || gap_max > 65100) fail("resend across the wrap not 64 to 65 us after the last start");
        if (p_acked != p_tx_seq || p_received != p_tx_seq) fail("acknowledge or received number stuck at the wrap");
        check_bursts;

        // --------------------------------------------------------------------
        step("operations after the wrap");
        for (i = 0; i < 2048; i = i + 1) random_op;
        wait_replies(500);
        wait_us(70);
        if (replays != mark_replays + 2) fail("replies resent after the wrap without a loss");
        check_bursts;
        read_back;
        check_bursts;
        $display("  reports checked %0d, %0d with received 65,024 to 65,535 and %0d with 0 to 511",
                 reports_checked, reports_high, reports_low);
        if (reports_high < 100 || reports_low < 100) fail("too few reports on either side of the wrap");

        // --------------------------------------------------------------------
        step("second session up to sequence 65,534");
        seq_end = p_tx_seq;
        u_port.u_mac.link = 1'b0;
        wait_us(5);
        u_port.u_mac.link = 1'b1;
        wait_open(300);
        if (sync_next != seq_end || sync_issued != seq_end) fail("SYNC report of the first session");
        while (p_tx_seq != 16'd65530) begin
            random_op;
            if (p_tx_seq[13:0] == 14'd0) $display("  %0d ns: sequence %0d", $time, p_tx_seq);
        end
        for (i = 0; i < 4; i = i + 1) random_op;
        wait_replies(500);
        check_bursts;

        // A link drop with operations 65,534 to 5 in execution gives a SYNC
        // report with its acknowledge before the wrap and its issued number
        // after it.
        step("link drop with operations in execution across the wrap");
        u_mem.hold_responses = 1'b1;
        for (i = 0; i < 8; i = i + 1) send_op(1'b1, 48'hF000 + i * 64, 64);
        i = 0;
        while (p_issue != 16'd6 && i < 50 * 50) begin
            @(posedge clk);
            i = i + 1;
        end
        if (p_issue != 16'd6) fail("eight operations not in execution");
        mark_session = session;
        u_port.u_mac.link = 1'b0;
        wait_us(2);
        u_mem.hold_responses = 1'b0;
        wait_us(5);
        u_port.u_mac.link = 1'b1;
        wait_open(300);
        $display("  SYNC of session %0d: executed %0d, issued %0d; ran %0d, unknown %0d, never %0d", sync_last,
                 sync_next, sync_issued, settled_ran, settled_unknown, settled_never);
        if (sync_last != mark_session) fail("SYNC does not name the dropped session");
        if (sync_next != 16'd65534 || sync_issued != 16'd6) fail("SYNC report across the wrap");
        if (settled_unknown != 8) fail("operations in execution at the drop not settled as unknown");
        read_back;
        check_bursts;

        // --------------------------------------------------------------------
        step("end");
        if (u_mem.errors != 0) fail("tenant port checks");
        if (u_port.u_mac.tx_gaps != 0) fail("transmit words not back to back");
        $display("operations %0d, bursts %0d, replies %0d, duplicates %0d, ahead %0d, old-session %0d",
                 p_serial, bursts, replies_seen, duplicates, replies_ahead, old_session_frames);
        $display("bad %0d dropped %0d replays %0d, peer replays %0d, peer ACKs %0d, %0d reports checked",
                 bad_frames, dropped_frames, replays, peer_replays, acks_sent, reports_checked);
        if (errors == 0) $display("tb_framing_wrap: PASSED");
        else             stop_failed;
        $finish;
    end

    initial begin
        #400_000_000;
        fail("time-out");
        stop_failed;
    end

endmodule
