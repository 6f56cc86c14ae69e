// ----------------------------------------------------------------------------
// tb_four_state.v  Unknown pin levels after reset, four-state
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_four_state;

    parameter      SIM_FAST  = 0;

    // longer than the longest refresh interval (7.87 us), so each channel refreshes in it
    parameter real WINDOW_NS = 10000.0;

    // ========================================================================
    // Reset and wait times
    // ========================================================================

    // The PLL model starts its outputs at the third rising edge of clk25 and
    // raises LOCK 32 edges later, which is the 35th edge at 1380 ns.
    localparam real CLK25_NS  = 40.0;
    localparam real BUTTON_NS = 1000.0;
    localparam real LOCK_NS   = CLK25_NS / 2.0 + 34.0 * CLK25_NS;

    // Two flops release each domain within 40 ns of lock. The receive
    // domains wait for link detect, which sees a toggle of the receive clock
    // divided by 16 within 130 ns and adds four core cycles, and the transmit
    // domains wait one core cycle for their enable. 1 us covers all of them.
    localparam real RELEASED_NS = LOCK_NS + 1000.0;

    // Channel up follows the power-up wait of SDRAM_INIT_CYCLES sdram cycles,
    // the initialization commands and the crossing of the up flag to the
    // core. The last two take well under 1 us, and 2 us is allowed.
    localparam      INIT_CYCLES     = SIM_FAST ? 200 : 10000;
    localparam real POWERUP_NS      = SIM_FAST ? 1000.0 : 100000.0;
    localparam real INIT_MARGIN_NS  = 2000.0;
    localparam real WINDOW_START_NS = RELEASED_NS + INIT_CYCLES * 10.0 + INIT_MARGIN_NS;

    // ========================================================================
    // Board clock and reset
    // ========================================================================

    reg clk25;
    reg btn_rst_n;

    initial begin
        clk25 = 1'b0;
        forever #(CLK25_NS / 2.0) clk25 = ~clk25;
    end

    // ========================================================================
    // Pins
    // ========================================================================

    wire [7:0]  leds;

    wire        usb_clk;
    wire [31:0] usb_data;
    wire [3:0]  usb_be;
    wire        usb_rxf_n;
    wire        usb_txe_n;
    wire        usb_rd_n;
    wire        usb_wr_n;
    wire        usb_oe_n;

    wire        sdram0_clk;
    wire        sdram0_cke;
    wire        sdram0_cs_n;
    wire        sdram0_ras_n;
    wire        sdram0_cas_n;
    wire        sdram0_we_n;
    wire [1:0]  sdram0_ba;
    wire [12:0] sdram0_a;
    wire [31:0] sdram0_dq;
    wire [3:0]  sdram0_dqm;

    wire        sdram1_clk;
    wire        sdram1_cke;
    wire        sdram1_cs_n;
    wire        sdram1_ras_n;
    wire        sdram1_cas_n;
    wire        sdram1_we_n;
    wire [1:0]  sdram1_ba;
    wire [12:0] sdram1_a;
    wire [31:0] sdram1_dq;
    wire [3:0]  sdram1_dqm;

    reg         rgmii0_rxc;
    reg         rgmii1_rxc;
    wire        rgmii0_rx_ctl = 1'b0;
    wire        rgmii1_rx_ctl = 1'b0;
    wire [3:0]  rgmii0_rxd    = 4'd0;
    wire [3:0]  rgmii1_rxd    = 4'd0;
    wire        rgmii0_txc;
    wire        rgmii1_txc;
    wire        rgmii0_tx_ctl;
    wire        rgmii1_tx_ctl;
    wire [3:0]  rgmii0_txd;
    wire [3:0]  rgmii1_txd;
    wire        rgmii0_mdc;
    wire        rgmii1_mdc;
    wire        rgmii0_mdio;
    wire        rgmii1_mdio;
    wire        rgmii0_phy_rst_n;
    wire        rgmii1_phy_rst_n;

    // board pull-ups on the management data lines
    pullup (rgmii0_mdio);
    pullup (rgmii1_mdio);

    // ========================================================================
    // Design under test
    // ========================================================================

    barbet_fpga_top #(
        .SIM_FAST (SIM_FAST)
    ) dut (
        .clk25            (clk25),
        .btn_rst_n        (btn_rst_n),
        .leds             (leds),
        .usb_clk          (usb_clk),
        .usb_data         (usb_data),
        .usb_be           (usb_be),
        .usb_rxf_n        (usb_rxf_n),
        .usb_txe_n        (usb_txe_n),
        .usb_rd_n         (usb_rd_n),
        .usb_wr_n         (usb_wr_n),
        .usb_oe_n         (usb_oe_n),
        .sdram0_clk       (sdram0_clk),
        .sdram0_cke       (sdram0_cke),
        .sdram0_cs_n      (sdram0_cs_n),
        .sdram0_ras_n     (sdram0_ras_n),
        .sdram0_cas_n     (sdram0_cas_n),
        .sdram0_we_n      (sdram0_we_n),
        .sdram0_ba        (sdram0_ba),
        .sdram0_a         (sdram0_a),
        .sdram0_dq        (sdram0_dq),
        .sdram0_dqm       (sdram0_dqm),
        .sdram1_clk       (sdram1_clk),
        .sdram1_cke       (sdram1_cke),
        .sdram1_cs_n      (sdram1_cs_n),
        .sdram1_ras_n     (sdram1_ras_n),
        .sdram1_cas_n     (sdram1_cas_n),
        .sdram1_we_n      (sdram1_we_n),
        .sdram1_ba        (sdram1_ba),
        .sdram1_a         (sdram1_a),
        .sdram1_dq        (sdram1_dq),
        .sdram1_dqm       (sdram1_dqm),
        .rgmii0_rxc       (rgmii0_rxc),
        .rgmii0_rx_ctl    (rgmii0_rx_ctl),
        .rgmii0_rxd       (rgmii0_rxd),
        .rgmii0_txc       (rgmii0_txc),
        .rgmii0_tx_ctl    (rgmii0_tx_ctl),
        .rgmii0_txd       (rgmii0_txd),
        .rgmii0_mdc       (rgmii0_mdc),
        .rgmii0_mdio      (rgmii0_mdio),
        .rgmii0_phy_rst_n (rgmii0_phy_rst_n),
        .rgmii1_rxc       (rgmii1_rxc),
        .rgmii1_rx_ctl    (rgmii1_rx_ctl),
        .rgmii1_rxd       (rgmii1_rxd),
        .rgmii1_txc       (rgmii1_txc),
        .rgmii1_tx_ctl    (rgmii1_tx_ctl),
        .rgmii1_txd       (rgmii1_txd),
        .rgmii1_mdc       (rgmii1_mdc),
        .rgmii1_mdio      (rgmii1_mdio),
        .rgmii1_phy_rst_n (rgmii1_phy_rst_n)
    );

    // ========================================================================
    // SDRAM parts
    // ========================================================================

    // DQ is left to the parts and not pulled, as on the board. Between
    // bursts it floats and the capture registers take X, so any control
    // path that wrongly depends on idle read data shows up at the pins.
    wire [31:0] dram0_seq;
    wire [23:0] dram0_word;
    wire [31:0] dram0_data;
    wire [3:0]  dram0_mask;
    wire [31:0] dram1_seq;
    wire [23:0] dram1_word;
    wire [31:0] dram1_data;
    wire [3:0]  dram1_mask;

    tb_sdram_model #(
        .CHANNEL   (0),
        .MEM_WORDS (4096),
        .T_POWERUP (POWERUP_NS)
    ) u_sdram0 (
        .clk (sdram0_clk), .cke (sdram0_cke), .cs_n (sdram0_cs_n), .ras_n (sdram0_ras_n),
        .cas_n (sdram0_cas_n), .we_n (sdram0_we_n), .ba (sdram0_ba), .a (sdram0_a),
        .dqm (sdram0_dqm), .dq (sdram0_dq),
        .mon_seq (dram0_seq), .mon_word (dram0_word), .mon_data (dram0_data), .mon_mask (dram0_mask)
    );

    tb_sdram_model #(
        .CHANNEL   (1),
        .MEM_WORDS (4096),
        .T_POWERUP (POWERUP_NS)
    ) u_sdram1 (
        .clk (sdram1_clk), .cke (sdram1_cke), .cs_n (sdram1_cs_n), .ras_n (sdram1_ras_n),
        .cas_n (sdram1_cas_n), .we_n (sdram1_we_n), .ba (sdram1_ba), .a (sdram1_a),
        .dqm (sdram1_dqm), .dq (sdram1_dq),
        .mon_seq (dram1_seq), .mon_word (dram1_word), .mon_data (dram1_data), .mon_mask (dram1_mask)
    );

    // ========================================================================
    // USB FIFO bridge device
    // ========================================================================

    // Nothing is queued, so the device holds usb_rxf_n high, has room with
    // usb_txe_n low, and drives usb_data only while usb_oe_n is low.
    tb_usb_host u_usb (
        .usb_clk   (usb_clk),
        .usb_data  (usb_data),
        .usb_be    (usb_be),
        .usb_rxf_n (usb_rxf_n),
        .usb_txe_n (usb_txe_n),
        .usb_rd_n  (usb_rd_n),
        .usb_wr_n  (usb_wr_n),
        .usb_oe_n  (usb_oe_n)
    );

    // ========================================================================
    // RGMII receive clocks
    // ========================================================================

    // Each PHY clock runs from time zero with its own fixed offset. Edge
    // times are kept in real arithmetic, so the offset is not lost to the
    // 1 ps precision. A clock whose running bit is clear holds its level, as
    // a PHY's does when its link drops.
    reg  [1:0] rgmii_running;

    task automatic rgmii_clock(input integer port, input real ppm);
        real edge_time;
        begin
            edge_time = $realtime;
            forever begin
                edge_time = edge_time + 4.0 * (1.0 + ppm * 1.0e-6);
                #(edge_time - $realtime);
                if (port == 0 && rgmii_running[0])
                    rgmii0_rxc = ~rgmii0_rxc;
                else if (port == 1 && rgmii_running[1])
                    rgmii1_rxc = ~rgmii1_rxc;
            end
        end
    endtask

    initial begin
        rgmii_running = 2'b11;
        rgmii0_rxc    = 1'b0;
        rgmii1_rxc    = 1'b0;
        fork
            rgmii_clock(0, 37.0);
            rgmii_clock(1, -61.0);
        join_none
    end

    // ========================================================================
    // Pin checks
    // ========================================================================

    localparam PINS      = 64;
    localparam PIN_NAMES = 49;

    reg             checking;
    reg             in_window;
    integer         bit_samples;
    integer         window_samples;
    integer         driven_samples;
    integer         unknown_samples;
    integer         reported;
    integer         pins_seen;
    integer         pin_bits;
    reg  [8*20-1:0] pin_name   [0:PINS-1];
    integer         pin_width  [0:PINS-1];
    integer         pin_errors [0:PINS-1];
    real            pin_first  [0:PINS-1];

    integer k;

    initial begin
        checking        = 1'b0;
        in_window       = 1'b0;
        bit_samples     = 0;
        window_samples  = 0;
        driven_samples  = 0;
        unknown_samples = 0;
        reported        = 0;
        for (k = 0; k < PINS; k = k + 1) begin
            pin_name[k]   = "";
            pin_width[k]  = 0;
            pin_errors[k] = 0;
            pin_first[k]  = 0.0;
        end
    end

    function [8*64-1:0] bits_text(input [63:0] value, input integer width);
        integer b;
        begin
            bits_text = "";
            for (b = width - 1; b >= 0; b = b - 1)
                case (value[b])
                    1'b0:    bits_text = {bits_text, "0"};
                    1'b1:    bits_text = {bits_text, "1"};
                    1'bz:    bits_text = {bits_text, "z"};
                    default: bits_text = {bits_text, "x"};
                endcase
        end
    endfunction

    task unknown(input integer id, input [8*40-1:0] what, input [63:0] value, input integer width);
        begin
            unknown_samples = unknown_samples + 1;
            if (pin_errors[id] == 0)
                pin_first[id] = $realtime;
            pin_errors[id] = pin_errors[id] + 1;
            reported = reported + 1;
            if (reported <= 20)
                $display("%0.1f ns  four_state: ERROR %0s%0s%0s = %0d'b%0s", $realtime, pin_name[id],
                         (what == "") ? "" : " ", what, width, bits_text(value, width));
        end
    endtask

    task count(input integer id, input [8*20-1:0] name, input integer width);
        begin
            pin_name[id]  = name;
            pin_width[id] = width;
            bit_samples   = bit_samples + width;
            if (in_window)
                window_samples = window_samples + width;
        end
    endtask

    // An output-only pin must be 0 or 1 at every sample.
    task sample(input integer id, input [8*20-1:0] name, input integer width, input [63:0] value);
        begin
            count(id, name, width);
            if (^(value & ~({64{1'b1}} << width)) === 1'bx)
                unknown(id, "", value, width);
        end
    endtask

    // A bidirectional pin is checked at its pad buffer. The tristate input
    // T of every bit must be 0 or 1. Where T is 0 the FPGA drives the pad
    // and the pad must be 0 or 1, which also catches a clash with the far
    // end. Where T is 1 the pad belongs to the far end and is not checked.
    task sample_bidir(input integer id, input [8*20-1:0] name, input integer width,
                      input [63:0] value, input [63:0] tristate);
        integer b;
        reg     bad_value;
        begin
            count(id, name, width);
            if (^(tristate & ~({64{1'b1}} << width)) === 1'bx)
                unknown(id, "tristate", tristate, width);
            bad_value = 1'b0;
            for (b = 0; b < width; b = b + 1)
                if (tristate[b] === 1'b0) begin
                    driven_samples = driven_samples + 1;
                    if (value[b] !== 1'b0 && value[b] !== 1'b1)
                        bad_value = 1'b1;
                end
            if (bad_value)
                unknown(id, "driven", value, width);
        end
    endtask

    // pad tristate controls
    wire [31:0] sdram0_dq_t;
    wire [31:0] sdram1_dq_t;
    wire [31:0] usb_data_t;
    wire [3:0]  usb_be_t;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_dq_t
            assign sdram0_dq_t[i] = dut.u_sdram0.u_phy.g_dq[i].u_pad.T;
            assign sdram1_dq_t[i] = dut.u_sdram1.u_phy.g_dq[i].u_pad.T;
            assign usb_data_t[i]  = dut.u_host.u_usb.g_data[i].u_pad.T;
        end
        for (i = 0; i < 4; i = i + 1) begin : g_be_t
            assign usb_be_t[i] = dut.u_host.u_usb.g_be[i].u_pad.T;
        end
    endgenerate

    wire rgmii0_mdio_t = dut.u_rgmii0.u_mdio.T;
    wire rgmii1_mdio_t = dut.u_rgmii1.u_mdio.T;

    // Each group is sampled at both edges of the clock of its pin registers,
    // from the first edge at which the reset of its domain is released.
    wire       core_clk   = dut.core_clk;
    wire       sdram_clk  = dut.sdram_clk;
    wire       eth_tx_clk = dut.eth_tx_clk;

    reg        core_out;
    reg  [1:0] sdram_out;
    reg  [1:0] eth_tx_out;
    reg        usb_out;
    integer    channel;
    integer    link;

    initial begin
        core_out   = 1'b0;
        sdram_out  = 2'b00;
        eth_tx_out = 2'b00;
        usb_out    = 1'b0;
    end

    // board inputs
    always @(posedge clk25 or negedge clk25)
        if (checking) begin
            sample(50, "clk25",            1, clk25);
            sample(51, "btn_rst_n",        1, btn_rst_n);
            sample(52, "rgmii0_rxc",       1, rgmii0_rxc);
            sample(53, "rgmii0_rx_ctl",    1, rgmii0_rx_ctl);
            sample(54, "rgmii0_rxd",       4, rgmii0_rxd);
            sample(55, "rgmii1_rxc",       1, rgmii1_rxc);
            sample(56, "rgmii1_rx_ctl",    1, rgmii1_rx_ctl);
            sample(57, "rgmii1_rxd",       4, rgmii1_rxd);
            sample(58, "usb_clk",          1, usb_clk);
            sample(59, "usb_rxf_n",        1, usb_rxf_n);
            sample(60, "usb_txe_n",        1, usb_txe_n);
        end

    // core domain pins
    always @(posedge core_clk or negedge core_clk) begin
        if (checking && dut.core_rst_n === 1'b1 && !core_out) begin
            core_out = 1'b1;
            $display("%0.1f ns  four_state: core domain pins checked from here", $realtime);
        end
        if (core_out) begin
            sample(0,  "leds",             8, leds);
            sample(1,  "rgmii0_mdc",       1, rgmii0_mdc);
            sample(2,  "rgmii0_phy_rst_n", 1, rgmii0_phy_rst_n);
            sample(3,  "rgmii1_mdc",       1, rgmii1_mdc);
            sample(4,  "rgmii1_phy_rst_n", 1, rgmii1_phy_rst_n);
            sample_bidir(5, "rgmii0_mdio", 1, rgmii0_mdio, rgmii0_mdio_t);
            sample_bidir(6, "rgmii1_mdio", 1, rgmii1_mdio, rgmii1_mdio_t);
        end
    end

    // SDRAM channels
    always @(posedge sdram_clk or negedge sdram_clk) begin
        for (channel = 0; channel < 2; channel = channel + 1)
            if (checking && dut.sdram_rst_n[channel] === 1'b1 && !sdram_out[channel]) begin
                sdram_out[channel] = 1'b1;
                $display("%0.1f ns  four_state: sdram%0d pins checked from here", $realtime, channel);
            end
        if (sdram_out[0]) begin
            sample(10, "sdram0_clk",   1,  sdram0_clk);
            sample(11, "sdram0_cke",   1,  sdram0_cke);
            sample(12, "sdram0_cs_n",  1,  sdram0_cs_n);
            sample(13, "sdram0_ras_n", 1,  sdram0_ras_n);
            sample(14, "sdram0_cas_n", 1,  sdram0_cas_n);
            sample(15, "sdram0_we_n",  1,  sdram0_we_n);
            sample(16, "sdram0_ba",    2,  sdram0_ba);
            sample(17, "sdram0_a",     13, sdram0_a);
            sample(18, "sdram0_dqm",   4,  sdram0_dqm);
            sample_bidir(19, "sdram0_dq", 32, sdram0_dq, sdram0_dq_t);
        end
        if (sdram_out[1]) begin
            sample(20, "sdram1_clk",   1,  sdram1_clk);
            sample(21, "sdram1_cke",   1,  sdram1_cke);
            sample(22, "sdram1_cs_n",  1,  sdram1_cs_n);
            sample(23, "sdram1_ras_n", 1,  sdram1_ras_n);
            sample(24, "sdram1_cas_n", 1,  sdram1_cas_n);
            sample(25, "sdram1_we_n",  1,  sdram1_we_n);
            sample(26, "sdram1_ba",    2,  sdram1_ba);
            sample(27, "sdram1_a",     13, sdram1_a);
            sample(28, "sdram1_dqm",   4,  sdram1_dqm);
            sample_bidir(29, "sdram1_dq", 32, sdram1_dq, sdram1_dq_t);
        end
    end

    // RGMII transmit
    always @(posedge eth_tx_clk or negedge eth_tx_clk) begin
        for (link = 0; link < 2; link = link + 1)
            if (checking && dut.eth_tx_rst_n[link] === 1'b1 && !eth_tx_out[link]) begin
                eth_tx_out[link] = 1'b1;
                $display("%0.1f ns  four_state: rgmii%0d transmit pins checked from here", $realtime, link);
            end
        if (eth_tx_out[0]) begin
            sample(30, "rgmii0_txc",    1, rgmii0_txc);
            sample(31, "rgmii0_tx_ctl", 1, rgmii0_tx_ctl);
            sample(32, "rgmii0_txd",    4, rgmii0_txd);
        end
        if (eth_tx_out[1]) begin
            sample(33, "rgmii1_txc",    1, rgmii1_txc);
            sample(34, "rgmii1_tx_ctl", 1, rgmii1_tx_ctl);
            sample(35, "rgmii1_txd",    4, rgmii1_txd);
        end
    end

    // USB FIFO bridge
    always @(posedge usb_clk or negedge usb_clk) begin
        if (checking && dut.usb_rst_n === 1'b1 && !usb_out) begin
            usb_out = 1'b1;
            $display("%0.1f ns  four_state: usb pins checked from here", $realtime);
        end
        if (usb_out) begin
            sample(40, "usb_rd_n",  1, usb_rd_n);
            sample(41, "usb_wr_n",  1, usb_wr_n);
            sample(42, "usb_oe_n",  1, usb_oe_n);
            sample_bidir(43, "usb_data", 32, usb_data, usb_data_t);
            sample_bidir(44, "usb_be",   4,  usb_be,   usb_be_t);
        end
    end

    // ========================================================================
    // Reset watch
    // ========================================================================

    // Falls of every domain reset, PLL lock and channel up, so that each
    // reset applied below is seen to act and to end.
    localparam W_CORE   = 0;
    localparam W_SDRAM  = 1;
    localparam W_ETH_TX = 3;
    localparam W_ETH_RX = 5;
    localparam W_USB    = 7;
    localparam W_PLL_A  = 8;
    localparam W_PLL_B  = 9;
    localparam W_UP     = 10;
    localparam WATCHED  = 12;

    wire [WATCHED-1:0] watched = {dut.dm_up, dut.pll_b_lock, dut.pll_a_lock, dut.usb_rst_n,
                                  dut.eth_rx_rst_n, dut.eth_tx_rst_n, dut.sdram_rst_n, dut.core_rst_n};
    reg  [WATCHED-1:0] watched_last;
    integer            falls [0:WATCHED-1];
    integer            w;

    initial begin
        watched_last = {WATCHED{1'b0}};
        for (w = 0; w < WATCHED; w = w + 1) falls[w] = 0;
    end

    always @(watched) begin : watch
        integer b;
        for (b = 0; b < WATCHED; b = b + 1)
            if (watched_last[b] === 1'b1 && watched[b] === 1'b0) falls[b] = falls[b] + 1;
        watched_last = watched;
    end

    // ========================================================================
    // Host registers
    // ========================================================================

    localparam [19:0] R_INV_CMD     = 20'h00010;
    localparam [19:0] R_INV_STATUS  = 20'h0001C;
    localparam [19:0] R_IRQ_STATUS  = 20'h00048;
    localparam [19:0] R_IRQ_ENABLE  = 20'h0004C;
    localparam [19:0] R_CHAN_CTRL   = 20'h00040;
    localparam [19:0] R_CHAN_STATUS = 20'h00044;
    localparam [19:0] R_PORT_CTRL   = 20'h00100;
    localparam [19:0] R_PORT_STATUS = 20'h00104;
    localparam [19:0] R_RGMII_CTRL  = 20'h11000;
    localparam [19:0] R_USB_RESET   = 20'h12008;
    localparam real   CORE_NS       = 20.0;

    reg  [15:0] host_tag;
    integer     host_errors;

    initial begin
        host_tag    = 16'd0;
        host_errors = 0;
    end

    // One REG_WRITE or REG_READ through the USB device, answered in order.
    // A response that is not the expected header, an X in it included,
    // counts as a host error.
    task host_register(input write, input [19:0] address, input [31:0] data, output [31:0] value);
        reg [3:0]  op;
        reg [31:0] header;
        begin
            op       = write ? 4'd1 : 4'd2;
            host_tag = host_tag + 16'd1;
            u_usb.send_word({op, 4'd0, 8'd0, host_tag});
            u_usb.send_word({12'd0, address});
            if (write) u_usb.send_word(data);
            u_usb.receive_header(header);
            value = 32'd0;
            if (!write) u_usb.receive_data(value);
            if (header !== {op, 4'd0, 8'd0, host_tag}) begin
                host_errors = host_errors + 1;
                $display("%0.1f ns  four_state: ERROR register %h answered with header %h", $realtime,
                         address, header);
            end
        end
    endtask

    task register_write(input [19:0] address, input [31:0] data);
        reg [31:0] unused;
        host_register(1'b1, address, data, unused);
    endtask

    task register_read(input [19:0] address, output [31:0] value);
        host_register(1'b0, address, 32'd0, value);
    endtask

    // ========================================================================
    // Domain resets
    // ========================================================================

    // Eight port resets, USB_RESET, two transmit and two receive holds, two
    // link drops, two channel resets, both PLL losses and the board reset
    localparam      DOMAIN_RESETS   = 20;
    localparam real RESETS_LIMIT_NS = 1000000.0;

    reg  [8*64-1:0] message;
    integer         resets_applied;
    integer         mark;
    integer         other_mark;
    integer         lock_mark;
    reg  [31:0]     value;
    real            start;

    initial resets_applied = 0;

    task reset_begin(input [8*64-1:0] what);
        begin
            resets_applied = resets_applied + 1;
            $display("%0.1f ns  four_state: %0s, %0d unknown samples so far", $realtime, what,
                     unknown_samples);
        end
    endtask

    // A PLL A loss or a board reset takes the controllers through their
    // power-up wait again, without refresh, so each part reports one refresh
    // lapse. Those are counted apart and any other violation still fails.
    integer refresh_lapses;
    integer lapse_mark;

    initial refresh_lapses = 0;

    function integer lapses(input integer unused);
        lapses = u_sdram0.error_kind[u_sdram0.E_REFRESH] + u_sdram1.error_kind[u_sdram1.E_REFRESH];
    endfunction

    task lapses_take(input [8*40-1:0] what);
        begin
            $sformat(message, "more than one refresh lapse a channel across the %0s", what);
            expect_ready(lapses(0) - lapse_mark <= 2, message);
            refresh_lapses = refresh_lapses + lapses(0) - lapse_mark;
        end
    endtask

    // The watched signal fell at least once since before and is high again.
    task expect_cycle(input integer index, input integer since, input [8*40-1:0] what);
        begin
            $sformat(message, "%0s: no fall, or not back high", what);
            expect_ready(falls[index] > since && watched[index] === 1'b1, message);
        end
    endtask

    task port_reset(input integer port);
        begin
            $sformat(message, "port %0d reset", port);
            reset_begin(message);
            register_write(R_PORT_CTRL + 20'h20 * port, 32'h2);
            value = 32'd0;
            start = $realtime;
            while (value[3] !== 1'b1 && $realtime - start < 20000.0)
                register_read(R_PORT_STATUS + 20'h20 * port, value);
            $sformat(message, "port %0d reset not cleared", port);
            expect_ready(value[3], message);
            register_write(R_PORT_CTRL + 20'h20 * port, 32'h0);
        end
    endtask

    // The host sends nothing from the USB_RESET response until the delay, the
    // reset of 256 core cycles and a margin have passed.
    task usb_reset;
        begin
            reset_begin("USB_RESET with a delay of 20 core cycles");
            mark = falls[W_USB];
            register_write(R_USB_RESET, {1'b1, 15'd0, 16'd20});
            #((20 + 10 + 256) * CORE_NS + 2000.0);
            expect_cycle(W_USB, mark, "usb reset");
            register_read(R_USB_RESET, value);
            expect_ready(value[8] === 1'b0 && value[7:0] === 8'd1, "USB_RESET does not count one reset");
        end
    endtask

    // RGMII_CTRL bit 3 holds the transmitter in reset and bit 2 the receiver.
    task rgmii_hold(input integer link, input [31:0] bits, input integer index, input [8*40-1:0] what);
        begin
            $sformat(message, "link %0d %0s", link, what);
            reset_begin(message);
            mark = falls[index];
            register_write(R_RGMII_CTRL + 20'h100 * link, bits);
            #(5000.0);
            register_write(R_RGMII_CTRL + 20'h100 * link, 32'h0);
            #(5000.0);
            expect_cycle(index, mark, what);
        end
    endtask

    // The link is declared down after 5 us without a receive clock edge.
    task link_drop(input integer link);
        begin
            $sformat(message, "link %0d receive clock stopped for 20 us", link);
            reset_begin(message);
            mark = falls[W_ETH_RX + link];
            rgmii_running[link] = 1'b0;
            #(20000.0);
            rgmii_running[link] = 1'b1;
            #(5000.0);
            expect_cycle(W_ETH_RX + link, mark, "link drop receive reset");
        end
    endtask

    // The hold is longer than the refresh interval, so a refresh falls in it.
    task channel_reset(input integer channel);
        begin
            $sformat(message, "SDRAM channel %0d reset for 10 us", channel);
            reset_begin(message);
            mark = falls[W_UP + channel];
            register_write(R_CHAN_CTRL, 32'd1 << channel);
            #(10000.0);
            register_read(R_CHAN_STATUS, value);
            expect_ready(value[channel] === 1'b0, "channel up while held in reset");
            register_write(R_CHAN_CTRL, 32'd0);
            start = $realtime;
            while (value[channel] !== 1'b1 && $realtime - start < 50000.0)
                register_read(R_CHAN_STATUS, value);
            expect_cycle(W_UP + channel, mark, "channel up");
        end
    endtask

    task pll_b_loss;
        begin
            reset_begin("PLL B loses lock for 2 us");
            lock_mark  = falls[W_PLL_B];
            mark       = falls[W_ETH_TX];
            other_mark = falls[W_ETH_TX + 1];
            dut.u_clocks.u_pll_b.lose_lock(2000.0);
            #(2000.0);
            expect_cycle(W_PLL_B, lock_mark, "PLL B lock");
            expect_cycle(W_ETH_TX, mark, "eth_tx0 reset");
            expect_cycle(W_ETH_TX + 1, other_mark, "eth_tx1 reset");
        end
    endtask

    // PLL A and the board reset take the SDRAM parts through their power-up
    // wait again.
    task pll_a_loss;
        begin
            reset_begin("PLL A loses lock for 2 us");
            lapse_mark = lapses(0);
            lock_mark  = falls[W_PLL_A];
            mark       = falls[W_CORE];
            other_mark = falls[W_SDRAM] + falls[W_SDRAM + 1];
            dut.u_clocks.u_pll_a.lose_lock(2000.0);
            #(INIT_CYCLES * 10.0 + INIT_MARGIN_NS + 1000.0);
            expect_cycle(W_PLL_A, lock_mark, "PLL A lock");
            expect_cycle(W_CORE, mark, "core reset");
            expect_ready(falls[W_SDRAM] + falls[W_SDRAM + 1] == other_mark + 2 && &dut.sdram_rst_n,
                         "sdram resets did not both fall and rise");
            expect_ready(&dut.dm_up, "SDRAM channels not up after the PLL A loss");
            lapses_take("PLL A loss");
        end
    endtask

    task board_reset;
        begin
            reset_begin("board reset");
            lapse_mark = lapses(0);
            mark       = falls[W_CORE];
            other_mark = falls[W_USB];
            btn_rst_n = 1'b0;
            #(BUTTON_NS);
            btn_rst_n = 1'b1;
            #(INIT_CYCLES * 10.0 + INIT_MARGIN_NS + 1000.0);
            expect_cycle(W_CORE, mark, "core reset");
            expect_cycle(W_USB, other_mark, "usb reset");
            expect_ready(&dut.dm_up, "SDRAM channels not up after the board reset");
            lapses_take("board reset");
        end
    endtask

    // Lightest first, so each reset starts from a design that has come back
    // from the one before.
    task domain_resets;
        integer n;
        begin
            irq_arm("irq raised before the resets");
            for (n = 0; n < 8; n = n + 1) begin
                port_reset(n);
                irq_after_reset(0, 0, "port reset");
            end
            usb_reset;
            irq_after_reset(1, 0, "USB_RESET");
            for (n = 0; n < 2; n = n + 1) begin
                rgmii_hold(n, 32'h8, W_ETH_TX + n, "RGMII_CTRL transmit hold");
                irq_after_reset(0, 0, "RGMII transmit hold");
            end
            for (n = 0; n < 2; n = n + 1) begin
                rgmii_hold(n, 32'h4, W_ETH_RX + n, "RGMII_CTRL receive hold");
                irq_after_reset(0, 0, "RGMII receive hold");
            end
            for (n = 0; n < 2; n = n + 1) begin
                link_drop(n);
                irq_after_reset(0, 0, "link drop");
            end
            for (n = 0; n < 2; n = n + 1) begin
                channel_reset(n);
                irq_after_reset(0, 0, "SDRAM channel reset");
            end
            pll_b_loss;
            irq_after_reset(0, 0, "PLL B loss");
            pll_a_loss;
            irq_after_reset(0, 1, "PLL A loss");
            board_reset;
            irq_after_reset(1, 1, "board reset");
        end
    endtask

    // ========================================================================
    // Interrupt across the domain resets
    // ========================================================================

    // An invalidation sets IRQ_STATUS bit 3, and with its enable irq stays
    // high through every reset that leaves the core alone. Only the usb
    // reset then gives an event, as the synchronizer starts again at 0. The
    // core resets clear irq, and the cause is raised again after them.
    // +plant=irq_no_event expects none after USB_RESET.
    localparam IRQ_CHECKS = 23;

    wire    probe_irq = dut.u_subsystem.irq;
    integer events_mark;
    integer irq_checks;
    reg     irq_plant;

    initial begin
        irq_checks = 0;
        irq_plant  = $test$plusargs("plant=irq_no_event");
    end

    task irq_events_settle(input integer expected, input [8*48-1:0] what);
        reg [31:0] word;
        begin
            #(3000.0);
            while (u_usb.event_waiting(0)) u_usb.take_event;
            if (u_usb.up_count(0) != 0) begin
                u_usb.receive_word(word);
                host_errors = host_errors + 1;
                $display("%0.1f ns  four_state: ERROR word %h outside any response", $realtime, word);
            end
            irq_checks = irq_checks + 1;
            $sformat(message, "%0s: %0d event words, expected %0d", what, u_usb.events_taken - events_mark,
                     expected);
            expect_ready(u_usb.events_taken - events_mark == expected, message);
            events_mark = u_usb.events_taken;
        end
    endtask

    task irq_arm(input [8*48-1:0] what);
        begin
            events_mark = u_usb.events_taken;
            register_write(R_INV_CMD, 32'd0);
            value = 32'd1;
            start = $realtime;
            while (value[0] !== 1'b0 && $realtime - start < 50000.0) register_read(R_INV_STATUS, value);
            expect_ready(value[0] === 1'b0, "invalidation did not complete");
            register_write(R_IRQ_ENABLE, 32'h8);
            irq_events_settle(1, what);
            expect_ready(probe_irq === 1'b1, "irq not high with invalidation done enabled");
        end
    endtask

    // irq after a reset: high with no event, or after a core reset low and
    // raised again with one event
    task irq_after_reset(input integer usb_domain, input integer core, input [8*48-1:0] what);
        begin
            register_read(R_IRQ_STATUS, value);
            if (core) begin
                expect_ready(probe_irq === 1'b0 && value === 32'd0, "irq or IRQ_STATUS not 0 after a core reset");
                irq_events_settle(0, what);
                irq_arm("irq raised after a core reset");
            end else begin
                expect_ready(probe_irq === 1'b1 && value === 32'h8, "irq not kept high through the reset");
                irq_events_settle((usb_domain && !irq_plant) ? 1 : 0, what);
            end
        end
    endtask

    // ========================================================================
    // Sequence and verdict
    // ========================================================================

    integer not_ready;

    task expect_ready(input condition, input [8*64-1:0] what);
        if (condition !== 1'b1) begin
            not_ready = not_ready + 1;
            $display("%0.1f ns  four_state: ERROR %0s", $realtime, what);
        end
    endtask

    integer model_errors;

    initial begin
        not_ready = 0;
        btn_rst_n = 1'b0;
        $display("four_state: SIM_FAST %0d, every domain released by %0.1f ns, window %0.1f ns to %0.1f ns",
                 SIM_FAST, RELEASED_NS, WINDOW_START_NS, WINDOW_START_NS + WINDOW_NS);

        // button, then lock and every domain released
        #(BUTTON_NS);
        btn_rst_n = 1'b1;
        checking  = 1'b1;
        #(RELEASED_NS - BUTTON_NS);
        expect_ready(dut.pll_a_lock && dut.pll_b_lock, "PLLs not locked");
        expect_ready(dut.core_rst_n, "core domain still in reset");
        expect_ready(&dut.sdram_rst_n, "sdram domain still in reset");
        expect_ready(dut.usb_rst_n, "usb domain still in reset");
        expect_ready(&dut.eth_tx_rst_n, "eth_tx domain still in reset");
        expect_ready(&dut.eth_rx_rst_n, "eth_rx domain still in reset");

        // SDRAM power-up wait and initialization, checked on the way
        #(WINDOW_START_NS - RELEASED_NS);
        expect_ready(&dut.dm_up, "SDRAM channels not up");
        expect_ready(u_sdram0.init_done && u_sdram1.init_done, "SDRAM parts not initialized");
        in_window = 1'b1;

        #(WINDOW_NS);
        in_window = 1'b0;
        $display("four_state: %0d unknown samples before the domain resets", unknown_samples);

        // each domain reset alone, pins checked through it and after it
        u_usb.check_enable = 1'b1;
        u_usb.event_strict = 1'b1;
        domain_resets;
        checking = 1'b0;

        // verdict
        pins_seen = 0;
        pin_bits  = 0;
        for (k = 0; k < PINS; k = k + 1) begin
            if (pin_width[k] != 0) begin
                pins_seen = pins_seen + 1;
                pin_bits  = pin_bits + pin_width[k];
            end
            if (pin_errors[k] != 0)
                $display("four_state: %0s unknown in %0d samples, first at %0.1f ns",
                         pin_name[k], pin_errors[k], pin_first[k]);
        end
        model_errors = u_sdram0.error_count + u_sdram1.error_count - refresh_lapses;
        $display("four_state: %0d refresh lapses across the power-up waits, not counted", refresh_lapses);
        if (pins_seen != PIN_NAMES)
            $display("four_state: ERROR %0d of %0d pins sampled", pins_seen, PIN_NAMES);
        if (resets_applied != DOMAIN_RESETS)
            $display("four_state: ERROR %0d of %0d domain resets applied", resets_applied, DOMAIN_RESETS);
        if (irq_checks != IRQ_CHECKS)
            $display("four_state: ERROR %0d of %0d event counts made", irq_checks, IRQ_CHECKS);
        if (unknown_samples == 0 && not_ready == 0 && model_errors == 0 && window_samples > 0 &&
            pins_seen == PIN_NAMES && resets_applied == DOMAIN_RESETS && irq_checks == IRQ_CHECKS &&
            host_errors == 0 &&
            u_usb.error_count == 0) begin
            $display("tb_four_state: PASS %0d pins (%0d bits), %0d bit samples, %0d in the window, %0d driven bidirectional, %0d domain resets, %0d event counts, 0 unknown",
                     pins_seen, pin_bits, bit_samples, window_samples, driven_samples, resets_applied, irq_checks);
            $finish;
        end else begin
            $display("tb_four_state: FAIL %0d pins (%0d bits), %0d bit samples, %0d in the window, %0d driven bidirectional, %0d domain resets, %0d unknown, %0d not ready, %0d SDRAM model errors, %0d host errors, %0d USB device errors",
                     pins_seen, pin_bits, bit_samples, window_samples, driven_samples, resets_applied,
                     unknown_samples, not_ready, model_errors, host_errors, u_usb.error_count);
            $fatal(1, "four-state check failed");
        end
    end

    // A reset that never ends or a response that never comes stops the run.
    initial begin
        #(WINDOW_START_NS + WINDOW_NS + RESETS_LIMIT_NS);
        $display("tb_four_state: FAIL time-out in the domain resets, %0d applied", resets_applied);
        $fatal(1, "four-state check timed out");
    end

endmodule
