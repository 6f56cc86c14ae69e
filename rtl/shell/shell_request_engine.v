// ----------------------------------------------------------------------------
// shell_request_engine.v  AXI4 traffic generator and read checker
// ----------------------------------------------------------------------------

module shell_request_engine (
    input             clk,
    input             rst_n,
    input             cfg_en,

    // register slave, configuration domain
    input             reg_req,
    input             reg_write,
    input      [7:2]  reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,

    // AXI4 master
    output     [3:0]  m_awid,
    output     [47:0] m_awaddr,
    output     [7:0]  m_awlen,
    output     [2:0]  m_awsize,
    output     [1:0]  m_awburst,
    output     [7:0]  m_awuser,
    output            m_awvalid,
    input             m_awready,
    output     [63:0] m_wdata,
    output     [7:0]  m_wstrb,
    output            m_wlast,
    output            m_wvalid,
    input             m_wready,
    input      [3:0]  m_bid,
    input      [1:0]  m_bresp,
    input             m_bvalid,
    output            m_bready,
    output     [3:0]  m_arid,
    output     [47:0] m_araddr,
    output     [7:0]  m_arlen,
    output     [2:0]  m_arsize,
    output     [1:0]  m_arburst,
    output     [7:0]  m_aruser,
    output            m_arvalid,
    input             m_arready,
    input      [3:0]  m_rid,
    input      [63:0] m_rdata,
    input      [1:0]  m_rresp,
    input             m_rlast,
    input             m_rvalid,
    output            m_rready
);

    // ------------------------------------------------------------------------
    // Register word offsets
    // ------------------------------------------------------------------------

    localparam [5:0] W_CTRL        = 6'h00;
    localparam [5:0] W_STATUS      = 6'h01;
    localparam [5:0] W_BASE_LO     = 6'h02;
    localparam [5:0] W_BASE_HI     = 6'h03;
    localparam [5:0] W_SIZE        = 6'h04;
    localparam [5:0] W_STRIDE      = 6'h05;
    localparam [5:0] W_LEN         = 6'h06;
    localparam [5:0] W_MIX         = 6'h07;
    localparam [5:0] W_STREAM      = 6'h08;
    localparam [5:0] W_IDS         = 6'h09;
    localparam [5:0] W_OUTSTANDING = 6'h0A;
    localparam [5:0] W_COUNT       = 6'h0B;
    localparam [5:0] W_SEED        = 6'h0C;
    localparam [5:0] W_D_ADDR_LO   = 6'h18;
    localparam [5:0] W_D_ADDR_HI   = 6'h19;
    localparam [5:0] W_D_CMD       = 6'h1A;
    localparam [5:0] W_D_STATUS    = 6'h1B;

    // statistics counters at word 0x10 + index
    localparam [2:0] C_RD_BURSTS   = 3'd0;
    localparam [2:0] C_WR_BURSTS   = 3'd1;
    localparam [2:0] C_RD_ERRORS   = 3'd2;
    localparam [2:0] C_WR_ERRORS   = 3'd3;
    localparam [2:0] C_MISMATCH    = 3'd4;
    localparam [2:0] C_RD_BEATS    = 3'd5;

    localparam [1:0] BURST_FIXED   = 2'd0;
    localparam [1:0] BURST_INCR    = 2'd1;
    localparam [1:0] RESP_OKAY     = 2'd0;

    // ========================================================================
    // Initialization
    // ========================================================================

    // The tables in distributed RAM have no reset. For 16 cycles after reset
    // the free-tag write pointer steps through every entry, filling the tag
    // ring and clearing the tables indexed by AXI ID. Meanwhile nothing is
    // issued, no response is taken and the register slave holds its ack.

    reg        init;
    reg  [3:0] free_wr;
    wire       flow_rst_n;

    always @(posedge clk) begin
        if (!flow_rst_n) begin
            init <= 1'b1;
        end else if (free_wr == 4'd15) begin
            init <= 1'b0;
        end
    end

    // ========================================================================
    // Configuration domain
    // ========================================================================

    reg         run;
    reg         directed;
    reg  [44:0] base_words;
    reg  [28:0] size_words;
    reg  [28:0] stride_words;
    reg  [7:0]  len;
    reg  [7:0]  mix;
    reg  [7:0]  stream;
    reg  [7:0]  ids;
    reg  [4:0]  outstanding;
    reg  [31:0] count;
    reg  [15:0] seed;
    reg  [47:0] d_addr;
    reg  [7:0]  d_len;
    reg  [3:0]  d_id;
    reg         d_write;
    reg  [2:0]  d_size;
    reg  [1:0]  d_burst;
    reg  [7:0]  d_user;
    reg         clear_toggle;
    reg         abandon_toggle;
    reg         go_toggle;

    wire [5:0]  reg_word   = reg_addr;
    wire        reg_access = reg_req & ~reg_ack;

    // core-domain state seen by the register file
    wire        busy;
    wire        done;
    wire        d_pending;
    reg  [1:0]  d_last_resp;
    reg         d_last_mismatch;
    reg         hold_valid;
    reg  [31:0] counter_hold;

    // ------------------------------------------------------------------------
    // Read-back copy
    // ------------------------------------------------------------------------

    // Written registers are read back from a distributed RAM copy instead of
    // through a wide multiplexer. Words 0x18 to 0x1A fold onto the unused
    // entries 15 to 13. A one-bit table marks the entries written since
    // reset, and the others read as zero.

    wire        shadow_hit  = (reg_word >= W_BASE_LO && reg_word <= W_SEED) ||
                              (reg_word >= W_D_ADDR_LO && reg_word <= W_D_CMD);
    wire [3:0]  shadow_addr = {reg_word[3], reg_word[2:0] ^ {3{reg_word[4]}}};
    wire        width_32    = (reg_word == W_BASE_LO) || (reg_word == W_SIZE) ||
                              (reg_word == W_STRIDE) || (reg_word == W_COUNT) ||
                              (reg_word == W_D_ADDR_LO) || (reg_word == W_D_CMD);
    wire        width_16    = width_32 || (reg_word == W_BASE_HI) ||
                              (reg_word == W_SEED) || (reg_word == W_D_ADDR_HI);
    wire        width_8     = width_16 || (reg_word >= W_LEN && reg_word <= W_IDS);
    wire        counter_hit = (reg_word[5:3] == 3'b010) && (reg_word[2:0] <= C_RD_BEATS);

    // a counter read waits until its value is captured
    wire        reg_ready   = ~init & (reg_write | ~counter_hit | hold_valid);
    wire        reg_grant   = reg_access & reg_ready;
    wire        reg_store   = reg_grant & reg_write;
    wire        shadow_store = cfg_en & reg_store & shadow_hit;

    reg  [31:0] shadow       [0:15];
    reg         shadow_valid [0:15];

    // The copy is written one cycle after the register write, so no input
    // from the register bus reaches a RAM write enable. A read of the same
    // entry comes at least one configuration cycle later.
    reg         shadow_we;
    reg  [3:0]  shadow_waddr;
    reg  [31:0] shadow_wdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            shadow_we <= 1'b0;
        end else begin
            shadow_we <= shadow_store;
        end
        shadow_waddr <= shadow_addr;
        shadow_wdata <= reg_wdata;
    end

    // Only the table setup after the core reset clears the marks. The setup
    // after an abandon keeps them, because an abandon keeps every register.
    reg         valid_clear;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_clear <= 1'b1;
        end else if (init && free_wr == 4'd15) begin
            valid_clear <= 1'b0;
        end
    end

    wire        clear_mark = init & valid_clear;
    wire [3:0]  valid_addr = clear_mark ? free_wr : shadow_waddr;

    always @(posedge clk) begin
        if (shadow_we) begin
            shadow[shadow_waddr] <= shadow_wdata;
        end
        if (clear_mark || shadow_we) begin
            shadow_valid[valid_addr] <= ~clear_mark;
        end
    end

    wire [31:0] shadow_word = shadow[shadow_addr];
    wire        shadow_read = shadow_hit & shadow_valid[shadow_addr];

    reg  [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (shadow_read) begin
            read_value = shadow_word & {{16{width_32}}, {8{width_16}}, {3{width_8}}, 5'h1F};
        end
        if (counter_hit) begin
            read_value = counter_hold;
        end
        case (reg_word)
            W_CTRL:     read_value = {29'd0, directed, 1'b0, run};
            W_STATUS:   read_value = {30'd0, done, busy};
            W_D_STATUS: read_value = {28'd0, d_last_mismatch, d_last_resp, d_pending};
            default:    ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            reg_ack      <= 1'b0;
            reg_rdata    <= 32'd0;
            run          <= 1'b0;
            directed     <= 1'b0;
            base_words   <= 45'd0;
            size_words   <= 29'd0;
            stride_words <= 29'd0;
            len          <= 8'd0;
            mix          <= 8'd0;
            stream       <= 8'd0;
            ids          <= 8'd0;
            outstanding  <= 5'd0;
            count        <= 32'd0;
            seed         <= 16'd0;
            d_addr       <= 48'd0;
            d_len        <= 8'd0;
            d_id         <= 4'd0;
            d_write      <= 1'b0;
            d_size       <= 3'd0;
            d_burst      <= 2'd0;
            d_user       <= 8'd0;
            clear_toggle   <= 1'b0;
            abandon_toggle <= 1'b0;
            go_toggle      <= 1'b0;
        end else if (cfg_en) begin
            reg_ack <= reg_grant;
            if (reg_grant) begin
                reg_rdata <= read_value;
            end

            if (reg_store) begin
                case (reg_word)
                    W_CTRL: begin
                        run            <= reg_wdata[0];
                        directed       <= reg_wdata[2];
                        clear_toggle   <= clear_toggle ^ reg_wdata[1];
                        abandon_toggle <= abandon_toggle ^ reg_wdata[3];
                    end
                    W_BASE_LO:     base_words[28:0]  <= reg_wdata[31:3];
                    W_BASE_HI:     base_words[44:29] <= reg_wdata[15:0];
                    W_SIZE:        size_words        <= reg_wdata[31:3];
                    W_STRIDE:      stride_words      <= reg_wdata[31:3];
                    W_LEN:         len               <= reg_wdata[7:0];
                    W_MIX:         mix               <= reg_wdata[7:0];
                    W_STREAM:      stream            <= reg_wdata[7:0];
                    W_IDS:         ids               <= reg_wdata[7:0];
                    W_OUTSTANDING: outstanding       <= reg_wdata[4:0];
                    W_COUNT:       count             <= reg_wdata;
                    W_SEED:        seed              <= reg_wdata[15:0];
                    W_D_ADDR_LO:   d_addr[31:0]      <= reg_wdata;
                    W_D_ADDR_HI:   d_addr[47:32]     <= reg_wdata[15:0];
                    W_D_CMD: begin
                        d_len   <= reg_wdata[7:0];
                        d_id    <= reg_wdata[11:8];
                        d_write <= reg_wdata[12];
                        d_size  <= reg_wdata[15:13];
                        d_burst <= reg_wdata[17:16];
                        d_user  <= reg_wdata[31:24];
                        // A command written while one is pending, or outside
                        // directed mode, is dropped.
                        if (directed && !d_pending) begin
                            go_toggle <= ~go_toggle;
                        end
                    end
                    default: ;
                endcase
            end
        end
    end

    // ========================================================================
    // Core domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Commands from the register file
    // ------------------------------------------------------------------------

    reg  run_seen;
    reg  clear_seen;
    reg  abandon_seen;
    reg  go_seen;

    wire start       = run & ~run_seen;
    wire clear_pulse = clear_toggle ^ clear_seen;
    wire go_pulse    = go_toggle ^ go_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            run_seen     <= 1'b0;
            clear_seen   <= 1'b0;
            abandon_seen <= 1'b0;
            go_seen      <= 1'b0;
        end else begin
            run_seen     <= run;
            clear_seen   <= clear_toggle;
            abandon_seen <= abandon_toggle;
            go_seen      <= go_toggle;
        end
    end

    // CTRL.abandon resets the issue and response logic for one cycle, so the
    // engine forgets every burst in flight and drops its address and data
    // channels. The registers and statistics counters are kept.
    assign flow_rst_n = rst_n & ~(abandon_toggle ^ abandon_seen);

    // ------------------------------------------------------------------------
    // Window walk
    // ------------------------------------------------------------------------

    // One adder first steps the offset by STRIDE, then subtracts SIZE while
    // the offset lies outside the window, so a burst starts at most every
    // second cycle. The last difference also gives the room left.

    wire        load_gen;

    reg  [29:0] offset;
    reg         step_pending;
    reg         wrapped;

    wire        window_on = (size_words != 29'd0);
    wire [30:0] walk_sum  = {1'b0, offset}
                          + (step_pending ? {2'b00, stride_words} : ~{2'b00, size_words})
                          + {30'd0, ~step_pending};
    wire        outside   = ~step_pending & window_on & ~walk_sum[30];
    wire        gen_ready = ~step_pending & ~outside;

    always @(posedge clk) begin
        if (!flow_rst_n || start) begin
            offset       <= 30'd0;
            step_pending <= 1'b0;
            wrapped      <= 1'b0;
        end else if (step_pending) begin
            offset       <= {walk_sum[29] & window_on, walk_sum[28:0]};
            step_pending <= 1'b0;
            wrapped      <= 1'b0;
        end else if (outside) begin
            // a second wrap restarts the walk
            offset  <= wrapped ? 30'd0 : walk_sum[29:0];
            wrapped <= 1'b1;
        end else if (load_gen) begin
            step_pending <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Burst shape
    // ------------------------------------------------------------------------

    // A burst ends at the 4 KB page or the window end. The last beat left in
    // the page is ~address[11:3], and in the window ~walk_sum.

    wire [44:0] gen_words   = base_words + {15'd0, offset[28:0]};
    wire [8:0]  page_left   = ~gen_words[8:0];
    wire [30:0] window_left = ~walk_sum;
    wire [7:0]  page_len    = (page_left < {1'b0, len}) ? page_left[7:0] : len;
    wire        window_cut  = window_on && (window_left[30:8] == 23'd0) &&
                              (window_left[7:0] < page_len);
    wire [7:0]  gen_len     = window_cut ? window_left[7:0] : page_len;

    // ------------------------------------------------------------------------
    // Issue limit
    // ------------------------------------------------------------------------

    reg  [31:0] issued;
    reg  [2:0]  mix_index;
    reg  [3:0]  id_rotate;
    reg  [4:0]  inflight;
    reg         d_request;
    reg         d_inflight;

    wire [4:0]  limit = (outstanding == 5'd0) ? 5'd1 :
                        (outstanding > 5'd16) ? 5'd16 : outstanding;

    assign d_pending = d_request | d_inflight;

    wire gen_request = run & ~start & ~directed & ~d_request & gen_ready &
                       (count == 32'd0 || issued != count) &
                       (inflight < limit);

    // ------------------------------------------------------------------------
    // Address channel register
    // ------------------------------------------------------------------------

    reg         cmd_valid;
    reg         cmd_write;
    reg  [47:0] cmd_addr;
    reg  [7:0]  cmd_len;
    reg  [2:0]  cmd_size;
    reg  [1:0]  cmd_burst;
    reg  [3:0]  cmd_id;
    reg  [7:0]  cmd_user;

    wire        new_write = d_request ? d_write : mix[mix_index];
    wire [47:0] new_addr  = d_request ? d_addr : {gen_words, 3'b000};
    wire [7:0]  new_len   = d_request ? d_len : gen_len;
    wire [2:0]  new_size  = d_request ? d_size : 3'd3;
    wire [1:0]  new_burst = d_request ? d_burst : BURST_INCR;
    wire [3:0]  new_id    = d_request ? d_id : ids[3:0] + id_rotate;
    wire [7:0]  new_user  = d_request ? d_user : stream;
    wire        new_check = (new_burst == BURST_INCR) && (new_size == 3'd3);
    wire        new_fixed = (new_burst == BURST_FIXED);

    reg         r1_valid;
    reg         r1_last;
    reg         b1_valid;
    wire        w_free;

    // A read is not loaded in a cycle where a last beat pops a list, nor a
    // write where a B response updates a count, since each table has one
    // write port. The next write also waits for the data of the last one.
    // A command is loaded only into an empty register, and the write data
    // test uses only registered state, so no ready from the port reaches the
    // table write enables. The generator issues at most every second cycle,
    // so the bubble after each handshake costs no rate.
    wire cmd_accept = cmd_valid & (cmd_write ? m_awready : m_arready);
    wire cmd_free   = ~cmd_valid;
    wire push_free  = new_write ? (~b1_valid & w_free) : ~(r1_valid & r1_last);
    wire load_ok    = cmd_free & push_free & ~init;
    wire load_dir   = load_ok & d_request & (inflight < 5'd16);
    assign load_gen = load_ok & gen_request;
    wire load       = load_dir | load_gen;
    wire push_read  = load & ~new_write;
    wire push_write = load & new_write;

    always @(posedge clk) begin
        if (!flow_rst_n) begin
            cmd_valid <= 1'b0;
            cmd_write <= 1'b0;
            issued    <= 32'd0;
            mix_index <= 3'd0;
            id_rotate <= 4'd0;
            d_request <= 1'b0;
        end else begin
            if (cmd_accept) begin
                cmd_valid <= 1'b0;
            end
            if (load) begin
                cmd_valid <= 1'b1;
                cmd_write <= new_write;
            end

            if (start) begin
                issued    <= 32'd0;
                mix_index <= 3'd0;
                id_rotate <= 4'd0;
            end else if (load_gen) begin
                issued    <= issued + 32'd1;
                mix_index <= mix_index + 3'd1;
                id_rotate <= (id_rotate == ids[7:4]) ? 4'd0 : id_rotate + 4'd1;
            end

            if (go_pulse) begin
                d_request <= 1'b1;
            end else if (load_dir) begin
                d_request <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (load) begin
            cmd_addr  <= new_addr;
            cmd_len   <= new_len;
            cmd_size  <= new_size;
            cmd_burst <= new_burst;
            cmd_id    <= new_id;
            cmd_user  <= new_user;
        end
    end

    assign m_awid    = cmd_id;
    assign m_awaddr  = cmd_addr;
    assign m_awlen   = cmd_len;
    assign m_awsize  = cmd_size;
    assign m_awburst = cmd_burst;
    assign m_awuser  = cmd_user;
    assign m_awvalid = cmd_valid & cmd_write;
    assign m_arid    = cmd_id;
    assign m_araddr  = cmd_addr;
    assign m_arlen   = cmd_len;
    assign m_arsize  = cmd_size;
    assign m_arburst = cmd_burst;
    assign m_aruser  = cmd_user;
    assign m_arvalid = cmd_valid & ~cmd_write;

    // ------------------------------------------------------------------------
    // Response ready
    // ------------------------------------------------------------------------

    reg response_ready;

    always @(posedge clk) begin
        if (!flow_rst_n) begin
            response_ready <= 1'b0;
        end else begin
            response_ready <= ~init;
        end
    end

    // held low from the first cycle of a core reset
    assign m_rready = rst_n && response_ready;
    assign m_bready = rst_n && response_ready;

    // ========================================================================
    // Read bursts
    // ========================================================================

    // A read burst holds a tag from issue to its last beat, and the tag
    // indexes its start, length and check flag. The bursts of one ID are
    // listed from read_head through read_next to read_tail. Only the head
    // burst of an ID receives data, so the beat count and response flags
    // are kept per ID.

    reg  [3:0]  free_rd;
    reg  [3:0]  free_tags  [0:15];
    reg  [53:0] read_info  [0:15];
    reg  [3:0]  read_next  [0:15];
    reg  [3:0]  read_head  [0:15];
    reg  [4:0]  read_tail  [0:15];
    reg  [7:0]  read_beat  [0:15];
    reg  [2:0]  read_flags [0:15];

    // ------------------------------------------------------------------------
    // Stage 1, list lookup
    // ------------------------------------------------------------------------

    reg  [3:0]  r1_id;
    reg  [63:0] r1_data;
    reg  [1:0]  r1_resp;

    always @(posedge clk) begin
        if (!flow_rst_n) begin
            r1_valid <= 1'b0;
        end else begin
            r1_valid <= m_rvalid & response_ready;
        end
        r1_id   <= m_rid;
        r1_data <= m_rdata;
        r1_resp <= m_rresp;
        r1_last <= m_rlast;
    end

    wire [4:0]  r1_tail   = read_tail[r1_id];
    wire [3:0]  r1_tag    = read_head[r1_id];
    wire        r1_orphan = ~r1_tail[4];
    wire        r1_single = (r1_tag == r1_tail[3:0]);
    wire [53:0] r1_info   = read_info[r1_tag];
    wire [7:0]  r1_beat   = read_beat[r1_id];
    wire [44:0] r1_word   = r1_info[44:0] + {37'd0, r1_beat};
    wire        r1_pop    = r1_valid & r1_last & ~r1_orphan;

    // ------------------------------------------------------------------------
    // List update
    // ------------------------------------------------------------------------

    // A push links the new tag behind the old tail only when the list is not
    // empty, since the tail of an empty list may now be in another list.

    wire [3:0]  new_tag    = free_tags[free_rd];
    wire [4:0]  new_tail   = read_tail[new_id];
    wire        head_write = (r1_pop & ~r1_single) | (push_read & ~new_tail[4]);
    wire [3:0]  head_addr  = r1_pop ? r1_id : new_id;
    wire [3:0]  head_data  = r1_pop ? read_next[r1_tag] : new_tag;
    wire        tail_write = init | (r1_pop & r1_single) | push_read;
    wire [3:0]  tail_addr  = init ? free_wr : head_addr;
    wire [3:0]  beat_addr  = init ? free_wr : r1_id;

    always @(posedge clk) begin
        if (push_read) begin
            read_info[new_tag] <= {new_check, new_len, new_addr[47:3]};
        end
        if (push_read && new_tail[4]) begin
            read_next[new_tail[3:0]] <= new_tag;
        end
        if (head_write) begin
            read_head[head_addr] <= head_data;
        end
        if (tail_write) begin
            read_tail[tail_addr] <= {push_read, new_tag};
        end
        if (init || r1_valid) begin
            read_beat[beat_addr] <= (init || r1_last || r1_orphan) ? 8'd0 : r1_beat + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2, compare and retire
    // ------------------------------------------------------------------------

    reg         r2_valid;
    reg  [3:0]  r2_id;
    reg  [3:0]  r2_tag;
    reg         r2_orphan;
    reg         r2_last;
    reg         r2_short;
    reg         r2_check;
    reg  [1:0]  r2_resp;
    reg  [63:0] r2_data;
    reg  [63:0] r2_expect;

    always @(posedge clk) begin
        if (!flow_rst_n) begin
            r2_valid <= 1'b0;
        end else begin
            r2_valid <= r1_valid;
        end
        r2_id     <= r1_id;
        r2_tag    <= r1_tag;
        r2_orphan <= r1_orphan;
        r2_last   <= r1_last;
        r2_short  <= r1_beat != r1_info[52:45];
        r2_check  <= r1_info[53];
        r2_resp   <= r1_resp;
        r2_data   <= r1_data;
        r2_expect <= {seed, r1_word, 3'b000};
    end

    wire [2:0] r2_flags    = read_flags[r2_id];
    wire [1:0] r2_worst    = (r2_resp > r2_flags[1:0]) ? r2_resp : r2_flags[1:0];
    wire       r2_mismatch = r2_valid & ~r2_orphan & r2_check & (r2_resp == RESP_OKAY) &
                             (r2_data != r2_expect);
    wire       r2_badness  = r2_mismatch | r2_flags[2];
    wire       r2_retire   = r2_valid & ~r2_orphan & r2_last;
    wire       r2_error    = (r2_worst != RESP_OKAY) | r2_short;
    wire [3:0] flags_addr  = init ? free_wr : r2_id;

    always @(posedge clk) begin
        if (init || (r2_valid && !r2_orphan)) begin
            read_flags[flags_addr] <= (init || r2_last) ? 3'd0 : {r2_badness, r2_worst};
        end
    end

    // ------------------------------------------------------------------------
    // Free tags
    // ------------------------------------------------------------------------

    // A tag is taken only while fewer than 16 bursts are in flight, so the
    // ring is never empty when read and needs no count.

    always @(posedge clk) begin
        if (init || r2_retire) begin
            free_tags[free_wr] <= init ? free_wr : r2_tag;
        end
    end

    always @(posedge clk) begin
        if (!flow_rst_n) begin
            free_rd <= 4'd0;
            free_wr <= 4'd0;
        end else begin
            if (push_read) begin
                free_rd <= free_rd + 4'd1;
            end
            if (init || r2_retire) begin
                free_wr <= free_wr + 4'd1;
            end
        end
    end

    // ========================================================================
    // Write bursts
    // ========================================================================

    // A B response needs nothing recorded at issue, so each ID only counts
    // its writes in flight, to tell a response for no burst.

    reg  [3:0]  b1_id;
    reg  [1:0]  b1_resp;
    reg  [4:0]  write_count [0:15];

    always @(posedge clk) begin
        if (!flow_rst_n) begin
            b1_valid <= 1'b0;
        end else begin
            b1_valid <= m_bvalid & response_ready;
        end
        b1_id   <= m_bid;
        b1_resp <= m_bresp;
    end

    wire [3:0] count_addr = init ? free_wr : b1_valid ? b1_id : new_id;
    wire [4:0] count_now  = write_count[count_addr];
    wire       b1_orphan  = (count_now == 5'd0);
    wire       b1_retire  = b1_valid & ~b1_orphan;

    always @(posedge clk) begin
        if (init || b1_retire || push_write) begin
            write_count[count_addr] <= init ? 5'd0 : count_now + (b1_valid ? 5'h1F : 5'h01);
        end
    end

    // ------------------------------------------------------------------------
    // Write data
    // ------------------------------------------------------------------------

    // The beats of a write are generated from its start address from the
    // cycle its command is loaded, without waiting for AWREADY.

    reg         w_busy;
    reg  [44:0] w_start;
    reg  [7:0]  w_len;
    reg         w_fixed;
    reg  [7:0]  w_beat;
    reg         wo_valid;
    reg  [63:0] wo_data;
    reg         wo_last;

    wire        w_fill  = w_busy & (~wo_valid | m_wready);
    wire        w_final = (w_beat == w_len);
    wire [44:0] w_word  = w_start + {37'd0, w_beat & {8{~w_fixed}}};

    assign w_free = ~w_busy | (w_final & ~wo_valid);

    always @(posedge clk) begin
        if (!flow_rst_n) begin
            w_busy   <= 1'b0;
            w_beat   <= 8'd0;
            wo_valid <= 1'b0;
            wo_last  <= 1'b0;
        end else begin
            if (push_write) begin
                w_busy <= 1'b1;
                w_beat <= 8'd0;
            end else if (w_fill) begin
                w_busy <= ~w_final;
                w_beat <= w_beat + 8'd1;
            end

            if (w_fill) begin
                wo_valid <= 1'b1;
                wo_last  <= w_final;
            end else if (m_wready) begin
                wo_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (push_write) begin
            w_start <= new_addr[47:3];
            w_len   <= new_len;
            w_fixed <= new_fixed;
        end
        if (w_fill) begin
            wo_data <= {seed, w_word, 3'b000};
        end
    end

    assign m_wvalid = wo_valid;
    assign m_wdata  = wo_data;
    assign m_wstrb  = 8'hFF;
    assign m_wlast  = wo_last;

    // ========================================================================
    // Bursts in flight and directed status
    // ========================================================================

    // The directed read is known by its tag. The directed write is the B on
    // its ID that follows every write in flight there when it was issued.

    reg        d_issued_write;
    reg  [3:0] d_issued_id;
    reg  [3:0] d_tag;
    reg  [4:0] d_ahead;

    wire d_id_match     = (b1_id == d_issued_id);
    wire d_read_retire  = d_inflight & ~d_issued_write & r2_retire & (r2_tag == d_tag);
    wire d_write_retire = d_inflight & d_issued_write & b1_retire & d_id_match &
                          (d_ahead == 5'd0);

    always @(posedge clk) begin
        if (load_dir) begin
            d_issued_write <= new_write;
            d_issued_id    <= new_id;
            d_tag          <= new_tag;
            d_ahead        <= count_now;
        end else if (b1_retire && d_id_match && d_ahead != 5'd0) begin
            d_ahead <= d_ahead - 5'd1;
        end
    end

    always @(posedge clk) begin
        if (!flow_rst_n) begin
            inflight        <= 5'd0;
            d_inflight      <= 1'b0;
            d_last_resp     <= RESP_OKAY;
            d_last_mismatch <= 1'b0;
        end else begin
            inflight <= inflight + {4'd0, load} - {4'd0, r2_retire} - {4'd0, b1_retire};

            if (load_dir) begin
                d_inflight <= 1'b1;
            end else if (d_read_retire || d_write_retire) begin
                d_inflight <= 1'b0;
            end

            if (d_read_retire) begin
                d_last_resp     <= r2_worst;
                d_last_mismatch <= r2_badness;
            end else if (d_write_retire) begin
                d_last_resp     <= b1_resp;
                d_last_mismatch <= 1'b0;
            end
        end
    end

    assign busy = (inflight != 5'd0);
    assign done = (count != 32'd0) && (issued == count) && !busy;

    // ========================================================================
    // Statistics counters
    // ========================================================================

    // The six counters are kept in distributed RAM and share one adder that
    // visits each in turn every six cycles, adding the events tallied since
    // its last visit. A counter read takes the sum at the visit of its
    // counter. A clear zeroes the whole round that follows it, and counter
    // reads wait until that round is over.

    reg  [31:0] counter_ram [0:7];
    reg  [2:0]  tally [0:5];
    reg  [2:0]  visit;
    reg  [2:0]  visit_done;
    reg  [31:0] visit_sum;
    reg         clear_wait;
    reg         clear_round;

    wire [5:0]  event_hit;

    assign event_hit[C_RD_BURSTS] = r2_valid & r2_last;
    assign event_hit[C_WR_BURSTS] = b1_valid;
    assign event_hit[C_RD_ERRORS] = r2_valid & r2_last & (r2_orphan | r2_error);
    assign event_hit[C_WR_ERRORS] = b1_valid & (b1_orphan | (b1_resp != RESP_OKAY));
    assign event_hit[C_MISMATCH]  = r2_mismatch;
    assign event_hit[C_RD_BEATS]  = r2_valid;

    wire [31:0] visit_value = counter_ram[visit] + {29'd0, tally[visit]};
    wire        visit_last  = (visit == 3'd5);

    integer k;

    always @(posedge clk) begin
        if (!rst_n) begin
            visit       <= 3'd0;
            clear_wait  <= 1'b1;
            clear_round <= 1'b0;
            for (k = 0; k < 6; k = k + 1) begin
                tally[k] <= 3'd0;
            end
        end else begin
            visit <= visit_last ? 3'd0 : visit + 3'd1;

            if (visit_last) begin
                clear_round <= clear_wait | clear_pulse;
                clear_wait  <= 1'b0;
            end else if (clear_pulse) begin
                clear_wait  <= 1'b1;
            end

            for (k = 0; k < 6; k = k + 1) begin
                if (visit == k[2:0]) begin
                    tally[k] <= {2'd0, event_hit[k]};
                end else begin
                    tally[k] <= tally[k] + {2'd0, event_hit[k]};
                end
            end
        end
    end

    // sum written back one cycle later
    always @(posedge clk) begin
        if (clear_round) begin
            visit_sum <= 32'd0;
        end else begin
            visit_sum <= visit_value;
        end
        visit_done <= visit;
        counter_ram[visit_done] <= visit_sum;
    end

    // counter read capture
    always @(posedge clk) begin
        if (!rst_n || reg_ack) begin
            hold_valid <= 1'b0;
        end else if (reg_req && !reg_write && counter_hit && !hold_valid &&
                     !clear_wait && !clear_round && visit == reg_word[2:0]) begin
            hold_valid   <= 1'b1;
            counter_hold <= visit_value;
        end
    end

endmodule
