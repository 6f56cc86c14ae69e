# ----------------------------------------------------------------------------
# tb.mk  Top-level testbench targets
# ----------------------------------------------------------------------------

TB_BUILD        := $(BUILD)/tb
TB_SOURCES      := tb/tb_top.v tb/tb_sdram_model.v tb/tb_usb_host.v tb/tb_rgmii_peer.v
TB_HEADERS      := $(wildcard tb/tb_*.vh)
TB_DUT_FILES    := $(PRIM_SIM_FILES) $(FPGA_FILES)
TB_MODEL_CASES  := $(sort $(wildcard tests/cases/model_*.txt))
TB_WALKS4       := $(TB_BUILD)/walks4/tb_top
TB_WALKS4_RTL   := $(TB_BUILD)/walks4/barbet_subsystem.v

# suites: all (every test, short lengths), quick (register, memory,
# translation, fault, bypass, same-ID order and block invalidation tests)
TB_SUITE        ?= all
TB_ICARUS_SUITE ?= quick
TB_ARGS         ?=
TB_FULL_ARGS    ?= +full

# The bench's C++ is over a hundred files, compiled in parallel: 4.7 minutes
# with 6 jobs on an idle machine. Verilator's own make joins the calling
# make's job server when it finds one in MAKEFLAGS, and then ignores
# --build-jobs: under make -j 2 the two benches of tb-verilator compiled two
# files at a time between them and took 13 minutes on an idle machine. The
# build therefore runs without MAKEFLAGS.
TB_BUILD_JOBS   ?= 6
TB_VERILATOR    := MAKEFLAGS= verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                   --timescale 1ns/1ps --build-jobs $(TB_BUILD_JOBS) -Itb
TB_ICARUS       := iverilog -g2012 -Itb

# Tests that fail and are listed as misses in the README's known issues. They
# still run and print FAIL; a failure of any other test, a crash or a missing
# closing line fails the target.
TB_KNOWN_MISSES ?= token_share_bytes link_random_mix link_random_mix_window

# Tests that are listed misses for one check only, each with the message of
# that check. Such a test may fail only when every one of its errors is that
# message, so its other checks still count. The byte rule of the drop tests
# fails with no drop as well (README, known issue 5).
TB_WAIVED_TESTS    := link_drop_midtraffic link_drop_steady
TB_DROP_BYTE_CHECK := 'port [0-7] fell to [0-9.]+ of its rate in a 100 us window across the drop of link [01]'
TB_WAIVED_CHECKS   ?= $(foreach test,$(TB_WAIVED_TESTS),$(test):$(TB_DROP_BYTE_CHECK))

# A run passes only when the bench printed its closing line and every test
# that failed is a listed miss, or failed only its waived check. The error
# count of the FAIL line must equal the waived errors, so a hidden error
# beyond the bench's first 40 or a watchdog expiry is not waived.
# tb_verdict reads a log and the simulator's exit status; tb_check runs the
# simulator and then judges its log.
define tb_verdict
	grep -E '^(PASS|FAIL) |^[0-9.]+ ns +(PASS|FAIL) |^tb_top: ' $(1) || true; \
	grep -Eq '^tb_top: [0-9]+ passed, [0-9]+ failed$$' $(1) || { echo "tb: no closing line in $(1), exit status $(2)"; exit 1; }; \
	failed=$$(sed -n -E 's/^[0-9.]+ ns +FAIL ([a-z0-9_]+).*/\1/p' $(1) | sort -u); \
	for test in $$failed; do \
	    waived=""; \
	    for check in $(TB_WAIVED_CHECKS); do [ "$${check%%:*}" != "$$test" ] || waived="$${check#*:}"; done; \
	    if [ -n "$$waived" ]; then \
	        errors=$$(sed -n -E 's/^[0-9.]+ ns +FAIL '"$$test"' \(([0-9]+) errors\)$$/\1/p' $(1)); \
	        matched=$$(grep -Ec '^[0-9.]+ ns +ERROR '"$$test: $$waived"'$$' $(1) || true); \
	        if [ -n "$$errors" ] && [ "$$errors" -eq "$$matched" ]; then \
	            echo "tb: $$test failed only its waived check, a listed miss"; \
	        else \
	            echo "tb: $$test failed checks besides its waived one, see $(1)"; \
	            grep -E '^[0-9.]+ ns +(ERROR '"$$test"': |FAIL '"$$test"' )' $(1) | grep -Ev ' ERROR '"$$test: $$waived"'$$' || true; \
	            exit 1; \
	        fi; \
	    else \
	        case " $(TB_KNOWN_MISSES) " in \
	            *" $$test "*) echo "tb: $$test failed, a listed miss";; \
	            *) echo "tb: $$test failed, see $(1)"; exit 1;; \
	        esac; \
	    fi; \
	done; \
	if [ $(2) -ne 0 ] && [ -z "$$failed" ]; then echo "tb: simulator exit status $(2) with no failed test, see $(1)"; exit 1; fi
endef

define tb_check
	status=0; $(1) > $(2) 2>&1 || status=$$?; \
	$(call tb_verdict,$(2),$$status)
endef

