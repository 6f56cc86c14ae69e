// ----------------------------------------------------------------------------
// framing_bench.vh  Device and peer parts shared by both framing benches
// ----------------------------------------------------------------------------

    // ========================================================================
    // Clocks, reset and the device
    // ========================================================================

    reg clk = 1'b0;
    always #10 clk = ~clk;

    reg rst_n = 1'b0;

    wire        port_link_up;
    wire        port_drained;
    wire        link_up;
    wire [15:0] rx_frames;
    wire [7:0]  session;
    wire        session_open;
    wire [15:0] bad_frames;
    wire [15:0] dropped_frames;
    wire [15:0] replays;
    wire [15:0] tx_underruns;

    wire [3:0]  awid;
    wire [47:0] awaddr;
    wire [7:0]  awlen;
    wire [2:0]  awsize;
    wire [1:0]  awburst;
    wire [7:0]  awuser;
    wire        awvalid;
    wire        awready;
    wire [63:0] wdata;
    wire [7:0]  wstrb;
    wire        wlast;
    wire        wvalid;
    wire        wready;
    wire [3:0]  bid;
    wire [1:0]  bresp;
    wire        bvalid;
    wire        bready;
    wire [3:0]  arid;
    wire [47:0] araddr;
    wire [7:0]  arlen;
    wire [2:0]  arsize;
    wire [1:0]  arburst;
    wire [7:0]  aruser;
    wire        arvalid;
    wire        arready;
    wire [3:0]  rid;
    wire [63:0] rdata;
    wire [1:0]  rresp;
    wire        rlast;
    wire        rvalid;
    wire        rready;
    wire        mdio;

    pullup (mdio);

    // The bench declares rx_hold, tx_hold, host_decouple, ERROR_LINES,
    // REPLIES_LABEL and CHECK_DEST_BYTE5 ahead of this file.
    shell_rgmii_port #(
        .LINK            (8'd0)
    ) u_port (
        .core_clk        (clk),
        .core_rst_n      (rst_n),
        .eth_tx_clk      (1'b0),
        .eth_tx90_clk    (1'b0),
        .eth_tx_rst_n    (1'b0),
        .eth_tx90_rst_n  (1'b0),
        .eth_rx_clk      (1'b0),
        .eth_rx_rst_n    (1'b0),
        .phy_release     (1'b1),
        .rx_hold         (rx_hold),
        .tx_hold         (tx_hold),
        .link_up         (link_up),
        .rx_frames       (rx_frames),
        .port_link_up    (port_link_up),
        .port_drained    (port_drained),
        .session         (session),
        .session_open    (session_open),
        .bad_frames      (bad_frames),
        .dropped_frames  (dropped_frames),
        .replays         (replays),
        .tx_underruns    (tx_underruns),
        .m_awid          (awid),
        .m_awaddr        (awaddr),
        .m_awlen         (awlen),
        .m_awsize        (awsize),
        .m_awburst       (awburst),
        .m_awuser        (awuser),
        .m_awvalid       (awvalid),
        .m_awready       (awready),
        .m_wdata         (wdata),
        .m_wstrb         (wstrb),
        .m_wlast         (wlast),
        .m_wvalid        (wvalid),
        .m_wready        (wready),
        .m_bid           (bid),
        .m_bresp         (bresp),
        .m_bvalid        (bvalid),
        .m_bready        (bready),
        .m_arid          (arid),
        .m_araddr        (araddr),
        .m_arlen         (arlen),
        .m_arsize        (arsize),
        .m_arburst       (arburst),
        .m_aruser        (aruser),
        .m_arvalid       (arvalid),
        .m_arready       (arready),
        .m_rid           (rid),
        .m_rdata         (rdata),
        .m_rresp         (rresp),
        .m_rlast         (rlast),
        .m_rvalid        (rvalid),
        .m_rready        (rready),
        .rgmii_txc       (),
        .rgmii_tx_ctl    (),
        .rgmii_txd       (),
        .rgmii_rx_ctl    (1'b0),
        .rgmii_rxd       (4'd0),
        .rgmii_mdc       (),
        .rgmii_mdio      (mdio),
        .rgmii_phy_rst_n ()
    );

    // The subsystem decouples the port a few cycles after link_up falls and
    // answers nothing while it is decoupled.
    reg [3:0] down_pipe = 4'hF;
    always @(posedge clk) down_pipe <= {down_pipe[2:0], !port_link_up};
    wire decoupled = down_pipe[3] || !port_link_up && down_pipe[2] || host_decouple;

    tb_axi_memory #(.PENDING(16), .TENANT_PORT(1)) u_mem (
        .clk       (clk),
        .rst_n     (rst_n),
        .decoupled (decoupled),
        .drained   (port_drained),
        .s_awid    (awid),
        .s_awaddr  (awaddr),
        .s_awlen   (awlen),
        .s_awsize  (awsize),
        .s_awburst (awburst),
        .s_awuser  (awuser),
        .s_awvalid (awvalid && !decoupled),
        .s_awready (awready),
        .s_wdata   (wdata),
        .s_wstrb   (wstrb),
        .s_wlast   (wlast),
        .s_wvalid  (wvalid && !decoupled),
        .s_wready  (wready),
        .s_bid     (bid),
        .s_bresp   (bresp),
        .s_bvalid  (bvalid),
        .s_bready  (bready),
        .s_arid    (arid),
        .s_araddr  (araddr),
        .s_arlen   (arlen),
        .s_arsize  (arsize),
        .s_arburst (arburst),
        .s_aruser  (aruser),
        .s_arvalid (arvalid && !decoupled),
        .s_arready (arready),
        .s_rid     (rid),
        .s_rdata   (rdata),
        .s_rresp   (rresp),
        .s_rlast   (rlast),
        .s_rvalid  (rvalid),
        .s_rready  (rready)
    );

    // ========================================================================
    // Checks
    // ========================================================================

    integer errors = 0;

    // An ERROR_LINES of 0 shows every error.
    task fail;
        input [8*96-1:0] what;
        begin
            if (ERROR_LINES == 0 || errors < ERROR_LINES) $display("ERROR %0d ns: %0s", $time, what);
            errors = errors + 1;
        end
    endtask

    // ========================================================================
    // Peer state
    // ========================================================================

    localparam OPS  = 1024;
    localparam KEPT = 64;

    reg  [7:0]  p_session;
    reg         p_open;
    reg         p_can_send;
    reg  [15:0] p_tx_seq;
    reg  [15:0] p_acked;
    reg  [15:0] p_rx_expected;
    reg         p_ack_owed;
    reg  [15:0] p_received;
    integer     p_credit;
    reg  [15:0] p_issue;
    reg  [15:0] p_write_seq;
    reg         p_write_held;
    reg         p_write_open;

    // operations of the current session, by sequence number modulo OPS
    reg  [1:0]  op_kind     [0:OPS-1];
    reg  [47:0] op_addr     [0:OPS-1];
    reg  [15:0] op_length   [0:OPS-1];
    integer     op_copy     [0:OPS-1];   // receive queue number of the first good copy
    integer     op_freed_ns [0:OPS-1];   // AR handshake or last W beat, 0 before

    // frames kept for replay, by sequence number modulo KEPT
    reg  [7:0]  kept_byte    [0:KEPT*1100-1];
    integer     kept_len     [0:KEPT-1];
    integer     kept_sent_ns [0:KEPT-1];

    // shadow of the tenant memory in 8-byte words, with words of unknown value
    reg  [63:0] shadow  [0:8191];
    reg         unknown [0:8191];

    reg         auto_sync_ack;

    // observations
    integer     syncs_seen;
    reg  [7:0]  sync_session;
    reg  [7:0]  sync_last;
    reg  [15:0] sync_next;
    reg  [15:0] sync_issued;
    integer     replies_seen;
    integer     old_session_frames;
    integer     peer_replays;

    integer     k;

    // p_credit starts at the bench's own value
    initial begin
        p_session     = 8'd0;
        p_open        = 1'b0;
        p_can_send    = 1'b0;
        p_tx_seq      = 16'd0;
        p_acked       = 16'd0;
        p_rx_expected = 16'd0;
        p_ack_owed    = 1'b0;
        p_received    = 16'd0;
        p_issue       = 16'd0;
        p_write_seq   = 16'd0;
        p_write_held  = 1'b0;
        p_write_open  = 1'b0;
        auto_sync_ack = 1'b1;
        syncs_seen    = 0;
        replies_seen  = 0;
        old_session_frames = 0;
        peer_replays  = 0;
        for (k = 0; k < 8192; k = k + 1) begin
            shadow[k]  = 64'd0;
            unknown[k] = 1'b0;
        end
    end

    // ========================================================================
    // Peer transmit
    // ========================================================================

    task put_mac_header;
        begin
            u_port.u_mac.rx_put(8'h02); u_port.u_mac.rx_put(8'h00); u_port.u_mac.rx_put(8'h00);
            u_port.u_mac.rx_put(8'h00); u_port.u_mac.rx_put(8'h00); u_port.u_mac.rx_put(8'h00);
            u_port.u_mac.rx_put(8'h02); u_port.u_mac.rx_put(8'h00); u_port.u_mac.rx_put(8'h00);
            u_port.u_mac.rx_put(8'h00); u_port.u_mac.rx_put(8'h02); u_port.u_mac.rx_put(8'h00);
            u_port.u_mac.rx_put(8'h88); u_port.u_mac.rx_put(8'hB5);
        end
    endtask

    // header-only frame: ACK, SYNC_ACK, RESTART, or any code for the checks
    task send_control;
        input [7:0]  frame_session;
        input [3:0]  opcode;
        input [15:0] ack;
        integer      n;
        begin
            put_mac_header;
            u_port.u_mac.rx_put(frame_session);
            u_port.u_mac.rx_put({opcode, 4'd0});
            u_port.u_mac.rx_put(8'd0); u_port.u_mac.rx_put(8'd0);
            u_port.u_mac.rx_put(ack[15:8]); u_port.u_mac.rx_put(ack[7:0]);
            for (n = 0; n < 40; n = n + 1) u_port.u_mac.rx_put(8'd0);
            u_port.u_mac.rx_end(1'b1);
        end
    endtask

    // Ethernet and operation header of the next frame, kept for replay
    task keep_header;
        input        is_write;
        input [47:0] addr;
        input [15:0] length;
        input [7:0]  tag;
        input [7:0]  stream;
        integer      n;
        integer      base;
        begin
            base = (p_tx_seq % KEPT) * 1100;
            for (n = 0; n < 14; n = n + 1) kept_byte[base + n] = 8'h00;
            kept_byte[base + 0]  = 8'h02;
            kept_byte[base + 6]  = 8'h02;
            kept_byte[base + 10] = 8'h02;
            kept_byte[base + 12] = 8'h88;
            kept_byte[base + 13] = 8'hB5;
            kept_byte[base + 14] = p_session;
            kept_byte[base + 15] = is_write ? 8'h20 : 8'h10;
            kept_byte[base + 16] = p_tx_seq[15:8];
            kept_byte[base + 17] = p_tx_seq[7:0];
            kept_byte[base + 20] = tag;
            kept_byte[base + 21] = stream;
            for (n = 0; n < 6; n = n + 1) kept_byte[base + 22 + n] = addr[47 - 8*n -: 8];
            kept_byte[base + 28] = length[15:8];
            kept_byte[base + 29] = length[7:0];
        end
    endtask

    // zero padding up to the 60-byte minimum frame
    task pad_kept;
        input integer index;
        begin
            while (kept_len[index] < 60) begin
                kept_byte[index * 1100 + kept_len[index]] = 8'h00;
                kept_len[index] = kept_len[index] + 1;
            end
        end
    endtask

    // A kept frame goes out with the acknowledge of the moment patched in.
    task put_kept;
        input [15:0] seq;
        input        good;
        integer      n;
        integer      base;
        begin
            base = (seq % KEPT) * 1100;
            kept_byte[base + 18] = p_rx_expected[15:8];
            kept_byte[base + 19] = p_rx_expected[7:0];
            for (n = 0; n < kept_len[seq % KEPT]; n = n + 1) u_port.u_mac.rx_put(kept_byte[base + n]);
            u_port.u_mac.rx_end(good);
            kept_sent_ns[seq % KEPT] = $time;
            if (good && op_copy[seq % OPS] < 0) op_copy[seq % OPS] = u_port.u_mac.rx_tail - 1;
        end
    endtask

    // ========================================================================
    // Peer receive
    // ========================================================================

    reg  [7:0]  f_byte [0:2047];
    integer     f_len;
    integer     f_start_ns;
    reg  [7:0]  f_session;
    reg  [3:0]  f_opcode;
    reg  [3:0]  f_status;
    reg  [15:0] f_seq;
    reg  [15:0] f_ack;
    reg  [7:0]  f_tag;
    reg  [7:0]  f_stream;
    reg  [15:0] f_received;
    reg  [15:0] f_credit;
    reg  [15:0] f_length;
    integer     n;
    integer     w;
    reg  [63:0] word;

    // head frame of the MAC's transmit queue
    task take_frame;
        begin
            f_len      = u_port.u_mac.tx_length(0);
            f_start_ns = u_port.u_mac.tx_time(0);
            for (n = 0; n < f_len && n < 2048; n = n + 1) f_byte[n] = u_port.u_mac.tx_byte(n);
            u_port.u_mac.tx_pop;
            if (f_len < 30 || f_byte[0] != 8'h02 || f_byte[4] != 8'h01 || CHECK_DEST_BYTE5 && f_byte[5] != 8'h00 ||
                f_byte[6] != 8'h02 || f_byte[12] != 8'h88 || f_byte[13] != 8'hB5) begin
                fail("frame from the FPGA with a bad Ethernet header");
            end

            f_session  = f_byte[14];
            f_opcode   = f_byte[15][7:4];
            f_status   = f_byte[15][3:0];
            f_seq      = {f_byte[16], f_byte[17]};
            f_ack      = {f_byte[18], f_byte[19]};
            f_tag      = f_byte[20];
            f_stream   = f_byte[21];
            f_received = {f_byte[22], f_byte[23]};
            f_credit   = {f_byte[24], f_byte[25]};
            f_length   = {f_byte[28], f_byte[29]};
        end
    endtask

    task note_sync;
        begin
            syncs_seen   = syncs_seen + 1;
            sync_session = f_session;
            sync_last    = f_tag;
            sync_next    = f_ack;
            sync_issued  = f_received;
            if (f_len != 30) fail("SYNC is not 30 bytes");
        end
    endtask

    // peer side of the session that the SYNC opens
    task open_session;
        input integer credit;
        begin
            p_session     = f_session;
            p_open        = 1'b1;
            p_can_send    = 1'b0;
            p_tx_seq      = 16'd0;
            p_acked       = 16'd0;
            p_rx_expected = 16'd0;
            p_ack_owed    = 1'b0;
            p_received    = 16'd0;
            p_credit      = credit;
            p_issue       = 16'd0;
            p_write_held  = 1'b0;
            p_write_open  = 1'b0;
        end
    endtask

    // ========================================================================
    // Waits
    // ========================================================================

    task wait_us;
        input integer us;
        begin
            #(us * 1000);
        end
    endtask

    task wait_replies;
        input integer timeout_us;
        integer t;
        begin
            t = 0;
            while (p_rx_expected != p_tx_seq && t < timeout_us * 50) begin
                @(posedge clk);
                t = t + 1;
            end
            if (p_rx_expected != p_tx_seq) begin
                $display("  %0s %0d of %0d", REPLIES_LABEL, p_rx_expected, p_tx_seq);
                fail("replies missing");
            end
        end
    endtask

    task wait_open;
        input integer timeout_us;
        integer t;
        begin
            t = 0;
            while (!(p_can_send && session_open) && t < timeout_us * 50) begin
                @(posedge clk);
                t = t + 1;
            end
            if (!p_can_send || !session_open) fail("session did not open");
        end
    endtask
