// Job sequencing of the control strip, from start to done, with error collection.
module loop_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // EVENT HANDSHAKES
  input  logic        job_start,
  input  logic        done_ready,
  output logic        done_valid,
  output logic        done_error,
  output logic        error_valid,

  // DESCRIPTOR
  input  logic [15:0] descriptor_address,
  input  logic        descriptor_header,
  input  logic [15:0] descriptor_beats,
  input  logic        config_last,
  output logic        descriptor_mode,
  output logic        descriptor_load,
  output logic [15:0] descriptor_base,
  output logic [15:0] descriptor_count,

  // STREAMS AND COLUMNS
  output logic        stream_load,
  output logic        job_abort,
  output logic        clear,
  input  logic [3:0]  stream_idle,
  input  logic [3:0]  column_idle,

  // TILES
  output logic        ctrl_start,
  output logic        ctrl_stop,
  input  logic [15:0] tile_busy,
  input  logic [15:0] tile_error,

  // PARTIAL SUMS
  input  logic [3:0]  psum_pending,
  output logic        psum_flush,
  input  logic        psum_drained,

  // ERRORS
  input  logic [3:0]  header_error,
  input  logic [3:0]  stale_error,
  input  logic        address_error
);

  typedef enum logic [2:0] {
    IDLE,
    DESC_HEADER,
    DESC_BODY,
    STREAMS,
    RUN,
    FLUSH,
    FINISH
  } state_t;

  // Quiet must hold this long before the job ends. It covers the status registers between the strip and the
  // tiles and the gap while a beat or word moves from one register to the next.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  state_t      state;
  logic        aborting;
  logic        job_error;
  logic        ctrl_start_q;
  logic [3:0]  quiet_count;
  logic [15:0] descriptor_base_q;
  logic [15:0] descriptor_count_q;
  logic        descriptor_load_q;

  // ERROR COLLECTION
  logic [15:0] tile_error_prev;
  logic        tile_error_rise;
  logic        any_error;

  // A tile holds its error until its next start or rise of ctrl_start, so only a rising edge is new.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_error_prev <= '0;
    end else begin
      tile_error_prev <= tile_error;
    end
  end

  assign tile_error_rise = |(tile_error & ~tile_error_prev);
  assign any_error       = tile_error_rise | (|header_error) | (|stale_error) | address_error;

  // COMPLETION
  logic quiet;
  logic settled;
  logic in_flight;

  assign quiet     = (&stream_idle) & (&column_idle) & !(|tile_busy) & !(|psum_pending);
  assign settled   = quiet & (quiet_count == SETTLE_CYCLES - 4'd1);
  assign in_flight = (state == DESC_HEADER) | (state == DESC_BODY) | (state == STREAMS) | (state == RUN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if ((state != RUN) | !quiet) begin
      quiet_count <= '0;
    end else if (!settled) begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

  // JOB STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= IDLE;
      aborting           <= 1'b0;
      job_error          <= 1'b0;
      ctrl_start_q       <= 1'b0;
      descriptor_load_q  <= 1'b0;
      descriptor_base_q  <= '0;
      descriptor_count_q <= '0;
      done_valid         <= 1'b0;
      done_error         <= 1'b0;
      error_valid        <= 1'b0;
    end else begin
      descriptor_load_q <= 1'b0;
      done_valid        <= 1'b0;
      error_valid       <= (state == IDLE) & any_error;
      if ((state != IDLE) & any_error) begin
        job_error <= 1'b1;
      end
      if (in_flight & any_error) begin
        aborting     <= 1'b1;
        ctrl_start_q <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (job_start) begin
            state              <= DESC_HEADER;
            job_error          <= 1'b0;
            descriptor_load_q  <= 1'b1;
            descriptor_base_q  <= descriptor_address;
            descriptor_count_q <= 16'd1;
          end
        end
        DESC_HEADER: begin
          if (any_error) begin
            state <= RUN;
          end else if (descriptor_header & (descriptor_beats == 16'd0)) begin
            state <= STREAMS;
          end else if (descriptor_header) begin
            state              <= DESC_BODY;
            descriptor_load_q  <= 1'b1;
            descriptor_base_q  <= descriptor_base_q + 16'd1;
            descriptor_count_q <= descriptor_beats;
          end
        end
        DESC_BODY: begin
          if (any_error) begin
            state <= RUN;
          end else if (config_last) begin
            state <= STREAMS;
          end
        end
        STREAMS: begin
          state <= RUN;
          if (!any_error) begin
            ctrl_start_q <= 1'b1;
          end
        end
        RUN: begin
          if (settled) begin
            state        <= FLUSH;
            ctrl_start_q <= 1'b0;
          end
        end
        FLUSH: begin
          if (psum_drained) begin
            state <= FINISH;
          end
        end
        default: begin
          if (done_ready) begin
            state      <= IDLE;
            aborting   <= 1'b0;
            done_valid <= 1'b1;
            done_error <= job_error | any_error;
          end
        end
      endcase
    end
  end

  assign descriptor_mode  = (state == DESC_HEADER) | (state == DESC_BODY);
  assign descriptor_load  = descriptor_load_q;
  assign descriptor_base  = descriptor_base_q;
  assign descriptor_count = descriptor_count_q;

  assign stream_load = (state == STREAMS) & !aborting & !any_error;
  assign job_abort   = aborting;
  assign clear       = (state == IDLE) & job_start;
  assign ctrl_start  = ctrl_start_q;
  assign ctrl_stop   = aborting;
  assign psum_flush  = (state == FLUSH);

endmodule
