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
of 61 tests pass in Verilator in four shards, and token_share_bytes,
link_random_mix, link_drop_midtraffic and link_drop_steady fail as listed
misses. All 39 planted bench errors are caught, 7 of 7 tests pass in Icarus,
and the 26 model cases pass `make tb-models`. Lint, the ASIC synthesis, the
configuration unit benches and the planted-fault table pass. Both
translation models pass `make model-translation` and `make model-pipeline`
unchanged apart from comments (1,216,704 and 214,312 states).

inv_under_lookup_load took its invalidation busy bound from four walk slots
in four waves of 8 cycles. It now reads the slot count from CONFIG, so the
bound with six slots and three waves is 551 cycles instead of 559. The
longest busy time in its six rounds was 530 cycles.

The netlist smoke test passes its 6 steps on the synthesized netlist, whose
CONFIG reads 0x001B0D07, and the four-state run shows no unknown output pin
through the board reset and 20 domain resets.

## Not run

The other units of `make ooc`, four-seed place and route, line coverage and
the full-length tests were not run at this change. No top-level test yet
holds six walks at once.
