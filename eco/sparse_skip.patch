diff --git a/rtl/tile/tile_gather.sv b/rtl/tile/tile_gather.sv
index aaaef15..36c4b29 100644
--- a/rtl/tile/tile_gather.sv
+++ b/rtl/tile/tile_gather.sv
@@ -19,10 +19,14 @@ module tile_gather
   input  logic [15:0]  pend_next,
   input  logic [2:0]   pend_chunks,
   input  logic         pend_single,
+  input  logic         pend_skip,
   output logic         pend_take,
   input  logic         count_push,
   input  logic [6:0]   count_matches,
   output logic         count_room,
+  input  logic         early_quiet,    // the block-stage pair's chunk 2 completes no couple
+  input  logic         early_carry,
+  output logic         early_drop,
   output logic         match_ready,
   output logic         match_last,
   input  logic         match_take,
@@ -44,6 +48,7 @@ module tile_gather
   logic         rest_single;
   logic [111:0] rest_keep;
   logic [3:0]   rest_couples;          // couples the current later chunk completes
+  logic         rest_idle;             // rest_left is zero, as a flop of its own
 
   logic [15:0]  couple [0:31];         // B byte high, A byte low
   logic [4:0]   write_pointer;
@@ -76,6 +81,9 @@ module tile_gather
   logic hold_load;
   logic rest_fit;
   logic first_fit;
+  logic pend_quiet;
+  logic start_fire;
+  logic rest_any;
 
   assign rest_busy = rest_left != 3'd0;
   assign rest_last = rest_left == 3'd1;
@@ -116,13 +124,26 @@ module tile_gather
 
   assign chunk_low = wide_mode ? round_data[63:0] : (hold_valid ? hold_data : values_data);
   assign chunk_high = wide_mode ? round_data[127:64] : values_data;
