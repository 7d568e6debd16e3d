// ----------------------------------------------------------------------------
// vru_stall_gate.sv
// Retire stall from valid, I/O and armed flags
// ----------------------------------------------------------------------------

module vru_stall_gate (
  input  logic [2:0] ret_valid,
  input  logic [2:0] ret_io,
  input  logic       hold,
  input  logic       restart_wait,
  input  logic [2:0] limit_armed,
  input  logic [2:0] store_armed,
  output logic       stall
);

  logic [2:0] closing_held;
  logic       restart_held;

  // Close while a vote is pending
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      closing_held[k] = ret_valid[k] & (limit_armed[k] | (store_armed[k] & ret_io[k]));
    end
  end

  // Restart until all three cores present a record
  assign restart_held = restart_wait & ~(ret_valid[0] & ret_valid[1] & ret_valid[2]);

  assign stall = hold | restart_held | (|closing_held);

endmodule
