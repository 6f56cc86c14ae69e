.. ----------------------------------------------------------------------------
.. protocol_models.rst  Murphi protocol model findings
.. ----------------------------------------------------------------------------

===============
Protocol models
===============

1 Overview
==========

The translation protocol and the RGMII link replay protocol are checked by
three Murphi models in ``models/``. The translation protocol has one model at
message level and one of the micro-TLB and L2 pipeline cycle by cycle. The
link has one model at message level. Each model is run by the explicit-state
checker rumur at the smallest size at which requests collide, and each must
finish within 300 s.

``make model`` builds and runs the three models into ``build/model/``. The
verifier is generated with ``rumur --threads 2``, compiled with
``cc -O2 -mcx16`` and run under ``timeout 300``. The target fails when rumur
or cc is missing, when a verifier reports an error, when it runs past
300 s, and when its log does not hold the verdict line. It is not part of
CI. ``make model-planted`` builds seven copies of ``link.m``, each with one
rule rewritten as in runs l8, l10, l12, l16, l17, l19 and l18 of section 4.5,
and fails unless
each verifier stops on the error that the run found. A rewrite that leaves
the copy unchanged fails it too.

Every model checks safety invariants, a liveness property and a set of
cover statements. The liveness property of rumur requires that from every
reachable state a state satisfying it can be reached, so it finds deadlocks
and livelocks that no schedule can leave, but it assumes no fairness. A
cover statement that is never reached is an error, which shows that the
collisions the model exists for do happen in the explored space.

The results of the committed models under ``make model`` are given in the
following table. The times were observed on two threads of the shared build
machine and varied with its load.

========================= ========== ============ ========
Model                     States     Rules fired  Time
========================= ========== ============ ========
``translation.m``         1,216,704  6,285,049    51 s
``pipeline.m``            214,312    3,080,160    28 s
``link.m``                5,974,015  39,567,790   86 s
========================= ========== ============ ========

Each model was also run with one of its rules relaxed, one run per rule.
Those runs are listed with each model below. For a failing run the state
count is the number explored when the error was found, which varies from
run to run because the verifier runs on two threads. A run that failed gave a
counterexample, and each counterexample became a directed case in
``tests/cases/`` (format in ``tests/cases/README.md``). A run that passed
shows that the rule is not needed for the properties checked, and the rule
is then kept or dropped as stated. The committed models hold every rule.

2 Translation model
===================

2.1 Scope
---------

``translation.m`` models the miss path and invalidation as messages between
units. Two tenant ports of one context each hold at most one request. A
request translates through the port's micro-TLB, then an L2 lookup. An L2
miss goes to the walker, which merges it into an unmarked MSHR of the same
page or allocates one. A walk reads one descriptor from DRAM, and its result
fills the L2 and answers every port waiting on the MSHR. A port that gets a
translation fills its micro-TLB and issues two chunks, one at a time, to the
crossbar, which completes them in DRAM. Reads and writes are not told
apart.

The host rewrites a descriptor in DRAM (a write that travels, lands, then
reports done) and issues invalidate-page or invalidate-all. Memory holds a
version number per descriptor. The host sends the invalidation only when no
write of its own is outstanding, as the specification requires. An
invalidation then does at ``inv_start`` what the specification lists:
covered micro-TLB entries are removed, every port drops the translation of
a request whose chunks are not all issued, and every lookup in the L2,
result on the way to a port, walk, MSHR and walk result is marked. Chunks
in flight are fenced. The L2 scan visits each set once. Completion waits
for the scan, for the walker to hold no marked walk or MSHR and for the
fenced chunks.

Messages between units travel on unordered channels with one slot for each
port (lookup, miss, result) and one walk result register. A message that
its receiver does not expect stops the check with an error.

2.2 Size
--------

The model's dimensions are listed in the following table.

========================================= =======
Item                                      Value
========================================= =======
Tenant ports                              2
Virtual pages (one context)               2
MSHRs                                     2
Concurrent walks                          2
Walk result register                      1
Chunks per request, in flight per port    2, 1
Host descriptor writes                    1
Invalidations (page or all)               2
========================================= =======

The model checks two concurrent walks, as many as it has MSHRs, so no MSHR
ever waits for a walk slot. The design runs six walks over 16 MSHRs, and its
slot limit only delays the start of a queued walk. The checker already lets a
queued MSHR wait through any interleaving, so a smaller walk count removes
behaviours and adds none, and a larger one adds nothing while every MSHR has
a walk. Walks meet only through their MSHRs, the walk result register and
the L2. Outside an invalidation a page holds at most one MSHR whose walk
has not finished, because a second miss merges into it. While one runs, a marked and an unmarked MSHR of
one page never exist together (section 2.6, point 7), and every marked MSHR
answers its waiters RETRY and fills nothing, so further marked MSHRs of the
page behave alike and add no new order. A second invalidation cannot start
before the first completes. Two MSHRs and two walks therefore show every
collision on one page, and the model was not extended for six walks.

A first version with two host writes, two walk result slots and micro-TLB
eviction explored 11 million states without an error and did not finish in
300 s. It was cut to the size above. A second run at that size, with an
invalidation counter in every translation as the age check, explored 5.5
million states in 135 s, and its liveness pass did not finish in 300 s.
The counter was replaced by the stale bit described in 2.3. A run with two
host writes and two walk result slots, made to check the time-out of
``make model``, explored 8.5 million states without an error before it was
stopped at 300 s.

2.3 Properties
--------------

Each translation carries the descriptor version it was walked from and a
checker bit, stale, which is set at ``inv_start`` on every translation of a
covered page, wherever it is. The floor of a page is the version the host
had written before the last completed invalidation that covered it. The
checks are listed in the following table.

