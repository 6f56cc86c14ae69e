# 17 Crossbar area

## Cause

The crossbar and channel arbiters synthesized to 7,696 LUT4 equivalents out of
context against the estimate of 4,000, and the whole design no longer routes
(run 15). Each LUT, carry cell and LUT RAM of the flattened netlist was traced
back to the flops, block RAM inputs and ports that it feeds, and the cells were
grouped by those sinks. Cells that feed both the pass values and the arbiter
decisions make up the pass compare tree and have a row of their own. A cell
that feeds several other rows is split evenly between them.

Three cones held logic that does no work in this design:

1. Both block RAMs of each channel (write staging and read return) had the
   read-during-write emulation of Yosys, a registered copy of the write data
   and address and a multiplexer on every read bit, 288 flops and 166 LUT4
   equivalents a channel. No entry is read in the cycle it is written, because a write is
   staged before its command issues and a read returns only once complete.
2. The fence counted the chunks of each of the 16 queues in a 5-bit counter
   with its own next-count adder, beside the queue's fill counter.
3. The host write buffer had a read port for each channel, although one host
   chunk is copied at a time.

The rest of the unit is the arbiter and data paths of the specification at
their specified sizes. The nine-to-one write data selects (1,038), the pass
compare tree (771), the pass values and virtual time (795), the slack test
(267) and the return multiplexers to eight reorder buffers (803 with the
walker and host) are 3,674 of the 7,095 that remain.

## Fix

The staging and return RAMs carry `no_rw_check`. Each chunk queue keeps a
fence flag and its write index at the fence start, and the flag clears when
the chunk before that index leaves, which is when the count would reach zero
in a first-in, first-out queue. The queues take their empty and full flags
from the pointers and have no fill counter. The host buffer has one read
port, addressed by the channel that copies host data. The return paths
register one destination flag per port, and the pass adders take the stride
gated by the charge in place of a multiplexer after the adder.

Pass widths, strides, the slack, the comparison on bits 19 to 4, the queue and
buffer sizes and the credits are unchanged, and so is every cycle of the
arbiter, so the bound of the specification's section 7.3 stands as derived
and no document changes.

## Figures

