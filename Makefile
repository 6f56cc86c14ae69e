# ----------------------------------------------------------------------------
# Makefile  Build, test and implementation targets
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
BUILD       := build
PYTHON      ?= python3
export TMPDIR := /tmp

include flow/files.mk

.PHONY: all ci lint lint-fpga lint-asic asic-synth unit tb synth pack pnr ooc \
        release clean model check-pins check-pins-selftest planted planted-draw \
        report-synth pnr-report-selftest hold-check placement-png placed-png \
        fixed-cells fixed-cells-selftest

all: ci

# ============================================================================
# CI
# ============================================================================

# Every step runs even when an earlier one fails; the driver prints one
# closing line and exits non-zero on any failure. The testbench's build and
# runs and the co-simulation's chain are the longest, so every other step
# runs at niceness 10 and takes the cores that they leave.
ci:
	$(PYTHON) scripts/run_steps.py --log-dir $(BUILD)/ci --nice 10 --nice-except tb-verilator,cosim-builds \
	    lint-fpga lint-asic asic-synth check-pins check-pins-selftest check-pin-table \
	    check-pin-table-selftest check-clocks check-clocks-selftest pnr-report-selftest \
	    routed-checks-selftest hold-check \
	    unit tb-selftest tb-verilator tb-icarus 'synth>pack>fixed-cells>fixed-cells-selftest' planted \
	    'host-regs-check>host-regs-selftest>host-smoke>host-unit>host-unit-planted' \
	    'cosim-builds>cosim-smoke>driver-flow>cosim-smoke-planted>driver-flow-planted'

# ============================================================================
# Lint
# ============================================================================

# The crossing FIFOs hold their ready low while their reset is asserted, so an
# asynchronous reset also feeds logic there; SYNCASYNCNET is waived for that.
VERILATOR_LINT := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP \
                  -Wno-SYNCASYNCNET --timescale 1ps/1ps

lint: lint-fpga lint-asic

lint-fpga:
	$(VERILATOR_LINT) --top-module $(FPGA_TOP) $(PRIM_SIM_FILES) $(FPGA_FILES)

lint-asic:
	$(VERILATOR_LINT) --top-module $(ASIC_TOP) $(ASIC_FILES)

# ============================================================================
# ASIC wrapper, generic synthesis without a process kit
# ============================================================================

asic-synth: $(BUILD)/asic/barbet_asic.stat

$(BUILD)/asic/barbet_asic.stat: $(ASIC_FILES) flow/synth_asic.tcl
	mkdir -p $(BUILD)/asic
	ASIC_FILES="$(ASIC_FILES)" BUILD_DIR=$(BUILD)/asic \
	    yosys -q -l $(BUILD)/asic/yosys.log -c flow/synth_asic.tcl
	test -s $@

# ============================================================================
# FPGA synthesis and packing
# ============================================================================

# Long stages depend on a digest of their inputs' content, not on file dates,
# so a fresh checkout next to a kept build folder does not redo them.
.PHONY: FORCE
.DELETE_ON_ERROR:
FORCE:

synth: $(BUILD)/synth/barbet.json

$(BUILD)/synth/inputs.sha256: FORCE
	$(PYTHON) scripts/content_stamp.py $@ $(FPGA_FILES) flow/synth_fpga.tcl

$(BUILD)/synth/barbet.json: $(BUILD)/synth/inputs.sha256
	mkdir -p $(BUILD)/synth
	FPGA_FILES="$(FPGA_FILES)" BUILD_DIR=$(BUILD)/synth \
	    yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth_fpga.tcl
	$(PYTHON) scripts/synth_report.py $(BUILD)/synth/stat.txt \
	    --out $(BUILD)/synth/utilization.md

pack: $(BUILD)/synth/barbet.json $(LPF)
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(BUILD)/synth/barbet.json \
	    --lpf $(LPF) --pack-only --log $(BUILD)/synth/pack.log \
	    --report $(BUILD)/synth/pack_report.json
	$(PYTHON) scripts/pnr_report.py --pack-only $(BUILD)/synth/pack_report.json

