.. ----------------------------------------------------------------------------
.. specification.rst  Barbet subsystem specification
.. ----------------------------------------------------------------------------

================================
Barbet Subsystem Specification
================================

.. sectnum::

Design
======

Subsystem and shell
-------------------

The Barbet subsystem translates and checks the memory accesses of eight tenant
AXI4 ports and sends them to two shared DRAM ports. Each access is tagged with
a stream ID, matched to one of sixteen translation contexts, translated through
four-level page tables held in DRAM, and checked against the context's windows
and permissions. An access that fails a check returns an error response and
leaves a fault record for the host.

The prototype places the subsystem, unchanged, in an FPGA shell on an
LFE5U-85F-8BG756C. The shell supplies two 32-bit SDR SDRAM channels, two RGMII
links that carry remote tenants on ports 0 and 1, six request engines that
stand in for the accelerator on ports 2 to 7, and a USB FIFO bridge for the
host. The host bridge has its own physical memory port into the channel
arbiters, so the host can write page tables. It is not one of the eight
tenants. Each RGMII link runs the memory operations of its remote tenant on
its port through the framing of the Barbet Interface Specification, section
10.

The subsystem RTL instantiates no FPGA primitive, PLL or clock logic. Every
clock-gated group and the configuration group are driven by two cells that
return a clock and an enable (section 2.3). Only the cell set in the file list
differs between the FPGA and the ASIC build, so the prototype runs the RTL that
tapes out.

Invariants
----------

The invariants of the subsystem and the means that keep them are given in the
following table.

==========================================================  ==========================================================  =======
Invariant                                                   Kept by                                                     Section
==========================================================  ==========================================================  =======
No access goes outside its context's tables and bounds      stream match, windows, descriptor checks, PAGE_CROSS        4
Bypass contexts pass through unchecked                      bypass flag, only the DRAM size gives DECERR                4.2
Read data for each AXI ID returns in issue order            reorder buffer and response slots in acceptance order       5
No tenant's misses, faults or reset stall another           round-robin L2 and walker, MSHR reserve and cap, fault      6, 9.3
                                                            queue that drops, own buffers per port
An invalidation covers every later access                   marking, retranslation and the fence                        10
A decoupled port drains and blocks                          flush of queued chunks, drain of admitted ones              11
Each tenant gets its token share within 5% per 100 us       one pass value per port across both channels                7.4
==========================================================  ==========================================================  =======

Units
-----

The unit budget is given in the following table. The LUT and EBR figures are
the specification's estimates, and no multiplier is used.

==========================================  =====  ======  ====
Unit                                        Count  LUTs    EBRs
==========================================  =====  ======  ====
Port front end                              8      17,600  32
Shared L2 TLB                               1      4,500   12
Walker, MSHRs, walk cache, context table    1      5,000   6
Crossbar and channel arbiters               1      4,000   8
SDRAM controller with speed bridge          2      4,000   8
RGMII MAC, framing, speed bridge            2      6,000   16
Request engine                              6      6,000   12
Trace capture, trigger, counters            1      2,500   32
Host bridge, register bus, fault queue      1      1,800   4
Total                                              51,400  130
==========================================  =====  ======  ====

The device has 83,640 LUT4s and 208 EBRs of 18 Kbit, so logic fill is 61% and
EBR fill is 63%. The port front ends, L2 TLB, walker, crossbar, register bus
with fault queue and trace unit form the subsystem. Everything else belongs to
the shell.

The units as synthesized (``make synth``, synth_ecp5 -nowidelut with unit
boundaries kept) are given in the following table, for the six walks,
stream tables and held link WRITEs at commit d674c37. LUT4 equivalents
count each LUT4, two for each carry cell and four for each 16 x 4 LUT RAM.

==========================================  =====  ===============  ======  ====
Unit                                        Count  LUT4 equivalent  FF      EBRs
==========================================  =====  ===============  ======  ====
Port front end                              8      30,743           20,184  40
L2 TLB                                      1      1,183            1,519   12
Walker                                      1      3,428            2,419   0
Crossbar and channel arbiters               1      7,046            1,660   8
Register files, fault queue, stream match   1      2,156            1,491   4
Trace capture, trigger, counters            1      2,529            1,471   32
SDRAM channel                               2      1,704            1,476   8
Host bridge                                 1      1,520            1,056   4
Request engine                              6      6,804            5,772   0
RGMII port                                  2      8,627            4,586   28
Total with the top and glue                        66,173           41,729  136
==========================================  =====  ===============  ======  ====

After packing, the design takes 72,148 of the device's 83,640 logic cells
(86%), against 71,198 (85%) before the held WRITEs at commit 4a26dc5. The
port front ends, the crossbar and the RGMII ports are above the budget, and
the walker, L2 TLB and SDRAM channels below it.

Memories
--------

The memories in block RAM are listed in the following table, with the EBRs
that synthesis gives each instance. An EBR is 18 Kbit, used as 512 x 36 in
pseudo dual-port mode unless the organization gives another shape.

=============================  ============================  =====  ====  ===========================================
Memory                         Organization                  Count  EBRs  Use
=============================  ============================  =====  ====  ===========================================
Read reorder buffer            512 x 64                      8      2     64 chunk slots of read data, 4 KB per port
Write data buffer              512 x 72                      8      2     64 chunk slots of data and strobes, 4 KB
Stream table                   256 x 5                       8      1     valid and context for each AxUSER value
L2 TLB way                     512 x 108                     4      3     80-bit entry, the rest spare
Crossbar staging buffer        64 x 72                       2      2     write data of admitted chunks, per channel
Crossbar return buffer         64 x 64                       2      2     read data of admitted chunks, per channel
SDRAM write data FIFO          64 x 72, two clocks           2      2     write beats and strobes to the channel
SDRAM read data FIFO           64 x 66, two clocks           2      2     read beats and status from the channel
RGMII replay buffer            2,048 x 64 (2,048 x 9)        2      8     16 KB of replies reserved, not acknowledged
RGMII receive buffer           1,024 x 64 (1,024 x 18)       2      4     8 KB of operations accepted, not issued
RGMII transmit FIFO            512 x 68, two clocks          2      2     MAC transmit bytes, core to eth_tx
Trace buffer                   8,192 x 72 (1,024 x 18)       1      32    circular buffer of trace records
Register read-back copy        512 x 32                      1      1     read values of the port, stream and context registers
Fault queue                    32 x 75                       1      3     fault records
Host return buffer             128 x 64                      1      2     read data of host DRAM reads
Host FIFOs                     512 x 32 and 512 x 33         2      1     USB receive words and response words
=============================  ============================  =====  ====  ===========================================

The total over all instances is 136 of the device's 208. The unit budget
gives 130 and 8 more for the stream tables. The link buffers take 12 EBRs
more than the budget, because both were doubled to carry bursts of READs
(section 9.7). The walker and the request engines, which the budget gives 6
and 12, use none.

Every other memory is small and is in LUT RAM (TRELLIS_DPR16X4), as
synthesis maps it. Most of them are read in the cycle that their address is
formed, which the registered read of an EBR cannot do, and an EBR would
leave most of its 512 words unused. These are the walker's MSHR keys, walk
steps, walk cache and refusal queue, the request engines' tag, read order
and data check tables, the crossbar's port and walker queues and chunk
order, the ports' chunk tags, frames and micro-TLB data, the link
executor's order tables and frame stamps, the MAC receive FIFOs, the SDRAM
command FIFOs and bank rows, the context page numbers and the trace
counters' high halves.

An L2 entry holds valid, context, the 36-bit virtual page, the 36-bit frame,
read, write and from-block, 80 bits in all. The way word is 108 bits because a
true dual-port EBR is at most 18 bits wide, so each way uses three pseudo
dual-port EBRs side by side.

Clocks
======

Domains
-------

The design has seven clock domains that hold logic, listed in the following
table. Two phase-shifted copies clock only the output register of a clock pin
and hold no other logic.

=========  ===========================  =================================  =================================================
Domain     Frequency                    Source                             Used by
=========  ===========================  =================================  =================================================
core       50 MHz                       PLL A CLKOP from the 25 MHz input  subsystem, engines, MAC and host bridge core sides
config     one edge in two of core      configuration divider cell         register bus and register files
sdram      100 MHz                      PLL A CLKOS                        both SDRAM controllers
eth_tx     125 MHz                      PLL B CLKOP                        both RGMII transmitters
eth_rx0    125 MHz, +/-100 ppm          RXC of PHY 0 on PCLKT7_0           RGMII receiver 0
eth_rx1    125 MHz, +/-100 ppm          RXC of PHY 1 on PCLKT6_0           RGMII receiver 1
usb        100 MHz                      bridge device, PCLK pin            host FIFO interface
=========  ===========================  =================================  =================================================

The phase copies are sdram_out (PLL A CLKOS2, 100 MHz), which drives the SDRAM
clock pins through ODDRX1F, and the 90 degree copy of eth_tx (PLL B CLKOS),
which drives the TXC pins through ODDRX1F. A received RGMII clock stops when
its link drops.

The core and sdram clocks come from one PLL, but every crossing between them is
built as an asynchronous crossing, because the ASIC relates them differently.

PLL settings
------------

Both PLLs take the 25 MHz board clock with CLKI_DIV 1 and run the VCO at
500 MHz with CLKOP as feedback, PLL A with CLKFB_DIV 2 and PLL B with
CLKFB_DIV 5. The board clock enters on ball B3, the input pin of the
upper-left PLL, which is PLL B. No ball feeds both PLLs directly, so PLL A,
placed upper right, takes the same clock through general routing. The outputs
are given in the following table.

======  ======  ==========  =======  =========================================
PLL     Output  Frequency   Divider  Phase
======  ======  ==========  =======  =========================================
A       CLKOP   50 MHz      10       0
A       CLKOS   100 MHz     5        0
A       CLKOS2  100 MHz     5        +5.0 ns (180 degrees), from section 15.1
B       CLKOP   125 MHz     4        0
B       CLKOS   125 MHz     4        +2.0 ns (90 degrees)
======  ======  ==========  =======  =========================================

The PLL B phase is one VCO period of 2 ns (CPHASE 4, against 3 for zero
phase). The PLL A phase is two and a half VCO periods and uses the fine step
of one eighth of a VCO period, 0.25 ns (CPHASE 6, FPHASE 4). It is set by the
parameter SDRAM_CLK_PHASE of the FPGA top, in degrees of the 100 MHz clock
and in steps of 9 degrees.

Clock-gate and configuration-clock cells
----------------------------------------

The subsystem reaches its clock-gated group and its configuration group only
through the two cells in the following table. Every flop of such a group is
written ``always @(posedge group_clock) if (group_enable)``, so both targets
update the same flops on the same core edges.

=================================  =================================  ==================================
Cell                               FPGA cell set                      ASIC cell set
=================================  =================================  ==================================
barbet_cell_clock_gate             clk_out = clk_in,                  latch-based clock gate,
                                   en_out = enable | test_enable      en_out = 1
barbet_cell_clock_divider          clk_out = clk_in, en_out high      clk_out = clk_in divided by 2
                                   in one core cycle of two           from a flop, en_out = 1
=================================  =================================  ==================================

The trace unit is the only gated group in this release. Inside the subsystem
its gate has enable tied high and test_enable tied low, so the group runs on
every core cycle on both targets.

The configuration group runs on one core edge in two on both targets. A port
on the configuration clock gets that clock or its phase at the subsystem
boundary. The subsystem therefore outputs cfg_clk and cfg_en, and the host
bridge runs its register bus master on them. On the FPGA cfg_clk is the core
clock and cfg_en is the divider phase. On the ASIC cfg_clk is the divided clock
and cfg_en is tied high.

A level from the configuration group is stable for two core cycles. A
one-cycle pulse into the core group (inv_start, a port's clear and a port's
f_ready) is a toggle in the configuration group compared with its copy in the
core group, so it lasts exactly one core cycle on both targets. A one-cycle
pulse the other way (a record lost by a port) flips a toggle in the core
group, which the configuration group registers and acknowledges. Pulses that
arrive while a flip is still pending merge into it, which is enough for the
interrupt bit that they set. The interrupt output irq is a flop of the
configuration group, so on the ASIC it changes only on the divided clock. No
multicycle exception is used for the configuration group, so its paths are
timed at the full core rate on the FPGA.

Crossings
---------

