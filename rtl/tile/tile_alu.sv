// 32-bit ALU with operand registers and a bypass of the previous issue's result.
module tile_alu (
  input  logic        dp_clk,

  // R STAGE
  input  logic [31:0] r_port0_data,
  input  logic [31:0] r_port1_data,
  input  logic [31:0] r_in_word,
  input  logic [7:0]  r_imm,
  input  logic [1:0]  r_bsel,
  input  logic        r_bypass_a,
  input  logic        r_bypass_b,
  input  logic        r_capture,

  // X STAGE
  input  logic [3:0]  x_op,
  output logic [31:0] x_result,

  // A STAGE
  output logic [31:0] a_result
);

  localparam logic [3:0] OP_ADD = 4'd1;
  localparam logic [3:0] OP_SUB = 4'd2;
  localparam logic [3:0] OP_AND = 4'd3;
  localparam logic [3:0] OP_OR  = 4'd4;
  localparam logic [3:0] OP_XOR = 4'd5;
  localparam logic [3:0] OP_SLL = 4'd6;
  localparam logic [3:0] OP_SRL = 4'd7;
  localparam logic [3:0] OP_SRA = 4'd8;
  localparam logic [3:0] OP_MIN = 4'd9;
  localparam logic [3:0] OP_MAX = 4'd10;

  logic [31:0] r_operand_a;
  logic [31:0] r_operand_b;
  logic        r_b_from_port;
  logic [31:0] operand_a_q;
  logic [31:0] operand_b_q;
  logic [31:0] result_q;

  assign a_result = result_q;

  // OPERAND CAPTURE
  // Register operands are taken in the first R cycle with the previous issue's result bypassed, and an input
  // word in the cycle the issue leaves R.
  assign r_b_from_port = (r_bsel == 2'd0) | (r_bsel == 2'd3);
  assign r_operand_a   = r_bypass_a ? x_result : r_port0_data;

  always_comb begin
    unique case (r_bsel)
      2'd1:    r_operand_b = {{24{r_imm[7]}}, r_imm};
      2'd2:    r_operand_b = r_in_word;
      default: r_operand_b = r_bypass_b ? x_result : r_port1_data;
    endcase
  end

  always_ff @(posedge dp_clk) begin
    if (r_capture) begin
      operand_a_q <= r_operand_a;
    end
    if (r_capture | !r_b_from_port) begin
      operand_b_q <= r_operand_b;
    end
    result_q <= x_result;
  end

  // EXECUTE
  logic [31:0] a;
  logic [31:0] b;
  logic        subtract;
  logic [31:0] sum;
  logic        less;

  assign a = operand_a_q;
  assign b = operand_b_q;

  assign subtract = (x_op == OP_SUB) | (x_op == OP_MIN) | (x_op == OP_MAX);
  assign sum      = a + (subtract ? ~b : b) + {31'd0, subtract};

  // Signs differ: a is less when negative. Same sign: the difference cannot overflow.
  assign less = (a[31] ^ b[31]) ? a[31] : sum[31];

  always_comb begin
    unique case (x_op)
      OP_ADD:  x_result = sum;
      OP_SUB:  x_result = sum;
      OP_AND:  x_result = a & b;
      OP_OR:   x_result = a | b;
      OP_XOR:  x_result = a ^ b;
      OP_SLL:  x_result = a << b[4:0];
      OP_SRL:  x_result = a >> b[4:0];
      OP_SRA:  x_result = signed'(a) >>> b[4:0];
      OP_MIN:  x_result = less ? a : b;
      OP_MAX:  x_result = less ? b : a;
      default: x_result = b;
    endcase
  end

endmodule
