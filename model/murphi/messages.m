-- ============================================================================
-- messages.m    Entry protocol messages, two cores, two entries
-- ============================================================================

const
  CORE_COUNT:           2;
  ENTRY_COUNT:          2;
  VERSION_MAX:          3;
  SNOOP_MAX:            2;
  RESPONSE_MAX:         2;
  MW_DEPTH:             2;

  -- Design switches, all true in the design. The Makefile turns each off in
  -- a copy to show the check that catches it.
  FILLPEND_DECREMENTS:  true;
  W_HOLDS_FREE:         true;
  D_CLEAR_ON_HIT:       true;
  D_CLEAR_ON_ALLOC:     true;
  MW_IN_ORDER:          true;
  STALL_ENDS_REQUEST:   true;

  -- Directed sequences: 0 explores freely, 1 R6, 2 R5, 3 S1 (D kept after a
  -- HIT)
  SCENARIO:             0;
  SCRIPT_MAX:           40;

  -- script actions
  A_REQUEST:            1;
  A_GRANT:              2;
  A_RECALL:             3;
  A_FILL:               4;
  A_WRITE:              5;
  A_DROP:               6;
  A_EVICT:              7;
  A_LOOKUP:             8;
  A_ALLOC:              9;
  A_SNOOP:              10;
  A_ARRIVE:             11;
  A_APPLY:              12;
  A_MW_READ:            13;
  A_MW_ACCEPT:          14;

type
  CoreId:     0..CORE_COUNT-1;
  EntryId:    0..ENTRY_COUNT-1;
  Version:    0..VERSION_MAX;
  Count:      0..2*CORE_COUNT+2;
  CacheState: enum { INVALID, SHARED, EXCLUSIVE, MODIFIED };
  Kind:       enum { CLEAN, DIRTY, FILLPEND };
  StepCode:   0..99999;

  CoreLine: record
    state:     CacheState;
    data:      Version;
    request:   boolean;
    wantOwn:   boolean;
    fill:      boolean;
    fillOwn:   boolean;
    fillData:  Version;
  end;

  LlcLine: record
    present:   boolean;
    data:      Version;
    cv:        array [CoreId] of boolean;
  end;

  Victim: record
    valid:     boolean;
    cv:        array [CoreId] of boolean;
    data:      Version;
  end;

  EntryState: record
    live:      boolean;
    pending:   array [CoreId] of boolean;
    count:     Count;
    dirty:     boolean;
    writeNeed: boolean;
    writes:    0..MW_DEPTH;
    data:      Version;
  end;

  Responses: record
    clean:     0..RESPONSE_MAX;
    fillpend:  0..RESPONSE_MAX;
    dirty:     0..1;
    dirtyData: Version;
  end;

  Beat: record
    entry:     EntryId;
    data:      Version;
  end;

var
  core:      array [CoreId] of CoreLine;
  llc:       LlcLine;
  intake:    Victim;
  entry:     array [EntryId] of EntryState;
  snoop:     array [EntryId] of array [CoreId] of 0..SNOOP_MAX;
  response:  array [EntryId] of array [CoreId] of Responses;
  mwQueue:   array [0..MW_DEPTH-1] of Beat;
  mwCount:   0..MW_DEPTH;
  memory:    Version;
  newest:    Version;
  step:      0..SCRIPT_MAX;

-- ============================================================================
-- Directed sequences
-- ============================================================================

-- A step is coded as action*1000 + extra*100 + core*10 + entry.
function Code(action: 0..99; core: 0..9; entry: 0..9; extra: 0..9): StepCode;
begin
  return action * 1000 + extra * 100 + core * 10 + entry;
end;

