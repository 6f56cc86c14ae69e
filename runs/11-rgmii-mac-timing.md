# 11 RGMII MAC timing out of context

## Run

`make ooc` times the MAC alone with `flow/synth_rgmii_unit.tcl` and
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer
static --pre-pack flow/ooc_rgmii_clocks.py`, against 166.7 MHz for eth_tx and
eth_rx and 66.7 MHz for the core clock, a third above each domain's target.
The figures below come from uncommitted working files, with `make ooc
OOC_UNITS=` so that only the SDRAM channel and the MAC ran.

A first attempt kept the pin block. nextpnr stopped in packing with

```
ERROR: ODDRX1F 'u_pins.u_txc' Q output must be connected only to a top level output
```

because an out-of-context run has no pads, so the pin block is cut out as it
is for the SDRAM channel, and the IDDRX1F and ODDRX1F cells are not timed.
The 90 degree clock then drives nothing and is not reported.

## Cause and fix

The first design started a frame once the transmit FIFO's read level reached
four words or a frame end had arrived through a second small FIFO. eth_tx
reached 140.9 MHz. The path ran from the synchronized write pointer through
the Gray decode, the level subtraction and the compare into the transmitter
state, 7.1 ns. Registering the compare gained little (142.8 MHz),
because the level itself takes 6.2 ns.

The core side now writes one start entry per frame into the small FIFO, with
the frame's fourth word or with its last word if that comes first, and the
transmitter starts on that entry. The level is no longer used. eth_tx then
reached 176.7 MHz, on a path from the block RAM output (4.26 ns clock to out)
to the FIFO's fetch enable.

| Design | Seed | eth_tx | eth_rx | core | Met |
|---|---|---|---|---|---|
| Level compare | 1 | 140.9 | 168.6 | 199.2 | no |
| Level compare registered | 1 | 142.8 | 182.5 | 180.6 | no |
| Start entries | 1 | 176.7 | 186.7 | 185.2 | yes |
| Start entries | 2 | 170.9 | 199.4 | 204.0 | yes |
| Start entries | 3 | 174.7 | 194.0 | 185.1 | yes |

## Area

`synth_ecp5 -nowidelut` of one MAC, with the pin block kept:

| LUT4 | CCU2C | TRELLIS_DPR16X4 | LUT4 equivalent | FF | EBR | IDDRX1F | ODDRX1F |
|---|---|---|---|---|---|---|---|
| 571 | 46 | 18 | 735 | 609 | 2 | 5 | 6 |

The transmit FIFO (512 words of 68 bits) takes the two EBRs and the receive
FIFO (16 words of 69 bits) the distributed RAM.

## Not checked

The pin registers' I/O timing and the clock crossings' routed delays are not
covered by this run. Unit inputs are unconstrained out of context.
