# 18 Register file and trace unit area

## Cause

The whole design packs 91% of the logic cells and does not route in
reasonable time (run 15). The register files and fault queue were 1,726 LUT4
equivalents and 4,339 FF against an estimate of 900 LUTs, and the trace unit
3,755 LUT4 equivalents against 2,500. Each unit was synthesized out of context
with `flow/synth_unit.tcl` and its netlist split into cones, each
combinational cell being charged to the flops, RAMs and outputs it feeds (a
cell that feeds several is shared between them). The large cones are given in
the following table, in LUT4 equivalents (LUT4 + 2 x CCU2C + 4 x
TRELLIS_DPR16X4).

| Unit | Cone | LUT4 equivalent | FF |
|---|---|---|---|
| config | context root and windows, 16 x 5 x 36 bits in flops | 197 | 2,880 |
| config | fault record multiplexer and 32 x 75 LUT RAM with its bank multiplexer | 738 | 78 |
| config | register read-back multiplexer | 301 | 32 |
| config | stream table, context enable and bypass | 103 | 896 |
| trace | 32 counters of 32 bits and 8 of 16 bits, with their read multiplexer | 1,740 | 1,152 |
| trace | record selection over eleven sources | 433 | 56 |
| trace | register read, trace buffer bank multiplexer and entry copy | 476 | 145 |

The context root and window fields were read only by the walker, which
selected one context a cycle through a sixteen-way multiplexer of 120 bits and
an OR per context for the fields beyond DRAM. The walker's own cell count
therefore fell with this change too. The 32 wrapping counters took 512 CCU2C
and a 48-way read multiplexer of 32 bits.

## Fix

The root and window page numbers moved to LUT RAM in the configuration unit,
two RAMs per field (one per register word), read asynchronously at the index
that the walker drives (`ctx_select`, its `e1_ctx`). The walker sees each
field in the same cycle as before and computes the beyond-DRAM flags from the
one context it reads. The reset sweep that already cleared the read-back RAM
writes the context RAMs to zero, and no walk can start during the sweep
because every context is disabled and the bus is held. The stream table and
the context enable and bypass bits stay in flops, because all eight ports
compare every stream entry and read the enable and bypass of their matched
context in every cycle.

The fault queue moved to block RAM (three EBRs, 75 bits wide). A read of the
entry being written happens only when the queue is empty, where head valid is
low, so the RAM needs no collision logic. The port record is now picked
one-hot and selected with an AND-OR. The read-back RAM also holds INV_VA_LO,
INV_VA_HI, CHAN_CTRL, PORT_CTRL and PORT_WEIGHT, and the sweep writes 16 to
each PORT_WEIGHT word, which removes them from the read multiplexer.

In the trace unit each of the 32 wrapping counters keeps a 6-bit low part in
flops and the rest in a 32 x 32 LUT RAM. Each core cycle one counter in turn
has its low part added into the RAM. A host read of a counter takes that
cycle for the counter it reads, so the sum it registers is the whole count at
the same edge as before. A host read takes at most two core cycles in eight,
so a low part gains at most 45 between two turns. A known bit per counter
stands for the RAM word until its first write after reset. CNT_LOST saturates
and stays in flops. The record selection, time marks, drop count and trigger
logic are unchanged.

## Figures

Out of context, `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --out-of-context --placer static --freq 67`, seeds 1 and 2
side by side. "Before" is commit 4bdbd6e. TRELLIS_COMB is nextpnr's count,
which charges each TRELLIS_DPR16X4 with the logic cells of its slices, so it
moves less than the LUT4 equivalents where LUT RAM was added.

