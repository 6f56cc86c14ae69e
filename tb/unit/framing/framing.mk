# ----------------------------------------------------------------------------
# framing.mk  RGMII link framing unit bench in Icarus and Verilator
# ----------------------------------------------------------------------------
# A run passes only when its log holds the pass line and no ERROR line. The
# planted runs must fail on their own check: the bench expects a DECERR reply
# as SLVERR, a copy of the transmitter acknowledges operations when their
# replies are reserved, before execution, and eleven copies of the executor
# issue an operation past an overlapping one of the other kind, hold it
# behind any one on its page, hold a READ until the W beats of the WRITE
# ahead of it have passed, let the header fetch take the receive buffer's
# read port in a cycle that a W read needs, drive W data straight from the
# RAM output, lose the second word of a full W holding register, hold every
# operation behind a WRITE waiting at AW, give that WRITE an empty range,
# free its words before its AW, report it issued in the SYNC, or take no
# second WRITE while one waits at AW.

FRAMING_DIR   := $(BUILD)/unit/framing
FRAMING_BENCH := tb/prims/BB.v tb/prims/IDDRX1F.v tb/prims/ODDRX1F.v \
                 $(FRAMING_FILES) rtl/shell/shell_rgmii_port.v \
                 tb/unit/framing/mac_standin.v tb/unit/common/tb_axi_memory.v \
                 tb/unit/framing/tb_rgmii_framing.v

FRAMING_PASS = grep -q '^tb_rgmii_framing: PASSED$$' $(1) && ! grep -q '^ERROR' $(1)

.PHONY: unit-framing unit-framing-lint unit-framing-icarus unit-framing-verilator \
        unit-framing-planted unit-framing-faults

unit-framing: unit-framing-lint unit-framing-icarus unit-framing-verilator unit-framing-planted \
              unit-framing-faults unit-framing-wrap unit-framing-wrap-planted \
              unit-framing-session unit-framing-session-planted

unit-framing-lint:
	verilator --lint-only -Wall --top-module shell_rgmii_framing $(FRAMING_FILES)

unit-framing-icarus:
	mkdir -p $(FRAMING_DIR)
	iverilog -g2012 -Wno-timescale -Itb/unit/framing -s tb_rgmii_framing -o $(FRAMING_DIR)/tb.vvp $(FRAMING_BENCH)
	-vvp -n $(FRAMING_DIR)/tb.vvp > $(FRAMING_DIR)/icarus.log 2>&1
	tail -n 2 $(FRAMING_DIR)/icarus.log
	$(call FRAMING_PASS,$(FRAMING_DIR)/icarus.log)

unit-framing-verilator:
	mkdir -p $(FRAMING_DIR)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb/unit/framing \
	    --top-module tb_rgmii_framing -Mdir $(FRAMING_DIR)/obj -o tb_rgmii_framing \
	    $(FRAMING_BENCH) > $(FRAMING_DIR)/verilator_build.log 2>&1 || \
	    (tail -n 20 $(FRAMING_DIR)/verilator_build.log; false)
	-$(FRAMING_DIR)/obj/tb_rgmii_framing > $(FRAMING_DIR)/verilator.log 2>&1
	tail -n 6 $(FRAMING_DIR)/verilator.log
	$(call FRAMING_PASS,$(FRAMING_DIR)/verilator.log)

# A planted copy of one RTL file replaces it in the bench, which must fail
# with the message given: name, RTL file, sed script, message and any
# plusargs of the run.
define framing_plant
	mkdir -p $(FRAMING_DIR)/$(1)
	sed $(3) $(2) > $(FRAMING_DIR)/$(1)/$(notdir $(2))
	! cmp -s $(2) $(FRAMING_DIR)/$(1)/$(notdir $(2))
	iverilog -g2012 -Wno-timescale -Itb/unit/framing -s tb_rgmii_framing -o $(FRAMING_DIR)/$(1)/tb.vvp \
	    $(subst $(2),$(FRAMING_DIR)/$(1)/$(notdir $(2)),$(FRAMING_BENCH))
	-vvp -n $(FRAMING_DIR)/$(1)/tb.vvp $(5) > $(FRAMING_DIR)/$(1)/planted.log 2>&1
	grep -q '^tb_rgmii_framing: FAILED' $(FRAMING_DIR)/$(1)/planted.log
	grep -q $(4) $(FRAMING_DIR)/$(1)/planted.log