The clock crossings are listed in the following table. Each asynchronous FIFO
resets both of its sides through a handshake, and each synchronizer is a
``common_sync2`` or ``common_reset_sync`` instance. The capture column names
the synchronizer or FIFO memory instances whose flops take the crossing, and
the bound is one period of the faster of the two clocks. The routed column
gives the longest path of the row in the routed design of the committed seed
1 at commit ae7327c (sign-off run 58), written by ``make crossing-table``, and it is
refreshed by each full run.

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 30 8 8

   * - From
     - To
     - Content
     - Capture flops
     - Bound ns
     - Routed ns
   * - core
     - sdram (x2)
     - command, write data and return FIFO pointers (Gray) and flush handshakes
     - ``u_sdram*.u_*_fifo.u_sync_*``
     - 10.0
     - 1.22
   * - sdram (x2)
     - core
     - command, write data and return FIFO pointers (Gray) and flush handshakes
     - ``u_sdram*.u_*_fifo.u_sync_*``
     - 10.0
     - 1.40
   * - core
     - sdram (x2)
     - command words, LUT RAM
     - ``u_sdram*.u_cmd_fifo.mem``
     - 10.0
     - 0.12
   * - core
     - sdram (x2)
     - write data words
     - ``u_sdram*.u_wd_fifo.mem``
     - block RAM
     - inside the block RAM
   * - sdram (x2)
     - core
     - read data and done
     - ``u_sdram*.u_ret_fifo.mem``
     - block RAM
     - inside the block RAM
   * - sdram (x2)
     - core
     - channel up and channel status
     - ``u_sdram*.u_sync_status``
     - 10.0
     - 1.39
   * - core
     - sdram (x2)
     - channel down request
     - ``u_sdram*.u_sync_down``
     - 10.0
     - 1.14
   * - eth_rx (x2)
     - core
     - receive FIFO write pointer (Gray) and flush handshake
     - ``u_rgmii*.u_mac.u_rx_fifo.u_sync_*``
     - 8.0
     - 1.46
   * - core
     - eth_rx (x2)
     - receive FIFO read pointer (Gray) and flush handshake
     - ``u_rgmii*.u_mac.u_rx_fifo.u_sync_*``
     - 8.0
     - 1.65
   * - eth_rx (x2)
     - core
     - received frames with status, LUT RAM
     - ``u_rgmii*.u_mac.u_rx_fifo.mem``
     - 8.0
     - 0.12
   * - core
     - eth_tx (x2)
     - transmit frames
     - ``u_rgmii*.u_mac.u_tx_fifo.mem``
     - block RAM
     - inside the block RAM
   * - core
     - usb
     - host response words
     - ``u_host.u_tx_fifo.mem``
     - block RAM
     - inside the block RAM
   * - usb
     - core
     - host request words
     - ``u_host.u_rx_fifo.mem``
     - block RAM
     - inside the block RAM
   * - eth_rx (x2), eth_tx
     - core
     - activity and frame-start toggles, transmit underrun toggle
     - ``u_rgmii*.u_mac.u_sync_events``
     - 8.0
     - 1.12
   * - core
     - eth_tx (x2)
     - transmit and start FIFO write pointers (Gray) and flush handshakes
     - ``u_rgmii*.u_mac.u_tx_fifo.u_sync_*``, ``u_rgmii*.u_mac.u_tx_start_fifo.u_sync_*``
     - 8.0
     - 1.55
   * - eth_tx (x2)
     - core
     - transmit and start FIFO read pointers (Gray) and flush handshakes
     - ``u_rgmii*.u_mac.u_tx_fifo.u_sync_*``, ``u_rgmii*.u_mac.u_tx_start_fifo.u_sync_*``
     - 8.0
     - 1.40
   * - core
     - usb
     - host FIFO pointers (Gray) and flush handshakes
     - ``u_host.u_*x_fifo.u_sync_*``
     - 10.0
     - 1.40
   * - usb
     - core
     - host FIFO pointers (Gray) and flush handshakes
     - ``u_host.u_*x_fifo.u_sync_*``
     - 10.0
     - 1.20
   * - usb
     - core
     - transmit path empty
     - ``u_host.u_reset.u_sync_tx_idle``
     - 10.0
     - 1.14
   * - core
     - usb
     - subsystem interrupt
     - ``u_host.u_usb.u_sync_irq``
     - 10.0
     - 1.38
   * - core
     - eth_tx, eth_tx90, eth_rx (x2)
     - reset enables from RGMII_CTRL and the link state, asynchronous assertion, synchronized release
     - ``u_clocks.u_eth_*_reset``
     - 8.0
     - 3.71
   * - core
     - usb
     - reset enable from USB_RESET
     - ``u_clocks.u_usb_reset``
     - 10.0
     - 2.29
   * - asynchronous
     - every domain
     - board reset and PLL lock into every reset synchronizer
     - ``u_clocks.u_*_reset``
     - none
     - 12.10
   * - asynchronous
     - core
     - PLL A and PLL B lock status
     - ``u_shell_regs.pll_a_sync``, ``u_shell_regs.pll_b_sync``
     - none
     - 5.15

Every Gray-coded pointer and every synchronizer input must have a routed
delay of at most one period of the faster of its two clocks (8 ns with an
Ethernet clock, 10 ns otherwise). FIFO data is read only after its pointer
has passed two synchronizer flops, so the data paths need no tighter bound
and are held to the same one. Where the FIFO memory is a block RAM, the
crossing is inside the RAM and no routed path may reach it. A path from the board reset pin or a PLL lock
output has no launch clock and is listed without a bound. nextpnr-ecp5 takes
no max-delay constraint, so on the FPGA the bound is checked after routing
by ``make crossings``. It reads every path into a flop whose data, enable or
reset comes from another clock domain out of the routed design of each seed
that finished routing, and fails on a path over its row's bound, on a crossing flop that no row
names and on a row that no path matches. A path is the launch flop's
clock-to-output, the routing and logic of nextpnr's model and the capture
setup. The write-to-read time of a LUT RAM is not in that model, so a FIFO
data figure starts at the RAM output. An ASIC flow constrains the same paths
with a max-delay constraint. The configuration group is synchronous to the
core clock (section 2.3) and has no crossing.

The subsystem's irq is a register of the configuration group, so it crosses
from the core clock into usb. It changes only at enabled edges, and its
shortest level of one configuration cycle lasts four usb cycles, so the
synchronizer sees every edge. In sign-off run 58 its one path was 1.20 to
2.18 ns long on the four seeds.

The RGMII frame FIFOs come with the framing. In this release each link
crosses from its receive domain to the core only an activity toggle and a
frame-start toggle, each through a two-flop synchronizer.

Resets
======

Each domain has its own reset. Board reset and loss of PLL lock assert it
asynchronously. The host's holds on an RGMII receiver or transmitter, a link
going down and the host's request of a usb reset also assert the reset of
that domain asynchronously, from a core-domain flop that cannot glitch. The
RGMII enable flops are cleared by the core reset, so every core reset also
holds both eth_tx and both eth_rx domains. A transmit domain is released one
core cycle and two eth_tx cycles after the core reset ends, and a receive
domain once its link is declared up again. A channel reset requested by the
host does not reset the sdram domain. The controller quiesces its pins and then
holds itself and the sdram side of its FIFOs, which are cleared through a
handshake (section 13). Every reset is released through a two-flop
synchronizer in its own domain. Inside the subsystem the reset is the
synchronous, active-low rst_n.

The reset sources are given in the following table.

================  ============  =============  ======================  =================================
Reset             Board reset   PLL lock       Host request            Other
================  ============  =============  ======================  =================================
core and config   yes           PLL A          none                    none
sdram, channel c  yes           PLL A          CHAN_CTRL bit c         none
eth_tx, link p    yes           PLL B, PLL A   RGMII_CTRL bit 3        core reset
eth_rx, link p    yes           PLL A          RGMII_CTRL bit 2        core reset, receive clock silent
                                                                       for 5 us
usb               yes           none           USB_RESET               none
tenant port p     with core     with core      PORT_CTRL bit 1         none
================  ============  =============  ======================  =================================

PLL A reaches the RGMII domains only through the core reset. A loss of PLL B
lock resets both eth_tx domains and nothing else.

A domain reset always resets both sides of its asynchronous FIFOs through the
handshake. The far side holds its ready low until the handshake completes, so
no port accepts a transfer while the logic behind it is in reset. After a
reset ends, each ready output rises once the logic behind it can take a
transfer. A transfer offered in the first cycle after the reset ends is taken
when ready rises, and it is never lost or taken twice. Every control output
(valid, ready, request and the pin strobes) is reset to its inactive value.
The effect of each reset on traffic is given in section 14.

Every reset source and the top-level tests that apply it are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Source
     - Domains and state reset
     - Top-level test
   * - board reset (btn_rst_n)
     - every domain
     - Every test starts with one. The four-state run checks the idle pins
       after it.
   * - PLL A loss of lock
     - core and config, both sdram, and through the core both eth_tx and
       both eth_rx
     - pll_a_loss
   * - PLL B loss of lock
     - both eth_tx
     - pll_b_loss
   * - core reset from PLL A
     - every tenant port, engine, register and the core sides of every
       crossing
     - pll_a_loss, stream_core_reset_first_access, host_port_in_reset
       (a host write chunk offered through the reset) and
       reset_values_after_use (every register read after it)
   * - SDRAM channel 0 and 1 (CHAN_CTRL bits 0 and 1)
     - the controller of channel c and both sides of its FIFOs
     - reset_each_domain and channel_reset_midtraffic, each channel in
       turn, and channel_reset_first_access. walks_channel_reset, each
       channel while six walks have descriptor reads open.
   * - RGMII receiver hold, link 0 and 1 (RGMII_CTRL bit 2)
     - eth_rx p
     - link_rx_hold
   * - RGMII transmitter hold, link 0 and 1 (RGMII_CTRL bit 3)
     - eth_tx p
     - link_tx_hold
   * - link drop, link 0 and 1 (receive clock silent for 5 us)
     - eth_rx p, and tenant port p decoupled
     - reset_each_domain stops each receive clock with no traffic.
       link_drop_midtraffic, link_drop_steady, link_drop_all_missing and
       link_drop_low_share. walks_link_drop, link 0 with walks of its own
       and of other ports running.
   * - usb reset (USB_RESET)
     - usb, and both sides of both usb FIFOs
     - host_reset_under_load. The host bridge unit bench
       applies it with read chunks outstanding.
   * - tenant port reset, ports 0 to 7 (PORT_CTRL bit 1)
     - port p (section 11)
     - reset_each_domain on every port, decouple_drain on port 3.
       walks_port_reset on port 3 with walks of its own and of other
       ports running.
   * - tenant port decouple, ports 0 to 7 (PORT_CTRL bit 0)
     - None. The port drains and blocks.
     - reset_each_domain and decouple_drain, each before the port reset.
       decouple_low_share_drain.
   * - request engine abandon (engine CTRL bit 3)
     - the engine's issue and response logic
     - decouple_drain, on engine 1 after its port reset.
       abandon_during_decouple.

Translation model
=================

Streams, contexts and faults follow the model of the ARM SMMU as used in
"ZUCL 2.0: Virtualised Memory and Communication for ZYNQ UltraScale+ FPGAs",
section 7.2. A client device presents a stream ID, stream match registers
associate streams with contexts, and each context holds the translation setup
for its streams. The same paper, section 7.1, asks that one context cannot
block another and that a context can be reset when its device is reassigned.
This design adds per-context windows, and window, decouple, link and channel
faults.

Streams
-------

A tenant tags each request with an 8-bit stream ID on AxUSER. The port prefixes
its own number, so the full stream is ``{port[2:0], AxUSER[7:0]}`` and one
tenant cannot present another tenant's stream. The stream match table has 32
entries. An entry matches a stream when the entry is valid and the stream
equals the entry's stream on every bit set in the entry's mask. The lowest
matching index wins. An unmatched stream faults STREAM.

Unlike an unconfigured SMMU, which passes every access, an unmatched stream
never passes. A bypass context gives pass-through to the streams that the host
selects. An entry whose mask has bits 10:8 clear matches streams from every
port. The host uses this only for a region that tenants share, as in the
shared regions described in the same section 7.2.

Because a port's number is fixed, the result of the match depends only on
AxUSER. Each port therefore holds a stream table of 256 words in one EBR,
indexed by AxUSER. A word holds a valid bit and the 4-bit context of the
winning entry, and a word with no matching entry holds 0. The 32 entries and
one matcher sit in the register bus unit, which writes the tables.

A write to SMR_i or SMR_CTX_i starts a rebuild on the core clock. The rebuild
covers every port that the entry's old or new value can match, that is, every
port p for which the value is valid and ``(p ^ stream[10:8]) & mask[10:8]``
is 0. It takes these ports in ascending order and, for each, every AxUSER
value from 0 to 255 in ascending order. One word per core cycle is run through
the matcher, with the registers as they are after the write, and written into
that port's table. A port that neither value can match keeps its table,
because its result cannot change.

The register write is acknowledged only after the last word of its rebuild
has been written. A request accepted after the acknowledge therefore uses the
new entry, and a request accepted while the rebuild runs uses either the old
or the new result for its stream. A rebuild takes 256 core cycles per port,
as in the examples of the following table, in addition to the usual time of a
register write.

=============  ================================================  ===========  =======
Ports rebuilt  Example                                           Core cycles  Time
=============  ================================================  ===========  =======
0              both values invalid                               0            0
1              both values name one port (mask bits 10:8 set)    256          5.1 us
2              the old and the new value name different ports    512          10.2 us
8              either value has mask bits 10:8 clear             2,048        41.0 us
=============  ================================================  ===========  =======

A full setup of the 64 stream registers therefore takes at most 2.6 ms.

