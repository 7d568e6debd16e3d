// ----------------------------------------------------------------------------
// vru_retire_port.sv
// Retire record input register and log words
// ----------------------------------------------------------------------------

module vru_retire_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         accept,
  input  logic [31:0]  ret_pc,
  input  logic [4:0]   ret_rd,
  input  logic [31:0]  ret_result,
  input  logic [31:0]  ret_st_addr,
  input  logic [31:0]  ret_st_data,
  input  logic [3:0]   ret_st_mask,
  input  logic [31:0]  ret_old,
  input  logic         ret_io,

  output logic         rec_valid,
  output logic [1:0]   rec_type,
  output logic [31:0]  rec_pc,
  output logic [4:0]   rec_rd,
  output logic [31:0]  rec_result,
  output logic [31:0]  rec_old,
  output logic [31:0]  word_address,
  output logic [31:0]  word_old,
  output logic [31:0]  word_new,
  output logic [169:0] rec_vector
);

  localparam logic [1:0] TYPE_NONE     = 2'd0;
  localparam logic [1:0] TYPE_REGISTER = 2'd1;
  localparam logic [1:0] TYPE_STORE    = 2'd2;
  localparam logic [1:0] TYPE_IO_STORE = 2'd3;

  // ==========================================================================
  // Input register
  // ==========================================================================

  // The fields load in every cycle so that the stall net drives only the
  // valid flop. Nothing reads them unless rec_valid is set.
  logic [31:0] st_addr;
  logic [31:0] st_data;
  logic [3:0]  st_mask;
  logic        io;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    rec_pc     <= ret_pc;
    rec_rd     <= ret_rd;
    rec_result <= ret_result;
    st_addr    <= ret_st_addr;
    st_data    <= ret_st_data;
    st_mask    <= ret_st_mask;
    rec_old    <= ret_old;
    io         <= ret_io;
  end

  // ==========================================================================
  // Type decode
  // ==========================================================================

  // The I/O flag alone marks a device store, so that the stall cone needs
  // no byte mask.
  always_comb begin
    if (io) begin
      rec_type = TYPE_IO_STORE;
    end else if (st_mask != 4'b0000) begin
      rec_type = TYPE_STORE;
    end else if (rec_rd != 5'd0) begin
      rec_type = TYPE_REGISTER;
    end else begin
      rec_type = TYPE_NONE;
    end
  end

  // ==========================================================================
  // Store word merge
  // ==========================================================================

  logic [31:0] byte_mask;
  logic [31:0] merged;

  assign byte_mask = {{8{st_mask[3]}}, {8{st_mask[2]}}, {8{st_mask[1]}}, {8{st_mask[0]}}};

  assign merged = (rec_old & ~byte_mask) | (st_data & byte_mask);

  // ==========================================================================
  // Log words
  // ==========================================================================

  always_comb begin
    case (rec_type)
      TYPE_REGISTER: begin
        word_address = {TYPE_REGISTER, 25'd0, rec_rd};
        word_old     = rec_old;
        word_new     = rec_result;
      end
      TYPE_STORE, TYPE_IO_STORE: begin
        word_address = {rec_type, st_addr[31:2]};
        word_old     = rec_old;
        word_new     = merged;
      end
      default: begin
        word_address = 32'd0;
        word_old     = 32'd0;
        word_new     = 32'd0;
      end
    endcase
  end

  // ==========================================================================
  // Signature vector
  // ==========================================================================

  assign rec_vector = {rec_pc, rec_result, rec_rd, st_addr, st_data, st_mask, rec_old, io};

endmodule
