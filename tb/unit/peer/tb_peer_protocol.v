// ----------------------------------------------------------------------------
// tb_peer_protocol.v  Session, acknowledge and replay check of the peer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_peer_protocol;

    // ------------------------------------------------------------------------
    // Peer under test and a second peer in the FPGA's place
    // ------------------------------------------------------------------------

    // The second peer only logs what it receives and sends the frames that
    // the bench writes field by field.
    wire        a_rxc;
    wire        a_rx_ctl;
    wire [3:0]  a_rxd;
    wire        b_rxc;
    wire        b_rx_ctl;
    wire [3:0]  b_rxd;
    wire [31:0] a_replies;
    wire [31:0] a_errors;
    wire [31:0] b_replies;
    wire [31:0] b_errors;

    tb_rgmii_peer #(
        .LINK      (0),
        .PPM_START (-80.0),
        .PPM_RATE  (1.0)
    ) u_peer (
        .clock_run   (1'b1),
        .txc         (b_rxc),
        .tx_ctl      (b_rx_ctl),
        .txd         (b_rxd),
        .rxc         (a_rxc),
        .rx_ctl      (a_rx_ctl),
        .rxd         (a_rxd),
        .reply_count (a_replies),
        .error_count (a_errors)
    );

    tb_rgmii_peer #(
        .LINK      (0),
        .PPM_START (0.0),
        .PPM_RATE  (0.0)
    ) u_fpga (
        .clock_run   (1'b1),
        .txc         (a_rxc),
        .tx_ctl      (a_rx_ctl),
        .txd         (a_rxd),
        .rxc         (b_rxc),
        .rx_ctl      (b_rx_ctl),
        .rxd         (b_rxd),
        .reply_count (b_replies),
        .error_count (b_errors)
    );

    integer         errors;
    reg [8*160-1:0] message;

    task fail(input [8*160-1:0] text);
        begin
            errors = errors + 1;
            $display("ERROR %0.1f ns: %0s", $realtime, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Frames the peer sent
    // ------------------------------------------------------------------------

    integer seen;

    // waits for the next logged frame and checks its kind and numbers
    task expect_sent(input [3:0] opcode, input [7:0] session, input [15:0] seq, input [15:0] ack,
                     input integer serial);
        integer waited;
        begin
            waited = 0;
            while (u_fpga.log_count <= seen && waited < 120000) begin
                #50;
                waited = waited + 50;
            end
            if (u_fpga.log_count <= seen) begin
                $sformat(message, "no frame %0d from the peer (opcode %0d seq %0d expected)", seen, opcode, seq);
                fail(message);
            end else begin
                if (u_fpga.log_opcode[seen] != opcode || u_fpga.log_session[seen] != session ||
                    u_fpga.log_seq[seen] != seq || u_fpga.log_ack[seen] != ack || !u_fpga.log_data_ok[seen] ||
                    (serial >= 0 && (u_fpga.log_tag[seen] != serial[7:0] ||
                                     u_fpga.log_va[seen] != u_peer.op_va[serial] ||
                                     u_fpga.log_length[seen] != u_peer.op_length[serial]))) begin
                    $sformat(message, "frame %0d: opcode %0d session %0d seq %0d ack %0d tag %0d, expected opcode %0d session %0d seq %0d ack %0d operation %0d",
                             seen, u_fpga.log_opcode[seen], u_fpga.log_session[seen], u_fpga.log_seq[seen],
                             u_fpga.log_ack[seen], u_fpga.log_tag[seen], opcode, session, seq, ack, serial);
                    fail(message);
                end
                seen = seen + 1;
            end
        end
    endtask

    // ACK frames up to the one that carries ack, which must come
    task expect_ack(input [7:0] session, input [15:0] ack);
        reg     done;
        integer waited;
        begin
            done   = 1'b0;
            waited = 0;
            while (!done && waited < 20000) begin
                if (u_fpga.log_count > seen) begin
                    if (u_fpga.log_opcode[seen] != 4'd0 || u_fpga.log_session[seen] != session ||
                        u_fpga.log_ack[seen] > ack) begin
                        $sformat(message, "frame %0d: opcode %0d session %0d ack %0d, expected ACK %0d in session %0d",
                                 seen, u_fpga.log_opcode[seen], u_fpga.log_session[seen], u_fpga.log_ack[seen], ack,
                                 session);
                        fail(message);
                    end
                    done = u_fpga.log_ack[seen] >= ack;
                    seen = seen + 1;
                end else begin
                    #50;
                    waited = waited + 50;
                end
            end
            if (!done) begin
                $sformat(message, "no ACK %0d from the peer", ack);
                fail(message);
            end
        end
    endtask

    // A reply from the FPGA's side with the tag, stream and length of an
    // operation, the received number and the credit. The plain reply
    // reports every frame received and the whole buffer free.
    task reply_report(input integer serial, input [3:0] status, input [7:0] session, input [15:0] seq,
                      input [15:0] ack, input [15:0] received, input [15:0] credit);
        begin
            u_fpga.send_raw_reply(u_peer.op_write_kind[serial] ? 4'd4 : 4'd3, status, session, seq, ack,
                                  serial[7:0], u_peer.op_stream[serial], received, credit, u_peer.op_va[serial],
                                  u_peer.op_length[serial]);
            while (u_fpga.raw_pending) #10;
        end
    endtask

    task reply(input integer serial, input [3:0] status, input [7:0] session, input [15:0] seq,
               input [15:0] ack);
        reply_report(serial, status, session, seq, ack, u_peer.tx_seq, 16'd1024);
    endtask

    task report(input [7:0] session, input [15:0] ack, input [15:0] received, input [15:0] credit);
        begin
            u_fpga.send_raw(4'd0, 4'd0, session, 16'd0, ack, 8'd0, 8'd0, {received, credit, 16'd0}, 16'd0);
            while (u_fpga.raw_pending) #10;
        end
    endtask

    // the FPGA's first frame of a new session, after which the peer sends
    task open_ack(input [7:0] session);
        report(session, 16'd0, 16'd0, 16'd1024);
    endtask

    // no frame from the peer for the time given
    task expect_quiet(input integer time_ns, input [8*80-1:0] what);
        begin
            #(time_ns);
            if (u_fpga.log_count != seen) begin
                $sformat(message, "%0s: frame %0d opcode %0d seq %0d", what, seen, u_fpga.log_opcode[seen],
                         u_fpga.log_seq[seen]);
                fail(message);
                seen = u_fpga.log_count;
            end
        end
    endtask

    task expect_state(input integer serial, input [2:0] state, input [3:0] status);
        if (u_peer.op_state[serial] != state || (state == 3'd3 && u_peer.op_status[serial] != status)) begin
            $sformat(message, "operation %0d in state %0d status %0d, expected state %0d status %0d", serial,
                     u_peer.op_state[serial], u_peer.op_status[serial], state, status);
            fail(message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Read data check
    // ------------------------------------------------------------------------

    integer k;

    always @(a_replies)
        if (!u_peer.op_write_kind[u_peer.reply_serial] && u_peer.reply_status == 4'd0)
            for (k = 0; k < u_peer.op_length[u_peer.reply_serial] / 8; k = k + 1)
                if (u_peer.reply_data[k] != u_fpga.raw_word(u_peer.op_va[u_peer.reply_serial] + 8 * k)) begin
                    $sformat(message, "read %0d word %0d is %h", u_peer.reply_serial, k, u_peer.reply_data[k]);
                    fail(message);
                end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer s [0:15];
    integer c [0:23];
    integer expected_errors;

    initial begin
        errors          = 0;
        seen            = 0;
        expected_errors = 0;
        u_fpga.loopback = 1'b1;
        #2000;

        // session opened by SYNC, three operations in it
        u_fpga.send_raw(4'd5, 4'd0, 8'd7, 16'd0, 16'd0, 8'd0, 8'd0, 48'd0, 16'd0);
        expect_sent(4'd6, 8'd7, 16'd0, 16'd0, -1);
        open_ack(8'd7);
        u_peer.op_write(48'h0000_1000_0040, 16'd64, 8'h31, s[0]);
        u_peer.op_read(48'h0000_1000_0800, 16'd128, 8'h31, s[1]);
        u_peer.op_write(48'h0000_1000_0F00, 16'd8, 8'h31, s[2]);
        u_peer.op_expect[s[2]] = 4'd1;
        expect_sent(4'd2, 8'd7, 16'd0, 16'd0, s[0]);
        expect_sent(4'd1, 8'd7, 16'd1, 16'd0, s[1]);
        expect_sent(4'd2, 8'd7, 16'd2, 16'd0, s[2]);

        // replies in order, the last one SLVERR, then the peer's ACK
        reply(s[0], 4'd0, 8'd7, 16'd0, 16'd3);
        reply(s[1], 4'd0, 8'd7, 16'd1, 16'd3);
        reply(s[2], 4'd1, 8'd7, 16'd2, 16'd3);
        expect_ack(8'd7, 16'd3);
        expect_state(s[0], 3'd3, 4'd0);
        expect_state(s[1], 3'd3, 4'd0);
        expect_state(s[2], 3'd3, 4'd1);
        if (u_peer.rb_count != 0) fail("replay buffer not emptied by the acknowledge");

        // a repeated reply is dropped, and a reply of another session is
        // reported as an FPGA error
        reply(s[0], 4'd0, 8'd7, 16'd0, 16'd3);
        reply(s[1], 4'd0, 8'd6, 16'd3, 16'd3);
        expect_ack(8'd7, 16'd3);
        expected_errors = expected_errors + 1;
        if (u_peer.rx_out_of_seq != 1) fail("repeated reply not dropped as out of sequence");
        if (u_peer.rx_old_session != 1) fail("reply of another session not dropped");

        // no acknowledge: the READ is sent again after the replay timeout
        u_peer.op_read(48'h0000_1000_0200, 16'd64, 8'h31, s[3]);
        expect_sent(4'd1, 8'd7, 16'd3, 16'd3, s[3]);
        #60000;
        if (u_fpga.log_count != seen) fail("frame sent again before the replay timeout");
        expect_sent(4'd1, 8'd7, 16'd3, 16'd3, s[3]);
        reply(s[3], 4'd0, 8'd7, 16'd3, 16'd4);
        expect_ack(8'd7, 16'd4);
        expect_state(s[3], 3'd3, 4'd0);

        // RESTART until SYNC, the open operation is discarded, and the new
        // session starts both sequences at 0
        u_peer.op_write(48'h0000_1000_0100, 16'd16, 8'h31, s[4]);
        expect_sent(4'd2, 8'd7, 16'd4, 16'd4, s[4]);
        u_peer.restart;
        expect_sent(4'd7, 8'd0, 16'd0, 16'd4, -1);
        u_peer.op_read(48'h0000_1000_0300, 16'd24, 8'h31, s[5]);
        expect_sent(4'd7, 8'd0, 16'd0, 16'd4, -1);
        u_fpga.send_raw(4'd5, 4'd0, 8'd8, 16'd0, 16'd0, 8'd0, 8'd0, 48'd0, 16'd0);
        expect_sent(4'd6, 8'd8, 16'd0, 16'd0, -1);
        open_ack(8'd8);
        expect_state(s[4], 3'd4, 4'd0);
        expect_sent(4'd1, 8'd8, 16'd0, 16'd0, s[5]);
        reply(s[5], 4'd0, 8'd8, 16'd0, 16'd1);
        expect_ack(8'd8, 16'd1);
        expect_state(s[5], 3'd3, 4'd0);

        // a lost reply is taken when it comes again, and a duplicated
        // frame is sent twice with one sequence number
        u_peer.op_write(48'h0000_1000_0400, 16'd32, 8'h31, s[6]);
        u_peer.duplicate_tx(1);
        expect_sent(4'd2, 8'd8, 16'd1, 16'd1, s[6]);
        expect_sent(4'd2, 8'd8, 16'd1, 16'd1, s[6]);
        u_peer.drop_rx(1);
        reply(s[6], 4'd0, 8'd8, 16'd1, 16'd2);
        #3000;
        expect_state(s[6], 3'd2, 4'd0);
        reply(s[6], 4'd0, 8'd8, 16'd1, 16'd2);
        expect_ack(8'd8, 16'd2);
        expect_state(s[6], 3'd3, 4'd0);

        // first wrong reading: sequence 0 again in the same session, with
        // the last two finished operations
        u_peer.wrong_seq0(2);
        expect_sent(4'd1, 8'd8, 16'd0, 16'd2, s[5]);
        expect_sent(4'd2, 8'd8, 16'd1, 16'd2, s[6]);

        // second wrong reading: unacknowledged frames kept across a SYNC and
        // sent again with their old session and sequence numbers
        u_peer.restart;
        expect_sent(4'd7, 8'd0, 16'd0, 16'd2, -1);
        u_fpga.send_raw(4'd5, 4'd0, 8'd9, 16'd0, 16'd0, 8'd0, 8'd0, 48'd0, 16'd0);
        expect_sent(4'd6, 8'd9, 16'd0, 16'd0, -1);
        open_ack(8'd9);
        u_peer.wrong_old_frames(1'b1);
        u_peer.op_read(48'h0000_1000_0500, 16'd8, 8'h31, s[7]);
        expect_sent(4'd1, 8'd9, 16'd0, 16'd0, s[7]);
        u_fpga.send_raw(4'd5, 4'd0, 8'd10, 16'd0, 16'd0, 8'd0, 8'd0, 48'd0, 16'd0);
        expect_sent(4'd6, 8'd10, 16'd0, 16'd0, -1);
        open_ack(8'd10);
        expect_sent(4'd1, 8'd9, 16'd0, 16'd0, s[7]);
        expect_state(s[7], 3'd4, 4'd0);
        u_peer.wrong_old_frames(1'b0);
        #70000;
        expect_sent(4'd1, 8'd9, 16'd0, 16'd0, s[7]);

        // SYNC report: the first operation ran and was answered, the second
        // ran with its reply lost, and the third never ran, so it is sent
        // again in the next session
        u_fpga.send_raw(4'd5, 4'd0, 8'd11, 16'd0, 16'd0, 8'd0, 8'd0, 48'd0, 16'd0);
        expect_sent(4'd6, 8'd11, 16'd0, 16'd0, -1);
        open_ack(8'd11);
        u_peer.op_write(48'h0000_1000_0600, 16'd16, 8'h31, s[8]);
        u_peer.op_read(48'h0000_1000_0700, 16'd8, 8'h31, s[9]);
        u_peer.op_write(48'h0000_1000_0900, 16'd8, 8'h31, s[10]);
        expect_sent(4'd2, 8'd11, 16'd0, 16'd0, s[8]);
        expect_sent(4'd1, 8'd11, 16'd1, 16'd0, s[9]);
        expect_sent(4'd2, 8'd11, 16'd2, 16'd0, s[10]);
        reply(s[8], 4'd0, 8'd11, 16'd0, 16'd1);
        expect_ack(8'd11, 16'd1);
        u_fpga.send_raw(4'd5, 4'd0, 8'd12, 16'd0, 16'd2, 8'd11, 8'd0, {16'd2, 32'd0}, 16'd0);
        expect_sent(4'd6, 8'd12, 16'd0, 16'd0, -1);
        expect_state(s[8], 3'd3, 4'd0);
        expect_state(s[9], 3'd5, 4'd0);
        expect_state(s[10], 3'd1, 4'd0);
        open_ack(8'd12);
        expect_sent(4'd2, 8'd12, 16'd0, 16'd0, s[10]);
        reply(s[10], 4'd0, 8'd12, 16'd0, 16'd1);
        expect_ack(8'd12, 16'd1);
        expect_state(s[10], 3'd3, 4'd0);

        // a report that claims fewer executed operations than replies sent
        u_fpga.send_raw(4'd5, 4'd0, 8'd13, 16'd0, 16'd0, 8'd12, 8'd0, 48'd0, 16'd0);
        expect_sent(4'd6, 8'd13, 16'd0, 16'd0, -1);
        expected_errors = expected_errors + 1;

        // no frame of the new session arrives, so the peer starts on its own
        // 10 us after its SYNC_ACK
        u_peer.op_read(48'h0000_1000_0A00, 16'd8, 8'h31, s[11]);
        #8000;
        if (u_fpga.log_count != seen) fail("operation sent before a frame of the new session or the wait");
        expect_sent(4'd1, 8'd13, 16'd0, 16'd0, s[11]);

        // The credit of a new session is the whole buffer, and every frame
        // after the latest received number is charged against the latest
        // credit, so seven 1 KB WRITEs of 130 words go and the eighth waits.
        // Seven frames take 58 us on the wire, so the first four are
        // reported received before the replay timer runs out. The window is
        // raised past 8 KB for the credit steps, since 8 KB would hold the
        // eighth as well.
        u_fpga.send_raw(4'd5, 4'd0, 8'd14, 16'd0, 16'd0, 8'd0, 8'd0, 48'd0, 16'd0);
        expect_sent(4'd6, 8'd14, 16'd0, 16'd0, -1);
        open_ack(8'd14);
        u_peer.overrun_window(16384);
        if ($test$plusargs("plant_credit")) u_peer.ignore_credit(1'b1);
        for (k = 0; k < 9; k = k + 1) u_peer.op_write(48'h0000_2000_0000 + 48'h400 * k, 16'd1024, 8'h31, c[k]);
        for (k = 0; k < 4; k = k + 1) expect_sent(4'd2, 8'd14, k, 16'd0, c[k]);
        report(8'd14, 16'd0, 16'd4, 16'd504);
        for (k = 4; k < 7; k = k + 1) expect_sent(4'd2, 8'd14, k, 16'd0, c[k]);
        expect_quiet(10000, "frame sent beyond the credit of 504 words");

        // credit counted from the received number, each frame once
        report(8'd14, 16'd0, 16'd7, 16'd114);
        expect_quiet(10000, "frame sent beyond the credit of 114 words");
        report(8'd14, 16'd0, 16'd7, 16'd244);
        expect_sent(4'd2, 8'd14, 16'd7, 16'd0, c[7]);
        expect_quiet(10000, "frame sent beyond the credit of 244 words with 130 not yet received");
        report(8'd14, 16'd0, 16'd8, 16'd114);
        expect_quiet(5000, "frame sent beyond the credit of 114 words");
        reply_report(c[0], 4'd0, 8'd14, 16'd0, 16'd1, 16'd8, 16'd244);
        expect_sent(4'd2, 8'd14, 16'd8, 16'd1, c[8]);
        if (u_peer.credit_holds != 2) begin
            $sformat(message, "%0d waits for credit, 2 expected", u_peer.credit_holds);
            fail(message);
        end

        // The timer covers only the frame not reported received, and a
        // frame reported received is never sent again.
        k = u_peer.tx_replays;
        expect_sent(4'd2, 8'd14, 16'd8, 16'd1, c[8]);
        report(8'd14, 16'd1, 16'd9, 16'd114);

        // planted: the peer resends from its oldest kept frame
        if ($test$plusargs("plant_timer")) begin
            #60000;
            u_peer.rb_sent_count = 0;
        end
        expect_quiet(70000, "frame reported received sent again");
        if (u_peer.tx_replays != k + 1) begin
            $sformat(message, "%0d frames resent, 1 expected", u_peer.tx_replays - k);
            fail(message);
        end
        expect_state(c[1], 3'd2, 4'd0);
        for (k = 1; k < 9; k = k + 1)
            reply_report(c[k], 4'd0, 8'd14, k, k + 1, 16'd9, (k < 7) ? 114 + 130 * k : 1024);
        expect_ack(8'd14, 16'd9);

        // a received number that arrives during a resend moves it on
        for (k = 0; k < 3; k = k + 1) u_peer.op_write(48'h0000_2000_2400 + 48'h400 * k, 16'd1024, 8'h31, c[9 + k]);
        expect_sent(4'd2, 8'd14, 16'd9, 16'd9, c[9]);
        expect_sent(4'd2, 8'd14, 16'd10, 16'd9, c[10]);
        expect_sent(4'd2, 8'd14, 16'd11, 16'd9, c[11]);
        k = 0;
        while (u_peer.op_sends[c[9]] < 2 && k < 100000) begin
            #100;
            k = k + 100;
        end
        report(8'd14, 16'd9, 16'd11, 16'd764);
        expect_sent(4'd2, 8'd14, 16'd9, 16'd9, c[9]);
        expect_sent(4'd2, 8'd14, 16'd11, 16'd9, c[11]);
        report(8'd14, 16'd9, 16'd12, 16'd634);
        reply_report(c[9], 4'd0, 8'd14, 16'd9, 16'd10, 16'd12, 16'd764);
        reply_report(c[10], 4'd0, 8'd14, 16'd10, 16'd11, 16'd12, 16'd894);
        reply_report(c[11], 4'd0, 8'd14, 16'd11, 16'd12, 16'd12, 16'd1024);
        expect_ack(8'd14, 16'd12);

        // with the credit ignored, eight 1 KB WRITEs go back to back, the
        // first four reported received within the replay timeout
        u_peer.ignore_credit(1'b1);
        for (k = 0; k < 8; k = k + 1) u_peer.op_write(48'h0000_2000_3000 + 48'h100 * k, 16'd1024, 8'h31, c[12 + k]);
        for (k = 0; k < 4; k = k + 1) expect_sent(4'd2, 8'd14, 16'd12 + k, 16'd12, c[12 + k]);
        report(8'd14, 16'd12, 16'd16, 16'd504);
        for (k = 4; k < 8; k = k + 1) expect_sent(4'd2, 8'd14, 16'd12 + k, 16'd12, c[12 + k]);
        u_peer.ignore_credit(1'b0);
        for (k = 0; k < 8; k = k + 1) reply(c[12 + k], 4'd0, 8'd14, 16'd12 + k, 16'd13 + k);
        expect_ack(8'd14, 16'd20);
        u_peer.set_window(8192, 32);

        // reports that the FPGA must never give, each an error: a received
        // number beyond the last frame sent, a credit above the buffer,
        // bytes 12 and 13 not 0, an acknowledge past the received number
        // and a credit below the space of the frames received and not
        // executed
        report(8'd14, 16'd20, 16'd27, 16'd1024);
        report(8'd14, 16'd20, 16'd20, 16'd1100);
        u_fpga.send_raw(4'd0, 4'd0, 8'd14, 16'd0, 16'd20, 8'd0, 8'd0, {16'd20, 16'd1024, 16'h00FF}, 16'd0);
        while (u_fpga.raw_pending) #10;
        u_peer.op_read(48'h0000_2000_4000, 16'd8, 8'h31, c[20]);
        expect_sent(4'd1, 8'd14, 16'd20, 16'd20, c[20]);
        report(8'd14, 16'd21, 16'd20, 16'd1024);
        reply(c[20], 4'd0, 8'd14, 16'd20, 16'd21);
        expect_ack(8'd14, 16'd21);
        u_peer.op_read(48'h0000_2000_4008, 16'd8, 8'h31, c[21]);
        expect_sent(4'd1, 8'd14, 16'd21, 16'd21, c[21]);
        report(8'd14, 16'd21, 16'd22, 16'd100);
        reply(c[21], 4'd0, 8'd14, 16'd21, 16'd22);
        expect_ack(8'd14, 16'd22);
        #2000;
        expected_errors = expected_errors + 5;
        if (a_errors != expected_errors) begin
            $sformat(message, "peer reported %0d errors, %0d expected after the five bad reports", a_errors,
                     expected_errors);
            fail(message);
        end

        // a window above the 16 KB limit is refused; in a window of 2 KB a
        // second 1 KB WRITE waits for the acknowledge
        u_peer.set_window(17000, 32);
        expected_errors = expected_errors + 1;
        u_peer.set_window(2048, 32);
        for (k = 0; k < 3; k = k + 1) u_peer.op_write(48'h0000_2000_5000 + 48'h400 * k, 16'd1024, 8'h31, s[12 + k]);
        expect_sent(4'd2, 8'd14, 16'd22, 16'd22, s[12]);
        expect_quiet(10000, "second 1 KB WRITE sent in a 2 KB window");
        reply(s[12], 4'd0, 8'd14, 16'd22, 16'd23);
        expect_sent(4'd2, 8'd14, 16'd23, 16'd23, s[13]);
        reply(s[13], 4'd0, 8'd14, 16'd23, 16'd24);
        expect_sent(4'd2, 8'd14, 16'd24, 16'd24, s[14]);
        reply(s[14], 4'd0, 8'd14, 16'd24, 16'd25);
        expect_ack(8'd14, 16'd25);

        // window of two frames
        u_peer.set_window(8192, 2);
        for (k = 0; k < 3; k = k + 1) u_peer.op_read(48'h0000_2000_6000 + 48'h8 * k, 16'd8, 8'h31, c[k]);
        expect_sent(4'd1, 8'd14, 16'd25, 16'd25, c[0]);
        expect_sent(4'd1, 8'd14, 16'd26, 16'd25, c[1]);
        expect_quiet(5000, "third frame sent in a window of two");
        reply(c[0], 4'd0, 8'd14, 16'd25, 16'd26);
        expect_sent(4'd1, 8'd14, 16'd27, 16'd26, c[2]);
        reply(c[1], 4'd0, 8'd14, 16'd26, 16'd27);
        reply(c[2], 4'd0, 8'd14, 16'd27, 16'd28);
        expect_ack(8'd14, 16'd28);
        u_peer.set_window(8192, 32);

        #5000;
        if (u_fpga.log_count != seen) begin
            $sformat(message, "%0d frames from the peer that the bench did not expect", u_fpga.log_count - seen);
            fail(message);
        end
        if (a_errors != expected_errors) begin
            $sformat(message, "peer reported %0d errors, %0d expected", a_errors, expected_errors);
            fail(message);
        end
        if (u_peer.rx_bad_fcs != 0 || u_fpga.rx_bad_fcs != 0) fail("frames with a bad FCS");
        $display("tb_peer_protocol: %0d frames checked, %0d replies", seen, a_replies);
        if (errors == 0) $display("1 passed, 0 failed");
        else $display("0 passed, 1 failed");
        $finish;
    end

endmodule
