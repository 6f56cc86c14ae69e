# 50 Release 2.1, commit 1d84021

## Run

`make release` from a clean clone of commit 1d84021, with an empty HOME,
started at 18:08 and ended at 20:00 (112 minutes). The commit holds the
receive CRC's start select after the fold, the fault interrupt
(IRQ_STATUS, IRQ_ENABLE, irq) and the bridge's event word, MASK_WRITE, the
end of host chunks for a channel that CHAN_CTRL holds, the host library
with barbetctl, the co-simulation and the driver-flow program, the
sequence wrap test and the long-window random mix test. The committed seed
stayed 1. Every step passed:

```
PASS ci                      1568.2 s      (31 of 31 steps)
PASS ooc                      111.7 s
PASS model                    157.9 s
PASS model-planted             22.4 s
PASS tb-models                261.0 s
PASS tb-models-planted        193.0 s
PASS four-state               166.6 s
PASS four-state-planted       400.6 s
PASS netlist-smoke            994.5 s
PASS driver-flow-full         126.3 s
PASS tb-full-planted         2313.7 s
PASS tb-full                 3252.1 s
PASS coverage                3255.7 s
PASS pnr                     4840.3 s
PASS crossings                237.7 s
PASS io-budget                 58.3 s
PASS bitstream                  3.8 s
steps: 16 passed, 0 failed
committed seed 1: met; other seeds met: 2, 3, 4
```

## Place and route

Every seed routed within the three-hour limit and met every clock with no
hold violation. The figures equal those of run 49, which placed and routed
the same logic; only the routing times differ with the machine's load.

| Seed | Placer's wire | Routing | core | eth_tx | eth_rx0 | eth_rx1 | sdram | usb | Met |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 543,898 | 3,005 s | 58.7 | 172.4 | 167.1 | 179.5 | 125.5 | 120.2 | yes |
| 2 | 562,460 | 4,089 s | 66.3 | 178.9 | 153.9 | 170.4 | 129.5 | 142.0 | yes |
| 3 | 527,069 | 3,400 s | 61.1 | 174.0 | 155.2 | 172.4 | 132.5 | 134.0 | yes |
| 4 | 557,014 | 3,539 s | 65.7 | 178.8 | 177.1 | 182.7 | 134.5 | 133.4 | yes |

Against release 2.0 (run 46) the receive clocks moved from 122.9 to 143.7
MHz to 153.9 to 177.1 MHz (eth_rx0), and the committed seed's core clock
from 67.1 to 58.7 MHz. Synthesis gives 66,401 LUT4 equivalents, 41,828 FF
and 136 EBR, and the pack 72,375 of 83,640 logic cells (86.5%).

`make crossings` read 474 paths on each seed with no failure; the longest
was 4.30 ns against 8 ns (seed 1), and the new subsystem interrupt row was
0.98 to 1.67 ns against 10 ns. `make io-budget` met every budget on all
four seeds, the smallest margins still 0.20 ns (RGMII transmit) and 0.30 ns
(SDRAM read capture hold) on assumed figures.

## Simulation

`make tb-full`: 87 of 92 tests pass, and token_share_bytes,
link_drop_steady, link_drop_midtraffic, link_random_mix and
link_random_mix_window fail as listed misses. full_load_rates gives 708.8
MB/s at the pins (88.6% on each channel), links 104.9/104.8 and
105.9/105.8 MB/s, engines 259.8 MB/s, walker reads 2.68% of the pin bytes
and a worst admitted share error of 1.8%. link_sequence_wrap reached the
wrap on both links (link 0's SYNC report: 65,532 executed, 4 issued) in
45.5 ms of simulated time. link_random_mix_window carried 101.8/99.0 and
103.2/98.9 MB/s at READ shares of 0.493 and 0.489. `make tb-full-planted`
caught both full-length plants of the wrap test.

`make driver-flow-full`: 28 steps pass and the LINK fault step is skipped
with its reason, 6.1 ms of simulated time, 4 USB resets with 96 later tags
checked, 13 one-pass handler returns in the fault storm.

Line coverage 98.8% of 4,322 lines (bar 90%). Netlist smoke test, the
four-state run with its plants (irq held high through the domain resets),
the three models with the link plants, the 29 model cases with their
plants and the units out of context (crossbar 84.2 MHz, configuration
122.8 MHz, MAC eth_rx 225.9 MHz) all passed.

Not run: hold at a fast corner, which nextpnr does not model, and anything
on a board.
