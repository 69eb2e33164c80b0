-- ============================================================================
-- pipeline.m    Lookup and count pipeline, cycle by cycle
-- ============================================================================

const
  VERSION_MAX:          2;
  SNOOP_MAX:            3;
  RSP_DEPTH:            2;
  MW_DEPTH:             4;
  MW_READ_STAGES:       3;
  HIT_STAGES:           4;
  WRITE_MAX:            5;
  DRAIN_CYCLES:         16;
  DRAIN_CHECK:          true;

  -- Design switches, all true in the design as modelled. The Makefile turns
  -- each off in a copy to show the check that catches it.
  FILLPEND_DECREMENTS:  true;
  ARMS_COUNT_ONCE:      true;
  ARM_SEES_ISSUE:       true;
  D_CLEAR_ON_HIT:       true;
  W_HOLDS_FREE:         true;
  FINAL_AFTER_ARMS:     true;
  RESOLVE_BEFORE_DIRTY: true;
  FILLPEND_ON_REQUEST:  true;
  STALL_ENDS_REQUEST:   true;
  EVICT_AFTER_LOOKUPS:  true;

  -- Directed sequences: 0 explores freely, 1 R6, 2 R6 in one cycle, 3 R5,
  -- 4 S1 (D kept after a HIT), 5 S3 (arm in the cycle of the snoop issue)
  SCENARIO:             0;
  SCRIPT_MAX:           60;

  -- script actions
  A_REQUEST:            1;
  A_GRANT:              2;
  A_RECALL:             3;
  A_FILL:               4;
  A_WRITE:              5;
  A_DROP:               6;
  A_ARRIVE:             7;
  A_TICK:               8;

  -- clock-edge inputs in a script step
  I_LOOKUP0:            1;
  I_LOOKUP1:            2;
  I_EVICT:              3;
  I_ISSUE0:             6;
  I_ISSUE1:             12;
  I_TAKE0:              24;
  I_TAKE1:              48;
  I_ALLOC:              96;
  I_MW_READ:            192;
  I_MW_READY:           384;

type
  CoreId:     0..1;
  ChannelId:  0..1;
  Version:    0..VERSION_MAX;
  Count:      0..7;
  CacheState: enum { INVALID, SHARED, EXCLUSIVE, MODIFIED };
  Kind:       enum { CLEAN, DIRTY, FILLPEND };
  Answer:     enum { MISS, STALL, HIT };
  StepCode:   0..999999;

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
    writes:    0..WRITE_MAX;
    data:      Version;
  end;

  Response: record
    core:      CoreId;
    kind:      Kind;
    data:      Version;
  end;

  Channel: record
    count:     0..RSP_DEPTH;
    slot:      array [0..RSP_DEPTH-1] of Response;
  end;

  LookupRegister: record
    valid:     boolean;
    core:      CoreId;
  end;

  MatchRegister: record
    valid:     boolean;
    core:      CoreId;
    intake:    boolean;
    entry:     boolean;
  end;

  AnswerRegister: record
    valid:     boolean;
    core:      CoreId;
    answer:    Answer;
  end;

  HitRegister: record
    valid:     boolean;
    core:      CoreId;
    data:      Version;
  end;

  BeatRegister: record
    valid:     boolean;
    data:      Version;
  end;

var
  core:      array [CoreId] of CoreLine;
  llc:       LlcLine;
  intake:    Victim;
  entry:     EntryState;
  snoop:     array [CoreId] of 0..SNOOP_MAX;
  channel:   array [ChannelId] of Channel;
  compare:   LookupRegister;
  resolve:   MatchRegister;
  answer:    AnswerRegister;
  hitArm:    LookupRegister;
  hitPipe:   array [0..HIT_STAGES-1] of HitRegister;
  mwPipe:    array [0..MW_READ_STAGES-1] of BeatRegister;
  mwQueue:   array [0..MW_DEPTH-1] of Version;
  mwCount:   0..MW_DEPTH;
  mwOut:     BeatRegister;
  mwDone:    boolean;
  memory:    Version;
  newest:    Version;
  step:      0..SCRIPT_MAX;

-- ============================================================================
-- Directed sequences
-- ============================================================================

function Code(action: 0..99; c: 0..9; extra: 0..9999): StepCode;
begin
  return action * 100000 + extra * 10 + c;
end;

function Bit(x: boolean): 0..1;
begin
  return x ? 1 : 0;
end;

-- Inputs of one clock edge, packed into one number.
function Inputs(lookup: 0..2; evict: boolean; issue0: boolean; issue1: boolean;
                take0: boolean; take1: boolean; alloc: boolean;
                mwRead: boolean; mwReady: boolean): 0..767;
begin
  return lookup + I_EVICT * Bit(evict) + I_ISSUE0 * Bit(issue0) +
         I_ISSUE1 * Bit(issue1) + I_TAKE0 * Bit(take0) + I_TAKE1 * Bit(take1) +
         I_ALLOC * Bit(alloc) + I_MW_READ * Bit(mwRead) + I_MW_READY * Bit(mwReady);
end;

function Tick(inputs: 0..767): StepCode;
begin
  return Code(A_TICK, 0, inputs);
end;

