// ----------------------------------------------------------------------------
// vru_signature.sv
// Two-stage parallel CRC-32C over the retire record
// ----------------------------------------------------------------------------

module vru_signature (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rec_valid,
  input  logic [169:0] rec,
  input  logic         close_before,
  input  logic         close_after,
  input  logic         load_en,
  input  logic [31:0]  load_crc,
  input  logic [31:0]  load_crc_prev,
  output logic [31:0]  crc,
  output logic [31:0]  crc_prev,
  output logic         sig_valid,
  output logic [31:0]  signature,
  output logic         busy
);

  // ==========================================================================
  // Fold matrices
  // ==========================================================================

  localparam int          RECORD_W   = 170;
  localparam int          TERM_W     = 32 + RECORD_W;
  localparam logic [31:0] POLYNOMIAL = 32'h1EDC_6F41;
  localparam logic [31:0] INIT       = 32'hFFFF_FFFF;

  // Each row lists the CRC bits [31:0] and record bits [TERM_W-1:32] whose
  // XOR gives one CRC bit after all 170 record bits have been shifted in,
  // most significant first. The rows come from running the serial update
  // on symbolic terms.
  function automatic logic [31:0][TERM_W-1:0] fold_rows();
    logic [31:0][TERM_W-1:0] state;
    logic [TERM_W-1:0]       feedback;
    for (int i = 0; i < 32; i++) begin
      state[i]    = '0;
      state[i][i] = 1'b1;
    end
    for (int b = RECORD_W - 1; b >= 0; b--) begin
      feedback         = state[31];
      feedback[32 + b] = ~feedback[32 + b];
      for (int i = 31; i > 0; i--) begin
        state[i] = POLYNOMIAL[i] ? (state[i-1] ^ feedback) : state[i-1];
      end
      state[0] = POLYNOMIAL[0] ? feedback : '0;
    end
    return state;
  endfunction

  localparam logic [31:0][TERM_W-1:0] FOLD = fold_rows();

  // The initial value folded once, for a record that opens an interval
  function automatic logic [31:0] init_fold();
    logic [31:0] value;
    for (int i = 0; i < 32; i++) begin
      value[i] = ^(INIT & FOLD[i][31:0]);
    end
    return value;
  endfunction

  localparam logic [31:0] INIT_FOLD = init_fold();

  // ==========================================================================
  // Stage 1: record term
  // ==========================================================================

  logic [31:0] record_term;
  logic [31:0] stage_term;
  logic        stage_valid;
  logic        stage_close_before;
  logic        stage_close_after;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      record_term[i] = ^(rec & FOLD[i][TERM_W-1:32]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid        <= 1'b0;
      stage_close_before <= 1'b0;
      stage_close_after  <= 1'b0;
    end else begin
      stage_valid        <= rec_valid;
      stage_close_before <= close_before;
      stage_close_after  <= close_after;
    end
  end

  always_ff @(posedge clk) begin
    stage_term <= record_term;
  end

  assign busy = stage_valid;

  // ==========================================================================
  // Stage 2: fold into the running CRC
  // ==========================================================================

  logic [31:0] crc_term;
  logic [31:0] fold_value;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_term[i] = ^(crc & FOLD[i][31:0]);
    end
  end

  assign fold_value = crc_term ^ stage_term;

  // Running CRC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc      <= INIT;
      crc_prev <= INIT;
    end else if (load_en) begin
      crc      <= load_crc;
      crc_prev <= load_crc_prev;
    end else if (stage_close_before) begin
      crc      <= stage_valid ? (INIT_FOLD ^ stage_term) : INIT;
      crc_prev <= INIT;
    end else if (stage_close_after) begin
      crc      <= INIT;
      crc_prev <= INIT;
    end else if (stage_valid) begin
      crc      <= fold_value;
      crc_prev <= crc;
    end
  end

  // Closed signature
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_valid <= 1'b0;
    end else begin
      sig_valid <= stage_close_before | stage_close_after;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_close_before) begin
      signature <= crc;
    end else if (stage_close_after) begin
      // A lane without a record in the closing cycle closes on its running CRC
      signature <= stage_valid ? fold_value : crc;
    end
  end

endmodule
