.. ----------------------------------------------------------------------------
.. interface.rst  Barbet ports, registers and formats
.. ----------------------------------------------------------------------------

===================================
Barbet Interface Specification
===================================

.. sectnum::

Conventions
===========

This document gives what is seen at the ports and registers of the Barbet
subsystem and its FPGA shell. The design itself is described in the Barbet
Subsystem Specification.

Every subsystem port is in the core domain (50 MHz) except the register bus,
which is in the configuration group. Per-port signals of the subsystem are
flattened vectors, and port p uses the slice ``[p*W +: W]`` of a signal of
width W per port. Channel c of a per-channel signal uses ``[c*W +: W]``. A
handshake takes place at a rising clock edge where valid and ready are both
high. A core cycle is one period of the core clock, and cycle N ends at edge
N + 1. Data words are little-endian, so the byte at the lowest address is in
bits 7:0.

Tenant AXI4 ports
=================

Signals
-------

Each of the eight tenant ports is an AXI4 slave with the signals in the
following table. At the subsystem boundary the names carry the prefix ``t_``
(for example t_awid), and in the port unit the prefix ``s_``. No other AXI4
signal is present, so AxLOCK, AxCACHE, AxPROT, AxQOS and AxREGION of a master
are ignored.

=======  ===  =====  ==========================================================
Signal   Dir  Width  Use
=======  ===  =====  ==========================================================
awid     in   4      write ID
awaddr   in   48     virtual byte address of the first beat
awlen    in   8      beats minus one, 0 to 255
awsize   in   3      must be 3 (8 bytes per beat)
awburst  in   2      must be 1 (INCR)
awuser   in   8      stream ID
awvalid  in   1
awready  out  1
wdata    in   64
wstrb    in   8      bit i enables byte lane i (bits 8i+7:8i)
wlast    in   1      not checked, the port counts awlen + 1 beats
wvalid   in   1
wready   out  1
bid      out  4
bresp    out  2      0 OKAY, 2 SLVERR, 3 DECERR
bvalid   out  1
bready   in   1
arid     in   4      read ID
araddr   in   48
arlen    in   8
arsize   in   3      must be 3
arburst  in   2      must be 1 (INCR)
aruser   in   8      stream ID
arvalid  in   1
arready  out  1
rid      out  4
rdata    out  64
rresp    out  2      0 OKAY, 2 SLVERR, 3 DECERR
rlast    out  1      last beat of a burst
rvalid   out  1
rready   in   1
=======  ===  =====  ==========================================================

Acceptance
----------

The rules for accepting a request are given in the following table.

======================================  ==============================================================
Item                                    Rule
======================================  ==============================================================
AR and AW in one cycle                  at most one is accepted, and which one is free
Burst slots                             8 per port, reads and writes together
Buffer space                            one chunk slot of 64 per buffer for every 64-byte line that the
                                        burst touches
Allocation tags                         16 per buffer, one per burst, released in the order taken
arready                                 high only with a free slot, the burst's reorder buffer chunk
                                        slots free and a free tag
awready                                 high only with a free slot, the burst's write buffer chunk
                                        slots free and a free tag
After reset or a port clear             arready and awready low for 16 cycles
After the core reset                    arready and awready also low until the stream tables are built,
                                        at least 256 cycles
First cycle of a request                arready or awready low in the first cycle that a request is
                                        offered, so one channel accepts at most every second cycle
wready                                  low until the burst's AW has been accepted, rises no earlier
                                        than the third cycle after the AW handshake
Fill cycles                             wready low for up to 7 cycles before the first beat and after
                                        the last beat of a burst not aligned to 64 bytes
W beats per burst                       exactly awlen + 1, in AW order, wlast ignored
Address bits 2:0                        ignored, the burst covers whole 8-byte beats
First and last byte                     first = address with bits 2:0 cleared, last = first + 8 (len + 1) - 1
Read data rate                          at most two beats in any three consecutive cycles
Decoupled or in reset                   every ready and valid output low, inputs ignored
======================================  ==============================================================

Buffer space is released in the order it was reserved, so the space of a
finished burst stays reserved while an older burst of the same buffer is still
held.

Errors
------

A request is checked in the order of the Barbet Subsystem Specification,
section 4.4, and the first failing check decides its response. A request is
never refused at the handshake for its content. The responses are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 34 24 24 18

   * - Case
     - Read response
     - Write response
     - Fault record
   * - Translated or bypass access without error
     - arlen + 1 beats OKAY with data
     - W written, B OKAY
     - none
   * - STREAM, CONTEXT, UNSUPPORTED, PAGE_CROSS, VWINDOW, TRANSLATION,
       DESCRIPTOR, ADDRESS, PERMISSION, OWINDOW
     - arlen + 1 beats SLVERR
     - W consumed, nothing written, B SLVERR
     - one
   * - Bypass context, last byte at or above 128 MB
     - arlen + 1 beats DECERR
     - W consumed, nothing written, B DECERR
     - none
   * - Channel reset ends one or more chunks (CHANNEL)
     - OKAY on the beats returned before the fault, SLVERR on every later
       beat
     - B SLVERR, chunks done before the reset are written, chunks not yet
       issued are not
     - one
   * - Walk read ended by a channel reset (CHANNEL)
     - arlen + 1 beats SLVERR
     - W consumed, nothing written, B SLVERR
     - one
   * - Decouple, port reset (DECOUPLE) or link drop (LINK)
     - no response
     - no response, admitted chunks are written
     - one, none if the request has already faulted

The data of every beat with SLVERR or DECERR is zero. When an invalidation
makes a partly issued burst translate again (section 12) and the new
translation faults, the chunks issued before stay done, so part of a write
can be written although its B is SLVERR.

Order of responses
------------------

Read bursts and write responses are returned in acceptance order for each AXI
ID. Different IDs can pass each other. Beats of one burst are returned in
address order, and beats of bursts with different IDs can be interleaved. A
write response is returned only when every chunk of the write is done in DRAM.
Section 11 gives the outcome wherever requests meet.

DRAM ports
==========

The subsystem drives two DRAM ports, one per channel, with the signals in the
following table. A chunk is one 64-byte line, eight beats of 64 bits.

==========  ===  =====  =================================================================
Signal      Dir  Width  Use
==========  ===  =====  =================================================================
dm_valid    out  1      command valid
dm_ready    in   1      command ready
dm_write    out  1      1 write chunk, 0 read chunk
dm_line     out  20     channel-local line index, PA[26:7]
dm_wvalid   out  1      write beat valid
dm_wready   in   1      write beat ready
dm_wdata    out  64     low word is the lower address
dm_wstrb    out  8      1 writes the byte
dm_wlast    out  1      eighth beat of a write chunk
dm_rvalid   in   1      read beat, no ready, always accepted
dm_rdata    in   64
dm_rlast    in   1      eighth beat of a read chunk
dm_done     in   1      one pulse per chunk, in command order, read or write
dm_up       in   1      channel initialized and not in reset
==========  ===  =====  =================================================================

The rules are as follows.

1. A write command is followed by exactly eight beats on dm_w, in command
   order. The beats can start in the cycle of the command or later.
2. A read command returns exactly eight beats on dm_r, in command order.
3. dm_done for a write means that the data is in the SDRAM. dm_done for a
   read comes with or after its last beat.
4. The subsystem admits at most eight chunks per channel that are not yet done.
5. When dm_up falls, the subsystem ends every admitted chunk that is not done
   with an error, and it admits nothing until dm_up rises. The channel returns
   no beat and no done for a command that it received before it went down.
   Before dm_up falls, the channel stops taking commands and beats, finishes
   every chunk that it has started on the memory pins, and returns the beats
   and dones of those chunks. A chunk without a done when dm_up falls has not
   been started and is never carried out, so no word of a write ended by a
   channel reset reaches memory after its error response.
