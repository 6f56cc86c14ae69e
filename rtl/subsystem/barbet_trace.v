// ----------------------------------------------------------------------------
// barbet_trace.v  Trace capture, trigger and per-port counters
// ----------------------------------------------------------------------------

module barbet_trace (
  input              clk,
  input              rst_n,
  input              trace_en,

  // record sources
  input  [7:0]       tr_valid,
  input  [8*72-1:0]  tr_rec,
  input  [8*3-1:0]   tr_lost,
  input  [1:0]       walker_tr_valid,
  input  [2*56-1:0]  walker_tr_rec,
  input              config_tr_valid,
  input  [55:0]      config_tr_rec,

  // counter events
  input  [7:0]       ev_accept,
  input  [7:0]       ev_chunk,
  input  [7:0]       ev_miss,
  input  [7:0]       ev_fault,
  input  [7:0]       ev_lost,
  input              ev_walk,
  input  [2:0]       ev_walk_port,

  // register window, configuration domain
  input              cfg_clk,
  input              cfg_en,
  input              tr_req,
  input              tr_write,
  input  [9:2]       tr_addr,
  input  [31:0]      tr_wdata,
  output             tr_ack,
  output [31:0]      tr_rdata
);

  localparam [1:0] S_IDLE   = 2'd0;
  localparam [1:0] S_SELECT = 2'd1;
  localparam [1:0] S_READ   = 2'd2;
  localparam [1:0] S_ACK    = 2'd3;

  // ports 0 to 7, walk start, fill, invalidation
  localparam SOURCES = 11;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  reg  [3:0]  trigger_event;
  reg  [2:0]  trigger_port;
  reg         trigger_any;
  reg  [12:0] post_records;
  reg  [12:0] read_ptr;
  reg         arm_bit;
  reg         arm_toggle;
  reg         stop_toggle;
  reg         force_toggle;

  // capture state, trace domain
  reg         armed;
  reg         triggered;
  reg         stopped;
  reg         wrapped;
  reg  [12:0] write_ptr;
  reg  [12:0] trigger_ptr;
  reg  [12:0] post_left;
  reg         force_pending;
  reg         epoch_known;
  reg  [31:0] written_epoch;
  reg  [47:0] time_now;
  reg  [31:0] dropped;
  reg         arm_seen;
  reg         stop_seen;
  reg         force_seen;

  wire        capturing = armed && !stopped;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // The chunk, miss, walk and fault counters of every port keep a 6-bit low
  // part in flops and the rest in a LUT RAM. Each cycle one counter in turn
  // has its low part added into the RAM, and a host read takes that cycle for
  // the counter it reads, so the sum it returns is the whole count. A host
  // read takes at most two core cycles in eight, so a low part gains at most
  // 45 between two of its turns. CNT_LOST saturates and stays in flops.
  wire [31:0]     count_event;
  wire            count_host;
  wire [4:0]      count_host_index;
  reg  [4:0]      count_turn;
  reg  [31:0]     count_known;
  reg  [32*6-1:0] count_low;
  reg  [31:0]     count_high [0:31];
  reg  [5:0]      count_low_word;
  reg  [8*16-1:0] count_lost;
  reg  [7:0]      walk_event;

  always @* begin : walk_decode
    integer n;
    for (n = 0; n < 8; n = n + 1)
      walk_event[n] = ev_walk && ev_walk_port == n[2:0];
  end

  assign count_event = {ev_fault, walk_event, ev_miss, ev_chunk};

  wire [4:0] count_index = count_host ? count_host_index : count_turn;

  always @* begin : low_select
    integer n;
    count_low_word = 6'd0;
    for (n = 0; n < 32; n = n + 1)
      if (count_index == n[4:0])
        count_low_word = count_low[n*6 +: 6];
  end

  wire [31:0] count_base = count_known[count_index] ? count_high[count_index] : 32'd0;
  wire [31:0] count_sum  = count_base + {26'd0, count_low_word};

  always @(posedge clk) begin
    if (trace_en && rst_n)
      count_high[count_index] <= count_sum;
  end

  always @(posedge clk) begin : counters
    integer n;
    if (trace_en) begin
      if (!rst_n) begin
        count_turn  <= 5'd0;
        count_known <= 32'd0;
        count_low   <= {32*6{1'b0}};
        count_lost  <= {8*16{1'b0}};
      end else begin
        if (!count_host)
          count_turn <= count_turn + 5'd1;
        count_known[count_index] <= 1'b1;
        for (n = 0; n < 32; n = n + 1)
          if (count_index == n[4:0])
            count_low[n*6 +: 6] <= {5'd0, count_event[n]};
          else if (count_event[n])
            count_low[n*6 +: 6] <= count_low[n*6 +: 6] + 6'd1;
        for (n = 0; n < 8; n = n + 1)
          if (ev_lost[n] && count_lost[n*16 +: 16] != 16'hFFFF)
            count_lost[n*16 +: 16] <= count_lost[n*16 +: 16] + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Source registers
  // --------------------------------------------------------------------------

  // A port's record gets its port number here, the walker's keeps the
  // MSHR's first port.
  reg  [SOURCES-1:0] in_valid;
  reg  [55:0]        in_rec [0:SOURCES-1];
  reg  [8*3-1:0]     in_lost;

  always @(posedge clk) begin : source_registers
    integer n;
    if (trace_en) begin
      if (!rst_n) begin
        in_valid <= {SOURCES{1'b0}};
        in_lost  <= {8*3{1'b0}};
      end else begin
        in_valid <= {config_tr_valid, walker_tr_valid, tr_valid};
        in_lost  <= tr_lost;
      end
      for (n = 0; n < 8; n = n + 1)
        in_rec[n] <= {tr_rec[n*72+52 +: 4], n[2:0], tr_rec[n*72 +: 49]};
      in_rec[8]  <= walker_tr_rec[55:0];
      in_rec[9]  <= walker_tr_rec[111:56];
      in_rec[10] <= config_tr_rec;
    end
  end

  // --------------------------------------------------------------------------
  // Record selection
  // --------------------------------------------------------------------------

  // Round robin from the source after the last one taken. While a time
  // mark is written the selected record waits, so nothing is taken.
  reg  [3:0]         source_last;
  reg  [SOURCES-1:0] above_last;
  reg  [SOURCES-1:0] pick;
  reg  [3:0]         pick_index;
  reg  [55:0]        picked;
  reg  [3:0]         offered;
  reg  [5:0]         lost_sum;

  wire               hold;
  wire               take = capturing && !hold && |in_valid;

  always @* begin : selection
    integer n;
    reg [SOURCES-1:0] masked;
    for (n = 0; n < SOURCES; n = n + 1)
      above_last[n] = n > source_last;
    masked = in_valid & above_last;
    if (|masked)
      pick = masked & (~masked + 1'b1);
    else
      pick = in_valid & (~in_valid + 1'b1);

    pick_index = 4'd0;
    picked     = 56'd0;
    for (n = 0; n < SOURCES; n = n + 1)
      if (pick[n]) begin
        pick_index = pick_index | n[3:0];
        picked     = picked | in_rec[n];
      end
  end

  always @* begin : loss_sum
    integer n;
    offered  = 4'd0;
    lost_sum = 6'd0;
    for (n = 0; n < SOURCES; n = n + 1)
      offered = offered + {3'd0, in_valid[n]};
    for (n = 0; n < 8; n = n + 1)
      lost_sum = lost_sum + {3'd0, in_lost[n*3 +: 3]};
  end

  // selected record, waiting for the write
  reg         held_valid;
  reg  [55:0] held_rec;
  reg  [15:0] held_stamp;
  reg  [31:0] held_epoch;
  reg         held_match;
  reg  [6:0]  loss;

  wire pick_match = picked[55:52] == trigger_event &&
                    (trigger_any || picked[51:49] == trigger_port);

  always @(posedge clk) begin
    if (trace_en) begin
      if (!rst_n) begin
        source_last <= 4'd10;
        held_valid  <= 1'b0;
        loss        <= 7'd0;
      end else begin
        if (!hold)
          held_valid <= take;
        if (take)
          source_last <= pick_index;
        loss <= capturing ? {3'd0, offered} + {1'd0, lost_sum} - {6'd0, take} : 7'd0;
      end
      if (!hold) begin
        held_rec   <= picked;
        held_stamp <= time_now[15:0];
        held_epoch <= time_now[47:16];
        held_match <= pick_match;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Capture and trigger
  // --------------------------------------------------------------------------

  wire arm_request   = arm_toggle != arm_seen;
  wire stop_request  = stop_toggle != stop_seen;
  wire force_request = force_toggle != force_seen;

  // A disarm writes nothing in its cycle, so that after a wrap the entry at
  // the write pointer stays the oldest.
  wire writing     = capturing && !stop_request;

  // A time mark goes before the first record of a capture and before every
  // record whose upper time bits differ from those of the last mark.
  wire need_mark   = !epoch_known || held_epoch != written_epoch;
  wire write_mark  = writing && held_valid && need_mark;
  wire force_now   = writing && force_pending && !triggered && !write_mark;
  wire force_stop  = force_now && post_records == 13'd0;
  wire write_rec   = writing && held_valid && !need_mark && !force_stop;
  wire write_any   = write_mark || write_rec;
  wire event_match = write_rec && !triggered && held_match;

  assign hold = write_mark;

  wire [71:0] write_data = write_mark ? {40'd0, held_epoch} : {held_stamp, held_rec};

  // dropped count, saturating
  wire [32:0] dropped_sum = {1'b0, dropped} + {26'd0, loss};

  always @(posedge clk) begin
    if (trace_en) begin
      if (!rst_n) begin
        time_now      <= {48{1'b1}};
        armed         <= 1'b0;
        triggered     <= 1'b0;
        stopped       <= 1'b0;
        wrapped       <= 1'b0;
        write_ptr     <= 13'd0;
        trigger_ptr   <= 13'd0;
        post_left     <= 13'd0;
        force_pending <= 1'b0;
        epoch_known   <= 1'b0;
        written_epoch <= 32'd0;
        dropped       <= 32'd0;
        arm_seen      <= 1'b0;
        stop_seen     <= 1'b0;
        force_seen    <= 1'b0;
      end else begin
        time_now   <= time_now + 48'd1;
        arm_seen   <= arm_toggle;
        stop_seen  <= stop_toggle;
        force_seen <= force_toggle;

        if (arm_request)
          dropped <= 32'd0;
        else if (dropped_sum[32])
          dropped <= 32'hFFFF_FFFF;
        else
          dropped <= dropped_sum[31:0];

        if (arm_request) begin
          armed         <= 1'b1;
          triggered     <= 1'b0;
          stopped       <= 1'b0;
          wrapped       <= 1'b0;
          write_ptr     <= 13'd0;
          trigger_ptr   <= 13'd0;
          post_left     <= 13'd0;
          force_pending <= 1'b0;
          epoch_known   <= 1'b0;
        end else if (stop_request) begin
          armed         <= 1'b0;
          force_pending <= 1'b0;
        end else if (capturing) begin
          if (write_any) begin
            write_ptr <= write_ptr + 13'd1;
            if (write_ptr == 13'h1FFF)
              wrapped <= 1'b1;
          end
          if (write_mark) begin
            epoch_known   <= 1'b1;
            written_epoch <= held_epoch;
          end

          if (force_request && !triggered)
            force_pending <= 1'b1;

          // A forced trigger has no trigger record. The record written in
          // its cycle is the first of the post records.
          if (force_now) begin
            triggered     <= 1'b1;
            trigger_ptr   <= write_ptr;
            force_pending <= 1'b0;
            if (post_records == 13'd0)
              stopped <= 1'b1;
            else if (write_rec) begin
              post_left <= post_records - 13'd1;
              if (post_records == 13'd1)
                stopped <= 1'b1;
            end else
              post_left <= post_records;
          end else if (event_match) begin
            triggered   <= 1'b1;
            trigger_ptr <= write_ptr;
            post_left   <= post_records;
            if (post_records == 13'd0)
              stopped <= 1'b1;
          end else if (write_rec && triggered) begin
            post_left <= post_left - 13'd1;
            if (post_left == 13'd1)
              stopped <= 1'b1;
          end
        end else begin
          force_pending <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Trace buffer
  // --------------------------------------------------------------------------

  reg  [71:0] trace_mem [0:8191];
  reg  [71:0] ram_q;
  reg         ram_collided;

  always @(posedge clk) begin
    if (trace_en && write_any)
      trace_mem[write_ptr] <= write_data;
  end

  // A read of the entry written at the same edge is not defined on either
  // target. The collision is noted and the entry read again.
  always @(posedge cfg_clk) begin
    if (cfg_en) begin
      ram_q        <= trace_mem[read_ptr];
      ram_collided <= trace_en && write_any && write_ptr == read_ptr;
    end
  end

  // --------------------------------------------------------------------------
  // Register slave
  // --------------------------------------------------------------------------

  reg  [1:0]  state;
  reg         access_write;
  reg  [9:2]  access_addr;
  reg  [12:0] access_data;
  reg  [31:0] read_data;
  reg  [31:0] counter_word;
  reg  [31:0] local_word;
  reg  [71:0] read_copy;
  reg         copy_stale;

  wire       area_counters = access_addr[9:8] == 2'b01;
  wire [2:0] counter_port  = access_addr[7:5];
  wire [2:0] counter_kind  = access_addr[4:2];
  wire       read_data0    = !access_write && access_addr[9:2] == 8'h05;

  always @(posedge cfg_clk) begin
    if (cfg_en) begin
      if (!rst_n) begin
        state         <= S_IDLE;
        trigger_event <= 4'd0;
        trigger_port  <= 3'd0;
        trigger_any   <= 1'b0;
        post_records  <= 13'd0;
        read_ptr      <= 13'd0;
        arm_bit       <= 1'b0;
        arm_toggle    <= 1'b0;
        stop_toggle   <= 1'b0;
        force_toggle  <= 1'b0;
      end else begin
        case (state)
          S_IDLE:
            if (tr_req) begin
              access_write <= tr_write;
              access_addr  <= tr_addr;
              access_data  <= tr_wdata[12:0];
              state        <= S_SELECT;
            end
          S_SELECT:
            state <= S_READ;
          S_READ:
            state <= S_ACK;
          default:
            state <= S_IDLE;
        endcase

        if (state == S_SELECT && access_write && access_addr[9:8] == 2'b00) begin
          case (access_addr[7:2])
            // arm on a rising arm bit, disarm on a falling one
            6'h00: begin
              arm_bit <= access_data[0];
              if (access_data[0] && !arm_bit)
                arm_toggle <= !arm_toggle;
              if (!access_data[0] && arm_bit)
                stop_toggle <= !stop_toggle;
              if (access_data[1] && access_data[0] && arm_bit)
                force_toggle <= !force_toggle;
            end
            6'h01: {trigger_any, trigger_port, trigger_event} <= access_data[7:0];
            6'h02: post_records <= access_data[12:0];
            6'h04: read_ptr     <= access_data[12:0];
            default: ;
          endcase
        end

        if (state == S_READ)
          read_data <= access_write ? 32'd0 : (area_counters ? counter_word : local_word);
      end
    end
  end

  // TRACE_DATA0 copies the whole record, so the three words belong to one
  // write even while the capture overwrites the entry.
  always @(posedge cfg_clk) begin
    if (cfg_en) begin
      if (!rst_n) begin
        copy_stale <= 1'b0;
        read_copy  <= 72'd0;
      end else begin
        if (state == S_SELECT && read_data0)
          copy_stale <= ram_collided;
        else if (state == S_READ)
          copy_stale <= 1'b0;
        if (state == S_SELECT && read_data0)
          read_copy <= ram_q;
        if (state == S_READ && copy_stale)
          read_copy <= ram_q;
      end
    end
  end

  // counter word, registered in the first access cycle
  reg [1:0] count_host_kind;

  always @* begin
    case (counter_kind)
      3'd2:    count_host_kind = 2'd1;
      3'd3:    count_host_kind = 2'd2;
      3'd4:    count_host_kind = 2'd3;
      default: count_host_kind = 2'd0;
    endcase
  end

  assign count_host       = state == S_SELECT && area_counters;
  assign count_host_index = {count_host_kind, counter_port};

  always @(posedge cfg_clk) begin : counter_select
    integer n;
    reg [15:0] lost_word;
    if (cfg_en && state == S_SELECT) begin
      lost_word = 16'd0;
      for (n = 0; n < 8; n = n + 1)
        if (counter_port == n[2:0])
          lost_word = count_lost[n*16 +: 16];
      // CNT_BYTES is the chunk count times 64, which wraps the same way.
      case (counter_kind)
        3'd0:    counter_word <= {count_sum[25:0], 6'd0};
        3'd5:    counter_word <= {16'd0, lost_word};
        3'd6,
        3'd7:    counter_word <= 32'd0;
        default: counter_word <= count_sum;
      endcase
    end
  end

  always @* begin
    case (access_addr[7:2])
      6'h00:   local_word = {31'd0, arm_bit};
      6'h01:   local_word = {24'd0, trigger_any, trigger_port, trigger_event};
      6'h02:   local_word = {19'd0, post_records};
      6'h03:   local_word = {3'd0, write_ptr, 12'd0, wrapped, stopped, triggered, armed};
      6'h04:   local_word = {19'd0, read_ptr};
      6'h05:   local_word = copy_stale ? ram_q[31:0] : read_copy[31:0];
      6'h06:   local_word = read_copy[63:32];
      6'h07:   local_word = {24'd0, read_copy[71:64]};
      6'h08:   local_word = dropped;
      6'h09:   local_word = {19'd0, trigger_ptr};
      default: local_word = 32'd0;
    endcase
    if (access_addr[9:8] != 2'b00)
      local_word = 32'd0;
  end

  assign tr_ack   = state == S_ACK;
  assign tr_rdata = read_data;

  // Accepted bursts have no counter in the register map.
  wire unused = &{1'b0, ev_accept, tr_wdata[31:13], tr_rec[71:56], tr_rec[143:128],
                  tr_rec[215:200], tr_rec[287:272], tr_rec[359:344], tr_rec[431:416],
                  tr_rec[503:488], tr_rec[575:560], tr_rec[51:49], tr_rec[123:121],
                  tr_rec[195:193], tr_rec[267:265], tr_rec[339:337], tr_rec[411:409],
                  tr_rec[483:481], tr_rec[555:553]};

endmodule
