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
  input  logic                           pending,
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
  logic all_valid;
  logic close_open;

  assign io_close    = |(ret_valid & ret_io & not_empty);
  assign count_close = |(ret_valid & at_limit);
  assign all_valid   = &ret_valid;

  // An I/O close does not wait for the store to be accepted. A stall added
  // to hold the store, as in respin (a), must still close the interval, or
  // no vote would ever start and every core would hang.
  assign close_open   = ~hold & ~(restart_wait & ~all_valid) & ~pending;
  assign close_before = close_open & io_close;
  assign close_after  = go & ~io_close & count_close;

  // ==========================================================================
  // Next state for both outcomes
  // ==========================================================================

  // Every flag below is prepared from flops for a stalled cycle, an
  // accepting cycle and an I/O close, and the close and the stall select
  // between them last. A load from
  // the sequencer only comes while the recovery holds the stall.
  logic                     open_empty;
  logic [COUNT_W:0]         length_stay;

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
  logic [2:0][COUNT_W-1:0]  count_io;
  logic [2:0]               at_limit_io;
  logic [2:0]               not_empty_io;
  logic [2:0]               limit_armed_io;
  logic [2:0]               store_armed_io;
  logic                     pending_go;

  // Length follows the register while the open interval is empty everywhere,
  // and is taken again by the record that opens an interval on an I/O close.
  assign open_empty = (count[0] == '0) && (count[1] == '0) && (count[2] == '0);

  assign length_stay = open_empty ? interval_length : length;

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

  assign pending_go = count_close | pending_hold;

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

      // Accepting cycle without an I/O close
      if (count_close) begin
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

      // I/O close, with or without the records of the cycle
      count_io[k]     = {{(COUNT_W-1){1'b0}}, accept[k]};
      at_limit_io[k]  = accept[k] ? limit_first_one : limit_first_empty;
      not_empty_io[k] = accept[k];

      // Armed while a vote is pending
      limit_armed_stay[k] = at_limit_stay[k] & pending_hold;
      limit_armed_go[k]   = at_limit_go[k] & pending_go;
      limit_armed_io[k]   = at_limit_io[k];
      store_armed_stay[k] = not_empty_stay[k] & pending_hold;
      store_armed_go[k]   = not_empty_go[k] & pending_go;
      store_armed_io[k]   = not_empty_io[k];
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                      restart_wait_next;
  logic                      restart_done;
  logic [2:0]                restart_count;
  logic [2:0]                limit_armed_next;
  logic [2:0]                store_armed_next;
  logic [2:0][COUNT_W-1:0]   count_next;
  logic [2:0]                at_limit_next;
  logic [2:0]                not_empty_next;
  logic [COUNT_W:0]          length_next;

  // Restart window of 8 cycles from the first valid record. Nothing is
  // counted while no core presents one, so a program that idles in wfi
  // after a recovery is left alone.
  assign restart_done      = all_valid | (restart_count == 3'd7);
  assign restart_wait_next = recovery_done | (restart_wait & ~restart_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_count <= '0;
    end else if (restart_wait && !restart_done && (|ret_valid || restart_count != '0)) begin
      restart_count <= restart_count + 3'd1;
    end else begin
      restart_count <= '0;
    end
  end

  always_comb begin
    if (close_before) begin
      limit_armed_next = limit_armed_io;
      store_armed_next = store_armed_io;
      count_next       = count_io;
      at_limit_next    = at_limit_io;
      not_empty_next   = not_empty_io;
      length_next      = interval_length;
    end else if (go) begin
      limit_armed_next = limit_armed_go;
      store_armed_next = store_armed_go;
      count_next       = count_go;
      at_limit_next    = at_limit_go;
      not_empty_next   = not_empty_go;
      length_next      = length_stay;
    end else begin
      limit_armed_next = limit_armed_stay;
      store_armed_next = store_armed_stay;
      count_next       = count_stay;
      at_limit_next    = at_limit_stay;
      not_empty_next   = not_empty_stay;
      length_next      = length_stay;
    end
  end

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
      count        <= count_next;
      limit_armed  <= limit_armed_next;
      store_armed  <= store_armed_next;
      at_limit     <= at_limit_next;
      not_empty    <= not_empty_next;
      length       <= length_next;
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
