-- ----------------------------------------------------------------------------
-- link.m  RGMII link replay protocol at message level
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  OPS        : 5;
  MODULUS    : 4;
  WINDOW     : 3;
  DROPS      : 2;
  DATA_DEPTH : 2;
  ACK_DEPTH  : 2;
  CAPACITY   : 4;
  EXEC_DEPTH : 3;

type
  Op        : 0..OPS-1;
  OpCount   : 0..OPS;
  Seq       : 0..MODULUS-1;
  Session   : 0..DROPS;
  BufIndex  : 0..WINDOW-1;
  BufCount  : 0..WINDOW;
  DataIndex : 0..DATA_DEPTH-1;
  DataCount : 0..DATA_DEPTH;
  AckIndex  : 0..ACK_DEPTH-1;
  AckCount  : 0..ACK_DEPTH;
  Units     : 0..CAPACITY;
  RxIndex   : 0..CAPACITY-1;
  Cost      : 1..2;
  ExecIndex : 0..EXEC_DEPTH-1;
  ExecCount : 0..EXEC_DEPTH;

  OpStatus  : enum { Unsent, Outstanding, Done, Failed };
  SendState : enum { SendDown, SendConfirm, SendUp };
  DataKind  : enum { DataOp, DataConfirm };
  AckKind   : enum { AckNext, AckAnnounce };

  -- op is the operation carried, known to the checker only
  DataFrame: record
    kind    : DataKind;
    session : Session;
    seq     : Seq;
    op      : Op;
  end;

  -- An acknowledge carries the sequence number that follows the last
  -- operation the receiver executed, the one that follows the last
  -- operation it took into its receive buffer, and the free space of that
  -- buffer. An announce of a new session carries the executed number for
  -- the last session the receiver started, and that session in last.
  AckFrame: record
    kind     : AckKind;
    session  : Session;
    next     : Seq;
    received : Seq;
    credit   : Units;
    last     : Session;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  linkUp : boolean;
  drops  : 0..DROPS;

  -- transmitter (remote end)
  sendState   : SendState;
  sendSession : Session;
  replay      : array [BufIndex] of Op;
  replayCount : BufCount;
  base        : Seq;
  received    : BufCount;
  credit      : Units;
  sendPointer : BufCount;
  nextOp      : OpCount;

  -- receiver (tenant port end)
  recvSession : Session;
  started     : boolean;
  lastStarted : Session;
  expected    : Seq;
  executedSeq : Seq;
  rxBuffer    : array [RxIndex] of Op;
  rxCount     : Units;
  rxUsed      : Units;
  rxIssued    : Units;
  awCount     : ExecCount;
  writePassing : boolean;
  execQueue   : array [ExecIndex] of Op;
  execCount   : ExecCount;

  -- frames on the wire and in the buffers on either side of it
  dataFrames : array [DataIndex] of DataFrame;
  dataCount  : DataCount;
  ackFrames  : array [AckIndex] of AckFrame;
  ackCount   : AckCount;

  -- checker
  status       : array [Op] of OpStatus;
  executed     : array [Op] of boolean;
  taken        : array [Op] of boolean;
  reported     : array [Op] of boolean;
  lastExecuted : 0..OPS;

-- ============================================================================
-- Helpers
-- ============================================================================

function Add(s: Seq; n: 0..MODULUS): Seq;
begin
  return (s + n) % MODULUS;
end;

function Distance(first: Seq; last: Seq): 0..MODULUS-1;
begin
  return (last + MODULUS - first) % MODULUS;
end;

-- Operations 0 and 1 are WRITEs, which carry their data and take two
-- units. A READ takes one, so a small one can fit where a large one cannot.
function IsWrite(o: Op): boolean;
begin
  return o < 2;
end;

function Size(o: Op): Cost;
begin
  return (IsWrite(o) ? 2 : 1);
end;

