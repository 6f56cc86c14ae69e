# 28 Release attempt at commit c35f036: every step but place and route passed, the committed seed was not routed in time; bound MAC regions tried on the same netlist

## Run

`make release` from a clean clone of commit c35f036, started 04:24. CI ran
first and ended at 04:35, and the other steps ran side by side. Place and
route of seeds 1 and 4 was stopped at 06:31, after about 5,890 s of routing
each, to free the machine for the next release run, so the routed crossing
and I/O checks and the bitstream did not run.

## Result

| Step | Result |
|---|---|
| ci | 20 of 20 steps passed in 11 minutes |
| tb-full | 56 of 61 pass; token_share_bytes, link_burst_mix, link_drop_steady, link_drop_midtraffic and link_random_mix fail, all listed misses; token_share_all_ports passes |
| coverage | 98.3% of 4,121 RTL lines, bar 90% |
| netlist-smoke | 6 of 6 steps pass on the synthesized netlist |
| four-state, four-state-planted | no unknown pin through the board reset and 20 domain resets; both plants caught |
| model, model-planted | translation 1,216,704 states in 135 s, pipeline 214,312 in 80 s, link 3,711,477 in 125 s; three link plants caught |
| tb-models, tb-models-planted | 26 of 26 cases pass; 23 of 23 plants caught |
| ooc | every unit meets its target |
| pnr | all four seeds placed; seeds 2 and 3 routed and met every clock with no hold violation; seeds 1 and 4 stopped with 21,529 and 46,912 arcs left |

The routed seeds, without MAC regions (MHz):

| Seed | core | eth_tx | eth_tx90 | eth_rx0 | eth_rx1 | sdram | usb | Router1 |
|---|---|---|---|---|---|---|---|---|
| 2 | 65.2 | 171.3 | 317.5 | 142.7 | 152.0 | 135.5 | 133.5 | 3,784 s |
| 3 | 64.4 | 176.8 | 328.4 | 159.9 | 157.8 | 130.0 | 123.5 | 2,634 s |

Worst crossing paths were 4.32 and 3.86 ns against 8 ns. The placer's
estimate for eth_tx on seeds 1 and 4 was 123.2 and 89.1 MHz, below 125.

Figures of tb-full at full length: full_load_rates SDRAM data cycles 88.0%
and 87.9%, 703.7 MB/s at the pins, links 103.1 and 103.2 MB/s each way,
engines 264.0 MB/s; link_burst_mix 71.0/70.4 and 65.4/65.3 MB/s on link 0
for bursts of 8 and 12.

## Bound MAC regions, beside the release run

The netlist of this run was placed and routed on seed 1 with a floorplan
that binds each MAC region's cells to bels inside it before placement
(`flow/floorplan.py` of commit 6658332). All four seeds were started, and
each left the static placer's final legalisation in the usual time; seeds 2
to 4 were stopped during routing to free the machine. Seed 1 routed in
4,109 s and met every clock with no hold violation: core 63.3, eth_tx 173.5,
eth_tx90 612.0, eth_rx0 159.1, eth_rx1 159.6, sdram 132.7 and usb 135.4 MHz,
worst crossing 3.08 ns. `scripts/check_floorplan.py` found no region cell
outside its region. Its placement estimate for eth_tx was 159.4 MHz, against
123.2 on seed 1 of the release run without MAC regions.

## Cause and fix

Routing at 88% of the logic cells takes 2,600 to 4,100 s per seed and more
on some seeds, so the committed seed did not finish before it had to be
stopped, and the bar is not decided at this commit. The next run carries
the bound MAC regions and the link buffer changes.
