// Tile start and stop, the datapath clock gate, and busy and error status.
module tile_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [1:0] tile_row,

  // STRIP CONTROL
  input  logic       ctrl_start,
  input  logic       ctrl_stop,
  output logic       stat_busy,
  output logic       stat_error,

  // JOB STATE
  input  logic       arm_write,
  input  logic       issuing,
  input  logic       pipe_busy,
  input  logic       tail_open,
  input  logic       stall,
  output logic       start,
  output logic       job_active,
  output logic       job_end,
  output logic       abort,
  output logic       link_flush,
  output logic       sparse_clear,
  output logic       dp_clk,

  // STATUS SOURCES
  input  logic       column_error,
  input  logic       sparse_error,
  input  logic       column_busy,
  input  logic       south_out_valid
);

  logic arm_q;
  logic job_active_q;
  logic abort_q;
  logic error_q;
  logic busy_q;
  logic stop_q;

  // START AND STOP
  assign start   = arm_q & ctrl_start & !ctrl_stop & !job_active_q;
  assign job_end = job_active_q & !issuing & !pipe_busy & !tail_open;

  // An ARM write never meets a start, because configuration waits from the start cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_q        <= 1'b0;
      job_active_q <= 1'b0;
      abort_q      <= 1'b0;
    end else begin
      arm_q        <= !ctrl_stop & (arm_write | (arm_q & !start));
      job_active_q <= start | (job_active_q & !job_end);
      abort_q      <= job_active_q & !job_end & (abort_q | ctrl_stop);
    end
  end

  assign job_active = job_active_q;
  assign abort      = abort_q;

  // LINK FLUSH
  // From a stop until the stopped job ends, the links drop every word of it, those that neighbours still send too.
  assign link_flush = ctrl_stop | abort_q;

  // The sparse clear reaches many flops, so it takes the stop from a flop, one cycle after the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_q <= 1'b0;
    end else begin
      stop_q <= ctrl_stop;
    end
  end

  assign sparse_clear = stop_q | job_end;

  // DATAPATH CLOCK GATE
  cgra_clock_gate u_dp_gate (
    .clk     (clk),
    .enable  ((job_active_q & !stall) | !rst_n),
    .scan_en (scan_en),
    .gclk    (dp_clk)
  );

  // STATUS
  // The bottom row's south output feeds the partial-sum writer, so a word held there keeps the tile busy.
  // The strip reports only a rising error, so the error is cleared at each rise of ctrl_start as well as at a
  // start, and a tile that started no job since its last error can raise a new one.
  logic south_pending;
  logic ctrl_start_prev;
  logic error_clear;

  assign south_pending = (tile_row == 2'd0) & south_out_valid;
  assign error_clear   = start | (ctrl_start & !ctrl_start_prev);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q         <= 1'b0;
      busy_q          <= 1'b0;
      ctrl_start_prev <= 1'b0;
    end else begin
      error_q         <= column_error | sparse_error | (error_q & !error_clear);
      busy_q          <= arm_q | job_active_q | column_busy | south_pending;
      ctrl_start_prev <= ctrl_start;
    end
  end

  assign stat_busy  = busy_q;
  assign stat_error = error_q;

endmodule
