# 15 Place and route at 91% of the logic cells: one seed of four routes

## Run

`make synth` and `make pnr` at commit 59199b9, the first full design with
both RGMII links, the trace record sources, the registered port acceptance
and the request engine change, and before the stride arbiter. The options
were those of run 09: seeds 1 to 4 side by side, `--placer static`, no
allow-fail or allow-unconstrained option. Synthesis gave 70,727 LUT4
equivalents and 113 EBRs, and packing 76,256 of 83,640 TRELLIS_COMB (91%),
45,012 TRELLIS_FF (53%) and 113 DP16KD. Run 09, without the links, packed
63,277 TRELLIS_COMB (76%).

## Result

Placement finished on every seed. The placer's timing estimates before
routing are given in the following table, in MHz.

| Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (`$glbnet$cfg_clk`) | 50 | 48.1 | 47.5 | 52.2 | 46.2 |
| sdram | 100 | 124.2 | 142.8 | 126.2 | 122.1 |
| usb | 100 | 116.6 | 123.6 | 123.0 | 143.5 |
| eth_tx | 125 | 81.9 | 93.5 | 155.2 | 112.1 |
| eth_rx0 | 125 | 152.6 | 164.3 | 168.7 | 131.5 |
| eth_rx1 | 125 | 152.7 | 140.8 | 159.7 | 140.2 |

Routing started on 344,472 arcs once placement had finished. The
router was still reporting about 500 overused wires after 6,500 s on every
seed, and the unrouted arcs fell slowly, as the following lines show
(iteration, overused wires, unrouted arcs, time in seconds).

```
seed 1:   933000 |  336307  593382 |  498  502 |  38418 |  11.73  6585.34
seed 2:   960000 |  336200  620695 |  360  600 |  42131 |  11.63  6524.70
seed 3:   987000 |  355423  627903 |  533  467 |  28118 |  17.99  6561.27
seed 4:   884000 |  300455  581139 |  530  469 |  49895 |  23.55  6462.85
```

Run 09 routed each seed completely in 2,415 to 4,603 s. Seeds 1, 2 and 4
were stopped at the lines above to free the machine for the tests, and
seed 3 was left to run on. It finished routing after 9,873 s and met every
clock, with 0 hold violations in nextpnr's model (read as in run 10).

| Domain | Target | Seed 3 routed |
|---|---|---|
| core (`$glbnet$cfg_clk`) | 50 | 68.05 |
| sdram | 100 | 132.26 |
| usb | 100 | 131.30 |
| eth_tx | 125 | 169.66 |
| eth_rx0 | 125 | 164.88 |
| eth_rx1 | 125 | 170.01 |

```
Info: Routing complete.
Info: Router1 time 9872.61s
Info: Max frequency for clock                  '$glbnet$cfg_clk': 68.05 MHz (PASS at 50.00 MHz)
```

The placement picture of this run was replaced by that of run 21, so that
the repository keeps one.

The RGMII links sit on the left beside banks 6 and 7, the request engines
on the right beside the SDRAM banks, the crossbar between them, and the
ports fill the rest.

## Cause and what follows

The route congests because the design fills 91% of the logic cells, far
above the 61% of the plan. The eth_tx estimate of three seeds (82 to 112
MHz against 125) also shows the transmit logic of the links placed away
from their banks on the left side. The next steps are to bring the area
down where it is above the estimates (port front end, crossbar, trace
unit) without cutting function, to constrain the RGMII transmit logic
near banks 6 and 7, and then to route again. The stride arbiter that
followed this run adds about 2,000 LUT4 equivalents.

## Not checked

Seeds 1, 2 and 4 have no routed figure, so the release bar (the committed
seed and one other met) is not met. No bitstream was packed from seed 3, and
the design that followed (the stride arbiter, about 2,000 more LUT4
equivalents) has not been placed.