6. A 32-bit SDRAM word address is ``{PA[26:7], 4'b0}`` plus the word in the
   chunk. The column is bits 8:0, the bank bits 10:9 and the row bits 23:11.

Host memory port
================

The host bridge reaches DRAM through the host memory port in the following
table. It is not a tenant port, uses physical addresses, and is not
translated or checked.

==========  ===  =====  =================================================================
Signal      Dir  Width  Use
==========  ===  =====  =================================================================
hm_valid    in   1      chunk command valid
hm_ready    out  1
hm_write    in   1
hm_line     in   21     PA[26:6]
hm_tag      in   4      returned with the read data or write done
hm_wvalid   in   1      write beat, eight per write chunk
hm_wready   out  1
hm_wdata    in   64
hm_wstrb    in   8
hm_wlast    in   1
hm_rvalid   out  1      read beat, no ready
hm_rdata    out  64
hm_rlast    out  1
hm_rtag     out  4
hm_rerror   out  1      chunk ended by a channel reset, data undefined
hm_dvalid   out  1      write chunk done, no ready
hm_dtag     out  4
hm_derror   out  1      write chunk ended by a channel reset
==========  ===  =====  =================================================================

A host chunk whose channel CHAN_CTRL holds in reset before the crossbar admits
it is never carried out. A read chunk returns eight beats with hm_rerror and a
write chunk, once its eight beats are taken, one hm_dvalid with hm_derror.
This holds for a chunk offered while the hold is set and for one that still
waits for the channel when the hold is set. A chunk that the crossbar chose in
the core cycle before the hold takes effect is admitted, and ends as the rules
of section 3 give. Tenant and walker chunks wait for the channel as before.

The host bridge issues a read chunk only when it has room for its eight beats,
because hm_rvalid has no ready. Chunks with different tags can complete in any
order. Through a usb domain reset the bridge keeps the room of every chunk
that it has issued, takes and drops its beats and issues no new chunk
(section 9.3).

Register bus and control signals
================================

Bus signals
-----------

The register bus and the other control signals of the subsystem are given in
the following table.

==========  ===  =====  ======  ============================================================
Signal      Dir  Width  Domain  Use
==========  ===  =====  ======  ============================================================
clk         in   1      core    core clock
rst_n       in   1      core    synchronous active-low reset
cfg_clk     out  1      config  configuration clock or core clock (section 5.2)
cfg_en      out  1      config  configuration phase, or 1
rb_req      in   1      config  transfer request
rb_write    in   1      config  1 write, 0 read
rb_addr     in   14     config  byte address bits 15:2
rb_wdata    in   32     config
rb_ack      out  1      config  transfer done, one configuration cycle
rb_rdata    out  32     config  valid with rb_ack on a read
link_up     in   8      core    1 for a link that is up, tied 1 for ports 2 to 7
chan_reset  out  2      core    level, holds channel c in reset (CHAN_CTRL)
irq         out  1      config  interrupt, level (section 6.1)
==========  ===  =====  ======  ============================================================

Protocol
--------

A configuration cycle starts at a core edge where cfg_en is high. On the FPGA
cfg_clk is the core clock and cfg_en is high in one core cycle of two. On the
ASIC cfg_clk is the divided clock and cfg_en is tied high. The master and the
slave drive and sample every rb signal only at edges where cfg_en is high.

1. The master raises rb_req with rb_write, rb_addr and rb_wdata, and holds all
   of them until the transfer completes.
2. The transfer completes at the first enabled edge at which rb_req and
   rb_ack are both high. For a read, rb_rdata is valid in that cycle.
3. rb_ack is high for exactly one configuration cycle per transfer.
4. After a transfer the master holds rb_req low for at least one
   configuration cycle.
5. Every address is acknowledged. A read of an unused or write-only address
   returns 0, and a write to an unused or read-only address is ignored.
6. A register write takes effect no later than the configuration cycle in
   which it is acknowledged. The latency from rb_req to rb_ack is not fixed.

In this release the subsystem raises rb_ack in the third configuration cycle
of a transfer, counting the first cycle with rb_req, and in the sixth for
0x1000 to 0x13FF, which it passes to the trace unit. The shell registers and
the request engines raise it in the second. A write to SMR_i or SMR_CTX_i is
acknowledged only after the stream tables of every port that the entry's old
or new value can match have been rebuilt. The rebuild adds 256 core cycles
(5.1 us) per port, so 256 cycles for values that name one port and 2,048
cycles (41 us) for a value whose mask has bits 10:8 clear. After the core
reset the subsystem acknowledges nothing for 512 configuration cycles while it sets to
their reset values the RAM copy that answers reads of its read-write
registers and the RAM that holds the context page numbers.

The host bridge drives a 20-bit byte address (rb_addr bits 19:2). The top
sends addresses with bit 16 clear to the subsystem and addresses with bit 16
set to the shell registers. It decodes no other bit, so addresses from
0x20000 to 0xFFFFF repeat the first 128 KB.

Register map
============

All registers are 32 bits and all addresses are byte addresses. Access types
are RO (read only), RW (read and write), WO (write only, reads 0) and W1C
(write 1 to clear). Every field not listed reads 0, and so does every
address not listed, apart from the repeated ranges of sections 5.2 and 6.5.
Every register resets to 0 except where a reset value is given.

Subsystem registers
-------------------

The subsystem registers are given in the following table.

============  =============  ======  ===========  ==============================================================
Address       Name           Access  Reset        Fields
============  =============  ======  ===========  ==============================================================
0x0000        ID             RO      0xBA4B0100   identification
0x0004        CONFIG         RO      0x001B0D07   [3:0] ports minus 1 (7), [8:4] contexts (16), [12:9] walks (6), [20:16] DRAM address bits (27)
0x0010        INV_CMD        WO                   [1:0] kind (0 all, 1 context, 2 page, 3 reserved, runs as all), [7:4] context. A write starts the command, a write while busy is dropped and sets overrun.
0x0014        INV_VA_LO      RW                   [31:12] VA[31:12] of the page
0x0018        INV_VA_HI      RW                   [15:0] VA[47:32] of the page
0x001C        INV_STATUS     RO/W1C               [0] busy (RO), [1] overrun (W1C)
0x0020        FQ_STATUS      RO                   [5:0] records held (0 to 32), [31:16] records dropped by the full queue, saturating, cleared only by the core reset
0x0024        FQ_WORD0       RO                   head record word 0 (section 7), [31] valid
0x0028        FQ_WORD1       RO                   head record VA[31:0]
0x002C        FQ_WORD2       RO                   [15:0] head record VA[47:32]
0x0030        FQ_POP         WO                   any write removes the head record, no effect when empty
0x0040        CHAN_CTRL      RW                   [0] hold channel 0 in reset, [1] hold channel 1 in reset
0x0044        CHAN_STATUS    RO                   [0] channel 0 up, [1] channel 1 up (dm_up)
0x0048        IRQ_STATUS     RO/W1C               [0] fault record held (RO), [1] records dropped (W1C), [2] records lost (W1C), [3] invalidation done (W1C)
0x004C        IRQ_ENABLE     RW                   [3:0] enable of each IRQ_STATUS bit
============  =============  ======  ===========  ==============================================================

The interrupt output irq is the OR of IRQ_STATUS[3:0] AND IRQ_ENABLE[3:0],
taken from a register that changes only at enabled configuration edges. The
causes are as follows.

1. Bit 0 is 1 while the fault queue holds a record (FQ_STATUS records held
   not 0). It follows the queue and is cleared only by FQ_POP of the last
   record.
2. Bit 1 is set when the full queue drops a record, also once FQ_STATUS has
   saturated.
3. Bit 2 is set when a port loses a record (section 7), also once its
   CNT_LOST has saturated.
4. Bit 3 is set when INV_STATUS busy falls.

Bits 1 to 3 stay set until a write of 1 to the bit clears them. A cause that
arises in the configuration cycle of the clearing write leaves the bit set.
The core reset clears IRQ_STATUS and IRQ_ENABLE, so irq is low after it.

Port registers
--------------

Each port p (0 to 7) has the registers in the following table.

================  ============  ======  =====  ==================================================================
Address           Name          Access  Reset  Fields
================  ============  ======  =====  ==================================================================
0x0100 + 0x20p    PORT_CTRL     RW             [0] decouple, [1] reset
0x0104 + 0x20p    PORT_STATUS   RO             [0] drained, [1] link up, [2] decoupled, [3] cleared
0x0108 + 0x20p    PORT_WEIGHT   RW      16     [7:0] token rate (arbiter weight), 0 counts as 1
================  ============  ======  =====  ==================================================================

The port status bits mean the following.

1. The drained bit is 1 when the port holds no accepted request and none of
   its chunks is in the crossbar. Lookups that the port has sent to the L2
   are not waited for.
2. The link up bit is the link state for ports 0 and 1 and is always 1 for
   ports 2 to 7.
3. The decoupled bit is 1 while the port is decoupled for any reason
   (PORT_CTRL decouple or reset, or the link down).
4. The cleared bit is set by the clear that ends a port reset and returns to
   0 when PORT_CTRL.reset is written 0. The clear is sent once
   PORT_CTRL.reset has been set for three configuration cycles and drained
   is 1.

A port reset is done by writing PORT_CTRL.reset = 1, waiting for
PORT_STATUS.cleared = 1 and writing PORT_CTRL.reset = 0.

Stream match and context registers
----------------------------------

The stream match table (entries i = 0 to 31) and the contexts (c = 0 to 15)
use the registers in the following table. Virtual and physical page numbers
are 36 bits, held as address bits 31:12 in the LO register and 47:32 in the
HI register.

====================  ===============  ======  ================================================================
Address               Name             Access  Fields
====================  ===============  ======  ================================================================
0x0400 + 8i           SMR_i            RW      [10:0] stream, [26:16] mask (1 = bit compared), [31] valid
0x0404 + 8i           SMR_CTX_i        RW      [3:0] context
0x0800 + 0x40c        CTX_CTRL         RW      [0] enable, [1] bypass
0x0804 + 0x40c        CTX_ROOT_LO      RW      [31:12] PA[31:12] of the level 0 table
0x0808 + 0x40c        CTX_ROOT_HI      RW      [15:0] PA[47:32]
0x080C + 0x40c        CTX_VBASE_LO     RW      [31:12] first page of the virtual window
0x0810 + 0x40c        CTX_VBASE_HI     RW      [15:0]
0x0814 + 0x40c        CTX_VLIMIT_LO    RW      [31:12] last page of the virtual window, inclusive
0x0818 + 0x40c        CTX_VLIMIT_HI    RW      [15:0]
0x081C + 0x40c        CTX_OBASE_LO     RW      [31:12] first page of the output window
0x0820 + 0x40c        CTX_OBASE_HI     RW      [15:0]
0x0824 + 0x40c        CTX_OLIMIT_LO    RW      [31:12] last page of the output window, inclusive
0x0828 + 0x40c        CTX_OLIMIT_HI    RW      [15:0]
====================  ===============  ======  ================================================================

The full stream of a request is ``{port[2:0], AxUSER[7:0]}``. Entry i matches
when it is valid and ``((stream ^ SMR_i.stream) & SMR_i.mask) == 0``. The
lowest matching entry wins. A request accepted after the acknowledge of a
write to SMR_i or SMR_CTX_i uses the new entry, and a request accepted
between the write's rb_req and its acknowledge uses either the old or the new
result for its stream.
A request uses the context's enable and bypass bits as they are two cycles
after it is accepted. The walker reads the root and the windows when a walk runs.
Translations already cached stay in use until an invalidation removes them,
so the host follows a change of root, window or bypass with
invalidate-context.

Trace and counter registers
---------------------------

The trace unit and the per-port counters use the registers in the following
table. Counters wrap at 32 bits, except CNT_LOST, which saturates at 16
bits. The counters are cleared only by the core reset and ignore writes.

=================  ===============  ======  =============================================================
Address            Name             Access  Fields
=================  ===============  ======  =============================================================
0x1000             TRACE_CTRL       RW      [0] arm, [1] force trigger (write only, reads 0)
0x1004             TRACE_TRIGGER    RW      [3:0] event, [6:4] port, [7] any port
0x1008             TRACE_POST       RW      [12:0] records written after the trigger
0x100C             TRACE_STATUS     RO      [0] armed, [1] triggered, [2] stopped, [3] wrapped, [28:16] write pointer
0x1010             TRACE_RDPTR      RW      [12:0] index of the entry to read
0x1014             TRACE_DATA0      RO      entry bits 31:0, and a copy of the entry for DATA1 and DATA2
0x1018             TRACE_DATA1      RO      bits 63:32 of the copy
0x101C             TRACE_DATA2      RO      [7:0] bits 71:64 of the copy
0x1020             TRACE_DROPPED    RO      records lost in the capture, saturating at 0xFFFFFFFF
0x1024             TRACE_TRIGPTR    RO      [12:0] index of the trigger record, or the write pointer at a forced trigger
0x1100 + 0x20p     CNT_BYTES        RO      CNT_CHUNKS x 64
0x1104 + 0x20p     CNT_CHUNKS       RO      chunks the crossbar accepts from the port, flushed ones included
0x1108 + 0x20p     CNT_MISSES       RO      micro-TLB misses that wait on an L2 lookup, counted again after RETRY
0x110C + 0x20p     CNT_WALKS        RO      walks started for MSHRs that the port allocated
0x1110 + 0x20p     CNT_FAULTS       RO      fault records the port presents, those the full queue drops included
0x1114 + 0x20p     CNT_LOST         RO      [15:0] fault records the port gave up unpresented, saturating
=================  ===============  ======  =============================================================

The subsystem passes only 0x1000 to 0x13FF to the trace unit, and 0x1400 to
0x1FFF read 0. CNT_FAULTS does not count the records that a port gives up
after its record output has waited 15 core cycles (Barbet Subsystem
Specification, section 5), and CNT_LOST counts exactly those.

The trace buffer holds 8,192 entries. An entry is a trace record or a time
mark (section 8.5). The trace capture works as follows.

1. A write to TRACE_CTRL with bit 0 set, while the stored arm bit is 0,
   starts a capture. The write pointer, TRACE_DROPPED, TRACE_TRIGPTR,
   triggered, stopped and wrapped are cleared and armed is set. A force
   trigger in the same write is ignored.
2. The capture runs while armed is 1 and stopped is 0. Each entry is written
   at the write pointer, which then advances and wraps from 8,191 to 0. The
   first wrap sets wrapped.
3. The trigger record is the first record written in the capture whose event
   equals TRACE_TRIGGER.event and whose port equals TRACE_TRIGGER.port, or
   has any port when bit 7 is set. A time mark is never a trigger record.
   The trigger record sets triggered, and TRACE_TRIGPTR holds its index.
   After it, TRACE_POST more records are written, time marks not counted.
   The capture then stops and stopped is set. Armed stays set.
4. A write of 3 to TRACE_CTRL while the stored arm bit is 1 and the running
   capture has no trigger is a forced trigger. Before the write is
   acknowledged it sets triggered, and TRACE_TRIGPTR holds the write pointer
   at that moment. A forced trigger has no trigger record. TRACE_POST records are written from
   TRACE_TRIGPTR on, time marks not counted, and the capture then stops with
   stopped set. With TRACE_POST 0 it stops at once. A force trigger at any
   other time is ignored.
5. A write to TRACE_CTRL with bit 0 clear, while the stored arm bit is 1,
   clears armed and stops the capture at once. It does not set stopped. A
   capture stopped this way can end with a time mark.
6. After a stop, the oldest entry is at the write pointer when wrapped is 1,
   and at index 0 otherwise. The trigger record is overwritten when 8,192 or
   more entries follow it, which TRACE_POST values near 8,191 allow once time
   marks are added.
7. A read of TRACE_DATA0 takes a copy of the entry at TRACE_RDPTR as it is at
   one configuration edge between the request and the acknowledge, and
   returns bits 31:0 of it. TRACE_DATA1 and TRACE_DATA2 return the rest of
   the same copy until the next read of TRACE_DATA0. An entry read as DATA0,
   DATA1 and DATA2 is therefore whole, also while the capture overwrites it.
   No reset clears the trace buffer, and an entry that no capture has written
   since power-up reads any value.
8. TRACE_DROPPED counts every record offered while the capture runs that is
   not written. These are the records that lose the selection (section
   8.4), those lost to a time mark (section 8.5), and those that the ports
   report in tr_lost (section 8.3). A record offered in the last two core
   cycles before the capture stops can be neither written nor counted. No
   record offered while no capture runs is counted.

TRACE_CTRL bit 0 reads back the stored arm bit, which stays 1 after a capture
has stopped by itself. A new capture therefore needs bit 0 written 0 and then
1.

Shell registers
---------------

The shell registers are given in the following table. Link p uses base
0x11000 + 0x100p.

=================  ================  ======  ==========  ======================================================================
Address            Name              Access  Reset       Fields
=================  ================  ======  ==========  ======================================================================
0x10000 + 0x100e   request engine e                      engine e (0 to 5) on tenant port e + 2, section 6.6
0x11000 + 0x100p   RGMII_CTRL        RW/RO               [0] PHY reset release, [1] link up (RO), [2] hold receiver in reset, [3] hold transmitter in reset
0x11004 + 0x100p   RX_FRAMES         RO                  [15:0] frame starts received, wrapping
0x11008 + 0x100p   LINK_STATUS       RO      0x00000000  [7:0] open session number or 0, [8] session open, [9] tenant port link up
0x1100C + 0x100p   BAD_FRAMES        RO      0x00000000  [15:0] frames received with rx_good low, wrapping
0x11010 + 0x100p   DROPPED_FRAMES    RO      0x00000000  [15:0] good frames dropped (section 10.6), wrapping
0x11014 + 0x100p   REPLAYS           RO      0x00000000  [15:0] replays started by the FPGA, wrapping
0x11018 + 0x100p   TX_UNDERRUNS      RO      0x00000000  [15:0] frames cut because the transmit FIFO ran dry, saturating
0x12000            SHELL_ID          RO      0x5E110100  identification
0x12004            SHELL_STATUS      RO                  [0] PLL A lock, [1] PLL B lock, [3:2] SDRAM channel up
0x12008            USB_RESET         WO/RO               [31] start a usb reset (WO), [15:0] delay in core cycles (WO), [7:0] usb resets completed (RO), [8] busy (RO)
=================  ================  ======  ==========  ======================================================================

RX_FRAMES counts the rising edges of RX_DV while the receiver is out of
reset. The shell decodes 0x12000 to 0x12FFF by bits 7:2 only, so SHELL_ID,
SHELL_STATUS and USB_RESET repeat every 0x100 bytes. SHELL_STATUS shows each
PLL's LOCK through a two-flop synchronizer in the core domain.

RGMII_CTRL bit 2 holds the receive domain in reset and runs the link-down
sequence of section 10.7, so port p is decoupled until the bit is cleared and
a new session opens. Bit 3 holds the transmit domain in reset and keeps the
session. Bit 1 is the MAC's link detect, and LINK_STATUS bit 9 is the link_up
that the framing gives the tenant port. The link counters are reset only by
the core reset.

USB_RESET resets the usb domain of the host bridge as given in section 9.3.
A write with bit 31 clear, or a write while busy is 1, does nothing. The
count and busy are cleared by the core reset.

Request engine registers
------------------------

Each request engine has the registers in the following table, at offsets from
its base.

======  ==============  ======  =========================================================================
Offset  Name            Access  Fields
======  ==============  ======  =========================================================================
0x00    CTRL            RW      [0] run, [1] clear counters (write only, reads 0), [2] directed mode (one burst per D_CMD write), [3] abandon (write only, reads 0)
0x04    STATUS          RO      [0] busy (bursts outstanding), [1] done (COUNT not 0 and COUNT bursts completed)
0x08    BASE_LO         RW      window base VA[31:0], bits 2:0 ignored
0x0C    BASE_HI         RW      [15:0] window base VA[47:32]
0x10    SIZE            RW      window size in bytes, addresses wrap inside it, bits 2:0 ignored, 0 for no wrap
0x14    STRIDE          RW      bytes between burst starts, bits 2:0 ignored
0x18    LEN             RW      [7:0] AxLEN
0x1C    MIX             RW      [7:0] bit k set makes burst k mod 8 a write
0x20    STREAM          RW      [7:0] AxUSER
0x24    IDS             RW      [3:0] first ID, [7:4] number of IDs minus 1, rotated
0x28    OUTSTANDING     RW      [4:0] bursts in flight, 0 runs as 1 and above 16 as 16
0x2C    COUNT           RW      bursts to run, 0 runs until run is cleared
0x30    SEED            RW      [15:0] pattern seed
0x40    RD_BURSTS       RO      read bursts completed
0x44    WR_BURSTS       RO      write bursts completed
0x48    RD_ERRORS       RO      read bursts with any beat not OKAY or fewer beats than asked
0x4C    WR_ERRORS       RO      write bursts with B not OKAY
0x50    MISMATCH        RO      OKAY read beats whose data differed from the pattern
0x54    RD_BEATS        RO      read beats received
0x60    D_ADDR_LO       RW      directed burst VA[31:0]
0x64    D_ADDR_HI       RW      [15:0] directed burst VA[47:32]
0x68    D_CMD           RW      [7:0] len, [11:8] ID, [12] write, [15:13] size, [17:16] burst, [31:24] user. A write issues the burst (below).
0x6C    D_STATUS        RO      [0] pending, [2:1] last response, [3] mismatch in the last read
======  ==============  ======  =========================================================================

A run starts when CTRL.run is written 1 while it is 0, which restarts the
burst count, the address, the write mix and the ID rotation. Burst n of a run
starts at BASE + ((n x STRIDE) mod SIZE) when STRIDE is not larger than SIZE,
and at BASE + n x STRIDE when SIZE is 0. When STRIDE is larger than a nonzero
SIZE, a start that SIZE taken off once leaves outside the window is BASE, and
the walk goes on from there. A generated burst is an INCR burst of size 3 and
LEN + 1 beats, shortened so that it ends at the next 4 KB boundary or at the
end of the window, whichever comes first. Generated bursts therefore never
cross a page, and PAGE_CROSS is exercised with directed bursts.

Directed mode is entered by writing CTRL = 4, and the engine then generates
no burst. A write of D_CMD issues one burst with the fields given when the
engine is in directed mode and no directed burst is pending. Otherwise the
write is stored and issues nothing.

A write with CTRL bit 3 set makes the engine forget every burst in flight.
It drops its address and write channels and rebuilds its tag and ID tables
in 16 core cycles, during which it takes no response and holds its register
acknowledge. Its registers and counters are kept, and bits 0 and 2 of the
same write take effect as usual. The host uses it once a decouple or reset of
the engine's port has ended every request, which is then never answered. A
response that still arrives for a forgotten burst counts as an error, or as
the response of a new burst that uses its ID.

The data of the 64-bit beat at byte address VA (8-byte aligned) is
``{SEED[15:0], VA[47:0]}``, and a FIXED burst repeats the data of its first
beat. Writes, directed ones included, use this pattern with all strobes set.
A write beat takes SEED when it is generated, at most one beat ahead of its W
handshake, and a read beat is checked against SEED as it arrives. A SEED write
while STATUS.busy is 1 therefore changes the pattern of the bursts in flight,
including a burst that still waits for its address handshake.
The engine checks read data only for INCR bursts of size 3. A read burst or B
that arrives with no burst outstanding on its ID counts as an error. The
counters are cleared by the core reset and by CTRL bit 1.

Fault record
============

A port presents a 72-bit fault record to the fault queue in the layout of the
following table.

======  ==================================================
Bits    Field
======  ==================================================
3:0     fault type
4       1 write, 0 read
12:5    stream ID (AxUSER)
16:13   context, undefined when bit 17 is 0
17      context valid, 0 for a STREAM fault
21:18   AXI ID
23:22   walk level
71:24   virtual address (AxADDR of the burst)
======  ==================================================

The fault queue adds the port number and shows the head record to the host as
three words, given in the following table.

========  =======  =================================================
Register  Bits     Field
========  =======  =================================================
FQ_WORD0  3:0      fault type
FQ_WORD0  6:4      port
FQ_WORD0  7        1 write, 0 read
FQ_WORD0  15:8     stream ID
FQ_WORD0  19:16    context
FQ_WORD0  20       context valid
FQ_WORD0  24:21    AXI ID
FQ_WORD0  26:25    walk level
FQ_WORD0  31       valid (queue not empty), all other bits 0 when 0
FQ_WORD1  31:0     VA[31:0]
FQ_WORD2  15:0     VA[47:32]
========  =======  =================================================

The host reads FQ_WORD0 to FQ_WORD2 and then writes FQ_POP. Records leave in
the order they entered. Records offered by several ports in one cycle enter
in a free order. The fault types and levels are those of the Barbet Subsystem
Specification, section 4.5.

A port presents one record at a time, and the queue takes one record per
configuration cycle, round robin over the ports. A port presents its next
record in the second core cycle after the previous one was taken. While the
presented record has waited 15 core cycles or more, the port retires answered
requests without handing over their records. Those records are lost, and
the port's CNT_LOST counts each of them. The Barbet Subsystem Specification,
section 5, gives the rule.

Trace record
============

Record sources
--------------

The eight ports, the walker and the configuration unit offer trace records
to the trace unit, which stamps them and writes them into the trace buffer
while a capture runs (section 6.4). The sources are given in the following
table, in the order that the selection below uses.

========  ==================  =============  ==========================================
Source    Unit                Events         Signals at the trace unit
========  ==================  =============  ==========================================
0 to 7    port p              1, 2, 3, 6, 7  tr_valid[p], tr_rec[p*72 +: 72],
                              and 8          tr_lost[p*3 +: 3]
8         walker              4              walker_tr_valid[0], walker_tr_rec[55:0]
9         walker              5              walker_tr_valid[1], walker_tr_rec[111:56]
10        configuration unit  9, 10          config_tr_valid, config_tr_rec[55:0]
========  ==================  =============  ==========================================

A source offers a record by holding its valid high for one core cycle, with
record bits 55:0 on its record signal. There is no ready, so a record that is
not taken in that cycle is lost. A port's tr_lost gives the number of
records, 0 to 7, that the port had in that cycle and could not offer. The
trace unit ignores bits 71:56 and 51:49 of a port's record. The walker and
the configuration unit offer no timestamp, and their port field is kept.

Record layout
-------------

A trace record is 72 bits, in the layout of the following table. The trace
unit writes the timestamp, and writes the port field of a port's record.

======  =====================================================================
Bits    Field
======  =====================================================================
71:56   timestamp, time bits 15:0
55:52   event
51:49   port
48      1 write, 0 read
47:44   AXI ID
43:40   context
39:0    VA[45:6]
======  =====================================================================

The events are given in the following table. Fields that do not apply are 0.

=====  ======================  ============  ===========================================================
Event  Name                    Source        Meaning and fields
=====  ======================  ============  ===========================================================
0      time mark               trace unit    written before a record, see below
1      accept                  port          AR or AW handshake. Context is the matched one, or 0.
2      micro-TLB hit           port          request translated by the micro-TLB
3      miss                    port          L2 lookup sent
4      walk start              walker        walk dispatched. Port is the MSHR's first port, VA is the page.
5      fill                    walker        walk result with a fill taken by the L2. Fields as for event 4.
6      fault                   port          fault record handed over (also when the queue drops it) or given up
7      chunk issue             port          chunk accepted by the crossbar, VA is the line
8      chunk done              port          done received for a chunk, VA is the line
9      invalidation start      config        inv_start. AXI ID holds the kind as run, context and VA the command's.
10     invalidation done       config        INV_STATUS.busy falls. Fields as for event 9.
=====  ======================  ============  ===========================================================

Port records
------------

A port offers at most one record per core cycle. A record falls due two core
cycles after its event, with two exceptions. An accept record falls due four
cycles after the handshake, because its context is known only when the stream
match has finished, and a chunk done record three cycles after the crossbar
passes the chunk's done to the port on the lane of the chunk's channel. The
time from dm_done to that record is not fixed. When several records of one
port fall due in one cycle, the port offers the first of fault hand-over,
fault give-up, miss, accept, micro-TLB hit, chunk issue, chunk done on lane 0
and chunk done on lane 1, and drops the others. Its tr_lost output gives the
number dropped, 0 to 7, in the cycle of the record that was offered. The port
keeps no queue of records, so a record is never offered late.

The port's records carry the fields below.

* An accept, hit or fault record carries the burst's direction, AXI ID,
  context and AxADDR. A hit is any lookup that hits, including one whose
  permission check then fails.
* A miss record carries the context and page of the L2 lookup, with direction
  and AXI ID 0, because one lookup can serve several requests.
* A fault record is offered when the port hands a fault record to the fault
  queue (the cycle in which f_valid and f_ready are both high) and when it
  gives one up (section 7). A handed-over record takes its fields from the
  fault record, whose burst may have retired by then. The port gives up
  records while the presented one has waited 15 cycles, so the queue can take
  the presented record in the cycle of a give-up, and the two fall due
  together.
* A chunk issue or chunk done record carries the virtual address of the
  chunk's line. A done is traced for every chunk, flushed ones included.

A fill taken in the cycle of inv_start is not traced, because the L2 discards
it.

Selection
---------

The trace unit takes at most one record per core cycle. When several sources
offer in one cycle, it takes the first offering source after the source it
took last, in source order and round robin from 10 back to 0. After the core
reset the search starts at source 0. Every other record of that cycle is
lost. Records are written in the order in which they were offered.

Time
----

The time is a 48-bit count of core cycles. It is 0 in the first core cycle in
which rst_n is high after the core reset, and the time of a record is the
time of the cycle in which it was offered. A time mark is a trace buffer
entry with event 0, whose bits 31:0 hold time bits 47:16 and whose other bits
are 0.

1. Before it writes a record, the trace unit writes a time mark when the
   record is the first of the capture, or when bits 47:16 of the record's
   time differ from those in the last time mark of the capture.
2. A time mark takes one write cycle, so every record offered in the core
   cycle after the record that takes the mark is lost.
3. The time of a record is bits 31:0 of the last time mark before it times
   65,536, plus its timestamp. The times of the records of one capture
   increase in buffer order.
4. After a wrap, the records older than the oldest remaining time mark have
   lost their own mark. They share one value of time bits 47:16, lower than
   that in the oldest remaining mark, so their order is known but not their
   upper time bits.

USB host port
=============

Pins and transfers
------------------

The USB FIFO bridge connects to the pins in the following table, at 3.3 V.

==========  =====  =====  ===============================================================
Pin         Dir    Width  Use
==========  =====  =====  ===============================================================
usb_clk     in     1      100 MHz clock from the device, on a PCLK pin
usb_data    inout  32     data words
usb_be      inout  4      byte enables, driven 4'hF by the FPGA, ignored on receive
usb_rxf_n   in     1      low when the device has data for the FPGA
usb_txe_n   in     1      low when the device can take data
usb_rd_n    out    1      low while the FPGA reads
usb_wr_n    out    1      low while the FPGA writes
usb_oe_n    out    1      low while the device drives usb_data and usb_be
==========  =====  =====  ===============================================================

To receive, the FPGA drives usb_oe_n low and then usb_rd_n low from the next
cycle. At each rising edge where usb_rd_n and usb_rxf_n were both low, the
FPGA takes one word. To transmit, the FPGA drives a word with usb_be = 4'hF
and usb_wr_n low. At each rising edge where usb_wr_n and usb_txe_n were both
low, the device takes the word. A word presented while usb_txe_n is high is
not taken and is presented again. The device can change usb_rxf_n and
usb_txe_n after any edge. The FPGA stops driving usb_data and usb_be in the
cycle before usb_oe_n falls and drives them again only in the cycle after
usb_oe_n rises. While the usb domain is in reset, usb_rd_n, usb_wr_n and
usb_oe_n are high from the first usb_clk edge of the reset. While the core is
in reset, usb_rd_n and usb_oe_n are high and the FPGA sends at most the two
words that its usb side held when the core reset began. The FPGA receives up
to one word per cycle
and transmits at most one word every two cycles, because it learns whether
the device took a word only after the next edge.

Packets
-------

A host packet starts with a header word. Bits 31:28 hold the operation, bits
27:24 are 0, bits 23:16 the count and bits 15:0 a tag that the response
returns. The operations are given in the following table.

==  ==========  =============================================================  ============================================
Op  Name        Words after the header                                         Response
==  ==========  =============================================================  ============================================
0   NOP         none                                                           header
1   REG_WRITE   byte address ([19:0]), data                                    header, after the write is acknowledged
2   REG_READ    byte address ([19:0])                                          header, data
3   MEM_WRITE   PA[31:0], PA[47:32] in [15:0], then count x 16 data words      header, after every chunk is done
4   MEM_READ    PA[31:0], PA[47:32] in [15:0]                                  header, count x 16 data words, closing word
5   MASK_WRITE  PA[31:0], PA[47:32] in [15:0], then count x (2 mask words,     header, after every chunk is done
                16 data words)
==  ==========  =============================================================  ============================================

The response header holds the operation in bits 31:28, the status in bits
27:24, and the count and tag of the request. The status codes are 0 (OK), 1
(a chunk ended by a channel reset) and 2 (bad operation or address).

A MEM_READ response with status 0 or 1 ends with a closing word after its
last data word. The closing word has the layout of the response header and
repeats its operation, count and tag. Its status is 1 when any chunk of the
read was ended by a channel reset, and 0 otherwise, so it is 1 whenever the
header's status is 1. The closing word is needed because the header of a
read longer than 16 chunks leaves before its later chunks are back. The rules
are as follows.

1. For MEM_WRITE, MASK_WRITE and MEM_READ the count is the number of 64-byte
   chunks, and 0 means 256. The words of a chunk are in address order.
2. A response with status 0 or 1 has the length given in the table for its
   operation and count, which is count x 16 + 2 words for MEM_READ. A
   response with status 2 is the header alone.
3. A register address with bits 1:0 set, or with any of bits 31:20 set, gives
   status 2, and nothing is done. The data word of such a REG_WRITE is still
   consumed. Addresses from 0x20000 to 0xFFFFF reach the register bus and
   repeat the first 128 KB (section 5.2).
4. A memory address with bits 5:0 set, a PA[47:32] word other than 0, or a
   range that ends above 128 MB gives status 2. Nothing is written or read,
   but MEM_WRITE and MASK_WRITE data and mask words are still consumed.
5. An operation from 6 to 15 gives status 2. No word after its header is
   consumed.
6. Each MASK_WRITE chunk starts with its byte mask, bytes 31:0 of the chunk
   in the first mask word and bytes 63:32 in the second, bit i of a word for
   the byte i of its half. Only the bytes whose mask bit is 1 are written,
   and the other bytes of the line keep their value. The mask of beat b
   goes onto hm_wstrb as mask bits 8b + 7 to 8b. A chunk with an all-zero
   mask is still sent and writes no byte.
7. Packets are executed one at a time, in order, and their responses are sent
   in order.
8. A REG_WRITE or REG_READ is sent to the register bus only after every chunk
   of every earlier MEM_WRITE and MASK_WRITE is done in DRAM.
9. MEM_READ reserves a slot of its 16-chunk return buffer before it issues
   each chunk. Its header is sent once its first 16 chunks, or all of them
   when there are fewer, are back, and its status reports a channel reset
   only among those chunks. A chunk is ended by a channel reset when any of
   its beats returns with hm_rerror, and its words are then undefined.
10. The usb domain is reset by the board reset and by USB_RESET (section 9.3).

Bridge reset
------------

The host resets the usb domain of its own bridge by a REG_WRITE of USB_RESET
with bit 31 set. Bits 15:0 give a delay D in core cycles of 20 ns. The host
cannot write while the bridge is in reset, so the reset then runs and ends by
itself. T0 is the usb_clk edge at which the device takes the response header
of that REG_WRITE. The rules are as follows.

1. The REG_WRITE is acknowledged and answered like any other. The bridge
   takes no packet header after it until T0, and waits for T0 for as long as
   the device does not take the response header.
2. From T0 the bridge runs the packets that follow the write as usual until
   the reset starts.
3. The usb domain reset starts between D + 3 and D + 10 core cycles after T0
   and lasts 256 core cycles (5.12 us). usb_rd_n, usb_wr_n and usb_oe_n are
   high from the first usb_clk edge of the reset.
4. When the reset starts, every word in both crossing FIFOs and in the usb
   side is dropped, and the packet in progress is cut. Its response is cut
   at any word or is not sent. What it already passed on is finished: a
   REG_WRITE already sent to the register bus takes effect, and a MEM_WRITE
   has written a leading run of its chunks, each chunk whole, and nothing
   else.
5. Read chunks of a cut MEM_READ keep their return slots. Their data is taken
   from the host memory port when it returns and is dropped, and no further
   chunk is issued, so no channel waits on the bridge. A chunk command that
   was offered on the host memory port before the reset started stays
   offered until hm_ready and counts as issued.
6. A packet sent during the delay is whole only if the device takes the last
   word of its response before the reset starts, and is cut as in rule 4
   otherwise. A word that the FPGA takes at the first usb_clk edge of the
   reset is dropped. A word that the device still holds after that edge is
   read after the reset as the first word of a packet. The host therefore
   sends its next packet no earlier than D + 10 core cycles after it
   receives the response header, and that packet runs after the reset.
7. After the reset, the FPGA reads the device again once both sides of the
   crossing have finished their handshake, and takes the next header once
   the flush of rules 4 and 5 has ended. No word from before the reset is
   sent after it. The first word the host receives after the reset is an
   event word (section 9.4) when irq is high after the reset, and otherwise
   the response to its first packet after the reset.
8. USB_RESET reads busy as 1 from the write until the reset ends, and its
   count of completed resets rises by one as the reset ends. The core domain,
   every register other than USB_RESET and the contents of DRAM are not
   changed by the reset.

Events
------

The bridge tells the host of a rising edge of the subsystem's irq with an
event word, 0xFF000000. It has the layout of a response header with
operation 15, status 15, count 0 and tag 0, which no response carries,
because a packet with operation 15 is answered with status 2. The rules are
as follows.

1. irq passes through a two-flop synchronizer into the usb domain. Each
   rising edge of the synchronized level makes one event pending. While an
   event is pending, further rising edges are merged into it.
2. A pending event is sent before the next response header, or while no
   response is being sent, and never between a response header and the last
   word of that response. It is sent once, and the bridge holds at most one
   event pending, so a host that stops reading stalls only its own bridge.
3. An event waits for at most the rest of the response in progress. With
   MEM_READs of at most 16 chunks, the longest response is 258 words, which
   the FPGA sends in 5.2 us when the device takes every word offered.
4. The usb domain reset clears the synchronizer and a pending event. When
   irq is high as the reset ends, the synchronized level rises and an event
   is sent. A core reset alone clears irq but not an event already pending,
   which is sent after it.
5. irq is a level, so a cause that is still set after the host has served it
   gives no new edge. The host rearms by writing IRQ_ENABLE to 0 and then to
   its value, and a cause that is still set then gives a new edge and a new
   event.

A driver treats the event as an edge interrupt. Its handler makes one pass:
it reads IRQ_STATUS, drains at most the records that FQ_STATUS showed at the
start, clears the sticky bits that it read with a write of 1, and then
rearms. A handler that reads until IRQ_STATUS is 0 never returns while a
port faults faster than the host pops records.

RGMII links
===========

Link p carries memory operations from a remote peer to tenant port p, and
their replies back. The framing, its buffers and the operation executor run in
the core domain between the MAC's frame streams and the tenant AXI4 master.

Pins
----

Each link has the pins in the following table, at 2.5 V. Link 0 is in bank 7
and link 1 in bank 6.

==================  ===  =====  =====================================================
Pin                 Dir  Width  Use
==================  ===  =====  =====================================================
rgmiiN_rxc          in   1      receive clock, PCLKT7_0 (link 0) or PCLKT6_0 (link 1)
rgmiiN_rx_ctl       in   1      RX_DV on the rising edge, RX_ER xor RX_DV on the falling
rgmiiN_rxd          in   4      data, bits 3:0 on the rising edge, 7:4 on the falling
rgmiiN_txc          out  1      transmit clock, 90 degrees after the data
rgmiiN_tx_ctl       out  1      TX_EN and TX_ER xor TX_EN
rgmiiN_txd          out  4      data, as for rxd
rgmiiN_mdc          out  1      management clock, held low
rgmiiN_mdio         io   1      management data, released
rgmiiN_phy_rst_n    out  1      PHY reset, released by RGMII_CTRL bit 0
==================  ===  =====  =====================================================

Frame
-----

Each link carries Ethernet II frames with the EtherType 0x88B5. The fields
of a frame are given in the following table.

=============  ===========  ==========================================================
Field          Bytes        Content
=============  ===========  ==========================================================
Preamble, SFD  8
Destination    6            02:00:00:00:01:0p from the FPGA, not checked on receive
Source         6            02:00:00:00:00:0p from the FPGA, not checked on receive
EtherType      2            0x88B5, other values are dropped and counted
Header         16           operation header, below
Data           0 to 1,024   WRITE and successful READ_REPLY only
Pad            0 to 30      zeros up to the minimum frame, ignored on receive
FCS            4            CRC-32
Gap            12
=============  ===========  ==========================================================

The operation header is given in the following table. Multi-byte fields are
sent most significant byte first, and data bytes in address order.

=====  =====  ===========  ================================================================
Byte   Bits   Field        Content
=====  =====  ===========  ================================================================
0      7:0    session      session number, 1 to 255, 0 for none
1      7:4    opcode       operation code
1      3:0    status       reply status, 0 in requests
2-3           sequence     sequence number of a sequenced frame, 0 otherwise
4-5           acknowledge  next sequence number expected from the other end
6             tag          chosen by the requester, returned in the reply
7             stream       stream ID, sent on AxUSER
8-13          address      48-bit virtual byte address, in READ and WRITE
8-9           received     from the FPGA, sequence number after the last operation taken
                           into the receive buffer
10-11         credit       from the FPGA, free space of the receive buffer in 8-byte words
14-15         length       payload length in bytes
=====  =====  ===========  ================================================================

Every ACK, READ_REPLY and WRITE_REPLY from the FPGA carries the received
number and the credit in bytes 8 to 11 and 0 in bytes 12 and 13. A SYNC uses
its tag, acknowledge and bytes 8 and 9 for the report of section 10.5. Fields
that a frame does not use are sent as 0 and ignored on receive.

The received number and the credit take the place of the address in frames
from the FPGA, and the header keeps its 16 bytes. A reply needs no copy of
its operation's address, because the reply with sequence number n answers
operation n and still returns the tag, stream and length. Frame sizes, the
wire budget and the 8-byte alignment of data in both buffers are therefore
unchanged. A 24-byte header would add 8 bytes to every READ_REPLY with data
and raise the smallest average operation that fits the line rate from 552 to
584 bytes (Barbet Subsystem Specification, bandwidth budget).

The operation codes are given in the following table.

======  ===========  ===========  ===========  ==================================================
Code    Name         Direction    Sequenced    Content
======  ===========  ===========  ===========  ==================================================
0       ACK          both         no           acknowledge, and from the FPGA received number and credit
1       READ         to FPGA      yes          address, length, tag, stream
2       WRITE        to FPGA      yes          address, length, tag, stream and data
3       READ_REPLY   from FPGA    yes          tag, stream, length, status, received number, credit, and
                                               data when status is 0
4       WRITE_REPLY  from FPGA    yes          tag, stream, length, status, received number and credit
5       SYNC         from FPGA    no           proposed session number
6       SYNC_ACK     to FPGA      no           accepted session number
7       RESTART      to FPGA      no           request for a new session, session field ignored
8-15    reserved                               dropped and counted
======  ===========  ===========  ===========  ==================================================

The reply status codes are 0 (OKAY), 1 (SLVERR on any beat, a fault record
was raised), 2 (DECERR on any beat) and 3 (bad operation, not executed). When
a burst returns both SLVERR and DECERR beats, the status is 2. EXOKAY counts
as OKAY. A frame with code 3, 4 or 5 that reaches the FPGA is dropped and
counted like a reserved code.

The FPGA's frame times in this document are taken where the framing writes
the frame into its transmit queue. A frame starts with its first word there
and ends with its last, and reaches the wire up to 3.38 us after it starts
(Barbet Subsystem Specification, section 9.9).

Sequence, acknowledge and replay
--------------------------------

Each direction of a link has its own 16-bit sequence space. The rules are as
follows.

1. The first sequenced frame of a session carries sequence 0, and each next
   sequenced frame carries the previous number plus 1, modulo 65,536. A
   sequence, acknowledge or received number lies after another when it is 1
   to 32,767 ahead of it, modulo 65,536.
2. Every frame carries in its acknowledge field the sequence number that its
   sender expects next, and every frame before that number is settled. The
   peer sends the number of the next reply it expects. The FPGA sends the
   number of its first operation not yet executed, so it acknowledges an
   operation only after the operation's response has returned from the
   tenant port. Every frame from the FPGA other than SYNC also carries the
   received number, which follows the last operation taken into the receive
   buffer, and the credit of rule 8. The FPGA takes the acknowledge, the
   received number and the credit in one core cycle as the frame starts, so
   the three describe one state of the buffer.
3. A receiver accepts a sequenced frame only when its CRC is good, its session
   is the current open session, its sequence number is the one expected and
   the receiver has room for it (section 10.6). Otherwise the frame is
   dropped.
4. The acknowledge of every ACK, READ and WRITE frame with a good CRC and the
   current session is used, even when the frame itself is dropped. The FPGA
   uses a value only when it lies after the latest value used and not after
   the sequence number that follows its last reply sent. It ignores any other
   value. In the same way the peer uses the acknowledge, the received number
   and the credit of every ACK, READ_REPLY and WRITE_REPLY with a good CRC and
   its current session. It takes the received number and the credit together,
   and only when the received number lies at or after the latest one used and
   not after the sequence number that follows its last new frame sent.
5. A receiver carries its acknowledge in the next frame that it starts. The
   FPGA owes an ACK when its acknowledge or its received number changes, when
   its credit rises while the credit carried by the last frame it started is
   below 130 words (one largest WRITE), when it drops a sequenced frame of the
   open session (a duplicate or a frame without room, for example) and when
   a session opens. Unless another frame carries the values first, the FPGA
   starts an ACK frame 1.0 to 1.2 us after the first change that no started
   frame has carried, or at the end of a frame then being sent. A reply that
   is ready to start goes before the ACK and carries the values instead. ACK
   frames therefore start at least 1.0 us apart and use only time that
   replies leave idle. The peer owes an ACK when it receives a reply, new or
   a duplicate, whose acknowledge no frame that it has started since carries,
   and starts it 1.0 to 1.2 us later unless a sequenced frame carries the
   value first. Without this duty a peer that the credit holds and the FPGA,
   which waits for an acknowledge before it has room for the next reply, can
   both stop sending.
6. The transmitter keeps each sequenced frame in its replay buffer until an
   acknowledge covers it, so the peer keeps an operation that is reported
   received until it is reported executed. The FPGA's buffer holds at most
   16 KB of reply headers and data and 32 frames, and the peer's at most
   16 KB of operation headers and data and 32 frames. A new sequenced frame
   waits for room. The FPGA reserves the room for a reply before it issues
   the operation.
7. The FPGA's timer covers its oldest kept reply. When that reply is not
   acknowledged 64 us after it last started to be sent, the FPGA sends it
   again followed by every later kept frame, in order, and starts the resend
   between 64 and 65 us after the last start. The peer's timer covers only
   frames that the received number does not cover. When the oldest such frame
   is not reported received 64 us after it last started to be sent, the peer
   sends it again followed by every later frame that it had sent, in order
   and within the credit. A frame that the received number covers is never
   sent again, and a received number that arrives during a resend moves the
   resend on to the first frame that it does not cover. A resent frame carries
   the current acknowledge, and one from the FPGA the current received number
   and credit.
8. The receive buffer holds 1,024 words of 8 bytes, and the credit is the
   number of free words, 0 to 1,024. A READ, and an operation that fails the
   checks of section 10.4, take 2 words, and a WRITE takes 2 + length / 8
   words. A frame's words are reserved in the cycle in which it is accepted,
   which is the cycle in which the received number passes it. Words are
   freed in sequence order. An operation's words are freed at the later of
   two events, its own release and the freeing of the operation before it,
   and count as free in the credit from the next cycle. A READ is released
   at its AR handshake, a WRITE at the handshake of its last W beat, and an
   operation with status 3 when its reply is reserved. A READ or an
   operation with status 3 that is released while an earlier WRITE waits
   for its AW handshake, or while the W beats of an earlier WRITE pass,
   therefore keeps its words until the last W handshake of the WRITE ahead
   of it and is freed with it, so the credit stays level while it is issued
   and then rises at once by the words of that WRITE and of every operation
   released behind it up to the next WRITE. The peer starts a sequenced frame only when the words of
   the frames from the latest received number up to that frame, that frame
   included, are no more than the latest credit, so after a resend begins
   each frame is counted once. It counts a WRITE at 2 + length / 8 words,
   and one whose length fails the checks of section 10.4 at 2 words as the
   FPGA does, so that a bad length never holds the session. When a session
   opens the buffer is empty, and the peer starts with received number 0
   and credit 1,024. A peer that keeps to the credit never meets a full
   buffer. A frame that finds no room is dropped, counted in DROPPED_FRAMES
   and recovered by the peer's time-out.
9. A transmit reset (RGMII_CTRL bit 3) cuts the frame on the wire. When the
   reset ends, the FPGA resends every kept frame from the oldest, counted as
   one replay, and the session goes on.

Each operation therefore runs exactly once and in sequence order within a
session, and a lost frame is resent together with every frame that followed
it. A frame that is reported received is never resent, however long its
operation then waits for the tenant port.

Operations
----------

The FPGA takes accepted operations in sequence order and executes each on
the link's tenant port, one AXI burst per operation. The mapping and limits are given in the
following table.

=======================  ==================================================================
Item                     Rule
=======================  ==================================================================
Length                   8 to 1,024 bytes, a multiple of 8, else status 3
Address                  8-byte aligned and the whole range in one 4 KB page, else status 3
Burst                    AxADDR = address, AxLEN = length / 8 - 1, AxSIZE 3, INCR
Stream and ID            AxUSER = stream, AxID 0 for reads and 1 for writes
Operations in execution  at most 8, the burst slots of the port, counting a WRITE from
                         the reservation of its reply, so WRITEs that wait for AW are included
Order                    an operation waits until every earlier operation of the other
                         kind whose byte range overlaps its own has its response, WRITEs
                         that wait for AW included
Replies                  one for each operation, in operation order, so the reply with
                         sequence number n answers operation n of the session
=======================  ==================================================================

The FPGA takes the operations of its receive buffer in sequence order and
reserves the reply of each. It then issues a READ on AR, answers an
operation with status 3, or holds a WRITE for AW. Held WRITEs are offered
on AW one at a time in sequence order. A WRITE raises AWVALID only after
the last W handshake of the WRITE before it, and keeps AWVALID and its
fields until the AW handshake or a link drop. Its W beats follow its own AW
handshake, so the W beats of two WRITEs never interleave. The FPGA takes the
next operation without waiting for any AW handshake or W beat. A READ can
therefore be issued, and an operation with status 3 answered, while earlier
WRITEs wait for AW or pass their W beats, subject to the order rule and the
limit of the table. An operation that waits under the order rule holds
every operation behind it, so a READ whose range overlaps that of a waiting
WRITE, and a WRITE whose range overlaps that of a READ in execution, wait
with every later operation for the earlier one's response. WVALID
can fall between beats, for one cycle for each header word fetched while
the beats pass, and a beat's data is the word of the WRITE frame at that
beat whatever the pattern of WREADY.

A WRITE waits at AW when the tenant port has no room for it, for example
while four 1 KB WRITEs fill the port's 4 KB write data buffer until the B
response of the oldest, and the WRITE behind it waits too. The READs behind
either keep the port's read demand in that time. Their replies still leave
in operation order, and their words stay reserved until the last W
handshake of the WRITE ahead of them.

The byte range of an operation runs from its address to its address plus
its length minus one. A READ and a WRITE whose ranges are disjoint can be in
execution together, on one page as well, so their order at the tenant port is
free. An operation is executed when its last R beat or its B response has been
taken, and it then leaves the operations in execution of the table, although
its reply may still wait behind earlier replies. A reply copies the tag, stream and length of its operation.
A READ_REPLY carries the data only when its status is 0, and is header only
otherwise. An operation with status 3 is not issued and is answered in its
place in the order.

A WRITE frame, without its FCS, must be 30 bytes plus its length field, or 60
bytes when that is less. A WRITE frame of any other size is answered with
status 3 and is not executed. Bytes after the header of a READ frame are
ignored.

Sessions
--------

The FPGA owns the session number. After a core reset it is 0, and every
proposal uses the next number, counting from 1 and wrapping from 255 to 1. The
rules are as follows.

1. When its link comes up, the FPGA sends SYNC with a new session number, and
   again with a new number 100 us after the end of each SYNC, until it
   receives SYNC_ACK with the number of its latest SYNC. The session is then
   open, both sequence spaces start at 0, and the FPGA owes an ACK of the new
   session, which it starts as rule 5 of section 10.3 gives. The peer sends
   no operation before a frame of the new session arrives, or before 10 us
   have passed since its SYNC_ACK, because that ACK can be lost and the FPGA
   sends it once.
2. While it waits for SYNC_ACK, the FPGA drops every frame except SYNC_ACK and
   RESTART.
3. A peer that receives SYNC discards its replay buffer and every unfinished
   operation, takes the new session number, restarts both sequence spaces at 0
   and answers SYNC_ACK. It does this for every SYNC it receives.
4. Both ends drop every frame whose session is not their current open
   session, apart from rules 2 and 3.
5. A peer that has lost its state sends RESTART every 100 us until it receives
   SYNC. The FPGA handles RESTART as a link drop and then proposes a new
   session.
6. After a link drop both ends discard their replay buffers and every
   unfinished operation. The peer settles its operations from the next SYNC.

Each SYNC reports on the last session that the FPGA opened, in the fields
given in the following table. A SYNC sent after a second drop, before any
SYNC_ACK, reports on the same session. A SYNC sent after a core reset,
before any SYNC_ACK, has 0 in all three report fields, because the core reset
clears the record of the last session. Its number counts from 1 again and
can repeat an earlier proposal, and the peer takes it as a new session.

===================  =============================================================
SYNC field           Content
===================  =============================================================
session              proposed session number
tag                  last session opened, 0 when none
acknowledge          first operation of that session not executed
address bytes 8-9    first operation of that session not issued to the tenant port
===================  =============================================================

Operations before the acknowledge were executed in full, although their
replies may be lost. Operations from the acknowledge up to the issued number
were issued and have an unknown effect, so a write among them may be partly
done. Later operations changed nothing. When the first of them is a WRITE
that was waiting at AW, READs behind it may have been issued, but their data
is never sent, and no later WRITE was issued. The report does not depend on
the received number, so the peer settles an operation that was reported
received and not executed by this report like any other.

The host does not decouple or reset port 0 or 1 while its link has an open
session, because the port would stop answering operations in execution. It
writes RGMII_CTRL bit 2 instead, which runs the link-down sequence of section
10.7 and decouples the port.

The constants of the framing are given in the following table.

====================================  ==========================
Constant                              Value
====================================  ==========================
EtherType                             0x88B5
Operation header                      16 bytes
Replay buffer of the FPGA             16 KB, 32 frames
Replay buffer of the peer             16 KB, 32 frames at most
Receive buffer                        8 KB, 1,024 words of 8 bytes
Credit threshold for an ACK           130 words
Replay timeout                        64 us
Acknowledge delay                     1 us
SYNC and RESTART repeat               100 us
Receive clock silence to link down    5 us
Link-down time before return          64 core cycles at least
====================================  ==========================

Receive
-------

The framing takes one word of the MAC's receive stream in every cycle. The
outcome of each received frame is given in the following table, in order of
precedence. A dropped frame is counted in DROPPED_FRAMES.

=============================================================  ==============================================
Frame                                                          Outcome
=============================================================  ==============================================
FCS error, RX_ER, under 64 bytes or overflow (rx_good low)     counted in BAD_FRAMES, nothing else
EtherType other than 0x88B5                                    dropped
RESTART, link not down                                         link drop, section 10.7
SYNC_ACK with the latest SYNC's number, while waiting          session opens
ACK of the open session                                        acknowledge used
READ or WRITE of the open session, expected sequence, room     accepted, acknowledge used, received number moves
READ or WRITE of the open session otherwise                    dropped, acknowledge used, ACK sent
Any other frame                                                dropped
=============================================================  ==============================================

A frame has room when its words, counted as in rule 8 of section 10.3, fit
the space free at its first word, after the words of every frame accepted
before it have been reserved. Space is freed as rule 8 of section 10.3
gives, so an accepted operation holds it at least until its AXI burst has
been given to the tenant port.

Link drop
---------

The link goes down when the MAC's link detect falls, when RGMII_CTRL bit 2 is
set, or when a RESTART arrives. The framing then drives link_up of tenant
port p low, which decouples the port (Barbet Subsystem Specification,
section 12). It discards its replay buffer, its receive buffer and every
unfinished operation at once, and drops its AXI valid signals without
waiting for responses, because the decoupled port answers nothing. A frame
that it has begun to pass to the MAC is finished and keeps the old session
number, acknowledge, received number and credit. Link_up rises again once it has been low for at least 64 core
cycles, the MAC reports the link up, bit 2 is clear and PORT_STATUS.drained
of the port is 1. The framing then proposes a new session. A transmit hold
(bit 3) is not a link drop and keeps the session.

Requests that meet
==================

The following table gives the outcome wherever requests can meet on one
address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - One address from two ports
     - The order between ports is free. Each channel serves admitted chunks in
       admission order, and each 64-byte chunk is written or read as a whole,
       so every byte ends with the value of the last admitted chunk that wrote
       it. A read from any port accepted after a write's B handshake returns
       that write's data, if it maps to the same physical address.
   * - Reads with one ID on one port
     - Returned in acceptance order.
   * - Writes with one ID on one port
     - B returned in acceptance order, whatever the misses and channels of
       each write.
   * - Requests with different IDs on one port
     - Free order. Read beats of different IDs can interleave.
   * - A read and a write with one ID, or to one address, on one port
     - Free order. A master that needs the write's data waits for B before it
       issues the read.
   * - Two writes to one byte from one port
     - The later accepted write's data remains. A write issues no chunk until
       every older request of the port with the same VA[19:12] has issued all
       its chunks, and one address maps to one ordered channel.
   * - AR and AW offered in one cycle
     - At most one is accepted, the choice is free.
   * - Host memory write against a tenant access to the same address
     - Free order, as between two ports.
   * - Host table write against a walk
     - Free order. The walk reads the whole old or the whole new descriptor,
       because a chunk is written as a whole. A translation made from the old
       descriptor stays in use until an invalidation removes it.
   * - Host table write followed by INV_CMD
     - The command takes effect only after the write is done in DRAM, so no
       walk after inv_start reads the old descriptor.
   * - Configuration register write against traffic
     - Requests accepted after the write's acknowledge use the new value.
       Cached translations stay until invalidated.
   * - Invalidation against a miss in flight
     - The lookup, MSHR or walk is marked. It fills nothing, takes no merge,
       and answers RETRY. The request looks up again after completion and
       sees the new tables. Only its latency changes.
   * - Invalidation against a request that holds a translation and is not
       fully issued (a write waiting for W data included)
     - The translation is dropped at inv_start. The request translates again
       after completion before its next chunk issues.
   * - Invalidation against chunks already accepted by the crossbar
     - Every chunk accepted at or before the cycle of inv_start is done in DRAM
       before busy falls.
   * - INV_CMD while busy
     - The write is dropped and INV_STATUS.overrun is set. The running command
       is not affected.
   * - Translation result in the cycle of inv_start or the cycle before
     - The port treats the result as RETRY.
   * - Decouple against issued chunks
     - Admitted chunks complete, read data is discarded and writes land.
       Queued chunks are flushed and not written. The request leaves one
       DECOUPLE or LINK record, unless it has already faulted, and no
       response.
   * - Decouple against a parked request or an MSHR waiter
     - The request ends at once with one record. The shared walk goes on and
       answers its other waiters.
   * - Fault record while the queue holds 32
     - The record is dropped and the dropped count rises. The tenant still
       gets its error response, and no port stalls.
   * - Fault records from several ports without pause
     - The queue takes one per configuration cycle. A record waiting behind
       one presented for 15 core cycles is lost in its port, and the port's
       CNT_LOST counts it. Every request still gets its error response.
   * - Two requests of one port missing on one page and context
     - Both wait on one lookup of the port.
   * - Two ports missing on one page and context
     - The second miss merges into the first MSHR if it is unmarked and its
       walk has not finished, one walk answers both, and both fill their
       micro-TLBs. Otherwise the second miss has its own MSHR and walk.
   * - Two ports missing on one page with different contexts
     - Two MSHRs and two walks.
   * - A miss with no MSHR available to the port
     - Answered RETRY at once. The port looks up again.
   * - L2 lookup and fill of one set in one cycle
     - The lookup is replayed inside the L2 and answered from the filled set.
   * - Micro-TLB fill of an entry in the cycle it matches
     - The match is cleared and the request takes the miss path.
   * - Micro-TLB lookup in the cycle of inv_start
     - The lookup is dropped and made again. A fill in that cycle is
       dropped.
   * - Walker read against tenant chunks at an arbiter
     - The walker read is admitted first. It waits only for the chunks
       already admitted, at most eight, and for the walker reads queued
       ahead of it on its channel, at most five.
   * - Channel reset against admitted, queued, walk and host chunks
     - Admitted chunks end with an error. Queued chunks wait for the channel.
       A tenant burst with an ended chunk issues no further chunk. A walk
       ends with CHANNEL. Host chunks end with hm_rerror or hm_derror.
   * - Link drop against operations in flight
     - Every accepted request of the port ends with a LINK record, and both
       ends discard unfinished operations.
   * - Link READ and WRITE with overlapping byte ranges
     - The later one waits until the earlier one has its response. Operations
       of one kind are issued in sequence order with one AXI ID.
   * - Link READ and WRITE with disjoint byte ranges, on one page or not
     - Free order at the tenant port. Their replies keep operation order.
   * - Link READ behind a WRITE that waits at AW
     - With disjoint ranges the READ is issued before the WRITE's AW
       handshake, and with overlapping ranges it waits for the WRITE's B
       response. Either way its reply follows the WRITE's, and its words stay
       reserved until the WRITE's last W handshake.
   * - Link acknowledge against a replay in progress
     - Frames that the acknowledge covers, or at the peer the received
       number, and that have not been resent are not resent. The replay goes
       on from the first frame not covered.
   * - Port reset against the port's lookups in the L2 or walker
     - Drained does not wait for them. A result that returns after the clear
       is ignored, or answers a new lookup of the port for the same context
       and page.
   * - Host MASK_WRITE and a tenant write to one line
     - The host chunk and the tenant chunk are admitted in a free order.
       Each writes only its enabled bytes, so bytes that only one of them
       enables end with that one's data, and bytes that both enable end with
       the data of the chunk admitted last.
   * - IRQ_STATUS write of 1 and a new cause in one configuration cycle
     - The bit stays set.
   * - Event and response
     - The event is sent before the next response header or after the last
       word of the response in progress (section 9.4).
   * - Host chunk and a CHAN_CTRL hold of its channel
     - A chunk that has not been admitted when the hold takes effect ends
       with hm_rerror or hm_derror and is not carried out. An admitted chunk
       ends as the DRAM port rules give.
   * - Trace records from several sources in one cycle
     - One is taken by the selection of section 8.4, and the others are
       lost and counted in TRACE_DROPPED.
   * - Counter read while it counts
     - The value of one cycle between the request and the acknowledge.

Invalidation and later accesses
===============================

The point after which accesses see only the new tables is defined with two
core cycles.

1. C_s is the core cycle of inv_start, the cycle in which the INV_CMD write
   takes effect. Every host memory write that was sent before the INV_CMD
   write is done in DRAM before C_s.
2. C_d is the first core cycle after C_s in which INV_STATUS.busy is 0.

An access is later than the invalidation when its AR or AW handshake takes
place in a core cycle after C_d. A host read of INV_STATUS that returns
busy = 0 is sampled at or after C_d, so every access whose handshake follows
that read is later. The new tables are the page tables as they are in DRAM at
C_s. The guarantees assume that the host does not write the tables again
before the accesses concerned, and they are as follows.

1. Every chunk that the crossbar accepted from a port at or before C_s is done
   in DRAM by C_d.
2. For a page that the invalidation matches, every chunk that the crossbar
   accepts after C_s uses a translation made after C_d from the new tables.
3. Every chunk of a later access, and every chunk issued after C_d, uses the
   new tables for a matching page.
4. Accesses to pages that the invalidation does not match go on during the
   command and use their cached translations.

After C_d, therefore, no access that uses a removed translation is in flight
or can be issued, and the host can reuse the old frames.

FPGA pins
=========

The pin plan by interface is given in the following table. The ball of every
pin is given in the pin constraints.

.. list-table::
   :header-rows: 1
   :widths: 58 8 18 16

   * - Pins
     - Count
     - Bank
     - Standard
   * - rgmii0_rxc, rx_ctl, rxd[3:0], txc, tx_ctl, txd[3:0], mdc, mdio,
       phy_rst_n
     - 15
     - 7
     - LVCMOS25
   * - rgmii1, the same set
     - 15
     - 6
     - LVCMOS25
   * - sdram0_clk, cke, cs_n, ras_n, cas_n, we_n, ba[1:0], a[12:0], dq[31:0],
       dqm[3:0]
     - 57
     - 2 and upper 3
     - LVCMOS33
   * - sdram1, the same set
     - 57
     - lower 3 and 4
     - LVCMOS33
   * - usb_clk, usb_data[31:0], usb_be[3:0], usb_rxf_n, usb_txe_n, usb_rd_n,
       usb_wr_n, usb_oe_n
     - 42
     - 0 and 1
     - LVCMOS33
   * - clk25 (PLL input), btn_rst_n, leds[7:0]
     - 10
     - 0 and 1
     - LVCMOS33

Bank 8 is used for configuration only. Every output and capture register on
the SDRAM, RGMII and USB pins is placed in the I/O cell. The board clock clk25
enters on ball B3, the input pin of PLL B.

The LEDs show the states in the following table. Each LED is driven high while
its state holds.

=====  ==========================================================
LED    State
=====  ==========================================================
0      PLL A locked
1      PLL B locked
3:2    SDRAM channel 1 and 0 up
5:4    RGMII link 1 and 0 up
6      heartbeat, bit 24 of a core cycle counter (about 0.67 s period)
7      0
=====  ==========================================================
