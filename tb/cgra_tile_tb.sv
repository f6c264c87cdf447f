`timescale 1ns/1ps

module cgra_tile_tb;
  import cgra_tile_model::*;

  // CLOCK AND RESET
  real period_ns;
  logic clk;
  logic rst_n;
  int reset_left;                 // reset cycles still to drive
  int reset_edges;                // consecutive edges with rst_n low
  int min_reset_cycles;

  // STRAPS, CONTROL AND STATUS
  logic [1:0] tile_row;
  logic [1:0] tile_col;
  logic ctrl_start;
  logic ctrl_stop;
  logic stat_busy;
  logic stat_error;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // LINKS, INDEXED NORTH EAST SOUTH WEST
  logic [31:0] in_data [4];
  logic in_valid [4];
  logic in_ready [4];
  logic [31:0] out_data [4];
  logic out_valid [4];
  logic out_ready [4];

  // COLUMN BUS
  logic col_in_valid;
  logic [2:0] col_in_kind;
  logic [3:0] col_in_rows;
  logic [63:0] col_in_data;
  logic col_in_ready;
  logic col_out_valid;
  logic [2:0] col_out_kind;
  logic [3:0] col_out_rows;
  logic [63:0] col_out_data;
  logic col_out_ready;

  cgra_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_row(tile_row),
    .tile_col(tile_col),
    .north_in(in_data[NORTH]),
    .north_in_valid(in_valid[NORTH]),
    .north_in_ready(in_ready[NORTH]),
    .east_in(in_data[EAST]),
    .east_in_valid(in_valid[EAST]),
    .east_in_ready(in_ready[EAST]),
    .south_in(in_data[SOUTH]),
    .south_in_valid(in_valid[SOUTH]),
    .south_in_ready(in_ready[SOUTH]),
    .west_in(in_data[WEST]),
    .west_in_valid(in_valid[WEST]),
    .west_in_ready(in_ready[WEST]),
    .north_out(out_data[NORTH]),
    .north_out_valid(out_valid[NORTH]),
    .north_out_ready(out_ready[NORTH]),
    .east_out(out_data[EAST]),
    .east_out_valid(out_valid[EAST]),
    .east_out_ready(out_ready[EAST]),
    .south_out(out_data[SOUTH]),
    .south_out_valid(out_valid[SOUTH]),
    .south_out_ready(out_ready[SOUTH]),
    .west_out(out_data[WEST]),
    .west_out_valid(out_valid[WEST]),
    .west_out_ready(out_ready[WEST]),
    .col_in_valid(col_in_valid),
    .col_in_kind(col_in_kind),
    .col_in_rows(col_in_rows),
    .col_in_data(col_in_data),
    .col_in_ready(col_in_ready),
    .col_out_valid(col_out_valid),
    .col_out_kind(col_out_kind),
    .col_out_rows(col_out_rows),
    .col_out_data(col_out_data),
    .col_out_ready(col_out_ready),
    .ctrl_start(ctrl_start),
    .ctrl_stop(ctrl_stop),
    .stat_busy(stat_busy),
    .stat_error(stat_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  tile_ref model;
  string test_name;
  int seed;
  longint cycle;
  longint watchdog_cycles;
  bit random_drive;               // every input random and nothing checked, until the next reset ends
  bit check_reset_ready;
  bit start_level;
  int stop_left;

  column_beat_t col_queue [$];
  logic [31:0] link_queue [4][$];
  int col_rate;
  int link_rate [4];
  int out_rate [4];
  int col_out_rate;

  // RECORDS
  longint bitmap_b_cycles [$];
  longint value_cycles [$];
  longint link_in_cycles [4][$];
  longint out_rise_cycles [4][$];
  longint out_word_cycles [4][$];
  int col_in_count;
  int link_in_count [4];
  int link_out_count [4];
  int col_out_count;
  int resets_seen;
  bit out_held [4];
  logic [31:0] out_held_data [4];
  bit out_was_valid [4];
  bit col_held;
  column_beat_t col_held_beat;
  string direction_name [4];

  function automatic void fail(string message);
    $display("BENCH FAIL test=%s seed=%0d cycle=%0d: %s", test_name, seed, cycle, message);
    $error("%s", message);
  endfunction

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DRIVERS AND MONITORS
  always @(posedge clk) begin
    bit next_rst;
    bit free;
    column_beat_t beat;
    logic [31:0] expected;

    cycle++;
    if (cycle > watchdog_cycles) fail("watchdog expired");

    // reset sequence
    next_rst = reset_left == 0;
    if (reset_left > 0) reset_left--;
    if (rst_n && reset_edges > 0) begin
      if (col_out_valid) fail("col_out_valid high in the first cycle after reset");
      for (int d = 0; d < 4; d++) begin
        if (out_valid[d]) fail($sformatf("%s_out_valid high in the first cycle after reset", direction_name[d]));
      end
      if (stat_busy || stat_error) fail("status not clear in the first cycle after reset");
      resets_seen++;
    end
    reset_edges = rst_n ? 0 : reset_edges + 1;

    // nothing offered in reset, and in the reset runs nothing accepted
    if (reset_edges >= 2) begin
      if (col_out_valid) fail("col_out_valid high in reset");
      for (int d = 0; d < 4; d++) begin
        if (out_valid[d]) fail($sformatf("%s_out_valid high in reset", direction_name[d]));
      end
      if (check_reset_ready) begin
        if (col_in_ready) fail("col_in_ready high in reset");
        for (int d = 0; d < 4; d++) begin
          if (in_ready[d]) fail($sformatf("%s_in_ready high in reset", direction_name[d]));
        end
      end
    end
    if (reset_edges >= 4 && (stat_busy || stat_error)) fail("status not cleared in reset");

    // column input handshake
    if (rst_n && !random_drive && col_in_valid && col_in_ready) begin
      col_in_count++;
      if (col_queue.size() == 0) begin
        fail("column handshake with nothing offered");
      end else begin
        beat = col_queue.pop_front();
        if (beat.kind == KIND_BITMAP_B && beat.rows[tile_row]) bitmap_b_cycles.push_back(cycle);
        if (beat.kind == KIND_VALUES && beat.rows[tile_row]) value_cycles.push_back(cycle);
      end
    end

    // link input handshakes
    for (int d = 0; d < 4; d++) begin
      if (rst_n && !random_drive && in_valid[d] && in_ready[d]) begin
        link_in_count[d]++;
        link_in_cycles[d].push_back(cycle);
        if (link_queue[d].size() == 0) fail($sformatf("%s_in handshake with nothing offered", direction_name[d]));
        else void'(link_queue[d].pop_front());
      end
    end

    // link output monitors
    for (int d = 0; d < 4; d++) begin
      if (rst_n && !random_drive) begin
        if (out_held[d] && (!out_valid[d] || out_data[d] !== out_held_data[d])) begin
          fail($sformatf("%s_out dropped valid or changed data before its transfer", direction_name[d]));
        end
        if (out_valid[d] && !out_was_valid[d]) out_rise_cycles[d].push_back(cycle);
        if (out_valid[d] && out_ready[d]) begin
          link_out_count[d]++;
          out_word_cycles[d].push_back(cycle);
          if (model.link_out[d].size() == 0) begin
            fail($sformatf("%s_out gave %h with no word expected (repeated or extra word)", direction_name[d], out_data[d]));
          end else begin
            expected = model.link_out[d].pop_front();
            if (out_data[d] !== expected) begin
              fail($sformatf("%s_out word %0d is %h, expected %h", direction_name[d], link_out_count[d] - 1, out_data[d], expected));
            end
          end
        end
      end
      out_held[d] = rst_n && out_valid[d] && !out_ready[d];
      out_held_data[d] = out_data[d];
      out_was_valid[d] = rst_n && out_valid[d];
    end

    // column output monitor
    if (rst_n && !random_drive) begin
      if (col_held && (!col_out_valid || {col_out_kind, col_out_rows, col_out_data} !== col_held_beat)) begin
        fail("col_out dropped valid or changed data before its transfer");
      end
      if (col_out_valid && col_out_ready) begin
        col_out_count++;
        if (model.col_out.size() == 0) begin
          fail($sformatf("col_out gave kind %0d rows %b data %h with no beat expected", col_out_kind, col_out_rows, col_out_data));
        end else begin
          beat = model.col_out.pop_front();
          if ({col_out_kind, col_out_rows, col_out_data} !== beat) begin
            fail($sformatf("col_out beat %0d is kind %0d rows %b data %h, expected kind %0d rows %b data %h", col_out_count - 1,
                           col_out_kind, col_out_rows, col_out_data, beat.kind, beat.rows, beat.data));
          end
        end
      end
    end
    col_held = rst_n && col_out_valid && !col_out_ready;
    col_held_beat = {col_out_kind, col_out_rows, col_out_data};

    // reset starts or ends at this edge
    if (!next_rst && rst_n) begin
      col_queue = {};
      for (int d = 0; d < 4; d++) link_queue[d] = {};
      model.reset();
    end
    if (next_rst && !rst_n) random_drive = 0;

    // column input drive
    free = !(col_in_valid && !col_in_ready) || !rst_n;
    if (!next_rst || random_drive) begin
      col_in_valid <= 1'($urandom_range(1));
      col_in_kind <= 3'($urandom);
      col_in_rows <= 4'($urandom);
      col_in_data <= {$urandom, $urandom};
    end else if (free) begin
      if (col_queue.size() > 0 && $urandom_range(99) < col_rate) begin
        col_in_valid <= 1'b1;
        {col_in_kind, col_in_rows, col_in_data} <= col_queue[0];
      end else begin
        col_in_valid <= 1'b0;
        col_in_kind <= 3'($urandom);
        col_in_rows <= 4'($urandom);
        col_in_data <= {$urandom, $urandom};
      end
    end

    // link input drive
    for (int d = 0; d < 4; d++) begin
      free = !(in_valid[d] && !in_ready[d]) || !rst_n;
      if (!next_rst || random_drive) begin
        in_valid[d] <= 1'($urandom_range(1));
        in_data[d] <= $urandom;
      end else if (free) begin
        if (link_queue[d].size() > 0 && $urandom_range(99) < link_rate[d]) begin
          in_valid[d] <= 1'b1;
          in_data[d] <= link_queue[d][0];
        end else begin
          in_valid[d] <= 1'b0;
          in_data[d] <= $urandom;
        end
      end
    end

    // output readies and control
    for (int d = 0; d < 4; d++) out_ready[d] <= random_drive ? 1'($urandom_range(1)) : ($urandom_range(99) < out_rate[d]);
    col_out_ready <= random_drive ? 1'($urandom_range(1)) : ($urandom_range(99) < col_out_rate);
    ctrl_start <= random_drive ? 1'($urandom_range(1)) : start_level;
    ctrl_stop <= random_drive ? ($urandom_range(7) == 0) : (stop_left > 0);
    if (stop_left > 0) stop_left--;
    rst_n <= next_rst;
  end

  // STIMULUS HELPERS
  function automatic logic [3:0] own_rows();
    return 4'd1 << tile_row;
  endfunction

  function automatic logic [31:0] random_word(); /* verilator no_inline_task */
    case ($urandom_range(7))
      0: return 32'h8080_8080;
      1: return 32'h7F7F_7F7F;
      2: return 32'($urandom_range(15));
      3: return 32'hFFFF_FFFF - 32'($urandom_range(3));
      default: return $urandom;
    endcase
  endfunction

  function automatic byte random_value(); /* verilator no_inline_task */
    case ($urandom_range(9))
      0: return -8'sd128;
      1: return 8'sd127;
      2: return -8'sd1;
      default: return byte'($urandom_range(1, 255));
    endcase
  endfunction

  task automatic stage_col(logic [2:0] kind, logic [3:0] rows, logic [63:0] data);
    stage.col(kind, rows, data);
  endtask

  task automatic stage_link(int direction, logic [31:0] word);
    stage.link(direction, word);
  endtask

  task automatic release_col(int count);
    for (int i = 0; i < count && stage.beats.size() > 0; i++) col_queue.push_back(stage.beats.pop_front());
  endtask

  task automatic release_words(int count);
    for (int d = 0; d < 4; d++) begin
      for (int i = 0; i < count && stage.words[d].size() > 0; i++) link_queue[d].push_back(stage.words[d].pop_front());
    end
  endtask

  task automatic release_all();
    while (stage.beats.size() > 0) col_queue.push_back(stage.beats.pop_front());
    for (int d = 0; d < 4; d++) begin
      while (stage.words[d].size() > 0) link_queue[d].push_back(stage.words[d].pop_front());
    end
  endtask

  task automatic stage_write(logic [7:0] address, logic [31:0] value);
    stage.write(address, value);
  endtask

  task automatic stage_program(instr_t schedule [$], int iterations, bit wide);
    stage.slots(schedule, iterations, wide);
  endtask

  task automatic stage_arm();
    stage.arm();
  endtask

  task automatic stage_registers(logic [31:0] values [RF_ENTRIES]);
    stage.registers(values);
  endtask

  task automatic stage_random_registers();
    stage.random_registers();
  endtask

  task automatic set_straps(int row, int column);
    tile_row = 2'(row);
    tile_col = 2'(column);
    model.row = row;
    model.column = column;
    stage.own = 4'd1 << row;
    stage.column = 2'(column);
  endtask

  task automatic expect_job();
    bit covered;
    covered = model.run_job();
    if (model.hazard != "") fail($sformatf("%s (bench fault)", model.hazard));
    else if (!covered) fail("stimulus does not cover the job (bench fault)");
  endtask

  task automatic set_rates(int low, int high);
    col_rate = $urandom_range(low, high);
    col_out_rate = $urandom_range(low, high);
    for (int d = 0; d < 4; d++) begin
      link_rate[d] = $urandom_range(low, high);
      out_rate[d] = $urandom_range(low, high);
    end
  endtask

  function automatic bit expectations_empty();
    if (model.col_out.size() != 0) return 0;
    for (int d = 0; d < 4; d++) begin
      if (model.link_out[d].size() != 0) return 0;
    end
    return 1;
  endfunction

  function automatic bit queues_empty();
    if (col_queue.size() != 0) return 0;
    for (int d = 0; d < 4; d++) begin
      if (link_queue[d].size() != 0) return 0;
    end
    return 1;
  endfunction

  function automatic string pending_state();
    return $sformatf("column beats left %0d, link words left %0d/%0d/%0d/%0d, words expected %0d/%0d/%0d/%0d, col_out expected %0d, busy %0b",
                     col_queue.size(), link_queue[0].size(), link_queue[1].size(), link_queue[2].size(), link_queue[3].size(),
                     model.link_out[0].size(), model.link_out[1].size(), model.link_out[2].size(), model.link_out[3].size(),
                     model.col_out.size(), stat_busy);
  endfunction

  // Starts the staged job, either with ctrl_start already high or after the tile shows it is armed.
  task automatic start_job(bit start_first);
    int after_arm;
    longint limit;
    after_arm = stage.beats.size() - stage.arm_position - 1;
    if (start_first) begin
      start_level = 1;
      release_all();
      return;
    end
    start_level = 0;
    repeat (2) @(posedge clk);
    release_all();
    limit = cycle + 2000;
    while (col_queue.size() > after_arm) begin
      @(posedge clk);
      if (cycle > limit) fail($sformatf("ARM write not accepted: %s", pending_state()));
    end
    repeat (6) @(posedge clk);
    if (!stat_busy) fail("stat_busy low while the tile is armed");
    start_level = 1;
  endtask

  task automatic wait_done(int timeout);
    int quiet;
    longint limit;
    quiet = 0;
    limit = cycle + timeout;
    while (quiet < 8) begin
      @(posedge clk);
      if (expectations_empty() && queues_empty() && !stat_busy) quiet++;
      else quiet = 0;
      if (cycle > limit) fail($sformatf("job did not finish: %s", pending_state()));
    end
    if ($urandom_range(1)) start_level = 0;
    if (stat_error !== model.error) fail($sformatf("stat_error is %0b, expected %0b", stat_error, model.error));
  endtask

  // Jobs run in one engine process, so that the code that starts a job and waits for its end is built once
  // and not copied into every test.
  int job_requests;
  int jobs_done;
  bit job_start_first;
  int job_timeout;

  initial begin
    job_requests = 0;
    jobs_done = 0;
    forever begin
      wait (job_requests > jobs_done);
      start_job(job_start_first);
      wait_done(job_timeout);
      jobs_done++;
    end
  end

  task automatic launch(bit start_first, int timeout);
    job_start_first = start_first;
    job_timeout = timeout;
    job_requests++;
    wait (jobs_done == job_requests);
  endtask

  task automatic wait_idle(int cycles);
    longint limit;
    limit = cycle + 4000;
    while (!queues_empty()) begin
      @(posedge clk);
      if (cycle > limit) fail($sformatf("inputs not accepted: %s", pending_state()));
    end
    repeat (cycles) @(posedge clk);
  endtask

  task automatic check_error(bit expected, string what);
    if (stat_error !== expected) fail($sformatf("%s: stat_error is %0b, expected %0b", what, stat_error, expected));
    if (model.error !== expected) fail($sformatf("%s: model error is %0b, expected %0b (bench fault)", what, model.error, expected));
  endtask

  task automatic do_reset(int cycles);
    start_level = 0;
    reset_left = cycles;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
  endtask

  // PROGRAMS
  typedef struct {
    int reg_limit;
    bit allow_col;
    logic [3:0] link_reads;
    logic [3:0] outputs;
    int alu_pct;
    int dense_pct;
    int sparse_pct;
    bit allow_last;
  } style_t;

  function automatic instr_t random_instr(style_t style); /* verilator no_inline_task */
    instr_t instr;
    int choice;
    int pick;
    logic [2:0] sources [$];
    logic [1:0] select;
    instr = '0;
    sources = {};
    if (style.allow_col) begin
      sources.push_back(IN_COL_LOW);
      sources.push_back(IN_COL_HIGH);
    end
    for (int d = 0; d < 4; d++) begin
      if (style.link_reads[d]) sources.push_back(link_source(d));
    end

    // alu
    if ($urandom_range(99) < style.alu_pct) instr.alu_op = 4'($urandom_range(1, 11));
    else instr.alu_op = ($urandom_range(1)) ? ALU_NONE : 4'($urandom_range(12, 15));
    instr.alu_dst = 4'($urandom_range(style.reg_limit - 1));
    instr.alu_a = 4'($urandom_range(style.reg_limit - 1));
    instr.alu_b = 4'($urandom_range(style.reg_limit - 1));
    instr.alu_bsel = 2'($urandom_range(3));
    if (instr.alu_bsel == BSEL_INPUT && sources.size() == 0) instr.alu_bsel = BSEL_IMM;
    instr.imm = 8'($urandom);

    // mac
    choice = $urandom_range(99);
    if (choice < style.sparse_pct) instr.mac_op = MAC_SPARSE;
    else if (choice < style.sparse_pct + style.dense_pct && sources.size() > 0) instr.mac_op = MAC_DENSE;
    else instr.mac_op = ($urandom_range(3) == 0) ? 2'd3 : MAC_NONE;
    instr.mac_clear = 1'($urandom_range(1));
    instr.mac_acc = 4'($urandom_range(style.reg_limit - 1));
    instr.mac_w = 4'($urandom_range(style.reg_limit - 1));

    // inputs
    if (reads_input_word(instr)) begin
      pick = $urandom_range(sources.size() - 1);
      instr.in_src = sources[pick];
    end else begin
      instr.in_src = 3'($urandom);
    end
    if (style.allow_col && $urandom_range(99) < 30) instr.take[TAKE_COL] = 1'b1;
    for (int d = 0; d < 4; d++) begin
      if (style.link_reads[d] && $urandom_range(99) < 30) instr.take[take_bit(d)] = 1'b1;
    end

    // outputs
    instr.out_last = style.allow_last && $urandom_range(99) < 20;
    for (int d = 0; d < 4; d++) begin
      select = style.outputs[d] ? 2'($urandom_range(3)) : OUT_NONE;
      if (select == OUT_PASS && (!style.link_reads[opposite(d)] || instr.out_last)) select = OUT_RP2;
      instr = set_output(instr, d, select);
      if (select == OUT_ACC && instr.mac_op == 2'd3) instr.mac_op = MAC_NONE;
    end
    return instr;
  endfunction

  // The last reader of every input in a schedule consumes it, so a job leaves no word half used.
  function automatic void close_reads(ref instr_t schedule [$]); /* verilator no_inline_task */
    int last;
    for (int source = 0; source < 5; source++) begin
      last = -1;
      foreach (schedule[slot]) begin
        if (reads_source(schedule[slot], source)) last = slot;
      end
      if (last >= 0) schedule[last].take[source] = 1'b1;
    end
  endfunction

  function automatic int takes(instr_t schedule [$], int source); /* verilator no_inline_task */
    int count;
    count = 0;
    foreach (schedule[slot]) count += int'(schedule[slot].take[source]);
    return count;
  endfunction

  function automatic int sparse_slots(instr_t schedule [$]); /* verilator no_inline_task */
    int count;
    count = 0;
    foreach (schedule[slot]) count += int'(schedule[slot].mac_op == MAC_SPARSE);
    return count;
  endfunction

  // SPARSE PAIRS
  localparam int PAIR_FULL = 0;
  localparam int PAIR_DISJOINT = 1;
  localparam int PAIR_HALF = 2;
  localparam int PAIR_SPREAD = 3;
  localparam int PAIR_ALT_HIGH = 4;
  localparam int PAIR_ALT_LOW = 5;
  localparam int PAIR_FULL_16 = 6;
  localparam int PAIR_MANY = 7;
  localparam int PAIR_FEW = 8;
  localparam int PAIR_ANY = 9;

  function automatic logic [63:0] random_map(); /* verilator no_inline_task */
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] random_positions(int count, logic [63:0] excluded); /* verilator no_inline_task */
    logic [63:0] map;
    int position;
    map = 64'd0;
    while (count > 0) begin
      position = $urandom_range(63);
      if (!map[position] && !excluded[position]) begin
        map[position] = 1'b1;
        count--;
      end
    end
    return map;
  endfunction

  function automatic void make_maps(int category, output logic [63:0] a_map, output logic [63:0] b_map); /* verilator no_inline_task */
    logic [63:0] match_map;
    logic [63:0] extra;
    int count;
    int extra_a;
    int extra_b;
    if (category == PAIR_ANY) category = $urandom_range(PAIR_FULL, PAIR_FEW);
    case (category)
      PAIR_FULL: begin
        a_map = '1;
        b_map = '1;
      end
      PAIR_DISJOINT: begin
        a_map = random_map();
        b_map = ~a_map & ($urandom_range(1) ? '1 : random_map());
      end
      PAIR_HALF: begin
        a_map = random_map();
        b_map = random_map();
      end
      PAIR_SPREAD: begin
        count = 2 + $urandom_range(6);
        match_map = 64'd0;
        for (int k = 0; k < count; k++) match_map[(k * 63) / (count - 1)] = 1'b1;
        extra = random_map() & ~match_map;
        a_map = match_map | (extra & random_map());
        b_map = match_map | (extra & ~a_map & random_map());
      end
      PAIR_ALT_HIGH: begin
        a_map = '1;
        b_map = 64'hFFFF_0000_0000_0000;
      end
      PAIR_ALT_LOW: begin
        a_map = '1;
        b_map = 64'h0000_0000_0000_FFFF;
      end
      PAIR_FULL_16: begin
        a_map = '1;
        b_map = random_positions(16, 64'd0);
      end
      PAIR_MANY: begin
        match_map = random_positions($urandom_range(17, 64), 64'd0);
        extra = random_map() & ~match_map;
        a_map = match_map | (extra & random_map());
        b_map = match_map | (extra & ~a_map);
      end
      default: begin
        count = $urandom_range(4);
        match_map = random_positions(count, 64'd0);
        extra_a = $urandom_range(16 - 2 * count);
        extra_b = $urandom_range(16 - 2 * count - extra_a);
        a_map = match_map | random_positions(extra_a, match_map);
        b_map = match_map | random_positions(extra_b, a_map);
      end
    endcase
  endfunction

  // STAGED STIMULUS
  // The inputs of the next job go to the model at once and to the drivers on release. The steps sit in a class
  // because the simulator copies module tasks into every caller, which made the bench slow to build.
  class stager;
    tile_ref model;
    logic [3:0] own;
    logic [1:0] column;
    column_beat_t beats [$];
    logic [31:0] words [4][$];
    int arm_position;

    function new(tile_ref model);
      this.model = model;
    endfunction

    function void col(logic [2:0] kind, logic [3:0] rows, logic [63:0] data);
      column_beat_t beat;
      beat.kind = kind;
      beat.rows = rows;
      beat.data = data;
      model.column_beat(kind, rows, data);
      beats.push_back(beat);
    endfunction

    function void link(int direction, logic [31:0] word);
      model.link_word(direction, word);
      words[direction].push_back(word);
    endfunction

    function void write(logic [7:0] address, logic [31:0] value);
      col(KIND_CONFIG, own, config_data(address, column, value));
    endfunction

    function void slots(instr_t schedule [$], int iterations, bit wide);
      foreach (schedule[slot]) begin
        write(ADDR_CTX + 8'(2 * slot), schedule[slot][31:0]);
        write(ADDR_CTX + 8'(2 * slot + 1), schedule[slot][63:32]);
      end
      write(ADDR_II, 32'(schedule.size() - 1));
      write(ADDR_ITER, 32'(iterations));
      write(ADDR_MODE, 32'(wide));
    endfunction

    function void arm();
      arm_position = beats.size();
      write(ADDR_ARM, $urandom);
    endfunction

    function void registers(logic [31:0] values [RF_ENTRIES]);
      for (int i = 0; i < RF_ENTRIES; i++) write(ADDR_RF + 8'(i), values[i]);
    endfunction

    function void random_registers();
      for (int i = 0; i < RF_ENTRIES; i++) write(ADDR_RF + 8'(i), random_word());
    endfunction

    // Random values of a pair, as its merged stream, its column beats and its link rounds
    function void pair_values(logic [63:0] a_map, logic [63:0] b_map, bit wide, output byte stream [$],
                              output logic [63:0] value_beats [$], output logic [127:0] rounds [$]);
      byte a_values [$];
      byte b_values [$];
      for (int i = 0; i < popcount64(a_map); i++) a_values.push_back(random_value());
      for (int i = 0; i < popcount64(b_map); i++) b_values.push_back(random_value());
      merge_values(a_map, b_map, a_values, b_values, stream);
      pack_values(wide, stream, value_beats, rounds);
    endfunction

    function void round(logic [127:0] words);
      for (int d = 0; d < 4; d++) link(d, words[32 * d +: 32]);
    endfunction

    function void pair(logic [63:0] a_map, logic [63:0] b_map, bit wide, logic [3:0] rows);
      byte stream [$];
      logic [63:0] value_beats [$];
      logic [127:0] rounds [$];
      pair_values(a_map, b_map, wide, stream, value_beats, rounds);
      col(KIND_BITMAP_A, rows, a_map);
      col(KIND_BITMAP_B, rows, b_map);
      foreach (value_beats[k]) col(KIND_VALUES, rows, value_beats[k]);
      foreach (rounds[k]) round(rounds[k]);
    endfunction

    // A schedule, its ARM write and every input that it consumes
    function void job(instr_t schedule [$], int iterations, bit wide, int pair_category);
      logic [63:0] a_map;
      logic [63:0] b_map;
      slots(schedule, iterations, wide);
      arm();
      for (int k = 0; k < takes(schedule, 0) * iterations; k++) col(KIND_DENSE, own, {random_word(), random_word()});
      for (int d = 0; d < 4; d++) begin
        for (int k = 0; k < takes(schedule, 1 + d) * iterations; k++) link(d, random_word());
      end
      for (int k = 0; k < sparse_slots(schedule) * iterations; k++) begin
        make_maps(pair_category, a_map, b_map);
        pair(a_map, b_map, wide, own);
      end
    endfunction

    // Every register-file entry out through read port 2
    function void dump();
      instr_t schedule [$];
      instr_t instr;
      int direction;
      direction = $urandom_range(3);
      for (int i = 0; i < RF_ENTRIES; i++) begin
        instr = '0;
        instr.mac_w = 4'(i);
        schedule.push_back(set_output(instr, direction, OUT_RP2));
      end
      job(schedule, 1, 0, PAIR_ANY);
    endfunction
  endclass

  stager stage;

  task automatic stage_pair(logic [63:0] a_map, logic [63:0] b_map, bit wide, logic [3:0] rows);
    stage.pair(a_map, b_map, wide, rows);
  endtask

  // JOBS
  task automatic run_program(instr_t schedule [$], int iterations, bit wide, int pair_category, int timeout = 20000);
    stage.job(schedule, iterations, wide, pair_category);
    expect_job();
    launch(1'($urandom_range(1)), timeout);
  endtask

  task automatic dump_registers();
    stage.dump();
    expect_job();
    launch(1'($urandom_range(1)), 20000);
  endtask

  task automatic random_jobs(int count, style_t style, int max_slots, int max_iterations, bit wide, int pair_category,
                             int rate_low, int rate_high);
    instr_t schedule [$];
    int slots;
    int iterations;
    for (int job = 0; job < count; job++) begin
      schedule = {};
      slots = $urandom_range(1, max_slots);
      for (int slot = 0; slot < slots; slot++) schedule.push_back(random_instr(style));
      close_reads(schedule);
      set_rates(rate_low, rate_high);
      if ($urandom_range(2) == 0) stage_random_registers();
      iterations = $urandom_range(1, max_iterations);

      // A schedule whose result depends on the sparse issue split is drawn again.
      while (split_hazard(schedule, iterations) != "") begin
        schedule = {};
        for (int slot = 0; slot < slots; slot++) schedule.push_back(random_instr(style));
        close_reads(schedule);
      end
      run_program(schedule, iterations, wide, pair_category);
      if ($urandom_range(2) == 0) dump_registers();
    end
  endtask

  function automatic style_t default_style();
    style_t style;
    style.reg_limit = RF_ENTRIES;
    style.allow_col = 1;
    style.link_reads = 4'hF;
    style.outputs = 4'hF;
    style.alu_pct = 70;
    style.dense_pct = 50;
    style.sparse_pct = 0;
    style.allow_last = 1;
    return style;
  endfunction

  task automatic expect_words(int direction, logic [31:0] words [$], string what);
    if (model.link_out[direction].size() != words.size()) begin
      fail($sformatf("%s: model gives %0d words on %s, hand count %0d", what, model.link_out[direction].size(),
                     direction_name[direction], words.size()));
    end
    foreach (words[i]) begin
      if (model.link_out[direction][i] !== words[i]) begin
        fail($sformatf("%s: model word %0d on %s is %h, hand value %h", what, i, direction_name[direction],
                       model.link_out[direction][i], words[i]));
      end
    end
  endtask

  // Register values after the job that expect_job ran, before dump_registers reads them from the tile
  task automatic expect_registers(logic [31:0] values [RF_ENTRIES], string what);
    foreach (values[i]) begin
      if (model.regs[i] !== values[i]) fail($sformatf("%s: model entry %0d is %h, hand value %h", what, i, model.regs[i], values[i]));
    end
  endtask

  // TEST: REGISTER-FILE PORT TIMING
  task automatic test_rf_timing();
    logic [31:0] init [RF_ENTRIES];
    instr_t schedule [$];
    instr_t instr;
    logic [31:0] words [$];
    logic [31:0] held [$];
    int out_before;
    style_t style;

    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) set_rates(100, 100);
      else set_rates(30, 80);

      // ALU bypass, read port 2 and read port 3 after ALU and accumulate writes
      foreach (init[i]) init[i] = 32'h1000 + 32'(i);
      init[0] = 32'h0101_0101;
      init[1] = 100;
      init[2] = 7;
      init[4] = 32'hAAAA;
      init[6] = 50;
      stage_registers(init);
      schedule = {};
      instr = '0;
      instr.alu_op = ALU_ADD;
      instr.alu_dst = 1;
      instr.alu_a = 2;
      instr.alu_bsel = BSEL_IMM;
      instr.imm = 8'd5;
      schedule.push_back(instr);
      instr = '0;
      instr.alu_op = ALU_ADD;
      instr.alu_dst = 3;
      instr.alu_a = 1;
      instr.alu_b = 1;
      instr.mac_w = 1;
      schedule.push_back(set_output(instr, NORTH, OUT_RP2));
      instr = '0;
      instr.alu_op = ALU_MOVE;
      instr.alu_dst = 4;
      instr.alu_b = 3;
      instr.mac_w = 1;
      schedule.push_back(set_output(instr, NORTH, OUT_RP2));
      instr = '0;
      instr.alu_op = ALU_MOVE;
      instr.alu_dst = 5;
      instr.alu_bsel = BSEL_IMM;
      instr.imm = 8'hFD;
      instr.mac_op = MAC_DENSE;
      instr.mac_acc = 5;
      instr.mac_w = 0;
      instr.in_src = IN_COL_LOW;
      schedule.push_back(set_output(instr, EAST, OUT_ACC));
      instr = '0;
      instr.mac_op = MAC_DENSE;
      instr.mac_acc = 6;
      instr.mac_w = 0;
      instr.in_src = IN_COL_LOW;
      schedule.push_back(set_output(instr, EAST, OUT_ACC));
      instr.alu_op = ALU_ADD;
      instr.alu_dst = 7;
      instr.alu_a = 6;
      instr.alu_bsel = BSEL_IMM;
      instr.imm = 8'd0;
      schedule.push_back(set_output(instr, EAST, OUT_ACC));
      instr = '0;
      instr.alu_op = ALU_ADD;
      instr.alu_dst = 2;
      instr.alu_a = 6;
      instr.alu_bsel = BSEL_IMM;
      instr.mac_w = 6;
      schedule.push_back(set_output(instr, NORTH, OUT_RP2));
      instr.alu_dst = 1;
      instr.take[TAKE_COL] = 1'b1;
      schedule.push_back(set_output(instr, NORTH, OUT_RP2));
      stage_program(schedule, 1, 0);
      stage_arm();
      stage_col(KIND_DENSE, own_rows(), 64'h0403_0201_0403_0201);
      expect_job();
      words = '{32'd100, 32'd12, 32'd50, 32'd60};
      expect_words(NORTH, words, "bypass and port 2 latency");
      words = '{32'd7, 32'd60, 32'd70};
      expect_words(EAST, words, "port 3 after ALU and accumulate");

      // Port 0 reads of the accumulate in entry 6 at k = 1, 2 and 3 land in entries 7, 2 and 1.
      init = '{32'h0101_0101, 32'd60, 32'd50, 32'd24, 32'd24, 32'd7, 32'd70, 32'd50};
      expect_registers(init, "bypass and accumulate latency");
      launch(1'(pass), 4000);
      dump_registers();

      // both write ports on one entry
      foreach (init[i]) init[i] = random_word();
      init[7] = 32'h0101_0101;
      init[3] = 32'd1000;
      stage_registers(init);
      schedule = {};
      instr = '0;
      instr.mac_op = MAC_DENSE;
      instr.mac_acc = 3;
      instr.mac_w = 7;
      instr.in_src = IN_COL_LOW;
      schedule.push_back(set_output(instr, SOUTH, OUT_ACC));
      instr = '0;
      instr.alu_op = ALU_MOVE;
      instr.alu_dst = 3;
      instr.alu_bsel = BSEL_IMM;
      instr.imm = 8'd77;
      schedule.push_back(instr);
      instr = '0;
      instr.mac_w = 3;
      schedule.push_back(set_output(instr, SOUTH, OUT_RP2));
      instr.take[TAKE_COL] = 1'b1;
      schedule.push_back(set_output(instr, SOUTH, OUT_RP2));
      stage_program(schedule, 2, 0);
      stage_arm();
      stage_col(KIND_DENSE, own_rows(), 64'h0403_0201_0403_0201);
      stage_col(KIND_DENSE, own_rows(), 64'h0403_0201_0403_0201);
      expect_job();
      words = '{32'd1010, 32'd1000, 32'd77, 32'd87, 32'd77, 32'd77};
      expect_words(SOUTH, words, "ALU port wins");
      launch(1'(pass), 4000);
      dump_registers();

      // both write ports on one entry, with the accumulate held back by a wait
      // Slot 1 waits for its west word while slot 0 is in A, so the accumulate of slot 0 is written one issue
      // late. The words are released by hand, one per iteration, after slot 0's sum is out.
      foreach (init[i]) init[i] = random_word();
      init[7] = 32'h0101_0101;
      init[3] = 32'd1000;
      stage_registers(init);
      schedule = {};
      instr = '0;
      instr.mac_op = MAC_DENSE;
      instr.mac_acc = 3;
      instr.mac_w = 7;
      instr.in_src = IN_COL_LOW;
      schedule.push_back(set_output(instr, SOUTH, OUT_ACC));
      instr = '0;
      instr.alu_op = ALU_MOVE;
      instr.alu_dst = 3;
      instr.alu_bsel = BSEL_INPUT;
      instr.in_src = link_source(WEST);
      instr.take[take_bit(WEST)] = 1'b1;
      schedule.push_back(instr);
      instr = '0;
      instr.mac_w = 3;
      schedule.push_back(set_output(instr, SOUTH, OUT_RP2));
      instr.take[TAKE_COL] = 1'b1;
      schedule.push_back(set_output(instr, SOUTH, OUT_RP2));
      stage_program(schedule, 2, 0);
      stage_arm();
      stage_col(KIND_DENSE, own_rows(), 64'h0403_0201_0403_0201);
      stage_col(KIND_DENSE, own_rows(), 64'h0403_0201_0403_0201);
      held = {random_word(), random_word()};
      foreach (held[k]) stage_link(WEST, held[k]);
      expect_job();
      words = '{32'd1010, 32'd1000, held[0], held[0] + 32'd10, held[0], held[1]};
      expect_words(SOUTH, words, "ALU port wins over a held accumulate");
      stage.words[WEST] = {};
      out_before = link_out_count[SOUTH];
      start_job(1'(pass));
      foreach (held[k]) begin
        while (link_out_count[SOUTH] < out_before + 3 * k + 1) @(posedge clk);
        repeat ($urandom_range(2, 6)) @(posedge clk);
        link_queue[WEST].push_back(held[k]);
      end
      wait_done(4000);
      dump_registers();

      // one-slot accumulate loop from both halves of the column operand
      schedule = {};
      instr = '0;
      instr.mac_op = MAC_DENSE;
      instr.mac_clear = 1'b1;
      instr.mac_acc = 5;
      instr.mac_w = 7;
      instr.in_src = IN_COL_HIGH;
      instr.take[TAKE_COL] = 1'b1;
      schedule.push_back(set_output(instr, WEST, OUT_ACC));
      stage_program(schedule, 4, 0);
      stage_arm();
      for (int k = 0; k < 4; k++) stage_col(KIND_DENSE, own_rows(), 64'h0101_0101_FFFF_FFFF);
      expect_job();
      words = '{32'd4, 32'd8, 32'd12, 32'd16};
      expect_words(WEST, words, "accumulate loop");
      launch(1'(pass), 4000);
    end

    // entries above the register file, by configuration
    set_rates(30, 100);
    foreach (init[i]) init[i] = 32'h2000_0000 + 32'h0101 * 32'(i + 1);
    init[0] = 32'h0101_0101;
    stage_registers(init);
    stage_write(ADDR_RF + 8'(RF_ENTRIES), 32'hDEAD_0008);
    stage_write(ADDR_RF + 8'h0F, 32'hDEAD_000F);
    release_all();
    wait_idle(10);
    check_error(1, "register write above the register file");

    // and by instructions, which read zero there and write nothing
    schedule = {};
    instr = '0;
    instr.alu_op = ALU_MOVE;
    instr.alu_dst = 4'(RF_ENTRIES);
    instr.alu_bsel = BSEL_IMM;
    instr.imm = 8'h55;
    schedule.push_back(instr);
    instr = '0;
    instr.alu_op = ALU_ADD;
    instr.alu_dst = 1;
    instr.alu_a = 4'(RF_ENTRIES);
    instr.alu_bsel = BSEL_IMM;
    instr.imm = 8'd3;
    instr.mac_w = 4'(RF_ENTRIES);
    schedule.push_back(set_output(instr, NORTH, OUT_RP2));
    instr = '0;
    instr.alu_op = ALU_ADD;
    instr.alu_dst = 2;
    instr.alu_a = 4'hF;
    instr.alu_b = 4'(RF_ENTRIES);
    instr.mac_w = 4'(RF_ENTRIES);
    schedule.push_back(set_output(instr, NORTH, OUT_RP2));
    instr = '0;
    instr.alu_op = ALU_MOVE;
    instr.alu_dst = 4'hF;
    instr.alu_bsel = BSEL_IMM;
    instr.imm = 8'h66;
    instr.mac_op = MAC_DENSE;
    instr.mac_acc = 4'(RF_ENTRIES + 1);
    instr.mac_w = 0;
    instr.in_src = IN_COL_LOW;
    schedule.push_back(set_output(instr, EAST, OUT_ACC));
    instr.alu_op = ALU_NONE;
    instr.take[TAKE_COL] = 1'b1;
    schedule.push_back(set_output(instr, EAST, OUT_ACC));
    instr = '0;
    instr.mac_w = 1;
    schedule.push_back(set_output(instr, WEST, OUT_RP2));
    instr.mac_w = 4'(RF_ENTRIES + 1);
    schedule.push_back(set_output(instr, SOUTH, OUT_RP2));
    instr.mac_w = 4'hF;
    schedule.push_back(set_output(instr, SOUTH, OUT_RP2));
    stage_program(schedule, 2, 0);
    stage_arm();
    stage_col(KIND_DENSE, own_rows(), 64'h0403_0201_0403_0201);
    stage_col(KIND_DENSE, own_rows(), 64'h0403_0201_0403_0201);
    expect_job();
    words = '{32'd0, 32'd0, 32'd0, 32'd0};
    expect_words(NORTH, words, "port 2 and bypass above the register file");
    words = '{32'd10, 32'd10, 32'd10, 32'd10};
    expect_words(EAST, words, "accumulate above the register file");
    words = '{32'd0, 32'd0, 32'd0, 32'd0};
    expect_words(SOUTH, words, "writes above the register file");
    words = '{32'd3, 32'd3};
    expect_words(WEST, words, "port 0 bypass above the register file");
    init[1] = 32'd3;
    init[2] = 32'd0;
    expect_registers(init, "instructions above the register file");
    launch(1, 4000);
    dump_registers();

    // random hazards on four entries
    style = default_style();
    style.reg_limit = 4;
    style.alu_pct = 90;
    random_jobs(14, style, 4, 6, 0, PAIR_ANY, 30, 100);
    dump_registers();
  endtask

  // TEST: ALU OPERATIONS
  task automatic test_alu();
    style_t style;
    instr_t schedule [$];
    instr_t instr;
    logic [31:0] init [RF_ENTRIES];
    logic [3:0] results [3];

    // every operation on edge operands
    // Results rotate over the three entries that hold no operand, and each slot sends out through port 2 the
    // result of the slot two before it, so every result is seen on a link as well as in the final dump.
    results = '{4'd6, 4'd7, 4'd0};
    for (int op = 0; op < 16; op++) begin
      foreach (init[i]) init[i] = random_word();
      init[1] = 32'h8000_0000;
      init[2] = 32'h7FFF_FFFF;
      init[3] = 32'd31;
      init[4] = 32'hFFFF_FFFF;
      init[5] = 32'd32;
      stage_registers(init);
      schedule = {};
      for (int a = 1; a <= 4; a++) begin
        instr = '0;
        instr.alu_op = 4'(op);
        instr.alu_dst = results[(a - 1) % 3];
        instr.alu_a = 4'(a);
        instr.alu_b = 4'(1 + (a % 5));
        instr.mac_w = results[a % 3];
        schedule.push_back(set_output(instr, 1 + a % 3, OUT_RP2));
      end
      instr = '0;
      instr.alu_op = 4'(op);
      instr.alu_dst = results[1];
      instr.alu_a = 1;
      instr.alu_bsel = BSEL_IMM;
      instr.imm = 8'h81;
      instr.mac_w = results[2];
      schedule.push_back(set_output(instr, NORTH, OUT_RP2));
      instr.alu_dst = results[2];
      instr.alu_a = results[1];
      instr.alu_bsel = BSEL_INPUT;
      instr.in_src = link_source(WEST);
      instr.take[take_bit(WEST)] = 1'b1;
      instr.mac_w = results[0];
      schedule.push_back(set_output(instr, NORTH, OUT_RP2));
      set_rates(40, 100);
      run_program(schedule, 2, 0, PAIR_ANY);
      dump_registers();
    end

    style = default_style();
    style.alu_pct = 95;
    style.dense_pct = 30;
    random_jobs(24, style, 16, 4, 0, PAIR_ANY, 20, 100);
    dump_registers();
  endtask

  // TEST: DENSE LOOP
  task automatic test_dense();
    instr_t schedule [$];
    instr_t instr;
    style_t style;
    longint span;

    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) set_rates(100, 100);
      else set_rates(25, 90);

      // column operand, two issues a beat
      stage_random_registers();
      schedule = {};
      instr = '0;
      instr.mac_op = MAC_DENSE;
      instr.mac_clear = 1'b1;
      instr.mac_acc = 0;
      instr.mac_w = 1;
      instr.in_src = IN_COL_LOW;
      schedule.push_back(instr);
      instr.mac_w = 2;
      instr.in_src = IN_COL_HIGH;
      instr.take[TAKE_COL] = 1'b1;
      schedule.push_back(set_output(instr, SOUTH, OUT_ACC));
      out_word_cycles[SOUTH] = {};
      run_program(schedule, 64, 0, PAIR_ANY);
      span = out_word_cycles[SOUTH][$] - out_word_cycles[SOUTH][0];
      $display("dense column loop: 64 sums in %0d cycles after the first", span);
      if (pass == 0 && span > 2 * 63 + 2) fail($sformatf("column-fed dense loop took %0d cycles for 63 sums at full rate", span));

      // link operand passed east, sum every cycle
      stage_random_registers();
      schedule = {};
      instr = '0;
      instr.mac_op = MAC_DENSE;
      instr.mac_clear = 1'b1;
      instr.mac_acc = 3;
      instr.mac_w = 4;
      instr.in_src = link_source(WEST);
      instr.take[take_bit(WEST)] = 1'b1;
      instr = set_output(instr, EAST, OUT_PASS);
      schedule.push_back(set_output(instr, SOUTH, OUT_ACC));
      out_word_cycles[SOUTH] = {};
      run_program(schedule, 200, 0, PAIR_ANY);
      span = out_word_cycles[SOUTH][$] - out_word_cycles[SOUTH][0];
      $display("dense link loop: 200 sums in %0d cycles after the first", span);
      if (pass == 0 && span > 199 + 2) fail($sformatf("link-fed dense loop took %0d cycles for 199 sums at full rate", span));

      // partial sums in from the north, out to the south
      stage_random_registers();
      schedule = {};
      instr = '0;
      instr.mac_op = MAC_DENSE;
      instr.mac_clear = 1'b1;
      instr.mac_acc = 5;
      instr.mac_w = 6;
      instr.in_src = link_source(WEST);
      instr.alu_op = ALU_ADD;
      instr.alu_dst = 7;
      instr.alu_a = 7;
      instr.alu_bsel = BSEL_INPUT;
      instr = set_output(instr, EAST, OUT_PASS);
      instr = set_output(instr, SOUTH, OUT_PASS);
      instr.take[take_bit(WEST)] = 1'b1;
      instr.take[take_bit(NORTH)] = 1'b1;
      schedule.push_back(set_output(instr, WEST, OUT_ACC));
      run_program(schedule, 120, 0, PAIR_ANY);
      dump_registers();
    end

    style = default_style();
    style.dense_pct = 85;
    style.alu_pct = 40;
    random_jobs(16, style, 6, 24, 0, PAIR_ANY, 30, 100);
  endtask

  // TEST: CONFIGURATION RIGHT BEHIND ARM
  // The job is armed with ctrl_start already high and the column at one beat a cycle, so the write behind the ARM
  // beat reaches the tile in the cycle in which the job starts. It must wait for the job's end and act on the next
  // job. Variant 0 is a new program in slot 0, then a register-file entry, II, and ITER.
  task automatic test_arm_config();
    instr_t first;
    instr_t second;
    instr_t other;
    logic [31:0] value;
    logic [31:0] later;
    logic [31:0] words [$];
    string what;
    int only;

    // +arm_variant=N runs one variant alone
    if (!$value$plusargs("arm_variant=%d", only)) only = -1;
    for (int variant = 0; variant < 4; variant++) begin
      if (only >= 0 && variant != only) continue;
      set_rates(100, 100);
      value = (variant == 0) ? 32'h175c_0d73 : random_word();
      later = ~value;
      first = '0;
      first.mac_w = 4;
      first = set_output(first, SOUTH, OUT_RP2);
      second = '0;
      second.mac_w = 4;
      second = set_output(second, NORTH, OUT_RP2);
      other = '0;
      other.mac_w = 5;
      other = set_output(other, EAST, OUT_RP2);

      // job armed with the first program
      stage_write(ADDR_MODE, 32'd0);
      stage_write(ADDR_RF + 8'd5, later);
      stage_write(ADDR_CTX + 8'd2, other[31:0]);
      stage_write(ADDR_CTX + 8'd3, other[63:32]);
      stage_write(ADDR_RF + 8'd4, value);
      stage_write(ADDR_CTX + 8'd0, first[31:0]);
      stage_write(ADDR_CTX + 8'd1, first[63:32]);
      stage_write(ADDR_II, 32'd0);
      stage_write(ADDR_ITER, 32'd1);
      stage_arm();
      expect_job();
      what = $sformatf("write behind ARM, variant %0d, armed job", variant);
      words = {value};
      expect_words(SOUTH, words, what);
      words = {};
      for (int d = 0; d < 4; d++) if (d != SOUTH) expect_words(d, words, what);

      // writes right behind ARM, for the next job
      case (variant)
        0: begin
          stage_write(ADDR_CTX + 8'd1, second[63:32]);
          stage_write(ADDR_CTX + 8'd0, second[31:0]);
        end
        1: stage_write(ADDR_RF + 8'd4, later);
        2: stage_write(ADDR_II, 32'd1);
        default: stage_write(ADDR_ITER, 32'd3);
      endcase
      start_level = 1;
      launch(1, 2000);

      // the next job runs with the writes
      stage_arm();
      expect_job();
      what = $sformatf("write behind ARM, variant %0d, next job", variant);
      case (variant)
        0: begin
          words = {value};
          expect_words(NORTH, words, what);
        end
        1: begin
          words = {later};
          expect_words(SOUTH, words, what);
        end
        2: begin
          words = {value};
          expect_words(SOUTH, words, what);
          words = {later};
          expect_words(EAST, words, what);
        end
        default: begin
          words = {value, value, value};
          expect_words(SOUTH, words, what);
        end
      endcase
      launch(1'($urandom_range(1)), 2000);
      check_error(0, what);
    end
  endtask

  // TEST: LINK BACK-PRESSURE AND PASS-THROUGH
  task automatic test_links();
    instr_t schedule [$];
    instr_t next_schedule [$];
    instr_t instr;
    style_t style;
    int in_before [4];
    int out_before [4];
    int passed_before;
    logic [3:0] higher;

    higher = 4'hF << (tile_row + 1);

    // every input passed to its opposite output, with column beats passing north
    for (int pass = 0; pass < 3; pass++) begin
      set_rates(15, 100);
      schedule = {};
      instr = '0;
      for (int d = 0; d < 4; d++) begin
        instr = set_output(instr, d, OUT_PASS);
        instr.take[take_bit(d)] = 1'b1;
      end
      schedule.push_back(instr);
      for (int d = 0; d < 4; d++) begin
        in_before[d] = link_in_count[d];
        out_before[d] = link_out_count[d];
      end
      stage_program(schedule, 300, 0);
      stage_arm();
      for (int k = 0; k < 300; k++) begin
        for (int d = 0; d < 4; d++) stage_link(d, $urandom);
        if (higher != 0 && $urandom_range(2) == 0) begin
          stage_col(3'($urandom_range(KIND_VALUES, KIND_CONFIG)), (higher & 4'($urandom)) | (4'd2 << tile_row), {$urandom, $urandom});
        end
      end
      expect_job();
      launch(1'($urandom_range(1)), 20000);
      for (int d = 0; d < 4; d++) begin
        assert (link_in_count[d] - in_before[d] == 300 && link_out_count[opposite(d)] - out_before[opposite(d)] == 300)
        else fail($sformatf("%s: %0d words in, %0d words out of %s", direction_name[d], link_in_count[d] - in_before[d],
                            link_out_count[opposite(d)] - out_before[opposite(d)], direction_name[opposite(d)]));
      end
    end

    // pass without take repeats the head word
    set_rates(20, 100);
    schedule = {};
    instr = '0;
    instr = set_output(instr, NORTH, OUT_PASS);
    instr = set_output(instr, WEST, OUT_PASS);
    schedule.push_back(instr);
    instr.take[take_bit(SOUTH)] = 1'b1;
    instr = set_output(instr, EAST, OUT_PASS);
    instr.take[take_bit(WEST)] = 1'b1;
    instr.take[take_bit(EAST)] = 1'b1;
    schedule.push_back(instr);
    run_program(schedule, 80, 0, PAIR_ANY);

    // configuration held in the receive buffer while a job runs
    set_rates(40, 100);
    schedule = {};
    instr = '0;
    instr = set_output(instr, EAST, OUT_PASS);
    instr.take[take_bit(WEST)] = 1'b1;
    instr.mac_w = 2;
    schedule.push_back(set_output(instr, NORTH, OUT_RP2));
    stage_program(schedule, 100, 0);
    stage_arm();
    for (int k = 0; k < 100; k++) stage_link(WEST, $urandom);
    expect_job();
    out_before[EAST] = link_out_count[EAST];
    start_job(1);
    while (link_out_count[EAST] < 10 + out_before[EAST]) @(posedge clk);
    start_level = 1;
    next_schedule = {};
    instr = '0;
    instr = set_output(instr, SOUTH, OUT_PASS);
    instr.take[take_bit(NORTH)] = 1'b1;
    instr.mac_w = 3;
    next_schedule.push_back(set_output(instr, WEST, OUT_RP2));
    stage_write(ADDR_RF + 8'd2, 32'hC0DE_0002);
    stage_col(KIND_VALUES, higher, {$urandom, $urandom});
    stage_write(ADDR_RF + 8'd3, 32'hC0DE_0003);
    stage_program(next_schedule, 60, 0);
    stage_arm();
    for (int k = 0; k < 60; k++) stage_link(NORTH, $urandom);
    expect_job();
    passed_before = col_out_count;
    release_all();

    // A beat behind a held write waits with it, because beats of a column stay in order.
    while (link_out_count[EAST] < 90 + out_before[EAST]) @(posedge clk);
    if (col_out_count != passed_before || col_out_valid) fail("a beat behind a held configuration write passed north while the job ran");
    if (col_in_ready) fail("column input ready while a configuration write and the beat behind it are held");
    wait_done(20000);
    if (col_out_count != passed_before + 1) fail($sformatf("%0d beats passed north after the job, expected 1", col_out_count - passed_before));

    // random pass-through schedules
    style = default_style();
    style.dense_pct = 20;
    style.alu_pct = 20;
    random_jobs(12, style, 5, 40, 0, PAIR_ANY, 10, 100);
  endtask

  // TEST: COLUMN BROADCAST MASKS FROM EVERY ROW
  task automatic test_broadcast();
    logic [3:0] masks [6];
    logic [3:0] arriving;
    instr_t schedule [$];
    instr_t instr;
    int kept;
    int passed_before;

    masks = '{4'b1111, 4'b1010, 4'b1000, 4'b0000, 4'b0001, 4'b0011};
    for (int row = 0; row < 4; row++) begin
      start_level = 0;
      reset_left = min_reset_cycles;
      wait (rst_n === 1'b0);
      set_straps(row, $urandom_range(3));
      wait (rst_n === 1'b1);
      set_rates(30, 100);
      passed_before = col_out_count;

      // register writes under each mask, seen from this row
      // The entries are read back before the writes wrap around to entry 0, so no kept write is hidden by a later one.
      foreach (masks[m]) begin
        arriving = masks[m] & (4'hF << row);
        if (m >= 3) arriving = masks[m];
        for (int k = 0; k < 2; k++) begin
          stage_col(KIND_CONFIG, arriving, config_data(ADDR_RF + 8'((2 * m + k) % RF_ENTRIES), tile_col, $urandom));
        end
        stage_col(3'($urandom_range(KIND_VALUES, KIND_BITMAP_B)), arriving & ~own_rows(), {$urandom, $urandom});
        if ((2 * m + 2) % RF_ENTRIES == 0) begin
          release_all();
          wait_idle(20);
          check_error(0, "masked register writes");
          dump_registers();
        end
      end
      release_all();
      wait_idle(20);
      check_error(0, "masked register writes");

      // dense operands under each mask, read back through the ALU
      schedule = {};
      instr = '0;
      instr.alu_op = ALU_MOVE;
      instr.alu_dst = 6;
      instr.alu_bsel = BSEL_INPUT;
      instr.in_src = IN_COL_LOW;
      schedule.push_back(instr);
      instr.alu_dst = 7;
      instr.in_src = IN_COL_HIGH;
      instr.take[TAKE_COL] = 1'b1;
      schedule.push_back(instr);
      instr = '0;
      instr.mac_w = 6;
      schedule.push_back(set_output(instr, NORTH, OUT_RP2));
      instr.mac_w = 7;
      schedule.push_back(set_output(instr, NORTH, OUT_RP2));
      kept = 0;
      for (int m = 0; m < 3; m++) kept += int'(masks[m][row]);
      stage_program(schedule, kept, 0);
      stage_arm();
      for (int m = 0; m < 3; m++) stage_col(KIND_DENSE, masks[m] & (4'hF << row), {$urandom, $urandom});
      expect_job();
      launch(1'($urandom_range(1)), 4000);
      dump_registers();
      $display("row %0d: %0d beats passed north", row, col_out_count - passed_before);
    end
  endtask

  // TEST: SPARSE RATE AT FULL INPUT RATE, WIDE MODE
  task automatic test_sparse_rate();
    instr_t schedule [$];
    instr_t instr;
    int categories [$];
    int counts [$];
    logic [63:0] a_map;
    logic [63:0] b_map;
    int budgets [$];
    int segment_start [$];
    longint span;
    longint budget;
    real ratio;
    int first;
    int last;

    schedule = {};
    instr = '0;
    instr.mac_op = MAC_SPARSE;
    instr.mac_clear = 1'b1;
    instr.mac_acc = 1;
    schedule.push_back(set_output(instr, NORTH, OUT_ACC));
    categories = '{PAIR_FULL, PAIR_DISJOINT, PAIR_HALF, PAIR_SPREAD, PAIR_ALT_HIGH, PAIR_FULL_16, PAIR_ANY};
    counts = '{16, 16, 32, 24, 32, 16, 32};

    set_rates(20, 100);
    col_rate = 100;
    for (int d = 0; d < 4; d++) link_rate[d] = 100;
    out_rate[NORTH] = 100;
    stage_program(schedule, 168, 1);
    stage_arm();
    foreach (categories[c]) begin
      segment_start.push_back(budgets.size());
      for (int k = 0; k < counts[c]; k++) begin
        if (categories[c] == PAIR_ALT_HIGH) make_maps(k % 2 == 0 ? PAIR_ALT_HIGH : PAIR_ALT_LOW, a_map, b_map);
        else make_maps(categories[c], a_map, b_map);
        budgets.push_back(sparse_pair_cycles(match_count(a_map, b_map)));
        stage_pair(a_map, b_map, 1, own_rows());
      end
    end
    segment_start.push_back(budgets.size());
    expect_job();
    bitmap_b_cycles = {};
    out_word_cycles[NORTH] = {};
    launch(1, 20000);
    if (bitmap_b_cycles.size() != budgets.size()) fail($sformatf("%0d bitmap pairs accepted of %0d", bitmap_b_cycles.size(), budgets.size()));

    // Segment ratios leave out each segment's first four pairs, which the pair queue takes early.
    foreach (categories[c]) begin
      first = segment_start[c] + 4;
      last = segment_start[c + 1] - 1;
      span = bitmap_b_cycles[last] - bitmap_b_cycles[first];
      budget = 0;
      for (int k = first; k < last; k++) budget += budgets[k];
      ratio = real'(span) / real'(budget);
      $display("sparse segment %0d (%0d pairs): %0d cycles for %0d budgeted, ratio %0.3f", c, counts[c], span, budget, ratio);
    end

    // cross-check on the sums, one a pair, which leave after the pair queue
    span = out_word_cycles[NORTH][$] - out_word_cycles[NORTH][0];
    budget = 0;
    for (int k = 1; k < budgets.size(); k++) budget += budgets[k];
    $display("sparse ratio on the sums: %0d cycles for %0d budgeted, ratio %0.4f", span, budget, real'(span) / real'(budget));

    span = bitmap_b_cycles[$] - bitmap_b_cycles[0];
    budget = 0;
    for (int k = 0; k < budgets.size() - 1; k++) budget += budgets[k];
    ratio = real'(span) / real'(budget);
    $display("sparse ratio on the bitmaps: %0d cycles for %0d budgeted", span, budget);
    $display("FIGURE sparse_cycle_ratio %0.4f", ratio);
  endtask

  // TEST: SPARSE WITH MANY MATCHES OVER THE COLUMN, AND WITH GAPS
  task automatic test_sparse_column();
    instr_t schedule [$];
    instr_t instr;
    logic [63:0] a_map;
    logic [63:0] b_map;

    schedule = {};
    instr = '0;
    instr.mac_op = MAC_SPARSE;
    instr.mac_clear = 1'b1;
    instr.mac_acc = 2;
    instr = set_output(instr, EAST, OUT_ACC);
    schedule.push_back(instr);

    // column only, 17 to 64 match_map, full rate then gaps
    set_rates(30, 100);
    col_rate = 100;
    run_program(schedule, 24, 0, PAIR_MANY);
    set_rates(20, 100);
    run_program(schedule, 24, 0, PAIR_MANY);
    set_rates(20, 100);
    run_program(schedule, 24, 0, PAIR_ANY);

    // wide mode with gaps on every input
    set_rates(20, 100);
    run_program(schedule, 40, 1, PAIR_ANY);
    set_rates(20, 100);
    run_program(schedule, 24, 1, PAIR_MANY);

    // A job ending on a pair whose last rounds hold no match, with slow links, then the next job. The
    // last rounds belong to the ending job and must not reach the next one.
    for (int wide = 0; wide < 2; wide++) begin
      set_rates(100, 100);
      for (int d = 0; d < 4; d++) link_rate[d] = 25;
      stage_program(schedule, 4, 1'(wide));
      stage_arm();
      for (int k = 0; k < 4; k++) begin
        make_maps(k < 3 ? PAIR_HALF : (k == 3 && wide == 1 ? PAIR_ALT_LOW : PAIR_DISJOINT), a_map, b_map);
        stage_pair(a_map, b_map, 1'(wide), own_rows());
      end
      expect_job();
      launch(1, 4000);
      run_program(schedule, 6, 1'(wide), PAIR_HALF);
    end

    // two sparse slots a schedule in each mode
    schedule.push_back(set_output(instr, WEST, OUT_RP2));
    schedule[1].mac_acc = 3;
    schedule[1].mac_clear = 1'b0;
    for (int wide = 0; wide < 2; wide++) begin
      set_rates(30, 100);
      run_program(schedule, 12, 1'(wide), PAIR_ANY);
    end
  endtask

  // TEST: SPARSE LATENCY
  // The bench sees only ports, in RTL and on the netlists alike. An input is in its receive register in the cycle
  // after its handshake, and output valid rises two cycles after the operands reach the multipliers, behind the
  // pair-sum and link output registers. Cycle 0 is bitmap B in the column receive register.
  localparam int SPARSE_LATENCY = 4;
  localparam int PORT_LATENCY = 7;
  localparam int LATE_LATENCY = 2;         // last needed value beat in the column receive register to the operands

  localparam int LATENCY_BEHIND = 0;       // every input of the pair right behind its bitmaps
  localparam int LATENCY_SPREAD = 1;       // value beats spread out after bitmap B, rounds after them
  localparam int LATENCY_ROUNDS_FIRST = 2; // rounds before the bitmaps, value beats spread out

  // Pair shapes, as the kinds of the used positions in stream order
  localparam int SHAPE_FEW = 0;            // at most four matches, all in the first chunk
  localparam int SHAPE_STRADDLE = 1;       // at most four matches, the first in the first chunk, some later
  localparam int SHAPE_FOURTH_LATER = 2;   // more than four matches, the fourth past the first chunk
  localparam int SHAPE_FOURTH_FIRST = 3;   // more than four matches, four in the first chunk
  localparam int SHAPE_LATER = 4;          // first match in chunk 2 to 5
  localparam int SHAPE_NONE = 5;           // no match
  localparam int SHAPE_FULL = 6;           // every position used, most or all of them matched
  localparam int SHAPES = 7;

  localparam int KIND_A_ONLY = 0;
  localparam int KIND_B_ONLY = 1;
  localparam int KIND_MATCH = 2;

  class latency_pair;
    bit wide;
    int style;
    logic [63:0] a_map;
    logic [63:0] b_map;
    int length;
    int match_total;
    int beats;
    int rounds;
    int couples [$];             // couples that each 16-byte chunk completes
    int first_chunk;             // chunk of the first, fourth and last match, from 1, or 0
    int fourth_chunk;
    int last_chunk;
    longint b_cycle;
    longint arrive [$];          // cycle in which each chunk is whole in its receive registers
    longint chunk_take [$];
    longint issue_take [$];      // lane take of each issue of the pair
    int issue_size [$];
  endclass

  function automatic int smallest(int a, int b);
    return a < b ? a : b;
  endfunction

  // Bitmaps whose used positions, spread at random over the 64, have the given kinds in stream order
  function automatic void layout_maps(int kinds [$], output logic [63:0] a_map, output logic [63:0] b_map); /* verilator no_inline_task */
    logic [63:0] used;
    int position;
    used = random_positions(kinds.size(), 64'd0);
    a_map = 64'd0;
    b_map = 64'd0;
    position = 0;
    foreach (kinds[k]) begin
      while (!used[position]) position++;
      a_map[position] = kinds[k] != KIND_B_ONLY;
      b_map[position] = kinds[k] != KIND_A_ONLY;
      position++;
    end
  endfunction

  // Leading single-operand positions, a first group of matches, single positions, then further matches mixed with
  // single positions. A match ends in the chunk that holds its B byte.
  function automatic void shape_maps(int shape, output logic [63:0] a_map, output logic [63:0] b_map); /* verilator no_inline_task */
    int kinds [$];
    int rest [$];
    int lead;
    int first;
    int gap;
    int more;
    int tail;
    int chunk;
    case (shape)
      SHAPE_FEW: begin
        lead = $urandom_range(14);
        first = $urandom_range(1, smallest(4, (16 - lead) / 2));
        gap = 0;
        more = 0;
      end
      SHAPE_STRADDLE: begin
        lead = $urandom_range(12);
        first = $urandom_range(1, smallest(3, (16 - lead) / 2));
        gap = 16 - lead - 2 * first + $urandom_range(20);
        more = $urandom_range(1, 4 - first);
      end
      SHAPE_FOURTH_LATER: begin
        lead = $urandom_range(10);
        first = $urandom_range(1, smallest(3, (16 - lead) / 2));
        gap = 16 - lead - 2 * first + $urandom_range(6);
        more = $urandom_range(5 - first, 40);
      end
      SHAPE_FOURTH_FIRST: begin
        lead = $urandom_range(8);
        first = $urandom_range(4, (16 - lead) / 2);
        gap = 0;
        more = $urandom_range(1, 40);
      end
      SHAPE_LATER: begin
        chunk = $urandom_range(2, 5);
        lead = $urandom_range(16 * (chunk - 1) - 1, smallest(16 * chunk - 2, 63));
        first = $urandom_range(1, 3);
        gap = 0;
        more = $urandom_range(8);
      end
      SHAPE_NONE: begin
        lead = $urandom_range(64);
        first = 0;
        gap = 0;
        more = 0;
      end
      default: begin
        lead = 0;
        first = 0;
        gap = $urandom_range(1) ? 0 : $urandom_range(16);
        more = 64 - gap;
      end
    endcase
    first = smallest(first, 64 - lead - gap);
    more = smallest(more, 64 - lead - first - gap);
    tail = 64 - lead - first - gap - more;
    if (shape != SHAPE_FULL) tail = $urandom_range(tail);

    // Short streams, which fit the first two value beats, half the time
    if ((shape == SHAPE_FEW || shape == SHAPE_NONE) && $urandom_range(1)) begin
      lead = smallest(lead, 16 - 2 * first);
      tail = $urandom_range(16 - lead - 2 * first);
    end
    for (int k = 0; k < lead + first + gap; k++) kinds.push_back(k < lead || k >= lead + first ? int'($urandom_range(1)) : KIND_MATCH);
    for (int k = 0; k < more + tail; k++) rest.push_back(k < more ? KIND_MATCH : int'($urandom_range(1)));
    rest.shuffle();
    foreach (rest[k]) kinds.push_back(rest[k]);
    layout_maps(kinds, a_map, b_map);
  endfunction

  // One to four matches, all inside chunk 2 or 3, behind single-operand positions that fill the chunks before it
  function automatic void quiet_lead_maps(int chunk, output logic [63:0] a_map, output logic [63:0] b_map); /* verilator no_inline_task */
    int kinds [$];
    int used_matches;
    int lead;
    int tail;
    used_matches = $urandom_range(1, 4);
    lead = 16 * (chunk - 1) + $urandom_range(16 - 2 * used_matches);
    tail = $urandom_range(64 - lead - used_matches);
    for (int k = 0; k < lead; k++) kinds.push_back(int'($urandom_range(1)));
    for (int k = 0; k < used_matches; k++) kinds.push_back(KIND_MATCH);
    for (int k = 0; k < tail; k++) kinds.push_back(int'($urandom_range(1)));
    layout_maps(kinds, a_map, b_map);
  endfunction

  function automatic latency_pair new_latency_pair(bit wide, int style, logic [63:0] a_map, logic [63:0] b_map); /* verilator no_inline_task */
    latency_pair pair;
    int offset;
    int chunk;
    int seen;
    pair = new();
    pair.wide = wide;
    pair.style = style;
    pair.a_map = a_map;
    pair.b_map = b_map;
    pair.length = stream_length(a_map, b_map);
    pair.match_total = match_count(a_map, b_map);
    pair.beats = value_beats(wide, pair.length);
    pair.rounds = value_rounds(wide, pair.length);
    for (int c = 0; c < (pair.length + 15) / 16 || c == 0; c++) pair.couples.push_back(0);
    pair.first_chunk = 0;
    pair.fourth_chunk = 0;
    pair.last_chunk = 0;
    offset = 0;
    seen = 0;
    for (int position = 0; position < 64; position++) begin
      if (a_map[position] && b_map[position]) begin
        chunk = (offset + 1) / 16;
        pair.couples[chunk]++;
        seen++;
        if (seen == 1) pair.first_chunk = chunk + 1;
        if (seen == 4) pair.fourth_chunk = chunk + 1;
        pair.last_chunk = chunk + 1;
      end
      offset += int'(a_map[position]) + int'(b_map[position]);
    end
    return pair;
  endfunction

  // Chunk arrivals from the port records: the first chunk is the first two value beats, a later chunk the next two
  // beats (or the last one alone) in column-only mode and one link round in wide mode.
  task automatic record_arrivals(latency_pair pair, int bitmap_base, int value_base, int link_base [4]);
    longint whole;
    int last;
    pair.b_cycle = bitmap_b_cycles[bitmap_base];
    pair.arrive = {};
    pair.arrive.push_back(value_cycles[value_base + 1] + 1);
    for (int chunk = 1; chunk < pair.couples.size(); chunk++) begin
      whole = 0;
      if (pair.wide) begin
        for (int d = 0; d < 4; d++) begin
          if (link_in_cycles[d][link_base[d] + chunk - 1] + 1 > whole) whole = link_in_cycles[d][link_base[d] + chunk - 1] + 1;
        end
      end else begin
        last = smallest(2 * chunk + 1, pair.beats - 1);
        whole = value_cycles[value_base + last] + 1;
      end
      pair.arrive.push_back(whole);
    end
  endtask

  // Every issue of a pair on an otherwise idle tile, from the issue rule. The pair enters the count queue in cycle 1.
  // The filter takes the first chunk from cycle 2, each later chunk from the cycle after the one before it, each once
  // it is whole and the buffer holds at most 24 couples. In wide mode chunk 2 is dropped in cycle 1 when it completes
  // no couple and its round is in, and a first chunk that completes no couple is taken together with the next chunk
  // left when that chunk's round is in. ready, grab and last are formed at the end of each cycle for the next:
  // a pair's first issue needs one couple, a later issue four or the rest, an issue takes up to four of the couples
  // there, and the issue that can take the pair's rest retires it. The lanes wait in R for every issue.
  function automatic bit predict_issues(latency_pair pair); /* verilator no_inline_task */
    int stored;
    int used;
    int remaining;
    int need;
    int written;
    int chunk;
    int grab;
    bit ready;
    bit last;
    bit retired;
    bit dropped;
    longint previous_take;
    pair.chunk_take = {};
    pair.issue_take = {};
    pair.issue_size = {};
    foreach (pair.couples[c]) pair.chunk_take.push_back(0);
    stored = 0;
    used = 0;
    chunk = 0;
    grab = 0;
    ready = 0;
    last = 0;
    retired = 0;
    previous_take = 0;
    dropped = pair.wide && pair.couples.size() > 1 && pair.couples[1] == 0 && pair.arrive[1] <= pair.b_cycle + 2;
    if (dropped) pair.chunk_take[1] = pair.b_cycle + 2;
    for (longint t = pair.b_cycle + 2; !retired || chunk < pair.couples.size(); t++) begin
      if (t > pair.b_cycle + 400) return 0;

      // filter
      written = 0;
      if (chunk < pair.couples.size() && stored <= 24 && t >= pair.arrive[chunk] &&
          t >= (chunk == 0 ? pair.b_cycle + 3 : previous_take + 1)) begin
        pair.chunk_take[chunk] = t;
        written = pair.couples[chunk];
        chunk += chunk == 0 && dropped ? 2 : 1;
        if (previous_take == 0 && pair.wide && pair.couples[0] == 0 && chunk < pair.couples.size() && t >= pair.arrive[chunk]) begin
          pair.chunk_take[chunk] = t;
          written += pair.couples[chunk];
          chunk++;
        end
        previous_take = t;
      end

      // lanes
      if (ready) begin
        pair.issue_take.push_back(t);
        pair.issue_size.push_back(grab);
        used += grab;
        stored -= grab;
        retired = last;
      end
      stored += written;

      // flags for the next cycle
      remaining = pair.match_total - used;
      need = (used == 0 && remaining != 0) ? 1 : smallest(4, remaining);
      ready = !retired && stored >= need;
      grab = smallest(smallest(4, remaining), stored);
      last = remaining <= 4 && stored >= remaining;
    end
    return 1;
  endfunction

  function automatic string describe_pair(latency_pair pair); /* verilator no_inline_task */
    string text;
    text = $sformatf("%s, style %0d, L %0d, m %0d, couples per chunk", mode_name(pair.wide), pair.style, pair.length,
                     pair.match_total);
    foreach (pair.couples[c]) text = {text, $sformatf(" %0d", pair.couples[c])};
    text = {text, ", chunks taken in cycle"};
    foreach (pair.chunk_take[c]) text = {text, $sformatf(" %0d", pair.chunk_take[c] - pair.b_cycle - 1)};
    text = {text, ", issues in cycle"};
    foreach (pair.issue_take[i]) text = {text, $sformatf(" %0d (%0d)", pair.issue_take[i] - pair.b_cycle - 1, pair.issue_size[i])};
    return text;
  endfunction

  function automatic string mode_name(bit wide);
    string name;
    name = "column only";
    if (wide) name = "wide";
    return name;
  endfunction

  function automatic string latency_case(latency_pair pair); /* verilator no_inline_task */
    string mode;
    mode = mode_name(pair.wide);
    if (pair.match_total == 0) return $sformatf("%s, no match", mode);
    if (pair.first_chunk > 1) return $sformatf("%s, first match in chunk %0d", mode, pair.first_chunk);
    if (pair.match_total <= 4 && pair.last_chunk == 1 && pair.length <= 16) return $sformatf("%s, m <= 4 all in chunk 1, L <= 16", mode);
    if (pair.match_total <= 4 && pair.last_chunk == 1) return $sformatf("%s, m <= 4 all in chunk 1, L > 16", mode);
    if (pair.match_total <= 4) return $sformatf("%s, m <= 4, first in chunk 1, last in a later chunk", mode);
    if (pair.fourth_chunk == 1) return $sformatf("%s, m > 4, fourth match in chunk 1", mode);
    return $sformatf("%s, m > 4, first in chunk 1, fourth in a later chunk", mode);
  endfunction

  task automatic test_sparse_latency();
    instr_t schedule [$];
    instr_t instr;
    logic [63:0] a_map;
    logic [63:0] b_map;
    latency_pair pairs [$];
    latency_pair pair;
    latency_pair previous;
    int shape;
    int bitmap_base;
    int value_base;
    int link_base [4];
    int rise_base;
    int words;
    bit inputs_in;
    longint rise;
    longint limit;
    longint first_count;
    longint late;
    longint needed;
    longint worst_count;
    int figure_pairs;
    int measured_pairs;
    bit waiting;
    int waiting_pairs;
    int waiting_measured;
    int config_beats;
    string key;
    string keys [$];
    int case_pairs [string];
    int case_multi [string];
    int length_low [string];
    int length_high [string];
    longint first_low [string];
    longint first_high [string];
    longint port_low [string];
    longint port_high [string];
    string late_keys [$];
    int late_pairs [string];
    longint late_low [string];
    longint late_high [string];

    worst_count = 0;
    figure_pairs = 0;
    measured_pairs = 0;
    waiting_pairs = 0;
    waiting_measured = 0;
    schedule = {};
    instr = '0;
    instr.mac_op = MAC_SPARSE;
    instr.mac_clear = 1'b1;
    instr.mac_acc = 4;
    schedule.push_back(set_output(instr, NORTH, OUT_ACC));

    for (int wide = 0; wide < 2; wide++) begin
      set_rates(20, 100);
      col_rate = 100;
      for (int d = 0; d < 4; d++) link_rate[d] = 100;
      out_rate[NORTH] = 100;

      // Every shape right behind the bitmaps, a full pair (L = 128) first, then late values, then pairs with one to
      // four matches inside chunk 2 or 3 right behind the bitmaps.
      pairs = {};
      for (int k = 0; k < 126; k++) begin
        if (k == 0) begin
          a_map = '1;
          b_map = '1;
        end else if (k < 110) begin
          shape = k < 78 ? k % SHAPES : int'($urandom_range(SHAPE_LATER));
          shape_maps(shape, a_map, b_map);
        end else begin
          quiet_lead_maps(2 + k % 2, a_map, b_map);
        end
        pair = new_latency_pair(1'(wide), k < 78 || k >= 110 ? LATENCY_BEHIND :
                                (wide == 1 && k % 3 == 0 ? LATENCY_ROUNDS_FIRST : LATENCY_SPREAD), a_map, b_map);
        pairs.push_back(pair);
      end
      stage_program(schedule, pairs.size(), 1'(wide));
      stage_arm();
      config_beats = stage.beats.size();
      foreach (pairs[k]) stage_pair(pairs[k].a_map, pairs[k].b_map, 1'(wide), own_rows());
      expect_job();
      release_col(config_beats);
      start_level = 1;
      wait_idle(10);
      if (!stat_busy) fail("tile not running before the first pair");

      previous = null;
      foreach (pairs[k]) begin
        pair = pairs[k];
        words = link_out_count[NORTH];
        rise_base = out_rise_cycles[NORTH].size();
        bitmap_base = bitmap_b_cycles.size();
        value_base = value_cycles.size();
        for (int d = 0; d < 4; d++) link_base[d] = link_in_cycles[d].size();
        limit = cycle + 600;

        // release the pair's inputs
        case (pair.style)
          LATENCY_BEHIND: begin
            release_col(2 + pair.beats);
            release_words(pair.rounds);
          end
          default: begin
            if (pair.style == LATENCY_ROUNDS_FIRST) begin
              for (int d = 0; d < 4; d++) link_rate[d] = $urandom_range(20, 100);
              release_words(pair.rounds);
              repeat ($urandom_range(2, 10)) @(posedge clk);
            end
            release_col(2);
            while (bitmap_b_cycles.size() == bitmap_base) begin
              @(posedge clk);
              if (cycle > limit) fail($sformatf("bitmap B of latency pair %0d not accepted: %s", k, pending_state()));
            end
            for (int beat = 0; beat < pair.beats; beat++) begin
              repeat ($urandom_range(beat == 0 ? 1 : 0, 4)) @(posedge clk);
              release_col(1);
            end
            if (pair.style == LATENCY_SPREAD) begin
              for (int round = 0; round < pair.rounds; round++) begin
                repeat ($urandom_range(0, 4)) @(posedge clk);
                release_words(1);
              end
            end
          end
        endcase

        // The sum may leave before the pair's last chunks, which hold no match, so wait for both.
        do begin
          @(posedge clk);
          if (cycle > limit) fail($sformatf("no sum or inputs left for latency pair %0d: %s", k, pending_state()));
          inputs_in = value_cycles.size() == value_base + pair.beats;
          for (int d = 0; d < 4; d++) inputs_in &= link_in_cycles[d].size() == link_base[d] + pair.rounds;
        end while (link_out_count[NORTH] == words || !inputs_in);
        repeat (3) @(posedge clk);
        for (int d = 0; d < 4; d++) link_rate[d] = 100;

        // every issue from the rule, and the retiring one at the port
        record_arrivals(pair, bitmap_base, value_base, link_base);
        if (!predict_issues(pair)) begin
          fail($sformatf("latency pair %0d: the rule gives no retiring issue (%s)", k, describe_pair(pair)));
          continue;
        end
        if (previous != null && (previous.chunk_take[$] > pair.b_cycle || previous.issue_take[$] > pair.b_cycle)) begin
          fail($sformatf("latency pair %0d: the pair before it was still in the tile at bitmap B (bench fault)", k));
        end
        previous = pair;
        if (out_rise_cycles[NORTH].size() != rise_base + 1) begin
          fail($sformatf("latency pair %0d: %0d rises of north_out_valid, expected 1", k, out_rise_cycles[NORTH].size() - rise_base));
          continue;
        end
        rise = out_rise_cycles[NORTH][rise_base];
        if (rise != pair.issue_take[$] + 3) begin
          fail($sformatf("latency pair %0d: retiring operands at the multipliers in cycle %0d, the rule gives %0d (%s)", k,
                         rise - 2 - (pair.b_cycle + 1), pair.issue_take[$] + 1 - (pair.b_cycle + 1), describe_pair(pair)));
        end

        // first operands with every input right behind the bitmaps
        // A single issue is measured at the port. An earlier first issue is the rule's, and the rule has just been
        // checked on the same pair through its retiring issue.
        if (pair.style == LATENCY_BEHIND) begin
          first_count = pair.issue_size.size() == 1 ? rise - 2 - (pair.b_cycle + 1) : pair.issue_take[0] + 1 - (pair.b_cycle + 1);
          key = latency_case(pair);
          if (!case_pairs.exists(key)) begin
            keys.push_back(key);
            case_pairs[key] = 0;
            case_multi[key] = 0;
            length_low[key] = 1000;
            length_high[key] = 0;
            first_low[key] = 1000;
            first_high[key] = 0;
            port_low[key] = 1000;
            port_high[key] = 0;
          end
          case_pairs[key]++;
          if (pair.issue_size.size() > 1) case_multi[key]++;
          if (pair.length < length_low[key]) length_low[key] = pair.length;
          if (pair.length > length_high[key]) length_high[key] = pair.length;
          if (first_count < first_low[key]) first_low[key] = first_count;
          if (first_count > first_high[key]) first_high[key] = first_count;
          if (rise - pair.b_cycle < port_low[key]) port_low[key] = rise - pair.b_cycle;
          if (rise - pair.b_cycle > port_high[key]) port_high[key] = rise - pair.b_cycle;
          // In wide mode a first match in chunk 2 or 3 whose round is in by cycle 2 is held to the same bound.
          waiting = pair.wide && (pair.first_chunk == 2 || pair.first_chunk == 3) && pair.arrive[pair.first_chunk - 1] <= pair.b_cycle + 3;
          if (waiting) begin
            waiting_pairs++;
            if (pair.issue_size.size() == 1) waiting_measured++;
          end
          if (pair.first_chunk == 1 || waiting) begin
            if (first_count > worst_count) worst_count = first_count;
            figure_pairs++;
            if (pair.issue_size.size() == 1) measured_pairs++;
            if (first_count > SPARSE_LATENCY) begin
              fail($sformatf("latency pair %0d: first operands in cycle %0d, limit %0d (%s)", k, first_count, SPARSE_LATENCY, describe_pair(pair)));
            end
            if (pair.issue_size.size() == 1 && rise - pair.b_cycle > PORT_LATENCY) begin
              fail($sformatf("latency pair %0d: output valid %0d cycles after bitmap B, bound %0d", k, rise - pair.b_cycle, PORT_LATENCY));
            end
          end
        end

        // late values, from the last value that the retiring issue needs in its receive register
        if (pair.style != LATENCY_BEHIND && pair.match_total > 0) begin
          needed = pair.arrive[0];
          for (int c = 1; c < pair.last_chunk; c++) if (pair.arrive[c] > needed) needed = pair.arrive[c];
          late = rise - 2 - needed;
          key = $sformatf("%s, value beats spread out after bitmap B", mode_name(pair.wide));
          if (pair.wide && pair.style == LATENCY_SPREAD) key = {key, ", rounds spread out after them"};
          if (pair.style == LATENCY_ROUNDS_FIRST) key = {key, ", rounds sent before the bitmaps"};
          if (pair.match_total <= 4) key = {key, ", m <= 4"};
          else key = {key, ", m > 4"};
          if (!late_pairs.exists(key)) begin
            late_keys.push_back(key);
            late_pairs[key] = 0;
            late_low[key] = 1000;
            late_high[key] = 0;
          end
          late_pairs[key]++;
          if (late < late_low[key]) late_low[key] = late;
          if (late > late_high[key]) late_high[key] = late;
          if (!pair.wide && pair.match_total <= 4 && late > LATE_LATENCY) begin
            fail($sformatf("latency pair %0d: operands %0d cycles after the last needed value beat, bound %0d (%s)", k, late, LATE_LATENCY,
                           describe_pair(pair)));
          end
        end
        repeat ($urandom_range(0, 6)) @(posedge clk);
      end
      wait_done(2000);
      if (wide == 1 && waiting_measured == 0) fail("no wide pair with its first match in chunk 2 or 3 and its round waiting was measured at the port");
    end

    keys.sort();
    late_keys.sort();
    $display("sparse latency with every input right behind the bitmaps, counted from bitmap B in the column receive register:");
    foreach (keys[i]) begin
      key = keys[i];
      $display("  %s: %0d pairs, L %0d to %0d, first operands in cycle %0d to %0d, output valid %0d to %0d cycles after the bitmap B handshake%s",
               key, case_pairs[key], length_low[key], length_high[key], first_low[key], first_high[key], port_low[key], port_high[key],
               case_multi[key] == 0 ? "" : $sformatf(" (%0d pairs with an earlier first issue, whose first-operand cycle is the rule's, checked through the retiring issue's output cycle)",
                                                    case_multi[key]));
    end
    $display("sparse latency with late values, counted from the last value that the retiring issue needs in its receive register to its operands:");
    foreach (late_keys[i]) begin
      key = late_keys[i];
      $display("  %s: %0d to %0d cycles (%0d pairs)", key, late_low[key], late_high[key], late_pairs[key]);
    end
    $display("sparse latency figure: first operands by cycle %0d over %0d pairs with the first match in chunk 1, or in wide mode in chunk 2 or 3 with its round in by cycle 2 (%0d pairs, %0d of them with one issue), measured at the port on the %0d with one issue, from the rule on the others",
             worst_count, figure_pairs, waiting_pairs, waiting_measured, measured_pairs);
    $display("FIGURE sparse_latency_cycles %0d", worst_count);
  endtask

  // TEST: SPARSE ISSUE RULE CASES
  function automatic instr_t sparse_slot(logic [3:0] entry, int direction);
    instr_t instr;
    instr = '0;
    instr.mac_op = MAC_SPARSE;
    instr.mac_clear = 1'b1;
    instr.mac_acc = entry;
    return set_output(instr, direction, OUT_ACC);
  endfunction

  // Kinds of used positions: count single positions (A or B at random), or count matches
  function automatic void push_kinds(ref int kinds [$], input int count, input int kind); /* verilator no_inline_task */
    for (int k = 0; k < count; k++) kinds.push_back(kind == KIND_MATCH ? KIND_MATCH : int'($urandom_range(1)));
  endfunction

  function automatic logic [31:0] pair_total(logic [63:0] a_map, logic [63:0] b_map, byte stream [$]); /* verilator no_inline_task */
    byte a_matched [$];
    byte b_matched [$];
    logic [31:0] total;
    matched_pairs(a_map, b_map, stream, a_matched, b_matched);
    total = 32'd0;
    foreach (a_matched[k]) total += product(a_matched[k], b_matched[k]);
    return total;
  endfunction

  task automatic wait_words(int direction, int count, int timeout, string what);
    longint limit;
    limit = cycle + timeout;
    while (link_out_count[direction] < count) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("%s: %0d words on %s, expected %0d: %s", what, link_out_count[direction], direction_name[direction], count,
                       pending_state()));
        return;
      end
    end
  endtask

  // A stall (output without room) from the cycle in which a pair's first issue is ready with one couple, held
  // across the cycle in which its second chunk is written. Slot 0 only sends read port 2 north, where nothing is
  // taken until the end, so its third issue stalls the datapath from the cycle after the second pair retires. The
  // second pair retires in its cycle 4 and the third pair's bitmap B follows it by four cycles, so the stall starts
  // in the third pair's cycle 3. The held issue must take all four couples and retire the pair in one issue.
  task automatic issue_stall(bit wide);
    instr_t schedule [$];
    instr_t instr;
    logic [63:0] a_maps [3];
    logic [63:0] b_maps [3];
    int kinds [$];
    int config_beats;
    int pair_beats [3];
    int east_base;
    int rise_base;
    int north_base;
    int bitmap_base;
    longint b_second;
    longint b_third;
    longint drain;

    kinds = {};
    push_kinds(kinds, 1, KIND_MATCH);
    push_kinds(kinds, 2, KIND_A_ONLY);
    layout_maps(kinds, a_maps[0], b_maps[0]);
    kinds = {};
    push_kinds(kinds, 5, KIND_MATCH);
    layout_maps(kinds, a_maps[1], b_maps[1]);
    kinds = {};
    push_kinds(kinds, 1, KIND_MATCH);
    push_kinds(kinds, 14, KIND_A_ONLY);
    push_kinds(kinds, 3, KIND_MATCH);
    if (!wide) push_kinds(kinds, 10, KIND_A_ONLY);
    layout_maps(kinds, a_maps[2], b_maps[2]);

    schedule = {};
    instr = '0;
    instr.mac_w = 2;
    schedule.push_back(set_output(instr, NORTH, OUT_RP2));
    schedule.push_back(sparse_slot(1, EAST));
    set_rates(100, 100);
    out_rate[NORTH] = 0;
    stage_program(schedule, 3, wide);
    stage_arm();
    config_beats = stage.beats.size();
    foreach (a_maps[k]) begin
      stage_pair(a_maps[k], b_maps[k], wide, own_rows());
      pair_beats[k] = value_beats(wide, stream_length(a_maps[k], b_maps[k]));
    end
    expect_job();
    release_col(config_beats);
    start_level = 1;
    east_base = link_out_count[EAST];
    rise_base = out_rise_cycles[EAST].size();
    release_col(2 + pair_beats[0]);
    wait_words(EAST, east_base + 1, 400, "stall case, first pair");

    // the second and third pairs back to back, the third pair's round already waiting
    repeat (6) @(posedge clk);
    bitmap_base = bitmap_b_cycles.size();
    release_words(1);
    release_col(4 + pair_beats[1] + pair_beats[2]);
    wait_words(EAST, east_base + 2, 400, "stall case, second pair");
    repeat (20) @(posedge clk);
    b_second = bitmap_b_cycles[bitmap_base];
    b_third = bitmap_b_cycles[bitmap_base + 1];
    if (b_third != b_second + 2 + pair_beats[1]) fail($sformatf("stall case: pairs not back to back (B at %0d and %0d, bench fault)", b_second, b_third));
    if (out_rise_cycles[EAST][rise_base + 1] != b_second + 8) begin
      fail($sformatf("stall case: second pair retired in its cycle %0d, expected 4", out_rise_cycles[EAST][rise_base + 1] - 3 - (b_second + 1)));
    end
    if (link_out_count[EAST] != east_base + 2) fail("stall case: third pair retired through a stall");

    // end the stall, then the held issue goes in the next cycle
    north_base = out_word_cycles[NORTH].size();
    out_rate[NORTH] = 100;
    wait_words(EAST, east_base + 3, 400, "stall case, third pair");
    drain = out_word_cycles[NORTH][north_base];
    if (out_rise_cycles[EAST][rise_base + 2] != drain + 4) begin
      fail($sformatf("stall case (%s): third pair's sum rose %0d cycles after the stall ended, expected 4 for one issue of four couples",
                     mode_name(wide), out_rise_cycles[EAST][rise_base + 2] - drain));
    end
    $display("stall case, %s: stall from the third pair's cycle %0d across the write of its second chunk, then one issue of four couples",
             mode_name(wide), b_second + 8 - (b_third + 1));
    wait_done(2000);
  endtask

  // Pairs of 8, 6, 8 and 8 couples per chunk in wide mode at full rate, so two chunks are often written in one
  // cycle with the buffer close to full. The sums show the buffer never overflowed, the bitmap cycles the rate.
  task automatic issue_room();
    instr_t schedule [$];
    logic [63:0] a_map;
    logic [63:0] b_map;
    int kinds [$];
    int pair_count;
    int bitmap_base;
    longint span;
    longint budget;

    pair_count = 24;
    schedule = {};
    schedule.push_back(sparse_slot(1, NORTH));
    set_rates(100, 100);
    stage_program(schedule, pair_count, 1);
    stage_arm();
    for (int k = 0; k < pair_count; k++) begin
      kinds = {};
      push_kinds(kinds, 8, KIND_MATCH);
      push_kinds(kinds, 4, KIND_A_ONLY);
      push_kinds(kinds, 22, KIND_MATCH);
      layout_maps(kinds, a_map, b_map);
      stage_pair(a_map, b_map, 1, own_rows());
    end
    expect_job();
    bitmap_base = bitmap_b_cycles.size();
    launch(1, 4000);

    // The first four pairs enter the pair queue early, as in the rate run.
    span = bitmap_b_cycles[bitmap_base + pair_count - 1] - bitmap_b_cycles[bitmap_base + 4];
    budget = (pair_count - 5) * sparse_pair_cycles(30);
    $display("room case: pairs of 8, 6, 8 and 8 couples per chunk, %0d cycles for %0d budgeted, ratio %0.3f", span, budget,
             real'(span) / real'(budget));
    if (span > budget) fail($sformatf("room case: %0d cycles for %0d budgeted", span, budget));
  endtask

  // A pair with one match in its first chunk retires while its last rounds are held back, and a pair with no
  // match behind it retires too. Two retired pairs then owe chunks. The job (these two pairs) must not end before
  // the rounds come, and the next job must be right.
  task automatic issue_behind_tail();
    instr_t schedule [$];
    logic [63:0] a_maps [2];
    logic [63:0] b_maps [2];
    byte stream [$];
    logic [63:0] value_beats [2][$];
    logic [127:0] rounds [2][$];
    int kinds [$];
    int config_beats;
    int north_base;

    kinds = {};
    push_kinds(kinds, 1, KIND_MATCH);
    push_kinds(kinds, 63, KIND_A_ONLY);
    layout_maps(kinds, a_maps[0], b_maps[0]);
    a_maps[1] = 64'h0000_0000_FFFF_FFFF;
    b_maps[1] = 64'hFFFF_FFFF_0000_0000;

    schedule = {};
    schedule.push_back(sparse_slot(2, NORTH));
    set_rates(100, 100);
    stage_program(schedule, 2, 1);
    stage_arm();
    config_beats = stage.beats.size();
    foreach (a_maps[k]) begin
      stage.pair_values(a_maps[k], b_maps[k], 1, stream, value_beats[k], rounds[k]);
      stage_col(KIND_BITMAP_A, own_rows(), a_maps[k]);
      stage_col(KIND_BITMAP_B, own_rows(), b_maps[k]);
      foreach (value_beats[k][i]) stage_col(KIND_VALUES, own_rows(), value_beats[k][i]);
    end
    foreach (rounds[k]) foreach (rounds[k][i]) stage.round(rounds[k][i]);
    expect_job();
    release_col(config_beats);
    start_level = 1;
    north_base = link_out_count[NORTH];
    release_col(8);
    wait_words(NORTH, north_base + 2, 400, "two retired pairs owing chunks");
    repeat (30) @(posedge clk);
    if (!stat_busy) fail("two retired pairs owing chunks: the job ended before their rounds came");
    release_all();
    wait_done(2000);

    schedule = {};
    schedule.push_back(sparse_slot(2, NORTH));
    set_rates(40, 100);
    run_program(schedule, 4, 1, PAIR_ANY);
  endtask

  // A job whose last pair retires with its tail held back must not end until the tail is in. The next job follows.
  task automatic issue_job_end_tail(bit wide);
    instr_t schedule [$];
    logic [63:0] a_maps [2];
    logic [63:0] b_maps [2];
    int kinds [$];
    int config_beats;
    int north_base;
    int tail_beats;
    longint held;
    longint tail_in;
    longint idle;

    make_maps(PAIR_FEW, a_maps[0], b_maps[0]);
    kinds = {};
    push_kinds(kinds, 2, KIND_MATCH);
    push_kinds(kinds, 50, KIND_A_ONLY);
    layout_maps(kinds, a_maps[1], b_maps[1]);

    schedule = {};
    schedule.push_back(sparse_slot(5, NORTH));
    set_rates(100, 100);
    stage_program(schedule, 2, wide);
    stage_arm();
    config_beats = stage.beats.size();
    foreach (a_maps[k]) stage_pair(a_maps[k], b_maps[k], wide, own_rows());
    expect_job();
    tail_beats = wide ? 0 : value_beats(0, stream_length(a_maps[1], b_maps[1])) - 2;
    release_col(config_beats);
    start_level = 1;
    north_base = link_out_count[NORTH];
    release_col(stage.beats.size() - tail_beats);
    wait_words(NORTH, north_base + 2, 400, "job end behind a held tail");
    held = cycle;
    while (cycle < held + 40) begin
      @(posedge clk);
      if (!stat_busy) begin
        fail($sformatf("job end behind a held tail (%s): stat_busy low while the last pair's tail is held", mode_name(wide)));
        break;
      end
    end
    release_all();
    while (!queues_empty()) @(posedge clk);
    tail_in = cycle;
    while (stat_busy && cycle < tail_in + 40) @(posedge clk);
    idle = cycle - tail_in;
    $display("job end behind a held tail, %s: stat_busy low %0d cycles after the last tail input was taken", mode_name(wide), idle);
    if (idle > 8) fail($sformatf("job end behind a held tail (%s): stat_busy low %0d cycles after the tail came, expected at most 8", mode_name(wide), idle));
    wait_done(2000);

    schedule = {};
    schedule.push_back(sparse_slot(5, NORTH));
    set_rates(40, 100);
    run_program(schedule, 4, wide, PAIR_ANY);
  endtask

  // A stop while a retired pair still owes its tail. The stop clears the sparse unit. What the tile then does with
  // a tail that comes after the stop is shown, and the next job must be right:
  // 0  wide, the tail never comes
  // 1  wide, the tail rounds come after the stop, wait in the link receive buffers and are passed out by a job
  // 2  column only, the tail beats come after the stop and are dropped with an error
  task automatic issue_stop_tail(int variant);
    instr_t schedule [$];
    instr_t instr;
    logic [63:0] a_map;
    logic [63:0] b_map;
    byte stream [$];
    logic [63:0] value_beats [$];
    logic [127:0] rounds [$];
    int kinds [$];
    int config_beats;
    int north_base;
    bit wide;
    logic [31:0] total;

    wide = variant < 2;
    kinds = {};
    push_kinds(kinds, 1, KIND_MATCH);
    push_kinds(kinds, 63, KIND_A_ONLY);
    layout_maps(kinds, a_map, b_map);
    schedule = {};
    schedule.push_back(sparse_slot(3, NORTH));
    set_rates(100, 100);
    stage_program(schedule, 2, wide);
    stage_arm();
    config_beats = stage.beats.size();
    stage.pair_values(a_map, b_map, wide, stream, value_beats, rounds);
    stage_col(KIND_BITMAP_A, own_rows(), a_map);
    stage_col(KIND_BITMAP_B, own_rows(), b_map);
    for (int k = 0; k < 2; k++) stage_col(KIND_VALUES, own_rows(), value_beats[k]);

    // The stopped job gives the first pair's sum and writes it, by hand because the model runs whole jobs.
    total = pair_total(a_map, b_map, stream);
    model.link_out[NORTH].push_back(total);
    model.regs[3] = total;
    release_col(config_beats);
    start_level = 1;
    north_base = link_out_count[NORTH];
    release_col(4);
    wait_words(NORTH, north_base + 1, 400, "stop with a tail owed");
    repeat (10) @(posedge clk);
    if (!stat_busy) fail("stop with a tail owed: tile idle before the stop");
    start_level = 0;
    stop_left = 1;
    model.stop();
    repeat (20) @(posedge clk);
    if (stat_busy) fail($sformatf("stop with a tail owed (variant %0d): stat_busy high after the stop", variant));
    check_error(0, $sformatf("stop with a tail owed (variant %0d)", variant));

    case (variant)
      1: begin
        foreach (rounds[k]) stage.round(rounds[k]);
        release_all();
        repeat (20) @(posedge clk);
        for (int d = 0; d < 4; d++) begin
          if (link_queue[d].size() != rounds.size() - 2) begin
            fail($sformatf("stop with a tail owed: %0d words of the late tail taken on %s, expected 2 in the receive buffer",
                           rounds.size() - link_queue[d].size(), direction_name[d]));
          end
        end
        check_error(0, "stop with a tail owed, rounds after the stop");

        // A job that passes every link input out shows the late rounds first.
        schedule = {};
        instr = '0;
        for (int d = 0; d < 4; d++) begin
          instr = set_output(instr, d, OUT_PASS);
          instr.take[take_bit(d)] = 1'b1;
        end
        schedule.push_back(instr);
        stage_program(schedule, rounds.size(), 0);
        stage_arm();
        expect_job();
        launch(1, 2000);
        $display("stop with a tail owed: the %0d late rounds waited in the link receive buffers and went to the next job's link inputs",
                 rounds.size());
      end
      2: begin
        for (int k = 2; k < value_beats.size(); k++) stage_col(KIND_VALUES, own_rows(), value_beats[k]);
        release_all();
        wait_idle(20);
        check_error(1, "stop with a tail owed, beats after the stop");
      end
      default: ;
    endcase

    schedule = {};
    schedule.push_back(sparse_slot(3, NORTH));
    set_rates(40, 100);
    run_program(schedule, 4, wide, PAIR_ANY);
    check_error(0, $sformatf("job after a stop with a tail owed (variant %0d)", variant));
  endtask

  task automatic test_sparse_issue();
    for (int wide = 0; wide < 2; wide++) issue_stall(1'(wide));
    issue_room();
    issue_behind_tail();
    for (int wide = 0; wide < 2; wide++) issue_job_end_tail(1'(wide));
    for (int variant = 0; variant < 3; variant++) issue_stop_tail(variant);
    dump_registers();
  endtask

  // TEST: SPARSE SCHEDULES MIXED WITH DENSE, ALU AND PASS-THROUGH
  task automatic test_sparse_mixed();
    style_t style;
    instr_t schedule [$];
    instr_t instr;

    // sparse slot carrying ALU, take and outputs, beside a link-fed dense slot
    set_rates(30, 100);
    stage_random_registers();
    schedule = {};
    instr = '0;
    instr.mac_op = MAC_SPARSE;
    instr.mac_clear = 1'b1;
    instr.mac_acc = 1;
    instr.mac_w = 2;
    instr.alu_op = ALU_ADD;
    instr.alu_dst = 2;
    instr.alu_a = 2;
    instr.alu_bsel = BSEL_INPUT;
    instr.in_src = link_source(WEST);
    instr.take[take_bit(WEST)] = 1'b1;
    instr = set_output(instr, NORTH, OUT_ACC);
    instr = set_output(instr, EAST, OUT_PASS);
    schedule.push_back(set_output(instr, SOUTH, OUT_RP2));
    instr = '0;
    instr.mac_op = MAC_DENSE;
    instr.mac_acc = 3;
    instr.mac_w = 4;
    instr.in_src = link_source(NORTH);
    instr.take[take_bit(NORTH)] = 1'b1;
    instr.alu_op = ALU_MOVE;
    instr.alu_dst = 1;
    instr.alu_bsel = BSEL_IMM;
    instr.imm = 8'h55;
    schedule.push_back(set_output(instr, WEST, OUT_ACC));
    run_program(schedule, 20, 0, PAIR_ANY);
    dump_registers();

    // random schedules, column only
    style = default_style();
    style.allow_col = 0;
    style.reg_limit = 6;
    style.sparse_pct = 45;
    style.dense_pct = 30;
    random_jobs(10, style, 4, 6, 0, PAIR_ANY, 25, 100);

    // random schedules, wide mode with no link reads
    style.link_reads = 4'h0;
    random_jobs(8, style, 4, 6, 1, PAIR_ANY, 25, 100);
    dump_registers();
  endtask

  // TEST: ERRORS AND STOP
  task automatic test_errors();
    instr_t schedule [$];
    instr_t instr;
    logic [7:0] address;
    logic [63:0] a_map;
    logic [63:0] b_map;

    set_rates(40, 100);
    stage_random_registers();
    release_all();
    wait_idle(10);
    check_error(0, "register writes");

    // each error alone, cleared by the start of an empty job
    for (int k = 0; k < 12; k++) begin
      case (k)
        0: address = 8'h34;
        1: address = 8'hFF;
        2, 3: address = 8'($urandom_range(8'h35, 8'hFE));
        default: address = 8'h00;
      endcase
      case (k)
        0, 1, 2, 3: stage_col(KIND_CONFIG, own_rows(), config_data(address, tile_col, $urandom));
        4: stage_col(KIND_CONFIG, own_rows(), config_data(ADDR_RF + 8'd5, tile_col + 2'd1, $urandom));
        5: stage_col(KIND_CONFIG, own_rows(), config_data(ADDR_CTX + 8'd3, tile_col ^ 2'd2, $urandom));
        6: stage_col(KIND_VALUES, own_rows(), {$urandom, $urandom});
        7: stage_col(KIND_BITMAP_B, own_rows(), {$urandom, $urandom});
        8: stage_col(3'd5, own_rows(), {$urandom, $urandom});
        9: stage_col(3'd6, own_rows(), {$urandom, $urandom});
        10: stage_col(3'd7, own_rows(), {$urandom, $urandom});
        default: begin
          make_maps(PAIR_FEW, a_map, b_map);
          stage_pair(a_map, b_map, 0, own_rows());
          stage_col(KIND_VALUES, own_rows(), {$urandom, $urandom});
        end
      endcase
      release_all();
      wait_idle(12);
      check_error(1, $sformatf("error case %0d", k));
      if (k == 11) model.stop();
      if (k == 11) stop_left = 1;
      repeat (4) @(posedge clk);
      stage_write(ADDR_ITER, 32'd0);
      stage_arm();
      expect_job();
      launch(1'($urandom_range(1)), 2000);
      check_error(0, $sformatf("start after error case %0d", k));
    end
    dump_registers();

    // an error during a job holds until the next start
    schedule = {};
    instr = '0;
    instr = set_output(instr, EAST, OUT_PASS);
    instr.take[take_bit(WEST)] = 1'b1;
    schedule.push_back(instr);
    stage_program(schedule, 40, 0);
    stage_arm();
    for (int k = 0; k < 40; k++) stage_link(WEST, $urandom);
    expect_job();
    start_job(1);
    while (link_out_count[EAST] == 0) @(posedge clk);
    stage_col(3'd6, own_rows(), {$urandom, $urandom});
    release_all();
    wait_done(4000);
    check_error(1, "error during a job");

    // reset clears the error
    do_reset(min_reset_cycles);
    model.reset();
    check_error(0, "after reset");

    // stop while armed: the job never starts
    set_rates(40, 100);
    stage_random_registers();
    schedule = {};
    instr = '0;
    instr.mac_w = 1;
    schedule.push_back(set_output(instr, NORTH, OUT_RP2));
    stage_program(schedule, 3, 0);
    stage_arm();
    start_level = 0;
    release_all();
    wait_idle(8);
    if (!stat_busy) fail("stat_busy low while armed");
    stop_left = 2;
    model.stop();
    repeat (6) @(posedge clk);
    start_level = 1;
    repeat (40) @(posedge clk);
    if (stat_busy) fail("stat_busy high after a stop while armed");
    start_level = 0;

    // stop while the first issue waits for its input
    schedule = {};
    instr = '0;
    instr = set_output(instr, EAST, OUT_PASS);
    instr.take[take_bit(WEST)] = 1'b1;
    instr.mac_w = 1;
    schedule.push_back(set_output(instr, NORTH, OUT_RP2));
    stage_program(schedule, 5, 0);
    stage_arm();
    start_job(1'($urandom_range(1)));
    repeat (30) @(posedge clk);
    if (!stat_busy) fail("stat_busy low while a job waits for input");
    stop_left = 1;
    model.stop();
    model.error = 0;
    repeat (30) @(posedge clk);
    if (stat_busy) fail("stat_busy high after a stop of a waiting job");
    start_level = 0;
    repeat (4) @(posedge clk);
    stage_arm();
    for (int k = 0; k < 5; k++) stage_link(WEST, $urandom);
    expect_job();
    launch(1'($urandom_range(1)), 4000);

    // a pair received before a stop is cleared with the sparse state
    make_maps(PAIR_HALF, a_map, b_map);
    stage_write(ADDR_MODE, 32'd0);
    stage_pair(a_map, b_map, 0, own_rows());
    release_all();
    wait_idle(20);
    stop_left = 1;
    model.stop();
    repeat (10) @(posedge clk);
    schedule = {};
    instr = '0;
    instr.mac_op = MAC_SPARSE;
    instr.mac_clear = 1'b1;
    instr.mac_acc = 6;
    schedule.push_back(set_output(instr, SOUTH, OUT_ACC));
    run_program(schedule, 2, 0, PAIR_HALF);

    // a job of zero iterations ends at once
    stage_write(ADDR_ITER, 32'd0);
    stage_arm();
    expect_job();
    launch(0, 200);
    check_error(0, "empty job");
    dump_registers();
  endtask

  // TEST: LINK FLUSH AT A STOP
  // Raises ctrl_stop for the given cycles while the bench keeps offering words on every link and the stopped job's
  // last column beats. Every word and beat offered must be taken by the time ctrl_stop falls.
  task automatic flush_stop(int hold, int extra_words, string what, output longint stop_cycle);
    start_level = 0;
    stop_left = hold;
    model.stop();
    wait (ctrl_stop === 1'b1);
    stop_cycle = cycle;
    for (int d = 0; d < 4; d++) begin
      link_rate[d] = 100;
      for (int k = 0; k < extra_words; k++) link_queue[d].push_back($urandom);
    end
    release_col(stage.beats.size());
    stage.beats = {};
    wait (ctrl_stop === 1'b0);
    for (int d = 0; d < 4; d++) begin
      if (link_queue[d].size() != 0) begin
        fail($sformatf("%s: %0d words offered on %s_in during the stop were not taken", what, link_queue[d].size(),
                       direction_name[d]));
      end
      link_queue[d] = {};
    end
    if (col_queue.size() != 0) fail($sformatf("%s: %0d column beats offered during the stop were not taken", what, col_queue.size()));
  endtask

  // The stop is seen at the port at stop_cycle + 1 and acts from the next edge, so an output may still be loaded
  // at that edge and shows valid at stop_cycle + 2 at the latest. With every output always ready, a word is taken
  // in the cycle in which it shows, so the handshakes are checked as well.
  task automatic check_no_load(longint stop_cycle, bit always_ready, string what);
    for (int d = 0; d < 4; d++) begin
      foreach (out_rise_cycles[d][i]) begin
        if (out_rise_cycles[d][i] > stop_cycle + 2) begin
          fail($sformatf("%s: %s_out loaded a word %0d cycles after ctrl_stop rose", what, direction_name[d],
                         out_rise_cycles[d][i] - stop_cycle));
        end
      end
      if (!always_ready) continue;
      foreach (out_word_cycles[d][i]) begin
        if (out_word_cycles[d][i] > stop_cycle + 2) begin
          fail($sformatf("%s: %s_out gave a word %0d cycles after ctrl_stop rose, with the output always ready", what,
                         direction_name[d], out_word_cycles[d][i] - stop_cycle));
        end
      end
    end
  endtask

  task automatic wait_quiet(int timeout, string what);
    longint limit;
    limit = cycle + timeout;
    while ((stat_busy || out_valid[NORTH] || out_valid[EAST] || out_valid[SOUTH] || out_valid[WEST]) && cycle < limit) begin
      @(posedge clk);
    end
    if (stat_busy) fail($sformatf("%s: stat_busy still high %0d cycles after the stop", what, timeout));
    repeat (10) begin
      @(posedge clk);
      for (int d = 0; d < 4; d++) if (out_valid[d]) fail($sformatf("%s: %s_out offers a word after the flush", what, direction_name[d]));
    end
  endtask

  // Dense job on all four links, stopped with its outputs held (held = 1) or while words flow (held = 0)
  task automatic flush_dense(bit held);
    instr_t schedule [$];
    instr_t instr;
    int in_base [4];
    int out_base [4];
    longint stop_cycle;
    string what;

    what = held ? "link flush, outputs held" : "link flush, words flowing";
    instr = '0;
    instr.mac_op = MAC_DENSE;
    instr.mac_clear = 1'b1;
    instr.mac_acc = 2;
    instr.mac_w = 1;
    instr.in_src = link_source(WEST);
    for (int d = 0; d < 4; d++) instr.take[take_bit(d)] = 1'b1;
    instr = set_output(instr, NORTH, OUT_PASS);
    instr = set_output(instr, SOUTH, OUT_PASS);
    instr = set_output(instr, EAST, OUT_ACC);
    instr = set_output(instr, WEST, OUT_RP2);
    schedule = {};
    schedule.push_back(instr);

    // stopped job
    stage_random_registers();
    stage_program(schedule, 40, 0);
    stage_arm();
    for (int d = 0; d < 4; d++) begin
      for (int k = 0; k < 40; k++) stage_link(d, random_word());
    end
    expect_job();
    set_rates(held ? 100 : 30, held ? 100 : 70);
    for (int d = 0; d < 4; d++) begin
      out_rate[d] = held ? 0 : 100;
      in_base[d] = link_in_count[d];
      out_base[d] = link_out_count[d];
      out_rise_cycles[d] = {};
      out_word_cycles[d] = {};
    end
    start_job(1);
    if (held) begin
      wait (out_valid[NORTH] && out_valid[EAST] && out_valid[SOUTH] && out_valid[WEST]);
      repeat (20) @(posedge clk);
    end else begin
      wait_words(EAST, out_base[EAST] + 6, 1000, what);
    end
    for (int d = 0; d < 4; d++) begin
      if (link_queue[d].size() == 0) fail($sformatf("%s: no word left to offer on %s_in at the stop (bench fault)", what, direction_name[d]));
    end
    $display("%s: %0d/%0d/%0d/%0d words taken before the stop", what, link_in_count[0] - in_base[0],
             link_in_count[1] - in_base[1], link_in_count[2] - in_base[2], link_in_count[3] - in_base[3]);
    flush_stop(60, 6, what, stop_cycle);

    // A held word stays until its handshake. The monitor sees each word go once and in the model's order, and the
    // output may hold more than one word loaded before the stop.
    if (held) begin
      repeat (20) @(posedge clk);
      for (int d = 0; d < 4; d++) begin
        if (!out_valid[d]) fail($sformatf("%s: %s_out dropped its word before the handshake", what, direction_name[d]));
        out_rate[d] = 100;
      end
    end
    wait_quiet(200, what);
    for (int d = 0; d < 4; d++) begin
      if (held && link_out_count[d] == out_base[d]) fail($sformatf("%s: the held word on %s_out never went", what, direction_name[d]));
    end
    $display("%s: %0d/%0d/%0d/%0d words out in all", what, link_out_count[0] - out_base[0], link_out_count[1] - out_base[1],
             link_out_count[2] - out_base[2], link_out_count[3] - out_base[3]);
    check_no_load(stop_cycle, !held, what);
    check_error(0, what);

    // The next job with no reset sees only words sent after the flush.
    for (int d = 0; d < 4; d++) begin
      model.link_out[d] = {};
      model.link_in[d] = {};
    end
    stage_random_registers();
    set_rates(40, 100);
    for (int d = 0; d < 4; d++) in_base[d] = link_in_count[d];
    run_program(schedule, 12, 0, PAIR_ANY);
    check_error(0, $sformatf("%s, next job", what));
    $display("%s: the next job took %0d/%0d/%0d/%0d words, all sent after the flush", what, link_in_count[0] - in_base[0],
             link_in_count[1] - in_base[1], link_in_count[2] - in_base[2], link_in_count[3] - in_base[3]);
  endtask

  task automatic test_link_flush();
    flush_dense(1);
    flush_dense(0);
    dump_registers();
  endtask

  // Wide job stopped with the second pair's rounds in the link receive buffers and the rest still offered
  task automatic test_link_flush_wide();
    instr_t schedule [$];
    int config_beats;
    int in_base [4];
    int north_base;
    longint stop_cycle;
    string what;

    what = "link flush, wide";
    schedule = {};
    schedule.push_back(sparse_slot(4, NORTH));
    set_rates(100, 100);
    stage_program(schedule, 3, 1);
    stage_arm();
    config_beats = stage.beats.size();
    for (int k = 0; k < 3; k++) stage_pair('1, '1, 1, own_rows());
    expect_job();
    for (int d = 0; d < 4; d++) begin
      in_base[d] = link_in_count[d];
      out_rise_cycles[d] = {};
      out_word_cycles[d] = {};
    end
    north_base = link_out_count[NORTH];
    release_col(config_beats + 4);
    release_words(3 * 7);
    start_level = 1;
    wait_words(NORTH, north_base + 1, 1000, what);
    repeat (20) @(posedge clk);

    // Seven rounds make the first pair's tail, so a word past them waits for the second pair.
    for (int d = 0; d < 4; d++) begin
      if (link_in_count[d] - in_base[d] <= 7) begin
        fail($sformatf("%s: %0d words taken on %s_in, expected a round of the second pair waiting", what,
                       link_in_count[d] - in_base[d], direction_name[d]));
      end
    end
    if (!stat_busy) fail($sformatf("%s: job ended before the stop", what));
    $display("%s: %0d/%0d/%0d/%0d words taken before the stop", what, link_in_count[0] - in_base[0],
             link_in_count[1] - in_base[1], link_in_count[2] - in_base[2], link_in_count[3] - in_base[3]);
    flush_stop(40, 4, what, stop_cycle);
    wait_quiet(200, what);
    check_no_load(stop_cycle, 1, what);
    check_error(0, what);

    // The next wide job takes its own rounds only.
    for (int d = 0; d < 4; d++) begin
      model.link_out[d] = {};
      model.link_in[d] = {};
    end
    set_rates(40, 100);
    run_program(schedule, 3, 1, PAIR_MANY);
    check_error(0, $sformatf("%s, next job", what));
    dump_registers();
  endtask

  // TEST: ERROR CLEARED BY A RISE OF CTRL_START
  // The model has no ctrl_start, so its error flag is cleared here at each rise.
  task automatic error_beat(string what);
    bit was_low;
    longint limit;
    was_low = !stat_error;
    stage_col(KIND_CONFIG, own_rows(), config_data(8'($urandom_range(8'h34, 8'hFF)), tile_col, $urandom));
    release_all();
    limit = cycle + 200;
    while (!stat_error && cycle < limit) @(posedge clk);
    if (!was_low || !stat_error) fail($sformatf("%s: no rising edge of stat_error", what));
    wait_idle(4);
    check_error(1, what);
  endtask

  task automatic test_error_rise();
    set_rates(100, 100);
    for (int variant = 0; variant < 2; variant++) begin
      start_level = variant == 0;
      repeat (6) @(posedge clk);
      check_error(0, "before the first bad beat");
      error_beat($sformatf("first bad beat, ctrl_start %0d", variant == 0));
      if (variant == 0) begin
        start_level = 0;
        repeat (8) @(posedge clk);
        check_error(1, "ctrl_start lowered with no start");
      end
      start_level = 1;
      model.error = 0;
      repeat (6) @(posedge clk);
      check_error(0, "ctrl_start raised with no start");
      if (stat_busy) fail("ctrl_start raised with no start: stat_busy high");
      error_beat("second bad beat after the rise");
      start_level = 0;
      repeat (6) @(posedge clk);
      start_level = 1;
      model.error = 0;
      repeat (6) @(posedge clk);
      check_error(0, "ctrl_start raised after the second bad beat");
    end

    // a job still runs after it
    start_level = 0;
    dump_registers();
    check_error(0, "job after the rises");
  endtask

  // TEST: RESET IN MID-TRAFFIC
  task automatic stage_pass_job(int iterations);
    instr_t schedule [$];
    instr_t instr;
    instr = '0;
    for (int d = 0; d < 4; d++) begin
      instr = set_output(instr, d, OUT_PASS);
      instr.take[take_bit(d)] = 1'b1;
    end
    schedule.push_back(instr);
    instr = '0;
    instr.mac_w = 3;
    schedule.push_back(set_output(instr, EAST, OUT_RP2));
    stage_program(schedule, iterations, 0);
    stage_arm();
    for (int k = 0; k < iterations; k++) begin
      for (int d = 0; d < 4; d++) stage_link(d, $urandom);
    end
  endtask

  task automatic test_reset_traffic();
    instr_t schedule [$];
    instr_t instr;
    style_t style;
    logic [63:0] a_map;
    logic [63:0] b_map;

    for (int round = 0; round < 3; round++) begin
      set_rates(40, 100);

      // a long job with traffic on every port, sparse in wide mode in round 1
      schedule = {};
      instr = '0;
      if (round == 1) begin
        instr.mac_op = MAC_SPARSE;
        instr.mac_acc = 1;
        instr = set_output(instr, NORTH, OUT_ACC);
      end else begin
        for (int d = 0; d < 4; d++) begin
          instr = set_output(instr, d, OUT_PASS);
          instr.take[take_bit(d)] = 1'b1;
        end
      end
      schedule.push_back(instr);
      stage_program(schedule, 200, round == 1);
      stage_arm();
      for (int k = 0; k < 200; k++) begin
        if (round == 1) begin
          make_maps(PAIR_ANY, a_map, b_map);
          stage_pair(a_map, b_map, 1, own_rows());
        end else begin
          for (int d = 0; d < 4; d++) stage_link(d, $urandom);
          if ($urandom_range(3) == 0) stage_col(KIND_VALUES, 4'hF << (tile_row + 1), {$urandom, $urandom});
        end
      end
      expect_job();
      start_job(1);
      repeat ($urandom_range(60, 200)) @(posedge clk);
      if (round == 2) begin
        wait_done(40000);
        stage_write(ADDR_ITER, 32'd3);
        stage_arm();
        start_level = 0;
        release_all();
        wait_idle(6);
        if (!stat_busy) fail("stat_busy low while armed before the reset");
      end

      // reset in mid-traffic, with the next job offered in the first cycle after it
      start_level = 0;
      reset_left = min_reset_cycles;
      wait (rst_n === 1'b0);
      if (round < 2) begin
        stage_write(ADDR_RF + 8'd3, 32'h1234_5678 + 32'(round));
        stage_pass_job(20);
        expect_job();
        release_all();
      end
      wait (rst_n === 1'b1);

      // an ARM from before the reset must not start a job
      if (round == 2) begin
        instr = '0;
        instr.mac_w = 3;
        schedule = {};
        schedule.push_back(set_output(instr, NORTH, OUT_RP2));
        stage_program(schedule, 3, 0);
        release_all();
        wait_idle(4);
        start_level = 1;
        repeat (40) @(posedge clk);
        if (stat_busy) fail("a tile armed before the reset is busy after it");
        start_level = 0;
        stage_pass_job(20);
        expect_job();
        release_all();
      end
      start_level = 1;
      wait_done(20000);
      dump_registers();
    end

    // pairs held in the gather unit across a reset
    // The first job after the reset ends on a pair whose unmatched tail is held back. The tile must wait for
    // that tail, because pairs filled in before the reset no longer exist, and must flag no error when it comes.
    for (int held = 0; held < 2; held++) begin
      set_rates(40, 100);
      col_rate = 100;
      if (held == 0) begin
        stage_write(ADDR_MODE, 32'd0);
        for (int k = 0; k < 2; k++) begin
          make_maps(PAIR_FEW, a_map, b_map);
          stage_pair(a_map, b_map, 0, own_rows());
        end
        release_all();
        wait_idle(20);
      end else begin
        schedule = {};
        instr = '0;
        instr.mac_op = MAC_SPARSE;
        instr.mac_acc = 2;
        schedule.push_back(set_output(instr, NORTH, OUT_ACC));
        out_rate[NORTH] = 0;
        stage.job(schedule, 8, 0, PAIR_FEW);
        expect_job();
        start_job(1);
        repeat (120) @(posedge clk);
        if (!stat_busy) fail("sparse job with a blocked output not busy before the reset");
      end
      do_reset(min_reset_cycles);

      set_rates(40, 100);
      col_rate = 100;
      for (int d = 0; d < 4; d++) link_rate[d] = 100;
      schedule = {};
      instr = '0;
      instr.mac_op = MAC_SPARSE;
      instr.mac_clear = 1'b1;
      instr.mac_acc = 5;
      schedule.push_back(set_output(instr, EAST, OUT_ACC));
      stage_program(schedule, 1, 1'(held));
      stage_arm();
      a_map = '1;
      b_map = 64'($urandom_range(15));
      stage_pair(a_map, b_map, 1'(held), own_rows());
      expect_job();

      // Matches all lie in the first chunk. Column mode holds back the beats after it, wide mode the rounds.
      release_col(stage.beats.size() - (held == 0 ? value_beats(0, stream_length(a_map, b_map)) - 2 : 0));
      start_level = 1;
      repeat (40) @(posedge clk);
      if (!stat_busy) fail("job ended before the unmatched tail of its pair came in");
      release_all();
      wait_done(2000);
      check_error(0, "unmatched pair tail after a reset");
      dump_registers();
    end

    style = default_style();
    random_jobs(4, style, 4, 10, 0, PAIR_ANY, 30, 100);
  endtask

  // TEST: RESET AT MINIMUM LENGTH FROM A RANDOM STATE
  task automatic test_reset_random();
    style_t style;
    instr_t schedule [$];
    logic [31:0] words [$];

    style = default_style();
    for (int round = 0; round < 4; round++) begin
      random_drive = 1;
      repeat ($urandom_range(20, 300)) @(posedge clk);
      reset_left = min_reset_cycles;
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1);
      if (random_drive) fail("random drive still on after reset (bench fault)");
      start_level = 0;
      set_rates(30, 100);

      // registers cleared: an empty context store does nothing
      stage_write(ADDR_II, 32'd15);
      stage_write(ADDR_ITER, 32'd3);
      stage_arm();
      expect_job();
      words = {};
      for (int d = 0; d < 4; d++) expect_words(d, words, "cleared context store");
      launch(1'($urandom_range(1)), 2000);
      dump_registers();
      random_jobs(2, style, 6, 8, 0, PAIR_ANY, 30, 100);
    end
  endtask

  // MAIN
  // A run can hold several tests (+test=sparse_latency,sparse_issue +seed=8,13), so that the bench stays within
  // twelve runs. Each test after the first starts from a reset of its own, with its own seed and straps.
  function automatic void split_list(string text, ref string items [$]); /* verilator no_inline_task */
    int start;
    items = {};
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic run_test();
    case (test_name)
      "rf_timing": test_rf_timing();
      "alu": test_alu();
      "dense": begin
        test_dense();
        test_arm_config();
      end
      "arm_config": test_arm_config();
      "links": test_links();
      "broadcast": test_broadcast();
      "sparse_rate": test_sparse_rate();
      "sparse_column": test_sparse_column();
      "sparse_latency": test_sparse_latency();
      "sparse_issue": test_sparse_issue();
      "sparse_mixed": test_sparse_mixed();
      "errors": begin
        test_errors();
        test_error_rise();
        test_link_flush();
        test_link_flush_wide();
      end
      "error_rise": test_error_rise();
      "link_flush": test_link_flush();
      "link_flush_wide": test_link_flush_wide();
      "reset_traffic": test_reset_traffic();
      "reset_random": test_reset_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    if (!expectations_empty()) fail($sformatf("words still expected at the end: %s", pending_state()));
    $display("jobs %0d, words out %0d/%0d/%0d/%0d, column beats in %0d, passed %0d, cycles %0d", model.job_count,
             link_out_count[0], link_out_count[1], link_out_count[2], link_out_count[3], col_in_count, col_out_count, cycle);
  endtask

  initial begin
    string test_text;
    string seed_text;
    string tests [$];
    string seeds [$];

    direction_name = '{"north", "east", "south", "west"};
    if (!$value$plusargs("test=%s", test_text)) test_text = "rf_timing";
    if (!$value$plusargs("seed=%s", seed_text)) seed_text = "1";
    split_list(test_text, tests);
    split_list(seed_text, seeds);
    test_name = tests[0];
    seed = seeds[0].atoi();
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    cycle = 0;
    watchdog_cycles = 400000;
    min_reset_cycles = int'($ceil(80.0 / (period_ns > 0.0 ? period_ns : 1.111)));
    if (seeds.size() != tests.size()) fail($sformatf("%0d tests and %0d seeds", tests.size(), seeds.size()));
    foreach (tests[t]) begin
      if (tests.size() > 1 && tests[t] == "reset_random") fail("reset_random drives every input from time zero and runs alone");
    end
    random_drive = test_name == "reset_random";
    check_reset_ready = test_name == "reset_random" || test_name == "reset_traffic";
    rst_n = random_drive;
    reset_left = random_drive ? 0 : min_reset_cycles;
    reset_edges = 0;
    start_level = 0;
    stop_left = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    tile_row = 2'($urandom);
    if (test_name == "links") tile_row = 2'($urandom_range(2));
    tile_col = 2'($urandom);
    col_in_valid = 1'b0;
    for (int d = 0; d < 4; d++) in_valid[d] = 1'b0;
    set_rates(100, 100);
    model = new(int'(tile_row), int'(tile_col));
    stage = new(model);
    set_straps(int'(tile_row), int'(tile_col));
    $display("test %s seed %0d row %0d column %0d period %0.3f ns reset %0d cycles", test_name, seed, tile_row, tile_col,
             period_ns, min_reset_cycles);

    if (!random_drive) wait (rst_n === 1'b1);
    repeat (2) @(posedge clk);
    run_test();

    for (int t = 1; t < tests.size(); t++) begin
      start_level = 0;
      stop_left = 0;
      reset_left = min_reset_cycles;
      wait (rst_n === 1'b0);
      test_name = tests[t];
      seed = seeds[t].atoi();
      void'($urandom(seed));
      check_reset_ready = test_name == "reset_traffic";
      tile_row = 2'($urandom);
      if (test_name == "links") tile_row = 2'($urandom_range(2));
      tile_col = 2'($urandom);
      set_rates(100, 100);
      model = new(int'(tile_row), int'(tile_col));
      stage = new(model);
      set_straps(int'(tile_row), int'(tile_col));
      $display("test %s seed %0d row %0d column %0d period %0.3f ns reset %0d cycles", test_name, seed, tile_row, tile_col,
               period_ns, min_reset_cycles);
      wait (rst_n === 1'b1);
      repeat (2) @(posedge clk);
      run_test();
    end

    $display("BENCH PASS");
    $finish;
  end

endmodule
