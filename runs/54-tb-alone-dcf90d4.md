# 54 Every CI test alone and in its shard, with the tests of release 2.1

## Run

`make tb-alone TB_ALONE_JOBS=12` on the Verilator build of commit dcf90d4
(a clean clone, after its `.ci/run` of run 53): the CI suite of 92 tests in
its twelve shards, then each test alone in a process of its own. 7 min 33 s
of wall time, 81 minutes of processor time. The last run was run 44's at
015714a, before the sixteen tests of release 2.1 (irq_*, host_*,
descriptor_rewrite_*, link_sequence_wrap and link_random_mix_window).

## Result

```
token_share_bytes               0      FAIL     FAIL     listed miss
link_drop_midtraffic            7      FAIL     FAIL     listed miss
link_random_mix                 9      FAIL     FAIL     listed miss
link_sequence_wrap              6      PASS     PASS     ok
link_random_mix_window          7      PASS     PASS     ok
tb_alone: 92 tests, 0 failed
```

Every test gave the same verdict alone as in its shard: 89 pass both ways,
and the three listed misses of the CI suite fail both ways. The notes that
each test prints (rates, waits) were not compared between the two runs.
