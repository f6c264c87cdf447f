// Order-preserving compaction of the kept elements of a vector to its low end.
module tile_sparse_compress #(
  parameter int N = 16,
  parameter int W = 8
) (
  input  logic [N-1:0]           keep,
  input  logic [N*W-1:0]         data_in,
  output logic [N*W-1:0]         data_out,
  output logic [N-1:0]           valid_out,
  output logic [$clog2(N+1)-1:0] kept
);

  localparam int CW = $clog2(N + 1);
  localparam int LEVELS = $clog2(N);

  logic [CW-1:0] dropped [0:LEVELS][0:N-1];  // inclusive count of dropped elements
  logic [CW-1:0] shift [0:LEVELS][0:N-1];
  logic [W-1:0]  element [0:LEVELS][0:N-1];
  logic          present [0:LEVELS][0:N-1];

  // DROPPED ELEMENTS BELOW EACH ONE
  // Sklansky prefix, so the count is log2(N) adders deep.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      dropped[0][i] = CW'(!keep[i]);
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < N; i++) begin
        if (((i >> l) & 1) == 1) begin
          dropped[l+1][i] = dropped[l][i] + dropped[l][((i >> l) << l) - 1];
        end else begin
          dropped[l+1][i] = dropped[l][i];
        end
      end
    end
  end

  assign kept = CW'(N) - dropped[LEVELS][N-1];

  // SHIFT STAGES
  // Least significant shift first, so no two kept elements ever meet.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      element[0][i] = data_in[i*W +: W];
      present[0][i] = keep[i];
      if (i == 0) begin
        shift[0][i] = '0;
      end else begin
        shift[0][i] = dropped[LEVELS][i-1];
      end
    end
    for (int k = 0; k < LEVELS; k++) begin
      for (int i = 0; i < N; i++) begin
        int source;
        source = (i + (1 << k) < N) ? i + (1 << k) : i;
        if (source != i && present[k][source] && shift[k][source][k]) begin
          element[k+1][i] = element[k][source];
          present[k+1][i] = 1'b1;
          shift[k+1][i] = shift[k][source];
        end else begin
          element[k+1][i] = element[k][i];
          present[k+1][i] = present[k][i] && !shift[k][i][k];
          shift[k+1][i] = shift[k][i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      data_out[i*W +: W] = element[LEVELS][i];
      valid_out[i] = present[LEVELS][i];
    end
  end

endmodule
