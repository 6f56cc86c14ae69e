# ----------------------------------------------------------------------------
# rgmii.mk  RGMII MAC unit bench in Icarus and Verilator
# ----------------------------------------------------------------------------
# A run passes only when its log ends with the pass line and holds no ERROR
# line. The fault runs build a copy of the CRC with one feedback bit changed,
# which must fail on the wire FCS check, and a copy of the MAC whose lane-done
# register is loaded wrong, which must fail on its compare check.

BUILD_DIR ?= $(BUILD)

UNIT_RGMII_DIR := $(BUILD_DIR)/unit-rgmii
UNIT_RGMII_RTL := rtl/common/common_sync2.v \
                  rtl/common/common_reset_sync.v \
                  rtl/common/common_async_fifo.v \
                  rtl/shell/shell_rgmii_mac_pins.v \
                  rtl/shell/shell_rgmii_mac.v
UNIT_RGMII_TB  := $(sort $(wildcard tb/prims/*.v)) \
                  tb/unit/rgmii/tb_rgmii_stream.v \
                  tb/unit/rgmii/tb_rgmii_mac.v
UNIT_RGMII_SRC := $(UNIT_RGMII_TB) $(UNIT_RGMII_RTL) rtl/shell/shell_crc32.v

UNIT_RGMII_PASS = grep -q '^1 passed, 0 failed$$' $(1) && ! grep -q '^ERROR' $(1)

.PHONY: unit-rgmii unit-rgmii-icarus unit-rgmii-verilator unit-rgmii-faults \
        unit-rgmii-crc-equiv unit-rgmii-crc-equiv-planted

unit-rgmii: unit-rgmii-icarus unit-rgmii-verilator unit-rgmii-faults \
            unit-rgmii-crc-equiv unit-rgmii-crc-equiv-planted

unit-rgmii-icarus:
	mkdir -p $(UNIT_RGMII_DIR)
	iverilog -g2012 -o $(UNIT_RGMII_DIR)/tb.vvp -s tb_rgmii_mac $(UNIT_RGMII_SRC)
	-vvp -n $(UNIT_RGMII_DIR)/tb.vvp > $(UNIT_RGMII_DIR)/icarus.log 2>&1
	tail -n 3 $(UNIT_RGMII_DIR)/icarus.log
	$(call UNIT_RGMII_PASS,$(UNIT_RGMII_DIR)/icarus.log)

unit-rgmii-verilator:
	mkdir -p $(UNIT_RGMII_DIR)
	verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_rgmii_mac -Mdir $(UNIT_RGMII_DIR)/verilator -o vtb $(UNIT_RGMII_SRC) \
	  > $(UNIT_RGMII_DIR)/verilator-build.log 2>&1 || (tail -n 20 $(UNIT_RGMII_DIR)/verilator-build.log; false)
	-$(UNIT_RGMII_DIR)/verilator/vtb > $(UNIT_RGMII_DIR)/verilator.log 2>&1
	tail -n 12 $(UNIT_RGMII_DIR)/verilator.log
	$(call UNIT_RGMII_PASS,$(UNIT_RGMII_DIR)/verilator.log)

# The changed feedback bit keeps both MACs consistent with each other, so
# only the bench's own reference CRC can catch it.
unit-rgmii-faults:
	mkdir -p $(UNIT_RGMII_DIR)
	sed 's/32'"'"'hEDB88320/32'"'"'hEDB88328/' rtl/shell/shell_crc32.v > $(UNIT_RGMII_DIR)/shell_crc32_fault.v
	! cmp -s rtl/shell/shell_crc32.v $(UNIT_RGMII_DIR)/shell_crc32_fault.v
	iverilog -g2012 -o $(UNIT_RGMII_DIR)/tb-fault.vvp -s tb_rgmii_mac $(UNIT_RGMII_TB) $(UNIT_RGMII_RTL) \
	  $(UNIT_RGMII_DIR)/shell_crc32_fault.v
	-vvp -n $(UNIT_RGMII_DIR)/tb-fault.vvp +short > $(UNIT_RGMII_DIR)/fault-crc.log 2>&1
	grep -q '^0 passed, 1 failed' $(UNIT_RGMII_DIR)/fault-crc.log
	grep -q 'FCS on the wire does not match the reference CRC' $(UNIT_RGMII_DIR)/fault-crc.log
	sed 's/tx_lane_done <= (tx_head_end == 3'"'"'d0);/tx_lane_done <= 1'"'"'b0;/' rtl/shell/shell_rgmii_mac.v \
	  > $(UNIT_RGMII_DIR)/shell_rgmii_mac_fault.v
	! cmp -s rtl/shell/shell_rgmii_mac.v $(UNIT_RGMII_DIR)/shell_rgmii_mac_fault.v
	iverilog -g2012 -o $(UNIT_RGMII_DIR)/tb-fault-lane.vvp -s tb_rgmii_mac $(UNIT_RGMII_TB) \
	  $(filter-out rtl/shell/shell_rgmii_mac.v,$(UNIT_RGMII_RTL)) rtl/shell/shell_crc32.v \
	  $(UNIT_RGMII_DIR)/shell_rgmii_mac_fault.v
	-vvp -n $(UNIT_RGMII_DIR)/tb-fault-lane.vvp +short > $(UNIT_RGMII_DIR)/fault-lane.log 2>&1
	grep -q '^0 passed, 1 failed' $(UNIT_RGMII_DIR)/fault-lane.log
	grep -q 'tx_lane_done differs from the lane compare' $(UNIT_RGMII_DIR)/fault-lane.log
	@echo "unit-rgmii-faults: both planted faults caught"

# ============================================================================
# CRC start select, sequential equivalence with its reference
# ============================================================================

# The reference selects the start value ahead of the fold. The CRC must prove
# equal to it, and a copy with the start select swapped must fail the proof.
CRC_REFERENCE := tests/cases/crc/shell_crc32_reference.v
CRC_EQUIV      = read_verilog $(CRC_REFERENCE); read_verilog $(1); prep; \
                 rename shell_crc32_reference gold; rename shell_crc32 gate; \
                 equiv_make gold gate equiv; hierarchy -top equiv; \
                 equiv_simple -seq 2; equiv_induct; equiv_status -assert

unit-rgmii-crc-equiv:
	mkdir -p $(UNIT_RGMII_DIR)
	yosys -q -l $(UNIT_RGMII_DIR)/crc-equiv.log -p "$(call CRC_EQUIV,rtl/shell/shell_crc32.v)"
	grep -q 'Found [1-9][0-9]* \$$equiv cells' $(UNIT_RGMII_DIR)/crc-equiv.log
	grep -q 'Equivalence successfully proven' $(UNIT_RGMII_DIR)/crc-equiv.log
	grep 'Found\|proven' $(UNIT_RGMII_DIR)/crc-equiv.log

unit-rgmii-crc-equiv-planted:
	mkdir -p $(UNIT_RGMII_DIR)
	sed 's/start ? first_fold : next_fold/start ? next_fold : first_fold/' rtl/shell/shell_crc32.v \
	  > $(UNIT_RGMII_DIR)/shell_crc32_swapped.v
	! cmp -s rtl/shell/shell_crc32.v $(UNIT_RGMII_DIR)/shell_crc32_swapped.v
	! yosys -q -l $(UNIT_RGMII_DIR)/crc-equiv-swapped.log \
	  -p "$(call CRC_EQUIV,$(UNIT_RGMII_DIR)/shell_crc32_swapped.v)" > /dev/null 2>&1
	grep "^ERROR: Found [1-9][0-9]* unproven \$$equiv cells in 'equiv_status -assert'" \
	  $(UNIT_RGMII_DIR)/crc-equiv-swapped.log
	@echo "unit-rgmii-crc-equiv-planted: the swapped start select fails the proof"
