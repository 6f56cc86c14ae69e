// ----------------------------------------------------------------------------
// barbet_fpga_top.v  LFE5U-85F prototype top level
// ----------------------------------------------------------------------------

module barbet_fpga_top #(
    // shortens the SDRAM power-up wait for simulation
    parameter SIM_FAST        = 0,
    // SDRAM pin clock after sdram_clk, degrees in steps of 9
    parameter SDRAM_CLK_PHASE = 180
) (
    // board
    input         clk25,
    input         btn_rst_n,
    output [7:0]  leds,

    // USB FIFO bridge
    input         usb_clk,
    inout  [31:0] usb_data,
    inout  [3:0]  usb_be,
    input         usb_rxf_n,
    input         usb_txe_n,
    output        usb_rd_n,
    output        usb_wr_n,
    output        usb_oe_n,

    // SDRAM channel 0
    output        sdram0_clk,
    output        sdram0_cke,
    output        sdram0_cs_n,
    output        sdram0_ras_n,
    output        sdram0_cas_n,
    output        sdram0_we_n,
    output [1:0]  sdram0_ba,
    output [12:0] sdram0_a,
    inout  [31:0] sdram0_dq,
    output [3:0]  sdram0_dqm,

    // SDRAM channel 1
    output        sdram1_clk,
    output        sdram1_cke,
    output        sdram1_cs_n,
    output        sdram1_ras_n,
    output        sdram1_cas_n,
    output        sdram1_we_n,
    output [1:0]  sdram1_ba,
    output [12:0] sdram1_a,
    inout  [31:0] sdram1_dq,
    output [3:0]  sdram1_dqm,

    // RGMII 0
    input         rgmii0_rxc,
    input         rgmii0_rx_ctl,
    input  [3:0]  rgmii0_rxd,
    output        rgmii0_txc,
    output        rgmii0_tx_ctl,
    output [3:0]  rgmii0_txd,
    output        rgmii0_mdc,
    inout         rgmii0_mdio,
    output        rgmii0_phy_rst_n,

    // RGMII 1
    input         rgmii1_rxc,
    input         rgmii1_rx_ctl,
    input  [3:0]  rgmii1_rxd,
    output        rgmii1_txc,
    output        rgmii1_tx_ctl,
    output [3:0]  rgmii1_txd,
    output        rgmii1_mdc,
    inout         rgmii1_mdio,
    output        rgmii1_phy_rst_n
);

    localparam SDRAM_INIT_CYCLES = SIM_FAST ? 200 : 10000;
    localparam ENGINES           = 6;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    wire       core_clk;
    wire       sdram_clk;
    wire       sdram_out_clk;
    wire       eth_tx_clk;
    wire       eth_tx90_clk;
    wire       pll_a_lock;
    wire       pll_b_lock;

    // The core reset asserts at once and releases on a clock edge, so the
    // shell library takes it as an asynchronous reset and the other units
    // as a synchronous one.
    /* verilator lint_off SYNCASYNCNET */
    wire       core_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    wire [1:0] sdram_rst_n;
    wire       usb_rst_n;
    wire [1:0] eth_tx_rst_n;
    wire [1:0] eth_tx90_rst_n;
    wire [1:0] eth_rx_rst_n;
    wire       usb_enable;
    wire [1:0] rgmii_link_up;
    wire [1:0] rgmii_rx_hold;
    wire [1:0] rgmii_tx_hold;
    reg  [1:0] eth_rx_enable;
    reg  [1:0] eth_tx_enable;

    shell_clocks #(
        .SDRAM_OUT_PHASE (SDRAM_CLK_PHASE)
    ) u_clocks (
        .clk25          (clk25),
        .btn_rst_n      (btn_rst_n),
        .usb_clk        (usb_clk),
        .usb_enable     (usb_enable),
        .eth_rx_clk     ({rgmii1_rxc, rgmii0_rxc}),
        .eth_rx_enable  (eth_rx_enable),
        .eth_tx_enable  (eth_tx_enable),
        .core_clk       (core_clk),
        .sdram_clk      (sdram_clk),
        .sdram_out_clk  (sdram_out_clk),
        .eth_tx_clk     (eth_tx_clk),
        .eth_tx90_clk   (eth_tx90_clk),
        .pll_a_lock     (pll_a_lock),
        .pll_b_lock     (pll_b_lock),
        .core_rst_n     (core_rst_n),
        .sdram_rst_n    (sdram_rst_n),
        .usb_rst_n      (usb_rst_n),
        .eth_tx_rst_n   (eth_tx_rst_n),
        .eth_tx90_rst_n (eth_tx90_rst_n),
        .eth_rx_rst_n   (eth_rx_rst_n)
    );

    // The RGMII reset holds come from flops, so the asynchronous resets they
    // drive cannot glitch.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            eth_rx_enable <= 2'b00;
            eth_tx_enable <= 2'b00;
        end else begin
            eth_rx_enable <= rgmii_link_up & ~rgmii_rx_hold;
            eth_tx_enable <= ~rgmii_tx_hold;
        end
    end

    // ========================================================================
    // Subsystem
    // ========================================================================

    // tenant ports
    wire [8*4-1:0]  t_awid;
    wire [8*48-1:0] t_awaddr;
    wire [8*8-1:0]  t_awlen;
    wire [8*3-1:0]  t_awsize;
    wire [8*2-1:0]  t_awburst;
    wire [8*8-1:0]  t_awuser;
    wire [7:0]      t_awvalid;
    wire [7:0]      t_awready;
    wire [8*64-1:0] t_wdata;
    wire [8*8-1:0]  t_wstrb;
    wire [7:0]      t_wlast;
    wire [7:0]      t_wvalid;
    wire [7:0]      t_wready;
    wire [8*4-1:0]  t_bid;
    wire [8*2-1:0]  t_bresp;
    wire [7:0]      t_bvalid;
    wire [7:0]      t_bready;
    wire [8*4-1:0]  t_arid;
    wire [8*48-1:0] t_araddr;
    wire [8*8-1:0]  t_arlen;
    wire [8*3-1:0]  t_arsize;
    wire [8*2-1:0]  t_arburst;
    wire [8*8-1:0]  t_aruser;
    wire [7:0]      t_arvalid;
    wire [7:0]      t_arready;
    wire [8*4-1:0]  t_rid;
    wire [8*64-1:0] t_rdata;
    wire [8*2-1:0]  t_rresp;
    wire [7:0]      t_rlast;
    wire [7:0]      t_rvalid;
    wire [7:0]      t_rready;

    // DRAM ports
    wire [1:0]      dm_valid;
    wire [1:0]      dm_ready;
    wire [1:0]      dm_write;
    wire [2*20-1:0] dm_line;
    wire [1:0]      dm_wvalid;
    wire [1:0]      dm_wready;
    wire [2*64-1:0] dm_wdata;
    wire [2*8-1:0]  dm_wstrb;
    wire [1:0]      dm_wlast;
    wire [1:0]      dm_rvalid;
    wire [2*64-1:0] dm_rdata;
    wire [1:0]      dm_rlast;
    wire [1:0]      dm_done;
    wire [1:0]      dm_up;
    wire [1:0]      chan_reset;

    // host memory port
    wire            hm_valid;
    wire            hm_ready;
    wire            hm_write;
    wire [20:0]     hm_line;
    wire [3:0]      hm_tag;
    wire            hm_wvalid;
    wire            hm_wready;
    wire [63:0]     hm_wdata;
    wire [7:0]      hm_wstrb;
    wire            hm_wlast;
    wire            hm_rvalid;
    wire [63:0]     hm_rdata;
    wire            hm_rlast;
    wire [3:0]      hm_rtag;
    wire            hm_rerror;
    wire            hm_dvalid;
    wire [3:0]      hm_dtag;
    wire            hm_derror;

    // register bus
    wire            cfg_clk;
    wire            cfg_en;
    wire            rb_req;
    wire            rb_write;
    wire [19:2]     rb_addr;
    wire [31:0]     rb_wdata;
    wire            rb_ack;
    wire [31:0]     rb_rdata;
    wire            sub_rb_ack;
    wire [31:0]     sub_rb_rdata;
    wire            shell_rb_ack;
    wire [31:0]     shell_rb_rdata;
    wire            subsystem_irq;

    // Engine ports have no link and are always up.
    wire [1:0]      rgmii_port_up;
    wire [7:0]      link_up = {6'b111111, rgmii_port_up};
    wire [7:0]      port_drained;
    wire            unused_drained = &{1'b0, port_drained[7:2]};

    barbet_subsystem u_subsystem (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .t_awid     (t_awid),
        .t_awaddr   (t_awaddr),
        .t_awlen    (t_awlen),
        .t_awsize   (t_awsize),
        .t_awburst  (t_awburst),
        .t_awuser   (t_awuser),
        .t_awvalid  (t_awvalid),
        .t_awready  (t_awready),
        .t_wdata    (t_wdata),
        .t_wstrb    (t_wstrb),
        .t_wlast    (t_wlast),
        .t_wvalid   (t_wvalid),
        .t_wready   (t_wready),
        .t_bid      (t_bid),
        .t_bresp    (t_bresp),
        .t_bvalid   (t_bvalid),
        .t_bready   (t_bready),
        .t_arid     (t_arid),
        .t_araddr   (t_araddr),
        .t_arlen    (t_arlen),
        .t_arsize   (t_arsize),
        .t_arburst  (t_arburst),
        .t_aruser   (t_aruser),
        .t_arvalid  (t_arvalid),
        .t_arready  (t_arready),
        .t_rid      (t_rid),
        .t_rdata    (t_rdata),
        .t_rresp    (t_rresp),
        .t_rlast    (t_rlast),
        .t_rvalid   (t_rvalid),
        .t_rready   (t_rready),
        .link_up    (link_up),
        .port_drained (port_drained),
        .dm_valid   (dm_valid),
        .dm_ready   (dm_ready),
        .dm_write   (dm_write),
        .dm_line    (dm_line),
        .dm_wvalid  (dm_wvalid),
        .dm_wready  (dm_wready),
        .dm_wdata   (dm_wdata),
        .dm_wstrb   (dm_wstrb),
        .dm_wlast   (dm_wlast),
        .dm_rvalid  (dm_rvalid),
        .dm_rdata   (dm_rdata),
        .dm_rlast   (dm_rlast),
        .dm_done    (dm_done),
        .dm_up      (dm_up),
        .chan_reset (chan_reset),
        .hm_valid   (hm_valid),
        .hm_ready   (hm_ready),
        .hm_write   (hm_write),
        .hm_line    (hm_line),
        .hm_tag     (hm_tag),
        .hm_wvalid  (hm_wvalid),
        .hm_wready  (hm_wready),
        .hm_wdata   (hm_wdata),
        .hm_wstrb   (hm_wstrb),
        .hm_wlast   (hm_wlast),
        .hm_rvalid  (hm_rvalid),
        .hm_rdata   (hm_rdata),
        .hm_rlast   (hm_rlast),
        .hm_rtag    (hm_rtag),
        .hm_rerror  (hm_rerror),
        .hm_dvalid  (hm_dvalid),
        .hm_dtag    (hm_dtag),
        .hm_derror  (hm_derror),
        .cfg_clk    (cfg_clk),
        .cfg_en     (cfg_en),
        .rb_req     (rb_req & ~rb_addr[16]),
        .rb_write   (rb_write),
        .rb_addr    (rb_addr[15:2]),
        .rb_wdata   (rb_wdata),
        .rb_ack     (sub_rb_ack),
        .rb_rdata   (sub_rb_rdata),
        .irq        (subsystem_irq)
    );

    // ========================================================================
    // SDRAM channels
    // ========================================================================

    shell_sdram_channel #(
        .INIT_CYCLES   (SDRAM_INIT_CYCLES)
    ) u_sdram0 (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .sdram_clk     (sdram_clk),
        .sdram_rst_n   (sdram_rst_n[0]),
        .sdram_out_clk (sdram_out_clk),
        .reset_request (chan_reset[0]),
        .up            (dm_up[0]),
        .cmd_valid     (dm_valid[0]),
        .cmd_ready     (dm_ready[0]),
        .cmd_write     (dm_write[0]),
        .cmd_line      (dm_line[0 +: 20]),
        .wvalid        (dm_wvalid[0]),
        .wready        (dm_wready[0]),
        .wdata         (dm_wdata[0 +: 64]),
        .wstrb         (dm_wstrb[0 +: 8]),
        .wlast         (dm_wlast[0]),
        .rvalid        (dm_rvalid[0]),
        .rdata         (dm_rdata[0 +: 64]),
        .rlast         (dm_rlast[0]),
        .done          (dm_done[0]),
        .sd_clk        (sdram0_clk),
        .sd_cke        (sdram0_cke),
        .sd_cs_n       (sdram0_cs_n),
        .sd_ras_n      (sdram0_ras_n),
        .sd_cas_n      (sdram0_cas_n),
        .sd_we_n       (sdram0_we_n),
        .sd_ba         (sdram0_ba),
        .sd_a          (sdram0_a),
        .sd_dqm        (sdram0_dqm),
        .sd_dq         (sdram0_dq)
    );

    shell_sdram_channel #(
        .INIT_CYCLES   (SDRAM_INIT_CYCLES)
    ) u_sdram1 (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .sdram_clk     (sdram_clk),
        .sdram_rst_n   (sdram_rst_n[1]),
        .sdram_out_clk (sdram_out_clk),
        .reset_request (chan_reset[1]),
        .up            (dm_up[1]),
        .cmd_valid     (dm_valid[1]),
        .cmd_ready     (dm_ready[1]),
        .cmd_write     (dm_write[1]),
        .cmd_line      (dm_line[20 +: 20]),
        .wvalid        (dm_wvalid[1]),
        .wready        (dm_wready[1]),
        .wdata         (dm_wdata[64 +: 64]),
        .wstrb         (dm_wstrb[8 +: 8]),
        .wlast         (dm_wlast[1]),
        .rvalid        (dm_rvalid[1]),
        .rdata         (dm_rdata[64 +: 64]),
        .rlast         (dm_rlast[1]),
        .done          (dm_done[1]),
        .sd_clk        (sdram1_clk),
        .sd_cke        (sdram1_cke),
        .sd_cs_n       (sdram1_cs_n),
        .sd_ras_n      (sdram1_ras_n),
        .sd_cas_n      (sdram1_cas_n),
        .sd_we_n       (sdram1_we_n),
        .sd_ba         (sdram1_ba),
        .sd_a          (sdram1_a),
        .sd_dqm        (sdram1_dqm),
        .sd_dq         (sdram1_dq)
    );

    // ========================================================================
    // Host bridge and register bus split
    // ========================================================================

    wire        usb_reset_toggle;
    wire [15:0] usb_reset_delay;
    wire        usb_reset_busy;
    wire [7:0]  usb_reset_count;

    shell_host_bridge u_host (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .usb_clk          (usb_clk),
        .usb_rst_n        (usb_rst_n),
        .usb_enable       (usb_enable),
        .usb_reset_toggle (usb_reset_toggle),
        .usb_reset_delay  (usb_reset_delay),
        .usb_reset_busy   (usb_reset_busy),
        .usb_reset_count  (usb_reset_count),
        .cfg_clk          (cfg_clk),
        .cfg_en           (cfg_en),
        .rb_req           (rb_req),
        .rb_write         (rb_write),
        .rb_addr          (rb_addr),
        .rb_wdata         (rb_wdata),
        .rb_ack           (rb_ack),
        .rb_rdata         (rb_rdata),
        .hm_valid         (hm_valid),
        .hm_ready         (hm_ready),
        .hm_write         (hm_write),
        .hm_line          (hm_line),
        .hm_tag           (hm_tag),
        .hm_wvalid        (hm_wvalid),
        .hm_wready        (hm_wready),
        .hm_wdata         (hm_wdata),
        .hm_wstrb         (hm_wstrb),
        .hm_wlast         (hm_wlast),
        .hm_rvalid        (hm_rvalid),
        .hm_rdata         (hm_rdata),
        .hm_rlast         (hm_rlast),
        .hm_rtag          (hm_rtag),
        .hm_rerror        (hm_rerror),
        .hm_dvalid        (hm_dvalid),
        .hm_dtag          (hm_dtag),
        .hm_derror        (hm_derror),
        .usb_rxf_n        (usb_rxf_n),
        .usb_txe_n        (usb_txe_n),
        .usb_rd_n         (usb_rd_n),
        .usb_wr_n         (usb_wr_n),
        .usb_oe_n         (usb_oe_n),
        .usb_data         (usb_data),
        .usb_be           (usb_be),
        .irq              (subsystem_irq)
    );

    // Bit 16 of the byte address selects the shell. The address is held
    // through the acknowledge, so it also selects the returning side.
    assign rb_ack   = rb_addr[16] ? shell_rb_ack   : sub_rb_ack;
    assign rb_rdata = rb_addr[16] ? shell_rb_rdata : sub_rb_rdata;

    // bits 19 to 17 are not decoded, so the two halves repeat
    wire unused_rb_addr = &{1'b0, rb_addr[19:17]};

    // ========================================================================
    // Shell registers
    // ========================================================================

    wire [ENGINES-1:0]    eng_req;
    wire                  eng_write;
    wire [7:2]            eng_addr;
    wire [31:0]           eng_wdata;
    wire [ENGINES-1:0]    eng_ack;
    wire [ENGINES*32-1:0] eng_rdata;
    wire [1:0]            phy_release;
    wire [2*16-1:0]       rx_frames;
    wire [2*8-1:0]        link_session;
    wire [1:0]            link_open;
    wire [2*16-1:0]       bad_frames;
    wire [2*16-1:0]       dropped_frames;
    wire [2*16-1:0]       replays;
    wire [2*16-1:0]       tx_underruns;

    shell_regs #(
        .ENGINES     (ENGINES)
    ) u_shell_regs (
        .clk         (cfg_clk),
        .cfg_en      (cfg_en),
        .rst_n       (core_rst_n),
        .rb_req      (rb_req & rb_addr[16]),
        .rb_write    (rb_write),
        .rb_addr     (rb_addr[15:2]),
        .rb_wdata    (rb_wdata),
        .rb_ack      (shell_rb_ack),
        .rb_rdata    (shell_rb_rdata),
        .eng_req     (eng_req),
        .eng_write   (eng_write),
        .eng_addr    (eng_addr),
        .eng_wdata   (eng_wdata),
        .eng_ack     (eng_ack),
        .eng_rdata   (eng_rdata),
        .phy_release (phy_release),
        .rx_hold     (rgmii_rx_hold),
        .tx_hold     (rgmii_tx_hold),
        .link_up     (rgmii_link_up),
        .rx_frames   (rx_frames),
        .port_up     (rgmii_port_up),
        .session     (link_session),
        .session_open (link_open),
        .bad_frames  (bad_frames),
        .dropped_frames (dropped_frames),
        .replays     (replays),
        .tx_underruns (tx_underruns),
        .usb_toggle  (usb_reset_toggle),
        .usb_delay   (usb_reset_delay),
        .usb_busy    (usb_reset_busy),
        .usb_resets  (usb_reset_count),
        .pll_a_lock  (pll_a_lock),
        .pll_b_lock  (pll_b_lock),
        .sdram_up    (dm_up)
    );

    // ========================================================================
    // Request engines, tenant ports 2 to 7
    // ========================================================================

    genvar e;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : g_engine
            localparam P = e + 2;

            shell_request_engine u_engine (
                .clk       (core_clk),
                .rst_n     (core_rst_n),
                .cfg_en    (cfg_en),
                .reg_req   (eng_req[e]),
                .reg_write (eng_write),
                .reg_addr  (eng_addr),
                .reg_wdata (eng_wdata),
                .reg_ack   (eng_ack[e]),
                .reg_rdata (eng_rdata[e*32 +: 32]),
                .m_awid    (t_awid[P*4 +: 4]),
                .m_awaddr  (t_awaddr[P*48 +: 48]),
                .m_awlen   (t_awlen[P*8 +: 8]),
                .m_awsize  (t_awsize[P*3 +: 3]),
                .m_awburst (t_awburst[P*2 +: 2]),
                .m_awuser  (t_awuser[P*8 +: 8]),
                .m_awvalid (t_awvalid[P]),
                .m_awready (t_awready[P]),
                .m_wdata   (t_wdata[P*64 +: 64]),
                .m_wstrb   (t_wstrb[P*8 +: 8]),
                .m_wlast   (t_wlast[P]),
                .m_wvalid  (t_wvalid[P]),
                .m_wready  (t_wready[P]),
                .m_bid     (t_bid[P*4 +: 4]),
                .m_bresp   (t_bresp[P*2 +: 2]),
                .m_bvalid  (t_bvalid[P]),
                .m_bready  (t_bready[P]),
                .m_arid    (t_arid[P*4 +: 4]),
                .m_araddr  (t_araddr[P*48 +: 48]),
                .m_arlen   (t_arlen[P*8 +: 8]),
                .m_arsize  (t_arsize[P*3 +: 3]),
                .m_arburst (t_arburst[P*2 +: 2]),
                .m_aruser  (t_aruser[P*8 +: 8]),
                .m_arvalid (t_arvalid[P]),
                .m_arready (t_arready[P]),
                .m_rid     (t_rid[P*4 +: 4]),
                .m_rdata   (t_rdata[P*64 +: 64]),
                .m_rresp   (t_rresp[P*2 +: 2]),
                .m_rlast   (t_rlast[P]),
                .m_rvalid  (t_rvalid[P]),
                .m_rready  (t_rready[P])
            );
        end
    endgenerate

    // ========================================================================
    // RGMII links, tenant ports 0 and 1
    // ========================================================================

    shell_rgmii_port #(
        .LINK            (8'd0)
    ) u_rgmii0 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .eth_tx_clk      (eth_tx_clk),
        .eth_tx90_clk    (eth_tx90_clk),
        .eth_tx_rst_n    (eth_tx_rst_n[0]),
        .eth_tx90_rst_n  (eth_tx90_rst_n[0]),
        .eth_rx_clk      (rgmii0_rxc),
        .eth_rx_rst_n    (eth_rx_rst_n[0]),
        .phy_release     (phy_release[0]),
        .rx_hold         (rgmii_rx_hold[0]),
        .tx_hold         (rgmii_tx_hold[0]),
        .link_up         (rgmii_link_up[0]),
        .rx_frames       (rx_frames[0 +: 16]),
        .port_link_up    (rgmii_port_up[0]),
        .port_drained    (port_drained[0]),
        .session         (link_session[0 +: 8]),
        .session_open    (link_open[0]),
        .bad_frames      (bad_frames[0 +: 16]),
        .dropped_frames  (dropped_frames[0 +: 16]),
        .replays         (replays[0 +: 16]),
        .tx_underruns    (tx_underruns[0 +: 16]),
        .m_awid          (t_awid[0 +: 4]),
        .m_awaddr        (t_awaddr[0 +: 48]),
        .m_awlen         (t_awlen[0 +: 8]),
        .m_awsize        (t_awsize[0 +: 3]),
        .m_awburst       (t_awburst[0 +: 2]),
        .m_awuser        (t_awuser[0 +: 8]),
        .m_awvalid       (t_awvalid[0]),
        .m_awready       (t_awready[0]),
        .m_wdata         (t_wdata[0 +: 64]),
        .m_wstrb         (t_wstrb[0 +: 8]),
        .m_wlast         (t_wlast[0]),
        .m_wvalid        (t_wvalid[0]),
        .m_wready        (t_wready[0]),
        .m_bid           (t_bid[0 +: 4]),
        .m_bresp         (t_bresp[0 +: 2]),
        .m_bvalid        (t_bvalid[0]),
        .m_bready        (t_bready[0]),
        .m_arid          (t_arid[0 +: 4]),
        .m_araddr        (t_araddr[0 +: 48]),
        .m_arlen         (t_arlen[0 +: 8]),
        .m_arsize        (t_arsize[0 +: 3]),
        .m_arburst       (t_arburst[0 +: 2]),
        .m_aruser        (t_aruser[0 +: 8]),
        .m_arvalid       (t_arvalid[0]),
        .m_arready       (t_arready[0]),
        .m_rid           (t_rid[0 +: 4]),
        .m_rdata         (t_rdata[0 +: 64]),
        .m_rresp         (t_rresp[0 +: 2]),
        .m_rlast         (t_rlast[0]),
        .m_rvalid        (t_rvalid[0]),
        .m_rready        (t_rready[0]),
        .rgmii_txc       (rgmii0_txc),
        .rgmii_tx_ctl    (rgmii0_tx_ctl),
        .rgmii_txd       (rgmii0_txd),
        .rgmii_rx_ctl    (rgmii0_rx_ctl),
        .rgmii_rxd       (rgmii0_rxd),
        .rgmii_mdc       (rgmii0_mdc),
        .rgmii_mdio      (rgmii0_mdio),
        .rgmii_phy_rst_n (rgmii0_phy_rst_n)
    );

    shell_rgmii_port #(
        .LINK            (8'd1)
    ) u_rgmii1 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .eth_tx_clk      (eth_tx_clk),
        .eth_tx90_clk    (eth_tx90_clk),
        .eth_tx_rst_n    (eth_tx_rst_n[1]),
        .eth_tx90_rst_n  (eth_tx90_rst_n[1]),
        .eth_rx_clk      (rgmii1_rxc),
        .eth_rx_rst_n    (eth_rx_rst_n[1]),
        .phy_release     (phy_release[1]),
        .rx_hold         (rgmii_rx_hold[1]),
        .tx_hold         (rgmii_tx_hold[1]),
        .link_up         (rgmii_link_up[1]),
        .rx_frames       (rx_frames[16 +: 16]),
        .port_link_up    (rgmii_port_up[1]),
        .port_drained    (port_drained[1]),
        .session         (link_session[8 +: 8]),
        .session_open    (link_open[1]),
        .bad_frames      (bad_frames[16 +: 16]),
        .dropped_frames  (dropped_frames[16 +: 16]),
        .replays         (replays[16 +: 16]),
        .tx_underruns    (tx_underruns[16 +: 16]),
        .m_awid          (t_awid[4 +: 4]),
        .m_awaddr        (t_awaddr[48 +: 48]),
        .m_awlen         (t_awlen[8 +: 8]),
        .m_awsize        (t_awsize[3 +: 3]),
        .m_awburst       (t_awburst[2 +: 2]),
        .m_awuser        (t_awuser[8 +: 8]),
        .m_awvalid       (t_awvalid[1]),
        .m_awready       (t_awready[1]),
        .m_wdata         (t_wdata[64 +: 64]),
        .m_wstrb         (t_wstrb[8 +: 8]),
        .m_wlast         (t_wlast[1]),
        .m_wvalid        (t_wvalid[1]),
        .m_wready        (t_wready[1]),
        .m_bid           (t_bid[4 +: 4]),
        .m_bresp         (t_bresp[2 +: 2]),
        .m_bvalid        (t_bvalid[1]),
        .m_bready        (t_bready[1]),
        .m_arid          (t_arid[4 +: 4]),
        .m_araddr        (t_araddr[48 +: 48]),
        .m_arlen         (t_arlen[8 +: 8]),
        .m_arsize        (t_arsize[3 +: 3]),
        .m_arburst       (t_arburst[2 +: 2]),
        .m_aruser        (t_aruser[8 +: 8]),
        .m_arvalid       (t_arvalid[1]),
        .m_arready       (t_arready[1]),
        .m_rid           (t_rid[4 +: 4]),
        .m_rdata         (t_rdata[64 +: 64]),
        .m_rresp         (t_rresp[2 +: 2]),
        .m_rlast         (t_rlast[1]),
        .m_rvalid        (t_rvalid[1]),
        .m_rready        (t_rready[1]),
        .rgmii_txc       (rgmii1_txc),
        .rgmii_tx_ctl    (rgmii1_tx_ctl),
        .rgmii_txd       (rgmii1_txd),
        .rgmii_rx_ctl    (rgmii1_rx_ctl),
        .rgmii_rxd       (rgmii1_rxd),
        .rgmii_mdc       (rgmii1_mdc),
        .rgmii_mdio      (rgmii1_mdio),
        .rgmii_phy_rst_n (rgmii1_phy_rst_n)
    );

    // ========================================================================
    // LEDs
    // ========================================================================

    reg [24:0] heartbeat;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            heartbeat <= 25'd0;
        end else begin
            heartbeat <= heartbeat + 25'd1;
        end
    end

    assign leds = {1'b0, heartbeat[24], rgmii_link_up, dm_up, pll_b_lock, pll_a_lock};

endmodule
