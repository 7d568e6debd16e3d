// ----------------------------------------------------------------------------
// vru_tb_tests.svh : test sequences of the voter testbench
// ----------------------------------------------------------------------------

// ============================================================================
// Common steps
// ============================================================================

logic [31:0] random_state = 32'h1;

function automatic int random_below(input int limit);
  random_state = mix(random_state + 32'h9e37_79b9);
  return int'(random_state % 32'(limit));
endfunction

// Consecutive I/O stores from the record presented next; stores never branch
task automatic patch_run(input int stores);
  for (int tries = 0; tries < 8; tries++) begin
    if (code_index(reference.pc) + stores < CODE_WORDS - 1) begin
      for (int i = 0; i < stores; i++)
        patch[reference.pc + 4 * i] = KIND_IO_STORE;
      return;
    end
    tick();
  end
endtask

// Length writes are made in a non-empty interval with retirement paused, so
// that the model and the unit apply the new length to the same interval
task automatic set_interval(input logic [31:0] value);
  while (count == 0 || recovery_active || restart_wait || end_check)
    tick();
  hold_valid(1);
  tick(2);
  apb_write(REG_INTERVAL, value);
  hold_valid(0);
  tick();
endtask

task automatic wait_recovery_start();
  int waited;
  waited = 0;
  while (!recovery_active) begin
    tick();
    waited++;
    if (waited > INTERVAL_MAX + 100) begin
      fail("no recovery started");
      return;
    end
  end
endtask

task automatic wait_abort();
  int aborts;
  int waited;
  aborts = aborts_model;
  waited = 0;
  while (aborts_model == aborts && !reset_expected) begin
    tick();
    waited++;
    if (waited > 3000) begin
      fail("no recovery was aborted");
      return;
    end
  end
endtask

task automatic wait_reset_request();
  int waited;
  waited = 0;
  while (!reset_expected) begin
    tick();
    waited++;
    if (waited > 4000) begin
      fail("no reset request came");
      return;
    end
  end
  tick(12);
  if (!reset_req)
    fail("reset_req low after the escalation");
endtask

task automatic expect_unanimous(input string label);
  wait_vote();
  if (strikes != 0)
    fail($sformatf("%s: the vote after the recovery was not unanimous", label));
endtask

// Minority resync in the first records after a reset, closed early by an I/O
// store, so that the registers that the reference majority's shadow copies
// are still mostly the zeros of the reset
task automatic early_resync(input int k);
  wait_count(2);
  inject(k, FIELD_PC, 5);
  tick(2);
  patch_next(KIND_IO_STORE);
  wait_recovery();
  expect_unanimous($sformatf("resync of core %0d after a reset", k));
endtask

// Minority resync of core k in the first two records after an rst_n in
// mid-traffic, with the other cores idle from the closing I/O store on. The
// registers that no record has written since the reset are copied from the
// reference majority's shadow as the zeros of the reset.
task automatic resync_after_reset(input int k);
  hold_valid(1);
  tick(4);
  pulse_rst_n(6);
  tick(4);
  hold_valid(0);
  inject(k, FIELD_PC, 7);
  patch_next(KIND_IO_STORE);
  tick();
  hold_valid(1);
  wait_recovery();
  hold_valid(0);
  expect_unanimous($sformatf("resync of core %0d right after rst_n", k));
endtask

// Lowest PC bit above the code window that is low in every PC of the run,
// the reset PC and the records before the first jump included
function automatic int low_pc_bit();
  for (int i = 16; i < 32; i++)
    if (!code_base[i] && !RESET_PC[i])
      return i;
  return 15;
endfunction

// Minority resync of core m whose decision finds core b's first record of
// the open interval with a wrong PC. The resync gives every lane core a's
// signature, so the fault stays unseen, but b's start PC of that interval
// is wrong. A fault in the same interval then gives a full rollback at the
// second strike, which must restart at the 2-of-3 start PC.
task automatic split_start_pc(input int m, input int pc_bit);
  int b;
  b = (m + 2) % 3;
  wait_count(length_open - 1);
  inject(m, FIELD_RESULT, 3 + m);
  inject(b, FIELD_PC, pc_bit - 2);
  wait_recovery();
  wait_count(10);
  inject(m, FIELD_RESULT, 9);
  wait_recovery();
  expect_unanimous($sformatf("start PCs split, minority %0d", m));
endtask

// Close the interval with its last record corrupted
task automatic upset_last_record(input int k, input field_t field, input int bit_index);
  wait_count(length_open - 1);
  inject(k, field, bit_index);
endtask

// ============================================================================
// Sustained workload
// ============================================================================