A port reads its table in the cycle that it accepts AR or AW, through the
RAM's output register. An EBR returns an undefined word when the word being
read is written in the same cycle, so the port compares the rebuild's write
address and its own write enable with its read address. On a match it loads
the write data into the output register in place of the RAM's word, and the
request uses the new result.

After the core reset the register bus unit writes every word of all eight
tables to 0, the eight tables in parallel, in 256 core cycles. No port accepts
a request until this build has ended, and a rebuild requested meanwhile waits
for it. A port reset leaves the port's table unchanged.

Contexts
--------

Each of the sixteen contexts holds the fields in the following table. Page
numbers are 36 bits and window limits are inclusive.

==============  ==============================================================
Field           Meaning
==============  ==============================================================
enable          when 0, every access through the context faults CONTEXT
bypass          when 1, the physical address is the virtual address
root            frame of the level 0 table, must be below the DRAM size
vbase, vlimit   first and last virtual page of the virtual window
obase, olimit   first and last physical page of the output window
==============  ==============================================================

A bypass access whose last byte is at or above the DRAM size (128 MB) returns
DECERR and leaves no fault record. A bypass context does not check windows,
descriptors or permissions, but its requests are still checked for STREAM,
CONTEXT and UNSUPPORTED.

Page tables
-----------

Page tables have four levels of 512 descriptors of 64 bits, stored
little-endian in DRAM. Virtual address bits 47:39, 38:30, 29:21 and 20:12
index levels 0 to 3. The descriptor address is the table address plus eight
times the index. A level 2 descriptor can map a 2 MB block, and a level 3
descriptor maps a 4 KB page. The descriptor format is given in the following
table.

=======  ========  ===================================================================
Bits     Name      Rule
=======  ========  ===================================================================
0        VALID     0 gives a TRANSLATION fault at this level
1        TABLE     must be 1 at levels 0 and 1. At level 2, 1 is a table and 0 a 2 MB
                   block. Must be 1 at level 3 (page). Otherwise DESCRIPTOR.
2        READ      leaf only, grants reads. Must be 0 in a table descriptor.
3        WRITE     leaf only, grants writes. Must be 0 in a table descriptor.
11:4     reserved  must be 0, otherwise DESCRIPTOR
47:12    ADDRESS   next table, output page, or block base (bits 20:12 must be 0,
                   otherwise DESCRIPTOR)
63:48    reserved  must be 0, otherwise DESCRIPTOR
=======  ========  ===================================================================

A walk checks each descriptor in this order: VALID, then the TABLE, READ,
WRITE and reserved bits, then the address. The first failed check names the
fault. The output address is ``{ADDRESS, VA[11:0]}`` for a page and
``{ADDRESS[47:21], VA[20:0]}`` for a block.

The root must be 4 KB aligned, and its low bits are ignored. A root at or
above the DRAM size gives ADDRESS at level 0. A table address in a table
descriptor at level L that is not below the DRAM size gives ADDRESS at level
L. The output page of a leaf must lie inside the output window and below the
DRAM size, otherwise the walk faults OWINDOW at the leaf level. The virtual
page must lie inside the virtual window. The walker checks this before it reads
any descriptor and faults VWINDOW at level 0.

A block is given to the ports as a 2 MB entry only when the whole 2 MB virtual
range lies in the virtual window and the whole 2 MB output range lies in the
output window and DRAM. Otherwise it is given as the 4 KB page that was asked
for, flagged from-block. A read needs READ and a write needs WRITE, otherwise
the port faults PERMISSION.

Checks
------

A port checks a request in the order of the following table. The first
failing check ends the request.

=====  =========================================================  ===========
Order  Check                                                      Fault
=====  =========================================================  ===========
1      a stream match entry matches                               STREAM
2      the matched context is enabled                             CONTEXT
3      AxBURST is INCR and AxSIZE is 3, bypass included           UNSUPPORTED
4      last byte of a bypass access below the DRAM size           DECERR only
5      first and last byte of a translated burst in one page      PAGE_CROSS
6      translation (micro-TLB, L2 or walk)                        walker faults
7      READ or WRITE permission of the leaf                       PERMISSION
=====  =========================================================  ===========

The first byte of a burst is AxADDR with bits 2:0 cleared, and the last is the
first plus 8 (AxLEN + 1) minus 1. Because no translated burst crosses a 4 KB
page, one translation covers a whole burst. Checks 1 to 5 are made in the two
cycles after the handshake. The port takes an OK translation whose frame is
at or above the DRAM size as an OWINDOW fault, so no translation can reach
past the DRAM size.

Fault types
-----------

The fault types are given in the following table. Every fault raises one
fault record. DECOUPLE and LINK end the request with no response, and every
other fault returns SLVERR. The level is the walk level of the descriptor, or
0 where no descriptor is involved.

====  ============  ======  =============================================  ===============
Code  Name          Raiser  Cause                                          Level
====  ============  ======  =============================================  ===============
1     STREAM        port    no stream match entry                          0
2     CONTEXT       port    matched context disabled                       0
3     UNSUPPORTED   port    AxBURST not INCR, or AxSIZE not 3              0
4     PAGE_CROSS    port    translated burst crosses a 4 KB page           0
5     VWINDOW       walker  virtual page outside the virtual window        0
6     TRANSLATION   walker  VALID is 0                                     descriptor level
7     DESCRIPTOR    walker  reserved bit set, block base bits 20:12 set,   descriptor level
                            or TABLE bit not allowed
8     ADDRESS       walker  root or table address outside DRAM             0 for the root, else L
9     PERMISSION    port    READ or WRITE missing in the leaf              see below
10    OWINDOW       walker  output page outside the window or DRAM         leaf level
11    DECOUPLE      port    request ended by decouple or port reset        0
12    LINK          port    request ended by a link drop                   0
13    CHANNEL       port    chunk or walk read ended by a channel reset    see below
====  ============  ======  =============================================  ===============

PERMISSION reports level 2 for a 2 MB entry or an entry flagged from-block,
and level 3 otherwise. CHANNEL reports the level of the descriptor whose read
was ended, or 0 for a tenant chunk. An OWINDOW fault that the port raises for
a frame beyond DRAM reports the level that the result carries.

A request leaves at most one fault record, however many of its chunks fail.
The fault queue holds 32 records. It drops and counts a record that arrives
while it is full, so a fault never stalls a port. A port also gives up records
that it cannot hand over in time (section 5), and its CNT_LOST register counts
them. The record layout is defined in the Barbet Interface Specification,
section 7.

Fault interrupt
---------------

The subsystem tells the host of waiting fault records and of finished
invalidations with one level output, irq, so that a driver need not poll.
IRQ_STATUS holds four causes and IRQ_ENABLE an enable for each (Barbet
Interface Specification, section 6.1). irq is the OR of the enabled causes,
taken from a flop of the configuration group that follows IRQ_STATUS and
IRQ_ENABLE one configuration cycle later. The causes are given in the
following table.

===  ==================  ===============================================================
Bit  Cause               Set by
===  ==================  ===============================================================
0    record held         FQ_STATUS records held not 0, a level that falls only with the
                         pop of the last record
1    record dropped      the full queue taking a record, also once the dropped count
                         has saturated
2    record lost         a port giving up a record (the CNT_LOST event), also once
                         CNT_LOST has saturated
3    invalidation done   INV_STATUS busy falling
===  ==================  ===============================================================

Bits 1 to 3 stay set until the host writes 1 to them. A cause that arises in
the configuration cycle of the clearing write leaves its bit set, so no cause
is lost between a read of IRQ_STATUS and the clear. Bit 2 comes from the
ports' loss pulses through the toggle of section 2.3, not from the counters,
and it is set two configuration cycles after the loss. The core reset clears
both registers, so irq is low after it.

Port front end
==============

The front end accepts AR and AW, at most one of them per cycle, and alternates
between them when both are offered. A request is judged in the first cycle that
it is offered, from its address and length, and can be accepted from the next
cycle, so arready and awready are driven from flops and one channel accepts at
most every second cycle. Each accepted request takes one of eight burst slots.
A read also reserves reorder buffer space and a write reserves write buffer
space, one 64-byte chunk slot for every line that the burst touches, before
arready or awready rises. Each reservation takes one of 16 allocation tags of
its buffer, and reservations are released in the order they were made, so the
space of a finished burst stays reserved while an older burst is still held. A
request waits at the handshake until a burst slot, the space and a tag are
free. For 16 cycles after reset or a port clear the port takes no request while
it clears its chunk flags, and after the core reset it also waits for the
stream table build of section 4.1.

W data is taken only for an accepted AW, in AW order. The beat count comes
from AWLEN, and WLAST is ignored. The write buffer is written in whole lines,
so a burst that does not start or end on a 64-byte boundary costs up to seven
fill cycles before its first beat and after its last, while wready is low. A
write is translated and chunked only after its last W beat is in the write
buffer.

The checks of section 4.4 take two cycles. A translated request then looks up
the 32-entry fully associative micro-TLB, tagged with context and virtual
page. The tag flops hold the context and a 16-bit tag T of the page.
VPN[35:16], the frame and the permissions are kept in LUT RAM and are checked
on the one entry that the encode stage picks. When that check fails, the
request misses and every entry that matched is dropped. Fills replace entries
in turn.

The tag keeps VPN[8:0] and folds VPN[35:16] into VPN[15:9], as below, where
rotl(x, n) rotates the 7-bit value x left by n places.

::

    a = VPN[22:16]    b = VPN[29:23]    c = {0, VPN[35:30]}
    T[15:9] = VPN[15:9] ^ a ^ rotl(a,1) ^ rotl(a,3)
                        ^ b ^ rotl(b,2) ^ rotl(b,3)
                        ^ c ^ rotl(c,1) ^ rotl(c,2)
    T[8:0]  = VPN[8:0]

A 4 KB entry matches a request of its context whose tag equals its own, and a
2 MB entry matches on T[15:9], which depends only on VPN[35:9]. Every bit of
VPN[35:16] changes a different set of three bits of T[15:9], so two pages
whose VPN[35:9] differ in at most three bits never share a tag, and they are
held together. VA 0x1000_0000 and 0x2000_0000 have the tags 0x1600 and
0x2C00, for example. Two pages of one context that share a tag displace each
other, which costs L2 lookups but never gives a wrong translation. VPN
0x4_0000 and 0x4004_0E00, which differ in VPN bits 9, 10, 11 and 30, are such
a pair.

The compare vector is registered before the hit is encoded. A fill that writes
an entry in the same cycle clears that entry's bit in the registered vector, so
the request takes the miss path instead of using the new contents. In the cycle
of inv_start every lookup in the compare or encode stage is dropped and looks
up again, and a fill is dropped.

A miss parks the request on one of four lookup entries, and a later miss on
the same context and page waits on the same entry. The port sends one L2
lookup per entry and holds at most one lookup that is not yet sent. It sends
none while an invalidation is busy, in the cycle of inv_start, or while the
port is decoupled. A result that arrives in the cycle of inv_start or in the
cycle before is taken as RETRY, because it was looked up against the old
tables. After RETRY the waiting requests go round the micro-TLB again and
open a new lookup. An OK result fills the micro-TLB, and the waiting requests
look up again and hit.

A write issues no chunk until every older request of the same port that is
not yet fully issued, and whose VA[19:12] equals its own, has issued all its
chunks or faulted. The tag holds only VA[19:12], so the rule orders some
requests that need no order, but it never misses a request to the same page.
Reads are not held by this rule, and requests of other pages can pass a
parked request.

Every burst is split into 64-byte chunks on line boundaries and issued in
address order. The port offers one chunk at a time and picks among the issuing
bursts round robin. A read chunk is issued only into its reserved reorder
buffer space, and a write chunk only with all its data in the write buffer,
so the crossbar never waits on a tenant. At inv_start every translated burst
that is still issuing drops its translation and translates again before its
next chunk.

Read data and write responses are returned in acceptance order for each AXI
ID, and different IDs can pass each other. The port returns one read burst at
a time, at most two beats every three cycles, and every beat with SLVERR or
DECERR carries zero data. A write response is returned once every chunk of
the write is done in DRAM.

A port presents one fault record at a time. The fault queue takes one record
per configuration cycle, round robin over the ports, so one port hands over
at most one record every four core cycles. When the record at the output has
waited 15 core cycles, answered requests whose records are still to be handed
over retire without them, so a slow queue never holds a burst slot. Those
records are lost, the port's CNT_LOST counts each of them, and the record at
the output is kept.

L2 TLB, MSHRs and walker
========================

