.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering tests
.. ----------------------------------------------------------------------------

=======================
Barbet Design Review
=======================

.. sectnum::

Findings
========

The plan was reviewed before design work by working concrete cases through it
step by step and recomputing its budgets. Each row below is a fault that such
a case showed. Rows DR-1 to DR-12 come from the first review and rows DR-13 to
DR-18 from the second. Rows DR-19 to DR-23 cover changes made after the
reviews, each worked through the same way. Rows DR-24 to DR-27 come from a
review of the change of DR-23, made from its documents alone with cases
worked through a simple model of its rules. Rows R2-1 to R2-3 come from the
review of the second release's changes (six walks, stream tables in block
RAM and the link executor's early fetch), which also recomputed the rebuild
time, the EBR count, the walker read wait and cold walk, the tenant chunk
wait behind walker reads, the MSHR reserve, the wait of finished walks for
the L2 and the link receive credit and found them to hold. Row R2-4 covers
a later change of the link executor, whose cases were worked through the
link model, and the receive credit was recomputed for it. Rows R21-1 to R21-5
come from the review of the release 2.1 changes (fault interrupt and event
word, host access library, co-simulation, receive CRC and sequence wrap),
which also recomputed the 256-chunk MEM_READ at the pins, the sequence wrap
time, the event word against every response word, the irq synchronizer's
shortest level, the EBR count and the stream setup time and found them to
hold. The driver-flow program is the host library's test against the
co-simulation (Barbet Driver Bring-up Guide, section 4). Every fix is part of the design,
and section numbers in the fix column refer to the Barbet Subsystem
Specification.

The budgets that were recomputed and found to hold were the SDRAM efficiency,
the RGMII framing, the bank pin counts, the clock input balls, the PLL
settings and the trace EBR count. A later change to the architecture is
reviewed the same way, and its faults are added as new rows.

