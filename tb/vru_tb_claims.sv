// ----------------------------------------------------------------------------
// vru_tb_claims.sv : internal claims checked in RTL runs
// ----------------------------------------------------------------------------

// These checkers are bound to RTL modules, so they reach inside the design
// and stay out of the sign-off bench. They are compiled with the bench for a
// claims run on the RTL. Each claim states why a change of the design there
// cannot be seen at the ports. +claim_broken=NAME breaks the claim of that
// name on purpose, to show that its check fails the run.

`timescale 1ns / 1ps

module vru_sequencer_claims #(
  parameter int ADDR_W = 8,
  parameter int PTR_W  = 9
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic [1:0]                  state,
  input logic                        mode_minority,
  input logic [1:0]                  core_m,
  input logic [1:0]                  core_a,
  input logic [4:0]                  register_left,
  input logic [2:0]                  port_idle,
  input logic [2:0][ADDR_W+2:0]      tag1,
  input logic [2:0][ADDR_W+2:0]      tag2,
  input logic [2:0][1:0]             word_type,
  input logic [2:0]                  command_valid,
  input logic [2:0]                  shadow_write_en,
  input logic                        undo_newest,
  input logic [2:0]                  keep_newest,
  input logic [2:0]                  copy_en,
  input logic [ADDR_W-1:0]           copy_index,
  input logic                        issue_redo,
  input logic [ADDR_W-1:0]           redo_index,
  input logic [2:0]                  read_en,
  input logic [2:0][PTR_W-1:0]       head,
  input logic [2:0]                  load_en,
  input logic [2:0][PTR_W-1:0]       load_head,
  input logic                        a_has_entries,
  input logic [2:0][31:0]            crc,
  input logic [2:0][31:0]            crc_prev,
  input logic                        crc_load_en,
  input logic                        recovery_abort
);

  localparam logic [1:0] IDLE          = 2'd0;
  localparam logic [1:0] PREPARE       = 2'd1;
  localparam logic [1:0] ISSUE         = 2'd2;
  localparam logic [1:0] KIND_REGISTER = 2'd2;
  localparam int         ENTRIES       = 2 ** ADDR_W;

  string broken = "";

  initial void'($value$plusargs("claim_broken=%s", broken));

  function automatic logic tag_valid(input logic [ADDR_W+2:0] tag);
    return tag[ADDR_W+2];
  endfunction

  function automatic logic [1:0] tag_kind(input logic [ADDR_W+2:0] tag);
    return tag[ADDR_W+1:ADDR_W];
  endfunction

  // Log entries that a resync copied, and lanes whose newest-record
  // registers were loaded by a recovery, until a record overwrites them
  logic [ENTRIES-1:0]      copied [3];
  logic [2:0]              loaded;
  logic [2:0][PTR_W-1:0]   loaded_head;
  logic [2:0][PTR_W-1:0]   previous_head;
  logic [2:0]              previous_load;
  logic [1:0]              previous_state;
  logic                    crc_loaded;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++)
        copied[k] = '0;
      loaded         = '0;
      previous_load  = '0;
      previous_state = IDLE;
      crc_loaded     = 1'b0;
    end else begin

      // Register phase: the ports never all go idle between its first and its
      // last read, because reads stop only while a port holds four commands
      // and resume before that port empties
      if (state == ISSUE && register_left != 5'd0 && register_left != 5'd31)
        assert (!(&port_idle) && broken != "register_phase")
          else $error("claim: every port idle in the register phase, %0d registers left", register_left);

      // A log entry of type 0 sends nothing, so its logged old word reaches
      // no port
      for (int p = 0; p < 3; p++)
        if (tag_valid(tag2[p]) && tag_kind(tag2[p]) != KIND_REGISTER
            && (word_type[p] == 2'd0 || broken == "type_zero"))
          assert (!command_valid[p] && (!shadow_write_en[p] || (undo_newest && core_m != 2'(p))))
            else $error("claim: log entry of type 0 on port %0d sent a command", p);

      // A redo reads only entries that records wrote. What a resync copies
      // into the minority's log lies below its checkpoint, or in the open
      // interval, which the next agreed vote passes before any resync
      if (issue_redo)
        assert (!copied[core_a][redo_index] && broken != "copied_redo")
          else $error("claim: redo of core %0d read entry %0d, copied by a resync", core_a, redo_index);

      // A resync reads the reference core's newest record only when that core
      // has entries, which it can only have retired since the last load
      if (state == PREPARE && mode_minority && a_has_entries)
        assert (!loaded[core_a])
          else $error("claim: resync read the newest record of core %0d, loaded by a recovery", core_a);

      // The single undo of R on a majority port reads that core's own
      // newest-record registers. Core a holds entries only after retiring
      // them, because the agreed vote that must come between two resyncs
      // moves its checkpoint past every entry of the last recovery. An equal
      // core b with no record since then would have to agree with a core
      // that retired R, which only a signature collision allows
      for (int p = 0; p < 3; p++)
        if (undo_newest && core_m != 2'(p) && !keep_newest[p])
          assert (!loaded[p] && broken != "undo_loaded")
            else $error("claim: undo of R on port %0d used newest-record registers loaded by a recovery", p);

      // The mode flag is read only while a recovery runs
      if (state == IDLE || broken == "mode_idle")
        for (int p = 0; p < 3; p++)
          assert (!tag_valid(tag1[p]) && !tag_valid(tag2[p]) && !undo_newest && !read_en[p] && !copy_en[p]
                  && !load_en[p] && !crc_load_en && !recovery_abort)
            else $error("claim: sequencer active on port %0d while idle", p);
      for (int p = 0; p < 3; p++)
        if (tag_valid(tag2[p]) && tag_kind(tag2[p]) == KIND_REGISTER)
          assert (previous_state != IDLE)
            else $error("claim: register command with shadow data registered while idle");

      // Every lane loads the same signature, so a vote never sees the
      // loaded value itself
      if (crc_loaded)
        assert (crc[0] == crc[1] && crc[1] == crc[2] && crc_prev[0] == crc_prev[1]
                && crc_prev[1] == crc_prev[2] && broken != "common_signature")
          else $error("claim: lanes hold different signatures after a load");

      // Bookkeeping
      for (int k = 0; k < 3; k++) begin
        if (!previous_load[k] && head[k] == previous_head[k] + 1'b1)
          copied[k][previous_head[k][ADDR_W-1:0]] = 1'b0;
        if (copy_en[k])
          copied[k][copy_index] = 1'b1;
        if (load_en[k]) begin
          loaded[k]      = 1'b1;
          loaded_head[k] = load_head[k];
        end else if (head[k] != loaded_head[k] && broken != "loaded_newest")
          loaded[k] = 1'b0;
      end
      previous_head  = head;
      previous_load  = load_en;
      previous_state = state;
      crc_loaded     = crc_load_en;
    end
  end

endmodule

module vru_stall_claims #(
  parameter int COUNT_W = 9
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    stall_accept,
  input logic                    close_before,
  input logic [2:0]              load_en,
  input logic [2:0][COUNT_W-1:0] count
);

  string broken = "";

  initial void'($value$plusargs("claim_broken=%s", broken));

  // A stalled cycle without a close or a load keeps the counts. It comes only
  // while a recovery holds the open interval of its decision, at most three
  // records after a close, or in the restart wait, so no count reaches 32.
  always @(posedge clk) begin
    if (rst_n && stall_accept && !close_before)
      for (int k = 0; k < 3; k++)
        if (!load_en[k])
          assert (count[k] < ((broken == "stall_count") ? 1 : 32))
            else $error("claim: count %0d of core %0d in a stalled cycle", count[k], k);
  end

endmodule

module vru_top_claims #(
  parameter int PTR_W = 9
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [1:0]            state,
  input logic                  mode_minority,
  input logic [1:0]            core_a,
  input logic                  finished,
  input logic                  pending,
  input logic                  mark_before,
  input logic                  mark_after,
  input logic [2:0]            load_en,
  input logic [2:0][PTR_W-1:0] head,
  input logic [2:0][PTR_W-1:0] checkpoint,
  input logic [2:0][31:0]      last_pc,
  input logic [2:0][1:0]       last_type,
  input logic [2:0][4:0]       last_rd,
  input logic [2:0][31:0]      last_old,
  input logic [2:0]            last_sequential,
  input logic [2:0][3:0]       restore_op,
  input logic [2:0][31:0]      restore_addr
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] PREPARE   = 2'd1;
  localparam logic [3:0] OP_SET_PC = 4'd3;

  string broken = "";

  initial void'($value$plusargs("claim_broken=%s", broken));

  // Start PCs of the closed interval that a resync loaded, until a close
  // replaces them in every lane, and lanes whose newest-record registers
  // hold a full rollback's restart point, until a record overwrites them
  logic                  resync_start;
  logic [2:0]            rollback_newest;
  logic [2:0]            previous_load;
  logic [2:0][PTR_W-1:0] previous_head;

  // Where the cores with no entry since the checkpoint stand, taken when a
  // full rollback prepares with two of them
  logic                  idle_rollback;
  logic [31:0]           idle_restart;

  function automatic logic [31:0] successor(input logic [31:0] pc, input logic sequential);
    return sequential ? pc + 32'd4 : pc;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      resync_start    = 1'b0;
      rollback_newest = '0;
      previous_load   = '0;
      idle_rollback   = 1'b0;
    end else begin

      // A record retired in the last cycle clears its lane ahead of the
      // checks, because it has already written the registers they read
      for (int k = 0; k < 3; k++)
        if (!previous_load[k] && head[k] == previous_head[k] + 1'b1)
          rollback_newest[k] = 1'b0;

      // Restart PC of a full rollback: C is the oldest interval only while
      // the vote stays pending, and every full rollback starts from a
      // failed vote or an abort, which both leave it pending
      if (state == PREPARE && !mode_minority)
        assert (pending && broken != "pending")
          else $error("claim: full rollback prepared with no vote pending");

      // The start PCs that a resync loads into the minority are never voted.
      // After a resync every closed interval is empty, and the next vote
      // comes after a close, which copies the open start PC in every lane
      if (state == PREPARE && !mode_minority)
        assert (!resync_start && broken != "resync_start")
          else $error("claim: full rollback voted start PCs loaded by a resync");

      // A resync never reads the restart point that a full rollback loads as
      // every core's newest record. The rollback leaves a strike, so a resync
      // needs an agreed vote first, and with every log empty that vote agrees
      // on records that all three cores retired over the restart point. Only
      // a later full rollback reads it, on cores that have not moved since.
      if (state == PREPARE && mode_minority)
        assert (!rollback_newest[core_a] && broken != "rollback_newest")
          else $error("claim: resync read the newest record of core %0d, loaded by a full rollback", core_a);

      // Two cores with no entry since the checkpoint hold the same newest
      // record, because the agreed vote, rst_n or the recovery that set
      // their checkpoints left it on both. A core b that lagged at a resync
      // keeps an older one, but the resync leaves core a with entries, so
      // no second core is idle until the next agreed vote.
      if (state == PREPARE && !mode_minority) begin
        idle_rollback = 1'b0;
        for (int j = 0; j < 3; j++)
          for (int k = j + 1; k < 3; k++)
            if (head[j] == checkpoint[j] && head[k] == checkpoint[k]) begin
              if (!idle_rollback)
                idle_restart = successor(last_pc[j], last_sequential[j]);
              idle_rollback = 1'b1;
              assert (last_pc[j] == last_pc[k] && last_sequential[j] == last_sequential[k]
                      && (last_sequential[j] || (last_type[j] == last_type[k] && last_rd[j] == last_rd[k]
                                                 && last_old[j] == last_old[k]))
                      && broken != "idle_newest")
                else $error("claim: idle cores %0d and %0d hold different newest records, %08x and %08x",
                            j, k, last_pc[j], last_pc[k]);
            end
      end

      // A full rollback with two idle cores restarts where they stand, after
      // their newest record or on it, also after an aborted resync that
      // executes that record again
      if (state != IDLE && !mode_minority && idle_rollback)
        for (int p = 0; p < 3; p++)
          if (restore_op[p] == OP_SET_PC)
            assert (restore_addr[p] == idle_restart && broken != "idle_restart")
              else $error("claim: full rollback with two idle cores sets the PC of port %0d to %08x, not %08x",
                          p, restore_addr[p], idle_restart);

      // Bookkeeping
      if (finished && mode_minority)
        resync_start = 1'b1;
      else if (mark_before || mark_after)
        resync_start = 1'b0;
      for (int k = 0; k < 3; k++)
        if (load_en[k] && !mode_minority)
          rollback_newest[k] = 1'b1;
      previous_head = head;
      previous_load = load_en;
    end
  end

endmodule

bind vru_resync_sequencer vru_sequencer_claims #(
  .ADDR_W (ADDR_W),
  .PTR_W  (PTR_W)
) u_claims (
  .clk             (clk),
  .rst_n           (rst_n),
  .state           (state),
  .mode_minority   (mode_minority),
  .core_m          (core_m),
  .core_a          (core_a),
  .register_left   (register_left),
  .port_idle       (port_idle),
  .tag1            (tag1),
  .tag2            (tag2),
  .word_type       (word_type),
  .command_valid   (command_valid),
  .shadow_write_en (shadow_write_en),
  .undo_newest     (undo_newest),
  .keep_newest     (keep_newest),
  .copy_en         (copy_en),
  .copy_index      (copy_index),
  .issue_redo      (issue_redo),
  .redo_index      (redo_index),
  .read_en         (read_en),
  .head            (head),
  .load_en         (load_en),
  .load_head       (load_head),
  .a_has_entries   (a_has_entries),
  .crc             (crc),
  .crc_prev        (crc_prev),
  .crc_load_en     (crc_load_en),
  .recovery_abort  (recovery_abort)
);

bind vru_stall_control vru_stall_claims #(
  .COUNT_W (COUNT_W)
) u_claims (
  .clk          (clk),
  .rst_n        (rst_n),
  .stall_accept (stall_accept),
  .close_before (close_before),
  .load_en      (load_en),
  .count        (count)
);

bind vru vru_top_claims #(
  .PTR_W (PTR_W)
) u_claims (
  .clk             (clk),
  .rst_n           (core_rst_n),
  .state           (u_sequencer.state),
  .mode_minority   (u_sequencer.mode_minority),
  .core_a          (u_sequencer.core_a),
  .finished        (u_sequencer.finished),
  .pending         (pending),
  .mark_before     (mark_before),
  .mark_after      (mark_after),
  .load_en         (load_en),
  .head            (head),
  .checkpoint      (checkpoint),
  .last_pc         (last_pc),
  .last_type       (last_type),
  .last_rd         (last_rd),
  .last_old        (last_old),
  .last_sequential (last_sequential),
  .restore_op      (restore_op),
  .restore_addr    (restore_addr)
);