endef

PLANT_EARLY_ACK    := 's/executed\[7:0\], executed\[15:8\], newer/alloc_seq[7:0], alloc_seq[15:8], newer/'
PLANT_RANGE_FREE   := "s/!range_busy/1'b1/"
PLANT_PAGE_WAIT    := "s/{1'b0, entry_first\[k\]} < op_end && {1'b0, op_first} < entry_end\[k\]/1'b1/"
PLANT_W_HOLD       := "s/if (room && can_issue) begin/if (room \&\& can_issue \&\& !w_busy \&\& !aw_held) begin/"
PLANT_FETCH_FIRST  := 's/fetch1_due && !w_room;/fetch1_due;/'
PLANT_NO_HOLDING   := 's/assign m_wdata  = w_hold0;/assign m_wdata  = rx_read_data;/'
PLANT_HOLD_SKIP    := "s/w_hold0 <= w_count == 2'd2 ? w_hold1 : rx_read_data;/w_hold0 <= rx_read_data;/"
PLANT_AW_WAIT      := 's/wire room      = replay_free_slot \&\&/wire room      = !aw_held \&\& replay_free_slot \&\&/'
PLANT_AW_RANGE     := "s/entry_end\[free_entry\]   <= op_end;/entry_end[free_entry]   <= take_write ? {1'b0, op_first} : op_end;/"
PLANT_AW_FREE      := 's/aw_held ? aw_start : read_ptr;/read_ptr;/'
PLANT_AW_ISSUED    := 's/assign issued = aw_held ? aw_position : issued_last;/assign issued = issued_last;/'
PLANT_AW_ONE       := "s/if (room && can_issue) begin/if (room \&\& can_issue \&\& !(op_write \&\& aw_held)) begin/"
PLANT_STALE_CREDIT := 's/\.credit                (rx_free)/.credit                (rx_room)/'
PLANT_EVERY_RISE   := 's/credit > credit_carried && credit_carried < CREDIT_LOW/credit > credit_carried/'
PLANT_SMALL_REPLAY := 's/localparam REPLAY_DEPTH_LOG2 = 11;/localparam REPLAY_DEPTH_LOG2 = 10;/'
PLANT_SMALL_RX     := 's/localparam RX_DEPTH_LOG2     = 10;/localparam RX_DEPTH_LOG2     = 9;/'
PLANT_QUEUE_FREE   := 's/ \&\& tx_level < TX_QUEUE_WORDS;/;/'

unit-framing-planted: unit-framing-icarus
	-vvp -n $(FRAMING_DIR)/tb.vvp +plant_status > $(FRAMING_DIR)/planted.log 2>&1
	grep -q '^tb_rgmii_framing: FAILED' $(FRAMING_DIR)/planted.log
	grep -q 'reply status' $(FRAMING_DIR)/planted.log
	$(call framing_plant,early_ack,rtl/shell/shell_rgmii_transmit.v,$(PLANT_EARLY_ACK),'acknowledged before its response')
	$(call framing_plant,range_free,rtl/shell/shell_rgmii_executor.v,$(PLANT_RANGE_FREE),'overlapping write is unanswered')
	grep -q 'READ overlapping an unanswered WRITE was issued' $(FRAMING_DIR)/range_free/planted.log
	$(call framing_plant,page_wait,rtl/shell/shell_rgmii_executor.v,$(PLANT_PAGE_WAIT),'READ disjoint from an unanswered WRITE on its page did not run beside it')
	$(call framing_plant,w_hold,rtl/shell/shell_rgmii_executor.v,$(PLANT_W_HOLD),"READ behind a WRITE waited for the WRITE's last W beat")
	grep -q "READ behind a WRITE was not issued while the WRITE's beats passed" $(FRAMING_DIR)/w_hold/planted.log
	$(call framing_plant,fetch_first,rtl/shell/shell_rgmii_executor.v,$(PLANT_FETCH_FIRST),'reply fields differ from the request',+first_error)
	$(call framing_plant,no_holding,rtl/shell/shell_rgmii_executor.v,$(PLANT_NO_HOLDING),'W beat differs from the data of its WRITE frame',+first_error)
	$(call framing_plant,hold_skip,rtl/shell/shell_rgmii_executor.v,$(PLANT_HOLD_SKIP),'W beat differs from the data of its WRITE frame',+first_error)
	$(call framing_plant,aw_wait,rtl/shell/shell_rgmii_executor.v,$(PLANT_AW_WAIT),'READs beside a WRITE held at AW were not issued past it')
	$(call framing_plant,aw_range,rtl/shell/shell_rgmii_executor.v,$(PLANT_AW_RANGE),'READ overlapping a WRITE held at AW was issued')
	$(call framing_plant,aw_free,rtl/shell/shell_rgmii_executor.v,$(PLANT_AW_FREE),'credit does not match the receive buffer')
	$(call framing_plant,aw_issued,rtl/shell/shell_rgmii_executor.v,$(PLANT_AW_ISSUED),'SYNC counts a WRITE held at AW as issued')
	$(call framing_plant,aw_one,rtl/shell/shell_rgmii_executor.v,$(PLANT_AW_ONE),'READs beside two WRITEs held at AW were not issued past them')
	@echo "unit-framing-planted: all thirteen planted errors caught"

