-- ----------------------------------------------------------------------------
-- translation.m  Translation protocol at message level
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

-- WALKS equals MSHRS, so no MSHR is ever held back for a slot. A smaller
-- count only delays walk starts, which the free rule order already covers,
-- so the design's six walks behave as a subset of these runs.
const
  PORTS         : 2;
  PAGES         : 2;
  MSHRS         : 2;
  WALKS         : 2;
  RESULT_SLOTS  : 1;
  CHUNKS        : 2;
  HOST_WRITES   : 1;
  INVALIDATIONS : 2;

type
  Port       : scalarset(PORTS);
  Page       : scalarset(PAGES);
  Mshr       : scalarset(MSHRS);
  ResultSlot : scalarset(RESULT_SLOTS);
  Version    : 0..HOST_WRITES;
  ChunkCount : 1..CHUNKS;

  Status    : enum { Ok, Retry };
  InvKind   : enum { InvPage, InvAll };
  PortState : enum { Idle, Translate, Lookup, Hold };
  MshrState : enum { Free, Queued, Reading, Returned };
  HostWrite : enum { NoWrite, WriteSent, WriteLanded };

  -- Stale is a checker bit, set on every translation of a covered page that
  -- exists when an invalidation starts. No unit reads it.
  Translation: record
    version : Version;
    stale   : boolean;
  end;

  Entry: record
    valid : boolean;
    t     : Translation;
  end;

  PortRecord: record
    state : PortState;
    page  : Page;
    t     : Translation;
    left  : ChunkCount;
  end;

  Chunk: record
    valid : boolean;
    page  : Page;
    t     : Translation;
    fence : boolean;
  end;

  LookupMessage: record
    valid  : boolean;
    page   : Page;
    marked : boolean;
  end;

  MissMessage: record
    valid : boolean;
    page  : Page;
  end;

  MshrRecord: record
    state   : MshrState;
    page    : Page;
    ports   : array [Port] of boolean;
    marked  : boolean;
    stale   : boolean;
    version : Version;
  end;

  WalkResult: record
    valid  : boolean;
    page   : Page;
    ports  : array [Port] of boolean;
    status : Status;
    fill   : boolean;
    t      : Translation;
  end;

  PortResult: record
    valid  : boolean;
    page   : Page;
    status : Status;
    t      : Translation;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  port       : array [Port] of PortRecord;
  utlb       : array [Port] of array [Page] of Entry;
  chunk      : array [Port] of Chunk;
  lookup     : array [Port] of LookupMessage;
  miss       : array [Port] of MissMessage;
  result     : array [Port] of PortResult;
  l2         : array [Page] of Entry;
  mshr       : array [Mshr] of MshrRecord;
  walkResult : array [ResultSlot] of WalkResult;

  -- descriptor versions in DRAM and as the host has written them
  memory        : array [Page] of Version;
  written       : array [Page] of Version;
  hostWrite     : array [Page] of HostWrite;
  writesLeft    : 0..HOST_WRITES;
  invalidations : 0..INVALIDATIONS;

  invBusy       : boolean;
  invCovered    : array [Page] of boolean;
  invVersion    : array [Page] of Version;
  scanPending   : array [Page] of boolean;

  -- oldest descriptor an access may use, raised at invalidation completion
  floorVersion : array [Page] of Version;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure ClearPort(p: Port);
begin
  port[p].state := Idle;
  undefine port[p].page;
  undefine port[p].t;
  undefine port[p].left;
end;

procedure ClearEntry(var e: Entry);
begin
  e.valid := false;
  undefine e.t;
end;

procedure ClearMshr(m: Mshr);
begin
  mshr[m].state := Free;
  undefine mshr[m].page;
  undefine mshr[m].ports;
  undefine mshr[m].marked;
  undefine mshr[m].stale;
  undefine mshr[m].version;
end;

procedure ClearWalkResult(w: ResultSlot);
begin
  walkResult[w].valid := false;
  undefine walkResult[w].page;
  undefine walkResult[w].ports;
  undefine walkResult[w].status;
  undefine walkResult[w].fill;
  undefine walkResult[w].t;
end;

procedure ClearResult(p: Port);
begin
  result[p].valid := false;
  undefine result[p].page;
  undefine result[p].status;
  undefine result[p].t;
end;

procedure ClearLookup(p: Port);
begin
  lookup[p].valid := false;
  undefine lookup[p].page;
  undefine lookup[p].marked;
end;

procedure ClearMiss(p: Port);
begin
  miss[p].valid := false;
  undefine miss[p].page;
end;

