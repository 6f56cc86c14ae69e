# Place-and-route report cases

Inputs for `make pnr-report-selftest`. Every seed meets every clock in its
report, and the logs are short excerpts in the format of nextpnr-ecp5. The
hold reading that `scripts/pnr_report.py` must give each seed is listed in
the following table, and the report must fail because the committed seed 1
is not met.

| Seed | Log | Hold reading |
|---|---|---|
| 1 | three hold violations with their three path reports | 3 violations |
| 2 | routing completed, no timing report after it | no hold figure |
| 3 | complete post-route timing report, no hold line | 0 violations |
| 4 | a count of 12 with three path reports | no hold figure |

Seed 3 also has post-route crossing lines within the bound, so that it
meets every figure. The crossing check (`--crossings`) reads the cases in the
following table, each a copy of seed 3's log with one change.

| Log | Change | Crossing reading |
|---|---|---|
| crossings_met.log | none | every crossing within one period of its faster clock, and a pin path listed apart |
| crossings_long.log | core to sdram at 10.40 ns against 10.0 | fails on that pair |
| crossings_unknown.log | a clock that no domain matches | no crossing figure |
| crossings_none.log | no crossing line | no crossing figure |
| crossings_unparsed.log | a crossing line in another format | no crossing figure |

`io_figures_seed1.json` was written by `flow/routed_io.py` (`make
io-budget`) from the routed design of seed 1 of run 24, at commit 7815ab1.
`scripts/io_budget.py` must read its SDRAM input hold of 0.40 ns as within
the assumed 0.5 ns, and fail with `io_budget_tight.txt`, which sets that
assumed figure to 0.30 ns.
