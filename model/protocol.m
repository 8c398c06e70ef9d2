const
  PageCount : 2;
  LineCount : 2;
  AgentCount : 2;
  WayCount : 1;
  WindowDepth : 2;
  SequenceCount : 4;
  MaxRounds : 2;
  CreditCount : 1;
  QueueDepth : 2;
  CommandLimit : 3;
  ResetLimit : 1;

type
  Page : 0..PageCount-1;
  Side : 0..1;
  Frame : 0..2*PageCount-1;
  Line : 0..LineCount-1;
  Agent : 0..AgentCount-1;
  Way : 0..WayCount-1;
  WindowIndex : 0..WindowDepth-1;
  WindowCount : 0..WindowDepth;
  Sequence : 0..SequenceCount-1;
  Rounds : 0..MaxRounds;
  QueueIndex : 0..QueueDepth-1;
  QueueCount : 0..QueueDepth;
  Credits : 0..CreditCount;
  PendingIndex : 0..CreditCount-1;

  SlotState : enum { SlotFree, SlotCopy, SlotBusy, SlotRead, SlotRecopy, SlotReady, SlotCancel };
  TableState : enum { TableFree, TableCopying, TableCommitted };
  Status : enum { StatusOk, StatusConflict, StatusBusy, StatusCancelled, StatusCopyError };

  -- Pages own disjoint frame pairs (page p lives at frame p or p + PageCount),
  -- so a migration only flips the side and old = new cannot be asked for.
  SlotRecord : record
    state : SlotState;
    page : Page;
    side : Side;
    rounds : Rounds;
    failed : boolean;
    recopy : array [Line] of boolean;
    dirty : array [Line] of boolean;
    status : Status;
  end;

  TableRecord : record
    state : TableState;
    page : Page;
    side : Side;
  end;

  WindowRecord : record
    page : Page;
    side : Side;
    sequence : Sequence;
    sent : boolean;
  end;

  CopyRecord : record
    slot : Way;
    last : boolean;
    page : Page;
    side : Side;
    whole : boolean;
    line : Line;
    performed : boolean;
    failed : boolean;
  end;

  Broadcast : record
    page : Page;
    side : Side;
    sequence : Sequence;
  end;

  AgentRecord : record
    view : array [Page] of Side;
    pending : array [PendingIndex] of Broadcast;
    count : 0..CreditCount;
    initial : Credits;
  end;

  SampleRecord : record
    valid : boolean;
    index : WindowIndex;
    sequence : Sequence;
    sent : boolean;
    result : boolean;
  end;

  HostRecord : record
    waiting : boolean;
    outstanding : 0..2;
  end;

var
  -- HOST AND MEMORY
  fresh : array [Frame] of array [Line] of boolean;
  owner : array [Page] of Side;
  host : array [Page] of HostRecord;
  issued : 0..CommandLimit;
  resets : 0..ResetLimit;

  -- ENGINE
  command : record valid : boolean; page : Page; side : Side; end;
  completion : record valid : boolean; page : Page; status : Status; end;
  slots : array [Way] of SlotRecord;
  table : array [Way] of TableRecord;
  window : array [WindowIndex] of WindowRecord;
  head : WindowIndex;
  entries : WindowCount;
  nextSequence : Sequence;
  credit : array [Agent] of Credits;
  lastSent : array [Agent] of Sequence;
  lastAcked : array [Agent] of Sequence;
  sample : SampleRecord;

  -- COPY ENGINE AND AGENTS
  copyQueue : array [QueueIndex] of CopyRecord;
  copyCount : QueueCount;
  agents : array [Agent] of AgentRecord;

function FrameOf(page : Page; side : Side) : Frame;
begin
  return page + side * PageCount;
end;

-- Page 0 is mapped by agent 0 alone and page 1 by both, so that
-- consecutive window entries have different masks.
function InMask(page : Page; agent : Agent) : boolean;
begin
  return page = 1 | agent = 0;
end;

function InFlight(way : Way) : boolean;
begin
  return slots[way].state != SlotFree;
end;

function WindowSlot(offset : WindowCount) : WindowIndex;
begin
  return (head + offset) % WindowDepth;
end;

