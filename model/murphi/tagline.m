-- ============================================================================
-- tagline.m
-- Tag-line protocol of one slice
-- ============================================================================

-- Two entries, three lines of two granules and four raw blocks: a block can
-- meet a line that is open, merged, closing or draining, or find no entry.

const
  ENTRIES        : 2;
  LINES          : 3;
  GRANULES       : 2;
  SUBSETS        : 3;
  BLOCKS         : 4;
  CHANNEL_WRITES : 2;
  STALE          : BLOCKS + 1;

  -- Earlier rules, each set true by run.sh in a run that must fail
  CLOSE_OPEN_WHEN_IDLE   : false;
  READ_BEFORE_WRITE_BACK : false;
  FREE_AT_WRITE_BACK     : false;
  JOIN_CLOSING_ENTRY     : false;

type
  EntryId    : 0..ENTRIES-1;
  EntryCount : 0..ENTRIES;
  LineId     : 0..LINES-1;
  Granule    : 0..GRANULES-1;
  SubsetId   : 1..SUBSETS;
  WriteCount : 0..CHANNEL_WRITES;
  BlockCount : 0..BLOCKS;

  -- 0 is the tag region's initial content, STALE a word left by an earlier line
  Value : 0..STALE;
  Tags  : array [Granule] of Value;

  EntryState : enum { FREE, OPEN, MERGED, CLOSING, DRAINING };
  ReadState  : enum { READ_NONE, READ_WAITING, READ_OUT };

  Entry : record
    state   : EntryState;
    line    : LineId;
    read    : ReadState;
    pending : array [Granule] of boolean;
    tags    : Tags;
  end;

  WriteBack : record
    entry : EntryId;
    line  : LineId;
    tags  : Tags;
  end;

  ChannelWrite : record
    line : LineId;
    tags : Tags;
  end;

  ChannelRead : record
    line   : LineId;
    behind : WriteCount;
  end;

  Update : record
    valid    : boolean;
    line     : LineId;
    granules : array [Granule] of boolean;
    value    : Value;
  end;

var
  entries           : array [EntryId] of Entry;
  returnOrder       : array [EntryId] of EntryId;
  returnCount       : EntryCount;
  queue             : array [EntryId] of WriteBack;
  queueCount        : EntryCount;
  channelWrites     : array [0..CHANNEL_WRITES-1] of ChannelWrite;
  channelWriteCount : WriteCount;
  channelReads      : array [EntryId] of ChannelRead;
  channelReadCount  : EntryCount;
  memory            : array [LineId] of Tags;
  expected          : array [LineId] of Tags;
  update            : Update;
  blocksSent        : BlockCount;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function InSubset(subset : SubsetId; granule : Granule) : boolean;
var rest : 0..SUBSETS;
begin
  rest := subset;
  for g : Granule do
    if g = granule then
      return rest % 2 = 1;
    endif;
    rest := rest / 2;
  endfor;
  return false;
end;

function Joinable(e : EntryId) : boolean;
begin
  return entries[e].state = OPEN
       | entries[e].state = MERGED
       | (JOIN_CLOSING_ENTRY & entries[e].state = CLOSING);
end;

function EntryForLine(line : LineId) : EntryCount;
begin
  for e : EntryId do
    if Joinable(e) & entries[e].line = line then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function FreeEntry() : EntryCount;
begin
  for e : EntryId do
    if entries[e].state = FREE then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function LineClosing(line : LineId) : boolean;
begin
  return exists e : EntryId do
    entries[e].state = CLOSING & entries[e].line = line
  endexists;
end;

function AllPending(e : EntryId) : boolean;
begin
  return forall g : Granule do entries[e].pending[g] endforall;
end;

procedure FreeEntryState(e : EntryId);
begin
  undefine entries[e];
  entries[e].state := FREE;
end;

function Quiet() : boolean;
begin
  return blocksSent = BLOCKS
       & !update.valid
       & queueCount = 0
       & channelWriteCount = 0
       & channelReadCount = 0
       & forall e : EntryId do entries[e].state = FREE endforall;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

procedure Restart();
begin
  undefine entries;
  for e : EntryId do
    entries[e].state := FREE;
  endfor;
  undefine returnOrder;
  returnCount := 0;
  undefine queue;
  queueCount := 0;
  undefine channelWrites;
  channelWriteCount := 0;
  undefine channelReads;
  channelReadCount := 0;
  for l : LineId do
    for g : Granule do
      memory[l][g] := 0;
      expected[l][g] := 0;
    endfor;
  endfor;
  undefine update;
  update.valid := false;
  blocksSent := 0;
end;

startstate
begin
  Restart();
end;

-- ----------------------------------------------------------------------------
-- L2 side
-- ----------------------------------------------------------------------------

-- A raw block writes some granules of one line; its tags are the block number
ruleset line : LineId; subset : SubsetId do
  rule "raw block"
    !update.valid & blocksSent < BLOCKS
  ==>
  begin
    blocksSent := blocksSent + 1;
    update.valid := true;
    update.line := line;
    update.value := blocksSent;
    for g : Granule do
      update.granules[g] := InSubset(subset, g);
      if update.granules[g] then
        expected[line][g] := blocksSent;
      endif;
    endfor;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Tag engine
-- ----------------------------------------------------------------------------

rule "engine takes update"
  update.valid
  & (EntryForLine(update.line) < ENTRIES | FreeEntry() < ENTRIES)
