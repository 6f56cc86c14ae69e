# 03 First whole-design place and route, not routed

## Run

The whole design was synthesized with the port front end at about 4,500 LUTs
a copy and the request engines still at about 2,700 each, then placed and
routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static
--seed 1` and the committed pin plan.

| Figure | Value |
|---|---|
| TRELLIS_COMB | 77,281 of 83,640 (92%) |
| TRELLIS_FF | 41,669 of 83,640 (49%) |
| DP16KD | 93 of 208 |
| Placement | about 10 minutes |
| Routing | stopped after 55 minutes with 68,492 overused wires |

The placer's estimates before routing were 38.2 MHz for the core clock
against 50 MHz, 81.9 MHz for the SDRAM clock against 100 MHz, 113.5 MHz for
the USB clock, 248.6 MHz for the RGMII transmit clock and over 390 MHz for
both RGMII receive clocks.

```
Info: Max frequency for clock '$glbnet$sdram_clk': 81.93 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock   '$glbnet$cfg_clk': 38.19 MHz (FAIL at 50.00 MHz)
Info:     562000 |   151676     408270 |  547   453 |     68492|      46.29    3315.91|
```

The core clock net carries the name `cfg_clk`, because the FPGA
configuration cell passes the core clock through.

## Cause and fix

At 92% logic fill the router could not resolve congestion in useful time.
The request engines were the largest remaining excess, six copies at about
2,700 LUT4 equivalents against 1,000 each. Each engine's per-burst records
moved to LUT RAM and its counters share one incrementer, which brings a copy
to about 1,150 LUT4 equivalents. The next run uses that netlist.

## Not checked

No timing was reported after routing, since routing did not finish. Hold,
clock crossings and I/O timing were not analysed.
