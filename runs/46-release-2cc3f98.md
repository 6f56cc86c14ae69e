# 46 Release 2.0, commit 2cc3f98

## Run

`make release` from a clean clone of commit 2cc3f98, started at 09:07 and
ended at 11:33 (146 minutes). The commit fixes the two block RAMs of each
link's transmit FIFO beside the link's bank (`constraints/fixed_cells.txt`),
after run 45's seed 3 split link 0's RAMs 66 columns apart and missed
eth_tx. Every step passed:

```
PASS ci                      1075.4 s      (21 of 21 steps)
PASS pnr                     7477.8 s
PASS crossings                162.6 s
PASS io-budget                 50.9 s
PASS bitstream                  3.9 s
steps: 14 passed, 0 failed
committed seed 1: met; other seeds met: 2, 4
```

## Place and route

Every seed routed within the three-hour limit, with no hold violation.

| Seed | Placer's wire | Routing | core | eth_tx | eth_rx0 | eth_rx1 | sdram | usb | Met |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 568,213 | 4,097 s | 67.1 | 176.9 | 125.4 | 139.3 | 135.6 | 124.7 | yes |
| 2 | 537,844 | 3,361 s | 65.6 | 179.6 | 143.7 | 155.2 | 136.0 | 131.8 | yes |
| 3 | 509,333 | 2,181 s | 66.1 | 179.2 | **122.9** | 144.7 | 135.6 | 137.1 | no |
| 4 | 561,916 | 6,596 s | 63.9 | 176.9 | 137.3 | 146.5 | 130.9 | 136.0 | yes |

With the RAMs fixed, eth_tx is 176.9 to 179.6 MHz on every seed, against
122.6 to 179.9 in run 45. Seed 3 misses eth_rx0 by 1.7%, and seed 1 meets
it by 0.3%. On both the path is the receive CRC, ten LUT levels from the
received byte through the frame start decode to the CRC register:

```
Info: clk-to-q  0.40  0.40 Source u_rgmii0.u_mac.rx_byte_TRELLIS_FF_Q_3.Q
...
Info:    routing  0.12  8.14 Net ... (3,31) -> (3,31)
Info:                          Sink u_rgmii0.u_mac.u_rx_crc.state_TRELLIS_FF_Q_20.DI
Info: 2.19 ns logic, 5.94 ns routing
```

The CRC selected its start value ahead of the byte fold, so the start
decode lay in series with the XOR tree. Run 47 takes the select after the
fold.

## Other steps

| Step | Result |
|---|---|
| Crossings | 473 paths on each seed, 0 failures, worst 4.25 ns (seed 1) against 8 ns |
| I/O budgets | Met on every seed, smallest margins 0.20 ns (RGMII transmit) and 0.30 ns (SDRAM read capture hold) |
| tb-full | 72 of 76 pass; token_share_bytes, link_drop_steady, link_drop_midtraffic and link_random_mix fail as listed misses |
| full_load_rates | 708.8 MB/s at the pins (88.6% each channel), links 104.9/104.8 and 105.9/105.8 MB/s, engines 259.8 MB/s, walker 2.68%, worst share error 1.85% |
| sdram_worst_patterns | 75.49% and 75.50% against 75%, 77.33% and 77.32% against 77% |
| link_burst_mix | 100.2 to 102.0 MB/s offered 100 |
| Coverage | 98.7% of 4,238 lines |
| Models | translation 1,216,704 states in 73 s, pipeline 214,312 in 46 s, link 5,974,015 in 95 s; seven link plants caught |
| Model cases | tb-models 29 of 29, 26 of 26 plants caught |
| Four-state | 49 pins, 20 domain resets, 0 unknown; both plants caught |
| Netlist smoke | 6 of 6 |
| ooc | every unit met; MAC eth_rx 184.5, eth_tx 184.1 against 166.7 |
| Bitstream | packed from seed 1 |

Not checked here: hold at a fast corner (nextpnr has none).
