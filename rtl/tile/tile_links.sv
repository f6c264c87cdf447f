// Four link receivers with two-word buffers, the output registers and the R-stage input and output word selection.
module tile_links (
  input  logic         clk,
  input  logic         dp_clk,
  input  logic         rst_n,
  input  logic         flush,

  // LINK PORTS
  input  logic [31:0]  north_in,
  input  logic         north_in_valid,
  output logic         north_in_ready,
  input  logic [31:0]  east_in,
  input  logic         east_in_valid,
  output logic         east_in_ready,
  input  logic [31:0]  south_in,
  input  logic         south_in_valid,
  output logic         south_in_ready,
  input  logic [31:0]  west_in,
  input  logic         west_in_valid,
  output logic         west_in_ready,
  output logic [31:0]  north_out,
  output logic         north_out_valid,
  input  logic         north_out_ready,
  output logic [31:0]  east_out,
  output logic         east_out_valid,
  input  logic         east_out_ready,
  output logic [31:0]  south_out,
  output logic         south_out_valid,
  input  logic         south_out_ready,
  output logic [31:0]  west_out,
  output logic         west_out_valid,
  input  logic         west_out_ready,

  // HEADS AND OUTPUT STATUS
  output logic [3:0]   head_valid,
  input  logic [3:0]   head_take,
  output logic [3:0]   out_full,
  input  logic [3:0]   out_load,

  // WIDE VALUE ROUNDS
  input  logic         wide_mode,
  output logic         round_valid,
  output logic [127:0] round_data,
  input  logic         round_take,

  // R STAGE
  input  logic [2:0]   r_in_src,
  input  logic [63:0]  col_operand,
  input  logic [7:0]   r_out_sel,
  input  logic [31:0]  r_port2_data,
  input  logic         r_capture,
  output logic [31:0]  r_in_word,

  // A STAGE
  input  logic [7:0]   a_out_sel,
  input  logic [31:0]  a_result
);

  logic [31:0] in_data [4];
  logic [3:0]  in_valid;
  logic [3:0]  in_ready;
  logic [31:0] head_data [4];
  logic [31:0] out_data [4];
  logic [3:0]  out_valid;
  logic [3:0]  out_ready;

  assign in_data[0] = north_in;
  assign in_data[1] = east_in;
  assign in_data[2] = south_in;
  assign in_data[3] = west_in;
  assign in_valid   = {west_in_valid, south_in_valid, east_in_valid, north_in_valid};

  assign north_in_ready = in_ready[0];
  assign east_in_ready  = in_ready[1];
  assign south_in_ready = in_ready[2];
  assign west_in_ready  = in_ready[3];

  assign out_ready = {west_out_ready, south_out_ready, east_out_ready, north_out_ready};

  // RECEIVE BUFFERS
  // Ready is a flop of its own, low in reset, so no word is taken while the tile is in reset. A flush empties the
  // buffer and takes every word offered without keeping it.
  for (genvar d = 0; d < 4; d++) begin : g_rx
    logic        first_valid;
    logic        second_valid;
    logic        second_next;
    logic        ready_q;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic        push;
    logic        pop;

    assign push        = in_valid[d] & ready_q;
    assign pop         = first_valid & (head_take[d] | round_take);
    assign second_next = (second_valid & !pop) | (first_valid & !pop & push);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_valid  <= 1'b0;
        second_valid <= 1'b0;
        ready_q      <= 1'b0;
      end else begin
        first_valid  <= !flush & (second_valid | push | (first_valid & !pop));
        second_valid <= !flush & second_next;
        ready_q      <= flush | !second_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!first_valid | pop) begin
        first_data <= second_valid ? second_data : in_data[d];
      end
      if (push) begin
        second_data <= in_data[d];
      end
    end

    assign in_ready[d]   = ready_q;
    assign head_valid[d] = first_valid;
    assign head_data[d]  = first_data;
  end

  assign round_valid = wide_mode & (&head_valid);
  assign round_data  = {head_data[3], head_data[2], head_data[1], head_data[0]};

  // INPUT WORD
  always_comb begin
    unique case (r_in_src)
      3'd0:    r_in_word = col_operand[31:0];
      3'd1:    r_in_word = col_operand[63:32];
      3'd2:    r_in_word = head_data[0];
      3'd3:    r_in_word = head_data[1];
      3'd4:    r_in_word = head_data[2];
      3'd5:    r_in_word = head_data[3];
      default: r_in_word = 32'd0;
    endcase
  end

  // OUTPUT WORDS CARRIED TO A
  // Each output has a second register, so room is known from own flops and the neighbour's ready stays off the stall.
  for (genvar d = 0; d < 4; d++) begin : g_out
    logic [31:0] x_word;
    logic [31:0] a_word;
    logic [31:0] out_word;
    logic        first_valid;
    logic        second_valid;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic        drain;
    logic        load;

    logic port2_word;

    assign port2_word = (r_out_sel[2*d +: 2] == 2'd3);

    always_ff @(posedge dp_clk) begin
      if (r_capture | !port2_word) begin
        x_word <= port2_word ? r_port2_data : head_data[d ^ 2];
      end
      a_word <= x_word;
    end

    assign out_word = (a_out_sel[2*d +: 2] == 2'd1) ? a_result : a_word;
    assign drain    = first_valid & out_ready[d];

    // A flush loads no new word, but a word already offered stays until its handshake.
    assign load = out_load[d] & !flush;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_valid  <= 1'b0;
        second_valid <= 1'b0;
      end else begin
        first_valid  <= second_valid | load | (first_valid & !drain);
        second_valid <= (second_valid & !drain) | (first_valid & !drain & load);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_data  <= '0;
        second_data <= '0;
      end else begin
        if (!first_valid | drain) begin
          first_data <= second_valid ? second_data : out_word;
        end
        if (load) begin
          second_data <= out_word;
        end
      end
    end

    assign out_valid[d] = first_valid;
    assign out_full[d]  = second_valid;
    assign out_data[d]  = first_data;
  end

  assign north_out       = out_data[0];
  assign east_out        = out_data[1];
  assign south_out       = out_data[2];
  assign west_out        = out_data[3];
  assign north_out_valid = out_valid[0];
  assign east_out_valid  = out_valid[1];
  assign south_out_valid = out_valid[2];
  assign west_out_valid  = out_valid[3];

endmodule
