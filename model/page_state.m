-- CONSTANTS

const
  PAGES: 2;
  LINES: 1;
  WAYS: 1;
  HOST_FIFO_DEPTH: 2;
  BACKGROUND_FIFO_DEPTH: 2;
  FREE_QUEUE_DEPTH: 2;
  WAIT_QUEUE_DEPTH: 2;

  -- Each rule of the plan below can be switched off (0) to see its check fail.
  CANCEL_QUEUED_FREE: 1;
  FREE_WAITS_FOR_HOST_COMMANDS: 1;
  SEPARATE_CREDITS: 1;
  REGION_CLEAR: 1;
  REPLAY_AFTER_LINES_LEAVE_FIFO: 1;
  WAIT_FOR_FIRST_CREDITS: 1;

-- TYPES

type
  Page: scalarset(PAGES);
  Line: 0..LINES-1;
  Way: 0..WAYS-1;

  Data: enum { ZeroLine, PatternLine, MixedLine, UnknownLine };
  PageState: enum { Backed, ZeroPage, PatternPage, LostPage, Garbage };
  Operation: enum { Read, FullWrite, PartialWrite };
  Wait: enum { Done, BehindPage, ForFill, ForMaterializer };
  BackgroundKind: enum { RegionClear, WriteBack, Fill, MaterializeLine };
  FillState: enum { FillIdle, FillWanted, FillPending };
  MaterializerState: enum { MaterializerIdle, NeedAlloc, WaitGrant, WritingLines, Granted, Refused };
  AllocatorSlot: enum { SlotEmpty, SlotPending, SlotHolding };
  Reply: enum { NoReply, GrantReply, RefuseReply };

  Request: record
    operation: Operation;
    page: Page;
    line: Line;
    data: Data;           -- written data, or expected data of a read
  end;

  WaitEntry: record
    request: Request;
    waits: Wait;
  end;

  BackgroundCommand: record
    kind: BackgroundKind;
    page: Page;
    line: Line;
    data: Data;
    state: PageState;
  end;

  FreeEntry: record
    page: Page;
    ahead: 0..HOST_FIFO_DEPTH;   -- host DRAM commands still to be accepted
  end;

var
  -- host view and DRAM
  expected: array [Page] of array [Line] of Data;
  expected_lost: array [Page] of boolean;
  expected_elided: array [Page] of boolean;
  dram: array [Page] of array [Line] of Data;
  leaf_table: array [Page] of PageState;

  -- metadata
  summary: boolean;
  leaf_valid: boolean;
  leaf_dirty: boolean;
  leaf_block: Page;
  leaf_state: PageState;
  way_valid: array [Way] of boolean;
  way_page: array [Way] of Page;
  way_data: array [Way] of Data;

  -- tracker
  tracker_valid: boolean;
  tracker_page: Page;
  tracker_class: Data;
  tracker_seen: array [Line] of boolean;

  -- queues
  host_fifo: array [0..HOST_FIFO_DEPTH-1] of Request;
  host_count: 0..HOST_FIFO_DEPTH;
  background_fifo: array [0..BACKGROUND_FIFO_DEPTH-1] of BackgroundCommand;
  background_count: 0..BACKGROUND_FIFO_DEPTH;
  free_queue: array [0..FREE_QUEUE_DEPTH-1] of FreeEntry;
  free_count: 0..FREE_QUEUE_DEPTH;
  wait_queue: array [0..WAIT_QUEUE_DEPTH-1] of WaitEntry;
  wait_count: 0..WAIT_QUEUE_DEPTH;

  -- engines
  fill: FillState;
  fill_block: Page;
  materializer: MaterializerState;
  materializer_page: Page;
  lines_outstanding: 0..LINES;

  -- allocator link
  alloc_credit: 0..1;
  free_credit: 0..1;
  alloc_credit_seen: boolean;
  free_credit_seen: boolean;
  host_open: boolean;
  backing: array [Page] of boolean;
  allocator_slot: AllocatorSlot;
  allocator_page: Page;
  reply: Reply;
  restoring: boolean;
  reset_done: boolean;

