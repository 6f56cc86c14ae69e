// ----------------------------------------------------------------------------
// barbet_port.v  Tenant port front end
// ----------------------------------------------------------------------------
module barbet_port #(
  parameter PORT = 0
) (
  input              clk,
  input              rst_n,

  // tenant AXI4 slave
  input      [3:0]   s_awid,
  input      [47:0]  s_awaddr,
  input      [7:0]   s_awlen,
  input      [2:0]   s_awsize,
  input      [1:0]   s_awburst,
  input      [7:0]   s_awuser,
  input              s_awvalid,
  output             s_awready,
  input      [63:0]  s_wdata,
  input      [7:0]   s_wstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  // The beat count comes from AWLEN, so WLAST carries nothing new
  input              s_wlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input              s_wvalid,
  output             s_wready,
  output     [3:0]   s_bid,
  output     [1:0]   s_bresp,
  output             s_bvalid,
  input              s_bready,
  input      [3:0]   s_arid,
  input      [47:0]  s_araddr,
  input      [7:0]   s_arlen,
  input      [2:0]   s_arsize,
  input      [1:0]   s_arburst,
  input      [7:0]   s_aruser,
  input              s_arvalid,
  output             s_arready,
  output     [3:0]   s_rid,
  output     [63:0]  s_rdata,
  output     [1:0]   s_rresp,
  output             s_rlast,
  output             s_rvalid,
  input              s_rready,

  // configuration
  input              table_we,
  input      [7:0]   table_waddr,
  input      [4:0]   table_wdata,
  input              table_ready,
  input      [15:0]  ctx_enable,
  input      [15:0]  ctx_bypass,
  input              decouple,
  input              link_down,
  input              clear,
  output             drained,

  // invalidation
  input              inv_start,
  input      [1:0]   inv_kind,
  input      [3:0]   inv_ctx,
  input      [35:0]  inv_vpn,
  input              inv_busy,

  // L2 lookup
  output             lk_valid,
  input              lk_ready,
  output     [3:0]   lk_ctx,
  output     [35:0]  lk_vpn,

  // translation result bus
  input              xr_valid,
  input      [7:0]   xr_ports,
  input      [1:0]   xr_status,
  input      [3:0]   xr_ctx,
  input      [35:0]  xr_vpn,
  input      [35:0]  xr_ppn,
  input              xr_block,
  input              xr_from_block,
  input              xr_read,
  input              xr_write,
  input      [3:0]   xr_fault,
  input      [1:0]   xr_level,

  // chunk issue
  output             ck_valid,
  input              ck_ready,
  output             ck_write,
  output     [20:0]  ck_line,
  output     [5:0]   ck_slot,
  output     [3:0]   ck_burst,

  // read reorder buffer write
  input              rob_we,
  input      [8:0]   rob_waddr,
  input      [63:0]  rob_wdata,

  // write data buffer read
  input              wb_re,
  input      [8:0]   wb_raddr,
  output     [63:0]  wb_rdata,
  output     [7:0]   wb_rstrb,

  // chunk done lanes
  input              dn0_valid,
  input              dn0_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // Burst tags are below eight, so the top bit of each lane's tag is zero
  input      [3:0]   dn0_burst,
  input      [5:0]   dn0_slot,
  input              dn0_error,
  input              dn1_valid,
  input              dn1_write,
  input      [3:0]   dn1_burst,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [5:0]   dn1_slot,
  input              dn1_error,

  // fault records
  output             f_valid,
  input              f_ready,
  output     [71:0]  f_rec,

  // counter events
  output             ev_accept,
  output             ev_chunk,
  output             ev_miss,
  output             ev_fault,
  output             ev_lost,

  // trace records
  output             tr_valid,
  output     [71:0]  tr_rec,
  output     [2:0]   tr_lost
);


  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------
  localparam [2:0] S_FREE  = 3'd0;
  localparam [2:0] S_CHECK = 3'd1;
  localparam [2:0] S_WDATA = 3'd2;
  localparam [2:0] S_XLATE = 3'd3;
  localparam [2:0] S_PIPE  = 3'd4;
  localparam [2:0] S_PARK  = 3'd5;
  localparam [2:0] S_ISSUE = 3'd6;
  localparam [2:0] S_DRAIN = 3'd7;

  localparam [3:0] F_PERMISSION = 4'd9;
  localparam [3:0] F_DECOUPLE   = 4'd11;
  localparam [3:0] F_LINK       = 4'd12;
  localparam [3:0] F_CHANNEL    = 4'd13;

  // Fault sources. A check fault keeps its code with the slot's context and
  // a walker fault keeps its code and level in its slot, and the other
  // codes follow from the source.
  localparam [2:0] C_CHECK    = 3'd0;
  localparam [2:0] C_PAGE     = 3'd1;
  localparam [2:0] C_BLOCK    = 3'd2;
  localparam [2:0] C_WALK     = 3'd3;
  localparam [2:0] C_DECOUPLE = 3'd4;
  localparam [2:0] C_LINK     = 3'd5;
  localparam [2:0] C_CHANNEL  = 3'd6;

  localparam [1:0] RESP_OKAY   = 2'd0;
  localparam [1:0] RESP_SLVERR = 2'd2;
  localparam [1:0] RESP_DECERR = 2'd3;

  integer i;

  // Own state is cleared by reset and by the clear pulse of a drained port
  wire flush_n = rst_n && !clear;

  // The chunk flags of the reorder buffer and the release flags of both
  // buffer rings hold no reset, so a sweep writes them after reset and
  // clear, and no request is taken until it ends
  reg         sweep;
  reg  [3:0]  sweep_word;

  always @(posedge clk)
    if (!flush_n) begin
      sweep      <= 1'b1;
      sweep_word <= 4'd0;
    end else if (sweep) begin
      sweep      <= sweep_word != 4'd15;
      sweep_word <= sweep_word + 4'd1;
    end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function [2:0] first8;
    input [7:0] v;
    integer k;
    begin
      first8 = 3'd0;
      for (k = 7; k >= 0; k = k - 1)
        if (v[k])
          first8 = k[2:0];
    end
  endfunction

  // Round robin: first set bit above the last winner, else the first. The
  // pickers keep the bits above their last winner as a mask.
  function [2:0] next8;
    input [7:0] v;
    input [7:0] above;
    begin
      next8 = (|(v & above)) ? first8(v & above) : first8(v);
    end
  endfunction

  function [7:0] above8;
    input [2:0] index;
    integer k;
    begin
      for (k = 0; k < 8; k = k + 1)
        above8[k] = k > index;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Burst slots
  // --------------------------------------------------------------------------
  reg  [23:0]  slot_state;
  reg  [7:0]   slot_write;
  reg  [7:0]   slot_bypass;
  reg  [7:0]   slot_faulted;
  reg  [7:0]   slot_decerr;
  reg  [7:0]   slot_werr;
  reg  [7:0]   slot_wdone;
  reg  [7:0]   slot_responded;
  reg  [7:0]   slot_answered;
  reg  [7:0]   slot_record;
  reg  [7:0]   slot_ctx_valid;
  reg  [23:0]  slot_source;
  reg  [47:0]  slot_walk_fault;
  reg  [15:0]  slot_lookup;
  reg  [47:0]  slot_issued;
  reg  [47:0]  slot_done;
  reg  [23:0]  slot_pred;
  reg  [7:0]   slot_pred_valid;
  reg  [63:0]  slot_dep;
  reg  [63:0]  slot_page;

  // Fields read by one index at a time, grouped by the index that reads them
  reg  [71:0]  mem_info   [0:7];
  reg  [7:0]   mem_check  [0:7];
  reg  [14:0]  mem_frame  [0:7];
  reg  [20:0]  mem_reader [0:7];
  reg  [3:0]   mem_id     [0:7];
  reg  [4:0]   mem_tag    [0:7];

  reg  [7:0]   st_free, st_check, st_xlate, st_pipe, st_park, st_issue, st_drain;

  // Equality compares against every slot are made of kept two-bit
  // compares, as in the micro-TLB, because the mapper otherwise spreads
  // them over more LUTs.
  (* keep *) wire [23:0] quiet_pairs;
  (* keep *) wire [31:0] page_pairs;

  reg  [7:0]   quiet;
  reg  [7:0]   blocker;

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      st_free[i]  = slot_state[i*3 +: 3] == S_FREE;
      st_check[i] = slot_state[i*3 +: 3] == S_CHECK;
      st_xlate[i] = slot_state[i*3 +: 3] == S_XLATE;
      st_pipe[i]  = slot_state[i*3 +: 3] == S_PIPE;
      st_park[i]  = slot_state[i*3 +: 3] == S_PARK;
      st_issue[i] = slot_state[i*3 +: 3] == S_ISSUE;
      st_drain[i] = slot_state[i*3 +: 3] == S_DRAIN;
      quiet[i]    = &quiet_pairs[i*3 +: 3];
      blocker[i]  = !st_free[i] && !st_drain[i];
    end
  end

  // --------------------------------------------------------------------------
  // Accept
  // --------------------------------------------------------------------------
  wire [6:0]  rob_free;
  wire [6:0]  wb_free;
  wire [5:0]  rob_base_new;
  wire [5:0]  wb_base_new;
  wire [4:0]  rob_tag_new;
  wire [4:0]  wb_tag_new;
  wire        rob_tags;
  wire        wb_tags;

  // Lines touched by a burst
  wire        ar_carry  = ({1'b0, s_arlen[2:0]} + {1'b0, s_araddr[5:3]}) > 4'd7;
  wire [5:0]  ar_chunks = {1'b0, s_arlen[7:3]} + {5'd0, ar_carry} + 6'd1;
  wire        aw_carry  = ({1'b0, s_awlen[2:0]} + {1'b0, s_awaddr[5:3]}) > 4'd7;
  wire [5:0]  aw_chunks = {1'b0, s_awlen[7:3]} + {5'd0, aw_carry} + 6'd1;

  // The slot claimed in the previous cycle is set up in this one and still
  // reads as free.
  reg         in_valid;
  reg  [2:0]  in_slot;
  wire [7:0]  open_slots = st_free & ~(in_valid ? 8'd1 << in_slot : 8'd0);
  wire        slot_avail = |open_slots;
  wire [2:0]  new_slot   = first8(open_slots);
  reg         aw_turn;

  // Registered acceptance. A request is judged in the first cycle it is
  // offered and can be taken from the next one, so the ready outputs and the
  // buffer allocation start at flops rather than at the master's address
  // and length. The verdict stays good while the request waits, because AXI
  // holds the payload until the handshake and a buffer's space only grows
  // while none of its own requests is taken.
  reg         ar_seen, aw_seen;
  reg         ar_fits, aw_fits;
  reg  [5:0]  ar_count, aw_count;

  wire ar_ok    = flush_n && table_ready && !decouple && !sweep && slot_avail && ar_seen && ar_fits;
  wire aw_ok    = flush_n && table_ready && !decouple && !sweep && slot_avail && aw_seen && aw_fits;
  wire aw_first = aw_turn || !ar_ok;

  assign s_awready = aw_ok && aw_first;
  assign s_arready = ar_ok && !(aw_ok && aw_first);

  wire take_aw = s_awvalid && s_awready;
  wire take_ar = s_arvalid && s_arready;
  wire take    = take_aw || take_ar;

  always @(posedge clk) begin
    if (!flush_n || decouple) begin
      ar_seen <= 1'b0;
      aw_seen <= 1'b0;
    end else begin
      ar_seen <= s_arvalid && !take_ar;
      aw_seen <= s_awvalid && !take_aw;
    end
    ar_fits  <= {1'b0, ar_chunks} <= rob_free && rob_tags;
    aw_fits  <= {1'b0, aw_chunks} <= wb_free && wb_tags;
    ar_count <= ar_chunks;
    aw_count <= aw_chunks;
  end

  always @(posedge clk)
    if (!flush_n)
      aw_turn <= 1'b0;
    else if (take)
      aw_turn <= take_ar;

  // The channel of the accepted fields, and the enable that captures them,
  // follow the ready outputs but come from the request flops alone, so the
  // slot state stays out of them. They differ from the ready outputs only in
  // cycles with no handshake, when nothing reads the captured fields.
  wire        acc_any    = (aw_seen && aw_fits) || (ar_seen && ar_fits);
  wire        acc_aw     = aw_seen && aw_fits && (aw_turn || !(ar_seen && ar_fits));
  wire [47:0] acc_addr   = acc_aw ? s_awaddr  : s_araddr;
  wire [7:0]  acc_len    = acc_aw ? s_awlen   : s_arlen;
  wire [7:0]  acc_user   = acc_aw ? s_awuser  : s_aruser;
  wire [2:0]  acc_size   = acc_aw ? s_awsize  : s_arsize;
  wire [1:0]  acc_burst  = acc_aw ? s_awburst : s_arburst;

  wire        acc_cross  = ({1'b0, acc_addr[11:3]} + {2'd0, acc_len}) > 10'd511;
  wire        acc_beyond = |acc_addr[47:27] || (acc_cross && &acc_addr[26:12]);
  wire        acc_ok     = acc_burst == 2'b01 && acc_size == 3'd3;

  // Accepted request, set up in its slot in the next cycle
  reg         in_write;
  reg  [47:0] in_addr;
  reg  [7:0]  in_len;
  reg  [3:0]  in_id;
  reg  [7:0]  in_user;
  reg  [5:0]  in_chunks;
  reg  [5:0]  in_base;
  reg  [4:0]  in_tag;

  always @(posedge clk) begin
    if (!flush_n)
      in_valid <= 1'b0;
    else
      in_valid <= take;
    if (acc_any) begin
      in_slot   <= new_slot;
      in_write  <= acc_aw;
      in_addr   <= acc_addr;
      in_len    <= acc_len;
      in_id     <= acc_aw ? s_awid : s_arid;
      in_user   <= acc_user;
      in_chunks <= acc_aw ? aw_count : ar_count;
      in_base   <= acc_aw ? wb_base_new : rob_base_new;
      in_tag    <= acc_aw ? wb_tag_new : rob_tag_new;
    end
  end

  always @(posedge clk)
    if (in_valid) begin
      mem_info[in_slot]   <= {in_chunks, in_base, in_id, in_user, in_addr};
      mem_reader[in_slot] <= {in_id, in_base, in_addr[5:3], in_len};
      mem_id[in_slot]     <= in_id;
      mem_tag[in_slot]    <= in_tag;
    end

  // A write waits for every older unissued request on the same page. The
  // tag holds only VA[19:12], which can order two pages that need no order
  // but never misses a real conflict.
  reg  [7:0]  same_page;
  always @*
    for (i = 0; i < 8; i = i + 1)
      same_page[i] = in_write && blocker[i] && &page_pairs[i*4 +: 4];

  genvar g, b;
  generate
    for (g = 0; g < 8; g = g + 1) begin : compare
      for (b = 0; b < 4; b = b + 1) begin : page
        assign page_pairs[g*4 + b] = slot_page[g*8 + 2*b +: 2] == in_addr[12 + 2*b +: 2];
      end
      for (b = 0; b < 3; b = b + 1) begin : count
        assign quiet_pairs[g*3 + b] = slot_issued[g*6 + 2*b +: 2] == slot_done[g*6 + 2*b +: 2];
      end
    end

    for (g = 0; g < 8; g = g + 1) begin : order
      localparam [2:0] INDEX = g;
      always @(posedge clk)
        if (in_valid && in_slot == INDEX) begin
          slot_dep[g*8 +: 8]  <= same_page;
          slot_page[g*8 +: 8] <= in_addr[19:12];
        end else
          slot_dep[g*8 +: 8] <= slot_dep[g*8 +: 8] & blocker;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  wire        chk_valid;
  wire [2:0]  chk_slot;
  wire [3:0]  chk_fault;
  wire        chk_decerr;
  wire [3:0]  chk_ctx;
  wire        chk_ctx_valid;
  wire        chk_bypass;

  barbet_port_smatch u_smatch (
    .clk           (clk),
    .rst_n         (flush_n),
    .in_valid      (take),
    .in_slot       (new_slot),
    .in_user       (acc_user),
    .in_burst_ok   (acc_ok),
    .in_cross      (acc_cross),
    .in_beyond     (acc_beyond),
    .table_we      (table_we),
    .table_waddr   (table_waddr),
    .table_wdata   (table_wdata),
    .ctx_enable    (ctx_enable),
    .ctx_bypass    (ctx_bypass),
    .out_valid     (chk_valid),
    .out_slot      (chk_slot),
    .out_fault     (chk_fault),
    .out_decerr    (chk_decerr),
    .out_ctx       (chk_ctx),
    .out_ctx_valid (chk_ctx_valid),
    .out_bypass    (chk_bypass)
  );

  always @(posedge clk)
    if (chk_valid)
      mem_check[chk_slot] <= {chk_fault, chk_ctx};

  // --------------------------------------------------------------------------
  // Response order
  // --------------------------------------------------------------------------
  // Each burst keeps the slot of the previous burst with the same ID and
  // direction, and responds only once that one has responded. The youngest
  // burst of each ID and direction carries a tail flag.
  reg  [31:0]  slot_id;
  reg  [7:0]   slot_tail;

  wire         r_retire;
  reg  [2:0]   r_slot;
  wire         b_fire;
  reg  [2:0]   b_slot;

  (* keep *) wire [15:0] id_pairs;
  generate
    for (g = 0; g < 8; g = g + 1) begin : same
      for (b = 0; b < 2; b = b + 1) begin : id
        assign id_pairs[g*2 + b] = slot_id[g*4 + 2*b +: 2] == in_id[2*b +: 2];
      end
    end
  endgenerate

  // Slots that respond in this cycle
  reg  [7:0]   responding;
  reg  [7:0]   same_id;
  always @*
    for (i = 0; i < 8; i = i + 1) begin
      responding[i] = (r_retire && r_slot == i[2:0]) || (b_fire && b_slot == i[2:0]);
      same_id[i]    = slot_write[i] == in_write && &id_pairs[i*2 +: 2];
    end

  // At most one slot matches, so its index is the OR of the set bits
  wire [7:0]   pred_vec  = slot_tail & same_id & ~st_free & ~slot_responded & ~responding;
  wire         pred_live = |pred_vec;
  wire [2:0]   pred_new  = {|(pred_vec & 8'hF0), |(pred_vec & 8'hCC), |(pred_vec & 8'hAA)};

  generate
    for (g = 0; g < 8; g = g + 1) begin : tail
      localparam [2:0] INDEX = g;
      always @(posedge clk)
        if (in_valid && in_slot == INDEX) begin
          slot_id[g*4 +: 4] <= in_id;
          slot_tail[g]      <= 1'b1;
        end else if (in_valid && same_id[g]) begin
          slot_tail[g]      <= 1'b0;
        end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------
  // Beats of a chunk outside its burst are written with zero strobes before
  // the first beat and after the last, so the crossbar can copy every chunk
  // whole. Only the first and last chunk of a burst need these fill beats.
  reg  [19:0] wq_word [0:7];
  reg  [2:0]  wq_head;
  reg  [2:0]  wq_tail;
  reg  [3:0]  wq_count;

  reg         w_active;
  reg  [2:0]  w_slot;
  reg  [8:0]  w_ptr;
  reg  [7:0]  w_left;
  reg  [2:0]  w_lead;
  reg         w_trail;

  wire [19:0] wq_next  = wq_word[wq_head];
  wire        w_load   = !w_active && wq_count != 4'd0 && !decouple;
  wire        w_data   = flush_n && w_active && w_lead == 3'd0 && !w_trail && !decouple;
  wire        w_fill   = w_active && (w_lead != 3'd0 || w_trail) && !decouple;
  wire        w_beat   = s_wvalid && w_data;
  wire        w_line   = w_ptr[2:0] == 3'd7;
  wire        w_last   = w_beat && w_left == 8'd0;
  wire        w_finish = (w_last && w_line) || (w_trail && w_line && !decouple);

  assign s_wready = w_data;

  wire        wq_push  = in_valid && in_write;

  always @(posedge clk)
    if (wq_push)
      wq_word[wq_tail] <= {in_slot, in_base, in_addr[5:3], in_len};

  always @(posedge clk) begin
    if (!flush_n || decouple) begin
      wq_head  <= 3'd0;
      wq_tail  <= 3'd0;
      wq_count <= 4'd0;
      w_active <= 1'b0;
      w_trail  <= 1'b0;
    end else begin
      if (wq_push)
        wq_tail <= wq_tail + 3'd1;
      if (w_load)
        wq_head <= wq_head + 3'd1;
      wq_count <= wq_count + {3'd0, wq_push} - {3'd0, w_load};
      if (w_load)
        w_active <= 1'b1;
      else if (w_finish)
        w_active <= 1'b0;
      if (w_finish)
        w_trail <= 1'b0;
      else if (w_last)
        w_trail <= 1'b1;
    end
    if (w_load) begin
      w_slot <= wq_next[19:17];
      w_ptr  <= {wq_next[16:11], 3'd0};
      w_lead <= wq_next[10:8];
      w_left <= wq_next[7:0];
    end else begin
      if (w_beat || w_fill)
        w_ptr <= w_ptr + 9'd1;
      if (w_beat)
        w_left <= w_left - 8'd1;
      if (w_fill && !w_trail)
        w_lead <= w_lead - 3'd1;
    end
  end

  wire [71:0] wb_word;

  barbet_ram_sdp #(
    .WIDTH      (72),
    .DEPTH_LOG2 (9)
  ) u_wb (
    .clk        (clk),
    .we         (w_beat || w_fill),
    .waddr      (w_ptr),
    .wdata      ({w_fill ? 8'd0 : s_wstrb, s_wdata}),
    .re         (wb_re),
    .raddr      (wb_raddr),
    .out_enable (1'b1),
    .out_zero   (1'b0),
    .out_load   (1'b0),
    .load_data  (72'd0),
    .rdata      (wb_word)
  );

  assign wb_rdata = wb_word[63:0];
  assign wb_rstrb = wb_word[71:64];

  // --------------------------------------------------------------------------
  // Slot information port
  // --------------------------------------------------------------------------
  // Translation, fault records and the chunk issuer share one read port of
  // the slot fields. The issuer's load comes first, then a record, then a
  // translation.
  localparam [1:0] CA_IDLE = 2'd0;
  localparam [1:0] CA_LOAD = 2'd1;
  localparam [1:0] CA_RUN  = 2'd2;

  reg  [1:0]  ca_state;
  reg  [2:0]  ca_slot;
  wire        ca_loading = ca_state == CA_LOAD;

  reg         f_held;
  wire [7:0]  f_cand   = slot_record & ~st_check;
  wire        f_load   = !f_held && |f_cand && !ca_loading;
  wire [2:0]  f_choice = first8(f_cand);

  reg  [7:0]  t0_above;
  wire        t0_fire = |st_xlate && !decouple && !inv_start && !ca_loading && !f_load;
  wire [2:0]  t0_slot = next8(st_xlate, t0_above);

  wire [2:0]  info_slot  = ca_loading ? ca_slot : f_load ? f_choice : t0_slot;
  wire [71:0] info       = mem_info[info_slot];
  wire [7:0]  info_check = mem_check[info_slot];
  wire [3:0]  info_ctx   = info_check[3:0];
  wire [14:0] info_frame = mem_frame[info_slot];
  wire [5:0]  info_count = info[71:66];
  wire [5:0]  info_base  = info[65:60];
  wire [3:0]  info_id    = info[59:56];
  wire [7:0]  info_user  = info[55:48];
  wire [47:0] info_addr  = info[47:0];

  // --------------------------------------------------------------------------
  // Translate
  // --------------------------------------------------------------------------
  reg         t1_valid;
  reg  [2:0]  t1_slot;
  reg  [3:0]  t1_ctx;
  reg  [35:0] t1_vpn;

  always @(posedge clk) begin
    if (!flush_n) begin
      t1_valid <= 1'b0;
      t0_above <= 8'd0;
    end else begin
      t1_valid <= t0_fire;
      if (t0_fire)
        t0_above <= above8(t0_slot);
    end
    t1_slot <= t0_slot;
    t1_ctx  <= info_ctx;
    t1_vpn  <= info_addr[47:12];
  end

  wire        ut_valid;
  wire [2:0]  ut_tag;
  wire [3:0]  ut_ctx;
  wire [35:0] ut_vpn;
  wire        ut_hit;
  wire [14:0] ut_frame;
  wire        ut_read;
  wire        ut_write;
  wire        ut_leaf2;

  wire        fill_valid;
  wire [3:0]  fill_ctx;
  wire [35:0] fill_vpn;
  wire [14:0] fill_frame;
  wire        fill_block;
  wire        fill_from_block;
  wire        fill_read;
  wire        fill_write;

  barbet_port_utlb u_utlb (
    .clk             (clk),
    .rst_n           (flush_n),
    .look_valid      (t1_valid),
    .look_tag        (t1_slot),
    .look_ctx        (t1_ctx),
    .look_vpn        (t1_vpn),
    .kill            (decouple),
    .res_valid       (ut_valid),
    .res_tag         (ut_tag),
    .res_ctx         (ut_ctx),
    .res_vpn         (ut_vpn),
    .res_hit         (ut_hit),
    .res_frame       (ut_frame),
    .res_read        (ut_read),
    .res_write       (ut_write),
    .res_leaf2       (ut_leaf2),
    .fill_valid      (fill_valid),
    .fill_ctx        (fill_ctx),
    .fill_vpn        (fill_vpn),
    .fill_frame      (fill_frame),
    .fill_block      (fill_block),
    .fill_from_block (fill_from_block),
    .fill_read       (fill_read),
    .fill_write      (fill_write),
    .inv_start       (inv_start),
    .inv_kind        (inv_kind),
    .inv_ctx         (inv_ctx),
    .inv_vpn         (inv_vpn)
  );

  // Result of the micro-TLB, applied to its slot
  wire        t3_fire  = ut_valid && st_pipe[ut_tag] && !inv_start && !decouple;
  wire        perm_ok  = slot_write[ut_tag] ? ut_write : ut_read;
  wire        t3_miss  = t3_fire && !ut_hit;

  wire        park;
  wire [1:0]  park_entry;
  wire        ans_valid;
  wire [3:0]  ans_entries;
  wire        ans_fault;
  wire [3:0]  ans_code;
  wire [1:0]  ans_level;

  barbet_port_lookup #(
    .PORT            (PORT)
  ) u_lookup (
    .clk             (clk),
    .rst_n           (flush_n),
    .decouple        (decouple),
    .miss_valid      (t3_miss),
    .miss_ctx        (ut_ctx),
    .miss_vpn        (ut_vpn),
    .park            (park),
    .park_entry      (park_entry),
    .lk_valid        (lk_valid),
    .lk_ready        (lk_ready),
    .lk_ctx          (lk_ctx),
    .lk_vpn          (lk_vpn),
    .inv_start       (inv_start),
    .inv_busy        (inv_busy),
    .xr_valid        (xr_valid),
    .xr_ports        (xr_ports),
    .xr_status       (xr_status),
    .xr_ctx          (xr_ctx),
    .xr_vpn          (xr_vpn),
    .xr_ppn          (xr_ppn),
    .xr_block        (xr_block),
    .xr_from_block   (xr_from_block),
    .xr_read         (xr_read),
    .xr_write        (xr_write),
    .xr_fault        (xr_fault),
    .xr_level        (xr_level),
    .ans_valid       (ans_valid),
    .ans_entries     (ans_entries),
    .ans_fault       (ans_fault),
    .ans_code        (ans_code),
    .ans_level       (ans_level),
    .fill_valid      (fill_valid),
    .fill_ctx        (fill_ctx),
    .fill_vpn        (fill_vpn),
    .fill_frame      (fill_frame),
    .fill_block      (fill_block),
    .fill_from_block (fill_from_block),
    .fill_read       (fill_read),
    .fill_write      (fill_write)
  );

  always @(posedge clk)
    if (t3_fire && ut_hit && perm_ok)
      mem_frame[ut_tag] <= ut_frame;

  // Slots answered by the result bus
  reg  [7:0]  answered;
  always @*
    for (i = 0; i < 8; i = i + 1)
      answered[i] = ans_valid && st_park[i] && ans_entries[slot_lookup[i*2 +: 2]];

  generate
    for (g = 0; g < 8; g = g + 1) begin : walk_fault
      always @(posedge clk)
        if (answered[g])
          slot_walk_fault[g*6 +: 6] <= {ans_level, ans_code};
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Chunk issue
  // --------------------------------------------------------------------------
  reg         ck_held;
  reg  [20:0] ck_line_q;
  reg  [5:0]  ck_slot_q;
  reg  [2:0]  ck_burst_q;
  reg         ck_write_q;
  reg         ck_last_q;
  reg  [5:0]  ck_count_q;

  // A held chunk is withdrawn once its slot stops issuing (fault, decouple
  // or an invalidation dropping the translation) and is never counted.
  wire        ck_live = ck_held && st_issue[ck_burst_q];
  wire        ck_fire = ck_live && ck_ready;

  reg  [7:0]  ca_above;
  reg  [20:0] ca_line;
  reg  [5:0]  ca_base;
  reg  [5:0]  ca_count;
  reg  [5:0]  ca_total;
  reg         ca_write;

  reg  [7:0]  ck_cand;
  always @*
    for (i = 0; i < 8; i = i + 1)
      ck_cand[i] = st_issue[i] && !(slot_write[i] && |slot_dep[i*8 +: 8]) &&
                   !(ca_state != CA_IDLE && ca_slot == i[2:0]) &&
                   !(ck_held && ck_burst_q == i[2:0]);

  wire        ca_pick   = ca_state == CA_IDLE && |ck_cand && !decouple && !inv_start;
  wire [2:0]  ca_choice = next8(ck_cand, ca_above);
  wire        ca_alive  = st_issue[ca_slot];

  // A burst whose translation was dropped resumes after the chunks it has
  // issued. Each chunk's line and slot are the burst's first ones plus its
  // index, and a translated burst stays in its page, so its line never
  // carries into the frame.
  wire [14:0] ca_high    = slot_bypass[ca_slot] ? info_addr[26:12] : info_frame;
  wire [5:0]  ca_next    = ca_count + 6'd1;
  wire        ck_room    = !ck_live || ck_ready;
  wire        ca_present = ca_state == CA_RUN && ca_alive && ck_room && !inv_start;

  always @(posedge clk) begin
    if (!flush_n) begin
      ca_state <= CA_IDLE;
      ca_above <= 8'd0;
      ck_held  <= 1'b0;
    end else begin
      case (ca_state)
        CA_IDLE:
          if (ca_pick) begin
            ca_state <= CA_LOAD;
            ca_above <= above8(ca_choice);
          end
        CA_LOAD:
          ca_state <= ca_alive ? CA_RUN : CA_IDLE;
        default:
          if (!ca_alive || (ca_present && ca_next == ca_total))
            ca_state <= CA_IDLE;
      endcase
      if (ca_present)
        ck_held <= 1'b1;
      else if (ck_fire || (ck_held && !st_issue[ck_burst_q]))
        ck_held <= 1'b0;
    end
    if (ca_pick)
      ca_slot <= ca_choice;
    if (ca_loading) begin
      ca_line  <= {ca_high, info_addr[11:6]};
      ca_base  <= info_base;
      ca_count <= slot_issued[ca_slot*6 +: 6];
      ca_total <= info_count;
      ca_write <= slot_write[ca_slot];
    end else if (ca_present) begin
      ca_count <= ca_next;
    end
    if (ca_present) begin
      ck_line_q  <= ca_line + {15'd0, ca_count};
      ck_slot_q  <= ca_base + ca_count;
      ck_burst_q <= ca_slot;
      ck_write_q <= ca_write;
      ck_last_q  <= ca_next == ca_total;
      ck_count_q <= ca_next;
    end
  end

  assign ck_valid = ck_live;
  assign ck_write = ck_write_q;
  assign ck_line  = ck_line_q;
  assign ck_slot  = ck_slot_q;
  assign ck_burst = {1'b0, ck_burst_q};

  // --------------------------------------------------------------------------
  // Chunk done
  // --------------------------------------------------------------------------
  reg         dq0_valid, dq1_valid;
  reg         dq0_write, dq1_write;
  reg  [2:0]  dq0_burst, dq1_burst;
  reg  [5:0]  dq0_slot,  dq1_slot;
  reg         dq0_error, dq1_error;

  always @(posedge clk) begin
    if (!flush_n) begin
      dq0_valid <= 1'b0;
      dq1_valid <= 1'b0;
    end else begin
      dq0_valid <= dn0_valid;
      dq1_valid <= dn1_valid;
    end
    dq0_write <= dn0_write;
    dq0_burst <= dn0_burst[2:0];
    dq0_slot  <= dn0_slot;
    dq0_error <= dn0_error;
    dq1_write <= dn1_write;
    dq1_burst <= dn1_burst[2:0];
    dq1_slot  <= dn1_slot;
    dq1_error <= dn1_error;
  end

  // Read chunks present in the reorder buffer. Each done lane and the reader
  // toggle their own flag per chunk slot, and a chunk is present while an
  // odd number of its three flags is set. A chunk error faults the burst on
  // the same edge that marks the chunk present, so the beats read from it
  // already carry SLVERR.
  reg  [3:0]  done0_flags [0:15];
  reg  [3:0]  done1_flags [0:15];
  reg  [3:0]  taken_flags [0:15];

  wire        r_chunk_end;
  wire [5:0]  r_chunk;
  wire        r_present;
  wire        r_take;

  wire [3:0]  done0_word = done0_flags[dq0_slot[5:2]] ^ (4'd1 << dq0_slot[1:0]);
  wire [3:0]  done1_word = done1_flags[dq1_slot[5:2]] ^ (4'd1 << dq1_slot[1:0]);
  wire [3:0]  taken_word = taken_flags[r_chunk[5:2]];
  wire [3:0]  chunk_word = done0_flags[r_chunk[5:2]] ^ done1_flags[r_chunk[5:2]] ^ taken_word;

  assign      r_present  = chunk_word[r_chunk[1:0]];

  always @(posedge clk) begin
    if (sweep) begin
      done0_flags[sweep_word] <= 4'd0;
      done1_flags[sweep_word] <= 4'd0;
      taken_flags[sweep_word] <= 4'd0;
    end else begin
      if (dq0_valid && !dq0_write)
        done0_flags[dq0_slot[5:2]] <= done0_word;
      if (dq1_valid && !dq1_write)
        done1_flags[dq1_slot[5:2]] <= done1_word;
      if (r_chunk_end && r_take)
        taken_flags[r_chunk[5:2]] <= taken_word ^ (4'd1 << r_chunk[1:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  // The reorder buffer's output register is the second of two beat stages,
  // so s_rdata comes straight from it and error beats are zeroed there.
  reg         r_next_valid;
  reg  [2:0]  r_next;
  reg  [7:0]  r_above;
  reg         r_active;
  reg  [3:0]  r_id;
  reg  [8:0]  r_ptr;
  reg  [7:0]  r_left;
  reg         r_decerr;

  reg         p1_valid, p2_valid;
  reg  [2:0]  p1_slot,  p2_slot;
  reg  [3:0]  p1_id,    p2_id;
  reg         p1_last,  p2_last;
  reg  [1:0]  p1_resp,  p2_resp;

  reg  [7:0]  r_cand;
  always @*
    for (i = 0; i < 8; i = i + 1)
      r_cand[i] = !st_free[i] && !slot_write[i] && !slot_responded[i] && !slot_pred_valid[i] &&
                  ((slot_faulted[i] && st_drain[i]) || slot_done[i*6 +: 6] != 6'd0) &&
                  !(r_active && r_slot == i[2:0]) && !(r_next_valid && r_next == i[2:0]);

  // A faulted read needs no data once all of its issued chunks are done.
  // It takes only the chunks that are present, which are the issued ones.
  assign      r_chunk     = r_ptr[8:3];
  wire        r_skip      = slot_faulted[r_slot] && quiet[r_slot];

  // A decoupled port discards every beat, so once the decouple has faulted a
  // read the reader steps a whole chunk per cycle without waiting, and sends
  // only the last beat of the burst down the beat stages to mark it
  // answered. Every issued chunk is taken as it is passed, also one still in
  // flight. Its flag then reads present until its done arrives and clears
  // it, which is safe because the burst retires, and its space is reused,
  // only once it is quiet. Stepping beat by beat and waiting for each chunk
  // would hold the drain of a full reorder buffer for about 15 us.
  reg  [5:0]  r_base;
  wire        r_flush     = decouple && slot_faulted[r_slot];
  wire [5:0]  r_index     = r_chunk - r_base;
  wire        r_issued    = r_index < slot_issued[r_slot*6 +: 6];
  wire        r_go        = r_active && !(p1_valid && p2_valid) && (r_flush || r_present || r_skip);
  wire [3:0]  r_span      = 4'd8 - {1'b0, r_ptr[2:0]};
  wire        r_end       = r_flush ? r_left < {4'd0, r_span} : r_left == 8'd0;
  wire        r_beat      = r_go && (r_end || !r_flush);
  assign      r_retire    = r_go && r_end;
  assign      r_chunk_end = r_go && (r_ptr[2:0] == 3'd7 || r_end || r_flush);
  assign      r_take      = r_flush ? r_issued : r_present;

  wire [1:0]  r_resp = r_decerr ? RESP_DECERR :
                       slot_faulted[r_slot] ? RESP_SLVERR :
                       RESP_OKAY;

  wire        r_start  = r_next_valid && (!r_active || r_retire);
  wire        r_pick   = (!r_next_valid || r_start) && |r_cand;
  wire [2:0]  r_choice = next8(r_cand, r_above);
  wire [20:0] r_fields = mem_reader[r_next];

  wire        p_pop    = p2_valid && (s_rready || decouple);
  wire        p_move   = p1_valid && (!p2_valid || s_rready || decouple);

  always @(posedge clk) begin
    if (!flush_n) begin
      r_next_valid <= 1'b0;
      r_above      <= 8'd0;
      r_active     <= 1'b0;
    end else begin
      if (r_pick) begin
        r_next_valid <= 1'b1;
        r_above      <= above8(r_choice);
      end else if (r_start) begin
        r_next_valid <= 1'b0;
      end
      if (r_start)
        r_active <= 1'b1;
      else if (r_retire)
        r_active <= 1'b0;
    end
    if (r_pick)
      r_next <= r_choice;
    if (r_start) begin
      r_slot   <= r_next;
      r_id     <= r_fields[20:17];
      r_ptr    <= r_fields[16:8];
      r_base   <= r_fields[16:11];
      r_left   <= r_fields[7:0];
      r_decerr <= slot_decerr[r_next];
    end else if (r_go && r_flush) begin
      r_ptr    <= {r_ptr[8:3] + 6'd1, 3'd0};
      r_left   <= r_left - {4'd0, r_span};
    end else if (r_go) begin
      r_ptr    <= r_ptr + 9'd1;
      r_left   <= r_left - 8'd1;
    end
  end

  wire [63:0] rob_word;

  barbet_ram_sdp #(
    .WIDTH      (64),
    .DEPTH_LOG2 (9)
  ) u_rob (
    .clk        (clk),
    .we         (rob_we),
    .waddr      (rob_waddr),
    .wdata      (rob_wdata),
    .re         (r_beat),
    .raddr      (r_ptr),
    .out_enable (p_move),
    .out_zero   (p1_resp != RESP_OKAY),
    .out_load   (1'b0),
    .load_data  (64'd0),
    .rdata      (rob_word)
  );

  // Beat tags follow the two beat stages
  always @(posedge clk) begin
    if (!flush_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      if (r_beat)
        p1_valid <= 1'b1;
      else if (p_move)
        p1_valid <= 1'b0;
      if (p_move)
        p2_valid <= 1'b1;
      else if (p_pop)
        p2_valid <= 1'b0;
    end
    if (r_beat) begin
      p1_slot <= r_slot;
      p1_id   <= r_id;
      p1_last <= r_end;
      p1_resp <= r_resp;
    end
    if (p_move) begin
      p2_slot <= p1_slot;
      p2_id   <= p1_id;
      p2_last <= p1_last;
      p2_resp <= p1_resp;
    end
  end

  assign s_rvalid = p2_valid && !decouple;
  assign s_rid    = p2_id;
  assign s_rresp  = p2_resp;
  assign s_rlast  = p2_last;
  assign s_rdata  = rob_word;

  // --------------------------------------------------------------------------
  // Write response
  // --------------------------------------------------------------------------
  reg         b_held;
  reg  [3:0]  b_id;
  reg  [1:0]  b_resp;

  reg  [7:0]  b_cand;
  always @*
    for (i = 0; i < 8; i = i + 1)
      b_cand[i] = st_drain[i] && slot_write[i] && slot_wdone[i] && !slot_responded[i] &&
                  !slot_pred_valid[i] && quiet[i] && !(b_held && b_slot == i[2:0]);

  assign b_fire = b_held && (s_bready || decouple);
  wire        b_load   = (!b_held || b_fire) && |b_cand;
  wire [2:0]  b_choice = first8(b_cand);

  always @(posedge clk) begin
    if (!flush_n)
      b_held <= 1'b0;
    else if (b_load)
      b_held <= 1'b1;
    else if (b_fire)
      b_held <= 1'b0;
    if (b_load) begin
      b_slot <= b_choice;
      b_id   <= mem_id[b_choice];
      b_resp <= slot_decerr[b_choice] ? RESP_DECERR :
                (slot_faulted[b_choice] || slot_werr[b_choice]) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  assign s_bvalid = b_held && !decouple;
  assign s_bid    = b_id;
  assign s_bresp  = b_resp;

  // A read is answered when its last beat leaves the second beat stage,
  // which can be well after the reader has passed it, and a write when its
  // B is taken. At a decouple every burst not yet answered leaves a record.
  reg  [7:0]  answering;
  always @*
    for (i = 0; i < 8; i = i + 1)
      answering[i] = (p_pop && p2_last && p2_slot == i[2:0]) || (b_fire && b_slot == i[2:0]);

  // --------------------------------------------------------------------------
  // Fault records
  // --------------------------------------------------------------------------
  reg  [71:0] f_word;
  reg  [3:0]  f_wait;
  wire        f_stuck = &f_wait;
  wire [2:0]  f_source = slot_source[f_choice*3 +: 3];
  wire [5:0]  f_walk   = slot_walk_fault[f_choice*6 +: 6];
  reg  [3:0]  f_type;
  reg  [1:0]  f_level;

  always @* begin
    f_level = 2'd0;
    case (f_source)
      C_CHECK:    f_type = info_check[7:4];
      C_PAGE:     begin f_type = F_PERMISSION; f_level = 2'd3; end
      C_BLOCK:    begin f_type = F_PERMISSION; f_level = 2'd2; end
      C_WALK:     begin f_type = f_walk[3:0];  f_level = f_walk[5:4]; end
      C_DECOUPLE: f_type = F_DECOUPLE;
      C_LINK:     f_type = F_LINK;
      default:    f_type = F_CHANNEL;
    endcase
  end

  // Cycles the record output has been refused, saturating
  always @(posedge clk)
    if (!flush_n || !f_held || f_ready)
      f_wait <= 4'd0;
    else if (!f_stuck)
      f_wait <= f_wait + 4'd1;

  always @(posedge clk) begin
    if (!flush_n)
      f_held <= 1'b0;
    else if (f_load)
      f_held <= 1'b1;
    else if (f_ready)
      f_held <= 1'b0;
    if (f_load)
      f_word <= {info_addr, f_level, info_id, slot_ctx_valid[f_choice], info_ctx, info_user,
                 slot_write[f_choice], f_type};
  end

  assign f_valid = f_held;
  assign f_rec   = f_word;

  // --------------------------------------------------------------------------
  // Retire
  // --------------------------------------------------------------------------
  // A slot leaves once its last beat or its B has left the port and every
  // issued chunk is done. Its record is dropped if the fault output has been
  // refused for 15 cycles, so a stuck fault queue holds no slot for longer
  // than that.
  wire [7:0]  retire_cand = st_drain & slot_answered & quiet & (~slot_record | {8{f_stuck}});
  wire        retire      = |retire_cand;
  wire [2:0]  retire_slot = first8(retire_cand);
  wire [4:0]  retire_tag  = mem_tag[retire_slot];

  barbet_port_ring u_rob_ring (
    .clk           (clk),
    .rst_n         (flush_n),
    .alloc_valid   (take_ar),
    .alloc_count   (ar_count),
    .alloc_base    (rob_base_new),
    .alloc_tag     (rob_tag_new),
    .alloc_room    (rob_tags),
    .release_valid (retire && !slot_write[retire_slot]),
    .release_tag   (retire_tag),
    .sweep         (sweep),
    .sweep_tag     (sweep_word),
    .free_count    (rob_free)
  );

  barbet_port_ring u_wb_ring (
    .clk           (clk),
    .rst_n         (flush_n),
    .alloc_valid   (take_aw),
    .alloc_count   (aw_count),
    .alloc_base    (wb_base_new),
    .alloc_tag     (wb_tag_new),
    .alloc_room    (wb_tags),
    .release_valid (retire && slot_write[retire_slot]),
    .release_tag   (retire_tag),
    .sweep         (sweep),
    .sweep_tag     (sweep_word),
    .free_count    (wb_free)
  );

  // --------------------------------------------------------------------------
  // Slot update
  // --------------------------------------------------------------------------
  reg  [23:0]  n_state;
  reg  [7:0]   n_write, n_bypass, n_faulted, n_decerr, n_werr, n_wdone;
  reg  [7:0]   n_responded, n_answered, n_record, n_ctx_valid, n_pred_valid;
  reg  [23:0]  n_source;
  reg  [15:0]  n_lookup;
  reg  [47:0]  n_issued, n_done;
  reg  [23:0]  n_pred;

  reg  [2:0]   st;
  reg          fault_new;
  reg  [2:0]   fault_source;
  reg          fault_record;
  reg          checked_bad;
  reg  [1:0]   done_count;
  reg          chunk_error;

  always @* begin
    n_state       = slot_state;
    n_write       = slot_write;
    n_bypass      = slot_bypass;
    n_faulted     = slot_faulted;
    n_decerr      = slot_decerr;
    n_werr        = slot_werr;
    n_wdone       = slot_wdone;
    n_responded   = slot_responded;
    n_answered    = slot_answered;
    n_record      = slot_record;
    n_ctx_valid   = slot_ctx_valid;
    n_pred_valid  = slot_pred_valid;
    n_source      = slot_source;
    n_lookup      = slot_lookup;
    n_issued      = slot_issued;
    n_done        = slot_done;
    n_pred        = slot_pred;

    for (i = 0; i < 8; i = i + 1) begin
      st = slot_state[i*3 +: 3];

      // Fault sources, first one wins
      done_count  = {1'b0, dq0_valid && dq0_burst == i[2:0]} + {1'b0, dq1_valid && dq1_burst == i[2:0]};
      chunk_error = (dq0_valid && dq0_burst == i[2:0] && dq0_error) ||
                    (dq1_valid && dq1_burst == i[2:0] && dq1_error);
      checked_bad = chk_valid && chk_slot == i[2:0] && (chk_fault != 4'd0 || chk_decerr);

      fault_new    = 1'b0;
      fault_source = C_CHECK;
      fault_record = 1'b1;
      if (chk_valid && chk_slot == i[2:0] && chk_fault != 4'd0) begin
        fault_new    = 1'b1;
        fault_source = C_CHECK;
      end else if (chk_valid && chk_slot == i[2:0] && chk_decerr) begin
        fault_new    = 1'b1;
        fault_record = 1'b0;
      end else if (t3_fire && ut_tag == i[2:0] && ut_hit && !perm_ok) begin
        fault_new    = 1'b1;
        fault_source = ut_leaf2 ? C_BLOCK : C_PAGE;
      end else if (answered[i] && ans_fault) begin
        fault_new    = 1'b1;
        fault_source = C_WALK;
      end else if (decouple && !slot_answered[i]) begin
        fault_new    = 1'b1;
        fault_source = link_down ? C_LINK : C_DECOUPLE;
      end else if (chunk_error) begin
        fault_new    = 1'b1;
        fault_source = C_CHANNEL;
      end
      // A DECERR mark is no fault, so a decouple still ends the request
      // with its record.
      if (st == S_FREE || (slot_faulted[i] && !slot_decerr[i]))
        fault_new = 1'b0;

      // State
      case (st)
        S_CHECK:
          if (chk_valid && chk_slot == i[2:0]) begin
            if (slot_write[i])
              n_state[i*3 +: 3] = S_WDATA;
            else if (slot_faulted[i] || checked_bad)
              n_state[i*3 +: 3] = S_DRAIN;
            else
              n_state[i*3 +: 3] = chk_bypass ? S_ISSUE : S_XLATE;
          end
        S_WDATA:
          if (slot_wdone[i])
            n_state[i*3 +: 3] = slot_faulted[i] ? S_DRAIN : slot_bypass[i] ? S_ISSUE : S_XLATE;
        S_XLATE:
          if (t0_fire && t0_slot == i[2:0])
            n_state[i*3 +: 3] = S_PIPE;
        S_PIPE:
          if (inv_start)
            n_state[i*3 +: 3] = S_XLATE;
          else if (t3_fire && ut_tag == i[2:0])
            n_state[i*3 +: 3] = ut_hit ? (perm_ok ? S_ISSUE : S_DRAIN) :
                                park   ? S_PARK : S_XLATE;
        S_PARK:
          if (answered[i] && !ans_fault)
            n_state[i*3 +: 3] = S_XLATE;
        S_ISSUE:
          if (ck_fire && ck_burst_q == i[2:0] && ck_last_q)
            n_state[i*3 +: 3] = S_DRAIN;
          else if (inv_start && !slot_bypass[i])
            n_state[i*3 +: 3] = S_XLATE;
        S_DRAIN:
          if (retire && retire_slot == i[2:0])
            n_state[i*3 +: 3] = S_FREE;
        default: ;
      endcase

      if (fault_new && (n_state[i*3 +: 3] == S_XLATE || n_state[i*3 +: 3] == S_PIPE ||
                        n_state[i*3 +: 3] == S_PARK  || n_state[i*3 +: 3] == S_ISSUE))
        n_state[i*3 +: 3] = S_DRAIN;

      if (fault_new) begin
        n_faulted[i]       = 1'b1;
        n_decerr[i]        = !fault_record;
        n_record[i]        = fault_record;
        n_source[i*3 +: 3] = fault_source;
      end

      // Check result
      if (chk_valid && chk_slot == i[2:0]) begin
        n_bypass[i]    = chk_bypass;
        n_ctx_valid[i] = chk_ctx_valid;
      end

      // Write data held, or given up by a decouple
      if ((w_finish && w_slot == i[2:0]) || (decouple && slot_write[i]))
        n_wdone[i] = 1'b1;

      // Parked lookup
      if (t3_fire && ut_tag == i[2:0])
        n_lookup[i*2 +: 2] = park_entry;

      // Chunk counts
      if (ck_fire && ck_burst_q == i[2:0])
        n_issued[i*6 +: 6] = ck_count_q;
      n_done[i*6 +: 6] = slot_done[i*6 +: 6] + {4'd0, done_count};
      if ((dq0_valid && dq0_write && dq0_burst == i[2:0] && dq0_error) ||
          (dq1_valid && dq1_write && dq1_burst == i[2:0] && dq1_error))
        n_werr[i] = 1'b1;

      // Responses
      if (responding[i])
        n_responded[i] = 1'b1;
      if (answering[i])
        n_answered[i] = 1'b1;
      if (slot_pred_valid[i] && responding[slot_pred[i*3 +: 3]])
        n_pred_valid[i] = 1'b0;

      // Records
      if (f_load && f_choice == i[2:0])
        n_record[i] = 1'b0;
      if (retire && retire_slot == i[2:0])
        n_record[i] = 1'b0;

      // New burst
      if (in_valid && in_slot == i[2:0]) begin
        n_state[i*3 +: 3]       = S_CHECK;
        n_write[i]              = in_write;
        n_bypass[i]             = 1'b0;
        n_faulted[i]            = 1'b0;
        n_decerr[i]             = 1'b0;
        n_werr[i]               = 1'b0;
        n_wdone[i]              = 1'b0;
        n_responded[i]          = 1'b0;
        n_answered[i]           = 1'b0;
        n_record[i]             = 1'b0;
        n_ctx_valid[i]          = 1'b0;
        n_issued[i*6 +: 6]      = 6'd0;
        n_done[i*6 +: 6]        = 6'd0;
        n_pred[i*3 +: 3]        = pred_new;
        n_pred_valid[i]         = pred_live;
      end
    end
  end

  always @(posedge clk) begin
    if (!flush_n) begin
      slot_state      <= 24'd0;
      slot_faulted    <= 8'd0;
      slot_record     <= 8'd0;
      slot_responded  <= 8'd0;
      slot_answered   <= 8'd0;
      slot_pred_valid <= 8'd0;
      slot_issued     <= 48'd0;
      slot_done       <= 48'd0;
    end else begin
      slot_state      <= n_state;
      slot_faulted    <= n_faulted;
      slot_record     <= n_record;
      slot_responded  <= n_responded;
      slot_answered   <= n_answered;
      slot_pred_valid <= n_pred_valid;
      slot_issued     <= n_issued;
      slot_done       <= n_done;
    end
    slot_write       <= n_write;
    slot_bypass      <= n_bypass;
    slot_decerr      <= n_decerr;
    slot_werr        <= n_werr;
    slot_wdone       <= n_wdone;
    slot_ctx_valid   <= n_ctx_valid;
    slot_source      <= n_source;
    slot_lookup      <= n_lookup;
    slot_pred        <= n_pred;
  end

  // --------------------------------------------------------------------------
  // Status and events
  // --------------------------------------------------------------------------
  reg idle;
  reg ev_accept_q, ev_chunk_q, ev_miss_q, ev_fault_q, ev_lost_q;

  always @(posedge clk) begin
    if (!flush_n) begin
      idle        <= 1'b0;
      ev_accept_q <= 1'b0;
      ev_chunk_q  <= 1'b0;
      ev_miss_q   <= 1'b0;
      ev_fault_q  <= 1'b0;
      ev_lost_q   <= 1'b0;
    end else begin
      idle        <= &st_free && !in_valid && !chk_valid && !ck_held && !dq0_valid && !dq1_valid &&
                     !r_active && !r_next_valid && !p1_valid && !p2_valid &&
                     !b_held && !w_active;
      ev_accept_q <= take;
      ev_chunk_q  <= ck_fire;
      ev_miss_q   <= t3_miss && park;
      ev_fault_q  <= f_load;
      ev_lost_q   <= retire && slot_record[retire_slot];
    end
  end

  assign drained   = idle;
  assign ev_accept = ev_accept_q;
  assign ev_chunk  = ev_chunk_q;
  assign ev_miss   = ev_miss_q;
  assign ev_fault  = ev_fault_q;
  assign ev_lost   = ev_lost_q;

  // --------------------------------------------------------------------------
  // Trace records
  // --------------------------------------------------------------------------
  localparam [3:0] E_ACCEPT = 4'd1;
  localparam [3:0] E_HIT    = 4'd2;
  localparam [3:0] E_MISS   = 4'd3;
  localparam [3:0] E_FAULT  = 4'd6;
  localparam [3:0] E_ISSUE  = 4'd7;
  localparam [3:0] E_DONE   = 4'd8;

  // Events of the cycle, registered with the burst slot each belongs to. A
  // give-up can fall in the cycle the kept record is taken, because the
  // output's wait count still reads 15 in that cycle.
  reg         te_accept, te_hit, te_miss, te_handover, te_giveup, te_issue, te_done0, te_done1;
  reg  [2:0]  te_accept_slot, te_hit_slot, te_giveup_slot, te_issue_slot;
  reg  [2:0]  te_done0_slot, te_done1_slot;
  reg  [3:0]  te_miss_ctx;
  reg  [33:0] te_miss_page;
  reg  [5:0]  te_issue_line;
  reg  [5:0]  te_done0_chunk, te_done1_chunk;

  always @(posedge clk) begin
    if (!flush_n) begin
      te_accept   <= 1'b0;
      te_hit      <= 1'b0;
      te_miss     <= 1'b0;
      te_handover <= 1'b0;
      te_giveup   <= 1'b0;
      te_issue    <= 1'b0;
      te_done0    <= 1'b0;
      te_done1    <= 1'b0;
    end else begin
      te_accept   <= chk_valid;
      te_hit      <= t3_fire && ut_hit;
      te_miss     <= lk_valid && lk_ready;
      te_handover <= f_held && f_ready;
      te_giveup   <= retire && slot_record[retire_slot];
      te_issue    <= ck_fire;
      te_done0    <= dq0_valid;
      te_done1    <= dq1_valid;
    end
    te_accept_slot <= chk_slot;
    te_hit_slot    <= ut_tag;
    te_giveup_slot <= retire_slot;
    te_issue_slot  <= ck_burst_q;
    te_done0_slot  <= dq0_burst;
    te_done1_slot  <= dq1_burst;
    te_miss_ctx    <= lk_ctx;
    te_miss_page   <= lk_vpn[33:0];
    te_issue_line  <= ck_line_q[5:0];
    te_done0_chunk <= dq0_slot;
    te_done1_chunk <= dq1_slot;
  end

  // One record per cycle by fixed priority, rarest event first. The line of
  // a chunk comes from its issue, or for a done from its buffer chunk slot.
  localparam [1:0] L_BURST = 2'd0;
  localparam [1:0] L_ISSUE = 2'd1;
  localparam [1:0] L_CHUNK = 2'd2;

  reg  [3:0]  tp_event;
  reg         tp_record;
  reg  [2:0]  tp_slot;
  reg  [1:0]  tp_line;
  reg  [5:0]  tp_chunk;

  always @* begin
    tp_event  = 4'd0;
    tp_record = 1'b0;
    tp_slot   = te_done1_slot;
    tp_line   = L_CHUNK;
    tp_chunk  = te_done1_chunk;
    if (te_handover) begin
      tp_event  = E_FAULT;
      tp_record = 1'b1;
      tp_line   = L_BURST;
    end else if (te_giveup) begin
      tp_event  = E_FAULT;
      tp_slot   = te_giveup_slot;
      tp_line   = L_BURST;
    end else if (te_miss) begin
      tp_event  = E_MISS;
    end else if (te_accept) begin
      tp_event  = E_ACCEPT;
      tp_slot   = te_accept_slot;
      tp_line   = L_BURST;
    end else if (te_hit) begin
      tp_event  = E_HIT;
      tp_slot   = te_hit_slot;
      tp_line   = L_BURST;
    end else if (te_issue) begin
      tp_event  = E_ISSUE;
      tp_slot   = te_issue_slot;
      tp_line   = L_ISSUE;
    end else if (te_done0) begin
      tp_event  = E_DONE;
      tp_slot   = te_done0_slot;
      tp_chunk  = te_done0_chunk;
    end else if (te_done1) begin
      tp_event  = E_DONE;
    end
  end

  // Records dropped behind the offered one. A hand-over always wins, so the
  // other seven are all dropped with it.
  wire [2:0]  te_others = {2'd0, te_accept} + {2'd0, te_hit} + {2'd0, te_miss} + {2'd0, te_giveup} +
                          {2'd0, te_issue} + {2'd0, te_done0} + {2'd0, te_done1};
  wire [2:0]  te_dropped = te_handover || te_others == 3'd0 ? te_others : te_others - 3'd1;

  // Fields of the chosen burst
  wire [39:0] tp_va     = mem_info[tp_slot][45:6];
  wire [5:0]  tp_base   = mem_info[tp_slot][65:60];
  wire [3:0]  tp_id     = mem_info[tp_slot][59:56];
  wire [3:0]  tp_ctx    = slot_ctx_valid[tp_slot] ? mem_check[tp_slot][3:0] : 4'd0;
  wire [5:0]  tp_offset = tp_line == L_ISSUE ? te_issue_line :
                          tp_line == L_CHUNK ? tp_va[5:0] + tp_chunk - tp_base :
                                               tp_va[5:0];

  reg         tr_held;
  reg  [3:0]  tr_event;
  reg         tr_write;
  reg  [3:0]  tr_id;
  reg  [3:0]  tr_ctx;
  reg  [39:0] tr_va;
  reg  [2:0]  tr_dropped;

  always @(posedge clk) begin
    if (!flush_n) begin
      tr_held    <= 1'b0;
      tr_dropped <= 3'd0;
    end else begin
      tr_held    <= tp_event != 4'd0;
      tr_dropped <= te_dropped;
    end
    tr_event <= tp_event;
    if (tp_event == E_MISS) begin
      tr_write <= 1'b0;
      tr_id    <= 4'd0;
      tr_ctx   <= te_miss_ctx;
      tr_va    <= {te_miss_page, 6'd0};
    end else if (tp_record) begin
      // The taken record is still in f_word here, because the next one can
      // load only in this cycle. Its slot may already be retired or reused.
      tr_write <= f_word[4];
      tr_id    <= f_word[21:18];
      tr_ctx   <= f_word[17] ? f_word[16:13] : 4'd0;
      tr_va    <= f_word[69:30];
    end else begin
      tr_write <= slot_write[tp_slot];
      tr_id    <= tp_id;
      tr_ctx   <= tp_ctx;
      tr_va    <= {tp_va[39:6], tp_offset};
    end
  end

  // The trace unit fills in the timestamp and the port number
  assign tr_valid = tr_held;
  assign tr_rec   = {16'd0, tr_event, 3'd0, tr_write, tr_id, tr_ctx, tr_va};
  assign tr_lost  = tr_dropped;

endmodule
