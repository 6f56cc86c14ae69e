# 31 Release attempt at commit 949a64f: the committed seed and seed 3 met every clock, and the release driver's floorplan check stopped on seed 2, which had no routed design

## Run

`make release` from a clean clone of commit 949a64f, started 09:48, with the
bound regions at four of each tile's eight LUT sites (six in run 30). CI
ended at 09:56 and the other steps ran side by side; all but place and route
had ended by 10:24. Seeds 1, 3 and 4 were placed by 10:12. Seed 2 stayed in
the static placer's strict legaliser of 79,262 cells from 10:02 and was
stopped by the flow's three-hour limit, and so was seed 4, still routing.
Seeds 1 and 3 finished routing and met every clock with no hold violation,
so the place-and-route bar was met and the driver ended at 12:57. The
floorplan, crossing and I/O checks were run by hand on seeds 1 and 3 with
the flow's targets (`make SEEDS="1 3" floorplan-check crossings io-budget`),
because the release driver's floorplan check needs a routed design of every
seed.

## Result

| Step | Result |
|---|---|
| ci | 20 of 20 steps passed in 511 s |
| tb-full | 56 of 61 pass; token_share_bytes, link_burst_mix, link_drop_steady, link_drop_midtraffic and link_random_mix fail, all listed misses; token_share_all_ports passes |
| coverage | 98.4% of 4,127 RTL lines, bar 90% |
| netlist-smoke | 6 of 6 steps pass on the synthesized netlist |
| four-state, four-state-planted | no unknown pin through the board reset and 20 domain resets; both plants caught |
| model, model-planted | translation 1,216,704 states in 92 s, pipeline 214,312 in 62 s, link 3,711,477 in 82 s; three link plants caught |
| tb-models, tb-models-planted | 26 of 26 cases pass; 23 of 23 plants caught |
| ooc | every unit meets its target; framing 100.7 MHz against 66.7, SDRAM channel 134.0 against 133.3, MAC eth_tx 184.1 against 166.7 |
| pnr | committed seed 1 and seed 3 met every clock with hold; seed 2 not placed in three hours; seed 4 not routed in three hours (about 14,000 arcs left at 9,849 s of routing) |
| floorplan-check (driver) | failed at once, on the missing routed design of seed 2; crossings, io-budget and bitstream not run |
| floorplan check, by hand | every region cell inside its region on seed 1; on seed 3, 2 of sdram0's 946 cells 11 tiles outside, within the 1% bar |
| crossings, by hand | 473 paths, 0 failures on seeds 1 and 3; worst bounded path 3.41 and 3.38 ns against 8 ns |
| io-budget, by hand | every budget met on seeds 1 and 3, margins as in run 30 (smallest 0.20 ns RGMII transmit, 0.30 ns SDRAM read capture hold) |
| bitstream | not made by the driver, because its chain stopped at the floorplan check |

Synthesis gave 67,917 LUT4 equivalents, 41,329 FF and 128 EBR, and packing
73,780 of 83,640 TRELLIS_COMB (88%), as in run 30.

The routed seeds (MHz, hold in nextpnr's model):

| Seed | core | eth_tx | eth_tx90 | eth_rx0 | eth_rx1 | sdram | usb | Hold | nextpnr's worst crossing | Router1 |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 66.2 | 175.5 | 612.0 | 172.5 | 156.8 | 124.2 | 122.5 | 0 violations | 3.40 ns | 5,710 s |
| 3 | 67.8 | 165.9 | 612.0 | 150.0 | 156.5 | 125.1 | 129.1 | 0 violations | 3.38 ns | 3,502 s |

Seed 1 routed from about 276,000 arcs at 108 s to 78,000 at 1,387 s and
finished at 5,710 s. In run 30, with six sites bound a tile, the same seed
had 83,000 arcs left at 3,022 s and 29,000 at 8,111 s.
Seed 4 was held by congestion as in run 30, with about 27,000 arcs left
from 7,400 to 8,200 s and about 14,000 when the limit stopped it.

The tb-full figures are those of run 30, since the RTL is the same: SDRAM
data cycles 88.4% and 88.4%, 707.0 MB/s at the pins, links 110.0 and 109.9
MB/s each way, engines 250.4 MB/s, walker 2.64% of the pin bytes;
sdram_worst_patterns 75.48% and 77.33%; link_burst_mix 100.6 to 101.2 MB/s
in bursts of eight and 100.0 in bursts of twelve, link 0 just below 100.

## Side runs on the same netlist

Router2 on seed 1 (`--router router2`, same flow otherwise) gave the same
placement as the release run, with the same placer estimates, and did not
converge. Its overused wires fell from 109,583 at the first iteration to
27,828 at the eighth and then rose on every iteration to 47,986 at the
seventeenth, where it was stopped. In its congestion map of the eighth
iteration 44% of the overuse lies in rows 40 to 55 of the device, across
its whole width. Router2 is therefore not a fix at this fill either.

Seed 2 placed with no stall, in 625 s, with a copy of the floorplan script
that binds each tile's LUT sites from the top (slices D and C) instead of
from slice A (`--no-route`, placer estimates core 56.1, eth_tx 154.0 and
sdram 102.3 MHz). It was not routed. The committed script binds slices A
and B first (bel listing of a logic tile), the slices that hold a tile's
LUT RAM. This is a candidate for a later run and is not
committed, because it changes every seed's placement.

## Cause and fix

The lower bound density let the committed seed route, in 5,710 s. Seed 2's
legaliser stall is the same stall as runs 25, 26 and 29, now on an
unconstrained seed. The release driver's floorplan, crossing and I/O checks
read every seed's routed design, so a seed that the time limit stopped fails
them although the place-and-route bar takes the committed seed and one
other. Commit 7a35ad7 makes the three checks read the seeds that have a
routed design, name each one without, and fail when the committed seed or
every seed has none; the next run carries it on the same netlist.
