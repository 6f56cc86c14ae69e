# 09 Place and route with a reset synchronizer per SDRAM channel

## Cause and fix

In run 08 the worst sdram path of seeds 1 and 2 started at a reset
synchronizer that synthesis had shared between the two channels, so one
flop pair drove both channels' FIFO and controller logic across the device
(7.06 ns of routing on seed 1). Commit 93c74d7 keeps every
`common_reset_sync` as a unit of its own through synthesis, so each channel
has its own pair, placed with it.

## Run

`make synth` and `make pnr` at commit 93c74d7, with the same options as run
08: seeds 1 to 4 side by side, `--placer static`, no allow-fail or
allow-unconstrained option. Every seed routed, in 2,415 s (seed 3) to
4,603 s (seed 4) of routing. Synthesis gave 59,148 LUT4 equivalents, 8
reset synchronizer instances, and seed 1 used 63,277 of 83,640 TRELLIS_COMB
(76%) and 38,729 TRELLIS_FF.

| Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (`$glbnet$cfg_clk`) | 50 | 55.5 | 53.2 | 59.7 | 56.7 |
| sdram | 100 | 131.5 | 133.0 | 128.7 | 131.3 |
| usb | 100 | 136.3 | 144.2 | 136.2 | 130.0 |
| eth_tx | 125 | 306.9 | 322.2 | 252.8 | 330.9 |
| eth_rx0 | 125 | 532.2 | 454.1 | 345.1 | 519.8 |
| eth_rx1 | 125 | 479.6 | 384.0 | 340.9 | 423.2 |
| hold | | no figure | no figure | no figure | no figure |

The SDRAM clock rose from 106.9 to 121.6 MHz in run 08 to 128.7 to 133.0 MHz.
Its worst paths are now inside each channel: on seed 1 from channel 0's own
reset synchronizer into its write-data FIFO fetch (7.61 ns, 5.32 ns of
routing), on seed 4 from the controller's slot bank register to the slot
status. The core clock moved by placement alone, between 53.2 and 59.7 MHz;
on seed 1 its worst path runs from request engine 0's burst length register
to the write enable of the engine's read list RAM (18.0 ns, 14.0 ns of
routing).

```
Info: Max frequency for clock                '$glbnet$sdram_clk': 131.48 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock                  '$glbnet$cfg_clk': 55.53 MHz (PASS at 50.00 MHz)
```

## Not checked

Hold, for the reason given in run 08 (read again in run 10), I/O timing, and
the routed bounds of the clock crossings.

## Placement by unit

The routed outputs of this run hold no cell names, so seed 1 was placed once
more with the same netlist, constraints and seed (`--no-route --write`). The
netlist and constraints hash to this run's input digest, the placer log
matched to its last iteration (wire length 433,421), and its 10,313 occupied
logic tiles are those of seed 1's configuration. `scripts/placement_png.py`
drew it by unit to check the script. The one committed picture is now that of
run 15.
