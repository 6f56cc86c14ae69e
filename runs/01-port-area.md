# 01 Port front end area

## Cause

The first whole-design pack placed 113,218 LUT4s against the device's 83,640.
The port front end alone was 9,338 LUT cells a copy out of context, against
2,200 planned, so eight copies needed about 75,000. Sixteen burst slots with
per-slot state in flip-flops, a 64-entry chunk-ready array, a 40-bit tag
compare on all 32 micro-TLB entries and one comparator set per outstanding
lookup made up most of it.

## Fix

The port keeps eight burst slots, which covers the outstanding bursts that an
RGMII port at 100 MB/s or an engine at 24 MB/s needs. Buffer space is tracked
by in-order allocation tags, chunk-ready flags and the upper 20 VPN bits of
each micro-TLB entry sit in LUT RAM, and the picked entry's full tag is checked
one cycle later. Lookups share one comparator set and the pickers are
mask-based. The 32-entry fully associative micro-TLB and the buffer sizes are
unchanged.

## Figures

Out of context, `synth_ecp5 -nowidelut`, `nextpnr-ecp5 --out-of-context
--placer static --freq 67`, LUT cells as nextpnr's TRELLIS_COMB count.

| Version | LUT cells | FF | EBR | Fmax seed 1 / 2 |
|---|---|---|---|---|
| 16 slots | 9,338 | 3,798 | 4 | 74.0 / 72.7 MHz |
| 8 slots, buffer tags | 5,795 | 2,976 | 4 | 84.4 / not run |
| micro-TLB, lookups, stream match | 4,599 | 2,380 | 4 | 70.3 / not run |
| final | 4,279 | 2,421 | 4 | 93.5 / 82.7 MHz |

The unit bench passed in Icarus and Verilator after every step, and the
top-level bench passed 18 of 18 in Verilator on the final version. The final
critical path on seed 2 runs from the micro-TLB compare vector through the
encoder, the LUT RAM read and the tag check (12.1 ns).

## Not checked

The area depends on `(* keep *)` on the compare nets and on this Yosys
version's mapper. Two pages of one context that share VPN[15:0] and are used
together on one port displace each other in the micro-TLB.
