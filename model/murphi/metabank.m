-- ============================================================================
-- metabank.m
-- Metadata bank pipeline and fabric link
-- ============================================================================

-- One bank with two indexes. Keys 0 and 1 share index 0 and come from slices
-- 0 and 1, key 2 sits at index 1 and comes from slice 0. A line has two
-- fields, and a message writes one or both with its own number.
--
-- A message with another key at an index whose line waits for its fill
-- takes the index at once. The waiting buffer is detached: its line leaves
-- the arrays, and its fill becomes an eviction instead of an install.

const
  KEYS      : 3;
  INDEXES   : 2;
  FIELDS    : 2;
  SLICES    : 2;
  MASKS     : 3;
  MESSAGES  : 3;
  BUFFERS   : 2;
  OUT_DEPTH : 2;
  RESETS    : 1;
  FLUSHES   : 1;
  RESPONSES : BUFFERS * (RESETS + 1);

  -- The fabric may keep the fills that it owes across a link reset; the run
  -- with both a flush and a link reset has it lose them, to stay within its
  -- time
  RESET_KEEPS_FILLS : true;

  -- The earlier index wait, which was slow but safe; run.sh sets it true in
  -- a run that must pass
  INDEX_WAIT             : false;

  -- Earlier or rejected rules, each set true by run.sh in a run that must fail
  NO_WRITE_BACK_REGISTER : false;
  NO_DETACH              : false;
  DETACHED_NO_MERGE      : false;
  WALK_PASSES_DETACHED   : false;
  NO_EPOCH_CHECK         : false;
  RESEND_ONLY_UNRETIRED  : false;
  CLEAN_WITHOUT_CHECK    : false;
  CLEAN_CHECKS_KEY_ONLY  : false;
  EVICTIONS_ANY_ORDER    : false;
  RESEND_ANY_ORDER       : false;

type
  Key       : 0..KEYS-1;
  Index     : 0..INDEXES-1;
  Field     : 0..FIELDS-1;
  SliceId   : 0..SLICES-1;
  MaskId    : 1..MASKS;
  BufferId  : 0..BUFFERS-1;
  Epoch     : 0..RESETS;
  OutCount  : 0..OUT_DEPTH;
  RespCount : 0..RESPONSES;
  Value     : 0..MESSAGES;
  Line      : array [Field] of Value;
  Mask      : array [Field] of boolean;

  TagWord : record
    valid : boolean;
    key   : Key;
    dirty : boolean;
    fill  : boolean;
  end;

  Message : record
    valid : boolean;
    key   : Key;
    mask  : Mask;
    data  : Line;
    early : boolean;
  end;

  Word : record
    valid : boolean;
    key   : Key;
    data  : Line;
  end;

  StageKind : enum { STAGE_EMPTY, STAGE_MESSAGE, STAGE_WALK };
  Stage : record
    kind  : StageKind;
    key   : Key;
    mask  : Mask;
    data  : Line;
    index : Index;
    tag   : TagWord;
    line  : Line;
  end;

  PacketState : enum { PKT_NONE, PKT_SEND, PKT_SENT, PKT_RETIRED };
  BufferState : enum { MB_FREE, MB_FILL, MB_DONE };

  -- A walker eviction is held in a miss buffer with walker set and no line
  MissBuffer : record
    state      : BufferState;
    detached   : boolean;
    key        : Key;
    mask       : Mask;
    data       : Line;
    request    : PacketState;
    victim     : PacketState;
    victimKey  : Key;
    victimData : Line;
    walker     : boolean;
    touched    : boolean;
    clean      : boolean;
    flushWait  : boolean;
  end;

  PacketType : enum { FILL_REQUEST, EVICTION, FLUSH_DONE };
  OwnerKind  : enum { OWN_REQUEST, OWN_VICTIM, OWN_DONE };
  ListState  : enum { LIST_QUEUED, LIST_ACCEPTED, LIST_REPLAY };

  -- The outbound list: every packet from its send to its retirement
  Packet : record
    kind      : PacketType;
    key       : Key;
    buffer    : BufferId;
    epoch     : Epoch;
    data      : Line;
    ownerKind : OwnerKind;
    state     : ListState;
  end;

  Fill : record
    key    : Key;
    buffer : BufferId;
    epoch  : Epoch;
    data   : Line;
  end;

  WalkPhase : enum { WALK_IDLE, WALK_DRAIN, WALK_BUFFERS, WALK_LINES, WALK_DONE };
  Action    : enum { ACT_NONE, ACT_MERGE_OPEN, ACT_MERGE_BUFFER, ACT_READ, ACT_DISPLACE };

