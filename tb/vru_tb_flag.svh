// ----------------------------------------------------------------------------
// vru_tb_flag.svh : escalated-rollback flag model and runs
// ----------------------------------------------------------------------------

// ============================================================================
// Escalated-rollback flag model
// ============================================================================

// A STATUS read that meets a rollback start leaves the model set or unknown.
// An unknown flag is learned from the next STATUS read that meets none.
localparam int FLAG_CLEAR   = 0;
localparam int FLAG_SET     = 1;
localparam int FLAG_UNKNOWN = 2;

// The bench learns of a rollback that follows an abort up to three cycles
// after the unit starts it, so a read within this many cycles of a start is
// not judged by the model.
localparam int EVENT_MARGIN = 6;

int     flag_model     = FLAG_CLEAR;
int     flag_checks    = 0;
int     rollbacks_seen = 0;
longint flag_event     = -1000;
longint reset_fell     = -1000;
bit     access_open    = 0;
bit     access_status  = 0;
longint access_start   = 0;
longint status_start   = 0;
longint status_end     = -1000;
bit     status_value   = 0;

// Rollback starts, from the bench's own count
always @(negedge clk) begin
  if (rollbacks_model < rollbacks_seen)
    rollbacks_seen = rollbacks_model;
  while (rollbacks_seen < rollbacks_model) begin
    rollbacks_seen++;
    flag_event = cycle;
    flag_model = (status_value && cycle - status_end <= EVENT_MARGIN) ? FLAG_UNKNOWN : FLAG_SET;
  end
end

always @(negedge rst_n) begin
  flag_model = FLAG_CLEAR;
  reset_fell = cycle;
end

// A presetn just after a completed read can drop its completion indication
// before the core side sees it, which leaves the flag set
always @(negedge presetn) begin
  if (trace)
    $display("TRACE PRS %0d", cycle);
  if (status_value && cycle - status_end <= EVENT_MARGIN)
    flag_model = FLAG_UNKNOWN;
end

