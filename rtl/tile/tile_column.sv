// Column-bus stage with its receive buffer, row match, beat steering and configuration registers.
module tile_column #(
  parameter int RF_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  tile_row,
  input  logic [1:0]  tile_col,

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

  // JOB STATE
  input  logic        config_hold,
  input  logic        job_end,
  input  logic        stop,

  // SPARSE INTAKE
  output logic        bitmap_valid,
  output logic        bitmap_is_b,
  output logic [63:0] bitmap_data,
  input  logic        bitmap_ready,
  output logic        values_valid,
  output logic [63:0] values_data,
  input  logic        values_ready,

  // COLUMN OPERAND
  output logic        operand_valid,
  output logic [63:0] operand_data,
  input  logic        operand_take,

  // CONFIGURATION
  output logic        ctx_write,
  output logic [4:0]  ctx_addr,
  output logic        rf_write,
  output logic [3:0]  rf_addr,
  output logic [31:0] cfg_value,
  output logic        arm_write,
  output logic [3:0]  ii,
  output logic [15:0] iterations,
  output logic        wide_mode,

  // STATUS
  output logic        column_error,
  output logic        column_busy
);

  localparam logic [2:0] KIND_VALUES   = 3'd0;
  localparam logic [2:0] KIND_BITMAP_A = 3'd1;
  localparam logic [2:0] KIND_BITMAP_B = 3'd2;
  localparam logic [2:0] KIND_DENSE    = 3'd3;
  localparam logic [2:0] KIND_CONFIG   = 3'd4;

  // RECEIVE BUFFER
  logic        first_valid;
  logic        second_valid;
  logic [70:0] first_beat;
  logic [70:0] second_beat;
  logic        push;
  logic        pop;

  logic        second_next;
  logic        in_ready_q;

  assign push        = col_in_valid & in_ready_q;
  assign second_next = (second_valid & !pop) | (first_valid & !pop & push);

  // Ready is a flop of its own, low in reset, so no beat is taken while the tile is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      in_ready_q   <= 1'b0;
    end else begin
      first_valid  <= second_valid | push | (first_valid & !pop);
      second_valid <= second_next;
      in_ready_q   <= !second_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!first_valid | pop) begin
      first_beat <= second_valid ? second_beat : {col_in_kind, col_in_rows, col_in_data};
    end
    if (push) begin
      second_beat <= {col_in_kind, col_in_rows, col_in_data};
    end
  end

  assign col_in_ready = in_ready_q;

  // HEAD BEAT
  logic [2:0]  head_kind;
  logic [3:0]  head_rows;
  logic [63:0] head_data;
  logic [3:0]  own_row;
  logic [3:0]  rows_above;
  logic        keep;
  logic        pass;
  logic        out_room;
  logic        out_first_valid;
  logic        out_second_valid;
  logic        pass_ok;
  logic        keep_ok;

  assign head_kind = first_beat[70:68];
  assign head_rows = first_beat[67:64];
  assign head_data = first_beat[63:0];

  assign own_row    = 4'b0001 << tile_row;
  assign rows_above = 4'b1110 << tile_row;

  assign keep     = first_valid & ((head_rows & own_row) != 4'd0);
  assign pass     = first_valid & ((head_rows & rows_above) != 4'd0);
  assign out_room = !out_second_valid;
  assign pass_ok  = !pass | out_room;

  // Configuration is held from the start cycle until the job ends, and a kept beat of a full destination waits with its
  // pass copy.
  always_comb begin
    unique case (head_kind)
      KIND_VALUES:   keep_ok = values_ready;
      KIND_BITMAP_A: keep_ok = bitmap_ready;
      KIND_BITMAP_B: keep_ok = bitmap_ready;
      KIND_DENSE:    keep_ok = !operand_valid | operand_take;
      KIND_CONFIG:   keep_ok = !config_hold;
      default:       keep_ok = 1'b1;
    endcase
  end

  logic keep_own;

  // While stopped, a kept copy is discarded, so it never waits for its destination
  assign keep_own = keep & !stop;
  assign pop      = first_valid & pass_ok & (!keep_own | keep_ok);

  // SPARSE INTAKE
  assign bitmap_valid = keep_own & pass_ok & ((head_kind == KIND_BITMAP_A) | (head_kind == KIND_BITMAP_B));
  assign bitmap_is_b  = (head_kind == KIND_BITMAP_B);
  assign bitmap_data  = head_data;
  assign values_valid = keep_own & pass_ok & (head_kind == KIND_VALUES);
  assign values_data  = head_data;

  // PASS NORTH
  // A second output register keeps the north tile's ready off the pop logic.
  logic [70:0] out_first;
  logic [70:0] out_second;
  logic [70:0] pass_beat;
  logic        pass_load;
  logic        drain;

  assign pass_beat = {head_kind, head_rows & ~own_row, head_data};
  assign pass_load = pop & pass;
  assign drain     = out_first_valid & col_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_first_valid  <= 1'b0;
      out_second_valid <= 1'b0;
    end else begin
      out_first_valid  <= out_second_valid | pass_load | (out_first_valid & !drain);
      out_second_valid <= (out_second_valid & !drain) | (out_first_valid & !drain & pass_load);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_first  <= '0;
      out_second <= '0;
    end else begin
      if (!out_first_valid | drain) begin
        out_first <= out_second_valid ? out_second : pass_beat;
      end
      if (pass_load) begin
        out_second <= pass_beat;
      end
    end
  end

  assign col_out_valid = out_first_valid;
  assign col_out_kind  = out_first[70:68];
  assign col_out_rows  = out_first[67:64];
  assign col_out_data  = out_first[63:0];

  // COLUMN OPERAND
  logic        operand_load;
  logic        operand_valid_q;
  logic [63:0] operand_data_q;

  assign operand_load = pop & keep_own & (head_kind == KIND_DENSE);

  // A beat loaded in the cycle a job ends is kept, because it can only belong to a later job.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
    end else if (operand_load) begin
      operand_valid_q <= 1'b1;
    end else if (operand_take | job_end | stop) begin
      operand_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand_data_q <= head_data;
    end
  end

  assign operand_valid = operand_valid_q;
  assign operand_data  = operand_data_q;

  // CONFIGURATION DECODE
  logic       config_pop;
  logic [7:0] config_addr;
  logic       config_column_ok;
  logic       config_rf;
  logic       config_rf_ok;
  logic       config_known;
  logic       config_error;
  logic       kind_error;

  assign config_pop       = pop & keep_own & (head_kind == KIND_CONFIG);
  assign config_addr      = head_data[39:32];
  assign config_column_ok = (head_data[41:40] == tile_col);
  assign config_rf        = (config_addr[7:4] == 4'h2);
  assign config_rf_ok     = (32'(config_addr[3:0]) < RF_ENTRIES);
  assign config_known     = (config_addr[7:5] == 3'd0) | (config_rf & config_rf_ok) | ((config_addr[7:4] == 4'h3) & (config_addr[3:2] == 2'd0));

  assign ctx_write = config_pop & config_column_ok & (config_addr[7:5] == 3'd0);
  assign ctx_addr  = config_addr[4:0];
  assign rf_write  = config_pop & config_column_ok & config_rf & config_rf_ok;
  assign rf_addr   = config_addr[3:0];
  assign cfg_value = head_data[31:0];
  assign arm_write = config_pop & config_column_ok & (config_addr == 8'h33);

  assign config_error = config_pop & !(config_column_ok & config_known);
  assign kind_error   = pop & keep_own & (head_kind > KIND_CONFIG);

  // TILE REGISTERS
  logic [3:0]  ii_q;
  logic [15:0] iterations_q;
  logic        wide_mode_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ii_q         <= '0;
      iterations_q <= '0;
      wide_mode_q  <= 1'b0;
    end else if (config_pop & config_column_ok) begin
      if (config_addr == 8'h30) begin
        ii_q <= cfg_value[3:0];
      end
      if (config_addr == 8'h31) begin
        iterations_q <= cfg_value[15:0];
      end
      if (config_addr == 8'h32) begin
        wide_mode_q <= cfg_value[0];
      end
    end
  end

  assign ii         = ii_q;
  assign iterations = iterations_q;
  assign wide_mode  = wide_mode_q;

  // STATUS
  assign column_error = config_error | kind_error;
  assign column_busy  = first_valid | push | out_first_valid;

endmodule
