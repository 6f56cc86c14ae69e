# 30 Release attempt at commit 9e260b5: every step but place and route passed, and the committed seed did not finish routing

## Run

`make release` from a clean clone of commit 9e260b5, started 06:33, with the
16 KB reply room, the 1,024-word receive buffer and the transmit FIFO start
check of each link, and every floorplan region bound before placement. CI
ended at 06:43 and the other steps ran side by side. The steps other than
place and route had ended by 07:14. All four seeds were placed with no
stall. Seeds 2, 3 and 4 finished routing, seed 4 after 7,775 s. Seed 1, the
committed seed, still had about 29,000 arcs left after 8,300 s of routing,
and the three-hour limit of the flow stops it at 09:43, so place and route
fails its bar and the chain's floorplan, crossing and I/O checks and the
bitstream did not run in the release driver. The floorplan, crossing and I/O
checks were run by hand on the routed designs of seeds 2, 3 and 4 with the
same scripts and settings.

## Result

| Step | Result |
|---|---|
| ci | 20 of 20 steps passed in 10 minutes |
| tb-full | 56 of 61 pass; token_share_bytes, link_burst_mix, link_drop_steady, link_drop_midtraffic and link_random_mix fail, all listed misses; token_share_all_ports passes |
| coverage | 98.4% of 4,127 RTL lines, bar 90% |
| netlist-smoke | 6 of 6 steps pass on the synthesized netlist |
| four-state, four-state-planted | no unknown pin through the board reset and 20 domain resets; both plants caught |
| model, model-planted | translation 1,216,704 states in 108 s, pipeline 214,312 in 72 s, link 3,711,477 in 95 s; three link plants caught |
| tb-models, tb-models-planted | 26 of 26 cases pass; 23 of 23 plants caught |
| ooc | every unit meets its target; framing 100.7 MHz against 66.7, SDRAM channel 134.0 against 133.3, MAC eth_tx 184.1 against 166.7 |
| pnr | not met: the committed seed 1 did not finish routing |
| floorplan check, by hand | every region cell inside its region on seeds 2 and 3; on seed 4, 3 of sdram0's 946 cells up to 12 tiles outside, within the 1% bar |
| crossings, by hand | 473 paths, 0 failures on each of seeds 2, 3 and 4; worst bounded path 3.46, 2.99 and 3.40 ns against 8 ns |
| io-budget, by hand | every budget met on seeds 2, 3 and 4, margins as in the specification |
| bitstream | not made, because it is packed from the committed seed |

Synthesis gave 67,917 LUT4 equivalents, 41,329 FF and 128 EBR, and packing
73,780 of 83,640 TRELLIS_COMB (88%). The floorplan bound 606 and 604 units
of the two MACs, 699 of each SDRAM channel and 188 of the usb logic, and left
114, 114, 185, 185 and 4 cells of carry and RAM clusters free.

The routed seeds (MHz, hold in nextpnr's model):

| Seed | core | eth_tx | eth_tx90 | eth_rx0 | eth_rx1 | sdram | usb | Hold | nextpnr's worst crossing | Router1 |
|---|---|---|---|---|---|---|---|---|---|---|
| 2 | 66.6 | 182.0 | 378.9 | 154.8 | 164.0 | 131.3 | 115.4 | 0 violations | 3.45 ns | 2,690 s |
| 3 | 64.4 | 175.8 | 620.0 | 153.5 | 149.5 | 128.3 | 117.2 | 0 violations | 2.98 ns | 3,117 s |
| 4 | 65.7 | 174.2 | 414.4 | 158.7 | 155.2 | 124.5 | 132.0 | 0 violations | 3.39 ns | 7,775 s |

Placement estimates of seed 1 before routing: core 53.7, eth_tx 159.4,
sdram 105.9 MHz.

Figures of tb-full at full length:

| Test | Figure |
|---|---|
| full_load_rates | SDRAM data cycles 88.4% and 88.4% (lowest window 86.8% and 86.1%), 707.0 MB/s at the pins, links 110.0 and 109.9 MB/s each way, engines 250.4 MB/s, walker 18.7 MB/s or 2.64% of the pin bytes; 95 of 1,000 windows judged by the share rule, all within it |
| sdram_worst_patterns | 75.48% against 75%, 77.33% and 77.32% against 77% |
| link_full_rate | 109.7/109.3 and 109.4/109.5 MB/s |
| link_burst_mix | bursts of 8: 100.6/100.7 and 101.2/100.8 MB/s; bursts of 12: 100.0/100.0 on both links, link 0 just below 100 |
| link_random_mix | 122.0/89.6 and 78.7/112.9 MB/s |
| token_share_all_ports | links 80.1 and 38.3 MB/s each way, no frame resent or dropped, no wait for credit |
| link_drop_steady | port 1 fell to 0.918 of its rate across the drop of link 0 |

## Cause and fix

Seed 1 routed slowly from the start. Its arcs left stayed at about 48,000
from 5,700 to 6,000 s, while each batch of 1,000 iterations took 20 to
134 s, and were about 29,000 at 8,300 s: router1 is held by congestion, not
by a timing path. Seed 4 was slow the same way and finished at 7,775 s. Seed 1 of the
release attempt at commit c35f036 (run 28), without any bound region, also
had 21,529 arcs left after 5,890 s, so the binding is not the only cause.
The design fills 88% of the logic cells; at 94% no seed routed (run 19).
Where seed 1 congests was not found, because nextpnr reports no location
and writes the design only when routing ends. `make pnr` now also writes
each seed's placement before routing (`flow/placed_cells.py`), and
`make placed-png SEED=N` draws it. The next run carries a lower
density of the bound regions, four of the eight LUT sites of each tile in
place of six, to leave routing room beside the pins where the bound cells
are packed. It is committed and has not been placed or routed. Router2 at
this fill has not been tried, and the area work of known issue 1 remains the
fix of the fill itself.
