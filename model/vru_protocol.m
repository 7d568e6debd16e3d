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
-- and a jump's link value only with JUMP_FAULTS), cores that lag each other
-- between recoveries and so the restart window, the log as a ring (pointers
-- are kept relative to the checkpoint), the APB side and the cycle timing of
-- the vote pipeline, which vru_pipeline.m covers.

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

  closed    : count_t;
  opened    : count_t;
  pending   : boolean;
  start_closed : pc_t;
  start_open   : pc_t;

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
function head() : count_t;
begin
  return closed + opened;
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
-- comparison is wrapped here.
function holds_agreed(k : core_t) : boolean;
var
  state : arch_t;
begin
  state := undo_all(k, head());
  return state = agreed;
end;

function same_closed(x : core_t; y : core_t) : boolean;
begin
  for i : index_t do
    if i < closed & log[x][i] != log[y][i] then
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

procedure shift_log(length : count_t);
begin
  for k : core_t do
    for i : index_t do
      if i + length < DEPTH & i + length < head() then
        log[k][i] := log[k][i + length];
      else
        undefine log[k][i];
      end;
    end;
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
function would_close(p : pc_t) : boolean;
begin
  return (kind_at(p) = IOSTORE & opened != 0) | opened + 1 >= LENGTH;
end;

function stall() : boolean;
begin
  if phase != NORMAL | restart_wait & !(forall k : core_t do run[k] = RUNNING end) then
    return true;
  end;
  if HOLD_IO & kind_at(pc[0]) = IOSTORE & (pending | opened != 0) then
    return true;
  end;
  return CLOSE_STALL & pending & would_close(pc[0]);
end;

-- ----------------------------------------------------------------------------
-- Recovery start and escalation
-- ----------------------------------------------------------------------------
procedure start_rollback();
begin
  for k : core_t do
    clear_port(k);
    undo_left[k] := head();
  end;
  if pending then
    restart_pc := start_closed;
  else
    restart_pc := start_open;
  end;
  undefine minority;
  undefine reference;
  undefine other;
  undefine cursor;
  dropped := false;
  setpc_sent := false;
  phase := ROLLBACK;
  recovery := FULL_ROLLBACK;
  timer := 0;
  ready_missed := false;
end;

procedure escalate();
begin
  if strikes = 3 then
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
    setpc_sent := false;
    phase := RESETREQ;
  else
    start_rollback();
  end;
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

procedure drop_newest();
begin
  if opened != 0 then
    opened := opened - 1;
    if opened = 0 then
      undefine start_open;
    end;
  else
    closed := closed - 1;
  end;
  for k : core_t do
    undefine log[k][head()];
  end;
end;

procedure start_resync(m : core_t; a : core_t; b : core_t);
begin
  minority := m;
  reference := a;
  other := b;
  for k : core_t do
    undefine undo_left[k];
  end;
  dropped := false;
  alias r : log[a][head() - 1] do
    if kept(r) then
      assert fall_through(r.pc) "resync keeps a jump and restarts past it";
      restart_pc := next_pc(r.pc);
    else
      restart_pc := r.pc;
      dropped := true;
      if r.kind = REGISTER then
        send(a, REGWRITE, 0, r.old);
        send(b, REGWRITE, 0, log[b][head() - 1].old);
        shadow[a] := r.old;
        shadow[b] := log[b][head() - 1].old;
      end;
      if !DROP_AT_END then
        drop_newest();
        dropped := false;
      end;
    end;
  end;
  cursor := head();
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
    if i < head() & log[0][i].pc = restart_pc then
      return (agreed_instance + i) % INSTANCES;
    end;
  end;
  return (agreed_instance + head()) % INSTANCES;
end;

procedure finish_resync();
begin
  if dropped then
    drop_newest();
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
  if closed != 0 then
    advance_agreed(reference, closed);
    shift_log(closed);
  end;
  closed := 0;
  instance := restart_instance();
  undefine start_closed;
  pending := false;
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
  for k : core_t do
    for i : index_t do
      undefine log[k][i];
    end;
  end;
  closed := 0;
  opened := 0;
  undefine start_closed;
  undefine start_open;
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
  end;
  dropped := false;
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
  end;
  closed := 0;
  opened := 0;
  pending := false;
  undefine start_closed;
  undefine start_open;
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
end;

startstate "power on"
  power_on();
end;