# ============================================================================
# Fixed cells
# ============================================================================

# Each run packs the design, fixes the listed cells and stops before
# placement, so a table that no longer matches the netlist fails in CI.
FIXED_CELLS    := constraints/fixed_cells.txt
FIXED_CASES    := tests/cases/fixed_cells
FIXED_DIR      := $(BUILD)/fixed_cells
FIXED_FLAGS    := $(DEVICE_FLAGS) --json $(BUILD)/synth/barbet.json --lpf $(LPF) \
                  --placer static --pre-place flow/fixed_cells.py \
                  --pre-place $(FIXED_CASES)/stop_before_place.py

fixed-cells: $(BUILD)/synth/barbet.json
	mkdir -p $(FIXED_DIR)
	! FIXED_CELLS=$(FIXED_CELLS) nextpnr-ecp5 $(FIXED_FLAGS) > $(FIXED_DIR)/table.log 2>&1
	grep -q 'stopped before placement' $(FIXED_DIR)/table.log
	listed=$$(grep -c '^u_' $(FIXED_CELLS)); \
	fixed=$$(grep -c '^fixed before placement: ' $(FIXED_DIR)/table.log); \
	grep '^fixed before placement: ' $(FIXED_DIR)/table.log; \
	test "$$listed" -gt 0 && test "$$listed" -eq "$$fixed"

fixed-cells-selftest: $(BUILD)/synth/barbet.json
	mkdir -p $(FIXED_DIR)
	for case in missing_cell:'no cell' not_ram:'not a DP16KD' no_bel:'no block RAM bel' \
	            unparsed:'unparsed line'; do \
	    name=$${case%%:*}; message=$${case#*:}; \
	    ! FIXED_CELLS=$(FIXED_CASES)/$$name.txt nextpnr-ecp5 $(FIXED_FLAGS) \
	        > $(FIXED_DIR)/$$name.log 2>&1 || exit 1; \
	    grep "^RuntimeError: fixed_cells: .*$$message" $(FIXED_DIR)/$$name.log || exit 1; \
	    ! grep -q 'stopped before placement' $(FIXED_DIR)/$$name.log || exit 1; \
	done

# ============================================================================
# Place and route (outside CI)
# ============================================================================

SEEDS         ?= 1 2 3 4
COMMITTED_SEED = 1

pnr: $(BUILD)/pnr/routed
	$(PYTHON) scripts/pnr_report.py --committed-seed $(COMMITTED_SEED) \
	    $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s).json)

# The fabric has no placement regions. With regions beside the MAC, SDRAM and
# usb banks no seed routed in three hours (run 41), and without them the
# placement takes 5 to 16% less wire and three seeds met every clock within
# an hour of routing (run 42). A seed that has not finished in three hours is stopped, and
# its report then gives no figure, which fails the target.
PNR_TIMEOUT   := 3h

$(BUILD)/pnr/inputs.sha256: FORCE
	$(PYTHON) scripts/content_stamp.py $@ $(BUILD)/synth/barbet.json $(LPF) \
	    $(FIXED_CELLS) flow/fixed_cells.py flow/placed_cells.py

$(BUILD)/pnr/routed: $(BUILD)/synth/barbet.json $(BUILD)/pnr/inputs.sha256
	mkdir -p $(BUILD)/pnr
	for seed in $(SEEDS); do \
	    ( PLACED_REPORT=$(BUILD)/pnr/seed$$seed.placed.json FIXED_CELLS=$(FIXED_CELLS) \
	      timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE_FLAGS) --json $(BUILD)/synth/barbet.json \
	        --lpf $(LPF) --placer static --seed $$seed \
	        --pre-place flow/fixed_cells.py --pre-route flow/placed_cells.py \
	        --log $(BUILD)/pnr/seed$$seed.log \
	        --report $(BUILD)/pnr/seed$$seed.json \
	        --textcfg $(BUILD)/pnr/seed$$seed.config \
	        --write $(BUILD)/pnr/seed$$seed.routed.json \
	        > $(BUILD)/pnr/seed$$seed.out 2>&1 || true ) & \
	done; wait
	touch $@

