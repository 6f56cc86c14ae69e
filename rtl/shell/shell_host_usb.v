// ----------------------------------------------------------------------------
// shell_host_usb.v  USB FIFO pins and transfer control, usb clock domain
// ----------------------------------------------------------------------------
// All pin registers sit in the I/O cells. Outputs and the data tristate
// control are loaded from the *_next values, and the fabric keeps a shadow
// copy of what each output register holds. rxf_n and txe_n are captured by
// input flops, data by IDDRX1F (one cycle later).
//
// Slot k is the pin state between edges k and k+1, and the device takes the
// word of slot k at edge k+1. Its fate is known in the fabric after that
// edge, which is too late to choose slot k+1. A word shown while txe_n is
// high must be shown again and must not be overtaken, so a shown word is
// always followed by an idle slot and the next choice waits for its fate.
// Transmit therefore runs at one word in two cycles. Receive runs at one
// word per cycle with enough FIFO room kept for the words in flight, and
// only while the receive FIFO is active, so no word is taken while the core
// side is in reset or its flush handshake is under way.
//
// An event word enters the transmit path at the next-word register, where
// the word order is settled, and only between responses. The core side
// marks the last word of every response, so a MEM_READ whose header left
// ahead of its data is never split.

module shell_host_usb #(
  parameter LEVEL_BITS = 10
) (
  input         clk,
  input         rst_n,

  input         usb_rxf_n,
  input         usb_txe_n,
  output        usb_rd_n,
  output        usb_wr_n,
  output        usb_oe_n,
  inout  [31:0] usb_data,
  inout  [3:0]  usb_be,

  output reg    rx_valid,
  output [31:0] rx_data,
  input  [LEVEL_BITS-1:0] rx_level,
  input         rx_active,

  input         tx_valid,
  input  [31:0] tx_data,
  input         tx_last,
  input  [LEVEL_BITS-1:0] tx_level,
  input         tx_open,
  output        tx_pop,
  output reg    tx_idle,

  input         irq
);

  localparam RX_DEPTH = 1 << (LEVEL_BITS - 1);
  localparam RX_ROOM  = 8;

  localparam [1:0] M_IDLE = 2'd0;
  localparam [1:0] M_READ = 2'd1;
  localparam [1:0] M_SEND = 2'd2;

  localparam [31:0] EVENT_WORD = 32'hFF00_0000;

  // --------------------------------------------------------------------------
  // Input capture
  // --------------------------------------------------------------------------

  // Every input passes the I/O cell's zero-hold delay before its register.
  // The bridge's clock reaches the registers through the global tree with no
  // deskew, so without the delay the device's output hold does not cover the
  // register's hold at the pad.
  wire rxf_cap;
  wire txe_cap;
  wire rxf_delayed;
  wire txe_delayed;

  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) u_rxf_delay (.A(usb_rxf_n), .Z(rxf_delayed));
  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) u_txe_delay (.A(usb_txe_n), .Z(txe_delayed));

  IFS1P3BX u_rxf (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(rxf_delayed), .Q(rxf_cap));
  IFS1P3BX u_txe (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(txe_delayed), .Q(txe_cap));

  // --------------------------------------------------------------------------
  // Slot choice
  // --------------------------------------------------------------------------

  reg  [1:0]  mode;
  reg         sh_oe_n;
  reg         sh_rd_n;
  reg         sh_wr_n;
  reg         sh_drive;
  reg  [31:0] sh_data;
  reg         rd_prev;
  reg         wr_prev;
  reg         tx_have;
  reg  [31:0] tx_word;
  reg         nx_valid;
  reg  [31:0] nx_word;
  reg         nx_event;
  reg         have_event;

  reg  [1:0]  mode_next;
  reg         oe_n_next;
  reg         rd_n_next;
  reg         wr_n_next;
  reg         drive_next;
  reg  [31:0] data_next;
  reg         have_next;
  reg         take_next;

  // The receive room and the FIFO's active flag are registered, so they lag
  // one cycle. The room keeps space for the words of up to five slots in
  // flight.
  reg  rx_room;
  reg  rx_open;

  wire rx_taken = !rd_prev && !rxf_cap;
  wire tx_taken = !wr_prev && !txe_cap;
  wire tx_left  = nx_valid || tx_have;

  always @(*) begin
    mode_next  = mode;
    oe_n_next  = 1'b1;
    rd_n_next  = 1'b1;
    wr_n_next  = 1'b1;
    drive_next = 1'b0;
    have_next  = tx_have && !tx_taken;
    take_next  = 1'b0;

    case (mode)
      M_IDLE:
        if (tx_left && !sh_drive && sh_oe_n)
          mode_next = M_SEND;
        else if (!tx_left && !rxf_cap && rx_room && !sh_drive)
          mode_next = M_READ;
      M_READ:
        if (tx_left || !rx_open)
          mode_next = M_IDLE;
      default:
        if (!tx_left && sh_wr_n)
          mode_next = M_IDLE;
    endcase

    case (mode_next)
      M_READ: begin
        oe_n_next = 1'b0;
        rd_n_next = sh_oe_n || !rx_room;
      end
      M_SEND: begin
        drive_next = 1'b1;
        if (sh_wr_n) begin
          if (have_next)
            wr_n_next = 1'b0;
          else if (nx_valid) begin
            wr_n_next = 1'b0;
            have_next = 1'b1;
            take_next = 1'b1;
          end
        end
      end
      default: ;
    endcase

    if (!rst_n) begin
      oe_n_next  = 1'b1;
      rd_n_next  = 1'b1;
      wr_n_next  = 1'b1;
      drive_next = 1'b0;
      take_next  = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  wire irq_level;

  common_sync2 #(.WIDTH(1)) u_sync_irq (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (irq),
    .q     (irq_level)
  );

  reg irq_level_last;
  reg event_pending;
  reg response_open;

  // The event stays pending until the device takes its word, so edges
  // merge into it for as long as the host takes nothing
  wire irq_rise    = irq_level && !irq_level_last;
  wire event_shown = tx_have && have_event;
  wire event_load  = event_pending && !event_shown && !response_open && !nx_valid && tx_open;
  wire event_taken = tx_taken && event_shown;

  wire have_event_next = take_next ? nx_event : have_event;

  // Data follows the word that a presentation slot would carry, whatever the
  // mode, which keeps the mode choice out of the 32-bit path
  always @(*)
    if (!sh_wr_n)
      data_next = sh_data;
    else if (tx_have && !tx_taken)
      data_next = tx_word;
    else if (nx_valid)
      data_next = nx_word;
    else
      data_next = sh_data;

  // The next word waits in a register, refilled only when empty, so the pin
  // choice never depends on the FIFO outputs within the same cycle
  assign tx_pop = tx_valid && !nx_valid && !event_load;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mode     <= M_IDLE;
      sh_oe_n  <= 1'b1;
      sh_rd_n  <= 1'b1;
      sh_wr_n  <= 1'b1;
      sh_drive <= 1'b0;
      rd_prev  <= 1'b1;
      wr_prev  <= 1'b1;
      tx_have  <= 1'b0;
      nx_valid <= 1'b0;
      rx_valid <= 1'b0;
      rx_room  <= 1'b0;
      rx_open  <= 1'b0;
      tx_idle  <= 1'b0;

      nx_event       <= 1'b0;
      have_event     <= 1'b0;
      irq_level_last <= 1'b0;
      event_pending  <= 1'b0;
      response_open  <= 1'b0;
    end else begin
      mode     <= mode_next;
      sh_oe_n  <= oe_n_next;
      sh_rd_n  <= rd_n_next;
      sh_wr_n  <= wr_n_next;
      sh_drive <= drive_next;
      rd_prev  <= sh_rd_n;
      wr_prev  <= sh_wr_n;
      tx_have  <= have_next;
      if (tx_pop || event_load)
        nx_valid <= 1'b1;
      else if (take_next)
        nx_valid <= 1'b0;
      rx_valid <= rx_taken;
      rx_room  <= rx_active && (rx_level <= RX_DEPTH - RX_ROOM);
      rx_open  <= rx_active;

      // An event word does not hold up a requested usb reset, which keeps
      // the reset's start bound to the response header
      tx_idle  <= (tx_level == {LEVEL_BITS{1'b0}}) && !(nx_valid && !nx_event) &&
                  !(have_next && !have_event_next);

      // Event tracking
      if (tx_pop)
        nx_event <= 1'b0;
      else if (event_load)
        nx_event <= 1'b1;
      have_event     <= have_event_next;
      irq_level_last <= irq_level;
      if (event_taken)
        event_pending <= irq_rise;
      else if (irq_rise)
        event_pending <= 1'b1;

      // A core-side flush cuts the response in progress
      if (!tx_open)
        response_open <= 1'b0;
      else if (tx_pop)
        response_open <= !tx_last;
    end

  always @(posedge clk) begin
    sh_data <= data_next;
    if (take_next)
      tx_word <= nx_word;
    if (tx_pop)
      nx_word <= tx_data;
    else if (event_load)
      nx_word <= EVENT_WORD;
  end

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  // The strobes use preset flops so that they power up inactive, where an
  // ODDRX1F would come out of configuration low
  OFS1P3BX u_oe_n (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(oe_n_next), .Q(usb_oe_n));
  OFS1P3BX u_rd_n (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(rd_n_next), .Q(usb_rd_n));
  OFS1P3BX u_wr_n (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(wr_n_next), .Q(usb_wr_n));

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_data
      wire pad_out;
      wire pad_tristate;
      wire pad_in;
      wire pad_delayed;
      wire unused_fall;

      ODDRX1F  u_out   (.SCLK(clk), .RST(1'b0), .D0(data_next[i]), .D1(data_next[i]), .Q(pad_out));
      OFS1P3BX u_oe    (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(!drive_next), .Q(pad_tristate));
      BB       u_pad   (.I(pad_out), .T(pad_tristate), .O(pad_in), .B(usb_data[i]));
      DELAYG   #(.DEL_MODE("SCLK_ZEROHOLD")) u_delay (.A(pad_in), .Z(pad_delayed));
      IDDRX1F  u_in    (.D(pad_delayed), .SCLK(clk), .RST(1'b0), .Q0(rx_data[i]), .Q1(unused_fall));
    end

    // Byte enables are driven all ones and not read back
    for (i = 0; i < 4; i = i + 1) begin : g_be
      wire pad_out;
      wire pad_tristate;
      wire unused_in;

      ODDRX1F  u_out (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b1), .Q(pad_out));
      OFS1P3BX u_oe  (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(!drive_next), .Q(pad_tristate));
      BB       u_pad (.I(pad_out), .T(pad_tristate), .O(unused_in), .B(usb_be[i]));
    end
  endgenerate

endmodule
