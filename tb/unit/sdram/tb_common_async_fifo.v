// ----------------------------------------------------------------------------
// tb_common_async_fifo.v  Crossing FIFO under random resets of either side
// ----------------------------------------------------------------------------
// The writer sends {generation, sequence} words, starting a new generation
// with sequence 0 each time its side becomes active again. The reader must
// see every generation in order, each starting at 0 and without gaps, and
// after its side has gone inactive it must never see an older generation.
// Neither side may move a word while its own reset is asserted. Two clock
// pairs are run, the write side faster and then slower. The fault run
// (+fault_no_flush) keeps the read side from clearing its pointers and must
// fail. The make target runs the bench once more with OUTPUT_STAGE set.

`timescale 1ps/1ps

module tb_common_async_fifo #(
  parameter OUTPUT_STAGE = 0
);

  reg  [31:0] wr_period;
  reg  [31:0] rd_period;
  reg         wr_clk = 1'b0;
  reg         rd_clk = 1'b0;

  always #(wr_period / 2) wr_clk = ~wr_clk;
  always #(rd_period / 2) rd_clk = ~rd_clk;

  reg  wr_arst_n = 1'b0;
  reg  rd_arst_n = 1'b0;
  wire wr_rst_n;
  wire rd_rst_n;

  common_reset_sync u_wr_rst (.clk(wr_clk), .arst_n(wr_arst_n), .rst_n(wr_rst_n));
  common_reset_sync u_rd_rst (.clk(rd_clk), .arst_n(rd_arst_n), .rst_n(rd_rst_n));

  reg         wr_valid;
  wire        wr_ready;
  reg  [31:0] wr_data;
  wire [4:0]  wr_level;
  wire        wr_active;
  wire        rd_valid;
  reg         rd_ready;
  wire [31:0] rd_data;
  wire [4:0]  rd_level;
  wire        rd_active;

  common_async_fifo #(.WIDTH(32), .DEPTH_LOG2(4), .OUTPUT_STAGE(OUTPUT_STAGE)) u_fifo (
    .wr_clk    (wr_clk),
    .wr_rst_n  (wr_rst_n),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_data   (wr_data),
    .wr_level  (wr_level),
    .wr_active (wr_active),
    .rd_clk    (rd_clk),
    .rd_rst_n  (rd_rst_n),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_data   (rd_data),
    .rd_level  (rd_level),
    .rd_active (rd_active)
  );

  integer errors;
  integer words;
  integer flushes;

  task fail;
    input [8*64-1:0] text;
    begin
      errors = errors + 1;
      if (errors < 20)
        $display("ERROR: tb_common_async_fifo time %0t: %0s", $time, text);
    end
  endtask

  // Writer. A new generation is set up while the side is inactive, so the
  // first word offered after the flush already belongs to it.
  reg [15:0] wr_gen;
  reg [15:0] wr_seq;
  reg        wr_bumped;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      if (!wr_rst_n)
        fail("word written while the write side is in reset");
      wr_seq = wr_seq + 1'b1;
    end
    if (!wr_active && !wr_bumped) begin
      wr_gen    = wr_gen + 1'b1;
      wr_seq    = 16'd0;
      wr_bumped = 1'b1;
    end
    if (wr_active)
      wr_bumped = 1'b0;
    if (wr_active && wr_level > 16)
      fail("write level above depth");
    wr_valid <= ($urandom % 100) < 70;
    wr_data  <= {wr_gen, wr_seq};
  end

  // Reader
  reg [15:0] rd_gen;
  reg [15:0] rd_seq;
  reg        rd_fresh;

  always @(posedge rd_clk) begin
    if (!rd_active)
      rd_fresh = 1'b1;
    if (rd_valid && rd_ready) begin
      if (!rd_rst_n)
        fail("word read while the read side is in reset");
      words = words + 1;
      if (rd_fresh) begin
        if (rd_data[31:16] <= rd_gen)
          fail("old generation seen after a flush");
        if (rd_data[15:0] != 16'd0)
          fail("generation does not start at sequence 0");
        rd_fresh = 1'b0;
      end else if (rd_data[31:16] != rd_gen || rd_data[15:0] != rd_seq + 1'b1) begin
        fail("word lost, repeated or out of order");
        $display("       got %h after %h_%h", rd_data, rd_gen, rd_seq);
      end
      rd_gen = rd_data[31:16];
      rd_seq = rd_data[15:0];
    end
    rd_ready <= ($urandom % 100) < 60;
  end

  // The read side's hold register must equal the terms it was computed from
  // one cycle early, in every cycle out of reset.
  integer hold_cycles;
  integer hold_set;

  always @(posedge rd_clk)
    if (rd_rst_n && errors !== 32'bx) begin
      hold_cycles = hold_cycles + 1;
      if (u_fifo.r_held)
        hold_set = hold_set + 1;
      if (u_fifo.r_held !== (u_fifo.r_req || u_fifo.r_req_wait || u_fifo.r_ack ||
                             u_fifo.r_ack_settle || u_fifo.w_req_rd))
        fail("read hold register differs from its terms");
    end

  // Resets
  integer i;
  integer pass;

  initial begin
    errors        = 0;
    hold_cycles   = 0;
    hold_set      = 0;
    words         = 0;
    flushes       = 0;
    wr_gen        = 16'd0;
    wr_seq        = 16'd0;
    wr_bumped     = 1'b0;
    wr_data       = 32'd0;
    rd_gen        = 16'd0;
    rd_seq        = 16'd0;
    rd_fresh      = 1'b1;
    wr_valid      = 1'b0;
    rd_ready      = 1'b0;
    wr_period     = 7000;
    rd_period     = 10300;

    for (pass = 0; pass < 2; pass = pass + 1) begin
      if (pass == 1) begin
        wr_period = 13100;
        rd_period = 6100;
      end
      #50000;
      wr_arst_n = 1'b1;
      rd_arst_n = 1'b1;
      #100000;
      if ($test$plusargs("fault_no_flush"))
        force u_fifo.r_flush = 1'b0;
      for (i = 0; i < 60; i = i + 1) begin
        #(($urandom % 4000) * 1000);
        case ($urandom % 3)
          0: wr_arst_n = 1'b0;
          1: rd_arst_n = 1'b0;
          default: begin
            wr_arst_n = 1'b0;
            #(($urandom % 50) * 1000);
            rd_arst_n = 1'b0;
          end
        endcase
        flushes = flushes + 1;
        #(($urandom % 200 + 1) * 1000);
        if (wr_ready && !wr_rst_n) fail("write side ready in reset");
        if (rd_valid && !rd_rst_n) fail("read side valid in reset");
        wr_arst_n = 1'b1;
        #(($urandom % 200) * 1000);
        rd_arst_n = 1'b1;
      end
      #2000000;
      if (!wr_active || !rd_active)
        fail("FIFO not active at the end of a pass");
    end

    $display("INFO: %0d words read across %0d resets", words, flushes);
    $display("INFO: read hold register compared in %0d cycles, set in %0d", hold_cycles, hold_set);
    if (hold_set == 0 || hold_set == hold_cycles)
      fail("read hold register never changed");
    if (words < 10000)
      fail("too few words moved");
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed: %0d errors", errors);
    $finish;
  end

endmodule