-- R6: core 0 DIRTY, core 1 HITs, the old snoop to core 1 gets FILLPEND
function ScriptR6(n: 0..SCRIPT_MAX): StepCode;
begin
  switch n
  case 0:  return Code(A_REQUEST,   1, 0, 0);
  case 1:  return Code(A_GRANT,     1, 0, 0);
  case 2:  return Code(A_FILL,      1, 0, 0);
  case 3:  return Code(A_REQUEST,   0, 0, 1);
  case 4:  return Code(A_RECALL,    1, 0, 0);
  case 5:  return Code(A_GRANT,     0, 0, 0);
  case 6:  return Code(A_FILL,      0, 0, 0);
  case 7:  return Code(A_WRITE,     0, 0, 0);
  case 8:  return Code(A_EVICT,     0, 0, 0);
  case 9:  return Code(A_ALLOC,     0, 0, 0);
  case 10: return Code(A_SNOOP,     0, 0, 0);
  case 11: return Code(A_SNOOP,     1, 0, 0);
  case 12: return Code(A_ARRIVE,    0, 0, 0);
  case 13: return Code(A_APPLY,     0, 0, 1);
  case 14: return Code(A_REQUEST,   1, 0, 1);
  case 15: return Code(A_LOOKUP,    1, 0, 0);
  case 16: return Code(A_ARRIVE,    1, 0, 0);
  case 17: return Code(A_APPLY,     1, 0, 2);
  case 18: return Code(A_FILL,      1, 0, 0);
  case 19: return Code(A_SNOOP,     1, 0, 0);
  case 20: return Code(A_ARRIVE,    1, 0, 0);
  case 21: return Code(A_APPLY,     1, 0, 0);
  case 22: return Code(A_MW_READ,   0, 0, 0);
  case 23: return Code(A_MW_ACCEPT, 0, 0, 0);
  else     return 0;
  endswitch;
end;

-- R5: HIT and DIRTY after the first memory-write read, before its acceptance
function ScriptR5(n: 0..SCRIPT_MAX): StepCode;
begin
  switch n
  case 0:  return Code(A_REQUEST,   0, 0, 0);
  case 1:  return Code(A_GRANT,     0, 0, 0);
  case 2:  return Code(A_FILL,      0, 0, 0);
  case 3:  return Code(A_EVICT,     0, 0, 0);
  case 4:  return Code(A_ALLOC,     0, 0, 0);
  case 5:  return Code(A_SNOOP,     0, 0, 0);
  case 6:  return Code(A_ARRIVE,    0, 0, 0);
  case 7:  return Code(A_APPLY,     0, 0, 0);
  case 8:  return Code(A_MW_READ,   0, 0, 0);
  case 9:  return Code(A_REQUEST,   1, 0, 1);
  case 10: return Code(A_LOOKUP,    1, 0, 0);
  case 11: return Code(A_FILL,      1, 0, 0);
  case 12: return Code(A_WRITE,     1, 0, 0);
  case 13: return Code(A_SNOOP,     1, 0, 0);
  case 14: return Code(A_ARRIVE,    1, 0, 0);
  case 15: return Code(A_APPLY,     1, 0, 1);
  case 16: return Code(A_MW_ACCEPT, 0, 0, 0);
  case 17: return Code(A_MW_READ,   0, 0, 0);
  case 18: return Code(A_MW_ACCEPT, 0, 0, 0);
  else     return 0;
  endswitch;
end;

-- D kept after a HIT: core 1 HITs on D, writes, core 0 then looks up
function ScriptDirtyHit(n: 0..SCRIPT_MAX): StepCode;
begin
  if n < 14 then
    return ScriptR6(n);
  endif;
  switch n
  case 14: return Code(A_REQUEST,   1, 0, 1);
  case 15: return Code(A_LOOKUP,    1, 0, 0);
  case 16: return Code(A_FILL,      1, 0, 0);
  case 17: return Code(A_WRITE,     1, 0, 0);
  case 18: return Code(A_REQUEST,   0, 0, 1);
  case 19: return Code(A_LOOKUP,    0, 0, 0);
  case 20: return Code(A_ARRIVE,    1, 0, 0);
  case 21: return Code(A_APPLY,     1, 0, 1);
  case 22: return Code(A_SNOOP,     1, 0, 0);
  case 23: return Code(A_ARRIVE,    1, 0, 0);
  case 24: return Code(A_APPLY,     1, 0, 0);
  case 25: return Code(A_MW_READ,   0, 0, 0);
  case 26: return Code(A_MW_ACCEPT, 0, 0, 0);
  case 27: return Code(A_REQUEST,   0, 0, 1);
  case 28: return Code(A_LOOKUP,    0, 0, 0);
  else     return 0;
  endswitch;