var
  tags          : array [Index] of TagWord;
  datas         : array [Index] of Line;
  openWord      : Word;
  writeBack     : Word;
  stage         : Stage;
  buffers       : array [BufferId] of MissBuffer;
  evictOrder    : array [BufferId] of BufferId;
  evictCount    : 0..BUFFERS;
  outbound      : array [0..OUT_DEPTH-1] of Packet;
  outCount      : OutCount;
  inbound       : Fill;
  inboundValid  : boolean;
  responses     : array [0..RESPONSES-1] of Fill;
  responseCount : RespCount;
  fabricMemory  : array [Key] of Line;
  epoch         : Epoch;
  resets        : 0..RESETS;
  offered       : array [SliceId] of Message;
  messagesSent  : 0..MESSAGES;
  latest        : array [Key] of Line;
  walkPhase     : WalkPhase;
  walkIndex     : 0..INDEXES;
  walkerOwed    : boolean;
  walkerHadLast : boolean;
  doneState     : PacketState;
  flushes       : 0..FLUSHES;
  flushTarget   : array [Key] of Line;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function KeyIndex(k : Key) : Index;
begin
  if k = 2 then return 1; endif;
  return 0;
end;

function KeySlice(k : Key) : SliceId;
begin
  if k = 1 & SLICES > 1 then return 1; endif;
  return 0;
end;

function InMask(m : MaskId; f : Field) : boolean;
begin
  if f = 0 then return m % 2 = 1; endif;
  return m >= 2;
end;

function FullMask(mask : Mask) : boolean;
begin
  return forall f : Field do mask[f] endforall;
end;

function Merge(base : Line; mask : Mask; data : Line) : Line;
var result : Line;
begin
  result := base;
  for f : Field do
    if mask[f] then result[f] := data[f]; endif;
  endfor;
  return result;
end;

function FreeBuffer() : 0..BUFFERS;
begin
  for b : BufferId do
    if buffers[b].state = MB_FREE then return b; endif;
  endfor;
  return BUFFERS;
end;

-- The walker waits for every buffer at the index it reads, detached or not
function BufferAtIndex(i : Index) : boolean;
begin
  return exists b : BufferId do
    buffers[b].state != MB_FREE & KeyIndex(buffers[b].key) = i
    & !(WALK_PASSES_DETACHED & buffers[b].state = MB_FILL & buffers[b].detached)
  endexists;
end;

-- Only a buffer that still holds its index can make another key wait
function IndexConflict(k : Key) : boolean;
begin
  return exists b : BufferId do
    buffers[b].state = MB_FILL & !buffers[b].detached
    & KeyIndex(buffers[b].key) = KeyIndex(k)
    & buffers[b].key != k
  endexists;
end;

-- The buffer whose fill-pending line holds its index
function Holder(k : Key) : 0..BUFFERS;
begin
  for b : BufferId do
    if buffers[b].state = MB_FILL & !buffers[b].detached & buffers[b].key = k then
      return b;
    endif;
  endfor;
  return BUFFERS;
end;

function FillBuffer(k : Key) : 0..BUFFERS;
begin
  for b : BufferId do
    if buffers[b].state = MB_FILL & buffers[b].key = k
       & !(DETACHED_NO_MERGE & buffers[b].detached) then
      return b;
    endif;
  endfor;
  return BUFFERS;
end;

function FillWaiting() : boolean;
begin
  return inboundValid
       & buffers[inbound.buffer].state = MB_FILL
       & buffers[inbound.buffer].key = inbound.key
       & (inbound.epoch = epoch | NO_EPOCH_CHECK);
end;

-- A fill for a buffer that holds its index is installed through the ports
function InstallWaiting() : boolean;
begin
  return FillWaiting() & !buffers[inbound.buffer].detached;
end;

-- A detached buffer takes its fill once its victim eviction has retired
function EvictionWaiting() : boolean;
begin
  return FillWaiting() & buffers[inbound.buffer].detached
       & buffers[inbound.buffer].victim = PKT_NONE;
end;

function CleanWaiting() : 0..BUFFERS;
begin
  for b : BufferId do
    if buffers[b].state = MB_DONE & buffers[b].clean then return b; endif;
  endfor;
  return BUFFERS;
end;

function WalkerBusy() : boolean;
begin
  return exists b : BufferId do
    buffers[b].state != MB_FREE & buffers[b].walker
  endexists;
end;

procedure ReleaseBuffer(b : BufferId);
begin
  if buffers[b].state = MB_DONE
     & (buffers[b].request = PKT_NONE | buffers[b].request = PKT_RETIRED)
     & buffers[b].victim = PKT_NONE
     & !buffers[b].clean then
    undefine buffers[b];
    buffers[b].state := MB_FREE;
  endif;
end;

