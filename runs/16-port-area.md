# 16 Port front end area, second pass

## Cause

At commit 4bdbd6e the port front end is 4,529 LUT4 equivalents out of
context (LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4) and 4,494 a copy in the
whole design, against 2,200 planned. Its eight copies are the largest part of
the 91% fill that stalls the router in run 15.

## Where the LUTs go

`barbet_port` was synthesized as `make ooc` does (`flow/synth_unit.tcl`,
`synth_ecp5 -nowidelut`), and once more with `-noflatten` to split it by
submodule. A walk of the flat netlist, kept in the build folder and not
committed, follows each LUT to the flops, LUT RAM and outputs that it feeds
and shares a LUT evenly among the cones that it reaches. The following table
gives the LUT4 equivalents and flops of each cone before and after this pass.

| Cone | LUT4 eq. before | FF before | LUT4 eq. after | FF after |
|---|---|---|---|---|
| Micro-TLB compare and entries | 954 | 806 | 925 | 805 |
| Micro-TLB pick and result | 49 | 107 | 50 | 108 |
| Stream match and request checks | 647 | 52 | 546 | 52 |
| L2 lookups | 178 | 286 | 177 | 286 |
| Buffer rings and fit checks | 333 | 172 | 224 | 140 |
| Acceptance and slot setup | 174 | 92 | 183 | 93 |
| Write order and response order | 281 | 200 | 293 | 200 |
| Slot state and flags | 750 | 289 | 755 | 289 |
| Translation issue | 108 | 51 | 108 | 51 |
| Chunk issue | 228 | 92 | 221 | 92 |
| Chunk done flags | 106 | 24 | 107 | 24 |
| Write data | 97 | 38 | 96 | 38 |
| Read data | 243 | 136 | 236 | 136 |
| Write response | 68 | 15 | 66 | 15 |
| Fault records | 115 | 79 | 116 | 79 |
| Trace records | 173 | 137 | 172 | 137 |
| Events and status | 20 | 6 | 20 | 6 |
| Total | 4,525 | 2,582 | 4,295 | 2,551 |

The 32 micro-TLB compares and the 32 stream match entries are a third of the
port. Each micro-TLB entry needs ten kept two-bit compares and the logic that
combines them with the entry's flags, and each stream match entry took 13
LUTs. The state of the eight burst slots, with its fault sources and index
decodes, is the next largest cone.

## Fix

Four changes were kept.

1. The micro-TLB forms one match vector for lookups and invalidations. The
   invalidation kind is decoded once into skip signals, so each entry no
   longer builds a second vector and a kind multiplexer.
2. The release flags of each buffer ring were 16 flops set by a release and
   cleared by the reclaim, each with its own decode. They are now a 16 x 1
   LUT RAM of lap bits written once per release. The ring tags carry their
   lap bit, and a tag has been released when the bit stored under it equals
   the head's lap bit. The sweep after reset and clear writes the opposite
   lap bit into every entry and holds the reclaim until it ends. Each ring
   went from 131 to 74 LUT4 equivalents.
3. Each stream match entry chains its eight AxUSER bits in kept nets, one
   masked bit and the running result per LUT, starting from the valid and
   port bits. An entry takes 10 LUTs instead of 13, and the submodule went
   from 590 to 494 LUTs.
4. The page, ID and chunk count compares against every slot, and the tag
   check of the picked micro-TLB entry, use kept two-bit compares.

Four other changes made the port larger and were dropped. They are listed in
the following table, each measured against the version it was applied to.

| Change | LUT4 | DPR16X4 | FF |
|---|---|---|---|
| One-hot slot state | +13 (+92 in the top module alone) | 0 | +40 |
| Fault type and level kept per slot in place of the source and walk fault | +17 | -1 | -56 |
| One-hot micro-TLB victim pointer | +34 | 0 | +32 |
| One-hot slot selects in the slot update | +12 | 0 | 0 |

Two other codings of the binary slot state gave -8 and -27 LUT4 with no
change in function, so differences under about 30 LUT4 are taken as the
mapper's noise.

## Figures

The following table gives each step out of context with the flow of `make
ooc`.

| Version | LUT4 | CCU2C | DPR16X4 | LUT4 eq. | FF | EBR |
|---|---|---|---|---|---|---|
| Commit 4bdbd6e | 3,945 | 130 | 81 | 4,529 | 2,582 | 4 |
| Shared micro-TLB vector, ring lap bits | 3,827 | 121 | 84 | 4,405 | 2,551 | 4 |
| Chained stream match | 3,735 | 121 | 84 | 4,313 | 2,551 | 4 |
| Kept slot compares (final) | 3,717 | 121 | 84 | 4,295 | 2,551 | 4 |

By submodule (`-noflatten`), the final version has the stream match at 494
LUT4 equivalents (590 before), the micro-TLB at 969 (999), the lookups at 271
(271), each ring at 74 (131) and the top module at 2,413 (2,452).

Both versions were placed and routed with `nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --out-of-context --placer static --freq 67`, seeds 1 and 2
side by side, with the results in the following table.

| Version | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|
| Commit 4bdbd6e | 4,841 | 2,582 | 81 | 98.47 MHz | 97.89 MHz |
| Final | 4,601 | 2,551 | 84 | 106.18 MHz | 100.93 MHz |

```
Info: 	        TRELLIS_COMB:    4601/  83640     5%
Info: Max frequency for clock 'clk': 106.18 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'clk': 100.93 MHz (PASS at 67.00 MHz)
```

The final critical path runs from the micro-TLB compare vector through the
encoder, the LUT RAM read and the tag check to res_hit on seed 1 (9.4 ns), and
from the stream match vector through the select tree to the check result on
seed 2 (9.9 ns). The chained stream match is eight LUTs deep from AxUSER,
which is an unconstrained input out of context. Its path from the acceptance
flops through the AR and AW multiplexer is timed and is not the worst.

## Tests

After each change, every output of the port was written each cycle in
Icarus by a monitor in the build folder and compared with the same run on the
RTL of commit 4bdbd6e. The unit bench at its default seed and seeds 2, 3 and
4 (100,901 cycles), and the five port cases of `make tb-models` (2,450
cycles), gave identical traces. These runs hand over fault records with every
code that the port sets itself and with walker code 6, and trace records of
all six port event types. The stream match of the final version was proven
equal to the old one with Yosys `equiv_make`, `equiv_simple` and
`equiv_induct`, and a changed bit in a copy made the proof fail. The same
proof for step 4 on the whole port did not finish in 15 minutes and was
stopped. The port unit bench passed in Icarus and Verilator on
the first step and on the final version. On the final version the top-level
suite (`make tb-verilator`, twelve shards) passed 46 of 51 tests in
Verilator, and the five that failed are its listed misses
(token_share_bytes, link_drop_midtraffic, trace_force, trace_live_readback
and trace_wrap). Its 14 planted bench errors were caught. `make tb-models` passed 19 of 19 cases, and `make
lint-fpga lint-asic asic-synth` passed.

## Not checked

The whole design has not been synthesized or placed with this version, so
the saving for eight copies (about 1,870 LUT4 equivalents) is estimated from
the unit. The port remains about twice its plan of 2,200. The lap bits of the
rings and the shared micro-TLB vector are checked only by simulation, not by
a proof. Timing of the stream match chain from the tenant's AxUSER in the
device is not known until the design is placed.
