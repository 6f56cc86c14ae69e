# 49 Place and route with the interrupt, MASK_WRITE and the CRC select

## Run

`make synth pnr crossings io-budget` in a clean clone of commit b89aa4d,
which holds the receive CRC's start select after the fold, IRQ_STATUS and
IRQ_ENABLE with the irq output, the host bridge's irq synchronizer and event
word, MASK_WRITE and the crossbar's end of host chunks for a held channel.
It was run ahead of the release to see whether the new logic and the new
crossing cost the design its clocks, while the tests were still being
written. The RTL after b89aa4d differs only by the alignment of four
declarations in the configuration unit.

## Results

Synthesis gives 72,375 of 83,640 TRELLIS_COMB (86.5%) and 136 DP16KD, against
72,148 and 136 before the changes. Every seed routed and met every clock
with no hold violation.

| Seed | Routing | core | eth_tx | eth_rx0 | eth_rx1 | sdram | usb | Met |
|---|---|---|---|---|---|---|---|---|
| 1 | 3,199 s | 58.7 | 172.4 | 167.1 | 179.5 | 125.5 | 120.2 | yes |
| 2 | 4,352 s | 66.3 | 178.9 | 153.9 | 170.4 | 129.5 | 142.0 | yes |
| 3 | 3,697 s | 61.1 | 174.0 | 155.2 | 172.4 | 132.5 | 134.0 | yes |
| 4 | 3,915 s | 65.7 | 178.8 | 177.1 | 182.7 | 134.5 | 133.4 | yes |

The receive clocks, which limited release 2.0 (eth_rx0 122.9 and 125.4 MHz on
seeds 3 and 1 in run 46), now have 23 to 42% margin on every seed. The core
clock of seed 1 fell from 67.1 to 58.7 MHz and keeps 17% margin.

`make crossings` read 474 paths on each seed with no failure. The new row,
the subsystem interrupt into the usb domain, is one path of 0.98 to 1.67 ns
against its 10 ns bound over the four seeds. `make io-budget` met every
budget on all four seeds with the same smallest margins as run 46 (0.20 ns RGMII transmit,
0.30 ns SDRAM read capture hold).

Not run here: the release's other steps. The full design took 86 minutes
from the start of placement to the last routed seed, with four seeds side by
side.
