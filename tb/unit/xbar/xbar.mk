# ----------------------------------------------------------------------------
# xbar.mk  Crossbar unit test in Icarus and Verilator
# ----------------------------------------------------------------------------

XBAR_BUILD   := build/unit/xbar
XBAR_RTL     := rtl/subsystem/barbet_xbar.v
XBAR_BENCH   := tb/unit/xbar/tb_xbar.v

.PHONY: unit-xbar unit-xbar-lint unit-xbar-icarus unit-xbar-verilator unit-xbar-planted

unit-xbar: unit-xbar-lint unit-xbar-icarus unit-xbar-verilator unit-xbar-planted

unit-xbar-lint:
	verilator --lint-only -Wall --top-module barbet_xbar $(XBAR_RTL)

unit-xbar-icarus:
	mkdir -p $(XBAR_BUILD)
	iverilog -g2012 -s tb_xbar -o $(XBAR_BUILD)/tb_xbar.vvp $(XBAR_BENCH) $(XBAR_RTL)
	timeout 1200 vvp -n $(XBAR_BUILD)/tb_xbar.vvp > $(XBAR_BUILD)/icarus.log 2>&1 || true
	cat $(XBAR_BUILD)/icarus.log
	! grep -q "^ERROR" $(XBAR_BUILD)/icarus.log
	grep -q "^RESULT: PASS" $(XBAR_BUILD)/icarus.log

unit-xbar-verilator:
	mkdir -p $(XBAR_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_xbar \
	  -Mdir $(XBAR_BUILD)/verilator -o tb_xbar $(XBAR_BENCH) $(XBAR_RTL) > $(XBAR_BUILD)/verilator_build.log 2>&1 \
	  || { cat $(XBAR_BUILD)/verilator_build.log; exit 1; }
	timeout 600 $(XBAR_BUILD)/verilator/tb_xbar > $(XBAR_BUILD)/verilator.log 2>&1 || true
	cat $(XBAR_BUILD)/verilator.log
	! grep -q "^ERROR" $(XBAR_BUILD)/verilator.log
	grep -q "^RESULT: PASS" $(XBAR_BUILD)/verilator.log

# The crossbar is given weight 31 for a port that the share check expects at
# 28, so the check must fail.
unit-xbar-planted: unit-xbar-verilator
	timeout 600 $(XBAR_BUILD)/verilator/tb_xbar +plant_share > $(XBAR_BUILD)/planted.log 2>&1 || true
	grep -q "^ERROR.*share beyond 5 percent" $(XBAR_BUILD)/planted.log
	grep -q "^RESULT: FAIL" $(XBAR_BUILD)/planted.log
	echo "PASS planted share weight caught"
