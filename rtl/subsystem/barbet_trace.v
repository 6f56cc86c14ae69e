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
  reg  [12:0] post_left;
  reg  [15:0] timestamp;
  reg  [15:0] dropped;
  reg         arm_seen;
  reg         stop_seen;
  reg         force_seen;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // CNT_BYTES is the chunk count times 64, which wraps the same way.
  reg  [8*32-1:0] count_chunks;
  reg  [8*32-1:0] count_misses;
  reg  [8*32-1:0] count_walks;
  reg  [8*32-1:0] count_faults;
  reg  [8*16-1:0] count_lost;

  always @(posedge clk) begin : counters
    integer n;
    if (trace_en) begin
      if (!rst_n) begin
        count_chunks <= {8*32{1'b0}};
        count_misses <= {8*32{1'b0}};
        count_walks  <= {8*32{1'b0}};
        count_faults <= {8*32{1'b0}};
        count_lost   <= {8*16{1'b0}};
      end else begin
        for (n = 0; n < 8; n = n + 1) begin
          if (ev_chunk[n])
            count_chunks[n*32 +: 32] <= count_chunks[n*32 +: 32] + 32'd1;
          if (ev_miss[n])
            count_misses[n*32 +: 32] <= count_misses[n*32 +: 32] + 32'd1;
          if (ev_walk && ev_walk_port == n[2:0])
            count_walks[n*32 +: 32] <= count_walks[n*32 +: 32] + 32'd1;
          if (ev_fault[n])
            count_faults[n*32 +: 32] <= count_faults[n*32 +: 32] + 32'd1;
          if (ev_lost[n] && count_lost[n*16 +: 16] != 16'hFFFF)
            count_lost[n*16 +: 16] <= count_lost[n*16 +: 16] + 16'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record selection
  // --------------------------------------------------------------------------

  // One record per cycle is taken, round robin. Records that arrive in the
  // same cycle as the one taken are dropped and counted.
  reg  [2:0]  source_last;
  reg  [2:0]  source;
  reg         source_found;
  reg  [2:0]  source_index;
  reg  [3:0]  source_count;

  always @* begin : selection
    integer n;
    source_found = 1'b0;
    source       = 3'd0;
    source_index = 3'd0;
    source_count = 4'd0;
    for (n = 1; n <= 8; n = n + 1) begin
      source_index = source_last + n[2:0];
      if (tr_valid[source_index]) begin
        source_count = source_count + 4'd1;
        if (!source_found) begin
          source_found = 1'b1;
          source       = source_index;
        end
      end
    end
  end

  reg         record_valid;
  reg  [71:0] record;
  reg  [71:0] chosen;

  always @* begin : chosen_select
    integer n;
    chosen = 72'd0;
    for (n = 0; n < 8; n = n + 1)
      if (source == n[2:0])
        chosen = tr_rec[n*72 +: 72];
  end

  always @(posedge clk) begin
    if (trace_en) begin
      if (!rst_n) begin
        source_last  <= 3'd7;
        record_valid <= 1'b0;
        timestamp    <= 16'd0;
        dropped      <= 16'd0;
      end else begin
        timestamp    <= timestamp + 16'd1;
        record_valid <= source_found;
        if (source_found)
          source_last <= source;
        if (source_count > 4'd1 && dropped != 16'hFFFF)
          dropped <= dropped + 16'd1;
      end
      // the trace unit stamps the time and the port itself
      record <= {timestamp, chosen[55:52], source, chosen[48:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Capture and trigger
  // --------------------------------------------------------------------------

  reg  [71:0] trace_mem [0:8191];
  reg  [71:0] read_q;

  wire arm_request   = arm_toggle != arm_seen;
  wire stop_request  = stop_toggle != stop_seen;
  wire force_request = force_toggle != force_seen;
  wire match         = record[55:52] == trigger_event && (trigger_any || record[51:49] == trigger_port);
  wire capturing     = armed && !stopped;
  wire trigger_now   = !triggered && (force_request || (record_valid && match));
  wire store         = capturing && record_valid;

  always @(posedge clk) begin
    if (trace_en && store)
      trace_mem[write_ptr] <= record;
  end

  always @(posedge cfg_clk) begin
    if (cfg_en)
      read_q <= trace_mem[read_ptr];
  end

  always @(posedge clk) begin
    if (trace_en) begin
      if (!rst_n) begin
        armed      <= 1'b0;
        triggered  <= 1'b0;
        stopped    <= 1'b0;
        wrapped    <= 1'b0;
        write_ptr  <= 13'd0;
        post_left  <= 13'd0;
        arm_seen   <= 1'b0;
        stop_seen  <= 1'b0;
        force_seen <= 1'b0;
      end else begin
        arm_seen   <= arm_toggle;
        stop_seen  <= stop_toggle;
        force_seen <= force_toggle;

        if (arm_request) begin
          armed     <= 1'b1;
          triggered <= 1'b0;
          stopped   <= 1'b0;
          wrapped   <= 1'b0;
          write_ptr <= 13'd0;
        end else if (stop_request) begin
          armed <= 1'b0;
        end else if (capturing) begin
          // the trigger record is kept, then post_records more
          if (store) begin
            write_ptr <= write_ptr + 13'd1;
            if (write_ptr == 13'h1FFF)
              wrapped <= 1'b1;
            if (triggered) begin
              post_left <= post_left - 13'd1;
              if (post_left == 13'd1)
                stopped <= 1'b1;
            end
          end
          if (trigger_now) begin
            triggered <= 1'b1;
            post_left <= post_records;
            if (post_records == 13'd0)
              stopped <= 1'b1;
          end
        end
      end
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

  wire       area_counters = access_addr[9:8] == 2'b01;
  wire [2:0] counter_port  = access_addr[7:5];
  wire [2:0] counter_kind  = access_addr[4:2];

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

        if (state == S_SELECT && access_write && !area_counters) begin
          case (access_addr[7:2])
            // arm on a rising arm bit, disarm on a falling one
            6'h00: begin
              arm_bit <= access_data[0];
              if (access_data[0] && !arm_bit)
                arm_toggle <= !arm_toggle;
              if (!access_data[0] && arm_bit)
                stop_toggle <= !stop_toggle;
              if (access_data[1])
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

  // counter word, registered in the first access cycle
  always @(posedge cfg_clk) begin : counter_select
    integer n;
    if (cfg_en && state == S_SELECT) begin
      counter_word <= 32'd0;
      for (n = 0; n < 8; n = n + 1)
        if (counter_port == n[2:0])
          case (counter_kind)
            3'd0:    counter_word <= {count_chunks[n*32 +: 26], 6'd0};
            3'd1:    counter_word <= count_chunks[n*32 +: 32];
            3'd2:    counter_word <= count_misses[n*32 +: 32];
            3'd3:    counter_word <= count_walks[n*32 +: 32];
            3'd4:    counter_word <= count_faults[n*32 +: 32];
            3'd5:    counter_word <= {16'd0, count_lost[n*16 +: 16]};
            default: counter_word <= 32'd0;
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
      6'h05:   local_word = read_q[31:0];
      6'h06:   local_word = read_q[63:32];
      6'h07:   local_word = {24'd0, read_q[71:64]};
      6'h08:   local_word = {16'd0, dropped};
      default: local_word = 32'd0;
    endcase
    if (access_addr[9:8] != 2'b00)
      local_word = 32'd0;
  end

  assign tr_ack   = state == S_ACK;
  assign tr_rdata = read_data;

  // Accepted bursts have no counter in the register map.
  wire unused = &{1'b0, ev_accept, chosen[71:56], chosen[51:49], tr_wdata[31:13]};

endmodule
