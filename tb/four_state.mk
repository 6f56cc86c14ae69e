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
# Planted faults
# ============================================================================

# Each plant runs a copy of one design file and must fail on the pins named.
# A top whose heartbeat counter has lost its reset fails on LED 6 from the
# board reset on. An SDRAM controller that puts the row of its first queue
# slot, which has no reset, on the address pins at a refresh while the
# channel is held in reset passes the board reset with no unknown sample and
# fails only once a channel reset has run. A plant whose edit no longer
# applies fails its target.
FOUR_STATE_PLANT := $(FOUR_STATE_BUILD)/planted

# four_state_plant: name, design file, sed script, pin, line the log must hold
define four_state_plant
	mkdir -p $(FOUR_STATE_PLANT)/$(1)
	sed $(3) $(2) > $(FOUR_STATE_PLANT)/$(1)/$(notdir $(2))
	! cmp -s $(2) $(FOUR_STATE_PLANT)/$(1)/$(notdir $(2))
	iverilog -g2012 -Itb -s tb_four_state -o $(FOUR_STATE_PLANT)/$(1)/tb_four_state.vvp \
	    $(FOUR_STATE_SOURCES) $(PRIM_SIM_FILES) $(filter-out $(2),$(FPGA_FILES)) \
	    $(FOUR_STATE_PLANT)/$(1)/$(notdir $(2))
	status=0; timeout $(FOUR_STATE_TIMEOUT) vvp -n $(FOUR_STATE_PLANT)/$(1)/tb_four_state.vvp \
	    > $(FOUR_STATE_PLANT)/$(1)/four_state.log 2>&1 || status=$$?; \
	grep -E '^tb_four_state: |unknown in|unknown samples before' $(FOUR_STATE_PLANT)/$(1)/four_state.log || true; \
	if [ $$status -ne 0 ] && grep -Eq '^tb_four_state: FAIL ' $(FOUR_STATE_PLANT)/$(1)/four_state.log && \
	   grep -Eq '^four_state: $(4) unknown in' $(FOUR_STATE_PLANT)/$(1)/four_state.log && \
	   grep -Eq '$(5)' $(FOUR_STATE_PLANT)/$(1)/four_state.log; \
	then echo "PASS planted $(1) caught on $(4)"; \
	else echo "FAIL planted $(1) not caught on $(4), see $(FOUR_STATE_PLANT)/$(1)/four_state.log"; exit 1; fi
endef

.PHONY: four-state-planted-heartbeat four-state-planted-hold-refresh four-state-planted-irq

four-state-planted: four-state-planted-heartbeat four-state-planted-hold-refresh four-state-planted-irq

four-state-planted-heartbeat:
	$(call four_state_plant,heartbeat,rtl/top/barbet_fpga_top.v,'/heartbeat <= 25.d0;/d',leds,^four_state: [1-9][0-9]* unknown samples before the domain resets$$)

four-state-planted-hold-refresh:
	$(call four_state_plant,hold_refresh,rtl/shell/shell_sdram_ctrl.v,'s/^      end else if (ref_issue) begin$$/&\n        if (state == ST_HOLD) a <= s0_row;/',sdram0_a,^four_state: 0 unknown samples before the domain resets$$)

# The bench expecting no event after USB_RESET with irq high must fail on
# that count alone.
four-state-planted-irq: $(FOUR_STATE_BUILD)/tb_four_state.vvp
	mkdir -p $(FOUR_STATE_PLANT)/irq_no_event
	status=0; timeout $(FOUR_STATE_TIMEOUT) vvp -n $< +plant=irq_no_event \
	    > $(FOUR_STATE_PLANT)/irq_no_event/four_state.log 2>&1 || status=$$?; \
	grep -E '^tb_four_state: |ERROR' $(FOUR_STATE_PLANT)/irq_no_event/four_state.log || true; \
	if [ $$status -ne 0 ] && grep -Eq '^tb_four_state: FAIL ' $(FOUR_STATE_PLANT)/irq_no_event/four_state.log && \
	   grep -Eq 'ERROR USB_RESET: 1 event words, expected 0' $(FOUR_STATE_PLANT)/irq_no_event/four_state.log; \
	then echo "PASS planted irq_no_event caught after USB_RESET"; \
	else echo "FAIL planted irq_no_event not caught, see $(FOUR_STATE_PLANT)/irq_no_event/four_state.log"; exit 1; fi
