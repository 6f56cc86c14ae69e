// ----------------------------------------------------------------------------
// tb_top.v  Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef TB_SUBSYSTEM
`define TB_SUBSYSTEM dut.u_subsystem
`endif

module tb_top;

    parameter      SIM_FAST      = 1;
    parameter      MEM_WORDS     = 1 << 20;
    parameter real POWERUP_NS    = SIM_FAST ? 1000.0 : 100000.0;
    parameter      REFRESH_SLACK = 8;

    // ========================================================================
    // Board clock and reset
    // ========================================================================

    reg clk25;
    reg btn_rst_n;

    initial begin
        clk25 = 1'b0;
        forever #20 clk25 = ~clk25;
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

    wire        rgmii0_rxc;
    wire        rgmii1_rxc;
    wire        rgmii0_rx_ctl;
    wire        rgmii1_rx_ctl;
    wire [3:0]  rgmii0_rxd;
    wire [3:0]  rgmii1_rxd;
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

    wire [31:0] dram0_seq;
    wire [23:0] dram0_word;
    wire [31:0] dram0_data;
    wire [3:0]  dram0_mask;
    wire [31:0] dram1_seq;
    wire [23:0] dram1_word;
    wire [31:0] dram1_data;
    wire [3:0]  dram1_mask;

    tb_sdram_model #(
        .CHANNEL       (0),
        .MEM_WORDS     (MEM_WORDS),
        .T_POWERUP     (POWERUP_NS),
        .REFRESH_SLACK (REFRESH_SLACK)
    ) u_sdram0 (
        .clk (sdram0_clk), .cke (sdram0_cke), .cs_n (sdram0_cs_n), .ras_n (sdram0_ras_n),
        .cas_n (sdram0_cas_n), .we_n (sdram0_we_n), .ba (sdram0_ba), .a (sdram0_a),
        .dqm (sdram0_dqm), .dq (sdram0_dq),
        .mon_seq (dram0_seq), .mon_word (dram0_word), .mon_data (dram0_data), .mon_mask (dram0_mask)
    );

    tb_sdram_model #(
        .CHANNEL       (1),
        .MEM_WORDS     (MEM_WORDS),
        .T_POWERUP     (POWERUP_NS),
        .REFRESH_SLACK (REFRESH_SLACK)
    ) u_sdram1 (
        .clk (sdram1_clk), .cke (sdram1_cke), .cs_n (sdram1_cs_n), .ras_n (sdram1_ras_n),
        .cas_n (sdram1_cas_n), .we_n (sdram1_we_n), .ba (sdram1_ba), .a (sdram1_a),
        .dqm (sdram1_dqm), .dq (sdram1_dq),
        .mon_seq (dram1_seq), .mon_word (dram1_word), .mon_data (dram1_data), .mon_mask (dram1_mask)
    );

    // ========================================================================
    // USB FIFO bridge device
    // ========================================================================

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
    // RGMII link peers
    // ========================================================================

    // Each receive clock wanders between -100 and +100 ppm at 1 ppm per
    // microsecond, and stops while its running flag is low.
    reg         rgmii0_running;
    reg         rgmii1_running;
    wire [31:0] peer0_replies;
    wire [31:0] peer1_replies;
    wire [31:0] peer0_errors;
    wire [31:0] peer1_errors;

    initial begin
        rgmii0_running = 1'b1;
        rgmii1_running = 1'b1;
    end

    tb_rgmii_peer #(
        .LINK      (0),
        .PPM_START (37.0),
        .PPM_RATE  (1.0)
    ) u_peer0 (
        .clock_run   (rgmii0_running),
        .txc         (rgmii0_txc),
        .tx_ctl      (rgmii0_tx_ctl),
        .txd         (rgmii0_txd),
        .rxc         (rgmii0_rxc),
        .rx_ctl      (rgmii0_rx_ctl),
        .rxd         (rgmii0_rxd),
        .reply_count (peer0_replies),
        .error_count (peer0_errors)
    );

    tb_rgmii_peer #(
        .LINK      (1),
        .PPM_START (-61.0),
        .PPM_RATE  (-1.0)
    ) u_peer1 (
        .clock_run   (rgmii1_running),
        .txc         (rgmii1_txc),
        .tx_ctl      (rgmii1_tx_ctl),
        .txd         (rgmii1_txd),
        .rxc         (rgmii1_rxc),
        .rx_ctl      (rgmii1_rx_ctl),
        .rxd         (rgmii1_rxd),
        .reply_count (peer1_replies),
        .error_count (peer1_errors)
    );

    // ========================================================================
    // Checking and tests
    // ========================================================================

    wire core_clk = `TB_SUBSYSTEM.clk;

`include "tb_common.vh"
`include "tb_shadow.vh"
`include "tb_ref_model.vh"
`include "tb_monitor.vh"
`include "tb_host.vh"
`include "tb_tests.vh"
`include "tb_reset_tasks.vh"
`include "tb_tests_link.vh"
`include "tb_tests_link_fetch.vh"
`include "tb_tests_ports.vh"
`include "tb_trace_log.vh"
`include "tb_tests_trace.vh"
`include "tb_tests_rates.vh"
`include "tb_cases.vh"
`include "tb_tests_link_held.vh"
`include "tb_tests_extra.vh"
`include "tb_tests_stream.vh"
`include "tb_tests_walks.vh"
`include "tb_tests_irq.vh"
`include "tb_tests_hostport.vh"
`include "tb_tests_link_wrap.vh"
`include "tb_tests_rules.vh"
`include "tb_tests_reset_values.vh"
`include "tb_assertions.vh"
`include "tb_runner.vh"

endmodule
