# 24 Four seeds of commit 7815ab1: seeds 2 to 4 meet every clock, seed 1 misses eth_tx by 0.4%

## Run

`make synth` and `make pnr` at commit 7815ab1, with the options of runs 20
to 22. Since run 22 the transmitter's lane-done flag is a register (commit
02e818a), the SDRAM controller registers the return FIFO level before its
room sum (commit 56346b2), and each TXC output cell is reset through a
synchronizer of its own in eth_tx90 (commit 7815ab1). Synthesis gave 67,131
LUT4 equivalents, 41,068 FF and 116 EBRs, and packing 72,746 of 83,640
TRELLIS_COMB (87%) and 40,893 TRELLIS_FF. Router1 took 2,680, 2,724, 3,409
and 4,911 s, and the whole run 95 minutes beside other runs.

## Result

Figures in MHz from `make pnr`:

| Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (`$glbnet$cfg_clk`) | 50 | 66.0 | 64.1 | 65.3 | 67.5 |
| sdram | 100 | 128.7 | 126.1 | 132.1 | 128.3 |
| usb | 100 | 125.2 | 127.7 | 133.2 | 116.2 |
| eth_tx | 125 | **124.5** | 141.6 | 152.9 | 147.3 |
| eth_tx90 | 125 | 421.9 | 279.0 | 376.9 | 282.2 |
| eth_rx0 | 125 | 151.2 | 146.2 | 155.2 | 158.8 |
| eth_rx1 | 125 | 143.3 | 144.6 | 132.8 | 140.2 |
| Hold violations (nextpnr's model) | 0 | 0 | 0 | 0 | 0 |
| Worst crossing, ns (bound 8.0) | | 2.97 | 3.83 | 3.01 | 4.21 |

```
committed seed 1: not met; other seeds met: 2, 3, 4
```

The eth_tx margin of seeds 2 to 4 rose from 0.3 to 1.2% in run 22 to 13
to 22%. Seed 1 misses by 0.4% on a path inside the MAC of link 0, from
the transmit state register through the pop and the stage's move to the
enable of the 68 stage data registers. Three of its nets are 1.74 to 1.78
ns long, so its cells are spread:

```
Info:   clk-to-q  0.40  0.40 Source u_rgmii0.u_mac.tx_state_LUT4_A_Z_LUT4_D_1_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_CE_1.Q
Info:    routing  1.76  7.56 Net u_rgmii0.u_mac.u_tx_fifo.g_stage.r_move
Info: 1.48 ns logic, 6.56 ns routing
```

The eth_tx90 domain now holds the TXC cells and their reset
synchronizers. The worst crossing is the asynchronous enable of those
synchronizers from RGMII_CTRL in the core domain (2.97 to 4.21 ns); the
eth_tx to eth_tx90 crossing of runs 20 to 22 is gone.

The placement picture of this run was replaced by that of run 25, the latest routed run.

`make ooc` at the same commit met every unit's target, in MHz:

```
| barbet_port | clk | 103.6 | 66.7 | yes |
| barbet_l2tlb | clk | 127.1 | 66.7 | yes |
| barbet_walker | clk | 88.3 | 66.7 | yes |
| barbet_xbar | clk | 86.7 | 66.7 | yes |
| barbet_trace | cfg_clk | 95.7 | 66.7 | yes |
| barbet_trace | clk | 99.3 | 66.7 | yes |
| barbet_config | cfg_clk | 123.0 | 66.7 | yes |
| shell_request_engine | clk | 96.7 | 66.7 | yes |
| shell_rgmii_framing | clk | 120.1 | 66.7 | yes |
| shell_sdram_channel | sdram_clk | 134.0 | 133.3 | yes |
| shell_rgmii_mac | eth_tx_clk | 186.6 | 166.7 | yes |
| shell_rgmii_mac | eth_rx_clk | 191.9 | 166.7 | yes |
| shell_rgmii_mac | core_clk | 187.4 | 66.7 | yes |
```

The SDRAM channel alone with `--seed` 1 to 4 at commit 56346b2, whose
channel RTL this commit keeps, gave 123.0, 141.5, 137.8 and 136.5 MHz, so
seed 1 misses its unit target. Before that commit, at commit 5e2b13c, the
default seed gave 132.3 MHz and seeds 1 to 4 gave 134.9, 136.8, 126.1 and
137.6 MHz, with the return-room sum on the path of seed 3. The MAC alone
with `--seed` 1 to 4 at commit 02e818a gave eth_tx 181.3, 196.4, 190.4 and
188.6 MHz.

## Not done

The committed seed stays 1, so the release bar is not met at this commit,
although it was met by all four seeds at commit f73c926 (run 22). The next
step on this path is an output stage whose pop moves a select flop instead
of enabling 68 registers. It has not been written. No I/O timing, no
fast-corner hold, and only the worst path of each pair of domains.
