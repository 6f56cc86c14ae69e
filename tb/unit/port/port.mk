# ----------------------------------------------------------------------------
# port.mk  Port front end unit test in Icarus and Verilator
# ----------------------------------------------------------------------------
# Run from the repository root: make -f tb/unit/port/port.mk unit-port

PORT_RTL   := rtl/subsystem/barbet_ram_sdp.v $(sort $(wildcard rtl/subsystem/barbet_port*.v))
PORT_TB    := tb/unit/port/tb_port.v
PORT_BUILD := $(BUILD)/unit/port

# Width and initial-block assignment warnings are waived for the testbench
# only; the RTL is linted on its own with -Wall.
PORT_VFLAGS := --binary --timing -j 2 -Wno-INITIALDLY -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC

.PHONY: unit-port unit-port-lint unit-port-icarus unit-port-verilator

unit-port: unit-port-lint unit-port-icarus unit-port-verilator

unit-port-lint:
	verilator --lint-only -Wall --top-module barbet_port $(PORT_RTL)
	iverilog -g2005 -Wall -o /dev/null -s barbet_port $(PORT_RTL)

unit-port-icarus:
	mkdir -p $(PORT_BUILD)/iv
	iverilog -g2012 -Itb/unit/port -o $(PORT_BUILD)/iv/tb_port.vvp $(PORT_TB) $(PORT_RTL)
	vvp -n $(PORT_BUILD)/iv/tb_port.vvp > $(PORT_BUILD)/iv/tb_port.log
	grep -q "^TEST PASSED" $(PORT_BUILD)/iv/tb_port.log
	! grep -q "ERROR" $(PORT_BUILD)/iv/tb_port.log

unit-port-verilator:
	mkdir -p $(PORT_BUILD)/vl
	verilator $(PORT_VFLAGS) -Itb/unit/port --top-module tb_port -Mdir $(PORT_BUILD)/vl -o tb_port $(PORT_TB) $(PORT_RTL)
	$(PORT_BUILD)/vl/tb_port > $(PORT_BUILD)/vl/tb_port.log
	grep -q "^TEST PASSED" $(PORT_BUILD)/vl/tb_port.log
	! grep -q "ERROR" $(PORT_BUILD)/vl/tb_port.log
