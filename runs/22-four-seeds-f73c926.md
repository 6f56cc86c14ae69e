# 22 Four seeds of commit f73c926: every seed meets every clock

## Run

`make synth` and `make pnr` at commit f73c926, whose transmit FIFO hold is
a register (commit 70b3c3b), with the options of runs 20 and 21. Synthesis
gave 67,113 LUT4 equivalents, 41,046 FF and 116 EBRs, and packing 72,732 of
83,640 TRELLIS_COMB (87%), 40,871 TRELLIS_FF, 1,393 TRELLIS_RAMW, 116 of
208 DP16KD, 196 TRELLIS_IO, 118 IOLOGIC, 8 DCCA and 2 EHXPLLL. Router1 took
8,688, 3,811, 4,580 and 3,280 s. The whole run took 165 minutes, longer than
run 21, because a top-level test run and unit timing runs shared the
machine with it.

## Result

Figures in MHz from `make pnr`:

| Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (`$glbnet$cfg_clk`) | 50 | 63.9 | 62.3 | 64.5 | 66.7 |
| sdram | 100 | 128.0 | 128.3 | 132.0 | 127.7 |
| usb | 100 | 135.3 | 143.4 | 125.4 | 129.1 |
| eth_tx | 125 | 137.6 | 125.4 | 126.4 | 126.5 |
| eth_rx0 | 125 | 158.8 | 147.7 | 132.2 | 156.8 |
| eth_rx1 | 125 | 135.8 | 153.1 | 125.4 | 154.8 |
| Hold violations (nextpnr's model) | 0 | 0 | 0 | 0 | 0 |
| Worst crossing, ns (bound 8.0) | | 6.37 | 7.12 | 6.54 | 6.07 |

```
committed seed 1: met; other seeds met: 2, 3, 4
```

The reset net no longer reaches the transmit FIFO's pop, and every seed
meets every clock, which is the release timing bar. The margins of eth_tx on
seeds 2 to 4 and of eth_rx1 on seed 3 are under 1.2%. On seeds 3 and 4 the
worst eth_tx path now lies inside the MAC of link 1, from the lane counter
through the lane compare, the pop and the stage's move to the enable of
its data registers, 6.25 ns of its 7.91 ns in routing:

```
Info:   clk-to-q  0.40  0.40 Source u_rgmii1.u_mac.tx_head_end_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      logic  0.18  5.71 Source u_rgmii1.u_mac.u_tx_fifo.g_stage.r_move_LUT4_Z.F
Info:    routing  1.73  7.44 Net u_rgmii1.u_mac.u_tx_fifo.g_stage.r_move
Info: 1.65 ns logic, 6.25 ns routing
```

The worst crossing on every seed is still eth_tx to eth_tx90, the reset of
the TXC output cell (6.07 to 7.12 ns, within the 8 ns bound).

The placement picture of seed 1 was replaced by that of run 24.

## Fixes that followed

Commit 02e818a keeps the lane compare in a register, so the pop starts at a
flop. Commit 7815ab1 releases each TXC output cell's reset through a
synchronizer of its own in eth_tx90. Both are placed and routed in run 24.

## Not checked

As in runs 20 and 21: only the worst path of each pair of domains, no I/O
timing, and no fast-corner hold.