end;

function ScriptStep(n: 0..SCRIPT_MAX): StepCode;
begin
  switch SCENARIO
  case 1:  return ScriptR6(n);
  case 2:  return ScriptR5(n);
  case 3:  return ScriptDirtyHit(n);
  else     return 0;
  endswitch;
end;

function Allow(action: 0..99; c: 0..9; e: 0..9; extra: 0..9): boolean;
begin
  return SCENARIO = 0 | ScriptStep(step) = Code(action, c, e, extra);
end;

procedure Advance();
begin
  if SCENARIO != 0 then
    step := step + 1;
  endif;
end;

function ScriptDone(): boolean;
begin
  return SCENARIO != 0 & ScriptStep(step) = 0;
end;

-- ============================================================================
-- Helpers
-- ============================================================================

function Outstanding(e: EntryId): Count;
var total: Count;
begin
  total := 0;
  for c: CoreId do
    if entry[e].pending[c] then
      total := total + 1;
    endif;
    total := total + snoop[e][c];
    total := total + response[e][c].clean + response[e][c].fillpend + response[e][c].dirty;
  endfor;
  return total;
end;

function AnyLive(): boolean;
begin
  return exists e: EntryId do entry[e].live endexists;
end;

function Owns(c: CoreId): boolean;
begin
  return core[c].state = EXCLUSIVE | core[c].state = MODIFIED | (core[c].fill & core[c].fillOwn);
end;

function Holds(c: CoreId): boolean;
begin
  return core[c].state != INVALID | core[c].fill;
end;

procedure Arm(e: EntryId; c: CoreId);
begin
  if !entry[e].pending[c] then
    entry[e].pending[c] := true;
    entry[e].count := entry[e].count + 1;
  endif;
end;

procedure Release(e: EntryId);
begin
  assert memory = newest "memory holds the newest value when an entry frees";
  entry[e].live := false;
  undefine entry[e].pending;
  undefine entry[e].count;
  undefine entry[e].writeNeed;
  undefine entry[e].writes;
  undefine entry[e].data;
  if D_CLEAR_ON_ALLOC then
    undefine entry[e].dirty;
  endif;
end;

-- Without W_HOLDS_FREE the entry frees at the acceptance of a memory write
-- once N is 0, the rule that design review finding R5 replaced.
procedure TryFree(e: EntryId; accepted: boolean);
begin
  if entry[e].live & entry[e].count = 0 & entry[e].writes = 0 then
    if !entry[e].writeNeed | (accepted & !W_HOLDS_FREE) then
      Release(e);
    endif;
  endif;
end;

procedure ClearFill(c: CoreId);
begin
  core[c].fill := false;
  undefine core[c].fillOwn;
  undefine core[c].fillData;
end;

procedure EndRequest(c: CoreId);
begin
  core[c].request := false;
  undefine core[c].wantOwn;
end;

procedure SendFill(c: CoreId; own: boolean; data: Version);
begin
  if core[c].fill | core[c].state != INVALID | !core[c].request then
    error "fill sent to a core that did not ask for it";
  endif;
  core[c].fill := true;
  core[c].fillOwn := own;
  core[c].fillData := data;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for c: CoreId do
    core[c].state := INVALID;
    undefine core[c].data;
    core[c].request := false;
    undefine core[c].wantOwn;
    core[c].fill := false;
    undefine core[c].fillOwn;
    undefine core[c].fillData;
    llc.cv[c] := false;
  endfor;

  llc.present := true;
  llc.data := 0;

  intake.valid := false;
  undefine intake.cv;
  undefine intake.data;

  for e: EntryId do
    entry[e].live := false;
    undefine entry[e].pending;
    undefine entry[e].count;
    undefine entry[e].writeNeed;
    undefine entry[e].writes;
    undefine entry[e].data;
    if D_CLEAR_ON_ALLOC then
      undefine entry[e].dirty;
    else
      entry[e].dirty := false;
    endif;
    for c: CoreId do
      snoop[e][c] := 0;
      response[e][c].clean := 0;
      response[e][c].fillpend := 0;
      response[e][c].dirty := 0;
      undefine response[e][c].dirtyData;
    endfor;
  endfor;

  undefine mwQueue;
  mwCount := 0;
  memory := 0;
  newest := 0;
  step := 0;
