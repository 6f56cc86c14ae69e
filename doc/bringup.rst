.. ----------------------------------------------------------------------------
.. bringup.rst  Host library, co-simulation and driver bring-up
.. ----------------------------------------------------------------------------

==============================
Barbet Driver Bring-up Guide
==============================

.. sectnum::

Co-simulation socket
====================

The co-simulation runs the FPGA top in Verilator with the testbench's SDRAM
parts and RGMII peers, and a USB FIFO device model between the usb pins and
a Unix stream socket. The library's socket transport is its only client. The
device model advances simulated time only while it serves a READ or a WAIT
message, so simulated time stands still while the host computes, and every
wait that the protocol counts in core cycles is served in simulated time.
A core cycle is 20 ns of simulated time.

Every field on the socket is a little-endian 32-bit word. A message is a
header word, with the kind in bits 31:24 and the number of payload words n
in bits 23:0, followed by its n payload words. A 64-bit value is sent as two
words, low word first. The messages from the library are given in the
following table.

====  =======  ==========================  ==================================================  ==============================
Kind  Name     Payload                     Action of the device model                          Reply
====  =======  ==========================  ==================================================  ==============================
1     WRITE    host words                  appends the words to the queue that the FPGA reads  none
2     READ     count, timeout (64 bits)    runs until count words from the FPGA are held, or   kind 2, the words, at most
                                           until timeout core cycles have passed               count
3     WAIT     cycles (64 bits)            runs for cycles core cycles                         kind 3, no payload
4     TIME     none                        none                                                kind 4, below
5     STALL    receive %, transmit %       sets the share of usb_clk cycles in which the       none
                                           device holds usb_rxf_n or usb_txe_n high
6     CLOSE    none                        ends the simulation after the reply                 kind 6, no payload
====  =======  ==========================  ==================================================  ==============================

A READ takes the words from the front of the queue of words that the device
has taken from the FPGA, and a word that it does not take stays queued for
the next READ. The words of a WRITE are presented to the FPGA in order, and
words written after a WAIT are appended only once its reply is sent. The TIME
reply carries, in 64-bit values, the simulated time in picoseconds, the words
taken by the FPGA, the words taken from the FPGA and the wall time of the
simulation in microseconds, counted from the start of the simulation. A
message of an unknown kind closes the connection, and the model reports it
and exits with an error. A message with the wrong number of payload words
and a STALL share above 100 are treated in the same way. A connection that
ends without CLOSE between two messages leaves simulated time stopped until
the next connection, which finds the words that the FPGA sent and no READ
took still queued, so a command-line tool can open one connection per
command.

The model applies the testbench's board reset before it accepts the
connection. btn_rst_n is held low for 2 us, and 1 us after its release the
model reads SHELL_STATUS through the bridge every 2 us until both PLLs are
locked and both SDRAM channels are up. The first host word therefore meets a
ready shell, about 6 us into simulated time, which the TIME reply includes.
The words of these reads are not counted in the TIME reply. The socket
listens from the start, so a client can connect at once and its messages
wait until the start-up has finished. Note that the subsystem's register
files clear their 512 entries after the core reset, so the first access to
a subsystem register is answered only about 23 us into simulated time. The
SDRAM parts hold 64 MB each, so all 128 MB of DRAM is backed.

``make cosim`` builds the co-simulation as ``build/cosim/obj/cosim_top``,
which takes the socket path as ``+socket=PATH``. On CLOSE, or when it ends
otherwise, it prints the simulated time, the wall time with and without the
time spent waiting for the host, their ratio and the words taken each way,
and it exits with an error after any handshake error at the pins or any
error of the SDRAM parts or RGMII peers.

Host library
============

The host library, libbarbet, gives a driver the accessors that it uses on
the ASIC (32-bit register read and write, DRAM read and write) and the calls
built on them that bring-up needs. It speaks the host packet protocol of the
Barbet Interface Specification, section 9.2, over a byte stream of
little-endian 32-bit words. The public calls are declared in
``host/include/barbet.h``, and every call returns 0 or a negative error code
that ``barbet_strerror()`` names. A call that fails with ``BARBET_E_ARG``
has sent nothing to the device. A handle must be used by one thread at a
time, because its calls share one response stream.

Building
--------

The library and barbetctl are built with gcc as C11 with ``-O2 -Wall
-Wextra -Werror`` and need no library beyond the C library. The make targets
are given in the following table, and every output is placed in
``build/host/``.