# The suite runs in shards, one simulator process each. Every test starts on
# a 10 us boundary with the peers powered up, the MACs' receive dividers at
# their initial value, the DRAM refilled, the bench modes cleared, a seed of
# its own and a board reset without USB stalls, so no test depends on
# another (make tb-alone checks it). A run of one named test uses one shard.
TB_SHARDS       ?= 12
TB_SHARD_COUNT  := $(if $(findstring +test=,$(TB_ARGS)),1,$(TB_SHARDS))

define tb_sharded
	for shard in $$(seq 0 $$(($(TB_SHARD_COUNT) - 1))); do \
	    ( status=0; $(1) +shards=$(TB_SHARD_COUNT) +shard=$$shard > $(2)_$$shard.log 2>&1 || status=$$?; \
	      echo $$status > $(2)_$$shard.status ) & \
	done; \
	wait; \
	for shard in $$(seq 0 $$(($(TB_SHARD_COUNT) - 1))); do \
	    test -f $(2)_$$shard.status || { echo "tb: shard $$shard left no status"; exit 1; }; \
	    $(call tb_verdict,$(2)_$$shard.log,$$(cat $(2)_$$shard.status)); \
	done
endef

# A planted error in the bench's own model or in an SDRAM timing figure must
# make its test fail, which shows that the checks can fail at all.
TB_PLANTS := hit_miss:+plant=pa fault_each_type:+plant=fault mem_access:+sdram_trcd_ns=40 \
             host_reset_under_load:+plant=usb_write_run pll_a_loss:+plant=pll_usb_pins \
             pll_b_loss:+plant=pll_txc_early trace_early_trigger:+trace_plant=content \
             trace_early_trigger:+trace_plant=drop trace_force:+trace_plant=order \
             trace_rearm:+trace_plant=stale trace_live_readback:+trace_plant=tear \
             fault_all_ports:+plant=handover pll_a_loss:+plant=pll_sync_repeat \
             pll_b_loss:+plant=pll_peer_restart token_share_all_ports:+plant=share_weight \
             trace_translated:+trace_plant=inv full_load_rates:+plant=light_load \
             full_load_rates:+plant=share_weight sdram_worst_patterns:+plant=spread_banks \
             sdram_worst_patterns:+plant=meter_burst \
             txc_reset_release:+plant=txc_hold_glitch txc_reset_release:+plant=tx_release_corrupt \
             txc_reset_release:+plant=txc_release_late \
             host_read_status:+plant=read_error_missing \
             mem_access:+plant=mem_read_close \
             token_share_all_ports:+plant=share_shallow token_share_all_ports:+plant=share_lost_frame \
             link_credit_ignored:+plant=credit_kept link_credit_ignored:+plant=credit_lost_frame \
             link_burst_margin:+plant=margin_slow \
             link_write_fetch:+plant=fetch_hold_one_end

# link_random_mix fails without a plant on its rate check, so its planted
# READ data expected from the WRITE after the latest earlier one must fail
# the order check itself. One request of port 1 held open after the drop of
# link 1 must fail the drop limit of both drop tests, which may fail their
# waived byte check as well.
TB_PLANTS += link_random_mix:+plant=mix_order:'link [01] READ [0-9]+ at [0-9a-f]+ returned [0-9a-fxz]+, the latest earlier WRITE [0-9]+ wrote' \
             link_drop_midtraffic:+plant=drop_request_open:'a link drop took more than 1 ms to end its operations' \
             link_drop_steady:+plant=drop_request_open:'a link drop took more than 1 ms to end its operations'

# Each check of link_held_write must fail on a planted bench error: the AW
# hold left out, the READ over the held WRITE moved clear of its range, the
# first WRITE's last beat recorded late, the reply order or read data
# expected wrongly, and the credit expected with READs freed at their AR or
# kept past the first WRITE's last beat. link_held_limit must fail with a
# limit of 7 expected, and with the DRAM channels left running.
TB_PLANTS += link_held_write:+plant=held_aw_early link_held_write:+plant=held_overlap_moved \
             link_held_write:+plant=held_wlast_late link_held_write:+plant=held_reply_order \
             link_held_write:+plant=held_read_old link_held_write:+plant=held_credit_at_ar \
             link_held_write:+plant=held_credit_partial link_held_limit:+plant=held_limit_seven \
             link_held_limit:+plant=held_limit_dram_free

# The invalidation of walks_inv_each_kind left out, and the port to be reset
# left idle, must fail the checks of later accesses and of walks in flight.
TB_PLANTS += walks_inv_each_kind:+plant=walks_no_inv walks_port_reset:+plant=walks_idle_port \
             walks_link_drop:+plant=walks_idle_port

# Engine 3 left stopped must fail the dwell's wait for its pass over the
# four pages that port 5 keeps through the scans of inv_under_lookup_load.
TB_PLANTS += inv_under_lookup_load:+plant=inv_hit_idle

# Each walk slot rule of the six-walk tests must fail on a violation forced
# in the design.
TB_PLANTS += walks_eight_ports:+plant=walks_double_start walks_eight_ports:+plant=walks_held_read_error \
             walks_inv_each_kind:+plant=walks_inv_early walks_eight_ports:+plant=walks_extra_reads

