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

    // CONTEXT faults on the port of the fault engine for at least 2 us
    // The context stays off until the armed capture has triggered, within
    // 100 us. Under full load the engine's next request can take longer
    // than 2 us to reach the port, and a fault record can also lose the
    // selection, so a fixed pulse does not always raise a traced fault.
    task trace_fault_pulse;
        reg [63:0] start;
        reg [31:0] status;
        begin
            context_register(FAULT_CONTEXT, 8'h00, 32'h2);
            start = $time;
            wait_ns(2000);
            host_reg_read(R_TRACE_STATUS, status);
            while (!status[1] && $time - start < 100000) begin
                wait_ns(500);
                host_reg_read(R_TRACE_STATUS, status);
            end
            context_register(FAULT_CONTEXT, 8'h00, 32'h3);
            $sformat(message, "FAULT_CONTEXT switched off for %0d ns, capture %0s", $time - start,
                     status[1] ? "triggered" : "not triggered");
            note(message);
            if (!status[1]) error("no traced fault of the fault engine's port in 100 us of CONTEXT faults");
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
    // entry. An entry not written again since its read must read the same
    // later, and one written again after the read must be newer. Each live
    // read is compared with a second read of its entry at once and again
    // after a manual stop.
    //
    // The lead over the write pointer follows the second reads, which show
    // whether the entry was written before, during or after the live read,
    // and reads go on, within LIVE_MAX, until one met the write. The delay
    // from the TRACE_STATUS read to the entry read varies with the device's
    // stalls, so a fixed set of leads does not always meet a write.
    localparam LIVE_MAX = 128;
    reg  [71:0] live_entry [0:LIVE_MAX-1];
    integer     live_index [0:LIVE_MAX-1];
    reg  [47:0] live_req   [0:LIVE_MAX-1];
    reg  [47:0] live_ack   [0:LIVE_MAX-1];
    reg  [12:0] lap_pointer;
    reg  [47:0] lap_time;

    // place of the write of entry r against its live read: -1 before the
    // read, 0 during it, 1 after it or not yet written, 2 not known
    task live_compare(input integer r, input [71:0] later, input [47:0] upper_time, output integer place);
        integer    found;
        reg [47:0] t;
        begin
            place = 2;
            found = -1;
            if (later[55:52] != TE_MARK)
                resolve_time(later, arm_req_time[47:16], upper_time[47:16], t, found);
            if (found >= 0) begin
                if (t + 2 >= live_req[r] && t <= live_ack[r] + 1)
                    place = 0;
                else if (t + 2 < live_req[r]) begin
                    // an entry older than half the buffer is not yet rewritten
                    place = (t + 48'd4096 > live_req[r]) ? -1 : 1;
                    if (live_entry[r] != later) begin
                        $sformat(message, "live read %0d of entry %0d returned %h, but %h was written before the read",
                                 r, live_index[r], live_entry[r], later);
                        error(message);
                    end
                end else begin
                    place = 1;
                    if (live_entry[r] == later) begin
                        $sformat(message, "live read %0d of entry %0d returned %h, written only after the read",
                                 r, live_index[r], live_entry[r]);
                        error(message);
                    end
                end
            end
        end
    endtask

    // The capture can pass the end of the buffer again before the stop, which
    // TRACE_STATUS does not show. A lap is counted where the write pointer
    // falls between two status reads. At most one entry is written per
    // cycle, so reads less than 4,096 cycles apart cannot miss a lap.
    task live_lap(input [31:0] status);
        begin
            if (trace_now - lap_time >= TRACE_ENTRIES / 2) begin
                $sformat(message, "TRACE_STATUS read %0d cycles after the one before, so a lap can be missed",
                         trace_now - lap_time);
                error(message);
            end
            if (status[28:16] < lap_pointer) trace_laps = trace_laps + 1;
            lap_pointer = status[28:16];
            lap_time    = trace_now;
        end
    endtask

    task test_trace_live_readback;
        integer    reads;
        integer    r;
        integer    lead;
        integer    found;
        integer    place;
        integer    met;
        integer    collisions;
        integer    compared;
        reg [31:0] status;
        reg [71:0] entry;
        reg [71:0] final_entry;
        reg [47:0] t;
        begin
            reads = long_run ? 64 : 32;

            trace_load_setup(-1);
            trace_log_start;
            trace_load_start;
            wait_ns(3000);
            trace_arm(TRIGGER_NEVER, 13'd0);
            trace_wait_wrapped(1000000);
            lap_pointer = trace_status[28:16];
            lap_time    = trace_now;

            lead = 32;
            met  = 0;
            r    = 0;
            while (r < LIVE_MAX && (r < reads || met == 0)) begin
                host_reg_read(R_TRACE_STATUS, status);
                live_lap(status);
                live_index[r] = (status[28:16] + lead) % TRACE_ENTRIES;
                trace_read(live_index[r], entry);
                if (trace_plant == "tear" && r > 0) entry[63:32] = live_entry[r - 1][63:32];
                live_entry[r] = entry;
                live_req[r]   = data0_req_time;
                live_ack[r]   = data0_ack_time;

                // second read and the next lead
                trace_read(live_index[r], final_entry);
                live_compare(r, final_entry, trace_now, place);
                if (place == 0) met = met + 1;
                else if (place < 0) lead = lead + 2;
                else if (place == 1 && lead > 4) lead = lead - 1;
                r = r + 1;
            end
            reads = r;

            trace_ctrl_write(32'h0);
            stop_req_time = ctrl_req_time;
            stop_ack_time = ctrl_ack_time;
            host_reg_read(R_TRACE_STATUS, status);
            live_lap(status);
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

                // against the entry as the capture left it, if not written since
                if (stop_ack_time - live_ack[r] < 48'd7000) begin
                    trace_read(live_index[r], final_entry);
                    live_compare(r, final_entry, trace_now, place);
                    if (place != 2) compared = compared + 1;
                    if (place == 0) collisions = collisions + 1;
                end
            end
            $sformat(message, "%0d live reads (%0d met the write at the second read, lead at the end %0d), %0d compared with the entry after the stop, %0d written during their read, laps %0d",
                     reads, met, lead, compared, collisions, trace_laps);
            note(message);
            if (met == 0) error("no live read met the write of its entry, so the collision rule was not reached");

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

    // ========================================================================
    // trace_translated
    // ========================================================================

    // Ports 2 and 3 share translated context 2, and each directed access
    // runs alone. The records of every access are found by time, from its
    // own accept to the next access's accept, and compared with what the
    // access must cause. A port's first access to a page misses and walks,
    // a second access of the same port hits in its micro-TLB, and the other
    // port's first access misses and hits in the L2. After a page
    // invalidation of page A, port 2 walks for it again and port 3 finds the
    // new L2 entry, while page B still hits in the micro-TLB of port 2.
    localparam XL_MAX   = 8;
    localparam XL_UTLB  = 0;
    localparam XL_L2    = 1;
    localparam XL_WALK  = 2;

    integer     xl_count;
    integer     xl_engine [0:XL_MAX-1];
    reg  [47:0] xl_va     [0:XL_MAX-1];
    reg  [7:0]  xl_len    [0:XL_MAX-1];
    reg  [3:0]  xl_id     [0:XL_MAX-1];
    reg         xl_write  [0:XL_MAX-1];
    integer     xl_path   [0:XL_MAX-1];

    // one access's expected records and lines
    reg  [55:0] xl_expect [0:7];
    reg  [39:0] xl_line   [0:3];
    reg         xl_issued [0:3];
    reg         xl_done   [0:3];

    task xl_access(input integer engine, input [47:0] va, input [7:0] len, input [3:0] id, input write,
                   input integer path);
        begin
            xl_engine[xl_count] = engine;
            xl_va[xl_count]     = va;
            xl_len[xl_count]    = len;
            xl_id[xl_count]     = id;
            xl_write[xl_count]  = write;
            xl_path[xl_count]   = path;
            xl_count = xl_count + 1;
            engine_access(engine, va, len, id, write, engine_user(engine));
        end
    endtask

    // records of access a, with time in first..last, and of the invalidation
    // when it follows this access
    task xl_check_access(input integer a, input [47:0] first, input [47:0] last, input with_inv,
                         input [3:0] ctx, input [1:0] inv_kind, input [47:0] inv_va,
                         inout integer checked);
        reg [55:0] rec;
        reg [47:0] end_va;
        reg [2:0]  port;
        integer    expected;
        integer    next;
        integer    hit_at;
        integer    lines;
        integer    k;
        integer    l;
        integer    path;
        reg        matched;
        begin
            port = xl_engine[a] + 2;
            path = xl_path[a];
            if (a == 4 && trace_plant == "inv") path = XL_L2;

            // records in their order, chunk records apart
            expected = 0;
            xl_expect[expected] = port_record(TE_ACCEPT, port, xl_write[a], xl_id[a], ctx, xl_va[a][45:6]);
            expected = expected + 1;
            if (path != XL_UTLB) begin
                xl_expect[expected] = port_record(TE_MISS, port, 1'b0, 4'd0, ctx, {xl_va[a][45:12], 6'd0});
                expected = expected + 1;
            end
            if (path == XL_WALK) begin
                xl_expect[expected] = port_record(TE_WALK, port, 1'b0, 4'd0, ctx, {xl_va[a][45:12], 6'd0});
                xl_expect[expected + 1] = port_record(TE_FILL, port, 1'b0, 4'd0, ctx, {xl_va[a][45:12], 6'd0});
                expected = expected + 2;
            end
            hit_at = expected;
            xl_expect[expected] = port_record(TE_HIT, port, xl_write[a], xl_id[a], ctx, xl_va[a][45:6]);
            expected = expected + 1;
            if (with_inv) begin
                xl_expect[expected] = {TE_INV_START, 3'd0, 1'b0, {2'd0, inv_kind}, ctx, inv_va[45:12], 6'd0};
                xl_expect[expected + 1] = {TE_INV_DONE, 3'd0, 1'b0, {2'd0, inv_kind}, ctx, inv_va[45:12], 6'd0};
                expected = expected + 2;
            end
            end_va = xl_va[a] + 48'd8 * ({40'd0, xl_len[a]} + 48'd1) - 48'd1;
            lines  = end_va[45:6] - xl_va[a][45:6] + 1;
            for (l = 0; l < lines; l = l + 1) begin
                xl_line[l]   = xl_va[a][45:6] + l;
                xl_issued[l] = 1'b0;
                xl_done[l]   = 1'b0;
            end

            next = 0;
            for (k = 0; k < read_count; k = k + 1)
                if (read_known[k] && read_time[k] >= first && read_time[k] <= last) begin
                    rec = read_entry[k][55:0];
                    checked = checked + 1;
                    if (rec[55:52] == TE_ISSUE || rec[55:52] == TE_DONE) begin
                        matched = 1'b0;
                        for (l = 0; l < lines; l = l + 1)
                            if (record_same(rec, port_record(rec[55:52], port, 1'b0, 4'd0, 4'd0, xl_line[l]))) begin
                                matched = 1'b1;
                                if (next <= hit_at) begin
                                    $sformat(message, "translated: access %0d chunk record %h at time %0d before its hit record",
                                             a, rec, read_time[k]);
                                    error(message);
                                end
                                if (rec[55:52] == TE_ISSUE) begin
                                    if (xl_issued[l]) matched = 1'b0;
                                    xl_issued[l] = 1'b1;
                                end else begin
                                    if (xl_done[l] || !xl_issued[l]) matched = 1'b0;
                                    xl_done[l] = 1'b1;
                                end
                            end
                        if (!matched) begin
                            $sformat(message, "translated: access %0d chunk record %h at time %0d is not one issue and then one done of its lines",
                                     a, rec, read_time[k]);
                            error(message);
                        end
                    end else if (next >= expected || !record_same(rec, xl_expect[next])) begin
                        if (next >= expected)
                            $sformat(message, "translated: access %0d record %0d is %h at time %0d, the accesses give no more records",
                                     a, next, rec, read_time[k]);
                        else
                            $sformat(message, "translated: access %0d record %0d is %h at time %0d, the accesses give %h",
                                     a, next, rec, read_time[k], xl_expect[next]);
                        error(message);
                        next = next + 1;
                    end else begin
                        if (next == 0 && read_time[k] != first) begin
                            $sformat(message, "translated: access %0d accept record at time %0d, its handshake was at %0d",
                                     a, read_time[k], first - 4);
                            error(message);
                        end
                        next = next + 1;
                    end
                end
            if (next < expected) begin
                $sformat(message, "translated: access %0d has %0d of its %0d records, the first missing is %h",
                         a, next, expected, xl_expect[next]);
                error(message);
            end
            for (l = 0; l < lines; l = l + 1)
                if (!xl_issued[l] || !xl_done[l]) begin
                    $sformat(message, "translated: access %0d line %h has %0d issue and %0d done records",
                             a, xl_line[l], xl_issued[l], xl_done[l]);
                    error(message);
                end
        end
    endtask

    task test_trace_translated;
        reg [7:0]  trigger;
        reg [47:0] va;
        reg [47:0] frame;
        reg [47:0] last;
        reg [31:0] value;
        integer    a;
        integer    k;
        integer    records;
        integer    checked;
        integer    misses [0:1];
        integer    walks  [0:1];
        begin
            trigger = {1'b0, 3'd0, TE_FAULT};
            va      = engine_va(0);

            engine_context(0);
            stream_map(1, 3, engine_user(1), 11'h7FF, 4'd2);
            engine_pages(0, va, 2, 16'h7171, frame);
            tables_flush;
            ref_sync;
            engine_directed_mode(0, 16'h7171);
            engine_directed_mode(1, 16'h7171);

            trace_log_start_offered;
            trace_arm(trigger, 13'd0);
            xl_count = 0;

            // page A first by port 2, then port 3, then page B
            xl_access(0, va + 48'h100,  8'd7,  4'd1, 1'b0, XL_WALK);
            xl_access(0, va + 48'h200,  8'd7,  4'd2, 1'b0, XL_UTLB);
            xl_access(1, va + 48'h300,  8'd7,  4'd3, 1'b0, XL_L2);
            xl_access(0, va + 48'h1040, 8'd7,  4'd4, 1'b1, XL_WALK);
            invalidate(2'd2, 4'd2, va);

            // page A again after its invalidation, page B kept
            xl_access(0, va + 48'h100,  8'd7,  4'd5, 1'b0, XL_WALK);
            xl_access(0, va + 48'h1080, 8'd7,  4'd6, 1'b0, XL_UTLB);
            xl_access(1, va + 48'h140,  8'd15, 4'd7, 1'b0, XL_L2);

            trace_ctrl_write(32'h0);
            stop_req_time = ctrl_req_time;
            stop_ack_time = ctrl_ack_time;
            trace_collect(64);
            trace_check("translated", 1'b1, 1'b0, trigger, 13'd0);

            // the log's handshakes are the accesses
            if (xact_count != xl_count) begin
                $sformat(message, "translated: %0d tenant handshakes logged for %0d accesses", xact_count, xl_count);
                error(message);
            end
            for (a = 0; a < xl_count && a < xact_count; a = a + 1)
                if (xact_port[a] != xl_engine[a] + 2 || xact_write[a] != xl_write[a] || xact_id[a] != xl_id[a] ||
                    xact_addr[a] != xl_va[a]) begin
                    $sformat(message, "translated: handshake %0d is port %0d write %0d ID %0d address %h, not access %0d",
                             a, xact_port[a], xact_write[a], xact_id[a], xact_addr[a], a);
                    error(message);
                end

            // every record belongs to one access
            records = 0;
            for (k = 0; k < read_count; k = k + 1)
                if (read_entry[k][55:52] != TE_MARK) records = records + 1;
            checked = 0;
            for (a = 0; a < xl_count && a < xact_count; a = a + 1) begin
                last = (a + 1 < xact_count) ? xact_time[a + 1] + 3 : trace_now;
                xl_check_access(a, xact_time[a] + 4, last, a == 3, 4'd2, 2'd2, va, checked);
            end
            if (records != checked || trace_dropped != 0) begin
                $sformat(message, "translated: %0d records captured, %0d of them within an access, TRACE_DROPPED %0d",
                         records, checked, trace_dropped);
                error(message);
            end

            // counters of the two ports
            misses[0] = 3;
            misses[1] = 2;
            walks[0]  = 3;
            walks[1]  = 0;
            for (k = 0; k < 2; k = k + 1) begin
                counter_read(k + 2, 8'h08, value);
                if (value != misses[k]) begin
                    $sformat(message, "translated: CNT_MISSES of port %0d is %0d, not %0d", k + 2, value, misses[k]);
                    error(message);
                end
                counter_read(k + 2, 8'h0C, value);
                if (value != walks[k]) begin
                    $sformat(message, "translated: CNT_WALKS of port %0d is %0d, not %0d", k + 2, value, walks[k]);
                    error(message);
                end
            end
            $sformat(message, "translated: %0d accesses and one invalidation, %0d records captured, %0d checked against the accesses, TRACE_DROPPED %0d",
                     xl_count, records, checked, trace_dropped);
            note(message);
        end
    endtask
