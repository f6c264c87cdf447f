`timescale 1ns/1ps

module cgra_top_tb;
  import cgra_top_model::*;

  // PORTS
  logic clk;
  logic rst_n;
  logic ev_clk;
  logic ev_rst_n;
  logic event_start;
  wire event_done;
  wire event_error;
  wire [3:0] sp_rd_req_valid;
  logic [3:0] sp_rd_req_ready;
  wire [63:0] sp_rd_req_addr;
  logic [3:0] sp_rd_valid;
  wire [3:0] sp_rd_ready;
  logic [255:0] sp_rd_data;
  wire sp_wr_valid;
  logic sp_wr_ready;
  wire [15:0] sp_wr_addr;
  wire [127:0] sp_wr_data;
  logic scan_en;
  logic test_mode;
  logic [31:0] scan_in;
  wire [31:0] scan_out;

  cgra_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ev_clk(ev_clk),
    .ev_rst_n(ev_rst_n),
    .event_start(event_start),
    .event_done(event_done),
    .event_error(event_error),
    .sp_rd_req_valid(sp_rd_req_valid),
    .sp_rd_req_ready(sp_rd_req_ready),
    .sp_rd_req_addr(sp_rd_req_addr),
    .sp_rd_valid(sp_rd_valid),
    .sp_rd_ready(sp_rd_ready),
    .sp_rd_data(sp_rd_data),
    .sp_wr_valid(sp_wr_valid),
    .sp_wr_ready(sp_wr_ready),
    .sp_wr_addr(sp_wr_addr),
    .sp_wr_data(sp_wr_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  localparam real EV_PERIOD_NS = 5.0;
  localparam real RESET_NS = 80.0;      // 16 ev_clk cycles, the minimum length
  localparam int PORT_MODEL = 0;
  localparam int PORT_RANDOM = 1;

  string test_name;
  int seed;
  real period_ns;
  int latency_min [0:3];
  int latency_max [0:3];
  int gap_percent [0:3];
  int request_ready_percent;
  int write_ready_percent;
  int port_mode;
  bit random_starts;
  bit hold_write;
  int keep_stale;                       // stream whose oldest outstanding read survives a core reset
  int hold_read [0:3];                  // responses stop before this read, or -1
  bit free_running;
  longint job_timeout;

  // COUNTERS
  longint cycle;
  longint ev_cycle;
  int failures;

  // SCRATCHPAD READ QUEUES
  logic [15:0] queue_address [0:3][0:15];
  longint queue_due [0:3][0:15];
  int queue_head [0:3];
  int queue_count [0:3];
  bit stale_held [0:3];
  logic [63:0] stale_data [0:3];
  bit stale_offer [0:3];
  bit offering_stale [0:3];
  int stale_taken;
  longint stale_taken_cycle;
  real stale_taken_time;

  // JOB STATE
  bit job_open;
  bit start_allowed;
  int read_index [0:3];
  int data_index [0:3];
  int lines_written [0:3];
  int lines_total;
  int lines_expected;
  longint job_open_cycle;
  real job_open_time;
  longint last_write_cycle;
  real last_write_time;
  real last_read_time;
  longint error_beat_cycle;
  longint dense_tile_beats;
  longint first_dense_cycle;
  longint dense_beats_received;

  // EVENT STATE
  bit start_request;
  real start_drive_time;
  longint last_start_ev;
  int done_pulses;
  int error_pulses;
  longint last_done_ev;
  longint last_error_ev;
  longint previous_error_ev;
  real last_done_time;
  real last_error_time;
  bit done_previous;
  bit error_previous;
  int lines_at_done;
  int done_mark;
  int error_mark;
  int core_reset_edges;
  int ev_reset_edges;
  bit x_check;
  real core_release_time;
  real ev_release_time;

  // REPORTING
  task automatic finish_bench();
    if (failures == 0 && model_faults == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures, %0d model faults", failures, model_faults);
    $finish;
  endtask

  task automatic fail(input string message);
    failures = failures + 1;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  always begin : failure_limit
    wait (failures >= 25);
    finish_bench();
  end

  // CLOCKS
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The event clock starts at a phase taken from the seed, so the two clocks meet differently in every run.
  initial begin : event_clock
    int phase_seed;
    ev_clk = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    #(0.1 + 0.0373 * ((phase_seed * 37) % 131));
    forever #(EV_PERIOD_NS / 2.0) ev_clk = ~ev_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // SCRATCHPAD READ PORT
  task automatic open_job();
    job_open = 1'b1;
    job_open_cycle = cycle;
    job_open_time = $realtime;
    for (int k = 0; k < 4; k++) begin
      read_index[k] = 0;
      data_index[k] = 0;
      lines_written[k] = 0;
    end
    lines_total = 0;
    lines_expected = 0;
    for (int k = 0; k < 4; k++)
      lines_expected = lines_expected + expected_lines[k];
    error_beat_cycle = -1;
    dense_tile_beats = 0;
    dense_beats_received = 0;
    first_dense_cycle = -1;
    last_write_cycle = -1;
  endtask

  task automatic close_job();
    job_open = 1'b0;
    start_allowed = 1'b0;
  endtask

  task automatic take_request(input int k, input logic [15:0] address);
    int i;
    if (free_running && job_open && k == 0 && read_index[0] >= expected_reads[0])
      read_index[0] = 0;
    if (!job_open && start_allowed && k == 0)
      open_job();
    if (!job_open)
      fail($sformatf("stream %0d reads %h with no job asked for", k, address));
    else begin
      i = read_index[k];
      if (i >= expected_reads[k])
        fail($sformatf("stream %0d read %0d at %h beyond the %0d reads of the job", k, i, address, expected_reads[k]));
      else if (address !== expected_address[k][i])
        fail($sformatf("stream %0d read %0d at %h, expected %h", k, i, address, expected_address[k][i]));
      if (k == 0 && i == 1 && data_index[0] < 1)
        fail("descriptor payload read before its header arrived");
      if ((k != 0 || i >= descriptor_reads) && data_index[0] < descriptor_reads && !free_running)
        fail($sformatf("stream %0d read before the last descriptor beat arrived", k));
      if (error_beat_cycle >= 0 && cycle > error_beat_cycle + 16)
        fail($sformatf("stream %0d read %0d cycles after the bad beat", k, cycle - error_beat_cycle));
      read_index[k] = i + 1;
    end
    if (queue_count[k] >= 8)
      fail($sformatf("more than eight reads outstanding on stream %0d", k));
    if (queue_count[k] < 16) begin
      queue_address[k][(queue_head[k] + queue_count[k]) % 16] = address;
      queue_due[k][(queue_head[k] + queue_count[k]) % 16] = cycle + random_range(latency_min[k], latency_max[k]);
      queue_count[k] = queue_count[k] + 1;
    end
  endtask

  task automatic take_response(input int k);
    int i;
    if (offering_stale[k]) begin
      offering_stale[k] = 1'b0;
      stale_taken = stale_taken + 1;
      stale_taken_cycle = cycle;
      stale_taken_time = $realtime;
      return;
    end
    if (queue_count[k] == 0) begin
      fail($sformatf("stream %0d data handshake with no response offered", k));
      return;
    end
    queue_head[k] = (queue_head[k] + 1) % 16;
    queue_count[k] = queue_count[k] - 1;
    if (!job_open)
      return;
    i = data_index[k];
    if (i < expected_reads[k]) begin
      if (expected_class[k][i] == CLASS_DENSE) begin
        dense_tile_beats = dense_tile_beats + popcount(64'(expected_rows[k][i]));
        dense_beats_received = dense_beats_received + 1;
        if (first_dense_cycle < 0)
          first_dense_cycle = cycle;
      end
      if (expect_error && k == error_stream && i == error_read)
        error_beat_cycle = cycle;
    end
    data_index[k] = i + 1;
    last_read_time = $realtime;
  endtask

  always @(posedge clk) begin : read_port
    logic [63:0] data;
    logic [31:0] bits;
    for (int k = 0; k < 4; k++) begin
      if (port_mode == PORT_RANDOM) begin
        bits = random_word();
        sp_rd_req_ready[k] <= bits[0];
        sp_rd_valid[k] <= bits[1] & bits[2];
        sp_rd_data[64*k +: 64] <= {random_word(), random_word()};
      end else if (rst_n !== 1'b1) begin
        sp_rd_req_ready[k] <= 1'b0;
        sp_rd_valid[k] <= 1'b0;
      end else begin
        if (sp_rd_req_valid[k] === 1'b1 && sp_rd_req_ready[k] === 1'b1)
          take_request(k, sp_rd_req_addr[16*k +: 16]);
        if (sp_rd_valid[k] === 1'b1 && sp_rd_ready[k] === 1'b1)
          take_response(k);
        sp_rd_req_ready[k] <= random_chance(request_ready_percent);
        if (sp_rd_valid[k] === 1'b1 && sp_rd_ready[k] !== 1'b1) begin
          // hold valid and data until the handshake
        end else if (stale_offer[k] && queue_count[k] == 0) begin
          stale_offer[k] = 1'b0;
          offering_stale[k] = 1'b1;
          sp_rd_valid[k] <= 1'b1;
          sp_rd_data[64*k +: 64] <= stale_data[k];
        end else if (queue_count[k] > 0 && queue_due[k][queue_head[k]] <= cycle + 1 && !(hold_read[k] >= 0 && data_index[k] >= hold_read[k])
                     && !random_chance(gap_percent[k])) begin
          sp_rd_valid[k] <= 1'b1;
          sp_rd_data[64*k +: 64] <= memory[queue_address[k][queue_head[k]]];
        end else begin
          sp_rd_valid[k] <= 1'b0;
          sp_rd_data[64*k +: 64] <= {random_word(), random_word()};
        end
      end
    end
  end

  // The port logic of the SoC is reset with rst_n, which drops every response still queued.
  always @(negedge rst_n) begin
    if (job_open)
      $display("core reset at %0.3f ns aborts the job after %0d lines", $realtime, lines_total);
    close_job();
    free_running = 1'b0;
    clear_core_state();
    for (int k = 0; k < 4; k++) begin
      if (keep_stale == k && queue_count[k] > 0) begin
        stale_held[k] = 1'b1;
        stale_data[k] = memory[queue_address[k][queue_head[k]]];
        keep_stale = -1;
      end
      queue_count[k] = 0;
      offering_stale[k] = 1'b0;
    end
    sp_rd_valid = 4'd0;
  end

  always @(posedge rst_n) begin
    core_release_time = $realtime;
    if ($test$plusargs("verbose"))
      $display("%0.3f ns: rst_n released", $realtime);
  end

  always @(negedge rst_n)
    if ($test$plusargs("verbose"))
      $display("%0.3f ns: rst_n asserted", $realtime);

  always @(ev_rst_n)
    if ($test$plusargs("verbose"))
      $display("%0.3f ns: ev_rst_n %b", $realtime, ev_rst_n);

  always @(posedge ev_rst_n)
    ev_release_time = $realtime;

  // SCRATCHPAD WRITE PORT
  task automatic take_write(input logic [15:0] address, input logic [127:0] data);
    int column;
    logic [127:0] expected;
    if (!job_open) begin
      fail($sformatf("line write at %h with no job running", address));
      return;
    end
    // Columns may share an output region, so a line goes to a column whose next line it equals, if there is one.
    column = -1;
    for (int k = 0; k < 4; k++)
      if (column < 0 && lines_written[k] < expected_lines[k] && expected_line_address[k][lines_written[k]] == address
          && expected_line[k][lines_written[k]] === data)
        column = k;
    for (int k = 0; k < 4; k++)
      if (column < 0 && lines_written[k] < expected_lines[k] && expected_line_address[k][lines_written[k]] == address)
        column = k;
    if (column < 0) begin
      fail($sformatf("unexpected line write at %h data %h", address, data));
      return;
    end
    expected = expected_line[column][lines_written[column]];
    if (!expect_error) begin
      if (data !== expected)
        fail($sformatf("column %0d line %0d at %h is %h, expected %h", column, lines_written[column], address, data, expected));
    end else begin
      for (int w = 0; w < 4; w++)
        if (data[32*w +: 32] !== expected[32*w +: 32] && data[32*w +: 32] !== 32'd0)
          fail($sformatf("aborted job: column %0d line at %h word %0d is %h, expected %h or zero", column, address, w, data[32*w +: 32], expected[32*w +: 32]));
    end
    lines_written[column] = lines_written[column] + 1;
    lines_total = lines_total + 1;
    last_write_cycle = cycle;
    last_write_time = $realtime;
  endtask

  always @(posedge clk) begin : write_port
    logic [31:0] bits;
    if (port_mode == PORT_RANDOM) begin
      bits = random_word();
      sp_wr_ready <= bits[0];
    end else begin
      if (rst_n === 1'b1 && sp_wr_valid === 1'b1 && sp_wr_ready === 1'b1)
        take_write(sp_wr_addr, sp_wr_data);
      sp_wr_ready <= !hold_write && random_chance(write_ready_percent);
    end
  end

  // PORT PROTOCOL
  logic [3:0] previous_request_valid;
  logic [3:0] previous_request_ready;
  logic [63:0] previous_request_address;
  logic previous_write_valid;
  logic previous_write_ready;
  logic [15:0] previous_write_address;
  logic [127:0] previous_write_data;
  bit previous_running;

  always @(posedge clk) begin : protocol
    if (previous_running && rst_n === 1'b1 && port_mode == PORT_MODEL) begin
      for (int k = 0; k < 4; k++)
        if (previous_request_valid[k] === 1'b1 && previous_request_ready[k] !== 1'b1
            && (sp_rd_req_valid[k] !== 1'b1 || sp_rd_req_addr[16*k +: 16] !== previous_request_address[16*k +: 16]))
          fail($sformatf("stream %0d request dropped or changed before its handshake", k));
      if (previous_write_valid === 1'b1 && previous_write_ready !== 1'b1
          && (sp_wr_valid !== 1'b1 || sp_wr_addr !== previous_write_address || sp_wr_data !== previous_write_data))
        fail("line write dropped or changed before its handshake");
    end
    previous_request_valid <= sp_rd_req_valid;
    previous_request_ready <= sp_rd_req_ready;
    previous_request_address <= sp_rd_req_addr;
    previous_write_valid <= sp_wr_valid;
    previous_write_ready <= sp_wr_ready;
    previous_write_address <= sp_wr_addr;
    previous_write_data <= sp_wr_data;
    previous_running <= (rst_n === 1'b1) && port_mode == PORT_MODEL;
  end

  // RESET BEHAVIOUR AND UNKNOWNS
  // The synchronizer and the reset tree need a few edges before the outputs follow rst_n.
  always @(posedge clk) begin : core_reset_check
    if (rst_n === 1'b0)
      core_reset_edges = core_reset_edges + 1;
    else
      core_reset_edges = 0;
    // A domain is in reset from the third edge after its pin falls, so its outputs are low from the fourth.
    if (core_reset_edges >= 4 && (sp_rd_ready !== 4'd0 || sp_wr_valid !== 1'b0 || sp_rd_req_valid !== 4'd0))
      fail($sformatf("scratchpad port active in core reset: sp_rd_ready %b sp_wr_valid %b sp_rd_req_valid %b",
                     sp_rd_ready, sp_wr_valid, sp_rd_req_valid));
    // Each signal is tested on its own because Icarus misreads $isunknown of a concatenation.
    if (x_check && ($isunknown(sp_rd_req_valid) || $isunknown(sp_rd_ready) || $isunknown(sp_wr_valid)))
      fail($sformatf("unknown control output: sp_rd_req_valid %b sp_rd_ready %b sp_wr_valid %b",
                     sp_rd_req_valid, sp_rd_ready, sp_wr_valid));
  end

  // EVENT PORT
  always @(posedge ev_clk) begin : event_monitor
    bit done_now;
    bit error_now;
    ev_cycle = ev_cycle + 1;
    if (ev_rst_n === 1'b0)
      ev_reset_edges = ev_reset_edges + 1;
    else
      ev_reset_edges = 0;
    done_now = (event_done === 1'b1);
    error_now = (event_error === 1'b1);
    if (x_check && ($isunknown(event_done) || $isunknown(event_error)))
      fail($sformatf("unknown event output: event_done %b event_error %b", event_done, event_error));
    if (ev_reset_edges >= 4 && (event_done !== 1'b0 || event_error !== 1'b0))
      fail("event output high in event reset");
    if (test_mode === 1'b1 && ev_reset_edges >= 2 && (event_done !== 1'b0 || event_error !== 1'b0))
      fail("event output high after the first edge of an event reset in test mode");
    if (done_now) begin
      done_pulses = done_pulses + 1;
      if ($test$plusargs("verbose"))
        $display("%0.3f ns: event_done, %0.3f ns after the last line", $realtime, $realtime - last_write_time);
      last_done_ev = ev_cycle;
      last_done_time = $realtime;
      lines_at_done = lines_total;
      if (done_previous && x_check)
        fail("event_done longer than one ev_clk cycle");
    end
    if (error_now) begin
      error_pulses = error_pulses + 1;
      if ($test$plusargs("verbose"))
        $display("%0.3f ns: event_error", $realtime);
      previous_error_ev = last_error_ev;
      last_error_ev = ev_cycle;
      last_error_time = $realtime;
      if (error_previous && x_check)
        fail("event_error longer than one ev_clk cycle");
    end
    done_previous = done_now;
    error_previous = error_now;
  end

  always @(posedge ev_clk) begin : start_driver
    if (random_starts)
      event_start <= random_chance(8);
    else if (start_request) begin
      event_start <= 1'b1;
      start_request = 1'b0;
      last_start_ev = ev_cycle;
      start_drive_time = $realtime;
    end else
      event_start <= 1'b0;
  end

  // WATCHDOG
  initial begin : watchdog
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us))
      limit_us = 400.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going at %0.1f us", limit_us));
    finish_bench();
  end

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ev(input int count);
    repeat (count) @(posedge ev_clk);
  endtask

  // The request is set just after an edge, so the driver takes it at the next edge without a race.
  task automatic raise_start();
    #(0.01);
    start_request = 1'b1;
    wait (!start_request);
  endtask

  // Returns at the ev_clk edge that drives event_start high, at least twelve cycles after the last pulse.
  task automatic request_start();
    @(posedge ev_clk);
    while (ev_cycle < last_start_ev + 12)
      @(posedge ev_clk);
    raise_start();
  endtask

  // Raises event_start for one ev_clk cycle, at least twelve cycles after the last pulse.
  task automatic pulse_start();
    request_start();
    @(posedge ev_clk);
  endtask

  // Pulse sampled by the design at the edge-th ev_clk edge from now.
  task automatic pulse_start_after(input int edge_count);
    repeat (edge_count - 2) @(posedge ev_clk);
    raise_start();
    @(posedge ev_clk);
  endtask

  // Like pulse_start, and gives the count of the ev_clk edge that samples the pulse.
  task automatic pulse_start_edge(output longint sampled);
    pulse_start();
    #(0.01);
    sampled = ev_cycle;
  endtask

  // A start pulse requested so that the ev_clk edge with count target samples it.
  task automatic pulse_start_sampled_at(input longint target, output longint sampled);
    while (ev_cycle < target - 2) begin
      @(posedge ev_clk);
      #(0.01);
    end
    start_request = 1'b1;
    wait (!start_request);
    @(posedge ev_clk);
    #(0.01);
    sampled = ev_cycle;
  endtask

  task automatic mark_events();
    done_mark = done_pulses;
    error_mark = error_pulses;
  endtask

  task automatic start_job();
    mark_events();
    start_allowed = 1'b1;
    pulse_start();
  endtask

  task automatic start_job_edge(output longint sampled);
    mark_events();
    start_allowed = 1'b1;
    pulse_start_edge(sampled);
  endtask

  // Starts the job with a pulse sampled at the given ev_clk edge from now and runs it to its end.
  task automatic run_job_at_edge(input string name, input int edge_count);
    start_allowed = 1'b1;
    pulse_start_after(edge_count);
    finish_job(name);
  endtask

  // Waits up to job_timeout cycles for an event_done after the mark.
  task automatic wait_done();
    longint limit;
    limit = cycle + job_timeout;
    while (done_pulses == done_mark && cycle < limit)
      @(posedge clk);
  endtask

  task automatic check_pulses(input string name, input int done_count, input int error_count);
    if (done_pulses != done_mark + done_count || error_pulses != error_mark + error_count)
      fail($sformatf("%s: %0d event_done and %0d event_error pulses, expected %0d and %0d", name,
                     done_pulses - done_mark, error_pulses - error_mark, done_count, error_count));
  endtask

  task automatic check_job(input string name);
    if (!job_open) begin
      fail($sformatf("%s: no descriptor read", name));
      return;
    end
    if (done_pulses != done_mark + 1)
      fail($sformatf("%s: %0d event_done pulses", name, done_pulses - done_mark));
    if (expect_error) begin
      if (error_pulses != error_mark + 1)
        fail($sformatf("%s: %0d event_error pulses, expected one", name, error_pulses - error_mark));
      else if (last_error_ev != last_done_ev)
        fail($sformatf("%s: event_error in ev_clk cycle %0d, event_done in %0d", name, last_error_ev, last_done_ev));
    end else if (error_pulses != error_mark)
      fail($sformatf("%s: unexpected event_error", name));
    for (int k = 0; k < 4; k++) begin
      if (!expect_error && read_index[k] != expected_reads[k])
        fail($sformatf("%s: stream %0d made %0d of %0d reads", name, k, read_index[k], expected_reads[k]));
      if (data_index[k] != read_index[k] || queue_count[k] != 0)
        fail($sformatf("%s: stream %0d received %0d of %0d requested beats", name, k, data_index[k], read_index[k]));
      if (!expect_error && lines_written[k] != expected_lines[k])
        fail($sformatf("%s: column %0d wrote %0d of %0d lines", name, k, lines_written[k], expected_lines[k]));
    end
    if (!expect_error && lines_at_done != lines_expected)
      fail($sformatf("%s: event_done after %0d of %0d lines", name, lines_at_done, lines_expected));
    if (lines_total != lines_at_done)
      fail($sformatf("%s: %0d lines written after event_done", name, lines_total - lines_at_done));
  endtask

  task automatic finish_job(input string name);
    wait_done();
    if (done_pulses == done_mark) begin
      fail($sformatf("%s: no event_done after %0d cycles (reads %0d/%0d %0d/%0d %0d/%0d %0d/%0d, lines %0d of %0d)",
                     name, job_timeout, read_index[0], expected_reads[0], read_index[1], expected_reads[1],
                     read_index[2], expected_reads[2], read_index[3], expected_reads[3], lines_total, lines_expected));
      // Both resets bring the block back, so the later checks of the run still mean something.
      $display("%s: both resets to recover", name);
      both_reset_pulse(RESET_NS);
      wait_ev(20);
      return;
    end
    wait_ev(4);
    check_job(name);
    if (expect_error)
      $display("%s: done after %0d cycles, %0d lines, with event_error", name, cycle - job_open_cycle, lines_total);
    else
      $display("%s: done after %0d cycles, %0d lines", name, cycle - job_open_cycle, lines_total);
    close_job();
  endtask

  task automatic run_job(input string name);
    start_job();
    finish_job(name);
  endtask

  // Checks that nothing is read, written or signalled for a while.
  task automatic expect_quiet(input string name, input int ev_cycles);
    mark_events();
    wait_ev(ev_cycles);
    check_pulses($sformatf("%s, idle", name), 0, 0);
  endtask

  // RESETS
  task automatic both_reset_pulse(input real length_ns);
    rst_n = 1'b0;
    ev_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    ev_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic event_reset_pulse(input real length_ns);
    ev_rst_n = 1'b0;
    #(length_ns);
    ev_rst_n = 1'b1;
  endtask

  // Kind 0 is rst_n alone, 1 ev_rst_n alone and 2 both together.
  task automatic reset_pulse(input int which, input real length_ns);
    case (which)
      0: core_reset_pulse(length_ns);
      1: event_reset_pulse(length_ns);
      default: both_reset_pulse(length_ns);
    endcase
  endtask

  function automatic string reset_name(input int which);
    if (which == 0)
      return "core reset";
    if (which == 1)
      return "event reset";
    return "both resets";
  endfunction

  function automatic string reset_phrase(input int which);
    if (which == 2)
      return "both resets";
    return {"the ", reset_name(which)};
  endfunction

  // TILE PROGRAMS
  function automatic int mask_top(input int rows);
    int top;
    top = -1;
    for (int r = 0; r < 4; r++)
      if (rows[r])
        top = r;
    return top;
  endfunction

  // Dense chain: every MAC row sends its accumulator south in slot 0 and passes the words from the north
  // in the next slots. Pass rows only forward. Row 0 outputs every iteration or only in the last one.
  function automatic logic [63:0] chain_slot(input int row, input int slot, input int mac_rows, input bit row0_last);
    int above;
    int take;
    int out;
    above = 0;
    for (int r = row + 1; r < 4; r++)
      above = above + mac_rows[r];
    take = 0;
    out = OUT_NONE;
    if (mac_rows[row]) begin
      if (slot == 0)
        out = OUT_RESULT;
      else if (slot <= above) begin
        out = OUT_PASS;
        take = TAKE_NORTH;
      end
      if (slot % 2 == 1)
        take = take | TAKE_COLUMN;
      return instruction(MAC_DENSE, slot == 0, 0, 4 + slot, slot % 2, take, out, row == 0 && row0_last);
    end
    if (slot < above) begin
      out = OUT_PASS;
      take = TAKE_NORTH;
    end
    return instruction(MAC_NONE, 0, 0, 0, SRC_NONE, take, out, row == 0 && row0_last);
  endfunction

  task automatic chain_program(input int k, input int mac_rows, input int iterations, input bit row0_last);
    int rows;
    rows = (1 << (mask_top(mac_rows) + 1)) - 1;
    for (int r = 0; r < 4; r++)
      if (rows[r])
        for (int s = 0; s < 4; s++)
          put_slot(k, 1 << r, s, chain_slot(r, s, mac_rows, row0_last));
    put_config(k, rows, TILE_II, 3);
    put_config(k, rows, TILE_ITER, iterations);
    put_config(k, rows, TILE_MODE, 0);
  endtask

  task automatic chain_weights(input int k, input int mac_rows);
    for (int r = 0; r < 4; r++)
      if (mac_rows[r])
        for (int e = 4; e < 8; e++)
          put_config(k, 1 << r, TILE_RF + e, random_word());
  endtask

  task automatic chain_run(input int k, input int mac_rows, input int iterations);
    put_config(k, (1 << (mask_top(mac_rows) + 1)) - 1, TILE_ARM, 1);
    for (int i = 0; i < 2 * iterations; i++)
      put_dense(k, mac_rows, {random_word(), random_word()});
  endtask

  // Dense accumulation on the given rows with no output, two operand beats per iteration.
  task automatic dense_program(input int k, input int mac_rows, input int iterations);
    for (int s = 0; s < 4; s++)
      put_slot(k, mac_rows, s, instruction(MAC_DENSE, s == 0, 0, 4 + s, s % 2, (s % 2 == 1) ? TAKE_COLUMN : 0, OUT_NONE, 0));
    put_config(k, mac_rows, TILE_II, 3);
    put_config(k, mac_rows, TILE_ITER, iterations);
    put_config(k, mac_rows, TILE_MODE, 0);
  endtask

  task automatic dense_run(input int k, input int mac_rows, input int iterations);
    put_config(k, mac_rows, TILE_ARM, 1);
    for (int i = 0; i < 2 * iterations; i++)
      put_dense(k, mac_rows, {random_word(), random_word()});
  endtask

  // Every row sends its accumulator through read port 2 and then passes the words from the north,
  // so a column writes one line with row 0 in word 0.
  task automatic drain_column(input int k);
    for (int r = 0; r < 4; r++) begin
      put_slot(k, 1 << r, 0, instruction(MAC_NONE, 0, 0, 0, SRC_NONE, 0, OUT_PORT2, 0));
      for (int s = 1; s < 4; s++)
        put_slot(k, 1 << r, s, instruction(MAC_NONE, 0, 0, 0, SRC_NONE, (s <= 3 - r) ? TAKE_NORTH : 0,
                                           (s <= 3 - r) ? OUT_PASS : OUT_NONE, 0));
    end
    put_config(k, 4'b1111, TILE_II, 3);
    put_config(k, 4'b1111, TILE_ITER, 1);
    put_config(k, 4'b1111, TILE_MODE, 0);
    put_config(k, 4'b1111, TILE_ARM, 1);
  endtask

  task automatic drain_job(input string name, input int next_desc);
    begin_job();
    for (int k = 0; k < 4; k++)
      drain_column(k);
    layout(next_desc);
    build_job();
    run_job(name);
  endtask

  // Row 0 alone, with its result out in the last slot of every iteration.
  function automatic int single_beats(input int ii);
    return (ii + 1) / 2;
  endfunction

  task automatic single_column(input int k, input int ii, input int iterations);
    int take;
    for (int s = 0; s < ii; s++) begin
      take = (s % 2 == 1 || s == ii - 1) ? TAKE_COLUMN : 0;
      put_slot(k, 1, s, instruction(MAC_DENSE, s == 0, 0, 4 + s, s % 2, take,
                                        (s == ii - 1) ? OUT_RESULT : OUT_NONE, 0));
    end
    for (int e = 4; e < 8; e++)
      put_config(k, 1, TILE_RF + e, random_word());
    put_config(k, 1, TILE_II, ii - 1);
    put_config(k, 1, TILE_ITER, iterations);
    put_config(k, 1, TILE_MODE, 0);
    put_config(k, 1, TILE_ARM, 1);
    for (int i = 0; i < single_beats(ii) * iterations; i++)
      put_dense(k, 1, {random_word(), random_word()});
  endtask

  function automatic logic [63:0] random_bitmap(input int kind);
    logic [63:0] bits;
    case (kind)
      0: bits = '1;
      1: bits = 64'd0;
      2: bits = {random_word(), random_word()};
      3: bits = {random_word(), random_word()} & {random_word(), random_word()};
      4: bits = {random_word(), random_word()} | {random_word(), random_word()};
      default: begin
        bits = 64'd0;
        for (int i = 0; i < 4; i++)
          bits[random_range(0, 63)] = 1'b1;
      end
    endcase
    return bits;
  endfunction

  function automatic logic [511:0] random_values();
    logic [511:0] values;
    logic [7:0] value;
    for (int i = 0; i < 64; i++) begin
      value = random_word();
      if (value == 8'd0)
        value = 8'h81;
      values[8*i +: 8] = value;
    end
    return values;
  endfunction

  // Pair number p of a sequence: full, dense against random, complementary, dense or sparse random, and few
  // positions.
  task automatic random_pair(input int k, input int rows, input int p, output int matched);
    logic [63:0] a;
    logic [63:0] b;
    case (p % 6)
      0: begin a = '1; b = '1; end
      1: begin a = '1; b = random_bitmap(2); end
      2: begin a = random_bitmap(2); b = ~a; end
      3: begin a = random_bitmap(4); b = random_bitmap(4); end
      4: begin a = random_bitmap(5); b = random_bitmap(random_range(0, 5)); end
      default: begin a = random_bitmap(random_range(0, 5)); b = random_bitmap(random_range(0, 5)); end
    endcase
    matched = popcount(a & b);
    put_pair(k, rows, a, b, random_values(), random_values());
  endtask

  // Row 0 alone, one sparse slot, the running sum out after every pair.
  task automatic sparse_column(input int k, input int pairs, output int most);
    int matched;
    most = 0;
    put_slot(k, 1, 0, instruction(MAC_SPARSE, 1, 0, 0, SRC_NONE, 0, OUT_RESULT, 0));
    put_config(k, 1, TILE_II, 0);
    put_config(k, 1, TILE_ITER, pairs);
    put_config(k, 1, TILE_MODE, 0);
    put_config(k, 1, TILE_ARM, 1);
    for (int p = 0; p < pairs; p++) begin
      random_pair(k, 1, p, matched);
      if (matched > most)
        most = matched;
    end
  endtask

  // Every tile of a column runs one sparse slot and sends its running sum south, and each row passes the sums of
  // the rows above it. A pair goes to one row or, now and then, to all four, and the rows take turns on the column.
  task automatic sparse_stack(input int k, input int pairs, output int most);
    int matched;
    int order;
    most = 0;
    for (int r = 0; r < 4; r++) begin
      put_slot(k, 1 << r, 0, instruction(MAC_SPARSE, 1, random_range(0, 7), 0, SRC_NONE, 0, OUT_RESULT, 0));
      for (int s = 1; s <= 3 - r; s++)
        put_slot(k, 1 << r, s, instruction(MAC_NONE, 0, 0, 0, SRC_NONE, TAKE_NORTH, OUT_PASS, 0));
      put_config(k, 1 << r, TILE_II, 3 - r);
    end
    put_config(k, 4'b1111, TILE_ITER, pairs);
    put_config(k, 4'b1111, TILE_MODE, 0);
    put_config(k, 4'b1111, TILE_ARM, 1);
    order = random_range(0, 5);
    for (int p = 0; p < pairs; p++) begin
      if (random_chance(20)) begin
        random_pair(k, 4'b1111, p + order, matched);
        if (matched > most)
          most = matched;
      end else
        for (int r = 0; r < 4; r++) begin
          random_pair(k, 1 << r, p + order + r, matched);
          if (matched > most)
            most = matched;
        end
    end
  endtask

  // MODEL SERVICE
  // The simulator inlines every call of a task, so stream building is recorded here and carried out,
  // together with the job evaluation, by one process that calls each model routine from one place.
  localparam int OPERATION_DEPTH = 16384;
  localparam int PAIR_OPERATIONS = 256;

  int operation_count;
  int operation_code [0:OPERATION_DEPTH-1];
  int operation_stream [0:OPERATION_DEPTH-1];
  int operation_a [0:OPERATION_DEPTH-1];
  int operation_b [0:OPERATION_DEPTH-1];
  int operation_c [0:OPERATION_DEPTH-1];
  logic [63:0] operation_data [0:OPERATION_DEPTH-1];
  int pair_count;
  logic [63:0] pair_bitmap_b [0:PAIR_OPERATIONS-1];
  logic [511:0] pair_values_a [0:PAIR_OPERATIONS-1];
  logic [511:0] pair_values_b [0:PAIR_OPERATIONS-1];
  bit service_request;
  bit service_finish;

  always begin : model_service
    wait (service_request);
    if (operation_count >= OPERATION_DEPTH - 1)
      fail("too many stream operations in one job");
    for (int i = 0; i < operation_count; i++) begin
      case (operation_code[i])
        0: config_write(operation_stream[i], operation_a[i], operation_b[i], operation_data[i][31:0]);
        1: dense_beat(operation_stream[i], operation_a[i], operation_data[i]);
        2: program_slot(operation_stream[i], operation_a[i], operation_b[i], operation_data[i]);
        3: desc_write(operation_a[i], operation_data[i][31:0]);
        4: stream_registers(operation_stream[i], operation_a[i], operation_b[i], operation_c[i]);
        5: raw_beat(operation_stream[i], operation_data[i], operation_a[i], operation_b[i]);
        6: packet_begin(operation_stream[i], operation_a[i], operation_b[i]);
        7: packet_beat(operation_stream[i], operation_data[i], operation_a[i]);
        8: packet_end(operation_stream[i]);
        9: sparse_pair(operation_stream[i], operation_a[i], operation_data[i], pair_bitmap_b[operation_b[i]],
                       pair_values_a[operation_b[i]], pair_values_b[operation_b[i]]);
        default: job_begin();
      endcase
    end
    operation_count = 0;
    pair_count = 0;
    if (service_finish)
      job_finish();
    service_request = 1'b0;
  end

  task automatic flush_operations();
    service_finish = 1'b0;
    service_request = 1'b1;
    wait (!service_request);
  endtask

  task automatic build_job();
    service_finish = 1'b1;
    service_request = 1'b1;
    wait (!service_request);
  endtask

  task automatic request(input int code, input int k, input int a, input int b, input int c, input logic [63:0] data);
    if (operation_count >= OPERATION_DEPTH)
      operation_count = OPERATION_DEPTH - 1;
    operation_code[operation_count] = code;
    operation_stream[operation_count] = k;
    operation_a[operation_count] = a;
    operation_b[operation_count] = b;
    operation_c[operation_count] = c;
    operation_data[operation_count] = data;
    operation_count = operation_count + 1;
  endtask

  task automatic put_config(input int k, input int rows, input int address, input logic [31:0] value);
    request(0, k, rows, address, 0, {32'd0, value});
  endtask

  task automatic put_dense(input int k, input int rows, input logic [63:0] data);
    request(1, k, rows, 0, 0, data);
  endtask

  task automatic put_slot(input int k, input int rows, input int slot, input logic [63:0] word);
    request(2, k, rows, slot, 0, word);
  endtask

  task automatic put_desc(input int address, input logic [31:0] value);
    request(3, 0, address, 0, 0, {32'd0, value});
  endtask

  task automatic put_registers(input int k, input int base, input int stride, input int inner);
    request(4, k, base, stride, inner, 64'd0);
  endtask

  task automatic put_raw(input int k, input logic [63:0] data, input int beat_class, input int rows);
    request(5, k, beat_class, rows, 0, data);
  endtask

  task automatic put_packet_begin(input int k, input int kind, input int rows);
    request(6, k, kind, rows, 0, 64'd0);
  endtask

  task automatic put_packet_beat(input int k, input logic [63:0] data, input int beat_class);
    request(7, k, beat_class, 0, 0, data);
  endtask

  task automatic put_packet_end(input int k);
    request(8, k, 0, 0, 0, 64'd0);
  endtask

  task automatic put_pair(input int k, input int rows, input logic [63:0] bitmap_a, input logic [63:0] bitmap_b,
                          input logic [511:0] values_a, input logic [511:0] values_b);
    if (pair_count >= PAIR_OPERATIONS) begin
      fail("too many bitmap pairs in one job");
      return;
    end
    pair_bitmap_b[pair_count] = bitmap_b;
    pair_values_a[pair_count] = values_a;
    pair_values_b[pair_count] = values_b;
    request(9, k, rows, pair_count, 0, bitmap_a);
    pair_count = pair_count + 1;
  endtask

  task automatic begin_job();
    request(10, 0, 0, 0, 0, 64'd0);
  endtask

  // JOB LAYOUT
  // Stream k of job n sits in its own region, contiguous, and column k writes from about 0x8000 + 0x800 k. The
  // low address bits are random.
  task automatic layout(input int next_desc);
    int region;
    region = 'h0100 + (job_number % 4) * 'h1000;
    for (int k = 0; k < 4; k++) begin
      put_registers(k, region + k * 'h0c00 + random_range(0, 63), 64, 64);
      put_desc(REG_PSUM_BASE + k, 'h8000 + k * 'h0800 + (job_number % 2) * 'h0400 + random_range(0, 15));
    end
    put_desc(REG_DESC_ADDR, next_desc);
  endtask

  // A short job on tile (0, column), used around resets.
  // Its stream has no padding, so the job ends with its last line.
  task automatic small_job(input int column, input int iterations, input int next_desc);
    begin_job();
    single_column(column, 1, iterations);
    for (int k = 0; k < 4; k++) begin
      if (k == column)
        put_registers(k, 'h0100 + k * 'h0c00, 1, 1);
      else
        put_registers(k, 0, 0, 0);
      put_desc(REG_PSUM_BASE + k, 'h8000 + k * 'h0800);
    end
    put_desc(REG_DESC_ADDR, next_desc);
    build_job();
  endtask

  // Chain jobs on all columns with outputs from every iteration.
  task automatic traffic_job(input int iterations, input int next_desc);
    begin_job();
    for (int k = 0; k < 4; k++)
      single_column(k, 1 + k % 2, iterations);
    layout(next_desc);
    build_job();
  endtask

  task automatic wait_lines(input int count);
    longint limit;
    limit = cycle + job_timeout;
    while (lines_total < count && cycle < limit)
      @(posedge clk);
    if (lines_total < count)
      fail($sformatf("only %0d of %0d lines written", lines_total, count));
  endtask

  // Waits until the job has written every line and received every read.
  task automatic wait_complete(output bit complete);
    longint limit;
    limit = cycle + job_timeout;
    complete = 1'b0;
    while (!complete && cycle < limit) begin
      @(posedge clk);
      complete = job_open && lines_total == lines_expected;
      for (int k = 0; k < 4; k++)
        if (data_index[k] != expected_reads[k])
          complete = 1'b0;
    end
  endtask

  // TESTS
  // Same read latency and gaps on all four streams, and the two ready rates
  task automatic set_traffic(input int latency_low, input int latency_high, input int gap,
                             input int request_ready, input int write_ready);
    for (int k = 0; k < 4; k++) begin
      latency_min[k] = latency_low;
      latency_max[k] = latency_high;
      gap_percent[k] = gap;
    end
    request_ready_percent = request_ready;
    write_ready_percent = write_ready;
  endtask

  task automatic test_workload();
    longint beats_start;
    longint beats_end;
    longint window_start;
    longint window_end;
    real time_start;
    real time_end;
    real rate;
    int iterations;
    iterations = 500;
    set_traffic(1, 5, 5, 90, 80);

    for (int pass = 0; pass < 2; pass++) begin
      // Dense MACs on all 16 tiles, weights from tile configuration, operands broadcast to four rows,
      // accumulators left in the register file for a drain job. The second job keeps the weights.
      begin_job();
      for (int k = 0; k < 4; k++) begin
        dense_program(k, 4'b1111, iterations);
        if (pass == 0)
          chain_weights(k, 4'b1111);
        dense_run(k, 4'b1111, iterations);
      end
      layout('h7000 + pass * 'h100);
      build_job();
      start_job();

      // steady-state window
      while (first_dense_cycle < 0 && job_open_cycle + job_timeout > cycle)
        @(posedge clk);
      wait_cycles(300);
      beats_start = dense_tile_beats;
      window_start = cycle;
      time_start = $realtime;
      wait_cycles(1200);
      beats_end = dense_tile_beats;
      window_end = cycle;
      time_end = $realtime;
      if (dense_beats_received >= dense_beats)
        fail("dense operands ended inside the measurement window");
      rate = 8.0 * (beats_end - beats_start) / (window_end - window_start);
      if (pass == 0) begin
        $display("FIGURE dense_macs_per_cycle %0.2f", rate);
        $display("FIGURE dense_window_start_ns %0.1f", time_start);
        $display("FIGURE dense_window_end_ns %0.1f", time_end);
      end else
        $display("dense job 2: %0.2f MACs per cycle in the window", rate);
      finish_job($sformatf("dense job %0d", pass + 1));
      if (pass == 0 && done_pulses == done_mark + 1) begin
        $display("FIGURE cycles %0d", cycle - job_open_cycle);
        $display("dense job 1: %0.2f MACs per cycle from the descriptor read to event_done",
                 64.0 * 4 * iterations / (cycle - job_open_cycle));
      end

      // partial sums of all 16 tiles out through the bottom row
      drain_job($sformatf("drain job %0d", pass + 1), 'h7200 + pass * 'h100);
    end
  endtask

  // Random mix of column programs, with unequal rates and back-pressure on the write port.
  task automatic columns_job(input string name);
    int kind [0:3];
    int count [0:3];
    int rows [0:3];
    int words;
    int busy;
    bit partial;
    begin_job();
    busy = 0;
    for (int k = 0; k < 4; k++) begin
      kind[k] = random_range(0, 2);
      count[k] = (kind[k] == 0) ? random_range(1, 40) : random_range(1, 10);
      rows[k] = random_range(1, 15);
      if (kind[k] != 2)
        busy = busy + 1;
    end
    for (int k = 0; k < 4 && busy < 2; k++)
      if (kind[k] == 2) begin
        kind[k] = 0;
        busy = busy + 1;
      end
    partial = 1'b0;
    for (int k = 0; k < 4; k++)
      if ((kind[k] == 0 && count[k] % 4 != 0) || (kind[k] == 1 && (count[k] * popcount(64'(rows[k]))) % 4 != 0))
        partial = 1'b1;
    if (!partial) begin
      kind[3] = 0;
      count[3] = 4 * random_range(0, 8) + random_range(1, 3);
    end
    for (int k = 0; k < 4; k++) begin
      latency_min[k] = random_range(1, 4);
      latency_max[k] = latency_min[k] + random_range(0, 10);
      gap_percent[k] = random_range(0, 40);
      words = 0;
      if (kind[k] == 0) begin
        single_column(k, random_range(1, 4), count[k]);
        words = count[k];
      end else if (kind[k] == 1) begin
        chain_program(k, rows[k], count[k], 1'b0);
        chain_weights(k, rows[k]);
        chain_run(k, rows[k], count[k]);
        words = count[k] * popcount(64'(rows[k]));
      end
      $display("%s: column %0d program %0d, %0d words, latency %0d to %0d, gaps %0d%%", name, k, kind[k], words,
               latency_min[k], latency_max[k], gap_percent[k]);
    end
    layout('h6000 + job_number * 'h40);
    build_job();
    for (int k = 0; k < 4; k++)
      $display("%s: column %0d expects %0d words in %0d lines", name, k, expected_words[k], expected_lines[k]);
    start_job();

    // hold the last line back and check that event_done waits for it
    while (!job_open && cycle < job_open_cycle + job_timeout)
      @(posedge clk);
    while (lines_total + 1 < lines_expected && done_pulses == done_mark && cycle < job_open_cycle + job_timeout)
      @(posedge clk);
    hold_write = 1'b1;
    wait_cycles(120);
    if (lines_total + 1 == lines_expected && done_pulses != done_mark)
      fail($sformatf("%s: event_done with the last line not yet written", name));
    else if (lines_total + 1 == lines_expected)
      $display("%s: last line held back for 120 cycles, no event_done meanwhile", name);
    hold_write = 1'b0;
    finish_job(name);
  endtask

  task automatic test_columns();
    request_ready_percent = 70;
    for (int job = 1; job <= 6; job++) begin
      write_ready_percent = random_range(20, 90);
      columns_job($sformatf("columns job %0d, sp_wr_ready %0d%%", job, write_ready_percent));
    end
  endtask

  // Weights go out with row masks 1111, 1010 and 1000, operands with a different mask in each column,
  // and a drain job reads every accumulator back.
  task automatic test_rowmask();
    int mac_rows [0:3];
    set_traffic(1, 6, 20, 80, 70);
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 4; k++)
        mac_rows[k] = (pass == 0) ? ((k == 0) ? 4'b1111 : (k == 1) ? 4'b1010 : (k == 2) ? 4'b1000 : 4'b0101)
                                  : ((k == 0) ? 4'b0010 : (k == 1) ? 4'b1111 : (k == 2) ? 4'b0111 : 4'b0001);
      begin_job();
      for (int k = 0; k < 4; k++) begin
        for (int e = 4; e < 8; e++)
          put_config(k, 4'b1111, TILE_RF + e, random_word());
        for (int e = 4; e < 8; e++)
          put_config(k, 4'b1010, TILE_RF + e, random_word());
        for (int e = 4; e < 8; e++)
          put_config(k, 4'b1000, TILE_RF + e, random_word());
        dense_program(k, 4'b1111, 5 + pass);
        dense_run(k, mac_rows[k], 5 + pass);
      end
      layout('h5000 + pass * 'h40);
      build_job();
      run_job($sformatf("rowmask job %0d", pass + 1));
      drain_job($sformatf("rowmask drain %0d", pass + 1), 'h5200 + pass * 'h40);
    end

    // several MAC rows in one column, each sending its sum south every iteration
    begin_job();
    for (int k = 0; k < 4; k++) begin
      chain_program(k, mac_rows[k] | 4'b0001, 4, k % 2);
      chain_weights(k, mac_rows[k] | 4'b0001);
      chain_run(k, mac_rows[k] | 4'b0001, 4);
    end
    layout('h5400);
    build_job();
    run_job("rowmask: MAC rows sending south together");
  endtask

  // A second event_start sampled at chosen ev_clk edges around the event_done of a running job. The core has
  // finished the job three to four edges before event_done is seen, so a start sampled at the third edge before it
  // or later starts the next job, one at the fifth edge before it or earlier is ignored, and one at the fourth may go
  // either way. The next job is built as soon as the first has written its last line.
  task automatic start_at_end();
    longint first_edge;
    longint second_edge;
    longint target;
    int span;
    int offset;
    bit complete;
    bit taken;
    string where;
    set_traffic(2, 2, 0, 100, 100);
    small_job(0, 3, 'h0000);
    start_job_edge(first_edge);
    finish_job("start at the end, reference job");
    span = int'(last_done_ev - first_edge);
    for (int ahead = 7; ahead >= -2; ahead--) begin
      small_job(0, 3, 'h0300);
      start_job_edge(first_edge);
      target = first_edge + span - ahead;
      fork
        begin
          pulse_start_sampled_at(target, second_edge);
        end
        begin
          wait_complete(complete);
          if (!complete)
            fail("start at the end: first job did not complete");
          close_job();
          small_job(1, 3, 'h0000);
          start_allowed = 1'b1;
        end
      join
      wait_done();
      offset = int'(second_edge - last_done_ev);
      where = $sformatf("start at the end, %0d edges from event_done", offset);
      check_pulses($sformatf("%s, first job", where), 1, 0);
      mark_events();
      wait_ev(12);
      taken = job_open;
      if (taken && offset <= -5)
        fail($sformatf("%s: the start was taken", where));
      else if (!taken && offset >= -3)
        fail($sformatf("%s: the start was ignored", where));
      if (taken) begin
        $display("%s: taken", where);
        finish_job($sformatf("%s, next job", where));
      end else begin
        $display("%s: ignored", where);
        run_job($sformatf("%s, next job started again", where));
      end
    end
  endtask

  // Empty descriptor, or one of stride writes only
  task automatic quick_job(input bit long_descriptor);
    begin_job();
    if (long_descriptor)
      for (int i = 0; i < 48; i++)
        put_desc(REG_STRIDE + 4 * (i % 4), random_range(0, 'hffff));
    build_job();
  endtask

  // A job with an empty descriptor and no stream counts, started from four edges before the event_done of the job
  // ahead of it to the edge of that event_done. Near the start of this range it ends while the event_done ahead is
  // still crossing, so it must wait for that handshake, and each job gives its own event_done. The job ahead reads
  // a long descriptor, so the two starts stay 12 ev_clk cycles apart.
  task automatic done_behind_done();
    longint first_edge;
    longint second_edge;
    longint target;
    longint first_done;
    int span;
    int offset;
    bit complete;
    bit taken;
    string where;
    set_traffic(2, 2, 0, 100, 100);

    // no stream counts from here on
    begin_job();
    for (int k = 0; k < 4; k++)
      put_registers(k, 0, 0, 0);
    put_desc(REG_DESC_ADDR, 'h0500);
    build_job();
    run_job("done behind done: counts cleared");

    quick_job(1'b1);
    start_job_edge(first_edge);
    finish_job("done behind done, reference job");
    span = int'(last_done_ev - first_edge);
    for (int ahead = 4; ahead >= 0; ahead--) begin
      quick_job(1'b1);
      start_job_edge(first_edge);
      target = first_edge + span - ahead;
      if (target < first_edge + 12)
        fail($sformatf("done behind done: starts only %0d edges apart", target - first_edge));
      fork
        begin
          pulse_start_sampled_at(target, second_edge);
        end
        begin
          wait_complete(complete);
          if (!complete)
            fail("done behind done: first job did not complete");
          close_job();
          quick_job(1'b0);
          start_allowed = 1'b1;
        end
      join
      wait_done();
      first_done = last_done_ev;
      offset = int'(second_edge - first_done);
      where = $sformatf("done behind done, start %0d edges from event_done", offset);
      wait_ev(4);
      check_pulses($sformatf("%s, first job", where), 1, 0);
      taken = job_open;
      if (!taken && offset >= -3)
        fail($sformatf("%s: the start was ignored", where));
      mark_events();
      if (taken) begin
        finish_job($sformatf("%s, second job", where));
        if (done_pulses == done_mark + 1)
          $display("%s: second event_done %0d ev_clk cycles after the first", where, last_done_ev - first_done);
      end else begin
        $display("%s: ignored", where);
        run_job($sformatf("%s, second job started again", where));
      end
    end
  endtask

  task automatic test_chain();
    set_traffic(1, 8, 15, 75, 60);

    // boot job from address 0, with strides, a single-beat inner count and a zero-beat packet
    begin_job();
    chain_program(0, 4'b1111, 10, 1'b0);
    chain_weights(0, 4'b1111);
    chain_run(0, 4'b1111, 10);
    chain_program(1, 4'b0011, 12, 1'b0);
    chain_weights(1, 4'b0011);
    chain_run(1, 4'b0011, 12);
    chain_program(2, 4'b0110, 9, 1'b1);
    chain_weights(2, 4'b0110);
    put_packet_end(2);
    put_raw(2, header(KIND_DENSE, 4'b1111, 0), CLASS_HEADER, 0);
    chain_run(2, 4'b0110, 9);
    put_registers(0, 'h0200, 16, 10);
    put_registers(1, 'h0800, 3, 1);
    put_registers(2, 'h1200, 64, 64);
    put_registers(3, 0, 0, 0);
    for (int k = 0; k < 4; k++)
      put_desc(REG_PSUM_BASE + k, 'h9000 + k * 'h100);
    put_desc(REG_DESC_ADDR, 'h4000);
    build_job();
    if (expected_address[0][0] != 16'h0000)
      fail("boot descriptor not at address 0");
    start_job();

    // a start request while the job runs is ignored
    while (read_index[0] < 30 && job_open_cycle + job_timeout > cycle)
      @(posedge clk);
    pulse_start();
    finish_job("boot job");
    expect_quiet("after the boot job", 60);

    // chained job: stream 0 keeps its stride, every column keeps PSUM_BASE, tiles keep their programs
    begin_job();
    chain_run(0, 4'b1111, 10);
    for (int r = 0; r < 2; r++)
      for (int e = 4; e < 8; e++)
        put_config(1, 1 << r, TILE_RF + e, random_word());
    chain_run(1, 4'b0011, 12);
    put_config(2, 4'b0111, TILE_ITER, 5);
    chain_run(2, 4'b0110, 5);
    chain_program(3, 4'b1001, 7, 1'b1);
    chain_weights(3, 4'b1001);
    chain_run(3, 4'b1001, 7);
    put_packet_end(0);
    flush_operations();
    put_desc(REG_BASE, 'h2000);
    put_desc(REG_COUNT_INNER, 10);
    put_desc(REG_COUNT_OUTER, (stream_length[0] + 9) / 10);
    put_registers(1, 'hffe0, 'h40, 'h30);
    put_registers(2, 'h3000, 100, 90);
    put_registers(3, 'h3800, 64, 64);
    put_desc(REG_PSUM_BASE + 3, 'h9300);
    put_desc(REG_DESC_ADDR, 'h2345);
    build_job();
    if (expected_address[0][0] != 16'h4000)
      fail("chained descriptor not at DESC_ADDR");
    run_job("chained job");

    // third job from 0x2345, one stream only
    begin_job();
    chain_run(3, 4'b1001, 7);
    put_registers(0, 0, 0, 0);
    put_registers(1, 0, 0, 0);
    put_registers(2, 0, 0, 0);
    put_registers(3, 'h5000, 5, 5);
    put_desc(REG_DESC_ADDR, 'h0000);
    build_job();
    if (expected_address[0][0] != 16'h2345)
      fail("third descriptor not at DESC_ADDR");
    run_job("third job");

    // fourth job with an empty descriptor, so every register keeps its value
    begin_job();
    chain_run(3, 4'b1001, 7);
    build_job();
    if (expected_address[0][0] != 16'h0000 || descriptor_reads != 1)
      fail("empty descriptor not at DESC_ADDR");
    run_job("job with an empty descriptor");

    // A long chain on every tile. Each row lags the one above it while it passes that row's sums, and the
    // column lets it lead by one operand beat only, so this job runs well below the dense rate.
    begin_job();
    for (int k = 0; k < 4; k++) begin
      chain_program(k, 4'b1111, 60, 1'b1);
      chain_weights(k, 4'b1111);
      chain_run(k, 4'b1111, 60);
    end
    layout('h0000);
    build_job();
    run_job("long chain job");

    start_at_end();

    // a second pulse two edges after the first falls inside the first one's handshake, so one job runs
    small_job(2, 3, 'h0000);
    mark_events();
    start_allowed = 1'b1;
    pulse_start();
    raise_start();
    finish_job("two starts two edges apart");
    expect_quiet("after two starts two edges apart", 30);

    done_behind_done();
  endtask

  // Core reset in the middle of a packet with reads outstanding, then one stale beat.
  task automatic test_stale();
    bit taken;
    set_traffic(6, 14, 20, 90, 70);

    // Every payload beat of this packet also reads as a header of kind 4, rows 1111 and one beat.
    begin_job();
    for (int i = 0; i < 40; i++)
      put_config(1, 4'b0001, TILE_RF + 2, 32'h0001_007c);
    chain_program(1, 4'b0100, 8, 1'b0);
    chain_weights(1, 4'b0100);
    chain_run(1, 4'b0100, 8);
    single_column(0, 2, 20);
    layout('h3000);
    build_job();
    start_job();
    while (!(read_index[1] >= 12 && data_index[1] >= 3 && queue_count[1] >= 2) && cycle < job_open_cycle + job_timeout)
      @(posedge clk);
    $display("stale: core reset with %0d reads outstanding on stream 1, %0d beats of the packet received",
             queue_count[1], data_index[1] - 1);
    keep_stale = 1;
    #(0.3);
    mark_events();
    core_reset_pulse(RESET_NS);
    if (!stale_held[1])
      fail("stale: no outstanding read was kept");
    wait_cycles(20);
    check_pulses("stale: after the core reset", 0, 0);

    // stale beat after reset
    mark_events();
    stale_taken = 0;
    stale_offer[1] = 1'b1;
    wait_cycles(64);
    if (stale_taken != 1)
      fail("stale: the stale beat was not taken within 64 cycles");
    wait_ev(40);
    check_pulses("stale: stale beat", 0, 1);
    expect_quiet("stale: after the stale beat", 20);

    // next job after reset starts from address 0 and is exact
    begin_job();
    single_column(1, 2, 12);
    single_column(2, 3, 11);
    layout('h0000);
    build_job();
    run_job("stale: job after the stale beat");
  endtask

  // Core reset while every column is inside the values of a pair. Stream k stops in a value packet of row
  // (k + turn) % 4, after its first three beats, so that tile holds part of a pair when the reset comes. The
  // next sparse job on all tiles must be exact.
  task automatic sparse_reset(input int turn);
    int matched;
    int row;
    int offset;
    logic [63:0] beat;
    bit held;
    longint limit;
    begin_job();
    for (int k = 0; k < 4; k++)
      sparse_stack(k, 8, matched);
    layout('h0000);
    build_job();
    for (int k = 0; k < 4; k++) begin
      row = (k + turn) % 4;
      offset = (k == 0) ? descriptor_reads : 0;
      hold_read[k] = -1;
      for (int n = 0; n < stream_length[k] && hold_read[k] < 0; n++) begin
        beat = stream_beat[k][n];
        if (stream_class[k][n] == CLASS_HEADER && beat[2:0] == 3'(KIND_VALUES) && beat[6:3] == 4'(1 << row)
            && beat[31:16] >= 16'd6)
          hold_read[k] = offset + n + 4;
      end
      if (hold_read[k] < 0)
        fail($sformatf("sparse reset: no long value packet for row %0d on stream %0d", row, k));
    end
    start_job();
    limit = cycle + job_timeout;
    held = 1'b0;
    while (!held && cycle < limit) begin
      @(posedge clk);
      held = job_open;
      for (int k = 0; k < 4; k++)
        if (data_index[k] < hold_read[k])
          held = 1'b0;
    end
    if (!held)
      fail("sparse reset: streams never reached their stop");
    wait_cycles(60);
    mark_events();
    core_reset_pulse(RESET_NS);
    for (int k = 0; k < 4; k++)
      hold_read[k] = -1;
    wait_ev(20);
    check_pulses("sparse reset: after the core reset", 0, 0);

    begin_job();
    for (int k = 0; k < 4; k++)
      sparse_stack(k, 4, matched);
    layout('h0000);
    build_job();
    run_job($sformatf("sparse reset %0d: next job", turn));
  endtask

  // The later of the last line and the last read beat
  function automatic real job_end_time();
    return (last_write_time > last_read_time) ? last_write_time : last_read_time;
  endfunction

  // Undisturbed job on tile (0, 0) and the time from its end to its event_done
  task automatic measure_done_latency(input string name, output real latency);
    small_job(0, 4, 'h0000);
    run_job(name);
    latency = last_done_time - job_end_time();
  endtask

  // The same job with the given reset asserted offset clk cycles after its end
  task automatic reset_after_end(input string where, input int which, input int offset);
    bit complete;
    small_job(0, 4, 'h0000);
    start_job();
    wait_complete(complete);
    if (!complete)
      fail($sformatf("%s: job did not complete", where));
    wait_until(job_end_time() + 0.05 + offset * period_ns);
    reset_pulse(which, RESET_NS);
  endtask

  // In test mode the reset pins act at the next edge. An event reset is asserted every second clk cycle over
  // the 22 ns before event_done, and the event outputs must be low from the second edge of the reset on.
  task automatic test_mode_done();
    real done_latency;
    int first;
    int last;
    string where;
    test_mode = 1'b1;
    measure_done_latency("test mode: reference job", done_latency);
    first = int'((done_latency - 22.0) / period_ns);
    last = int'(done_latency / period_ns);
    if (first < 0)
      first = 0;
    for (int offset = first; offset <= last; offset += 2) begin
      where = $sformatf("test mode: event reset at +%0d", offset);
      reset_after_end(where, 1, offset);
      wait_ev(12);
      if (done_pulses > done_mark + 1 || error_pulses != error_mark)
        fail($sformatf("%s: %0d event_done and %0d event_error pulses", where, done_pulses - done_mark,
                       error_pulses - error_mark));
      close_job();
    end
    small_job(1, 3, 'h0000);
    run_job("test mode: job after the event resets");
    test_mode = 1'b0;
  endtask

  // A reset of the minimum length, asserted just after an ev_clk edge, with event_start sampled at the given edge
  // counted from the release. Edge 1 is the first after the release, and an edge of zero or less lies in the reset.
  // The job for the start is built at the release, because a core reset clears the model.
  task automatic reset_with_start(input int which, input int start_edge);
    @(posedge ev_clk);
    #(0.3);
    fork
      begin
        reset_pulse(which, RESET_NS);
        small_job(1, 3, 'h0000);
        start_allowed = 1'b1;
      end
      begin
        repeat (int'(RESET_NS / EV_PERIOD_NS) + start_edge - 2) @(posedge ev_clk);
        #(0.01);
        start_request = 1'b1;
      end
    join
    wait (!start_request);
  endtask

  // event_start inside each reset and at chosen edges after its release. A start sampled up to the seventh edge is
  // dropped and one from the tenth is taken. At the eighth and ninth a start after an event reset alone is taken,
  // and after a core reset it may be either, because the core reset reaches the event side through its own
  // synchronizer.
  task automatic start_after_reset();
    int edges [0:8];
    bit taken;
    string where;
    edges = '{-8, 1, 2, 4, 7, 8, 9, 10, 12};
    set_traffic(1, 3, 0, 100, 100);
    for (int which = 0; which < 3; which++)
      foreach (edges[i]) begin
        if (edges[i] <= 0)
          where = $sformatf("reset: start inside %s", reset_phrase(which));
        else
          where = $sformatf("reset: start at edge %0d after %s", edges[i], reset_phrase(which));
        mark_events();
        reset_with_start(which, edges[i]);
        wait_ev(12);
        taken = job_open;
        if (taken && edges[i] <= 7)
          fail($sformatf("%s: the start was taken", where));
        else if (!taken && (edges[i] >= 10 || (which == 1 && edges[i] >= 8)))
          fail($sformatf("%s: the start was dropped", where));
        if ((edges[i] == 8 || edges[i] == 9) && taken)
          $display("%s: taken", where);
        else if (edges[i] == 8 || edges[i] == 9)
          $display("%s: dropped", where);
        if (taken)
          finish_job(where);
        else begin
          close_job();
          expect_quiet(where, 20);
          run_job($sformatf("%s, next job", where));
        end
      end
  endtask

  // Chain jobs on all columns, run until the given number of lines is written
  task automatic start_traffic(input int iterations, input int next_desc, input int lines);
    traffic_job(iterations, next_desc);
    start_job();
    wait_lines(lines);
  endtask

  // An unrequested read beat offered from the release on, which the read port must take within eight cycles
  task automatic beat_after_reset(input int which, input int k, input logic [63:0] data);
    int accepted;
    stale_data[k] = data;
    stale_taken = 0;
    reset_pulse(which, RESET_NS);
    stale_offer[k] = 1'b1;
    accepted = 0;
    while (stale_taken == 0 && accepted < 64) begin
      @(posedge clk);
      accepted = accepted + 1;
    end
    $display("reset: read beat offered in the first cycle after %s taken after %0d cycles", reset_phrase(which),
             accepted);
    if (stale_taken == 0)
      fail($sformatf("reset: read port never took a beat after %s", reset_phrase(which)));
    else if (accepted > 8)
      fail($sformatf("reset: read port took %0d cycles to leave %s", accepted, reset_phrase(which)));
  endtask

  task automatic test_reset_traffic();
    bit complete;
    set_traffic(1, 6, 10, 85, 60);

    // core reset in mid-traffic, then a read beat in the first cycle after it ends
    start_traffic(80, 'h1234, 20);
    mark_events();
    beat_after_reset(0, 2, 64'h0000_0000_0001_007b);
    wait_ev(40);
    check_pulses("reset: aborted job and the unrequested beat after it", 0, 1);
    small_job(1, 6, 0);
    run_job("reset: job after core reset");

    // core reset in mid-traffic, then event_start 8 ev_clk cycles after it ends
    start_traffic(80, 'h1234, 30);
    mark_events();
    core_reset_pulse(RESET_NS);
    small_job(2, 9, 0);
    run_job_at_edge("reset: start 8 ev_clk cycles after rst_n", 9);
    check_pulses("reset: around the aborted job", 1, 0);

    // event reset in mid-traffic: the job runs on and its event_done arrives
    start_traffic(120, 'h0000, 10);
    event_reset_pulse(RESET_NS);
    if (lines_total >= lines_expected)
      fail("reset: job ended inside the event reset, test too short");
    finish_job("reset: job across an event reset");

    // event reset while idle, then event_start 8 ev_clk cycles after it ends
    small_job(3, 5, 'h0400);
    event_reset_pulse(RESET_NS);
    mark_events();
    run_job_at_edge("reset: start 8 ev_clk cycles after ev_rst_n", 9);

    // event reset over the end of a job drops its event_done
    start_traffic(60, 'h0000, 10);
    ev_rst_n = 1'b0;
    wait_complete(complete);
    if (!complete)
      fail("reset: job under event reset did not complete");
    wait_cycles(150);
    ev_rst_n = 1'b1;
    wait_ev(60);
    check_pulses("reset: job that ended in event reset", 0, 0);
    close_job();
    small_job(0, 4, 'h0000);
    run_job("reset: job after a dropped event_done");

    // event_start during core reset and within the recovery time is dropped
    mark_events();
    rst_n = 1'b0;
    wait_ev(4);
    pulse_start();
    wait_ev(12);
    rst_n = 1'b1;
    pulse_start_after(2);
    expect_quiet("reset: starts in and just after core reset", 60);
    small_job(1, 3, 'h0000);
    run_job("reset: job after dropped starts");

    // both resets together in mid-traffic
    start_traffic(80, 'h0000, 15);
    mark_events();
    both_reset_pulse(RESET_NS);
    small_job(3, 7, 'h0000);
    run_job_at_edge("reset: start after both resets", 9);
    check_pulses("reset: around both resets", 1, 0);

    // both resets in mid-traffic, then a read beat in the first cycle after they end
    // The core end of the error handshake leaves reset only when the event reset's copy reaches the core, so the
    // beat's error may be dropped. It must not be reported twice, and no event_done may follow.
    start_traffic(80, 'h0000, 15);
    mark_events();
    beat_after_reset(2, 1, 64'h0000_0000_0001_0022);
    wait_ev(40);
    if (done_pulses != done_mark || error_pulses > error_mark + 1)
      fail($sformatf("reset: %0d event_done and %0d event_error pulses for a beat after both resets",
                     done_pulses - done_mark, error_pulses - error_mark));
    $display("reset: the beat after both resets gave %0d event_error", error_pulses - error_mark);
    small_job(2, 4, 'h0000);
    run_job("reset: job after the beat that followed both resets");

    start_after_reset();

    for (int turn = 0; turn < 4; turn++)
      sparse_reset(turn);
    test_mode_done();
  endtask

  // Starting in a random state: random inputs, then the resets at their minimum length.
  task automatic random_inputs(input real length_ns, input bit scratchpad);
    // scan_en stays low, because with test_mode low it is outside every mode, and on the netlists it
    // turns every flop into a shift stage.
    if (scratchpad) port_mode = PORT_RANDOM;
    random_starts = 1'b1;
    #(length_ns);
  endtask

  task automatic quiet_inputs();
    port_mode = PORT_MODEL;
    random_starts = 1'b0;
    event_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
  endtask

  // After a reset every context slot, register entry and tile register reads zero. Each tile runs all 16 slots
  // with only the first few written, and then the register files are drained.
  task automatic cleared_state_jobs(input string name);
    begin_job();
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 4; r++) begin
        put_slot(k, 1 << r, 0, instruction(MAC_NONE, 0, 0, 0, SRC_NONE, 0, OUT_PORT2, 0));
        for (int s = 1; s <= 3 - r; s++)
          put_slot(k, 1 << r, s, instruction(MAC_NONE, 0, 0, 0, SRC_NONE, TAKE_NORTH, OUT_PASS, 0));
      end
      put_config(k, 4'b1111, TILE_II, 15);
      put_config(k, 4'b1111, TILE_ITER, 2);
      put_config(k, 4'b1111, TILE_ARM, 1);
    end
    layout('h0000);
    build_job();
    run_job($sformatf("%s: cleared schedules", name));
    mesh_drain($sformatf("%s: cleared register files", name));
  endtask

  // Reset of the given kind at its minimum length, with the inputs quiet from the fall of the pins
  task automatic quiet_reset(input int which);
    if (which != 1)
      rst_n = 1'b0;
    if (which != 0)
      ev_rst_n = 1'b0;
    quiet_inputs();
    #(RESET_NS);
    if (which != 1)
      rst_n = 1'b1;
    if (which != 0)
      ev_rst_n = 1'b1;
  endtask

  // Outputs known and quiet after the last reset, then every slot and register reads zero
  task automatic check_cleared(input string quiet_name, input string jobs_name);
    wait_cycles(12);
    x_check = 1'b1;
    wait_ev(3);
    expect_quiet(quiet_name, 40);
    cleared_state_jobs(jobs_name);
  endtask

  task automatic test_reset_random();
    string order;
    if (!$value$plusargs("order=%s", order))
      order = "together";
    set_traffic(1, 6, 10, 85, 70);

    if (order == "together") begin
      // both together from the random start
      random_inputs(60.0, 1'b1);
      quiet_reset(2);
      check_cleared("both resets from a random state", "random start, both resets");
      small_job(0, 5, 'h0000);
      run_job("random start, both resets");

      // core reset alone after random traffic on every input
      random_inputs(120.0, 1'b1);
      quiet_reset(0);
      small_job(1, 6, 'h0200);
      mark_events();
      run_job_at_edge("random traffic, core reset alone", 9);

      // event reset alone after random starts of an empty job
      begin_job();
      layout(reg_desc_addr);
      build_job();
      start_allowed = 1'b1;
      free_running = 1'b1;
      random_inputs(150.0, 1'b0);
      quiet_reset(1);
      close_job();
      free_running = 1'b0;
      wait_ev(3);
      expect_quiet("random starts, event reset alone", 40);
    end else if (order == "event") begin
      // event reset alone from the random start, with the core left as it started, then core reset alone
      random_inputs(60.0, 1'b1);
      event_reset_pulse(RESET_NS);
      random_starts = 1'b0;
      event_start = 1'b0;
      wait_ev(10);
      quiet_reset(0);
      check_cleared("event reset, then core reset, from a random state", "random start, event reset first");
    end else begin
      // core reset alone from the random start, then event reset alone
      random_inputs(60.0, 1'b1);
      quiet_reset(0);
      wait_ev(30);
      event_reset_pulse(RESET_NS);
      check_cleared("resets one after the other from a random state", "random start, resets one after the other");
    end
    small_job(2, 7, 'h0000);
    mark_events();
    run_job_at_edge("random start, start after the last reset", 9);
    small_job(3, 4, 'h0000);
    run_job("random start, last job");
  endtask

  // Waits until a given time after a reference edge.
  task automatic wait_until(input real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // Each reset alone and both together, asserted in each clk cycle of a start transfer, counted from the ev_clk
  // edge that raises event_start. The sweep runs until 20 ns after the descriptor read of an undisturbed start.
  task automatic test_cdc_start();
    bit complete;
    bit started;
    int points;
    real release_time;
    real request_latency;
    string where;
    set_traffic(1, 3, 0, 100, 100);
    small_job(0, 3, 'h0000);
    run_job("start transfer, reference job");
    request_latency = job_open_time - start_drive_time;
    points = int'((request_latency + 20.0) / period_ns) + 1;
    $display("start transfer: descriptor read %0.1f ns after the edge that raises event_start, %0d points", request_latency, points);
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < points; offset++) begin
        where = $sformatf("start transfer, %s at +%0d", reset_name(which), offset);
        small_job(0, (which == 1) ? 120 : 4, 'h0000);
        mark_events();
        start_allowed = 1'b1;
        request_start();
        wait_until(start_drive_time + 0.05 + offset * period_ns);
        if (which != 1) begin
          reset_pulse(which, RESET_NS);
          wait_ev(33);
          check_pulses(where, 0, 0);
          started = 1'b0;
        end else begin
          event_reset_pulse(RESET_NS);
          release_time = $realtime;
          started = job_open;
          // Every offset of this sweep samples event_start at the first edge after the pin falls, before the
          // event side is in reset, so the start may be taken. A taken start must then run to completion.
          if (started) begin
            if (job_open_time > release_time)
              fail($sformatf("%s: job started after the reset", where));
            wait_complete(complete);
            if (!complete)
              fail($sformatf("%s: the job did not complete", where));
            wait_ev(20);
            if (last_write_time > release_time + 3 * EV_PERIOD_NS) begin
              if (done_pulses != done_mark + 1)
                fail($sformatf("%s: %0d event_done pulses", where, done_pulses - done_mark));
            end else if (done_pulses > done_mark + 1)
              fail($sformatf("%s: %0d event_done pulses", where, done_pulses - done_mark));
            if (error_pulses != error_mark)
              fail($sformatf("%s: event_error", where));
            close_job();
          end else begin
            close_job();
            wait_ev(30);
            check_pulses($sformatf("%s, no job", where), 0, 0);
          end
        end
        if (offset % 4 == 0 || offset == points - 1)
          $display("%s: job %s", where, started ? "ran    " : "not run");
        if (!started) begin
          small_job(0, 3, 'h0000);
          run_job($sformatf("%s, next job", where));
        end
      end
    end
  endtask

  // Each reset alone and both together, asserted in each clk cycle after the end of a job, until 20 ns after the
  // event_done of an undisturbed job. The end is the later of the last line and the last read beat. No event_done
  // of the job may follow the reset.
  task automatic test_cdc_done();
    int points;
    int done_seen;
    real done_latency;
    string where;
    set_traffic(1, 3, 0, 100, 100);
    measure_done_latency("done transfer, reference job", done_latency);
    points = int'((done_latency + 20.0) / period_ns) + 1;
    $display("done transfer: event_done %0.1f ns after the end of the job, %0d points", done_latency, points);
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < points; offset++) begin
        where = $sformatf("done transfer, %s at +%0d", reset_name(which), offset);
        reset_after_end(where, which, offset);
        done_seen = done_pulses;
        wait_ev(40);
        if (done_pulses > done_mark + 1)
          fail($sformatf("%s: %0d event_done pulses", where, done_pulses - done_mark));
        if (done_pulses != done_seen)
          fail($sformatf("%s: event_done after the reset ended", where));
        if (error_pulses != error_mark)
          fail($sformatf("%s: event_error", where));
        if (offset % 4 == 0 || offset == points - 1)
          $display("%s: %0d event_done", where, done_pulses - done_mark);
        close_job();
        expect_quiet(where, 10);
        small_job(0, 2, 'h0000);
        run_job($sformatf("%s, next job", where));
      end
    end
  endtask

  task automatic put_padding(input int k, input int count);
    for (int i = 0; i < count; i++)
      put_raw(k, 64'd0, CLASS_PAD, 0);
  endtask

  task automatic error_job(input string name);
    build_job();
    if (!expect_error)
      fail($sformatf("%s: the model sees no error", name));
    run_job(name);
  endtask

  // A job on tile (0, 0), with a header of kind 6 on stream 2 when it must fail. A header error is used because a
  // tile reports an error only on the rise of its stat_error.
  task automatic end_job(input bit with_error);
    begin_job();
    single_column(0, 1, 4);
    if (with_error) begin
      put_raw(2, header(6, 4'b0001, 0), CLASS_OTHER, 0);
      put_padding(2, 4);
    end
    for (int k = 0; k < 4; k++) begin
      if (k == 0 || (k == 2 && with_error))
        put_registers(k, 'h0100 + k * 'h0c00, 1, 1);
      else
        put_registers(k, 0, 0, 0);
      put_desc(REG_PSUM_BASE + k, 'h8000 + k * 'h0800);
    end
    put_desc(REG_DESC_ADDR, 'h0000);
    build_job();
  endtask

  task automatic offer_stale();
    stale_data[3] = 64'h0000_0000_0003_0024;
    stale_taken = 0;
    stale_offer[3] = 1'b1;
  endtask

  task automatic wait_stale_taken(input string name);
    longint limit;
    limit = cycle + 64;
    while (stale_taken == 0 && cycle < limit)
      @(posedge clk);
    if (stale_taken != 1)
      fail($sformatf("%s: the unrequested beat was not taken", name));
  endtask

  // An unrequested read beat in each clk cycle from 25 ns before the event_done of a job to 5 ns after it. Taken
  // while the job still runs, it ends the job with an error. Taken after the core has finished, it raises its own
  // event_error, which may reach the event side on the edge of event_done and then shows with it. After a job that
  // failed on its own, the two reports merge on one edge or stay apart, so there are one or two event_error pulses.
  task automatic error_at_end(input bit with_error);
    real done_latency;
    int points;
    int together;
    int separate;
    string kind;
    string where;
    kind = with_error ? "failed job" : "clean job";
    set_traffic(2, 2, 0, 100, 100);
    end_job(with_error);
    run_job($sformatf("error at the end of a %s, reference job", kind));
    done_latency = last_done_time - start_drive_time;
    points = int'(30.0 / period_ns) + 1;
    together = 0;
    separate = 0;
    for (int offset = 0; offset < points; offset++) begin
      where = $sformatf("error at the end of a %s, beat at %0d ns", kind, offset * period_ns - 25.0);
      end_job(with_error);
      start_job();
      wait_until(start_drive_time + done_latency - 25.0 + offset * period_ns);
      offer_stale();
      wait_stale_taken(where);
      wait_done();
      wait_ev(8);
      if (done_pulses != done_mark + 1)
        fail($sformatf("%s: %0d event_done pulses", where, done_pulses - done_mark));
      if (!with_error && lines_total != lines_expected)
        fail($sformatf("%s: %0d of %0d lines written", where, lines_total, lines_expected));
      if (error_pulses == error_mark || error_pulses > error_mark + (with_error ? 2 : 1))
        fail($sformatf("%s: %0d event_error pulses", where, error_pulses - error_mark));
      else if (with_error && error_pulses == error_mark + 1 && last_error_ev != last_done_ev)
        fail($sformatf("%s: event_done of the failed job without event_error", where));
      else if (with_error && error_pulses == error_mark + 2 && previous_error_ev != last_done_ev
               && last_error_ev != last_done_ev)
        fail($sformatf("%s: neither event_error with event_done", where));
      if (error_pulses == error_mark + 1 && last_error_ev == last_done_ev)
        together = together + 1;
      else
        separate = separate + 1;
      if (error_pulses == error_mark + 2)
        $display("%s: event_error %0d ev_clk cycles apart", where, last_error_ev - previous_error_ev);
      else if (error_pulses == error_mark + 1 && last_error_ev != last_done_ev)
        $display("%s: event_error %0d ev_clk cycles from event_done", where, last_error_ev - last_done_ev);
      close_job();
    end
    $display("error at the end of a %s: event_error with event_done at %0d points, apart at %0d", kind, together,
             separate);
  endtask

  // Each reset alone and both together, asserted in each clk cycle of an error transfer, from the handshake of an
  // unrequested read beat until 20 ns after the event_error of an undisturbed transfer. The error is reported at
  // most once, never after the reset has ended, and nothing else is signalled. Every eighth point and the last are
  // followed by a job.
  task automatic test_cdc_error();
    real latency;
    int points;
    int errors_seen;
    longint limit;
    string where;
    set_traffic(1, 3, 0, 100, 100);
    mark_events();
    offer_stale();
    wait_stale_taken("error transfer, reference");
    limit = cycle + 200;
    while (error_pulses == error_mark && cycle < limit)
      @(posedge clk);
    if (error_pulses != error_mark + 1)
      fail("error transfer, reference: no event_error");
    latency = last_error_time - stale_taken_time;
    points = int'((latency + 20.0) / period_ns) + 1;
    $display("error transfer: event_error %0.1f ns after the beat, %0d points", latency, points);
    for (int which = 0; which < 3; which++)
      for (int offset = 0; offset < points; offset++) begin
        where = $sformatf("error transfer, %s at +%0d", reset_name(which), offset);
        mark_events();
        offer_stale();
        wait_stale_taken(where);
        wait_until(stale_taken_time + 0.05 + offset * period_ns);
        reset_pulse(which, RESET_NS);
        errors_seen = error_pulses;
        wait_ev(8);
        if (done_pulses != done_mark || error_pulses > error_mark + 1)
          fail($sformatf("%s: %0d event_done and %0d event_error pulses", where, done_pulses - done_mark,
                         error_pulses - error_mark));
        if (error_pulses != errors_seen)
          fail($sformatf("%s: event_error after the reset ended", where));
        if (offset % 8 == 0 || offset == points - 1) begin
          $display("%s: %0d event_error", where, error_pulses - error_mark);
          small_job(3, 2, 'h0000);
          run_job($sformatf("%s, next job", where));
        end
      end
  endtask

  task automatic test_errors();
    set_traffic(1, 4, 10, 85, 80);

    small_job(0, 6, 'h0000);
    run_job("errors: good job");

    // header of kind 6 in the middle of stream 2
    begin_job();
    single_column(1, 2, 10);
    put_config(2, 1, TILE_RF + 4, 32'h0102_0304);
    put_packet_end(2);
    put_raw(2, header(6, 4'b0001, 0), CLASS_OTHER, 0);
    put_padding(2, 60);
    layout('h0000);
    error_job("errors: header kind 6");

    // header of kind 7 on stream 0 after its descriptor
    begin_job();
    single_column(0, 1, 8);
    put_packet_end(0);
    put_raw(0, header(7, 4'b1111, 2), CLASS_OTHER, 0);
    put_padding(0, 2 + 40);                 // the header's two beats, then padding
    single_column(3, 2, 30);
    layout('h0000);
    error_job("errors: header kind 7");

    small_job(2, 5, 'h0000);
    run_job("errors: good job after header errors");

    // top configuration packet in a data stream
    begin_job();
    single_column(1, 1, 4);
    put_packet_begin(1, KIND_TOP_CONFIG, 0);
    put_packet_beat(1, top_write(REG_DESC_ADDR, 'h0777), CLASS_OTHER);
    put_packet_end(1);
    put_padding(1, 20);
    layout('h0000);
    error_job("errors: top configuration in a data stream");
    if (reg_desc_addr != 16'h0000)
      fail("errors: model applied the top configuration packet");

    // top register address that does not exist, in the middle of the descriptor
    begin_job();
    single_column(0, 1, 4);
    put_desc(REG_BASE, 'h0100);
    put_desc('h15, 'h1234);
    put_desc(REG_COUNT_INNER, 1);
    put_desc(REG_COUNT_OUTER, 4);
    error_job("errors: bad top register address");

    small_job(3, 6, 'h0000);
    run_job("errors: good job after a bad descriptor");

    // top register address that does not exist, as the last descriptor beat
    // The address error is flagged one cycle after the last beat, in the cycle that would start the streams. Stream 3
    // points at the beats of the job before, which the model does not place again, so streams that start anyway run
    // that program and write lines, and every read or line write beyond the descriptor fails at the port.
    begin_job();
    single_column(3, 1, 6);
    for (int k = 0; k < 4; k++) begin
      if (k == 3)
        put_registers(k, 'h0100 + k * 'h0c00, 1, 1);
      else
        put_registers(k, 0, 0, 0);
      put_desc(REG_PSUM_BASE + k, 'h8000 + k * 'h0800);
    end
    put_desc(REG_DESC_ADDR, 'h0000);
    put_desc('h20, 'h0042);
    error_job("errors: bad top register address in the last descriptor beat");
    for (int k = 0; k < 4; k++)
      if (read_index[k] != ((k == 0) ? descriptor_reads : 0))
        fail($sformatf("errors: bad last descriptor beat: stream %0d made %0d reads, expected %0d", k, read_index[k],
                       (k == 0) ? descriptor_reads : 0));

    small_job(2, 4, 'h0000);
    run_job("errors: good job after a bad last descriptor beat");

    // configuration beat for another column
    begin_job();
    single_column(2, 2, 6);
    put_config(1, 4'b0001, TILE_II, 0);
    flush_operations();
    stream_beat[1][stream_length[1] - 1][41:40] = 2'd3;
    put_padding(1, 20);
    layout('h0000);
    error_job("errors: configuration beat for another column");

    // tile register address that does not exist
    begin_job();
    put_config(3, 4'b0100, 'h3f, 32'd1);
    single_column(0, 1, 5);
    layout('h0000);
    error_job("errors: bad tile register address");

    // The same tile again, which has started no job since its first error, must report the second one too.
    begin_job();
    put_config(3, 4'b0100, 'h3f, 32'd1);
    single_column(0, 1, 5);
    layout('h0000);
    error_job("errors: second error in one tile");

    // unrequested read beat outside a job
    mark_events();
    offer_stale();
    wait_cycles(64);
    if (stale_taken != 1)
      fail("errors: unrequested beat not taken");
    wait_ev(40);
    check_pulses("errors: unrequested beat", 0, 1);

    error_at_end(1'b0);
    error_at_end(1'b1);
    test_cdc_error();

    begin_job();
    for (int k = 0; k < 4; k++)
      single_column(k, 1 + k, 5 + k);
    layout('h0000);
    build_job();
    run_job("errors: last good job");
  endtask

  // JOBS AFTER AN ERROR
  // A bad top register address with writes behind it, from DESC_ADDR 0 after a core reset. No write behind the bad
  // one may act, so the next job, with an empty descriptor, reads its descriptor at 0 and nothing else.
  task automatic bad_address_then_writes(input bit move_descriptor);
    string name;
    name = move_descriptor ? "after errors: DESC_ADDR behind a bad top address" : "after errors: counts behind a bad top address";
    set_traffic(1, 4, 0, 100, 100);
    core_reset_pulse(RESET_NS);
    wait_ev(12);

    begin_job();
    for (int k = 0; k < 4; k++) begin
      put_desc(REG_BASE + 4 * k, 'h0400 + k * 'h0100);
      put_desc(REG_COUNT_OUTER + 4 * k, 1);
      put_desc(REG_COUNT_INNER + 4 * k, 0);
    end
    put_desc('h15, 'h0001);
    if (move_descriptor)
      put_desc(REG_DESC_ADDR, 'h0300);
    for (int k = 0; k < 4; k++)
      put_desc(REG_COUNT_INNER + 4 * k, k + 1);
    error_job(name);
    for (int k = 0; k < 4; k++)
      if (read_index[k] != ((k == 0) ? descriptor_reads : 0))
        fail($sformatf("%s: stream %0d made %0d reads, expected %0d", name, k, read_index[k], (k == 0) ? descriptor_reads : 0));

    begin_job();
    build_job();
    if (expected_address[0][0] != 16'h0000 || expected_reads[0] != 1 || expected_reads[1] + expected_reads[2] + expected_reads[3] != 0)
      fail($sformatf("%s: the model applied a write behind the bad address (bench fault)", name));
    run_job({name, ", next job"});
  endtask

  // Tile (row, column) gets a bad register address in two jobs in a row, and starts no job in between. Each job
  // must end with event_error and be aborted. In the front case the bad beat is the first payload beat of its
  // stream, at the shortest read latency.
  task automatic bad_tile_twice(input int row, input int column, input bit front);
    string name;
    string where;
    bit aborted;
    where = "";
    set_traffic(1, 4, 0, 100, 100);
    if (front) begin
      where = ", front of the stream";
      set_traffic(1, 1, 0, 100, 100);
    end
    for (int turn = 0; turn < 2; turn++) begin
      name = $sformatf("after errors: tile (%0d, %0d) register 0x%0h, job %0d%s", row, column, 'h40 + turn, turn + 1, where);
      begin_job();
      if (front)
        put_config(column, 1 << row, 'h40 + turn, 32'd1);
      for (int k = 0; k < 4; k++)
        if (k != column || row != 0)
          single_column(k, 1 + (k + turn) % 3, 6 + k);
      if (!front)
        put_config(column, 1 << row, 'h40 + turn, 32'd1);
      layout('h0000);
      error_job(name);
      aborted = 1'b0;
      for (int k = 0; k < 4; k++)
        if (read_index[k] < expected_reads[k])
          aborted = 1'b1;
      if (!aborted)
        fail($sformatf("%s: every stream made all its reads, so the job was not aborted", name));
    end
  endtask

  // Rows 1 to 3 of every column run a dense loop and send their sums south in every iteration, and the rows below
  // pass them on, so link words are on the way all the time. A header of kind 7 part way through one column's
  // operands aborts the job. The next job, with no reset, must give its own sums only.
  task automatic relay_abort(input int abort_column, input int abort_beats);
    string name;
    name = $sformatf("after errors: relay aborted in column %0d after %0d operand beats", abort_column, abort_beats);
    set_traffic(1, 4, 0, 100, 100);
    begin_job();
    for (int k = 0; k < 4; k++) begin
      chain_program(k, 4'b1110, 24, 1'b0);
      chain_weights(k, 4'b1110);
      if (k == abort_column) begin
        put_config(k, 4'b1111, TILE_ARM, 1);
        for (int i = 0; i < abort_beats; i++)
          put_dense(k, 4'b1110, {random_word(), random_word()});
        put_packet_end(k);
        put_raw(k, header(7, 4'b1111, 0), CLASS_OTHER, 0);
        put_padding(k, 20);
      end else
        chain_run(k, 4'b1110, 24);
    end
    layout('h0000);
    error_job(name);

    begin_job();
    for (int k = 0; k < 4; k++) begin
      chain_program(k, 4'b1110, 10, 1'b0);
      chain_weights(k, 4'b1110);
      chain_run(k, 4'b1110, 10);
    end
    layout('h0000);
    build_job();
    run_job({name, ", next job"});
  endtask

  // +part=tile, relay or descriptor runs one group alone. The descriptor group comes last, because a descriptor
  // address moved by a failure there would shift every later job.
  task automatic test_after_errors();
    string part;
    if (!$value$plusargs("part=%s", part))
      part = "";
    if (part == "" || part == "tile") begin
      bad_tile_twice(2, 1, 1'b0);
      bad_tile_twice(1, 3, 1'b1);
      bad_tile_twice(0, 0, 1'b1);
    end
    if (part == "" || part == "relay")
      for (int turn = 0; turn < 3; turn++)
        relay_abort(turn + 1, 8 + 12 * turn);
    if (part == "" || part == "descriptor") begin
      bad_address_then_writes(1'b0);
      bad_address_then_writes(1'b1);
    end
  endtask

  // One row of each column takes pairs slower than the column delivers them, so its pair queue fills and later
  // bitmaps wait. Column k uses row (k + turn) % 4, and the rows below it pass its sums south.
  task automatic sparse_backlog(input string name, input int turn);
    int row;
    int pairs;
    int matched;
    begin_job();
    pairs = 12;
    for (int k = 0; k < 4; k++) begin
      row = (k + turn) % 4;
      put_slot(k, 1 << row, 0, instruction(MAC_SPARSE, 1, random_range(0, 7), 0, SRC_NONE, 0, OUT_RESULT, 0));
      for (int s = 1; s < 16; s++)
        put_slot(k, 1 << row, s, instruction(MAC_NONE, 0, 0, 0, SRC_NONE, 0, OUT_NONE, 0));
      put_config(k, 1 << row, TILE_II, 15);
      for (int r = 0; r < row; r++) begin
        put_slot(k, 1 << r, 0, instruction(MAC_NONE, 0, 0, 0, SRC_NONE, TAKE_NORTH, OUT_PASS, 0));
        put_config(k, 1 << r, TILE_II, 0);
      end
      put_config(k, (2 << row) - 1, TILE_ITER, pairs);
      put_config(k, (2 << row) - 1, TILE_MODE, 0);
      put_config(k, (2 << row) - 1, TILE_ARM, 1);
      for (int p = 0; p < pairs; p++)
        put_pair(k, 1 << row, random_bitmap(3 + 2 * (p % 2)), random_bitmap(3 + 2 * ((p / 2) % 2)), random_values(),
                 random_values());
    end
    layout('h0000);
    build_job();
    run_job(name);
  endtask

  // TWIN COLUMNS
  // Tiles (0, 1) and (0, 2) run one sparse program on one block of pairs, which streams 1 and 2 read from the same
  // scratchpad addresses. Identical tiles on identical beats must hand over every request and beat in the same
  // cycle, so the two streams are compared at the pins in every cycle of the job.
  bit twin_check;
  bit twin_failed;

  always @(posedge clk) begin : twin_lockstep
    if (twin_check && !twin_failed
        && (sp_rd_req_valid[1] !== sp_rd_req_valid[2] || sp_rd_ready[1] !== sp_rd_ready[2]
            || sp_rd_valid[1] !== sp_rd_valid[2])) begin
      twin_failed = 1'b1;
      fail($sformatf("twin columns out of step: sp_rd_req_valid %b, sp_rd_ready %b, sp_rd_valid %b",
                     sp_rd_req_valid[2:1], sp_rd_ready[2:1], sp_rd_valid[2:1]));
    end
  end

  // Merged value stream of one pair and its count of column beats
  function automatic int merge_values(input logic [63:0] map_a, input logic [63:0] map_b,
                                      input logic [511:0] values_a, input logic [511:0] values_b,
                                      output logic [1023:0] merged);
    int length;
    int index_a;
    int index_b;
    merged = '0;
    length = 0;
    index_a = 0;
    index_b = 0;
    for (int p = 0; p < positions; p++) begin
      if (map_a[p]) begin
        merged[8*length +: 8] = values_a[8*index_a +: 8];
        index_a = index_a + 1;
        length = length + 1;
      end
      if (map_b[p]) begin
        merged[8*length +: 8] = values_b[8*index_b +: 8];
        index_b = index_b + 1;
        length = length + 1;
      end
    end
    return ((length + 7) / 8 < 2) ? 2 : (length + 7) / 8;
  endfunction

  task automatic twin_bitmaps(input int k, input logic [63:0] map_a, input logic [63:0] map_b);
    put_packet_begin(k, KIND_BITMAP_A, 4'b0001);
    put_packet_beat(k, map_a, CLASS_SPARSE);
    put_packet_begin(k, KIND_BITMAP_B, 4'b0001);
    put_packet_beat(k, map_b, CLASS_SPARSE);
  endtask

  task automatic twin_values(input int k, input logic [63:0] map_a, input logic [63:0] map_b,
                             input logic [511:0] values_a, input logic [511:0] values_b);
    logic [1023:0] merged;
    int beats;
    beats = merge_values(map_a, map_b, values_a, values_b, merged);
    put_packet_begin(k, KIND_VALUES, 4'b0001);
    for (int i = 0; i < beats; i++)
      put_packet_beat(k, merged[64*i +: 64], CLASS_SPARSE);
    put_packet_end(k);
  endtask

  // Each stream reads two rows of INNER beats: its own tile configuration, padded, and then the shared pairs. The
  // model places the streams apart, and the descriptor is then changed so that stream 2's second row is stream 1's,
  // and both columns write to one output region. The tiles take a pair every 16 cycles, so the pair queues fill.
  // The first four pairs are in the interface's order, and from then on each pair's bitmaps come before the values
  // of the pair ahead of it, which puts a bitmap B in front of a full pair queue.
  task automatic twin_job(input string name);
    localparam int PAIRS = 12;
    localparam int INNER = 112;
    localparam int STRIDE = 'h0400;
    logic [63:0] map_a [0:PAIRS-1];
    logic [63:0] map_b [0:PAIRS-1];
    logic [511:0] values_a [0:PAIRS-1];
    logic [511:0] values_b [0:PAIRS-1];
    int base [1:2];
    int address;
    logic [15:0] stride_2;
    set_traffic(2, 2, 0, 100, 100);
    for (int p = 0; p < PAIRS; p++) begin
      map_a[p] = random_bitmap(3);
      map_b[p] = random_bitmap((p % 3 == 0) ? 5 : 3);
      values_a[p] = random_values();
      values_b[p] = random_values();
    end
    base[1] = 'h2000 + random_range(0, 63);
    base[2] = 'h3000 + random_range(0, 63);

    begin_job();
    for (int k = 1; k <= 2; k++) begin
      put_slot(k, 1, 0, instruction(MAC_SPARSE, 0, 2, 0, SRC_NONE, 0, OUT_RESULT, 0));
      for (int s = 1; s < 16; s++)
        put_slot(k, 1, s, instruction(MAC_NONE, 0, 0, 0, SRC_NONE, 0, OUT_NONE, 0));
      put_config(k, 1, TILE_RF + 2, random_word());
      put_config(k, 1, TILE_II, 15);
      put_config(k, 1, TILE_ITER, PAIRS);
      put_config(k, 1, TILE_MODE, 0);
      put_config(k, 1, TILE_ARM, 1);
      put_packet_end(k);
    end
    flush_operations();
    for (int k = 1; k <= 2; k++) begin
      put_padding(k, INNER - stream_length[k]);
      for (int p = 0; p < 4; p++)
        put_pair(k, 1, map_a[p], map_b[p], values_a[p], values_b[p]);
      twin_bitmaps(k, map_a[4], map_b[4]);
      for (int p = 5; p < PAIRS; p++) begin
        twin_bitmaps(k, map_a[p], map_b[p]);
        twin_values(k, map_a[p - 1], map_b[p - 1], values_a[p - 1], values_b[p - 1]);
      end
      twin_values(k, map_a[PAIRS - 1], map_b[PAIRS - 1], values_a[PAIRS - 1], values_b[PAIRS - 1]);
    end
    put_registers(0, 0, 0, 0);
    put_registers(1, base[1], STRIDE, INNER);
    put_registers(2, base[2], STRIDE, INNER);
    put_registers(3, 0, 0, 0);
    put_desc(REG_PSUM_BASE + 1, 'h9800);
    put_desc(REG_PSUM_BASE + 2, 'h9a00);
    put_desc(REG_DESC_ADDR, 'h0555);
    put_desc(REG_DESC_ADDR, 'h0640);
    build_job();

    // both streams hold the same second row, and the columns write different lines
    if (stream_length[1] != stream_length[2] || stream_length[1] > 2 * INNER)
      fail($sformatf("%s: streams of %0d and %0d beats for rows of %0d", name, stream_length[1], stream_length[2],
                     INNER));
    for (int n = INNER; n < 2 * INNER; n++)
      if (stream_beat[1][n] !== stream_beat[2][n])
        fail($sformatf("%s: shared beat %0d differs", name, n));
    if (expected_lines[1] != expected_lines[2] || expected_lines[1] == 0
        || expected_line[1][0] === expected_line[2][0])
      fail($sformatf("%s: columns 1 and 2 do not write different lines of one count", name));

    // stream 2's second row and column 2's output region moved onto stream 1's
    stride_2 = 16'(base[1] - base[2] + STRIDE);
    for (int i = 1; i < descriptor_reads; i++) begin
      address = expected_address[0][i];
      if (memory[address][39:32] == 8'(REG_STRIDE + 8))
        memory[address][15:0] = stride_2;
      if (memory[address][39:32] == 8'(REG_PSUM_BASE + 2))
        memory[address][15:0] = reg_psum_base[1];
    end
    reg_stride[2] = stride_2;
    reg_psum_base[2] = reg_psum_base[1];
    for (int n = INNER; n < expected_reads[2]; n++)
      expected_address[2][n] = expected_address[1][n];
    for (int i = 0; i < expected_lines[2]; i++)
      expected_line_address[2][i] = expected_line_address[1][i];

    twin_failed = 1'b0;
    twin_check = 1'b1;
    run_job(name);
    twin_check = 1'b0;
  endtask

  task automatic test_sparse();
    int most;
    int matched;
    set_traffic(1, 5, 10, 90, 60);

    // all sixteen tiles, first job after reset
    begin_job();
    most = 0;
    for (int k = 0; k < 4; k++) begin
      sparse_stack(k, 10, matched);
      if (matched > most)
        most = matched;
    end
    layout('h0000);
    build_job();
    $display("sparse array job: up to %0d matches in a pair", most);
    run_job("sparse array job");

    // row 0 with long pair sequences
    for (int pass = 0; pass < 2; pass++) begin
      begin_job();
      most = 0;
      for (int k = 0; k < 4; k++) begin
        sparse_column(k, 12 + 2 * k + pass, matched);
        if (matched > most)
          most = matched;
      end
      layout('h0000);
      build_job();
      $display("sparse job %0d: up to %0d matches in a pair", pass + 1, most);
      if (most <= 16)
        fail("sparse: no pair with more than 16 matches");
      run_job($sformatf("sparse job %0d", pass + 1));
    end

    // bitmap B with no bitmap A before it
    begin_job();
    single_column(0, 2, 6);
    put_packet_begin(2, KIND_BITMAP_B, 4'b0100);
    put_packet_beat(2, random_bitmap(2), CLASS_OTHER);
    put_packet_end(2);
    layout('h0000);
    error_job("sparse: bitmap B alone");

    // value beat with no pair waiting
    begin_job();
    single_column(0, 2, 6);
    put_packet_begin(1, KIND_VALUES, 4'b1000);
    put_packet_beat(1, {random_word(), random_word()}, CLASS_OTHER);
    put_packet_end(1);
    layout('h0000);
    error_job("sparse: value beat with no pair");

    for (int turn = 0; turn < 4; turn++)
      sparse_backlog($sformatf("sparse: full pair queues, turn %0d", turn), turn);

    // a slow stream, so the tiles often wait for their next pair
    for (int k = 0; k < 4; k++) begin
      latency_min[k] = 4;
      latency_max[k] = 14;
      gap_percent[k] = 50;
    end
    begin_job();
    for (int k = 0; k < 4; k++) begin
      sparse_stack(k, 6, matched);
    end
    layout('h0000);
    build_job();
    run_job("sparse array job after the errors, slow streams");

    twin_job("sparse: twin columns on shared addresses");
    small_job(3, 2, 'h0000);
    run_job("sparse: job from the second descriptor address of the twin job");
  endtask

  // MESH PROGRAMS
  // Every tile runs a random schedule of ALU, MAC and link work over the whole register file. The links form one
  // of four layouts with no loop, and each link carries the same number of words in every iteration, so that the
  // receiver takes exactly what the sender sends.
  int mesh_links [0:15];                // bit d: output d feeds a neighbour or the writer
  int mesh_order [0:15];
  int mesh_inputs [0:15][0:3];          // words per iteration on each input
  int mesh_outputs [0:15][0:3];
  int mesh_slots [0:15];
  int mesh_takes [0:15];                // column operand beats per iteration
  logic [63:0] mesh_program [0:15][0:15];

  // Columns flow south and rows east (0) or west (1). In layouts 2 and 3, one column of each pair climbs and
  // the next descends, joined along the top row.
  function automatic void mesh_layout(input int layout_kind);
    int r;
    int c;
    int indegree [0:15];
    int placed;
    int target;
    bit taken [0:15];
    for (int t = 0; t < 16; t++) begin
      r = t / 4;
      c = t % 4;
      mesh_links[t] = (r == 0) ? 4 : 0;
      case (layout_kind)
        0: mesh_links[t] = mesh_links[t] | ((r > 0) ? 4 : 0) | ((c < 3) ? 2 : 0);
        1: mesh_links[t] = mesh_links[t] | ((r > 0) ? 4 : 0) | ((c > 0) ? 8 : 0);
        2: if (c % 2 == 0)
             mesh_links[t] = mesh_links[t] | ((r < 3) ? 1 : 2);
           else if (r > 0)
             mesh_links[t] = mesh_links[t] | 4;
        default: if (c % 2 == 1)
             mesh_links[t] = mesh_links[t] | ((r < 3) ? 1 : 8);
           else if (r > 0)
             mesh_links[t] = mesh_links[t] | 4;
      endcase
    end

    // order of evaluation, senders first
    for (int t = 0; t < 16; t++) begin
      indegree[t] = 0;
      taken[t] = 1'b0;
    end
    for (int t = 0; t < 16; t++)
      for (int d = 0; d < 4; d++)
        if (mesh_links[t][d] && neighbour(t, d) >= 0)
          indegree[neighbour(t, d)] = indegree[neighbour(t, d)] + 1;
    placed = 0;
    while (placed < 16) begin
      for (int t = 0; t < 16; t++)
        if (!taken[t] && indegree[t] == 0) begin
          taken[t] = 1'b1;
          mesh_order[placed] = t;
          placed = placed + 1;
          for (int d = 0; d < 4; d++) begin
            target = neighbour(t, d);
            if (mesh_links[t][d] && target >= 0)
              indegree[target] = indegree[target] - 1;
          end
        end
    end
    for (int t = 0; t < 16; t++)
      for (int d = 0; d < 4; d++)
        mesh_inputs[t][d] = 0;
  endfunction

  function automatic int mesh_entry();
    return random_chance(90) ? random_range(0, 7) : random_range(8, 15);
  endfunction

  // A free slot for one event, searched from a random start.
  function automatic int mesh_free(input int slots, input int used [0:15]);
    int start;
    start = random_range(0, slots - 1);
    for (int i = 0; i < slots; i++)
      if (used[(start + i) % slots] == 0)
        return (start + i) % slots;
    return -1;
  endfunction

  task automatic mesh_tile(input int t);
    int own [0:3];
    bit pass [0:3];
    int needed;
    int slots;
    int slot;
    int select [0:3][0:15];
    int take [0:4][0:15];
    int sources [0:4];
    int source_count;
    int source;
    bit later;
    bit writer_only;
    bit port2_out;
    logic [3:0] destination [0:15];
    logic [63:0] word;

    // words on each output: own words, then the passed words of the opposite input
    for (int d = 0; d < 4; d++)
      pass[d] = mesh_inputs[t][d] > 0 && mesh_links[t][d ^ 2] && random_chance(70);
    for (int e = 0; e < 4; e++) begin
      own[e] = 0;
      if (mesh_links[t][e])
        own[e] = random_range(1, 2);
      else if (neighbour(t, e) < 0 && random_chance(15))
        own[e] = 1;
      mesh_outputs[t][e] = own[e] + (pass[e ^ 2] ? mesh_inputs[t][e ^ 2] : 0);
    end
    mesh_takes[t] = random_range(0, 2);
    needed = 5;
    for (int d = 0; d < 4; d++) begin
      if (mesh_outputs[t][d] > needed)
        needed = mesh_outputs[t][d];
      if (mesh_inputs[t][d] > needed)
        needed = mesh_inputs[t][d];
    end
    if (needed > 16)
      fail($sformatf("mesh: tile %0d needs %0d slots", t, needed));
    slots = random_chance(50) ? random_range(needed, 16) : random_range(needed, needed + 3);
    if (slots > 16)
      slots = 16;
    mesh_slots[t] = slots;
    for (int s = 0; s < 16; s++) begin
      for (int d = 0; d < 4; d++)
        select[d][s] = 0;
      for (int d = 0; d < 5; d++)
        take[d][s] = 0;
    end

    // passes, takes of consumed inputs, own words and column takes
    for (int d = 0; d < 4; d++)
      for (int i = 0; i < mesh_inputs[t][d]; i++) begin
        if (pass[d]) begin
          slot = -1;
          for (int tries = 0; tries < 64 && slot < 0; tries++) begin
            slot = mesh_free(slots, select[d ^ 2]);
            if (slot >= 0 && take[d + 1][slot] != 0)
              slot = -1;
          end
          if (slot < 0)
            for (int s = 0; s < slots && slot < 0; s++)
              if (select[d ^ 2][s] == 0 && take[d + 1][s] == 0)
                slot = s;
          if (slot < 0) begin
            fail($sformatf("mesh: no slot for a pass on tile %0d", t));
            return;
          end
          select[d ^ 2][slot] = OUT_PASS;
        end else
          slot = mesh_free(slots, take[d + 1]);
        take[d + 1][slot] = 1;
      end
    for (int e = 0; e < 4; e++)
      for (int i = 0; i < own[e]; i++) begin
        slot = mesh_free(slots, select[e]);
        select[e][slot] = random_chance(50) ? OUT_RESULT : OUT_PORT2;
      end
    for (int i = 0; i < mesh_takes[t]; i++) begin
      slot = mesh_free(slots, take[0]);
      take[0][slot] = 1;
    end

    // the other fields
    for (int s = 0; s < slots; s++) begin
      word = 64'd0;

      // An issue may read an input word only if a take of that input follows in the same iteration.
      source_count = 0;
      for (int d = 0; d < 5; d++) begin
        later = 1'b0;
        for (int s2 = s; s2 < slots; s2++)
          if (take[d][s2] != 0)
            later = 1'b1;
        if (later) begin
          sources[source_count] = d;
          source_count = source_count + 1;
        end
      end
      word[39:37] = 3'(random_range(6, 7));
      source = -1;
      if (source_count > 0 && random_chance(75)) begin
        source = sources[random_range(0, source_count - 1)];
        word[39:37] = (source == 0) ? 3'(random_range(0, 1)) : 3'(source + 1);
      end

      word[3:0] = random_chance(85) ? 4'(random_range(1, 11)) : 4'(random_range(12, 16));
      word[7:4] = 4'(mesh_entry());
      word[11:8] = 4'(mesh_entry());
      word[15:12] = 4'(mesh_entry());
      word[17:16] = 2'(random_range(0, 3));
      if (word[17:16] == 2'd2 && source < 0)
        word[17:16] = 2'd1;
      word[25:18] = 8'(random_word());
      if (word[3:0] >= 4'd6 && word[3:0] <= 4'd8 && random_chance(50))
        word[25:18] = 8'(random_range(0, 3));
      word[27:26] = (source >= 0 && random_chance(60)) ? 2'(MAC_DENSE) : 2'(MAC_NONE);
      word[28] = random_chance(30);
      word[32:29] = 4'(mesh_entry());
      word[36:33] = 4'(mesh_entry());
      for (int d = 0; d < 5; d++)
        word[40 + d] = take[d][s] != 0;
      for (int e = 0; e < 4; e++)
        word[45 + 2 * e +: 2] = 2'(select[e][s]);

      // Chain the ALU results and send them out, so that few of them are lost to later writes.
      port2_out = 1'b0;
      for (int e = 0; e < 4; e++)
        if (select[e][s] == OUT_PORT2)
          port2_out = 1'b1;
      if (s >= 1 && random_chance(30))
        word[11:8] = destination[s - 1];
      if (s >= 2 && port2_out && random_chance(70))
        word[36:33] = destination[s - 2];
      destination[s] = (word[3:0] >= 4'd1 && word[3:0] <= 4'd11) ? word[7:4] : 4'(mesh_entry());

      // Only writer words may skip iterations, because a neighbour takes a fixed count in each.
      writer_only = t < 4 && select[2][s] != 0;
      for (int e = 0; e < 4; e++)
        if (e != 2 && select[e][s] != 0)
          writer_only = 1'b0;
      word[53] = writer_only && random_chance(25);
      mesh_program[t][s] = word;
    end

    for (int e = 0; e < 4; e++)
      if (mesh_links[t][e] && neighbour(t, e) >= 0)
        mesh_inputs[neighbour(t, e)][e ^ 2] = mesh_outputs[t][e];
  endtask

  // A new layout and schedules, or the schedules and registers of the last mesh job run again.
  task automatic mesh_job(input string name, input int layout_kind, input int iterations, input bit reload);
    int t;
    begin_job();
    if (reload) begin
      mesh_layout(layout_kind);
      for (int i = 0; i < 16; i++)
        mesh_tile(mesh_order[i]);
    end
    for (int k = 0; k < 4; k++) begin
      if (reload)
        for (int r = 0; r < 4; r++) begin
          t = 4 * r + k;
          for (int s = 0; s < mesh_slots[t]; s++)
            put_slot(k, 1 << r, s, mesh_program[t][s]);
          for (int e = 0; e < 8; e++)
            put_config(k, 1 << r, TILE_RF + e, random_word());
          put_config(k, 1 << r, TILE_II, mesh_slots[t] - 1);
        end
      put_config(k, 4'b1111, TILE_ITER, iterations);
      put_config(k, 4'b1111, TILE_MODE, 0);
      put_config(k, 4'b1111, TILE_ARM, 1);

      // Operand beats follow the link order within each iteration, so no beat waits behind one that a later
      // tile cannot take yet.
      for (int i = 0; i < iterations; i++)
        for (int n = 0; n < 16; n++) begin
          t = mesh_order[n];
          if (t % 4 == k)
            for (int b = 0; b < mesh_takes[t]; b++)
              put_dense(k, 1 << (t / 4), {random_word(), random_word()});
        end
    end
    layout('h0000);
    build_job();
    run_job(name);
  endtask

  // Every tile sends its eight entries south, entry 0 first, and shifts the others down one entry in each
  // iteration. The rows below pass them on, so each column writes eight lines.
  task automatic mesh_drain(input string name);
    logic [63:0] word;
    begin_job();
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 4; r++) begin
        for (int s = 0; s < 7; s++) begin
          word = instruction(MAC_NONE, 0, 0, 0, SRC_NONE, (s >= 1 && s <= 3 - r) ? TAKE_NORTH : 0,
                             (s == 0) ? OUT_PORT2 : (s <= 3 - r) ? OUT_PASS : OUT_NONE, 0);
          word[3:0] = 4'd11;
          word[7:4] = 4'(s);
          word[15:12] = 4'(s + 1);
          put_slot(k, 1 << r, s, word);
        end
        put_config(k, 1 << r, TILE_II, 6);
      end
      put_config(k, 4'b1111, TILE_ITER, 8);
      put_config(k, 4'b1111, TILE_MODE, 0);
      put_config(k, 4'b1111, TILE_ARM, 1);
    end
    layout('h0000);
    build_job();
    run_job(name);
  endtask

  // ALU issues that read the column operand without taking it, on every tile, while the stream is slow. Each
  // issue must wait for its beat. Row r passes the words of the rows above it.
  task automatic operand_wait_job(input string name, input int iterations);
    logic [63:0] word;
    int slots;
    begin_job();
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 4; r++) begin
        slots = (r == 3) ? 2 : 4 - r;
        for (int s = 0; s < slots; s++) begin
          word = instruction(MAC_NONE, 0, 0, 1, (s == 0) ? SRC_LOW : SRC_HIGH,
                             ((s == 1) ? TAKE_COLUMN : 0) | ((s >= 1 && s <= 3 - r) ? TAKE_NORTH : 0),
                             (s == 0) ? OUT_PORT2 : (s <= 3 - r) ? OUT_PASS : OUT_NONE, 0);
          if (s <= 1) begin
            word[3:0] = (s == 0) ? 4'd1 : 4'd5;
            word[7:4] = 4'(s + 1);
            word[11:8] = 4'(s + 1);
            word[17:16] = 2'd2;
          end
          put_slot(k, 1 << r, s, word);
        end
        put_config(k, 1 << r, TILE_II, slots - 1);
      end
      put_config(k, 4'b1111, TILE_ITER, iterations);
      put_config(k, 4'b1111, TILE_MODE, 0);
      put_config(k, 4'b1111, TILE_ARM, 1);
      for (int i = 0; i < iterations; i++)
        for (int r = 3; r >= 0; r--)
          put_dense(k, 1 << r, {random_word(), random_word()});
    end
    layout('h0000);
    build_job();
    run_job(name);
  endtask

  // Words flow one hop in one direction across the whole array, and every sender waits for a slow column operand
  // before it sends, so the receivers wait on empty link buffers. A sender adds its operand into entry 3 and sends
  // it; a receiver folds each word into entries 4 and 5. The register drain that follows shows the results.
  task automatic link_wait_job(input string name, input int flow, input int iterations);
    logic [63:0] word;
    bit sender;
    bit receiver;
    begin_job();
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 4; r++) begin
        sender = neighbour(4 * r + k, flow) >= 0 || (flow == 2 && r == 0);
        receiver = neighbour(4 * r + k, flow ^ 2) >= 0;
        for (int s = 0; s < 3; s++) begin
          word = instruction(MAC_NONE, 0, 0, 3, SRC_NONE, 0, OUT_NONE, 0);
          if (s == 0 && sender) begin
            word[3:0] = 4'd1;
            word[7:4] = 4'd3;
            word[11:8] = 4'd3;
            word[17:16] = 2'd2;
            word[39:37] = 3'(SRC_LOW);
            word[40] = 1'b1;
          end
          if (s == 1 && receiver) begin
            word[3:0] = 4'd5;
            word[7:4] = 4'd4;
            word[11:8] = 4'd4;
            word[17:16] = 2'd2;
            word[39:37] = 3'((flow ^ 2) + 2);
            word[41 + (flow ^ 2)] = 1'b1;
          end
          if (s == 2 && receiver) begin
            word[3:0] = 4'd1;
            word[7:4] = 4'd5;
            word[11:8] = 4'd5;
            word[15:12] = 4'd4;
          end
          if (s == 2 && sender)
            word[45 + 2 * flow +: 2] = 2'(OUT_PORT2);
          put_slot(k, 1 << r, s, word);
        end
      end
      put_config(k, 4'b1111, TILE_II, 2);
      put_config(k, 4'b1111, TILE_ITER, iterations);
      put_config(k, 4'b1111, TILE_MODE, 0);
      put_config(k, 4'b1111, TILE_ARM, 1);
      for (int i = 0; i < iterations; i++)
        for (int r = 0; r < 4; r++)
          if (neighbour(4 * r + k, flow) >= 0 || (flow == 2 && r == 0))
            put_dense(k, 1 << r, {random_word(), random_word()});
    end
    layout('h0000);
    build_job();
    run_job(name);
  endtask

  // Words flow one hop in one direction, from the tiles whose coordinate along it has the given parity. The
  // senders send two words in every iteration at once, and the receivers wait for a slow column operand before
  // they take them, so the link outputs fill and stall the senders.
  task automatic link_push_job(input string name, input int flow, input int parity, input int iterations);
    logic [63:0] word;
    int t;
    int place;
    bit sender;
    bit receiver;
    begin_job();
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 4; r++) begin
        t = 4 * r + k;
        place = (flow % 2 == 0) ? r : k;
        sender = place % 2 == parity && (neighbour(t, flow) >= 0 || (flow == 2 && r == 0));
        receiver = neighbour(t, flow ^ 2) >= 0 && place % 2 != parity;
        for (int s = 0; s < 3; s++) begin
          word = instruction(MAC_NONE, 0, 0, (s == 0) ? 6 : 3, SRC_NONE, 0, OUT_NONE, 0);
          if (sender && s < 2) begin
            word[3:0] = (s == 0) ? 4'd1 : 4'd5;
            word[7:4] = (s == 0) ? 4'd3 : 4'd6;
            word[11:8] = (s == 0) ? 4'd3 : 4'd6;
            word[15:12] = (s == 0) ? 4'd7 : 4'd3;
            word[45 + 2 * flow +: 2] = 2'(OUT_PORT2);
          end
          if (receiver) begin
            word[3:0] = (s == 1) ? 4'd5 : 4'd1;
            word[7:4] = 4'(s + 3);
            word[11:8] = 4'(s + 3);
            word[17:16] = 2'd2;
            word[39:37] = (s == 0) ? 3'(SRC_LOW) : 3'((flow ^ 2) + 2);
            word[40] = s == 0;
            word[41 + (flow ^ 2)] = s != 0;
          end
          put_slot(k, 1 << r, s, word);
        end
      end
      put_config(k, 4'b1111, TILE_II, 2);
      put_config(k, 4'b1111, TILE_ITER, iterations);
      put_config(k, 4'b1111, TILE_MODE, 0);
      put_config(k, 4'b1111, TILE_ARM, 1);
      for (int i = 0; i < iterations; i++)
        for (int r = 0; r < 4; r++) begin
          t = 4 * r + k;
          place = (flow % 2 == 0) ? r : k;
          if (neighbour(t, flow ^ 2) >= 0 && place % 2 != parity)
            put_dense(k, 1 << r, {random_word(), random_word()});
        end
    end
    layout('h0000);
    build_job();
    run_job(name);
  endtask

  function automatic string direction_name(input int direction);
    string names [0:3];
    names = '{"north", "east", "south", "west"};
    return names[direction];
  endfunction

  task automatic test_mesh();
    int iterations;
    set_traffic(1, 8, 25, 80, 70);
    for (int round = 0; round < 2; round++)
      for (int layout_kind = 0; layout_kind < 4; layout_kind++) begin
        iterations = random_range(2, 5);
        mesh_job($sformatf("mesh layout %0d, round %0d", layout_kind, round + 1), layout_kind, iterations, 1'b1);
        if (layout_kind != 3)
          mesh_drain("mesh: register files");
      end
    mesh_job("mesh: last schedules again", 3, iterations, 1'b0);
    mesh_drain("mesh: register files at the end");
    for (int k = 0; k < 4; k++) begin
      latency_min[k] = 4;
      latency_max[k] = 12;
      gap_percent[k] = 50;
    end
    operand_wait_job("mesh: ALU reads of late column operands", 12);
    for (int flow = 0; flow < 4; flow++) begin
      link_wait_job($sformatf("mesh: link words to the %s behind slow senders", direction_name(flow)), flow, 8);
      mesh_drain("mesh: register files after the link words");
    end
    for (int flow = 0; flow < 4; flow++) begin
      for (int parity = 0; parity < 2; parity++)
        link_push_job($sformatf("mesh: link words to the %s into slow receivers, parity %0d", direction_name(flow),
                                parity), flow, parity, 10);
      mesh_drain("mesh: register files after the pushed words");
    end
  endtask

  // TEST PROCESSES
  // Each test runs in its own process, which keeps every generated function small enough to compile quickly.
  int selected_test;
  bit test_finished;

  initial begin : run_workload
    wait (selected_test == 1);
    test_workload();
    test_finished = 1'b1;
  end

  // The row-mask jobs follow the column jobs, so that twelve runs leave room for a third random reset order.
  initial begin : run_columns
    wait (selected_test == 2);
    test_columns();
    test_rowmask();
    test_finished = 1'b1;
  end

  initial begin : run_rowmask
    wait (selected_test == 3);
    test_rowmask();
    test_finished = 1'b1;
  end

  initial begin : run_chain
    wait (selected_test == 4);
    test_chain();
    test_finished = 1'b1;
  end

  initial begin : run_stale
    wait (selected_test == 5);
    test_stale();
    test_finished = 1'b1;
  end

  initial begin : run_reset_traffic
    wait (selected_test == 6);
    test_reset_traffic();
    test_finished = 1'b1;
  end

  initial begin : run_reset_random
    wait (selected_test == 7);
    test_reset_random();
    test_finished = 1'b1;
  end

  initial begin : run_cdc_start
    wait (selected_test == 8);
    test_cdc_start();
    test_finished = 1'b1;
  end

  initial begin : run_cdc_done
    wait (selected_test == 9);
    test_cdc_done();
    test_finished = 1'b1;
  end

  // Stale read data ends the error run, because it needs a core reset in the middle of a job.
  initial begin : run_errors
    wait (selected_test == 10);
    test_errors();
    test_after_errors();
    test_stale();
    test_finished = 1'b1;
  end

  initial begin : run_sparse
    wait (selected_test == 11);
    test_sparse();
    test_finished = 1'b1;
  end

  initial begin : run_mesh
    wait (selected_test == 12);
    test_mesh();
    test_finished = 1'b1;
  end

  initial begin : run_after_errors
    wait (selected_test == 13);
    test_after_errors();
    test_finished = 1'b1;
  end

  function automatic int test_number(input string name);
    if (name == "workload")
      return 1;
    if (name == "columns")
      return 2;
    if (name == "rowmask")
      return 3;
    if (name == "chain")
      return 4;
    if (name == "stale")
      return 5;
    if (name == "reset_traffic")
      return 6;
    if (name == "reset_random")
      return 7;
    if (name == "cdc_start")
      return 8;
    if (name == "cdc_done")
      return 9;
    if (name == "errors")
      return 10;
    if (name == "sparse")
      return 11;
    if (name == "mesh")
      return 12;
    if (name == "after_errors")
      return 13;
    return 0;
  endfunction

  // MAIN
  initial begin : main
    selected_test = 0;
    test_finished = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    reset_all(seed);
    failures = 0;
    cycle = 0;
    ev_cycle = 0;
    job_timeout = 8000;
    port_mode = PORT_MODEL;
    random_starts = 1'b0;
    hold_write = 1'b0;
    keep_stale = -1;
    free_running = 1'b0;
    start_request = 1'b0;
    service_request = 1'b0;
    service_finish = 1'b0;
    operation_count = 0;
    pair_count = 0;
    last_start_ev = -100;
    done_pulses = 0;
    error_pulses = 0;
    done_previous = 1'b0;
    error_previous = 1'b0;
    core_reset_edges = 0;
    ev_reset_edges = 0;
    x_check = 1'b0;
    stale_taken = 0;
    job_open = 1'b0;
    start_allowed = 1'b0;
    lines_total = 0;
    lines_expected = 0;
    previous_running = 1'b0;
    twin_check = 1'b0;
    twin_failed = 1'b0;
    for (int k = 0; k < 4; k++) begin
      queue_head[k] = 0;
      queue_count[k] = 0;
      stale_held[k] = 1'b0;
      stale_offer[k] = 1'b0;
      offering_stale[k] = 1'b0;
      hold_read[k] = -1;
      latency_min[k] = 1;
      latency_max[k] = 4;
      gap_percent[k] = 0;
      read_index[k] = 0;
      data_index[k] = 0;
      lines_written[k] = 0;
    end
    request_ready_percent = 100;
    write_ready_percent = 100;
    event_start = 1'b0;
    sp_rd_req_ready = 4'd0;
    sp_rd_valid = 4'd0;
    sp_rd_data = '0;
    sp_wr_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 32'd0;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (test_number(test_name) == 0) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end

    if (test_name == "reset_random") begin
      rst_n = 1'b1;
      ev_rst_n = 1'b1;
      selected_test = test_number(test_name);
      wait (test_finished);
    end else begin
      both_reset_pulse(100.0);
      wait_cycles(12);
      x_check = 1'b1;
      wait_ev(10);
      selected_test = test_number(test_name);
      wait (test_finished);
    end
    wait_ev(20);
    if (job_open)
      fail("a job is still open at the end");
    finish_bench();
  end

endmodule
