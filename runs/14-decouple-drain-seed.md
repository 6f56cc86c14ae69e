# 14 decouple_drain and the request engine seed

## Cause

decouple_drain failed on most USB stall seeds once the port judged AR and AW
acceptance from flops and the request engine loaded a command only into an
empty register. With the default seed it passed. Failing runs ended with:

```
91825.0 ns  decouple_drain: port 3 ended read id 2 va 123457600900 accepted at 86320 ns, 14 of 16 beats returned
279385.0 ns  ERROR decouple_drain: engine 1 counted 15 read beats with wrong data
```

Probes in a scratch copy (W beats of port 3, engine loads and mismatches)
showed the chain. At the decouple, engine 1 still held a 16-beat write of the
load (AW id 1, VA 0x123457600c80) in its address register. Its first beat was
already generated with SEED 0x8001. The test then put the engine in directed
mode with SEED 0xD00D, and after the release the port took the waiting write
and its beats 1 to 15 carried 0xD00D. The shadow memory followed the real
data, so no data check failed, but the read-back of the window after
CTRL.abandon expects SEED 0x8001 and counted those 15 beats. The partly
returned read in the log only marks the timing and is not involved.

Neither the port nor the engine breaks the Barbet Interface Specification or
the Barbet Subsystem Specification. A request that was never accepted is not
outstanding, so the engine may keep it valid across a decouple (section 11 of
the subsystem specification), and the engine takes SEED as each beat is
generated. The test changed SEED while a write of the load could still be
waiting. Registered acceptance never takes a request in its first cycle, so a
request waits in the engine more often, and the empty-register reload widens
that window. The port change alone left a write waiting in 3 of 21 runs, the
engine change alone in none.

## Fix

The port reset cycle of the test enters directed mode with a CTRL write alone
and leaves SEED at the load's value. It now also reads D_STATUS after the
release and fails unless the directed read returned OKAY with matching data.
The Barbet Interface Specification, section 6.6, states when SEED is taken.

## Runs

`build/tb/verilator/tb_top +test=decouple_drain +seed=N`, N from 1 to 20,
and the run with no seed. "Write waiting" counts runs whose first handshake
after the release (from `+trace_port=3`) was a 16-beat AW of the load.

| Build | Write waiting | Failed |
|---|---|---|
| Commit 57c2300 with the new request engine | 0 of 21 | 0 of 21 |
| Commit 59199b9 with the old request engine | 3 of 21 | 3 of 21 |
| Commit 59199b9 | 11 of 21 | 11 of 21 |
| Commit 59199b9 with this test change | 11 of 21 | 0 of 21 |

In every build the failing runs were exactly those with a write waiting. With
the old SEED change put back, the new D_STATUS check fails in the default run
(`D_STATUS 00000008`).

With the change, reset_each_domain passed with no seed and seeds 1 to 8.
abandon_during_decouple, late_response_reused_id and decouple_low_share_drain
passed with no seed and seed 2, and `make unit-engine` and `make unit-port`
passed. The whole suite was not run.
