const
  LaneCount : 2;
  LineCount : 2;
  MaxRounds : 2;
  RequestLimit : 3;
  CopyOfferEdge : 4;
  QueueDepth : 2;

type
  Lane : 0..LaneCount-1;
  Line : 0..LineCount-1;
  Rounds : 0..MaxRounds;
  Operation : enum { OperationNone, OperationRead, OperationWrite };
  TableState : enum { TableFree, TableCopying, TableCommitted };
  SlotState : enum { SlotIdle, SlotWait, SlotCopy, SlotBusy, SlotRead, SlotRecopy, SlotReady,
                     SlotCommitted, SlotCancelled };

  -- One register of a lane stage. Fields that a stage has not yet filled in
  -- stay undefined.
  Stage : record
    valid : boolean;
    write : boolean;
    line : Line;
    copying : boolean;
    newFrame : boolean;
    set : boolean;
  end;

  Lanes : record
    l0 : Stage;
    l1 : Stage;
    l2 : Stage;
    l3 : Stage;
    l4 : Stage;
    setValid : boolean;
    setLine : Line;
  end;

var
  -- MEMORY
  freshOld : array [Line] of boolean;
  freshNew : array [Line] of boolean;
  requests : 0..RequestLimit;

  -- LANES AND TABLE
  lanes : array [Lane] of Lanes;
  table : TableState;
  window : boolean;

  -- DIRTY TRACKER
  word : array [Lane] of array [Line] of boolean;
  empty : array [Lane] of boolean;

  -- MIGRATION CONTROL
  slot : SlotState;
  waitCount : 0..CopyOfferEdge;
  rounds : Rounds;
  recopy : array [Line] of boolean;
  reportPrevious : boolean;

  -- COPY ENGINE
  outstanding : 0..QueueDepth;
  lastFlags : array [0..QueueDepth-1] of boolean;

procedure ClearStage(var stage : Stage);
begin
  undefine stage;
  stage.valid := false;
end;

startstate "reset"
begin
  for l : Line do
    freshOld[l] := true;
    freshNew[l] := false;
  endfor;
  requests := 0;
  for n : Lane do
    ClearStage(lanes[n].l0);
    ClearStage(lanes[n].l1);
    ClearStage(lanes[n].l2);
    ClearStage(lanes[n].l3);
    ClearStage(lanes[n].l4);
    lanes[n].setValid := false;
    undefine lanes[n].setLine;
    undefine word[n];
    empty[n] := true;
  endfor;
  table := TableFree;
  window := false;
  slot := SlotIdle;
  undefine waitCount;
  undefine rounds;
  undefine recopy;
  reportPrevious := false;
  outstanding := 0;
  undefine lastFlags;
end;

