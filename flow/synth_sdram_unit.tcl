# ----------------------------------------------------------------------------
# synth_sdram_unit.tcl  Out-of-context synthesis of one SDRAM channel
# ----------------------------------------------------------------------------

yosys -import

set build $::env(BUILD_DIR)

foreach file $::env(CHANNEL_FILES) {
    read_verilog -defer $file
}
hierarchy -top shell_sdram_channel

# The pin registers sit in I/O cells, which an out-of-context run cannot
# place, so the pin block is cut out and its connections become ports. Its
# clock inputs are dropped as ports to keep the clock nets' own names.
expose -evert shell_sdram_channel/c:u_phy
delete -output shell_sdram_channel/w:u_phy.clk shell_sdram_channel/w:u_phy.out_clk

synth_ecp5 -nowidelut -top shell_sdram_channel
tee -o $build/shell_sdram_channel.stat.txt stat
write_json $build/shell_sdram_channel.json
