// ----------------------------------------------------------------------------
// tb_trace.v  Trace unit testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_trace;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #10 clk = ~clk;

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  integer errors = 0;

  task fail(input [8*48-1:0] what);
    begin
      errors = errors + 1;
      if (errors < 30)
        $display("ERROR cycle %0d: %0s", cycle, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  wire        cfg_clk, cfg_en, trace_clk, trace_en;
  reg         gate_enable;
  reg  [7:0]  tr_valid;
  reg  [8*72-1:0] tr_rec;
  reg  [7:0]  ev_accept, ev_chunk, ev_miss, ev_fault, ev_lost;
  reg         ev_walk;
  reg  [2:0]  ev_walk_port;
  reg         tr_req, tr_write;
  reg  [9:2]  tr_addr;
  reg  [31:0] tr_wdata;
  wire        tr_ack;
  wire [31:0] tr_rdata;

  barbet_cell_clock_divider divider (
    .clk_in (clk), .rst_n (rst_n), .clk_out (cfg_clk), .en_out (cfg_en)
  );

  barbet_cell_clock_gate gate (
    .clk_in (clk), .enable (gate_enable), .test_enable (1'b0), .clk_out (trace_clk), .en_out (trace_en)
  );

  barbet_trace dut (
    .clk (trace_clk), .rst_n (rst_n), .trace_en (trace_en),
    .tr_valid (tr_valid), .tr_rec (tr_rec),
    .ev_accept (ev_accept), .ev_chunk (ev_chunk), .ev_miss (ev_miss), .ev_fault (ev_fault), .ev_lost (ev_lost),
    .ev_walk (ev_walk), .ev_walk_port (ev_walk_port),
    .cfg_clk (cfg_clk), .cfg_en (cfg_en), .tr_req (tr_req), .tr_write (tr_write), .tr_addr (tr_addr), .tr_wdata (tr_wdata),
    .tr_ack (tr_ack), .tr_rdata (tr_rdata)
  );

  // --------------------------------------------------------------------------
  // Register access in the configuration domain
  // --------------------------------------------------------------------------

  reg        ack_seen;
  reg [31:0] read_result;
  integer    bus_wait;

  task access(input write, input [11:0] address, input [31:0] data);
    begin
      tr_req   = 1'b1;
      tr_write = write;
      tr_addr  = address[9:2];
      tr_wdata = data;
      ack_seen = 1'b0;
      bus_wait = 0;
      while (!ack_seen && bus_wait < 100) begin
        @(negedge cfg_clk);
        while (!cfg_en) @(negedge cfg_clk);
        ack_seen = tr_ack;
        read_result = tr_rdata;
        @(posedge cfg_clk);
        #1;
        bus_wait = bus_wait + 1;
      end
      tr_req = 1'b0;
      if (!ack_seen) fail("register access not acknowledged");
    end
  endtask

  task expect_read(input [11:0] address, input [31:0] value, input [8*40-1:0] what);
    begin
      access(1'b0, address, 32'd0);
      if (read_result !== value) begin
        $display("  read 0x%03h = 0x%08h, expected 0x%08h", address, read_result, value);
        fail(what);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Event and record sources
  // --------------------------------------------------------------------------

  reg         events_on;
  integer     events_percent;
  integer     expect_chunks [0:7];
  integer     expect_misses [0:7];
  integer     expect_walks  [0:7];
  integer     expect_faults [0:7];
  integer     expect_lost   [0:7];
  reg  [7:0]  lost_hold;
  integer     ep;

  initial begin
    lost_hold = 8'd0;
    for (ep = 0; ep < 8; ep = ep + 1) begin
      expect_chunks[ep] = 0; expect_misses[ep] = 0; expect_walks[ep] = 0; expect_faults[ep] = 0;
      expect_lost[ep] = 0;
    end
  end

  // host view of CNT_LOST
  function [31:0] lost_value(input integer count);
    begin
      lost_value = count > 65535 ? 32'd65535 : count;
    end
  endfunction

  // Event pulses are counted by the model only while the gate is open. The
  // FPGA gate turns it into trace_en and the ASIC gate into clock pulses.
  always @(posedge clk) begin
    if (rst_n && gate_enable) begin
      for (ep = 0; ep < 8; ep = ep + 1) begin
        if (ev_chunk[ep]) expect_chunks[ep] = expect_chunks[ep] + 1;
        if (ev_miss[ep])  expect_misses[ep] = expect_misses[ep] + 1;
        if (ev_fault[ep]) expect_faults[ep] = expect_faults[ep] + 1;
        if (ev_lost[ep])  expect_lost[ep]   = expect_lost[ep] + 1;
      end
      if (ev_walk) expect_walks[ev_walk_port] = expect_walks[ev_walk_port] + 1;
    end
    for (ep = 0; ep < 8; ep = ep + 1) begin
      ev_accept[ep] <= events_on && ($urandom % 100) < events_percent;
      ev_chunk[ep]  <= events_on && ($urandom % 100) < events_percent;
      ev_miss[ep]   <= events_on && ($urandom % 100) < events_percent;
      ev_fault[ep]  <= events_on && ($urandom % 100) < events_percent;
      ev_lost[ep]   <= (events_on && ($urandom % 100) < events_percent) || lost_hold[ep];
    end
    ev_walk      <= events_on && ($urandom % 100) < events_percent;
    ev_walk_port <= $urandom;
  end

  // records sent one at a time, noted with the cycle of their valid
  reg  [71:0] sent_rec   [0:16383];
  integer     sent_cycle [0:16383];
  integer     sent_count = 0;

  task send_record(input integer port, input [3:0] event_type);
    reg [71:0] record;
    begin
      record = {$urandom, $urandom, $urandom};
      record[55:52] = event_type;
      record[51:49] = port;
      tr_rec[port*72 +: 72] = record;
      tr_valid = 8'd1 << port;
      sent_rec[sent_count] = record;
      sent_cycle[sent_count] = cycle;
      sent_count = sent_count + 1;
      @(posedge clk);
      #1;
      tr_valid = 8'd0;
    end
  endtask

  reg [15:0] last_stamp, first_stamp, stamp_diff;

  // Record as kept by the unit: its own timestamp in [71:56], port in [51:49].
  task check_record(input integer slot, input integer index, input [8*40-1:0] what);
    reg [71:0] got;
    begin
      access(1'b1, 12'h010, slot);
      access(1'b0, 12'h014, 32'd0); got[31:0]  = read_result;
      access(1'b0, 12'h018, 32'd0); got[63:32] = read_result;
      access(1'b0, 12'h01C, 32'd0); got[71:64] = read_result[7:0];
      if (got[55:0] !== sent_rec[index][55:0]) begin
        $display("  slot %0d: got %h, sent %h", slot, got, sent_rec[index]);
        fail(what);
      end
      last_stamp = got[71:56];
    end
  endtask


  task arm;
    begin
      access(1'b1, 12'h000, 32'd0);
      access(1'b1, 12'h000, 32'd1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  integer k, n, base, status_ptr;

  initial begin
    tr_req = 1'b0;
    tr_write = 1'b0;
    tr_addr = 8'd0;
    tr_wdata = 32'd0;
    tr_valid = 8'd0;
    tr_rec = 0;
    gate_enable = 1'b1;
    events_on = 1'b0;
    events_percent = 30;
    repeat (6) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (6) @(posedge clk);
    #1;

    // counters, with the clock gate opened and closed while events run
    $display("test: counters");
    events_on = 1'b1;
    for (k = 0; k < 40; k = k + 1) begin
      gate_enable = k % 3 != 0;
      repeat (37) @(posedge clk);
      #1;
    end
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    gate_enable = 1'b1;
    for (k = 0; k < 8; k = k + 1) begin
      expect_read(12'h100 + k*32, expect_chunks[k] * 64, "CNT_BYTES");
      expect_read(12'h104 + k*32, expect_chunks[k], "CNT_CHUNKS");
      expect_read(12'h108 + k*32, expect_misses[k], "CNT_MISSES");
      expect_read(12'h10C + k*32, expect_walks[k], "CNT_WALKS");
      expect_read(12'h110 + k*32, expect_faults[k], "CNT_FAULTS");
      expect_read(12'h114 + k*32, lost_value(expect_lost[k]), "CNT_LOST");
    end
    if (expect_chunks[0] == 0 || expect_walks[7] == 0 || expect_lost[3] == 0)
      fail("counter test sent no events");

    // capture around a trigger on event 5 of port 3
    $display("test: trigger and post count");
    access(1'b1, 12'h004, {24'd0, 1'b0, 3'd3, 4'd5});
    access(1'b1, 12'h008, 32'd20);
    expect_read(12'h004, 32'h35, "TRACE_TRIGGER");
    expect_read(12'h008, 32'd20, "TRACE_POST");
    access(1'b1, 12'h000, 32'd1);
    expect_read(12'h00C, 32'h1, "armed status");
    base = sent_count;
    for (k = 0; k < 100; k = k + 1) begin
      // port 3 event 5 only at record 60; event 5 of other ports must not match
      if (k == 60)
        send_record(3, 4'd5);
      else
        send_record(k % 8 == 3 ? 2 : k % 8, (k % 8 == 3 || k % 5 != 0) ? 4'd1 : 4'd5);
      repeat ($urandom % 3) @(posedge clk);
      #1;
    end
    repeat (4) @(posedge clk);
    #1;
    // trigger record 60 then 20 more: 81 records, pointer at 81, stopped
    expect_read(12'h00C, {3'd0, 13'd81, 12'd0, 4'b0111}, "status after post count");
    for (k = 0; k < 81; k = k + 1) begin
      check_record(k, base + k, "captured record");
      if (k == 0) first_stamp = last_stamp;
      stamp_diff = last_stamp - first_stamp;
      if (stamp_diff !== (sent_cycle[base + k] - sent_cycle[base]) % 65536)
        fail("timestamp does not follow arrival");
    end

    // force trigger with no post records, then disarm
    $display("test: force trigger");
    access(1'b1, 12'h008, 32'd0);
    arm;
    base = sent_count;
    for (k = 0; k < 10; k = k + 1) send_record(k % 8, 4'd2);
    access(1'b1, 12'h000, 32'd3);
    repeat (4) @(posedge clk);
    #1;
    expect_read(12'h00C, {3'd0, 13'd10, 12'd0, 4'b0111}, "status after force trigger");
    for (k = 0; k < 4; k = k + 1) send_record(1, 4'd2);
    expect_read(12'h00C, {3'd0, 13'd10, 12'd0, 4'b0111}, "no capture after stop");
    access(1'b1, 12'h000, 32'd0);
    expect_read(12'h000, 32'd0, "disarmed");

    // any-port trigger after the buffer has wrapped
    $display("test: wrap and any-port trigger");
    access(1'b1, 12'h004, {24'd0, 1'b1, 3'd0, 4'd9});
    access(1'b1, 12'h008, 32'd3);
    arm;
    base = sent_count;
    for (k = 0; k < 8200; k = k + 1) send_record(k % 8, 4'd1);
    send_record(6, 4'd9);
    for (k = 0; k < 6; k = k + 1) send_record(k, 4'd1);
    repeat (4) @(posedge clk);
    #1;
    // 8200 + 1 + 3 records kept: pointer at 8204 mod 8192 = 12, wrapped
    expect_read(12'h00C, {3'd0, 13'd12, 12'd0, 4'b1111}, "status after wrap");
    check_record(8, base + 8200, "trigger record after wrap");
    check_record(11, base + 8203, "last post record after wrap");
    check_record(12, base + 12, "oldest record after wrap");

    // two records in one cycle: one kept, one dropped and counted
    $display("test: simultaneous records");
    expect_read(12'h020, 32'd0, "no drops yet");
    access(1'b1, 12'h008, 32'd100);
    access(1'b1, 12'h004, {24'd0, 1'b0, 3'd0, 4'd15});
    arm;
    tr_rec[2*72 +: 72] = 72'h1;
    tr_rec[5*72 +: 72] = 72'h2;
    tr_valid = 8'b0010_0100;
    @(posedge clk);
    #1;
    tr_valid = 8'd0;
    repeat (4) @(posedge clk);
    #1;
    expect_read(12'h020, 32'd1, "drop counted");
    expect_read(12'h00C, {3'd0, 13'd1, 12'd0, 4'b0001}, "one record kept");

    // nothing is captured or counted while the gate is closed
    $display("test: gated clock");
    gate_enable = 1'b0;
    send_record(4, 4'd1);
    events_on = 1'b1;
    repeat (50) @(posedge clk);
    #1;
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    gate_enable = 1'b1;
    expect_read(12'h00C, {3'd0, 13'd1, 12'd0, 4'b0001}, "capture while gated");
    expect_read(12'h104 + 4*32, expect_chunks[4], "counting while gated");

    // CNT_LOST holds at 0xFFFF. Port 6 stops one short of it and then
    // steps over it, port 5 runs well past it and is read while counting.
    $display("test: lost counter saturation");
    lost_hold = 8'b0110_0000;
    while (expect_lost[6] + ev_lost[6] < 65534) begin
      @(posedge clk);
      #1;
    end
    lost_hold[6] = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    expect_read(12'h114 + 6*32, 32'h0000_FFFE, "CNT_LOST one below the limit");
    for (k = 0; k < 2; k = k + 1) begin
      lost_hold[6] = 1'b1;
      @(posedge clk);
      #1;
      lost_hold[6] = 1'b0;
      repeat (4) @(posedge clk);
      #1;
      expect_read(12'h114 + 6*32, 32'h0000_FFFF, "CNT_LOST at the limit");
    end
    while (expect_lost[5] < 65535 + 200) begin
      @(posedge clk);
      #1;
    end
    expect_read(12'h114 + 5*32, 32'h0000_FFFF, "CNT_LOST read while held at the limit");
    lost_hold = 8'd0;
    repeat (4) @(posedge clk);
    #1;

    // a write is ignored, and the other counters go on as before
    access(1'b1, 12'h114 + 5*32, 32'd0);
    for (k = 0; k < 8; k = k + 1) begin
      expect_read(12'h104 + k*32, expect_chunks[k], "CNT_CHUNKS after saturation");
      expect_read(12'h110 + k*32, expect_faults[k], "CNT_FAULTS after saturation");
      expect_read(12'h114 + k*32, lost_value(expect_lost[k]), "CNT_LOST after saturation");
    end

    // only the core reset clears it
    rst_n = 1'b0;
    for (k = 0; k < 8; k = k + 1) expect_lost[k] = 0;
    repeat (6) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    for (k = 0; k < 8; k = k + 1)
      expect_read(12'h114 + k*32, 32'd0, "CNT_LOST after the core reset");

    if (errors == 0)
      $display("RESULT: PASS");
    else
      $display("RESULT: FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
