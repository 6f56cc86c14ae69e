// ----------------------------------------------------------------------------
// tb_tests_link_fetch.vh  Link WRITE beats held at the tenant port
// ----------------------------------------------------------------------------

    // ========================================================================
    // W channel hold of link 0
    // ========================================================================

    // The hold forces both ends of port 0's W channel, so neither the link
    // nor the port sees a handshake while it lasts. Each forced value also
    // reads fetch_tick, which changes just after every rising edge, because a
    // forced expression is updated in Verilator only when a bench operand of
    // it changes. +plant=fetch_hold_one_end holds only the link's end, so the
    // port takes the beat that the link still offers and then takes it again.
    reg  [1:0]  fetch_tick;
    reg         fetch_on;
    integer     fetch_hold_at;       // beat index, -2 for the last beat, -1 none
    integer     fetch_hold_cycles;
    integer     fetch_hold_left;
    reg         fetch_hold_done;
    integer     fetch_holds;
    reg  [63:0] fetch_first_end;     // end of the first hold since it was cleared
    integer     fetch_beat;
    reg  [7:0]  fetch_aw_len [0:15];
    integer     fetch_aw_head;
    integer     fetch_aw_tail;

    initial begin
        fetch_tick        = 2'd0;
        fetch_on          = 1'b0;
        fetch_hold_at     = -1;
        fetch_hold_cycles = 0;
        fetch_hold_left   = 0;
        fetch_hold_done   = 1'b0;
        fetch_holds       = 0;
        fetch_first_end   = 64'd0;
        fetch_beat        = 0;
        fetch_aw_head     = 0;
        fetch_aw_tail     = 0;
    end

    function fetch_beat_due(input integer unused);
        begin
            if (fetch_aw_head == fetch_aw_tail || fetch_hold_at == -1)
                fetch_beat_due = 1'b0;
            else if (fetch_hold_at == -2)
                fetch_beat_due = fetch_beat == fetch_aw_len[fetch_aw_head % 16];
            else
                fetch_beat_due = fetch_beat == fetch_hold_at;
        end
    endfunction

    // Handshakes are taken at the edge, and a hold starts just after it,
    // when the beat to hold is offered.
    always @(posedge core_clk) begin
        if (fetch_on) begin
            if (probe_awvalid[0] && probe_awready[0]) begin
                fetch_aw_len[fetch_aw_tail % 16] = probe_awlen[7:0];
                fetch_aw_tail = fetch_aw_tail + 1;
            end
            if (probe_wvalid[0] && probe_wready[0]) begin
                fetch_hold_done = 1'b0;
                if (probe_wlast[0]) begin
                    fetch_beat    = 0;
                    fetch_aw_head = fetch_aw_head + 1;
                end else begin
                    fetch_beat = fetch_beat + 1;
                end
            end
            if (fetch_hold_left == 1 && fetch_first_end == 64'd0) fetch_first_end = $time;
            if (fetch_hold_left > 0) fetch_hold_left = fetch_hold_left - 1;
        end
        #1;
        fetch_tick = fetch_tick ^ 2'd1;
        if (fetch_on && fetch_hold_left == 0 && !fetch_hold_done && probe_wvalid[0] && fetch_beat_due(0)) begin
            fetch_hold_left = fetch_hold_cycles;
            fetch_hold_done = 1'b1;
            fetch_holds     = fetch_holds + 1;
        end
        probe_w0_hold = fetch_hold_left > 0;
    end

    // Port 0's s_wvalid is also driven by the DECERR record test of link 0.
    // A second force statement on the net broke this hold in Verilator, so
    // both go through port0_wvalid_force, which gives the record test's
    // value while port0_wvalid_tenant is set.
    reg port0_wvalid_tenant;
    reg port0_wvalid_value;

    initial begin
        port0_wvalid_tenant = 1'b0;
        port0_wvalid_value  = 1'b0;
    end

    task port0_wvalid_force(input on);
        begin
            if (on)
                force `TB_SUBSYSTEM.g_port[0].u_port.s_wvalid =
                    port0_wvalid_tenant ? port0_wvalid_value
                                        : dut.u_rgmii0.u_framing.u_executor.m_wvalid & !probe_w0_hold &
                                          (fetch_tick != 2'd3);
            else
                release `TB_SUBSYSTEM.g_port[0].u_port.s_wvalid;
        end
    endtask

    task fetch_forces_on;
        begin
            fetch_aw_head   = 0;
            fetch_aw_tail   = 0;
            fetch_beat      = 0;
            fetch_hold_left = 0;
            fetch_hold_done = 1'b0;
            @(posedge core_clk);
            #2;
            force dut.u_rgmii0.u_framing.u_executor.m_wready =
                `TB_SUBSYSTEM.g_port[0].u_port.s_wready & !probe_w0_hold & (fetch_tick != 2'd3);
            if (!planted("fetch_hold_one_end"))
                port0_wvalid_force(1'b1);
            fetch_on = 1'b1;
        end
    endtask

    task fetch_forces_off;
        begin
            fetch_hold_at = -1;
            wait (!probe_w0_hold);
            @(posedge core_clk);
            #2;
            fetch_on = 1'b0;
            release dut.u_rgmii0.u_framing.u_executor.m_wready;
            port0_wvalid_force(1'b0);
        end
    endtask

    // ========================================================================
    // READ data against the WRITE it must return
    // ========================================================================

    // fetch_source[s] names the WRITE whose data every word of READ s must
    // return, or is -1 for a READ that only the monitor checks.
    integer fetch_source [0:PEER_OPS-1];
    integer fetch_reads_checked;
    reg     fetch_check_on;

    initial begin
        fetch_check_on      = 1'b0;
        fetch_reads_checked = 0;
    end

    task fetch_reply_check;
        integer    s;
        integer    k;
        reg [47:0] va;
        begin
            s = u_peer0.reply_serial;
            if (!u_peer0.op_write_kind[s] && fetch_source[s] >= 0) begin
                if (u_peer0.reply_status != 4'd0) begin
                    $sformat(message, "READ %0d of WRITE %0d's range answered status %0d", s, fetch_source[s],
                             u_peer0.reply_status);
                    error(message);
                end else begin
                    for (k = 0; k < u_peer0.op_length[s] / 8; k = k + 1) begin
                        va = u_peer0.op_va[s] + 8 * k;
                        if (u_peer0.reply_data[k] != link_word(0, fetch_source[s], va)) begin
                            $sformat(message, "READ %0d word %0d at %h: %h, WRITE %0d wrote %h", s, k, va,
                                     u_peer0.reply_data[k], fetch_source[s], link_word(0, fetch_source[s], va));
                            error(message);
                            k = 1024;
                        end
                    end
                    fetch_reads_checked = fetch_reads_checked + 1;
                end
            end
        end
    endtask

    always @(peer0_replies) if (monitor_enable && fetch_check_on) fetch_reply_check;

    // ========================================================================
    // link_write_fetch
    // ========================================================================

    // An unaligned 1 KB WRITE goes out with the next operation right behind
    // it, while port 0's W channel is held on one beat of every WRITE: beat
    // 0 for 80 cycles, a middle beat, the last beat, and beats 1 to 10
    // cycles long across a run of pairs. The next operation is a READ of the
    // same range, a READ of another page or a second WRITE. Every W beat must
    // carry its frame's word (exec_w), every READ of a WRITE's range must
    // return that WRITE's data, every other READ must match the shadow
    // memory, and each word must hold its last WRITE at the end. A long hold
    // of beat 0 must last until the next frame has reached the FPGA, because
    // that is where a fetch can meet the held beat. Once the test has an
    // error, the pairs left are skipped.
    task fetch_pair(input [47:0] write_va, input integer next_kind, input [47:0] next_va,
                    input integer hold_at, input integer hold_cycles);
        integer    write_serial;
        integer    next_serial;
        integer    check_serial;
        reg [63:0] arrived;
        if (test_errors == 0) begin
            fetch_hold_at     = hold_at;
            fetch_hold_cycles = hold_cycles;
            fetch_first_end   = 64'd0;
            link_queue(0, 1'b1, write_va, 16'd1024, write_serial);
            fetch_source[write_serial] = -1;
            if (next_kind == 0) begin
                link_queue(0, 1'b0, write_va, 16'd1024, next_serial);
                fetch_source[next_serial] = write_serial;
            end else if (next_kind == 1) begin
                link_queue(0, 1'b0, next_va, 16'd1024, next_serial);
                fetch_source[next_serial] = -1;
                link_queue(0, 1'b0, write_va, 16'd1024, check_serial);
                fetch_source[check_serial] = write_serial;
            end else begin
                link_queue(0, 1'b1, next_va, 16'd1024, next_serial);
                fetch_source[next_serial] = -1;
                link_queue(0, 1'b0, write_va, 16'd1024, check_serial);
                fetch_source[check_serial] = write_serial;
                link_queue(0, 1'b0, next_va, 16'd1024, check_serial);
                fetch_source[check_serial] = next_serial;
            end
            link_wait_idle(0, 400000);

            // A READ frame takes 0.67 us on the wire and a 1 KB WRITE 8.6 us,
            // and the receive path up to 0.3 us more.
            arrived = u_peer0.op_sent_ns[next_serial] + (next_kind == 2 ? 64'd8900 : 64'd1000);
            if (hold_at == 0 && hold_cycles >= 80 && (fetch_first_end == 64'd0 || arrived > fetch_first_end)) begin
                $sformat(message, "beat 0 of WRITE %0d was released at %0d ns, before operation %0d arrived at %0d ns",
                         write_serial, fetch_first_end, next_serial, arrived);
                error(message);
            end
        end
    endtask

    task test_link_write_fetch;
        integer    i;
        integer    pairs;
        integer    holds_before;
        reg [47:0] base;
        reg        ok;
        begin
            pairs = long_run ? 40 : 10;
            link_begin(4, 0, ok);
            if (ok) begin
                base = link_va(0);
                fetch_forces_on;
                fetch_check_on      = 1'b1;
                fetch_reads_checked = 0;
                holds_before        = fetch_holds;

                fetch_pair(base + 48'h01F8, 0, 48'd0, 0, 80);
                fetch_pair(base + 48'h0208, 1, base + 48'h2100, 0, 80);
                fetch_pair(base + 48'h10F8, 2, base + 48'h19F8, 64, 10);
                fetch_pair(base + 48'h33F8, 1, base + 48'h2808, -2, 10);
                fetch_pair(base + 48'h2BF0, 2, base + 48'h0A08, 0, 480);
                for (i = 0; i < pairs; i = i + 1)
                    fetch_pair(base + 48'h1000 * (i % 4) + 8 * (1 + (i * 41) % 380), i % 3,
                               base + 48'h1000 * ((i + 2) % 4) + 8 * ((i * 23) % 300),
                               (i * 13) % 128, 1 + i % 10);

                fetch_forces_off;
                fetch_check_on = 1'b0;
                $sformat(message, "%0d W holds, %0d READs checked against the WRITE of their range",
                         fetch_holds - holds_before, fetch_reads_checked);
                note(message);
                if (fetch_holds - holds_before != 7 + pairs + pairs / 3) begin
                    $sformat(message, "%0d W holds for %0d WRITEs", fetch_holds - holds_before, 7 + pairs + pairs / 3);
                    error(message);
                end
                if (fetch_reads_checked != 7 + pairs + pairs / 3) begin
                    $sformat(message, "%0d READs of a WRITE's range checked, %0d expected", fetch_reads_checked,
                             7 + pairs + pairs / 3);
                    error(message);
                end
                link_final(0, 1'b1);
            end
        end
    endtask