procedure ClearChunk(p: Port);
begin
  chunk[p].valid := false;
  undefine chunk[p].page;
  undefine chunk[p].t;
  undefine chunk[p].fence;
end;

function Current(t: Translation; q: Page): boolean;
begin
  return t.version >= floorVersion[q] & (invBusy | !t.stale);
end;

function Walking(): 0..MSHRS;
var n: 0..MSHRS;
begin
  n := 0;
  for m: Mshr do
    if mshr[m].state = Reading | mshr[m].state = Returned then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- places where the answer to a port's lookup can be
function Pending(p: Port): 0..8;
var n: 0..8;
begin
  n := 0;
  if lookup[p].valid then n := n + 1; endif;
  if miss[p].valid then n := n + 1; endif;
  if result[p].valid then n := n + 1; endif;
  for m: Mshr do
    if mshr[m].state != Free then
      if mshr[m].ports[p] then n := n + 1; endif;
    endif;
  endfor;
  for w: ResultSlot do
    if walkResult[w].valid then
      if walkResult[w].ports[p] then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- ============================================================================
-- Invalidation start
-- ============================================================================

procedure MarkStale();
begin
  for q: Page do
    if invCovered[q] then
      if l2[q].valid then l2[q].t.stale := true; endif;
      for p: Port do
        if utlb[p][q].valid then utlb[p][q].t.stale := true; endif;
      endfor;
    endif;
  endfor;
  for p: Port do
    if port[p].state = Hold then
      if invCovered[port[p].page] then port[p].t.stale := true; endif;
    endif;
    if chunk[p].valid then
      if invCovered[chunk[p].page] then chunk[p].t.stale := true; endif;
    endif;
    if result[p].valid then
      if invCovered[result[p].page] & result[p].status = Ok then
        result[p].t.stale := true;
      endif;
    endif;
  endfor;
  for m: Mshr do
    if mshr[m].state != Free then
      if invCovered[mshr[m].page] then mshr[m].stale := true; endif;
    endif;
  endfor;
  for w: ResultSlot do
    if walkResult[w].valid then
      if invCovered[walkResult[w].page] & walkResult[w].status = Ok then
        walkResult[w].t.stale := true;
      endif;
    endif;
  endfor;
end;

procedure StartInvalidation(kind: InvKind; target: Page);
begin
  invalidations := invalidations + 1;
  invBusy := true;
  for q: Page do
    invCovered[q] := kind = InvAll | q = target;
    invVersion[q] := written[q];
    scanPending[q] := true;
  endfor;
  MarkStale();

  -- micro-TLBs and held translations
  for p: Port do
    for q: Page do
      if invCovered[q] then ClearEntry(utlb[p][q]); endif;
    endfor;
    if port[p].state = Hold then
      port[p].state := Translate;
      undefine port[p].t;
      undefine port[p].left;
    endif;
  endfor;

  -- lookups in the L2 pipeline
  for p: Port do
    if lookup[p].valid then lookup[p].marked := true; endif;
  endfor;

  -- L2 results on the way to the ports
  for p: Port do
    if result[p].valid then
      result[p].status := Retry;
      undefine result[p].t;
    endif;
  endfor;

  -- walks, MSHRs and walk results
  for m: Mshr do
    if mshr[m].state != Free then mshr[m].marked := true; endif;
  endfor;
  for w: ResultSlot do
    if walkResult[w].valid then
      walkResult[w].status := Retry;
      walkResult[w].fill := false;
      undefine walkResult[w].t;
    endif;
  endfor;

  -- crossbar fence
  cover "invalidation starts with a chunk in flight"
    exists p: Port do chunk[p].valid end;
  for p: Port do
    if chunk[p].valid then chunk[p].fence := true; endif;
  endfor;
end;

-- ============================================================================
-- Ports
-- ============================================================================

