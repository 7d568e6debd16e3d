// ----------------------------------------------------------------------------
// sky130_sram_2kbyte_1rw1r_32x512_8.v
// Behavioural model of the 512 x 32 dual-port SRAM macro
// ----------------------------------------------------------------------------

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  localparam integer DEPTH      = 512;
  localparam integer READ_DELAY = 3;
  localparam integer HOLD_DELAY = 1;

  reg [31:0] memory [0:DEPTH-1];

  reg         select0_n;
  reg         write0_n;
  reg [3:0]   mask0;
  reg [8:0]   address0;
  reg [31:0]  data0;
  reg         select1_n;
  reg [8:0]   address1;

  // Input registers
  always @(posedge clk0) begin
    select0_n <= csb0;
    write0_n  <= web0;
    mask0     <= wmask0;
    address0  <= addr0;
    data0     <= din0;
  end

  always @(posedge clk1) begin
    select1_n <= csb1;
    address1  <= addr1;
  end

  // Outputs are unknown shortly after every rising edge
  always @(posedge clk0) begin
    dout0 <= #(HOLD_DELAY) 32'bx;
  end

  always @(posedge clk1) begin
    dout1 <= #(HOLD_DELAY) 32'bx;
  end

  // Write on the falling edge
  always @(negedge clk0) begin
    if (!select0_n && !write0_n) begin
      if (mask0[0]) begin
        memory[address0][7:0] <= data0[7:0];
      end
      if (mask0[1]) begin
        memory[address0][15:8] <= data0[15:8];
      end
      if (mask0[2]) begin
        memory[address0][23:16] <= data0[23:16];
      end
      if (mask0[3]) begin
        memory[address0][31:24] <= data0[31:24];
      end
    end
  end

  // Read after the falling edge
  always @(negedge clk0) begin
    if (!select0_n && write0_n) begin
      dout0 <= #(READ_DELAY) memory[address0];
    end
  end

  always @(negedge clk1) begin
    if (!select1_n) begin
      dout1 <= #(READ_DELAY) memory[address1];
    end
  end

endmodule
