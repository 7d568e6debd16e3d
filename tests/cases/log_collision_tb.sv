// ----------------------------------------------------------------------------
// log_collision_tb.sv
// One log entry written and read at one edge
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module log_collision_tb;

  logic        clk;
  logic        rst_n;
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data;
  logic [7:0]  read_entry;

  vru_log_sram #(
    .DEPTH (256)
  ) dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Entry 5 is written in every cycle; the read takes entry 6, or entry 5
  // with +same_entry
  initial begin
    read_entry = $test$plusargs("same_entry") ? 8'd5 : 8'd6;
    rst_n   = 1'b0;
    wr_en   = 1'b0;
    wr_addr = 8'd5;
    wr_data = 32'h1234_5678;
    rd_en   = 1'b0;
    rd_addr = 8'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    wr_en = 1'b1;
    repeat (2) @(negedge clk);
    rd_en   = 1'b1;
    rd_addr = read_entry;
    @(negedge clk);
    rd_en = 1'b0;
    wr_en = 1'b0;
    repeat (3) @(negedge clk);
    $display("COLLISION RUN END");
    $finish;
  end

endmodule
