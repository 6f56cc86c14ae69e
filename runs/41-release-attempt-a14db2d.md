# 41 Release 2.0 attempt at commit a14db2d: tb-full, tb-models and place and route failed

## Run

`make release` from a clean clone of commit a14db2d, started 21:58 with
other simulations and place-and-route probes on the machine.

## Result

| Step | Result |
|---|---|
| ci | 20 of 20 passed in 1,056 s |
| ooc | every unit met; port 99.4 MHz, walker 86.3, crossbar 86.7, framing 95.8, SDRAM channel 134.0 against 133.3, MAC eth_tx 184.1 |
| model, model-planted | translation 1,216,704 states in 103 s, pipeline 214,312 in 72 s, link 5,429,218 in 138 s; four link plants caught |
| four-state, planted | passed, both plants caught |
| netlist-smoke | 6 of 6 |
| coverage | 98.6% of 4,211 lines |
| tb-full | failed: token_share_all_ports (port 1, 88 cycles without demand) and stream_port_reset_rebuild (8 fault records dropped), besides the listed misses; link_burst_margin passed at 104.8 to 106.5 MB/s |
| tb-models | failed: every top-level case timed out |
| pnr | no seed routed in 10,800 s: 27,804, 46,840, 3,930 and 67,049 arcs left after about 9,500 s of routing on seeds 1 to 4; all placed |
| floorplan-check, crossings, io-budget, bitstream | not run |

Synthesis gave 65,331 LUT4 equivalents, 41,501 FF and 136 EBR; packing
71,198 of 83,640 TRELLIS_COMB (85%).

## Cause and fix

token_share_all_ports: a fifth 1 KB WRITE waits at AW while four fill the
port's write buffer, and the READs behind it wait too; it is listed again
(README known issue 5). stream_port_reset_rebuild did not collect its
fault records between rounds (commit 47fd827). The model cases failed
because walks_channel_reset forced the channel handshake nets a second
time (commit be66700; `make tb-models` then passed 26 of 26). Place and
route with slice D alone placed every seed but routed none in three hours
under a heavy machine load; the cause of the congestion is not analysed.
