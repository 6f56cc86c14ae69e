# 10 Hold in nextpnr-ecp5, a CI check, and the hold figure of run 09

## Cause

Runs 06, 08 and 09 gave hold no figure, because nextpnr-ecp5 prints a hold
line only when there are violations and a log without one was not read as
a pass. The installed tool reports `nextpnr-0.11.1` and no commit. Its
source was read at YosysHQ/nextpnr commit a0356aa0 for
`common/kernel/timing.cc` and `timing_log.cc`, 86106cb4 for `context.cc`,
f99346ba for `command.cc` and d2a489d5 for `report.cc`, and in the stored
`ecp5/arch.cc` and `ecp5/globals.cc`, whose commit the copy does not name.
The binary carries the message formats and options read there, and the
check below prints the path segments that this code builds.

## What the tool checks

The source gives the following behaviour, by function.

| Function | Behaviour |
|---|---|
| `timing_analysis()` | Every analysis runs with `setup_only` false and `with_clock_skew` true, and no option changes either. |
| `TimingAnalyser::walk_forward()`, `walk_backward()` | The minimum arrival uses the minimum clock-to-Q and cell delays. The routed delays to the launch and capture clock pins are added because `with_clock_skew` is set. |
| `TimingAnalyser::get_min_delay_violations()` | Every register input of every clock domain is checked against each launch domain that is the same clock or related to it, and asynchronous starts are skipped. A hold slack of zero or less is a violation. |
| `Context::getNetinfoRouteDelay()` | A net on the ECP5 global network has no delay. Any other route is the sum of its pips' maximum delays, so its minimum delay equals its maximum. |
| `TimingAnalyser::identify_related_domains()` | Two clocks are related only through one common driver reached through combinational cells, with cell delays and no routing. |
| `Arch::getPortTimingClass()` | EHXPLLL ports are ignored, so every PLL output is a clock of its own, unrelated to the others. |
| `log_crit_paths()` | `N Hold/min time violations` and at most ten paths are printed, as errors (warnings with `--timing-allow-fail`), only when N is not zero and paths are asked for. Router1 asks for them after routing. |
| `Context::writeJsonReport()` | The JSON report carries no hold data. |
| `CommandHandler::executeMain()` | A hold error makes nextpnr exit with 1, which `make pnr` does not use. |

A log that holds the complete post-route timing report and no hold line
therefore means zero violations in nextpnr's model. `scripts/pnr_report.py`
now reads it that way. It gives no figure when routing did not complete,
when the critical path or Fmax report after routing is missing, when the
run did not finish, or when the count and the printed paths disagree.

## CI check

`make hold-check` synthesizes `tests/cases/hold/hold_late_clock.v` twice
and places and routes it on the LFE5U-85F, CABGA756, with `--placer static
--seed 1`. With `GATED=1` the 512 capture flops are clocked through a LUT
whose output carries `noglobal`, so their clock is routed in fabric. With
`GATED=0` they share the launch flops' global clock. The target takes 48 s.

| Case | Capture clock | nextpnr exit | Hold violations | Worst hold slack |
|---|---|---|---|---|
| `GATED=1` | LUT, fabric routing | 1 | 512 | -2.29 ns |
| `GATED=0` | global network | 0 | 0 | none reported |

```
Info: 512 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge $glbnet$clk$TRELLIS_IO_IN' -> 'posedge g_gated.clk_late':
Info: clk-to-clk  0.18  0.18 Net  (56,52) -> (56,53)
Info:   clk-skew -3.08 -2.90 Net  (56,52) -> (56,53)
Info:   clk-to-q  0.33 -2.57 Source launch_TRELLIS_FF_Q_261.Q
Info:    routing  0.52 -2.06 Net launch[259] (56,52) -> (56,53)
Info:       hold -0.23 -2.29 Source capture_TRELLIS_FF_Q_257.M
```

The target fails if nextpnr exits 0 on the gated case, if the report does
not count its violations, or if the global case is not read as zero. Run
against the global case in place of the gated one, both negated steps
fail. `make pnr-report-selftest` now also holds a complete log without a
hold line (read as 0) and a count that its paths do not match (no figure).

## Run 09 read again

`scripts/pnr_report.py` on the four logs of commit 93c74d7 gives the
following hold figures. The clock figures are those of run 09.

| Seed | Before | After |
|---|---|---|
| 1 | no figure, not met | 0 violations |
| 2 | no figure, not met | 0 violations |
| 3 | no figure, not met | 0 violations |
| 4 | no figure, not met | 0 violations |

```
committed seed 1: met; other seeds met: 2, 3, 4
```

## Not checked

The figure is nextpnr's model, which leaves out the following.

- Every clocked cell of the design is on one of the eight global nets, so
  all same-clock hold checks use zero skew. The skew of the global tree is
  not modelled.
- Minimum routing delays are the maximum pip delays, which is optimistic
  for hold.
- Crossings between PLL outputs are unrelated to nextpnr and get neither a
  setup nor a hold check. Between `eth_tx_clk` and `eth_tx90_clk`, the
  worst path reported runs from a transmit reset synchronizer into the
  RGMII TXC output register (2.80 to 3.83 ns over the four seeds).
- For two related clocks `compute_slack()` and `get_min_delay_violations()`
  add the clock-to-clock delay (capture minus launch) to the hold slack and
  subtract it from the setup slack, which is the opposite of a late capture
  clock's effect. A four-LUT clock chain showed `clk-to-clk 0.72` added to
  its setup path. The design has no related clocks, so this does not change
  its figure.
- Paths from input pins are asynchronous to nextpnr and are not hold checked.
