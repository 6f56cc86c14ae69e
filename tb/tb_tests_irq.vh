// ----------------------------------------------------------------------------
// tb_tests_irq.vh  Fault interrupt and event word tests
// ----------------------------------------------------------------------------

    // ========================================================================
    // Registers, probes and event log
    // ========================================================================

    localparam [19:0] R_IRQ_STATUS    = 20'h00048;
    localparam [19:0] R_IRQ_ENABLE    = 20'h0004C;
    localparam [31:0] IRQ_EVENT       = 32'hFF00_0000;
    localparam [7:0]  IRQ_NO_STREAM   = 8'h7E;
    localparam        IRQ_LOG         = 256;

    // An event that is due has arrived within this time, which holds the
    // synchronizer, a configuration cycle and a few usb cycles.
    localparam        IRQ_SETTLE_NS   = 3000;

    // Rule 3 of the events, 258 words at one word every two usb cycles
    localparam real   IRQ_BOUND_NS    = 5200.0;
    real              irq_bound_ns;

    initial irq_bound_ns = $test$plusargs("plant=irq_bound_short") ? 2000.0 : IRQ_BOUND_NS;

    wire        probe_irq = `TB_SUBSYSTEM.irq;

    integer     irq_rises;
    real        irq_rise_time [0:IRQ_LOG-1];
    reg         irq_events_expected;
    integer     irq_events_start;
    integer     irq_inside_start;

    initial begin
        irq_rises           = 0;
        irq_events_expected = 1'b0;
        irq_events_start    = 0;
        irq_inside_start    = 0;
    end

    reg         irq_trim_on;
    integer     irq_trim_port;
    integer     irq_trimmed;
    integer     irq_trim_index;

    initial begin
        irq_trim_on   = 1'b0;
        irq_trim_port = 2;
        irq_trimmed   = 0;
    end

    always @(posedge probe_irq) begin
        irq_rise_time[irq_rises % IRQ_LOG] = $realtime;
        irq_rises = irq_rises + 1;
    end

    task irq_clear;
        begin
            irq_events_expected = 1'b0;
            irq_trim_on         = 1'b0;
            u_usb.event_strict  = 1'b0;
        end
    endtask

    // +plant=irq_enable_left leaves an enabled cause set at a test's start.
    task irq_test_start;
        begin
            irq_events_start = u_usb.events_taken;
            irq_inside_start = u_usb.events_inside;
            if (planted("irq_enable_left")) begin
                host_reg_write(R_IRQ_ENABLE, 32'h8);
                invalidate(2'd0, 4'd0, 48'd0);
            end
        end
    endtask

    // Takes the event words that wait in the device while no packet is open.
    // In an interrupt test any other word there belongs to no response.
    // Other tests may leave words of their raw packets there, which are kept.
    task irq_poll;
        reg [31:0] word;
        begin
            while (usb_lock) @(posedge usb_clk);
            usb_lock = 1'b1;
            while (u_usb.event_waiting(0)) u_usb.take_event;
            if (u_usb.up_count(0) != 0 && irq_events_expected) begin
                u_usb.receive_word(word);
                $sformat(message, "word %h arrived outside any response", word);
                error(message);
            end
            usb_lock = 1'b0;
        end
    endtask

    // Tests that leave IRQ_ENABLE at its reset value see no event.
    task irq_test_end_check;
        begin
            irq_poll;
            if (!irq_events_expected && u_usb.events_taken != irq_events_start) begin
                $sformat(message, "%0d event words arrived with IRQ_ENABLE at its reset value",
                         u_usb.events_taken - irq_events_start);
                error(message);
            end
            if (u_usb.events_inside != irq_inside_start) begin
                $sformat(message, "%0d event words arrived inside responses", u_usb.events_inside - irq_inside_start);
                error(message);
            end
        end
    endtask

    task irq_begin;
        begin
            irq_events_expected = 1'b1;
            u_usb.event_strict  = 1'b1;
        end
    endtask

    function integer irq_events(input integer unused);
        irq_events = u_usb.events_taken;
    endfunction

    function real irq_event_time(input integer index);
        irq_event_time = u_usb.event_arrival[index % IRQ_LOG];
    endfunction

    task irq_wait_events(input integer mark, input integer count, input integer timeout_ns, output ok);
        real start;
        begin
            start = $realtime;
            irq_poll;
            while (u_usb.events_taken - mark < count && $realtime - start < timeout_ns) begin
                #(100);
                irq_poll;
            end
            ok = u_usb.events_taken - mark >= count;
        end
    endtask

    // Exactly count events since mark, with a quiet time after the last one.
    task irq_expect_events(input integer mark, input integer count, input [8*80-1:0] what);
        reg ok;
        begin
            irq_wait_events(mark, count, IRQ_SETTLE_NS, ok);
            #(IRQ_SETTLE_NS);
            irq_poll;
            if (u_usb.events_taken - mark != count) begin
                $sformat(message, "%0s: %0d event words, expected %0d", what, u_usb.events_taken - mark, count);
                error(message);
            end
        end
    endtask

    task irq_status_expect(input [3:0] status, input [3:0] enable, input [8*60-1:0] what);
        reg [31:0] value;
        begin
            host_reg_read(R_IRQ_STATUS, value);
            if (value != {28'd0, status}) begin
                $sformat(message, "%0s: IRQ_STATUS reads %h, expected %h", what, value, status);
                error(message);
            end
            host_reg_read(R_IRQ_ENABLE, value);
            if (value != {28'd0, enable}) begin
                $sformat(message, "%0s: IRQ_ENABLE reads %h, expected %h", what, value, enable);
                error(message);
            end
            if (probe_irq !== |(status & enable)) begin
                $sformat(message, "%0s: irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, probe_irq,
                         status, enable);
                error(message);
            end
        end
    endtask

    // Rule 2 of the events: no response header arrives between a rise, once
    // it has passed the synchronizer, and its event.
    localparam real   IRQ_SYNC_NS     = 100.0;

    task irq_order_check(input real rise, input real arrival, input integer index);
        integer h;
        integer first;
        begin
            first = u_usb.headers_taken > IRQ_LOG ? u_usb.headers_taken - IRQ_LOG : 0;
            for (h = first; h < u_usb.headers_taken; h = h + 1)
                if (u_usb.header_log[h % IRQ_LOG] > rise + (planted("irq_order_early") ? -100000.0 : IRQ_SYNC_NS) &&
                    u_usb.header_log[h % IRQ_LOG] < arrival) begin
                    $sformat(message, "event %0d: a response header arrived %0.1f ns after irq rose and %0.1f ns before the event",
                             index, u_usb.header_log[h % IRQ_LOG] - rise, arrival - u_usb.header_log[h % IRQ_LOG]);
                    error(message);
                end
        end
    endtask

    // ========================================================================
    // Fault sources
    // ========================================================================

    // one burst of engine 0 on a stream that no entry matches
    task irq_stream_fault(input [3:0] id);
        engine_access(0, engine_va(0), 8'd0, id, 1'b0, IRQ_NO_STREAM);
    endtask

    // count faulting bursts of engine 0, generated, and waited for
    task irq_stream_faults(input integer count, input [4:0] outstanding);
        begin
            engine_program(0, engine_va(0), 32'h1000, 32'h40, 8'd0, 8'h00, IRQ_NO_STREAM, 4'd0, 4'd4,
                           outstanding, count, 16'h1A00);
            engine_start(0);
            engine_wait_done(0, 200000);
        end
    endtask

    // The handover from the ports to the fault queue is cut on both sides, so
    // a presented record waits and the port gives up the records behind it.
    // No traffic at the top level makes a record wait 15 core cycles.
    task irq_handover_cut(input on);
        begin
            if (on) begin
                force `TB_SUBSYSTEM.f_valid = 8'd0;
                force `TB_SUBSYSTEM.f_ready = 8'd0;
            end else begin
                release `TB_SUBSYSTEM.f_valid;
                release `TB_SUBSYSTEM.f_ready;
            end
        end
    endtask

    // The cut is released once the device has taken a given count of words,
    // so that the held record enters the queue, and irq rises, at a chosen
    // word of a response.
    reg         irq_release_armed;
    integer     irq_release_words;

    initial irq_release_armed = 1'b0;

    always @(posedge usb_clk)
        if (irq_release_armed && u_usb.words_up >= irq_release_words) begin
            irq_release_armed = 1'b0;
            irq_handover_cut(1'b0);
        end

    // Expected records of the trimmed port are counted and dropped from the
    // monitor's list, because a storm raises more than the list holds.
    always #500
        if (irq_trim_on)
            for (irq_trim_index = 0; irq_trim_index < EXP_MAX; irq_trim_index = irq_trim_index + 1)
                if (exp_used[irq_trim_index] && exp_port[irq_trim_index] == irq_trim_port) begin
                    exp_used[irq_trim_index] = 1'b0;
                    irq_trimmed = irq_trimmed + 1;
                end

    // every expected record left unmatched, counted
    task irq_expected_clear(output integer left);
        integer e;
        begin
            left = 0;
            for (e = 0; e < EXP_MAX; e = e + 1)
                if (exp_used[e]) begin
                    left = left + 1;
                    exp_used[e] = 1'b0;
                end
        end
    endtask

    // ========================================================================
    // irq_each_cause
    // ========================================================================

    // Each cause alone with its enable bit raises irq and gives one event,
    // and with its bit clear, the others set, gives none.
    task test_irq_each_cause;
        integer    mark;
        integer    raised;
        integer    left;
        integer    p;
        reg [31:0] value;
        reg [31:0] lost;
        reg [31:0] lost_before;
        reg [31:0] status;
        begin
            irq_begin;
            engine_directed_mode(0, 16'h1A00);
            irq_status_expect(4'h0, 4'h0, "after reset");

            // invalidation done
            host_reg_write(R_IRQ_ENABLE, 32'h8);
            mark = irq_events(0);
            invalidate(2'd0, 4'd0, 48'd0);
            irq_expect_events(mark, 1, "invalidation done enabled");
            irq_status_expect(4'h8, 4'h8, "invalidation done");
            host_reg_write(R_IRQ_ENABLE, 32'h7);
            host_reg_write(R_IRQ_STATUS, 32'h8);
            mark = irq_events(0);
            invalidate(2'd0, 4'd0, 48'd0);
            irq_expect_events(mark, planted("irq_mask_event") ? 1 : 0, "invalidation done masked");
            irq_status_expect(4'h8, 4'h7, "invalidation done masked");
            host_reg_write(R_IRQ_STATUS, 32'h8);

            // fault record held
            host_reg_write(R_IRQ_ENABLE, 32'h1);
            mark = irq_events(0);
            irq_stream_fault(4'd1);
            irq_expect_events(mark, 1, "fault record held enabled");
            irq_status_expect(4'h1, 4'h1, "fault record held");
            faults_check(1'b0);
            irq_status_expect(4'h0, 4'h1, "fault queue drained");
            host_reg_write(R_IRQ_ENABLE, 32'hE);
            mark = irq_events(0);
            irq_stream_fault(4'd2);
            irq_expect_events(mark, 0, "fault record held masked");
            irq_status_expect(4'h1, 4'hE, "fault record held masked");
            faults_check(1'b0);

            // records lost by a port, with the handover cut
            host_reg_write(R_IRQ_ENABLE, 32'h4);
            counter_read(2, 8'h14, lost_before);
            raised = port_records_expected[2];
            mark = irq_events(0);
            if (!planted("irq_lost_none")) irq_handover_cut(1'b1);
            irq_stream_faults(8, 5'd4);
            wait_ns(1000);
            irq_handover_cut(1'b0);
            irq_expect_events(mark, 1, "records lost enabled");
            counter_read(2, 8'h14, lost);
            raised = port_records_expected[2] - raised;
            faults_reset;
            faults_check(1'b0);
            $sformat(message, "%0d faulting bursts with the handover cut, CNT_LOST rose by %0d, %0d records queued",
                     raised, lost - lost_before, rec_count);
            note(message);
            if (lost == lost_before) error("no record was lost, so the lost cause was not raised");
            if (rec_count + lost - lost_before != raised) begin
                $sformat(message, "%0d records queued and %0d lost against %0d faulting bursts", rec_count,
                         lost - lost_before, raised);
                error(message);
            end
            irq_expected_clear(left);
            faults_reset;
            irq_status_expect(4'h4, 4'h4, "records lost");
            host_reg_write(R_IRQ_STATUS, 32'h4);
            host_reg_write(R_IRQ_ENABLE, 32'hA);
            counter_read(2, 8'h14, lost_before);
            mark = irq_events(0);
            irq_handover_cut(1'b1);
            irq_stream_faults(8, 5'd4);
            wait_ns(1000);
            irq_handover_cut(1'b0);
            counter_read(2, 8'h14, lost);
            if (lost == lost_before) error("no record was lost in the masked case");
            faults_reset;
            faults_check(1'b0);
            irq_expected_clear(left);
            faults_reset;
            irq_expect_events(mark, 0, "records lost masked");
            irq_status_expect(4'h4, 4'hA, "records lost masked");
            host_reg_write(R_IRQ_STATUS, 32'h4);

            // records dropped by the full queue
            host_reg_write(R_IRQ_ENABLE, 32'h2);
            mark = irq_events(0);
            irq_stream_faults(40, 5'd4);
            irq_expect_events(mark, 1, "records dropped enabled");
            host_reg_read(R_FQ_STATUS, status);
            if (status[5:0] != 32 || status[31:16] != 8) begin
                $sformat(message, "FQ_STATUS %h after 40 faults, expected 32 held and 8 dropped", status);
                error(message);
            end
            irq_status_expect(4'h3, 4'h2, "records dropped");
            host_reg_write(R_IRQ_STATUS, 32'h2);
            host_reg_write(R_IRQ_ENABLE, 32'hC);
            mark = irq_events(0);
            irq_stream_faults(4, 5'd4);
            irq_expect_events(mark, 0, "records dropped masked");
            irq_status_expect(4'h3, 4'hC, "records dropped masked");
            faults_reset;
            faults_check(1'b0);
            irq_expected_clear(left);
            if (rec_count != 32 || left != 12) begin
                $sformat(message, "%0d records queued and %0d expected ones left, against 32 and 12 dropped",
                         rec_count, left);
                error(message);
            end
            faults_reset;

            // FQ_STATUS.dropped clears only with the core reset
            board_reset;
            irq_begin;
        end
    endtask

    // ========================================================================
    // irq_event_read_256
    // ========================================================================

    localparam [47:0] IRQ_READ_AREA = HOST_AREA + 48'h2_0000;

    // fills count chunks from IRQ_READ_AREA with words that are never the
    // event word
    task irq_area_write(input integer chunks);
        integer i;
        begin
            for (i = 0; i < chunks * 16; i = i + 1) host_buffer[i] = {8'hA5, i[23:0]};
            if (planted("irq_event_in_data")) host_buffer[chunks * 8 + 5] = IRQ_EVENT;
            host_mem_write(IRQ_READ_AREA, chunks, 4'd0);
        end
    endtask

    // Engine 0 reads two mapped pages in 2 KB bursts, one at a time, and then
    // faults twice on the unmapped third page, some tens of us after its
    // start.
    task irq_fault_timer;
        reg [47:0] frame;
        begin
            engine_context(0);
            engine_pages(0, engine_va(0), 2, 16'h2B00, frame);
            tables_flush;
            ref_sync;
        end
    endtask

    task test_irq_event_read_256;
        integer round;
        integer rounds;
        integer mark;
        integer rises;
        real    sent;
        real    header;
        real    closing;
        real    rise;
        real    arrival;
        reg     ok;
        begin
            rounds = long_run ? 3 : 1;
            irq_begin;
            u_usb.tx_stall_percent = 0;
            irq_area_write(256);
            irq_fault_timer;
            for (round = 0; round < rounds; round = round + 1) begin
                engine_program(0, engine_va(0), 32'h0, 32'h800, 8'd255, 8'h00, engine_user(0), 4'd0, 4'd1,
                               5'd1, 32'd6, 16'h2B00);
                host_reg_write(R_IRQ_ENABLE, 32'h1);
                mark  = irq_events(0);
                rises = irq_rises;
                engine_start(0);
                sent = $realtime;
                host_mem_read(IRQ_READ_AREA, 256, 4'd0);
                header  = u_usb.header_arrival;
                closing = u_usb.last_arrival;
                irq_wait_events(mark, 1, 20000, ok);
                if (irq_rises == rises || !ok) begin
                    $sformat(message, "round %0d: %0d irq rises and %0d events after the faults", round,
                             irq_rises - rises, irq_events(0) - mark);
                    error(message);
                end else begin
                    rise    = irq_rise_time[rises % IRQ_LOG];
                    arrival = irq_event_time(mark);
                    $sformat(message, "round %0d: header at %0.0f ns, irq rise at %0.0f, closing word at %0.0f, event at %0.0f ns after the MEM_READ, wait %0.1f ns",
                             round, header - sent, rise - sent, closing - sent, arrival - sent, arrival - rise);
                    note(message);
                    if (rise < header || rise > closing - 1000.0)
                        error("irq did not rise inside the MEM_READ response, so the case was not reached");
                    irq_order_check(rise, arrival, 0);
                    if (arrival < closing || arrival > closing + 100.0) begin
                        $sformat(message, "round %0d: the event arrived %0.1f ns after the closing word, expected 0 to 100 ns",
                                 round, arrival - closing);
                        error(message);
                    end
                end
                irq_expect_events(mark, 1, "faults during a 256-chunk MEM_READ");
                engine_wait_done(0, 400000);
                faults_check(1'b0);
                host_reg_write(R_IRQ_ENABLE, 32'h0);
            end
        end
    endtask

    // ========================================================================
    // irq_event_read_load
    // ========================================================================

    // Engines 1 to 5 load both channels while the host reads 16 chunks at a
    // time. Engine 0 faults on one page in 16, and each event is served by
    // draining the queue, so the next fault raises irq again.
    task test_irq_event_read_load;
        integer    reads;
        integer    k;
        integer    mark;
        integer    rises;
        integer    served;
        integer    inside_count;
        real       wait_max;
        real       wait_sum;
        real       header;
        real       closing;
        real       last_event;
        real       last_header;
        real       last_closing;
        real       rise;
        real       arrival;
        integer    placed;
        reg [47:0] frame;
        reg        ok;
        begin
            reads  = long_run ? 100 : 8;
            placed = long_run ? 8 : 2;
            irq_begin;
            u_usb.tx_stall_percent = 0;
            irq_area_write(64);

            load_start(1, 5, 8'h5A, 5'd8);
            engine_context(0);
            engine_pages(0, engine_va(0), 15, 16'h2C00, frame);
            tables_flush;
            ref_sync;
            engine_program(0, engine_va(0), 32'h10000, 32'h1000, 8'd63, 8'h00, engine_user(0), 4'd0, 4'd1,
                           5'd1, 32'd0, 16'h2C00);
            host_reg_write(R_IRQ_ENABLE, 32'h1);
            engine_start(0);

            mark     = irq_events(0);
            rises    = irq_rises;
            served   = 0;
            inside_count = 0;
            wait_max = 0.0;
            wait_sum = 0.0;
            last_event   = $realtime;
            last_header  = 0.0;
            last_closing = 0.0;
            for (k = 0; k < reads; k = k + 1) begin
                host_mem_read(IRQ_READ_AREA + 48'h400 * (k % 4), 16, 4'd0);
                header  = u_usb.header_arrival;
                closing = u_usb.last_arrival;
                irq_poll;

                // each event against the first rise after the event before it
                while (irq_events(0) - mark > served) begin
                    while (irq_rises - rises > 0 && irq_rise_time[rises % IRQ_LOG] < last_event) rises = rises + 1;
                    arrival = irq_event_time(mark + served);
                    if (irq_rises - rises == 0 || irq_rise_time[rises % IRQ_LOG] > arrival) begin
                        $sformat(message, "event %0d arrived with no irq rise before it", served);
                        error(message);
                    end else begin
                        rise = irq_rise_time[rises % IRQ_LOG];
                        irq_order_check(rise, arrival, served);
                        $sformat(message, "event %0d: irq rose %0.1f ns before the header of read %0d, event %0.1f ns after the rise",
                                 served, header - rise, k, arrival - rise);
                        note(message);
                        if ((rise > header && rise < closing) || (rise > last_header && rise < last_closing))
                            inside_count = inside_count + 1;
                        if (arrival - rise > wait_max) wait_max = arrival - rise;
                        wait_sum = wait_sum + (arrival - rise);
                        if (arrival - rise > irq_bound_ns) begin
                            $sformat(message, "event %0d waited %0.1f ns after irq rose, above %0.1f ns",
                                     served, arrival - rise, irq_bound_ns);
                            error(message);
                        end
                        rises = rises + 1;
                    end
                    last_event = arrival;
                    served = served + 1;
                    faults_check(1'b0);
                end
                last_header  = header;
                last_closing = closing;
            end
            engine_stop(0);
            engine_wait_idle(0, 200000);
            irq_poll;
            $sformat(message, "%0d reads, %0d events, %0d rises inside a response, wait longest %0.1f ns, mean %0.1f ns",
                     reads, served, inside_count, wait_max, served == 0 ? 0.0 : wait_sum / served);
            note(message);
            if (served == 0) error("no event was served, so no fault rose during the reads");
            faults_check(1'b0);

            // Placed rises: one record is held at the handover and let go
            // once the device has taken the header and the first data word of
            // a read, so the event waits for nearly all of the response.
            engine_directed_mode(0, 16'h2C00);
            wait_max = 0.0;
            for (k = 0; k < placed; k = k + 1) begin
                irq_handover_cut(1'b1);
                irq_stream_fault(k[3:0]);
                mark  = irq_events(0);
                rises = irq_rises;
                irq_release_words = u_usb.words_up + 2 + 100 * (k % 2);
                irq_release_armed = 1'b1;
                host_mem_read(IRQ_READ_AREA + 48'h400 * (k % 4), 16, 4'd0);
                header  = u_usb.header_arrival;
                closing = u_usb.last_arrival;
                irq_wait_events(mark, 1, 20000, ok);
                if (irq_release_armed) begin
                    irq_release_armed = 1'b0;
                    irq_handover_cut(1'b0);
                end
                if (!ok || irq_rises == rises) begin
                    $sformat(message, "placed rise %0d: %0d rises and %0d events", k, irq_rises - rises,
                             irq_events(0) - mark);
                    error(message);
                end else begin
                    rise    = irq_rise_time[rises % IRQ_LOG];
                    arrival = irq_event_time(mark);
                    irq_order_check(rise, arrival, k);
                    $sformat(message, "placed rise %0d: %0.1f ns after the header, event %0.1f ns after the closing word, wait %0.1f ns",
                             k, rise - header, arrival - closing, arrival - rise);
                    note(message);
                    if (rise < header || rise > closing)
                        error("the placed rise fell outside the response, so the case was not reached");
                    if (arrival < closing)
                        error("the event arrived before the closing word of the response it rose in");
                    if (arrival - rise > irq_bound_ns) begin
                        $sformat(message, "placed rise %0d: the event waited %0.1f ns, above %0.1f ns", k,
                                 arrival - rise, irq_bound_ns);
                        error(message);
                    end
                    if (arrival - rise > wait_max) wait_max = arrival - rise;
                end
                irq_expect_events(mark, 1, "placed rise");
                faults_check(1'b0);
            end
            $sformat(message, "%0d placed rises inside 16-chunk responses, longest wait %0.1f ns against %0.1f ns",
                     placed, wait_max, irq_bound_ns);
            note(message);
            load_stop(1, 5);
            host_reg_write(R_IRQ_ENABLE, 32'h0);
        end
    endtask

    // ========================================================================
    // irq_coalesce
    // ========================================================================

    // The device takes no word while three rising edges are made, and one
    // event arrives once it takes words again.
    task test_irq_coalesce;
        integer    k;
        integer    mark;
        integer    rises;
        reg [15:0] tag;
        reg [31:0] header;
        begin
            irq_begin;
            invalidate(2'd0, 4'd0, 48'd0);
            irq_status_expect(4'h8, 4'h0, "invalidation done");

            mark  = irq_events(0);
            rises = irq_rises;
            usb_acquire;
            u_usb.tx_hold = 1'b1;
            tag = usb_tag;
            for (k = 0; k < 5; k = k + 1) begin
                u_usb.send_word({OP_REG_WRITE, 4'd0, 8'd0, tag + k[15:0]});
                u_usb.send_word({12'd0, R_IRQ_ENABLE});
                u_usb.send_word(k % 2 == 0 ? 32'h8 : 32'h0);
            end
            usb_tag = tag + 16'd4;
            wait_ns(20000);
            $sformat(message, "%0d irq rises while the device took nothing", irq_rises - rises);
            note(message);
            if (irq_rises - rises != 3)
                error("the five writes did not all run while the device took nothing");
            u_usb.tx_hold = 1'b0;
            for (k = 0; k < 5; k = k + 1) begin
                u_usb.receive_header(header);
                if (header != {OP_REG_WRITE, 4'd0, 8'd0, tag + k[15:0]}) begin
                    $sformat(message, "IRQ_ENABLE write %0d answered %h", k, header);
                    error(message);
                end
            end
            usb_release;
            irq_expect_events(mark, planted("irq_no_coalesce") ? 3 : 1, "three rises while the device took nothing");
            irq_status_expect(4'h8, 4'h8, "after the writes");
            host_reg_write(R_IRQ_STATUS, 32'h8);
            host_reg_write(R_IRQ_ENABLE, 32'h0);
        end
    endtask

    // ========================================================================
    // irq_rearm
    // ========================================================================

    // A fault that rises after the handler read IRQ_STATUS, while irq is
    // high, gives no event until the rearm, and then exactly one.
    task test_irq_rearm;
        integer    mark;
        reg [31:0] status;
        begin
            irq_begin;
            engine_directed_mode(0, 16'h1A00);
            host_reg_write(R_IRQ_ENABLE, 32'hF);
            mark = irq_events(0);
            invalidate(2'd0, 4'd0, 48'd0);
            irq_expect_events(mark, 1, "invalidation done");

            // handler pass: the fault rises after the status read
            host_reg_read(R_IRQ_STATUS, status);
            if (status != 32'h8) begin
                $sformat(message, "IRQ_STATUS reads %h in the handler, expected 8", status);
                error(message);
            end
            mark = irq_events(0);
            irq_stream_fault(4'd3);
            irq_expect_events(mark, 0, "fault while irq is high");
            host_reg_write(R_IRQ_STATUS, status & 32'hE);
            irq_status_expect(4'h1, 4'hF, "before the rearm");
            mark = irq_events(0);
            if (!planted("irq_no_rearm")) host_reg_write(R_IRQ_ENABLE, 32'h0);
            host_reg_write(R_IRQ_ENABLE, 32'hF);
            irq_expect_events(mark, 1, "rearm with the fault still held");

            // next pass serves the fault, and its rearm gives nothing
            faults_check(1'b0);
            mark = irq_events(0);
            host_reg_write(R_IRQ_ENABLE, 32'h0);
            host_reg_write(R_IRQ_ENABLE, 32'hF);
            irq_expect_events(mark, 0, "rearm with no cause");
            irq_status_expect(4'h0, 4'hF, "served");
            host_reg_write(R_IRQ_ENABLE, 32'h0);
        end
    endtask

    // ========================================================================
    // irq_fault_storm
    // ========================================================================

    // Engine 0 faults without pause. Each handler pass pops at most the
    // records that FQ_STATUS showed at its start, clears the sticky bits it
    // read and rearms, so it returns and the next event follows. The port is
    // then decoupled, and once the queue is drained the events stop.
    // +plant=irq_drain_all drains until FQ_STATUS reads 0 instead.
    localparam IRQ_PASS_LIMIT_NS = 200000;

    task irq_handler_pass(output integer popped, output integer held_after, output real took);
        reg [31:0] status;
        reg [31:0] queue;
        reg [31:0] word0;
        integer    shown;
        integer    guard;
        real       start;
        begin
            start = $realtime;
            host_reg_read(R_IRQ_STATUS, status);
            host_reg_read(R_FQ_STATUS, queue);
            shown  = queue[5:0];
            popped = 0;
            guard  = 0;
            while ((popped < shown || (planted("irq_drain_all") && queue[5:0] != 0)) && guard < 400) begin
                host_reg_read(R_FQ_WORD0, word0);
                if (word0[31] && (word0[3:0] != F_STREAM || word0[6:4] != 3'd2)) begin
                    $sformat(message, "storm record %h is not a STREAM fault of port 2", word0);
                    error(message);
                end
                host_reg_write(R_FQ_POP, 32'd0);
                popped = popped + 1;
                guard  = guard + 1;
                if (planted("irq_drain_all")) host_reg_read(R_FQ_STATUS, queue);
            end
            host_reg_write(R_IRQ_STATUS, status & 32'hE);
            host_reg_write(R_IRQ_ENABLE, 32'h0);
            host_reg_write(R_IRQ_ENABLE, 32'hF);
            host_reg_read(R_FQ_STATUS, queue);
            held_after = queue[5:0];
            took = $realtime - start;
            if (popped > shown) begin
                $sformat(message, "the handler popped %0d records, more than the %0d FQ_STATUS showed at its start",
                         popped, shown);
                error(message);
            end
            if (took > IRQ_PASS_LIMIT_NS) begin
                $sformat(message, "a handler pass took %0.1f ns, above %0d ns", took, IRQ_PASS_LIMIT_NS);
                error(message);
            end
        end
    endtask

    task test_irq_fault_storm;
        integer    pass;
        integer    passes;
        integer    mark;
        integer    popped;
        integer    held;
        integer    storm_left;
        integer    left;
        reg [31:0] status;
        reg [31:0] queue;
        reg        ok;
        real       took;
        real       sent;
        begin
            passes = long_run ? 16 : 4;
            irq_begin;
            irq_trimmed   = 0;
            irq_trim_port = 2;
            irq_trim_on   = 1'b1;
            engine_program(0, engine_va(0), 32'h1000, 32'h40, 8'd0, 8'h00, IRQ_NO_STREAM, 4'd0, 4'd4, 5'd16,
                           32'd0, 16'h1A00);
            host_reg_write(R_IRQ_ENABLE, 32'hF);
            mark = irq_events(0);
            engine_start(0);

            storm_left = 0;
            for (pass = 0; pass < passes; pass = pass + 1) begin
                irq_wait_events(mark, 1, 50000, ok);
                if (!ok) begin
                    $sformat(message, "no event before handler pass %0d", pass);
                    error(message);
                end
                mark = irq_events(0);
                irq_handler_pass(popped, held, took);
                if (held != 0) storm_left = storm_left + 1;
                $sformat(message, "pass %0d popped %0d records in %0.1f ns, %0d held after it", pass, popped,
                         took, held);
                note(message);
            end
            if (storm_left == 0)
                error("the queue was empty after every pass, so the faults did not outrun the handler");

            // decouple the faulting port, then a last pass must leave nothing
            irq_wait_events(mark, 1, 50000, ok);
            if (!ok) error("no event after the last storm pass");
            sent = $realtime;
            port_write(2, 8'h00, 32'h1);
            port_blocked[2] = 1'b1;
            status = 32'd0;
            while (!status[0] && $realtime - sent < 100000.0) port_read(2, 8'h04, status);
            if (!status[0] || !status[2]) begin
                $sformat(message, "port 2 not drained and decoupled (PORT_STATUS %h)", status);
                error(message);
            end
            abandon_port(2);
            engine_abandon(0);
            wait_ns(2000);
            mark = irq_events(0);
            irq_handler_pass(popped, held, took);
            queue = 32'd1;
            while (queue[5:0] != 0) begin
                host_reg_read(R_FQ_STATUS, queue);
                if (queue[5:0] != 0) host_reg_write(R_FQ_POP, 32'd0);
            end
            host_reg_read(R_IRQ_STATUS, status);
            host_reg_write(R_IRQ_STATUS, status & 32'hE);
            mark = irq_events(0);
            host_reg_write(R_IRQ_ENABLE, 32'h0);
            host_reg_write(R_IRQ_ENABLE, 32'hF);
            irq_expect_events(mark, 0, "rearm after the decouple and the last drain");
            wait_ns(10000);
            irq_expect_events(mark, 0, "10 us after the decouple and the last drain");
            irq_status_expect(4'h0, 4'hF, "port decoupled and queue drained");

            irq_trim_on = 1'b0;
            irq_expected_clear(left);
            faults_reset;
            $sformat(message, "%0d storm records counted off the monitor's list", irq_trimmed + left);
            note(message);

            // recouple, and clear FQ_STATUS.dropped with the core reset
            port_blocked[2] = 1'b0;
            port_write(2, 8'h00, 32'h0);
            board_reset;
            irq_begin;
        end
    endtask

    // ========================================================================
    // irq_usb_reset
    // ========================================================================

    // USB_RESET sent alone with D = 20; the host sends its next packet D + 10
    // core cycles after the response header, as rule 6 of the bridge reset
    // allows, and the first word after the reset must be the event while irq
    // is high, and the packet's response otherwise.
    task irq_usb_reset_first(input expect_event, input [8*40-1:0] what);
        reg [15:0] tag;
        reg [31:0] word;
        reg        ok;
        integer    mark;
        begin
            usb_acquire;
            tag = usb_tag;
            u_usb.send_word({OP_REG_WRITE, 4'd0, 8'd0, tag});
            u_usb.send_word({12'd0, R_USB_RESET});
            u_usb.send_word({1'b1, 15'd0, 16'd20});
            raw_expect({OP_REG_WRITE, 4'd0, 8'd0, tag}, "the USB_RESET write", 10000);
            wait_ns(32 * 20);
            usb_tag = tag + 16'd1;
            u_usb.send_word({OP_NOP, 4'd0, 8'd0, usb_tag});
            raw_receive(word, ok, 20000);
            if (!ok) begin
                $sformat(message, "%0s: no word after the usb reset", what);
                error(message);
            end else if (expect_event) begin
                if (word != IRQ_EVENT) begin
                    $sformat(message, "%0s: first word after the usb reset is %h, expected the event word", what, word);
                    error(message);
                end
                raw_receive(word, ok, 20000);
            end
            if (ok && word != {OP_NOP, 4'd0, 8'd0, usb_tag}) begin
                $sformat(message, "%0s: word %h where the NOP response was due", what, word);
                error(message);
            end
            usb_release;
            mark = irq_events(0);
            irq_expect_events(mark, 0, what);
        end
    endtask

    task test_irq_usb_reset;
        integer    mark;
        reg [31:0] value;
        begin
            irq_begin;

            // irq low: the first word is the response
            irq_usb_reset_first(1'b0, "usb reset with irq low");

            // irq high across the reset
            invalidate(2'd0, 4'd0, 48'd0);
            mark = irq_events(0);
            host_reg_write(R_IRQ_ENABLE, 32'h8);
            irq_expect_events(mark, 1, "invalidation done enabled");
            irq_usb_reset_first(!planted("irq_reset_no_event"), "usb reset with irq high");
            host_reg_read(R_USB_RESET, value);
            if (value[8] || value[7:0] != 8'd2) begin
                $sformat(message, "USB_RESET reads %h after two resets", value);
                error(message);
            end

            // irq high, the host idle through the reset: the event comes alone
            mark = irq_events(0);
            usb_reset_idle(16'd20);
            irq_poll;
            if (irq_events(0) - mark != 1) begin
                $sformat(message, "%0d event words after an idle usb reset with irq high, expected 1",
                         irq_events(0) - mark);
                error(message);
            end
            irq_status_expect(4'h8, 4'h8, "after the usb resets");
            host_reg_write(R_IRQ_STATUS, 32'h8);
            host_reg_write(R_IRQ_ENABLE, 32'h0);
        end
    endtask

    // ========================================================================
    // irq_core_reset
    // ========================================================================

    // Every cause set and enabled, then the board reset, which holds the core
    // reset: irq low, both registers 0, and no event after it.
    task test_irq_core_reset;
        integer    mark;
        integer    left;
        reg [31:0] lost;
        begin
            irq_begin;
            engine_directed_mode(0, 16'h1A00);
            invalidate(2'd0, 4'd0, 48'd0);
            irq_handover_cut(1'b1);
            irq_stream_faults(8, 5'd4);
            wait_ns(1000);
            irq_handover_cut(1'b0);
            irq_stream_faults(40, 5'd4);
            counter_read(2, 8'h14, lost);
            if (lost == 0) error("no record was lost, so the lost cause was not set");
            mark = irq_events(0);
            host_reg_write(R_IRQ_ENABLE, 32'hF);
            irq_expect_events(mark, 1, "every cause enabled");
            irq_status_expect(4'hF, 4'hF, "every cause set");
            faults_reset;
            irq_expected_clear(left);

            mark = irq_events(0);
            board_reset;
            irq_begin;
            if (probe_irq !== 1'b0) error("irq not low after the core reset");
            irq_status_expect(planted("irq_core_kept") ? 4'hF : 4'h0, 4'h0, "after the core reset");
            wait_ns(10000);
            irq_expect_events(mark, 0, "after the core reset");

            // the enable is 0 indeed: a new cause gives no event
            invalidate(2'd0, 4'd0, 48'd0);
            irq_expect_events(mark, 0, "invalidation done after the core reset");
            irq_status_expect(4'h8, 4'h0, "invalidation done after the core reset");
            host_reg_write(R_IRQ_STATUS, 32'h8);
        end
    endtask
