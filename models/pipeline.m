-- ----------------------------------------------------------------------------
-- pipeline.m  Micro-TLB and L2 pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

-- One walk per request slot, two at once. The walker shows the L2 one result
-- at a time whatever its walk count, and a walk may take any number of cycles.
const
  TAGS    : 2;
  SLOTS   : 2;
  ENTRIES : 2;
  WAYS    : 2;

type
  -- A tag stands for one {context, virtual page}. Choice value 0 is no
  -- input and TAGS + 1 is invalidate-all.
  Tag        : 1..TAGS;
  TagChoice  : 0..TAGS + 1;
  Slot       : 0..SLOTS-1;
  SlotChoice : 0..SLOTS;
  Entry      : 0..ENTRIES-1;
  Way        : 0..WAYS-1;

  -- Owner is the tag the translation was walked for. Stale is a checker bit
  -- set on every translation of a covered tag that exists when an
  -- invalidation starts. No unit reads either.
  Content: record
    owner : Tag;
    stale : boolean;
  end;

  -- gen flips on every write of the entry, so the checker can tell whether
  -- an entry was written between compare and encode
  TlbEntry: record
    valid : boolean;
    tag   : Tag;
    data  : Content;
    gen   : boolean;
  end;

  SlotState : enum { Free, Compare, Encode, Park, Wait, Hold };
  Status    : enum { Ok, Retry };
  ScanState : enum { ScanIdle, ScanRead, ScanClear };

  SlotRecord: record
    state : SlotState;
    tag   : Tag;
    vec   : array [Entry] of boolean;
    gen   : array [Entry] of boolean;
    data  : Content;
  end;

  ReadWord: array [Way] of TlbEntry;

  LookupStage: record
    valid    : boolean;
    slot     : Slot;
    marked   : boolean;
    collided : boolean;
    word     : ReadWord;
  end;

  Walk: record
    valid  : boolean;
    tag    : Tag;
    marked : boolean;
    stale  : boolean;
  end;

  WalkResult: record
    valid  : boolean;
    slot   : Slot;
    tag    : Tag;
    fill   : boolean;
    status : Status;
    data   : Content;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  slot : array [Slot] of SlotRecord;
  utlb : array [Entry] of TlbEntry;

  l2           : array [Way] of TlbEntry;
  l2Victim     : Way;
  readStage    : LookupStage;
  compareStage : LookupStage;

  walk   : array [Slot] of Walk;
  result : WalkResult;

  invBusy     : boolean;
  invAll      : boolean;
  invTag      : Tag;
  scan        : ScanState;
  scanWord    : ReadWord;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure ClearSlot(s: Slot);
begin
  slot[s].state := Free;
  undefine slot[s].tag;
  undefine slot[s].vec;
  undefine slot[s].gen;
  undefine slot[s].data;
end;

procedure ClearStage(var stage: LookupStage);
begin
  stage.valid := false;
  undefine stage.slot;
  undefine stage.marked;
  undefine stage.collided;
  undefine stage.word;
end;

procedure ClearWalk(s: Slot);
begin
  walk[s].valid := false;
  undefine walk[s].tag;
  undefine walk[s].marked;
  undefine walk[s].stale;
end;

procedure ClearResult();
begin
  result.valid := false;
  undefine result.slot;
  undefine result.tag;
  undefine result.fill;
  undefine result.status;
  undefine result.data;
end;

procedure ClearWay(var e: TlbEntry);
begin
  e.valid := false;
  undefine e.tag;
  undefine e.data;
end;

function Covers(all: boolean; target: Tag; t: Tag): boolean;
begin
  return all | target = t;
end;

-- A read of the set in the cycle the write port writes it returns the tag
-- as it was and the translation as written, the worst mix of the two.
function ReadSet(before: ReadWord; after: ReadWord): ReadWord;
var word: ReadWord;
begin
  for w: Way do
    word[w] := before[w];
    if after[w].valid & before[w].valid then
      word[w].data := after[w].data;
    endif;
  endfor;
  return word;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- All reads below use the state at the start of the cycle and all writes
-- land at the clock edge at its end.
procedure Cycle(reqOn: boolean; reqTag: Tag;
                invOn: boolean; invAllIn: boolean; invTagIn: Tag;
                walkOn: boolean; walkSlot: Slot;
                victim: Entry);
