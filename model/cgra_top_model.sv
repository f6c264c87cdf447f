package cgra_top_model;

  // PACKET KINDS
  localparam int KIND_VALUES = 0;
  localparam int KIND_BITMAP_A = 1;
  localparam int KIND_BITMAP_B = 2;
  localparam int KIND_DENSE = 3;
  localparam int KIND_TILE_CONFIG = 4;
  localparam int KIND_TOP_CONFIG = 5;

  // TOP REGISTERS
  localparam int REG_BASE = 'h00;
  localparam int REG_STRIDE = 'h01;
  localparam int REG_COUNT_INNER = 'h02;
  localparam int REG_COUNT_OUTER = 'h03;
  localparam int REG_PSUM_BASE = 'h10;
  localparam int REG_DESC_ADDR = 'h14;

  // TILE REGISTERS
  localparam int TILE_CTX = 'h00;
  localparam int TILE_RF = 'h20;
  localparam int TILE_II = 'h30;
  localparam int TILE_ITER = 'h31;
  localparam int TILE_MODE = 'h32;
  localparam int TILE_ARM = 'h33;

  // INSTRUCTION FIELDS
  localparam int MAC_NONE = 0;
  localparam int MAC_DENSE = 1;
  localparam int MAC_SPARSE = 2;
  localparam int SRC_LOW = 0;
  localparam int SRC_HIGH = 1;
  localparam int SRC_NONE = 6;
  localparam int TAKE_COLUMN = 1;
  localparam int TAKE_NORTH = 2;
  localparam int OUT_NONE = 0;
  localparam int OUT_RESULT = 1;
  localparam int OUT_PASS = 2;
  localparam int OUT_PORT2 = 3;

  // BEAT CLASSES
  localparam int CLASS_PAD = 0;
  localparam int CLASS_HEADER = 1;
  localparam int CLASS_DESCRIPTOR = 2;
  localparam int CLASS_DENSE = 3;
  localparam int CLASS_CONFIG = 4;
  localparam int CLASS_SPARSE = 5;
  localparam int CLASS_OTHER = 6;

  // SIZES
  localparam int STREAM_DEPTH = 4096;
  localparam int DESC_DEPTH = 64;
  localparam int READ_DEPTH = STREAM_DEPTH + DESC_DEPTH + 1;
  localparam int WORD_DEPTH = 4096;
  localparam int LINE_DEPTH = 1024;

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable in both simulators.
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic void random_seed(input int seed);
    logic [31:0] discard;
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 32'd0)
      random_state = 32'd1;
    for (int i = 0; i < 8; i++)
      discard = random_word();
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] span;
    span = high - low + 1;
    return low + int'(random_word() % span);
  endfunction

  function automatic bit random_chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // FAULTS IN TEST CONSTRUCTION
  int model_faults;
  bit model_quiet;

  // An aborted job is evaluated only for its expected words, so its faults are not reported.
  function automatic void model_fault(input string message);
    if (model_quiet)
      return;
    model_faults = model_faults + 1;
    $display("BENCH FAIL model: %s", message);
  endfunction

  // ENCODERS
  function automatic logic [63:0] header(input int kind, input int rows, input int beats);
    logic [63:0] word;
    word = 64'd0;
    word[2:0] = kind[2:0];
    word[6:3] = rows[3:0];
    word[31:16] = beats[15:0];
    return word;
  endfunction

  function automatic logic [63:0] top_write(input int address, input logic [31:0] value);
    return {24'd0, address[7:0], value};
  endfunction

  function automatic logic [63:0] tile_write(input int address, input int column, input logic [31:0] value);
    return {22'd0, column[1:0], address[7:0], value};
  endfunction

  function automatic logic [63:0] instruction(input int mac_op, input int mac_clear, input int mac_acc,
                                             input int mac_w, input int in_src, input int take,
                                             input int out_south, input int out_last);
    logic [63:0] word;
    word = 64'd0;
    word[27:26] = mac_op[1:0];
    word[28] = mac_clear[0];
    word[32:29] = mac_acc[3:0];
    word[36:33] = mac_w[3:0];
    word[39:37] = in_src[2:0];
    word[44:40] = take[4:0];
    word[50:49] = out_south[1:0];
    word[53] = out_last[0];
    return word;
  endfunction

  function automatic int popcount(input logic [63:0] bits);
    return $countones(bits);
  endfunction

  // Loops over bitmap positions use a variable bound, so the simulator does not unroll them.
  int positions;

  // SCRATCHPAD IMAGE
  logic [63:0] memory [0:65535];
  int memory_owner [0:65535];
  int job_number;

  // TOP REGISTERS
  logic [15:0] reg_base [0:3];
  logic [15:0] reg_stride [0:3];
  logic [15:0] reg_inner [0:3];
  logic [15:0] reg_outer [0:3];
  logic [15:0] reg_psum_base [0:3];
  logic [15:0] reg_desc_addr;

  // TILE STATE
  // Tile index is 4 * row + column. Each tile keeps its registers, context and link buffers from job to job.
  cgra_tile_model::tile_ref tiles [0:15];
  bit tile_ran [0:15];
  int tile_pairs [0:15];                // complete bitmap pairs delivered in this job
  int tile_errors [0:15];

  // JOB UNDER CONSTRUCTION
  logic [63:0] desc_payload [0:DESC_DEPTH-1];
  int desc_length;
  logic [63:0] stream_beat [0:3][0:STREAM_DEPTH-1];
  int stream_class [0:3][0:STREAM_DEPTH-1];
  int stream_rows [0:3][0:STREAM_DEPTH-1];
  int stream_length [0:3];
  int open_header [0:3];

  // JOB EXPECTATIONS
  int expected_reads [0:3];
  logic [15:0] expected_address [0:3][0:READ_DEPTH-1];
  int expected_class [0:3][0:READ_DEPTH-1];
  int expected_rows [0:3][0:READ_DEPTH-1];
  int descriptor_reads;
  int expected_words [0:3];
  logic [31:0] expected_word [0:3][0:WORD_DEPTH-1];
  int expected_lines [0:3];
  logic [15:0] expected_line_address [0:3][0:LINE_DEPTH-1];
  logic [127:0] expected_line [0:3][0:LINE_DEPTH-1];
  bit expect_error;
  int error_stream;
  int error_read;
  int dense_beats;

  // RESET
  function automatic void clear_core_state();
    for (int k = 0; k < 4; k++) begin
      reg_base[k] = 16'd0;
      reg_stride[k] = 16'd0;
      reg_inner[k] = 16'd0;
      reg_outer[k] = 16'd0;
      reg_psum_base[k] = 16'd0;
    end
    reg_desc_addr = 16'd0;
    for (int t = 0; t < 16; t++) begin
      if (tiles[t] == null)
        tiles[t] = new(t / 4, t % 4);
      else
        tiles[t].reset();
    end
  endfunction

  function automatic void reset_all(input int seed);
    model_faults = 0;
    model_quiet = 1'b0;
    positions = 64;
    job_number = 0;
    random_seed(seed);
    for (int a = 0; a < 65536; a++) begin
      memory[a] = 64'd0;
      memory_owner[a] = -1;
    end
    clear_core_state();
  endfunction

  // PACKET BUILDING
  function automatic void job_begin();
    job_number = job_number + 1;
    desc_length = 0;
    for (int k = 0; k < 4; k++) begin
      stream_length[k] = 0;
      open_header[k] = -1;
    end
  endfunction

  function automatic void desc_write(input int address, input logic [31:0] value);
    if (desc_length >= DESC_DEPTH) begin
      model_fault("descriptor too long");
      return;
    end
    desc_payload[desc_length] = top_write(address, value);
    desc_length = desc_length + 1;
  endfunction

  function automatic void raw_beat(input int k, input logic [63:0] data, input int beat_class, input int rows);
    if (stream_length[k] >= STREAM_DEPTH) begin
      model_fault("stream too long");
      return;
    end
    stream_beat[k][stream_length[k]] = data;
    stream_class[k][stream_length[k]] = beat_class;
    stream_rows[k][stream_length[k]] = rows;
    stream_length[k] = stream_length[k] + 1;
  endfunction

  function automatic void packet_end(input int k);
    open_header[k] = -1;
  endfunction

  function automatic void packet_begin(input int k, input int kind, input int rows);
    packet_end(k);
    open_header[k] = stream_length[k];
    raw_beat(k, header(kind, rows, 0), CLASS_HEADER, rows);
  endfunction

  function automatic void packet_beat(input int k, input logic [63:0] data, input int beat_class);
    int h;
    h = open_header[k];
    if (h < 0) begin
      model_fault("payload beat with no open packet");
      return;
    end
    raw_beat(k, data, beat_class, int'(stream_beat[k][h][6:3]));
    stream_beat[k][h][31:16] = stream_beat[k][h][31:16] + 16'd1;
    if (stream_beat[k][h][31:16] == 16'hffff)
      packet_end(k);
  endfunction

  // Opens a packet only when the kind or rows differ from the open one.
  function automatic void packet_ensure(input int k, input int kind, input int rows);
    int h;
    h = open_header[k];
    if (h < 0 || int'(stream_beat[k][h][2:0]) != kind || int'(stream_beat[k][h][6:3]) != rows)
      packet_begin(k, kind, rows);
  endfunction

  function automatic void config_write(input int k, input int rows, input int address, input logic [31:0] value);
    packet_ensure(k, KIND_TILE_CONFIG, rows);
    packet_beat(k, tile_write(address, k, value), CLASS_CONFIG);
  endfunction

  function automatic void program_slot(input int k, input int rows, input int slot, input logic [63:0] word);
    config_write(k, rows, TILE_CTX + 2 * slot, word[31:0]);
    config_write(k, rows, TILE_CTX + 2 * slot + 1, word[63:32]);
  endfunction

  function automatic void dense_beat(input int k, input int rows, input logic [63:0] data);
    packet_ensure(k, KIND_DENSE, rows);
    packet_beat(k, data, CLASS_DENSE);
  endfunction

  // Bitmap A, bitmap B and the merged value stream, column only.
  function automatic void sparse_pair(input int k, input int rows, input logic [63:0] bitmap_a,
                                      input logic [63:0] bitmap_b, input logic [511:0] values_a,
                                      input logic [511:0] values_b);
    logic [1023:0] merged;
    int length;
    int index_a;
    int index_b;
    int beats;
    merged = '0;
    length = 0;
    index_a = 0;
    index_b = 0;
    for (int p = 0; p < positions; p++) begin
      if (bitmap_a[p]) begin
        merged[8*length +: 8] = values_a[8*index_a +: 8];
        index_a = index_a + 1;
        length = length + 1;
      end
      if (bitmap_b[p]) begin
        merged[8*length +: 8] = values_b[8*index_b +: 8];
        index_b = index_b + 1;
        length = length + 1;
      end
    end
    beats = (length + 7) / 8;
    if (beats < 2)
      beats = 2;
    packet_begin(k, KIND_BITMAP_A, rows);
    packet_beat(k, bitmap_a, CLASS_SPARSE);
    packet_begin(k, KIND_BITMAP_B, rows);
    packet_beat(k, bitmap_b, CLASS_SPARSE);
    packet_begin(k, KIND_VALUES, rows);
    for (int b = 0; b < beats; b++)
      packet_beat(k, merged[64*b +: 64], CLASS_SPARSE);
    packet_end(k);
  endfunction

  // Writes BASE, STRIDE and both counts of stream k for its current length.
  function automatic void stream_registers(input int k, input int base, input int stride, input int inner);
    int count;
    int outer;
    packet_end(k);
    count = inner;
    outer = 0;
    if (stream_length[k] == 0)
      count = 0;
    else
      outer = (stream_length[k] + inner - 1) / inner;
    desc_write(REG_BASE + 4 * k, base);
    desc_write(REG_STRIDE + 4 * k, stride);
    desc_write(REG_COUNT_INNER + 4 * k, count);
    desc_write(REG_COUNT_OUTER + 4 * k, outer);
  endfunction

  // TOP REGISTER WRITE
  function automatic bit apply_top_write(input logic [63:0] beat);
    int address;
    logic [15:0] value;
    address = int'(beat[39:32]);
    value = beat[15:0];
    if (address < 'h10) begin
      case (address % 4)
        0: reg_base[address / 4] = value;
        1: reg_stride[address / 4] = value;
        2: reg_inner[address / 4] = value;
        default: reg_outer[address / 4] = value;
      endcase
      return 1'b1;
    end
    if (address < 'h14) begin
      reg_psum_base[address - 'h10] = value;
      return 1'b1;
    end
    if (address == 'h14) begin
      reg_desc_addr = value;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // PLACEMENT
  function automatic void place(input int address, input logic [63:0] data);
    if (memory_owner[address] == job_number)
      model_fault($sformatf("job %0d places two beats at %h", job_number, address));
    memory[address] = data;
    memory_owner[address] = job_number;
  endfunction

  // COLUMN DELIVERY
  // Each tile model takes its kept beats in column order and counts its own errors.
  function automatic void deliver_beat(input int k, input int kind, input int rows, input logic [63:0] beat);
    int t;
    int errors;
    for (int r = 0; r < 4; r++) begin
      if (rows[r]) begin
        t = 4 * r + k;
        if (kind == KIND_TILE_CONFIG && tiles[t].armed)
          model_fault($sformatf("configuration of tile %0d after ARM is not modelled", t));
        if (kind == KIND_DENSE && !tiles[t].armed)
          model_fault($sformatf("operand beat for unarmed tile %0d", t));
        errors = tiles[t].error_count;
        tiles[t].keep_beat(3'(kind), beat);
        if (kind == KIND_BITMAP_B && tiles[t].error_count == errors)
          tile_pairs[t] = tile_pairs[t] + 1;
      end
    end
  endfunction

  // Walks stream k as the ingress would and stops at the first bad header.
  function automatic void deliver_stream(input int k, input int total, input int read_offset);
    int index;
    int kind;
    int rows;
    int beats;
    logic [63:0] beat;
    index = 0;
    while (index < total) begin
      beat = stream_beat[k][index];
      kind = int'(beat[2:0]);
      rows = int'(beat[6:3]);
      beats = int'(beat[31:16]);
      if (kind >= KIND_TOP_CONFIG) begin
        expect_error = 1'b1;
        if (error_stream < 0) begin
          error_stream = k;
          error_read = read_offset + index;
        end
        return;
      end
      if (index + beats >= total) begin
        model_fault($sformatf("stream %0d ends inside a packet", k));
        return;
      end
      for (int b = 1; b <= beats; b++)
        deliver_beat(k, kind, rows, stream_beat[k][index + b]);
      index = index + 1 + beats;
    end
  endfunction

  // TILE EVALUATION
  // Link d of a tile faces north, east, south and west for d = 0 to 3, and output d of one tile feeds input d ^ 2
  // of its neighbour.
  function automatic int neighbour(input int t, input int direction);
    case (direction)
      0: return (t / 4 < 3) ? t + 4 : -1;
      1: return (t % 4 < 3) ? t + 1 : -1;
      2: return (t / 4 > 0) ? t - 4 : -1;
      default: return (t % 4 > 0) ? t - 1 : -1;
    endcase
  endfunction

  function automatic bit sends(input int t, input int direction);
    logic [63:0] word;
    for (int slot = 0; slot <= int'(tiles[t].interval); slot++) begin
      word = tiles[t].context_store[slot];
      if (word[45 + 2 * direction +: 2] != 2'd0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Sparse issues of a job, one for each pair
  function automatic int sparse_slots(input int t);
    logic [63:0] word;
    int count;
    count = 0;
    for (int slot = 0; slot <= int'(tiles[t].interval); slot++) begin
      word = tiles[t].context_store[slot];
      if (word[27:26] == 2'(MAC_SPARSE))
        count = count + 1;
    end
    return count * int'(tiles[t].iterations);
  endfunction

  // A tile runs once every tile that sends to it has run, so its link inputs are complete. The words it sends
  // go to its neighbours, and those of the bottom row's south output to the writer.
  function automatic void run_tile(input int t);
    int target;
    logic [31:0] word;
    if (tile_pairs[t] != sparse_slots(t))
      model_fault($sformatf("tile %0d gets %0d bitmap pairs for %0d sparse issues", t, tile_pairs[t], sparse_slots(t)));
    if (!tiles[t].run_job())
      model_fault($sformatf("tile %0d waits for an input that never comes", t));
    tile_ran[t] = 1'b1;
    if (tiles[t].operands.size() != 0)
      model_fault($sformatf("tile %0d leaves %0d operand beats", t, tiles[t].operands.size()));
    tiles[t].operands = {};
    for (int d = 0; d < 4; d++) begin
      target = neighbour(t, d);
      if (target < 0 && d == 2) begin
        for (int i = 0; i < tiles[t].link_out[d].size(); i++) begin
          expected_word[t][expected_words[t]] = tiles[t].link_out[d][i];
          expected_words[t] = expected_words[t] + 1;
        end
      end else if (target >= 0 && tiles[t].link_out[d].size() > 0) begin
        if (!tiles[target].armed && !tile_ran[target])
          model_fault($sformatf("tile %0d sends to idle tile %0d", t, target));
        foreach (tiles[t].link_out[d][i]) begin
          word = tiles[t].link_out[d][i];
          tiles[target].link_word(d ^ 2, word);
        end
      end
      tiles[t].link_out[d] = {};
    end
  endfunction

  function automatic void run_tiles();
    bit ready;
    bit progress;
    int source;
    progress = 1'b1;
    while (progress) begin
      progress = 1'b0;
      for (int t = 0; t < 16; t++) begin
        if (tiles[t].armed) begin
          ready = 1'b1;
          for (int d = 0; d < 4; d++) begin
            source = neighbour(t, d);
            if (source >= 0 && tiles[source].armed && sends(source, d ^ 2))
              ready = 1'b0;
          end
          if (ready) begin
            run_tile(t);
            progress = 1'b1;
          end
        end
      end
    end
    for (int t = 0; t < 16; t++) begin
      if (tiles[t].armed)
        model_fault($sformatf("tile %0d sits in a loop of links", t));
      for (int d = 0; d < 4; d++)
        if (tiles[t].link_in[d].size() != 0)
          model_fault($sformatf("tile %0d leaves %0d words on link input %0d", t, tiles[t].link_in[d].size(), d));
    end
  endfunction

  // An aborted job stops every tile. The error tests send no link words, so the link queues are emptied too.
  function automatic void stop_tiles();
    for (int t = 0; t < 16; t++) begin
      tiles[t].stop();
      tiles[t].operands = {};
      for (int d = 0; d < 4; d++) begin
        tiles[t].link_in[d] = {};
        tiles[t].link_out[d] = {};
      end
    end
  endfunction

  // JOB PLACEMENT, DELIVERY AND EXPECTED LINES
  function automatic void job_finish();
    int fetch;
    int total;
    int reads;
    int address;
    bit registers_good;
    logic [127:0] line;
    for (int k = 0; k < 4; k++)
      packet_end(k);
    expect_error = 1'b0;
    error_stream = -1;
    error_read = -1;
    dense_beats = 0;

    // descriptor
    fetch = reg_desc_addr;
    place(fetch, header(KIND_TOP_CONFIG, 0, desc_length));
    expected_address[0][0] = fetch[15:0];
    expected_class[0][0] = CLASS_DESCRIPTOR;
    expected_rows[0][0] = 0;
    for (int i = 0; i < desc_length; i++) begin
      address = (fetch + 1 + i) % 65536;
      place(address, desc_payload[i]);
      expected_address[0][1 + i] = address[15:0];
      expected_class[0][1 + i] = CLASS_DESCRIPTOR;
      expected_rows[0][1 + i] = 0;
    end
    descriptor_reads = desc_length + 1;
    registers_good = 1'b1;
    for (int i = 0; i < desc_length && registers_good; i++)
      registers_good = apply_top_write(desc_payload[i]);
    for (int k = 0; k < 4; k++) begin
      expected_reads[k] = (k == 0) ? descriptor_reads : 0;
      expected_words[k] = 0;
      expected_lines[k] = 0;
    end
    if (!registers_good) begin
      stop_tiles();
      expect_error = 1'b1;
      error_stream = 0;
      error_read = descriptor_reads - 1;
      return;
    end

    // streams
    for (int t2 = 0; t2 < 16; t2++) begin
      tile_pairs[t2] = 0;
      tile_ran[t2] = 1'b0;
      tile_errors[t2] = tiles[t2].error_count;
    end
    for (int k = 0; k < 4; k++) begin
      total = int'(reg_inner[k]) * int'(reg_outer[k]);
      if (total < stream_length[k] || total > STREAM_DEPTH) begin
        model_fault($sformatf("stream %0d holds %0d beats in a count of %0d", k, stream_length[k], total));
        return;
      end
      for (int n = stream_length[k]; n < total; n++) begin
        stream_beat[k][n] = 64'd0;
        stream_class[k][n] = CLASS_PAD;
        stream_rows[k][n] = 0;
      end
      reads = expected_reads[k];
      for (int n = 0; n < total; n++) begin
        address = (int'(reg_base[k]) + (n / int'(reg_inner[k])) * int'(reg_stride[k]) + n % int'(reg_inner[k])) % 65536;
        place(address, stream_beat[k][n]);
        expected_address[k][reads + n] = address[15:0];
        expected_class[k][reads + n] = stream_class[k][n];
        expected_rows[k][reads + n] = stream_rows[k][n];
        if (stream_class[k][n] == CLASS_DENSE)
          dense_beats = dense_beats + 1;
      end
      expected_reads[k] = reads + total;
      deliver_stream(k, total, reads);
    end

    for (int t2 = 0; t2 < 16; t2++)
      if (tiles[t2].error_count != tile_errors[t2])
        expect_error = 1'b1;

    // tiles
    model_quiet = expect_error;
    run_tiles();
    if (expect_error)
      stop_tiles();
    model_quiet = 1'b0;

    // lines
    for (int k = 0; k < 4; k++) begin
      expected_lines[k] = (expected_words[k] + 3) / 4;
      for (int i = 0; i < expected_lines[k]; i++) begin
        line = '0;
        for (int w = 0; w < 4; w++)
          if (4 * i + w < expected_words[k])
            line[32*w +: 32] = expected_word[k][4 * i + w];
        expected_line[k][i] = line;
        expected_line_address[k][i] = reg_psum_base[k] + i[15:0];
      end
    end
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 4; j++)
        if (j != k && expected_lines[k] > 0 && expected_lines[j] > 0
            && ((reg_psum_base[j] - reg_psum_base[k]) & 16'hffff) < expected_lines[k])
          model_fault($sformatf("output regions of columns %0d and %0d overlap", k, j));
  endfunction

endpackage