======================================================== ===============================
Check                                                    Kind
======================================================== ===============================
Every chunk in flight uses a translation not below the   invariant (data, and the
floor and, once no invalidation runs, not stale          crossbar fence)
No micro-TLB or L2 entry is below the floor, or stale    invariant
once no invalidation runs
No port holds a translation below the floor, or stale    invariant
once no invalidation runs
At most one unmarked MSHR per page                       invariant (ownership)
A marked MSHR exists only while an invalidation runs     invariant
A waiting port has exactly one answer on the way         invariant (no lost or
(lookup, miss, MSHR, walk result or port result)         duplicate answer)
A result reaches only a waiting port, and a miss always   errors in the rules
finds an MSHR
Every request is answered: all ports idle is reachable   liveness
from every state
Two ports wait on one walk, two walks at once, a marked  covers
walk answers RETRY, invalidation with a chunk in
flight, completion with a RETRY still on its way
======================================================== ===============================

2.4 Left out
------------

The model leaves out the following, which other checks must cover: the
walk cache and the upper table levels (one descriptor per page), walk
faults and RETRY for lack of an MSHR (two MSHRs and one request per port
never run short), 2 MB blocks, invalidate-context, more than one request
per port and the write-after-write rule for parked requests, W data,
decouple, link drop and channel reset, and a write of INV_CMD while busy.
L2 replacement is an eviction that can happen at any time.

2.5 Runs with one rule relaxed
------------------------------

Each run in the following table changes one rule of the committed model,
or two where noted, and the "Case" column names the directed case. The
first row is the run kept to show that the model fails on a bad rule.

====== ================================== =============================================== =================== ==============================
Run    Rule relaxed                       Rumur report                                    States              Case
====== ================================== =============================================== =================== ==============================
v1     A marked walk's result fills the   invariant "no TLB holds a translation older     3,068               ``model_marked_walk_fill``
       L2 and answers OK                  than the last invalidation" failed
v2     A port result in flight at         same invariant failed                           25,900              ``model_result_at_inv_start``
       ``inv_start`` is not marked
v3     A walk result waiting for the L2   same invariant failed                           5,359               ``model_held_walk_result``
       at ``inv_start`` is not marked
v5     Invalidate-all is sent before the  same invariant failed                           34,052              ``model_host_write_before_inv``
       host's write reports done
v6     Ports keep held translations at    invariant "no port holds a translation older    7,245               ``model_held_translation``
       ``inv_start``                      than the last invalidation" failed
v8     Completion does not wait for       invariant "no access uses a translation older   31,686              ``model_fence``
       fenced chunks                      than the last invalidation" failed
v9b    L2 marks neither lookups in its    TLB invariant failed                            16,175              ``model_l2_lookup_marking``
       pipeline nor lookups during the
       scan (two rules)
v10b   Ports look up while busy and the   TLB invariant failed                            24,286              ``model_lookup_while_busy``
       L2 does not mark lookups during
       the scan (two rules)
v12    The walker starts no walk while    deadlock                                        2,193               ``model_walks_during_inv``
       an invalidation runs
v4     Misses may merge into marked       no error                                        1,176,512 in 68 s   none
       MSHRs
v7     MSHRs allocated while busy are     no error                                        3,487,390 in 222 s  none
       not marked
v9     L2 does not mark lookups in its    no error                                        1,210,546 in 73 s   none
       pipeline at ``inv_start``
v10    Ports look up while busy           no error                                        1,992,569 in 127 s  none
v11    L2 does not mark lookups that      no error                                        1,216,704 in 72 s   none
       complete during the scan
====== ================================== =============================================== =================== ==============================

The v1 trace has the order of design review case DR-2. The host's write of
page 1 lands, port 1 misses on page 1 and its walk reads the descriptor.
The write reports done, the host invalidates page 1, and the scan passes
both sets. The walk result then fills the L2 after the scan, and the
invalidation completes with the entry in place. In this trace the walk read
the new descriptor, and the stale bit caught the fill because the walk
existed at ``inv_start``. The first run of v1, made before the change
described next, found the same order with the walk reading the old
descriptor before the write landed, and the entry was older than the
write.

The v5 run first passed. The floor had been taken from memory at
``inv_start``, and with the write still travelling that was the old value,
so the check could not see the error. The floor is now the version the
host has written, and v5 fails as shown.

2.6 Decisions
-------------

The RTL must follow these rules, which the specification leaves open or
which the runs above show to be needed:

1. A result on the port result bus in the cycle of ``inv_start`` is taken
   by the port as RETRY and fills no micro-TLB (v2, and p5 in 3.5).
2. A walk result that the walker holds for ``wr_ready`` at ``inv_start`` is
   marked by the walker, which clears ``wr_fill`` and answers RETRY (v3,
   and p7 in 3.5).
3. The walker keeps starting and finishing walks while an invalidation
   runs, because completion waits for every marked walk (v12).
4. A mark travels with its lookup or result as a bit in the pipeline
   register. Completion does not wait for marked lookups or results still
   on their way, and they answer RETRY after completion.
5. An L2 lookup that is marked and misses goes to the walker as a normal
   miss, since ``mr`` has no mark bit. The walker marks the MSHR it
   allocates while an invalidation runs.
6. The walker has no ``inv_busy`` input in the unit ports. Run v7 shows
   that marking only what exists at ``inv_start`` also meets every check,
   because a walk started after ``inv_start`` reads DRAM after the host's
   write is done. The walker may therefore mark at ``inv_start`` only.
7. Under these rules a marked and an unmarked MSHR of one page never exist
   together (invariant), so the walker needs no order between them.
8. The rule that marked MSHRs take no merge is not needed for the checks
   (v4). A marked MSHR answers every waiter RETRY, and since marked MSHRs
   exist only while an invalidation runs, only a lookup already in the L2
   at ``inv_start`` can reach one. The rule is kept as the specification
   states it.
9. The two L2 marking rules and the rule that ports send no lookup while
   busy cover for each other at message level (v9, v10, v11 pass, v9b and
   v10b fail). All three are kept.

The RTL as built differs from these rules in the following points, each of
which is at least as strict as the rule it replaces. None has been checked
in a model.

1. A port takes a result as RETRY when it arrives in the cycle of
   ``inv_start`` or in the cycle before (rule 1).