| Unit | Version | LUT4 | CCU2C | DPR16X4 | LUT4 equivalent | FF | EBR | TRELLIS_COMB | Fmax seed 1 / 2 |
|---|---|---|---|---|---|---|---|---|---|
| barbet_config | before | 1,530 | 22 | 38 | 1,726 | 4,339 | 1 | 1,824 | cfg_clk 97.8 / 94.6 MHz |
| barbet_config | after | 1,084 | 30 | 45 | 1,324 | 1,388 | 4 | 1,444 | cfg_clk 124.9 / 124.6 MHz |
| barbet_trace | before | 2,449 | 653 | 0 | 3,755 | 2,266 | 32 | 3,949 | clk 110.5 / 98.2, cfg_clk 105.5 / 111.4 MHz |
| barbet_trace | after | 1,964 | 256 | 16 | 2,540 | 1,471 | 32 | 2,774 | clk 104.3 / 103.7, cfg_clk 96.5 / 98.6 MHz |
| barbet_walker | before | 4,536 | 68 | 96 | 5,056 | 2,410 | 0 | 5,290 | clk 88.4 / 88.8 MHz |
| barbet_walker | after | 2,887 | 68 | 96 | 3,407 | 2,410 | 0 | 3,641 | clk 92.6 / 94.4 MHz |

The configuration unit's core clock carries only the pulse and trace-record
flops and reached 501.8 and 502.3 MHz. Every clock meets the 66.7 MHz target
on both seeds. The trace unit's configuration clock fell from 105.5 and 111.4
MHz to 96.5 and 98.6 MHz, because the counter read now passes through the
LUT RAM and the adder. The FF column of the cone tables counts register bits. The cones after the change are given in the following table.

| Unit | Cone | LUT4 equivalent | FF |
|---|---|---|---|
| config | context root and windows, 45 TRELLIS_DPR16X4 | 232 | 0 |
| config | fault record multiplexer (RAM in EBR) | 396 | 2 |
| config | register read-back multiplexer | 214 | 32 |
| config | stream table, context enable and bypass | 101 | 896 |
| trace | counters | 616 | 357 |
| trace | record selection over eleven sources | 430 | 56 |
| trace | register read, trace buffer bank multiplexer and entry copy | 392 | 123 |

The critical paths after the change, seed 1:

```
config cfg_clk  fq_last -> fault record multiplexer -> fq_mem.0.0.DIA1     8.00 ns
trace  clk      count_turn -> low part and RAM read -> count_high WD       9.59 ns
trace  cfg_clk  access_addr -> counter index -> adder -> counter_word     10.37 ns
trace  cfg_clk -> clk  access_addr -> count_high WD                       10.24 ns
```

On the FPGA the configuration clock is the core clock with an enable, so the
last path is a path of the core clock.

## Tests

The trace bench passed in Icarus after the counter change, the configuration
bench in Icarus after each configuration step, and all eight runs of `make
unit-config` (both benches in Icarus and Verilator, each with the FPGA and
the ASIC cells) after the read-back step and again on the final files. The
walker bench (`make unit-walker`, four and six slots, Icarus and Verilator)
passed after the walker change.

The configuration bench now reads every context's fields at the walker index
after writing them, after the core reset and after a second core reset. It
failed with the sweep's writes to the context RAMs removed, and with the
PORT_WEIGHT reset value left out of the sweep. The trace bench has a new test
that raises every counter event in every cycle while the host reads counters
back to back, which is the longest wait of a low part for its turn, and then
checks every counter. The trace bench failed with the host read's turn taken
away from it, and the new test failed with a 5-bit low part.

`make tb-verilator` passed 46 of 51 tests. The five that failed are the
listed misses token_share_bytes, link_drop_midtraffic, trace_force,
trace_live_readback and trace_wrap, with the failures that the README gives
for them. The 14 planted bench errors were caught, and `make tb-models`
passed 19 of 19 cases. `make lint-fpga lint-asic asic-synth` passed.
`make four-state` passed with no unknown bit on its 49 pins, although the
context RAMs hold unknown values in Icarus until the sweep after reset has
written them.

## Not checked

The top-level shards ran on the RTL before two edits that changed only
comments. The planted bench errors, the model cases, the unit benches, the
four-state check, the lint and the ASIC synthesis ran on the final files.
The whole design was not synthesized or placed, so the figures are out of
context only, and the EBR total rises from 113 to 116 with the fault queue.
The configuration unit now uses four EBRs (the read-back RAM and three for
the fault queue) against its estimate of two. The netlist smoke test, which
would exercise the fault queue's EBR mapping, was not run, and neither was
line coverage. The low part's bound of 45 rests on the bus timing of the host
read, which the full-rate test exercises with the unit bench's back-to-back
accesses but no assertion watches.
