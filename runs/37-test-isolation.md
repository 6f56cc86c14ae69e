# 37 Test verdicts alone and in their shards, and the share windows of full_load_rates

## Runs

`make tb-alone` runs every test of the CI suite in a process of its own
and the suite in its twelve CI shards, and compares the verdicts. It ran
with four processes at a time on commit 7cc4139 (release 1.0's bench with
only the target added) and on commit 9ac00cd:

```
make tb-alone TB_ALONE_JOBS=4
```

full_load_rates ran alone at CI and full length (`+full`) from the
Verilator builds of release 1.0's bench and of commit 9ac00cd, and with
`+plant=light_load` and `+plant=share_weight` at CI length on 9ac00cd.

## Carried state

Each test started where the one before it in the process had left the
bench. The state found to carry over, and the fix at each test's start, is
given in the following table.

| State | Carried before | At each test's start now |
|---|---|---|
| RGMII peer clocks | phase and drift (ppm) continued from time 0 | both peers powered up on a 10 us boundary, ppm at its start value |
| RGMII peer settings | timeouts, settle mode, frame log, a frame in transmit or receive | power-up values |
| Periodic bench processes (200 ns, 1 us, 10 us) | phase set by the test's start time | start on a 10 us boundary, so every fixed clock and process has the phase of time 0 |
| USB stall generator | xorshift state left by earlier tests, `+seed` only at time 0 | seed from the test's name and `+seed` |
| Link operation generators | one `$random` seed for the process, never set again | seed from the test's name and `+seed` |
| DRAM and shadow memory | data frames written by earlier tests | refilled with the start pattern |
| Bench modes | generator, stream, watch and plant flags, link bypass, USB hold | cleared |

The contents of the design's RAMs are not cleared, since no reset clears
them on the board. In the quick suite run in one process, six of seven
tests end at the same nanosecond as when run alone. bypass_ctx ends 40 ns
later when reg_access ran before it, with the same checks; the cause was
not found.

## Verdicts

The tests whose verdict differed before the fix, and the three that
changed, are given in the following table. The other 56 tests gave the
same verdict in all four runs.

| Test | 7cc4139 alone | 7cc4139 shard | 9ac00cd alone | 9ac00cd shard |
|---|---|---|---|---|
| link_drop_steady | PASS | FAIL | PASS | PASS |
| token_share_all_ports | FAIL | PASS | FAIL | FAIL |
| link_burst_mix | PASS | PASS | FAIL | FAIL |

At 7cc4139 `make tb-alone` failed on the two differing tests, and at
9ac00cd it passed: 61 tests, 56 pass, and five listed misses fail alone
and in their shards. token_share_all_ports now fails in its shard as well,
on a 219-cycle demand gap of port 0 (known issue 5). link_burst_mix
carried 99.2 and 98.8 MB/s on link 0 in the bursts of twelve. The target
fails on a committed case table (`make tb-alone-selftest`).

## full_load_rates

With the example weights (84 and 10) the links offer less than their
shares, so they leave B, and the engines alone reach the rule's 400 chunks
in a window only now and then. With weight 16 on the engines, a link's
share falls a little below what its line brings in, its port keeps a
queue, and all eight ports are in B in every window. Engine weights of 13
to 15 judged 26 to 82 of 151 windows at CI length, and 18 left the links
at 100.9 MB/s. The figures are given in the following table.

| Figure | Release 1.0 bench, full | 9ac00cd, CI | 9ac00cd, full |
|---|---|---|---|
| SDRAM data cycles, channel 0 and 1 | 88.8%, 88.5% | 87.9%, 87.3% | 87.9%, 87.8% |
| Both channels at the pins | 709.0 MB/s | 700.7 MB/s | 702.6 MB/s |
| Link 0, link 1 (each way) | 109.8, 109.9 MB/s | 107.2, 106.9 MB/s | 107.2, 106.2 MB/s |
| Six engines | 245.4 MB/s | 246.3 MB/s | 247.9 MB/s |
| Walker share of the pin bytes | 3.22% | 2.80% | 3.09% |
| Windows judged by the share rule | 79 of 1,000 | 151 of 151 | 1,000 of 1,000 |
| Windows with every port in B | 0 of the 79 judged | 151 | 1,000 |
| Worst share error, judged windows | 1.9% | 1.78% | 1.93% |
| Worst share error, windows with two ports in B | not printed | 1.78% | 1.93% |

With the example weights and the new start state, the full-length run
judged 143 of 1,000 windows, worst error 1.74%, and 2.44% over all 1,000
windows with two ports in B. The weighted share of B on channel 0 stayed
between 0.4971 and 0.5057 in the judged windows. The two plants are caught:
light_load misses every rate bar and the rule applies in none of the
windows, and share_weight puts port 2 off by 47.7%.

## Not met or not checked

The walker's 3.09% is above the bandwidth budget's 3% and is not checked
by the test (known issue 22). The full-length suite (`make tb-full`) was
not run on 9ac00cd, so the full-length verdicts of link_drop_steady and
the other listed misses are those of run 32.
