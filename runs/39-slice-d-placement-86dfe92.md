# 39 Placement probes of the release 2.0 netlist: slice D alone, and the heap placer

## Run

Placement only (`--no-route`) of run 38's netlist, all four seeds side by
side, started at 21:11 with a copy of `flow/floorplan.py` that binds region
cells to slice D alone, two of a tile's eight LUT sites, and a fifth run of
seed 3 with the committed floorplan of run 38 and `--placer heap`.

## Result

| Run | Legaliser | Placement ended | Placer's final wire estimate |
|---|---|---|---|
| slice D, seed 1 | passed | 21:26:27 | 625,175 |
| slice D, seed 2 | passed | 21:26:23 | 597,978 |
| slice D, seed 3 | passed | 21:26:38 | 627,671 |
| slice D, seed 4 | passed | 21:26:38 | 660,692 |
| four sites D and C first, heap placer, seed 3 | passed | 21:26:57 | not compared |

Every seed placed in about 15 minutes with slice D alone. Seeds 1, 2 and 4
placed with four sites bound in run 38 with estimates of 550,000 to 590,000
at a comparable point of the annealer, so the looser binding costs some
wire. Nothing was routed in this run.

## Cause and fix

Slice D alone leaves slices A, B and C, the LUT RAM and its write port, free
in every bound tile. Commit b104c95 binds slice D alone, two sites a tile.
The heap placer was not taken, since the flow's timing and wire figures all
come from the static placer. Whether every seed also routes within the
flow's limit is shown by the release run that follows (run 40).