======================  ===========================================================================
Target                  Result
======================  ===========================================================================
host                    ``libbarbet.a`` and ``barbetctl``
host-smoke              builds both, checks the usage text and the error for a path that does not
                        exist
host-regs               writes ``host/include/barbet_regs.h`` from the register table
host-regs-check         fails when the committed register header differs from a fresh generation,
                        or when the register table differs from the register map of the Barbet
                        Interface Specification, section 6
host-regs-selftest      shows both checks failing, on a header with one stale reset value and on a
                        table with one register moved
======================  ===========================================================================

Register addresses, fields and reset values come from one table,
``host/regs/registers.tsv``. The header ``barbet_regs.h`` is generated from
it by ``host/regs/gen_regs.py`` and is never edited by hand. It defines
``BARBET_REG_name`` for each address (a macro of the index for an indexed
register), ``BARBET_REG_name_RESET``, a ``_SHIFT`` and ``_MASK`` for each
field, and ``BARBET_REG_LIST``, which lists every register with its address,
stride, count, access and reset value. The table holds the reset value that
the interface document gives, which is 0 for a register that shows live state
(PORT_STATUS or CHAN_STATUS, for example).

Transports
----------

``barbet_open()`` takes a path. A Unix socket is taken as the co-simulation
and spoken to in the messages of section 1. A character device is taken as
the device node of the USB FIFO driver on a board host, which is read and
written as plain words. Everything above the transport is the same for both.

Every wait that the protocol counts in core cycles goes through the
transport, never through the host's clock. This covers the USB_RESET delay,
the wait between two reads of a busy or drained bit, and every timeout. On
the socket a wait is a WAIT message and a timeout is the timeout field of a
READ, so they pass in simulated time. On a board a wait is a sleep of 20 ns
per cycle and a timeout a poll of the same length. The default response and
completion timeout is 2,500,000 cycles (50 ms) and the default poll interval
200 cycles, and ``barbet_set_timeout()`` and ``barbet_set_poll_interval()``
change them.

Packets
-------

Each packet carries a fresh 16-bit tag. The library checks every response
header against its request for operation, count and tag, and turns status 1
into ``BARBET_E_CHANNEL`` and status 2 into ``BARBET_E_REJECTED``. The
closing word of a MEM_READ must repeat the header with a status no lower than
the header's. A word that the protocol does not allow gives
``BARBET_E_PROTOCOL``, and after such an error, a timeout or a transport
failure inside a response the handle refuses every packet with
``BARBET_E_DESYNC`` until ``barbet_resync()`` has discarded the rest of the
stream and seen the response of a NOP.

DRAM calls take any byte range below 128 MB. Reads are sent as MEM_READs of
at most 16 chunks, so that an event waits behind no more than 258 words.
Writes send whole chunks as MEM_WRITEs of at most 256 chunks. The partial
chunk at either end of a range is sent as a MASK_WRITE whose mask holds
exactly the bytes given, so the library never reads a line back to write it,
and bytes that a tenant writes meanwhile in the same line are kept.

Porting a driver
----------------

A driver is ported by pointing its register and memory accessors at the
library, as in the following table. The driver keeps its own sequences and
reads the same registers as on the ASIC.

================================  ==================================================================
Driver accessor                   Library call
================================  ==================================================================
register read, write              ``barbet_reg_read()``, ``barbet_reg_write()`` with the byte address
DRAM block read, write            ``barbet_mem_read()``, ``barbet_mem_write()``
single descriptor write           ``barbet_mem_write64()``, one MASK_WRITE of 8 bytes
interrupt line                    ``barbet_set_event_handler()`` or ``barbet_wait_event()``
delay in core cycles              ``barbet_wait_cycles()``
================================  ==================================================================

The driver must not wait on the host's clock for anything that the hardware
counts in cycles, because the co-simulation runs far slower than real time
and a wall-time wait there ends long before the cycles have passed. The
library's own calls (contexts, stream entries, invalidation, ports, faults,
trace, counters, request engines) can replace the driver's sequences during
bring-up and show the register order that each one uses.

A write of a stream match entry returns after the acknowledge of its last
register write, and the acknowledge waits for the stream table rebuild, so
every request accepted after the call uses the new entry. The call first
clears the valid bit of an entry that was valid, then writes SMR_CTX_i and
SMR_i, so no request meets the new stream with the old context.