# Each host port check must fail on a planted bench error: status 0 expected
# on a held channel, a held write expected in DRAM, a waiting chunk expected
# to be carried out, the engines' bytes expected overwritten by a masked
# write, a zero mask expected to write, a bad MASK_WRITE address expected to
# be accepted, and a descriptor written with one byte of its old value.
TB_PLANTS += host_held_channel:+plant=held_expect_ok host_held_channel:+plant=held_expect_written \
             host_held_waiting:+plant=held_wait_carried host_mask_write:+plant=mask_engine_lost \
             host_mask_errors:+plant=mask_zero_writes host_mask_errors:+plant=mask_bad_accepted \
             descriptor_rewrite_mask:+plant=rewrite_mixed descriptor_rewrite_chunk:+plant=rewrite_mixed

# Each check of link_sequence_wrap must fail on a planted bench error: READ
# data expected without the WRITEs answered before it, sequence numbers
# expected one high, the SYNC's executed number expected one low, and one
# issued READ too many expected to settle as unknown. link_random_mix_window
# must fail with one operation open per link, and with each READ expected to
# return the data of the WRITE after the latest earlier one.
TB_PLANTS += link_sequence_wrap:+plant=wrap_stale_image link_sequence_wrap:+plant=wrap_seq_offset \
             link_sequence_wrap:+plant=wrap_report_early link_sequence_wrap:+plant=wrap_settle_shift \
             link_random_mix_window:+plant=mix_window_slow link_random_mix_window:+plant=mix_order

# The wrap is reached only at full length, so these plants run with +full
# outside CI: a peer that settles a SYNC report by plain comparison of
# sequence numbers, and a full run over the CI span, which must fail the
# check that the numbers wrapped.
TB_FULL_PLANTS := link_sequence_wrap:+plant=seq_plain link_sequence_wrap:+plant=wrap_short

# Each design assertion of the bench must fail on a violation planted in the
# design by forcing its signals.
TB_PLANTS += fault_all_ports:+plant=fq_same_entry reg_access:+plant=count_turn \
             hit_miss:+plant=xbar_return hit_miss:+plant=xbar_staging \
             inv_page_in_block:+plant=utlb_match hit_miss:+plant=lookup_key \
             reg_access:+plant=ring_lap hit_miss:+plant=ring_reclaim

# A wrong reset value expected for PORT_WEIGHT 3 must fail the comparison
# after the core reset.
TB_PLANTS += reset_values_after_use:+plant=reset_weight_wrong

# The stream table forwarding is removed by forcing its match low in every
# port, so stream_rebuild_collision must see a collision go wrong.
TB_PLANTS += stream_rebuild_collision:+plant=stream_forward_off

# Each stream table check must fail on a planted bench error.
TB_PLANTS += stream_rebuild_collision:+plant=stream_no_collision \
             stream_move_context:+plant=stream_keep_old stream_all_ports:+plant=stream_keep_old \
             stream_lowest_index:+plant=stream_highest \
             stream_core_reset_first_access:+plant=stream_reset_kept \
             stream_core_reset_first_access:+plant=stream_build_bound \
             stream_port_reset_rebuild:+plant=stream_clear_window \
             stream_port_reset_rebuild:+plant=stream_keep_old

# Each interrupt and event check must fail on a planted bench error: an
# event expected with its enable bit clear, no record lost with the handover
# left whole, the event word written into the data of a MEM_READ, a wait
# bound of 2 us for an event behind a 16-chunk response, headers looked for
# from 100 us before a rise, one event
# expected per rising edge while the device takes nothing, the rearm left
# out, a handler that drains until FQ_STATUS reads 0, no event expected after
# USB_RESET with irq high, IRQ_STATUS expected kept by the core reset, and
# an enabled cause left set at the start of a test that expects no event.
TB_PLANTS += irq_each_cause:+plant=irq_mask_event irq_each_cause:+plant=irq_lost_none \
             irq_event_read_256:+plant=irq_event_in_data irq_event_read_load:+plant=irq_event_in_data \
             irq_event_read_load:+plant=irq_bound_short irq_event_read_256:+plant=irq_order_early \
             irq_coalesce:+plant=irq_no_coalesce irq_rearm:+plant=irq_no_rearm \
             irq_fault_storm:+plant=irq_drain_all irq_usb_reset:+plant=irq_reset_no_event \
             irq_core_reset:+plant=irq_core_kept reg_access:+plant=irq_enable_left

# Each check of the reset, register map and record rule tests that the
# design keeps must fail on a planted bench error: every tenant ready and
# rb_ack taken as high in the core reset, a core reset of five cycles, ones
# expected from the unused trace addresses, the trace registers expected kept
# through the core reset, the copy taken of the time mark at entry 0, the
# other one of DECOUPLE and LINK expected, no request offered, and the port
# left coupled or its link up.
TB_PLANTS += host_port_in_reset:+plant=reset_port_ready host_port_in_reset:+plant=reset_bus_ack \
             host_port_in_reset:+plant=reset_too_short \
             trace_unused_write:+plant=unused_read_value trace_data_reset:+plant=trace_reset_kept \
             trace_data_reset:+plant=trace_copy_empty decerr_decouple_record:+plant=record_type_swapped \
             decerr_link_record:+plant=record_type_swapped decerr_decouple_record:+plant=decerr_port_idle \
             decerr_decouple_record:+plant=decerr_kept decerr_link_record:+plant=decerr_kept

.PHONY: tb-selftest tb-verilator tb-verilator-suite tb-icarus tb-full tb-models tb-models-planted tb-list tb-planted coverage \
        tb tb-stream-planted tb-full-planted tb-registers tb-registers-check tb-registers-selftest

