# ----------------------------------------------------------------------------
# routed.mk  Crossing and I/O checks on the routed designs
# ----------------------------------------------------------------------------

.PHONY: crossings crossing-table io-budget routed-seeds routed-checks-selftest

# ============================================================================
# Crossings and I/O figures of every routed seed
# ============================================================================

# The checks after place and route read every seed that has a routed design.
# A seed stopped by the time limit has none; it is named in the output and
# fails the place-and-route bar, not these checks. The committed seed, when
# it is among SEEDS, must have a routed design, and so must one seed at least.
ROUTED_SEEDS   = $(strip $(foreach s,$(SEEDS),$(if $(wildcard $(BUILD)/pnr/seed$(s).routed.json),$(s))))
UNROUTED_SEEDS = $(filter-out $(ROUTED_SEEDS),$(SEEDS))

routed-seeds:
	@for seed in $(UNROUTED_SEEDS); do \
	    echo "seed $$seed: no routed design, place and route did not finish, not checked"; \
	done
	@test -n "$(ROUTED_SEEDS)" || { echo "routed seeds: none"; exit 1; }
	@test -z "$(filter $(COMMITTED_SEED),$(UNROUTED_SEEDS))" || \
	    { echo "committed seed $(COMMITTED_SEED): no routed design"; exit 1; }
	@echo "routed seeds: $(ROUTED_SEEDS)"

# Each seed's routed design is loaded by a nextpnr process of its own, about
# 3.5 GB and 40 s each, so the seeds run side by side. A seed passes only
# with a zero exit status and the closing line of its report.
ROUTED_RUN = for seed in $(ROUTED_SEEDS); do \
	    ( status=0; $(2)=$(BUILD)/pnr/seed$$seed.$(1).md \
	      nextpnr-ecp5 $(DEVICE_FLAGS) --json $(BUILD)/pnr/seed$$seed.routed.json \
	        --run flow/routed_$(1).py > $(BUILD)/pnr/seed$$seed.$(1).log 2>&1 || status=$$?; \
	      echo $$status > $(BUILD)/pnr/seed$$seed.$(1).status ) & \
	done; wait

crossings: routed-seeds
	rm -f $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s).crossings.md)
	export CROSSING_TABLE=doc/specification.rst; $(call ROUTED_RUN,crossings,CROSSING_REPORT)
	status=0; for seed in $(ROUTED_SEEDS); do \
	    echo "seed $$seed"; cat $(BUILD)/pnr/seed$$seed.crossings.md || status=1; \
	    test "$$(cat $(BUILD)/pnr/seed$$seed.crossings.status)" = 0 || status=1; \
	    grep -q '^crossings: .* met$$' $(BUILD)/pnr/seed$$seed.crossings.md || status=1; \
	done; exit $$status

# The specification's crossing table gives the committed seed's worst routed
# path of each row, written by this target after make crossings.
crossing-table:
	$(PYTHON) scripts/crossing_routed_column.py doc/specification.rst \
	    $(BUILD)/pnr/seed$(COMMITTED_SEED).crossings.md

io-budget: routed-seeds
	rm -f $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s).io.md $(BUILD)/pnr/seed$(s).io.json)
	$(call ROUTED_RUN,io,IO_REPORT)
	for seed in $(ROUTED_SEEDS); do \
	    test "$$(cat $(BUILD)/pnr/seed$$seed.io.status)" = 0 || \
	        { tail -5 $(BUILD)/pnr/seed$$seed.io.log; exit 1; }; \
	done
	$(PYTHON) scripts/io_budget.py \
	    $(foreach s,$(ROUTED_SEEDS),$(BUILD)/pnr/seed$(s).io.json)

# ============================================================================
# Selftest on small routed designs
# ============================================================================

# crossing_cases.v is placed and routed three times. Without a plant every
# crossing is named and within its bound. PLANT=1 routes one synchronizer
# input through a chain of 40 LUTs, PLANT=2 adds a core
# flop that samples an sdram flop directly. The budget step reads the I/O
# figures of run 24, whose USB inputs had no input delay. It must fail on
# them, pass on a copy with the delay set on the USB inputs, and fail on that
# copy with one tighter assumed figure. The crossing-table script must write
# the routed column of a case table from plant 0's report and stop on a
# report without one of its rows. The seed guard must pass with an
# unrouted seed other than the committed one, and fail without the committed
# seed's routed design and with no routed design.
ROUTED_CASES := tests/cases/crossings
ROUTED_TEST  := $(BUILD)/routed-selftest

