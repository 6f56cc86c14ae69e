// ----------------------------------------------------------------------------
// tb_tests_link.vh  RGMII link tests
// ----------------------------------------------------------------------------

    // ========================================================================
    // Link layout
    // ========================================================================

    // Link l drives tenant port l with stream 0x30+l, matched by stream table
    // entry 8+l to context l. Its pages start at link_va(l), each on its own
    // fresh frame.
    localparam LINK_PAGES  = 64;
    localparam PEER_OPS    = 4096;
    localparam [63:0] LINK_LIMIT_NS = 1000000;

    reg  [47:0] link_frame [0:2*LINK_PAGES-1];
    integer     link_pages [0:1];

    // A link whose stream maps to a bypass context reaches PA = VA.
    reg  [1:0]  link_bypass;

    initial link_bypass = 2'b00;

    function [7:0] link_user(input integer link);
        link_user = 8'h30 + link;
    endfunction

    function [47:0] link_va(input integer link);
        link_va = 48'h2345_6780_0000 + link * 48'h0000_0100_0000;
    endfunction

    function [47:0] link_pa(input integer link, input [47:0] va);
        reg [47:0] page;
        begin
            page = (va - link_va(link)) >> 12;
            link_pa = link_bypass[link] ? va : link_frame[link * LINK_PAGES + page[5:0]] + {36'd0, va[11:0]};
        end
    endfunction

    function [63:0] link_word(input integer link, input integer serial, input [47:0] va);
        link_word = {3'b101, link[0], serial[11:0], va};
    endfunction

    // The peer keeps its operations in a ring of PEER_OPS entries, and a
    // written word names its WRITE by serial bits 11:0 alone. A word's
    // writer is taken as the latest queued serial with those bits, which is
    // exact while the writer is one of the last PEER_OPS operations.
    function integer peer_slot(input integer serial);
        peer_slot = (serial % PEER_OPS + PEER_OPS) % PEER_OPS;
    endfunction

    function integer link_writer(input integer link, input [11:0] bits);
        integer last;
        integer low;
        begin
            last = ((link == 0) ? u_peer0.next_serial : u_peer1.next_serial) - 1;
            low  = bits;
            link_writer = last - ((last - low) % PEER_OPS + PEER_OPS) % PEER_OPS;
        end
    endfunction

    task link_setup(input integer link, input integer pages);
        integer    k;
        reg [47:0] frame;
        begin
            stream_map(8 + link, link, link_user(link), 11'h7FF, link);
            context_setup(link);
            for (k = 0; k < pages; k = k + 1) begin
                frame_alloc(1, frame);
                link_frame[link * LINK_PAGES + k] = frame;
                map_page(link, link_va(link) + 48'h1000 * k, frame, 1'b1, 1'b1);

                // Each bench call takes a few delta cycles, and Verilator
                // stops after 100 of them in one time step.
                #1;
            end
            link_pages[link] = pages;
        end
    endtask

    // ========================================================================
    // Peer access by link number
    // ========================================================================

    task link_queue(input integer link, input write, input [47:0] va, input [15:0] length,
                    output integer serial);
        begin
            if (link == 0) begin
                if (write) u_peer0.op_write(va, length, link_user(0), serial);
                else       u_peer0.op_read(va, length, link_user(0), serial);
            end else begin
                if (write) u_peer1.op_write(va, length, link_user(1), serial);
                else       u_peer1.op_read(va, length, link_user(1), serial);
            end

            if (serial >= PEER_OPS) exec_forget(link, serial);
        end
    endtask

    function integer link_open_ops(input integer link);
        link_open_ops = (link == 0) ? u_peer0.ops_open(0) : u_peer1.ops_open(0);
    endfunction

    function link_session_up(input integer link);
        link_session_up = (link == 0)
            ? (u_peer0.session_open && $realtime >= u_peer0.settle_until && !u_peer0.restart_active)
            : (u_peer1.session_open && $realtime >= u_peer1.settle_until && !u_peer1.restart_active);
    endfunction

    function integer link_syncs(input integer link);
        link_syncs = (link == 0) ? u_peer0.rx_syncs : u_peer1.rx_syncs;
    endfunction

    function [7:0] link_session(input integer link);
        link_session = (link == 0) ? u_peer0.session : u_peer1.session;
    endfunction

    function integer link_replays(input integer link);
        link_replays = (link == 0) ? u_peer0.tx_replays : u_peer1.tx_replays;
    endfunction

    function integer link_failed(input integer link);
        link_failed = (link == 0) ? u_peer0.failed_ops : u_peer1.failed_ops;
    endfunction

    function real link_last_edge(input integer link);
        link_last_edge = (link == 0) ? u_peer0.last_rxc_edge : u_peer1.last_rxc_edge;
    endfunction

    task link_clock(input integer link, input on);
        if (link == 0) rgmii0_running = on; else rgmii1_running = on;
    endtask

    // waits for the session that the FPGA opens once the link is up
    task link_wait_session(input integer link, input integer timeout_ns, output ok);
        reg [63:0] start;
        begin
            start = $time;
            while (!link_session_up(link) && $time - start < timeout_ns) #200;
            ok = link_session_up(link);
            if (!ok) begin
                $sformat(message, "link %0d opened no session in %0d us (%0d SYNC frames received)", link,
                         timeout_ns / 1000, link_syncs(link));
                error(message);
            end
        end
    endtask

    task link_wait_idle(input integer link, input integer timeout_ns);
        reg [63:0] start;
        begin
            start = $time;
            while (link_open_ops(link) != 0 && $time - start < timeout_ns) #500;
            if (link_open_ops(link) != 0) begin
                $sformat(message, "link %0d: %0d operations unfinished after %0d us", link, link_open_ops(link),
                         timeout_ns / 1000);
                error(message);
            end
        end
    endtask

    // ========================================================================
    // Traffic generator
    // ========================================================================

    // Keeps gen_depth operations open on a link. A random operation reads
    // anywhere in its page and writes inside the page's write span. A stream
    // walks the pages in order, one gen_length operation after the other.
    // Split traffic alternates READ and WRITE, reads the first half of the
    // pages and writes the second half, at offsets aligned to the length, as
    // a copy between two buffers does.
    reg         gen_on          [0:1];
    reg         gen_stream      [0:1];
    reg         gen_split       [0:1];
    integer     gen_read_percent[0:1];
    integer     gen_length      [0:1];
    integer     gen_first_page  [0:1];
    integer     gen_page_count  [0:1];
    integer     gen_write_offset[0:1];
    integer     gen_write_span  [0:1];
    integer     gen_depth       [0:1];
    integer     gen_limit       [0:1];
    integer     gen_issued      [0:1];
    reg  [47:0] gen_next_va     [0:1];
    integer     gen_seed;

    task gen_config(input integer link, input integer read_percent, input integer length,
                    input integer first_page, input integer pages, input integer write_offset,
                    input integer write_span, input integer depth, input integer limit);
        begin
            gen_stream[link]       = 1'b0;
            gen_split[link]        = 1'b0;
            gen_read_percent[link] = read_percent;
            gen_length[link]       = length;
            gen_first_page[link]   = first_page;
            gen_page_count[link]   = pages;
            gen_write_offset[link] = write_offset;
            gen_write_span[link]   = write_span;
            gen_depth[link]        = depth;
            gen_limit[link]        = limit;
            gen_issued[link]       = 0;
            gen_next_va[link]      = link_va(link) + 48'h1000 * first_page;
        end
    endtask

    task gen_wait_done(input integer link, input integer timeout_ns);
        reg [63:0] start;
        begin
            start = $time;
            while (gen_issued[link] < gen_limit[link] && $time - start < timeout_ns) #500;
            gen_on[link] = 1'b0;
            link_wait_idle(link, timeout_ns);
        end
    endtask

    task gen_step(input integer link);
        integer    serial;
        integer    length;
        integer    offset;
        integer    page;
        integer    span;
        reg        write;
        reg [47:0] va;
        begin
            while (gen_on[link] && link_session_up(link) && link_open_ops(link) < gen_depth[link] &&
                   (gen_limit[link] == 0 || gen_issued[link] < gen_limit[link])) begin
                write  = ($unsigned($random(gen_seed)) % 100) >= gen_read_percent[link];
                length = gen_length[link];
                if (length == 0) length = 8 * (1 + $unsigned($random(gen_seed)) % 128);
                if (gen_split[link]) begin
                    write  = gen_issued[link] % 2;
                    span   = gen_page_count[link] / 2;
                    page   = gen_first_page[link] + (write ? span : 0) + $unsigned($random(gen_seed)) % span;
                    offset = length * ($unsigned($random(gen_seed)) % (4096 / length));
                    va     = link_va(link) + 48'h1000 * page + offset;
                end else if (gen_stream[link]) begin
                    va = gen_next_va[link];
                    gen_next_va[link] = va + length;
                    if (gen_next_va[link] >= link_va(link) +
                                             48'h1000 * (gen_first_page[link] + gen_page_count[link]))
                        gen_next_va[link] = link_va(link) + 48'h1000 * gen_first_page[link];
                end else begin
                    page = gen_first_page[link] + $unsigned($random(gen_seed)) % gen_page_count[link];
                    span = write ? gen_write_span[link] : 4096;
                    if (length > span) length = span;
                    offset = 8 * ($unsigned($random(gen_seed)) % ((span - length) / 8 + 1));
                    if (write) offset = offset + gen_write_offset[link];
                    va = link_va(link) + 48'h1000 * page + offset;
                end
                link_queue(link, write, va, length, serial);
                gen_issued[link] = gen_issued[link] + 1;
            end
        end
    endtask

    initial begin
        gen_on[0] = 1'b0;     gen_on[1] = 1'b0;
        gen_split[0] = 1'b0;  gen_split[1] = 1'b0;
        gen_seed  = 32'h1234;
    end

    always #200 gen_step(0);
    always #200 gen_step(1);

    // ========================================================================
    // Executions at the tenant ports
    // ========================================================================

    // Every READ runs as one AR and every WRITE as one AW with W beats on
    // the link's tenant port. A write is known by the serial in its data,
    // and a read by its address and length among the reads still open.
    integer     exec_count [0:2*PEER_OPS-1];
    reg  [63:0] exec_time  [0:2*PEER_OPS-1];
    integer     exec_last_write [0:1];
    integer     exec_wbeat  [0:1];
    integer     exec_serial [0:1];
    reg  [47:0] exec_aw_addr [0:2*16-1];
    reg  [7:0]  exec_aw_len  [0:2*16-1];
    integer     exec_aw_head [0:1];
    integer     exec_aw_tail [0:1];
    integer     port_bytes   [0:7];

    // port outcome of each operation: a hash of its read beats and the
    // status its responses make, for the comparison with its reply
    reg  [63:0] port_hash   [0:2*PEER_OPS-1];
    reg  [3:0]  port_status [0:2*PEER_OPS-1];
    integer     ar_serial   [0:2*32-1];
    integer     b_serial    [0:2*16-1];
    integer     b_head      [0:1];
    integer     b_tail      [0:1];

    // first-beat latency of reads, split by whether the read opens a page
    reg  [63:0] ar_time  [0:2*32-1];
    reg         ar_first [0:2*32-1];
    integer     ar_head  [0:1];
    integer     ar_tail  [0:1];
    integer     rbeat    [0:1];
    reg  [47:0] ar_page  [0:1];
    real        walk_latency_max;
    real        walk_latency_sum;
    integer     walk_latency_count;
    real        read_latency_max;

    task exec_reset;
        integer i;
        begin
            for (i = 0; i < 2 * PEER_OPS; i = i + 1) begin
                exec_count[i]  = 0;
                exec_time[i]   = 64'd0;
                port_hash[i]   = 64'd0;
                port_status[i] = 4'd0;
            end
            for (i = 0; i < 2; i = i + 1) begin
                exec_last_write[i] = -1;
                exec_wbeat[i]      = 0;
                exec_aw_head[i]    = 0;
                exec_aw_tail[i]    = 0;
                ar_head[i]         = 0;
                ar_tail[i]         = 0;
                b_head[i]          = 0;
                b_tail[i]          = 0;
                rbeat[i]           = 0;
                ar_page[i]         = 48'hFFFF_FFFF_FFFF;
            end
            walk_latency_max   = 0.0;
            walk_latency_sum   = 0.0;
            walk_latency_count = 0;
            read_latency_max   = 0.0;
        end
    endtask

    initial exec_reset;

    // a peer ring entry taken again
    task exec_forget(input integer link, input integer serial);
        integer i;
        begin
            i = link * PEER_OPS + peer_slot(serial);
            exec_count[i]  = 0;
            exec_time[i]   = 64'd0;
            port_hash[i]   = 64'd0;
            port_status[i] = 4'd0;
        end
    endtask

    // for tests in files included ahead of this one
    function integer link_exec_count(input integer link, input integer serial);
        link_exec_count = exec_count[link * PEER_OPS + peer_slot(serial)];
    endfunction

    function [3:0] link_port_status(input integer link, input integer serial);
        link_port_status = port_status[link * PEER_OPS + peer_slot(serial)];
    endfunction

    task link_bypass_set(input [1:0] links);
        link_bypass = links;
    endtask

    function [63:0] beat_hash(input [63:0] hash, input [63:0] data);
        beat_hash = {hash[62:0], hash[63]} ^ data;
    endfunction

    // SLVERR on any beat gives status 1, DECERR on any beat status 2
    function [3:0] resp_status(input [3:0] status, input [1:0] resp);
        resp_status = (resp == RESP_DECERR) ? 4'd2 : (resp == RESP_SLVERR && status == 4'd0) ? 4'd1 : status;
    endfunction

    task exec_ar(input integer link, input [47:0] addr, input [7:0] len, input [3:0] id,
                 input [7:0] user, input [2:0] size, input [1:0] burst);
        integer s;
        integer found;
        integer earlier;
        integer oldest;
        integer last;
        begin
            oldest = (link == 0) ? u_peer0.oldest_serial : u_peer1.oldest_serial;
            last   = (link == 0) ? u_peer0.send_serial : u_peer1.send_serial;
            found   = -1;
            earlier = -1;
            for (s = oldest; s < last && found < 0; s = s + 1)
                if ((link == 0 ? u_peer0.op_state[peer_slot(s)] : u_peer1.op_state[peer_slot(s)]) == 3'd2 &&
                    !(link == 0 ? u_peer0.op_write_kind[peer_slot(s)] : u_peer1.op_write_kind[peer_slot(s)]) &&
                    exec_count[link * PEER_OPS + peer_slot(s)] == 0) begin
                    if ((link == 0 ? u_peer0.op_va[peer_slot(s)] : u_peer1.op_va[peer_slot(s)]) == addr &&
                        (link == 0 ? u_peer0.op_length[peer_slot(s)] : u_peer1.op_length[peer_slot(s)]) == 8 * (len + 1))
                        found = s;
                    else if (earlier < 0)
                        earlier = s;
                end
            if (id != 4'd0 || user != link_user(link) || size != 3'd3 || burst != 2'd1) begin
                $sformat(message, "link %0d AR id %0d user %h size %0d burst %0d", link, id, user, size, burst);
                error(message);
            end
            if (found < 0) begin
                $sformat(message, "link %0d AR at %h of %0d beats matches no open READ (executed twice or never sent)",
                         link, addr, len + 1);
                error(message);
            end else begin
                if (earlier >= 0) begin
                    $sformat(message, "link %0d READ %0d runs before the earlier READ %0d", link, found, earlier);
                    error(message);
                end
                exec_count[link * PEER_OPS + peer_slot(found)] = 1;
                exec_time[link * PEER_OPS + peer_slot(found)]  = $time;
            end
            ar_serial[link * 32 + ar_tail[link]] = found;
            ar_time[link * 32 + ar_tail[link]]  = $time;
            ar_first[link * 32 + ar_tail[link]] = addr[47:12] != ar_page[link][47:12];
            ar_page[link] = addr;
            ar_tail[link] = (ar_tail[link] + 1) % 32;
        end
    endtask

    task exec_rbeat(input integer link, input [63:0] data, input [1:0] resp, input last);
        real    latency;
        integer s;
        begin
            if (ar_head[link] != ar_tail[link]) begin
                s = ar_serial[link * 32 + ar_head[link]];
                if (s >= 0) begin
                    s = link * PEER_OPS + peer_slot(s);
                    port_hash[s]   = beat_hash(port_hash[s], data);
                    port_status[s] = resp_status(port_status[s], resp);
                end
            end
            if (rbeat[link] == 0 && ar_head[link] != ar_tail[link]) begin
                latency = $realtime - ar_time[link * 32 + ar_head[link]];
                if (ar_first[link * 32 + ar_head[link]]) begin
                    if (latency > walk_latency_max) walk_latency_max = latency;
                    walk_latency_sum   = walk_latency_sum + latency;
                    walk_latency_count = walk_latency_count + 1;
                end else if (latency > read_latency_max)
                    read_latency_max = latency;
            end
            rbeat[link] = last ? 0 : rbeat[link] + 1;
            if (last) ar_head[link] = (ar_head[link] + 1) % 32;
        end
    endtask

    task exec_aw(input integer link, input [47:0] addr, input [7:0] len, input [3:0] id,
                 input [7:0] user, input [2:0] size, input [1:0] burst);
        begin
            if (id != 4'd1 || user != link_user(link) || size != 3'd3 || burst != 2'd1) begin
                $sformat(message, "link %0d AW id %0d user %h size %0d burst %0d", link, id, user, size, burst);
                error(message);
            end
            exec_aw_addr[link * 16 + exec_aw_tail[link]] = addr;
            exec_aw_len[link * 16 + exec_aw_tail[link]]  = len;
            exec_aw_tail[link] = (exec_aw_tail[link] + 1) % 16;
        end
    endtask

    task exec_w(input integer link, input [63:0] data, input [7:0] strobe, input last);
        integer    s;
        integer    i;
        reg [47:0] va;
        reg [2:0]  state;
        begin
            if (exec_wbeat[link] == 0) begin
                s = link_writer(link, data[59:48]);
                i = peer_slot(s);
                exec_serial[link] = s;
                if (data[63:61] != 3'b101 || data[60] != link[0]) begin
                    $sformat(message, "link %0d W data %h carries no operation of this link", link, data);
                    error(message);
                end else begin
                    va    = (link == 0) ? u_peer0.op_va[i] : u_peer1.op_va[i];
                    state = (link == 0) ? u_peer0.op_state[i] : u_peer1.op_state[i];
                    if (exec_aw_head[link] == exec_aw_tail[link])
                        error("W burst with no AW before it");
                    else begin
                        if (exec_aw_addr[link * 16 + exec_aw_head[link]] != va ||
                            8 * (exec_aw_len[link * 16 + exec_aw_head[link]] + 1) !=
                                ((link == 0) ? u_peer0.op_length[i] : u_peer1.op_length[i])) begin
                            $sformat(message, "link %0d AW at %h len %0d carries the data of WRITE %0d at %h",
                                     link, exec_aw_addr[link * 16 + exec_aw_head[link]],
                                     exec_aw_len[link * 16 + exec_aw_head[link]], s, va);
                            error(message);
                        end
                        exec_aw_head[link] = (exec_aw_head[link] + 1) % 16;
                    end
                    exec_count[link * PEER_OPS + i] = exec_count[link * PEER_OPS + i] + 1;
                    exec_time[link * PEER_OPS + i]  = $time;
                    b_serial[link * 16 + b_tail[link]] = s;
                    b_tail[link] = (b_tail[link] + 1) % 16;
                    if (exec_count[link * PEER_OPS + i] > 1) begin
                        $sformat(message, "link %0d WRITE %0d at %h executed %0d times", link, s, va,
                                 exec_count[link * PEER_OPS + i]);
                        error(message);
                    end
                    if (s <= exec_last_write[link]) begin
                        $sformat(message, "link %0d WRITE %0d runs after WRITE %0d", link, s,
                                 exec_last_write[link]);
                        error(message);
                    end
                    exec_last_write[link] = s;
                    if (state != 3'd2) begin
                        $sformat(message, "link %0d WRITE %0d executed in peer state %0d", link, s, state);
                        error(message);
                    end
                end
            end
            s  = exec_serial[link];
            va = ((link == 0) ? u_peer0.op_va[peer_slot(s)] : u_peer1.op_va[peer_slot(s)]) + 8 * exec_wbeat[link];
            if (data != link_word(link, s, va) || strobe != 8'hFF) begin
                $sformat(message, "link %0d WRITE %0d beat %0d: data %h strobe %h, the frame held %h", link, s,
                         exec_wbeat[link], data, strobe, link_word(link, s, va));
                error(message);
            end
            exec_wbeat[link] = last ? 0 : exec_wbeat[link] + 1;
        end
    endtask

    task exec_b(input integer link, input [1:0] resp);
        integer s;
        begin
            if (b_head[link] != b_tail[link]) begin
                s = b_serial[link * 16 + b_head[link]];
                port_status[link * PEER_OPS + peer_slot(s)] = resp_status(4'd0, resp);
                b_head[link] = (b_head[link] + 1) % 16;
            end
        end
    endtask

    integer exec_port;

    initial for (exec_port = 0; exec_port < 8; exec_port = exec_port + 1) port_bytes[exec_port] = 0;

    always @(posedge core_clk) begin
        if (monitor_enable) begin
            for (exec_port = 0; exec_port < 8; exec_port = exec_port + 1) begin
                if (probe_rvalid[exec_port] && probe_rready[exec_port])
                    port_bytes[exec_port] = port_bytes[exec_port] + 8;
                if (probe_wvalid[exec_port] && probe_wready[exec_port])
                    port_bytes[exec_port] = port_bytes[exec_port] + 8;
            end
            for (exec_port = 0; exec_port < 2; exec_port = exec_port + 1) begin
                if (probe_arvalid[exec_port] && probe_arready[exec_port])
                    exec_ar(exec_port, probe_araddr[exec_port*48 +: 48], probe_arlen[exec_port*8 +: 8],
                            probe_arid[exec_port*4 +: 4], probe_aruser[exec_port*8 +: 8],
                            probe_arsize[exec_port*3 +: 3], probe_arburst[exec_port*2 +: 2]);
                if (probe_awvalid[exec_port] && probe_awready[exec_port])
                    exec_aw(exec_port, probe_awaddr[exec_port*48 +: 48], probe_awlen[exec_port*8 +: 8],
                            probe_awid[exec_port*4 +: 4], probe_awuser[exec_port*8 +: 8],
                            probe_awsize[exec_port*3 +: 3], probe_awburst[exec_port*2 +: 2]);
                if (probe_wvalid[exec_port] && probe_wready[exec_port])
                    exec_w(exec_port, probe_wdata[exec_port*64 +: 64], probe_wstrb[exec_port*8 +: 8],
                           probe_wlast[exec_port]);
                if (probe_rvalid[exec_port] && probe_rready[exec_port])
                    exec_rbeat(exec_port, probe_rdata[exec_port*64 +: 64], probe_rresp[exec_port*2 +: 2],
                               probe_rlast[exec_port]);
                if (probe_bvalid[exec_port] && probe_bready[exec_port])
                    exec_b(exec_port, probe_bresp[exec_port*2 +: 2]);
            end
        end
    end

    // ========================================================================
    // Replies against the tenant port and the shadow memory
    // ========================================================================

    // A READ_REPLY carries the beats that its read returned at the tenant
    // port, which the monitor checks against the shadow memory as they
    // pass, and the status that its responses make. A check against the
    // shadow at reply time would see later writes. After a WRITE_REPLY
    // every word holds the write's data or that of a later WRITE of the same
    // link, because no other source writes the link's write span.
    integer reply_words_checked;

    initial reply_words_checked = 0;

    task reply_check(input integer link);
        integer    s;
        integer    slot;
        integer    k;
        integer    index;
        reg [3:0]  status;
        reg        write;
        reg [47:0] va;
        reg [63:0] value;
        reg [63:0] hash;
        integer    words;
        begin
            s      = (link == 0) ? u_peer0.reply_serial : u_peer1.reply_serial;
            slot   = peer_slot(s);
            status = (link == 0) ? u_peer0.reply_status : u_peer1.reply_status;
            write  = (link == 0) ? u_peer0.op_write_kind[slot] : u_peer1.op_write_kind[slot];
            words  = ((link == 0) ? u_peer0.op_length[slot] : u_peer1.op_length[slot]) / 8;
            if (exec_count[link * PEER_OPS + slot] != 0 && status != port_status[link * PEER_OPS + slot]) begin
                $sformat(message, "link %0d %0s %0d answered status %0d, its port responses make %0d", link,
                         write ? "WRITE" : "READ", s, status, port_status[link * PEER_OPS + slot]);
                error(message);
            end
            if (status == 4'd0 && !write) begin
                hash = 64'd0;
                for (k = 0; k < words; k = k + 1)
                    hash = beat_hash(hash, (link == 0) ? u_peer0.reply_data[k] : u_peer1.reply_data[k]);
                if (hash != port_hash[link * PEER_OPS + slot]) begin
                    $sformat(message, "link %0d READ %0d: reply data differs from the beats read at the port", link, s);
                    error(message);
                end
                reply_words_checked = reply_words_checked + words;
            end
            if (status == 4'd0 && write)
                for (k = 0; k < words; k = k + 1) begin
                    va    = ((link == 0) ? u_peer0.op_va[slot] : u_peer1.op_va[slot]) + 8 * k;
                    index = shadow_index(link_pa(link, va));
                    value = shadow_value[index];
                    if (value != link_word(link, s, va) &&
                        !(value[63:60] == {3'b101, link[0]} && link_writer(link, value[59:48]) > s &&
                          value[47:0] == va)) begin
                        $sformat(message, "link %0d WRITE %0d at %h: memory holds %h after its reply",
                                 link, s, va, value);
                        error(message);
                        k = words;
                    end
                    reply_words_checked = reply_words_checked + 1;
                end
        end
    endtask

    always @(peer0_replies) if (monitor_enable) reply_check(0);
    always @(peer1_replies) if (monitor_enable) reply_check(1);

    // ========================================================================
    // Link port decouple
    // ========================================================================

    // A link drop decouples the port. Its open requests end with LINK
    // records once it has drained, and the monitor is told so. The port
    // returns nothing more for the bursts it had taken, so their entries in
    // the execution queues are dropped.
    reg  [1:0]  link_decoupled;
    integer     link_decouples [0:1];
    reg  [63:0] link_decouple_ns [0:1];
    reg  [63:0] link_drained_ns  [0:1];
    integer     link_watch_index;

    initial begin
        link_decoupled    = 2'b00;
        link_decouples[0] = 0;
        link_decouples[1] = 0;
    end

    always @(posedge core_clk)
        if (monitor_enable)
            for (link_watch_index = 0; link_watch_index < 2; link_watch_index = link_watch_index + 1) begin
                if (probe_decouple[link_watch_index] && !link_decoupled[link_watch_index]) begin
                    link_decoupled[link_watch_index]   = 1'b1;
                    port_blocked[link_watch_index]     = 1'b1;
                    link_decouple_ns[link_watch_index] = $time;
                    link_drained_ns[link_watch_index]  = 64'd0;
                    link_decouples[link_watch_index]   = link_decouples[link_watch_index] + 1;
                    ar_head[link_watch_index]          = ar_tail[link_watch_index];
                    rbeat[link_watch_index]            = 0;
                    exec_aw_head[link_watch_index]     = exec_aw_tail[link_watch_index];
                    exec_wbeat[link_watch_index]       = 0;
                    b_head[link_watch_index]           = b_tail[link_watch_index];
                end
                if (link_decoupled[link_watch_index] && probe_drained[link_watch_index] &&
                    link_drained_ns[link_watch_index] == 64'd0) begin
                    link_drained_ns[link_watch_index] = $time;
                    abandon_port(link_watch_index);
                end
                if (!probe_decouple[link_watch_index] && link_decoupled[link_watch_index]) begin
                    link_decoupled[link_watch_index] = 1'b0;
                    port_blocked[link_watch_index]   = 1'b0;
                end
            end

    // ========================================================================
    // Start and final checks
    // ========================================================================

    // Sets up both links on fresh pages and waits for their sessions.
    task link_begin(input integer pages0, input integer pages1, output ok);
        reg ok0;
        reg ok1;
        begin
            exec_reset;
            link_bypass = 2'b00;
            gen_on[0] = 1'b0;
            gen_on[1] = 1'b0;
            link_decouples[0] = 0;
            link_decouples[1] = 0;
            if (pages0 > 0) link_setup(0, pages0);
            if (pages1 > 0) link_setup(1, pages1);
            tables_flush;
            ref_sync;
            ok0 = 1'b1;
            ok1 = 1'b1;
            if (pages0 > 0) link_wait_session(0, 400000, ok0);
            if (pages1 > 0) link_wait_session(1, 400000, ok1);
            ok = ok0 && ok1;
        end
    endtask

    // Every operation is finished. One that was answered OKAY or that a SYNC
    // reported executed ran exactly once, and one of unknown effect ran at
    // most once, and never after the peer discarded it. Each written word
    // holds the data of the last WRITE that covered it. The peer's ring
    // keeps the last PEER_OPS operations, so those are the ones checked.
    task link_final(input integer link, input check_memory);
        integer    s;
        integer    slot;
        integer    first;
        integer    last;
        integer    k;
        integer    open;
        integer    index;
        reg [2:0]  state;
        reg [3:0]  status;
        reg [63:0] ended;
        reg [47:0] va;
        reg [63:0] value;
        begin
            gen_on[link] = 1'b0;
            last  = (link == 0) ? u_peer0.next_serial : u_peer1.next_serial;
            first = (last > PEER_OPS) ? last - PEER_OPS : 0;
            open  = 0;
            for (s = first; s < last; s = s + 1) begin
                slot   = peer_slot(s);
                state  = (link == 0) ? u_peer0.op_state[slot] : u_peer1.op_state[slot];
                status = (link == 0) ? u_peer0.op_status[slot] : u_peer1.op_status[slot];
                ended  = (link == 0) ? u_peer0.op_end_ns[slot] : u_peer1.op_end_ns[slot];
                if (state == 3'd1 || state == 3'd2)
                    open = open + 1;
                else if (state == 3'd3 && status == 4'd0 && exec_count[link * PEER_OPS + slot] != 1) begin
                    $sformat(message, "link %0d operation %0d answered OKAY after %0d executions", link, s,
                             exec_count[link * PEER_OPS + slot]);
                    error(message);
                end else if (state == 3'd5 && exec_count[link * PEER_OPS + slot] != 1) begin
                    $sformat(message, "link %0d operation %0d reported executed by a SYNC after %0d executions", link, s,
                             exec_count[link * PEER_OPS + slot]);
                    error(message);
                end else if (state == 3'd4 && exec_count[link * PEER_OPS + slot] > 0 &&
                             exec_time[link * PEER_OPS + slot] > ended) begin
                    $sformat(message, "link %0d operation %0d executed at %0d ns, after its session ended at %0d ns",
                             link, s, exec_time[link * PEER_OPS + slot], ended);
                    error(message);
                end
            end
            if (open != 0) begin
                $sformat(message, "link %0d: %0d operations unfinished at the end", link, open);
                error(message);
            end

            // The last WRITE to each word is the one with the highest
            // serial, because writes of one link run in serial order.
            if (check_memory)
                for (s = last - 1; s >= first; s = s - 1) begin
                    slot   = peer_slot(s);
                    state  = (link == 0) ? u_peer0.op_state[slot] : u_peer1.op_state[slot];
                    status = (link == 0) ? u_peer0.op_status[slot] : u_peer1.op_status[slot];
                    if (((link == 0) ? u_peer0.op_write_kind[slot] : u_peer1.op_write_kind[slot]) &&
                        state == 3'd3 && status == 4'd0)
                        for (k = 0; k < ((link == 0) ? u_peer0.op_length[slot] : u_peer1.op_length[slot]); k = k + 8) begin
                            va    = ((link == 0) ? u_peer0.op_va[slot] : u_peer1.op_va[slot]) + k;
                            index = shadow_index(link_pa(link, va));
                            value = shadow_value[index];
                            if (value[63:61] != 3'b101 || value[60] != link[0] || value[47:0] != va ||
                                link_writer(link, value[59:48]) < s) begin
                                $sformat(message, "link %0d word at %h holds %h after WRITE %0d", link, va, value, s);
                                error(message);
                                k = 1 << 16;
                            end
                        end
                end
            $sformat(message, "link %0d: %0d operations, %0d OKAY, %0d with errors, %0d ran unanswered, %0d unknown, %0d sent again, %0d frames resent, %0d reply words checked",
                     link, last, (link == 0) ? u_peer0.replies_ok : u_peer1.replies_ok,
                     (link == 0) ? u_peer0.replies_error : u_peer1.replies_error,
                     (link == 0) ? u_peer0.ran_ops : u_peer1.ran_ops, link_failed(link),
                     (link == 0) ? u_peer0.requeued_ops : u_peer1.requeued_ops, link_replays(link),
                     reply_words_checked);
            note(message);
        end
    endtask

    // ========================================================================
    // Per-port delivered bytes, sampled every microsecond
    // ========================================================================

    localparam SAMPLES = 2048;
    reg         sample_on;
    integer     sample_count;
    integer     sample_bytes [0:8*SAMPLES-1];

    initial begin
        sample_on    = 1'b0;
        sample_count = 0;
    end

    always #1000
        if (sample_on && sample_count < SAMPLES) begin
            for (exec_port = 0; exec_port < 8; exec_port = exec_port + 1)
                sample_bytes[exec_port * SAMPLES + sample_count] = port_bytes[exec_port];
            sample_count = sample_count + 1;
        end

    // Every 100 us window that starts in the 100 us before the drop sample
    // carries at least 95% of the port's bytes in the 100 us before it.
    task windows_check(input integer dropped, input integer drop_sample);
        integer p;
        integer t;
        integer base;
        integer got;
        integer worst;
        integer worst_port;
        real    ratio;
        real    lowest;
        begin
            lowest = 10.0;
            worst_port = -1;
            if (drop_sample < 100 || drop_sample + 100 >= sample_count)
                error("too few byte samples around the drop for the 100 us windows");
            else
                for (p = 0; p < 8; p = p + 1)
                    if (p != dropped) begin
                        base = sample_bytes[p * SAMPLES + drop_sample] - sample_bytes[p * SAMPLES + drop_sample - 100];
                        for (t = drop_sample - 99; t <= drop_sample && t + 100 < sample_count; t = t + 1) begin
                            got   = sample_bytes[p * SAMPLES + t + 100] - sample_bytes[p * SAMPLES + t];
                            ratio = (base == 0) ? 1.0 : (1.0 * got) / base;
                            if (ratio < lowest) begin
                                lowest     = ratio;
                                worst_port = p;
                                worst      = got;
                            end
                        end
                        if (base == 0) begin
                            $sformat(message, "port %0d carried no bytes in the 100 us before the drop", p);
                            error(message);
                        end
                    end
            $sformat(message, "link %0d drop: lowest 100 us window of another port is %0.3f of its rate before (port %0d)",
                     dropped, lowest, worst_port);
            note(message);
            if (lowest < 0.95) begin
                $sformat(message, "port %0d fell to %0.3f of its rate in a 100 us window across the drop of link %0d",
                         worst_port, lowest, dropped);
                error(message);
            end
        end
    endtask

    // ========================================================================
    // Drop and return
    // ========================================================================

    // Stops the receive clock of a link, waits until its port has ended
    // every open request, and brings the link back. The time from the last
    // receive clock edge to the drained port is returned.
    task link_drop_return(input integer link, input integer down_ns, output real end_ns);
        reg [63:0] start;
        integer    syncs;
        reg [7:0]  old_session;
        reg [31:0] value;
        reg        ok;
        begin
            end_ns      = -1.0;
            syncs       = link_syncs(link);
            old_session = link_session(link);
            link_clock(link, 1'b0);
            start = $time;
            while ((!link_decoupled[link] || link_drained_ns[link] == 64'd0 ||
                    link_drained_ns[link] < start) && $time - start < LINK_LIMIT_NS) #100;
            if (link_drained_ns[link] == 64'd0 || link_drained_ns[link] < start) begin
                $sformat(message, "link %0d port not decoupled and drained 1 ms after its clock stopped", link);
                error(message);
            end else
                end_ns = link_drained_ns[link] - link_last_edge(link);
            host_reg_read(link == 0 ? R_RGMII0 : R_RGMII1, value);
            if (value[1]) error("RGMII_CTRL reports the link up with its receive clock stopped");
            if ($time - start < down_ns) #(down_ns - ($time - start));

            // The peer learns of the return only from the FPGA's SYNC.
            link_clock(link, 1'b1);
            start = $time;
            while (link_syncs(link) == syncs && $time - start < 400000) #200;
            link_wait_session(link, 400000, ok);
            if (ok && (link_syncs(link) == syncs || link_session(link) == old_session)) begin
                $sformat(message, "link %0d returned in session %0d, the session before the drop", link,
                         link_session(link));
                error(message);
            end
            start = $time;
            while (link_decoupled[link] && $time - start < 100000) #100;
            if (link_decoupled[link]) error("link port still decoupled 100 us after its session opened");
        end
    endtask

    task link_weights(input integer link_weight, input integer engine_weight);
        integer p;
        begin
            port_write(0, 8'h08, link_weight);
            port_write(1, 8'h08, link_weight);
            for (p = 2; p < 8; p = p + 1) port_write(p, 8'h08, engine_weight);
        end
    endtask

    // ========================================================================
    // link_read_write
    // ========================================================================

    // Each link page is shared with an engine and the host. The engine reads
    // and writes its own pattern in bytes 0 to 1023 of the first page, the
    // host writes bytes 1024 to 2047 of every page, and the link writes only
    // bytes 2048 to 4095 and reads the whole page.
    task test_link_read_write;
        integer    bad [0:5];
        integer    good [0:1];
        integer    link;
        integer    round;
        integer    rounds;
        integer    i;
        reg [47:0] frame;
        reg        ok;
        begin
            rounds = long_run ? 40 : 8;
            link_begin(4, 4, ok);
            if (ok) begin
                for (link = 0; link < 2; link = link + 1) begin
                    engine_context(link);
                    frame = link_frame[link * LINK_PAGES];
                    map_page(link + 2, engine_va(link), frame, 1'b1, 1'b1);
                    memory_pattern(frame, engine_va(link), 48'h400, 16'h6000 + link);
                end
                tables_flush;
                ref_sync;
                for (link = 0; link < 2; link = link + 1) begin
                    engine_program(link, engine_va(link), 32'h400, 32'h40, 8'd7, 8'h5A, engine_user(link),
                                   4'd0, 4'd4, 5'd8, 32'd0, 16'h6000 + link);
                    engine_start(link);
                    gen_config(link, 50, 0, 0, 4, 2048, 2048, 8, long_run ? 400 : 80);
                    gen_on[link] = 1'b1;
                end
                for (round = 0; round < rounds; round = round + 1) begin
                    for (i = 0; i < 32; i = i + 1) host_buffer[i] = {round[7:0], 8'hB0, i[15:0]};
                    link = round % 2;
                    host_mem_write(link_frame[link * LINK_PAGES + (round / 2) % 4] + 48'h400 + 48'h40 * (round % 16),
                                   2, 4'd0);
                    host_mem_read(link_frame[link * LINK_PAGES] + 48'h40 * (round % 16), 1, 4'd0);
                    wait_ns(3000);
                end
                gen_wait_done(0, 400000);
                gen_wait_done(1, 400000);

                // operations outside the limits are answered with status 3
                link_queue(0, 1'b0, link_va(0) + 48'h004, 16'd8, bad[0]);
                link_queue(0, 1'b0, link_va(0) + 48'hFF8, 16'd16, bad[1]);
                link_queue(0, 1'b0, link_va(0), 16'd1032, bad[2]);
                link_queue(0, 1'b1, link_va(0) + 48'h800, 16'd12, bad[3]);
                link_queue(0, 1'b0, link_va(0), 16'd0, bad[4]);
                link_queue(0, 1'b1, link_va(0), 16'd4096, bad[5]);
                for (i = 0; i < 6; i = i + 1) u_peer0.op_expect[bad[i]] = 4'd3;

                // A WRITE of 4,096 bytes is counted at 2 words, so the
                // session goes on past it.
                link_queue(0, 1'b1, link_va(0) + 48'h800, 16'd1024, good[0]);
                link_queue(0, 1'b0, link_va(0), 16'd1024, good[1]);
                link_wait_idle(0, 400000);
                for (i = 0; i < 6; i = i + 1)
                    if (exec_count[bad[i]] != 0 || u_peer0.op_status[bad[i]] != 4'd3) begin
                        $sformat(message, "operation %0d outside the limits: status %0d after %0d executions", i,
                                 u_peer0.op_status[bad[i]], exec_count[bad[i]]);
                        error(message);
                    end
                for (i = 0; i < 2; i = i + 1)
                    if (exec_count[good[i]] != 1 || u_peer0.op_state[good[i]] != 3'd3 ||
                        u_peer0.op_status[good[i]] != 4'd0) begin
                        $sformat(message, "operation %0d after the bad ones: state %0d, status %0d after %0d executions",
                                 i, u_peer0.op_state[good[i]], u_peer0.op_status[good[i]], exec_count[good[i]]);
                        error(message);
                    end

                load_stop(0, 1);
                engine_expect_clean(0);
                engine_expect_clean(1);
                link_final(0, 1'b1);
                link_final(1, 1'b1);
            end
        end
    endtask

    // ========================================================================
    // link_full_rate
    // ========================================================================

    // Both links carry 1 KB reads and writes at once while the six engines
    // run. With the specification's example weights (84 for the links, 10
    // for the engines) each link direction must deliver 100 MB/s. The
    // traffic is split: a random mix puts one direction above the line rate
    // in some windows, and a READ and a WRITE to one page wait for each
    // other, which the budget of 1 KB streaming operations does not allow for.
    task test_link_full_rate;
        integer link;
        integer window_ns;
        real    rate [0:3];
        reg     ok;
        begin
            window_ns = long_run ? 200000 : 60000;
            link_begin(16, 16, ok);
            if (ok) begin
                link_weights(84, 10);
                load_start(0, 5, 8'h5A, 5'd8);
                for (link = 0; link < 2; link = link + 1) begin
                    gen_config(link, 50, 1024, 0, 16, 0, 4096, 16, 0);
                    gen_split[link] = 1'b1;
                    gen_on[link] = 1'b1;
                end
                wait_ns(30000);
                u_peer0.stats_reset;
                u_peer1.stats_reset;
                wait_ns(window_ns);
                rate[0] = u_peer0.write_rate(0);
                rate[1] = u_peer0.read_rate(0);
                rate[2] = u_peer1.write_rate(0);
                rate[3] = u_peer1.read_rate(0);
                for (link = 0; link < 2; link = link + 1) begin
                    $sformat(message, "link %0d over %0d us: %0.1f MB/s to the FPGA (writes), %0.1f MB/s from it (reads)",
                             link, window_ns / 1000, rate[2 * link], rate[2 * link + 1]);
                    note(message);
                    if (rate[2 * link] < 100.0 || rate[2 * link + 1] < 100.0) begin
                        $sformat(message, "link %0d carried %0.1f and %0.1f MB/s, below 100 MB/s each way", link,
                                 rate[2 * link], rate[2 * link + 1]);
                        error(message);
                    end
                end
                gen_on[0] = 1'b0;
                gen_on[1] = 1'b0;
                link_wait_idle(0, 400000);
                link_wait_idle(1, 400000);
                load_stop(0, 5);
                link_final(0, 1'b1);
                link_final(1, 1'b1);
            end
        end
    endtask

    // ========================================================================
    // link_burst_mix
    // ========================================================================

    // Both links carry paced bursts while the six engines run as in
    // link_full_rate. Every period the peer is given a burst of 1 KB READs
    // and then as many 1 KB WRITEs, and the period is the burst's time at
    // the offered rate each way (100 MB/s in link_burst_mix). The first
    // phase runs bursts of 8 and the second bursts of 12, with the peer's
    // window at 16 KB and 32 frames. A direction's rate is the payload of
    // every burst after the first over the time from the last reply of the
    // first burst to the last reply of the last, so a link that falls behind
    // shows the rate it carries. +plant=burst_silent gives the peers nothing
    // to send in the second phase.
    localparam BURST_GROUPS = 16;
    localparam BURST_STRIDE = BURST_GROUPS + 1;

    integer burst_serial [0:2*BURST_STRIDE-1];
    integer burst_room_cycles [0:1];
    integer burst_credit_samples [0:1];
    integer burst_window_samples [0:1];
    reg     burst_probe_on;

    initial burst_probe_on = 1'b0;

    // Reply room held: the executor has an operation in its decide state and
    // the replay buffer has no room for the reply. Credit held: the peer has
    // a frame due that the credit keeps back. Window held: the peer has a new
    // frame that its window keeps back.
    always @(posedge core_clk)
        if (burst_probe_on) begin
            if (dut.u_rgmii0.u_framing.u_executor.state == 3'd3 && !dut.u_rgmii0.u_framing.u_executor.room)
                burst_room_cycles[0] = burst_room_cycles[0] + 1;
            if (dut.u_rgmii1.u_framing.u_executor.state == 3'd3 && !dut.u_rgmii1.u_framing.u_executor.room)
                burst_room_cycles[1] = burst_room_cycles[1] + 1;
        end

    always #100
        if (burst_probe_on) begin
            if (u_peer0.credit_held) burst_credit_samples[0] = burst_credit_samples[0] + 1;
            if (u_peer1.credit_held) burst_credit_samples[1] = burst_credit_samples[1] + 1;
            if (u_peer0.window_held) burst_window_samples[0] = burst_window_samples[0] + 1;
            if (u_peer1.window_held) burst_window_samples[1] = burst_window_samples[1] + 1;
        end

    // end of the last reply of one kind among count operations from first
    function [63:0] burst_end(input integer link, input integer first, input integer count, input write);
        integer    s;
        reg [63:0] ended;
        begin
            burst_end = 64'd0;
            for (s = first; s < first + count; s = s + 1) begin
                ended = (link == 0) ? u_peer0.op_end_ns[s] : u_peer1.op_end_ns[s];
                if (((link == 0) ? u_peer0.op_write_kind[s] : u_peer1.op_write_kind[s]) == write &&
                    ended > burst_end)
                    burst_end = ended;
            end
        end
    endfunction

    task burst_pattern_run(input integer offered);
        integer    phase;
        integer    size;
        integer    groups;
        integer    group;
        integer    link;
        integer    k;
        integer    n;
        integer    s;
        integer    serial;
        integer    period_ns;
        integer    bad;
        reg        write;
        reg [47:0] va;
        reg [63:0] start;
        reg [63:0] first_end;
        reg [63:0] last_end;
        real       rate [0:3];
        reg        ok;
        begin
            link_begin(16, 16, ok);
            if (ok) begin
                link_weights(84, 10);
                load_start(0, 5, 8'h5A, 5'd8);
                u_peer0.set_window(16384, 32);
                u_peer1.set_window(16384, 32);
                for (phase = 0; phase < 2; phase = phase + 1) begin
                    size      = (phase == 0) ? 8 : 12;
                    groups    = (phase == 0) ? (long_run ? 16 : 4) : (long_run ? 11 : 3);
                    period_ns = size * 1024000 / offered;
                    u_peer0.stats_reset;
                    u_peer1.stats_reset;
                    burst_room_cycles[0]    = 0;
                    burst_room_cycles[1]    = 0;
                    burst_credit_samples[0] = 0;
                    burst_credit_samples[1] = 0;
                    burst_window_samples[0] = 0;
                    burst_window_samples[1] = 0;
                    burst_probe_on = 1'b1;

                    // paced bursts, reads from pages 0 to 7 and writes to
                    // pages 8 to 15
                    start = $time;
                    for (group = 0; group < groups; group = group + 1) begin
                        for (link = 0; link < 2; link = link + 1) begin
                            burst_serial[link * BURST_STRIDE + group] =
                                (link == 0) ? u_peer0.next_serial : u_peer1.next_serial;
                            if (!(phase == 1 && planted("burst_silent")))
                                for (k = 0; k < 2 * size; k = k + 1) begin
                                    write = k >= size;
                                    n     = group * size + k % size;
                                    va    = link_va(link) + 48'h1000 * ((write ? 8 : 0) + n % 8) +
                                            48'h400 * ((n / 8) % 4);
                                    link_queue(link, write, va, 16'd1024, serial);
                                end
                        end
                        #(start + (group + 1) * period_ns - $time);
                    end
                    link_wait_idle(0, 2000000);
                    link_wait_idle(1, 2000000);
                    burst_probe_on = 1'b0;

                    for (link = 0; link < 2; link = link + 1) begin
                        burst_serial[link * BURST_STRIDE + groups] =
                            (link == 0) ? u_peer0.next_serial : u_peer1.next_serial;
                        bad = 0;
                        for (s = burst_serial[link * BURST_STRIDE]; s < burst_serial[link * BURST_STRIDE + groups];
                             s = s + 1)
                            if (((link == 0) ? u_peer0.op_state[s] : u_peer1.op_state[s]) != 3'd3 ||
                                ((link == 0) ? u_peer0.op_status[s] : u_peer1.op_status[s]) != 4'd0)
                                bad = bad + 1;
                        if (bad != 0) begin
                            $sformat(message, "bursts of %0d: link %0d has %0d operations not answered OKAY", size,
                                     link, bad);
                            error(message);
                        end

                        // writes first, to the FPGA, then reads from it
                        for (k = 0; k < 2; k = k + 1) begin
                            first_end = burst_end(link, burst_serial[link * BURST_STRIDE],
                                                  burst_serial[link * BURST_STRIDE + 1] -
                                                  burst_serial[link * BURST_STRIDE], k == 0);
                            last_end  = burst_end(link, burst_serial[link * BURST_STRIDE + groups - 1],
                                                  burst_serial[link * BURST_STRIDE + groups] -
                                                  burst_serial[link * BURST_STRIDE + groups - 1], k == 0);
                            rate[2 * link + k] = (first_end != 64'd0 && last_end > first_end)
                                ? 1000.0 * (groups - 1) * size * 1024 / (last_end - first_end) : 0.0;
                        end

                        $sformat(message, "bursts of %0d over %0d periods of %0.2f us, link %0d: offered %0.1f MB/s each way, carried %0.1f MB/s to the FPGA (writes), %0.1f MB/s from it (reads)",
                                 size, groups - 1, period_ns / 1000.0, link, 1000.0 * size * 1024 / period_ns,
                                 rate[2 * link], rate[2 * link + 1]);
                        note(message);
                        $sformat(message, "bursts of %0d, link %0d: reply room held %0.1f us, credit held %0.1f us, %0d waits for credit, lowest credit %0d words, over %0.1f us",
                                 size, link, burst_room_cycles[link] * 0.02, burst_credit_samples[link] * 0.1,
                                 (link == 0) ? u_peer0.credit_holds : u_peer1.credit_holds,
                                 (link == 0) ? u_peer0.credit_low : u_peer1.credit_low, ($time - start) / 1000.0);
                        note(message);
                        $sformat(message, "bursts of %0d, link %0d: window held %0.1f us in %0d waits, longest %0.2f us",
                                 size, link, burst_window_samples[link] * 0.1,
                                 (link == 0) ? u_peer0.window_holds : u_peer1.window_holds,
                                 ((link == 0) ? u_peer0.window_hold_max : u_peer1.window_hold_max) / 1000.0);
                        note(message);
                        if (rate[2 * link] < 100.0 || rate[2 * link + 1] < 100.0) begin
                            $sformat(message, "bursts of %0d: link %0d carried %0.1f and %0.1f MB/s, below 100 MB/s each way",
                                     size, link, rate[2 * link], rate[2 * link + 1]);
                            error(message);
                        end
                    end
                end
                load_stop(0, 5);
                link_final(0, 1'b1);
                link_final(1, 1'b1);
            end
        end
    endtask

    task test_link_burst_mix;
        burst_pattern_run(100);
    endtask

    // ========================================================================
    // link_burst_margin
    // ========================================================================

    // The replies of a burst of 8 or 12 fill 74.4 or 111.6 us of wire, 1/1.10
    // of the burst's period at 100 MB/s, so the line carries the pattern up
    // to 110 MB/s. The bursts are offered at 105 MB/s, half that margin
    // (periods of 78.02 and 117.03 us, the replies 95.4% of each), and every
    // link direction must still carry 100 MB/s. +plant=margin_slow offers
    // 95 MB/s instead.
    task test_link_burst_margin;
        burst_pattern_run(planted("margin_slow") ? 95 : 105);
    endtask

    // ========================================================================
    // Lost, corrupted and repeated frames (DR-7)
    // ========================================================================

    // Writes of 64 bytes go to the first 512 bytes of one page, so later
    // writes keep overwriting earlier ones, with reads of the same page
    // between. Each fault is applied to one link at a time.
    localparam FAULT_LOST_FRAME = 0;
    localparam FAULT_LOST_ACK   = 1;
    localparam FAULT_CRC        = 2;
    localparam FAULT_DUPLICATE  = 3;
    localparam FAULT_TIMEOUT    = 4;

    task link_fault_run(input integer fault);
        integer link;
        integer round;
        integer rounds;
        integer replays [0:1];
        reg     ok;
        begin
            rounds = long_run ? 12 : 2;
            link_begin(1, 1, ok);
            if (ok) begin
                for (link = 0; link < 2; link = link + 1) begin
                    replays[link] = link_replays(link);
                    gen_config(link, 40, 64, 0, 1, 0, 512, 8, 0);
                    gen_on[link] = 1'b1;
                end
                wait_ns(10000);
                for (round = 0; round < rounds; round = round + 1) begin
                    link = round % 2;
                    case (fault)
                        FAULT_LOST_FRAME: if (link == 0) u_peer0.drop_tx(1); else u_peer1.drop_tx(1);
                        FAULT_LOST_ACK:   if (link == 0) u_peer0.drop_rx(100000); else u_peer1.drop_rx(100000);
                        FAULT_CRC:        if (link == 0) u_peer0.corrupt_tx(1); else u_peer1.corrupt_tx(1);
                        FAULT_DUPLICATE:  if (link == 0) u_peer0.duplicate_tx(1); else u_peer1.duplicate_tx(1);
                        default: begin
                            if (link == 0) begin u_peer0.drop_tx(3); u_peer0.drop_rx(100000); end
                            else begin u_peer1.drop_tx(3); u_peer1.drop_rx(100000); end
                        end
                    endcase

                    // Losing every FPGA frame for longer than the replay
                    // timeout makes the peer resend frames that already ran.
                    wait_ns(fault == FAULT_DUPLICATE ? 20000 : 70000);
                    if (link == 0) u_peer0.drop_rx(0); else u_peer1.drop_rx(0);
                    if (fault != FAULT_DUPLICATE) wait_ns(30000);
                end
                gen_on[0] = 1'b0;
                gen_on[1] = 1'b0;
                link_wait_idle(0, 400000);
                link_wait_idle(1, 400000);
                for (link = 0; link < 2; link = link + 1) begin
                    if (fault != FAULT_DUPLICATE && link_replays(link) == replays[link]) begin
                        $sformat(message, "link %0d resent no frame after the faults", link);
                        error(message);
                    end
                    link_final(link, 1'b1);
                end
            end
        end
    endtask

    task test_link_lost_frame;
        link_fault_run(FAULT_LOST_FRAME);
    endtask

    task test_link_lost_ack;
        link_fault_run(FAULT_LOST_ACK);
    endtask

    task test_link_crc_error;
        link_fault_run(FAULT_CRC);
    endtask

    task test_link_duplicate_frame;
        link_fault_run(FAULT_DUPLICATE);
    endtask

    task test_link_replay_timeout;
        link_fault_run(FAULT_TIMEOUT);
    endtask

    // ========================================================================
    // link_drop_midtraffic
    // ========================================================================

    // Each link in turn loses its receive clock under load on every port.
    // The other ports are held to their rate in every 100 us window that
    // starts in the 100 us before the drop. After the return the peer
    // resends its unacknowledged frames of the old session once, which the
    // FPGA must drop.
    task test_link_drop_midtraffic;
        integer link;
        integer drop_sample;
        real    end_ns;
        real    worst;
        reg     ok;
        reg     drained;
        begin
            worst   = 0.0;
            drained = 1'b1;
            link_begin(8, 8, ok);
            if (ok) begin
                link_weights(84, 10);
                load_start(0, 5, 8'h5A, 5'd8);
                for (link = 0; link < 2; link = link + 1) begin
                    gen_config(link, 50, 1024, 0, 8, 0, 4096, 8, 0);
                    gen_on[link] = 1'b1;
                end
                wait_ns(20000);
                for (link = 0; link < 2; link = link + 1) begin
                    sample_count = 0;
                    sample_on    = 1'b1;
                    wait_ns(101000);
                    drop_sample = sample_count - 1;
                    if (link == 0) u_peer0.wrong_old_frames(1'b1); else u_peer1.wrong_old_frames(1'b1);
                    link_drop_return(link, long_run ? 100000 : 20000, end_ns);
                    $sformat(message, "link %0d: last receive clock edge to drained port %0.1f ns", link, end_ns);
                    note(message);
                    if (end_ns < 0.0) drained = 1'b0;
                    if (end_ns > worst) worst = end_ns;
                    while (sample_count < drop_sample + 102) #1000;
                    if (link == 0) u_peer0.wrong_old_frames(1'b0); else u_peer1.wrong_old_frames(1'b0);
                    sample_on = 1'b0;
                    windows_check(link, drop_sample);
                    wait_ns(20000);
                end
                $sformat(message, "worst time from the last receive clock edge to the last error: %0.1f us",
                         worst / 1000.0);
                note(message);
                if (!drained || worst > 1.0e6) error("a link drop took more than 1 ms to end its operations");
                gen_on[0] = 1'b0;
                gen_on[1] = 1'b0;
                link_wait_idle(0, 400000);
                link_wait_idle(1, 400000);
                load_stop(0, 5);
                link_final(0, 1'b0);
                link_final(1, 1'b0);
                faults_check(1'b0);
            end
        end
    endtask

    // ========================================================================
    // link_drop_steady
    // ========================================================================

    // Per port, every 100 us window that starts in the 100 us before the
    // drop sample carries at least 95% of the port's bytes in the 100 us
    // before it. The bytes of each port per 10 us around the drop are shown.
    task drop_rates_check(input integer dropped, input integer drop_sample);
        integer p;
        integer t;
        integer k;
        integer base;
        integer got;
        integer slices [0:19];
        real    ratio;
        real    lowest;
        real    control;
        begin
            if (drop_sample < 200 || drop_sample + 100 >= sample_count)
                error("too few byte samples around the drop for the 100 us windows");
            else
                for (p = 0; p < 8; p = p + 1)
                    if (p != dropped) begin
                        lowest = 10.0;
                        base = sample_bytes[p * SAMPLES + drop_sample] - sample_bytes[p * SAMPLES + drop_sample - 100];
                        for (t = drop_sample - 99; t <= drop_sample; t = t + 1) begin
                            got   = sample_bytes[p * SAMPLES + t + 100] - sample_bytes[p * SAMPLES + t];
                            ratio = (base == 0) ? 0.0 : (1.0 * got) / base;
                            if (ratio < lowest) lowest = ratio;
                        end
                        // the same rule one window earlier, with no drop
                        control = 10.0;
                        base = sample_bytes[p * SAMPLES + drop_sample - 100] - sample_bytes[p * SAMPLES + drop_sample - 200];
                        for (t = drop_sample - 199; t <= drop_sample - 100; t = t + 1) begin
                            got   = sample_bytes[p * SAMPLES + t + 100] - sample_bytes[p * SAMPLES + t];
                            ratio = (base == 0) ? 0.0 : (1.0 * got) / base;
                            if (ratio < control) control = ratio;
                        end
                        base = sample_bytes[p * SAMPLES + drop_sample] - sample_bytes[p * SAMPLES + drop_sample - 100];
                        for (k = 0; k < 20; k = k + 1)
                            slices[k] = sample_bytes[p * SAMPLES + drop_sample - 100 + 10 * k + 10] -
                                        sample_bytes[p * SAMPLES + drop_sample - 100 + 10 * k];
                        $display("%0.1f ns  %0s: link %0d drop: port %0d moved %0d bytes in the 100 us before, lowest 100 us window after %0.3f of it, %0.3f one window earlier",
                                 $realtime, current_test, dropped, p, base, lowest, control);
                        $display("%0.1f ns  %0s: link %0d drop: port %0d bytes per 10 us: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d | %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                                 $realtime, current_test, dropped, p,
                                 slices[0], slices[1], slices[2], slices[3], slices[4], slices[5], slices[6], slices[7], slices[8],
                                 slices[9], slices[10], slices[11], slices[12], slices[13], slices[14], slices[15], slices[16],
                                 slices[17], slices[18], slices[19]);
                        if (base == 0) begin
                            $sformat(message, "port %0d carried no bytes in the 100 us before the drop", p);
                            error(message);
                        end else if (lowest < 0.95) begin
                            $sformat(message, "port %0d fell to %0.3f of its rate in a 100 us window across the drop of link %0d",
                                     p, lowest, dropped);
                            error(message);
                        end
                    end
        end
    endtask

    // Each link in turn loses its receive clock while both links run the
    // split 1 KB traffic of link_full_rate and the engines run one-chunk
    // bursts. At weight 40 against 16 for the engines a link carries about
    // 80 MB/s each way, and about 100 MB/s while the other link is down, so
    // both links hold full demand and the rate of a port before the drop is
    // its share. The peers keep six operations open, which are acknowledged
    // inside the 64 us replay timeout at that rate. Besides the
    // delivered bytes, the admitted chunks of every window that spans the
    // drop must meet the share rule. With +nodrop the same traffic runs
    // without the drop, as a control for the rate checks.
    task test_link_drop_steady;
        integer link;
        integer down_ns;
        integer port;
        integer drop_sample;
        integer share_drop;
        integer logged;
        integer windows;
        integer total;
        real    end_ns;
        real    worst;
        reg     ok;
        reg     drained;
        begin
            worst   = 0.0;
            total   = 0;
            drained = 1'b1;
            down_ns = long_run ? 100000 : 20000;
            link_begin(16, 16, ok);
            if (ok) begin
                share_engines_setup;
                for (port = 0; port < 8; port = port + 1) share_weights_set(port, port < 2 ? 40 : 16);
                share_engines_start;
                for (link = 0; link < 2; link = link + 1) begin
                    gen_config(link, 50, 1024, 0, 16, 0, 4096, 6, 0);
                    gen_split[link] = 1'b1;
                    gen_on[link]    = 1'b1;
                end
                wait_ns(40000);
                for (link = 0; link < 2; link = link + 1) begin
                    sample_count = 0;
                    sample_on    = 1'b1;
                    share_log_begin;
                    wait_ns(201000);
                    drop_sample = sample_count - 1;
                    share_drop  = share_log_count(0) - 1;
                    if (link == 0) u_peer0.wrong_old_frames(1'b1); else u_peer1.wrong_old_frames(1'b1);
                    if ($test$plusargs("nodrop")) begin
                        note("+nodrop: the link is not dropped, so the rate checks measure the same traffic without a drop");
                        wait_ns(down_ns);
                        end_ns = 0.0;
                    end else
                        link_drop_return(link, down_ns, end_ns);
                    $sformat(message, "link %0d: last receive clock edge to drained port %0.1f ns", link, end_ns);
                    note(message);
                    if (end_ns < 0.0) drained = 1'b0;
                    if (end_ns > worst) worst = end_ns;
                    while (sample_count < drop_sample + 102 || share_log_count(0) < share_drop + 102) #1000;
                    if (link == 0) u_peer0.wrong_old_frames(1'b0); else u_peer1.wrong_old_frames(1'b0);
                    sample_on = 1'b0;
                    share_log_end(logged);
                    drop_rates_check(link, drop_sample);
                    share_windows(link == 0 ? "link 0 drop" : "link 1 drop", share_drop - 99, share_drop, 3,
                                  8'hFF, 1'b1, 1'b1, windows);
                    share_profile(link == 0 ? "link 0 drop" : "link 1 drop", share_drop - 100, 20);
                    $sformat(message, "link %0d drop: peers resent %0d and %0d frames so far", link, link_replays(0),
                             link_replays(1));
                    note(message);
                    total = total + windows;
                    wait_ns(20000);
                end
                $sformat(message, "%0d qualifying windows span a drop", total);
                note(message);
                $sformat(message, "worst time from the last receive clock edge to the last error: %0.1f us (limit 1 ms)",
                         worst / 1000.0);
                note(message);
                if (!drained || worst > 1.0e6) error("a link drop took more than 1 ms to end its operations");
                gen_on[0] = 1'b0;
                gen_on[1] = 1'b0;
                link_wait_idle(0, 400000);
                link_wait_idle(1, 400000);
                load_stop(0, 5);
                link_final(0, 1'b0);
                link_final(1, 1'b0);
                faults_check(1'b0);
            end
        end
    endtask

    // ========================================================================
    // Planted open request after a drop of link 1
    // ========================================================================

    // +plant=drop_request_open holds the answered flag of one open request
    // of port 1 low from the decouple of link 1's drop on. The decouple
    // still ends that request with its LINK record, but it never retires,
    // so the port never drains. It runs in Verilator only, as the other
    // forced plants do.
`ifdef VERILATOR
    wire [7:0] probe_port1_free     = `TB_SUBSYSTEM.g_port[1].u_port.st_free;
    wire [7:0] probe_port1_answered = `TB_SUBSYSTEM.g_port[1].u_port.slot_answered;
    integer    planted_open_slot;
    integer    planted_slot_index;

    initial
        if (planted("drop_request_open")) begin
            wait (monitor_enable === 1'b1 && rgmii1_running === 1'b0);
            wait (probe_decouple[1] === 1'b1);
            @(negedge core_clk);
            planted_open_slot = -1;
            for (planted_slot_index = 7; planted_slot_index >= 0; planted_slot_index = planted_slot_index - 1)
                if (!probe_port1_free[planted_slot_index] && !probe_port1_answered[planted_slot_index])
                    planted_open_slot = planted_slot_index;
            case (planted_open_slot)
                0: force `TB_SUBSYSTEM.g_port[1].u_port.slot_answered[0] = 1'b0;
                1: force `TB_SUBSYSTEM.g_port[1].u_port.slot_answered[1] = 1'b0;
                2: force `TB_SUBSYSTEM.g_port[1].u_port.slot_answered[2] = 1'b0;
                3: force `TB_SUBSYSTEM.g_port[1].u_port.slot_answered[3] = 1'b0;
                4: force `TB_SUBSYSTEM.g_port[1].u_port.slot_answered[4] = 1'b0;
                5: force `TB_SUBSYSTEM.g_port[1].u_port.slot_answered[5] = 1'b0;
                6: force `TB_SUBSYSTEM.g_port[1].u_port.slot_answered[6] = 1'b0;
                7: force `TB_SUBSYSTEM.g_port[1].u_port.slot_answered[7] = 1'b0;
                default: error("port 1 held no open request at the decouple of link 1, so drop_request_open was not planted");
            endcase
            if (planted_open_slot >= 0) begin
                $sformat(message, "drop_request_open: slot %0d of port 1 held unanswered from %0.1f ns",
                         planted_open_slot, $realtime);
                note(message);
            end
        end
`endif

    // ========================================================================
    // link_drop_all_missing (DR-11)
    // ========================================================================

    // An invalidate-all just before the drop leaves every port missing, so
    // the dropped port holds parked requests that must end at once.
    task test_link_drop_all_missing;
        real end_ns;
        reg  ok;
        begin
            link_begin(32, 0, ok);
            if (ok) begin
                load_start(0, 5, 8'h00, 5'd8);
                gen_config(0, 70, 256, 0, 32, 0, 4096, 16, 0);
                gen_on[0] = 1'b1;
                wait_ns(30000);
                host_reg_write(R_INV_CMD, 32'd0);
                link_drop_return(0, 20000, end_ns);
                $sformat(message, "link 0 dropped with every port missing: last receive clock edge to drained port %0.1f us (specification 7.7 us, limit 1 ms)",
                         end_ns / 1000.0);
                note(message);
                if (end_ns < 0.0 || end_ns > 1.0e6) error("the drop took more than 1 ms to end the port's requests");
                wait_ns(30000);
                gen_on[0] = 1'b0;
                link_wait_idle(0, 400000);
                load_stop(0, 5);
                link_final(0, 1'b0);
                faults_check(1'b0);
            end
        end
    endtask

    // ========================================================================
    // link_drop_low_share (DR-18)
    // ========================================================================

    // Port 0 at weight 1 against the engines at 255 keeps its crossbar
    // queues full. The drop must still end its requests within 1 ms.
    task test_link_drop_low_share;
        real end_ns;
        reg  ok;
        begin
            link_begin(8, 0, ok);
            if (ok) begin
                link_weights(1, 255);
                load_start(0, 5, 8'h00, 5'd16);
                gen_config(0, 100, 1024, 0, 8, 0, 4096, 16, 0);
                gen_on[0] = 1'b1;
                wait_ns(40000);
                link_drop_return(0, 20000, end_ns);
                $sformat(message, "link 0 at weight 1: last receive clock edge to drained port %0.1f us (specification 7.7 us, limit 1 ms)",
                         end_ns / 1000.0);
                note(message);
                if (end_ns < 0.0 || end_ns > 1.0e6) error("the drop took more than 1 ms to end the port's requests");
                link_weights(16, 16);
                wait_ns(20000);
                gen_on[0] = 1'b0;
                link_wait_idle(0, 400000);
                load_stop(0, 5);
                link_final(0, 1'b0);
                faults_check(1'b0);
            end
        end
    endtask

    // ========================================================================
    // link_rx_hold and link_tx_hold
    // ========================================================================

    // Reset release of each link domain, for timing the offered frame
    wire [1:0] probe_eth_rx_rst_n = dut.eth_rx_rst_n;
    wire [1:0] probe_eth_tx_rst_n = dut.eth_tx_rst_n;

    // link_up of each link's port and the time the framing last drove it low
    wire [1:0] probe_port_link_up = dut.rgmii_port_up;
    reg  [63:0] link_down_ns [0:1];

    initial begin
        link_down_ns[0] = 64'd0;
        link_down_ns[1] = 64'd0;
    end

    always @(negedge probe_port_link_up[0]) link_down_ns[0] = $time;
    always @(negedge probe_port_link_up[1]) link_down_ns[1] = $time;

    // Holds one link domain in reset through RGMII_CTRL in mid-traffic. The
    // peer holds back its frames just before the release, resends every kept
    // frame at once, and starts the first in the first receive clock cycle
    // after the held domain leaves reset. A transmit hold (bit 3) keeps the
    // session, so those frames must be taken without a further replay. A
    // receive hold (bit 2) runs the link-down sequence: the port is
    // decoupled and drained, the frames of the old session arrive intact
    // and are dropped, and a new session opens.
    task link_hold_run(input integer bit_index);
        integer    link;
        integer    syncs;
        integer    replays;
        integer    failed;
        integer    kept;
        integer    decouples;
        reg [31:0] value;
        reg [31:0] bad_before;
        reg [31:0] bad_after;
        reg [31:0] frames_before;
        reg [31:0] frames_after;
        reg [63:0] start;
        reg [63:0] held;
        reg        ok;
        begin
            link_begin(4, 4, ok);
            if (ok) begin
                for (link = 0; link < 2; link = link + 1) begin
                    gen_config(link, 50, 512, 0, 4, 0, 4096, 8, 0);
                    gen_on[link] = 1'b1;
                end
                wait_ns(20000);
                for (link = 0; link < 2; link = link + 1) begin
                    syncs     = link_syncs(link);
                    failed    = link_failed(link);
                    decouples = link_decouples[link];
                    host_reg_read(link == 0 ? R_RGMII0 : R_RGMII1, value);
                    held = $time;
                    host_reg_write(link == 0 ? R_RGMII0 : R_RGMII1, value | (32'd1 << bit_index));
                    wait_ns(20000);
                    if (bit_index == 2) begin
                        if (link_decouples[link] == decouples || link_down_ns[link] < held ||
                            link_drained_ns[link] < link_down_ns[link]) begin
                            $sformat(message, "link %0d: port not decoupled and drained 20 us after the receive hold", link);
                            error(message);
                        end else begin
                            $sformat(message, "link %0d: link_up low to drained port %0.1f us after the receive hold", link,
                                     (link_drained_ns[link] - link_down_ns[link]) / 1000.0);
                            note(message);
                        end
                    end
                    if (link == 0) u_peer0.hold_tx(1'b1); else u_peer1.hold_tx(1'b1);
                    wait_ns(2000);
                    host_reg_read(link == 0 ? R_RGMII0 + 20'h0C : R_RGMII1 + 20'h0C, bad_before);
                    host_reg_read(link == 0 ? R_RGMII0 + 20'h04 : R_RGMII1 + 20'h04, frames_before);
                    host_reg_write(link == 0 ? R_RGMII0 : R_RGMII1, value & ~(32'd1 << bit_index));

                    // first receive cycle after the release
                    start = $time;
                    if (bit_index == 2) begin
                        while (!probe_eth_rx_rst_n[link] && $time - start < 20000) #4;
                        if (!probe_eth_rx_rst_n[link]) error("receive domain still in reset 20 us after the hold ended");
                    end else begin
                        while (!probe_eth_tx_rst_n[link] && $time - start < 20000) #4;
                        if (!probe_eth_tx_rst_n[link]) error("transmit domain still in reset 20 us after the hold ended");
                    end
                    replays = link_replays(link);
                    kept    = (link == 0) ? u_peer0.rb_count : u_peer1.rb_count;
                    if (link == 0) begin u_peer0.replay_now; u_peer0.hold_tx(1'b0); end
                    else begin u_peer1.replay_now; u_peer1.hold_tx(1'b0); end

                    wait_ns(80000);
                    if (bit_index == 2) begin
                        if (link_syncs(link) == syncs) begin
                            $sformat(message, "link %0d: the receive hold of RGMII_CTRL bit 2 opened no new session", link);
                            error(message);
                        end
                        link_wait_session(link, 400000, ok);
                        if (kept > 0) begin
                            host_reg_read(link == 0 ? R_RGMII0 + 20'h0C : R_RGMII1 + 20'h0C, bad_after);
                            host_reg_read(link == 0 ? R_RGMII0 + 20'h04 : R_RGMII1 + 20'h04, frames_after);
                            if (bad_after[15:0] != bad_before[15:0] || frames_after[15:0] == frames_before[15:0]) begin
                                $sformat(message, "link %0d: %0d frames received and %0d bad after the receive hold, the first ones were not taken",
                                         link, frames_after[15:0] - frames_before[15:0], bad_after[15:0] - bad_before[15:0]);
                                error(message);
                            end
                        end
                    end else begin
                        if (link_syncs(link) != syncs) begin
                            $sformat(message, "link %0d: the transmit hold of RGMII_CTRL bit 3 was taken as a link drop", link);
                            error(message);
                            link_wait_session(link, 400000, ok);
                        end
                        if (link_failed(link) != failed) begin
                            $sformat(message, "link %0d: %0d operations lost across the hold", link,
                                     link_failed(link) - failed);
                            error(message);
                        end
                        if (link_replays(link) - replays > kept) begin
                            $sformat(message, "link %0d: %0d frames resent after the hold for %0d kept, the first ones were not taken",
                                     link, link_replays(link) - replays, kept);
                            error(message);
                        end
                    end
                end
                gen_on[0] = 1'b0;
                gen_on[1] = 1'b0;
                link_wait_idle(0, 400000);
                link_wait_idle(1, 400000);
                link_final(0, 1'b1);
                link_final(1, 1'b1);
                faults_check(1'b0);
            end
        end
    endtask

    task test_link_rx_hold;
        link_hold_run(2);
    endtask

    task test_link_tx_hold;
        link_hold_run(3);
    endtask

    // ========================================================================
    // link_page_cross_stream (DR-10)
    // ========================================================================

    // A 1 KB read stream over fresh pages walks at every fourth read, under
    // engine load, and must still deliver 100 MB/s.
    task test_link_page_cross_stream;
        integer    window_ns;
        reg [31:0] walks_before;
        reg [31:0] walks_after;
        real       rate;
        reg        ok;
        begin
            window_ns = long_run ? 200000 : 60000;
            link_begin(LINK_PAGES, 0, ok);
            if (ok) begin
                link_weights(84, 10);
                load_start(0, 5, 8'h5A, 5'd8);
                gen_config(0, 100, 1024, 0, LINK_PAGES, 0, 4096, 16, 0);
                gen_stream[0] = 1'b1;
                gen_on[0] = 1'b1;
                wait_ns(10000);
                counter_read(0, 8'h0C, walks_before);
                u_peer0.stats_reset;
                walk_latency_max   = 0.0;
                walk_latency_sum   = 0.0;
                walk_latency_count = 0;
                read_latency_max   = 0.0;
                wait_ns(window_ns);
                rate = u_peer0.read_rate(0);
                counter_read(0, 8'h0C, walks_after);
                $sformat(message, "read stream across pages: %0.1f MB/s over %0d us, %0d walks, first beat after AR %0.2f us mean and %0.2f us worst at a new page, %0.2f us worst inside a page",
                         rate, window_ns / 1000, walks_after - walks_before,
                         walk_latency_count == 0 ? 0.0 : walk_latency_sum / walk_latency_count / 1000.0,
                         walk_latency_max / 1000.0, read_latency_max / 1000.0);
                note(message);
                if (walks_after == walks_before) error("the stream crossed pages without a walk");
                if (rate < 100.0) begin
                    $sformat(message, "read stream across pages carried %0.1f MB/s, below 100 MB/s", rate);
                    error(message);
                end
                gen_on[0] = 1'b0;
                link_wait_idle(0, 400000);
                load_stop(0, 5);
                link_final(0, 1'b0);
            end
        end
    endtask

    // ========================================================================
    // link_session_old_frames (DR-16)
    // ========================================================================

    // The peer loses every FPGA frame for a while, so its replay buffer holds
    // frames that ran, then the link drops. After the return the peer
    // resends those frames with their old session and sequence numbers, as
    // the wrong reading of the session rule would. None may run again.
    task test_link_session_old_frames;
        real       end_ns;
        integer    ghosts;
        reg        ok;
        begin
            link_begin(1, 0, ok);
            if (ok) begin
                u_peer0.wrong_old_frames(1'b1);
                gen_config(0, 30, 64, 0, 1, 0, 256, 8, 0);
                gen_on[0] = 1'b1;
                wait_ns(10000);
                u_peer0.drop_rx(100000);
                wait_ns(15000);
                gen_on[0] = 1'b0;
                wait_ns(5000);
                ghosts = u_peer0.tx_ghosts;
                u_peer0.drop_rx(0);
                link_drop_return(0, 20000, end_ns);
                wait_ns(long_run ? 140000 : 80000);
                if (u_peer0.tx_ghosts == ghosts) error("the peer resent no frame of the old session");
                $sformat(message, "old-session frames resent after the return: %0d", u_peer0.tx_ghosts - ghosts);
                note(message);
                u_peer0.wrong_old_frames(1'b0);
                gen_config(0, 30, 64, 0, 1, 0, 256, 8, long_run ? 200 : 40);
                gen_on[0] = 1'b1;
                gen_wait_done(0, 400000);
                link_final(0, 1'b0);
                faults_check(1'b0);
            end
        end
    endtask

    // ========================================================================
    // link_session_seq0 (DR-16)
    // ========================================================================

    // After a run of finished operations the peer starts its sequence space
    // again at 0 in the same session and resends its last four operations,
    // as the other wrong reading would. The FPGA must drop them. The peer
    // then asks for a new session with RESTART, and traffic resumes.
    task test_link_session_seq0;
        integer s;
        integer last;
        integer runs_before [0:3];
        integer syncs;
        reg     ok;
        begin
            link_begin(1, 0, ok);
            if (ok) begin
                gen_config(0, 40, 64, 0, 1, 0, 256, 8, 24);
                gen_on[0] = 1'b1;
                gen_wait_done(0, 400000);
                last = u_peer0.next_serial;
                u_peer0.wrong_seq0(4);
                for (s = 0; s < 4; s = s + 1) runs_before[s] = exec_count[u_peer0.ghost_serial[s]];
                wait_ns(long_run ? 200000 : 70000);
                if (u_peer0.tx_ghosts < 4) error("the peer resent fewer than four frames from sequence 0");
                for (s = 0; s < 4; s = s + 1)
                    if (exec_count[u_peer0.ghost_serial[s]] != runs_before[s]) begin
                        $sformat(message, "operation %0d ran again when resent with sequence %0d", u_peer0.ghost_serial[s], s);
                        error(message);
                    end
                syncs = u_peer0.rx_syncs;
                u_peer0.restart;
                link_wait_session(0, 400000, ok);
                if (u_peer0.rx_syncs == syncs) error("RESTART brought no SYNC");
                gen_config(0, 40, 64, 0, 1, 0, 256, 8, 24);
                gen_on[0] = 1'b1;
                gen_wait_done(0, 400000);
                link_final(0, 1'b1);
                faults_check(1'b0);
            end
        end
    endtask

    // ========================================================================
    // link_credit_ignored
    // ========================================================================

    // Both links carry 1 KB WRITEs at a share of about 17 MB/s against the
    // engines, so their receive buffers fill. Link 0's peer ignores the
    // credit and link 1's keeps to it. Both peers keep up to 16 KB, twice
    // the receive buffer, which lets link 0 outrun the buffer and leaves
    // link 1 held by the credit alone. Every frame that a peer sends in the
    // session is either accepted once or dropped, and every operation is
    // accepted once, so DROPPED_FRAMES rises by exactly the number of frames
    // that the peer sent again. Link 1 drops and resends nothing. Each peer
    // acknowledges a reply within about 2 us, far inside the 64 us timeout,
    // so REPLAYS does not rise on either link. +plant=credit_kept leaves
    // link 0's peer within the credit, and +plant=credit_lost_frame loses
    // one of its frames on the wire, which it resends without a drop.
    task test_link_credit_ignored;
        integer    link;
        integer    limit;
        integer    resent [0:1];
        integer    sent [0:1];
        reg [31:0] dropped [0:3];
        reg [31:0] replays [0:3];
        reg [31:0] bad [0:3];
        integer    dropped_rise;
        integer    replays_rise;
        integer    bad_rise;
        reg        ok;
        begin
            limit = long_run ? 60 : 12;
            link_begin(8, 8, ok);
            if (ok) begin
                link_weights(16, 84);
                load_start(0, 5, 8'h5A, 5'd8);
                u_peer0.ignore_credit(!planted("credit_kept"));
                u_peer0.overrun_window(16384);
                u_peer1.overrun_window(16384);
                for (link = 0; link < 2; link = link + 1) begin
                    host_reg_read((link == 0 ? R_RGMII0 : R_RGMII1) + 20'h0C, bad[link]);
                    host_reg_read((link == 0 ? R_RGMII0 : R_RGMII1) + 20'h10, dropped[link]);
                    host_reg_read((link == 0 ? R_RGMII0 : R_RGMII1) + 20'h14, replays[link]);
                    resent[link] = link_replays(link);
                    sent[link]   = (link == 0) ? u_peer0.tx_seq_frames : u_peer1.tx_seq_frames;
                    gen_config(link, 0, 1024, 0, 8, 0, 4096, 32, limit);
                    gen_on[link] = 1'b1;
                end
                if (planted("credit_lost_frame")) u_peer0.drop_tx(1);
                gen_wait_done(0, long_run ? 6000000 : 2000000);
                gen_wait_done(1, long_run ? 6000000 : 2000000);

                for (link = 0; link < 2; link = link + 1) begin
                    host_reg_read((link == 0 ? R_RGMII0 : R_RGMII1) + 20'h0C, bad[2 + link]);
                    host_reg_read((link == 0 ? R_RGMII0 : R_RGMII1) + 20'h10, dropped[2 + link]);
                    host_reg_read((link == 0 ? R_RGMII0 : R_RGMII1) + 20'h14, replays[2 + link]);
                    resent[link] = link_replays(link) - resent[link];
                    sent[link]   = ((link == 0) ? u_peer0.tx_seq_frames : u_peer1.tx_seq_frames) - sent[link];
                    dropped_rise = dropped[2 + link][15:0] - dropped[link][15:0];
                    replays_rise = replays[2 + link][15:0] - replays[link][15:0];
                    bad_rise     = bad[2 + link][15:0] - bad[link][15:0];
                    $sformat(message, "link %0d, credit %0s: %0d operations in %0d sequenced frames, %0d sent again, DROPPED_FRAMES rose by %0d, REPLAYS by %0d, BAD_FRAMES by %0d, %0d waits for credit",
                             link, (link == 0 && !planted("credit_kept")) ? "ignored" : "kept", limit, sent[link],
                             resent[link], dropped_rise, replays_rise, bad_rise,
                             link == 0 ? u_peer0.credit_holds : u_peer1.credit_holds);
                    note(message);
                    if (link == 0 && dropped_rise == 0) error("link 0: the peer ignored the credit and no frame was dropped");
                    if (dropped_rise != resent[link]) begin
                        $sformat(message, "link %0d: DROPPED_FRAMES rose by %0d, the peer sent %0d frames again",
                                 link, dropped_rise, resent[link]);
                        error(message);
                    end
                    if (link == 1 && (dropped_rise != 0 || resent[link] != 0)) begin
                        $sformat(message, "link 1: %0d frames dropped and %0d sent again within the credit",
                                 dropped_rise, resent[link]);
                        error(message);
                    end
                    if (replays_rise != 0 || bad_rise != 0) begin
                        $sformat(message, "link %0d: REPLAYS rose by %0d and BAD_FRAMES by %0d, where neither may",
                                 link, replays_rise, bad_rise);
                        error(message);
                    end
                end
                u_peer0.set_window(16384, 32);
                u_peer1.set_window(16384, 32);
                load_stop(0, 5);
                link_final(0, 1'b1);
                link_final(1, 1'b1);
                faults_check(1'b0);
            end
        end
    endtask
