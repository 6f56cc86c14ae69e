// ----------------------------------------------------------------------------
// tb_config.v  Configuration block unit testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_config;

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

  wire        cfg_clk, cfg_en;
  reg         rb_req;
  reg         rb_write;
  reg  [15:2] rb_addr;
  reg  [31:0] rb_wdata;
  wire        rb_ack;
  wire [31:0] rb_rdata;

  wire [31:0]      smr_valid;
  wire [32*11-1:0] smr_stream, smr_mask;
  wire [32*4-1:0]  smr_ctx;
  wire [15:0]      ctx_enable, ctx_bypass;
  reg  [3:0]       ctx_select;
  wire [35:0]      ctx_root_ppn, ctx_vbase, ctx_vlimit, ctx_obase, ctx_olimit;

  wire [7:0]  port_decouple, port_link_down, port_clear;
  reg  [7:0]  port_drained;
  reg  [7:0]  link_up;
  wire [63:0] port_weight;

  reg  [7:0]     f_valid;
  wire [7:0]     f_ready;
  reg  [8*72-1:0] f_rec;

  wire        inv_start;
  wire [1:0]  inv_kind;
  wire [3:0]  inv_ctx;
  wire [35:0] inv_vpn;
  wire        inv_busy;
  reg         l2_inv_done, walk_inv_idle, xb_fence_done;

  wire [1:0]  chan_reset;
  reg  [1:0]  chan_up;

  wire        tr_req, tr_write;
  wire [9:2]  tr_addr;
  wire [31:0] tr_wdata;
  reg         tr_ack;
  reg  [31:0] tr_rdata;

  barbet_cell_clock_divider divider (
    .clk_in (clk), .rst_n (rst_n), .clk_out (cfg_clk), .en_out (cfg_en)
  );

  barbet_config dut (
    .clk (clk), .rst_n (rst_n), .cfg_clk (cfg_clk), .cfg_en (cfg_en),
    .rb_req (rb_req), .rb_write (rb_write), .rb_addr (rb_addr), .rb_wdata (rb_wdata),
    .rb_ack (rb_ack), .rb_rdata (rb_rdata),
    .smr_valid (smr_valid), .smr_stream (smr_stream), .smr_mask (smr_mask), .smr_ctx (smr_ctx),
    .ctx_enable (ctx_enable), .ctx_bypass (ctx_bypass),
    .ctx_select (ctx_select), .ctx_root_ppn (ctx_root_ppn), .ctx_vbase (ctx_vbase), .ctx_vlimit (ctx_vlimit),
    .ctx_obase (ctx_obase), .ctx_olimit (ctx_olimit),
    .port_decouple (port_decouple), .port_link_down (port_link_down), .port_clear (port_clear),
    .port_drained (port_drained), .link_up (link_up), .port_weight (port_weight),
    .f_valid (f_valid), .f_ready (f_ready), .f_rec (f_rec),
    .inv_start (inv_start), .inv_kind (inv_kind), .inv_ctx (inv_ctx), .inv_vpn (inv_vpn), .inv_busy (inv_busy),
    .l2_inv_done (l2_inv_done), .walk_inv_idle (walk_inv_idle), .xb_fence_done (xb_fence_done),
    .chan_reset (chan_reset), .chan_up (chan_up),
    .tr_req (tr_req), .tr_write (tr_write), .tr_addr (tr_addr), .tr_wdata (tr_wdata),
    .tr_ack (tr_ack), .tr_rdata (tr_rdata)
  );

  // --------------------------------------------------------------------------
  // Register bus master in the configuration domain
  // --------------------------------------------------------------------------

  // Returns just after the next configuration edge, with the acknowledge as
  // sampled by that edge. The configuration clock is the core clock with a
  // 1-in-2 enable for the FPGA cells and a divided clock for the ASIC cells.
  reg ack_seen;
  task config_edge;
    begin
      @(negedge cfg_clk);
      while (!cfg_en) @(negedge cfg_clk);
      ack_seen = rb_ack;
      @(posedge cfg_clk);
      #1;
    end
  endtask

  integer bus_wait;
  task reg_write(input [15:0] address, input [31:0] data);
    begin
      rb_req   = 1'b1;
      rb_write = 1'b1;
      rb_addr  = address[15:2];
      rb_wdata = data;
      bus_wait = 0;
      ack_seen = 1'b0;
      while (!ack_seen && bus_wait < 1000) begin
        config_edge;
        bus_wait = bus_wait + 1;
      end
      rb_req = 1'b0;
      if (!ack_seen) fail("register write not acknowledged");
    end
  endtask

  reg [31:0] read_result;
  task reg_read(input [15:0] address);
    begin
      rb_req   = 1'b1;
      rb_write = 1'b0;
      rb_addr  = address[15:2];
      bus_wait = 0;
      ack_seen = 1'b0;
      while (!ack_seen && bus_wait < 1000) begin
        @(negedge cfg_clk);
        while (!cfg_en) @(negedge cfg_clk);
        ack_seen = rb_ack;
        read_result = rb_rdata;
        @(posedge cfg_clk);
        #1;
        bus_wait = bus_wait + 1;
      end
      rb_req = 1'b0;
      if (!ack_seen) fail("register read not acknowledged");
    end
  endtask

  task expect_read(input [15:0] address, input [31:0] value, input [8*40-1:0] what);
    begin
      reg_read(address);
      if (read_result !== value) begin
        $display("  read 0x%04h = 0x%08h, expected 0x%08h", address, read_result, value);
        fail(what);
      end
    end
  endtask

  // Every bus request ends with one acknowledge, and the slave never acknowledges
  // without a request.
  always @(posedge cfg_clk) begin
    if (rst_n && cfg_en && rb_ack && !rb_req)
      fail("acknowledge without request");
  end

  // --------------------------------------------------------------------------
  // Trace window slave
  // --------------------------------------------------------------------------

  integer    trace_writes = 0;
  reg [9:2]  trace_last_addr;
  reg [31:0] trace_last_data;
  integer    trace_delay = 0;

  always @(posedge cfg_clk) begin
    if (!rst_n) begin
      tr_ack <= 1'b0;
      tr_rdata <= 32'd0;
    end else if (cfg_en) begin
      if (tr_req && !tr_ack) begin
        if (trace_delay < 2) begin
          trace_delay = trace_delay + 1;
        end else begin
          trace_delay = 0;
          tr_ack <= 1'b1;
          tr_rdata <= {24'hC0FFEE, tr_addr};
          if (tr_write) begin
            trace_writes = trace_writes + 1;
            trace_last_addr = tr_addr;
            trace_last_data = tr_wdata;
          end
        end
      end else begin
        tr_ack <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Invalidation completion models
  // --------------------------------------------------------------------------

  integer l2_cycles = 0, walk_cycles = 0, fence_cycles = 0;
  integer l2_left = 0, walk_left = 0, fence_left = 0;
  integer start_pulses = 0, start_length = 0;
  reg     walk_idle_q1 = 1'b1, walk_idle_q2 = 1'b1;
  integer all_done_cycle = 0;
  reg [1:0]  start_kind;
  reg [3:0]  start_ctx;
  reg [35:0] start_vpn;

  always @(posedge clk) begin
    if (inv_start) begin
      start_pulses = start_pulses + 1;
      start_length = start_length + 1;
      if (start_length > 1) fail("inv_start longer than one core cycle");
      start_kind = inv_kind;
      start_ctx  = inv_ctx;
      start_vpn  = inv_vpn;
      l2_left    = l2_cycles;
      walk_left  = walk_cycles;
      fence_left = fence_cycles;
    end else begin
      start_length = 0;
      if (l2_left > 0) l2_left = l2_left - 1;
      if (walk_left > 0) walk_left = walk_left - 1;
      if (fence_left > 0) fence_left = fence_left - 1;
    end
    // The L2 drops its done in the cycle after the start. The walker model
    // registers its idle flag twice more, so it drops two cycles later.
    l2_inv_done   <= l2_left == 0;
    walk_idle_q1  <= walk_left == 0;
    walk_idle_q2  <= walk_idle_q1;
    walk_inv_idle <= walk_idle_q2;
    xb_fence_done <= fence_left == 0 && !inv_start;
    if (l2_left == 0 && walk_left == 0 && fence_left == 0 && all_done_cycle == 0)
      all_done_cycle = cycle;
    if (inv_start)
      all_done_cycle = 0;
  end

  // --------------------------------------------------------------------------
  // Fault sources
  // --------------------------------------------------------------------------

  reg  [71:0] fault_store [0:1023];    // per port 128 records
  integer     fault_head [0:7];
  integer     fault_tail [0:7];
  reg  [74:0] accepted   [0:1023];     // {port, record} in acceptance order
  integer     accepted_count = 0;
  integer     ready_length [0:7];
  integer     fp;

  initial begin
    for (fp = 0; fp < 8; fp = fp + 1) begin
      fault_head[fp] = 0; fault_tail[fp] = 0; ready_length[fp] = 0;
    end
  end

  always @(posedge clk) begin
    for (fp = 0; fp < 8; fp = fp + 1) begin
      if (f_ready[fp]) begin
        ready_length[fp] = ready_length[fp] + 1;
        if (ready_length[fp] > 1) fail("f_ready longer than one core cycle");
        if (!f_valid[fp]) fail("f_ready without f_valid");
      end else begin
        ready_length[fp] = 0;
      end
      if (f_valid[fp] && f_ready[fp]) begin
        accepted[accepted_count] = {fp[2:0], fault_store[fp*128 + fault_head[fp] % 128]};
        accepted_count = accepted_count + 1;
        fault_head[fp] = fault_head[fp] + 1;
      end
      f_valid[fp] <= rst_n && fault_head[fp] != fault_tail[fp];
      f_rec[fp*72 +: 72] <= fault_store[fp*128 + fault_head[fp] % 128];
    end
  end

  task add_fault(input integer port);
    reg [71:0] record;
    begin
      record = {$urandom, $urandom, $urandom};
      fault_store[port*128 + fault_tail[port] % 128] = record;
      fault_tail[port] = fault_tail[port] + 1;
    end
  endtask

  // Host view of one record, as laid out in FQ_WORD0..2
  task check_head(input [74:0] expected, input [8*40-1:0] what);
    reg [31:0] word0;
    begin
      word0 = {1'b1, 4'd0, expected[23:22], expected[21:18], expected[17], expected[16:13],
               expected[12:5], expected[4], expected[74:72], expected[3:0]};
      expect_read(16'h0024, word0, what);
      expect_read(16'h0028, expected[55:24], what);
      expect_read(16'h002C, {16'd0, expected[71:56]}, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Port models
  // --------------------------------------------------------------------------

  integer drain_left [0:7];
  integer clear_pulses [0:7];
  integer clear_length [0:7];
  integer decouple_since [0:7];
  reg     auto_drain;

  initial begin
    for (fp = 0; fp < 8; fp = fp + 1) begin
      drain_left[fp] = 0; clear_pulses[fp] = 0; clear_length[fp] = 0; decouple_since[fp] = 0;
    end
  end

  integer pp;
  always @(posedge clk) begin
    for (pp = 0; pp < 8; pp = pp + 1) begin
      if (!port_decouple[pp]) begin
        decouple_since[pp] = 0;
        drain_left[pp] = 20;
      end else begin
        decouple_since[pp] = decouple_since[pp] + 1;
        if (drain_left[pp] > 0) drain_left[pp] = drain_left[pp] - 1;
      end
      port_drained[pp] <= auto_drain ? drain_left[pp] == 0 : 1'b1;
      if (port_clear[pp]) begin
        clear_pulses[pp] = clear_pulses[pp] + 1;
        clear_length[pp] = clear_length[pp] + 1;
        if (clear_length[pp] > 1) fail("port_clear longer than one core cycle");
        if (!port_decouple[pp]) fail("port_clear while not decoupled");
        if (!port_drained[pp]) fail("port_clear before drained");
        if (decouple_since[pp] < 4) fail("port_clear too soon after decouple");
      end else begin
        clear_length[pp] = 0;
      end
    end
  end

  // every context's root and window outputs, read at the walker's index
  task check_pages_clear(input [8*40-1:0] what);
    integer c;
    begin
      for (c = 0; c < 16; c = c + 1) begin
        ctx_select = c;
        #1;
        if (ctx_root_ppn !== 36'd0 || ctx_vbase !== 36'd0 || ctx_vlimit !== 36'd0 ||
            ctx_obase !== 36'd0 || ctx_olimit !== 36'd0)
          fail(what);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  integer k, n, t, previous;
  reg [31:0] value;
  reg [35:0] page_number;
  reg [35:0] ctx_page [0:79];
  reg [10:0] stream_value, mask_value;

  initial begin
    rb_req = 1'b0;
    rb_write = 1'b0;
    rb_addr = 14'd0;
    rb_wdata = 32'd0;
    link_up = 8'hFF;
    chan_up = 2'b00;
    auto_drain = 1'b0;
    l2_inv_done = 1'b1;
    walk_inv_idle = 1'b1;
    xb_fence_done = 1'b1;
    repeat (6) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (6) @(posedge clk);
    #1;

    // identity and reset values
    $display("test: identity and reset values");
    expect_read(16'h0000, 32'hBA4B_0100, "ID");
    expect_read(16'h0004, 32'h001B_0D07, "CONFIG");
    for (k = 0; k < 8; k = k + 1) begin
      expect_read(16'h0108 + k*32, 32'd16, "weight reset value");
      expect_read(16'h0100 + k*32, 32'd0, "port control reset value");
    end
    expect_read(16'h0020, 32'd0, "fault queue empty");
    expect_read(16'h0024, 32'd0, "fault head invalid when empty");
    expect_read(16'h001C, 32'd0, "invalidation idle");
    expect_read(16'h0300, 32'd0, "unmapped read");
    expect_read(16'h0400, 32'd0, "stream entry reset value");
    expect_read(16'h04FC, 32'd0, "stream context reset value");
    expect_read(16'h0BE8, 32'd0, "context word reset value");
    if (port_weight !== {8{8'd16}}) fail("weight outputs after reset");
    if (smr_valid !== 32'd0 || ctx_enable !== 16'd0) fail("tables not cleared by reset");
    check_pages_clear("context fields after reset");

    // stream match table
    $display("test: stream match table");
    for (k = 0; k < 32; k = k + 1) begin
      stream_value = $urandom;
      mask_value = $urandom;
      value = {k[0], 4'd0, mask_value, 5'd0, stream_value};
      reg_write(16'h0400 + k*8, value);
      reg_write(16'h0404 + k*8, k % 16);
      if (smr_stream[k*11 +: 11] !== stream_value || smr_mask[k*11 +: 11] !== mask_value ||
          smr_valid[k] !== k[0] || smr_ctx[k*4 +: 4] !== k % 16)
        fail("stream match outputs");
      expect_read(16'h0400 + k*8, value, "stream match read back");
      expect_read(16'h0404 + k*8, k % 16, "stream context read back");
    end

    // contexts
    $display("test: contexts");
    for (k = 0; k < 16; k = k + 1) begin
      reg_write(16'h0800 + k*64, k % 4);
      for (n = 0; n < 5; n = n + 1) begin
        page_number = {$urandom, $urandom};
        reg_write(16'h0804 + k*64 + n*8, {page_number[19:0], 12'hFFF});
        reg_write(16'h0808 + k*64 + n*8, {16'hFFFF, page_number[35:20]});
        expect_read(16'h0804 + k*64 + n*8, {page_number[19:0], 12'd0}, "context low word");
        expect_read(16'h0808 + k*64 + n*8, {16'd0, page_number[35:20]}, "context high word");
        ctx_page[k*5 + n] = page_number;
        ctx_select = k;
        #1;
        case (n)
          0: if (ctx_root_ppn !== page_number) fail("root output");
          1: if (ctx_vbase !== page_number) fail("vbase output");
          2: if (ctx_vlimit !== page_number) fail("vlimit output");
          3: if (ctx_obase !== page_number) fail("obase output");
          default: if (ctx_olimit !== page_number) fail("olimit output");
        endcase
      end
      expect_read(16'h0800 + k*64, k % 4, "context control");
      if (ctx_enable[k] !== k[0] || ctx_bypass[k] !== k[1]) fail("context control outputs");
    end
    expect_read(16'h082C, 32'd0, "context unused field");

    // every context read at the walker's index after all were written
    for (k = 15; k >= 0; k = k - 1) begin
      ctx_select = k;
      #1;
      if (ctx_root_ppn !== ctx_page[k*5] || ctx_vbase !== ctx_page[k*5 + 1] ||
          ctx_vlimit !== ctx_page[k*5 + 2] || ctx_obase !== ctx_page[k*5 + 3] ||
          ctx_olimit !== ctx_page[k*5 + 4])
        fail("context fields at the read index");
    end

    // weights and channels
    $display("test: weights and channels");
    for (k = 0; k < 8; k = k + 1)
      reg_write(16'h0108 + k*32, k*3 + 1);
    for (k = 0; k < 8; k = k + 1) begin
      expect_read(16'h0108 + k*32, k*3 + 1, "weight read back");
      if (port_weight[k*8 +: 8] !== k*3 + 1) fail("weight output");
    end
    reg_write(16'h0040, 32'd2);
    if (chan_reset !== 2'b10) fail("channel reset output");
    chan_up = 2'b01;
    expect_read(16'h0044, 32'd1, "channel status");
    expect_read(16'h0040, 32'd2, "channel control");
    reg_write(16'h0040, 32'd0);

    // trace window
    $display("test: trace window");
    reg_write(16'h1008, 32'h0000_1234);
    if (trace_writes != 1 || trace_last_addr !== 8'h02 || trace_last_data !== 32'h1234)
      fail("trace write not forwarded");
    expect_read(16'h1120, {24'hC0FFEE, 8'h48}, "trace read not forwarded");

    // invalidation sequencing
    $display("test: invalidation");
    reg_write(16'h0014, 32'hABCDE_123);
    reg_write(16'h0018, 32'h0000_4321);
    expect_read(16'h0014, 32'hABCDE_000, "INV_VA_LO");
    expect_read(16'h0018, 32'h0000_4321, "INV_VA_HI");
    for (t = 0; t < 4; t = t + 1) begin
      l2_cycles    = (t == 0) ? 512 : (t == 1) ? 3 : (t == 2) ? 40 : 0;
      walk_cycles  = (t == 1) ? 300 : (t == 2) ? 0 : 25;
      fence_cycles = (t == 2) ? 200 : (t == 3) ? 0 : 17;
      previous = start_pulses;
      reg_write(16'h0010, {24'd0, t[3:0], 2'b00, t[1:0] == 2'd3 ? 2'd2 : t[1:0]});
      if (!inv_busy) fail("busy not set by INV_CMD");
      repeat (3) @(posedge clk);
      #1;
      if (start_pulses != previous + 1) fail("no single inv_start pulse");
      if (start_kind !== (t[1:0] == 2'd3 ? 2'd2 : t[1:0]) || start_ctx !== t[3:0] ||
          start_vpn !== 36'h4321_ABCDE)
        fail("invalidation fields");
      expect_read(16'h001C, 32'd1, "busy while pending");
      n = 0;
      while (inv_busy && n < 2000) begin
        @(posedge clk);
        #1;
        n = n + 1;
      end
      if (inv_busy) fail("invalidation never completed");
      if (all_done_cycle == 0 || cycle - all_done_cycle > 8 || cycle < all_done_cycle)
        fail("completion not tied to the done inputs");
      if (l2_left != 0 || walk_left != 0 || fence_left != 0)
        fail("busy cleared previous every unit was done");
      expect_read(16'h001C, 32'd0, "idle after completion");
    end

    // overrun
    l2_cycles = 400; walk_cycles = 0; fence_cycles = 0;
    previous = start_pulses;
    reg_write(16'h0010, 32'h0000_0011);
    reg_write(16'h0010, 32'h0000_0022);
    expect_read(16'h001C, 32'd3, "overrun while busy");
    while (inv_busy) @(posedge clk);
    #1;
    if (start_pulses != previous + 1) fail("dropped command started anyway");
    if (start_kind !== 2'd1 || start_ctx !== 4'd1) fail("first command replaced");
    expect_read(16'h001C, 32'd2, "overrun kept after completion");
    reg_write(16'h001C, 32'd2);
    expect_read(16'h001C, 32'd0, "overrun cleared by write one");

    // fault queue order and contents
    $display("test: fault queue");
    for (k = 0; k < 8; k = k + 1)
      for (n = 0; n < 2; n = n + 1)
        add_fault(k);
    repeat (80) @(posedge clk);
    #1;
    if (accepted_count != 16) fail("fault records not all taken");
    for (k = 0; k < 8; k = k + 1)
      if (accepted[k][74:72] !== accepted[k+8][74:72]) fail("ports not served round robin");
    for (k = 0; k < 7; k = k + 1)
      if (accepted[k][74:72] == accepted[k+1][74:72]) fail("port served twice in a row");
    expect_read(16'h0020, 32'd16, "records held");
    for (k = 0; k < 16; k = k + 1) begin
      check_head(accepted[k], "fault record fields");
      reg_write(16'h0030, 32'd0);
    end
    expect_read(16'h0020, 32'd0, "queue empty after pops");
    expect_read(16'h0024, 32'd0, "no valid head when empty");
    reg_write(16'h0030, 32'd0);
    expect_read(16'h0020, 32'd0, "pop of an empty queue");

    // fault queue full: extra records are taken, dropped and counted
    accepted_count = 0;
    for (n = 0; n < 40; n = n + 1)
      add_fault(n % 3 == 0 ? 5 : n % 8);
    repeat (200) @(posedge clk);
    #1;
    if (accepted_count != 40) fail("port stalled by a full fault queue");
    expect_read(16'h0020, {16'd8, 16'd32}, "held and dropped counts");
    for (k = 0; k < 32; k = k + 1) begin
      check_head(accepted[k], "record order after drops");
      reg_write(16'h0030, 32'd0);
    end
    expect_read(16'h0020, {16'd8, 16'd0}, "dropped count kept");

    // port sequencing
    $display("test: port sequencing");
    auto_drain = 1'b1;
    reg_write(16'h0100 + 3*32, 32'd1);
    repeat (40) @(posedge clk);
    #1;
    if (port_decouple !== 8'h08) fail("decouple output");
    if (clear_pulses[3] != 0) fail("clear without reset");
    expect_read(16'h0104 + 3*32, 32'b0111, "status while decoupled");
    reg_write(16'h0100 + 3*32, 32'd0);
    repeat (4) @(posedge clk);
    #1;
    if (port_decouple !== 8'h00) fail("decouple not released");

    reg_write(16'h0100 + 5*32, 32'd2);
    repeat (4) @(posedge clk);
    #1;
    if (!port_decouple[5]) fail("reset does not decouple");
    repeat (60) @(posedge clk);
    #1;
    if (clear_pulses[5] != 1) fail("one clear pulse after drained");
    expect_read(16'h0104 + 5*32, 32'b1111, "status after port reset");
    repeat (100) @(posedge clk);
    #1;
    if (clear_pulses[5] != 1 || !port_decouple[5]) fail("port left its reset");
    reg_write(16'h0100 + 5*32, 32'd0);
    repeat (4) @(posedge clk);
    #1;
    if (port_decouple[5]) fail("reset release does not recouple");
    expect_read(16'h0104 + 5*32, 32'b0010, "status after release");

    // a port that is idle and drained still waits for the decouple to settle
    auto_drain = 1'b0;
    reg_write(16'h0100 + 6*32, 32'd2);
    repeat (20) @(posedge clk);
    #1;
    if (clear_pulses[6] != 1) fail("idle port not cleared");
    reg_write(16'h0100 + 6*32, 32'd0);
    auto_drain = 1'b1;

    // link down
    link_up[1] = 1'b0;
    repeat (6) @(posedge clk);
    #1;
    if (!port_decouple[1] || !port_link_down[1]) fail("link down not applied");
    expect_read(16'h0104 + 1*32, 32'b0100, "status with link down");
    link_up[1] = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    if (port_decouple[1] || port_link_down[1]) fail("link return not applied");

    // a second core reset clears the context fields again
    $display("test: core reset after writes");
    @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #1 rst_n = 1'b1;
    expect_read(16'h0804, 32'd0, "context word after a second reset");
    check_pages_clear("context fields after a second reset");
    expect_read(16'h0108, 32'd16, "weight after a second reset");

    if (errors == 0)
      $display("RESULT: PASS");
    else
      $display("RESULT: FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
