// ----------------------------------------------------------------------------
// vru_tb_lag.svh : resync runs with majority cores out of step
// ----------------------------------------------------------------------------

// ============================================================================
// Dropped record with a majority core behind the reference
// ============================================================================

// A core behind the reference majority has not presented the dropped record,
// so it takes no restore command before its set-PC and keeps its own count
task automatic expect_kept_lane(input int b, input string label);
  if (port_commands[b] != 0)
    fail($sformatf("%s: core %0d, behind the reference, took %0d restore commands before its set-PC, expected none",
                   label, b, port_commands[b]));
  hold_valid(1);
  tick(4);
  expect_registers(label);
  expect_lane_occupancy(label);
endtask

// The records presented next, without a branch: the record that closes the
// interval and the records after it each write their own register, and the
// last is a call
task automatic patch_open_records(input int records, input int first_register);
  for (int tries = 0; tries < 8; tries++) begin
    if (code_index(reference.pc) + records + 1 < CODE_WORDS - 1) begin
      for (int i = 0; i < records; i++) begin
        patch[reference.pc + 4 * i]       = KIND_ALU;
        write_patch[reference.pc + 4 * i] = 5'(first_register + i);
      end
      patch[reference.pc + 4 * records] = KIND_CALL;
      return;
    end
    tick();
  end
endtask

// Minority resync of core m after a count close. Cores a and m accept the
// given number of records in cycles 1 to 3, the last of them a call, and
// core b misses the cycle numbered gap, so it lacks the call when the vote
// resolves. The closing record and the records ahead of the call each write
// a register.
task automatic behind_at_drop(input int m, input int records, input int gap, input string label);
  int          b;
  logic [31:0] call_pc;
  b = (m + 2) % 3;
  wait_count(6);
  inject(m, FIELD_RESULT, 5 + m);
  wait_count(length_open - 1);
  controls[b].lagging = 1;
  controls[b].mark_diverged();
  patch_open_records(records, 19 + 3 * m);
  call_pc = reference.pc + 4 * records;
  tick();
  for (int cycle_index = 1; cycle_index <= 3; cycle_index++) begin
    for (int k = 0; k < 3; k++)
      controls[k].hold_valid_low = cycle_index > records || (k == b && cycle_index == gap);
    tick();
  end
  hold_valid(1);
  if (counts[b] != records - 1 || counts[(m + 1) % 3] != records)
    fail($sformatf("%s: open intervals of %0d and %0d records, expected %0d and %0d", label, counts[b],
                   counts[(m + 1) % 3], records - 1, records));
  wait_recovery();
  if (setpc_address != call_pc)
    fail($sformatf("%s: restart at %08x, expected the dropped call at %08x", label, setpc_address, call_pc));
  expect_kept_lane(b, label);
endtask

