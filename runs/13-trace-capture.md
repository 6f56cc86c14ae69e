# 13 Trace capture with record sources, out of context

## Cause

The trace unit took records from the ports only, counted cycles with lost
records rather than records, and had no way to order records more than
65,536 cycles apart. The rebuilt unit registers eleven sources (eight ports,
walk start, fill, invalidation), selects one per cycle round robin, counts
every record it loses together with the ports' tr_lost, writes time marks
with the upper bits of a 48-bit cycle count, copies an entry whole on a
TRACE_DATA0 read and reads an entry again when the read met its write. The
unit is now in `OOC_UNITS`.

## Out of context

`flow/synth_unit.tcl` and `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static --freq 67`, seed 1, with the same commands
as `make ooc` but for this unit alone. "Before" is `barbet_trace.v` of commit
2f1a616, "after" the unit of this change. Figures from `scripts/pnr_report.py
--ooc` and the Yosys cell statistics:

| Unit | LUT4 | CCU2C | LUT4 equivalent | FF | EBR | Fmax clk | Fmax cfg_clk | Met |
|---|---|---|---|---|---|---|---|---|
| barbet_trace before | 2,059 | 606 | 3,271 | 1,423 | 32 | 109.5 MHz | 107.0 MHz | yes |
| barbet_trace after | 2,449 | 653 | 3,755 | 2,266 | 32 | 110.6 MHz | 107.1 MHz | yes |

The target is 66.7 MHz for both clocks. The estimate for trace and counters
is 2,500 LUTs and 32 EBRs, and the unit is 50% above it in LUT4 equivalents.
The 32 per-port counters of 32 bits alone take 512 CCU2C, or 1,024 LUT4
equivalents, by count of their carry chains. The FF rise is mostly the
source registers (592 bits) and the held record with its time.

The critical path of the core clock runs from the capture state through the
write decision to the write enables of the 32 EBRs, whose fanout takes 2.1 ns
of routing:

```
Info:   clk-to-q  0.40  0.40 Source stopped_TRELLIS_FF_Q.Q
Info:    routing  2.14  8.91 Net trace_mem.0.9_WEA[0]
Info:      setup  0.13  9.04 Source trace_mem.0.4.WEA
```

## Other units and what was not run

Unit inputs are unconstrained out of context, so the paths from the ports,
walker and configuration unit into the source registers are not timed here.
The walker with its record outputs, timed the same way, reached 92.6 MHz with
4,536 LUT4, 68 CCU2C, 96 TRELLIS_DPR16X4 and 2,410 FF (run 04 had 91.1 MHz
and 2,324 FF). The configuration unit is not an out-of-context unit and was
not timed. The whole design was not synthesized or routed with the new unit.
