# ----------------------------------------------------------------------------
# walker.mk  Walker unit tests in Icarus and Verilator
# ----------------------------------------------------------------------------
# Included from the repository root. The bench runs with four and with six
# walk slots. A run passes only if the bench prints its pass line and no
# ERROR line.

BUILD ?= build

WALKER_DIR   := $(BUILD)/unit/walker
WALKER_RTL   := rtl/subsystem/barbet_walker.v
WALKER_TB    := tb/unit/walker/tb_walker.v
WALKER_SLOTS := 4 6

.PHONY: unit-walker unit-walker-lint unit-walker-icarus unit-walker-verilator

unit-walker: unit-walker-lint unit-walker-icarus unit-walker-verilator

unit-walker-lint:
	for slots in $(WALKER_SLOTS); do \
	    verilator --lint-only -Wall -GWALKS=$$slots --top-module barbet_walker $(WALKER_RTL) || exit 1; \
	done

unit-walker-icarus:
	mkdir -p $(WALKER_DIR)
	for slots in $(WALKER_SLOTS); do \
	    iverilog -g2012 -P tb_walker.WALKS=$$slots -o $(WALKER_DIR)/tb_walker_$$slots.vvp \
	        $(WALKER_TB) $(WALKER_RTL) || exit 1; \
	    vvp -n $(WALKER_DIR)/tb_walker_$$slots.vvp | tee $(WALKER_DIR)/icarus_$$slots.log; \
	    grep -q "^TEST PASSED tb_walker WALKS=$$slots" $(WALKER_DIR)/icarus_$$slots.log || exit 1; \
	    ! grep -q "ERROR" $(WALKER_DIR)/icarus_$$slots.log || exit 1; \
	done

unit-walker-verilator:
	mkdir -p $(WALKER_DIR)
	for slots in $(WALKER_SLOTS); do \
	    verilator --binary --timing -j 2 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -GWALKS=$$slots \
	        --top-module tb_walker --Mdir $(WALKER_DIR)/verilator_$$slots -o tb_walker \
	        $(WALKER_TB) $(WALKER_RTL) || exit 1; \
	    $(WALKER_DIR)/verilator_$$slots/tb_walker | tee $(WALKER_DIR)/verilator_$$slots.log; \
	    grep -q "^TEST PASSED tb_walker WALKS=$$slots" $(WALKER_DIR)/verilator_$$slots.log || exit 1; \
	    ! grep -q "ERROR" $(WALKER_DIR)/verilator_$$slots.log || exit 1; \
	done
