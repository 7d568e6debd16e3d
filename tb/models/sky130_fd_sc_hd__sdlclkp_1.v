// ==============================================================================
// sky130_fd_sc_hd__sdlclkp_1.v : clock gate behaviour for the transcript build
// ==============================================================================
// Only the project's own transcript build uses this; sign-off takes the cell's
// function from its Liberty view.

module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  // Latch open while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