end;

-- ============================================================================
-- Cores
-- ============================================================================

ruleset c: CoreId; own: boolean do
  rule "core requests the line"
    (SCENARIO = 0 | Allow(A_REQUEST, c, 0, own ? 1 : 0)) &
    core[c].state = INVALID & !core[c].request & !core[c].fill
  ==>
  begin
    core[c].request := true;
    core[c].wantOwn := own;
    Advance();
  end;
endruleset;

ruleset c: CoreId do
  rule "fill arrives"
    (SCENARIO = 0 | Allow(A_FILL, c, 0, 0)) & core[c].fill
  ==>
  begin
    assert core[c].fillData = newest "a fill carries the newest value";
    core[c].state := core[c].fillOwn ? EXCLUSIVE : SHARED;
    core[c].data := core[c].fillData;
    EndRequest(c);
    ClearFill(c);
    Advance();
  end;

  rule "core writes"
    (SCENARIO = 0 | Allow(A_WRITE, c, 0, 0)) &
    (core[c].state = EXCLUSIVE | core[c].state = MODIFIED) & newest < VERSION_MAX
  ==>
  begin
    newest := newest + 1;
    core[c].data := newest;
    core[c].state := MODIFIED;
    Advance();
  end;

  rule "core drops a clean line"
    (SCENARIO = 0 | Allow(A_DROP, c, 0, 0)) &
    (core[c].state = SHARED | core[c].state = EXCLUSIVE)
  ==>
  begin
    core[c].state := INVALID;
    undefine core[c].data;
    Advance();
  end;
endruleset;

ruleset e: EntryId; c: CoreId do
  rule "snoop reaches core"
    (SCENARIO = 0 | Allow(A_ARRIVE, c, e, 0)) & snoop[e][c] > 0
  ==>
  begin
    snoop[e][c] := snoop[e][c] - 1;

    -- A core cannot tell a HIT from a STALL to come, so any request it has
    -- outstanding for the line is answered as a fill pending.
    if core[c].request then
      response[e][c].fillpend := response[e][c].fillpend + 1;
    elsif core[c].state = MODIFIED then
      if response[e][c].dirty != 0 then
        error "second DIRTY response of one core in flight";
      endif;
      response[e][c].dirty := 1;
      response[e][c].dirtyData := core[c].data;
      core[c].state := INVALID;
      undefine core[c].data;
    else
      response[e][c].clean := response[e][c].clean + 1;
      core[c].state := INVALID;
      undefine core[c].data;
    endif;
    Advance();
  end;
endruleset;

-- ============================================================================
-- LLC
-- ============================================================================

