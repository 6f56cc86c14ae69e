// ----------------------------------------------------------------------------
// tb_runner.vh  Test selection, watchdog and summary
// ----------------------------------------------------------------------------

    // ========================================================================
    // Test list
    // ========================================================================

    localparam TEST_COUNT = 104;

    function [8*40-1:0] test_name(input integer index);
        case (index)
            0:  test_name = "reg_access";
            1:  test_name = "mem_access";
            2:  test_name = "hit_miss";
            3:  test_name = "block_2mb";
            4:  test_name = "merge_two_ports";
            5:  test_name = "fault_each_type";
            6:  test_name = "bypass_ctx";
            7:  test_name = "same_id_write_order";
            8:  test_name = "inv_race_walk";
            9:  test_name = "host_write_then_inv";
            10: test_name = "inv_page_in_block";
            11: test_name = "inv_vs_held_write";
            12: test_name = "host_stall_under_load";
            13: test_name = "channel_reset_midtraffic";
            14: test_name = "stride_channel_balance";
            15: test_name = "token_share_uneven_split";
            16: test_name = "decouple_drain";
            17: test_name = "reset_each_domain";
            18: test_name = "model_case";
            19: test_name = "decouple_low_share_drain";
            20: test_name = "inv_under_lookup_load";
            21: test_name = "utlb_alias_copy";
            22: test_name = "fault_all_ports";
            23: test_name = "abandon_during_decouple";
            24: test_name = "late_response_reused_id";
            25: test_name = "token_share_bytes";
            26: test_name = "host_reset_under_load";
            27: test_name = "channel_reset_first_access";
            28: test_name = "pll_a_loss";
            29: test_name = "pll_b_loss";
            30: test_name = "trace_fault_trigger";
            31: test_name = "trace_early_trigger";
            32: test_name = "trace_wrap";
            33: test_name = "trace_force";
            34: test_name = "trace_rearm";
            35: test_name = "trace_live_readback";
            36: test_name = "trace_sparse_order";
            40: test_name = "link_read_write";
            41: test_name = "link_full_rate";
            42: test_name = "link_lost_frame";
            43: test_name = "link_lost_ack";
            44: test_name = "link_crc_error";
            45: test_name = "link_duplicate_frame";
            46: test_name = "link_replay_timeout";
            47: test_name = "link_drop_midtraffic";
            48: test_name = "link_drop_all_missing";
            49: test_name = "link_drop_low_share";
            50: test_name = "link_rx_hold";
            51: test_name = "link_tx_hold";
            52: test_name = "link_page_cross_stream";
            53: test_name = "link_session_old_frames";
            54: test_name = "link_session_seq0";
            55: test_name = "link_drop_steady";
            56: test_name = "token_share_all_ports";
            57: test_name = "trace_translated";
            60: test_name = "full_load_rates";
            61: test_name = "sdram_worst_patterns";
            62: test_name = "txc_reset_release";
            63: test_name = "link_random_mix";
            64: test_name = "host_read_status";
            65: test_name = "link_credit_ignored";
            66: test_name = "link_burst_mix";
            67: test_name = "link_write_fetch";
            68: test_name = "stream_rebuild_collision";
            69: test_name = "stream_move_context";
            70: test_name = "stream_lowest_index";
            71: test_name = "stream_all_ports";
            72: test_name = "stream_core_reset_first_access";
            73: test_name = "stream_port_reset_rebuild";
            74: test_name = "walks_eight_ports";
            75: test_name = "walks_inv_each_kind";
            76: test_name = "walks_channel_reset";
            77: test_name = "walks_port_reset";
            78: test_name = "walks_link_drop";
            79: test_name = "link_burst_margin";
            80: test_name = "link_held_write";
            81: test_name = "link_held_limit";
            82: test_name = "irq_each_cause";
            83: test_name = "irq_event_read_256";
            84: test_name = "irq_event_read_load";
            85: test_name = "irq_coalesce";
            86: test_name = "irq_rearm";
            87: test_name = "irq_fault_storm";
            88: test_name = "irq_usb_reset";
            89: test_name = "irq_core_reset";
            90: test_name = "host_held_channel";
            91: test_name = "host_held_waiting";
            92: test_name = "host_mask_write";
            93: test_name = "host_mask_errors";
            94: test_name = "descriptor_rewrite_mask";
            95: test_name = "descriptor_rewrite_chunk";
            96: test_name = "link_sequence_wrap";
            97: test_name = "link_random_mix_window";
            98: test_name = "host_port_in_reset";
            99: test_name = "trace_unused_write";
            100: test_name = "trace_data_reset";
            101: test_name = "decerr_decouple_record";
            102: test_name = "decerr_link_record";
            103: test_name = "reset_values_after_use";
            default: test_name = "";
        endcase
    endfunction

    // The CI suite leaves out the counterexample replay, which runs once per
    // file from the make fragment.
    function in_suite(input [8*40-1:0] suite, input integer index);
        begin
            if (suite == "quick")
                in_suite = index == 0 || index == 1 || index == 2 || index == 5 || index == 6 ||
                           index == 7 || index == 10;
            else if (suite == "ports")
                in_suite = (index >= 21 && index <= 29) || index == 56;
            else if (suite == "trace")
                in_suite = (index >= 30 && index <= 39) || index == 57;
            else if (suite == "irq")
                in_suite = index >= 82 && index <= 89;
            else if (suite == "walks")
                in_suite = index >= 74 && index <= 78;
            else if (suite == "hostport")
                in_suite = index >= 90 && index <= 95;
            else if (suite == "link")
                in_suite = (index >= 40 && index <= 54) || index == 55 || index == 65 || index == 67 ||
                           index == 80 || index == 81 || index == 96 || index == 97;
            else
                in_suite = index != 18;
        end
    endfunction

    // ========================================================================
    // One test
    // ========================================================================

    // The counters are kept public, because a Verilator build folded a
    // counter written only in the main block to its start value across the
    // timed test calls.
    integer tests_passed /*verilator public*/;
    integer tests_failed /*verilator public*/;
    integer test_limit_ns;
    reg [63:0] watchdog_deadline;
    integer sdram_errors_before [0:1];
    integer usb_errors_before;
    integer peer_errors_before [0:1];

    // ------------------------------------------------------------------------
    // Start state of every test
    // ------------------------------------------------------------------------

    // Every periodic process of the bench and every fixed clock repeats
    // within 10 us, so a test that starts on a 10 us boundary with the peers
    // powered up there sees the same clocks whichever tests ran before it.
    localparam [63:0] TEST_ALIGN_NS = 10000;

    integer seed_offset;

    initial if (!$value$plusargs("seed=%d", seed_offset)) seed_offset = 0;

    // seed of one test, from its name and +seed
    function [31:0] test_seed(input [8*40-1:0] name, input [31:0] base);
        integer k;
        begin
            test_seed = base ^ seed_offset;
            for (k = 0; k < 10; k = k + 1)
                test_seed = {test_seed[26:0], test_seed[31:27]} ^ name[32*k +: 32];
            if (test_seed == 32'd0) test_seed = base;
        end
    endfunction

    // Bench models and modes back to their power-up values. Counters that
    // the tests read as differences are left alone.
    task bench_clear(input [8*40-1:0] name);
        begin
            u_usb.random_state  = test_seed(name, 32'h1234_5678);
            u_usb.tx_hold       = 1'b0;
            u_usb.take_limit    = 0;
            // No stalls through the board reset, as at power-up, because
            // every stall drawn there moves the USB timing of the whole test.
            u_usb.rx_stall_percent = 0;
            u_usb.tx_stall_percent = 0;
            gen_seed            = test_seed(name, 32'h0000_1234);
            fault_link_seed     = test_seed(name, 32'h0000_0FA1);
            gen_on[0]           = 1'b0;
            gen_on[1]           = 1'b0;
            gen_split[0]        = 1'b0;
            gen_split[1]        = 1'b0;
            fault_link_on       = 1'b0;
            stream_on[0]        = 1'b0;
            stream_on[1]        = 1'b0;
            stream_depth        = 16;
            share_logging       = 1'b0;
            share_watch         = 1'b0;
            meter_logging       = 1'b0;
            walker_watch        = 1'b0;
            mix_order_on        = 1'b0;
            chunk_watch         = 1'b0;
            chunk_error_on      = 1'b0;
            chunk_error_forced  = 1'b0;
            release_watch       = 1'b0;
            release_pins_on     = 1'b0;
            drain_watch         = 1'b0;
            drain_armed         = 8'd0;
            inv_watch           = 1'b0;
            inv_open            = 1'b0;
            host_watch          = 1'b0;
            host_no_issue       = 1'b0;
            host_block_on_fall  = 1'b0;
            host_count_returns  = 1'b1;
            host_offer_waiting  = 1'b0;
            usb_oe_armed        = 1'b0;
            pin_watch           = 1'b0;
            replay_watch        = 1'b0;
            handover_watch      = 1'b0;
            dm_watch            = 1'b0;
            sample_on           = 1'b0;
            link_bypass         = 2'b00;
            link_decoupled      = 2'b00;
            context_follow      = 1'b0;
            burst_probe_on      = 1'b0;
            tx_decode_on        = 1'b0;
            txc_armed           = 1'b0;
            progress_watch      = 1'b0;
            read_whole          = 1'b0;
            watch_low           = 48'd0;
            watch_high          = 48'd0;
            watch_count         = 0;
            reply_words_checked = 0;
            irq_clear;
        end
    endtask

    task test_begin(input [8*40-1:0] name);
        reg [63:0] start;
        begin
            current_test = name;
            test_errors  = 0;
            rgmii0_running = 1'b1;
            rgmii1_running = 1'b1;
            start = ($time / TEST_ALIGN_NS + 1) * TEST_ALIGN_NS;
            if (start - $time < 100) start = start + TEST_ALIGN_NS;
            u_peer0.power_up(start);
            u_peer1.power_up(start);
            #(start - $time);

            // No reset clears the MACs' receive clock dividers, so they are
            // set to their initial value as the peers power up. Their count
            // of the receive edges of earlier tests moved the detection of
            // each link drop by up to 64 ns.
            dut.u_rgmii0.u_mac.rx_divider = 4'd0;
            dut.u_rgmii1.u_mac.rx_divider = 4'd0;

            watchdog_deadline = $time + test_limit_ns;
            $display("%0.1f ns  %0s: start", $realtime, name);
            trace_log_on = 1'b0;
            bench_clear(name);
            memory_fill;
            board_reset;
            tables_reset;
            faults_reset;
            records_matched = 0;
            u_usb.rx_stall_percent = 10;
            u_usb.tx_stall_percent = 10;
            sdram_errors_before[0] = u_sdram0.error_count;
            sdram_errors_before[1] = u_sdram1.error_count;
            usb_errors_before      = u_usb.error_count;
            peer_errors_before[0]  = peer0_errors;
            peer_errors_before[1]  = peer1_errors;
            irq_test_start;
        end
    endtask

    task test_end;
        integer    e;
        reg [31:0] value;
        begin
            // every request answered
            for (e = 0; e < 8; e = e + 1) port_wait_idle(e, 50000);
            faults_check(1'b1);
            host_reg_read(R_FQ_STATUS, value);
            if (value[31:16] != 0) begin
                $sformat(message, "fault queue dropped %0d records", value[31:16]);
                error(message);
            end
            if (u_sdram0.error_count != sdram_errors_before[0] ||
                u_sdram1.error_count != sdram_errors_before[1]) begin
                $sformat(message, "SDRAM models reported %0d and %0d violations",
                         u_sdram0.error_count - sdram_errors_before[0],
                         u_sdram1.error_count - sdram_errors_before[1]);
                error(message);
            end
            irq_test_end_check;
            if (u_usb.error_count != usb_errors_before) begin
                $sformat(message, "USB device reported %0d protocol errors", u_usb.error_count - usb_errors_before);
                error(message);
            end
            if (peer0_errors != peer_errors_before[0] || peer1_errors != peer_errors_before[1]) begin
                $sformat(message, "RGMII peers reported %0d and %0d protocol errors",
                         peer0_errors - peer_errors_before[0], peer1_errors - peer_errors_before[1]);
                error(message);
            end
            $sformat(message, "checked %0d read and %0d write bursts, %0d beats, %0d fault records",
                     checked_reads, checked_writes, checked_beats, records_matched);
            note(message);
            watchdog_deadline = 64'd0;
            if (test_errors == 0) begin
                tests_passed = tests_passed + 1;
                $display("%0.1f ns  PASS %0s", $realtime, current_test);
            end else begin
                tests_failed = tests_failed + 1;
                $display("%0.1f ns  FAIL %0s (%0d errors)", $realtime, current_test, test_errors);
            end
        end
    endtask

    // Each test body runs in its own process, started by an event, which
    // keeps every generated coroutine small enough to compile quickly.
    reg test_done;

    event start_reg_access;
    event start_mem_access;
    event start_hit_miss;
    event start_block_2mb;
    event start_merge_two_ports;
    event start_fault_each_type;
    event start_bypass_ctx;
    event start_same_id_write_order;
    event start_inv_race_walk;
    event start_host_write_then_inv;
    event start_inv_page_in_block;
    event start_inv_vs_held_write;
    event start_host_stall_under_load;
    event start_channel_reset_midtraffic;
    event start_stride_channel_balance;
    event start_token_share_uneven_split;
    event start_decouple_drain;
    event start_reset_each_domain;
    event start_model_case;
    event start_decouple_low_share_drain;
    event start_inv_under_lookup_load;
    event start_utlb_alias_copy;
    event start_fault_all_ports;
    event start_abandon_during_decouple;
    event start_late_response_reused_id;
    event start_token_share_bytes;
    event start_host_reset_under_load;
    event start_channel_reset_first_access;
    event start_pll_a_loss;
    event start_pll_b_loss;
    event start_trace_fault_trigger;
    event start_trace_early_trigger;
    event start_trace_wrap;
    event start_trace_force;
    event start_trace_rearm;
    event start_trace_live_readback;
    event start_trace_sparse_order;
    event start_link_read_write;
    event start_link_full_rate;
    event start_link_lost_frame;
    event start_link_lost_ack;
    event start_link_crc_error;
    event start_link_duplicate_frame;
    event start_link_replay_timeout;
    event start_link_drop_midtraffic;
    event start_link_drop_all_missing;
    event start_link_drop_low_share;
    event start_link_rx_hold;
    event start_link_tx_hold;
    event start_link_page_cross_stream;
    event start_link_session_old_frames;
    event start_link_session_seq0;
    event start_link_drop_steady;
    event start_token_share_all_ports;
    event start_trace_translated;
    event start_full_load_rates;
    event start_sdram_worst_patterns;
    event start_txc_reset_release;
    event start_link_random_mix;
    event start_host_read_status;
    event start_link_credit_ignored;
    event start_link_burst_mix;
    event start_link_burst_margin;
    event start_link_write_fetch;
    event start_stream_rebuild_collision;
    event start_stream_move_context;
    event start_stream_lowest_index;
    event start_stream_all_ports;
    event start_stream_core_reset_first_access;
    event start_stream_port_reset_rebuild;
    event start_walks_eight_ports;
    event start_walks_inv_each_kind;
    event start_walks_channel_reset;
    event start_walks_port_reset;
    event start_walks_link_drop;
    event start_link_held_write;
    event start_link_held_limit;
    event start_irq_each_cause;
    event start_irq_event_read_256;
    event start_irq_event_read_load;
    event start_irq_coalesce;
    event start_irq_rearm;
    event start_irq_fault_storm;
    event start_irq_usb_reset;
    event start_irq_core_reset;
    event start_host_held_channel;
    event start_host_held_waiting;
    event start_host_mask_write;
    event start_host_mask_errors;
    event start_descriptor_rewrite_mask;
    event start_descriptor_rewrite_chunk;
    event start_link_sequence_wrap;
    event start_link_random_mix_window;
    event start_host_port_in_reset;
    event start_trace_unused_write;
    event start_trace_data_reset;
    event start_decerr_decouple_record;
    event start_decerr_link_record;
    event start_reset_values_after_use;

    always @(start_reg_access) begin test_reg_access; test_done = 1'b1; end
    always @(start_mem_access) begin test_mem_access; test_done = 1'b1; end
    always @(start_hit_miss) begin test_hit_miss; test_done = 1'b1; end
    always @(start_block_2mb) begin test_block_2mb; test_done = 1'b1; end
    always @(start_merge_two_ports) begin test_merge_two_ports; test_done = 1'b1; end
    always @(start_fault_each_type) begin test_fault_each_type; test_done = 1'b1; end
    always @(start_bypass_ctx) begin test_bypass_ctx; test_done = 1'b1; end
    always @(start_same_id_write_order) begin test_same_id_write_order; test_done = 1'b1; end
    always @(start_inv_race_walk) begin test_inv_race_walk; test_done = 1'b1; end
    always @(start_host_write_then_inv) begin test_host_write_then_inv; test_done = 1'b1; end
    always @(start_inv_page_in_block) begin test_inv_page_in_block; test_done = 1'b1; end
    always @(start_inv_vs_held_write) begin test_inv_vs_held_write; test_done = 1'b1; end
    always @(start_host_stall_under_load) begin test_host_stall_under_load; test_done = 1'b1; end
    always @(start_channel_reset_midtraffic) begin test_channel_reset_midtraffic; test_done = 1'b1; end
    always @(start_stride_channel_balance) begin test_stride_channel_balance; test_done = 1'b1; end
    always @(start_token_share_uneven_split) begin test_token_share_uneven_split; test_done = 1'b1; end
    always @(start_decouple_drain) begin test_decouple_drain; test_done = 1'b1; end
    always @(start_reset_each_domain) begin test_reset_each_domain; test_done = 1'b1; end
    always @(start_model_case) begin test_model_case; test_done = 1'b1; end
    always @(start_decouple_low_share_drain) begin test_decouple_low_share_drain; test_done = 1'b1; end
    always @(start_inv_under_lookup_load) begin test_inv_under_lookup_load; test_done = 1'b1; end
    always @(start_utlb_alias_copy) begin test_utlb_alias_copy; test_done = 1'b1; end
    always @(start_fault_all_ports) begin test_fault_all_ports; test_done = 1'b1; end
    always @(start_abandon_during_decouple) begin test_abandon_during_decouple; test_done = 1'b1; end
    always @(start_late_response_reused_id) begin test_late_response_reused_id; test_done = 1'b1; end
    always @(start_token_share_bytes) begin test_token_share_bytes; test_done = 1'b1; end
    always @(start_host_reset_under_load) begin test_host_reset_under_load; test_done = 1'b1; end
    always @(start_channel_reset_first_access) begin test_channel_reset_first_access; test_done = 1'b1; end
    always @(start_pll_a_loss) begin test_pll_a_loss; test_done = 1'b1; end
    always @(start_pll_b_loss) begin test_pll_b_loss; test_done = 1'b1; end
    always @(start_trace_fault_trigger) begin test_trace_fault_trigger; test_done = 1'b1; end
    always @(start_trace_early_trigger) begin test_trace_early_trigger; test_done = 1'b1; end
    always @(start_trace_wrap) begin test_trace_wrap; test_done = 1'b1; end
    always @(start_trace_force) begin test_trace_force; test_done = 1'b1; end
    always @(start_trace_rearm) begin test_trace_rearm; test_done = 1'b1; end
    always @(start_trace_live_readback) begin test_trace_live_readback; test_done = 1'b1; end
    always @(start_trace_sparse_order) begin test_trace_sparse_order; test_done = 1'b1; end
    always @(start_link_read_write) begin test_link_read_write; test_done = 1'b1; end
    always @(start_link_full_rate) begin test_link_full_rate; test_done = 1'b1; end
    always @(start_link_lost_frame) begin test_link_lost_frame; test_done = 1'b1; end
    always @(start_link_lost_ack) begin test_link_lost_ack; test_done = 1'b1; end
    always @(start_link_crc_error) begin test_link_crc_error; test_done = 1'b1; end
    always @(start_link_duplicate_frame) begin test_link_duplicate_frame; test_done = 1'b1; end
    always @(start_link_replay_timeout) begin test_link_replay_timeout; test_done = 1'b1; end
    always @(start_link_drop_midtraffic) begin test_link_drop_midtraffic; test_done = 1'b1; end
    always @(start_link_drop_all_missing) begin test_link_drop_all_missing; test_done = 1'b1; end
    always @(start_link_drop_low_share) begin test_link_drop_low_share; test_done = 1'b1; end
    always @(start_link_rx_hold) begin test_link_rx_hold; test_done = 1'b1; end
    always @(start_link_tx_hold) begin test_link_tx_hold; test_done = 1'b1; end
    always @(start_link_page_cross_stream) begin test_link_page_cross_stream; test_done = 1'b1; end
    always @(start_link_session_old_frames) begin test_link_session_old_frames; test_done = 1'b1; end
    always @(start_link_session_seq0) begin test_link_session_seq0; test_done = 1'b1; end
    always @(start_link_drop_steady) begin test_link_drop_steady; test_done = 1'b1; end
    always @(start_token_share_all_ports) begin test_token_share_all_ports; test_done = 1'b1; end
    always @(start_trace_translated) begin test_trace_translated; test_done = 1'b1; end
    always @(start_full_load_rates) begin test_full_load_rates; test_done = 1'b1; end
    always @(start_sdram_worst_patterns) begin test_sdram_worst_patterns; test_done = 1'b1; end
    always @(start_txc_reset_release) begin test_txc_reset_release; test_done = 1'b1; end
    always @(start_link_random_mix) begin test_link_random_mix; test_done = 1'b1; end
    always @(start_host_read_status) begin test_host_read_status; test_done = 1'b1; end
    always @(start_link_credit_ignored) begin test_link_credit_ignored; test_done = 1'b1; end
    always @(start_link_burst_mix) begin test_link_burst_mix; test_done = 1'b1; end
    always @(start_link_burst_margin) begin test_link_burst_margin; test_done = 1'b1; end
    always @(start_link_write_fetch) begin test_link_write_fetch; test_done = 1'b1; end
    always @(start_stream_rebuild_collision) begin test_stream_rebuild_collision; test_done = 1'b1; end
    always @(start_stream_move_context) begin test_stream_move_context; test_done = 1'b1; end
    always @(start_stream_lowest_index) begin test_stream_lowest_index; test_done = 1'b1; end
    always @(start_stream_all_ports) begin test_stream_all_ports; test_done = 1'b1; end
    always @(start_stream_core_reset_first_access) begin test_stream_core_reset_first_access; test_done = 1'b1; end
    always @(start_stream_port_reset_rebuild) begin test_stream_port_reset_rebuild; test_done = 1'b1; end
    always @(start_walks_eight_ports) begin test_walks_eight_ports; test_done = 1'b1; end
    always @(start_walks_inv_each_kind) begin test_walks_inv_each_kind; test_done = 1'b1; end
    always @(start_walks_channel_reset) begin test_walks_channel_reset; test_done = 1'b1; end
    always @(start_walks_port_reset) begin test_walks_port_reset; test_done = 1'b1; end
    always @(start_walks_link_drop) begin test_walks_link_drop; test_done = 1'b1; end
    always @(start_link_held_write) begin test_link_held_write; test_done = 1'b1; end
    always @(start_link_held_limit) begin test_link_held_limit; test_done = 1'b1; end
    always @(start_irq_each_cause) begin test_irq_each_cause; test_done = 1'b1; end
    always @(start_irq_event_read_256) begin test_irq_event_read_256; test_done = 1'b1; end
    always @(start_irq_event_read_load) begin test_irq_event_read_load; test_done = 1'b1; end
    always @(start_irq_coalesce) begin test_irq_coalesce; test_done = 1'b1; end
    always @(start_irq_rearm) begin test_irq_rearm; test_done = 1'b1; end
    always @(start_irq_fault_storm) begin test_irq_fault_storm; test_done = 1'b1; end
    always @(start_irq_usb_reset) begin test_irq_usb_reset; test_done = 1'b1; end
    always @(start_irq_core_reset) begin test_irq_core_reset; test_done = 1'b1; end
    always @(start_host_held_channel) begin test_host_held_channel; test_done = 1'b1; end
    always @(start_host_held_waiting) begin test_host_held_waiting; test_done = 1'b1; end
    always @(start_host_mask_write) begin test_host_mask_write; test_done = 1'b1; end
    always @(start_host_mask_errors) begin test_host_mask_errors; test_done = 1'b1; end
    always @(start_descriptor_rewrite_mask) begin test_descriptor_rewrite_mask; test_done = 1'b1; end
    always @(start_descriptor_rewrite_chunk) begin test_descriptor_rewrite_chunk; test_done = 1'b1; end
    always @(start_link_sequence_wrap) begin test_link_sequence_wrap; test_done = 1'b1; end
    always @(start_link_random_mix_window) begin test_link_random_mix_window; test_done = 1'b1; end
    always @(start_host_port_in_reset) begin test_host_port_in_reset; test_done = 1'b1; end
    always @(start_trace_unused_write) begin test_trace_unused_write; test_done = 1'b1; end
    always @(start_trace_data_reset) begin test_trace_data_reset; test_done = 1'b1; end
    always @(start_decerr_decouple_record) begin test_decerr_decouple_record; test_done = 1'b1; end
    always @(start_decerr_link_record) begin test_decerr_link_record; test_done = 1'b1; end
    always @(start_reset_values_after_use) begin test_reset_values_after_use; test_done = 1'b1; end

    task run_test(input integer index);
        begin
            test_begin(test_name(index));
            test_done = 1'b0;
            case (index)
                0:  -> start_reg_access;
                1:  -> start_mem_access;
                2:  -> start_hit_miss;
                3:  -> start_block_2mb;
                4:  -> start_merge_two_ports;
                5:  -> start_fault_each_type;
                6:  -> start_bypass_ctx;
                7:  -> start_same_id_write_order;
                8:  -> start_inv_race_walk;
                9:  -> start_host_write_then_inv;
                10: -> start_inv_page_in_block;
                11: -> start_inv_vs_held_write;
                12: -> start_host_stall_under_load;
                13: -> start_channel_reset_midtraffic;
                14: -> start_stride_channel_balance;
                15: -> start_token_share_uneven_split;
                16: -> start_decouple_drain;
                17: -> start_reset_each_domain;
                18: -> start_model_case;
                19: -> start_decouple_low_share_drain;
                20: -> start_inv_under_lookup_load;
                21: -> start_utlb_alias_copy;
                22: -> start_fault_all_ports;
                23: -> start_abandon_during_decouple;
                24: -> start_late_response_reused_id;
                25: -> start_token_share_bytes;
                26: -> start_host_reset_under_load;
                27: -> start_channel_reset_first_access;
                28: -> start_pll_a_loss;
                29: -> start_pll_b_loss;
                30: -> start_trace_fault_trigger;
                31: -> start_trace_early_trigger;
                32: -> start_trace_wrap;
                33: -> start_trace_force;
                34: -> start_trace_rearm;
                35: -> start_trace_live_readback;
                36: -> start_trace_sparse_order;
                40: -> start_link_read_write;
                41: -> start_link_full_rate;
                42: -> start_link_lost_frame;
                43: -> start_link_lost_ack;
                44: -> start_link_crc_error;
                45: -> start_link_duplicate_frame;
                46: -> start_link_replay_timeout;
                47: -> start_link_drop_midtraffic;
                48: -> start_link_drop_all_missing;
                49: -> start_link_drop_low_share;
                50: -> start_link_rx_hold;
                51: -> start_link_tx_hold;
                52: -> start_link_page_cross_stream;
                53: -> start_link_session_old_frames;
                54: -> start_link_session_seq0;
                55: -> start_link_drop_steady;
                56: -> start_token_share_all_ports;
                57: -> start_trace_translated;
                60: -> start_full_load_rates;
                61: -> start_sdram_worst_patterns;
                62: -> start_txc_reset_release;
                63: -> start_link_random_mix;
                64: -> start_host_read_status;
                65: -> start_link_credit_ignored;
                66: -> start_link_burst_mix;
                67: -> start_link_write_fetch;
                68: -> start_stream_rebuild_collision;
                69: -> start_stream_move_context;
                70: -> start_stream_lowest_index;
                71: -> start_stream_all_ports;
                72: -> start_stream_core_reset_first_access;
                73: -> start_stream_port_reset_rebuild;
                74: -> start_walks_eight_ports;
                75: -> start_walks_inv_each_kind;
                76: -> start_walks_channel_reset;
                77: -> start_walks_port_reset;
                78: -> start_walks_link_drop;
                79: -> start_link_burst_margin;
                80: -> start_link_held_write;
                81: -> start_link_held_limit;
                82: -> start_irq_each_cause;
                83: -> start_irq_event_read_256;
                84: -> start_irq_event_read_load;
                85: -> start_irq_coalesce;
                86: -> start_irq_rearm;
                87: -> start_irq_fault_storm;
                88: -> start_irq_usb_reset;
                89: -> start_irq_core_reset;
                90: -> start_host_held_channel;
                91: -> start_host_held_waiting;
                92: -> start_host_mask_write;
                93: -> start_host_mask_errors;
                94: -> start_descriptor_rewrite_mask;
                95: -> start_descriptor_rewrite_chunk;
                96: -> start_link_sequence_wrap;
                97: -> start_link_random_mix_window;
                98: -> start_host_port_in_reset;
                99: -> start_trace_unused_write;
                100: -> start_trace_data_reset;
                101: -> start_decerr_decouple_record;
                102: -> start_decerr_link_record;
                103: -> start_reset_values_after_use;
                default: test_done = 1'b1;
            endcase
            wait (test_done);
            test_end;
        end
    endtask

    // ========================================================================
    // Summary and watchdog
    // ========================================================================

    task summary_and_exit;
        begin
            $display("tb_top: %0d passed, %0d failed", tests_passed, tests_failed);
            // A coverage run must end with $finish, which writes the
            // coverage file, so the make target judges its failures.
            if ((tests_failed != 0 || tests_passed == 0) && !$test$plusargs("finish_on_fail"))
                $fatal(1, "top-level testbench failed");
            $finish;
        end
    endtask

    // A hang fails the running test and ends the run, because the stuck
    // thread cannot be resumed.
    always #10000 begin
        if (watchdog_deadline != 64'd0 && $time > watchdog_deadline) begin
            $display("%0.1f ns  ERROR %0s: watchdog expired after %0d ns", $realtime, current_test,
                     test_limit_ns);
            $display("%0.1f ns  FAIL %0s (watchdog)", $realtime, current_test);
            tests_failed = tests_failed + 1;
            summary_and_exit;
        end
    end

    // ========================================================================
    // Main
    // ========================================================================

    reg [8*40-1:0] requested;
    reg [8*40-1:0] suite;
    integer        index;
    integer        found;
    integer        shards;
    integer        shard;
    integer        position;

    initial begin
        tests_passed      = 0;
        tests_failed      = 0;
        watchdog_deadline = 64'd0;
        btn_rst_n         = 1'b0;
        long_run          = $test$plusargs("full") ? 1'b1 : 1'b0;
        if (!$value$plusargs("limit_us=%d", test_limit_ns)) test_limit_ns = long_run ? 20000 : 5000;
        test_limit_ns = test_limit_ns * 1000;

        // +list with +suite names only that suite's tests
        if ($test$plusargs("list")) begin
            if (!$value$plusargs("suite=%s", suite)) suite = "";
            for (index = 0; index < TEST_COUNT; index = index + 1)
                if (test_name(index) != "" && (suite == "" || in_suite(suite, index)))
                    $display("%0s", test_name(index));
            $finish;
        end

        if ($value$plusargs("test=%s", requested)) begin
            found = 0;
            for (index = 0; index < TEST_COUNT; index = index + 1)
                if (test_name(index) != "" && test_name(index) == requested) begin
                    found = 1;
                    run_test(index);
                end
            if (!found) begin
                $display("tb_top: no test named %0s (use +list)", requested);
                tests_failed = tests_failed + 1;
            end
        end else begin
            if (!$value$plusargs("suite=%s", suite)) suite = "all";
            if (!$value$plusargs("shards=%d", shards)) shards = 1;
            if (!$value$plusargs("shard=%d", shard)) shard = 0;
            position = 0;
            for (index = 0; index < TEST_COUNT; index = index + 1)
                if (test_name(index) != "" && in_suite(suite, index)) begin
                    if (position % shards == shard) run_test(index);
                    position = position + 1;
                end
        end
        summary_and_exit;
    end
