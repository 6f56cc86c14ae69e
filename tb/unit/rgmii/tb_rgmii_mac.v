// ----------------------------------------------------------------------------
// tb_rgmii_mac.v  Unit bench of the RGMII MAC
// ----------------------------------------------------------------------------
// MACs A and B are joined through their pins, each TXC clocking the other's
// receiver, and MAC C is fed by a behavioural PHY whose clock runs at +100 or
// -100 ppm and can be stopped. Receive resets follow the link and the
// receive holds as on the board.
//
// Fault run: a copy of the CRC with one feedback bit changed must fail the
// wire FCS check and the receive checks. +short stops after the first phase.

`timescale 1ps/1ps

module tb_rgmii_mac;

  localparam K_GOOD = 0;
  localparam K_BAD  = 1;
  localparam K_LOST = 2;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  reg core_clk     = 1'b0;
  reg eth_tx_clk   = 1'b0;
  reg eth_tx90_clk = 1'b0;
  reg phy_clk      = 1'b0;

  integer core_half = 10000;

  always #(core_half) core_clk = ~core_clk;
  always #4000  eth_tx_clk = ~eth_tx_clk;

  initial begin
    #2000;
    forever #4000 eth_tx90_clk = ~eth_tx90_clk;
  end

  // The PHY clock edges are placed from a real accumulator, so the long-run
  // rate keeps its offset at the 1 ps time step.
  real phy_half = 4000.0;
  real phy_next = 0.0;
  reg  phy_run  = 1'b1;

  initial begin
    forever begin
      if (!phy_run) begin
        wait (phy_run);
        phy_next = $realtime;
      end
      phy_next = phy_next + phy_half;
      #(phy_next - $realtime);
      phy_clk = ~phy_clk;
    end
  end

  task set_ppm;
    input integer ppm;
    begin
      phy_half = 4000.0 / (1.0 + ppm * 1.0e-6);
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  reg        core_arst_n = 1'b0;
  reg  [2:0] tx_arst_n   = 3'b000;
  reg  [2:0] rx_hold     = 3'b000;
  reg  [2:0] rx_enable;
  wire       core_rst_n;
  wire [2:0] eth_tx_rst_n;
  wire [2:0] eth_tx90_rst_n;
  wire [2:0] eth_rx_rst_n;
  wire [2:0] rx_clk;
  wire [2:0] link_up;

  common_reset_sync u_core_rst (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));

  always @(posedge core_clk)
    if (!core_rst_n)
      rx_enable <= 3'b000;
    else
      rx_enable <= link_up & ~rx_hold;

  genvar m;
  generate
    for (m = 0; m < 3; m = m + 1) begin : g_reset
      common_reset_sync u_tx (.clk(eth_tx_clk), .arst_n(tx_arst_n[m]), .rst_n(eth_tx_rst_n[m]));
      common_reset_sync u_tx90 (.clk(eth_tx90_clk), .arst_n(tx_arst_n[m]), .rst_n(eth_tx90_rst_n[m]));
      common_reset_sync u_rx (.clk(rx_clk[m]), .arst_n(rx_enable[m]), .rst_n(eth_rx_rst_n[m]));
    end
  endgenerate

  // --------------------------------------------------------------------------
  // MACs
  // --------------------------------------------------------------------------

  wire [2:0]  txc;
  wire [2:0]  tx_ctl;
  wire [3:0]  txd [0:2];
  wire [2:0]  rx_ctl;
  wire [3:0]  rxd [0:2];

  wire [2:0]  tx_valid;
  wire [2:0]  tx_ready;
  wire [63:0] tx_data [0:2];
  wire [3:0]  tx_bytes [0:2];
  wire [2:0]  tx_last;
  wire [2:0]  tx_active;
  wire [15:0] tx_underruns [0:2];
  wire [2:0]  rx_valid;
  wire [63:0] rx_data [0:2];
  wire [3:0]  rx_bytes [0:2];
  wire [2:0]  rx_last;
  wire [2:0]  rx_good;
  wire [2:0]  rx_active;
  wire [15:0] rx_frames [0:2];

  wire        phy_ctl;
  wire [3:0]  phy_rxd;

  assign rx_clk = {phy_clk, txc[0], txc[1]};
  assign rx_ctl = {phy_ctl, tx_ctl[0], tx_ctl[1]};
  assign rxd[0] = txd[1];
  assign rxd[1] = txd[0];
  assign rxd[2] = phy_rxd;

  generate
    for (m = 0; m < 3; m = m + 1) begin : g_mac
      shell_rgmii_mac u_mac (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .eth_tx_clk     (eth_tx_clk),
        .eth_tx90_clk   (eth_tx90_clk),
        .eth_tx_rst_n   (eth_tx_rst_n[m]),
        .eth_tx90_rst_n (eth_tx90_rst_n[m]),
        .eth_rx_clk     (rx_clk[m]),
        .eth_rx_rst_n   (eth_rx_rst_n[m]),
        .rgmii_txc      (txc[m]),
        .rgmii_tx_ctl   (tx_ctl[m]),
        .rgmii_txd      (txd[m]),
        .rgmii_rx_ctl   (rx_ctl[m]),
        .rgmii_rxd      (rxd[m]),
        .link_up        (link_up[m]),
        .rx_frames      (rx_frames[m]),
        .rx_valid       (rx_valid[m]),
        .rx_data        (rx_data[m]),
        .rx_bytes       (rx_bytes[m]),
        .rx_last        (rx_last[m]),
        .rx_good        (rx_good[m]),
        .rx_active      (rx_active[m]),
        .tx_valid       (tx_valid[m]),
        .tx_ready       (tx_ready[m]),
        .tx_data        (tx_data[m]),
        .tx_bytes       (tx_bytes[m]),
        .tx_last        (tx_last[m]),
        .tx_active      (tx_active[m]),
        .tx_underruns   (tx_underruns[m])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Streams: A to B, B to A, PHY to C
  // --------------------------------------------------------------------------

  wire [3:0] unused_phy_rxd;
  wire       unused_phy_ctl;
  wire [3:0] unused_phy_rxd_b;
  wire       unused_phy_ctl_b;
  wire       unused_c_valid;
  wire [63:0] unused_c_data;
  wire [3:0] unused_c_bytes;
  wire       unused_c_last;

  tb_rgmii_stream #(.PHY(0), .NAME("A to B")) u_ab (
    .core_clk  (core_clk),
    .tx_valid  (tx_valid[0]), .tx_ready (tx_ready[0]), .tx_data (tx_data[0]),
    .tx_bytes  (tx_bytes[0]), .tx_last (tx_last[0]), .tx_active (tx_active[0]),
    .rx_valid  (rx_valid[1]), .rx_data (rx_data[1]), .rx_bytes (rx_bytes[1]),
    .rx_last   (rx_last[1]), .rx_good (rx_good[1]), .rx_active (rx_active[1]),
    .phy_clk   (1'b0), .phy_ctl (unused_phy_ctl), .phy_rxd (unused_phy_rxd),
    .mon_txc   (txc[0]), .mon_ctl (tx_ctl[0]), .mon_txd (txd[0])
  );

  tb_rgmii_stream #(.PHY(0), .NAME("B to A")) u_ba (
    .core_clk  (core_clk),
    .tx_valid  (tx_valid[1]), .tx_ready (tx_ready[1]), .tx_data (tx_data[1]),
    .tx_bytes  (tx_bytes[1]), .tx_last (tx_last[1]), .tx_active (tx_active[1]),
    .rx_valid  (rx_valid[0]), .rx_data (rx_data[0]), .rx_bytes (rx_bytes[0]),
    .rx_last   (rx_last[0]), .rx_good (rx_good[0]), .rx_active (rx_active[0]),
    .phy_clk   (1'b0), .phy_ctl (unused_phy_ctl_b), .phy_rxd (unused_phy_rxd_b),
    .mon_txc   (txc[1]), .mon_ctl (tx_ctl[1]), .mon_txd (txd[1])
  );

  tb_rgmii_stream #(.PHY(1), .NAME("PHY to C")) u_pc (
    .core_clk  (core_clk),
    .tx_valid  (unused_c_valid), .tx_ready (1'b0), .tx_data (unused_c_data),
    .tx_bytes  (unused_c_bytes), .tx_last (unused_c_last), .tx_active (1'b0),
    .rx_valid  (rx_valid[2]), .rx_data (rx_data[2]), .rx_bytes (rx_bytes[2]),
    .rx_last   (rx_last[2]), .rx_good (rx_good[2]), .rx_active (rx_active[2]),
    .phy_clk   (phy_clk), .phy_ctl (phy_ctl), .phy_rxd (phy_rxd),
    .mon_txc   (1'b0), .mon_ctl (1'b0), .mon_txd (4'h0)
  );

  // MAC C sends nothing
  assign tx_valid[2]    = 1'b0;
  assign tx_data[2]     = 64'd0;
  assign tx_bytes[2]    = 4'd0;
  assign tx_last[2]     = 1'b0;

  // --------------------------------------------------------------------------
  // Checks and helpers
  // --------------------------------------------------------------------------

  integer errors = 0;

  task fail;
    input [8*80-1:0] text;
    begin
      $display("ERROR: tb_rgmii_mac time %0t: %0s", $time, text);
      errors = errors + 1;
    end
  endtask

  // The transmitter's lane-done register must equal the compare it replaces
  generate
    for (m = 0; m < 3; m = m + 1) begin : g_lane_check
      always @(posedge eth_tx_clk)
        if (eth_tx_rst_n[m] &&
            g_mac[m].u_mac.tx_lane_done !== (g_mac[m].u_mac.tx_lane == g_mac[m].u_mac.tx_lane_end))
          fail("tx_lane_done differs from the lane compare");
    end
  endgenerate

  // Every queued frame resolved on all three streams
  task drain;
    input integer limit_us;
    time limit;
    begin
      limit = $time + limit_us * 1000000;
      while (((u_ab.checked < u_ab.added) || (u_ba.checked < u_ba.added) ||
              (u_pc.checked < u_pc.added)) && ($time < limit))
        @(posedge core_clk);
      if ($time >= limit) begin
        $display("       A to B %0d of %0d, B to A %0d of %0d, PHY to C %0d of %0d",
                 u_ab.checked, u_ab.added, u_ba.checked, u_ba.added, u_pc.checked, u_pc.added);
        fail("frames not resolved in time");
      end
      repeat (20) @(posedge core_clk);
    end
  endtask

  // The source has taken every queued frame and written its last word
  task source_idle;
    begin
      wait (u_ab.sent == u_ab.added);
      @(posedge core_clk);
      wait (!u_ab.send_busy);
    end
  endtask

  task random_frames;
    input integer count;
    input integer low;
    input integer high;
    input integer phy;
    integer i;
    integer length;
    begin
      for (i = 0; i < count; i = i + 1) begin
        length = low + {$random} % (high - low + 1);
        if (phy)
          u_pc.add_frame(length, K_GOOD, 0, -1, 0, 7);
        else begin
          u_ab.add_frame(length, K_GOOD, 0, -1, 0, 7);
          u_ba.add_frame(length, K_GOOD, 0, -1, 0, 7);
        end
      end
    end
  endtask

  reg [2:0] tx_inactive_seen = 3'b000;
  reg [2:0] rx_inactive_seen = 3'b000;

  always @(posedge core_clk)
    if (core_rst_n) begin
      tx_inactive_seen <= tx_inactive_seen | ~tx_active;
      rx_inactive_seen <= rx_inactive_seen | ~rx_active;
    end

  reg overflow_seen = 1'b0;
  reg pending_seen  = 1'b0;

  always @(posedge phy_clk) begin
    overflow_seen <= overflow_seen | g_mac[2].u_mac.rx_overflow;
    pending_seen  <= pending_seen | g_mac[2].u_mac.rx_pending;
  end

  // A word offered through a transmit reset is taken in the first cycle
  reg first_take = 1'b0;

  always @(posedge core_clk)
    if (first_take && tx_active[0]) begin
      if (!(tx_valid[0] && tx_ready[0]))
        fail("word offered through the transmit reset not taken in the first active cycle");
      first_take <= 1'b0;
    end

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  time    t_start;
  time    t_stop;
  time    t_down;
  time    t_up;
  integer frames_before;
  integer underruns_before;
  integer cut_before;
  real    rate;

  initial begin : phases
    reg [31:0] check;
    integer    i;

    // reference CRC of the check string "123456789"
    check = 32'hFFFFFFFF;
    for (i = 0; i < 9; i = i + 1)
      check = u_ab.crc_byte(check, 8'h31 + i);
    if (~check != 32'hCBF43926)
      fail("reference CRC check value");

    set_ppm(100);
    #200000;
    core_arst_n = 1'b1;
    tx_arst_n   = 3'b111;
    wait (link_up == 3'b111);
    wait (rx_active == 3'b111);
    wait ((tx_active & 3'b011) == 3'b011);
    $display("INFO: links up and crossings active at %0t", $time);

    // Pad and word boundaries, both directions at once
    u_ab.add_frame(1,    K_GOOD, 0, -1, 0, 7);
    u_ab.add_frame(7,    K_GOOD, 0, -1, 0, 7);
    u_ab.add_frame(8,    K_GOOD, 0, -1, 0, 7);
    u_ab.add_frame(9,    K_GOOD, 0, -1, 0, 7);
    u_ab.add_frame(59,   K_GOOD, 0, -1, 0, 7);
    u_ab.add_frame(60,   K_GOOD, 0, -1, 0, 7);
    u_ab.add_frame(61,   K_GOOD, 0, -1, 0, 7);
    u_ab.add_frame(1054, K_GOOD, 0, -1, 0, 7);
    u_ba.add_frame(30,   K_GOOD, 0, -1, 0, 7);
    u_ba.add_frame(64,   K_GOOD, 0, -1, 0, 7);
    u_ba.add_frame(1053, K_GOOD, 0, -1, 0, 7);
    drain(100);
    $display("INFO: sizes: %0d and %0d frames received", u_ab.rx_seen_good, u_ba.rx_seen_good);

    if (!$test$plusargs("short")) begin
      // Random lengths, both directions
      random_frames(40, 1, 1054, 0);
      drain(500);
      $display("INFO: random: %0d and %0d frames received", u_ab.rx_seen_good, u_ba.rx_seen_good);

      // Back-to-back largest frames from A
      u_ab.measure = 1'b1;
      for (i = 0; i < 24; i = i + 1)
        u_ab.add_frame(1054, K_GOOD, 0, -1, 0, 7);
      drain(500);
      u_ab.measure = 1'b0;
      rate = 1.0e6 * u_ab.measure_bytes / (u_ab.measure_last - u_ab.measure_first);
      $display("INFO: back-to-back: %0d frames, %0d bytes in %0d ns, %0.1f MB/s, gap %0d to %0d bytes",
               u_ab.measure_frames, u_ab.measure_bytes, (u_ab.measure_last - u_ab.measure_first) / 1000,
               rate, u_ab.gap_min, u_ab.gap_max);
      if ((u_ab.gap_min != 12) || (u_ab.gap_max != 12))
        fail("back-to-back frames not at the 12-byte gap");
      if (rate < 122.0)
        fail("back-to-back throughput below 1054 bytes per 1078 byte times");

      // Underrun: the source stops for 3 us after four words
      underruns_before = tx_underruns[0];
      frames_before    = u_ab.wire_errors;
      u_ab.add_frame(600, K_BAD,  150, -1, 0, 7);
      u_ab.add_frame(200, K_GOOD, 0,   -1, 0, 7);
      drain(100);
      $display("INFO: underrun: tx_underruns %0d, frames with TX_ER %0d", tx_underruns[0],
               u_ab.wire_errors - frames_before);
      if (tx_underruns[0] != underruns_before + 1)
        fail("tx_underruns did not count the underrun");
      if (u_ab.wire_errors != frames_before + 1)
        fail("underrun frame not ended with TX_ER");

      // Transmit reset in mid-frame; the next frame waits through the reset
      tx_inactive_seen = 3'b000;
      frames_before = u_ab.wire_frames;
      u_ab.add_frame(1054, K_BAD, 0, -1, 0, 7);
      source_idle;
      wait ((u_ab.wire_frames == frames_before) && (u_ab.mon_state == 2) && (u_ab.mon_bytes >= 500));
      u_ab.cuts_allowed = 1;
      tx_arst_n[0] = 1'b0;
      u_ab.add_frame(300, K_GOOD, 0, -1, 0, 7);
      #300000;
      tx_arst_n[0] = 1'b1;
      first_take   = 1'b1;
      wait (tx_active[0]);
      drain(100);
      if (!tx_inactive_seen[0])
        fail("tx_active did not fall in the transmit reset");
      if (u_ab.wire_cuts != 1)
        fail("transmit reset did not cut the frame on the wire");
      $display("INFO: transmit reset: A to B %0d good, %0d bad", u_ab.rx_seen_good, u_ab.rx_seen_bad);

      // Receive hold of B in mid-frame
      rx_inactive_seen = 3'b000;
      cut_before       = u_ab.rx_cut;
      frames_before    = u_ab.wire_frames;
      u_ab.add_frame(1054, K_LOST, 0, -1, 0, 7);
      wait ((u_ab.wire_frames == frames_before) && (u_ab.mon_state == 2) && (u_ab.mon_bytes >= 400));
      rx_hold[1] = 1'b1;
      #300000;
      rx_hold[1] = 1'b0;
      u_ab.add_frame(500, K_GOOD, 0, -1, 0, 7);
      drain(100);
      if (!rx_inactive_seen[1])
        fail("rx_active did not fall in the receive reset");
      if (u_ab.rx_cut != cut_before + 1)
        fail("cut frame not seen as cut on the core side");
      $display("INFO: receive reset: %0d frames cut, %0d lost", u_ab.rx_cut, u_ab.rx_lost);

      // PHY at +100 ppm, then -100 ppm
      for (i = 0; i < 2; i = i + 1) begin
        set_ppm(i == 0 ? 100 : -100);
        #100000;
        frames_before = rx_frames[2];
        u_pc.rx_window_bytes = 0;
        t_start = $time;
        random_frames(30, 60, 1054, 1);
        u_pc.add_frame(200,  K_BAD,  0, -1,  1, 7);
        u_pc.add_frame(300,  K_BAD,  0, 100, 0, 7);
        u_pc.add_frame(59,   K_BAD,  0, -1,  0, 7);
        u_pc.add_frame(60,   K_GOOD, 0, -1,  0, 7);
        u_pc.add_frame(100,  K_GOOD, 0, -1,  0, 1);
        u_pc.add_frame(1054, K_GOOD, 0, -1,  0, 7);
        drain(1000);
        rate = 1.0e6 * u_pc.rx_window_bytes / ($time - t_start);
        $display("INFO: PHY at %0d ppm: %0d good, %0d bad, RX_FRAMES +%0d, %0.1f MB/s of good frames",
                 i == 0 ? 100 : -100, u_pc.rx_seen_good, u_pc.rx_seen_bad,
                 (rx_frames[2] - frames_before) & 16'hFFFF, rate);
        if (((rx_frames[2] - frames_before) & 16'hFFFF) != 36)
          fail("RX_FRAMES did not count every frame start");
      end

      // Core clock below the word rate: the receive FIFO fills, the frame is
      // marked bad and its last word waits for room
      core_half = 50000;
      u_pc.add_frame(1054, K_BAD, 0, -1, 0, 7);
      wait (u_pc.phy_sent == u_pc.added);
      wait (u_pc.phy_state == 0);
      core_half = 10000;
      u_pc.add_frame(1054, K_GOOD, 0, -1, 0, 7);
      drain(100);
      $display("INFO: slow core: receive FIFO full %0s, end word held %0s",
               overflow_seen ? "yes" : "no", pending_seen ? "yes" : "no");
      if (!overflow_seen || !pending_seen)
        fail("slow core did not fill the receive FIFO");

      // Receive clock stops in mid-frame and returns
      rx_inactive_seen = 3'b000;
      u_pc.add_frame(1054, K_LOST, 0, -1, 0, 7);
      wait (u_pc.phy_state == 2);
      #2000000;
      phy_run = 1'b0;
      t_stop  = $time;
      wait (!link_up[2]);
      t_down = $time;
      $display("INFO: link_up fell %0d ns after the receive clock stopped", (t_down - t_stop) / 1000);
      if ((t_down - t_stop < 5000000) || (t_down - t_stop > 5300000))
        fail("link_up did not fall 5.0 to 5.3 us after the clock stopped");
      #3000000;
      if (rx_active[2] || eth_rx_rst_n[2])
        fail("receive side not held while the link is down");
      phy_run = 1'b1;
      t_start = $time;
      wait (link_up[2]);
      t_up = $time;
      $display("INFO: link_up rose %0d ns after the receive clock returned", (t_up - t_start) / 1000);
      if (t_up - t_start > 1000000)
        fail("link_up did not rise within 1 us");
      u_pc.add_frame(100,  K_GOOD, 0, -1, 0, 7);
      u_pc.add_frame(1054, K_GOOD, 0, -1, 0, 7);
      drain(100);
      if (!rx_inactive_seen[2])
        fail("rx_active did not fall while the link was down");

      // Core reset in mid-frame: the transmitter ends the frame with TX_ER
      frames_before = u_ab.wire_errors;
      u_ab.add_frame(1054, K_LOST, 0, -1, 0, 7);
      source_idle;
      wait ((u_ab.mon_state == 2) && (u_ab.mon_bytes >= 500));
      core_arst_n = 1'b0;
      #200000;
      core_arst_n = 1'b1;
      wait (link_up == 3'b111);
      wait (rx_active == 3'b111);
      if (u_ab.wire_errors != frames_before + 1)
        fail("core reset did not end the frame on the wire with TX_ER");
      $display("INFO: core reset: frame ended with TX_ER, links up again at %0t", $time);

      // Both directions after every reset
      random_frames(6, 1, 1054, 0);
      drain(100);
    end

    errors = errors + u_ab.errors + u_ba.errors + u_pc.errors;
    $display("INFO: A to B %0d good %0d bad %0d cut; B to A %0d good; PHY to C %0d good %0d bad; wire frames %0d and %0d",
             u_ab.rx_seen_good, u_ab.rx_seen_bad, u_ab.rx_cut, u_ba.rx_seen_good,
             u_pc.rx_seen_good, u_pc.rx_seen_bad, u_ab.wire_frames, u_ba.wire_frames);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000000000;
    $display("ERROR: time-out");
    $display("0 passed, 1 failed: time-out");
    $finish;
  end

endmodule
