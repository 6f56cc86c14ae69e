# 35 Stream tables in block RAM

## Cause

Every port matched its stream against all 32 stream match entries in its own
logic, about 546 LUT4 equivalents a port (`runs/16-port-area.md`). A port's
number is fixed, so its result depends only on AxUSER and can be held in a
table of 256 words.

## Change

Each port now reads a 256 x 5 stream table (valid and context) in one EBR,
through `barbet_ram_sdp`, in the cycle that it accepts AR or AW. The word
reaches the RAM's output register two cycles later, where the check stage
uses it, so the checks still end two cycles after the handshake. The
register bus unit keeps the 32 entries and one matcher, and its rebuild
sequencer on the core clock rewrites the tables of the ports that an
entry's old or new value can match, one word a cycle, before the write is
acknowledged. A read of the word being written takes the write data into the
output register (`forward_hit` in `barbet_port_smatch.v`). After the core
reset all eight tables are written invalid in 256 cycles before any port
accepts a request.

The RAM model of `barbet_ram_sdp` now returns x (Icarus) or random bits
(Verilator) on a read of the word written in the same cycle. No existing
read reorder or write data buffer collision showed in the runs listed below.

## Figures

Synthesis (`make synth`), before at commit 7a35ad7 (run 32) and after on
this change, is given in the following table.

| Unit | LUT4 equivalent before | after | EBR before | after |
|---|---|---|---|---|
| Port front end, 8 copies | 34,282 | 30,743 | 32 | 40 |
| Register files and fault queue | 1,324 | 2,180 | 4 | 4 |
| Total with glue | 67,917 | 65,234 | 128 | 136 |

The saving is 2,683 LUT4 equivalents, against about 3,700 in the plan. Each
port saves 442, less than the 546 of the match, because the check stage
keeps its flops and the table read adds a pipeline stage of request flags.
The register bus unit's matcher and sequencer add 856.

Out-of-context timing (nextpnr-ecp5, `--freq 67`, as in `make ooc`) is
given in the following table. The before figures are those of run 24.

| Unit | Clock | Before MHz | After MHz | Target MHz |
|---|---|---|---|---|
| barbet_port | clk | 103.6 | 99.4 | 66.7 |
| barbet_config | cfg_clk | 123.0 | 116.5 | 66.7 |
| barbet_config | clk | - | 162.0 | 66.7 |

## Checks run

Unit benches: `make unit-port` and `make unit-config` pass. The port bench
writes its table from its entries and forces one table write into the cycle
of an AR handshake. With `forward_hit` tied to 0 that test fails (Icarus,
a timeout on the unknown word). The configuration bench compares all eight
tables with its own entries after every entry write, counts the table
writes before each acknowledge, and checks the build after a second reset.
With the acknowledge not held for the rebuild it fails.

Top-level bench in Verilator, CI suite in three shards: 56 of 61 pass, and
token_share_bytes, link_drop_steady, link_drop_midtraffic, link_random_mix
and link_burst_mix fail, all listed misses. link_burst_mix passed the CI
suite of run 32 in twelve shards. In three shards it carries 99.6 and 99.8
MB/s on link 0 for bursts of twelve, the margin of known issue 20, and the
same shard of the unchanged design at commit 7024612 fails it too (99.8 and
99.8 MB/s on link 0, 100.0 and 99.8 on link 1). Run alone on this change it
passes.

Icarus quick suite (`make tb-icarus`): 7 of 7 pass. Model cases
(`make tb-models`): 26 of 26 pass. Four-state run (`make four-state`): 49
pins, 20 domain resets, 0 unknown. `make lint` and `make asic-synth` pass.

Not run on this change: place and route, the full-length tests, line
coverage, the netlist smoke test and the planted-fault table.
