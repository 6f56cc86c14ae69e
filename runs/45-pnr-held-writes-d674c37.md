# 45 Place and route of the netlist with the held link WRITEs

## Run

`make synth pack` and `make pnr` on a clone of commit d674c37, whose RTL is
that of the current commit (the held WRITEs add 842 LUT4 equivalents to
the two RGMII ports), started at 05:40 beside the release run and other
simulations. Synthesis gave 66,173 LUT4 equivalents, 41,729 FF and 136
EBR, and packing 72,148 of 83,640 TRELLIS_COMB (86%). No placement regions,
as in run 43.

## Result

| Seed | Placer's wire | Routing | core | eth_tx | sdram | usb | Hold | Met |
|---|---|---|---|---|---|---|---|---|
| 1 | 569,724 | 5,412 s | 64.7 | 137.8 | 127.9 | 132.5 | 0 | yes |
| 2 | 527,644 | 3,752 s | 68.2 | 179.9 | 129.3 | 134.2 | 0 | yes |
| 3 | 541,229 | 2,775 s | 63.0 | **122.6** | 128.4 | 126.9 | 0 | no |
| 4 | 554,146 | 3,397 s | 65.5 | 169.7 | 133.8 | 128.3 | 0 | yes |

eth_rx0, eth_rx1 and eth_tx90 met on every seed. Every seed routed within
the three-hour limit.

```
committed seed 1: met; other seeds met: 2, 4
```

## Cause and fix

Seed 3 misses eth_tx by 2%. Its path runs from the read pointer logic of
link 0's transmit FIFO, placed beside bank 7 at X5 to X21, to the clock
enable of one of the FIFO's two block RAMs, which the placer put at X87
while the other sits at X8:

```
Info:    routing  2.88  7.90 Net u_rgmii0.u_mac.u_tx_fifo.r_fetch (21,21) -> (87,22)
Info:                          Sink u_rgmii0.u_mac.u_tx_fifo.mem.0.1.CEB
Info: 1.55 ns logic, 6.60 ns routing
```

With the MAC regions that RAM's clock enable stayed within the region's
reach. Fixing each transmit FIFO's block RAMs to the EBR sites beside its
MAC is the next change; it was not made or run with this record. Seed 4,
which did not route within the limit at 4a26dc5, routed here, because its
placement of this netlist has 7% less wire (554,146 against 594,143).
