# 02 Planted faults, first runs

## Runs

The table `tests/cases/planted_faults.tsv` was committed with five rows
(F01 to F05) before its first run. `make planted` applies each active row to
a private copy of the tree and runs the row's check there.

| Row | Line | Check | First run | Now |
|---|---|---|---|---|
| F01 | crossbar host admission, `==` to `!=` | unit-xbar | caught | caught |
| F02 | walker MSHR allocation, `==` to `!=` | unit-walker | hung, no time limit in the runner | caught by the 600 s limit |
| F03 | L2 hit answer, block bit forced to 1 | unit-l2tlb | missed | see below |
| F04 | SDRAM return space, `==` to `!=` | unit-sdram | missed | equivalent |
| F05 | I/O standard of usb_data[2] | check-pins, check-clocks | caught | caught |
| F06 | SDRAM quiesce flag, `==` to `!=` | unit-sdram | drawn after F04 | see below |

## Causes and fixes

The runner had no time limit, so the F02 copy of the walker bench ran for
over 30 minutes. A check that hangs has failed, as it would in CI, so the
runner now stops each check after 600 s and counts it as caught.

F03 reports every L2 hit as a 2 MB block, which makes a port store a block
entry with the wrong frame. The L2 bench never looked at the block bit of an
OK answer. It now fails any block answer for a page that its tables map as
4 KB, and still passes on the correct RTL.

F04 clears the count of read data still in flight to the return FIFO. The
FIFO's reader pops every cycle and at most two read bursts are in flight, so
level plus pending stays under 24 of 64 entries and the room check never
limits. The row stays listed as equivalent, and F06 was drawn from the same
controller.
