# 19 Router2 on the design at 94% of the logic cells

## Run

`make synth` at commit 4bdbd6e, the design with the stride arbiter that
run 15 did not place, gave 73,184 LUT4 equivalents and 113 EBRs. It packed
78,949 of 83,640 TRELLIS_COMB (94%). Seeds 1 to 4 were placed side by side
with the flow of run 15 (`--placer static`, no allow-fail or
allow-unconstrained option), but routed with `--router router2` in place of
router1, because router1 had stalled at about 500 overused wires in run 15
and router2 negotiates congestion over the whole design in each iteration.

## Result

Router2 did not converge. The overused wires fell for eight iterations and
then rose again on every seed, as the following lines from the logs show.

| Iteration | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 1 | 120,121 | 119,625 | 119,552 | 120,511 |
| 4 | 48,821 | 46,509 | 48,266 | 50,966 |
| 8 | 38,803 | 34,412 | 37,361 | 41,457 |
| 12 | 47,134 | 40,507 | 44,768 | stopped |
| 16 | 63,067 | stopped | 60,549 | stopped |

```
Info:     iter=8 wires=1594331 overused=38803 overuse=39547 archfail=NA
Info:     iter=16 wires=1676691 overused=63067 overuse=64757 archfail=NA
```

Seeds 2 and 4 were stopped after iterations 13 and 11, and seeds 1 and 3
after iteration 16, about 75 minutes into routing. The placer's estimates
before routing missed the core clock on three seeds (44.6 to 52.5 MHz) and
eth_tx on all four (72.7 to 118.2 MHz).

## Cause and what follows

At 94% of the logic cells there is too little spare routing for either
router, so the fix is area and not a router setting. The area passes on
the register files, trace counters and walker (run 18), the port front end
and the crossbar follow this run, and the flow stays on router1, which
routed every seed at 76% fill in run 09. The eth_tx estimates come from the
transmit FIFO's block RAM output driving the MAC's logic directly, which
the output register stage of commit b517a51 removes.

## Not checked

No seed routed, so this run has no clock, hold or utilization figure after
routing.
