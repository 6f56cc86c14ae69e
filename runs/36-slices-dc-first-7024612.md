# 36 Place and route of the release 1.0 netlist with slices D and C bound first

## Run

`make pnr` on a clone of commit 7024612 (the netlist of release 1.0), with
one change to `flow/floorplan.py` that is not committed in this form: the
bound region cells take each tile's LUT sites from slice D down
(`range(28, -4, -4)`) instead of from slice A up, still four sites a tile.
Synthesis ended at 18:56. The machine ran eight other simulation and build jobs beside it, with
a load of 14 to 27.

Seeds 1, 2 and 4 were ended at about 19:28 by a SIGTERM from outside the
flow, which also ended simulation jobs started at the same time; their logs
stop without an error. They were started again by hand at 19:40 with the
flow's command line. Seeds 1 and 4 were then ended again at 21:25 by a
`pkill` pattern meant for another run, while still routing.

## Result

| Seed | Placed | Routing | Result |
|---|---|---|---|
| 1 | 19:55, 15 min after its restart | 5,184 s, 18,687 arcs left | stopped, no routed design |
| 2 | 19:54, 14 min after its restart (stalled in the legaliser in runs 31 and 32) | 3,855 s | every clock met, 0 hold violations |
| 3 | 19:12, 16 min after synthesis | 4,906 s | every clock met, 0 hold violations |
| 4 | 19:57, 17 min after its restart | 5,102 s, 38,303 arcs left | stopped, no routed design |

| Seed | core | eth_tx | eth_tx90 | eth_rx0 | eth_rx1 | sdram | usb | Worst crossing |
|---|---|---|---|---|---|---|---|---|
| 2 | 69.3 | 168.0 | 661.8 | 146.7 | 149.8 | 123.4 | 123.1 | 3.38 ns |
| 3 | 66.9 | 170.9 | 612.0 | 164.3 | 155.4 | 123.8 | 129.1 | 3.34 ns |

All four seeds placed; seed 2, which had stayed in the static placer's
strict legaliser for three hours with slices A and B bound first, placed
in 14 minutes. Routing ran under a load well above the machine's cores, so
the routing times are not comparable with run 32.

## Cause and fix

Slices A and B hold a tile's LUT RAM and slice C its write port, so the
binding order decides how much room the bound tiles leave for RAM clusters.
Binding D and C first was committed for the next netlist (commit 09b362c)
and replaced after run 38.