-- ----------------------------------------------------------------------------
-- Retirement on all three cores, with an optional corrupted value
-- ----------------------------------------------------------------------------
ruleset victim : 0..CORES do
ruleset delta : 1..2 do
  rule "retire"
    !stall()
    & (victim = CORES | faults < FAULTS)
    & (victim = CORES -> delta = 1)
    & (victim != CORES -> kind_at(pc[0]) = REGISTER | kind_at(pc[0]) = STORE)
    & (victim != CORES & instr_at(pc[0]) = JUMP -> JUMP_FAULTS)
    & (victim != CORES -> upset_core = CORES | upset_core = victim)
  ==>
  var
    p     : pc_t;
    instr : instr_t;
    kind  : kind_t;
    io_close : boolean;
    early : boolean;
    value : value_t;
    distance : instance_t;
  begin
    p := pc[0];
    instr := instr_at(p);
    kind := kind_at(p);
    for k : core_t do
      assert pc[k] = p "cores out of step";
    end;
    assert phase = NORMAL "record accepted during a recovery";
    restart_wait := false;

    -- close before an I/O store
    io_close := kind = IOSTORE & opened != 0;
    if io_close then
      assert !pending "I/O close during a pending vote";
      closed := opened;
      start_closed := start_open;
      opened := 0;
      undefine start_open;
      pending := true;
    end;

    -- log, shadow and core state
    early := head() != 0;
    assert head() < DEPTH "log overflow";
    if opened = 0 then
      if kind = IOSTORE then
        start_open := next_pc(p);
      else
        start_open := p;
      end;
    end;
    for k : core_t do
      alias e : log[k][head()] do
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
      end;
      pc[k] := next_pc(p);
    end;
    if victim != CORES then
      faults := faults + 1;
      fault_core := victim;
    end;

    -- device read, once for the three cores
    if instr = LOAD then
      if load_used then
        distance := (instance + INSTANCES - load_instance) % INSTANCES;
        assert !behind(distance) "device load repeated";
      end;
      load_instance := instance;
      load_used := true;
    end;

    -- device write, once for the three cores
    if kind = IOSTORE then
      distance := (instance + INSTANCES - device_instance) % INSTANCES;
      if device_used & behind(distance) then
        assert !STRICT_IO & device_early "device write repeated";
      end;
      device_instance := instance;
      device_early := early;
      device_used := true;
    end;
    instance := (instance + 1) % INSTANCES;
    opened := opened + 1;

    -- close after the count
    if !io_close & opened >= LENGTH then
      assert !pending "count close during a pending vote";
      closed := opened;
      start_closed := start_open;
      opened := 0;
      undefine start_open;
      pending := true;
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
  HOLD_IO & kind_at(pc[0]) = IOSTORE & opened != 0 & !pending & phase = NORMAL
  & forall k : core_t do run[k] = RUNNING end
==>
begin
  restart_wait := false;
  closed := opened;
  start_closed := start_open;
  opened := 0;
  undefine start_open;
  pending := true;
end;

-- ----------------------------------------------------------------------------
-- Vote on the closed interval
-- ----------------------------------------------------------------------------
rule "vote"
  pending & phase = NORMAL & !restart_wait
==>
var
  eq01 : boolean;
  eq02 : boolean;
  eq12 : boolean;
begin
  assert closed != 0 "vote on an empty interval";
  eq01 := same_closed(0, 1);
  eq02 := same_closed(0, 2);
  eq12 := same_closed(1, 2);

  if eq01 & eq02 then
    strikes := 0;
    advance_agreed(0, closed);
    shift_log(closed);
    closed := 0;
    undefine start_closed;
    pending := false;
  else
    strikes := strikes + 1;
    if strikes = 1 & (eq01 | eq02 | eq12) then
      if eq01 then
        start_resync(2, 0, 1);
      elsif eq02 then
        start_resync(1, 2, 0);
      else
        start_resync(0, 1, 2);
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
    phase != NORMAL & phase != RESETREQ
  ==>
  var
    bound : timer_t;
    a : core_t;
    m : core_t;
    value : value_t;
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
        if cursor = head() | dropped & cursor + 1 = head() then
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
        for k : core_t do
          send(k, REGWRITE, 0, value);
          shadow[k] := value;
        end;
        phase := RESTART;
      end;
    case RESTART:
    endswitch;

    -- set-PC on all three ports in one cycle
    if phase = RESTART & !setpc_sent & (forall k : core_t do port[k].op = IDLE end) then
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
        strikes := strikes + 1;
        escalate();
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
  closed + opened <= DEPTH & opened <= LENGTH & closed <= LENGTH
  & (closed != 0 -> pending);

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
cover "reset request" phase = RESETREQ;
cover "rollback after two strikes" phase = ROLLBACK & strikes = 2;
cover "rollback on a three-way split" phase = ROLLBACK & strikes = 1;
cover "newest jump dropped" dropped & phase = COPY;
cover "newest register record kept"
  phase = COPY & !dropped & log[reference][head() - 1].kind = REGISTER;
cover "newest device load kept"
  phase = COPY & !dropped & instr_at(log[reference][head() - 1].pc) = LOAD;
cover "register vote repairs a core"
  phase = VOTE & (forall k : core_t do port[k].op = IDLE end)
  & exists k : core_t do arch[k].reg != vote3(shadow[0], shadow[1], shadow[2]) end;
cover "I/O store held by a pending vote" pending & kind_at(pc[0]) = IOSTORE & opened != 0;
