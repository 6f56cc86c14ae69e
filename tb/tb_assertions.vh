// ----------------------------------------------------------------------------
// tb_assertions.vh  Design assertions behind the RAM and port area changes
// ----------------------------------------------------------------------------

    reg [8*200-1:0] assertion_message;

    // ========================================================================
    // Fault queue block RAM
    // ========================================================================

    // The queue's RAM has no read-during-write logic, so an entry may be read
    // at the configuration edge that writes it only while the queue is empty.
    wire       probe_fq_rst_n = `TB_SUBSYSTEM.u_config.rst_n;
    wire       probe_fq_en    = `TB_SUBSYSTEM.u_config.cfg_en;
    wire       probe_fq_push  = `TB_SUBSYSTEM.u_config.fq_push;
    wire [4:0] probe_fq_write = `TB_SUBSYSTEM.u_config.fq_write_ptr;
    wire [4:0] probe_fq_read  = `TB_SUBSYSTEM.u_config.fq_read_ptr;
    wire [5:0] probe_fq_count = `TB_SUBSYSTEM.u_config.fq_count;

    always @(posedge core_clk)
        if (probe_fq_en && probe_fq_rst_n && probe_fq_push && probe_fq_write == probe_fq_read &&
            probe_fq_count != 6'd0) begin
            $sformat(assertion_message, "fault queue entry %0d read and written at one edge with %0d records held",
                     probe_fq_write, probe_fq_count);
            error(assertion_message);
        end

    // ========================================================================
    // Trace counter turns
    // ========================================================================

    // A low part gains at most one a cycle and is emptied at its counter's
    // turn, so it stays within 45 when no counter waits more than 45 trace
    // cycles between turns. Both the wait and the low part are checked.
    wire         probe_trace_rst_n = `TB_SUBSYSTEM.u_trace.rst_n;
    wire         probe_trace_en    = `TB_SUBSYSTEM.u_trace.trace_en;
    wire [4:0]   probe_count_index = `TB_SUBSYSTEM.u_trace.count_index;
    wire [191:0] probe_count_low   = `TB_SUBSYSTEM.u_trace.count_low;

    reg [32*7-1:0] count_wait;
    reg [32*7-1:0] count_wait_next;
    integer        counter;

    always @(posedge core_clk)
        if (probe_trace_en) begin
            for (counter = 0; counter < 32; counter = counter + 1) begin
                if (probe_trace_rst_n && count_wait[counter*7 +: 7] == 7'd46) begin
                    $sformat(assertion_message, "trace counter %0d went 46 cycles without a turn", counter);
                    error(assertion_message);
                end
                if (probe_trace_rst_n && probe_count_low[counter*6 +: 6] == 6'd46) begin
                    $sformat(assertion_message, "trace counter %0d low part reached 46", counter);
                    error(assertion_message);
                end

                if (!probe_trace_rst_n)
                    count_wait_next[counter*7 +: 7] = 7'd0;
                else if (probe_count_index == counter)
                    count_wait_next[counter*7 +: 7] = 7'd1;
                else if (count_wait[counter*7 +: 7] != 7'd127)
                    count_wait_next[counter*7 +: 7] = count_wait[counter*7 +: 7] + 7'd1;
                else
                    count_wait_next[counter*7 +: 7] = 7'd127;
            end
            count_wait <= count_wait_next;
        end

    // ========================================================================
    // Crossbar staging and return RAMs
    // ========================================================================

    // Both RAMs are built without read-during-write logic, so neither may be
    // read at the word it writes in that cycle. The staging RAM is also read
    // while no write is pending, and that word is never sent.
    genvar checked_channel;

    generate
        for (checked_channel = 0; checked_channel < 2; checked_channel = checked_channel + 1) begin : channel_check
            wire       rst_n          = `TB_SUBSYSTEM.u_xbar.channels[checked_channel].channel.rst_n;
            wire       stage_write    = `TB_SUBSYSTEM.u_xbar.channels[checked_channel].channel.delay2_valid;
            wire [5:0] stage_waddr    = {`TB_SUBSYSTEM.u_xbar.channels[checked_channel].channel.delay2_index,
                                         `TB_SUBSYSTEM.u_xbar.channels[checked_channel].channel.delay2_beat};
            wire       stage_read     = `TB_SUBSYSTEM.u_xbar.channels[checked_channel].channel.send_advance &&
                                        `TB_SUBSYSTEM.u_xbar.channels[checked_channel].channel.write_pending;
            wire [5:0] stage_raddr    = {`TB_SUBSYSTEM.u_xbar.channels[checked_channel].channel.send_index,
                                         `TB_SUBSYSTEM.u_xbar.channels[checked_channel].channel.send_beat};
            wire       return_write   = `TB_SUBSYSTEM.u_xbar.channels[checked_channel].channel.receive;
            wire [5:0] return_waddr   = {`TB_SUBSYSTEM.u_xbar.channels[checked_channel].channel.receive_index,
                                         `TB_SUBSYSTEM.u_xbar.channels[checked_channel].channel.receive_beat};
            wire       return_read    = `TB_SUBSYSTEM.u_xbar.channels[checked_channel].channel.r_active;
            wire [5:0] return_raddr   = {`TB_SUBSYSTEM.u_xbar.channels[checked_channel].channel.r_index,
                                         `TB_SUBSYSTEM.u_xbar.channels[checked_channel].channel.r_beat};

            always @(posedge core_clk)
                if (rst_n) begin
                    if (stage_write && stage_read && stage_waddr == stage_raddr) begin
                        $sformat(assertion_message, "crossbar channel %0d staging RAM word %0d read and written at one edge",
                                 checked_channel, stage_waddr);
                        error(assertion_message);
                    end
                    if (return_write && return_read && return_waddr == return_raddr) begin
                        $sformat(assertion_message, "crossbar channel %0d return RAM word %0d read and written at one edge",
                                 checked_channel, return_waddr);
                        error(assertion_message);
                    end
                end
        end
    endgenerate

    // ========================================================================
    // Port micro-TLB, lookup and buffer rings
    // ========================================================================

    localparam [1:0] UTLB_INV_CONTEXT = 2'd1;
    localparam [1:0] UTLB_INV_PAGE    = 2'd2;

    // Reference match vector, from a lookup compare and an invalidation
    // compare kept apart
    function [31:0] utlb_reference;
        input [31:0]  valid;
        input [127:0] entry_ctx;
        input [511:0] entry_tag;
        input [31:0]  block;
        input [31:0]  from_block;
        input         invalidate;
        input [1:0]   kind;
        input [19:0]  key;
        integer       entry;
        reg           ctx_eq, base_eq, low_eq;
        begin
            for (entry = 0; entry < 32; entry = entry + 1) begin
                ctx_eq  = entry_ctx[entry*4 +: 4] == key[19:16];
                base_eq = valid[entry] && ctx_eq && entry_tag[entry*16+9 +: 7] == key[15:9];
                low_eq  = entry_tag[entry*16 +: 9] == key[8:0];
                if (!invalidate)
                    utlb_reference[entry] = base_eq && (block[entry] || low_eq);
                else if (kind == UTLB_INV_CONTEXT)
                    utlb_reference[entry] = valid[entry] && ctx_eq;
                else if (kind == UTLB_INV_PAGE)
                    utlb_reference[entry] = base_eq && (block[entry] || from_block[entry] || low_eq);
                else
                    utlb_reference[entry] = valid[entry];
            end
        end
    endfunction

    // A tag index reads as released when its lap bit equals the lap of the
    // next tag with that index at or after the head.
    function [15:0] ring_released;
        input [15:0] lap;
        input [4:0]  head;
        integer      index;
        reg   [4:0]  tag;
        begin
            for (index = 0; index < 16; index = index + 1) begin
                tag = head + ((index - head[3:0]) & 15);
                ring_released[index] = lap[index] == tag[4];
            end
        end
    endfunction

    genvar checked_port, checked_ring, checked_tag;

    generate
        for (checked_port = 0; checked_port < 8; checked_port = checked_port + 1) begin : port_check

            // Micro-TLB match vector, in every cycle that uses it
            wire         utlb_rst_n      = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_utlb.rst_n;
            wire         utlb_look       = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_utlb.look_valid;
            wire [31:0]  utlb_hit        = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_utlb.hit;
            wire [19:0]  utlb_key        = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_utlb.key;
            wire         utlb_inv        = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_utlb.inv_start;
            wire [1:0]   utlb_kind       = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_utlb.inv_kind;
            wire [31:0]  utlb_valid      = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_utlb.ent_valid;
            wire [127:0] utlb_ctx        = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_utlb.ent_ctx;
            wire [511:0] utlb_tag        = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_utlb.ent_vpn;
            wire [31:0]  utlb_block      = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_utlb.ent_block;
            wire [31:0]  utlb_from_block = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_utlb.ent_from_block;
            reg  [31:0]  utlb_expected;

            always @(posedge core_clk)
                if (utlb_rst_n && (utlb_look || utlb_inv)) begin
                    utlb_expected = utlb_reference(utlb_valid, utlb_ctx, utlb_tag, utlb_block, utlb_from_block,
                                                   utlb_inv, utlb_kind, utlb_key);
                    if (utlb_hit != utlb_expected) begin
                        $sformat(assertion_message, "port %0d micro-TLB match vector %h, separate compares give %h",
                                 checked_port, utlb_hit, utlb_expected);
                        error(assertion_message);
                    end
                end

            // Lookup key compare, shared by the result bus and the misses
            wire         lookup_rst_n      = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_lookup.rst_n;
            wire [3:0]   lookup_same       = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_lookup.same;
            wire [3:0]   lookup_valid      = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_lookup.ent_valid;
            wire [15:0]  lookup_ctx        = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_lookup.ent_ctx;
            wire [143:0] lookup_vpn        = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_lookup.ent_vpn;
            wire         lookup_result     = `TB_SUBSYSTEM.g_port[checked_port].u_port.u_lookup.xr_valid &&
                                             `TB_SUBSYSTEM.g_port[checked_port].u_port.u_lookup.xr_ports[checked_port];
            wire [39:0]  lookup_result_key = {`TB_SUBSYSTEM.g_port[checked_port].u_port.u_lookup.xr_ctx,
                                              `TB_SUBSYSTEM.g_port[checked_port].u_port.u_lookup.xr_vpn};
            wire [39:0]  lookup_miss_key   = {`TB_SUBSYSTEM.g_port[checked_port].u_port.u_lookup.miss_ctx,
                                              `TB_SUBSYSTEM.g_port[checked_port].u_port.u_lookup.miss_vpn};
            reg  [3:0]   lookup_result_same;
            reg  [3:0]   lookup_miss_same;
            integer      lookup_entry;

            always @(posedge core_clk)
                if (lookup_rst_n) begin
                    for (lookup_entry = 0; lookup_entry < 4; lookup_entry = lookup_entry + 1) begin
                        lookup_result_same[lookup_entry] = lookup_valid[lookup_entry] &&
                            {lookup_ctx[lookup_entry*4 +: 4], lookup_vpn[lookup_entry*36 +: 36]} == lookup_result_key;
                        lookup_miss_same[lookup_entry] = lookup_valid[lookup_entry] &&
                            {lookup_ctx[lookup_entry*4 +: 4], lookup_vpn[lookup_entry*36 +: 36]} == lookup_miss_key;
                    end
                    if (lookup_same != (lookup_result ? lookup_result_same : lookup_miss_same)) begin
                        $sformat(assertion_message, "port %0d lookup compare %b, the %0s key gives %b", checked_port,
                                 lookup_same, lookup_result ? "result" : "miss",
                                 lookup_result ? lookup_result_same : lookup_miss_same);
                        error(assertion_message);
                    end
                end

            // Read and write buffer rings, each against plain release flags
            // that a release sets and the reclaim of the head clears
            for (checked_ring = 0; checked_ring < 2; checked_ring = checked_ring + 1) begin : ring_check
                wire        rst_n         = checked_ring ? `TB_SUBSYSTEM.g_port[checked_port].u_port.u_wb_ring.rst_n
                                                         : `TB_SUBSYSTEM.g_port[checked_port].u_port.u_rob_ring.rst_n;
                wire        sweep         = checked_ring ? `TB_SUBSYSTEM.g_port[checked_port].u_port.u_wb_ring.sweep
                                                         : `TB_SUBSYSTEM.g_port[checked_port].u_port.u_rob_ring.sweep;
                wire        reclaim       = checked_ring ? `TB_SUBSYSTEM.g_port[checked_port].u_port.u_wb_ring.reclaim
                                                         : `TB_SUBSYSTEM.g_port[checked_port].u_port.u_rob_ring.reclaim;
                wire [4:0]  head          = checked_ring ? `TB_SUBSYSTEM.g_port[checked_port].u_port.u_wb_ring.tag_head
                                                         : `TB_SUBSYSTEM.g_port[checked_port].u_port.u_rob_ring.tag_head;
                wire        release_valid = checked_ring ? `TB_SUBSYSTEM.g_port[checked_port].u_port.u_wb_ring.release_valid
                                                         : `TB_SUBSYSTEM.g_port[checked_port].u_port.u_rob_ring.release_valid;
                wire [4:0]  release_tag   = checked_ring ? `TB_SUBSYSTEM.g_port[checked_port].u_port.u_wb_ring.release_tag
                                                         : `TB_SUBSYSTEM.g_port[checked_port].u_port.u_rob_ring.release_tag;
                wire [15:0] lap;
                reg  [15:0] released;
                reg  [15:0] released_next;

                for (checked_tag = 0; checked_tag < 16; checked_tag = checked_tag + 1) begin : lap_bit
                    assign lap[checked_tag] =
                        checked_ring ? `TB_SUBSYSTEM.g_port[checked_port].u_port.u_wb_ring.released_lap[checked_tag]
                                     : `TB_SUBSYSTEM.g_port[checked_port].u_port.u_rob_ring.released_lap[checked_tag];
                end

                always @(posedge core_clk)
                    if (!rst_n) begin
                        released <= 16'd0;
                    end else begin
                        if (!sweep && ring_released(lap, head) != released) begin
                            $sformat(assertion_message, "port %0d %0s ring lap bits give released tags %h, expected %h",
                                     checked_port, checked_ring ? "write" : "read", ring_released(lap, head), released);
                            error(assertion_message);
                        end
                        if (reclaim != released[head[3:0]]) begin
                            $sformat(assertion_message, "port %0d %0s ring reclaim %b at head tag %0d, expected %b",
                                     checked_port, checked_ring ? "write" : "read", reclaim, head,
                                     released[head[3:0]]);
                            error(assertion_message);
                        end

                        if (release_valid || released[head[3:0]]) begin
                            released_next = released;
                            if (released[head[3:0]])
                                released_next[head[3:0]] = 1'b0;
                            if (release_valid)
                                released_next[release_tag[3:0]] = 1'b1;
                            released <= released_next;
                        end
                    end
            end
        end
    endgenerate

    // ========================================================================
    // Planted violations
    // ========================================================================

    // +plant=NAME breaks one of the properties above inside the design for a
    // cycle or a few, so that its check is seen to fail. A register keeps
    // the value it was last forced to after its release, so each one is put
    // back by a force and release at one edge. A value that must follow the
    // design is forced again in every cycle, since neither simulator keeps
    // every forced expression up to date. The plants run in Verilator only,
    // because Icarus cannot force one word of an array.
`ifdef VERILATOR
    reg [4:0] planted_pointer;
    reg [2:0] planted_index;
    reg [2:0] planted_beat;
    reg       planted_lap;

    wire [3:0]  planted_result_ctx = `TB_SUBSYSTEM.g_port[2].u_port.u_lookup.xr_ctx;
    wire [35:0] planted_result_vpn = `TB_SUBSYSTEM.g_port[2].u_port.u_lookup.xr_vpn;

    initial begin
        wait (monitor_enable === 1'b1);
        repeat (200) @(negedge core_clk);

        // fault queue read pointer held on the write pointer
        if (planted("fq_same_entry")) begin
            wait (probe_fq_count != 6'd0);
            @(negedge core_clk);
            planted_pointer = probe_fq_read;
            repeat (24) begin
                force `TB_SUBSYSTEM.u_config.fq_read_ptr = probe_fq_write;
                @(negedge core_clk);
            end
            force `TB_SUBSYSTEM.u_config.fq_read_ptr = planted_pointer;
            release `TB_SUBSYSTEM.u_config.fq_read_ptr;
        end

        // host counter access held on, which stops the turns
        if (planted("count_turn")) begin
            force `TB_SUBSYSTEM.u_trace.count_host = 1'b1;
            repeat (60) @(negedge core_clk);
            release `TB_SUBSYSTEM.u_trace.count_host;
        end

        // return RAM read at the word being received, inside a return so
        // that the return index is not reloaded
        if (planted("xbar_return")) begin
            wait (`TB_SUBSYSTEM.u_xbar.channels[0].channel.receive &&
                  `TB_SUBSYSTEM.u_xbar.channels[0].channel.r_active &&
                  !`TB_SUBSYSTEM.u_xbar.channels[0].channel.r_last &&
                  `TB_SUBSYSTEM.u_xbar.channels[0].channel.r_beat ==
                  `TB_SUBSYSTEM.u_xbar.channels[0].channel.receive_beat &&
                  !core_clk);
            planted_index = `TB_SUBSYSTEM.u_xbar.channels[0].channel.r_index;
            force `TB_SUBSYSTEM.u_xbar.channels[0].channel.r_index =
                `TB_SUBSYSTEM.u_xbar.channels[0].channel.receive_index;
            @(negedge core_clk);
            force `TB_SUBSYSTEM.u_xbar.channels[0].channel.r_index = planted_index;
            release `TB_SUBSYSTEM.u_xbar.channels[0].channel.r_index;
        end

        // staging RAM read at the word being copied; neither beat may be the
        // last, which would move the write head
        if (planted("xbar_staging")) begin
            wait (`TB_SUBSYSTEM.u_xbar.channels[0].channel.delay2_valid &&
                  `TB_SUBSYSTEM.u_xbar.channels[0].channel.send_advance &&
                  `TB_SUBSYSTEM.u_xbar.channels[0].channel.write_pending &&
                  `TB_SUBSYSTEM.u_xbar.channels[0].channel.send_beat != 3'd7 &&
                  `TB_SUBSYSTEM.u_xbar.channels[0].channel.delay2_beat != 3'd7 &&
                  !core_clk);
            planted_beat = `TB_SUBSYSTEM.u_xbar.channels[0].channel.send_beat + 3'd1;
            force `TB_SUBSYSTEM.u_xbar.channels[0].channel.send_index =
                `TB_SUBSYSTEM.u_xbar.channels[0].channel.delay2_index;
            force `TB_SUBSYSTEM.u_xbar.channels[0].channel.send_beat =
                `TB_SUBSYSTEM.u_xbar.channels[0].channel.delay2_beat;
            @(negedge core_clk);
            release `TB_SUBSYSTEM.u_xbar.channels[0].channel.send_index;
            force `TB_SUBSYSTEM.u_xbar.channels[0].channel.send_beat = planted_beat;
            release `TB_SUBSYSTEM.u_xbar.channels[0].channel.send_beat;
        end

        // low tag compare of entry 0 of port 3 stuck at a mismatch
        if (planted("utlb_match"))
            force `TB_SUBSYSTEM.g_port[3].u_port.u_utlb.match[0].low_ok = 1'b0;

        // free tag 1 of port 2's read ring marked released
        if (planted("ring_lap")) begin
            wait (`TB_SUBSYSTEM.g_port[2].u_port.u_rob_ring.tag_head == 5'd0 &&
                  `TB_SUBSYSTEM.g_port[2].u_port.u_rob_ring.tag_tail == 5'd0 &&
                  !`TB_SUBSYSTEM.g_port[2].u_port.u_rob_ring.sweep);
            @(negedge core_clk);
            planted_lap = `TB_SUBSYSTEM.g_port[2].u_port.u_rob_ring.released_lap[1];
            force `TB_SUBSYSTEM.g_port[2].u_port.u_rob_ring.released_lap[1] = 1'b0;
            repeat (2) @(negedge core_clk);
            force `TB_SUBSYSTEM.g_port[2].u_port.u_rob_ring.released_lap[1] = planted_lap;
            release `TB_SUBSYSTEM.g_port[2].u_port.u_rob_ring.released_lap[1];
        end

        // one reclaim of port 2's read ring held back by a cycle
        if (planted("ring_reclaim")) begin
            wait (`TB_SUBSYSTEM.g_port[2].u_port.u_rob_ring.reclaim && !core_clk);
            force `TB_SUBSYSTEM.g_port[2].u_port.u_rob_ring.reclaim = 1'b0;
            @(negedge core_clk);
            release `TB_SUBSYSTEM.g_port[2].u_port.u_rob_ring.reclaim;
        end

        // misses of port 2 compared with the result bus key, to the end of
        // the run
        if (planted("lookup_key"))
            forever begin
                force `TB_SUBSYSTEM.g_port[2].u_port.u_lookup.key_ctx = planted_result_ctx;
                force `TB_SUBSYSTEM.g_port[2].u_port.u_lookup.key_vpn = planted_result_vpn;
                @(negedge core_clk);
            end
    end
`endif
