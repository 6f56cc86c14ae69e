# 55 Link drop tests judged beyond their byte check, and plants judged by their own check

## Runs

The drop tests ran at commit aa55d89 on this machine at niceness 5, one
test a run, through the make targets, so that each log was judged by
`tb_verdict`. Commit aa55d89 is ce41e6e with the testbench change alone,
made on a branch; on main the same change is commit a5770da, and 80f3693
added only the README text and this record. In the commands below ORDER
stands for `'link [01] READ
[0-9]+ at [0-9a-f]+ returned [0-9a-fxz]+, the latest earlier WRITE [0-9]+
wrote'` and LIMIT for `'a link drop took more than 1 ms to end its
operations'`.

```
make tb TB_ARGS=+test=link_drop_midtraffic
make tb TB_ARGS=+test=link_drop_steady
make tb-full TB_ARGS=+test=link_drop_midtraffic
make tb-full TB_ARGS=+test=link_drop_steady
make tb TB_ARGS="+test=link_drop_midtraffic +plant=drop_request_open"
make tb-planted TB_PLANT_JOBS=2 TB_PLANTS="link_drop_midtraffic:+plant=drop_request_open:LIMIT link_drop_steady:+plant=drop_request_open:LIMIT"
make tb-planted TB_PLANT_JOBS=2 TB_PLANTS="link_random_mix:+plant=mix_order:ORDER link_random_mix:+plant=none:ORDER"
make tb-icarus
make tb-verilator TB_BUILD_JOBS=4 TB_PLANT_JOBS=4
```

The same four drop runs were made with the bench of commit ce41e6e
(`tb_top +test=NAME`, with and without `+full`). The planted log of
link_drop_midtraffic and a run of link_random_mix with `+plant=none` were
also judged by the `tb_verdict` and `tb_planted` of ce41e6e's
`tb/tb.mk`, through a makefile outside the repository that includes it.

## Cause

At ce41e6e both drop tests were in `TB_KNOWN_MISSES`, and `tb_verdict`
read only the names of failed tests. A drop test that failed was accepted
whatever check failed, so the 1 ms drop limit, `link_final` of both links
and `faults_check` of the only tests in which link 1 drops with operations
open were judged nowhere. With a request of port 1 held open after the
drop of link 1, link_drop_midtraffic failed with twelve errors, and the
verdict of ce41e6e accepted its log:

```
2618305.0 ns  FAIL link_drop_midtraffic (12 errors)
tb: link_drop_midtraffic failed, a listed miss
```

The same plant showed that link_drop_midtraffic's own 1 ms check could not
fail on its second drop. It kept the largest drop time, and a drop that
never drained gives -1.0, which never exceeds the 5.1 us of the first
drop. On a bench with the plant but without the fix it printed
"worst time from the last receive clock edge to the last error: 5.1 us"
and no error for the limit.

`TB_PLANTS` counted link_random_mix:+plant=mix_order caught on any ERROR
line, but link_random_mix fails without a plant on its rate check
(known issue 6). With ce41e6e's `tb_planted`, a run with `+plant=none`,
which changes nothing, printed `PASS planted +plant=none in
link_random_mix`.

## Fix

The drop tests moved from `TB_KNOWN_MISSES` to `TB_WAIVED_CHECKS`, which
waives only the byte check's message. `tb_verdict` accepts such a test
only when the error count of its FAIL line equals the number of its ERROR
lines that match that message, so an error past the bench's first 40 or a
watchdog expiry is not waived. link_drop_midtraffic keeps a drained flag
for the limit, as link_drop_steady does. A `TB_PLANTS` entry can carry the
message of its check, and link_random_mix:+plant=mix_order now needs the
read-after-write order message. The design plant `drop_request_open`
forces the answered flag of one open request of port 1 low from link 1's
decouple on, and both drop tests must fail it with the 1 ms message.

## Result

The drop times at aa55d89 are given in the following table. Each is from
the last receive clock edge to the drained port, which follows the port's
last LINK record. The bench of ce41e6e gave the same figures and the same
errors.

| Test | Length | Link 0 | Link 1 | Lowest other port across the drops | Verdict |
|---|---|---|---|---|---|
| link_drop_midtraffic | CI | 5,138.4 ns | 6,077.9 ns | 0.867, 0.810 | byte check only, accepted |
| link_drop_midtraffic | full | 5,138.4 ns | 6,177.6 ns | 0.867, 0.907 | byte check only, accepted |
| link_drop_steady | CI | 6,397.3 ns | 5,978.2 ns | 0.960, 0.952 | passes |
| link_drop_steady | full | 6,397.3 ns | 5,975.1 ns | 0.960, 0.929 | byte check only, accepted |

The drop tests' final checks passed in all four runs, for example at CI
length:

```
754905.0 ns  link_drop_midtraffic: link 1: 75 operations, 72 OKAY, 0 with errors, 0 ran unanswered, 3 unknown, 1 sent again, 0 frames resent, 18048 reply words checked
1030025.0 ns  link_drop_steady: link 1: 106 operations, 102 OKAY, 0 with errors, 0 ran unanswered, 4 unknown, 2 sent again, 0 frames resent, 25728 reply words checked
```

The judgements before and after the change are compared in the following
table.

| Case | ce41e6e | aa55d89 |
|---|---|---|
| link_drop_midtraffic with drop_request_open, judged as a suite run | "failed, a listed miss", accepted | "failed checks besides its waived one", the target fails |
| Its 1 ms check with link 1 never drained | no error (before the fix) | "a link drop took more than 1 ms to end its operations" |
| link_drop_steady with drop_request_open | no such plant | fails the 1 ms check (11 errors) |
| link_random_mix with `+plant=none`, judged as a plant | caught | "was not caught by its own check", the target fails |
| link_random_mix with `+plant=mix_order` | caught on any ERROR | caught by its own check, 1,236 words differed |
| Planted bench errors caught by `make tb-verilator` | 96 counted, one of which could not fail | 98 |

The count is the `PASS planted` lines of the run: one for each of the 94
`TB_PLANTS` entries, one of `tb-burst-planted` and one for each of the
three `TB_WALKS4_CHECKS` entries.

`make tb-verilator` at aa55d89 passed in 18 min 11 s, with the four-walk
bench built in it, on a machine shared with other runs. In its twelve
shards 89 of 92 tests passed, and the drop tests gave the times of the
table above:

```
tb: token_share_bytes failed, a listed miss
tb: link_drop_midtraffic failed only its waived check, a listed miss
tb: link_random_mix failed, a listed miss
PASS planted +plant=mix_order in link_random_mix, by its own check
PASS planted +plant=drop_request_open in link_drop_midtraffic, by its own check
PASS planted +plant=drop_request_open in link_drop_steady, by its own check
```

`make tb-icarus` passed 7 of 7 at aa55d89. `make tb-alone TB_ALONE_JOBS=4`
at 80f3693, whose bench inputs are those of aa55d89, passed in 19 min 39 s
with every verdict alone the same as in its shard:

```
link_drop_midtraffic            7      FAIL     FAIL     listed miss
link_drop_steady                3      PASS     PASS     ok
tb_alone: 92 tests, 0 failed
```

## Not run

`make tb-full` as a whole was not run. The waiver was shown failing on the
planted run's log and on edited copies of a drop test's log (an added
error, a watchdog FAIL line, an error count above the waived errors), and
accepting a log with only the waived errors. The other
listed misses (token_share_bytes, link_random_mix, link_random_mix_window)
are still waived as whole tests, and every other plant is still caught on
any ERROR line of its test.