-- Byte ranges are two disjoint blocks. READ 2 lies beside WRITE 1 and can
-- pass it once WRITE 0, on its block, has executed. READ 3 overlaps WRITE 1
-- and waits behind it, and READ 4 lies beside it.
function Block(o: Op): 0..1;
begin
  return (o = 1 | o = 3 ? 1 : 0);
end;

-- WRITEs in execution, and whether the one at queue index i is held at AW:
-- the first awCount WRITEs of the queue have had their AW handshake.
function WritesQueued(): ExecCount;
var n: ExecCount;
begin
  n := 0;
  for i: ExecIndex do
    if i < execCount & IsWrite(execQueue[i]) then n := n + 1; endif;
  endfor;
  return n;
end;

function Held(k: ExecIndex): boolean;
var n: ExecCount;
begin
  n := 0;
  for i: ExecIndex do
    if i < k & IsWrite(execQueue[i]) then n := n + 1; endif;
  endfor;
  return IsWrite(execQueue[k]) & n >= awCount;
end;

-- an earlier operation of the other kind on the same block, not executed
function Overlapped(o: Op): boolean;
begin
  for i: ExecIndex do
    if i < execCount & IsWrite(execQueue[i]) != IsWrite(o) & Block(execQueue[i]) = Block(o) then
      return true;
    endif;
  endfor;
  return false;
end;

-- space taken by frames sent and not yet reported received
function InFlight(): 0..2*WINDOW;
var total: 0..2*WINDOW;
begin
  total := 0;
  for i: BufIndex do
    if i >= received & i < sendPointer then total := total + Size(replay[i]); endif;
  endfor;
  return total;
end;

procedure DropData(k: DataIndex);
begin
  for i: DataIndex do
    if i >= k & i < dataCount - 1 then dataFrames[i] := dataFrames[i + 1]; endif;
  endfor;
  dataCount := dataCount - 1;
  undefine dataFrames[dataCount];
end;

procedure DropAck(k: AckIndex);
begin
  for i: AckIndex do
    if i >= k & i < ackCount - 1 then ackFrames[i] := ackFrames[i + 1]; endif;
  endfor;
  ackCount := ackCount - 1;
  undefine ackFrames[ackCount];
end;

procedure SendData(kind: DataKind; seq: Seq; op: Op);
begin
  if dataCount < DATA_DEPTH then
    dataFrames[dataCount].kind := kind;
    dataFrames[dataCount].session := sendSession;
    if kind = DataOp then
      dataFrames[dataCount].seq := seq;
      dataFrames[dataCount].op := op;
    endif;
    dataCount := dataCount + 1;
  endif;
end;

procedure SendAck(kind: AckKind; next: Seq);
begin
  if ackCount < ACK_DEPTH then
    ackFrames[ackCount].kind := kind;
    ackFrames[ackCount].session := recvSession;
    ackFrames[ackCount].next := next;
    if kind = AckAnnounce then
      ackFrames[ackCount].last := lastStarted;
    else
      ackFrames[ackCount].received := expected;
      ackFrames[ackCount].credit := CAPACITY - rxUsed;
    endif;
    ackCount := ackCount + 1;
  endif;
end;

-- The first n operations of the replay buffer were executed. The checker
-- flags of a retired operation are cleared, since no rule reads them again,
-- which keeps the state count down.
procedure Retire(n: BufCount; outcome: OpStatus);
begin
  for i: BufIndex do
    if i < n then
      if outcome = Done & !executed[replay[i]] then
        error "operation reported done that was never executed";
      endif;
      if outcome = Failed & executed[replay[i]] then
        error "operation reported failed that was executed";
      endif;
      status[replay[i]] := outcome;
      taken[replay[i]] := false;
      reported[replay[i]] := false;
    endif;
  endfor;
  for i: BufIndex do
    if i + n < replayCount then
      replay[i] := replay[i + n];
    endif;
  endfor;
  for i: BufIndex do
    if i >= replayCount - n then undefine replay[i]; endif;
  endfor;
  replayCount := replayCount - n;
  base := Add(base, n);
  if sendPointer >= n then
    sendPointer := sendPointer - n;
  else
    sendPointer := 0;
  endif;
  if received >= n then
    received := received - n;
  else
    received := 0;
  endif;
