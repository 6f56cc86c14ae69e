# ----------------------------------------------------------------------------
# host.mk  Host access library, barbetctl and register header
# ----------------------------------------------------------------------------

HOSTLIB_BUILD   := $(BUILD)/host
HOSTLIB_CC      ?= gcc
HOSTLIB_CFLAGS  := -std=c11 -O2 -Wall -Wextra -Werror -Ihost/include
HOSTLIB_SOURCES := $(wildcard host/lib/*.c)
HOSTLIB_HEADERS := host/include/barbet.h host/include/barbet_regs.h host/lib/internal.h
HOSTLIB_OBJECTS := $(patsubst host/lib/%.c,$(HOSTLIB_BUILD)/obj/%.o,$(HOSTLIB_SOURCES))
HOSTLIB_ARCHIVE := $(HOSTLIB_BUILD)/libbarbet.a
BARBETCTL       := $(HOSTLIB_BUILD)/barbetctl

.PHONY: host host-regs host-regs-check host-regs-selftest host-smoke

host: $(HOSTLIB_ARCHIVE) $(BARBETCTL)

$(HOSTLIB_BUILD)/obj/%.o: host/lib/%.c $(HOSTLIB_HEADERS)
	@mkdir -p $(dir $@)
	$(HOSTLIB_CC) $(HOSTLIB_CFLAGS) -c $< -o $@

$(HOSTLIB_ARCHIVE): $(HOSTLIB_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BARBETCTL): host/tools/barbetctl.c $(HOSTLIB_ARCHIVE) $(HOSTLIB_HEADERS)
	$(HOSTLIB_CC) $(HOSTLIB_CFLAGS) $< $(HOSTLIB_ARCHIVE) -o $@

# ============================================================================
# Register header
# ============================================================================

host-regs:
	$(PYTHON) host/regs/gen_regs.py host/regs/registers.tsv --output host/include/barbet_regs.h

# The committed header must equal a fresh generation, and the table must
# equal the register map of the interface document.
host-regs-check:
	$(PYTHON) host/regs/gen_regs.py host/regs/registers.tsv --check host/include/barbet_regs.h
	$(PYTHON) host/regs/check_doc.py host/regs/registers.tsv doc/interface.rst

# A stale header (one reset value changed) and a table with one register
# moved must each fail.
host-regs-selftest:
	@mkdir -p $(HOSTLIB_BUILD)/plant
	sed 's/^#define BARBET_REG_PORT_WEIGHT_RESET .*/#define BARBET_REG_PORT_WEIGHT_RESET 0x00000000u/' \
	    host/include/barbet_regs.h > $(HOSTLIB_BUILD)/plant/barbet_regs.h
	! cmp -s host/include/barbet_regs.h $(HOSTLIB_BUILD)/plant/barbet_regs.h
	! $(PYTHON) host/regs/gen_regs.py host/regs/registers.tsv \
	    --check $(HOSTLIB_BUILD)/plant/barbet_regs.h 2> $(HOSTLIB_BUILD)/plant/stale.log
	grep -q 'differs from' $(HOSTLIB_BUILD)/plant/stale.log
	sed 's/^ENGINE_D_STATUS\t0x1006C/ENGINE_D_STATUS\t0x10070/' \
	    host/regs/registers.tsv > $(HOSTLIB_BUILD)/plant/registers.tsv
	! cmp -s host/regs/registers.tsv $(HOSTLIB_BUILD)/plant/registers.tsv
	! $(PYTHON) host/regs/check_doc.py $(HOSTLIB_BUILD)/plant/registers.tsv doc/interface.rst \
	    2> $(HOSTLIB_BUILD)/plant/moved.log
	grep -q 'ENGINE_D_STATUS: address 0x10070 in the table' $(HOSTLIB_BUILD)/plant/moved.log
	@echo "host-regs-selftest: stale header and moved register both failed"

# Builds everything and runs barbetctl without a device.
host-smoke: host
	$(BARBETCTL) --help > $(HOSTLIB_BUILD)/help.txt
	grep -q '^usage: barbetctl' $(HOSTLIB_BUILD)/help.txt
	! $(BARBETCTL) -d /nonexistent id 2> $(HOSTLIB_BUILD)/open.log
	grep -q 'cannot open' $(HOSTLIB_BUILD)/open.log
	@echo "host-smoke: library and barbetctl built, usage and open error seen"