var
  slotNow          : array [Slot] of SlotRecord;
  utlbNow          : array [Entry] of TlbEntry;
  l2Now            : ReadWord;
  l2Next           : ReadWord;
  l2Written        : boolean;
  portResult       : boolean;
  xrSlot           : Slot;
  xrStatus         : Status;
  xrData           : Content;
  utlbWrite        : array [Entry] of boolean;
  readUser         : enum { ReadNone, ReadScan, ReadReplay, ReadLookup };
  readWord         : ReadWord;
  nextReadStage    : LookupStage;
  nextCompareStage : LookupStage;
  lookupSent       : boolean;
  lookupSlot       : Slot;
  busyNow          : boolean;
  scanLive         : boolean;
  hitWay           : Way;
  hitFound         : boolean;
  takeResult       : boolean;
  freeSlot         : boolean;
  newSlot          : Slot;
  hitEntry         : Entry;
  hitLive          : boolean;
begin
  slotNow := slot;
  utlbNow := utlb;
  l2Now := l2;
  l2Next := l2;
  l2Written := false;
  portResult := false;
  undefine xrSlot;
  undefine xrStatus;
  undefine xrData;
  for e: Entry do utlbWrite[e] := false; endfor;
  busyNow := invBusy | invOn;
  scanLive := scan != ScanIdle;
  ClearStage(nextReadStage);
  ClearStage(nextCompareStage);

  -- --------------------------------------------------------------------------
  -- L2 write port: scan clear first, then a walk result
  -- --------------------------------------------------------------------------

  if scan = ScanClear then
    for w: Way do
      if scanWord[w].valid then
        if Covers(invAll, invTag, scanWord[w].tag) then
          ClearWay(l2Next[w]);
          l2Written := true;
        endif;
      endif;
    endfor;
  endif;

  -- compare stage answers the port
  if compareStage.valid & !compareStage.collided then
    hitFound := false;
    for w: Way do
      if !hitFound & compareStage.word[w].valid then
        if compareStage.word[w].tag = slotNow[compareStage.slot].tag then
          hitFound := true;
          hitWay := w;
        endif;
      endif;
    endfor;
    if hitFound then
      portResult := true;
      xrSlot := compareStage.slot;
      if compareStage.marked | scanLive then
        cover "L2 hit answered RETRY after inv_start" true;
        xrStatus := Retry;
      else
        xrStatus := Ok;
        xrData := compareStage.word[hitWay].data;
      endif;
    else
      assert !walk[compareStage.slot].valid "second walk for one slot";
      walk[compareStage.slot].valid := true;
      walk[compareStage.slot].tag := slotNow[compareStage.slot].tag;
      walk[compareStage.slot].marked := busyNow;
      walk[compareStage.slot].stale := false;
    endif;
  endif;

  -- walk result, taken when the write port and the result bus are free
  takeResult := result.valid & scan != ScanClear & !portResult;
  if takeResult then
    if result.fill & result.status = Ok then
      l2Next[l2Victim].valid := true;
      l2Next[l2Victim].tag := result.tag;
      l2Next[l2Victim].data := result.data;
      l2Written := true;
      l2Victim := (l2Victim = WAYS - 1) ? 0 : l2Victim + 1;
    endif;
    portResult := true;
    xrSlot := result.slot;
    xrStatus := result.status;
    if result.status = Ok then xrData := result.data; endif;
    ClearResult();
  endif;

  -- --------------------------------------------------------------------------
  -- L2 read port: scan, then replay, then a new lookup
  -- --------------------------------------------------------------------------

  readWord := ReadSet(l2Now, l2Next);
  if scan = ScanRead then
    readUser := ReadScan;
  elsif compareStage.valid & compareStage.collided then
    readUser := ReadReplay;
  elsif readStage.valid then
    readUser := ReadLookup;
  else
    readUser := ReadNone;
  endif;

  if readUser = ReadReplay then
    cover "lookup replayed after reading the set being written" true;
    nextCompareStage := compareStage;
    nextCompareStage.collided := l2Written;
    nextCompareStage.word := readWord;
  elsif readUser = ReadLookup then
    nextCompareStage := readStage;
    nextCompareStage.collided := l2Written;
    nextCompareStage.word := readWord;
  elsif compareStage.valid & compareStage.collided then
    nextCompareStage := compareStage;
  endif;

  -- a lookup that did not read stays in the first stage
  if readStage.valid & readUser != ReadLookup then
    nextReadStage := readStage;
  endif;

  -- --------------------------------------------------------------------------
  -- Port: encode, compare, lookups, results
  -- --------------------------------------------------------------------------

  -- micro-TLB invalidation at the edge
  if invOn then
    for e: Entry do
      if utlbNow[e].valid then
        if Covers(invAllIn, invTagIn, utlbNow[e].tag) then
          utlbWrite[e] := true;
          ClearWay(utlb[e]);
        endif;
      endif;
    endfor;
  endif;

  -- chunk issue from a held translation
  for s: Slot do
    if slotNow[s].state = Hold then
      if slotNow[s].data.stale then
        error "access issued with a translation the last invalidation removed";
      endif;
      ClearSlot(s);
    endif;
  endfor;

  -- encode stage; a hit in the cycle of inv_start is dropped like a held
  -- translation
  for s: Slot do
    if slotNow[s].state = Encode then
      hitLive := false;
      for e: Entry do
        if !hitLive & slotNow[s].vec[e] then
          hitLive := true;
          hitEntry := e;
        endif;
      endfor;
      if hitLive then
        cover "micro-TLB hit dropped in the cycle of inv_start" invOn;
        if !utlbNow[hitEntry].valid then
          error "micro-TLB hit answered from an entry removed after the compare";
        endif;
        if utlbNow[hitEntry].data.owner != slotNow[s].tag then
          error "micro-TLB hit answered with another context or page";
        endif;
        if utlbNow[hitEntry].gen != slotNow[s].gen[hitEntry] then
          error "micro-TLB hit answered with contents written after the compare";
        endif;
        undefine slot[s].vec;
        undefine slot[s].gen;
        if invOn then
          slot[s].state := Park;
        else
          slot[s].state := Hold;
          slot[s].data := utlbNow[hitEntry].data;
        endif;
      else
        slot[s].state := Park;
        undefine slot[s].vec;
        undefine slot[s].gen;
      endif;
    endif;
  endfor;

  -- result bus to the port; a result in the cycle of inv_start counts as RETRY
  if portResult then
    if slotNow[xrSlot].state != Wait then
      error "result reaches a slot that is not waiting";
    endif;
    cover "result in the cycle of inv_start taken as RETRY" xrStatus = Ok & invOn;
    if xrStatus = Ok & !invOn then
      if xrData.owner != slotNow[xrSlot].tag then
        error "L2 hit answered with another context or page";
      endif;
      utlbWrite[victim] := true;
      utlb[victim].valid := true;
      utlb[victim].tag := slotNow[xrSlot].tag;
      utlb[victim].data := xrData;
      utlb[victim].gen := !utlbNow[victim].gen;
      slot[xrSlot].state := Hold;
      slot[xrSlot].data := xrData;
    else
      slot[xrSlot].state := Park;
    endif;
  endif;

  -- compare stage, with the bits of entries written at this edge cleared
  for s: Slot do
    if slotNow[s].state = Compare then
      for e: Entry do
        cover "micro-TLB write clears a matching compare bit"
          utlbWrite[e] & utlbNow[e].valid & utlbNow[e].tag = slotNow[s].tag;
        slot[s].vec[e] := utlbNow[e].valid & !utlbWrite[e];
        if slot[s].vec[e] then
          slot[s].vec[e] := utlbNow[e].tag = slotNow[s].tag;
        endif;
        slot[s].gen[e] := utlbNow[e].gen;
      endfor;
      slot[s].state := Encode;
    endif;
  endfor;

  -- one lookup per cycle into the L2, none while an invalidation runs
  lookupSent := false;
  if !busyNow & (!readStage.valid | readUser = ReadLookup) then
    for s: Slot do
      if !lookupSent & slotNow[s].state = Park then
        lookupSent := true;
        lookupSlot := s;
      endif;
    endfor;
  endif;
  if lookupSent then
    slot[lookupSlot].state := Wait;
    nextReadStage.valid := true;
    nextReadStage.slot := lookupSlot;
    nextReadStage.marked := false;
    nextReadStage.collided := false;
  endif;

  -- accept a request
  if reqOn then
    freeSlot := false;
    for s: Slot do
      if !freeSlot & slotNow[s].state = Free then
        freeSlot := true;
        newSlot := s;
      endif;
    endfor;
    if freeSlot then
      slot[newSlot].state := Compare;
      slot[newSlot].tag := reqTag;
    endif;
  endif;

  -- --------------------------------------------------------------------------
  -- Walker
  -- --------------------------------------------------------------------------

  if walkOn & walk[walkSlot].valid & !result.valid then
    result.valid := true;
    result.slot := walkSlot;
    result.tag := walk[walkSlot].tag;
    if walk[walkSlot].marked then
      result.fill := false;
      result.status := Retry;
    else
      result.fill := true;
      result.status := Ok;
      result.data.owner := walk[walkSlot].tag;
      result.data.stale := walk[walkSlot].stale;
    endif;
    ClearWalk(walkSlot);
  endif;

  -- --------------------------------------------------------------------------
  -- Scan sequence and invalidation state
  -- --------------------------------------------------------------------------

  if scan = ScanClear then
    scan := ScanIdle;
    undefine scanWord;
  elsif scan = ScanRead & !l2Written then
    scan := ScanClear;
    scanWord := readWord;
  endif;

  l2 := l2Next;
  readStage := nextReadStage;
  compareStage := nextCompareStage;

  if invBusy & scan = ScanIdle
     & (forall s: Slot do !walk[s].valid | !walk[s].marked end)
     & !(result.valid & result.status = Retry) then
    invBusy := false;
    undefine invAll;
    undefine invTag;
  endif;

  -- inv_start: mark everything in flight
  if invOn then
    invBusy := true;
    invAll := invAllIn;
    if invAllIn then undefine invTag; else invTag := invTagIn; endif;
    scan := ScanRead;

    for w: Way do
      if l2[w].valid then
        if Covers(invAllIn, invTagIn, l2[w].tag) then l2[w].data.stale := true; endif;
      endif;
    endfor;
    for e: Entry do
      if utlb[e].valid then
        if Covers(invAllIn, invTagIn, utlb[e].tag) then utlb[e].data.stale := true; endif;
      endif;
    endfor;
    for s: Slot do
      if slot[s].state = Hold then
        if Covers(invAllIn, invTagIn, slot[s].data.owner) then slot[s].data.stale := true; endif;
      endif;
    endfor;
    if compareStage.valid then
      compareStage.marked := true;
      for w: Way do
        if compareStage.word[w].valid then
          if Covers(invAllIn, invTagIn, compareStage.word[w].data.owner) then
            compareStage.word[w].data.stale := true;
          endif;
        endif;
      endfor;
    endif;
    if readStage.valid then readStage.marked := true; endif;
    for s: Slot do
      if walk[s].valid then
        walk[s].marked := true;
        if Covers(invAllIn, invTagIn, walk[s].tag) then walk[s].stale := true; endif;
      endif;
    endfor;
    if result.valid then
      if result.status = Ok then
        if Covers(invAllIn, invTagIn, result.data.owner) then result.data.stale := true; endif;
      endif;
      result.fill := false;
      result.status := Retry;
      undefine result.data;
    endif;
  endif;
