# ----------------------------------------------------------------------------
# synth_asic.tcl  Generic synthesis of the ASIC wrapper
# ----------------------------------------------------------------------------

yosys -import

set build $::env(BUILD_DIR)

foreach file $::env(ASIC_FILES) {
    read_verilog -defer $file
}
hierarchy -check -top barbet_asic_top

# No process kit is used. Memories stay as generic memory cells, where the
# ASIC flow places SRAM macros, and the logic maps to the generic gate set.
synth -top barbet_asic_top -run begin:fine
techmap
opt -fast
abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX
opt_clean
check -assert
tee -o $build/barbet_asic.stat stat
