.. ----------------------------------------------------------------------------
.. handoff.rst  Pins, clocks, resets and release of the FPGA build
.. ----------------------------------------------------------------------------

======================
Barbet FPGA Hand-off
======================

.. sectnum::

Pins and banks
==============

Bank plan
---------

The pins of the FPGA top are placed in seven banks of the CABGA756 package.
The PHYs run at 2.5 V, so both RGMII links are on the left side, link 0 in bank
7 and link 1 in bank 6, each placed around the ball of its receive clock. The
SDRAM and the USB FIFO bridge run at 3.3 V. SDRAM channel 0 runs down bank 2
into the upper part of bank 3, and channel 1 takes the lower part of bank 3
and the whole of bank 4 on the bottom side. The USB FIFO bridge, the board
clock, the reset button and the LEDs are on the top side in banks 0 and 1.
Bank 8 holds the configuration pins. No pin of the design is placed there, and
its VCCIO is chosen for the configuration flash of the board.

The four clock inputs sit on balls with a dedicated function. The board clock
clk25 is on ball B3, the input pin of the upper-left PLL. The bridge clock and
the two receive clocks enter the primary clock network at PCLKT1_0, PCLKT7_0
and PCLKT6_0. Every output and capture register on the SDRAM, RGMII and USB
pins is placed in the I/O cell. The budgets of these interfaces are given in
the Barbet Subsystem Specification, section 15, Timing budgets, and the pins
by interface in the Barbet Interface Specification, section 13, FPGA pins.

Banks and pins
--------------

.. include:: pin_table.rst

Generation and checks
---------------------

The pin constraints in ``constraints/barbet_fpga.lpf`` are written by
``scripts/gen_pinout.py`` from the Trellis database and the port list of the
FPGA top. The tables above are written from the pin constraints by
``scripts/gen_pin_table.py``, which takes the bank and side of every ball from
the same database. The script holds the bank plan and fails when a pin's I/O
standard does not match the VCCIO of its bank, or when a pin is placed in a
bank that the plan does not power. The pin targets are given in the following
table.

=============================  ================================================
Target                         Action
=============================  ================================================
make pinout                    rewrites the pin constraints
make check-pins                fails when the pin constraints differ from a
                               fresh run or break a pin rule
make pin-table                 rewrites ``doc/pin_table.rst``
make check-pin-table           fails when the committed tables differ from the
                               script's output
make check-pin-table-selftest  fails unless a table with one pin row removed,
                               and a copy of the pin constraints with
                               rgmii0_txd[0] at LVCMOS33, are both rejected
=============================  ================================================

Clocks
======

PLLs
----

Two EHXPLLL take the 25 MHz board clock with CLKI_DIV 1, and both run the VCO
at 500 MHz with CLKOP as feedback. PLL B is placed at the upper-left corner and
takes clk25 straight from its own input ball. PLL A is placed at the upper
right and takes the same clock through general routing, because no ball feeds
both PLLs directly. The outputs and what they clock are given in the following
table. The dividers and phase settings are given in the Barbet Subsystem
Specification, section 2.2, PLL settings.

===  ======  =========  ==============  ================================================
PLL  Output  Clock      Frequency       Drives
===  ======  =========  ==============  ================================================
A    CLKOP   core       50 MHz          subsystem, request engines, core sides of the
                                        MAC and host bridge, configuration group
A    CLKOS   sdram      100 MHz         both SDRAM controllers
A    CLKOS2  sdram_out  100 MHz         SDRAM clock pins through ODDRX1F, phase set by
                                        SDRAM_CLK_PHASE of the FPGA top
B    CLKOP   eth_tx     125 MHz         both RGMII transmitters
B    CLKOS   eth_tx90   125 MHz         TXC pins through ODDRX1F, 90 degrees after
                                        eth_tx
===  ======  =========  ==============  ================================================

Board clocks and domains
------------------------

The bridge's 100 MHz clock (usb) and the receive clock of each PHY (eth_rx0
and eth_rx1, 125 MHz) enter at their PCLK balls and drive their domains with
no PLL. A receive clock stops when its link drops. The pin constraints give a
FREQUENCY for clk25 and for these three inputs, and nextpnr derives the
constraints of the PLL outputs from the PLL parameters.

