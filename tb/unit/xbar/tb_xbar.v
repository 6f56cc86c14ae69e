// ----------------------------------------------------------------------------
// tb_xbar.v  Crossbar unit testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_xbar;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam WINDOW      = 5000;   // core cycles in 100 us
  localparam SHARE_PPT   = 50;     // share tolerance in parts per thousand
  localparam CREDITS     = 8;
  localparam HOST_WEIGHT = 2;      // the crossbar's default

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #10 clk = ~clk;

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  integer errors = 0;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  reg  [7:0]      ck_valid;
  wire [7:0]      ck_ready;
  reg  [7:0]      ck_write;
  reg  [8*21-1:0] ck_line;
  reg  [8*6-1:0]  ck_slot;
  reg  [8*4-1:0]  ck_burst;
  wire [7:0]      rob_we;
  wire [8*9-1:0]  rob_waddr;
  wire [8*64-1:0] rob_wdata;
  wire [7:0]      wb_re;
  wire [8*9-1:0]  wb_raddr;
  reg  [8*64-1:0] wb_rdata;
  reg  [8*8-1:0]  wb_rstrb;
  wire [7:0]      dn0_valid, dn0_write, dn0_error, dn1_valid, dn1_write, dn1_error;
  wire [8*4-1:0]  dn0_burst, dn1_burst;
  wire [8*6-1:0]  dn0_slot, dn1_slot;
  reg  [7:0]      port_flush;
  reg  [8*8-1:0]  port_weight;

  reg             wk_valid;
  wire            wk_ready;
  reg  [26:3]     wk_addr;
  reg  [3:0]      wk_tag;
  wire            wk_rvalid;
  wire [63:0]     wk_rdata;
  wire [3:0]      wk_rtag;
  wire            wk_rerror;

  reg             hm_valid;
  wire            hm_ready;
  reg             hm_write;
  reg  [20:0]     hm_line;
  reg  [3:0]      hm_tag;
  reg             hm_wvalid;
  wire            hm_wready;
  reg  [63:0]     hm_wdata;
  reg  [7:0]      hm_wstrb;
  reg             hm_wlast;
  wire            hm_rvalid;
  wire [63:0]     hm_rdata;
  wire            hm_rlast;
  wire [3:0]      hm_rtag;
  wire            hm_rerror;
  wire            hm_dvalid;
  wire [3:0]      hm_dtag;
  wire            hm_derror;

  wire [1:0]      dm_valid;
  reg  [1:0]      dm_ready;
  wire [1:0]      dm_write;
  wire [2*20-1:0] dm_line;
  wire [1:0]      dm_wvalid;
  reg  [1:0]      dm_wready;
  wire [2*64-1:0] dm_wdata;
  wire [2*8-1:0]  dm_wstrb;
  wire [1:0]      dm_wlast;
  reg  [1:0]      dm_rvalid;
  reg  [2*64-1:0] dm_rdata;
  reg  [1:0]      dm_rlast;
  reg  [1:0]      dm_done;
  reg  [1:0]      dm_up;
  reg  [1:0]      chan_hold;

  reg             inv_start;
  wire            xb_fence_done;

  barbet_xbar dut (
    .clk (clk), .rst_n (rst_n),
    .ck_valid (ck_valid), .ck_ready (ck_ready), .ck_write (ck_write), .ck_line (ck_line),
    .ck_slot (ck_slot), .ck_burst (ck_burst),
    .rob_we (rob_we), .rob_waddr (rob_waddr), .rob_wdata (rob_wdata),
    .wb_re (wb_re), .wb_raddr (wb_raddr), .wb_rdata (wb_rdata), .wb_rstrb (wb_rstrb),
    .dn0_valid (dn0_valid), .dn0_write (dn0_write), .dn0_burst (dn0_burst), .dn0_slot (dn0_slot), .dn0_error (dn0_error),
    .dn1_valid (dn1_valid), .dn1_write (dn1_write), .dn1_burst (dn1_burst), .dn1_slot (dn1_slot), .dn1_error (dn1_error),
    .port_flush (port_flush), .port_weight (port_weight),
    .wk_valid (wk_valid), .wk_ready (wk_ready), .wk_addr (wk_addr), .wk_tag (wk_tag),
    .wk_rvalid (wk_rvalid), .wk_rdata (wk_rdata), .wk_rtag (wk_rtag), .wk_rerror (wk_rerror),
    .hm_valid (hm_valid), .hm_ready (hm_ready), .hm_write (hm_write), .hm_line (hm_line), .hm_tag (hm_tag),
    .hm_wvalid (hm_wvalid), .hm_wready (hm_wready), .hm_wdata (hm_wdata), .hm_wstrb (hm_wstrb), .hm_wlast (hm_wlast),
    .hm_rvalid (hm_rvalid), .hm_rdata (hm_rdata), .hm_rlast (hm_rlast), .hm_rtag (hm_rtag), .hm_rerror (hm_rerror),
    .hm_dvalid (hm_dvalid), .hm_dtag (hm_dtag), .hm_derror (hm_derror),
    .dm_valid (dm_valid), .dm_ready (dm_ready), .dm_write (dm_write), .dm_line (dm_line),
    .dm_wvalid (dm_wvalid), .dm_wready (dm_wready), .dm_wdata (dm_wdata), .dm_wstrb (dm_wstrb), .dm_wlast (dm_wlast),
    .dm_rvalid (dm_rvalid), .dm_rdata (dm_rdata), .dm_rlast (dm_rlast), .dm_done (dm_done), .dm_up (dm_up),
    .chan_hold (chan_hold),
    .inv_start (inv_start), .xb_fence_done (xb_fence_done)
  );

  // --------------------------------------------------------------------------
  // Data patterns
  // --------------------------------------------------------------------------

  function [63:0] read_pattern(input [20:0] line, input [2:0] beat);
    read_pattern = {8'hC3, line, beat, ~line, 11'h2A5};
  endfunction

  function [63:0] write_pattern(input [20:0] line, input [2:0] beat);
    write_pattern = {8'h3C, line, beat, line ^ 21'h15555, 11'h13A};
  endfunction

  function [7:0] write_strobe(input [20:0] line, input [2:0] beat);
    write_strobe = {beat, line[4:0]} ^ 8'h5A;
  endfunction

  function [20:0] full_line(input [19:0] local_line, input channel);
    full_line = {local_line, channel ^ (^local_line)};
  endfunction

  task fail(input [8*48-1:0] what);
    begin
      errors = errors + 1;
      if (errors < 20)
        $display("ERROR cycle %0d: %0s", cycle, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test controls
  // --------------------------------------------------------------------------

  reg  [7:0]  port_enable;
  integer     write_percent [0:7];
  integer     split_mode    [0:7];   // 0 address, 1 channel 0, 2 channel 1, 3 and 4 three to one either way
  integer     stride        [0:7];   // in lines, 0 random
  integer     base_line     [0:7];
  reg         strict_order;

  integer     dram_service;          // cycles per chunk per channel
  integer     dram_slow;             // extra cycles per chunk on channel 1
  integer     dram_latency;
  integer     dram_jitter;
  integer     dram_ready_percent;
  reg  [1:0]  up_control;

  reg         walker_enable;
  integer     walker_gap;
  reg         host_enable;
  reg         error_allowed;

  // --------------------------------------------------------------------------
  // Port models
  // --------------------------------------------------------------------------

  reg  [20:0] r_line   [0:511];
  reg  [7:0]  r_beats  [0:511];
  reg         r_busy   [0:511];
  reg  [3:0]  r_burst  [0:511];
  reg         r_chan   [0:511];
  reg         r_fence  [0:511];
  reg  [20:0] w_line   [0:511];
  reg         w_busy   [0:511];
  reg  [3:0]  w_burst  [0:511];
  reg         w_chan   [0:511];
  reg         w_fence  [0:511];
  reg  [71:0] wb_mem   [0:4095];
  integer     next_rslot [0:7];
  integer     next_wslot [0:7];
  integer     line_index [0:7];
  integer     burst_count [0:7];

  // per port and channel order of accepted chunks: {write, slot}, 0x80 when ended
  reg  [7:0]  order_mem  [0:8191];
  integer     order_head [0:15];
  integer     order_tail [0:15];

  integer     issued     [0:7];
  integer     done_ok    [0:7];
  integer     done_error [0:7];
  integer     window_ok  [0:7];
  integer     chan_count [0:15];
  integer     outstanding [0:7];

  reg  [8:0]  wb_addr1 [0:7];
  reg         wb_valid1 [0:7];

  integer     fence_pending;
  integer     fence_clear_cycles;
  integer     fence_marked;
  integer     fence_low_cycles;

  integer p, pc, ps, pb, pn, pq, n, found_at;
  reg  [20:0] line;
  reg  [7:0]  entry;
  reg  [63:0] beat_data;
  reg         want_write;
  integer     want_chan;
  reg         dn_v, dn_w, dn_e;
  reg  [3:0]  dn_b;
  reg  [5:0]  dn_s;

  initial begin
    for (n = 0; n < 512; n = n + 1) begin
      r_busy[n] = 1'b0; w_busy[n] = 1'b0; r_fence[n] = 1'b0; w_fence[n] = 1'b0;
    end
    for (n = 0; n < 16; n = n + 1) begin
      order_head[n] = 0; order_tail[n] = 0; chan_count[n] = 0;
    end
    for (n = 0; n < 8; n = n + 1) begin
      next_rslot[n] = 0; next_wslot[n] = 0; line_index[n] = 0; burst_count[n] = 0;
      issued[n] = 0; done_ok[n] = 0; done_error[n] = 0; window_ok[n] = 0; outstanding[n] = 0;
      wb_valid1[n] = 1'b0; wb_addr1[n] = 9'd0;
    end
    fence_pending = 0;
    fence_clear_cycles = 0;
    fence_marked = 0;
    fence_low_cycles = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ck_valid <= 8'd0;
      ck_write <= 8'd0;
      ck_line  <= 0;
      ck_slot  <= 0;
      ck_burst <= 0;
      wb_rdata <= 0;
      wb_rstrb <= 0;
    end else begin
      for (p = 0; p < 8; p = p + 1) begin

        // write buffer read, two cycles of latency
        if (wb_valid1[p])
          {wb_rstrb[p*8 +: 8], wb_rdata[p*64 +: 64]} <= wb_mem[p*512 + wb_addr1[p]];
        wb_valid1[p] = wb_re[p];
        wb_addr1[p]  = wb_raddr[p*9 +: 9];
        if (wb_re[p] && !w_busy[p*64 + wb_raddr[p*9+3 +: 6]])
          fail("write buffer read of a free slot");

        // chunk accepted
        if (ck_valid[p] && ck_ready[p]) begin
          line = ck_line[p*21 +: 21];
          pc    = ^line;
          pq    = p*2 + pc;
          order_mem[pq*512 + (order_tail[pq] % 512)] = {1'b0, ck_write[p], ck_slot[p*6 +: 6]};
          order_tail[pq] = order_tail[pq] + 1;
          chan_count[pq] = chan_count[pq] + 1;
          issued[p] = issued[p] + 1;
          outstanding[p] = outstanding[p] + 1;
          if (ck_write[p]) begin
            w_chan[p*64 + ck_slot[p*6 +: 6]]  = pc;
            w_fence[p*64 + ck_slot[p*6 +: 6]] = inv_start;
          end else begin
            r_chan[p*64 + ck_slot[p*6 +: 6]]  = pc;
            r_fence[p*64 + ck_slot[p*6 +: 6]] = inv_start;
          end
          if (inv_start)
            fence_pending = fence_pending + 1;
          ck_valid[p] <= 1'b0;
        end

        // read data into the reorder buffer
        if (rob_we[p]) begin
          ps = rob_waddr[p*9+3 +: 6];
          pb = rob_waddr[p*9 +: 3];
          if (!r_busy[p*64+ps])
            fail("reorder buffer write to a free slot");
          else begin
            if (r_beats[p*64+ps][pb])
              fail("reorder buffer beat written twice");
            r_beats[p*64+ps][pb] = 1'b1;
            if (rob_wdata[p*64 +: 64] !== read_pattern(r_line[p*64+ps], pb[2:0]))
              fail("read data mismatch");
          end
        end

        // done lanes
        for (pc = 0; pc < 2; pc = pc + 1) begin
          dn_v = pc ? dn1_valid[p] : dn0_valid[p];
          dn_w = pc ? dn1_write[p] : dn0_write[p];
          dn_e = pc ? dn1_error[p] : dn0_error[p];
          dn_b = pc ? dn1_burst[p*4 +: 4] : dn0_burst[p*4 +: 4];
          dn_s = pc ? dn1_slot[p*6 +: 6] : dn0_slot[p*6 +: 6];
          if (dn_v) begin
            pq = p*2 + pc;
            entry = {1'b0, dn_w, dn_s};
            found_at = -1;
            for (pn = order_head[pq]; pn < order_tail[pq] && found_at < 0; pn = pn + 1)
              if (order_mem[pq*512 + (pn % 512)] == entry)
                found_at = pn;
            if (found_at < 0)
              fail("done for a chunk not accepted on this lane");
            else begin
              if (strict_order && found_at != order_head[pq])
                fail("done out of order on a lane");
              order_mem[pq*512 + (found_at % 512)] = 8'h80;
              while (order_head[pq] < order_tail[pq] && order_mem[pq*512 + (order_head[pq] % 512)] == 8'h80)
                order_head[pq] = order_head[pq] + 1;
            end
            if (dn_e) begin
              done_error[p] = done_error[p] + 1;
              if (!error_allowed)
                fail("unexpected done error");
            end else begin
              done_ok[p] = done_ok[p] + 1;
              window_ok[p] = window_ok[p] + 1;
            end
            outstanding[p] = outstanding[p] - 1;
            if (dn_w) begin
              if (!w_busy[p*64+dn_s] || w_chan[p*64+dn_s] != pc || w_burst[p*64+dn_s] != dn_b)
                fail("write done does not match");
              w_busy[p*64+dn_s] = 1'b0;
              if (w_fence[p*64+dn_s]) begin
                fence_pending = fence_pending - 1;
                w_fence[p*64+dn_s] = 1'b0;
              end
            end else begin
              if (!r_busy[p*64+dn_s] || r_chan[p*64+dn_s] != pc || r_burst[p*64+dn_s] != dn_b)
                fail("read done does not match");
              if (!dn_e && r_beats[p*64+dn_s] != 8'hFF)
                fail("read done before eight beats");
              r_busy[p*64+dn_s] = 1'b0;
              if (r_fence[p*64+dn_s]) begin
                fence_pending = fence_pending - 1;
                r_fence[p*64+dn_s] = 1'b0;
              end
            end
          end
        end

        // next chunk
        if ((!ck_valid[p] || ck_ready[p]) && port_enable[p] && !port_flush[p]) begin
          want_write = ($urandom % 100) < write_percent[p];
          ps = want_write ? next_wslot[p] : next_rslot[p];
          if (want_write ? !w_busy[p*64+ps] : !r_busy[p*64+ps]) begin
            if (stride[p] == 0)
              line = $urandom;
            else
              line = base_line[p] + line_index[p] * stride[p];
            line_index[p] = line_index[p] + 1;
            want_chan = -1;
            if (split_mode[p] == 1) want_chan = 0;
            if (split_mode[p] == 2) want_chan = 1;
            if (split_mode[p] == 3) want_chan = (line_index[p] % 4 == 0) ? 1 : 0;
            if (split_mode[p] == 4) want_chan = (line_index[p] % 4 == 0) ? 0 : 1;
            if (want_chan >= 0 && (^line) != want_chan[0])
              line[0] = ~line[0];
            burst_count[p] = burst_count[p] + 1;
            if (want_write) begin
              w_busy[p*64+ps]  = 1'b1;
              w_line[p*64+ps]  = line;
              w_burst[p*64+ps] = burst_count[p] % 16;
              for (pb = 0; pb < 8; pb = pb + 1)
                wb_mem[p*512 + ps*8 + pb] = {write_strobe(line, pb[2:0]), write_pattern(line, pb[2:0])};
              next_wslot[p] = (ps + 1) % 64;
            end else begin
              r_busy[p*64+ps]  = 1'b1;
              r_line[p*64+ps]  = line;
              r_beats[p*64+ps] = 8'd0;
              r_burst[p*64+ps] = burst_count[p] % 16;
              next_rslot[p] = (ps + 1) % 64;
            end
            ck_valid[p]          <= 1'b1;
            ck_write[p]          <= want_write;
            ck_line[p*21 +: 21]  <= line;
            ck_slot[p*6 +: 6]    <= ps;
            ck_burst[p*4 +: 4]   <= burst_count[p] % 16;
          end
        end
      end

      // fence: nothing accepted by the inv_start cycle may still be open
      if (fence_pending > 0 && xb_fence_done)
        fail("fence done with chunks open");
      if (fence_pending == 0 && !xb_fence_done && !inv_start)
        fence_clear_cycles = fence_clear_cycles + 1;
      else
        fence_clear_cycles = 0;
      if (fence_clear_cycles > 3)
        fail("fence not done after its chunks");
      if (!xb_fence_done)
        fence_low_cycles = fence_low_cycles + 1;
    end
  end

  // --------------------------------------------------------------------------
  // DRAM models
  // --------------------------------------------------------------------------

  reg  [19:0] cmd_line  [0:15];
  reg         cmd_write [0:15];
  integer     cmd_count [0:1];
  reg  [72:0] wd_mem    [0:127];
  integer     wd_count  [0:1];
  integer     wd_beats  [0:1];
  integer     busy_until [0:1];
  integer     job_time  [0:63];
  reg         job_write [0:63];
  reg  [19:0] job_line  [0:63];
  integer     job_head  [0:1];
  integer     job_tail  [0:1];
  integer     last_ready [0:1];
  integer     emit_beat [0:1];
  integer     dram_reads  [0:1];
  integer     dram_open   [0:1];
  integer     dram_writes [0:1];
  integer     j, dc, dj, db, dt;
  reg  [20:0] pa;

  initial begin
    for (j = 0; j < 2; j = j + 1) begin
      cmd_count[j] = 0; wd_count[j] = 0; wd_beats[j] = 0; busy_until[j] = 0;
      job_head[j] = 0; job_tail[j] = 0; last_ready[j] = 0; emit_beat[j] = -1;
      dram_reads[j] = 0; dram_writes[j] = 0; dram_open[j] = 0;
    end
  end

  always @(posedge clk) begin
    for (dc = 0; dc < 2; dc = dc + 1) begin
      if (!rst_n)
        dm_rdata[dc*64 +: 64] <= 64'd0;
      dm_rvalid[dc] <= 1'b0;
      dm_rlast[dc]  <= 1'b0;
      dm_done[dc]   <= 1'b0;

      if (!rst_n || !dm_up[dc]) begin
        cmd_count[dc] = 0; wd_count[dc] = 0; wd_beats[dc] = 0; dram_open[dc] = 0;
        job_head[dc] = 0; job_tail[dc] = 0; emit_beat[dc] = -1;
        dm_ready[dc]  <= 1'b0;
        dm_wready[dc] <= 1'b0;
      end else begin

        // command and write data intake
        if (dm_valid[dc] && dm_ready[dc]) begin
          cmd_line[dc*8 + cmd_count[dc]]  = dm_line[dc*20 +: 20];
          cmd_write[dc*8 + cmd_count[dc]] = dm_write[dc];
          cmd_count[dc] = cmd_count[dc] + 1;
          dram_open[dc] = dram_open[dc] + 1;
          if (dram_open[dc] > CREDITS)
            fail("more than eight chunks past an arbiter");
        end
        if (dm_wvalid[dc] && dm_wready[dc]) begin
          wd_mem[dc*64 + wd_count[dc]] = {dm_wlast[dc], dm_wstrb[dc*8 +: 8], dm_wdata[dc*64 +: 64]};
          wd_count[dc] = wd_count[dc] + 1;
          wd_beats[dc] = wd_beats[dc] + 1;
          if (dm_wlast[dc] != (wd_beats[dc] % 8 == 0))
            fail("write last flag out of place");
        end

        // start the next chunk
        if (cmd_count[dc] > 0 && cycle >= busy_until[dc] &&
            (!cmd_write[dc*8] || wd_count[dc] >= 8) && (job_tail[dc] - job_head[dc]) < 32) begin
          pa = full_line(cmd_line[dc*8], dc[0]);
          if (cmd_write[dc*8]) begin
            for (db = 0; db < 8; db = db + 1)
              if (wd_mem[dc*64+db][71:0] !== {write_strobe(pa, db[2:0]), write_pattern(pa, db[2:0])})
                fail("DRAM write data mismatch");
            for (dj = 8; dj < wd_count[dc]; dj = dj + 1)
              wd_mem[dc*64+dj-8] = wd_mem[dc*64+dj];
            wd_count[dc] = wd_count[dc] - 8;
            dram_writes[dc] = dram_writes[dc] + 1;
          end else begin
            dram_reads[dc] = dram_reads[dc] + 1;
          end
          dt = cycle + dram_latency + (dram_jitter > 0 ? $urandom % dram_jitter : 0);
          if (dt <= last_ready[dc]) dt = last_ready[dc] + 1;
          last_ready[dc] = dt;
          job_time[dc*32 + job_tail[dc] % 32]  = dt;
          job_write[dc*32 + job_tail[dc] % 32] = cmd_write[dc*8];
          job_line[dc*32 + job_tail[dc] % 32]  = cmd_line[dc*8];
          job_tail[dc] = job_tail[dc] + 1;
          for (dj = 1; dj < cmd_count[dc]; dj = dj + 1) begin
            cmd_line[dc*8+dj-1]  = cmd_line[dc*8+dj];
            cmd_write[dc*8+dj-1] = cmd_write[dc*8+dj];
          end
          cmd_count[dc] = cmd_count[dc] - 1;
          busy_until[dc] = cycle + dram_service + (dc == 1 ? dram_slow : 0);
        end

        // read data and done, in command order
        if (job_head[dc] != job_tail[dc] && cycle >= job_time[dc*32 + job_head[dc] % 32]) begin
          dj = dc*32 + job_head[dc] % 32;
          if (job_write[dj]) begin
            dm_done[dc] <= 1'b1;
            dram_open[dc] = dram_open[dc] - 1;
            job_head[dc] = job_head[dc] + 1;
          end else if (emit_beat[dc] == 8) begin
            dm_done[dc] <= 1'b1;
            dram_open[dc] = dram_open[dc] - 1;
            emit_beat[dc] = -1;
            job_head[dc] = job_head[dc] + 1;
          end else begin
            if (emit_beat[dc] < 0) emit_beat[dc] = 0;
            dm_rvalid[dc] <= 1'b1;
            dm_rlast[dc]  <= emit_beat[dc] == 7;
            dm_rdata[dc*64 +: 64] <= read_pattern(full_line(job_line[dj], dc[0]), emit_beat[dc]);
            emit_beat[dc] = emit_beat[dc] + 1;
          end
        end

        dm_ready[dc]  <= (cmd_count[dc] < 4) && (($urandom % 100) < dram_ready_percent);
        dm_wready[dc] <= (wd_count[dc] < 48) && (($urandom % 100) < dram_ready_percent);
      end
      dm_up[dc] <= rst_n && up_control[dc];
    end
  end

  // --------------------------------------------------------------------------
  // Walker model
  // --------------------------------------------------------------------------

  reg         wk_busy  [0:15];
  reg  [26:3] wk_sent  [0:15];
  integer     wk_start [0:15];
  integer     wk_next_tag;
  integer     wk_wait;
  integer     walker_reads;
  integer     walker_errors;
  integer     walker_max_latency;

  initial begin
    for (j = 0; j < 16; j = j + 1) wk_busy[j] = 1'b0;
    wk_next_tag = 0; wk_wait = 0; walker_reads = 0; walker_errors = 0; walker_max_latency = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      wk_valid <= 1'b0;
      wk_addr  <= 0;
      wk_tag   <= 4'd0;
    end else begin
      if (wk_valid && wk_ready) begin
        wk_valid <= 1'b0;
        wk_start[wk_tag] = cycle;
      end
      if (wk_rvalid) begin
        if (!wk_busy[wk_rtag])
          fail("walker data for an idle tag");
        else if (wk_rerror) begin
          walker_errors = walker_errors + 1;
          if (!error_allowed)
            fail("unexpected walker error");
        end else if (wk_rdata !== read_pattern(wk_sent[wk_rtag][26:6], wk_sent[wk_rtag][5:3]))
          fail("walker data mismatch");
        if (cycle - wk_start[wk_rtag] > walker_max_latency)
          walker_max_latency = cycle - wk_start[wk_rtag];
        wk_busy[wk_rtag] = 1'b0;
        walker_reads = walker_reads + 1;
      end
      if (wk_wait > 0) wk_wait = wk_wait - 1;
      if ((!wk_valid || wk_ready) && walker_enable && wk_wait == 0 && !wk_busy[wk_next_tag]) begin
        wk_busy[wk_next_tag] = 1'b1;
        wk_sent[wk_next_tag] = $urandom;
        wk_valid <= 1'b1;
        wk_addr  <= wk_sent[wk_next_tag];
        wk_tag   <= wk_next_tag;
        wk_next_tag = (wk_next_tag + 1) % 6;
        wk_wait = walker_gap;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Host model
  // --------------------------------------------------------------------------

  reg         h_busy  [0:15];
  reg         h_write [0:15];
  reg  [20:0] h_line  [0:15];
  integer     h_beat  [0:15];
  reg  [20:0] h_data_line [0:63];
  integer     h_data_head, h_data_tail, h_data_beat;
  integer     h_next_tag;
  integer     host_done;
  integer     host_errors;
  integer     host_read_errors;
  integer     host_write_errors;

  // directed chunks, and the outcome of each tag's last chunk
  reg         host_request;
  reg         host_eager;
  integer     host_force_write;
  integer     host_force_chan;
  integer     host_last_tag;
  reg         h_error [0:15];
  reg         h_beat_error [0:15];
  integer     h_end_cycle [0:15];

  initial begin
    host_request = 1'b0;
    host_eager = 1'b0;
    host_force_write = -1;
    host_force_chan = -1;
    host_last_tag = 0;
    for (j = 0; j < 16; j = j + 1) h_busy[j] = 1'b0;
    h_data_head = 0; h_data_tail = 0; h_data_beat = 0; h_next_tag = 0; host_done = 0; host_errors = 0;
    host_read_errors = 0; host_write_errors = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      hm_valid  <= 1'b0;
      hm_wvalid <= 1'b0;
      hm_write  <= 1'b0;
      hm_line   <= 0;
      hm_tag    <= 4'd0;
      hm_wdata  <= 64'd0;
      hm_wstrb  <= 8'd0;
      hm_wlast  <= 1'b0;
    end else begin
      if (hm_rvalid) begin
        if (!h_busy[hm_rtag] || h_write[hm_rtag])
          fail("host read data for an idle tag");
        else begin
          if (hm_rerror) begin
            if (!error_allowed) fail("unexpected host read error");
          end else if (hm_rdata !== read_pattern(h_line[hm_rtag], h_beat[hm_rtag]))
            fail("host read data mismatch");
          if (hm_rlast != (h_beat[hm_rtag] == 7))
            fail("host read last out of place");
          if (h_beat[hm_rtag] == 0)
            h_beat_error[hm_rtag] = hm_rerror;
          else if (hm_rerror != h_beat_error[hm_rtag])
            fail("host read error flag differs between beats");
          h_beat[hm_rtag] = h_beat[hm_rtag] + 1;
          if (h_beat[hm_rtag] == 8) begin
            h_busy[hm_rtag] = 1'b0;
            h_error[hm_rtag] = hm_rerror;
            h_end_cycle[hm_rtag] = cycle;
            host_done = host_done + 1;
            if (hm_rerror) begin
              host_errors = host_errors + 1;
              host_read_errors = host_read_errors + 1;
            end
          end
        end
      end
      if (hm_dvalid) begin
        if (!h_busy[hm_dtag] || !h_write[hm_dtag])
          fail("host write done for an idle tag");
        if (hm_derror) begin
          host_errors = host_errors + 1;
          host_write_errors = host_write_errors + 1;
          if (!error_allowed) fail("unexpected host write error");
        end
        h_busy[hm_dtag] = 1'b0;
        h_error[hm_dtag] = hm_derror;
        h_end_cycle[hm_dtag] = cycle;
        host_done = host_done + 1;
      end

      if (hm_valid && hm_ready)
        hm_valid <= 1'b0;
      if ((!hm_valid || hm_ready) && !h_busy[h_next_tag] &&
          (host_request || (host_enable && ($urandom % 8) == 0))) begin
        h_busy[h_next_tag]  = 1'b1;
        h_write[h_next_tag] = host_force_write >= 0 ? host_force_write[0] : $urandom % 2;
        h_line[h_next_tag]  = $urandom;
        if (host_force_chan >= 0 && (^h_line[h_next_tag]) != host_force_chan[0])
          h_line[h_next_tag][0] = ~h_line[h_next_tag][0];
        h_beat[h_next_tag]  = 0;
        host_last_tag = h_next_tag;
        host_request = 1'b0;
        hm_valid <= 1'b1;
        hm_write <= h_write[h_next_tag];
        hm_line  <= h_line[h_next_tag];
        hm_tag   <= h_next_tag;
        if (h_write[h_next_tag]) begin
          h_data_line[h_data_tail % 64] = h_line[h_next_tag];
          h_data_tail = h_data_tail + 1;
        end
        h_next_tag = (h_next_tag + 1) % 16;
      end

      // write data follows its command
      if (hm_wvalid && hm_wready) begin
        hm_wvalid <= 1'b0;
        h_data_beat = h_data_beat + 1;
        if (h_data_beat == 8) begin
          h_data_beat = 0;
          h_data_head = h_data_head + 1;
        end
      end
      if ((!hm_wvalid || hm_wready) && h_data_head != h_data_tail && (host_eager || ($urandom % 4) != 0)) begin
        hm_wvalid <= 1'b1;
        hm_wdata  <= write_pattern(h_data_line[h_data_head % 64], h_data_beat);
        hm_wstrb  <= write_strobe(h_data_line[h_data_head % 64], h_data_beat);
        hm_wlast  <= h_data_beat == 7;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Internal checks
  // --------------------------------------------------------------------------

  // The two copy engines never read one port's write buffer in the same cycle.
  always @(posedge clk) begin
    if (rst_n && dut.copy_read[0] && dut.copy_read[1] &&
        dut.copy_read_src[3:0] == dut.copy_read_src[7:4])
      fail("both channels read one write buffer");
  end

  // Each chunk queue's empty, full and fence flags against a count of its
  // chunks and of those queued before the last fence start.
  integer queue_used  [0:15];
  integer queue_fence [0:15];
  integer qn;

  always @(posedge clk) begin
    for (qn = 0; qn < 16; qn = qn + 1) begin
      if (!rst_n) begin
        queue_used[qn]  = 0;
        queue_fence[qn] = 0;
      end else begin
        if ((queue_used[qn] != 0) != dut.q_nonempty[qn] || (queue_used[qn] == 16) != dut.q_full[qn])
          fail("queue flags disagree with its count");
        if ((queue_fence[qn] != 0) != dut.q_fenced[qn])
          fail("fence flag disagrees with its count");
        queue_used[qn] = queue_used[qn] + dut.q_push[qn] - dut.q_pop[qn];
        if (inv_start)
          queue_fence[qn] = queue_used[qn];
        else if (dut.q_pop[qn] && queue_fence[qn] != 0)
          queue_fence[qn] = queue_fence[qn] - 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Held channels
  // --------------------------------------------------------------------------

  // A host chunk decided before a hold is admitted in the next cycle, so no
  // host admission may follow a cycle with the hold set. One host return
  // and one host done pass at a time.
  reg  [1:0]  hold_q;
  reg  [1:0]  hold_window;
  integer     hc;

  always @(posedge clk) begin
    hold_q <= rst_n ? chan_hold : 2'b00;
    if (rst_n) begin
      for (hc = 0; hc < 2; hc = hc + 1) begin
        if (dut.win_valid[hc] && dut.win_src[hc*4 +: 4] == 4'd8 && hold_q[hc])
          fail("host chunk admitted to a held channel");
        if (hold_window[hc] && (hc ? dn1_valid != 8'd0 : dn0_valid != 8'd0))
          fail("port chunk ended while its channel is held");
        if (hold_window[hc] && wk_rvalid && (^wk_sent[wk_rtag][26:6]) == hc)
          fail("walker read ended while its channel is held");
      end
      if (dut.abort_out_valid && (dut.out_hit[8] || dut.out_hit[18]))
        fail("two host returns in one cycle");
      if (dut.host_abort_write && ((dut.retire[0] && dut.retire_host_write[0]) ||
                                   (dut.retire[1] && dut.retire_host_write[1])))
        fail("two host write dones in one cycle");
    end
  end

  // One directed host chunk to the channel given
  task host_chunk(input write, input integer channel);
    integer waited;
    begin
      host_force_write = write;
      host_force_chan  = channel;
      host_request     = 1'b1;
      waited           = 0;
      while (host_request && waited < 5000) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (host_request) begin
        host_request = 1'b0;
        fail("host port did not take a chunk");
      end
      host_force_write = -1;
      host_force_chan  = -1;
    end
  endtask

  // The chunk of the tag must end, with an error or without, within limit
  // cycles.
  task host_end(input integer tag, input integer limit, input expect_error, input [8*40-1:0] what);
    integer waited;
    begin
      waited = 0;
      while (h_busy[tag] && waited < limit) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (h_busy[tag]) begin
        $display("  tag %0d %0s to channel %0d still open after %0d cycles", tag,
                 h_write[tag] ? "write" : "read", ^h_line[tag], limit);
        fail(what);
      end else if (h_error[tag] !== expect_error) begin
        $display("  tag %0d %0s to channel %0d ended with error %b", tag,
                 h_write[tag] ? "write" : "read", ^h_line[tag], h_error[tag]);
        fail(expect_error ? "held host chunk ended without error" : "host chunk ended with an error");
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Share measurement
  // --------------------------------------------------------------------------

  // Admissions and cycles without demand of each port, as running counts
  // logged before every cycle of a recording. A port has demand when it
  // offers a chunk or has one queued.

  // Icarus records a shorter run of each case to keep the bench within its
  // time-out. Every window start of the recording is still checked.
`ifdef __ICARUS__
  localparam SHARE_CYCLES = 10000;
`else
  localparam SHARE_CYCLES = 20000;
`endif

  integer     share_admit [0:7];
  integer     share_idle  [0:7];
  integer     share_log_admit [0:8*SHARE_CYCLES-1];
  integer     share_log_idle  [0:8*SHARE_CYCLES-1];
  integer     share_cycle;
  reg         share_record;
  integer     sp;

  integer     share_failures;
  integer     share_plant_port;
  integer     share_plant_weight;

  initial begin
    share_record       = 1'b0;
    share_failures     = 0;
    share_plant_port   = -1;
    share_plant_weight = 0;
  end

  always @(posedge clk)
    if (share_record && share_cycle < SHARE_CYCLES) begin
      for (sp = 0; sp < 8; sp = sp + 1) begin
        share_log_admit[8*share_cycle+sp] = share_admit[sp];
        share_log_idle[8*share_cycle+sp]  = share_idle[sp];
        if (dut.win_valid[0] && dut.win_src[3:0] == sp)
          share_admit[sp] = share_admit[sp] + 1;
        if (dut.win_valid[1] && dut.win_src[7:4] == sp)
          share_admit[sp] = share_admit[sp] + 1;
        if (!ck_valid[sp] && !dut.q_nonempty[2*sp] && !dut.q_nonempty[2*sp+1])
          share_idle[sp] = share_idle[sp] + 1;
      end
      share_cycle = share_cycle + 1;
    end

  // A port that switches on and off every toggle_period cycles, to show that
  // ports which keep demand hold their shares while it comes and goes.
  reg  [7:0]  toggle_mask;
  integer     toggle_period;

  initial begin
    toggle_mask   = 8'd0;
    toggle_period = 0;
  end

  always @(posedge clk)
    if (toggle_period > 0 && cycle % toggle_period == 0)
      port_enable = port_enable ^ toggle_mask;

  // --------------------------------------------------------------------------
  // Sequencing helpers
  // --------------------------------------------------------------------------

  integer total_outstanding;
  integer k, w, total_ok, weight_sum, share_error, worst, lightest;
  integer weights [0:7];

  task wait_cycles(input integer count);
    begin
      repeat (count) @(negedge clk);
    end
  endtask

  task drain(input integer limit);
    integer waited;
    begin
      port_enable = 8'd0;
      walker_enable = 1'b0;
      host_enable = 1'b0;
      waited = 0;
      total_outstanding = 1;
      while (total_outstanding > 0 && waited < limit) begin
        @(negedge clk);
        waited = waited + 1;
        total_outstanding = 0;
        for (k = 0; k < 8; k = k + 1)
          total_outstanding = total_outstanding + outstanding[k];
        for (k = 0; k < 16; k = k + 1)
          if (h_busy[k] || wk_busy[k]) total_outstanding = total_outstanding + 1;
      end
      if (total_outstanding > 0)
        fail("traffic did not drain");
      wait_cycles(20);
    end
  endtask

  // A planted weight goes to the crossbar only, so the checks expect the
  // bench's own weight.
  task set_weights;
    begin
      for (k = 0; k < 8; k = k + 1)
        port_weight[k*8 +: 8] = (k == share_plant_port) ? share_plant_weight : weights[k];
    end
  endtask

  task clear_windows;
    begin
      for (k = 0; k < 8; k = k + 1) window_ok[k] = 0;
    end
  endtask

  // Each enabled port must get weight / (sum of enabled weights) of the
  // chunks done in the window.
  task check_window(input [8*24-1:0] name);
    begin
      total_ok = 0;
      weight_sum = 0;
      for (k = 0; k < 8; k = k + 1)
        if (port_enable[k]) begin
          total_ok = total_ok + window_ok[k];
          weight_sum = weight_sum + (weights[k] == 0 ? 1 : weights[k]);
        end
      worst = 0;
      for (k = 0; k < 8; k = k + 1)
        if (port_enable[k]) begin
          w = (weights[k] == 0 ? 1 : weights[k]);
          share_error = window_ok[k] * weight_sum - total_ok * w;
          if (share_error < 0) share_error = -share_error;
          share_error = (total_ok == 0) ? 1000 : share_error * 1000 / (total_ok * w);
          if (share_error > worst) worst = share_error;
          if (share_error >= SHARE_PPT) begin
            $display("  port %0d weight %0d got %0d of %0d chunks, error %0d ppt", k, w, window_ok[k], total_ok, share_error);
            fail("token share outside 5 percent");
          end
        end
      lightest = 1000000;
      for (k = 0; k < 8; k = k + 1)
        if (port_enable[k] && window_ok[k] < lightest) lightest = window_ok[k];
      $display("  %0s window: %0d chunks, worst share error %0d ppt, lightest port %0d chunks",
               name, total_ok, worst, lightest);
      clear_windows;
    end
  endtask

  task share_test(input [8*24-1:0] name, input integer windows);
    integer win;
    begin
      wait_cycles(WINDOW);
      clear_windows;
      for (win = 0; win < windows; win = win + 1) begin
        wait_cycles(WINDOW);
        check_window(name);
      end
    end
  endtask

  task default_setup;
    begin
      for (k = 0; k < 8; k = k + 1) begin
        write_percent[k] = 25;
        split_mode[k] = 0;
        stride[k] = 0;
        base_line[k] = k * 4096;
        weights[k] = 16;
      end
      set_weights;
      strict_order = 1'b1;
      error_allowed = 1'b0;
      dram_service = 11;
      dram_slow = 0;
      dram_latency = 12;
      dram_jitter = 0;
      dram_ready_percent = 100;
      walker_gap = 40;
      port_flush = 8'd0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Share rule over sliding windows
  // --------------------------------------------------------------------------

  task share_record_run;
    begin
      for (k = 0; k < 8; k = k + 1) begin
        share_admit[k] = 0;
        share_idle[k]  = 0;
      end
      share_cycle  = 0;
      share_record = 1'b1;
      while (share_cycle < SHARE_CYCLES) @(negedge clk);
      share_record = 1'b0;
    end
  endtask

  // Every window of WINDOW cycles, at every start cycle, in which at least two
  // ports have demand throughout (the set B) and A, their admissions, is at
  // least 400. Each port in B must be within 1 + 11 w / W chunks of its
  // share A w / W, and within 5% of it where that bound is 5% or less. With
  // bound_check set, one arbiter makes every decision, and the bound is
  // 1 + (n - 2) w / W, n being the size of B. 0.1 chunk is allowed for the
  // compare resolution.
  task share_evaluate(input [8*40-1:0] name, input bound_check);
    integer s, p, members, total, weight_total, windows, skipped, worst_port, chunk_port;
    real    total_sum;
    integer amount [0:7];
    reg [7:0] in_b;
    real ideal, deviation, relative, bound, worst_relative, worst_chunks, worst_over, worst_general;
    begin
      windows = 0;
      skipped = 0;
      worst_relative = 0.0;
      worst_chunks = 0.0;
      worst_over = -100.0;
      worst_general = -100.0;
      worst_port = -1;
      chunk_port = -1;
      total_sum = 0.0;
      for (s = 0; s + WINDOW < share_cycle; s = s + 1) begin
        members = 0;
        total = 0;
        weight_total = 0;
        for (p = 0; p < 8; p = p + 1) begin
          amount[p] = share_log_admit[8*(s+WINDOW)+p] - share_log_admit[8*s+p];
          in_b[p]   = share_log_idle[8*(s+WINDOW)+p] == share_log_idle[8*s+p];
          if (in_b[p]) begin
            members = members + 1;
            total = total + amount[p];
            weight_total = weight_total + (weights[p] == 0 ? 1 : weights[p]);
          end
        end
        if (members < 2 || total < 400)
          skipped = skipped + 1;
        else begin
          windows = windows + 1;
          total_sum = total_sum + total;
          for (p = 0; p < 8; p = p + 1)
            if (in_b[p]) begin
              w = weights[p] == 0 ? 1 : weights[p];
              ideal = (1.0 * total * w) / weight_total;
              deviation = amount[p] - ideal;
              if (deviation < 0.0) deviation = -deviation;
              if (deviation > worst_chunks) begin
                worst_chunks = deviation;
                chunk_port = p;
              end
              bound = 1.0 + 11.0 * w / weight_total + 0.1;
              if (deviation - bound > worst_general) worst_general = deviation - bound;
              if (deviation > bound) begin
                share_failures = share_failures + 1;
                if (share_failures < 6)
                  $display("  window at cycle %0d: port %0d weight %0d off by %0.2f chunks, bound %0.2f",
                           s, p, w, deviation, bound);
                fail("share beyond the bound in chunks");
              end
              if (ideal >= 20.0 * (bound - 0.1)) begin
                relative = deviation / ideal;
                if (relative > worst_relative) begin
                  worst_relative = relative;
                  worst_port = p;
                end
                if (relative > 0.05) begin
                  share_failures = share_failures + 1;
                  if (share_failures < 6)
                    $display("  window at cycle %0d: port %0d weight %0d got %0d of %0d chunks, ideal %0.1f",
                             s, p, w, amount[p], total, ideal);
                  fail("share beyond 5 percent in a window");
                end
              end
              if (bound_check) begin
                bound = 1.0 + (members - 2) * (1.0 * w / weight_total) + 0.1;
                if (deviation - bound > worst_over) worst_over = deviation - bound;
                if (deviation > bound) begin
                  share_failures = share_failures + 1;
                  if (share_failures < 6)
                    $display("  window at cycle %0d: port %0d weight %0d off by %0.2f chunks, bound %0.2f",
                             s, p, w, deviation, bound);
                  fail("share beyond the bound in chunks");
                end
              end
            end
        end
      end
      $display("  %0s: %0d windows, %0d left out, mean A %0.1f chunks; worst %0.1f%% (port %0d), worst %0.2f chunks (port %0d)%0s",
               name, windows, skipped, windows == 0 ? 0.0 : total_sum / windows, worst_relative * 100.0, worst_port,
               worst_chunks, chunk_port, bound_check ? ", bound checked" : "");
      $display("    closest approach to the bound 1 + 11 w / W: %0.2f chunks", worst_general);
      if (bound_check)
        $display("    closest approach to the bound 1 + (n - 2) w / W: %0.2f chunks", worst_over);
      if (windows == 0)
        fail("no window met the share rule's conditions");
    end
  endtask

  // Sets the weights and splits of one case in the running traffic, waits
  // out the change and records.
  task share_case(input [8*40-1:0] name, input bound_check);
    begin
      set_weights;
      wait_cycles(4000);
      share_record_run;
      share_evaluate(name, bound_check);
    end
  endtask

  // Random weights 1 to 255, every port split evenly except two pairs of
  // equal weight, each pair split in mirror image, so that the channels carry
  // exactly half of the shares each.
  task random_weights;
    integer first_port, second_port, pair;
    begin
      for (k = 0; k < 8; k = k + 1) begin
        weights[k]    = 1 + $urandom % 255;
        split_mode[k] = 0;
        stride[k]     = 1;
      end
      for (pair = 0; pair < 2; pair = pair + 1) begin
        first_port  = pair * 4 + $urandom % 2;
        second_port = pair * 4 + 2 + $urandom % 2;
        weights[second_port]    = weights[first_port];
        split_mode[first_port]  = ($urandom % 2) ? 1 : 3;
        split_mode[second_port] = split_mode[first_port] + 1;
      end
      $display("  weights %0d %0d %0d %0d %0d %0d %0d %0d, splits %0d %0d %0d %0d %0d %0d %0d %0d",
               weights[0], weights[1], weights[2], weights[3], weights[4], weights[5], weights[6], weights[7],
               split_mode[0], split_mode[1], split_mode[2], split_mode[3],
               split_mode[4], split_mode[5], split_mode[6], split_mode[7]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Held channel test
  // --------------------------------------------------------------------------

  integer held_tag, held_start, held_reads, held_writes, held_waiting, held_worst, hold_toggles;
  integer held_kind, held_delay, held_first;

  task held_channel_test;
    begin
      // Host chunks for a channel that CHAN_CTRL holds, with port and walker
      // traffic on both channels. The model channel goes down 20 cycles
      // after the hold, as the controller does once its started chunks end.
      $display("test: host chunks for a held channel");
      default_setup;
      strict_order = 1'b0;
      error_allowed = 1'b1;
      port_enable = 8'hFF;
      walker_enable = 1'b1;
      walker_gap = 20;
      wait_cycles(2000);
      held_reads = 0;
      held_writes = 0;
      held_worst = 0;
      for (j = 0; j < 2; j = j + 1) begin

        // offered while the hold is set
        chan_hold[j] = 1'b1;
        wait_cycles(20);
        up_control[j] = 1'b0;
        wait_cycles(100);
        hold_window[j] = 1'b1;
        for (n = 0; n < 8; n = n + 1) begin
          held_start = cycle;
          host_chunk(n % 2, j);
          held_tag = host_last_tag;
          host_end(held_tag, 60, 1'b1, n % 2 ? "held host write did not end" : "held host read did not end");
          if (!h_busy[held_tag] && h_end_cycle[held_tag] - held_start > held_worst)
            held_worst = h_end_cycle[held_tag] - held_start;
          if (n % 2) held_writes = held_writes + 1;
          else held_reads = held_reads + 1;
          host_chunk(n % 2, 1 - j);
          host_end(host_last_tag, 4000, 1'b0, "host chunk on the free channel hung");
        end
        wait_cycles(300);
        held_waiting = 0;
        for (k = 0; k < 8; k = k + 1)
          if (dut.q_nonempty[k*2 + j]) held_waiting = held_waiting + 1;
        $display("  channel %0d held: %0d ports waiting, walker waiting %0d", j, held_waiting, dut.wq_nonempty[j]);
        if (held_waiting == 0)
          fail("no port chunk waited for the held channel");
        if (!dut.wq_nonempty[j])
          fail("no walker read waited for the held channel");
        hold_window[j] = 1'b0;
        chan_hold[j] = 1'b0;
        wait_cycles(50);
        up_control[j] = 1'b1;
        wait_cycles(1500);

        // waiting for the channel when the hold is set
        for (n = 0; n < 2; n = n + 1) begin
          up_control[j] = 1'b0;
          wait_cycles(100);
          host_chunk(n[0], j);
          held_tag = host_last_tag;
          wait_cycles(200);
          if (!h_busy[held_tag])
            fail("host chunk did not wait for a channel that is down");
          chan_hold[j] = 1'b1;
          host_end(held_tag, 40, 1'b1, n ? "waiting host write did not end" : "waiting host read did not end");
          chan_hold[j] = 1'b0;
          wait_cycles(20);
          up_control[j] = 1'b1;
          wait_cycles(1000);
        end
      end
      $display("  %0d reads and %0d writes ended on a held channel, slowest %0d cycles from the offer",
               held_reads + 2, held_writes + 2, held_worst);

      // Held but still up, with the host alone, so that the arbiter would
      // take the host chunk at once if the hold did not stop it.
      port_enable = 8'd0;
      walker_enable = 1'b0;
      wait_cycles(2000);
      for (j = 0; j < 2; j = j + 1) begin
        chan_hold[j] = 1'b1;
        for (n = 0; n < 8; n = n + 1) begin
          host_chunk(n % 2, j);
          host_end(host_last_tag, 60, 1'b1, "host chunk ended on a held open channel");
        end
        chan_hold[j] = 1'b0;
        host_chunk(1'b0, j);
        host_end(host_last_tag, 100, 1'b0, "host chunk after the hold did not end");
      end

      // A held chunk offered at every delay after one to the other channel,
      // so that its error beats or done meet that chunk's return or done.
      host_eager = 1'b1;
      for (j = 0; j < 2; j = j + 1) begin
        chan_hold[j] = 1'b1;
        for (held_kind = 0; held_kind < 2; held_kind = held_kind + 1)
          for (held_delay = 0; held_delay < 48; held_delay = held_delay + 1) begin
            host_chunk(held_kind[0], 1 - j);
            held_first = host_last_tag;
            wait_cycles(held_delay);
            host_chunk(held_kind[0], j);
            host_end(host_last_tag, 200, 1'b1, "held host chunk beside another hung");
            host_end(held_first, 200, 1'b0, "host chunk beside a held one hung");
          end
        chan_hold[j] = 1'b0;
      end
      host_eager = 1'b0;
      port_enable = 8'hFF;
      walker_enable = 1'b1;

      // random host chunks while holds come and go on a running channel
      host_enable = 1'b1;
      host_errors = 0;
      hold_toggles = 0;
      for (n = 0; n < 40; n = n + 1) begin
        wait_cycles(150 + $urandom % 150);
        k = $urandom % 2;
        chan_hold[k] = 1'b1;
        hold_toggles = hold_toggles + 1;
        wait_cycles(20);
        up_control[k] = 1'b0;
        wait_cycles(100 + $urandom % 100);
        chan_hold[k] = 1'b0;
        wait_cycles(20);
        up_control[k] = 1'b1;
      end
      drain(8000);
      $display("  %0d holds under random host chunks: %0d host chunks ended with an error", hold_toggles, host_errors);
      if (host_errors == 0)
        fail("no host chunk ended on a held channel");
    end
  endtask

  task finish_run;
    begin
      $display("DRAM: channel 0 %0d reads %0d writes, channel 1 %0d reads %0d writes",
               dram_reads[0], dram_writes[0], dram_reads[1], dram_writes[1]);
      if (errors == 0)
        $display("RESULT: PASS");
      else
        $display("RESULT: FAIL (%0d errors)", errors);
      $finish;
      @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  integer flush_time, before_ok, before_error, down_errors;
  integer walker_bound;

  initial begin
    port_enable = 8'd0;
    walker_enable = 1'b0;
    host_enable = 1'b0;
    up_control = 2'b00;
    chan_hold = 2'b00;
    hold_window = 2'b00;
    inv_start = 1'b0;
    default_setup;

    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(5);
    up_control = 2'b11;
    wait_cycles(10);

    if ($test$plusargs("only_held")) begin
      held_channel_test;
      finish_run;
    end

    // mixed traffic with random DRAM timing
    $display("test: mixed traffic");
    dram_jitter = 20;
    dram_ready_percent = 70;
    port_enable = 8'hFF;
    walker_enable = 1'b1;
    host_enable = 1'b1;
    wait_cycles(12000);
    drain(5000);
    $display("  ports done %0d %0d %0d %0d %0d %0d %0d %0d, walker %0d, host %0d",
             done_ok[0], done_ok[1], done_ok[2], done_ok[3], done_ok[4], done_ok[5], done_ok[6], done_ok[7],
             walker_reads, host_done);
    if (walker_reads == 0 || host_done == 0 || dram_writes[0] == 0 || dram_reads[1] == 0)
      fail("mixed traffic incomplete");
    // the host competes with its small fixed weight against eight ports of 16
    total_ok = host_done;
    for (k = 0; k < 8; k = k + 1) total_ok = total_ok + done_ok[k];
    if (host_done * (8 * 16 + HOST_WEIGHT) * 2 < total_ok * HOST_WEIGHT ||
        host_done * (8 * 16 + HOST_WEIGHT) > total_ok * HOST_WEIGHT * 2)
      fail("host share not set by its weight");

    // token share with weights 1:2:4
    $display("test: token share, weights 1:2:4");
    default_setup;
    weights[0] = 1; weights[1] = 2; weights[2] = 4; weights[3] = 1;
    weights[4] = 2; weights[5] = 4; weights[6] = 4; weights[7] = 4;
    set_weights;
    port_enable = 8'hFF;
    share_test("1:2:4", 3);
    drain(5000);

    // uneven channel splits and power-of-two strides
    $display("test: token share, uneven splits and strides");
    default_setup;
    weights[0] = 4; weights[1] = 2; weights[2] = 1; weights[3] = 2;
    weights[4] = 1; weights[5] = 4; weights[6] = 2; weights[7] = 1;
    set_weights;
    split_mode[0] = 1;                   // channel 0 only
    split_mode[1] = 2;                   // channel 1 only
    split_mode[2] = 3;                   // three to one
    stride[3] = 2;                       // 128 B
    stride[4] = 64;                      // 4 KB
    stride[5] = 1024;                    // 64 KB
    stride[6] = 32768;                   // 2 MB
    stride[7] = 1;                       // 64 B
    for (k = 0; k < 16; k = k + 1) chan_count[k] = 0;
    port_enable = 8'hFF;
    share_test("split", 3);
    for (k = 3; k < 8; k = k + 1)
      if (chan_count[k*2] * 10 < chan_count[k*2+1] * 9 || chan_count[k*2+1] * 10 < chan_count[k*2] * 9) begin
        $display("  port %0d stride %0d lines: channel counts %0d %0d", k, stride[k], chan_count[k*2], chan_count[k*2+1]);
        fail("power-of-two stride not spread over channels");
      end
    if (chan_count[1] != 0 || chan_count[2] != 0)
      fail("forced channel split not applied");
    drain(5000);

    // share rule over sliding windows, one case after another in running
    // traffic, each recorded after its weight change has settled
    $display("test: share rule over sliding windows");
    default_setup;
    write_percent[0] = 0; write_percent[1] = 0;
    for (k = 2; k < 8; k = k + 1) write_percent[k] = 0;
    weights[0] = 1; weights[1] = 1;
    weights[2] = 4; weights[3] = 8; weights[4] = 8;
    weights[5] = 28; weights[6] = 40; weights[7] = 40;
    split_mode[2] = 1; split_mode[3] = 2; split_mode[4] = 3;
    for (k = 5; k < 8; k = k + 1) stride[k] = 1;
    if ($test$plusargs("plant_share")) begin
      share_plant_port   = 5;
      share_plant_weight = 31;
    end
    port_enable = 8'hFC;
    share_case("4 8 8 28 40 40, reads", 1'b0);
    for (k = 2; k < 8; k = k + 1) write_percent[k] = 50;
    share_case("4 8 8 28 40 40, half writes", 1'b0);
    share_plant_port = -1;

    // the specification's example, with walker reads and host chunks
    for (k = 0; k < 8; k = k + 1) begin
      weights[k] = k < 2 ? 84 : 10;
      write_percent[k] = 25;
      split_mode[k] = 0;
      stride[k] = 1;
    end
    port_enable = 8'hFF;
    walker_enable = 1'b1;
    walker_gap = 60;
    host_enable = 1'b1;
    share_case("84 84 10 x 6, walker and host", 1'b0);
    walker_enable = 1'b0;
    host_enable = 1'b0;
    split_mode[0] = 1; split_mode[1] = 2;
    share_case("84 84 10 x 6, ports 0 and 1 split", 1'b0);

    // port 4 leaves and returns every 1,500 cycles
    split_mode[0] = 0; split_mode[1] = 0;
    toggle_mask = 8'h10;
    toggle_period = 1500;
    share_case("84 84 10 x 6, port 4 on and off", 1'b0);
    toggle_period = 0;
    toggle_mask = 8'h00;
    port_enable = 8'hFF;

    // channel 1 a third slower, all ports split evenly
    dram_slow = 5;
    share_case("84 84 10 x 6, channel 1 slow", 1'b0);
    dram_slow = 0;

    // one channel, reads, where every port is eligible at every decision
    for (k = 0; k < 8; k = k + 1) begin
      write_percent[k] = 0;
      split_mode[k] = 1;
    end
    weights[0] = 255; weights[1] = 128; weights[2] = 64; weights[3] = 40;
    weights[4] = 30;  weights[5] = 20;  weights[6] = 12; weights[7] = 8;
    share_case("one channel, 255 to 8", 1'b1);
    for (k = 0; k < 8; k = k + 1) weights[k] = 1 + k;
    share_case("one channel, 1 to 8", 1'b1);

    // random weights and splits
    for (j = 0; j < 4; j = j + 1) begin
      random_weights;
      for (k = 0; k < 8; k = k + 1) write_percent[k] = 25;
      share_case("random", 1'b0);
    end
    $display("  %0d share failures", share_failures);
    drain(8000);

    // walker priority and latency under full load
    $display("test: walker latency under load");
    default_setup;
    port_enable = 8'hFF;
    write_percent[0] = 100;
    wait_cycles(2000);
    walker_max_latency = 0;
    walker_reads = 0;
    walker_enable = 1'b1;
    walker_gap = 25;
    wait_cycles(8000);
    walker_bound = (CREDITS + 1) * dram_service + dram_latency + 30;
    $display("  walker reads %0d, worst latency %0d cycles, bound %0d", walker_reads, walker_max_latency, walker_bound);
    if (walker_max_latency > walker_bound)
      fail("walker latency above bound");
    if (walker_reads < 80)
      fail("too few walker reads");
    drain(5000);

    // decouple flush
    $display("test: flush on decouple");
    default_setup;
    strict_order = 1'b0;
    error_allowed = 1'b1;
    port_enable = 8'hFF;
    wait_cycles(3000);
    before_ok = done_ok[3];
    before_error = done_error[3];
    port_flush[3] = 1'b1;
    flush_time = cycle;
    wait_cycles(40);
    if (dut.q_nonempty[6] || dut.q_nonempty[7])
      fail("flushed port still has queued chunks");
    if (done_error[3] == before_error)
      fail("flush ended no chunks");
    if (outstanding[3] > 2 * CREDITS)
      fail("flushed port holds more than the admitted chunks");
    wait_cycles(300);
    if (outstanding[3] != 0)
      fail("flushed port did not drain");
    $display("  port 3: %0d flushed with error, %0d admitted finished", done_error[3] - before_error, done_ok[3] - before_ok);
    port_flush[3] = 1'b0;
    wait_cycles(1000);
    drain(5000);

    // channel down with port, walker and host traffic
    $display("test: channel down");
    default_setup;
    strict_order = 1'b0;
    error_allowed = 1'b1;
    port_enable = 8'hFF;
    walker_enable = 1'b1;
    host_enable = 1'b1;
    wait_cycles(3000);
    before_error = 0;
    for (k = 0; k < 8; k = k + 1) before_error = before_error + done_error[k];
    walker_errors = 0;
    host_errors = 0;
    up_control[1] = 1'b0;
    wait_cycles(30);
    if (dut.channels[1].channel.e_valid != 8'd0)
      fail("admitted chunks not ended after channel down");
    wait_cycles(300);
    if (dut.channels[1].channel.e_valid != 8'd0)
      fail("chunk admitted while channel down");
    up_control[1] = 1'b1;
    wait_cycles(3000);
    drain(8000);
    down_errors = -before_error;
    for (k = 0; k < 8; k = k + 1) down_errors = down_errors + done_error[k];
    $display("  errors: ports %0d, walker %0d, host %0d", down_errors, walker_errors, host_errors);
    if (down_errors == 0)
      fail("channel down ended no port chunk");

    // channel down with only host and walker reads and writes in flight
    walker_enable = 1'b1;
    host_enable = 1'b1;
    walker_gap = 4;
    walker_errors = 0;
    host_read_errors = 0;
    host_write_errors = 0;
    for (j = 0; j < 12 && (walker_errors == 0 || host_read_errors == 0 || host_write_errors == 0); j = j + 1) begin
      wait_cycles(500 + $urandom % 100);
      up_control[0] = 1'b0;
      wait_cycles(200);
      up_control[0] = 1'b1;
    end
    drain(8000);
    $display("  host and walker only, %0d drops: walker errors %0d, host read errors %0d, host write errors %0d",
             j, walker_errors, host_read_errors, host_write_errors);
    if (walker_errors == 0 || host_read_errors == 0 || host_write_errors == 0)
      fail("channel down ended no host or walker chunk");

    // invalidation fence, first with all ports, then with a light port whose
    // queued chunks wait behind a heavy one
    $display("test: fence");
    for (j = 0; j < 2; j = j + 1) begin
      default_setup;
      dram_jitter = 10;
      if (j == 0) begin
        port_enable = 8'hFF;
        host_enable = 1'b1;
      end else begin
        weights[0] = 1;
        weights[1] = 8;
        set_weights;
        port_enable = 8'h03;
      end
      wait_cycles(1000);
      for (n = 0; n < 10; n = n + 1) begin
        wait_cycles(50 + $urandom % 200);
        inv_start = 1'b1;
        // every port chunk accepted so far, and those accepted this cycle
        for (k = 0; k < 512; k = k + 1) begin
          if (r_busy[k] && !r_fence[k] && !(ck_valid[k/64] && !ck_write[k/64] && ck_slot[(k/64)*6 +: 6] == k%64)) begin
            r_fence[k] = 1'b1; fence_pending = fence_pending + 1; fence_marked = fence_marked + 1;
          end
          if (w_busy[k] && !w_fence[k] && !(ck_valid[k/64] && ck_write[k/64] && ck_slot[(k/64)*6 +: 6] == k%64)) begin
            w_fence[k] = 1'b1; fence_pending = fence_pending + 1; fence_marked = fence_marked + 1;
          end
        end
        wait_cycles(1);
        inv_start = 1'b0;
        if (j == 1)
          while (fence_pending > 0) wait_cycles(1);
      end
      wait_cycles(500);
      drain(5000);
    end
    $display("  20 fences over %0d open chunks, %0d cycles with the fence low", fence_marked, fence_low_cycles);
    if (fence_pending != 0)
      fail("fence bookkeeping left open");
    if (fence_marked < 200 || fence_low_cycles < 200)
      fail("fence test covered too few chunks");

    held_channel_test;

    finish_run;
  end

  // --------------------------------------------------------------------------
  // Staging and return RAM collisions
  // --------------------------------------------------------------------------

  // Both RAMs are built without read-during-write logic, which is safe only
  // while no address is read in the cycle it is written. The staging RAM is
  // also read while no write is pending, and that data is never sent.
  genvar rc;
  generate
    for (rc = 0; rc < 2; rc = rc + 1) begin : ram_checks
      always @(posedge clk)
        if (rst_n) begin
          if (dut.channels[rc].channel.delay2_valid && dut.channels[rc].channel.send_advance &&
              dut.channels[rc].channel.write_pending &&
              {dut.channels[rc].channel.delay2_index, dut.channels[rc].channel.delay2_beat} ==
              {dut.channels[rc].channel.send_index, dut.channels[rc].channel.send_beat})
            fail("staging RAM read and written at one address");
          if (dut.channels[rc].channel.receive && dut.channels[rc].channel.r_active &&
              {dut.channels[rc].channel.receive_index, dut.channels[rc].channel.receive_beat} ==
              {dut.channels[rc].channel.r_index, dut.channels[rc].channel.r_beat})
            fail("return RAM read and written at one address");
        end
    end
  endgenerate

endmodule