==>
var e : EntryId;
begin
  if EntryForLine(update.line) < ENTRIES then
    e := EntryForLine(update.line);
  else
    e := FreeEntry();
    entries[e].state := OPEN;
    entries[e].line := update.line;
    entries[e].read := READ_WAITING;
    for g : Granule do
      entries[e].pending[g] := false;
      entries[e].tags[g] := STALE;
    endfor;
  endif;

  for g : Granule do
    if update.granules[g] then
      entries[e].pending[g] := true;
      entries[e].tags[g] := update.value;
    endif;
  endfor;

  undefine update;
  update.valid := false;
end;

-- The read of a line that another entry is closing waits for that write-back
ruleset e : EntryId do
  rule "tag-line read request"
    entries[e].state = OPEN
    & entries[e].read = READ_WAITING
    & (READ_BEFORE_WRITE_BACK | !LineClosing(entries[e].line))
  ==>
  begin
    channelReads[channelReadCount].line := entries[e].line;
    channelReads[channelReadCount].behind := channelWriteCount;
    channelReadCount := channelReadCount + 1;
    returnOrder[returnCount] := e;
    returnCount := returnCount + 1;
    entries[e].read := READ_OUT;
  end;
endruleset;

-- Idle time and replacement close only a merged entry
ruleset e : EntryId do
  rule "close entry"
    ((entries[e].state = OPEN | entries[e].state = MERGED) & AllPending(e))
    | entries[e].state = MERGED
    | (CLOSE_OPEN_WHEN_IDLE & entries[e].state = OPEN)
  ==>
  begin
    queue[queueCount].entry := e;
    queue[queueCount].line := entries[e].line;
    queue[queueCount].tags := entries[e].tags;
    queueCount := queueCount + 1;
    entries[e].state := CLOSING;
    if entries[e].read = READ_WAITING then
      entries[e].read := READ_NONE;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Channel
-- ----------------------------------------------------------------------------

rule "channel accepts write-back"
  queueCount > 0 & channelWriteCount < CHANNEL_WRITES
==>
var e : EntryId;
begin
  e := queue[0].entry;
  if entries[e].state != CLOSING then
    error "write-back from an entry that is not closing";
  endif;

  channelWrites[channelWriteCount].line := queue[0].line;
  channelWrites[channelWriteCount].tags := queue[0].tags;
  channelWriteCount := channelWriteCount + 1;
  for i : 0..ENTRIES-2 do
    if i + 1 < queueCount then
      queue[i] := queue[i+1];
    endif;
  endfor;
  queueCount := queueCount - 1;
  undefine queue[queueCount];

  if entries[e].read = READ_OUT & !FREE_AT_WRITE_BACK then
    entries[e].state := DRAINING;
    undefine entries[e].pending;
    undefine entries[e].tags;
  else
    FreeEntryState(e);
  endif;
end;

rule "channel writes line"
  channelWriteCount > 0
==>
begin
  memory[channelWrites[0].line] := channelWrites[0].tags;
  for i : 0..CHANNEL_WRITES-2 do
    if i + 1 < channelWriteCount then
      channelWrites[i] := channelWrites[i+1];
    endif;
  endfor;
  channelWriteCount := channelWriteCount - 1;
  undefine channelWrites[channelWriteCount];
  for i : EntryId do
    if i < channelReadCount then
      if channelReads[i].behind > 0 then
        channelReads[i].behind := channelReads[i].behind - 1;
      endif;
    endif;
  endfor;
end;

-- A read completes after every write accepted before it; returns keep order
rule "tag-line return"
  channelReadCount > 0 & channelReads[0].behind = 0
==>
var e : EntryId;
    line : LineId;
    tags : Tags;
begin
  line := channelReads[0].line;
  tags := memory[line];
  for i : 0..ENTRIES-2 do
    if i + 1 < channelReadCount then
      channelReads[i] := channelReads[i+1];
    endif;
  endfor;
  channelReadCount := channelReadCount - 1;
  undefine channelReads[channelReadCount];

  if returnCount = 0 then
    error "return with no read outstanding";
  endif;
  e := returnOrder[0];
  for i : 0..ENTRIES-2 do
    if i + 1 < returnCount then
      returnOrder[i] := returnOrder[i+1];
    endif;
  endfor;
  returnCount := returnCount - 1;
  undefine returnOrder[returnCount];

  if entries[e].state = FREE | entries[e].read != READ_OUT then
    error "return for an entry without a read";
  endif;
  if entries[e].line != line then
    error "return matched to another line";
  endif;

  switch entries[e].state
  case OPEN:
    for g : Granule do
      if !entries[e].pending[g] then
        entries[e].tags[g] := tags[g];
      endif;
    endfor;
    entries[e].state := MERGED;
    entries[e].read := READ_NONE;
  case CLOSING:
    entries[e].read := READ_NONE;
  case DRAINING:
    FreeEntryState(e);
  else
    error "return in a state that expects none";
  endswitch;
end;

-- A drained design starts over, so a state with no way forward is a deadlock
rule "start over"
  Quiet()
==>
begin
  Restart();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one open or merged entry per line"
  forall a : EntryId do
    forall b : EntryId do
      (a != b
       & (entries[a].state = OPEN | entries[a].state = MERGED)
       & (entries[b].state = OPEN | entries[b].state = MERGED))
      -> entries[a].line != entries[b].line
    endforall
  endforall;

invariant "no return outstanding once every entry is free"
  (forall e : EntryId do entries[e].state = FREE endforall) -> returnCount = 0;

invariant "every granule written ends in memory"
  Quiet() ->
    forall l : LineId do
      forall g : Granule do
        memory[l][g] = expected[l][g]
      endforall
    endforall;

liveness "every line is written back" Quiet();