-- QUEUE FUNCTIONS

procedure PushHost(operation: Operation; page: Page; line: Line; data: Data);
begin
  assert host_count < HOST_FIFO_DEPTH "host DRAM command FIFO overflow";
  host_fifo[host_count].operation := operation;
  host_fifo[host_count].page := page;
  host_fifo[host_count].line := line;
  host_fifo[host_count].data := data;
  host_count := host_count + 1;
end;

procedure PopHost();
begin
  for i := 0 to HOST_FIFO_DEPTH - 2 do
    if i + 1 < host_count then
      host_fifo[i] := host_fifo[i + 1];
    endif;
  endfor;
  host_count := host_count - 1;
  undefine host_fifo[host_count];
end;

procedure PushBackground(kind: BackgroundKind);
begin
  assert background_count < BACKGROUND_FIFO_DEPTH "background FIFO overflow";
  undefine background_fifo[background_count];
  background_fifo[background_count].kind := kind;
  background_count := background_count + 1;
end;

procedure PopBackground();
begin
  for i := 0 to BACKGROUND_FIFO_DEPTH - 2 do
    if i + 1 < background_count then
      background_fifo[i] := background_fifo[i + 1];
    endif;
  endfor;
  background_count := background_count - 1;
  undefine background_fifo[background_count];
end;

procedure RemoveFree(index: 0..FREE_QUEUE_DEPTH-1);
begin
  for i := 0 to FREE_QUEUE_DEPTH - 2 do
    if i >= index & i + 1 < free_count then
      free_queue[i] := free_queue[i + 1];
    endif;
  endfor;
  free_count := free_count - 1;
  undefine free_queue[free_count];
end;

procedure PushWait(request: Request; waits: Wait);
begin
  assert wait_count < WAIT_QUEUE_DEPTH "wait queue overflow";
  wait_queue[wait_count].request := request;
  wait_queue[wait_count].waits := waits;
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

function FreeQueued(page: Page): boolean;
begin
  for i := 0 to FREE_QUEUE_DEPTH - 1 do
    if i < free_count then
      if free_queue[i].page = page then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function PageWaiting(page: Page): boolean;
begin
  for i := 0 to WAIT_QUEUE_DEPTH - 1 do
    if i < wait_count then
      if wait_queue[i].request.page = page then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- METADATA FUNCTIONS

function Resident(page: Page): boolean;
begin
  return leaf_valid & leaf_block = page;
end;

procedure SetState(page: Page; state: PageState);
begin
  assert summary & Resident(page) "state update without a resident leaf block";
  leaf_state := state;
  leaf_dirty := true;
end;

procedure ReleaseWay(page: Page);
begin
  for w: Way do
    if way_valid[w] then
      if way_page[w] = page then
        way_valid[w] := false;
        undefine way_page[w];
        undefine way_data[w];
      endif;
    endif;
  endfor;
end;

procedure DropTracker();
begin
  tracker_valid := false;
  undefine tracker_page;
  undefine tracker_class;
  undefine tracker_seen;
end;

procedure CheckRead(page: Page; line: Line; data: Data);
begin
  assert !expected_lost[page] "a lost page was answered without poison";
  if expected[page][line] != UnknownLine then
    assert data = expected[page][line] "read returned data other than the last write";
  endif;
end;

-- COMMIT

procedure Commit(page: Page; class: Data);
var
  chosen: Way;
  found: boolean;