# ============================================================================
# Model self-test
# ============================================================================

tb-selftest: tb-alone-selftest tb-registers-selftest
	mkdir -p $(TB_BUILD)/selftest
	$(TB_ICARUS) -o $(TB_BUILD)/selftest/sdram.vvp tb/tb_sdram_model.v tb/tb_sdram_selftest.v
	status=0; vvp -n $(TB_BUILD)/selftest/sdram.vvp > $(TB_BUILD)/selftest/sdram.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) |selftest:' $(TB_BUILD)/selftest/sdram.log; \
	test $$status -eq 0 && grep -Eq '^tb_sdram_selftest: [0-9]+ passed, 0 failed$$' $(TB_BUILD)/selftest/sdram.log

# ============================================================================
# Register table
# ============================================================================

# The bench's register list is generated from the register table and
# committed. Every bench build checks it first, so a table change that the
# list does not follow stops the build.
TB_REGISTERS     := tb/tb_register_table.vh
TB_REGISTERS_GEN := $(PYTHON) scripts/gen_tb_registers.py host/regs/registers.tsv

tb-registers:
	$(TB_REGISTERS_GEN) --output $(TB_REGISTERS)

tb-registers-check:
	$(TB_REGISTERS_GEN) --check $(TB_REGISTERS)

# A list with one reset value changed, and a table with one register moved,
# must each fail the check.
tb-registers-selftest:
	mkdir -p $(TB_BUILD)/registers
	sed '/"PORT_WEIGHT"/s/0000_0010/0000_0011/' $(TB_REGISTERS) > $(TB_BUILD)/registers/stale.vh
	! cmp -s $(TB_REGISTERS) $(TB_BUILD)/registers/stale.vh
	! $(TB_REGISTERS_GEN) --check $(TB_BUILD)/registers/stale.vh 2> $(TB_BUILD)/registers/stale.log
	grep -q 'differs from' $(TB_BUILD)/registers/stale.log
	sed -E 's/^(CHAN_CTRL\t)0x00040/\10x00050/' host/regs/registers.tsv > $(TB_BUILD)/registers/moved.tsv
	! cmp -s host/regs/registers.tsv $(TB_BUILD)/registers/moved.tsv
	! $(PYTHON) scripts/gen_tb_registers.py $(TB_BUILD)/registers/moved.tsv --check $(TB_REGISTERS) \
	    2> $(TB_BUILD)/registers/moved.log
	grep -q 'differs from' $(TB_BUILD)/registers/moved.log
	@echo "tb-registers-selftest: stale list and moved register both failed"

# ============================================================================
# Verilator
# ============================================================================

$(TB_BUILD)/verilator/inputs.sha256: FORCE
	$(PYTHON) scripts/content_stamp.py $@ $(TB_SOURCES) $(TB_HEADERS) $(TB_DUT_FILES) tb/tb.mk

$(TB_BUILD)/verilator/tb_top: $(TB_BUILD)/verilator/inputs.sha256 | tb-registers-check
	mkdir -p $(TB_BUILD)/verilator
	$(TB_VERILATOR) --top-module tb_top -Mdir $(TB_BUILD)/verilator -o tb_top \
	    $(TB_SOURCES) $(TB_DUT_FILES) > $(TB_BUILD)/verilator/build.log 2>&1 || \
	    { tail -40 $(TB_BUILD)/verilator/build.log; exit 1; }

# The suite's shards and the planted runs need only the built benches, so
# they run side by side; -O keeps each one's output in one piece.
tb-verilator: $(TB_BUILD)/verilator/tb_top $(TB_WALKS4)
	$(MAKE) --no-print-directory -j 4 -O tb-verilator-suite tb-planted tb-burst-planted tb-walks-planted

tb-verilator-suite: $(TB_BUILD)/verilator/tb_top
	rm -f $(TB_BUILD)/verilator_*.log $(TB_BUILD)/verilator_*.status
	$(call tb_sharded,$(TB_BUILD)/verilator/tb_top +verilator+quiet +suite=$(TB_SUITE) $(TB_ARGS),$(TB_BUILD)/verilator)

# A run of the suite or of one test, make tb TB_ARGS=+test=NAME, without the
# planted runs
tb: $(TB_BUILD)/verilator/tb_top
	rm -f $(TB_BUILD)/run_*.log $(TB_BUILD)/run_*.status
	$(call tb_sharded,$(TB_BUILD)/verilator/tb_top +verilator+quiet +suite=$(TB_SUITE) $(TB_ARGS),$(TB_BUILD)/run)

# At most TB_PLANT_JOBS planted runs at a time: all 96 at once put a hundred
# processes on the machine's 15 cores beside the suite's shards, which left
# CI's single-threaded steps a small part of a core each.
TB_PLANT_JOBS ?= 12