end;

-- ============================================================================
-- Clock rule, one per choice of inputs
-- ============================================================================

ruleset request: TagChoice; invalidate: TagChoice; walkDone: SlotChoice;
        victim: Entry do
  rule "cycle"
    request <= TAGS
    & (invalidate = 0 | !invBusy)
    & (walkDone = 0 | (walk[walkDone - 1].valid & !result.valid))
  ==>
  var t: Tag;
      it: Tag;
  begin
    if request != 0 then t := request; endif;
    if invalidate != 0 & invalidate <= TAGS then it := invalidate; endif;
    Cycle(request != 0, t, invalidate != 0, invalidate = TAGS + 1, it,
          walkDone != 0, (walkDone = 0) ? 0 : walkDone - 1, victim);
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for s: Slot do ClearSlot(s); ClearWalk(s); endfor;
  for e: Entry do
    ClearWay(utlb[e]);
    utlb[e].gen := false;
  endfor;
  for w: Way do
    ClearWay(l2[w]);
    undefine l2[w].gen;
  endfor;
  l2Victim := 0;
  ClearStage(readStage);
  ClearStage(compareStage);
  ClearResult();
  invBusy := false;
  undefine invAll;
  undefine invTag;
  scan := ScanIdle;
  undefine scanWord;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no TLB entry survives the invalidation that covered it"
  !invBusy ->
  ((forall e: Entry do utlb[e].valid -> !utlb[e].data.stale end)
   & (forall w: Way do l2[w].valid -> !l2[w].data.stale end));

liveness "every request is answered"
  forall s: Slot do slot[s].state = Free end;
