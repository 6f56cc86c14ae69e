# 40 Release 2.0 attempt at commit 6aa7a17: CI failed on walks_channel_reset, run stopped

## Run

`make release` from a clean clone of commit 6aa7a17, started 21:27, with
the six walks, the stream tables, the executor's early fetch, the new tests
and the slice D floorplan of run 39.

## Result

| Step | Result |
|---|---|
| ci | 19 of 20 steps passed; tb-verilator failed on walks_channel_reset, which is not a listed miss |
| synth | 65,331 LUT4 equivalents, 41,501 FF, 136 EBR, as in run 38 |
| ooc | passed |
| pnr | all four seeds through both strict legaliser steps by 21:58 |
| others | stopped at 21:58 with the run |

In its shard, walks_channel_reset printed "channel 0 never went down with 6
walks reading" after its eight tries; every other failure of the suite was
a listed miss (token_share_bytes, link_burst_mix, link_drop_steady,
link_drop_midtraffic, link_random_mix).

## Cause and fix

The test waited until six walks had reads open and then wrote the channel
reset through the USB host path, which takes several microseconds, longer
than a descriptor read, so the count of open reads when the channel went
down depended on the bench's timing, which the stream tables and the common
start state of every test had moved. Commit a14db2d holds the channel's
command handshake low on both sides until six walks have waited on it for
3 us, and releases it once the channel is down; run alone the test then met
six walks and six open reads on its first try on each channel. The run was
stopped, since the netlist of the fixed commit is the same, and `make
release` was started again at a14db2d (run 41).
