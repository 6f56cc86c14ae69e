// ----------------------------------------------------------------------------
// shell_clocks.v  PLLs and domain reset synchronizers
// ----------------------------------------------------------------------------

module shell_clocks #(
    // SDRAM pin clock phase after sdram_clk, degrees, in steps of 9
    parameter SDRAM_OUT_PHASE = 180
) (
    input        clk25,
    input        btn_rst_n,
    input        usb_clk,
    input        usb_enable,
    input  [1:0] eth_rx_clk,
    input  [1:0] eth_rx_enable,
    input  [1:0] eth_tx_enable,

    output       core_clk,
    output       sdram_clk,
    output       sdram_out_clk,
    output       eth_tx_clk,
    output       eth_tx90_clk,
    output       pll_a_lock,
    output       pll_b_lock,

    output       core_rst_n,
    output [1:0] sdram_rst_n,
    output       usb_rst_n,
    output [1:0] eth_tx_rst_n,
    output [1:0] eth_tx90_rst_n,
    output [1:0] eth_rx_rst_n
);

    // ------------------------------------------------------------------------
    // PLL A: core and SDRAM
    // ------------------------------------------------------------------------

    // The VCO runs at 25 MHz x 2 x 10 = 500 MHz with CLKOP as feedback. A
    // phase step is one eighth of a VCO period, 0.25 ns or 9 degrees of
    // the 100 MHz outputs, and CPHASE = DIV - 1 is zero phase.

    localparam SDRAM_STEPS  = (SDRAM_OUT_PHASE + 4) / 9;
    localparam SDRAM_CPHASE = 4 + SDRAM_STEPS / 8;
    localparam SDRAM_FPHASE = SDRAM_STEPS % 8;

    // No ball feeds two PLLs directly, so clk25 sits on the upper-left PLL's
    // own input for PLL B and reaches PLL A, placed upper right, through
    // general routing.
    wire pll_a_clkop;
    wire [3:0] pll_a_unused;

    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (2),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (10),
        .CLKOP_CPHASE     (9),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (5),
        .CLKOS_CPHASE     (4),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (5),
        .CLKOS2_CPHASE    (SDRAM_CPHASE),
        .CLKOS2_FPHASE    (SDRAM_FPHASE),
        .CLKOS3_ENABLE    ("DISABLED"),
        .CLKOS3_DIV       (10),
        .CLKOS3_CPHASE    (0),
        .CLKOS3_FPHASE    (0)
    ) u_pll_a (
        .CLKI             (clk25),
        .CLKFB            (pll_a_clkop),
        .PHASESEL1        (1'b0),
        .PHASESEL0        (1'b0),
        .PHASEDIR         (1'b0),
        .PHASESTEP        (1'b0),
        .PHASELOADREG     (1'b0),
        .STDBY            (1'b0),
        .PLLWAKESYNC      (1'b0),
        .RST              (1'b0),
        .ENCLKOP          (1'b0),
        .ENCLKOS          (1'b0),
        .ENCLKOS2         (1'b0),
        .ENCLKOS3         (1'b0),
        .CLKOP            (pll_a_clkop),
        .CLKOS            (sdram_clk),
        .CLKOS2           (sdram_out_clk),
        .CLKOS3           (pll_a_unused[0]),
        .LOCK             (pll_a_lock),
        .INTLOCK          (pll_a_unused[1]),
        .REFCLK           (pll_a_unused[2]),
        .CLKINTFB         (pll_a_unused[3])
    );

    assign core_clk = pll_a_clkop;

    // ------------------------------------------------------------------------
    // PLL B: RGMII transmit
    // ------------------------------------------------------------------------

    // VCO 25 MHz x 5 x 4 = 500 MHz. CLKOS lags CLKOP by one VCO period,
    // 2 ns or 90 degrees of 125 MHz, to centre TXC in the data eye.

    wire pll_b_clkop;
    wire [4:0] pll_b_unused;

    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (4),
        .CLKOP_CPHASE     (3),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (4),
        .CLKOS_CPHASE     (4),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("DISABLED"),
        .CLKOS2_DIV       (4),
        .CLKOS2_CPHASE    (0),
        .CLKOS2_FPHASE    (0),
        .CLKOS3_ENABLE    ("DISABLED"),
        .CLKOS3_DIV       (4),
        .CLKOS3_CPHASE    (0),
        .CLKOS3_FPHASE    (0)
    ) u_pll_b (
        .CLKI             (clk25),
        .CLKFB            (pll_b_clkop),
        .PHASESEL1        (1'b0),
        .PHASESEL0        (1'b0),
        .PHASEDIR         (1'b0),
        .PHASESTEP        (1'b0),
        .PHASELOADREG     (1'b0),
        .STDBY            (1'b0),
        .PLLWAKESYNC      (1'b0),
        .RST              (1'b0),
        .ENCLKOP          (1'b0),
        .ENCLKOS          (1'b0),
        .ENCLKOS2         (1'b0),
        .ENCLKOS3         (1'b0),
        .CLKOP            (pll_b_clkop),
        .CLKOS            (eth_tx90_clk),
        .CLKOS2           (pll_b_unused[0]),
        .CLKOS3           (pll_b_unused[1]),
        .LOCK             (pll_b_lock),
        .INTLOCK          (pll_b_unused[2]),
        .REFCLK           (pll_b_unused[3]),
        .CLKINTFB         (pll_b_unused[4])
    );

    assign eth_tx_clk = pll_b_clkop;

    // ------------------------------------------------------------------------
    // Domain resets
    // ------------------------------------------------------------------------

    // Each reset asserts at once and is released by two flops in its own
    // domain. The enables hold the usb domain or one RGMII side in reset from
    // the core domain.
    // A receive domain is also held while its link is down, and its
    // synchronizer releases it once the PHY clock runs again.

    wire pll_a_arst_n = btn_rst_n & pll_a_lock;
    wire pll_b_arst_n = btn_rst_n & pll_b_lock;

    // One asynchronous transmit reset per link, for its eth_tx and eth_tx90
    // synchronizers
    wire [1:0] eth_tx_arst_n = {2{pll_b_arst_n}} & eth_tx_enable;

    common_reset_sync u_core_reset (
        .clk    (core_clk),
        .arst_n (pll_a_arst_n),
        .rst_n  (core_rst_n)
    );

    common_reset_sync u_sdram0_reset (
        .clk    (sdram_clk),
        .arst_n (pll_a_arst_n),
        .rst_n  (sdram_rst_n[0])
    );

    common_reset_sync u_sdram1_reset (
        .clk    (sdram_clk),
        .arst_n (pll_a_arst_n),
        .rst_n  (sdram_rst_n[1])
    );

    common_reset_sync u_usb_reset (
        .clk    (usb_clk),
        .arst_n (btn_rst_n & usb_enable),
        .rst_n  (usb_rst_n)
    );

    common_reset_sync u_eth_tx0_reset (
        .clk    (eth_tx_clk),
        .arst_n (eth_tx_arst_n[0]),
        .rst_n  (eth_tx_rst_n[0])
    );

    common_reset_sync u_eth_tx1_reset (
        .clk    (eth_tx_clk),
        .arst_n (eth_tx_arst_n[1]),
        .rst_n  (eth_tx_rst_n[1])
    );

    // The TXC output cells run on eth_tx90, so each link's transmit reset is
    // also released by a synchronizer of its own in that domain, to keep the
    // release out of the cells' recovery window without delaying TXC behind
    // the transmit domain.
    common_reset_sync u_eth_tx90_0_reset (
        .clk    (eth_tx90_clk),
        .arst_n (eth_tx_arst_n[0]),
        .rst_n  (eth_tx90_rst_n[0])
    );

    common_reset_sync u_eth_tx90_1_reset (
        .clk    (eth_tx90_clk),
        .arst_n (eth_tx_arst_n[1]),
        .rst_n  (eth_tx90_rst_n[1])
    );

    common_reset_sync u_eth_rx0_reset (
        .clk    (eth_rx_clk[0]),
        .arst_n (btn_rst_n & eth_rx_enable[0]),
        .rst_n  (eth_rx_rst_n[0])
    );

    common_reset_sync u_eth_rx1_reset (
        .clk    (eth_rx_clk[1]),
        .arst_n (btn_rst_n & eth_rx_enable[1]),
        .rst_n  (eth_rx_rst_n[1])
    );

endmodule
