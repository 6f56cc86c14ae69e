# 53 CI time: a job server that Verilator joined, and the order of the chains

## Runs

Each run is `.ci/run` on a fresh clone of the commit with an empty HOME
on this machine (15 cores). Span is from the first to the last step's end,
read from the step logs' times; processor time is the sum that
`run_steps.py` reports from commit b6a3249 on.

| Commit | Change | Span | Testbench build | tb-verilator | Processor time |
|---|---|---|---|---|---|
| 8366d5b | none (the failed CI commit, run again) | 25 min 48 s | 836 s | 1,542 s | not recorded |
| 1af2930 | `--build-jobs 6`; shards and planted sets side by side | 22 min 40 s | 945 s | 1,354 s | not recorded |
| b6a3249 | every chain but tb-verilator at niceness 10 | 20 min 40 s | 816 s | 1,234 s | 10,141 s |
| d3e93ca | Verilator built without MAKEFLAGS | 19 min 33 s | 265 s | 719 s | 10,982 s |
| dcf90d4 | flow plants side by side, cosim-builds, co-simulation chain at niceness 0, 12 planted runs at a time | 16 min 39 s (`time` of `.ci/run`) | 292 s | 775 s | 11,678 s |

## Cause

Raising `--build-jobs` from 2 to 6 and giving the testbench chain the
processor did not shorten its build. Two builds of the testbench side by
side under `make -j 2` took 13 min 17 s on an idle machine with 26 minutes
of processor time, two compilers at a time. The process list showed
Verilator's make started without `-j` (`make -C build/tb/verilator -f
Vtb_top.mk`), so with the calling make's job server in MAKEFLAGS both builds
shared its two job slots. Alone, without a job server, one build took 4 min 39
s. With `MAKEFLAGS=` on the Verilator command line one build under
`make -j 2` took 258 s with six compilers.

After that fix the testbench chain ended at 12 minutes and the co-simulation
chain, at niceness 10, last at 19.6 minutes: its ten flow plants ran one
after another (about 3.5 minutes) after a second full co-simulation build
for the planted bridge, and the 96 planted testbench runs, all started at
once, left each single-threaded step a small part of a core.

## Result

At dcf90d4 `.ci/run` took 16 min 39 s, within the aim of 20. The last step
to end was `unit`, at niceness 10, 998 s. The total processor time grew by
about a tenth over the runs, from the parallel builds and runs; it was not
examined further.
