# ----------------------------------------------------------------------------
# synth_fpga.tcl  Whole-design synthesis for the LFE5U-85F
# ----------------------------------------------------------------------------

yosys -import

set build $::env(BUILD_DIR)
set top   [expr {[info exists ::env(TOP)] ? $::env(TOP) : "barbet_fpga_top"}]
set units {barbet_port barbet_l2tlb barbet_walker barbet_xbar barbet_config
           barbet_trace shell_sdram_channel shell_host_bridge
           shell_request_engine shell_rgmii_port shell_regs shell_clocks
           common_reset_sync}

# ============================================================================
# Read
# ============================================================================

foreach file $::env(FPGA_FILES) {
    read_verilog -defer $file
}
hierarchy -top $top

# Units keep their boundaries through synthesis so that the utilization
# report can be given per unit, then the netlist is flattened for nextpnr.
# Each reset synchronizer stays a unit of its own, because the two SDRAM
# channels' synchronizers are identical and would otherwise be merged into
# one flop pair that drives both channels across the device.
proc unit_modules {unit} {
    return [list $unit "\$paramod\\$unit\\*" "\$paramod\$*\\$unit"]
}
foreach unit $units {
    setattr -mod -set keep_hierarchy 1 {*}[unit_modules $unit]
}

# ============================================================================
# Synthesize
# ============================================================================

synth_ecp5 -nowidelut -top $top
tee -o $build/stat.txt stat
foreach unit $units {
    setattr -mod -unset keep_hierarchy {*}[unit_modules $unit]
}
flatten
opt_clean -purge
tee -o $build/stat_flat.txt stat

write_json $build/barbet.json
