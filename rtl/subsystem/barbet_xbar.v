// ----------------------------------------------------------------------------
// barbet_xbar.v  Crossbar and channel arbiters
// ----------------------------------------------------------------------------

/* verilator lint_off DECLFILENAME */

module barbet_xbar #(
  parameter HOST_WEIGHT = 2,
  parameter SLACK_SHIFT = 1
) (
  input              clk,
  input              rst_n,

  // tenant ports
  input  [7:0]       ck_valid,
  output [7:0]       ck_ready,
  input  [7:0]       ck_write,
  input  [8*21-1:0]  ck_line,
  input  [8*6-1:0]   ck_slot,
  input  [8*4-1:0]   ck_burst,
  output [7:0]       rob_we,
  output [8*9-1:0]   rob_waddr,
  output [8*64-1:0]  rob_wdata,
  output [7:0]       wb_re,
  output [8*9-1:0]   wb_raddr,
  input  [8*64-1:0]  wb_rdata,
  input  [8*8-1:0]   wb_rstrb,
  output [7:0]       dn0_valid,
  output [7:0]       dn0_write,
  output [8*4-1:0]   dn0_burst,
  output [8*6-1:0]   dn0_slot,
  output [7:0]       dn0_error,
  output [7:0]       dn1_valid,
  output [7:0]       dn1_write,
  output [8*4-1:0]   dn1_burst,
  output [8*6-1:0]   dn1_slot,
  output [7:0]       dn1_error,
  input  [7:0]       port_flush,
  input  [8*8-1:0]   port_weight,

  // walker
  input              wk_valid,
  output             wk_ready,
  input  [26:3]      wk_addr,
  input  [3:0]       wk_tag,
  output             wk_rvalid,
  output [63:0]      wk_rdata,
  output [3:0]       wk_rtag,
  output             wk_rerror,

  // host memory port
  input              hm_valid,
  output             hm_ready,
  input              hm_write,
  input  [20:0]      hm_line,
  input  [3:0]       hm_tag,
  input              hm_wvalid,
  output             hm_wready,
  input  [63:0]      hm_wdata,
  input  [7:0]       hm_wstrb,
  input              hm_wlast,
  output             hm_rvalid,
  output [63:0]      hm_rdata,
  output             hm_rlast,
  output [3:0]       hm_rtag,
  output             hm_rerror,
  output             hm_dvalid,
  output [3:0]       hm_dtag,
  output             hm_derror,

  // DRAM ports
  output [1:0]       dm_valid,
  input  [1:0]       dm_ready,
  output [1:0]       dm_write,
  output [2*20-1:0]  dm_line,
  output [1:0]       dm_wvalid,
  input  [1:0]       dm_wready,
  output [2*64-1:0]  dm_wdata,
  output [2*8-1:0]   dm_wstrb,
  output [1:0]       dm_wlast,
  input  [1:0]       dm_rvalid,
  input  [2*64-1:0]  dm_rdata,
  input  [1:0]       dm_rlast,
  input  [1:0]       dm_done,
  input  [1:0]       dm_up,
  input  [1:0]       chan_hold,

  // invalidation fence
  input              inv_start,
  output             xb_fence_done
);

  // source codes
  localparam [3:0] SRC_HOST   = 4'd8;
  localparam [3:0] SRC_WALKER = 4'd9;

  // stride = 2^16 / weight, rounded
  localparam integer HOST_ROUNDED = (131072 / HOST_WEIGHT + 1) / 2;
  localparam [16:0]  HOST_STRIDE  = HOST_ROUNDED[16:0];
  localparam [16:0]  STRIDE_RESET = 17'd4096;
  localparam [18:0]  SLACK_RESET  = 19'h20000;

  genvar gp, gc;
  integer i, k;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  reg          phase;
  wire [63:0]  weight;
  reg  [135:0] stride;
  wire [152:0] strides = {HOST_STRIDE, stride};
  reg  [18:0]  slack;
  reg  [8:0]   rebase;
  reg  [10:0]  demand_weight, demand_weight_q;
  reg  [3:0]   divide_slot;
  reg  [4:0]   divide_step;
  reg  [11:0]  divide_divisor;
  reg  [11:0]  divide_remainder;
  reg  [17:0]  divide_quotient;
  reg  [179:0] pass;
  reg  [19:0]  virtual_time;
  wire [80:0]  precedes;
  wire [8:0]   least, near, rejoin;
  reg  [8:0]   near_q;
  reg  [19:0]  least_pass;
  wire [8:0]   demand;

  wire [15:0]  q_push, q_pop, q_nonempty, q_full;
  wire [16*31-1:0] q_head;
  wire [15:0]  q_fenced;
  wire [15:0]  flush_pop, admit_pop, retire_hit;

  wire [1:0]   wq_push, wq_pop, wq_nonempty, wq_full;
  wire [2*27-1:0] wq_head;
  wire [1:0]   wq_fenced;

  reg          host_valid;
  reg          host_write;
  reg          host_chan;
  reg  [19:0]  host_line;
  reg  [3:0]   host_tag;
  reg  [3:0]   host_wcount;
  reg          host_copying;
  reg  [71:0]  host_buffer [0:7];

  wire [1:0]   ch_open, ch_credit, ch_mark_any;
  wire [1:0]   copy_free, copy_lock, copy_read, copy_data_valid;
  wire [7:0]   copy_lock_src, copy_read_src, copy_next_src, copy_data_src;
  wire [17:0]  copy_read_addr;
  wire [5:0]   copy_data_beat;
  wire [143:0] copy_data;

  wire [1:0]   ret_want, ret_busy, ret_grant;
  wire [7:0]   ret_dest, ret_busy_dest;
  wire [19:0]  out_hit;
  wire [1:0]   out_error, out_last;
  wire [7:0]   out_tag;
  wire [11:0]  out_slot;
  wire [5:0]   out_beat;
  wire [127:0] out_data;
  reg          ret_prio;

  wire [1:0]   retire, retire_write, retire_error, retire_host_write;
  wire [7:0]   retire_src, retire_tag;
  wire [11:0]  retire_slot;

  // arbiter decisions, admitted in the following cycle
  reg  [1:0]   win_valid;
  reg  [7:0]   win_src;
  reg  [1:0]   win_write;
  reg  [39:0]  win_line;
  reg  [11:0]  win_slot;
  reg  [7:0]   win_tag;
  reg  [5:0]   win_beat;

  reg  [17:0]  eligible;
  reg  [17:0]  winner;
  reg  [1:0]   found;
  reg  [7:0]   pick;
  reg  [1:0]   decide;
  reg  [1:0]   copy_start;
  reg  [7:0]   copy_start_src;
  reg  [11:0]  copy_start_slot;
  reg  [8:0]   charge;
  reg  [61:0]  chosen_head;

  // --------------------------------------------------------------------------
  // Port chunk queues, one per port and channel
  // --------------------------------------------------------------------------

  generate
    for (gp = 0; gp < 8; gp = gp + 1) begin : port_queues
      wire chan = ^ck_line[gp*21 +: 21];
      assign ck_ready[gp] = chan ? !q_full[gp*2+1] : !q_full[gp*2];

      for (gc = 0; gc < 2; gc = gc + 1) begin : channel
        assign q_push[gp*2+gc] = ck_valid[gp] && ck_ready[gp] && (chan == gc);

        barbet_xbar_queue #(.WIDTH(31), .DEPTH_LOG2(4)) queue (
          .clk       (clk),
          .rst_n     (rst_n),
          .push      (q_push[gp*2+gc]),
          .push_data ({ck_write[gp], ck_line[gp*21+1 +: 20], ck_slot[gp*6 +: 6], ck_burst[gp*4 +: 4]}),
          .pop       (q_pop[gp*2+gc]),
          .head      (q_head[(gp*2+gc)*31 +: 31]),
          .nonempty  (q_nonempty[gp*2+gc]),
          .full      (q_full[gp*2+gc]),
          .fence     (inv_start),
          .fenced    (q_fenced[gp*2+gc])
        );
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Walker queues
  // --------------------------------------------------------------------------

  wire wk_chan = ^wk_addr[26:6];
  assign wk_ready   = !wq_full[0] && !wq_full[1];
  assign wq_push[0] = wk_valid && wk_ready && !wk_chan;
  assign wq_push[1] = wk_valid && wk_ready &&  wk_chan;

  generate
    for (gc = 0; gc < 2; gc = gc + 1) begin : walker_queues
      assign wq_pop[gc] = win_valid[gc] && win_src[gc*4 +: 4] == SRC_WALKER;

      barbet_xbar_queue #(.WIDTH(27), .DEPTH_LOG2(3)) queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (wq_push[gc]),
        .push_data ({wk_tag, wk_addr[5:3], wk_addr[26:7]}),
        .pop       (wq_pop[gc]),
        .head      (wq_head[gc*27 +: 27]),
        .nonempty  (wq_nonempty[gc]),
        .full      (wq_full[gc]),
        .fence     (1'b0),
        .fenced    (wq_fenced[gc])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Host command slot and write buffer
  // --------------------------------------------------------------------------

  wire host_ready_write = (host_wcount == 4'd8) && !host_copying;
  wire host_held        = chan_hold[host_chan];
  wire host_eligible    = host_valid && (!host_write || host_ready_write) && !host_held;

  // The slot and buffer registers read as free in reset, so both readys are
  // also held low by the reset itself.
  assign hm_ready  = rst_n && !host_valid;
  assign hm_wready = rst_n && (host_wcount != 4'd8) && !host_copying;

  wire host_admit = (win_valid[0] && win_src[3:0] == SRC_HOST) ||
                    (win_valid[1] && win_src[7:4] == SRC_HOST);
  wire host_copy_start = (copy_start[0] && copy_start_src[3:0] == SRC_HOST) ||
                         (copy_start[1] && copy_start_src[7:4] == SRC_HOST);
  wire host_copy_done  = (copy_data_valid[0] && copy_data_src[3:0] == SRC_HOST && copy_data_beat[2:0] == 3'd7) ||
                         (copy_data_valid[1] && copy_data_src[7:4] == SRC_HOST && copy_data_beat[5:3] == 3'd7);

  // A chunk for a channel that CHAN_CTRL holds is ended here instead of
  // waiting for the channel, which comes back only after the host has run
  // its next register write. A chunk decided before the hold is admitted in
  // the next cycle and ends by the channel rules.
  wire host_abort_read;
  wire host_abort_write;
  wire host_abort = host_abort_read || host_abort_write;

  always @(posedge clk) begin
    if (hm_wvalid && hm_wready)
      host_buffer[host_wcount[2:0]] <= {hm_wstrb, hm_wdata};
  end

  // Only one channel copies host data at a time, so the buffer has one read
  // port.
  wire        host_copy1 = copy_data_valid[1] && copy_data_src[7:4] == SRC_HOST;
  wire [71:0] host_data  = host_buffer[host_copy1 ? copy_data_beat[5:3] : copy_data_beat[2:0]];

  always @(posedge clk) begin
    if (!rst_n) begin
      host_valid   <= 1'b0;
      host_write   <= 1'b0;
      host_chan    <= 1'b0;
      host_wcount  <= 4'd0;
      host_copying <= 1'b0;
    end else begin
      if (hm_valid && hm_ready) begin
        host_valid <= 1'b1;
        host_write <= hm_write;
        host_chan  <= ^hm_line;
      end else if (host_admit || host_abort) begin
        host_valid <= 1'b0;
      end

      if (hm_wvalid && hm_wready)
        host_wcount <= host_wcount + 4'd1;
      else if (host_copy_done || host_abort_write)
        host_wcount <= 4'd0;

      if (host_copy_start)
        host_copying <= 1'b1;
      else if (host_copy_done)
        host_copying <= 1'b0;
    end

    if (hm_valid && hm_ready) begin
      host_line <= hm_line[20:1];
      host_tag  <= hm_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Demand
  // --------------------------------------------------------------------------

  // demand per source, as the share rule counts it
  generate
    for (gp = 0; gp < 8; gp = gp + 1) begin : port_demand
      wire offer_open = ck_valid[gp] && ch_open[^ck_line[gp*21 +: 21]];
      assign demand[gp] = !port_flush[gp] && (offer_open ||
                          (q_nonempty[gp*2] && ch_open[0]) || (q_nonempty[gp*2+1] && ch_open[1]));
      assign weight[gp*8 +: 8] = (port_weight[gp*8 +: 8] == 8'd0) ? 8'd1 : port_weight[gp*8 +: 8];
    end
  endgenerate

  assign demand[8] = host_eligible && ch_open[host_chan];

  always @* begin
    demand_weight = {3'd0, HOST_WEIGHT[7:0] & {8{demand[8]}}};
    for (i = 0; i < 8; i = i + 1)
      demand_weight = demand_weight + {3'd0, weight[i*8 +: 8] & {8{demand[i]}}};
  end

  always @(posedge clk)
    demand_weight_q <= demand_weight;

  // --------------------------------------------------------------------------
  // Strides and slack
  // --------------------------------------------------------------------------

  // One serial divider computes 2^16 / divisor, rounded, for each port's
  // weight in turn and then for the weight of all sources with demand. It
  // takes 20 cycles for each, so a written weight is used within 180 cycles.
  wire [11:0] divide_next    = (divide_slot == 4'd8) ? ((demand_weight_q == 11'd0) ? 12'd1 : {1'b0, demand_weight_q})
                                                     : {4'd0, weight[divide_slot[2:0]*8 +: 8]};
  wire [12:0] divide_shifted = {divide_remainder, divide_step == 5'd1};
  wire        divide_fits    = divide_shifted >= {1'b0, divide_divisor};
  wire [16:0] divide_result  = divide_quotient[17:1] + {16'd0, divide_quotient[0]};
  wire [19:0] slack_next     = {3'd0, divide_result} << SLACK_SHIFT;

  always @(posedge clk) begin : divider
    integer n;
    rebase <= 9'd0;
    if (!rst_n) begin
      divide_slot <= 4'd0;
      divide_step <= 5'd0;
      slack       <= SLACK_RESET;
      for (n = 0; n < 8; n = n + 1)
        stride[n*17 +: 17] <= STRIDE_RESET;
    end else begin
      divide_step <= (divide_step == 5'd19) ? 5'd0 : divide_step + 5'd1;
      if (divide_step == 5'd0) begin
        divide_divisor   <= divide_next;
        divide_remainder <= 12'd0;
      end else if (divide_step != 5'd19) begin
        divide_remainder <= divide_fits ? divide_shifted[11:0] - divide_divisor : divide_shifted[11:0];
        divide_quotient  <= {divide_quotient[16:0], divide_fits};
      end else begin
        divide_slot <= (divide_slot == 4'd8) ? 4'd0 : divide_slot + 4'd1;
        if (divide_slot == 4'd8) begin
          slack <= (slack_next > 20'h20000) ? 19'h20000 : slack_next[18:0];
        end else begin
          stride[divide_slot[2:0]*17 +: 17] <= divide_result;
          rebase[divide_slot] <= divide_result != stride[divide_slot[2:0]*17 +: 17];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass values
  // --------------------------------------------------------------------------

  // Least pass first. Passes compare modulo 2^20 on bits 19 to 4 only, and
  // equal values go to the lower source number.
  generate
    for (gp = 0; gp < 9; gp = gp + 1) begin : ranks
      assign precedes[gp*9+gp] = 1'b1;
      for (gc = gp + 1; gc < 9; gc = gc + 1) begin : against
        wire [15:0] gap = pass[gc*20+4 +: 16] - pass[gp*20+4 +: 16];
        wire        unused_low = &{1'b0, gap[14:0]};
        assign precedes[gp*9+gc] = !gap[15];
        assign precedes[gc*9+gp] = gap[15];
      end
    end
  endgenerate

  // The virtual time is the least pass of the sources with demand, one cycle
  // late. A source without demand is brought up to it once it passes the
  // source, so no credit is banked while idle, and a port whose stride has
  // changed restarts there. A source may be chosen only
  // while its pass is less than the slack ahead of the virtual time, so
  // neither channel serves ports far ahead of one that waits for the other.
  // The flag is registered, so a source just charged is held out of the next
  // decision, which would still see its old pass.
  generate
    for (gp = 0; gp < 9; gp = gp + 1) begin : pass_checks
      wire [19:0] gap = pass[gp*20 +: 20] - virtual_time;
      assign least[gp]  = demand[gp] && &(precedes[gp*9 +: 9] | ~demand);
      assign near[gp]   = gap[19] || gap[18:0] < slack;
      assign rejoin[gp] = rebase[gp] || (!demand[gp] && gap[19]);
    end
  endgenerate

  always @* begin
    least_pass = 20'd0;
    for (i = 0; i < 9; i = i + 1)
      least_pass = least_pass | ({20{least[i]}} & pass[i*20 +: 20]);
  end

  always @(posedge clk) begin : pass_state
    integer n;
    reg [19:0] base;
    if (!rst_n) begin
      pass         <= 180'd0;
      virtual_time <= 20'd0;
      near_q       <= 9'h1FF;
    end else begin
      if (|demand)
        virtual_time <= least_pass;
      near_q <= near & ~charge;
      for (n = 0; n < 9; n = n + 1) begin
        base = rejoin[n] ? virtual_time : pass[n*20 +: 20];
        pass[n*20 +: 20] <= base + {3'd0, strides[n*17 +: 17] & {17{charge[n]}}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Channel arbiters
  // --------------------------------------------------------------------------

  // The two arbiters decide in alternate cycles, so each sees the passes,
  // queues and write buffer locks already updated by the other. A walker read
  // always wins and is not charged.
  wire [1:0] walker_wins = wq_nonempty;

  always @* begin
    charge          = 9'd0;
    eligible        = 18'd0;
    winner          = 18'd0;
    found           = 2'd0;
    pick            = 8'd0;
    decide          = 2'd0;
    copy_start      = 2'd0;
    copy_start_src  = 8'd0;
    copy_start_slot = 12'd0;
    chosen_head     = 62'd0;
    for (k = 0; k < 2; k = k + 1) begin
      for (i = 0; i < 8; i = i + 1)
        eligible[k*9+i] = q_nonempty[i*2+k] && near_q[i] && !port_flush[i] &&
                          (!q_head[(i*2+k)*31+30] ||
                           (copy_free[k] && !(copy_lock[1-k] && copy_lock_src[(1-k)*4 +: 4] == i[3:0])));
      eligible[k*9+8] = host_eligible && near_q[8] && (host_chan == k[0]) && (!host_write || copy_free[k]);

      // the eligible source that no other eligible source precedes
      for (i = 0; i < 9; i = i + 1)
        winner[k*9+i] = eligible[k*9+i] && &(precedes[i*9 +: 9] | ~eligible[k*9 +: 9]);
      found[k] = eligible[k*9 +: 9] != 9'd0;
      for (i = 0; i < 9; i = i + 1)
        if (winner[k*9+i])
          pick[k*4 +: 4] = pick[k*4 +: 4] | i[3:0];
      for (i = 0; i < 8; i = i + 1)
        chosen_head[k*31 +: 31] = chosen_head[k*31 +: 31] | ({31{winner[k*9+i]}} & q_head[(i*2+k)*31 +: 31]);

      decide[k] = (phase == k[0]) && ch_open[k] && ch_credit[k] && (wq_nonempty[k] || found[k]);

      copy_start_src[k*4 +: 4] = pick[k*4 +: 4];
      if (decide[k] && !walker_wins[k]) begin
        charge = charge | winner[k*9 +: 9];
        if (winner[k*9+8]) begin
          copy_start[k] = host_write;
        end else begin
          copy_start[k]             = chosen_head[k*31+30];
          copy_start_slot[k*6 +: 6] = chosen_head[k*31+4 +: 6];
        end
      end
    end
  end

  always @(posedge clk) begin : arbiter_state
    integer m;
    if (!rst_n) begin
      phase     <= 1'b0;
      win_valid <= 2'd0;
    end else begin
      phase     <= !phase;
      win_valid <= decide;
    end

    for (m = 0; m < 2; m = m + 1) begin
      if (walker_wins[m]) begin
        win_src[m*4 +: 4]   <= SRC_WALKER;
        win_write[m]        <= 1'b0;
        win_line[m*20 +: 20] <= wq_head[m*27 +: 20];
        win_beat[m*3 +: 3]  <= wq_head[m*27+20 +: 3];
        win_tag[m*4 +: 4]   <= wq_head[m*27+23 +: 4];
        win_slot[m*6 +: 6]  <= 6'd0;
      end else if (pick[m*4 +: 4] == SRC_HOST) begin
        win_src[m*4 +: 4]   <= SRC_HOST;
        win_write[m]        <= host_write;
        win_line[m*20 +: 20] <= host_line;
        win_beat[m*3 +: 3]  <= 3'd0;
        win_tag[m*4 +: 4]   <= host_tag;
        win_slot[m*6 +: 6]  <= 6'd0;
      end else begin
        win_src[m*4 +: 4]   <= pick[m*4 +: 4];
        win_write[m]         <= chosen_head[m*31+30];
        win_line[m*20 +: 20] <= chosen_head[m*31+10 +: 20];
        win_slot[m*6 +: 6]   <= chosen_head[m*31+4 +: 6];
        win_tag[m*4 +: 4]    <= chosen_head[m*31 +: 4];
        win_beat[m*3 +: 3]  <= 3'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue pops, decouple flush and fence done
  // --------------------------------------------------------------------------

  generate
    for (gp = 0; gp < 8; gp = gp + 1) begin : pops
      for (gc = 0; gc < 2; gc = gc + 1) begin : channel
        assign admit_pop[gp*2+gc]  = win_valid[gc] && win_src[gc*4 +: 4] == gp;
        assign retire_hit[gp*2+gc] = retire[gc] && retire_src[gc*4 +: 4] == gp;
        assign flush_pop[gp*2+gc]  = port_flush[gp] && q_nonempty[gp*2+gc] &&
                                     !admit_pop[gp*2+gc] && !retire_hit[gp*2+gc];
        assign q_pop[gp*2+gc]      = admit_pop[gp*2+gc] || flush_pop[gp*2+gc];
      end
    end
  endgenerate

  assign xb_fence_done = !inv_start && q_fenced == 16'd0 && !(|ch_mark_any);

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------

  generate
    for (gc = 0; gc < 2; gc = gc + 1) begin : channels
      wire [3:0] src  = win_src[gc*4 +: 4];
      wire       mark = !src[3] && q_fenced[src[2:0]*2+gc];

      barbet_xbar_channel channel (
        .clk               (clk),
        .rst_n             (rst_n),
        .admit             (win_valid[gc]),
        .admit_src         (src),
        .admit_write       (win_write[gc]),
        .admit_line        (win_line[gc*20 +: 20]),
        .admit_slot        (win_slot[gc*6 +: 6]),
        .admit_tag         (win_tag[gc*4 +: 4]),
        .admit_beat        (win_beat[gc*3 +: 3]),
        .admit_mark        (mark),
        .inv_start         (inv_start),
        .open              (ch_open[gc]),
        .credit            (ch_credit[gc]),
        .mark_any          (ch_mark_any[gc]),
        .copy_start        (copy_start[gc]),
        .copy_src          (copy_start_src[gc*4 +: 4]),
        .copy_wslot        (copy_start_slot[gc*6 +: 6]),
        .copy_free         (copy_free[gc]),
        .copy_lock         (copy_lock[gc]),
        .copy_lock_src     (copy_lock_src[gc*4 +: 4]),
        .copy_read         (copy_read[gc]),
        .copy_read_src     (copy_read_src[gc*4 +: 4]),
        .copy_read_addr    (copy_read_addr[gc*9 +: 9]),
        .copy_next_src     (copy_next_src[gc*4 +: 4]),
        .copy_data_valid   (copy_data_valid[gc]),
        .copy_data_src     (copy_data_src[gc*4 +: 4]),
        .copy_data_beat    (copy_data_beat[gc*3 +: 3]),
        .copy_data         (copy_data[gc*72 +: 72]),
        .dm_valid          (dm_valid[gc]),
        .dm_ready          (dm_ready[gc]),
        .dm_write          (dm_write[gc]),
        .dm_line           (dm_line[gc*20 +: 20]),
        .dm_wvalid         (dm_wvalid[gc]),
        .dm_wready         (dm_wready[gc]),
        .dm_wdata          (dm_wdata[gc*64 +: 64]),
        .dm_wstrb          (dm_wstrb[gc*8 +: 8]),
        .dm_wlast          (dm_wlast[gc]),
        .dm_rvalid         (dm_rvalid[gc]),
        .dm_rdata          (dm_rdata[gc*64 +: 64]),
        .dm_done           (dm_done[gc]),
        .dm_up             (dm_up[gc]),
        .ret_want          (ret_want[gc]),
        .ret_dest          (ret_dest[gc*4 +: 4]),
        .ret_busy          (ret_busy[gc]),
        .ret_busy_dest     (ret_busy_dest[gc*4 +: 4]),
        .ret_grant         (ret_grant[gc]),
        .out_hit           (out_hit[gc*10 +: 10]),
        .out_slot          (out_slot[gc*6 +: 6]),
        .out_beat          (out_beat[gc*3 +: 3]),
        .out_tag           (out_tag[gc*4 +: 4]),
        .out_error         (out_error[gc]),
        .out_last          (out_last[gc]),
        .out_data          (out_data[gc*64 +: 64]),
        .retire_host_write (retire_host_write[gc]),
        .retire_hold       (gc == 1 ? retire_host_write[0] : 1'b0),
        .retire            (retire[gc]),
        .retire_src        (retire_src[gc*4 +: 4]),
        .retire_write      (retire_write[gc]),
        .retire_slot       (retire_slot[gc*6 +: 6]),
        .retire_tag        (retire_tag[gc*4 +: 4]),
        .retire_error      (retire_error[gc])
      );

      // Copy source, two cycles behind the write buffer read. An AND-OR of
      // one-hot selects takes fewer LUTs than a multiplexer tree here.
      reg [8:0] data_select;
      always @(posedge clk) begin
        data_select <= 9'd0;
        if (copy_next_src[gc*4 +: 4] == SRC_HOST)
          data_select[8] <= 1'b1;
        else
          data_select[{1'b0, copy_next_src[gc*4 +: 3]}] <= 1'b1;
      end

      reg [71:0] merged;
      always @* begin : copy_select
        integer n;
        merged = {72{data_select[8]}} & host_data;
        for (n = 0; n < 8; n = n + 1)
          merged = merged | ({72{data_select[n]}} & {wb_rstrb[n*8 +: 8], wb_rdata[n*64 +: 64]});
      end
      assign copy_data[gc*72 +: 72] = merged;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Write buffer reads
  // --------------------------------------------------------------------------

  generate
    for (gp = 0; gp < 8; gp = gp + 1) begin : wb_reads
      wire read0 = copy_read[0] && copy_read_src[3:0] == gp;
      wire read1 = copy_read[1] && copy_read_src[7:4] == gp;
      assign wb_re[gp]           = read0 || read1;
      assign wb_raddr[gp*9 +: 9] = read1 ? copy_read_addr[17:9] : copy_read_addr[8:0];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Return arbitration
  // --------------------------------------------------------------------------

  // A channel starts a chunk only for a destination that the other channel
  // is not still writing. When both start on one destination the priority
  // flips, so neither channel can hold a port's reorder buffer.
  wire occupied0 = ret_busy[1] && ret_busy_dest[7:4] == ret_dest[3:0];
  wire occupied1 = ret_busy[0] && ret_busy_dest[3:0] == ret_dest[7:4];
  wire abort_busy;
  wire start0    = ret_want[0] && !occupied0 && !(abort_busy && ret_dest[3:0] == SRC_HOST);
  wire start1    = ret_want[1] && !occupied1 && !(abort_busy && ret_dest[7:4] == SRC_HOST);
  wire ret_tie   = start0 && start1 && ret_dest[3:0] == ret_dest[7:4];

  assign ret_grant[0] = start0 && !(ret_tie && ret_prio);
  assign ret_grant[1] = start1 && !(ret_tie && !ret_prio);

  always @(posedge clk) begin
    if (!rst_n)
      ret_prio <= 1'b0;
    else if (ret_tie)
      ret_prio <= !ret_prio;
  end

  // Error beats of an ended host read take the host return like a channel,
  // after any channel that is returning to the host or starts to.
  reg        abort_active;
  reg  [2:0] abort_count;
  reg  [3:0] abort_tag;
  reg        abort_out_valid;
  reg        abort_out_last;
  reg  [3:0] abort_out_tag;

  wire host_returning = (ret_busy[0] && ret_busy_dest[3:0] == SRC_HOST) ||
                        (ret_busy[1] && ret_busy_dest[7:4] == SRC_HOST) ||
                        (start0 && ret_dest[3:0] == SRC_HOST) ||
                        (start1 && ret_dest[7:4] == SRC_HOST);

  assign abort_busy      = abort_active && abort_count != 3'd7;
  assign host_abort_read = host_valid && !host_write && host_held && !host_admit &&
                           !abort_busy && !host_returning;

  always @(posedge clk) begin
    if (!rst_n) begin
      abort_active    <= 1'b0;
      abort_count     <= 3'd0;
      abort_out_valid <= 1'b0;
    end else begin
      if (host_abort_read) begin
        abort_active <= 1'b1;
        abort_count  <= 3'd0;
      end else if (abort_active) begin
        abort_count <= abort_count + 3'd1;
        if (abort_count == 3'd7)
          abort_active <= 1'b0;
      end
      abort_out_valid <= abort_active;
    end

    if (host_abort_read)
      abort_tag <= host_tag;
    abort_out_last <= abort_count == 3'd7;
    abort_out_tag  <= abort_tag;
  end

  // --------------------------------------------------------------------------
  // Read return to ports, walker and host
  // --------------------------------------------------------------------------

  generate
    for (gp = 0; gp < 8; gp = gp + 1) begin : rob_writes
      wire from1 = out_hit[10+gp];
      assign rob_we[gp]             = out_hit[gp] || from1;
      assign rob_waddr[gp*9 +: 9]   = from1 ? {out_slot[11:6], out_beat[5:3]} : {out_slot[5:0], out_beat[2:0]};
      assign rob_wdata[gp*64 +: 64] = from1 ? out_data[127:64] : out_data[63:0];
    end
  endgenerate

  wire walker1 = out_hit[19];
  assign wk_rvalid = out_hit[9] || walker1;
  assign wk_rdata  = walker1 ? out_data[127:64] : out_data[63:0];
  assign wk_rtag   = walker1 ? out_tag[7:4] : out_tag[3:0];
  assign wk_rerror = walker1 ? out_error[1] : out_error[0];

  wire host1 = out_hit[18];
  assign hm_rvalid = out_hit[8] || host1 || abort_out_valid;
  assign hm_rdata  = (host1 ? out_data[127:64] : out_data[63:0]) & {64{!abort_out_valid}};
  assign hm_rlast  = abort_out_valid ? abort_out_last : host1 ? out_last[1] : out_last[0];
  assign hm_rtag   = abort_out_valid ? abort_out_tag : host1 ? out_tag[7:4] : out_tag[3:0];
  assign hm_rerror = abort_out_valid || (host1 ? out_error[1] : out_error[0]);

  // --------------------------------------------------------------------------
  // Done lanes
  // --------------------------------------------------------------------------

  // A flushed chunk takes its port's lane only when retirement does not.
  reg [15:0] dn_valid_r, dn_write_r, dn_error_r;
  reg [63:0] dn_burst_r;
  reg [95:0] dn_slot_r;

  always @(posedge clk) begin : lanes
    integer n, m;
    for (m = 0; m < 2; m = m + 1) begin
      for (n = 0; n < 8; n = n + 1) begin
        dn_valid_r[m*8+n] <= rst_n && (retire_hit[n*2+m] || flush_pop[n*2+m]);
        if (retire_hit[n*2+m]) begin
          dn_write_r[m*8+n]           <= retire_write[m];
          dn_error_r[m*8+n]           <= retire_error[m];
          dn_burst_r[(m*8+n)*4 +: 4]  <= retire_tag[m*4 +: 4];
          dn_slot_r[(m*8+n)*6 +: 6]   <= retire_slot[m*6 +: 6];
        end else begin
          dn_write_r[m*8+n]           <= q_head[(n*2+m)*31+30];
          dn_error_r[m*8+n]           <= 1'b1;
          dn_burst_r[(m*8+n)*4 +: 4]  <= q_head[(n*2+m)*31 +: 4];
          dn_slot_r[(m*8+n)*6 +: 6]   <= q_head[(n*2+m)*31+4 +: 6];
        end
      end
    end
  end

  assign dn0_valid = dn_valid_r[7:0];
  assign dn1_valid = dn_valid_r[15:8];
  assign dn0_write = dn_write_r[7:0];
  assign dn1_write = dn_write_r[15:8];
  assign dn0_error = dn_error_r[7:0];
  assign dn1_error = dn_error_r[15:8];
  assign dn0_burst = dn_burst_r[31:0];
  assign dn1_burst = dn_burst_r[63:32];
  assign dn0_slot  = dn_slot_r[47:0];
  assign dn1_slot  = dn_slot_r[95:48];

  reg       host_done_valid;
  reg [3:0] host_done_tag;
  reg       host_done_error;

  // An ended host write takes the done lane in a cycle that no channel
  // wants for a host write.
  assign host_abort_write = host_valid && host_write && host_ready_write && host_held && !host_admit &&
                            !retire_host_write[0] && !retire_host_write[1];

  always @(posedge clk) begin
    if (!rst_n)
      host_done_valid <= 1'b0;
    else
      host_done_valid <= (retire[0] && retire_host_write[0]) || (retire[1] && retire_host_write[1]) ||
                         host_abort_write;

    if (retire[0] && retire_host_write[0]) begin
      host_done_tag   <= retire_tag[3:0];
      host_done_error <= retire_error[0];
    end else if (retire[1] && retire_host_write[1]) begin
      host_done_tag   <= retire_tag[7:4];
      host_done_error <= retire_error[1];
    end else begin
      host_done_tag   <= host_tag;
      host_done_error <= 1'b1;
    end
  end

  assign hm_dvalid = host_done_valid;
  assign hm_dtag   = host_done_tag;
  assign hm_derror = host_done_error;

  // Beat counts stand in for the last flags.
  wire unused = &{1'b0, hm_wlast, dm_rlast, wq_fenced};

endmodule

// ----------------------------------------------------------------------------
// Channel: admitted chunks, DRAM command and data, return and retirement
// ----------------------------------------------------------------------------

module barbet_xbar_channel (
  input             clk,
  input             rst_n,

  // admission
  input             admit,
  input      [3:0]  admit_src,
  input             admit_write,
  input      [19:0] admit_line,
  input      [5:0]  admit_slot,
  input      [3:0]  admit_tag,
  input      [2:0]  admit_beat,
  input             admit_mark,
  input             inv_start,
  output            open,
  output            credit,
  output            mark_any,

  // write data copy
  input             copy_start,
  input      [3:0]  copy_src,
  input      [5:0]  copy_wslot,
  output            copy_free,
  output            copy_lock,
  output     [3:0]  copy_lock_src,
  output            copy_read,
  output     [3:0]  copy_read_src,
  output     [8:0]  copy_read_addr,
  output     [3:0]  copy_next_src,
  output            copy_data_valid,
  output     [3:0]  copy_data_src,
  output     [2:0]  copy_data_beat,
  input      [71:0] copy_data,

  // DRAM port
  output            dm_valid,
  input             dm_ready,
  output            dm_write,
  output     [19:0] dm_line,
  output            dm_wvalid,
  input             dm_wready,
  output     [63:0] dm_wdata,
  output     [7:0]  dm_wstrb,
  output            dm_wlast,
  input             dm_rvalid,
  input      [63:0] dm_rdata,
  input             dm_done,
  input             dm_up,

  // read return
  output            ret_want,
  output     [3:0]  ret_dest,
  output            ret_busy,
  output     [3:0]  ret_busy_dest,
  input             ret_grant,
  output reg [9:0]  out_hit,
  output reg [5:0]  out_slot,
  output reg [2:0]  out_beat,
  output reg [3:0]  out_tag,
  output reg        out_error,
  output reg        out_last,
  output     [63:0] out_data,

  // retirement
  output            retire_host_write,
  input             retire_hold,
  output            retire,
  output     [3:0]  retire_src,
  output            retire_write,
  output     [5:0]  retire_slot,
  output     [3:0]  retire_tag,
  output            retire_error
);

  localparam [3:0] SRC_HOST   = 4'd8;
  localparam [3:0] SRC_WALKER = 4'd9;


  // --------------------------------------------------------------------------
  // Admitted chunk table
  // --------------------------------------------------------------------------

  reg  [7:0]  e_valid, e_write, e_mark, e_copied, e_done, e_full, e_error, e_returned;
  reg  [3:0]  e_src  [0:7];
  reg  [19:0] e_line [0:7];
  reg  [5:0]  e_slot [0:7];
  reg  [3:0]  e_tag  [0:7];
  reg  [2:0]  e_beat [0:7];

  reg  [3:0]  admit_ptr, command_ptr, return_ptr, retire_ptr;
  reg  [2:0]  done_ptr;

  // A read is complete with all eight beats and its done, a write with its done.
  wire [7:0]  e_ok = e_done & (e_write | e_full);

  reg         up_q;
  reg         recover;
  reg         rvalid_q;
  reg  [63:0] rdata_q;
  reg         done_q;

  // While the channel is down, and until the table has drained after it comes
  // back, chunks are ended instead of issued.
  wire        halted = !up_q || recover;
  wire [2:0]  ai     = admit_ptr[2:0];

  assign open     = up_q && !recover;
  assign credit   = !e_valid[ai];
  assign mark_any = |(e_valid & e_mark);

  always @(posedge clk) begin
    if (admit) begin
      e_src[ai]  <= admit_src;
      e_line[ai] <= admit_line;
      e_slot[ai] <= admit_slot;
      e_tag[ai]  <= admit_tag;
      e_beat[ai] <= admit_beat;
    end
  end

  // --------------------------------------------------------------------------
  // Write data copy
  // --------------------------------------------------------------------------

  reg         copy_active;
  reg  [2:0]  copy_beat;
  reg  [3:0]  copy_source;
  reg  [5:0]  copy_slot;
  reg  [2:0]  copy_index;
  reg         delay1_valid, delay2_valid;
  reg  [2:0]  delay1_beat,  delay2_beat;
  reg  [3:0]  delay1_src,   delay2_src;
  reg  [2:0]  delay1_index, delay2_index;
  // An entry is never read while it is written, so the block RAM needs no
  // collision logic.
  (* no_rw_check *)
  reg  [71:0] stage_mem [0:63];

  assign copy_free       = !copy_active || copy_beat == 3'd7;
  assign copy_lock       = copy_active && copy_beat != 3'd7;
  assign copy_lock_src   = copy_source;
  assign copy_read       = copy_active;
  assign copy_read_src   = copy_source;
  assign copy_read_addr  = {copy_slot, copy_beat};
  assign copy_next_src   = delay1_src;
  assign copy_data_valid = delay2_valid;
  assign copy_data_src   = delay2_src;
  assign copy_data_beat  = delay2_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      copy_active  <= 1'b0;
      copy_beat    <= 3'd0;
      delay1_valid <= 1'b0;
      delay2_valid <= 1'b0;
    end else begin
      if (copy_start) begin
        copy_active <= 1'b1;
        copy_beat   <= 3'd0;
      end else if (copy_active) begin
        copy_beat <= copy_beat + 3'd1;
        if (copy_beat == 3'd7)
          copy_active <= 1'b0;
      end
      delay1_valid <= copy_active;
      delay2_valid <= delay1_valid;
    end

    if (copy_start) begin
      copy_source <= copy_src;
      copy_slot   <= copy_wslot;
      copy_index  <= ai;
    end
    delay1_beat  <= copy_beat;
    delay1_src   <= copy_source;
    delay1_index <= copy_index;
    delay2_beat  <= delay1_beat;
    delay2_src   <= delay1_src;
    delay2_index <= delay1_index;
  end

  always @(posedge clk) begin
    if (delay2_valid)
      stage_mem[{delay2_index, delay2_beat}] <= copy_data;
  end

  // --------------------------------------------------------------------------
  // DRAM commands
  // --------------------------------------------------------------------------

  wire [2:0] ci              = command_ptr[2:0];
  wire       command_pending = command_ptr != admit_ptr;

  // A write goes out only once its data is staged, so the DRAM port never
  // waits for the copy.
  assign dm_valid = command_pending && !halted && (!e_write[ci] || e_copied[ci]);
  assign dm_write = e_write[ci];
  assign dm_line  = e_line[ci];

  wire command_fire = dm_valid && dm_ready;

  // issued reads and writes, each in command order
  reg  [2:0] read_order  [0:7];
  reg  [2:0] write_order [0:7];
  reg  [3:0] read_head, read_tail, write_head, write_tail;
  wire       read_pending  = read_head != read_tail;
  wire       write_pending = write_head != write_tail;

  always @(posedge clk) begin
    if (command_fire && !e_write[ci])
      read_order[read_tail[2:0]] <= ci;
    if (command_fire && e_write[ci])
      write_order[write_tail[2:0]] <= ci;
  end

  // --------------------------------------------------------------------------
  // DRAM write data
  // --------------------------------------------------------------------------

  // The staging RAM output register holds the beat while the port stalls.
  reg         send_valid;
  reg         send_last;
  reg  [2:0]  send_beat;
  reg  [71:0] send_q;
  wire        send_advance = !send_valid || dm_wready;
  wire [2:0]  send_index   = write_order[write_head[2:0]];

  always @(posedge clk) begin
    if (send_advance)
      send_q <= stage_mem[{send_index, send_beat}];
  end

  assign dm_wvalid = send_valid;
  assign dm_wdata  = send_q[63:0];
  assign dm_wstrb  = send_q[71:64];
  assign dm_wlast  = send_last;

  // --------------------------------------------------------------------------
  // DRAM read data
  // --------------------------------------------------------------------------

  (* no_rw_check *)
  reg  [63:0] return_mem [0:63];
  reg  [2:0]  receive_beat;
  wire [2:0]  receive_index = read_order[read_head[2:0]];
  wire        receive       = rvalid_q && !halted && read_pending;

  always @(posedge clk) begin
    if (receive)
      return_mem[{receive_index, receive_beat}] <= rdata_q;
  end

  // --------------------------------------------------------------------------
  // Return engine
  // --------------------------------------------------------------------------

  reg         r_active;
  reg  [2:0]  r_count;
  reg         r_walker;
  reg  [2:0]  r_select;
  reg  [2:0]  r_index;
  reg  [3:0]  r_dest;
  reg  [5:0]  r_slot;
  reg  [3:0]  r_tag;
  reg         r_error;
  reg  [63:0] r_q;

  wire [2:0] ri         = return_ptr[2:0];
  wire       ri_pending = return_ptr != admit_ptr;
  wire       ri_port    = !e_src[ri][3];
  // Writes and failed port reads have nothing to return and are passed.
  wire       ri_pass    = ri_pending && (e_write[ri] || (e_error[ri] && ri_port));
  wire       ri_ready   = ri_pending && !e_write[ri] && (e_ok[ri] || (e_error[ri] && !ri_port));
  wire       r_last     = r_active && (r_walker || r_count == 3'd7);
  wire       r_free     = !r_active || r_last;
  wire [2:0] r_beat     = r_walker ? r_select : r_count;

  assign ret_want      = ri_ready && r_free;
  assign ret_dest      = e_src[ri];
  assign ret_busy      = r_active && !r_last;
  assign ret_busy_dest = r_dest;
  assign out_data      = r_q;

  always @(posedge clk) begin
    if (r_active)
      r_q <= return_mem[{r_index, r_beat}];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      r_active  <= 1'b0;
      r_count   <= 3'd0;
      out_hit   <= 10'd0;
    end else begin
      if (ret_grant) begin
        r_active <= 1'b1;
        r_count  <= 3'd0;
      end else if (r_active) begin
        r_count <= r_count + 3'd1;
        if (r_last)
          r_active <= 1'b0;
      end
      out_hit   <= r_active ? 10'd1 << r_dest : 10'd0;
    end

    if (ret_grant) begin
      r_walker <= e_src[ri] == SRC_WALKER;
      r_select <= e_beat[ri];
      r_index  <= ri;
      r_dest   <= e_src[ri];
      r_slot   <= e_slot[ri];
      r_tag    <= e_tag[ri];
      r_error  <= e_error[ri];
    end
    out_slot  <= r_slot;
    out_beat  <= r_beat;
    out_tag   <= r_tag;
    out_error <= r_error;
    out_last  <= r_last;
  end

  // --------------------------------------------------------------------------
  // Retirement
  // --------------------------------------------------------------------------

  wire [2:0] ti           = retire_ptr[2:0];
  wire       retire_ready = e_valid[ti] && e_returned[ti] && (e_ok[ti] || e_error[ti]);

  assign retire_host_write = retire_ready && e_src[ti] == SRC_HOST && e_write[ti];
  assign retire            = retire_ready && !(retire_hold && retire_host_write);
  assign retire_src        = e_src[ti];
  assign retire_write      = e_write[ti];
  assign retire_slot       = e_slot[ti];
  assign retire_tag        = e_tag[ti];
  assign retire_error      = e_error[ti];

  // --------------------------------------------------------------------------
  // Pointers and entry flags
  // --------------------------------------------------------------------------

  wire done_take    = done_q && !halted;
  wire receive_last = receive && receive_beat == 3'd7;
  wire copy_last    = delay2_valid && delay2_beat == 3'd7;

  always @(posedge clk) begin : control
    integer n;
    rdata_q <= dm_rdata;
    if (!rst_n) begin
      up_q         <= 1'b0;
      recover      <= 1'b1;
      rvalid_q     <= 1'b0;
      done_q       <= 1'b0;
      admit_ptr    <= 4'd0;
      command_ptr  <= 4'd0;
      return_ptr   <= 4'd0;
      retire_ptr   <= 4'd0;
      done_ptr     <= 3'd0;
      read_head    <= 4'd0;
      read_tail    <= 4'd0;
      write_head   <= 4'd0;
      write_tail   <= 4'd0;
      receive_beat <= 3'd0;
      send_valid   <= 1'b0;
      send_last    <= 1'b0;
      send_beat    <= 3'd0;
      e_valid      <= 8'd0;
      e_write      <= 8'd0;
      e_mark       <= 8'd0;
      e_copied     <= 8'd0;
      e_done       <= 8'd0;
      e_full       <= 8'd0;
      e_error      <= 8'd0;
      e_returned   <= 8'd0;
    end else begin
      up_q     <= dm_up;
      rvalid_q <= dm_rvalid;
      done_q   <= dm_done;

      if (!up_q)
        recover <= 1'b1;
      else if (e_valid == 8'd0 && !admit && !copy_active && !delay1_valid && !delay2_valid && !send_valid)
        recover <= 1'b0;

      if (admit)
        admit_ptr <= admit_ptr + 4'd1;
      if (retire)
        retire_ptr <= retire_ptr + 4'd1;
      if (ret_grant || ri_pass)
        return_ptr <= return_ptr + 4'd1;

      if (halted) begin
        command_ptr  <= admit_ptr;
        done_ptr     <= admit_ptr[2:0];
        read_head    <= read_tail;
        write_head   <= write_tail;
        receive_beat <= 3'd0;
        send_valid   <= 1'b0;
        send_beat    <= 3'd0;
      end else begin
        if (command_fire) begin
          command_ptr <= command_ptr + 4'd1;
          if (e_write[ci])
            write_tail <= write_tail + 4'd1;
          else
            read_tail <= read_tail + 4'd1;
        end

        if (done_take)
          done_ptr <= done_ptr + 3'd1;

        if (receive) begin
          receive_beat <= receive_beat + 3'd1;
          if (receive_beat == 3'd7)
            read_head <= read_head + 4'd1;
        end

        if (send_advance) begin
          send_valid <= write_pending;
          if (write_pending) begin
            send_last <= send_beat == 3'd7;
            send_beat <= send_beat + 3'd1;
            if (send_beat == 3'd7)
              write_head <= write_head + 4'd1;
          end
        end
      end

      for (n = 0; n < 8; n = n + 1) begin
        if (admit && ai == n[2:0]) begin
          e_valid[n]    <= 1'b1;
          e_write[n]    <= admit_write;
          e_copied[n]   <= 1'b0;
          e_done[n]     <= 1'b0;
          e_full[n]     <= 1'b0;
          e_error[n]    <= 1'b0;
          e_returned[n] <= 1'b0;
          e_mark[n]     <= admit_mark || inv_start;
        end else begin
          if (retire && ti == n[2:0]) begin
            e_valid[n] <= 1'b0;
            e_mark[n]  <= 1'b0;
          end else if (inv_start && e_valid[n]) begin
            e_mark[n]  <= 1'b1;
          end
          if (copy_last && delay2_index == n[2:0])
            e_copied[n] <= 1'b1;
          if (done_take && done_ptr == n[2:0])
            e_done[n] <= 1'b1;
          if (receive_last && receive_index == n[2:0])
            e_full[n] <= 1'b1;
          if (halted && e_valid[n] && !e_ok[n])
            e_error[n] <= 1'b1;
          if ((ri_pass && ri == n[2:0]) || (r_last && r_index == n[2:0]))
            e_returned[n] <= 1'b1;
        end
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Chunk queue in distributed RAM
// ----------------------------------------------------------------------------

module barbet_xbar_queue #(
  parameter WIDTH      = 31,
  parameter DEPTH_LOG2 = 4
) (
  input                   clk,
  input                   rst_n,
  input                   push,
  input  [WIDTH-1:0]      push_data,
  input                   pop,
  output [WIDTH-1:0]      head,
  output                  nonempty,
  output                  full,
  input                   fence,
  output                  fenced
);

  localparam DEPTH = 1 << DEPTH_LOG2;
  localparam [DEPTH_LOG2-1:0] ONE = 1;

  reg [WIDTH-1:0]      mem [0:DEPTH-1];
  reg [DEPTH_LOG2-1:0] write_ptr;
  reg [DEPTH_LOG2-1:0] read_ptr;
  reg                  nonempty_r;
  reg                  full_r;
  reg                  fence_pending;
  reg [DEPTH_LOG2-1:0] fence_end;

  // A push never meets a full queue and a pop never an empty one.
  wire [DEPTH_LOG2-1:0] write_next    = write_ptr + ONE;
  wire [DEPTH_LOG2-1:0] read_next     = read_ptr + ONE;
  wire                  nonempty_next = push || (nonempty_r && !(pop && read_next == write_ptr));

  always @(posedge clk) begin
    if (push)
      mem[write_ptr] <= push_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr     <= {DEPTH_LOG2{1'b0}};
      read_ptr      <= {DEPTH_LOG2{1'b0}};
      nonempty_r    <= 1'b0;
      full_r        <= 1'b0;
      fence_pending <= 1'b0;
    end else begin
      if (push)
        write_ptr <= write_next;
      if (pop)
        read_ptr <= read_next;
      nonempty_r <= nonempty_next;
      full_r     <= !pop && (push ? write_next == read_ptr : full_r);

      // The fence holds until the chunk queued last before it has left.
      if (fence)
        fence_pending <= nonempty_next;
      else if (pop && read_next == fence_end)
        fence_pending <= 1'b0;
    end

    if (fence)
      fence_end <= push ? write_next : write_ptr;
  end

  assign head     = mem[read_ptr];
  assign nonempty = nonempty_r;
  assign full     = full_r;
  assign fenced   = fence_pending;

endmodule