begin
  found := false;
  if class != ZeroLine then
    for w: Way do
      if !found & !way_valid[w] then
        chosen := w;
        found := true;
      endif;
    endfor;
    if !found then
      return;
    endif;
  endif;

  if !summary then
    assert !leaf_valid "leaf block resident in a region without summary bit";
    summary := true;
    if REGION_CLEAR = 1 then
      PushBackground(RegionClear);
    endif;
    leaf_valid := true;
    leaf_block := page;
    leaf_state := Backed;
  endif;

  if class = ZeroLine then
    SetState(page, ZeroPage);
  else
    way_valid[chosen] := true;
    way_page[chosen] := page;
    way_data[chosen] := class;
    SetState(page, PatternPage);
  endif;
  expected_elided[page] := true;

  assert free_count < FREE_QUEUE_DEPTH "free queue overflow";
  free_queue[free_count].page := page;
  if FREE_WAITS_FOR_HOST_COMMANDS = 1 then
    free_queue[free_count].ahead := host_count;
  else
    free_queue[free_count].ahead := 0;
  endif;
  free_count := free_count + 1;
end;

-- WRITE TO A BACKED PAGE

procedure WriteBacked(request: Request);
var
  complete: boolean;
  class: Data;
begin
  if request.operation = FullWrite then
    PushHost(FullWrite, request.page, request.line, request.data);
    expected[request.page][request.line] := request.data;
  else
    PushHost(PartialWrite, request.page, request.line, MixedLine);
    if expected[request.page][request.line] != UnknownLine then
      expected[request.page][request.line] := MixedLine;
    endif;
  endif;

  -- tracker
  if tracker_valid & tracker_page = request.page then
    if request.operation = FullWrite & request.data = tracker_class then
      tracker_seen[request.line] := true;
    else
      DropTracker();
    endif;
  elsif request.operation = FullWrite & request.data != MixedLine then
    tracker_valid := true;
    tracker_page := request.page;
    tracker_class := request.data;
    for l: Line do
      tracker_seen[l] := (l = request.line);
    endfor;
  endif;

  if tracker_valid & tracker_page = request.page then
    complete := true;
    for l: Line do
      complete := complete & tracker_seen[l];
    endfor;
    if complete then
      class := tracker_class;
      DropTracker();
      Commit(request.page, class);
    endif;
  endif;
end;

-- DECISION AT R

procedure Decide(request: Request; replay: boolean; var outcome: Wait);
var
  state: PageState;
  index: 0..FREE_QUEUE_DEPTH;
  hit: boolean;
begin
  outcome := Done;

  -- A miss while another fill is outstanding waits for that fill and misses again at its replay.
  if summary & !Resident(request.page) then
    if fill = FillIdle then
      fill := FillWanted;
      fill_block := request.page;
    endif;
    outcome := ForFill;
    return;
  endif;

  if summary then
    state := leaf_state;
  else
    state := Backed;
  endif;

  switch request.operation
  case Read:
    switch state
    case Backed:
      assert !expected_lost[request.page] "a lost page is read from DRAM";
      PushHost(Read, request.page, request.line, expected[request.page][request.line]);
    case ZeroPage:
      CheckRead(request.page, request.line, ZeroLine);
    case PatternPage:
      hit := false;
      for w: Way do
        if way_valid[w] then
          if way_page[w] = request.page then
            CheckRead(request.page, request.line, way_data[w]);
            hit := true;
          endif;
        endif;
      endfor;
      assert hit "pattern page without a pattern-table way";
    case LostPage:
      assert expected_lost[request.page] "poison returned for a page that is not lost";
    else
      error "read found an undefined page state";
    endswitch;

  case FullWrite, PartialWrite:
    switch state
    case Backed:
      WriteBacked(request);
    case ZeroPage, PatternPage:
      if CANCEL_QUEUED_FREE = 1 & FreeQueued(request.page) then
        index := 0;
        for i := 0 to FREE_QUEUE_DEPTH - 1 do
          if i < free_count then
            if free_queue[i].page = request.page then
              index := i;
            endif;
          endif;
        endfor;
        RemoveFree(index);
        SetState(request.page, Backed);
        ReleaseWay(request.page);
        expected_elided[request.page] := false;
        WriteBacked(request);
      elsif replay & materializer = Granted & materializer_page = request.page then
        SetState(request.page, Backed);
        ReleaseWay(request.page);
        expected_elided[request.page] := false;
        WriteBacked(request);
        materializer := MaterializerIdle;
        undefine materializer_page;
      elsif replay & materializer = Refused & materializer_page = request.page then
        SetState(request.page, LostPage);
        ReleaseWay(request.page);
        expected_lost[request.page] := true;
        materializer := MaterializerIdle;
        undefine materializer_page;
      else
        outcome := ForMaterializer;
      endif;
    case LostPage:
    else
      error "write found an undefined page state";
    endswitch;
  endswitch;