2. A marked L2 lookup answers RETRY whether it hits or misses, so it never
   reaches the walker (rule 5).
3. Every invalidation marks every MSHR, walk and waiting walk result,
   whatever its kind, and a finished walk takes no merge (rules 6 and 8).

3 Pipeline model
================

3.1 Scope
---------

``pipeline.m`` models one port's micro-TLB and the L2 cycle by cycle. One
rule fires one clock cycle. The inputs chosen in each cycle are a new
request, an invalidation (page or all), the walk that completes and the
micro-TLB entry a fill replaces. Every read in a cycle uses the state at
the start of the cycle, and every write lands at the edge at its end.

The port holds two request slots. A request is compared against both
micro-TLB entries, and the compare vector is registered. In the next cycle
the hit is encoded and the entry read. An entry written by a fill or an
invalidation at the edge of the compare cycle has its bit cleared in the
registered vector. A hit loads the request's translation, and the chunk
issues in the following cycle. A miss parks the request, which sends one
lookup to the L2 when no invalidation runs.

The L2 is one set of two ways. A lookup enters the first stage and reads
the set through the read port, and the word is compared in the next stage.
A read of the set in the cycle the write port writes it returns the old tag
with the new translation, and the lookup is replayed by reading again from
the compare stage. The read port serves the scan, then a replay, then a new
lookup. The write port serves the scan's clear, then a walk result, which
waits otherwise. A walk result also waits in a cycle where the compare stage
answers the port, since the result bus carries one result per cycle. A
miss starts a walk, which completes after any number of cycles.

An invalidation raises ``inv_busy`` in the cycle of ``inv_start``. It
clears matching micro-TLB entries at that edge, marks the lookups in both
L2 stages, every walk and the walk result, and starts the scan. The scan
reads the set in the next cycle and clears the matching ways in the cycle
after. A lookup that completes while the scan runs answers a hit with
RETRY. Completion waits for the scan and for every marked walk and result.

3.2 Size
--------

The model's dimensions are listed in the following table.

============================================ =========================
Item                                         Value
============================================ =========================
Tags (one tag is one context and page)       2
Request slots in the port                    2
Micro-TLB entries                            2
L2 sets, ways                                1, 2
L2 pipeline                                  read stage, compare stage
Walk result register                         1
Invalidations                                any number, one at a time
============================================ =========================

The model checks two concurrent walks, one for each request slot. The L2
sees the walker only through its single result register, which the design
fills from one finished walk at a time whatever the walk count, and a walk in
the model completes after any number of cycles. Six walks that finish
together only make results wait longer for the write port, which the model
already allows, so the pipeline does not depend on the walk count and the
model was not extended.

3.3 Properties
--------------

Each translation carries its owner (the tag it was walked for) and the
stale bit of 2.3. Each micro-TLB entry carries a generation bit that flips
on every write. The checks are listed in the following table.

========================================================== ==============
Check                                                      Kind
========================================================== ==============
A micro-TLB hit is encoded from a valid entry whose owner  error in the
is the request's tag and whose generation is the one seen  encode stage
at the compare
An L2 hit answers with the owner of the request's tag      error
No chunk issues with a stale translation after the cycle   error
of ``inv_start``
No micro-TLB or L2 entry is stale once no invalidation     invariant
runs
A result reaches only a waiting slot, one walk per slot    error, assertion
Every request is answered: all slots free is reachable     liveness
A matching compare bit is cleared by a write, a lookup is  covers
replayed, a hit is answered RETRY after ``inv_start``, a
hit and a result fall in the cycle of ``inv_start``
========================================================== ==============

3.4 Left out
------------

The model leaves out the other seven ports and the L2's round robin, the set
hash and more than one set, the three EBRs of a way (read as one word), 2 MB
entries, multi-chunk requests and the crossbar, walker merging and faults,
and invalidate-context.

3.5 Runs with one rule relaxed
------------------------------

The runs are listed in the following table. The first row is the run kept
to show that the model fails on a bad rule.

====== ===================================== ============================================= ================= ==============================
Run    Rule relaxed                          Rumur report                                  States            Case
====== ===================================== ============================================= ================= ==============================
p1     The compare vector ignores writes at  "micro-TLB hit answered from an entry         1,133             ``model_utlb_inv_compare``
       its edge (invalidation and fill)      removed after the compare"
p1b    A fill does not clear the compare     "micro-TLB hit answered with contents         5,167             ``model_utlb_fill_compare``
       bit                                   written after the compare"
p1c    As p1b, with the generation check     "micro-TLB hit answered with another          4,085             ``model_utlb_fill_compare``
       off                                   context or page"
p2     No replay after a read of the set     "L2 hit answered with another context or      60,309            ``model_l2_fill_collision``
       being written                         page"
p34    L2 marks neither lookups in its       "access issued with a translation the last    3,018             ``model_l2_lookup_marking``
       pipeline nor lookups during the       invalidation removed"
       scan (two rules)
p5     A result in the cycle of              same error                                    234               ``model_result_at_inv_start``
       ``inv_start`` fills the micro-TLB
p7     The walk result held at               same error                                    445               ``model_held_walk_result``
       ``inv_start`` is not marked
p9     A micro-TLB hit encoded in the cycle  same error                                    4,026             ``model_utlb_hit_inv_cycle``
       of ``inv_start`` is kept
p3     L2 does not mark lookups during the   no error                                      214,312 in 40 s   none
       scan
p4     L2 does not mark lookups in its       no error                                      213,800 in 38 s   none
       pipeline at ``inv_start``
p6     Ports look up while busy              no error                                      317,208 in 52 s   none
p8     ``inv_busy`` rises one cycle after    no error                                      275,816 in 48 s   none
       ``inv_start``
====== ===================================== ============================================= ================= ==============================

The shortest p1b trace refills an entry with the same tag, so only the
generation check sees it. Run p1c turned that check off and found the form
of design review case DR-4: a page 2 request compares against entry 0 in
the cycle that a walk result for page 1 is written into entry 0, and the
encode in the next cycle returns the page 1 frame.