The L2 TLB has 2,048 entries in 512 sets of four ways. The set index is
``VPN[8:0] ^ VPN[17:9] ^ VPN[26:18] ^ VPN[35:27] ^ {ctx, 5'b0}``. Each way of
a set is one 108-bit word in the layout of the following table.

=========  ==========================================
Bits       Field
=========  ==========================================
0          valid
4:1        context
40:5       virtual page
76:41      physical page
77         read
78         write
79         from-block
107:80     spare, written 0
=========  ==========================================

Each port has a one-entry lookup buffer, and lk_ready comes from that
buffer's flop, so a port can send a lookup at most every other cycle. One
request enters the pipeline per cycle, in the order of priority: a replay,
the invalidation scan, a walk result, then a port lookup round robin over the
eight ports. The set is read through the EBR read port and its output
register, and the four-way compare is in the next stage. A lookup that enters
at once is answered, or sent to the walker as a miss, in the sixth cycle after
its handshake.

Walk results pass through the same pipeline and fill the set through the
write port. A lookup or walk result that reads a set in the cycle the write
port writes it is replayed inside the L2 and is never answered from stale
data. A fill goes to the way that already holds its context and page, else to
the lowest free way, else to the way named by one 2-bit round-robin counter
shared by all sets. A 2 MB block is stored as the 4 KB entry that was
requested, flagged from-block, and an L2 hit is always given to the ports as
a 4 KB entry.

After reset the L2 clears every way, one set per cycle, and takes no lookup
until the clear ends, about 520 cycles. While an invalidation scan runs, the
read port serves only the scan, so no lookup and no walk result enters for
512 cycles.

An L2 miss merges into a valid MSHR that is unmarked, has the same context
and virtual page, and has not finished its walk. Otherwise it allocates one of
16 MSHRs. A port can hold at most four MSHRs, and one MSHR is reserved for
each port, so 8 are reserved and 8 shared. A miss that can neither merge nor
allocate is answered RETRY at once from a queue of refusals, and the port
looks up again.

The walker runs up to six walks at once, one in each walk slot, and
dispatches MSHRs to free walk slots round robin by the port that allocated
them. The walk count is the subsystem parameter WALKS, which is 6 and which
neither top-level wrapper overrides, and CONFIG reports it. A walk first
checks the virtual window. The walk cache holds 16 entries, each a level 1, 2 or 3 table
address or a level 2 block descriptor, tagged with the context and the
virtual page bits that index the levels above it. A walk resumes from its
deepest walk cache hit, and a block hit needs no descriptor read. A new entry
takes the lowest free entry, else the next in turn. The walker reads one
64-bit descriptor per step, and descriptor reads go through the channel
arbiters ahead of every tenant chunk. A completed walk fills the L2 and is
sent on the result bus to every port waiting on its MSHR. A finished walk that
waits for the L2 to take its result accepts no merge.

Walk slot rules
---------------

The rules that a walk follows through its slot are listed in the following
table.

=================================  ==========================================================
Event                              Behaviour
=================================  ==========================================================
All six slots busy                 Further MSHRs wait. A miss on the page of a waiting MSHR
                                   merges into it, and the MSHR starts when a slot frees and
                                   its port has the turn.
Dispatch                           At most one walk starts every second cycle. The turn
                                   passes to the next port after every start and after every
                                   cycle in which the port in turn has no waiting MSHR.
Descriptor read                    A slot has at most one read outstanding, so at most six
                                   are outstanding. The read's 4-bit tag is the slot number.
                                   Each channel queues up to eight walker reads, so the
                                   walker is never held by a full queue.
Walk finished                      The slot holds the result until it moves to the walker's
                                   result register, which the L2 empties at most once a
                                   cycle, and then frees. Slot results alternate with
                                   queued refusals when both wait.
inv_start                          Every MSHR, and with it every running walk, is marked. A
                                   walk ends at its next pass through the walker pipeline.
                                   A descriptor read that it has already requested is still
                                   made, and the walk then ends without a further read. It
                                   fills neither the L2 nor the walk cache and answers its
                                   waiters RETRY. INV_STATUS.busy stays high until every
                                   marked MSHR is free.
Channel reset                      A walker read admitted to the channel and not done ends
                                   the walk with a CHANNEL fault for its waiters. A walker
                                   read still in the channel's walker queue waits for the
                                   channel and is then made.
Port reset or decouple             The port's waiters end at once. Walks and MSHRs that the
                                   port allocated run on and answer any other waiters, and
                                   the MSHRs count against the port's cap until they free.
Core reset                         Every slot, MSHR and queued refusal is cleared.
=================================  ==========================================================

Crossbar, arbiters and token rates
==================================

Channel of a line
-----------------

DRAM occupies physical addresses 0 to 128 MB. The channel of a 64-byte line is
the parity of physical address bits 26 to 6. Consecutive lines and every
power-of-two stride from 64 B to 64 MB therefore alternate between channels,
and one address always maps to one channel. Within a channel, PA[26:7] is the
line index.

Arbitration
-----------

Translated chunks wait in front of the two channel arbiters, in a queue of 16
chunks for each port and channel. The two arbiters decide in alternate core
cycles, so each admits at most one chunk every two cycles and sees the pass
values and queues that the other has just updated. Walker reads come first and
are not charged. The eight ports and the host port follow by stride
scheduling. Each of these nine sources has one pass value, which both arbiters
charge, so a port's share does not depend on how its traffic splits between
the channels.

A source is a candidate on a channel when the chunk at the head of its queue
for that channel can be admitted (a write also needs the channel's write data
copy) and its pass is near the virtual time. The arbiter admits the candidate
with the least pass and adds the source's stride to that pass. The pass values
follow the rules in the following table.

======================  ==========================================================
Item                    Rule
======================  ==========================================================
Stride                  2^16 / weight, rounded, 32,768 for the host port
Pass                    20 bits, compared modulo 2^20 on bits 19 to 4, with equal
                        values going to the lower port number and the host last
Virtual time            the least pass of the sources with demand, one cycle late
Slack                   2^17 / (sum of the weights of the sources with demand),
                        at most 2^17
Near                    pass below virtual time + slack, and the source was not
                        admitted in the cycle before
No demand               a pass below the virtual time is raised to it
Weight change           the port's pass is set to the virtual time when its
                        stride changes
======================  ==========================================================

One serial divider computes the eight strides and the slack in turn, 20 cycles
each, so a written weight takes effect within 180 cycles. The slack is two
chunks of all admitted traffic. It keeps one channel from serving ports well
beyond their shares while the source with the least pass waits for the other
channel. When a channel cannot carry the shares of its ports, the other channel
is therefore left partly idle rather than serve beyond the shares. A source
without demand is raised to the virtual time once the virtual time passes it,
so it never banks credit while idle. Pass values are never cleared, so no
credit is lost at the edges of measurement windows. Every pass stays within
2^17 + 2^16 of the virtual time, inside the range of 2^19 that the comparison
resolves.

At most eight chunks per channel are admitted and not yet retired (credits). A
decoupled port takes no part in arbitration, and its queued chunks are flushed
with an error. Past the arbiter each channel is one ordered queue into its
DRAM port, so accesses to one address are served in the order of admission.
Read data returns through a buffer per channel, so the crossbar never stalls a
DRAM port. The host bridge reserves room in its own return buffer before it
issues a read chunk, so a slow or stopped host never blocks a channel.

A host chunk for a channel that CHAN_CTRL holds is never admitted and ends in
the crossbar instead, from the core cycle in which the hold takes effect,
whether the channel is still up or already down. A read returns eight beats
with hm_rerror on the host return, after any channel return to the host in
progress. A write returns one done with hm_derror once its eight beats are in
the host write buffer, in a cycle that no channel uses for a host done. A
MEM_READ or MEM_WRITE sent while a channel is held therefore completes with
status 1, and the register write that releases the channel can run. A host
chunk that the arbiter chose in the core cycle before the hold is admitted and
ends as section 13 gives. Tenant chunks and walker reads for a held channel
wait in their queues.

Token rates
-----------

Each port has one token rate, its weight, set in PORT_WEIGHT. The weight is 1
to 255, and a written 0 counts as 1. The reset value is 16, and the host port
has the fixed weight 2. Under full demand a source of weight w is admitted
w / W of the chunks, where W is the sum of the weights of the sources with
demand. For the budget of section 8 a host sets, for example, weight 84 on
ports 0 and 1 and weight 10 on ports 2 to 7, which gives 36.8% and 4.4% of the
tenant chunks.

The error of a share over a window is bounded as follows. Let M be the least
pass of the sources with demand, S_p = 2^16 / w_p the stride of port p,
f_p = w_p / W its share and L = 2^17 / W the slack. A source is admitted only
while its pass is below M + L, and its pass then moves up one stride, so the
pass P_p always lies between M and M + L + S_p. Over any interval port p is
admitted (dM + d(P_p - M)) / S_p chunks, which differs from dM w_p / 2^16 by
less than 1 + L / S_p = 1 + 2 f_p chunks. Over a window, A_p is port p's count
and A the count of all n sources with demand, and

``|A_p - A f_p| < (1 + 2 f_p)(1 - f_p) + f_p (n - 1 + 2 (1 - f_p)) < 1 + (n + 2) f_p <= 1 + 11 f_p``

chunks, with n at most 9. When one arbiter makes every decision, or every
source with demand has a chunk for whichever channel decides, the least pass
always wins, the slack plays no part, and the bound is 1 + (n - 2) f_p. The
one-cycle delay of the virtual time and the comparison on bits 19 to 4 are
left out of both bounds.

With the weights above and the host port active, an engine port has
f = 10 / 230, so its error is below 1.48 chunks, 4.0% of its share of 37
chunks in a window at the rate of section 8. The bound is 5% of a share or less
whenever the share is at least 20 (1 + 11 f_p) chunks. Below that, one chunk
is already a large part of the share, and only the bound in chunks holds.

Share measurement
-----------------

The requirement that each tenant gets its token share within 5% per 100 us is
measured as follows.

1. A window is 5,000 consecutive core cycles (100 us). Windows follow each
   other without gaps from any start cycle, and every alignment must pass.
2. A chunk is admitted in the core cycle in which its channel arbiter grants it
   a credit. Walker and host chunks are not counted.
3. Port p has demand in a cycle when at least one of its translated chunks is
   offered to or queued in the crossbar and not yet admitted. B is the set of
   ports that have demand in every cycle of the window.
4. A_p is the number of chunks of port p admitted in the window, and A is the
   sum of A_q over the ports q in B. w_p is the weight of port p, and W is the
   sum of w_q over B.
5. For every port p in B, A_p must satisfy
   ``|A_p - A * w_p / W| <= 0.05 * A * w_p / W``.

The rule applies to every window in which B holds at least two ports, A is at
least 400 chunks, no weight changes, and the shares can be carried by the
channels. The last condition holds when, for each channel, the sum over B of
``(w_p / W) * f_pc`` is at most one half, where f_pc is the fraction of port
p's chunks that address channel c. When all eight ports have demand, B is
every port and the rule reads exactly as the requirement.

At 560 MB/s a window moves 56,000 bytes, or 875 chunks. A request engine's
share under the budget of section 8 is about 2,390 bytes, or 37 chunks, so one
chunk of error is 2.7% of it. The bound of section 7.3 allows it 1.48 chunks,
or 4.0%.

The arbiter's bound of 1 + 11 * w_p / W chunks is within 5% of a share only
when the share is at least 20 * (1 + 11 * w_p / W) chunks, about 20 chunks
or 1,300 bytes in a window. A port whose share is smaller can miss the 5%
rule by one chunk in some windows with any arbiter that admits whole chunks.
Every tenant of the budget of section 8 has a larger share. The rule above
is the requirement and is not narrowed for such ports.

Host port
---------

The host bridge decodes the packets of the Barbet Interface Specification,
section 9, in the core domain and reaches DRAM through the host memory port.
A MEM_WRITE or MASK_WRITE chunk is collected in one of two 64-byte buffers,
each beat with its eight strobes, and is offered only when whole. A MEM_WRITE
beat carries all ones, and a MASK_WRITE beat carries its eight bits of the
chunk mask. The strobes travel with the data through the crossbar's host and
staging buffers and the channel's write FIFO to the controller, which drives
the inverted strobes of each 32-bit word on DQM, so a byte whose strobe is 0
is not written.

The crossbar admits a host write chunk only once all eight beats are in its
host buffer. The channel serves the chunk in admission order with every other
access to its line, and the controller writes its sixteen words in two
back-to-back bursts with no READ or WRITE between them. A walker read of a
descriptor therefore sees either every byte that a host chunk writes to the
line or none of them, and never part of an eight-byte descriptor, which lies
within one chunk.

The bridge passes irq through a two-flop synchronizer in the usb domain and
keeps one event pending there. The core side marks the last word of every
response with a 33rd bit in the response FIFO, and the usb side keeps a flag
that is set while the words it has taken from the FIFO stop inside a
response. A pending event enters the next-word register, ahead of the FIFO,
only while that flag is clear, so it never splits a response, including a
MEM_READ whose header leaves before its data. The event stays pending until
the device takes its word, and rising edges meanwhile merge into it. The
event word does not count as a word of the transmit path for the start of a
requested usb reset, so that start stays bound to the response header. A
core reset clears the flag through the FIFO's flush handshake. In the host
bridge unit bench an event at idle reaches the device 59 ns after irq rises,
and behind a 16-chunk MEM_READ whose header had just left it waits 5.13 us.

Bandwidth budget
================

The budget is derived from the specification's figures in the following
table.

=======================================================  ===========================
Flow                                                     Rate
=======================================================  ===========================
SDRAM raw, 2 channels x 32 bit x 100 MHz                 800 MB/s
SDRAM at 70% efficiency                                  560 MB/s
RGMII payload, 2 ports x 100 MB/s each way               400 MB/s
Walks, 3% of 560 MB/s                                    16.8 MB/s, taken as 17
Request engines, 560 - 400 - 17                          143 MB/s, 23.9 MB/s each
Core side per channel and direction, 64 bit x 50 MHz     400 MB/s
=======================================================  ===========================

The specification states "some 150 MB/s" for the six request engines. That
figure disagrees with the arithmetic, so the external figures (SDRAM rate and
efficiency, RGMII payload) are kept and the engines are budgeted at 143 MB/s.

The RGMII payload figure is checked against the line rate of 125 MB/s. An
operation of S payload bytes costs S + 54 bytes on the wire: 8 of preamble,
12 of gap, 14 of Ethernet header, 16 of operation header and 4 of CRC. Its
request or reply in the other direction costs a minimum frame of 84 bytes.
With 100 MB/s of payload each way, each direction carries
``100 (S + 138) / S`` MB/s. The following table gives this load for some
operation sizes.

==================  ==========================  ==============================
Operation size      Wire load per direction     Payload that fits in 125 MB/s
==================  ==========================  ==============================
64 bytes            315.6 MB/s                  39.6 MB/s
256 bytes           153.9 MB/s                  81.2 MB/s
552 bytes           125.0 MB/s                  100.0 MB/s
1,024 bytes         113.5 MB/s                  110.2 MB/s
==================  ==========================  ==============================

The 100 MB/s payload figure is external and is kept. It holds only when
operations average at least 552 bytes, so streaming traffic on the links uses
1 KB operations, which load each direction to 113.5 MB/s.

The figure also needs READs and WRITEs in equal numbers over each window. With
a fraction r of 1 KB operations being READs and n operations a second, the
FPGA's direction carries n (1,078 r + 84 (1 - r)) bytes and the peer's
direction n (1,078 (1 - r) + 84 r) bytes, and the busier one is held to
125 MB/s. At r = 0.5 both carry 581 n, so n = 215,000 and each direction moves
110 MB/s of payload. The 200 us over which link_random_mix measures holds
about 32 operations on a link at the offered rate, and a random 50/50 draw
of 32 operations gives 14 or fewer READs with a chance of about 30%. At r = 14 / 32 the peer's direction carries 643 n, so
n = 194,000 and the READs move 87 MB/s. A random mix therefore misses 100 MB/s
in one direction in many windows because of the draw, and executing the
operations in order adds no wait when their byte ranges do not overlap.

A window in which the draw does not decide the figure follows from the same
arithmetic. With r below one half the peer's direction is the busier, and
at the line rate the READs move 128,000 r / (1,078 - 994 r) MB/s, which is
100 MB/s at r = 1,078 / 2,274 = 0.474. With n operations of a link in the
window, the READ share has a standard deviation of sqrt(0.25 / n), so a draw
three deviations below one half stays at or above 0.474 when
1.5 / sqrt(n) is at most 0.026, that is for n of at least 3,343. WRITEs
above one half give the same bound by symmetry. link_random_mix_window
therefore measures over 3,400 operations of each link with ``+full``, where
a three-deviation draw of r = 0.474 still carries 100.1 MB/s of READs and
110.9 MB/s of WRITEs, and requires 100 MB/s each way. The bound assumes that
the busier direction never idles, which a random order does not give,
because a run of operations of one kind loads one direction and leaves the
other idle, and an operation waits for an earlier overlapping one of the
other kind. Its CI run measures over 100 operations, where the draw
decides, and requires each direction to carry 90% of the rate that the line
allows for the share drawn.

The walk figure is consistent with the walk cache. A walk whose upper levels
hit in the walk cache reads one 64-byte line per 4 KB page, which is 1.6% of
streaming traffic. The 3% figure allows about one more descriptor read per
page on average.

Host traffic is used for setup and readout and is outside the budget. While
the host moves data it takes its own small weight from the arbiters.

Sizes and margins
=================

The main sizes are derived in the following sections. A chunk time on one
channel at 70% efficiency is 64 B / 280 MB/s = 0.229 us.

Post-arbiter credits
--------------------

Each channel admits at most eight chunks that are not yet done. A walker read
has priority at the arbiter but waits behind the admitted chunks and behind
the other walker reads. With six walks, all of whose reads can fall on one
channel, a read waits for five other walker reads and eight admitted chunks,
13 x 0.229 us = 2.98 us, plus its own access, 3.2 us a level. A four-level
walk without walk cache hits therefore takes about 12.8 us and a walk with
upper levels cached about 3.2 us.

Walker reads hold at most six of a channel's eight credits, because each
walk has at most one read outstanding, so tenant chunks keep at least two. A
tenant chunk at the head of its queue waits for at most six walker reads,
which are admitted first, and the eight admitted chunks, 14 x 0.229 us =
3.2 us, before a credit frees for it.

Eight credits also keep a channel busy. The loop from admission through the
command FIFO, row activation, 16 data cycles and the done report back through
the FIFO is about 0.33 us, or about two chunk times at the raw rate of
0.16 us per chunk. Three credits keep the data bus busy, and the other five
let the controller look ahead to the banks of later chunks.

With 128 chunks of queue past the arbiter, a walker read would wait 29 us per
level, which is why the queues sit in front of the arbiter.

Reorder and write buffers
-------------------------

Each port has a 4 KB read reorder buffer (512 beats, 64 chunk slots) and a
4 KB write data buffer. The reasons are given in the following table.

==================================================  ===================================================
Need                                                Figure
==================================================  ===================================================
RGMII read stream                                   100 MB/s per port
Latency of a read across a page, cold walk          12.8 us walk + 1.8 us data = about 15 us
Buffer needed for that latency at 100 MB/s          1.5 KB
Time one 4 KB page lasts at 100 MB/s                41 us
Largest burst                                       256 beats, 2 KB
==================================================  ===================================================

A stream can keep one whole page in flight, so the walk for the next page
overlaps the data of the current page. The buffer covers the latency of a
read across a page with a margin of 4 KB / 1.5 KB, about 2.7. Space is
reserved in whole chunk slots, so the buffer holds two largest bursts when they are
line aligned and one otherwise. The write buffer holds W data from AW
acceptance until every chunk is done. At 100 MB/s with about 17 us from AW to
the last done under a cold miss, a write stream needs about 1.7 KB, so 4 KB
gives a margin of about 2.4. Each buffer takes two EBRs, which is the port
budget of four EBRs. The request engines need far less, but every port is the same module.

Each port has eight burst slots. An RGMII stream with 1 KB operations
(section 8) needs about 1.5 KB in flight to cover a cold walk at 100 MB/s,
which is two bursts. A request engine at 23.9 MB/s with 64-byte bursts needs
about 360 bytes over the same 15 us, which is six bursts. Eight slots cover
both.

MSHRs
-----

There are 16 MSHRs, one reserved for each port and eight shared, with a cap of
four per port. The cap equals the port's limit of four outstanding L2 lookups.
A port that holds no MSHR can always allocate one, because the other ports
hold at most 7 reserved and 8 shared MSHRs, so one tenant's misses never stall
another's. The walk count does not change this. With six walks running, the
other ten MSHRs hold misses that wait for a walk slot or merge into a running
walk or a waiting MSHR.

Walk slots
----------

Tenant traffic of 543 MB/s crosses a 4 KB page about every 7.5 us on average.
A walk takes up to 3.2 us with upper levels cached and up to 12.8 us cold, so
on average 0.4 to 1.7 walks run at once. Six slots cover page crossings on six
ports at once. When all eight ports cross a page together, the last two walks
wait one walk time, 3.2 to 12.8 us, before they start, which the 41 us of a
page at 100 MB/s absorbs.

Walk results enter the L2 one per cycle, behind a replay and the invalidation
scan, and the walker alternates its results with queued refusals when both
wait. The last of six walks that finish together therefore waits for five
results and five refusals, about ten cycles (0.2 us), plus one cycle for each
replay that goes ahead. While the scan runs no result enters (section 10).

Fault queue
-----------

The fault queue holds 32 records. A link drop ends at most 8 requests of its
port, one per burst slot, so a drop of both links at once leaves 16 records,
which fit with room for 16 more. Larger bursts of faults (a channel reset
under load, or a tenant that faults on every request) are dropped and
counted, because the host drains records much more slowly than ports can
raise them.

The queue takes one record per configuration cycle over all ports. When all
eight ports raise records without pause, each port waits up to 15 core cycles
for its turn, which is the limit of section 5, and records can then be lost in
the ports, where CNT_LOST counts them.

Trace buffer
------------

The trace buffer holds 8,192 entries of 72 bits, 589,824 bits, which is
exactly 32 EBRs used as 1,024 x 18. At one record per core cycle it holds
164 us, more than one 100 us share window.

Eleven sources offer records: the eight ports, the walker's walk starts and
fills, and the configuration unit's invalidation start and done. A walk start
and a fill can fall in one cycle, so they are two sources. The trace unit
registers every source before its selection, because the ports are spread
over the device, takes one record per cycle round robin, and writes it in
the following cycle. The sources have no ready, since a stall would reach
back into the port pipelines. A record that is not written is counted
instead, and a port reports on tr_lost the records that it could not offer.
One cycle can lose 10 offered and 56 reported records, so TRACE_DROPPED is 32
bits wide and saturates only after 1.3 s at that rate.

The 16-bit timestamp wraps every 1.31 ms, and a capture of faults only can
hold records many wraps apart. The record has no spare bit for a wider
stamp, so the trace unit counts core cycles in 48 bits, which wrap after 65
days, and writes a time mark with bits 47:16 of the count before every
record whose upper bits differ from those of the last mark. A dense capture
then holds one mark per 65,536 cycles and can lose one record to it. A sparse
capture holds at most one mark per record, so at least 4,096 records. A mark
written at every wrap instead would fill a sparse capture with 8,192 marks in
10.7 s.

The buffer is written in the core domain and read in the configuration
domain. A read of the entry written at the same edge is not defined for an
EBR or a two-port SRAM, so the trace unit notes the collision and reads the
entry again in the next configuration cycle. A read of
TRACE_DATA0 copies the whole entry, so a record read in three register
accesses while the capture runs comes from one write.

Replay buffer
-------------

The replay buffer at each link transmitter must hold every frame from its
first bit until the report that releases it arrives. At the FPGA that report
is the peer's acknowledge of a reply, and at the peer it is the FPGA's
received number for the timer and its acknowledge for the buffer. The round
trip from the start of a frame to the end of the frame that carries its
report is derived in the following table. Figures marked (A) are
assumptions.

====================================================================  =========
Step                                                                  Time
====================================================================  =========
Send a 1 KB operation frame, 1,078 bytes at 8 ns                      8.62 us
Transmit path and crossing (A)                                        0.30 us
PHY transmit latency (A)                                              0.30 us
100 m of cable (A)                                                    0.50 us
PHY receive latency (A)                                               0.40 us
Receive path, CRC check and crossing (A)                              0.30 us
Other end finishes the frames queued ahead, at most a largest frame   8.62 us
Other end sends the frame that carries the report                     8.62 us
Return path, the same five figures                                    1.80 us
Round trip                                                            29.5 us
====================================================================  =========

The FPGA starts the frame that carries its report only while less than
3.38 us of earlier frames waits in its transmit queue (section 9.9), which
the 8.62 us allowed for the frames queued ahead covers. The round trip is the
same at both ends. When the FPGA has no frame to send,
its ACK starts at most 1.2 us after the event and lasts 0.67 us, which is
less than the two frame times in the table. At 125 MB/s the wire carries 3,684
bytes in 29.5 us, of which 3,554 bytes are stored frame content. Each end's
replay buffer holds 16 KB and at most 32 frames, a margin of 4.6 on bytes,
and a 16 KB window over a 29.5 us round trip allows 555 MB/s. Both buffers
are this large because they also hold the frames of a burst of READs, as
derived below. The FPGA's frame table has one entry per sequence number
modulo 32, which does not depend on the bytes, so the frame limit stays 32.

The replay timeout of 64 us must exceed the round trip of every frame that
reaches the other end. At the FPGA a reply is acknowledged as the peer
receives it, so the FPGA's timer runs for at most 29.5 us on a reply that
arrives. At the peer the timer runs only until the received number covers
the frame. A peer that keeps to the credit finds room for every frame, so
each frame that arrives is accepted at its end and reported within the same
29.5 us, however long the operation then waits for the tenant port. The
timeout is thus 2.2 times the longest report time at both ends, and no frame
that arrives is ever sent again.

The peer still keeps each operation until it is executed, so its window must
cover the round trip plus the operation's time in the receive buffer and on
the tenant port. A 1 KB WRITE gives its 128 W beats in at least 2.6 us, and
its response takes about 1.5 us more when it hits in the micro-TLB (A). At
the line rate the peer's window therefore covers 33.6 us, and 16 KB allows
488 MB/s. When the port's token share is below the rate that the peer
offers, operations wait in the receive buffer until the credit holds the
peer (section 9.8). The peer then sends at the share's rate, and the full
receive buffer keeps up to 8 KB of work queued for the port, which at a
share of 38 MB/s is 216 us of demand.

The FPGA reserves a reply's room in its replay buffer before it issues the
operation, so a READ can wait behind the replies queued ahead of it. That
READ is reported received when it arrives, so its wait is not timed. Its wait
does hold every later operation in the receive buffer, because operations are
issued in order. The reply room is 2,048 words of 8 bytes. A 1 KB READ_REPLY
takes 130 words and a WRITE_REPLY 2, so the room holds fifteen 1 KB READ
replies. The reply room needed by bursts of 1 KB READs followed by as many
1 KB WRITEs, at 100 MB/s each way, is derived in the following table.

====================================================================  =========  =========
Item                                                                  Burst 8    Burst 12
====================================================================  =========  =========
Reply room reserved, 130 words per READ and 2 per WRITE               1,056      1,584
Margin of the 2,048 words                                             1.94       1.29
Replies on the wire, 1,078 bytes per READ and 84 per WRITE at 8 ns    74.4 us    111.6 us
Burst period at 100 MB/s, 10.24 us per operation                      81.9 us    122.9 us
====================================================================  =========  =========

The replies of a burst leave the wire within its period, so the room is free
again before the next burst, and no READ of such a burst waits for reply
room. A READ still waits when more than fifteen 1 KB READ replies are
reserved and not acknowledged, for example in a burst of sixteen READs sent
back to back. The acknowledge that frees the peer's window is taken as a
reply starts, and with the transmit queue held below 16 words (section 9.9)
it reaches the wire at most 3.38 us later, in place of about 33 us when three
replies were queued ahead of it. With the earlier 8 KB of reply room the
eighth READ of a burst waited, the WRITEs behind it held the credit of a
512-word receive buffer at 122 words, below the 130 of the next WRITE, and a
model of these rules gave 85.1 MB/s for bursts of eight and 83.3 MB/s for
bursts of twelve.

The peer's window must hold the frames of such a burst as well. The FPGA
acknowledges an operation only when it and every earlier operation have
executed, and the port reads the 1 KB READs four at a time through its 4 KB
reorder buffer, so no WRITE of a burst is acknowledged before every READ of
the burst has been read. That acknowledge rides on the reply that starts
next and is used at the end of that reply, by which time the peer has sent
most of the burst's WRITEs. The window is therefore sized to hold a whole
burst, as derived in the following table.

====================================================================  =========  =========
Item                                                                  Burst 8    Burst 12
====================================================================  =========  =========
Frames of a whole burst                                               16         24
Margin of the 32 frames                                               2.00       1.33
Window bytes of a whole burst, 16 per READ and 1,040 per WRITE        8,448      12,672
Margin of the 16,384 bytes                                            1.94       1.29
====================================================================  =========  =========

A whole burst of fifteen 1 KB READs and fifteen 1 KB WRITEs fits, in
15,840 bytes and 30 frames, as fifteen READ replies fit the reply room. An
8 KB window held the eighth WRITE of a burst of twelve, which needs
192 + 8 x 1,040 = 8,512 bytes, until the acknowledge arrived. At full length
in link_burst_mix it held WRITEs in 4 of the 11 bursts of twelve on link 0
and 7 on link 1, for at most 2.9 us each time.

The rate of a burst pattern is set by the FPGA's direction, which carries
every reply of the burst in operation order. The first reply can start only
when the burst's first READ has executed, and the replies then leave back to
back. The time of one burst is given in the following table, with the
figures measured in link_burst_mix at full length marked (M).

====================================================================  ================  =================
Item                                                                  Burst 8           Burst 12
====================================================================  ================  =================
First READ, from the burst's start to the start of its reply (M)      7.3 to 22.6 us    7.1 to 10.3 us
READ replies, 1,078 bytes at 8 ns each                                69.0 us           103.5 us
WRITE replies, 84 bytes at 8 ns each                                  5.4 us            8.1 us
Last reply, after the start of the burst (M)                          82.9 to 104.5 us  119.7 to 121.9 us
Burst period at 100 MB/s                                              81.9 us           122.9 us
Margin of the period over the replies on the wire                     1.10              1.10
====================================================================  ================  =================

The replies fit the period with the line rate's margin of 1.10 (section 8),
so both patterns are carried. Where a burst runs past its period, as bursts
of eight do, the next burst's first READ overlaps its WRITE replies. The
longest first READs are those of the first bursts of eight, whose pages miss
in the TLBs. A burst of twelve ends 1.0 to 3.2 us before the next one
starts. Its last READ reply falls 110.6 to 113.8 us after its start, a
spread of 3.2 us that follows the first READ's time, so a rate taken between
the last replies of two bursts ten periods apart varies by about 0.26%
either way.

The margin is checked by link_burst_margin, which offers both patterns at
105 MB/s each way (periods of 78.0 and 117.0 us) and requires each direction
of both links to carry at least 100 MB/s, measured as in link_burst_mix.

Receive buffer and credit
-------------------------

The peer may have sent frames beyond the latest received number up to the
credit, so the receive buffer must hold the words that arrive during one
round trip and the operation that is being issued. The following table
derives the need for 100 MB/s each way in 1 KB operations.

====================================================================  ===============
Item                                                                  Value
====================================================================  ===============
Words of a 1 KB WRITE, 2 + 1,024 / 8                                  130 (1,040 B)
Buffer fill at 100 MB/s of payload, 100 x 1,040 / 1,024               101.6 MB/s
Buffer fill at the line rate, 1,040 B per 8.62 us                     120.6 MB/s
Report round trip, from the table above                               29.5 us
Time a WRITE holds its words while issued, 134 cycles at 50 MHz       2.68 us
Buffer needed at 100 MB/s, 101.6 MB/s x 32.18 us                      3,270 bytes
Buffer needed at the line rate, 120.6 MB/s x 32.18 us                 3,881 bytes
Receive buffer, 1,024 words                                           8,192 bytes
====================================================================  ===============

A WRITE holds its words from its AW handshake through its 128 W beats, the
two cycles in which its first word reaches the W holding register, and one
cycle for each header word fetched while its beats pass (Barbet Interface
Specification, section 10.4). In a stream of 1 KB WRITEs only the next
header is fetched. When READs and WRITEs alternate, the headers of the READ
and of the next WRITE are fetched, so a WRITE holds its words for at most
134 cycles in either stream. Words are freed in sequence order, so an operation issued during the
beats keeps its words until the WRITE's last W handshake. At most seven
operations can be issued behind one WRITE, because eight are in execution
at most, which adds up to 14 cycles (0.28 us) to the WRITE's hold and keeps
14 words, and seven 1 KB WRITEs (910 words) still fit beside those words.

A WRITE can also wait at AW before that hold begins, while the tenant port's
4 KB write data buffer is full, until the B response of the oldest WRITE in
it. The executor then takes the operations behind it as well: the next
WRITE waits for AW behind it, and the READs whose ranges overlap no waiting
WRITE are issued, up to the eight in execution, in which the waiting WRITEs
count. Every word from the oldest waiting WRITE on stays used until the
WRITEs ahead of each operation have passed their last W beats, as the words
of the operations behind a waiting executor did before, so the wait takes no
word that the table does not count and the margin of 1.88 stands. Each READ
issued in the wait reserves its reply room then, ahead of the B response of
the WRITEs before it, and no reply leaves ahead of theirs. A READ that finds
the room short waits in the executor for acknowledges, as it did after the
WRITE's AW handshake before, so it waits no longer than it did.

With READs and WRITEs in turn, as a link carries them in
token_share_all_ports, a single waiting WRITE would leave the port without
demand twice: while it waits with the one READ behind it already admitted,
and while its W beats pass after that READ was admitted during the wait.
Holding each next WRITE too keeps the READ behind it issued in both times.
The effect on token_share_all_ports, each run alone at full length, is
given in the following table.

=========================================  ===============================  =====================
Executor                                   Cycles without demand            Verdict
=========================================  ===============================  =====================
One operation at a time (run 41)           port 1: 88                       fail
One held WRITE (commit 140a9c7)            port 0: 40 and 50                fail
WRITEs held in order (commit 94bee73)      none on any port                 pass, worst share
                                                                            error 1.8%
=========================================  ===============================  =====================

The holding costs each link's framing unit 419 LUT4 equivalents out of
context, 3,510 against 3,091 (yosys ``synth_ecp5`` of the unit at commit
94bee73 and at commit 824617b), and it meets 92.2 MHz against its target of
66.7 MHz (``make ooc-framing`` at commit 94bee73).

The 8 KB buffer carries 100 MB/s with a margin of 2.51 when READs and
WRITEs alternate. At the line rate 7,280 bytes of it can hold 1 KB WRITEs,
since seven of them need 910 words and an eighth would need 1,040, which is
a margin of 1.88 over the 3,881 bytes needed, so the credit does not hold
1 KB WRITEs below the line rate. A READ takes 2 words, so the 32 frames of a
peer's window hold at most 64 words of READs. When the port falls behind, the
buffer fills and the peer waits rather than losing frames. The buffer holds
seven whole 1 KB WRITEs, 71.7 us of work at 100 MB/s and 189 us at 38 MB/s,
which is above the 29.5 us round trip, so the port keeps its demand while a
rise of the credit travels.

A frame takes as many words of the receive buffer as its header and data
fill in the peer's replay buffer, or fewer for a WRITE with a bad length, and
it leaves the receive buffer when its operation is issued, before an
acknowledge removes it from the peer's buffer. The peer's 16 KB window is
twice the buffer, so the credit, not the window, holds back a peer whose
operations wait for the tenant port. A burst of twelve 1 KB READs and twelve
1 KB WRITEs would take 1,584 words if none were issued, but each operation
leaves the buffer when it is issued, long before its acknowledge, and in
link_burst_mix at full length the credit fell no lower than 632 words and
held no frame.

The received number and credit cost ACK frames. The FPGA owes an ACK for
every operation it accepts, and one for a rise of the credit while the last
credit it sent was below one largest WRITE. Each ACK is an 84-byte minimum
frame, and ACKs start at least 1.0 us apart and only when no reply is ready.
With 1 KB operations at 100 MB/s one way, the FPGA sends at most 97,656
ACKs a second, 8.2 MB/s beside the 8.2 MB/s of WRITE_REPLY frames. With
100 MB/s each way the replies load the FPGA's direction to 113.5 MB/s
(section 8), and the ACKs fill at most the 11.5 MB/s left, since a report
that finds a reply ready rides on it. A credit rise at a share of 38 MB/s
adds at most one ACK per issued operation, 3.1 MB/s. No ACK delays a reply by
more than the 0.67 us of one ACK frame.

Transmit queue
--------------

Each link's MAC carries its frames into the eth_tx domain through a FIFO of
512 words of 8 bytes. The framing writes one word per core cycle after four
cycles that start a frame and load its first words. A 1 KB READ_REPLY of
1,054 bytes is 132 words, written in 2.72 us and sent in 8.62 us, and an ACK
of 4 words is written in 0.16 us and sent in 0.67 us. The FIFO therefore
fills faster than the wire empties it, and a frame once started never runs
it dry.

The acknowledge, received number and credit are taken as a frame starts, so
a frame that starts behind three queued replies carries values that are
about 33 us old when it reaches the peer. The transmitter therefore starts a frame only
while the FIFO's write-side level is below 16 words (TX_QUEUE_WORDS). The
level is registered in the MAC from a read pointer that passes two
synchronizer flops, so it is up to four core cycles old and reads up to two
words high, never low. It does not count the three words in the FIFO's read
register and output stage. The threshold must keep the wire busy while the
next frame starts, as derived in the following table.

====================================================================  =========
Step                                                                  Value
====================================================================  =========
Start, three load cycles and four words for the start entry           0.16 us
Start entry across its FIFO, up to four eth_tx cycles                 0.03 us
Time from the start to the transmitter                                0.19 us
Words on the wire in that time, at 64 ns each                         3.0
Words left at the start, 15 read less 2 read high                     13
Time they keep the wire busy                                          0.83 us
Margin                                                                4.4
====================================================================  =========

The output stage is left out of the words at the start. Its three words and
the FCS and gap of the frame ahead add 0.32 us, which the margin does not
count either. A threshold of 6 words would just keep the line rate, and 16
leaves room for a slower core clock or a late start.

A frame starts with at most 15 counted words, the three of the output stage
and the word being sent ahead of it. These 19 words take 1.22 us on the wire
as the tail of one frame. As minimum frames of 4 words and 84 byte times,
after the end of the frame before them, they take at most 3.38 us, so a
report reaches the wire at most 3.38 us after it is taken.

Invalidation
============

The host issues invalidate-all, invalidate-context or invalidate-page through
INV_CMD and polls INV_STATUS until busy is 0. The command starts with a
one-cycle pulse, inv_start, in the core cycle in which the register write
takes effect. Host register writes, INV_CMD included, take effect only after
every earlier host memory write is done in DRAM, because the host bridge
sends a register write only when all its write chunks have reported done. A
walk can therefore never read a descriptor that the host replaced before the
command.

Matching
--------

The entries that each kind removes are given in the following table. P is the
virtual page and C the context of the command.

==============  ==============================================================  ============================
Kind            Micro-TLB and L2 entries removed                                Walk cache entries removed
==============  ==============================================================  ============================
0 all           every entry                                                     every entry
1 context       context is C                                                    context is C
2 page          context is C and either the page is P, or the entry is 2 MB     context is C
                or from-block and VA[47:21] of the entry equals that of P
==============  ==============================================================  ============================

A page invalidation inside a 2 MB block therefore removes every entry derived
from that block, whichever page it was made for. The micro-TLB compares only
the tag T of a 4 KB entry and T[15:9] of a 2 MB or from-block entry (section
5), so it also removes entries of other pages that share those bits. That
costs refills and never leaves a stale entry.

Kind 3 is reserved. The register block turns it into kind 0 before it reaches
the units, so a write of kind 3 invalidates everything.

Completion
----------

An invalidation is complete when all of the following hold.

1. Every matching micro-TLB entry was removed in the cycle of inv_start.
2. The L2 has scanned all 512 sets, one set per cycle on its read port.
3. The walk cache holds no matching entry.
4. Every walk, MSHR and waiting walk result present at inv_start is marked,
   whatever the kind of the command, and so is every L2 lookup that is in the
   L2 at inv_start or completes while the scan runs. A port takes a result
   on the bus in the cycle of inv_start or the cycle before as RETRY. A
   marked result fills nothing, takes no merge, and answers its waiters
   RETRY. The waiters look up again after completion. A walk started after
   inv_start is not marked, because it reads DRAM after every earlier host
   memory write is done.
5. Every chunk that the crossbar accepted from a port at or before the cycle
   of inv_start is done in DRAM.
6. At inv_start every port dropped the translation of every accepted request
   whose chunks are not all issued, writes waiting for W data included. Such a
   request translates again, through the micro-TLB and then the L2, before its
   next chunk issues.

While busy is high the ports send no L2 lookups. Micro-TLB hits on surviving
entries still issue. The time to complete is at least the L2 scan (10.24 us).
No walk result enters the L2 during the scan, so marked walks still running
when it ends finish after it, and the drain of the chunks accepted at
inv_start runs beside the scan. A
write to INV_CMD while busy is dropped and sets INV_STATUS.overrun. The exact
point after which accesses see only the new tables is defined in the Barbet
Interface Specification, section 12.

Descriptor updates
------------------

A walker read of a descriptor sees either none or all of the bytes that one
host write chunk changes in it, never a part (section 7.5). A walker read
admitted to the channel after the host chunk is issued after it and sees the
new bytes, and one admitted before it sees the old ones. The SDRAM controller
starts a write chunk only with all eight beats in its FIFO, and a channel
reset finishes a chunk that is on the pins and never starts one that is not
(section 13), so a reset never leaves part of a chunk written either.

The chunks of one MEM_WRITE or MASK_WRITE packet that fall on different
channels are done in a free order, but packets run one at a time and a write
packet answers only when all its chunks are done. A driver updates a live
descriptor as follows.

1. When the new descriptor points to a new table, write that table in an
   earlier packet.
2. Write the descriptor with a MASK_WRITE whose mask enables only its
   eight bytes, so that no other byte of the line is written back over a
   newer value. Several changed descriptors can go in one packet, because
   each is written whole and the invalidation of step 3 covers them all.
3. Write INV_CMD for the page or the context and read INV_STATUS until busy
   is 0. Until then walks and cached translations can still use the old
   descriptor, and after it every later access uses the new one.
4. Reuse a frame or a table that the old descriptor named only after step 3.

Decouple and drain
==================

The host decouples a port for reconfiguration by setting PORT_CTRL.decouple. A
port is also decoupled while PORT_CTRL.reset is set and, for ports 0 and 1,
while its link is down. A decoupled port drives every ready and valid towards
the tenant low and ignores the tenant's inputs, so it depends on nothing that
the tenant does.

At decouple the port ends every request that it has accepted and not fully
answered, issued chunks or not. Each such request leaves one DECOUPLE record,
or LINK when the link is down, unless it has already faulted, and presents no
response. Parked requests and requests waiting on an MSHR end at once. Chunks
that are queued in front of an arbiter and not yet admitted are flushed with
an error. Chunks already admitted complete, their read data is discarded, and
their writes land in DRAM. A write whose W data is incomplete issues nothing.

PORT_STATUS.drained is 1 when the port holds no request and none of its chunks
remains in the crossbar. Lookups that the port has sent to the L2 are not
waited for. Draining waits for admitted chunks, at most eight per channel, and
for the records of the ended requests, so it takes at most about 2.6 us after
the decouple, independent of walk latency and of the port's token share
(section 12). Beside that wait, the reorder buffer passes over the space of
the ended reads at one chunk slot per core cycle, without waiting for the
chunks still in flight, which takes about 1.8 us for a full buffer of eight
bursts. A port reset decouples and drains. Once PORT_CTRL.reset has been
set for three configuration cycles and the port reports drained, one clear
pulse empties the port's own state (micro-TLB, lookups, burst slots, buffers)
and PORT_STATUS.cleared is set. A lookup result that returns after the clear
is ignored, or answers a new lookup of the port for the same context and page.
The port stays decoupled until the host clears PORT_CTRL.reset. When decouple
ends, the tenant must start with no transaction outstanding.

Link drop and return
====================

A dropped link stops its receive clock. A toggle from the receive domain,
sampled in the core domain, declares the link down after 5 us of silence. The
receive domain is then held in reset and the link's tenant port is decoupled,
so its outstanding requests end with LINK records and the port drains as in
section 11. The link's framing drives the port's link_up low at once,
discards its replay buffer, its receive buffer and every unfinished operation,
and drops its AXI valid signals without waiting for responses. The same
sequence runs when the host sets RGMII_CTRL bit 2 and when the peer sends
RESTART, and both are then timed from the framing's link_up falling.

The timeline is given in the following table. The requirement is 1 ms from
the receive clock stopping to the last error.

=================================================  ==========
Step                                               Time
=================================================  ==========
Silence until link down                            5.0 us
Synchronizer and decouple                          0.1 us
Records of at most 8 ended requests                0.7 us
Drain of admitted chunks                           1.9 us
Total                                              7.7 us
=================================================  ==========

A port hands over one record every four core cycles (section 5), and the
drain of eight admitted chunks per channel takes 1.83 us (section 9.1).

The other seven ports run on throughout. When the clock returns, link up is
declared once the toggle is seen again, and the receive reset is then released
by its own synchronizer. The framing raises the port's link_up again once it
has been low for at least 64 core cycles, which is longer than the port takes
to decouple, the link is up, RGMII_CTRL bit 2 is clear and the port reports
drained. The port leaves decouple when link_up is high, unless the host holds
it decoupled. The framing then opens a new session with a new session number,
restarts both sequence numbers at 0 and drops every frame of an older
session. The image is not reloaded. The session exchange is defined in the
Barbet Interface Specification, section 10.5.

SDRAM channel reset
===================

The host resets a channel alone by setting its CHAN_CTRL bit. From the
request the channel takes no new command or write beat. The controller first
quiesces the pins. It finishes the burst on the pins, precharges all banks,
drives NOP from clocked registers and waits until the read beats and dones of
every chunk it started have crossed to the core domain, and only then clears
its queue and both sides of its FIFOs by handshake. Asynchronous reset is used
only for board reset and PLL loss. The channel goes down when the quiesce is
complete, which the SDRAM unit bench measures at 400 ns (Icarus) and 420 ns
(Verilator) after a request made while a write burst was on the pins, and
CHAN_STATUS shows it down from then until the controller has initialized
again.

When the channel goes down, every admitted chunk that is not yet done ends
with an error. Such a chunk was never started on the pins and is never carried
out later. A tenant read gets a CHANNEL record, every beat that it returns
after the fault is SLVERR, and its chunks not yet issued are not issued. A
tenant write gets SLVERR and a CHANNEL record, and its chunks not yet issued
are not written, before or after the response. A walk read ends the walk with CHANNEL. Host chunks end with
error status. The arbiter admits nothing for the channel until it has
initialized again and its admitted chunks have all been retired. Tenant
chunks and walker reads queued for it wait, and host chunks end at once while
CHAN_CTRL holds it (section 7.2). The other channel runs on. Writes that were
already answered are done in DRAM and are not lost.

The refresh counter runs 750 sdram cycles from each AUTO REFRESH and then
marks the next one due, and the command goes out in the cycle after that, so
an idle channel with no row open refreshes every 752 cycles (7.52 us). With a
row left open, PRECHARGE ALL goes out first and the refresh follows after
tRP, at 754 cycles. A chunk whose first READ or WRITE goes out no later than
the cycle in which the refresh falls due is finished first. While the channel
runs, PRECHARGE ALL then waits out that chunk's write recovery, 17 cycles
from its first WRITE, and AUTO REFRESH follows after tRP. The refresh comes
at most 19 cycles after it fell due, so the interval is at most 770 cycles
(7.70 us), inside the part's 7.8 us.

A refresh that falls due while CHAN_CTRL takes the channel down waits until
the channel has quiesced and goes out in the first cycle of the hold. It comes
at most 36 cycles after it fell due, which is 787 cycles (7.87 us) after the
one before. The following table derives that bound, counting sdram cycles from
the first READ or WRITE of the last chunk. It rests on three properties of the
FPGA build. The core clock is half the sdram clock and aligned with it, each
crossing path is within its bound of section 2.4, and the core side takes a
return entry in every core cycle in which it has one.

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Step
     - Cycle
   * - Last return entry (eighth read beat or write done) written to the
       return FIFO, after the read latency of 7, 16 data cycles and a register
     - 24
   * - Write pointer in the core side's first synchronizer flop, at the next
       core edge, at most two cycles later
     - 26
   * - Second synchronizer flop
     - 28
   * - Entry taken and read pointer advanced on the core side
     - 30
   * - Read pointer through the sdram side's two synchronizer flops
     - 32
   * - FIFO level and used-entry count registered
     - 34
   * - Controller in the hold
     - 35
   * - AUTO REFRESH
     - 36

The channel goes on refreshing every 752 cycles while it is held. When
CHAN_CTRL releases the channel, it initializes again without the 100 us
power-up wait (precharge all, two refreshes, mode register), so no row misses
its refresh across a channel reset. The hold ends only while no refresh is
due, so the first refresh of the initialization comes at most 754 cycles after
the one before. Only the first refresh of a hold can come after 7.8 us, and
the release that must come before the next hold adds the two refreshes of the
initialization, so every 64 ms still holds more than 8,300 refreshes, above
the part's 8,192. The SDRAM unit bench runs the counter at 300 cycles and
checks every interval against these figures scaled to it, except that it
holds the first refresh of an initialization to the running bound.

Reset of one domain
===================

The following table gives what a reset of each domain alone does to traffic in
flight and to the far side of each of its crossings.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Traffic in flight
     - Far side of its crossings
   * - core (with config)
     - Board reset, which resets every domain, or PLL A loss asserts it. It
       also holds both eth_tx and both eth_rx domains (section 3). Every
       request, translation, fault record and trace record is lost, and
       every register returns to its reset value. Chunks not done may be
       partly written.
     - Transmitters are held and the links open a new session once the core
       returns. Receive FIFOs refuse data until the handshake completes. The
       usb domain is not reset. Its side holds usb_rd_n and usb_oe_n high,
       sends at most the two words that it already held, and reads the
       host's next packet once the core is back.
   * - PLL A lock
     - LOCK low asserts the core, config and both sdram resets, and through
       the core the RGMII domains. Each is released by its synchronizer
       after LOCK rises. The controllers then run their whole power-up
       sequence, with its wait, and the channels come up again.
     - As for the core and for each sdram channel. The usb domain is not
       reset.
   * - PLL B lock
     - LOCK low asserts both eth_tx resets until two eth_tx cycles after it
       rises. Nothing else is reset, and tenant traffic, the host bridge and
       both channels run on.
     - The link state, the receivers and the tenant ports 0 and 1 are not
       changed.
   * - sdram channel c
     - Admitted chunks not done end with an error as in section 13. Queued
       chunks wait. Answered writes are kept.
     - The core side sees dm_ready and dm_up low, and the arbiter admits
       nothing for channel c.
   * - eth_tx, link p
     - The frame on the wire is cut and the peer drops it on its CRC. TXC,
       TX_CTL and TXD are held low during the reset. Frames in the replay
       buffer are kept. When the reset ends, the framing resends every kept
       frame from the oldest, so the session goes on and no operation is
       lost. After the host clears RGMII_CTRL bit 3, TXC toggles again within
       52 ns, which is one core cycle for the registered enable, one eth_tx
       cycle for the synchronizer to see the release, its two stages and the
       output cell's next cycle.
     - The core-side framing stops at the hold and sends nothing while the
       FIFO is not ready.
   * - eth_rx, link p
     - A receive clock that stops and a hold from RGMII_CTRL bit 2 are both
       handled as a link drop (section 12). Frames in the receive FIFO are
       lost. They were never acknowledged, and the new session discards them
       at both ends.
     - Tenant port p is decoupled and the core side of the FIFO is cleared.
   * - usb
     - The board reset, or the host through USB_RESET, resets it. A
       requested reset starts only after the device has taken the response
       of the USB_RESET write and the host's delay has run, and lasts 256
       core cycles (Barbet Interface Specification, section 9.3). Every word
       in the usb side and in both FIFOs is lost and the packet in progress
       is cut. While the usb side of its crossing is inactive, the decoder
       issues no chunk, finishes what the memory port and register bus hold
       and discards returning MEM_READ data. The irq synchronizer and a
       pending event are cleared, so an irq that is high after the reset
       gives an event, the first word the host receives.
     - The core side keeps its return space reserved and never blocks a
       channel. Both FIFOs are cleared on both sides by the handshake. The
       core domain, the registers and DRAM are unchanged.
   * - tenant port p
     - Decouple, drain and clear as in section 11.
     - The other ports run on. Shared walks and MSHRs go on and answer their
       other waiters.

After every one of these resets, a transfer offered in the first cycle after
the reset ends is taken when ready rises, as stated in section 3.

Loss of PLL lock
----------------

The testbench's PLL model drops LOCK for a given time while its outputs run
on at their set frequency and phase. A real PLL's outputs drift while it is
unlocked, and the design relies on none of them then, because every domain
that they clock is held in reset. What a test sees during and after a loss is
given in the following table. The LEDs are the leds pins, with bit 0 PLL A
lock, bit 1 PLL B lock, bits 3:2 the channels up, bits 5:4 the links up and
bit 6 a core-clock heartbeat.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Loss
     - During the loss
     - After LOCK rises
   * - PLL A
     - LEDs 0 and 2 to 6 are low. On both channels CKE is low, CS_n high
       and DQM high, so a write burst cut by the loss writes no further
       word, and the chunks not done are partly written.
       On both links TXC, TX_CTL and TXD are held low. The FPGA reads no
       USB word and holds usb_rd_n and usb_oe_n high, so a packet sent
       during the loss waits in the device. The packet in progress is cut,
       and its words that the device still holds are read after the loss as
       a new packet.
     - SHELL_STATUS reads 0x3 until both channels have initialized, then
       0xF. Every register reads its reset value, engines are stopped and
       their counters are 0, and the subsystem acknowledges nothing for 512
       configuration cycles. RGMII_CTRL reads link up once the receive clock
       is seen and PHY reset release 0, so rgmii_phy_rst_n is low until the
       host writes bit 0 again. Each link proposes a new session numbered
       from 1, and LINK_STATUS reads it open once the peer has answered. The
       host's next packet is answered as usual.
   * - PLL B
     - LED 1 is low and SHELL_STATUS bit 1 reads 0 from three core cycles
       after LOCK falls. On both links TXC, TX_CTL and TXD are held low.
       Engines on ports 2 to 7 and the host keep running with no error and
       no fault record, and both channels stay up.
     - SHELL_STATUS reads 0xF again and TXC toggles within four eth_tx
       cycles after LOCK rises, because the TXC output cell's reset is
       released by a synchronizer of its own in eth_tx90. No register has
       changed, and RGMII_CTRL still reads link up on both links.

The controllers do not refresh while they are in reset, and after it they
wait the full power-up time (100 us on the board) before the next refresh,
so DRAM contents are not kept across a loss of PLL A lock on the board. The
testbench's SDRAM models report a refresh lapse of more than eight intervals
(62.4 us), and with the shortened power-up of the fast simulation a loss of
up to about 50 us stays inside that.

Timing budgets
==============

Every output and capture register on the SDRAM, RGMII and USB pins is placed
in the I/O cell, so the budgets depend on fixed delays. Figures marked (A) are
assumptions, and the board figures assume length-matched traces.

``make io-budget`` reads the FPGA part of each budget from the routed design
of every seed that finished routing. In the routed designs of the four
seeds at commit ae7327c (sign-off run 58), nextpnr's model gives the figures
in the following table, the same on all four and the same as in runs 24,
30, 32, 43, 46 and 50. The model gives the I/O buffers no delay and every global
clock pip 0.05 ns, so each routed figure is a part of the assumed figure that
contains it, and the budgets below take the larger of the two. The part, PHY
and board figures of each budget stay assumed.

==========================================  ======  ===========  =========
Figure                                      SDRAM   RGMII        USB FIFO
==========================================  ======  ===========  =========
Clock insertion to every I/O register       0.45    0.45, rx     0.55
                                                    0.55
Clock to output pad, without buffer         1.05    1.05         1.15
Skew across a bus, and to its clock pin     0       0            0
Input hold needed at the pad                0.40    0.50         0
==========================================  ======  ===========  =========

Each USB input passes the I/O cell's delay in its zero-hold mode (DELAYG,
SCLK_ZEROHOLD) before its register, because without it the hold needed at
the pad was 0.50 ns against the 0 ns assumed below (run 24). nextpnr's model
gives that delay no figure, so the budget check reads the delay setting of
every USB input register from the routed design and takes the zero-hold
figure only when every one is set, as it was on every routed seed. Every
budget below is met on them with the margins given.

