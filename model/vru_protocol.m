-- ============================================================================
-- vru_protocol.m : checkpoint, vote and recovery messages
-- ============================================================================
-- Sizes are the smallest at which a close, a pending vote, an I/O store and a
-- recovery meet: three cores, a log of 4 entries, intervals of 2 records, two
-- memory words and one register. The cores run one looping program of nine
-- instructions in lockstep, and the vote result may arrive at any point after
-- the close, so every arrival time of an I/O store after a close is covered.
--
-- Left out: faults on a PC, type or address (only data values are corrupted,
-- and a jump's link value only with JUMP_FAULTS), lags of more than IDLES
-- cycles or SPREAD records and so the restart window beyond an idle cycle
-- right after a recovery (RESTART_WINDOW), the log as a ring
-- (pointers are kept relative to the checkpoint), the signature lanes (the
-- vote compares the logs of the closed interval), the APB side and the cycle
-- timing of the vote pipeline, which vru_pipeline.m covers.

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------
const
  CORES          : 3;
  DEPTH          : 4;
  LENGTH         : 2;
  WORDS          : 2;
  VALUES         : 3;
  PROGRAM        : 9;
  INSTANCES      : 18;
  FAULTS         : 2;
  MINORITY_BOUND : 12;
  ROLLBACK_BOUND : 8;
  LINK           : 0;

  -- stall a close while a vote is pending
  CLOSE_STALL    : true;

  -- hold an I/O store until every earlier record is agreed (respin a)
  HOLD_IO        : false;

  -- a device write that left before the records ahead of it were agreed may
  -- be repeated by a full rollback unless HOLD_IO is set
  STRICT_IO      : false;

  -- a dropped newest record leaves the log when the resync ends, so that a
  -- rollback after an abort still undoes it on every core
  DROP_AT_END    : true;

  -- newest record kept by a minority resync: 0 stores only, 1 also a register
  -- record whose result is not its PC + 4, 2 every register record
  KEEP_RULE      : 1;

  -- registers voted from the three shadows after a full rollback's walks
  VOTE_REGISTERS : true;

  -- core register upsets outside any record
  UPSETS         : true;

  -- faults may also corrupt a jump's link value
  JUMP_FAULTS    : false;

  -- cycles in which some cores retire and others idle, and how many records
  -- one core may run ahead of another
  LAG            : false;
  IDLES          : 3;
  SPREAD         : 2;

  -- idle cycles only while a vote is pending
  IDLE_PENDING   : false;

  -- a lag may outlive a unanimous vote, which otherwise waits for the
  -- lagging cores
  LAG_OUTLIVES_VOTE : true;

  -- only one core retires in an idle cycle
  SOLO_IDLE      : false;

  -- the first cycle after a recovery may be an idle cycle, as the restart
  -- window lets cores go without one that does not restart
  RESTART_WINDOW : false;

  -- only one core idles in an idle cycle
  ONE_IDLE       : false;

  -- restore ports may hold ready low
  READY_LOW      : true;

  -- ports may differ in ready within a cycle; cleared, all three ports are
  -- ready or none is
  READY_MIXED    : true;

  -- a majority core drops R only when its count equals core a's (respin c)
  COUNT_COMPARE  : true;

  -- the count compare uses the low two bits only, so 0 and 4 alias (1.1)
  TWO_BIT_COMPARE : false;

  -- majority core b that leads core a: 2 walks back over its records beyond
  -- a's newest (and R when dropped) and takes a's log state; 1 keeps R and
  -- its later records open when R was the last entry of C (first DR-18
  -- fix); 0 moves its checkpoint to its head with the others' (1.1)
  LEAD_RULE      : 2;

  -- a core whose oldest interval holds no record of its own votes the start
  -- PC of the next core in rotation that has records; cleared, it votes its
  -- own stale start PC (1.1)
  IDLE_START_PC  : true;

  -- a majority core that leads core a at the decision is recovered by the
  -- rules; cleared, the case ends in a reset request
  LEADS          : true;

  -- core a with no entry since the checkpoint: 3 drops its newest record,
  -- the last agreed one, unless its successor is known to be PC + 4, and a
  -- recovery that drops R or rolls back leaves its restart point as every
  -- core's newest record, as reset leaves the reset PC; 2 is 3 with the
  -- reset request for a core a with no record since reset; 1 restarts at
  -- a's newest PC + 4 and drops nothing, and at the reset PC after reset;
  -- 0 restarts at the newest PC + 4 after reset too (2.0)
  NO_ENTRY_RULE  : 3;

  -- the full rollback after the abort of a resync that executes the last
  -- agreed record again restarts at that record; cleared, it restarts at the
  -- start PC of C as any full rollback does
  ABORT_RESTARTS_AT_R : true;

  -- in the register vote of that rollback, the register that the record
  -- wrote takes the record's old value from core a's newest record whatever
  -- the shadows vote; cleared, it takes the vote
  ABORT_OLD_VALUE : true;

  -- a full rollback with two cores idle since the checkpoint restarts after
  -- the first idle core's newest record, or executes it again when it is
  -- not sequential; cleared, it takes the start PC vote
  TWO_IDLE_RESTART : true;

  -- an idle core whose newest record is sequential votes its successor as
  -- its start PC; cleared, it votes as IDLE_START_PC says
  IDLE_SUCCESSOR : true;

  -- a core whose C holds no record but whose O does votes its start PC of
  -- O, its first record since the checkpoint; cleared, it takes the start
  -- PC of the next core in rotation, as a core that is not idle did before
  OPEN_START_PC  : true;

  -- an idle core whose newest record is not sequential takes the start PC
  -- of O of a core with records in O only, ahead of the rotation
  IDLE_OPEN_VOTE : true;

  -- records accepted on cycles 1 to 3 of a pending vote only (0 for any
  -- number)
  VOTE_CYCLES    : 0;

  -- an abort raises the strike count and the strike table decides what
  -- follows, so an aborted resync leaves a count of 2 (earlier rule);
  -- cleared, only a failed vote is a strike
  ABORT_STRIKES  : false;

  -- idle cycles also in the cycle of a close, with IDLE_PENDING
  IDLE_CLOSE     : false;

  -- program with a store ahead of the jump in an open interval of 3
  STORE_BEFORE_JUMP : false;

  -- program of 3-record intervals whose jump ends an interval and returns to
  -- a store
  STORE_AFTER_JUMP : false;

  -- loop of four records opened by an I/O store, for PROGRAM = 4
  SHORT_LOOP     : false;

type
  core_t     : 0..CORES-1;
  index_t    : 0..DEPTH-1;
  count_t    : 0..DEPTH;
  word_t     : 0..WORDS-1;
  value_t    : 0..VALUES-1;
  pc_t       : 0..PROGRAM-1;
  instance_t : 0..INSTANCES-1;
  strike_t   : 0..3;
  timer_t    : 0..MINORITY_BOUND;
  fault_t    : 0..FAULTS;

  kind_t  : enum { NONE, REGISTER, STORE, IOSTORE };
  instr_t : enum { ADD, LOAD, JUMP, SW, IOSW };
  upset_t : 0..CORES;
  mask_t  : 1..7;
  idle_t  : 0..IDLES;
  lead_t  : 0..SPREAD;
  wait_t  : 0..3;
  bits_t  : 0..15;

  -- link is set when the result is the record's PC + 4
  entry_t : record
    pc   : pc_t;
    kind : kind_t;
    word : word_t;
    old  : value_t;
    new  : value_t;
    link : boolean;
  end;

  arch_t : record
    reg : value_t;
    mem : array [word_t] of value_t;
  end;

  op_t : enum { IDLE, REGWRITE, MEMWRITE, SETPC };

  command_t : record
    op   : op_t;
    word : word_t;
    data : value_t;
    pc   : pc_t;
  end;

  run_t   : enum { RUNNING, FLUSHED };
  phase_t : enum { NORMAL, UNDO, REDO, COPY, RESTART, ROLLBACK, VOTE, RESETREQ };
  kindof_t: enum { MINORITY_RESYNC, FULL_ROLLBACK };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  arch      : array [core_t] of arch_t;
  pc        : array [core_t] of pc_t;
  run       : array [core_t] of run_t;
  port      : array [core_t] of command_t;
  log       : array [core_t] of array [index_t] of entry_t;
  shadow    : array [core_t] of value_t;

  closed    : array [core_t] of count_t;
  opened    : array [core_t] of count_t;
  pending   : boolean;
  start_closed : array [core_t] of pc_t;
  start_open   : array [core_t] of pc_t;
  newest    : array [core_t] of entry_t;
  known     : array [core_t] of boolean;
  ahead     : array [core_t] of lead_t;
  idles     : idle_t;
  waited    : wait_t;

  strikes   : strike_t;
  phase     : phase_t;
  recovery  : kindof_t;
  timer     : timer_t;
  restart_wait : boolean;
  minority  : core_t;
  reference : core_t;
  other     : core_t;
  cursor    : count_t;
  undo_left : array [core_t] of count_t;
  restart_pc : pc_t;
  dropped   : boolean;
  setpc_sent : boolean;
  below     : boolean;

  -- reference copies
  agreed          : arch_t;
  agreed_pc       : pc_t;
  agreed_instance : instance_t;
  instance        : instance_t;
  device_instance : instance_t;
  device_early    : boolean;
  device_used     : boolean;
  faults          : fault_t;
  fault_core      : upset_t;
  upset_core      : upset_t;
  load_instance   : instance_t;
  load_used       : boolean;
  ready_missed    : boolean;
  aborted         : boolean;
  failed_votes    : strike_t;

-- ----------------------------------------------------------------------------
-- Program
-- ----------------------------------------------------------------------------
-- The device load stands for a read that pops a receive FIFO. The jump at
-- the end writes its link value and returns to 0, and its PC + 4 lies past
-- the program. After the first loop the intervals are 1-2, 3-4, 5, 6-7 and
-- 8-0, so the load and the jump each open an interval and can be the newest
-- record of a pending vote's open interval.
function instr_at(p : pc_t) : instr_t;
begin
  if SHORT_LOOP then
    switch p
    case 0: return IOSW;
    case 1: return SW;
    case 2: return ADD;
    else return JUMP;
    endswitch;
  end;
  if STORE_AFTER_JUMP then
    switch p
    case 1: return LOAD;
    case 4: return ADD;
    case PROGRAM - 1: return JUMP;
    else return SW;
    endswitch;
  end;
  if STORE_BEFORE_JUMP then
    switch p
    case 0: return ADD;
    case 1: return LOAD;
    case 4: return IOSW;
    case 8: return JUMP;
    else return SW;
    endswitch;
  end;
  switch p
  case 0: return ADD;
  case 1: return LOAD;
  case 2: return SW;
  case 3: return IOSW;
  case 4: return SW;
  case 5: return IOSW;
  case 6: return IOSW;
  case 7: return SW;
  else return JUMP;
  endswitch;
end;

function kind_at(p : pc_t) : kind_t;
begin
  switch instr_at(p)
  case SW:   return STORE;
  case IOSW: return IOSTORE;
  else return REGISTER;
  endswitch;
end;

function word_at(p : pc_t) : word_t;
begin
  if p = 7 then return 1; end;
  return 0;
end;

function next_pc(p : pc_t) : pc_t;
begin
  if instr_at(p) = JUMP then return 0; end;
  return p + 1;
end;

function fall_through(p : pc_t) : boolean;
begin
  return p + 1 < PROGRAM & next_pc(p) = p + 1;
end;

function vote3(x : value_t; y : value_t; z : value_t) : value_t;
var
  low  : 0..1;
  high : 0..1;
begin
  low := 0;
  high := 0;
  if x % 2 + y % 2 + z % 2 >= 2 then low := 1; end;
  if x / 2 + y / 2 + z / 2 >= 2 then high := 1; end;
  return 2 * high + low;
end;

-- Instances count the reference program's retirements over two loops. A
-- repeat goes back by at most DEPTH instances, and one loop goes forward by
-- PROGRAM, so the two are told apart.
function behind(distance : instance_t) : boolean;
begin
  return distance = 0 | distance >= INSTANCES - DEPTH;
end;

-- ----------------------------------------------------------------------------
-- Log functions
-- ----------------------------------------------------------------------------
function head(k : core_t) : count_t;
begin
  return closed[k] + opened[k];
end;

function present(mask : mask_t; k : core_t) : boolean;
begin
  switch k
  case 0: return mask % 2 = 1;
  case 1: return (mask / 2) % 2 = 1;
  else return mask / 4 = 1;
  endswitch;
end;

function undo_all(k : core_t; upto : count_t) : arch_t;
var
  state : arch_t;
begin
  state := arch[k];
  for i : index_t do
    if DEPTH - 1 - i < upto then
      alias e : log[k][DEPTH - 1 - i] do
        if e.kind = REGISTER then
          state.reg := e.old;
        elsif e.kind = STORE then
          state.mem[e.word] := e.old;
        end;
      end;
    end;
  end;
  return state;
end;

-- Rumur cannot call a record-valued function inside a quantifier, so the
-- comparison is wrapped here. While a recovery executes the last agreed
-- record again, the agreed copy is the state before that record, which the
-- logs reach by undoing it as well. It is a register record, whose old
-- value the agreed copy holds.
function holds_agreed(k : core_t) : boolean;
var
  state : arch_t;
begin
  state := undo_all(k, head(k));
  if below then
    state.reg := agreed.reg;
  end;
  return state = agreed;
end;

function same_closed(x : core_t; y : core_t) : boolean;
begin
  if closed[x] != closed[y] then
    return false;
  end;
  for i : index_t do
    if i < closed[x] & log[x][i] != log[y][i] then
      return false;
    end;
  end;
  return true;
end;

procedure advance_agreed(k : core_t; length : count_t);
begin
  for i : index_t do
    if i < length then
      alias e : log[k][i] do
        if e.kind = REGISTER then
          agreed.reg := e.new;
        elsif e.kind = STORE then
          agreed.mem[e.word] := e.new;
        end;
        agreed_pc := next_pc(e.pc);
      end;
    end;
  end;
  agreed_instance := (agreed_instance + length) % INSTANCES;
end;

procedure shift_log();
begin
  for k : core_t do
    for i : index_t do
      if i + closed[k] < DEPTH & i + closed[k] < head(k) then
        log[k][i] := log[k][i + closed[k]];
      else
        undefine log[k][i];
      end;
    end;
    closed[k] := 0;
    undefine start_closed[k];
  end;
end;

procedure close_interval();
begin
  for k : core_t do
    closed[k] := opened[k];
    if isundefined(start_open[k]) then
      undefine start_closed[k];
    else
      start_closed[k] := start_open[k];
    end;
    opened[k] := 0;
    if !LAG then
      undefine start_open[k];
    end;
  end;
  pending := true;
  if VOTE_CYCLES != 0 then
    waited := 0;
  end;
end;

procedure clear_port(k : core_t);
begin
  undefine port[k];
  port[k].op := IDLE;
end;

procedure send(k : core_t; op : op_t; word : word_t; data : value_t);
begin
  assert port[k].op = IDLE "command overwritten before it was taken";
  port[k].op := op;
  port[k].word := word;
  port[k].data := data;
end;

-- ----------------------------------------------------------------------------
-- Stall
-- ----------------------------------------------------------------------------
function would_close(mask : mask_t) : boolean;
begin
  return exists k : core_t do
    present(mask, k)
    & ((kind_at(pc[k]) = IOSTORE & opened[k] != 0) | opened[k] + 1 >= LENGTH)
  end;
end;

function blocked(mask : mask_t) : boolean;
begin
  if phase != NORMAL | restart_wait & !(forall k : core_t do run[k] = RUNNING end) then
    return true;
  end;
  if HOLD_IO & exists k : core_t do
       present(mask, k) & kind_at(pc[k]) = IOSTORE & (pending | opened[k] != 0)
     end then
    return true;
  end;
  return CLOSE_STALL & pending & would_close(mask);
end;

function stall() : boolean;
begin
  return blocked(7);
end;

function step(mask : mask_t; k : core_t) : 0..1;
begin
  if present(mask, k) then return 1; end;
  return 0;
end;

function median(x : 0..SPREAD + 1; y : 0..SPREAD + 1; z : 0..SPREAD + 1) : 0..SPREAD + 1;
begin
  if x <= y & y <= z | z <= y & y <= x then return y; end;
  if y <= x & x <= z | z <= x & x <= y then return x; end;
  return z;
end;

-- A cycle in which exactly the cores behind the front retire costs no idle
-- cycle, so that every lag can be caught up.
function catch_up(mask : mask_t) : boolean;
var
  top : lead_t;
begin
  top := 0;
  for k : core_t do
    if ahead[k] > top then top := ahead[k]; end;
  end;
  return top != 0 & forall k : core_t do present(mask, k) = (ahead[k] < top) end;
end;

-- No core may run more than SPREAD records ahead of another.
function spread_kept(mask : mask_t) : boolean;
var
  low  : 0..SPREAD + 1;
  high : 0..SPREAD + 1;
  step : 0..SPREAD + 1;
begin
  low := SPREAD + 1;
  high := 0;
  for k : core_t do
    step := ahead[k];
    if present(mask, k) then step := step + 1; end;
    if step < low then low := step; end;
    if step > high then high := step; end;
  end;
  return high - low <= SPREAD;
end;

-- ----------------------------------------------------------------------------
-- Recovery start and escalation
-- ----------------------------------------------------------------------------
-- Bitwise 2-of-3 vote of three PCs, as the unit votes the start PCs. Three
-- different PCs can give one outside the program.
function vote_pc(x : pc_t; y : pc_t; z : pc_t) : bits_t;
var
  result : bits_t;
  weight : bits_t;
begin
  result := 0;
  weight := 1;
  for i : 0..3 do
    if (x / weight) % 2 + (y / weight) % 2 + (z / weight) % 2 >= 2 then
      result := result + weight;
    end;
    if i < 3 then
      weight := weight * 2;
    end;
  end;
  return result;
end;

function holds_records(k : core_t) : boolean;
begin
  return closed[k] != 0;
end;

function kept(e : entry_t) : boolean;
begin
  if e.kind = STORE | e.kind = IOSTORE then
    return true;
  end;
  if e.kind != REGISTER | KEEP_RULE = 0 then
    return false;
  end;
  return KEEP_RULE = 2 | !e.link;
end;

-- The newest-record registers hold a restart point as a record of kind
-- NONE whose pc is the restart PC itself, because the unit's restart PC - 4
-- of the program's first instruction lies outside pc_t. The program has no
-- type 0 record, so kind NONE marks a restart point only.
function sequential(e : entry_t) : boolean;
begin
  return e.kind = NONE | kept(e);
end;

-- Start PC of C, voted bitwise over the three cores. A full rollback always
-- follows a vote that stays pending through every recovery, so C is the
-- oldest interval. A core whose C holds no record of its own has a stale
-- start PC. With records in O it votes the start PC of O, which its first
-- record since the checkpoint set. With no entry since the checkpoint and a
-- sequential newest record it votes that record's successor. Otherwise it
-- takes the start PC of O of a core whose records all lie in O, and failing
-- that the start PC of C of the next core in rotation that has records in
-- C. Outside LAG every core has records, and only those start PCs are
-- defined.
function idle(k : core_t) : boolean;
begin
  return LAG & head(k) = 0;
end;

function two_idle() : boolean;
begin
  return exists k : core_t do
    !idle(k) & idle((k + 1) % CORES) & idle((k + 2) % CORES)
  end;
end;

function open_only(k : core_t) : boolean;
begin
  return LAG & closed[k] = 0 & opened[k] != 0;
end;

function one_holds_closed() : boolean;
begin
  return exists k : core_t do
    holds_records(k) & !holds_records((k + 1) % CORES) & !holds_records((k + 2) % CORES)
  end;
end;

-- The unit's newest PC + 4 of a restart point is the restart PC itself.
function successor(e : entry_t) : pc_t;
begin
  if e.kind = NONE then
    return e.pc;
  end;
  assert fall_through(e.pc) "rollback restarts past a jump";
  return next_pc(e.pc);
end;

procedure vote_restart();
var
  source : array [core_t] of core_t;
  start  : array [core_t] of pc_t;
  voted  : bits_t;
  alone  : 0..CORES;
begin
  alone := 0;
  for k : core_t do
    source[k] := k;
    if holds_records(k) then
      start[k] := start_closed[k];
    elsif OPEN_START_PC & opened[k] != 0 then
      start[k] := start_open[k];
    elsif IDLE_SUCCESSOR & idle(k) & sequential(newest[k]) then
      start[k] := successor(newest[k]);
    elsif IDLE_OPEN_VOTE & idle(k) & open_only((k + 1) % CORES) then
      start[k] := start_open[(k + 1) % CORES];
    elsif IDLE_OPEN_VOTE & idle(k) & open_only((k + 2) % CORES) then
      start[k] := start_open[(k + 2) % CORES];
    else
      if IDLE_START_PC | !LAG then
        if holds_records((k + 1) % CORES) then
          source[k] := (k + 1) % CORES;
        elsif holds_records((k + 2) % CORES) then
          source[k] := (k + 2) % CORES;
        end;
      end;
      start[k] := start_closed[source[k]];
    end;
    if holds_records(source[k]) then
      alone := alone + 1;
    end;
  end;
  voted := vote_pc(start[0], start[1], start[2]);
  assert voted < PROGRAM "restart PC voted outside the program";
  restart_pc := voted;

  -- When one core alone holds records of C, two votes taken from them let
  -- its records alone decide the restart PC.
  assert !one_holds_closed() | alone < 2 "rollback restart PC given by the minority alone";
end;

-- Two idle cores stand after their newest record, which the core that ran
-- C alone cannot move. One that is not sequential is executed again, as a
-- resync does with an agreed R, and the agreed copy goes back to the state
-- before it. The unit reads the first idle core only, which is safe because
-- every recovery leaves its restart point on all three cores.
procedure restart_after_idle();
var
  c : core_t;
begin
  if idle(0) then c := 0; else c := 1; end;
  for k : core_t do
    if idle(k) & NO_ENTRY_RULE >= 2 then
      assert newest[k] = newest[c] "idle cores differ in their newest record";
    end;
  end;
  alias e : newest[c] do
    if sequential(e) then
      restart_pc := successor(e);
    else
      assert e.kind = REGISTER "record below the checkpoint writes no register";
      assert next_pc(e.pc) = agreed_pc & e.new = agreed.reg
           "idle core's newest record is not the newest agreed one";
      restart_pc := e.pc;
      reference := c;
      below := true;
      agreed.reg := e.old;
      agreed_pc := e.pc;
      agreed_instance := (agreed_instance + INSTANCES - 1) % INSTANCES;
    end;
  end;
end;

procedure start_rollback();
begin
  assert pending "full rollback without a pending vote";
  for k : core_t do
    clear_port(k);
    undo_left[k] := head(k);
  end;

  -- A resync that executes the last agreed record again has written that
  -- record's old value on the majority ports. The record lies below the
  -- checkpoint, out of reach of the walks, so the rollback after its abort
  -- restarts at the record too. Cleared, the rollback restarts as any other,
  -- and the agreed copy returns to the state after the record.
  if below & ABORT_RESTARTS_AT_R then
    restart_pc := agreed_pc;
  else
    if below then
      agreed.reg := newest[reference].new;
      agreed_pc := next_pc(newest[reference].pc);
      agreed_instance := (agreed_instance + 1) % INSTANCES;
      below := false;
    end;
    if TWO_IDLE_RESTART & two_idle() then
      restart_after_idle();
    else
      vote_restart();
    end;
  end;

  -- core a stays chosen for the register vote
  undefine minority;
  if !below then
    undefine reference;
  end;
  undefine other;
  undefine cursor;
  dropped := false;
  setpc_sent := false;
  phase := ROLLBACK;
  recovery := FULL_ROLLBACK;
  timer := 0;
  ready_missed := false;
end;

-- A reset request follows a third failed vote since the last agreement or
-- the abort of a full rollback, or ends a lag case that the rules leave open.
procedure request_reset();
begin
  assert failed_votes = 3 | phase != NORMAL & recovery = FULL_ROLLBACK | LAG & phase != NORMAL
         "reset request before a third strike";
  for k : core_t do
    clear_port(k);
    undefine undo_left[k];
  end;
  undefine minority;
  undefine reference;
  undefine other;
  undefine cursor;
  undefine restart_pc;
  undefine timer;
  undefine recovery;
  dropped := false;
  below := false;
  setpc_sent := false;
  phase := RESETREQ;
end;

procedure escalate();
begin
  if strikes = 3 then
    request_reset();
  else
    start_rollback();
  end;
end;

-- Two lag cases lie outside the rules, and the lag checks end them with a
-- reset request: an abort after the redo has started leaves a lagging
-- minority with writes past its own head, and without LEADS a majority core
-- that leads core a at the decision (7.5 of the specification).
function out_of_scope() : boolean;
begin
  if !LAG | recovery != MINORITY_RESYNC then
    return false;
  end;
  if phase = UNDO & cursor != 0 then
    return opened[other] > opened[reference] & !LEADS;
  end;
  return opened[other] > opened[reference] & !LEADS | head(minority) < head(reference);
end;

procedure load_restart_point(k : core_t; p : pc_t);
begin
  newest[k].pc := p;
  newest[k].kind := NONE;
  newest[k].word := 0;
  newest[k].old := 0;
  newest[k].new := 0;
  newest[k].link := false;
end;

-- In the base rule every majority core drops its newest record. A core
-- whose count is below core a's has not presented R, so its count wraps or
-- it loses a record that it executed and will not execute again.
procedure drop_newest(k : core_t; in_closed : boolean);
begin
  if in_closed & opened[k] = 0 then
    closed[k] := closed[k] - 1;
  else
    assert opened[k] != 0 "open interval count wraps at a resync";
    opened[k] := opened[k] - 1;
    if opened[k] = 0 & !LAG then
      undefine start_open[k];
    end;
  end;
  undefine log[k][head(k)];
end;

function same_count(k : core_t) : boolean;
begin
  if TWO_BIT_COMPARE then
    return opened[k] % 4 = opened[reference] % 4;
  end;
  return opened[k] = opened[reference];
end;

function drops_newest(k : core_t) : boolean;
begin
  return k != minority & dropped & (!COUNT_COMPARE | same_count(k));
end;

-- Core b walks back only when the compare sees it ahead of core a.
function walks_back(k : core_t) : boolean;
begin
  return LEAD_RULE = 2 & COUNT_COMPARE & k = other & !same_count(k)
       & opened[k] > opened[reference];
end;

-- Next entry of core b's walk, which ends at a's newest, or at R's index
-- when R is dropped. R below the checkpoint is read from core a's newest
-- record, because the unanimous vote behind the checkpoint found b's copy
-- equal to it.
function walk_entry(k : core_t) : entry_t;
begin
  if below & undo_left[k] = 1 then
    return newest[reference];
  end;
  if dropped then
    return log[k][closed[k] + opened[reference] + undo_left[k] - 2];
  end;
  return log[k][closed[k] + opened[reference] + undo_left[k] - 1];
end;

procedure undo_newest_register(k : core_t);
var
  e : entry_t;
begin
  if LAG then
    e := newest[k];
  else
    e := log[k][head(k) - 1];
  end;
  if e.kind = REGISTER then
    send(k, REGWRITE, 0, e.old);
    shadow[k] := e.old;
  end;
end;

procedure start_resync(m : core_t; a : core_t; b : core_t);
var
  in_closed : boolean;
  drop_b    : boolean;
begin
  minority := m;
  reference := a;
  other := b;
  for k : core_t do
    undo_left[k] := 0;
  end;
  dropped := false;
  below := false;
  if head(a) = 0 & NO_ENTRY_RULE < 2 then
    if NO_ENTRY_RULE = 1 & newest[a].kind = NONE then
      restart_pc := newest[a].pc;
    else
      assert newest[a].pc + 1 < PROGRAM "resync restarts past a jump";
      restart_pc := newest[a].pc + 1;
    end;
  elsif head(a) = 0 & sequential(newest[a]) then
    if newest[a].kind = NONE then
      restart_pc := newest[a].pc;
    else
      assert fall_through(newest[a].pc) "resync keeps a jump and restarts past it";
      restart_pc := next_pc(newest[a].pc);
    end;
  elsif head(a) = 0 then
    -- R is a's last agreed record, just below the checkpoint. It is dropped
    -- as the last entry of C is, and the agreed copy goes back to the state
    -- before it.
    assert newest[a].kind = REGISTER "record below the checkpoint writes no register";
    restart_pc := newest[a].pc;
    dropped := true;
    below := true;
    agreed.reg := newest[a].old;
    agreed_pc := restart_pc;
    agreed_instance := (agreed_instance + INSTANCES - 1) % INSTANCES;
    undo_newest_register(a);
    if drops_newest(b) then
      undo_newest_register(b);
    end;
    if walks_back(b) then
      undo_left[b] := 1;
    end;
  else
  alias r : log[a][head(a) - 1] do
    if kept(r) then
      assert fall_through(r.pc) "resync keeps a jump and restarts past it";
      restart_pc := next_pc(r.pc);
    else
      restart_pc := r.pc;
      dropped := true;
      if drops_newest(b) then
        assert head(b) != 0 "resync drops a record from an empty log";
      end;
      if r.kind = REGISTER then
        undo_newest_register(a);
        if drops_newest(b) then
          undo_newest_register(b);
        end;
      end;
      if walks_back(b) then
        undo_left[b] := 1;
      end;
      if !DROP_AT_END then
        in_closed := opened[a] = 0;
        drop_b := drops_newest(b);
        drop_newest(a, in_closed);
        if drop_b then
          drop_newest(b, in_closed);
        end;
        dropped := false;
      end;
    end;
  end;
  end;
  -- A leading core b walks back on its own port over its records beyond
  -- a's newest, and over R when R is dropped. All three cores execute those
  -- records again after the restart, device accesses included, so the load
  -- check starts afresh, and an I/O store among them that b and the
  -- minority presented may leave again (7.5 of the specification).
  if walks_back(b) then
    undo_left[b] := undo_left[b] + opened[b] - opened[a];
  end;
  if LEADS & opened[b] > opened[a] then
    load_used := false;
    undefine load_instance;
    for i : index_t do
      if i >= closed[b] + opened[a] & i < head(b) & log[b][i].kind = IOSTORE then
        device_early := true;
      end;
    end;
  end;
  cursor := head(m);
  setpc_sent := false;
  phase := UNDO;
  recovery := MINORITY_RESYNC;
  timer := 0;
  ready_missed := false;
end;

-- ----------------------------------------------------------------------------
-- Core side of the restore port
-- ----------------------------------------------------------------------------
procedure take(k : core_t);
begin
  if !stall() | phase = NORMAL | phase = RESETREQ then
    error "restore command outside a recovery";
  end;
  switch port[k].op
  case REGWRITE:
    arch[k].reg := port[k].data;
  case MEMWRITE:
    arch[k].mem[port[k].word] := port[k].data;
  case SETPC:
    pc[k] := port[k].pc;
    run[k] := FLUSHED;
  else
    error "idle command taken";
  endswitch;
  clear_port(k);
end;

-- ----------------------------------------------------------------------------
-- Recovery end checks
-- ----------------------------------------------------------------------------
function restart_instance() : instance_t;
begin
  for i : index_t do
    if i < head(reference) & log[reference][i].pc = restart_pc then
      return (agreed_instance + i) % INSTANCES;
    end;
  end;
  return (agreed_instance + head(reference)) % INSTANCES;
end;

procedure finish_resync();
var
  in_closed : boolean;
  top       : count_t;
  drop      : array [core_t] of boolean;
  walked    : array [core_t] of boolean;
  lagging   : array [core_t] of boolean;
begin
  -- majority cores
  in_closed := opened[reference] = 0;
  for k : core_t do
    drop[k] := drops_newest(k);
    walked[k] := walks_back(k);
    lagging[k] := k = other & opened[k] < opened[reference];
  end;
  if dropped then
    for k : core_t do
      if k != minority & !walked[k] then
        if below then
          closed[k] := 0;
          opened[k] := 0;
        elsif drop[k] & in_closed then
          top := head(k) - 1;
          undefine log[k][top];
          closed[k] := top;
          opened[k] := 0;
        elsif drop[k] then
          drop_newest(k, false);
        elsif in_closed & LEAD_RULE = 1 then
          -- R and the records after it stay open on a leading core
          closed[k] := closed[k] - 1;
          opened[k] := opened[k] + 1;
          start_open[k] := restart_pc;
        elsif in_closed then
          closed[k] := head(k);
          opened[k] := 0;
        end;
      end;
    end;
  end;

  -- a core b that walked back takes a's log state
  for k : core_t do
    if walked[k] then
      closed[k] := closed[reference];
      opened[k] := opened[reference];
      if LAG then
        newest[k] := newest[reference];
      end;
      known[k] := known[reference];
      for i : index_t do
        if i >= head(k) then
          undefine log[k][i];
        end;
      end;
    end;
  end;

  -- minority takes core a's pointers
  closed[minority] := closed[reference];
  opened[minority] := opened[reference];
  if isundefined(start_closed[reference]) then
    undefine start_closed[minority];
  else
    start_closed[minority] := start_closed[reference];
  end;
  if isundefined(start_open[reference]) then
    undefine start_open[minority];
  else
    start_open[minority] := start_open[reference];
  end;
  if LAG then
    newest[minority] := newest[reference];
  end;
  known[minority] := known[reference];
  for i : index_t do
    if i >= head(reference) then
      undefine log[minority][i];
    end;
  end;

  -- a dropped R is executed again from the restart point on every core
  if NO_ENTRY_RULE >= 2 & dropped then
    for k : core_t do
      if LAG then
        load_restart_point(k, restart_pc);
      end;
      known[k] := true;
    end;
  end;

  -- The open interval is copied before it is voted, so a fault in the
  -- reference's open interval reaches the minority and only the next vote
  -- sees it. Every core must hold the checkpoint, and the minority must be a
  -- copy of the reference as presented. An upset that no record has shown
  -- yet is left for the next vote.
  assert arch[minority].mem = arch[reference].mem & arch[minority].reg = shadow[reference]
       "minority differs from the reference after a resync";
  assert log[minority] = log[reference] "minority log differs from the reference after a resync";
  for k : core_t do
    assert holds_agreed(k) | upset_core = k "core lost the checkpoint in a resync";
    assert shadow[k] = arch[k].reg | upset_core = k "shadow differs after a minority resync";
    assert pc[k] = restart_pc "restart PCs differ";
  end;
  if fault_core = minority then
    fault_core := CORES;
  end;
  if upset_core = minority then
    upset_core := CORES;
  end;
  instance := restart_instance();
  if closed[reference] != 0 then
    advance_agreed(reference, closed[reference]);
  end;
  shift_log();
  pending := false;
  below := false;
  for k : core_t do
    assert holds_agreed(k) | upset_core = k "checkpoint moved past a record that no vote covered";
  end;
  if head(reference) = 0 then
    assert restart_pc = agreed_pc "resync restarts away from the agreed successor";
  else
    assert restart_pc = next_pc(log[reference][head(reference) - 1].pc)
         "resync restarts away from the agreed successor";
  end;

  -- Every majority core but a lagging one now equals core a, unless a fault
  -- or upset in an open interval, which the next vote sees, lies on either.
  -- The rule of release 1.1 is held to the checkpoint properties above only.
  for k : core_t do
    if LEAD_RULE != 0 & k != minority & !lagging[k]
       & fault_core != k & fault_core != reference
       & upset_core != k & upset_core != reference then
      assert arch[k] = arch[reference] & shadow[k] = shadow[reference]
             & opened[k] = opened[reference] & log[k] = log[reference]
           "majority core differs from core a after a resync";
    end;
  end;
end;

procedure finish_rollback();
begin
  for k : core_t do
    assert arch[k] = agreed "core differs from the agreed copy after a rollback";
    assert shadow[k] = agreed.reg "shadow differs after a rollback";
  end;
  fault_core := CORES;
  upset_core := CORES;

  -- a full rollback repeats the device loads of the intervals it undoes
  load_used := false;
  undefine load_instance;
  assert restart_pc = agreed_pc
       | (kind_at(agreed_pc) = IOSTORE & restart_pc = next_pc(agreed_pc))
       "rollback restarts away from the checkpoint";
  -- The I/O store that opened the interval is not repeated, and it changes
  -- no core state, so the checkpoint moves past it.
  if restart_pc != agreed_pc then
    agreed_pc := restart_pc;
    agreed_instance := (agreed_instance + 1) % INSTANCES;
  end;
  instance := agreed_instance;
  below := false;
  for k : core_t do
    if LAG & NO_ENTRY_RULE >= 2 then
      load_restart_point(k, restart_pc);
    end;
    known[k] := true;
    for i : index_t do
      undefine log[k][i];
    end;
    closed[k] := 0;
    opened[k] := 0;
    undefine start_closed[k];
    if !LAG then
      undefine start_open[k];
    end;
  end;
  pending := false;
end;

procedure end_recovery();
begin
  if recovery = MINORITY_RESYNC then
    finish_resync();
  else
    finish_rollback();
  end;
  undefine minority;
  undefine reference;
  undefine other;
  undefine cursor;
  undefine restart_pc;
  undefine timer;
  undefine recovery;
  for k : core_t do
    undefine undo_left[k];
    ahead[k] := 0;
  end;
  dropped := false;
  aborted := false;
  setpc_sent := false;
  phase := NORMAL;
  restart_wait := true;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
procedure power_on();
begin
  for k : core_t do
    arch[k].reg := 0;
    for w : word_t do
      arch[k].mem[w] := 0;
    end;
    pc[k] := 0;
    run[k] := RUNNING;
    clear_port(k);
    for i : index_t do
      undefine log[k][i];
    end;
    shadow[k] := 0;
    undefine undo_left[k];
    closed[k] := 0;
    opened[k] := 0;
    undefine start_closed[k];
    undefine start_open[k];
    undefine newest[k];
    known[k] := false;
    if LAG then
      start_open[k] := 0;
      newest[k].pc := 0;
      newest[k].kind := NONE;
      newest[k].word := 0;
      newest[k].old := 0;
      newest[k].new := 0;
      newest[k].link := false;
    end;
    ahead[k] := 0;
  end;
  idles := 0;
  waited := 0;
  pending := false;
  strikes := 0;
  phase := NORMAL;
  undefine recovery;
  undefine timer;
  restart_wait := false;
  undefine minority;
  undefine reference;
  undefine other;
  undefine cursor;
  undefine restart_pc;
  dropped := false;
  setpc_sent := false;
  below := false;
  agreed := arch[0];
  agreed_pc := 0;
  agreed_instance := 0;
  instance := 0;
  device_instance := INSTANCES - 1;
  device_early := false;
  device_used := false;
  faults := 0;
  fault_core := CORES;
  upset_core := CORES;
  undefine load_instance;
  load_used := false;
  ready_missed := false;
  aborted := false;
  failed_votes := 0;
end;

startstate "power on"
  power_on();
end;

-- ----------------------------------------------------------------------------
-- Retirement on the presenting cores, with an optional corrupted value
-- ----------------------------------------------------------------------------
-- Each presenting core retires its own next record. Without LAG all three
-- always present together. A device is read or written once, when the
-- second core retires that instance, as a 2-of-3 bus would see it.
ruleset mask : mask_t do
ruleset victim : 0..CORES do
ruleset delta : 1..2 do
  rule "retire"
    (mask = 7 | LAG & (!restart_wait | RESTART_WINDOW)
               & (catch_up(mask)
                  | idles < IDLES & (pending | !IDLE_PENDING | IDLE_CLOSE & would_close(mask))
                    & (!SOLO_IDLE | mask = 1 | mask = 2 | mask = 4)
                    & (!ONE_IDLE | mask = 3 | mask = 5 | mask = 6)))
    & !blocked(mask)
    & (VOTE_CYCLES = 0 | !pending | waited < VOTE_CYCLES)
    & spread_kept(mask)
    & (victim = CORES | faults < FAULTS & present(mask, victim))
    & (victim = CORES -> delta = 1)
    & (victim != CORES -> kind_at(pc[victim]) = REGISTER | kind_at(pc[victim]) = STORE)
    & (victim != CORES & instr_at(pc[victim]) = JUMP -> JUMP_FAULTS)
    & (victim != CORES -> upset_core = CORES | upset_core = victim)
  ==>
  var
    p     : pc_t;
    instr : instr_t;
    kind  : kind_t;
    io_close    : boolean;
    count_close : boolean;
    first : boolean;
    first_instr : instr_t;
    first_kind  : kind_t;
    early : boolean;
    value : value_t;
    distance : instance_t;
    middle : lead_t;
    low   : 0..SPREAD + 1;
  begin
    assert phase = NORMAL "record accepted during a recovery";
    if !LAG then
      for k : core_t do
        assert pc[k] = pc[0] "cores out of step";
      end;
    end;
    restart_wait := false;
    if VOTE_CYCLES != 0 & pending then
      waited := waited + 1;
    end;

    -- closes decided on the counts at the start of the cycle
    io_close := false;
    count_close := false;
    for k : core_t do
      if present(mask, k) then
        if kind_at(pc[k]) = IOSTORE & opened[k] != 0 then io_close := true; end;
        if opened[k] + 1 >= LENGTH then count_close := true; end;
      end;
    end;

    -- close before an I/O store
    if io_close then
      assert !pending "I/O close during a pending vote";
      close_interval();
    end;

    -- second core to retire this instance
    middle := median(ahead[0], ahead[1], ahead[2]);
    -- A device write leaves early while a vote is pending, even from a
    -- lagging core whose own log is empty.
    first := false;
    early := pending;
    if median(ahead[0] + step(mask, 0), ahead[1] + step(mask, 1), ahead[2] + step(mask, 2))
       > middle then
      for k : core_t do
        if present(mask, k) & ahead[k] = middle then
          first := true;
          first_instr := instr_at(pc[k]);
          first_kind := kind_at(pc[k]);
          early := early | head(k) != 0;
        end;
      end;
    end;

    -- log, shadow and core state
    for k : core_t do
      if present(mask, k) then
        p := pc[k];
        instr := instr_at(p);
        kind := kind_at(p);
        assert head(k) < DEPTH "log overflow";
        if opened[k] = 0 then
          if kind = IOSTORE then
            start_open[k] := next_pc(p);
          else
            start_open[k] := p;
          end;
        end;
        alias e : log[k][head(k)] do
          e.pc := p;
          e.kind := kind;
          e.word := 0;
          e.old := 0;
          e.new := 0;
          e.link := false;
          switch kind
          case REGISTER:
            switch instr
            case ADD:  value := (arch[k].reg + 1) % VALUES;
            case LOAD: value := (arch[k].reg + 1) % VALUES;
            else       value := LINK;
            endswitch;
            if k = victim then value := (value + delta) % VALUES; end;
            e.old := arch[k].reg;
            e.new := value;
            e.link := instr = JUMP & value = LINK;
            arch[k].reg := value;
            shadow[k] := value;
          case STORE:
            value := (arch[k].reg + p / 2) % VALUES;
            if k = victim then value := (value + delta) % VALUES; end;
            e.word := word_at(p);
            e.old := arch[k].mem[word_at(p)];
            e.new := value;
            arch[k].mem[word_at(p)] := value;
          case IOSTORE:
            e.new := arch[k].reg;
          endswitch;
          if LAG then
            newest[k] := e;
          end;
        end;
        known[k] := true;
        pc[k] := next_pc(p);
        opened[k] := opened[k] + 1;
      end;
    end;
    if victim != CORES then
      faults := faults + 1;
      fault_core := victim;
    end;

    if first then
      -- device read, once for the three cores
      if first_instr = LOAD then
        if load_used then
          distance := (instance + INSTANCES - load_instance) % INSTANCES;
          assert !behind(distance) "device load repeated";
        end;
        load_instance := instance;
        load_used := true;
      end;

      -- device write, once for the three cores
      if first_kind = IOSTORE then
        distance := (instance + INSTANCES - device_instance) % INSTANCES;
        if device_used & behind(distance) then
          assert !STRICT_IO & device_early "device write repeated";
        end;
        device_instance := instance;
        device_early := early;
        device_used := true;
      end;
      instance := (instance + 1) % INSTANCES;
    end;

    -- lead over the slowest core
    if LAG then
      if mask != 7 & !catch_up(mask) then
        idles := idles + 1;
      end;
      low := SPREAD + 1;
      for k : core_t do
        if present(mask, k) then
          if ahead[k] + 1 < low then low := ahead[k] + 1; end;
        elsif ahead[k] < low then
          low := ahead[k];
        end;
      end;
      for k : core_t do
        if present(mask, k) then
          ahead[k] := ahead[k] + 1 - low;
        else
          ahead[k] := ahead[k] - low;
        end;
      end;
    end;

    -- close after the count
    if !io_close & count_close then
      assert !pending "count close during a pending vote";
      close_interval();
    end;
  end;
end;
end;
end;

-- ----------------------------------------------------------------------------
-- Upset of a core register, seen in no record
-- ----------------------------------------------------------------------------
-- While one core carries an upset, no record fault is put on another, because
-- with values modulo 3 two faulty cores could agree. While one core carries a
-- corrupted record, its reference majority takes no upset. An upset that the
-- reference's open interval reads before the decision is copied to the
-- minority, and no rule restores it.
ruleset victim : core_t do
ruleset delta : 1..2 do
  rule "register upset"
    UPSETS & phase = NORMAL & faults < FAULTS
    & (fault_core = CORES | victim != (fault_core + 1) % CORES)
    & (upset_core = CORES | upset_core = victim)
  ==>
  begin
    arch[victim].reg := (arch[victim].reg + delta) % VALUES;
    upset_core := victim;
    faults := faults + 1;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Close ahead of a held I/O store
-- ----------------------------------------------------------------------------
rule "close for a held I/O store"
  HOLD_IO & !pending & phase = NORMAL
  & (exists k : core_t do kind_at(pc[k]) = IOSTORE & opened[k] != 0 end)
  & forall k : core_t do run[k] = RUNNING end
==>
begin
  restart_wait := false;
  close_interval();
end;

-- ----------------------------------------------------------------------------
-- Vote on the closed interval
-- ----------------------------------------------------------------------------
rule "vote"
  pending & phase = NORMAL & !restart_wait
  & (LAG_OUTLIVES_VOTE | (forall k : core_t do ahead[k] = 0 end)
     | !(same_closed(0, 1) & same_closed(0, 2)))
==>
var
  eq01 : boolean;
  eq02 : boolean;
  eq12 : boolean;
  m    : core_t;
  a    : core_t;
  b    : core_t;
begin
  assert exists k : core_t do closed[k] != 0 end "vote on an empty interval";
  eq01 := same_closed(0, 1);
  eq02 := same_closed(0, 2);
  eq12 := same_closed(1, 2);

  if eq01 & eq02 then
    strikes := 0;
    failed_votes := 0;
    advance_agreed(0, closed[0]);
    shift_log();
    pending := false;
  else
    strikes := strikes + 1;
    failed_votes := failed_votes + 1;
    if strikes = 1 & (eq01 | eq02 | eq12) then
      if eq01 then
        m := 2;
        a := 0;
        b := 1;
      elsif eq02 then
        m := 1;
        a := 2;
        b := 0;
      else
        m := 0;
        a := 1;
        b := 2;
      end;

      -- the earlier rule held no restart point from reset to the first record
      if NO_ENTRY_RULE = 2 & !known[a] then
        assert LAG "core without a record at a vote";
        request_reset();
      else
        start_resync(m, a, b);
        if opened[other] > opened[reference] & !LEADS then
          assert LAG "majority cores out of step";
          request_reset();
        end;
      end;
    else
      escalate();
    end;
  end;
end;

function ready_bit(pattern : 0..7; k : core_t) : boolean;
begin
  switch k
  case 0: return pattern % 2 = 1;
  case 1: return (pattern / 2) % 2 = 1;
  else return pattern / 4 = 1;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- One sequencer cycle, with any pattern of ready
-- ----------------------------------------------------------------------------
ruleset ready : 0..7 do
  rule "sequencer cycle"
    phase != NORMAL & phase != RESETREQ & (READY_LOW | ready = 7)
    & (READY_MIXED | ready = 0 | ready = 7)
  ==>
  var
    bound : timer_t;
    a : core_t;
    m : core_t;
    value : value_t;
    e : entry_t;
  begin
    -- ports take commands
    for k : core_t do
      if port[k].op != IDLE then
        if ready_bit(ready, k) then
          take(k);
        else
          ready_missed := true;
        end;
      end;
    end;

    -- walk of a leading core b, beside the minority's sequence
    if recovery = MINORITY_RESYNC & phase != ROLLBACK & phase != VOTE then
      for k : core_t do
        if port[k].op = IDLE & undo_left[k] != 0 then
          e := walk_entry(k);
          if e.kind = REGISTER then
            send(k, REGWRITE, 0, e.old);
            shadow[k] := e.old;
          elsif e.kind = STORE then
            send(k, MEMWRITE, e.word, e.old);
          end;
          undo_left[k] := undo_left[k] - 1;
        end;
      end;
    end;

    -- next commands
    switch phase
    case UNDO:
      m := minority;
      if port[m].op = IDLE then
        if cursor = 0 then
          phase := REDO;
        else
          cursor := cursor - 1;
          alias e : log[m][cursor] do
            if e.kind = REGISTER then
              send(m, REGWRITE, 0, e.old);
            elsif e.kind = STORE then
              send(m, MEMWRITE, e.word, e.old);
            end;
          end;
          if cursor = 0 then
            phase := REDO;
          end;
        end;
      end;
    case REDO:
      m := minority;
      a := reference;
      if port[m].op = IDLE then
        if cursor = head(a) | dropped & cursor + 1 = head(a) then
          phase := COPY;
        else
          alias e : log[a][cursor] do
            if e.kind = STORE then
              send(m, MEMWRITE, e.word, e.new);
            end;
          end;
          log[m][cursor] := log[a][cursor];
          cursor := cursor + 1;
        end;
      end;
    case COPY:
      m := minority;
      a := reference;
      if port[m].op = IDLE then
        send(m, REGWRITE, 0, shadow[a]);
        shadow[m] := shadow[a];
        phase := RESTART;
      end;
    case ROLLBACK:
      for k : core_t do
        if port[k].op = IDLE & undo_left[k] != 0 then
          undo_left[k] := undo_left[k] - 1;
          alias e : log[k][undo_left[k]] do
            if e.kind = REGISTER then
              send(k, REGWRITE, 0, e.old);
              shadow[k] := e.old;
            elsif e.kind = STORE then
              send(k, MEMWRITE, e.word, e.old);
            end;
          end;
        end;
      end;
      if (forall k : core_t do undo_left[k] = 0 end) then
        if VOTE_REGISTERS then
          phase := VOTE;
        else
          phase := RESTART;
        end;
      end;
    case VOTE:
      if (forall k : core_t do port[k].op = IDLE end) then
        value := vote3(shadow[0], shadow[1], shadow[2]);

        -- The walks of a leading core b and of the rollback can leave R's
        -- result in two shadows, so R's register takes R's old value.
        if below & ABORT_OLD_VALUE & newest[reference].kind = REGISTER then
          value := newest[reference].old;
        end;
        for k : core_t do
          send(k, REGWRITE, 0, value);
          shadow[k] := value;
        end;
        phase := RESTART;
      end;
    case RESTART:
    endswitch;

    -- set-PC on all three ports in one cycle
    if phase = RESTART & !setpc_sent
       & (forall k : core_t do port[k].op = IDLE & undo_left[k] = 0 end) then
      for k : core_t do
        port[k].op := SETPC;
        port[k].pc := restart_pc;
      end;
      setpc_sent := true;
    end;

    -- end when every set-PC is taken
    if phase = RESTART & setpc_sent & (forall k : core_t do port[k].op = IDLE end) then
      end_recovery();
    else
      -- bound
      if recovery = MINORITY_RESYNC then
        bound := MINORITY_BOUND;
      else
        bound := ROLLBACK_BOUND;
      end;
      timer := timer + 1;
      if timer = bound then
        assert ready_missed "recovery ran out of its bound with ready high";
        dropped := false;
        aborted := true;
        if ABORT_STRIKES then
          strikes := strikes + 1;
        end;

        -- An aborted resync falls back to a full rollback and an aborted full
        -- rollback requests a reset, with the strike count unchanged.
        if out_of_scope() then
          request_reset();
        elsif ABORT_STRIKES then
          escalate();
        elsif recovery = MINORITY_RESYNC then
          start_rollback();
        else
          request_reset();
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cores after set-PC, and the system reset
-- ----------------------------------------------------------------------------
ruleset k : core_t do
  rule "core restarts"
    run[k] = FLUSHED & phase = NORMAL
  ==>
  begin
    run[k] := RUNNING;
  end;
end;

rule "system reset"
  phase = RESETREQ
==>
begin
  power_on();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "two intervals at most"
  forall k : core_t do
    head(k) <= DEPTH & opened[k] <= LENGTH & closed[k] <= LENGTH
    & (closed[k] != 0 -> pending)
  end;

invariant "agreed copy held by two cores"
  phase = RESETREQ
  | exists x : core_t do exists y : core_t do
      x != y & holds_agreed(x) & holds_agreed(y)
    end end;

invariant "shadow follows the core outside a recovery"
  phase != NORMAL | forall k : core_t do shadow[k] = arch[k].reg | upset_core = k end;

invariant "commands only during a recovery"
  phase != NORMAL & phase != RESETREQ | forall k : core_t do port[k].op = IDLE end;

invariant "stalled cores only during a recovery or restart"
  forall k : core_t do run[k] = RUNNING end | phase != NORMAL | restart_wait;

invariant "bound kept"
  phase = NORMAL | phase = RESETREQ
  | recovery = MINORITY_RESYNC & timer < MINORITY_BOUND
  | recovery = FULL_ROLLBACK & timer < ROLLBACK_BOUND;

liveness "recovery ends"
  phase = NORMAL & !restart_wait;

-- reachability of the rare cases
cover "reset request" LAG & LEADS | phase = RESETREQ;
cover "rollback after two strikes" phase = ROLLBACK & strikes = 2;
cover "rollback on a three-way split" LAG | phase = ROLLBACK & strikes = 1 & !aborted;
cover "rollback after an aborted resync" !READY_LOW | phase = ROLLBACK & strikes = 1 & aborted;
cover "reset request after an aborted rollback" LAG | phase = RESETREQ & strikes < 3;
cover "reset request on a third strike" !SOLO_IDLE | IDLES < 4 | phase = RESETREQ & strikes = 3;
cover "newest jump dropped" dropped & phase = COPY;
cover "newest register record kept"
  LAG | phase = COPY & !dropped & log[reference][head(reference) - 1].kind = REGISTER;
cover "newest device load kept"
  LAG | phase = COPY & !dropped & instr_at(log[reference][head(reference) - 1].pc) = LOAD;
cover "register vote repairs a core"
  LAG | phase = VOTE & (forall k : core_t do port[k].op = IDLE end)
  & exists k : core_t do arch[k].reg != vote3(shadow[0], shadow[1], shadow[2]) end;
cover "I/O store held by a pending vote"
  LAG | pending & kind_at(pc[0]) = IOSTORE & opened[0] != 0;

-- the lag checks reach the three cases of respin (c)
cover "lagging majority core with an empty open interval"
  !LAG | LENGTH > 2 | SOLO_IDLE | phase = COPY & dropped & opened[other] = 0 & head(other) != 0
                      & opened[other] < opened[reference];
cover "lagging majority core with an empty log"
  !LAG | SPREAD < 2 | SHORT_LOOP | phase = COPY & dropped & head(other) = 0 & head(reference) != 0;
cover "lagging majority core with records in its open interval"
  !LAG | LENGTH < 3 | STORE_AFTER_JUMP | phase = COPY & dropped & opened[other] != 0
                      & opened[other] < opened[reference];

-- the lag checks reach the walk of a leading core b, and the lead, idle and
-- four checks the cases of release 2.0
cover "leading majority core when R is kept"
  !LAG | !LEADS
  | phase = COPY & !dropped & head(reference) != 0 & opened[other] > opened[reference];
cover "leading majority core when R, dropped, was in O"
  !STORE_AFTER_JUMP
  | phase = COPY & dropped & opened[reference] != 0 & opened[other] > opened[reference];
cover "leading majority core when R was the last entry of C"
  !LAG | !LEADS | STORE_BEFORE_JUMP | phase = COPY & dropped & opened[reference] = 0 & opened[other] != 0;
cover "leading majority core with a store after R"
  !STORE_AFTER_JUMP | phase = COPY & dropped & opened[reference] = 0 & newest[other].kind = STORE;
cover "full rollback with two cores idle through C"
  !LAG | !SOLO_IDLE | !READY_LOW
  | phase = ROLLBACK & timer = 0
    & (exists k : core_t do closed[k] != 0 & closed[(k + 1) % CORES] = 0
                            & closed[(k + 2) % CORES] = 0 end);
cover "majority core four records behind"
  !SHORT_LOOP | phase = COPY & dropped & opened[reference] = 4 & opened[other] = 0;
cover "majority core four records ahead"
  !SHORT_LOOP | phase = COPY & dropped & opened[reference] = 0 & opened[other] = 4;

-- the lag checks reach the cases of a core a with no entry since the
-- checkpoint
cover "resync at the reset PC with no record since reset"
  !LAG | IDLE_PENDING | phase = COPY & !known[reference] & restart_pc = 0;
cover "newest agreed record executed again"
  !LAG | IDLE_PENDING | phase = COPY & below;
cover "leading majority core when R lies below the checkpoint"
  !LAG | IDLE_PENDING | SOLO_IDLE | phase = COPY & below & opened[other] != 0;
cover "abort of a resync that executes the newest agreed record again"
  !LAG | !READY_LOW | phase = ROLLBACK & below;
cover "register vote overridden by the old value of R"
  !LAG | !READY_LOW | IDLES < 4
  | phase = VOTE & below & vote3(shadow[0], shadow[1], shadow[2]) != newest[reference].old;

-- the lag checks reach a full rollback with two cores idle since the
-- checkpoint, on a second strike and after the abort of a resync that kept R
cover "rollback after the newest record of two idle cores on a second strike"
  !LAG | IDLE_PENDING | READY_LOW | phase = ROLLBACK & timer = 0 & two_idle() & !aborted;
cover "rollback after the newest record of two idle cores after an abort"
  !LAG | !READY_LOW | phase = ROLLBACK & timer = 0 & two_idle() & aborted & !below;

-- the lag, idle and abort checks reach a full rollback in which a core with
-- no record in C votes the start PC of its open interval
cover "rollback start PC voted from an open interval"
  !LAG | IDLE_PENDING
  | phase = ROLLBACK & timer = 0 & one_holds_closed()
    & exists k : core_t do closed[k] = 0 & opened[k] != 0 end;
