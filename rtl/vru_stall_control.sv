// ----------------------------------------------------------------------------
// vru_stall_control.sv
// Retire stall, interval close and occupancy flags
// ----------------------------------------------------------------------------

module vru_stall_control #(
  parameter int COUNT_W = 9
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [2:0]                     ret_valid,
  input  logic [2:0]                     ret_io,

  input  logic [COUNT_W:0]               interval_length,
  input  logic [2:0]                     load_en,
  input  logic [2:0][COUNT_W-1:0]        load_count,

  input  logic                           hold_next,
  input  logic                           pending_hold,
  input  logic                           recovery_done,

  output logic                           stall,
  output logic [2:0]                     accept,
  output logic                           close_before,
  output logic                           close_after,
  output logic                           restart_wait,
  output logic [2:0][COUNT_W-1:0]        count
);

  // ==========================================================================
  // Registered flags
  // ==========================================================================

  logic                hold;
  logic [2:0]          limit_armed;
  logic [2:0]          store_armed;
  logic                pin_hold;
  logic                pin_restart_wait;
  logic [2:0]          pin_limit_armed;
  logic [2:0]          pin_store_armed;
  logic [2:0]          at_limit;
  logic [2:0]          not_empty;
  logic [COUNT_W:0]    length;

  // ==========================================================================
  // Stall cone
  // ==========================================================================

  // The pins and the acceptance logic get their own copy of the cone, so
  // that the pin path carries only the three output loads. The pin copy
  // reads its own flag flops, which keeps synthesis from merging the two.
  logic stall_accept;
  logic go;

  vru_stall_gate u_pin_gate (
    .ret_valid    (ret_valid),
    .ret_io       (ret_io),
    .hold         (pin_hold),
    .restart_wait (pin_restart_wait),
    .limit_armed  (pin_limit_armed),
    .store_armed  (pin_store_armed),
    .stall        (stall)
  );

  vru_stall_gate u_accept_gate (
    .ret_valid    (ret_valid),
    .ret_io       (ret_io),
    .hold         (hold),
    .restart_wait (restart_wait),
    .limit_armed  (limit_armed),
    .store_armed  (store_armed),
    .stall        (stall_accept)
  );

  assign go = ~stall_accept;

  assign accept = ret_valid & {3{go}};

  // ==========================================================================
  // Interval close
  // ==========================================================================

  logic io_close;
  logic count_close;
  logic any_close;

  assign io_close    = |(ret_valid & ret_io & not_empty);
  assign count_close = |(ret_valid & at_limit);
  assign any_close   = io_close | count_close;

  assign close_before = go & io_close;
  assign close_after  = go & ~io_close & count_close;

  // ==========================================================================
  // Next state for both outcomes
  // ==========================================================================

  // Every flag below is prepared from flops for a stalled and for an
  // accepting cycle, and the stall selects between them last. A load from
  // the sequencer only comes while the recovery holds the stall.
  logic                     open_empty;
  logic [COUNT_W:0]         length_stay;
  logic [COUNT_W:0]         length_go;

  logic                     limit_zero;
  logic                     limit_first_empty;
  logic                     limit_first_one;
  logic [2:0]               limit_same;
  logic [2:0]               limit_step;
  logic [2:0]               limit_load;

  logic [2:0][COUNT_W-1:0]  count_stay;
  logic [2:0][COUNT_W-1:0]  count_go;
  logic [2:0]               at_limit_stay;
  logic [2:0]               at_limit_go;
  logic [2:0]               not_empty_stay;
  logic [2:0]               not_empty_go;
  logic [2:0]               limit_armed_stay;
  logic [2:0]               limit_armed_go;
  logic [2:0]               store_armed_stay;
  logic [2:0]               store_armed_go;
  logic                     pending_go;

  // Length follows the register while the open interval is empty everywhere,
  // and is taken again by the record that opens an interval on an I/O close.
  assign open_empty = (count[0] == '0) && (count[1] == '0) && (count[2] == '0);

  assign length_stay = open_empty ? interval_length : length;
  assign length_go   = (open_empty | io_close) ? interval_length : length;

  // Limit flags for each possible count
  assign limit_zero        = {{COUNT_W{1'b0}}, 1'b1} >= length_stay;
  assign limit_first_empty = {{COUNT_W{1'b0}}, 1'b1} >= interval_length;
  assign limit_first_one   = (COUNT_W+1)'(2) >= interval_length;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      limit_same[k] = ({1'b0, count[k]} + 1'b1) >= length_stay;
      limit_step[k] = ({1'b0, count[k]} + (COUNT_W+1)'(2)) >= length_stay;
      limit_load[k] = ({1'b0, load_count[k]} + 1'b1) >= length_stay;
    end
  end

  assign pending_go = any_close | pending_hold;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      // Stalled cycle
      if (load_en[k]) begin
        count_stay[k]     = load_count[k];
        at_limit_stay[k]  = limit_load[k];
        not_empty_stay[k] = load_count[k] != '0;
      end else begin
        count_stay[k]     = count[k];
        at_limit_stay[k]  = limit_same[k];
        not_empty_stay[k] = not_empty[k];
      end

      // Accepting cycle
      if (io_close) begin
        count_go[k]     = {{(COUNT_W-1){1'b0}}, ret_valid[k]};
        at_limit_go[k]  = ret_valid[k] ? limit_first_one : limit_first_empty;
        not_empty_go[k] = ret_valid[k];
      end else if (count_close) begin
        count_go[k]     = '0;
        at_limit_go[k]  = limit_zero;
        not_empty_go[k] = 1'b0;
      end else if (ret_valid[k]) begin
        count_go[k]     = count[k] + 1'b1;
        at_limit_go[k]  = limit_step[k];
        not_empty_go[k] = 1'b1;
      end else begin
        count_go[k]     = count[k];
        at_limit_go[k]  = limit_same[k];
        not_empty_go[k] = not_empty[k];
      end

      // Armed while a vote is pending
      limit_armed_stay[k] = at_limit_stay[k] & pending_hold;
      limit_armed_go[k]   = at_limit_go[k] & pending_go;
      store_armed_stay[k] = not_empty_stay[k] & pending_hold;
      store_armed_go[k]   = not_empty_go[k] & pending_go;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic all_valid;
  logic restart_wait_next;

  assign all_valid = &ret_valid;

  assign restart_wait_next = recovery_done | (restart_wait & ~all_valid);

  logic [2:0] limit_armed_next;
  logic [2:0] store_armed_next;

  assign limit_armed_next = go ? limit_armed_go : limit_armed_stay;
  assign store_armed_next = go ? store_armed_go : store_armed_stay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold         <= 1'b1;
      restart_wait <= 1'b0;
      count        <= '0;
      limit_armed  <= '0;
      store_armed  <= '0;
      at_limit     <= '0;
      not_empty    <= '0;
      length       <= '0;
    end else begin
      hold         <= hold_next;
      restart_wait <= restart_wait_next;
      count        <= go ? count_go : count_stay;
      limit_armed  <= limit_armed_next;
      store_armed  <= store_armed_next;
      at_limit     <= go ? at_limit_go : at_limit_stay;
      not_empty    <= go ? not_empty_go : not_empty_stay;
      length       <= go ? length_go : length_stay;
    end
  end

  // Flag copies for the pin cone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_hold         <= 1'b1;
      pin_restart_wait <= 1'b0;
      pin_limit_armed  <= '0;
      pin_store_armed  <= '0;
    end else begin
      pin_hold         <= hold_next;
      pin_restart_wait <= restart_wait_next;
      pin_limit_armed  <= limit_armed_next;
      pin_store_armed  <= store_armed_next;
    end
  end

endmodule
