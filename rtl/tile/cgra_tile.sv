// Compute tile: context-driven datapath, register file, MAC lanes, links, column stage and sparse intake.
module cgra_tile #(
  parameter int RF_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  tile_row,
  input  logic [1:0]  tile_col,

  // LINKS
  input  logic [31:0] north_in,
  input  logic        north_in_valid,
  output logic        north_in_ready,
  input  logic [31:0] east_in,
  input  logic        east_in_valid,
  output logic        east_in_ready,
  input  logic [31:0] south_in,
  input  logic        south_in_valid,
  output logic        south_in_ready,
  input  logic [31:0] west_in,
  input  logic        west_in_valid,
  output logic        west_in_ready,
  output logic [31:0] north_out,
  output logic        north_out_valid,
  input  logic        north_out_ready,
  output logic [31:0] east_out,
  output logic        east_out_valid,
  input  logic        east_out_ready,
  output logic [31:0] south_out,
  output logic        south_out_valid,
  input  logic        south_out_ready,
  output logic [31:0] west_out,
  output logic        west_out_valid,
  input  logic        west_out_ready,

  // COLUMN BUS
  input  logic        col_in_valid,
  input  logic [2:0]  col_in_kind,
  input  logic [3:0]  col_in_rows,
  input  logic [63:0] col_in_data,
  output logic        col_in_ready,
  output logic        col_out_valid,
  output logic [2:0]  col_out_kind,
  output logic [3:0]  col_out_rows,
  output logic [63:0] col_out_data,
  input  logic        col_out_ready,

  // CONTROL AND STATUS
  input  logic        ctrl_start,
  input  logic        ctrl_stop,
  output logic        stat_busy,
  output logic        stat_error,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after synthesis, so the scan data pins are placeholders here.
  assign scan_out = 8'd0;

  logic         dp_clk;

  // Job control
  logic         start;
  logic         job_active;
  logic         job_end;
  logic         abort;
  logic         link_flush;
  logic         issuing;
  logic         pipe_busy;
  logic         stall;
  logic         sparse_clear;

  // Configuration
  logic         ctx_write;
  logic [4:0]   ctx_addr;
  logic         cfg_rf_write;
  logic [3:0]   cfg_rf_addr;
  logic [31:0]  cfg_value;
  logic         arm_write;
  logic [3:0]   ii;
  logic [15:0]  iterations;
  logic         wide_mode;

  // Column intake
  logic         bitmap_valid;
  logic         bitmap_is_b;
  logic [63:0]  bitmap_data;
  logic         bitmap_ready;
  logic         values_valid;
  logic [63:0]  values_data;
  logic         values_ready;
  logic         operand_valid;
  logic [63:0]  operand_data;
  logic         column_error;
  logic         column_busy;

  // Links
  logic [3:0]   head_valid;
  logic [4:0]   in_take;
  logic [3:0]   out_full;
  logic [3:0]   out_load;
  logic         round_valid;
  logic [127:0] round_data;
  logic         round_take;

  // Sparse operands
  logic         match_ready;
  logic         match_last;
  logic         match_take;
  logic         tail_open;
  logic [31:0]  lane_a;
  logic [31:0]  lane_b;
  logic         sparse_error;

  // Pipeline
  logic [3:0]   r_alu_a;
  logic [3:0]   r_alu_b;
  logic [1:0]   r_alu_bsel;
  logic [7:0]   r_imm;
  logic [3:0]   r_mac_w;
  logic [2:0]   r_in_src;
  logic [7:0]   r_out_sel;
  logic         r_bypass_a;
  logic         r_bypass_b;
  logic         r_capture;
  logic [31:0]  r_in_word;
  logic [3:0]   x_alu_op;
  logic         x_sparse;
  logic [31:0]  x_alu_result;
  logic [31:0]  a_alu_result;
  logic         x_clear;
  logic [3:0]   x_mac_acc;
  logic         x_forward_alu;
  logic         x_forward_acc;
  logic         x_forward_deferred;
  logic         a_mac;
  logic         a_defer;
  logic [31:0]  deferred_value;
  logic         write1_deferred;
  logic [7:0]   a_out_sel;
  logic [31:0]  a_acc_result;
  logic [31:0]  a_result;

  // Register file
  logic [31:0]  port0_data;
  logic [31:0]  port1_data;
  logic [31:0]  port2_data;
  logic [31:0]  port3_data;
  logic         write0_enable;
  logic [3:0]   write0_addr;
  logic         mac_write_enable;
  logic [3:0]   mac_write_addr;
  logic         write1_enable;
  logic [3:0]   write1_addr;
  logic [31:0]  write1_data;

  // POSITION STRAPS
  // The straps are constant, but the row match uses them deep in the column logic, so they are
  // registered to keep the port paths inside the tile's share of the period.
  logic [1:0] tile_row_q;
  logic [1:0] tile_col_q;

  always_ff @(posedge clk) begin
    tile_row_q <= tile_row;
    tile_col_q <= tile_col;
  end

  // CONTROL INPUTS
  // Start and stop come from the strip over up to 400 um of repeated wire, so they are registered here
  // before any logic uses them. The strip registers them at its end too.
  logic ctrl_start_q;
  logic ctrl_stop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_start_q <= 1'b0;
      ctrl_stop_q  <= 1'b0;
    end else begin
      ctrl_start_q <= ctrl_start;
      ctrl_stop_q  <= ctrl_stop;
    end
  end

  // CONTROL
  tile_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tile_row        (tile_row_q),
    .ctrl_start      (ctrl_start_q),
    .ctrl_stop       (ctrl_stop_q),
    .stat_busy       (stat_busy),
    .stat_error      (stat_error),
    .arm_write       (arm_write),
    .issuing         (issuing),
    .pipe_busy       (pipe_busy),
    .tail_open       (tail_open),
    .stall           (stall),
    .start           (start),
    .job_active      (job_active),
    .job_end         (job_end),
    .abort           (abort),
    .link_flush      (link_flush),
    .sparse_clear    (sparse_clear),
    .dp_clk          (dp_clk),
    .column_error    (column_error),
    .sparse_error    (sparse_error),
    .column_busy     (column_busy),
    .south_out_valid (south_out_valid)
  );

  // COLUMN STAGE
  tile_column #(
    .RF_ENTRIES (RF_ENTRIES)
  ) u_column (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_row      (tile_row_q),
    .tile_col      (tile_col_q),
    .col_in_valid  (col_in_valid),
    .col_in_kind   (col_in_kind),
    .col_in_rows   (col_in_rows),
    .col_in_data   (col_in_data),
    .col_in_ready  (col_in_ready),
    .col_out_valid (col_out_valid),
    .col_out_kind  (col_out_kind),
    .col_out_rows  (col_out_rows),
    .col_out_data  (col_out_data),
    .col_out_ready (col_out_ready),
    .config_hold   (job_active | start),
    .job_end       (job_end),
    .stop          (ctrl_stop_q),
    .bitmap_valid  (bitmap_valid),
    .bitmap_is_b   (bitmap_is_b),
    .bitmap_data   (bitmap_data),
    .bitmap_ready  (bitmap_ready),
    .values_valid  (values_valid),
    .values_data   (values_data),
    .values_ready  (values_ready),
    .operand_valid (operand_valid),
    .operand_data  (operand_data),
    .operand_take  (in_take[0]),
    .ctx_write     (ctx_write),
    .ctx_addr      (ctx_addr),
    .rf_write      (cfg_rf_write),
    .rf_addr       (cfg_rf_addr),
    .cfg_value     (cfg_value),
    .arm_write     (arm_write),
    .ii            (ii),
    .iterations    (iterations),
    .wide_mode     (wide_mode),
    .column_error  (column_error),
    .column_busy   (column_busy)
  );

  // CONTEXT AND ISSUE
  tile_context #(
    .RF_ENTRIES (RF_ENTRIES)
  ) u_context (
    .clk           (clk),
    .dp_clk        (dp_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ctx_write     (ctx_write),
    .ctx_addr      (ctx_addr),
    .ctx_value     (cfg_value),
    .ii            (ii),
    .iterations    (iterations),
    .start         (start),
    .stop          (ctrl_stop_q),
    .abort         (abort),
    .issuing       (issuing),
    .pipe_busy     (pipe_busy),
    .stall         (stall),
    .in_valid      ({head_valid, operand_valid}),
    .in_take       (in_take),
    .out_full      (out_full),
    .out_load      (out_load),
    .match_ready   (match_ready),
    .match_last    (match_last),
    .match_take    (match_take),
    .r_alu_a       (r_alu_a),
    .r_alu_b       (r_alu_b),
    .r_alu_bsel    (r_alu_bsel),
    .r_imm         (r_imm),
    .r_mac_w       (r_mac_w),
    .r_in_src      (r_in_src),
    .r_out_sel     (r_out_sel),
    .r_bypass_a    (r_bypass_a),
    .r_bypass_b    (r_bypass_b),
    .r_capture     (r_capture),
    .x_alu_op      (x_alu_op),
    .x_sparse      (x_sparse),
    .x_clear       (x_clear),
    .x_mac_acc     (x_mac_acc),
    .x_forward_alu (x_forward_alu),
    .x_forward_acc (x_forward_acc),
    .x_forward_deferred (x_forward_deferred),
    .a_mac         (a_mac),
    .a_defer       (a_defer),
    .a_out_sel     (a_out_sel),
    .write0_enable (write0_enable),
    .write0_addr   (write0_addr),
    .write1_enable (mac_write_enable),
    .write1_addr   (mac_write_addr),
    .write1_deferred (write1_deferred)
  );

  // REGISTER FILE
  // Write port 1 belongs to configuration while no job is active, so its select is a flop.
  assign write1_enable = job_active ? mac_write_enable : cfg_rf_write;
  assign write1_addr   = job_active ? mac_write_addr : cfg_rf_addr;
  assign write1_data   = !job_active ? cfg_value : write1_deferred ? deferred_value : a_acc_result;

  tile_regfile #(
    .ENTRIES (RF_ENTRIES)
  ) u_regfile (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read0_addr    (r_alu_a),
    .read1_addr    (r_alu_b),
    .read2_addr    (r_mac_w),
    .read3_addr    (x_mac_acc),
    .read0_data    (port0_data),
    .read1_data    (port1_data),
    .read2_data    (port2_data),
    .read3_data    (port3_data),
    .write0_enable (write0_enable),
    .write0_addr   (write0_addr),
    .write0_data   (a_alu_result),
    .write1_enable (write1_enable),
    .write1_addr   (write1_addr),
    .write1_data   (write1_data)
  );

  // ALU
  tile_alu u_alu (
    .dp_clk       (dp_clk),
    .r_port0_data (port0_data),
    .r_port1_data (port1_data),
    .r_in_word    (r_in_word),
    .r_imm        (r_imm),
    .r_bsel       (r_alu_bsel),
    .r_bypass_a   (r_bypass_a),
    .r_bypass_b   (r_bypass_b),
    .r_capture    (r_capture),
    .x_op         (x_alu_op),
    .x_result     (x_alu_result),
    .a_result     (a_alu_result)
  );

  // MAC LANES
  tile_mac u_mac (
    .dp_clk        (dp_clk),
    .r_weights     (port2_data),
    .r_inputs      (r_in_word),
    .r_capture     (r_capture),
    .x_sparse      (x_sparse),
    .lane_a        (lane_a),
    .lane_b        (lane_b),
    .x_clear       (x_clear),
    .x_acc_value   (port3_data),
    .x_forward_alu (x_forward_alu),
    .x_forward_acc (x_forward_acc),
    .x_forward_deferred (x_forward_deferred),
    .x_alu_result  (x_alu_result),
    .a_defer       (a_defer),
    .a_result      (a_acc_result),
    .deferred_value (deferred_value)
  );

  // An output that selects the accumulate result gets zero from an issue without a MAC.
  assign a_result = a_mac ? a_acc_result : 32'd0;

  // LINKS
  tile_links u_links (
    .clk             (clk),
    .dp_clk          (dp_clk),
    .rst_n           (rst_n),
    .flush           (link_flush),
    .north_in        (north_in),
    .north_in_valid  (north_in_valid),
    .north_in_ready  (north_in_ready),
    .east_in         (east_in),
    .east_in_valid   (east_in_valid),
    .east_in_ready   (east_in_ready),
    .south_in        (south_in),
    .south_in_valid  (south_in_valid),
    .south_in_ready  (south_in_ready),
    .west_in         (west_in),
    .west_in_valid   (west_in_valid),
    .west_in_ready   (west_in_ready),
    .north_out       (north_out),
    .north_out_valid (north_out_valid),
    .north_out_ready (north_out_ready),
    .east_out        (east_out),
    .east_out_valid  (east_out_valid),
    .east_out_ready  (east_out_ready),
    .south_out       (south_out),
    .south_out_valid (south_out_valid),
    .south_out_ready (south_out_ready),
    .west_out        (west_out),
    .west_out_valid  (west_out_valid),
    .west_out_ready  (west_out_ready),
    .head_valid      (head_valid),
    .head_take       (in_take[4:1]),
    .out_full        (out_full),
    .out_load        (out_load),
    .wide_mode       (wide_mode),
    .round_valid     (round_valid),
    .round_data      (round_data),
    .round_take      (round_take),
    .r_in_src        (r_in_src),
    .col_operand     (operand_data),
    .r_out_sel       (r_out_sel),
    .r_port2_data    (port2_data),
    .r_capture       (r_capture),
    .r_in_word       (r_in_word),
    .a_out_sel       (a_out_sel),
    .a_result        (a_result)
  );

  // SPARSE INTAKE AND GATHER
  tile_sparse u_sparse (
    .clk          (clk),
    .rst_n        (rst_n),
    .bitmap_valid (bitmap_valid),
    .bitmap_is_b  (bitmap_is_b),
    .bitmap_data  (bitmap_data),
    .bitmap_ready (bitmap_ready),
    .values_valid (values_valid),
    .values_data  (values_data),
    .values_ready (values_ready),
    .round_valid  (round_valid),
    .round_data   (round_data),
    .round_take   (round_take),
    .wide_mode    (wide_mode),
    .sparse_clear (sparse_clear),
    .match_ready  (match_ready),
    .match_last   (match_last),
    .match_take   (match_take),
    .lane_a       (lane_a),
    .lane_b       (lane_b),
    .sparse_error (sparse_error),
    .tail_open    (tail_open)
  );

endmodule
