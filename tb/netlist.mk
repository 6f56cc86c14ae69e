# ----------------------------------------------------------------------------
# netlist.mk  Smoke test of the synthesized netlist in Verilator
# ----------------------------------------------------------------------------

NETLIST_BUILD   := $(BUILD)/netlist
NETLIST_JSON    := $(BUILD)/synth/barbet.json
NETLIST_SOURCES := tb/tb_netlist_smoke.v tb/tb_sdram_model.v tb/tb_usb_host.v

# Cell models: the project's own for the PLL, the DDR registers, the block
# RAM (a blackbox in the Yosys library) and the pad buffer (whose Yosys
# model Verilator cannot build), then the Yosys ECP5 library for LUT4,
# TRELLIS_FF, CCU2C and TRELLIS_DPR16X4. Verilator keeps the first
# declaration of a module, so the library's own TRELLIS_IO is dropped.
NETLIST_LIBRARY := $(shell yosys-config --datdir 2>/dev/null)/ecp5
NETLIST_PRIMS   := tb/prims/EHXPLLL.v tb/prims/ODDRX1F.v tb/prims/IDDRX1F.v \
                   tb/prims/DP16KD.v tb/prims/TRELLIS_IO.v tb/prims/DELAYG.v
NETLIST_MODELS  := $(NETLIST_PRIMS) $(NETLIST_LIBRARY)/common_sim.vh $(NETLIST_LIBRARY)/ccu2c_sim.vh

# The netlist becomes one model class of about 200 MB of C++. Its files are
# compiled one by one against the precompiled header, at -O1, because the
# default grouping into two large files at -Os ran for over 40 minutes in a
# single compiler process.
NETLIST_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                     --timescale 1ns/1ps --build-jobs 2 --output-groups 0 \
                     -MAKEFLAGS OPT_FAST=-O1 -DNO_INCLUDES -Itb

# wall-clock limit of one run, in seconds
NETLIST_TIMEOUT := 1500

# LUT4 of the top's register read mux named rb_rdata_LUT4_Z, held at 0. Which
# bit of rb_rdata it drives depends on the synthesis run (bit 30 at commit
# 93c74d7, bit 28 at commit c7aeed4), so the check below takes any bit.
NETLIST_PLANT_CELL := rb_rdata_LUT4_Z
NETLIST_PLANT_INIT := 16'h0000

.PHONY: netlist-smoke netlist-smoke-rtl netlist-smoke-planted

# ============================================================================
# Build
# ============================================================================

# The one duplicate allowed is the library's TRELLIS_IO, dropped in favour of
# the project's model. Any other duplicate means a model did not take effect.
# Verilator leaves an unchanged model unlinked, so the binary is touched to
# stay newer than its stamp.
define netlist_verilate
	mkdir -p $(1)
	$(NETLIST_VERILATOR) --top-module tb_netlist_smoke -Mdir $(1) -o tb_netlist_smoke \
	    $(NETLIST_SOURCES) $(2) > $(1)/build.log 2>&1 || \
	    { grep -E '%Error' $(1)/build.log | head -20; tail -5 $(1)/build.log; exit 1; }
	duplicates=$$(grep -E '^%Warning-MODDUP' $(1)/build.log | grep -v -E "/common_sim\.vh:[0-9]+:[0-9]+: Duplicate declaration of module: 'TRELLIS_IO'$$" || true); \
	if [ -n "$$duplicates" ]; then echo "netlist: unexpected duplicate modules"; echo "$$duplicates"; exit 1; fi
	touch $(1)/tb_netlist_smoke
endef

define netlist_convert
	mkdir -p $(1)
	$(2) BUILD_DIR=$(1) NETLIST_JSON=$(NETLIST_JSON) \
	    yosys -q -l $(1)/yosys.log -c flow/netlist_sim.tcl
	test -s $(1)/barbet_netlist.v
endef

