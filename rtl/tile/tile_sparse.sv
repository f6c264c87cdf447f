// Bitmap pair queue, block popcounts, prefix offsets and stream match masks.
module tile_sparse
  import tile_sparse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bitmap_valid,
  input  logic         bitmap_is_b,
  input  logic [63:0]  bitmap_data,
  output logic         bitmap_ready,
  input  logic         values_valid,
  input  logic [63:0]  values_data,
  output logic         values_ready,
  input  logic         round_valid,
  input  logic [127:0] round_data,
  output logic         round_take,
  input  logic         wide_mode,
  input  logic         sparse_clear,
  output logic         match_ready,
  output logic         match_last,
  input  logic         match_take,
  output logic [31:0]  lane_a,
  output logic [31:0]  lane_b,
  output logic         sparse_error,
  output logic         tail_open
);

  logic        first_valid;            // bitmap A waiting for B
  logic [63:0] first_map;

  logic        block_valid;            // block stage
  logic [31:0] block_keep [0:3];
  logic [5:0]  block_bytes [0:3];
  logic [4:0]  block_matches [0:3];

  logic         pend_valid;            // offset stage, waiting for its first chunk
  logic [63:0]  pend_low;
  logic [63:0]  pend_high;
  logic [6:0]   pend_split;
  logic [15:0]  pend_keep;
  logic [2:0]   pend_chunks;
  logic         pend_single;
  logic [111:0] pend_rest;
  logic [15:0]  pend_next;             // keep bits of the first later chunk still to take
  logic         pend_skip;             // chunk 2 dropped in the block stage
  logic         pend_take;
  logic         early_quiet;
  logic         early_carry;
  logic         early_drop;

  logic         count_room;
  logic [6:0]   count_matches;
  logic         values_error;
  logic         error_next;

  // BITMAP INTAKE
  logic take_a;
  logic take_b;
  logic load_block;
  logic block_advance;

  assign bitmap_ready = !bitmap_is_b || !block_valid || (!pend_valid && count_room);
  assign take_a = bitmap_valid && bitmap_ready && !bitmap_is_b;
  assign take_b = bitmap_valid && bitmap_ready && bitmap_is_b;
  assign load_block = take_b && first_valid;
  assign block_advance = block_valid && (!pend_valid || pend_take) && count_room;

  always_ff @(posedge clk) begin
    if (!rst_n || sparse_clear) begin
      first_valid <= 1'b0;
    end else if (take_a) begin
      first_valid <= 1'b1;
    end else if (take_b) begin
      first_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_a) begin
      first_map <= bitmap_data;
    end
  end

  // BLOCK COUNTS AND LOCAL MASKS
  // Each position holds two stream bytes when matched, one when only one bitmap
  // has it. A merge tree builds the byte keep mask of each 16-position block:
  // the upper half's mask moves up by the lower half's byte count.
  logic [1:0]  leaf_keep [0:63];
  logic [1:0]  leaf_bytes [0:63];
  logic [3:0]  pair_keep [0:31];
  logic [2:0]  pair_bytes [0:31];
  logic [7:0]  quad_keep [0:15];
  logic [3:0]  quad_bytes [0:15];
  logic [15:0] octet_keep [0:7];
  logic [4:0]  octet_bytes [0:7];
  logic [31:0] local_keep [0:3];
  logic [5:0]  local_bytes [0:3];
  logic [4:0]  local_matches [0:3];
  logic [63:0] both_maps;

  assign both_maps = first_map & bitmap_data;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      leaf_keep[p] = {2{both_maps[p]}};
      leaf_bytes[p] = 2'(first_map[p]) + 2'(bitmap_data[p]);
    end
    for (int i = 0; i < 32; i++) begin
      pair_keep[i] = {2'd0, leaf_keep[2*i]} | ({2'd0, leaf_keep[2*i+1]} << leaf_bytes[2*i]);
      pair_bytes[i] = 3'(leaf_bytes[2*i]) + 3'(leaf_bytes[2*i+1]);
    end
    for (int i = 0; i < 16; i++) begin
      quad_keep[i] = {4'd0, pair_keep[2*i]} | ({4'd0, pair_keep[2*i+1]} << pair_bytes[2*i]);
      quad_bytes[i] = 4'(pair_bytes[2*i]) + 4'(pair_bytes[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      octet_keep[i] = {8'd0, quad_keep[2*i]} | ({8'd0, quad_keep[2*i+1]} << quad_bytes[2*i]);
      octet_bytes[i] = 5'(quad_bytes[2*i]) + 5'(quad_bytes[2*i+1]);
    end
    for (int b = 0; b < 4; b++) begin
      local_keep[b] = {16'd0, octet_keep[2*b]} | ({16'd0, octet_keep[2*b+1]} << octet_bytes[2*b]);
      local_bytes[b] = 6'(octet_bytes[2*b]) + 6'(octet_bytes[2*b+1]);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      local_matches[b] = count16(both_maps[16*b +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sparse_clear) begin
      block_valid <= 1'b0;
    end else if (load_block) begin
      block_valid <= 1'b1;
    end else if (block_advance) begin
      block_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_block) begin
      for (int b = 0; b < 4; b++) begin
        block_keep[b] <= local_keep[b];
        block_bytes[b] <= local_bytes[b];
        block_matches[b] <= local_matches[b];
      end
    end
  end

  // PREFIX OFFSETS
  logic [6:0]  offset [1:3];
  logic [7:0]  total_bytes;
  logic [3:0]  last_eighth;           // beat of the last stream byte
  logic [15:0] first_chunk;
  logic [15:0] second_chunk;
  logic [15:0] third_chunk;
  logic [63:0] low_half;
  logic [63:0] high_half;

  function automatic logic [15:0] window(input logic [15:0] bits, input logic [6:0] amount);
    logic [15:0] moved;
    moved = bits << amount[3:0];
    return (amount >= 7'd16) ? 16'd0 : moved;
  endfunction

  function automatic logic [15:0] upper(input logic [31:0] bits, input logic [6:0] amount);
    logic [15:0] moved;
    moved = 16'((bits << amount[4:0]) >> 16);
    return (amount >= 7'd32) ? 16'd0 : moved;
  endfunction

  function automatic logic [15:0] third(input logic [31:0] bits, input logic [6:0] amount);
    logic [63:0] moved;
    moved = {32'd0, bits} << amount[5:0];
    return (amount >= 7'd48) ? 16'd0 : moved[47:32];
  endfunction

  assign offset[1] = {1'b0, block_bytes[0]};
  assign offset[2] = offset[1] + 7'(block_bytes[1]);
  assign offset[3] = offset[2] + 7'(block_bytes[2]);
  assign total_bytes = {1'b0, offset[3]} + 8'(block_bytes[3]);
  assign last_eighth = 4'((total_bytes - 8'd1) >> 3);
  assign count_matches = 7'(block_matches[0]) + 7'(block_matches[1]) + 7'(block_matches[2]) + 7'(block_matches[3]);

  // The first chunk is assembled straight from the four blocks because it is
  // filtered in the next cycle, before the full merge below.
  assign first_chunk = block_keep[0][15:0] | window(block_keep[1][15:0], offset[1]) | window(block_keep[2][15:0], offset[2]) | window(block_keep[3][15:0], offset[3]);
  assign second_chunk = block_keep[0][31:16] | upper(block_keep[1], offset[1]) | upper(block_keep[2], offset[2]) | upper(block_keep[3], offset[3]);
  assign third_chunk = third(block_keep[1], offset[1]) | third(block_keep[2], offset[2]) | third(block_keep[3], offset[3]);

  // In wide mode a chunk 2 that completes no couple is dropped here when its round already waits and no earlier
  // pair has chunks to come, so that a first match in chunk 3 is filtered with the first chunk. Its last byte may
  // be the A byte of that match and is then carried.
  assign early_quiet = (total_bytes > 8'd16) && (second_chunk[14:0] == 15'd0);
  assign early_carry = second_chunk[15];
  assign low_half = {32'd0, block_keep[0]} | ({32'd0, block_keep[1]} << block_bytes[0]);
  assign high_half = {32'd0, block_keep[2]} | ({32'd0, block_keep[3]} << block_bytes[2]);

  always_ff @(posedge clk) begin
    if (!rst_n || sparse_clear) begin
      pend_valid <= 1'b0;
      pend_skip <= 1'b0;
    end else if (block_advance) begin
      pend_valid <= 1'b1;
      pend_skip <= early_drop;
    end else if (pend_take) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_advance) begin
      pend_low <= low_half;
      pend_high <= high_half;
      pend_split <= offset[2];
      pend_keep <= first_chunk;
      pend_next <= early_drop ? third_chunk : second_chunk;
      pend_chunks <= ((total_bytes > 8'd16) ? last_eighth[3:1] : 3'd0) - 3'(early_drop);
      pend_single <= (total_bytes > 8'd16) && !last_eighth[0];
    end
  end

  // MERGED MASK OF THE LATER CHUNKS
  logic [127:0] merged;

  assign merged = {64'd0, pend_low} | ({64'd0, pend_high} << pend_split);
  assign pend_rest = pend_skip ? 112'(merged >> 32) : 112'(merged >> 16);

  // GATHER
  tile_gather u_gather (
    .clk           (clk),
    .rst_n         (rst_n),
    .wide_mode     (wide_mode),
    .sparse_clear  (sparse_clear),
    .values_valid  (values_valid),
    .values_data   (values_data),
    .values_ready  (values_ready),
    .round_valid   (round_valid),
    .round_data    (round_data),
    .round_take    (round_take),
    .early_valid   (block_valid),
    .pend_valid    (pend_valid),
    .pend_keep     (pend_keep),
    .pend_rest     (pend_rest),
    .pend_next     (pend_next),
    .pend_chunks   (pend_chunks),
    .pend_single   (pend_single),
    .pend_skip     (pend_skip),
    .pend_take     (pend_take),
    .count_push    (block_advance),
    .count_matches (count_matches),
    .count_room    (count_room),
    .early_quiet   (early_quiet),
    .early_carry   (early_carry),
    .early_drop    (early_drop),
    .match_ready   (match_ready),
    .match_last    (match_last),
    .match_take    (match_take),
    .lane_a        (lane_a),
    .lane_b        (lane_b),
    .values_error  (values_error),
    .tail_open     (tail_open)
  );

  // PROTOCOL ERRORS
  // A second A replaces the first, and a B without an A is dropped.
  assign error_next = (take_a && first_valid) || (take_b && !first_valid) || values_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sparse_error <= 1'b0;
    end else begin
      sparse_error <= error_next;
    end
  end

endmodule
