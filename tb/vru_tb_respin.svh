// ----------------------------------------------------------------------------
// vru_tb_respin.svh : held I/O store runs of respin (a)
// ----------------------------------------------------------------------------

// ============================================================================
// Stall budget of the held I/O store (respin (a))
// ============================================================================

// Records change at the falling edge, so the check at the output budget,
// 3.3 ns before the rising edge, sees the stall that the record of the same
// cycle has raised. A store that was not held at the previous check and is
// held now shows that the stall follows valid and io with no clock edge.
// The bench resolves a vote at the end of its cycle 4, in which the unit
// has already dropped the pending flag.
int held_checks      = 0;
int held_first_cycle = 0;
bit held_before      = 0;

always @(negedge clk) begin
  #(period_ns / 2.0 - 3.3);
  if (respin_a && rst_n && reference != null)
    check_held_stall();
end

function automatic void check_held_stall();
  bit held;
  held = 0;
  for (int k = 0; k < 3; k++)
    if (ret_valid[k] && ret_io[k] && (counts[k] != 0 || (pending && cycle < close_cycle + 4)))
      held = 1;
  if (held) begin
    held_checks++;
    if (!held_before)
      held_first_cycle++;
    if (ret_stall !== 3'b111)
      fail($sformatf("I/O store not held at the output budget, its device write leaves before the vote (stall %b, io %b)",
                     ret_stall, ret_valid & ret_io));
  end
  held_before = held;
endfunction

// ============================================================================
// Held I/O store at each position of its interval (respin (a))
// ============================================================================

// Position 0: first record of an empty interval with no vote pending.
// 1: middle of the interval. 2: where the count close would fall. 3: two
// cycles after a count close, with its vote pending. A split of 0 gives the
// failed vote a minority resync, 1 a full rollback.
task automatic held_position(input int position, input int split);
  int          accepts;
  logic [31:0] store_pc;
  string       label;

  label   = $sformatf("I/O store at position %0d, split %0d", position, split);
  accepts = io_accepts;

  // Store opening an empty interval, then a failed vote on that interval
  if (position == 0) begin
    wait_count(length_open - 1);
    tick();
    hold_valid(1);
    tick(8);
    patch_next(KIND_IO_STORE);
    store_pc = reference.pc;
    held_pcs.push_back(store_pc);
    hold_valid(0);
    wait_accepts(accepts + 1);
    if (io_wait != 0 || !io_opened)
      fail($sformatf("%s: waited %0d cycles (first record %0d)", label, io_wait, io_opened));
    wait_count(3);
    inject(2, FIELD_RESULT, 6);
    if (split)
      inject(0, FIELD_RESULT, 8);
    wait_recovery();
    expect_unanimous(label);
    return;
  end

  // Faults in the records ahead of the store
  wait_count(4);
  inject(2, FIELD_RESULT, 5);
  if (split)
    inject(1, FIELD_RESULT, 9);
  case (position)
    1: wait_count(length_open / 2);
    2: wait_count(length_open - 1);
    default: begin
      wait_count(length_open - 1);
      tick(2);
    end
  endcase
  patch_next(KIND_IO_STORE);
  store_pc = reference.pc;
  held_pcs.push_back(store_pc);
  wait_recovery();
  wait_accepts(accepts + 1);
  if (io_pc != store_pc)
    fail($sformatf("%s: I/O store at %08x accepted, expected %08x", label, io_pc, store_pc));
  if (io_accept_cycle <= end_cycle)
    fail($sformatf("%s: accepted in cycle %0d, the recovery ended in cycle %0d", label, io_accept_cycle,
                   end_cycle));
  expect_unanimous(label);
endtask

task automatic test_held_positions();
  respin_a      = 1;
  io_store_rate = 0;
  set_latencies(2, 0, 1);
  set_interval(24);
  tick(40);

  for (int position = 0; position < 4; position++)
    for (int split = 0; split < 2; split++)
      held_position(position, split);
  tick(100);
  checkpoint("held I/O stores at each position");

  // Every core sent each store as often as the reference, and at least once
  foreach (held_pcs[i]) begin
    int sent;
    sent = writes_at(reference.device_log, held_pcs[i]);
    if (sent == 0)
      fail($sformatf("the I/O store at %08x never reached the device", held_pcs[i]));
    for (int k = 0; k < 3; k++)
      if (writes_at(machines[k].device_log, held_pcs[i]) != sent)
        fail($sformatf("core %0d sent the I/O store at %08x %0d times, the reference %0d", k, held_pcs[i],
                       writes_at(machines[k].device_log, held_pcs[i]), sent));
  end
  if (held_first_cycle == 0)
    fail("no held I/O store was checked in its first cycle");
  note($sformatf("%0d held cycles checked at the stall budget, %0d of them first cycles", held_checks,
                 held_first_cycle));
endtask

