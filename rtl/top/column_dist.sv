// Column bus into the bottom tile of one column.
module column_dist (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE INGRESS
  input  logic        in_valid,
  input  logic [2:0]  in_kind,
  input  logic [3:0]  in_rows,
  input  logic [63:0] in_data,
  output logic        in_ready,

  // TO THE TILE
  output logic        col_valid,
  output logic [2:0]  col_kind,
  output logic [3:0]  col_rows,
  output logic [63:0] col_data,
  input  logic        col_ready,

  // STATUS
  output logic        idle
);

  // OUTPUT AND SKID REGISTERS
  logic        out_valid;
  logic [70:0] out_beat;
  logic        skid_valid;
  logic [70:0] skid_beat;
  logic        out_free;
  logic        push;

  assign out_free = !out_valid | col_ready;
  assign push     = in_valid & !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid  <= skid_valid | push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_beat <= skid_valid ? skid_beat : {in_kind, in_rows, in_data};
    end
    if (push) begin
      skid_beat <= {in_kind, in_rows, in_data};
    end
  end

  assign in_ready  = !skid_valid;
  assign col_valid = out_valid;
  assign col_kind  = out_beat[70:68];
  assign col_rows  = out_beat[67:64];
  assign col_data  = out_beat[63:0];
  assign idle      = !out_valid & !skid_valid;

endmodule
