// ----------------------------------------------------------------------------
// tb_peer_loopback.v  Wire format check of the RGMII peer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_peer_loopback;

    // ------------------------------------------------------------------------
    // Peer with its receive pins on its own transmit inputs
    // ------------------------------------------------------------------------

    // The receive pins carry the clock centred in the data, as the FPGA's
    // transmit pins do, so the peer can sample its own frames.
    reg         run;
    wire        rxc;
    wire        rx_ctl;
    wire [3:0]  rxd;
    wire [31:0] reply_count;
    wire [31:0] peer_errors;

    tb_rgmii_peer #(
        .LINK      (1),
        .PPM_START (100.0),
        .PPM_RATE  (0.0)
    ) u_peer (
        .clock_run   (run),
        .txc         (rxc),
        .tx_ctl      (rx_ctl),
        .txd         (rxd),
        .rxc         (rxc),
        .rx_ctl      (rx_ctl),
        .rxd         (rxd),
        .reply_count (reply_count),
        .error_count (peer_errors)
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
    // Pin timing against TsetupR and TholdR of RGMII v2.0
    // ------------------------------------------------------------------------

    real data_change;
    real clock_edge;
    real setup_min;
    real hold_min;

    initial begin
        data_change = -100.0;
        clock_edge  = -100.0;
        setup_min   = 100.0;
        hold_min    = 100.0;
    end

    // from 100 ns, past the initial values of time zero
    always @(rx_ctl or rxd) begin
        if ($realtime > 100.0 && $realtime - clock_edge < hold_min) hold_min = $realtime - clock_edge;
        data_change = $realtime;
    end

    always @(rxc) begin
        if ($realtime > 100.0 && $realtime - data_change < setup_min) setup_min = $realtime - data_change;
        clock_edge = $realtime;
    end

    // ------------------------------------------------------------------------
    // Expected frames
    // ------------------------------------------------------------------------

    localparam EXPECT_MAX = 64;
    integer     expect_count;
    integer     expect_serial [0:EXPECT_MAX-1];
    reg  [15:0] expect_seq    [0:EXPECT_MAX-1];

    task expect_frame(input integer serial, input [15:0] seq);
        begin
            expect_serial[expect_count] = serial;
            expect_seq[expect_count]    = seq;
            expect_count = expect_count + 1;
        end
    endtask

    task wait_frames(input integer count, input integer timeout_ns);
        integer waited;
        begin
            waited = 0;
            while (u_peer.log_count < count && waited < timeout_ns) begin
                #100;
                waited = waited + 100;
            end
            if (u_peer.log_count < count) begin
                $sformat(message, "%0d frames received, %0d expected", u_peer.log_count, count);
                fail(message);
            end
        end
    endtask

    task compare_log;
        integer i;
        integer s;
        begin
            if (u_peer.log_count != expect_count) begin
                $sformat(message, "log holds %0d frames, %0d expected", u_peer.log_count, expect_count);
                fail(message);
            end
            for (i = 0; i < expect_count && i < u_peer.log_count; i = i + 1) begin
                s = expect_serial[i];
                if (u_peer.log_opcode[i] != (u_peer.op_write_kind[s] ? 4'd2 : 4'd1) ||
                    u_peer.log_status[i] != 4'd0 || u_peer.log_session[i] != 8'h2A ||
                    u_peer.log_seq[i] != expect_seq[i] || u_peer.log_ack[i] != 16'd0 ||
                    u_peer.log_tag[i] != s[7:0] || u_peer.log_stream[i] != u_peer.op_stream[s] ||
                    u_peer.log_va[i] != u_peer.op_va[s] || u_peer.log_length[i] != u_peer.op_length[s] ||
                    !u_peer.log_data_ok[i]) begin
                    $sformat(message, "frame %0d: opcode %0d session %h seq %0d tag %0d va %h length %0d data %0s, expected operation %0d seq %0d",
                             i, u_peer.log_opcode[i], u_peer.log_session[i], u_peer.log_seq[i], u_peer.log_tag[i],
                             u_peer.log_va[i], u_peer.log_length[i], u_peer.log_data_ok[i] ? "good" : "bad", s,
                             expect_seq[i]);
                    fail(message);
                end
                if (i > 0 && u_peer.log_gap[i] < 12) begin
                    $sformat(message, "frame %0d: gap of %0d byte times", i, u_peer.log_gap[i]);
                    fail(message);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer    k;
    integer    serial;
    integer    lengths [0:6];
    integer    edges;
    real       start;
    real       period;
    reg [31:0] crc;
    reg [8*9-1:0] check_text;

    initial begin
        errors       = 0;
        expect_count = 0;
        run          = 1'b1;

        // CRC-32 check value of the nine ASCII digits
        check_text = "123456789";
        crc = 32'hFFFF_FFFF;
        for (k = 8; k >= 0; k = k - 1) crc = u_peer.crc32_byte(crc, check_text[8*k +: 8]);
        if (~crc != 32'hCBF4_3926) begin
            $sformat(message, "CRC-32 of 123456789 is %h, not CBF43926", ~crc);
            fail(message);
        end

        // receive clock at +100 ppm
        #1000;
        edges = 0;
        start = 0.0;
        while (edges < 1001) begin
            @(posedge rxc);
            if (edges == 0) start = $realtime;
            edges = edges + 1;
        end
        period = ($realtime - start) / 1000.0;
        if (period < 8.0007 || period > 8.0009) begin
            $sformat(message, "receive clock period %0.5f ns at +100 ppm, expected 8.0008 ns", period);
            fail(message);
        end

        // one frame of each size
        u_peer.loopback = 1'b1;
        u_peer.loopback_open(8'h2A);
        if ($test$plusargs("plant_crc")) u_peer.corrupt_tx(1);
        lengths[0] = 8;  lengths[1] = 16; lengths[2] = 24; lengths[3] = 64;
        lengths[4] = 1024; lengths[5] = 1000; lengths[6] = 32;
        for (k = 0; k < 7; k = k + 1) begin
            if (k % 2 == 0)
                u_peer.op_write(48'h1234_5678_9000 + 48'h1000 * k, lengths[k], 8'h30 + k, serial);
            else
                u_peer.op_read(48'hABCD_0000_0000 + 48'h1000 * k + 8 * k, lengths[k], 8'h30 + k, serial);
            expect_frame(serial, k);
        end
        wait_frames(7, 40000);

        // duplicate, then a dropped frame and the one after it
        u_peer.duplicate_tx(1);
        u_peer.op_write(48'h0000_0001_0000, 16'd40, 8'h77, serial);
        expect_frame(serial, 7);
        expect_frame(serial, 7);
        wait_frames(9, 10000);
        u_peer.drop_tx(1);
        u_peer.op_read(48'h0000_0002_0000, 16'd512, 8'h78, serial);
        u_peer.op_write(48'h0000_0003_0008, 16'd128, 8'h79, serial);
        expect_frame(serial, 9);
        wait_frames(10, 10000);

        // nothing is acknowledged, so the replay timeout resends every kept
        // frame from the oldest, in order
        for (k = 0; k < 10; k = k + 1) expect_frame(k, k);
        wait_frames(20, 120000);
        #2000;
        compare_log;

        if (u_peer.rx_bad_fcs != 0) begin
            $sformat(message, "%0d frames with a bad FCS", u_peer.rx_bad_fcs);
            fail(message);
        end
        if (peer_errors != 0) begin
            $sformat(message, "peer reported %0d errors", peer_errors);
            fail(message);
        end
        if (setup_min < 1.0 || hold_min < 1.0) begin
            $sformat(message, "pin setup %0.3f ns, hold %0.3f ns, RGMII needs 1.0 ns", setup_min, hold_min);
            fail(message);
        end
        $display("tb_peer_loopback: %0d frames, %0d replayed, pin setup %0.3f ns, hold %0.3f ns, period %0.5f ns",
                 u_peer.log_count, u_peer.tx_replays, setup_min, hold_min, period);
        if (errors == 0) $display("1 passed, 0 failed");
        else $display("0 passed, 1 failed");
        $finish;
    end

endmodule
