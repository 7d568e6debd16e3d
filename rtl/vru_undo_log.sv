// ----------------------------------------------------------------------------
// vru_undo_log.sv
// Undo log of one core with its pointers
// ----------------------------------------------------------------------------

module vru_undo_log #(
  parameter int          LOG_DEPTH = 256,
  parameter int          ADDR_W    = $clog2(LOG_DEPTH),
  parameter int          PTR_W     = ADDR_W + 1,
  parameter logic [31:0] RESET_PC  = 32'h0000_1000
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Registered record
  input  logic              rec_valid,
  input  logic [1:0]        rec_type,
  input  logic [31:0]       rec_pc,
  input  logic [4:0]        rec_rd,
  input  logic [31:0]       rec_result,
  input  logic [31:0]       rec_old,
  input  logic [31:0]       word_address,
  input  logic [31:0]       word_old,
  input  logic [31:0]       word_new,
  input  logic              mark_before,
  input  logic              mark_after,

  // Unanimous vote
  input  logic              advance,

  // Sequencer copy into this log
  input  logic              copy_en,
  input  logic [ADDR_W-1:0] copy_index,
  input  logic [31:0]       copy_address,
  input  logic [31:0]       copy_old,
  input  logic [31:0]       copy_new,

  // Sequencer read
  input  logic              read_en,
  input  logic [ADDR_W-1:0] read_index,
  output logic [31:0]       read_address,
  output logic [31:0]       read_old,
  output logic [31:0]       read_new,

  // Sequencer state load
  input  logic              load_en,
  input  logic [PTR_W-1:0]  load_head,
  input  logic [PTR_W-1:0]  load_close_index,
  input  logic [PTR_W-1:0]  load_checkpoint,
  input  logic [31:0]       load_start_closed,
  input  logic [31:0]       load_start_open,
  input  logic [31:0]       load_last_pc,
  input  logic [1:0]        load_last_type,
  input  logic [4:0]        load_last_rd,
  input  logic [31:0]       load_last_old,
  input  logic              load_last_sequential,

  // State
  output logic [PTR_W-1:0]  head,
  output logic [PTR_W-1:0]  close_index,
  output logic [PTR_W-1:0]  checkpoint,
  output logic [PTR_W-1:0]  occupancy,
  output logic [31:0]       start_closed,
  output logic [31:0]       start_open,
  output logic [31:0]       last_pc,
  output logic [1:0]        last_type,
  output logic [4:0]        last_rd,
  output logic [31:0]       last_old,
  output logic              last_sequential
);

  localparam logic [1:0] TYPE_REGISTER = 2'd1;
  localparam logic [1:0] TYPE_IO_STORE = 2'd3;

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic              write_en;
  logic [ADDR_W-1:0] write_index;
  logic [31:0]       write_address;
  logic [31:0]       write_old;
  logic [31:0]       write_new;

  assign write_en      = rec_valid | copy_en;
  assign write_index   = copy_en ? copy_index : head[ADDR_W-1:0];
  assign write_address = copy_en ? copy_address : word_address;
  assign write_old     = copy_en ? copy_old : word_old;
  assign write_new     = copy_en ? copy_new : word_new;

  vru_log_sram #(
    .DEPTH (LOG_DEPTH)
  ) u_address_log (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (write_en),
    .wr_addr (write_index),
    .wr_data (write_address),
    .rd_en   (read_en),
    .rd_addr (read_index),
    .rd_data (read_address)
  );

  vru_log_sram #(
    .DEPTH (LOG_DEPTH)
  ) u_old_log (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (write_en),
    .wr_addr (write_index),
    .wr_data (write_old),
    .rd_en   (read_en),
    .rd_addr (read_index),
    .rd_data (read_old)
  );

  vru_log_sram #(
    .DEPTH (LOG_DEPTH)
  ) u_new_log (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (write_en),
    .wr_addr (write_index),
    .wr_data (write_new),
    .rd_en   (read_en),
    .rd_addr (read_index),
    .rd_data (read_new)
  );

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [PTR_W-1:0] head_after;
  logic             pointer_clk_enable;
  logic             pointer_clk;

  assign head_after = head + {{(PTR_W-1){1'b0}}, rec_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (load_en) begin
      head <= load_head;
    end else begin
      head <= head_after;
    end
  end

  // The close index and checkpoint move at a close or an agreement only,
  // so they take their own gated clock.
  assign pointer_clk_enable = load_en | mark_before | mark_after | advance;

  vru_clock_gate u_pointer_clock_gate (
    .clk         (clk),
    .enable      (pointer_clk_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_index <= '0;
      checkpoint  <= '0;
    end else if (load_en) begin
      close_index <= load_close_index;
      checkpoint  <= load_checkpoint;
    end else begin
      if (mark_before) begin
        close_index <= head;
      end else if (mark_after) begin
        close_index <= head_after;
      end

      if (advance) begin
        checkpoint <= close_index;
      end
    end
  end

  assign occupancy = head - checkpoint;

  // ==========================================================================
  // Interval start PCs
  // ==========================================================================

  // An interval opened by an I/O store restarts after it, so that a
  // rollback never repeats the device write.
  logic        open_is_empty;
  logic [31:0] rec_start;
  logic        start_clk_enable;
  logic        start_clk;

  assign open_is_empty = head == close_index;

  assign rec_start = (rec_type == TYPE_IO_STORE) ? rec_pc + 32'd4 : rec_pc;

  assign start_clk_enable = load_en | mark_before | mark_after | (rec_valid & open_is_empty);

  vru_clock_gate u_start_clock_gate (
    .clk         (clk),
    .enable      (start_clk_enable),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_closed <= '0;
      start_open   <= '0;
    end else if (load_en) begin
      start_closed <= load_start_closed;
      start_open   <= load_start_open;
    end else if (mark_before) begin
      start_closed <= start_open;
      if (rec_valid) begin
        start_open <= rec_start;
      end
    end else if (mark_after) begin
      start_closed <= (rec_valid && open_is_empty) ? rec_start : start_open;
    end else if (rec_valid && open_is_empty) begin
      start_open <= rec_start;
    end
  end

  // ==========================================================================
  // Newest record
  // ==========================================================================

  // A store, or a register write whose result is not PC + 4, cannot be a
  // jump, so its successor is at PC + 4 and a resync can restart after it.
  logic rec_sequential;

  assign rec_sequential = rec_type[1] || (rec_type == TYPE_REGISTER && rec_result != rec_pc + 32'd4);

  // After rst_n the cores stand at their reset PC, which is held as the
  // restart point, a sequential record at RESET_PC - 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pc         <= RESET_PC - 32'd4;
      last_type       <= '0;
      last_rd         <= '0;
      last_old        <= '0;
      last_sequential <= 1'b1;
    end else if (load_en) begin
      last_pc         <= load_last_pc;
      last_type       <= load_last_type;
      last_rd         <= load_last_rd;
      last_old        <= load_last_old;
      last_sequential <= load_last_sequential;
    end else if (rec_valid) begin
      last_pc         <= rec_pc;
      last_type       <= rec_type;
      last_rd         <= rec_rd;
      last_old        <= rec_old;
      last_sequential <= rec_sequential;
    end
  end

endmodule
