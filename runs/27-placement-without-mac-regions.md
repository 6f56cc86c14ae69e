# 27 Floorplan without MAC regions: all four seeds placed, routing not finished

## Run

`make synth` and `make pnr` at commit c7095a4 from a clean clone, started
02:58, with the SDRAM and usb regions of `flow/floorplan.py` and no MAC
regions. The floorplan took 1,131 cells for each SDRAM channel and 235 for
the usb logic.

## Result

All four seeds left the static placer's final legalisation and finished
placement, with SA refinement times of 507, 509, 595 and 557 s. Run 25 and
the release attempt (run 26) each stalled two seeds there with MAC regions.

Router1 ran beside a clean-clone CI run. At 03:57, about 2,500 s into
routing, the seeds still had 57,111, 40,898, 28,233 and 87,097 arcs left, more
than run 25's seeds needed in total (2,535 and 2,796 s), and the session
stopped before they finished.

## Not done

No seed was routed, so there is no clock, hold, crossing or I/O figure from
this run, and the release bar is not decided at this commit.
