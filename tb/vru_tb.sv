// ----------------------------------------------------------------------------
// vru_tb.sv : self-checking top-level testbench of the voter
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// A derivative's design file sets the log depth for the RTL and the bench alike
`ifndef VRU_LOG_DEPTH
`define VRU_LOG_DEPTH 256
`endif

module vru_tb;
  import vru_bench_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns = 13.333;
  logic clk       = 1'b0;
  logic clk_held  = 1'b0;
  logic pclk      = 1'b0;
  logic rst_n     = 1'b0;
  logic presetn   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk & ~clk_held;
  end

  // The APB clock starts at an offset that no multiple of the core period meets
  initial begin
    #3.71;
    forever #20.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Nets
  // ==========================================================================

  logic [2:0]  ret_valid;
  logic [31:0] ret_pc      [3];
  logic [4:0]  ret_rd      [3];
  logic [31:0] ret_result  [3];
  logic [31:0] ret_st_addr [3];
  logic [31:0] ret_st_data [3];
  logic [3:0]  ret_st_mask [3];
  logic [31:0] ret_old     [3];
  logic [2:0]  ret_io;
  logic [2:0]  ret_stall;
  logic [3:0]  restore_op   [3];
  logic [31:0] restore_addr [3];
  logic [31:0] restore_data [3];
  logic [3:0]  restore_mask [3];
  logic [2:0]  restore_ready;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = 12'h0;
  logic [31:0] apb_pwdata  = 32'h0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        reset_req;
  logic        test_mode   = 1'b0;
  logic [8:0]  scan_out;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  vru dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .ret0_valid     (ret_valid[0]),
    .ret0_pc        (ret_pc[0]),
    .ret0_rd        (ret_rd[0]),
    .ret0_result    (ret_result[0]),
    .ret0_st_addr   (ret_st_addr[0]),
    .ret0_st_data   (ret_st_data[0]),
    .ret0_st_mask   (ret_st_mask[0]),
    .ret0_old       (ret_old[0]),
    .ret0_io        (ret_io[0]),
    .ret1_valid     (ret_valid[1]),
    .ret1_pc        (ret_pc[1]),
    .ret1_rd        (ret_rd[1]),
    .ret1_result    (ret_result[1]),
    .ret1_st_addr   (ret_st_addr[1]),
    .ret1_st_data   (ret_st_data[1]),
    .ret1_st_mask   (ret_st_mask[1]),
    .ret1_old       (ret_old[1]),
    .ret1_io        (ret_io[1]),
    .ret2_valid     (ret_valid[2]),
    .ret2_pc        (ret_pc[2]),
    .ret2_rd        (ret_rd[2]),
    .ret2_result    (ret_result[2]),
    .ret2_st_addr   (ret_st_addr[2]),
    .ret2_st_data   (ret_st_data[2]),
    .ret2_st_mask   (ret_st_mask[2]),
    .ret2_old       (ret_old[2]),
    .ret2_io        (ret_io[2]),
    .ret0_stall     (ret_stall[0]),
    .ret1_stall     (ret_stall[1]),
    .ret2_stall     (ret_stall[2]),
    .restore0_op    (restore_op[0]),
    .restore0_addr  (restore_addr[0]),
    .restore0_data  (restore_data[0]),
    .restore0_mask  (restore_mask[0]),
    .restore0_ready (restore_ready[0]),
    .restore1_op    (restore_op[1]),
    .restore1_addr  (restore_addr[1]),
    .restore1_data  (restore_data[1]),
    .restore1_mask  (restore_mask[1]),
    .restore1_ready (restore_ready[1]),
    .restore2_op    (restore_op[2]),
    .restore2_addr  (restore_addr[2]),
    .restore2_data  (restore_data[2]),
    .restore2_mask  (restore_mask[2]),
    .restore2_ready (restore_ready[2]),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .reset_req      (reset_req),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (9'h0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench cores
  // ==========================================================================

  vru_bench_core core0 (
    .clk (clk), .rst_n (rst_n),
    .ret_valid (ret_valid[0]), .ret_pc (ret_pc[0]), .ret_rd (ret_rd[0]), .ret_result (ret_result[0]),
    .ret_st_addr (ret_st_addr[0]), .ret_st_data (ret_st_data[0]), .ret_st_mask (ret_st_mask[0]),
    .ret_old (ret_old[0]), .ret_io (ret_io[0]), .ret_stall (ret_stall[0]),
    .restore_op (restore_op[0]), .restore_addr (restore_addr[0]), .restore_data (restore_data[0]),
    .restore_mask (restore_mask[0]), .restore_ready (restore_ready[0])
  );

  vru_bench_core core1 (
    .clk (clk), .rst_n (rst_n),
    .ret_valid (ret_valid[1]), .ret_pc (ret_pc[1]), .ret_rd (ret_rd[1]), .ret_result (ret_result[1]),
    .ret_st_addr (ret_st_addr[1]), .ret_st_data (ret_st_data[1]), .ret_st_mask (ret_st_mask[1]),
    .ret_old (ret_old[1]), .ret_io (ret_io[1]), .ret_stall (ret_stall[1]),
    .restore_op (restore_op[1]), .restore_addr (restore_addr[1]), .restore_data (restore_data[1]),
    .restore_mask (restore_mask[1]), .restore_ready (restore_ready[1])
  );

  vru_bench_core core2 (
    .clk (clk), .rst_n (rst_n),
    .ret_valid (ret_valid[2]), .ret_pc (ret_pc[2]), .ret_rd (ret_rd[2]), .ret_result (ret_result[2]),
    .ret_st_addr (ret_st_addr[2]), .ret_st_data (ret_st_data[2]), .ret_st_mask (ret_st_mask[2]),
    .ret_old (ret_old[2]), .ret_io (ret_io[2]), .ret_stall (ret_stall[2]),
    .restore_op (restore_op[2]), .restore_addr (restore_addr[2]), .restore_data (restore_data[2]),
    .restore_mask (restore_mask[2]), .restore_ready (restore_ready[2])
  );

  bench_machine machines [3];
  core_control  controls [3];

  // ==========================================================================
  // Errors, figures and trace
  // ==========================================================================

  localparam int LOG_DEPTH        = `VRU_LOG_DEPTH;
  localparam int INTERVAL_MAX     = LOG_DEPTH / 2;
  localparam int MINORITY_BOUND   = 2 * LOG_DEPTH + 48;
  localparam int ROLLBACK_BOUND   = LOG_DEPTH + 14;
  localparam int KIND_MINORITY    = 1;
  localparam int KIND_ROLLBACK    = 2;

  longint cycle               = 0;
  int     error_count         = 0;
  bit     trace               = 0;
  bit     show_ports          = 0;
  int     vote_latency_worst  = -1;
  int     minority_worst      = -1;
  int     rollback_worst      = -1;
  int     retire_per_kcycle   = -1;
  int     log_depth_measured  = -1;
  bit     figures_recovery    = 0;

  // Directed case that is running, named ahead of each of its errors
  string  case_name           = "";

  // A run stops at its hundredth error, so a broken design costs little time
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 60 && case_name != "")
      $display("ERROR cycle %0d: %s: %s", cycle, case_name, message);
    else if (error_count <= 60)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == 100) begin
      $display("cycles %0d, errors %0d", cycle, error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  function automatic string record_text(input record_t r);
    return $sformatf("%08x %0d %08x %08x %08x %0x %08x %0d", r.pc, r.rd, r.result, r.st_addr,
                     r.st_data, r.st_mask, r.old, r.io);
  endfunction

  function automatic record_t pin_record(input int k);
    record_t r;
    r.pc        = ret_pc[k];
    r.rd        = ret_rd[k];
    r.result    = ret_result[k];
    r.st_addr   = ret_st_addr[k];
    r.st_data   = ret_st_data[k];
    r.st_mask   = ret_st_mask[k];
    r.old       = ret_old[k];
    r.io        = ret_io[k];
    r.next_pc   = 32'h0;
    r.fifo_pop  = 1'b0;
    r.csr_write = 1'b0;
    r.csr_next  = 32'h0;
    return r;
  endfunction

  function automatic bit same_record(input record_t a, input record_t b);
    return a.pc == b.pc && a.rd == b.rd && a.result == b.result && a.st_addr == b.st_addr
        && a.st_data == b.st_data && a.st_mask == b.st_mask && a.old == b.old && a.io == b.io;
  endfunction

  // ==========================================================================
  // Reference model state
  // ==========================================================================

  typedef struct {
    record_t record;
    longint  cycle;
  } history_t;

  bench_machine reference;
  history_t     history [$];
  int           position        = 0;

  // Intervals: the open one (O) and the closed one whose vote is pending (C)
  int           count           = 0;
  int           counts [3];
  int           open_start      = 0;
  bit           open_io         = 0;
  logic [31:0]  interval_starts [$];
  int           length_open     = INTERVAL_MAX;
  int           length_register = INTERVAL_MAX;
  bit           pending         = 0;
  longint       close_cycle     = -100;
  int           closed_start    = 0;
  bit           closed_io       = 0;
  logic [31:0]  crc       [3];
  logic [31:0]  crc_prev  [3];
  logic [31:0]  signature [3];

  // Votes and recoveries
  int           strikes         = 0;
  int           votes_model     = 0;
  int           strikes_model   = 0;
  int           resyncs_model   = 0;
  int           rollbacks_model = 0;
  int           aborts_model    = 0;
  int           recoveries_done = 0;
  logic [3:0]   events_model    = 4'h0;
  logic [3:0]   enable_model    = 4'h0;
  longint       irq_stable      = 0;
  bit           irq_hold        = 0;
  int           last_minority   = 3;
  bit           minority_known  = 1;
  bit           last_aborted    = 0;
  int           last_recovery   = 0;

  bit           recovery_active = 0;
  int           recovery_kind   = 0;
  int           minority        = 0;
  int           majority        = 0;
  longint       recovery_close  = 0;
  longint       decision_cycle  = 0;
  longint       deadline        = 0;
  longint       abort_window    = -100;
  bit           after_abort     = 0;
  int           port_commands [3];
  bit           setpc_presented = 0;
  bit           setpc_taken   [3];
  logic [31:0]  setpc_address   = 32'h0;
  bit           end_check       = 0;
  longint       end_cycle       = 0;
  bit           restart_wait    = 0;
  longint       wait_first      = -1;
  int           window_expiries = 0;
  bit           reset_expected  = 0;
  longint       reset_cycle     = 0;
  longint       rise_cycle      = 0;
  bit           waiting_closer  = 0;
  logic [3:0]   previous_op   [3];
  record_t      previous_command [3];
  bit           previous_taken [3];
  longint       accepted_total [3];
  lane_model    lanes [3];
  bit           resync_dropped  = 0;
  bit           resync_below    = 0;
  bit           redo_agreed     = 0;
  bit           kept_agreed     = 0;
  bit           idle_rollback   = 0;
  int           idle_core       = 0;
  bit           open_rollback   = 0;
  logic [31:0]  open_pc         = 32'h0;

  // Command rate on each restore port: the cycle by which the next command
  // must be presented, and the last cycle in which a command was held
  longint       rate_due      [3];
  longint       held_cycle    [3];
  int           rate_checks     = 0;
  int           rate_after_hold = 0;

  // Cycles in which each port first presented and took each register of
  // the vote of a full rollback
  longint       vote_presented [3][32];
  longint       vote_taken     [3][32];
  bit           vote_timed      = 0;
  int           vote_checks     = 0;
  int           vote_waits      = 0;

  // Bits of the register vote in which the two cores other than k alone
  // held a one, so that their AND term decided the bit
  logic [31:0]  pair_ones [3];

  // Held I/O store of respin (a)
  bit           respin_a        = 0;
  longint       io_first        = -1;
  int           io_accepts      = 0;
  int           io_wait         = 0;
  bit           io_opened       = 0;
  longint       io_accept_cycle = -1;
  logic [31:0]  io_pc           = 32'h0;

  // A dropped record leaves a majority lane alone only when that lane's
  // open interval is as long as the reference majority's. A lane that leads
  // walks back over the entries beyond the reference's newest, and over the
  // dropped record too, on its own port.
  bit           drops_newest [3];
  int           walk_entries [3];

  function automatic void model_reset();
    reference.reset();
    history.delete();
    position        = 0;
    set_counts(0);
    open_start      = 0;
    open_io         = 0;
    interval_starts.delete();
    length_open     = INTERVAL_MAX;
    length_register = INTERVAL_MAX;
    pending         = 0;
    close_cycle     = -100;
    strikes         = 0;
    votes_model     = 0;
    strikes_model   = 0;
    resyncs_model   = 0;
    rollbacks_model = 0;
    events_model    = 4'h0;
    enable_model    = 4'h0;
    irq_stable      = cycle;
    last_minority   = 3;
    minority_known  = 1;
    last_aborted    = 0;
    last_recovery   = 0;
    recovery_active = 0;
    restart_wait    = 0;
    wait_first      = -1;
    window_expiries = 0;
    reset_expected  = 0;
    end_check       = 0;
    waiting_closer  = 0;
    abort_window    = -100;
    redo_agreed     = 0;
    kept_agreed     = 0;
    idle_rollback   = 0;
    idle_core       = 0;
    open_rollback   = 0;
    open_pc         = 32'h0;
    for (int k = 0; k < 3; k++) begin
      crc[k]            = CRC_INIT;
      crc_prev[k]       = CRC_INIT;
      signature[k]      = CRC_INIT;
      previous_op[k]    = 4'd0;
      previous_taken[k] = 0;
      controls[k].reset();
      lanes[k].reset();
      pair_ones[k]      = 32'h0;
      rate_due[k]       = -1;
      held_cycle[k]     = -100;
    end
  endfunction

  initial begin
    for (int k = 0; k < 3; k++) begin
      machines[k]       = new();
      controls[k]       = new();
      lanes[k]          = new();
      accepted_total[k] = 0;
    end
    core0.machine = machines[0];
    core1.machine = machines[1];
    core2.machine = machines[2];
    core0.control = controls[0];
    core1.control = controls[1];
    core2.control = controls[2];
    reference = new();
    model_reset();
    trace      = $test$plusargs("trace");
    show_ports = $test$plusargs("ports");
    respin_a   = $test$plusargs("respin_a");
  end

  always @(negedge rst_n) begin
    if (reference != null)
      model_reset();
  end

  // Stalls fall at the third clock edge after rst_n rises, or at the first
  // when test_mode bypasses the reset synchronizer
  int release_cycles = 3;

  always @(posedge rst_n) begin
    rise_cycle     = cycle;
    release_cycles = test_mode ? 1 : 3;
    if (trace)
      $display("TRACE RST %0d", cycle);
  end

  always @(negedge clk)
    bench_cycle = cycle;

  // ==========================================================================
  // Observer, once per core clock cycle
  // ==========================================================================

  always @(posedge clk) begin
    if (reference != null)
      observe();
    cycle++;
  end

  int reset_low_cycles = 0;

  function automatic void observe();
    if (!rst_n) begin
      // Judge nothing before the reset has been seen by a clock edge
      reset_low_cycles++;
      if (reset_low_cycles < 3)
        return;
      for (int k = 0; k < 3; k++) begin
        if (!ret_stall[k])
          fail($sformatf("stall of core %0d low while rst_n is low", k));
        if (restore_op[k] != 4'd0)
          fail($sformatf("restore port %0d not idle while rst_n is low", k));
      end
      if (irq || reset_req)
        fail("irq or reset_req high while rst_n is low");
      return;
    end
    reset_low_cycles = 0;

    if (!(ret_stall[0] == ret_stall[1] && ret_stall[1] == ret_stall[2]))
      fail($sformatf("stall outputs differ: %b", ret_stall));

    if (pending && !recovery_active && !reset_expected && cycle >= close_cycle + 4)
      resolve_vote();
    if (recovery_active && cycle > deadline)
      abort_recovery();

    observe_retire();
    observe_restore();
    observe_outputs();
  endfunction

  // --------------------------------------------------------------------------
  // Retirement, stall and interval closes
  // --------------------------------------------------------------------------

  function automatic void observe_retire();
    record_t pins [3];
    bit      accept [3];
    bit      stall;
    bit      all_valid;
    bit      any_valid;
    bit      would_io;
    bit      would_count;
    bit      io_held;
    int      leaders_in;
    int      leaders_out;

    // Close rules per core, as the unit applies them
    stall       = ret_stall[0];
    all_valid   = &ret_valid;
    any_valid   = |ret_valid;
    would_io    = 0;
    would_count = 0;
    for (int k = 0; k < 3; k++) begin
      pins[k] = pin_record(k);
      if (ret_valid[k] && record_type(pins[k]) == 3 && counts[k] != 0)
        would_io = 1;
      if (ret_valid[k] && counts[k] + 1 >= length_open)
        would_count = 1;
    end

    // Respin (a) also stalls an I/O store that has unagreed records ahead of it
    io_held = 0;
    if (respin_a) begin
      for (int k = 0; k < 3; k++)
        if (ret_valid[k] && ret_io[k] && (counts[k] != 0 || pending))
          io_held = 1;
      if (!(|(ret_valid & ret_io)))
        io_first = -1;
      else if (io_first < 0)
        io_first = cycle;
    end

    // The restart wait begins in the cycle after the recovery ends. Once a
    // core is valid it lasts 8 cycles at most.
    if (restart_wait && cycle > end_cycle + 1) begin
      if (wait_first < 0 && any_valid)
        wait_first = cycle;
      if (wait_first >= 0 && cycle >= wait_first + 8 && !all_valid) begin
        restart_wait = 0;
        window_expiries++;
        note($sformatf("restart wait ran out, first valid in cycle %0d, valid %b", wait_first, ret_valid));
      end
    end

    // Stall against the model
    if (recovery_active) begin
      if (!stall)
        fail("stall low while a recovery runs");
    end else if (reset_expected) begin
      if (!stall && cycle >= reset_cycle + 3)
        fail("stall low after reset_req");
    end else if (restart_wait) begin
      // The unit may take one cycle after the last set-PC to end the recovery
      if (all_valid && stall && cycle > end_cycle + 1 && !io_held)
        fail("stall still high in a cycle with all three cores valid after the restart");
      if (!all_valid && any_valid && !stall)
        fail($sformatf("stall low before all three cores restarted or 8 cycles passed (valid %b)", ret_valid));
    end else if (cycle < rise_cycle + release_cycles) begin
      if (!stall && any_valid)
        fail("stall low before the synchronized reset was released");
    end else if (stall && cycle >= rise_cycle + release_cycles) begin
      // An I/O store into an empty interval closes nothing, so it is not held
      if (!(pending && (would_io || would_count)) && !io_held)
        fail($sformatf("unexpected stall (count %0d of %0d, pending %0d)", count, length_open, pending));
    end

    // The I/O close of respin (a) happens in the cycle that holds the store,
    // and a restart wait ends there too
    if (io_held && stall && would_io && !pending && !recovery_active && !reset_expected
        && !(restart_wait && !all_valid) && cycle >= rise_cycle + release_cycles)
      close_interval();
    if (io_held && restart_wait && all_valid)
      restart_wait = 0;

    if (stall && pending && !recovery_active && !reset_expected && cycle < close_cycle + 4
        && (would_io || would_count || io_held))
      waiting_closer = 1;

    for (int k = 0; k < 3; k++) begin
      accept[k] = ret_valid[k] && !stall;
      if (accept[k])
        accepted_total[k]++;
    end
    if (stall || !any_valid)
      return;

    // Cores that a test has not set back retire in lockstep
    leaders_in  = 0;
    leaders_out = 0;
    for (int k = 0; k < 3; k++)
      if (!controls[k].lagging && !controls[k].silent) begin
        if (accept[k])
          leaders_in++;
        else
          leaders_out++;
      end
    if (leaders_in != 0 && leaders_out != 0) begin
      fail($sformatf("records accepted from only some cores (valid %b), lockstep lost", ret_valid));
      return;
    end
    if (all_valid)
      restart_wait = 0;
    accept_cycle(pins, accept, leaders_in != 0, would_io, would_count);
  endfunction

  function automatic void accept_cycle(input record_t pins [3], input bit accept [3], input bit leaders,
                                       input bit would_io, input bit would_count);
    record_t clean;

    // Vote latency and closes during a pending vote. A store held by
    // respin (a) closes nothing when it is accepted.
    if (would_io || would_count) begin
      if (pending)
        fail($sformatf("interval closed %0d cycles after the previous close, while its vote was pending",
                       cycle - close_cycle));
      if (waiting_closer)
        measure_latency();
    end else if (respin_a && waiting_closer)
      measure_latency();
    waiting_closer = 0;

    // A device write leaves only once every record ahead of it is agreed
    if (respin_a)
      for (int k = 0; k < 3; k++)
        if (accept[k] && record_type(pins[k]) == 3 && (pending || counts[k] != 0))
          fail($sformatf("device write of core %0d at pc %08x before the vote (open interval %0d, pending %0d)",
                         k, pins[k].pc, counts[k], pending));

    // Reference step, with the cores in lockstep
    if (leaders) begin
      clean = reference.fetch();
      if (position < history.size()) begin
        if (!same_record(history[position].record, clean))
          note($sformatf("re-executed record differs at position %0d", position));
        if (record_type(clean) == 3 && respin_a)
          fail($sformatf("device write at pc %08x repeated after a rollback", clean.pc));
        else if (record_type(clean) == 3)
          note($sformatf("speculative device write at pc %08x repeated after a rollback", clean.pc));
        if (recovery_kind == KIND_MINORITY && side_effect(history[position].record))
          fail($sformatf("record at pc %08x with a side effect executed again after a minority resync",
                         clean.pc));
        history[position].record = clean;
        history[position].cycle  = cycle;
      end else begin
        history_t entry;
        entry.record = clean;
        entry.cycle  = cycle;
        history.push_back(entry);
      end
      reference.commit(clean);
      position++;
    end

    for (int k = 0; k < 3; k++) begin
      if (!accept[k])
        continue;
      if (trace)
        $display("TRACE ACC %0d %0d %s", cycle, k, record_text(pins[k]));
      if (leaders && !controls[k].diverged && !controls[k].showing_fault && !same_record(pins[k], clean))
        fail($sformatf("core %0d record [%s] differs from the reference [%s]", k,
                       record_text(pins[k]), record_text(clean)));
    end

    // Interval bookkeeping and signatures
    if (would_io)
      close_interval();
    if (leaders && respin_a && record_type(clean) == 3) begin
      io_accepts++;
      io_wait         = (io_first < 0) ? 0 : int'(cycle - io_first);
      io_opened       = count == 0;
      io_accept_cycle = cycle;
      io_pc           = clean.pc;
      io_first        = -1;
    end

    // Any core's first record into an empty interval freezes its length
    if (count == 0)
      length_open = length_register;
    if (leaders && count == 0) begin
      open_start  = position - 1;
      open_io     = record_type(clean) == 3;
      interval_starts.push_back(open_io ? clean.pc + 4 : clean.pc);
      if (interval_starts.size() > 8)
        void'(interval_starts.pop_front());
    end
    for (int k = 0; k < 3; k++)
      if (accept[k]) begin
        crc_prev[k] = crc[k];
        crc[k]      = crc_fold(crc[k], pins[k]);
        counts[k]++;
        lanes[k].accept(pins[k]);
      end
    count = (counts[0] > counts[1]) ? counts[0] : counts[1];
    count = (counts[2] > count) ? counts[2] : count;
    if (!would_io && would_count)
      close_interval();
  endfunction

  function automatic void measure_latency();
    int latency;
    latency = int'(cycle - close_cycle);
    if (latency > 5)
      fail($sformatf("vote latency %0d cycles", latency));
    if (latency > vote_latency_worst)
      vote_latency_worst = latency;
  endfunction

  function automatic void close_interval();
    for (int k = 0; k < 3; k++) begin
      lanes[k].close();
      signature[k] = crc[k];
      crc[k]       = CRC_INIT;
      crc_prev[k]  = CRC_INIT;
    end
    closed_start = open_start;
    closed_io    = open_io;
    close_cycle  = cycle;
    pending      = 1;
    set_counts(0);
  endfunction

  function automatic void set_counts(input int value);
    count = value;
    for (int k = 0; k < 3; k++)
      counts[k] = value;
  endfunction

  // --------------------------------------------------------------------------
  // Vote outcome, strikes and escalation
  // --------------------------------------------------------------------------

  function automatic void resolve_vote();
    bit equal01;
    bit equal02;
    bit equal12;
    equal01 = signature[0] == signature[1];
    equal02 = signature[0] == signature[2];
    equal12 = signature[1] == signature[2];
    votes_model++;
    if (equal01 && equal02) begin
      strikes = 0;
      pending = 0;
      for (int k = 0; k < 3; k++)
        lanes[k].advance();
      return;
    end
    strikes_model++;
    if (strikes < 3)
      strikes++;
    note($sformatf("vote on the interval closed at cycle %0d: signatures %08x %08x %08x, strike %0d",
                   close_cycle, signature[0], signature[1], signature[2], strikes));
    if (equal01 || equal02 || equal12)
      minority_known = 0;
    if (strikes == 1 && (equal01 || equal02 || equal12)) begin
      minority       = equal12 ? 0 : (equal02 ? 1 : 2);
      majority       = (minority + 1) % 3;
      last_minority  = minority;
      minority_known = 1;
      start_recovery(KIND_MINORITY, cycle, 0);
    end else if (strikes <= 2)
      start_recovery(KIND_ROLLBACK, cycle, 0);
    else
      expect_reset(cycle);
  endfunction

  function automatic void start_recovery(input int kind, input longint decision, input bit escalated);
    recovery_active = 1;
    recovery_kind   = kind;
    recovery_close  = close_cycle;
    decision_cycle  = decision;
    deadline        = decision + ((kind == KIND_MINORITY) ? MINORITY_BOUND : ROLLBACK_BOUND) + 3;
    after_abort     = escalated;
    setpc_presented = 0;
    if (!escalated)
      last_aborted = 0;
    waiting_closer  = 0;
    for (int k = 0; k < 3; k++) begin
      port_commands[k] = 0;
      setpc_taken[k]   = 0;
      rate_due[k]      = -1;
      for (int r = 0; r < 32; r++) begin
        vote_presented[k][r] = -1;
        vote_taken[k][r]     = -1;
      end
    end
    if (kind == KIND_MINORITY)
      resyncs_model++;
    else
      rollbacks_model++;

    // Two cores with no entry since the checkpoint give the restart of a
    // full rollback, unless an aborted resync left an agreed record to
    // execute again
    idle_rollback = 0;
    if (kind == KIND_ROLLBACK && !redo_agreed) begin
      int idle_lanes;
      idle_lanes = 0;
      for (int k = 0; k < 3; k++)
        if (lanes[k].size() == 0)
          idle_lanes++;
      idle_rollback = idle_lanes >= 2;
      idle_core     = (lanes[0].size() == 0) ? 0 : 1;
    end
    open_vote(kind);
    expect_commands(kind, escalated);
  endfunction

  // Start PC of a lane's open interval
  function automatic logic [31:0] open_start_pc(input int k);
    return lanes[k].entries[0].pc + ((record_type(lanes[k].entries[0]) == 3) ? 32'd4 : 32'd0);
  endfunction

  // Start PC that two cores with no record of their own in C vote alike in
  // a full rollback: the start of their open interval, where they went on
  // from the checkpoint, or the successor of a sequential newest record. An
  // idle core whose newest record is not sequential takes the start of the
  // open interval of the next core in rotation that holds records in O
  // alone. Where they do not vote alike the restart stays C's start.
  function automatic void open_vote(input int kind);
    int          empty_lanes;
    int          next;
    bit          decided;
    bit          found;
    logic [31:0] pc;
    open_rollback = 0;
    if (kind != KIND_ROLLBACK || redo_agreed || idle_rollback)
      return;
    empty_lanes = 0;
    decided     = 1;
    for (int k = 0; k < 3; k++) begin
      if (lanes[k].closed != 0)
        continue;
      found = 1;
      if (lanes[k].size() != 0)
        pc = open_start_pc(k);
      else if (lanes[k].last_sequential)
        pc = lanes[k].last.pc + 32'd4;
      else begin
        found = 0;
        for (int step = 1; step <= 2 && !found; step++) begin
          next = (k + step) % 3;
          if (lanes[next].closed == 0 && lanes[next].size() != 0) begin
            pc    = open_start_pc(next);
            found = 1;
          end
        end
      end
      if (!found)
        decided = 0;
      if (empty_lanes != 0 && pc != open_pc)
        decided = 0;
      open_pc = pc;
      empty_lanes++;
    end
    open_rollback = empty_lanes >= 2 && decided;
  endfunction

  // Commands that each port must take, in order, before its set-PC. A full
  // rollback writes the voted registers after the undo walks. A minority
  // resync drops the reference majority's newest record only when it may be
  // a branch or a jump, and a dropped register write is undone first on both
  // majority ports. With no entry since the checkpoint, that record is the
  // one below the checkpoint, or the restart point of rst_n or of the last
  // recovery, which is never dropped.
  function automatic void expect_commands(input int kind, input bit escalated);
    record_t     newest;
    logic [31:0] voted [32];
    bit          decided [32];
    for (int k = 0; k < 3; k++)
      lanes[k].start_commands(!escalated);
    vote_timed = kind == KIND_ROLLBACK && lanes[0].checked && lanes[1].checked && lanes[2].checked;
    if (kind == KIND_ROLLBACK) begin
      vote_agreed(voted, decided);
      count_vote_pairs();

      // Each vote read serves all three ports, so a port can wait on another
      for (int k = 0; k < 3; k++) begin
        lanes[k].expect_undo(lanes[k]);
        for (int r = 1; r < 32; r++) begin
          lanes[k].unbounded_next();
          lanes[k].expect_command(1, 32'(r), voted[r], decided[r]);
        end
      end
      return;
    end

    newest         = lanes[majority].newest();
    resync_below   = lanes[majority].size() == 0;
    if (resync_below)
      resync_dropped = !lanes[majority].last_sequential;
    else
      resync_dropped = record_dropped(newest);
    for (int k = 0; k < 3; k++) begin
      drops_newest[k] = resync_dropped && (k == minority || counts[k] == counts[majority]);
      walk_entries[k] = 0;
      if (k != minority && counts[k] > counts[majority])
        walk_entries[k] = counts[k] - counts[majority] + (resync_dropped ? 1 : 0);
    end
    if (resync_dropped && record_type(newest) == 1)
      for (int k = 0; k < 3; k++)
        if (k != minority && drops_newest[k])
          lanes[k].expect_command(1, {27'h0, lanes[k].last.rd}, lanes[k].last.old);
    for (int k = 0; k < 3; k++)
      if (walk_entries[k] != 0) begin
        lanes[k].expect_walk_back(lanes[k], walk_entries[k]);
        if (walk_entries[k] > lanes[k].size())
          lanes[k].expect_undo_below(newest);
      end
    lanes[minority].expect_undo(lanes[minority]);
    lanes[minority].expect_redo(lanes[majority], resync_dropped);
    if (!lanes[majority].known)
      lanes[minority].checked = 0;
  endfunction

  // Register vote of a full rollback. After the abort of a resync that was
  // to execute an agreed register record again, that record's register takes
  // its old value from the reference majority's newest record, whatever the
  // shadows hold. A rollback that executes the newest record of the first
  // idle core again does the same with that record.
  function automatic void vote_agreed(output logic [31:0] voted [32], output bit decided [32]);
    vote_shadows(lanes, voted, decided);
    if (redo_agreed && record_type(lanes[majority].last) == 1) begin
      voted[lanes[majority].last.rd]   = lanes[majority].last.old;
      decided[lanes[majority].last.rd] = 1;
    end
    if (idle_rollback && !lanes[idle_core].last_sequential && record_type(lanes[idle_core].last) == 1) begin
      voted[lanes[idle_core].last.rd]   = lanes[idle_core].last.old;
      decided[lanes[idle_core].last.rd] = 1;
    end
  endfunction

  function automatic void count_vote_pairs();
    logic [31:0] values [3][32];
    bit          known [3];
    for (int k = 0; k < 3; k++)
      known[k] = lanes[k].undone_shadow(values[k]);
    if (!(known[0] && known[1] && known[2]))
      return;
    for (int r = 1; r < 32; r++)
      for (int k = 0; k < 3; k++)
        pair_ones[k] = pair_ones[k] | (values[(k + 1) % 3][r] & values[(k + 2) % 3][r] & ~values[k][r]);
  endfunction

  // Logs, shadows and newest records as a recovery leaves them
  function automatic void update_lanes();
    bit          in_closed;
    bit          below;
    logic [31:0] voted [32];
    bit          decided [32];
    if (recovery_kind == KIND_ROLLBACK) begin
      vote_agreed(voted, decided);
      for (int k = 0; k < 3; k++) begin
        lanes[k].rollback();
        lanes[k].shadow       = voted;
        lanes[k].shadow_known = 1;
        for (int r = 1; r < 32; r++)
          if (!decided[r])
            lanes[k].shadow_known = 0;
        lanes[k].hold_restart(reference.pc);
      end
      return;
    end
    in_closed = lanes[majority].size() == lanes[majority].closed;
    if (resync_dropped && record_type(lanes[majority].last) == 1)
      for (int k = 0; k < 3; k++)
        if (k != minority && drops_newest[k])
          lanes[k].undo_last();
    lanes[minority].copy_from(lanes[majority]);
    for (int k = 0; k < 3; k++) begin
      if (walk_entries[k] != 0) begin
        below = walk_entries[k] > lanes[k].size();
        lanes[k].walk_back(walk_entries[k]);
        if (below)
          lanes[k].undo_below(lanes[majority].last);
        lanes[k].copy_newest(lanes[majority]);
      end
      if (drops_newest[k])
        lanes[k].drop_newest();
      if (drops_newest[k] && in_closed)
        lanes[k].closed = lanes[k].size();
      lanes[k].advance();
    end

    // A dropped record leaves the restart point as every lane's newest
    if (resync_dropped)
      for (int k = 0; k < 3; k++)
        lanes[k].hold_restart(reference.pc);
  endfunction

  function automatic void expect_reset(input longint decision);
    recovery_active = 0;
    reset_expected  = 1;
    reset_cycle     = decision;
    set_events(4'b0100);
  endfunction

  function automatic void abort_recovery();
    if (recovery_kind == KIND_MINORITY) begin
      lanes[minority].known        = 0;
      lanes[minority].shadow_known = 0;
      if (resync_dropped && record_type(lanes[majority].last) == 1)
        for (int k = 0; k < 3; k++)
          if (k != minority && drops_newest[k])
            lanes[k].undo_last();

      // A record below the checkpoint that the resync was to execute again
      // is out of reach of the rollback's walks, so the rollback restarts at
      // it. A kept one leaves the restart at the minority's start PC, after it.
      redo_agreed = resync_below && resync_dropped;
      kept_agreed = resync_below && !resync_dropped;
    end
    note($sformatf("recovery started at cycle %0d ran past its bound", decision_cycle));
    aborts_model++;
    last_aborted = 1;
    set_events(4'b1000);
    abort_window = cycle + 6;
    recovery_active = 0;

    // An abort is no disagreement and leaves the strike count as it is. An
    // aborted resync falls back to a full rollback, and an aborted full
    // rollback raises the reset request.
    if (recovery_kind == KIND_MINORITY)
      start_recovery(KIND_ROLLBACK, cycle - 3, 1);
    else
      expect_reset(cycle - 4);
  endfunction

  function automatic void set_events(input logic [3:0] bits);
    events_model = events_model | bits;
    irq_stable   = cycle;
  endfunction

  // --------------------------------------------------------------------------
  // Restore ports
  // --------------------------------------------------------------------------

  function automatic void observe_restore();
    int      vote_register;
    bit      in_abort;
    bit      any_setpc;
    record_t command;

    in_abort = (recovery_active && cycle >= deadline - 6) || cycle <= abort_window;
    if (in_abort)
      vote_timed = 0;
    if (show_ports && (recovery_active || restore_op[0] != 0 || restore_op[1] != 0 || restore_op[2] != 0))
      $display("PORTS %0d %0d/%0d %0d/%0d %0d/%0d stall %b", cycle, restore_op[0], restore_ready[0],
               restore_op[1], restore_ready[1], restore_op[2], restore_ready[2], ret_stall);
    any_setpc = 0;
    for (int k = 0; k < 3; k++) begin
      logic [3:0]  op;
      logic [31:0] address;
      logic [31:0] data;
      logic [3:0]  mask;
      op      = restore_op[k];
      address = restore_addr[k];
      data    = restore_data[k];
      mask    = restore_mask[k];
      command.pc      = {28'h0, op};
      command.st_addr = address;
      command.st_data = data;
      command.st_mask = mask;

      case (op)
        4'd0: if (address != 0 || data != 0 || mask != 0)
                fail($sformatf("idle restore port %0d has nonzero fields", k));
        4'd1: if (address[31:5] != 0 || address[4:0] == 0 || mask != 4'hF)
                fail($sformatf("malformed register write on port %0d: %08x %0x", k, address, mask));
        4'd2: if (address[1:0] != 0 || mask != 4'hF || address < memory_base
                  || address >= memory_base + 4 * MEMORY_WORDS)
                fail($sformatf("malformed memory write on port %0d: %08x %0x", k, address, mask));
        4'd3: if (data != 0 || mask != 0)
                fail($sformatf("malformed set-PC on port %0d", k));
        default: fail($sformatf("reserved restore op %0d on port %0d", op, k));
      endcase

      if (previous_op[k] != 0 && !previous_taken[k] && !in_abort
          && (command.pc != previous_command[k].pc || address != previous_command[k].st_addr
              || data != previous_command[k].st_data || mask != previous_command[k].st_mask))
        fail($sformatf("restore port %0d changed a command before it was taken", k));
      if (op != 0 && !recovery_active && !in_abort)
        fail($sformatf("restore command op %0d on port %0d without a failed vote", op, k));
      if (op != 0 && !ret_stall[k])
        fail($sformatf("restore command on port %0d while its stall is low", k));

      // After a take, the next command of the same walk follows one cycle
      // later, plus one cycle for each entry between them that sends nothing
      if (rate_due[k] >= 0 && op != 0) begin
        rate_checks++;
        if (cycle <= held_cycle[k] + 8)
          rate_after_hold++;
        rate_due[k] = -1;
      end else if (rate_due[k] >= 0 && cycle >= rate_due[k]) begin
        if (recovery_active && !in_abort && lanes[k].checked)
          fail($sformatf("restore port %0d idle in cycle %0d, its next command was due (last held in cycle %0d)",
                         k, cycle, held_cycle[k]));
        rate_due[k] = -1;
      end
      if (op != 0 && !restore_ready[k])
        held_cycle[k] = cycle;

      vote_register = 0;
      if (vote_timed && recovery_active && op == 4'd1 && lanes[k].checked
          && lanes[k].taken >= lanes[k].expected.size() - 31) begin
        vote_register = lanes[k].taken - (lanes[k].expected.size() - 31) + 1;
        if (vote_presented[k][vote_register] < 0)
          vote_presented[k][vote_register] = cycle;
        if (restore_ready[k])
          vote_taken[k][vote_register] = cycle;
      end

      previous_op[k]      = op;
      previous_command[k] = command;
      previous_taken[k]   = op != 0 && restore_ready[k];

      if (op == 4'd3)
        any_setpc = 1;
      if (op != 0 && restore_ready[k]) begin
        if (trace)
          $display("TRACE CMD %0d %0d %0d %08x %08x %0x", cycle, k, op, address, data, mask);
        if (recovery_active) begin
          if (setpc_taken[k])
            fail($sformatf("command on port %0d after its set-PC was taken", k));
          if (!in_abort) begin
            command_t taken;
            string    problem;
            taken.op   = op;
            taken.addr = address;
            taken.data = data;
            if (recovery_kind == KIND_MINORITY && resync_dropped && k != minority && !drops_newest[k]
                && walk_entries[k] == 0 && op != 4'd3)
              fail($sformatf("port %0d took %0d %08x %08x in a resync that drops core %0d's newest record, %s",
                             k, op, address, data, majority,
                             $sformatf("with core %0d's open interval at %0d records against %0d", k, counts[k],
                                       counts[majority])));
            problem    = lanes[k].take(taken);
            if (problem != "")
              fail($sformatf("port %0d %s", k, problem));
            else if (op != 4'd3 && lanes[k].checked && lanes[k].taken < lanes[k].expected.size()
                     && lanes[k].expected[lanes[k].taken].gap >= 0)
              rate_due[k] = cycle + 1 + lanes[k].expected[lanes[k].taken].gap;
          end
          lanes[k].note_taken(op, address, data);
          if (op == 4'd3)
            setpc_taken[k] = 1;
          else
            port_commands[k]++;
        end
      end
    end

    // Set-PC is presented on all three ports in one cycle
    if (recovery_active && any_setpc && !setpc_presented) begin
      setpc_presented = 1;
      setpc_address   = restore_addr[0];
      for (int k = 0; k < 3; k++)
        if (restore_op[k] != 4'd3 || restore_addr[k] != restore_addr[0])
          fail($sformatf("set-PC not presented on all three ports together (port %0d op %0d)",
                         k, restore_op[k]));
    end

    if (recovery_active && setpc_taken[0] && setpc_taken[1] && setpc_taken[2]) begin
      if (vote_timed)
        check_vote_rate();
      recovery_active = 0;
      restart_wait    = 1;
      wait_first      = -1;
      end_check       = 1;
      end_cycle       = cycle;
    end
  endfunction

  // Each vote read serves all three ports, and a port queues up to four
  // commands behind the one it presents. Register r is read once every port
  // presents register r - 4 and reaches the port 3 cycles later, or in the
  // cycle after the port took register r - 1 if that is later.
  function automatic void check_vote_rate();
    longint bound;
    longint others;
    for (int r = 5; r < 32; r++)
      for (int k = 0; k < 3; k++) begin
        others = -1;
        for (int j = 0; j < 3; j++)
          if (vote_presented[j][r - 4] > others)
            others = vote_presented[j][r - 4];
        if (vote_presented[k][r] < 0 || vote_taken[k][r - 1] < 0 || vote_presented[0][r - 4] < 0
            || vote_presented[1][r - 4] < 0 || vote_presented[2][r - 4] < 0)
          continue;
        bound = (others + 3 > vote_taken[k][r - 1] + 1) ? others + 3 : vote_taken[k][r - 1] + 1;
        vote_checks++;
        if (others + 3 > vote_taken[k][r - 1] + 1)
          vote_waits++;
        if (vote_presented[k][r] > bound)
          fail($sformatf("register vote: port %0d presented x%0d in cycle %0d, due by cycle %0d", k, r,
                         vote_presented[k][r], bound));
      end
  endfunction

  // --------------------------------------------------------------------------
  // Status outputs
  // --------------------------------------------------------------------------

  function automatic void observe_outputs();
    bit expected_irq;
    if (reset_req) begin
      if (!reset_expected && !(recovery_active && cycle >= deadline - 8))
        fail("reset_req raised without a third strike or an aborted full rollback");
    end else if (reset_expected && cycle >= reset_cycle + 3)
      fail("reset_req not raised after the third strike or an aborted full rollback");
    if (reset_expected && cycle >= reset_cycle + 3)
      for (int k = 0; k < 3; k++)
        if (restore_op[k] != 4'd0)
          fail($sformatf("restore port %0d active after reset_req", k));

    // The model learns of an abort, and of an enable or clear written over
  // APB, a few cycles after the unit
    expected_irq = |(events_model & enable_model);
    if (cycle >= irq_stable + 4 && !irq_hold && cycle > abort_window && !(recovery_active && cycle >= deadline - 6)
        && irq != expected_irq)
      fail($sformatf("irq is %0d, expected %0d (events %b, enable %b)", irq, expected_irq,
                     events_model, enable_model));
  endfunction

  // ==========================================================================
  // Recovery end: restart point and state against the reference
  // ==========================================================================

  always @(negedge clk) begin
    if (end_check && rst_n) begin
      end_check = 0;
      finish_recovery();
    end
  end

  function automatic logic [31:0] pc_at(input int p);
    return (p >= position) ? reference.pc : history[p].record.pc;
  endfunction

  // Restart of a full rollback with two idle cores: after the first idle
  // core's newest record, or at that record where it is not sequential
  function automatic int idle_position();
    logic [31:0] pc;
    pc = lanes[idle_core].last_sequential ? lanes[idle_core].last.pc + 32'd4 : lanes[idle_core].last.pc;
    for (int p = position; p >= 0 && p >= position - 700; p--)
      if (pc_at(p) == pc)
        return p;
    fail($sformatf("core %0d, idle since the checkpoint, has its newest record at %08x, which the reference has not retired",
                   idle_core, lanes[idle_core].last.pc));
    return closed_start + (closed_io ? 1 : 0);
  endfunction

  // Restart of a full rollback that two cores with no record in C decide
  function automatic int open_position();
    for (int p = position; p >= 0 && p >= position - 700; p--)
      if (pc_at(p) == open_pc)
        return p;
    fail($sformatf("two cores with no record in C vote the start PC %08x, which the reference has not retired",
                   open_pc));
    return closed_start + (closed_io ? 1 : 0);
  endfunction

  function automatic void finish_recovery();
    int  restart;
    int  expected;
    int  busy_ports;
    int  seen_minority;
    int  seen_kind;
    int  cycles;
    bit  dropped;
    bit  in_closed;

    // Which recovery ran, from the commands on the three ports. Besides the
    // minority's port, a resync sends one register write or a walk back of
    // at most five entries to a majority port.
    busy_ports    = 0;
    seen_minority = -1;
    for (int k = 0; k < 3; k++)
      if (port_commands[k] >= 31) begin
        busy_ports++;
        seen_minority = k;
      end
    seen_kind = KIND_ROLLBACK;
    if (busy_ports == 1) begin
      seen_kind = KIND_MINORITY;
      for (int k = 0; k < 3; k++)
        if (k != seen_minority && port_commands[k] > 5)
          seen_kind = KIND_ROLLBACK;
    end
    if (seen_kind != recovery_kind)
      fail($sformatf("expected a %s, the commands (%0d %0d %0d) show a %s",
                     recovery_kind == KIND_MINORITY ? "minority resync" : "full rollback",
                     port_commands[0], port_commands[1], port_commands[2],
                     seen_kind == KIND_MINORITY ? "minority resync" : "full rollback"));
    else if (seen_kind == KIND_MINORITY && seen_minority != minority)
      fail($sformatf("minority resync restored core %0d, the vote gave core %0d", seen_minority, minority));

    // Restart position in the reference stream
    restart = -1;
    for (int p = position; p >= 0 && p >= position - 700; p--)
      if (pc_at(p) == setpc_address) begin
        restart = p;
        break;
      end
    if (recovery_kind == KIND_MINORITY && resync_below) begin
      expected = resync_dropped ? position - 1 : position;
      if (resync_dropped && position > 0 && history[position - 1].record.pc != lanes[majority].last.pc)
        fail($sformatf("core %0d's newest record at %08x below the checkpoint is not the reference's newest at %08x",
                       majority, lanes[majority].last.pc, history[position - 1].record.pc));
    end else if (recovery_kind == KIND_MINORITY)
      expected = record_dropped(history[position - 1].record) ? position - 1 : position;
    else if (redo_agreed)
      expected = position - 1;
    else if (idle_rollback)
      expected = idle_position();
    else if (kept_agreed)
      expected = position;
    else if (open_rollback)
      expected = open_position();
    else
      expected = closed_start + (closed_io ? 1 : 0);
    if (restart != expected) begin
      fail($sformatf("restart at pc %08x (position %0d), expected pc %08x (position %0d)",
                     setpc_address, restart, pc_at(expected), expected));
      if (restart < 0)
        restart = expected;
    end
    if (restart < position && record_type(history[restart].record) == 3)
      fail($sformatf("restart at an I/O store already sent to the device, pc %08x", setpc_address));

    // Roll the reference back to the restart point
    dropped   = restart == position - 1;
    in_closed = counts[majority] == 0;
    for (int p = position - 1; p >= restart; p--) begin
      record_t r;
      r = history[p].record;
      case (record_type(r))
        1: reference.regs[r.rd] = r.old;
        2: reference.memory[memory_word(r.st_addr)] = r.old;
        default: ;
      endcase
    end
    reference.pc = pc_at(restart);
    position     = restart;

    compare_states(1);
    compare_devices();
    update_lanes();
    redo_agreed = 0;
    kept_agreed = 0;

    // Intervals after the recovery
    if (recovery_kind == KIND_MINORITY) begin
      if (dropped && in_closed) begin
        open_start = position;
        set_counts(0);
        for (int k = 0; k < 3; k++)
          crc[k] = CRC_INIT;
        count = (counts[0] > counts[1]) ? counts[0] : counts[1];
        count = (counts[2] > count) ? counts[2] : count;
      end else begin
        // Every lane takes the reference majority's running signature. The
        // minority and a lane that walked back take its count too, and a
        // lane that lags keeps its own.
        for (int k = 0; k < 3; k++)
          if (k == minority || walk_entries[k] != 0)
            counts[k] = counts[majority];
        for (int k = 0; k < 3; k++)
          counts[k] = (dropped && (drops_newest[k] || walk_entries[k] != 0)) ? counts[k] - 1 : counts[k];
        count = (counts[0] > counts[1]) ? counts[0] : counts[1];
        count = (counts[2] > count) ? counts[2] : count;
        signature[0] = dropped ? crc_prev[majority] : crc[majority];
        for (int k = 0; k < 3; k++) begin
          crc[k]      = signature[0];
          crc_prev[k] = signature[0];
        end
      end
      set_events(4'b0001);
    end else begin
      open_start = position;
      set_counts(0);
      for (int k = 0; k < 3; k++)
        crc[k] = CRC_INIT;
      set_events(4'b0010);
    end
    pending  = 0;
    io_first = -1;
    recoveries_done++;

    // Figures and bounds
    cycles        = int'(end_cycle - recovery_close);
    last_recovery = int'(end_cycle - decision_cycle);
    if (end_cycle - decision_cycle > ((recovery_kind == KIND_MINORITY) ? MINORITY_BOUND : ROLLBACK_BOUND) + 1)
      fail($sformatf("recovery took %0d cycles after its decision, past its bound", last_recovery));
    if (!after_abort && figures_recovery) begin
      if (recovery_kind == KIND_MINORITY && cycles > minority_worst)
        minority_worst = cycles;
      if (recovery_kind == KIND_ROLLBACK && cycles > rollback_worst)
        rollback_worst = cycles;
    end
    note($sformatf("%s ended, %0d cycles after the close, restart pc %08x",
                   recovery_kind == KIND_MINORITY ? "minority resync" : "full rollback", cycles,
                   setpc_address));
  endfunction

  // After a recovery a core may still differ where the unit cannot see it
  // yet: an upset that it has not voted on, or a register upset that only a
  // minority resync (which copies every register) can repair.
  function automatic void compare_states(input bit after_recovery);
    for (int k = 0; k < 3; k++) begin
      int differences;
      bit must_match;
      must_match = 1;
      if (after_recovery && controls[k].diverged) begin
        if (recovery_kind == KIND_MINORITY)
          must_match = k == minority && !controls[majority].diverged;
        else
          must_match = !controls[k].unlogged;
      end
      if (!must_match) begin
        if (!same_state(k))
          note($sformatf("core %0d keeps an upset that this recovery does not repair", k));
        else
          controls[k].mark_restored();
        continue;
      end
      differences = 0;
      for (int r = 1; r < 32; r++)
        if (machines[k].regs[r] !== reference.regs[r]) begin
          if (differences < 3)
            fail($sformatf("core %0d register x%0d is %08x, reference %08x", k, r,
                           machines[k].regs[r], reference.regs[r]));
          differences++;
        end
      for (int w = 0; w < MEMORY_WORDS; w++)
        if (machines[k].memory[w] !== reference.memory[w]) begin
          if (differences < 3)
            fail($sformatf("core %0d memory word %08x is %08x, reference %08x", k,
                           memory_base + 4 * w, machines[k].memory[w], reference.memory[w]));
          differences++;
        end
      if (machines[k].pc !== reference.pc) begin
        fail($sformatf("core %0d restarts at %08x, reference at %08x", k, machines[k].pc, reference.pc));
        differences++;
      end
      if (differences == 0)
        controls[k].mark_restored();
      if (controls[k].bad_commands != 0)
        fail($sformatf("core %0d took %0d restore commands it could not apply", k,
                       controls[k].bad_commands));
    end
  endfunction

  function automatic bit same_state(input int k);
    for (int r = 1; r < 32; r++)
      if (machines[k].regs[r] !== reference.regs[r])
        return 0;
    for (int w = 0; w < MEMORY_WORDS; w++)
      if (machines[k].memory[w] !== reference.memory[w])
        return 0;
    return machines[k].pc === reference.pc;
  endfunction

  // Device writes outside each core's own divergence windows must match the
  // reference one for one, so a write is neither lost nor sent twice
  function automatic void compare_devices();
    for (int k = 0; k < 3; k++) begin
      device_write_t mine [$];
      device_write_t theirs [$];
      foreach (machines[k].device_log[i])
        if (!controls[k].in_window(machines[k].device_log[i].cycle))
          mine.push_back(machines[k].device_log[i]);
      foreach (reference.device_log[i])
        if (!controls[k].in_window(reference.device_log[i].cycle))
          theirs.push_back(reference.device_log[i]);
      if (mine.size() != theirs.size())
        fail($sformatf("core %0d sent %0d device writes, the reference %0d", k, mine.size(), theirs.size()));
      else
        foreach (mine[i])
          if (mine[i].addr != theirs[i].addr || mine[i].data != theirs[i].data || mine[i].pc != theirs[i].pc) begin
            fail($sformatf("core %0d device write %0d differs from the reference", k, i));
            break;
          end
    end
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_INTERVAL      = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_EVENTS        = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] REG_VOTES         = 12'h014;
  localparam logic [11:0] REG_STRIKES       = 12'h018;
  localparam logic [11:0] REG_RESYNCS       = 12'h01C;
  localparam logic [11:0] REG_ROLLBACKS     = 12'h020;
  localparam logic [11:0] REG_LAST_RECOVERY = 12'h024;
  localparam logic [11:0] REG_OCCUPANCY     = 12'h028;
  localparam logic [31:0] ID_VALUE          = (LOG_DEPTH == 512) ? 32'h5652_0201 : 32'h5652_0200;

  // OCCUPANCY holds a 10-bit count for each core at any depth
  function automatic logic [31:0] occupancy_fields(input int core0, input int core1, input int core2);
    return {2'b00, 10'(core2), 10'(core1), 10'(core0)};
  endfunction

  logic [31:0] apb_data;
  bit          apb_error;
  bit          apb_done;
  int          apb_waited;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
      int waited;
    waited     = 0;
    apb_waited = 0;
    apb_done   = 0;
    if (write && (address[11:2] == REG_EVENTS[11:2] || address[11:2] == REG_IRQ_ENABLE[11:2]))
      irq_hold = 1;
    // Inputs change 1 ns after the edge, outputs are sampled at the edge
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn)
        break;
      if (apb_pready === 1'b1) begin
        apb_done = 1;
        break;
      end
      apb_waited++;
      waited++;
      if (waited > 64) begin
        fail($sformatf("APB access to %03x did not complete", address));
        break;
      end
    end
    apb_data  = apb_prdata;
    apb_error = apb_pslverr;
    if (show_ports)
      $display("APB %0d %03x waited %0d done %0d error %0d", cycle, address, apb_waited, apb_done, apb_error);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    if (apb_done && write && address[11:2] == REG_INTERVAL[11:2] && !apb_error) begin
      if (trace)
        $display("TRACE LEN %0d %08x", cycle, data);
      length_register = (data[15:0] < 16) ? 16 : ((data[15:0] > INTERVAL_MAX) ? INTERVAL_MAX : int'(data[15:0]));
    end
    if (apb_done && write && address[11:2] == REG_IRQ_ENABLE[11:2] && !apb_error) begin
      enable_model = data[3:0];
      irq_stable   = cycle;
    end
    if (apb_done && write && address[11:2] == REG_EVENTS[11:2] && !apb_error) begin
      events_model = events_model & ~data[3:0];
      irq_stable   = cycle;
    end
    irq_hold = 0;
  endtask

  // One process drives the bus, so that each access in a test is only a
  // request and a wait, which keeps the compiled test sequences small
  bit          apb_request         = 0;
  bit          apb_request_write   = 0;
  logic [11:0] apb_request_address = 12'h0;
  logic [31:0] apb_request_data    = 32'h0;

  always begin
    wait (apb_request);
    apb_access(apb_request_write, apb_request_address, apb_request_data);
    apb_request = 0;
  end

  task automatic apb_do(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_data    = data;
    apb_request         = 1;
    wait (!apb_request);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_do(1, address, data);
    if (apb_done && apb_error)
      fail($sformatf("APB write to %03x answered pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_do(0, address, 32'h0);
    data = apb_data;
    if (apb_done && apb_error)
      fail($sformatf("APB read of %03x answered pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string name);
    if (address[11:2] == REG_STATUS[11:2])
      mask[8] = 1'b0;
    apb_do(0, address, 32'h0);
    if (apb_done && apb_error)
      fail($sformatf("APB read of %03x answered pslverr", address));
    if ((apb_data & mask) !== (expected & mask))
      fail($sformatf("%s reads %08x, expected %08x (mask %08x)", name, apb_data, expected, mask));
  endtask

  // Outputs of the APB side in reset
  int presetn_low_cycles = 0;

  always @(posedge pclk) begin
    presetn_low_cycles = presetn ? 0 : presetn_low_cycles + 1;
    if (presetn_low_cycles >= 2
        && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
      fail("APB outputs not quiet while presetn is low");
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic tick(input int cycles = 1);
      repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic power_up();
      rst_n   = 1'b0;
    presetn = 1'b0;
    tick(6);
    #2.3;
    presetn = 1'b1;
    tick(3);
    #4.1;
    rst_n = 1'b1;
    tick(8);
  endtask

  task automatic pulse_rst_n(input int cycles);
      #3.1;
    rst_n = 1'b0;
    tick(cycles);
    #5.3;
    rst_n = 1'b1;
    tick(1);
  endtask

  task automatic hold_valid(input bit low);
      for (int k = 0; k < 3; k++)
      controls[k].hold_valid_low = low;
  endtask

  task automatic set_latencies(input int l0, input int l1, input int l2);
      controls[0].restart_latency = l0;
    controls[1].restart_latency = l1;
    controls[2].restart_latency = l2;
  endtask

  task automatic set_ready(input int mode, input int period = 300);
      for (int k = 0; k < 3; k++) begin
      controls[k].ready_mode   = mode;
      controls[k].ready_period = period;
      controls[k].ready_seed   = program_seed ^ 32'(k * 7919);
    end
  endtask

  // Wait until the open interval holds a given number of records, so that
  // the record presented next is its record number value + 1
  task automatic wait_count(input int value);
      int waited;
    waited = 0;
    while (!(count == value && !recovery_active && !restart_wait && !reset_expected && !end_check)) begin
      tick();
      waited++;
      if (waited > 4000) begin
        fail($sformatf("open interval never reached %0d records", value));
        return;
      end
    end
  endtask

  task automatic wait_recovery();
      int done;
    int waited;
    done   = recoveries_done;
    waited = 0;
    while (recoveries_done == done && !reset_expected) begin
      tick();
      waited++;
      if (waited > 3000) begin
        fail("no recovery ended");
        return;
      end
    end
    tick(2);
  endtask

  task automatic wait_vote();
      int votes;
    int waited;
    votes  = votes_model;
    waited = 0;
    while (votes_model == votes) begin
      tick();
      waited++;
      if (waited > 4000) begin
        fail("no vote held");
        return;
      end
    end
  endtask

  task automatic wait_quiet();
      int waited;
    waited = 0;
    while ((pending || recovery_active || end_check || restart_wait) && !reset_expected) begin
      tick();
      waited++;
      if (waited > 4000) begin
        fail("unit never became quiet");
        return;
      end
    end
  endtask

  task automatic inject(input int k, input field_t field, input int bit_index);
      int applied;
    int waited;
    applied = controls[k].faults_applied;
    controls[k].fault_field = field;
    controls[k].fault_bit   = bit_index;
    controls[k].fault_armed = 1;
    waited = 0;
    while (controls[k].faults_applied == applied) begin
      if (reset_expected) begin
        controls[k].fault_armed = 0;
        return;
      end
      tick();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("fault on field %s of core %0d never applied", field.name(), k));
        controls[k].fault_armed = 0;
        return;
      end
    end
  endtask

  task automatic upset_register(input int k, input int bit_index);
      int waited;
    waited = 0;
    while (!machines[k].upset_register(bit_index)) begin
      if (reset_expected)
        return;
      tick();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no register upset possible in core %0d", k));
        return;
      end
    end
    controls[k].mark_diverged();
    tick();
  endtask

  task automatic upset(input int k, input field_t field, input int bit_index);
      if (field == FIELD_REGISTER)
      upset_register(k, bit_index);
    else
      inject(k, field, bit_index);
  endtask

  // Turn the instruction presented in the coming cycle into a given kind
  task automatic patch_next(input kind_t kind);
      for (int tries = 0; tries < 8; tries++) begin
      if (code_index(reference.pc) != CODE_WORDS - 1) begin
        patch[reference.pc] = kind;
        return;
      end
      tick();
    end
  endtask

  // Cores, counters and status against the model, with retirement paused
  task automatic run_checkpoint(input string label);
      logic [31:0] status;
    wait_quiet();
    hold_valid(1);
    tick(8);
    compare_states(0);
    compare_devices();
    apb_expect(REG_VOTES, votes_model, 32'hFFFF_FFFF, "VOTES");
    apb_expect(REG_STRIKES, strikes_model, 32'hFFFF_FFFF, "STRIKES");
    apb_expect(REG_RESYNCS, resyncs_model, 32'hFFFF_FFFF, "RESYNCS");
    apb_expect(REG_ROLLBACKS, rollbacks_model, 32'hFFFF_FFFF, "ROLLBACKS");
    apb_expect(REG_EVENTS, events_model, 32'hFFFF_FFFF, "EVENTS");
    apb_expect(REG_INTERVAL, length_register, 32'hFFFF_FFFF, "INTERVAL");
    status = {22'h0, last_aborted, 1'b0, 2'(last_minority), 2'(strikes), 4'b0000};
    status[3] = reset_expected;
    apb_expect(REG_STATUS, status, minority_known ? 32'hFFFF_FFFF : 32'hFFFF_FF3F, "STATUS");
    apb_expect(REG_OCCUPANCY, occupancy_fields(count, count, count), 32'hFFFF_FFFF, "OCCUPANCY");
    if (error_count == 0)
      note($sformatf("checkpoint %s: %0d votes, %0d strikes, %0d resyncs, %0d rollbacks",
                     label, votes_model, strikes_model, resyncs_model, rollbacks_model));
    hold_valid(0);
    tick();
  endtask

  bit    checkpoint_request = 0;
  string checkpoint_label   = "";

  always begin
    wait (checkpoint_request);
    run_checkpoint(checkpoint_label);
    checkpoint_request = 0;
  end

  task automatic checkpoint(input string label);
    checkpoint_label   = label;
    checkpoint_request = 1;
    wait (!checkpoint_request);
  endtask

  task automatic expect_totals(input int resyncs, input int rollbacks, input string label);
      if (resyncs_model != resyncs || rollbacks_model != rollbacks)
      fail($sformatf("%s: %0d resyncs and %0d rollbacks, expected %0d and %0d", label,
                     resyncs_model, rollbacks_model, resyncs, rollbacks));
  endtask

  task automatic finish_run();
      tick(4);
    if (vote_latency_worst >= 0)
      $display("FIGURE vote_latency_cycles %0d", vote_latency_worst);
    if (retire_per_kcycle >= 0)
      $display("FIGURE retire_per_kcycle %0d", retire_per_kcycle);
    if (log_depth_measured >= 0)
      $display("FIGURE log_depth %0d", log_depth_measured);
    if (minority_worst >= 0)
      $display("FIGURE minority_resync_cycles %0d", minority_worst);
    if (rollback_worst >= 0)
      $display("FIGURE full_rollback_cycles %0d", rollback_worst);
    if (rate_checks != 0)
      note($sformatf("command rate checked %0d times, %0d of them after a held command", rate_checks,
                     rate_after_hold));
    if (vote_checks != 0)
      note($sformatf("vote rate checked %0d times, %0d of them waiting on another port", vote_checks, vote_waits));
    $display("cycles %0d, errors %0d", cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "vru_tb_tests.svh"
  `include "vru_tb_flag.svh"
  `include "vru_tb_lag.svh"
  `include "vru_tb_respin.svh"

  typedef enum int {
    PART_NONE,
    PART_WORKLOAD,
    PART_ESCALATION,
    PART_UPSETS,
    PART_CLOSES,
    PART_DEVICE,
    PART_READY,
    PART_VALID,
    PART_RESETS,
    PART_APB,
    PART_RANDOM,
    PART_REGISTER_UPSETS,
    PART_RESTART_POINT,
    PART_IDLE_RESTART,
    PART_DEAD_CORE,
    PART_CHECKPOINT_DROP,
    PART_HELD_IO,
    PART_HELD_POSITIONS,
    PART_FLAG_TABLE,
    PART_FLAG_RESETS,
    PART_LAG_RECORDS,
    PART_LAG_EMPTY,
    PART_IDLE_MAJORITY,
    PART_LEADING_CORE,
    PART_IDLE_START,
    PART_LAG_FOUR,
    PART_IO_LEAD,
    PART_ALONE_JUMP,
    PART_ALONE_RESET,
    PART_ALONE_ABORT,
    PART_ABORT_KEPT,
    PART_STRIKE_ALONE,
    PART_OPEN_START,
    PART_IDLE_JUMP,
    PART_IDLE_VOTE,
    PART_ABORT_SECOND_VOTE,
    PART_SIGNATURE_BITS
  } part_t;

  function automatic part_t part_of(input string name);
    case (name)
      "workload":          return PART_WORKLOAD;
      "escalation":        return PART_ESCALATION;
      "upsets":            return PART_UPSETS;
      "closes":            return PART_CLOSES;
      "device":            return PART_DEVICE;
      "ready":             return PART_READY;
      "valid":             return PART_VALID;
      "resets":            return PART_RESETS;
      "apb":               return PART_APB;
      "random":            return PART_RANDOM;
      "register_upsets":   return PART_REGISTER_UPSETS;
      "restart_point":     return PART_RESTART_POINT;
      "idle_restart":      return PART_IDLE_RESTART;
      "dead_core":         return PART_DEAD_CORE;
      "checkpoint_drop":   return PART_CHECKPOINT_DROP;
      "held_io":           return PART_HELD_IO;
      "held_positions":    return PART_HELD_POSITIONS;
      "flag_table":        return PART_FLAG_TABLE;
      "flag_resets":       return PART_FLAG_RESETS;
      "lag_records":       return PART_LAG_RECORDS;
      "lag_empty":         return PART_LAG_EMPTY;
      "idle_majority":     return PART_IDLE_MAJORITY;
      "leading_core":      return PART_LEADING_CORE;
      "idle_start":        return PART_IDLE_START;
      "lag_four":          return PART_LAG_FOUR;
      "io_lead":           return PART_IO_LEAD;
      "alone_jump":        return PART_ALONE_JUMP;
      "alone_reset":       return PART_ALONE_RESET;
      "alone_abort":       return PART_ALONE_ABORT;
      "abort_kept":        return PART_ABORT_KEPT;
      "strike_alone":      return PART_STRIKE_ALONE;
      "open_start":        return PART_OPEN_START;
      "idle_jump":         return PART_IDLE_JUMP;
      "idle_vote":         return PART_IDLE_VOTE;
      "abort_second_vote": return PART_ABORT_SECOND_VOTE;
      "signature_bits":    return PART_SIGNATURE_BITS;
      default:             return PART_NONE;
    endcase
  endfunction

  string       test_name = "workload";
  int          seed      = 1;
  string       parts [$];
  int          part_seeds [$];
  part_t       running   = PART_NONE;
  bit          started   = 0;

  // Code, data and devices of a part are placed from its own name and seed,
  // so a part of a merged run retires the same program as the run alone
  function automatic void place_part(input string name, input int part_seed);
    logic [31:0] placement;
    seed         = part_seed;
    program_seed = mix(32'(part_seed) ^ 32'h5eed_0000);
    placement    = program_seed;
    for (int i = 0; i < name.len(); i++)
      placement = mix(placement ^ 32'(name[i]));
    place_program(placement);
    patch.delete();
    read_patch.delete();
    write_patch.delete();
    reserved_registers = 32'h0;
    io_store_rate      = 0;
  endfunction

  function automatic void add_part(input string name, input int part_seed);
    parts.push_back(name);
    part_seeds.push_back(part_seed);
  endfunction

  // Parts of a merged run are separated by an rst_n pulse with retirement
  // paused, after which the next part starts as a run of its own would
  task automatic next_part(input string name, input int part_seed);
    wait_quiet();
    hold_valid(1);
    tick(4);
    #3.1;
    rst_n = 1'b0;
    tick(2);
    place_part(name, part_seed);
    for (int k = 0; k < 3; k++) begin
      machines[k].reset();
      controls[k].defaults();
    end
    model_reset();
    aborts_model = 0;
    tick(8);
    #5.3;
    rst_n = 1'b1;
    tick(8);
    note($sformatf("part %s, seed %0d", name, part_seed));
  endtask

  // A merged run without a seed runs both of its old seeds
  function automatic void add_test(input string name, input bit seed_given);
    case (name)
      "upsets", "random": begin
        if (seed_given)
          add_part(name, seed);
        else begin
          add_part(name, (name == "upsets") ? 1 : 3);
          add_part(name, (name == "upsets") ? 2 : 4);
        end
      end
      "recovery": begin
        add_part("register_upsets", seed);
        add_part("restart_point", seed);
        add_part("checkpoint_drop", seed);
      end
      "restart": begin
        add_part("idle_restart", seed);
        add_part("dead_core", seed);
      end
      default: add_part(name, seed);
    endcase
  endfunction

  // +test takes a list of tests separated by commas, run in that order
  initial begin
    bit seed_given;
    int first;
    void'($value$plusargs("test=%s", test_name));
    seed_given = $value$plusargs("seed=%d", seed);
    first      = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        add_test(test_name.substr(first, i - 1), seed_given);
        first = i + 1;
      end

    place_part(parts[0], part_seeds[0]);
    #1;
    for (int k = 0; k < 3; k++)
      machines[k].reset();
    model_reset();
    power_up();
    foreach (parts[i])
      if (part_of(parts[i]) == PART_NONE) begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    started = 1;
  end

  initial begin
    wait (started);
    foreach (parts[i]) begin
      if (i != 0)
        next_part(parts[i], part_seeds[i]);
      running = part_of(parts[i]);
      wait (running == PART_NONE);
    end
    note($sformatf("%0d STATUS reads checked against the flag model", flag_checks));
    finish_run();
  end

  // Each part is a process of its own, which keeps the compiled code small
  initial forever begin wait (running == PART_WORKLOAD);          test_workload();           running = PART_NONE; end
  initial forever begin wait (running == PART_ESCALATION);        test_escalation();         running = PART_NONE; end
  initial forever begin wait (running == PART_UPSETS);            test_upsets();             running = PART_NONE; end
  initial forever begin wait (running == PART_CLOSES);            test_closes();             running = PART_NONE; end
  initial forever begin wait (running == PART_DEVICE);            test_device();             running = PART_NONE; end
  initial forever begin wait (running == PART_READY);             test_ready();              running = PART_NONE; end
  initial forever begin wait (running == PART_VALID);             test_valid();              running = PART_NONE; end
  initial forever begin wait (running == PART_RESETS);            test_resets();             running = PART_NONE; end
  initial forever begin wait (running == PART_APB);               test_apb();                running = PART_NONE; end
  initial forever begin wait (running == PART_RANDOM);            test_random();             running = PART_NONE; end
  initial forever begin wait (running == PART_REGISTER_UPSETS);   test_register_upsets();    running = PART_NONE; end
  initial forever begin wait (running == PART_RESTART_POINT);     test_restart_point();      running = PART_NONE; end
  initial forever begin wait (running == PART_IDLE_RESTART);      test_idle_restart();       running = PART_NONE; end
  initial forever begin wait (running == PART_DEAD_CORE);         test_dead_core();          running = PART_NONE; end
  initial forever begin wait (running == PART_CHECKPOINT_DROP);   test_checkpoint_drop();    running = PART_NONE; end
  initial forever begin wait (running == PART_HELD_IO);           test_held_io();            running = PART_NONE; end
  initial forever begin wait (running == PART_HELD_POSITIONS);    test_held_positions();     running = PART_NONE; end
  initial forever begin wait (running == PART_FLAG_TABLE);        test_flag_table();         running = PART_NONE; end
  initial forever begin wait (running == PART_FLAG_RESETS);       test_flag_resets();        running = PART_NONE; end
  initial forever begin wait (running == PART_LAG_RECORDS);       test_lag_records();        running = PART_NONE; end
  initial forever begin wait (running == PART_LAG_EMPTY);         test_lag_empty();          running = PART_NONE; end
  initial forever begin wait (running == PART_IDLE_MAJORITY);     test_idle_majority();      running = PART_NONE; end
  initial forever begin wait (running == PART_LEADING_CORE);      test_leading_core();       running = PART_NONE; end
  initial forever begin wait (running == PART_IDLE_START);        test_idle_start();         running = PART_NONE; end
  initial forever begin wait (running == PART_LAG_FOUR);          test_lag_four();           running = PART_NONE; end
  initial forever begin wait (running == PART_IO_LEAD);           test_io_lead();            running = PART_NONE; end
  initial forever begin wait (running == PART_ALONE_JUMP);        test_alone_jump();         running = PART_NONE; end
  initial forever begin wait (running == PART_ALONE_RESET);       test_alone_reset();        running = PART_NONE; end
  initial forever begin wait (running == PART_ALONE_ABORT);       test_alone_abort();        running = PART_NONE; end
  initial forever begin wait (running == PART_ABORT_KEPT);        test_abort_kept();         running = PART_NONE; end
  initial forever begin wait (running == PART_STRIKE_ALONE);      test_strike_alone();       running = PART_NONE; end
  initial forever begin wait (running == PART_OPEN_START);        test_open_start();         running = PART_NONE; end
  initial forever begin wait (running == PART_IDLE_JUMP);         test_idle_jump();          running = PART_NONE; end
  initial forever begin wait (running == PART_IDLE_VOTE);         test_idle_vote();          running = PART_NONE; end
  initial forever begin wait (running == PART_ABORT_SECOND_VOTE); test_abort_second_vote();  running = PART_NONE; end
  initial forever begin wait (running == PART_SIGNATURE_BITS);    test_signature_bits();     running = PART_NONE; end

  // Watchdog, 60,000 cycles a part. The wfi part idles for 66,000 cycles on
  // purpose and gets twice that.
  initial begin
    longint limit;
    wait (started);
    limit = 0;
    foreach (parts[i])
      limit += (parts[i] == "idle_restart") ? 120000 : 60000;
    void'($value$plusargs("max_cycles=%d", limit));
    while (cycle < limit)
      @(posedge clk);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
