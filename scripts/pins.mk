# ----------------------------------------------------------------------------
# pins.mk  Pin plan generation and checks
# ----------------------------------------------------------------------------

PINS_DIR := $(BUILD)/pins

.PHONY: pinout check-pins check-pins-selftest pin-table check-pin-table \
        check-pin-table-selftest

# Rewrites the committed LPF from the Trellis database and the top's ports.
pinout:
	$(PYTHON) scripts/gen_pinout.py --out $(LPF)

# The committed LPF must be what the generator writes, and must pass.
check-pins:
	mkdir -p $(PINS_DIR)
	$(PYTHON) scripts/gen_pinout.py --out $(PINS_DIR)/generated.lpf
	diff -u $(LPF) $(PINS_DIR)/generated.lpf
	$(PYTHON) scripts/check_pins.py $(LPF)

# Each bad plan must fail, and for its own reason.
check-pins-selftest:
	mkdir -p $(PINS_DIR)
	! $(PYTHON) scripts/check_pins.py tests/cases/pins_bad_bank.lpf > $(PINS_DIR)/bad_bank.log
	cat $(PINS_DIR)/bad_bank.log
	grep -q 'rgmii0_txd\[0\] is in bank 6, group rgmii0_ must use bank 7' $(PINS_DIR)/bad_bank.log
	! $(PYTHON) scripts/check_pins.py tests/cases/pins_missing.lpf > $(PINS_DIR)/missing.log
	cat $(PINS_DIR)/missing.log
	grep -q 'usb_be\[2\] has no LOCATE' $(PINS_DIR)/missing.log

# ============================================================================
# Pin and bank tables of the hand-off document
# ============================================================================

PIN_TABLE := doc/pin_table.rst

pin-table:
	$(PYTHON) scripts/gen_pin_table.py --lpf $(LPF) --out $(PIN_TABLE)

check-pin-table:
	$(PYTHON) scripts/gen_pin_table.py --lpf $(LPF) --check $(PIN_TABLE)

# A table with a pin row missing must fail the comparison, and a 3.3 V pin in
# a 2.5 V bank must fail the bank plan. Both bad inputs are edited copies of
# the committed files, and the target fails when an edit no longer applies.
check-pin-table-selftest:
	mkdir -p $(PINS_DIR)
	sed '/^usb_be\[2\] /d' $(PIN_TABLE) > $(PINS_DIR)/table_stale.rst
	! cmp -s $(PIN_TABLE) $(PINS_DIR)/table_stale.rst
	! $(PYTHON) scripts/gen_pin_table.py --lpf $(LPF) --check $(PINS_DIR)/table_stale.rst \
	    > $(PINS_DIR)/table_stale.log
	cat $(PINS_DIR)/table_stale.log
	grep -q '^+usb_be\[2\] ' $(PINS_DIR)/table_stale.log
	sed '/^IOBUF PORT "rgmii0_txd\[0\]"/s/LVCMOS25/LVCMOS33/' $(LPF) > $(PINS_DIR)/table_vccio.lpf
	! cmp -s $(LPF) $(PINS_DIR)/table_vccio.lpf
	! $(PYTHON) scripts/gen_pin_table.py --lpf $(PINS_DIR)/table_vccio.lpf --check $(PIN_TABLE) \
	    > $(PINS_DIR)/table_vccio.log
	cat $(PINS_DIR)/table_vccio.log
	grep -q 'rgmii0_txd\[0\] is LVCMOS33 (3.3 V) in bank 7, whose VCCIO is 2.5 V' $(PINS_DIR)/table_vccio.log
