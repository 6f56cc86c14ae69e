# 21 Four seeds of commit 3554e79: the transmit clock misses on three

## Run

`make synth` and `make pnr` at commit 3554e79 (the transmit FIFO's block
RAM read off the reader's pop), with the options of run 20. Synthesis gave
67,011 LUT4 equivalents, 41,018 FF and 116 EBRs, and packing 72,618 of
83,640 TRELLIS_COMB (87%). Synthesis, placement and routing of the four
seeds side by side took 80 minutes, with router1 times of 4,018, 3,170,
2,857 and 2,145 s.

## Result

Figures in MHz from `make pnr`:

| Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (`$glbnet$cfg_clk`) | 50 | 65.50 | 68.37 | 64.09 | 62.07 |
| sdram | 100 | 124.88 | 115.37 | 124.53 | 127.63 |
| usb | 100 | 120.35 | 125.80 | 130.29 | 134.05 |
| eth_tx | 125 | **114.56** | 140.86 | **114.38** | **115.98** |
| eth_rx0 | 125 | 153.44 | 165.98 | 164.66 | 165.65 |
| eth_rx1 | 125 | 162.81 | 138.52 | 151.19 | 142.25 |
| Hold violations (nextpnr's model) | 0 | 0 | 0 | 0 | 0 |
| Worst crossing, ns (bound 8.0) | | 3.90 | 3.62 | 4.61 | 4.70 |

```
committed seed 1: not met; other seeds met: 2
```

The change moved the eth_tx miss rather than removing it. On seeds 1, 3
and 4 the worst eth_tx path now runs from the link 1 transmit reset flop in
the clock unit through the FIFO's combinational hold (`!rd_rst_n` and the
handshake flags), the MAC's pop and the stage's move, to the enable of the
output stage registers, 8.62 to 8.74 ns of which 6.97 to 7.09 ns is
routing:

```
Info:   clk-to-q  0.40  0.40 Source u_clocks.u_eth_tx1_reset.rst_n_TRELLIS_FF_Q.Q
Info:      logic  0.18  7.04 Source u_rgmii1.u_mac.u_tx_fifo.g_stage.r_move_LUT4_Z.F
Info:      setup  0.00  8.73 Source u_rgmii1.u_mac.u_tx_fifo.g_stage.stage_data_TRELLIS_FF_Q_45.CE
Info: 1.65 ns logic, 7.07 ns routing
```

Seed 2 meets every clock. The worst crossing on every seed is again eth_tx
to eth_tx90, the TXC output cell's reset.

`make ooc` at the same commit met every unit's target (a third above its
clock), in MHz:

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
| shell_sdram_channel | sdram_clk | 140.6 | 133.3 | yes |
| shell_rgmii_mac | eth_tx_clk | 191.3 | 166.7 | yes |
| shell_rgmii_mac | eth_rx_clk | 185.6 | 166.7 | yes |
| shell_rgmii_mac | core_clk | 194.6 | 66.7 | yes |
```

The MAC alone with `--seed` 1 to 4 at this commit gave eth_tx 171.9, 187.3,
176.4 and 185.7 MHz (eth_rx 190.4 to 199.5, core 192.0 to 202.7). The SDRAM
channel alone with `--seed` 1 to 4 at commit c7aeed4, whose channel RTL this
commit keeps, gave sdram_clk 137.2, 139.9, 138.6 and 135.6 MHz.

The placement picture of seed 2 was replaced by that of run 22.

## Fix that followed

Commit 70b3c3b makes the FIFO's read-side hold a register, so the reader's
logic starts at a flop and the reset net no longer enters the pop. It
passes the unit benches and the Verilator CI suite. It has not been placed
and routed: a run takes about 80 minutes and did not fit before the
session's hand-in.

## Not checked

As in run 20: only the worst path of each pair of domains, and no I/O
timing.