SDRAM
-----

The SDRAM part is a 512 Mbit x32 SDR SDRAM at 100 MHz. The assumed part
figures are given in the following table.

===============================  ========================
Parameter                        Value
===============================  ========================
Clock period                     10 ns
CAS latency                      3
Burst length                     8, two bursts per chunk
tRCD, tRP                        20 ns, 2 clocks (A)
tRAS                             42 ns, 5 clocks (A)
tRC                              60 ns, 6 clocks (A)
tWR, tMRD, tRRD                  2 clocks each (A)
tRFC                             70 ns, 7 clocks (A)
Refresh                          8,192 rows per 64 ms, one per 7.8 us (A)
Access time tAC at CL 3          5.4 ns (A)
Output hold tOH                  2.7 ns (A)
Input setup tIS, hold tIH        1.5 ns, 0.8 ns (A)
Power-up                         100 us wait, precharge all, two refreshes, mode register (A)
===============================  ========================

The FPGA and board figures are: output clock-to-pad 2.5 to 5.5 ns (A), skew
between two outputs of one bank +/-0.5 ns (A), input register setup and hold
0.5 ns each at the I/O cell (A), and board delay 0.3 to 0.7 ns with +/-0.1 ns
between the clock and any line (A).

The SDRAM clock leaves the FPGA through ODDRX1F on sdram_out, which runs
5.0 ns (180 degrees) after the sdram clock, so each SDRAM clock edge falls
midway between two sdram edges. Read data launched by the SDRAM clock edge
5.0 ns before sdram edge 0 is valid at the FPGA pad from
-5.0 + 5.5 + 0.7 + 5.4 + 0.7 = 7.3 ns to -5.0 + 2.5 + 0.3 + 10 + 2.7 + 0.3 =
10.8 ns. It is captured at the sdram edge at 10 ns, and the controller takes
the first word of a read 7 sdram cycles after it issues the READ (its
parameter READ_LATENCY). The budget is given in the following table.