# tb_planted runs the plants of list $(1) with the bench arguments $(2) and
# logs named planted_$(3)TEST.ARGS, at most TB_PLANT_JOBS at a time; each
# run must fail with an ERROR line. An entry TEST:ARGS:'TEXT' must fail with
# an ERROR line of its test that matches TEXT, the message of the check meant
# to catch it. Every plant on a test that fails without it needs one.
define tb_planted
	for plant in $(1); do \
	    test=$${plant%%:*}; rest=$${plant#*:}; args=$${rest%%:*}; name=$(3)$$test.$${args//[^a-z0-9_]/_}; \
	    while [ $$(jobs -rp | wc -l) -ge $(TB_PLANT_JOBS) ]; do wait -n; done; \
	    ( status=0; $(TB_BUILD)/verilator/tb_top +test=$$test $$args $(2) > $(TB_BUILD)/planted_$$name.log 2>&1 || status=$$?; \
	      echo $$status > $(TB_BUILD)/planted_$$name.status ) & \
	done; wait; \
	for plant in $(1); do \
	    test=$${plant%%:*}; rest=$${plant#*:}; args=$${rest%%:*}; name=$(3)$$test.$${args//[^a-z0-9_]/_}; \
	    text=""; [ "$$rest" = "$$args" ] || text="$${rest#*:}"; \
	    log=$(TB_BUILD)/planted_$$name.log; status=$$(cat $(TB_BUILD)/planted_$$name.status); \
	    if [ $$status -ne 0 ] && grep -Eq '^tb_top: 0 passed, 1 failed$$' $$log && \
	       grep -Eq ' ERROR '"$${text:+$$test: .*$$text}" $$log; \
	    then echo "PASS planted $$args$(2:%= %) in $$test$${text:+, by its own check}"; \
	    else echo "FAIL planted $$args$(2:%= %) in $$test was not caught$${text:+ by its own check}, see $$log"; exit 1; fi; \
	done
endef

tb-planted: $(TB_BUILD)/verilator/tb_top
	@$(call tb_planted,$(TB_PLANTS),,)

tb-full-planted: $(TB_BUILD)/verilator/tb_top
	@$(call tb_planted,$(TB_FULL_PLANTS),+full,full_)

# link_burst_mix fails without a plant, so its planted run is judged by the
# rate check's own message: with the peers given nothing in the second phase,
# that phase must report 0.0 MB/s each way on both links.
.PHONY: tb-burst-planted

tb-burst-planted: $(TB_BUILD)/verilator/tb_top
	@log=$(TB_BUILD)/planted_link_burst_mix.burst_silent.log; status=0; \
	$(TB_BUILD)/verilator/tb_top +test=link_burst_mix +plant=burst_silent > $$log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -Eq '^tb_top: 0 passed, 1 failed$$' $$log && \
	   grep -q ' ERROR link_burst_mix: bursts of 12: link 0 carried 0.0 and 0.0 MB/s' $$log && \
	   grep -q ' ERROR link_burst_mix: bursts of 12: link 1 carried 0.0 and 0.0 MB/s' $$log; \
	then echo "PASS planted +plant=burst_silent in link_burst_mix"; \
	else echo "FAIL planted +plant=burst_silent in link_burst_mix was not caught, see $$log"; exit 1; fi

# ============================================================================
# Four walk slots
# ============================================================================

# A copy of the subsystem with WALKS = 4 must fail each check that six walks
# ran at once, each with its own message. The bench builds beside the main
# one, so tb-verilator waits for both.
TB_WALKS4_CHECKS := \
    walks_eight_ports:'walk slots were busy with eight ports missing, not 6' \
    walks_inv_each_kind:'walks busy at inv_start, not 6' \
    walks_channel_reset:'never went down with 6 walks reading'

$(TB_WALKS4): $(TB_BUILD)/verilator/inputs.sha256
	mkdir -p $(TB_BUILD)/walks4
	sed -E 's/^( *parameter +WALKS *= *)6( *)$$/\14\2/' rtl/subsystem/barbet_subsystem.v > $(TB_WALKS4_RTL)
	grep -Eq '^ *parameter +WALKS *= *4 *$$' $(TB_WALKS4_RTL) || \
	    { echo "tb: rtl/subsystem/barbet_subsystem.v has no WALKS = 6 line to plant"; exit 1; }
	$(TB_VERILATOR) --top-module tb_top -Mdir $(TB_BUILD)/walks4 -o tb_top $(TB_SOURCES) \
	    $(filter-out rtl/subsystem/barbet_subsystem.v,$(TB_DUT_FILES)) $(TB_WALKS4_RTL) \
	    > $(TB_BUILD)/walks4/build.log 2>&1 || { tail -40 $(TB_BUILD)/walks4/build.log; exit 1; }

.PHONY: tb-walks-planted

tb-walks-planted: $(TB_WALKS4)
	@for check in $(TB_WALKS4_CHECKS); do \
	    test=$${check%%:*}; text=$${check#*:}; log=$(TB_BUILD)/planted_walks4_$$test.log; status=0; \
	    $(TB_WALKS4) +test=$$test > $$log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] && grep -Eq '^tb_top: 0 passed, 1 failed$$' $$log && grep -q " ERROR $$test: .*$$text" $$log; \
	    then echo "PASS planted WALKS = 4 in $$test"; \
	    else echo "FAIL planted WALKS = 4 in $$test was not caught, see $$log"; exit 1; fi; \
	done

tb-full: $(TB_BUILD)/verilator/tb_top
	rm -f $(TB_BUILD)/full_*.log $(TB_BUILD)/full_*.status
	$(call tb_sharded,$(TB_BUILD)/verilator/tb_top +verilator+quiet +suite=all $(TB_FULL_ARGS) $(TB_ARGS),$(TB_BUILD)/full)

# ============================================================================
# Line coverage
# ============================================================================

# The CI suite runs on a build with line coverage, and the RTL folders must
# reach the bar. Testbench and primitive model lines are not counted.
TB_COVERAGE_BAR := 90

$(TB_BUILD)/coverage/tb_top: $(TB_BUILD)/verilator/inputs.sha256
	mkdir -p $(TB_BUILD)/coverage
	$(TB_VERILATOR) --coverage-line --top-module tb_top -Mdir $(TB_BUILD)/coverage -o tb_top \
	    $(TB_SOURCES) $(TB_DUT_FILES) > $(TB_BUILD)/coverage/build.log 2>&1 || \
	    { tail -40 $(TB_BUILD)/coverage/build.log; exit 1; }

coverage: $(TB_BUILD)/coverage/tb_top
	rm -f $(TB_BUILD)/coverage/coverage.dat
	$(call tb_check,$(TB_BUILD)/coverage/tb_top +verilator+quiet +suite=all +finish_on_fail \
	    +verilator+coverage+file+$(TB_BUILD)/coverage/coverage.dat $(TB_ARGS),$(TB_BUILD)/coverage/run.log)
	verilator_coverage --write-info $(TB_BUILD)/coverage/coverage.info $(TB_BUILD)/coverage/coverage.dat
	$(PYTHON) scripts/coverage_report.py $(TB_BUILD)/coverage/coverage.info \
	    --folders rtl/subsystem rtl/shell rtl/common rtl/cells/fpga rtl/top --bar $(TB_COVERAGE_BAR)

tb-list: $(TB_BUILD)/verilator/tb_top
	$(TB_BUILD)/verilator/tb_top +list

# One run per protocol model counterexample, on the bench its level line
# names: the top level, or the port or L2 unit case bench. A case passes only
# when its bench printed its pass line; a line the bench cannot run, a missing
# level line or a crash fails it, and the reason is printed.
TB_CASE_BUILD   := $(BUILD)/unit/cases
TB_CASE_VFLAGS  := --binary --timing -j 2 -Wno-fatal -Wno-INITIALDLY -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Itb
TB_CASE_PORT    := $(TB_CASE_BUILD)/port/tb_port_cases
TB_CASE_L2TLB   := $(TB_CASE_BUILD)/l2tlb/tb_l2tlb_cases

$(TB_CASE_PORT): tb/unit/port/tb_port_cases.v tb/unit/port/port_stream_table.vh tb/tb_case_reader.vh $(PORT_RTL)
	rm -rf $(TB_CASE_BUILD)/port && mkdir -p $(TB_CASE_BUILD)/port
	verilator $(TB_CASE_VFLAGS) -Itb/unit/port --top-module tb_port_cases -Mdir $(TB_CASE_BUILD)/port -o tb_port_cases \
	    tb/unit/port/tb_port_cases.v $(PORT_RTL) > $(TB_CASE_BUILD).port.log 2>&1 || \
	    { tail -20 $(TB_CASE_BUILD).port.log; exit 1; }

$(TB_CASE_L2TLB): tb/unit/l2tlb/tb_l2tlb_cases.v tb/tb_case_reader.vh $(L2TLB_RTL)
	rm -rf $(TB_CASE_BUILD)/l2tlb && mkdir -p $(TB_CASE_BUILD)/l2tlb
	verilator $(TB_CASE_VFLAGS) --top-module tb_l2tlb_cases -Mdir $(TB_CASE_BUILD)/l2tlb -o tb_l2tlb_cases \
	    tb/unit/l2tlb/tb_l2tlb_cases.v $(L2TLB_RTL) > $(TB_CASE_BUILD).l2tlb.log 2>&1 || \
	    { tail -20 $(TB_CASE_BUILD).l2tlb.log; exit 1; }

# tb_case runs one case file as test $(2) and leaves PASS or FAIL in the
# shell variable verdict, with the reason in why.
define tb_case
	level=$$(sed -n 's/^level: *//p' $(1)); log=$(TB_BUILD)/$(2).log; why=""; \
	case "$$level" in \
	    top) $(TB_BUILD)/verilator/tb_top +test=model_case +case=$(1) $(3) > $$log 2>&1 || true; \
	         grep -Eq '^tb_top: 1 passed, 0 failed$$' $$log && verdict=PASS || { verdict=FAIL; \
	         why="$$(grep -c 'not run at the top level' $$log || true) lines not run"; };; \
	    "unit port") $(TB_CASE_PORT) +test=$(2) +case=$(1) $(3) > $$log 2>&1 || true; \
	         grep -q "^TEST PASSED $(2)$$" $$log && ! grep -q ERROR $$log && verdict=PASS || verdict=FAIL;; \
	    "unit l2tlb") $(TB_CASE_L2TLB) +test=$(2) +case=$(1) $(3) > $$log 2>&1 || true; \
	         grep -q "^TEST PASSED $(2)$$" $$log && ! grep -q ERROR $$log && verdict=PASS || verdict=FAIL;; \
	    *) verdict=FAIL; why="no level line";; \
	esac
