// ----------------------------------------------------------------------------
// tb_tests_trace.vh  Trace capture tests
// ----------------------------------------------------------------------------

    // ========================================================================
    // Shared load
    // ========================================================================

    // Engines 0 to 5 run bypass traffic on ports 2 to 7, engine e through
    // context e + 2. The engine given runs through FAULT_CONTEXT instead, and
    // its port faults while that context is switched off. Bypass keeps the
    // walker and the micro-TLB out of the traffic, so every record that a
    // port offers comes from an event the trace log can see.
    // No test runs an invalidation, so an invalidation done never triggers.
    localparam [7:0] TRIGGER_NEVER = {1'b1, 3'd0, 4'd10};

    reg [47:0] trace_window [0:5];

    task trace_load_setup(input integer fault_engine);
        integer   e;
        reg [3:0] ctx;
        begin
            for (e = 0; e < 6; e = e + 1) begin
                ctx = (e == fault_engine) ? FAULT_CONTEXT : e + 2;
                stream_map(e, e + 2, engine_user(e), 11'h7FF, ctx);
                context_bypass(ctx);
                frame_alloc(8, trace_window[e]);
                memory_pattern(trace_window[e], trace_window[e], 48'h8000, 16'h7000 + e);
            end
            ref_sync;
            for (e = 0; e < 6; e = e + 1)
                engine_program(e, trace_window[e], 32'h8000, 32'h40 * (e + 1), (e % 2) ? 8'd15 : 8'd7, 8'h11,
                               engine_user(e), 4'd0, 4'd4, (e == fault_engine) ? 5'd2 : 5'd4, 32'd0,
                               16'h7000 + e);
            context_enable_last = 1'b1;
            context_follow      = fault_engine >= 0;
        end
    endtask

    task trace_load_start;
        integer e;
        for (e = 0; e < 6; e = e + 1) engine_start(e);
    endtask

    // CNT_LOST stays 0 in these tests, because the log cannot place a fault
    // record that a port gives up
    task trace_ports_clean;
        integer    p;
        reg [31:0] value;
        begin
            for (p = 0; p < 8; p = p + 1) begin
                counter_read(p, 8'h14, value);
                if (value[15:0] != 16'd0) begin
                    $sformat(message, "port %0d gave up %0d fault records", p, value[15:0]);
                    error(message);
                end
            end
            if (port_compared == 0) error("the trace log compared no port record");
            $sformat(message, "trace log: %0d port cycles compared with tr_valid, tr_rec and tr_lost, %0d differed, %0d units logged",
                     port_compared, port_mismatches, offer_units(48'd0, trace_now));
            note(message);
        end
    endtask

    task trace_wait_wrapped(input integer timeout_ns);
        reg [63:0] start;
        begin
            start = $time;
            trace_status = 32'd0;
            while (!trace_status[3] && $time - start < timeout_ns) begin
                host_reg_read(R_TRACE_STATUS, trace_status);
                if (!trace_status[3]) #4000;
            end
            if (!trace_status[3]) error("the capture did not wrap");
        end
    endtask

    // about 2 us of CONTEXT faults on the port of the fault engine
    task trace_fault_pulse;
        begin
            context_register(FAULT_CONTEXT, 8'h00, 32'h2);
            wait_ns(2000);
            context_register(FAULT_CONTEXT, 8'h00, 32'h3);
        end
    endtask

    // ========================================================================
    // trace_fault_trigger
    // ========================================================================

    // The log sees every record that the ports offer in these runs: accepts
    // from the tenant AR and AW handshakes, faults from the hand-over to the
    // fault queue, chunk issues from the crossbar handshake and chunk dones
    // from the two done lanes. Hits and misses cannot be seen and do not
    // occur with bypass contexts, and walker and configuration records are
    // logged as their sources offer them. A given-up fault record cannot be
    // placed, so CNT_LOST must stay 0.
    task test_trace_fault_trigger;
        reg [7:0]  trigger;
        reg [12:0] post;
        begin
            trigger = {1'b0, 3'd5, TE_FAULT};
            post    = long_run ? 13'd1500 : 13'd160;
            note("log: accepts (AR, AW), fault hand-overs, chunk issues and dones of ports 2 to 7; walker and configuration records as offered");

            trace_load_setup(3);
            trace_log_start;
            trace_load_start;
            wait_ns(3000);
            trace_arm(trigger, post);
            wait_ns(long_run ? 40000 : 2000);
            trace_fault_pulse;
            trace_wait_stopped(200000);
            load_stop(0, 5);
            context_follow = 1'b0;

            trace_collect(post + 64);
            if (trace_status[3]) error("the capture wrapped, which this test does not expect");
            trace_check("fault trigger", 1'b0, 1'b0, trigger, post);
            trace_ports_clean;
        end
    endtask

    // ========================================================================
    // trace_early_trigger
    // ========================================================================

    // Chunk issues of any port fall due in most cycles under this load, so the
    // trigger record is among the first entries of the capture.
    task test_trace_early_trigger;
        reg [7:0]  trigger;
        reg [12:0] post;
        begin
            trigger = {1'b1, 3'd0, TE_ISSUE};
            post    = long_run ? 13'd1500 : 13'd96;

            trace_load_setup(-1);
            trace_log_start;
            trace_load_start;
            wait_ns(3000);
            trace_arm(trigger, post);
            trace_wait_stopped(200000);
            load_stop(0, 5);

            trace_collect(post + 64);
            trace_check("early trigger", 1'b0, 1'b0, trigger, post);
            if (trace_trigptr[12:0] > 13'd8 || trace_trigptr[12:0] == 13'd0) begin
                $sformat(message, "trigger record at index %0d, not among the first entries", trace_trigptr[12:0]);
                error(message);
            end
            trace_ports_clean;
        end
    endtask

    // ========================================================================
    // trace_wrap
    // ========================================================================

    // The capture runs until it has wrapped, then port 5 faults. The count
    // check assumes one wrap, so fewer than 16,384 entries may be offered.
    // Under +full the capture starts about 12,000 cycles before time bit 16
    // changes, so the buffer holds a mark with older records before it.
    task test_trace_wrap;
        reg [7:0]  trigger;
        reg [12:0] post;
        begin
            trigger = {1'b0, 3'd5, TE_FAULT};
            post    = long_run ? 13'd1000 : 13'd48;

            trace_load_setup(3);
            trace_log_start;
            trace_load_start;
            wait_ns(3000);
            if (long_run)
                while (trace_now[15:0] < 16'd53500 || trace_now[15:0] > 16'd54500) #2000;
            trace_arm(trigger, post);
            trace_wait_wrapped(1000000);
            trace_fault_pulse;
            trace_wait_stopped(200000);
            load_stop(0, 5);
            context_follow = 1'b0;

            read_whole = long_run;
            trace_collect(post + 96);
            read_whole = 1'b0;
            if (!trace_status[3]) error("the capture did not wrap");
            trace_check("wrap", 1'b0, 1'b0, trigger, post);
            if (offer_cycles(arm_req_time, trace_now) + (trace_now[47:16] - arm_req_time[47:16]) + 1 >= 2 * TRACE_ENTRIES)
                error("the capture offered enough records to wrap twice, which the count check does not allow for");
            trace_ports_clean;
        end
    endtask

    // ========================================================================
    // trace_force
    // ========================================================================

    task test_trace_force;
        reg [12:0] post;
        reg [31:0] value;
        reg [31:0] status_before;
        reg [31:0] trigptr_before;
        integer    k;
        integer    at;
        begin
            post = long_run ? 13'd1500 : 13'd120;

            trace_load_setup(-1);
            trace_log_start;
            trace_load_start;
            wait_ns(3000);

            // a force with no capture is ignored
            host_reg_write(R_TRACE_TRIGGER, {24'd0, TRIGGER_NEVER});
            host_reg_write(R_TRACE_POST, {19'd0, post});
            trace_ctrl_write(32'h2);
            reg_expect(R_TRACE_STATUS, 32'h0000_0007, 32'h0);

            // a force in the arming write is ignored
            trace_ctrl_write(32'h3);
            arm_req_time = ctrl_req_time;
            arm_ack_time = ctrl_ack_time;
            reg_expect(R_TRACE_STATUS, 32'h0000_0007, 32'h1);
            reg_expect(R_TRACE_CTRL, 32'h3, 32'h1);

            wait_ns(2000);
            trace_ctrl_write(32'h3);
            force_req_time = ctrl_req_time;
            force_ack_time = ctrl_ack_time;
            trace_wait_stopped(200000);
            load_stop(0, 5);

            trace_collect(post + 64);
            trace_check("forced", 1'b0, 1'b1, TRIGGER_NEVER, post);

            // TRACE_TRIGPTR is the write pointer during the force write
            at = -1;
            for (k = 0; k < read_count; k = k + 1)
                if (read_index[k] == trace_trigptr[12:0] && at < 0) at = k;
            if (at <= 0) error("TRACE_TRIGPTR is not inside the capture");
            else begin
                for (k = at - 1; k >= 0 && !read_known[k]; k = k - 1) ;
                if (k >= 0 && read_time[k] > force_ack_time) begin
                    $sformat(message, "entry %0d before TRACE_TRIGPTR was offered at %0d, after the force write ended at %0d",
                             read_index[k], read_time[k], force_ack_time);
                    error(message);
                end
                for (k = at; k < read_count && !read_known[k]; k = k + 1) ;
                if (k < read_count && read_time[k] + 2 < force_req_time) begin
                    $sformat(message, "entry %0d at TRACE_TRIGPTR was offered at %0d, before the force write began at %0d",
                             read_index[k], read_time[k], force_req_time);
                    error(message);
                end
            end

            // a force after the stop is ignored
            host_reg_read(R_TRACE_STATUS, status_before);
            host_reg_read(R_TRACE_TRIGPTR, trigptr_before);
            trace_ctrl_write(32'h3);
            reg_expect(R_TRACE_STATUS, 32'hFFFF_FFFF, status_before);
            reg_expect(R_TRACE_TRIGPTR, 32'hFFFF_FFFF, trigptr_before);

            // with TRACE_POST 0 the capture stops at the force
            trace_load_start;
            wait_ns(2000);
            trace_ctrl_write(32'h0);
            host_reg_write(R_TRACE_POST, 32'd0);
            trace_ctrl_write(32'h1);
            arm_req_time = ctrl_req_time;
            arm_ack_time = ctrl_ack_time;
            wait_ns(1000);
            trace_ctrl_write(32'h3);
            force_req_time = ctrl_req_time;
            force_ack_time = ctrl_ack_time;
            trace_registers;
            if (!trace_status[2] || trace_trigptr[12:0] != trace_status[28:16]) begin
                $sformat(message, "force with TRACE_POST 0: TRACE_STATUS %h, TRACE_TRIGPTR %0d", trace_status,
                         trace_trigptr[12:0]);
                error(message);
            end
            load_stop(0, 5);
            trace_collect(64);
            trace_check("forced, post 0", 1'b0, 1'b1, TRIGGER_NEVER, 13'd0);
            trace_ports_clean;
        end
    endtask

    // ========================================================================
    // trace_rearm
    // ========================================================================

    // The first capture stops on a trigger, a second is stopped by hand, and
    // the third, shorter than the first, must hold only its own records.
    task test_trace_rearm;
        reg [7:0]  trigger;
        reg [12:0] post;
        reg [31:0] status_before;
        begin
            trace_load_setup(-1);
            trace_log_start;
            trace_load_start;
            wait_ns(3000);

            // first capture
            trace_arm({1'b1, 3'd0, TE_DONE}, long_run ? 13'd3000 : 13'd300);
            trace_wait_stopped(200000);
            host_reg_read(R_TRACE_STATUS, status_before);
            reg_expect(R_TRACE_CTRL, 32'h3, 32'h1);

            // arm written 1 again while the stored bit is 1: no new capture
            trace_ctrl_write(32'h1);
            reg_expect(R_TRACE_STATUS, 32'hFFFF_FFFF, status_before);

            // second capture, stopped by hand
            trace_ctrl_write(32'h0);
            reg_expect(R_TRACE_CTRL, 32'h3, 32'h0);
            reg_expect(R_TRACE_STATUS, 32'h1, 32'h0);
            trace_arm(TRIGGER_NEVER, 13'd0);
            reg_expect(R_TRACE_STATUS, 32'hF, 32'h1);
            wait_ns(1500);
            trace_ctrl_write(32'h0);
            stop_req_time = ctrl_req_time;
            stop_ack_time = ctrl_ack_time;
            load_stop(0, 5);
            trace_collect(64);
            trace_check("stopped by hand", 1'b1, 1'b0, TRIGGER_NEVER, 13'd0);

            // third capture
            trace_load_start;
            wait_ns(2000);
            trigger = {1'b0, 3'd4, TE_ACCEPT};
            post    = long_run ? 13'd1000 : 13'd100;
            trace_arm(trigger, post);
            trace_wait_stopped(200000);
            load_stop(0, 5);
            trace_collect(post + 64);
            trace_check("re-armed", 1'b0, 1'b0, trigger, post);
            trace_ports_clean;
        end
    endtask

    // ========================================================================
    // trace_live_readback
    // ========================================================================

    // Once the capture has wrapped, entries just ahead of the write pointer
    // are read while the capture overwrites them. Each read must be one whole
    // entry. After a manual stop, an entry not written again since its read
    // must read the same, and one written again after the read must be newer.
    localparam LIVE_MAX = 64;
    reg  [71:0] live_entry [0:LIVE_MAX-1];
    integer     live_index [0:LIVE_MAX-1];
    reg  [47:0] live_req   [0:LIVE_MAX-1];
    reg  [47:0] live_ack   [0:LIVE_MAX-1];

    task test_trace_live_readback;
        integer    reads;
        integer    r;
        integer    lead;
        integer    found;
        integer    final_found;
        integer    collisions;
        integer    compared;
        reg [31:0] status;
        reg [71:0] entry;
        reg [71:0] final_entry;
        reg [47:0] t;
        reg [47:0] final_time;
        begin
            reads = long_run ? LIVE_MAX : 32;

            trace_load_setup(-1);
            trace_log_start;
            trace_load_start;
            wait_ns(3000);
            trace_arm(TRIGGER_NEVER, 13'd0);
            trace_wait_wrapped(1000000);

            for (r = 0; r < reads; r = r + 1) begin
                host_reg_read(R_TRACE_STATUS, status);
                lead = 16 + (r * 3) % 40;
                live_index[r] = (status[28:16] + lead) % TRACE_ENTRIES;
                trace_read(live_index[r], entry);
                if (trace_plant == "tear" && r > 0) entry[63:32] = live_entry[r - 1][63:32];
                live_entry[r] = entry;
                live_req[r]   = data0_req_time;
                live_ack[r]   = data0_ack_time;
            end

            trace_ctrl_write(32'h0);
            stop_req_time = ctrl_req_time;
            stop_ack_time = ctrl_ack_time;
            load_stop(0, 5);

            collisions = 0;
            compared   = 0;
            for (r = 0; r < reads; r = r + 1) begin
                entry = live_entry[r];
                found = -1;
                if (entry[55:52] == TE_MARK) begin
                    if (entry[71:32] == 40'd0 && entry[31:0] >= arm_req_time[47:16] && entry[31:0] <= live_ack[r][47:16])
                        found = 0;
                end else begin
                    resolve_time(entry, arm_req_time[47:16], live_ack[r][47:16], t, found);
                    if (found >= 0 && t > live_ack[r]) found = -1;
                end
                if (found < 0) begin
                    $sformat(message, "live read %0d of entry %0d returned %h, which is no whole entry of the capture",
                             r, live_index[r], entry);
                    error(message);
                end

                // against the entry as the capture left it
                trace_read(live_index[r], final_entry);
                final_found = -1;
                if (final_entry[55:52] != TE_MARK)
                    resolve_time(final_entry, arm_req_time[47:16], trace_now[47:16], final_time, final_found);
                if (final_found >= 0 && stop_ack_time - live_ack[r] < 48'd7000) begin
                    compared = compared + 1;
                    if (final_time + 2 >= live_req[r] && final_time <= live_ack[r] + 1)
                        collisions = collisions + 1;
                    else if (final_time + 2 < live_req[r] && entry != final_entry) begin
                        $sformat(message, "live read %0d of entry %0d returned %h, but %h was written before the read",
                                 r, live_index[r], entry, final_entry);
                        error(message);
                    end else if (final_time > live_ack[r] + 1 && entry == final_entry) begin
                        $sformat(message, "live read %0d of entry %0d returned %h, written only after the read",
                                 r, live_index[r], entry);
                        error(message);
                    end
                end
            end
            $sformat(message, "%0d live reads, %0d compared with the entry after the stop, %0d written during their read",
                     reads, compared, collisions);
            note(message);
            if (collisions == 0) error("no live read met the write of its entry, so the collision rule was not reached");

            trace_collect(128);
            trace_check("live", 1'b1, 1'b0, TRIGGER_NEVER, 13'd0);
            trace_ports_clean;
        end
    endtask

    // ========================================================================
    // trace_sparse_order
    // ========================================================================

    // Single STREAM faults on port 2, more than 65,536 cycles apart, then one
    // on port 7 whose accept record stops the capture. Under +full one gap is
    // chosen so that the 16-bit stamps alone would put the later fault first.
    task test_trace_sparse_order;
        reg [7:0]  trigger;
        integer    faults;
        integer    f;
        integer    k;
        integer    j;
        integer    misordered;
        integer    uppers;
        integer    records;
        reg [47:0] gap;
        reg [47:0] last_fault;
        reg [47:0] va;
        begin
            trigger = {1'b0, 3'd7, TE_ACCEPT};
            faults  = long_run ? 4 : 2;
            va      = engine_va(0);

            engine_directed_mode(0, 16'h5150);
            engine_directed_mode(5, 16'h5155);
            trace_log_start;
            trace_arm(trigger, 13'd0);

            for (f = 0; f < faults; f = f + 1) begin
                if (f > 0) begin
                    // the third fault lands at half the stamp of the second
                    case (f)
                        1:       gap = 48'd65536 + 48'd700;
                        2:       gap = 48'd131071 - {33'd0, last_fault[15:1]};
                        default: gap = 48'd196608 + 48'd100;
                    endcase
                    while (trace_now < last_fault + gap) #2000;
                end
                engine_access(f == faults - 1 ? 5 : 0, va + 48'h40 * f, 8'd0, f, 1'b0, 8'hEE);
                last_fault = offer_time[(offer_count - 1) % OFFER_MAX];
            end
            trace_wait_stopped(200000);
            trace_collect(16);
            trace_check("sparse", 1'b0, 1'b0, trigger, 13'd0);

            // order from the marks, and what the stamps alone would give
            uppers     = 0;
            records    = 0;
            misordered = 0;
            for (k = 0; k < read_count; k = k + 1)
                if (read_known[k]) begin
                    records = records + 1;
                    for (j = k - 1; j >= 0 && !read_known[j]; j = j - 1) ;
                    if (j < 0 || read_time[j][47:16] != read_time[k][47:16]) uppers = uppers + 1;
                    for (j = 0; j < k; j = j + 1)
                        if (read_known[j] && read_entry[j][71:56] > read_entry[k][71:56]) misordered = misordered + 1;
                end
            $sformat(message, "sparse: %0d records over %0d cycles, %0d values of time bits 47:16, stamps alone misorder %0d pairs",
                     records, trace_now - arm_req_time, uppers, misordered);
            note(message);
            for (k = 0; k < read_count; k = k + 1)
                if (read_entry[k][55:52] == TE_MARK) uppers = uppers - 1;
            if (uppers != 0) begin
                $sformat(message, "sparse: the marks and the upper time bits of the records differ by %0d", uppers);
                error(message);
            end
            if (long_run && misordered == 0) error("sparse: no gap put the stamps out of order");
        end
    endtask