Two faults of the model itself were found while it was written. The first
draft wrote the micro-TLB in program order within the cycle, so the
compare saw a fill of the same cycle, and p1b passed. The second draft let
a RETRY start a new lookup in the same cycle, a bypass the specification
does not state. With ports also looking up while busy, that draft reported
a livelock: each new miss allocated a marked walk while the other slot's
marked walk was still open, so the invalidation never completed. Both
drafts were corrected, and p6 now passes. The livelock is kept as case
``model_retry_livelock``, since it shows why a RETRY must not start a
lookup while ``inv_busy`` is high.

3.6 Decisions
-------------

The RTL must follow these rules:

1. The micro-TLB compare and encode read entry registers as they are at the
   start of the cycle. An entry written at the edge of the compare cycle,
   by a fill or by an invalidation, has its bit cleared in the registered
   vector (p1, p1b, p1c).
2. At ``inv_start`` the micro-TLB clears the entries that match at the
   start of that cycle.
3. A micro-TLB hit encoded in the cycle of ``inv_start`` is not kept. The
   request looks up again after completion (p9). A held translation whose
   chunk the crossbar accepts in the cycle of ``inv_start`` issues, since
   the fence covers that chunk.
4. The L2 read port serves the scan, then a replay, then a new lookup. A
   replay reads again from the compare stage while the first stage waits.
5. The L2 write port serves the scan's clear before a walk result.
   ``wr_ready`` is low in a clear cycle and in a cycle where a lookup
   answers on the result bus.
6. A scan read of the set being written is repeated like a lookup. In the
   checked model this never happens, because every walk result present at
   ``inv_start`` is marked and a marked result writes nothing. A run with
   an assertion on the collision passed with the committed state count.
7. ``inv_busy`` is high in the cycle of ``inv_start``. Run p8 shows that
   one cycle later also meets the checks.

The RTL as built differs from these rules in the following points, none of
which has been checked in a model.

1. The L2 read port serves a replay first, then the scan, then a walk
   result, then a port lookup (rule 4). Walk results pass through the same
   pipeline as lookups, so the result bus never carries two results in one
   cycle.
2. While the scan runs, the L2 takes neither lookups nor walk results, so
   ``wr_ready`` is low for the whole scan and in a cycle that starts a replay
   (rule 5).
3. In the cycle of ``inv_start`` the micro-TLB drops every lookup in its
   compare and encode stages, and the request looks up again. A fill in that
   cycle is dropped (rules 2 and 3).
4. The micro-TLB tag flops hold the context and VPN[15:0], and VPN[35:16] is
   checked in the encode stage on the one entry it picks. The model has full
   tags.

4 Link model
============

4.1 Scope
---------

``link.m`` models one direction of operations on an RGMII link and the
reports that return. The transmitter is the far end, and the receiver is the
near end, which executes operations on its tenant port. Each operation frame
carries a session number and a sequence number. The transmitter keeps
unacknowledged operations in its replay buffer and sends them in order. The
receiver takes only the frame with the next sequence number of its current
session, and only when its receive buffer has room. It takes its buffered
operations in order, executes them in order and acknowledges each with the
sequence number that follows. Acknowledges are cumulative.

Operations 0 and 1 are WRITEs, which carry their data, and the others are
READs. Each operation covers one of two disjoint blocks of bytes. The
receiver takes its buffered operations in order, up to three taken and not
executed. A WRITE that it takes is held at AW until the WRITE before it has
passed its last beat and a rule lets the tenant port take it, and its data
then passes. Operations are taken behind held and passing WRITEs, a second
WRITE included, and a READ is issued only when no operation taken and not
executed is of the other kind and on its block. A READ on the block of a
held WRITE therefore waits for that WRITE's execution, and a READ on the
other block passes it. Space is freed from the head of the buffer only. A
READ issued with nothing unfreed ahead of it is freed at its issue. The last
beat of a WRITE frees it and every operation behind it up to the next WRITE,
which stays held with its space. A WRITE is executed only after its last
beat.

Every acknowledge also carries the received number, the sequence number
after the last operation taken into the receive buffer, and the credit, the
free space of that buffer. The transmitter sends a frame only when the
frames from the latest received number up to that frame, that frame
included, fit in the latest credit. After a time-out it sends
again from the first frame that the received number does not cover. A
received number that passes the next frame to be sent moves the send
pointer past it. The reply direction is left out. Its place is taken by a
rule that lets the receiver repeat its current report at any time, which
stands for the ACK frames and for the replies that the FPGA resends until
they are acknowledged.

Frames travel in order, in a queue each way, and any frame can be lost or
fail its CRC, which is the same to the protocol. The link can drop at any
time while it is up. The receiver then discards its receive buffer and the
operation it has issued and not executed, the transmitter stops sending,
and frames already in the queues stay there. When the link returns, the
receiver opens a new session and repeats an announce that carries the new
session number, the last session it started and the sequence number after
the last operation it executed in that session. The transmitter accepts an
announce only for a session newer than its own. It reports the operations
of its replay buffer up to that sequence number as done and the rest as
failed, whatever was reported received, empties the buffer, adopts the
session, starts its sequence at zero with the whole buffer as credit and
repeats a confirm. The receiver starts the session when the confirm
arrives, and the transmitter sends operations after the first acknowledge
of the new session. Each end drops frames of other sessions.

4.2 Size
--------

The model's dimensions are listed in the following table.

=============================================== ==========================
Item                                            Value
=============================================== ==========================
Operations                                      5
Operation sizes, in order                       2, 2, 1, 1, 1 units
Operation kinds, in order                       WRITE, WRITE, READ, READ, READ
Operation blocks, in order                      0, 1, 0, 1, 0
Receive buffer                                  4 units
Operations taken and not executed               3
Sequence number modulus                         4
Replay window                                   3
Link drops                                      2
Frames in flight, operation direction           2
Frames in flight, acknowledge direction         2
Session numbers                                 3
=============================================== ==========================