# Five faults planted in copies of the RTL must each fail the bench on its
# own check: a credit taken from the room of the last frame received, which
# lags that frame's reservation, an ACK owed for every rise of the credit,
# replay and receive buffers of half their size, and frames started whatever
# the MAC's transmit FIFO holds.
unit-framing-faults:
	$(call framing_plant,stale_credit,rtl/shell/shell_rgmii_framing.v,$(PLANT_STALE_CREDIT),'credit does not match the receive buffer')
	$(call framing_plant,every_rise,rtl/shell/shell_rgmii_transmit.v,$(PLANT_EVERY_RISE),'ACK sent for a credit rise above the threshold')
	$(call framing_plant,small_replay,rtl/shell/shell_rgmii_framing.v,$(PLANT_SMALL_REPLAY),'reply room does not hold fifteen')
	$(call framing_plant,small_rx,rtl/shell/shell_rgmii_framing.v,$(PLANT_SMALL_RX),'credit does not match the receive buffer')
	$(call framing_plant,queue_free,rtl/shell/shell_rgmii_transmit.v,$(PLANT_QUEUE_FREE),'words queued ahead of it in the transmit FIFO')
	@echo "unit-framing-faults: all five planted faults caught"

# ----------------------------------------------------------------------------
# Sequence wrap and a peer without its ACK duty
# ----------------------------------------------------------------------------
# The wrap bench runs over 130,000 operations in two sessions, so it is built
# in Verilator. Each planted copy of the transmitter must fail on its own
# check: the peer's acknowledge taken by a plain comparison in place of one
# modulo 65,536, and a reply's replay time stamped only at its first send.

WRAP_DIR   := $(BUILD)/unit/framing-wrap
WRAP_BENCH := $(subst tb/unit/framing/tb_rgmii_framing.v,tb/unit/framing/tb_framing_wrap.v,$(FRAMING_BENCH))

WRAP_PASS = grep -q '^tb_framing_wrap: PASSED$$' $(1) && ! grep -q '^ERROR' $(1)

# sources, build folder
define wrap_build
	mkdir -p $(2)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb/unit/framing \
	    --top-module tb_framing_wrap -Mdir $(2)/obj -o tb_framing_wrap \
	    $(1) > $(2)/verilator_build.log 2>&1 || (tail -n 20 $(2)/verilator_build.log; false)
endef

# name, RTL file, sed script, message
define framing_wrap_plant
	mkdir -p $(WRAP_DIR)/$(1)
	sed $(3) $(2) > $(WRAP_DIR)/$(1)/$(notdir $(2))
	! cmp -s $(2) $(WRAP_DIR)/$(1)/$(notdir $(2))
	$(call wrap_build,$(subst $(2),$(WRAP_DIR)/$(1)/$(notdir $(2)),$(WRAP_BENCH)),$(WRAP_DIR)/$(1))
	-$(WRAP_DIR)/$(1)/obj/tb_framing_wrap > $(WRAP_DIR)/$(1)/planted.log 2>&1
	grep -q '^tb_framing_wrap: FAILED' $(WRAP_DIR)/$(1)/planted.log
	grep -q $(4) $(WRAP_DIR)/$(1)/planted.log
endef