-- Core 0 modified and core 1 on a stale core-valid bit. The victim is
-- written, both snoops issue and core 0's DIRTY is written while core 1
-- asks for the line again. Every sequence but R5 starts this way.
function Prologue(n: 0..SCRIPT_MAX): StepCode;
begin
  switch n
  case 0:  return Code(A_REQUEST, 1, 0);
  case 1:  return Code(A_GRANT,   1, 0);
  case 2:  return Code(A_FILL,    1, 0);
  case 3:  return Code(A_REQUEST, 0, 1);
  case 4:  return Code(A_RECALL,  1, 0);
  case 5:  return Code(A_GRANT,   0, 0);
  case 6:  return Code(A_FILL,    0, 0);
  case 7:  return Code(A_WRITE,   0, 0);
  case 8:  return Tick(I_EVICT);
  case 9:  return Tick(I_ALLOC);
  case 10: return Tick(I_ISSUE0 + I_ISSUE1);
  case 11: return Code(A_ARRIVE,  0, 0);
  case 12: return Code(A_REQUEST, 1, 1);
  case 13: return Tick(I_TAKE0);
  else     return 0;
  endswitch;
end;

-- R6: HIT on D, the old snoop to core 1 answers FILLPEND, then CLEAN
function ScriptR6(n: 0..SCRIPT_MAX): StepCode;
begin
  if n < 14 then
    return Prologue(n);
  endif;
  switch n
  case 14: return Tick(I_LOOKUP1);
  case 15: return Tick(0);
  case 16: return Tick(0);
  case 17: return Tick(0);
  case 18: return Code(A_ARRIVE,  1, 1);
  case 19: return Tick(I_TAKE1);
  case 20: return Tick(I_MW_READ);
  case 21: return Tick(0);
  case 22: return Tick(0);
  case 23: return Code(A_FILL,    1, 0);
  case 24: return Tick(I_ISSUE1);
  case 25: return Code(A_ARRIVE,  1, 0);
  case 26: return Tick(I_TAKE0);
  case 27: return Tick(I_MW_READ + I_MW_READY);
  case 28: return Tick(0);
  case 29: return Tick(0);
  case 30: return Tick(0);
  case 31: return Tick(0);
  case 32: return Tick(I_MW_READY);
  case 33: return Tick(0);
  else     return 0;
  endswitch;
end;

-- R6 in one cycle: the HIT arm and the FILLPEND arm of core 1 together
function ScriptR6SameCycle(n: 0..SCRIPT_MAX): StepCode;
begin
  if n < 14 then
    return Prologue(n);
  endif;
  switch n
  case 14: return Code(A_ARRIVE,  1, 1);
  case 15: return Tick(I_LOOKUP1);
  case 16: return Tick(0);
  case 17: return Tick(0);
  case 18: return Tick(I_TAKE1);
  case 19: return Tick(I_MW_READ);
  case 20: return Tick(0);
  case 21: return Tick(0);
  case 22: return Tick(0);
  case 23: return Tick(0);
  case 24: return Code(A_FILL,    1, 0);
  case 25: return Tick(I_ISSUE1 + I_MW_READY);
  case 26: return Code(A_ARRIVE,  1, 0);
  case 27: return Tick(I_TAKE0);
  case 28: return Tick(I_MW_READ);
  case 29: return Tick(0);
  case 30: return Tick(0);
  case 31: return Tick(0);
  case 32: return Tick(0);
  case 33: return Tick(I_MW_READY);
  case 34: return Tick(0);
  else     return 0;
  endswitch;
end;

-- R5: HIT and DIRTY after the first memory-write read while mw_ready is low
function ScriptR5(n: 0..SCRIPT_MAX): StepCode;
begin
  switch n
  case 0:  return Code(A_REQUEST, 0, 0);
  case 1:  return Code(A_GRANT,   0, 0);
  case 2:  return Code(A_FILL,    0, 0);
  case 3:  return Tick(I_EVICT);
  case 4:  return Tick(I_ALLOC);
  case 5:  return Tick(I_ISSUE0);
  case 6:  return Code(A_ARRIVE,  0, 0);
  case 7:  return Tick(I_TAKE0);
  case 8:  return Tick(I_MW_READ);
  case 9:  return Code(A_REQUEST, 1, 1);
  case 10: return Tick(I_LOOKUP1);
  case 11: return Tick(0);
  case 12: return Tick(0);
  case 13: return Tick(0);
  case 14: return Tick(0);
  case 15: return Tick(0);
  case 16: return Tick(0);
  case 17: return Code(A_FILL,    1, 0);
  case 18: return Code(A_WRITE,   1, 0);
  case 19: return Tick(I_ISSUE1);
  case 20: return Code(A_ARRIVE,  1, 0);
  case 21: return Tick(I_TAKE0);
  case 22: return Tick(I_MW_READY);
  case 23: return Tick(0);
  case 24: return Tick(I_MW_READ);
  case 25: return Tick(0);
  case 26: return Tick(0);
  case 27: return Tick(0);
  case 28: return Tick(0);
  case 29: return Tick(I_MW_READY);
  case 30: return Tick(0);
  else     return 0;
  endswitch;
end;

