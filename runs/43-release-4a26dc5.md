# 43 Release 2.0 run at commit 4a26dc5: every release 1.0 bar met, seed 4 not routed

## Run

`make release` from a clean clone of commit 4a26dc5, started at 04:30 and
ended at 07:53. CI
ran first, then the other steps eight at a time with every step but place
and route at niceness 10. Besides the release, the machine ran the last
seed of run 42, a second place-and-route run and simulations of other
work, with a load of up to 38 on 15 cores while tb-full, coverage and the
model cases ran together. Synthesis gave the netlist of run 42 (65,331 LUT4
equivalents, 41,501 FF, 136 EBR, 71,198 of 83,640 TRELLIS_COMB), and every
seed's placement file was byte for byte that of run 42.

## Result

| Step | Result |
|---|---|
| ci | 19 of 19 passed in 1,186 s |
| ooc | every unit met; walker 86.3 MHz, crossbar 86.7, port 99.4, framing 95.8, SDRAM channel 134.0 against 133.3, MAC eth_tx 184.1 against 166.7 |
| model | failed: the link model passed its 300 s limit |
| four-state | failed: passed its 600 s limit |
| tb-models, tb-models-planted | 26 of 26, 23 of 23 plants caught |
| netlist-smoke | 6 of 6 |
| tb-full | 68 of 74 passed; token_share_bytes, token_share_all_ports, link_burst_mix, link_drop_steady, link_drop_midtraffic and link_random_mix failed, all listed misses |
| coverage | 98.6% of 4,211 lines, bar 90% |
| pnr | committed seed 1 and seeds 2 and 3 met every clock with 0 hold violations; seed 4 stopped by the three-hour limit with 10,022 arcs left |
| crossings, io-budget | 473 paths on each routed seed, 0 failures; every I/O budget met |
| bitstream | packed from seed 1 |

Routed figures in MHz, after 4,163, 3,062 and 3,779 s of routing:

| Seed | core | eth_tx | eth_tx90 | eth_rx0 | eth_rx1 | sdram | usb | Worst crossing |
|---|---|---|---|---|---|---|---|---|
| 1 | 68.9 | 153.4 | 352.5 | 173.3 | 146.7 | 131.9 | 123.8 | 3.47 ns |
| 2 | 61.3 | 134.3 | 336.1 | 157.9 | 147.3 | 131.4 | 125.7 | 3.93 ns |
| 3 | 63.8 | 139.7 | 387.7 | 153.9 | 137.3 | 126.4 | 126.4 | 3.21 ns |

```
committed seed 1: met; other seeds met: 2, 3
crossings: 473 paths, 0 failures: met
io-budget: 0 failures: met
```

full_load_rates gave 88.3% data cycles on each channel, 706.7 MB/s at the
pins, links 104.3 and 105.2 MB/s each way, engines 260.3 MB/s, walker 2.80%
of the pin bytes and a worst share error of 1.87% over 1,000 windows.
sdram_worst_patterns gave 75.49% and 77.33%, and link_burst_margin 104.8 to
106.5 MB/s offered 105. token_share_all_ports failed on port 1's 88 cycles
without demand, as in run 41.

## Cause and fix

The link model took 78 s and the four-state run 91 s when they were run
again in the same clone at 05:31, after tb-full had ended, with every check
and plant passing (`make model model-planted four-state
four-state-planted`), against 138 s for the link model in run 41. At the
load of the run both passed their limits, which are wall-clock limits.
Commit d45ac3d starts the steps with a time limit beside place and route,
five steps at a time, and the sharded simulations only as they end.

Seed 4 is the seed of run 42 and ended the same way (known issue 2). The
release 2.0 bar of every seed routed is therefore missed, and every other
bar is met.

## Not checked

The bitstream, crossings and I/O checks cover the routed seeds 1 to 3 only.
The commits after 4a26dc5 (the held WRITEs and the test start-state fixes)
were not part of this run.
