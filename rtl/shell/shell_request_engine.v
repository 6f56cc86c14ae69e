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
    // Register offsets
    // ------------------------------------------------------------------------

    localparam [7:0] R_CTRL        = 8'h00;
    localparam [7:0] R_STATUS      = 8'h04;
    localparam [7:0] R_BASE_LO     = 8'h08;
    localparam [7:0] R_BASE_HI     = 8'h0C;
    localparam [7:0] R_SIZE        = 8'h10;
    localparam [7:0] R_STRIDE      = 8'h14;
    localparam [7:0] R_LEN         = 8'h18;
    localparam [7:0] R_MIX         = 8'h1C;
    localparam [7:0] R_STREAM      = 8'h20;
    localparam [7:0] R_IDS         = 8'h24;
    localparam [7:0] R_OUTSTANDING = 8'h28;
    localparam [7:0] R_COUNT       = 8'h2C;
    localparam [7:0] R_SEED        = 8'h30;
    localparam [7:0] R_RD_BURSTS   = 8'h40;
    localparam [7:0] R_WR_BURSTS   = 8'h44;
    localparam [7:0] R_RD_ERRORS   = 8'h48;
    localparam [7:0] R_WR_ERRORS   = 8'h4C;
    localparam [7:0] R_MISMATCH    = 8'h50;
    localparam [7:0] R_RD_BEATS    = 8'h54;
    localparam [7:0] R_D_ADDR_LO   = 8'h60;
    localparam [7:0] R_D_ADDR_HI   = 8'h64;
    localparam [7:0] R_D_CMD       = 8'h68;
    localparam [7:0] R_D_STATUS    = 8'h6C;

    localparam [1:0] BURST_FIXED   = 2'd0;
    localparam [1:0] BURST_INCR    = 2'd1;
    localparam [1:0] RESP_OKAY     = 2'd0;

    // ========================================================================
    // Configuration domain
    // ========================================================================

    reg         run;
    reg         directed;
    reg  [47:0] base;
    reg  [31:0] size;
    reg  [31:0] stride;
    reg  [7:0]  len;
    reg  [7:0]  mix;
    reg  [7:0]  stream;
    reg  [7:0]  ids;
    reg  [4:0]  outstanding;
    reg  [31:0] count;
    reg  [15:0] seed;
    reg  [47:0] d_addr;
    reg  [31:0] d_cmd;
    reg         clear_toggle;
    reg         go_toggle;

    wire [7:0]  reg_offset = {reg_addr, 2'b00};
    wire        reg_access = reg_req & ~reg_ack;

    // core-domain state seen by the register file
    wire        busy;
    wire        done;
    wire        d_pending;
    reg  [1:0]  d_last_resp;
    reg         d_last_mismatch;
    reg  [31:0] rd_bursts;
    reg  [31:0] wr_bursts;
    reg  [31:0] rd_errors;
    reg  [31:0] wr_errors;
    reg  [31:0] mismatches;
    reg  [31:0] rd_beats;

    reg  [31:0] read_value;

    always @(*) begin
        case (reg_offset)
            R_CTRL:        read_value = {29'd0, directed, 1'b0, run};
            R_STATUS:      read_value = {30'd0, done, busy};
            R_BASE_LO:     read_value = base[31:0];
            R_BASE_HI:     read_value = {16'd0, base[47:32]};
            R_SIZE:        read_value = size;
            R_STRIDE:      read_value = stride;
            R_LEN:         read_value = {24'd0, len};
            R_MIX:         read_value = {24'd0, mix};
            R_STREAM:      read_value = {24'd0, stream};
            R_IDS:         read_value = {24'd0, ids};
            R_OUTSTANDING: read_value = {27'd0, outstanding};
            R_COUNT:       read_value = count;
            R_SEED:        read_value = {16'd0, seed};
            R_RD_BURSTS:   read_value = rd_bursts;
            R_WR_BURSTS:   read_value = wr_bursts;
            R_RD_ERRORS:   read_value = rd_errors;
            R_WR_ERRORS:   read_value = wr_errors;
            R_MISMATCH:    read_value = mismatches;
            R_RD_BEATS:    read_value = rd_beats;
            R_D_ADDR_LO:   read_value = d_addr[31:0];
            R_D_ADDR_HI:   read_value = {16'd0, d_addr[47:32]};
            R_D_CMD:       read_value = d_cmd;
            R_D_STATUS:    read_value = {28'd0, d_last_mismatch, d_last_resp, d_pending};
            default:       read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reg_ack      <= 1'b0;
            reg_rdata    <= 32'd0;
            run          <= 1'b0;
            directed     <= 1'b0;
            base         <= 48'd0;
            size         <= 32'd0;
            stride       <= 32'd0;
            len          <= 8'd0;
            mix          <= 8'd0;
            stream       <= 8'd0;
            ids          <= 8'd0;
            outstanding  <= 5'd0;
            count        <= 32'd0;
            seed         <= 16'd0;
            d_addr       <= 48'd0;
            d_cmd        <= 32'd0;
            clear_toggle <= 1'b0;
            go_toggle    <= 1'b0;
        end else if (cfg_en) begin
            reg_ack <= reg_access;
            if (reg_access) begin
                reg_rdata <= read_value;
            end

            if (reg_access && reg_write) begin
                case (reg_offset)
                    R_CTRL: begin
                        run          <= reg_wdata[0];
                        directed     <= reg_wdata[2];
                        clear_toggle <= clear_toggle ^ reg_wdata[1];
                    end
                    R_BASE_LO:     base[31:0]  <= reg_wdata;
                    R_BASE_HI:     base[47:32] <= reg_wdata[15:0];
                    R_SIZE:        size        <= reg_wdata;
                    R_STRIDE:      stride      <= reg_wdata;
                    R_LEN:         len         <= reg_wdata[7:0];
                    R_MIX:         mix         <= reg_wdata[7:0];
                    R_STREAM:      stream      <= reg_wdata[7:0];
                    R_IDS:         ids         <= reg_wdata[7:0];
                    R_OUTSTANDING: outstanding <= reg_wdata[4:0];
                    R_COUNT:       count       <= reg_wdata;
                    R_SEED:        seed        <= reg_wdata[15:0];
                    R_D_ADDR_LO:   d_addr[31:0]  <= reg_wdata;
                    R_D_ADDR_HI:   d_addr[47:32] <= reg_wdata[15:0];
                    R_D_CMD: begin
                        d_cmd <= reg_wdata;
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
    reg  go_seen;

    wire start       = run & ~run_seen;
    wire clear_pulse = clear_toggle ^ clear_seen;
    wire go_pulse    = go_toggle ^ go_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            run_seen   <= 1'b0;
            clear_seen <= 1'b0;
            go_seen    <= 1'b0;
        end else begin
            run_seen   <= run;
            clear_seen <= clear_toggle;
            go_seen    <= go_toggle;
        end
    end

    // ------------------------------------------------------------------------
    // Slot table
    // ------------------------------------------------------------------------

    // Every burst holds one of 16 slots from issue to its last response. What
    // is fixed at issue is kept in distributed RAM, and the read beat count
    // and error flags of each slot are flops.

    localparam INFO_W = 55;

    reg  [INFO_W-1:0] slot_info [0:15];
    reg  [15:0]       slot_valid;
    reg  [15:0]       slot_directed;
    reg  [7:0]        slot_beat [0:15];
    reg  [1:0]        slot_resp [0:15];
    reg  [15:0]       slot_mismatch;
    reg  [4:0]        inflight;

    reg  [3:0]        free_slot;
    reg               free_any;
    integer           f;

    always @(*) begin
        free_slot = 4'd0;
        free_any  = 1'b0;
        for (f = 15; f >= 0; f = f - 1) begin
            if (!slot_valid[f]) begin
                free_slot = f[3:0];
                free_any  = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Burst generator
    // ------------------------------------------------------------------------

    reg  [28:0] offset;
    reg  [31:0] issued;
    reg  [31:0] completed;
    reg  [2:0]  mix_index;
    reg  [3:0]  id_rotate;

    wire [28:0] size_words   = size[31:3];
    wire [28:0] stride_words = stride[31:3];
    wire [47:0] gen_addr     = {base[47:3] + {16'd0, offset}, 3'b000};
    wire [9:0]  page_room    = 10'd512 - {1'b0, gen_addr[11:3]};
    wire [28:0] window_room  = size_words - offset;
    wire [8:0]  want_beats   = {1'b0, len} + 9'd1;

    reg  [8:0]  gen_beats;

    always @(*) begin
        gen_beats = want_beats;
        if (page_room < {1'b0, gen_beats}) begin
            gen_beats = page_room[8:0];
        end
        if (size_words != 29'd0 && window_room < {20'd0, gen_beats}) begin
            gen_beats = window_room[8:0];
        end
    end

    wire [29:0] step_offset = {1'b0, offset} + {1'b0, stride_words};
    wire [29:0] wrap_offset = step_offset - {1'b0, size_words};

    reg  [28:0] next_offset;

    always @(*) begin
        if (size_words == 29'd0 || step_offset < {1'b0, size_words}) begin
            next_offset = step_offset[28:0];
        end else if (wrap_offset < {1'b0, size_words}) begin
            next_offset = wrap_offset[28:0];
        end else begin
            next_offset = 29'd0;
        end
    end

    wire [4:0] limit = (outstanding == 5'd0) ? 5'd1 :
                       (outstanding > 5'd16) ? 5'd16 : outstanding;

    wire gen_request = run & ~start & ~directed &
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

    reg         d_request;
    reg         d_inflight;

    wire cmd_accept = cmd_valid & (cmd_write ? m_awready : m_arready);
    wire cmd_free   = ~cmd_valid | cmd_accept;
    wire load_dir   = cmd_free & free_any & d_request;
    wire load_gen   = cmd_free & free_any & gen_request & ~d_request;
    wire load       = load_dir | load_gen;

    wire        new_write = load_dir ? d_cmd[12] : mix[mix_index];
    wire [47:0] new_addr  = load_dir ? d_addr : gen_addr;
    wire [7:0]  new_len   = load_dir ? d_cmd[7:0] : gen_beats[7:0] - 8'd1;
    wire [2:0]  new_size  = load_dir ? d_cmd[15:13] : 3'd3;
    wire [1:0]  new_burst = load_dir ? d_cmd[17:16] : BURST_INCR;
    wire [3:0]  new_id    = load_dir ? d_cmd[11:8] : ids[3:0] + id_rotate;
    wire [7:0]  new_user  = load_dir ? d_cmd[31:24] : stream;
    wire        new_check = (new_burst == BURST_INCR) && (new_size == 3'd3);
    wire        new_fixed = (new_burst == BURST_FIXED);

    assign d_pending = d_request | d_inflight;

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
            cmd_write <= 1'b0;
            offset    <= 29'd0;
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
                offset    <= 29'd0;
                issued    <= 32'd0;
                mix_index <= 3'd0;
                id_rotate <= 4'd0;
            end else if (load_gen) begin
                offset    <= next_offset;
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

    always @(posedge clk) begin
        if (load) begin
            slot_info[free_slot] <= {new_check, new_fixed, new_len, new_addr[47:3]};
        end
    end

    // ------------------------------------------------------------------------
    // Response order lists
    // ------------------------------------------------------------------------

    // Responses of one ID come back in issue order, so each ID keeps a linked
    // list of its slots, one set of lists for reads and one for writes.

    reg  [3:0]  read_head  [0:15];
    reg  [3:0]  read_tail  [0:15];
    reg  [15:0] read_empty;
    reg  [3:0]  write_head [0:15];
    reg  [3:0]  write_tail [0:15];
    reg  [15:0] write_empty;
    reg  [3:0]  slot_next  [0:15];

    // ------------------------------------------------------------------------
    // Read response pipeline
    // ------------------------------------------------------------------------

    // Stage 1 registers the beat, stage 2 finds its slot and expected data,
    // stage 3 compares and retires.

    reg         r1_valid;
    reg  [3:0]  r1_id;
    reg  [63:0] r1_data;
    reg  [1:0]  r1_resp;
    reg         r1_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            r1_valid <= 1'b0;
        end else begin
            r1_valid <= m_rvalid;
        end
        r1_id   <= m_rid;
        r1_data <= m_rdata;
        r1_resp <= m_rresp;
        r1_last <= m_rlast;
    end

    wire [3:0]        r1_slot   = read_head[r1_id];
    wire              r1_orphan = read_empty[r1_id];
    wire [INFO_W-1:0] r1_info   = slot_info[r1_slot];
    wire [7:0]        r1_beat   = slot_beat[r1_slot];
    wire [44:0]       r1_start  = r1_info[44:0];
    wire [7:0]        r1_len    = r1_info[52:45];
    wire              r1_fixed  = r1_info[53];
    wire              r1_check  = r1_info[54];
    wire [44:0]       r1_word   = r1_fixed ? r1_start : r1_start + {37'd0, r1_beat};
    wire              r1_pop    = r1_valid & r1_last & ~r1_orphan;

    reg         r2_valid;
    reg  [3:0]  r2_slot;
    reg         r2_orphan;
    reg         r2_last;
    reg         r2_short;
    reg         r2_check;
    reg  [1:0]  r2_resp;
    reg  [63:0] r2_data;
    reg  [63:0] r2_expect;

    always @(posedge clk) begin
        if (!rst_n) begin
            r2_valid <= 1'b0;
        end else begin
            r2_valid <= r1_valid;
        end
        r2_slot   <= r1_slot;
        r2_orphan <= r1_orphan;
        r2_last   <= r1_last;
        r2_short  <= r1_beat != r1_len;
        r2_check  <= r1_check;
        r2_resp   <= r1_resp;
        r2_data   <= r1_data;
        r2_expect <= {seed, r1_word, 3'b000};
    end

    wire [1:0] r2_held  = slot_resp[r2_slot];
    wire [1:0] r2_worst = (r2_resp > r2_held) ? r2_resp : r2_held;
    wire r2_okay     = (r2_resp == RESP_OKAY);
    wire r2_mismatch = r2_valid & ~r2_orphan & r2_check & r2_okay & (r2_data != r2_expect);
    wire r2_retire   = r2_valid & ~r2_orphan & r2_last;
    wire r2_error    = (r2_worst != RESP_OKAY) | r2_short;
    wire r2_badness  = r2_mismatch | slot_mismatch[r2_slot];
    wire r2_directed = slot_directed[r2_slot];

    // ------------------------------------------------------------------------
    // Write response path
    // ------------------------------------------------------------------------

    reg         b1_valid;
    reg  [3:0]  b1_id;
    reg  [1:0]  b1_resp;

    always @(posedge clk) begin
        if (!rst_n) begin
            b1_valid <= 1'b0;
        end else begin
            b1_valid <= m_bvalid;
        end
        b1_id   <= m_bid;
        b1_resp <= m_bresp;
    end

    wire [3:0] b1_slot     = write_head[b1_id];
    wire       b1_orphan   = write_empty[b1_id];
    wire       b1_retire   = b1_valid & ~b1_orphan;
    wire       b1_directed = slot_directed[b1_slot];

    assign m_rready = 1'b1;
    assign m_bready = 1'b1;

    // ------------------------------------------------------------------------
    // List maintenance
    // ------------------------------------------------------------------------

    // At most one list of each kind is pushed and one popped in a cycle, so
    // the next-slot and single-entry tests are made once, not per ID.

    wire       read_push    = load & ~new_write;
    wire       write_push   = load & new_write;
    wire [3:0] r1_next      = slot_next[r1_slot];
    wire [3:0] b1_next      = slot_next[b1_slot];
    wire       r1_single    = (r1_slot == read_tail[r1_id]);
    wire       b1_single    = (b1_slot == write_tail[b1_id]);
    wire       read_both    = read_push & r1_pop & (new_id == r1_id);
    wire       write_both   = write_push & b1_retire & (new_id == b1_id);

    integer i;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_empty  <= 16'hFFFF;
            write_empty <= 16'hFFFF;
            for (i = 0; i < 16; i = i + 1) begin
                read_head[i]  <= 4'd0;
                read_tail[i]  <= 4'd0;
                write_head[i] <= 4'd0;
                write_tail[i] <= 4'd0;
            end
        end else begin
            for (i = 0; i < 16; i = i + 1) begin
                // reads
                if (read_push && new_id == i[3:0]) begin
                    if (read_empty[i] || (read_both && r1_single)) begin
                        read_head[i] <= free_slot;
                    end else if (read_both) begin
                        read_head[i] <= r1_next;
                    end
                    read_tail[i]  <= free_slot;
                    read_empty[i] <= 1'b0;
                end else if (r1_pop && r1_id == i[3:0]) begin
                    if (r1_single) begin
                        read_empty[i] <= 1'b1;
                    end else begin
                        read_head[i] <= r1_next;
                    end
                end

                // writes
                if (write_push && new_id == i[3:0]) begin
                    if (write_empty[i] || (write_both && b1_single)) begin
                        write_head[i] <= free_slot;
                    end else if (write_both) begin
                        write_head[i] <= b1_next;
                    end
                    write_tail[i]  <= free_slot;
                    write_empty[i] <= 1'b0;
                end else if (b1_retire && b1_id == i[3:0]) begin
                    if (b1_single) begin
                        write_empty[i] <= 1'b1;
                    end else begin
                        write_head[i] <= b1_next;
                    end
                end
            end
        end
    end

    wire [3:0] push_tail = new_write ? write_tail[new_id] : read_tail[new_id];

    always @(posedge clk) begin
        if (load) begin
            slot_next[push_tail] <= free_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------

    integer s;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid    <= 16'd0;
            slot_directed <= 16'd0;
            slot_mismatch <= 16'd0;
            inflight      <= 5'd0;
            for (s = 0; s < 16; s = s + 1) begin
                slot_beat[s] <= 8'd0;
                slot_resp[s] <= RESP_OKAY;
            end
        end else begin
            if (load) begin
                slot_valid[free_slot]    <= 1'b1;
                slot_directed[free_slot] <= load_dir;
                slot_resp[free_slot]     <= RESP_OKAY;
                slot_mismatch[free_slot] <= 1'b0;
                slot_beat[free_slot]     <= 8'd0;
            end

            if (r1_valid && !r1_orphan) begin
                slot_beat[r1_slot] <= r1_last ? 8'd0 : r1_beat + 8'd1;
            end

            if (r2_valid && !r2_orphan) begin
                slot_resp[r2_slot] <= r2_worst;
                if (r2_mismatch) begin
                    slot_mismatch[r2_slot] <= 1'b1;
                end
            end

            if (r2_retire) begin
                slot_valid[r2_slot] <= 1'b0;
            end
            if (b1_retire) begin
                slot_valid[b1_slot] <= 1'b0;
            end

            inflight <= inflight + {4'd0, load} - {4'd0, r2_retire} - {4'd0, b1_retire};
        end
    end

    assign busy = (inflight != 5'd0);

    // ------------------------------------------------------------------------
    // Write data
    // ------------------------------------------------------------------------

    // Issued writes queue their slots here in issue order. The beat register
    // in front of the pins keeps the distributed RAM read off the output path.

    reg  [3:0]  wq_slot [0:15];
    reg  [3:0]  wq_head;
    reg  [3:0]  wq_tail;
    reg  [4:0]  wq_count;
    reg  [7:0]  w_beat;
    reg         wo_valid;
    reg  [63:0] wo_data;
    reg         wo_last;

    wire [3:0]        wq_front  = wq_slot[wq_head];
    wire [53:0]       w_info    = slot_info[wq_front][53:0];
    wire [44:0]       w_start   = w_info[44:0];
    wire [7:0]        w_len     = w_info[52:45];
    wire              w_fixed   = w_info[53];
    wire [44:0]       w_word    = w_fixed ? w_start : w_start + {37'd0, w_beat};
    wire              w_fill    = (wq_count != 5'd0) & (~wo_valid | m_wready);
    wire              w_final   = (w_beat == w_len);
    wire              wq_push   = write_push;
    wire              wq_pop    = w_fill & w_final;

    always @(posedge clk) begin
        if (wq_push) begin
            wq_slot[wq_tail] <= free_slot;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            wq_head  <= 4'd0;
            wq_tail  <= 4'd0;
            wq_count <= 5'd0;
            w_beat   <= 8'd0;
            wo_valid <= 1'b0;
            wo_last  <= 1'b0;
        end else begin
            if (wq_push) begin
                wq_tail <= wq_tail + 4'd1;
            end
            if (wq_pop) begin
                wq_head <= wq_head + 4'd1;
            end
            wq_count <= wq_count + {4'd0, wq_push} - {4'd0, wq_pop};

            if (w_fill) begin
                wo_valid <= 1'b1;
                wo_last  <= w_final;
                w_beat   <= w_final ? 8'd0 : w_beat + 8'd1;
            end else if (m_wready) begin
                wo_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (w_fill) begin
            wo_data <= {seed, w_word, 3'b000};
        end
    end

    assign m_wvalid = wo_valid;
    assign m_wdata  = wo_data;
    assign m_wstrb  = 8'hFF;
    assign m_wlast  = wo_last;

    // ------------------------------------------------------------------------
    // Counters and directed status
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n || clear_pulse) begin
            rd_bursts  <= 32'd0;
            wr_bursts  <= 32'd0;
            rd_errors  <= 32'd0;
            wr_errors  <= 32'd0;
            mismatches <= 32'd0;
            rd_beats   <= 32'd0;
        end else begin
            if (r2_valid) begin
                rd_beats <= rd_beats + 32'd1;
            end
            if (r2_mismatch) begin
                mismatches <= mismatches + 32'd1;
            end
            // A response with no burst outstanding on its ID counts as an error.
            if (r2_retire || (r2_valid && r2_orphan && r2_last)) begin
                rd_bursts <= rd_bursts + 32'd1;
            end
            if ((r2_retire && r2_error) || (r2_valid && r2_orphan && r2_last)) begin
                rd_errors <= rd_errors + 32'd1;
            end
            if (b1_valid) begin
                wr_bursts <= wr_bursts + 32'd1;
            end
            if (b1_valid && (b1_orphan || b1_resp != RESP_OKAY)) begin
                wr_errors <= wr_errors + 32'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            completed       <= 32'd0;
            d_inflight      <= 1'b0;
            d_last_resp     <= RESP_OKAY;
            d_last_mismatch <= 1'b0;
        end else begin
            if (start) begin
                completed <= 32'd0;
            end else begin
                completed <= completed + {31'd0, r2_retire & ~r2_directed}
                                       + {31'd0, b1_retire & ~b1_directed};
            end

            if (load_dir) begin
                d_inflight <= 1'b1;
            end else if ((r2_retire && r2_directed) || (b1_retire && b1_directed)) begin
                d_inflight <= 1'b0;
            end

            if (r2_retire && r2_directed) begin
                d_last_resp     <= r2_worst;
                d_last_mismatch <= r2_badness;
            end else if (b1_retire && b1_directed) begin
                d_last_resp     <= b1_resp;
                d_last_mismatch <= 1'b0;
            end
        end
    end

    assign done = (count != 32'd0) && (completed == count);

endmodule