Two sizes are the fewest at which a small operation fits where a large one
does not. Four units hold a passing WRITE and the WRITE held behind it but
no READ beside them, the fewest at which the last beat of one WRITE must
not free the other. The two WRITEs come first so that both and a READ fit
the window of three frames. Three operations taken let READ 2 meet WRITE 0
on its block while WRITE 1 is held, and let READ 3 meet the held WRITE 1
after READ 2 has passed it. A window of three frames can hold five units,
more than the receive buffer, as the peer's 16 KB window holds twice the
FPGA's 8 KB buffer, so the credit and not the window keeps the transmitter
within the buffer. The checker's record of which operations were taken and
reported received is cleared when the transmitter retires the operation,
because no rule reads it afterwards. Kept to the end, it raised the state
count to 11.6 million and the run time to 174 s in an earlier version.

Earlier versions of the model had 3 units, operations 2, 1, 1, 2, 1 units
in size and three frames in flight. With one operation issued it had
3,711,477 states, with two issued behind a passing WRITE 5,429,218, and with
one WRITE held at AW and READs passing it 5,322,704. At 4 units and three
frames in flight the model with held WRITEs in order had 17.3 million
states, and its liveness check did not end within 300 s, so the frames in
flight in the operation direction were cut to two (5,974,015 states). Two
frames still let a frame be lost while another follows it, and a time-out
resend overtake a report. The smallest size without credit at which the
sequence wraps (4 operations, modulus 3, window 2, two frames each way) has
56,259 states and passed in under 1 s.

4.3 Properties
--------------

The checks are listed in the following table. They are errors raised in the
rules where the event happens, apart from the invariant and the liveness
property.

=========================================================== ==========
Check                                                       Kind
=========================================================== ==========
An operation is executed at most once                       error
Operations execute in order, and an operation skipped was   error
reported failed first
An operation reported failed is never executed, before or   error
after the report
An operation reported done was executed                     error
An acknowledge or announce never counts past the replay     error
buffer, and an acknowledge never past the received number
A frame in sequence finds room in the receive buffer, with  error
the space of every operation not yet freed in sequence
order counted as used
An operation is issued only after every earlier operation   error
of the other kind on its block has executed
Every operation reported received was taken into the        error
receive buffer
The received number never moves back within a session       error
No operation reported received is sent again, in its        error
session or a later one
The replay buffer stays within the window                   invariant
Every operation is reported done or failed: reachable from  liveness
every state, so no deadlock while the link is up
A lost acknowledge settled by an announce, a failure at a   covers
new session, an operation reported received that fails at
a new session, a time-out replay, a time-out behind a
frame received and not executed, a received number that
passes the send pointer, a send held back by the credit, a
full receive buffer, a frame of an older session, a
sequence number wrap, a READ issued while a WRITE's data
passes, a WRITE's last beat that frees a READ issued
behind it, a READ issued past a WRITE held at AW, a WRITE
taken while the one before it passes its data or is held,
a held WRITE with a READ on its block waiting behind it,
the AW of a held WRITE taken after a READ passed it, a
last beat that leaves the held WRITE behind it unfreed
=========================================================== ==========

The transmitter never sends an operation again in a later session, because
the announce settles its whole replay buffer. The check that no frame
reported received is sent again therefore holds across drops without an
exception.

4.4 Left out
------------

The model leaves out the reply direction, which carries data and status
under the same rules, frame reordering, a corruption that the CRC misses,
the payload and the AXI side of the receiver (so a word that is read after
it is freed is not seen, only the room that the credit offers), the
execution of a READ ahead of an earlier WRITE on a disjoint range (the
acknowledge is cumulative, so an early response changes no report, and the
order check is made at issue), operations with status 3, more than two
WRITEs held at once, an operation that is partly
executed when the link drops, the 5 us silence and the 1 ms limit. It has
no time, so the ACK delay, the rules that make the FPGA owe an ACK, the
credit threshold and the 64 us timer are not modelled. A report can be
repeated at any time and a time-out can fire at any time, which covers every
order of these events but checks no bound on their delay. Every operation
issued is executed, so a tenant port that stalls is not modelled either.

4.5 Runs with one rule relaxed
------------------------------

The runs are listed in the following table. The first row is the run kept
to show that the model fails on a bad rule, and runs l8, l10, l12, l16, l17
and l18 are kept in ``make model-planted``. Runs l1 to l7 repeat the runs of the model
before the credit was added, on the model with the credit. Runs l1 to l15 were
made before the model issued operations while a WRITE's data passes, and
their state counts are those of that model. Run l16 was made before the model
held a WRITE at AW. Runs l8, l10, l12 and l16 were repeated on the committed
model by ``make model-planted`` and stop on the same errors, after 2,090,
48, 500 and 18,233 states.

====== ====================================== ============================================= ================= ===================================
Run    Rule relaxed                           Rumur report                                  States            Case
====== ====================================== ============================================= ================= ===================================
l1     The announce does not settle the       "operation reported failed that was           5,514             ``model_link_lost_ack_drop``
       replay buffer, all of it fails         executed"
l2b    Window equal to the modulus (4), with  "operation frame dropped for lack of room"    63,232            ``model_link_window``
       a receive buffer of 6 units
l3     The receiver keeps its unfinished      "operation executed after it was reported     3,179             ``model_link_unfinished_op``
       operation across a drop                failed"
l4     The receiver ignores the session of    same error                                    8,123             ``model_link_old_session_frame``
       every frame
l7     The receiver acknowledges on           "operation reported done that was never       108               ``model_link_ack_before_execute``
       acceptance, before execution           executed"
l8     The transmitter ignores the credit     "operation frame dropped for lack of room"    1,335             ``model_link_beyond_credit``
l9     The transmitter charges only the       same error                                    1,424             ``model_link_credit_in_flight``
       frame it sends against the credit,
       not those sent before it
l10    The received number counts the frame   "operation reported received that the         48                ``model_link_received_early``
       at the head of the receive queue       receiver never took"
       before it is taken
