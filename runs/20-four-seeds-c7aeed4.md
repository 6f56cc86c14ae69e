# 20 Four seeds at 87% of the logic cells: the transmit clock misses on two

## Run

`make synth` and `make pnr` at commit c7aeed4, the design after the area
passes of runs 16 to 18, with the options of run 15 (seeds 1 to 4 side by
side, `--placer static`, router1, no allow-fail or allow-unconstrained
option). Synthesis gave 67,087 LUT4 equivalents, 41,018 FF and 116 EBRs in
2.8 minutes. The packed design used 72,698 of 83,640 TRELLIS_COMB (87%),
40,843 TRELLIS_FF (49%), 1,393 TRELLIS_RAMW, 116 of 208 DP16KD, 196
TRELLIS_IO, 118 IOLOGIC, 8 DCCA and 2 EHXPLLL. Placement took about nine
minutes a seed, and routing started on about 327,300 arcs. The same run on
the previous machine, at commit ff52566, had been cut off after about 6,300
s of routing with 27,000 to 105,000 arcs left on the four seeds.

The placer's estimates before routing, in MHz:

| Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (`$glbnet$cfg_clk`) | 50 | 47.99 | 52.16 | 49.89 | 50.61 |
| sdram | 100 | 98.42 | 118.64 | 108.90 | 111.77 |
| usb | 100 | 115.70 | 104.88 | 127.91 | 103.33 |
| eth_tx | 125 | 94.38 | 95.54 | 112.10 | 116.27 |
| eth_rx0 | 125 | 133.64 | 133.42 | 125.83 | 158.60 |
| eth_rx1 | 125 | 126.02 | 147.99 | 101.91 | 160.18 |

## Result

Every seed routed, in 2,443 to 5,445 s of router1 time, and `make pnr`
read the following figures in MHz. Seeds 3 and 4 met every clock; seeds 1
and 2 missed eth_tx by 2 to 3%.

| Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (`$glbnet$cfg_clk`) | 50 | 67.40 | 68.22 | 66.54 | 68.16 |
| sdram | 100 | 120.85 | 124.15 | 120.92 | 130.91 |
| usb | 100 | 124.13 | 128.77 | 140.73 | 126.15 |
| eth_tx | 125 | **122.47** | **121.37** | 134.95 | 131.18 |
| eth_rx0 | 125 | 139.84 | 148.46 | 142.86 | 138.95 |
| eth_rx1 | 125 | 153.19 | 152.21 | 136.95 | 160.18 |
| Hold violations (nextpnr's model) | 0 | 0 | 0 | 0 | 0 |
| Worst crossing, ns (bound) | | 5.07 (8.0) | 3.97 (8.0) | 4.20 (8.0) | 3.49 (8.0) |
| Router1 time, s | | 4,080 | 2,443 | 5,445 | 3,261 |

Hold is read as in run 10, and the crossings with `pnr_report.py
--crossings`, which compares the post-route "Max delay" of every pair of
clock domains with one period of the faster clock (specification, clock
domains section). The committed seed 1 misses eth_tx, so the release bar
(the committed seed and one other meet every clock) is not met by this run.

The eth_tx path that misses is the same on seeds 1 and 2, and seed 4's
worst eth_tx path is the same one at 7.62 ns:

```
Info:   clk-to-q  0.40  0.40 Source u_rgmii0.u_mac.txd_enable_..._TRELLIS_FF_CE.Q
Info:      logic  0.18  6.92 Source u_rgmii0.u_mac.u_tx_fifo.r_fetch_LUT4_Z.F
Info:      setup  0.26  8.16 Source u_rgmii0.u_mac.u_tx_fifo.mem.0.1.CEB
Info: 1.91 ns logic, 6.25 ns routing
```

It starts at the MAC's frame state (or the start FIFO's handshake flops),
goes through the word pop and the output stage's move into the transmit
FIFO's read enable, and ends at the block RAM's clock enable, which sits
away from the MAC's logic (routing 6.25 of 8.16 ns). The core's worst path
on seeds 1, 2 and 4 runs from a port's burst slot state into the crossbar's
stride arbiter (14.66 to 14.84 ns, of which 11.3 to 12.3 ns routing), 26%
faster than the clock.

## Fix that followed

Commit 3554e79 reads the FIFO's block RAM only when its output register or
the stage is empty, so the read enable depends on the FIFO's own registers
and not on the reader's pop. Run 21 places and routes that commit.

The worst crossing on every seed is eth_tx to eth_tx90 (3.49 to 5.07 ns),
the reset of the TXC output cell, which the 90 degree clock samples
without a synchronizer of its own; every other pair is at 2.2 ns or less.

```
committed seed 1: not met; other seeds met: 3, 4
```

## Not checked

The crossing check reads only the worst path of each pair of domains. No
I/O timing is read from these runs (the `<async>` lines are listed apart).
