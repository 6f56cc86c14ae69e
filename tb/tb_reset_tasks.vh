// ----------------------------------------------------------------------------
// tb_reset_tasks.vh  Probes and helpers of the reset tests
// ----------------------------------------------------------------------------

    // ========================================================================
    // Planted bench errors
    // ========================================================================

    // +plant=NAME changes one expectation or stimulus of a reset test, so that
    // the check it names is seen to fail. The names never begin with "pa" or
    // "fault", which the reference model matches as prefixes.
    reg [8*32-1:0] reset_plant;

    initial if (!$value$plusargs("plant=%s", reset_plant)) reset_plant = "";

    function planted(input [8*32-1:0] name);
        planted = reset_plant == name;
    endfunction

    // ========================================================================
    // Probes
    // ========================================================================

    localparam [19:0] R_USB_RESET   = 20'h12008;
    localparam real   CORE_NS       = 20.0;
    localparam real   ETH_TX_NS     = 8.0;

    wire        probe_core_rst_n = dut.core_rst_n;
    wire        probe_usb_rst_n  = dut.usb_rst_n;
    wire        probe_hm_valid   = dut.hm_valid;
    wire        probe_hm_ready   = dut.hm_ready;
    wire        probe_hm_write   = dut.hm_write;
    wire        probe_hm_rvalid  = dut.hm_rvalid;
    wire        probe_hm_rlast   = dut.hm_rlast;
    wire        probe_hm_dvalid  = dut.hm_dvalid;

    // ========================================================================
    // Host memory port and usb reset watch
    // ========================================================================

    reg         host_watch;
    reg         host_no_issue;
    reg         host_block_on_fall;
    reg         host_count_returns;
    integer     host_reads_issued;
    integer     host_reads_returned;
    integer     host_writes_issued;
    integer     host_writes_done;
    integer     host_issued_blocked;

    integer     usb_reset_falls;
    integer     usb_reset_rises;
    real        usb_reset_fall_time;
    real        usb_reset_rise_time;
    integer     usb_reset_edges;
    integer     usb_pin_errors;
    integer     usb_reads_at_fall;
    integer     usb_down_at_fall;
    integer     usb_down_first_edge;
    integer     usb_down_at_rise;
    reg         usb_oe_armed;
    real        usb_oe_time;

    initial begin
        host_watch          = 1'b0;
        host_no_issue       = 1'b0;
        host_block_on_fall  = 1'b0;
        host_count_returns  = 1'b1;
        host_reads_issued   = 0;
        host_reads_returned = 0;
        host_writes_issued  = 0;
        host_writes_done    = 0;
        host_issued_blocked = 0;
        usb_reset_falls     = 0;
        usb_reset_rises     = 0;
        usb_reset_edges     = 0;
        usb_pin_errors      = 0;
        usb_oe_armed        = 1'b0;
    end

    // A command is offered when hm_valid rises or stays high after a
    // handshake. An offer that waits for hm_ready is taken later.
    reg         host_offer_waiting;
    reg         host_waiting_at_fall;

    initial host_offer_waiting = 1'b0;

    always @(posedge core_clk)
        if (host_watch) begin
            if (probe_hm_valid && !host_offer_waiting && !probe_hm_write && host_no_issue)
                host_issued_blocked = host_issued_blocked + 1;
            host_offer_waiting = probe_hm_valid && !probe_hm_ready;
            if (probe_hm_valid && probe_hm_ready) begin
                if (probe_hm_write)
                    host_writes_issued = host_writes_issued + 1;
                else
                    host_reads_issued = host_reads_issued + 1;
            end
            if (probe_hm_rvalid && probe_hm_rlast && host_count_returns)
                host_reads_returned = host_reads_returned + 1;
            if (probe_hm_dvalid) host_writes_done = host_writes_done + 1;
        end

    always @(negedge probe_usb_rst_n)
        if (host_watch) begin
            if (host_block_on_fall) host_no_issue = 1'b1;
            if (planted("usb_returned")) host_count_returns = 1'b0;
            usb_reset_falls      = usb_reset_falls + 1;
            usb_reset_fall_time  = $realtime;
            usb_reset_edges      = 0;
            usb_reads_at_fall    = host_reads_issued - host_reads_returned;
            usb_down_at_fall     = u_usb.words_down;
            host_waiting_at_fall = host_offer_waiting;
        end

    always @(posedge probe_usb_rst_n)
        if (host_watch) begin
            usb_reset_rises     = usb_reset_rises + 1;
            usb_reset_rise_time = $realtime;
            usb_down_at_rise    = u_usb.words_down;
            usb_oe_armed        = 1'b1;
        end

    real        core_release_time;

    always @(posedge probe_core_rst_n) core_release_time = $realtime;

    // A word that the device offers at the first usb_clk edge of the reset
    // can still be taken, because the pins rise only at that edge.
    always @(posedge usb_clk)
        if (host_watch && !probe_usb_rst_n) begin
            usb_reset_edges = usb_reset_edges + 1;
            if (usb_reset_edges == 1) usb_down_first_edge = u_usb.words_down;
        end

    // pins high from the first usb_clk edge of the reset
    always @(negedge usb_clk)
        if (host_watch && !probe_usb_rst_n && usb_reset_edges > 0 &&
            !(usb_rd_n === 1'b1 && usb_wr_n === 1'b1 && usb_oe_n === 1'b1))
            usb_pin_errors = usb_pin_errors + 1;

    always @(negedge usb_oe_n)
        if (usb_oe_armed) begin
            usb_oe_time  = $realtime;
            usb_oe_armed = 1'b0;
        end

    // ========================================================================
    // Tenant progress
    // ========================================================================

    // Longest time without a completed beat on each engine port, and the
    // beats completed, inside a window.
    reg         progress_watch;
    reg  [63:0] progress_last  [0:7];
    reg  [63:0] progress_gap   [0:7];
    integer     progress_start [0:7];
    integer     progress_baseline [0:7];
    integer     progress_port;

    initial progress_watch = 1'b0;

    always @(posedge core_clk)
        if (progress_watch)
            for (progress_port = 2; progress_port < 8; progress_port = progress_port + 1)
                if ((probe_rvalid[progress_port] && probe_rready[progress_port]) ||
                    (probe_bvalid[progress_port] && probe_bready[progress_port])) begin
                    if ($time - progress_last[progress_port] > progress_gap[progress_port])
                        progress_gap[progress_port] = $time - progress_last[progress_port];
                    progress_last[progress_port] = $time;
                end

    task progress_begin;
        integer p;
        begin
            for (p = 2; p < 8; p = p + 1) begin
                progress_last[p]  = $time;
                progress_gap[p]   = 64'd0;
                progress_start[p] = port_beats[p];
            end
            progress_watch = 1'b1;
        end
    endtask

    // Every engine port must move at least a quarter of its baseline rate
    // through the window, the bound host_stall_under_load uses.
    task progress_end(input [8*24-1:0] what, input integer window_ns, input integer baseline_ns);
        integer    p;
        integer    moved;
        integer    worst_gap;
        reg [63:0] moved_scaled;
        reg [63:0] needed_scaled;
        begin
            progress_watch = 1'b0;
            worst_gap = 0;
            for (p = 2; p < 8; p = p + 1) begin
                if ($time - progress_last[p] > progress_gap[p]) progress_gap[p] = $time - progress_last[p];
                if (progress_gap[p] > worst_gap) worst_gap = progress_gap[p];
                moved = port_beats[p] - progress_start[p];
                moved_scaled  = 64'd4 * moved * baseline_ns;
                needed_scaled = 64'd1 * progress_baseline[p] * window_ns * (planted("usb_progress_bound") ? 64 : 1);
                if (moved_scaled < needed_scaled) begin
                    $sformat(message, "[progress] port %0d moved %0d beats in %0d ns %0s, %0d in %0d ns before",
                             p, moved, window_ns, what, progress_baseline[p], baseline_ns);
                    error(message);
                end
            end
            $sformat(message, "%0s: %0d ns window, longest gap between completed beats on a port %0d ns",
                     what, window_ns, worst_gap);
            note(message);
        end
    endtask

    task progress_measure_baseline(input integer window_ns);
        integer p;
        integer worst_gap;
        begin
            progress_begin;
            wait_ns(window_ns);
            progress_watch = 1'b0;
            worst_gap = 0;
            for (p = 2; p < 8; p = p + 1) begin
                progress_baseline[p] = port_beats[p] - progress_start[p];
                if ($time - progress_last[p] > progress_gap[p]) progress_gap[p] = $time - progress_last[p];
                if (progress_gap[p] > worst_gap) worst_gap = progress_gap[p];
            end
            $sformat(message, "baseline: %0d ns window, longest gap between completed beats on a port %0d ns",
                     window_ns, worst_gap);
            note(message);
        end
    endtask

    // ========================================================================
    // Raw USB packets
    // ========================================================================

    // These run with usb_lock held, beside the host operation server.
    task raw_receive(output [31:0] word, output ok, input integer timeout_ns);
        real start;
        begin
            start = $realtime;
            while (u_usb.up_count(0) == 0 && $realtime - start < timeout_ns) @(posedge usb_clk);
            ok = u_usb.up_count(0) != 0;
            if (ok) u_usb.receive_word(word);
            else    word = 32'hFFFF_FFFF;
        end
    endtask

    task raw_expect(input [31:0] expected, input [8*40-1:0] what, input integer timeout_ns);
        reg [31:0] word;
        reg        ok;
        begin
            raw_receive(word, ok, timeout_ns);
            if (!ok) begin
                $sformat(message, "[usb order] no word arrived for %0s (expected %h)", what, expected);
                error(message);
            end else if (word != expected) begin
                $sformat(message, "[usb order] %0s: received %h, expected %h", what, word, expected);
                error(message);
            end
        end
    endtask

    // the words the device still holds, oldest first
    localparam       HELD_MAX   = 2048;
    localparam       USB_DEPTH  = 16384;
    localparam       CUT_CHUNKS = 64;
    localparam [7:0] CUT_COUNT  = CUT_CHUNKS;
    reg  [31:0] held_word [0:HELD_MAX-1];
    integer     held_count;

    task held_snapshot;
        integer i;
        begin
            held_count = (u_usb.down_tail - u_usb.down_head + USB_DEPTH) % USB_DEPTH;
            if (held_count > HELD_MAX) held_count = HELD_MAX;
            for (i = 0; i < held_count; i = i + 1)
                held_word[i] = u_usb.down_word[(u_usb.down_head + i) % USB_DEPTH];
        end
    endtask

    // A word left in the device is read later as a packet header. Data words
    // shaped as NOP headers {16'h0000, tag} are answered by a copy of
    // themselves, so the host can tell which of them were read as packets.
    function [31:0] nop_data_word(input integer index);
        nop_data_word = {16'h0000, 1'b1, index[14:0]};
    endfunction

    // ========================================================================
    // usb reset timing
    // ========================================================================

    task usb_reset_window_check(input real t0, input [15:0] delay);
        real cycles;
        begin
            cycles = (usb_reset_fall_time - t0) / CORE_NS;
            if (cycles < delay + 3 || cycles > delay + 10) begin
                $sformat(message, "[usb start] the usb reset started %0.1f core cycles after T0, D is %0d",
                         cycles, delay);
                error(message);
            end
        end
    endtask

    task usb_reset_end_check(input integer pin_errors_before);
        real cycles;
        begin
            cycles = (usb_reset_rise_time - usb_reset_fall_time) / CORE_NS;
            if (cycles < (planted("usb_length") ? 300.0 : 256.0) || cycles > 257.5) begin
                $sformat(message, "[usb length] the usb reset lasted %0.2f core cycles", cycles);
                error(message);
            end
            if (usb_pin_errors != pin_errors_before) begin
                $sformat(message, "[usb pins] usb_rd_n, usb_wr_n or usb_oe_n low at %0d usb_clk edges of the reset",
                         usb_pin_errors - pin_errors_before);
                error(message);
            end
            if (usb_down_at_rise != usb_down_first_edge) begin
                $sformat(message, "[usb pins] the FPGA read %0d words from the device after the first usb_clk edge of the reset",
                         usb_down_at_rise - usb_down_first_edge);
                error(message);
            end
        end
    endtask

    task usb_reset_wait_start(input integer falls_before, input real t0, input [15:0] delay, output started);
        begin
            while (usb_reset_falls == falls_before && $realtime - t0 < (delay + 40) * CORE_NS + 2000.0)
                @(posedge core_clk);
            started = usb_reset_falls != falls_before;
            if (!started) error("[usb start] the usb reset did not start");
        end
    endtask

    task usb_reset_wait_end(input integer rises_before);
        real start;
        begin
            start = $realtime;
            while (usb_reset_rises == rises_before && $realtime - start < 20000.0) @(posedge core_clk);
            if (usb_reset_rises == rises_before) error("[usb length] the usb reset did not end");
        end
    endtask

    // ========================================================================
    // PLL loss pin watch
    // ========================================================================

    // While pin_watch is set, every edge of usb_clk samples the pins that a
    // loss must hold. The window opens 61 ns (three core cycles) after LOCK
    // falls and closes when it rises.
    reg         pin_watch;
    reg  [7:0]  pin_led_mask;
    reg  [7:0]  pin_led_value;
    reg         pin_sdram_idle;
    reg         pin_tx_low;
    reg         pin_usb_idle;
    integer     pin_led_errors;
    integer     pin_sdram_errors;
    integer     pin_tx_errors;
    integer     pin_usb_errors;
    reg  [7:0]  pin_led_seen;

    initial begin
        pin_watch      = 1'b0;
        pin_led_mask   = 8'd0;
        pin_led_value  = 8'd0;
        pin_sdram_idle = 1'b0;
        pin_tx_low     = 1'b0;
        pin_usb_idle   = 1'b0;
    end

    task pin_watch_clear;
        begin
            pin_led_errors   = 0;
            pin_sdram_errors = 0;
            pin_tx_errors    = 0;
            pin_usb_errors   = 0;
            pin_led_seen     = 8'd0;
        end
    endtask

    always @(usb_clk)
        if (pin_watch) begin
            if ((leds & pin_led_mask) !== (pin_led_value & pin_led_mask)) begin
                pin_led_errors = pin_led_errors + 1;
                pin_led_seen   = leds;
            end
            if (pin_sdram_idle &&
                !(sdram0_cke === 1'b0 && sdram0_cs_n === 1'b1 && sdram1_cke === 1'b0 && sdram1_cs_n === 1'b1))
                pin_sdram_errors = pin_sdram_errors + 1;
            if (pin_tx_low &&
                !(rgmii0_txc === 1'b0 && rgmii0_tx_ctl === 1'b0 && rgmii0_txd === 4'd0 &&
                  rgmii1_txc === 1'b0 && rgmii1_tx_ctl === 1'b0 && rgmii1_txd === 4'd0))
                pin_tx_errors = pin_tx_errors + 1;
            if (pin_usb_idle && !(usb_rd_n === 1'b1 && usb_oe_n === 1'b1))
                pin_usb_errors = pin_usb_errors + 1;
        end

    // TXC edges: none inside the window, and the first one after LOCK rises
    reg         txc_armed;
    real        txc_resume_time [0:1];

    initial txc_armed = 1'b0;

    always @(rgmii0_txc) begin
        if (pin_watch && pin_tx_low) pin_tx_errors = pin_tx_errors + 1;
        if (txc_armed && txc_resume_time[0] < 0.0) txc_resume_time[0] = $realtime;
    end

    always @(rgmii1_txc) begin
        if (pin_watch && pin_tx_low) pin_tx_errors = pin_tx_errors + 1;
        if (txc_armed && txc_resume_time[1] < 0.0) txc_resume_time[1] = $realtime;
    end

    // ========================================================================
    // RGMII transmit frame decoder
    // ========================================================================

    // TXD[3:0] at the rising edge of TXC and TXD[7:4] at the falling edge,
    // TX_EN on TX_CTL at the rising edge. A frame is good when its preamble
    // ends in 0xD5 and the CRC over the bytes after it, FCS included, leaves
    // the residue 0xDEBB20E3.
    integer     tx_frames     [0:1];
    integer     tx_good       [0:1];
    integer     tx_bad        [0:1];
    real        tx_start_time [0:1];
    real        tx_end_time   [0:1];
    real        tx_good_time  [0:1];
    reg         tx_in_frame   [0:1];
    reg         tx_after_sfd  [0:1];
    reg  [3:0]  tx_low        [0:1];
    reg  [31:0] tx_crc        [0:1];
    integer     tx_bytes      [0:1];

    task tx_decoder_clear;
        integer link;
        begin
            for (link = 0; link < 2; link = link + 1) begin
                tx_frames[link]     = 0;
                tx_good[link]       = 0;
                tx_bad[link]        = 0;
                tx_start_time[link] = -1.0;
                tx_end_time[link]   = -1.0;
                tx_good_time[link]  = -1.0;
                tx_in_frame[link]   = 1'b0;
                tx_after_sfd[link]  = 1'b0;
            end
        end
    endtask

    initial tx_decoder_clear;

    function [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer    k;
        reg [31:0] c;
        begin
            c = crc ^ {24'd0, data};
            for (k = 0; k < 8; k = k + 1)
                c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
            crc_byte = c;
        end
    endfunction

    task tx_rising(input integer link, input ctl, input [3:0] txd);
        reg good;
        begin
            if (ctl && !tx_in_frame[link]) begin
                tx_in_frame[link]   = 1'b1;
                tx_after_sfd[link]  = 1'b0;
                tx_crc[link]        = 32'hFFFF_FFFF;
                tx_bytes[link]      = 0;
                tx_frames[link]     = tx_frames[link] + 1;
                tx_start_time[link] = $realtime;
            end else if (!ctl && tx_in_frame[link]) begin
                tx_in_frame[link] = 1'b0;
                tx_end_time[link] = $realtime;
                good = tx_after_sfd[link] &&
                       tx_crc[link] == (planted("pll_frame_crc") ? 32'h2144_DF1C : 32'hDEBB_20E3);
                if (good) begin
                    tx_good[link]      = tx_good[link] + 1;
                    tx_good_time[link] = $realtime;
                end else
                    tx_bad[link] = tx_bad[link] + 1;
            end
            tx_low[link] = txd;
        end
    endtask

    task tx_falling(input integer link, input [3:0] txd);
        reg [7:0] data;
        begin
            if (tx_in_frame[link]) begin
                data = {txd, tx_low[link]};
                if (tx_after_sfd[link]) begin
                    tx_crc[link]   = crc_byte(tx_crc[link], data);
                    tx_bytes[link] = tx_bytes[link] + 1;
                end else if (data == 8'hD5)
                    tx_after_sfd[link] = 1'b1;
            end
        end
    endtask

    reg tx_decode_on;

    initial tx_decode_on = 1'b0;

    always @(posedge rgmii0_txc) if (tx_decode_on) tx_rising(0, rgmii0_tx_ctl, rgmii0_txd);
    always @(negedge rgmii0_txc) if (tx_decode_on) tx_falling(0, rgmii0_txd);
    always @(posedge rgmii1_txc) if (tx_decode_on) tx_rising(1, rgmii1_tx_ctl, rgmii1_txd);
    always @(negedge rgmii1_txc) if (tx_decode_on) tx_falling(1, rgmii1_txd);

    // ========================================================================
    // Register snapshots
    // ========================================================================

    // The registers a loss of lock is checked on, with their reset values.
    // Counters and status bits that traffic moves are left out here and
    // checked where their value is known.
    localparam SNAP_MAX = 64;
    reg  [19:0] snap_address [0:SNAP_MAX-1];
    reg  [31:0] snap_mask    [0:SNAP_MAX-1];
    reg  [31:0] snap_reset   [0:SNAP_MAX-1];
    reg  [31:0] snap_before  [0:SNAP_MAX-1];
    reg  [31:0] snap_status  [0:SNAP_MAX-1];
    integer     snap_count;

    task snap_add(input [19:0] address, input [31:0] mask, input [31:0] reset_value);
        begin
            snap_address[snap_count] = address;
            snap_mask[snap_count]    = mask;
            snap_reset[snap_count]   = reset_value;
            snap_status[snap_count]  = 32'd0;
            snap_count = snap_count + 1;
        end
    endtask

    // Status bits are compared with their value before a loss but not with
    // their reset value, because the link sets them again soon after a core
    // reset. The tests check them against the peer instead.
    task snap_add_status(input [19:0] address, input [31:0] mask, input [31:0] status_bits);
        begin
            snap_add(address, mask, 32'd0);
            snap_status[snap_count - 1] = status_bits;
        end
    endtask

    task snap_list;
        integer i;
        begin
            snap_count = 0;
            snap_add(R_ID,                    32'hFFFF_FFFF, 32'hBA4B_0100);
            snap_add(R_CONFIG,                32'hFFFF_FFFF, 32'h001B_0D07);
            snap_add(R_SHELL_ID,              32'hFFFF_FFFF, 32'h5E11_0100);
            snap_add(R_INV_VA_LO,             32'hFFFF_FFFF, 32'd0);
            snap_add(R_INV_VA_HI,             32'hFFFF_FFFF, 32'd0);
            snap_add(R_INV_STATUS,            32'hFFFF_FFFF, 32'd0);
            snap_add(R_CHAN_CTRL,             32'hFFFF_FFFF, 32'd0);
            snap_add(20'h01004,               32'hFFFF_FFFF, 32'd0);
            snap_add(20'h01008,               32'hFFFF_FFFF, 32'd0);
            snap_add(R_RGMII0,                32'hFFFF_FFFD, 32'd0);
            snap_add(R_RGMII1,                32'hFFFF_FFFD, 32'd0);
            snap_add_status(R_RGMII0 + 20'h08, 32'hFFFF_FDFF, 32'h0000_01FF);
            snap_add_status(R_RGMII1 + 20'h08, 32'hFFFF_FDFF, 32'h0000_01FF);
            snap_add(R_USB_RESET,             32'hFFFF_FFFF, 32'd0);
            for (i = 0; i < 8; i = i + 1) begin
                snap_add(R_PORT_BASE + 20'h20 * i,        32'hFFFF_FFFF, 32'd0);
                snap_add(R_PORT_BASE + 20'h20 * i + 8,    32'hFFFF_FFFF, 32'd16);
            end
            for (i = 0; i < 6; i = i + 1) begin
                snap_add(R_SMR_BASE + 8 * i,              32'hFFFF_FFFF, 32'd0);
                snap_add(R_CTX_BASE + 20'h40 * (i + 2),   32'hFFFF_FFFF, 32'd0);
                snap_add(R_CTX_BASE + 20'h40 * (i + 2) + 4, 32'hFFFF_FFFF, 32'd0);
                snap_add(engine_address(i, E_CTRL),       32'hFFFF_FFFF, 32'd0);
            end
            snap_add(engine_address(0, E_BASE_LO),     32'hFFFF_FFFF, 32'd0);
            snap_add(engine_address(0, E_STRIDE),      32'hFFFF_FFFF, 32'd0);
            snap_add(engine_address(5, E_SEED),        32'hFFFF_FFFF, 32'd0);
            snap_add(engine_address(5, E_OUTSTANDING), 32'hFFFF_FFFF, 32'd0);
        end
    endtask

    task snap_take;
        integer i;
        begin
            for (i = 0; i < snap_count; i = i + 1) host_reg_read(snap_address[i], snap_before[i]);
        end
    endtask

    // the registers that read as before, or their reset values
    task snap_compare(input to_reset, output integer differ);
        integer    i;
        reg [31:0] value;
        reg [31:0] expected;
        reg [31:0] mask;
        begin
            differ = 0;
            for (i = 0; i < snap_count; i = i + 1) begin
                host_reg_read(snap_address[i], value);
                expected = to_reset ? snap_reset[i] : snap_before[i];
                mask     = to_reset ? snap_mask[i] & ~snap_status[i] : snap_mask[i];
                if ((value & mask) != (expected & mask)) begin
                    differ = differ + 1;
                    $sformat(message, "[registers] %h reads %h, expected %h (%0s)", snap_address[i], value,
                             expected, to_reset ? "reset value" : "value before the loss");
                    error(message);
                end
            end
        end
    endtask

    // Registers of the subsystem and shell given values other than their
    // reset values, beside the engine load.
    task registers_mark;
        integer i;
        begin
            host_reg_write(R_INV_VA_LO, 32'h5A5A_5000);
            host_reg_write(R_INV_VA_HI, 32'h0000_1234);
            host_reg_write(20'h01004, 32'h0000_0085);
            host_reg_write(20'h01008, 32'h0000_0123);
            host_reg_write(R_RGMII0, 32'h1);
            host_reg_write(R_RGMII1, 32'h1);
            for (i = 0; i < 8; i = i + 1)
                port_write(i, 8'h08, 32'd20 + i);
        end
    endtask

    task snap_expect(input [19:0] address, input [31:0] expected);
        reg [31:0] value;
        begin
            host_reg_read(address, value);
            if (value != expected) begin
                $sformat(message, "[registers] %h reads %h, expected %h", address, value, expected);
                error(message);
            end
        end
    endtask

    // ========================================================================
    // Writes cut by the core reset
    // ========================================================================

    // A chunk not done when the core reset starts may be partly written, so
    // every word with a write in flight is left undefined. A pending count
    // above one stops the DRAM monitor from checking the data written there,
    // and these words are not read again before they are set by the
    // backdoor.
    task shadow_inflight_undefined(output integer words);
        integer index;
        begin
            words = 0;
            for (index = 0; index < MEM_WORDS; index = index + 1)
                if (shadow_pending[index] != 0) begin
                    shadow_pending[index] = shadow_pending[index] + 8'd64;
                    words = words + 1;
                end
        end
    endtask

    // ========================================================================
    // USB_RESET with the host idle
    // ========================================================================

    // The host sends nothing until the reset has ended.
    task usb_reset_idle(input [15:0] delay);
        reg [15:0] tag;
        begin
            usb_acquire;
            tag = usb_tag;
            u_usb.send_word({OP_REG_WRITE, 4'd0, 8'd0, tag});
            u_usb.send_word({12'd0, R_USB_RESET});
            u_usb.send_word({1'b1, 15'd0, delay});
            raw_expect({OP_REG_WRITE, 4'd0, 8'd0, tag}, "the USB_RESET write", 10000);
            usb_release;
            wait_ns((delay + 10 + 256) * 20 + 2000);
        end
    endtask

    // ========================================================================
    // Link sessions and replays across a loss
    // ========================================================================

    wire [1:0]  probe_replay_event = {dut.u_rgmii1.u_framing.u_transmit.replay_event,
                                      dut.u_rgmii0.u_framing.u_transmit.replay_event};
    wire [1:0]  probe_replay_kept  = {dut.u_rgmii1.u_framing.u_transmit.kept,
                                      dut.u_rgmii0.u_framing.u_transmit.kept};

    // first replay that each link starts while replay_watch is set
    reg         replay_watch;
    real        replay_first [0:1];

    initial begin
        replay_watch    = 1'b0;
        replay_first[0] = -1.0;
        replay_first[1] = -1.0;
    end

    always @(posedge core_clk) begin
        if (replay_watch && probe_replay_event[0] && replay_first[0] < 0.0) replay_first[0] = $realtime;
        if (replay_watch && probe_replay_event[1] && replay_first[1] < 0.0) replay_first[1] = $realtime;
    end

    // the first SYNC in the peer's log from entry first on, with its report
    // of the last session opened (tag, acknowledge, address bytes 8-9)
    task peer_first_sync(input integer link, input integer first, output found, output [7:0] number,
                         output [39:0] reported);
        integer i;
        integer count;
        begin
            found    = 1'b0;
            number   = 8'd0;
            reported = 40'd0;
            count    = (link == 0) ? u_peer0.log_count : u_peer1.log_count;
            for (i = count - 1; i >= first; i = i - 1)
                if (((link == 0) ? u_peer0.log_opcode[i] : u_peer1.log_opcode[i]) == 4'd5) begin
                    found    = 1'b1;
                    number   = (link == 0) ? u_peer0.log_session[i] : u_peer1.log_session[i];
                    reported = (link == 0) ? {u_peer0.log_tag[i], u_peer0.log_ack[i], u_peer0.log_va[i][47:32]}
                                           : {u_peer1.log_tag[i], u_peer1.log_ack[i], u_peer1.log_va[i][47:32]};
                end
        end
    endtask

    // LINK_STATUS reads the peer's open session, the session open and the
    // tenant port link up
    task link_status_check(input integer link, input [8*24-1:0] when);
        reg [31:0] value;
        reg [31:0] expected;
        begin
            host_reg_read(link == 0 ? R_RGMII0 + 20'h08 : R_RGMII1 + 20'h08, value);
            expected = {22'd0, 2'b11, link_session(link) + (planted("pll_link_status") ? 8'd1 : 8'd0)};
            if (value != expected) begin
                $sformat(message, "[session] LINK_STATUS of link %0d reads %h %0s, expected %h", link, value,
                         when, expected);
                error(message);
            end
        end
    endtask