=====================================  ===============================  =========  ========
Path                                   Arithmetic                       Required   Margin
=====================================  ===============================  =========  ========
Command and write data setup           10 - 5.0 - 0.5 - 0.1 = 4.4 ns    1.5 ns     2.9 ns
Command and write data hold            5.0 - 0.5 - 0.1 = 4.4 ns         0.8 ns     3.6 ns
Read capture setup                     10 - 7.3 = 2.7 ns                0.5 ns     2.2 ns
Read capture hold                      10.8 - 10 = 0.8 ns               0.5 ns     0.3 ns
=====================================  ===============================  =========  ========

The read capture hold margin of 0.3 ns is the smallest of the SDRAM budgets
and rests on assumed figures.

The efficiency needed is 70%. Per 64-byte chunk the controller spends 16 data
cycles and the bubbles in the following table. The next chunk goes either to a
different bank, whose activation the look-ahead hides, or to another row of
the same bank.

==================  ==============  ===========
Transition          Different bank  Same bank
==================  ==============  ===========
read to read        0               4
read to write       4               4
write to read       0               5
write to write      0               5
==================  ==============  ===========

A WRITE follows the last READ of the chunk before by at least 12 cycles so
that the bus turns around after the last read word, and a precharge after a
write waits one cycle more than after a read, for tWR. For random chunks with
equal reads and writes over four banks, the mean bubble is 1.9 cycles, so
efficiency is 16 / 17.9 = 89.5% before refresh and 88% with refresh (13 cycles
in 752). The worst steady pattern writes every chunk to a new row of one bank,
21 cycles per 16 data cycles, which is 76% before refresh and 75% with it.
Reads and writes alternating with a row miss in one bank take 41 cycles per 32
data cycles, 78% and 77%. Every pattern is above 70%.

