# 04 Out-of-context timing of the subsystem units

## Run

`make ooc` at commit e73845d synthesizes each unit alone with
`synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k
--package CABGA756 --speed 8 --out-of-context --placer static --freq 67`,
seed 1, four units side by side. The target is a third above the 50 MHz core
clock, which the full device takes back.

| Unit | LUT cells | FF | EBR | RAM write cells | Fmax after routing | Met |
|---|---|---|---|---|---|---|
| barbet_port | 4,262 | 2,421 | 4 | 66 | 81.2 MHz | yes |
| barbet_l2tlb | 1,216 | 1,519 | 12 | 0 | 127.1 MHz | yes |
| barbet_walker (four walks) | 5,276 | 2,324 | 0 | 96 | 91.1 MHz | yes |
| barbet_xbar | 6,270 | 1,981 | 8 | 210 | 87.8 MHz | yes |

## Notes

Unit inputs are unconstrained out of context, so paths that start at another
unit's register are shorter here than in the device. The walker with six walks
was timed only during development (83.6 MHz), not in this run. The SDRAM
channel, host bridge and request engine were timed alone during development
(SDRAM clock 119.6 MHz, host bridge core side 97.1 MHz, engine 100.1 MHz), but
not by `make ooc`.
