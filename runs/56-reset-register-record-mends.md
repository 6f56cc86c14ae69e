# 56 Reset readys, trace decode, trace copy reset and DECERR decouple records

## Defects

Four rules of the specifications were broken at the ports of the ASIC
wrapper, and the same subsystem RTL is in the FPGA top.

| Rule | Seen | Cause | Mend |
|---|---|---|---|
| No port accepts a transfer in reset (Subsystem Specification, section 3) | hm_ready and hm_wready high in every cycle of a core reset; an offered write chunk taken in the reset and never carried out | both readys derived from the host slot and buffer count, which the reset clears to free | b29e20c |
| A write to an unused address is ignored (Interface Specification, section 5.2) | writes to 0x1200 to 0x13FF wrote TRACE_CTRL, TRACE_TRIGGER, TRACE_POST and TRACE_RDPTR and could arm a capture | the trace slave's write decode left out only the counter page | 2aec801 |
| Every register resets to 0 unless given (Interface Specification, section 6) | TRACE_DATA1 and TRACE_DATA2 returned the copy taken before the reset | the 72-bit copy had no reset | 4452992 |
| Every ended request leaves one DECOUPLE or LINK record unless it has faulted (Subsystem Specification, section 11) | a bypass request past the DRAM size, open at a decouple or link drop, left no record | the DECERR mark set the slot's faulted flag, which kept the decouple's record out | 1e64abc |

The same pattern as the first defect was found by reading the ready
outputs of the subsystem and shell. The link executor's m_bready was tied
high and its m_rready was high whenever no session was open, reset
included. The port's s_wready, rb_ack and the request engines' response
readys came from flops that the reset clears, so they could be high in the
first cycle of an asynchronously asserted reset, and rb_ack for a whole
configuration cycle. All of these are now ANDed with the reset in
b29e20c. The async FIFOs, the SDRAM channel and the host decoder already
gated theirs. No other write decode of the configuration unit, shell
registers or request engines ignores address bits, and a test that reads
every register after a core reset found no other register without its
reset value, among the bits that it sets before the reset.

## Tests

Six top-level tests were written from the specifications, apart from the
mends. Each was run on the bench of commit ce41e6e's RTL with the tests
added, and on the mended RTL.

| Test | ce41e6e RTL | Mended RTL |
|---|---|---|
| host_port_in_reset | FAIL, 22 errors: hm_ready and hm_wready high in 26 of 26 reset cycles, the executors' rready and bready in 26 of 26, the engines' in 1 of 26, the command and 8 beats taken in the reset, no done, chunk not in DRAM | PASS |
| trace_unused_write | FAIL, 5 errors: TRACE_TRIGGER 0xFF, TRACE_POST 0x1FFF, TRACE_STATUS 1, later TRACE_STATUS 3 and TRACE_RDPTR 0x1FFF | PASS |
| trace_data_reset | FAIL: TRACE_DATA1 0x64900000, TRACE_DATA2 0x4 after the reset | PASS |
| decerr_decouple_record | FAIL: 0 records, expected 2 DECOUPLE | PASS |
| decerr_link_record | FAIL: 0 records, expected 2 LINK | PASS |
| reset_values_after_use | FAIL on TRACE_DATA1 and TRACE_DATA2 only, in Verilator and Icarus | PASS |

The five rule tests failed the same way in Icarus on the old RTL. Their
eleven plants and the reset test's plant are caught on the mended bench
(`make tb-planted` with those entries).

The CI suite of 92 tests (`make tb-verilator-suite`) was run on the bench
of ce41e6e and on the same bench with the mended RTL. The logs of all
twelve shards were identical line for line apart from Verilator's own
timing lines, so no existing test saw a change. `make lint` and `make unit`
passed on the mended RTL.

## Not run here

The release steps, place and route included, ran at the merged commit in
run 57. The shell's readys are checked only in the core reset of
host_port_in_reset, which comes from a loss of PLL A lock; a reset of the
ASIC wrapper's rst_n alone is not applied by the FPGA bench.