ruleset p: Port do

  ruleset q: Page do
    rule "port accepts a request"
      port[p].state = Idle
    ==>
    begin
      port[p].state := Translate;
      port[p].page := q;
    end;
  end;

  rule "port hits in its micro-TLB"
    port[p].state = Translate & utlb[p][port[p].page].valid
  ==>
  begin
    port[p].t := utlb[p][port[p].page].t;
    port[p].left := CHUNKS;
    port[p].state := Hold;
  end;

  rule "port sends an L2 lookup"
    port[p].state = Translate & !utlb[p][port[p].page].valid & !invBusy
  ==>
  begin
    assert !lookup[p].valid "second lookup from one port";
    lookup[p].valid := true;
    lookup[p].page := port[p].page;
    lookup[p].marked := false;
    port[p].state := Lookup;
  end;

  rule "port takes a translation result"
    result[p].valid
  ==>
  begin
    if port[p].state != Lookup then
      error "result reaches a port that is not waiting";
    endif;
    if result[p].page != port[p].page then
      error "result for another page";
    endif;
    if result[p].status = Ok then
      utlb[p][port[p].page].valid := true;
      utlb[p][port[p].page].t := result[p].t;
      port[p].t := result[p].t;
      port[p].left := CHUNKS;
      port[p].state := Hold;
    else
      port[p].state := Translate;
    endif;
    ClearResult(p);
  end;

  rule "port issues a chunk"
    port[p].state = Hold & !chunk[p].valid
  ==>
  begin
    chunk[p].valid := true;
    chunk[p].page := port[p].page;
    chunk[p].t := port[p].t;
    chunk[p].fence := false;
    if port[p].left = 1 then
      ClearPort(p);
    else
      port[p].left := port[p].left - 1;
    endif;
  end;

  rule "chunk is done in DRAM"
    chunk[p].valid
  ==>
  begin
    ClearChunk(p);
  end;

end;

-- ============================================================================
-- L2 TLB
-- ============================================================================

ruleset p: Port do
  rule "L2 serves a lookup"
    lookup[p].valid
  ==>
  var q: Page;
      marked: boolean;
  begin
    q := lookup[p].page;
    marked := lookup[p].marked | (invBusy & exists s: Page do scanPending[s] end);
    if l2[q].valid then
      assert !result[p].valid "L2 result slot busy";
      result[p].valid := true;
      result[p].page := q;
      if marked then
        result[p].status := Retry;
      else
        result[p].status := Ok;
        result[p].t := l2[q].t;
      endif;
    else
      assert !miss[p].valid "miss slot busy";
      miss[p].valid := true;
      miss[p].page := q;
    endif;
    ClearLookup(p);
  end;
end;

ruleset q: Page do
  rule "L2 scan visits a set"
    invBusy & scanPending[q]
  ==>
  begin
    if invCovered[q] then ClearEntry(l2[q]); endif;
    scanPending[q] := false;
  end;

  rule "L2 evicts an entry"
    l2[q].valid
  ==>
  begin
    ClearEntry(l2[q]);
  end;
end;

ruleset w: ResultSlot do
  rule "L2 takes a walk result"
    walkResult[w].valid
  ==>
  var q: Page;
  begin
    q := walkResult[w].page;
    cover "marked walk answers RETRY" walkResult[w].status = Retry;
    if walkResult[w].fill & walkResult[w].status = Ok then
      l2[q].valid := true;
      l2[q].t := walkResult[w].t;
    endif;
    for p: Port do
      if walkResult[w].ports[p] then
        assert !result[p].valid "L2 result slot busy";
        result[p].valid := true;
        result[p].page := q;
        result[p].status := walkResult[w].status;
        if walkResult[w].status = Ok then
          result[p].t := walkResult[w].t;
        endif;
      endif;
    endfor;
    ClearWalkResult(w);
  end;
end;

-- ============================================================================
-- Walker
-- ============================================================================

ruleset p: Port do
  rule "walker takes a miss"
    miss[p].valid
  ==>
  var q: Page;
      done: boolean;
  begin
    q := miss[p].page;
    done := false;

    -- merge into the unmarked MSHR of the page
    for m: Mshr do
      if !done & mshr[m].state != Free then
        if mshr[m].page = q & !mshr[m].marked then
          cover "two ports wait on one walk" true;
          mshr[m].ports[p] := true;
          done := true;
        endif;
      endif;
    endfor;

    -- allocate
    for m: Mshr do
      if !done & mshr[m].state = Free then
        mshr[m].state := Queued;
        mshr[m].page := q;
        for r: Port do mshr[m].ports[r] := false; endfor;
        mshr[m].ports[p] := true;
        mshr[m].marked := invBusy;
        mshr[m].stale := false;
        done := true;
      endif;
    endfor;

    if !done then error "no MSHR for a miss"; endif;
    ClearMiss(p);
  end;
end;

