# 33 Six concurrent walks

## Change

WALKS is now 6 as the default of `barbet_subsystem`, and neither top sets it.
The ASIC wrapper lost its own WALKS parameter, which had passed 4 down. The
configuration unit had never been given the subsystem's value, so CONFIG
reported its own default of 4 whatever the walker ran. The subsystem now
passes WALKS to it, and CONFIG reads 0x001B0D07. The walker and the
configuration unit keep a default of 6 so that their unit runs and the
out-of-context run see the count that is built.

No width in the walk path depended on four. Slot indices, read tags and the
entry, read and done selects are 4 bits over tables of 16, the walker queue
of each channel holds eight reads against at most six outstanding, and the
invalidation marks are kept per MSHR.

## Results

Synthesis (`make synth`, `make pack`) against release 1.0 (run 32) is given
in the following table.

| Figure | Four walks (run 32) | Six walks | Change |
|---|---|---|---|
| LUT4 equivalents, whole design | 67,917 | 67,969 | +52 |
| FF | 41,329 | 41,338 | +9 |
| EBR | 128 | 128 | 0 |
| Walker LUT4 equivalents, FF | 3,374, 2,410 | 3,428, 2,419 | +54, +9 |
| TRELLIS_COMB after packing | 73,780 (88%) | 73,832 (88%) | +52 |

The walker alone, out of context with `flow/synth_unit.tcl` and
`nextpnr-ecp5 --out-of-context --placer static --freq 67` as in `make ooc`,
is given in the following table. The four-walk figure comes from the same
flow with `-chparam WALKS 4`, run beside it on the shared machine.

| Walks | LUT4 | CCU2C | DPR16X4 | FF | Fmax | Target |
|---|---|---|---|---|---|---|
| 4 | 2,893 | 68 | 96 | 2,410 | 90.7 MHz | 66.7 MHz |
| 6 | 2,932 | 68 | 96 | 2,419 | 86.3 MHz | 66.7 MHz |

The walker unit bench passes with four and six slots in Icarus and
Verilator (`make unit-walker`), and its six-slot run reaches six descriptor
reads outstanding. The top-level suite gives the same result as run 32: 57
of 61 tests pass in Verilator, and token_share_bytes, link_random_mix,
link_drop_midtraffic and link_drop_steady fail as listed misses. Both
translation models pass `make model-translation` and `make model-pipeline`
unchanged apart from comments (1,216,704 and 214,312 states).

## Not run

The other units of `make ooc`, four-seed place and route, coverage, the
netlist smoke test and the four-state run were not run at this change.