end;

-- START

procedure ResetCore();
begin
  summary := false;
  leaf_valid := false;
  leaf_dirty := false;
  undefine leaf_block;
  undefine leaf_state;
  for w: Way do
    way_valid[w] := false;
  endfor;
  undefine way_page;
  undefine way_data;
  DropTracker();
  undefine host_fifo;
  host_count := 0;
  undefine background_fifo;
  background_count := 0;
  undefine free_queue;
  free_count := 0;
  undefine wait_queue;
  wait_count := 0;
  fill := FillIdle;
  undefine fill_block;
  materializer := MaterializerIdle;
  undefine materializer_page;
  lines_outstanding := 0;
  alloc_credit := 0;
  free_credit := 0;
  alloc_credit_seen := false;
  free_credit_seen := false;
  host_open := (WAIT_FOR_FIRST_CREDITS = 0);
  allocator_slot := SlotEmpty;
  undefine allocator_page;
  reply := NoReply;
end;

startstate
begin
  for p: Page do
    for l: Line do
      expected[p][l] := MixedLine;
      dram[p][l] := MixedLine;
    endfor;
    expected_lost[p] := false;
    expected_elided[p] := false;
    backing[p] := true;
    leaf_table[p] := Garbage;
  endfor;
  restoring := false;
  reset_done := false;
  ResetCore();
end;

-- HOST REQUESTS

ruleset page: Page; line: Line; operation: Operation; data: Data do
  rule "host request"
    host_open
    & host_count < HOST_FIFO_DEPTH
    & background_count < BACKGROUND_FIFO_DEPTH
    & free_count < FREE_QUEUE_DEPTH
    & wait_count < WAIT_QUEUE_DEPTH
    & data != UnknownLine
    & (operation = FullWrite | data = ZeroLine)
  ==>
  var
    request: Request;
    outcome: Wait;
  begin
    request.operation := operation;
    request.page := page;
    request.line := line;
    if operation = FullWrite then
      request.data := data;
    else
      undefine request.data;
    endif;

    if PageWaiting(page) then
      PushWait(request, BehindPage);
    elsif fill != FillIdle then
      PushWait(request, ForFill);
    else
      Decide(request, false, outcome);
      if outcome != Done then
        PushWait(request, outcome);
      endif;
    endif;
  end;
end;

-- WAIT QUEUE REPLAY

rule "replay wait queue head"
  wait_count > 0
  & host_count < HOST_FIFO_DEPTH
  & background_count < BACKGROUND_FIFO_DEPTH
  & free_count < FREE_QUEUE_DEPTH
  & (wait_queue[0].waits = BehindPage
     | (wait_queue[0].waits = ForFill & fill = FillIdle)
     | (wait_queue[0].waits = ForMaterializer & (materializer = Granted | materializer = Refused)))
==>
var
  outcome: Wait;
begin
  Decide(wait_queue[0].request, true, outcome);
  if outcome = Done then
    PopWait();
  else
    wait_queue[0].waits := outcome;
  endif;
end;

-- DRAM PORT

rule "DRAM accepts host command"
  host_count > 0
==>
var
  command: Request;