ruleset m: Mshr do
  rule "walker starts a walk"
    mshr[m].state = Queued & Walking() < WALKS
  ==>
  begin
    mshr[m].state := Reading;
  end;

  rule "DRAM returns the descriptor"
    mshr[m].state = Reading
  ==>
  begin
    mshr[m].version := memory[mshr[m].page];
    mshr[m].state := Returned;
  end;

  ruleset w: ResultSlot do
    rule "walker sends the walk result"
      mshr[m].state = Returned & !walkResult[w].valid
    ==>
    begin
      walkResult[w].valid := true;
      walkResult[w].page := mshr[m].page;
      walkResult[w].ports := mshr[m].ports;
      if mshr[m].marked then
        walkResult[w].status := Retry;
        walkResult[w].fill := false;
      else
        walkResult[w].status := Ok;
        walkResult[w].fill := true;
        walkResult[w].t.version := mshr[m].version;
        walkResult[w].t.stale := mshr[m].stale;
      endif;
      ClearMshr(m);
    end;
  end;
end;

-- ============================================================================
-- Host
-- ============================================================================

ruleset q: Page do
  rule "host writes a descriptor"
    writesLeft > 0 & hostWrite[q] = NoWrite
  ==>
  begin
    writesLeft := writesLeft - 1;
    written[q] := written[q] + 1;
    hostWrite[q] := WriteSent;
  end;

  rule "host write lands in DRAM"
    hostWrite[q] = WriteSent
  ==>
  begin
    memory[q] := written[q];
    hostWrite[q] := WriteLanded;
  end;

  rule "host write reports done"
    hostWrite[q] = WriteLanded
  ==>
  begin
    hostWrite[q] := NoWrite;
  end;

  -- A register command takes effect only after the host's earlier memory
  -- writes report done.
  rule "host invalidates a page"
    invalidations < INVALIDATIONS & !invBusy
    & forall s: Page do hostWrite[s] = NoWrite end
  ==>
  begin
    StartInvalidation(InvPage, q);
  end;
end;

rule "host invalidates all"
  invalidations < INVALIDATIONS & !invBusy
  & forall s: Page do hostWrite[s] = NoWrite end
==>
var any: Page;
begin
  StartInvalidation(InvAll, any);
end;

rule "invalidation completes"
  invBusy
  & forall q: Page do !scanPending[q] end
  & forall m: Mshr do mshr[m].state = Free | !mshr[m].marked end
  & forall p: Port do !chunk[p].valid | !chunk[p].fence end
==>
begin
  cover "invalidation completes with a RETRY on its way"
    exists p: Port do result[p].valid & result[p].status = Retry end
    | exists w: ResultSlot do walkResult[w].valid & walkResult[w].status = Retry end;
  for q: Page do
    if invCovered[q] then
      floorVersion[q] := invVersion[q];
    endif;
  endfor;
  invBusy := false;
  undefine invCovered;
  undefine invVersion;
  undefine scanPending;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for p: Port do
    ClearPort(p);
    for q: Page do ClearEntry(utlb[p][q]); endfor;
    ClearChunk(p);
    ClearLookup(p);
    ClearMiss(p);
    ClearResult(p);
  endfor;
  for q: Page do
    ClearEntry(l2[q]);
    memory[q] := 0;
    written[q] := 0;
    hostWrite[q] := NoWrite;
    floorVersion[q] := 0;
  endfor;
  for m: Mshr do ClearMshr(m); endfor;
  for w: ResultSlot do ClearWalkResult(w); endfor;
  writesLeft := HOST_WRITES;
  invalidations := 0;
  invBusy := false;
  undefine invCovered;
  undefine invVersion;
  undefine scanPending;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no access uses a translation older than the last invalidation"
  forall p: Port do
    chunk[p].valid -> Current(chunk[p].t, chunk[p].page)
  end;

invariant "no TLB holds a translation older than the last invalidation"
  forall q: Page do
    (l2[q].valid -> Current(l2[q].t, q))
    & forall p: Port do utlb[p][q].valid -> Current(utlb[p][q].t, q) end
  end;

invariant "no port holds a translation older than the last invalidation"
  forall p: Port do
    port[p].state = Hold -> Current(port[p].t, port[p].page)
  end;

invariant "one unmarked MSHR per page"
  forall m: Mshr do forall n: Mshr do
    (m != n & mshr[m].state != Free & mshr[n].state != Free)
    -> (mshr[m].page != mshr[n].page | mshr[m].marked | mshr[n].marked)
  end end;

invariant "marked MSHRs exist only while an invalidation runs"
  forall m: Mshr do
    (mshr[m].state != Free & mshr[m].marked) -> invBusy
  end;

invariant "every waiting port has exactly one answer on the way"
  forall p: Port do
    Pending(p) = (port[p].state = Lookup ? 1 : 0)
  end;

liveness "every request is answered"
  forall p: Port do port[p].state = Idle end;

cover "two walks at once"
  Walking() = WALKS;
