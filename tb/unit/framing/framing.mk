# ----------------------------------------------------------------------------
# framing.mk  RGMII link framing unit bench in Icarus and Verilator
# ----------------------------------------------------------------------------
# A run passes only when its log holds the pass line and no ERROR line. The
# planted runs must fail on their own check: the bench expects a DECERR reply
# as SLVERR, and a copy of the transmitter acknowledges operations when their
# replies are reserved, before execution.

FRAMING_DIR   := $(BUILD)/unit/framing
FRAMING_BENCH := tb/prims/BB.v tb/prims/IDDRX1F.v tb/prims/ODDRX1F.v \
                 $(FRAMING_FILES) rtl/shell/shell_rgmii_port.v \
                 tb/unit/framing/mac_standin.v tb/unit/framing/tb_link_memory.v \
                 tb/unit/framing/tb_rgmii_framing.v

FRAMING_PASS = grep -q '^tb_rgmii_framing: PASSED$$' $(1) && ! grep -q '^ERROR' $(1)

.PHONY: unit-framing unit-framing-lint unit-framing-icarus unit-framing-verilator \
        unit-framing-planted

unit-framing: unit-framing-lint unit-framing-icarus unit-framing-verilator unit-framing-planted

unit-framing-lint:
	verilator --lint-only -Wall --top-module shell_rgmii_framing $(FRAMING_FILES)

unit-framing-icarus:
	mkdir -p $(FRAMING_DIR)
	iverilog -g2012 -Wno-timescale -s tb_rgmii_framing -o $(FRAMING_DIR)/tb.vvp $(FRAMING_BENCH)
	-vvp -n $(FRAMING_DIR)/tb.vvp > $(FRAMING_DIR)/icarus.log 2>&1
	tail -n 2 $(FRAMING_DIR)/icarus.log
	$(call FRAMING_PASS,$(FRAMING_DIR)/icarus.log)

unit-framing-verilator:
	mkdir -p $(FRAMING_DIR)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_rgmii_framing -Mdir $(FRAMING_DIR)/obj -o tb_rgmii_framing \
	    $(FRAMING_BENCH) > $(FRAMING_DIR)/verilator_build.log 2>&1 || \
	    (tail -n 20 $(FRAMING_DIR)/verilator_build.log; false)
	-$(FRAMING_DIR)/obj/tb_rgmii_framing > $(FRAMING_DIR)/verilator.log 2>&1
	tail -n 6 $(FRAMING_DIR)/verilator.log
	$(call FRAMING_PASS,$(FRAMING_DIR)/verilator.log)

unit-framing-planted: unit-framing-icarus
	-vvp -n $(FRAMING_DIR)/tb.vvp +plant_status > $(FRAMING_DIR)/planted.log 2>&1
	grep -q '^tb_rgmii_framing: FAILED' $(FRAMING_DIR)/planted.log
	grep -q 'reply status' $(FRAMING_DIR)/planted.log
	mkdir -p $(FRAMING_DIR)/early_ack
	sed 's/executed\[7:0\], executed\[15:8\], newer/alloc_seq[7:0], alloc_seq[15:8], newer/' \
	    rtl/shell/shell_rgmii_transmit.v > $(FRAMING_DIR)/early_ack/shell_rgmii_transmit.v
	! cmp -s rtl/shell/shell_rgmii_transmit.v $(FRAMING_DIR)/early_ack/shell_rgmii_transmit.v
	iverilog -g2012 -Wno-timescale -s tb_rgmii_framing -o $(FRAMING_DIR)/early_ack/tb.vvp \
	    $(subst rtl/shell/shell_rgmii_transmit.v,$(FRAMING_DIR)/early_ack/shell_rgmii_transmit.v,$(FRAMING_BENCH))
	-vvp -n $(FRAMING_DIR)/early_ack/tb.vvp > $(FRAMING_DIR)/early_ack/planted.log 2>&1
	grep -q '^tb_rgmii_framing: FAILED' $(FRAMING_DIR)/early_ack/planted.log
	grep -q 'acknowledged before its response' $(FRAMING_DIR)/early_ack/planted.log
	@echo "unit-framing-planted: both planted errors caught"