endef

tb-models: $(TB_BUILD)/verilator/tb_top $(TB_CASE_PORT) $(TB_CASE_L2TLB)
	@if [ -z "$(TB_MODEL_CASES)" ]; then echo "tb: no tests/cases/model_*.txt files"; exit 1; fi
	@passed=0; failed=0; \
	for case in $(TB_MODEL_CASES); do \
	    name=$$(basename $$case .txt); \
	    $(call tb_case,$$case,$$name,); \
	    if [ $$verdict = PASS ]; then passed=$$((passed + 1)); echo "PASS $$name ($$level)"; \
	    else failed=$$((failed + 1)); echo "FAIL $$name ($$level$${why:+, $$why}, see $(TB_BUILD)/$$name.log)"; fi; \
	done; \
	echo "tb-models: $$passed passed, $$failed failed"; test $$failed -eq 0

# Each planted error must fail its case: a case file with a wrong expected
# frame or a missing hold, or a bench define that moves a same-cycle event,
# expects the wrong frame or hides inv_busy from the port's lookup stage. The
# link plants record an execution late, keep the peer from settling at a
# SYNC, resend a held or replayed frame as a new one, or widen the window.
# The credit plants keep a peer within the credit where the case ignores it,
# send beyond it, resend a frame reported received, or expect a stale credit.
# The AW hold plants expect the credit of a READ freed at its AR or of a
# second held WRITE counted free, or record a READ's AR 20 us early so that
# it seems to pass an overlapping WRITE.
# The reader plants give a bench a line of too many words, a line too long
# and a file of too many lines.
TB_MODEL_PLANTS := \
    tests/cases/planted_model_fence_words.txt:model_fence: \
    tests/cases/planted_model_utlb_inv_compare_long.txt:model_utlb_inv_compare: \
    tests/cases/planted_model_l2_fill_collision_lines.txt:model_l2_fill_collision: \
    tests/cases/planted_model_fence.txt:model_fence: \
    tests/cases/planted_model_held_translation.txt:model_held_translation: \
    tests/cases/planted_model_marked_walk_fill.txt:model_marked_walk_fill: \
    tests/cases/model_utlb_inv_compare.txt:model_utlb_inv_compare:+plant=late \
    tests/cases/model_utlb_fill_compare.txt:model_utlb_fill_compare:+plant=late \
    tests/cases/model_utlb_hit_inv_cycle.txt:model_utlb_hit_inv_cycle:+plant=frame \
    tests/cases/model_result_at_inv_start.txt:model_result_at_inv_start:+plant=late \
    tests/cases/model_retry_livelock.txt:model_retry_livelock:+plant=nobusy \
    tests/cases/model_l2_fill_collision.txt:model_l2_fill_collision:+plant=late \
    tests/cases/model_l2_lookup_marking.txt:model_l2_lookup_marking:+plant=frame \
    tests/cases/model_link_ack_before_execute.txt:model_link_ack_before_execute:+plant=exec_late \
    tests/cases/model_link_lost_ack_drop.txt:model_link_lost_ack_drop:+plant=nosettle \
    tests/cases/planted_model_link_unfinished_op.txt:model_link_unfinished_op: \
    tests/cases/model_link_old_session_frame.txt:model_link_old_session_frame:+plant=session \
    tests/cases/model_link_window.txt:model_link_window:+plant=window \
    tests/cases/model_link_window.txt:model_link_window:+plant=alias \
    tests/cases/model_link_beyond_credit.txt:model_link_beyond_credit:+plant=credit_kept \
    tests/cases/model_link_credit_in_flight.txt:model_link_credit_in_flight:+plant=credit_ignore \
    tests/cases/model_link_received_resent.txt:model_link_received_resent:+plant=resend \
    tests/cases/planted_model_link_stale_credit.txt:model_link_stale_credit: \
    tests/cases/planted_model_link_read_past_held_write.txt:model_link_read_past_held_write: \
    tests/cases/planted_model_link_held_write_pair.txt:model_link_held_write_pair: \
    tests/cases/model_link_read_over_held_write.txt:model_link_read_over_held_write:+plant=issue_early

