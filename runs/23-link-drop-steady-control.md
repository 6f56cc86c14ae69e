# 23 link_drop_steady without the drop: the byte check fails on its own

## Run

link_drop_steady holds every other port to 95% of its own delivered bytes
in any 100 us window across a link drop. The other link failed it at 0.922
and 0.917 at full length (commit 3554e79), while the engines and the
admitted-chunk share rule passed. The test now takes `+nodrop`, which runs
the same traffic and the same checks with the drop replaced by a wait of
the same length. Both runs are short, from one Verilator build of commit
952ada0:

```
build/tb/verilator/tb_top +test=link_drop_steady
build/tb/verilator/tb_top +test=link_drop_steady +nodrop
```

## Result

| Window after the drop point | With the drop | Without the drop |
|---|---|---|
| Port 1 bytes, link 0 point | 0.943 (fails) | 0.848 (fails) |
| Port 0 bytes, link 1 point | 0.968 | 0.959 |
| Lowest engine bytes | 0.971 | 0.942 (fails, port 2) |
| Admitted chunks of any port, worst share error | 1.0% | 1.3% |

The traffic is identical up to the drop point, so the 100 us before is the
same in both runs (17,056 bytes on port 1). Without any drop, the surviving
link's bytes fall further than with it, and an engine falls below 95% as
well.

## Cause

A link's bytes at its tenant port are not a steady measure of its service.
A 1 KB WRITE's data enters the port's write buffer in about 2.6 us, ahead of
admission, because the port takes the burst once all of it fits, and the
chunks are then admitted over about 6.4 us at the link's share. READ data
returns in whole bursts. The bytes of a 100 us window therefore differ from
the admitted chunks by the change in W data held ahead and R data held
behind, each up to about 1.5 KB, or 9% of a window of about 16 KB. The
admitted chunks of every port stay within 1.3% of the share rule in the
same windows. The drop raises the surviving link's admitted chunks (from about 25
to 30 to 33 per 10 us), so it does not cause the dip.

Further runs were made on a probe copy of the bench that is not committed.
It took the traffic generator's seed from a plusarg and ran 1,000 us before
the drop point. Over eight more generator seeds, the figure with the drop
was at or above the figure without it in 18 of 18 comparisons. In the long
run without a drop, the byte rule applied at 800 positions gave a median of
0.91 and a lowest of 0.79 for a link, and 79 to 82% of the positions were
under 0.95. The admitted chunks at the same positions had a median of 0.992.

## What follows

link_drop_steady stays a listed miss. Its byte rule cannot be met by a
port that carries 1 KB operations, with or without a drop. The check is
kept as it is, because the rule on delivered bytes is the one the test was
written to. link_drop_midtraffic has the same weakness under random
operations. No RTL change follows from this run. The engines' byte figures
without a drop (0.942 to 0.970) also sit close to the limit.
