# 06 Whole-design place and route, four seeds

## Run

`make synth` and `make pnr` at commit e73845d: `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static` with the
committed pin plan, seeds 1 to 4 side by side, no allow-fail or
allow-unconstrained option. Seed 3 finished routing after 29 minutes of
routing (Router1 time 1,725 s). Seeds 1, 2 and 4 were still routing after
about 36 minutes with 28,000 to 38,000 overused wires left, and the session
ended their runs before they finished, so they report nothing.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 62,935 | 83,640 (75%) |
| TRELLIS_FF | 38,575 | 83,640 |
| TRELLIS_RAMW | 1,162 | 10,455 |
| DP16KD | 93 | 208 |
| TRELLIS_IO | 196 | 365 |
| IOLOGIC / SIOLOGIC | 118 / 65 | 224 / 141 |
| EHXPLLL | 2 | 4 |

The clock figures of seed 3 after routing are given in the following table,
as printed by `scripts/pnr_report.py`.

| Domain | Net | Fmax MHz | Target MHz | Met |
|---|---|---|---|---|
| core | `$glbnet$cfg_clk` | 56.6 | 50 | yes |
| sdram | `$glbnet$sdram_clk` | 95.3 | 100 | no |
| usb | `$glbnet$usb_clk$TRELLIS_IO_IN` | 127.8 | 100 | yes |
| eth_tx | `$glbnet$eth_tx_clk` | 289.6 | 125 | yes |
| eth_rx0 | `$glbnet$rgmii0_rxc$TRELLIS_IO_IN` | 538.5 | 125 | yes |
| eth_rx1 | `$glbnet$rgmii1_rxc$TRELLIS_IO_IN` | 607.9 | 125 | yes |
| hold | | not reported by this nextpnr | | no |

```
ERROR: Max frequency for clock                '$glbnet$sdram_clk': 95.34 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                  '$glbnet$cfg_clk': 56.65 MHz (PASS at 50.00 MHz)
Info: Max delay posedge $glbnet$cfg_clk -> posedge $glbnet$rgmii0_rxc$TRELLIS_IO_IN: 1.95 ns
```

The placer's estimates were 40.4 MHz for the core and 79.1 MHz for the SDRAM
clock; routing came out 40% and 20% faster than those estimates.

![Placement density, seed 3](06-placement-seed3.png)

The picture is drawn from seed 3's text configuration by
`scripts/placement_png.py`; brighter tiles hold more slice configuration.

## What limits it

The SDRAM clock's worst path starts in channel 0's write-data FIFO read
pointer, runs through the controller's row-hit and activate decision and back
into the FIFO's fetch logic, and crosses 2.1 ns of routing between the
controller at (121,9) and the FIFO at (124,49). A register between the
controller's issue decision and the FIFO fetch, or keeping the FIFO beside the
controller, is the fix to try next; neither was run.

The core clock's worst path starts at a request engine's burst length register
and ends in port 4's AW chunk count logic, through the port's combinational
AW acceptance.

The largest cross-domain delay between two clocks after routing is 1.95 ns
(core to RGMII receive); every path between two clocks goes through the
Gray-coded FIFOs or two-flop synchronizers. This run does not check those
delays against a bound, and nextpnr-ecp5 reports no hold figures, so hold is
counted as not met.

## Not checked

I/O timing of the SDRAM, RGMII and USB pins, hold, and a second seed meeting
every clock. The release bar (committed seed and one other meeting every
clock, hold included) is not met.