routed-checks-selftest:
	rm -rf $(ROUTED_TEST)
	mkdir -p $(ROUTED_TEST)
	for plant in 0 1 2; do \
	    ( status=0; { yosys -q -l $(ROUTED_TEST)/plant$$plant.yosys.log \
	        -p "read_verilog $(ROUTED_CASES)/crossing_cases.v; chparam -set PLANT $$plant crossing_cases; \
	            synth_ecp5 -top crossing_cases; write_json $(ROUTED_TEST)/plant$$plant.json" && \
	      nextpnr-ecp5 $(DEVICE_FLAGS) --placer static --seed 1 --lpf $(ROUTED_CASES)/crossing_cases.lpf \
	        --json $(ROUTED_TEST)/plant$$plant.json --write $(ROUTED_TEST)/plant$$plant.routed.json \
	        --log $(ROUTED_TEST)/plant$$plant.pnr.log > /dev/null 2>&1 && \
	      CROSSING_TABLE=$(ROUTED_CASES)/crossing_table.rst CROSSING_REPORT=$(ROUTED_TEST)/plant$$plant.md \
	      nextpnr-ecp5 $(DEVICE_FLAGS) --json $(ROUTED_TEST)/plant$$plant.routed.json \
	        --run flow/routed_crossings.py > $(ROUTED_TEST)/plant$$plant.check.log 2>&1; } || status=$$?; \
	      echo $$status > $(ROUTED_TEST)/plant$$plant.status ) & \
	done; wait
	cat $(ROUTED_TEST)/plant0.md $(ROUTED_TEST)/plant1.md $(ROUTED_TEST)/plant2.md
	test "$$(cat $(ROUTED_TEST)/plant0.status)" = 0
	grep -q '^crossings: .* 0 failures: met$$' $(ROUTED_TEST)/plant0.md
	test "$$(cat $(ROUTED_TEST)/plant1.status)" -ne 0
	grep -q '^| | | over the bound | .*u_sync_long\.' $(ROUTED_TEST)/plant1.md
	test "$$(cat $(ROUTED_TEST)/plant2.status)" -ne 0
	grep -q '^| sdram | core | not in the table | .*from stray_sdram' $(ROUTED_TEST)/plant2.md
	! $(PYTHON) scripts/io_budget.py tests/cases/pnr/io_figures_seed1.json > $(ROUTED_TEST)/io.md
	grep -q '^| usb_input_hold | 0.50 | 0.00 | no |$$' $(ROUTED_TEST)/io.md
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    [p.__setitem__("input_delay", 59) for p in d["pins"] if p["interface"] == "USB FIFO" and "from_pad" in p]; \
	    json.dump(d, open(sys.argv[2], "w"))' tests/cases/pnr/io_figures_seed1.json $(ROUTED_TEST)/io_delayed.json
	$(PYTHON) scripts/io_budget.py $(ROUTED_TEST)/io_delayed.json > $(ROUTED_TEST)/io_delayed.md
	grep -q '^| sdram_input_hold | 0.40 | 0.50 | yes |$$' $(ROUTED_TEST)/io_delayed.md
	! $(PYTHON) scripts/io_budget.py --assumed tests/cases/pnr/io_budget_tight.txt \
	    $(ROUTED_TEST)/io_delayed.json > $(ROUTED_TEST)/io_tight.md
	grep -q '^| sdram_input_hold | 0.40 | 0.30 | no |$$' $(ROUTED_TEST)/io_tight.md
	cp $(ROUTED_CASES)/crossing_table_routed.rst $(ROUTED_TEST)/table.rst
	$(PYTHON) scripts/crossing_routed_column.py $(ROUTED_TEST)/table.rst $(ROUTED_TEST)/plant0.md
	! cmp -s $(ROUTED_CASES)/crossing_table_routed.rst $(ROUTED_TEST)/table.rst
	grep -v '| toggle flag' $(ROUTED_TEST)/plant0.md > $(ROUTED_TEST)/plant0_short.md
	! $(PYTHON) scripts/crossing_routed_column.py $(ROUTED_TEST)/table.rst $(ROUTED_TEST)/plant0_short.md \
	    > $(ROUTED_TEST)/table-short.log 2>&1
	grep -q 'the report has no row sdram | core | toggle flag and shifted bit' $(ROUTED_TEST)/table-short.log
	mkdir -p $(ROUTED_TEST)/seeds/pnr
	! $(MAKE) --no-print-directory -s routed-seeds BUILD=$(ROUTED_TEST)/seeds SEEDS="1 2" \
	    > $(ROUTED_TEST)/seeds-none.log 2>&1
	grep -q '^routed seeds: none$$' $(ROUTED_TEST)/seeds-none.log
	touch $(ROUTED_TEST)/seeds/pnr/seed2.routed.json
	! $(MAKE) --no-print-directory -s routed-seeds BUILD=$(ROUTED_TEST)/seeds SEEDS="1 2" \
	    > $(ROUTED_TEST)/seeds-committed.log 2>&1
	grep -q '^committed seed 1: no routed design$$' $(ROUTED_TEST)/seeds-committed.log
	touch $(ROUTED_TEST)/seeds/pnr/seed1.routed.json
	$(MAKE) --no-print-directory -s routed-seeds BUILD=$(ROUTED_TEST)/seeds SEEDS="1 2 3" \
	    > $(ROUTED_TEST)/seeds-met.log
	grep -q '^seed 3: no routed design, place and route did not finish, not checked$$' \
	    $(ROUTED_TEST)/seeds-met.log
	grep -q '^routed seeds: 1 2$$' $(ROUTED_TEST)/seeds-met.log