l11    The credit of a report lags the        "operation frame dropped for lack of room"    7,580             ``model_link_stale_credit``
       reservation of an accepted frame
l12    The time-out resends from the oldest   "operation reported received sent again"      2,455             ``model_link_received_resent``
       kept frame
l13    A received number beyond the send      same error                                    1,084             ``model_link_resend_past_report``
       pointer does not move it
l14    The transmitter reports an operation   "operation reported done that was never       108               ``model_link_received_not_done``
       done when it is reported received      executed"
l16    The credit counts a READ issued behind "operation frame dropped for lack of room"    16,637            none
       a WRITE's data as free at its issue
l17    The credit counts the operation        "operation frame dropped for lack of room"    14,186            ``model_link_read_past_held_write``,
       behind a WRITE held at AW as free at                                                                   ``model_link_held_write_pair``
       its issue
l18    A READ passes a held WRITE on its      "operation issued before an earlier           74,915            ``model_link_read_over_held_write``
       block                                  overlapping one of the other kind was
                                              executed"
l19    The credit counts a WRITE held behind  "operation frame dropped for lack of room"    17,272            ``model_link_held_write_pair``
       a passing WRITE as free
l2     Window equal to the modulus (4)        no error                                      4,616,014 in 61 s none
l6     The transmitter ignores the session    no error                                      3,711,477 in 49 s none
       of an acknowledge
l15    The time-out of a frame restarts at    not run                                       none              none
       each received number
====== ====================================== ============================================= ================= ===================================

In the l1 trace operation 0 is executed, its acknowledge is lost and the
link drops. Without the announce's count, the transmitter reports it
failed although it ran. In the l4 trace operation 3 is sent in session 1
and stays in the queue through a drop, behind a leftover confirm of session
1. The transmitter reports it failed when session 2 is announced, and the
receiver takes the confirm and then the frame and executes the operation.

In the l8 and l9 traces the transmitter sends operations 0, 1 and 2 (5
units) on a credit of 3. The receiver takes the first two and fills its
buffer, and operation 2 arrives with no room. In the l11 trace the receiver
takes operations 0 and 1 (3 units), and its report carries received number 2
with the credit of 3 from before the reservation. The transmitter counts
nothing in flight and sends operation 2, which finds no room. In the l10
trace the report says received while operation 0 is still in the queue, so
a loss of that frame would leave the transmitter waiting for an operation
that its timer no longer covers. In the l12 trace operation 0 is taken,
issued and reported received, and the time-out sends it again. In the l13
trace the time-out fires while the first copy of operation 0 is on its
way, and the report of that copy arrives before the second copy is sent.
In the l16 trace the receiver takes WRITE 0 and READ 1 (3 units), issues
the WRITE and, while its data passes, the READ. Its report carries a credit
of 1 where 0 is free in sequence order, so the transmitter sends READ 2,
which finds no room. In the l17 trace the receiver takes WRITEs 0 and 1 and
holds both at AW. Its report counts WRITE 1 as free, and READ 2 finds no
room. The l19 trace is the same with WRITE 0 passing its data. In the l18
trace operation 0 runs, WRITE 1 is held at AW, READ 2 beside it is issued,
and READ 3, on WRITE 1's block, is issued past it. Run l16 has no case of its own, and the tests that
cover the rule are named in the design review table under R2-3.

Run l2 passes at the committed buffer of 3 units, because the credit keeps
at most three frames beyond the received number, fewer than the modulus.
Run l2b raises the buffer to 6 units so that four frames fit. A time-out
then sends operation 0 again while the receiver expects sequence number 0
of the next lap. The receiver takes it as a new frame, and since the
transmitter counted that copy as one already charged, it finds no room.
With more room it would execute twice, which is the l2 error of the model
without credit.

Run l4 with the session still checked on confirms passes, because frames
keep their order and an operation frame of an old session cannot follow the
confirm of a new one. Run l15 was not run, because a time-out in this model
can fire in any state, so a timer that restarts later reaches no state that
the committed model does not. The rule bounds how late a lost frame is sent
again, which the replay budget of the specification and the top-level tests
cover.

4.6 Decisions
-------------

The RTL must follow these rules:

1. At most modulus minus one operations are unacknowledged, and the credit
   admits fewer frames beyond the received number than the modulus (l2,
   l2b).
2. The receiver acknowledges an operation only after executing it (l7), and
   the transmitter keeps an operation reported received in its replay buffer
   until it is acknowledged or settled by an announce (l14).
3. At a drop the receiver discards its receive buffer and every operation it
   has accepted and not executed (l3). The transmitter sends nothing from
   its replay buffer again, and empties it when the announce settles it.
4. The announce carries the new session, the last session the receiver
   started and the sequence number after its last executed operation in
   that session. The transmitter reports the first operations of its replay
   buffer up to that number as done and the rest as failed (l1), whatever
   the received number was.
5. The receiver drops every frame whose session is not its current one
   (l4). The transmitter ignores acknowledges while the link is down, and
   with frames in order that makes its own session check redundant (l6);
   it is kept.
6. The transmitter adopts only a session newer than its own, and sends
   operations only after the first acknowledge of the new session. The
   receiver resets its sequence only when the confirm arrives, so an
   announce repeated across a second drop still counts the right session.
7. The model gives every session its own number. The session field in the
   frame must not wrap while a frame of an older session can still be in a
   queue, which holds when the receive path is cleared at link return.
8. The received number moves only when a frame is in the receive buffer
   (l10), and the credit and the received number of a report are taken
   together, with the space of every frame before that number reserved
   (l11).
9. The transmitter sends a frame only when the frames from the latest
   received number up to that frame, that frame included, fit the latest
   credit (l8, l9). At a new session it starts with the whole buffer as
   credit.
10. The transmitter's time-out resends only from the first frame that the
    received number does not cover (l12), and a received number that passes
    the next frame to be sent moves the send pointer past it (l13).
