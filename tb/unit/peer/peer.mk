# ----------------------------------------------------------------------------
# peer.mk  RGMII peer loopback bench in Icarus and Verilator
# ----------------------------------------------------------------------------
# A run passes only when its log ends with the pass line and holds no ERROR
# line from the bench. Peer errors are counted by the bench itself. The
# planted run corrupts the FCS of the first frame and must fail. The
# protocol bench's planted runs make the peer ignore the credit and resend a
# frame reported received, and each must fail on that check.

UNIT_PEER_DIR := $(BUILD)/unit/peer
UNIT_PEER_SRC := tb/tb_rgmii_peer.v tb/unit/peer/tb_peer_loopback.v
UNIT_PEER_PROTOCOL_SRC := tb/tb_rgmii_peer.v tb/unit/peer/tb_peer_protocol.v

UNIT_PEER_PASS = grep -q '^1 passed, 0 failed$$' $(1) && ! grep -q '^ERROR' $(1)

.PHONY: unit-peer unit-peer-icarus unit-peer-verilator unit-peer-planted unit-peer-protocol \
        unit-peer-protocol-planted

unit-peer: unit-peer-icarus unit-peer-verilator unit-peer-planted unit-peer-protocol unit-peer-protocol-planted

unit-peer-icarus:
	mkdir -p $(UNIT_PEER_DIR)
	iverilog -g2012 -s tb_peer_loopback -o $(UNIT_PEER_DIR)/tb.vvp $(UNIT_PEER_SRC)
	-vvp -n $(UNIT_PEER_DIR)/tb.vvp > $(UNIT_PEER_DIR)/icarus.log 2>&1
	tail -n 2 $(UNIT_PEER_DIR)/icarus.log
	$(call UNIT_PEER_PASS,$(UNIT_PEER_DIR)/icarus.log)

unit-peer-verilator:
	mkdir -p $(UNIT_PEER_DIR)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_peer_loopback -Mdir $(UNIT_PEER_DIR)/verilator -o vtb $(UNIT_PEER_SRC) \
	  > $(UNIT_PEER_DIR)/verilator-build.log 2>&1 || (tail -n 20 $(UNIT_PEER_DIR)/verilator-build.log; false)
	-$(UNIT_PEER_DIR)/verilator/vtb > $(UNIT_PEER_DIR)/verilator.log 2>&1
	tail -n 2 $(UNIT_PEER_DIR)/verilator.log
	$(call UNIT_PEER_PASS,$(UNIT_PEER_DIR)/verilator.log)

unit-peer-planted: unit-peer-icarus
	-vvp -n $(UNIT_PEER_DIR)/tb.vvp +plant_crc > $(UNIT_PEER_DIR)/planted.log 2>&1
	grep -q '^0 passed, 1 failed$$' $(UNIT_PEER_DIR)/planted.log
	grep -q 'frames with a bad FCS' $(UNIT_PEER_DIR)/planted.log
	@echo "unit-peer-planted: planted FCS error caught"

# The second peer stands in for the FPGA, frame by frame.
unit-peer-protocol:
	mkdir -p $(UNIT_PEER_DIR)
	iverilog -g2012 -s tb_peer_protocol -o $(UNIT_PEER_DIR)/protocol.vvp $(UNIT_PEER_PROTOCOL_SRC)
	-vvp -n $(UNIT_PEER_DIR)/protocol.vvp > $(UNIT_PEER_DIR)/protocol.log 2>&1
	tail -n 2 $(UNIT_PEER_DIR)/protocol.log
	$(call UNIT_PEER_PASS,$(UNIT_PEER_DIR)/protocol.log)

unit-peer-protocol-planted: unit-peer-protocol
	-vvp -n $(UNIT_PEER_DIR)/protocol.vvp +plant_credit > $(UNIT_PEER_DIR)/protocol-credit.log 2>&1
	grep -q '^0 passed, 1 failed$$' $(UNIT_PEER_DIR)/protocol-credit.log
	grep -q 'frame sent beyond the credit' $(UNIT_PEER_DIR)/protocol-credit.log
	-vvp -n $(UNIT_PEER_DIR)/protocol.vvp +plant_timer > $(UNIT_PEER_DIR)/protocol-timer.log 2>&1
	grep -q '^0 passed, 1 failed$$' $(UNIT_PEER_DIR)/protocol-timer.log
	grep -q 'frame reported received sent again' $(UNIT_PEER_DIR)/protocol-timer.log
	@echo "unit-peer-protocol-planted: peer beyond the credit and resent received frame caught"
