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
  reg  [8*3-1:0]  tr_lost;
  reg  [1:0]  walker_tr_valid;
  reg  [111:0] walker_tr_rec;
  reg         config_tr_valid;
  reg  [55:0] config_tr_rec;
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
    .tr_valid (tr_valid), .tr_rec (tr_rec), .tr_lost (tr_lost),
    .walker_tr_valid (walker_tr_valid), .walker_tr_rec (walker_tr_rec),
    .config_tr_valid (config_tr_valid), .config_tr_rec (config_tr_rec),
    .ev_accept (ev_accept), .ev_chunk (ev_chunk), .ev_miss (ev_miss), .ev_fault (ev_fault), .ev_lost (ev_lost),
    .ev_walk (ev_walk), .ev_walk_port (ev_walk_port),
    .cfg_clk (cfg_clk), .cfg_en (cfg_en), .tr_req (tr_req), .tr_write (tr_write), .tr_addr (tr_addr), .tr_wdata (tr_wdata),
    .tr_ack (tr_ack), .tr_rdata (tr_rdata)
  );

  // --------------------------------------------------------------------------
  // Register access in the configuration domain
  // --------------------------------------------------------------------------

  localparam [11:0] TRACE_CTRL    = 12'h000;
  localparam [11:0] TRACE_TRIGGER = 12'h004;
  localparam [11:0] TRACE_POST    = 12'h008;
  localparam [11:0] TRACE_STATUS  = 12'h00C;
  localparam [11:0] TRACE_RDPTR   = 12'h010;
  localparam [11:0] TRACE_DATA0   = 12'h014;
  localparam [11:0] TRACE_DATA1   = 12'h018;
  localparam [11:0] TRACE_DATA2   = 12'h01C;
  localparam [11:0] TRACE_DROPPED = 12'h020;
  localparam [11:0] TRACE_TRIGPTR = 12'h024;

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

  function [31:0] status_word(input [12:0] pointer, input [3:0] flags);
    begin
      status_word = {3'd0, pointer, 12'd0, flags};
    end
  endfunction

  reg [71:0] got;

  task read_entry(input integer index);
    begin
      access(1'b1, TRACE_RDPTR, index % 8192);
      access(1'b0, TRACE_DATA0, 32'd0); got[31:0]  = read_result;
      access(1'b0, TRACE_DATA1, 32'd0); got[63:32] = read_result;
      access(1'b0, TRACE_DATA2, 32'd0); got[71:64] = read_result[7:0];
    end
  endtask

  task expect_entry(input integer index, input [71:0] value, input [8*40-1:0] what);
    begin
      read_entry(index);
      if (got !== value) begin
        $display("  entry %0d: got %h, expected %h", index % 8192, got, value);
        fail(what);
      end
    end
  endtask

  task arm;
    begin
      access(1'b1, TRACE_CTRL, 32'd0);
      access(1'b1, TRACE_CTRL, 32'd1);
    end
  endtask

  task step(input integer count);
    begin
      repeat (count) @(posedge clk);
      #1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Counter events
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

  // --------------------------------------------------------------------------
  // Record sources
  // --------------------------------------------------------------------------

  // Sources 0 to 7 are the ports, 8 walk start, 9 fill, 10 invalidation.
  // The time of a record is its offer cycle counted from the first cycle
  // with rst_n high.
  // The unit's time runs only while the gate is open.
  integer trace_time = -1;

  always @(posedge clk)
    if (gate_enable)
      trace_time <= rst_n ? trace_time + 1 : -1;

  function integer now;
    input dummy;
    begin
      now = trace_time + 1;
    end
  endfunction

  // reads that met the writer at the same edge
  integer stale_reads = 0;

  always @(negedge clk)
    if (cfg_en && dut.state == 2'd1 && dut.read_data0 && dut.ram_collided)
      stale_reads = stale_reads + 1;

  function [71:0] random_record(input [3:0] event_type);
    begin
      random_record = {$urandom, $urandom, $urandom};
      random_record[55:52] = event_type;
    end
  endfunction

  // entry as written: timestamp, and the port number for a port source
  function [71:0] stored(input integer source, input [71:0] record, input integer offer_time);
    begin
      stored = {offer_time[15:0], record[55:0]};
      if (source < 8)
        stored[51:49] = source[2:0];
    end
  endfunction

  function [71:0] mark(input integer offer_time);
    begin
      mark = {40'd0, 16'd0, offer_time[31:16]};
    end
  endfunction

  task put(input integer source, input [71:0] record);
    begin
      if (source < 8) begin
        tr_rec[source*72 +: 72] = record;
        tr_valid[source] = 1'b1;
      end else if (source < 10) begin
        walker_tr_rec[(source-8)*56 +: 56] = record[55:0];
        walker_tr_valid[source-8] = 1'b1;
      end else begin
        config_tr_rec = record[55:0];
        config_tr_valid = 1'b1;
      end
    end
  endtask

  task release_sources;
    begin
      tr_valid = 8'd0;
      walker_tr_valid = 2'd0;
      config_tr_valid = 1'b0;
      tr_lost = 24'd0;
    end
  endtask

  // Records sent one at a time, as the unit must write them
  reg  [71:0] sent_entry [0:32767];
  integer     sent_time  [0:32767];
  integer     sent_count = 0;

  task send_record(input integer source, input [3:0] event_type);
    reg [71:0] record;
    begin
      record = random_record(event_type);
      put(source, record);
      sent_entry[sent_count] = stored(source, record, now(0));
      sent_time[sent_count]  = now(0);
      sent_count = sent_count + 1;
      step(1);
      release_sources;
    end
  endtask

  // Stream of one port, one record every stream_gap cycles. The VA field
  // holds the offer time, so a read of any entry can be checked alone.
  reg     stream_on = 1'b0;
  integer stream_port = 0;
  integer stream_gap = 1;
  integer stream_wait = 0;

  function [71:0] stream_record(input integer offer_time);
    begin
      stream_record = {16'd0, 4'd8, 3'd0, offer_time[0], offer_time[7:4], offer_time[11:8], 8'd0, offer_time};
    end
  endfunction

  always @(posedge clk) begin
    #2;
    if (stream_on) begin
      if (stream_wait == 0) begin
        tr_rec[stream_port*72 +: 72] = stream_record(now(0));
        tr_valid[stream_port] = 1'b1;
        sent_entry[sent_count % 32768] = stored(stream_port, stream_record(now(0)), now(0));
        sent_time[sent_count % 32768]  = now(0);
        sent_count = sent_count + 1;
        stream_wait = stream_gap - 1;
      end else begin
        tr_valid[stream_port] = 1'b0;
        stream_wait = stream_wait - 1;
      end
    end
  end

  task stream_stop;
    begin
      stream_on = 1'b0;
      step(1);
      tr_valid = 8'd0;
    end
  endtask

  // An entry of a stream is whole when its timestamp, VA and the fields
  // derived from the offer time agree.
  function stream_whole(input [71:0] entry, input integer port);
    reg [31:0] offer_time;
    begin
      offer_time = entry[31:0];
      if (entry[55:52] == 4'd0)
        stream_whole = entry[71:32] == 40'd0;
      else
        stream_whole = entry == stored(port, stream_record(offer_time), offer_time);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Expected buffer for records sent one at a time
  // --------------------------------------------------------------------------

  // A time mark goes before the first record and before each record in a
  // new 65,536-cycle epoch. The record offered in the cycle after a marked
  // record is lost.
  reg  [71:0] model_entry [0:32767];
  integer     model_count;
  integer     model_lost;

  task build_model(input integer first, input integer last);
    integer i, epoch, previous_marked, previous_time;
    begin
      model_count = 0;
      model_lost = 0;
      epoch = -1;
      previous_marked = 0;
      previous_time = -10;
      for (i = first; i <= last; i = i + 1) begin
        if (previous_marked && sent_time[i % 32768] == previous_time + 1) begin
          model_lost = model_lost + 1;
          previous_marked = 0;
        end else begin
          previous_marked = 0;
          if ((sent_time[i % 32768] >>> 16) != epoch) begin
            epoch = sent_time[i % 32768] >>> 16;
            model_entry[model_count % 32768] = mark(sent_time[i % 32768]);
            model_count = model_count + 1;
            previous_marked = 1;
          end
          model_entry[model_count % 32768] = sent_entry[i % 32768];
          model_count = model_count + 1;
        end
        previous_time = sent_time[i % 32768];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  integer k, n, base, pointer, trigger_index, previous_source, source, offer_time;
  integer dropped_expect, entry_time, full_time, epoch_now;
  reg [71:0] offers [0:10];
  reg [71:0] offer_log [0:16*11-1];
  integer    offer_time_log [0:15];
  reg [31:0] saved_word;

  initial begin
    tr_req = 1'b0;
    tr_write = 1'b0;
    tr_addr = 8'd0;
    tr_wdata = 32'd0;
    tr_rec = 0;
    walker_tr_rec = 0;
    config_tr_rec = 0;
    release_sources;
    gate_enable = 1'b1;
    events_on = 1'b0;
    events_percent = 30;
    step(6);
    rst_n = 1'b1;
    step(6);

    // counters, with the clock gate opened and closed while events run
    $display("test: counters");
    events_on = 1'b1;
    for (k = 0; k < 40; k = k + 1) begin
      gate_enable = k % 3 != 0;
      step(37);
    end
    events_on = 1'b0;
    step(4);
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

    // Every counter event in every cycle while the host reads counters back
    // to back, which is the longest wait of a counter's low part for its turn.
    $display("test: counters at full rate with back-to-back reads");
    events_percent = 100;
    events_on = 1'b1;
    for (k = 0; k < 64; k = k + 1)
      access(1'b0, 12'h104 + (k % 8)*32 + (k / 8 % 4)*4, 32'd0);
    events_on = 1'b0;
    events_percent = 30;
    step(4);
    for (k = 0; k < 8; k = k + 1) begin
      expect_read(12'h104 + k*32, expect_chunks[k], "CNT_CHUNKS at full rate");
      expect_read(12'h108 + k*32, expect_misses[k], "CNT_MISSES at full rate");
      expect_read(12'h10C + k*32, expect_walks[k], "CNT_WALKS at full rate");
      expect_read(12'h110 + k*32, expect_faults[k], "CNT_FAULTS at full rate");
      expect_read(12'h114 + k*32, lost_value(expect_lost[k]), "CNT_LOST at full rate");
    end

    // capture around a trigger on event 5 of port 3; the second record
    // follows the first in the next cycle and is lost to the time mark
    $display("test: trigger and post count");
    access(1'b1, TRACE_TRIGGER, {24'd0, 1'b0, 3'd3, 4'd5});
    access(1'b1, TRACE_POST, 32'd20);
    expect_read(TRACE_TRIGGER, 32'h35, "TRACE_TRIGGER");
    expect_read(TRACE_POST, 32'd20, "TRACE_POST");
    access(1'b1, TRACE_CTRL, 32'd1);
    expect_read(TRACE_STATUS, 32'h1, "armed status");
    base = sent_count;
    for (k = 0; k < 100; k = k + 1) begin
      // port 3 event 5 only at record 60; event 5 of other ports must not match
      if (k == 60)
        send_record(3, 4'd5);
      else
        send_record(k % 8 == 3 ? 2 : k % 8, (k % 8 == 3 || k % 5 != 0) ? 4'd1 : 4'd5);
      if (k > 0) step($urandom % 3);
    end
    step(4);
    // mark, record 0, record 1 lost, records 2 to 60, then 20 more
    build_model(base, base + 80);
    if (model_lost != 1 || model_count != 81) fail("model of the first capture");
    expect_read(TRACE_STATUS, status_word(81, 4'b0111), "status after post count");
    expect_read(TRACE_TRIGPTR, 32'd60, "trigger pointer");
    expect_read(TRACE_DROPPED, 32'd1, "record lost to the first mark");
    for (k = 0; k < 81; k = k + 1)
      expect_entry(k, model_entry[k], "captured entry");

    // trigger on the very first record, with two and with no post records
    $display("test: trigger at the first records");
    access(1'b1, TRACE_TRIGGER, {24'd0, 1'b1, 3'd0, 4'd7});
    access(1'b1, TRACE_POST, 32'd2);
    arm;
    base = sent_count;
    send_record(9, 4'd7);
    for (k = 0; k < 6; k = k + 1) begin
      step(1);
      send_record(k, 4'd7);
    end
    step(4);
    expect_read(TRACE_STATUS, status_word(4, 4'b0111), "stop two after the first record");
    expect_read(TRACE_TRIGPTR, 32'd1, "trigger at the first record");
    build_model(base, base + 2);
    for (k = 0; k < 4; k = k + 1)
      expect_entry(k, model_entry[k], "early trigger entry");
    access(1'b1, TRACE_POST, 32'd0);
    arm;
    base = sent_count;
    send_record(10, 4'd7);
    step(1);
    send_record(2, 4'd7);
    step(4);
    expect_read(TRACE_STATUS, status_word(2, 4'b0111), "stop at the first record");
    expect_read(TRACE_TRIGPTR, 32'd1, "trigger pointer with no post records");
    expect_entry(1, sent_entry[base], "walker record keeps its own port");

    // a write of 1 with the arm bit already set does not start a capture
    $display("test: re-arm");
    access(1'b1, TRACE_CTRL, 32'd1);
    send_record(3, 4'd7);
    step(4);
    expect_read(TRACE_STATUS, status_word(2, 4'b0111), "second write of 1 ignored");
    access(1'b1, TRACE_POST, 32'd3);
    access(1'b1, TRACE_CTRL, 32'd0);
    expect_read(TRACE_STATUS, status_word(2, 4'b0110), "disarm keeps the pointer");
    expect_read(TRACE_CTRL, 32'd0, "arm bit read back");
    access(1'b1, TRACE_CTRL, 32'd1);
    expect_read(TRACE_STATUS, status_word(0, 4'b0001), "re-armed");
    expect_read(TRACE_DROPPED, 32'd0, "dropped cleared by arming");
    base = sent_count;
    for (k = 0; k < 5; k = k + 1) begin
      send_record(k, 4'd7);
      step(2);
    end
    step(4);
    expect_read(TRACE_STATUS, status_word(5, 4'b0111), "re-armed capture stops");
    build_model(base, base + 3);
    for (k = 0; k < 5; k = k + 1)
      expect_entry(k, model_entry[k], "re-armed entry starts with a mark");

    // forced trigger: ignored in the arming write, immediate with no post
    // records, and counted from the write pointer with post records
    $display("test: forced trigger");
    access(1'b1, TRACE_TRIGGER, {24'd0, 1'b0, 3'd0, 4'd15});
    access(1'b1, TRACE_POST, 32'd0);
    access(1'b1, TRACE_CTRL, 32'd0);
    access(1'b1, TRACE_CTRL, 32'd3);
    for (k = 0; k < 10; k = k + 1) begin
      send_record(k % 8, 4'd2);
      step(1);
    end
    step(4);
    expect_read(TRACE_STATUS, status_word(11, 4'b0001), "force in the arming write ignored");
    access(1'b1, TRACE_CTRL, 32'd3);
    step(4);
    expect_read(TRACE_STATUS, status_word(11, 4'b0111), "status after force trigger");
    expect_read(TRACE_TRIGPTR, 32'd11, "forced trigger pointer");
    for (k = 0; k < 4; k = k + 1) send_record(1, 4'd2);
    step(4);
    expect_read(TRACE_STATUS, status_word(11, 4'b0111), "no capture after stop");
    access(1'b1, TRACE_CTRL, 32'd0);
    expect_read(TRACE_CTRL, 32'd0, "disarmed");

    access(1'b1, TRACE_POST, 32'd5);
    arm;
    stream_port = 6;
    stream_gap = 1;
    base = sent_count;
    stream_on = 1'b1;
    step(300);
    access(1'b1, TRACE_CTRL, 32'd3);
    step(200);
    stream_stop;
    access(1'b0, TRACE_TRIGPTR, 32'd0);
    trigger_index = read_result;
    expect_read(TRACE_STATUS, status_word(trigger_index + 5, 4'b0111), "five records after a forced trigger");
    if (trigger_index < 100) fail("forced trigger too early");
    read_entry(trigger_index - 1);
    offer_time = got[31:0];
    for (k = 0; k < 5; k = k + 1) begin
      read_entry(trigger_index + k);
      if (!stream_whole(got, 6) || got[31:0] != offer_time + 1 + k)
        fail("records after a forced trigger");
    end

    // any-port trigger after the buffer has wrapped
    $display("test: wrap and any-port trigger");
    access(1'b1, TRACE_TRIGGER, {24'd0, 1'b1, 3'd0, 4'd9});
    access(1'b1, TRACE_POST, 32'd3);
    arm;
    base = sent_count;
    for (k = 0; k < 8200; k = k + 1) begin
      send_record(k % 8, 4'd1);
      if (k == 0) step(1);
    end
    send_record(6, 4'd9);
    for (k = 0; k < 6; k = k + 1) send_record(k, 4'd1);
    step(4);
    build_model(base, base + 8203);
    // marks at the start and wherever the capture crossed an epoch
    pointer = model_count % 8192;
    expect_read(TRACE_STATUS, status_word(pointer, 4'b1111), "status after wrap");
    expect_read(TRACE_TRIGPTR, (model_count - 4) % 8192, "trigger pointer after wrap");
    expect_entry(model_count - 4, model_entry[model_count - 4], "trigger record after wrap");
    expect_entry(model_count - 1, model_entry[model_count - 1], "last post record after wrap");
    expect_entry(model_count, model_entry[model_count - 8192], "oldest record after wrap");
    for (k = 1; k < 8192; k = k + 97)
      expect_entry(model_count - k, model_entry[model_count - k], "entry after wrap");

    // Every source offers in the same cycles: one record is written per
    // cycle, the sources in turn, and the rest are counted with the ports'
    // lost records. Offers before arming are not counted.
    $display("test: arbitration and lost records");
    access(1'b1, TRACE_TRIGGER, {24'd0, 1'b0, 3'd0, 4'd15});
    access(1'b1, TRACE_CTRL, 32'd0);
    for (k = 0; k < 20; k = k + 1) begin
      for (source = 0; source < 11; source = source + 1) put(source, random_record(4'd3));
      tr_lost = {$urandom, $urandom};
      step(1);
    end
    release_sources;
    access(1'b1, TRACE_CTRL, 32'd1);
    expect_read(TRACE_DROPPED, 32'd0, "nothing counted before arming");
    dropped_expect = 0;
    for (k = 0; k < 16; k = k + 1) begin
      offer_time_log[k] = now(0);
      for (source = 0; source < 11; source = source + 1) begin
        offers[source] = random_record(4'd3);
        offer_log[k*11 + source] = stored(source, offers[source], now(0));
        put(source, offers[source]);
      end
      tr_lost = {$urandom, $urandom};
      for (n = 0; n < 8; n = n + 1) dropped_expect = dropped_expect + tr_lost[n*3 +: 3];
      step(1);
    end
    release_sources;
    step(4);
    // one record from each cycle but the second, which the time mark takes
    dropped_expect = dropped_expect + 16*11 - 15;
    expect_read(TRACE_STATUS, status_word(16, 4'b0001), "one entry per cycle");
    expect_read(TRACE_DROPPED, dropped_expect, "records lost and counted");
    expect_entry(0, mark(offer_time_log[0]), "mark before the first record");
    previous_source = -1;
    for (k = 1; k < 16; k = k + 1) begin
      read_entry(k);
      n = k == 1 ? 0 : k;
      source = -1;
      for (ep = 0; ep < 11; ep = ep + 1)
        if (got === offer_log[n*11 + ep]) source = ep;
      if (source < 0) begin
        $display("  entry %0d: %h matches no offer of its cycle", k, got);
        fail("arbitration entry");
      end else if (previous_source >= 0 && source != (previous_source + 1) % 11) begin
        $display("  entry %0d from source %0d after source %0d", k, source, previous_source);
        fail("round robin order");
      end
      previous_source = source;
    end

    // nothing is captured or counted while the gate is closed
    $display("test: gated clock");
    gate_enable = 1'b0;
    send_record(4, 4'd1);
    tr_lost = 24'o7777_7777;
    events_on = 1'b1;
    step(50);
    events_on = 1'b0;
    release_sources;
    step(4);
    gate_enable = 1'b1;
    step(4);
    expect_read(TRACE_STATUS, status_word(16, 4'b0001), "capture while gated");
    expect_read(TRACE_DROPPED, dropped_expect, "dropped while gated");
    expect_read(12'h104 + 4*32, expect_chunks[4], "counting while gated");

    // Sparse capture across epochs: each record in a new epoch gets a
    // mark, and the time is the last mark's bits above the timestamp.
    $display("test: time marks");
    access(1'b1, TRACE_CTRL, 32'd0);
    access(1'b1, TRACE_CTRL, 32'd1);
    base = sent_count;
    send_record(2, 4'd6);
    step(1000);
    send_record(3, 4'd6);
    for (k = 0; k < 4; k = k + 1) begin
      step(65536 + $urandom % 40000);
      send_record(k, 4'd6);
    end
    step(65536);
    send_record(5, 4'd6);
    send_record(6, 4'd6);
    // a dense run across the next epoch boundary loses one record
    epoch_now = (now(0) >>> 16) + 1;
    while (now(0) < (epoch_now << 16) - 6) step(1);
    for (k = 0; k < 12; k = k + 1) send_record(7, 4'd6);
    step(4);
    build_model(base, sent_count - 1);
    expect_read(TRACE_STATUS, status_word(model_count, 4'b0001), "entries with marks");
    expect_read(TRACE_DROPPED, model_lost, "records lost to marks");
    $display("  %0d records, %0d entries, %0d lost", sent_count - base, model_count, model_lost);
    if (model_lost != 2 || model_count < sent_count - base - 2 + 7) fail("model of the sparse capture");
    full_time = -1;
    for (k = 0; k < model_count; k = k + 1) begin
      expect_entry(k, model_entry[k], "sparse entry");
      if (got[55:52] == 4'd0) begin
        epoch_now = got[31:0];
      end else begin
        entry_time = {epoch_now[15:0], got[71:56]};
        if (entry_time <= full_time) fail("time does not increase");
        full_time = entry_time;
      end
    end

    // Read-back while a stream wraps the buffer. Reads just ahead of the
    // writer meet it at the same edge, and a record read before it is
    // overwritten stays whole.
    $display("test: read-back during capture");
    access(1'b1, TRACE_CTRL, 32'd0);
    access(1'b1, TRACE_CTRL, 32'd1);
    stream_port = 5;
    stream_gap = 1;
    stream_on = 1'b1;
    step(8300);
    stale_reads = 0;
    for (k = 0; k < 150; k = k + 1) begin
      access(1'b0, TRACE_STATUS, 32'd0);
      pointer = read_result[28:16];
      access(1'b1, TRACE_RDPTR, (pointer + k % 30) % 8192);
      n = stale_reads;
      access(1'b0, TRACE_DATA0, 32'd0); got[31:0] = read_result;
      access(1'b0, TRACE_DATA1, 32'd0); got[63:32] = read_result;
      access(1'b0, TRACE_DATA2, 32'd0); got[71:64] = read_result[7:0];
      if (!stream_whole(got, 5)) begin
        $display("  live read: %h", got);
        fail("record read during capture is not whole");
      end
      // an entry read at the edge of its write returns the new record
      if (stale_reads != n && now(0) - got[31:0] > 200) begin
        $display("  live read at the write edge: %h", got);
        fail("old record read at the write edge");
      end
    end
    access(1'b0, TRACE_STATUS, 32'd0);
    pointer = read_result[28:16];
    access(1'b1, TRACE_RDPTR, (pointer + 40) % 8192);
    access(1'b0, TRACE_DATA0, 32'd0); got[31:0] = read_result;
    saved_word = read_result;
    step(100);
    access(1'b0, TRACE_DATA1, 32'd0); got[63:32] = read_result;
    access(1'b0, TRACE_DATA2, 32'd0); got[71:64] = read_result[7:0];
    if (!stream_whole(got, 5) || now(0) - saved_word < 8000)
      fail("copy taken by TRACE_DATA0");
    access(1'b0, TRACE_DATA0, 32'd0);
    if (read_result == saved_word) fail("entry was not overwritten");
    $display("  %0d of 150 reads met the writer", stale_reads);
    if (stale_reads == 0) fail("no read met the writer");

    // disarm in mid-stream: the entry at the write pointer is the oldest
    access(1'b1, TRACE_CTRL, 32'd0);
    stream_stop;
    access(1'b0, TRACE_STATUS, 32'd0);
    pointer = read_result[28:16];
    if (read_result[3:0] != 4'b1000) fail("status after disarm in mid-stream");
    read_entry(pointer + 8191);
    full_time = got[31:0];
    read_entry(pointer);
    if (got[55:52] == 4'd0) read_entry(pointer + 1);
    if (!stream_whole(got, 5) || full_time - got[31:0] < 8189 || full_time - got[31:0] > 8191)
      fail("oldest entry after a disarm");

    // CNT_LOST holds at 0xFFFF. Port 6 stops one short of it and then
    // steps over it, port 5 runs well past it and is read while counting.
    $display("test: lost counter saturation");
    lost_hold = 8'b0110_0000;
    while (expect_lost[6] + ev_lost[6] < 65534) step(1);
    lost_hold[6] = 1'b0;
    step(4);
    expect_read(12'h114 + 6*32, 32'h0000_FFFE, "CNT_LOST one below the limit");
    for (k = 0; k < 2; k = k + 1) begin
      lost_hold[6] = 1'b1;
      step(1);
      lost_hold[6] = 1'b0;
      step(4);
      expect_read(12'h114 + 6*32, 32'h0000_FFFF, "CNT_LOST at the limit");
    end
    while (expect_lost[5] < 65535 + 200) step(1);
    expect_read(12'h114 + 5*32, 32'h0000_FFFF, "CNT_LOST read while held at the limit");
    lost_hold = 8'd0;
    step(4);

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
    step(6);
    rst_n = 1'b1;
    step(6);
    for (k = 0; k < 8; k = k + 1)
      expect_read(12'h114 + k*32, 32'd0, "CNT_LOST after the core reset");

    if (errors == 0)
      $display("RESULT: PASS");
    else
      $display("RESULT: FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
