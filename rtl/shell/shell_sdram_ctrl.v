// ----------------------------------------------------------------------------
// shell_sdram_ctrl.v  SDR SDRAM controller, sdram clock domain
// ----------------------------------------------------------------------------
// One ordered queue of 64-byte chunks. A chunk is two BL8 bursts at columns
// c and c+8 of one row, issued exactly eight cycles apart so that its sixteen
// data cycles are contiguous. Rows stay open after use. While a chunk bursts,
// the next chunk in the queue may precharge and activate its own bank when
// that bank differs, which is the only reordering of commands.
//
// Command timing is counted in clock cycles from the assumed part figures:
// CL 3, BL 8, tRCD 2, tRP 2, tRAS 5, tRC 6, tWR 2, tRFC 7, tMRD 2, tRRD 2.
// A WRITE follows a READ by at least 12 cycles so that the bus turns around
// one full cycle after the last read word, and a READ or WRITE never
// interrupts an earlier burst.

module shell_sdram_ctrl #(
  parameter INIT_CYCLES      = 10000,
  parameter REFRESH_INTERVAL = 750,
  parameter READ_LATENCY     = 7,
  parameter WD_LEVEL_BITS    = 7,
  parameter RET_LEVEL_BITS   = 7,
  parameter RET_DEPTH        = 64
) (
  input                      clk,
  input                      rst_n,

  input                      down_req,
  output reg                 ready,
  output reg                 quiesced,
  output reg                 fifo_flush,

  input                      cmd_valid,
  output                     cmd_pop,
  input                      cmd_write,
  input  [19:0]              cmd_line,

  input                      wd_valid,
  output                     wd_pop,
  input  [63:0]              wd_data,
  input  [7:0]               wd_strb,
  input  [WD_LEVEL_BITS-1:0] wd_level,

  output reg                 ret_valid,
  output reg [65:0]          ret_data,
  input  [RET_LEVEL_BITS-1:0] ret_level,
  input                      ret_active,

  output reg                 cke,
  output reg                 cs_n,
  output reg                 ras_n,
  output reg                 cas_n,
  output reg                 we_n,
  output reg [1:0]           ba,
  output reg [12:0]          a,
  output reg [3:0]           dqm,
  output reg [31:0]          dq_out,
  output reg [3:0]           dq_oe,
  input  [31:0]              dq_in
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam [2:0] ST_POWERUP = 3'd0;
  localparam [2:0] ST_INIT    = 3'd1;
  localparam [2:0] ST_RUN     = 3'd2;
  localparam [2:0] ST_QUIESCE = 3'd3;
  localparam [2:0] ST_HOLD    = 3'd4;

  // Mode register: burst length 8, sequential, CAS latency 3
  localparam [12:0] MODE_VALUE = 13'h0033;

  // Timer loads, one less than the cycle distance they enforce
  localparam [2:0] LD_RCD      = 3'd1;
  localparam [2:0] LD_RC       = 3'd5;
  localparam [2:0] LD_RP       = 3'd1;
  localparam [2:0] LD_RRD      = 3'd1;
  localparam [2:0] LD_RFC      = 3'd6;
  localparam [2:0] LD_MRD      = 3'd1;
  localparam [4:0] LD_RAS      = 5'd4;
  localparam [4:0] LD_PRE_RD   = 5'd15;
  localparam [4:0] LD_PRE_WR   = 5'd16;
  localparam [4:0] LD_RD_RD    = 5'd15;
  localparam [4:0] LD_RD_WR    = 5'd19;
  localparam [4:0] LD_WR_ANY   = 5'd15;

  localparam INIT_BITS = (INIT_CYCLES < 2) ? 1 : $clog2(INIT_CYCLES + 1);
  localparam REF_BITS  = $clog2(REFRESH_INTERVAL + 1);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  reg [2:0]           state;
  reg [2:0]           init_step;
  reg [INIT_BITS-1:0] init_count;
  reg [REF_BITS-1:0]  ref_count;
  reg                 ref_due;

  reg [3:0]           bank_open;
  reg [12:0]          bank_row [0:3];

  // Queue slots: 0 is the chunk being issued, 1 looks ahead
  reg                 s0_valid;
  reg                 s0_write;
  reg [1:0]           s0_bank;
  reg [12:0]          s0_row;
  reg [4:0]           s0_col;
  reg                 s0_open;
  reg                 s0_hit;
  reg                 s0_started;
  reg                 s1_valid;
  reg                 s1_write;
  reg [1:0]           s1_bank;
  reg [12:0]          s1_row;
  reg [4:0]           s1_col;
  reg                 s1_open;
  reg                 s1_hit;

  // Burst in progress on the data bus
  reg                 burst_active;
  reg [3:0]           burst_cnt;
  reg                 burst_write;

  // Return path
  reg [READ_LATENCY:0] rp_valid;
  reg [READ_LATENCY:0] rp_write;
  reg                 cap_active;
  reg [3:0]           cap_cnt;
  reg                 cap_write;
  reg [31:0]          dq_in_q;
  reg [31:0]          low_hold;
  reg [6:0]           ret_pending;
  reg [RET_LEVEL_BITS-1:0] ret_level_q;
  reg                 ret_valid_q;
  reg [RET_LEVEL_BITS:0] ret_used;
  reg                 ret_room_rd;
  reg                 ret_room_wr;
  reg                 wd_enough;

  // --------------------------------------------------------------------------
  // Timers
  // --------------------------------------------------------------------------

  wire [3:0] act_ok;
  wire [3:0] pre_ok;
  wire [3:0] cas_ok;
  wire       rrd_ok;
  wire       rd_ok;
  wire       wr_ok;

  reg  [3:0] act_load;
  reg  [2:0] act_value;
  reg  [3:0] pre_load;
  reg  [4:0] pre_value;
  reg  [3:0] cas_load;
  reg        rrd_load;
  reg        rd_load;
  reg  [4:0] rd_value;
  reg        wr_load;
  reg  [4:0] wr_value;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank_timer
      shell_sdram_timer #(.WIDTH(3)) u_act (.clk(clk), .rst_n(rst_n), .load(act_load[b]), .value(act_value), .ok(act_ok[b]));
      shell_sdram_timer #(.WIDTH(5)) u_pre (.clk(clk), .rst_n(rst_n), .load(pre_load[b]), .value(pre_value), .ok(pre_ok[b]));
      shell_sdram_timer #(.WIDTH(3)) u_cas (.clk(clk), .rst_n(rst_n), .load(cas_load[b]), .value(LD_RCD),    .ok(cas_ok[b]));
    end
  endgenerate

  shell_sdram_timer #(.WIDTH(3)) u_rrd (.clk(clk), .rst_n(rst_n), .load(rrd_load), .value(LD_RRD),   .ok(rrd_ok));
  shell_sdram_timer #(.WIDTH(5)) u_rd  (.clk(clk), .rst_n(rst_n), .load(rd_load),  .value(rd_value), .ok(rd_ok));
  shell_sdram_timer #(.WIDTH(5)) u_wr  (.clk(clk), .rst_n(rst_n), .load(wr_load),  .value(wr_value), .ok(wr_ok));

  wire all_act_ok = &act_ok;

  // Every return entry of the bursts already on the pins has been written
  // and taken by the core side. The channel goes down only after this, so
  // that no chunk that it ends with an error is still being carried out.
  // ret_used lags a cycle, but it counts each entry from its READ or WRITE
  // until the core side has fetched it, so it cannot read zero early.
  wire return_idle = (rp_valid == {(READ_LATENCY + 1){1'b0}}) && !cap_active && !ret_valid &&
                     (ret_used == {(RET_LEVEL_BITS + 1){1'b0}} || !ret_active);
  wire all_pre_ok = &pre_ok;
  wire any_open   = |bank_open;

  // --------------------------------------------------------------------------
  // Command choice
  // --------------------------------------------------------------------------

  wire run      = (state == ST_RUN);
  wire quiesce  = (state == ST_QUIESCE);
  wire hold     = (state == ST_HOLD);
  wire init     = (state == ST_INIT);

  wire cas2_due = burst_active && (burst_cnt == 4'd8);
  wire burst_open_pending = burst_active && (burst_cnt <= 4'd8);

  wire s0_free  = run && !ref_due && s0_valid && !s0_started;
  wire s1_free  = run && !ref_due && s1_valid && (s1_bank != s0_bank);

  wire want_cas1 = s0_free && s0_hit && cas_ok[s0_bank] &&
                   (s0_write ? (wr_ok && wd_enough && ret_room_wr) : (rd_ok && ret_room_rd));
  wire want_act0 = s0_free && !s0_open && act_ok[s0_bank] && rrd_ok;
  wire want_pre0 = s0_free && s0_open && !s0_hit && pre_ok[s0_bank];
  wire want_act1 = s1_free && !s1_open && act_ok[s1_bank] && rrd_ok;
  wire want_pre1 = s1_free && s1_open && !s1_hit && pre_ok[s1_bank];

  wire preall_ok = any_open && all_pre_ok && !burst_open_pending;

  wire want_preall = ((run && ref_due) || quiesce) && preall_ok ||
                     (init && init_step == 3'd0 && all_pre_ok);
  wire want_ref    = ((run && ref_due && !s0_started) || hold) && ref_due && !any_open && all_act_ok ||
                     (init && (init_step == 3'd1 || init_step == 3'd2) && all_act_ok);
  wire want_mrs    = init && init_step == 3'd3 && all_act_ok;

  wire cas2_issue   = cas2_due;
  wire preall_issue = !cas2_issue && want_preall;
  wire ref_issue    = !cas2_issue && !want_preall && want_ref;
  wire mrs_issue    = !cas2_issue && !want_preall && !want_ref && want_mrs;
  wire other_busy   = cas2_issue || want_preall || want_ref || want_mrs;
  wire cas1_issue   = !other_busy && want_cas1;
  wire act0_issue   = !other_busy && !want_cas1 && want_act0;
  wire pre0_issue   = !other_busy && !want_cas1 && !want_act0 && want_pre0;
  wire slot0_busy   = want_cas1 || want_act0 || want_pre0;
  wire act1_issue   = !other_busy && !slot0_busy && want_act1;
  wire pre1_issue   = !other_busy && !slot0_busy && !want_act1 && want_pre1;

  wire        act_issue = act0_issue || act1_issue;
  wire [1:0]  act_bank  = act0_issue ? s0_bank : s1_bank;
  wire [12:0] act_row   = act0_issue ? s0_row  : s1_row;
  wire        pre_issue = pre0_issue || pre1_issue;
  wire [1:0]  pre_bank  = pre0_issue ? s0_bank : s1_bank;

  // --------------------------------------------------------------------------
  // Slot status after this cycle's command
  // --------------------------------------------------------------------------

  wire [1:0]  fifo_bank = cmd_line[6:5];
  wire [12:0] fifo_row  = cmd_line[19:7];
  wire        fifo_open = bank_open[fifo_bank];
  wire        fifo_hit  = fifo_open && (bank_row[fifo_bank] == fifo_row);

  // An ACTIVATE or PRECHARGE for slot 1 goes only to a bank other than slot
  // 0's (s1_free), so slot 0's bank sees only its own commands. The bank and
  // row compares use registers only, which keeps them off the decision path.
  wire same_01 = (s0_bank == s1_bank);
  wire same_f0 = (fifo_bank == s0_bank);
  wire same_f1 = (fifo_bank == s1_bank);
  wire row_01  = (s0_row == s1_row);
  wire row_f0  = (fifo_row == s0_row);
  wire row_f1  = (fifo_row == s1_row);

  wire s0_act = act0_issue;
  wire s0_pre = preall_issue || pre0_issue;
  wire s1_act = act1_issue || (act0_issue && same_01);
  wire s1_pre = preall_issue || pre1_issue || (pre0_issue && same_01);
  wire f_act0 = act0_issue && same_f0;
  wire f_act  = f_act0 || (act1_issue && same_f1);
  wire f_pre  = preall_issue || (pre0_issue && same_f0) || (pre1_issue && same_f1);

  // {open, hit} of each bank after the command of this cycle
  wire [1:0] s0_status   = s0_act ? 2'b11 :
                           s0_pre ? 2'b00 : {s0_open, s0_hit};
  wire [1:0] s1_status   = s1_act ? {1'b1, act1_issue || row_01} :
                           s1_pre ? 2'b00 : {s1_open, s1_hit};
  wire [1:0] fifo_status = f_act  ? {1'b1, f_act0 ? row_f0 : row_f1} :
                           f_pre  ? 2'b00 : {fifo_open, fifo_hit};

  wire        retire         = cas2_issue;
  wire        s0_after_valid = retire ? s1_valid : s0_valid;
  wire        s1_after_valid = retire ? 1'b0     : s1_valid;

  assign cmd_pop = run && cmd_valid && !s1_after_valid;
  wire   load_s0 = cmd_pop && !s0_after_valid;
  wire   load_s1 = cmd_pop && s0_after_valid;

  // --------------------------------------------------------------------------
  // Timer loads
  // --------------------------------------------------------------------------

  // The commands of one cycle exclude each other, so each load is an OR of
  // one-hot bank terms and each value needs no priority.
  wire [3:0] s0_bank_hot = 4'b0001 << s0_bank;
  wire [3:0] s1_bank_hot = 4'b0001 << s1_bank;
  wire [3:0] act_hot     = ({4{act0_issue}} & s0_bank_hot) | ({4{act1_issue}} & s1_bank_hot);
  wire [3:0] pre_hot     = ({4{pre0_issue}} & s0_bank_hot) | ({4{pre1_issue}} & s1_bank_hot);
  wire       all_load    = preall_issue || ref_issue || mrs_issue;

  always @(*) begin
    act_load  = act_hot | pre_hot | {4{all_load}};
    act_value = act_issue                   ? LD_RC  :
                (pre_issue || preall_issue) ? LD_RP  :
                ref_issue                   ? LD_RFC : LD_MRD;
    pre_load  = act_hot | ({4{cas1_issue}} & s0_bank_hot);
    pre_value = act_issue ? LD_RAS : s0_write ? LD_PRE_WR : LD_PRE_RD;
    cas_load  = act_hot;
    rrd_load  = act_issue;
    rd_load   = cas1_issue;
    rd_value  = LD_RD_RD;
    wr_load   = cas1_issue;
    wr_value  = s0_write ? LD_WR_ANY : LD_RD_WR;
  end

  // --------------------------------------------------------------------------
  // Sequencing, refresh and queue
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= ST_POWERUP;
      init_step   <= 3'd0;
      init_count  <= INIT_CYCLES[INIT_BITS-1:0];
      ref_count   <= REFRESH_INTERVAL[REF_BITS-1:0];
      ref_due     <= 1'b0;
      ready       <= 1'b0;
      quiesced    <= 1'b0;
      fifo_flush  <= 1'b0;
      bank_open   <= 4'b0000;
      s0_valid    <= 1'b0;
      s0_started  <= 1'b0;
      s1_valid    <= 1'b0;
      ret_pending <= 7'd0;
    end else begin

      // Main state
      case (state)
        ST_POWERUP:
          if (init_count == {INIT_BITS{1'b0}}) begin
            state     <= ST_INIT;
            init_step <= 3'd0;
          end else
            init_count <= init_count - 1'b1;
        ST_INIT: begin
          if (preall_issue || ref_issue || mrs_issue)
            init_step <= init_step + 1'b1;
          if (init_step == 3'd4 && all_act_ok)
            state <= ST_RUN;
        end
        ST_RUN:
          if (down_req)
            state <= ST_QUIESCE;
        ST_QUIESCE:
          if (!burst_active && !any_open && all_act_ok && return_idle)
            state <= ST_HOLD;
        ST_HOLD:
          if (!down_req && !ref_due && all_act_ok) begin
            state     <= ST_INIT;
            init_step <= 3'd0;
          end
        default:
          state <= ST_POWERUP;
      endcase

      ready      <= (state == ST_RUN) && !down_req;
      quiesced   <= (state == ST_HOLD);
      fifo_flush <= (state == ST_HOLD);

      // Refresh interval, counted from each AUTO REFRESH
      if (state == ST_POWERUP) begin
        ref_count <= REFRESH_INTERVAL[REF_BITS-1:0];
        ref_due   <= 1'b0;
      end else if (ref_issue) begin
        ref_count <= REFRESH_INTERVAL[REF_BITS-1:0];
        ref_due   <= 1'b0;
      end else if (ref_count == {REF_BITS{1'b0}})
        ref_due <= 1'b1;
      else
        ref_count <= ref_count - 1'b1;

      // Open rows
      if (preall_issue)
        bank_open <= 4'b0000;
      else begin
        if (pre_issue)
          bank_open[pre_bank] <= 1'b0;
        if (act_issue)
          bank_open[act_bank] <= 1'b1;
      end

      // Queue slots
      if (state == ST_HOLD) begin
        s0_valid   <= 1'b0;
        s0_started <= 1'b0;
        s1_valid   <= 1'b0;
      end else begin
        if (retire) begin
          s0_valid   <= s1_valid;
          s0_started <= 1'b0;
          {s0_open, s0_hit} <= s1_status;
        end else begin
          if (cas1_issue)
            s0_started <= 1'b1;
          {s0_open, s0_hit} <= s0_status;
        end
        {s1_open, s1_hit} <= s1_status;
        if (retire)
          s1_valid <= 1'b0;

        if (load_s0) begin
          s0_valid          <= 1'b1;
          s0_started        <= 1'b0;
          {s0_open, s0_hit} <= fifo_status;
        end
        if (load_s1) begin
          s1_valid          <= 1'b1;
          {s1_open, s1_hit} <= fifo_status;
        end
      end

      // Return space held for bursts in flight
      if (state == ST_HOLD)
        ret_pending <= 7'd0;
      else
        ret_pending <= ret_pending + (cas1_issue ? (s0_write ? 7'd1 : 7'd8) : 7'd0)
                                   - (ret_valid ? 7'd1 : 7'd0);
    end

  // Slot fields and open rows need no reset
  always @(posedge clk) begin
    if (retire) begin
      s0_write <= s1_write;
      s0_bank  <= s1_bank;
      s0_row   <= s1_row;
      s0_col   <= s1_col;
    end
    if (load_s0) begin
      s0_write <= cmd_write;
      s0_bank  <= fifo_bank;
      s0_row   <= fifo_row;
      s0_col   <= cmd_line[4:0];
    end
    if (load_s1) begin
      s1_write <= cmd_write;
      s1_bank  <= fifo_bank;
      s1_row   <= fifo_row;
      s1_col   <= cmd_line[4:0];
    end
    if (act_issue)
      bank_row[act_bank] <= act_row;
  end

  // Registered space checks. The return room lags two cycles, which is safe
  // because the first bursts of two chunks are at least 16 cycles apart and
  // every other change in between only frees room.
  //
  // The FIFO level is registered before the sum, so its pointer synchronizer
  // and subtraction do not share a cycle with the addition. The entry that
  // left the pending count in the cycle before is added back (ret_valid_q),
  // because the registered level does not hold it yet.

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ret_level_q <= {RET_LEVEL_BITS{1'b0}};
      ret_valid_q <= 1'b0;
      ret_used    <= {(RET_LEVEL_BITS + 1){1'b0}};
      ret_room_rd <= 1'b0;
      ret_room_wr <= 1'b0;
      wd_enough   <= 1'b0;
    end else begin
      ret_level_q <= ret_level;
      ret_valid_q <= ret_valid;
      ret_used    <= ret_level_q + ret_pending + ret_valid_q;
      ret_room_rd <= (ret_used + 8 <= RET_DEPTH);
      ret_room_wr <= (ret_used + 1 <= RET_DEPTH);
      wd_enough   <= (wd_level >= (wd_pop ? 9 : 8));
    end

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  // A READ or WRITE starting a chunk comes at least 16 cycles after the one
  // before (rd_ok, wr_ok), so it never falls inside a burst, and the odd
  // words and the FIFO pop need no term of this cycle's decision.
  wire       writing   = (cas1_issue && s0_write) || (burst_active && burst_write);
  wire       word_odd  = burst_active && burst_cnt[0];
  wire       cas_issue = cas1_issue || cas2_issue;
  wire       cas_write = cas1_issue ? s0_write : burst_write;

  assign wd_pop = burst_active && burst_write && burst_cnt[0] && wd_valid;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cke          <= 1'b0;
      cs_n         <= 1'b1;
      ras_n        <= 1'b1;
      cas_n        <= 1'b1;
      we_n         <= 1'b1;
      ba           <= 2'b00;
      a            <= 13'd0;
      dqm          <= 4'b1111;
      dq_oe        <= 4'b0000;
      burst_active <= 1'b0;
      burst_cnt    <= 4'd0;
      burst_write  <= 1'b0;
    end else begin

      // Clock enable rises once a few cycles of the power-up wait have passed
      if (state != ST_POWERUP || init_count < INIT_CYCLES - 8)
        cke <= 1'b1;

      // Command, NOP unless chosen below
      cs_n  <= 1'b0;
      ras_n <= 1'b1;
      cas_n <= 1'b1;
      we_n  <= 1'b1;
      if (state == ST_POWERUP)
        cs_n <= 1'b1;

      if (cas_issue) begin
        ras_n <= 1'b1;
        cas_n <= 1'b0;
        we_n  <= !cas_write;
        ba    <= s0_bank;
        a     <= {4'b0000, s0_col, cas2_issue, 3'b000};
      end else if (act_issue) begin
        ras_n <= 1'b0;
        ba    <= act_bank;
        a     <= act_row;
      end else if (pre_issue) begin
        ras_n <= 1'b0;
        we_n  <= 1'b0;
        ba    <= pre_bank;
        a     <= 13'd0;
      end else if (preall_issue) begin
        ras_n <= 1'b0;
        we_n  <= 1'b0;
        a     <= 13'h0400;
      end else if (ref_issue) begin
        ras_n <= 1'b0;
        cas_n <= 1'b0;
      end else if (mrs_issue) begin
        ras_n <= 1'b0;
        cas_n <= 1'b0;
        we_n  <= 1'b0;
        ba    <= 2'b00;
        a     <= MODE_VALUE;
      end

      // Burst position
      if (cas1_issue) begin
        burst_active <= 1'b1;
        burst_cnt    <= 4'd1;
        burst_write  <= s0_write;
      end else if (burst_active) begin
        burst_cnt <= burst_cnt + 1'b1;
        if (burst_cnt == 4'd15)
          burst_active <= 1'b0;
      end

      // Write data with byte masks, masked when the FIFO was flushed under it
      if (writing) begin
        dq_oe <= 4'b1111;
        if (wd_valid)
          dqm <= word_odd ? ~wd_strb[7:4] : ~wd_strb[3:0];
        else
          dqm <= 4'b1111;
      end else begin
        dq_oe <= 4'b0000;
        dqm   <= 4'b0000;
      end
    end

  always @(posedge clk)
    dq_out <= word_odd ? wd_data[63:32] : wd_data[31:0];

  // --------------------------------------------------------------------------
  // Return path
  // --------------------------------------------------------------------------
  // A token enters at the first READ or WRITE of a chunk and leaves
  // READ_LATENCY cycles later, when dq_in_q holds the first word of a read.
  // A write chunk leaves its done entry after its sixteenth word slot, so the
  // entry follows the last data word on the pins and keeps chunk order.

  wire       cap_start = rp_valid[READ_LATENCY];
  wire       cap_in    = cap_start || cap_active;
  wire [3:0] cap_idx   = cap_start ? 4'd0 : cap_cnt;
  wire       cap_wr    = cap_start ? rp_write[READ_LATENCY] : cap_write;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rp_valid   <= {(READ_LATENCY + 1){1'b0}};
      cap_active <= 1'b0;
      cap_cnt    <= 4'd0;
      cap_write  <= 1'b0;
      ret_valid  <= 1'b0;
    end else if (state == ST_HOLD) begin
      rp_valid   <= {(READ_LATENCY + 1){1'b0}};
      cap_active <= 1'b0;
      ret_valid  <= 1'b0;
    end else begin
      rp_valid <= {rp_valid[READ_LATENCY-1:0], cas1_issue};
      if (cap_start) begin
        cap_active <= 1'b1;
        cap_cnt    <= 4'd1;
        cap_write  <= rp_write[READ_LATENCY];
      end else if (cap_active) begin
        cap_cnt <= cap_cnt + 1'b1;
        if (cap_cnt == 4'd15)
          cap_active <= 1'b0;
      end
      ret_valid <= cap_in && (cap_wr ? (cap_idx == 4'd15) : cap_idx[0]);
    end

  always @(posedge clk) begin
    rp_write <= {rp_write[READ_LATENCY-1:0], s0_write};
    dq_in_q  <= dq_in;
    if (cap_in && !cap_idx[0])
      low_hold <= dq_in_q;
    ret_data <= {!cap_wr, cap_idx == 4'd15, dq_in_q, low_hold};
  end

endmodule