function SlotFrameMatches(way : Way; frame : Frame) : boolean;
begin
  return InFlight(way) &
         (FrameOf(slots[way].page, slots[way].side) = frame |
          FrameOf(slots[way].page, 1 - slots[way].side) = frame);
end;

function WindowFrameMatches(frame : Frame) : boolean;
begin
  for i : WindowIndex do
    if i < entries then
      if FrameOf(window[WindowSlot(i)].page, window[WindowSlot(i)].side) = frame |
         FrameOf(window[WindowSlot(i)].page, 1 - window[WindowSlot(i)].side) = frame then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure ClearSlot(way : Way);
begin
  undefine slots[way];
  slots[way].state := SlotFree;
end;

procedure ClearTable(way : Way);
begin
  undefine table[way];
  table[way].state := TableFree;
end;

procedure ClearAgent(agent : Agent);
begin
  undefine agents[agent].pending;
  agents[agent].count := 0;
  agents[agent].initial := CreditCount;
end;

procedure ClearSample();
begin
  undefine sample;
  sample.valid := false;
end;

procedure EngineReset();
begin
  for w : Way do
    ClearSlot(w);
    ClearTable(w);
  endfor;
  undefine window;
  undefine copyQueue;
  head := 0;
  entries := 0;
  nextSequence := 0;
  copyCount := 0;
  for a : Agent do
    credit[a] := 0;
    lastSent[a] := 0;
    lastAcked[a] := 0;
    ClearAgent(a);
  endfor;
  ClearSample();
  undefine command;
  command.valid := false;
  undefine completion;
  completion.valid := false;
end;

-- Report of a write hit to a page waiting for its commit
procedure LateReport(way : Way);
begin
  if slots[way].state = SlotReady then
    if slots[way].rounds < MaxRounds then
      slots[way].state := SlotRead;
    else
      slots[way].state := SlotCancel;
      slots[way].status := StatusCancelled;
    endif;
  endif;
end;

procedure PopCopy();
begin
  for i : QueueIndex do
    if i + 1 < copyCount then
      copyQueue[i] := copyQueue[i + 1];
    endif;
  endfor;
  undefine copyQueue[copyCount - 1];
  copyCount := copyCount - 1;
end;

procedure PushCopy(way : Way; whole : boolean; line : Line; last : boolean);
begin
  copyQueue[copyCount].slot := way;
  copyQueue[copyCount].last := last;
  copyQueue[copyCount].page := slots[way].page;
  copyQueue[copyCount].side := slots[way].side;
  copyQueue[copyCount].whole := whole;
  copyQueue[copyCount].line := line;
  copyQueue[copyCount].performed := false;
  copyQueue[copyCount].failed := false;
  copyCount := copyCount + 1;
end;

startstate "reset"
begin
  for f : Frame do
    for l : Line do
      fresh[f][l] := f < PageCount;
    endfor;
  endfor;
  for p : Page do
    owner[p] := 0;
    host[p].waiting := false;
    host[p].outstanding := 0;
  endfor;
  for a : Agent do
    for p : Page do
      agents[a].view[p] := 0;
    endfor;
  endfor;
  issued := 0;
  resets := 0;
  EngineReset();
end;

-- COMMANDS

ruleset p : Page do
  rule "host sends MIGRATE"
    !command.valid & issued < CommandLimit & !host[p].waiting & host[p].outstanding < 2
  ==>
  begin
    command.valid := true;
    command.page := p;
    command.side := owner[p];
    host[p].waiting := true;
    host[p].outstanding := host[p].outstanding + 1;
    issued := issued + 1;
  end;
endruleset;

rule "engine decides MIGRATE"
  command.valid
==>
var
  oldFrame : Frame;
  newFrame : Frame;
  conflict : boolean;
  free : boolean;
  chosen : Way;
