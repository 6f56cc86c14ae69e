# 25 First floorplan: seeds 1 and 3 meet every clock, the static legaliser does not finish seeds 2 and 4

## Run

`make synth` and `make pnr` at commit df2ee25, run from a clean clone. Since
run 24 the transmit FIFO's output stage has two slots taken in turn, so a pop
moves a select flop instead of enabling the 68 stage registers (commit
45e9132), and `flow/floorplan.py` puts every fabric cell under the names
`u_rgmii0.u_mac.`, `u_rgmii1.u_mac.`, `u_sdram0.`, `u_sdram1.` and
`u_host.u_usb.`, with their reset synchronizers, into regions beside their
banks (MAC regions X1-16, SDRAM channel 0 X104-125 Y1-44). Synthesis gave
67,297 LUT4 equivalents, 40,938 FF and 116 EBRs.

## Result

Seeds 1 and 3 routed and met every clock, in MHz:

| Domain | Target | Seed 1 | Seed 3 | Seed 1 of run 24 |
|---|---|---|---|---|
| core | 50 | 68.8 | 67.0 | 66.0 |
| sdram | 100 | 141.9 | 137.3 | 128.7 |
| usb | 100 | 124.4 | 131.8 | 125.2 |
| eth_tx | 125 | 174.0 | 175.9 | 124.5 |
| eth_rx0 | 125 | 158.6 | 151.0 | 151.2 |
| eth_rx1 | 125 | 152.7 | 157.7 | 143.3 |

Router1 took 2,535 and 2,796 s. The eth_tx figure of the committed seed rose
from 124.5 to 174.0 MHz. Seeds 2 and 4 stayed in the static placer's final
strict legalisation for more than 35 minutes and were stopped, so this run does
not meet the release bar's four reported seeds.

The routed designs of seeds 1 and 3 hold 5 and 1 of link 0's 1,512 MAC cells
and 1 and 0 of link 1's outside their regions, up to six tiles over the edge,
and every SDRAM and usb cell inside.

The placement picture of this run was replaced by that of the latest routed
run, `32-placement-seed1-units.png`.

## Cause and fix

The static placer's analytic solver does not see regions. Its legaliser
searches around each cell's solved position with a growing radius and rips up
other cells once the radius is large, so a region whose cells were solved far
away, or whose tiles the solver filled with other logic, is legalised by
repeated rip-up. Placement-only trials on the same netlist, with the time
spent in the final legalisation when a trial was stopped:

| Trial | Regions | Seed 2 | Seed 4 |
|---|---|---|---|
| block RAM of each FIFO fixed inside its region | as above | not finished, 7 min | not finished, 7 min |
| cells chosen by clock, MAC regions 16 columns | all | not finished, 9 min | finished |
| the same | MACs only | not finished, stopped after 1 min | not run |
| the same | SDRAM and usb only | finished | not run |
| cells chosen by clock, MAC regions 28 columns | all | finished | finished |

The MAC-only trial was stopped too early to decide by itself, so the cause
rests on the SDRAM and usb trial finishing and on the wider MAC regions
finishing on both seeds.

HeAP, which honours regions in its solver, placed seeds 2 and 4 in 214 and
259 s, but its placement had 17% more wire and router1 still had 198,000 arcs
to route after 2,145 s, against 2,535 s for the whole of seed 1 with the
static placer, so it was stopped.

The floorplan now takes only the flip-flops of each region's own clocks under
its names and the LUTs that feed only them or the pins, so the core side of
each crossing FIFO stays with the core, and the MAC regions are 28 columns
wide (commit 841241a). Each seed of `make pnr` is stopped after three hours
and then counts as not met. That floorplan stalled seeds 1 and 4 of the
release attempt (run 26), and the MACs then lost their regions.

## Not done

Seeds 1 and 3 were not rerun with the final floorplan before the release run.
The routed I/O and crossing checks were not run on this run's designs.