-- A tag write at an index cancels the clean mark of a walker eviction there
procedure TouchIndex(i : Index; writer : 0..BUFFERS);
begin
  if !CLEAN_WITHOUT_CHECK & !CLEAN_CHECKS_KEY_ONLY then
    for b : BufferId do
      if buffers[b].state = MB_DONE & buffers[b].walker & b != writer
         & KeyIndex(buffers[b].key) = i then
        buffers[b].touched := true;
      endif;
    endfor;
  endif;
end;

procedure ClearWord(var w : Word);
begin
  undefine w;
  w.valid := false;
end;

procedure QueueEviction(b : BufferId);
begin
  evictOrder[evictCount] := b;
  evictCount := evictCount + 1;
end;

procedure DropEviction(b : BufferId);
var found : boolean;
begin
  found := false;
  for j : 0..BUFFERS-2 do
    if j < evictCount & evictOrder[j] = b then found := true; endif;
    if found & j + 1 < evictCount then evictOrder[j] := evictOrder[j+1]; endif;
  endfor;
  evictCount := evictCount - 1;
  undefine evictOrder[evictCount];
end;

procedure Push(t : PacketType; k : Key; b : BufferId; d : Line; kind : OwnerKind);
begin
  outbound[outCount].kind := t;
  outbound[outCount].key := k;
  outbound[outCount].buffer := b;
  outbound[outCount].epoch := epoch;
  outbound[outCount].data := d;
  outbound[outCount].ownerKind := kind;
  outbound[outCount].state := LIST_QUEUED;
  outCount := outCount + 1;
end;

procedure DropPacket(j : 0..OUT_DEPTH-1);
begin
  for n : 0..OUT_DEPTH-2 do
    if n >= j & n + 1 < outCount then outbound[n] := outbound[n+1]; endif;
  endfor;
  outCount := outCount - 1;
  undefine outbound[outCount];
end;

function Replaying() : boolean;
begin
  return exists j : 0..OUT_DEPTH-1 do
    j < outCount & outbound[j].state = LIST_REPLAY
  endexists;
end;

-- The newest modes of a key: open word, write-back register, macro, fabric
function HoldsLatest(k : Key) : boolean;
var i : Index;
begin
  i := KeyIndex(k);
  if openWord.valid & openWord.key = k then return openWord.data = latest[k]; endif;
  if writeBack.valid & writeBack.key = k then return writeBack.data = latest[k]; endif;
  if tags[i].valid & tags[i].key = k then return datas[i] = latest[k]; endif;
  return fabricMemory[k] = latest[k];
end;

function Quiet() : boolean;
begin
  return messagesSent = MESSAGES
       & (forall s : SliceId do !offered[s].valid endforall)
       & stage.kind = STAGE_EMPTY
       & !writeBack.valid
       & (forall b : BufferId do buffers[b].state = MB_FREE endforall)
       & outCount = 0
       & !inboundValid
       & responseCount = 0
       & walkPhase = WALK_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

procedure Restart();
begin
  for i : Index do
    undefine tags[i];
    tags[i].valid := false;
    for f : Field do datas[i][f] := 0; endfor;
  endfor;
  ClearWord(openWord);
  ClearWord(writeBack);
  undefine stage;
  stage.kind := STAGE_EMPTY;
  for b : BufferId do
    undefine buffers[b];
    buffers[b].state := MB_FREE;
  endfor;
  undefine evictOrder;
  evictCount := 0;
  undefine outbound;
  outCount := 0;
  undefine inbound;
  inboundValid := false;
  undefine responses;
  responseCount := 0;
  for k : Key do
    for f : Field do
      fabricMemory[k][f] := 0;
      latest[k][f] := 0;
    endfor;
  endfor;
  epoch := 0;
  resets := 0;
  for s : SliceId do
    undefine offered[s];
    offered[s].valid := false;
  endfor;
  messagesSent := 0;
  walkPhase := WALK_IDLE;
  walkIndex := 0;
  walkerOwed := false;
  walkerHadLast := false;
  doneState := PKT_NONE;
  flushes := 0;
  undefine flushTarget;
end;

startstate
begin
  Restart();
end;

-- ----------------------------------------------------------------------------
-- Slices
-- ----------------------------------------------------------------------------

ruleset k : Key; m : MaskId do
  rule "slice sends message"
    !offered[KeySlice(k)].valid & messagesSent < MESSAGES
  ==>
  var s : SliceId;
  begin
    s := KeySlice(k);
    messagesSent := messagesSent + 1;
    offered[s].valid := true;
    offered[s].key := k;
    offered[s].early := false;
    for f : Field do
      offered[s].mask[f] := InMask(m, f);
      if InMask(m, f) then
        offered[s].data[f] := messagesSent;
        latest[k][f] := messagesSent;
      else
        offered[s].data[f] := 0;
      endif;
    endfor;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Bank cycle
