# 26 Release attempt at commit 841241a: every full-size step but place and route, which stalled on seeds 1 and 4

## Run

`make release` from a clean clone of commit 841241a, started 00:51, with the
link credits, the MEM_READ closing word, the byte-range operation order, the
USB input delay, the two-slot output stage and the second floorplan (MAC
regions 28 columns wide with only the pin-side logic). CI ran first and the
other steps side by side. The run was stopped at 01:42, after 51 minutes,
because place and route could not meet its bar, so no bitstream was packed
and the routed crossing and I/O checks did not run.

## Result

| Step | Result |
|---|---|
| ci | 20 of 20 steps passed |
| tb-full | 55 of 60 pass. token_share_bytes, link_drop_steady, link_drop_midtraffic and link_random_mix fail as listed misses, and trace_live_readback failed, which is not one (below) |
| coverage | 98.3% of 4,121 RTL lines, bar 90% |
| netlist-smoke | 6 of 6 steps pass on the synthesized netlist |
| four-state, four-state-planted | no unknown pin through the board reset and 20 domain resets, 196 bits; both plants caught |
| model, model-planted | translation 1,216,704 states in 112 s, pipeline 214,312 in 69 s, link 3,711,477 in 84 s; three link plants caught |
| tb-models, tb-models-planted | 26 of 26 cases pass; 23 of 23 plants caught |
| ooc | every unit meets its target (framing 109.1 MHz, SDRAM channel 134.0, MAC eth_tx 183.5) |
| pnr | seeds 2 and 3 were placed and routing; seeds 1 and 4 stayed in the static placer's final legalisation for more than 25 minutes |

Figures of tb-full at full length:

| Test | Figure |
|---|---|
| full_load_rates | SDRAM data cycles 88.0% and 87.9% (lowest 100 us window 86.6% and 86.1%), 703.7 MB/s at the pins, links 103.1 and 103.2 MB/s each way, engines 264.0 MB/s together |
| sdram_worst_patterns | 75.48% against the table's 75%, 77.33% against 77% |
| link_full_rate | 104.2 and 103.8 MB/s on link 0, 103.5 and 103.1 MB/s on link 1 |
| token_share_all_ports | passes; no frame resent or dropped, links at 80.3 and 37.7 MB/s |
| link_random_mix | 99.1 and 90.7 MB/s on link 0, 101.8 and 69.7 MB/s on link 1 |
| txc_reset_release | TXC toggles 46 ns after bit 3 clears (limit 52 ns) |

## Causes and fixes

trace_live_readback: the live read loop took one lap of the 8K trace buffer
and the stop came about 60 cycles after the second wrap. The bench's model
assumed one wrap and expected 8,192 more lost records than the design's
4,649. The bench of commit 7815ab1 fails the same way in that shard slot,
and its earlier full-length pass was from an 8-shard run that stopped short
of the second wrap. The test now counts laps (commit c7095a4) and passes at
full length in the same slot.

Place and route: the MAC regions stalled the static legaliser again, on two
of four seeds, as in run 25. The MACs lost their regions (commit 25092f4);
the SDRAM and usb regions stay.

## Not done

No seed of this commit was routed, so the release bar, the routed crossing
and I/O checks and the bitstream were not reached. The stop also ended seeds
2 and 3 with 18,920 and 44,866 arcs left to route.
