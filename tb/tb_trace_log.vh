// ----------------------------------------------------------------------------
// tb_trace_log.vh  Trace record log, read-back and capture checks
// ----------------------------------------------------------------------------

    // ========================================================================
    // Registers and events
    // ========================================================================

    localparam [19:0] R_TRACE_CTRL    = 20'h01000;
    localparam [19:0] R_TRACE_TRIGGER = 20'h01004;
    localparam [19:0] R_TRACE_POST    = 20'h01008;
    localparam [19:0] R_TRACE_STATUS  = 20'h0100C;
    localparam [19:0] R_TRACE_RDPTR   = 20'h01010;
    localparam [19:0] R_TRACE_DATA0   = 20'h01014;
    localparam [19:0] R_TRACE_DATA1   = 20'h01018;
    localparam [19:0] R_TRACE_DATA2   = 20'h0101C;
    localparam [19:0] R_TRACE_DROPPED = 20'h01020;
    localparam [19:0] R_TRACE_TRIGPTR = 20'h01024;

    localparam [3:0] TE_MARK      = 4'd0;
    localparam [3:0] TE_ACCEPT    = 4'd1;
    localparam [3:0] TE_HIT       = 4'd2;
    localparam [3:0] TE_MISS      = 4'd3;
    localparam [3:0] TE_WALK      = 4'd4;
    localparam [3:0] TE_FILL      = 4'd5;
    localparam [3:0] TE_FAULT     = 4'd6;
    localparam [3:0] TE_ISSUE     = 4'd7;
    localparam [3:0] TE_DONE      = 4'd8;
    localparam [3:0] TE_INV_START = 4'd9;
    localparam [3:0] TE_INV_DONE  = 4'd10;

    localparam TRACE_ENTRIES = 8192;

    // port record ranks, in the order a port offers them
    localparam RANK_FAULT  = 0;
    localparam RANK_ACCEPT = 1;
    localparam RANK_ISSUE  = 2;
    localparam RANK_DONE0  = 3;
    localparam RANK_DONE1  = 4;
    localparam RANKS       = 5;

    // ========================================================================
    // Probes
    // ========================================================================

    wire            trace_rst_n        = `TB_SUBSYSTEM.rst_n;
    wire [7:0]      trace_tr_valid     = `TB_SUBSYSTEM.tr_valid;
    wire [8*72-1:0] trace_tr_rec       = `TB_SUBSYSTEM.tr_rec;
    wire [8*3-1:0]  trace_tr_lost      = `TB_SUBSYSTEM.tr_lost;
    wire [1:0]      trace_walker_valid = `TB_SUBSYSTEM.walker_tr_valid;
    wire [2*56-1:0] trace_walker_rec   = `TB_SUBSYSTEM.walker_tr_rec;
    wire            trace_config_valid = `TB_SUBSYSTEM.config_tr_valid;
    wire [55:0]     trace_config_rec   = `TB_SUBSYSTEM.config_tr_rec;
    wire [7:0]      trace_f_valid      = `TB_SUBSYSTEM.f_valid;
    wire [7:0]      trace_f_ready      = `TB_SUBSYSTEM.f_ready;
    wire [8*72-1:0] trace_f_rec        = `TB_SUBSYSTEM.f_rec;
    wire [7:0]      trace_ck_valid     = `TB_SUBSYSTEM.ck_valid;
    wire [7:0]      trace_ck_ready     = `TB_SUBSYSTEM.ck_ready;
    wire [7:0]      trace_ck_write     = `TB_SUBSYSTEM.ck_write;
    wire [8*21-1:0] trace_ck_line      = `TB_SUBSYSTEM.ck_line;
    wire [8*6-1:0]  trace_ck_slot      = `TB_SUBSYSTEM.ck_slot;
    wire [7:0]      trace_dn0_valid    = `TB_SUBSYSTEM.dn0_valid;
    wire [7:0]      trace_dn0_write    = `TB_SUBSYSTEM.dn0_write;
    wire [8*6-1:0]  trace_dn0_slot     = `TB_SUBSYSTEM.dn0_slot;
    wire [7:0]      trace_dn1_valid    = `TB_SUBSYSTEM.dn1_valid;
    wire [7:0]      trace_dn1_write    = `TB_SUBSYSTEM.dn1_write;
    wire [8*6-1:0]  trace_dn1_slot     = `TB_SUBSYSTEM.dn1_slot;
    wire [31:0]     trace_smr_valid    = `TB_SUBSYSTEM.u_config.smr_valid_r;
    wire [32*11-1:0] trace_smr_stream  = `TB_SUBSYSTEM.u_config.smr_stream_r;
    wire [32*11-1:0] trace_smr_mask    = `TB_SUBSYSTEM.u_config.smr_mask_r;
    wire [32*4-1:0] trace_smr_ctx      = `TB_SUBSYSTEM.u_config.smr_ctx_r;
    wire            trace_cfg_en       = `TB_SUBSYSTEM.cfg_en;
    wire            trace_rb_req       = `TB_SUBSYSTEM.rb_req;
    wire            trace_rb_write     = `TB_SUBSYSTEM.rb_write;
    wire [15:2]     trace_rb_addr      = `TB_SUBSYSTEM.rb_addr;
    wire [31:0]     trace_rb_wdata     = `TB_SUBSYSTEM.rb_wdata;
    wire            trace_rb_ack       = `TB_SUBSYSTEM.rb_ack;

    // ========================================================================
    // Planted bench errors
    // ========================================================================

    // +trace_plant=NAME corrupts one step of the bench so that a check must
    // fail: content (accept VA in the log), drop (expected TRACE_DROPPED
    // moved past its own tolerance), order (two read-back records swapped),
    // post (expected TRACE_POST one high), stale (one entry past the write
    // pointer read as part of the capture), tear (DATA1 of a live read taken
    // from the read before), mark (time mark values read one high) and inv
    // (the access after the invalidation in trace_translated expected to hit
    // in the L2).
    reg [8*16-1:0] trace_plant;

    initial if (!$value$plusargs("trace_plant=%s", trace_plant)) trace_plant = "";

    // ========================================================================
    // Time
    // ========================================================================

    // trace_now is the time of the core cycle that ends at the current edge,
    // counted as the trace unit counts it from the end of the core reset
    reg  [47:0] trace_now;
    reg         trace_time_valid;

    initial begin
        trace_now        = 48'd0;
        trace_time_valid = 1'b0;
    end

    // ========================================================================
    // Expected port records
    // ========================================================================

    // A calendar of eight cycles per port holds the records that fall due,
    // one per rank. An event observed in cycle t is placed at t + 2 (fault,
    // chunk issue), t + 3 (chunk done) or t + 4 (accept).
    reg         cal_valid [0:8*8*RANKS-1];
    reg  [55:0] cal_rec   [0:8*8*RANKS-1];
    reg  [20:0] slot_line [0:8*128-1];

    // offered records, in time order and source order within a cycle
    localparam OFFER_MAX = 1 << 17;
    reg  [47:0] offer_time   [0:OFFER_MAX-1];
    reg  [3:0]  offer_source [0:OFFER_MAX-1];
    reg  [55:0] offer_rec    [0:OFFER_MAX-1];
    reg  [2:0]  offer_lost   [0:OFFER_MAX-1];
    integer     offer_count;
    reg         trace_log_on;
    reg         log_offered;
    integer     port_compared;
    integer     port_mismatches;
    integer     log_collisions;

    initial begin
        offer_count     = 0;
        trace_log_on    = 1'b0;
        log_offered     = 1'b0;
        port_compared   = 0;
        port_mismatches = 0;
        log_collisions  = 0;
    end

    // tenant AR and AW handshakes while the log runs
    localparam XACT_MAX = 64;
    reg  [47:0] xact_time  [0:XACT_MAX-1];
    reg  [2:0]  xact_port  [0:XACT_MAX-1];
    reg         xact_write [0:XACT_MAX-1];
    reg  [3:0]  xact_id    [0:XACT_MAX-1];
    reg  [47:0] xact_addr  [0:XACT_MAX-1];
    integer     xact_count;

    initial xact_count = 0;

    task xact_put(input [2:0] port, input write, input [3:0] id, input [47:0] addr);
        begin
            if (xact_count < XACT_MAX) begin
                xact_time[xact_count]  = trace_now;
                xact_port[xact_count]  = port;
                xact_write[xact_count] = write;
                xact_id[xact_count]    = id;
                xact_addr[xact_count]  = addr;
            end
            xact_count = xact_count + 1;
        end
    endtask

    task trace_log_start;
        integer i;
        begin
            for (i = 0; i < 8*8*RANKS; i = i + 1) cal_valid[i] = 1'b0;
            offer_count     = 0;
            port_compared   = 0;
            port_mismatches = 0;
            log_collisions  = 0;
            xact_count      = 0;
            log_offered     = 1'b0;
            trace_log_on    = 1'b1;
        end
    endtask

    // Port records as the ports offer them, for captures with translated
    // contexts, whose hits and misses the calendar cannot place. The test
    // then checks the records against its own accesses.
    task trace_log_start_offered;
        begin
            trace_log_start;
            log_offered = 1'b1;
        end
    endtask

    function [3:0] stream_context(input [2:0] port, input [7:0] user);
        integer    i;
        reg [10:0] stream;
        reg        found;
        begin
            stream = {port, user};
            found  = 1'b0;
            stream_context = 4'd0;
            for (i = 0; i < 32; i = i + 1)
                if (!found && trace_smr_valid[i] &&
                    ((stream ^ trace_smr_stream[i*11 +: 11]) & trace_smr_mask[i*11 +: 11]) == 11'd0) begin
                    found = 1'b1;
                    stream_context = trace_smr_ctx[i*4 +: 4];
                end
        end
    endfunction

    function [55:0] port_record(input [3:0] event_kind, input [2:0] port, input write, input [3:0] id,
                                input [3:0] ctx, input [39:0] va);
        port_record = {event_kind, port, write, id, ctx, va};
    endfunction

    // The interface specification gives a chunk record only its line VA.
    // Direction, AXI ID and context are left unchecked in chunk records.
    function record_same(input [55:0] a, input [55:0] b);
        reg [55:0] mask;
        begin
            mask = (a[55:52] == TE_ISSUE || a[55:52] == TE_DONE) ? {7'h7F, 9'd0, 40'hFF_FFFF_FFFF} : {56{1'b1}};
            record_same = ((a ^ b) & mask) == 56'd0;
        end
    endfunction

    task cal_put(input integer port, input [47:0] due, input integer rank, input [55:0] rec);
        integer c;
        begin
            c = (port * 8 + due[2:0]) * RANKS + rank;
            if (cal_valid[c]) begin
                log_collisions = log_collisions + 1;
                if (log_collisions <= 4) begin
                    $sformat(message, "trace log: two records of rank %0d due on port %0d at time %0d", rank,
                             port, due);
                    error(message);
                end
            end
            cal_valid[c] = 1'b1;
            cal_rec[c]   = rec;
        end
    endtask

    task offer_put(input [3:0] source, input [55:0] rec, input [2:0] lost);
        integer i;
        begin
            i = offer_count % OFFER_MAX;
            offer_time[i]   = trace_now;
            offer_source[i] = source;
            offer_rec[i]    = rec;
            offer_lost[i]   = lost;
            offer_count     = offer_count + 1;
        end
    endtask

    // +trace_debug prints each fault record's presentation, hand-over and trace record
    reg        trace_debug;
    reg [7:0]  log_f_valid;

    initial begin
        trace_debug = $test$plusargs("trace_debug");
        log_f_valid = 8'd0;
    end

    // events of the cycle trace_now, then the records due in it
    integer    log_port;
    integer    log_rank;
    integer    log_first;
    integer    log_due;
    reg [55:0] log_rec;
    reg [55:0] log_seen;
    reg [20:0] log_line;

    task trace_log_cycle;
        begin
            for (log_port = 0; log_port < 8; log_port = log_port + 1) begin
                if (probe_arvalid[log_port] && probe_arready[log_port])
                    xact_put(log_port, 1'b0, probe_arid[log_port*4 +: 4], probe_araddr[log_port*48 +: 48]);
                if (probe_awvalid[log_port] && probe_awready[log_port])
                    xact_put(log_port, 1'b1, probe_awid[log_port*4 +: 4], probe_awaddr[log_port*48 +: 48]);
            end

            if (log_offered)
                for (log_port = 0; log_port < 8; log_port = log_port + 1) begin
                    if (trace_tr_valid[log_port]) begin
                        log_rec = trace_tr_rec[log_port*72 +: 56];
                        log_rec[51:49] = log_port;
                        offer_put(log_port, log_rec, trace_tr_lost[log_port*3 +: 3]);
                        port_compared = port_compared + 1;
                    end else if (trace_tr_lost[log_port*3 +: 3] != 3'd0) begin
                        port_mismatches = port_mismatches + 1;
                        $sformat(message, "port %0d reports %0d lost records at time %0d with no record offered",
                                 log_port, trace_tr_lost[log_port*3 +: 3], trace_now);
                        error(message);
                    end
                end

            for (log_port = 0; log_port < 8 && !log_offered; log_port = log_port + 1) begin
                if (probe_arvalid[log_port] && probe_arready[log_port]) begin
                    log_rec = port_record(TE_ACCEPT, log_port, 1'b0, probe_arid[log_port*4 +: 4],
                                          stream_context(log_port, probe_aruser[log_port*8 +: 8]),
                                          probe_araddr[log_port*48 + 6 +: 40]);
                    if (trace_plant == "content") log_rec[0] = ~log_rec[0];
                    cal_put(log_port, trace_now + 4, RANK_ACCEPT, log_rec);
                end
                if (probe_awvalid[log_port] && probe_awready[log_port]) begin
                    log_rec = port_record(TE_ACCEPT, log_port, 1'b1, probe_awid[log_port*4 +: 4],
                                          stream_context(log_port, probe_awuser[log_port*8 +: 8]),
                                          probe_awaddr[log_port*48 + 6 +: 40]);
                    if (trace_plant == "content") log_rec[0] = ~log_rec[0];
                    cal_put(log_port, trace_now + 4, RANK_ACCEPT, log_rec);
                end
                if (trace_debug && trace_f_valid[log_port] && !log_f_valid[log_port]) begin
                    $sformat(message, "port %0d presents fault record %h at time %0d", log_port,
                             trace_f_rec[log_port*72 +: 72], trace_now);
                    note(message);
                end
                if (trace_debug && trace_f_valid[log_port] && trace_f_ready[log_port]) begin
                    $sformat(message, "port %0d hands over its fault record at time %0d", log_port, trace_now);
                    note(message);
                end
                if (trace_debug && trace_tr_valid[log_port] && trace_tr_rec[log_port*72 + 52 +: 4] == TE_FAULT) begin
                    $sformat(message, "port %0d offers fault trace record %h at time %0d", log_port,
                             trace_tr_rec[log_port*72 +: 56], trace_now);
                    note(message);
                end
                log_f_valid[log_port] = trace_f_valid[log_port];
                if (trace_f_valid[log_port] && trace_f_ready[log_port])
                    cal_put(log_port, trace_now + 2, RANK_FAULT,
                            port_record(TE_FAULT, log_port, trace_f_rec[log_port*72 + 4],
                                        trace_f_rec[log_port*72 + 18 +: 4],
                                        trace_f_rec[log_port*72 + 17] ? trace_f_rec[log_port*72 + 13 +: 4] : 4'd0,
                                        trace_f_rec[log_port*72 + 30 +: 40]));

                // Chunk records: the loaded ports run bypass contexts below
                // 128 MB, so the virtual line is the physical line.
                if (trace_ck_valid[log_port] && trace_ck_ready[log_port]) begin
                    log_line = trace_ck_line[log_port*21 +: 21];
                    slot_line[log_port*128 + trace_ck_write[log_port]*64 + trace_ck_slot[log_port*6 +: 6]] = log_line;
                    cal_put(log_port, trace_now + 2, RANK_ISSUE,
                            port_record(TE_ISSUE, log_port, 1'b0, 4'd0, 4'd0, {19'd0, log_line}));
                end
                if (trace_dn0_valid[log_port])
                    cal_put(log_port, trace_now + 3, RANK_DONE0,
                            port_record(TE_DONE, log_port, 1'b0, 4'd0, 4'd0,
                                        {19'd0, slot_line[log_port*128 + trace_dn0_write[log_port]*64 +
                                                          trace_dn0_slot[log_port*6 +: 6]]}));
                if (trace_dn1_valid[log_port])
                    cal_put(log_port, trace_now + 3, RANK_DONE1,
                            port_record(TE_DONE, log_port, 1'b0, 4'd0, 4'd0,
                                        {19'd0, slot_line[log_port*128 + trace_dn1_write[log_port]*64 +
                                                          trace_dn1_slot[log_port*6 +: 6]]}));

                // the record offered now and the number dropped with it
                log_first = -1;
                log_due   = 0;
                for (log_rank = 0; log_rank < RANKS; log_rank = log_rank + 1)
                    if (cal_valid[(log_port * 8 + trace_now[2:0]) * RANKS + log_rank]) begin
                        if (log_first < 0) log_first = log_rank;
                        log_due = log_due + 1;
                        cal_valid[(log_port * 8 + trace_now[2:0]) * RANKS + log_rank] = 1'b0;
                    end
                if (log_first >= 0) begin
                    log_rec = cal_rec[(log_port * 8 + trace_now[2:0]) * RANKS + log_first];
                    offer_put(log_port, log_rec, log_due - 1);
                end

                // the port's own outputs against the log
                if (log_first >= 0 || trace_tr_valid[log_port] || trace_tr_lost[log_port*3 +: 3] != 3'd0) begin
                    port_compared = port_compared + 1;
                    log_seen = trace_tr_rec[log_port*72 +: 56];
                    log_seen[51:49] = log_port;
                    if ((log_first >= 0) != trace_tr_valid[log_port] ||
                        (log_first >= 0 && !record_same(log_seen, log_rec)) ||
                        trace_tr_lost[log_port*3 +: 3] != (log_first >= 0 ? log_due - 1 : 0)) begin
                        port_mismatches = port_mismatches + 1;
                        if (port_mismatches <= 6) begin
                            $sformat(message, "port %0d at time %0d offered %0s%h lost %0d, the log expects %0s%h lost %0d",
                                     log_port, trace_now, trace_tr_valid[log_port] ? "" : "nothing ",
                                     log_seen, trace_tr_lost[log_port*3 +: 3], log_first >= 0 ? "" : "nothing ",
                                     log_first >= 0 ? log_rec : 56'd0, log_first >= 0 ? log_due - 1 : 0);
                            error(message);
                        end
                    end
                end
            end

            // walker and configuration records as offered
            if (trace_walker_valid[0]) offer_put(4'd8, trace_walker_rec[55:0], 3'd0);
            if (trace_walker_valid[1]) offer_put(4'd9, trace_walker_rec[111:56], 3'd0);
            if (trace_config_valid) offer_put(4'd10, trace_config_rec, 3'd0);
        end
    endtask

    // ========================================================================
    // Register bus transfers to the trace unit
    // ========================================================================

    // bracket, in core cycles, of the last TRACE_CTRL write and TRACE_DATA0 read
    reg         rb_busy;
    reg  [47:0] rb_start;
    reg  [47:0] ctrl_req_time;
    reg  [47:0] ctrl_ack_time;
    reg  [31:0] ctrl_data;
    reg  [47:0] data0_req_time;
    reg  [47:0] data0_ack_time;

    initial rb_busy = 1'b0;

    task trace_bus_cycle;
        begin
            if (trace_cfg_en && trace_rb_req) begin
                if (!rb_busy) rb_start = trace_now;
                rb_busy = 1'b1;
                if (trace_rb_ack) begin
                    rb_busy = 1'b0;
                    if (trace_rb_write && trace_rb_addr == R_TRACE_CTRL[15:2]) begin
                        ctrl_req_time = rb_start;
                        ctrl_ack_time = trace_now;
                        ctrl_data     = trace_rb_wdata;
                    end
                    if (!trace_rb_write && trace_rb_addr == R_TRACE_DATA0[15:2]) begin
                        data0_req_time = rb_start;
                        data0_ack_time = trace_now;
                    end
                end
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (!trace_rst_n) begin
            trace_time_valid = 1'b0;
            rb_busy          = 1'b0;
        end else begin
            trace_now        = trace_time_valid ? trace_now + 48'd1 : 48'd0;
            trace_time_valid = 1'b1;
            if (trace_log_on) trace_log_cycle;
            trace_bus_cycle;
        end
    end

    // ========================================================================
    // Log lookups
    // ========================================================================

    function integer offer_oldest(input integer unused);
        offer_oldest = offer_count > OFFER_MAX ? offer_count - OFFER_MAX : 0;
    endfunction

    // first log entry at or after a time
    function integer offer_at(input [47:0] t);
        integer low;
        integer high;
        integer middle;
        begin
            low  = offer_oldest(0);
            high = offer_count;
            while (low < high) begin
                middle = (low + high) / 2;
                if (offer_time[middle % OFFER_MAX] < t) low = middle + 1;
                else high = middle;
            end
            offer_at = low;
        end
    endfunction

    function integer offer_find(input [47:0] t, input [3:0] source);
        integer i;
        begin
            offer_find = -1;
            for (i = offer_at(t); i < offer_count && offer_time[i % OFFER_MAX] == t; i = i + 1)
                if (offer_source[i % OFFER_MAX] == source) offer_find = i;
        end
    endfunction

    // records offered and reported lost in cycles first..last
    function integer offer_units(input [47:0] first, input [47:0] last);
        integer i;
        begin
            offer_units = 0;
            if (last >= first)
                for (i = offer_at(first); i < offer_count && offer_time[i % OFFER_MAX] <= last; i = i + 1)
                    offer_units = offer_units + 1 + offer_lost[i % OFFER_MAX];
        end
    endfunction

    // cycles first..last in which any source offered
    function integer offer_cycles(input [47:0] first, input [47:0] last);
        integer    i;
        reg [47:0] previous;
        begin
            offer_cycles = 0;
            previous = 48'hFFFF_FFFF_FFFF;
            if (last >= first)
                for (i = offer_at(first); i < offer_count && offer_time[i % OFFER_MAX] <= last; i = i + 1)
                    if (offer_time[i % OFFER_MAX] != previous) begin
                        offer_cycles = offer_cycles + 1;
                        previous = offer_time[i % OFFER_MAX];
                    end
        end
    endfunction

    function [3:0] record_source(input [71:0] entry);
        case (entry[55:52])
            TE_WALK:                  record_source = 4'd8;
            TE_FILL:                  record_source = 4'd9;
            TE_INV_START, TE_INV_DONE: record_source = 4'd10;
            default:                  record_source = {1'b0, entry[51:49]};
        endcase
    endfunction

    // ========================================================================
    // Read-back
    // ========================================================================

    // Entries are read in buffer order, in one or more runs of consecutive
    // indices. Each run starts a segment.
    reg  [71:0] read_entry   [0:TRACE_ENTRIES-1];
    integer     read_index   [0:TRACE_ENTRIES-1];
    reg         read_segment [0:TRACE_ENTRIES-1];
    reg  [47:0] read_time    [0:TRACE_ENTRIES-1];
    reg         read_known   [0:TRACE_ENTRIES-1];
    integer     read_count;

    reg  [31:0] trace_status;
    reg  [31:0] trace_dropped;
    reg  [31:0] trace_trigptr;
    reg  [47:0] arm_req_time;
    reg  [47:0] arm_ack_time;
    reg  [47:0] stop_req_time;
    reg  [47:0] stop_ack_time;
    reg  [47:0] force_req_time;
    reg  [47:0] force_ack_time;
    integer     trace_laps;

    initial trace_laps = 1;

    task trace_read(input integer index, output [71:0] entry);
        reg [31:0] word0;
        reg [31:0] word1;
        reg [31:0] word2;
        begin
            host_reg_write(R_TRACE_RDPTR, index % TRACE_ENTRIES);
            host_reg_read(R_TRACE_DATA0, word0);
            host_reg_read(R_TRACE_DATA1, word1);
            host_reg_read(R_TRACE_DATA2, word2);
            entry = {word2[7:0], word1, word0};
        end
    endtask

    task trace_read_run(input integer first, input integer count);
        integer    k;
        reg [71:0] entry;
        begin
            for (k = 0; k < count && read_count < TRACE_ENTRIES; k = k + 1) begin
                trace_read(first + k, entry);
                read_entry[read_count]   = entry;
                read_index[read_count]   = (first + k) % TRACE_ENTRIES;
                read_segment[read_count] = (k == 0);
                read_count = read_count + 1;
            end
        end
    endtask

    // ========================================================================
    // Capture control
    // ========================================================================

    task trace_ctrl_write(input [31:0] data);
        host_reg_write(R_TRACE_CTRL, data);
    endtask

    task trace_arm(input [7:0] trigger, input [12:0] post);
        begin
            host_reg_write(R_TRACE_TRIGGER, {24'd0, trigger});
            host_reg_write(R_TRACE_POST, {19'd0, post});
            trace_ctrl_write(32'h1);
            arm_req_time = ctrl_req_time;
            arm_ack_time = ctrl_ack_time;
            trace_laps   = 1;
        end
    endtask

    task trace_wait_stopped(input integer timeout_ns);
        reg [63:0] start;
        begin
            start = $time;
            trace_status = 32'd0;
            while (!trace_status[2] && $time - start < timeout_ns) begin
                host_reg_read(R_TRACE_STATUS, trace_status);
                if (!trace_status[2]) #1000;
            end
            if (!trace_status[2]) begin
                $sformat(message, "capture not stopped after %0d ns (TRACE_STATUS %h)", timeout_ns, trace_status);
                error(message);
            end
        end
    endtask

    task trace_registers;
        begin
            host_reg_read(R_TRACE_STATUS, trace_status);
            host_reg_read(R_TRACE_DROPPED, trace_dropped);
            host_reg_read(R_TRACE_TRIGPTR, trace_trigptr);
        end
    endtask

    // Reads the capture in buffer order. An unwrapped capture is read whole.
    // A wrapped one is read whole when read_whole is set, and otherwise in
    // three runs: from the oldest entry, across index 8,191 to 0, and the
    // last entries before the write pointer.
    reg read_whole;

    initial read_whole = 1'b0;

    task trace_collect(input integer tail);
        integer    wp;
        integer    k;
        reg [71:0] entry;
        begin
            // read-back runs without device stalls to keep the run short
            u_usb.rx_stall_percent = 0;
            u_usb.tx_stall_percent = 0;
            trace_registers;
            wp = trace_status[28:16];
            read_count = 0;
            if (trace_status[0] && !trace_status[2])
                error("the capture is still running, so it is not read back");
            else if (!trace_status[3])
                trace_read_run(0, wp);
            else if (read_whole) begin
                // about 20 ms of register reads, beyond the +full limit
                tb_top.watchdog_deadline = tb_top.watchdog_deadline + 64'd30000000;
                trace_read_run(wp, TRACE_ENTRIES);
            end else begin
                trace_read_run(wp, 64);
                if (wp <= TRACE_ENTRIES - 96 && wp >= tail + 32)
                    trace_read_run(TRACE_ENTRIES - 32, 64);
                trace_read_run(wp + TRACE_ENTRIES - tail, tail);
            end
            if (trace_plant == "stale") begin
                trace_read(wp, read_entry[read_count]);
                read_index[read_count]   = wp;
                read_segment[read_count] = 1'b0;
                read_count = read_count + 1;
            end
            if (trace_plant == "order" && read_count > 8) begin
                entry = read_entry[read_count - 4];
                read_entry[read_count - 4] = read_entry[read_count - 5];
                read_entry[read_count - 5] = entry;
            end
            if (trace_plant == "mark")
                for (k = 0; k < read_count; k = k + 1)
                    if (read_entry[k][55:52] == TE_MARK) read_entry[k][31:0] = read_entry[k][31:0] + 1;
            u_usb.rx_stall_percent = 10;
            u_usb.tx_stall_percent = 10;
        end
    endtask

    // ========================================================================
    // Capture check
    // ========================================================================

    // time of a record whose time mark is not in the read entries: the upper
    // bits are searched from high to low between the given bounds
    task resolve_time(input [71:0] entry, input [31:0] upper_low, input [31:0] upper_high,
                      output [47:0] t, output integer found);
        reg [31:0] upper;
        integer    i;
        begin
            found = -1;
            t     = 48'd0;
            upper = upper_high;
            while (found < 0 && upper >= upper_low && upper <= upper_high) begin
                i = offer_find({upper, entry[71:56]}, record_source(entry));
                if (i >= 0 && record_same(offer_rec[i % OFFER_MAX], entry[55:0])) begin
                    found = i;
                    t = {upper, entry[71:56]};
                end
                upper = upper - 1;
            end
        end
    endtask

    // manual: the capture was stopped by TRACE_CTRL bit 0 written 0
    // forced: the trigger was forced, trigger: TRACE_TRIGGER, post: TRACE_POST
    task trace_check(input [8*24-1:0] label, input manual, input forced, input [7:0] trigger,
                     input [12:0] post);
        integer    k;
        integer    i;
        integer    wp;
        integer    found;
        integer    records;
        integer    marks;
        integer    unmatched;
        integer    trigger_at;
        integer    after_trigger;
        integer    previous;
        integer    previous_took_mark;
        integer    skipped;
        integer    expected_source;
        integer    s;
        integer    lost_low;
        integer    lost_high;
        integer    end_records;
        integer    records_low;
        integer    records_high;
        integer    first_mark;
        reg        oldest_rule;
        reg        wrapped;
        reg        mark_known;
        reg        took_mark;
        reg        headless_set;
        reg [31:0] mark;
        reg [31:0] headless_upper;
        reg [47:0] t;
        reg [47:0] start_early;
        reg [47:0] start_late;
        reg [47:0] end_low;
        reg [47:0] end_high;
        reg [47:0] last_time;
        reg [47:0] trigger_time;
        reg [10:0] offering;
        reg [71:0] entry;
        begin
            if (read_count == 0) error("no entry was read back, so the capture is not checked");
            if (offer_count > OFFER_MAX && offer_time[offer_oldest(0) % OFFER_MAX] > arm_req_time)
                error("the trace log has overwritten records of this capture");
            wp      = trace_status[28:16];
            wrapped = trace_status[3];

            // status after the stop
            if (trace_status[0] != !manual || trace_status[2] != !manual ||
                (!manual && !trace_status[1])) begin
                $sformat(message, "%0s: TRACE_STATUS %h after the stop", label, trace_status);
                error(message);
            end

            // Times come from the mark before a record in its run. Records
            // before the oldest mark of a wrapped capture, which is in the
            // first run when the whole buffer is read, share upper bits lower
            // than that mark. Other records without a mark are searched for.
            first_mark = -1;
            for (k = read_count - 1; k >= 0; k = k - 1)
                if (read_entry[k][55:52] == TE_MARK) first_mark = k;
            oldest_rule = wrapped && first_mark >= 0 && (read_count == TRACE_ENTRIES || read_segment[0] && first_mark < 64);
            records   = 0;
            marks     = 0;
            unmatched = 0;
            mark_known   = 1'b0;
            headless_set = 1'b0;
            for (k = 0; k < read_count; k = k + 1) begin
                entry = read_entry[k];
                read_known[k] = 1'b0;
                if (read_segment[k]) mark_known = 1'b0;
                if (entry[55:52] == TE_MARK) begin
                    marks = marks + 1;
                    if (entry[71:32] != 40'd0) begin
                        $sformat(message, "%0s: time mark at index %0d has bits above 31 set: %h", label,
                                 read_index[k], entry);
                        error(message);
                    end
                    if (mark_known && entry[31:0] == mark) begin
                        $sformat(message, "%0s: time mark at index %0d repeats the mark before it", label,
                                 read_index[k]);
                        error(message);
                    end
                    mark = entry[31:0];
                    mark_known = 1'b1;
                end else begin
                    records = records + 1;
                    if (mark_known) begin
                        t = {mark, entry[71:56]};
                        found = offer_find(t, record_source(entry));
                        if (found >= 0 && !record_same(offer_rec[found % OFFER_MAX], entry[55:0])) found = -1;
                    end else if (oldest_rule && k < first_mark) begin
                        resolve_time(entry, arm_req_time[47:16], read_entry[first_mark][31:0] - 1, t, found);
                        if (found >= 0) begin
                            if (headless_set && t[47:16] != headless_upper) begin
                                $sformat(message, "%0s: records before the oldest mark have upper time bits %h and %h",
                                         label, headless_upper, t[47:16]);
                                error(message);
                            end
                            headless_upper = t[47:16];
                            headless_set   = 1'b1;
                        end
                    end else
                        resolve_time(entry, arm_req_time[47:16], trace_now[47:16], t, found);
                    if (found < 0) begin
                        unmatched = unmatched + 1;
                        if (unmatched <= 8) begin
                            $sformat(message, "%0s: entry %0d (%h) matches no offered record%0s", label,
                                     read_index[k], entry, mark_known ? "" : " (no mark before it)");
                            error(message);
                        end
                    end else begin
                        read_time[k]  = t;
                        read_known[k] = 1'b1;
                        if (t < arm_req_time) begin
                            $sformat(message, "%0s: entry %0d was offered at %0d, before the capture was armed at %0d",
                                     label, read_index[k], t, arm_req_time);
                            error(message);
                        end
                    end
                end
            end
            if (!wrapped && (read_count == 0 || read_entry[0][55:52] != TE_MARK)) begin
                $sformat(message, "%0s: the first entry of the capture is not a time mark", label);
                error(message);
            end

            // order, time marks and selection between consecutive records
            previous = -1;
            for (k = 0; k < read_count; k = k + 1) begin
                if (read_segment[k]) previous = -1;
                if (read_known[k]) begin
                    took_mark = k > 0 && !read_segment[k] && read_entry[k - 1][55:52] == TE_MARK;
                    if (previous >= 0) begin
                        if (read_time[k] <= read_time[previous]) begin
                            $sformat(message, "%0s: entry %0d (time %0d) does not follow entry %0d (time %0d)",
                                     label, read_index[k], read_time[k], read_index[previous], read_time[previous]);
                            error(message);
                        end else begin
                            // every cycle between them with an offer lost its records
                            skipped = 0;
                            for (i = offer_at(read_time[previous] + 1); i < offer_count &&
                                 offer_time[i % OFFER_MAX] < read_time[k]; i = i + 1)
                                if (!(previous_took_mark && offer_time[i % OFFER_MAX] == read_time[previous] + 1))
                                    skipped = skipped + 1;
                            if (skipped != 0) begin
                                $sformat(message, "%0s: %0d records offered between times %0d and %0d, none written",
                                         label, skipped, read_time[previous], read_time[k]);
                                error(message);
                            end

                            // round robin from the source taken last
                            offering = 11'd0;
                            for (i = offer_at(read_time[k]); i < offer_count &&
                                 offer_time[i % OFFER_MAX] == read_time[k]; i = i + 1)
                                offering[offer_source[i % OFFER_MAX]] = 1'b1;
                            if (!(previous_took_mark && offer_units(read_time[previous] + 1, read_time[previous] + 1) != 0)) begin
                                expected_source = -1;
                                for (s = 1; s <= 11 && expected_source < 0; s = s + 1)
                                    if (offering[(record_source(read_entry[previous]) + s) % 11])
                                        expected_source = (record_source(read_entry[previous]) + s) % 11;
                                if (expected_source != record_source(read_entry[k])) begin
                                    $sformat(message, "%0s: at time %0d source %0d was written, round robin after source %0d gives %0d",
                                             label, read_time[k], record_source(read_entry[k]),
                                             record_source(read_entry[previous]), expected_source);
                                    error(message);
                                end
                            end
                        end
                    end
                    previous = k;
                    previous_took_mark = took_mark;
                end
            end

            // trigger and the records after it
            trigger_at = -1;
            for (k = 0; k < read_count; k = k + 1)
                if (read_index[k] == trace_trigptr[12:0] && trigger_at < 0) trigger_at = k;
            if (!manual) begin
                if (!forced) begin
                    if (trigger_at < 0 || read_entry[trigger_at][55:52] != trigger[3:0] ||
                        (!trigger[7] && read_entry[trigger_at][51:49] != trigger[6:4])) begin
                        $sformat(message, "%0s: TRACE_TRIGPTR %0d does not point at a record of event %0d port %0s",
                                 label, trace_trigptr[12:0], trigger[3:0], trigger[7] ? "any" : "given");
                        error(message);
                    end
                    for (k = 0; k < trigger_at; k = k + 1)
                        if (read_entry[k][55:52] == trigger[3:0] && (trigger[7] || read_entry[k][51:49] == trigger[6:4])) begin
                            $sformat(message, "%0s: entry %0d matches the trigger before the trigger record at %0d",
                                     label, read_index[k], trace_trigptr[12:0]);
                            error(message);
                        end
                end
                after_trigger = 0;
                for (k = (trigger_at < 0 ? read_count : trigger_at + (forced ? 0 : 1)); k < read_count; k = k + 1)
                    if (read_entry[k][55:52] != TE_MARK) after_trigger = after_trigger + 1;
                if (read_count == 0 || (read_index[read_count - 1] + 1) % TRACE_ENTRIES != wp)
                    error("read-back does not end at the write pointer");
                if (after_trigger != post + (trace_plant == "post")) begin
                    $sformat(message, "%0s: %0d records after the trigger, TRACE_POST is %0d", label,
                             after_trigger, post);
                    error(message);
                end
            end

            // Count: every unit offered while the capture ran is written or in
            // TRACE_DROPPED. The start is the first record of an unwrapped
            // capture, and lies within the arming write otherwise. Units of
            // the last two cycles before the stop may be neither.
            last_time = 48'd0;
            for (k = 0; k < read_count; k = k + 1)
                if (read_known[k]) last_time = read_time[k];
            if (!wrapped) begin
                start_late = 48'hFFFF_FFFF_FFFF;
                for (k = read_count - 1; k >= 0; k = k - 1)
                    if (read_known[k]) start_late = read_time[k];
                start_early = start_late;
            end else begin
                start_late  = arm_ack_time + 1;
                start_early = arm_req_time;
            end
            // A forced trigger with TRACE_POST 0 stops the capture at some
            // cycle of the force write, which can fall well after the last
            // record when the sources are quiet, so the write brackets it.
            if (manual) begin
                end_low  = stop_req_time - 2;
                end_high = stop_ack_time + 2;
            end else if (forced && post == 13'd0) begin
                end_low  = force_req_time - 2;
                end_high = force_ack_time + 2;
            end else begin
                end_low  = last_time - 1;
                end_high = last_time + 2;
            end
            end_records = 0;
            for (k = 0; k < read_count; k = k + 1)
                if (read_known[k] && read_time[k] >= end_low && read_time[k] <= end_high)
                    end_records = end_records + 1;

            // A wrapped capture wrote 8,192 entries in each lap and wp after
            // them, one mark for its first record and one for each change of
            // the upper time bits. TRACE_STATUS shows no lap after the first,
            // so a test that lets the capture run on counts them in trace_laps.
            if (wrapped) begin
                records_low  = TRACE_ENTRIES * trace_laps + wp - (1 + last_time[47:16] - start_early[47:16]);
                records_high = TRACE_ENTRIES * trace_laps + wp - (1 + last_time[47:16] - start_late[47:16]);
            end else begin
                records_low  = records;
                records_high = records;
            end
            lost_low  = offer_units(start_late, end_low - 1) + end_records - records_high;
            lost_high = offer_units(start_early, end_high) - records_low;
            if (trace_plant == "drop") begin
                k         = lost_high - lost_low + 1;
                lost_low  = lost_low + k;
                lost_high = lost_high + k;
            end
            if (trace_dropped < lost_low || trace_dropped > lost_high) begin
                $sformat(message, "%0s: TRACE_DROPPED %0d, the log gives %0d to %0d", label, trace_dropped,
                         lost_low, lost_high);
                error(message);
            end

            trigger_time = (trigger_at >= 0 && read_known[trigger_at]) ? read_time[trigger_at] : last_time;
            $sformat(message, "%0s: %0d entries read (%0d records, %0d marks), write pointer %0d%0s, trigger at %0d, TRACE_DROPPED %0d (log %0d to %0d)",
                     label, read_count, records, marks, wp, wrapped ? " wrapped" : "", trace_trigptr[12:0],
                     trace_dropped, lost_low, lost_high);
            note(message);
            $sformat(message, "%0s: log holds %0d offered units before the trigger and %0d after it, %0d port cycles compared",
                     label, offer_units(start_early, trigger_time - 1), offer_units(trigger_time, end_high),
                     port_compared);
            note(message);
        end
    endtask