-- ----------------------------------------------------------------------------

-- Port order in a cycle: the tag write of a miss, then one of the write-back
-- register, a fill and a clean mark, then the walker's or a message's read.
-- The choices that a fixed priority would make are left free (first,
-- walkerFirst, mergeFirst), and the guard drops choices that change nothing.
-- NO_WRITE_BACK_REGISTER puts the reads ahead of the write-back.
ruleset pick : SliceId; first : 0..2; walkerFirst : boolean; mergeFirst : boolean do
  rule "bank cycle"
    (offered[pick].valid | (pick = 0 & forall s : SliceId do !offered[s].valid endforall))
    & (first = 0
       | (first = 1 & InstallWaiting() & (writeBack.valid | CleanWaiting() < BUFFERS))
       | (first = 2 & CleanWaiting() < BUFFERS & (writeBack.valid | InstallWaiting())))
    & (walkerFirst | (walkPhase = WALK_LINES & offered[pick].valid))
    & (!mergeFirst | (FillWaiting() & offered[pick].valid
                      & FillBuffer(offered[pick].key) = inbound.buffer))
    & (offered[pick].valid
       | stage.kind != STAGE_EMPTY
       | writeBack.valid
       | inboundValid
       | walkPhase = WALK_LINES
       | CleanWaiting() < BUFFERS)
  ==>
  var
    startWriteBack : boolean;
    tagWrite       : boolean;
    writeBackWrite : boolean;
    install        : boolean;
    evictFill      : boolean;
    cleanWrite     : boolean;
    portFree       : boolean;
    fillMatch      : 0..BUFFERS;
    cleanBuffer    : 0..BUFFERS;
    walkAction     : Action;
    messageAction  : Action;
    i              : Index;
    k              : Key;
    b              : 0..BUFFERS;
    victimDirty    : boolean;
    victimKey      : Key;
    victimData     : Line;
  begin
    startWriteBack := writeBack.valid;
    tagWrite := false;

    -- Stage B: resolve last cycle's read
    if stage.kind = STAGE_MESSAGE then
      k := stage.key;
      i := KeyIndex(k);
      if stage.tag.valid & stage.tag.key = k then
        if stage.tag.fill then
          error "hit on a line that waits for its fill";
        endif;
        if openWord.valid then
          error "open word present when a read resolves";
        endif;
        if writeBack.valid & writeBack.key = k & !NO_WRITE_BACK_REGISTER then
          openWord.data := Merge(writeBack.data, stage.mask, stage.data);
        else
          openWord.data := Merge(stage.line, stage.mask, stage.data);
        endif;
        openWord.valid := true;
        openWord.key := k;
      else
        if stage.tag.valid & stage.tag.fill then
          if INDEX_WAIT then
            error "miss on an index whose fill is pending";
          endif;
          b := Holder(stage.tag.key);
          if b = BUFFERS then
            error "fill-pending line with no buffer waiting for it";
          endif;
          if !NO_DETACH then
            buffers[b].detached := true;
          endif;
        endif;
        victimDirty := false;
        if stage.tag.valid & !stage.tag.fill then
          victimKey := stage.tag.key;
          victimData := stage.line;
          victimDirty := stage.tag.dirty;
          if writeBack.valid & writeBack.key = victimKey & !NO_WRITE_BACK_REGISTER then
            victimData := writeBack.data;
            victimDirty := true;
            ClearWord(writeBack);
          endif;
        endif;

        tags[i].valid := true;
        tags[i].key := k;
        tags[i].dirty := false;
        tags[i].fill := !FullMask(stage.mask);
        tagWrite := true;
        TouchIndex(i, BUFFERS);

        if FullMask(stage.mask) then
          if openWord.valid then
            error "open word present when a read resolves";
          endif;
          openWord.valid := true;
          openWord.key := k;
          openWord.data := stage.data;
        endif;

        if !FullMask(stage.mask) | victimDirty then
          b := FreeBuffer();
          if b = BUFFERS then
            error "miss with no free miss buffer";
          endif;
          walkerHadLast := false;
          buffers[b].flushWait := false;
          buffers[b].walker := false;
          buffers[b].touched := false;
          buffers[b].clean := false;
          buffers[b].key := k;
          if FullMask(stage.mask) then
            buffers[b].state := MB_DONE;
            buffers[b].request := PKT_NONE;
          else
            buffers[b].state := MB_FILL;
            buffers[b].detached := false;
            buffers[b].mask := stage.mask;
            buffers[b].data := stage.data;
            buffers[b].request := PKT_SEND;
          endif;
          if victimDirty then
            buffers[b].victim := PKT_SEND;
            buffers[b].victimKey := victimKey;
            buffers[b].victimData := victimData;
            QueueEviction(b);
          else
            buffers[b].victim := PKT_NONE;
          endif;
        endif;
      endif;
    elsif stage.kind = STAGE_WALK then
      i := stage.index;
      if stage.tag.valid & stage.tag.fill then
        error "walker read a line that waits for its fill";
      endif;
      -- A dirty line found with no free buffer is read again, and the walker
      -- is then owed the next buffer unless it took the last one
      b := FreeBuffer();
      if stage.tag.valid & stage.tag.dirty & b = BUFFERS then
        walkIndex := i;
        walkerOwed := walkerOwed | !walkerHadLast;
      else
        walkerOwed := false;
      endif;
      if stage.tag.valid & stage.tag.dirty & b < BUFFERS then
        walkerHadLast := true;
        buffers[b].state := MB_DONE;
        buffers[b].key := stage.tag.key;
        buffers[b].request := PKT_NONE;
        buffers[b].victim := PKT_SEND;
        buffers[b].victimKey := stage.tag.key;
        buffers[b].victimData := stage.line;
        buffers[b].walker := true;
        buffers[b].touched := false;
        buffers[b].clean := false;
        buffers[b].flushWait := false;
        QueueEviction(b);
      endif;
    endif;
    undefine stage;
    stage.kind := STAGE_EMPTY;

    -- Port users ahead of the reads
    fillMatch := BUFFERS;
    if InstallWaiting() & !mergeFirst then
      fillMatch := inbound.buffer;
    endif;
    evictFill := EvictionWaiting() & !mergeFirst;
    cleanBuffer := CleanWaiting();

    writeBackWrite := false;
    install := false;
    cleanWrite := false;
    if !NO_WRITE_BACK_REGISTER & !tagWrite then
      if first = 1 & fillMatch < BUFFERS then
        install := true;
      elsif first = 2 & cleanBuffer < BUFFERS then
        cleanWrite := true;
      elsif writeBack.valid then
        writeBackWrite := true;
      elsif fillMatch < BUFFERS then
        install := true;
      elsif cleanBuffer < BUFFERS then
        cleanWrite := true;
      endif;
    endif;
    portFree := !tagWrite & !writeBackWrite & !install & !cleanWrite
                & !(writeBack.valid & !NO_WRITE_BACK_REGISTER);

    -- Stage A: the walker's read or a message's
    walkAction := ACT_NONE;
    if walkPhase = WALK_LINES & walkIndex < INDEXES then
      i := walkIndex;
      if openWord.valid & KeyIndex(openWord.key) = i then
        if !startWriteBack then walkAction := ACT_DISPLACE; endif;
      elsif (!startWriteBack | NO_WRITE_BACK_REGISTER) & portFree
            & !BufferAtIndex(i) then
        walkAction := ACT_READ;
      endif;
    endif;

    -- A full-mask message at an index that another key's waiting line holds
    -- needs no buffer, and no message reads while the walker is owed one
    messageAction := ACT_NONE;
    if offered[pick].valid then
      k := offered[pick].key;
      if openWord.valid & openWord.key = k & walkAction != ACT_DISPLACE then
        messageAction := ACT_MERGE_OPEN;
      elsif FillBuffer(k) < BUFFERS then
        messageAction := ACT_MERGE_BUFFER;
      elsif (walkAction = ACT_NONE | (walkAction = ACT_READ & !walkerFirst)) & portFree
            & (!startWriteBack | NO_WRITE_BACK_REGISTER)
            & (FreeBuffer() < BUFFERS | FullMask(offered[pick].mask) & IndexConflict(k))
            & !walkerOwed
            & !(INDEX_WAIT & IndexConflict(k)) then
        messageAction := ACT_READ;
      endif;
    endif;
    if walkAction = ACT_READ & messageAction = ACT_READ then
      walkAction := ACT_NONE;
    endif;

    -- Without the register the reads go first and the writes take what is left
    if NO_WRITE_BACK_REGISTER & walkAction != ACT_READ & messageAction != ACT_READ
       & !tagWrite then
      if writeBack.valid then
        writeBackWrite := true;
      elsif fillMatch < BUFFERS then
        install := true;
      elsif cleanBuffer < BUFFERS then
        cleanWrite := true;
      endif;
    endif;

    -- A message for a buffer that takes its fill in this cycle waits one cycle
    if messageAction = ACT_MERGE_BUFFER
       & ((install & FillBuffer(k) = fillMatch)
          | (evictFill & FillBuffer(k) = inbound.buffer)) then
      messageAction := ACT_NONE;
    endif;

    -- Writes
    if writeBackWrite then
      i := KeyIndex(writeBack.key);
      tags[i].valid := true;
      tags[i].key := writeBack.key;
      tags[i].dirty := true;
      tags[i].fill := false;
      datas[i] := writeBack.data;
      ClearWord(writeBack);
      TouchIndex(i, BUFFERS);
    endif;

    if install then
      b := fillMatch;
      i := KeyIndex(inbound.key);
      tags[i].valid := true;
      tags[i].key := inbound.key;
      tags[i].dirty := true;
      tags[i].fill := false;
      datas[i] := Merge(inbound.data, buffers[b].mask, buffers[b].data);
      buffers[b].state := MB_DONE;
      undefine buffers[b].detached;
      undefine buffers[b].mask;
      undefine buffers[b].data;
      if buffers[b].request != PKT_SENT then
        buffers[b].request := PKT_NONE;
      endif;
      ReleaseBuffer(b);
      undefine inbound;
      inboundValid := false;
      TouchIndex(i, BUFFERS);
    elsif evictFill then
      b := inbound.buffer;
      buffers[b].state := MB_DONE;
      undefine buffers[b].detached;
      buffers[b].victim := PKT_SEND;
      buffers[b].victimKey := buffers[b].key;
      buffers[b].victimData := Merge(inbound.data, buffers[b].mask, buffers[b].data);
      undefine buffers[b].mask;
      undefine buffers[b].data;
      if buffers[b].request != PKT_SENT then
        buffers[b].request := PKT_NONE;
      endif;
      QueueEviction(b);
      undefine inbound;
      inboundValid := false;
    elsif inboundValid & !FillWaiting() then
      undefine inbound;
      inboundValid := false;
    endif;

    if cleanWrite then
      b := cleanBuffer;
      i := KeyIndex(buffers[b].victimKey);
      buffers[b].clean := false;
      if !buffers[b].touched then
        tags[i].valid := true;
        tags[i].key := buffers[b].victimKey;
        tags[i].dirty := false;
        tags[i].fill := false;
        TouchIndex(i, b);
      endif;
      ReleaseBuffer(b);
    endif;

    -- Stage A: act
    if walkAction = ACT_DISPLACE then
      writeBack := openWord;
      ClearWord(openWord);
    elsif walkAction = ACT_READ then
      i := walkIndex;
      stage.kind := STAGE_WALK;
      stage.index := i;
      stage.tag := tags[i];
      stage.line := datas[i];
      walkIndex := walkIndex + 1;
    endif;

    if messageAction != ACT_NONE then
      k := offered[pick].key;
      i := KeyIndex(k);
      switch messageAction
      case ACT_MERGE_OPEN:
        openWord.data := Merge(openWord.data, offered[pick].mask, offered[pick].data);
      case ACT_MERGE_BUFFER:
        b := FillBuffer(k);
        for f : Field do
          if offered[pick].mask[f] then
            buffers[b].mask[f] := true;
            buffers[b].data[f] := offered[pick].data[f];
          endif;
        endfor;
      case ACT_READ:
        if openWord.valid then
          writeBack := openWord;
          ClearWord(openWord);
        endif;
        stage.kind := STAGE_MESSAGE;
        stage.key := k;
        stage.mask := offered[pick].mask;
        stage.data := offered[pick].data;
        stage.tag := tags[i];
        stage.line := datas[i];
      endswitch;

      if CLEAN_CHECKS_KEY_ONLY then
        for j : BufferId do
          if buffers[j].state = MB_DONE & buffers[j].walker & buffers[j].victimKey = k then
            buffers[j].touched := true;
          endif;
        endfor;
      endif;

      undefine offered[pick];
      offered[pick].valid := false;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Flush