# The report must count a hold violation line, read a complete log without
# one as zero, and give no figure for a log without the post-route timing
# report or with a hold count that its path reports do not match. Its
# crossing check must pass the routed crossings within their bound, and fail
# on one over it, on an unknown clock, on none and on an unparsed line.
pnr-report-selftest:
	status=0; $(PYTHON) scripts/pnr_report.py --committed-seed 1 \
	    $(foreach s,1 2 3 4,tests/cases/pnr/seed$(s).json) > $(BUILD)/pnr-report-selftest.log || status=$$?; \
	cat $(BUILD)/pnr-report-selftest.log; \
	test $$status -ne 0 && \
	grep -q '^| 1 | hold | - | 3 violations | - | no |$$' $(BUILD)/pnr-report-selftest.log && \
	grep -q '^| 2 | hold | - | no hold figure, no post-route timing report | - | no |$$' $(BUILD)/pnr-report-selftest.log && \
	grep -q '^| 3 | hold | - | 0 violations | - | yes |$$' $(BUILD)/pnr-report-selftest.log && \
	grep -q '^| 4 | hold | - | no hold figure, 3 hold paths against a count of 12 | - | no |$$' $(BUILD)/pnr-report-selftest.log && \
	grep -q '^committed seed 1: not met; other seeds met: 3$$' $(BUILD)/pnr-report-selftest.log
	$(PYTHON) scripts/pnr_report.py --crossings tests/cases/pnr/crossings_met.log
	for bad in long unknown none unparsed; do \
	    ! $(PYTHON) scripts/pnr_report.py --crossings tests/cases/pnr/crossings_$$bad.log \
	        > $(BUILD)/pnr-report-crossings-$$bad.log || exit 1; \
	    cat $(BUILD)/pnr-report-crossings-$$bad.log; \
	done
	grep -q '| 10.40 | 10.0 | no |$$' $(BUILD)/pnr-report-crossings-long.log
	grep -q 'unknown clock in' $(BUILD)/pnr-report-crossings-unknown.log
	grep -q 'no crossing in the post-route report' $(BUILD)/pnr-report-crossings-none.log
	grep -q 'unparsed line' $(BUILD)/pnr-report-crossings-unparsed.log

# Capture flops on a clock that is routed in fabric after a LUT must fail
# nextpnr's hold check on the device, the same flops on the launch clock's
# global net must pass it, and the report must read both logs.
HOLD_DIR   := $(BUILD)/hold
HOLD_CASE  := tests/cases/hold/hold_late_clock
HOLD_FLAGS := $(DEVICE_FLAGS) --placer static --seed 1 --lpf $(HOLD_CASE).lpf

hold-check:
	mkdir -p $(HOLD_DIR)
	for gated in 0 1; do \
	    yosys -q -l $(HOLD_DIR)/gated$$gated.yosys.log \
	        -p "read_verilog $(HOLD_CASE).v; chparam -set GATED $$gated hold_late_clock; \
	            synth_ecp5 -top hold_late_clock; write_json $(HOLD_DIR)/gated$$gated.json"; \
	done
	nextpnr-ecp5 $(HOLD_FLAGS) --json $(HOLD_DIR)/gated0.json --log $(HOLD_DIR)/gated0.log > /dev/null 2>&1
	! nextpnr-ecp5 $(HOLD_FLAGS) --json $(HOLD_DIR)/gated1.json --log $(HOLD_DIR)/gated1.log > /dev/null 2>&1
	grep -A 14 'Hold/min time violations' $(HOLD_DIR)/gated1.log
	$(PYTHON) scripts/pnr_report.py --hold $(HOLD_DIR)/gated0.log
	! $(PYTHON) scripts/pnr_report.py --hold $(HOLD_DIR)/gated1.log > $(HOLD_DIR)/gated1.report
	cat $(HOLD_DIR)/gated1.report
	grep -q '^| $(HOLD_DIR)/gated1.log | [1-9][0-9]* | no |$$' $(HOLD_DIR)/gated1.report