end;

-- ============================================================================
-- Transmitter
-- ============================================================================

rule "transmitter takes a new operation"
  sendState = SendUp & replayCount < WINDOW & nextOp < OPS
==>
begin
  replay[replayCount] := nextOp;
  replayCount := replayCount + 1;
  status[nextOp] := Outstanding;
  nextOp := nextOp + 1;
end;

-- The frames from the received number up to this one are charged against
-- the credit, because they may still reach the receive buffer.
rule "transmitter sends the next frame of the replay buffer"
  sendState = SendUp & sendPointer < replayCount & dataCount < DATA_DEPTH &
  InFlight() + Size(replay[sendPointer]) <= credit
==>
begin
  if reported[replay[sendPointer]] then
    error "operation reported received sent again";
  endif;
  SendData(DataOp, Add(base, sendPointer), replay[sendPointer]);
  sendPointer := sendPointer + 1;
end;

-- The timer covers only frames not yet reported received.
rule "transmitter times out and replays from the oldest frame not received"
  sendState = SendUp & sendPointer > received
==>
begin
  cover "replay after a timeout with the first frame still unacknowledged" true;
  cover "replay after a timeout behind a frame received and not executed" received > 0;
  sendPointer := received;
end;

rule "transmitter repeats its session confirm"
  sendState = SendConfirm & dataCount < DATA_DEPTH
==>
begin
  SendData(DataConfirm, 0, 0);
end;

rule "transmitter takes an acknowledge or announce"
  ackCount > 0
==>
var frame: AckFrame;
    n: 0..MODULUS-1;
    r: 0..MODULUS-1;
begin
  frame := ackFrames[0];
  DropAck(0);

  if frame.kind = AckAnnounce then
    if frame.session > sendSession then
      -- new session: settle every outstanding operation, then confirm
      if frame.last = sendSession then
        n := Distance(base, frame.next);
        if n > replayCount then
          error "announce counts more operations than were sent";
        endif;
        cover "announce settles an operation whose acknowledge was lost" n > 0;
        Retire(n, Done);
      endif;
      cover "operation reported failed at a new session" replayCount > 0;
      cover "operation reported received fails at a new session" received > 0;
      Retire(replayCount, Failed);
      sendSession := frame.session;
      base := 0;
      sendPointer := 0;
      received := 0;
      credit := CAPACITY;
      sendState := SendConfirm;
    endif;
  else
    if frame.session = sendSession & sendState != SendDown then
      if sendState = SendConfirm then sendState := SendUp; endif;
      n := Distance(base, frame.next);
      r := Distance(base, frame.received);
      if r > replayCount then
        error "received number beyond the replay buffer";
      endif;
      if n > r then
        error "acknowledge beyond the received number";
      endif;
      for i: BufIndex do
        if i < r then
          if !taken[replay[i]] then
            error "operation reported received that the receiver never took";
          endif;
          reported[replay[i]] := true;
        endif;
      endfor;
      if r < received then
        error "received number moved back";
      endif;
      cover "received report passes the next frame to resend" r > sendPointer;
      received := r;
      credit := frame.credit;
      if sendPointer < received then sendPointer := received; endif;
      cover "send held back by the credit"
        sendPointer < replayCount & InFlight() + Size(replay[sendPointer]) > credit;
      Retire(n, Done);
    endif;
  endif;
end;

-- ============================================================================
-- Receiver
-- ============================================================================

rule "receiver takes a frame"
  dataCount > 0