-  assign rest_bytes = {chunk_high, chunk_low, carry_byte};
+
+  // An idle rest lane looks at the pending pair's first later chunk, which it can take together with a first
+  // chunk that completes no couple. The carry then comes from that first chunk's last byte, or from the chunk 2
+  // dropped in the block stage.
+  logic        carry_held;
+  logic [15:0] rest_window;
+  logic        rest_carry_in;
+  logic [7:0]  rest_carry_byte;
+
+  assign carry_held = !rest_idle || pend_skip;
+  assign rest_window = rest_idle ? pend_next : rest_keep[15:0];
+  assign rest_carry_in = carry_held ? carry_valid : pend_keep[15];
+  assign rest_carry_byte = carry_held ? carry_byte : values_data[63:56];
+  assign rest_bytes = {chunk_high, chunk_low, rest_carry_byte};
 
   tile_sparse_compress #(
     .N(17),
     .W(8)
   ) u_rest (
-    .keep      ({rest_keep[15:0], carry_valid}),
+    .keep      ({rest_window, rest_carry_in}),
     .data_in   (rest_bytes),
     .data_out  (rest_packed),
     .valid_out (rest_unused),
@@ -148,7 +169,15 @@ module tile_gather
   assign rest_fire = rest_busy && rest_fit && (wide_mode ? round_valid : (values_valid && (hold_valid || lone)));
   assign first_fire = values_valid && first_ready;
   assign hold_load = values_valid && hold_ready;
-  assign round_take = wide_mode && rest_fire;
+
+  // WIDE-MODE EARLY CHUNKS
+  // A first chunk that completes no couple writes nothing, so the pair's next later chunk can be filtered in the
+  // same cycle. Chunk 2 can already be dropped in the block stage when it completes no couple.
+  assign pend_quiet = pend_keep[14:0] == 15'd0;
+  assign start_fire = first_fire && wide_mode && rest_idle && pend_quiet && pend_chunks != 3'd0 && round_valid && rest_fit;
+  assign early_drop = wide_mode && count_push && !pend_valid && rest_idle && round_valid && early_quiet;
+  assign rest_any = rest_fire || start_fire;
+  assign round_take = early_drop || (wide_mode && rest_any);
   assign pend_take = first_fire;
   assign values_error = values_valid && to_none;
 
@@ -171,17 +200,21 @@ module tile_gather
   always_ff @(posedge clk) begin
     if (!rst_n || sparse_clear) begin
       carry_valid <= 1'b0;
-    end else if (first_fire) begin
+    end else if (early_drop) begin
+      carry_valid <= early_carry;
+    end else if (first_fire && !start_fire && !pend_skip) begin
       carry_valid <= first_kept[0];
-    end else if (rest_fire) begin
+    end else if (rest_any) begin
       carry_valid <= rest_kept[0];
     end
   end
 
   always_ff @(posedge clk) begin
-    if (first_fire) begin
+    if (early_drop) begin
+      carry_byte <= round_data[127:120];
+    end else if (first_fire && !start_fire && !pend_skip) begin
       carry_byte <= first_carry;
-    end else if (rest_fire) begin
+    end else if (rest_any) begin
       carry_byte <= rest_carry;
     end
   end
@@ -190,16 +223,26 @@ module tile_gather
     if (!rst_n || sparse_clear) begin
       rest_left <= 3'd0;
     end else if (first_fire) begin
-      rest_left <= pend_chunks;
+      rest_left <= pend_chunks - 3'(start_fire);
     end else if (rest_fire) begin
       rest_left <= rest_left - 3'd1;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n || sparse_clear) begin
+      rest_idle <= 1'b1;
+    end else if (first_fire) begin
+      rest_idle <= pend_chunks == 3'(start_fire);
+    end else if (rest_fire) begin
+      rest_idle <= rest_last;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (first_fire) begin
       rest_single <= pend_single;
-      rest_keep <= pend_rest;
+      rest_keep <= start_fire ? {16'd0, pend_rest[111:16]} : pend_rest;
     end else if (rest_fire) begin
       rest_keep <= {16'd0, rest_keep[111:16]};
     end
@@ -207,17 +250,26 @@ module tile_gather
 
   // Couples of the next later chunk, counted one cycle ahead from its keep bits
   // and the A byte carried into it.
-  logic [3:0] next_from_pend;
-  logic [3:0] next_from_rest;
-
-  assign next_from_pend = 4'((count16(pend_next) + 5'(^pend_keep)) >> 1);
-  assign next_from_rest = 4'((count16(rest_keep[31:16]) + 5'(rest_kept[0])) >> 1);
+  // The carry out of the rest lane is the parity of its keep bits, and both
+  // it and the count of the chunk after are formed ahead of the idle select
+  // to keep the compress network off this path.
+  logic [3:0]  next_from_pend;
+  logic [3:0]  next_from_rest;
+  logic [3:0]  start_couples;
+  logic [4:0]  after_count;
+  logic        rest_odd;
+
+  assign after_count = rest_idle ? count16(pend_rest[31:16]) : count16(rest_keep[31:16]);
+  assign rest_odd = rest_idle ? (^pend_next ^ rest_carry_in) : (^rest_keep[15:0] ^ carry_valid);
+  assign next_from_pend = 4'((count16(pend_next) + 5'(pend_skip ? carry_valid : ^pend_keep)) >> 1);
+  assign next_from_rest = 4'((after_count + 5'(rest_odd)) >> 1);
+  assign start_couples = 4'((count16(pend_next) + 5'(rest_carry_in)) >> 1);
 
   always_ff @(posedge clk) begin
     if (!rst_n || sparse_clear) begin
       rest_couples <= 4'd0;
     end else if (first_fire) begin
-      rest_couples <= next_from_pend;
+      rest_couples <= start_fire ? next_from_rest : next_from_pend;
     end else if (rest_fire) begin
       rest_couples <= next_from_rest;
     end
@@ -251,7 +303,7 @@ module tile_gather
     end
   end
 
-  assign rest_written = rest_fire ? rest_couples : 4'd0;
+  assign rest_written = start_fire ? start_couples : (rest_fire ? rest_couples : 4'd0);
   assign first_written = first_fire ? first_couples : 4'd0;
   assign written = 5'(rest_written) + 5'(first_written);
 
@@ -263,9 +315,9 @@ module tile_gather
       logic [1:0] first_row;
       rest_row = 2'((5'(e) - write_pointer) >> 3);
       first_row = 2'((5'(e) - first_base) >> 3);
