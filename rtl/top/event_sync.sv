// Event-clock logic and the start, done and error handshakes between ev_clk and clk.
module event_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic ev_clk,
  input  logic ev_rst_n,
  input  logic test_mode,

  // EVENT PORT
  input  logic event_start,
  output logic event_done,
  output logic event_error,

  // CORE SIDE
  output logic job_start,
  output logic done_ready,
  input  logic done_valid,
  input  logic done_error,
  input  logic error_valid
);

  // RESET COPIES
  logic core_reset_seen_n;
  logic event_reset_seen_n;
  logic core_reset_copy_n;
  logic event_reset_copy_n;
  logic event_side_rst_n;
  logic core_side_rst_n;

  cgra_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(ev_clk),
    .d  (rst_n),
    .q  (core_reset_seen_n)
  );

  cgra_sync #(
    .WIDTH(1)
  ) u_event_reset_sync (
    .clk(clk),
    .d  (ev_rst_n),
    .q  (event_reset_seen_n)
  );

  // In test mode both resets come from their pins, so each copy is taken straight from the other pin.
  assign core_reset_copy_n  = test_mode ? rst_n : core_reset_seen_n;
  assign event_reset_copy_n = test_mode ? ev_rst_n : event_reset_seen_n;

  assign event_side_rst_n = ev_rst_n & core_reset_copy_n;
  assign core_side_rst_n  = rst_n & event_reset_copy_n;

  // CROSSING SYNCHRONIZERS
  logic start_request;
  logic start_ack;
  logic done_request;
  logic done_flag;
  logic done_ack;
  logic error_request;
  logic error_ack;
  logic start_request_seen;
  logic start_ack_seen;
  logic done_request_seen;
  logic done_ack_seen;
  logic error_request_seen;
  logic error_ack_seen;

  cgra_sync #(
    .WIDTH(3)
  ) u_to_core (
    .clk(clk),
    .d  ({start_request, done_ack, error_ack}),
    .q  ({start_request_seen, done_ack_seen, error_ack_seen})
  );

  cgra_sync #(
    .WIDTH(3)
  ) u_to_event (
    .clk(ev_clk),
    .d  ({start_ack, done_request, error_request}),
    .q  ({start_ack_seen, done_request_seen, error_request_seen})
  );

  // EVENT SIDE
  localparam logic [2:0] HOLDOFF_END = 3'd5;

  logic [2:0] holdoff;
  logic       start_accept;
  logic       done_rise;
  logic       error_rise;
  logic       done_take;
  logic       error_take;

  // Starts are taken a few cycles after both resets have left the event side, so the core end and the reset
  // tree are out of reset before a request reaches them.
  assign start_accept = event_start & (holdoff == HOLDOFF_END) & !start_request & !start_ack_seen;
  assign done_rise    = done_request_seen & !done_ack;
  assign error_rise   = error_request_seen & !error_ack;

  // A done with error and an error outside a job can arrive in neighbouring cycles. The later one is held off
  // for a cycle by delaying its acknowledge, so event_error stays a single-cycle pulse.
  assign done_take  = done_rise & !(done_flag & event_error);
  assign error_take = error_rise & !event_error;

  always_ff @(posedge ev_clk) begin
    if (!event_side_rst_n) begin
      holdoff       <= '0;
      start_request <= 1'b0;
      done_ack      <= 1'b0;
      error_ack     <= 1'b0;
      event_done    <= 1'b0;
      event_error   <= 1'b0;
    end else begin
      if (holdoff != HOLDOFF_END) begin
        holdoff <= holdoff + 3'd1;
      end
      if (start_ack_seen) begin
        start_request <= 1'b0;
      end else if (start_accept) begin
        start_request <= 1'b1;
      end
      done_ack    <= done_request_seen & (done_ack | done_take);
      error_ack   <= error_request_seen & (error_ack | error_take);
      event_done  <= done_take;
      event_error <= (done_take & done_flag) | error_take;
    end
  end

  // CORE SIDE
  assign job_start  = core_side_rst_n & start_request_seen & !start_ack;
  assign done_ready = !core_side_rst_n | (!done_request & !done_ack_seen);

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      start_ack     <= 1'b0;
      done_request  <= 1'b0;
      done_flag     <= 1'b0;
      error_request <= 1'b0;
    end else begin
      start_ack <= start_request_seen;
      if (done_ack_seen) begin
        done_request <= 1'b0;
      end else if (done_valid & !done_request) begin
        done_request <= 1'b1;
        done_flag    <= done_error;
      end
      if (error_ack_seen) begin
        error_request <= 1'b0;
      end else if (error_valid) begin
        error_request <= 1'b1;
      end
    end
  end

endmodule
