-- CONSTANTS

const
  WAIT_QUEUE_DEPTH: 2;
  DRS_QUEUE_DEPTH: 2;
  NDR_QUEUE_DEPTH: 2;

  -- Each rule of the plan below can be switched off (0) to see its check fail.
  WAY_VALID_AT_R: 1;
  FORWARD_IN_FLIGHT: 1;
  RESERVE_FOR_WAITING_REQUESTS: 1;
  REPLAY_KEEPS_PLACE: 1;

-- TYPES

type
  -- Two pages in different leaf blocks of one leaf set, and in one pattern-table set.
  Page: scalarset(2);
  Way: 0..1;
  Stage: 0..4;   -- S T D P R

  PageState: enum { Backed, ZeroPage, PatternPage };
  Operation: enum { Read, WriteZero, WritePattern, WriteOther };
  FillState: enum { FillIdle, FillBusy };
  ReplayState: enum { ReplayNone, ReplayPaused, ReplayInFlight };

  Slot: record
    valid: boolean;
    replay: boolean;
    page: Page;
    operation: Operation;
    tags_read: boolean;
    tags: array [Way] of Page;            -- leaf tag row, read at T
    hit: Way;                             -- hit way, found at D
    data: PageState;                      -- leaf data row of the hit way, read at D
    hit_seen: boolean;                    -- hit found by the compare at D
    pattern_read: boolean;
    pattern_tags: array [Way] of Page;    -- pattern tag rows, read at P
    pattern_valid: array [Way] of boolean;
  end;

  WaitEntry: record
    page: Page;
    operation: Operation;
    fill: boolean;                        -- waits for a fill of its leaf set
  end;

var
  -- architectural rows and way-valid flops
  state: array [Page] of PageState;
  leaf_valid: array [Way] of boolean;
  leaf_tag: array [Way] of Page;
  leaf_data: array [Way] of PageState;
  pattern_valid: array [Way] of boolean;
  pattern_tag: array [Way] of Page;

  -- macro contents and update buffer
  macro_leaf_tag: array [Way] of Page;
  macro_leaf_data: array [Way] of PageState;
  macro_pattern_tag: array [Way] of Page;
  buffered_leaf_tag: boolean;
  buffered_leaf_data: array [Way] of boolean;
  buffered_pattern_tag: array [Way] of boolean;
  aged_leaf_tag: boolean;
  aged_leaf_data: array [Way] of boolean;
  aged_pattern_tag: array [Way] of boolean;

  -- pipeline and side queues
  slot: array [Stage] of Slot;
  wait_queue: array [0..WAIT_QUEUE_DEPTH-1] of WaitEntry;
  wait_count: 0..WAIT_QUEUE_DEPTH;
  replay: ReplayState;
  fill: FillState;
  fill_page: Page;
  drs_count: 0..DRS_QUEUE_DEPTH;
  ndr_count: 0..NDR_QUEUE_DEPTH;

  -- host view
  owed: 0..8;

-- LOOKUPS

function LeafTagRow(w: Way): Page;
begin
  if buffered_leaf_tag then
    return leaf_tag[w];
  endif;
  return macro_leaf_tag[w];
end;

function LeafDataRow(w: Way): PageState;
begin
  if buffered_leaf_data[w] then
    return leaf_data[w];
  endif;
  return macro_leaf_data[w];
end;

function PatternTagRow(w: Way): Page;
begin
  if buffered_pattern_tag[w] then
    return pattern_tag[w];
  endif;
  return macro_pattern_tag[w];
end;

-- UPDATES

procedure ForwardLeaf(w: Way);
begin
  if FORWARD_IN_FLIGHT = 1 then
    for s: Stage do
      if slot[s].valid & slot[s].tags_read then
        slot[s].tags[w] := leaf_tag[w];
        if s >= 2 & slot[s].page = leaf_tag[w] then
          slot[s].hit := w;
          slot[s].data := leaf_data[w];
        endif;
      endif;
    endfor;
  endif;
end;

procedure WriteLeafData(w: Way; value: PageState);
begin
  leaf_data[w] := value;
  buffered_leaf_data[w] := true;
  aged_leaf_data[w] := false;
  ForwardLeaf(w);
end;

procedure WritePatternTag(w: Way; page: Page);
begin
  pattern_tag[w] := page;
  buffered_pattern_tag[w] := true;
  aged_pattern_tag[w] := false;
  if FORWARD_IN_FLIGHT = 1 then
    for s: Stage do
      if slot[s].valid & slot[s].pattern_read then
        slot[s].pattern_tags[w] := page;
      endif;
    endfor;
  endif;
end;