-- ----------------------------------------------------------------------------

rule "flush starts"
  walkPhase = WALK_IDLE & flushes < FLUSHES
==>
begin
  flushes := flushes + 1;
  walkPhase := WALK_DRAIN;
  flushTarget := latest;
  for s : SliceId do
    if offered[s].valid then offered[s].early := true; endif;
  endfor;
end;

rule "flush: slices drained"
  walkPhase = WALK_DRAIN
  & forall s : SliceId do !(offered[s].valid & offered[s].early) endforall
==>
begin
  walkPhase := WALK_BUFFERS;
  for b : BufferId do
    if buffers[b].state != MB_FREE then buffers[b].flushWait := true; endif;
  endfor;
end;

rule "flush: miss buffers retired"
  walkPhase = WALK_BUFFERS
  & forall b : BufferId do
      buffers[b].state = MB_FREE | !buffers[b].flushWait
    endforall
==>
begin
  walkPhase := WALK_LINES;
  walkIndex := 0;
end;

rule "flush: walk ends"
  walkPhase = WALK_LINES & walkIndex = INDEXES
  & !WalkerBusy() & stage.kind != STAGE_WALK
==>
begin
  walkPhase := WALK_DONE;
  doneState := PKT_SEND;
  -- the turn matters only within a walk
  walkerHadLast := false;
