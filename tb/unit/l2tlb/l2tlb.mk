# ----------------------------------------------------------------------------
# l2tlb.mk  L2 TLB unit tests in Icarus and Verilator
# ----------------------------------------------------------------------------
# Included from the repository root. A run passes only if the bench prints
# its pass line and no ERROR line.

BUILD ?= build

L2TLB_DIR := $(BUILD)/unit/l2tlb
L2TLB_RTL := rtl/subsystem/barbet_l2tlb.v rtl/subsystem/barbet_l2tlb_ram.v
L2TLB_TB  := tb/unit/l2tlb/tb_l2tlb.v

.PHONY: unit-l2tlb unit-l2tlb-lint unit-l2tlb-icarus unit-l2tlb-verilator

unit-l2tlb: unit-l2tlb-lint unit-l2tlb-icarus unit-l2tlb-verilator

unit-l2tlb-lint:
	verilator --lint-only -Wall --top-module barbet_l2tlb $(L2TLB_RTL)

unit-l2tlb-icarus:
	mkdir -p $(L2TLB_DIR)
	iverilog -g2012 -o $(L2TLB_DIR)/tb_l2tlb.vvp $(L2TLB_TB) $(L2TLB_RTL)
	vvp -n $(L2TLB_DIR)/tb_l2tlb.vvp | tee $(L2TLB_DIR)/icarus.log
	grep -q "^TEST PASSED tb_l2tlb" $(L2TLB_DIR)/icarus.log
	! grep -q "ERROR" $(L2TLB_DIR)/icarus.log

unit-l2tlb-verilator:
	mkdir -p $(L2TLB_DIR)
	verilator --binary --timing -j 2 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
	    --top-module tb_l2tlb --Mdir $(L2TLB_DIR)/verilator -o tb_l2tlb \
	    $(L2TLB_TB) $(L2TLB_RTL)
	$(L2TLB_DIR)/verilator/tb_l2tlb | tee $(L2TLB_DIR)/verilator.log
	grep -q "^TEST PASSED tb_l2tlb" $(L2TLB_DIR)/verilator.log
	! grep -q "ERROR" $(L2TLB_DIR)/verilator.log