11. The receiver may issue operations while a WRITE's data passes, but frees
    receive buffer space in sequence order only. An operation issued behind
    a WRITE whose last beat has not passed keeps its space, and the credit
    counts it as used, until that beat (l16).
12. A WRITE that waits at AW holds no later operation back. WRITEs wait in
    order and each is offered only after the last beat of the one before
    it. A waiting WRITE counts among the operations in execution, a READ on
    its range waits for its execution (l18), and every operation behind it
    keeps its space until its last beat, a second WRITE included (l17,
    l19).

5 Counterexample cases
======================

5.1 Levels
----------

Each case runs at the lowest level that can drive its events in the order
of the counterexample. ``make tb-models`` runs the twenty-nine cases, each on
the bench that its ``level:`` line names, and fails unless every one
passes. The top level drives the pins and makes a hold inside the
subsystem with a Verilator force on the input ports of the two units
concerned, so the order of events stays that of the counterexample. The
link cases run on link 0 with the testbench's RGMII peer. Their hold of
execute forces low the AR and AW ready seen by the link and the AR and AW
valid seen by the subsystem, at the boundary of port 0, and a link drop
stops the peer's receive clock until the port is decoupled and drained. Where
two events must fall in one core cycle, the case runs on the unit case
bench of the block, which drives the block's inputs directly and checks
that the events met in the cycle the case names.

The cases, their levels and the way their events are made are given in the
following table.

=================================== ============= ================================================
Case                                Level         Event made by
=================================== ============= ================================================
``model_fence``                     top           DRAM commands of both channels held from the
                                                  write's chunk until after ``inv_start``
``model_held_translation``          top           port 1 ``ck_ready`` and crossbar ``ck_valid``
                                                  held from the cycle after the first chunk
``model_held_walk_result``          top           walker ``wr_ready`` and L2 ``wr_valid`` held
                                                  from the level 3 descriptor read
``model_host_write_before_inv``     top           DRAM commands held from the crossbar's
                                                  acceptance of the host write, with the table
                                                  write and invalidate-all sent back to back
``model_lookup_while_busy``         top           none, pins only
``model_marked_walk_fill``          top           descriptor return of the level 3 read kept by
                                                  the bench and shown to the walker on release
``model_walks_during_inv``          top           none, pins only
``model_utlb_inv_compare``          unit port     ``inv_start`` driven in the compare cycle
``model_utlb_fill_compare``         unit port     L2 result driven so that its fill lands in the
                                                  compare cycle, on the entry of page 2
``model_utlb_hit_inv_cycle``        unit port     ``inv_start`` driven in the encode cycle
``model_result_at_inv_start``       unit port     result with status OK and ``inv_start`` driven
                                                  in one cycle
``model_retry_livelock``            unit port     RETRY answers driven while ``inv_busy`` is high
``model_l2_fill_collision``         unit l2tlb    lookup sent so that its set read meets the
                                                  fill's write of the set
``model_l2_lookup_marking``         unit l2tlb    ``inv_start`` driven while the lookup is in
                                                  stage 1
``model_link_ack_before_execute``   top           AR and AW of port 0 held at the subsystem
                                                  boundary from before the send to the release
``model_link_lost_ack_drop``        top           every FPGA frame lost at the peer from before
                                                  the send, then the receive clock stopped
``model_link_old_session_frame``    top           first frame kept off the wire by the peer,
                                                  receive clock stopped, and the frame sent with
                                                  its old session after the return
``model_link_unfinished_op``        top           AR and AW of port 0 held from before the send,
                                                  receive clock stopped during the hold
``model_link_window``               top           every FPGA frame lost at the peer until after
                                                  its replay timeout, peer window set to three
                                                  frames with a fourth operation queued
``model_link_beyond_credit``        top           peer set to ignore the credit with a 16 KB
                                                  window, AR and AW of port 0 held while eight
                                                  1 KB WRITEs arrive
``model_link_credit_in_flight``     top           peer window of 16 KB, AR and AW of port 0
                                                  held while seven 1 KB WRITEs arrive and an
                                                  eighth is queued
``model_link_received_early``       top           first frame sent by the peer with a bad FCS
``model_link_stale_credit``         top           AR and AW of port 0 held while three 1 KB
                                                  WRITEs arrive
``model_link_received_resent``      top           AR and AW of port 0 held for longer than the
                                                  replay timeout
``model_link_resend_past_report``   top           AR and AW of port 0 held and every FPGA frame
                                                  lost at the peer until its time-out has begun
                                                  to resend three 1 KB WRITEs
``model_link_received_not_done``    top           AR and AW of port 0 held from before the send,
                                                  receive clock stopped during the hold
``model_link_read_past_held_write`` top           AW of port 0 held from before the send of a
                                                  WRITE and a READ beside it
``model_link_held_write_pair``      top           AW of port 0 held from before the send of two
                                                  WRITEs and a READ beside them
``model_link_read_over_held_write`` top           AW of port 0 held from before the send of a
                                                  WRITE, a READ beside it and a READ over it
=================================== ============= ================================================

The port bench drives the result of ``model_result_at_inv_start`` with
status OK, as if the L2 had not turned it into RETRY, so the port's own rule
is what the case checks. In ``model_retry_livelock`` the bench stands in
for the rest of the subsystem: every lookup open at ``inv_start`` or sent
while ``inv_busy`` is high is a marked walk that answers RETRY, and
completion comes once none is open. A port that looked up again on RETRY
would hold the invalidation open, which is the livelock of the pipeline
model's second draft.

Session numbers in a link case count from the session open when the first
operation is sent, so case session 0 or 1 is the FPGA's session 1 and the
next is its session 2. Frames from the FPGA are recorded at the peer's
receive pins, including those that the peer loses on purpose. The peer
settles its operations from the SYNC report, as the Barbet Interface
Specification, section 10.5, requires of it. The traffic tests leave this
off and fail every sent operation at a SYNC.

The sequence number of the link is 16 bits wide, so the aliasing of the l2
trace cannot occur in a case of three operations. ``model_link_window``
therefore checks the two parts of the rule that can be seen at this size.
The replayed frames must be dropped as duplicates, and the peer, with its
window set to the model's modulus less one, must hold back a fourth
operation until an acknowledge arrives. The second part checks the
testbench's peer, not the RTL.

