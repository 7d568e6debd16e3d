// ----------------------------------------------------------------------------
// xprop_tb.sv
// Control outputs known after reset, four-state
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xprop_tb;

  localparam real CLK_PERIOD  = 13.333;
  localparam real PCLK_PERIOD = 40.0;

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

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #7;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit checking;
  int unknown;
  int samples;

  task automatic expect_known(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      if (unknown < 10) begin
        $display("sample %0d: %s has unknown bits", samples, name);
      end
      unknown++;
    end
  endtask

  // Control outputs are sampled just before each rising edge of their clock.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      expect_known("ret0_stall", ret0_stall);
      expect_known("ret1_stall", ret1_stall);
      expect_known("ret2_stall", ret2_stall);
      expect_known("restore0_op", restore0_op);
      expect_known("restore1_op", restore1_op);
      expect_known("restore2_op", restore2_op);
      expect_known("restore0_addr", restore0_addr);
      expect_known("restore1_addr", restore1_addr);
      expect_known("restore2_addr", restore2_addr);
      expect_known("restore0_data", restore0_data);
      expect_known("restore1_data", restore1_data);
      expect_known("restore2_data", restore2_data);
      expect_known("restore0_mask", restore0_mask);
      expect_known("restore1_mask", restore1_mask);
      expect_known("restore2_mask", restore2_mask);
      expect_known("irq", irq);
      expect_known("reset_req", reset_req);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      if (apb_pready === 1'b1) begin
        expect_known("apb_prdata", apb_prdata);
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic retire_known(logic valid);
    {ret0_valid, ret1_valid, ret2_valid} = {3{valid}};
    {ret0_pc, ret1_pc, ret2_pc} = {3{32'h0000_1000}};
    {ret0_rd, ret1_rd, ret2_rd} = {3{5'd3}};
    {ret0_result, ret1_result, ret2_result} = {3{32'h1234_5678}};
    {ret0_st_addr, ret1_st_addr, ret2_st_addr} = '0;
    {ret0_st_data, ret1_st_data, ret2_st_data} = '0;
    {ret0_st_mask, ret1_st_mask, ret2_st_mask} = '0;
    {ret0_old, ret1_old, ret2_old} = '0;
    {ret0_io, ret1_io, ret2_io} = '0;
  endtask

  // Every retire input but the valids is unknown.
  task automatic retire_unknown();
    {ret0_valid, ret1_valid, ret2_valid} = 3'b000;
    {ret0_pc, ret1_pc, ret2_pc} = 'x;
    {ret0_rd, ret1_rd, ret2_rd} = 'x;
    {ret0_result, ret1_result, ret2_result} = 'x;
    {ret0_st_addr, ret1_st_addr, ret2_st_addr} = 'x;
    {ret0_st_data, ret1_st_data, ret2_st_data} = 'x;
    {ret0_st_mask, ret1_st_mask, ret2_st_mask} = 'x;
    {ret0_old, ret1_old, ret2_old} = 'x;
    {ret0_io, ret1_io, ret2_io} = 'x;
  endtask

  task automatic apb_read(logic [11:0] address);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 16; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr   <= 'x;
  endtask

  initial begin
    checking = 1'b0;
    unknown  = 0;
    samples  = 0;

    // Reset with every input driven
    rst_n     = 1'b0;
    presetn   = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    {restore0_ready, restore1_ready, restore2_ready} = 3'b111;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    retire_known(1'b0);
    repeat (4) @(posedge pclk);

    // Outputs must be known while the resets are still applied.
    checking = 1'b1;
    repeat (2) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;

    // Unknown retire data with the valids low
    repeat (4) @(posedge clk);
    retire_unknown();
    apb_paddr  = 'x;
    apb_pwdata = 'x;
    repeat (24) @(posedge clk);

    // Known retirements, then unknown data again
    @(negedge clk);
    retire_known(1'b1);
    repeat (8) @(posedge clk);
    @(negedge clk);
    retire_unknown();
    apb_read(12'h008);
    apb_read(12'h028);
    repeat (24) @(posedge clk);

    checking = 1'b0;
    $display("XPROP %0d samples, %0d unknown control outputs", samples, unknown);
    if (unknown != 0 || samples < 60) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
