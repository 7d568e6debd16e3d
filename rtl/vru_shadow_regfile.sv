// ----------------------------------------------------------------------------
// vru_shadow_regfile.sv
// Shadow copy of one core's integer registers
// ----------------------------------------------------------------------------

module vru_shadow_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [4:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] register_value [32];

  // Register 0 reads as zero
  assign register_value[0] = '0;

  // Registers 1 to 31, each on its own gated clock
  for (genvar i = 1; i < 32; i++) begin : g_register
    logic        write_enable;
    logic        register_clk;
    logic [31:0] value;

    assign write_enable = wr_en & (wr_addr == 5'(i));

    vru_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= wr_data;
      end
    end

    assign register_value[i] = value;
  end

  // Read port
  assign rd_data = register_value[rd_addr];

endmodule
