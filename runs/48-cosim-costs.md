# 48 Access costs on the co-simulation

## Run

`make cosim-costs` at commit 0baf530, on the co-simulation of the FPGA top
with the bridge's event word and MASK_WRITE. The program opens the socket,
probes the device so that the register RAM clear after the core reset is
behind it, and then times 16 of each access through the library: a
REG_READ of ID, a 4 KB MEM_WRITE and a 4 KB MEM_READ of the same block,
which the library sends as four 16-chunk packets. Simulated time is read
with the TIME message before and after each group, and wall time with the
host's monotonic clock. The machine carried other jobs (load 6 to 13 on 15
cores), so the wall figures are upper figures.

## Results

| Access, mean of 16 | Simulated | Wall | Words to the FPGA | Words from it |
|---|---|---|---|---|
| REG_READ | 0.52 us | 16.4 ms | 2 | 2 |
| 4 KB MEM_WRITE | 26.05 us | 498 ms | 1,027 | 1 |
| 4 KB MEM_READ, four 16-chunk packets | 34.48 us | 671 ms | 12 | 1,032 |

The co-simulation reported 1,000.6 us simulated in 19.7 s of wall time
(5.08e-5, one simulated microsecond in 19.6 ms), with no handshake, SDRAM or
peer error.

At the pins a 4 KB MEM_WRITE needs at least 1,027 usb cycles (10.3 us) and a
MEM_READ of 64 chunks 2 x 1,026 cycles (20.5 us), since the FPGA sends at
most one word every two cycles. The write takes 26 us because each chunk is
done in DRAM before the response, and the read in four packets 34.5 us
because each 16-chunk response leaves only once its data is in the return
buffer. A single 64-chunk MEM_READ took 24.0 us in the co-simulation's own
smoke test, but the library never issues one, because an event could then
wait behind it for up to 3.2 ms under full load.

Not measured: the same figures with device stalls, and under engine load.
