# barbet-iommu

FPGA prototype of the Barbet per-tenant memory translation and protection
subsystem on an LFE5U-85F-8BG756C. Eight tenant AXI4 ports are translated
through four-level page tables, checked against per-context windows and
permissions, and sent to two SDR SDRAM channels. The subsystem RTL in
`rtl/subsystem/` builds unchanged for the ASIC; only the cell set and the
wrapper differ.

## Test command

```
make ci
```

`.ci/run` installs what is missing and runs this command. It lints both
targets, synthesizes the ASIC wrapper generically, checks the pin plan, runs
the unit benches and the top-level testbench in Verilator and Icarus,
synthesizes and packs the FPGA design, and runs the planted-fault check.

## Other targets

| Target | What it does |
|---|---|
| `make model` | Runs the Murphi protocol models (needs the `rumur` package) |
| `make ooc` | Out-of-context place and route of the port front end, L2 TLB, walker and crossbar |
| `make pnr` | Full place and route, four seeds side by side |
| `make release` | Every full-size result from a clean checkout |

## Status

The status below is updated with every landing.

| Item | State |
|---|---|
| Documents | open |
| Protocol models | open |
| Subsystem RTL | open |
| Shell and top level | open |
| Top-level testbench | open |
| Synthesis and pack | open |
| Place and route | open |

## Known issues

None recorded yet.