-- The LLC's own coherence is abstracted. It grants from what the cores hold
-- and recalls in one step. Its core-valid bits are only added while it holds
-- the line, so they may be stale at eviction.
ruleset c: CoreId do
  rule "LLC grants a fill"
    (SCENARIO = 0 | Allow(A_GRANT, c, 0, 0)) &
    llc.present & core[c].request & !core[c].fill &
    forall o: CoreId do
      o = c |
      (core[c].wantOwn & !Holds(o)) |
      (!core[c].wantOwn & !Owns(o))
    endforall
  ==>
  begin
    SendFill(c, core[c].wantOwn, llc.data);
    llc.cv[c] := true;
    Advance();
  end;

  rule "LLC recalls a core"
    (SCENARIO = 0 | Allow(A_RECALL, c, 0, 0)) &
    llc.present & core[c].state != INVALID
  ==>
  begin
    if core[c].state = MODIFIED then
      llc.data := core[c].data;
    endif;
    core[c].state := INVALID;
    undefine core[c].data;
    Advance();
  end;

  rule "LLC looks up the engine"
    (SCENARIO = 0 | Allow(A_LOOKUP, c, 0, 0)) &
    !llc.present & core[c].request & !core[c].fill
  ==>
  var matched: boolean;
  begin
    matched := false;
    if intake.valid then
      matched := true;
      if STALL_ENDS_REQUEST then
        EndRequest(c);
      endif;
    else
      for e: EntryId do
        if entry[e].live then
          matched := true;
          if entry[e].count = 0 | entry[e].dirty then
            assert entry[e].data = newest "a HIT returns the newest value";
            SendFill(c, true, entry[e].data);
            Arm(e, c);
            if D_CLEAR_ON_HIT then
              entry[e].dirty := false;
            endif;
          elsif STALL_ENDS_REQUEST then
            EndRequest(c);
          endif;
        endif;
      endfor;
    endif;

    if !matched then
      assert memory = newest "a MISS reads the newest value from memory";
      llc.present := true;
      llc.data := memory;
      for o: CoreId do
        llc.cv[o] := o = c;
      endfor;
      SendFill(c, core[c].wantOwn, memory);
    endif;
    Advance();
  end;
endruleset;

rule "LLC hands a victim over"
  (SCENARIO = 0 | Allow(A_EVICT, 0, 0, 0)) & llc.present & !intake.valid
==>
begin
  if AnyLive() then
    error "victim handed over while its address is live";
  endif;
  intake.valid := true;
  intake.cv := llc.cv;
  intake.data := llc.data;
  llc.present := false;
  undefine llc.data;
  for c: CoreId do
    llc.cv[c] := false;
  endfor;
  Advance();
end;

-- ============================================================================
-- Engine
-- ============================================================================

ruleset e: EntryId do
  rule "intake head allocates an entry"
    (SCENARIO = 0 | Allow(A_ALLOC, 0, e, 0)) &
    intake.valid & !entry[e].live & !AnyLive()
  ==>
  var holders: Count;
  begin
    holders := 0;
    for c: CoreId do
      if intake.cv[c] then
        holders := holders + 1;
      endif;
      if snoop[e][c] != 0 | response[e][c].clean != 0 |
         response[e][c].fillpend != 0 | response[e][c].dirty != 0 then
        error "entry allocated with messages in flight";
      endif;
    endfor;
    entry[e].live := true;
    entry[e].pending := intake.cv;
    entry[e].count := holders;
    entry[e].writeNeed := holders = 0;
    entry[e].writes := 0;
    entry[e].data := intake.data;
    if D_CLEAR_ON_ALLOC then
      entry[e].dirty := false;
    endif;
    intake.valid := false;
    undefine intake.cv;
    undefine intake.data;
    Advance();
  end;

  rule "memory-write read"
    (SCENARIO = 0 | Allow(A_MW_READ, 0, e, 0)) &
    entry[e].live & entry[e].writeNeed & mwCount < MW_DEPTH
  ==>
  begin
    entry[e].writeNeed := false;
    entry[e].writes := entry[e].writes + 1;
    mwQueue[mwCount].entry := e;
    mwQueue[mwCount].data := entry[e].data;
    mwCount := mwCount + 1;
    Advance();
  end;
endruleset;

ruleset e: EntryId; c: CoreId do
  rule "snoop issued"
    (SCENARIO = 0 | Allow(A_SNOOP, c, e, 0)) & entry[e].live & entry[e].pending[c]
  ==>
  begin
    entry[e].pending[c] := false;
    snoop[e][c] := snoop[e][c] + 1;
    Advance();
  end;
endruleset;

