# 52 CI failure in unit: two targets of one bench wrote the same Icarus image

## Run

The CI run of commit 8366d5b (`.ci/run` on a clean clone, 1,339 s) failed
with 30 of 31 steps passing: `unit` stopped after 285 s with exit 2. The
step's last 40 lines, which CI printed, held only the host bridge's fault
runs, all 18 caught, and make's closing error, so the failing sub-target
was not in view; the clone and its logs were gone. `make unit` on a clean
clone and a full `.ci/run` on another clean clone of the same commit then
passed (539 s for `unit`).

## Cause

In `tb/unit/host/host.mk`, unit-host-icarus and unit-host-faults both
compiled the bench into `build/unit-host/tb.vvp`, and nothing ordered them,
so under `make -j 6` one could rewrite the image while the other's vvp was
opening it. `tb/unit/sdram/sdram.mk` had the same pair: unit-sdram-faults
compiled `tb.vvp` again for its phase fault. A loop that compiled the host
bench 20 times while vvp ran it 20 times showed the failure: nine runs
ended at once with `Unable to open input file.` and exit 255. A check of
the dry-run commands of every CI step for paths written by more than one
target found no other pair inside `unit`.

## Fix

Commit 5b49e3d gives the fault runs their own images, `tb-faults.vvp` and
`tb-phase.vvp`. `make unit-host unit-sdram` passes with all 18 host plants
and both SDRAM faults caught. `scripts/run_steps.py` now prints the 15
lines before each of a failed step's first three make error lines as well
as its tail, so that a failing sub-target of a step run with `-O` is in
CI's output.
