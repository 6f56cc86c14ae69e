# ----------------------------------------------------------------------------
# host.mk  USB host bridge unit bench in Icarus and Verilator
# ----------------------------------------------------------------------------
# A run passes only when its log ends with the pass line and holds no ERROR
# line.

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

# Each fault run forces one bridge register or signal and must fail with its
# own check: a register write let through with memory writes outstanding,
# read chunks issued with no return slot, a requested usb reset that cuts
# its own response, a closing word that misses a late chunk error, an event
# lost, an event per cycle of a high level, an event inside a response, an
# event held past its response, events not merged while the device stalls,
# no event after a usb reset with irq high, a pending event kept through the
# reset, MASK_WRITE strobes all ones, a register write let through behind a
# MASK_WRITE, mask words not consumed on an address error, chunks issued on
# an address error, status 0 for operations 6 and 15, and status 0 for a
# chunk ended with hm_derror or by a held channel. Each entry is the plus
# argument and the words of the expected message, with ~ for a space.
UNIT_HOST_FAULTS := \
  fault_dr3:register~write~while~a~memory~write~chunk~is~outstanding \
  fault_dr5:more~read~chunks~issued~than~reserved~return~space \
  fault_usb_early:usb~reset~started~before~the~device~took~its~response \
  fault_close:memory~read~closing~word \
  fault_event_lost:no~event~word~at~idle~within~its~limit \
  fault_event_level:second~event~word~for~one~rising~edge \
  fault_event_split:event~word~inside~a~response \
  fault_event_late:event~waited~longer~than~the~rest~of~a~258-word~response \
  fault_event_merge:events~not~merged~while~the~device~took~nothing \
  fault_event_reset:no~event~word~after~a~usb~reset~with~irq~high \
  fault_event_spurious:event~word~after~a~usb~reset~with~irq~low \
  fault_mask_strobe:write~strobes~differ~from~the~chunk~mask \
  fault_mask_order:register~write~while~a~memory~write~chunk~is~outstanding \
  fault_mask_consume:stream~out~of~step~after~a~bad~MASK_WRITE \
  fault_mask_bad:memory~command~for~a~bad~MASK_WRITE \
  fault_op_status:operation~6~or~15~not~answered~with~status~2~alone \
  fault_mask_derror:MASK_WRITE~status~0~with~a~chunk~ended~by~hm_derror \
  fault_held:held~channel~packet~status

unit-host-faults:
	mkdir -p $(UNIT_HOST_DIR)
	iverilog -g2012 -o $(UNIT_HOST_DIR)/tb-faults.vvp -s tb_host_bridge $(UNIT_HOST_SRC)
	status=0; for fault in $(UNIT_HOST_FAULTS); do \
	    name=$${fault%%:*}; text="$${fault#*:}"; text="$${text//\~/ }"; \
	    vvp -n $(UNIT_HOST_DIR)/tb-faults.vvp +$$name > $(UNIT_HOST_DIR)/$$name.log 2>&1 || true; \
	    if grep -q '^0 passed, 1 failed' $(UNIT_HOST_DIR)/$$name.log && \
	       grep -qF "$$text" $(UNIT_HOST_DIR)/$$name.log; then \
	        echo "$$name: caught"; \
	    else \
	        echo "$$name: not caught, expected: $$text"; status=1; \
	    fi; \
	done; exit $$status
	@echo "unit-host-faults: all $(words $(UNIT_HOST_FAULTS)) planted faults caught"