ruleset e: EntryId; c: CoreId; k: Kind do
  rule "response applied"
    (SCENARIO = 0 | Allow(A_APPLY, c, e, k = CLEAN ? 0 : (k = DIRTY ? 1 : 2))) &
    ((k = CLEAN & response[e][c].clean > 0) |
     (k = DIRTY & response[e][c].dirty > 0) |
     (k = FILLPEND & response[e][c].fillpend > 0))
  ==>
  begin
    if !entry[e].live | entry[e].count = 0 then
      error "response to an idle entry";
    endif;

    switch k
    case CLEAN:
      response[e][c].clean := response[e][c].clean - 1;
      entry[e].count := entry[e].count - 1;
    case DIRTY:
      entry[e].data := response[e][c].dirtyData;
      response[e][c].dirty := 0;
      undefine response[e][c].dirtyData;
      entry[e].dirty := true;
      entry[e].writeNeed := true;
      entry[e].count := entry[e].count - 1;
    case FILLPEND:
      response[e][c].fillpend := response[e][c].fillpend - 1;
      -- Without FILLPEND_DECREMENTS a FILLPEND keeps N and only sets the
      -- bit, the rule that design review finding R6 replaced.
      if FILLPEND_DECREMENTS then
        entry[e].count := entry[e].count - 1;
        Arm(e, c);
      else
        entry[e].pending[c] := true;
      endif;
    endswitch;

    if entry[e].count = 0 then
      entry[e].writeNeed := true;
    endif;
    TryFree(e, false);
    Advance();
  end;
endruleset;

ruleset i: 0..MW_DEPTH-1 do
  rule "memory write accepted"
    (SCENARIO = 0 | Allow(A_MW_ACCEPT, 0, 0, i)) &
    i < mwCount & (i = 0 | !MW_IN_ORDER)
  ==>
  var e: EntryId;
  begin
    e := mwQueue[i].entry;
    assert mwQueue[i].data >= memory "memory never takes an older value";
    memory := mwQueue[i].data;
    if !entry[e].live | entry[e].writes = 0 then
      error "memory write accepted for an idle entry";
    endif;
    entry[e].writes := entry[e].writes - 1;

    for j: 0..MW_DEPTH-2 do
      if j >= i & j + 1 < mwCount then
        mwQueue[j] := mwQueue[j + 1];
      endif;
    endfor;
    mwCount := mwCount - 1;
    undefine mwQueue[mwCount];

    TryFree(e, true);
    Advance();
  end;
endruleset;

rule "sequence finished"
  ScriptDone()
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one live entry per address"
  forall a: EntryId do forall b: EntryId do
    (entry[a].live & entry[b].live) -> a = b
  endforall endforall;

invariant "N counts pending bits and snoops in flight"
  forall e: EntryId do
    entry[e].live -> entry[e].count = Outstanding(e)
  endforall;

invariant "no message names an idle entry"
  forall e: EntryId do
    !entry[e].live ->
      forall c: CoreId do
        snoop[e][c] = 0 & response[e][c].clean = 0 &
        response[e][c].fillpend = 0 & response[e][c].dirty = 0
      endforall
  endforall;

invariant "at most one owner"
  forall c: CoreId do
    Owns(c) -> forall o: CoreId do o = c | !Holds(o) endforall
  endforall;

invariant "every holder is known"
  forall c: CoreId do
    Holds(c) ->
      ((llc.present & llc.cv[c]) |
       (intake.valid & intake.cv[c]) |
       exists e: EntryId do
         entry[e].live &
         (entry[e].pending[c] | snoop[e][c] > 0 | response[e][c].fillpend > 0)
       endexists)
  endforall;

invariant "every copy holds the newest value"
  forall c: CoreId do
    core[c].state != INVALID -> core[c].data = newest
  endforall;

invariant "sequence outcome"
  ScriptDone() ->
    (!entry[0].live & memory = newest);

ruleset e: EntryId do
  liveness "every entry frees"
    SCENARIO != 0 | !entry[e].live;
endruleset;

ruleset c: CoreId do
  liveness "every core can obtain the line"
    SCENARIO != 0 | core[c].state != INVALID;
endruleset;

liveness "sequence completes"
  SCENARIO = 0 | ScriptDone();