-- D kept after a HIT: core 1 HITs on D and writes, core 0 then looks up
function ScriptDirtyHit(n: 0..SCRIPT_MAX): StepCode;
begin
  if n < 14 then
    return Prologue(n);
  endif;
  switch n
  case 14: return Tick(I_LOOKUP1);
  case 15: return Tick(0);
  case 16: return Tick(0);
  case 17: return Tick(0);
  case 18: return Tick(0);
  case 19: return Tick(0);
  case 20: return Tick(0);
  case 21: return Code(A_FILL,    1, 0);
  case 22: return Code(A_WRITE,   1, 0);
  case 23: return Code(A_REQUEST, 0, 1);
  case 24: return Tick(I_LOOKUP0);
  case 25: return Tick(0);
  case 26: return Tick(0);
  case 27: return Tick(0);
  case 28: return Code(A_ARRIVE,  1, 1);
  case 29: return Tick(I_TAKE1);
  case 30: return Tick(I_ISSUE1 + I_MW_READ);
  case 31: return Code(A_ARRIVE,  1, 0);
  case 32: return Tick(I_TAKE0);
  case 33: return Tick(0);
  case 34: return Tick(0);
  case 35: return Tick(0);
  case 36: return Tick(I_MW_READ + I_MW_READY);
  case 37: return Tick(0);
  case 38: return Tick(0);
  case 39: return Tick(0);
  case 40: return Tick(0);
  case 41: return Tick(I_MW_READY);
  case 42: return Tick(0);
  else     return 0;
  endswitch;
end;

-- Arm of core 1 in the cycle its own pending bit issues a snoop
function ScriptArmAtIssue(n: 0..SCRIPT_MAX): StepCode;
begin
  if n < 19 then
    return ScriptR6(n);
  endif;
  switch n
  case 18: return Tick(0);
  case 19: return Tick(I_ISSUE1 + I_TAKE1);
  case 20: return Code(A_ARRIVE,  1, 1);
  case 21: return Tick(I_TAKE1 + I_MW_READ);
  case 22: return Tick(0);
  case 23: return Tick(0);
  case 24: return Code(A_FILL,    1, 0);
  case 25: return Tick(I_ISSUE1);
  case 26: return Code(A_ARRIVE,  1, 0);
  case 27: return Tick(I_TAKE0);
  case 28: return Tick(I_MW_READ + I_MW_READY);
  case 29: return Tick(0);
  case 30: return Tick(0);
  case 31: return Tick(0);
  case 32: return Tick(0);
  case 33: return Tick(I_MW_READY);
  case 34: return Tick(0);
  else     return 0;
  endswitch;
end;

function ScriptStep(n: 0..SCRIPT_MAX): StepCode;
begin
  switch SCENARIO
  case 1:  return ScriptR6(n);
  case 2:  return ScriptR6SameCycle(n);
  case 3:  return ScriptR5(n);
  case 4:  return ScriptDirtyHit(n);
  case 5:  return ScriptArmAtIssue(n);
  else     return 0;
  endswitch;
end;

function Allow(code: StepCode): boolean;
begin
  return SCENARIO = 0 | ScriptStep(step) = code;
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

function HitPending(c: CoreId): boolean;
begin
  return exists k: 0..HIT_STAGES-1 do hitPipe[k].valid & hitPipe[k].core = c endexists;
end;

function InLookup(c: CoreId): boolean;
begin
  return (compare.valid & compare.core = c) |
         (resolve.valid & resolve.core = c) |
         (answer.valid & answer.core = c);
end;

function Holds(c: CoreId): boolean;
begin
  return core[c].state != INVALID | core[c].fill | HitPending(c);
end;

function Owns(c: CoreId): boolean;
begin
  return core[c].state = EXCLUSIVE | core[c].state = MODIFIED |
         (core[c].fill & core[c].fillOwn) | HitPending(c);
end;

function Buffered(c: CoreId; k: Kind): 0..2*RSP_DEPTH;
var total: 0..2*RSP_DEPTH;
begin
  total := 0;
  for ch: ChannelId do
    for i: 0..RSP_DEPTH-1 do
      if i < channel[ch].count then
        if channel[ch].slot[i].core = c & channel[ch].slot[i].kind = k then
          total := total + 1;
        endif;
      endif;
    endfor;
  endfor;
  return total;
end;

function Outstanding(): Count;
var total: Count;
begin
  total := channel[0].count + channel[1].count;
  for c: CoreId do
    if entry.pending[c] then
      total := total + 1;
    endif;
    total := total + snoop[c];
  endfor;
  return total;
end;

function ReadsInFlight(): 0..MW_READ_STAGES;
var total: 0..MW_READ_STAGES;
begin
  total := 0;
  for k: 0..MW_READ_STAGES-1 do
    if mwPipe[k].valid then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function HeadIs(ch: ChannelId; k: Kind): boolean;
begin
  return channel[ch].count > 0 & channel[ch].slot[0].kind = k;
end;

function Taken(ch: ChannelId; take0: boolean; take1: boolean): boolean;
begin
  return (ch = 0 & take0) | (ch = 1 & take1);
end;

function Issued(c: CoreId; issue0: boolean; issue1: boolean): boolean;
begin
  return (c = 0 & issue0) | (c = 1 & issue1);
end;

function DirtyWritten(take0: boolean; take1: boolean): boolean;
begin
  return (take0 & HeadIs(0, DIRTY)) | (take1 & HeadIs(1, DIRTY));
end;

-- FILLPEND arms taken from the heads this cycle
function FillpendArms(c: CoreId; take0: boolean; take1: boolean): 0..2;
var total: 0..2;
begin
  total := 0;
  for ch: ChannelId do
    if Taken(ch, take0, take1) & HeadIs(ch, FILLPEND) then
      if channel[ch].slot[0].core = c then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

-- Count increment for arms of core c this cycle.
function ArmIncrement(c: CoreId; arms: 0..3; issue0: boolean; issue1: boolean): 0..3;
var bitClear: boolean;
begin
  if arms = 0 then
    return 0;
  endif;
  if ARM_SEES_ISSUE then
    bitClear := !entry.pending[c] | Issued(c, issue0, issue1);
  else
    bitClear := !entry.pending[c];
  endif;
  if !bitClear then
    return 0;
  endif;
  return ARMS_COUNT_ONCE ? 1 : arms;