begin
  command := host_fifo[0];
  PopHost();
  for i := 0 to FREE_QUEUE_DEPTH - 1 do
    if i < free_count then
      if free_queue[i].ahead > 0 then
        free_queue[i].ahead := free_queue[i].ahead - 1;
      endif;
    endif;
  endfor;

  assert backing[command.page] "host command to a page without backing";
  switch command.operation
  case Read:
    if command.data != UnknownLine then
      assert dram[command.page][command.line] = command.data "DRAM read returned data other than the last write";
    endif;
  case FullWrite:
    dram[command.page][command.line] := command.data;
  case PartialWrite:
    if dram[command.page][command.line] != UnknownLine then
      dram[command.page][command.line] := MixedLine;
    endif;
  endswitch;
end;

rule "DRAM accepts background command"
  background_count > 0
==>
var
  command: BackgroundCommand;
begin
  command := background_fifo[0];
  PopBackground();
  switch command.kind
  case RegionClear:
    for p: Page do
      leaf_table[p] := Backed;
    endfor;
  case WriteBack:
    leaf_table[command.page] := command.state;
  case Fill:
    assert fill = FillPending & !leaf_valid "fill data without a pending fill";
    assert leaf_table[fill_block] != Garbage "fill read a leaf line that was never written";
    leaf_valid := true;
    leaf_dirty := false;
    leaf_block := fill_block;
    leaf_state := leaf_table[fill_block];
    fill := FillIdle;
    undefine fill_block;
  case MaterializeLine:
    assert backing[command.page] "materialization line to a page without backing";
    dram[command.page][command.line] := command.data;
    if REPLAY_AFTER_LINES_LEAVE_FIFO = 1 then
      assert materializer = WritingLines & lines_outstanding > 0 "materialization line not expected";
      lines_outstanding := lines_outstanding - 1;
      if lines_outstanding = 0 then
        materializer := Granted;
      endif;
    endif;
  endswitch;
end;

-- FILL ENGINE

rule "fill engine evicts the victim and reads the leaf line"
  fill = FillWanted & background_count < BACKGROUND_FIFO_DEPTH
==>
begin
  if leaf_valid & leaf_dirty then
    PushBackground(WriteBack);
    background_fifo[background_count - 1].page := leaf_block;
    background_fifo[background_count - 1].state := leaf_state;
  else
    PushBackground(Fill);
    fill := FillPending;
  endif;
  leaf_valid := false;
  leaf_dirty := false;
  undefine leaf_block;
  undefine leaf_state;
end;

-- MATERIALIZER

rule "materializer takes wait queue head"
  materializer = MaterializerIdle & wait_count > 0 & wait_queue[0].waits = ForMaterializer
==>
begin
  materializer := NeedAlloc;
  materializer_page := wait_queue[0].request.page;
end;

rule "send alloc"
  materializer = NeedAlloc
  & ((SEPARATE_CREDITS = 1 & alloc_credit > 0) | (SEPARATE_CREDITS = 0 & free_credit > 0))
==>
begin
  if SEPARATE_CREDITS = 1 then
    alloc_credit := alloc_credit - 1;
  else
    free_credit := free_credit - 1;
  endif;
  assert allocator_slot = SlotEmpty "alloc while another alloc is outstanding";
  assert !backing[materializer_page] "alloc for a page that still has its backing";
  allocator_slot := SlotPending;
  allocator_page := materializer_page;
  materializer := WaitGrant;
end;

rule "grant or refusal arrives"
  reply != NoReply & background_count + LINES <= BACKGROUND_FIFO_DEPTH
==>
var
  pattern: Data;
begin
  assert materializer = WaitGrant "grant or refusal without an alloc";
  if reply = RefuseReply then
    materializer := Refused;
  else
    pattern := ZeroLine;
    for w: Way do
      if way_valid[w] then
        if way_page[w] = materializer_page then
          pattern := way_data[w];
        endif;
      endif;
    endfor;
    for l: Line do
      PushBackground(MaterializeLine);
      background_fifo[background_count - 1].page := materializer_page;
      background_fifo[background_count - 1].line := l;
      background_fifo[background_count - 1].data := pattern;
    endfor;
    if REPLAY_AFTER_LINES_LEAVE_FIFO = 1 then
      materializer := WritingLines;
      lines_outstanding := LINES;
    else
      materializer := Granted;
    endif;
  endif;
  reply := NoReply;