begin
  oldFrame := FrameOf(command.page, command.side);
  newFrame := FrameOf(command.page, 1 - command.side);
  conflict := WindowFrameMatches(oldFrame) | WindowFrameMatches(newFrame);
  for w : Way do
    conflict := conflict | SlotFrameMatches(w, oldFrame) | SlotFrameMatches(w, newFrame);
  endfor;
  free := false;
  for w : Way do
    if !free & !InFlight(w) then
      free := true;
      chosen := w;
    endif;
  endfor;

  if conflict | !free then
    if !completion.valid then
      completion.valid := true;
      completion.page := command.page;
      completion.status := conflict ? StatusConflict : StatusBusy;
      undefine command;
      command.valid := false;
    endif;
  else
    slots[chosen].state := SlotCopy;
    slots[chosen].page := command.page;
    slots[chosen].side := command.side;
    slots[chosen].rounds := 0;
    slots[chosen].failed := false;
    for l : Line do
      slots[chosen].dirty[l] := false;
      slots[chosen].recopy[l] := false;
    endfor;
    table[chosen].state := TableCopying;
    table[chosen].page := command.page;
    table[chosen].side := command.side;
    undefine command;
    command.valid := false;
  endif;
end;

rule "host takes completion"
  completion.valid
==>
begin
  assert host[completion.page].outstanding > 0 "completion without a command";
  host[completion.page].outstanding := host[completion.page].outstanding - 1;
  if completion.status != StatusOk then
    host[completion.page].waiting := false;
  endif;
  undefine completion;
  completion.valid := false;
end;

-- COPY REQUESTS AND ROUNDS

ruleset w : Way do
  rule "offer page copy"
    slots[w].state = SlotCopy & copyCount < QueueDepth
  ==>
  begin
    PushCopy(w, true, 0, true);
    slots[w].state := SlotBusy;
  end;

  rule "offer line recopy"
    slots[w].state = SlotRecopy & copyCount < QueueDepth
  ==>
  var
    line : Line;
    found : boolean;
    more : boolean;
  begin
    found := false;
    more := false;
    for l : Line do
      if slots[w].recopy[l] then
        if found then
          more := true;
        else
          found := true;
          line := l;
        endif;
      endif;
    endfor;
    assert found "recopy state without a line";
    slots[w].recopy[line] := false;
    PushCopy(w, false, line, !more);
    if !more then
      undefine slots[w].recopy;
      slots[w].state := SlotBusy;
    endif;
  end;

  rule "round read"
    slots[w].state = SlotRead
  ==>
  var
    dirty : boolean;
  begin
    slots[w].rounds := slots[w].rounds + 1;
    dirty := false;
    for l : Line do
      dirty := dirty | slots[w].dirty[l];
    endfor;
    if !dirty then
      slots[w].state := SlotReady;
    elsif slots[w].rounds = MaxRounds then
      slots[w].state := SlotCancel;
      slots[w].status := StatusCancelled;
    else
      slots[w].recopy := slots[w].dirty;
      slots[w].state := SlotRecopy;
    endif;
    for l : Line do
      slots[w].dirty[l] := false;
    endfor;
  end;

  rule "commit"
    slots[w].state = SlotReady & entries < WindowDepth
  ==>
  var
    tail : WindowIndex;
  begin
    for i : QueueIndex do
      if i < copyCount then
        assert copyQueue[i].slot != w "commit with a copy outstanding";
      endif;
    endfor;
    table[w].state := TableCommitted;
    tail := WindowSlot(entries);
    window[tail].page := slots[w].page;
    window[tail].side := slots[w].side;
    window[tail].sequence := nextSequence;
    window[tail].sent := false;
    entries := entries + 1;
    nextSequence := (nextSequence + 1) % SequenceCount;
    owner[slots[w].page] := 1 - slots[w].side;
    host[slots[w].page].waiting := false;
    ClearSlot(w);
  end;

  rule "cancel"
    slots[w].state = SlotCancel & !completion.valid
  ==>
  begin
    for i : QueueIndex do
      if i < copyCount then
        assert copyQueue[i].slot != w "cancel with a copy outstanding";
      endif;
    endfor;
    completion.valid := true;
    completion.page := slots[w].page;
    completion.status := slots[w].status;
    ClearTable(w);
    ClearSlot(w);
  end;
endruleset;

-- COPY ENGINE