The configuration group runs on the core clock with an enable on one edge in
two (Barbet Subsystem Specification, section 2.3). It adds no clock net, and
its paths are timed at the full core rate. The design therefore has seven
domains that hold logic, as listed in section 2.1, Domains, and two phase
copies (sdram_out and eth_tx90) that clock only output cells.

Crossings
---------

Every crossing between two clocks is built as an asynchronous crossing. This
holds for core and sdram too, which come from one PLL, because the ASIC relates
them differently. The methods are given in the following table, and each
crossing is listed in the Barbet Subsystem Specification, section 2.4,
Crossings.

=================================  ===============================================
Method                             Used for
=================================  ===============================================
asynchronous FIFO, Gray pointers   core to and from each SDRAM channel, core to
                                   and from usb, core to eth_tx, eth_rx to core
two-flop synchronizer              RGMII activity, frame and underrun toggles,
                                   SDRAM channel status and down request, usb
                                   transmit path empty, subsystem interrupt
                                   into usb, PLL lock status
reset synchronizer                 release of every domain reset, and the reset
                                   enables from the core into the RGMII and usb
                                   domains
four-phase handshake through       FIFO flush request and done between the two
two-flop synchronizers             sides of a reset crossing
none                               core to configuration group, one clock
=================================  ===============================================

Each Gray pointer and synchronizer input must meet the routed-delay bound of
section 2.4. nextpnr takes no max-delay constraint, so the bound is checked
on the routed design of every seed that finished routing, as that section
describes.

Resets
======

Every domain has its own reset. It is asserted asynchronously and released
through a two-flop synchronizer in its own domain, and inside the subsystem it
is the synchronous, active-low rst_n. The board reset (btn_rst_n) resets every
domain. No port accepts a transfer while the logic behind it is in reset, and
a transfer offered in the first cycle after a reset ends is taken when ready
rises. The other sources of each reset, and what a reset of that domain alone
does, are summarized in the following table. They are given in full in the
Barbet Subsystem Specification, section 3, Resets, and section 14, Reset of
one domain, which also name the test that applies each one.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Asserted by, besides the board reset
     - Effect of the reset alone
   * - core and config
     - loss of PLL A lock
     - Every request, translation and record is lost, and every register
       returns to its reset value. Both eth_tx and both eth_rx domains are
       held with it. The usb domain is not reset.
   * - sdram, channel c
     - loss of PLL A lock, and CHAN_CTRL bit c as a hold of the controller
       alone
     - Admitted chunks not yet done end with an error, and a tenant access
       also leaves a CHANNEL record. Queued tenant and walker chunks wait,
       and writes already answered are kept. While CHAN_CTRL holds the
       channel, host chunks for it end at once with an error. The arbiter
       admits nothing for the channel until it has initialized again
       (section 13).
   * - eth_tx, link p
     - loss of PLL B lock, core reset, RGMII_CTRL bit 3
     - The frame on the wire is cut and the replay buffer is kept. After
       the release every kept frame is sent again from the oldest, so no
       operation is lost.
   * - eth_rx, link p
     - core reset, RGMII_CTRL bit 2, receive clock silent for 5 us
     - Handled as a link drop (section 12). The receive FIFO is lost,
       tenant port p is decoupled, and its outstanding operations end with
       errors.
   * - usb
     - USB_RESET
     - Every word in the usb side and both FIFOs is lost and the packet in
       progress is cut. The core side keeps its return space reserved, and
       registers and DRAM are unchanged. A pending event is dropped, and an
       irq that is high after the reset gives a new one.
   * - tenant port p
     - core reset, PORT_CTRL bit 1
     - The port is decoupled, drained and cleared (section 11). The other
       ports run on.

A loss of PLL B lock resets both eth_tx domains and nothing else, so tenant
traffic, the host bridge and both channels run on through it. A loss of PLL A
lock resets the core, config and both sdram domains, and reaches the RGMII
domains only through the core reset. What the pins and registers show during
and after each loss is given in section 14.1, Loss of PLL lock.

Floorplan
=========

Placement
---------

