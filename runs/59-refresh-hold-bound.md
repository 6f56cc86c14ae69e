# 59 Refresh interval when a channel hold begins

## Cause

The Subsystem Specification, section 13, said that the controller refreshes
750 sdram cycles after the previous AUTO REFRESH, or as soon after as the
chunk on the pins allows, inside the part's 7.8 us, also while the channel
is held. At the pins of SDRAM channel 0 of the FPGA top, a request engine
writing and the host setting CHAN_CTRL bit 0 gave an AUTO REFRESH at
132.53 us, the chunk's two WRITEs at 140.04 and 140.12 us, PRECHARGE ALL at
140.21 us and the next AUTO REFRESH at 140.40 us, 7.87 us after the one
before.

In `shell_sdram_ctrl.v` the refresh is allowed only in the run and hold
states. During the quiesce between them a refresh that falls due waits
until the last chunk's return entries have reached the core side and the
FIFO's read pointer has come back. The specification now derives the
bound from that path (section 13): 752 cycles for an idle channel with no
row open, 754 with a row open, at most 770 while running, at most 787
(7.87 us) for the first refresh of a hold, and at most 754 for the first
refresh of the initialization after a release. The 64 ms budget of 8,192
refreshes holds. No RTL was changed.

## Probe

Before the text was written, a copy of the SDRAM channel unit bench in the
build folder (not committed) swept the request over 42 core cycles around
a refresh falling due, with read row misses and then write row misses, and
printed, for each first refresh of a hold, the cycles from the last
chunk's first READ or WRITE to the hold and to the refresh. The bench runs
the counter at 300 cycles, so its figures are the real ones less 450.

| Last chunk's start before the due | Start to hold | Refresh after the due | Seen |
|---|---|---|---|
| 4 cycles | 35 | 32 | 18 |
| 20 cycles | 35 | 16 | 16 |
| 36 cycles or more | 34 or 35 | 1 | 51 |

The start-to-hold time of 35 or 34 cycles is that of the specification's
table for the two alignments of the last chunk to the core clock. The largest
running interval was 320 cycles (770 at the real counter). This sweep did
not place a chunk start on the due itself, so it reached 333 and not 337.

## Committed check

Commit 974ae29 adds to `tb/unit/sdram/tb_sdram_channel.v` a check of every
AUTO REFRESH interval at the pins against the specification's figures,
scaled to the counter (idle and held exactly 302, running at most 320,
first of a hold at most 337, an initialization's refreshes held to the
running bound), and a phase that sweeps the request from 40 cycles before
the due to 20 after and the last chunk's first READ or WRITE over offsets 0
to 15 before the due, on and between core edges. The model's own gap limit
went from 360 to 337. `make unit-sdram-refresh-faults` lowers each figure
by one cycle and sees its own message. `make unit-sdram` at 974ae29 on
main:

```
INFO: offset sweep, last chunk started on a core edge: 16 of the offsets 0 to 15 before the due, largest first refresh of a hold 337 cycles at offset 0 (bound 337)
INFO: offset sweep, last chunk started between core edges: 16 of the offsets 0 to 15 before the due, largest first refresh of a hold 336 cycles at offset 0 (bound 337)
INFO: refresh intervals, largest of each kind: running 320 of 347 (bound 320), first of a hold 337 of 69 (bound 337), initialization 77 of 156 (bound 320)
unit-sdram-refresh-faults: every refresh figure cut by one cycle caught
```

| Figure, counter 300 | Specification | Icarus | Verilator |
|---|---|---|---|
| Idle, no row open | 302 | 302 (2 seen) | 302 (1 seen) |
| Held | 302 | 302 (7) | 302 (6) |
| Running, largest | 320 | 320 (347) | 320 (349) |
| First of a hold, largest | 337 | 337 (69) | 337 (68) |
| Initialization, largest | 304 | 77 (156) | 257 (156) |

A copy of the controller in the build folder whose hold waited two cycles
more before its refresh failed the bench in both simulators ("first
refresh of a hold later than the hold bound", 338 and 339 cycles, and the
model's gap check), and a one-cycle delay failed the sweep alone in Icarus.
`make unit-sdram` took 42 s before and 53 to 59 s after on this machine.
`.ci/run` from a clean clone of 8be94b9 with an empty HOME passed 31 of 31
steps in 13 min 4 s, its unit step with the same INFO lines and the four
refresh fault runs caught. After the four fault runs were folded into one
canned recipe in `sdram.mk` (07fbbe2, same commands and logs), a clean
clone of 07fbbe2 passed 31 of 31 in 13 min 14 s.

The quiesce time that section 13 quotes was 400 ns in Icarus and 420 ns in
Verilator, before and after this change; the text said 380 to 400 ns and
now gives both.

## Not checked

- The bench runs the counter at 300 cycles. The full counter of 750 was
  seen only in the FPGA top's run above, whose 787 cycles equal the bound.
- The initialization's 754-cycle figure is derived but not reached; the
  bench holds those refreshes to the running bound.
- A core reset alone takes the channel down through the FIFO's reset
  handshake instead of the return path, and its first refresh of the hold
  came at 317 cycles for an offset at which the table gives 327. The FPGA
  never resets the core without both sdram domains, and section 13 does not
  cover this case.
- The sweep's request and pacer timings were found by trial on this RTL.
  If the controller's latencies change, the fault runs for the running and
  hold bounds stop failing, which fails their target. A loss of offset
  coverage short of offset 0 shows only in the INFO lines.
- After power-up and after an sdram reset the channel initializes twice in
  a row, because the core side's down request starts high. Section 13 does
  not describe this.