ruleset failed : boolean do
  rule "copy engine performs request"
    exists i : QueueIndex do i < copyCount & !copyQueue[i].performed endexists
  ==>
  var
    next : QueueIndex;
    found : boolean;
    oldFrame : Frame;
    newFrame : Frame;
  begin
    found := false;
    for i : QueueIndex do
      if !found & i < copyCount then
        if !copyQueue[i].performed then
          found := true;
          next := i;
        endif;
      endif;
    endfor;
    oldFrame := FrameOf(copyQueue[next].page, copyQueue[next].side);
    newFrame := FrameOf(copyQueue[next].page, 1 - copyQueue[next].side);
    if !failed then
      for l : Line do
        if copyQueue[next].whole | copyQueue[next].line = l then
          fresh[newFrame][l] := fresh[oldFrame][l];
        endif;
      endfor;
    endif;
    copyQueue[next].performed := true;
    copyQueue[next].failed := failed;
  end;
endruleset;

rule "copy-done report"
  copyCount > 0 & copyQueue[0].performed
==>
var
  way : Way;
begin
  way := copyQueue[0].slot;
  -- A recopy can report before the slot has offered its last one.
  assert slots[way].state = SlotBusy | slots[way].state = SlotRecopy "copy-done for a slot that expects none";
  if copyQueue[0].failed then
    slots[way].failed := true;
  endif;
  if copyQueue[0].last then
    assert slots[way].state = SlotBusy "last copy-done before the last request";
    if slots[way].failed then
      slots[way].state := SlotCancel;
      slots[way].status := StatusCopyError;
    else
      slots[way].state := SlotRead;
    endif;
  endif;
  PopCopy();
end;

-- LANES

-- An agent uses its mapping, or the new frame of a broadcast that it has
-- received but not yet acknowledged.
ruleset a : Agent; p : Page; l : Line; write : boolean; early : boolean do
  rule "lane request"
    InMask(p, a) &
    (!early | exists i : PendingIndex do i < agents[a].count & agents[a].pending[i].page = p endexists)
  ==>
  var
    side : Side;
    frame : Frame;
  begin
    side := agents[a].view[p];
    if early then
      for i : PendingIndex do
        if i < agents[a].count then
          if agents[a].pending[i].page = p then
            side := 1 - agents[a].pending[i].side;
          endif;
        endif;
      endfor;
    endif;
    frame := FrameOf(p, side);

    for i : WindowIndex do
      if i < entries then
        if window[WindowSlot(i)].page = p & window[WindowSlot(i)].side = side then
          frame := FrameOf(p, 1 - side);
        endif;
      endif;
    endfor;

    if write then
      for w : Way do
        if table[w].state = TableCopying & FrameOf(table[w].page, table[w].side) = frame then
          assert InFlight(w) "table hit on a free slot";
          slots[w].dirty[l] := true;
          LateReport(w);
        endif;
      endfor;
      assert frame = FrameOf(p, owner[p]) "write to a frame that does not own the page";
      fresh[frame][l] := true;
      fresh[FrameOf(p, 1 - side)][l] := frame != FrameOf(p, side);
      fresh[FrameOf(p, side)][l] := frame = FrameOf(p, side);
    else
      assert fresh[frame][l] "stale read";
    endif;
  end;
endruleset;

-- INVALIDATION

rule "broadcast"
  exists i : WindowIndex do
    i < entries & !window[WindowSlot(i)].sent &
    forall a : Agent do !InMask(window[WindowSlot(i)].page, a) | credit[a] > 0 endforall
  endexists
==>
var
  next : WindowIndex;
  found : boolean;
  sequence : Sequence;
begin
  found := false;
  for i : WindowIndex do
    if !found & i < entries then
      if !window[WindowSlot(i)].sent then
        found := true;
        next := WindowSlot(i);
      endif;
    endif;
  endfor;
  for a : Agent do
    if !InMask(window[next].page, a) then
    elsif credit[a] = 0 then
      found := false;
    endif;
  endfor;
  if found then
    sequence := window[next].sequence;
    for a : Agent do
      if InMask(window[next].page, a) then
        credit[a] := credit[a] - 1;
        if lastSent[a] = lastAcked[a] then
          lastAcked[a] := (sequence + SequenceCount - 1) % SequenceCount;
        endif;
        lastSent[a] := sequence;
        assert agents[a].count < CreditCount "broadcast beyond the agent's credits";
        agents[a].pending[agents[a].count].page := window[next].page;
        agents[a].pending[agents[a].count].side := window[next].side;
        agents[a].pending[agents[a].count].sequence := sequence;
        agents[a].count := agents[a].count + 1;
      endif;
    endfor;
    window[next].sent := true;
  endif;
