# 57 Release attempt at 2b9148d: link_write_fetch broken by a second force

## Run

`make release` from a clean clone of commit 2b9148d, with an empty HOME,
started at 12:00. Its CI step failed after 825 s of `tb-verilator`, the
other 30 steps passing, and the run was stopped before any later step
ended, because the same bench error would also have failed the full-length
tests and coverage.

```
FAIL tb-verilator             824.5 s  cpu  7649.8 s  build/ci/tb-verilator.log exit 2
2022725.0 ns  FAIL link_write_fetch (5 errors)
tb: link_write_fetch failed, see build/tb/verilator_1.log
```

link_write_fetch reported two operations of link 0 unfinished after
400 us, one W hold for 20 WRITEs and port 0 with a request still open.

## Cause

decerr_link_record drives port 0's tenant inputs by force, s_wvalid
included, and link_write_fetch holds the same net by force with an
expression of the link's m_wvalid. In Verilator only one force statement
per net works, as the model cases' channel holds already record; with two,
the W hold of link_write_fetch no longer followed the link. The tests were
run alone and in the shards that held the new tests before the merge, but
not in the whole suite on the merged bench, so CI's first sight of the
pair was this run.

## Fix

Commit 6544d28 drives port 0's s_wvalid through one force statement, which
selects the record test's value while that test holds the port and the
W hold's expression otherwise. On the rebuilt bench link_write_fetch,
decerr_link_record and decerr_decouple_record pass alone, and the
fetch_hold_one_end plant still fails link_write_fetch. The whole suite and
the release then ran at the fixed commit (run 58).

No other net is forced by two statements apart from those that were
already so before this change (the USB output enable, link 1's transmit
data and three crossbar and configuration nets of the design plants).
