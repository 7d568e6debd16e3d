// ----------------------------------------------------------------------------
// vru.sv
// Triple-core checkpoint voter and resync unit
// ----------------------------------------------------------------------------

// Log depth
// The base design keeps 256 entries; a derivative sets VRU_LOG_DEPTH in its
// own design file.
`ifndef VRU_LOG_DEPTH
`define VRU_LOG_DEPTH 256
`endif

// The cores' reset PC is fixed at hardening. It is the restart point from
// rst_n to each core's first record.

module vru #(
  parameter int          LOG_DEPTH = `VRU_LOG_DEPTH,
  parameter logic [31:0] RESET_PC  = 32'h0000_1000
) (
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Retire, core 0
  input  logic        ret0_valid,
  input  logic [31:0] ret0_pc,
  input  logic [4:0]  ret0_rd,
  input  logic [31:0] ret0_result,
  input  logic [31:0] ret0_st_addr,
  input  logic [31:0] ret0_st_data,
  input  logic [3:0]  ret0_st_mask,
  input  logic [31:0] ret0_old,
  input  logic        ret0_io,

  // Retire, core 1
  input  logic        ret1_valid,
  input  logic [31:0] ret1_pc,
  input  logic [4:0]  ret1_rd,
  input  logic [31:0] ret1_result,
  input  logic [31:0] ret1_st_addr,
  input  logic [31:0] ret1_st_data,
  input  logic [3:0]  ret1_st_mask,
  input  logic [31:0] ret1_old,
  input  logic        ret1_io,

  // Retire, core 2
  input  logic        ret2_valid,
  input  logic [31:0] ret2_pc,
  input  logic [4:0]  ret2_rd,
  input  logic [31:0] ret2_result,
  input  logic [31:0] ret2_st_addr,
  input  logic [31:0] ret2_st_data,
  input  logic [3:0]  ret2_st_mask,
  input  logic [31:0] ret2_old,
  input  logic        ret2_io,

  // Stall
  output logic        ret0_stall,
  output logic        ret1_stall,
  output logic        ret2_stall,

  // Restore, core 0
  output logic [3:0]  restore0_op,
  output logic [31:0] restore0_addr,
  output logic [31:0] restore0_data,
  output logic [3:0]  restore0_mask,
  input  logic        restore0_ready,

  // Restore, core 1
  output logic [3:0]  restore1_op,
  output logic [31:0] restore1_addr,
  output logic [31:0] restore1_data,
  output logic [3:0]  restore1_mask,
  input  logic        restore1_ready,

  // Restore, core 2
  output logic [3:0]  restore2_op,
  output logic [31:0] restore2_addr,
  output logic [31:0] restore2_data,
  output logic [3:0]  restore2_mask,
  input  logic        restore2_ready,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Status
  output logic        irq,
  output logic        reset_req,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  localparam int ADDR_W = $clog2(LOG_DEPTH);
  localparam int PTR_W  = ADDR_W + 1;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;

  vru_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  vru_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // ==========================================================================
  // Retire inputs by core
  // ==========================================================================

  logic [2:0]        ret_valid;
  logic [2:0]        ret_io;
  logic [2:0][31:0]  ret_pc;
  logic [2:0][4:0]   ret_rd;
  logic [2:0][31:0]  ret_result;
  logic [2:0][31:0]  ret_st_addr;
  logic [2:0][31:0]  ret_st_data;
  logic [2:0][3:0]   ret_st_mask;
  logic [2:0][31:0]  ret_old;

  assign ret_valid   = {ret2_valid, ret1_valid, ret0_valid};
  assign ret_io      = {ret2_io, ret1_io, ret0_io};
  assign ret_pc      = {ret2_pc, ret1_pc, ret0_pc};
  assign ret_rd      = {ret2_rd, ret1_rd, ret0_rd};
  assign ret_result  = {ret2_result, ret1_result, ret0_result};
  assign ret_st_addr = {ret2_st_addr, ret1_st_addr, ret0_st_addr};
  assign ret_st_data = {ret2_st_data, ret1_st_data, ret0_st_data};
  assign ret_st_mask = {ret2_st_mask, ret1_st_mask, ret0_st_mask};
  assign ret_old     = {ret2_old, ret1_old, ret0_old};

  // ==========================================================================
  // Stall control
  // ==========================================================================

  logic                  stall;
  logic [2:0]            accept;
  logic                  close_before;
  logic                  close_after;
  logic                  restart_wait;
  logic [2:0][PTR_W-1:0] count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]           interval_length;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  hold_next;
  logic                  pending;
  logic                  pending_hold;
  logic                  recovery_done;
  logic [2:0]            load_en;
  logic [2:0][PTR_W-1:0] load_count;

  vru_stall_control #(
    .COUNT_W (PTR_W)
  ) u_stall_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ret_valid       (ret_valid),
    .ret_io          (ret_io),
    .interval_length (interval_length[PTR_W:0]),
    .load_en         (load_en),
    .load_count      (load_count),
    .hold_next       (hold_next),
    .pending         (pending),
    .pending_hold    (pending_hold),
    .recovery_done   (recovery_done),
    .stall           (stall),
    .accept          (accept),
    .close_before    (close_before),
    .close_after     (close_after),
    .restart_wait    (restart_wait),
    .count           (count)
  );

  assign ret0_stall = stall;
  assign ret1_stall = stall;
  assign ret2_stall = stall;

  // ==========================================================================
  // Voter
  // ==========================================================================

  logic             mark_before;
  logic             mark_after;
  logic [2:0]       sig_valid;
  logic [2:0][31:0] signature;
  logic             recovery_abort;
  logic             start_minority;
  logic             start_full;
  logic [1:0]       minority;
  logic [1:0]       reference;
  logic             advance;
  logic             recovery;
  logic [1:0]       strikes;
  logic [1:0]       last_minority;
  logic             aborted;
  logic             event_vote;
  logic             event_strike;
  logic             event_resync_start;
  logic             event_rollback_start;
  logic             event_reset_req;

  vru_voter u_voter (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .close_before         (close_before),
    .close_after          (close_after),
    .mark_before          (mark_before),
    .mark_after           (mark_after),
    .sig_valid            (sig_valid),
    .signature0           (signature[0]),
    .signature1           (signature[1]),
    .signature2           (signature[2]),
    .recovery_done        (recovery_done),
    .recovery_abort       (recovery_abort),
    .start_minority       (start_minority),
    .start_full           (start_full),
    .minority             (minority),
    .reference            (reference),
    .advance              (advance),
    .pending              (pending),
    .pending_hold         (pending_hold),
    .recovery             (recovery),
    .hold_next            (hold_next),
    .reset_req            (reset_req),
    .strikes              (strikes),
    .last_minority        (last_minority),
    .aborted              (aborted),
    .event_vote           (event_vote),
    .event_strike         (event_strike),
    .event_resync_start   (event_resync_start),
    .event_rollback_start (event_rollback_start),
    .event_reset_req      (event_reset_req)
  );

  // ==========================================================================
  // Core lanes
  // ==========================================================================

  logic [2:0]             rec_valid;
  logic [2:0][1:0]        rec_type;
  logic [2:0][31:0]       rec_pc;
  logic [2:0][4:0]        rec_rd;
  logic [2:0][31:0]       rec_result;
  logic [2:0][31:0]       rec_old;
  logic [2:0][31:0]       word_address;
  logic [2:0][31:0]       word_old;
  logic [2:0][31:0]       word_new;
  logic [2:0][169:0]      rec_vector;

  logic [2:0][31:0]       crc;
  logic [2:0][31:0]       crc_prev;
  logic                   crc_load_en;
  logic [31:0]            crc_load_value;
  logic [31:0]            crc_load_prev;

  logic [2:0]             read_en;
  logic [2:0][ADDR_W-1:0] read_index;
  logic [2:0][31:0]       read_address;
  logic [2:0][31:0]       read_old;
  logic [2:0][31:0]       read_new;

  logic [2:0]             copy_en;
  logic [ADDR_W-1:0]      copy_index;
  logic [31:0]            copy_address;
  logic [31:0]            copy_old;
  logic [31:0]            copy_new;

  logic [2:0][PTR_W-1:0]  load_head;
  logic [2:0][PTR_W-1:0]  load_close_index;
  logic [2:0][PTR_W-1:0]  load_checkpoint;
  logic [2:0][31:0]       load_start_closed;
  logic [2:0][31:0]       load_start_open;
  logic [2:0][31:0]       load_last_pc;
  logic [2:0][1:0]        load_last_type;
  logic [2:0][4:0]        load_last_rd;
  logic [2:0][31:0]       load_last_old;
  logic [2:0]             load_last_sequential;

  logic [2:0][PTR_W-1:0]  head;
  logic [2:0][PTR_W-1:0]  close_index;
  logic [2:0][PTR_W-1:0]  checkpoint;
  logic [2:0][PTR_W-1:0]  occupancy;
  logic [2:0][31:0]       start_closed;
  logic [2:0][31:0]       start_open;
  logic [2:0][31:0]       last_pc;
  logic [2:0][1:0]        last_type;
  logic [2:0][4:0]        last_rd;
  logic [2:0][31:0]       last_old;
  logic [2:0]             last_sequential;

  logic [4:0]             shadow_read_addr;
  logic [2:0][31:0]       shadow_read_data;
  logic [2:0]             shadow_write_en;
  logic [2:0][4:0]        shadow_write_addr;
  logic [2:0][31:0]       shadow_write_data;

  logic [2:0][3:0]        restore_op;
  logic [2:0][31:0]       restore_addr;
  logic [2:0][31:0]       restore_data;
  logic [2:0][3:0]        restore_mask;

  for (genvar k = 0; k < 3; k++) begin : g_lane
    logic        register_write;
    logic        busy_unused;
    logic        shadow_en;
    logic [4:0]  shadow_addr;
    logic [31:0] shadow_data;

    vru_retire_port u_retire_port (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .accept       (accept[k]),
      .ret_pc       (ret_pc[k]),
      .ret_rd       (ret_rd[k]),
      .ret_result   (ret_result[k]),
      .ret_st_addr  (ret_st_addr[k]),
      .ret_st_data  (ret_st_data[k]),
      .ret_st_mask  (ret_st_mask[k]),
      .ret_old      (ret_old[k]),
      .ret_io       (ret_io[k]),
      .rec_valid    (rec_valid[k]),
      .rec_type     (rec_type[k]),
      .rec_pc       (rec_pc[k]),
      .rec_rd       (rec_rd[k]),
      .rec_result   (rec_result[k]),
      .rec_old      (rec_old[k]),
      .word_address (word_address[k]),
      .word_old     (word_old[k]),
      .word_new     (word_new[k]),
      .rec_vector   (rec_vector[k])
    );

    vru_signature u_signature (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .rec_valid     (rec_valid[k]),
      .rec           (rec_vector[k]),
      .close_before  (mark_before),
      .close_after   (mark_after),
      .load_en       (crc_load_en),
      .load_crc      (crc_load_value),
      .load_crc_prev (crc_load_prev),
      .crc           (crc[k]),
      .crc_prev      (crc_prev[k]),
      .sig_valid     (sig_valid[k]),
      .signature     (signature[k]),
      .busy          (busy_unused)
    );

    vru_undo_log #(
      .LOG_DEPTH (LOG_DEPTH),
      .RESET_PC  (RESET_PC)
    ) u_undo_log (
      .clk                  (clk),
      .rst_n                (core_rst_n),
      .scan_en              (scan_en),
      .rec_valid            (rec_valid[k]),
      .rec_type             (rec_type[k]),
      .rec_pc               (rec_pc[k]),
      .rec_rd               (rec_rd[k]),
      .rec_result           (rec_result[k]),
      .rec_old              (rec_old[k]),
      .word_address         (word_address[k]),
      .word_old             (word_old[k]),
      .word_new             (word_new[k]),
      .mark_before          (mark_before),
      .mark_after           (mark_after),
      .advance              (advance),
      .copy_en              (copy_en[k]),
      .copy_index           (copy_index),
      .copy_address         (copy_address),
      .copy_old             (copy_old),
      .copy_new             (copy_new),
      .read_en              (read_en[k]),
      .read_index           (read_index[k]),
      .read_address         (read_address[k]),
      .read_old             (read_old[k]),
      .read_new             (read_new[k]),
      .load_en              (load_en[k]),
      .load_head            (load_head[k]),
      .load_close_index     (load_close_index[k]),
      .load_checkpoint      (load_checkpoint[k]),
      .load_start_closed    (load_start_closed[k]),
      .load_start_open      (load_start_open[k]),
      .load_last_pc         (load_last_pc[k]),
      .load_last_type       (load_last_type[k]),
      .load_last_rd         (load_last_rd[k]),
      .load_last_old        (load_last_old[k]),
      .load_last_sequential (load_last_sequential[k]),
      .head                 (head[k]),
      .close_index          (close_index[k]),
      .checkpoint           (checkpoint[k]),
      .occupancy            (occupancy[k]),
      .start_closed         (start_closed[k]),
      .start_open           (start_open[k]),
      .last_pc              (last_pc[k]),
      .last_type            (last_type[k]),
      .last_rd              (last_rd[k]),
      .last_old             (last_old[k]),
      .last_sequential      (last_sequential[k])
    );

    // Shadow writes come from records, or from the sequencer while the cores are stalled
    assign register_write = rec_valid[k] && rec_type[k] == 2'd1;

    assign shadow_en   = shadow_write_en[k] | register_write;
    assign shadow_addr = shadow_write_en[k] ? shadow_write_addr[k] : rec_rd[k];
    assign shadow_data = shadow_write_en[k] ? shadow_write_data[k] : rec_result[k];

    vru_shadow_regfile u_shadow (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .wr_en   (shadow_en),
      .wr_addr (shadow_addr),
      .wr_data (shadow_data),
      .rd_addr (shadow_read_addr),
      .rd_data (shadow_read_data[k])
    );
  end

  // ==========================================================================
  // Resync sequencer
  // ==========================================================================

  logic        event_resync_done;
  logic        event_rollback_done;
  logic [15:0] last_recovery_cycles;

  vru_resync_sequencer #(
    .LOG_DEPTH (LOG_DEPTH)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .start_minority       (start_minority),
    .start_full           (start_full),
    .minority             (minority),
    .reference            (reference),
    .head                 (head),
    .close_index          (close_index),
    .checkpoint           (checkpoint),
    .count                (count),
    .start_closed         (start_closed),
    .start_open           (start_open),
    .last_pc              (last_pc),
    .last_type            (last_type),
    .last_rd              (last_rd),
    .last_old             (last_old),
    .last_sequential      (last_sequential),
    .read_en              (read_en),
    .read_index           (read_index),
    .read_address         (read_address),
    .read_old             (read_old),
    .read_new             (read_new),
    .copy_en              (copy_en),
    .copy_index           (copy_index),
    .copy_address         (copy_address),
    .copy_old             (copy_old),
    .copy_new             (copy_new),
    .load_en              (load_en),
    .load_head            (load_head),
    .load_close_index     (load_close_index),
    .load_checkpoint      (load_checkpoint),
    .load_count           (load_count),
    .load_start_closed    (load_start_closed),
    .load_start_open      (load_start_open),
    .load_last_pc         (load_last_pc),
    .load_last_type       (load_last_type),
    .load_last_rd         (load_last_rd),
    .load_last_old        (load_last_old),
    .load_last_sequential (load_last_sequential),
    .crc                  (crc),
    .crc_prev             (crc_prev),
    .crc_load_en          (crc_load_en),
    .crc_load_value       (crc_load_value),
    .crc_load_prev        (crc_load_prev),
    .shadow_read_addr     (shadow_read_addr),
    .shadow_read_data     (shadow_read_data),
    .shadow_write_en      (shadow_write_en),
    .shadow_write_addr    (shadow_write_addr),
    .shadow_write_data    (shadow_write_data),
    .restore_ready        ({restore2_ready, restore1_ready, restore0_ready}),
    .restore_op           (restore_op),
    .restore_addr         (restore_addr),
    .restore_data         (restore_data),
    .restore_mask         (restore_mask),
    .recovery_done        (recovery_done),
    .recovery_abort       (recovery_abort),
    .event_resync_done    (event_resync_done),
    .event_rollback_done  (event_rollback_done),
    .last_recovery_cycles (last_recovery_cycles)
  );

  assign restore0_op   = restore_op[0];
  assign restore0_addr = restore_addr[0];
  assign restore0_data = restore_data[0];
  assign restore0_mask = restore_mask[0];
  assign restore1_op   = restore_op[1];
  assign restore1_addr = restore_addr[1];
  assign restore1_data = restore_data[1];
  assign restore1_mask = restore_mask[1];
  assign restore2_op   = restore_op[2];
  assign restore2_addr = restore_addr[2];
  assign restore2_data = restore_data[2];
  assign restore2_mask = restore_mask[2];

  // ==========================================================================
  // Registers
  // ==========================================================================

  vru_apb_regs #(
    .LOG_DEPTH (LOG_DEPTH)
  ) u_apb_regs (
    .pclk                 (pclk),
    .presetn              (apb_rst_n),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .st_vote_pending      (pending),
    .st_recovery          (recovery),
    .st_restart_wait      (restart_wait),
    .st_reset_req         (reset_req),
    .st_strikes           (strikes),
    .st_last_minority     (last_minority),
    .st_aborted           (aborted),
    .ev_vote              (event_vote),
    .ev_strike            (event_strike),
    .ev_resync_start      (event_resync_start),
    .ev_rollback_start    (event_rollback_start),
    .ev_resync_done       (event_resync_done),
    .ev_rollback_done     (event_rollback_done),
    .ev_reset_req         (event_reset_req),
    .ev_abort             (recovery_abort),
    .last_recovery_cycles (last_recovery_cycles),
    .occupancy0           (occupancy[0]),
    .occupancy1           (occupancy[1]),
    .occupancy2           (occupancy[2]),
    .interval_length      (interval_length),
    .irq                  (irq)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement; until then the outputs are tied.
  assign scan_out = 9'd0;

endmodule