RGMII
-----

The links run RGMII v2.0 at 1000 Mb/s with an 8 ns clock and data on both
edges. The FPGA adds the transmit clock delay with the 90 degree clock, so the
PHY's transmit delay is strapped off. The PHY adds the receive clock delay,
so its receive delay is strapped on. The figures of RGMII v2.0 used are
given in the following table.

==============================================  ==========================
Parameter                                       Value
==============================================  ==========================
Clock period at 1000 Mb/s                       7.2 to 8.8 ns, 8 ns nominal
Duty cycle                                      45% to 55%
TskewT, transmitter without delay               -0.5 to +0.5 ns
TskewR, required at a receiver without delay    1.0 to 2.6 ns
TsetupT, TholdT, transmitter with delay         1.2 ns minimum each
TsetupR, TholdR, receiver with delay            1.0 ns minimum each
==============================================  ==========================

The FPGA figures are: ODDRX1F skew between TXC and data +/-0.3 ns (A), PLL
phase error +/-0.1 ns (A), duty-cycle distortion 0.2 ns (A), IDDRX1F setup
and hold 0.6 ns each for centred data with RXC on a PCLK pin (A), and board
skew +/-0.1 ns (A). The budget is given in the following table.

=====================================  ===================================  =========  ========
Path                                   Arithmetic                           Required   Margin
=====================================  ===================================  =========  ========
Transmit setup and hold at FPGA pins   2.0 - 0.3 - 0.1 - 0.2 = 1.4 ns       1.2 ns     0.2 ns
Transmit setup and hold at PHY pins    1.4 - 0.1 = 1.3 ns                   1.0 ns     0.3 ns
Receive setup and hold at FPGA pins    1.2 - 0.1 = 1.1 ns                   0.6 ns     0.5 ns
=====================================  ===================================  =========  ========

