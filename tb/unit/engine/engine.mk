# ----------------------------------------------------------------------------
# engine.mk  Request engine unit bench in Icarus and Verilator
# ----------------------------------------------------------------------------

ENGINE_DIR   := $(BUILD)/unit/engine
ENGINE_FILES := rtl/shell/shell_request_engine.v tb/unit/common/tb_axi_memory.v \
                tb/unit/engine/tb_engine.v

.PHONY: unit-engine unit-engine-icarus unit-engine-verilator

unit-engine: unit-engine-icarus unit-engine-verilator

unit-engine-icarus:
	mkdir -p $(ENGINE_DIR)
	iverilog -g2012 -Wall -Wno-timescale -s tb_engine -o $(ENGINE_DIR)/tb_engine.vvp $(ENGINE_FILES)
	vvp -n $(ENGINE_DIR)/tb_engine.vvp | tee $(ENGINE_DIR)/icarus.log
	grep -q '^tb_engine: PASSED' $(ENGINE_DIR)/icarus.log

unit-engine-verilator:
	mkdir -p $(ENGINE_DIR)
	verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module tb_engine \
	    -Mdir $(ENGINE_DIR)/obj -o tb_engine $(ENGINE_FILES) > $(ENGINE_DIR)/verilator_build.log
	$(ENGINE_DIR)/obj/tb_engine | tee $(ENGINE_DIR)/verilator.log
	grep -q '^tb_engine: PASSED' $(ENGINE_DIR)/verilator.log