end;

-- Decrements from the heads applied this cycle
function Decrements(take0: boolean; take1: boolean; withDirty: boolean): 0..2;
var total: 0..2;
begin
  total := 0;
  for ch: ChannelId do
    if Taken(ch, take0, take1) then
      if HeadIs(ch, CLEAN) | (HeadIs(ch, FILLPEND) & FILLPEND_DECREMENTS) |
         (HeadIs(ch, DIRTY) & withDirty) then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

-- N after this cycle's responses and FILLPEND arms, without the HIT arm
function CountWithoutHit(take0: boolean; take1: boolean; issue0: boolean; issue1: boolean): Count;
var n: 0..15;
begin
  n := entry.count - Decrements(take0, take1, true);
  for c: CoreId do
    if FILLPEND_DECREMENTS then
      n := n + ArmIncrement(c, FillpendArms(c, take0, take1), issue0, issue1);
    endif;
  endfor;
  return n;
end;

function Accepted(mwReady: boolean): boolean;
begin
  return mwOut.valid & mwReady;
end;

-- The entry frees at this edge, judged without the HIT resolved in this
-- cycle. It is held in the cycle of a HIT arm, and an acceptance is counted
-- off in the cycle after it.
function Frees(take0: boolean; take1: boolean; issue0: boolean; issue1: boolean;
               mwRead: boolean; mwReady: boolean): boolean;
var n: Count;
    w: boolean;
    writes: 0..WRITE_MAX+1;
begin
  if !entry.live | hitArm.valid then
    return false;
  endif;
  n := CountWithoutHit(take0, take1, issue0, issue1);
  w := (entry.writeNeed & !mwRead) | DirtyWritten(take0, take1) | (n = 0 & entry.count != 0);
  writes := entry.writes + Bit(mwRead) - Bit(mwDone);
  if W_HOLDS_FREE then
    return n = 0 & !w & writes = 0;
  else
    return n = 0 & writes = 0 & mwDone;
  endif;
end;

-- Cycle 2 resolve of the lookup in the match register
function Resolution(take0: boolean; take1: boolean; issue0: boolean; issue1: boolean;
                    mwRead: boolean; mwReady: boolean): Answer;
var n: 0..15;
    final: boolean;
begin
  if resolve.intake then
    return STALL;
  endif;
  if !resolve.entry | !entry.live then
    return MISS;
  endif;
  if Frees(take0, take1, issue0, issue1, mwRead, mwReady) then
    return MISS;
  endif;
  if hitArm.valid then
    return STALL;
  endif;

  -- The specified resolve reads N after this cycle's decrements and D after
  -- this cycle's DIRTY write. The model resolves ahead of the DIRTY write and
  -- counts this cycle's FILLPEND arms, and two switches give the stated form.
  n := entry.count - Decrements(take0, take1, !RESOLVE_BEFORE_DIRTY);
  if FINAL_AFTER_ARMS & FILLPEND_DECREMENTS then
    for c: CoreId do
      n := n + ArmIncrement(c, FillpendArms(c, take0, take1), issue0, issue1);
    endfor;
  endif;
  final := n = 0 | entry.dirty | (!RESOLVE_BEFORE_DIRTY & DirtyWritten(take0, take1));
  return final ? HIT : STALL;
end;

function HitThisCycle(take0: boolean; take1: boolean; issue0: boolean; issue1: boolean;
                      mwRead: boolean; mwReady: boolean): boolean;
begin
  return resolve.valid &
         Resolution(take0, take1, issue0, issue1, mwRead, mwReady) = HIT;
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

procedure ClearFill(c: CoreId);
begin
  core[c].fill := false;
  undefine core[c].fillOwn;
  undefine core[c].fillData;
end;

procedure ReceiveFill(c: CoreId);
begin
  assert core[c].fillData = newest "a fill carries the newest value";
  core[c].state := core[c].fillOwn ? EXCLUSIVE : SHARED;
  core[c].data := core[c].fillData;
  EndRequest(c);
  ClearFill(c);
end;

procedure AnswerSnoop(c: CoreId; ch: ChannelId);
var r: Response;
begin
  snoop[c] := snoop[c] - 1;
  r.core := c;
  if core[c].fill | (FILLPEND_ON_REQUEST & core[c].request) then
    r.kind := FILLPEND;
    undefine r.data;
  elsif core[c].state = MODIFIED then
    r.kind := DIRTY;
    r.data := core[c].data;
    core[c].state := INVALID;
    undefine core[c].data;
  else
    r.kind := CLEAN;
    undefine r.data;
    core[c].state := INVALID;
    undefine core[c].data;
  endif;
  channel[ch].slot[channel[ch].count] := r;
  channel[ch].count := channel[ch].count + 1;
end;