tb-models-planted: $(TB_BUILD)/verilator/tb_top $(TB_CASE_PORT) $(TB_CASE_L2TLB)
	@for plant in $(TB_MODEL_PLANTS); do \
	    file=$${plant%%:*}; rest=$${plant#*:}; name=$${rest%%:*}; args=$${rest#*:}; \
	    $(call tb_case,$$file,$$name,$$args); \
	    cp $(TB_BUILD)/$$name.log $(TB_BUILD)/planted_$$name.log; \
	    if [ $$verdict = FAIL ] && grep -q ERROR $(TB_BUILD)/planted_$$name.log; \
	    then echo "PASS planted $$(basename $$file) $$args caught"; \
	    else echo "FAIL planted $$(basename $$file) $$args not caught, see $(TB_BUILD)/planted_$$name.log"; exit 1; fi; \
	done

# ============================================================================
# Icarus
# ============================================================================

$(TB_BUILD)/icarus/tb_top.vvp: $(TB_SOURCES) $(TB_HEADERS) $(TB_DUT_FILES) tb/tb.mk | tb-registers-check
	mkdir -p $(TB_BUILD)/icarus
	$(TB_ICARUS) -s tb_top -o $@ $(TB_SOURCES) $(TB_DUT_FILES) > $(TB_BUILD)/icarus/build.log 2>&1 || \
	    { tail -40 $(TB_BUILD)/icarus/build.log; exit 1; }

tb-icarus: $(TB_BUILD)/icarus/tb_top.vvp
	$(call tb_check,vvp -n $(TB_BUILD)/icarus/tb_top.vvp +suite=$(TB_ICARUS_SUITE) $(TB_ARGS),$(TB_BUILD)/icarus.log)

# ============================================================================
# Tests alone against their shards
# ============================================================================

# Every test of the CI suite runs alone, one process each, and the suite runs
# in the CI's shards, at most TB_ALONE_JOBS processes at a time. A test that
# fails alone and is not a listed miss, or whose verdict alone differs from
# its verdict in its shard, fails the target. Only verdicts are compared, so
# a test with a waived check counts here as a listed miss whichever of its
# checks failed.
TB_ALONE_JOBS   ?= 6
TB_ALONE_CASES  := tests/cases/tb_alone_verdicts.tsv

.PHONY: tb-alone tb-alone-selftest

tb-alone: $(TB_BUILD)/verilator/tb_top
	rm -rf $(TB_BUILD)/alone
	$(PYTHON) scripts/tb_alone.py --binary $(TB_BUILD)/verilator/tb_top --out $(TB_BUILD)/alone \
	    --suite $(TB_SUITE) --shards $(TB_SHARDS) --jobs $(TB_ALONE_JOBS) --args "$(TB_ARGS)" \
	    --misses "$(TB_KNOWN_MISSES) $(TB_WAIVED_TESTS)"

# The case table holds a test that differs between its runs, one that fails
# alone without being a listed miss, one without a verdict alone and one
# missing from its shard; each must be reported, and the run must fail.
tb-alone-selftest:
	@mkdir -p $(TB_BUILD); status=0; $(PYTHON) scripts/tb_alone.py --judge $(TB_ALONE_CASES) --misses "$(TB_KNOWN_MISSES)" \
	    > $(TB_BUILD)/tb_alone_selftest.log 2>&1 || status=$$?; \
	for expected in "reg_access differs" "hit_miss fails" "mem_access no verdict alone" \
	                "block_2mb no verdict in shard" "6 tests, 4 failed"; do \
	    grep -q "tb_alone: $$expected" $(TB_BUILD)/tb_alone_selftest.log || \
	        { echo "FAIL tb-alone-selftest: '$$expected' not reported, see $(TB_BUILD)/tb_alone_selftest.log"; exit 1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "FAIL tb-alone-selftest: the case table passed"; exit 1; fi; \
	echo "PASS tb-alone-selftest: four planted rows caught"

# ============================================================================
# Stream table forwarding removed from the RTL
# ============================================================================

# A copy of the port's stream table lookup loses the line that forwards the
# rebuild's write data, and stream_rebuild_collision must fail on a bench
# built with it. The sed must change exactly one line. The build takes as
# long as the bench's own, so this runs outside CI, where the forced plant
# stream_forward_off stands in for it.
STREAM_PLANT_DIR  := $(TB_BUILD)/stream_planted
STREAM_PLANT_FILE := rtl/subsystem/barbet_port_smatch.v
STREAM_PLANT_SED  := s/^( *wire +forward_hit *= ).*;/\11'b0;/

tb-stream-planted:
	rm -rf $(STREAM_PLANT_DIR) && mkdir -p $(STREAM_PLANT_DIR)
	sed -E "$(STREAM_PLANT_SED)" $(STREAM_PLANT_FILE) > $(STREAM_PLANT_DIR)/$(notdir $(STREAM_PLANT_FILE))
	changed=$$(diff $(STREAM_PLANT_FILE) $(STREAM_PLANT_DIR)/$(notdir $(STREAM_PLANT_FILE)) | grep -c '^>' || true); \
	diff $(STREAM_PLANT_FILE) $(STREAM_PLANT_DIR)/$(notdir $(STREAM_PLANT_FILE)) || true; \
	test "$$changed" -eq 1 || { echo "tb-stream-planted: the sed changed $$changed lines, not 1"; exit 1; }
	$(TB_VERILATOR) --top-module tb_top -Mdir $(STREAM_PLANT_DIR)/obj -o tb_top \
	    $(TB_SOURCES) $(filter-out $(STREAM_PLANT_FILE),$(TB_DUT_FILES)) \
	    $(STREAM_PLANT_DIR)/$(notdir $(STREAM_PLANT_FILE)) > $(STREAM_PLANT_DIR)/build.log 2>&1 || \
	    { tail -40 $(STREAM_PLANT_DIR)/build.log; exit 1; }
	@log=$(STREAM_PLANT_DIR)/run.log; status=0; \
	$(STREAM_PLANT_DIR)/obj/tb_top +test=stream_rebuild_collision > $$log 2>&1 || status=$$?; \
	grep -m 12 -E ' ERROR ' $$log || true; \
	grep -E 'same-word collisions in| (PASS|FAIL) ' $$log || true; \
	if [ $$status -ne 0 ] && grep -Eq '^tb_top: 0 passed, 1 failed$$' $$log && grep -q ' ERROR ' $$log; \
	then echo "PASS planted forwarding removal in stream_rebuild_collision"; \
	else echo "FAIL planted forwarding removal in stream_rebuild_collision was not caught, see $$log"; exit 1; fi
