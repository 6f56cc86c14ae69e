# 34 link_burst_mix with the peer's window at 16 KB

## Run

link_burst_mix failed at full length in bursts of twelve, with both links
just below 100 MB/s. The peer's replay window was 8 KB, half the FPGA's, and
was taken to hold the eighth WRITE of each burst while the burst's READs
waited for their acknowledge. The window is now 16 KB and 32 frames at both
ends, and the peer counts each wait of a new frame that its window keeps
back, with the longest. Each figure below is from the test run alone in
Verilator:

```
build/tb/verilator/tb_top +test=link_burst_mix +full
build/tb/verilator/tb_top +test=link_burst_mix
```

The 8 KB rows come from commit 7024612 and, at full length, from a copy
of this commit's bench with the window at 8 KB, which gave the same rates
and the window figures. A second copy, not committed, printed the queue, send and reply
times of every operation at full length, from which the burst times below
are taken.

## Result

The rates are MB/s to the FPGA (writes) and from it (reads).

| Case | Window | Link 0 | Link 1 | Window held |
|---|---|---|---|---|
| Bursts of 8, full length | 8 KB | 100.6 / 100.6 | 101.7 / 100.6 | never |
| Bursts of 8, full length | 16 KB | 100.6 / 100.6 | 101.7 / 100.6 | never |
| Bursts of 12, full length | 8 KB | 99.8 / 99.7 (fails) | 99.8 / 99.8 (fails) | 4 and 7 waits, 8.1 and 10.5 us in all, longest 2.86 us |
| Bursts of 12, full length | 16 KB | 99.9 / 99.8 (fails) | 100.0 / 100.0 | never |
| Bursts of 8, CI length | 8 and 16 KB | 103.0 / 103.4 | 109.5 / 102.9 | never with 16 KB, not probed with 8 KB |
| Bursts of 12, CI length | 8 and 16 KB | 100.1 / 100.0 | 100.1 / 100.0 | never with 16 KB, not probed with 8 KB |

In every case the reply room and the credit held no frame. The lowest credit
was 760 words in bursts of eight and 632 in bursts of twelve.

```
bursts of 12 over 10 periods of 122.88 us, link 0: 99.9 MB/s to the FPGA (writes), 99.8 MB/s from it (reads)
bursts of 12, link 0: reply room held 0.0 us, credit held 0.0 us, 0 waits for credit, lowest credit 632 words, over 1351.7 us
bursts of 12, link 0: window held 0.0 us in 0 waits, longest 0.00 us
```

## Cause

The window did hold WRITEs, but for less than the earlier probes found, and
removing it moved the rates by 0.1 to 0.2 MB/s. With 16 KB every burst of
twelve ends 119.7 to 121.9 us after it starts, 1.0 to 3.2 us inside its
122.88 us period, so the links keep up. The replies of a burst leave back to
back once its first READ has executed, and the first READ takes 7.1 to
10.3 us from the start of the burst to the start of its reply. The last READ
reply therefore falls 110.6 to 113.8 us after the start. The test takes the
rate between the last replies of the first and the last burst, ten periods
apart, so this spread moves it by about 0.26% either way. On link 0 the
first burst of twelve had the shortest first READ of the run (110.6 us to
its last READ reply, against 111.3 us in most bursts and 113.6 us in the
last), and its rate falls just below 100.

## What follows

The peer's window stays at 16 KB, and the specification derives the window
and the burst time (section 9.7). link_burst_mix stays a listed miss, since
it fails at full length on link 0. link_full_rate (109.9/109.9 and
110.2/109.8 MB/s) and link_random_mix (a listed miss, 112.0/110.8 and
54.7/109.8 MB/s) gave the same figures at full length with either window,
link_credit_ignored passes at full length with 16 KB, and the 26 model
cases pass (`make tb-models`).
