# ----------------------------------------------------------------------------
# cosim.mk  Co-simulation build and smoke test
# ----------------------------------------------------------------------------

COSIM_BUILD     := $(BUILD)/cosim
COSIM_BINARY    := $(COSIM_BUILD)/obj/cosim_top
COSIM_SOURCES   := cosim/cosim_top.v cosim/cosim_usb_device.v tb/tb_sdram_model.v tb/tb_rgmii_peer.v
COSIM_MODEL     := cosim/usb_device.cpp
COSIM_JOBS      ?= 3

# -O2 runs the model about a tenth faster than the default -Os, for the
# same build time. The build runs without MAKEFLAGS so that Verilator's make
# takes --build-jobs instead of the calling make's job server (tb.mk).
COSIM_VERILATOR := MAKEFLAGS= verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                   --timescale 1ns/1ps --build-jobs $(COSIM_JOBS) -MAKEFLAGS OPT_FAST=-O2 -Itb

.PHONY: cosim

cosim: $(COSIM_BINARY)

$(COSIM_BINARY): $(COSIM_SOURCES) $(COSIM_MODEL) $(PRIM_SIM_FILES) $(FPGA_FILES)
	rm -rf $(COSIM_BUILD)/obj && mkdir -p $(COSIM_BUILD)/obj
	start=$$(date +%s); \
	$(COSIM_VERILATOR) --top-module cosim_top -Mdir $(COSIM_BUILD)/obj -o cosim_top \
	    $(COSIM_SOURCES) $(PRIM_SIM_FILES) $(FPGA_FILES) $(abspath $(COSIM_MODEL)) \
	    > $(COSIM_BUILD)/build.log 2>&1 || { tail -40 $(COSIM_BUILD)/build.log; exit 1; }; \
	echo "cosim: built $@ in $$(( $$(date +%s) - start )) s"

# ============================================================================
# Smoke test
# ============================================================================

COSIM_PLANTED      := $(COSIM_BUILD)/planted/cosim_top
COSIM_SMOKE_LIMIT  ?= 300
COSIM_EXIT_LIMIT   ?= 60

