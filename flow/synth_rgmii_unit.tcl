# ----------------------------------------------------------------------------
# synth_rgmii_unit.tcl  Out-of-context synthesis of one RGMII MAC
# ----------------------------------------------------------------------------

yosys -import

set build $::env(BUILD_DIR)

foreach file $::env(MAC_FILES) {
    read_verilog -defer $file
}
hierarchy -top shell_rgmii_mac

# nextpnr packs an IDDRX1F or ODDRX1F only next to a pad, and an
# out-of-context run has no pads, so the pin block is cut out and its
# connections become ports. Its clock inputs are dropped as ports to keep the
# clock nets' own names, and the 90 degree clock then drives nothing.
expose -evert shell_rgmii_mac/c:u_pins
delete -output shell_rgmii_mac/w:u_pins.eth_tx_clk shell_rgmii_mac/w:u_pins.eth_rx_clk \
    shell_rgmii_mac/w:u_pins.eth_tx90_clk

synth_ecp5 -nowidelut -top shell_rgmii_mac
tee -o $build/shell_rgmii_mac.stat.txt stat
write_json $build/shell_rgmii_mac.json