-- Each rule is one rising edge of clk_core. The parameters are the inputs
-- sampled at that edge: both lanes' requests, copy_req_ready, copy_done_valid
-- and a MIGRATE command.
ruleset op0 : Operation; line0 : Line; op1 : Operation; line1 : Line;
        ready : boolean; done : boolean; command : boolean do
  rule "clock edge"
    (op0 != OperationNone | line0 = 0) & (op1 != OperationNone | line1 = 0) &
    requests + (op0 != OperationNone ? 1 : 0) + (op1 != OperationNone ? 1 : 0) <= RequestLimit &
    (!done | outstanding > 0) &
    (!command | slot = SlotIdle)
  ==>
  var
    reportVisible : boolean;
    roundRead : boolean;
    clean : boolean;
    mask : array [Line] of boolean;
    last : boolean;
    found : boolean;
    chosen : Line;
    more : boolean;
    op : Operation;
    line : Line;
  begin
    -- MEMORY ACCESS FROM L4
    -- Both lanes' reads are checked before either write lands, because the
    -- order of same-edge accesses is free.
    for n : Lane do
      if lanes[n].l4.valid & !lanes[n].l4.write then
        if lanes[n].l4.newFrame then
          assert freshNew[lanes[n].l4.line] "stale read from the new frame";
        else
          assert freshOld[lanes[n].l4.line] "stale read from the old frame";
        endif;
      endif;
    endfor;
    for n : Lane do
      if lanes[n].l4.valid & lanes[n].l4.write then
        if lanes[n].l4.newFrame then
          freshNew[lanes[n].l4.line] := true;
          freshOld[lanes[n].l4.line] := false;
        else
          assert slot != SlotCommitted "write lands in the old frame after the commit";
          freshOld[lanes[n].l4.line] := true;
          freshNew[lanes[n].l4.line] := false;
        endif;
      endif;
    endfor;

    -- REPORTS SEEN BY MIGRATION CONTROL
    reportVisible := false;
    for n : Lane do
      if lanes[n].l2.valid then
        if lanes[n].l2.copying & lanes[n].l2.write then
          reportVisible := true;
        endif;
      endif;
    endfor;

    -- COPY ENGINE
    -- The copy engine reads the old frame at the transfer, after the writes
    -- that landed at this edge.
    if done then
      last := lastFlags[0];
      assert slot = SlotBusy | slot = SlotRecopy "copy-done that no state expects";
      for i : 0..QueueDepth-1 do
        if i + 1 < outstanding then
          lastFlags[i] := lastFlags[i + 1];
        endif;
      endfor;
      undefine lastFlags[outstanding - 1];
      outstanding := outstanding - 1;
      if last then
        assert slot = SlotBusy "last copy-done before the last request";
        slot := SlotRead;
      endif;
    elsif ready & slot = SlotCopy & outstanding < QueueDepth then
      for l : Line do
        freshNew[l] := freshOld[l];
      endfor;
      lastFlags[outstanding] := true;
      outstanding := outstanding + 1;
      slot := SlotBusy;
    elsif ready & slot = SlotRecopy & outstanding < QueueDepth then
      found := false;
      more := false;
      for l : Line do
        if recopy[l] then
          if found then
            more := true;
          else
            found := true;
            chosen := l;
          endif;
        endif;
      endfor;
      freshNew[chosen] := freshOld[chosen];
      recopy[chosen] := false;
      lastFlags[outstanding] := !more;
      outstanding := outstanding + 1;
      if !more then
        undefine recopy;
        slot := SlotBusy;
      endif;
    endif;

    -- DIRTY TRACKER
    -- A set that writes at the edge of a round read is folded into what the
    -- round read.
    roundRead := slot = SlotRead & !done;
    if roundRead then
      for l : Line do
        mask[l] := false;
      endfor;
      for n : Lane do
        for l : Line do
          if !empty[n] then
            mask[l] := mask[l] | word[n][l];
          endif;
        endfor;
        if lanes[n].setValid then
          mask[lanes[n].setLine] := true;
        endif;
        undefine word[n];
        empty[n] := true;
      endfor;
    else
      for n : Lane do
        if lanes[n].setValid then
          if empty[n] then
            for l : Line do
              word[n][l] := l = lanes[n].setLine;
            endfor;
            empty[n] := false;
          else
            word[n][lanes[n].setLine] := true;
          endif;
        endif;
      endfor;
    endif;

    -- LANE PIPELINE
    -- The table is read before this edge's write and the window is searched
    -- with its contents from after the previous edge.
    for n : Lane do
      lanes[n].setValid := lanes[n].l3.valid & lanes[n].l3.set;
      if lanes[n].setValid then
        lanes[n].setLine := lanes[n].l3.line;
      else
        undefine lanes[n].setLine;
      endif;

      lanes[n].l4 := lanes[n].l3;
      if lanes[n].l4.valid then
        undefine lanes[n].l4.copying;
        undefine lanes[n].l4.set;
      endif;

      lanes[n].l3 := lanes[n].l2;
      if lanes[n].l3.valid then
        lanes[n].l3.newFrame := window;
        lanes[n].l3.set := !window & lanes[n].l3.copying & lanes[n].l3.write;
      endif;

      lanes[n].l2 := lanes[n].l1;

      lanes[n].l1 := lanes[n].l0;
      if lanes[n].l1.valid then
        lanes[n].l1.copying := table = TableCopying;
        assert !(table = TableCommitted & !window) "lookup sees part of the commit";
      endif;

      op := n = 0 ? op0 : op1;
      line := n = 0 ? line0 : line1;
      ClearStage(lanes[n].l0);
      if op != OperationNone then
        lanes[n].l0.valid := true;
        lanes[n].l0.write := op = OperationWrite;
        lanes[n].l0.line := line;
        requests := requests + 1;
      endif;
    endfor;

    -- MIGRATION CONTROL
    if command then
      table := TableCopying;
      slot := SlotWait;
      waitCount := 0;
      rounds := 0;
      for n : Lane do
        undefine word[n];
        empty[n] := true;
      endfor;
    -- The page copy is offered in the cycle after edge A+4.
    elsif slot = SlotWait then
      if waitCount = CopyOfferEdge - 1 then
        undefine waitCount;
        slot := SlotCopy;
      else
        waitCount := waitCount + 1;
      endif;
    elsif roundRead then
      rounds := rounds + 1;
      clean := !reportVisible & !reportPrevious;
      for l : Line do
        clean := clean & !mask[l];
      endfor;
      if clean then
        slot := SlotReady;
      elsif rounds = MaxRounds then
        slot := SlotCancelled;
      else
        for l : Line do
          recopy[l] := mask[l];
        endfor;
        if exists l : Line do mask[l] endexists then
          slot := SlotRecopy;
        else
          undefine recopy;
          slot := SlotRead;
        endif;
      endif;
    elsif slot = SlotReady then
      if reportVisible then
        if rounds < MaxRounds then
          slot := SlotRead;
        else
          slot := SlotCancelled;
        endif;
      else
        for l : Line do
          assert freshNew[l] "commit loses a write";
        endfor;
        table := TableCommitted;
        window := true;
        slot := SlotCommitted;
        undefine rounds;
      endif;
    endif;

    if slot = SlotCancelled & table != TableFree then
      table := TableFree;
      undefine rounds;
      undefine recopy;
    endif;

    if slot = SlotCommitted | slot = SlotCancelled | slot = SlotIdle then
      reportPrevious := false;
    else
      reportPrevious := reportVisible;
    endif;
  end;
endruleset;

invariant "new frame holds the last write after the commit"
  slot = SlotCommitted -> forall l : Line do freshNew[l] endforall;

invariant "old frame holds the last write before the commit"
  slot != SlotCommitted ->
  (forall l : Line do freshOld[l] endforall |
   exists n : Lane do lanes[n].l0.valid | lanes[n].l1.valid | lanes[n].l2.valid |
                      lanes[n].l3.valid | lanes[n].l4.valid endexists);

liveness "the migration ends"
  slot = SlotCommitted | slot = SlotCancelled;
