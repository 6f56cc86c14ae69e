# ----------------------------------------------------------------------------
# four_state.mk  Four-state pin check after reset in Icarus
# ----------------------------------------------------------------------------

FOUR_STATE_BUILD   := $(BUILD)/four_state
FOUR_STATE_SOURCES := tb/tb_four_state.v tb/tb_sdram_model.v tb/tb_usb_host.v
FOUR_STATE_TIMEOUT := 600

# A run passes only on the closing PASS line and a zero exit status. The
# ERROR lines and the per-pin summary are echoed on a failure.
define four_state_run
	status=0; timeout $(FOUR_STATE_TIMEOUT) vvp -n $(1) > $(2) 2>&1 || status=$$?; \
	grep -E 'ERROR|unknown in|^tb_four_state: ' $(2) | head -40 || true; \
	if [ $$status -ne 0 ] || ! grep -Eq '^tb_four_state: PASS ' $(2); then \
	    echo "four-state: failed, exit status $$status, see $(2)"; exit 1; \
	fi
endef

.PHONY: four-state four-state-planted

four-state: $(FOUR_STATE_BUILD)/tb_four_state.vvp
	$(call four_state_run,$<,$(FOUR_STATE_BUILD)/four_state.log)

$(FOUR_STATE_BUILD)/tb_four_state.vvp: $(FOUR_STATE_SOURCES) $(PRIM_SIM_FILES) $(FPGA_FILES) tb/four_state.mk
	mkdir -p $(FOUR_STATE_BUILD)
	iverilog -g2012 -Itb -s tb_four_state -o $@ $(FOUR_STATE_SOURCES) $(PRIM_SIM_FILES) \
	    $(FPGA_FILES) > $(FOUR_STATE_BUILD)/build.log 2>&1 || \
	    { tail -40 $(FOUR_STATE_BUILD)/build.log; exit 1; }

# ============================================================================
# Planted fault
# ============================================================================

# A copy of the top whose heartbeat counter has lost its reset must fail on
# LED 6. The target fails when the edit no longer applies.
FOUR_STATE_PLANT := $(FOUR_STATE_BUILD)/planted

four-state-planted:
	mkdir -p $(FOUR_STATE_PLANT)
	sed '/heartbeat <= 25.d0;/d' rtl/top/barbet_fpga_top.v > $(FOUR_STATE_PLANT)/barbet_fpga_top.v
	! cmp -s rtl/top/barbet_fpga_top.v $(FOUR_STATE_PLANT)/barbet_fpga_top.v
	iverilog -g2012 -Itb -s tb_four_state -o $(FOUR_STATE_PLANT)/tb_four_state.vvp \
	    $(FOUR_STATE_SOURCES) $(PRIM_SIM_FILES) $(filter-out rtl/top/barbet_fpga_top.v,$(FPGA_FILES)) \
	    $(FOUR_STATE_PLANT)/barbet_fpga_top.v
	status=0; timeout $(FOUR_STATE_TIMEOUT) vvp -n $(FOUR_STATE_PLANT)/tb_four_state.vvp \
	    > $(FOUR_STATE_PLANT)/four_state.log 2>&1 || status=$$?; \
	grep -E '^tb_four_state: |unknown in' $(FOUR_STATE_PLANT)/four_state.log || true; \
	if [ $$status -ne 0 ] && grep -Eq '^tb_four_state: FAIL ' $(FOUR_STATE_PLANT)/four_state.log && \
	   grep -Eq '^four_state: leds unknown in' $(FOUR_STATE_PLANT)/four_state.log; \
	then echo "PASS planted heartbeat without reset caught on leds"; \
	else echo "FAIL planted heartbeat without reset not caught, see $(FOUR_STATE_PLANT)/four_state.log"; exit 1; fi
