// ----------------------------------------------------------------------------
// vru_bench_core.sv : retiring core model with restore port
// ----------------------------------------------------------------------------

module vru_bench_core
  import vru_bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        ret_valid,
  output logic [31:0] ret_pc,
  output logic [4:0]  ret_rd,
  output logic [31:0] ret_result,
  output logic [31:0] ret_st_addr,
  output logic [31:0] ret_st_data,
  output logic [3:0]  ret_st_mask,
  output logic [31:0] ret_old,
  output logic        ret_io,
  input  logic        ret_stall,
  input  logic [3:0]  restore_op,
  input  logic [31:0] restore_addr,
  input  logic [31:0] restore_data,
  input  logic [3:0]  restore_mask,
  output logic        restore_ready
);

  // Both handles are set by the testbench before the first clock edge
  bench_machine machine;
  core_control  control;

  record_t      shown;
  record_t      effect;
  int           flush_wait  = 0;
  int           ready_count = 0;

  initial begin
    ret_valid     = 1'b0;
    ret_pc        = 32'h0;
    ret_rd        = 5'h0;
    ret_result    = 32'h0;
    ret_st_addr   = 32'h0;
    ret_st_data   = 32'h0;
    ret_st_mask   = 4'h0;
    ret_old       = 32'h0;
    ret_io        = 1'b0;
    restore_ready = 1'b0;
  end

  // ==========================================================================
  // Retirement and restore commands, at the rising edge
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      machine.reset();
      control.fault_armed   = 0;
      control.showing_fault = 0;
      flush_wait            = 0;
      ready_count           = 0;
    end else begin
      if (ret_valid && !ret_stall) begin
        machine.commit(effect);
        if (control.showing_fault) begin
          control.fault_armed = 0;
          control.faults_applied++;
          control.mark_diverged();

          // A wrong old value or type of a store leaves the core right but its
          // log wrong, so a full rollback cannot put its memory back. The
          // register vote of a full rollback repairs the same fault in a
          // register record.
          if (control.fault_field inside {FIELD_OLD, FIELD_IO} && record_type(effect) == 2)
            control.unlogged = 1;
        end
      end

      if (restore_op != 4'd0 && restore_ready)
        take_command();

      if (flush_wait > 0)
        flush_wait--;
      ready_count++;
    end
  end

  task automatic take_command();
    case (restore_op)
      4'd1: begin
        if (restore_addr[4:0] != 5'd0)
          machine.regs[restore_addr[4:0]] = restore_data;
      end
      4'd2: begin
        if (restore_addr >= memory_base && restore_addr < memory_base + 4 * MEMORY_WORDS)
          machine.memory[memory_word(restore_addr)] = restore_data;
        else
          control.bad_commands++;
      end
      4'd3: begin
        machine.pc = restore_addr;
        flush_wait = control.restart_latency;
      end
      default: control.bad_commands++;
    endcase
  endtask

  // ==========================================================================
  // Record and ready, at the falling edge
  // ==========================================================================

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid     <= 1'b0;
      restore_ready <= 1'b0;
    end else begin
      record_t     clean;
      logic [31:0] draw;
      clean = machine.fetch();
      control.showing_fault = 0;
      if (control.fault_armed
          && machine.corrupt(clean, control.fault_field, control.fault_bit, shown, effect))
        control.showing_fault = 1;
      else begin
        shown  = clean;
        effect = clean;
      end

      ret_valid   <= !(control.hold_valid_low || control.silent || flush_wait > 0);
      ret_pc      <= shown.pc;
      ret_rd      <= shown.rd;
      ret_result  <= shown.result;
      ret_st_addr <= shown.st_addr;
      ret_st_data <= shown.st_data;
      ret_st_mask <= shown.st_mask;
      ret_old     <= shown.old;
      ret_io      <= shown.io;

      draw = mix(control.ready_seed ^ 32'(ready_count));
      case (control.ready_mode)
        READY_LOW:    restore_ready <= 1'b0;
        READY_PULSE:  restore_ready <= (ready_count % control.ready_period) == control.ready_period - 1;
        READY_RANDOM: restore_ready <= draw[1:0] != 2'b00;
        default:      restore_ready <= 1'b1;
      endcase
    end
  end

endmodule
