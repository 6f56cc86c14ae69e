# 42 Place and route of the release 2.0 netlist with and without placement regions

## Run

`make synth pack` and then `make pnr` on two clones of commit 824617b,
whose RTL is that of a14db2d (run 41), started at 03:11 side by side. Clone
A kept the committed floorplan, every region bound to slice D. Clone B had
a copy of `flow/floorplan.py` with no region, so its pre-place script bound
and constrained nothing. Synthesis gave the netlist of run 41 (65,331 LUT4
equivalents, 136 EBR, 71,198 of 83,640 TRELLIS_COMB). The eight nextpnr
processes ran beside other simulations at niceness 10, with a load
of about 11 on 15 cores.

## Result

| Seed | Wire, regions | Wire, none | Placed, regions | Placed, none | Routing, regions | Routing, none |
|---|---|---|---|---|---|---|
| 1 | 624,582 | 526,267 | 19 min | 12 min | 61,769 arcs left at 04:27 | 3,521 s, routed |
| 2 | 597,592 | 530,452 | 17 min | 12 min | 76,754 arcs left at 04:27 | 2,555 s, routed |
| 3 | 621,610 | 544,065 | 16 min | 12 min | 71,733 arcs left at 04:27 | 3,214 s, routed |
| 4 | 627,347 | 594,143 | 18 min | 13 min | 86,693 arcs left at 04:27 | stopped by the three-hour limit, 10,782 arcs left after 9,983 s |

Wire is the static placer's final estimate. Clone A was stopped at 04:30,
when the result was clear. Without regions, `make pnr`'s
report on the three routed seeds, in MHz:

| Seed | core | eth_tx | eth_tx90 | eth_rx0 | eth_rx1 | sdram | usb | Hold | Worst crossing |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 68.9 | 153.4 | 352.5 | 173.3 | 146.7 | 131.9 | 123.8 | 0 | 3.47 ns |
| 2 | 61.3 | 134.3 | 336.1 | 157.9 | 147.3 | 131.4 | 125.7 | 0 | 3.93 ns |
| 3 | 63.8 | 139.7 | 387.7 | 153.9 | 137.3 | 126.4 | 126.4 | 0 | 3.21 ns |

```
committed seed 1: met; other seeds met: 2, 3
```

## Cause and fix

The regions held about 3,800 cells (run 30) in strips beside the edges, bound two
to a tile, and the placer's wire rose by 5 to 16% with them. The logic that
the regions were made for meets its clocks without them: the MAC's long
eth_tx path was removed by the transmit FIFO's output stage (commit
45e9132) at the same time as the regions were made, and every interface pin
is registered in its I/O cell. The commit that adds this record removes the regions, the
floorplan script and its check. Seed 4 routed about 400 arcs a minute in
its last hour, so at that rate it needed about half an hour more; its
placement has the most wire of the four, so the area of the design is the
remaining lever for it.
