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
