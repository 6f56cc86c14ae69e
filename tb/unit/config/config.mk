# ----------------------------------------------------------------------------
# config.mk  Configuration and trace unit tests in Icarus and Verilator
# ----------------------------------------------------------------------------

CONFIG_BUILD := build/unit/config
CONFIG_RTL   := rtl/subsystem/barbet_config.v
TRACE_RTL    := rtl/subsystem/barbet_trace.v

# each bench runs with the FPGA cells and with the ASIC cells
CONFIG_RUNS := tb_config.fpga tb_config.asic tb_trace.fpga tb_trace.asic

config_bench = $(basename $(1))
config_cells = rtl/cells/$(subst .,,$(suffix $(1)))/barbet_cell_clock_divider.v \
               rtl/cells/$(subst .,,$(suffix $(1)))/barbet_cell_clock_gate.v

.PHONY: unit-config unit-config-lint

unit-config: unit-config-lint $(foreach r,$(CONFIG_RUNS),unit-config-icarus-$(r) unit-config-verilator-$(r))

unit-config-lint:
	verilator --lint-only -Wall --top-module barbet_config $(CONFIG_RTL)
	verilator --lint-only -Wall --top-module barbet_trace $(TRACE_RTL)
	verilator --lint-only -Wall --top-module barbet_cell_clock_divider rtl/cells/fpga/barbet_cell_clock_divider.v
	verilator --lint-only -Wall --top-module barbet_cell_clock_gate rtl/cells/fpga/barbet_cell_clock_gate.v
	verilator --lint-only -Wall --top-module barbet_cell_clock_divider rtl/cells/asic/barbet_cell_clock_divider.v
	verilator --lint-only -Wall --top-module barbet_cell_clock_gate rtl/cells/asic/barbet_cell_clock_gate.v

unit-config-icarus-%:
	mkdir -p $(CONFIG_BUILD)
	iverilog -g2012 -s $(call config_bench,$*) -o $(CONFIG_BUILD)/$*.vvp \
	  tb/unit/config/$(call config_bench,$*).v $(CONFIG_RTL) $(TRACE_RTL) $(call config_cells,$*)
	timeout 600 vvp -n $(CONFIG_BUILD)/$*.vvp > $(CONFIG_BUILD)/$*_icarus.log 2>&1 || true
	cat $(CONFIG_BUILD)/$*_icarus.log
	! grep -q "^ERROR" $(CONFIG_BUILD)/$*_icarus.log
	grep -q "^RESULT: PASS" $(CONFIG_BUILD)/$*_icarus.log

unit-config-verilator-%:
	mkdir -p $(CONFIG_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module $(call config_bench,$*) \
	  -Mdir $(CONFIG_BUILD)/verilator_$* -o $(call config_bench,$*) \
	  tb/unit/config/$(call config_bench,$*).v $(CONFIG_RTL) $(TRACE_RTL) $(call config_cells,$*) \
	  > $(CONFIG_BUILD)/$*_verilator_build.log 2>&1 \
	  || { cat $(CONFIG_BUILD)/$*_verilator_build.log; exit 1; }
	timeout 600 $(CONFIG_BUILD)/verilator_$*/$(call config_bench,$*) > $(CONFIG_BUILD)/$*_verilator.log 2>&1 || true
	cat $(CONFIG_BUILD)/$*_verilator.log
	! grep -q "^ERROR" $(CONFIG_BUILD)/$*_verilator.log
	grep -q "^RESULT: PASS" $(CONFIG_BUILD)/$*_verilator.log