// The depth is taken from the unit: twice the longest interval that INTERVAL
// accepts, checked against the log entries of an interval of that length one
// record before its close and the close that the next record makes
task automatic measure_log_depth();
  logic [31:0] data;
  int          longest;
  int          highest;
  int          votes;

  set_interval(32'h0000_FFFF);
  apb_read(REG_INTERVAL, data);
  longest = int'(data[15:0]);
  if (longest != length_register)
    fail($sformatf("INTERVAL reads %0d after a write of 0xFFFF, expected %0d", longest, length_register));

  wait_count(length_open - 1);
  tick();
  wait_count(longest - 1);
  hold_valid(1);
  tick(2);
  apb_read(REG_OCCUPANCY, data);
  highest = int'(data[9:0]);
  for (int k = 1; k < 3; k++)
    if (int'(data[10 * k +: 10]) > highest)
      highest = int'(data[10 * k +: 10]);
  if (data != occupancy_fields(longest - 1, longest - 1, longest - 1))
    fail($sformatf("OCCUPANCY reads %08x one record before the close of an interval of %0d", data, longest));

  votes = votes_model;
  release_one();
  tick(8);
  apb_read(REG_OCCUPANCY, data);
  if (votes_model != votes + 1 || data != 32'h0)
    fail($sformatf("the record after %0d log entries closed no interval (OCCUPANCY %08x)", highest, data));
  log_depth_measured = 2 * longest;
  if (2 * (highest + 1) != log_depth_measured)
    fail($sformatf("log depth %0d from INTERVAL, %0d from the entries of a full interval", log_depth_measured,
                   2 * (highest + 1)));
  hold_valid(0);
endtask

task automatic test_workload();
  longint start_count [3];
  longint rate;
  int     window;

  io_store_rate = 0;
  tick(200);

  // Retirement with every valid high, no fault and no device access
  window = 2000;
  for (int k = 0; k < 3; k++)
    start_count[k] = accepted_total[k];
  tick(window);
  retire_per_kcycle = 1000000;
  for (int k = 0; k < 3; k++) begin
    rate = (accepted_total[k] - start_count[k]) * 1000 / window;
    if (rate < retire_per_kcycle)
      retire_per_kcycle = int'(rate);
  end
  if (retire_per_kcycle < 1000)
    fail($sformatf("%0d retirements per 1000 cycles", retire_per_kcycle));
  checkpoint("sustained retirement");
  measure_log_depth();

  // Device traffic, with I/O stores placed in the four cycles after a close.
  // Intervals of 128 are used at every depth, because at 256 records the
  // random I/O stores close most intervals early and a count close may not
  // come within the wait.
  io_store_rate = 8;
  set_interval(128);
  wait_length(128);
  for (int i = 0; i < 12; i++) begin
    wait_count(length_open - 1);
    tick();
    tick(i % 4);
    patch_next(KIND_IO_STORE);
    tick(20);
  end
  tick(1500);
  checkpoint("device traffic");
  if (vote_latency_worst < 0)
    fail("no record met a pending vote");
endtask

// ============================================================================
// Escalation over full intervals
// ============================================================================

task automatic test_escalation();
  io_store_rate    = 0;
  figures_recovery = 1;
  set_latencies(0, 3, 7);
  tick(300);

  // Single upset in the last record of a full interval
  upset_last_record(1, FIELD_RESULT, 5);
  wait_recovery();
  expect_unanimous("minority resync");
  expect_totals(1, 0, "minority resync");
  checkpoint("minority resync");

  // Three-way split over a full interval
  wait_count(40);
  inject(0, FIELD_ST_DATA, 3);
  upset_last_record(2, FIELD_RESULT, 9);
  wait_recovery();
  expect_unanimous("three-way split");
  expect_totals(1, 1, "three-way split");
  checkpoint("three-way split");

  // Second disagreement before agreement
  wait_count(60);
  inject(2, FIELD_PC, 4);
  wait_recovery();
  wait_count(30);
  inject(0, FIELD_RD, 1);
  wait_recovery();
  expect_unanimous("second disagreement");
  expect_totals(2, 2, "second disagreement");
  checkpoint("second disagreement");

  // Third disagreement raises the reset request
  apb_write(REG_IRQ_ENABLE, 32'h4);
  wait_count(50);
  inject(1, FIELD_OLD, 7);
  wait_recovery();
  wait_count(20);
  inject(2, FIELD_ST_ADDR, 2);
  wait_recovery();
  wait_count(10);
  inject(0, FIELD_RESULT, 0);
  wait_reset_request();
  expect_totals(3, 3, "third disagreement");
  apb_expect(REG_STATUS, 32'h0000_0038, 32'h0000_0038, "STATUS with reset_req");
  apb_expect(REG_EVENTS, 32'h4, 32'h4, "EVENTS with reset_req");
  apb_expect(REG_STRIKES, strikes_model, 32'hFFFF_FFFF, "STRIKES");
  tick(40);

  pulse_rst_n(10);
  early_resync(0);
  tick(400);
  checkpoint("after reset");
endtask

// ============================================================================
// Single upsets in every field and core
// ============================================================================

task automatic test_upsets();
  field_t fields [9] = '{FIELD_PC, FIELD_RESULT, FIELD_RD, FIELD_ST_ADDR, FIELD_ST_DATA,
                         FIELD_ST_MASK, FIELD_OLD, FIELD_IO, FIELD_REGISTER};
  int     resyncs;
  int     k;

  io_store_rate = 0;
  if (seed % 2 == 1)
    set_latencies(0, 4, 9);
  else begin
    set_latencies(6, 0, 2);
    set_ready(READY_RANDOM);
  end
  set_interval(32);
  tick(100);

  resyncs = 0;
  for (int round = 0; round < 3; round++) begin
    for (int f = 0; f < 9; f++) begin
      k = (f + round + seed) % 3;
      wait_count(2 + (f * 5 + round * 3) % 24);
      upset(k, fields[f], f * 7 + round * 3 + seed);
      wait_recovery();
      expect_unanimous($sformatf("upset of %s in core %0d", fields[f].name(), k));
      resyncs++;
      expect_totals(resyncs, 0, $sformatf("upset of %s in core %0d", fields[f].name(), k));
    end
    checkpoint($sformatf("upset round %0d", round));
  end

  for (int m = 0; m < 3; m++)
    split_start_pc(m, low_pc_bit());
  expect_totals(resyncs + 3, 3, "start PCs split");
  checkpoint("start PCs split");
endtask

// ============================================================================
// Every bit of the running signature reaches the next fold
// ============================================================================

// For each bit b of the running CRC, one core's record in the middle of an
// interval carries the result pattern whose CRC-32C term is bit b alone
// (result_pattern). The upset is on the record path, so the core's later
// records stay right, and the signatures differ only if bit b is carried
// through the folds of the records after it. Each difference must be voted
// out by a minority resync.
task automatic test_signature_bits();
  logic [31:0] mask;
  record_t     r;
  int          resyncs;
  int          k;

  io_store_rate = 0;
  set_latencies(0, 2, 5);
  set_interval(32);
  tick(100);

  resyncs = 0;
  for (int b = 0; b < 32; b++) begin
    mask     = result_pattern(b);
    r        = '{default: '0};
    r.result = mask;
    if (mask == 32'h0 || crc_fold(32'h0, r) != (32'h1 << b)) begin
      fail($sformatf("no result pattern for bit %0d of the running CRC", b));
      continue;
    end
    k = b % 3;
    wait_count(4 + b % 16);
    machines[k].result_mask = mask;
    inject(k, FIELD_RESULT, 0);
    machines[k].result_mask = 32'h0;
    wait_recovery();
    expect_unanimous($sformatf("result pattern %08x for CRC bit %0d in core %0d", mask, b, k));
    resyncs++;
    expect_totals(resyncs, 0, $sformatf("result pattern for CRC bit %0d in core %0d", b, k));
  end
  checkpoint("signature bits");
endtask

// ============================================================================
// Closes: corrupted last records, I/O stores after a close, length writes
// ============================================================================

task automatic test_closes();
  io_store_rate = 0;
  set_latencies(2, 0, 5);
  tick(200);

  // Last record of a count-closed interval
  upset_last_record(2, FIELD_RESULT, 11);
  wait_recovery();
  expect_unanimous("count close");
  expect_totals(1, 0, "count close");

  // Last record before an I/O close
  wait_count(50);
  inject(0, FIELD_PC, 6);
  patch_next(KIND_IO_STORE);
  wait_recovery();
  expect_unanimous("I/O close");
  expect_totals(2, 0, "I/O close");
  checkpoint("corrupted last records");

  // I/O store in each of the four cycles after a count close
  for (int offset = 1; offset <= 4; offset++) begin
    wait_count(length_open - 1);
    tick();
    tick(offset - 1);
    patch_next(KIND_IO_STORE);
    tick(12);
  end

  // Three back-to-back I/O stores, in mid-interval and right after a close
  wait_count(40);
  patch_run(3);
  tick(30);
  wait_count(length_open - 1);
  tick();
  patch_run(3);
  tick(30);
  checkpoint("I/O stores after closes");

  // Length 0 written in mid-interval: clamped, applies at the next interval
  wait_count(30);
  set_interval(0);
  wait_count(length_open - 1);
  tick(2);
  patch_next(KIND_IO_STORE);
  for (int i = 0; i < 3; i++) begin
    wait_count(15);
    tick(2);
    patch_next(KIND_IO_STORE);
  end
  checkpoint("length 0");

  // Longest length again, then a length below the current count
  wait_count(8);
  set_interval(INTERVAL_MAX);
  wait_count(80);
  set_interval(40);
  wait_count(length_open - 1);
  tick(2);
  patch_next(KIND_IO_STORE);
  wait_count(39);
  tick(2);
  patch_next(KIND_IO_STORE);
  tick(100);
  checkpoint("length below the count");
  if (vote_latency_worst < 0)
    fail("no record met a pending vote");

  // A new length also applies to an interval that an I/O store opens
  set_interval(INTERVAL_MAX);
  wait_vote();
  wait_count(20);
  set_interval(32);
  wait_count(60);
  patch_next(KIND_IO_STORE);
  tick(respin_a ? 6 : 2);
  wait_count(length_open - 1);
  tick(2);
  patch_next(KIND_IO_STORE);
  tick(40);
  checkpoint("length after an I/O close");
  set_interval(INTERVAL_MAX);
  tick(300);
  checkpoint("closes");
endtask

// ============================================================================
// Device writes across full rollbacks
// ============================================================================

task automatic test_device();
  bit restart_at_store;

  io_store_rate = 0;
  set_latencies(1, 5, 0);
  tick(200);

  // Interval opened by an I/O store, rolled back by a three-way split
  wait_count(50);
  patch_next(KIND_IO_STORE);
  tick(4);
  wait_count(20);
  inject(0, FIELD_RESULT, 2);
  inject(1, FIELD_ST_DATA, 5);
  wait_recovery();
  expect_unanimous("three-way split after an I/O store");
  expect_totals(0, 1, "three-way split after an I/O store");
  checkpoint("rollback of an I/O-opened interval");

  // Minority resync on an I/O close, then a second disagreement in the
  // interval that the I/O store opened
  wait_count(40);
  inject(2, FIELD_RD, 3);
  wait_count(70);
  patch_next(KIND_IO_STORE);
  wait_recovery();
  restart_at_store = instruction_kind(setpc_address) == KIND_IO_STORE;
  wait_count(30);
  inject(1, FIELD_RESULT, 8);
  wait_recovery();
  expect_unanimous("escalation after an I/O store");
  // A held store closes its own interval behind the resync when the
  // restart re-executes the record ahead of it, and that interval's
  // unanimous vote clears the strike. Where the resync restarts at the
  // store itself, the store opens the next interval as without (a), and
  // the strike stands.
  if (respin_a && !restart_at_store)
    expect_totals(2, 1, "second disagreement after a held I/O store");
  else
    expect_totals(1, 2, "escalation after an I/O store");
  checkpoint("escalation of an I/O-opened interval");
endtask

// ============================================================================
// Ready held low or pulsed during recoveries
// ============================================================================

task automatic test_ready();
  int holds;
  int waits;

  io_store_rate = 0;
  set_latencies(0, 2, 4);
  tick(200);

  // Ready low on the minority port: abort, then a full rollback
  controls[1].ready_mode = READY_LOW;
  upset_last_record(1, FIELD_RESULT, 4);
  wait_abort();
  controls[1].ready_mode = READY_ALWAYS;
  wait_recovery();
  expect_unanimous("minority resync aborted");
  expect_totals(1, 1, "minority resync aborted");
  checkpoint("minority resync aborted");

  // Ready low on one port during a full rollback of a three-way split. The
  // abort raises the reset request with the strike count still at 1.
  controls[2].ready_mode = READY_LOW;
  wait_count(30);
  inject(0, FIELD_RESULT, 6);
  upset_last_record(1, FIELD_RESULT, 1);
  wait_abort();
  controls[2].ready_mode = READY_ALWAYS;
  wait_recovery();
  wait_reset_request();
  expect_totals(1, 2, "full rollback aborted");
  apb_expect(REG_STATUS, 32'h0000_0218, 32'h0000_0238, "STATUS after an aborted full rollback");
  apb_expect(REG_EVENTS, 32'hC, 32'hC, "EVENTS after an aborted full rollback");
  apb_expect(REG_STRIKES, strikes_model, 32'hFFFF_FFFF, "STRIKES after an aborted full rollback");
  pulse_rst_n(8);
  early_resync(0);
  tick(300);
  checkpoint("full rollback aborted");

  // Ready pulsed every 200 cycles: the resync and the rollback after it both
  // run out of time, and the aborted rollback raises the reset request at
  // strike 1
  set_ready(READY_PULSE, 200);
  upset_last_record(2, FIELD_OLD, 3);
  wait_reset_request();
  apb_expect(REG_STATUS, 32'h0000_0218, 32'h0000_0238, "STATUS after two aborts");
  apb_expect(REG_EVENTS, 32'hC, 32'hC, "EVENTS after two aborts");
  apb_expect(REG_STRIKES, strikes_model, 32'hFFFF_FFFF, "STRIKES after two aborts");
  set_ready(READY_ALWAYS);
  pulse_rst_n(8);
  early_resync(1);
  tick(300);
  checkpoint("after the reset request");

  // Ready held low on every port in a rollback at the second strike, whose
  // abort raises the reset request at strike 2
  upset_last_record(0, FIELD_RESULT, 2);
  wait_recovery();
  set_ready(READY_LOW);
  wait_count(30);
  inject(2, FIELD_RESULT, 12);
  wait_reset_request();
  apb_expect(REG_STATUS, 32'h0000_0228, 32'h0000_0238, "STATUS after an aborted rollback at the second strike");
  set_ready(READY_ALWAYS);
  pulse_rst_n(8);
  early_resync(2);
  tick(300);
  checkpoint("after the second reset request");

  // Abort with commands held on the minority port, then a full rollback
  // whose commands queue on every port behind pointers that the abort cleared
  set_interval(32);
  tick(100);
  set_ready(READY_RANDOM);
  controls[0].ready_mode = READY_LOW;
  upset_last_record(0, FIELD_RESULT, 7);
  wait_abort();
  set_ready(READY_RANDOM);
  wait_recovery();
  set_ready(READY_ALWAYS);
  expect_unanimous("full rollback with queued commands after an abort");

  // The commands of a recovery after an abort are not checked one by one, so
  // a resync with queued commands follows
  set_ready(READY_RANDOM);
  upset_last_record(1, FIELD_RESULT, 3);
  wait_recovery();
  set_ready(READY_ALWAYS);
  expect_unanimous("resync with queued commands after an abort");
  expect_totals(3, 1, "queued commands after an abort");
  checkpoint("queues after an abort");

  // Command rate after held commands: a full rollback with random ready on
  // one port at a time, so that the register vote waits on that port, then
  // a resync of core 1 with random ready on its port
  holds = rate_after_hold;
  waits = vote_waits;
  for (int k = 0; k < 3; k++) begin
    controls[k].ready_mode = READY_RANDOM;
    wait_count(10);
    inject((k + 1) % 3, FIELD_RESULT, 5 + k);
    inject((k + 2) % 3, FIELD_RESULT, 9 + k);
    wait_recovery();
    controls[k].ready_mode = READY_ALWAYS;
    expect_unanimous($sformatf("full rollback with random ready on port %0d", k));
  end
  controls[1].ready_mode = READY_RANDOM;
  upset_last_record(1, FIELD_RESULT, 14);
  wait_recovery();
  controls[1].ready_mode = READY_ALWAYS;
  expect_unanimous("resync with random ready on port 1");
  expect_totals(4, 4, "random ready on one port");
  if (vote_waits == waits)
    fail("no register of a vote waited on another port");
  if (rate_after_hold == holds)
    fail("no command followed a held command on its port");
  checkpoint("command rate after held commands");
endtask

// ============================================================================
// Majority cores idle through the resync
// ============================================================================

task automatic test_valid();
  kind_t kind;
  int    minority_core;
  bit    in_open;

  io_store_rate = 0;
  set_latencies(3, 0, 6);
  tick(200);

  for (int variant = 0; variant < 4; variant++) begin
    minority_core = variant % 3;
    kind          = (variant % 2 == 0) ? KIND_STORE : KIND_ALU;
    in_open       = variant >= 2;

    wait_count(40);
    inject(minority_core, FIELD_RESULT, variant + 3);
    wait_count(length_open - 1);
    if (!in_open)
      patch_next(kind);
    tick();
    if (in_open) begin
      tick();
      patch_next(kind);
      tick();
    end
    hold_valid(1);

    // Only the minority presents a record while the resync runs
    wait_recovery_start();
    controls[minority_core].hold_valid_low = 0;
    wait_recovery();
    tick(4);
    hold_valid(0);
    expect_unanimous($sformatf("majority idle, variant %0d", variant));
  end
  expect_totals(4, 0, "majority idle");
  checkpoint("majority idle");

  // A core that falls one cycle behind, hangs for a while, or misses the
  // cycle of an I/O close or of a count close is voted out and restarted
  // with the others
  for (int variant = 0; variant < 4; variant++) begin
    minority_core = (variant + 1) % 3;
    wait_count(variant == 3 ? length_open - 1 : 30 + 10 * variant);
    // A held I/O store waits for the core behind, so respin (a) leaves no lag
    if (variant == 2 && !respin_a)
      patch_next(KIND_IO_STORE);
    controls[minority_core].lagging = 1;
    controls[minority_core].mark_diverged();
    controls[minority_core].hold_valid_low = 1;
    tick(variant == 1 ? 25 : 1);
    controls[minority_core].hold_valid_low = 0;
    wait_recovery();
    expect_unanimous($sformatf("core %0d behind, variant %0d", minority_core, variant));
  end
  expect_totals(8, 0, "core behind");
  checkpoint("core behind");

  // A core that alone presents the record at the interval length closes the
  // interval for all three and is outvoted. The others' newest record is a
  // call and the lone core's a branch, so the drop and the undo of the call
  // must follow the reference majority's newest record alone.
  for (int k = 0; k < 3; k++) begin
    wait_count(length_open - 2);
    patch_next(KIND_CALL);
    tick();
    step_alone(k, KIND_BRANCH);
    wait_recovery();
    tick(4);
    hold_valid(0);
    expect_unanimous($sformatf("core %0d alone at the interval length", k));
  end
  expect_totals(11, 0, "core alone at the interval length");

  // Core 1 outvoted while core 0 is one record ahead in the open interval.
  // Core 0 keeps its extra record and its pointers stay one ahead, so the
  // resyncs of core 2 and core 0 that follow copy pointers that differ.
  wait_count(40);
  inject(1, FIELD_RESULT, 6);
  wait_count(length_open - 1);
  tick();
  patch_next(KIND_STORE);
  tick();
  step_alone(0, KIND_BRANCH);
  wait_recovery();
  expect_lane_occupancy("with core 0 one record ahead");
  hold_valid(0);
  expect_unanimous("core 0 one record ahead");
  for (int m = 2; m >= 0; m -= 2) begin
    wait_count(20);
    inject(m, FIELD_RESULT, 9 + m);
    wait_recovery_start();
    hold_valid(1);
    wait_recovery();
    expect_lane_occupancy($sformatf("after a resync of core %0d", m));
    hold_valid(0);
    expect_unanimous($sformatf("resync of core %0d with core 0's pointers ahead", m));
  end
  expect_totals(14, 0, "core 0 one record ahead");
  checkpoint("core ahead");
endtask

// ============================================================================
// Resets of each domain alone
// ============================================================================

task automatic test_resets();
  int votes;
  int slowest_bypassed;
  int fastest_normal;
  int isolated_wait;

  io_store_rate = 4;
  set_latencies(0, 1, 2);
  tick(300);

  // rst_n alone in mid-traffic; the APB side answers with an error
  #3.1;
  rst_n = 1'b0;
  tick(12);
  apb_do(0, REG_ID, 32'h0);
  if (!apb_done || !apb_error || apb_data != 32'h0)
    fail($sformatf("read in core reset: done %0d pslverr %0d data %08x", apb_done, apb_error, apb_data));
  apb_do(1, REG_INTERVAL, 32'd20);
  if (!apb_done || !apb_error)
    fail("write in core reset not refused");
  tick(3);
  #4.4;
  rst_n = 1'b1;

  // Access in the first cycle after the reset: retirement resumes at once
  apb_do(0, REG_ID, 32'h0);
  if (!apb_done)
    fail("read after the core reset did not complete");
  else if (apb_error ? apb_data != 32'h0 : apb_data != ID_VALUE)
    fail($sformatf("read after the core reset: pslverr %0d data %08x", apb_error, apb_data));
  apb_expect(REG_INTERVAL, INTERVAL_MAX, 32'hFFFF_FFFF, "INTERVAL after a refused write");
  early_resync(0);
  tick(400);
  checkpoint("after rst_n");

  // rst_n in the middle of a resync
  controls[0].ready_mode = READY_RANDOM;
  wait_count(60);
  inject(0, FIELD_RESULT, 3);
  wait_recovery_start();
  for (int i = 0; i < 100 && port_commands[0] <= 10; i++)
    tick();
  pulse_rst_n(6);
  controls[0].ready_mode = READY_ALWAYS;
  early_resync(1);
  tick(400);
  checkpoint("after rst_n in a resync");

  // rst_n at each step of an APB access
  for (int step = 0; step < 8; step++) begin
    int length;
    set_interval(32'(16 + step));
    length = length_register;
    fork
      apb_do(0, REG_INTERVAL, 32'h0);
      begin
        wait (apb_penable === 1'b1);
        #(20.0 * step + 5.3);
        rst_n = 1'b0;
      end
    join
    if (!apb_done || (apb_error ? apb_data != 32'h0 : (apb_data != 32'(length) && apb_data != INTERVAL_MAX)))
      fail($sformatf("read cut by rst_n at step %0d: done %0d pslverr %0d data %08x", step, apb_done,
                     apb_error, apb_data));
    tick(12);
    #2.2;
    rst_n = 1'b1;
    tick(6);
    apb_expect(REG_INTERVAL, INTERVAL_MAX, 32'hFFFF_FFFF, "INTERVAL after rst_n");
    tick(40);
  end
  early_resync(2);
  tick(200);
  checkpoint("after rst_n in APB accesses");

  // First access after rst_n, from rises at four pclk phases and starts in
  // four pclk cycles. One that completes without an error was performed after
  // the 15-cycle wait, which begins at the second clk edge after the rise,
  // and its acknowledge then crossed two pclk flops.
  for (int start = 0; start < 16; start++) begin
    realtime risen;
    realtime taken;
    #3.1;
    rst_n = 1'b0;
    tick(12);
    #(10.3 * (start % 4) + 1.1);
    rst_n = 1'b1;
    risen = $realtime;
    #(40.0 * (start / 4) + 20.0);
    apb_do(0, REG_ID, 32'h0);
    taken = $realtime - 1.0 - risen;
    if (apb_done && !apb_error && taken < 17.0 * period_ns + 80.0)
      fail($sformatf("first read after rst_n completed %0.1f ns after the rise", taken));
    tick(20);
  end
  early_resync(0);
  tick(200);
  checkpoint("first access after rst_n");

  // presetn alone in the access phase of a read; voting goes on
  votes = votes_model;
  fork
    apb_do(0, REG_VOTES, 32'h0);
    begin
      wait (apb_penable === 1'b1);
      #27.3;
      presetn = 1'b0;
    end
  join
  if (apb_done)
    fail("read completed although presetn cut it short");
  tick(400);
  if (votes_model == votes)
    fail("no vote held while presetn was low");
  #11.9;
  presetn = 1'b1;
  apb_do(0, REG_ID, 32'h0);
  if (!apb_done || apb_error || apb_data != ID_VALUE)
    fail($sformatf("read after presetn: done %0d pslverr %0d data %08x", apb_done, apb_error, apb_data));
  apb_write(REG_IRQ_ENABLE, 32'h3);
  apb_expect(REG_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE after presetn");
  checkpoint("after presetn");

  // presetn at each step of the handshake, held one to three pclk periods.
  // Events are cleared first, because a cut write may or may not have changed
  // the enables.
  apb_write(REG_EVENTS, 32'hF);
  for (int step = 0; step < 8; step++) begin
    logic [31:0] previous;
    previous = enable_model;
    fork
      apb_do(step % 2, step % 2 ? REG_IRQ_ENABLE : REG_VOTES, 32'(step % 4));
      begin
        wait (apb_penable === 1'b1);
        #(20.0 * step + 7.3);
        presetn = 1'b0;
      end
    join
    #(40.0 * (1 + step % 3) + 3.1);
    presetn = 1'b1;
    apb_do(0, REG_IRQ_ENABLE, 32'h0);
    if (!apb_done || apb_error || !(apb_data == previous || (step % 2 == 1 && apb_data == 32'(step % 4))))
      fail($sformatf("read after presetn at step %0d: done %0d pslverr %0d data %08x", step, apb_done,
                     apb_error, apb_data));
    apb_write(REG_IRQ_ENABLE, 32'(step % 4));
    apb_expect(REG_IRQ_ENABLE, 32'(step % 4), 32'hFFFF_FFFF, "IRQ_ENABLE after presetn");
  end
  apb_write(REG_IRQ_ENABLE, 32'h0);
  checkpoint("after presetn at each step");

  // presetn alone, then a read at once: test mode bypasses the two-flop
  // release, so the read must finish sooner than without it
  // After it leaves reset the APB side must see the acknowledge low through
  // its two-flop synchronizer before it raises a request, so the first
  // access takes at least one cycle more than an isolated one, and two
  // more without test mode for the release of its reset synchronizer.
  slowest_bypassed = 0;
  fastest_normal   = 1000;
  apb_do(0, REG_ID, 32'h0);
  isolated_wait = apb_waited;
  for (int mode = 0; mode < 2; mode++) begin
    for (int phase = 0; phase < 4; phase++) begin
      test_mode = 1'(mode);
      #(3.3 * phase + 1.1);
      presetn = 1'b0;
      #(85.0);
      presetn = 1'b1;
      apb_do(0, REG_ID, 32'h0);
      if (!apb_done || apb_error || apb_data != ID_VALUE)
        fail($sformatf("read after presetn: done %0d pslverr %0d data %08x", apb_done, apb_error, apb_data));
      if (apb_waited < isolated_wait + (mode == 1 ? 1 : 3))
        fail($sformatf("first read after presetn waited %0d pclk cycles, an isolated read %0d (test mode %0d)",
                       apb_waited, isolated_wait, mode));
      if (mode == 1 && apb_waited > slowest_bypassed)
        slowest_bypassed = apb_waited;
      if (mode == 0 && apb_waited < fastest_normal)
        fastest_normal = apb_waited;
      tick(5);
    end
  end
  if (slowest_bypassed >= fastest_normal)
    fail($sformatf("read after presetn in test mode waited %0d pclk cycles, %0d without test mode",
                   slowest_bypassed, fastest_normal));

  // Both reset synchronizers bypassed in test mode
  test_mode = 1'b1;
  tick(2);
  #2.9;
  presetn = 1'b0;
  rst_n   = 1'b0;
  tick(12);
  #1.7;
  presetn = 1'b1;
  rst_n   = 1'b1;
  apb_do(0, REG_ID, 32'h0);
  if (!apb_done || apb_data != (apb_error ? 32'h0 : ID_VALUE))
    fail($sformatf("read after reset in test mode: pslverr %0d data %08x", apb_error, apb_data));
  early_resync(2);
  tick(300);
  checkpoint("test mode");

  // rst_n in mid-traffic with clk stopped and the synchronizer bypassed, so
  // that the reset alone must clear the record pipeline
  tick(20);
  @(negedge clk);
  clk_held = 1'b1;
  #20.0;
  rst_n = 1'b0;
  #150.0;
  rst_n = 1'b1;
  #20.0;
  clk_held = 1'b0;
  early_resync(0);
  tick(300);
  checkpoint("rst_n with clk stopped");
  test_mode = 1'b0;
  tick(2);

  // rst_n after the registers were written, then a resync at once
  for (int k = 0; k < 3; k++) begin
    tick(300);
    resync_after_reset(k);
  end
  tick(100);
  checkpoint("resyncs right after rst_n");
endtask

// ============================================================================
// Register map
// ============================================================================

task automatic test_apb();
  logic [11:0] unmapped [5] = '{12'h02C, 12'h030, 12'h100, 12'h7FC, 12'hFFC};
  logic [11:0] read_only [7] = '{REG_STATUS, REG_VOTES, REG_STRIKES, REG_RESYNCS, REG_ROLLBACKS,
                                 REG_LAST_RECOVERY, REG_OCCUPANCY};
  logic [31:0] data;
  int          done;

  io_store_rate = 0;
  set_latencies(2, 2, 0);

  // Identity and decoding
  apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
  apb_expect(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID at offset 3");
  apb_do(1, REG_ID, 32'h1234_5678);
  if (apb_error)
    fail("write to ID answered pslverr");
  apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
  foreach (unmapped[i]) begin
    apb_do(0, unmapped[i], 32'h0);
    if (!apb_done || !apb_error || apb_data != 32'h0)
      fail($sformatf("read of unmapped %03x: pslverr %0d data %08x", unmapped[i], apb_error, apb_data));
    apb_do(1, unmapped[i], 32'hFFFF_FFFF);
    if (!apb_done || !apb_error)
      fail($sformatf("write to unmapped %03x: pslverr %0d", unmapped[i], apb_error));
  end

  // Values after reset
  hold_valid(1);
  tick(8);
  apb_expect(REG_INTERVAL, INTERVAL_MAX, 32'hFFFF_FFFF, "INTERVAL after reset");
  apb_expect(REG_STATUS, 32'h0000_00C0, 32'hFFFF_FFFF, "STATUS after reset");
  apb_expect(REG_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after reset");
  apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after reset");
  apb_expect(REG_LAST_RECOVERY, 32'h0, 32'hFFFF_FFFF, "LAST_RECOVERY after reset");
  hold_valid(0);
  tick(300);
  checkpoint("reset values");

  // Length clamps
  hold_valid(1);
  tick(2);
  apb_write(REG_INTERVAL, 32'd0);
  apb_expect(REG_INTERVAL, 32'd16, 32'hFFFF_FFFF, "INTERVAL written 0");
  apb_write(REG_INTERVAL, 32'd1000);
  apb_expect(REG_INTERVAL, INTERVAL_MAX, 32'hFFFF_FFFF, "INTERVAL written 1000");
  apb_write(REG_INTERVAL, 32'h0001_0040);
  apb_expect(REG_INTERVAL, 32'd64, 32'hFFFF_FFFF, "INTERVAL written 0x10040");
  apb_write(REG_INTERVAL, 32'd15);
  apb_expect(REG_INTERVAL, 32'd16, 32'hFFFF_FFFF, "INTERVAL written 15");
  apb_write(REG_INTERVAL, 32'd17);
  apb_expect(REG_INTERVAL, 32'd17, 32'hFFFF_FFFF, "INTERVAL written 17");
  apb_write(REG_INTERVAL, INTERVAL_MAX + 1);
  apb_expect(REG_INTERVAL, INTERVAL_MAX, 32'hFFFF_FFFF, $sformatf("INTERVAL written %0d", INTERVAL_MAX + 1));
  apb_write(REG_INTERVAL, 32'd48);
  apb_expect(REG_INTERVAL, 32'd48, 32'hFFFF_FFFF, "INTERVAL written 48");

  // Enables and read-only registers
  apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
  apb_expect(REG_IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE written all ones");
  apb_write(REG_IRQ_ENABLE, 32'h0);
  apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE written 0");
  foreach (read_only[i]) begin
    apb_do(1, read_only[i], 32'hFFFF_FFFF);
    if (apb_error)
      fail($sformatf("write to read-only %03x answered pslverr", read_only[i]));
  end
  hold_valid(0);
  tick(200);
  checkpoint("after writes to read-only registers");

  // Event, W1C and irq of a minority resync
  apb_write(REG_IRQ_ENABLE, 32'h1);
  wait_count(20);
  inject(1, FIELD_RESULT, 1);
  wait_recovery();
  tick(6);
  apb_expect(REG_EVENTS, 32'h1, 32'hFFFF_FFFF, "EVENTS after a resync");
  apb_read(REG_LAST_RECOVERY, data);
  if (int'(data) < last_recovery - 1 || int'(data) > last_recovery + 2)
    fail($sformatf("LAST_RECOVERY reads %0d, measured %0d", data, last_recovery));
  apb_write(REG_EVENTS, 32'hE);
  apb_expect(REG_EVENTS, 32'h1, 32'hFFFF_FFFF, "EVENTS after clearing other bits");
  tick(6);
  if (!irq)
    fail("irq low with a pending enabled event");
  apb_write(REG_EVENTS, 32'h1);
  apb_expect(REG_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after clearing");
  tick(6);
  if (irq)
    fail("irq high after the event was cleared");
  expect_unanimous("resync with irq");

  // Status while a resync waits on ready, and an event that is not enabled
  apb_write(REG_IRQ_ENABLE, 32'h2);
  controls[2].ready_mode = READY_LOW;
  wait_count(25);
  inject(2, FIELD_ST_DATA, 4);
  wait_recovery_start();
  tick(20);
  apb_expect(REG_STATUS, 32'h0000_0012, 32'h0000_0036, "STATUS during a resync");
  controls[2].ready_mode = READY_ALWAYS;
  hold_valid(1);
  wait_recovery();
  tick(4);
  apb_expect(REG_STATUS, 32'h0000_0094, 32'h0000_00F6, "STATUS in restart wait");
  hold_valid(0);
  expect_unanimous("resync with ready low");
  if (irq)
    fail("irq high with a pending event that is not enabled");

  // Full rollback event
  wait_count(10);
  inject(0, FIELD_RESULT, 30);
  inject(2, FIELD_RESULT, 31);
  wait_recovery();
  tick(6);
  if (!irq)
    fail("irq low after a full rollback with its enable set");
  apb_expect(REG_EVENTS, 32'h3, 32'hFFFF_FFFF, "EVENTS after a rollback");
  apb_read(REG_LAST_RECOVERY, data);
  if (int'(data) < last_recovery - 1 || int'(data) > last_recovery + 2)
    fail($sformatf("LAST_RECOVERY reads %0d, measured %0d", data, last_recovery));
  apb_write(REG_EVENTS, 32'hF);
  expect_unanimous("rollback with irq");
  expect_totals(2, 1, "register test");
  checkpoint("register map");
endtask

// ============================================================================
// Random faults
// ============================================================================

task automatic test_random();
  int     lengths [4] = '{16, 32, 64, INTERVAL_MAX};
  field_t field;
  int     first;
  int     second;
  longint injected;

  random_state  = program_seed;
  io_store_rate = 2;
  tick(100);
  for (int episode = 0; episode < 24; episode++) begin
    if (episode % 6 == 0)
      set_interval(lengths[random_below(4)]);
    set_latencies(random_below(9), random_below(9), random_below(9));
    set_ready(random_below(3) == 0 ? READY_RANDOM : READY_ALWAYS);

    first = random_below(3);
    wait_count(random_below(((length_open < length_register) ? length_open : length_register) - 1));
    injected = cycle;
    field = field_t'(random_below(9));
    note($sformatf("random episode %0d: %s in core %0d", episode, field.name(), first));
    upset(first, field, random_below(32));

    // A second upset in another core, either in the same interval or in the
    // interval after the recovery. An upset of a majority core between a close
    // and its decision is left out: the resync copies that core's view.
    if (random_below(3) == 0) begin
      second = (first + 1 + random_below(2)) % 3;
      if (random_below(2) == 0 && !pending && count + 30 < length_open)
        tick(random_below(20));
      else begin
        wait_vote();
        wait_quiet();
        if (!reset_expected)
          wait_count(2 + random_below(8));
      end

      // The upset goes into the record presented next, which must neither
      // close an interval nor follow a close
      while (!reset_expected && (pending || recovery_active || restart_wait || end_check
             || count + 2 >= length_open || instruction_kind(reference.pc) == KIND_IO_STORE))
        tick();
      field = field_t'(random_below(2));
      if (!reset_expected) begin
        note($sformatf("random episode %0d: %s in core %0d", episode, field.name(), second));
        upset(second, field, random_below(32));
      end
    end

    // Until every upset has been voted out and the unit is quiet
    while (close_cycle <= injected + 40 || pending || recovery_active || end_check || restart_wait
           || reset_expected || controls[0].diverged || controls[1].diverged || controls[2].diverged) begin
      if (reset_expected) begin
        tick(20);
        pulse_rst_n(5);
      end
      tick();
      if (cycle > injected + 6000) begin
        fail("upsets never voted out");
        break;
      end
    end
    if (episode % 4 == 3)
      checkpoint($sformatf("random episode %0d", episode));
  end
  checkpoint("random");
endtask

// ============================================================================
// Steps of the recovery tests
// ============================================================================

// Upset of a register that the program reads but no longer writes, so that
// no log entry covers it
task automatic upset_unwritten(input int k, input logic [4:0] index, input int bit_index);
  machines[k].flip_register(index, bit_index);
  controls[k].mark_diverged();
endtask

// ALU instructions from the record presented next, each reading one of the
// given registers. They never branch, so their PCs follow each other.
task automatic patch_reads(input logic [4:0] sources [3], input int number);
  for (int tries = 0; tries < 8; tries++) begin
    if (code_index(reference.pc) + number < CODE_WORDS - 1) begin
      for (int i = 0; i < number; i++) begin
        patch[reference.pc + 4 * i]      = KIND_ALU;
        read_patch[reference.pc + 4 * i] = sources[i];
      end
      return;
    end
    tick();
  end
endtask

function automatic logic [31:0] status_model();
  return {22'h0, last_aborted, 1'b0, 2'(last_minority), 2'(strikes), reset_expected, restart_wait,
          recovery_active, pending};
endfunction

// Retirement must be paused by the caller
task automatic expect_occupancy(input int value, input string label);
  apb_expect(REG_OCCUPANCY, occupancy_fields(value, value, value), 32'hFFFF_FFFF, $sformatf("OCCUPANCY %s", label));
endtask

// Each lane's own count, with retirement paused by the caller
task automatic expect_lane_occupancy(input string label);
  apb_expect(REG_OCCUPANCY, occupancy_fields(counts[0], counts[1], counts[2]), 32'hFFFF_FFFF,
             $sformatf("OCCUPANCY %s", label));
endtask

// Core k alone presents the record coming next, of the given kind, while the
// two others skip the cycle. Every core then pauses.
task automatic step_alone(input int k, input kind_t kind);
  for (int j = 0; j < 3; j++)
    controls[j].hold_valid_low = j != k;
  controls[k].lagging = 1;
  controls[k].mark_diverged();
  patch_next(kind);
  tick();
  hold_valid(1);
endtask

// While the cores retire, a read falls anywhere in an interval, so the bound
// is the most that a log holds at a decision
task automatic sample_occupancy(input string label);
  logic [31:0] data;
  apb_read(REG_OCCUPANCY, data);
  if (data[9:0] != data[19:10] || data[9:0] != data[29:20] || data[31:30] != 2'b00
      || int'(data[9:0]) > length_open + 3)
    fail($sformatf("OCCUPANCY %s reads %08x with an interval length of %0d", label, data, length_open));
endtask

// Exactly one record from each core, accepted together
task automatic release_one();
  hold_valid(0);
  tick();
  hold_valid(1);
  tick();
endtask

function automatic int fifo_loads();
  int loads;
  loads = 0;
  for (int p = 0; p < position; p++)
    if (history[p].record.fifo_pop)
      loads++;
  return loads;
endfunction

// The same fault on the record presented next in every core, each with its
// own bit
task automatic inject_each(input field_t field, input int bits [3]);
  int applied [3];
  int waited;
  for (int k = 0; k < 3; k++) begin
    applied[k]              = controls[k].faults_applied;
    controls[k].fault_field = field;
    controls[k].fault_bit   = bits[k];
    controls[k].fault_armed = 1;
  end
  waited = 0;
  while (controls[0].faults_applied == applied[0] || controls[1].faults_applied == applied[1]
         || controls[2].faults_applied == applied[2]) begin
    tick();
    waited++;
    if (waited > 2000) begin
      fail($sformatf("fault on field %s never applied in every core", field.name()));
      for (int k = 0; k < 3; k++)
        controls[k].fault_armed = 0;
      return;
    end
  end
endtask

task automatic wait_window(input int expiries);
  int waited;
  waited = 0;
  while (window_expiries < expiries) begin
    tick();
    waited++;
    if (waited > 200) begin
      fail($sformatf("restart wait never ran out (%0d of %0d)", window_expiries, expiries));
      return;
    end
  end
endtask

// ALU instructions from the record presented next, each writing one of the
// given registers
task automatic patch_writes(input logic [4:0] targets [3], input int number);
  for (int tries = 0; tries < 8; tries++) begin
    if (code_index(reference.pc) + number < CODE_WORDS - 1) begin
      for (int i = 0; i < number; i++) begin
        patch[reference.pc + 4 * i]       = KIND_ALU;
        write_patch[reference.pc + 4 * i] = targets[i];
      end
      return;
    end
    tick();
  end
endtask

// All 31 registers of every core against the reference
task automatic expect_registers(input string label);
  int differences;
  differences = 0;
  for (int k = 0; k < 3; k++)
    for (int r = 1; r < 32; r++)
      if (machines[k].regs[r] !== reference.regs[r]) begin
        if (differences < 4)
          fail($sformatf("%s: core %0d x%0d is %08x, reference %08x", label, k, r, machines[k].regs[r],
                         reference.regs[r]));
        differences++;
      end
endtask

// Register in the range low to high for the inverted old value of core k.
// One that no record has written since the checkpoint is preferred, so that
// the undo walk leaves the inverted value in k's shadow, and among those the
// one with the most ones that the AND term of the other two cores has not
// yet decided alone.
function automatic logic [4:0] vote_target(input int k, input int low, input int high,
                                           input logic [31:0] taken);
  logic [31:0] written;
  logic [4:0]  best;
  int          best_ones;
  int          ones;
  written = 32'h0;
  foreach (lanes[0].entries[i])
    if (record_type(lanes[0].entries[i]) == 1)
      written[lanes[0].entries[i].rd] = 1'b1;
  best      = 5'(low);
  best_ones = -1;
  for (int r = low; r <= high; r++) begin
    if (taken[r] || reserved_registers[r])
      continue;
    ones = written[r] ? 0 : $countones(reference.regs[r] & ~pair_ones[k]);
    if (ones > best_ones) begin
      best      = 5'(r);
      best_ones = ones;
    end
  end
  return best;
endfunction

function automatic bit vote_pairs_done();
  return pair_ones[0] == '1 && pair_ones[1] == '1 && pair_ones[2] == '1;
endfunction

// Three records in a row, each writing its own register, with every bit of
// the old value inverted in core 0 on the first, core 1 on the second and
// core 2 on the third. The three-way split gives a full rollback whose
// register vote must take each core's register from the other two.
task automatic invert_old_values(input int low, input int high);
  logic [4:0]  targets [3];
  logic [31:0] taken;
  string       label;
  wait_count(6);
  taken = 32'h0;
  for (int k = 0; k < 3; k++) begin
    targets[k]        = vote_target(k, low, high, taken);
    taken[targets[k]] = 1'b1;
  end
  label = $sformatf("old values of x%0d, x%0d, x%0d inverted", targets[0], targets[1], targets[2]);
  patch_writes(targets, 3);
  for (int k = 0; k < 3; k++)
    inject(k, FIELD_OLD_INVERTED, 0);
  wait_recovery();
  expect_registers(label);
  expect_unanimous(label);
endtask

// ============================================================================
// Register upsets that no log entry covers
// ============================================================================

task automatic test_register_upsets();
  logic [4:0] sources [3];
  logic [4:0] targets [3];
  int         bits [3];
  int         rounds;

  io_store_rate      = 0;
  reserved_registers = 32'h0000_0702;
  set_latencies(0, 2, 5);
  set_interval(32);
  tick(100);

  // Upset of x8 in core 1 after a resync of core 0, read in the interval
  // whose vote is the second strike
  upset_last_record(0, FIELD_RESULT, 6);
  wait_recovery();
  expect_totals(1, 0, "resync before the register upset");
  wait_count(6);
  upset_unwritten(1, 5'd8, 13);
  sources = '{5'd8, 5'd0, 5'd0};
  patch_reads(sources, 1);
  wait_recovery();
  expect_totals(1, 1, "register upset at the second strike");
  for (int k = 0; k < 3; k++)
    if (machines[k].regs[8] !== reference.regs[8])
      fail($sformatf("core %0d keeps x8 = %08x after the full rollback", k, machines[k].regs[8]));
  expect_unanimous("register upset at the second strike");
  checkpoint("register upset at the second strike");

  // A different register upset in each core
  wait_count(4);
  upset_unwritten(0, 5'd8, 3);
  upset_unwritten(1, 5'd9, 17);
  upset_unwritten(2, 5'd10, 29);
  sources = '{5'd8, 5'd9, 5'd10};
  patch_reads(sources, 3);
  wait_recovery();
  expect_totals(1, 2, "three registers upset");
  expect_unanimous("three registers upset");
  checkpoint("three registers upset");

  // One register with a different bit upset in each core, which only a
  // bitwise vote repairs
  wait_count(4);
  upset_unwritten(0, 5'd8, 3);
  upset_unwritten(1, 5'd8, 17);
  upset_unwritten(2, 5'd8, 29);
  sources = '{5'd8, 5'd0, 5'd0};
  patch_reads(sources, 1);
  wait_recovery();
  expect_totals(1, 3, "three bits of one register upset");
  expect_unanimous("three bits of one register upset");
  checkpoint("three bits of one register upset");

  // A wrong old value of one call in every core, each in its own bit. Only
  // calls write x1, so the undo walks leave three shadows of x1 that differ,
  // and only a bitwise vote gives the value before the call.
  wait_count(4);
  patch_next(KIND_CALL);
  bits = '{3, 17, 29};
  inject_each(FIELD_OLD, bits);
  wait_recovery();
  expect_totals(1, 4, "three old values of x1");
  expect_unanimous("three old values of x1");
  tick(200);
  checkpoint("three old values of x1");

  // Minority resync of each core in turn, with an upset in x24 to x26 that
  // no record wrote and an inverted old value of x29 to x31 in the last
  // record of the interval. Only the register copy repairs both.
  for (int k = 0; k < 3; k++) begin
    wait_count(length_open - 1);
    upset_unwritten(k, 5'(24 + k), 7 + 9 * k);
    sources = '{5'(24 + k), 5'd0, 5'd0};
    targets = '{5'(29 + k), 5'd0, 5'd0};
    patch_reads(sources, 1);
    patch_writes(targets, 1);
    inject(k, FIELD_OLD_INVERTED, 0);
    wait_recovery();
    expect_totals(2 + k, 4, $sformatf("resync of core %0d in x%0d and x%0d", k, 24 + k, 29 + k));
    expect_registers($sformatf("resync of core %0d in x%0d and x%0d", k, 24 + k, 29 + k));
    expect_unanimous($sformatf("resync of core %0d in x%0d and x%0d", k, 24 + k, 29 + k));
  end
  checkpoint("register copy of x24 to x31");

  // Full rollbacks with inverted old values, alternately in x24 to x31 and
  // in x2 to x23, until each AND term of the vote has decided every bit
  rounds = 0;
  while (rounds < 2 || (rounds < 12 && !vote_pairs_done())) begin
    if (rounds % 2 == 0)
      invert_old_values(24, 31);
    else
      invert_old_values(2, 23);
    rounds++;
  end
  for (int k = 0; k < 3; k++)
    if (pair_ones[k] != '1)
      fail($sformatf("the vote never took bits %08x from cores %0d and %0d alone", ~pair_ones[k],
                     (k + 1) % 3, (k + 2) % 3));
  expect_totals(4, 4 + rounds, "inverted old values");
  checkpoint("inverted old values");
endtask

// ============================================================================
// Restart point of a minority resync
// ============================================================================

// Minority resync of core m whose reference majority ends on a given kind of
// record, as the last record of the closed interval or in the open one. The
// cores are idle from that record until the resync ends, and m's fault is on
// the record path only, so its device and CSR state stay equal.
task automatic restart_after(input int m, input kind_t kind, input bit in_open, input bit kept);
  logic [31:0] patched;
  logic [31:0] expected;
  record_t     newest;

  wait_count(6);
  inject(m, FIELD_PC, 4 + m);
  wait_count(length_open - 1);
  if (in_open)
    tick(2);
  patch_next(kind);
  patched = reference.pc;
  tick();
  hold_valid(1);
  newest = history[position - 1].record;
  if (newest.pc != patched)
    fail($sformatf("%s at %08x was not the newest record", kind.name(), patched));

  wait_recovery();
  expected = kept ? newest.pc + 4 : newest.pc;
  if (setpc_address != expected)
    fail($sformatf("resync after %s at %08x restarted at %08x, expected %08x", kind.name(), newest.pc,
                   setpc_address, expected));
  tick(4);
  hold_valid(0);
  expect_unanimous($sformatf("resync after %s", kind.name()));
endtask

task automatic test_restart_point();
  io_store_rate = 0;
  set_latencies(1, 3, 0);
  set_interval(32);
  tick(100);

  // Kept: a device load that takes a byte from a receive FIFO, and a CSR swap
  restart_after(0, KIND_FIFO_LOAD, 1, 1);
  restart_after(1, KIND_CSR_SWAP, 0, 1);
  restart_after(2, KIND_FIFO_LOAD, 0, 1);
  restart_after(0, KIND_CSR_SWAP, 1, 1);

  // Dropped and executed again: a call, which writes its own PC + 4, and a branch
  restart_after(1, KIND_CALL, 1, 0);
  restart_after(2, KIND_BRANCH, 0, 0);
  expect_totals(6, 0, "restart points");

  tick(100);
  hold_valid(1);
  tick(8);
  for (int k = 0; k < 3; k++) begin
    if (machines[k].fifo_taken != fifo_loads())
      fail($sformatf("core %0d took %0d bytes from the receive FIFO for %0d loads", k,
                     machines[k].fifo_taken, fifo_loads()));
    if (machines[k].scratch !== reference.scratch)
      fail($sformatf("core %0d holds mscratch %08x, reference %08x", k, machines[k].scratch,
                     reference.scratch));
  end
  if (fifo_loads() != 2)
    fail($sformatf("%0d receive FIFO loads retired, expected 2", fifo_loads()));
  hold_valid(0);
  checkpoint("restart points");
endtask

// ============================================================================
// Cores in wfi after a recovery
// ============================================================================

task automatic idle_wait(input int cycles, input string label);
  int strikes_before;
  strikes_before = strikes_model;
  apb_expect(REG_STATUS, status_model(), 32'hFFFF_FFFF, $sformatf("STATUS in wfi %s", label));
  tick(cycles);
  apb_expect(REG_STATUS, status_model(), 32'hFFFF_FFFF, $sformatf("STATUS at the end of wfi %s", label));
  apb_expect(REG_STRIKES, strikes_model, 32'hFFFF_FFFF, "STRIKES after wfi");
  apb_expect(REG_EVENTS, events_model, 32'hFFFF_FFFF, "EVENTS after wfi");
  if (!restart_wait || strikes_model != strikes_before || aborts_model != 0 || reset_req)
    fail($sformatf("wfi %s: restart wait %0d, strikes %0d to %0d, aborts %0d, reset_req %0d", label,
                   restart_wait, strikes_before, strikes_model, aborts_model, reset_req));
endtask

// The cores leave wfi within a few cycles of each other
task automatic wake();
  controls[0].hold_valid_low = 0;
  tick(3);
  controls[2].hold_valid_low = 0;
  tick(3);
  controls[1].hold_valid_low = 0;
endtask

task automatic test_idle_restart();
  logic [31:0] data;

  io_store_rate = 0;
  set_latencies(0, 3, 1);
  set_interval(32);
  tick(100);

  // Minority resync, then 66,000 cycles of wfi on every core
  wait_count(12);
  inject(2, FIELD_RESULT, 4);
  wait_recovery_start();
  hold_valid(1);
  wait_recovery();
  idle_wait(66000, "after a minority resync");
  wake();
  expect_unanimous("wfi after a minority resync");
  apb_read(REG_LAST_RECOVERY, data);
  if (int'(data) < last_recovery - 1 || int'(data) > last_recovery + 2)
    fail($sformatf("LAST_RECOVERY reads %0d after wfi, measured %0d", data, last_recovery));

  // Three-way split, then wfi after the full rollback
  wait_count(8);
  inject(0, FIELD_RESULT, 9);
  inject(1, FIELD_RESULT, 21);
  wait_recovery_start();
  hold_valid(1);
  wait_recovery();
  idle_wait(5000, "after a full rollback");
  wake();
  expect_unanimous("wfi after a full rollback");
  apb_read(REG_LAST_RECOVERY, data);
  if (int'(data) < last_recovery - 1 || int'(data) > last_recovery + 2)
    fail($sformatf("LAST_RECOVERY reads %0d after wfi, measured %0d", data, last_recovery));
  if (window_expiries != 0)
    fail("restart wait ran out although every core woke within 8 cycles");
  expect_totals(1, 1, "wfi after recoveries");
  checkpoint("wfi after recoveries");
endtask

// ============================================================================
// A core that never restarts
// ============================================================================

task automatic test_dead_core();
  // Core 0 is valid already in the cycle in which the recovery ends, which is
  // not part of the restart wait, so the window opens one cycle later
  io_store_rate = 0;
  set_latencies(0, 0, 5);
  set_interval(32);
  tick(100);

  // Core 1 is restored by a resync and never presents a record again
  wait_count(10);
  inject(1, FIELD_RESULT, 7);
  wait_recovery_start();
  controls[1].silent = 1;
  wait_recovery();
  wait_window(1);
  tick();
  apb_expect(REG_STATUS, 32'h0000_0010, 32'h0000_0036, "STATUS after the restart wait ran out");

  // The next vote finds core 1: full rollback at the second strike
  wait_recovery();
  expect_totals(1, 1, "core 1 silent after its resync");
  wait_window(2);

  // And the third strike raises the reset request
  wait_reset_request();
  expect_totals(1, 1, "core 1 silent after the full rollback");
  apb_expect(REG_STATUS, 32'h0000_0038, 32'h0000_003E, "STATUS with reset_req");
  apb_expect(REG_EVENTS, 32'h7, 32'hF, "EVENTS with reset_req");
  tick(40);

  pulse_rst_n(10);
  early_resync(0);
  tick(200);
  checkpoint("after the reset request");
endtask

// ============================================================================
// Checkpoint moved to a dropped record
// ============================================================================

task automatic test_checkpoint_drop();
  kind_t       kind;
  record_t     dropped;
  logic [31:0] patched;
  int          m;

  io_store_rate = 0;
  set_latencies(2, 0, 4);
  set_interval(32);
  tick(100);

  for (int variant = 0; variant < 2; variant++) begin
    kind = (variant == 0) ? KIND_CALL : KIND_BRANCH;
    m    = (variant == 0) ? 2 : 0;

    // R closes the interval and a long divide leaves the open one empty
    wait_count(8);
    inject(m, FIELD_RESULT, 5 + variant);
    wait_count(length_open - 1);
    patch_next(kind);
    patched = reference.pc;
    tick();
    hold_valid(1);
    dropped = history[position - 1].record;
    if (dropped.pc != patched || !record_dropped(dropped) || record_type(dropped) != 1 - variant)
      fail($sformatf("%s at %08x did not close the interval as a record to drop", kind.name(), patched));
    wait_recovery();
    if (setpc_address != dropped.pc)
      fail($sformatf("resync restarted at %08x, expected the dropped %s at %08x", setpc_address,
                     kind.name(), dropped.pc));
    expect_occupancy(0, "after the resync");

    // R again, as the first record of the new interval
    release_one();
    if (history[position - 1].record.pc != dropped.pc)
      fail($sformatf("first record after the resync at %08x, expected %08x", history[position - 1].record.pc,
                     dropped.pc));
    expect_occupancy(1, "after the dropped record ran again");
    hold_valid(0);

    // A three-way split in the interval that R opens. The full rollback
    // undoes R and restarts at it.
    wait_count(10);
    inject((m + 1) % 3, FIELD_RESULT, 11);
    inject((m + 2) % 3, FIELD_RESULT, 19);
    wait_count(length_open - 1);
    hold_valid(1);
    tick(2);
    expect_occupancy(length_open - 1, "at the end of the interval");
    hold_valid(0);
    wait_recovery_start();
    hold_valid(1);
    wait_recovery();
    if (setpc_address != dropped.pc)
      fail($sformatf("full rollback restarted at %08x, expected the %s at %08x", setpc_address, kind.name(),
                     dropped.pc));
    if (record_type(dropped) == 1)
      for (int k = 0; k < 3; k++)
        if (machines[k].regs[dropped.rd] !== dropped.old)
          fail($sformatf("core %0d x%0d is %08x after the full rollback, expected %08x", k, dropped.rd,
                         machines[k].regs[dropped.rd], dropped.old));
    expect_occupancy(0, "after the full rollback");
    hold_valid(0);
    expect_unanimous($sformatf("full rollback to the %s", kind.name()));
    for (int i = 0; i < 8; i++)
      sample_occupancy("while retiring");
  end
  expect_totals(2, 2, "checkpoint moved to a dropped record");
  checkpoint("checkpoint moved to a dropped record");
endtask

// ============================================================================
// I/O store held until the records ahead of it are agreed (respin (a))
// ============================================================================

logic [31:0] held_pcs [$];

task automatic wait_accepts(input int accepts);
  int waited;
  waited = 0;
  while (io_accepts < accepts) begin
    tick();
    waited++;
    if (waited > 3000) begin
      fail($sformatf("I/O store %0d never accepted", accepts));
      return;
    end
  end
endtask

// The I/O store was accepted in cycle 4 of its own close, as the first record
// of the new interval
task automatic expect_held(input logic [31:0] store_pc, input string label);
  if (io_pc != store_pc)
    fail($sformatf("%s: I/O store at %08x accepted, expected %08x", label, io_pc, store_pc));
  if (io_wait != 4)
    fail($sformatf("%s: I/O store accepted %0d cycles after its close, expected 4", label, io_wait));
  if (!io_opened)
    fail($sformatf("%s: I/O store not the first record of its interval", label));
endtask

function automatic int writes_at(input device_write_t writes [$], input logic [31:0] pc);
  int found;
  found = 0;
  foreach (writes[i])
    if (writes[i].pc == pc)
      found++;
  return found;
endfunction

// The I/O store presented next, with records ahead of it in the open interval
task automatic held_store(input string label);
  int          accepts;
  int          votes;
  logic [31:0] store_pc;
  while (pending)
    tick();
  accepts = io_accepts;
  votes   = votes_model;
  patch_next(KIND_IO_STORE);
  store_pc = reference.pc;
  held_pcs.push_back(store_pc);
  wait_accepts(accepts + 1);
  hold_valid(1);
  expect_held(store_pc, label);
  if (votes_model != votes + 1 || strikes != 0)
    fail($sformatf("%s: %0d votes and %0d strikes after the held I/O store, expected one unanimous vote",
                   label, votes_model - votes, strikes));
  tick(4);
  expect_occupancy(1, label);
  hold_valid(0);
endtask

// The records presented next, in order, none of them a branch
task automatic patch_kinds(input kind_t kinds [$]);
  for (int tries = 0; tries < 8; tries++) begin
    if (code_index(reference.pc) + kinds.size() < CODE_WORDS - 1) begin
      foreach (kinds[i]) begin
        patch[reference.pc + 4 * i] = kinds[i];
        if (kinds[i] == KIND_IO_STORE)
          held_pcs.push_back(reference.pc + 4 * i);
      end
      return;
    end
    tick();
  end
endtask

task automatic test_held_io();
  kind_t       kinds [$];
  logic [31:0] store_pc;
  logic [31:0] opener_pc;
  int          accepts;

  respin_a      = 1;
  io_store_rate = 0;
  set_latencies(1, 0, 3);
  set_interval(32);
  tick(100);

  // Held in its close cycle and in cycles 1 to 3, accepted in cycle 4
  for (int i = 0; i < 3; i++) begin
    wait_count(3 + 9 * i);
    held_store($sformatf("I/O store after %0d records", 3 + 9 * i));
  end
  checkpoint("held I/O stores");

  // Three back to back, each the only record of its interval
  wait_count(12);
  accepts = io_accepts;
  kinds   = '{KIND_IO_STORE, KIND_IO_STORE, KIND_IO_STORE};
  patch_kinds(kinds);
  for (int i = 0; i < 3; i++) begin
    wait_accepts(accepts + i + 1);
    expect_held(held_pcs[held_pcs.size() - 3 + i], $sformatf("back-to-back I/O store %0d", i));
  end
  tick(20);
  checkpoint("back-to-back I/O stores");

  // On an empty open interval with no vote pending: accepted at once
  wait_count(length_open - 1);
  tick();
  hold_valid(1);
  tick(8);
  if (pending || count != 0)
    fail($sformatf("open interval holds %0d records, vote pending %0d", count, pending));
  accepts = io_accepts;
  patch_next(KIND_IO_STORE);
  held_pcs.push_back(reference.pc);
  hold_valid(0);
  wait_accepts(accepts + 1);
  if (io_wait != 0 || !io_opened)
    fail($sformatf("I/O store on an empty interval waited %0d cycles (first record %0d)", io_wait, io_opened));
  checkpoint("I/O store on an empty interval");

  // In each of the four cycles after a count close
  for (int offset = 1; offset <= 4; offset++) begin
    wait_count(length_open - 1);
    tick();
    tick(offset - 1);
    accepts = io_accepts;
    patch_next(KIND_IO_STORE);
    held_pcs.push_back(reference.pc);
    wait_accepts(accepts + 1);
    tick(12);
  end
  checkpoint("I/O stores after count closes");

  // Minority resync: the store stays held through the recovery. The store
  // ahead of it is kept by the resync, so the restart is at the I/O store.
  wait_count(4);
  inject(2, FIELD_RESULT, 7);
  wait_count(12);
  accepts = io_accepts;
  kinds   = '{KIND_STORE, KIND_IO_STORE};
  patch_kinds(kinds);
  store_pc = held_pcs[held_pcs.size() - 1];
  wait_recovery();
  expect_totals(1, 0, "I/O store held through a minority resync");
  if (setpc_address != store_pc)
    fail($sformatf("resync restarted at %08x, expected the held I/O store at %08x", setpc_address, store_pc));
  wait_accepts(accepts + 1);
  if (io_accept_cycle <= end_cycle || !io_opened)
    fail($sformatf("I/O store accepted in cycle %0d, the resync ended in cycle %0d", io_accept_cycle,
                   end_cycle));
  opener_pc = store_pc;

  // Second strike in the interval that the store opened: full rollback to
  // the record after it, and the next I/O store held through it
  wait_count(6);
  inject(0, FIELD_RESULT, 13);
  wait_count(12);
  accepts = io_accepts;
  patch_next(KIND_IO_STORE);
  store_pc = reference.pc;
  held_pcs.push_back(store_pc);
  wait_recovery();
  expect_totals(1, 1, "I/O store held through a full rollback");
  if (setpc_address != opener_pc + 4)
    fail($sformatf("full rollback restarted at %08x, expected %08x", setpc_address, opener_pc + 4));
  wait_accepts(accepts + 1);
  expect_held(store_pc, "I/O store after a full rollback");
  expect_unanimous("I/O store after a full rollback");
  checkpoint("I/O stores held through recoveries");

  // Three-way split in an interval opened by a held store
  wait_count(8);
  held_store("I/O store opening a split interval");
  opener_pc = held_pcs[held_pcs.size() - 1];
  wait_count(5);
  inject(0, FIELD_RESULT, 9);
  inject(1, FIELD_RESULT, 21);
  wait_count(14);
  accepts = io_accepts;
  patch_next(KIND_IO_STORE);
  store_pc = reference.pc;
  held_pcs.push_back(store_pc);
  wait_recovery();
  expect_totals(1, 2, "I/O store held through a three-way split");
  if (setpc_address != opener_pc + 4)
    fail($sformatf("full rollback restarted at %08x, expected %08x", setpc_address, opener_pc + 4));
  wait_accepts(accepts + 1);
  expect_held(store_pc, "I/O store after a three-way split");
  tick(200);
  checkpoint("held I/O store");

  // Every store reached the device exactly once
  foreach (held_pcs[i]) begin
    for (int k = 0; k < 3; k++)
      if (writes_at(machines[k].device_log, held_pcs[i]) != 1)
        fail($sformatf("core %0d sent the I/O store at %08x %0d times", k, held_pcs[i],
                       writes_at(machines[k].device_log, held_pcs[i])));
    if (writes_at(reference.device_log, held_pcs[i]) != 1)
      fail($sformatf("the reference sent the I/O store at %08x %0d times", held_pcs[i],
                     writes_at(reference.device_log, held_pcs[i])));
  end
endtask
