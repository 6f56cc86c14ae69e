// ----------------------------------------------------------------------------
// shell_rgmii_mac_pins.v  RGMII pin registers in the I/O cells
// ----------------------------------------------------------------------------

module shell_rgmii_mac_pins (
  input        eth_tx_clk,
  input        eth_tx90_clk,
  input        eth_tx_rst_n,
  input        eth_tx90_rst_n,
  input  [7:0] tx_byte,
  input        tx_enable,
  input        tx_error,

  input        eth_rx_clk,
  output [7:0] rx_byte,
  output       rx_ctl_rise,
  output       rx_ctl_fall,

  output       rgmii_txc,
  output       rgmii_tx_ctl,
  output [3:0] rgmii_txd,
  input        rgmii_rx_ctl,
  input  [3:0] rgmii_rxd
);

  // ==========================================================================
  // Transmit
  // ==========================================================================

  // TXC is the 90 degree clock through an output DDR cell, high in the first
  // half, so the PHY sees its edges in the middle of each nibble.
  ODDRX1F u_txc (
    .SCLK (eth_tx90_clk),
    .RST  (~eth_tx90_rst_n),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

  // TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
  ODDRX1F u_tx_ctl (
    .SCLK (eth_tx_clk),
    .RST  (~eth_tx_rst_n),
    .D0   (tx_enable),
    .D1   (tx_enable ^ tx_error),
    .Q    (rgmii_tx_ctl)
  );

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_txd
      ODDRX1F u_txd (
        .SCLK (eth_tx_clk),
        .RST  (~eth_tx_rst_n),
        .D0   (tx_byte[n]),
        .D1   (tx_byte[n + 4]),
        .Q    (rgmii_txd[n])
      );
    end
  endgenerate

  // ==========================================================================
  // Receive
  // ==========================================================================

  // Q0 holds the rising edge sample and Q1 the falling edge after it, so one
  // rising edge presents a whole byte.
  IDDRX1F u_rx_ctl (
    .D    (rgmii_rx_ctl),
    .SCLK (eth_rx_clk),
    .RST  (1'b0),
    .Q0   (rx_ctl_rise),
    .Q1   (rx_ctl_fall)
  );

  generate
    for (n = 0; n < 4; n = n + 1) begin : g_rxd
      IDDRX1F u_rxd (
        .D    (rgmii_rxd[n]),
        .SCLK (eth_rx_clk),
        .RST  (1'b0),
        .Q0   (rx_byte[n]),
        .Q1   (rx_byte[n + 4])
      );
    end
  endgenerate

endmodule
