// ----------------------------------------------------------------------------
// tb_rgmii_framing.v  Link framing bench with a stream-level peer
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// verilator lint_off BLKSEQ
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WIDTHTRUNC
// verilator lint_off WIDTHEXPAND

module tb_rgmii_framing;

    // ========================================================================
    // Bench options
    // ========================================================================

    localparam ERROR_LINES      = 0;
    localparam REPLIES_LABEL    = "replies";
    localparam CHECK_DEST_BYTE5 = 1;

    reg rx_hold       = 1'b0;
    reg tx_hold       = 1'b0;
    reg host_decouple = 1'b0;

`include "framing_bench.vh"

    integer now_ns;
    always @(posedge clk) now_ns = $time;

    // ========================================================================
    // Peer state
    // ========================================================================

    // receive buffer and replay buffer of the framing, in 8-byte words
    localparam RX_WORDS     = 1024;
    localparam REPLAY_WORDS = 2048;

    // words of earlier frames in the MAC's transmit FIFO when a frame
    // starts, below
    localparam TX_QUEUE_WORDS = 16;

    // request fields and reply of each operation
    reg  [7:0]  op_tag    [0:OPS-1];
    reg  [7:0]  op_stream [0:OPS-1];
    reg  [3:0]  op_status [0:OPS-1];
    reg         op_replied[0:OPS-1];
    integer     op_first_ns [0:OPS-1];
    integer     op_issue_ns [0:OPS-1];   // AR or AW handshake

    // behaviour
    reg         lose_next_op;
    reg         bad_next_op;
    reg         lose_acks;
    reg         peer_replay_on;
    reg         peer_ignore_credit;
    integer     peer_window;

    // observations
    integer     sync_ns [0:7];
    integer     reply_duplicates;
    integer     acks_seen;
    integer     ack_start_ns;
    integer     expected_bursts;
    integer     reply_resent_ns;
    reg  [15:0] last_ack_seen;

    initial begin
        p_credit      = RX_WORDS;
        lose_next_op  = 1'b0;
        bad_next_op   = 1'b0;
        lose_acks     = 1'b0;
        peer_replay_on = 1'b1;
        peer_ignore_credit = 1'b0;
        peer_window   = 8192;
        reply_duplicates = 0;
        acks_seen     = 0;
        expected_bursts = 0;
        reply_resent_ns = 0;
        last_ack_seen = 16'd0;
    end

    // ========================================================================
    // Peer transmit
    // ========================================================================

    task send_kept;
        input [15:0] seq;
        input        good;
        begin
            put_kept(seq, good);
            p_ack_owed = 1'b0;
        end
    endtask

    // WRITE of 8 bytes at 0x7000 outside the peer's bookkeeping
    task send_raw_write;
        input [7:0]  frame_session;
        input [15:0] seq;
        integer      n;
        begin
            put_mac_header;
            u_port.u_mac.rx_put(frame_session);
            u_port.u_mac.rx_put(8'h20);
            u_port.u_mac.rx_put(seq[15:8]); u_port.u_mac.rx_put(seq[7:0]);
            u_port.u_mac.rx_put(8'd0); u_port.u_mac.rx_put(8'd0);
            u_port.u_mac.rx_put(8'h01); u_port.u_mac.rx_put(8'h01);
            for (n = 0; n < 4; n = n + 1) u_port.u_mac.rx_put(8'd0);
            u_port.u_mac.rx_put(8'h70); u_port.u_mac.rx_put(8'h00);
            u_port.u_mac.rx_put(8'd0); u_port.u_mac.rx_put(8'd8);
            for (n = 0; n < 30; n = n + 1) u_port.u_mac.rx_put(8'hAA);
            u_port.u_mac.rx_end(1'b1);
        end
    endtask

    function [63:0] pattern;
        input [47:0] addr;
        input [15:0] salt;
        begin
            pattern = {salt, addr} ^ {addr[23:0], 8'h5A, addr[31:0]};
        end
    endfunction

    function [3:0] expect_status;
        input        is_write;
        input [47:0] addr;
        input [15:0] length;
        input        mismatch;
        reg   [12:0] stop;
        integer      n;
        reg          slv, dec;
        begin
            stop = {1'b0, addr[11:0]} + length[12:0];
            slv = 1'b0;
            dec = 1'b0;
            if (length < 8 || length > 1024 || length[2:0] != 0 || addr[2:0] != 0 ||
                stop > 13'd4096 || (is_write && mismatch)) begin
                expect_status = 4'd3;
            end else begin
                for (n = 0; n < length / 8; n = n + 1) begin
                    if (addr + n * 8 >= u_mem.decerr_lo && addr + n * 8 <= u_mem.decerr_hi) dec = 1'b1;
                    else if (addr + n * 8 >= u_mem.slverr_lo && addr + n * 8 <= u_mem.slverr_hi) slv = 1'b1;
                end
                expect_status = dec ? 4'd2 : slv ? 4'd1 : 4'd0;
            end
        end
    endfunction

    // Replay buffer bytes of the operations not yet acknowledged
    function integer kept_bytes;
        input dummy;
        integer s;
        begin
            kept_bytes = 0;
            for (s = p_acked; s != p_tx_seq; s = (s + 1) % 65536) begin
                kept_bytes = kept_bytes + 16;
                if (op_kind[s % OPS] == 2'd2 && op_status[s % OPS] != 4'd3) kept_bytes = kept_bytes + op_length[s % OPS];
            end
        end
    endfunction

    // Receive buffer words of an operation, as the FPGA reserves them
    function integer buffer_words;
        input integer s;
        begin
            if (op_kind[s % OPS] == 2'd2 && op_status[s % OPS] != 4'd3) buffer_words = 2 + op_length[s % OPS] / 8;
            else                                                         buffer_words = 2;
        end
    endfunction

    // Words that the peer charges against the credit for the frames sent
    // after the latest received number. Every WRITE counts its length.
    function integer credit_words;
        input dummy;
        integer s;
        begin
            credit_words = 0;
            for (s = p_received; s != p_tx_seq; s = (s + 1) % 65536) begin
                credit_words = credit_words + 2;
                if (op_kind[s % OPS] == 2'd2) credit_words = credit_words + op_length[s % OPS] / 8;
            end
        end
    endfunction

    // Send one operation. mismatch sends a WRITE whose data is 8 bytes short
    // of its length field.
    task send_op;
        input        is_write;
        input [47:0] addr;
        input [15:0] length;
        input [7:0]  tag;
        input [7:0]  stream;
        input        mismatch;
        integer      n;
        integer      base;
        integer      data_bytes;
        integer      slot;
        integer      cost;
        reg   [63:0] word;
        begin
            cost = 16 + (is_write ? (mismatch ? length - 8 : length) : 0);
            if (cost > 1040) cost = 16;
            while (!p_can_send || (p_tx_seq - p_acked) >= 16'd32 || kept_bytes(0) + cost > peer_window ||
                   (!peer_ignore_credit && credit_words(0) + 2 + (is_write ? length / 8 : 0) > p_credit)) begin
                @(posedge clk);
            end
            slot = p_tx_seq % OPS;
            op_kind[slot]    = is_write ? 2'd2 : 2'd1;
            op_addr[slot]    = addr;
            op_length[slot]  = length;
            op_tag[slot]     = tag;
            op_stream[slot]  = stream;
            op_status[slot]  = expect_status(is_write, addr, length, mismatch);
            op_replied[slot] = 1'b0;
            op_first_ns[slot] = 0;
            op_issue_ns[slot] = 0;
            op_copy[slot]     = -1;
            op_freed_ns[slot] = 0;
            base = (p_tx_seq % 64) * 1100;
            keep_header(is_write, addr, length, tag, stream);
            data_bytes = 0;
            if (is_write) begin
                data_bytes = mismatch ? length - 8 : length;
                if (data_bytes > 1024) data_bytes = 1024;
                for (n = 0; n < data_bytes; n = n + 1) begin
                    word = pattern(addr + (n / 8) * 8, p_tx_seq);
                    kept_byte[base + 30 + n] = word[(n % 8) * 8 +: 8];
                end
            end
            kept_len[p_tx_seq % 64] = 30 + data_bytes;
            pad_kept(p_tx_seq % 64);
            if (lose_next_op) begin
                lose_next_op = 1'b0;
                kept_sent_ns[p_tx_seq % 64] = $time;
            end else begin
                send_kept(p_tx_seq, !bad_next_op);
                bad_next_op = 1'b0;
            end
            p_tx_seq = p_tx_seq + 16'd1;
        end
    endtask

    // ACK frames of the peer, 2 us after it owes one
    integer ack_owed_ns = 0;
    always @(posedge clk) begin
        if (!p_ack_owed || !p_open) begin
            ack_owed_ns = $time;
        end else if ($time - ack_owed_ns >= 2000) begin
            if (!lose_acks) send_control(p_session, 4'd0, p_rx_expected);
            p_ack_owed  = 1'b0;
            ack_owed_ns = $time;
        end
    end

    // The peer's timer covers only frames that the received number does
    // not cover. It resends from the oldest of them 64 us after its last
    // send, with every later frame.
    integer resend;
    always @(posedge clk) begin
        if (p_open && p_received != p_tx_seq && peer_replay_on &&
            $time - kept_sent_ns[p_received % 64] >= 64000) begin
            peer_replays = peer_replays + 1;
            for (resend = p_received; resend != p_tx_seq; resend = (resend + 1) % 65536) begin
                send_kept(resend, 1'b1);
            end
        end
    end

    // ========================================================================
    // Peer receive
    // ========================================================================

    integer     f_queued;
    integer     queued_max = 0;
    reg  [47:0] f_addr;
    integer     slot;
    integer     last_ack_ns;

    // reports of the open session, in the order the frames started
    localparam LOG = 256;
    integer     fr_count;
    integer     fr_start_ns [0:LOG-1];
    reg  [3:0]  fr_opcode   [0:LOG-1];
    reg  [15:0] fr_received [0:LOG-1];
    reg  [15:0] fr_credit   [0:LOG-1];

    integer     reports_checked;

    initial begin
        fr_count        = 0;
        last_ack_ns     = 0;
        reports_checked = 0;
    end

    // ------------------------------------------------------------------------
    // Received number and credit
    // ------------------------------------------------------------------------

    // Operations leave the receive buffer in sequence order. WRITEs are taken
    // in order and held until their AW handshakes, which follow one another
    // in order, each after the last W beat of the WRITE before it. A WRITE is
    // seen when AWVALID rises, or earlier when a READ behind it is issued, so
    // each AR belongs to the next READ after the WRITEs taken before it. A
    // READ frees its words at the AR handshake when nothing ahead of it is
    // held or passing, and otherwise with the last W beat of the WRITE ahead
    // of it, which frees every operation up to the next held WRITE.
    localparam HELD = 8;
    reg [15:0] free_seq;
    reg [15:0] free_stop;
    reg [15:0] held_seq [0:HELD-1];
    integer    held_head = 0;
    integer    held_tail = 0;
    integer    held_most = 0;
    integer    reads_in_w = 0;
    integer    reads_past_aw = 0;
    integer    w_beat = 0;
    integer    w_beats_checked = 0;
    integer    h;
    reg        aw_offered = 1'b0;
    reg [63:0] w_expected;

    task skip_bad;
        begin
            while (p_issue < p_tx_seq && op_status[p_issue % OPS] == 4'd3) p_issue = p_issue + 16'd1;
        end
    endtask

    task take_write;
        begin
            skip_bad;
            if (p_issue >= p_tx_seq || op_kind[p_issue % OPS] != 2'd2) begin
                fail("WRITE taken out of sequence");
            end else begin
                held_seq[held_tail % HELD] = p_issue;
                held_tail = held_tail + 1;
                if (held_tail - held_head > held_most) held_most = held_tail - held_head;
                p_issue = p_issue + 16'd1;
            end
            p_write_held = held_tail != held_head;
        end
    endtask

    task take_read;
        begin
            skip_bad;
            while (p_issue < p_tx_seq && op_kind[p_issue % OPS] == 2'd2) begin
                take_write;
                skip_bad;
            end
            if (p_issue >= p_tx_seq || op_kind[p_issue % OPS] != 2'd1) begin
                fail("burst does not belong to the next operation in sequence");
            end else begin
                if (held_tail != held_head) reads_past_aw = reads_past_aw + 1;
                for (h = held_head; h < held_tail; h = h + 1)
                    if (op_addr[p_issue % OPS] < op_addr[held_seq[h % HELD] % OPS] + op_length[held_seq[h % HELD] % OPS] &&
                        op_addr[held_seq[h % HELD] % OPS] < op_addr[p_issue % OPS] + op_length[p_issue % OPS])
                        fail("READ overlapping a WRITE held at AW was issued");
                if (!p_write_open && held_tail == held_head) op_freed_ns[p_issue % OPS] = $time;
                op_issue_ns[p_issue % OPS] = $time;
                p_issue = p_issue + 16'd1;
            end
        end
    endtask

    // AWVALID must offer the oldest held WRITE, and only after the last W
    // beat of the WRITE before it.
    task offer_aw;
        begin
            if (held_tail == held_head) take_write;
            if (p_write_open) fail("AW offered before the last W beat of the WRITE ahead of it");
            if (held_tail != held_head && awaddr != op_addr[held_seq[held_head % HELD] % OPS])
                fail("AW does not offer the oldest held WRITE");
        end
    endtask

    task take_aw;
        begin
            if (held_tail == held_head) begin
                fail("AW handshake with no WRITE taken");
            end else begin
                p_write_seq  = held_seq[held_head % HELD];
                held_head    = held_head + 1;
                p_write_held = held_tail != held_head;
                p_write_open = 1'b1;
                w_beat       = 0;
                op_issue_ns[p_write_seq % OPS] = $time;
            end
        end
    endtask
    // Each W beat must carry the word that the WRITE frame held for it.
    task take_beat;
        begin
            if (!p_write_open) begin
                fail("W beat with no WRITE issued ahead of it");
            end else begin
                w_expected = pattern(op_addr[p_write_seq % OPS] + w_beat * 8, p_write_seq);
                if (wdata !== w_expected) begin
                    $display("  seq %0d beat %0d: %h, expected %h", p_write_seq, w_beat, wdata, w_expected);
                    fail("W beat differs from the data of its WRITE frame");
                end
                if (wlast != (w_beat == op_length[p_write_seq % OPS] / 8 - 1)) fail("WLAST on the wrong beat");
                w_beats_checked = w_beats_checked + 1;
                w_beat = w_beat + 1;
                if (wlast) begin
                    free_stop = held_tail != held_head ? held_seq[held_head % HELD] : p_issue;
                    for (free_seq = p_write_seq; free_seq != free_stop; free_seq = free_seq + 16'd1)
                        op_freed_ns[free_seq % OPS] = $time;
                    p_write_open = 1'b0;
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (p_open && !decoupled) begin
            if (arvalid && arready && (held_tail != held_head || p_write_open)) reads_in_w = reads_in_w + 1;
            if (arvalid && arready) take_read;
            if (awvalid && !aw_offered) offer_aw;
            aw_offered = awvalid && !awready;
            if (awvalid && awready) take_aw;
            if (wvalid && wready) take_beat;
        end
    end

    // The report of a frame is taken in the cycle before its first word is
    // offered. Frees up to 100 ns before the offer must be in its credit,
    // and none after it. An operation's words are free only once every
    // earlier operation's are, so a READ issued while the W beats of the
    // WRITE ahead of it pass is freed at that WRITE's last beat. An
    // operation with status 3 is freed at some point between the operation
    // before it and the next one issued.
    task check_report;
        integer s;
        integer f;
        integer low;
        integer high;
        integer words;
        integer done_ns;
        integer freed_ns;
        reg     found;
        begin
            if (f_byte[26] != 8'd0 || f_byte[27] != 8'd0) fail("header bytes 12 and 13 of a report are not 0");
            if (f_credit > RX_WORDS) fail("credit above the receive buffer");
            if (f_received - p_received > p_tx_seq - p_received) begin
                $display("  received %0d, latest %0d, sent %0d", f_received, p_received, p_tx_seq);
                fail("received number moved back or past the frames sent");
            end else begin
                if (f_received != p_received) begin
                    s = (f_received - 16'd1) % OPS;
                    done_ns = op_copy[s] < 0 ? 0 : u_port.u_mac.rx_done_ns[op_copy[s] % 4096];
                    if (done_ns == 0 || done_ns > f_start_ns) fail("received number counts a frame not yet delivered");
                end
                low      = 0;
                high     = 0;
                freed_ns = 0;
                for (s = 0; s < f_received && freed_ns >= 0; s = s + 1) begin
                    if (op_status[s % OPS] != 4'd3) begin
                        if (op_freed_ns[s % OPS] == 0) begin
                            freed_ns = -1;
                        end else begin
                            if (op_freed_ns[s % OPS] > freed_ns) freed_ns = op_freed_ns[s % OPS];
                            if (freed_ns <= f_start_ns - 100) low = s + 1;
                            if (freed_ns <= f_start_ns) high = s + 1;
                        end
                    end
                end
                while (high < f_received && op_status[high % OPS] == 4'd3) high = high + 1;
                words = 0;
                for (s = high; s < f_received; s = s + 1) words = words + buffer_words(s);
                found = RX_WORDS - words == f_credit;
                for (f = high - 1; f >= low; f = f - 1) begin
                    words = words + buffer_words(f);
                    if (RX_WORDS - words == f_credit) found = 1'b1;
                end
                if (!found) begin
                    $display("  received %0d credit %0d, freed %0d to %0d operations", f_received, f_credit, low, high);
                    fail("credit does not match the receive buffer");
                end
                p_received = f_received;
                p_credit   = f_credit;
            end
            fr_start_ns[fr_count % LOG] = f_start_ns;
            fr_opcode[fr_count % LOG]   = f_opcode;
            fr_received[fr_count % LOG] = f_received;
            fr_credit[fr_count % LOG]   = f_credit;
            fr_count = fr_count + 1;
            reports_checked = reports_checked + 1;
            if (f_opcode == 4'd0) begin
                if (last_ack_ns != 0 && f_start_ns - last_ack_ns < 1000) fail("ACK frames less than 1.0 us apart");
                last_ack_ns = f_start_ns;
            end
        end
    endtask

    // Settle the operations of the session that a SYNC reports on: those
    // before next ran, those from issued on changed nothing. A READ issued
    // past a WRITE held at AW lies after the issued number but made its
    // burst.
    task settle;
        integer s;
        integer b;
        begin
            if (p_acked > sync_next) fail("operation acknowledged that the SYNC reports not executed");
            for (s = 0; s < p_tx_seq; s = s + 1) begin
                if (!op_replied[s] && (s < sync_issued || op_issue_ns[s] != 0) && op_status[s] != 4'd3)
                    expected_bursts = expected_bursts + 1;
                if (!op_replied[s] && op_kind[s] == 2'd2 && op_status[s] == 4'd0) begin
                    for (b = 0; b < op_length[s] / 8; b = b + 1) begin
                        w = (op_addr[s] / 8 + b) % 8192;
                        if (s < sync_next) begin
                            shadow[w]  = pattern(op_addr[s] + b * 8, s);
                            unknown[w] = 1'b0;
                        end else if (s < sync_issued) begin
                            unknown[w] = 1'b1;
                        end
                    end
                end
                if (op_replied[s] && s >= sync_next) fail("reply seen for an operation the SYNC reports not executed");
            end
        end
    endtask

    always @(posedge clk) begin
        while (u_port.u_mac.tx_pending(0) > 0) begin
            f_queued = u_port.u_mac.tx_queued(0);
            if (f_queued > queued_max) queued_max = f_queued;
            if (f_queued >= TX_QUEUE_WORDS) begin
                $display("  %0d words queued", f_queued);
                fail("frame started with 16 or more words queued ahead of it in the transmit FIFO");
            end
            take_frame;
            f_addr = op_addr[f_seq % OPS];
            if (f_opcode == 4'd5) begin
                sync_ns[syncs_seen % 8] = $time;
                note_sync;
                if (auto_sync_ack) begin
                    if (p_session != 8'd0 && sync_last == p_session) settle;
                    open_session(RX_WORDS);
                    held_head  = held_tail;
                    aw_offered = 1'b0;
                    last_ack_ns = 0;
                    send_control(f_session, 4'd6, 16'd0);
                end
            end else if (f_opcode == 4'd0 || f_opcode == 4'd3 || f_opcode == 4'd4) begin
                if (!p_open || f_session != p_session) begin
                    old_session_frames = old_session_frames + 1;
                end else begin
                    if (f_opcode == 4'd0) begin
                        acks_seen    = acks_seen + 1;
                        ack_start_ns = f_start_ns;
                    end
                    if (f_opcode == 4'd0 && (f_seq != 0 || f_len != 30)) fail("ACK frame with a sequence or data");
                    check_report;
                    if (f_ack - p_acked <= p_tx_seq - p_acked) begin
                        p_acked = f_ack;
                    end else begin
                        fail("acknowledge beyond the operations sent");
                    end
                    last_ack_seen = f_ack;
                    p_can_send = 1'b1;
                    if (f_opcode != 4'd0) begin
                        p_ack_owed = 1'b1;
                        slot = f_seq % OPS;
                        if (f_seq != p_rx_expected) begin
                            reply_duplicates = reply_duplicates + 1;
                            if (op_first_ns[slot] != 0 && reply_resent_ns == 0) reply_resent_ns = f_start_ns - op_first_ns[slot];
                        end else begin
                            op_first_ns[slot] = f_start_ns;
                            p_rx_expected = p_rx_expected + 16'd1;
                            replies_seen  = replies_seen + 1;
                            op_replied[slot] = 1'b1;
                            if (f_opcode != op_kind[slot] + 2) fail("reply code does not match the operation");
                            if (f_tag != op_tag[slot] || f_stream != op_stream[slot] || f_length != op_length[slot]) begin
                                fail("reply fields differ from the request");
                            end
                            if (f_status != op_status[slot]) begin
                                $display("  seq %0d status %0d, expected %0d", f_seq, f_status, op_status[slot]);
                                fail("reply status");
                            end
                            if (f_ack < f_seq + 16'd1) fail("reply acknowledges less than its own operation");
                            if (op_status[slot] != 4'd3) expected_bursts = expected_bursts + 1;
                            if (f_opcode == 4'd3 && f_status == 4'd0) begin
                                if (f_len != 30 + f_length) fail("READ_REPLY length");
                                for (w = 0; w < f_length / 8; w = w + 1) begin
                                    for (n = 0; n < 8; n = n + 1) word[n*8 +: 8] = f_byte[30 + w*8 + n];
                                    if (!unknown[(f_addr / 8 + w) % 8192] && word !== shadow[(f_addr / 8 + w) % 8192]) begin
                                        $display("  seq %0d word %0d: %h, expected %h", f_seq, w, word, shadow[(f_addr / 8 + w) % 8192]);
                                        fail("read data");
                                    end
                                end
                            end else if (f_len != 30) begin
                                fail("reply without data is not 30 bytes");
                            end
                            if (f_opcode == 4'd4 && f_status == 4'd0) begin
                                for (w = 0; w < f_length / 8; w = w + 1) begin
                                    shadow[(f_addr / 8 + w) % 8192]  = pattern(f_addr + w * 8, f_seq);
                                    unknown[(f_addr / 8 + w) % 8192] = 1'b0;
                                end
                            end
                        end
                    end
                end
            end else begin
                fail("unexpected operation code from the FPGA");
            end
        end
    end

    // ========================================================================
    // Test steps
    // ========================================================================

    task check_bursts;
        begin
            if (u_mem.reads + u_mem.writes != expected_bursts) begin
                $display("  bursts %0d, expected %0d", u_mem.reads + u_mem.writes, expected_bursts);
                fail("operations executed a wrong number of times");
            end
        end
    endtask

    function integer acks_since;
        input integer first;
        integer k;
        begin
            acks_since = 0;
            for (k = first; k < fr_count; k = k + 1) begin
                if (fr_opcode[k % LOG] == 4'd0) acks_since = acks_since + 1;
            end
        end
    endfunction

    // With every response held, only a new received number can be owed, so
    // each logged frame from first on must be an ACK that reports one, and
    // must start 1.0 to 1.2 us after the oldest frame that it newly covers
    // was taken, with a few cycles for the hand-over.
    task check_ack_delays;
        input integer first;
        input integer received_before;
        integer k;
        integer r;
        integer taken_ns;
        begin
            r = received_before;
            for (k = first; k < fr_count; k = k + 1) begin
                if (fr_opcode[k % LOG] != 4'd0) begin
                    fail("reply sent while every response is held");
                end else if (fr_received[k % LOG] == r) begin
                    fail("ACK sent with nothing owed");
                end else begin
                    taken_ns = u_port.u_mac.rx_done_ns[op_copy[r % OPS] % 4096];
                    if (fr_start_ns[k % LOG] - taken_ns < 1000 || fr_start_ns[k % LOG] - taken_ns > 1300) begin
                        $display("  ACK reporting %0d started %0d ns after frame %0d arrived",
                                 fr_received[k % LOG], fr_start_ns[k % LOG] - taken_ns, r);
                        fail("ACK does not start 1.0 to 1.2 us after the first change it carries");
                    end
                    r = fr_received[k % LOG];
                end
            end
        end
    endtask

    task wait_delivered;
        input [15:0] seq;
        integer t;
        begin
            t = 0;
            while ((op_copy[seq % OPS] < 0 || u_port.u_mac.rx_done_ns[op_copy[seq % OPS] % 4096] == 0) && t < 5000) begin
                @(posedge clk);
                t = t + 1;
            end
            if (t == 5000) fail("frame not delivered within 100 us");
        end
    endtask

    task step;
        input [8*48-1:0] name;
        begin
            $display("%0d ns: %0s, bad %0d dropped %0d replays %0d peer replays %0d", $time, name, bad_frames, dropped_frames, replays, peer_replays);
        end
    endtask

    integer    i;
    integer    len;
    reg [47:0] addr;
    integer    mark;
    integer    mark2;
    integer    seq_mark;
    integer    drop_ns;
    real       read_rate;
    real       write_rate;
    integer    ack_start_ns_dup;

    initial begin
        if ($test$plusargs("plant_status")) $display("planted: DECERR expected as SLVERR");
        #200;
        rst_n = 1'b1;
        #200;

        // --------------------------------------------------------------------
        step("session open, SYNC repeated until SYNC_ACK");
        auto_sync_ack = 1'b0;
        u_port.u_mac.link = 1'b1;
        while (syncs_seen < 1) @(posedge clk);
        mark = dropped_frames;
        send_raw_write(sync_session, 16'd0);
        wait_us(5);
        if (dropped_frames != mark + 1 || u_mem.writes != 0) fail("operation taken before SYNC_ACK");
        while (syncs_seen < 2) @(posedge clk);
        if (sync_ns[1] - sync_ns[0] < 99000 || sync_ns[1] - sync_ns[0] > 103000) fail("SYNC repeat is not 100 us");
        if (sync_session != 8'd2) fail("second SYNC does not carry a new number");
        if (session_open) fail("session open without SYNC_ACK");
        auto_sync_ack = 1'b1;
        wait_open(300);
        if (session != 8'd3 && session != 8'd2) fail("session register");
        if (sync_last != 8'd0 || sync_next != 16'd0) fail("first SYNC reports a previous session");

        // --------------------------------------------------------------------
        step("READ and WRITE of 8 to 1,024 bytes");
        send_op(1, 48'h0000, 8, 8'h11, 8'h21, 0);
        send_op(0, 48'h0000, 8, 8'h12, 8'h22, 0);
        send_op(1, 48'h1000, 1024, 8'h13, 8'h23, 0);
        send_op(0, 48'h1000, 1024, 8'h14, 8'h24, 0);
        send_op(0, 48'h1000, 512, 8'h15, 8'h25, 0);
        wait_replies(200);
        check_bursts;
        if (u_mem.last_user != 8'h25) fail("AxUSER is not the stream");

        // --------------------------------------------------------------------
        step("several outstanding, random sizes");
        for (i = 0; i < 60; i = i + 1) begin
            len  = 8 * (1 + $urandom % 128);
            addr = ($urandom % 12) * 4096 + 8 * ($urandom % ((4096 - len) / 8 + 1));
            send_op($urandom % 2, addr, len, i, i + 1, 0);
        end
        wait_replies(2000);
        check_bursts;
        if (u_mem.peak < 3) fail("fewer than three operations were in execution at once");

        // --------------------------------------------------------------------
        // Responses are held, so an operation that issues runs beside every
        // earlier one. Ranges that only touch at a word boundary are disjoint.
        step("READ and WRITE on one page, by byte range");
        u_mem.hold_responses = 1'b1;
        mark  = u_mem.reads;
        mark2 = u_mem.writes;
        send_op(1, 48'hA000, 256, 8'hC1, 8'h10, 0);
        send_op(0, 48'hA100, 256, 8'hC2, 8'h10, 0);
        wait_us(20);
        if (u_mem.writes != mark2 + 1 || u_mem.reads != mark + 1)
            fail("READ disjoint from an unanswered WRITE on its page did not run beside it");
        send_op(0, 48'hA0F8, 16, 8'hC3, 8'h10, 0);
        wait_us(20);
        if (u_mem.reads > mark + 1) fail("READ overlapping an unanswered WRITE was issued");
        u_mem.hold_responses = 1'b0;
        wait_replies(200);
        if (u_mem.reads != mark + 2) fail("READ overlapping a WRITE did not run after its response");
        u_mem.hold_responses = 1'b1;
        mark  = u_mem.reads;
        mark2 = u_mem.writes;
        send_op(0, 48'hA200, 256, 8'hC4, 8'h10, 0);
        send_op(1, 48'hA300, 64, 8'hC5, 8'h10, 0);
        wait_us(20);
        if (u_mem.reads != mark + 1 || u_mem.writes != mark2 + 1)
            fail("WRITE disjoint from an unanswered READ on its page did not run beside it");
        send_op(1, 48'hA2F8, 8, 8'hC6, 8'h10, 0);
        wait_us(20);
        if (u_mem.writes > mark2 + 1) fail("WRITE overlapping an unanswered READ was issued");
        u_mem.hold_responses = 1'b0;
        wait_replies(200);
        if (u_mem.writes != mark2 + 2) fail("WRITE overlapping a READ did not run after its response");
        check_bursts;

        // --------------------------------------------------------------------
        // W beats are slowed to a tenth, so the READ behind a 1 KB WRITE
        // arrives while the WRITE's data passes and must not wait for it.
        step("READ issued while the W beats of a WRITE pass");
        u_mem.ready_percent = 10;
        mark = reads_in_w;
        send_op(1, 48'hB000, 1024, 8'hC7, 8'h10, 0);
        send_op(0, 48'hB800, 64, 8'hC8, 8'h10, 0);
        wait_replies(400);
        if (reads_in_w != mark + 1) fail("READ behind a WRITE waited for the WRITE's last W beat");
        u_mem.ready_percent = 60;
        check_bursts;

        // --------------------------------------------------------------------
        // AWREADY stays low for 40 us, so the 1 KB WRITE waits at AW. The two
        // READs beside its range are issued past it, the READ over its last
        // word waits for its B response, and the READ behind that one waits
        // in order. No reply leaves ahead of the WRITE's, and the credit
        // counts every word from the WRITE on as used.
        step("READs issued past a WRITE held at AW");
        u_mem.hold_aw = 1'b1;
        mark     = u_mem.reads;
        mark2    = reads_past_aw;
        seq_mark = p_tx_seq;
        send_op(1, 48'hA800, 1024, 8'hB1, 8'h15, 0);
        send_op(0, 48'hAC00, 1024, 8'hB2, 8'h15, 0);
        send_op(0, 48'hA400, 64, 8'hB3, 8'h15, 0);
        send_op(0, 48'hABF8, 16, 8'hB4, 8'h15, 0);
        send_op(0, 48'hA440, 64, 8'hB5, 8'h15, 0);
        wait_us(40);
        if (u_mem.reads != mark + 2 || reads_past_aw != mark2 + 2) begin
            $display("  %0d READs issued, %0d past the WRITE", u_mem.reads - mark, reads_past_aw - mark2);
            fail("READs beside a WRITE held at AW were not issued past it");
        end
        if (p_rx_expected != seq_mark) fail("reply sent ahead of the reply of a WRITE held at AW");
        if (p_received != seq_mark + 5 || p_credit != RX_WORDS - 138) begin
            $display("  received %0d credit %0d", p_received - seq_mark, p_credit);
            fail("credit counts a READ issued past a WRITE held at AW as free");
        end
        u_mem.hold_aw = 1'b0;
        wait_replies(200);
        if (u_mem.reads != mark + 4) fail("READs behind a WRITE held at AW did not run after it");
        check_bursts;

        // Two WRITEs wait at AW, and the READs beside them are issued past
        // both, while the READ over the second WRITE waits for its B
        // response. The WRITEs then go in order, each AW after the last W
        // beat of the WRITE before it.
        step("READs issued past two WRITEs held at AW");
        u_mem.hold_aw = 1'b1;
        mark     = u_mem.reads;
        held_most = 0;
        send_op(1, 48'hA800, 512, 8'hBA, 8'h15, 0);
        send_op(0, 48'hAC00, 256, 8'hBB, 8'h15, 0);
        send_op(1, 48'hAA00, 512, 8'hBC, 8'h15, 0);
        send_op(0, 48'hAD00, 256, 8'hBD, 8'h15, 0);
        send_op(0, 48'hAA40, 64, 8'hBE, 8'h15, 0);
        wait_us(30);
        if (u_mem.reads != mark + 2 || held_most < 2) begin
            $display("  %0d READs issued, at most %0d WRITEs held", u_mem.reads - mark, held_most);
            fail("READs beside two WRITEs held at AW were not issued past them");
        end
        u_mem.hold_aw = 1'b0;
        wait_replies(200);
        if (u_mem.reads != mark + 3) fail("READ over a held WRITE did not run after it");
        check_bursts;

        // The held WRITE counts among the eight operations in execution.
        step("WRITE held at AW and seven READs in execution");
        u_mem.hold_aw = 1'b1;
        u_mem.hold_responses = 1'b1;
        mark = u_mem.reads;
        send_op(1, 48'hA800, 64, 8'hB6, 8'h15, 0);
        for (i = 0; i < 8; i = i + 1) send_op(0, 48'hB000 + i * 64, 64, 8'hB7 + i, 8'h15, 0);
        wait_us(30);
        if (u_mem.reads != mark + 7) begin
            $display("  %0d READs issued", u_mem.reads - mark);
            fail("a WRITE held at AW and seven READs are not the eight operations in execution");
        end
        u_mem.hold_aw = 1'b0;
        wait_us(5);
        u_mem.hold_responses = 1'b0;
        wait_replies(200);
        check_bursts;

        // --------------------------------------------------------------------
        // The tenant port takes nothing until all four operations are in the
        // receive buffer, so the READ behind each WRITE waits there while the
        // WRITE's beats pass. The port then holds beat 0, a middle beat or the
        // last beat of each WRITE for 1 to 10 cycles and takes every other
        // beat at once. The second READ covers the first WRITE's range and
        // returns its data.
        step("W beats held 1 to 10 cycles, operation waiting");
        mark  = u_mem.w_stalls;
        mark2 = w_beats_checked;
        for (i = 0; i < 30; i = i + 1) begin
            u_mem.ready_percent = 0;
            wait_us(1);
            seq_mark = p_tx_seq;
            addr = 48'hE000 + 8 * (1 + (i * 37) % 380);
            send_op(1, addr, 1024, 8'h80 + i, 8'h14, 0);
            send_op(0, 48'hF000 + (i % 4) * 1024, 1024, 8'hA0 + i, 8'h14, 0);
            send_op(1, 48'hF000 + ((i + 2) % 4) * 1024, 1024, 8'hC0 + i, 8'h14, 0);
            send_op(0, addr, 1024, 8'hE0 + i, 8'h14, 0);
            wait_delivered(seq_mark + 3);
            u_mem.w_stall_at     = i / 10 == 0 ? 0 : i / 10 == 1 ? 61 : -2;
            u_mem.w_stall_cycles = 1 + i % 10;
            u_mem.ready_percent  = 100;
            wait_replies(200);
            if (i % 10 == 9 && i / 10 < 2 && op_issue_ns[(seq_mark + 1) % OPS] > op_freed_ns[seq_mark % OPS]) begin
                $display("  beat %0d held 10 cycles: READ issued %0d ns after the WRITE's last beat",
                         u_mem.w_stall_at, op_issue_ns[(seq_mark + 1) % OPS] - op_freed_ns[seq_mark % OPS]);
                fail("READ behind a WRITE was not issued while the WRITE's beats passed");
            end
        end
        u_mem.w_stall_at    = -1;
        u_mem.ready_percent = 60;
        if (u_mem.w_stalls - mark != 60) begin
            $display("  %0d of 60 scripted W stalls seen", u_mem.w_stalls - mark);
            fail("scripted W stalls did not all happen");
        end
        if (w_beats_checked - mark2 != 60 * 128) fail("W beats checked are not those of sixty 1 KB WRITEs");
        check_bursts;

        // --------------------------------------------------------------------
        step("status codes");
        u_mem.slverr_lo = 48'h8000; u_mem.slverr_hi = 48'h80FF;
        u_mem.decerr_lo = 48'h8100; u_mem.decerr_hi = 48'h91FF;
        send_op(0, 48'h2000, 12, 8'h31, 8'h01, 0);
        send_op(0, 48'h2004, 16, 8'h32, 8'h01, 0);
        send_op(1, 48'h2FF8, 16, 8'h33, 8'h01, 0);
        send_op(0, 48'h2000, 0, 8'h34, 8'h01, 0);
        send_op(1, 48'h2000, 1032, 8'h35, 8'h01, 0);
        send_op(1, 48'h2000, 64, 8'h36, 8'h01, 1);
        send_op(0, 48'h8000, 64, 8'h37, 8'h01, 0);
        send_op(1, 48'h8080, 64, 8'h38, 8'h01, 0);
        send_op(0, 48'h9000, 64, 8'h39, 8'h01, 0);
        send_op(1, 48'h9000, 64, 8'h3A, 8'h01, 0);
        send_op(0, 48'h80E0, 64, 8'h3B, 8'h01, 0);
        if ($test$plusargs("plant_status")) op_status[(p_tx_seq - 1) % OPS] = 4'd1;
        send_op(0, 48'h2000, 64, 8'h3C, 8'h01, 0);
        wait_replies(300);
        check_bursts;

        // --------------------------------------------------------------------
        step("lost frame");
        mark = dropped_frames;
        lose_next_op = 1'b1;
        for (i = 0; i < 4; i = i + 1) send_op(i % 2, 48'h3000 + i * 64, 64, i, 8'h02, 0);
        wait_replies(400);
        check_bursts;
        if (dropped_frames - mark < 3) fail("frames after the lost one were not dropped");
        if (peer_replays < 1) fail("peer did not replay");

        // --------------------------------------------------------------------
        step("bad CRC");
        mark = bad_frames;
        bad_next_op = 1'b1;
        send_op(1, 48'h3800, 128, 8'h41, 8'h03, 0);
        send_op(0, 48'h3800, 128, 8'h42, 8'h03, 0);
        wait_replies(400);
        check_bursts;
        if (bad_frames != mark + 1) fail("bad frame not counted once");

        // --------------------------------------------------------------------
        step("duplicate");
        mark = dropped_frames;
        send_op(1, 48'h3C00, 64, 8'h51, 8'h04, 0);
        wait_replies(200);
        mark2 = acks_seen;
        send_kept(p_tx_seq - 16'd1, 1'b1);
        while (dropped_frames == mark) @(posedge clk);
        drop_ns = $time;
        wait_us(10);
        check_bursts;
        if (dropped_frames != mark + 1) fail("duplicate not dropped and counted");
        if (acks_seen == mark2) fail("duplicate not answered by an ACK");
        ack_start_ns_dup = ack_start_ns - drop_ns;
        if (ack_start_ns - drop_ns < 1000 || ack_start_ns - drop_ns > 1300) begin
            $display("  ACK started %0d ns after the drop", ack_start_ns - drop_ns);
            fail("ACK delay is not 1 us");
        end

        // --------------------------------------------------------------------
        step("lost acknowledge and the replay timeout");
        mark = replays;
        lose_acks = 1'b1;
        reply_resent_ns = 0;
        send_op(1, 48'h4000, 256, 8'h61, 8'h05, 0);
        send_op(0, 48'h4000, 256, 8'h62, 8'h05, 0);
        wait_replies(200);
        wait_us(80);
        lose_acks = 1'b0;
        wait_us(20);
        if (replays == mark) fail("no replay after lost acknowledges");
        if (reply_duplicates == 0) fail("peer saw no resent reply");
        if (reply_resent_ns < 64000 || reply_resent_ns > 66000) begin
            $display("  resent after %0d ns", reply_resent_ns);
            fail("replay timeout is not 64 us");
        end
        check_bursts;

        // --------------------------------------------------------------------
        step("acknowledge only after execution");
        u_mem.hold_responses = 1'b1;
        seq_mark = p_tx_seq;
        send_op(1, 48'h4800, 64, 8'h71, 8'h06, 0);
        wait_us(10);
        mark2 = acks_seen;
        send_kept(seq_mark, 1'b1);
        wait_us(10);
        if (acks_seen == mark2) fail("duplicate not answered by an ACK");
        if (p_acked > seq_mark) fail("operation acknowledged before its response");
        u_mem.hold_responses = 1'b0;
        wait_replies(200);
        if (p_acked != seq_mark + 1) fail("operation not acknowledged after its response");

        // --------------------------------------------------------------------
        // Responses are held, so no reply is ready and every report goes out
        // in an ACK. Each READ is issued at once, and the credit stays above
        // the threshold.
        step("received number and ACK spacing");
        u_port.u_mac.tx_ready_percent = 100;
        u_mem.hold_responses = 1'b1;
        wait_us(5);
        seq_mark = p_tx_seq;
        mark = fr_count;
        for (i = 0; i < 6; i = i + 1) send_op(0, 48'h4C00 + i * 64, 64, 8'hD0 + i, 8'h0F, 0);
        wait_us(10);
        check_ack_delays(mark, seq_mark);
        if (fr_count - mark < 2) fail("one ACK for six frames over more than 1 us");
        if (p_received != seq_mark + 6) fail("received number does not cover six READs");
        u_mem.hold_responses = 1'b0;
        wait_replies(200);

        // --------------------------------------------------------------------
        step("credit rise above the threshold");
        u_mem.ready_percent = 0;
        u_mem.hold_responses = 1'b1;
        wait_us(5);
        seq_mark = p_tx_seq;
        send_op(0, 48'hD000, 64, 8'hE0, 8'h11, 0);
        wait_us(3);
        if (p_received != seq_mark + 1 || p_credit != RX_WORDS - 2) fail("report of a READ that waits to issue");
        mark = fr_count;
        u_mem.ready_percent = 60;
        wait_us(5);
        if (op_freed_ns[seq_mark % OPS] == 0) fail("READ not issued");
        if (acks_since(mark) != 0) fail("ACK sent for a credit rise above the threshold");
        u_mem.hold_responses = 1'b0;
        wait_replies(200);
        if (p_credit != RX_WORDS) fail("credit not the whole buffer after the READ was issued");

        // --------------------------------------------------------------------
        // With AR and AW refused, seven 1 KB WRITEs hold 910 words and leave
        // 114, less than an eighth needs. The eighth does not fit a window of
        // 8 KB either, so the peer's window is raised for the step. The peer
        // then ignores the credit once, and its timer sends the dropped frame
        // again later.
        step("credit below the threshold, frame beyond it");
        u_mem.ready_percent = 0;
        u_mem.hold_responses = 1'b1;
        peer_window = 16384;
        wait_us(5);
        seq_mark = p_tx_seq;
        for (i = 0; i < 7; i = i + 1) send_op(1, 48'hC000 + i * 1024, 1024, 8'hE1 + i, 8'h11, 0);
        wait_delivered(seq_mark + 6);
        wait_us(3);
        if (p_received != seq_mark + 7 || p_credit != 114) fail("credit after seven 1 KB WRITEs is not 114 words");
        mark = dropped_frames;
        mark2 = fr_count;
        peer_ignore_credit = 1'b1;
        send_op(1, 48'hE000, 1024, 8'hE8, 8'h11, 0);
        peer_ignore_credit = 1'b0;
        wait_delivered(seq_mark + 7);
        wait_us(3);
        if (dropped_frames != mark + 1) fail("frame beyond the credit not dropped and counted");
        if (acks_since(mark2) != 1) fail("frame beyond the credit not answered by one ACK");
        if (p_received != seq_mark + 7 || p_credit != 114) fail("report after a frame beyond the credit");
        mark2 = fr_count;
        u_mem.ready_percent = 100;
        i = 0;
        while (op_freed_ns[seq_mark % OPS] == 0 && i < 5000) begin
            @(posedge clk);
            i = i + 1;
        end
        drop_ns = op_freed_ns[seq_mark % OPS];
        wait_us(8);
        if (acks_since(mark2) != 1 || fr_opcode[mark2 % LOG] != 4'd0) begin
            fail("credit rise below the threshold not answered by one ACK");
        end else begin
            if (fr_start_ns[mark2 % LOG] - drop_ns < 1000 || fr_start_ns[mark2 % LOG] - drop_ns > 1300) begin
                $display("  ACK started %0d ns after the first WRITE left", fr_start_ns[mark2 % LOG] - drop_ns);
                fail("ACK of a credit rise does not start 1.0 to 1.2 us after it");
            end
            if (fr_credit[mark2 % LOG] != 16'd244) fail("credit after the first WRITE left is not 244 words");
            $display("  ACK %0d ns after the first WRITE left, credit %0d", fr_start_ns[mark2 % LOG] - drop_ns,
                     fr_credit[mark2 % LOG]);
        end
        wait_us(12);
        if (op_freed_ns[(seq_mark + 6) % OPS] == 0) fail("seventh WRITE did not leave the receive buffer");
        u_mem.hold_responses = 1'b0;
        u_mem.ready_percent = 60;
        wait_replies(200);
        peer_window = 8192;
        check_bursts;

        // --------------------------------------------------------------------
        // No reply leaves while the MAC takes no word, so none is
        // acknowledged. Fifteen 1 KB READ replies of 130 words fill 1,950 of
        // the 2,048 words of reply room, and the sixteenth READ waits for an
        // acknowledge.
        step("reply room of 2,048 words");
        u_port.u_mac.tx_ready_percent = 0;
        u_mem.ready_percent = 100;
        wait_us(5);
        seq_mark = p_tx_seq;
        for (i = 0; i < 16; i = i + 1) send_op(0, 48'h9400 + (i % 3) * 1024, 1024, 8'hF0 + i, 8'h13, 0);
        wait_us(55);
        mark = 0;
        for (i = 0; i < 16; i = i + 1) if (op_freed_ns[(seq_mark + i) % OPS] != 0) mark = mark + 1;
        if (mark != REPLAY_WORDS / 130) begin
            $display("  %0d of 16 READs issued with no reply acknowledged", mark);
            fail("reply room does not hold fifteen 1 KB READ replies");
        end
        u_port.u_mac.tx_ready_percent = 70;
        u_mem.ready_percent = 60;
        wait_replies(400);
        check_bursts;

        // --------------------------------------------------------------------
        step("a ready reply carries the report before an ACK");
        u_mem.hold_responses = 1'b1;
        u_mem.delay_max = 0;
        wait_us(5);
        seq_mark = p_tx_seq;
        mark = fr_count;
        send_op(0, 48'hD400, 64, 8'hE5, 8'h12, 0);
        wait_delivered(seq_mark);
        #300;
        u_mem.hold_responses = 1'b0;
        wait_us(4);
        if (acks_since(mark) != 0) fail("ACK sent ahead of a ready reply");
        if (fr_count == mark || fr_opcode[mark % LOG] != 4'd3 || fr_received[mark % LOG] != seq_mark + 1)
            fail("reply does not carry the received number of its own READ");
        u_mem.delay_max = 40;
        u_port.u_mac.tx_ready_percent = 70;
        wait_replies(200);

        // --------------------------------------------------------------------
        step("transmit hold");
        mark = replays;
        for (i = 0; i < 8; i = i + 1) send_op(0, 48'h1000, 1024, i, 8'h07, 0);
        i = 0;
        while (!(u_port.u_mac.tx_in_frame && u_port.u_mac.tx_put_ptr - u_port.u_mac.tx_start > 200) && i < 100000) begin
            @(posedge clk);
            i = i + 1;
        end
        tx_hold = 1'b1;
        u_port.u_mac.tx_on = 1'b0;
        wait_us(30);
        tx_hold = 1'b0;
        u_port.u_mac.tx_on = 1'b1;
        wait_replies(400);
        check_bursts;
        if (!session_open) fail("transmit hold closed the session");
        if (u_port.u_mac.tx_cut == 0) fail("transmit hold cut no frame");
        if (replays == mark) fail("frames not replayed after the transmit hold");

        // --------------------------------------------------------------------
        step("receive hold runs the link-down sequence");
        mark = session;
        for (i = 0; i < 6; i = i + 1) send_op(i % 2, 48'h5000 + i * 256, 256, i, 8'h08, 0);
        wait_us(3);
        rx_hold = 1'b1;
        wait_us(1);
        if (port_link_up) fail("port_link_up high during receive hold");
        if (session_open) fail("session open during receive hold");
        wait_us(20);
        rx_hold = 1'b0;
        wait_open(300);
        if (sync_last != mark) fail("SYNC does not name the previous session");
        check_bursts;

        // --------------------------------------------------------------------
        step("link drop with operations in execution");
        mark = session;
        u_mem.hold_responses = 1'b1;
        for (i = 0; i < 10; i = i + 1) send_op(i % 2, 48'h6000 + i * 128, 128, i, 8'h09, 0);
        wait_us(20);
        if (u_mem.busy == 0) fail("no operation in execution at the drop");
        u_port.u_mac.link = 1'b0;
        wait_us(1);
        if (port_link_up) fail("port_link_up high after link drop");
        u_mem.hold_responses = 1'b0;
        wait_us(10);
        u_port.u_mac.link = 1'b1;
        wait_open(300);
        if (sync_last != mark) fail("SYNC does not name the dropped session");
        if (sync_issued == 0 || sync_next > sync_issued) fail("SYNC counts");
        check_bursts;

        // --------------------------------------------------------------------
        step("old-session frame dropped in the new session");
        mark = dropped_frames;
        mark2 = u_mem.writes;
        send_raw_write(session - 8'd1, 16'd0);
        wait_us(5);
        if (dropped_frames != mark + 1) fail("old-session frame not dropped");
        if (u_mem.writes != mark2) fail("old-session frame executed");

        // --------------------------------------------------------------------
        step("operation accepted and not issued at a drop");
        mark = session;
        u_mem.ready_percent = 0;
        seq_mark = p_tx_seq;
        send_op(0, 48'h7000, 64, 8'h81, 8'h0A, 0);
        wait_us(10);
        u_port.u_mac.link = 1'b0;
        wait_us(5);
        u_mem.ready_percent = 60;
        u_port.u_mac.link = 1'b1;
        wait_open(300);
        if (sync_next != seq_mark || sync_issued != seq_mark) fail("SYNC counts an operation never issued");
        check_bursts;

        // --------------------------------------------------------------------
        // The READ passed the WRITE and made its burst, but the WRITE never
        // ran, so the SYNC names the WRITE as the first operation not issued.
        step("WRITE held at AW and a READ past it at a drop");
        u_mem.hold_aw = 1'b1;
        mark     = reads_past_aw;
        seq_mark = p_tx_seq;
        send_op(1, 48'h7400, 64, 8'h82, 8'h0A, 0);
        send_op(0, 48'h7600, 64, 8'h83, 8'h0A, 0);
        wait_us(10);
        if (reads_past_aw != mark + 1) fail("READ not issued past the WRITE held at AW");
        u_port.u_mac.link = 1'b0;
        wait_us(5);
        u_mem.hold_aw = 1'b0;
        u_port.u_mac.link = 1'b1;
        wait_open(300);
        if (sync_next != seq_mark || sync_issued != seq_mark) begin
            $display("  SYNC executed %0d issued %0d, WRITE %0d", sync_next, sync_issued, seq_mark);
            fail("SYNC counts a WRITE held at AW as issued");
        end
        check_bursts;

        // --------------------------------------------------------------------
        step("executed operation whose reply was lost");
        u_port.u_mac.tx_on = 1'b0;
        seq_mark = p_tx_seq;
        send_op(1, 48'h7800, 64, 8'h91, 8'h0B, 0);
        wait_us(10);
        u_port.u_mac.link = 1'b0;
        wait_us(5);
        u_port.u_mac.tx_on = 1'b1;
        u_port.u_mac.link = 1'b1;
        wait_open(300);
        if (sync_next != seq_mark + 1) fail("SYNC does not count the executed operation");
        check_bursts;
        send_op(0, 48'h7800, 64, 8'h92, 8'h0B, 0);
        wait_replies(200);

        // --------------------------------------------------------------------
        step("RESTART");
        mark = session;
        send_op(1, 48'h7C00, 64, 8'hA1, 8'h0C, 0);
        wait_replies(200);
        send_control(8'd0, 4'd7, 16'd0);
        wait_us(2);
        if (port_link_up && session_open && session == mark) fail("RESTART did not drop the link");
        wait_open(300);
        if (session == mark) fail("no new session after RESTART");
        check_bursts;

        // --------------------------------------------------------------------
        step("traffic in the last session");
        for (i = 0; i < 20; i = i + 1) begin
            len  = 8 * (1 + $urandom % 128);
            addr = ($urandom % 12) * 4096 + 8 * ($urandom % ((4096 - len) / 8 + 1));
            send_op($urandom % 2, addr, len, i, i, 0);
        end
        wait_replies(2000);
        check_bursts;

        // --------------------------------------------------------------------
        // The MAC's FIFO empties at 125 MB/s, and the MAC delivers a word
        // every one to five cycles. The peer keeps up to 8 KB unacknowledged.
        step("READ and WRITE streams of 1 KB at the line rate");
        u_port.u_mac.tx_line_rate = 1'b1;
        u_port.u_mac.rx_gap_max = 4;
        u_mem.ready_percent = 100;
        u_mem.delay_max = 20;
        peer_window = 8192;
        mark = $time;
        for (i = 0; i < 40; i = i + 1) send_op(0, 48'hB000 + (i % 4) * 4096, 1024, i, 8'h0D, 0);
        wait_replies(2000);
        read_rate = 40.0 * 1024 * 1000 / ($time - mark);
        mark = $time;
        mark2 = peer_replays;
        for (i = 0; i < 40; i = i + 1) send_op(1, 48'hB000 + (i % 4) * 4096, 1024, i, 8'h0E, 0);
        wait_replies(2000);
        write_rate = 40.0 * 1024 * 1000 / ($time - mark);
        $display("  READ payload %0.1f MB/s, WRITE payload %0.1f MB/s, at most %0d words queued ahead of a frame",
                 read_rate, write_rate, queued_max);
        if (read_rate < 100.0) fail("READ stream below 100 MB/s");
        if (write_rate < 100.0) fail("WRITE stream below 100 MB/s");
        if (peer_replays != mark2) fail("WRITE stream needed a replay");
        check_bursts;

        // --------------------------------------------------------------------
        if (u_mem.errors != 0) fail("tenant port checks");
        if (u_port.u_mac.tx_gaps != 0) fail("transmit words not back to back");
        $display("bad %0d dropped %0d replays %0d, peer replays %0d, duplicates %0d, old-session %0d",
                 bad_frames, dropped_frames, replays, peer_replays, reply_duplicates, old_session_frames);
        $display("ACK %0d ns after a duplicate, replay %0d ns after the first send, %0d operations at most in execution",
                 ack_start_ns_dup, reply_resent_ns, u_mem.peak);
        $display("%0d reports of received number and credit checked, %0d W beats checked", reports_checked,
                 w_beats_checked);
        if (errors == 0) $display("tb_rgmii_framing: PASSED");
        else             $display("tb_rgmii_framing: FAILED, %0d errors", errors);
        $finish;
    end

    initial begin
        #50_000_000;
        fail("time-out");
        $display("tb_rgmii_framing: FAILED, %0d errors", errors);
        $finish;
    end

    // A planted run that corrupts every later frame would otherwise run to
    // the time-out, so +first_error ends it at its first error.
    always @(posedge clk) begin
        if (errors != 0 && $test$plusargs("first_error")) begin
            $display("tb_rgmii_framing: FAILED, stopped at the first error");
            $finish;
        end
    end

endmodule
