// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift test through every scan chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS     = 9;
  localparam int  MARGIN     = 16;
  localparam int  MAX_LENGTH = 8192;
  localparam real PERIOD     = 50.0;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        ret0_valid, ret1_valid, ret2_valid;
  logic [31:0] ret0_pc, ret1_pc, ret2_pc;
  logic [4:0]  ret0_rd, ret1_rd, ret2_rd;
  logic [31:0] ret0_result, ret1_result, ret2_result;
  logic [31:0] ret0_st_addr, ret1_st_addr, ret2_st_addr;
  logic [31:0] ret0_st_data, ret1_st_data, ret2_st_data;
  logic [3:0]  ret0_st_mask, ret1_st_mask, ret2_st_mask;
  logic [31:0] ret0_old, ret1_old, ret2_old;
  logic        ret0_io, ret1_io, ret2_io;
  logic        ret0_stall, ret1_stall, ret2_stall;
  logic [3:0]  restore0_op, restore1_op, restore2_op;
  logic [31:0] restore0_addr, restore1_addr, restore2_addr;
  logic [31:0] restore0_data, restore1_data, restore2_data;
  logic [3:0]  restore0_mask, restore1_mask, restore2_mask;
  logic        restore0_ready, restore1_ready, restore2_ready;
  logic        apb_psel, apb_penable, apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready, apb_pslverr;
  logic        irq, reset_req;
  logic        scan_en, test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  vru dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks run at the shift rate and in phase. The chains never meet,
  // so their relative phase does not matter.
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk  = ~clk;
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  int length   [CHAINS];
  int measured [CHAINS];
  int compared [CHAINS];
  int errors   [CHAINS];

  // Segments of one chain's input, each the chain length plus a margin:
  // zeros, a walking one, zeros, alternating bits, scrambled bits.
  function automatic logic pattern(int chain, int cycle);
    int     segment;
    int     offset;
    logic [31:0] mixed;
    segment = length[chain] + MARGIN;
    offset  = cycle - segment;
    if (cycle < segment) begin
      return 1'b0;
    end
    if (offset == 0) begin
      return 1'b1;
    end
    if (offset <= segment) begin
      return 1'b0;
    end
    if (offset <= 2 * segment) begin
      return offset[0];
    end
    if (offset <= 3 * segment) begin
      mixed = (cycle + 32'd977 * chain) * 32'h9E37_79B1;
      return ^(mixed & 32'hA5C3_0F69);
    end
    return 1'b0;
  endfunction

  function automatic int stream_cycles(int chain);
    return 4 * (length[chain] + MARGIN) + 1;
  endfunction

  // ==========================================================================
  // Functional inputs
  // ==========================================================================

  // Functional inputs toggle at random during the shift; with scan_en high
  // no flop may capture them.
  task automatic scramble_inputs();
    {ret0_valid, ret1_valid, ret2_valid, ret0_io, ret1_io, ret2_io} = 6'($urandom);
    {ret0_pc, ret1_pc, ret2_pc} = {$urandom, $urandom, $urandom};
    {ret0_rd, ret1_rd, ret2_rd} = 15'($urandom);
    {ret0_result, ret1_result, ret2_result} = {$urandom, $urandom, $urandom};
    {ret0_st_addr, ret1_st_addr, ret2_st_addr} = {$urandom, $urandom, $urandom};
    {ret0_st_data, ret1_st_data, ret2_st_data} = {$urandom, $urandom, $urandom};
    {ret0_st_mask, ret1_st_mask, ret2_st_mask} = 12'($urandom);
    {ret0_old, ret1_old, ret2_old} = {$urandom, $urandom, $urandom};
    {restore0_ready, restore1_ready, restore2_ready} = 3'($urandom);
    {apb_psel, apb_penable, apb_pwrite} = 3'($urandom);
    apb_paddr  = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int total;
    int failed;
    int given;
    logic expected;

    rst_n     = 1'b1;
    presetn   = 1'b1;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    scramble_inputs();

    total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), given)) begin
        $fatal(1, "no +chain_length_%0d given", k);
      end
      length[k] = given;
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $fatal(1, "chain %0d length %0d out of range", k, length[k]);
      end
      measured[k] = -1;
      compared[k] = 0;
      errors[k]   = 0;
      total = (stream_cycles(k) + length[k] > total) ? stream_cycles(k) + length[k] : total;
    end

    // Sample at the falling edge before the input changes, so that the
    // output seen in cycle t is the input of cycle t - length.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k] && cycle - length[k] < stream_cycles(k)) begin
          expected = pattern(k, cycle - length[k]);
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            end
            errors[k]++;
          end
        end
        if (measured[k] < 0 && cycle > length[k] + MARGIN && scan_out[k] === 1'b1) begin
          measured[k] = cycle - (length[k] + MARGIN);
        end
        scan_in[k] = pattern(k, cycle);
      end
      scramble_inputs();
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (measured[k] != length[k] || errors[k] != 0) begin
        failed++;
      end
      $display("chain %0d  %-4s  length %4d  measured %4d  bits %5d  errors %0d",
               k, k == 8 ? "pclk" : "clk", length[k], measured[k], compared[k], errors[k]);
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, total);
    $finish;
  end

endmodule