Out of context with `flow/synth_unit.tcl` (`synth_ecp5 -nowidelut`) and
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer
static --freq 67`. LUT4 equivalents count LUT4 + 2 x CCU2C + 4 x
TRELLIS_DPR16X4. The cones are given in the following table.

| Cone | LUT4 eq. before | FF before | LUT4 eq. after | FF after |
|---|---|---|---|---|
| Write data copy select | 1,044 | 318 | 1,038 | 16 |
| Pass compare tree and decision | 777 | 0 | 771 | 0 |
| Pass values and virtual time | 810 | 200 | 795 | 200 |
| Slack test | 267 | 9 | 267 | 9 |
| Strides, slack and divider | 648 | 223 | 641 | 223 |
| Arbiter decisions | 475 | 163 | 518 | 161 |
| Chunk queue storage | 590 | 0 | 596 | 0 |
| Chunk queue control and fence | 844 | 412 | 579 | 324 |
| Read return to ports, walker and host | 936 | 361 | 803 | 103 |
| Admitted chunk tables and DRAM ports | 792 | 380 | 635 | 376 |
| Done lanes | 244 | 214 | 257 | 214 |
| Host port and write buffer reads | 268 | 34 | 197 | 34 |
| Total | 7,696 | 2,314 | 7,095 | 1,660 |

Before the fix the staging collision flops are counted on the write data row
and their multiplexers under the DRAM ports. Rows that the fix did not touch
move by up to 43 LUTs between runs with the mapper's choices.

The cells and timing of the unit are given in the following table.

| Version | LUT4 | CCU2C | DPR16X4 | LUT4 eq. | FF | EBR | TRELLIS_COMB | Fmax seed 1 / 2 |
|---|---|---|---|---|---|---|---|---|
| before (commit 4bdbd6e) | 5,508 | 674 | 210 | 7,696 | 2,314 | 8 | 8,530 | 82.2 / 83.4 MHz |
| after | 5,171 | 578 | 192 | 7,095 | 1,660 | 8 | 7,765 | 83.2 / 79.3 MHz |

Each step was synthesized alone, as the following table shows.

| Step | LUT4 eq. | FF |
|---|---|---|
| before | 7,696 | 2,314 |
| one destination flag per port on the return paths | 7,714 | 2,324 |
| no read-during-write logic on the channel RAMs | 7,382 | 1,748 |
| fence flag and index per queue | 7,332 | 1,748 |
| one host buffer read port | 7,261 | 1,748 |
| queue flags from the pointers | 7,068 | 1,660 |
| stride gated by the charge | 7,095 | 1,660 |

A serial sum of the weights with demand, one weight per cycle in the eight
cycles before the slack's division, gave 7,025 in place of 7,095. It samples
the demand 9 cycles before the division instead of 1. With it the worst byte
measures of token_share_bytes went from 5.4% to 6.5% in the write phase and
from 7.6% to 10.7% in the mixed phase, while its admitted-chunk measures stayed
within 2.9%, so it was taken out.

The gated stride was 45 fewer on top of the serial sum and is 27 more here,
which is within the mapper's variation. It was kept because the final tests
ran on it. Three other forms were synthesized and not kept: a multiplexer tree
for the write data select (8 LUT4 fewer, also within the variation), a two-LUT
four-to-one select with `keep` on its nets (452 LUT4 more) and a divider whose
fit test shares the subtraction (20 more).

Both versions meet 67 MHz after routing on seeds 1 and 2. nextpnr's
estimate before routing was below the target on both seeds of the final
version (66.1 and 66.8 MHz), and routing closed it. The critical paths were
these.

```
before, seed 1: channels[0].channel.retire_ptr -> port_queues[7].channel[1].queue.nonempty_r   12.2 ns
before, seed 2: channels[1].channel.retire_ptr -> port_queues[7].channel[1].queue.nonempty_r   12.0 ns
after,  seed 1: port_queues[0].channel[1].queue read address -> channels[1].channel.copy_beat  12.0 ns
after,  seed 2: port_queues[0].channel[0].queue read address -> pass                          12.6 ns
```

The final paths start at the queue read address, run through the LUT RAM to
the head's write bit, the eligibility and the winner, and end at the pass
values or the copy start. Seed 2 lost 4.1 MHz against the run before, seed 1
gained 1.0 MHz.

## Tests

The crossbar unit bench ran in Verilator at four points of the work, after
the RAM attribute and the fence, after the host buffer and serial sum, after
the queue flags and after the stride gating. Each time it passed with output
equal to the run before the change in every line but the simulator's timing.
The bench now also checks every queue's empty, full and fence flags against
counts that it keeps itself. Run on copies of the RTL, the check failed on a
fence that clears one chunk late and on a queue that never goes empty. On the final version the bench passed in Icarus and
Verilator, and its planted share weight was caught.

A later check in the bench covers the RAM attribute. It fails when an
address of the staging RAM is written in a cycle in which it is read while a
write is pending, or an address of the return RAM is written while the
return engine reads it. The staging RAM is also read while no write is
pending, and that data is never sent, so such reads are not counted. The
check passes on the final RTL, and on a copy whose DRAM port may start a
write before its chunk is staged it fails (two collisions, with nine write
data mismatches).

The top-level tests token_share_uneven_split, stride_channel_balance,
channel_reset_midtraffic, decouple_drain, decouple_low_share_drain and
host_stall_under_load passed, and token_share_bytes failed as before. The logs
of all seven are equal to those of commit 4bdbd6e line for line apart from
the simulator's closing lines, so the figures
of token_share_bytes are unchanged (worst byte measure 5.4% in the write phase
and 7.6% in the mixed phase, admitted chunks within 2.9%). The sharded suite
passed 46 of 51 tests, and the five that failed are the listed misses. The 14
planted bench errors were caught. `make lint-fpga lint-asic asic-synth`
passed.

## Not checked

`make synth`, packing and place and route of the whole design were not run,
so the design's fill and routability with this crossbar are not measured. Out
of context the unit packs 765 fewer TRELLIS_COMB, 0.9% of the device, which
leaves the crossbar about 3,100 LUT4 equivalents above its estimate.

No equivalence proof was run. That the arbiter's cycles are unchanged rests on
the unit bench output, its flag cross-checks and the seven top-level logs. The
claim that no staging or return RAM entry is read in the cycle it is written
is checked by the unit bench, not in the top-level suite. The cone figures come from a script that traces sinks in
the Yosys JSON netlist and is not part of the repository. The two step rows
for the host buffer and the queue flags were synthesized from files composed
for the table, and the bench ran at other points of the work. The other unit
benches, the Icarus top-level suite and `make ci` as a whole were not run.
