// ----------------------------------------------------------------------------
// vru_bench_pkg.sv : program model of the bench cores
// ----------------------------------------------------------------------------

package vru_bench_pkg;

  // ==========================================================================
  // Address map of the bench cores
  // ==========================================================================

  localparam int          CODE_WORDS   = 8192;
  localparam int          MEMORY_WORDS = 256;
  localparam logic [31:0] RESET_PC     = 32'h0000_1000;
  localparam logic [31:0] CRC_INIT     = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_POLY     = 32'h1EDC_6F41;

  typedef enum int {
    KIND_ALU,
    KIND_LOAD,
    KIND_STORE,
    KIND_BRANCH,
    KIND_JUMP,
    KIND_IO_STORE,
    KIND_IO_LOAD,
    KIND_FIFO_LOAD,
    KIND_CSR_SWAP,
    KIND_CALL
  } kind_t;

  typedef enum int {
    FIELD_PC,
    FIELD_RESULT,
    FIELD_RD,
    FIELD_ST_ADDR,
    FIELD_ST_DATA,
    FIELD_ST_MASK,
    FIELD_OLD,
    FIELD_IO,
    FIELD_REGISTER,
    FIELD_OLD_INVERTED
  } field_t;

  typedef struct {
    logic [31:0] pc;
    logic [4:0]  rd;
    logic [31:0] result;
    logic [31:0] st_addr;
    logic [31:0] st_data;
    logic [3:0]  st_mask;
    logic [31:0] old;
    logic        io;
    logic [31:0] next_pc;
    logic        fifo_pop;
    logic        csr_write;
    logic [31:0] csr_next;
  } record_t;

  typedef struct {
    logic [31:0] pc;
    logic [31:0] addr;
    logic [31:0] data;
    logic [3:0]  mask;
    longint      cycle;
  } device_write_t;

  // ==========================================================================
  // Program image
  // ==========================================================================

  // The instruction at each PC is a hash of the PC and the seed. Patches turn
  // chosen PCs into I/O stores, so a test can place a device write exactly and
  // a re-execution after a restore meets the same instruction again.
  // Each run places code, data and devices at its own addresses, so that
  // every PC and address bit is seen both high and low over the runs. The
  // cores start at the unit's reset PC, which is fixed at hardening, and the
  // image maps it like any other PC, so the program reaches the placed code
  // at its first taken branch or jump.
  logic [31:0] code_base     = 32'h0000_1000;
  logic [31:0] memory_base   = 32'h0002_0000;
  logic [31:0] device_base   = 32'h4000_0000;
  logic [31:0] program_seed  = 32'h5eed_0001;
  int          io_store_rate = 0;
  kind_t       patch [logic [31:0]];
  longint      bench_cycle   = 0;

  // Registers that the program reads but never writes, and ALU instructions
  // patched to read or write a given register
  logic [31:0] reserved_registers = 32'h0;
  logic [4:0]  read_patch [logic [31:0]];
  logic [4:0]  write_patch [logic [31:0]];

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic void place_program(input logic [31:0] key);
    logic [31:0] hash;
    hash        = mix(key ^ 32'h0bad_cafe);
    code_base   = {hash[31:15], 15'h0};
    hash        = mix(hash);
    memory_base = {hash[31:10], 10'h0};
    hash        = mix(hash);
    device_base = {hash[31:6], 6'h0};
  endfunction

  function automatic logic [31:0] code_index(input logic [31:0] pc);
    logic [31:0] offset;
    offset = (pc - code_base) >> 2;
    return offset % CODE_WORDS;
  endfunction

  function automatic logic [31:0] code_target(input logic [31:0] pc, input logic [31:0] hops);
    return code_base + 4 * ((code_index(pc) + hops) % CODE_WORDS);
  endfunction

  function automatic kind_t instruction_kind(input logic [31:0] pc);
    logic [31:0] hash;
    hash = mix(pc ^ program_seed);
    if (code_index(pc) == CODE_WORDS - 1)
      return KIND_JUMP;
    if (patch.exists(pc))
      return patch[pc];
    if (int'(hash[9:0]) < io_store_rate)
      return KIND_IO_STORE;
    case (hash[13:10])
      4'd7, 4'd8:   return KIND_LOAD;
      4'd9, 4'd10:  return KIND_STORE;
      4'd11, 4'd12: return KIND_BRANCH;
      4'd13:        return KIND_JUMP;
      4'd14:        return KIND_IO_LOAD;
      default:      return KIND_ALU;
    endcase
  endfunction

  function automatic logic [31:0] operand_hash(input logic [31:0] pc);
    return mix(mix(pc ^ program_seed) ^ 32'h9e37_79b9);
  endfunction

  function automatic logic [31:0] merge_word(input logic [31:0] old, input logic [31:0] data,
                                             input logic [3:0] mask);
    logic [31:0] lanes;
    lanes = {{8{mask[3]}}, {8{mask[2]}}, {8{mask[1]}}, {8{mask[0]}}};
    return (old & ~lanes) | (data & lanes);
  endfunction

  // The io flag alone marks an I/O store; device loads retire with io low
  function automatic int record_type(input record_t r);
    if (r.io)
      return 3;
    if (r.st_mask != 0)
      return 2;
    if (r.rd != 0)
      return 1;
    return 0;
  endfunction

  function automatic logic [31:0] memory_word(input logic [31:0] address);
    return ((address - memory_base) >> 2) % MEMORY_WORDS;
  endfunction

  // A minority resync keeps the reference majority's newest record unless it
  // may be a branch or a jump: type 0, or a register write of its own PC + 4
  function automatic bit record_dropped(input record_t r);
    return record_type(r) == 0 || (record_type(r) == 1 && r.result == r.pc + 32'd4);
  endfunction

  function automatic bit side_effect(input record_t r);
    return r.fifo_pop || r.csr_write;
  endfunction

  // ==========================================================================
  // CRC-32C over the 170-bit record
  // ==========================================================================

  function automatic logic [31:0] crc_fold(input logic [31:0] crc, input record_t r);
    logic [169:0] vector;
    logic [31:0]  value;
    logic         feedback;
    vector = {r.pc, r.result, r.rd, r.st_addr, r.st_data, r.st_mask, r.old, r.io};
    value  = crc;
    for (int i = 169; i >= 0; i--) begin
      feedback = value[31] ^ vector[i];
      value    = {value[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return value;
  endfunction

  // XOR pattern of the result field whose CRC-32C term is bit b of the
  // running CRC alone. The term of a record is linear in its bits, and the
  // 32 result bits map one to one onto the 32 CRC bits, so the pattern is
  // found by elimination over the terms of the single result bits. A record
  // upset by it leaves the running CRC different in bit b only, which the
  // signature then shows only through the folds of the records after it.
  function automatic logic [31:0] result_pattern(input int b);
    logic [31:0] basis_term [32];
    logic [31:0] basis_bits [32];
    bit          have       [32];
    record_t     r;
    logic [31:0] term;
    logic [31:0] bits;
    bit          placed;
    for (int t = 0; t < 32; t++)
      have[t] = 0;
    for (int j = 0; j < 32; j++) begin
      r        = '{default: '0};
      r.result = 32'h1 << j;
      term     = crc_fold(32'h0, r);
      bits     = 32'h1 << j;
      placed   = 0;
      for (int t = 31; t >= 0; t--) begin
        if (!placed && term[t]) begin
          if (have[t]) begin
            term ^= basis_term[t];
            bits ^= basis_bits[t];
          end else begin
            basis_term[t] = term;
            basis_bits[t] = bits;
            have[t]       = 1;
            placed        = 1;
          end
        end
      end
    end
    term = 32'h1 << b;
    bits = 32'h0;
    for (int t = 31; t >= 0; t--) begin
      if (term[t]) begin
        if (!have[t])
          return 32'h0;
        term ^= basis_term[t];
        bits ^= basis_bits[t];
      end
    end
    return bits;
  endfunction

  // ==========================================================================
  // Architectural state of one core
  // ==========================================================================

  class bench_machine;
    logic [31:0]   regs [32];
    logic [31:0]   memory [MEMORY_WORDS];
    logic [31:0]   pc;
    device_write_t device_log [$];
    int            fifo_taken;
    logic [31:0]   scratch;
    // Pattern of a result upset on the record path, in place of a single
    // bit in the datapath, where not zero
    logic [31:0]   result_mask = 32'h0;

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < 32; i++)
        regs[i] = 32'h0;
      for (int i = 0; i < MEMORY_WORDS; i++)
        memory[i] = mix(i ^ 32'hc0de_0000);
      pc = RESET_PC;
      device_log.delete();
      fifo_taken = 0;
      scratch    = 32'h0000_7f00;
    endfunction

    function logic [31:0] read_register(input logic [4:0] index);
      return (index == 0) ? 32'h0 : regs[index];
    endfunction

    // Record of the instruction at pc, from the current state
    function record_t fetch();
      record_t     r;
      kind_t       kind;
      logic [31:0] hash;
      logic [4:0]  rd;
      logic [31:0] source1;
      logic [31:0] source2;
      logic [31:0] immediate;
      logic [31:0] word;
      logic [3:0]  mask;

      kind      = instruction_kind(pc);
      hash      = operand_hash(pc);
      rd        = hash[4:0];
      while (reserved_registers[rd])
        rd = rd + 5'd3;
      if (write_patch.exists(pc))
        rd = write_patch[pc];
      source1   = read_register(hash[9:5]);
      source2   = read_register(hash[14:10]);
      immediate = {{18{hash[31]}}, hash[31:18]};

      r.pc        = pc;
      r.rd        = 5'd0;
      r.result    = 32'h0;
      r.st_addr   = 32'h0;
      r.st_data   = 32'h0;
      r.st_mask   = 4'h0;
      r.old       = 32'h0;
      r.io        = 1'b0;
      r.next_pc   = pc + 4;
      r.fifo_pop  = 1'b0;
      r.csr_write = 1'b0;
      r.csr_next  = 32'h0;

      case (kind)
        KIND_ALU: begin
          r.rd = rd;
          case (hash[17:15])
            3'd0: r.result = source1 + source2;
            3'd1: r.result = source1 - source2;
            3'd2: r.result = source1 ^ source2;
            3'd3: r.result = source1 + immediate;
            3'd4: r.result = source1 ^ (immediate << 7);
            3'd5: r.result = source1 + (source2 << 3) + 32'd1;
            3'd6: r.result = {source1[26:0], source1[31:27]} ^ source2;
            default: r.result = immediate << 12 | hash[11:0];
          endcase
          if (read_patch.exists(pc))
            r.result = read_register(read_patch[pc]) + immediate;
          r.old = read_register(rd);
        end
        KIND_LOAD: begin
          word     = (source1 + immediate) % MEMORY_WORDS;
          r.rd     = rd;
          r.result = memory[word];
          r.old    = read_register(rd);
        end
        KIND_STORE: begin
          word = (source1 + immediate) % MEMORY_WORDS;
          case (hash[20:18])
            3'd2:    mask = 4'b0011;
            3'd3:    mask = 4'b1100;
            3'd4:    mask = 4'b0001;
            3'd5:    mask = 4'b0010;
            3'd6:    mask = 4'b0100;
            3'd7:    mask = 4'b1000;
            default: mask = 4'b1111;
          endcase
          r.st_mask = mask;
          r.st_addr = memory_base + 4 * word;
          for (int lane = 0; lane < 4; lane++) begin
            if (mask[lane]) begin
              r.st_addr[1:0] = 2'(lane);
              break;
            end
          end
          r.st_data = source2 ^ {hash[7:0], hash[15:8], hash[23:16], hash[31:24]};
          r.old     = memory[word];

          // A store's rd field is not a destination; some stores carry junk there
          r.rd      = hash[29] ? rd : 5'd0;
        end
        KIND_BRANCH: begin
          if (source1[hash[22:18]])
            r.next_pc = code_target(pc, 2 + hash[25:22]);
        end
        KIND_JUMP: begin
          r.rd      = rd;
          r.result  = pc + 4;
          r.old     = read_register(rd);
          r.next_pc = code_target(pc, 2 + hash[25:22]);
        end
        KIND_IO_STORE: begin
          r.io      = 1'b1;
          r.st_addr = device_base + 4 * hash[3:0];
          r.st_data = source2 ^ pc;
          r.st_mask = 4'b1111;
          r.rd      = hash[29] ? rd : 5'd0;
        end
        KIND_IO_LOAD: begin
          r.rd     = rd;
          r.result = mix(pc ^ 32'h0000_10ad);
          r.old    = read_register(rd);
        end

        // lw x5 from a receive FIFO: each load takes the next byte
        KIND_FIFO_LOAD: begin
          r.rd       = 5'd5;
          r.result   = {24'h0, 8'h41 + 8'(fifo_taken)};
          r.old      = read_register(5'd5);
          r.fifo_pop = 1'b1;
        end

        // csrrw sp, mscratch, sp
        KIND_CSR_SWAP: begin
          r.rd        = 5'd2;
          r.result    = scratch;
          r.old       = read_register(5'd2);
          r.csr_write = 1'b1;
          r.csr_next  = read_register(5'd2);
        end

        // jal ra
        KIND_CALL: begin
          r.rd      = 5'd1;
          r.result  = pc + 4;
          r.old     = read_register(5'd1);
          r.next_pc = code_target(pc, 2 + hash[25:22]);
        end
        default: ;
      endcase

      if (r.rd == 0)
        r.old = (kind == KIND_STORE) ? r.old : 32'h0;
      return r;
    endfunction

    // Commit one retired record to the state
    function void commit(input record_t r);
      logic [31:0]   word;
      device_write_t write;
      case (record_type(r))
        1: regs[r.rd] = r.result;
        2: begin
          word = memory_word(r.st_addr);
          memory[word] = merge_word(memory[word], r.st_data, r.st_mask);
        end
        3: begin
          write.pc   = r.pc;
          write.addr = r.st_addr;
          write.data = r.st_data;
          write.mask  = r.st_mask;
          write.cycle = bench_cycle;
          device_log.push_back(write);
        end
        default: ;
      endcase
      if (r.fifo_pop)
        fifo_taken++;
      if (r.csr_write)
        scratch = r.csr_next;
      pc = r.next_pc;
    endfunction

    // Corrupted record for one field. The effect record is what the core
    // really does: faults in the core's datapath change its state as the
    // record says, faults on the record path (pc, old, io) leave it clean.
    function bit corrupt(input record_t clean, input field_t field, input int bit_index,
                         output record_t shown, output record_t effect);
      logic [31:0] word;
      int          lane;
      shown  = clean;
      effect = clean;
      case (field)
        FIELD_PC: begin
          shown.pc = clean.pc ^ (32'h1 << (2 + bit_index % 30));
        end
        FIELD_RESULT: begin
          // A pattern is an upset on the record path: the core stays right
          // and only the record that it shows is wrong
          if (result_mask != 32'h0) begin
            shown.result = clean.result ^ result_mask;
          end else begin
            shown.result = clean.result ^ (32'h1 << (bit_index % 32));
            effect = shown;
          end
        end
        FIELD_RD: begin
          if (record_type(clean) != 1)
            return 0;
          shown.rd = clean.rd ^ 5'(1 << (bit_index % 5));
          if (shown.rd == 0)
            shown.rd = clean.rd ^ 5'd3;
          shown.old = read_register(shown.rd);
          effect = shown;
        end
        FIELD_ST_ADDR: begin
          if (record_type(clean) != 2)
            return 0;
          word = memory_word(clean.st_addr) ^ (32'h1 << (bit_index % 8));
          shown.st_addr = memory_base + 4 * word + {30'h0, clean.st_addr[1:0]};
          shown.old = memory[word];
          effect = shown;
        end
        FIELD_ST_DATA: begin
          if (record_type(clean) != 2)
            return 0;
          lane = clean.st_addr[1:0];
          shown.st_data = clean.st_data ^ (32'h1 << (8 * lane + bit_index % 8));
          effect = shown;
        end
        FIELD_ST_MASK: begin
          if (record_type(clean) != 2)
            return 0;
          shown.st_mask = clean.st_mask ^ 4'(1 << (bit_index % 4));
          if (shown.st_mask == 0)
            shown.st_mask = 4'b1111;
          effect = shown;
        end
        FIELD_OLD: begin
          if (record_type(clean) == 0 || record_type(clean) == 3)
            return 0;
          shown.old = clean.old ^ (32'h1 << (bit_index % 32));
        end
        FIELD_IO: begin
          if (clean.io)
            return 0;
          shown.io = 1'b1;
        end

        // Every bit of a register record's old value, so that the undo walk
        // leaves this core's shadow register the complement of the others'
        FIELD_OLD_INVERTED: begin
          if (record_type(clean) != 1)
            return 0;
          shown.old = ~clean.old;
        end
        default: return 0;
      endcase
      return 1;
    endfunction

    // Upset of a register that the next instruction reads, so that its
    // result is certain to differ
    function bit upset_register(input int bit_index);
      logic [31:0] hash;
      logic [4:0]  source1;
      hash    = operand_hash(pc);
      source1 = hash[9:5];
      if (instruction_kind(pc) != KIND_ALU || hash[4:0] == 0 || source1 == 0)
        return 0;
      if (hash[17:15] > 3'd4 || (hash[17:15] < 3'd3 && hash[14:10] == source1))
        return 0;
      regs[source1] = regs[source1] ^ (32'h1 << (bit_index % 31));
      return 1;
    endfunction

    function void flip_register(input logic [4:0] index, input int bit_index);
      regs[index] = regs[index] ^ (32'h1 << (bit_index % 32));
    endfunction
  endclass

  // ==========================================================================
  // Settings and fault requests of one bench core
  // ==========================================================================

  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_PULSE  = 2;
  localparam int READY_RANDOM = 3;

  class core_control;
    int          restart_latency = 0;
    int          ready_mode      = READY_ALWAYS;
    int          ready_period    = 300;
    logic [31:0] ready_seed      = 32'h0;
    bit          hold_valid_low  = 0;
    bit          silent          = 0;

    bit          fault_armed     = 0;
    field_t      fault_field     = FIELD_PC;
    int          fault_bit       = 0;
    int          faults_applied  = 0;
    bit          showing_fault   = 0;
    bit          diverged        = 0;
    bit          unlogged        = 0;
    bit          lagging         = 0;
    longint      diverged_since  = 0;
    longint      windows_start [$];
    longint      windows_end [$];
    int          bad_commands    = 0;

    // The core's own state may differ from the reference from now until
    // the end of the next recovery.
    function void mark_diverged();
      if (!diverged) begin
        diverged       = 1;
        diverged_since = bench_cycle;
      end
    endfunction

    function void mark_restored();
      if (diverged) begin
        windows_start.push_back(diverged_since);
        windows_end.push_back(bench_cycle);
        diverged = 0;
      end
      unlogged = 0;
      lagging  = 0;
    endfunction

    function bit in_window(input longint cycle);
      if (diverged && cycle >= diverged_since)
        return 1;
      foreach (windows_start[i])
        if (cycle >= windows_start[i] && cycle <= windows_end[i])
          return 1;
      return 0;
    endfunction

    // Settings of a run that has just started
    function void defaults();
      restart_latency = 0;
      ready_mode      = READY_ALWAYS;
      ready_period    = 300;
      ready_seed      = 32'h0;
      hold_valid_low  = 0;
    endfunction

    function void reset();
      fault_armed   = 0;
      showing_fault = 0;
      diverged      = 0;
      unlogged      = 0;
      lagging       = 0;
      silent        = 0;
      windows_start.delete();
      windows_end.delete();
    endfunction
  endclass

  // ==========================================================================
  // One lane of the unit and its restore port
  // ==========================================================================

  typedef struct {
    logic [3:0]  op;
    logic [31:0] addr;
    logic [31:0] data;
    bit          check_data;
    int          gap;
  } command_t;

  // Log since the checkpoint, shadow registers and newest record of one
  // lane as the unit holds them, and the commands that its restore port must
  // take in the running recovery. A lane is not known after an aborted
  // resync, which may have copied part of the reference majority's log.
  // The newest record is a restart point after rst_n and after most
  // recoveries.
  class lane_model;
    record_t     entries [$];
    int          closed;
    bit          known;
    bit          shadow_known;
    logic [31:0] shadow [32];
    record_t     last;
    bit          last_sequential;
    command_t    expected [$];
    command_t    seen [$];
    int          taken;
    bit          checked;
    int          skipped;

    function new();
      reset();
    endfunction

    function void reset();
      entries.delete();
      expected.delete();
      seen.delete();
      closed          = 0;
      known           = 1;
      shadow_known    = 1;
      taken           = 0;
      checked         = 0;
      skipped         = -1;
      for (int r = 0; r < 32; r++)
        shadow[r] = 32'h0;
      hold_restart(RESET_PC);
    endfunction

    function void accept(input record_t r);
      entries.push_back(r);
      last            = r;
      last_sequential = !record_dropped(r);
      if (record_type(r) == 1)
        shadow[r.rd] = r.result;
    endfunction

    function void close();
      closed = entries.size();
    endfunction

    // Checkpoint moved to the end of the closed interval
    function void advance();
      for (int i = 0; i < closed && entries.size() != 0; i++)
        void'(entries.pop_front());
      closed = 0;
    endfunction

    function int size();
      return entries.size();
    endfunction

    function record_t newest();
      return (entries.size() != 0) ? entries[entries.size() - 1] : last;
    endfunction

    function void drop_newest();
      if (entries.size() != 0)
        void'(entries.pop_back());
    endfunction

    function void undo_last();
      shadow[last.rd] = last.old;
    endfunction

    function void copy_newest(input lane_model source);
      last            = source.last;
      last_sequential = source.last_sequential;
    endfunction

    // Newest record as rst_n or a recovery leaves it: type 0 just ahead of
    // the restart PC, whose successor is that PC
    function void hold_restart(input logic [31:0] pc);
      last            = '{default: '0};
      last.pc         = pc - 32'd4;
      last_sequential = 1;
    endfunction

    function void copy_from(input lane_model source);
      entries      = source.entries;
      closed       = source.closed;
      known        = source.known;
      shadow       = source.shadow;
      shadow_known = source.shadow_known;
      copy_newest(source);
    endfunction

    // Full rollback: every entry undone, newest first
    function void rollback();
      for (int i = entries.size() - 1; i >= 0; i--)
        if (record_type(entries[i]) == 1)
          shadow[entries[i].rd] = entries[i].old;
      if (!known)
        shadow_known = 0;
      entries.delete();
      closed = 0;
      known  = 1;
    endfunction

    // The gap of a command is the number of entries read between it and the
    // command before it that send nothing, or -1 where its timing depends on
    // more than its own port
    function void expect_command(input int op, input logic [31:0] address, input logic [31:0] data,
                                 input bit check_data = 1);
      command_t command;
      command.op         = 4'(op);
      command.addr       = address;
      command.data       = data;
      command.check_data = check_data;
      command.gap        = skipped;
      expected.push_back(command);
      skipped = 0;
    endfunction

    function void skip_entry();
      if (skipped >= 0)
        skipped++;
    endfunction

    function void unbounded_next();
      skipped = -1;
    endfunction

    // Shadow registers as the undo walk of a full rollback leaves them
    function bit undone_shadow(output logic [31:0] values [32]);
      values = shadow;
      for (int i = entries.size() - 1; i >= 0; i--)
        if (record_type(entries[i]) == 1)
          values[entries[i].rd] = entries[i].old;
      return known && shadow_known;
    endfunction

    // Undo of a log, newest entry first
    function void expect_undo(input lane_model lane);
      for (int i = lane.entries.size() - 1; i >= 0; i--) begin
        record_t r;
        r = lane.entries[i];
        case (record_type(r))
          1: expect_command(1, {27'h0, r.rd}, r.old);
          2: expect_command(2, {r.st_addr[31:2], 2'b00}, r.old);
          default: skip_entry();
        endcase
      end
    endfunction

    // Undo command of one record that lies below the checkpoint
    function void expect_undo_below(input record_t r);
      case (record_type(r))
        1: expect_command(1, {27'h0, r.rd}, r.old);
        2: expect_command(2, {r.st_addr[31:2], 2'b00}, r.old);
        default: skip_entry();
      endcase
    endfunction

    function void undo_below(input record_t r);
      if (record_type(r) == 1)
        shadow[r.rd] = r.old;
    endfunction

    // Walk back of a leading majority core over its newest entries
    function void expect_walk_back(input lane_model lane, input int number);
      for (int i = lane.entries.size() - 1; i >= lane.entries.size() - number && i >= 0; i--) begin
        record_t r;
        r = lane.entries[i];
        case (record_type(r))
          1: expect_command(1, {27'h0, r.rd}, r.old);
          2: expect_command(2, {r.st_addr[31:2], 2'b00}, r.old);
          default: skip_entry();
        endcase
      end
    endfunction

    function void walk_back(input int number);
      for (int i = 0; i < number && entries.size() != 0; i++) begin
        record_t r;
        r = entries.pop_back();
        if (record_type(r) == 1)
          shadow[r.rd] = r.old;
      end
      if (closed > entries.size())
        closed = entries.size();
    endfunction

    // Stores of the reference majority's log, oldest first, without the
    // dropped record, then registers 1 to 31 from its shadow
    function void expect_redo(input lane_model reference, input bit dropped);
      logic [31:0] copied [32];
      for (int i = 0; i < reference.entries.size() - (dropped ? 1 : 0); i++) begin
        record_t r;
        r = reference.entries[i];
        if (record_type(r) == 2)
          expect_command(2, {r.st_addr[31:2], 2'b00}, merge_word(r.old, r.st_data, r.st_mask));
        else
          skip_entry();
      end
      copied = reference.shadow;
      if (dropped && record_type(reference.last) == 1)
        copied[reference.last.rd] = reference.last.old;
      for (int i = 1; i < 32; i++)
        expect_command(1, 32'(i), copied[i], reference.shadow_known);
    endfunction

    function void start_commands(input bit check);
      expected.delete();
      seen.delete();
      taken   = 0;
      checked = check && known;
      skipped = -1;
    endfunction

    // Every command taken on the port in the running recovery
    function void note_taken(input logic [3:0] op, input logic [31:0] address, input logic [31:0] data);
      command_t command;
      command.op         = op;
      command.addr       = address;
      command.data       = data;
      command.check_data = 1;
      command.gap        = 0;
      seen.push_back(command);
    endfunction

    // A command taken on the port, against the list; returns the failure
    function string take(input command_t command);
      command_t expected_command;
      if (!checked)
        return "";
      if (command.op == 4'd3) begin
        checked = 0;
        if (taken != expected.size())
          return $sformatf("took its set-PC after %0d commands, expected %0d", taken, expected.size());
        return "";
      end
      if (taken >= expected.size()) begin
        checked = 0;
        return $sformatf("took an extra command %0d %08x %08x", command.op, command.addr, command.data);
      end
      expected_command = expected[taken];
      if (command.op != expected_command.op || command.addr != expected_command.addr
          || (expected_command.check_data && command.data != expected_command.data)) begin
        checked = 0;
        return $sformatf("took command %0d as %0d %08x %08x, expected %0d %08x %08x", taken, command.op,
                         command.addr, command.data, expected_command.op, expected_command.addr,
                         expected_command.data);
      end
      taken++;
      return "";
    endfunction
  endclass

  // Bitwise 2-of-3 of the three shadows after the undo walks. A lane whose
  // log is not known after an aborted resync takes no part, and a register is
  // known only where the two other lanes agree on every bit.
  function automatic void vote_shadows(input lane_model lanes [3], output logic [31:0] voted [32],
                                       output bit decided [32]);
    logic [31:0] values [3][32];
    bit          valid [3];
    logic [31:0] ones;
    logic [31:0] zeros;
    for (int k = 0; k < 3; k++)
      valid[k] = lanes[k].undone_shadow(values[k]);
    for (int r = 0; r < 32; r++) begin
      ones  = 32'h0;
      zeros = 32'h0;
      for (int k = 0; k < 3; k++)
        for (int j = k + 1; j < 3; j++)
          if (valid[k] && valid[j]) begin
            ones  = ones | (values[k][r] & values[j][r]);
            zeros = zeros | (~values[k][r] & ~values[j][r]);
          end
      voted[r]   = ones;
      decided[r] = (ones | zeros) == 32'hFFFF_FFFF;
    end
  endfunction

endpackage
