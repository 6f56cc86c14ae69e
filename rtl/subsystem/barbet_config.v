// ----------------------------------------------------------------------------
// barbet_config.v  Register bus, fault queue and port sequencing
// ----------------------------------------------------------------------------

module barbet_config #(
  parameter WALKS = 6
) (
  input                clk,
  input                rst_n,
  input                cfg_clk,
  input                cfg_en,

  // register bus
  input                rb_req,
  input                rb_write,
  input  [15:2]        rb_addr,
  input  [31:0]        rb_wdata,
  output               rb_ack,
  output [31:0]        rb_rdata,

  // stream tables of the ports
  output reg [7:0]     table_we,
  output reg [7:0]     table_waddr,
  output reg [4:0]     table_wdata,
  output reg           table_ready,

  // contexts
  output [15:0]        ctx_enable,
  output [15:0]        ctx_bypass,
  input  [3:0]         ctx_select,
  output [35:0]        ctx_root_ppn,
  output [35:0]        ctx_vbase,
  output [35:0]        ctx_vlimit,
  output [35:0]        ctx_obase,
  output [35:0]        ctx_olimit,

  // ports
  output [7:0]         port_decouple,
  output [7:0]         port_link_down,
  output [7:0]         port_clear,
  input  [7:0]         port_drained,
  input  [7:0]         link_up,
  output [8*8-1:0]     port_weight,

  // faults
  input  [7:0]         f_valid,
  output [7:0]         f_ready,
  input  [8*72-1:0]    f_rec,

  // invalidation
  output               inv_start,
  output [1:0]         inv_kind,
  output [3:0]         inv_ctx,
  output [35:0]        inv_vpn,
  output               inv_busy,
  input                l2_inv_done,
  input                walk_inv_idle,
  input                xb_fence_done,

  // SDRAM channels
  output [1:0]         chan_reset,
  input  [1:0]         chan_up,

  // trace window
  output               tr_req,
  output               tr_write,
  output [9:2]         tr_addr,
  output [31:0]        tr_wdata,
  input                tr_ack,
  input  [31:0]        tr_rdata,

  // invalidation trace records, core domain
  output reg           inv_tr_valid,
  output reg [55:0]    inv_tr_rec,

  // interrupt, records lost by the ports in the core domain
  input  [7:0]         ev_lost,
  output               irq
);

  localparam [31:0] ID_VALUE     = 32'hBA4B_0100;
  localparam [31:0] CONFIG_VALUE = {11'd0, 5'd27, 3'd0, WALKS[3:0], 5'd16, 4'd7};

  localparam [2:0] S_IDLE    = 3'd0;
  localparam [2:0] S_ACCESS  = 3'd1;
  localparam [2:0] S_FORWARD = 3'd2;
  localparam [2:0] S_ACK     = 3'd3;
  localparam [2:0] S_REBUILD = 3'd4;

  integer i;

  // --------------------------------------------------------------------------
  // Register storage
  // --------------------------------------------------------------------------

  reg  [31:0]      smr_valid_r;
  reg  [32*11-1:0] smr_stream_r;
  reg  [32*11-1:0] smr_mask_r;
  reg  [32*4-1:0]  smr_ctx_r;
  reg  [15:0]      ctx_enable_r;
  reg  [15:0]      ctx_bypass_r;

  reg  [7:0]       port_ctrl_decouple;
  reg  [7:0]       port_ctrl_reset;
  reg  [8*8-1:0]   port_weight_r;
  reg  [7:0]       port_decouple_r;
  reg  [7:0]       port_link_down_r;
  reg  [7:0]       port_cleared;
  reg  [7:0]       port_clear_toggle;
  reg  [7:0]       port_clear_seen;
  reg  [7:0]       fq_ready_toggle;
  reg  [7:0]       fq_ready_seen;
  reg  [8*2-1:0]   port_reset_age;

  reg  [1:0]       chan_ctrl;

  reg  [19:0]      inv_va_lo;
  reg  [15:0]      inv_va_hi;
  reg              inv_busy_r;
  reg              inv_done;
  reg              inv_overrun;
  reg              inv_wait;
  reg              inv_toggle;
  reg              inv_toggle_seen;
  reg  [2:0]       inv_seen;
  reg  [1:0]       inv_kind_r;
  reg  [3:0]       inv_ctx_r;
  reg  [35:0]      inv_vpn_r;

  reg  [31:0]      read_value;
  reg  [31:0]      misc_value, port_value;

  wire [74:0]      fq_head;
  wire             fq_head_valid;
  reg  [5:0]       fq_count;
  reg  [15:0]      fq_dropped;
  reg  [31:0]      shadow_q;
  reg              initializing;

  wire [3:0]       irq_status;
  reg  [3:0]       irq_enable;
  reg              irq_dropped;

  // --------------------------------------------------------------------------
  // Bus slave
  // --------------------------------------------------------------------------

  reg  [2:0]  state;
  reg         access_write;
  reg  [15:0] access_addr;
  reg  [31:0] access_data;
  reg  [31:0] read_data;

  wire [15:0] byte_addr     = {rb_addr, 2'b00};
  wire        trace_window  = byte_addr[15:10] == 6'b000100;

  // decoded access
  wire        area_misc     = access_addr[15:8]  == 8'h00;
  wire        area_port     = access_addr[15:8]  == 8'h01;
  wire        area_smr      = access_addr[15:8]  == 8'h04;
  wire        area_ctx      = access_addr[15:10] == 6'b000010;
  wire        area_misc_rw  = access_addr[7:0] == 8'h14 || access_addr[7:0] == 8'h18 ||
                              access_addr[7:0] == 8'h40;
  wire [2:0]  port_index    = access_addr[7:5];
  wire [2:0]  port_reg      = access_addr[4:2];
  wire [4:0]  smr_index     = access_addr[7:3];
  wire [3:0]  ctx_index     = access_addr[9:6];
  wire [3:0]  ctx_field     = access_addr[5:2];
  wire        write_now     = cfg_en && state == S_ACCESS && access_write;

  wire        write_inv_cmd    = write_now && area_misc && access_addr[7:0] == 8'h10;
  wire        write_fq_pop     = write_now && area_misc && access_addr[7:0] == 8'h30;
  wire        write_irq_status = write_now && area_misc && access_addr[7:0] == 8'h48;
  wire        write_irq_enable = write_now && area_misc && access_addr[7:0] == 8'h4C;
  wire        write_smr        = write_now && area_smr;

  // A stream entry write is acknowledged once its table rebuild is done
  reg         rebuild_toggle;
  reg         rebuild_done;

  always @(posedge cfg_clk) begin
    if (cfg_en) begin
      if (!rst_n) begin
        state <= S_IDLE;
      end else begin
        case (state)
          S_IDLE:
            if (rb_req && !initializing) begin
              access_write <= rb_write;
              access_addr  <= byte_addr;
              access_data  <= rb_wdata;
              state        <= trace_window ? S_FORWARD : S_ACCESS;
            end
          S_ACCESS:
            state <= access_write && area_smr ? S_REBUILD : S_ACK;
          S_REBUILD:
            if (rebuild_done == rebuild_toggle)
              state <= S_ACK;
          S_FORWARD:
            if (tr_ack) begin
              read_data <= tr_rdata;
              state     <= S_ACK;
            end
          default:
            state <= S_IDLE;
        endcase
        if (state == S_ACCESS)
          read_data <= access_write ? 32'd0 : read_value;
      end
    end
  end

  // The state moves only on enabled cycles, so the acknowledge is also held
  // low by the reset itself.
  assign rb_ack   = rst_n && state == S_ACK;
  assign rb_rdata = read_data;
  assign tr_req   = state == S_FORWARD;
  assign tr_write = access_write;
  assign tr_addr  = access_addr[9:2];
  assign tr_wdata = access_data;

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  always @* begin
    case (access_addr[7:0])
      8'h00:   misc_value = ID_VALUE;
      8'h04:   misc_value = CONFIG_VALUE;
      8'h1C:   misc_value = {30'd0, inv_overrun, inv_busy_r};
      8'h20:   misc_value = {fq_dropped, 10'd0, fq_count};
      8'h24:   misc_value = {fq_head_valid, 4'd0, fq_head[23:22], fq_head[21:18], fq_head[17],
                             fq_head[16:13], fq_head[12:5], fq_head[4], fq_head[74:72], fq_head[3:0]}
                            & {32{fq_head_valid}};
      8'h28:   misc_value = fq_head[55:24] & {32{fq_head_valid}};
      8'h2C:   misc_value = {16'd0, fq_head[71:56]} & {32{fq_head_valid}};
      8'h44:   misc_value = {30'd0, chan_up};
      8'h48:   misc_value = {28'd0, irq_status};
      8'h4C:   misc_value = {28'd0, irq_enable};
      default: misc_value = 32'd0;
    endcase

    // Entries are selected by comparing with each index, which maps to a
    // plain multiplexer instead of a shifter.
    port_value = 32'd0;
    for (i = 0; i < 8; i = i + 1)
      if (port_index == i[2:0])
        port_value = {28'd0, port_cleared[i], port_decouple_r[i], link_up[i], port_drained[i]};

    if (area_misc && area_misc_rw)
      read_value = shadow_q;
    else if (area_misc)
      read_value = misc_value;
    else if (area_port && port_reg == 3'd1)
      read_value = port_value;
    else if (area_port && (port_reg == 3'd0 || port_reg == 3'd2))
      read_value = shadow_q;
    else if (area_smr || area_ctx)
      read_value = shadow_q;
    else
      read_value = 32'd0;
  end

  // --------------------------------------------------------------------------
  // Register read-back copy
  // --------------------------------------------------------------------------

  // Every register that the host writes and reads back unchanged is also
  // written into a RAM that answers its reads, which avoids a read
  // multiplexer over the stream table, the contexts and the port registers.
  // The RAM is swept to the reset values after reset, and the bus waits for
  // it.
  reg  [31:0] shadow_mem [0:511];
  reg  [8:0]  init_index;
  reg  [8:0]  shadow_write_index;
  reg  [31:0] shadow_write_data;
  reg         shadow_write;

  // word index: contexts at 256 + word, stream entries at 128 + word, port
  // registers at 64 + word, subsystem registers at word
  function [8:0] shadow_slot(input [11:2] address);
    shadow_slot = address[11] ? {1'b1, address[9:2]} : {1'b0, address[10], address[8], address[7:2]};
  endfunction

  wire [8:0]  shadow_read_index = shadow_slot(byte_addr[11:2]);
  wire        init_weight       = init_index[8:6] == 3'b001 && init_index[2:0] == 3'd2;

  always @* begin
    shadow_write       = 1'b0;
    shadow_write_index = shadow_slot(access_addr[11:2]);
    shadow_write_data  = 32'd0;
    if (initializing) begin
      shadow_write       = 1'b1;
      shadow_write_index = init_index;
      shadow_write_data  = init_weight ? 32'd16 : 32'd0;
    end else if (write_now && area_misc && area_misc_rw) begin
      shadow_write = 1'b1;
      if (access_addr[7:0] == 8'h14)
        shadow_write_data = {access_data[31:12], 12'd0};
      else if (access_addr[7:0] == 8'h18)
        shadow_write_data = {16'd0, access_data[15:0]};
      else
        shadow_write_data = {30'd0, access_data[1:0]};
    end else if (write_now && area_port && (port_reg == 3'd0 || port_reg == 3'd2)) begin
      shadow_write      = 1'b1;
      shadow_write_data = port_reg[1] ? {24'd0, access_data[7:0]} : {30'd0, access_data[1:0]};
    end else if (write_now && area_smr) begin
      shadow_write      = 1'b1;
      shadow_write_data = access_addr[2] ? {28'd0, access_data[3:0]}
                                         : {access_data[31], 4'd0, access_data[26:16], 5'd0, access_data[10:0]};
    end else if (write_now && area_ctx && ctx_field <= 4'd10) begin
      shadow_write = 1'b1;
      if (ctx_field == 4'd0)
        shadow_write_data = {30'd0, access_data[1:0]};
      else if (ctx_field[0])
        shadow_write_data = {access_data[31:12], 12'd0};
      else
        shadow_write_data = {16'd0, access_data[15:0]};
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_en) begin
      if (shadow_write)
        shadow_mem[shadow_write_index] <= shadow_write_data;
      shadow_q <= shadow_mem[shadow_read_index];
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_en) begin
      if (!rst_n) begin
        initializing <= 1'b1;
        init_index   <= 9'd0;
      end else if (initializing) begin
        init_index <= init_index + 9'd1;
        if (init_index == 9'd511)
          initializing <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  always @(posedge cfg_clk) begin : writes
    integer n;
    if (cfg_en) begin
      if (!rst_n) begin
        smr_valid_r        <= 32'd0;
        smr_stream_r       <= {32*11{1'b0}};
        smr_mask_r         <= {32*11{1'b0}};
        smr_ctx_r          <= {32*4{1'b0}};
        ctx_enable_r       <= 16'd0;
        ctx_bypass_r       <= 16'd0;
        port_ctrl_decouple <= 8'd0;
        port_ctrl_reset    <= 8'd0;
        port_weight_r      <= {8{8'd16}};
        chan_ctrl          <= 2'd0;
        inv_va_lo          <= 20'd0;
        inv_va_hi          <= 16'd0;
      end else if (write_now) begin
        if (area_misc) begin
          case (access_addr[7:0])
            8'h14: inv_va_lo <= access_data[31:12];
            8'h18: inv_va_hi <= access_data[15:0];
            8'h40: chan_ctrl <= access_data[1:0];
            default: ;
          endcase
        end

        for (n = 0; n < 8; n = n + 1)
          if (area_port && port_index == n[2:0]) begin
            if (port_reg == 3'd0) begin
              port_ctrl_decouple[n] <= access_data[0];
              port_ctrl_reset[n]    <= access_data[1];
            end
            if (port_reg == 3'd2)
              port_weight_r[n*8 +: 8] <= access_data[7:0];
          end

        for (n = 0; n < 32; n = n + 1)
          if (area_smr && smr_index == n[4:0]) begin
            if (access_addr[2]) begin
              smr_ctx_r[n*4 +: 4] <= access_data[3:0];
            end else begin
              smr_valid_r[n]           <= access_data[31];
              smr_mask_r[n*11 +: 11]   <= access_data[26:16];
              smr_stream_r[n*11 +: 11] <= access_data[10:0];
            end
          end

        for (n = 0; n < 16; n = n + 1)
          if (area_ctx && ctx_index == n[3:0] && ctx_field == 4'd0) begin
            ctx_enable_r[n] <= access_data[0];
            ctx_bypass_r[n] <= access_data[1];
          end
      end
    end
  end

  assign ctx_enable   = ctx_enable_r;
  assign ctx_bypass   = ctx_bypass_r;
  assign port_weight  = port_weight_r;
  assign chan_reset   = chan_ctrl;

  // --------------------------------------------------------------------------
  // Stream table rebuild
  // --------------------------------------------------------------------------

  // Ports whose streams an entry value can match
  function [7:0] entry_ports(input valid, input [2:0] port, input [2:0] mask);
    integer n;
    for (n = 0; n < 8; n = n + 1)
      entry_ports[n] = valid && ((n[2:0] ^ port) & mask) == 3'd0;
  endfunction

  // Rebuild request with the ports of the old and the new value
  wire [7:0] old_ports = entry_ports(smr_valid_r[smr_index], smr_stream_r[smr_index*11 + 8 +: 3],
                                     smr_mask_r[smr_index*11 + 8 +: 3]);
  wire [7:0] new_ports = access_addr[2] ? old_ports
                                        : entry_ports(access_data[31], access_data[10:8], access_data[26:24]);
  reg  [7:0] rebuild_ports;

  always @(posedge cfg_clk) begin
    if (cfg_en) begin
      if (!rst_n) begin
        rebuild_toggle <= 1'b0;
      end else if (write_smr) begin
        rebuild_toggle <= !rebuild_toggle;
        rebuild_ports  <= old_ports | new_ports;
      end
    end
  end

  // Scan of every AxUSER value of each port to rebuild, lowest port first.
  // The core clock reads the entry registers directly. They hold still
  // through a rebuild, because the bus takes no other access until the
  // write that started it is acknowledged.
  reg         clearing;
  reg         rebuild_seen;
  reg  [7:0]  rebuild_left;
  reg  [7:0]  scan_user;
  reg  [2:0]  scan_port;
  wire        scan_busy = rebuild_left != 8'd0;
  wire        table_idle;

  always @* begin
    scan_port = 3'd0;
    for (i = 7; i >= 0; i = i - 1)
      if (rebuild_left[i])
        scan_port = i[2:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rebuild_seen <= 1'b0;
      rebuild_done <= 1'b0;
      rebuild_left <= 8'd0;
      scan_user    <= 8'd0;
    end else if (scan_busy) begin
      scan_user <= scan_user + 8'd1;
      if (scan_user == 8'd255)
        rebuild_left[scan_port] <= 1'b0;
    end else if (!clearing && rebuild_toggle != rebuild_seen) begin
      rebuild_seen <= rebuild_toggle;
      rebuild_left <= rebuild_ports;
    end else if (table_idle) begin
      rebuild_done <= rebuild_seen;
    end
  end

  // Matcher, lowest matching entry wins
  reg         match_valid;
  reg  [2:0]  match_port;
  reg  [7:0]  match_user;
  reg  [31:0] match;
  wire [10:0] scan_stream = {scan_port, scan_user};

  always @(posedge clk) begin : matcher
    integer e;
    match_valid <= rst_n && scan_busy;
    match_port  <= scan_port;
    match_user  <= scan_user;
    for (e = 0; e < 32; e = e + 1)
      match[e] <= smr_valid_r[e] &&
                  ((scan_stream ^ smr_stream_r[e*11 +: 11]) & smr_mask_r[e*11 +: 11]) == 11'd0;
  end

  reg  [31:0]  pick_any;
  reg  [127:0] pick_ctx;
  integer      level;

  always @* begin
    pick_any = match;
    pick_ctx = smr_ctx_r;
    for (level = 16; level >= 1; level = level / 2)
      for (i = 0; i < level; i = i + 1) begin
        pick_ctx[i*4 +: 4] = pick_any[2*i] ? pick_ctx[8*i +: 4] : pick_ctx[8*i+4 +: 4];
        pick_any[i]        = pick_any[2*i] || pick_any[2*i+1];
      end
  end

  // Table writes. After reset every word of every table is written invalid
  // before any port may accept a request.
  reg  [7:0]  clear_user;

  always @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_user  <= 8'd0;
      table_we    <= 8'd0;
      table_ready <= 1'b0;
    end else begin
      table_ready <= !clearing;
      if (clearing) begin
        clear_user  <= clear_user + 8'd1;
        clearing    <= clear_user != 8'd255;
        table_we    <= 8'hFF;
        table_waddr <= clear_user;
        table_wdata <= 5'd0;
      end else begin
        table_we    <= match_valid ? 8'd1 << match_port : 8'd0;
        table_waddr <= match_user;
        table_wdata <= pick_any[0] ? {1'b1, pick_ctx[3:0]} : 5'd0;
      end
    end
  end

  // The acknowledge waits until the last write of the rebuild has reached
  // every table.
  assign table_idle = !clearing && !match_valid && table_we == 8'd0;

  // --------------------------------------------------------------------------
  // Context page numbers
  // --------------------------------------------------------------------------

  // Root and window page numbers are read only by the walker, one context at
  // a time, so they sit in LUT RAM with its read address. Each field is two
  // RAMs, one per register word. The reset sweep writes them to zero, and no
  // walk can start before it ends because every context is disabled.
  wire        ctx_write      = initializing || (write_now && area_ctx);
  wire [3:0]  ctx_write_slot = initializing ? init_index[3:0] : ctx_index;
  wire [19:0] ctx_write_low  = initializing ? 20'd0 : access_data[31:12];
  wire [15:0] ctx_write_high = initializing ? 16'd0 : access_data[15:0];
  wire [5*36-1:0] ctx_pages;

  genvar f;
  generate
    for (f = 0; f < 5; f = f + 1) begin : page
      reg [19:0] low  [0:15];
      reg [15:0] high [0:15];

      always @(posedge cfg_clk) begin
        if (cfg_en && ctx_write && (initializing || ctx_field == 2*f + 1))
          low[ctx_write_slot] <= ctx_write_low;
        if (cfg_en && ctx_write && (initializing || ctx_field == 2*f + 2))
          high[ctx_write_slot] <= ctx_write_high;
      end

      assign ctx_pages[f*36 +: 36] = {high[ctx_select], low[ctx_select]};
    end
  endgenerate

  assign ctx_root_ppn = ctx_pages[35:0];
  assign ctx_vbase    = ctx_pages[71:36];
  assign ctx_vlimit   = ctx_pages[107:72];
  assign ctx_obase    = ctx_pages[143:108];
  assign ctx_olimit   = ctx_pages[179:144];

  // --------------------------------------------------------------------------
  // Invalidation control
  // --------------------------------------------------------------------------

  // The completion inputs are sampled from the second configuration edge
  // after the start, when they already reflect it.
  always @(posedge cfg_clk) begin
    if (cfg_en) begin
      if (!rst_n) begin
        inv_busy_r  <= 1'b0;
        inv_done    <= 1'b0;
        inv_overrun <= 1'b0;
        inv_wait    <= 1'b0;
        inv_toggle  <= 1'b0;
        inv_seen    <= 3'd0;
        inv_kind_r  <= 2'd0;
        inv_ctx_r   <= 4'd0;
        inv_vpn_r   <= 36'd0;
      end else begin
        inv_wait <= 1'b0;

        if (write_inv_cmd) begin
          if (inv_busy_r) begin
            inv_overrun <= 1'b1;
          end else begin
            inv_busy_r  <= 1'b1;
            inv_wait    <= 1'b1;
            inv_toggle  <= !inv_toggle;
            inv_seen    <= 3'd0;
            // Reserved kind 3 runs as invalidate-all, which is always safe
            inv_kind_r  <= (access_data[1:0] == 2'd3) ? 2'd0 : access_data[1:0];
            inv_ctx_r   <= access_data[7:4];
            inv_vpn_r   <= {inv_va_hi, inv_va_lo};
          end
        end else if (write_now && area_misc && access_addr[7:0] == 8'h1C && access_data[1]) begin
          inv_overrun <= 1'b0;
        end

        // Busy falling sets the interrupt bit, after any clear in this cycle
        if (write_irq_status && access_data[3])
          inv_done <= 1'b0;

        if (inv_busy_r && !inv_wait) begin
          inv_seen <= inv_seen | {xb_fence_done, walk_inv_idle, l2_inv_done};
          if ((inv_seen | {xb_fence_done, walk_inv_idle, l2_inv_done}) == 3'b111) begin
            inv_busy_r <= 1'b0;
            inv_done   <= 1'b1;
          end
        end
      end
    end
  end

  assign inv_start = inv_toggle ^ inv_toggle_seen;
  assign inv_kind  = inv_kind_r;
  assign inv_ctx   = inv_ctx_r;
  assign inv_vpn   = inv_vpn_r;
  assign inv_busy  = inv_busy_r;

  // Trace records of the start and of busy falling. The command fields
  // hold until the next INV_CMD, two core cycles after busy falls at least.
  reg inv_busy_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      inv_busy_seen <= 1'b0;
      inv_tr_valid  <= 1'b0;
    end else begin
      inv_busy_seen <= inv_busy_r;
      inv_tr_valid  <= inv_start || (inv_busy_seen && !inv_busy_r);
    end
    inv_tr_rec <= {inv_start ? 4'd9 : 4'd10, 3'd0, 1'b0, 2'd0, inv_kind_r, inv_ctx_r,
                   inv_vpn_r[33:0], 6'd0};
  end

  // --------------------------------------------------------------------------
  // Port sequencing
  // --------------------------------------------------------------------------

  // A port reset clears the port once it has been decoupled for three
  // configuration cycles and reports drained, then holds until released.
  always @(posedge cfg_clk) begin : sequencing
    integer n;
    if (cfg_en) begin
      if (!rst_n) begin
        port_decouple_r   <= 8'd0;
        port_link_down_r  <= 8'd0;
        port_cleared      <= 8'd0;
        port_clear_toggle <= 8'd0;
        port_reset_age    <= 16'd0;
      end else begin
        port_decouple_r  <= port_ctrl_decouple | port_ctrl_reset | ~link_up;
        port_link_down_r <= ~link_up;
        for (n = 0; n < 8; n = n + 1) begin
          if (!port_ctrl_reset[n]) begin
            port_cleared[n]         <= 1'b0;
            port_reset_age[n*2 +: 2] <= 2'd0;
          end else begin
            if (port_reset_age[n*2 +: 2] != 2'd3)
              port_reset_age[n*2 +: 2] <= port_reset_age[n*2 +: 2] + 2'd1;
            if (port_reset_age[n*2 +: 2] == 2'd3 && port_drained[n] && !port_cleared[n]) begin
              port_clear_toggle[n] <= !port_clear_toggle[n];
              port_cleared[n]      <= 1'b1;
            end
          end
        end
      end
    end
  end

  assign port_decouple  = port_decouple_r;
  assign port_link_down = port_link_down_r;
  assign port_clear     = port_clear_toggle ^ port_clear_seen;

  // --------------------------------------------------------------------------
  // Core-clock pulses
  // --------------------------------------------------------------------------

  // Each pulse is a configuration-domain toggle compared with its core-clock
  // copy, so it lasts exactly one core cycle whether the configuration clock
  // is the core clock with an enable or a divided clock.
  always @(posedge clk) begin
    if (!rst_n) begin
      inv_toggle_seen <= 1'b0;
      port_clear_seen <= 8'd0;
      fq_ready_seen   <= 8'd0;
    end else begin
      inv_toggle_seen <= inv_toggle;
      port_clear_seen <= port_clear_toggle;
      fq_ready_seen   <= fq_ready_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Fault queue
  // --------------------------------------------------------------------------

  // The queue sits in block RAM. A read of the entry being written occurs
  // only when the queue is empty, and head valid is low in that cycle.
  (* ram_style = "block", no_rw_check *)
  reg  [74:0] fq_mem [0:31];
  reg  [4:0]  fq_write_ptr;
  reg  [4:0]  fq_read_ptr;
  reg  [74:0] fq_head_r;
  reg         fq_head_valid_r;
  reg  [2:0]  fq_last;
  reg  [7:0]  fq_pick;
  reg  [7:0]  fq_grant;
  reg  [2:0]  fq_port;
  reg  [71:0] fq_record;

  // Round robin over the ports, one record per configuration cycle. The pick
  // is one-hot, so the record is selected by an AND-OR over the ports.
  wire [7:0]  fq_offer = f_valid & ~f_ready;
  wire        fq_found = |fq_offer;

  always @* begin : fq_select
    reg [7:0] above;
    reg [7:0] masked;
    for (i = 0; i < 8; i = i + 1)
      above[i] = i > fq_last;
    masked = fq_offer & above;
    fq_pick = |masked ? masked & (~masked + 8'd1) : fq_offer & (~fq_offer + 8'd1);

    fq_port   = 3'd0;
    fq_record = 72'd0;
    for (i = 0; i < 8; i = i + 1)
      if (fq_pick[i]) begin
        fq_port   = fq_port | i[2:0];
        fq_record = fq_record | f_rec[i*72 +: 72];
      end
    fq_grant = rst_n ? fq_pick : 8'd0;
  end

  // A full queue still takes the record and counts it as dropped, so a port
  // never waits on the host. The port sees f_ready in the core cycle after
  // the configuration edge that took its record.
  assign f_ready = fq_ready_toggle ^ fq_ready_seen;

  wire fq_push = fq_found && fq_count != 6'd32;
  wire fq_pop  = write_fq_pop && fq_count != 6'd0;

  always @(posedge cfg_clk) begin
    if (cfg_en && fq_push && rst_n)
      fq_mem[fq_write_ptr] <= {fq_port, fq_record};
  end

  always @(posedge cfg_clk) begin
    if (cfg_en)
      fq_head_r <= fq_mem[fq_read_ptr];
  end

  always @(posedge cfg_clk) begin
    if (cfg_en) begin
      if (!rst_n) begin
        fq_write_ptr    <= 5'd0;
        fq_read_ptr     <= 5'd0;
        fq_count        <= 6'd0;
        fq_dropped      <= 16'd0;
        fq_last         <= 3'd7;
        fq_head_valid_r <= 1'b0;
        fq_ready_toggle <= 8'd0;
        irq_dropped     <= 1'b0;
      end else begin
        fq_ready_toggle <= fq_ready_toggle ^ fq_grant;
        if (fq_found)
          fq_last <= fq_port;
        if (fq_push)
          fq_write_ptr <= fq_write_ptr + 5'd1;
        if (fq_found && !fq_push && fq_dropped != 16'hFFFF)
          fq_dropped <= fq_dropped + 16'd1;

        // A drop sets the interrupt bit, after any clear in this cycle
        if (write_irq_status && access_data[1])
          irq_dropped <= 1'b0;
        if (fq_found && !fq_push)
          irq_dropped <= 1'b1;
        if (fq_pop)
          fq_read_ptr <= fq_read_ptr + 5'd1;
        fq_count <= fq_count + {5'd0, fq_push} - {5'd0, fq_pop};
        // valid follows the head data, which lags a pointer change by a cycle
        fq_head_valid_r <= fq_count != 6'd0 && !fq_pop;
      end
    end
  end

  assign fq_head       = fq_head_r;
  assign fq_head_valid = fq_head_valid_r;

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  // A lost record is a one-cycle core pulse. It flips a core toggle that the
  // configuration domain samples and acknowledges, and losses while a flip
  // is pending merge into it, because the status bit needs only one.
  reg        lost_toggle;
  reg        lost_sample;
  reg        lost_seen;
  reg        irq_lost;
  reg        irq_r;

  always @(posedge clk) begin
    if (!rst_n)
      lost_toggle <= 1'b0;
    else if (|ev_lost && lost_toggle == lost_seen)
      lost_toggle <= !lost_toggle;
  end

  assign irq_status = {inv_done, irq_lost, irq_dropped, fq_count != 6'd0};

  // A cause in the cycle of a clearing write wins over the clear
  always @(posedge cfg_clk) begin
    if (cfg_en) begin
      if (!rst_n) begin
        lost_sample <= 1'b0;
        lost_seen   <= 1'b0;
        irq_lost    <= 1'b0;
        irq_enable  <= 4'd0;
        irq_r       <= 1'b0;
      end else begin
        lost_sample <= lost_toggle;
        lost_seen   <= lost_sample;
        if (write_irq_status && access_data[2])
          irq_lost <= 1'b0;
        if (lost_sample != lost_seen)
          irq_lost <= 1'b1;
        if (write_irq_enable)
          irq_enable <= access_data[3:0];
        irq_r       <= |(irq_status & irq_enable);
      end
    end
  end

  assign irq = irq_r;

endmodule