end;

ruleset a : Agent do
  rule "initial credit"
    agents[a].initial > 0
  ==>
  begin
    agents[a].initial := agents[a].initial - 1;
    credit[a] := credit[a] + 1;
  end;

  -- The agent returns the credit with the acknowledgment.
  rule "agent acknowledges"
    agents[a].count > 0
  ==>
  var
    broadcast : Broadcast;
  begin
    broadcast := agents[a].pending[0];
    agents[a].view[broadcast.page] := 1 - broadcast.side;
    for i : PendingIndex do
      if i + 1 < agents[a].count then
        agents[a].pending[i] := agents[a].pending[i + 1];
      endif;
    endfor;
    undefine agents[a].pending[agents[a].count - 1];
    agents[a].count := agents[a].count - 1;

    assert lastSent[a] != lastAcked[a] "acknowledgment with nothing outstanding";
    assert broadcast.sequence = (lastAcked[a] + 1) % SequenceCount "acknowledgment out of order";
    lastAcked[a] := broadcast.sequence;
    assert credit[a] < CreditCount "credit beyond the agent's count";
    credit[a] := credit[a] + 1;
  end;
endruleset;

-- RETIREMENT

-- Stage 1 takes (acked - head + 1) mod SequenceCount, so one behind is 0 and
-- an agent outside the mask gives the largest value.
rule "reduction sample"
  entries > 0
==>
var
  distance : Sequence;
  least : Sequence;
begin
  least := SequenceCount - 1;
  for a : Agent do
    if InMask(window[head].page, a) then
      distance := (lastAcked[a] + SequenceCount - window[head].sequence + 1) % SequenceCount;
      if distance < least then
        least := distance;
      endif;
    endif;
  endfor;
  sample.valid := true;
  sample.index := head;
  sample.sequence := window[head].sequence;
  sample.sent := window[head].sent;
  sample.result := least > 0;
end;

rule "retire"
  entries > 0 & sample.valid & sample.index = head &
  sample.sequence = window[head].sequence & sample.sent & sample.result &
  !completion.valid
==>
var
  page : Page;
begin
  page := window[head].page;
  for a : Agent do
    if InMask(page, a) then
      assert agents[a].view[page] = 1 - window[head].side "retired before the agent acknowledged";
    endif;
  endfor;
  completion.valid := true;
  completion.page := page;
  completion.status := StatusOk;
  undefine window[head];
  head := (head + 1) % WindowDepth;
  entries := entries - 1;
end;

-- RESET

-- A committed page that has not retired has no defined home after a core
-- reset, so the reset is taken only with an empty window.
rule "core reset"
  resets < ResetLimit & entries = 0
==>
begin
  EngineReset();
  for p : Page do
    host[p].waiting := false;
    host[p].outstanding := 0;
  endfor;
  resets := resets + 1;
end;

-- PROPERTIES

invariant "owner frame holds the last write"
  forall p : Page do forall l : Line do fresh[FrameOf(p, owner[p])][l] endforall endforall;

invariant "one migration per page"
  forall p : Page do
    (exists w : Way do InFlight(w) & slots[w].page = p endexists) ->
    !(exists i : WindowIndex do i < entries & window[WindowSlot(i)].page = p endexists)
  endforall;

invariant "slot copies from the owner"
  forall w : Way do InFlight(w) -> slots[w].side = owner[slots[w].page] endforall;

invariant "window entry points at the owner"
  forall i : WindowIndex do
    i < entries -> 1 - window[WindowSlot(i)].side = owner[window[WindowSlot(i)].page]
  endforall;

invariant "sequences follow the window"
  forall i : WindowIndex do
    i + 1 < entries ->
    window[WindowSlot(i + 1)].sequence = (window[WindowSlot(i)].sequence + 1) % SequenceCount
  endforall;

invariant "broadcasts leave in window order"
  forall i : WindowIndex do
    i + 1 < entries -> (window[WindowSlot(i + 1)].sent -> window[WindowSlot(i)].sent)
  endforall;

liveness "every command completes"
  forall p : Page do host[p].outstanding = 0 endforall;