end;

-- ----------------------------------------------------------------------------
-- Outbound list, mclk side
-- ----------------------------------------------------------------------------

-- After a link reset the list is sent again from its head before anything new.
-- A fill request goes with the current epoch, and one whose buffer no longer
-- waits is dropped.
rule "resend from list"
  Replaying()
==>
var j : 0..OUT_DEPTH;
    b : BufferId;
begin
  j := OUT_DEPTH;
  for n : 0..OUT_DEPTH-1 do
    if j = OUT_DEPTH & n < outCount then
      if outbound[n].state = LIST_REPLAY then j := n; endif;
    endif;
  endfor;
  if outbound[j].kind = FILL_REQUEST
     & buffers[outbound[j].buffer].state != MB_FILL then
    b := outbound[j].buffer;
    buffers[b].request := PKT_NONE;
    DropPacket(j);
    ReleaseBuffer(b);
  else
    outbound[j].state := LIST_QUEUED;
    outbound[j].epoch := epoch;
  endif;
end;

-- Evictions go first, oldest first; then fill requests; then flush done
ruleset b : BufferId do
  rule "send eviction"
    !Replaying() & outCount < OUT_DEPTH
    & buffers[b].state != MB_FREE & buffers[b].victim = PKT_SEND
    & (EVICTIONS_ANY_ORDER | evictOrder[0] = b)
  ==>
  begin
    Push(EVICTION, buffers[b].victimKey, b, buffers[b].victimData, OWN_VICTIM);
    undefine outbound[outCount-1].epoch;
    buffers[b].victim := PKT_SENT;
    if !RESEND_ANY_ORDER then
      undefine buffers[b].victimData;
    endif;
    DropEviction(b);
  end;