The fabric has no placement regions. The static placer places every cell
from the netlist and the pin constraints alone, and the pads and I/O
registers stay where the pin constraints put them. The SDRAM, RGMII and USB
pins are registered in their I/O cells, so the I/O budgets do not depend on
where the fabric logic behind them is placed, and the paths from that logic
to the I/O registers are timed in their own clock domains.

Four block RAMs are fixed before placement. The two RAMs of each link's
transmit FIFO are bound to adjacent sites in the block RAM row nearest the
link's bank, as the following table gives. The sites are listed in
``constraints/fixed_cells.txt`` and bound by ``flow/fixed_cells.py``, and
``make fixed-cells`` checks in CI that every listed cell is a block RAM of
the netlist and is bound.

==================================  =============  ======
Cell                                Site           Bank
==================================  =============  ======
u_rgmii0.u_mac.u_tx_fifo.mem.0.0    X8/Y22/EBR2    7
u_rgmii0.u_mac.u_tx_fifo.mem.0.1    X10/Y22/EBR3   7
u_rgmii1.u_mac.u_tx_fifo.mem.0.0    X8/Y82/EBR2    6
u_rgmii1.u_mac.u_tx_fifo.mem.0.1    X10/Y82/EBR3   6
==================================  =============  ======

The placement of the committed seed 1 in sign-off run 58 is shown by unit in the
following picture, with the used pins' banks.

.. image:: ../runs/58-placement-seed1-units.png

Reasons
-------

From commit df2ee25 (run 25) to commit 1dd6063 the fabric logic of each
RGMII MAC, each SDRAM channel and the usb side of the host bridge was held
beside its bank by a region, and from run 30 its cells were bound inside it
before placement, because the static placer's legaliser did not finish with
unbound regions. The MAC regions were made after run 24, in which the MAC of
link 0 was placed 30 to 80 columns from its pins and eth_tx missed on one
seed, and the SDRAM and usb regions with them. The transmit FIFO's output
stage of commit 45e9132, made at the same time, removed that long eth_tx
path.

On the release 2.0 netlist the regions cost routing. With every region bound
to slice D, three hours of routing left 3,930 to 67,049 arcs on the four
seeds of run 41, and 62,000 to 87,000 arcs after about 65 minutes on a
machine with fewer running processes than cores in run 42. The same netlist without regions placed
with 5 to 16% less wire on each seed and routed seeds 1, 2 and 3 in 2,555 to
3,521 s with every clock and hold met in the same run. The figures of the
release run are given in the README.

Without fixed sites the placer can split a transmit FIFO's RAMs across the
die. In run 45 seed 3 put one of link 0's RAMs at column 87 while the other
sat at column 8, and the 2.88 ns route of the read side's clock enable left
eth_tx at 122.6 MHz against 125 MHz. Seed 1 of the same run placed the two
RAMs 36 columns apart, and the same path was its worst on eth_tx.

Interrupt
=========

The subsystem's fault interrupt leaves the ASIC wrapper as a port and stays
inside the FPGA, where the host bridge turns it into an event word on the
USB host port. Its two ends are given in the following table. The registers
that set it, IRQ_STATUS and IRQ_ENABLE, and the rules of the event word are
given in the Barbet Interface Specification, sections 6.1 and 9.4.

==================  ===============================  ==================================================
End                 Signal                           Timing
==================  ===============================  ==================================================
ASIC wrapper        irq, output, active high level   register output in the configuration domain, so it
                                                     changes only on the divided configuration clock
FPGA host bridge    event word 0xFF000000 on         one per rising edge of irq after a two-flop
                    usb_data                         synchronizer into usb, sent only between
                                                     responses
==================  ===============================  ==================================================

On the FPGA irq changes only at enabled configuration edges of the core
clock, so each level lasts at least two core cycles (four usb cycles), and
the synchronizer cannot miss an edge. No pin is added.

Build and release
=================

Tools
-----

The flow uses only open tools, listed in the following table. The CI entry
``.ci/run`` takes each tool from the machine image, installs a missing one from
its Debian package, and stops when one is still missing. It then looks for the
Trellis database in ``/usr/local/share/trellis/database``,
``/usr/share/trellis/database`` and ``/usr/share/fpga-trellis/database``,
exports the folder as TRELLIS_DB, prints the tool versions and runs
``make ci``.