# Placement picture of the committed seed by unit. It reads the routed
# design, which the place-and-route run must write with --write.
placement-png:
	$(PYTHON) scripts/placement_png.py $(BUILD)/pnr/seed$(COMMITTED_SEED).routed.json \
	    $(BUILD)/pnr/seed$(COMMITTED_SEED)-units.png --title "seed $(COMMITTED_SEED)"

# The placement of any seed as written before routing, also of one that
# did not finish routing
SEED ?= $(COMMITTED_SEED)

placed-png:
	$(PYTHON) scripts/placement_png.py $(BUILD)/pnr/seed$(SEED).placed.json \
	    $(BUILD)/pnr/seed$(SEED)-placed.png --title "seed $(SEED), placed"

bitstream: pnr
	ecppack --compress $(BUILD)/pnr/seed$(COMMITTED_SEED).config $(BUILD)/pnr/barbet.bit

OOC_UNITS := barbet_port barbet_l2tlb barbet_walker barbet_xbar barbet_trace barbet_config
OOC_FREQ  := 67

ooc:
	mkdir -p $(BUILD)/ooc
	for unit in $(OOC_UNITS) shell_request_engine shell_rgmii_framing; do \
	    files="$(SUBSYSTEM_FILES)"; \
	    if [ $$unit = shell_request_engine ]; then files="$(ENGINE_RTL)"; fi; \
	    if [ $$unit = shell_rgmii_framing ]; then files="$(FRAMING_FILES)"; fi; \
	    ( UNIT_FILES="$$files" UNIT=$$unit BUILD_DIR=$(BUILD)/ooc \
	        yosys -q -l $(BUILD)/ooc/$$unit.yosys.log -c flow/synth_unit.tcl && \
	      nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --placer static \
	        --freq $(OOC_FREQ) --json $(BUILD)/ooc/$$unit.json \
	        --log $(BUILD)/ooc/$$unit.pnr.log --report $(BUILD)/ooc/$$unit.report.json \
	        > /dev/null 2>&1 || true ) & \
	done; \
	( CHANNEL_FILES="$(CHANNEL_FILES)" BUILD_DIR=$(BUILD)/ooc \
	    yosys -q -l $(BUILD)/ooc/shell_sdram_channel.yosys.log -c flow/synth_sdram_unit.tcl && \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --placer static \
	    --pre-pack flow/ooc_sdram_clocks.py --json $(BUILD)/ooc/shell_sdram_channel.json \
	    --log $(BUILD)/ooc/shell_sdram_channel.pnr.log \
	    --report $(BUILD)/ooc/shell_sdram_channel.report.json \
	    > /dev/null 2>&1 || true ) & \
	( MAC_FILES="$(MAC_FILES)" BUILD_DIR=$(BUILD)/ooc \
	    yosys -q -l $(BUILD)/ooc/shell_rgmii_mac.yosys.log -c flow/synth_rgmii_unit.tcl && \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --placer static \
	    --pre-pack flow/ooc_rgmii_clocks.py --json $(BUILD)/ooc/shell_rgmii_mac.json \
	    --log $(BUILD)/ooc/shell_rgmii_mac.pnr.log \
	    --report $(BUILD)/ooc/shell_rgmii_mac.report.json \
	    > /dev/null 2>&1 || true ) & \
	wait
	$(PYTHON) scripts/pnr_report.py --ooc \
	    $(foreach u,$(OOC_UNITS) shell_request_engine shell_rgmii_framing shell_sdram_channel shell_rgmii_mac,$(BUILD)/ooc/$(u).report.json)