The cases of the credit use 1 KB WRITEs, which take 130 words of the
1,024-word receive buffer, where a model unit stands for one operation's
size. With port 0 held, seven of them leave a credit of 114 words, and an
eighth does not fit. A 64-byte WRITE takes 10 words and leaves 1,014. The
peer's 16 KB window holds twice the buffer, so only the credit keeps the
eighth back. The two cases that need a full buffer still set the window to
16 KB with a ``peer window`` step, so that they do not rest on the
testbench's default. The cases
``model_link_credit_in_flight`` and ``model_link_resend_past_report`` check
the testbench's peer as well as the RTL. ``model_link_stale_credit`` reads
each report about 1 us after the frame it counts was accepted, so a credit
that lags the reservation by a few cycles would pass it. The order of the
two within a cycle is left to the framing unit bench.

5.2 Results
-----------

The results of ``make tb-models`` are given in the following table.

=================================== ============= ==============================================
Case                                Level         Result
=================================== ============= ==============================================
``model_fence``                     top           pass
``model_held_translation``          top           pass, chunk 0 old frame, chunk 1 new frame
``model_held_walk_result``          top           pass
``model_host_write_before_inv``     top           pass
``model_lookup_while_busy``         top           pass
``model_marked_walk_fill``          top           pass
``model_walks_during_inv``          top           pass
``model_utlb_inv_compare``          unit port     pass
``model_utlb_fill_compare``         unit port     pass
``model_utlb_hit_inv_cycle``        unit port     pass
``model_result_at_inv_start``       unit port     pass
``model_retry_livelock``            unit port     pass
``model_l2_fill_collision``         unit l2tlb    pass
``model_l2_lookup_marking``         unit l2tlb    pass
``model_link_ack_before_execute``   top           pass, no FPGA frame in 10 us of the hold,
                                                  first acknowledge of 1 after the B response
``model_link_lost_ack_drop``        top           pass, SYNC reports session 1 with 1 executed
                                                  and 1 issued, operation 0 settled as done
``model_link_old_session_frame``    top           pass, DROPPED_FRAMES rose by 1, session 2
                                                  stayed open, operation 0 never executed
``model_link_unfinished_op``        top           pass, SYNC reports session 1 with 0 executed
                                                  and 0 issued, operation 0 failed
``model_link_window``               top           pass, the three replays dropped and
                                                  acknowledged with 3, the fourth operation
                                                  sent after the first acknowledge
``model_link_beyond_credit``        top           pass
``model_link_credit_in_flight``     top           pass
``model_link_received_early``       top           pass
``model_link_stale_credit``         top           pass
``model_link_received_resent``      top           pass
``model_link_resend_past_report``   top           pass
``model_link_received_not_done``    top           pass
``model_link_read_past_held_write`` top           pass, op 1 issued during the AW hold, credit
                                                  1,012 at received number 2
``model_link_held_write_pair``      top           pass, op 2 issued while ops 0 and 1 were held,
                                                  credit 1,002 at received number 3
``model_link_read_over_held_write`` top           pass, op 4 issued during the hold, op 1 issued
                                                  100 ns after op 0's B response
=================================== ============= ==============================================

``make tb-models-planted`` shows that the checks fail. It runs three case
files with one planted error each (an expected frame that was never mapped,
the old frame where the held chunk must use the new one, and the marked
walk case without its DRAM hold) and the unit cases with a bench plant that
moves the same-cycle event one cycle later, expects the wrong frame, or
hides ``inv_busy`` from the port's lookup stage. Each of the ten runs fails.
With ``inv_busy`` hidden, the retry case reproduces the livelock: the
invalidation does not complete within 3,000 cycles.

Thirteen more runs plant an error in a link case, and each fails on the checks
given in the following table. Three further case files break the case
format itself (a step of too many words, a line too long and a file of too
many lines), and each fails its bench on loading.

=================================== ========================== =================================================
Case                                Plant                      Checks that fail
=================================== ========================== =================================================
``model_link_ack_before_execute``   ``+plant=exec_late``       no acknowledge before execution, with the B
                                                               response recorded 20 us late
``model_link_lost_ack_drop``        ``+plant=nosettle``        peer operation done, with the peer not settling
                                                               from the SYNC report (the l1 relaxation)
``model_link_unfinished_op``        planted case file          announce fields (1 executed where 0 is
                                                               expected), peer operation failed and never
                                                               executed, with the hold released before the drop
``model_link_old_session_frame``    ``+plant=session``         frame dropped and never executed, with the held
                                                               frame sent again in the open session
``model_link_window``               ``+plant=window``          no frame with sequence number 3 before an
                                                               acknowledge, with the peer window at four frames
``model_link_window``               ``+plant=alias``           replay dropped and executed once, with the
                                                               replay carrying the sequence number that the
                                                               FPGA expects next, and the window check, since
                                                               that frame has sequence number 3
``model_link_beyond_credit``        ``+plant=credit_kept``     frame dropped for lack of room, with the peer
                                                               keeping to the credit
``model_link_credit_in_flight``     ``+plant=credit_ignore``   no frame sent before the credit allows it, with
                                                               the peer ignoring the credit
``model_link_received_resent``      ``+plant=resend``          no resend of a frame reported received, with the
                                                               peer resending it
``model_link_stale_credit``         planted case file          credit carried at the received number, with a
                                                               stale credit of 894 expected
``model_link_read_past_held_write`` planted case file          credit carried at the received number, with the
                                                               credit of a READ freed at its AR (1,014)
                                                               expected
``model_link_held_write_pair``      planted case file          credit carried at the received number, with the
                                                               second WRITE counted free (1,012) expected
``model_link_read_over_held_write`` ``+plant=issue_early``     READ over the held WRITE issued after its B
                                                               response, with the AR recorded 20 us early
=================================== ========================== =================================================