endruleset;

ruleset b : BufferId do
  rule "send fill request"
    !Replaying() & outCount < OUT_DEPTH
    & buffers[b].state = MB_FILL & buffers[b].request = PKT_SEND
    & (EVICTIONS_ANY_ORDER | evictCount = 0)
  ==>
  var zero : Line;
  begin
    for f : Field do zero[f] := 0; endfor;
    Push(FILL_REQUEST, buffers[b].key, b, zero, OWN_REQUEST);
    undefine outbound[outCount-1].data;
    buffers[b].request := PKT_SENT;
  end;
endruleset;

rule "send flush done"
  !Replaying() & outCount < OUT_DEPTH & doneState = PKT_SEND
==>
var zero : Line;
begin
  for f : Field do zero[f] := 0; endfor;
  Push(FLUSH_DONE, 0, 0, zero, OWN_DONE);
  undefine outbound[outCount-1].key;
  undefine outbound[outCount-1].buffer;
  undefine outbound[outCount-1].epoch;
  undefine outbound[outCount-1].data;
  doneState := PKT_SENT;
end;

-- Retired once the synchronized read pointer shows the packet taken
rule "retire packet"
  outCount > 0 & outbound[0].state = LIST_ACCEPTED
==>
var kind : OwnerKind;
    owner : BufferId;
begin
  kind := outbound[0].ownerKind;
  if kind != OWN_DONE then
    owner := outbound[0].buffer;
  endif;
  DropPacket(0);

  switch kind
  case OWN_REQUEST:
    if buffers[owner].state = MB_FREE | buffers[owner].request != PKT_SENT then
      error "fill request retired for a buffer that did not send one";
    endif;
    -- Only a buffer that still waits needs to know that its request retired
    if buffers[owner].state = MB_FILL then
      buffers[owner].request := PKT_RETIRED;
    else
      buffers[owner].request := PKT_NONE;
    endif;
    ReleaseBuffer(owner);
  case OWN_VICTIM:
    if buffers[owner].state = MB_FREE | buffers[owner].victim != PKT_SENT then
      error "eviction retired for a buffer that did not send one";
    endif;
    buffers[owner].victim := PKT_NONE;
    if buffers[owner].walker & !buffers[owner].touched then
      buffers[owner].clean := true;
    elsif !buffers[owner].walker then
      undefine buffers[owner].victimKey;
    endif;
    ReleaseBuffer(owner);
  case OWN_DONE:
    if doneState != PKT_SENT then
      error "flush done retired twice";
    endif;
    doneState := PKT_NONE;
    walkPhase := WALK_IDLE;
    undefine flushTarget;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Fabric
-- ----------------------------------------------------------------------------

-- The fabric takes packets in order; a fill reads memory when its request is taken
rule "fabric takes packet"
  exists j : 0..OUT_DEPTH-1 do
    j < outCount & outbound[j].state = LIST_QUEUED
    & forall n : 0..OUT_DEPTH-1 do
        n >= j | outbound[n].state = LIST_ACCEPTED
      endforall
  endexists
