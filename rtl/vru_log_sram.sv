// ----------------------------------------------------------------------------
// vru_log_sram.sv
// Undo log word memory around one SRAM macro
// ----------------------------------------------------------------------------

module vru_log_sram #(
  parameter int DEPTH  = 256,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [31:0]       wr_data,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [31:0]       rd_data
);

  localparam int MACRO_ADDR_W = (DEPTH > 256) ? 9 : 8;

  logic                    write_select_n;
  logic                    read_select_n;
  logic [MACRO_ADDR_W-1:0] write_address;
  logic [MACRO_ADDR_W-1:0] read_address;
  logic [31:0]             read_port_data;
  logic                    read_issued;
  logic                    read_clk_enable;
  logic                    read_clk;

  // Port selects
  // Both selects are held inactive during scan shift, so that shifting
  // patterns never write the log or toggle the bit lines.
  assign write_select_n = ~(wr_en & ~scan_en);
  assign read_select_n  = ~(rd_en & ~scan_en);
  assign write_address  = MACRO_ADDR_W'(wr_addr);
  assign read_address   = MACRO_ADDR_W'(rd_addr);

  // Read port clock
  // The gate passes the edges of a read burst and one more, at which the
  // port samples its select inactive and the data register takes the last
  // read, and every edge while the core domain is in reset, so the port
  // always stops deselected.
  assign read_clk_enable = rd_en | read_issued | ~rst_n;

  vru_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_clk_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Macro
  if (DEPTH > 256) begin : g_macro
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (clk),
      .csb0   (write_select_n),
      .web0   (1'b0),
      .wmask0 (4'hF),
      .addr0  (write_address),
      .din0   (wr_data),
      .dout0  (),
      .clk1   (read_clk),
      .csb1   (read_select_n),
      .addr1  (read_address),
      .dout1  (read_port_data)
    );
  end else begin : g_macro
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0   (clk),
      .csb0   (write_select_n),
      .web0   (1'b0),
      .wmask0 (4'hF),
      .addr0  (write_address),
      .din0   (wr_data),
      .dout0  (),
      .clk1   (read_clk),
      .csb1   (read_select_n),
      .addr1  (read_address),
      .dout1  (read_port_data)
    );
  end

  // Read data register
  // The macro drives its output only in the second half of a read cycle,
  // so the register loads after a read and holds between reads. It is
  // clocked with the read port.
  always_ff @(posedge read_clk) begin
    read_issued <= ~read_select_n;
  end

  always_ff @(posedge read_clk) begin
    if (read_issued) begin
      rd_data <= read_port_data;
    end
  end

`ifndef SYNTHESIS
  // The two ports are clocked apart, so a read and a write of one entry at
  // one edge give no defined data.
  always @(posedge clk) begin
    if (wr_en && rd_en && !scan_en && wr_addr == rd_addr) begin
      $error("log entry %0d written on port 0 and read on port 1 at one edge", wr_addr);
    end
  end
`endif

endmodule
