# 07 Channel reset: the channel went down before its last write burst ended

## Run

The top-level suite in Verilator (`tb_top +suite=all`) on the build of
commit 711cca7 repeated the `channel_reset_midtraffic` failure of run 05 at
the same time. A new bench option, `+watch_pa=<hex>`, prints every change to
the shadow entry of one 64-bit word. With `+watch_pa=211cf8 +trace_port=4`:

```
2342040.0 ns  watch 000000211cf8: register data 8002123458601cf8 pending 1 events 0
2344019.0 ns  watch 000000211cf8: DRAM word data 0000000f58601cf8 pending 1 events 0
2344020.0 ns  port 4 B id 2 resp 2
2344020.0 ns  watch 000000211cf8: release data 0000000000000000 pending 0 events 1
2344029.0 ns  watch 000000211cfc: DRAM word data 0000000f80021234 pending 0 events 1
2344029.0 ns  ERROR channel_reset_midtraffic: DRAM write at PA 000000211cfc that no accepted write or host write asked for (data 80021234 mask f)
```

The word carries seed 0x8002, so it is request engine 2's, on port 4; run 05
named port 2, which was wrong. The write (16 beats, two chunks) got SLVERR
while the last beat of its second chunk was still being written: the low
word landed 1 ns before the response and the high word 9 ns after it.

## Cause

The SDRAM channel dropped `up` in the core cycle after the host's request.
The crossbar then ended every chunk that was not done with an error, while
the controller, which learns of the request two sdram cycles later, went on
to finish the burst already on the pins. A write chunk in that burst was
therefore answered SLVERR and written anyway, up to about 16 sdram cycles
later. The bench settled the write at its response and saw the late word as
a write that nobody asked for. The failure depends on a write burst being on
the pins at the request, which is why it came and went with the traffic that
earlier tests left behind.

The SDRAM unit bench did not catch it: it treated the words of every chunk
ended by a reset as undefined, and its request fell where it fell.

## Fix

- `shell_sdram_channel`: from the request the channel takes no command and
  no write beat, but `up` stays high through a new drain state. It falls
  when the controller has quiesced and the last return entry has been
  delivered, so read beats and dones of the chunks started on the pins still
  arrive, and a chunk ended when `up` falls was never started.
- `shell_sdram_ctrl`: the quiesce ends only when the return pipeline is empty
  and the core side has taken every return entry.
- Interface rule 5 of the memory channel port and the specification's
  channel reset section now say this.
- SDRAM unit bench: the request is made in the cycle after a WRITE command
  reached the pins, and any word written while `up` is low fails the run.
  Against the previous controller and channel files the bench fails with
  five `SDRAM word written after up fell` errors; with the fix it passes and
  reports `up fell 380 ns after reset_request` in Icarus and 400 ns in
  Verilator.

## Outcome

| Run | Result |
|---|---|
| Top-level suite, Verilator, default seed | 18 passed, 0 failed |
| Top-level suite, seeds 2, 3, 4 | 18 passed, 0 failed each |
| SDRAM unit bench, Icarus and Verilator | pass; both planted bench faults still fail |
| SDRAM unit bench against the previous channel files | fails, 5 errors |

`channel_reset_midtraffic` is no longer a listed miss; `TB_KNOWN_MISSES` in
`tb/tb.mk` is empty.
