// ----------------------------------------------------------------------------
// tb_rgmii_stream.v  Frame source, pin monitor and checker of one direction
// ----------------------------------------------------------------------------
// Frames are queued with add_frame and sent either through a MAC's transmit
// stream (PHY = 0) or by a behavioural RGMII transmitter on phy_clk (PHY = 1).
// The checker takes the receiving MAC's stream and resolves the queue in
// order: a good frame must match the next frame expected good, skipping
// frames that may be lost, and a bad frame must stand for a frame expected
// bad or lost. The monitor decodes the transmitting MAC's pins and checks
// every frame against the reference CRC, apart from frames sent with TX_ER
// and the cuts that the bench announces in cuts_allowed.

`timescale 1ps/1ps

module tb_rgmii_stream #(
  parameter PHY  = 0,
  parameter NAME = "stream"
) (
  input             core_clk,

  output            tx_valid,
  input             tx_ready,
  output reg [63:0] tx_data,
  output     [3:0]  tx_bytes,
  output            tx_last,
  input             tx_active,

  input             rx_valid,
  input      [63:0] rx_data,
  input      [3:0]  rx_bytes,
  input             rx_last,
  input             rx_good,
  input             rx_active,

  input             phy_clk,
  output reg        phy_ctl,
  output reg [3:0]  phy_rxd,

  input             mon_txc,
  input             mon_ctl,
  input      [3:0]  mon_txd
);

  localparam K_GOOD = 0;
  localparam K_BAD  = 1;
  localparam K_LOST = 2;

  localparam STORE  = 1 << 18;
  localparam FRAMES = 1024;

  integer errors = 0;

  // --------------------------------------------------------------------------
  // Reference CRC
  // --------------------------------------------------------------------------

  function [31:0] crc_byte;
    input [31:0] crc;
    input [7:0]  value;
    integer bit_index;
    reg     feedback;
    begin
      crc_byte = crc;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        feedback = crc_byte[0] ^ value[bit_index];
        crc_byte = {1'b0, crc_byte[31:1]};
        if (feedback)
          crc_byte = crc_byte ^ 32'hEDB88320;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Frame queue
  // --------------------------------------------------------------------------

  reg [7:0] store [0:STORE-1];
  integer   frame_offset    [0:FRAMES-1];
  integer   frame_length    [0:FRAMES-1];
  integer   frame_kind      [0:FRAMES-1];
  integer   frame_pause     [0:FRAMES-1];
  integer   frame_error_at  [0:FRAMES-1];
  integer   frame_bad_fcs   [0:FRAMES-1];
  integer   frame_preamble  [0:FRAMES-1];

  integer store_used = 0;
  integer added      = 0;
  integer sent       = 0;
  integer checked    = 0;

  // pause: idle core cycles after the fourth word (MAC source), error_at: byte
  // of the content sent with RX_ER, preamble: bytes of 0x55 before the SFD
  task add_frame;
    input integer length;
    input integer kind;
    input integer pause;
    input integer error_at;
    input integer bad_fcs;
    input integer preamble;
    integer i;
    begin
      if (store_used + length > STORE)
        store_used = 0;
      frame_offset[added % FRAMES]   = store_used;
      frame_length[added % FRAMES]   = length;
      frame_kind[added % FRAMES]     = kind;
      frame_pause[added % FRAMES]    = pause;
      frame_error_at[added % FRAMES] = error_at;
      frame_bad_fcs[added % FRAMES]  = bad_fcs;
      frame_preamble[added % FRAMES] = preamble;
      for (i = 0; i < length; i = i + 1)
        store[store_used + i] = $random;
      store_used = store_used + length;
      added      = added + 1;
    end
  endtask

  task report_error;
    input [8*80-1:0] text;
    begin
      $display("ERROR: %0s time %0t: %0s", NAME, $time, text);
      errors = errors + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // MAC source
  // --------------------------------------------------------------------------

  reg     send_busy   = 1'b0;
  integer send_frame  = 0;
  integer send_word   = 0;
  integer send_wait   = 0;
  reg     send_paused = 1'b0;
  reg     send_valid  = 1'b0;
  reg     send_last   = 1'b0;
  reg [3:0] send_bytes = 4'd0;

  assign tx_valid = send_valid;
  assign tx_last  = send_last;
  assign tx_bytes = send_bytes;

  initial begin
    tx_data = 64'd0;
  end

  // The next state is worked out in blocking variables and every output is
  // then written at the edge, as a clocked driver would.
  always @(posedge core_clk)
    if (PHY == 0) begin : source
      reg        busy;
      reg        paused;
      integer    frame;
      integer    word;
      integer    idle;
      integer    slot;
      integer    words;
      integer    k;
      reg [63:0] data;

      busy   = send_busy;
      paused = send_paused;
      frame  = send_frame;
      word   = send_word;
      idle   = send_wait;

      // A frame cut by a flush of the crossing is written again from its
      // first word once the crossing is active.
      if (!busy) begin
        if (sent < added) begin
          busy   = 1'b1;
          frame  = sent;
          word   = 0;
          idle   = 0;
          paused = 1'b0;
          sent   = sent + 1;
        end
      end else if (!tx_active) begin
        word = 0;
      end else if (idle != 0) begin
        idle = idle - 1;
      end else if (tx_valid && tx_ready) begin
        if (tx_last)
          busy = 1'b0;
        else begin
          word = word + 1;
          if ((word == 4) && !paused && (frame_pause[frame % FRAMES] != 0)) begin
            idle   = frame_pause[frame % FRAMES];
            paused = 1'b1;
          end
        end
      end

      slot  = frame % FRAMES;
      words = (frame_length[slot] + 7) / 8;
      for (k = 0; k < 8; k = k + 1)
        data[8 * k +: 8] = (8 * word + k < frame_length[slot]) ?
                           store[frame_offset[slot] + 8 * word + k] : 8'h00;

      send_busy   <= busy;
      send_paused <= paused;
      send_frame  <= frame;
      send_word   <= word;
      send_wait   <= idle;
      send_valid  <= busy && (idle == 0);
      send_last   <= (word == words - 1);
      send_bytes  <= (word == words - 1) ? frame_length[slot] - 8 * word : 4'd8;
      tx_data     <= data;
    end

  // --------------------------------------------------------------------------
  // PHY source
  // --------------------------------------------------------------------------

  // Bytes change at the falling edge with the low nibble and RX_DV, and the
  // high nibble with RX_DV xor RX_ER follows at the rising edge.
  localparam P_GAP      = 0;
  localparam P_PREAMBLE = 1;
  localparam P_DATA     = 2;
  localparam P_FCS      = 3;

  integer    phy_state = P_GAP;
  integer    phy_count = 0;
  integer    phy_frame = 0;
  reg [31:0] phy_crc;
  reg [7:0]  phy_byte  = 8'h00;
  reg        phy_dv    = 1'b0;
  reg        phy_er    = 1'b0;
  integer    phy_sent  = 0;
  reg [31:0] phy_fcs;

  initial begin
    phy_ctl = 1'b0;
    phy_rxd = 4'h0;
  end

  always @(negedge phy_clk)
    if (PHY != 0) begin : phy_step
      integer slot;
      slot   = phy_frame % FRAMES;
      phy_dv = 1'b0;
      phy_er = 1'b0;
      case (phy_state)
        P_GAP: begin
          phy_byte  = 8'h00;
          phy_count = phy_count + 1;
          if ((phy_count >= 12) && (phy_sent < added)) begin
            phy_frame = phy_sent;
            phy_sent  = phy_sent + 1;
            phy_state = P_PREAMBLE;
            phy_count = 0;
          end
        end
        P_PREAMBLE: begin
          phy_dv    = 1'b1;
          phy_byte  = (phy_count < frame_preamble[slot]) ? 8'h55 : 8'hD5;
          phy_count = phy_count + 1;
          if (phy_byte == 8'hD5) begin
            phy_state = P_DATA;
            phy_count = 0;
            phy_crc   = 32'hFFFFFFFF;
          end
        end
        P_DATA: begin
          phy_dv    = 1'b1;
          phy_byte  = store[frame_offset[slot] + phy_count];
          phy_er    = (phy_count == frame_error_at[slot]);
          phy_crc   = crc_byte(phy_crc, phy_byte);
          phy_count = phy_count + 1;
          if (phy_count == frame_length[slot]) begin
            phy_state = P_FCS;
            phy_count = 0;
            phy_fcs   = ~phy_crc ^ (frame_bad_fcs[slot] != 0 ? 32'h00000100 : 32'h0);
          end
        end
        default: begin
          phy_dv    = 1'b1;
          phy_byte  = phy_fcs[8 * phy_count +: 8];
          phy_count = phy_count + 1;
          if (phy_count == 4) begin
            phy_state = P_GAP;
            phy_count = 0;
          end
        end
      endcase
      phy_rxd <= phy_byte[3:0];
      phy_ctl <= phy_dv;
    end

  always @(posedge phy_clk)
    if (PHY != 0) begin
      phy_rxd <= phy_byte[7:4];
      phy_ctl <= phy_dv ^ phy_er;
    end

  // --------------------------------------------------------------------------
  // Pin monitor
  // --------------------------------------------------------------------------

  reg        mon_enable = 1'b0;
  reg  [3:0] mon_low    = 4'h0;
  integer    mon_state    = 0;
  integer    mon_pre      = 0;
  integer    mon_bytes    = 0;
  integer    mon_gap      = 0;
  reg        mon_er       = 1'b0;
  reg [31:0] mon_crc;
  integer    wire_frames  = 0;
  integer    wire_errors  = 0;
  integer    wire_cuts    = 0;
  integer    cuts_allowed = 0;

  reg        measure      = 1'b0;
  integer    measure_frames = 0;
  integer    measure_bytes  = 0;
  integer    gap_min      = 1 << 30;
  integer    gap_max      = 0;
  time       measure_first;
  time       measure_last;

  always @(posedge mon_txc) begin
    mon_enable <= mon_ctl;
    mon_low    <= mon_txd;
  end

  always @(negedge mon_txc)
    if (PHY == 0) begin : monitor
      reg [7:0] value;
      reg       error_bit;
      value     = {mon_txd, mon_low};
      error_bit = mon_ctl ^ mon_enable;
      if (!mon_enable) begin
        if (error_bit)
          report_error("TX_ER without TX_EN on the wire");
        if (mon_state != 0) begin
          if (mon_er)
            wire_errors = wire_errors + 1;
          else if ((cuts_allowed > 0) && (mon_crc != 32'hDEBB20E3)) begin
            cuts_allowed = cuts_allowed - 1;
            wire_cuts    = wire_cuts + 1;
          end else begin
            if (mon_pre != 7)
              report_error("preamble not seven bytes");
            if (mon_crc != 32'hDEBB20E3)
              report_error("FCS on the wire does not match the reference CRC");
            if (mon_bytes < 64)
              report_error("frame on the wire shorter than 64 bytes");
          end
          wire_frames = wire_frames + 1;
          if (measure) begin
            measure_frames = measure_frames + 1;
            measure_bytes  = measure_bytes + mon_bytes - 4;
            measure_last   = $time;
          end
          mon_gap = 0;
        end
        mon_gap   = mon_gap + 1;
        mon_state = 0;
      end else begin
        if (error_bit)
          mon_er = 1'b1;
        if (mon_state == 0) begin
          if (measure) begin
            if (measure_frames == 0)
              measure_first = $time;
            else begin
              gap_min = (mon_gap < gap_min) ? mon_gap : gap_min;
              gap_max = (mon_gap > gap_max) ? mon_gap : gap_max;
            end
          end
          mon_state = 1;
          mon_pre   = 0;
          mon_bytes = 0;
          mon_er    = error_bit;
        end
        if (mon_state == 1) begin
          if (value == 8'h55)
            mon_pre = mon_pre + 1;
          else if (value == 8'hD5) begin
            mon_state = 2;
            mon_crc   = 32'hFFFFFFFF;
          end else if (!mon_er)
            report_error("preamble byte neither 0x55 nor 0xD5");
        end else begin
          mon_crc   = crc_byte(mon_crc, value);
          mon_bytes = mon_bytes + 1;
        end
      end
    end

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  reg [7:0] rx_frame [0:4095];
  integer   rx_length   = 0;
  integer   rx_seen_good = 0;
  integer   rx_seen_bad  = 0;
  integer   rx_cut       = 0;
  integer   rx_lost      = 0;
  time      rx_first     = 0;
  time      rx_latest    = 0;
  integer   rx_window_bytes = 0;

  task resolve;
    input good;
    integer slot;
    integer expect_length;
    integer i;
    integer wrong;
    begin
      if (good) begin
        while ((checked < added) && (frame_kind[checked % FRAMES] == K_LOST)) begin
          checked = checked + 1;
          rx_lost = rx_lost + 1;
        end
        slot = checked % FRAMES;
        if (checked == added)
          report_error("good frame with none expected");
        else if (frame_kind[slot] != K_GOOD) begin
          $display("       frame %0d, %0d bytes", checked, rx_length);
          report_error("good frame where a bad one was expected");
          checked = checked + 1;
        end else begin
          expect_length = ((PHY == 0) && (frame_length[slot] < 60)) ? 60 : frame_length[slot];
          wrong = -1;
          for (i = expect_length - 1; i >= 0; i = i - 1)
            if (rx_frame[i] !== ((i < frame_length[slot]) ? store[frame_offset[slot] + i] : 8'h00))
              wrong = i;
          if (rx_length != expect_length) begin
            $display("       frame %0d: %0d bytes, expected %0d", checked, rx_length, expect_length);
            report_error("received frame length");
          end else if (wrong >= 0) begin
            $display("       frame %0d byte %0d: %h, expected %h", checked, wrong, rx_frame[wrong],
                     store[frame_offset[slot] + wrong]);
            report_error("received frame content");
          end
          checked      = checked + 1;
          rx_seen_good = rx_seen_good + 1;
          rx_window_bytes = rx_window_bytes + rx_length;
        end
      end else begin
        slot = checked % FRAMES;
        if (checked == added)
          report_error("bad frame with none expected");
        else if (frame_kind[slot] == K_GOOD) begin
          $display("       frame %0d, %0d bytes, length %0d", checked, rx_length, frame_length[slot]);
          report_error("bad frame where a good one was expected");
          checked = checked + 1;
        end else
          checked = checked + 1;
        rx_seen_bad = rx_seen_bad + 1;
      end
    end
  endtask

  always @(posedge core_clk) begin : check
    integer k;
    if (!rx_active) begin
      if (rx_length != 0)
        rx_cut = rx_cut + 1;
      rx_length = 0;
      if (rx_valid)
        report_error("rx_valid while the crossing is not active");
    end else if (rx_valid) begin
      if ((rx_bytes == 4'd0) || (rx_bytes > 4'd8) || (!rx_last && (rx_bytes != 4'd8)))
        report_error("rx_bytes out of range");
      for (k = 0; k < 8; k = k + 1)
        if ((k < rx_bytes) && (rx_length < 4096)) begin
          rx_frame[rx_length] = rx_data[8 * k +: 8];
          rx_length = rx_length + 1;
        end
      if (rx_last) begin
        if (rx_first == 0)
          rx_first = $time;
        rx_latest = $time;
        resolve(rx_good);
        rx_length = 0;
      end
    end
  end

endmodule
