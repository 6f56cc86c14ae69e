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
  DATA_DEPTH : 3;
  ACK_DEPTH  : 2;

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
  -- operation the receiver executed. An announce of a new session carries
  -- the same number for the last session the receiver started, and that
  -- session in last.
  AckFrame: record
    kind     : AckKind;
    session  : Session;
    next     : Seq;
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
  sendPointer : BufCount;
  nextOp      : OpCount;

  -- receiver (tenant port end)
  recvSession : Session;
  started     : boolean;
  lastStarted : Session;
  expected    : Seq;
  executedSeq : Seq;
  pending     : boolean;
  pendingOp   : Op;

  -- frames on the wire and in the buffers on either side of it
  dataFrames : array [DataIndex] of DataFrame;
  dataCount  : DataCount;
  ackFrames  : array [AckIndex] of AckFrame;
  ackCount   : AckCount;

  -- checker
  status       : array [Op] of OpStatus;
  executed     : array [Op] of boolean;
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
    endif;
    ackCount := ackCount + 1;
  endif;
end;

-- the first n operations of the replay buffer were executed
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

rule "transmitter sends the next frame of the replay buffer"
  sendState = SendUp & sendPointer < replayCount & dataCount < DATA_DEPTH
==>
begin
  SendData(DataOp, Add(base, sendPointer), replay[sendPointer]);
  sendPointer := sendPointer + 1;
end;

rule "transmitter times out and replays from the oldest frame"
  sendState = SendUp & replayCount > 0 & sendPointer > 0
==>
begin
  cover "replay after a timeout with the first frame still unacknowledged" true;
  sendPointer := 0;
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
      Retire(replayCount, Failed);
      sendSession := frame.session;
      base := 0;
      sendPointer := 0;
      sendState := SendConfirm;
    endif;
  else
    if frame.session = sendSession & sendState != SendDown then
      if sendState = SendConfirm then sendState := SendUp; endif;
      n := Distance(base, frame.next);
      if n > replayCount then
        error "acknowledge beyond the replay buffer";
      endif;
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
    elsif started & !pending & frame.seq = expected then
      cover "sequence number wraps" frame.seq = MODULUS - 1;
      pending := true;
      pendingOp := frame.op;
      expected := Add(expected, 1);
    endif;
  endif;
end;

rule "receiver executes an operation"
  pending
==>
begin
  if executed[pendingOp] then
    error "operation executed twice";
  endif;
  if status[pendingOp] = Failed then
    error "operation executed after it was reported failed";
  endif;
  if pendingOp < lastExecuted
     | exists o: Op do o < pendingOp & !executed[o] & status[o] != Failed end then
    error "operation executed out of order";
  endif;
  executed[pendingOp] := true;
  lastExecuted := pendingOp + 1;
  pending := false;
  undefine pendingOp;
  executedSeq := Add(executedSeq, 1);
  SendAck(AckNext, executedSeq);
end;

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
-- session check.
rule "link drops"
  linkUp & drops < DROPS
==>
begin
  linkUp := false;
  drops := drops + 1;
  sendState := SendDown;
  pending := false;
  undefine pendingOp;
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
  sendPointer := 0;
  nextOp := 0;

  recvSession := 0;
  started := true;
  lastStarted := 0;
  expected := 0;
  executedSeq := 0;
  pending := false;
  undefine pendingOp;

  undefine dataFrames;
  dataCount := 0;
  undefine ackFrames;
  ackCount := 0;

  for o: Op do
    status[o] := Unsent;
    executed[o] := false;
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
