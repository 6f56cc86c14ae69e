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
CI.

Every model checks safety invariants, a liveness property and a set of
cover statements. The liveness property of rumur requires that from every
reachable state a state satisfying it can be reached, so it finds deadlocks
and livelocks that no schedule can leave, but it assumes no fairness. A
cover statement that is never reached is an error, which shows that the
collisions the model exists for do happen in the explored space.

The results of the committed models under ``make model`` are given in the
following table. The times were observed on two threads of the shared build
machine and varied by a few seconds between runs.

========================= ========== ============ ========
Model                     States     Rules fired  Time
========================= ========== ============ ========
``translation.m``         1,216,704  6,285,049    69 s
``pipeline.m``            214,312    3,080,160    41 s
``link.m``                754,122    5,252,488    9 s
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
acknowledges that return. The transmitter is the far end, and the receiver
is the near end, which executes operations on its tenant port. Each
operation frame carries a session number and a sequence number. The
transmitter keeps unacknowledged operations in its replay buffer, sends
them in order, and after a time-out sends them again from the oldest. The
receiver takes only the frame with the next sequence number of its
current session, holds one operation until it is executed, and then
acknowledges it with the sequence number that follows. Acknowledges are
cumulative. The receiver also repeats its latest acknowledge at any time.

Frames travel in order, in a queue each way, and any frame can be lost or
fail its CRC, which is the same to the protocol. The link can drop at any
time while it is up. The receiver then discards its unfinished operation,
the transmitter stops sending, and frames already in the queues stay there.
When
the link returns, the receiver opens a new session and repeats an announce
that carries the new session number, the last session it started and the
sequence number after the last operation it executed in that session. The
transmitter accepts an announce only for a session newer than its own. It
reports the operations of its replay buffer up to that sequence number as
done and the rest as failed, empties the buffer, adopts the session, starts
its sequence at zero and repeats a confirm. The receiver starts the session when the
confirm arrives, and the transmitter sends operations after the first
acknowledge of the new session. Each end drops frames of other sessions.

4.2 Size
--------

The model's dimensions are listed in the following table.

=============================================== =======
Item                                            Value
=============================================== =======
Operations                                      5
Sequence number modulus                         4
Replay window                                   3
Link drops                                      2
Frames in flight, operation direction           3
Frames in flight, acknowledge direction         2
Session numbers                                 3
=============================================== =======

The smallest size at which the sequence wraps (4 operations, modulus 3,
window 2, two frames each way) has 56,259 states and passed in under 1 s.
The committed size was chosen because it still runs in seconds.

4.3 Properties
--------------

The checks are listed in the following table. They are errors raised in the
rules where the event happens, apart from the liveness property.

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
buffer
Every operation is reported done or failed: reachable from  liveness
every state, so no deadlock while the link is up
A lost acknowledge settled by an announce, a failure at a   covers
new session, a time-out replay, a frame of an older
session, a sequence number wrap
=========================================================== ==========

4.4 Left out
------------

The model leaves out the reply direction, which carries data and status
under the same rules, frame reordering, a corruption that the CRC misses,
the payload and the AXI side of the receiver, an operation that is partly
executed when the link drops, the 5 us silence and the 1 ms limit.

4.5 Runs with one rule relaxed
------------------------------

The runs are listed in the following table. The first row is the run kept
to show that the model fails on a bad rule.

====== ====================================== ============================================= =============== ==================================
Run    Rule relaxed                           Rumur report                                  States          Case
====== ====================================== ============================================= =============== ==================================
l1     The announce does not settle the       "operation reported failed that was           2,399           ``model_link_lost_ack_drop``
       replay buffer, all of it fails         executed"
l2     Window equal to the modulus (4)        "operation executed twice"                    136,192         ``model_link_window``
l3     The receiver keeps its unfinished      "operation executed after it was reported     2,001           ``model_link_unfinished_op``
       operation across a drop                failed"
l4     The receiver ignores the session of    same error                                    44,825          ``model_link_old_session_frame``
       an operation frame
l7     The receiver acknowledges on           "operation reported done that was never       43              ``model_link_ack_before_execute``
       acceptance, before execution           executed"
l6     The transmitter ignores the session    no error                                      754,122 in 11 s none
       of an acknowledge
====== ====================================== ============================================= =============== ==================================

In the l1 trace operation 0 is executed, its acknowledge is lost and the
link drops. Without the announce's count, the transmitter reports it
failed although it ran. In the l4 trace operation 0 is sent in session 1
and stays in the queue through a drop. The transmitter reports it failed
when session 2 is announced, and the receiver then takes a leftover confirm
and the frame of session 1 and executes the operation.

4.6 Decisions
-------------

The RTL must follow these rules:

1. At most modulus minus one operations are unacknowledged (l2).
2. The receiver acknowledges an operation only after executing it (l7).
3. At a drop the receiver discards every operation it has accepted and not
   executed (l3). The transmitter sends nothing from its replay buffer
   again, and empties it when the announce settles it.
4. The announce carries the new session, the last session the receiver
   started and the sequence number after its last executed operation in
   that session. The transmitter reports the first operations of its replay
   buffer up to that number as done and the rest as failed (l1).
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

5 Counterexample cases
======================

5.1 Levels
----------

Each case runs at the lowest level that can drive its events in the order
of the counterexample. ``make tb-models`` runs the nineteen cases, each on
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
=================================== ============= ==============================================

``make tb-models-planted`` shows that the checks fail. It runs three case
files with one planted error each (an expected frame that was never mapped,
the old frame where the held chunk must use the new one, and the marked
walk case without its DRAM hold) and the unit cases with a bench plant that
moves the same-cycle event one cycle later, expects the wrong frame, or
hides ``inv_busy`` from the port's lookup stage. Each of the ten runs fails.
With ``inv_busy`` hidden, the retry case reproduces the livelock: the
invalidation does not complete within 3,000 cycles.

Six more runs plant an error in a link case, and each fails on the checks
given in the following table.

=================================== ==================== =================================================
Case                                Plant                Checks that fail
=================================== ==================== =================================================
``model_link_ack_before_execute``   ``+plant=exec_late`` no acknowledge before execution, with the B
                                                         response recorded 20 us late
``model_link_lost_ack_drop``        ``+plant=nosettle``  peer operation done, with the peer not settling
                                                         from the SYNC report (the l1 relaxation)
``model_link_unfinished_op``        planted case file    announce fields (1 executed where 0 is
                                                         expected), peer operation failed and never
                                                         executed, with the hold released before the drop
``model_link_old_session_frame``    ``+plant=session``   frame dropped and never executed, with the held
                                                         frame sent again in the open session
``model_link_window``               ``+plant=window``    no frame with sequence number 3 before an
                                                         acknowledge, with the peer window at four frames
``model_link_window``               ``+plant=alias``     replay dropped and executed once, with the
                                                         replay carrying the sequence number that the
                                                         FPGA expects next, and the window check, since
                                                         that frame has sequence number 3
=================================== ==================== =================================================