Events and the interrupt handler
--------------------------------

The bridge sends the event word 0xFF000000 on each rising edge of irq, only
ahead of a response header or while no response is being sent. The library
takes every event word that stands in front of a response header. An event
word inside a response cannot be told from data, but it puts every later
word one place late, so the closing word or the next header fails its check
and the call returns ``BARBET_E_PROTOCOL``.

An event is counted as pending, and ``barbet_wait_event()`` returns once one
is pending or arrives within its timeout. With a handler set through
``barbet_set_event_handler()``, each event is handed to it instead. The
handler runs at the end of the outermost library call during which the
event arrived, after that call's own responses, and never inside itself, so
it can use every library call.

The driver treats the event as an edge interrupt. ``barbet_irq_handle()``
makes the one pass of the Barbet Interface Specification, section 9.4. It
reads IRQ_STATUS, IRQ_ENABLE and FQ_STATUS, pops at most the records that
FQ_STATUS held at the start (32 at most), writes the sticky bits 3 to 1 that
it read back to IRQ_STATUS, and rearms by writing IRQ_ENABLE to 0 and then to
the value it read. A cause that is still set then gives a new edge and a new
event. A handler that reads until IRQ_STATUS is 0 never returns while a port
faults faster than the host pops records, so the handler must not loop.

Page tables and the descriptor update rule
------------------------------------------

The page table builder keeps a copy of every table page in host memory. The
caller gives it a physical pool, 4 KB aligned and below the DRAM size, and
the builder takes table pages from the pool in order, the root first at the
pool's base, and never frees them. ``barbet_pt_map()`` maps 4 KB pages, 2 MB
blocks, or blocks wherever alignment and length allow and pages elsewhere,
with the READ and WRITE bits given. ``barbet_pt_unmap()`` writes invalid
descriptors, and ``barbet_pt_set_descriptor()`` writes any raw descriptor at
any level, for tests of the walker's checks. A call that fails changes
nothing in the copy.

Changes are made in the copy and written by ``barbet_pt_sync()`` in the
following order.

1. Every table page that no descriptor in DRAM points to yet is written
   whole, as one MEM_WRITE of 64 chunks.
2. Every changed descriptor of a table page already in DRAM is written with
   a MASK_WRITE whose mask holds exactly its 8 bytes. The changed
   descriptors of one page go in one packet, and the lines between them are
   sent with an empty mask, which writes no byte.

A walker therefore never meets a pointer to a table that is not yet in DRAM,
and no byte outside a changed descriptor is written. A live descriptor is
updated by this MASK_WRITE and then by an invalidation that covers it
(invalidate-page for a page or block, invalidate-context for a table
descriptor), issued after ``barbet_pt_sync()`` returns. The register write
that starts the invalidation runs only after the MASK_WRITE is done in DRAM,
so no walk that starts after the command reads the old descriptor. The
context's root is written after the first sync.

Invalidation, ports and trace
-----------------------------

``barbet_invalidate_all()``, ``barbet_invalidate_context()`` and
``barbet_invalidate_page()`` write INV_VA and INV_CMD and read INV_STATUS
until busy is 0. An overrun seen at the end is cleared and returned as
``BARBET_E_OVERRUN``. ``barbet_port_decouple()`` sets PORT_CTRL.decouple and
waits for drained, ``barbet_port_return()`` clears it, and
``barbet_port_reset()`` sets PORT_CTRL.reset, waits for cleared and clears
the bit. ``barbet_trace_dump()`` reads every captured entry, oldest first,
through TRACE_RDPTR and TRACE_DATA0 to TRACE_DATA2, decodes it by the trace
record layout and gives each record after a time mark its full time in core
cycles.

``barbet_usb_reset()`` reads USB_RESET, writes it with bit 31 and the delay
D, and sends nothing further until D + 10 core cycles after the response
header has arrived, waited through the transport. Because the header arrives
after the device took it, this is never earlier than rule 6 of the bridge
reset allows. The call then reads USB_RESET and requires busy 0 and a count
of completed resets one higher than before, or returns ``BARBET_E_STATE``.

barbetctl
=========

barbetctl runs the library's calls from the command line. The device is
given with ``-d PATH`` or in ``BARBET_DEVICE``, and ``-t CYCLES`` sets the
timeout. Registers are named as in the register map (PORT_CTRL 3, for
example) or given by byte address. barbetctl exits with 0 on success, 1 when
a device call fails and 2 on a usage error, which it reports before it sends
anything. The commands are given in the following table.

