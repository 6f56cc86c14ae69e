# 44 Verdicts alone and in shards: three causes in the start state and two test preconditions

## Runs

The three tests whose verdict alone differed from their shard's at
a14db2d (inv_under_lookup_load, walks_inv_each_kind and link_burst_mix)
were run alone and in their shards (7, 9 and 0) from the Verilator build
of commit 824617b, whose bench and RTL are those of a14db2d. A local build
of the same bench with a pin and handshake logger, not committed, wrote
every change of the USB pins, the SDRAM commands, the RGMII control pins,
the tenant AR, AW and R handshakes and the core reset, with times from
the test's start, and a script found the first line at which a test's log
alone and in its shard differ. For inv_under_lookup_load the same logger
followed port 5's micro-TLB misses, fills and invalidations. `make tb-alone TB_ALONE_JOBS=3` then ran on
commits 046c857, 853f52b and 015714a.

## Causes and fixes

The first difference of all three tests lay 2,145 ns after the start, in
the board reset: the USB device toggled TXE# in the shard and not alone.
The device draws stalls at the percentages that test_begin sets to 10 only
after the board reset, so the first test of a process went through its
reset with no stalls and every later test with those that the test before
it left. The stalls moved the host's polls and so the USB timing of the
whole test. Commit fcf8e5f sets both percentages to zero in bench_clear.
The three tests then gave the same verdict and printed the same notes alone
as in their shards, but two of them failed in both.

inv_under_lookup_load failed on its own precondition. Port 5's log shows
first misses of engine 3's pages 0, 1 and 2 at 149, 194 and 231 us, so a
pass at 128-byte steps took about 160 us, and round 1 met the miss of page
2 1.7 us before inv_start:

```
230800 u5miss ctx 5 vpn 123459602 slot 1 write 0 valid 00000003
232540 u5inv kind 1 ctx 3 vpn 123456606 removed 00000000
232620 u5miss ctx 5 vpn 123459602 slot 0 write 1 valid 00000003
243000 u5miss ctx 5 vpn 123459602 slot 1 write 0 valid 00000003
244680 u5fill ctx 5 vpn 123459602 victim 2
```

The lookup sent at 230,820 ns was marked at inv_start and answered RETRY
at 242,900 ns, after the scan, as the specification's completion rule 4
requires, so port 5 moved 0 beats while busy. Commit
514fea0 steps engine 3 by 1 KB, so a pass of 16 bursts touches all four
pages, and every dwell also waits for that pass. The check on port 5 is
unchanged, and +plant=inv_hit_idle (engine 3 left stopped) is caught.

walks_inv_each_kind waited for six busy walks and then wrote INV_CMD
through the USB host, which takes microseconds; alone, one walk ended on
the way ("kind 1: 5 walks busy and 5 descriptor reads open at inv_start").
Commit 046c857 holds both channels' command handshakes until six walks
have had reads open for 3 us and releases them in the cycle loop that sees
inv_start. Every kind now starts with six walks and six reads open.

`make tb-alone` at 046c857 then showed link_drop_steady failing alone and
passing fifth in shard 3. Its log differed from 4.1 us on, in the peers'
first frames (RX_CTL at 4,111 and 4,113 ns alone, both at 4,112 in the
shard). The first test of a process asks for the peers' power-up at time 0,
and Verilator ran the peer's initial block, which cleared the request,
after it, so the peers ran on from time 0 with 10 us more drift. Icarus
runs the two blocks the other way round and kept the request. Commit
17f90ae clears the request by its declaration. The test then passed alone,
but link_drop_steady, link_drop_midtraffic, link_drop_all_missing and
link_drop_low_share still printed drain times 40 ns apart alone and in
their shards, with every logged pin equal up to the drop. The MAC's receive
clock divider, whose bit 3 the link detect follows, is never reset, so its
phase at a drop was the count of every receive edge since time 0. Commit
015714a sets both dividers to their initial value at each test's start,
and link_drop_steady then printed the same notes alone and in shard 3.
Rounding the peer's edges to whole picoseconds before adding the power-up
time was tried first and changed nothing, so it was not kept.

Commit 853f52b zeroes the count of link reply words in bench_clear, which
each link summary printed as a total since time 0.

## Verdicts

The verdicts that differed, or changed, are given in the following table.

| Test | 824617b alone | 824617b shard | 046c857 alone | 046c857 shard | 853f52b and 015714a, alone and shard |
|---|---|---|---|---|---|
| inv_under_lookup_load | FAIL | PASS | PASS | PASS | PASS |
| walks_inv_each_kind | FAIL | PASS | PASS | PASS | PASS |
| link_burst_mix | PASS | FAIL | PASS | PASS | PASS |
| link_drop_steady | not run | not run | FAIL | PASS | PASS |
| token_share_all_ports | not run | not run | PASS | PASS | PASS |

At 853f52b `make tb-alone` passed: 74 tests, 71 pass alone and in their
shards, and token_share_bytes, link_drop_midtraffic and link_random_mix
fail in both as listed misses. 69 of the 74 printed the same notes alone
and in their shards, once the absolute acceptance times that some notes
print are set aside; the other five differed at a link drop, by up to
40 ns in the drain time, or in pll_b_loss's replay time, which a note
prints from an absolute time. At 015714a `make tb-alone` gave the same
verdicts and passed (74 tests, 0 failed, in 1,466 s), and 73 of the 74
printed the same notes alone and in their shards, all but pll_b_loss's
absolute replay time. `make tb-alone-selftest` passes.

```
token_share_bytes               0      FAIL     FAIL     listed miss
link_drop_midtraffic            7      FAIL     FAIL     listed miss
link_random_mix                 9      FAIL     FAIL     listed miss
tb_alone: 74 tests, 0 failed
```

## Not met or not checked

The 40 ns by which bypass_ctx ended later after reg_access (run 37) was
not reproduced on the old build; after commit fcf8e5f the seven tests of the quick suite in one
process end at the same nanosecond and print the same notes as alone, so
the USB stalls are its likely cause. walks_inv_each_kind ran only at CI
length, and inv_under_lookup_load passed alone with `+full`. The
full-length suite, the planted runs other than those named above, the
Icarus suite and CI were not run. Known issue 22's walker share of
full_load_rates came from runs in which the first test's peers were not
powered up, and it was not measured again.