procedure Drain();
begin
  if buffered_leaf_tag & aged_leaf_tag then
    macro_leaf_tag := leaf_tag;
    buffered_leaf_tag := false;
  endif;
  aged_leaf_tag := buffered_leaf_tag;
  for w: Way do
    if buffered_leaf_data[w] & aged_leaf_data[w] then
      macro_leaf_data[w] := leaf_data[w];
      buffered_leaf_data[w] := false;
    endif;
    aged_leaf_data[w] := buffered_leaf_data[w];
    if buffered_pattern_tag[w] & aged_pattern_tag[w] then
      macro_pattern_tag[w] := pattern_tag[w];
      buffered_pattern_tag[w] := false;
    endif;
    aged_pattern_tag[w] := buffered_pattern_tag[w];
  endfor;
end;

-- STAGE READS

procedure ReadStages();
var
  found: boolean;
begin
  -- T: leaf tag row
  if slot[1].valid then
    slot[1].tags_read := true;
    for w: Way do
      if leaf_valid[w] then
        slot[1].tags[w] := LeafTagRow(w);
      else
        undefine slot[1].tags[w];
      endif;
    endfor;
  endif;

  -- D: compare and hit-way data
  if slot[2].valid then
    found := false;
    for w: Way do
      if leaf_valid[w] & !found & !isundefined(slot[2].tags[w]) then
        if slot[2].tags[w] = slot[2].page then
          slot[2].hit := w;
          slot[2].data := LeafDataRow(w);
          found := true;
        endif;
      endif;
    endfor;
    slot[2].hit_seen := found;
  endif;

  -- P: pattern table
  -- Pattern rows are read only for a request whose block hit at D, as in the RTL. A hit
  -- that a fill forwards later brings no pattern row, so that request waits behind the fill.
  if slot[3].valid & slot[3].hit_seen then
    slot[3].pattern_read := true;
    for w: Way do
      slot[3].pattern_valid[w] := pattern_valid[w];
      if pattern_valid[w] then
        slot[3].pattern_tags[w] := PatternTagRow(w);
      else
        undefine slot[3].pattern_tags[w];
      endif;
    endfor;
  endif;
end;

-- QUEUES

procedure PushWait(page: Page; operation: Operation; fill: boolean);
begin
  assert wait_count < WAIT_QUEUE_DEPTH "wait queue overflow";
  wait_queue[wait_count].page := page;
  wait_queue[wait_count].operation := operation;
  wait_queue[wait_count].fill := fill;
  wait_count := wait_count + 1;
end;

procedure PushWaitFront(page: Page; operation: Operation);
begin
  assert wait_count < WAIT_QUEUE_DEPTH "wait queue overflow";
  for i := WAIT_QUEUE_DEPTH - 1 to 1 by -1 do
    if i <= wait_count then
      wait_queue[i] := wait_queue[i - 1];
    endif;
  endfor;
  wait_queue[0].page := page;
  wait_queue[0].operation := operation;
  wait_queue[0].fill := true;
  wait_count := wait_count + 1;
end;

procedure PopWait();
begin
  for i := 0 to WAIT_QUEUE_DEPTH - 2 do
    if i + 1 < wait_count then
      wait_queue[i] := wait_queue[i + 1];
    endif;
  endfor;
  wait_count := wait_count - 1;
  undefine wait_queue[wait_count];
end;

function PageWaiting(page: Page; skip_head: boolean): boolean;
begin
  for i := 0 to WAIT_QUEUE_DEPTH - 1 do
    if i < wait_count & !(skip_head & i = 0) then
      if wait_queue[i].page = page then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function FillWaiting(): boolean;
begin
  for i := 0 to WAIT_QUEUE_DEPTH - 1 do
    if i < wait_count then
      if wait_queue[i].fill then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function Resident(page: Page): boolean;
begin
  for w: Way do
    if leaf_valid[w] then
      if leaf_tag[w] = page then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure Respond(operation: Operation);
begin
  if operation = Read then
    assert drs_count < DRS_QUEUE_DEPTH "request waits at R for a DRS place";
    drs_count := drs_count + 1;
  else
    assert ndr_count < NDR_QUEUE_DEPTH "request waits at R for an NDR place";
    ndr_count := ndr_count + 1;
  endif;
end;

-- DECISION AT R

procedure Decide();
var
  request: Slot;
  hit_found: boolean;
  hit: Way;
  view_tag: Page;
  current: PageState;
  chosen: Way;
  free_found: boolean;
  pattern_found: boolean;
  keeps_place: boolean;
