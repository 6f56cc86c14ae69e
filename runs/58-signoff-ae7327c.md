# 58 Sign-off of the reset, register map and record mends, commit ae7327c

## Run

`make release` from a clean clone of commit ae7327c, with an empty HOME,
started at 12:47 and ended after 103 minutes. The commit holds the four
mends of run 56, their six tests, the drop tests judged beyond their byte
check (run 55), the specification's clarifications and the single force
statement of run 57. The committed seed stayed 1. Fifteen of sixteen steps
passed:

```
PASS ci                      1190.5 s      (31 of 31 steps)
PASS ooc                      198.7 s
PASS model                    278.4 s
PASS model-planted             25.9 s
PASS tb-models                450.2 s
PASS tb-models-planted        296.4 s
PASS four-state               293.6 s
PASS four-state-planted       816.1 s
PASS netlist-smoke           1753.9 s
PASS driver-flow-full         107.2 s
PASS tb-full-planted         3336.9 s
PASS pnr                     4326.8 s
PASS crossings                170.5 s
PASS io-budget                 45.7 s
PASS bitstream                  2.7 s
PASS tb-full                 4655.6 s
FAIL coverage                3896.0 s
committed seed 1: met; other seeds met: 2, 3, 4
```

## Coverage failure and fix

`make coverage` runs the whole suite in one process, the only run in which
reset_values_after_use follows decerr_link_record. It failed with 327
errors "port 0 R for id 1 with no read outstanding": the link's reads of ID
0 came back with ID 1. decerr_link_record forces port 0's inputs and
releases them at its end, and a released input kept its forced value in
Verilator until its driver changed. The link executor drives constant IDs,
so port 0 kept ID 1 for reads and the test's user bits. Run in one process,
the two tests reproduced it on the bench of ae7327c.

Commit 8cad59e hands each forced input back at its driver's value, through
the same force statement, before the release. The two tests and the six
rule tests in one process then passed, link_write_fetch passed with its
plant still caught, and the twelve plants of the rule tests were caught.
In the release's CI and `make tb-full` the twelve shards put
decerr_link_record last in its shard, so no test ran after it there.

`make coverage` from a clean clone of 8cad59e, with an empty HOME, passed
in 53 minutes: 95 of 98 tests passed in one process, the three listed
misses of CI failed, and the suite reached 98.8% of the 4,324 RTL lines
with a coverage point (bar 90%; run 50: 98.8% of 4,322).

```
coverage: 98.8% of 4324 RTL lines, bar 90%, met
```

## Place and route

Every seed routed within the three-hour limit and met every clock with no
hold violation.

| Seed | Placer's wire | Routing | core | eth_tx | eth_rx0 | eth_rx1 | sdram | usb | Met |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 552,114 | 3,490 s | 62.3 | 180.9 | 171.8 | 161.3 | 129.4 | 130.6 | yes |
| 2 | 544,344 | 2,383 s | 63.0 | 180.5 | 183.7 | 156.1 | 134.2 | 135.5 | yes |
| 3 | 521,587 | 2,487 s | 65.8 | 180.5 | 167.5 | 150.2 | 127.5 | 129.2 | yes |
| 4 | 543,558 | 3,535 s | 65.4 | 179.1 | 174.9 | 157.7 | 109.0 | 120.3 | yes |

Against run 50 the committed seed's core clock moved from 58.7 to 62.3 MHz
and the lowest receive clock from 153.9 to 150.2 MHz. Synthesis gives
66,410 LUT4 equivalents (run 50: 66,401), 41,828 FF and 136 EBR, and the
pack 72,384 of 83,640 logic cells (86.5%). A `make pnr` of the same
netlist before the release, in another build folder, gave the same
figures.

`make crossings` read 474 paths on each seed with no failure, the longest
4.03 ns against 8 ns (seed 2), the interrupt synchronizer 1.20 to 2.18 ns
against 10 ns. `make io-budget` met every budget on all four seeds, the
smallest margins still 0.20 ns (RGMII transmit) and 0.30 ns (SDRAM read
capture hold) on assumed figures.

## Simulation

The CI suite passed 95 of 98 tests, with token_share_bytes and
link_random_mix failing as listed misses and link_drop_midtraffic failing
only its waived byte check, and 110 planted bench errors caught. `make
tb-full`: 93 of 98 pass. token_share_bytes, link_random_mix and
link_random_mix_window fail as listed misses, and link_drop_midtraffic and
link_drop_steady fail only their byte check. The drops at full length took
5.1 and 6.2 us (link_drop_midtraffic, links 0 and 1) and 6.4 and 6.0 us
(link_drop_steady) from the last receive clock edge to the drained port,
and the CI suite gave 5.1 and 6.1 us and 6.4 and 6.0 us. full_load_rates
gave the figures of run 50 (708.8 MB/s at the pins, links 104.9/104.8 and
105.9/105.8 MB/s, engines 259.8 MB/s, walker 2.68%, worst share error
1.8%). The out-of-context units met a third above their clocks (port 103.6,
crossbar 81.3, configuration 124.9 and 160.0, framing 96.3, SDRAM channel
134.0 against 133.3 MHz). The models, the 29 model cases with 26 plants,
the four-state run (49 pins, 20 domain resets, 0 unknown), the netlist
smoke test (6 of 6) and the driver-flow program at full length (28 passed,
one skipped) passed.

`make tb-alone` at 8cad59e, in a build folder of its own and not part of
the release steps, gave all 98 tests the same verdict alone as in their
shards: 95 pass and token_share_bytes, link_drop_midtraffic (its byte check
only) and link_random_mix fail both ways.

`.ci/run` from a clean clone of 8cad59e with an empty HOME passed 31 of 31
steps in 15 min 13 s.

## Not run

The steps other than CI and coverage were not repeated at 8cad59e, which
changes only the decerr tests' forces. No ECO scripts or patches exist in
the tree, so none was kept or run.
