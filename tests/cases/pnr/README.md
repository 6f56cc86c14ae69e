# Place-and-route report cases

Inputs for `make pnr-report-selftest`. Both seeds meet every clock in their
reports. Seed 1's log carries nextpnr's hold violation line and seed 2's log
has no hold figure, so `scripts/pnr_report.py` must report 3 hold violations
for seed 1, no hold figures for seed 2, and fail.