# The framing of one RGMII link is timed at the core clock without its MAC.
.PHONY: ooc-framing
ooc-framing:
	mkdir -p $(BUILD)/ooc
	UNIT_FILES="$(FRAMING_FILES)" UNIT=shell_rgmii_framing BUILD_DIR=$(BUILD)/ooc \
	    yosys -q -l $(BUILD)/ooc/shell_rgmii_framing.yosys.log -c flow/synth_unit.tcl
	nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --placer static \
	    --freq $(OOC_FREQ) --json $(BUILD)/ooc/shell_rgmii_framing.json \
	    --log $(BUILD)/ooc/shell_rgmii_framing.pnr.log \
	    --report $(BUILD)/ooc/shell_rgmii_framing.report.json > /dev/null 2>&1 || true
	$(PYTHON) scripts/pnr_report.py --ooc $(BUILD)/ooc/shell_rgmii_framing.report.json

# ============================================================================
# Release: every full-size result from committed files
# ============================================================================

# CI runs first, because the later steps reuse its testbench build and its
# synthesized netlist; the rest then run side by side. Every step but place
# and route runs at niceness 10, because the simulations alone can fill the
# machine and each seed's nextpnr runs on one core. The steps with a time
# limit start beside place and route, and the sharded simulations take their
# slots only as those end: in run 43 the link model and the four-state run
# passed their limits at a load of 38 on 15 cores.
release:
	status=0; \
	$(PYTHON) scripts/run_steps.py --log-dir $(BUILD)/release ci || status=1; \
	$(PYTHON) scripts/run_steps.py --log-dir $(BUILD)/release --jobs 5 --nice 10 --nice-except pnr \
	    'pnr>crossings>io-budget>bitstream' 'model>model-planted' 'four-state>four-state-planted' \
	    netlist-smoke ooc 'tb-models>tb-models-planted' tb-full tb-full-planted coverage \
	    driver-flow-full || status=1; \
	exit $$status

# ============================================================================
# Planted faults
# ============================================================================

planted:
	$(PYTHON) scripts/planted_faults.py run --table tests/cases/planted_faults.tsv \
	    --work $(BUILD)/planted

# ============================================================================
# Unit benches, top-level bench, models and pin checks
# ============================================================================

UNIT_TARGETS := unit-port unit-l2tlb unit-walker unit-xbar unit-config \
                unit-sdram unit-host unit-engine unit-rgmii unit-framing unit-peer

# The unit benches build in folders of their own, so they run side by side.
UNIT_JOBS ?= 6

unit:
	$(MAKE) --no-print-directory -j $(UNIT_JOBS) -O $(UNIT_TARGETS)

include tb/unit/port/port.mk
include tb/unit/l2tlb/l2tlb.mk
include tb/unit/walker/walker.mk
include tb/unit/xbar/xbar.mk
include tb/unit/config/config.mk
include tb/unit/sdram/sdram.mk
include tb/unit/host/host.mk
include tb/unit/engine/engine.mk
include tb/unit/rgmii/rgmii.mk
include tb/unit/framing/framing.mk
include tb/unit/peer/peer.mk
include tb/tb.mk
include tb/netlist.mk
include tb/four_state.mk
include cosim/cosim.mk
include models/model.mk
include scripts/pins.mk
include flow/routed.mk
include host/host.mk
include host/tests/tests.mk

clean:
	rm -rf $(BUILD)/*

# ============================================================================
# Clock constraint check
# ============================================================================

check-clocks:
	$(PYTHON) scripts/check_clocks.py $(LPF)

check-clocks-selftest:
	! $(PYTHON) scripts/check_clocks.py tests/cases/clocks_bad_frequency.lpf
	! $(PYTHON) scripts/check_clocks.py tests/cases/clocks_missing.lpf