A test named without a qualifier belongs to the top-level testbench. A unit
bench is named by its unit, and a model case by its file in tests/cases,
run by ``make tb-models``. The models are the Murphi protocol models, and all
three pass under ``make model``. The status column reads "passes" when every
top-level test named passes, "fails" when one of them is written and fails,
and "unit bench only" when no top-level test is written but a unit bench or
model case passes.

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - DR-1
     - Two writes with one AWID. The first misses and walks, or waits on its
       second channel. The second hits and would get its B first, so the
       master retires the wrong write.
     - high
     - Write response slots are allocated in acceptance order and returned
       in order for each ID (section 5).
     - test same_id_write_order
     - passes
   * - DR-2
     - Invalidate-page completes while a walk that read the old descriptor is
       in flight. A later access merges into its MSHR, or an L2 hit read
       before the scan fills a micro-TLB after the flush, and uses the old
       frame.
     - high
     - Every walk, MSHR and waiting walk result present at inv_start, and
       every L2 lookup in the L2 then or completing during the scan, is
       marked. It fills nothing, takes no merge and answers its waiters
       RETRY (section 10.2).
     - model translation.m, test inv_race_walk
     - passes
   * - DR-3
     - The host writes a new descriptor and then invalidates. The write waits
       about 5 us at the arbiter while a walk reads the old descriptor with
       priority and fills it after completion.
     - high
     - Host register writes take effect only after the host's earlier memory
       writes are done in DRAM (section 10).
     - test host_write_then_inv
     - passes
   * - DR-4
     - A micro-TLB entry is refilled for another context on the edge after it
       matched, so the encode picks the new frame. An L2 lookup and a fill of
       one set collide.
     - high
     - A same-cycle fill clears the entry's bit in the registered compare
       vector, and every micro-TLB lookup in the cycle of inv_start is
       dropped and made again. An L2 lookup of the set being filled is
       replayed (sections 5 and 6).
     - model pipeline.m, port unit bench (same-cycle fill forced once per
       run), L2 unit bench (same-set collision forced), model cases
       model_utlb_fill_compare, model_utlb_inv_compare and
       model_l2_fill_collision on the port and L2 case benches. The
       collisions need two events in one cycle, which the pins cannot make.
     - unit bench only
   * - DR-5
     - The host reads 8 KB of DRAM and stops taking USB data. The data blocks
       the head of both channels' return queues and every tenant stalls.
     - high
     - The host bridge reserves return space before it issues each read
       chunk, and discards returning data while the usb side of its crossing
       is inactive (sections 7.2 and 14). The host resets its own bridge
       through USB_RESET, after the response and a host-set delay (Barbet
       Interface Specification, section 9.3).
     - tests host_stall_under_load (the stalled host) and
       host_reset_under_load (the bridge reset with a MEM_READ cut and with
       a MEM_WRITE cut, engines running)
     - passes
   * - DR-6
     - Writes are acknowledged on entry to the channel queue. A channel reset
       clears the crossing FIFO and loses them.
     - medium
     - B waits for the controller's done. A channel reset ends every chunk not
       done with SLVERR and a CHANNEL record (section 13). The channel goes
       down only after the chunks it started on the pins have returned their
       dones, so no ended chunk is written after its response.
     - test channel_reset_midtraffic; SDRAM channel unit bench (no word
       written after up falls, request timed under a write burst)
     - passes
   * - DR-7
     - A lost acknowledge makes the peer resend a write, which runs twice and
       after a later write to the same address.
     - medium
     - Sequence numbers, cumulative acknowledges and a replay buffer at each
       transmitter, with in-sequence acceptance (Barbet Interface
       Specification, section 10.3).
     - model link.m, framing unit bench, tests link_lost_frame,
       link_lost_ack, link_crc_error, link_duplicate_frame and
       link_replay_timeout (no write runs twice or out of order)
     - passes
   * - DR-8
     - Engines striding by 128 B or 4 KB all map to channel 0 under a bit 6
       select, which overloads it and halves their share.
     - medium
     - The channel is the parity of physical address bits 26 to 6
       (section 7.1).
     - test stride_channel_balance
     - passes
   * - DR-9
     - An engine whose traffic sits on one channel gets half its share,
       because each channel keeps its own deficits.
     - high
     - One share state per port, charged by both arbiters (section 7.2). It
       is now a pass value, row DR-21.
     - test token_share_uneven_split, crossbar unit bench (share per window
       with uneven splits)
     - passes
   * - DR-10
     - Deep queues behind the arbiter hold a walker read behind 128 chunks,
       29 us per level, so an RGMII port's reorder buffer runs dry at every
       page and the port carries 56 MB/s.
     - high
     - At most eight chunks per channel pass the arbiter, so a walker read
       waits at most for them and five other walker reads, 3.0 us with six
       walks (section 9.1).
     - crossbar unit bench (walker latency with 8 credits), test
       link_page_cross_stream (a link read stream that walks every fourth
       operation keeps 100 MB/s)
     - passes
   * - DR-11
     - After a link drop the port's parked misses must be walked before it
       drains, which takes 1.05 ms with every port missing.
     - high
     - Parked and MSHR-waiting requests of a decoupled port end at once, and
       only admitted chunks drain (section 11).
     - test link_drop_all_missing (every port missing in the L2 at the drop)
     - passes
   * - DR-12
     - Invalidation scans on the L2's second EBR port need true dual-port
       mode, which is at most 18 bits wide, so the L2 needs 16 EBRs instead
       of 12.
     - medium
     - Pseudo dual-port EBRs with 108-bit ways. Fills use the write port and
       scans take read-port cycles (sections 1.4 and 6).
     - EBR count from synthesis, L2 unit bench (random lookups with
       invalidations), test inv_under_lookup_load (remaps and every kind of
       invalidation under L2 lookup load, scan ends 0 and 511 included)
     - passes
   * - DR-13
     - A translated burst of 16 beats starts 64 bytes before the end of a
       page. It is translated once, and its second half goes to the frame
       after the first page's frame, which can belong to another tenant.
     - high
     - A translated burst whose first and last byte lie in different 4 KB
       pages faults PAGE_CROSS (section 4.4).
     - test fault_each_type, which includes PAGE_CROSS
     - passes
   * - DR-14
     - A write holds its translation while it waits for W data or for arbiter
       credits. The host changes its descriptor and invalidates the page. The
       write's remaining chunks issue after completion, to the old frame.
     - high
     - At inv_start every port drops the translation of each request not
       fully issued, and the request translates again. Marked results answer
       RETRY, and chunks queued at inv_start are done before completion
       (section 10.2).
     - test inv_vs_held_write
     - passes
   * - DR-15
     - The host replaces a 2 MB block with 4 KB pages and invalidates one page
       in it. The 2 MB micro-TLB entry, tagged with another page of the
       block, and the from-block L2 entries survive, so the page keeps its old
       mapping.
     - high
     - A page invalidation removes every 2 MB and from-block entry whose
       VA[47:21] equals that of the page (section 10.1).
     - test inv_page_in_block
     - passes
   * - DR-16
     - After a link drop and return, the peer resends frames of the old
       connection whose sequence numbers the restarted receiver expects, so
       an old write runs after newer ones or runs twice.
     - high
     - Both ends discard their replay buffers and unfinished operations, a
       new session number is exchanged, sequences restart at 0, and frames of
       other sessions are dropped (section 12, and Barbet Interface
       Specification, section 10.5).
     - model link.m, tests link_session_old_frames and link_session_seq0
       (the peer behaves as each wrong reading), link_drop_midtraffic and
       link_drop_steady (no frame of the old session accepted after the
       return)
     - passes. link_drop_midtraffic and link_drop_steady are listed misses
       for their delivered-bytes check alone, which fails with no drop as
       well, and their session, drop limit and final checks are judged. The
       two session tests pass.
   * - DR-17
     - The host resets a channel while a write burst is on the pins. An
       asynchronous reset stops the controller mid-burst, leaves a bank open
       against tRAS and tWR, and glitches the command pins, which can corrupt
       a row that holds answered writes.
     - medium
     - On a host request the controller finishes its burst, precharges all
       banks and drives NOP from clocked registers, then holds its state and
       keeps refreshing until released. Asynchronous reset is kept for board
       reset and PLL loss (section 13).
     - SDRAM channel unit bench (host-requested reset in mid-traffic, and
       the request swept across refreshes falling due with every refresh
       interval held to its figure), test channel_reset_midtraffic (the
       SDRAM models check command timing through each reset)
     - passes
   * - DR-18
     - A port of weight 1 among ports of weight 255 is decoupled with 60
       chunks queued in front of the arbiters. At its share of about
       0.31 MB/s they take 12 ms to drain, beyond the 1 ms link-drop limit.
     - high
     - On decouple or link drop, chunks not yet admitted are flushed with an
       error, so only admitted chunks finish, at most eight per channel in
       about 1.9 us (section 11).
     - crossbar unit bench (flush on decouple), tests
       decouple_low_share_drain (drained 1.4 us after the decouple against
       2.6 us, since the reorder buffer passes an ended burst one chunk slot
       per cycle), decouple_drain and link_drop_low_share
     - passes
   * - DR-19
     - Architecture change after the first synthesis: a port keeps eight
       burst slots instead of sixteen, to fit eight ports in the device. The
       case worked through is an RGMII port carrying 100 MB/s in 1 KB
       operations with 5 us from acceptance to last beat under load, which
       needs 100 MB/s x 5 us / 1 KB, about 0.5 bursts in flight, and an
       engine at 24 MB/s with 16 IDs, which is held to eight outstanding
       bursts and needs fewer than one. No failing case was found.
     - low
     - None needed. An AR or AW waits for a free slot and a free buffer
       allocation tag, which stalls only that port (section 5).
     - tests token_share_uneven_split and stride_channel_balance at full
       engine load with eight slots
     - passes
   * - DR-20
     - Change after the review: the micro-TLB compared the context and
       VPN[15:0] only. A port that copies between VA 0x1000_0000 and
       0x2000_0000 of one context matches both pages in one entry, the
       upper-bit check drops them, and every burst goes to the L2.
     - medium
     - The tag folds VPN[35:16] into bits 15:9 with a weight-three code, so
       pages whose VPN[35:9] differ in three bits or fewer never share a tag
       (section 5). Pages that differ in four or more of the folded bits can
       still displace each other, with more L2 lookups and never a wrong
       translation.
     - port unit bench (pages 256 MB apart held together, a shared-tag
       pair), test utlb_alias_copy (no miss and no walk in the copy)
     - passes
   * - DR-21
     - Deficit round robin with one counter per port. With weights 4, 8, 8,
       28, 40 and 40 a round is 128 chunks, 11% of a window, and a port of
       small weight takes its whole quantum in the first turns of each
       round, so a 100 us window that cuts rounds sees 7.9% (9.0% at full
       length) on admitted chunks. With weights 84, 84 and six of 10 an
       engine port is 17% off in the crossbar unit bench.
     - high
     - Stride scheduling on one pass value per source, charged by both
       arbiters. The least pass wins within a slack of two chunks of all
       traffic, an idle source rises to the least pass, and a weight change
       restarts the port there (section 7.2). The error is below
       1 + 11 w/W chunks, 4.0% of an engine share of the budget (section 7.3).
     - crossbar unit bench (every window alignment, twelve weight sets and
       splits, planted weight), tests token_share_uneven_split,
       token_share_bytes and token_share_all_ports
     - fails, a listed miss. token_share_bytes fails on its per-direction
       byte measures and passes on admitted chunks. token_share_all_ports
       passes short (admitted chunks within 1.6% on all eight ports) and
       fails at full length, where link 1 runs out of demand.
       token_share_uneven_split passes.
   * - DR-22
     - A trace capture of faults only under light load spaces its records
       more than 65,536 core cycles apart, so the 16-bit timestamps cannot
       order them and records of two wraps of the stamp interleave.
     - medium
     - The trace unit counts time in 48 bits and writes a time mark with
       bits 47:16 before the first record of a capture and before any
       record whose upper time bits differ from the last mark (Barbet
       Interface Specification, section 8.5).
     - trace unit bench (time marks), test trace_sparse_order
     - passes
   * - DR-23
     - A link whose token share is below the rate its peer offers
       acknowledges each operation only after the operations ahead of it
       have run at that share, and the peer's replay timer runs all that
       time. In token_share_all_ports at full length, link 1 at about
       38 MB/s each way runs out of demand in 303 of 1,100 windows with
       three 1 KB operations open, and with six open its oldest frames time
       out and 12 frames are sent again. A peer cannot size its window to
       the share, which the host changes while traffic runs, and a frame
       that finds the receive buffer full waits a whole timeout.
     - high
     - Receipt is reported apart from execution. Every ACK, READ_REPLY and
       WRITE_REPLY carries the received number and the free words of the
       receive buffer (credit) in place of the address. The peer sends only
       within the credit, times only frames not reported received, and keeps
       each operation until it is executed, so the SYNC report still settles
       it. The FPGA owes an ACK when the received number moves or a low
       credit rises, at least 1.0 us apart and only when no reply is ready
       (Barbet Interface Specification, section 10.3, and sections 9.7 and
       9.8).
     - Murphi link model (runs l8 to l14) and its seven credit cases, tests
       token_share_all_ports at full length with the peer's window at 8 KB
       and 32 frames, link_full_rate, link_crc_error, link_lost_frame,
       link_lost_ack, link_duplicate_frame, link_replay_timeout and
       link_drop_midtraffic unchanged, and link_credit_ignored, in which a
       peer that ignores the credit has frames dropped and resent, shown by
       DROPPED_FRAMES and the peer's resend count
     - fails, a listed miss. token_share_all_ports fails at full length on
       a 53-cycle demand gap of port 0, with no frame resent or dropped and
       every port's admitted chunks within 1.9% of its share, although it
       passed at full length in a later run. The model, the seven cases,
       link_credit_ignored and the other tests named pass, except
       link_drop_midtraffic, a listed miss on its byte check.
   * - DR-24
     - The interface gave the peer no duty to send an ACK. A peer at a
       38 MB/s share sends 1 KB READs 16 to 23 and WRITEs 24 to 26. Reply 23
       waits for an acknowledge to free reply room, WRITE 27 waits for credit,
       WRITE 26 carried acknowledge 16, and neither end then has a rule that
       makes it send. The FPGA resends reply 16 every 64 us until the link is
       dropped.
     - medium
     - The peer owes an ACK when it receives a reply, new or a duplicate,
       whose acknowledge no frame it has started since carries, 1.0 to
       1.2 us later unless a sequenced frame carries it (Barbet Interface
       Specification, section 10.3, rule 5).
     - The testbench's peer sends an ACK 1 us after every reply. The
       framing unit's wrap bench (``make unit-framing-wrap``) has a peer that
       sends sixteen 1 KB READs and seven 1 KB WRITEs, each carrying
       acknowledge 0, and then no ACK for 290 us. The sixteenth READ waits
       for reply room and the credit stays at 112 words. The FPGA resends
       its 15 kept replies in order four times, 64.12 to 65.00 us after the
       last start of the oldest, REPLAYS counts four, no frame is dropped and
       the session stays open. Once the peer's ACK arrives, the held READ,
       the WRITEs and a WRITE that waited for credit each run once, and no
       reply is resent. A copy of the transmitter that stamps a reply only
       at its first send fails the bench (``make
       unit-framing-wrap-planted``). The link model has no reply direction.
     - unit bench only. A peer that breaks the rule is tested in the wrap
       bench only, and no top-level test has one.
   * - DR-25
     - The replay and receive buffers do not carry 100 MB/s each way when
       READs come in bursts. Eight 1 KB READs then eight 1 KB WRITEs at
       100 MB/s each way fill the 8 KB of reply room, the eighth READ waits
       for an acknowledge, the WRITEs behind it hold the credit at 122 words
       against the next WRITE's 130, and a model of the rules gives
       85.1 MB/s (83.3 MB/s for bursts of twelve). At the line rate only
       3,120 bytes of the 4 KB buffer can hold 1 KB WRITEs.
     - high
     - Each link transmitter has 16 KB of reply room, and the receive buffer
       holds 1,024 words with a credit of 0 to 1,024 (Barbet Interface
       Specification, section 10.3, rules 6 and 8). Bursts of eight and
       twelve need 1,056 and 1,584 of the 2,048 words of reply room, and
       seven 1 KB WRITEs fit the receive buffer (sections 9.7 and 9.8). A
       frame starts only while fewer than 16 words wait in the MAC's
       transmit FIFO, so the acknowledge and credit that it takes reach the
       wire at most 3.38 us later, and the line rate holds with a margin of
       4.4 (section 9.9). The peer's window holds 16 KB and 32 frames, a
       whole burst of up to fifteen READs and fifteen WRITEs (section 10.3,
       rule 6, and section 9.7).
     - link_burst_mix, bursts of 8 and 12 READs and WRITEs at 100 MB/s each
       way. The framing unit bench holds fifteen 1 KB READ replies and makes
       a sixteenth READ wait, and fails on copies of the RTL with either
       buffer at half its size. At the line rate its MAC model fails a frame
       that starts with 16 or more words queued ahead, which a copy of the
       RTL without the level check does with up to 498.
     - fails at full length, a listed miss. Run alone with the peer's 16 KB
       window, the links carry 100.6 to 101.7 MB/s each way in bursts of
       eight, and in bursts of twelve 99.9 and 99.8 MB/s on link 0 and
       100.0 each way on link 1 (99.8 and 99.7 on link 0 with an 8 KB
       window, which held WRITEs for up to 2.9 us). At CI length it passes.
       No frame waits for reply room, credit or window, and a burst of
       twelve ends 119.7 to 121.9 us after it starts, against its period of
       122.88 us. The first READ of a burst varies by 3.2 us, which moves a
       rate taken between the first and last bursts by about 0.26%.
   * - DR-26
     - The peer counted every WRITE at 2 + length / 8 words, also one whose
       length fails the checks, which the FPGA answers with status 3 and
       counts at 2. A WRITE of length 4,096 needs 514 words, more than the
       largest credit, and holds the session for good.
     - low
     - The peer counts a WRITE with a bad length at 2 words, as the FPGA
       does (section 10.3, rule 8).
     - link_read_write, with a WRITE of length 4,096 answered with status 3
       and the session going on
     - passes
   * - DR-27
     - "After" was not defined for 16-bit numbers that wrap. With 65,534 the
       latest received number used and frames 65,534, 65,535 and 0 sent, a
       report of 0 fails a plain comparison, every later report is ignored,
       and the peer resends frames that the FPGA holds.
     - low
     - A number lies after another when it is 1 to 32,767 ahead of it,
       modulo 65,536 (section 10.3, rule 1).
     - The framing unit's wrap bench runs 133,255 operations of 8 to
       24 bytes in two sessions, so every sequence, received and acknowledge
       number passes 65,535 to 0. At the first wrap the peer loses operation
       65,535 once, the first copy of reply 65,535 and its ACK of 1, the first
       acknowledge past the wrap. The FPGA drops operation 0, the peer
       resends from 65,535 once, and the FPGA resends from 65,535 twice,
       64.9 to 65.0 us after the last start, and no more. Every burst is
       matched to its operation, every write beat and read word is checked,
       and all 133,334 reports of received number and credit are checked,
       512 of them at 65,024 to 65,535 and 514 at 0 to 511 after the wrap. A
       link drop with operations 65,534 to 5 in execution gives a SYNC
       report of 65,534 executed and 6 issued. A copy of the transmitter
       that takes the peer's acknowledge by a plain comparison fails the
       bench (``make unit-framing-wrap-planted``). The testbench's peer
       settles its SYNC report modulo 65,536. link_sequence_wrap runs one
       session of link 1 through 67,584 operations with minimum frames, so
       both its sequence spaces wrap, and drops link 0 after 65,532
       operations, so the peer settles a SYNC report of 65,532 executed and
       4 issued, with every reply checked. It reaches the wrap only at full
       length, and a peer that compares the numbers plainly fails it
       (``make tb-full-planted``).
     - passes at full length (see the README); at CI length the test does
       not reach the wrap.
   * - R2-1
     - A port reads its stream table word in the cycle that the rebuild
       writes it. An EBR then returns an undefined word, which can carry the
       valid bit and another tenant's context, and a RAM model that returns
       the old word hides it in simulation.
     - high
     - Each port compares the rebuild's write address and enable with its
       read and loads the write data into the table's output register in
       place of the RAM word. The subsystem RAM model returns unknown data
       (random bits in Verilator) on any read of a word written in the same
       cycle (section 4.1).
     - stream_rebuild_collision rewrites one-port and all-port entries while
       engines stream on the AxUSER values that each rebuild rewrites, and
       checks every response against the reference model and that the
       same-cycle collisions are counted and not zero. It fails with the
       forwarding forced off in every port (``+plant=stream_forward_off``)
       and on a copy of the RTL without the forwarding line
       (``make tb-stream-planted``). The port unit bench forces a table write
       into an AR handshake cycle.
     - passes
   * - R2-2
     - The host moves a stream from context A to B, gives A a new root and
       invalidates A. If the SMR write were acknowledged before the rebuild
       had written every table, requests of a port rebuilt late would still
       use A's new tables, another tenant's, after the invalidation ended.
     - medium
     - The SMR write is acknowledged only when its rebuild has written every
       table, and only the ports that the old or new entry can match are
       rebuilt, 256 cycles a port (section 4.1).
     - stream_move_context makes that sequence under traffic and checks
       that no request accepted after the acknowledge uses context A;
       stream_all_ports, stream_lowest_index, stream_port_reset_rebuild and
       stream_core_reset_first_access check the rebuild's coverage, order,
       a port reset during a rebuild and the table build after the core
       reset. The configuration unit bench checks all 2,048 table words
       after every SMR write and fails with the acknowledge not held.
     - passes
   * - R2-3
     - The link executor fetches the next operation while beat 0 of a WRITE
       is held by wready low. The receive buffer has one read port and the
       W data came straight from its RAM output, so the tenant port would
       take a header word of the next operation as beat 0.
     - medium
     - W data passes through a two-word holding register. A W read that
       the register has room for takes the read port first, and the header
       fetch reads only in cycles without a W read, at the cost of one W
       cycle per header word. A READ can be issued during the W beats, a
       second WRITE waits for the first one's last W handshake, and receive
       buffer words are freed in sequence order, so a READ issued during the
       beats keeps its 2 words until that handshake (section 10.3, rule 8).
       In a stream of 1 KB WRITEs, or of READs and WRITEs in turn, a WRITE
       then holds its words for at most 134 cycles, and the receive buffer
       margin stays 1.88 (section 9.8).
     - link_write_fetch sends unaligned 1 KB WRITEs, each followed at once
       by a READ of its range, a READ of another page or a second WRITE,
       while the bench holds the tenant port's W channel on beat 0 (until
       the next frame has arrived), a middle beat, the last beat or beats of
       1 to 10 cycles. Every W beat, every READ of a WRITE's range and the
       final memory are checked, and the test fails when the hold releases
       the port's end only. The framing unit bench checks every W beat
       against its frame and holds beat 0, a middle beat or the last beat of
       1 KB WRITEs for 1 to 10 cycles, each with a READ, a WRITE and a READ
       of its range waiting, and a READ behind a beat held 10 cycles must
       be issued before the WRITE's last beat. The link model issues operations
       behind a WRITE's data and fails when the credit counts a READ issued
       behind it as free (``make model-planted``). The framing unit bench
       fails on copies of the RTL in which the header fetch takes the read
       port from a W read, the W data comes straight from the RAM output or
       a full holding register loses its second word, and on one that holds
       a READ until the W beats ahead of it pass.
       token_share_all_ports keeps the link port's demand.
     - passes
   * - R2-4
     - Four 1 KB WRITEs fill a link port's 4 KB write data buffer, and a
       fifth waits at AW until the oldest one's B response. The executor
       handled one operation at a time, so the READs behind the fifth WRITE
       could not be fetched, and port 1 had nothing offered for 88 cycles in
       token_share_all_ports at full length (run 41). Holding only that
       WRITE is not enough when READs and WRITEs alternate: the one READ
       behind it is admitted during the wait, the next WRITE waits, and
       port 0 then had 40 and 50 cycles without demand (commit 140a9c7).
     - medium
     - The executor takes WRITEs in order and holds them for AW, the oldest
       in the AW registers and the others in a LUT RAM of eight slots, and
       offers each AW only after the last W beat of the WRITE before it. It
       issues the READs behind held or passing WRITEs under the order rule
       and the limit of eight in execution, in which held WRITEs count, and
       answers operations with status 3 past them. Receive buffer words are
       still freed in sequence order, so an operation behind a held WRITE
       keeps its words until that WRITE's last W beat, and the credit margin
       stays 1.88 (section 9.8). The SYNC report names the oldest held WRITE
       as the first operation not issued (Barbet Interface Specification,
       sections 10.3 to 10.5).
     - token_share_all_ports at CI length and at full length, where every
       port must have demand in every cycle. link_held_write holds port 0's
       AW for 40 us with the peer sending real frames and checks the issue
       order of the READs past, over and behind two held WRITEs, the second
       AW after the first's last W beat, the replies in order against the
       shadow memory and the credit of every ACK and reply while held, and
       link_held_limit holds AW and both channels and checks that 8
       operations are in execution and never more, with nine planted bench
       errors caught. The link model holds WRITEs at
       AW in order and fails when the credit counts an operation behind a
       held or passing WRITE as free, or a READ passes a held WRITE on its
       block (``make model-planted``, runs l17 to l19), and the model cases
       model_link_read_past_held_write, model_link_held_write_pair and
       model_link_read_over_held_write replay those runs with port 0's AW
       held. The framing unit bench holds AW for 30 to 40 us with READs
       beside and over one and two held WRITEs, checks the eight-operation
       limit with a WRITE held and the SYNC after a drop with a READ past a
       held WRITE, and fails on copies of the RTL that hold every operation
       behind a held WRITE, take no second WRITE while one is held, give a
       held WRITE an empty range, free its words before its AW or report it
       issued.
     - passes (commit 94bee73: every port with demand in every cycle at
       full length, worst admitted share error 1.8%; commit 3c1b406 in its
       shard of ``make tb-full``: 1.82% over 1,100 windows)
   * - R21-1
     - The host holds channel 0 with CHAN_CTRL and then sends a MEM_READ of a
       line on channel 0. The chunk waits in the channel's queue and the
       response never leaves. Packets run one at a time, so the REG_WRITE
       that would release the channel, and USB_RESET, never run.
     - high
     - A host chunk for a channel that CHAN_CTRL holds ends at once with
       hm_rerror or hm_derror, and the packet completes with status 1.
       Tenant and walker chunks keep waiting (sections 7.2 and 13).
     - host_held_channel holds each channel and sends MEM_READs, MEM_WRITEs
       and a MASK_WRITE, which must answer status 1 and write nothing, then
       the releasing REG_WRITE and traffic on both channels.
       host_held_waiting sets the hold while a host chunk waits under full
       load. The crossbar unit bench holds channels under load with nine
       planted RTL errors, and the driver-flow step held_channel reads a
       held channel through the library.
     - passes
   * - R21-2
     - The library writes USB_RESET with a delay of 1,000 cycles and waits
       the 20.2 us of the bridge reset rule in wall time. The co-simulation
       runs far below real time, so the next packet starts about 20
       simulated cycles later and is cut by the reset.
     - high
     - Every wait that the protocol counts in core cycles goes through the
       transport's wait call, which the co-simulation serves in simulated
       time (bring-up guide, section 1).
     - The driver-flow step usb_reset resets the bridge under engine traffic
       and checks the tag of every later response. A library built with a
       transport that waits in wall time fails it (``make
       driver-flow-planted``).
     - passes
   * - R21-3
     - A MEM_READ of 256 chunks sends its header after 16 chunks, and the
       rest pass at the host's arbiter weight, so under full load the
       response lasts 3.2 ms and an event waits behind it.
     - medium
     - The library issues MEM_READs of at most 16 chunks, whose response
       leaves whole, so an event waits at most 5.2 us (Barbet Interface
       Specification, section 9.4).
     - irq_event_read_256 raises a fault during a 256-chunk MEM_READ and
       irq_event_read_load during 16-chunk reads under full load, and each
       checks that the event never splits a response and measures its wait
       against the bound. The host bridge unit bench measures the wait
       behind 16-chunk and 256-chunk reads, and the library's packet test
       checks the 16-chunk split.
     - passes (release run 50)
   * - R21-4
     - An engine keeps faulting at up to 12.5 M records/s while the host
       pops fewer than 1.6 M/s. A handler that reads until the causes read
       0 never returns and never reaches the code that would decouple the
       port.
     - medium
     - The handler makes one pass and rearms by writing IRQ_ENABLE to 0 and
       back, so a cause still set gives a new edge and a new event (section
       4.6).
     - irq_fault_storm runs the one-pass handler against a faulting engine,
       decouples the port and checks that the events stop, and the
       driver-flow step fault_storm does the same through the library.
     - passes (release run 50)
   * - R21-5
     - The driver writes 8 bytes of a 64-byte line by reading the line,
       patching it and writing it back while an engine writes the other 56
       bytes, and the write puts old data back over the engine's bytes.
     - medium
     - MASK_WRITE carries a 64-bit byte mask per chunk onto hm_wstrb, and the
       library uses it for every partial chunk and for descriptor updates
       (section 10.3).
     - host_mask_write writes 1, 8 and 63 bytes into lines that engines
       write at the same time and checks every byte against the shadow
       memory, host_mask_errors checks the all-zero mask and bad addresses,
       descriptor_rewrite_mask and descriptor_rewrite_chunk rewrite a live
       descriptor while walks read it, and the driver-flow step
       masked_write writes beside an engine through the library.
     - passes
