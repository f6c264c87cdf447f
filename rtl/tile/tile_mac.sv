// Four signed INT8 lanes with a sum of products and the INT32 accumulate.
module tile_mac (
  input  logic        dp_clk,

  // R STAGE
  input  logic [31:0] r_weights,
  input  logic [31:0] r_inputs,
  input  logic        r_capture,

  // X STAGE
  input  logic        x_sparse,
  input  logic [31:0] lane_a,
  input  logic [31:0] lane_b,
  input  logic        x_clear,
  input  logic [31:0] x_acc_value,
  input  logic        x_forward_alu,
  input  logic        x_forward_acc,
  input  logic        x_forward_deferred,
  input  logic [31:0] x_alu_result,

  // A STAGE
  input  logic        a_defer,
  output logic [31:0] a_result,
  output logic [31:0] deferred_value
);

  logic [31:0] weights_q;
  logic [31:0] inputs_q;

  always_ff @(posedge dp_clk) begin
    if (r_capture) begin
      weights_q <= r_weights;
    end
    inputs_q <= r_inputs;
  end

  // LANE PRODUCTS
  logic [31:0]        left;
  logic [31:0]        right;
  logic signed [15:0] product [4];

  assign left  = x_sparse ? lane_a : weights_q;
  assign right = x_sparse ? lane_b : inputs_q;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign product[i] = signed'(left[8*i +: 8]) * signed'(right[8*i +: 8]);
  end

  // PAIR SUMS
  logic signed [16:0] pair_low_q;
  logic signed [16:0] pair_high_q;

  always_ff @(posedge dp_clk) begin
    pair_low_q  <= 17'(product[0]) + 17'(product[1]);
    pair_high_q <= 17'(product[2]) + 17'(product[3]);
  end

  // ACCUMULATOR OPERAND
  // Read port 3 is sampled in X and corrected for the two writes at the end of X (the ALU port wins), which
  // gives the register-file value at A and keeps the read mux out of the accumulate loop.
  logic [31:0] acc_q;

  always_ff @(posedge dp_clk) begin
    if (x_clear) begin
      acc_q <= 32'd0;
    end else if (x_forward_alu) begin
      acc_q <= x_alu_result;
    end else if (x_forward_acc) begin
      acc_q <= a_result;
    end else if (x_forward_deferred) begin
      acc_q <= deferred_value;
    end else begin
      acc_q <= x_acc_value;
    end
  end

  // ACCUMULATE
  logic [31:0] deferred_q;

  assign a_result = acc_q + 32'(pair_low_q) + 32'(pair_high_q);

  always_ff @(posedge dp_clk) begin
    if (a_defer) begin
      deferred_q <= a_result;
    end
  end

  assign deferred_value = deferred_q;

endmodule
