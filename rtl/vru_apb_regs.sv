// ----------------------------------------------------------------------------
// vru_apb_regs.sv
// APB3 register file with its clock crossing
// ----------------------------------------------------------------------------

module vru_apb_regs #(
  parameter int LOG_DEPTH   = 256,
  parameter int OCCUPANCY_W = $clog2(LOG_DEPTH) + 1
) (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        st_vote_pending,
  input  logic        st_recovery,
  input  logic        st_restart_wait,
  input  logic        st_reset_req,
  input  logic [1:0]  st_strikes,
  input  logic [1:0]  st_last_minority,
  input  logic        st_aborted,
  input  logic        ev_vote,
  input  logic        ev_strike,
  input  logic        ev_resync_start,
  input  logic        ev_rollback_start,
  input  logic        ev_resync_done,
  input  logic        ev_rollback_done,
  input  logic        ev_reset_req,
  input  logic        ev_abort,
  input  logic [15:0] last_recovery_cycles,
  input  logic [OCCUPANCY_W-1:0] occupancy0,
  input  logic [OCCUPANCY_W-1:0] occupancy1,
  input  logic [OCCUPANCY_W-1:0] occupancy2,
  output logic [15:0] interval_length,
  output logic        irq
);

  // The low byte of the ID tells a 512-entry log (0x01) from the base (0x00).
  localparam logic [31:0] ID_VALUE     = (LOG_DEPTH > 256) ? 32'h5652_0201 : 32'h5652_0200;
  localparam logic [15:0] INTERVAL_MIN = 16'd16;
  localparam logic [15:0] INTERVAL_MAX = 16'(LOG_DEPTH / 2);
  localparam logic [9:0]  LAST_WORD    = 10'd10;

  // Word offsets
  localparam logic [9:0] ADDR_ID            = 10'd0;
  localparam logic [9:0] ADDR_INTERVAL      = 10'd1;
  localparam logic [9:0] ADDR_STATUS        = 10'd2;
  localparam logic [9:0] ADDR_EVENTS        = 10'd3;
  localparam logic [9:0] ADDR_IRQ_ENABLE    = 10'd4;
  localparam logic [9:0] ADDR_VOTES         = 10'd5;
  localparam logic [9:0] ADDR_STRIKES       = 10'd6;
  localparam logic [9:0] ADDR_RESYNCS       = 10'd7;
  localparam logic [9:0] ADDR_ROLLBACKS     = 10'd8;
  localparam logic [9:0] ADDR_LAST_RECOVERY = 10'd9;
  localparam logic [9:0] ADDR_OCCUPANCY     = 10'd10;

  // ==========================================================================
  // APB side (pclk)
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } bridge_state_t;

  bridge_state_t bridge_state;
  logic          request;
  logic          done;
  logic          start;
  logic          transfer_end;
  logic          core_running;
  logic          acknowledge_low;
  logic          acknowledge_seen;
  logic          held_write;
  logic [9:0]    held_address;
  logic [15:0]   held_wdata;
  logic          acknowledge;
  logic [31:0]   held_rdata;
  logic          held_error;

  // Crossings into pclk
  // The core reset is sampled here as data, so that an access is answered
  // with an error while the core domain is in reset.
  vru_sync u_core_running_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (rst_n),
    .q     (core_running)
  );

  // The acknowledge is synchronized inverted, so that it reads as high
  // while the synchronizer is in reset. After presetn the bridge then waits
  // for the real acknowledge to be low before it raises a new request.
  vru_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (~acknowledge),
    .q     (acknowledge_low)
  );

  assign acknowledge_seen = ~acknowledge_low;

  // Access start
  // A transfer is taken from its setup phase, or from its access phase when
  // it was already waiting as the bridge came out of reset.
  assign transfer_end = apb_psel & apb_penable & apb_pready;
  assign start        = (bridge_state == IDLE) & apb_psel & ~transfer_end;

  always_ff @(posedge pclk) begin
    if (start) begin
      held_write   <= apb_pwrite;
      held_address <= apb_paddr[11:2];
      held_wdata   <= apb_pwdata[15:0];
    end
  end

  // Handshake and response
  // A request left open when the core domain enters reset is answered here
  // with an error, and its request is withdrawn. The request is written as
  // set and clear terms, so that no state leaves it undefined.
  logic request_set;
  logic request_clear;

  assign request_set   = (bridge_state == IDLE) & start & core_running;
  assign request_clear = (bridge_state == REQUEST) & (acknowledge_seen | ~core_running);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request <= 1'b0;
    end else begin
      request <= request_set | (request & ~request_clear);
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      bridge_state <= RELEASE;
      done         <= 1'b0;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;

      case (bridge_state)
        IDLE: begin
          if (start && core_running) begin
            bridge_state <= REQUEST;
          end else if (start) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end

        REQUEST: begin
          if (acknowledge_seen) begin
            apb_pready   <= 1'b1;
            apb_pslverr  <= held_error;
            apb_prdata   <= held_rdata;
            bridge_state <= RELEASE;
          end else if (!core_running) begin
            apb_pready   <= 1'b1;
            apb_pslverr  <= 1'b1;
            bridge_state <= RELEASE;
          end
        end

        // RELEASE
        // done rises at the edge at which the master takes apb_pready, so a
        // presetn before that edge leaves no completion behind.
        default: begin
          if (apb_pready) begin
            done <= 1'b1;
          end
          if (!acknowledge_seen) begin
            done         <= 1'b0;
            bridge_state <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================

  logic       request_seen;
  logic       done_seen;
  logic       read_complete;
  logic       done_previous;
  logic [3:0] settle_count;
  logic       settled;
  logic       access;

  // Crossings into clk
  vru_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  vru_sync u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (done),
    .q     (done_seen)
  );

  // Settling time after reset
  // A request that was open across a core reset must not be carried out
  // afterwards, since the APB side may already have answered it with an
  // error. 15 cycles cover the APB side's reset detection and withdrawal.
  assign settled = &settle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // Handshake
  assign access = request_seen & ~acknowledge & settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= access | (acknowledge & request_seen);
    end
  end

  // Completion edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_previous <= 1'b0;
    end else begin
      done_previous <= done_seen;
    end
  end

  assign read_complete = done_seen & ~done_previous & settled;

  // ==========================================================================
  // Register map (clk)
  // ==========================================================================

  logic        address_valid;
  logic        write_access;
  logic [15:0] written_length;
  logic [15:0] clamped_length;
  logic [3:0]  events;
  logic [3:0]  event_set;
  logic [3:0]  event_clear;
  logic [3:0]  irq_enable;
  logic [31:0] votes;
  logic [31:0] strikes;
  logic [31:0] resyncs;
  logic [31:0] rollbacks;
  logic [31:0] status;
  logic [31:0] occupancy;
  logic [31:0] read_value;

  assign address_valid = held_address <= LAST_WORD;
  assign write_access  = access & held_write;

  // Interval length clamp
  assign written_length = held_wdata;

  always_comb begin
    if (written_length < INTERVAL_MIN) begin
      clamped_length = INTERVAL_MIN;
    end else if (written_length > INTERVAL_MAX) begin
      clamped_length = INTERVAL_MAX;
    end else begin
      clamped_length = written_length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_length <= INTERVAL_MAX;
    end else if (write_access && held_address == ADDR_INTERVAL) begin
      interval_length <= clamped_length;
    end
  end

  // Events, a set beats a clear in the same cycle
  assign event_set = {ev_abort, ev_reset_req, ev_rollback_done, ev_resync_done};

  always_comb begin
    if (write_access && held_address == ADDR_EVENTS) begin
      event_clear = held_wdata[3:0];
    end else begin
      event_clear = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= event_set | (events & ~event_clear);
    end
  end

  // Interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_access && held_address == ADDR_IRQ_ENABLE) begin
      irq_enable <= held_wdata[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(events & irq_enable);
    end
  end

  // Counters
  // Each counter moves only on its own event, so it takes a gated clock.
  logic [3:0] counter_event;
  logic [3:0] counter_clk;

  assign counter_event = {ev_rollback_start, ev_resync_start, ev_strike, ev_vote};

  for (genvar i = 0; i < 4; i++) begin : g_counter_gate
    vru_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (counter_event[i]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk[i])
    );
  end

  always_ff @(posedge counter_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      votes <= '0;
    end else if (ev_vote) begin
      votes <= votes + 32'd1;
    end
  end

  always_ff @(posedge counter_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      strikes <= '0;
    end else if (ev_strike) begin
      strikes <= strikes + 32'd1;
    end
  end

  always_ff @(posedge counter_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      resyncs <= '0;
    end else if (ev_resync_start) begin
      resyncs <= resyncs + 32'd1;
    end
  end

  always_ff @(posedge counter_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      rollbacks <= '0;
    end else if (ev_rollback_start) begin
      rollbacks <= rollbacks + 32'd1;
    end
  end

  // Escalated-rollback flag
  // A completion clears the flag only while flag_reported records that the
  // last access performed was a STATUS read that returned the flag as 1, so
  // an event after that read's sample survives it.
  logic status_read;
  logic rollback_flag;
  logic flag_reported;

  assign status_read = ~held_write & (held_address == ADDR_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rollback_flag <= 1'b0;
      flag_reported <= 1'b0;
    end else if (ev_rollback_start) begin
      rollback_flag <= 1'b1;
      flag_reported <= 1'b0;
    end else begin
      if (read_complete && flag_reported) begin
        rollback_flag <= 1'b0;
      end
      if (access) begin
        flag_reported <= status_read & rollback_flag;
      end
    end
  end

  // Read data
  assign status = {
    22'd0,
    st_aborted,
    rollback_flag,
    st_last_minority,
    st_strikes,
    st_reset_req,
    st_restart_wait,
    st_recovery,
    st_vote_pending
  };

  assign occupancy = {2'd0, 10'(occupancy2), 10'(occupancy1), 10'(occupancy0)};

  always_comb begin
    case (held_address)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_INTERVAL:      read_value = {16'd0, interval_length};
      ADDR_STATUS:        read_value = status;
      ADDR_EVENTS:        read_value = {28'd0, events};
      ADDR_IRQ_ENABLE:    read_value = {28'd0, irq_enable};
      ADDR_VOTES:         read_value = votes;
      ADDR_STRIKES:       read_value = strikes;
      ADDR_RESYNCS:       read_value = resyncs;
      ADDR_ROLLBACKS:     read_value = rollbacks;
      ADDR_LAST_RECOVERY: read_value = {16'd0, last_recovery_cycles};
      ADDR_OCCUPANCY:     read_value = occupancy;
      default:            read_value = '0;
    endcase
  end

  // Response held for the APB side
  // These registers have no reset, so that a core reset cannot change them
  // while the APB side samples them.
  always_ff @(posedge clk) begin
    if (access) begin
      held_rdata <= held_write ? '0 : read_value;
      held_error <= ~address_valid;
    end
  end

endmodule