USB FIFO
--------

The USB FIFO bridge drives a 100 MHz clock, and the FPGA times its inputs and
outputs from that clock pin. The figures are: device output valid 1.0 to
7.0 ns after its clock (A), device input setup 1.0 ns and hold 0 ns (A),
FPGA clock-pin to output pad 2.5 to 6.0 ns (A), FPGA input setup 2.0 ns and
hold 0 ns with the input delay on (A), and board delay 0.2 to 0.5 ns on every
line, clock included (A). The budget is given in the following table.

=====================================  ===================================  =========  ========
Path                                   Arithmetic                           Required   Margin
=====================================  ===================================  =========  ========
FPGA outputs, setup at the device      10 - (0.5 + 6.0 + 0.5) = 3.0 ns      1.0 ns     2.0 ns
FPGA outputs, hold at the device       0.2 + 2.5 + 0.2 = 2.9 ns             0 ns       2.9 ns
Device outputs, setup at the FPGA      10 - (7.0 + 0.5 - 0.2) = 2.7 ns      2.0 ns     0.7 ns
Device outputs, hold at the FPGA       1.0 + 0.2 - 0.5 = 0.7 ns             0 ns       0.7 ns
=====================================  ===================================  =========  ========

Without the input delay the FPGA's hold requirement exceeds the 0.7 ns that
the device leaves, so the USB inputs use it. The FPGA releases usb_data and
usb_be in the cycle before it drives usb_oe_n low, and drives them again only
in the cycle after usb_oe_n returns high.

Placement
---------

The fabric logic has no placement regions. Every interface pin is
registered in its I/O cell, so the I/O budgets above do not depend on the
placement of the logic behind the pins, and the paths from that logic to the
I/O registers are timed in their clock domains like any other. The two
block RAMs of each link's transmit FIFO are the only fixed cells, bound to
adjacent sites beside the link's bank so that the read side's clock enable
stays short on eth_tx. Regions beside
the MAC, SDRAM and usb banks were used up to commit 1dd6063 and cost the
release 2.0 netlist its routing. The Barbet FPGA Hand-off, section Floorplan,
gives the figures.

Protocol models
===============

Two protocols are model-checked in Murphi before their RTL is written. The
translation protocol (miss, merge, walk, fill, replay, invalidation and host
table writes) has one model at message level and one of the micro-TLB and L2
pipeline, cycle by cycle. The link replay protocol, with its sessions, has one
model at message level. The models are in models/ and run with ``make model``.
Their findings, the decisions their writers made and what each model leaves
out are given in the document "Protocol models". Each counterexample becomes a
directed test of the top-level testbench.
