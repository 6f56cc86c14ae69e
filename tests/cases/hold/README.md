# Hold check case

Input for `make hold-check`, which places and routes `hold_late_clock.v`
twice on the LFE5U-85F with nextpnr-ecp5. With `GATED=1` the 512 capture
flops are clocked through a LUT whose output is kept off the global network
by the `noglobal` attribute, so their clock arrives through general routing
up to about 3 ns after the launch clock, while each data path is one short
net. nextpnr must report hold violations and exit non-zero. With `GATED=0`
the capture flops share the launch flops' global clock and the run must
report none.
