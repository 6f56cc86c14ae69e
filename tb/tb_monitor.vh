// ----------------------------------------------------------------------------
// tb_monitor.vh  Tenant AXI monitors and scoreboard
// ----------------------------------------------------------------------------

    // ========================================================================
    // Tenant port probes, for checking only
    // ========================================================================

    // A test that holds port 0's W channel forces both of its ends, and the
    // probe sees the hold as wready low.
    reg             probe_w0_hold;

    initial probe_w0_hold = 1'b0;

    wire [8*4-1:0]  probe_awid    = `TB_SUBSYSTEM.t_awid;
    wire [8*48-1:0] probe_awaddr  = `TB_SUBSYSTEM.t_awaddr;
    wire [8*8-1:0]  probe_awlen   = `TB_SUBSYSTEM.t_awlen;
    wire [8*3-1:0]  probe_awsize  = `TB_SUBSYSTEM.t_awsize;
    wire [8*2-1:0]  probe_awburst = `TB_SUBSYSTEM.t_awburst;
    wire [8*8-1:0]  probe_awuser  = `TB_SUBSYSTEM.t_awuser;
    wire [7:0]      probe_awvalid = `TB_SUBSYSTEM.t_awvalid;
    wire [7:0]      probe_awready = `TB_SUBSYSTEM.t_awready;
    wire [8*64-1:0] probe_wdata   = `TB_SUBSYSTEM.t_wdata;
    wire [8*8-1:0]  probe_wstrb   = `TB_SUBSYSTEM.t_wstrb;
    wire [7:0]      probe_wlast   = `TB_SUBSYSTEM.t_wlast;
    wire [7:0]      probe_wvalid  = `TB_SUBSYSTEM.t_wvalid;
    wire [7:0]      probe_wready  = `TB_SUBSYSTEM.t_wready & {7'h7F, !probe_w0_hold};
    wire [8*4-1:0]  probe_bid     = `TB_SUBSYSTEM.t_bid;
    wire [8*2-1:0]  probe_bresp   = `TB_SUBSYSTEM.t_bresp;
    wire [7:0]      probe_bvalid  = `TB_SUBSYSTEM.t_bvalid;
    wire [7:0]      probe_bready  = `TB_SUBSYSTEM.t_bready;
    wire [8*4-1:0]  probe_arid    = `TB_SUBSYSTEM.t_arid;
    wire [8*48-1:0] probe_araddr  = `TB_SUBSYSTEM.t_araddr;
    wire [8*8-1:0]  probe_arlen   = `TB_SUBSYSTEM.t_arlen;
    wire [8*3-1:0]  probe_arsize  = `TB_SUBSYSTEM.t_arsize;
    wire [8*2-1:0]  probe_arburst = `TB_SUBSYSTEM.t_arburst;
    wire [8*8-1:0]  probe_aruser  = `TB_SUBSYSTEM.t_aruser;
    wire [7:0]      probe_arvalid = `TB_SUBSYSTEM.t_arvalid;
    wire [7:0]      probe_arready = `TB_SUBSYSTEM.t_arready;
    wire [8*4-1:0]  probe_rid     = `TB_SUBSYSTEM.t_rid;
    wire [8*64-1:0] probe_rdata   = `TB_SUBSYSTEM.t_rdata;
    wire [8*2-1:0]  probe_rresp   = `TB_SUBSYSTEM.t_rresp;
    wire [7:0]      probe_rlast   = `TB_SUBSYSTEM.t_rlast;
    wire [7:0]      probe_rvalid  = `TB_SUBSYSTEM.t_rvalid;
    wire [7:0]      probe_rready  = `TB_SUBSYSTEM.t_rready;

    // ========================================================================
    // Transactions
    // ========================================================================

    localparam TX_MAX   = 512;
    localparam QUEUE    = 32;
    localparam WSTREAM  = 8192;

    reg         tx_used      [0:TX_MAX-1];
    reg  [2:0]  tx_port      [0:TX_MAX-1];
    reg         tx_write     [0:TX_MAX-1];
    reg  [3:0]  tx_id        [0:TX_MAX-1];
    reg  [47:0] tx_addr      [0:TX_MAX-1];
    reg  [7:0]  tx_len       [0:TX_MAX-1];
    reg  [2:0]  tx_size      [0:TX_MAX-1];
    reg  [1:0]  tx_burst     [0:TX_MAX-1];
    reg  [7:0]  tx_user      [0:TX_MAX-1];
    reg  [63:0] tx_time      [0:TX_MAX-1];
    integer     tx_beats     [0:TX_MAX-1];
    integer     tx_wstart    [0:TX_MAX-1];
    reg         tx_data_done [0:TX_MAX-1];
    reg         tx_switch    [0:TX_MAX-1];
    reg         tx_slverr    [0:TX_MAX-1];
    reg  [3:0]  tx_mask      [0:TX_MAX-1];
    reg  [3:0]  tx_chunk_mask[0:TX_MAX-1];
    integer     tx_cands     [0:TX_MAX-1];
    reg  [3:0]  tx_ctx       [0:TX_MAX-1];
    reg         tx_ctx_valid [0:TX_MAX-1];
    reg  [3:0]  tx_ctx_old       [0:TX_MAX-1];
    reg         tx_ctx_old_valid [0:TX_MAX-1];
    reg  [1:0]  cand_resp        [0:4*TX_MAX-1];
    reg  [47:0] cand_pa          [0:4*TX_MAX-1];
    reg  [3:0]  cand_type        [0:4*TX_MAX-1];
    reg  [1:0]  cand_level       [0:4*TX_MAX-1];
    reg         cand_level_known [0:4*TX_MAX-1];
    reg         cand_registered  [0:4*TX_MAX-1];

    // response order, per port and ID, separately for reads and writes
    integer     read_queue  [0:8*16*QUEUE-1];
    integer     read_head   [0:8*16-1];
    integer     read_tail   [0:8*16-1];
    integer     write_queue [0:8*16*QUEUE-1];
    integer     write_head  [0:8*16-1];
    integer     write_tail  [0:8*16-1];

    // W beats in arrival order per port, claimed by AW in order
    reg  [63:0] wstream_data [0:8*WSTREAM-1];
    reg  [7:0]  wstream_strb [0:8*WSTREAM-1];
    reg         wstream_last [0:8*WSTREAM-1];
    integer     wstream_count   [0:7];
    integer     wstream_claimed [0:7];
    integer     await_queue [0:8*QUEUE-1];
    integer     await_head  [0:7];
    integer     await_tail  [0:7];

    // counters for rates and progress
    integer     port_outstanding [0:7];
    integer     port_beats       [0:7];
    integer     port_accepts     [0:7];
    reg  [63:0] port_last_accept [0:7];
    reg  [63:0] port_last_wbeat  [0:7];
    reg  [47:0] port_last_read_pa [0:7];
    reg  [7:0]  ready_watch;
    reg  [7:0]  accept_watch;
    reg  [63:0] port_first_ready  [0:7];
    reg  [63:0] port_first_accept [0:7];
    integer     checked_reads;
    integer     checked_writes;
    integer     checked_beats;
    integer     port_records_expected [0:7];

    // test controls
    reg         allow_channel_error;
    reg  [7:0]  port_blocked;
    reg         monitor_enable;

    // ========================================================================
    // Expected and received fault records
    // ========================================================================

    localparam EXP_MAX = 512;
    reg         exp_used      [0:EXP_MAX-1];
    reg  [2:0]  exp_port      [0:EXP_MAX-1];
    reg         exp_write     [0:EXP_MAX-1];
    reg  [3:0]  exp_id        [0:EXP_MAX-1];
    reg  [7:0]  exp_user      [0:EXP_MAX-1];
    reg  [47:0] exp_va        [0:EXP_MAX-1];
    reg  [3:0]  exp_ctx       [0:EXP_MAX-1];
    reg         exp_ctx_valid [0:EXP_MAX-1];
    reg  [3:0]  exp_ctx_old       [0:EXP_MAX-1];
    reg         exp_ctx_old_valid [0:EXP_MAX-1];
    integer     exp_types     [0:EXP_MAX-1];
    reg  [3:0]  exp_type      [0:6*EXP_MAX-1];
    reg  [1:0]  exp_level     [0:6*EXP_MAX-1];
    reg         exp_level_known [0:6*EXP_MAX-1];

    task monitor_reset;
        integer i;
        begin
            for (i = 0; i < TX_MAX; i = i + 1) tx_used[i] = 1'b0;
            for (i = 0; i < 8*16; i = i + 1) begin
                read_head[i]  = 0;
                read_tail[i]  = 0;
                write_head[i] = 0;
                write_tail[i] = 0;
            end
            for (i = 0; i < 8; i = i + 1) begin
                wstream_count[i]    = 0;
                wstream_claimed[i]  = 0;
                await_head[i]       = 0;
                await_tail[i]       = 0;
                port_outstanding[i] = 0;
                port_beats[i]       = 0;
                port_accepts[i]     = 0;
                port_last_accept[i] = 64'd0;
                port_last_wbeat[i]  = 64'd0;
                port_records_expected[i] = 0;
            end
            checked_reads  = 0;
            checked_writes = 0;
            checked_beats  = 0;
            for (i = 0; i < EXP_MAX; i = i + 1) exp_used[i] = 1'b0;
            allow_channel_error = 1'b0;
            port_blocked        = 8'd0;
            ready_watch         = 8'd0;
            accept_watch        = 8'd0;
        end
    endtask

    initial begin
        monitor_enable = 1'b0;
        monitor_reset;
    end

    // ========================================================================
    // Transaction helpers
    // ========================================================================

    function integer tx_alloc(input integer unused);
        integer i;
        begin
            tx_alloc = -1;
            for (i = 0; i < TX_MAX && tx_alloc < 0; i = i + 1)
                if (!tx_used[i]) tx_alloc = i;
        end
    endfunction

    task tx_free(input integer t);
        begin
            tx_used[t] = 1'b0;
            port_outstanding[tx_port[t]] = port_outstanding[tx_port[t]] - 1;
        end
    endtask

    task tx_describe(input integer t);
        integer c;
        begin
            $display("      tx %0d: port %0d %0s id %0d addr %h len %0d size %0d burst %0d user %h accepted at %0d ns",
                     t, tx_port[t], tx_write[t] ? "write" : "read", tx_id[t], tx_addr[t],
                     tx_len[t], tx_size[t], tx_burst[t], tx_user[t], tx_time[t]);
            for (c = 0; c < tx_cands[t]; c = c + 1)
                $display("      candidate %0d%0s: resp %0d pa %h fault %0d level %0d", c,
                         tx_mask[t][c] ? "" : " (ruled out)", cand_resp[4*t+c], cand_pa[4*t+c],
                         cand_type[4*t+c], cand_level[4*t+c]);
        end
    endtask

    // merges the reference model's present outcomes into a transaction
    task tx_take_prediction(input integer t);
        integer p;
        integer c;
        reg     found;
        begin
            for (p = 0; p < pred_count; p = p + 1) begin
                found = 1'b0;
                for (c = 0; c < tx_cands[t]; c = c + 1)
                    if (cand_resp[4*t+c] == pred_resp[p] &&
                        (pred_resp[p] != RESP_OKAY || cand_pa[4*t+c] == pred_pa[p]) &&
                        (pred_resp[p] != RESP_SLVERR || (cand_type[4*t+c] == pred_type[p] &&
                                                         cand_level[4*t+c] == pred_level[p])))
                        found = 1'b1;
                if (!found && tx_cands[t] < 4) begin
                    c = tx_cands[t];
                    cand_resp[4*t+c]        = pred_resp[p];
                    cand_pa[4*t+c]          = pred_pa[p];
                    cand_type[4*t+c]        = pred_type[p];
                    cand_level[4*t+c]       = pred_level[p];
                    cand_level_known[4*t+c] = pred_level_known[p];
                    cand_registered[4*t+c]  = 1'b0;
                    tx_mask[t][c]           = 1'b1;
                    tx_chunk_mask[t][c]     = 1'b1;
                    tx_cands[t] = c + 1;
                end
            end
            tx_ctx[t]       = pred_ctx;
            tx_ctx_valid[t] = pred_ctx_valid;
            tx_ctx_old[t]       = pred_ctx_old;
            tx_ctx_old_valid[t] = pred_ctx_old_valid;
        end
    endtask

    function integer tx_new(input [2:0] port, input write, input [3:0] id, input [47:0] addr,
                            input [7:0] len, input [2:0] size, input [1:0] burst, input [7:0] user);
        integer t;
        begin
            t = tx_alloc(0);
            if (t >= 0) begin
                tx_used[t]      = 1'b1;
                tx_port[t]      = port;
                tx_write[t]     = write;
                tx_id[t]        = id;
                tx_addr[t]      = addr;
                tx_len[t]       = len;
                tx_size[t]      = size;
                tx_burst[t]     = burst;
                tx_user[t]      = user;
                tx_time[t]      = $time;
                tx_beats[t]     = 0;
                tx_wstart[t]    = 0;
                tx_data_done[t] = 1'b0;
                tx_switch[t]    = 1'b0;
                tx_slverr[t]    = 1'b0;
                tx_mask[t]      = 4'd0;
                tx_chunk_mask[t]= 4'd0;
                tx_cands[t]     = 0;
                port_outstanding[port] = port_outstanding[port] + 1;
            end
            tx_new = t;
        end
    endfunction

    // Called when the host changes tables under traffic: every outstanding
    // request may now translate either way, chunk by chunk.
    task tx_repredict_all;
        integer t;
        integer c;
        integer k;
        begin
            for (t = 0; t < TX_MAX; t = t + 1)
                if (tx_used[t]) begin
                    predict(tx_port[t], tx_write[t], tx_addr[t], tx_len[t], tx_size[t],
                            tx_burst[t], tx_user[t]);
                    tx_take_prediction(t);
                    tx_switch[t] = 1'b1;
                    if (tx_write[t] && tx_data_done[t])
                        for (c = 0; c < tx_cands[t]; c = c + 1)
                            if (cand_resp[4*t+c] == RESP_OKAY && !cand_registered[4*t+c]) begin
                                for (k = 0; k <= tx_len[t]; k = k + 1)
                                    shadow_register({cand_pa[4*t+c][47:3], 3'b000} + 8*k,
                                                    wstream_data[tx_port[t]*WSTREAM + (tx_wstart[t] + k) % WSTREAM],
                                                    wstream_strb[tx_port[t]*WSTREAM + (tx_wstart[t] + k) % WSTREAM]);
                                cand_registered[4*t+c] = 1'b1;
                            end
                end
        end
    endtask

    // ========================================================================
    // Expected fault records
    // ========================================================================

    // ended: the request was ended by a decouple or port reset and may carry
    // DECOUPLE or LINK instead of its own fault
    task expect_record(input integer t, input ended);
        integer e;
        integer c;
        integer n;
        begin
            e = -1;
            for (c = 0; c < EXP_MAX && e < 0; c = c + 1)
                if (!exp_used[c]) e = c;
            port_records_expected[tx_port[t]] = port_records_expected[tx_port[t]] + 1;
            if (e < 0)
                error("expected fault record list full");
            else begin
                exp_used[e]      = 1'b1;
                exp_port[e]      = tx_port[t];
                exp_write[e]     = tx_write[t];
                exp_id[e]        = tx_id[t];
                exp_user[e]      = tx_user[t];
                exp_va[e]        = tx_addr[t];
                exp_ctx[e]       = tx_ctx[t];
                exp_ctx_valid[e] = tx_ctx_valid[t];
                exp_ctx_old[e]       = tx_ctx_old[t];
                exp_ctx_old_valid[e] = tx_ctx_old_valid[t];
                n = 0;
                for (c = 0; c < tx_cands[t]; c = c + 1)
                    if (tx_mask[t][c] && cand_resp[4*t+c] == RESP_SLVERR) begin
                        exp_type[6*e+n]        = cand_type[4*t+c];
                        exp_level[6*e+n]       = cand_level[4*t+c];
                        exp_level_known[6*e+n] = cand_level_known[4*t+c];
                        n = n + 1;
                    end
                if (allow_channel_error && !ended) begin
                    exp_type[6*e+n]        = F_CHANNEL;
                    exp_level_known[6*e+n] = 1'b0;
                    n = n + 1;
                end
                if (ended) begin
                    exp_type[6*e+n]        = F_DECOUPLE;
                    exp_level[6*e+n]       = 2'd0;
                    exp_level_known[6*e+n] = 1'b1;
                    n = n + 1;
                    exp_type[6*e+n]        = F_LINK;
                    exp_level[6*e+n]       = 2'd0;
                    exp_level_known[6*e+n] = 1'b1;
                    n = n + 1;
                end
                exp_types[e] = n;
            end
        end
    endtask

    // ========================================================================
    // Address channel events
    // ========================================================================

    task on_address(input [2:0] port, input write, input [3:0] id, input [47:0] addr,
                    input [7:0] len, input [2:0] size, input [1:0] burst, input [7:0] user);
        integer t;
        integer q;
        begin
            port_accepts[port]     = port_accepts[port] + 1;
            port_last_accept[port] = $time;
            if (accept_watch[port]) begin
                port_first_accept[port] = $time;
                accept_watch[port] = 1'b0;
            end
            if (port_blocked[port]) begin
                $sformat(message, "port %0d accepted a %0s address while decoupled or in reset",
                         port, write ? "write" : "read");
                error(message);
            end
            t = tx_new(port, write, id, addr, len, size, burst, user);
            if (t < 0)
                error("transaction table full");
            else begin
                predict(port, write, addr, len, size, burst, user);
                tx_take_prediction(t);
                if (pred_overflow != 0) begin
                    error("reference model produced more than four outcomes");
                    pred_overflow = 0;
                end
                q = port * 16 + id;
                if (write) begin
                    tx_wstart[t] = wstream_claimed[port];
                    wstream_claimed[port] = wstream_claimed[port] + len + 1;
                    if ((write_tail[q] + 1) % QUEUE == write_head[q])
                        error("write order queue overflow");
                    write_queue[q*QUEUE + write_tail[q]] = t;
                    write_tail[q] = (write_tail[q] + 1) % QUEUE;
                    await_queue[port*QUEUE + await_tail[port]] = t;
                    await_tail[port] = (await_tail[port] + 1) % QUEUE;
                    write_data_check(port);
                end else begin
                    if ((read_tail[q] + 1) % QUEUE == read_head[q])
                        error("read order queue overflow");
                    read_queue[q*QUEUE + read_tail[q]] = t;
                    read_tail[q] = (read_tail[q] + 1) % QUEUE;
                end
            end
        end
    endtask

    // ========================================================================
    // Write data
    // ========================================================================

    task on_wbeat(input [2:0] port, input [63:0] data, input [7:0] strobe, input last);
        integer slot;
        begin
            if (port_blocked[port]) begin
                $sformat(message, "port %0d accepted write data while decoupled or in reset", port);
                error(message);
            end
            port_last_wbeat[port] = $time;
            slot = port * WSTREAM + wstream_count[port] % WSTREAM;
            wstream_data[slot] = data;
            wstream_strb[slot] = strobe;
            wstream_last[slot] = last;
            wstream_count[port] = wstream_count[port] + 1;
            write_data_check(port);
        end
    endtask

    // registers the data of every write whose beats have all arrived
    task write_data_check(input [2:0] port);
        integer t;
        integer k;
        integer c;
        integer slot;
        reg     busy;
        begin
            busy = 1'b1;
            while (busy && await_head[port] != await_tail[port]) begin
                t = await_queue[port*QUEUE + await_head[port]];
                if (wstream_count[port] >= tx_wstart[t] + tx_len[t] + 1) begin
                    for (k = 0; k <= tx_len[t]; k = k + 1) begin
                        slot = port * WSTREAM + (tx_wstart[t] + k) % WSTREAM;
                        if (wstream_last[slot] != (k == tx_len[t])) begin
                            $sformat(message, "port %0d WLAST on beat %0d of a %0d-beat write", port, k,
                                     tx_len[t] + 1);
                            error(message);
                        end
                    end
                    for (c = 0; c < tx_cands[t]; c = c + 1)
                        if (cand_resp[4*t+c] == RESP_OKAY) begin
                            for (k = 0; k <= tx_len[t]; k = k + 1) begin
                                slot = port * WSTREAM + (tx_wstart[t] + k) % WSTREAM;
                                shadow_register({cand_pa[4*t+c][47:3], 3'b000} + 8*k,
                                                wstream_data[slot], wstream_strb[slot]);
                            end
                            cand_registered[4*t+c] = 1'b1;
                        end
                    tx_data_done[t] = 1'b1;
                    await_head[port] = (await_head[port] + 1) % QUEUE;
                end else
                    busy = 1'b0;
            end
        end
    endtask

    // ========================================================================
    // Write response
    // ========================================================================

    // Settles each chunk of a write against the DRAM monitor: an OKAY write
    // must be in DRAM at one of its candidate addresses, a faulting write must
    // not be, and with channel or decouple errors allowed each chunk is taken
    // as written exactly when the monitor saw it.
    task write_settle(input integer t, input [1:0] resp, input partial);
        integer k;
        integer c;
        integer chosen;
        integer first_beat;
        integer last_beat;
        integer slot;
        reg     written;
        reg     any_written;
        reg [47:0] pa;
        reg [47:0] va;
        integer previous_choice;
        begin
            previous_choice = -1;
            first_beat = 0;
            while (first_beat <= tx_len[t]) begin
                va = {tx_addr[t][47:3], 3'b000} + 8*first_beat;
                last_beat = first_beat;
                while (last_beat < tx_len[t] && ((va + 8*(last_beat - first_beat + 1)) & 48'h3F) != 0)
                    last_beat = last_beat + 1;

                chosen = -1;
                any_written = 1'b0;
                for (c = 0; c < tx_cands[t]; c = c + 1)
                    if (cand_resp[4*t+c] == RESP_OKAY && cand_registered[4*t+c]) begin
                        written = 1'b1;
                        for (k = first_beat; k <= last_beat; k = k + 1) begin
                            slot = tx_port[t] * WSTREAM + (tx_wstart[t] + k) % WSTREAM;
                            pa = {cand_pa[4*t+c][47:3], 3'b000} + 8*k;
                            if (!shadow_written(pa, wstream_strb[slot])) written = 1'b0;
                        end
                        if (written && chosen < 0) chosen = c;
                        for (k = first_beat; k <= last_beat; k = k + 1) begin
                            slot = tx_port[t] * WSTREAM + (tx_wstart[t] + k) % WSTREAM;
                            pa = {cand_pa[4*t+c][47:3], 3'b000} + 8*k;
                            if (wstream_strb[slot] != 8'd0 && in_shadow(pa) && shadow_events[shadow_index(pa)] != 0)
                                any_written = 1'b1;
                        end
                    end

                if (resp == RESP_OKAY && !tx_slverr[t] && chosen < 0) begin
                    $sformat(message, "port %0d write id %0d acknowledged OKAY but beats %0d..%0d are not in DRAM",
                             tx_port[t], tx_id[t], first_beat, last_beat);
                    error(message);
                    tx_describe(t);
                end
                if (resp != RESP_OKAY && !partial && any_written) begin
                    $sformat(message, "port %0d write id %0d answered %0d but DRAM was written (beats %0d..%0d)",
                             tx_port[t], tx_id[t], resp, first_beat, last_beat);
                    error(message);
                    tx_describe(t);
                end
                if (chosen >= 0 && previous_choice >= 0 && chosen != previous_choice && !tx_switch[t]) begin
                    $sformat(message, "port %0d write id %0d changed its physical page within the burst",
                             tx_port[t], tx_id[t]);
                    error(message);
                end
                if (chosen >= 0) previous_choice = chosen;

                for (c = 0; c < tx_cands[t]; c = c + 1)
                    if (cand_resp[4*t+c] == RESP_OKAY && cand_registered[4*t+c])
                        for (k = first_beat; k <= last_beat; k = k + 1) begin
                            slot = tx_port[t] * WSTREAM + (tx_wstart[t] + k) % WSTREAM;
                            pa = {cand_pa[4*t+c][47:3], 3'b000} + 8*k;
                            if (c == chosen && (resp == RESP_OKAY || partial))
                                shadow_commit(pa, wstream_data[slot], wstream_strb[slot]);
                            else
                                shadow_release(pa);
                        end
                first_beat = last_beat + 1;
            end
        end
    endtask

    task on_bresp(input [2:0] port, input [3:0] id, input [1:0] resp);
        integer q;
        integer t;
        integer c;
        reg [3:0] match;
        begin
            q = port * 16 + id;
            if (port_blocked[port]) begin
                $sformat(message, "port %0d gave a B response while decoupled", port);
                error(message);
            end
            if (write_head[q] == write_tail[q]) begin
                $sformat(message, "port %0d B for id %0d with no write outstanding", port, id);
                error(message);
            end else begin
                t = write_queue[q*QUEUE + write_head[q]];
                write_head[q] = (write_head[q] + 1) % QUEUE;
                if (!tx_data_done[t]) begin
                    $sformat(message, "port %0d B for id %0d before all write data was accepted", port, id);
                    error(message);
                end
                match = 4'd0;
                for (c = 0; c < tx_cands[t]; c = c + 1)
                    if (tx_mask[t][c] && cand_resp[4*t+c] == resp) match[c] = 1'b1;
                if (match == 4'd0 && !(resp == RESP_SLVERR && allow_channel_error)) begin
                    $sformat(message, "port %0d write id %0d answered %0d, not as predicted", port, id, resp);
                    error(message);
                    tx_describe(t);
                end
                if (match != 4'd0) tx_mask[t] = match;
                if (resp == RESP_SLVERR) tx_slverr[t] = 1'b1;
                if (tx_data_done[t]) write_settle(t, resp, resp == RESP_SLVERR && allow_channel_error);
                if (resp == RESP_SLVERR) expect_record(t, 1'b0);
                port_beats[port]  = port_beats[port] + tx_len[t] + 1;
                checked_writes    = checked_writes + 1;
                checked_beats     = checked_beats + tx_len[t] + 1;
                tx_free(t);
            end
        end
    endtask

    // ========================================================================
    // Read data
    // ========================================================================

    task on_rbeat(input [2:0] port, input [3:0] id, input [63:0] data, input [1:0] resp,
                  input last);
        integer q;
        integer t;
        integer c;
        integer beat;
        reg [47:0] offset;
        reg [47:0] pa;
        reg [3:0]  match;
        reg        channel_error;
        begin
            q = port * 16 + id;
            if (port_blocked[port]) begin
                $sformat(message, "port %0d gave R data while decoupled", port);
                error(message);
            end
            if (read_head[q] == read_tail[q]) begin
                $sformat(message, "port %0d R for id %0d with no read outstanding", port, id);
                error(message);
            end else begin
                t = read_queue[q*QUEUE + read_head[q]];
                beat = tx_beats[t];
                offset = {tx_addr[t][47:3], 3'b000} + 8*beat - {tx_addr[t][47:12], 12'd0};

                // a new chunk may come from a retranslation
                if (tx_switch[t] && (beat == 0 || offset[5:0] == 6'd0))
                    for (c = 0; c < tx_cands[t]; c = c + 1)
                        if (cand_resp[4*t+c] == RESP_OKAY) tx_mask[t][c] = 1'b1;

                match = 4'd0;
                for (c = 0; c < tx_cands[t]; c = c + 1)
                    if (tx_mask[t][c] && cand_resp[4*t+c] == resp) begin
                        if (resp == RESP_OKAY) begin
                            pa = {cand_pa[4*t+c][47:3], 3'b000} + 8*beat;
                            if (!in_shadow(pa)) begin
                                $sformat(message, "read PA %h is outside the modelled memory", pa);
                                error(message);
                            end else if (shadow_read_ok(pa, data, tx_time[t]))
                                match[c] = 1'b1;
                        end else
                            match[c] = 1'b1;
                    end
                channel_error = resp == RESP_SLVERR && allow_channel_error;
                if (match == 4'd0 && !channel_error) begin
                    $sformat(message, "port %0d read id %0d beat %0d: resp %0d data %h not as predicted",
                             port, id, beat, resp, data);
                    error(message);
                    tx_describe(t);
                    for (c = 0; c < tx_cands[t]; c = c + 1)
                        if (cand_resp[4*t+c] == RESP_OKAY) begin
                            pa = {cand_pa[4*t+c][47:3], 3'b000} + 8*beat;
                            if (in_shadow(pa))
                                $display("      shadow at %h: %h (pending %0d: %h, previous %h)", pa,
                                         shadow_value[shadow_index(pa)], shadow_pending[shadow_index(pa)],
                                         shadow_pending_value[shadow_index(pa)],
                                         shadow_previous[shadow_index(pa)]);
                        end
                end
                if (match != 4'd0) tx_mask[t] = match;
                if (resp == RESP_SLVERR) tx_slverr[t] = 1'b1;
                if (resp != RESP_OKAY && data != 64'd0) begin
                    $sformat(message, "port %0d read id %0d beat %0d: error beat carries data %h", port, id,
                             beat, data);
                    error(message);
                end
                if (last != (beat == tx_len[t])) begin
                    $sformat(message, "port %0d read id %0d RLAST on beat %0d of %0d", port, id, beat,
                             tx_len[t] + 1);
                    error(message);
                end
                tx_beats[t] = beat + 1;
                port_beats[port] = port_beats[port] + 1;
                checked_beats    = checked_beats + 1;
                if (beat == tx_len[t]) begin
                    read_head[q] = (read_head[q] + 1) % QUEUE;
                    port_last_read_pa[port] = 48'd0;
                    for (c = tx_cands[t] - 1; c >= 0; c = c - 1)
                        if (tx_mask[t][c] && cand_resp[4*t+c] == RESP_OKAY)
                            port_last_read_pa[port] = cand_pa[4*t+c];
                    if (tx_slverr[t]) expect_record(t, 1'b0);
                    checked_reads = checked_reads + 1;
                    tx_free(t);
                end
            end
        end
    endtask

    // ========================================================================
    // Abandoned requests
    // ========================================================================

    // Requests still open when a port is decoupled get no response and leave
    // one DECOUPLE or LINK record each. Once the port has drained, each chunk
    // of their writes counts as written exactly when the DRAM monitor saw it.
    task abandon_port(input [2:0] port);
        integer t;
        integer q;
        begin
            for (t = 0; t < TX_MAX; t = t + 1)
                if (tx_used[t] && tx_port[t] == port) begin
                    $display("%0.1f ns  %0s: port %0d ended %0s id %0d va %h accepted at %0d ns, %0d of %0d beats %0s",
                             $realtime, current_test, port, tx_write[t] ? "write" : "read", tx_id[t],
                             tx_addr[t], tx_time[t], tx_write[t] ? 0 : tx_beats[t], tx_len[t] + 1,
                             tx_write[t] ? (tx_data_done[t] ? "(data complete)" : "(data incomplete)")
                                         : "returned");
                    if (tx_write[t] && tx_data_done[t])
                        write_settle(t, RESP_SLVERR, 1'b1);
                    expect_record(t, 1'b1);
                    tx_free(t);
                end
            for (q = port * 16; q < port * 16 + 16; q = q + 1) begin
                read_head[q]  = read_tail[q];
                write_head[q] = write_tail[q];
            end
            await_head[port]      = await_tail[port];
            wstream_claimed[port] = wstream_count[port];
        end
    endtask

    // ========================================================================
    // Sampling
    // ========================================================================

    // +trace_port=N prints every handshake of tenant port N
    integer port_index;
    integer trace_port;

    initial if (!$value$plusargs("trace_port=%d", trace_port)) trace_port = -1;

    always @(posedge core_clk) begin
        if (monitor_enable && trace_port >= 0) begin
            if (probe_arvalid[trace_port] && probe_arready[trace_port])
                $display("%0.1f ns  port %0d AR id %0d addr %h len %0d", $realtime, trace_port,
                         probe_arid[trace_port*4 +: 4], probe_araddr[trace_port*48 +: 48],
                         probe_arlen[trace_port*8 +: 8]);
            if (probe_awvalid[trace_port] && probe_awready[trace_port])
                $display("%0.1f ns  port %0d AW id %0d addr %h len %0d", $realtime, trace_port,
                         probe_awid[trace_port*4 +: 4], probe_awaddr[trace_port*48 +: 48],
                         probe_awlen[trace_port*8 +: 8]);
            if (probe_rvalid[trace_port] && probe_rready[trace_port] && probe_rlast[trace_port])
                $display("%0.1f ns  port %0d R last id %0d resp %0d", $realtime, trace_port,
                         probe_rid[trace_port*4 +: 4], probe_rresp[trace_port*2 +: 2]);
            if (probe_bvalid[trace_port] && probe_bready[trace_port])
                $display("%0.1f ns  port %0d B id %0d resp %0d", $realtime, trace_port,
                         probe_bid[trace_port*4 +: 4], probe_bresp[trace_port*2 +: 2]);
        end
    end

    // first cycle with ARREADY or AWREADY after a port reset ends
    // A request left waiting from before the reset may be a write, which the
    // port can take a cycle before it raises ARREADY for the directed read.
    integer watch_index;

    always @(posedge core_clk) begin
        for (watch_index = 0; watch_index < 8; watch_index = watch_index + 1)
            if (ready_watch[watch_index] &&
                (probe_arready[watch_index] || probe_awready[watch_index])) begin
                port_first_ready[watch_index] = $time;
                ready_watch[watch_index] = 1'b0;
            end
    end

    always @(posedge core_clk) begin
        if (monitor_enable) begin
            for (port_index = 0; port_index < 8; port_index = port_index + 1) begin
                if (probe_awvalid[port_index] && probe_awready[port_index])
                    on_address(port_index, 1'b1, probe_awid[port_index*4 +: 4],
                               probe_awaddr[port_index*48 +: 48], probe_awlen[port_index*8 +: 8],
                               probe_awsize[port_index*3 +: 3], probe_awburst[port_index*2 +: 2],
                               probe_awuser[port_index*8 +: 8]);
                if (probe_wvalid[port_index] && probe_wready[port_index])
                    on_wbeat(port_index, probe_wdata[port_index*64 +: 64],
                             probe_wstrb[port_index*8 +: 8], probe_wlast[port_index]);
                if (probe_bvalid[port_index] && probe_bready[port_index])
                    on_bresp(port_index, probe_bid[port_index*4 +: 4], probe_bresp[port_index*2 +: 2]);
                if (probe_arvalid[port_index] && probe_arready[port_index])
                    on_address(port_index, 1'b0, probe_arid[port_index*4 +: 4],
                               probe_araddr[port_index*48 +: 48], probe_arlen[port_index*8 +: 8],
                               probe_arsize[port_index*3 +: 3], probe_arburst[port_index*2 +: 2],
                               probe_aruser[port_index*8 +: 8]);
                if (probe_rvalid[port_index] && probe_rready[port_index])
                    on_rbeat(port_index, probe_rid[port_index*4 +: 4], probe_rdata[port_index*64 +: 64],
                             probe_rresp[port_index*2 +: 2], probe_rlast[port_index]);
            end
        end
    end