==>
var frame: DataFrame;
begin
  frame := dataFrames[0];
  DropData(0);

  cover "frame of an older session dropped" linkUp & frame.session != recvSession;
  if linkUp & frame.session = recvSession then
    if frame.kind = DataConfirm then
      if !started then
        started := true;
        lastStarted := recvSession;
        expected := 0;
        executedSeq := 0;
      endif;
    elsif started & frame.seq = expected then
      if rxUsed + Size(frame.op) > CAPACITY then
        error "operation frame dropped for lack of room";
      endif;
      cover "sequence number wraps" frame.seq = MODULUS - 1;
      cover "receive buffer filled by the frame" rxUsed + Size(frame.op) = CAPACITY;
      rxBuffer[rxCount] := frame.op;
      rxCount := rxCount + 1;
      rxUsed := rxUsed + Size(frame.op);
      taken[frame.op] := true;
      expected := Add(expected, 1);
    endif;
  endif;
end;

-- Space is freed from the head of the buffer only, so an operation issued
-- behind a WRITE whose data is still passing keeps its space until the
-- WRITE's last beat.
procedure FreeIssued(n: Units);
begin
  for i: RxIndex do
    if i < n then rxUsed := rxUsed - Size(rxBuffer[i]); endif;
  endfor;
  for i: RxIndex do
    if i + n < rxCount then rxBuffer[i] := rxBuffer[i + n]; endif;
  endfor;
  for i: RxIndex do
    if i >= rxCount - n then undefine rxBuffer[i]; endif;
  endfor;
  rxCount := rxCount - n;
  rxIssued := rxIssued - n;
end;

-- The executor takes the operations of its buffer in order. A WRITE is held
-- at AW until the WRITE before it has passed its last beat and the tenant
-- port takes it, and its data then passes. The READs behind held or passing
-- WRITEs are issued meanwhile, each once no operation in execution of the
-- other kind covers its block. A READ is freed at its issue when nothing
-- ahead of it is still unfreed, and otherwise with the last beat of the
-- WRITE ahead of it, which frees every operation up to the next WRITE.
rule "receiver issues the next operation of its buffer"
  rxIssued < rxCount & execCount < EXEC_DEPTH & !Overlapped(rxBuffer[rxIssued])
==>
var o: Op;
    first: boolean;
begin
  o := rxBuffer[rxIssued];
  if exists p: Op do
       p < o & IsWrite(p) != IsWrite(o) & Block(p) = Block(o) & !executed[p] & status[p] != Failed
     end then
    error "operation issued before an earlier overlapping one of the other kind was executed";
  endif;
  first := rxIssued = 0;
  if IsWrite(o) then
    cover "WRITE taken while the WRITE before it passes its data" writePassing;
    cover "WRITE taken while the WRITE before it is held at AW" WritesQueued() > awCount;
  elsif WritesQueued() > awCount then
    cover "READ issued past a WRITE held at AW" true;
  elsif writePassing then
    cover "READ issued while a WRITE's data passes" true;
  endif;
  execQueue[execCount] := o;
  execCount := execCount + 1;
  rxIssued := rxIssued + 1;
  if !IsWrite(o) & first then
    FreeIssued(1);
  endif;
end;

rule "tenant port takes the AW of the oldest held WRITE"
  WritesQueued() > awCount & !writePassing
==>
begin
  cover "AW of a held WRITE taken after a READ passed it" rxIssued > 1;
  cover "WRITE held at AW with an overlapping READ waiting behind it"
    rxIssued < rxCount & !IsWrite(rxBuffer[rxIssued]) & Overlapped(rxBuffer[rxIssued]);
  awCount := awCount + 1;
  writePassing := true;
end;

-- The passing WRITE is the oldest unfreed operation. Its last beat frees it
-- and every operation behind it up to the next WRITE, which is held.
rule "last data beat of a WRITE leaves the receive buffer"
  writePassing
