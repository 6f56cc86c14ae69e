# 06 Whole-design place and route, four seeds

## Run

`make synth` and `make pnr` at commit e73845d: `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static` with the
committed pin plan, seeds 1 to 4 side by side, no allow-fail or
allow-unconstrained option. Seeds 3, 2 and 1 finished routing after 1,725 s,
2,532 s and 3,134 s of routing. Seed 4 still had about 10,000 overused wires
after 54 minutes of routing when the session ended its run, so it reports
nothing.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 62,935 | 83,640 (75%) |
| TRELLIS_FF | 38,575 | 83,640 |
| TRELLIS_RAMW | 1,162 | 10,455 |
| DP16KD | 93 | 208 |
| TRELLIS_IO | 196 | 365 |
| IOLOGIC / SIOLOGIC | 118 / 65 | 224 / 141 |
| EHXPLLL | 2 | 4 |

The utilization above is seed 3's. The clock figures after routing are given
in the following table, as printed by `scripts/pnr_report.py` (Fmax in MHz).

| Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (`$glbnet$cfg_clk`) | 50 | 55.2 | 58.8 | 56.6 | not routed |
| sdram | 100 | 98.0 | 98.3 | 95.3 | not routed |
| usb | 100 | 132.1 | 133.3 | 127.8 | not routed |
| eth_tx | 125 | 253.9 | 249.2 | 289.6 | not routed |
| eth_rx0 | 125 | 451.3 | 481.5 | 538.5 | not routed |
| eth_rx1 | 125 | 392.8 | 430.7 | 607.9 | not routed |
| hold | | not reported | not reported | not reported | not routed |

The core, USB and RGMII clocks are met on every routed seed, and the SDRAM
clock is missed on every one.

```
ERROR: Max frequency for clock                '$glbnet$sdram_clk': 95.34 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                  '$glbnet$cfg_clk': 56.65 MHz (PASS at 50.00 MHz)
Info: Max delay posedge $glbnet$cfg_clk -> posedge $glbnet$rgmii0_rxc$TRELLIS_IO_IN: 1.95 ns
```

On seed 3 the placer's estimates were 40.4 MHz for the core and 79.1 MHz for the SDRAM
clock; routing came out 40% and 20% faster than those estimates.

The placement picture of this run was drawn from seed 3's text configuration
by `scripts/placement_png.py`. It was replaced by the picture of run 08, so
that the repository keeps one.

## What limits it

On seed 3 the SDRAM clock's worst path starts in channel 0's write-data FIFO read
pointer, runs through the controller's row-hit and activate decision and back
into the FIFO's fetch logic, and crosses 2.1 ns of routing between the
controller at (121,9) and the FIFO at (124,49). A register between the
controller's issue decision and the FIFO fetch, or keeping the FIFO beside the
controller, is the fix to try next; neither was run.

On seed 3 the core clock's worst path starts at a request engine's burst length register
and ends in port 4's AW chunk count logic, through the port's combinational
AW acceptance.

The largest cross-domain delay between two clocks after routing is 1.95 ns
(core to RGMII receive); every path between two clocks goes through the
Gray-coded FIFOs or two-flop synchronizers. This run does not check those
delays against a bound, and nextpnr-ecp5 reports no hold figures, so hold is
counted as not met.

## Not checked

I/O timing of the SDRAM, RGMII and USB pins, hold, and the worst paths of
seeds 1 and 2. The release bar (committed seed and one other meeting every
clock, hold included) is not met.
