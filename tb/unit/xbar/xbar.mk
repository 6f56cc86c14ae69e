# ----------------------------------------------------------------------------
# xbar.mk  Crossbar unit test in Icarus and Verilator
# ----------------------------------------------------------------------------

XBAR_BUILD   := build/unit/xbar
XBAR_RTL     := rtl/subsystem/barbet_xbar.v
XBAR_BENCH   := tb/unit/xbar/tb_xbar.v

.PHONY: unit-xbar unit-xbar-lint unit-xbar-icarus unit-xbar-verilator unit-xbar-planted

unit-xbar: unit-xbar-lint unit-xbar-icarus unit-xbar-verilator unit-xbar-planted unit-xbar-held-planted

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

# ----------------------------------------------------------------------------
# Planted held-channel errors
# ----------------------------------------------------------------------------

# Each plant edits a copy of the crossbar, and the held-channel test alone
# must fail with the message given.
XBAR_PLANTS := read_stuck write_stuck admitted return_overlap done_overlap tenant_ended \
               walker_dropped read_flag write_flag

PLANT_read_stuck       := "s/assign host_abort_read = host_valid/assign host_abort_read = 1'b0 \&\& host_valid/"
MESSAGE_read_stuck     := 'held host read did not end'
PLANT_write_stuck      := "s/assign host_abort_write = host_valid/assign host_abort_write = 1'b0 \&\& host_valid/"
MESSAGE_write_stuck    := 'held host write did not end'
PLANT_admitted         := 's/ \&\& !host_held;/;/'
MESSAGE_admitted       := 'host chunk admitted to a held channel'
PLANT_return_overlap   := 's/!abort_busy \&\& !host_returning;/!abort_busy;/'
MESSAGE_return_overlap := 'two host returns in one cycle'
PLANT_done_overlap     := "s/^ *!retire_host_write\[0\] \&\& !retire_host_write\[1\];/1'b1;/"
MESSAGE_done_overlap   := 'two host write dones in one cycle'
PLANT_tenant_ended     := 's/assign flush_pop\[gp\*2+gc\]  = port_flush\[gp\] \&\&/assign flush_pop[gp*2+gc]  = (port_flush[gp] || chan_hold[gc]) \&\&/'
MESSAGE_tenant_ended   := 'port chunk ended while its channel is held'
PLANT_walker_dropped   := 's/assign wq_pop\[gc\] = win_valid\[gc\] \&\& win_src\[gc\*4 +: 4\] == SRC_WALKER;/assign wq_pop[gc] = (win_valid[gc] \&\& win_src[gc*4 +: 4] == SRC_WALKER) || (chan_hold[gc] \&\& wq_nonempty[gc]);/'
MESSAGE_walker_dropped := 'no walker read waited for the held channel'
PLANT_read_flag        := 's/assign hm_rerror = abort_out_valid || /assign hm_rerror = /'
MESSAGE_read_flag      := 'held host chunk ended without error'
PLANT_write_flag       := "s/host_done_error <= 1'b1;/host_done_error <= 1'b0;/"
MESSAGE_write_flag     := 'held host chunk ended without error'

.PHONY: unit-xbar-held-planted

unit-xbar-held-planted: $(addprefix unit-xbar-plant-,$(XBAR_PLANTS))
	@echo "unit-xbar-held-planted: all $(words $(XBAR_PLANTS)) planted held-channel errors caught"

unit-xbar-plant-%:
	mkdir -p $(XBAR_BUILD)/plant_$*
	sed $(PLANT_$*) $(XBAR_RTL) > $(XBAR_BUILD)/plant_$*/barbet_xbar.v
	! cmp -s $(XBAR_RTL) $(XBAR_BUILD)/plant_$*/barbet_xbar.v
	verilator --binary --timing -j 1 -Wno-fatal --top-module tb_xbar -Mdir $(XBAR_BUILD)/plant_$*/obj -o tb_xbar \
	  $(XBAR_BENCH) $(XBAR_BUILD)/plant_$*/barbet_xbar.v > $(XBAR_BUILD)/plant_$*/build.log 2>&1 \
	  || { cat $(XBAR_BUILD)/plant_$*/build.log; exit 1; }
	timeout 600 $(XBAR_BUILD)/plant_$*/obj/tb_xbar +only_held > $(XBAR_BUILD)/plant_$*/planted.log 2>&1 || true
	grep -q "^RESULT: FAIL" $(XBAR_BUILD)/plant_$*/planted.log
	grep -q $(MESSAGE_$*) $(XBAR_BUILD)/plant_$*/planted.log
	@echo "PASS planted $* caught"
