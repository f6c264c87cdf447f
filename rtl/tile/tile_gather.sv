// Value byte assembly, intake filter, couple buffer and lane operand registers.
module tile_gather
  import tile_sparse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wide_mode,
  input  logic         sparse_clear,
  input  logic         values_valid,
  input  logic [63:0]  values_data,
  output logic         values_ready,
  input  logic         round_valid,
  input  logic [127:0] round_data,
  output logic         round_take,
  input  logic         early_valid,    // a pair in the block stage
  input  logic         pend_valid,     // a pair waiting for its first chunk
  input  logic [15:0]  pend_keep,
  input  logic [111:0] pend_rest,
  input  logic [15:0]  pend_next,
  input  logic [2:0]   pend_chunks,
  input  logic         pend_single,
  input  logic         pend_skip,
  output logic         pend_take,
  input  logic         count_push,
  input  logic [6:0]   count_matches,
  output logic         count_room,
  input  logic         early_quiet,    // the block-stage pair's chunk 2 completes no couple
  input  logic         early_carry,
  output logic         early_drop,
  output logic         match_ready,
  output logic         match_last,
  input  logic         match_take,
  output logic [31:0]  lane_a,
  output logic [31:0]  lane_b,
  output logic         values_error,
  output logic         tail_open
);

  // A chunk is 16 bytes of the merged stream. The first chunk comes from the
  // pair's first two column beats, later chunks from link rounds in wide mode
  // or from later pairs of column beats. Chunks are filtered in stream order.

  logic         hold_valid;            // low column beat of a chunk
  logic [63:0]  hold_data;
  logic         carry_valid;           // A byte whose B opens the next chunk
  logic [7:0]   carry_byte;
  logic [2:0]   rest_left;             // later chunks of the filtered pair
  logic         rest_single;
  logic [111:0] rest_keep;
  logic [3:0]   rest_couples;          // couples the current later chunk completes
  logic         rest_idle;             // rest_left is zero, as a flop of its own

  logic [15:0]  couple [0:31];         // B byte high, A byte low
  logic [4:0]   write_pointer;
  logic [4:0]   read_pointer;
  logic [5:0]   stored;

  logic [6:0]   queue_matches [0:3];   // match counts of pairs not yet retired
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic [6:0]   used;
  logic signed [3:0] filled;           // pairs made whole less pairs retired
  logic         ready_q;
  logic         last_q;
  logic [2:0]   grab_q;

  // BEAT ROUTING
  logic rest_busy;
  logic rest_last;
  logic rest_column;
  logic lone;
  logic to_pend;
  logic to_early;
  logic to_none;
  logic hold_ready;
  logic first_ready;
  logic rest_column_ready;
  logic rest_fire;
  logic first_fire;
  logic hold_load;
  logic rest_fit;
  logic first_fit;
  logic pend_quiet;
  logic start_fire;
  logic rest_any;

  assign rest_busy = rest_left != 3'd0;
  assign rest_last = rest_left == 3'd1;
  assign rest_column = !wide_mode && rest_busy;
  assign lone = rest_column && rest_last && rest_single;
  assign to_pend = !rest_column && pend_valid;
  assign to_early = !rest_column && !pend_valid && early_valid;
  assign to_none = !rest_column && !pend_valid && !early_valid;

  // FILTER LANES
  logic [127:0] first_bytes;
  logic [127:0] first_packed;
  logic [15:0]  first_unused;
  logic [4:0]   first_kept;
  logic [3:0]   first_couples;
  logic [7:0]   first_carry;

  logic [63:0]  chunk_low;
  logic [63:0]  chunk_high;
  logic [135:0] rest_bytes;
  logic [135:0] rest_packed;
  logic [16:0]  rest_unused;
  logic [4:0]   rest_kept;
  logic [7:0]   rest_carry;

  assign first_bytes = {values_data, hold_data};

  tile_sparse_compress #(
    .N(16),
    .W(8)
  ) u_first (
    .keep      (pend_keep),
    .data_in   (first_bytes),
    .data_out  (first_packed),
    .valid_out (first_unused),
    .kept      (first_kept)
  );

  assign chunk_low = wide_mode ? round_data[63:0] : (hold_valid ? hold_data : values_data);
  assign chunk_high = wide_mode ? round_data[127:64] : values_data;

  // An idle rest lane looks at the pending pair's first later chunk, which it can take together with a first
  // chunk that completes no couple. The carry then comes from that first chunk's last byte, or from the chunk 2
  // dropped in the block stage.
  logic        carry_held;
  logic [15:0] rest_window;
  logic        rest_carry_in;
  logic [7:0]  rest_carry_byte;

  assign carry_held = !rest_idle || pend_skip;
  assign rest_window = rest_idle ? pend_next : rest_keep[15:0];
  assign rest_carry_in = carry_held ? carry_valid : pend_keep[15];
  assign rest_carry_byte = carry_held ? carry_byte : values_data[63:56];
  assign rest_bytes = {chunk_high, chunk_low, rest_carry_byte};

  tile_sparse_compress #(
    .N(17),
    .W(8)
  ) u_rest (
    .keep      ({rest_window, rest_carry_in}),
    .data_in   (rest_bytes),
    .data_out  (rest_packed),
    .valid_out (rest_unused),
    .kept      (rest_kept)
  );

  assign first_couples = first_kept[4:1];
  assign first_carry = first_packed[{first_couples[2:0], 4'd0} +: 8];
  assign rest_carry = rest_packed[{rest_kept[4:1], 4'd0} +: 8];

  // INTAKE DECISIONS
  // A lane writes all eight buffer entries from its base, the unused ones with
  // stale bytes, so the room test asks for eight free entries per lane and the
  // write enables need no couple count. The test ignores this cycle's reads.
  assign rest_fit = stored <= 6'd24;
  assign first_fit = ({1'b0, stored} + (rest_busy ? 7'(rest_couples) : 7'd0)) <= 7'd24;

  assign hold_ready = !hold_valid && (to_pend || to_early || (rest_column && !lone));
  assign first_ready = hold_valid && to_pend && first_fit && (!rest_busy || (rest_last && round_valid && rest_fit));
  assign rest_column_ready = rest_column && (hold_valid || lone) && rest_fit;
  assign values_ready = hold_ready || first_ready || rest_column_ready || to_none;

  assign rest_fire = rest_busy && rest_fit && (wide_mode ? round_valid : (values_valid && (hold_valid || lone)));
  assign first_fire = values_valid && first_ready;
  assign hold_load = values_valid && hold_ready;

  // WIDE-MODE EARLY CHUNKS
  // A first chunk that completes no couple writes nothing, so the pair's next later chunk can be filtered in the
  // same cycle. Chunk 2 can already be dropped in the block stage when it completes no couple.
  assign pend_quiet = pend_keep[14:0] == 15'd0;
  assign start_fire = first_fire && wide_mode && rest_idle && pend_quiet && pend_chunks != 3'd0 && round_valid && rest_fit;
  assign early_drop = wide_mode && count_push && !pend_valid && rest_idle && round_valid && early_quiet;
  assign rest_any = rest_fire || start_fire;
  assign round_take = early_drop || (wide_mode && rest_any);
  assign pend_take = first_fire;
  assign values_error = values_valid && to_none;

  always_ff @(posedge clk) begin
    if (!rst_n || sparse_clear) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (first_fire || (rest_fire && !wide_mode)) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data <= values_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sparse_clear) begin
      carry_valid <= 1'b0;
    end else if (early_drop) begin
      carry_valid <= early_carry;
    end else if (first_fire && !start_fire && !pend_skip) begin
      carry_valid <= first_kept[0];
    end else if (rest_any) begin
      carry_valid <= rest_kept[0];
    end
  end

  always_ff @(posedge clk) begin
    if (early_drop) begin
      carry_byte <= round_data[127:120];
    end else if (first_fire && !start_fire && !pend_skip) begin
      carry_byte <= first_carry;
    end else if (rest_any) begin
      carry_byte <= rest_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sparse_clear) begin
      rest_left <= 3'd0;
    end else if (first_fire) begin
      rest_left <= pend_chunks - 3'(start_fire);
    end else if (rest_fire) begin
      rest_left <= rest_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sparse_clear) begin
      rest_idle <= 1'b1;
    end else if (first_fire) begin
      rest_idle <= pend_chunks == 3'(start_fire);
    end else if (rest_fire) begin
      rest_idle <= rest_last;
    end
  end

  always_ff @(posedge clk) begin
    if (first_fire) begin
      rest_single <= pend_single;
      rest_keep <= start_fire ? {16'd0, pend_rest[111:16]} : pend_rest;
    end else if (rest_fire) begin
      rest_keep <= {16'd0, rest_keep[111:16]};
    end
  end

  // Couples of the next later chunk, counted one cycle ahead from its keep bits
  // and the A byte carried into it.
  // The carry out of the rest lane is the parity of its keep bits, and both
  // it and the count of the chunk after are formed ahead of the idle select
  // to keep the compress network off this path.
  logic [3:0]  next_from_pend;
  logic [3:0]  next_from_rest;
  logic [3:0]  start_couples;
  logic [4:0]  after_count;
  logic        rest_odd;

  assign after_count = rest_idle ? count16(pend_rest[31:16]) : count16(rest_keep[31:16]);
  assign rest_odd = rest_idle ? (^pend_next ^ rest_carry_in) : (^rest_keep[15:0] ^ carry_valid);
  assign next_from_pend = 4'((count16(pend_next) + 5'(pend_skip ? carry_valid : ^pend_keep)) >> 1);
  assign next_from_rest = 4'((after_count + 5'(rest_odd)) >> 1);
  assign start_couples = 4'((count16(pend_next) + 5'(rest_carry_in)) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n || sparse_clear) begin
      rest_couples <= 4'd0;
    end else if (first_fire) begin
      rest_couples <= start_fire ? next_from_rest : next_from_pend;
    end else if (rest_fire) begin
      rest_couples <= next_from_rest;
    end
  end

  // COUPLE BUFFER WRITE
  // Entry e sits in bank e mod 8, so each lane's couples need only a rotation
  // by the low pointer bits and a row compare per entry.
  logic [15:0] rest_couple [0:7];
  logic [15:0] first_couple [0:7];
  logic [15:0] rest_bank [0:7];
  logic [15:0] first_bank [0:7];
  logic [4:0]  first_base;
  logic [3:0]  rest_written;
  logic [3:0]  first_written;
  logic [4:0]  written;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rest_couple[i] = rest_packed[16*i +: 16];
      first_couple[i] = first_packed[16*i +: 16];
    end
  end

  assign first_base = write_pointer + (rest_busy ? 5'(rest_couples) : 5'd0);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rest_bank[b] = rest_couple[3'(b) - write_pointer[2:0]];
      first_bank[b] = first_couple[3'(b) - first_base[2:0]];
    end
  end

  assign rest_written = start_fire ? start_couples : (rest_fire ? rest_couples : 4'd0);
  assign first_written = first_fire ? first_couples : 4'd0;
  assign written = 5'(rest_written) + 5'(first_written);

  // The first lane wins where the two windows overlap, because the later
  // chunk's stale entries lie there.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      logic [1:0] rest_row;
      logic [1:0] first_row;
      rest_row = 2'((5'(e) - write_pointer) >> 3);
      first_row = 2'((5'(e) - first_base) >> 3);
      if (first_fire && !start_fire && first_row == 2'd0) begin
        couple[e] <= first_bank[e % 8];
      end else if (rest_any && rest_row == 2'd0) begin
        couple[e] <= rest_bank[e % 8];
      end
    end
  end

  // LANE SIDE
  logic       take;
  logic       retire;
  logic [2:0] grab;
  logic [6:0] used_next;
  logic [2:0] queue_count_next;
  logic [1:0] queue_head_next;
  logic [6:0] head_matches_next;
  logic [6:0] remaining_next;
  logic [2:0] grab_next;
  logic [5:0] stored_next;
  logic [6:0] queue_matches_next [0:3];

  assign take = match_take && ready_q;
  assign retire = take && last_q;
  assign grab = grab_q;
  assign used_next = retire ? 7'd0 : (take ? used + 7'(grab) : used);
  assign queue_count_next = queue_count + 3'(count_push) - 3'(retire);
  assign queue_head_next = queue_head + 2'(retire);

  // The next count, ready test, take size and last flag are formed for each pair of lane fire outcomes in
  // parallel with the fire decisions, which then only select. A pair's first issue goes with whatever of its
  // couples are in, later issues wait for four or the pair's rest, and the retiring issue waits for nothing
  // else. Job end waits instead for the chunks of retired pairs (tail_open).
  logic [5:0]        base;
  logic [5:0]        stored_choice [0:4];
  logic              ready_choice [0:4];
  logic [2:0]        grab_choice [0:4];
  logic              last_choice [0:4];
  logic [2:0]        pick;
  logic              first_whole;
  logic signed [3:0] filled_next;
  logic [2:0]        need_next;

  assign base = stored - (take ? 6'(grab) : 6'd0);
  assign first_whole = pend_chunks == 3'd0;
  assign filled_next = filled - 4'(retire) + 4'(rest_fire && rest_last) + 4'(first_fire && first_whole) +
                       4'(start_fire && pend_chunks == 3'd1);
  assign need_next = (used_next == 7'd0 && remaining_next != 7'd0) ? 3'd1 : grab_next;

  // Choice 4 is a first chunk taken together with the pair's next later chunk.
  always_comb begin
    for (int c = 0; c < 5; c++) begin
      if (c == 4) begin
        stored_choice[c] = base + 6'(start_couples);
      end else begin
        stored_choice[c] = base + ((c & 1) != 0 ? 6'(rest_couples) : 6'd0) + ((c & 2) != 0 ? 6'(first_couples) : 6'd0);
      end
      ready_choice[c] = stored_choice[c] >= 6'(need_next);
      grab_choice[c] = (stored_choice[c] < 6'(grab_next)) ? stored_choice[c][2:0] : grab_next;
      last_choice[c] = (remaining_next <= 7'd4) && (stored_choice[c] >= 6'(remaining_next));
    end
  end

  assign pick = start_fire ? 3'd4 : {1'b0, first_fire, rest_fire};
  assign stored_next = stored_choice[pick];

  assign count_room = queue_count != 3'd4;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (count_push && queue_tail == 2'(q)) begin
        queue_matches_next[q] = count_matches;
      end else begin
        queue_matches_next[q] = queue_matches[q];
      end
    end
  end

  assign head_matches_next = queue_matches_next[queue_head_next];
  assign remaining_next = head_matches_next - used_next;
  assign grab_next = (remaining_next > 7'd4) ? 3'd4 : remaining_next[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n || sparse_clear) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      stored <= 6'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      used <= 7'd0;
      filled <= 4'sd0;
      ready_q <= 1'b0;
      last_q <= 1'b0;
      grab_q <= 3'd0;
    end else begin
      write_pointer <= write_pointer + written;
      read_pointer <= read_pointer + (take ? 5'(grab) : 5'd0);
      stored <= stored_next;
      queue_head <= queue_head_next;
      queue_tail <= queue_tail + 2'(count_push);
      queue_count <= queue_count_next;
      used <= used_next;
      filled <= filled_next;
      ready_q <= (queue_count_next != 3'd0) && ready_choice[pick];
      last_q <= last_choice[pick];
      grab_q <= grab_choice[pick];
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      queue_matches[q] <= queue_matches_next[q];
    end
  end

  assign match_ready = ready_q;
  assign match_last = last_q;
  assign tail_open = filled < 4'sd0;

  // LANE OPERANDS
  logic [15:0] bank_head [0:7];
  logic [15:0] lane_couple [0:3];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] ahead;
      logic [1:0] row;
      ahead = 3'(b) - read_pointer[2:0];
      row = 2'((read_pointer + {2'd0, ahead}) >> 3);
      bank_head[b] = couple[{row, 3'(b)}];
    end
    for (int i = 0; i < 4; i++) begin
      lane_couple[i] = bank_head[read_pointer[2:0] + 3'(i)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sparse_clear) begin
      lane_a <= 32'd0;
      lane_b <= 32'd0;
    end else if (take) begin
      for (int i = 0; i < 4; i++) begin
        if (3'(i) < grab) begin
          lane_a[8*i +: 8] <= lane_couple[i][7:0];
          lane_b[8*i +: 8] <= lane_couple[i][15:8];
        end else begin
          lane_a[8*i +: 8] <= 8'd0;
          lane_b[8*i +: 8] <= 8'd0;
        end
      end
    end
  end

endmodule