end;

-- FREE QUEUE

rule "send free"
  free_count > 0 & free_queue[0].ahead = 0 & free_credit > 0
==>
var
  page: Page;
begin
  page := free_queue[0].page;
  RemoveFree(0);
  free_credit := free_credit - 1;
  assert backing[page] "free for a page without backing";
  backing[page] := false;
  undefine dram[page];

  if allocator_slot = SlotHolding then
    backing[allocator_page] := true;
    for l: Line do
      dram[allocator_page][l] := UnknownLine;
    endfor;
    reply := GrantReply;
    allocator_slot := SlotEmpty;
    undefine allocator_page;
  endif;
end;

-- ALLOCATOR

rule "allocator grants"
  allocator_slot = SlotPending & reply = NoReply
==>
begin
  assert !backing[allocator_page] "one page given two backings";
  backing[allocator_page] := true;
  for l: Line do
    dram[allocator_page][l] := UnknownLine;
  endfor;
  reply := GrantReply;
  allocator_slot := SlotEmpty;
  undefine allocator_page;
end;

rule "allocator refuses"
  allocator_slot = SlotPending & reply = NoReply
==>
begin
  reply := RefuseReply;
  allocator_slot := SlotEmpty;
  undefine allocator_page;
end;

rule "allocator out of pages holds the alloc until a free arrives"
  allocator_slot = SlotPending
==>
begin
  allocator_slot := SlotHolding;
end;

rule "allocator returns free credit"
  !restoring & free_credit = 0 & (SEPARATE_CREDITS = 1 | allocator_slot = SlotEmpty)
==>
begin
  free_credit := 1;
  free_credit_seen := true;
  if free_credit_seen & (alloc_credit_seen | SEPARATE_CREDITS = 0) then
    host_open := true;
  endif;
end;

rule "allocator returns alloc credit"
  SEPARATE_CREDITS = 1 & !restoring & alloc_credit = 0 & allocator_slot = SlotEmpty
==>
begin
  alloc_credit := 1;
  alloc_credit_seen := true;
  if free_credit_seen then
    host_open := true;
  endif;
end;

rule "allocator restores backing after core reset"
  restoring
==>
begin
  for p: Page do
    if !backing[p] then
      backing[p] := true;
      for l: Line do
        dram[p][l] := UnknownLine;
      endfor;
    endif;
  endfor;
  restoring := false;
end;

-- CORE RESET

-- Reset fires once per run, so that a run which has used it can still show a deadlock to the liveness check.
rule "core reset alone"
  !reset_done
==>
begin
  -- Writes already answered but not yet accepted on dram_req are lost with the FIFO.
  for i := 0 to HOST_FIFO_DEPTH - 1 do
    if i < host_count then
      if host_fifo[i].operation != Read then
        expected[host_fifo[i].page][host_fifo[i].line] := UnknownLine;
      endif;
    endif;
  endfor;

  for p: Page do
    if expected_elided[p] | expected_lost[p] then
      for l: Line do
        expected[p][l] := UnknownLine;
      endfor;
    endif;
    expected_elided[p] := false;
    expected_lost[p] := false;
  endfor;

  restoring := false;
  for p: Page do
    if !backing[p] then
      restoring := true;
    endif;
  endfor;
  reset_done := true;
  ResetCore();
end;

-- PROPERTIES

invariant "summary bit clear means no resident leaf block"
  !summary -> !leaf_valid;

invariant "one alloc outstanding"
  !(reply != NoReply & allocator_slot != SlotEmpty);

liveness "queues drain unless only the allocator can move"
  (host_count = 0 & background_count = 0 & free_count = 0 & wait_count = 0
   & materializer = MaterializerIdle & allocator_slot = SlotEmpty & reply = NoReply)
  | (allocator_slot = SlotHolding & free_count = 0);
