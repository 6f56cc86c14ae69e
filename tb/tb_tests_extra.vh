// ----------------------------------------------------------------------------
// tb_tests_extra.vh  Transmit release, random link mix and host read status
// ----------------------------------------------------------------------------

    // ========================================================================
    // txc_reset_release
    // ========================================================================

    wire [1:0]  probe_tx_hold   = dut.rgmii_tx_hold;
    wire [1:0]  probe_tx_valid  = {dut.u_rgmii1.tx_valid, dut.u_rgmii0.tx_valid};
    wire [1:0]  probe_tx_ready  = {dut.u_rgmii1.tx_ready, dut.u_rgmii0.tx_ready};
    wire [1:0]  probe_tx_active = {dut.u_rgmii1.tx_active, dut.u_rgmii0.tx_active};

    // One link at a time is held. Its pins are watched from one eth_tx cycle
    // after its transmit reset asserts, past the pad delay of the output
    // cells, until RGMII_CTRL bit 3 clears. The other link's TXC is watched
    // for gaps over the same window.
    reg         release_watch;
    integer     release_link;
    reg         release_pins_on;
    integer     release_pin_errors;
    real        release_other_last;
    real        release_other_gap;
    real        release_clear_time;
    real        release_domain_time;
    real        release_txc_time;
    real        release_active_time;
    real        release_offer_time;
    real        release_taken_time;
    reg         release_cut;
    reg         release_dropped;
    reg         release_kept;
    integer     release_frames;
    integer     release_good;

    initial begin
        release_watch   = 1'b0;
        release_pins_on = 1'b0;
        release_link    = 0;
    end

    task release_arm(input integer link);
        begin
            release_link        = link;
            release_pins_on     = 1'b0;
            release_pin_errors  = 0;
            release_other_gap   = 0.0;
            release_clear_time  = -1.0;
            release_domain_time = -1.0;
            release_txc_time    = -1.0;
            release_active_time = -1.0;
            release_offer_time  = -1.0;
            release_taken_time  = -1.0;
            release_cut         = 1'b0;
            release_dropped     = 1'b0;
            release_kept        = 1'b0;
            release_watch       = 1'b1;
        end
    endtask

    function tx_pins_low(input integer link);
        tx_pins_low = (link == 0) ? (rgmii0_txc === 1'b0 && rgmii0_tx_ctl === 1'b0 && rgmii0_txd === 4'd0)
                                  : (rgmii1_txc === 1'b0 && rgmii1_tx_ctl === 1'b0 && rgmii1_txd === 4'd0);
    endfunction

    task release_asserted(input integer link);
        begin
            release_cut         = tx_in_frame[link];
            #(ETH_TX_NS);
            if (!tx_pins_low(link)) release_pin_errors = release_pin_errors + 1;
            release_other_last = $realtime;
            release_pins_on    = 1'b1;
        end
    endtask

    task release_cleared(input integer link);
        begin
            if (release_pins_on) begin
                if (!tx_pins_low(link)) release_pin_errors = release_pin_errors + 1;
                if ($realtime - release_other_last > release_other_gap)
                    release_other_gap = $realtime - release_other_last;
            end
            release_pins_on    = 1'b0;
            release_clear_time = $realtime;
            release_frames     = tx_frames[link];
            release_good       = tx_good[link];
            release_kept       = probe_replay_kept[link];
        end
    endtask

    // The core side of the transmit FIFO after the reset ends: the cycle in
    // which it is active again, the framing's first offer, and the cycle in
    // which that word is taken. An offer must stay until it is taken.
    task release_ended(input integer link);
        integer cycles;
        begin
            release_domain_time = $realtime;
            cycles = 0;
            while (release_taken_time < 0.0 && cycles < 1000) begin
                @(posedge core_clk);
                cycles = cycles + 1;
                if (probe_tx_active[link] && release_active_time < 0.0) release_active_time = $realtime;
                if (!probe_tx_valid[link] && release_offer_time >= 0.0) release_dropped = 1'b1;
                if (probe_tx_valid[link] && release_offer_time < 0.0) release_offer_time = $realtime;
                if (probe_tx_valid[link] && probe_tx_ready[link]) release_taken_time = $realtime;
            end
        end
    endtask

    task release_txc_edge(input integer link);
        if (link == release_link) begin
            if (release_clear_time >= 0.0 && release_txc_time < 0.0) release_txc_time = $realtime;
        end else if (release_pins_on) begin
            if ($realtime - release_other_last > release_other_gap)
                release_other_gap = $realtime - release_other_last;
            release_other_last = $realtime;
        end
    endtask

    always @(negedge probe_eth_tx_rst_n[0]) if (release_watch && release_link == 0) release_asserted(0);
    always @(negedge probe_eth_tx_rst_n[1]) if (release_watch && release_link == 1) release_asserted(1);
    always @(negedge probe_tx_hold[0]) if (release_watch && release_link == 0) release_cleared(0);
    always @(negedge probe_tx_hold[1]) if (release_watch && release_link == 1) release_cleared(1);
    always @(posedge probe_eth_tx_rst_n[0]) if (release_watch && release_link == 0) release_ended(0);
    always @(posedge probe_eth_tx_rst_n[1]) if (release_watch && release_link == 1) release_ended(1);

    always @(rgmii0_txc or rgmii0_tx_ctl or rgmii0_txd)
        if (release_pins_on && release_link == 0) release_pin_errors = release_pin_errors + 1;
    always @(rgmii1_txc or rgmii1_tx_ctl or rgmii1_txd)
        if (release_pins_on && release_link == 1) release_pin_errors = release_pin_errors + 1;
    always @(rgmii0_txc) if (release_watch) release_txc_edge(0);
    always @(rgmii1_txc) if (release_watch) release_txc_edge(1);

    // Both links carry 1 KB operations, mostly READs so that the FPGA's
    // transmitters are busy, while the six engines run, at the weights of
    // link_full_rate so that no peer meets its replay timeout. Each round sets
    // RGMII_CTRL bit 3 of one link just after a frame starts on its pins,
    // holds it, and clears it. The held link's TXC, TX_CTL and TXD stay low
    // while the other link's TXC runs on. After the clear, the first word
    // offered to the transmit FIFO is held until it is taken, and the first
    // frame on the pins is whole and good. The session goes on and no
    // operation is lost.
    //
    // The documents give TXC's restart only after PLL B lock, not after a
    // transmit hold, so the restart time is reported and bounded only by the
    // 20 us that link_tx_hold allows for the domain to leave reset. The
    // framing offers nothing until the FIFO is active again, so an offer in
    // the first cycle after this reset is left to the MAC unit bench.
    task test_txc_reset_release;
        integer    round;
        integer    rounds;
        integer    link;
        integer    engine;
        integer    hold_ns;
        integer    frames;
        integer    cuts;
        integer    syncs   [0:1];
        integer    failed  [0:1];
        reg [7:0]  session [0:1];
        reg [19:0] control_address;
        reg [31:0] control;
        reg [31:0] replays_before;
        reg [31:0] replays_after;
        reg [63:0] start;
        real       first_end;
        reg        ok;
        begin
            rounds  = long_run ? 8 : 2;
            hold_ns = 10000;
            cuts    = 0;
            tx_decoder_clear;
            tx_decode_on = 1'b1;
            link_begin(16, 16, ok);
            if (ok) begin
                link_weights(84, 10);
                load_start(0, 5, 8'h5A, 5'd8);
                for (link = 0; link < 2; link = link + 1) begin
                    gen_config(link, 70, 1024, 0, 16, 0, 4096, 8, 0);
                    gen_on[link]  = 1'b1;
                    syncs[link]   = link_syncs(link);
                    failed[link]  = link_failed(link);
                    session[link] = link_session(link);
                end
                wait_ns(20000);

                for (round = 0; round < rounds; round = round + 1) begin
                    link = round % 2;
                    control_address = (link == 0) ? R_RGMII0 : R_RGMII1;
                    host_reg_read(control_address, control);
                    host_reg_read(control_address + 20'h14, replays_before);

                    // hold set in mid-traffic, just after a frame starts
                    frames = tx_frames[link];
                    start  = $time;
                    while (tx_frames[link] == frames && $time - start < 100000) #20;
                    if (tx_frames[link] == frames) begin
                        $sformat(message, "link %0d sent no frame in 100 us before the hold", link);
                        error(message);
                    end
                    release_arm(link);
                    host_reg_write(control_address, control | 32'h8);
                    start = $time;
                    while (!release_pins_on && $time - start < 20000) #20;
                    if (!release_pins_on) begin
                        $sformat(message, "link %0d: transmit reset not asserted 20 us after RGMII_CTRL bit 3 was set",
                                 link);
                        error(message);
                    end
                    if (release_cut) cuts = cuts + 1;

                    wait_ns(hold_ns / 2);
                    if (planted("txc_hold_glitch")) begin
                        if (link == 0) force rgmii0_txc = 1'b1; else force rgmii1_txc = 1'b1;
                        #2;
                        if (link == 0) release rgmii0_txc; else release rgmii1_txc;
                    end
                    wait_ns(hold_ns / 2);
                    if (planted("txc_release_late")) begin
                        if (link == 0) force dut.eth_tx_enable[0] = 1'b0; else force dut.eth_tx_enable[1] = 1'b0;
                        fork
                            begin
                                @(negedge probe_tx_hold[link]);
                                #40;
                                if (link == 0) release dut.eth_tx_enable[0]; else release dut.eth_tx_enable[1];
                            end
                        join_none
                    end
                    host_reg_write(control_address, control & ~32'h8);

                    // restart of TXC and of the transmit FIFO
                    start = $time;
                    while ((release_txc_time < 0.0 || release_taken_time < 0.0) && $time - start < 20000) #20;
                    if (release_clear_time < 0.0 || release_txc_time < 0.0) begin
                        $sformat(message, "link %0d: TXC did not toggle in 20 us after RGMII_CTRL bit 3 cleared", link);
                        error(message);
                    end else if (release_txc_time - release_clear_time > 52.0) begin
                        $sformat(message, "link %0d: TXC toggled %0.1f ns after RGMII_CTRL bit 3 cleared, limit 52 ns",
                                 link, release_txc_time - release_clear_time);
                        error(message);
                    end
                    if (release_domain_time < 0.0) begin
                        $sformat(message, "link %0d: transmit reset not released 20 us after RGMII_CTRL bit 3 cleared",
                                 link);
                        error(message);
                    end else if (release_taken_time < 0.0 || release_dropped) begin
                        $sformat(message, "link %0d: the first word offered to the transmit FIFO after its reset was %0s",
                                 link, release_dropped ? "withdrawn before it was taken" : "not taken in 1,000 core cycles");
                        error(message);
                    end

                    // first frame after the release
                    start = $time;
                    while (tx_frames[link] == release_frames && $time - start < 100000) #20;
                    if (planted("tx_release_corrupt") && tx_frames[link] != release_frames) begin
                        wait_ns(400);
                        if (link == 0) force rgmii0_txd = 4'h5; else force rgmii1_txd = 4'h5;
                        #16;
                        if (link == 0) release rgmii0_txd; else release rgmii1_txd;
                    end
                    while (tx_in_frame[link] && $time - start < 100000) #20;
                    first_end = tx_end_time[link];
                    if (tx_frames[link] == release_frames || tx_in_frame[link]) begin
                        $sformat(message, "link %0d sent no whole frame in 100 us after the release", link);
                        error(message);
                    end else if (tx_good[link] != release_good + 1) begin
                        $sformat(message, "link %0d: the first frame after the release was bad (%0d good frames since the clear)",
                                 link, tx_good[link] - release_good);
                        error(message);
                    end

                    // pins during the hold
                    if (release_pin_errors != 0) begin
                        $sformat(message, "link %0d: TXC, TX_CTL or TXD moved or was not low %0d times during the transmit hold",
                                 link, release_pin_errors);
                        error(message);
                    end
                    if (release_other_gap > 5.0) begin
                        $sformat(message, "TXC of link %0d stopped for %0.1f ns while link %0d was held", 1 - link,
                                 release_other_gap, link);
                        error(message);
                    end

                    // a resend of the kept frames counts as one replay
                    wait_ns(10000);
                    host_reg_read(control_address + 20'h14, replays_after);
                    if (replays_after[15:0] - replays_before[15:0] > 1) begin
                        $sformat(message, "link %0d: REPLAYS rose by %0d across one transmit hold", link,
                                 replays_after[15:0] - replays_before[15:0]);
                        error(message);
                    end
                    $sformat(message, "link %0d: frame %0s by the hold; reset released %0.1f ns and TXC toggled %0.1f ns after bit 3 cleared; %0s kept frames, REPLAYS +%0d",
                             link, release_cut ? "cut" : "not cut", release_domain_time - release_clear_time,
                             release_txc_time - release_clear_time, release_kept ? "held" : "no",
                             replays_after[15:0] - replays_before[15:0]);
                    note(message);
                    $sformat(message, "link %0d: FIFO active %0.1f ns, first word offered %0.1f ns and taken %0.1f ns after the release; first frame ended %0.2f us after the clear; TXC %0d longest gap %0.1f ns",
                             link, release_active_time - release_domain_time, release_offer_time - release_domain_time,
                             release_taken_time - release_domain_time, (first_end - release_clear_time) / 1000.0,
                             1 - link, release_other_gap);
                    note(message);
                    release_watch = 1'b0;
                end
                if (cuts == 0) error("no transmit hold cut a frame on the pins");

                // the sessions go on, and every operation ran exactly once
                gen_on[0] = 1'b0;
                gen_on[1] = 1'b0;
                link_wait_idle(0, 400000);
                link_wait_idle(1, 400000);
                for (link = 0; link < 2; link = link + 1) begin
                    if (link_syncs(link) != syncs[link] || link_session(link) != session[link]) begin
                        $sformat(message, "link %0d: %0d SYNC frames across the transmit holds, session %0d before and %0d after",
                                 link, link_syncs(link) - syncs[link], session[link], link_session(link));
                        error(message);
                    end
                    if (link_failed(link) != failed[link]) begin
                        $sformat(message, "link %0d: %0d operations discarded across the transmit holds", link,
                                 link_failed(link) - failed[link]);
                        error(message);
                    end
                end
                load_stop(0, 5);
                for (engine = 0; engine < 6; engine = engine + 1) engine_expect_clean(engine);
                link_final(0, 1'b1);
                link_final(1, 1'b1);
            end
            release_watch = 1'b0;
            tx_decode_on  = 1'b0;
        end
    endtask

    // ========================================================================
    // link_random_mix
    // ========================================================================

    // A READ answered OKAY must return, in each word, the data of the latest
    // earlier WRITE of its link that covered the word, because a later WRITE
    // waits for it and an earlier one has its response before it runs
    // (Barbet Interface Specification, RGMII links, Operations). Words that
    // no earlier WRITE of the test covered are not checked here.
    reg         mix_order_on;
    integer     mix_order_words;
    integer     mix_order_errors;
    reg         mix_resolved [0:127];

    initial begin
        mix_order_on     = 1'b0;
        mix_order_words  = 0;
        mix_order_errors = 0;
    end

    task mix_order_check(input integer link);
        integer    s;
        integer    w;
        integer    slot;
        integer    first;
        integer    k;
        integer    words;
        integer    remaining;
        reg [47:0] va;
        reg [47:0] write_va;
        reg [15:0] write_length;
        reg [63:0] expected;
        reg [63:0] value;
        begin
            s     = (link == 0) ? u_peer0.reply_serial : u_peer1.reply_serial;
            slot  = peer_slot(s);
            first = ((link == 0) ? u_peer0.next_serial : u_peer1.next_serial) - PEER_OPS;
            if (first < 0) first = 0;
            if (((link == 0) ? u_peer0.reply_status : u_peer1.reply_status) == 4'd0 &&
                !((link == 0) ? u_peer0.op_write_kind[slot] : u_peer1.op_write_kind[slot])) begin
                va    = (link == 0) ? u_peer0.op_va[slot] : u_peer1.op_va[slot];
                words = ((link == 0) ? u_peer0.op_length[slot] : u_peer1.op_length[slot]) / 8;
                for (k = 0; k < words; k = k + 1) mix_resolved[k] = 1'b0;
                remaining = words;
                for (w = s - 1; w >= first && remaining > 0; w = w - 1)
                    if ((link == 0) ? u_peer0.op_write_kind[peer_slot(w)] : u_peer1.op_write_kind[peer_slot(w)]) begin
                        write_va     = (link == 0) ? u_peer0.op_va[peer_slot(w)] : u_peer1.op_va[peer_slot(w)];
                        write_length = (link == 0) ? u_peer0.op_length[peer_slot(w)] : u_peer1.op_length[peer_slot(w)];
                        if (write_va < va + 8 * words && va < write_va + write_length)
                            for (k = 0; k < words; k = k + 1)
                                if (!mix_resolved[k] && va + 8 * k >= write_va && va + 8 * k < write_va + write_length) begin
                                    mix_resolved[k] = 1'b1;
                                    remaining = remaining - 1;

                                    // A WRITE that ended with an error has an unknown effect.
                                    if (((link == 0) ? u_peer0.op_state[peer_slot(w)] : u_peer1.op_state[peer_slot(w)]) == 3'd3 &&
                                        ((link == 0) ? u_peer0.op_status[peer_slot(w)] : u_peer1.op_status[peer_slot(w)]) == 4'd0) begin
                                        expected = link_word(link, planted("mix_order") ? w + 1 : w, va + 8 * k);
                                        value    = (link == 0) ? u_peer0.reply_data[k] : u_peer1.reply_data[k];
                                        mix_order_words = mix_order_words + 1;
                                        if (value != expected) begin
                                            mix_order_errors = mix_order_errors + 1;
                                            if (mix_order_errors <= 4) begin
                                                $sformat(message, "link %0d READ %0d at %h returned %h, the latest earlier WRITE %0d wrote %h",
                                                         link, s, va + 8 * k, value, w, expected);
                                                error(message);
                                            end
                                        end
                                    end
                                end
                    end
            end
        end
    endtask

    always @(peer0_replies) if (mix_order_on) mix_order_check(0);
    always @(peer1_replies) if (mix_order_on) mix_order_check(1);

    // Both links carry 1 KB operations with the engines running, at the
    // weights of link_full_rate. The first phase repeats link_full_rate's
    // split traffic as the reference, and the second draws each operation at
    // random, READ or WRITE with equal odds, anywhere in 16 pages. Each
    // direction of each link must carry the specification's 100 MB/s of
    // payload in the second phase.
    task test_link_random_mix;
        integer link;
        integer phase;
        integer window_ns;
        real    rate [0:7];
        integer answered [0:7];
        reg     ok;
        begin
            window_ns = long_run ? 200000 : 60000;
            mix_order_words  = 0;
            mix_order_errors = 0;
            link_begin(16, 16, ok);
            if (ok) begin
                link_weights(84, 10);
                load_start(0, 5, 8'h5A, 5'd8);
                mix_order_on = 1'b1;
                for (phase = 0; phase < 2; phase = phase + 1) begin
                    for (link = 0; link < 2; link = link + 1) begin
                        gen_config(link, 50, 1024, 0, 16, 0, 4096, 16, 0);
                        gen_split[link] = phase == 0;
                        gen_on[link]    = 1'b1;
                    end
                    wait_ns(30000);
                    u_peer0.stats_reset;
                    u_peer1.stats_reset;
                    wait_ns(window_ns);
                    rate[4 * phase]     = u_peer0.write_rate(0);
                    rate[4 * phase + 1] = u_peer0.read_rate(0);
                    rate[4 * phase + 2] = u_peer1.write_rate(0);
                    rate[4 * phase + 3] = u_peer1.read_rate(0);
                    answered[4 * phase]     = u_peer0.write_bytes / 1024;
                    answered[4 * phase + 1] = u_peer0.read_bytes / 1024;
                    answered[4 * phase + 2] = u_peer1.write_bytes / 1024;
                    answered[4 * phase + 3] = u_peer1.read_bytes / 1024;
                    gen_on[0] = 1'b0;
                    gen_on[1] = 1'b0;
                    link_wait_idle(0, 400000);
                    link_wait_idle(1, 400000);
                end
                mix_order_on = 1'b0;

                for (link = 0; link < 2; link = link + 1) begin
                    $sformat(message, "link %0d over %0d us, to the FPGA (writes) and from it (reads): split %0.1f and %0.1f MB/s, random %0.1f and %0.1f MB/s (%0d WRITEs and %0d READs answered)",
                             link, window_ns / 1000, rate[2 * link], rate[2 * link + 1], rate[4 + 2 * link],
                             rate[5 + 2 * link], answered[4 + 2 * link], answered[5 + 2 * link]);
                    note(message);
                    if (rate[4 + 2 * link] < 100.0 || rate[5 + 2 * link] < 100.0) begin
                        $sformat(message, "link %0d carried %0.1f and %0.1f MB/s with random READs and WRITEs, below 100 MB/s each way",
                                 link, rate[4 + 2 * link], rate[5 + 2 * link]);
                        error(message);
                    end
                end
                $sformat(message, "%0d read words checked against the latest earlier WRITE that covered them, %0d differed",
                         mix_order_words, mix_order_errors);
                note(message);
                if (mix_order_words == 0) error("no READ followed a WRITE over its bytes, so the order was not checked");

                load_stop(0, 5);
                link_final(0, 1'b1);
                link_final(1, 1'b1);
            end
            mix_order_on = 1'b0;
        end
    endtask

    // ========================================================================
    // host_read_status
    // ========================================================================

    // A chunk is ended by a channel reset when any of its beats returns with
    // hm_rerror (Barbet Interface Specification, host packets, rule 8). The
    // bench counts the read chunks that the bridge issues, takes the tag of
    // the chosen one and forces hm_rerror on its last beat only.
    wire [3:0]  probe_hm_tag   = dut.hm_tag;
    wire [20:0] probe_hm_line  = dut.hm_line;
    wire [3:0]  probe_hm_rtag  = dut.hm_rtag;

    reg         chunk_watch;
    reg         chunk_error_on;
    integer     chunk_error_index;
    integer     chunk_issued;
    reg         chunk_error_tagged;
    reg  [3:0]  chunk_error_tag;
    reg  [20:0] chunk_error_line;
    integer     chunk_error_beats;
    reg         chunk_error_forced;

    initial begin
        chunk_watch        = 1'b0;
        chunk_error_on     = 1'b0;
        chunk_error_forced = 1'b0;
    end

    task chunk_error_arm(input integer index);
        begin
            chunk_error_index  = index;
            chunk_issued       = 0;
            chunk_error_tagged = 1'b0;
            chunk_error_beats  = 0;
            chunk_error_on     = index >= 0 && !planted("read_error_missing");
            chunk_watch        = 1'b1;
        end
    endtask

    always @(posedge core_clk)
        if (chunk_watch && probe_hm_valid && probe_hm_ready && !probe_hm_write) begin
            if (chunk_issued == chunk_error_index) begin
                chunk_error_tag    = probe_hm_tag;
                chunk_error_line   = probe_hm_line;
                chunk_error_tagged = 1'b1;
            end
            chunk_issued = chunk_issued + 1;
        end

    // The force is set between edges, so the bridge samples it with the beat.
    always @(negedge core_clk)
        if (chunk_error_on && chunk_error_tagged && chunk_error_beats == 0 && probe_hm_rvalid &&
            probe_hm_rlast && probe_hm_rtag == chunk_error_tag) begin
            force dut.hm_rerror = 1'b1;
            chunk_error_forced = 1'b1;
            chunk_error_beats  = 1;
        end else if (chunk_error_forced) begin
            release dut.hm_rerror;
            chunk_error_forced = 1'b0;
        end

    // A MEM_READ of 256 chunks, read word by word so that the header and the
    // closing word are seen apart. Words of the chunk that was made to fail
    // are undefined and are not compared.
    task host_read_longest(input [47:0] pa, input integer failed_chunk, output [3:0] header_status,
                           output [3:0] closing_status);
        integer    i;
        integer    wrong;
        reg [31:0] closing;
        reg [63:0] issued;
        reg [63:0] value;
        begin
            wrong = 0;
            usb_acquire;
            issued = $time;
            u_usb.send_word({OP_MEM_READ, 4'd0, 8'd0, usb_tag});
            u_usb.send_word(pa[31:0]);
            u_usb.send_word({16'd0, pa[47:32]});
            usb_header_check(OP_MEM_READ, 8'd0, header_status);
            closing = 32'hFFFF_FFFF;
            if (header_status != 4'd2) begin
                for (i = 0; i < 4096; i = i + 1) u_usb.receive_word(host_buffer[i]);
                u_usb.receive_word(closing);
            end
            closing_status = closing[27:24];
            if (header_status != 4'd2 &&
                (closing[31:28] != OP_MEM_READ || closing[23:16] != 8'd0 || closing[15:0] != usb_tag)) begin
                $sformat(message, "closing word %h does not repeat the MEM_READ's operation, count and tag %h",
                         closing, usb_tag);
                error(message);
            end
            usb_release;

            if (header_status != 4'd2)
                for (i = 0; i < 2048; i = i + 1) begin
                    value = {host_buffer[2*i+1], host_buffer[2*i]};
                    if (i / 8 != failed_chunk && !shadow_read_ok(pa + 8*i, value, issued)) begin
                        wrong = wrong + 1;
                        if (wrong <= 4) begin
                            $sformat(message, "MEM_READ word at %h (chunk %0d) is %h, shadow holds %h", pa + 8*i,
                                     i / 8, value, shadow_value[shadow_index(pa + 8*i)]);
                            error(message);
                        end
                    end
                end
        end
    endtask

    function [8*40-1:0] chunk_name(input integer chunk);
        reg [8*40-1:0] text;
        begin
            if (chunk < 0) text = "no chunk of 256 failed";
            else $sformat(text, "chunk %0d of 256 failed", chunk);
            chunk_name = text;
        end
    endfunction

    // The longest MEM_READ (count 0, 256 chunks) runs with a forced error in
    // no chunk, in its first, in the last chunk that the header covers and
    // the first one past it, and in its last. The header reports only the
    // first 16 chunks and the closing word every chunk, and every other
    // chunk's data is good. No engine runs, because the host's small arbiter
    // weight would stretch each read to about 800 us under load.
    task test_host_read_status;
        integer    round;
        integer    i;
        integer    failed_chunk;
        reg [3:0]  header_status;
        reg [3:0]  closing_status;
        reg [3:0]  header_expected;
        reg [3:0]  closing_expected;
        reg [47:0] pa;
        begin
            pa = HOST_AREA + 48'h4_0000;
            for (i = 0; i < 4096; i = i + 1) host_buffer[i] = {8'h5C, i[11:0], 12'h0A5};
            host_mem_write(pa, 256, 4'd0);

            for (round = 0; round < 5; round = round + 1) begin
                case (round)
                    0:       failed_chunk = -1;
                    1:       failed_chunk = 0;
                    2:       failed_chunk = 15;
                    3:       failed_chunk = 16;
                    default: failed_chunk = 255;
                endcase
                header_expected  = (failed_chunk >= 0 && failed_chunk < 16) ? 4'd1 : 4'd0;
                closing_expected = (failed_chunk >= 0) ? 4'd1 : 4'd0;
                chunk_error_arm(failed_chunk);
                host_read_longest(pa, failed_chunk, header_status, closing_status);
                chunk_watch    = 1'b0;
                chunk_error_on = 1'b0;

                if (failed_chunk >= 0 && !planted("read_error_missing")) begin
                    if (!chunk_error_tagged || chunk_error_beats != 1) begin
                        $sformat(message, "the error meant for chunk %0d was not forced (%0d chunks issued)",
                                 failed_chunk, chunk_issued);
                        error(message);
                    end else if (chunk_error_line != pa[26:6] + failed_chunk) begin
                        $sformat(message, "the error meant for chunk %0d landed on line %h, not %h", failed_chunk,
                                 chunk_error_line, pa[26:6] + failed_chunk);
                        error(message);
                    end
                end
                if (header_status != header_expected || closing_status != closing_expected) begin
                    $sformat(message, "%0s: header status %0d and closing status %0d, expected %0d and %0d",
                             chunk_name(failed_chunk), header_status, closing_status, header_expected,
                             closing_expected);
                    error(message);
                end
                $sformat(message, "%0s: header status %0d, closing status %0d, %0d read chunks issued",
                         chunk_name(failed_chunk), header_status, closing_status, chunk_issued);
                note(message);
            end
        end
    endtask
