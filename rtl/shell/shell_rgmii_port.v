// ----------------------------------------------------------------------------
// shell_rgmii_port.v  RGMII link: MAC, framing and PHY management
// ----------------------------------------------------------------------------

module shell_rgmii_port #(
    parameter [7:0] LINK          = 8'd0,
    parameter       TX_DEPTH_LOG2 = 9
) (
    input         core_clk,
    input         core_rst_n,
    input         eth_tx_clk,
    input         eth_tx90_clk,
    input         eth_tx_rst_n,
    input         eth_tx90_rst_n,
    input         eth_rx_clk,
    input         eth_rx_rst_n,

    // control and status, core domain
    input         phy_release,
    input         rx_hold,
    input         tx_hold,
    output        link_up,
    output [15:0] rx_frames,
    output        port_link_up,
    input         port_drained,
    output [7:0]  session,
    output        session_open,
    output [15:0] bad_frames,
    output [15:0] dropped_frames,
    output [15:0] replays,
    output [15:0] tx_underruns,

    // tenant AXI4 master
    output [3:0]  m_awid,
    output [47:0] m_awaddr,
    output [7:0]  m_awlen,
    output [2:0]  m_awsize,
    output [1:0]  m_awburst,
    output [7:0]  m_awuser,
    output        m_awvalid,
    input         m_awready,
    output [63:0] m_wdata,
    output [7:0]  m_wstrb,
    output        m_wlast,
    output        m_wvalid,
    input         m_wready,
    input  [3:0]  m_bid,
    input  [1:0]  m_bresp,
    input         m_bvalid,
    output        m_bready,
    output [3:0]  m_arid,
    output [47:0] m_araddr,
    output [7:0]  m_arlen,
    output [2:0]  m_arsize,
    output [1:0]  m_arburst,
    output [7:0]  m_aruser,
    output        m_arvalid,
    input         m_arready,
    input  [3:0]  m_rid,
    input  [63:0] m_rdata,
    input  [1:0]  m_rresp,
    input         m_rlast,
    input         m_rvalid,
    output        m_rready,

    // pins
    output        rgmii_txc,
    output        rgmii_tx_ctl,
    output [3:0]  rgmii_txd,
    input         rgmii_rx_ctl,
    input  [3:0]  rgmii_rxd,
    output        rgmii_mdc,
    inout         rgmii_mdio,
    output        rgmii_phy_rst_n
);

    // ------------------------------------------------------------------------
    // MAC
    // ------------------------------------------------------------------------

    wire        rx_valid;
    wire [63:0] rx_data;
    wire [3:0]  rx_bytes;
    wire        rx_last;
    wire        rx_good;
    wire        rx_active;
    wire        tx_valid;
    wire        tx_ready;
    wire [63:0] tx_data;
    wire [3:0]  tx_bytes;
    wire        tx_last;
    wire        tx_active;
    wire [TX_DEPTH_LOG2:0] tx_level;

    shell_rgmii_mac #(
        .TX_DEPTH_LOG2  (TX_DEPTH_LOG2)
    ) u_mac (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .eth_tx_clk     (eth_tx_clk),
        .eth_tx90_clk   (eth_tx90_clk),
        .eth_tx_rst_n   (eth_tx_rst_n),
        .eth_tx90_rst_n (eth_tx90_rst_n),
        .eth_rx_clk     (eth_rx_clk),
        .eth_rx_rst_n   (eth_rx_rst_n),
        .rgmii_txc      (rgmii_txc),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .rgmii_txd      (rgmii_txd),
        .rgmii_rx_ctl   (rgmii_rx_ctl),
        .rgmii_rxd      (rgmii_rxd),
        .link_up        (link_up),
        .rx_frames      (rx_frames),
        .rx_valid       (rx_valid),
        .rx_data        (rx_data),
        .rx_bytes       (rx_bytes),
        .rx_last        (rx_last),
        .rx_good        (rx_good),
        .rx_active      (rx_active),
        .tx_valid       (tx_valid),
        .tx_ready       (tx_ready),
        .tx_data        (tx_data),
        .tx_bytes       (tx_bytes),
        .tx_last        (tx_last),
        .tx_active      (tx_active),
        .tx_level       (tx_level),
        .tx_underruns   (tx_underruns)
    );

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    shell_rgmii_framing #(
        .LINK           (LINK),
        .TX_DEPTH_LOG2  (TX_DEPTH_LOG2)
    ) u_framing (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .mac_link_up    (link_up),
        .rx_hold        (rx_hold),
        .tx_hold        (tx_hold),
        .port_link_up   (port_link_up),
        .port_drained   (port_drained),
        .rx_valid       (rx_valid),
        .rx_data        (rx_data),
        .rx_bytes       (rx_bytes),
        .rx_last        (rx_last),
        .rx_good        (rx_good),
        .rx_active      (rx_active),
        .tx_valid       (tx_valid),
        .tx_ready       (tx_ready),
        .tx_data        (tx_data),
        .tx_bytes       (tx_bytes),
        .tx_last        (tx_last),
        .tx_active      (tx_active),
        .tx_level       (tx_level),
        .m_awid         (m_awid),
        .m_awaddr       (m_awaddr),
        .m_awlen        (m_awlen),
        .m_awsize       (m_awsize),
        .m_awburst      (m_awburst),
        .m_awuser       (m_awuser),
        .m_awvalid      (m_awvalid),
        .m_awready      (m_awready),
        .m_wdata        (m_wdata),
        .m_wstrb        (m_wstrb),
        .m_wlast        (m_wlast),
        .m_wvalid       (m_wvalid),
        .m_wready       (m_wready),
        .m_bid          (m_bid),
        .m_bresp        (m_bresp),
        .m_bvalid       (m_bvalid),
        .m_bready       (m_bready),
        .m_arid         (m_arid),
        .m_araddr       (m_araddr),
        .m_arlen        (m_arlen),
        .m_arsize       (m_arsize),
        .m_arburst      (m_arburst),
        .m_aruser       (m_aruser),
        .m_arvalid      (m_arvalid),
        .m_arready      (m_arready),
        .m_rid          (m_rid),
        .m_rdata        (m_rdata),
        .m_rresp        (m_rresp),
        .m_rlast        (m_rlast),
        .m_rvalid       (m_rvalid),
        .m_rready       (m_rready),
        .session        (session),
        .session_open   (session_open),
        .bad_frames     (bad_frames),
        .dropped_frames (dropped_frames),
        .replays        (replays)
    );

    // ------------------------------------------------------------------------
    // Management and PHY reset
    // ------------------------------------------------------------------------

    wire mdio_in;
    wire mdio_rise;
    wire mdio_fall;

    BB u_mdio (
        .I (1'b0),
        .T (1'b1),
        .O (mdio_in),
        .B (rgmii_mdio)
    );

    (* keep *)
    IDDRX1F u_mdio_capture (
        .D    (mdio_in),
        .SCLK (core_clk),
        .RST  (1'b0),
        .Q0   (mdio_rise),
        .Q1   (mdio_fall)
    );

    ODDRX1F u_mdc (
        .SCLK (core_clk),
        .RST  (1'b0),
        .D0   (1'b0),
        .D1   (1'b0),
        .Q    (rgmii_mdc)
    );

    reg phy_release_q;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            phy_release_q <= 1'b0;
        end else begin
            phy_release_q <= phy_release;
        end
    end

    ODDRX1F u_phy_rst (
        .SCLK (core_clk),
        .RST  (1'b0),
        .D0   (phy_release_q),
        .D1   (phy_release_q),
        .Q    (rgmii_phy_rst_n)
    );

    wire unused = &{1'b0, mdio_rise, mdio_fall};

endmodule