=============================  ===========================================  ==============
Tool                           Used for                                     Debian package
=============================  ===========================================  ==============
make, python3, git             driving the flow, pin and report scripts     same names
yosys                          FPGA and ASIC synthesis, netlist conversion  yosys
nextpnr-ecp5                   packing, place and route, hold check         nextpnr-ecp5
ecppack                        bitstream                                    fpga-trellis
verilator, verilator_coverage  lint, testbenches, coverage, netlist smoke   verilator
iverilog, vvp                  Icarus testbench and four-state check        iverilog
rumur and a C compiler         ``make model``                               rumur
gcc, g++                       host library, barbetctl, co-simulation       gcc, g++
=============================  ===========================================  ==============

The Trellis database is read by the pin scripts and by nextpnr. ``.ci/run``
does not install rumur or a C compiler, because ``make model`` is not part of
CI, so both must be present before ``make release``.

Targets
-------

From a clean checkout, ``.ci/run`` installs the tools and runs ``make ci``, and
``make release`` then builds every full-size result. Every target writes below
the build folder, which is ``build`` unless BUILD is set on the command line.
The README describes every target in its tables of the test command and other
targets. The steps of ``make release`` are given in the following table.
CI runs first, because the later steps reuse its testbench build and its
synthesized netlist. The others then run five at a time in the order of
the table, so that the steps with a time limit start beside place and route
and the sharded simulations only as those end. Every step but place and
route runs at niceness 10, so that each seed's single-threaded nextpnr keeps
its core.

===================  =====================================================  ==========================================
Step                 Runs                                                   Writes
===================  =====================================================  ==========================================
ci                   every CI step, as ``make ci``                          ``ci/``, ``synth/``, ``tb/``, ``unit/``,
                                                                            ``pins/``, ``planted/`` and the others of
                                                                            its steps
pnr                  four place-and-route seeds and their report            ``pnr/seed*.log``, ``.out``, ``.json``,
                                                                            ``.config``, ``.routed.json``, and
                                                                            ``.placed.json`` before routing
crossings            every crossing path of each routed seed and its bound  ``pnr/seed*.crossings.md``
io-budget            routed I/O figures and budget margins of routed seeds  ``pnr/seed*.io.md``, ``.io.json``
bitstream            ecppack on the committed seed                          ``pnr/barbet.bit``
model                the three Murphi models                                ``model/``
model-planted        the link model with three rules relaxed                ``model/``
four-state           Icarus run of the FPGA top from reset and through      ``four_state/four_state.log``
                     each domain reset
four-state-planted   the same run on tops with planted faults               ``four_state/planted/``
netlist-smoke        pin-level smoke test on the synthesized netlist        ``netlist/``
ooc                  out-of-context place and route of each unit            ``ooc/``
tb-models            every model counterexample case on its bench           ``tb/model_*.log``
tb-models-planted    the case benches with planted errors                   logs in ``tb/``
tb-full              top-level testbench at full test lengths               ``tb/full_*.log``
tb-full-planted      the sequence wrap test's plants at full length         ``tb/planted_full_*.log``
coverage             CI suite with line coverage against its bar            ``tb/coverage/``
driver-flow-full     the driver-flow program against the co-simulation at   ``host/tests/flow_full.*.log``
                     full length
===================  =====================================================  ==========================================

The release driver keeps a log of each step in ``release/``. Every step runs
to its end, and ``make release`` exits non-zero when any step fails. Place and
route, the crossing and I/O checks and the bitstream run in that
order as one step, and each runs only when the one before it passed. Place and
route passes only when the committed seed and one other seed meet every clock
and hold, and a seed that has not finished in three hours is stopped and
counts as not met. No bitstream, netlist or log is committed.

Known issues
============

The issues open at the release commit are those of the known issues list in
the README, each with its reason and best figure. The items that bear on this
hand-off are hold without a fast corner, the I/O budgets whose FPGA figures
nextpnr's model gives only in part, and the state of the RGMII domains and
DRAM after a loss of PLL A lock.