=====================================  =================================================================
Command                                Action
=====================================  =================================================================
id                                     ID, CONFIG and SHELL_ID, decoded, and a check of both IDs
reg read REGISTER [INDEX]              one register
reg write REGISTER [INDEX] VALUE       one register
regs                                   every readable register of the map
dram dump ADDRESS LENGTH [FILE]        DRAM to a file, or in hex to standard output
dram load ADDRESS FILE                 a file into DRAM
context show [CONTEXT]                 context registers, root as an address, windows as page numbers
context set CONTEXT KEY=VALUE...       enable, bypass, root, vbase, vlimit, obase, olimit
stream show [ENTRY]                    stream match entries with port and AxUSER
stream set ENTRY KEY=VALUE...          valid, stream, mask, context
faults                                 pops and decodes every fault record
irq enable MASK                        IRQ_ENABLE
irq handle                             one handler pass with its records
events [-s] [COUNT]                    waits for events and prints each, with -s one handler pass each
invalidate all                         invalidate-all with completion
invalidate context CONTEXT             invalidate-context with completion
invalidate page CONTEXT VA             invalidate-page with completion
port status|decouple|return|reset P    PORT_STATUS after the action
counters [PORT]                        the six counters of one port or of all
trace arm EVENT PORT|any POST          arms a capture with its trigger
trace force, stop, status              force trigger, stop, status
trace dump [FILE]                      every captured entry, decoded, with its time
reset-usb [DELAY]                      USB_RESET with the delay rule (default 1,000 cycles)
sim time, sim close                    co-simulation time and word counts, or the end of the simulation
=====================================  =================================================================

Tests and costs
===============

The library is tested at two levels, and the targets are given in the
following table. CI runs all of them except ``driver-flow-full``, which the
release runs.

=======================  =========================================================================
Target                   Content
=======================  =========================================================================
host-unit                packet layer against recorded word streams in ``tests/cases/host``, and
                         the page table builder against descriptor words worked by hand
host-unit-planted        wrong expectations and planted library builds, each failing with its own
                         message
cosim-smoke              a raw-socket client of the co-simulation, without the library
driver-flow              the driver-flow program against a fresh co-simulation
driver-flow-planted      the same program against planted library builds and a planted bridge
driver-flow-full         the driver-flow program at full length
cosim-costs              the access costs below
=======================  =========================================================================

The driver-flow program uses only the public calls. It probes ID and
CONFIG, reads every register's reset value against the register map, sets
all sixteen contexts and the stream entries of all eight ports, builds page
tables with 4 KB pages and 2 MB blocks, runs the six request engines
through them and checks their data by DRAM reads. It then takes a fault of
each type through the event and decodes it, invalidates each kind and
remaps, decouples and returns a port, resets the bridge under engine
traffic and checks every later tag, runs a fault storm with the one-pass
handler, writes with MASK_WRITE beside an engine, and reads a channel that
CHAN_CTRL holds. The co-simulation's RGMII peers send no operations, so the
step that would raise a LINK record is reported as skipped with its reason.

The costs of the three basic accesses through the library, measured by
``make cosim-costs`` in run 48, are given in the following table. The
simulated time is the time at the pins. The wall time depends on the
machine and its load.

=====================================  =============  ==========
Access                                 Simulated      Wall
=====================================  =============  ==========
REG_READ                               0.52 us        16 ms
4 KB MEM_WRITE                         26.1 us        0.50 s
4 KB MEM_READ (four 16-chunk packets)  34.5 us        0.67 s
=====================================  =============  ==========

One simulated microsecond takes about 20 ms of wall time, so a driver's
bring-up sequence of a few milliseconds of device time runs in about a
minute. A driver ported onto the library should therefore batch its DRAM
transfers and avoid polling loops without a wait call between reads.

What is not run here
====================

The board transport (a USB FIFO driver's character device) is built with
the library but is not run, because no board is attached to this project. It
shares every line above the transport with the socket and differs in its
open, its read (a poll on the device with the timeout converted at 20 ns a
cycle) and its wait (a sleep). The co-simulation's TIME, STALL and CLOSE
messages have no board equivalent, and their calls return
``BARBET_E_UNSUPPORTED`` there.