# The stamp stops on a missing model or netlist and names the file
$(NETLIST_BUILD)/inputs.sha256: $(NETLIST_JSON) FORCE
	$(PYTHON) scripts/content_stamp.py $@ $(NETLIST_JSON) flow/netlist_sim.tcl \
	    $(NETLIST_SOURCES) $(NETLIST_MODELS) tb/netlist.mk

$(NETLIST_BUILD)/verilator/tb_netlist_smoke: $(NETLIST_BUILD)/inputs.sha256
	$(call netlist_convert,$(NETLIST_BUILD),)
	$(call netlist_verilate,$(NETLIST_BUILD)/verilator,$(NETLIST_MODELS) $(NETLIST_BUILD)/barbet_netlist.v)

$(NETLIST_BUILD)/rtl/inputs.sha256: FORCE
	$(PYTHON) scripts/content_stamp.py $@ $(NETLIST_SOURCES) $(PRIM_SIM_FILES) $(FPGA_FILES) tb/netlist.mk

$(NETLIST_BUILD)/rtl/tb_netlist_smoke: $(NETLIST_BUILD)/rtl/inputs.sha256
	$(call netlist_verilate,$(NETLIST_BUILD)/rtl,$(PRIM_SIM_FILES) $(FPGA_FILES))

$(NETLIST_BUILD)/planted/tb_netlist_smoke: $(NETLIST_BUILD)/inputs.sha256
	$(call netlist_convert,$(NETLIST_BUILD)/planted,PLANT_CELL=$(NETLIST_PLANT_CELL) PLANT_INIT="$(NETLIST_PLANT_INIT)")
	$(call netlist_verilate,$(NETLIST_BUILD)/planted,$(NETLIST_MODELS) $(NETLIST_BUILD)/planted/barbet_netlist.v)

# ============================================================================
# Runs
# ============================================================================

# A run passes on a zero exit status with the closing line and no failed
# step. The step lines, the errors and the wall time are echoed.
define netlist_run
	status=0; start=$$(date +%s); \
	timeout $(NETLIST_TIMEOUT) $(1) +verilator+quiet > $(2) 2>&1 || status=$$?; \
	grep -E ' (PASS|FAIL) | ERROR |^tb_netlist_smoke: ' $(2) || true; \
	echo "netlist: $(1) ran $$(( $$(date +%s) - start )) s, exit status $$status"; \
	if [ $$status -ne 0 ] || ! grep -Eq '^tb_netlist_smoke: [1-9][0-9]* passed, 0 failed$$' $(2); then \
	    echo "netlist: smoke test failed, see $(2)"; exit 1; \
	fi
endef

netlist-smoke: $(NETLIST_BUILD)/verilator/tb_netlist_smoke
	$(call netlist_run,$<,$(NETLIST_BUILD)/smoke.log)

netlist-smoke-rtl: $(NETLIST_BUILD)/rtl/tb_netlist_smoke
	$(call netlist_run,$<,$(NETLIST_BUILD)/rtl/smoke.log)

# The planted netlist must fail the register step on the shell ID, which has
# the driven bit set, and end with a failing closing line.
netlist-smoke-planted: $(NETLIST_BUILD)/planted/tb_netlist_smoke
	status=0; timeout $(NETLIST_TIMEOUT) $< +verilator+quiet > $(NETLIST_BUILD)/planted/smoke.log 2>&1 || status=$$?; \
	grep -E ' (PASS|FAIL) | ERROR |^tb_netlist_smoke: ' $(NETLIST_BUILD)/planted/smoke.log || true; \
	if [ $$status -ne 0 ] && \
	   grep -Eq '^tb_netlist_smoke: [0-9]+ passed, [1-9][0-9]* failed$$' $(NETLIST_BUILD)/planted/smoke.log && \
	   grep -Eq 'ERROR id_registers: register 12000 reads [0-9a-f]{8}, expected 5e110100' $(NETLIST_BUILD)/planted/smoke.log; \
	then echo "PASS planted $(NETLIST_PLANT_CELL) stuck at 0 caught"; \
	else echo "FAIL planted $(NETLIST_PLANT_CELL) stuck at 0 not caught, see $(NETLIST_BUILD)/planted/smoke.log"; exit 1; fi