begin
  request := slot[4];
  keeps_place := request.replay & REPLAY_KEEPS_PLACE = 1;

  -- same page, or a hit made by a fill after D: join the wait queue
  if !request.replay &
     (PageWaiting(request.page, false) |
      (!request.hit_seen & Resident(request.page) & FillWaiting())) then
    PushWait(request.page, request.operation, false);
    return;
  endif;

  -- leaf lookup with bypass
  hit_found := false;
  for w: Way do
    if leaf_valid[w] then
      if buffered_leaf_tag then
        view_tag := leaf_tag[w];
      else
        assert !isundefined(request.tags[w]) "leaf tag row needed at R was not read";
        view_tag := request.tags[w];
      endif;
      assert view_tag = leaf_tag[w] "request at R missed a leaf tag update";
      if view_tag = request.page then
        hit_found := true;
        hit := w;
      endif;
    endif;
  endfor;

  if !hit_found then
    if fill = FillIdle then
      fill := FillBusy;
      fill_page := request.page;
    endif;
    if keeps_place then
      wait_queue[0].fill := true;
      replay := ReplayNone;
    elsif request.replay then
      PushWaitFront(request.page, request.operation);
      replay := ReplayNone;
    else
      PushWait(request.page, request.operation, true);
    endif;
    return;
  endif;

  if buffered_leaf_data[hit] then
    current := leaf_data[hit];
  else
    assert !isundefined(request.hit) & request.hit = hit "leaf data row needed at R was not read";
    current := request.data;
  endif;
  assert current = leaf_data[hit] "request at R missed a leaf data update";
  assert current = state[request.page] "leaf data disagrees with the page state";

  -- Every same-page request still queued or replaying is older than a request that did not queue.
  if !request.replay then
    assert !PageWaiting(request.page, false) "same-page requests decided out of order";
    for s: Stage do
      if slot[s].valid & slot[s].replay then
        assert slot[s].page != request.page "same-page requests decided out of order";
      endif;
    endfor;
  endif;

  switch request.operation
  case Read:
    if current = PatternPage then
      pattern_found := false;
      for w: Way do
        if pattern_valid[w] then
          if buffered_pattern_tag[w] then
            view_tag := pattern_tag[w];
          else
            assert !isundefined(request.pattern_tags[w]) "pattern tag row needed at R was not read";
            view_tag := request.pattern_tags[w];
          endif;
          assert view_tag = pattern_tag[w] "request at R missed a pattern tag update";
          if view_tag = request.page then
            pattern_found := true;
          endif;
        endif;
      endfor;
      assert pattern_found "pattern page read without its pattern-table way";
    endif;

  case WriteZero, WritePattern, WriteOther:
    if current = Backed then
      if request.operation = WriteZero then
        WriteLeafData(hit, ZeroPage);
        state[request.page] := ZeroPage;
      elsif request.operation = WritePattern then
        free_found := false;
        for w: Way do
          if !free_found then
            if (WAY_VALID_AT_R = 1 & !pattern_valid[w]) | (WAY_VALID_AT_R = 0 & !request.pattern_valid[w]) then
              chosen := w;
              free_found := true;
            endif;
          endif;
        endfor;
        if free_found then
          assert !pattern_valid[chosen] "two commits in one set took the same way";
          pattern_valid[chosen] := true;
          WritePatternTag(chosen, request.page);
          WriteLeafData(hit, PatternPage);
          state[request.page] := PatternPage;
        endif;
      endif;
    else
      -- write to an elided page: cancel or materialize, both leave it backed
      if current = PatternPage then
        for w: Way do
          if pattern_valid[w] then
            if pattern_tag[w] = request.page then
              pattern_valid[w] := false;
            endif;
          endif;
        endfor;
      endif;
      WriteLeafData(hit, Backed);
      state[request.page] := Backed;
    endif;
  endswitch;

  Respond(request.operation);

  if keeps_place then
    PopWait();
  endif;
  if request.replay then
    replay := ReplayNone;
  endif;
end;

-- FILL

procedure InstallFill();
var
  chosen: Way;
  found: boolean;
begin
  found := false;
  for w: Way do
    if !found & !leaf_valid[w] then
      chosen := w;
      found := true;
    endif;
  endfor;
  assert found "fill found no free way";
  for w: Way do
    if leaf_valid[w] then
      assert leaf_tag[w] != fill_page "leaf block installed twice";
    endif;
  endfor;
  leaf_valid[chosen] := true;
  leaf_tag[chosen] := fill_page;
  buffered_leaf_tag := true;
  aged_leaf_tag := false;
  leaf_data[chosen] := state[fill_page];
  buffered_leaf_data[chosen] := true;
  aged_leaf_data[chosen] := false;
  ForwardLeaf(chosen);
  fill := FillIdle;
  undefine fill_page;
end;

-- ADMISSION

function InFlight(operation_filter: boolean; operation: Operation): 0..8;
var
  count: 0..8;
