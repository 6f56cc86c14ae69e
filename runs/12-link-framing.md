# 12 RGMII link framing, area and out-of-context timing

## Cause

The first synthesis of `shell_rgmii_framing` (receive buffer, executor,
replay buffer and transmitter of one link, MAC not included) counted 3,213
LUT4 equivalents per link. The estimate for both links with their MACs is
6,000, so the framing alone took more than its share before any MAC logic.
A synthesis without flattening put 1,105 LUT4 and 787 flip-flops in the
executor, most of them in two eight-entry queues of operations in execution,
each compared against a new operation's page.

## Fix

The executor now keeps one eight-entry table of operations in execution, with
two small queues of entry numbers for the read and write response order, so
eight page compares remain instead of sixteen. The transmitter keeps 8-bit
send stamps in microseconds in place of 16-bit ones, takes pointer
differences on six bits because every pointer lies within 32 frames of the
oldest kept one, and reads the SYNC fields from the session registers instead
of copying them. The unit bench passed in Icarus and Verilator before and
after the change.

## Figures

`make ooc-framing`: `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k
--package CABGA756 --speed 8 --out-of-context --placer static --freq 67`,
seed 1. LUT4 equivalents count LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4.

| Build | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT4 equivalent | Fmax MHz |
|---|---|---|---|---|---|---|---|
| First | 2,371 | 371 | 25 | 1,561 | 6 | 3,213 | 113.0 |
| Handed over | 1,949 | 336 | 23 | 1,220 | 6 | 2,713 | 115.3 |

```
Info: Max frequency for clock 'clk': 115.29 MHz (PASS at 67.00 MHz)
```

Two links take 5,426 LUT4 equivalents and 12 EBRs before their MACs, against
6,000 and 16 for both with the MACs. The framing meets the out-of-context
target of 66.7 MHz with a margin of 73%.

## Not checked

The MAC was not part of these runs, so the figure for the whole RGMII unit
and its EBR count are not known here. No full-device synthesis or place and
route was run with the framing.
