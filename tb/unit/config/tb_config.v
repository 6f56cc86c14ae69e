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

  wire [7:0]       table_we;
  wire [7:0]       table_waddr;
  wire [4:0]       table_wdata;
  wire             table_ready;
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

  reg  [7:0]  ev_lost = 8'd0;
  wire        irq;

  barbet_cell_clock_divider divider (
    .clk_in (clk), .rst_n (rst_n), .clk_out (cfg_clk), .en_out (cfg_en)
  );

  barbet_config dut (
    .clk (clk), .rst_n (rst_n), .cfg_clk (cfg_clk), .cfg_en (cfg_en),
    .rb_req (rb_req), .rb_write (rb_write), .rb_addr (rb_addr), .rb_wdata (rb_wdata),
    .rb_ack (rb_ack), .rb_rdata (rb_rdata),
    .table_we (table_we), .table_waddr (table_waddr), .table_wdata (table_wdata), .table_ready (table_ready),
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
    .tr_ack (tr_ack), .tr_rdata (tr_rdata),
    .ev_lost (ev_lost), .irq (irq)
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

  // A stream entry write waits for its rebuild, at most 2,048 core cycles.
  integer bus_wait;
  integer bus_limit;
  task reg_write(input [15:0] address, input [31:0] data);
    begin
      rb_req   = 1'b1;
      rb_write = 1'b1;
      rb_addr  = address[15:2];
      rb_wdata = data;
      bus_wait = 0;
      ack_seen = 1'b0;
      bus_limit = address[15:8] == 8'h04 ? 2100 : 1000;
      while (!ack_seen && bus_wait < bus_limit) begin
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
  // Stream tables of the ports
  // --------------------------------------------------------------------------
  // The bench keeps every port's table as written, and its own copy of the
  // stream match entries that it wrote, so a check can compare the tables
  // with the lowest matching entry of each stream.
  reg  [4:0]  table_copy [0:2047];
  integer     table_writes = 0;
  integer     tw;

  always @(posedge clk) begin
    for (tw = 0; tw < 8; tw = tw + 1)
      if (table_we[tw]) begin
        table_copy[tw*256 + table_waddr] <= table_wdata;
        table_writes = table_writes + 1;
      end
    if (table_ready && table_we == 8'hFF)
      fail("reset build while the tables are ready");
  end

  reg  [31:0]  entry_valid;
  reg  [351:0] entry_stream;
  reg  [351:0] entry_mask;
  reg  [127:0] entry_ctx;

  function [7:0] ports_of(input valid, input [10:0] stream, input [10:0] mask);
    integer q;
    for (q = 0; q < 8; q = q + 1)
      ports_of[q] = valid && ((q[2:0] ^ stream[10:8]) & mask[10:8]) == 3'd0;
  endfunction

  function integer count8(input [7:0] v);
    integer q;
    begin
      count8 = 0;
      for (q = 0; q < 8; q = q + 1)
        count8 = count8 + v[q];
    end
  endfunction

  task check_tables(input [8*40-1:0] what);
    integer word, entry, wrong;
    reg [4:0] value;
    begin
      wrong = 0;
      for (word = 0; word < 2048; word = word + 1) begin
        value = 5'd0;
        for (entry = 31; entry >= 0; entry = entry - 1)
          if (entry_valid[entry] &&
              ((word[10:0] ^ entry_stream[entry*11 +: 11]) & entry_mask[entry*11 +: 11]) == 11'd0)
            value = {1'b1, entry_ctx[entry*4 +: 4]};
        if (table_copy[word] !== value) begin
          if (wrong == 0)
            $display("  port %0d AxUSER 0x%02h holds %b, expected %b",
                     word / 256, word % 256, table_copy[word], value);
          wrong = wrong + 1;
        end
      end
      if (wrong != 0) fail(what);
    end
  endtask

  // A stream entry write is acknowledged only after it has rewritten, once,
  // every table that its old or new value can match.
  task smr_write(input integer index, input word_ctx, input [31:0] data);
    reg [7:0] ports;
    integer   writes_before;
    begin
      if (word_ctx)
        ports = ports_of(entry_valid[index], entry_stream[index*11 +: 11], entry_mask[index*11 +: 11]);
      else
        ports = ports_of(entry_valid[index], entry_stream[index*11 +: 11], entry_mask[index*11 +: 11]) |
                ports_of(data[31], data[10:0], data[26:16]);
      writes_before = table_writes;
      reg_write(16'h0400 + index*8 + (word_ctx ? 4 : 0), data);
      if (word_ctx) begin
        entry_ctx[index*4 +: 4] = data[3:0];
      end else begin
        entry_valid[index]           = data[31];
        entry_stream[index*11 +: 11] = data[10:0];
        entry_mask[index*11 +: 11]   = data[26:16];
      end
      if (table_writes - writes_before != 256 * count8(ports)) begin
        $display("  entry %0d: %0d table writes before the acknowledge, expected %0d",
                 index, table_writes - writes_before, 256 * count8(ports));
        fail("rebuild writes at the acknowledge");
      end
    end
  endtask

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
        accepted[accepted_count % 1024] = {fp[2:0], fault_store[fp*128 + fault_head[fp] % 128]};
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
  // Interrupt models
  // --------------------------------------------------------------------------

  // irq is a configuration register, so after each enabled edge it holds the
  // OR of IRQ_STATUS and IRQ_ENABLE as they were before that edge.
  reg     irq_expect = 1'b0;
  reg     irq_checking = 1'b0;

  always @(posedge cfg_clk)
    if (cfg_en)
      irq_expect <= rst_n && |(dut.irq_status & dut.irq_enable);

  always @(negedge clk)
    if (irq_checking && irq !== irq_expect)
      fail("irq not the registered status and enable");

  // Enabled configuration edges of the clearing write and of each cause
  integer cfg_edges = 0;
  integer clear_edge = -1;
  integer cause_edge [1:3];
  integer coincident [1:3];
  integer ce;

  initial
    for (ce = 1; ce <= 3; ce = ce + 1) begin
      cause_edge[ce] = -1;
      coincident[ce] = 0;
    end

  // A cause is taken at the edge that counts a drop, acknowledges a loss
  // toggle or ends busy, which the bench reads after the edge.
  reg        busy_before, seen_before;
  reg [15:0] dropped_before;

  always @(posedge cfg_clk)
    if (cfg_en && rst_n) begin
      cfg_edges = cfg_edges + 1;
      if (dut.write_irq_status)
        clear_edge = cfg_edges;
      busy_before    = dut.inv_busy_r;
      seen_before    = dut.lost_seen;
      dropped_before = dut.fq_dropped;
      #5;
      if (dut.fq_dropped != dropped_before)
        cause_edge[1] = cfg_edges;
      if (dut.lost_seen != seen_before)
        cause_edge[2] = cfg_edges;
      if (busy_before && !dut.inv_busy_r)
        cause_edge[3] = cfg_edges;
    end

  // one-cycle loss pulses in two consecutive core cycles
  task lost_pulses(input [7:0] first, input [7:0] second);
    begin
      @(posedge clk);
      #1 ev_lost = first;
      @(posedge clk);
      #1 ev_lost = second;
      @(posedge clk);
      #1 ev_lost = 8'd0;
    end
  endtask

  task wait_config(input integer count);
    integer c;
    begin
      for (c = 0; c < count; c = c + 1)
        config_edge;
    end
  endtask

  // irq for every enable mask with the status given
  task check_masks(input [3:0] status, input [8*40-1:0] what);
    integer mask;
    begin
      expect_read(16'h0048, {28'd0, status}, what);
      for (mask = 0; mask < 16; mask = mask + 1) begin
        reg_write(16'h004C, mask);
        expect_read(16'h004C, mask, "IRQ_ENABLE read back");
        wait_config(2);
        if (irq !== |(status & mask[3:0])) begin
          $display("  status %b enable %b irq %b", status, mask[3:0], irq);
          fail("irq against the enable mask");
        end
      end
      reg_write(16'h004C, 32'd0);
      wait_config(2);
      if (irq !== 1'b0) fail("irq with every cause disabled");
    end
  endtask

  // A cause at the edge of the clearing write leaves its bit set, one at an
  // earlier edge is cleared.
  task check_clear_race(input integer status_bit);
    begin
      reg_read(16'h0048);
      if (cause_edge[status_bit] == clear_edge)
        coincident[status_bit] = coincident[status_bit] + 1;
      if (read_result[status_bit] !== (cause_edge[status_bit] >= clear_edge)) begin
        $display("  bit %0d cause at edge %0d, clear at edge %0d, read %b", status_bit,
                 cause_edge[status_bit], clear_edge, read_result[status_bit]);
        fail("write of 1 against a cause in its cycle");
      end
    end
  endtask

  task wait_sources_empty;
    integer q, pending;
    begin
      pending = 1;
      while (pending != 0) begin
        @(posedge clk);
        #1;
        pending = 0;
        for (q = 0; q < 8; q = q + 1)
          if (fault_head[q] != fault_tail[q]) pending = 1;
      end
      repeat (8) @(posedge clk);
      #1;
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
    expect_read(16'h0048, 32'd0, "IRQ_STATUS reset value");
    expect_read(16'h004C, 32'd0, "IRQ_ENABLE reset value");
    if (irq !== 1'b0) fail("irq after reset");
    irq_checking = 1'b1;
    if (port_weight !== {8{8'd16}}) fail("weight outputs after reset");
    if (ctx_enable !== 16'd0) fail("contexts not cleared by reset");
    if (!table_ready) fail("stream tables not ready after reset");
    entry_valid  = 32'd0;
    entry_stream = 352'd0;
    entry_mask   = 352'd0;
    entry_ctx    = 128'd0;
    check_tables("stream tables not cleared by reset");
    check_pages_clear("context fields after reset");

    // stream match table
    $display("test: stream match table");
    for (k = 0; k < 32; k = k + 1) begin
      stream_value = $urandom;
      mask_value = $urandom;
      value = {k[0], 4'd0, mask_value, 5'd0, stream_value};
      smr_write(k, 0, value);
      smr_write(k, 1, k % 16);
      check_tables("stream tables after an entry write");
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

    // interrupt causes, one at a time
    $display("test: interrupt causes and enables");
    expect_read(16'h0048, 32'hA, "drops and invalidations seen");
    reg_write(16'h0048, 32'hF);
    expect_read(16'h0048, 32'd0, "IRQ_STATUS cleared by write one");
    check_masks(4'h0, "no cause");

    for (k = 0; k < 8; k = k + 1) begin
      lost_pulses(8'd1 << k, 8'd0);
      wait_config(3);
      expect_read(16'h0048, 32'h4, "record lost by a port");
      reg_write(16'h0048, 32'h4);
      expect_read(16'h0048, 32'h0, "lost cleared by write one");
    end
    // two pulses in consecutive core cycles, in both configuration phases
    for (k = 0; k < 2; k = k + 1) begin
      repeat (k + 1) @(posedge clk);
      lost_pulses(8'h20, 8'h01);
      wait_config(3);
      expect_read(16'h0048, 32'h4, "records lost in consecutive cycles");
      reg_write(16'h0048, 32'h4);
    end
    lost_pulses(8'h80, 8'h80);
    wait_config(3);
    check_masks(4'h4, "lost only");
    reg_write(16'h0048, 32'h4);

    l2_cycles = 300; walk_cycles = 0; fence_cycles = 0;
    reg_write(16'h0010, 32'h0000_0000);
    expect_read(16'h0048, 32'h0, "invalidation done while busy");
    reg_write(16'h0010, 32'h0000_0000);
    expect_read(16'h001C, 32'd3, "overrun while busy");
    expect_read(16'h0048, 32'h0, "invalidation done after an overrun");
    while (inv_busy) @(posedge clk);
    wait_config(2);
    check_masks(4'h8, "invalidation done only");
    reg_write(16'h001C, 32'd2);
    reg_write(16'h0048, 32'h8);

    for (n = 0; n < 33; n = n + 1)
      add_fault(n % 8);
    wait_sources_empty;
    expect_read(16'h0048, 32'h3, "record dropped by the full queue");
    reg_write(16'h0048, 32'h1);
    expect_read(16'h0048, 32'h3, "held records survive write one");
    for (k = 0; k < 32; k = k + 1) begin
      if (k == 31) expect_read(16'h0048, 32'h3, "held before the last pop");
      reg_write(16'h0030, 32'd0);
    end
    check_masks(4'h2, "dropped only");
    reg_write(16'h0048, 32'h2);

    add_fault(4);
    wait_sources_empty;
    check_masks(4'h1, "held only");
    lost_pulses(8'h08, 8'h00);
    reg_write(16'h0010, 32'h0000_0000);
    while (inv_busy) @(posedge clk);
    for (n = 0; n < 32; n = n + 1)
      add_fault(n % 8);
    wait_sources_empty;
    check_masks(4'hF, "every cause");
    for (k = 0; k < 32; k = k + 1)
      reg_write(16'h0030, 32'd0);
    expect_read(16'h0048, 32'hE, "held cleared by the last pop");
    reg_write(16'h0048, 32'hE);

    // a cause at every offset from the clearing write of its bit
    $display("test: interrupt clear against a cause");
    reg_write(16'h004C, 32'hF);
    for (t = 0; t < 16; t = t + 1) begin
      cause_edge[2] = -1;
      fork
        begin
          repeat (t < 8 ? 0 : t - 8) @(posedge clk);
          reg_write(16'h0048, 32'h4);
        end
        begin
          repeat (t < 8 ? t : 0) @(posedge clk);
          lost_pulses(8'h02, 8'h00);
        end
      join
      wait_config(3);
      check_clear_race(2);
      reg_write(16'h0048, 32'h4);
    end

    for (n = 0; n < 32; n = n + 1)
      add_fault(n % 8);
    wait_sources_empty;
    reg_write(16'h0048, 32'h2);
    for (t = 0; t < 10; t = t + 1) begin
      cause_edge[1] = -1;
      fork
        reg_write(16'h0048, 32'h2);
        begin
          repeat (t) @(posedge clk);
          #1 add_fault(t % 8);
        end
      join
      wait_sources_empty;
      check_clear_race(1);
      reg_write(16'h0048, 32'h2);
    end
    for (k = 0; k < 32; k = k + 1)
      reg_write(16'h0030, 32'd0);

    l2_cycles = 0; walk_cycles = 0;
    for (t = 0; t < 14; t = t + 1) begin
      cause_edge[3] = -1;
      fence_cycles = t;
      reg_write(16'h0010, 32'h0000_0000);
      reg_write(16'h0048, 32'h8);
      while (inv_busy) @(posedge clk);
      wait_config(2);
      check_clear_race(3);
      reg_write(16'h0048, 32'h8);
    end
    fence_cycles = 0;
    $display("  causes in the cycle of the clear: dropped %0d, lost %0d, invalidation %0d",
             coincident[1], coincident[2], coincident[3]);
    for (k = 1; k <= 3; k = k + 1)
      if (coincident[k] == 0) fail("no cause met its clearing write");
    expect_read(16'h0048, 32'h0, "IRQ_STATUS after the clear races");

    // drops past the saturated count still set the bit
    $display("test: interrupt with the dropped count saturated");
    n = 0;
    while (n < 65600) begin
      for (k = 0; k < 8; k = k + 1)
        if (fault_tail[k] - fault_head[k] < 64)
          for (t = 0; t < 32; t = t + 1) begin
            add_fault(k);
            n = n + 1;
          end
      repeat (64) @(posedge clk);
    end
    wait_sources_empty;
    expect_read(16'h0020, {16'hFFFF, 16'd32}, "dropped count saturated");
    reg_write(16'h0048, 32'h2);
    expect_read(16'h0048, 32'h1, "dropped cleared at saturation");
    add_fault(6);
    wait_sources_empty;
    expect_read(16'h0048, 32'h3, "record dropped with the count saturated");

    // the core reset clears both registers and irq
    lost_pulses(8'h10, 8'h00);
    reg_write(16'h004C, 32'hF);
    wait_config(2);
    if (irq !== 1'b1) fail("irq before the reset");

    // a second core reset clears the context fields again
    $display("test: core reset after writes");
    @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (200) @(posedge clk);
    #1;
    if (table_ready) fail("stream tables ready during the reset build");
    expect_read(16'h0804, 32'd0, "context word after a second reset");
    if (!table_ready) fail("stream tables not ready after a second reset");
    entry_valid  = 32'd0;
    entry_stream = 352'd0;
    entry_mask   = 352'd0;
    entry_ctx    = 128'd0;
    check_tables("stream tables after a second reset");
    check_pages_clear("context fields after a second reset");
    expect_read(16'h0108, 32'd16, "weight after a second reset");
    expect_read(16'h0048, 32'd0, "IRQ_STATUS after a second reset");
    expect_read(16'h004C, 32'd0, "IRQ_ENABLE after a second reset");
    if (irq !== 1'b0) fail("irq after a second reset");

    if (errors == 0)
      $display("RESULT: PASS");
    else
      $display("RESULT: FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
