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
  call_pc   = reference.pc;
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

// Lowest PC bit in which pc differs from zero and from the start PCs of the
// last three intervals, or -1 when there is none
function automatic int stale_bit(input logic [31:0] pc);
  logic [31:0] differs;
  differs = pc;
  for (int i = interval_starts.size() - 3; i < interval_starts.size(); i++)
    if (i >= 0)
      differs = differs & (pc ^ interval_starts[i]);
  for (int b = 2; b < 32; b++)
    if (differs[b])
      return b;
  return -1;
endfunction

// Core k idles through a whole interval while the two others retire it, and
// core k + 2 shows a PC fault on its first record, so the vote is a
// three-way split. Core k holds a stale start PC, so its vote input must be
// core k + 1's start PC, which then wins. The fault is placed in a bit in
// which the right start PC differs from every stale value that core k can
// hold, so a vote that takes the stale value restarts at the fault. With
// last_only, core k presents its first record in the cycle of the count
// close, so its closed interval holds that record alone and its own start
// PC takes part in the vote.
task automatic idle_at_split(input int k, input bit last_only);
  int          x;
  int          y;
  int          fault_bit;
  logic [31:0] start_pc;
  logic [31:0] faulty_pc;
  x         = (k + 1) % 3;
  y         = (k + 2) % 3;
  case_name = $sformatf("DR-19, core %0d idle for an interval on which cores %0d and %0d split", k, x, y);
  if (last_only)
    case_name = $sformatf("DR-19, core %0d with one record at the close of an interval on which cores %0d and %0d split",
                          k, x, y);

  // Paused at an empty open interval whose start PC has a usable bit
  fault_bit = -1;
  for (int tries = 0; tries < 12 && fault_bit < 0; tries++) begin
    hold_valid(0);
    wait_count(length_open - 1);
    tick();
    hold_valid(1);
    wait_quiet();
    start_pc  = reference.pc;
    fault_bit = stale_bit(start_pc);
  end
  if (fault_bit < 0) begin
    fail($sformatf("no start PC differs from the earlier ones in a bit, last %08x", start_pc));
    hold_valid(0);
    case_name = "";
    return;
  end
  faulty_pc = start_pc ^ (32'h1 << fault_bit);
  note($sformatf("%s: start PC %08x, core %0d shows %08x", case_name, start_pc, y, faulty_pc));

  controls[k].silent = 1;
  hold_valid(0);
  inject(y, FIELD_PC, fault_bit - 2);
  if (last_only) begin
    controls[k].lagging = 1;
    controls[k].mark_diverged();
    wait_count(length_open - 1);
    controls[k].silent = 0;
    tick();
    controls[k].silent = 1;
  end
  wait_recovery_start();
  if (recovery_kind != KIND_ROLLBACK || lanes[k].closed != int'(last_only) || lanes[x].closed != length_open)
    fail($sformatf("expected a full rollback with %0d records of core %0d in C (kind %0d, C of %0d, %0d, %0d records)",
                   int'(last_only), k, recovery_kind, lanes[0].closed, lanes[1].closed, lanes[2].closed));
  hold_valid(1);
  controls[k].silent = 0;
  wait_recovery();
  if (setpc_address == faulty_pc)
    fail($sformatf("full rollback restarted at %08x, core %0d's faulty start PC, which a stale start PC of core %0d elects; expected core %0d's start PC %08x",
                   setpc_address, y, k, x, start_pc));
  else if (setpc_address != start_pc)
    fail($sformatf("full rollback restarted at %08x, expected core %0d's start PC %08x", setpc_address, x, start_pc));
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

  for (int k = 0; k < 3; k++)
    idle_at_split(k, 0);
  idle_at_split(1, 1);
  expect_totals(3, 7, "one core idle for an interval split two ways");
  tick(100);
  checkpoint("idle cores at full rollbacks");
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

// ============================================================================
// Minority alone since the checkpoint
// ============================================================================

task automatic wait_length(input int length);
  int waited;
  waited = 0;
  while (length_open != length) begin
    tick();
    waited++;
    if (waited > 3 * INTERVAL_MAX) begin
      fail($sformatf("no interval of %0d records opened", length));
      return;
    end
  end
endtask

// PCs of the next two records accepted from each core
task automatic next_accepted(output logic [31:0] pcs [3][2]);
  longint earlier [3];
  int     taken;
  int     waited;
  for (int k = 0; k < 3; k++) begin
    earlier[k] = accepted_total[k];
    pcs[k]     = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
  end
  waited = 0;
  while (accepted_total[0] < earlier[0] + 2 || accepted_total[1] < earlier[1] + 2
         || accepted_total[2] < earlier[2] + 2) begin
    tick();
    for (int k = 0; k < 3; k++) begin
      taken = int'(accepted_total[k] - earlier[k]);
      if (taken == 1 || taken == 2)
        pcs[k][taken - 1] = ret_pc[k];
    end
    waited++;
    if (waited > 200) begin
      fail($sformatf("cores accepted %0d, %0d and %0d records in 200 cycles, expected two each",
                     accepted_total[0] - earlier[0], accepted_total[1] - earlier[1], accepted_total[2] - earlier[2]));
      return;
    end
  end
endtask

function automatic string taken_text(input int k);
  string text;
  text = "";
  for (int i = 0; i < lanes[k].seen.size(); i++)
    text = {text, $sformatf(" [%0d %08x %08x]", lanes[k].seen[i].op, lanes[k].seen[i].addr, lanes[k].seen[i].data)};
  return (text == "") ? " nothing" : text;
endfunction

// The three cores retire an interval in lockstep that ends on a call, and
// its vote is unanimous. Core m alone then retires a whole interval from the
// call's target while the two others idle there, so at the decision core a
// has no entry since the checkpoint and its newest record is the call just
// below it. The call writes its own PC + 4, so it is executed again: ports
// a and b write back its register's old value, port m gets that value in
// the register copy, and every core restarts at the call. With aborted, port
// m holds ready low until the resync runs past its bound. The call is then
// out of reach of the full rollback's walks, so that rollback restarts at
// the call too, and its register vote gives the call's old value.
task automatic alone_after_call(input int m, input bit aborted);
  int          a;
  int          b;
  int          lone;
  int          votes;
  int          resyncs;
  int          rollbacks;
  int          writes;
  logic [31:0] call_pc;
  logic [31:0] target;
  logic [31:0] copied;
  logic [31:0] pcs [3][2];
  record_t     call;
  a         = (m + 1) % 3;
  b         = (m + 2) % 3;
  case_name = $sformatf("core %0d alone for an interval after a call, cores %0d and %0d idle at its target", m, a, b);
  if (aborted)
    case_name = {case_name, $sformatf(", resync aborted on port %0d", m)};

  // Lockstep interval that ends on the call
  hold_valid(0);
  wait_count(length_open - 1);
  patch_next(KIND_CALL);
  call_pc   = reference.pc;
  votes     = votes_model;
  resyncs   = resyncs_model;
  rollbacks = rollbacks_model;
  lone      = length_open;
  tick();

  // Core m alone for a whole interval from the target
  controls[m].lagging = 1;
  controls[m].mark_diverged();
  present_only(3'b001 << m, lone);
  call   = history[position - 1].record;
  target = reference.pc;
  if (call.pc != call_pc || record_type(call) != 1 || call.rd == 0 || call.result != call_pc + 4
      || target == call_pc + 4)
    fail($sformatf("the lockstep interval ended on [%s] with the next PC %08x, expected a taken call at %08x",
                   record_text(call), target, call_pc));
  if (call.old == call.result)
    fail($sformatf("x%0d already held %08x before the call, so its write-back shows nothing", call.rd,
                   call.result));
  if (votes_model != votes + 1 || strikes != 0)
    fail("the vote on the interval that ends on the call was not unanimous");
  if (lanes[a].size() != 0 || lanes[b].size() != 0 || lanes[m].closed != lone || !pending
      || lanes[m].entries[0].pc != target)
    fail($sformatf("cores %0d, %0d and %0d hold %0d, %0d and %0d entries since the checkpoint, expected %0d from %08x, 0 and 0",
                   m, a, b, lanes[m].size(), lanes[a].size(), lanes[b].size(), lone, target));

  if (aborted) begin
    controls[m].ready_mode = READY_LOW;
    wait_abort();
    controls[m].ready_mode = READY_ALWAYS;
  end
  wait_recovery();
  if (resyncs_model != resyncs + 1 || last_minority != m || rollbacks_model != rollbacks + int'(aborted))
    fail($sformatf("expected a minority resync of core %0d%s (%0d resyncs, %0d rollbacks, minority %0d)", m,
                   aborted ? " and a full rollback" : "", resyncs_model - resyncs, rollbacks_model - rollbacks,
                   last_minority));

  // Set-PC to the call on every port
  for (int k = 0; k < 3; k++)
    if (lanes[k].seen.size() == 0 || lanes[k].seen[$].op != 4'd3)
      fail($sformatf("port %0d took no set-PC, expected one at the call %08x", k, call_pc));
    else if (lanes[k].seen[$].addr != call_pc)
      fail($sformatf("port %0d took set-PC %08x, expected the call at %08x", k, lanes[k].seen[$].addr, call_pc));

  // One write-back of the call's register on each majority port
  for (int j = 1; j < 3 && !aborted; j++) begin
    int k;
    k = (m + j) % 3;
    if (lanes[k].seen.size() != 2 || lanes[k].seen[0].op != 4'd1 || lanes[k].seen[0].addr != {27'h0, call.rd}
        || lanes[k].seen[0].data != call.old)
      fail($sformatf("majority port %0d took%s, expected only a write of x%0d = %08x and the set-PC", k,
                     taken_text(k), call.rd, call.old));
  end

  // The register copy on port m, or the register vote on every port, gives
  // the old value too
  for (int k = 0; k < 3; k++) begin
    if (k != m && !aborted)
      continue;
    writes = 0;
    copied = 32'h0;
    for (int i = 0; i < lanes[k].seen.size(); i++)
      if (lanes[k].seen[i].op == 4'd1 && lanes[k].seen[i].addr == {27'h0, call.rd}) begin
        writes++;
        copied = lanes[k].seen[i].data;
      end
    if (writes == 0 || copied != call.old)
      fail($sformatf("port %0d wrote x%0d %0d times, last %08x, expected the call's old value %08x", k, call.rd,
                     writes, copied, call.old));
  end

  for (int k = 0; k < 3; k++)
    if (machines[k].regs[call.rd] !== call.old || machines[k].pc !== call_pc)
      fail($sformatf("core %0d holds x%0d = %08x and restarts at %08x, expected %08x and the call at %08x", k,
                     call.rd, machines[k].regs[call.rd], machines[k].pc, call.old, call_pc));

  // Every core executes the call again and goes on at its target
  hold_valid(0);
  next_accepted(pcs);
  for (int k = 0; k < 3; k++)
    if (pcs[k][0] != call_pc || pcs[k][1] != target)
      fail($sformatf("core %0d retired %08x and then %08x after the restart, expected the call at %08x and its target %08x",
                     k, pcs[k][0], pcs[k][1], call_pc, target));
  hold_valid(1);
  tick(2);
  expect_registers("after the call ran again");
  hold_valid(0);
  expect_unanimous("the vote after the call ran again");
  case_name = "";
endtask

task automatic test_alone_jump();
  io_store_rate = 0;
  set_latencies(0, 1, 2);
  set_interval(23);
  wait_length(23);

  for (int m = 0; m < 3; m++)
    alone_after_call(m, 0);
  alone_after_call(1, 1);
  expect_totals(4, 1, "minority alone after a call");
  tick(100);
  checkpoint("minority alone after a call");
endtask

// After rst_n core m alone retires an interval of 19 records from the
// cores' reset PC while the two others idle there. Core a holds the restart
// point that rst_n loads, so the vote starts a minority resync of core m and
// raises no reset request. Port m undoes m's records and copies the
// registers of rst_n, ports a and b take only the set-PC, and every core
// restarts at the reset PC, where all three go on together. After the next
// rst_n they start there again.
task automatic alone_from_reset(input int m);
  int          a;
  int          b;
  int          undo;
  int          votes;
  int          differences;
  logic [31:0] pcs [3][2];
  a         = (m + 1) % 3;
  b         = (m + 2) % 3;
  case_name = $sformatf("core %0d alone for an interval from rst_n, cores %0d and %0d idle at the reset PC", m, a, b);

  // rst_n with every core paused, then a length of 19
  wait_quiet();
  hold_valid(1);
  tick(4);
  pulse_rst_n(8);
  tick(20);
  apb_write(REG_INTERVAL, 32'd19);
  tick();
  for (int k = 0; k < 3; k++)
    if (machines[k].pc != RESET_PC)
      fail($sformatf("core %0d stands at %08x after rst_n, expected the reset PC %08x", k, machines[k].pc,
                     RESET_PC));

  // Core m alone closes the first interval
  controls[m].lagging = 1;
  controls[m].mark_diverged();
  votes = votes_model;
  present_only(3'b001 << m, 19);
  if (!pending || lanes[m].closed != 19 || lanes[m].entries[0].pc != RESET_PC || lanes[a].size() != 0
      || lanes[b].size() != 0)
    fail($sformatf("core %0d closed no interval of 19 records from %08x (pending %0d, %0d records)", m, RESET_PC,
                   pending, lanes[m].closed));
  undo = walk_commands(m, 19);

  // Minority resync of core m, with no reset request
  wait_recovery();
  if (reset_expected || reset_req)
    fail($sformatf("reset_req raised on the first vote after rst_n, expected a minority resync of core %0d", m));
  if (votes_model != votes + 1 || strikes != 1 || resyncs_model != 1 || rollbacks_model != 0 || last_minority != m)
    fail($sformatf("expected one vote, strike 1 and a minority resync of core %0d (%0d votes, strike %0d, %0d resyncs, %0d rollbacks, minority %0d)",
                   m, votes_model - votes, strikes, resyncs_model, rollbacks_model, last_minority));
  for (int k = 0; k < 3; k++)
    if (lanes[k].seen.size() == 0 || lanes[k].seen[$].op != 4'd3)
      fail($sformatf("port %0d took no set-PC, expected one at the reset PC %08x", k, RESET_PC));
    else if (lanes[k].seen[$].addr != RESET_PC)
      fail($sformatf("port %0d took set-PC %08x, expected the reset PC %08x", k, lanes[k].seen[$].addr, RESET_PC));
  for (int j = 1; j < 3; j++) begin
    int k;
    k = (m + j) % 3;
    if (port_commands[k] != 0)
      fail($sformatf("majority port %0d took%s, expected only the set-PC at the reset PC", k, taken_text(k)));
  end
  if (port_commands[m] != undo + 31)
    fail($sformatf("port %0d took %0d commands before its set-PC, expected %0d undo writes and 31 register copies", m,
                   port_commands[m], undo));
  for (int k = 0; k < 3; k++) begin
    differences = 0;
    for (int r = 1; r < 32; r++)
      if (machines[k].regs[r] !== 32'h0)
        differences++;
    if (differences != 0 || machines[k].pc !== RESET_PC)
      fail($sformatf("core %0d holds %0d registers other than the zero of rst_n and restarts at %08x, expected none and %08x",
                     k, differences, machines[k].pc, RESET_PC));
  end

  // Registers after the resync
  apb_expect(REG_STATUS, 32'h0000_0010 | (32'(m) << 6), 32'h0000_00FA, "STATUS after the resync from rst_n");
  apb_expect(REG_EVENTS, 32'h0000_0001, 32'h0000_000F, "EVENTS after the resync from rst_n");
  apb_expect(REG_VOTES, 32'd1, 32'hFFFF_FFFF, "VOTES after the resync from rst_n");
  apb_expect(REG_STRIKES, 32'd1, 32'hFFFF_FFFF, "STRIKES after the resync from rst_n");
  apb_expect(REG_RESYNCS, 32'd1, 32'hFFFF_FFFF, "RESYNCS after the resync from rst_n");
  apb_expect(REG_ROLLBACKS, 32'd0, 32'hFFFF_FFFF, "ROLLBACKS after the resync from rst_n");

  // Every core goes on from the reset PC
  hold_valid(0);
  next_accepted(pcs);
  for (int k = 0; k < 3; k++)
    if (history.size() < 2 || pcs[k][0] != RESET_PC || pcs[k][1] != history[1].record.pc)
      fail($sformatf("core %0d retired %08x and then %08x after the resync, expected the reset PC %08x and then %08x",
                     k, pcs[k][0], pcs[k][1], RESET_PC, history[1].record.pc));
  expect_unanimous("the vote after the resync");
  apb_expect(REG_STATUS, 32'(m) << 6, 32'h0000_00F8, "STATUS after the vote that follows the resync");

  // Every core starts at the reset PC again after rst_n
  wait_quiet();
  hold_valid(1);
  tick(4);
  pulse_rst_n(10);
  hold_valid(0);
  next_accepted(pcs);
  for (int k = 0; k < 3; k++)
    if (history.size() < 2 || pcs[k][0] != RESET_PC || pcs[k][1] != history[1].record.pc)
      fail($sformatf("core %0d retired %08x and then %08x after rst_n, expected the reset PC %08x and then %08x",
                     k, pcs[k][0], pcs[k][1], RESET_PC, history[1].record.pc));
  expect_unanimous("the vote after rst_n");
  case_name = "";
endtask

task automatic test_alone_reset();
  io_store_rate = 0;
  set_latencies(0, 1, 2);
  tick(40);

  alone_from_reset(1);
  alone_from_reset(2);
  alone_from_reset(0);
  tick(100);
  checkpoint("minority alone from rst_n");
endtask

// Waits for the abort of the running resync. Gives the commands other than
// set-PC that each port took in it and had to take, and the set-PC that the
// port took, or zero.
task automatic watch_abort(output int taken [3], output int due [3], output logic [31:0] restart [3]);
  int aborts;
  int waited;
  aborts  = aborts_model;
  waited  = 0;
  taken   = '{0, 0, 0};
  due     = '{0, 0, 0};
  restart = '{32'h0, 32'h0, 32'h0};
  while (aborts_model == aborts && !reset_expected) begin
    tick();
    waited++;
    if (waited > 3000) begin
      fail("no recovery was aborted");
      return;
    end
    if (aborts_model != aborts || !recovery_active || recovery_kind != KIND_MINORITY)
      continue;
    for (int k = 0; k < 3; k++) begin
      taken[k] = 0;
      due[k]   = lanes[k].expected.size();
      foreach (lanes[k].seen[i])
        if (lanes[k].seen[i].op == 4'd3)
          restart[k] = lanes[k].seen[i].addr;
        else
          taken[k]++;
    end
  end
endtask

// Set-PC of the full rollback on every port
task automatic expect_rollback_restart(input logic [31:0] restart_pc);
  for (int k = 0; k < 3; k++)
    if (lanes[k].seen.size() == 0 || lanes[k].seen[$].op != 4'd3)
      fail($sformatf("port %0d took no set-PC in the full rollback, expected one at %08x", k, restart_pc));
    else if (lanes[k].seen[$].addr != restart_pc)
      fail($sformatf("port %0d took set-PC %08x in the full rollback, expected %08x", k, lanes[k].seen[$].addr,
                     restart_pc));
endtask

task automatic expect_abort_totals(input int resyncs, input int rollbacks, input int aborts, input int m);
  if (resyncs_model != resyncs + 1 || rollbacks_model != rollbacks + 1 || aborts_model != aborts + 1
      || last_minority != m)
    fail($sformatf("expected a resync of core %0d, its abort and a full rollback (%0d resyncs, %0d aborts, %0d rollbacks, minority %0d)",
                   m, resyncs_model - resyncs, aborts_model - aborts, rollbacks_model - rollbacks, last_minority));
endtask

// DR-43. The three cores retire an interval in lockstep that ends on R, of
// the given kind, and core m alone retires the next interval. R is kept, so
// the resync sends nothing to ports a and b before its set-PC at R's PC + 4.
// Port held keeps ready low until the resync runs past its bound. The full
// rollback restarts at the minority's start PC, which is R's PC + 4, and R is
// not executed again, so its register keeps R's result.
task automatic kept_alone_abort(input int m, input kind_t kind, input int held);
  int          a;
  int          b;
  int          lone;
  int          resyncs;
  int          rollbacks;
  int          aborts;
  int          taken [3];
  int          due [3];
  logic [31:0] restart [3];
  logic [31:0] agreed_pc;
  logic [31:0] word;
  logic [31:0] pcs [3][2];
  record_t     agreed;
  a         = (m + 1) % 3;
  b         = (m + 2) % 3;
  case_name = $sformatf("DR-43, core %0d alone after a kept %s, resync aborted on port %0d", m, kind.name(), held);

  // Lockstep interval that ends on R
  hold_valid(0);
  wait_count(length_open - 1);
  patch_next(kind);
  agreed_pc = reference.pc;
  if (kind == KIND_ALU)
    write_patch[agreed_pc] = 5'(11 + m);
  resyncs   = resyncs_model;
  rollbacks = rollbacks_model;
  aborts    = aborts_model;
  lone      = length_open;
  tick();

  // Core m alone for a whole interval
  controls[m].lagging = 1;
  controls[m].mark_diverged();
  present_only(3'b001 << m, lone);
  agreed = history[position - 1].record;
  if (agreed.pc != agreed_pc || record_type(agreed) != ((kind == KIND_ALU) ? 1 : 2) || record_dropped(agreed))
    fail($sformatf("the lockstep interval ended on [%s], expected a kept %s at %08x", record_text(agreed),
                   kind.name(), agreed_pc));
  if (kind == KIND_ALU && agreed.old == agreed.result)
    fail($sformatf("x%0d already held %08x before R", agreed.rd, agreed.result));
  if (lanes[a].size() != 0 || lanes[b].size() != 0 || lanes[m].closed != lone || !pending
      || lanes[m].entries[0].pc != agreed_pc + 4)
    fail($sformatf("cores %0d, %0d and %0d hold %0d, %0d and %0d entries since the checkpoint, expected %0d from %08x, 0 and 0",
                   m, a, b, lanes[m].size(), lanes[a].size(), lanes[b].size(), lone, agreed_pc + 4));

  // Resync held on one port until its bound
  controls[held].ready_mode = READY_LOW;
  watch_abort(taken, due, restart);
  controls[held].ready_mode = READY_ALWAYS;
  for (int k = 0; k < 3; k++) begin
    if (k != m && (taken[k] != 0 || due[k] != 0))
      fail($sformatf("majority port %0d took %0d commands before the abort and had %0d to take, expected none", k,
                     taken[k], due[k]));
    if (restart[k] != 32'h0 && restart[k] != agreed_pc + 4)
      fail($sformatf("port %0d took the resync's set-PC at %08x, expected %08x after the kept R", k, restart[k],
                     agreed_pc + 4));
  end
  if (held != m && (taken[m] != due[m] || restart[m] == 32'h0))
    fail($sformatf("port %0d took %0d of its %0d commands and %s set-PC before the abort, expected all", m, taken[m],
                   due[m], (restart[m] == 32'h0) ? "no" : "its"));

  // Full rollback to R's successor, with R's effect in place
  wait_recovery();
  expect_abort_totals(resyncs, rollbacks, aborts, m);
  expect_rollback_restart(agreed_pc + 4);
  word = memory_word(agreed.st_addr);
  for (int k = 0; k < 3; k++) begin
    if (kind == KIND_ALU && machines[k].regs[agreed.rd] !== agreed.result)
      fail($sformatf("core %0d holds x%0d = %08x after the rollback, expected R's result %08x (old value %08x)", k,
                     agreed.rd, machines[k].regs[agreed.rd], agreed.result, agreed.old));
    if (kind == KIND_STORE && machines[k].memory[word] !== merge_word(agreed.old, agreed.st_data, agreed.st_mask))
      fail($sformatf("core %0d holds %08x at %08x after the rollback, expected R's new word %08x", k,
                     machines[k].memory[word], agreed.st_addr, merge_word(agreed.old, agreed.st_data, agreed.st_mask)));
  end

  // Every core goes on after R
  hold_valid(0);
  next_accepted(pcs);
  for (int k = 0; k < 3; k++)
    if (pcs[k][0] != agreed_pc + 4 || pcs[k][1] != pcs[0][1])
      fail($sformatf("core %0d retired %08x and then %08x after the restart, expected %08x first and the others' second %08x",
                     k, pcs[k][0], pcs[k][1], agreed_pc + 4, pcs[0][1]));
  hold_valid(1);
  tick(2);
  expect_registers("after the rollback to R's successor");
  hold_valid(0);
  expect_unanimous("the vote after the rollback");
  case_name = "";
endtask

// DR-44. The lockstep interval ends on a call, R, which is dropped, and core
// m alone retires the next interval from the call's target. Core b then
// presents the given records at the target alone, in cycles 1 to 3 after the
// close, and one of them writes the call's register, so b leads and its walk
// covers its records and R. Port m, port b or both keep ready low. With
// release_b, port b takes its whole walk after a while and port m stays low,
// so the abort comes after b's walk and before the minority's. The full
// rollback walks b's and m's records again, which leaves the call's result in
// their shadows, and restarts at the call with the call's old value in its
// register on every port.
task automatic lead_alone_abort(input int m, input kind_t kinds [$], input bit hold_m, input bit hold_b,
                                input bit release_b);
  int          a;
  int          b;
  int          lone;
  int          resyncs;
  int          rollbacks;
  int          aborts;
  int          writes;
  int          taken [3];
  int          due [3];
  logic [31:0] restart [3];
  logic [31:0] call_pc;
  logic [31:0] hash;
  logic [31:0] target;
  logic [31:0] written;
  logic [31:0] pcs [3][2];
  bit          overwrites;
  record_t     call;
  a         = (m + 1) % 3;
  b         = (m + 2) % 3;
  case_name = $sformatf("DR-44, core %0d alone after a call, core %0d %0d ahead of core %0d, ready low on%s%s", m, b,
                        kinds.size(), a, hold_m ? $sformatf(" port %0d", m) : "",
                        hold_b ? $sformatf(" port %0d", b) : "");
  if (release_b)
    case_name = {case_name, " until its walk"};

  // Lockstep interval that ends on the call. The records that b presents
  // alone fall through from the call's target, and an ALU record writes ra.
  hold_valid(0);
  wait_count(length_open - 1);
  call_pc = reference.pc;
  hash    = operand_hash(call_pc);
  target  = code_target(call_pc, 32'd2 + 32'(hash[25:22]));
  if (code_index(call_pc) + 1 >= CODE_WORDS - 1 || code_index(target) + kinds.size() >= CODE_WORDS - 1) begin
    fail($sformatf("no room for a call at %08x and %0d records at its target", call_pc, kinds.size()));
    case_name = "";
    return;
  end
  patch[call_pc] = KIND_CALL;
  foreach (kinds[i]) begin
    patch[target + 4 * i] = kinds[i];
    if (kinds[i] == KIND_ALU)
      write_patch[target + 4 * i] = 5'd1;
  end
  resyncs   = resyncs_model;
  rollbacks = rollbacks_model;
  aborts    = aborts_model;
  lone      = length_open;
  tick();

  // Core m alone for a whole interval, then core b alone after its close
  controls[m].lagging = 1;
  controls[m].mark_diverged();
  present_only(3'b001 << m, lone);
  controls[b].lagging = 1;
  controls[b].mark_diverged();
  present_only(3'b001 << b, kinds.size());
  call = history[position - 1].record;
  if (call.pc != call_pc || record_type(call) != 1 || call.rd != 5'd1 || !record_dropped(call))
    fail($sformatf("the lockstep interval ended on [%s], expected a call at %08x", record_text(call), call_pc));
  if (call.old == call.result)
    fail($sformatf("ra already held %08x before the call, so its old value shows nothing", call.result));
  overwrites = 0;
  foreach (lanes[b].entries[i])
    if (record_type(lanes[b].entries[i]) == 1 && lanes[b].entries[i].rd == call.rd)
      overwrites = 1;
  if (lanes[a].size() != 0 || counts[b] != kinds.size() || lanes[b].size() != kinds.size() || !overwrites
      || lanes[m].closed != lone || !pending || lanes[b].entries[0].pc != target)
    fail($sformatf("cores %0d, %0d and %0d hold %0d, %0d and %0d entries, expected %0d, 0 and %0d from %08x with a write of ra",
                   m, a, b, lanes[m].size(), lanes[a].size(), lanes[b].size(), lone, kinds.size(), target));

  // Resync held until its bound
  if (hold_m)
    controls[m].ready_mode = READY_LOW;
  if (hold_b)
    controls[b].ready_mode = READY_LOW;
  if (release_b) begin
    wait_recovery_start();
    tick(24);
    controls[b].ready_mode = READY_ALWAYS;
  end
  watch_abort(taken, due, restart);
  for (int k = 0; k < 3; k++)
    controls[k].ready_mode = READY_ALWAYS;
  if (taken[a] != 1 || due[a] != 1)
    fail($sformatf("port %0d took %0d commands before the abort, expected only the write of ra", a, taken[a]));
  if ((!hold_b || release_b) && (due[b] != kinds.size() + 1 || taken[b] != due[b]))
    fail($sformatf("port %0d took %0d of %0d walk commands before the abort, expected a walk over its %0d records and the call",
                   b, taken[b], due[b], kinds.size()));
  if (hold_b && !release_b && taken[b] != 0)
    fail($sformatf("port %0d took %0d commands before the abort with ready low", b, taken[b]));
  if (hold_m && taken[m] >= due[m])
    fail($sformatf("port %0d took all its %0d commands before the abort with ready low", m, due[m]));

  // Full rollback to the call, with the call's old value in ra
  wait_recovery();
  expect_abort_totals(resyncs, rollbacks, aborts, m);
  expect_rollback_restart(call_pc);
  for (int k = 0; k < 3; k++) begin
    writes  = 0;
    written = 32'h0;
    foreach (lanes[k].seen[i])
      if (lanes[k].seen[i].op == 4'd1 && lanes[k].seen[i].addr == {27'h0, call.rd}) begin
        writes++;
        written = lanes[k].seen[i].data;
      end
    if (writes == 0 || written != call.old)
      fail($sformatf("port %0d wrote ra %0d times in the full rollback, last %08x, expected the call's old value %08x",
                     k, writes, written, call.old));
    if (machines[k].regs[call.rd] !== call.old || machines[k].pc !== call_pc)
      fail($sformatf("core %0d holds ra = %08x and restarts at %08x, expected %08x and the call at %08x", k,
                     machines[k].regs[call.rd], machines[k].pc, call.old, call_pc));
  end

  // Every core executes the call again and goes on at its target
  hold_valid(0);
  next_accepted(pcs);
  for (int k = 0; k < 3; k++)
    if (pcs[k][0] != call_pc || pcs[k][1] != target)
      fail($sformatf("core %0d retired %08x and then %08x after the restart, expected the call at %08x and its target %08x",
                     k, pcs[k][0], pcs[k][1], call_pc, target));
  hold_valid(1);
  tick(2);
  expect_registers("after the call ran again");
  hold_valid(0);
  expect_unanimous("the vote after the call ran again");
  case_name = "";
endtask

task automatic test_alone_abort();
  io_store_rate = 0;
  set_latencies(2, 0, 1);
  set_interval(16);
  wait_length(16);

  kept_alone_abort(0, KIND_ALU, 0);
  kept_alone_abort(2, KIND_STORE, 0);
  kept_alone_abort(1, KIND_ALU, 2);
  expect_totals(3, 3, "aborted resyncs after a kept R");

  lead_alone_abort(1, '{KIND_CALL}, 1, 0, 0);
  lead_alone_abort(2, '{KIND_ALU, KIND_STORE}, 0, 1, 0);
  lead_alone_abort(0, '{KIND_STORE, KIND_CALL}, 1, 1, 0);
  lead_alone_abort(2, '{KIND_ALU}, 1, 1, 1);
  expect_totals(7, 7, "aborted resyncs after a call, core b ahead");
  tick(100);
  checkpoint("aborted resyncs of a minority alone");
endtask

// ============================================================================
// Full rollback with two cores idle since the checkpoint
// ============================================================================

// Core k alone until the given number of its records is accepted, then
// every core pauses. A restart wait that the others never end runs out first.
task automatic alone_records(input int k, input int records);
  longint first;
  int     waited;
  first  = accepted_total[k];
  waited = 0;
  for (int j = 0; j < 3; j++)
    controls[j].hold_valid_low = j != k;
  while (accepted_total[k] < first + records) begin
    tick();
    waited++;
    if (waited > records + 40) begin
      fail($sformatf("core %0d had %0d of %0d records accepted alone", k, accepted_total[k] - first, records));
      break;
    end
  end
  hold_valid(1);
endtask

// Upset of the PC field of the next record of core k, which the core itself
// executes right
task automatic arm_pc_upset(input int k, input int pc_bit);
  controls[k].fault_field = FIELD_PC;
  controls[k].fault_bit   = pc_bit - 2;
  controls[k].fault_armed = 1;
endtask

// Set-PC of the full rollback on every port, named against the upset start
// PC that a vote of the cores' start PCs of C would elect
task automatic expect_idle_restart(input logic [31:0] restart_pc, input logic [31:0] upset_pc, input int m);
  for (int k = 0; k < 3; k++)
    if (lanes[k].seen.size() == 0 || lanes[k].seen[$].op != 4'd3)
      fail($sformatf("port %0d took no set-PC in the full rollback, expected one at %08x", k, restart_pc));
    else if (lanes[k].seen[$].addr == upset_pc)
      fail($sformatf("port %0d took set-PC %08x in the full rollback, the upset PC of core %0d's first record; expected %08x after the idle cores' newest record",
                     k, upset_pc, m, restart_pc));
    else if (lanes[k].seen[$].addr != restart_pc)
      fail($sformatf("port %0d took set-PC %08x in the full rollback, expected %08x after the idle cores' newest record",
                     k, lanes[k].seen[$].addr, restart_pc));
endtask

// R's result in every core, its successor as every core's first record, and
// later votes unanimous with the strike count back at zero
task automatic expect_after_idle_restart(input record_t agreed, input int m, input string label);
  logic [31:0] pcs [3][2];
  for (int k = 0; k < 3; k++)
    if (machines[k].regs[agreed.rd] !== agreed.result || machines[k].pc !== agreed.pc + 32'd4)
      fail($sformatf("core %0d holds x%0d = %08x and restarts at %08x, expected R's result %08x and %08x", k,
                     agreed.rd, machines[k].regs[agreed.rd], machines[k].pc, agreed.result, agreed.pc + 32'd4));
  hold_valid(0);
  next_accepted(pcs);
  for (int k = 0; k < 3; k++)
    if (pcs[k][0] != agreed.pc + 32'd4 || pcs[k][1] != pcs[0][1])
      fail($sformatf("core %0d retired %08x and then %08x after the restart, expected %08x first and the others' second %08x",
                     k, pcs[k][0], pcs[k][1], agreed.pc + 32'd4, pcs[0][1]));
  hold_valid(1);
  tick(2);
  expect_registers(label);
  hold_valid(0);
  expect_unanimous($sformatf("%s, first vote after the restart", label));
  expect_unanimous($sformatf("%s, second vote after the restart", label));
  apb_expect(REG_STRIKES, strikes_model, 32'hFFFF_FFFF, $sformatf("STRIKES %s", label));
  apb_expect(REG_STATUS, 32'(m) << 6, 32'h0000_00F8, $sformatf("STATUS %s", label));
endtask

// Case 1. The three cores retire an interval of 16 in lockstep that ends on
// R, a kept register write, and the vote is unanimous. Core m alone retires
// the next interval, and its first record shows R's PC + 4 with a high bit
// flipped. Port m keeps ready low from the resync's first command until the
// bound, so the resync is aborted and the full rollback follows with every
// ready high. Cores a and b are idle, so that rollback restarts every core
// after their newest record R, and never at the start PC that m showed.
task automatic abort_kept_upset(input int m, input int pc_bit);
  int          a;
  int          b;
  int          lone;
  int          resyncs;
  int          rollbacks;
  int          aborts;
  int          strikes_before;
  int          taken [3];
  int          due [3];
  logic [31:0] restart [3];
  logic [31:0] agreed_pc;
  logic [31:0] upset_pc;
  record_t     agreed;
  a         = (m + 1) % 3;
  b         = (m + 2) % 3;
  case_name = $sformatf("core %0d alone after a kept R with PC bit %0d of its first record upset, resync aborted on port %0d",
                        m, pc_bit, m);

  // Lockstep interval that ends on R
  hold_valid(0);
  wait_count(length_open - 1);
  patch_next(KIND_ALU);
  agreed_pc              = reference.pc;
  write_patch[agreed_pc] = 5'(11 + m);
  upset_pc               = (agreed_pc + 32'd4) ^ (32'h1 << pc_bit);
  resyncs                = resyncs_model;
  rollbacks              = rollbacks_model;
  aborts                 = aborts_model;
  strikes_before         = strikes_model;
  lone                   = length_open;
  tick();

  // Core m alone for a whole interval, its first PC upset
  controls[m].lagging = 1;
  controls[m].mark_diverged();
  arm_pc_upset(m, pc_bit);
  present_only(3'b001 << m, lone);
  agreed = history[position - 1].record;
  if (agreed.pc != agreed_pc || record_type(agreed) != 1 || record_dropped(agreed) || agreed.old == agreed.result)
    fail($sformatf("the lockstep interval ended on [%s], expected a kept register write at %08x that changes its register",
                   record_text(agreed), agreed_pc));
  if (strikes != 0 || lanes[a].size() != 0 || lanes[b].size() != 0 || lanes[m].closed != lone || !pending
      || lanes[m].entries[0].pc != upset_pc)
    fail($sformatf("cores %0d, %0d and %0d hold %0d, %0d and %0d entries since the checkpoint, the first of %0d at %08x, expected %0d from %08x, 0 and 0",
                   m, a, b, lanes[m].size(), lanes[a].size(), lanes[b].size(), m,
                   (lanes[m].size() != 0) ? lanes[m].entries[0].pc : 32'h0, lone, upset_pc));

  // Resync held on port m until its bound
  controls[m].ready_mode = READY_LOW;
  watch_abort(taken, due, restart);
  controls[m].ready_mode = READY_ALWAYS;
  if (taken[m] != 0 || restart[m] != 32'h0)
    fail($sformatf("port %0d took %0d commands with ready low", m, taken[m]));
  for (int k = 0; k < 3; k++)
    if (k != m && (taken[k] != 0 || due[k] != 0))
      fail($sformatf("majority port %0d took %0d commands before the abort and had %0d to take, expected none", k,
                     taken[k], due[k]));

  // Full rollback to R's successor
  wait_recovery();
  expect_abort_totals(resyncs, rollbacks, aborts, m);
  expect_idle_restart(agreed_pc + 32'd4, upset_pc, m);
  if (strikes != 1 || strikes_model != strikes_before + 1)
    fail($sformatf("strike count %0d after the abort with %0d strikes counted, expected 1 and %0d", strikes,
                   strikes_model - strikes_before, 1));
  apb_expect(REG_STRIKES, strikes_model, 32'hFFFF_FFFF, "STRIKES after the abort and the full rollback");
  apb_expect(REG_STATUS, 32'h0000_0210 | (32'(m) << 6), 32'h0000_02FA, "STATUS after the abort and the full rollback");
  expect_after_idle_restart(agreed, m, "after the rollback to R's successor");
  case_name = "";
endtask

task automatic test_abort_kept();
  io_store_rate = 0;
  set_latencies(2, 0, 1);
  set_interval(16);
  wait_length(16);

  abort_kept_upset(0, 30);
  abort_kept_upset(1, 27);
  abort_kept_upset(2, 22);
  expect_totals(3, 3, "aborted resyncs after a kept R, upset start PC");
  tick(100);
  checkpoint("aborted resyncs after a kept R, upset start PC");
endtask

// Case 2. The three cores retire an interval of 19 in lockstep with a result
// upset in one of core m's records, and the interval ends on R, a kept
// register write. The minority resync restarts at R's PC + 4 and leaves the
// strike count at 1. Core m alone then retires the next interval with a
// high bit of its first PC flipped, and the second strike gives a full
// rollback. Cores a and b are idle, so it restarts at R's PC + 4 again.
task automatic strike_alone_upset(input int m, input int pc_bit);
  int          a;
  int          b;
  int          lone;
  int          resyncs;
  int          rollbacks;
  int          aborts;
  int          strikes_before;
  logic [31:0] agreed_pc;
  logic [31:0] upset_pc;
  record_t     agreed;
  a         = (m + 1) % 3;
  b         = (m + 2) % 3;
  case_name = $sformatf("core %0d alone after its resync to a kept R, PC bit %0d of its first record upset", m,
                        pc_bit);

  // Lockstep interval with a result upset in core m, ending on R
  hold_valid(0);
  wait_count(6);
  inject(m, FIELD_RESULT, 5 + m);
  wait_count(length_open - 1);
  patch_next(KIND_ALU);
  agreed_pc              = reference.pc;
  write_patch[agreed_pc] = 5'(14 + m);
  upset_pc               = (agreed_pc + 32'd4) ^ (32'h1 << pc_bit);
  resyncs                = resyncs_model;
  rollbacks              = rollbacks_model;
  aborts                 = aborts_model;
  strikes_before         = strikes_model;
  lone                   = length_open;
  tick();
  hold_valid(1);

  // Minority resync to R's successor
  wait_recovery();
  agreed = history[position - 1].record;
  if (agreed.pc != agreed_pc || record_type(agreed) != 1 || record_dropped(agreed) || agreed.old == agreed.result)
    fail($sformatf("the lockstep interval ended on [%s], expected a kept register write at %08x that changes its register",
                   record_text(agreed), agreed_pc));
  if (resyncs_model != resyncs + 1 || rollbacks_model != rollbacks || last_minority != m || strikes != 1
      || strikes_model != strikes_before + 1)
    fail($sformatf("expected a minority resync of core %0d at strike 1 (%0d resyncs, %0d rollbacks, minority %0d, strike %0d)",
                   m, resyncs_model - resyncs, rollbacks_model - rollbacks, last_minority, strikes));
  if (setpc_address != agreed_pc + 32'd4)
    fail($sformatf("the resync of core %0d restarted at %08x, expected %08x after the kept R", m, setpc_address,
                   agreed_pc + 32'd4));
  apb_expect(REG_STATUS, 32'h0000_0010 | (32'(m) << 6), 32'h0000_02FA, "STATUS after the resync");

  // Core m alone for a whole interval, its first PC upset
  controls[m].lagging = 1;
  controls[m].mark_diverged();
  arm_pc_upset(m, pc_bit);
  alone_records(m, lone);
  if (lanes[a].size() != 0 || lanes[b].size() != 0 || lanes[m].closed != lone || !pending
      || lanes[m].entries[0].pc != upset_pc)
    fail($sformatf("cores %0d, %0d and %0d hold %0d, %0d and %0d entries since the checkpoint, the first of %0d at %08x, expected %0d from %08x, 0 and 0",
                   m, a, b, lanes[m].size(), lanes[a].size(), lanes[b].size(), m,
                   (lanes[m].size() != 0) ? lanes[m].entries[0].pc : 32'h0, lone, upset_pc));

  // Second strike, full rollback to R's successor
  wait_recovery();
  if (resyncs_model != resyncs + 1 || rollbacks_model != rollbacks + 1 || aborts_model != aborts)
    fail($sformatf("expected a resync and a full rollback without an abort (%0d resyncs, %0d rollbacks, %0d aborts)",
                   resyncs_model - resyncs, rollbacks_model - rollbacks, aborts_model - aborts));
  expect_idle_restart(agreed_pc + 32'd4, upset_pc, m);
  if (strikes != 2 || strikes_model != strikes_before + 2)
    fail($sformatf("strike count %0d after the second vote with %0d strikes counted, expected 2 and %0d", strikes,
                   strikes_model - strikes_before, 2));
  apb_expect(REG_STRIKES, strikes_model, 32'hFFFF_FFFF, "STRIKES after the second strike");
  apb_expect(REG_STATUS, 32'h0000_0020 | (32'(m) << 6), 32'h0000_02FA, "STATUS after the second strike");
  expect_after_idle_restart(agreed, m, "after the second strike");
  case_name = "";
endtask

task automatic test_strike_alone();
  io_store_rate = 0;
  set_latencies(1, 2, 0);
  set_interval(19);
  wait_length(19);

  strike_alone_upset(0, 29);
  strike_alone_upset(2, 25);
  strike_alone_upset(1, 18);
  expect_totals(3, 3, "second strikes after a minority alone, upset start PC");
  tick(100);
  checkpoint("second strikes after a minority alone, upset start PC");
endtask

// ============================================================================
// Start PC votes of cores with no record in C
// ============================================================================

// Set-PC of a full rollback on every port, named against the start PC that
// only an upset record gives
task automatic expect_rollback_setpc(input logic [31:0] restart_pc, input logic [31:0] upset_pc, input int u,
                                     input string source);
  for (int k = 0; k < 3; k++)
    if (lanes[k].seen.size() == 0 || lanes[k].seen[$].op != 4'd3)
      fail($sformatf("port %0d took no set-PC in the full rollback, expected one at %08x, %s", k, restart_pc,
                     source));
    else if (lanes[k].seen[$].addr == upset_pc)
      fail($sformatf("port %0d took set-PC %08x in the full rollback, the upset PC of core %0d's first record; expected %08x, %s",
                     k, upset_pc, u, restart_pc, source));
    else if (lanes[k].seen[$].addr != restart_pc)
      fail($sformatf("port %0d took set-PC %08x in the full rollback, expected %08x, %s", k,
                     lanes[k].seen[$].addr, restart_pc, source));
endtask

// Every core at the restart PC with the reference's registers and memory,
// the same first two records from each, later votes unanimous and the
// strike count back at zero
task automatic expect_after_restart(input logic [31:0] restart_pc, input string label);
  logic [31:0] pcs [3][2];
  for (int k = 0; k < 3; k++)
    if (machines[k].pc !== restart_pc)
      fail($sformatf("core %0d restarts at %08x, expected %08x", k, machines[k].pc, restart_pc));
  hold_valid(0);
  next_accepted(pcs);
  for (int k = 0; k < 3; k++)
    if (pcs[k][0] != restart_pc || pcs[k][1] != pcs[0][1])
      fail($sformatf("core %0d retired %08x and then %08x after the restart, expected %08x first and the others' second %08x",
                     k, pcs[k][0], pcs[k][1], restart_pc, pcs[0][1]));
  hold_valid(1);
  tick(2);
  expect_registers(label);
  hold_valid(0);
  expect_unanimous($sformatf("%s, first vote after the restart", label));
  expect_unanimous($sformatf("%s, second vote after the restart", label));
  apb_expect(REG_STRIKES, strikes_model, 32'hFFFF_FFFF, $sformatf("STRIKES %s", label));
  apb_expect(REG_STATUS, {22'h0, 2'b00, 2'(last_minority), 2'(strikes), 4'h0},
             minority_known ? 32'h0000_00F8 : 32'h0000_0038, $sformatf("STATUS %s", label));
endtask

// STATUS after a recovery, from the model's strikes, abort and minority
task automatic expect_status(input string label);
  apb_expect(REG_STATUS, {22'h0, last_aborted, 1'b0, 2'(last_minority), 2'(strikes), 4'h0},
             minority_known ? 32'h0000_02FA : 32'h0000_023A, label);
endtask

// DR-49. The three cores retire an interval in lockstep with a result upset
// in core m's records, and it ends on R, a store. The minority resync
// restarts at R's PC + 4 and leaves the strike count at 1. Core m alone then
// retires the next interval with a high bit of its first PC flipped, while
// cores a and b present nothing, as in a long divide. In cycle gap + 1 of
// the vote cores a and b retire the divide, their first record, into the
// open interval, and the second strike gives a full rollback. Their C is
// empty and their O starts at R's PC + 4, which they vote, so every core
// restarts there and never at the upset PC.
task automatic open_start_upset(input int m, input int pc_bit, input int gap);
  int          a;
  int          b;
  int          lone;
  int          resyncs;
  int          rollbacks;
  int          aborts;
  int          strikes_before;
  longint      accepted [3];
  logic [31:0] agreed_pc;
  logic [31:0] upset_pc;
  record_t     agreed;
  record_t     divide;
  a         = (m + 1) % 3;
  b         = (m + 2) % 3;
  case_name = $sformatf("DR-49, core %0d alone after its resync to a store R, PC bit %0d of its first record upset, cores %0d and %0d open O in cycle %0d",
                        m, pc_bit, a, b, gap + 1);

  // Lockstep interval with a result upset in core m, ending on R. The
  // divide after R writes a register, so the rollback undoes it on a and b.
  hold_valid(0);
  wait_count(6);
  inject(m, FIELD_RESULT, 5 + m);
  wait_count(length_open - 1);
  patch_next(KIND_STORE);
  agreed_pc = reference.pc;
  if (code_index(agreed_pc) + 1 < CODE_WORDS - 1) begin
    patch[agreed_pc + 32'd4]       = KIND_ALU;
    write_patch[agreed_pc + 32'd4] = 5'(17 + m);
  end
  upset_pc       = (agreed_pc + 32'd4) ^ (32'h1 << pc_bit);
  resyncs        = resyncs_model;
  rollbacks      = rollbacks_model;
  aborts         = aborts_model;
  strikes_before = strikes_model;
  lone           = length_open;
  tick();
  hold_valid(1);

  // Minority resync to R's successor
  wait_recovery();
  agreed = history[position - 1].record;
  if (agreed.pc != agreed_pc || record_type(agreed) != 2)
    fail($sformatf("the lockstep interval ended on [%s], expected a store at %08x", record_text(agreed), agreed_pc));
  if (resyncs_model != resyncs + 1 || rollbacks_model != rollbacks || last_minority != m || strikes != 1
      || strikes_model != strikes_before + 1)
    fail($sformatf("expected a minority resync of core %0d at strike 1 (%0d resyncs, %0d rollbacks, minority %0d, strike %0d)",
                   m, resyncs_model - resyncs, rollbacks_model - rollbacks, last_minority, strikes));
  if (setpc_address != agreed_pc + 32'd4)
    fail($sformatf("the resync of core %0d restarted at %08x, expected %08x after the store R", m, setpc_address,
                   agreed_pc + 32'd4));

  // Core m alone for a whole interval, its first PC upset
  controls[m].lagging = 1;
  controls[m].mark_diverged();
  arm_pc_upset(m, pc_bit);
  alone_records(m, lone);
  if (lanes[a].size() != 0 || lanes[b].size() != 0 || lanes[m].closed != lone || !pending
      || lanes[m].entries[0].pc != upset_pc)
    fail($sformatf("cores %0d, %0d and %0d hold %0d, %0d and %0d entries since the checkpoint, the first of %0d at %08x, expected %0d from %08x, 0 and 0",
                   m, a, b, lanes[m].size(), lanes[a].size(), lanes[b].size(), m,
                   (lanes[m].size() != 0) ? lanes[m].entries[0].pc : 32'h0, lone, upset_pc));

  // Cores a and b retire the divide into O before the decision
  tick(gap);
  for (int k = 0; k < 3; k++)
    accepted[k] = accepted_total[k];
  controls[a].hold_valid_low = 0;
  controls[b].hold_valid_low = 0;
  tick();
  hold_valid(1);
  if (accepted_total[a] != accepted[a] + 1 || accepted_total[b] != accepted[b] + 1
      || accepted_total[m] != accepted[m] || cycle - 1 != close_cycle + gap + 1 || recovery_active
      || lanes[a].size() != 1 || lanes[a].closed != 0 || lanes[b].size() != 1 || lanes[b].closed != 0)
    fail($sformatf("cores %0d and %0d retired %0d and %0d records in cycle %0d of the vote, expected one each in cycle %0d with C empty",
                   a, b, accepted_total[a] - accepted[a], accepted_total[b] - accepted[b], cycle - 1 - close_cycle,
                   gap + 1));
  divide = lanes[a].newest();
  if (divide.pc != agreed_pc + 32'd4)
    fail($sformatf("cores %0d and %0d opened O at %08x, expected R's successor %08x", a, b, divide.pc,
                   agreed_pc + 32'd4));

  // Second strike, full rollback to the start PC of their O
  wait_recovery();
  if (resyncs_model != resyncs + 1 || rollbacks_model != rollbacks + 1 || aborts_model != aborts)
    fail($sformatf("expected a resync and a full rollback without an abort (%0d resyncs, %0d rollbacks, %0d aborts)",
                   resyncs_model - resyncs, rollbacks_model - rollbacks, aborts_model - aborts));
  expect_rollback_setpc(agreed_pc + 32'd4, upset_pc, m,
                        $sformatf("the start PC of O of cores %0d and %0d", a, b));
  if (strikes != 2 || strikes_model != strikes_before + 2)
    fail($sformatf("strike count %0d after the second vote with %0d strikes counted, expected 2 and 2", strikes,
                   strikes_model - strikes_before));
  apb_expect(REG_STRIKES, strikes_model, 32'hFFFF_FFFF, "STRIKES after the second strike");
  expect_status("STATUS after the second strike");
  for (int k = 0; k < 3; k++) begin
    if (machines[k].memory[memory_word(agreed.st_addr)] !== reference.memory[memory_word(agreed.st_addr)])
      fail($sformatf("core %0d holds %08x at R's address %08x, expected the agreed %08x", k,
                     machines[k].memory[memory_word(agreed.st_addr)], agreed.st_addr,
                     reference.memory[memory_word(agreed.st_addr)]));
    if (record_type(divide) == 1 && machines[k].regs[divide.rd] !== divide.old)
      fail($sformatf("core %0d holds x%0d = %08x, expected %08x from before the divide", k, divide.rd,
                     machines[k].regs[divide.rd], divide.old));
  end
  expect_after_restart(agreed_pc + 32'd4, "after the rollback to the start of O");
  case_name = "";
endtask

task automatic test_open_start();
  io_store_rate = 0;
  set_latencies(0, 2, 1);
  set_interval(16);
  wait_length(16);

  open_start_upset(0, 28, 0);
  open_start_upset(1, 24, 1);
  open_start_upset(2, 30, 2);
  expect_totals(3, 3, "second strikes with the agreeing cores in O only, upset start PC");
  tick(100);
  checkpoint("second strikes with the agreeing cores in O only, upset start PC");
endtask

// The three cores retire an interval in lockstep that ends on a jump that
// writes its link register, and the vote is unanimous. Core m alone then
// retires the next interval from the jump's target with a high bit of its
// first PC flipped, while the two others idle. The resync of core m drops
// the jump, its reference's newest record below the checkpoint, and port m
// holds ready low until the bound. The full rollback after the abort finds
// two idle cores whose newest record is the jump, so every core restarts at
// the jump with the link register's old value from the register vote.
task automatic jump_redo_upset(input int m, input int pc_bit);
  int          a;
  int          b;
  int          lone;
  int          resyncs;
  int          rollbacks;
  int          aborts;
  int          writes;
  logic [31:0] jump_pc;
  logic [31:0] target;
  logic [31:0] written;
  logic [31:0] upset_pc;
  logic [31:0] pcs [3][2];
  record_t     jump;
  a         = (m + 1) % 3;
  b         = (m + 2) % 3;
  case_name = $sformatf("core %0d alone after an agreed jump with PC bit %0d of its first record upset, resync aborted on port %0d",
                        m, pc_bit, m);

  // Lockstep interval that ends on the jump
  hold_valid(0);
  wait_count(length_open - 1);
  patch_next(KIND_JUMP);
  jump_pc              = reference.pc;
  write_patch[jump_pc] = 5'(6 + 3 * m);
  resyncs              = resyncs_model;
  rollbacks            = rollbacks_model;
  aborts               = aborts_model;
  lone                 = length_open;
  tick();
  jump     = history[position - 1].record;
  target   = reference.pc;
  upset_pc = target ^ (32'h1 << pc_bit);

  // Core m alone for a whole interval from the target
  controls[m].lagging = 1;
  controls[m].mark_diverged();
  arm_pc_upset(m, pc_bit);
  present_only(3'b001 << m, lone);
  if (jump.pc != jump_pc || record_type(jump) != 1 || jump.result != jump_pc + 32'd4 || target == jump_pc + 32'd4
      || jump.old == jump.result)
    fail($sformatf("the lockstep interval ended on [%s] with the next PC %08x, expected a taken jump at %08x that changes its link register",
                   record_text(jump), target, jump_pc));
  if (strikes != 0 || lanes[a].size() != 0 || lanes[b].size() != 0 || lanes[m].closed != lone || !pending
      || lanes[m].entries[0].pc != upset_pc)
    fail($sformatf("cores %0d, %0d and %0d hold %0d, %0d and %0d entries since the checkpoint, the first of %0d at %08x, expected %0d from %08x, 0 and 0",
                   m, a, b, lanes[m].size(), lanes[a].size(), lanes[b].size(), m,
                   (lanes[m].size() != 0) ? lanes[m].entries[0].pc : 32'h0, lone, upset_pc));

  // Resync held on port m until its bound, then the full rollback
  controls[m].ready_mode = READY_LOW;
  wait_abort();
  controls[m].ready_mode = READY_ALWAYS;
  wait_recovery();
  expect_abort_totals(resyncs, rollbacks, aborts, m);
  expect_rollback_setpc(jump_pc, upset_pc, m, "the jump, executed again");
  if (strikes != 1)
    fail($sformatf("strike count %0d after the abort and the full rollback, expected 1", strikes));
  apb_expect(REG_STRIKES, strikes_model, 32'hFFFF_FFFF, "STRIKES after the abort and the full rollback");
  expect_status("STATUS after the abort and the full rollback");

  // The link register's old value on every port and in every core
  for (int k = 0; k < 3; k++) begin
    writes  = 0;
    written = 32'h0;
    foreach (lanes[k].seen[i])
      if (lanes[k].seen[i].op == 4'd1 && lanes[k].seen[i].addr == {27'h0, jump.rd}) begin
        writes++;
        written = lanes[k].seen[i].data;
      end
    if (writes == 0 || written != jump.old)
      fail($sformatf("port %0d wrote x%0d %0d times in the full rollback, last %08x, expected the jump's old value %08x",
                     k, jump.rd, writes, written, jump.old));
    if (machines[k].regs[jump.rd] !== jump.old || machines[k].pc !== jump_pc)
      fail($sformatf("core %0d holds x%0d = %08x and restarts at %08x, expected %08x and the jump at %08x", k,
                     jump.rd, machines[k].regs[jump.rd], machines[k].pc, jump.old, jump_pc));
  end

  // Every core executes the jump again and goes on at its target
  hold_valid(0);
  next_accepted(pcs);
  for (int k = 0; k < 3; k++)
    if (pcs[k][0] != jump_pc || pcs[k][1] != target)
      fail($sformatf("core %0d retired %08x and then %08x after the restart, expected the jump at %08x and its target %08x",
                     k, pcs[k][0], pcs[k][1], jump_pc, target));
  hold_valid(1);
  tick(2);
  expect_registers("after the jump ran again");
  hold_valid(0);
  expect_unanimous("first vote after the jump ran again");
  expect_unanimous("second vote after the jump ran again");
  apb_expect(REG_STRIKES, strikes_model, 32'hFFFF_FFFF, "STRIKES after the jump ran again");
  case_name = "";
endtask

// The three cores retire an interval in lockstep that ends on a jump that
// writes its link register, and the vote is unanimous. Result upsets in
// cores m and a then split the next vote three ways, and the full rollback
// restarts at the jump's target, which every core then holds as its newest
// record, a sequential restart point. Core m alone retires the next
// interval from there with a high bit of its first PC flipped while the two
// others idle. The second strike finds two idle cores that stand after the
// restart point, so every core restarts at the jump's target again. The jump
// is agreed, so it is not executed again and its link register keeps the
// jump's result.
task automatic jump_rollback_upset(input int m, input int pc_bit);
  int          a;
  int          b;
  int          lone;
  int          resyncs;
  int          rollbacks;
  int          strikes_before;
  logic [31:0] jump_pc;
  logic [31:0] target;
  logic [31:0] upset_pc;
  record_t     jump;
  a         = (m + 1) % 3;
  b         = (m + 2) % 3;
  case_name = $sformatf("core %0d alone after a split rolled back to a jump's target, PC bit %0d of its first record upset",
                        m, pc_bit);

  // Lockstep interval that ends on the jump
  hold_valid(0);
  wait_count(length_open - 1);
  patch_next(KIND_JUMP);
  jump_pc              = reference.pc;
  write_patch[jump_pc] = 5'(7 + 3 * m);
  resyncs              = resyncs_model;
  rollbacks            = rollbacks_model;
  strikes_before       = strikes_model;
  lone                 = length_open;
  tick();
  jump     = history[position - 1].record;
  target   = reference.pc;
  upset_pc = target ^ (32'h1 << pc_bit);
  if (jump.pc != jump_pc || record_type(jump) != 1 || jump.result != jump_pc + 32'd4 || target == jump_pc + 32'd4
      || jump.old == jump.result)
    fail($sformatf("the lockstep interval ended on [%s] with the next PC %08x, expected a taken jump at %08x that changes its link register",
                   record_text(jump), target, jump_pc));

  // Three-way split on the next interval, rolled back to the target
  inject(m, FIELD_RESULT, 3 + m);
  inject(a, FIELD_RESULT, 11 + m);
  wait_count(length_open - 1);
  tick();
  hold_valid(1);
  wait_recovery();
  if (rollbacks_model != rollbacks + 1 || resyncs_model != resyncs || strikes != 1)
    fail($sformatf("expected a full rollback at strike 1 after the split (%0d rollbacks, %0d resyncs, strike %0d)",
                   rollbacks_model - rollbacks, resyncs_model - resyncs, strikes));
  expect_rollback_setpc(target, upset_pc, m, "the jump's target after the split");

  // Core m alone for a whole interval from the target, its first PC upset
  controls[m].lagging = 1;
  controls[m].mark_diverged();
  arm_pc_upset(m, pc_bit);
  alone_records(m, lone);
  if (lanes[a].size() != 0 || lanes[b].size() != 0 || lanes[m].closed != lone || !pending
      || lanes[m].entries[0].pc != upset_pc || lanes[a].last.pc != target - 32'd4 || !lanes[a].last_sequential)
    fail($sformatf("cores %0d, %0d and %0d hold %0d, %0d and %0d entries since the checkpoint, the first of %0d at %08x, and core %0d's newest is at %08x; expected %0d from %08x, 0 and 0, and the restart point %08x",
                   m, a, b, lanes[m].size(), lanes[a].size(), lanes[b].size(), m,
                   (lanes[m].size() != 0) ? lanes[m].entries[0].pc : 32'h0, a, lanes[a].last.pc, lone, upset_pc,
                   target - 32'd4));

  // Second strike, full rollback to the target once more
  wait_recovery();
  if (rollbacks_model != rollbacks + 2 || resyncs_model != resyncs)
    fail($sformatf("expected a second full rollback (%0d rollbacks, %0d resyncs)", rollbacks_model - rollbacks,
                   resyncs_model - resyncs));
  expect_rollback_setpc(target, upset_pc, m, "after the idle cores' restart point, the jump's target");
  if (strikes != 2 || strikes_model != strikes_before + 2)
    fail($sformatf("strike count %0d after the second vote with %0d strikes counted, expected 2 and 2", strikes,
                   strikes_model - strikes_before));
  apb_expect(REG_STRIKES, strikes_model, 32'hFFFF_FFFF, "STRIKES after the second strike");
  expect_status("STATUS after the second strike");
  for (int k = 0; k < 3; k++)
    if (machines[k].regs[jump.rd] !== jump.result)
      fail($sformatf("core %0d holds x%0d = %08x, expected the agreed jump's link %08x", k, jump.rd,
                     machines[k].regs[jump.rd], jump.result));
  expect_after_restart(target, "after the rollback to the jump's target");
  case_name = "";
endtask

task automatic test_idle_jump();
  io_store_rate = 0;
  set_latencies(1, 0, 2);
  set_interval(16);
  wait_length(16);

  jump_redo_upset(0, 29);
  jump_redo_upset(2, 26);
  expect_totals(2, 2, "aborted resyncs after an agreed jump, upset start PC");
  jump_rollback_upset(1, 27);
  jump_rollback_upset(0, 23);
  expect_totals(2, 6, "second strikes after a split rolled back to a jump's target, upset start PC");
  tick(100);
  checkpoint("idle cores whose newest record is a jump or follows one");
endtask

// Core i idles through an interval that cores u = i + 1 and h = i + 2
// retire, and u shows a high bit flipped in its first PC, so the vote is a
// three-way split, or a second strike after a minority resync of core h.
// The record below the checkpoint is a kept register write, so core i votes
// its successor, C's right start PC, which h votes too. Core u is next to i
// in rotation, so a vote that gives i u's start PC restarts at the upset.
task automatic idle_split_upset(input int i, input int pc_bit, input bit after_resync);
  int          u;
  int          h;
  int          resyncs;
  int          rollbacks;
  int          strikes_before;
  logic [31:0] newest_pc;
  logic [31:0] upset_pc;
  record_t     newest;
  u         = (i + 1) % 3;
  h         = (i + 2) % 3;
  case_name = $sformatf("core %0d idle for an interval that cores %0d and %0d split, PC bit %0d of core %0d's first record upset",
                        i, u, h, pc_bit, u);
  if (after_resync)
    case_name = {case_name, $sformatf(", after a resync of core %0d", h)};

  // Interval that ends on a kept register write, with a result upset in
  // core h when a resync comes first
  hold_valid(0);
  if (after_resync) begin
    wait_count(4);
    inject(h, FIELD_RESULT, 9 + i);
  end
  wait_count(length_open - 1);
  patch_next(KIND_ALU);
  newest_pc              = reference.pc;
  write_patch[newest_pc] = 5'(20 + i);
  upset_pc               = (newest_pc + 32'd4) ^ (32'h1 << pc_bit);
  resyncs                = resyncs_model;
  rollbacks              = rollbacks_model;
  strikes_before         = strikes_model;
  tick();
  newest = history[position - 1].record;
  if (newest.pc != newest_pc || record_type(newest) != 1 || record_dropped(newest) || newest.old == newest.result)
    fail($sformatf("the interval ended on [%s], expected a kept register write at %08x that changes its register",
                   record_text(newest), newest_pc));
  if (after_resync) begin
    hold_valid(1);
    wait_recovery();
    if (resyncs_model != resyncs + 1 || last_minority != h || strikes != 1 || setpc_address != newest_pc + 32'd4)
      fail($sformatf("expected a resync of core %0d to %08x at strike 1 (%0d resyncs, minority %0d, strike %0d, restart %08x)",
                     h, newest_pc + 32'd4, resyncs_model - resyncs, last_minority, strikes, setpc_address));
    hold_valid(0);
  end

  // Core i idle, core u's first PC upset
  controls[i].silent = 1;
  arm_pc_upset(u, pc_bit);
  wait_recovery_start();
  hold_valid(1);
  controls[i].silent = 0;
  if (recovery_kind != KIND_ROLLBACK || lanes[i].size() != 0 || lanes[u].closed != length_open
      || lanes[h].closed != length_open || lanes[u].entries[0].pc != upset_pc
      || lanes[h].entries[0].pc != newest_pc + 32'd4 || lanes[i].last.pc != newest_pc || !lanes[i].last_sequential)
    fail($sformatf("expected a full rollback with core %0d idle after %08x and %0d records of cores %0d and %0d from %08x and %08x (kind %0d, %0d, %0d and %0d entries, newest of %0d at %08x)",
                   i, newest_pc, length_open, u, h, upset_pc, newest_pc + 32'd4, recovery_kind, lanes[i].size(),
                   lanes[u].closed, lanes[h].closed, i, lanes[i].last.pc));
  wait_recovery();
  if (rollbacks_model != rollbacks + 1 || resyncs_model != resyncs + int'(after_resync)
      || strikes != 1 + int'(after_resync) || strikes_model != strikes_before + 1 + int'(after_resync))
    fail($sformatf("expected %0d resyncs and a full rollback at strike %0d (%0d resyncs, %0d rollbacks, strike %0d)",
                   int'(after_resync), 1 + int'(after_resync), resyncs_model - resyncs, rollbacks_model - rollbacks,
                   strikes));
  expect_rollback_setpc(newest_pc + 32'd4, upset_pc, u, $sformatf("core %0d's newest PC + 4", i));
  apb_expect(REG_STRIKES, strikes_model, 32'hFFFF_FFFF, "STRIKES after the split");
  expect_status("STATUS after the split");
  for (int k = 0; k < 3; k++)
    if (machines[k].regs[newest.rd] !== newest.result)
      fail($sformatf("core %0d holds x%0d = %08x, expected the agreed result %08x of the record at %08x", k,
                     newest.rd, machines[k].regs[newest.rd], newest.result, newest_pc));
  expect_after_restart(newest_pc + 32'd4, "after the rollback to the idle core's successor");
  case_name = "";
endtask

// The three cores retire an interval in lockstep that ends on a jump, and
// the vote is unanimous. Core m alone then retires the next interval from
// the jump's target with a high bit of its first PC flipped. In cycle gap + 1
// of the vote core a retires the record at the target, a kept register
// write, into O, and core b stays idle with the jump as its newest record.
// The resync of core m keeps a's record as R, and port m holds ready low
// until the bound. In the full rollback after the abort, core b takes its
// start PC vote from a, the next core in rotation that holds records in O
// alone, before m's start PC of C, so every core restarts at the target.
task automatic jump_open_upset(input int m, input int pc_bit, input int gap);
  int          a;
  int          b;
  int          lone;
  int          resyncs;
  int          rollbacks;
  int          aborts;
  int          strikes_before;
  int          taken [3];
  int          due [3];
  longint      accepted [3];
  logic [31:0] restart [3];
  logic [31:0] hash;
  logic [31:0] jump_pc;
  logic [31:0] target;
  logic [31:0] upset_pc;
  record_t     jump;
  record_t     first;
  a         = (m + 1) % 3;
  b         = (m + 2) % 3;
  case_name = $sformatf("core %0d alone after an agreed jump with PC bit %0d of its first record upset, core %0d in O from cycle %0d of the vote, core %0d idle, resync aborted on port %0d",
                        m, pc_bit, a, gap + 1, b, m);

  // Lockstep interval that ends on the jump, a register write at its target
  hold_valid(0);
  wait_count(length_open - 1);
  patch_next(KIND_JUMP);
  jump_pc              = reference.pc;
  hash                 = operand_hash(jump_pc);
  target               = code_target(jump_pc, 32'd2 + 32'(hash[25:22]));
  write_patch[jump_pc] = 5'(8 + 3 * m);
  patch[target]        = KIND_ALU;
  write_patch[target]  = 5'(23 + m);
  upset_pc             = target ^ (32'h1 << pc_bit);
  resyncs              = resyncs_model;
  rollbacks            = rollbacks_model;
  aborts               = aborts_model;
  strikes_before       = strikes_model;
  lone                 = length_open;
  tick();
  jump = history[position - 1].record;
  if (jump.pc != jump_pc || record_type(jump) != 1 || jump.result != jump_pc + 32'd4 || reference.pc != target
      || target == jump_pc + 32'd4)
    fail($sformatf("the lockstep interval ended on [%s] with the next PC %08x, expected a taken jump at %08x to %08x",
                   record_text(jump), reference.pc, jump_pc, target));

  // Core m alone for a whole interval from the target, its first PC upset
  controls[m].lagging = 1;
  controls[m].mark_diverged();
  arm_pc_upset(m, pc_bit);
  alone_records(m, lone);
  if (strikes != 0 || lanes[a].size() != 0 || lanes[b].size() != 0 || lanes[m].closed != lone || !pending
      || lanes[m].entries[0].pc != upset_pc)
    fail($sformatf("cores %0d, %0d and %0d hold %0d, %0d and %0d entries since the checkpoint, the first of %0d at %08x, expected %0d from %08x, 0 and 0",
                   m, a, b, lanes[m].size(), lanes[a].size(), lanes[b].size(), m,
                   (lanes[m].size() != 0) ? lanes[m].entries[0].pc : 32'h0, lone, upset_pc));

  // Core a retires the target into O before the decision, core b stays idle
  tick(gap);
  for (int k = 0; k < 3; k++)
    accepted[k] = accepted_total[k];
  controls[b].silent         = 1;
  controls[a].hold_valid_low = 0;
  tick();
  hold_valid(1);
  controls[b].silent = 0;
  if (accepted_total[a] != accepted[a] + 1 || accepted_total[b] != accepted[b] || accepted_total[m] != accepted[m]
      || cycle - 1 != close_cycle + gap + 1 || recovery_active || lanes[a].size() != 1 || lanes[a].closed != 0
      || lanes[b].size() != 0)
    fail($sformatf("cores %0d and %0d retired %0d and %0d records in cycle %0d of the vote, expected one and none in cycle %0d",
                   a, b, accepted_total[a] - accepted[a], accepted_total[b] - accepted[b], cycle - 1 - close_cycle,
                   gap + 1));
  first = lanes[a].newest();
  if (first.pc != target || record_type(first) != 1 || record_dropped(first) || first.old == first.result)
    fail($sformatf("core %0d opened O with [%s], expected a kept register write at the target %08x that changes its register",
                   a, record_text(first), target));

  // Resync that keeps a's record as R, held on port m until its bound
  controls[m].ready_mode = READY_LOW;
  watch_abort(taken, due, restart);
  controls[m].ready_mode = READY_ALWAYS;
  if (taken[m] != 0 || restart[m] != 32'h0)
    fail($sformatf("port %0d took %0d commands with ready low", m, taken[m]));
  for (int k = 0; k < 3; k++)
    if (k != m && restart[k] != 32'h0 && restart[k] != target + 32'd4)
      fail($sformatf("port %0d took the resync's set-PC at %08x, expected %08x after the kept R", k, restart[k],
                     target + 32'd4));

  // Full rollback to the start PC of a's O
  wait_recovery();
  expect_abort_totals(resyncs, rollbacks, aborts, m);
  expect_rollback_setpc(target, upset_pc, m, $sformatf("the start PC of O of core %0d, which core %0d votes", a, b));
  if (strikes != 1 || strikes_model != strikes_before + 1)
    fail($sformatf("strike count %0d after the abort with %0d strikes counted, expected 1 and 1", strikes,
                   strikes_model - strikes_before));
  apb_expect(REG_STRIKES, strikes_model, 32'hFFFF_FFFF, "STRIKES after the abort and the full rollback");
  expect_status("STATUS after the abort and the full rollback");
  for (int k = 0; k < 3; k++) begin
    if (machines[k].regs[jump.rd] !== jump.result)
      fail($sformatf("core %0d holds x%0d = %08x, expected the agreed jump's link %08x", k, jump.rd,
                     machines[k].regs[jump.rd], jump.result));
    if (machines[k].regs[first.rd] !== first.old)
      fail($sformatf("core %0d holds x%0d = %08x, expected %08x from before the record at the target", k, first.rd,
                     machines[k].regs[first.rd], first.old));
  end
  expect_after_restart(target, "after the rollback to the jump's target");
  case_name = "";
endtask

task automatic test_idle_vote();
  io_store_rate = 0;
  set_latencies(2, 1, 0);
  set_interval(16);
  wait_length(16);

  idle_split_upset(0, 27, 0);
  idle_split_upset(1, 30, 0);
  idle_split_upset(2, 25, 0);
  expect_totals(0, 3, "one idle core in a three-way split, upset start PC next in rotation");
  idle_split_upset(1, 22, 1);
  expect_totals(1, 4, "one idle core in a second strike, upset start PC next in rotation");
  jump_open_upset(0, 28, 0);
  jump_open_upset(1, 24, 1);
  jump_open_upset(2, 30, 2);
  expect_totals(4, 7, "aborted resyncs after an agreed jump with one agreeing core in O, upset start PC");
  tick(100);
  checkpoint("idle cores voting their successor or a core in O");
endtask

// ============================================================================
// Failed votes after an aborted resync
// ============================================================================

// PCs of the first two records of every core, which must start at the reset
// PC together
task automatic expect_reset_pc_start(input string label);
  logic [31:0] pcs [3][2];
  next_accepted(pcs);
  for (int k = 0; k < 3; k++)
    if (pcs[k][0] != RESET_PC || pcs[k][1] != pcs[0][1])
      fail($sformatf("%s: core %0d retired %08x and then %08x, expected the reset PC %08x and then the others' %08x",
                     label, k, pcs[k][0], pcs[k][1], RESET_PC, pcs[0][1]));
endtask

// After rst_n and a length of 16 the three cores retire from the reset PC,
// and core 0 shows one upset result. Port 0 keeps ready low from the first
// command of the resync until its bound, and the full rollback that follows
// the abort runs with every ready high. An abort is no failed vote, so the
// strike count stays at 1. The cores retire from the reset PC again, and a
// second upset result of core 0 fails the second vote before any agreement,
// which gives a full rollback at strike 2 and no reset request. With third,
// a third upset of core 0 fails the next vote and raises reset_req at
// strike 3. Otherwise the next vote agrees and clears the strike count,
// while the STRIKES counter keeps its two failed votes.
task automatic abort_then_strikes(input bit third);
  int          resyncs;
  int          rollbacks;
  int          aborts;
  int          taken [3];
  int          due [3];
  logic [31:0] restart [3];
  case_name = third ? "resync aborted on port 0, then a second and a third failed vote"
                    : "resync aborted on port 0, then a second failed vote and an agreed one";

  // rst_n with every core paused, then a length of 16
  wait_quiet();
  hold_valid(1);
  tick(4);
  pulse_rst_n(8);
  tick(20);
  apb_write(REG_INTERVAL, 32'd16);
  tick();
  for (int k = 0; k < 3; k++)
    if (machines[k].pc != RESET_PC)
      fail($sformatf("core %0d stands at %08x after rst_n, expected the reset PC %08x", k, machines[k].pc,
                     RESET_PC));
  resyncs   = resyncs_model;
  rollbacks = rollbacks_model;
  aborts    = aborts_model;

  // First failed vote, a minority resync of core 0 held on port 0
  hold_valid(0);
  expect_reset_pc_start("first interval after rst_n");
  wait_count(5);
  inject(0, FIELD_RESULT, 4);
  controls[0].ready_mode = READY_LOW;
  watch_abort(taken, due, restart);
  hold_valid(1);
  controls[0].ready_mode = READY_ALWAYS;
  if (taken[0] != 0 || restart[0] != 32'h0 || due[0] == 0)
    fail($sformatf("port 0 took %0d of its %0d commands with ready low", taken[0], due[0]));
  if (last_minority != 0 || resyncs_model != resyncs + 1)
    fail($sformatf("expected a resync of core 0 on the first failed vote (%0d resyncs, minority %0d)",
                   resyncs_model - resyncs, last_minority));

  // Full rollback after the abort, at strike 1
  wait_recovery();
  expect_abort_totals(resyncs, rollbacks, aborts, 0);
  expect_rollback_restart(RESET_PC);
  if (reset_req || reset_expected)
    fail("reset_req raised by the abort of a minority resync");
  if (strikes != 1 || strikes_model != 1)
    fail($sformatf("strike count %0d with %0d strikes counted after the abort and the full rollback, expected 1 and 1",
                   strikes, strikes_model));
  apb_expect(REG_STRIKES, 32'd1, 32'hFFFF_FFFF, "STRIKES after the abort and the full rollback");
  apb_expect(REG_STATUS, 32'h0000_0210, 32'h0000_02FA, "STATUS after the abort and the full rollback");
  apb_expect(REG_EVENTS, 32'h0000_000A, 32'h0000_000E, "EVENTS after the abort and the full rollback");

  // Second failed vote before any agreement, a full rollback at strike 2
  hold_valid(0);
  expect_reset_pc_start("interval after the full rollback");
  wait_count(6);
  inject(0, FIELD_RESULT, 9);
  wait_recovery_start();
  hold_valid(1);
  if (reset_expected || recovery_kind != KIND_ROLLBACK)
    fail($sformatf("the second failed vote gave %s, expected a full rollback",
                   reset_expected ? "a reset request" : "a minority resync"));
  wait_recovery();
  if (reset_req || reset_expected)
    fail("reset_req raised by the second failed vote after an aborted resync");
  if (resyncs_model != resyncs + 1 || rollbacks_model != rollbacks + 2 || aborts_model != aborts + 1)
    fail($sformatf("expected one resync, its abort and two full rollbacks (%0d resyncs, %0d aborts, %0d rollbacks)",
                   resyncs_model - resyncs, aborts_model - aborts, rollbacks_model - rollbacks));
  expect_rollback_restart(RESET_PC);
  if (strikes != 2 || strikes_model != 2)
    fail($sformatf("strike count %0d with %0d strikes counted after the second failed vote, expected 2 and 2", strikes,
                   strikes_model));
  apb_expect(REG_STRIKES, 32'd2, 32'hFFFF_FFFF, "STRIKES after the second failed vote");
  apb_expect(REG_ROLLBACKS, 32'd2, 32'hFFFF_FFFF, "ROLLBACKS after the second failed vote");
  apb_expect(REG_STATUS, 32'h0000_0020, 32'h0000_02FA, "STATUS after the second failed vote");
  apb_expect(REG_EVENTS, 32'h0000_000A, 32'h0000_000E, "EVENTS after the second failed vote");
  hold_valid(0);
  expect_reset_pc_start("interval after the second full rollback");
  expect_registers("after the second full rollback");

  // Third failed vote, or an agreed vote that clears the strike count
  if (third) begin
    wait_count(3);
    inject(0, FIELD_RESULT, 13);
    wait_reset_request();
    if (strikes != 3 || strikes_model != 3 || rollbacks_model != rollbacks + 2)
      fail($sformatf("strike count %0d with %0d strikes counted and %0d rollbacks after the third failed vote, expected 3, 3 and 2",
                     strikes, strikes_model, rollbacks_model - rollbacks));
    apb_expect(REG_STRIKES, 32'd3, 32'hFFFF_FFFF, "STRIKES after the third failed vote");
    apb_expect(REG_STATUS, 32'h0000_0038, 32'h0000_02FA, "STATUS after the third failed vote");
    apb_expect(REG_EVENTS, 32'h0000_000C, 32'h0000_000C, "EVENTS after the third failed vote");
    tick(20);
    pulse_rst_n(8);
  end else begin
    expect_unanimous("the vote after the second full rollback");
    apb_expect(REG_STRIKES, 32'd2, 32'hFFFF_FFFF, "STRIKES after the agreed vote");
    apb_expect(REG_STATUS, 32'h0000_0000, 32'h0000_02FA, "STATUS after the agreed vote");
    apb_expect(REG_EVENTS, 32'h0000_0008, 32'h0000_000C, "EVENTS after the agreed vote");
  end
  case_name = "";
endtask

task automatic test_abort_second_vote();
  io_store_rate = 0;
  set_latencies(0, 1, 2);
  tick(40);

  abort_then_strikes(0);
  abort_then_strikes(1);
  tick(100);
  checkpoint("failed votes after an aborted resync");
endtask
