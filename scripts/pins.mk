# ----------------------------------------------------------------------------
# pins.mk  Pin plan generation and checks
# ----------------------------------------------------------------------------

PINS_DIR := $(BUILD)/pins

.PHONY: pinout check-pins check-pins-selftest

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
