// ----------------------------------------------------------------------------
// shell_rgmii_port.v  RGMII pin placeholder with link detect
// ----------------------------------------------------------------------------

module shell_rgmii_port #(
    // 5 us of receive clock silence at 50 MHz
    parameter SILENCE_CYCLES = 250
) (
    input         core_clk,
    input         core_rst_n,
    input         eth_tx_clk,
    input         eth_tx90_clk,
    input         eth_tx_rst_n,
    input         eth_rx_clk,
    input         eth_rx_rst_n,

    // control and status, core domain
    input         phy_release,
    output reg    link_up,
    output [15:0] rx_frames,

    // tenant AXI4 master, idle this release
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
    // Transmit pins
    // ------------------------------------------------------------------------

    // TXC is the 90 degree clock through an output DDR cell, high in the
    // first half, so the PHY sees its edges in the middle of each nibble.

    ODDRX1F u_txc (
        .SCLK (eth_tx90_clk),
        .RST  (~eth_tx_rst_n),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (rgmii_txc)
    );

    ODDRX1F u_tx_ctl (
        .SCLK (eth_tx_clk),
        .RST  (~eth_tx_rst_n),
        .D0   (1'b0),
        .D1   (1'b0),
        .Q    (rgmii_tx_ctl)
    );

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_txd
            ODDRX1F u_txd (
                .SCLK (eth_tx_clk),
                .RST  (~eth_tx_rst_n),
                .D0   (1'b0),
                .D1   (1'b0),
                .Q    (rgmii_txd[n])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Receive pins
    // ------------------------------------------------------------------------

    // The nibbles are captured so the pins sit in their I/O cells, and only
    // the frame starts are used this release.

    wire       rx_ctl_rise;
    wire       rx_ctl_fall;
    wire [3:0] rx_data_rise;
    wire [3:0] rx_data_fall;

    (* keep *)
    IDDRX1F u_rx_ctl (
        .D    (rgmii_rx_ctl),
        .SCLK (eth_rx_clk),
        .RST  (1'b0),
        .Q0   (rx_ctl_rise),
        .Q1   (rx_ctl_fall)
    );

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_rxd
            (* keep *)
            IDDRX1F u_rxd (
                .D    (rgmii_rxd[n]),
                .SCLK (eth_rx_clk),
                .RST  (1'b0),
                .Q0   (rx_data_rise[n]),
                .Q1   (rx_data_fall[n])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Receive clock activity
    // ------------------------------------------------------------------------

    // The divider runs through every receive reset, because the link is
    // declared up from its toggles and the receive reset is released only
    // after that. Its initial value stands in for a reset.

    reg [3:0] rx_divider;

    initial begin
        rx_divider = 4'd0;
    end

    always @(posedge eth_rx_clk) begin
        rx_divider <= rx_divider + 4'd1;
    end

    // Bit 3 toggles every 64 ns at 125 MHz, slower than three core cycles,
    // and every 3.2 us at 2.5 MHz, inside the silence limit.
    localparam [7:0] SILENCE_LAST = SILENCE_CYCLES - 1;

    (* ASYNC_REG = "TRUE" *) reg [1:0] activity_sync;
    reg                              activity_seen;
    reg [7:0]                        silence;

    always @(posedge core_clk) begin
        activity_sync <= {activity_sync[0], rx_divider[3]};
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            activity_seen <= 1'b0;
            silence       <= 8'd0;
            link_up       <= 1'b0;
        end else begin
            activity_seen <= activity_sync[1];
            if (activity_seen != activity_sync[1]) begin
                silence <= 8'd0;
                link_up <= 1'b1;
            end else if (silence == SILENCE_LAST) begin
                link_up <= 1'b0;
            end else begin
                silence <= silence + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame starts
    // ------------------------------------------------------------------------

    reg rx_valid_last;
    reg rx_frame_toggle;

    always @(posedge eth_rx_clk) begin
        if (!eth_rx_rst_n) begin
            rx_valid_last   <= 1'b0;
            rx_frame_toggle <= 1'b0;
        end else begin
            rx_valid_last <= rx_ctl_rise;
            if (rx_ctl_rise && !rx_valid_last) begin
                rx_frame_toggle <= ~rx_frame_toggle;
            end
        end
    end

    // Frame starts are at least 84 byte times apart, far slower than the
    // three core cycles the toggle synchronizer needs.
    (* ASYNC_REG = "TRUE" *) reg [1:0] frame_sync;
    reg                              frame_seen;
    reg [15:0]                       frame_count;

    always @(posedge core_clk) begin
        frame_sync <= {frame_sync[0], rx_frame_toggle};
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            frame_seen  <= 1'b0;
            frame_count <= 16'd0;
        end else begin
            frame_seen <= frame_sync[1];
            if (frame_seen != frame_sync[1]) begin
                frame_count <= frame_count + 16'd1;
            end
        end
    end

    assign rx_frames = frame_count;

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

    // ------------------------------------------------------------------------
    // Idle tenant master
    // ------------------------------------------------------------------------

    assign m_awid    = 4'd0;
    assign m_awaddr  = 48'd0;
    assign m_awlen   = 8'd0;
    assign m_awsize  = 3'd3;
    assign m_awburst = 2'd1;
    assign m_awuser  = 8'd0;
    assign m_awvalid = 1'b0;
    assign m_wdata   = 64'd0;
    assign m_wstrb   = 8'd0;
    assign m_wlast   = 1'b0;
    assign m_wvalid  = 1'b0;
    assign m_bready  = 1'b1;
    assign m_arid    = 4'd0;
    assign m_araddr  = 48'd0;
    assign m_arlen   = 8'd0;
    assign m_arsize  = 3'd3;
    assign m_arburst = 2'd1;
    assign m_aruser  = 8'd0;
    assign m_arvalid = 1'b0;
    assign m_rready  = 1'b1;

    // unused inputs and captures
    wire unused = &{1'b0, m_awready, m_wready, m_bid, m_bresp, m_bvalid, m_arready,
                    m_rid, m_rdata, m_rresp, m_rlast, m_rvalid,
                    rx_ctl_fall, rx_data_rise, rx_data_fall, mdio_rise, mdio_fall};

endmodule