==>
var n: Units;
begin
  n := rxIssued;
  for i: RxIndex do
    if i > 0 & i < n & IsWrite(rxBuffer[i]) then n := i; endif;
  endfor;
  cover "WRITE's last beat frees a READ issued behind it" n > 1;
  cover "WRITE's last beat leaves the held WRITE behind it unfreed" n < rxIssued;
  FreeIssued(n);
  writePassing := false;
end;

rule "receiver executes an operation"
  execCount > 0 &
  (!IsWrite(execQueue[0]) | (awCount >= 1 & !(writePassing & awCount = 1)))
==>
var o: Op;
begin
  o := execQueue[0];
  if IsWrite(o) then awCount := awCount - 1; endif;
  if executed[o] then
    error "operation executed twice";
  endif;
  if status[o] = Failed then
    error "operation executed after it was reported failed";
  endif;
  if o < lastExecuted
     | exists p: Op do p < o & !executed[p] & status[p] != Failed end then
    error "operation executed out of order";
  endif;
  executed[o] := true;
  lastExecuted := o + 1;
  for i: ExecIndex do
    if i + 1 < execCount then execQueue[i] := execQueue[i + 1]; endif;
  endfor;
  execCount := execCount - 1;
  undefine execQueue[execCount];
  executedSeq := Add(executedSeq, 1);
  SendAck(AckNext, executedSeq);
end;

-- The reply direction is left out. This rule stands for the ACK frames and
-- for the replies, which the receiver resends until they are acknowledged,
-- each carrying the receiver's current numbers and credit.
rule "receiver repeats its acknowledge"
  linkUp & started & ackCount < ACK_DEPTH
==>
begin
  SendAck(AckNext, executedSeq);
end;

rule "receiver repeats its session announce"
  linkUp & !started & ackCount < ACK_DEPTH
==>
begin
  SendAck(AckAnnounce, executedSeq);
end;

-- ============================================================================
-- Link
-- ============================================================================

ruleset k: DataIndex do
  rule "data frame lost or failing its CRC"
    k < dataCount
  ==>
  begin
    DropData(k);
  end;
end;

ruleset k: AckIndex do
  rule "acknowledge frame lost or failing its CRC"
    k < ackCount
  ==>
  begin
    DropAck(k);
  end;
end;

-- Frames already in the buffers survive a drop and are removed by the
-- session check. The receive buffer and the issued operations are
-- discarded.
rule "link drops"
  linkUp & drops < DROPS
==>
begin
  linkUp := false;
  drops := drops + 1;
  sendState := SendDown;
  undefine rxBuffer;
  rxCount := 0;
  rxUsed := 0;
  rxIssued := 0;
  awCount := 0;
  writePassing := false;
  undefine execQueue;
  execCount := 0;
end;

rule "link returns and the receiver opens a new session"
  !linkUp
==>
begin
  linkUp := true;
  recvSession := recvSession + 1;
  started := false;
  undefine expected;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  linkUp := true;
  drops := 0;

  sendState := SendUp;
  sendSession := 0;
  undefine replay;
  replayCount := 0;
  base := 0;
  received := 0;
  credit := CAPACITY;
  sendPointer := 0;
  nextOp := 0;

  recvSession := 0;
  started := true;
  lastStarted := 0;
  expected := 0;
  executedSeq := 0;
  undefine rxBuffer;
  rxCount := 0;
  rxUsed := 0;
  rxIssued := 0;
  awCount := 0;
  writePassing := false;
  undefine execQueue;
  execCount := 0;

  undefine dataFrames;
  dataCount := 0;
  undefine ackFrames;
  ackCount := 0;

  for o: Op do
    status[o] := Unsent;
    executed[o] := false;
    taken[o] := false;
    reported[o] := false;
  endfor;
  lastExecuted := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "replay buffer within the window"
  replayCount <= WINDOW;

liveness "every operation is reported done or failed"
  forall o: Op do status[o] = Done | status[o] = Failed end;
