# 38 Placement of the release 2.0 netlist with slices D and C bound first

## Run

`make pnr` on a clone of commit 86dfe92, the first commit that holds six
walks, the stream tables and the link executor's early fetch (the RTL is
the same at the release 2.0 candidate 6aa7a17). The floorplan bound four
LUT sites a tile, slices D and C first (commit 09b362c). Synthesis ended at
20:38:50: 65,331 LUT4 equivalents, 41,501 FF and 136 EBR, and packing gave
71,198 of 83,640 TRELLIS_COMB (85%, 88% in run 32).

## Result

| Seed | Placed | State when stopped |
|---|---|---|
| 1 | 20:54:55 (16 min) | routing, 41,732 arcs left at 1,639 s |
| 2 | 20:56:36 (18 min) | routing, 42,173 arcs left at 1,532 s |
| 3 | never | in the strict legaliser ("Strict legalising 76882 cells...") from 20:46:53, stopped at 21:10 |
| 4 | 20:56:06 (17 min) | routing, 69,986 arcs left at 1,571 s |

The other seeds passed the same legaliser step in well under a minute.
Seeds 1, 2 and 4 were stopped at 21:25, once run 39 had placed every seed
with another binding, so that the release run had the cores.

## Cause and fix

The stall is the one of runs 25, 26, 29, 31 and 32 on another seed. The
static placer legalises the largest clusters first, searching random tiles
around the solver's position and ripping up cells in the way, each of which
goes back on its queue; nextpnr reports no progress inside this step, so
the cluster or cell that it spends its time on is not known. Binding D and
C first moved the stall from seed 2 to seed 3 rather than removing it. With
a slice of C bound, a tile can take no LUT RAM of other logic, since C holds
its write port. Run 39 binds slice D alone.
