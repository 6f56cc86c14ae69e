# 32 Release run at commit 7a35ad7: every step passed, with the committed seed 1 and seed 3 routed and meeting every clock

## Run

`make release` from a clean clone of commit 7a35ad7, started 10:40, the
RTL of run 31 with the MAC's FIFO level width taken from its parameter, and
the routed checks reading the seeds that have a routed design. Synthesis
gave the same cells and names as run 31 (only the source-line attributes of
the link's port, framing and transmitter files differ), and every placed
seed and the routed configurations of seeds 1 and 3 are byte for byte those
of run 31.
CI ended at 10:49 and the other steps ran side by side. Seeds 1 and 3
finished routing; seed 2 stayed in the static placer's strict legaliser and
seed 4 in routing congestion until the three-hour limit stopped both. The
driver then ran the floorplan, crossing and I/O checks on seeds 1 and 3 and
packed the bitstream from seed 1, and ended at 13:52.

## Result

| Step | Result |
|---|---|
| ci | 20 of 20 steps passed in 535 s |
| tb-full | 56 of 61 pass; token_share_bytes, link_burst_mix, link_drop_steady, link_drop_midtraffic and link_random_mix fail, all listed misses; token_share_all_ports passes |
| coverage | 98.4% of 4,127 RTL lines, bar 90% |
| netlist-smoke | 6 of 6 steps pass on the synthesized netlist |
| four-state, four-state-planted | no unknown pin through the board reset and 20 domain resets; both plants caught |
| model, model-planted | translation 1,216,704 states in 111 s, pipeline 214,312 in 69 s, link 3,711,477 in 99 s; three link plants caught |
| tb-models, tb-models-planted | 26 of 26 cases pass; 23 of 23 plants caught |
| ooc | every unit meets its target; framing 100.7 MHz against 66.7, SDRAM channel 134.0 against 133.3, MAC eth_tx 184.1 against 166.7 |
| pnr | met: committed seed 1 and seed 3 meet every clock with no hold violation; seed 2 not placed and seed 4 not routed in three hours |
| floorplan-check | seeds 1 and 3 checked, seeds 2 and 4 named as having no routed design; every region cell inside its region on seed 1, on seed 3 2 of sdram0's 946 cells 11 tiles outside, within the 1% bar |
| crossings | 473 paths, 0 failures on seeds 1 and 3; worst bounded path 3.41 and 3.38 ns against 8 ns |
| io-budget | every budget met on seeds 1 and 3; smallest margins 0.20 ns RGMII transmit and 0.30 ns SDRAM read capture hold, on assumed figures |
| bitstream | packed from seed 1 |

Synthesis gave 67,917 LUT4 equivalents, 41,329 FF and 128 EBR, and packing
73,780 of 83,640 TRELLIS_COMB (88%). The floorplan bound 606 and 604 units
of the two MACs, 699 of each SDRAM channel and 188 of the usb logic, as in
run 30.

The routed seeds (MHz, hold in nextpnr's model):

| Seed | core | eth_tx | eth_tx90 | eth_rx0 | eth_rx1 | sdram | usb | Hold | nextpnr's worst crossing | Router1 |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 66.2 | 175.5 | 612.0 | 172.5 | 156.8 | 124.2 | 122.5 | 0 violations | 3.40 ns | 5,183 s |
| 3 | 67.8 | 165.9 | 612.0 | 150.0 | 156.5 | 125.1 | 129.1 | 0 violations | 3.38 ns | 2,984 s |

Seed 4 had 1,443 arcs left after 9,941 s of routing when the limit stopped it. The router times
are shorter than in run 31 (5,710 and 3,502 s) for the same result, because
fewer other jobs shared the machine.

Figures of tb-full at full length, the same as in runs 30 and 31:

| Test | Figure |
|---|---|
| full_load_rates | SDRAM data cycles 88.4% and 88.4% (lowest window 86.8% and 86.1%), 707.0 MB/s at the pins, links 110.0 and 109.9 MB/s each way, engines 250.4 MB/s, walker 18.7 MB/s or 2.64% of the pin bytes; 95 of 1,000 windows judged by the share rule, all within it |
| sdram_worst_patterns | 75.48% against 75%, 77.33% and 77.32% against 77% |
| link_full_rate | 109.7/109.3 and 109.4/109.5 MB/s |
| link_burst_mix | bursts of 8: 100.6/100.7 and 101.2/100.8 MB/s; bursts of 12: 100.0/100.0 on both links, link 0 just below 100 |
| link_random_mix | 122.0/89.6 and 78.7/112.9 MB/s |
| token_share_all_ports | links 80.1 and 38.3 MB/s each way, no frame resent or dropped, no wait for credit |
| link_drop_steady | port 1 fell to 0.918 of its rate across the drop of link 0 |

## Outcome

The release bar is met at commit 7a35ad7, which is release 1.0. Two of the
four seeds do not finish in three hours at this fill (README, known issue
2), and the listed misses of tb-full stay open with their causes.
