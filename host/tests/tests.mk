# ----------------------------------------------------------------------------
# tests.mk  Host library unit tests, driver flow and their plants
# ----------------------------------------------------------------------------

HOSTTEST_BUILD   := $(BUILD)/host/tests
HOSTTEST_CFLAGS  := $(HOSTLIB_CFLAGS) -Ihost/tests
HOSTTEST_FAKE    := host/tests/fake_device.c host/tests/fake_device.h host/tests/test_common.h
HOSTTEST_CASES   := tests/cases/host
HOSTTEST_WRAP    := -Wl,--wrap=read,--wrap=write,--wrap=poll
HOSTTEST_LIMIT   ?= 120

.PHONY: host-unit host-unit-planted

# ============================================================================
# Unit tests
# ============================================================================

$(HOSTTEST_BUILD)/packet_test: host/tests/packet_test.c $(HOSTTEST_FAKE) $(HOSTLIB_ARCHIVE)
	@mkdir -p $(dir $@)
	$(HOSTLIB_CC) $(HOSTTEST_CFLAGS) $< host/tests/fake_device.c $(HOSTLIB_ARCHIVE) -pthread -o $@

$(HOSTTEST_BUILD)/pagetable_test: host/tests/pagetable_test.c $(HOSTTEST_FAKE) $(HOSTLIB_ARCHIVE)
	@mkdir -p $(dir $@)
	$(HOSTLIB_CC) $(HOSTTEST_CFLAGS) $< host/tests/fake_device.c $(HOSTLIB_ARCHIVE) -pthread -o $@

# Planted library builds: the library with one error at its socket transport
$(HOSTTEST_BUILD)/%_test_wall: host/tests/%_test.c host/tests/transport_plant.c $(HOSTTEST_FAKE) $(HOSTLIB_ARCHIVE)
	$(HOSTLIB_CC) $(HOSTTEST_CFLAGS) -DPLANT_WALL_WAIT $< host/tests/fake_device.c \
	    host/tests/transport_plant.c $(HOSTLIB_ARCHIVE) -pthread $(HOSTTEST_WRAP) -o $@

$(HOSTTEST_BUILD)/%_test_mask: host/tests/%_test.c host/tests/transport_plant.c $(HOSTTEST_FAKE) $(HOSTLIB_ARCHIVE)
	$(HOSTLIB_CC) $(HOSTTEST_CFLAGS) -DPLANT_MASK_WIDEN $< host/tests/fake_device.c \
	    host/tests/transport_plant.c $(HOSTLIB_ARCHIVE) -pthread $(HOSTTEST_WRAP) -o $@

host-unit: $(HOSTTEST_BUILD)/packet_test $(HOSTTEST_BUILD)/pagetable_test
	timeout $(HOSTTEST_LIMIT) $(HOSTTEST_BUILD)/packet_test $(HOSTTEST_CASES)/packets.txt \
	    $(HOSTTEST_BUILD)/packet.sock
	timeout $(HOSTTEST_LIMIT) $(HOSTTEST_BUILD)/pagetable_test $(HOSTTEST_CASES)/pagetable.txt \
	    $(HOSTTEST_BUILD)/pagetable.sock

# Each plant is a wrong expectation (a copy of a recording with one line
# changed) or a planted library build, and must fail with its own message.
host-unit-planted: $(HOSTTEST_BUILD)/packet_test $(HOSTTEST_BUILD)/pagetable_test \
                   $(HOSTTEST_BUILD)/packet_test_wall $(HOSTTEST_BUILD)/packet_test_mask \
                   $(HOSTTEST_BUILD)/pagetable_test_mask
	sh host/tests/run_plants.sh $(HOSTTEST_CASES)/unit_plants.txt $(HOSTTEST_CASES) \
	    $(HOSTTEST_BUILD) $(HOSTTEST_LIMIT)

# ============================================================================
# Driver flow against the co-simulation
# ============================================================================

DRIVER_FLOW        := $(HOSTTEST_BUILD)/driver_flow
DRIVER_FLOW_LIMIT  ?= 900
DRIVER_FLOW_FULL_LIMIT ?= 7200

.PHONY: driver-flow driver-flow-full driver-flow-planted

