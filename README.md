# barbet-iommu

FPGA prototype of the Barbet per-tenant memory translation and protection
subsystem on an LFE5U-85F-8BG756C. Eight tenant AXI4 ports are matched to
sixteen translation contexts by stream ID, translated through four-level page
tables in DRAM, checked against each context's windows and permissions, and
sent to two 32-bit SDR SDRAM channels through one crossbar. A failing access
returns an error response and leaves a fault record for the host. The
subsystem RTL in `rtl/subsystem/` builds unchanged for the ASIC; only the cell
set in `rtl/cells/` and the wrapper in `rtl/top/` differ.

The FPGA shell adds the SDRAM controllers, a USB FIFO host bridge, six request
engines that stand in for the accelerator on ports 2 to 7, and two RGMII ports
for ports 0 and 1. The design is described in `doc/specification.rst`, every
port, register and packet in `doc/interface.rst`, the review findings in
`doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and
the pin and bank plan, clock, reset and floorplan plans and release steps in
the hand-off, `doc/handoff.rst`.

## Test command

```
make ci
```

`.ci/run` installs any missing tool and runs this command. It lints the FPGA
and ASIC tops, synthesizes the ASIC wrapper with generic Yosys cells, checks
the pin plan, the generated pin table and the clock constraints and shows
that each check fails on bad inputs, shows that the place-and-route report
reads hold and crossings correctly, that the routed crossing check fails on a long and on an
unnamed crossing and the I/O budget on a tight figure, and that nextpnr's own
hold check fires on a small design with a late capture clock
(`make hold-check`). It then runs the unit benches side by side, the
top-level testbench in Verilator (78 tests in twelve shards, the listed
misses in `TB_KNOWN_MISSES`, the planted bench errors of `TB_PLANTS`, and
the three checks that six walks ran at once on a copy of the subsystem with
four walk slots) and Icarus (7 tests), synthesizes the whole FPGA design and
packs it with nextpnr, and runs the planted-fault table
`tests/cases/planted_faults.tsv`. A clean clone
passed all 20 steps in 8.2 minutes at commit b9ae9f3 on this machine, with
its steps side by side.

## Other targets

| Target | What it does |
|---|---|
| `make model` | Runs the three Murphi models with rumur, from Debian's `rumur` package; `make model-planted` shows the link model failing with three of its rules relaxed |
| `make tb` | Top-level testbench suite, or one test with `TB_ARGS=+test=NAME`, without the planted runs |
| `make tb-full` | Top-level testbench at full test lengths |
| `make tb-alone` | Runs every test of the CI suite alone, one process each, and the suite in its twelve shards, at most `TB_ALONE_JOBS` processes at a time (6), and writes a table of each test's verdict alone and in its shard; fails when a test that is not a listed miss fails alone or a verdict alone differs from the sharded one. `make tb-alone-selftest`, part of `make tb-selftest`, shows it failing on a case table |
| `make tb-stream-planted` | Builds the testbench on a copy of the RTL whose stream table forwarding line is removed, and requires stream_rebuild_collision to fail |
| `make tb-walks-planted` | Builds the testbench on a copy of the subsystem with WALKS = 4 and shows walks_eight_ports, walks_inv_each_kind and walks_channel_reset failing on it, each with its own message (also run by `make tb-verilator`) |
| `make tb-models` | Runs each model counterexample case on the bench its `level:` line names (top level, or the port or L2 case bench); `make tb-models-planted` shows its checks failing on planted errors |
| `make ooc` | Out-of-context place and route of the port front end, L2 TLB, walker, crossbar, trace unit, configuration unit, request engine, RGMII framing, RGMII MAC and SDRAM channel, each against a clock a third faster than its own |
| `make hold-check` | Places and routes a small design whose capture clock is routed in fabric (nextpnr must report hold violations) and the same design on the global clock (it must report none) |
| `make pnr` | Full place and route, four seeds side by side, with no placement regions; a seed is stopped after three hours |
| `make crossings` | Reads every clock-domain crossing path of every seed from its routed design and checks it against the specification's crossing table |
| `make crossing-table` | Writes the committed seed's worst routed path of each row into the routed column of the specification's crossing table, from its `make crossings` report |
| `make io-budget` | Reads the clock insertion, clock-to-pad and pad-to-register delays of every SDRAM, RGMII and USB I/O register from each seed's routed design and computes the specification's budget margins |

These three checks read the seeds that have a routed design and name each
seed that has none (a seed that the three-hour limit of place and route
stopped). They fail when the committed seed or every seed has none.
| `make placement-png` | Picture of the committed seed's placement by unit, with the used pins' banks; `make placed-png SEED=N` draws any seed's placement as written before routing, also for a seed that did not finish routing |
| `make pin-table` | Regenerates the hand-off's pin and bank table from the pin constraints; `make check-pin-table` fails when the committed table differs |
| `make coverage` | The CI suite of the top-level testbench with Verilator line coverage; fails below 90% of the RTL's coverage lines |
| `make netlist-smoke` | A pin-level smoke test (ID registers, register write, host DRAM writes and reads, two engine runs) on the synthesized netlist in Verilator, with the Yosys ECP5 cell library; `netlist-smoke-rtl` runs it on the RTL and `netlist-smoke-planted` shows it failing on a planted LUT fault |
| `make four-state` | Icarus run of the FPGA top from the board reset, then through each domain reset alone (port resets, USB_RESET, RGMII transmit and receive holds, link drops, SDRAM channel resets, PLL B and PLL A loss, board reset); fails on any unknown output pin (`make four-state-planted` shows it failing on two planted faults, one seen only after a channel reset) |
| `make release` | CI, then side by side: place and route, crossing and I/O checks and the bitstream, full-length tests, line coverage, the netlist smoke test, the four-state check, the models and their cases, and unit timing, all from committed files |

## Layout

| Folder | Contents |
|---|---|
| `rtl/subsystem/` | Subsystem RTL shared by both targets |
| `rtl/cells/fpga/`, `rtl/cells/asic/` | Clock gate and configuration divider cells of each target |
| `rtl/shell/`, `rtl/common/` | FPGA shell and its crossing library |
| `rtl/top/` | FPGA top with every pin, and the ASIC wrapper |
| `constraints/` | Pin plan, generated by `scripts/gen_pinout.py` from the Trellis package database |
| `tb/` | Top-level testbench, models, unit benches and primitive models |
| `models/` | Murphi protocol models |
| `doc/` | Specification, interface, review table, protocol models and hand-off |
| `flow/` | Synthesis scripts and the placed-cell, routed crossing and I/O scripts that nextpnr runs |
| `scripts/` | Pin plan, report, check and plant scripts |
| `tests/cases/` | Test inputs written for this project |
| `runs/` | Records of the runs that decided something |

## Status

Each row names the commit and run its figures come from. Release 1.0 is
commit 7a35ad7 (run 32). Release 2.0 is not made. Its changes are on main:
six concurrent walks, a 256-word stream table per port in one EBR with one
matcher and rebuild sequencer in the register bus unit, the link executor's
fetch during WRITE data with a two-word W holding register, the peer's 16 KB
window, a common start state for every test with `make tb-alone`, and the
slice D floorplan binding. The release run from a clean clone of a14db2d
(run 41, `runs/41-release-attempt-a14db2d.md`) passed CI (20 of 20), `make
ooc`, the models and their plants, the four-state run and its plants, the
netlist smoke test and line coverage (98.6% of 4,211 lines), and failed
tb-full, tb-models and place and route:

| Step of run 41 | Result | Cause, and what followed |
|---|---|---|
| tb-full | token_share_all_ports and stream_port_reset_rebuild failed besides the listed misses | The first is a listed miss again (known issue 5); the second dropped 8 fault records in its four rounds, and commit 47fd827 collects them each round (passes at full length alone) |
| tb-models | every top-level case timed out | walks_channel_reset forced the channel handshake nets a second time, which Verilator does not support; commit be66700 holds them through the cases' one force statement, and `make tb-models` then passed 26 of 26 and its plants |
| pnr | no seed routed in three hours: 27,804, 46,840, 3,930 and 67,049 arcs left after about 9,500 s of routing on seeds 1 to 4; all four placed (known issue 2) | open |

The commits after a14db2d change benches, documents and run records only.
`make tb-alone` at a14db2d gave 71 of 74 tests the same verdict alone as in
their shard. Run 44 (`runs/44-test-isolation-causes.md`) found the causes:
the USB stalls drawn in the board reset, the peers' power-up lost by the
first test of a process, the MACs' receive dividers that no reset clears,
and two tests whose own precondition did not hold. At commit 015714a
`make tb-alone` passes with every one of the 74 verdicts the same alone as
in its shard, and 73 tests print the same notes both ways. A clean-clone CI
run of the final commit was started before the stop; its result is not
recorded here.

| Item | State |
|---|---|
| Documents | Specification, interface, review table (DR-1 to DR-27), protocol models and hand-off written; they describe the link credits, the 16 KB reply room, the 1,024-word receive buffer, the transmit queue check, the MEM_READ closing word, the USB input delay, the bound floorplan regions and the crossing table as built |
| Protocol models | Translation, pipeline and link models pass `make model` in 111, 69 and 99 s (1,216,704, 214,312 and 3,711,477 states), and `make model-planted` catches three relaxed link rules (run 32) |
| Subsystem RTL | Built at full size: eight ports, 2,048-entry L2, 16 contexts, six walks (run 33: 67,969 LUT4 equivalents, 41,338 FF, 128 EBR after `make synth`; the walker meets 66.7 MHz out of context at 86.3 MHz), stride-scheduled arbiters, trace capture with eleven record sources |
| Shell | SDRAM channels, host bridge with its self-timed usb reset and MEM_READ closing status, request engines, both RGMII links (MAC, framing with receive credits, 16 KB reply room, 1,024-word receive buffer, transmit queue check, replay, sessions, link drop), clocks and pins built |
| Top-level testbench | CI suite: 57 of 61 tests pass in Verilator in twelve shards, token_share_bytes, link_drop_steady, link_drop_midtraffic and link_random_mix fail as listed misses, 39 planted bench errors are caught, and 7 of 7 pass in Icarus (run 32). `make tb-full` (run 32): 56 of 61 pass; token_share_bytes, link_burst_mix, link_drop_steady, link_drop_midtraffic and link_random_mix are listed misses; token_share_all_ports passes. Every test now starts from the same state, and `make tb-alone` at commit 9ac00cd gives each of the 61 tests the same verdict alone as in its shard (run 37): 56 pass, and token_share_bytes, token_share_all_ports, link_drop_midtraffic, link_random_mix and link_burst_mix fail as listed misses in both runs |
| Stated rates | full_load_rates at full length (engine weight 17): SDRAM data cycles 88.3% and 88.3% at the pins (bar 70%), 706.7 MB/s for both channels (bar 560), the links 104.3 and 105.1 MB/s each way (bar 100), the six engines 260.3 MB/s (bar 143), walker 2.80% of the pin bytes (budget 3%), the share rule applied in all 1,000 windows, all eight ports in B in 896 of them, and every port within 1.87% of its share; sdram_worst_patterns 75.48% and 77.33% against the table's 75% and 77%. A random 50/50 mix misses 100 MB/s, and READ bursts of twelve reach 100.0 MB/s with link 0 just below (known issues 7 and 20) |
| Model counterexample cases | 26 of 26 pass `make tb-models`, 12 of them link cases through the RGMII peer, and `make tb-models-planted` catches 23 of 23 (run 32) |
| Link unit benches | The framing bench and the wrap bench (133,255 operations across the 16-bit wrap twice, a peer without its ACK duty for 290 us) pass in `make unit-framing`, with 4 planted errors, 5 planted faults and 2 wrap plants caught (run 30's CI). The session bench drops the link for one core cycle, by RGMII_CTRL bit 2 or the MAC's link detect, while a 1 KB reply passes to the MAC; the reply leaves whole with the session and reports of its start, and each new session sends exactly one ACK, with received number 0 and credit 1,024, 1.12 us after SYNC_ACK. Its two plants (reports cleared at the drop, an opening ACK owed twice) are caught (`make unit-framing` at commit 7a35ad7 with the bench added) |
| Line coverage | The CI suite reaches 98.4% of the 4,127 RTL lines that carry a Verilator line-coverage point (bar 90%, run 32) |
| Netlist smoke test | 6 of 6 steps pass on the synthesized netlist, and its planted LUT fault is caught (run 32) |
| Four-state reset check | No output pin unknown through the board reset and 20 domain resets applied one at a time, 49 pins; both planted faults caught (run 32) |
| Assertions | The area arguments of known issue 15 are asserted in every top-level test, and each assertion fails on a planted violation (run 32's CI) |
| Synthesis and pack | 67,917 LUT4 equivalents, 41,329 FF, 128 EBR; 73,780 of 83,640 TRELLIS_COMB (88%) after packing (run 32) |
| Unit timing | `make ooc` (run 32): every unit meets a third above its clock; RGMII framing 100.7 MHz against 66.7, SDRAM channel 134.0 against 133.3, MAC eth_tx 184.1 against 166.7 |
| Place and route | Met at commit 7a35ad7 (run 32): the committed seed 1 and seed 3 met every clock with no hold violation (core 66.2 and 67.8 MHz, eth_tx 175.5 and 165.9, SDRAM 124.2 and 125.1, USB 122.5 and 129.1) after 5,183 and 2,984 s of routing. Seed 2 stayed in the static placer's legaliser and seed 4 in routing congestion (1,443 arcs left after 9,941 s of routing) until the three-hour limit, so two of the four seeds have no routed design (known issue 2) |
| Floorplan | Every region in `flow/floorplan.py` (each RGMII MAC, each SDRAM channel and the usb side of the host bridge) is bound before placement. `make floorplan-check` in run 32: every region cell inside its region on seed 1, and on seed 3 all but 2 of sdram0's 946, 11 tiles outside, within the check's 1% bar |
| Routed crossings and I/O | `make crossings` and `make io-budget` in run 32, on the routed seeds 1 and 3: 473 crossing paths each, 0 failures, worst 3.41 and 3.38 ns against 8 ns; every I/O budget met, the smallest margins 0.20 ns (RGMII transmit) and 0.30 ns (SDRAM read capture hold), both resting on assumed part and board figures (known issue 9), with the USB input delay set on every input. The specification's crossing table and I/O figures are those of seed 1 |
| Hold | nextpnr-ecp5 checks hold after every route and prints the count only when it is not zero; `make hold-check` shows the check firing on the device. Every seed of runs 28, 30, 31 and 32 that routed had 0 violations in nextpnr's model, which has no fast corner (`runs/10-hold-check.md`) |
| Planted faults | Five active rows caught, one listed as equivalent (run 32's CI) |
| Release | Made: release 1.0 is commit 7a35ad7. `make release` from a clean clone (run 32) passed every step, and the bitstream was packed from the committed seed. Earlier attempts: runs 26, 28, 29, 30 and 31 |

The utilization per unit, from `make synth` at commit 7a35ad7 (run 32), is
given in the following table. The area passes of runs 16, 17 and 18 brought
the total down from 73,184 LUT4 equivalents at commit 4bdbd6e.

| Unit | Copies | LUT4 equivalent | FF | EBR | Estimate LUT | Estimate EBR |
|---|---|---|---|---|---|---|
| Port front end | 8 | 34,282 | 20,408 | 32 | 17,600 | 32 |
| L2 TLB | 1 | 1,183 | 1,519 | 12 | 4,500 | 12 |
| Walker | 1 | 3,374 | 2,410 | 0 | 5,000 | 6 |
| Crossbar | 1 | 7,048 | 1,660 | 8 | 4,000 | 8 |
| Register files and fault queue | 1 | 1,324 | 1,388 | 4 | 900 | 2 |
| Trace and counters | 1 | 2,529 | 1,471 | 32 | 2,500 | 32 |
| SDRAM channel | 2 | 1,704 | 1,476 | 8 | 4,000 | 8 |
| Host bridge | 1 | 1,520 | 1,056 | 4 | 900 | 2 |
| Request engine | 6 | 6,804 | 5,772 | 0 | 6,000 | 12 |
| RGMII port | 2 | 7,716 | 4,074 | 28 | 6,000 | 16 |
| Total with glue | | 67,917 | 41,329 | 128 | 51,400 | 130 |

LUT4 equivalents count LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4.

## Release

Release 1.0 is commit 7a35ad7. Its run, `make release` from a clean clone
(run 32, `runs/32-release-7a35ad7.md`), passed every step at full size: CI,
`make tb-full` with its listed misses, line coverage, the netlist smoke
test, the four-state run with each domain reset, the models and their
plants, `make ooc`, four-seed place and route, the floorplan, crossing and
I/O checks on the routed seeds, and the bitstream, packed from the committed
seed 1. The bars of the release are given in the following table.

| Bar | At 7a35ad7 | Run |
|---|---|---|
| Committed seed and one other meet every clock with hold | Met, seeds 1 and 3; seeds 2 and 4 not routed in three hours | 32 |
| SDRAM at the pins, 560 MB/s (70%) | Met, 707.0 MB/s (88.4% each channel) | 32 |
| Each link 100 MB/s each way | Met under full load (110.0 and 109.9) and split traffic (109.3 to 109.7); missed by bursts of twelve (100.0, just below) and a random mix (known issues 7 and 20) | 32 |
| Engines together 143 MB/s | Met, 250.4 MB/s | 32 |
| Every port within its token share | Met on admitted chunks in the 95 windows of full_load_rates that the share rule applies to, and in token_share_all_ports, which fails run alone (known issue 5); the byte measures of token_share_bytes miss (known issue 4). With engine weight 17 full_load_rates judges all 151 windows at CI length and all 1,000 at full length, and the worst error is 1.69% and 1.87% | 32 |
| Worst SDRAM patterns against the efficiency table | Met, 75.48% against 75%, 77.33% against 77% | 32 |
| Routed I/O budgets | Met on seeds 1 and 3, on assumed part and board figures (known issue 9) | 32 |
| Every crossing within its bound | Met, 473 paths on each routed seed | 32 |
| Line coverage 90% | Met, 98.4% | 32 |

The bitstream is not committed; `make release` rebuilds it from committed
files. The known issues below are those open at the release commit; the
commits after it change no RTL.

## Known issues

Each item below is open, with its reason.

1. The design is 67,917 LUT4 equivalents against the estimate of 51,400,
   and packs 73,780 of the device's 83,640 logic cells (88%, run 30). The
   port front end is 4,285 a copy against 2,200. Two area passes on it
   (`runs/01-port-area.md`, `runs/16-port-area.md`) leave the 32-entry
   fully associative micro-TLB compare (about 925), the 32-entry stream
   match (about 546) and the eight burst slots (about 755), whose sizes the
   specification fixes. The stream match has since been replaced by a
   256-word stream table per port in one EBR, written by a single matcher
   in the register bus unit, which brings synthesis to 65,234 LUT4
   equivalents and 136 EBRs (`runs/35-stream-tables.md`). Going lower needs
   another change of architecture, such as micro-TLB tags in LUT RAM with
   multi-cycle fills, which would change timing at the ports and has not
   been reviewed. The crossbar (7,048 against 4,000,
   `runs/17-crossbar-area.md`) is mostly the write data selects, the pass
   compare tree and pass values, and the return multiplexers. The register
   files (1,324 and 4 EBRs against 900 and 2), the trace unit (2,529 against
   2,500, `runs/18-config-trace-area.md`), the engines and the RGMII ports
   (28 EBRs against 16, with the larger link buffers) are also above their
   estimates. Neither is padded or cut to match. At this fill seeds route
   in 2,690 to 7,775 s or not in three hours (known issue 2).
2. Place and route of the release 2.0 netlist (65,331 LUT4 equivalents,
   71,198 of 83,640 logic cells, 85%) gave no routed design in three hours
   on any seed in run 41, with region cells bound to slice D alone. All four
   seeds placed in about 15 minutes; with four sites a tile bound, seed 3
   stalled in the static placer's legaliser (run 38), as seed 2 did in runs
   31 and 32. Routing ran with many simulations beside it. The release 1.0
   netlist with slices D and C bound routed seeds 2 and 3 with every clock
   met (run 36). The attempts so far are the binding density (runs 30 and
   31), the slice order (runs 36 and 38) and slice D alone (runs 39 and 41);
   the area of known issue 1 is the remaining lever. The release timing bar
   is met only at release 1.0 (run 32).
3. Hold is read from nextpnr's own check, whose model gives every flop on a
   global clock zero skew, takes the slow pip delays as the minimum and does
   not relate the PLL outputs, so there is no fast-corner hold figure and
   I/O hold is not checked (`runs/10-hold-check.md`).
4. token_share_bytes fails and is a listed miss. Its admitted-chunk measure,
   the specification's, passes within 2.9% (3.1% at full length), but its
   per-direction byte measures at the tenant ports exceed 5% in the write
   and mixed phases, because W data enters the write buffer ahead of
   admission, a 512-byte burst is 3% of a small share, and per-direction
   shares fall to 17 chunks. Shares under about 20 chunks per window cannot
   meet 5% with any arbiter that admits whole chunks (specification,
   section 7.4). token_share_all_ports runs both links and the six engines
   at uneven weights and passes short, with admitted chunks within 1.6% on
   every port in all 151 windows, and its byte measures are reported (up to
   17.8% on a link, set by its 1 KB operations).
5. token_share_all_ports is a listed miss. The link executor now fetches
   and issues during WRITE data, which removed port 0's 53-cycle gap, and
   the test passes at CI length, but at full length port 1 (link 1, weight
   40) has one 88-cycle demand gap at 1,318 us: four 1 KB WRITEs fill the
   port's 4 KB write buffer, a fifth waits at AW at the head of the receive
   buffer with READs behind it, and the port has nothing offered until the
   oldest WRITE's response frees room. A 16 KB peer window gives the same
   gap. Removing it needs a READ issued past a WRITE held at AW, or write
   buffer room freed per chunk, each a change of the interface not yet
   reviewed.
6. link_drop_midtraffic and link_drop_steady fail and are listed misses,
   because their byte check fails with no drop as well. Both hold every
   other port to 95% of its own delivered bytes in the 100 us before a link
   drop. Under the peer's random operations an engine's rate moves by up to
   35% with no drop. Under the steady load of link_drop_steady the other
   link falls to 0.918 at full length, and under random operations to 0.789
   and an engine to 0.856 (`make tb-full`, run 30); in run 26 the share rule
   on admitted chunks held within 1.3% on every port. Run with `+nodrop`, the same traffic gives
   0.848 for that link and 0.942 for an engine in the short run, lower than
   with the drop (0.943 and 0.971). A link's bytes at its tenant port differ
   from its admitted chunks by the W data taken ahead of admission and the
   R data returned in whole bursts, each up to about 1.5 KB of a 16 KB
   window, so no port that carries 1 KB operations can meet the byte check,
   and the drop raises the other link's admitted chunks rather than
   lowering them (`runs/23-link-drop-steady-control.md`, commit 7815ab1). A
   drop ended every outstanding operation within 6.9 us (5.5 us under random
   load) at that commit. From the common start state of run 37,
   link_drop_steady passes at CI length, alone and in its shard; it stays
   listed because the full-length run has not been repeated.
7. link_random_mix fails and is a listed miss. With a random 50/50 mix of
   1 KB READs and WRITEs and the engines running, a link carried 122.0 and
   89.6 MB/s (link 0) and 78.7 and 112.9 MB/s (link 1) to and from the FPGA
   at full length (run 30), against 109 to 110 MB/s for the split traffic of
   link_full_rate. The 200 us measure holds only 35 to 39 operations per
   link, and the draw sets how the bytes split between the directions: a
   draw of 14 READs in 32 holds the READs to 87 MB/s at the line rate (the
   specification's bandwidth budget gives the arithmetic). The two
   directions together now carry 191.6 to 211.6 MB/s against about 220 MB/s
   at the line rate. Operations wait only on overlapping byte ranges, and
   the read-after-write data check holds on every word.
8. When all eight ports fault at once, the longest wait of a presented
   fault record was 14 core cycles, one under the 15-cycle limit, so no
   record was lost and CNT_LOST stayed 0. The loss path is checked only by
   the port and trace unit benches.
9. The routed I/O budgets (`make io-budget`) rest on nextpnr's model,
   which gives the I/O buffers no delay, so each routed figure is only part
   of the assumed figure that holds it. On run 24 the USB input hold failed
   because the inputs had no input delay; each USB input now passes DELAYG
   in zero-hold mode, whose delay the model does not give, and the check
   reads its setting from the routed design. The SDRAM read capture hold
   margin stays 0.3 ns on assumed tOH and clock-to-pad figures, and the
   RGMII transmit margin of 0.2 ns is the size of its assumed terms. In
   run 32 both were met on the committed seed 1 and on seed 3, with the USB
   input delay set on every input.
10. Pages of one context whose VPN[35:9] differ in four or more of the
    folded bits can still share a micro-TLB tag and displace each other
    (more L2 lookups, never a wrong translation).
11. A loss of PLL A lock also resets both RGMII domains and clears
    RGMII_CTRL, so the PHYs stay in reset until the host writes bit 0 again,
    and the SDRAM controllers do not refresh during the loss, so DRAM
    contents are not kept across it on a board. A packet that the host sends
    during the delay of USB_RESET can be cut, and the reset's start logic
    rests on two synchronized flags whose order is argued, not proven. The
    four-state run therefore counts the SDRAM model's refresh lapses after
    the PLL A loss and the board reset apart, at most one per channel and
    reset, and fails on any other model error.
12. A late response on a reused ID after an engine abandon is taken as the
    new burst's response (tested by late_response_reused_id, as the
    interface specification allows). A SEED written while an engine is busy
    changes the bursts in flight.
13. A write that re-translates after an invalidation and then faults keeps
    the chunks it issued before, so part of it can land with a SLVERR
    response.
14. trace_translated checks the hit, miss, walk, fill and invalidation
    records of two ports on one translated context, one access at a time,
    so the loss of those records in a busy cycle is checked only by the
    unit benches, and the fault give-up record only by the port unit bench.
    Only its accept records are checked to the cycle. trace_force now
    allows the dropped count the range that a stop inside the force write
    permits, because the bench cannot know the stop cycle.
15. Some area changes rest on arguments that are asserted in simulation,
    not proven. Every top-level test checks, in `tb/tb_assertions.vh`, that
    the fault queue's block RAM is never read at an entry at the edge that
    writes it unless the queue is empty, that no trace counter goes more
    than 45 cycles between its turns, that neither crossbar staging nor
    return RAM is read at the word it writes in that cycle, and that each
    port's shared micro-TLB match vector, lookup compare and lap-bit rings
    equal separate compares computed in the bench. Each check fails on a
    violation planted in the design. They see only the states that the
    tests reach.
16. Not run or not done at the current commit: four-seed place and route
    of the committed floorplan, the routed checks on the committed seed and
    the bitstream (known issue 2); hold at a fast corner (known issue 3); a
    formal proof of the area arguments in known issue 15.
17. The TXC output cell of each link is reset through a synchronizer of
    its own in eth_tx90. TXC starts 25 ns after PLL B's LOCK rises in
    pll_b_loss (limit four eth_tx cycles), and 42 to 46 ns after the host
    clears RGMII_CTRL bit 3 in txc_reset_release (limit 52 ns, one core cycle
    for the registered enable and the synchronizer's cycles). The framing
    cannot offer a word in the first cycle after this reset ends at the top
    level, so that case is checked only by the MAC unit bench.
18. The SDRAM channel alone meets its out-of-context target (133.3 MHz)
    with the default seed at 134.0 MHz, and with `--seed` 1 to 4 at 123.0,
    141.5, 137.8 and 136.5 MHz, so seed 1 misses. Its limiting path is the
    command choice, from the slot and bank state through the want and
    issue terms to the enables of the command and address registers (eight
    to nine LUT levels, 5.5 to 6.3 ns of routing). The return-room sum was
    registered ahead of it (commit 56346b2). The channel meets 100 MHz in
    the full design with 27 to 32% margin (run 22).
19. The floorplan binds only single LUTs, flip-flops and the LUT and
    flip-flop pairs of the packer. The cells of carry and RAM clusters under
    a region's names (114 per MAC, 185 per SDRAM channel and 4 of the usb
    logic in run 30) have no region and are placed where the solver puts
    them. The floorplan check covers only the cells that the script puts in
    a region. On seed 4 of run 30, 3 of sdram0's 946 region cells were placed
    up to 12 tiles outside it, and on seed 3 of run 32, 2 were placed 11
    tiles outside, although each was bound and constrained, which the
    check's 1% bar allows; why the placer moved them is not found.
20. link_burst_mix fails at full length and is a listed miss. Run alone,
    bursts of eight 1 KB READs then eight WRITEs at 100 MB/s each way carry
    100.6 to 101.7 MB/s per link and direction at full length, and bursts
    of twelve 99.9 and 99.8 MB/s on link 0 and 100.0 each way on link 1. At
    CI length every figure passes (100.0 to 109.5 MB/s).
    The peer's replay window is now 16 KB and 32 frames, as the FPGA's. With
    8 KB it held the eighth WRITE of a burst of twelve in 4 and 7 of the 11
    bursts, for at most 2.9 us, and the figures for bursts of twelve were
    99.8/99.7 and 99.8/99.8 MB/s (`runs/34-link-burst-window.md`). With
    16 KB neither the window, the credit nor the reply room holds a frame,
    and every burst of twelve ends 1.0 to 3.2 us before the next starts, so
    the links keep up. The rate is payload over the time from the first
    burst's last reply to the last burst's, and the time from a burst's
    start to its last READ reply varies by 3.2 us with its first READ
    (7.1 to 10.3 us before that READ's reply starts), which moves the rate
    by about 0.26% either way over ten periods (specification, section 9.7).
    Link 0's first burst of twelve had the shortest first READ of the run,
    so its rate falls just below 100. A measure of offered bytes minus the
    growth of the peer's unsent backlog would give 100.0 everywhere, but it
    does not count operations sent and not answered, which would hide a
    shortfall of up to about 7 MB/s at full length, so it was not taken and
    the test stays as it is.
21. A peer that breaks its ACK duty after a reply (DR-24) and the sequence
    numbers across their wrap (DR-27) are tested only in the framing unit's
    wrap bench, and the link model has no reply direction. No top-level
    test reaches the wrap, because the testbench's peer holds 4,096
    operations, so its SYNC report settling, which compares modulo
    65,536, has not run on numbers that wrap.
22. The walker's reads in full_load_rates at full length are 3.09% of the
    pin bytes at commit 9ac00cd (run 37), above the 3% of the bandwidth
    budget. The test prints the figure and does not check it. With the
    engine weight of 10 the same start state gives 3.24%, and release 1.0's
    binary run alone gives 3.22%, so the figure depends on where the walks
    fall against the load and not on the weights. Run 32's 2.64% came from
    a shard in which earlier tests had set the start state.
23. Design state that no reset clears is left as it is between tests: the
    contents of the block and distributed RAMs. The MACs' receive clock
    dividers, which no reset clears either, are set to their initial value
    at each test's start (run 44). The 40 ns by which bypass_ctx ended later
    after reg_access (run 37) was not reproduced after the USB stall fix of
    run 44, and the seven tests of the quick suite now end at the same
    nanosecond in one process as alone, but the old build was not run again
    to show that the stalls were its cause.