procedure PopHead(ch: ChannelId);
begin
  for i: 0..RSP_DEPTH-2 do
    if i + 1 < channel[ch].count then
      channel[ch].slot[i] := channel[ch].slot[i + 1];
    endif;
  endfor;
  channel[ch].count := channel[ch].count - 1;
  undefine channel[ch].slot[channel[ch].count];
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
    snoop[c] := 0;
  endfor;
  llc.present := true;
  llc.data := 0;

  intake.valid := false;
  undefine intake.cv;
  undefine intake.data;

  entry.live := false;
  undefine entry.pending;
  undefine entry.count;
  undefine entry.dirty;
  undefine entry.writeNeed;
  undefine entry.writes;
  undefine entry.data;

  for ch: ChannelId do
    channel[ch].count := 0;
    undefine channel[ch].slot;
  endfor;

  compare.valid := false;
  undefine compare.core;
  resolve.valid := false;
  undefine resolve.core;
  undefine resolve.intake;
  undefine resolve.entry;
  answer.valid := false;
  undefine answer.core;
  undefine answer.answer;
  hitArm.valid := false;
  undefine hitArm.core;
  for k: 0..HIT_STAGES-1 do
    hitPipe[k].valid := false;
    undefine hitPipe[k].core;
    undefine hitPipe[k].data;
  endfor;
  for k: 0..MW_READ_STAGES-1 do
    mwPipe[k].valid := false;
    undefine mwPipe[k].data;
  endfor;
  undefine mwQueue;
  mwCount := 0;
  mwOut.valid := false;
  undefine mwOut.data;
  mwDone := false;

  memory := 0;
  newest := 0;
  step := 0;
end;

-- ============================================================================
-- Cores and LLC, between clock edges
-- ============================================================================

ruleset c: CoreId; own: boolean do
  rule "core requests the line"
    (SCENARIO = 0 | Allow(Code(A_REQUEST, c, Bit(own)))) &
    core[c].state = INVALID & !core[c].request & !core[c].fill & !HitPending(c)
  ==>
  begin
    core[c].request := true;
    core[c].wantOwn := own;
    Advance();
  end;
endruleset;

ruleset c: CoreId do
  rule "fill arrives"
    (SCENARIO = 0 | Allow(Code(A_FILL, c, 0))) & core[c].fill
  ==>
  begin
    ReceiveFill(c);
    Advance();
  end;

  rule "core writes"
    (SCENARIO = 0 | Allow(Code(A_WRITE, c, 0))) &
    (core[c].state = EXCLUSIVE | core[c].state = MODIFIED) & newest < VERSION_MAX
  ==>
  begin
    newest := newest + 1;
    core[c].data := newest;
    core[c].state := MODIFIED;
    Advance();
  end;

  rule "core drops a clean line"
    (SCENARIO = 0 | Allow(Code(A_DROP, c, 0))) &
    (core[c].state = SHARED | core[c].state = EXCLUSIVE)
  ==>
  begin
    core[c].state := INVALID;
    undefine core[c].data;
    Advance();
  end;

  rule "LLC grants a fill"
    (SCENARIO = 0 | Allow(Code(A_GRANT, c, 0))) &
    llc.present & core[c].request & !core[c].fill & !HitPending(c) &
    forall o: CoreId do
      o = c | (core[c].wantOwn & !Holds(o)) | (!core[c].wantOwn & !Owns(o))
    endforall
  ==>
  begin
    SendFill(c, core[c].wantOwn, llc.data);
    llc.cv[c] := true;
    Advance();
  end;

  rule "LLC recalls a core"
    (SCENARIO = 0 | Allow(Code(A_RECALL, c, 0))) & llc.present & core[c].state != INVALID
  ==>
  begin
    if core[c].state = MODIFIED then
      llc.data := core[c].data;
    endif;
    core[c].state := INVALID;
    undefine core[c].data;
    Advance();
  end;
endruleset;

-- A snoop that reaches its core is answered on either response channel.
ruleset c: CoreId; ch: ChannelId do
  rule "snoop reaches core"
    (SCENARIO = 0 | Allow(Code(A_ARRIVE, c, ch))) &
    snoop[c] > 0 & channel[ch].count < RSP_DEPTH
  ==>
  begin
    AnswerSnoop(c, ch);
    Advance();
  end;
endruleset;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- Inputs of the cycle that ends at this edge: the lookup port (0 none,
-- 1 + core), the victim handover, snoop issue per pending bit, the head of
-- each response channel applied, the intake write, the memory-write read and
-- mw_ready. Other entries are not modelled, so losing an arbitration to them
-- is a choice not to take a resource in this cycle.
function ClockLegal(lookup: 0..2; evict: boolean; issue0: boolean; issue1: boolean;
                    take0: boolean; take1: boolean; alloc: boolean; mwRead: boolean;
                    mwReady: boolean): boolean;
begin
  return
    -- mw_ready matters only with a beat on the port
    (!mwReady | mwOut.valid) &

    -- response heads, snoop issue, intake write and memory-write read
    (!take0 | channel[0].count > 0) &
    (!take1 | channel[1].count > 0) &
    (!issue0 | (entry.live & entry.pending[0])) &
    (!issue1 | (entry.live & entry.pending[1])) &
    (!alloc | (intake.valid & !entry.live)) &
    (!mwRead | (entry.live & entry.writeNeed & ReadsInFlight() + mwCount < MW_DEPTH)) &

    -- victim handover and lookup port
    (!evict | (llc.present & !intake.valid &
               (!EVICT_AFTER_LOOKUPS |
                !(compare.valid | resolve.valid | answer.valid)))) &
    (lookup = 0 |
     (core[lookup - 1].request & !core[lookup - 1].fill &
      !InLookup(lookup - 1) & !HitPending(lookup - 1) & (!llc.present | evict))) &

    -- write port: one DIRTY, ahead of intake, never beside a read of the entry
    (!(take0 | take1) |
     (!(take0 & take1 & HeadIs(0, DIRTY) & HeadIs(1, DIRTY)) &
      !(alloc & DirtyWritten(take0, take1)) &
      !(mwRead & DirtyWritten(take0, take1)) &
      !(RESOLVE_BEFORE_DIRTY & DirtyWritten(take0, take1) &
        HitThisCycle(take0, take1, issue0, issue1, mwRead, mwReady)))) &

    -- read port: the HIT read goes ahead of the memory-write read
    (!mwRead | !HitThisCycle(take0, take1, issue0, issue1, mwRead, mwReady));