$(DRIVER_FLOW): host/tests/driver_flow.c $(HOSTLIB_ARCHIVE)
	@mkdir -p $(dir $@)
	$(HOSTLIB_CC) $(HOSTTEST_CFLAGS) $< $(HOSTLIB_ARCHIVE) -o $@

driver-flow: $(COSIM_BINARY) $(DRIVER_FLOW)
	sh host/tests/run_driver_flow.sh $(COSIM_BINARY) $(DRIVER_FLOW) $(HOSTTEST_BUILD)/flow \
	    $(DRIVER_FLOW_LIMIT)

driver-flow-full: $(COSIM_BINARY) $(DRIVER_FLOW)
	sh host/tests/run_driver_flow.sh $(COSIM_BINARY) $(DRIVER_FLOW) $(HOSTTEST_BUILD)/flow_full \
	    $(DRIVER_FLOW_FULL_LIMIT) --full

# The planted bridge: MEM_READ response headers carry the tag with bit 0
# flipped.
COSIM_TAG_PLANT := $(HOSTTEST_BUILD)/cosim_tag/obj/cosim_top

$(COSIM_TAG_PLANT): $(COSIM_SOURCES) $(COSIM_MODEL) $(PRIM_SIM_FILES) $(FPGA_FILES) host/tests/tests.mk
	rm -rf $(HOSTTEST_BUILD)/cosim_tag && mkdir -p $(HOSTTEST_BUILD)/cosim_tag/obj
	sed "s/ST_OK, count, tag} : header)/ST_OK, count, tag ^ 16'h1} : header)/" \
	    rtl/shell/shell_host_decoder.v > $(HOSTTEST_BUILD)/cosim_tag/shell_host_decoder.v
	! cmp -s rtl/shell/shell_host_decoder.v $(HOSTTEST_BUILD)/cosim_tag/shell_host_decoder.v
	$(COSIM_VERILATOR) --top-module cosim_top -Mdir $(HOSTTEST_BUILD)/cosim_tag/obj -o cosim_top \
	    $(COSIM_SOURCES) $(PRIM_SIM_FILES) $(filter-out rtl/shell/shell_host_decoder.v,$(FPGA_FILES)) \
	    $(HOSTTEST_BUILD)/cosim_tag/shell_host_decoder.v $(abspath $(COSIM_MODEL)) \
	    > $(HOSTTEST_BUILD)/cosim_tag/build.log 2>&1 || { tail -20 $(HOSTTEST_BUILD)/cosim_tag/build.log; exit 1; }

driver-flow-planted: $(COSIM_BINARY) $(COSIM_TAG_PLANT) $(DRIVER_FLOW) $(HOSTLIB_ARCHIVE)
	sh host/tests/run_flow_plants.sh $(HOSTTEST_CASES)/flow_plants.txt $(COSIM_BINARY) \
	    $(HOSTTEST_BUILD) $(DRIVER_FLOW_LIMIT) $(HOSTLIB_CC) $(HOSTTEST_CFLAGS)

# Every co-simulation binary that CI's steps run, so that CI builds the
# planted bridge beside the true one instead of after the driver flow
.PHONY: cosim-builds

cosim-builds: $(COSIM_BINARY) $(COSIM_PLANTED) $(COSIM_TAG_PLANT)

# ============================================================================
# Access costs on the co-simulation
# ============================================================================

.PHONY: cosim-costs

$(HOSTTEST_BUILD)/costs: host/tests/costs.c $(HOSTLIB_ARCHIVE)
	@mkdir -p $(dir $@)
	$(HOSTLIB_CC) $(HOSTTEST_CFLAGS) $< $(HOSTLIB_ARCHIVE) -o $@

# A register read, a 4 KB MEM_WRITE and a 4 KB MEM_READ through the library,
# in simulated time at the pins and in wall time
cosim-costs: $(COSIM_BINARY) $(HOSTTEST_BUILD)/costs
	FLOW_CLOSING='^costs: done$$' sh host/tests/run_driver_flow.sh $(COSIM_BINARY) \
	    $(HOSTTEST_BUILD)/costs $(HOSTTEST_BUILD)/costs 600
	cat $(HOSTTEST_BUILD)/costs.flow.log