// Core b alone presents the record at the interval length, so the close
// comes from its own count, and the second strike gives a full rollback
// whose walk on port b covers every record that b kept
task automatic close_alone(input int b, input string label);
  hold_valid(0);
  wait_count(length_open - 1);
  step_alone(b, KIND_ALU);

  // A failed vote stalls every core from cycle 4 of its close
  repeat (3) @(posedge clk);
  @(negedge clk);
  if (ret_stall !== 3'b111)
    fail($sformatf("%s: core %0d alone at the interval length closed nothing (stalls %b in cycle 4)", label, b,
                   ret_stall));
  wait_recovery();
  tick(4);
  hold_valid(0);
  expect_unanimous(label);
endtask

task automatic test_lag_records();
  io_store_rate = 0;
  set_latencies(0, 2, 1);
  set_interval(32);
  tick(40);

  for (int m = 0; m < 3; m++) begin
    string label;
    label = $sformatf("core %0d one record behind at a dropped call, minority %0d", (m + 2) % 3, m);
    behind_at_drop(m, 3 - m % 2, 1 + m, label);
    close_alone((m + 2) % 3, label);
  end
  expect_totals(3, 3, "cores behind at a dropped call");
  checkpoint("cores behind at a dropped call");
endtask

// A core behind the reference with an empty open interval. In variant 0 it
// restarts with the others, and in variant 1 it stays idle until the vote
// after the resync finds it.
task automatic test_lag_empty();
  int    b;
  int    votes;
  int    aborts;
  string label;

  io_store_rate = 0;
  set_latencies(1, 0, 2);
  set_interval(32);
  tick(40);

  for (int variant = 0; variant < 2; variant++) begin
    b     = (variant + 2) % 3;
    label = $sformatf("core %0d without records at a dropped call, variant %0d", b, variant);
    behind_at_drop(variant, 1, 1, label);

    if (variant == 0) begin
      votes = votes_model;
      release_one();
      tick(8);
      expect_occupancy(1, $sformatf("%s, one record after the restart", label));
      apb_expect(REG_VOTES, votes, 32'hFFFF_FFFF, $sformatf("VOTES %s, one record after the restart", label));
      close_alone(b, label);
    end else begin
      aborts = aborts_model;
      controls[b].lagging = 1;
      controls[b].mark_diverged();
      for (int k = 0; k < 3; k++)
        controls[k].hold_valid_low = k == b;
      wait_recovery_start();
      hold_valid(1);
      wait_recovery();
      if (aborts_model != aborts || reset_expected)
        fail($sformatf("%s: the full rollback that found core %0d ran past its bound", label, b));
      if (reset_expected) begin
        tick(20);
        pulse_rst_n(8);
        continue;
      end
      hold_valid(0);
      expect_unanimous(label);
      expect_totals(2, 2, label);
    end
  end
  checkpoint("cores without records at a dropped call");
endtask

// DR-16: core 1 takes core 2's newest record at its own resync and then
// idles. Core 2 alone closes the copied open interval with a record that
// shows io high (a unanimous vote) and runs the next interval alone. Core 0
// presents a call after that close, so core 1 sits in the majority, behind
// core 0, when the call is dropped.
task automatic test_idle_majority();
  logic [4:0]  targets [3];
  logic [31:0] call_pc;
  int          votes;
  string       label;

  io_store_rate = 0;
  set_latencies(0, 1, 2);
  set_interval(32);
  tick(40);

  // Resync of core 1, whose reference ends on a kept register write
  wait_count(6);
  inject(1, FIELD_RESULT, 9);
  wait_count(length_open - 1);
  tick(2);
  targets = '{5'd22, 5'd0, 5'd0};
  patch_writes(targets, 1);
  call_pc        = reference.pc + 4;
  patch[call_pc] = KIND_CALL;
  tick();
  hold_valid(1);
  wait_recovery();
  if (setpc_address != call_pc)
    fail($sformatf("resync of core 1 restarted at %08x, expected %08x after its kept newest record", setpc_address,
                   call_pc));

  // Core 2 alone closes the copied interval. Respin (a) holds its record
  // until that vote, so the vote may already be over when it is accepted.
  for (int k = 1; k < 3; k++) begin
    controls[k].lagging = 1;
    controls[k].mark_diverged();
  end
  votes = votes_model;
  controls[2].hold_valid_low = 0;
  inject(2, FIELD_IO, 0);
  if (votes_model == votes)
    wait_vote();
  if (votes_model != votes + 1 || strikes != 0)
    fail("the vote on the copied interval, closed by core 2 alone, was not unanimous");

  // Core 2 runs a whole interval alone, and core 0 presents the call after its close
  wait_count(length_open - 1);
  tick();
  controls[2].hold_valid_low = 1;
  controls[0].hold_valid_low = 0;
  tick();
  controls[0].hold_valid_low = 1;
  if (counts[0] != 1 || counts[1] != 0)
    fail($sformatf("open intervals of cores 0 and 1 hold %0d and %0d records, expected 1 and 0", counts[0],
                   counts[1]));
  label = "core 1 idle in the majority at a dropped call";
  wait_recovery();
  if (setpc_address != call_pc)
    fail($sformatf("%s: restart at %08x, expected the call at %08x", label, setpc_address, call_pc));
  expect_kept_lane(1, label);
  hold_valid(0);
  expect_unanimous(label);
  expect_totals(2, 0, label);
  tick(100);
  checkpoint(label);
endtask

// ============================================================================
// Majority core that leads the reference
// ============================================================================

// Call presented next, with the given kinds of record at its target, each
// of them falling through to the next. Returns the call's PC.
task automatic patch_call_to(input kind_t kinds [$], output logic [31:0] call_pc);
  logic [31:0] hash;
  logic [31:0] target;
  call_pc = reference.pc;
  hash    = operand_hash(call_pc);
  target  = code_target(call_pc, 32'd2 + 32'(hash[25:22]));
  if (code_index(call_pc) + 1 >= CODE_WORDS - 1 || code_index(target) + kinds.size() >= CODE_WORDS - 1) begin
    fail($sformatf("no room for a call at %08x and %0d records at its target", call_pc, kinds.size()));
    return;
  end
  patch[call_pc] = KIND_CALL;
  foreach (kinds[i])
    patch[target + 4 * i] = kinds[i];
endtask

// Retirement from the coming cycle: in each of the given number of cycles
// only the cores in the mask present a record, then every core pauses
task automatic present_only(input logic [2:0] cores, input int cycles);
  for (int i = 0; i < cycles; i++) begin
    for (int k = 0; k < 3; k++)
      controls[k].hold_valid_low = !cores[k];
    tick();
  end
  hold_valid(1);
endtask

// Votes after a resync, until one is unanimous. A lagging core that missed
// records is found by a later vote and restored by the full rollback of the
// second strike, so the strikes must clear without a reset request.
task automatic expect_settled(input int votes_most);
  int votes;
  int waited;
  hold_valid(0);
  votes  = votes_model;
  waited = 0;
  while (!(votes_model > votes && strikes == 0 && !recovery_active && !end_check) && !reset_expected) begin
    tick();
    waited++;
    if (votes_model - votes > votes_most || waited > 8000)
      break;
  end
  if (reset_expected)
    fail("the votes after the resync escalated to reset_req");
  else if (strikes != 0 || votes_model == votes)
    fail($sformatf("%0d votes after the resync, strike count still %0d", votes_model - votes, strikes));
endtask

// Kinds of the records that core b presents alone, a store first
function automatic void extra_kinds(input int records, output kind_t kinds [$]);
  kinds.delete();
  for (int i = 0; i < records; i++)
    kinds.push_back((i % 2 == 0) ? KIND_STORE : KIND_ALU);
endfunction

// Commands of a walk back over a lane's newest entries
function automatic int walk_commands(input int k, input int entries);
  int commands;
  commands = 0;
  for (int i = lanes[k].size() - entries; i < lanes[k].size(); i++)
    if (i >= 0 && record_type(lanes[k].entries[i]) inside {1, 2})
      commands++;
  return commands;
endfunction

// Core b leads core a at the decision. R is a call that closes the interval
// by count (variant 0), a register record that closes it and is kept
// (variant 1), or a call that the three cores present after the close
// (variant 2). Core b alone then presents the given number of records, a
// store among them. Its port walks back over those records and over a
// dropped R, it then holds core a's log state, and the next vote is
// unanimous.
task automatic lead_at_drop(input int m, input int variant, input int records);
  int          a;
  int          b;
  int          entries;
  int          commands;
  int          strikes_before;
  kind_t       kinds [$];
  logic [31:0] newest_pc;
  logic [31:0] restart_pc;
  a         = (m + 1) % 3;
  b         = (m + 2) % 3;
  case (variant)
    0:       case_name = $sformatf("DR-18, core %0d leads core %0d by %0d at a dropped last record of C", b, a,
                                   records);
    1:       case_name = $sformatf("core %0d leads core %0d by %0d at a kept last record of C", b, a, records);
    default: case_name = $sformatf("core %0d leads core %0d by %0d at a dropped record of O", b, a, records);
  endcase

  wait_count(6);
  inject(m, FIELD_RESULT, 5 + m);
  wait_count(length_open - 1);
  extra_kinds(records, kinds);
  case (variant)
    0: begin
      patch_call_to(kinds, newest_pc);
      tick();
    end
    1: begin
      newest_pc              = reference.pc;
      patch[newest_pc]       = KIND_ALU;
      write_patch[newest_pc] = 5'(20 + m);
      foreach (kinds[i])
        patch[newest_pc + 4 + 4 * i] = kinds[i];
      tick();
    end
    default: begin
      tick();
      patch_call_to(kinds, newest_pc);
      present_only(3'b111, 1);
    end
  endcase
  controls[b].lagging = 1;
  controls[b].mark_diverged();
  present_only(3'b001 << b, records);
  restart_pc = (variant == 1) ? newest_pc + 4 : newest_pc;
  if (counts[b] - counts[a] != records || history[position - 1].record.pc != newest_pc)
    fail($sformatf("open intervals of %0d and %0d records after R at %08x, expected core %0d %0d ahead", counts[a],
                   counts[b], newest_pc, b, records));
  entries  = records + ((variant == 1) ? 0 : 1);
  commands = walk_commands(b, entries);

  wait_recovery();
  strikes_before = strikes_model;
  if (setpc_address != restart_pc)
    fail($sformatf("restart at %08x, expected %08x", setpc_address, restart_pc));
  if (port_commands[b] != commands)
    fail($sformatf("port %0d took %0d restore commands before its set-PC, expected %0d for a walk back over %0d entries",
                   b, port_commands[b], commands, entries));
  if (port_commands[a] != ((variant == 1) ? 0 : 1))
    fail($sformatf("port %0d took %0d restore commands before its set-PC, expected %0d", a, port_commands[a],
                   (variant == 1) ? 0 : 1));
  if (!same_state(b))
    fail($sformatf("core %0d differs from the reference after its walk back", b));
  if (counts[b] != counts[a])
    fail($sformatf("model holds %0d records in core %0d's open interval against %0d in core %0d's", counts[b], b,
                   counts[a], a));
  tick(4);
  expect_lane_occupancy("after the resync, core b with core a's log state");
  release_one();
  tick(4);
  expect_lane_occupancy("one record after the restart");
  expect_settled(3);
  if (strikes_model != strikes_before)
    fail($sformatf("%0d strikes after the resync, expected none", strikes_model - strikes_before));
  case_name = "";
endtask

task automatic test_leading_core();
  io_store_rate = 0;
  set_latencies(1, 2, 0);
  set_interval(32);
  tick(40);

  lead_at_drop(0, 0, 3);
  lead_at_drop(1, 0, 1);
  lead_at_drop(2, 1, 2);
  lead_at_drop(1, 2, 2);
  expect_totals(4, 0, "leading cores");
  tick(100);
  checkpoint("leading cores");
endtask

// ============================================================================
// Start PC of a full rollback after two cores idled for a whole interval
// ============================================================================

// Minority resync of core m with every core paused from the close to the
// restart. Core x then retires the next interval alone while the two others
// present nothing, and the second strike rolls all three back to x's start
// PC of that interval, the first PC after the resync.
task automatic idle_at_rollback(input int x, input int m);
  logic [31:0] start_pc;
  int          strikes_before;
  case_name = $sformatf("DR-19, cores %0d and %0d idle for the interval that core %0d retires alone",
                        (x + 1) % 3, (x + 2) % 3, x);

  wait_count(6);
  inject(m, FIELD_RESULT, 7 + m);
  wait_count(length_open - 1);
  tick();
  hold_valid(1);
  wait_recovery();
  start_pc = setpc_address;
  strikes_before = strikes;

  for (int k = 0; k < 3; k++)
    controls[k].silent = k != x;
  hold_valid(0);
  wait_recovery_start();
  if (strikes_before != 1 || recovery_kind != KIND_ROLLBACK || lanes[x].closed != length_open)
    fail($sformatf("expected a full rollback on %0d records of core %0d (strikes %0d, kind %0d, closed %0d)",
                   length_open, x, strikes_before, recovery_kind, lanes[x].closed));
  hold_valid(1);
  for (int k = 0; k < 3; k++)
    controls[k].silent = 0;
  wait_recovery();
  if (setpc_address != start_pc)
    fail($sformatf("full rollback restarted at %08x, expected core %0d's start PC %08x", setpc_address, x,
                   start_pc));
  hold_valid(0);
  expect_unanimous("after the full rollback");
  case_name = "";
endtask

task automatic test_idle_start();
  io_store_rate = 0;
  set_latencies(0, 1, 2);
  set_interval(32);
  tick(40);

  idle_at_rollback(0, 1);
  idle_at_rollback(1, 1);
  idle_at_rollback(2, 0);
  expect_totals(3, 3, "two cores idle for a whole interval");
  tick(100);
  checkpoint("two cores idle for a whole interval");
endtask

// ============================================================================
// Majority cores four records apart at a dropped record
// ============================================================================

// An I/O store closes the interval, and one majority core misses all four
// cycles from its close to the decision. In variant 0 core b misses them:
// cores a and m present the I/O store and three records, the last a call,
// so b lags by four. In variant 1 core a misses them: a call closes C and
// core b alone presents the I/O store at its target and three records, so
// b leads by four with R the last record of C. The whole count compare
// leaves b's log and count alone in the first, so the next vote finds b and
// the full rollback of the second strike restores it. In the second b walks
// back over its four records and R and holds core a's log state, so the
// next vote is unanimous.
task automatic four_apart(input int m, input int variant);
  int          a;
  int          b;
  kind_t       kinds [$];
  logic [31:0] call_pc;
  int          expected [3];
  int          commands;
  int          strikes_before;
  string       direction;
  a         = (m + 1) % 3;
  b         = (m + 2) % 3;
  direction = (variant == 0) ? "lags" : "leads";
  case_name = $sformatf("DR-20, core %0d %s core %0d by four at a dropped call", b, direction, a);

  wait_count(6);
  inject(m, FIELD_RESULT, 13 + m);
  wait_count(20);
  controls[b].lagging = 1;
  controls[b].mark_diverged();
  if (variant == 0) begin
    kinds = '{KIND_IO_STORE, KIND_ALU, KIND_ALU, KIND_CALL};
    call_pc = reference.pc + 12;
    if (code_index(reference.pc) + 4 >= CODE_WORDS - 1)
      fail($sformatf("no room for four records at %08x", reference.pc));
    foreach (kinds[i])
      patch[reference.pc + 4 * i] = kinds[i];
    present_only(~(3'b001 << b), 4);
    expected = '{3, 3, 3};
    expected[b] = 0;
  end else begin
    kinds = '{KIND_IO_STORE, KIND_STORE, KIND_ALU, KIND_ALU};
    patch_call_to(kinds, call_pc);
    tick();
    present_only(3'b001 << b, 4);
    expected = '{0, 0, 0};
  end
  if (counts[a] != 4 * (1 - variant) || counts[b] != 4 * variant)
    fail($sformatf("open intervals of cores %0d and %0d hold %0d and %0d records, expected %0d and %0d", a, b,
                   counts[a], counts[b], 4 * (1 - variant), 4 * variant));
  commands = (variant == 0) ? 0 : walk_commands(b, 5);

  wait_recovery();
  strikes_before = strikes_model;
  if (setpc_address != call_pc)
    fail($sformatf("restart at %08x, expected the dropped call at %08x", setpc_address, call_pc));
  if (port_commands[b] != commands)
    fail($sformatf("port %0d took %0d restore commands before its set-PC, expected %0d", b, port_commands[b],
                   commands));
  if (variant == 1 && !same_state(b))
    fail($sformatf("core %0d differs from the reference after its walk back", b));
  if (counts[0] != expected[0] || counts[1] != expected[1] || counts[2] != expected[2])
    fail($sformatf("model holds open intervals of %0d, %0d and %0d records, expected %0d, %0d and %0d", counts[0],
                   counts[1], counts[2], expected[0], expected[1], expected[2]));
  tick(4);
  expect_lane_occupancy("after the resync");
  if (variant == 0)
    expect_settled(3);
  else begin
    expect_settled(3);
    if (strikes_model != strikes_before)
      fail($sformatf("%0d strikes after the resync, expected none", strikes_model - strikes_before));
  end
  if (controls[b].diverged)
    fail($sformatf("core %0d still differs from the reference after the votes that followed", b));
  case_name = "";
endtask

task automatic test_lag_four();
  io_store_rate = 0;
  set_latencies(2, 0, 1);
  set_interval(32);
  tick(40);

  four_apart(0, 0);
  four_apart(1, 1);
  four_apart(2, 0);
  four_apart(0, 1);
  expect_totals(4, 2, "majority cores four records apart");
  tick(100);
  checkpoint("majority cores four records apart");
endtask

// ============================================================================
// I/O store of a leading core after a count close
// ============================================================================

// The three cores present R, a register record that closes C by count and
// is kept. In cycle 1 core b alone presents an I/O store into its empty open
// interval, and the others pause. The base RTL accepts the store at once,
// so its device write leaves before the decision, and b's walk back sends
// nothing for it. All three cores execute it from the restart, so the device
// sees it twice from core b. Respin (a) holds the store while the vote is
// pending, so every core sends it once, after the resync.
task automatic lead_io_store(input int m);
  int          a;
  int          b;
  logic [31:0] newest_pc;
  logic [31:0] store_pc;
  int          resyncs_before;
  int          strikes_before;
  int          accepts;
  int          expected_writes [3];
  string       revision;
  a         = (m + 1) % 3;
  b         = (m + 2) % 3;
  case_name = $sformatf("DR-23, core %0d presents an I/O store alone after a count close, ahead of core %0d", b, a);

  wait_count(6);
  inject(m, FIELD_RESULT, 5 + m);
  wait_count(length_open - 1);
  newest_pc = reference.pc;
  store_pc  = newest_pc + 4;
  if (code_index(newest_pc) + 2 >= CODE_WORDS - 1) begin
    fail($sformatf("no room for R and an I/O store at %08x", newest_pc));
    case_name = "";
    return;
  end
  patch[newest_pc]       = KIND_ALU;
  write_patch[newest_pc] = 5'(20 + m);
  patch[store_pc]        = KIND_IO_STORE;
  resyncs_before         = resyncs_model;
  accepts                = io_accepts;
  tick();
  controls[b].lagging = 1;
  controls[b].mark_diverged();

  // Core b keeps presenting the store up to the decision under respin (a)
  if (respin_a) begin
    for (int k = 0; k < 3; k++)
      controls[k].hold_valid_low = k != b;
    wait_recovery_start();
    hold_valid(1);
  end else
    present_only(3'b001 << b, 1);

  if (history[position - 1].record.pc != newest_pc || record_dropped(history[position - 1].record))
    fail($sformatf("R at %08x, expected a kept register record at %08x", history[position - 1].record.pc,
                   newest_pc));
  if (counts[a] != 0 || counts[b] != (respin_a ? 0 : 1))
    fail($sformatf("open intervals of cores %0d and %0d hold %0d and %0d records at the decision, expected 0 and %0d",
                   a, b, counts[a], counts[b], respin_a ? 0 : 1));
  if (writes_at(machines[b].device_log, store_pc) != (respin_a ? 0 : 1))
    fail($sformatf("core %0d sent the I/O store %0d times before the decision, expected %0d", b,
                   writes_at(machines[b].device_log, store_pc), respin_a ? 0 : 1));

  wait_recovery();
  strikes_before = strikes_model;
  if (resyncs_model != resyncs_before + 1 || last_minority != m)
    fail($sformatf("expected a minority resync of core %0d, the model saw %0d resyncs with minority %0d", m,
                   resyncs_model - resyncs_before, last_minority));
  if (setpc_address != store_pc)
    fail($sformatf("restart at %08x, expected the I/O store at %08x after the kept R", setpc_address, store_pc));
  if (port_commands[a] != 0 || port_commands[b] != 0)
    fail($sformatf("ports %0d and %0d took %0d and %0d restore commands before their set-PC, expected none", a, b,
                   port_commands[a], port_commands[b]));
  for (int k = 0; k < 3; k++)
    if (!same_state(k))
      fail($sformatf("core %0d differs from the reference after the resync", k));
  if (counts[b] != 0 || counts[a] != 0)
    fail($sformatf("model holds %0d and %0d records in the open intervals of cores %0d and %0d, expected none",
                   counts[a], counts[b], a, b));
  tick(4);
  expect_lane_occupancy("after the resync, core b with core a's log state");

  // Every core executes the store from the restart
  hold_valid(0);
  expect_unanimous("the vote after the resync");
  if (strikes_model != strikes_before)
    fail($sformatf("%0d strikes after the resync, expected none", strikes_model - strikes_before));
  if (respin_a && (io_accepts != accepts + 1 || io_pc != store_pc || io_accept_cycle <= end_cycle))
    fail($sformatf("I/O store at %08x accepted in cycle %0d, expected once after the resync ended in cycle %0d",
                   store_pc, io_accept_cycle, end_cycle));
  expected_writes    = '{1, 1, 1};
  expected_writes[b] = respin_a ? 1 : 2;
  revision           = "base revision";
  if (respin_a)
    revision = "respin (a) hold";
  for (int k = 0; k < 3; k++)
    if (writes_at(machines[k].device_log, store_pc) != expected_writes[k])
      fail($sformatf("core %0d sent the I/O store at %08x %0d times, the %s gives %0d", k, store_pc,
                     writes_at(machines[k].device_log, store_pc), revision, expected_writes[k]));
  if (writes_at(reference.device_log, store_pc) != 1)
    fail($sformatf("the reference sent the I/O store at %08x %0d times", store_pc,
                   writes_at(reference.device_log, store_pc)));
  note($sformatf("%s: device writes at %08x from cores 0, 1 and 2: %0d %0d %0d", case_name, store_pc,
                 writes_at(machines[0].device_log, store_pc), writes_at(machines[1].device_log, store_pc),
                 writes_at(machines[2].device_log, store_pc)));
  case_name = "";
endtask

task automatic test_io_lead();
  io_store_rate = 0;
  set_latencies(0, 2, 1);
  set_interval(32);
  tick(40);

  lead_io_store(0);
  lead_io_store(2);
  expect_totals(2, 0, "I/O stores of a leading core");
  tick(100);
  checkpoint("I/O stores of a leading core");
endtask
