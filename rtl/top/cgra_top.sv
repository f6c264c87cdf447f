// Downstream-CGRA top level with the control strip and the 4x4 tile array.
module cgra_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ev_clk,
  input  logic         ev_rst_n,

  // EVENT PORT
  input  logic         event_start,
  output logic         event_done,
  output logic         event_error,

  // SCRATCHPAD READ STREAMS
  output logic [3:0]   sp_rd_req_valid,
  input  logic [3:0]   sp_rd_req_ready,
  output logic [63:0]  sp_rd_req_addr,
  input  logic [3:0]   sp_rd_valid,
  output logic [3:0]   sp_rd_ready,
  input  logic [255:0] sp_rd_data,

  // SCRATCHPAD WRITE PORT
  output logic         sp_wr_valid,
  input  logic         sp_wr_ready,
  output logic [15:0]  sp_wr_addr,
  output logic [127:0] sp_wr_data,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic event_rst_n;

  reset_sync u_reset_core (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_n)
  );

  reset_sync u_reset_event (
    .clk       (ev_clk),
    .rst_pin_n (ev_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(event_rst_n)
  );

  // EVENT HANDSHAKES
  logic job_start;
  logic done_ready;
  logic done_valid;
  logic done_error;
  logic error_valid;

  event_sync u_event_sync (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .ev_clk     (ev_clk),
    .ev_rst_n   (event_rst_n),
    .test_mode  (test_mode),
    .event_start(event_start),
    .event_done (event_done),
    .event_error(event_error),
    .job_start  (job_start),
    .done_ready (done_ready),
    .done_valid (done_valid),
    .done_error (done_error),
    .error_valid(error_valid)
  );

  // TOP REGISTERS
  logic [63:0] stream_base;
  logic [63:0] stream_stride;
  logic [63:0] stream_inner;
  logic [63:0] stream_outer;
  logic [63:0] psum_base;
  logic [15:0] descriptor_address;
  logic        address_error;
  logic        config_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] config_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        config_last;
  logic        job_abort;

  config_decoder u_config_decoder (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .config_valid      (config_valid),
    .config_address    (config_data[39:32]),
    .config_value      (config_data[15:0]),
    .abort             (job_abort),
    .stream_base       (stream_base),
    .stream_stride     (stream_stride),
    .stream_inner      (stream_inner),
    .stream_outer      (stream_outer),
    .psum_base         (psum_base),
    .descriptor_address(descriptor_address),
    .address_error     (address_error)
  );

  // SEQUENCER
  logic        descriptor_header;
  logic [15:0] descriptor_beats;
  logic        descriptor_mode;
  logic        descriptor_load;
  logic [15:0] descriptor_base;
  logic [15:0] descriptor_count;
  logic        stream_load;
  logic        clear;
  logic [3:0]  stream_idle;
  logic [3:0]  column_idle;
  logic        ctrl_start;
  logic        ctrl_stop;
  logic [15:0] busy_q;
  logic [15:0] error_q;
  logic [3:0]  psum_pending;
  logic        psum_flush;
  logic        psum_drained;
  logic [3:0]  header_error;
  logic [3:0]  stale_error;

  loop_sequencer u_loop_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .job_start         (job_start),
    .done_ready        (done_ready),
    .done_valid        (done_valid),
    .done_error        (done_error),
    .error_valid       (error_valid),
    .descriptor_address(descriptor_address),
    .descriptor_header (descriptor_header),
    .descriptor_beats  (descriptor_beats),
    .config_last       (config_last),
    .descriptor_mode   (descriptor_mode),
    .descriptor_load   (descriptor_load),
    .descriptor_base   (descriptor_base),
    .descriptor_count  (descriptor_count),
    .stream_load       (stream_load),
    .job_abort         (job_abort),
    .clear             (clear),
    .stream_idle       (stream_idle),
    .column_idle       (column_idle),
    .ctrl_start        (ctrl_start),
    .ctrl_stop         (ctrl_stop),
    .tile_busy         (busy_q),
    .tile_error        (error_q),
    .psum_pending      (psum_pending),
    .psum_flush        (psum_flush),
    .psum_drained      (psum_drained),
    .header_error      (header_error),
    .stale_error       (stale_error),
    .address_error     (address_error)
  );

  // TILE ARRAY NETS
  // Tile t = 4 * row + column. Edge tiles leave some of these unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0]  north_out;
  logic [511:0]  east_out;
  logic [511:0]  south_out;
  logic [511:0]  west_out;
  logic [15:0]   north_out_valid;
  logic [15:0]   east_out_valid;
  logic [15:0]   south_out_valid;
  logic [15:0]   west_out_valid;
  logic [15:0]   north_in_ready;
  logic [15:0]   east_in_ready;
  logic [15:0]   south_in_ready;
  logic [15:0]   west_in_ready;
  logic [15:0]   col_out_valid;
  logic [47:0]   col_out_kind;
  logic [63:0]   col_out_rows;
  logic [1023:0] col_out_data;
  logic [15:0]   col_in_ready;
  logic [127:0]  tile_scan_out;
  logic [159:0]  stream_config_data;
  logic [3:0]    stream_config_valid;
  logic [3:0]    stream_config_last;
  logic [3:0]    stream_descriptor_header;
  logic [63:0]   stream_descriptor_beats;
  /* verilator lint_on UNUSEDSIGNAL */

  // STREAMS AND COLUMNS
  logic [3:0]   column_valid;
  logic [11:0]  column_kind;
  logic [15:0]  column_rows;
  logic [255:0] column_data;
  logic [3:0]   column_ready;
  logic [3:0]   dist_valid;
  logic [11:0]  dist_kind;
  logic [15:0]  dist_rows;
  logic [255:0] dist_data;

  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    logic        load;
    logic [15:0] load_base;
    logic [15:0] load_stride;
    logic [15:0] load_inner;
    logic [15:0] load_outer;
    logic [3:0]  outstanding;
    logic        request_fire;
    logic        request_idle;
    logic        ingress_empty;
    logic        fetch_mode;

    // Stream 0 also fetches the descriptor, as a run of consecutive reads.
    if (stream == 0) begin : g_descriptor
      assign load        = stream_load | descriptor_load;
      assign load_base   = descriptor_load ? descriptor_base : stream_base[15:0];
      assign load_stride = descriptor_load ? 16'd0 : stream_stride[15:0];
      assign load_inner  = descriptor_load ? descriptor_count : stream_inner[15:0];
      assign load_outer  = descriptor_load ? 16'd1 : stream_outer[15:0];
      assign fetch_mode  = descriptor_mode;
    end else begin : g_data
      assign load        = stream_load;
      assign load_base   = stream_base[16*stream +: 16];
      assign load_stride = stream_stride[16*stream +: 16];
      assign load_inner  = stream_inner[16*stream +: 16];
      assign load_outer  = stream_outer[16*stream +: 16];
      assign fetch_mode  = 1'b0;
    end

    stream_addr_gen u_addr_gen (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .load           (load),
      .load_base      (load_base),
      .load_stride    (load_stride),
      .load_inner     (load_inner),
      .load_outer     (load_outer),
      .cancel         (job_abort),
      .sp_rd_req_valid(sp_rd_req_valid[stream]),
      .sp_rd_req_addr (sp_rd_req_addr[16*stream +: 16]),
      .sp_rd_req_ready(sp_rd_req_ready[stream]),
      .outstanding    (outstanding),
      .request_fire   (request_fire),
      .idle           (request_idle)
    );

    stream_ingress u_ingress (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .sp_rd_valid      (sp_rd_valid[stream]),
      .sp_rd_data       (sp_rd_data[64*stream +: 64]),
      .sp_rd_ready      (sp_rd_ready[stream]),
      .request_fire     (request_fire),
      .outstanding      (outstanding),
      .job_start        (clear),
      .discard          (job_abort),
      .descriptor_mode  (fetch_mode),
      .descriptor_header(stream_descriptor_header[stream]),
      .descriptor_beats (stream_descriptor_beats[16*stream +: 16]),
      .config_valid     (stream_config_valid[stream]),
      .config_data      (stream_config_data[40*stream +: 40]),
      .config_last      (stream_config_last[stream]),
      .column_valid     (column_valid[stream]),
      .column_kind      (column_kind[3*stream +: 3]),
      .column_rows      (column_rows[4*stream +: 4]),
      .column_data      (column_data[64*stream +: 64]),
      .column_ready     (column_ready[stream]),
      .header_error     (header_error[stream]),
      .stale_error      (stale_error[stream]),
      .empty            (ingress_empty)
    );

    assign stream_idle[stream] = request_idle & (outstanding == 4'd0) & ingress_empty;

    column_dist u_column_dist (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .in_valid (column_valid[stream]),
      .in_kind  (column_kind[3*stream +: 3]),
      .in_rows  (column_rows[4*stream +: 4]),
      .in_data  (column_data[64*stream +: 64]),
      .in_ready (column_ready[stream]),
      .col_valid(dist_valid[stream]),
      .col_kind (dist_kind[3*stream +: 3]),
      .col_rows (dist_rows[4*stream +: 4]),
      .col_data (dist_data[64*stream +: 64]),
      .col_ready(col_in_ready[stream]),
      .idle     (column_idle[stream])
    );
  end

  assign config_valid      = stream_config_valid[0];
  assign config_data       = stream_config_data[39:0];
  assign config_last       = stream_config_last[0];
  assign descriptor_header = stream_descriptor_header[0];
  assign descriptor_beats  = stream_descriptor_beats[15:0];

  // PARTIAL SUMS
  logic [3:0] psum_ready;
  logic [3:0] pending_q;

  // Bottom-row word valids at the strip end
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= south_out_valid[3:0];
    end
  end

  assign psum_pending = pending_q;

  psum_writer u_psum_writer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (stream_load),
    .psum_base  (psum_base),
    .flush      (psum_flush),
    .drained    (psum_drained),
    .word_valid (south_out_valid[3:0]),
    .word_data  (south_out[127:0]),
    .word_ready (psum_ready),
    .sp_wr_valid(sp_wr_valid),
    .sp_wr_ready(sp_wr_ready),
    .sp_wr_addr (sp_wr_addr),
    .sp_wr_data (sp_wr_data)
  );

  // RESET TREE
  logic        reset_stage1;
  logic [3:0]  reset_stage2;
  logic [15:0] reset_stage3;

  always_ff @(posedge clk) begin
    reset_stage1 <= core_rst_n;
  end

  // One second stage per column, so synthesis must not merge them.
  for (genvar column = 0; column < 4; column++) begin : g_reset_column
    (* keep *)
    always_ff @(posedge clk) begin
      reset_stage2[column] <= reset_stage1;
    end
  end

  // CONTROL AND STATUS REGISTERS
  logic [15:0] start_q;
  logic [15:0] stop_q;

  // TILES
  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      localparam int T = 4 * row + column;

      logic [31:0] north_in;
      logic        north_in_valid;
      logic        north_ready;
      logic [31:0] east_in;
      logic        east_in_valid;
      logic        east_ready;
      logic [31:0] south_in;
      logic        south_in_valid;
      logic        south_ready;
      logic [31:0] west_in;
      logic        west_in_valid;
      logic        west_ready;
      logic        col_in_valid;
      logic [2:0]  col_in_kind;
      logic [3:0]  col_in_rows;
      logic [63:0] col_in_data;
      logic        col_ready;
      logic        tile_busy;
      logic        tile_error;

      // Each tile has its own third stage.
      (* keep *)
      always_ff @(posedge clk) begin
        reset_stage3[T] <= reset_stage2[column];
      end

      // Control flops at the tile end, one set per tile, so synthesis must not merge them.
      (* keep *)
      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          start_q[T] <= 1'b0;
          stop_q[T]  <= 1'b0;
        end else begin
          start_q[T] <= ctrl_start;
          stop_q[T]  <= ctrl_stop;
        end
      end

      // Status flops at the strip end
      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          busy_q[T]  <= 1'b0;
          error_q[T] <= 1'b0;
        end else begin
          busy_q[T]  <= tile_busy;
          error_q[T] <= tile_error;
        end
      end

      // SOUTH SIDE
      if (row == 0) begin : g_bottom
        assign south_in       = 32'd0;
        assign south_in_valid = 1'b0;
        assign south_ready    = psum_ready[column];
        assign col_in_valid   = dist_valid[column];
        assign col_in_kind    = dist_kind[3*column +: 3];
        assign col_in_rows    = dist_rows[4*column +: 4];
        assign col_in_data    = dist_data[64*column +: 64];
      end else begin : g_inner_south
        assign south_in       = north_out[32*(T-4) +: 32];
        assign south_in_valid = north_out_valid[T-4];
        assign south_ready    = north_in_ready[T-4];
        assign col_in_valid   = col_out_valid[T-4];
        assign col_in_kind    = col_out_kind[3*(T-4) +: 3];
        assign col_in_rows    = col_out_rows[4*(T-4) +: 4];
        assign col_in_data    = col_out_data[64*(T-4) +: 64];
      end

      // NORTH SIDE
      if (row == 3) begin : g_top
        assign north_in       = 32'd0;
        assign north_in_valid = 1'b0;
        assign north_ready    = 1'b1;
        assign col_ready      = 1'b1;
      end else begin : g_inner_north
        assign north_in       = south_out[32*(T+4) +: 32];
        assign north_in_valid = south_out_valid[T+4];
        assign north_ready    = south_in_ready[T+4];
        assign col_ready      = col_in_ready[T+4];
      end

      // SCAN
      // Chain 8r+j enters at scan_in[8r+j] and runs through chain j of tiles (r,0) to (r,3).
      logic [7:0] tile_scan_in;
      if (column == 0) begin : g_scan_entry
        assign tile_scan_in = scan_in[8*row +: 8];
      end else begin : g_scan_through
        assign tile_scan_in = tile_scan_out[8*(T-1) +: 8];
      end

      // WEST SIDE
      if (column == 0) begin : g_west_edge
        assign west_in       = 32'd0;
        assign west_in_valid = 1'b0;
        assign west_ready    = 1'b1;
      end else begin : g_inner_west
        assign west_in       = east_out[32*(T-1) +: 32];
        assign west_in_valid = east_out_valid[T-1];
        assign west_ready    = east_in_ready[T-1];
      end

      // EAST SIDE
      if (column == 3) begin : g_east_edge
        assign east_in       = 32'd0;
        assign east_in_valid = 1'b0;
        assign east_ready    = 1'b1;
      end else begin : g_inner_east
        assign east_in       = west_out[32*(T+1) +: 32];
        assign east_in_valid = west_out_valid[T+1];
        assign east_ready    = west_in_ready[T+1];
      end

      cgra_tile u_tile (
        .clk            (clk),
        .rst_n          (reset_stage3[T]),
        .tile_row       (2'(row)),
        .tile_col       (2'(column)),
        .north_in       (north_in),
        .north_in_valid (north_in_valid),
        .north_in_ready (north_in_ready[T]),
        .east_in        (east_in),
        .east_in_valid  (east_in_valid),
        .east_in_ready  (east_in_ready[T]),
        .south_in       (south_in),
        .south_in_valid (south_in_valid),
        .south_in_ready (south_in_ready[T]),
        .west_in        (west_in),
        .west_in_valid  (west_in_valid),
        .west_in_ready  (west_in_ready[T]),
        .north_out      (north_out[32*T +: 32]),
        .north_out_valid(north_out_valid[T]),
        .north_out_ready(north_ready),
        .east_out       (east_out[32*T +: 32]),
        .east_out_valid (east_out_valid[T]),
        .east_out_ready (east_ready),
        .south_out      (south_out[32*T +: 32]),
        .south_out_valid(south_out_valid[T]),
        .south_out_ready(south_ready),
        .west_out       (west_out[32*T +: 32]),
        .west_out_valid (west_out_valid[T]),
        .west_out_ready (west_ready),
        .col_in_valid   (col_in_valid),
        .col_in_kind    (col_in_kind),
        .col_in_rows    (col_in_rows),
        .col_in_data    (col_in_data),
        .col_in_ready   (col_in_ready[T]),
        .col_out_valid  (col_out_valid[T]),
        .col_out_kind   (col_out_kind[3*T +: 3]),
        .col_out_rows   (col_out_rows[4*T +: 4]),
        .col_out_data   (col_out_data[64*T +: 64]),
        .col_out_ready  (col_ready),
        .ctrl_start     (start_q[T]),
        .ctrl_stop      (stop_q[T]),
        .stat_busy      (tile_busy),
        .stat_error     (tile_error),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (tile_scan_in),
        .scan_out       (tile_scan_out[8*T +: 8])
      );
    end
  end

  // Chain 8r+j leaves tile (r,3) for scan_out[8r+j]. The flow stitches the top's own flops into that
  // last step after synthesis, so every tile pin stays as written here.
  for (genvar row = 0; row < 4; row++) begin : g_scan_exit
    assign scan_out[8*row +: 8] = tile_scan_out[8*(4*row+3) +: 8];
  end

endmodule
