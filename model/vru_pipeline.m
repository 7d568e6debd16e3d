-- ============================================================================
-- vru_pipeline.m : retire-to-vote pipeline, cycle by cycle
-- ============================================================================
-- One rule is one rising edge of clk. The three cores retire in lockstep, so
-- valid and the I/O-store flag are common inputs, and a fault marks one lane.
-- The CRC is replaced by an exact fingerprint of the folded records: their
-- number, the interval they came from and a fault flag per lane.
--
-- After a recovery one core may fail to restart. Once the restart window
-- lets the others go, that core lags, which the fingerprint shows as a fault
-- on its lane in every later record until the next recovery.
--
-- Left out: recovery contents (it is a stall of free length that empties the
-- pipeline and restarts the interval), healthy cores that restart in
-- different cycles, the APB side and interval lengths other than 2.

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------
const
  LANES      : 3;
  LENGTH     : 2;
  INTERVALS  : 4;
  HORIZON    : 7;
  VOTE_LIMIT : 5;

  -- stall a close while a vote is pending
  CLOSE_STALL : true;

  -- compare in cycle 3, once the last record is folded in
  COMPARE_STAGE : 3;

  -- the registered decision of a failed vote is the recovery state, so it
  -- stalls from cycle 4
  RECOVERY_DELAY : 0;

  -- the restart wait ends 8 cycles after its first valid input at the latest
  RESTART_WINDOW : true;
  WINDOW         : 8;

type
  lane_t     : 0..LANES-1;
  count_t    : 0..LENGTH;
  interval_t : 0..INTERVALS-1;
  age_t      : 0..HORIZON;
  window_t   : 0..WINDOW;
  absent_t   : 0..LANES;
  flags_t    : array [lane_t] of boolean;

  record_t : record
    valid        : boolean;
    close_before : boolean;
    close_after  : boolean;
    fault        : flags_t;
    interval     : interval_t;
  end;

  fingerprint_t : record
    count    : count_t;
    fault    : flags_t;
    interval : interval_t;
    mixed    : boolean;
  end;

  signature_t : record
    valid : boolean;
    print : fingerprint_t;
  end;

  truth_t : record
    active   : boolean;
    count    : count_t;
    fault    : flags_t;
    interval : interval_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  count      : count_t;
  pending    : boolean;
  stage1     : record_t;
  stage2     : record_t;
  crc        : fingerprint_t;
  signature  : signature_t;
  early_sig  : signature_t;
  decision   : boolean;
  unanimous  : boolean;
  recovery   : boolean;
  recovery_age : age_t;
  held       : boolean;
  held_io    : boolean;
  late_fail  : boolean;
  waiting    : boolean;
  elapsed    : window_t;
  absent     : absent_t;
  lagging    : absent_t;

  -- reference copies
  open_truth   : truth_t;
  closed_truth : truth_t;
  since_last   : age_t;
  since_close  : age_t;
  idle_gap     : boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------
function older(age : age_t) : age_t;
begin
  if age = HORIZON then return HORIZON; end;
  return age + 1;
end;

function empty_print() : fingerprint_t;
var
  print : fingerprint_t;
begin
  print.count := 0;
  for l : lane_t do print.fault[l] := false; end;
  print.interval := 0;
  print.mixed := false;
  return print;
end;

function fold(print : fingerprint_t; entry : record_t) : fingerprint_t;
var
  result : fingerprint_t;
begin
  result := print;
  if result.count = 0 then
    result.interval := entry.interval;
  elsif result.interval != entry.interval then
    result.mixed := true;
  end;
  if result.count < LENGTH then
    result.count := result.count + 1;
  else
    result.mixed := true;
  end;
  for l : lane_t do
    result.fault[l] := result.fault[l] | entry.fault[l];
  end;
  return result;
end;

