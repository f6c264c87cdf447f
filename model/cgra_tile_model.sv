package cgra_tile_model;

  // SIZES
  localparam int RF_ENTRIES = 8;
  localparam int CONTEXT_SLOTS = 16;

  // LINK DIRECTIONS
  localparam int NORTH = 0;
  localparam int EAST = 1;
  localparam int SOUTH = 2;
  localparam int WEST = 3;

  // COLUMN BEAT KINDS
  localparam logic [2:0] KIND_VALUES = 3'd0;
  localparam logic [2:0] KIND_BITMAP_A = 3'd1;
  localparam logic [2:0] KIND_BITMAP_B = 3'd2;
  localparam logic [2:0] KIND_DENSE = 3'd3;
  localparam logic [2:0] KIND_CONFIG = 3'd4;

  // TILE REGISTER ADDRESSES
  localparam logic [7:0] ADDR_CTX = 8'h00;
  localparam logic [7:0] ADDR_RF = 8'h20;
  localparam logic [7:0] ADDR_II = 8'h30;
  localparam logic [7:0] ADDR_ITER = 8'h31;
  localparam logic [7:0] ADDR_MODE = 8'h32;
  localparam logic [7:0] ADDR_ARM = 8'h33;

  // INSTRUCTION CODES
  localparam logic [3:0] ALU_NONE = 4'd0;
  localparam logic [3:0] ALU_ADD = 4'd1;
  localparam logic [3:0] ALU_SUB = 4'd2;
  localparam logic [3:0] ALU_AND = 4'd3;
  localparam logic [3:0] ALU_OR = 4'd4;
  localparam logic [3:0] ALU_XOR = 4'd5;
  localparam logic [3:0] ALU_SHL = 4'd6;
  localparam logic [3:0] ALU_SHR = 4'd7;
  localparam logic [3:0] ALU_SRA = 4'd8;
  localparam logic [3:0] ALU_MIN = 4'd9;
  localparam logic [3:0] ALU_MAX = 4'd10;
  localparam logic [3:0] ALU_MOVE = 4'd11;

  localparam logic [1:0] BSEL_RF = 2'd0;
  localparam logic [1:0] BSEL_IMM = 2'd1;
  localparam logic [1:0] BSEL_INPUT = 2'd2;

  localparam logic [1:0] MAC_NONE = 2'd0;
  localparam logic [1:0] MAC_DENSE = 2'd1;
  localparam logic [1:0] MAC_SPARSE = 2'd2;

  localparam logic [2:0] IN_COL_LOW = 3'd0;
  localparam logic [2:0] IN_COL_HIGH = 3'd1;
  localparam logic [2:0] IN_NORTH = 3'd2;
  localparam logic [2:0] IN_NONE = 3'd6;

  localparam logic [1:0] OUT_NONE = 2'd0;
  localparam logic [1:0] OUT_ACC = 2'd1;
  localparam logic [1:0] OUT_PASS = 2'd2;
  localparam logic [1:0] OUT_RP2 = 2'd3;

  localparam int TAKE_COL = 0;

  typedef struct packed {
    logic [9:0] reserved;   // 63:54
    logic       out_last;   // 53
    logic [7:0] out_sel;    // 52:45, two bits per direction from north
    logic [4:0] take;       // 44:40, column operand then north, east, south, west
    logic [2:0] in_src;     // 39:37
    logic [3:0] mac_w;      // 36:33
    logic [3:0] mac_acc;    // 32:29
    logic       mac_clear;  // 28
    logic [1:0] mac_op;     // 27:26
    logic [7:0] imm;        // 25:18
    logic [1:0] alu_bsel;   // 17:16
    logic [3:0] alu_b;      // 15:12
    logic [3:0] alu_a;      // 11:8
    logic [3:0] alu_dst;    // 7:4
    logic [3:0] alu_op;     // 3:0
  } instr_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [3:0]  rows;
    logic [63:0] data;
  } column_beat_t;

  // FIELD HELPERS
  function automatic int opposite(int direction);
    return direction ^ 2;
  endfunction

  function automatic logic [2:0] link_source(int direction);
    return IN_NORTH + 3'(direction);
  endfunction

  function automatic int take_bit(int direction);
    return 1 + direction;
  endfunction

  function automatic logic [1:0] output_select(instr_t instr, int direction);
    return instr.out_sel[2 * direction +: 2];
  endfunction

  function automatic instr_t set_output(instr_t instr, int direction, logic [1:0] select); /* verilator no_inline_task */
    instr.out_sel[2 * direction +: 2] = select;
    return instr;
  endfunction

  function automatic bit reads_input_word(instr_t instr);
    return instr.mac_op == MAC_DENSE || instr.alu_bsel == BSEL_INPUT;
  endfunction

  // Source 0 is the column operand, sources 1 to 4 are the north, east, south and west inputs.
  function automatic bit reads_source(instr_t instr, int source); /* verilator no_inline_task */
    bit word_used;
    bit passed;
    word_used = reads_input_word(instr) && (source == 0 ? instr.in_src <= IN_COL_HIGH : instr.in_src == link_source(source - 1));
    passed = source > 0 && output_select(instr, opposite(source - 1)) == OUT_PASS;
    return word_used || passed || instr.take[source];
  endfunction

  function automatic logic [63:0] config_data(logic [7:0] address, logic [1:0] column, logic [31:0] value); /* verilator no_inline_task */
    return {22'd0, column, address, value};
  endfunction

  // ARITHMETIC
  function automatic logic [31:0] sign_extend_imm(logic [7:0] imm);
    return {{24{imm[7]}}, imm};
  endfunction

  function automatic bit alu_writes(logic [3:0] op);
    return op >= ALU_ADD && op <= ALU_MOVE;
  endfunction

  function automatic logic [31:0] alu_result(logic [3:0] op, logic [31:0] a, logic [31:0] b);
    case (op)
      ALU_ADD: return a + b;
      ALU_SUB: return a - b;
      ALU_AND: return a & b;
      ALU_OR: return a | b;
      ALU_XOR: return a ^ b;
      ALU_SHL: return a << b[4:0];
      ALU_SHR: return a >> b[4:0];
      ALU_SRA: return $unsigned($signed(a) >>> b[4:0]);
      ALU_MIN: return ($signed(a) < $signed(b)) ? a : b;
      ALU_MAX: return ($signed(a) > $signed(b)) ? a : b;
      ALU_MOVE: return b;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] product(logic [7:0] a, logic [7:0] b);
    int wide_a;
    int wide_b;
    wide_a = int'($signed(a));
    wide_b = int'($signed(b));
    return 32'(wide_a * wide_b);
  endfunction

  function automatic logic [31:0] dense_sum(logic [31:0] weights, logic [31:0] operands);
    logic [31:0] sum;
    sum = 32'd0;
    for (int lane = 0; lane < 4; lane++) sum += product(weights[8 * lane +: 8], operands[8 * lane +: 8]);
    return sum;
  endfunction

  // ISSUE SPLIT HAZARDS
  // How many issues a sparse slot makes depends on when its values arrive, so a register read close behind a
  // sparse accumulate can see an arrival-dependent partial sum. Schedules keep such reads away, and the
  // model refuses a job that has one.
  function automatic bit alu_lands(instr_t instr);
    return alu_writes(instr.alu_op) && int'(instr.alu_dst) < RF_ENTRIES;
  endfunction

  function automatic bit accumulates_into(instr_t instr, int entry);
    return (instr.mac_op == MAC_DENSE || instr.mac_op == MAC_SPARSE) && int'(instr.mac_acc) == entry && entry < RF_ENTRIES;
  endfunction

  // Entry that read port 0, 1 or 2 gives to a value that reaches a register or an output, else -1
  function automatic int port_read(instr_t instr, int port, bit outputs_act); /* verilator no_inline_task */
    bit port2_out;
    case (port)
      0: return (alu_lands(instr) && instr.alu_op != ALU_MOVE) ? int'(instr.alu_a) : -1;
      1: return (alu_lands(instr) && (instr.alu_bsel == BSEL_RF || instr.alu_bsel == 2'd3)) ? int'(instr.alu_b) : -1;
      default: begin
        port2_out = 0;
        for (int d = 0; d < 4; d++) port2_out |= outputs_act && output_select(instr, d) == OUT_RP2;
        return (instr.mac_op == MAC_DENSE || port2_out) ? int'(instr.mac_w) : -1;
      end
    endcase
  endfunction

  // Ports 0 to 2 see an accumulate from the third issue after it. So the read on a port by slot occurrence q (slots
  // counted across iterations) is exposed when an occurrence w that accumulates into the entry lies zero to two
  // before q and a sparse slot lies in w..q. w = q only for a sparse slot, whose own earlier issues write its
  // accumulator. Port 2 also sees an ALU result only from the second issue after it, so a sparse slot that reads
  // on port 2 what the ALU of the slot before it writes sees that value only when it makes more than one issue.
  function automatic bit split_exposed(instr_t schedule [$], int iterations, int q, int port); /* verilator no_inline_task */
    int slots;
    int entry;
    bit sparse_between;
    instr_t reader;
    instr_t previous;
    slots = schedule.size();
    reader = schedule[q % slots];
    entry = port_read(reader, port, !reader.out_last || q / slots == iterations - 1);
    if (entry < 0) return 0;
    sparse_between = 0;
    for (int w = q; w >= 0 && w >= q - 2; w--) begin
      sparse_between |= schedule[w % slots].mac_op == MAC_SPARSE;
      if (sparse_between && accumulates_into(schedule[w % slots], entry)) return 1;
    end
    if (port == 2 && q > 0 && reader.mac_op == MAC_SPARSE) begin
      previous = schedule[(q - 1) % slots];
      if (alu_lands(previous) && int'(previous.alu_dst) == entry) return 1;
    end
    return 0;
  endfunction

  // The retiring issue's ALU write replaces the accumulate of the issue before it (write port 0 wins), so a
  // sparse slot whose ALU writes its own accumulator keeps only the products of its last issue.
  function automatic bit sum_exposed(instr_t instr);
    return instr.mac_op == MAC_SPARSE && alu_lands(instr) && instr.alu_dst == instr.mac_acc;
  endfunction

  // First exposed read or sum of a job, or an empty string
  function automatic string split_hazard(instr_t schedule [$], int iterations); /* verilator no_inline_task */
    if (iterations == 0) return "";
    foreach (schedule[slot]) begin
      if (sum_exposed(schedule[slot])) return $sformatf("sparse slot %0d writes its own accumulator with its ALU", slot);
    end
    for (int q = 0; q < schedule.size() * iterations; q++) begin
      for (int port = 0; port < 3; port++) begin
        if (split_exposed(schedule, iterations, q, port)) begin
          return $sformatf("slot %0d of iteration %0d reads an issue-split dependent value on port %0d", q % schedule.size(),
                           q / schedule.size(), port);
        end
      end
    end
    return "";
  endfunction

  // SPARSE OPERANDS
  function automatic int popcount64(logic [63:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) count += int'(bits[i]);
    return count;
  endfunction

  function automatic logic [63:0] below(int position);
    return (64'd1 << position) - 64'd1;
  endfunction

  function automatic int match_count(logic [63:0] a_map, logic [63:0] b_map);
    return popcount64(a_map & b_map);
  endfunction

  function automatic int stream_length(logic [63:0] a_map, logic [63:0] b_map);
    return popcount64(a_map) + popcount64(b_map);
  endfunction

  function automatic int sparse_issues(int match_total);
    return match_total == 0 ? 1 : (match_total + 3) / 4;
  endfunction

  function automatic int sparse_pair_cycles(int match_total);
    return match_total <= 16 ? 4 : (match_total + 3) / 4;
  endfunction

  function automatic int value_beats(bit wide, int length);
    if (wide) return 2;
    return length <= 16 ? 2 : (length + 7) / 8;
  endfunction

  function automatic int value_rounds(bit wide, int length);
    if (!wide || length <= 16) return 0;
    return (length - 16 + 15) / 16;
  endfunction

  // Packed values of each operand in, merged stream out.
  function automatic void merge_values(logic [63:0] a_map, logic [63:0] b_map, byte a_values[$], byte b_values[$],
                                       output byte stream[$]); /* verilator no_inline_task */
    int a_index;
    int b_index;
    stream = {};
    a_index = 0;
    b_index = 0;
    for (int position = 0; position < 64; position++) begin
      if (a_map[position]) begin
        stream.push_back(a_values[a_index]);
        a_index++;
      end
      if (b_map[position]) begin
        stream.push_back(b_values[b_index]);
        b_index++;
      end
    end
  endfunction

  // Column beats and link rounds of one pair, zero padded. Round word d is in bits [32d+31:32d].
  function automatic void pack_values(bit wide, byte stream[$], output logic [63:0] beats[$], output logic [127:0] rounds[$]); /* verilator no_inline_task */
    int beat_count;
    int round_count;
    logic [63:0] beat;
    logic [127:0] round;
    int index;
    beats = {};
    rounds = {};
    beat_count = value_beats(wide, stream.size());
    round_count = value_rounds(wide, stream.size());
    for (int k = 0; k < beat_count; k++) begin
      beat = 64'd0;
      for (int i = 0; i < 8; i++) begin
        index = 8 * k + i;
        if (index < stream.size()) beat[8 * i +: 8] = stream[index];
      end
      beats.push_back(beat);
    end
    for (int k = 0; k < round_count; k++) begin
      round = 128'd0;
      for (int i = 0; i < 16; i++) begin
        index = 16 + 16 * k + i;
        if (index < stream.size()) round[8 * i +: 8] = stream[index];
      end
      rounds.push_back(round);
    end
  endfunction

  // Operand pairs of the matches, in ascending position, read back from a merged stream.
  function automatic void matched_pairs(logic [63:0] a_map, logic [63:0] b_map, byte stream[$],
                                        output byte a_matched[$], output byte b_matched[$]); /* verilator no_inline_task */
    int offset;
    a_matched = {};
    b_matched = {};
    for (int position = 0; position < 64; position++) begin
      if (a_map[position] && b_map[position]) begin
        offset = popcount64(a_map & below(position)) + popcount64(b_map & below(position));
        a_matched.push_back(offset < stream.size() ? stream[offset] : 8'sd0);
        b_matched.push_back(offset + 1 < stream.size() ? stream[offset + 1] : 8'sd0);
      end
    end
  endfunction

  // One bitmap pair as the tile sees it
  class sparse_pair;
    logic [63:0] a_map;
    logic [63:0] b_map;
    bit has_b;
    bit wide;
    int beats_expected;
    int beats_seen;
    int rounds_expected;
    byte stream[$];

    function new(logic [63:0] a_map);
      this.a_map = a_map;
      this.b_map = 64'd0;
      this.has_b = 0;
      this.beats_seen = 0;
      this.stream = {};
    endfunction

    function bit waiting_for_beats();
      return has_b && beats_seen < beats_expected;
    endfunction
  endclass

  // Issue record inside a job
  typedef struct {
    instr_t instr;
    int iteration;
    bit first;            // first issue of its slot in this iteration
    bit retiring;         // carries every field, not only the MAC
    logic [31:0] sparse_sum;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] port2;
    logic [31:0] input_word;
    logic [127:0] passed;
    logic [31:0] alu_value;
  } issue_t;

  // TILE REFERENCE
  // Usage: feed every column beat and link word in port order, call run_job when the tile starts a job (after
  // every input that the job consumes has been fed), then compare link_out, col_out and error with the ports.
  // Feed a job exactly the dense beats and pairs that it consumes, because what the tile clears at the end of a
  // job depends on when the surplus arrived.
  class tile_ref;
    int row;
    int column;

    logic [63:0] context_store [CONTEXT_SLOTS];
    logic [31:0] regs [RF_ENTRIES];
    logic [3:0] interval;
    logic [15:0] iterations;
    bit wide_mode;
    bit armed;
    bit error;
    int error_count;

    logic [63:0] operands [$];
    logic [31:0] link_in [4][$];
    sparse_pair pairs [$];

    logic [31:0] link_out [4][$];
    column_beat_t col_out [$];

    bit starved;
    string hazard;
    int issue_count;
    int job_count;

    function new(int row = 0, int column = 0);
      this.row = row;
      this.column = column;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < CONTEXT_SLOTS; i++) context_store[i] = 64'd0;
      for (int i = 0; i < RF_ENTRIES; i++) regs[i] = 32'd0;
      interval = 4'd0;
      iterations = 16'd0;
      wide_mode = 0;
      armed = 0;
      error = 0;
      operands = {};
      pairs = {};
      for (int d = 0; d < 4; d++) begin
        link_in[d] = {};
        link_out[d] = {};
      end
      col_out = {};
      starved = 0;
      hazard = "";
    endfunction

    function void flag_error();
      error = 1;
      error_count++;
    endfunction

    // COLUMN INPUT
    function void column_beat(logic [2:0] kind, logic [3:0] rows, logic [63:0] data);
      column_beat_t beat;
      logic [3:0] own;
      logic [3:0] higher;
      own = 4'd1 << row;
      higher = 4'hF << (row + 1);
      if ((rows & higher) != 0) begin
        beat.kind = kind;
        beat.rows = rows & ~own;
        beat.data = data;
        col_out.push_back(beat);
      end
      if ((rows & own) != 0) keep_beat(kind, data);
    endfunction

    function void keep_beat(logic [2:0] kind, logic [63:0] data);
      sparse_pair pair;
      case (kind)
        KIND_VALUES: begin
          pair = null;
          foreach (pairs[i]) begin
            if (pair == null && pairs[i].waiting_for_beats()) pair = pairs[i];
          end
          if (pair == null) begin
            flag_error();
          end else begin
            for (int i = 0; i < 8; i++) pair.stream.push_back(data[8 * i +: 8]);
            pair.beats_seen++;
          end
        end
        KIND_BITMAP_A: begin
          pair = new(data);
          pairs.push_back(pair);
        end
        KIND_BITMAP_B: begin
          if (pairs.size() == 0 || pairs[$].has_b) begin
            flag_error();
          end else begin
            pair = pairs[$];
            pair.b_map = data;
            pair.has_b = 1;
            pair.wide = wide_mode;
            pair.beats_expected = value_beats(wide_mode, stream_length(pair.a_map, data));
            pair.rounds_expected = value_rounds(wide_mode, stream_length(pair.a_map, data));
          end
        end
        KIND_DENSE: operands.push_back(data);
        KIND_CONFIG: config_write(data);
        default: flag_error();
      endcase
    endfunction

    function void config_write(logic [63:0] data);
      logic [7:0] address;
      address = data[39:32];
      if (data[41:40] != 2'(column)) begin
        flag_error();
        return;
      end
      if (address < 8'h20) begin
        if (address[0]) context_store[address[4:1]][63:32] = data[31:0];
        else context_store[address[4:1]][31:0] = data[31:0];
      end else if (address < 8'h30) begin
        if (int'(address[3:0]) >= RF_ENTRIES) flag_error();
        else regs[address[3:0]] = data[31:0];
      end else if (address == ADDR_II) begin
        interval = data[3:0];
      end else if (address == ADDR_ITER) begin
        iterations = data[15:0];
      end else if (address == ADDR_MODE) begin
        wide_mode = data[0];
      end else if (address == ADDR_ARM) begin
        armed = 1;
      end else begin
        flag_error();
      end
    endfunction

    // LINK INPUT
    function void link_word(int direction, logic [31:0] word);
      link_in[direction].push_back(word);
    endfunction

    // ABORT WITH NO ISSUE IN FLIGHT
    function void stop();
      armed = 0;
      pairs = {};
    endfunction

    // REGISTER FILE ACCESS
    function logic [31:0] read_entry(logic [3:0] entry);
      return int'(entry) < RF_ENTRIES ? regs[entry] : 32'd0;
    endfunction

    function void write_entry(logic [3:0] entry, logic [31:0] value);
      if (int'(entry) < RF_ENTRIES) regs[entry] = value;
    endfunction

    // Every input head that an issue reads must be there, else the tile would wait forever.
    function logic [31:0] head_word(int source);
      if (source == 0) begin
        if (operands.size() == 0) begin
          starved = 1;
          return 32'd0;
        end
        return operands[0][31:0];
      end
      if (link_in[source - 1].size() == 0) begin
        starved = 1;
        return 32'd0;
      end
      return link_in[source - 1][0];
    endfunction

    function logic [31:0] input_word(instr_t instr);
      if (instr.in_src == IN_COL_LOW || instr.in_src == IN_COL_HIGH) begin
        if (operands.size() == 0) begin
          starved = 1;
          return 32'd0;
        end
        return instr.in_src == IN_COL_HIGH ? operands[0][63:32] : operands[0][31:0];
      end
      if (instr.in_src <= IN_NORTH + 3) return head_word(1 + int'(instr.in_src - IN_NORTH));
      return 32'd0;
    endfunction

    // Products of one pair's issues, four matches each
    function void pair_sums(sparse_pair pair, output logic [31:0] sums[$]);
      byte a_matched[$];
      byte b_matched[$];
      logic [31:0] sum;
      int match_total;
      for (int k = 0; k < pair.rounds_expected; k++) begin
        for (int d = 0; d < 4; d++) begin
          if (link_in[d].size() == 0) begin
            starved = 1;
            link_in[d].push_back(32'd0);
          end
          for (int i = 0; i < 4; i++) pair.stream.push_back(link_in[d][0][8 * i +: 8]);
          void'(link_in[d].pop_front());
        end
      end
      if (pair.beats_seen < pair.beats_expected) starved = 1;
      matched_pairs(pair.a_map, pair.b_map, pair.stream, a_matched, b_matched);
      match_total = a_matched.size();
      sums = {};
      for (int issue = 0; issue < sparse_issues(match_total); issue++) begin
        sum = 32'd0;
        for (int lane = 0; lane < 4; lane++) begin
          if (4 * issue + lane < match_total) sum += product(a_matched[4 * issue + lane], b_matched[4 * issue + lane]);
        end
        sums.push_back(sum);
      end
    endfunction

    // JOB
    // Runs one job from its start to its end. Returns 0 when an input that the job reads was never fed, or when a
    // result of the job depends on how its sparse slots split into issues (hazard says which).
    function bit run_job();
      instr_t schedule [$];
      issue_t issues [$];
      issue_t entry;
      instr_t instr;
      sparse_pair pair;
      logic [31:0] sums [$];
      int total;
      int x;
      int r;
      int a;
      logic [31:0] base;
      logic [31:0] accumulated;
      bit alu_write;
      logic [3:0] alu_entry;
      logic [31:0] alu_data;

      armed = 0;
      error = 0;
      starved = 0;
      job_count++;
      issues = {};

      // ISSUE SPLIT CHECK
      schedule = {};
      for (int slot = 0; slot <= int'(interval); slot++) schedule.push_back(context_store[slot]);
      hazard = split_hazard(schedule, int'(iterations));
      if (hazard != "") $display("model: job %0d: %s", job_count, hazard);

      // ISSUE LIST
      for (int iteration = 0; iteration < int'(iterations); iteration++) begin
        for (int slot = 0; slot <= int'(interval); slot++) begin
          instr = context_store[slot];
          entry = '{default: '0};
          entry.instr = instr;
          entry.iteration = iteration;
          if (instr.mac_op == MAC_SPARSE) begin
            if (pairs.size() == 0 || !pairs[0].has_b) begin
              starved = 1;
              pair = new(64'd0);
              pair.has_b = 1;
            end else begin
              pair = pairs.pop_front();
            end
            pair_sums(pair, sums);
            foreach (sums[k]) begin
              entry.first = k == 0;
              entry.retiring = k == sums.size() - 1;
              entry.sparse_sum = sums[k];
              issues.push_back(entry);
            end
          end else begin
            entry.first = 1;
            entry.retiring = 1;
            issues.push_back(entry);
          end
        end
      end
      total = issues.size();
      issue_count = total;

      // PIPELINE ON THE ISSUE COUNTER
      // Step c holds issue c-1 in R, c-2 in X and c-3 in A. Register reads in a step see writes of earlier steps.
      for (int c = 0; c < total + 3; c++) begin
        x = c - 2;
        r = c - 1;
        a = c - 3;

        // X stage
        alu_write = 0;
        if (x >= 0 && x < total) begin
          instr = issues[x].instr;
          issues[x].alu_value = alu_result(instr.alu_op, issues[x].operand_a, issues[x].operand_b);
          // An entry at or above RF_ENTRIES does not exist, so it is neither written nor bypassed.
          alu_write = issues[x].retiring && alu_writes(instr.alu_op) && int'(instr.alu_dst) < RF_ENTRIES;
          alu_entry = instr.alu_dst;
          alu_data = issues[x].alu_value;
        end

        // R stage with the ALU bypass
        if (r >= 0 && r < total) begin
          instr = issues[r].instr;
          issues[r].operand_a = read_entry(instr.alu_a);
          issues[r].operand_b = read_entry(instr.alu_b);
          if (alu_write && alu_entry == instr.alu_a) issues[r].operand_a = alu_data;
          if (alu_write && alu_entry == instr.alu_b) issues[r].operand_b = alu_data;
          issues[r].port2 = read_entry(instr.mac_w);
          if (issues[r].retiring) begin
            if (reads_input_word(instr)) issues[r].input_word = input_word(instr);
            for (int d = 0; d < 4; d++) begin
              if (output_select(instr, d) == OUT_PASS) issues[r].passed[32 * d +: 32] = head_word(1 + opposite(d));
            end
            if (instr.alu_bsel == BSEL_IMM) issues[r].operand_b = sign_extend_imm(instr.imm);
            else if (instr.alu_bsel == BSEL_INPUT) issues[r].operand_b = issues[r].input_word;
            if (instr.take[TAKE_COL]) begin
              if (operands.size() == 0) starved = 1;
              else void'(operands.pop_front());
            end
            for (int d = 0; d < 4; d++) begin
              if (instr.take[take_bit(d)]) begin
                if (link_in[d].size() == 0) starved = 1;
                else void'(link_in[d].pop_front());
              end
            end
          end
        end

        // A stage, read port 3 after this step's earlier writes
        if (a >= 0 && a < total) begin
          instr = issues[a].instr;
          accumulated = 32'd0;
          if (instr.mac_op == MAC_DENSE || instr.mac_op == MAC_SPARSE) begin
            base = (instr.mac_clear && issues[a].iteration == 0 && issues[a].first) ? 32'd0 : read_entry(instr.mac_acc);
            if (instr.mac_op == MAC_DENSE) accumulated = base + dense_sum(issues[a].port2, issues[a].input_word);
            else accumulated = base + issues[a].sparse_sum;
          end
          if (issues[a].retiring && (!instr.out_last || issues[a].iteration == int'(iterations) - 1)) begin
            for (int d = 0; d < 4; d++) begin
              case (output_select(instr, d))
                OUT_ACC: link_out[d].push_back(accumulated);
                OUT_PASS: link_out[d].push_back(issues[a].passed[32 * d +: 32]);
                OUT_RP2: link_out[d].push_back(issues[a].port2);
                default: ;
              endcase
            end
          end
          if ((instr.mac_op == MAC_DENSE || instr.mac_op == MAC_SPARSE) && !(alu_write && alu_entry == instr.mac_acc)) begin
            write_entry(instr.mac_acc, accumulated);
          end
        end

        // write port 0
        if (alu_write) write_entry(alu_entry, alu_data);
      end

      // END OF JOB
      pairs = {};
      return !starved && hazard == "";
    endfunction
  endclass

endpackage
