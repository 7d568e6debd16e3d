// ----------------------------------------------------------------------------
// vru_voter.sv
// Signature vote, strike count and recovery decision
// ----------------------------------------------------------------------------

module vru_voter (
  input  logic        clk,
  input  logic        rst_n,

  // Acceptance cycle
  input  logic        close_before,
  input  logic        close_after,

  // Close markers with the registered records
  output logic        mark_before,
  output logic        mark_after,

  // Signatures
  input  logic [2:0]  sig_valid,
  input  logic [31:0] signature0,
  input  logic [31:0] signature1,
  input  logic [31:0] signature2,

  // Sequencer
  input  logic        recovery_done,
  input  logic        recovery_abort,
  output logic        start_minority,
  output logic        start_full,
  output logic [1:0]  minority,
  output logic [1:0]  reference,

  // State
  output logic        advance,
  output logic        pending,
  output logic        pending_hold,
  output logic        recovery,
  output logic        hold_next,
  output logic        reset_req,
  output logic [1:0]  strikes,
  output logic [1:0]  last_minority,
  output logic        aborted,

  // Events
  output logic        event_vote,
  output logic        event_strike,
  output logic        event_resync_start,
  output logic        event_rollback_start,
  output logic        event_reset_req
);

  // ==========================================================================
  // Close markers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_before <= 1'b0;
      mark_after  <= 1'b0;
    end else begin
      mark_before <= close_before;
      mark_after  <= close_after;
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic vote;
  logic equal01;
  logic equal02;
  logic equal12;
  logic unanimous;
  logic two_agree;

  // The three lanes close together, so their pulses coincide.
  assign vote = &sig_valid;

  assign equal01 = signature0 == signature1;
  assign equal02 = signature0 == signature2;
  assign equal12 = signature1 == signature2;

  assign unanimous = equal01 & equal02;
  assign two_agree = (equal01 | equal02 | equal12) & ~unanimous;

  logic [1:0] vote_minority;
  logic [1:0] vote_reference;

  // The reference is the majority core that follows the minority in
  // rotation, so every lane's shadow registers and new-value log can be read.
  always_comb begin
    if (equal12) begin
      vote_minority  = 2'd0;
      vote_reference = 2'd1;
    end else if (equal02) begin
      vote_minority  = 2'd1;
      vote_reference = 2'd2;
    end else begin
      vote_minority  = 2'd2;
      vote_reference = 2'd0;
    end
  end

  // ==========================================================================
  // Strike table
  // ==========================================================================

  logic       agreed;
  logic       vote_failed;
  logic       resync_abort;
  logic       rollback_abort;
  logic       full_running;
  logic [1:0] strikes_next;
  logic       escalate;
  logic       resync_next;
  logic       rollback_next;
  logic       reset_req_next;
  logic       recovery_next;

  // Only a failed vote is a strike. An abort is not a disagreement, so an
  // aborted resync falls back to a full rollback and an aborted full rollback
  // requests a reset, both with the strike count unchanged.
  assign agreed         = vote & unanimous & ~reset_req;
  assign vote_failed    = vote & ~unanimous & ~reset_req;
  assign resync_abort   = recovery_abort & ~full_running & ~reset_req;
  assign rollback_abort = recovery_abort & full_running & ~reset_req;

  always_comb begin
    if (vote_failed) begin
      strikes_next = (strikes == 2'd3) ? 2'd3 : strikes + 2'd1;
    end else if (agreed) begin
      strikes_next = 2'd0;
    end else begin
      strikes_next = strikes;
    end
  end

  logic first_split;

  assign first_split = vote_failed & two_agree & (strikes_next == 2'd1);

  assign escalate       = (vote_failed & (strikes_next == 2'd3)) | rollback_abort;
  assign resync_next    = first_split & ~resync_abort;
  assign rollback_next  = (vote_failed & ~escalate & ~first_split) | resync_abort;
  assign reset_req_next = reset_req | escalate;
  assign recovery_next  = (resync_next | rollback_next) | (recovery & ~recovery_done & ~escalate);

  assign hold_next    = reset_req_next | recovery_next;
  assign pending_hold = pending & ~agreed & ~recovery_done;

  assign advance = agreed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strikes      <= 2'd0;
      reset_req    <= 1'b0;
      recovery     <= 1'b0;
      pending      <= 1'b0;
      full_running <= 1'b0;
    end else begin
      strikes   <= strikes_next;
      reset_req <= reset_req_next;
      recovery  <= recovery_next;
      pending   <= close_before | close_after | pending_hold;

      if (rollback_next) begin
        full_running <= 1'b1;
      end else if (resync_next) begin
        full_running <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Decision register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_minority <= 1'b0;
      start_full     <= 1'b0;
      minority       <= 2'd0;
      reference      <= 2'd0;
      last_minority  <= 2'd3;
      aborted        <= 1'b0;
    end else begin
      start_minority <= resync_next;
      start_full     <= rollback_next;

      if (resync_next) begin
        minority      <= vote_minority;
        reference     <= vote_reference;
        last_minority <= vote_minority;
      end

      if (recovery_abort) begin
        aborted <= 1'b1;
      end else if (vote_failed) begin
        aborted <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_vote           <= 1'b0;
      event_strike         <= 1'b0;
      event_resync_start   <= 1'b0;
      event_rollback_start <= 1'b0;
      event_reset_req      <= 1'b0;
    end else begin
      event_vote           <= vote & ~reset_req;
      event_strike         <= vote_failed;
      event_resync_start   <= resync_next;
      event_rollback_start <= rollback_next;
      event_reset_req      <= escalate;
    end
  end

endmodule
