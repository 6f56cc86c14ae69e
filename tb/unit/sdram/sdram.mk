# ----------------------------------------------------------------------------
# sdram.mk  SDRAM channel unit bench in Icarus and Verilator
# ----------------------------------------------------------------------------
# A run passes only when its log ends with the pass line and holds no ERROR
# line. Every fault run must fail, each with its own kind of error.

BUILD_DIR ?= $(BUILD)

UNIT_SDRAM_DIR := $(BUILD_DIR)/unit-sdram
UNIT_SDRAM_SRC := $(sort $(wildcard tb/prims/*.v)) \
                  rtl/common/common_sync2.v \
                  rtl/common/common_reset_sync.v \
                  rtl/common/common_async_fifo.v \
                  rtl/shell/shell_sdram_timer.v \
                  rtl/shell/shell_sdram_ctrl.v \
                  rtl/shell/shell_sdram_phy.v \
                  rtl/shell/shell_sdram_channel.v \
                  tb/unit/sdram/sdram_model.v \
                  tb/unit/sdram/tb_sdram_channel.v

UNIT_SDRAM_PASS = grep -q '^1 passed, 0 failed$$' $(1) && ! grep -q '^ERROR' $(1)

.PHONY: unit-sdram unit-sdram-icarus unit-sdram-verilator unit-sdram-faults unit-sdram-refresh-faults

unit-sdram: unit-sdram-icarus unit-sdram-verilator unit-sdram-faults unit-sdram-refresh-faults

unit-sdram-icarus:
	mkdir -p $(UNIT_SDRAM_DIR)
	iverilog -g2012 -o $(UNIT_SDRAM_DIR)/tb.vvp -s tb_sdram_channel $(UNIT_SDRAM_SRC)
	-vvp -n $(UNIT_SDRAM_DIR)/tb.vvp > $(UNIT_SDRAM_DIR)/icarus.log 2>&1
	tail -n 3 $(UNIT_SDRAM_DIR)/icarus.log
	$(call UNIT_SDRAM_PASS,$(UNIT_SDRAM_DIR)/icarus.log)

unit-sdram-verilator:
	mkdir -p $(UNIT_SDRAM_DIR)
	verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_sdram_channel -Mdir $(UNIT_SDRAM_DIR)/verilator -o vtb $(UNIT_SDRAM_SRC) \
	  > $(UNIT_SDRAM_DIR)/verilator-build.log 2>&1 || (tail -n 20 $(UNIT_SDRAM_DIR)/verilator-build.log; false)
	-$(UNIT_SDRAM_DIR)/verilator/vtb > $(UNIT_SDRAM_DIR)/verilator.log 2>&1
	tail -n 6 $(UNIT_SDRAM_DIR)/verilator.log
	$(call UNIT_SDRAM_PASS,$(UNIT_SDRAM_DIR)/verilator.log)

# Reads captured one cycle late must be caught by the data checks, and a
# clock pin in phase with the commands by the model's hold checks.
unit-sdram-faults:
	mkdir -p $(UNIT_SDRAM_DIR)
	iverilog -g2012 -DBAD_LATENCY -o $(UNIT_SDRAM_DIR)/tb-bad-latency.vvp -s tb_sdram_channel $(UNIT_SDRAM_SRC)
	-vvp -n $(UNIT_SDRAM_DIR)/tb-bad-latency.vvp +short > $(UNIT_SDRAM_DIR)/fault-latency.log 2>&1
	grep -q '^0 passed, 1 failed' $(UNIT_SDRAM_DIR)/fault-latency.log
	grep -q 'read data mismatch' $(UNIT_SDRAM_DIR)/fault-latency.log
	iverilog -g2012 -o $(UNIT_SDRAM_DIR)/tb-phase.vvp -s tb_sdram_channel $(UNIT_SDRAM_SRC)
	-vvp -n $(UNIT_SDRAM_DIR)/tb-phase.vvp +short +bad_phase > $(UNIT_SDRAM_DIR)/fault-phase.log 2>&1
	grep -q '^0 passed, 1 failed' $(UNIT_SDRAM_DIR)/fault-phase.log
	grep -q 'inside hold time' $(UNIT_SDRAM_DIR)/fault-phase.log
	@echo "unit-sdram-faults: both planted faults caught"

# Each refresh figure cut by one cycle must fail its own check. The running
# and hold bounds fail only if the sweep reaches them exactly. The runs stop
# at the first error.
define unit_sdram_refresh_fault
-vvp -n $(UNIT_SDRAM_DIR)/tb-refresh.vvp +sweep_only +stop_at_error +cut_$(1) > $(UNIT_SDRAM_DIR)/fault-$(1).log 2>&1
grep -q '^0 passed, 1 failed' $(UNIT_SDRAM_DIR)/fault-$(1).log
grep -q '$(2)' $(UNIT_SDRAM_DIR)/fault-$(1).log
endef

unit-sdram-refresh-faults:
	mkdir -p $(UNIT_SDRAM_DIR)
	iverilog -g2012 -o $(UNIT_SDRAM_DIR)/tb-refresh.vvp -s tb_sdram_channel $(UNIT_SDRAM_SRC)
	$(call unit_sdram_refresh_fault,idle,idle refresh interval not the idle figure)
	$(call unit_sdram_refresh_fault,held,held refresh interval not the held figure)
	$(call unit_sdram_refresh_fault,running,refresh interval above the running bound)
	$(call unit_sdram_refresh_fault,hold,first refresh of a hold later than the hold bound)
	@echo "unit-sdram-refresh-faults: every refresh figure cut by one cycle caught"

# ----------------------------------------------------------------------------
# Crossing FIFO under random resets of either side
# ----------------------------------------------------------------------------

UNIT_FIFO_SRC := rtl/common/common_sync2.v \
                 rtl/common/common_reset_sync.v \
                 rtl/common/common_async_fifo.v \
                 tb/unit/sdram/tb_common_async_fifo.v

.PHONY: unit-sdram-fifo

unit-sdram: unit-sdram-fifo

unit-sdram-fifo:
	mkdir -p $(UNIT_SDRAM_DIR)
	iverilog -g2012 -o $(UNIT_SDRAM_DIR)/fifo.vvp -s tb_common_async_fifo $(UNIT_FIFO_SRC)
	-vvp -n $(UNIT_SDRAM_DIR)/fifo.vvp > $(UNIT_SDRAM_DIR)/fifo-icarus.log 2>&1
	tail -n 2 $(UNIT_SDRAM_DIR)/fifo-icarus.log
	$(call UNIT_SDRAM_PASS,$(UNIT_SDRAM_DIR)/fifo-icarus.log)
	iverilog -g2012 -P tb_common_async_fifo.OUTPUT_STAGE=1 -o $(UNIT_SDRAM_DIR)/fifo-stage.vvp \
	  -s tb_common_async_fifo $(UNIT_FIFO_SRC)
	-vvp -n $(UNIT_SDRAM_DIR)/fifo-stage.vvp > $(UNIT_SDRAM_DIR)/fifo-stage-icarus.log 2>&1
	tail -n 2 $(UNIT_SDRAM_DIR)/fifo-stage-icarus.log
	$(call UNIT_SDRAM_PASS,$(UNIT_SDRAM_DIR)/fifo-stage-icarus.log)
	verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_common_async_fifo -Mdir $(UNIT_SDRAM_DIR)/verilator-fifo -o vtb $(UNIT_FIFO_SRC) \
	  > $(UNIT_SDRAM_DIR)/verilator-fifo-build.log 2>&1 || (tail -n 20 $(UNIT_SDRAM_DIR)/verilator-fifo-build.log; false)
	-$(UNIT_SDRAM_DIR)/verilator-fifo/vtb > $(UNIT_SDRAM_DIR)/fifo-verilator.log 2>&1
	tail -n 6 $(UNIT_SDRAM_DIR)/fifo-verilator.log
	$(call UNIT_SDRAM_PASS,$(UNIT_SDRAM_DIR)/fifo-verilator.log)
	-vvp -n $(UNIT_SDRAM_DIR)/fifo.vvp +fault_no_flush > $(UNIT_SDRAM_DIR)/fifo-fault.log 2>&1
	grep -q '^0 passed, 1 failed' $(UNIT_SDRAM_DIR)/fifo-fault.log
	grep -q 'old generation seen after a flush' $(UNIT_SDRAM_DIR)/fifo-fault.log
	@echo "unit-sdram-fifo: planted fault caught"
