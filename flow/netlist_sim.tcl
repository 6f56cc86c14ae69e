# ----------------------------------------------------------------------------
# netlist_sim.tcl  Verilog netlist of the synthesized design for simulation
# ----------------------------------------------------------------------------

yosys -import

set build $::env(BUILD_DIR)

read_json $::env(NETLIST_JSON)
hierarchy -top barbet_fpga_top
tee -o $build/cells.txt stat

# A planted fault sets the INIT of one named LUT4, for the run that shows
# the smoke test can fail. The selection must hold exactly that one cell.
if {[info exists ::env(PLANT_CELL)]} {
    select -assert-count 1 t:LUT4 c:$::env(PLANT_CELL) %i
    setparam -set INIT $::env(PLANT_INIT) t:LUT4 c:$::env(PLANT_CELL) %i
}

write_verilog -noattr $build/barbet_netlist.v