==>
var j : 0..OUT_DEPTH;
begin
  j := OUT_DEPTH;
  for n : 0..OUT_DEPTH-1 do
    if j = OUT_DEPTH & n < outCount then
      if outbound[n].state = LIST_QUEUED then j := n; endif;
    endif;
  endfor;
  outbound[j].state := LIST_ACCEPTED;

  switch outbound[j].kind
  case EVICTION:
    fabricMemory[outbound[j].key] := outbound[j].data;
  case FILL_REQUEST:
    responses[responseCount].key := outbound[j].key;
    responses[responseCount].buffer := outbound[j].buffer;
    responses[responseCount].epoch := outbound[j].epoch;
    responses[responseCount].data := fabricMemory[outbound[j].key];
    responseCount := responseCount + 1;
  case FLUSH_DONE:
    for k : Key do
      for f : Field do
        if fabricMemory[k][f] < flushTarget[k][f] then
          error "flush done before the flushed modes reached the fabric";
        endif;
      endfor;
    endfor;
  endswitch;
end;

ruleset r : 0..RESPONSES-1 do
  rule "fabric sends fill"
    r < responseCount & !inboundValid
  ==>
  begin
    inbound := responses[r];
    inboundValid := true;
    for j : 0..RESPONSES-2 do
      if j >= r & j + 1 < responseCount then responses[j] := responses[j+1]; endif;
    endfor;
    responseCount := responseCount - 1;
    undefine responses[responseCount];
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- frst_n alone
-- ----------------------------------------------------------------------------

-- The fabric side may lose or keep the fills it had not sent
ruleset keep : boolean do
  rule "frst_n pulse"
    resets < RESETS & (!keep | RESET_KEEPS_FILLS)
  ==>
  begin
    resets := resets + 1;
    epoch := epoch + 1;
    undefine inbound;
    inboundValid := false;
    if !keep then
      undefine responses;
      responseCount := 0;
    endif;

    if RESEND_ANY_ORDER then
      undefine outbound;
      outCount := 0;
      for b : BufferId do
        if buffers[b].state = MB_DONE & buffers[b].request = PKT_SENT then
          buffers[b].request := PKT_NONE;
        endif;
        if buffers[b].state != MB_FREE then
          if buffers[b].request = PKT_SENT then
            buffers[b].request := PKT_SEND;
          endif;
          if buffers[b].victim = PKT_SENT then
            buffers[b].victim := PKT_SEND;
            QueueEviction(b);
          endif;
          ReleaseBuffer(b);
        endif;
      endfor;
      if doneState = PKT_SENT then
        doneState := PKT_SEND;
      endif;
    else
      for j : 0..OUT_DEPTH-1 do
        if j < outCount then outbound[j].state := LIST_REPLAY; endif;
      endfor;
    endif;

    for b : BufferId do
      if buffers[b].state = MB_FILL & buffers[b].request = PKT_RETIRED
         & !RESEND_ONLY_UNRETIRED then
        buffers[b].request := PKT_SEND;
      endif;
    endfor;
  end;
endruleset;

-- A drained bank starts over, so a state with no way forward is a deadlock
rule "start over"
  Quiet()
==>
begin
  Restart();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "open word is the line at its index"
  openWord.valid ->
    (tags[KeyIndex(openWord.key)].valid
     & tags[KeyIndex(openWord.key)].key = openWord.key
     & !tags[KeyIndex(openWord.key)].fill);

invariant "write-back register is the line at its index"
  writeBack.valid ->
    (tags[KeyIndex(writeBack.key)].valid
     & tags[KeyIndex(writeBack.key)].key = writeBack.key
     & !tags[KeyIndex(writeBack.key)].fill
     & !(openWord.valid & openWord.key = writeBack.key));

invariant "fill pending exactly while a buffer that holds the index waits"
  forall i : Index do
    (tags[i].valid & tags[i].fill)
    = (exists b : BufferId do
         buffers[b].state = MB_FILL & !buffers[b].detached & KeyIndex(buffers[b].key) = i
         & tags[i].valid & buffers[b].key = tags[i].key
       endexists)
  endforall;

invariant "a detached line is nowhere in the bank"
  forall b : BufferId do
    (buffers[b].state = MB_FILL & buffers[b].detached) ->
      (!(tags[KeyIndex(buffers[b].key)].valid & tags[KeyIndex(buffers[b].key)].key = buffers[b].key)
       & !(openWord.valid & openWord.key = buffers[b].key)
       & !(writeBack.valid & writeBack.key = buffers[b].key))
  endforall;

invariant "every key reads its latest modes"
  Quiet() -> forall k : Key do HoldsLatest(k) endforall;

liveness "bank drains" Quiet();