end;

procedure Clock(lookup: 0..2; evict: boolean; issue0: boolean; issue1: boolean;
                take0: boolean; take1: boolean; alloc: boolean; mwRead: boolean;
                mwReady: boolean);
var matchIntake: boolean;
    matchEntry:  boolean;
    hit:         boolean;
    result:      Answer;
    dirtyWrite:  boolean;
    dirtyData:   Version;
    decrement:   0..2;
    increment:   0..7;
    arms:        0..3;
    oldPending:  boolean;
    nextCount:   0..15;
    nextW:       boolean;
    nextWrites:  0..WRITE_MAX+1;
    accepted:    boolean;
    freeing:     boolean;
    hitData:     HitRegister;
    forward:     HitRegister;
    beat:        BeatRegister;
    holders:     Count;
    c:           CoreId;
begin
  -- cycle 1 compare sees the tags and the intake queue of this cycle
  matchIntake := intake.valid;
  matchEntry := entry.live;

  -- responses at the channel heads
  if (take0 | take1) & (!entry.live | entry.count = 0) then
    error "response to an idle entry";
  endif;
  dirtyWrite := DirtyWritten(take0, take1);
  for ch: ChannelId do
    if Taken(ch, take0, take1) & HeadIs(ch, DIRTY) then
      dirtyData := channel[ch].slot[0].data;
    endif;
  endfor;
  decrement := Decrements(take0, take1, true);

  -- cycle 2 resolve
  hit := false;
  if resolve.valid then
    result := Resolution(take0, take1, issue0, issue1, mwRead, mwReady);
    hit := result = HIT;
  endif;

  if (dirtyWrite | alloc) & (hit | mwRead) then
    error "one entry read and written in one cycle";
  endif;

  -- arms and the count update
  increment := 0;
  if entry.live then
    for cc: CoreId do
      -- Without FILLPEND_DECREMENTS a FILLPEND keeps N and only sets the
      -- bit, the rule that design review finding R6 replaced.
      oldPending := !FILLPEND_DECREMENTS & FillpendArms(cc, take0, take1) > 0;
      arms := 0;
      if FILLPEND_DECREMENTS then
        arms := FillpendArms(cc, take0, take1);
      endif;
      if hitArm.valid & hitArm.core = cc then
        arms := arms + 1;
      endif;
      increment := increment + ArmIncrement(cc, arms, issue0, issue1);
      if Issued(cc, issue0, issue1) then
        snoop[cc] := snoop[cc] + 1;
        entry.pending[cc] := false;
      endif;
      if arms > 0 | oldPending then
        entry.pending[cc] := true;
      endif;
    endfor;
  endif;

  -- HIT read, captured at this edge
  hitData.valid := false;
  undefine hitData.core;
  undefine hitData.data;
  if hit then
    assert entry.data = newest "a HIT returns the newest value";
    hitData.valid := true;
    hitData.core := resolve.core;
    hitData.data := entry.data;
  endif;

  -- memory-write output stage
  accepted := Accepted(mwReady);
  if accepted then
    assert mwOut.data >= memory "memory never takes an older value";
    memory := mwOut.data;
  endif;
  if !mwOut.valid | mwReady then
    if mwCount > 0 then
      mwOut.valid := true;
      mwOut.data := mwQueue[0];
      for i: 0..MW_DEPTH-2 do
        if i + 1 < mwCount then
          mwQueue[i] := mwQueue[i + 1];
        endif;
      endfor;
      mwCount := mwCount - 1;
      undefine mwQueue[mwCount];
    else
      mwOut.valid := false;
      undefine mwOut.data;
    endif;
  endif;

  -- corrected read data enters the queue three edges after the read
  if mwPipe[MW_READ_STAGES-1].valid then
    mwQueue[mwCount] := mwPipe[MW_READ_STAGES-1].data;
    mwCount := mwCount + 1;
  endif;
  for k: 1..MW_READ_STAGES-1 do
    mwPipe[MW_READ_STAGES-k] := mwPipe[MW_READ_STAGES-k-1];
  endfor;
  beat.valid := mwRead;
  if mwRead then
    beat.data := entry.data;
  else
    undefine beat.data;
  endif;
  mwPipe[0] := beat;

  -- entry state at this edge
  if entry.live then
    nextCount := entry.count - decrement + increment;
    nextW := (entry.writeNeed & !mwRead) | dirtyWrite | (nextCount = 0 & entry.count != 0);
    nextWrites := entry.writes + Bit(mwRead) - Bit(mwDone);
    if accepted & entry.writes <= Bit(mwDone) then
      error "memory write accepted for an idle entry";
    endif;
    if hitArm.valid then
      freeing := false;
    elsif W_HOLDS_FREE then
      freeing := nextCount = 0 & !nextW & nextWrites = 0;
    else
      freeing := nextCount = 0 & nextWrites = 0 & mwDone;
    endif;

    if freeing then
      assert memory = newest "memory holds the newest value when an entry frees";
      entry.live := false;
      undefine entry.pending;
      undefine entry.count;
      undefine entry.dirty;
      undefine entry.writeNeed;
      undefine entry.writes;
      undefine entry.data;
    else
      entry.count := nextCount;
      entry.writeNeed := nextW;
      entry.writes := nextWrites;
      if hitArm.valid & D_CLEAR_ON_HIT then
        entry.dirty := false;
      endif;
      if dirtyWrite then
        entry.dirty := true;
        entry.data := dirtyData;
      endif;
    endif;
  elsif accepted then
    error "memory write accepted for an idle entry";
  endif;
  mwDone := accepted;

  for ch: ChannelId do
    if Taken(ch, take0, take1) then
      PopHead(ch);
    endif;
  endfor;

  -- intake write of the queued victim, then the handover of a new one
  if alloc then
    holders := 0;
    for cc: CoreId do
      if intake.cv[cc] then
        holders := holders + 1;
      endif;
    endfor;
    entry.live := true;
    entry.pending := intake.cv;
    entry.count := holders;
    entry.dirty := false;
    entry.writeNeed := holders = 0;
    entry.writes := 0;
    entry.data := intake.data;
    intake.valid := false;
    undefine intake.cv;
    undefine intake.data;
  endif;
  if evict then
    intake.valid := true;
    intake.cv := llc.cv;
    intake.data := llc.data;
    llc.present := false;
    undefine llc.data;
    for cc: CoreId do
      llc.cv[cc] := false;
    endfor;
  endif;

  -- hit data leaves the west edge in cycle 6 and goes on to its core
  forward := hitPipe[HIT_STAGES-1];
  for k: 1..HIT_STAGES-1 do
    hitPipe[HIT_STAGES-k] := hitPipe[HIT_STAGES-k-1];
  endfor;
  hitPipe[0] := hitData;
  if forward.valid then
    SendFill(forward.core, true, forward.data);
  endif;

  -- answer seen by the LLC in cycle 3
  if answer.valid then
    c := answer.core;
    switch answer.answer
    case MISS:
      -- A second MISS after an install merges into the LLC's own grant.
      if !llc.present then
        assert memory = newest "a MISS reads the newest value from memory";
        llc.present := true;
        llc.data := memory;
        for o: CoreId do
          llc.cv[o] := o = c;
        endfor;
        SendFill(c, core[c].wantOwn, memory);
      endif;
    case STALL:
      if STALL_ENDS_REQUEST then
        EndRequest(c);
      endif;
    case HIT:
    endswitch;
  endif;

  -- lookup pipeline registers
  hitArm.valid := hit;
  if hit then
    hitArm.core := resolve.core;
  else
    undefine hitArm.core;
  endif;

  if resolve.valid then
    answer.valid := true;
    answer.core := resolve.core;
    answer.answer := result;
  else
    answer.valid := false;
    undefine answer.core;
    undefine answer.answer;
  endif;

  if compare.valid then
    resolve.valid := true;
    resolve.core := compare.core;
    resolve.intake := matchIntake;
    resolve.entry := matchEntry;
  else
    resolve.valid := false;
    undefine resolve.core;
    undefine resolve.intake;
    undefine resolve.entry;
  endif;

  if lookup != 0 then
    compare.valid := true;
    compare.core := lookup - 1;
  else
    compare.valid := false;
    undefine compare.core;
  endif;
