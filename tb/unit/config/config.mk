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

unit-config: unit-config-lint $(foreach r,$(CONFIG_RUNS),unit-config-icarus-$(r) unit-config-verilator-$(r)) \
             unit-config-planted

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

# ----------------------------------------------------------------------------
# Planted interrupt errors
# ----------------------------------------------------------------------------

# Each plant edits a copy of the configuration RTL, and the configuration
# bench must fail with the message given.
CONFIG_PLANTS := drop_saturated lost_merge clear_wins enable_ignored irq_unregistered \
                 enable_no_reset done_while_busy held_level lost_one_port

PLANT_drop_saturated   := "s/^        if (fq_found \&\& !fq_push)$$/        if (fq_found \&\& !fq_push \&\& fq_dropped != 16'hFFFF)/"
MESSAGE_drop_saturated := 'record dropped with the count saturated'
PLANT_lost_merge       := 's/else if (|ev_lost \&\& lost_toggle == lost_seen)/else if (|ev_lost)/'
MESSAGE_lost_merge     := 'records lost in consecutive cycles'
PLANT_clear_wins       := 's/^        if (fq_found \&\& !fq_push)$$/        if (fq_found \&\& !fq_push \&\& !write_irq_status)/'
MESSAGE_clear_wins     := 'write of 1 against a cause in its cycle'
PLANT_enable_ignored   := 's/irq_r       <= |(irq_status \& irq_enable);/irq_r       <= |irq_status;/'
MESSAGE_enable_ignored := 'irq against the enable mask'
PLANT_irq_unregistered := 's/assign irq = irq_r;/assign irq = |(irq_status \& irq_enable);/'
MESSAGE_irq_unregistered := 'irq not the registered status and enable'
PLANT_enable_no_reset  := "s/irq_enable  <= 4'd0;/irq_enable  <= irq_enable;/"
MESSAGE_enable_no_reset := 'IRQ_ENABLE after a second reset'
PLANT_done_while_busy  := 's/assign irq_status = {inv_done,/assign irq_status = {inv_busy_r,/'
MESSAGE_done_while_busy := 'invalidation done while busy'
PLANT_held_level       := "s/irq_dropped, fq_count != 6'd0};/irq_dropped, fq_count > 6'd1};/"
MESSAGE_held_level     := 'held only'
PLANT_lost_one_port    := 's/else if (|ev_lost \&\&/else if (ev_lost[0] \&\&/'
MESSAGE_lost_one_port  := 'record lost by a port'

.PHONY: unit-config-planted

unit-config-planted: $(addprefix unit-config-plant-,$(CONFIG_PLANTS))
	@echo "unit-config-planted: all $(words $(CONFIG_PLANTS)) planted interrupt errors caught"

unit-config-plant-%:
	mkdir -p $(CONFIG_BUILD)/plant_$*
	sed $(PLANT_$*) $(CONFIG_RTL) > $(CONFIG_BUILD)/plant_$*/barbet_config.v
	! cmp -s $(CONFIG_RTL) $(CONFIG_BUILD)/plant_$*/barbet_config.v
	iverilog -g2012 -s tb_config -o $(CONFIG_BUILD)/plant_$*/tb.vvp tb/unit/config/tb_config.v \
	  $(CONFIG_BUILD)/plant_$*/barbet_config.v $(TRACE_RTL) $(call config_cells,tb_config.fpga)
	timeout 600 vvp -n $(CONFIG_BUILD)/plant_$*/tb.vvp > $(CONFIG_BUILD)/plant_$*/planted.log 2>&1 || true
	grep -q "^RESULT: FAIL" $(CONFIG_BUILD)/plant_$*/planted.log
	grep -q $(MESSAGE_$*) $(CONFIG_BUILD)/plant_$*/planted.log
	@echo "PASS planted $* caught"
