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
                                   transmit path empty, PLL lock status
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
       also leaves a CHANNEL record. Queued chunks wait, and writes already
       answered are kept. The arbiter admits nothing for the channel until
       it has initialized again (section 13).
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
       registers and DRAM are unchanged.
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

Regions
-------

The fabric logic of each RGMII MAC, of the SDRAM channels and of the usb side
of the host bridge is held beside its bank by a placement region. The regions
are created by ``flow/floorplan.py``, which nextpnr runs before placement
(--pre-place). A region takes the flip-flops under its instance names that are
clocked by the interface's own clocks, and the LUTs under those names whose
outputs reach only such flip-flops, other such LUTs or I/O cells. The core side
of each crossing FIFO stays free, so the core logic that writes or reads it is
placed with the rest of the core. Pads and I/O registers stay where the pin
constraints put them. A region is not reserved, so the placer may also put
other logic inside it.

The regions are given in the following table. X and Y are the tile columns
and rows of the device grid, both ends included, with the I/O ring at columns
0 and 126 and rows 0 and 95. The LUT4 and EBR columns give the sites inside
each rectangle, and each LUT4 site has a flip-flop beside it.

==========  ========  =====  =====  ===  ==========================================  ===============================
Region      X         Y      LUT4   EBR  Clocks and cells                            Pins beside it
==========  ========  =====  =====  ===  ==========================================  ===============================
rgmii0_mac  1-28      22-46  4,752  24   eth_tx, eth_tx90 and rgmii0_rxc logic of    bank 7, rows 29 to 44
                                         link 0's MAC and their reset synchronizers
rgmii1_mac  1-28      47-70  4,752  12   eth_tx, eth_tx90 and rgmii1_rxc logic of    bank 6, rows 47 to 62
                                         link 1's MAC and their reset synchronizers
sdram0      104-125   1-64   9,744  16   sdram_clk logic of channel 0 and its reset  bank 2 and upper bank 3, rows
                                         synchronizer                                11 to 65
sdram1      100-125   66-94  5,200  20   sdram_clk logic of channel 1 and its reset  lower bank 3 and bank 4, rows
                                         synchronizer                                68 to 95
usb         40-104    1-12   5,200  0    usb_clk logic of the host bridge and its    banks 0 and 1, columns 40 to
                                         reset synchronizer                          101
==========  ========  =====  =====  ===  ==========================================  ===============================

The script reports the cells that each region takes and binds, and the
cells under the region's names that belong to carry or RAM clusters, which it
does not bind (below) and leaves free. On the netlist of commit 9e260b5
(run 30) the MAC regions took 825 and 823 cells and left 114 each free, the
SDRAM regions 946 each with 185 free, and the usb region 231 with 4 free, so
every region is filled to a quarter or less.

The placement of the committed seed 1 of the release run (run 32, commit
7a35ad7) is shown by unit in the following picture, with the used pins'
banks. Its regions took the same cells as in run 30.

.. image:: ../runs/32-placement-seed1-units.png

Reasons
-------

Without regions, run 24 placed the MAC of link 0 on the committed seed along
the top edge, 30 to 80 columns from its pins in bank 7, and its eth_tx path
missed. The command and address registers of an SDRAM channel are in its I/O
cells, and their enables come from the command choice, which is the channel's
limiting path when it is timed alone. The usb side of the host bridge is
clocked from the bridge's clock pin. Each is held beside its pins so that the
routes between the fabric and the I/O registers do not depend on the seed.

The static placer's solver does not see regions, and its legaliser looks for
a bel inside the region outward from the solver's position, among bels that
other logic may already hold. For the MACs, whose logic the solver puts far
from their banks, that search ran for more than 25 minutes without finishing
on two of four seeds, both with every cell under the MAC's name in a region
16 columns wide (run 25) and with its pin-side logic in 28 columns (run 26),
and with only the MAC regions bound it stalled one of four seeds (run 29).
The script therefore binds each region's cells to bels inside the region
before placement, the nearest tiles to the pins first, in breadth-first order
of the netlist from the pin cells. It binds only the two LUT sites of slice
D in each tile and leaves slices A, B and C, which hold LUT RAM and its write
port, to the placer. With four sites a tile bound, in either slice order,
the legaliser stalled on one seed of four (runs 31, 32 and 38), and with
six the committed seed stalled in routing (run 30). A LUT and the flip-flop
that the packer paired with it are bound together. The solver takes the bound cells as fixed, and the
bindings are weak, so the annealer that refines the placement still moves them
within the region.

Checks
------

The floorplan script stops the run when a region takes no cell, so a
renamed instance or clock cannot drop a region without notice. It marks each
cell that it puts in a region with the attribute FLOORPLAN_REGION, which the
routed design keeps. ``make floorplan-check`` reads the routed design of every
seed, lists every marked cell outside its region and fails a region with more
than 1% of its cells outside. ``make floorplan-check-selftest`` runs in CI and
shows the check failing on a small placed case with a usb cell outside its
region.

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
synthesized netlist. The others then start side by side, place and route
first.

===================  =====================================================  ==========================================
Step                 Runs                                                   Writes
===================  =====================================================  ==========================================
ci                   every CI step, as ``make ci``                          ``ci/``, ``synth/``, ``tb/``, ``unit/``,
                                                                            ``pins/``, ``planted/`` and the others of
                                                                            its steps
pnr                  four place-and-route seeds and their report            ``pnr/seed*.log``, ``.out``, ``.json``,
                                                                            ``.config``, ``.routed.json``, and
                                                                            ``.placed.json`` before routing
floorplan-check      region check on the routed design of each routed seed  no file
crossings            every crossing path of each routed seed and its bound  ``pnr/seed*.crossings.md``
io-budget            routed I/O figures and budget margins of routed seeds  ``pnr/seed*.io.md``, ``.io.json``
bitstream            ecppack on the committed seed                          ``pnr/barbet.bit``
tb-full              top-level testbench at full test lengths               ``tb/full_*.log``
coverage             CI suite with line coverage against its bar            ``tb/coverage/``
netlist-smoke        pin-level smoke test on the synthesized netlist        ``netlist/``
four-state           Icarus run of the FPGA top from reset and through      ``four_state/four_state.log``
                     each domain reset
four-state-planted   the same run on tops with planted faults               ``four_state/planted/``
model                the three Murphi models                                ``model/``
model-planted        the link model with three rules relaxed                ``model/``
tb-models            every model counterexample case on its bench           ``tb/model_*.log``
tb-models-planted    the case benches with planted errors                   logs in ``tb/``
ooc                  out-of-context place and route of each unit            ``ooc/``
===================  =====================================================  ==========================================

The release driver keeps a log of each step in ``release/``. Every step runs
to its end, and ``make release`` exits non-zero when any step fails. Place and
route, the floorplan, crossing and I/O checks and the bitstream run in that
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