end;

-- While an entry is live the LLC cannot hold the line, so there is no
-- handover and no intake write; while none is live nothing is in flight
-- east. The edge is split on that to keep the input choices few.
ruleset lookup: 0..2; evict: boolean; alloc: boolean do
  rule "clock edge, no live entry"
    !entry.live &
    (SCENARIO = 0 |
     Allow(Tick(Inputs(lookup, evict, false, false, false, false, alloc, false, false)))) &
    ClockLegal(lookup, evict, false, false, false, false, alloc, false, false)
  ==>
  begin
    Clock(lookup, evict, false, false, false, false, alloc, false, false);
    Advance();
  end;
endruleset;

ruleset lookup: 0..2; issue0: boolean; issue1: boolean; take0: boolean;
        take1: boolean; mwRead: boolean; mwReady: boolean do
  rule "clock edge, live entry"
    entry.live &
    (SCENARIO = 0 |
     Allow(Tick(Inputs(lookup, false, issue0, issue1, take0, take1, false, mwRead, mwReady)))) &
    ClockLegal(lookup, false, issue0, issue1, take0, take1, false, mwRead, mwReady)
  ==>
  begin
    Clock(lookup, false, issue0, issue1, take0, take1, false, mwRead, mwReady);
    Advance();
  end;
endruleset;

-- ============================================================================
-- Drain
-- ============================================================================

-- One cycle of a fair schedule with no new requests or victims: cores take
-- every fill and answer every snoop, the LLC looks up each waiting request,
-- and the engine takes every input it may, with mw_ready high.
procedure DrainCycle();
var lookup: 0..2;
    issue0: boolean;
    issue1: boolean;
    take0:  boolean;
    take1:  boolean;
    alloc:  boolean;
    mwRead: boolean;