PLANT_PLAIN_ACK   := "s/ack_step != 16'd0 \&\& ack_step <= ack_reach/peer_ack > ack_target \&\& peer_ack <= sent_high/"
PLANT_FIRST_STAMP := 's/frame_stamp\[send_index\] <= now_us;/if (send_seq == sent_high) frame_stamp[send_index] <= now_us;/'

.PHONY: unit-framing-wrap unit-framing-wrap-planted

unit-framing-wrap:
	$(call wrap_build,$(WRAP_BENCH),$(WRAP_DIR))
	-$(WRAP_DIR)/obj/tb_framing_wrap > $(WRAP_DIR)/verilator.log 2>&1
	tail -n 8 $(WRAP_DIR)/verilator.log
	$(call WRAP_PASS,$(WRAP_DIR)/verilator.log)

unit-framing-wrap-planted:
	$(call framing_wrap_plant,plain_ack,rtl/shell/shell_rgmii_transmit.v,$(PLANT_PLAIN_ACK),'FPGA did not resend across the wrap exactly twice')
	$(call framing_wrap_plant,first_stamp,rtl/shell/shell_rgmii_transmit.v,$(PLANT_FIRST_STAMP),'resend of the oldest reply does not start 64 to 65 us after its last start')
	@echo "unit-framing-wrap-planted: both planted faults caught"

# ----------------------------------------------------------------------------
# Link drop while a reply passes to the MAC, and the next session
# ----------------------------------------------------------------------------
# The planted copies must fail on their own check: a transmitter whose
# carried report is cleared at the drop although a frame is still being
# sent, and one that keeps the ACK of a session opening owed until a frame
# carries a received number equal to the one carried before.

SESSION_DIR   := $(BUILD)/unit/framing-session
SESSION_BENCH := $(subst tb/unit/framing/tb_rgmii_framing.v,tb/unit/framing/tb_framing_session.v,$(FRAMING_BENCH))

SESSION_PASS = grep -q '^tb_framing_session: PASSED$$' $(1) && ! grep -q '^ERROR' $(1)

# name, RTL file, sed script, message
define framing_session_plant
	mkdir -p $(SESSION_DIR)/$(1)
	sed $(3) $(2) > $(SESSION_DIR)/$(1)/$(notdir $(2))
	! cmp -s $(2) $(SESSION_DIR)/$(1)/$(notdir $(2))
	iverilog -g2012 -Wno-timescale -Itb/unit/framing -s tb_framing_session -o $(SESSION_DIR)/$(1)/tb.vvp \
	    $(subst $(2),$(SESSION_DIR)/$(1)/$(notdir $(2)),$(SESSION_BENCH))
	-vvp -n $(SESSION_DIR)/$(1)/tb.vvp > $(SESSION_DIR)/$(1)/planted.log 2>&1
	grep -q '^tb_framing_session: FAILED' $(SESSION_DIR)/$(1)/planted.log
	grep -q $(4) $(SESSION_DIR)/$(1)/planted.log
endef

PLANT_CARRIED_CLEAR := "s/if (!rst_n || state == T_IDLE) begin/if (1'b1) begin/"
PLANT_OPEN_TWICE    := "/credit_carried   <= credit;/{n;s/<= 1'b0;/<= received != received_carried;/;}"

.PHONY: unit-framing-session unit-framing-session-planted

unit-framing-session:
	mkdir -p $(SESSION_DIR)
	iverilog -g2012 -Wno-timescale -Itb/unit/framing -s tb_framing_session -o $(SESSION_DIR)/tb.vvp $(SESSION_BENCH)
	-vvp -n $(SESSION_DIR)/tb.vvp > $(SESSION_DIR)/icarus.log 2>&1
	tail -n 3 $(SESSION_DIR)/icarus.log
	$(call SESSION_PASS,$(SESSION_DIR)/icarus.log)

unit-framing-session-planted:
	$(call framing_session_plant,carried_clear,rtl/shell/shell_rgmii_transmit.v,$(PLANT_CARRIED_CLEAR),'reply received number is not that of its start')
	$(call framing_session_plant,open_twice,rtl/shell/shell_rgmii_transmit.v,$(PLANT_OPEN_TWICE),'ACK sent in the new session that rule 5 does not owe')
	@echo "unit-framing-session-planted: both planted faults caught"