begin
  count := 0;
  for s: Stage do
    if slot[s].valid & !(slot[s].replay & REPLAY_KEEPS_PLACE = 1) then
      if !operation_filter | (slot[s].operation = Read) = (operation = Read) then
        count := count + 1;
      endif;
    endif;
  endfor;
  for i := 0 to WAIT_QUEUE_DEPTH - 1 do
    if i < wait_count & operation_filter & RESERVE_FOR_WAITING_REQUESTS = 1 then
      if (wait_queue[i].operation = Read) = (operation = Read) then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function Admissible(operation: Operation): boolean;
begin
  if replay != ReplayNone then
    return false;
  endif;
  if wait_count + InFlight(false, operation) + 1 > WAIT_QUEUE_DEPTH then
    return false;
  endif;
  if operation = Read then
    return drs_count + InFlight(true, operation) + 1 <= DRS_QUEUE_DEPTH;
  endif;
  return ndr_count + InFlight(true, operation) + 1 <= NDR_QUEUE_DEPTH;
end;

-- START

startstate
begin
  for p: Page do
    state[p] := Backed;
  endfor;
  for w: Way do
    leaf_valid[w] := false;
    pattern_valid[w] := false;
    buffered_leaf_data[w] := false;
    buffered_pattern_tag[w] := false;
    aged_leaf_data[w] := false;
    aged_pattern_tag[w] := false;
  endfor;
  undefine leaf_tag;
  undefine leaf_data;
  undefine pattern_tag;
  undefine macro_leaf_tag;
  undefine macro_leaf_data;
  undefine macro_pattern_tag;
  buffered_leaf_tag := false;
  aged_leaf_tag := false;
  for s: Stage do
    undefine slot[s];
    slot[s].valid := false;
  endfor;
  undefine wait_queue;
  wait_count := 0;
  replay := ReplayNone;
  fill := FillIdle;
  undefine fill_page;
  drs_count := 0;
  ndr_count := 0;
  owed := 0;
end;

-- CLOCK

ruleset host_valid: boolean; page: Page; operation: Operation;
        drs_ready: boolean; ndr_ready: boolean; fill_returns: boolean do
  rule "clock"
    (host_valid | operation = Read)
    & (fill = FillBusy | !fill_returns)
    & (!host_valid | Admissible(operation))
  ==>
  var
    entering: Slot;
  begin
    -- host port
    if drs_ready & drs_count > 0 then
      assert owed > 0 "response without a request";
      drs_count := drs_count - 1;
      owed := owed - 1;
    endif;
    if ndr_ready & ndr_count > 0 then
      assert owed > 0 "response without a request";
      ndr_count := ndr_count - 1;
      owed := owed - 1;
    endif;

    -- reads, decision, fill
    ReadStages();
    if slot[4].valid then
      Decide();
    endif;
    if fill_returns then
      InstallFill();
    endif;
    Drain();

    -- advance
    for s := 4 to 1 by -1 do
      slot[s] := slot[s - 1];
    endfor;

    undefine entering;
    entering.valid := false;
    if replay = ReplayPaused then
      entering.valid := true;
      entering.replay := true;
      entering.page := wait_queue[0].page;
      entering.operation := wait_queue[0].operation;
      entering.tags_read := false;
      entering.hit_seen := false;
      entering.pattern_read := false;
      replay := ReplayInFlight;
      if REPLAY_KEEPS_PLACE = 0 then
        PopWait();
      endif;
    elsif host_valid then
      entering.valid := true;
      entering.replay := false;
      entering.page := page;
      entering.operation := operation;
      entering.tags_read := false;
      entering.hit_seen := false;
      entering.pattern_read := false;
      owed := owed + 1;
    elsif replay = ReplayNone & wait_count > 0 & fill = FillIdle then
      -- admission pauses one cycle before a replay enters S
      replay := ReplayPaused;
    endif;
    slot[0] := entering;
  end;
end;

-- PROPERTIES

invariant "leaf data rows agree with page states"
  forall w: Way do leaf_valid[w] -> leaf_data[w] = state[leaf_tag[w]] endforall;

invariant "a leaf block sits in one way"
  !(leaf_valid[0] & leaf_valid[1] & leaf_tag[0] = leaf_tag[1]);

invariant "a pattern page holds exactly one way"
  forall p: Page do
    state[p] = PatternPage
    -> exists w: Way do pattern_valid[w] & pattern_tag[w] = p endexists
       & !(pattern_valid[0] & pattern_valid[1] & pattern_tag[0] = p & pattern_tag[1] = p)
  endforall;

liveness "every request is answered"
  owed = 0 & wait_count = 0 & fill = FillIdle;