procedure clear_record(var entry : record_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_signature(var sig : signature_t);
begin
  undefine sig;
  sig.valid := false;
end;

procedure open_next(var truth : truth_t; interval : interval_t);
begin
  truth.active := true;
  truth.count := 0;
  for l : lane_t do truth.fault[l] := false; end;
  truth.interval := interval;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "reset"
  count := 0;
  pending := false;
  clear_record(stage1);
  clear_record(stage2);
  crc := empty_print();
  clear_signature(signature);
  clear_signature(early_sig);
  decision := false;
  undefine unanimous;
  recovery := false;
  undefine recovery_age;
  held := false;
  undefine held_io;
  late_fail := false;
  waiting := false;
  undefine elapsed;
  absent := LANES;
  lagging := LANES;
  open_next(open_truth, 0);
  undefine closed_truth;
  closed_truth.active := false;
  since_last := HORIZON;
  undefine since_close;
  idle_gap := false;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
ruleset valid : boolean do
ruleset io : boolean do
ruleset victim : 0..LANES do
  rule "clock"
    (held -> valid & io = held_io)
    & (!valid -> !io & victim = LANES)
  ==>
  var
    stall        : boolean;
    accept       : boolean;
    close_before : boolean;
    close_after  : boolean;
    would_close  : boolean;
    entry        : record_t;
    next_crc     : fingerprint_t;
    next_sig     : signature_t;
    next_early   : signature_t;
    next_pending : boolean;
    next_decision  : boolean;
    next_unanimous : boolean;
    start_recovery : boolean;
    next_late      : boolean;
    all_valid      : boolean;
    wait_stall     : boolean;
  begin
    -- cycle 4: decision seen
    if decision then
      assert since_close = 4 "decision not in cycle 4 after the close";
      assert since_last <= VOTE_LIMIT | idle_gap "vote later than the limit after the last retirement";
      if unanimous then
        undefine closed_truth;
        closed_truth.active := false;
        undefine since_close;
      end;
    end;

    -- stall, from registered state and this cycle's inputs
    all_valid := valid & absent = LANES;
    wait_stall := waiting & !all_valid
                & (!RESTART_WINDOW | isundefined(elapsed) | elapsed < WINDOW);
    would_close := valid & (io & count != 0 | count + 1 >= LENGTH);
    stall := recovery | wait_stall | CLOSE_STALL & pending & would_close;
    accept := valid & !stall;
    close_before := accept & io & count != 0;
    close_after := accept & !close_before & count + 1 >= LENGTH;

    -- intervals as retired
    if close_before then
      assert !closed_truth.active "third interval opened by an I/O close";
      closed_truth := open_truth;
      open_next(open_truth, (open_truth.interval + 1) % INTERVALS);
      idle_gap := since_last != 0;
      since_close := 0;
    end;
    clear_record(entry);
    if accept then
      entry.valid := true;
      entry.close_before := close_before;
      entry.close_after := close_after;
      for l : lane_t do entry.fault[l] := victim = l | lagging = l; end;
      entry.interval := open_truth.interval;
      open_truth.count := open_truth.count + 1;
      for l : lane_t do
        open_truth.fault[l] := open_truth.fault[l] | victim = l | lagging = l;
      end;
      since_last := 0;
    else
      since_last := older(since_last);
    end;
    if close_after then
      assert !closed_truth.active "third interval opened by a count close";
      closed_truth := open_truth;
      open_next(open_truth, (open_truth.interval + 1) % INTERVALS);
      idle_gap := false;
      since_close := 0;
    end;

    -- cycle 3: compare the registered signatures
    next_decision := false;
    undefine next_unanimous;
    start_recovery := false;
    if COMPARE_STAGE = 3 & signature.valid | COMPARE_STAGE = 2 & early_sig.valid then
      if COMPARE_STAGE = 2 then
        signature := early_sig;
      end;
      assert closed_truth.active "vote with no closed interval";
      assert signature.print.count = closed_truth.count
             & signature.print.interval = closed_truth.interval
             & !signature.print.mixed
             "signature does not cover the closed interval";
      assert signature.print.fault = closed_truth.fault "signature misses a faulty record";
      next_decision := true;
      next_unanimous := forall l : lane_t do !signature.print.fault[l] end;
      start_recovery := !next_unanimous;
    end;

    -- cycle 2: CRC stage 2 and the close markers
    next_crc := crc;
    clear_signature(next_sig);
    if stage2.valid then
      if stage2.close_before then
        next_sig.valid := true;
        next_sig.print := crc;
        next_crc := fold(empty_print(), stage2);
      elsif stage2.close_after then
        next_sig.valid := true;
        next_sig.print := fold(crc, stage2);
        next_crc := empty_print();
      else
        next_crc := fold(crc, stage2);
      end;
    end;

    -- a compare one stage early sees the running CRC before the last fold
    clear_signature(next_early);
    if COMPARE_STAGE = 2 & stage1.valid & (stage1.close_before | stage1.close_after) then
      next_early.valid := true;
      next_early.print := crc;
    end;

    -- vote pending in cycles 1 to 3
    next_pending := pending & !(COMPARE_STAGE = 3 & signature.valid | COMPARE_STAGE = 2 & early_sig.valid)
                  | close_before | close_after;

    -- recovery: free length, but the sequencer reads only an empty pipeline
    if recovery then
      if recovery_age >= 2 then
        assert !stage1.valid & !stage2.valid & !signature.valid "record in flight when the sequencer starts";
      end;
    end;

    -- registers
    stage2 := stage1;
    stage1 := entry;
    crc := next_crc;
    signature := next_sig;
    early_sig := next_early;
    decision := next_decision;
    if decision then unanimous := next_unanimous; else undefine unanimous; end;
    pending := next_pending;
    if close_before then
      count := 1;
    elsif close_after then
      count := 0;
    elsif accept then
      count := count + 1;
    end;
    held := valid & stall;
    if held then held_io := io; else undefine held_io; end;

    -- restart wait and its window
    if waiting then
      if !wait_stall then
        waiting := false;
        undefine elapsed;
        if !all_valid then
          lagging := absent;
        end;
      elsif !isundefined(elapsed) then
        if elapsed < WINDOW then elapsed := elapsed + 1; end;
      elsif valid then
        elapsed := 1;
      end;
    end;
    if closed_truth.active & !isundefined(since_close) then
      since_close := older(since_close);
    end;
    if RECOVERY_DELAY = 1 then
      next_late := start_recovery;
      start_recovery := late_fail;
      late_fail := next_late;
    end;
    if start_recovery then
      recovery := true;
      recovery_age := 0;
    elsif recovery then
      recovery_age := older(recovery_age);
    end;
  end;
end;
end;
end;

-- ----------------------------------------------------------------------------
-- End of a recovery: the log is restored and the interval starts again
-- ----------------------------------------------------------------------------
ruleset missing : absent_t do
rule "recovery ends"
  recovery & recovery_age >= 2
==>
begin
  assert !stage1.valid & !stage2.valid "recovery ends with records in flight";
  recovery := false;
  undefine recovery_age;
  count := 0;
  pending := false;
  crc := empty_print();
  held := false;
  undefine held_io;
  undefine closed_truth;
  closed_truth.active := false;
  undefine since_close;
  open_next(open_truth, (open_truth.interval + 1) % INTERVALS);
  waiting := true;
  undefine elapsed;
  absent := missing;
  lagging := LANES;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "count below the length"
  count < LENGTH;

invariant "count matches the open interval"
  recovery | count = open_truth.count;

invariant "held record released by cycle 4"
  !(held & pending) | isundefined(since_close) | since_close <= 3;

invariant "pending only with a closed interval"
  !pending | closed_truth.active;

invariant "no record accepted in the restart wait before the window ends"
  !waiting | !stage1.valid;

liveness "vote resolves"
  !closed_truth.active;

liveness "restart wait ends"
  !waiting;

-- reachability of the rare cases
cover "failed vote" recovery;
cover "record held by a pending vote" held & pending;
cover "I/O close in flight" stage2.valid & stage2.close_before;
cover "restart window runs out" lagging != LANES;
cover "lagging core voted out" recovery & lagging != LANES;
