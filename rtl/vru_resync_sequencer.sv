// ----------------------------------------------------------------------------
// vru_resync_sequencer.sv
// Minority resync, full rollback and restore ports
// ----------------------------------------------------------------------------

module vru_resync_sequencer #(
  parameter int LOG_DEPTH   = 256,
  parameter int ADDR_W      = $clog2(LOG_DEPTH),
  parameter int PTR_W       = ADDR_W + 1,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Decision
  input  logic                        start_minority,
  input  logic                        start_full,
  input  logic [1:0]                  minority,
  input  logic [1:0]                  reference,

  // Log state
  input  logic [2:0][PTR_W-1:0]       head,
  input  logic [2:0][PTR_W-1:0]       close_index,
  input  logic [2:0][PTR_W-1:0]       checkpoint,
  input  logic [2:0][PTR_W-1:0]       count,
  input  logic [2:0][31:0]            start_closed,
  input  logic [2:0][31:0]            start_open,
  input  logic [2:0][31:0]            last_pc,
  input  logic [2:0][1:0]             last_type,
  input  logic [2:0][4:0]             last_rd,
  input  logic [2:0][31:0]            last_old,
  input  logic [2:0]                  last_sequential,

  // Log reads
  output logic [2:0]                  read_en,
  output logic [2:0][ADDR_W-1:0]      read_index,
  input  logic [2:0][31:0]            read_address,
  input  logic [2:0][31:0]            read_old,
  input  logic [2:0][31:0]            read_new,

  // Log copy
  output logic [2:0]                  copy_en,
  output logic [ADDR_W-1:0]           copy_index,
  output logic [31:0]                 copy_address,
  output logic [31:0]                 copy_old,
  output logic [31:0]                 copy_new,

  // Log state load
  output logic [2:0]                  load_en,
  output logic [2:0][PTR_W-1:0]       load_head,
  output logic [2:0][PTR_W-1:0]       load_close_index,
  output logic [2:0][PTR_W-1:0]       load_checkpoint,
  output logic [2:0][PTR_W-1:0]       load_count,
  output logic [2:0][31:0]            load_start_closed,
  output logic [2:0][31:0]            load_start_open,
  output logic [2:0][31:0]            load_last_pc,
  output logic [2:0][1:0]             load_last_type,
  output logic [2:0][4:0]             load_last_rd,
  output logic [2:0][31:0]            load_last_old,
  output logic [2:0]                  load_last_sequential,

  // Signatures
  input  logic [2:0][31:0]            crc,
  input  logic [2:0][31:0]            crc_prev,
  output logic                        crc_load_en,
  output logic [31:0]                 crc_load_value,
  output logic [31:0]                 crc_load_prev,

  // Shadow register files
  output logic [4:0]                  shadow_read_addr,
  input  logic [2:0][31:0]            shadow_read_data,
  output logic [2:0]                  shadow_write_en,
  output logic [2:0][4:0]             shadow_write_addr,
  output logic [2:0][31:0]            shadow_write_data,

  // Restore ports
  input  logic [2:0]                  restore_ready,
  output logic [2:0][3:0]             restore_op,
  output logic [2:0][31:0]            restore_addr,
  output logic [2:0][31:0]            restore_data,
  output logic [2:0][3:0]             restore_mask,

  // Status
  output logic                        recovery_done,
  output logic                        recovery_abort,
  output logic                        event_resync_done,
  output logic                        event_rollback_done,
  output logic [15:0]                 last_recovery_cycles
);

  localparam logic [31:0] CRC_INIT       = 32'hFFFF_FFFF;
  localparam int          MINORITY_BOUND = 2 * LOG_DEPTH + 48;
  localparam int          FULL_BOUND     = LOG_DEPTH + 14;
  localparam int          QUEUE_W        = $clog2(QUEUE_DEPTH);

  localparam logic [1:0] TYPE_REGISTER = 2'd1;
  localparam logic [1:0] TYPE_STORE    = 2'd2;

  localparam logic [1:0] OP_IDLE     = 2'd0;
  localparam logic [1:0] OP_REGISTER = 2'd1;
  localparam logic [1:0] OP_MEMORY   = 2'd2;
  localparam logic [1:0] OP_SET_PC   = 2'd3;

  localparam logic [1:0] KIND_UNDO     = 2'd0;
  localparam logic [1:0] KIND_REDO     = 2'd1;
  localparam logic [1:0] KIND_REGISTER = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    ISSUE,
    SET_PC
  } state_t;

  typedef struct packed {
    logic [1:0]  op;
    logic [31:0] addr;
    logic [31:0] data;
  } command_t;

  typedef struct packed {
    logic              valid;
    logic [1:0]        kind;
    logic [ADDR_W-1:0] index;
  } tag_t;

  // ==========================================================================
  // Sequence state
  // ==========================================================================

  state_t      state;
  logic        mode_minority;
  logic [1:0]  core_m;
  logic [1:0]  core_a;
  logic        drop_last;
  logic        undo_newest;
  logic        last_in_closed;
  logic        redo_agreed;
  logic [31:0] restart_pc;
  logic [15:0] cycles;

  logic        starting;
  logic        all_drained;
  logic [2:0]  pc_waiting;
  logic        finished;
  logic        over_bound;
  logic [15:0] bound;

  assign starting = start_minority | start_full;

  // Sequencer clocks
  // Every register that a recovery moves is clocked only from the decision
  // cycle to the last cycle of the recovery, its abort included, so that
  // the edge which leaves the ports idle still passes.
  logic control_clk;
  logic sequencer_busy;

  assign sequencer_busy = starting | (state != IDLE);

  vru_clock_gate u_control_clock_gate (
    .clk         (clk),
    .enable      (sequencer_busy),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // The set-PC takes are registered before the recovery ends, so that no
  // ready input reaches the voter or the stall flags. The end and the bound
  // check therefore come one cycle after the last take.
  assign bound = mode_minority ? 16'(MINORITY_BOUND + 1) : 16'(FULL_BOUND + 1);

  assign over_bound = (state != IDLE) && (cycles == bound) && !finished;

  assign finished = (state == SET_PC) && (pc_waiting == 3'b000);

  assign recovery_done  = finished;
  assign recovery_abort = over_bound;

  // ==========================================================================
  // Reference and minority views
  // ==========================================================================

  // Core numbers are two bits wide, so every read by core number is an
  // explicit choice, and the unused code reads core 0.
  function automatic logic [31:0] pick_word(input logic [2:0][31:0] values, input logic [1:0] core);
    case (core)
      2'd1:    return values[1];
      2'd2:    return values[2];
      default: return values[0];
    endcase
  endfunction

  function automatic logic [PTR_W-1:0] pick_pointer(input logic [2:0][PTR_W-1:0] values, input logic [1:0] core);
    case (core)
      2'd1:    return values[1];
      2'd2:    return values[2];
      default: return values[0];
    endcase
  endfunction

  function automatic logic [4:0] pick_register(input logic [2:0][4:0] values, input logic [1:0] core);
    case (core)
      2'd1:    return values[1];
      2'd2:    return values[2];
      default: return values[0];
    endcase
  endfunction

  function automatic logic pick_flag(input logic [2:0] values, input logic [1:0] core);
    case (core)
      2'd1:    return values[1];
      2'd2:    return values[2];
      default: return values[0];
    endcase
  endfunction

  function automatic logic [1:0] pick_type(input logic [2:0][1:0] values, input logic [1:0] core);
    case (core)
      2'd1:    return values[1];
      2'd2:    return values[2];
      default: return values[0];
    endcase
  endfunction

  logic [PTR_W-1:0]  a_head;
  logic [PTR_W-1:0]  a_checkpoint;
  logic [PTR_W-1:0]  a_close_index;
  logic [PTR_W-1:0]  a_count;
  logic [31:0]       a_start_closed;
  logic [31:0]       a_start_open;
  logic [31:0]       a_last_pc;
  logic [1:0]        a_last_type;
  logic [4:0]        a_last_rd;
  logic [31:0]       a_last_old;
  logic              a_last_sequential;
  logic [31:0]       a_crc;
  logic [31:0]       a_crc_prev;
  logic [31:0]       a_read_address;
  logic [31:0]       a_read_old;
  logic [31:0]       a_read_new;
  logic [31:0]       a_shadow;

  assign a_head         = pick_pointer(head, core_a);
  assign a_checkpoint   = pick_pointer(checkpoint, core_a);
  assign a_close_index  = pick_pointer(close_index, core_a);
  assign a_count        = pick_pointer(count, core_a);
  assign a_start_closed = pick_word(start_closed, core_a);
  assign a_start_open   = pick_word(start_open, core_a);
  assign a_last_pc      = pick_word(last_pc, core_a);
  assign a_last_type    = pick_type(last_type, core_a);
  assign a_last_rd      = pick_register(last_rd, core_a);
  assign a_last_old     = pick_word(last_old, core_a);
  assign a_last_sequential = pick_flag(last_sequential, core_a);
  assign a_crc          = pick_word(crc, core_a);
  assign a_crc_prev     = pick_word(crc_prev, core_a);
  assign a_read_address = pick_word(read_address, core_a);
  assign a_read_old     = pick_word(read_old, core_a);
  assign a_read_new     = pick_word(read_new, core_a);
  assign a_shadow       = pick_word(shadow_read_data, core_a);

  // ==========================================================================
  // Preparation
  // ==========================================================================

  // The reference majority's newest record is kept when its successor is
  // known to be PC + 4. Otherwise it may be a branch or a jump, and it is
  // undone and executed again. With no entry since the checkpoint, that
  // record is the last one agreed, just below the checkpoint.
  logic              a_has_entries;
  logic              drop_candidate;
  logic [PTR_W-1:0]  a_occupancy;
  logic [31:0]       majority_start;

  assign a_occupancy    = a_head - a_checkpoint;
  assign a_has_entries  = a_occupancy != '0;
  assign drop_candidate = !a_last_sequential;

  // Start PCs of the closed interval. A full rollback always follows a
  // vote, and the vote stays pending through every recovery, so the oldest
  // interval in the log is C.
  logic [2:0]       oldest_filled;
  logic [2:0]       open_filled;
  logic [2:0][31:0] start_vote;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      oldest_filled[k] = close_index[k] != checkpoint[k];
      open_filled[k]   = head[k] != close_index[k];
    end
  end

  // A core that logged nothing in C went on from the checkpoint with its
  // first record of the open interval, or, with no entry since the
  // checkpoint, stands after its newest record: the last agreed one or the
  // restart point of the last recovery. That successor is known where the
  // record is sequential. Any other core holds a stale start PC, so its
  // vote is taken from the next core in rotation that went on from the
  // checkpoint in the open interval alone, and otherwise from the next
  // core in rotation that logged a record in C.
  logic [2:0] open_only;

  assign open_only = ~oldest_filled & open_filled;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (oldest_filled[k]) begin
        start_vote[k] = start_closed[k];
      end else if (open_filled[k]) begin
        start_vote[k] = start_open[k];
      end else if (last_sequential[k]) begin
        start_vote[k] = last_pc[k] + 32'd4;
      end else if (open_only[(k + 1) % 3]) begin
        start_vote[k] = start_open[(k + 1) % 3];
      end else if (open_only[(k + 2) % 3]) begin
        start_vote[k] = start_open[(k + 2) % 3];
      end else if (oldest_filled[(k + 1) % 3]) begin
        start_vote[k] = start_closed[(k + 1) % 3];
      end else if (oldest_filled[(k + 2) % 3]) begin
        start_vote[k] = start_closed[(k + 2) % 3];
      end else begin
        start_vote[k] = start_closed[k];
      end
    end
  end

  assign majority_start = (start_vote[0] & start_vote[1])
                          | (start_vote[0] & start_vote[2])
                          | (start_vote[1] & start_vote[2]);

  // Core b, the majority core after a in rotation, holds R only when its
  // open interval holds as many records as a's. A core b that lags has not
  // presented R, so it keeps its newest record and takes no undo. A core b
  // that leads walks back on its own port over the records beyond a's
  // newest, and over R when R is dropped, and then takes a's log state.
  logic [1:0]        core_b;
  logic [PTR_W-1:0]  b_count;
  logic              b_ahead;
  logic              b_behind;
  logic              b_differs;
  logic [2:0]        keep_newest;
  logic [2:0]        may_drop;
  logic [2:0]        catch_up;

  assign core_b  = (core_a == 2'd2) ? 2'd0 : ((core_a == 2'd1) ? 2'd2 : 2'd1);
  assign b_count = pick_pointer(count, core_b);
  assign b_ahead = b_count > a_count;

  // The compare is registered for the single undo and once more, with core
  // b's decode, for the log state loads, because it is too slow to sit
  // ahead of the port gates. Its inputs hold from the cycle after the
  // decision to the end of the recovery, so the registers are current from
  // the first and the second issue cycle on, and the single undo reads them
  // first in the first. They need no reset.
  always_ff @(posedge clk) begin
    b_behind  <= b_count < a_count;
    b_differs <= b_count != a_count;
    for (int k = 0; k < 3; k++) begin
      may_drop[k] <= !(b_behind && (core_b == 2'(k)));
      catch_up[k] <= b_differs && !b_behind && (core_b == 2'(k));
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      keep_newest[k] = b_differs && (core_b == 2'(k));
    end
  end

  // The dropped register record is undone on the majority ports in the first
  // issue cycle, from a flag registered here, so that the choice of the
  // reference core stays off the shadow register and restore port inputs.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      undo_newest <= 1'b0;
    end else begin
      undo_newest <= (state == PREPARE) && mode_minority && drop_candidate && (a_last_type == TYPE_REGISTER);
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      mode_minority  <= 1'b0;
      core_m         <= 2'd0;
      core_a         <= 2'd0;
      drop_last      <= 1'b0;
      last_in_closed <= 1'b0;
      restart_pc     <= '0;
      cycles         <= '0;
    end else if (over_bound) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (starting) begin
            state         <= PREPARE;
            mode_minority <= start_minority;
            core_m        <= minority;
            core_a        <= reference;
            cycles        <= 16'd2;
          end
        end
        PREPARE: begin
          state <= ISSUE;
          if (mode_minority) begin
            drop_last      <= drop_candidate;
            last_in_closed <= a_head == a_close_index;
            restart_pc     <= drop_candidate ? a_last_pc : a_last_pc + 32'd4;
          end else if (redo_agreed) begin
            drop_last      <= 1'b0;
            last_in_closed <= 1'b0;
          end else begin
            drop_last      <= 1'b0;
            last_in_closed <= 1'b0;
            restart_pc     <= majority_start;
          end
        end
        ISSUE: begin
          if (all_drained) begin
            state <= SET_PC;
          end
        end
        default: begin
          if (finished) begin
            state <= IDLE;
          end
        end
      endcase

      if (state != IDLE) begin
        cycles <= cycles + 16'd1;
      end
    end
  end

  // A resync that executes an agreed record again has already written its
  // old value into the majority shadows. That record lies below the
  // checkpoint, out of reach of a rollback's walk, so the full rollback
  // after an abort restarts at it too.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      redo_agreed <= 1'b0;
    end else if (state == PREPARE && mode_minority) begin
      redo_agreed <= drop_candidate && !a_has_entries;
    end else if (finished) begin
      redo_agreed <= 1'b0;
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic [2:0][PTR_W-1:0]  undo_left;
  logic [2:0][ADDR_W-1:0] undo_index;
  logic [PTR_W-1:0]       redo_left;
  logic [ADDR_W-1:0]      redo_index;
  logic [4:0]             register_left;
  logic [4:0]             register_index;

  logic [2:0]             can_issue;
  logic [2:0]             issue_undo;
  logic                   issue_redo;
  logic                   issue_register;
  logic                   issue_done;

  tag_t [2:0]             tag1;
  tag_t [2:0]             tag2;
  logic [2:0][QUEUE_W:0]  queue_count;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      can_issue[p]  = (32'(tag1[p].valid) + 32'(tag2[p].valid) + 32'(queue_count[p])) < QUEUE_DEPTH;
      issue_undo[p] = (state == ISSUE) && can_issue[p] && (undo_left[p] != '0);
    end
  end

  logic              m_can_issue;
  logic              m_undo_done;
  logic [ADDR_W-1:0] m_copy_index;

  always_comb begin
    case (core_m)
      2'd1: begin
        m_can_issue  = can_issue[1];
        m_undo_done  = undo_left[1] == '0;
        m_copy_index = tag2[1].index;
      end
      2'd2: begin
        m_can_issue  = can_issue[2];
        m_undo_done  = undo_left[2] == '0;
        m_copy_index = tag2[2].index;
      end
      default: begin
        m_can_issue  = can_issue[0];
        m_undo_done  = undo_left[0] == '0;
        m_copy_index = tag2[0].index;
      end
    endcase
  end

  // The redo and the register copy only run on the minority port, after its undo.
  assign issue_redo = (state == ISSUE) && mode_minority && m_can_issue && m_undo_done && (redo_left != '0);

  // The register vote of a full rollback reads all three shadows, so it
  // waits until the last undo has written its shadow register.
  logic undo_in_flight;
  logic vote_can_issue;

  always_comb begin
    undo_in_flight = 1'b0;
    for (int p = 0; p < 3; p++) begin
      undo_in_flight = undo_in_flight | (tag1[p].valid && tag1[p].kind == KIND_UNDO);
    end
  end

  assign vote_can_issue = (&can_issue) && (undo_left == '0) && !undo_in_flight;

  assign issue_register = (state == ISSUE) && (register_left != '0)
                          && (mode_minority ? (m_can_issue && m_undo_done && (redo_left == '0)) : vote_can_issue);

  assign issue_done = (undo_left == '0) && (redo_left == '0) && (register_left == '0);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (issue_redo && core_a == 2'(k)) begin
        read_en[k]    = 1'b1;
        read_index[k] = redo_index;
      end else begin
        read_en[k]    = issue_undo[k];
        read_index[k] = undo_index[k];
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      undo_left        <= '0;
      undo_index       <= '0;
      redo_left        <= '0;
      redo_index       <= '0;
      register_left    <= '0;
      register_index   <= '0;
      shadow_read_addr <= '0;
    end else if (over_bound) begin
      undo_left     <= '0;
      redo_left     <= '0;
      register_left <= '0;
    end else if (state == PREPARE) begin
      for (int k = 0; k < 3; k++) begin
        undo_index[k] <= ADDR_W'(head[k] - 1'b1);
        if (!mode_minority || core_m == 2'(k)) begin
          undo_left[k] <= head[k] - checkpoint[k];
        end else if (core_b == 2'(k) && b_ahead) begin
          undo_left[k] <= b_count - a_count + PTR_W'(drop_candidate);
        end else begin
          undo_left[k] <= '0;
        end
      end
      redo_index     <= a_checkpoint[ADDR_W-1:0];
      redo_left      <= (mode_minority && a_has_entries) ? a_occupancy - PTR_W'(drop_candidate) : '0;
      register_left  <= 5'd31;
      register_index <= 5'd1;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (issue_undo[k]) begin
          undo_left[k]  <= undo_left[k] - 1'b1;
          undo_index[k] <= undo_index[k] - 1'b1;
        end
      end
      if (issue_redo) begin
        redo_left  <= redo_left - 1'b1;
        redo_index <= redo_index + 1'b1;
      end
      if (issue_register) begin
        register_left    <= register_left - 1'b1;
        register_index   <= register_index + 1'b1;
        shadow_read_addr <= register_index;
      end
    end
  end

  // ==========================================================================
  // Read pipeline tags
  // ==========================================================================

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= '0;
      tag2 <= '0;
    end else if (over_bound) begin
      tag1 <= '0;
      tag2 <= '0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        tag1[p].valid <= 1'b0;
        tag1[p].kind  <= KIND_UNDO;
        tag1[p].index <= undo_index[p];
        if (issue_undo[p]) begin
          tag1[p].valid <= 1'b1;
        end else if (issue_redo && core_m == 2'(p)) begin
          tag1[p].valid <= 1'b1;
          tag1[p].kind  <= KIND_REDO;
          tag1[p].index <= redo_index;
        end else if (issue_register && (!mode_minority || core_m == 2'(p))) begin
          tag1[p].valid <= 1'b1;
          tag1[p].kind  <= KIND_REGISTER;
          tag1[p].index <= ADDR_W'(register_index);
        end
      end
      tag2 <= tag1;
    end
  end

  // Shadow data of the reference majority, or the bitwise majority of all
  // three after a full rollback, registered on both sides of the mux
  logic [31:0] shadow_vote;
  logic [31:0] shadow_data;

  assign shadow_vote = (shadow_read_data[0] & shadow_read_data[1])
                       | (shadow_read_data[0] & shadow_read_data[2])
                       | (shadow_read_data[1] & shadow_read_data[2]);

  // In the rollback after an abort of a resync that executes an agreed
  // record again, that record's register takes its old value whatever the
  // shadows vote, because the walks can leave a later value in two of them.
  logic redo_register;

  assign redo_register = redo_agreed && !mode_minority && (a_last_type == TYPE_REGISTER)
                         && (shadow_read_addr == a_last_rd);

  always_ff @(posedge clk) begin
    shadow_data <= mode_minority ? a_shadow : (redo_register ? a_last_old : shadow_vote);
  end

  // ==========================================================================
  // Commands from read data
  // ==========================================================================

  logic [2:0]             command_valid;
  command_t [2:0]         command;
  logic [2:0][31:0]       word_address;
  logic [2:0][31:0]       word_old;
  logic [2:0][31:0]       word_new;
  logic [2:0][1:0]        word_type;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      if (tag2[p].kind == KIND_REDO) begin
        word_address[p] = a_read_address;
        word_old[p]     = a_read_old;
        word_new[p]     = a_read_new;
      end else begin
        word_address[p] = read_address[p];
        word_old[p]     = read_old[p];
        word_new[p]     = read_new[p];
      end
      word_type[p] = word_address[p][31:30];

      command_valid[p]        = 1'b0;
      command[p].op           = OP_IDLE;
      command[p].addr         = {word_address[p][29:0], 2'b00};
      command[p].data         = word_old[p];
      shadow_write_en[p]      = 1'b0;
      shadow_write_addr[p]    = word_address[p][4:0];
      shadow_write_data[p]    = word_old[p];

      case (tag2[p].kind)
        KIND_UNDO: begin
          if (word_type[p] == TYPE_REGISTER) begin
            command_valid[p]     = tag2[p].valid;
            command[p].op        = OP_REGISTER;
            command[p].addr      = {27'd0, word_address[p][4:0]};
            shadow_write_en[p]   = tag2[p].valid;
          end else if (word_type[p] == TYPE_STORE) begin
            command_valid[p]     = tag2[p].valid;
            command[p].op        = OP_MEMORY;
          end
        end
        KIND_REDO: begin
          command[p].data = word_new[p];
          if (word_type[p] == TYPE_STORE) begin
            command_valid[p] = tag2[p].valid;
            command[p].op    = OP_MEMORY;
          end
        end
        default: begin
          command_valid[p]     = tag2[p].valid;
          command[p].op        = OP_REGISTER;
          command[p].addr      = {27'd0, tag2[p].index[4:0]};
          command[p].data      = shadow_data;
          shadow_write_en[p]   = tag2[p].valid;
          shadow_write_addr[p] = tag2[p].index[4:0];
          shadow_write_data[p] = shadow_data;
        end
      endcase

      // Undo of R on a majority core whose count equals a's
      if (undo_newest && core_m != 2'(p) && !keep_newest[p]) begin
        shadow_write_en[p]   = 1'b1;
        shadow_write_addr[p] = last_rd[p];
        shadow_write_data[p] = last_old[p];
      end
    end
  end

  // Every redo entry is copied into the minority's log at the same index.
  always_comb begin
    copy_index   = m_copy_index;
    copy_address = a_read_address;
    copy_old     = a_read_old;
    copy_new     = a_read_new;
    for (int k = 0; k < 3; k++) begin
      copy_en[k] = tag2[k].valid && tag2[k].kind == KIND_REDO;
    end
  end

  // ==========================================================================
  // Command queues and restore output registers
  // ==========================================================================

  command_t [2:0][QUEUE_DEPTH-1:0] queue;
  logic [2:0][QUEUE_W-1:0]         queue_read;
  logic [2:0][QUEUE_W-1:0]         queue_write;

  logic [2:0]                      taken;
  logic [2:0]                      output_free;
  logic [2:0]                      port_idle;
  logic [2:0]                      push;
  logic [2:0]                      pop;
  logic [2:0]                      direct;
  logic [2:0]                      undo_last_load;
  logic                            set_pc_load;
  command_t [2:0]                  single;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      taken[p]       = (restore_op[p] != 4'd0) && restore_ready[p];
      output_free[p] = (restore_op[p] == 4'd0) || taken[p];
      port_idle[p]   = !tag1[p].valid && !tag2[p].valid && (queue_count[p] == '0) && output_free[p];
      pop[p]         = output_free[p] && (queue_count[p] != '0);
      direct[p]      = output_free[p] && (queue_count[p] == '0) && command_valid[p];
      push[p]        = command_valid[p] && !direct[p];

      undo_last_load[p] = undo_newest && (core_m != 2'(p)) && !keep_newest[p];

      single[p].op   = undo_last_load[p] ? OP_REGISTER : OP_SET_PC;
      single[p].addr = undo_last_load[p] ? {27'd0, last_rd[p]} : restart_pc;
      single[p].data = undo_last_load[p] ? last_old[p] : 32'd0;
    end
  end

  assign all_drained = (state == ISSUE) && issue_done && (&port_idle);

  assign set_pc_load = all_drained && !over_bound;

  for (genvar p = 0; p < 3; p++) begin : g_port
    logic lane_clk;

    vru_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (sequencer_busy),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_count[p]  <= '0;
        queue_read[p]   <= '0;
        queue_write[p]  <= '0;
        restore_op[p]   <= '0;
        restore_addr[p] <= '0;
        restore_data[p] <= '0;
        restore_mask[p] <= '0;
        pc_waiting[p]   <= 1'b0;
      end else if (over_bound) begin
        queue_count[p]  <= '0;
        queue_read[p]   <= '0;
        queue_write[p]  <= '0;
        restore_op[p]   <= '0;
        restore_addr[p] <= '0;
        restore_data[p] <= '0;
        restore_mask[p] <= '0;
        pc_waiting[p]   <= 1'b0;
      end else begin
        if (push[p]) begin
          queue_write[p] <= queue_write[p] + 1'b1;
        end
        if (pop[p]) begin
          queue_read[p] <= queue_read[p] + 1'b1;
        end
        queue_count[p] <= queue_count[p] + (QUEUE_W+1)'(push[p]) - (QUEUE_W+1)'(pop[p]);

        if (pop[p]) begin
          restore_op[p]   <= {2'b00, queue[p][queue_read[p]].op};
          restore_addr[p] <= queue[p][queue_read[p]].addr;
          restore_data[p] <= queue[p][queue_read[p]].data;
          restore_mask[p] <= 4'hF;
        end else if (direct[p]) begin
          restore_op[p]   <= {2'b00, command[p].op};
          restore_addr[p] <= command[p].addr;
          restore_data[p] <= command[p].data;
          restore_mask[p] <= 4'hF;
        end else if (undo_last_load[p] || set_pc_load) begin
          restore_op[p]   <= {2'b00, single[p].op};
          restore_addr[p] <= single[p].addr;
          restore_data[p] <= single[p].data;
          restore_mask[p] <= undo_last_load[p] ? 4'hF : 4'h0;
        end else if (taken[p]) begin
          restore_op[p]   <= 4'd0;
          restore_addr[p] <= '0;
          restore_data[p] <= '0;
          restore_mask[p] <= '0;
        end

        if (set_pc_load) begin
          pc_waiting[p] <= 1'b1;
        end else begin
          pc_waiting[p] <= pc_waiting[p] & ~taken[p];
        end
      end
    end

    always_ff @(posedge lane_clk) begin
      if (push[p]) begin
        queue[p][queue_write[p]] <= command[p];
      end
    end
  end

  // ==========================================================================
  // Log state at the end
  // ==========================================================================

  // After a resync the minority takes the reference majority's state, a
  // core b that has walked back takes a's count and newest record, and each
  // majority core that holds R drops it when it is re-executed. After a
  // rollback every log is empty at its checkpoint.
  // Where the restart is not after a kept newest record, every core's newest
  // record becomes the restart point, as a sequential record at its PC - 4,
  // so that a later resync with no entry restarts there.
  logic restart_as_newest;

  assign restart_as_newest = !mode_minority || drop_last;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic             from_reference;
      logic [PTR_W-1:0] source_head;
      logic [PTR_W-1:0] source_close_index;
      logic [PTR_W-1:0] source_count;
      logic [PTR_W-1:0] new_head;
      logic             drop_own;
      logic             like_reference;
      from_reference     = mode_minority && core_m == 2'(k);
      like_reference     = from_reference || (mode_minority && catch_up[k]);
      source_head        = from_reference ? a_head : (catch_up[k] ? close_index[k] + a_count : head[k]);
      source_close_index = from_reference ? a_close_index : close_index[k];
      source_count       = like_reference ? a_count : count[k];
      drop_own           = drop_last && may_drop[k];
      new_head           = source_head - PTR_W'(drop_own);

      load_en[k]           = finished;
      load_start_closed[k] = from_reference ? a_start_closed : start_closed[k];
      load_start_open[k]   = from_reference ? a_start_open : start_open[k];
      if (restart_as_newest) begin
        load_last_pc[k]         = restart_pc - 32'd4;
        load_last_type[k]       = '0;
        load_last_rd[k]         = '0;
        load_last_old[k]        = '0;
        load_last_sequential[k] = 1'b1;
      end else begin
        load_last_pc[k]         = like_reference ? a_last_pc : last_pc[k];
        load_last_type[k]       = like_reference ? a_last_type : last_type[k];
        load_last_rd[k]         = like_reference ? a_last_rd : last_rd[k];
        load_last_old[k]        = like_reference ? a_last_old : last_old[k];
        load_last_sequential[k] = like_reference ? a_last_sequential : last_sequential[k];
      end

      if (!mode_minority) begin
        load_head[k]        = checkpoint[k];
        load_close_index[k] = checkpoint[k];
        load_checkpoint[k]  = checkpoint[k];
        load_count[k]       = '0;
      end else if (drop_last && last_in_closed) begin
        load_head[k]        = new_head;
        load_close_index[k] = new_head;
        load_checkpoint[k]  = new_head;
        load_count[k]       = '0;
      end else begin
        load_head[k]        = new_head;
        load_close_index[k] = source_close_index;
        load_checkpoint[k]  = source_close_index;
        load_count[k]       = source_count - PTR_W'(drop_own);
      end
    end
  end

  always_comb begin
    crc_load_en = finished;
    if (!mode_minority || (drop_last && last_in_closed)) begin
      crc_load_value = CRC_INIT;
      crc_load_prev  = CRC_INIT;
    end else if (drop_last) begin
      crc_load_value = a_crc_prev;
      crc_load_prev  = CRC_INIT;
    end else begin
      crc_load_value = a_crc;
      crc_load_prev  = a_crc_prev;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_resync_done   <= 1'b0;
      event_rollback_done <= 1'b0;
    end else begin
      event_resync_done   <= finished && mode_minority;
      event_rollback_done <= finished && !mode_minority;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_recovery_cycles <= '0;
    end else if (finished) begin
      last_recovery_cycles <= cycles - 16'd1;
    end
  end

endmodule