begin
  for c: CoreId do
    if core[c].fill then
      ReceiveFill(c);
    endif;
  endfor;
  for c: CoreId do
    for ch: ChannelId do
      while snoop[c] > 0 & channel[ch].count < RSP_DEPTH do
        AnswerSnoop(c, ch);
      end;
    endfor;
  endfor;

  lookup := 0;
  for c: CoreId do
    if lookup = 0 & !llc.present & core[c].request & !core[c].fill &
       !InLookup(c) & !HitPending(c) then
      lookup := c + 1;
    endif;
  endfor;

  issue0 := entry.live & entry.pending[0];
  issue1 := entry.live & entry.pending[1];
  take0 := channel[0].count > 0;
  take1 := channel[1].count > 0 & !(take0 & HeadIs(0, DIRTY) & HeadIs(1, DIRTY));
  if RESOLVE_BEFORE_DIRTY & DirtyWritten(take0, take1) &
     HitThisCycle(take0, take1, issue0, issue1, false, mwOut.valid) then
    take0 := take0 & !HeadIs(0, DIRTY);
    take1 := take1 & !HeadIs(1, DIRTY);
  endif;
  alloc := intake.valid & !entry.live & !DirtyWritten(take0, take1);
  mwRead := entry.live & entry.writeNeed & ReadsInFlight() + mwCount < MW_DEPTH &
            !DirtyWritten(take0, take1) &
            !HitThisCycle(take0, take1, issue0, issue1, true, mwOut.valid);

  assert ClockLegal(lookup, false, issue0, issue1, take0, take1, alloc, mwRead, mwOut.valid)
    "drain inputs are legal";
  Clock(lookup, false, issue0, issue1, take0, take1, alloc, mwRead, mwOut.valid);
end;

-- Runs the drain from this state and puts the state back, so the rule only
-- checks that a fair continuation frees the entry within DRAIN_CYCLES.
rule "drain frees the entry"
  DRAIN_CHECK & SCENARIO = 0 & (entry.live | intake.valid)
==>
var savedCore:    array [CoreId] of CoreLine;
    savedLlc:     LlcLine;
    savedIntake:  Victim;
    savedEntry:   EntryState;
    savedSnoop:   array [CoreId] of 0..SNOOP_MAX;
    savedChannel: array [ChannelId] of Channel;
    savedCompare: LookupRegister;
    savedResolve: MatchRegister;
    savedAnswer:  AnswerRegister;
    savedHitArm:  LookupRegister;
    savedHit:     array [0..HIT_STAGES-1] of HitRegister;
    savedMwPipe:  array [0..MW_READ_STAGES-1] of BeatRegister;
    savedMwQueue: array [0..MW_DEPTH-1] of Version;
    savedMwCount: 0..MW_DEPTH;
    savedMwOut:   BeatRegister;
    savedMwDone:  boolean;
    savedMemory:  Version;
    savedNewest:  Version;
    cycles:       0..DRAIN_CYCLES;
begin
  savedCore := core;
  savedLlc := llc;
  savedIntake := intake;
  savedEntry := entry;
  savedSnoop := snoop;
  savedChannel := channel;
  savedCompare := compare;
  savedResolve := resolve;
  savedAnswer := answer;
  savedHitArm := hitArm;
  savedHit := hitPipe;
  savedMwPipe := mwPipe;
  savedMwQueue := mwQueue;
  savedMwCount := mwCount;
  savedMwOut := mwOut;
  savedMwDone := mwDone;
  savedMemory := memory;
  savedNewest := newest;

  cycles := 0;
  while (entry.live | intake.valid) & cycles < DRAIN_CYCLES do
    DrainCycle();
    cycles := cycles + 1;
  end;
  assert !entry.live & !intake.valid "the entry frees once traffic stops";

  core := savedCore;
  llc := savedLlc;
  intake := savedIntake;
  entry := savedEntry;
  snoop := savedSnoop;
  channel := savedChannel;
  compare := savedCompare;
  resolve := savedResolve;
  answer := savedAnswer;
  hitArm := savedHitArm;
  hitPipe := savedHit;
  mwPipe := savedMwPipe;
  mwQueue := savedMwQueue;
  mwCount := savedMwCount;
  mwOut := savedMwOut;
  mwDone := savedMwDone;
  memory := savedMemory;
  newest := savedNewest;
end;

rule "sequence finished"
  ScriptDone()
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "N counts pending bits and snoops in flight"
  entry.live -> entry.count = Outstanding();

invariant "no message names an idle entry"
  !entry.live ->
    (channel[0].count = 0 & channel[1].count = 0 &
     ReadsInFlight() = 0 & mwCount = 0 & !mwOut.valid & !mwDone & !hitArm.valid &
     forall c: CoreId do snoop[c] = 0 endforall);

invariant "outstanding writes count the beats in flight"
  entry.live -> entry.writes = ReadsInFlight() + mwCount + Bit(mwOut.valid) + Bit(mwDone);

invariant "at most one owner"
  forall c: CoreId do
    Owns(c) -> forall o: CoreId do o = c | !Holds(o) endforall
  endforall;

invariant "every holder is known"
  forall c: CoreId do
    Holds(c) ->
      ((llc.present & llc.cv[c]) |
       (intake.valid & intake.cv[c]) |
       (entry.live & (entry.pending[c] | snoop[c] > 0 | Buffered(c, FILLPEND) > 0 |
                      (hitArm.valid & hitArm.core = c))))
  endforall;

invariant "every copy holds the newest value"
  forall c: CoreId do
    (core[c].state != INVALID -> core[c].data = newest) &
    (core[c].fill -> core[c].fillData = newest)
  endforall &
  forall k: 0..HIT_STAGES-1 do
    hitPipe[k].valid -> hitPipe[k].data = newest
  endforall;

invariant "sequence outcome"
  ScriptDone() -> (!entry.live & memory = newest);

invariant "the LLC holds the line only while the engine does not"
  llc.present -> (!entry.live & !intake.valid);

liveness "sequence completes"
  SCENARIO = 0 | ScriptDone();