// Transfers at the APB pins
always @(posedge pclk) begin
  if (!presetn) begin
    access_open = 0;
  end else if (apb_psel && !apb_penable) begin
    access_open   = 1;
    access_status = !apb_pwrite && apb_paddr[11:2] == REG_STATUS[11:2];
    access_start  = cycle;
  end else if (access_open && apb_psel && apb_penable && apb_pready === 1'b1) begin
    access_open = 0;
    if (access_status && !apb_pslverr)
      status_read_done(apb_prdata[8]);
  end
end

function automatic void status_read_done(input bit value);
  bit met_event;
  bit met_reset;
  if (trace)
    $display("TRACE STS %0d %0d %0d", cycle, access_start, value);
  met_event = flag_event >= access_start - EVENT_MARGIN;
  met_reset = reset_fell >= access_start - EVENT_MARGIN;
  if (!met_event && !met_reset && flag_model != FLAG_UNKNOWN) begin
    flag_checks++;
    if (value != (flag_model == FLAG_SET))
      fail($sformatf("STATUS read from cycle %0d returned the escalated-rollback flag as %0d, the model holds %0d",
                     access_start, value, flag_model == FLAG_SET));
  end
  if (met_reset)
    flag_model = FLAG_CLEAR;
  else if (met_event)
    flag_model = value ? FLAG_UNKNOWN : FLAG_SET;
  else
    flag_model = FLAG_CLEAR;
  status_start = access_start;
  status_end   = cycle;
  status_value = value;
endfunction

// ============================================================================
// Common steps
// ============================================================================

// Full rollback from a three-way split of the open interval, which the
// interval's vote finds lead records after the return
task automatic split_interval(input int lead);
  wait_count(4);
  inject(0, FIELD_RESULT, 11);
  inject(1, FIELD_RESULT, 12);
  wait_count(length_open - lead);
endtask

task automatic split_vote(input int lead, input string label);
  split_interval(lead);
  wait_recovery();
  expect_unanimous(label);
endtask

task automatic read_flag(output bit value);
  apb_do(0, REG_STATUS, 32'h0);
  if (!apb_done || apb_error)
    fail($sformatf("STATUS read: done %0d pslverr %0d", apb_done, apb_error));
  value = apb_data[8];
endtask

task automatic expect_flag(input bit value, input string label);
  bit seen;
  read_flag(seen);
  if (seen != value)
    fail($sformatf("%s: escalated-rollback flag reads %0d, expected %0d", label, seen, value));
endtask

// ============================================================================
// Clear-on-read flag, the sequences of its table
// ============================================================================

// The core side samples STATUS 2 cycles after the setup phase is taken
// (status_start) and sees the completion 2 cycles after the master takes
// apb_pready (status_end). A rollback start is visible in STATUS from the
// cycle in which the bench counts it. The sweep judges a read by the table
// only where it lies one cycle clear of both.
localparam int SAMPLE_FIRST   = 1;
localparam int SAMPLE_LAST    = 3;
localparam int COMPLETE_FIRST = 1;

task automatic flag_sweep(input bit set_before);
  bit     returned;
  bit     after;
  longint started;
  longint ended;
  longint event_cycle;
  int     before_hits;
  int     between_hits;
  string  label;

  before_hits  = 0;
  between_hits = 0;
  for (int lead = 1; lead <= 14; lead++) begin
    if (set_before && flag_model != FLAG_SET)
      split_vote(1, "flag set ahead of a sweep step");
    if (!set_before && flag_model != FLAG_CLEAR)
      expect_flag(1, "flag read ahead of a sweep step");
    split_interval(lead);
    read_flag(returned);
    started = status_start;
    ended   = status_end;
    wait_recovery();
    event_cycle = flag_event;
    label = $sformatf("sweep step %0d, flag %s before, rollback %0d cycles after the setup phase", lead,
                      set_before ? "set" : "clear", event_cycle - started);
    expect_unanimous(label);
    read_flag(after);

    // event, read completes: the read returns 1 and clears the flag
    if (event_cycle <= started + SAMPLE_FIRST) begin
      before_hits++;
      if (!returned || after)
        fail($sformatf("%s: read returned %0d, flag afterwards %0d, expected 1 and 0", label, returned, after));
    end

    // read samples, event, read completes: the flag stays set
    else if (event_cycle > started + SAMPLE_LAST && event_cycle <= ended + COMPLETE_FIRST) begin
      between_hits++;
      if (returned != set_before || !after)
        fail($sformatf("%s: read returned %0d, flag afterwards %0d, expected %0d and 1", label, returned, after,
                       set_before));
    end

    // Otherwise the read's own value tells on which side the event fell
    else if (set_before ? !returned : returned == after)
      fail($sformatf("%s: read returned %0d, flag afterwards %0d", label, returned, after));
  end
  if (before_hits == 0 || between_hits == 0)
    fail($sformatf("flag sweep, set before %0d: %0d reads after the rollback start and %0d around it",
                   set_before, before_hits, between_hits));
  note($sformatf("flag sweep, set before %0d: %0d reads after the rollback start, %0d around it", set_before,
                 before_hits, between_hits));
endtask

// STATUS read cut short by presetn at each step of its access phase. A read
// that the master did not complete leaves the flag set however far the
// handshake went. Any other access completes before the flag is read again.
task automatic presetn_sweep();
  bit     completed;
  bit     after;
  int     cut_after_sample;
  longint fell;
  longint started;
  longint ended;
  string  label;

  cut_after_sample = 0;
  for (int step = 0; step < 20; step++) begin
    if (flag_model != FLAG_SET)
      split_vote(1, "flag set ahead of a presetn step");
    fork
      apb_do(0, REG_STATUS, 32'h0);
      begin
        wait (apb_penable === 1'b1);
        #(10.0 * step + 3.3);
        presetn = 1'b0;
        fell    = cycle;
      end
    join
    completed = apb_done;
    started   = access_start;
    ended     = status_end;
    #(60.0 + 7.1 * (step % 3));
    presetn = 1'b1;
    label = $sformatf("STATUS read cut by presetn %0d ns into its access phase", 10 * step + 3);

    // Other accesses: a read, a write to STATUS and a read outside the map
    // that decodes to STATUS in its low bits
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after presetn");
    apb_do(1, REG_STATUS, 32'hFFFF_FFFF);
    apb_do(0, 12'h408, 32'h0);
    if (!apb_done || !apb_error)
      fail($sformatf("%s: read of unmapped 408 done %0d pslverr %0d", label, apb_done, apb_error));
    read_flag(after);

    if (!completed) begin
      if (fell >= started + SAMPLE_LAST)
        cut_after_sample++;
      if (!after)
        fail($sformatf("%s: flag lost without a completed read", label));
    end else if (fell > ended + 3 && after)
      fail($sformatf("%s: flag kept after the read completed and returned it", label));
  end
  if (cut_after_sample == 0)
    fail("no STATUS read was cut by presetn after the core side had sampled it");
  note($sformatf("%0d STATUS reads cut by presetn after the core side had sampled them", cut_after_sample));
endtask

task automatic test_flag_table();
  io_store_rate = 0;
  set_latencies(1, 0, 2);
  set_interval(32);
  tick(40);

  // A minority resync is no escalation
  expect_flag(0, "after reset");
  wait_count(6);
  inject(2, FIELD_RESULT, 3);
  wait_recovery();
  expect_unanimous("minority resync");
  expect_flag(0, "after a minority resync");

  // Rows of the table
  flag_sweep(0);
  flag_sweep(1);
  presetn_sweep();

  // Rollback after an abort
  controls[1].ready_mode = READY_LOW;
  wait_count(6);
  inject(0, FIELD_RESULT, 2);
  wait_abort();
  controls[1].ready_mode = READY_ALWAYS;
  wait_recovery();
  expect_unanimous("rollback after an abort");
  expect_flag(1, "after a rollback that follows an abort");
  expect_flag(0, "after the read that returned it");
  checkpoint("clear-on-read flag");
endtask

// ============================================================================
// Clear-on-read flag across each reset alone
// ============================================================================

task automatic test_flag_resets();
  io_store_rate = 0;
  set_latencies(0, 2, 1);
  set_interval(32);
  tick(40);

  // presetn alone with the flag set, and a read in the first cycle after it
  split_vote(1, "rollback before presetn");
  #3.1;
  presetn = 1'b0;
  tick(9);
  #1.7;
  presetn = 1'b1;
  expect_flag(1, "first read after presetn");
  expect_flag(0, "second read after presetn");

  // Rollback while presetn is low
  split_interval(6);
  #2.3;
  presetn = 1'b0;
  wait_recovery();
  #4.9;
  presetn = 1'b1;
  expect_flag(1, "first read after a rollback under presetn");
  expect_unanimous("rollback under presetn");
  expect_flag(0, "second read after a rollback under presetn");

  // rst_n alone in mid-traffic with the flag set, and a read in the first
  // cycle after it, which the APB side may still refuse
  split_vote(1, "rollback before rst_n");
  #3.1;
  rst_n = 1'b0;
  tick(12);
  #4.4;
  rst_n = 1'b1;
  apb_do(0, REG_STATUS, 32'h0);
  if (!apb_done || (apb_error ? apb_data != 32'h0 : apb_data[8] != 1'b0))
    fail($sformatf("first read after rst_n: done %0d pslverr %0d data %08x", apb_done, apb_error, apb_data));
  expect_flag(0, "second read after rst_n");

  // The first rollback after the reset sets the flag again
  split_vote(1, "rollback after rst_n");
  expect_flag(1, "after the first rollback after rst_n");
  expect_flag(0, "after the read that returned it");

  // rst_n at each step of a STATUS read with the flag set
  for (int step = 0; step < 6; step++) begin
    split_vote(1, "rollback before rst_n in a read");
    fork
      apb_do(0, REG_STATUS, 32'h0);
      begin
        wait (apb_penable === 1'b1);
        #(20.0 * step + 5.3);
        rst_n = 1'b0;
      end
    join
    if (!apb_done || (apb_error && apb_data != 32'h0))
      fail($sformatf("STATUS read cut by rst_n at step %0d: done %0d pslverr %0d data %08x", step, apb_done,
                     apb_error, apb_data));
    tick(12);
    #2.2;
    rst_n = 1'b1;
    tick(30);
    expect_flag(0, $sformatf("after rst_n at step %0d of a read", step));
  end
  checkpoint("clear-on-read flag across resets");
endtask