-      if (first_fire && first_row == 2'd0) begin
+      if (first_fire && !start_fire && first_row == 2'd0) begin
         couple[e] <= first_bank[e % 8];
-      end else if (rest_fire && rest_row == 2'd0) begin
+      end else if (rest_any && rest_row == 2'd0) begin
         couple[e] <= rest_bank[e % 8];
       end
     end
@@ -296,29 +348,37 @@ module tile_gather
   // couples are in, later issues wait for four or the pair's rest, and the retiring issue waits for nothing
   // else. Job end waits instead for the chunks of retired pairs (tail_open).
   logic [5:0]        base;
-  logic [5:0]        stored_choice [0:3];
-  logic              ready_choice [0:3];
-  logic [2:0]        grab_choice [0:3];
-  logic              last_choice [0:3];
+  logic [5:0]        stored_choice [0:4];
+  logic              ready_choice [0:4];
+  logic [2:0]        grab_choice [0:4];
+  logic              last_choice [0:4];
+  logic [2:0]        pick;
   logic              first_whole;
   logic signed [3:0] filled_next;
   logic [2:0]        need_next;
 
   assign base = stored - (take ? 6'(grab) : 6'd0);
   assign first_whole = pend_chunks == 3'd0;
-  assign filled_next = filled - 4'(retire) + 4'(rest_fire && rest_last) + 4'(first_fire && first_whole);
+  assign filled_next = filled - 4'(retire) + 4'(rest_fire && rest_last) + 4'(first_fire && first_whole) +
+                       4'(start_fire && pend_chunks == 3'd1);
   assign need_next = (used_next == 7'd0 && remaining_next != 7'd0) ? 3'd1 : grab_next;
 
+  // Choice 4 is a first chunk taken together with the pair's next later chunk.
   always_comb begin
-    for (int c = 0; c < 4; c++) begin
-      stored_choice[c] = base + ((c & 1) != 0 ? 6'(rest_couples) : 6'd0) + ((c & 2) != 0 ? 6'(first_couples) : 6'd0);
+    for (int c = 0; c < 5; c++) begin
+      if (c == 4) begin
+        stored_choice[c] = base + 6'(start_couples);
+      end else begin
+        stored_choice[c] = base + ((c & 1) != 0 ? 6'(rest_couples) : 6'd0) + ((c & 2) != 0 ? 6'(first_couples) : 6'd0);
+      end
       ready_choice[c] = stored_choice[c] >= 6'(need_next);
       grab_choice[c] = (stored_choice[c] < 6'(grab_next)) ? stored_choice[c][2:0] : grab_next;
       last_choice[c] = (remaining_next <= 7'd4) && (stored_choice[c] >= 6'(remaining_next));
     end
   end
 
-  assign stored_next = stored_choice[{first_fire, rest_fire}];
+  assign pick = start_fire ? 3'd4 : {1'b0, first_fire, rest_fire};
+  assign stored_next = stored_choice[pick];
 
   assign count_room = queue_count != 3'd4;
 
@@ -358,9 +418,9 @@ module tile_gather
       queue_count <= queue_count_next;
       used <= used_next;
       filled <= filled_next;
-      ready_q <= (queue_count_next != 3'd0) && ready_choice[{first_fire, rest_fire}];
-      last_q <= last_choice[{first_fire, rest_fire}];
-      grab_q <= grab_choice[{first_fire, rest_fire}];
+      ready_q <= (queue_count_next != 3'd0) && ready_choice[pick];
+      last_q <= last_choice[pick];
+      grab_q <= grab_choice[pick];
     end
   end
 
diff --git a/rtl/tile/tile_sparse.sv b/rtl/tile/tile_sparse.sv
index 0fbda67..542f86d 100644
--- a/rtl/tile/tile_sparse.sv
+++ b/rtl/tile/tile_sparse.sv
@@ -41,8 +41,12 @@ module tile_sparse
   logic [2:0]   pend_chunks;
   logic         pend_single;
   logic [111:0] pend_rest;
-  logic [15:0]  pend_next;             // keep bits of the second chunk
+  logic [15:0]  pend_next;             // keep bits of the first later chunk still to take
+  logic         pend_skip;             // chunk 2 dropped in the block stage
   logic         pend_take;
+  logic         early_quiet;
+  logic         early_carry;
+  logic         early_drop;
 
   logic         count_room;
   logic [6:0]   count_matches;
@@ -151,6 +155,7 @@ module tile_sparse
   logic [3:0]  last_eighth;           // beat of the last stream byte
   logic [15:0] first_chunk;
   logic [15:0] second_chunk;
+  logic [15:0] third_chunk;
   logic [63:0] low_half;
   logic [63:0] high_half;
 
@@ -166,6 +171,12 @@ module tile_sparse
     return (amount >= 7'd32) ? 16'd0 : moved;
   endfunction
 
+  function automatic logic [15:0] third(input logic [31:0] bits, input logic [6:0] amount);
+    logic [63:0] moved;
+    moved = {32'd0, bits} << amount[5:0];
+    return (amount >= 7'd48) ? 16'd0 : moved[47:32];
+  endfunction
+
   assign offset[1] = {1'b0, block_bytes[0]};
   assign offset[2] = offset[1] + 7'(block_bytes[1]);
   assign offset[3] = offset[2] + 7'(block_bytes[2]);
@@ -177,14 +188,23 @@ module tile_sparse
   // filtered in the next cycle, before the full merge below.
   assign first_chunk = block_keep[0][15:0] | window(block_keep[1][15:0], offset[1]) | window(block_keep[2][15:0], offset[2]) | window(block_keep[3][15:0], offset[3]);
   assign second_chunk = block_keep[0][31:16] | upper(block_keep[1], offset[1]) | upper(block_keep[2], offset[2]) | upper(block_keep[3], offset[3]);
+  assign third_chunk = third(block_keep[1], offset[1]) | third(block_keep[2], offset[2]) | third(block_keep[3], offset[3]);
+
+  // In wide mode a chunk 2 that completes no couple is dropped here when its round already waits and no earlier
+  // pair has chunks to come, so that a first match in chunk 3 is filtered with the first chunk. Its last byte may
+  // be the A byte of that match and is then carried.
+  assign early_quiet = (total_bytes > 8'd16) && (second_chunk[14:0] == 15'd0);
+  assign early_carry = second_chunk[15];
   assign low_half = {32'd0, block_keep[0]} | ({32'd0, block_keep[1]} << block_bytes[0]);
   assign high_half = {32'd0, block_keep[2]} | ({32'd0, block_keep[3]} << block_bytes[2]);
 
   always_ff @(posedge clk) begin
     if (!rst_n || sparse_clear) begin
       pend_valid <= 1'b0;
+      pend_skip <= 1'b0;
     end else if (block_advance) begin
       pend_valid <= 1'b1;
+      pend_skip <= early_drop;
     end else if (pend_take) begin
       pend_valid <= 1'b0;
     end
@@ -196,8 +216,8 @@ module tile_sparse
       pend_high <= high_half;
       pend_split <= offset[2];
       pend_keep <= first_chunk;
-      pend_next <= second_chunk;
-      pend_chunks <= (total_bytes > 8'd16) ? last_eighth[3:1] : 3'd0;
+      pend_next <= early_drop ? third_chunk : second_chunk;
+      pend_chunks <= ((total_bytes > 8'd16) ? last_eighth[3:1] : 3'd0) - 3'(early_drop);
       pend_single <= (total_bytes > 8'd16) && !last_eighth[0];
     end
   end
@@ -206,7 +226,7 @@ module tile_sparse
   logic [127:0] merged;
 
   assign merged = {64'd0, pend_low} | ({64'd0, pend_high} << pend_split);
-  assign pend_rest = 112'(merged >> 16);
+  assign pend_rest = pend_skip ? 112'(merged >> 32) : 112'(merged >> 16);
 
   // GATHER
   tile_gather u_gather (
@@ -227,10 +247,14 @@ module tile_sparse
     .pend_next     (pend_next),
     .pend_chunks   (pend_chunks),
     .pend_single   (pend_single),
+    .pend_skip     (pend_skip),
     .pend_take     (pend_take),
     .count_push    (block_advance),
     .count_matches (count_matches),
     .count_room    (count_room),
+    .early_quiet   (early_quiet),
+    .early_carry   (early_carry),
+    .early_drop    (early_drop),
     .match_ready   (match_ready),
     .match_last    (match_last),
     .match_take    (match_take),
diff --git a/tb/cgra_tile_tb.sv b/tb/cgra_tile_tb.sv
index 90be6aa..e993802 100644
--- a/tb/cgra_tile_tb.sv
+++ b/tb/cgra_tile_tb.sv
@@ -1716,6 +1716,21 @@ module cgra_tile_tb;
     layout_maps(kinds, a_map, b_map);
   endfunction
 
+  // One to four matches, all inside chunk 2 or 3, behind single-operand positions that fill the chunks before it
+  function automatic void quiet_lead_maps(int chunk, output logic [63:0] a_map, output logic [63:0] b_map); /* verilator no_inline_task */
+    int kinds [$];
+    int used_matches;
+    int lead;
+    int tail;
+    used_matches = $urandom_range(1, 4);
+    lead = 16 * (chunk - 1) + $urandom_range(16 - 2 * used_matches);
+    tail = $urandom_range(64 - lead - used_matches);
+    for (int k = 0; k < lead; k++) kinds.push_back(int'($urandom_range(1)));
+    for (int k = 0; k < used_matches; k++) kinds.push_back(KIND_MATCH);
+    for (int k = 0; k < tail; k++) kinds.push_back(int'($urandom_range(1)));
+    layout_maps(kinds, a_map, b_map);
+  endfunction
+
   function automatic latency_pair new_latency_pair(bit wide, int style, logic [63:0] a_map, logic [63:0] b_map); /* verilator no_inline_task */
     latency_pair pair;
     int offset;
@@ -1774,9 +1789,11 @@ module cgra_tile_tb;
 
   // Every issue of a pair on an otherwise idle tile, from the issue rule. The pair enters the count queue in cycle 1.
   // The filter takes the first chunk from cycle 2, each later chunk from the cycle after the one before it, each once
-  // it is whole and the buffer holds at most 24 couples. ready, grab and last are formed at the end of each cycle
-  // for the next: a pair's first issue needs one couple, a later issue four or the rest, an issue takes up to four of
-  // the couples there, and the issue that can take the pair's rest retires it. The lanes wait in R for every issue.
+  // it is whole and the buffer holds at most 24 couples. In wide mode chunk 2 is dropped in cycle 1 when it completes
+  // no couple and its round is in, and a first chunk that completes no couple is taken together with the next chunk
+  // left when that chunk's round is in. ready, grab and last are formed at the end of each cycle for the next:
+  // a pair's first issue needs one couple, a later issue four or the rest, an issue takes up to four of the couples
+  // there, and the issue that can take the pair's rest retires it. The lanes wait in R for every issue.
   function automatic bit predict_issues(latency_pair pair); /* verilator no_inline_task */
     int stored;
     int used;
@@ -1788,9 +1805,12 @@ module cgra_tile_tb;
     bit ready;
     bit last;
     bit retired;
+    bit dropped;
+    longint previous_take;
     pair.chunk_take = {};
     pair.issue_take = {};
     pair.issue_size = {};
+    foreach (pair.couples[c]) pair.chunk_take.push_back(0);
     stored = 0;
     used = 0;
     chunk = 0;
@@ -1798,16 +1818,25 @@ module cgra_tile_tb;
     ready = 0;
     last = 0;
     retired = 0;
+    previous_take = 0;
+    dropped = pair.wide && pair.couples.size() > 1 && pair.couples[1] == 0 && pair.arrive[1] <= pair.b_cycle + 2;
+    if (dropped) pair.chunk_take[1] = pair.b_cycle + 2;
     for (longint t = pair.b_cycle + 2; !retired || chunk < pair.couples.size(); t++) begin
       if (t > pair.b_cycle + 400) return 0;
 
       // filter
       written = 0;
       if (chunk < pair.couples.size() && stored <= 24 && t >= pair.arrive[chunk] &&
-          t >= (chunk == 0 ? pair.b_cycle + 3 : pair.chunk_take[chunk - 1] + 1)) begin
-        pair.chunk_take.push_back(t);
+          t >= (chunk == 0 ? pair.b_cycle + 3 : previous_take + 1)) begin
+        pair.chunk_take[chunk] = t;
         written = pair.couples[chunk];
-        chunk++;
+        chunk += chunk == 0 && dropped ? 2 : 1;
+        if (previous_take == 0 && pair.wide && pair.couples[0] == 0 && chunk < pair.couples.size() && t >= pair.arrive[chunk]) begin
+          pair.chunk_take[chunk] = t;
+          written += pair.couples[chunk];
+          chunk++;
+        end
+        previous_take = t;
       end
 
       // lanes
@@ -1884,6 +1913,9 @@ module cgra_tile_tb;
     longint worst_count;
     int figure_pairs;
     int measured_pairs;
+    bit waiting;
+    int waiting_pairs;
+    int waiting_measured;
     int config_beats;
     string key;
     string keys [$];
@@ -1903,6 +1935,8 @@ module cgra_tile_tb;
     worst_count = 0;
     figure_pairs = 0;
     measured_pairs = 0;
+    waiting_pairs = 0;
+    waiting_measured = 0;
     schedule = {};
     instr = '0;
     instr.mac_op = MAC_SPARSE;
@@ -1916,18 +1950,21 @@ module cgra_tile_tb;
       for (int d = 0; d < 4; d++) link_rate[d] = 100;
       out_rate[NORTH] = 100;
 
-      // Every shape right behind the bitmaps, a full pair (L = 128) first, then late values.
+      // Every shape right behind the bitmaps, a full pair (L = 128) first, then late values, then pairs with one to
+      // four matches inside chunk 2 or 3 right behind the bitmaps.
       pairs = {};
-      for (int k = 0; k < 110; k++) begin
+      for (int k = 0; k < 126; k++) begin
         if (k == 0) begin
           a_map = '1;
           b_map = '1;
-        end else begin
+        end else if (k < 110) begin
           shape = k < 78 ? k % SHAPES : int'($urandom_range(SHAPE_LATER));
           shape_maps(shape, a_map, b_map);
+        end else begin
+          quiet_lead_maps(2 + k % 2, a_map, b_map);
         end
-        pair = new_latency_pair(1'(wide), k < 78 ? LATENCY_BEHIND : (wide == 1 && k % 3 == 0 ? LATENCY_ROUNDS_FIRST : LATENCY_SPREAD),
-                                a_map, b_map);
+        pair = new_latency_pair(1'(wide), k < 78 || k >= 110 ? LATENCY_BEHIND :
+                                (wide == 1 && k % 3 == 0 ? LATENCY_ROUNDS_FIRST : LATENCY_SPREAD), a_map, b_map);
         pairs.push_back(pair);
       end
       stage_program(schedule, pairs.size(), 1'(wide));
@@ -2035,7 +2072,13 @@ module cgra_tile_tb;
           if (first_count > first_high[key]) first_high[key] = first_count;
           if (rise - pair.b_cycle < port_low[key]) port_low[key] = rise - pair.b_cycle;
           if (rise - pair.b_cycle > port_high[key]) port_high[key] = rise - pair.b_cycle;
-          if (pair.first_chunk == 1) begin
+          // In wide mode a first match in chunk 2 or 3 whose round is in by cycle 2 is held to the same bound.
+          waiting = pair.wide && (pair.first_chunk == 2 || pair.first_chunk == 3) && pair.arrive[pair.first_chunk - 1] <= pair.b_cycle + 3;
+          if (waiting) begin
+            waiting_pairs++;
+            if (pair.issue_size.size() == 1) waiting_measured++;
+          end
+          if (pair.first_chunk == 1 || waiting) begin
             if (first_count > worst_count) worst_count = first_count;
             figure_pairs++;
             if (pair.issue_size.size() == 1) measured_pairs++;
@@ -2075,6 +2118,7 @@ module cgra_tile_tb;
         repeat ($urandom_range(0, 6)) @(posedge clk);
       end
       wait_done(2000);
+      if (wide == 1 && waiting_measured == 0) fail("no wide pair with its first match in chunk 2 or 3 and its round waiting was measured at the port");
     end
 
     keys.sort();
@@ -2092,8 +2136,8 @@ module cgra_tile_tb;
       key = late_keys[i];
       $display("  %s: %0d to %0d cycles (%0d pairs)", key, late_low[key], late_high[key], late_pairs[key]);
     end
-    $display("sparse latency figure: first operands by cycle %0d over %0d pairs with the first match in chunk 1, measured at the port on the %0d with one issue, from the rule on the others",
-             worst_count, figure_pairs, measured_pairs);
+    $display("sparse latency figure: first operands by cycle %0d over %0d pairs with the first match in chunk 1, or in wide mode in chunk 2 or 3 with its round in by cycle 2 (%0d pairs, %0d of them with one issue), measured at the port on the %0d with one issue, from the rule on the others",
+             worst_count, figure_pairs, waiting_pairs, waiting_measured, measured_pairs);
     $display("FIGURE sparse_latency_cycles %0d", worst_count);
   endtask
 