# cosim_run starts binary $(1) in the background, runs the smoke client with
# arguments $(2) against it within COSIM_SMOKE_LIMIT seconds, and leaves
# PASS or FAIL in the shell variable verdict, with the reasons in why. Logs
# go to $(3).sim.log and $(3).client.log.
define cosim_run
	sock=$(3).sock; rm -f $$sock $(3).sim.log $(3).client.log; why=""; \
	$(1) +socket=$$sock > $(3).sim.log 2>&1 & sim=$$!; \
	client=0; timeout $(COSIM_SMOKE_LIMIT) $(PYTHON) cosim/cosim_smoke.py --socket $$sock --simulator $$sim $(2) \
	    > $(3).client.log 2>&1 || client=$$?; \
	waited=0; \
	while kill -0 $$sim 2>/dev/null && [ $$waited -lt $(COSIM_EXIT_LIMIT) ]; do sleep 1; waited=$$((waited + 1)); done; \
	if kill -0 $$sim 2>/dev/null; then kill $$sim; why="$$why, co-simulation still running $(COSIM_EXIT_LIMIT) s after the client"; fi; \
	sim_status=0; wait $$sim || sim_status=$$?; \
	[ $$client -ne 124 ] || why="$$why, client stopped after $(COSIM_SMOKE_LIMIT) s"; \
	[ $$client -eq 0 ] || why="$$why, client exit status $$client"; \
	[ $$sim_status -eq 0 ] || why="$$why, co-simulation exit status $$sim_status"; \
	grep -Eq '^cosim_smoke: [0-9]+ passed, 0 failed$$' $(3).client.log || why="$$why, client reported failures"; \
	for line in 'cosim: closed by the host' 'cosim: simulated [0-9.]+ us, wall' 'cosim: simulated/wall' \
	            'cosim: words taken by the FPGA [0-9]+, taken from the FPGA [0-9]+, protocol errors 0$$' \
	            'cosim: model errors sdram 0 0, rgmii peers 0 0$$' 'cosim: PASS$$'; do \
	    grep -Eq "^$$line" $(3).sim.log || why="$$why, no line '$$line' in the closing report"; \
	done; \
	if [ -z "$$why" ]; then verdict=PASS; else verdict=FAIL; why=$${why#, }; fi
endef

.PHONY: cosim-smoke cosim-smoke-planted

cosim-smoke: $(COSIM_BINARY)
	@$(call cosim_run,$(COSIM_BINARY),,$(COSIM_BUILD)/smoke); \
	cat $(COSIM_BUILD)/smoke.client.log; \
	grep -E '^cosim: ' $(COSIM_BUILD)/smoke.sim.log || true; \
	if [ $$verdict = PASS ]; then echo "PASS cosim-smoke"; \
	else echo "FAIL cosim-smoke: $$why (see $(COSIM_BUILD)/smoke.*.log)"; exit 1; fi

# The planted device model takes a word whenever usb_oe_n is low, also in
# the cycle before usb_rd_n falls. Only the model's object is compiled
# again, and the rest of the build is copied.
$(COSIM_PLANTED): $(COSIM_BINARY)
	rm -rf $(COSIM_BUILD)/planted && cp -a $(COSIM_BUILD)/obj $(COSIM_BUILD)/planted
	rm -f $(COSIM_BUILD)/planted/usb_device.o $(COSIM_BUILD)/planted/cosim_top
	$(MAKE) --no-print-directory -C $(COSIM_BUILD)/planted -f Vcosim_top.mk \
	    USER_CPPFLAGS=-DUSB_DEVICE_PLANT_TAKE_WITHOUT_RD cosim_top > $(COSIM_BUILD)/planted.log 2>&1 || \
	    { tail -20 $(COSIM_BUILD)/planted.log; exit 1; }

# Each plant must fail the smoke test with its own message in the client's
# or the co-simulation's log. The plants are a client that expects a wrong
# ID, one that sends its next packet at once after a USB_RESET write instead
# of waiting out the delay in simulated time, the device model that takes
# words with usb_rd_n high, which the start-up read of SHELL_STATUS already
# meets, and one wrong pin value for each handshake check of the device
# model. A row gives the binary, its arguments, the client's arguments, the
# log and the message.
COSIM_PIN_ERROR := cosim: [0-9.]+ ns ERROR
COSIM_PLANTS := \
    $(COSIM_BINARY)::--expect-id=0xBA4B0101:client:'FAIL reg_read_id: ID ba4b0100, expected ba4b0101' \
    $(COSIM_BINARY)::--usb-reset-wait=0:client:'FAIL usb_reset: USB_RESET reads 00000100 after the reset' \
    $(COSIM_PLANTED):::sim:'$(COSIM_PIN_ERROR) start-up REG_READ answered with header 00012004' \
    $(COSIM_BINARY):+cosim_plant=drive::sim:'$(COSIM_PIN_ERROR) FPGA drives usb_data in a cycle of or after usb_oe_n low' \
    $(COSIM_BINARY):+cosim_plant=drive_idle::sim:'$(COSIM_PIN_ERROR) usb_oe_n low in the cycle after the FPGA drove usb_data' \
    $(COSIM_BINARY):+cosim_plant=oe_late::sim:'$(COSIM_PIN_ERROR) usb_rd_n low without usb_oe_n low in the cycle before' \
    $(COSIM_BINARY):+cosim_plant=oe_on_write::sim:'$(COSIM_PIN_ERROR) usb_wr_n low while usb_oe_n low' \
    $(COSIM_BINARY):+cosim_plant=be::sim:'$(COSIM_PIN_ERROR) byte enables not all set on a transmitted word' \
    $(COSIM_BINARY):+cosim_plant=double_word::sim:'$(COSIM_PIN_ERROR) FPGA gave words in two consecutive cycles' \
    $(COSIM_BINARY):+cosim_plant=changed_word::sim:'$(COSIM_PIN_ERROR) refused word presented again changed'

cosim-smoke-planted: $(COSIM_BINARY) $(COSIM_PLANTED)
	@number=0; for plant in $(COSIM_PLANTS); do \
	    number=$$((number + 1)); binary=$${plant%%:*}; rest=$${plant#*:}; sim_args=$${rest%%:*}; rest=$${rest#*:}; \
	    client_args=$${rest%%:*}; rest=$${rest#*:}; log=$${rest%%:*}; text=$${rest#*:}; \
	    name="$$(basename $$(dirname $$binary)) $$sim_args $$client_args"; \
	    $(call cosim_run,$$binary $$sim_args,$$client_args,$(COSIM_BUILD)/planted_$$number); \
	    if [ $$verdict = FAIL ] && grep -Eq "^$$text" $(COSIM_BUILD)/planted_$$number.$$log.log; \
	    then echo "PASS planted $$name caught: $$why"; \
	    else echo "FAIL planted $$name not caught (verdict $$verdict), see $(COSIM_BUILD)/planted_$$number.*.log"; exit 1; fi; \
	done
