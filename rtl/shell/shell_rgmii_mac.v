// ----------------------------------------------------------------------------
// shell_rgmii_mac.v  RGMII 1000 Mb/s MAC with core speed bridge
// ----------------------------------------------------------------------------

module shell_rgmii_mac #(
  // 5 us of receive clock silence at 50 MHz
  parameter SILENCE_CYCLES = 250,
  parameter TX_DEPTH_LOG2  = 9,
  parameter RX_DEPTH_LOG2  = 4
) (
  input         core_clk,
  input         core_rst_n,
  input         eth_tx_clk,
  input         eth_tx90_clk,
  input         eth_tx_rst_n,
  input         eth_tx90_rst_n,
  input         eth_rx_clk,
  input         eth_rx_rst_n,

  output        rgmii_txc,
  output        rgmii_tx_ctl,
  output [3:0]  rgmii_txd,
  input         rgmii_rx_ctl,
  input  [3:0]  rgmii_rxd,

  output reg    link_up,
  output [15:0] rx_frames,

  output        rx_valid,
  output [63:0] rx_data,
  output [3:0]  rx_bytes,
  output        rx_last,
  output        rx_good,
  output        rx_active,

  input         tx_valid,
  output        tx_ready,
  input  [63:0] tx_data,
  input  [3:0]  tx_bytes,
  input         tx_last,
  output        tx_active,
  output reg [TX_DEPTH_LOG2:0] tx_level,
  output [15:0] tx_underruns
);

  // Crossing words carry the byte count modulo 8, so 0 stands for 8.
  localparam TX_WIDTH = 68;
  localparam RX_WIDTH = 69;

  // Idle bytes after the FCS, less the one the idle state adds
  localparam [3:0] GAP_LAST = 4'd10;

  // ==========================================================================
  // Pins
  // ==========================================================================

  reg  [7:0] txd_byte;
  reg        txd_enable;
  reg        txd_error;
  wire [7:0] pin_rx_byte;
  wire       pin_rx_ctl_rise;
  wire       pin_rx_ctl_fall;

  shell_rgmii_mac_pins u_pins (
    .eth_tx_clk     (eth_tx_clk),
    .eth_tx90_clk   (eth_tx90_clk),
    .eth_tx_rst_n   (eth_tx_rst_n),
    .eth_tx90_rst_n (eth_tx90_rst_n),
    .tx_byte        (txd_byte),
    .tx_enable      (txd_enable),
    .tx_error       (txd_error),
    .eth_rx_clk     (eth_rx_clk),
    .rx_byte        (pin_rx_byte),
    .rx_ctl_rise    (pin_rx_ctl_rise),
    .rx_ctl_fall    (pin_rx_ctl_fall),
    .rgmii_txc      (rgmii_txc),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .rgmii_txd      (rgmii_txd),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .rgmii_rxd      (rgmii_rxd)
  );

  // ==========================================================================
  // Transmit crossing
  // ==========================================================================

  // A second, small FIFO carries one start entry per frame, written with
  // the frame's fourth word or with its last word if that comes first. The
  // transmitter starts a frame only on its entry, so it holds back until four
  // words or the whole frame are on their way to it.

  wire                     word_wr_ready;
  wire                     word_wr_active;
  wire                     start_wr_ready;
  wire                     start_wr_active;
  wire [TX_DEPTH_LOG2:0]   word_wr_level;
  wire [TX_DEPTH_LOG2:0]   unused_word_rd_level;
  wire [2:0]               unused_start_wr_level;
  wire [2:0]               unused_start_rd_level;
  wire                     unused_start_rd_data;
  wire                     unused_tx_bytes = tx_bytes[3];

  wire                     tx_word_valid;
  wire                     tx_word_pop;
  wire [TX_WIDTH-1:0]      tx_word;
  wire                     tx_word_active;
  wire                     tx_start_valid;
  wire                     tx_start_pop;
  wire                     tx_start_active;

  assign tx_ready  = word_wr_ready && start_wr_ready;
  assign tx_active = word_wr_active && start_wr_active;

  // Words of the frame being written, up to 4. A frame cut by a flush is
  // written again from its first word.
  reg  [2:0] tx_written;
  wire       tx_push       = tx_valid && tx_ready;
  wire       tx_start_push = tx_push && ((tx_written == 3'd3) || (tx_last && (tx_written < 3'd3)));

  always @(posedge core_clk)
    if (!core_rst_n || !tx_active)
      tx_written <= 3'd0;
    else if (tx_push)
      tx_written <= tx_last ? 3'd0 : (tx_written == 3'd4) ? 3'd4 : tx_written + 3'd1;

  common_async_fifo #(.WIDTH(TX_WIDTH), .DEPTH_LOG2(TX_DEPTH_LOG2), .OUTPUT_STAGE(1)) u_tx_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_n),
    .wr_valid  (tx_push),
    .wr_ready  (word_wr_ready),
    .wr_data   ({tx_last, tx_bytes[2:0], tx_data}),
    .wr_level  (word_wr_level),
    .wr_active (word_wr_active),
    .rd_clk    (eth_tx_clk),
    .rd_rst_n  (eth_tx_rst_n),
    .rd_valid  (tx_word_valid),
    .rd_ready  (tx_word_pop),
    .rd_data   (tx_word),
    .rd_level  (unused_word_rd_level),
    .rd_active (tx_word_active)
  );

  // The read pointer reaches the core side late, so the level can read high
  // but never low. Words already in the output stage are not counted.
  always @(posedge core_clk)
    if (!core_rst_n)
      tx_level <= {(TX_DEPTH_LOG2 + 1){1'b0}};
    else
      tx_level <= word_wr_level;

  common_async_fifo #(.WIDTH(1), .DEPTH_LOG2(2)) u_tx_start_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_n),
    .wr_valid  (tx_start_push),
    .wr_ready  (start_wr_ready),
    .wr_data   (1'b1),
    .wr_level  (unused_start_wr_level),
    .wr_active (start_wr_active),
    .rd_clk    (eth_tx_clk),
    .rd_rst_n  (eth_tx_rst_n),
    .rd_valid  (tx_start_valid),
    .rd_ready  (tx_start_pop),
    .rd_data   (unused_start_rd_data),
    .rd_level  (unused_start_rd_level),
    .rd_active (tx_start_active)
  );

  // ==========================================================================
  // Transmitter
  // ==========================================================================

  localparam [2:0] T_IDLE     = 3'd0;
  localparam [2:0] T_PREAMBLE = 3'd1;
  localparam [2:0] T_DATA     = 3'd2;
  localparam [2:0] T_PAD      = 3'd3;
  localparam [2:0] T_FCS      = 3'd4;
  localparam [2:0] T_ERROR    = 3'd5;
  localparam [2:0] T_GAP      = 3'd6;

  reg [2:0]  tx_state;
  reg [3:0]  tx_step;
  reg [63:0] tx_shift;
  reg [2:0]  tx_lane;
  reg [2:0]  tx_lane_end;
  reg        tx_lane_done;
  reg        tx_word_last;
  reg [5:0]  tx_sent;
  reg        tx_discard;
  reg        tx_underrun_toggle;

  wire        tx_head_last = tx_word[67];
  wire [2:0]  tx_head_end  = tx_head_last ? tx_word[66:64] - 3'd1 : 3'd7;

  // Words and starts are only used while both FIFOs are out of their reset
  // handshake, because a flush of either ends the frame in the FIFO. A start
  // entry is written with or after the words it counts, and the preamble
  // leaves eight cycles before the first word is taken.
  wire tx_running = tx_word_active && tx_start_active;
  wire tx_start   = tx_running && !tx_discard && tx_word_valid && tx_start_valid &&
                    (tx_state == T_IDLE);

  wire tx_first_pop   = (tx_state == T_PREAMBLE) && (tx_step == 4'd7);
  wire tx_next_pop    = (tx_state == T_DATA) && tx_lane_done && !tx_word_last && tx_word_valid;
  wire tx_underrun    = (tx_state == T_DATA) && tx_lane_done && !tx_word_last && !tx_word_valid;
  wire tx_discard_pop = tx_discard && tx_word_valid;
  wire tx_load        = tx_running && (tx_first_pop || tx_next_pop);

  assign tx_word_pop  = tx_running && (tx_first_pop || tx_next_pop || tx_discard_pop);
  assign tx_start_pop = tx_start;

  wire tx_on_wire = (tx_state == T_PREAMBLE) || (tx_state == T_DATA) ||
                    (tx_state == T_PAD) || (tx_state == T_FCS);
  wire tx_enough  = (tx_sent >= 6'd59);

  wire [31:0] tx_fcs;
  wire        unused_tx_residue;

  shell_crc32 u_tx_crc (
    .clk        (eth_tx_clk),
    .start      (tx_state == T_PREAMBLE),
    .valid      ((tx_state == T_DATA) || (tx_state == T_PAD)),
    .data       ((tx_state == T_DATA) ? tx_shift[7:0] : 8'h00),
    .fcs        (tx_fcs),
    .residue_ok (unused_tx_residue)
  );

  always @(posedge eth_tx_clk or negedge eth_tx_rst_n)
    if (!eth_tx_rst_n) begin
      tx_state     <= T_IDLE;
      tx_step      <= 4'd0;
      tx_lane      <= 3'd0;
      tx_lane_end  <= 3'd0;
      tx_lane_done <= 1'b1;
      tx_word_last <= 1'b0;
      tx_sent      <= 6'd0;
      tx_discard   <= 1'b0;
    end else if (!tx_running) begin
      tx_state    <= tx_on_wire ? T_ERROR : (tx_state == T_ERROR) ? T_GAP : tx_state;
      tx_step     <= 4'd0;
      tx_discard  <= 1'b0;
    end else begin
      case (tx_state)
        T_IDLE:
          if (tx_start) begin
            tx_state <= T_PREAMBLE;
            tx_step  <= 4'd0;
          end
        T_PREAMBLE: begin
          tx_step <= tx_step + 4'd1;
          if (tx_step == 4'd7) begin
            tx_state <= T_DATA;
            tx_sent  <= 6'd0;
          end
        end
        T_DATA: begin
          if (!tx_enough)
            tx_sent <= tx_sent + 6'd1;
          if (tx_lane_done && tx_word_last) begin
            tx_state <= tx_enough ? T_FCS : T_PAD;
            tx_step  <= 4'd0;
          end else if (tx_underrun) begin
            tx_state   <= T_ERROR;
            tx_discard <= 1'b1;
          end
        end
        T_PAD: begin
          tx_sent <= tx_sent + 6'd1;
          if (tx_enough) begin
            tx_state <= T_FCS;
            tx_step  <= 4'd0;
          end
        end
        T_FCS: begin
          tx_step <= tx_step + 4'd1;
          if (tx_step == 4'd3) begin
            tx_state <= T_GAP;
            tx_step  <= 4'd0;
          end
        end
        T_ERROR: begin
          tx_state <= T_GAP;
          tx_step  <= 4'd0;
        end
        T_GAP: begin
          tx_step <= tx_step + 4'd1;
          if (tx_step == GAP_LAST)
            tx_state <= T_IDLE;
        end
        default:
          tx_state <= T_IDLE;
      endcase

      // tx_lane_done is kept equal to (tx_lane == tx_lane_end) from the next
      // values, so the pop starts at a flop rather than at a compare
      if (tx_load) begin
        tx_lane      <= 3'd0;
        tx_lane_end  <= tx_head_end;
        tx_lane_done <= (tx_head_end == 3'd0);
        tx_word_last <= tx_head_last;
      end else if (tx_state == T_DATA) begin
        tx_lane      <= tx_lane + 3'd1;
        tx_lane_done <= (tx_lane + 3'd1 == tx_lane_end);
      end

      if (tx_discard_pop && tx_head_last)
        tx_discard <= 1'b0;
    end

  always @(posedge eth_tx_clk)
    if (tx_load)
      tx_shift <= tx_word[63:0];
    else
      tx_shift <= {8'h00, tx_shift[63:8]};

  // Output byte, one cycle ahead of the pin register
  always @(posedge eth_tx_clk or negedge eth_tx_rst_n)
    if (!eth_tx_rst_n) begin
      txd_byte   <= 8'h00;
      txd_enable <= 1'b0;
      txd_error  <= 1'b0;
    end else begin
      txd_enable <= tx_on_wire || (tx_state == T_ERROR);
      txd_error  <= (tx_state == T_ERROR);
      case (tx_state)
        T_PREAMBLE: txd_byte <= (tx_step == 4'd7) ? 8'hD5 : 8'h55;
        T_DATA:     txd_byte <= tx_shift[7:0];
        T_FCS:      txd_byte <= tx_fcs[8 * tx_step[1:0] +: 8];
        default:    txd_byte <= 8'h00;
      endcase
    end

  // The toggle is not reset, so a transmit reset adds no count.
  initial begin
    tx_underrun_toggle = 1'b0;
  end

  always @(posedge eth_tx_clk)
    if (tx_running && tx_underrun)
      tx_underrun_toggle <= ~tx_underrun_toggle;

  // ==========================================================================
  // Receiver
  // ==========================================================================

  localparam [1:0] R_IDLE     = 2'd0;
  localparam [1:0] R_PREAMBLE = 2'd1;
  localparam [1:0] R_DATA     = 2'd2;
  localparam [1:0] R_DROP     = 2'd3;

  reg        rx_dv;
  reg        rx_er;
  reg  [7:0] rx_byte;

  always @(posedge eth_rx_clk or negedge eth_rx_rst_n)
    if (!eth_rx_rst_n) begin
      rx_dv   <= 1'b0;
      rx_er   <= 1'b0;
      rx_byte <= 8'h00;
    end else begin
      rx_dv   <= pin_rx_ctl_rise;
      rx_er   <= pin_rx_ctl_rise ^ pin_rx_ctl_fall;
      rx_byte <= pin_rx_byte;
    end

  reg  [1:0]  rx_state;
  reg  [31:0] rx_delay;
  reg  [2:0]  rx_fill;
  reg  [6:0]  rx_length;
  reg  [63:0] rx_word;
  reg  [3:0]  rx_count;
  reg         rx_accepted;
  reg         rx_error;
  reg         rx_overflow;
  reg         rx_pending;
  reg         rx_pending_good;

  wire rx_sfd      = rx_dv && !rx_er && (rx_byte == 8'hD5);
  wire rx_preamble = rx_dv && !rx_er && (rx_byte == 8'h55);
  wire rx_start    = ((rx_state == R_IDLE) || (rx_state == R_PREAMBLE)) && rx_sfd;
  wire rx_in       = (rx_state == R_DATA) && rx_dv;
  wire rx_end      = (rx_state == R_DATA) && !rx_dv;

  // The last four bytes are the FCS, so a byte is passed on only once four
  // more have followed it.
  wire       rx_emit      = rx_in && (rx_fill == 3'd4);
  wire [7:0] rx_emit_byte = rx_delay[31:24];

  wire        rx_wr_ready;
  wire        rx_wr_active;
  wire        rx_crc_ok;
  wire [31:0] unused_rx_fcs;

  shell_crc32 u_rx_crc (
    .clk        (eth_rx_clk),
    .start      (rx_start),
    .valid      (rx_in),
    .data       (rx_byte),
    .fcs        (unused_rx_fcs),
    .residue_ok (rx_crc_ok)
  );

  wire rx_end_good = rx_crc_ok && !rx_error && rx_length[6] && !rx_overflow;
  wire rx_push_mid = rx_accepted && rx_emit && (rx_count == 4'd8);
  wire rx_push_end = (rx_accepted && rx_end && (rx_count != 4'd0)) || rx_pending;
  wire rx_good_bit = rx_pending ? rx_pending_good : rx_end_good;

  always @(posedge eth_rx_clk or negedge eth_rx_rst_n)
    if (!eth_rx_rst_n) begin
      rx_state <= R_IDLE;
    end else begin
      case (rx_state)
        R_IDLE:
          if (rx_dv)
            rx_state <= rx_sfd ? R_DATA : rx_preamble ? R_PREAMBLE : R_DROP;
        R_PREAMBLE:
          if (!rx_dv)
            rx_state <= R_IDLE;
          else if (rx_sfd)
            rx_state <= R_DATA;
          else if (!rx_preamble)
            rx_state <= R_DROP;
        default:
          if (!rx_dv)
            rx_state <= R_IDLE;
      endcase
    end

  always @(posedge eth_rx_clk or negedge eth_rx_rst_n)
    if (!eth_rx_rst_n) begin
      rx_fill         <= 3'd0;
      rx_length       <= 7'd0;
      rx_count        <= 4'd0;
      rx_accepted     <= 1'b0;
      rx_error        <= 1'b0;
      rx_overflow     <= 1'b0;
      rx_pending      <= 1'b0;
      rx_pending_good <= 1'b0;
    end else begin
      if (rx_start) begin
        rx_fill     <= 3'd0;
        rx_length   <= 7'd0;
        rx_error    <= 1'b0;
        rx_overflow <= 1'b0;
      end else if (rx_in) begin
        if (rx_fill != 3'd4)
          rx_fill <= rx_fill + 3'd1;
        if (!rx_length[6])
          rx_length <= rx_length + 7'd1;
        if (rx_er)
          rx_error <= 1'b1;
      end

      // A flush of the crossing drops the rest of the frame, and the core
      // side sees its start only with a new frame.
      if (!rx_wr_active)
        rx_accepted <= 1'b0;
      else if (rx_start)
        rx_accepted <= !rx_pending;
      else if (rx_end)
        rx_accepted <= 1'b0;

      if (rx_start && !rx_pending)
        rx_count <= 4'd0;
      else if (rx_accepted && rx_emit)
        rx_count <= (rx_count == 4'd8) ? 4'd1 : rx_count + 4'd1;

      if (rx_push_mid && !rx_wr_ready)
        rx_overflow <= 1'b1;

      if (!rx_wr_active)
        rx_pending <= 1'b0;
      else if (rx_push_end) begin
        rx_pending      <= !rx_wr_ready;
        rx_pending_good <= rx_good_bit;
      end
    end

  always @(posedge eth_rx_clk)
    if (rx_in)
      rx_delay <= {rx_delay[23:0], rx_byte};

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_rx_lane
      wire hit = (rx_count == lane) || ((lane == 0) && (rx_count == 4'd8));

      always @(posedge eth_rx_clk)
        if (rx_accepted && rx_emit && hit)
          rx_word[8 * lane +: 8] <= rx_emit_byte;
    end
  endgenerate

  // ==========================================================================
  // Receive crossing
  // ==========================================================================

  // The core side takes a word in every cycle, so the FIFO fills only when
  // the core clock is slower than the word rate or the core side is held.

  wire [RX_DEPTH_LOG2:0] unused_rx_wr_level;
  wire [RX_DEPTH_LOG2:0] unused_rx_rd_level;
  wire [RX_WIDTH-1:0]    rx_word_out;

  common_async_fifo #(.WIDTH(RX_WIDTH), .DEPTH_LOG2(RX_DEPTH_LOG2)) u_rx_fifo (
    .wr_clk    (eth_rx_clk),
    .wr_rst_n  (eth_rx_rst_n),
    .wr_valid  (rx_push_mid || rx_push_end),
    .wr_ready  (rx_wr_ready),
    .wr_data   (rx_push_mid ? {2'b00, 3'd0, rx_word} : {rx_good_bit, 1'b1, rx_count[2:0], rx_word}),
    .wr_level  (unused_rx_wr_level),
    .wr_active (rx_wr_active),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_valid  (rx_valid),
    .rd_ready  (1'b1),
    .rd_data   (rx_word_out),
    .rd_level  (unused_rx_rd_level),
    .rd_active (rx_active)
  );

  assign rx_data  = rx_word_out[63:0];
  assign rx_bytes = {rx_word_out[66:64] == 3'd0, rx_word_out[66:64]};
  assign rx_last  = rx_word_out[67];
  assign rx_good  = rx_word_out[68];

  // ==========================================================================
  // Receive clock activity
  // ==========================================================================

  // The divider runs through every receive reset, because the link is
  // declared up from its toggles and the receive reset is released only
  // after that. Its initial value stands in for a reset.

  reg [3:0] rx_divider;

  initial begin
    rx_divider = 4'd0;
  end

  always @(posedge eth_rx_clk)
    rx_divider <= rx_divider + 4'd1;

  // Bit 3 toggles every 64 ns at 125 MHz, slower than three core cycles,
  // and every 3.2 us at 2.5 MHz, inside the silence limit. The last toggle
  // can come up to 64 ns before the clock stops and is seen at least two
  // cycles after it, so the count ends two cycles past SILENCE_CYCLES to
  // keep the link up for the whole limit after the last edge.
  localparam [7:0] SILENCE_LAST = SILENCE_CYCLES + 2;

  // The activity, frame and underrun synchronizers carry no reset, so a
  // core reset neither counts an edge nor loses one that is on its way.
  wire      activity_sync;
  wire      frame_sync;
  wire      underrun_sync;
  reg       activity_seen;
  reg [7:0] silence;

  always @(posedge core_clk)
    if (!core_rst_n) begin
      activity_seen <= 1'b0;
      silence       <= 8'd0;
      link_up       <= 1'b0;
    end else begin
      activity_seen <= activity_sync;
      if (activity_seen != activity_sync) begin
        silence <= 8'd0;
        link_up <= 1'b1;
      end else if (silence == SILENCE_LAST) begin
        link_up <= 1'b0;
      end else begin
        silence <= silence + 8'd1;
      end
    end

  // ==========================================================================
  // Frame starts and underruns
  // ==========================================================================

  // The toggle is not reset, so a receive reset adds no count, and only
  // edges of RX_DV out of reset are counted.
  reg rx_dv_last;
  reg rx_frame_toggle;

  initial begin
    rx_frame_toggle = 1'b0;
  end

  always @(posedge eth_rx_clk or negedge eth_rx_rst_n)
    if (!eth_rx_rst_n)
      rx_dv_last <= 1'b1;
    else
      rx_dv_last <= rx_dv;

  always @(posedge eth_rx_clk)
    if (rx_dv && !rx_dv_last)
      rx_frame_toggle <= ~rx_frame_toggle;

  // Frame starts and underruns are at least 84 byte times apart, far slower
  // than the three core cycles a toggle synchronizer needs.
  common_sync2 #(.WIDTH(3)) u_sync_events (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     ({rx_divider[3], rx_frame_toggle, tx_underrun_toggle}),
    .q     ({activity_sync, frame_sync, underrun_sync})
  );

  reg        frame_seen;
  reg        underrun_seen;
  reg [15:0] frame_count;
  reg [15:0] underrun_count;

  always @(posedge core_clk)
    if (!core_rst_n) begin
      frame_seen     <= frame_sync;
      underrun_seen  <= underrun_sync;
      frame_count    <= 16'd0;
      underrun_count <= 16'd0;
    end else begin
      frame_seen    <= frame_sync;
      underrun_seen <= underrun_sync;
      if (frame_seen != frame_sync)
        frame_count <= frame_count + 16'd1;
      if ((underrun_seen != underrun_sync) && (underrun_count != 16'hFFFF))
        underrun_count <= underrun_count + 16'd1;
    end

  assign rx_frames    = frame_count;
  assign tx_underruns = underrun_count;

endmodule
