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
  input  logic [2:0][3:0]                ret_st_mask,

  input  logic [2:0][COUNT_W-1:0]        count,
  input  logic [2:0][COUNT_W-1:0]        count_next,
  input  logic [COUNT_W:0]               interval_length,

  input  logic                           hold_next,
  input  logic                           pending_next,
  input  logic                           recovery_done,

  output logic                           stall,
  output logic [2:0]                     accept,
  output logic                           close_before,
  output logic                           close_after,
  output logic                           restart_wait
);

  // ==========================================================================
  // Registered flags
  // ==========================================================================

  logic                hold;
  logic [2:0]          limit_armed;
  logic [2:0]          store_armed;
  logic [2:0]          at_limit;
  logic [2:0]          not_empty;
  logic [COUNT_W:0]    length;

  logic                open_empty;
  logic [COUNT_W:0]    length_next;
  logic [2:0]          at_limit_next;
  logic [2:0]          not_empty_next;
  logic                all_valid;
  logic                restart_wait_next;

  // Length follows the register while the open interval is empty everywhere
  assign open_empty = (count[0] == '0) && (count[1] == '0) && (count[2] == '0);

  assign length_next = open_empty ? interval_length : length;

  // Flags for the next cycle
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      at_limit_next[k]  = ({1'b0, count_next[k]} + 1'b1) >= length_next;
      not_empty_next[k] = count_next[k] != '0;
    end
  end

  assign all_valid = &ret_valid;

  assign restart_wait_next = recovery_done | (restart_wait & ~all_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold         <= 1'b1;
      limit_armed  <= '0;
      store_armed  <= '0;
      at_limit     <= '0;
      not_empty    <= '0;
      length       <= '0;
      restart_wait <= 1'b0;
    end else begin
      hold         <= hold_next;
      limit_armed  <= at_limit_next & {3{pending_next}};
      store_armed  <= not_empty_next & {3{pending_next}};
      at_limit     <= at_limit_next;
      not_empty    <= not_empty_next;
      length       <= length_next;
      restart_wait <= restart_wait_next;
    end
  end

  // ==========================================================================
  // Stall cone
  // ==========================================================================

  // Only the six valid and I/O inputs, the store masks and flops reach the pins.
  logic [2:0] io_store;
  logic [2:0] closing_held;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      io_store[k]     = ret_io[k] & (ret_st_mask[k] != 4'b0000);
      closing_held[k] = ret_valid[k] & (limit_armed[k] | (store_armed[k] & io_store[k]));
    end
  end

  assign stall = hold | (restart_wait & ~all_valid) | (|closing_held);

  assign accept = ret_valid & {3{~stall}};

  // ==========================================================================
  // Interval close
  // ==========================================================================

  logic io_close;
  logic count_close;

  assign io_close    = |(ret_valid & io_store & not_empty);
  assign count_close = |(ret_valid & at_limit);

  assign close_before = ~stall & io_close;
  assign close_after  = ~stall & ~io_close & count_close;

endmodule
