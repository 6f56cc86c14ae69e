// ----------------------------------------------------------------------------
// shell_host_bridge.v  USB FIFO host bridge
// ----------------------------------------------------------------------------
// Words cross between the usb and core domains in two asynchronous FIFOs.
// A usb domain reset flushes both FIFOs by their handshake, and the core side
// sees the crossing inactive until the link is back. Both resets must
// already be released synchronously to their own clocks. usb_enable is a
// core-domain flop that holds the usb reset through the clock block when the
// host asks for a reset of its own bridge. irq comes from a configuration
// domain register and is synchronized in the usb side.

module shell_host_bridge (
  input         core_clk,
  input         core_rst_n,
  input         usb_clk,
  input         usb_rst_n,
  output        usb_enable,
  input         usb_reset_toggle,
  input  [15:0] usb_reset_delay,
  output        usb_reset_busy,
  output [7:0]  usb_reset_count,
  input         cfg_clk,
  input         cfg_en,
  output        rb_req,
  output        rb_write,
  output [19:2] rb_addr,
  output [31:0] rb_wdata,
  input         rb_ack,
  input  [31:0] rb_rdata,
  output        hm_valid,
  input         hm_ready,
  output        hm_write,
  output [20:0] hm_line,
  output [3:0]  hm_tag,
  output        hm_wvalid,
  input         hm_wready,
  output [63:0] hm_wdata,
  output [7:0]  hm_wstrb,
  output        hm_wlast,
  input         hm_rvalid,
  input  [63:0] hm_rdata,
  input         hm_rlast,
  input  [3:0]  hm_rtag,
  input         hm_rerror,
  input         hm_dvalid,
  input  [3:0]  hm_dtag,
  input         hm_derror,
  input         usb_rxf_n,
  input         usb_txe_n,
  output        usb_rd_n,
  output        usb_wr_n,
  output        usb_oe_n,
  inout  [31:0] usb_data,
  inout  [3:0]  usb_be,
  input         irq
);

  localparam FIFO_LOG2 = 9;
  localparam LB        = FIFO_LOG2 + 1;

  // ==========================================================================
  // Usb side
  // ==========================================================================

  wire        usb_rx_valid;
  wire [31:0] usb_rx_data;
  wire [LB-1:0] usb_rx_level;
  wire        usb_rx_active;
  wire        usb_tx_valid;
  wire [32:0] usb_tx_data;
  wire        usb_tx_pop;
  wire [LB-1:0] usb_tx_level;
  wire        usb_tx_open;
  wire        usb_tx_idle;

  shell_host_usb #(.LEVEL_BITS(LB)) u_usb (
    .clk       (usb_clk),
    .rst_n     (usb_rst_n),
    .usb_rxf_n (usb_rxf_n),
    .usb_txe_n (usb_txe_n),
    .usb_rd_n  (usb_rd_n),
    .usb_wr_n  (usb_wr_n),
    .usb_oe_n  (usb_oe_n),
    .usb_data  (usb_data),
    .usb_be    (usb_be),
    .rx_valid  (usb_rx_valid),
    .rx_data   (usb_rx_data),
    .rx_level  (usb_rx_level),
    .rx_active (usb_rx_active),
    .tx_valid  (usb_tx_valid),
    .tx_data   (usb_tx_data[31:0]),
    .tx_last   (usb_tx_data[32]),
    .tx_level  (usb_tx_level),
    .tx_open   (usb_tx_open),
    .tx_pop    (usb_tx_pop),
    .tx_idle   (usb_tx_idle),
    .irq       (irq)
  );

  // ==========================================================================
  // Crossing
  // ==========================================================================

  wire        core_rx_valid;
  wire        core_rx_ready;
  wire [31:0] core_rx_data;
  wire        core_rx_active;
  wire        core_tx_valid;
  wire [31:0] core_tx_data;
  wire        core_tx_last;
  wire [LB-1:0] core_tx_level;
  wire        core_tx_active;

  wire        unused_rx_wr_ready;
  wire [LB-1:0] unused_rx_rd_level;
  wire        unused_tx_wr_ready;

  common_async_fifo #(.WIDTH(32), .DEPTH_LOG2(FIFO_LOG2)) u_rx_fifo (
    .wr_clk    (usb_clk),
    .wr_rst_n  (usb_rst_n),
    .wr_valid  (usb_rx_valid),
    .wr_ready  (unused_rx_wr_ready),
    .wr_data   (usb_rx_data),
    .wr_level  (usb_rx_level),
    .wr_active (usb_rx_active),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_valid  (core_rx_valid),
    .rd_ready  (core_rx_ready),
    .rd_data   (core_rx_data),
    .rd_level  (unused_rx_rd_level),
    .rd_active (core_rx_active)
  );

  // Response words carry their end-of-response flag in bit 32
  common_async_fifo #(.WIDTH(33), .DEPTH_LOG2(FIFO_LOG2)) u_tx_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_n),
    .wr_valid  (core_tx_valid),
    .wr_ready  (unused_tx_wr_ready),
    .wr_data   ({core_tx_last, core_tx_data}),
    .wr_level  (core_tx_level),
    .wr_active (core_tx_active),
    .rd_clk    (usb_clk),
    .rd_rst_n  (usb_rst_n),
    .rd_valid  (usb_tx_valid),
    .rd_ready  (usb_tx_pop),
    .rd_data   (usb_tx_data),
    .rd_level  (usb_tx_level),
    .rd_active (usb_tx_open)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  wire        decoder_hold;
  wire        decoder_idle;
  wire        reg_go;
  wire        reg_write;
  wire [19:2] reg_addr;
  wire [31:0] reg_wdata;
  wire        reg_done;
  wire [31:0] reg_rdata;

  shell_host_decoder #(.LEVEL_BITS(LB)) u_decoder (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rx_valid  (core_rx_valid),
    .rx_ready  (core_rx_ready),
    .rx_data   (core_rx_data),
    .rx_active (core_rx_active),
    .hold      (decoder_hold),
    .idle      (decoder_idle),
    .tx_valid  (core_tx_valid),
    .tx_data   (core_tx_data),
    .tx_last   (core_tx_last),
    .tx_level  (core_tx_level),
    .tx_active (core_tx_active),
    .reg_go    (reg_go),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_done  (reg_done),
    .reg_rdata (reg_rdata),
    .hm_valid  (hm_valid),
    .hm_ready  (hm_ready),
    .hm_write  (hm_write),
    .hm_line   (hm_line),
    .hm_tag    (hm_tag),
    .hm_wvalid (hm_wvalid),
    .hm_wready (hm_wready),
    .hm_wdata  (hm_wdata),
    .hm_wstrb  (hm_wstrb),
    .hm_wlast  (hm_wlast),
    .hm_rvalid (hm_rvalid),
    .hm_rdata  (hm_rdata),
    .hm_rlast  (hm_rlast),
    .hm_rtag   (hm_rtag),
    .hm_rerror (hm_rerror),
    .hm_dvalid (hm_dvalid),
    .hm_dtag   (hm_dtag),
    .hm_derror (hm_derror)
  );

  shell_host_reset #(.LEVEL_BITS(LB)) u_reset (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .request_toggle (usb_reset_toggle),
    .delay          (usb_reset_delay),
    .decoder_idle   (decoder_idle),
    .tx_level       (core_tx_level),
    .tx_active      (core_tx_active),
    .usb_tx_idle    (usb_tx_idle),
    .decoder_hold   (decoder_hold),
    .usb_enable     (usb_enable),
    .busy           (usb_reset_busy),
    .count          (usb_reset_count)
  );

  // ==========================================================================
  // Configuration side
  // ==========================================================================

  shell_host_regbus u_regbus (
    .cfg_clk  (cfg_clk),
    .cfg_en   (cfg_en),
    .rst_n    (core_rst_n),
    .go       (reg_go),
    .write    (reg_write),
    .addr     (reg_addr),
    .wdata    (reg_wdata),
    .done     (reg_done),
    .rdata    (reg_rdata),
    .rb_req   (rb_req),
    .rb_write (rb_write),
    .rb_addr  (rb_addr),
    .rb_wdata (rb_wdata),
    .rb_ack   (rb_ack),
    .rb_rdata (rb_rdata)
  );

endmodule
