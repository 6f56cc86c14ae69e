# ----------------------------------------------------------------------------
# synth_unit.tcl  Out-of-context synthesis of one unit
# ----------------------------------------------------------------------------

yosys -import

set build $::env(BUILD_DIR)
set unit  $::env(UNIT)

foreach file $::env(UNIT_FILES) {
    read_verilog -defer $file
}
hierarchy -top $unit

synth_ecp5 -nowidelut -top $unit
tee -o $build/$unit.stat.txt stat
write_json $build/$unit.json
