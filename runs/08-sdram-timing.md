# 08 SDRAM controller timing, out of context and in four full routes

## Cause

Run 06 missed the SDRAM clock on every routed seed (95.3 to 98.3 MHz). The
controller's issue decision fed its own slot status through the row compare of
the bank being activated, and the write-data FIFO's pop waited for the same
decision. Timed out of context with the flow below, the channel files of
commit 711cca7 reached 125.0, 119.5 and 130.0 MHz on seeds 1 to 3, short of
the 133.3 MHz that leaves a third for the full device, and the controller
alone reached 113 MHz along 12 LUT levels:

```
Info:   clk-to-q  0.40  0.40 Source down_req_..._TRELLIS_FF_CE.Q
Info:      logic  0.18  4.64 Source act_issue_LUT4_Z_A_LUT4_B.F
Info:      logic  0.18  7.26 Source s0_hit_LUT4_A_D_LUT4_D_Z_..._LUT4_Z.F
Info:      setup  0.00  8.82 Source s0_hit_TRELLIS_FF_Q.DI
```

## Fix

Commit 821af11 moved the bank and row compares onto registers only, wrote the
slot status and timer loads as flat terms of the mutually exclusive commands,
and took the FIFO pop and odd data words from the burst counter. The last of
these rests on a chunk never starting inside a burst, which the SDRAM unit
bench asserts; the assertion fired when the READ spacing was cut to 12
cycles. `make ooc` now times the channel with its pin block cut out, against
67 MHz for the core clock and 133 MHz for the sdram clock.

## Out of context

`make ooc` at commit 821af11, seed 1:

| Unit | Clock | Fmax MHz | Target MHz | Met |
|---|---|---|---|---|
| barbet_port | clk | 81.2 | 66.7 | yes |
| barbet_l2tlb | clk | 127.1 | 66.7 | yes |
| barbet_walker | clk | 91.1 | 66.7 | yes |
| barbet_xbar | clk | 87.8 | 66.7 | yes |
| shell_sdram_channel | core_clk | 157.6 | 66.7 | yes |
| shell_sdram_channel | sdram_clk | 135.3 | 133.3 | yes |

The same channel netlist reached 138.2 MHz on seed 2 and 129.4 MHz on seed
3, so the sdram clock is at the out-of-context target rather than clear of
it, and seed 3 misses it.

## Full place and route

`make synth` and `make pnr` on the design of commit 31a9111 (the netlist's
cell statistics equal a synthesis of that commit run separately):
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--placer static`, seeds 1 to 4 side by side, no allow-fail or
allow-unconstrained option. Every seed routed, in 1,662 s (seed 2) to
2,572 s (seed 3) of routing.

| Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (`$glbnet$cfg_clk`) | 50 | 59.6 | 60.3 | 59.2 | 56.9 |
| sdram | 100 | 106.9 | 121.6 | 111.5 | 108.0 |
| usb | 100 | 136.1 | 133.0 | 126.9 | 131.1 |
| eth_tx | 125 | 243.6 | 292.8 | 282.7 | 273.8 |
| eth_rx0 | 125 | 472.4 | 414.4 | 391.8 | 455.8 |
| eth_rx1 | 125 | 423.0 | 348.8 | 410.3 | 474.6 |
| hold | | no figure | no figure | no figure | no figure |

Every clock is met on every seed. nextpnr-ecp5 prints hold violations only
when there are some, and none of the four logs has such a line, but a log
without one is not counted as a pass, so hold stays not met. The utilization
is the same on all seeds: 63,276 of 83,640 TRELLIS_COMB (76%), 38,715
TRELLIS_FF, 1,162 TRELLIS_RAMW, 93 DP16KD, 196 TRELLIS_IO and 2 EHXPLLL.

On seed 1, the committed seed, the worst sdram path leaves the reset
synchronizer of channel 0 and ends in channel 1's write-data FIFO fetch, with
7.06 ns of its 9.35 ns in routing. Synthesis merged the two channels'
identical reset synchronizers, so one flop drives both channels from
(121,18) to (121,74). The worst core path runs from request engine 1's burst
length register into port 3's stream match, 16.8 ns with 13.1 ns of routing.

```
Info: Max frequency for clock                '$glbnet$sdram_clk': 106.92 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock                  '$glbnet$cfg_clk': 59.57 MHz (PASS at 50.00 MHz)
```

The placement picture of this run, drawn from seed 1's text configuration,
showed 10,358 of 10,455 logic tiles in use in one colour. It was replaced by
the picture by unit in run 09.

## Not checked

Hold, the I/O timing of every interface and the routed delays of the clock
crossings against a bound. The request engine change of commit f0cc289 came
after this netlist and was not placed.
