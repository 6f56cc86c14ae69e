# ----------------------------------------------------------------------------
# host.mk  USB host bridge unit bench in Icarus and Verilator
# ----------------------------------------------------------------------------
# A run passes only when its log ends with the pass line and holds no ERROR
# line. The two fault runs force a decoder register from the bench and must
# fail with the matching check.

UNIT_HOST_DIR := $(BUILD)/unit-host
UNIT_HOST_SRC := $(sort $(wildcard tb/prims/*.v)) \
                 rtl/common/common_sync2.v \
                 rtl/common/common_reset_sync.v \
                 rtl/common/common_async_fifo.v \
                 rtl/shell/shell_host_usb.v \
                 rtl/shell/shell_host_decoder.v \
                 rtl/shell/shell_host_regbus.v \
                 rtl/shell/shell_host_reset.v \
                 rtl/shell/shell_host_bridge.v \
                 tb/unit/host/usb_device_model.v \
                 tb/unit/host/tb_host_bridge.v

UNIT_HOST_PASS = grep -q '^1 passed, 0 failed$$' $(1) && ! grep -q '^ERROR' $(1)

.PHONY: unit-host unit-host-icarus unit-host-verilator unit-host-faults

unit-host: unit-host-icarus unit-host-verilator unit-host-faults

unit-host-icarus:
	mkdir -p $(UNIT_HOST_DIR)
	iverilog -g2012 -o $(UNIT_HOST_DIR)/tb.vvp -s tb_host_bridge $(UNIT_HOST_SRC)
	-vvp -n $(UNIT_HOST_DIR)/tb.vvp > $(UNIT_HOST_DIR)/icarus.log 2>&1
	tail -n 3 $(UNIT_HOST_DIR)/icarus.log
	$(call UNIT_HOST_PASS,$(UNIT_HOST_DIR)/icarus.log)

unit-host-verilator:
	mkdir -p $(UNIT_HOST_DIR)
	verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_host_bridge -Mdir $(UNIT_HOST_DIR)/verilator -o vtb $(UNIT_HOST_SRC) \
	  > $(UNIT_HOST_DIR)/verilator-build.log 2>&1 || (tail -n 20 $(UNIT_HOST_DIR)/verilator-build.log; false)
	-$(UNIT_HOST_DIR)/verilator/vtb > $(UNIT_HOST_DIR)/verilator.log 2>&1
	tail -n 6 $(UNIT_HOST_DIR)/verilator.log
	$(call UNIT_HOST_PASS,$(UNIT_HOST_DIR)/verilator.log)

# A register write let through with memory writes outstanding, read chunks
# issued with no return slot, a requested usb reset that cuts its own
# response and a closing word that misses a late chunk error must each be
# caught.
unit-host-faults:
	mkdir -p $(UNIT_HOST_DIR)
	iverilog -g2012 -o $(UNIT_HOST_DIR)/tb.vvp -s tb_host_bridge $(UNIT_HOST_SRC)
	-vvp -n $(UNIT_HOST_DIR)/tb.vvp +fault_dr3 > $(UNIT_HOST_DIR)/fault-dr3.log 2>&1
	grep -q '^0 passed, 1 failed' $(UNIT_HOST_DIR)/fault-dr3.log
	grep -q 'register write while a memory write chunk is outstanding' $(UNIT_HOST_DIR)/fault-dr3.log
	-vvp -n $(UNIT_HOST_DIR)/tb.vvp +fault_dr5 > $(UNIT_HOST_DIR)/fault-dr5.log 2>&1
	grep -q '^0 passed, 1 failed' $(UNIT_HOST_DIR)/fault-dr5.log
	grep -q 'more read chunks issued than reserved return space' $(UNIT_HOST_DIR)/fault-dr5.log
	-vvp -n $(UNIT_HOST_DIR)/tb.vvp +fault_usb_early > $(UNIT_HOST_DIR)/fault-usb-early.log 2>&1
	grep -q '^0 passed, 1 failed' $(UNIT_HOST_DIR)/fault-usb-early.log
	grep -q 'usb reset started before the device took its response' $(UNIT_HOST_DIR)/fault-usb-early.log
	-vvp -n $(UNIT_HOST_DIR)/tb.vvp +fault_close > $(UNIT_HOST_DIR)/fault-close.log 2>&1
	grep -q '^0 passed, 1 failed' $(UNIT_HOST_DIR)/fault-close.log
	grep -q 'memory read closing word' $(UNIT_HOST_DIR)/fault-close.log
	@echo "unit-host-faults: all four planted faults caught"
