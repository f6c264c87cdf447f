// Context store, slot and iteration counters, instruction pipeline control, issue and stall.
module tile_context #(
  parameter int RF_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        dp_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONFIGURATION
  input  logic        ctx_write,
  input  logic [4:0]  ctx_addr,
  input  logic [31:0] ctx_value,
  input  logic [3:0]  ii,
  input  logic [15:0] iterations,

  // JOB CONTROL
  input  logic        start,
  input  logic        stop,
  input  logic        abort,
  output logic        issuing,
  output logic        pipe_busy,
  output logic        stall,

  // INPUTS AND OUTPUTS
  input  logic [4:0]  in_valid,       // column operand, north, east, south, west
  output logic [4:0]  in_take,
  input  logic [3:0]  out_full,       // north, east, south, west
  output logic [3:0]  out_load,

  // SPARSE OPERANDS
  input  logic        match_ready,
  input  logic        match_last,
  output logic        match_take,

  // R STAGE
  output logic [3:0]  r_alu_a,
  output logic [3:0]  r_alu_b,
  output logic [1:0]  r_alu_bsel,
  output logic [7:0]  r_imm,
  output logic [3:0]  r_mac_w,
  output logic [2:0]  r_in_src,
  output logic [7:0]  r_out_sel,
  output logic        r_bypass_a,
  output logic        r_bypass_b,
  output logic        r_capture,

  // X STAGE
  output logic [3:0]  x_alu_op,
  output logic        x_sparse,
  output logic        x_clear,
  output logic [3:0]  x_mac_acc,
  output logic        x_forward_alu,
  output logic        x_forward_acc,
  output logic        x_forward_deferred,

  // A STAGE
  output logic        a_mac,
  output logic        a_defer,
  output logic [7:0]  a_out_sel,
  output logic        write0_enable,
  output logic [3:0]  write0_addr,
  output logic        write1_enable,
  output logic [3:0]  write1_addr,
  output logic        write1_deferred
);

  // CONTEXT STORE
  // Bits 63 to 54 are reserved, so they are not stored.
  logic [53:0] slot_inst [16];

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic        hit;
    logic        slot_clk;
    logic [31:0] low;
    logic [21:0] high;

    assign hit = ctx_write & (ctx_addr[4:1] == 4'(s));

    cgra_clock_gate u_gate (
      .clk     (clk),
      .enable  (hit | !rst_n),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        low  <= '0;
        high <= '0;
      end else if (ctx_addr[0]) begin
        high <= ctx_value[21:0];
      end else begin
        low  <= ctx_value;
      end
    end

    assign slot_inst[s] = {high, low};
  end

  // SLOT AND ITERATION COUNTERS
  logic [3:0]  slot_q;
  logic [15:0] iter_q;
  logic        issuing_q;
  logic        hold;
  logic        r_wait;
  logic        r_leave;
  logic        advance;
  logic        slot_wrap;
  logic        last_iter;
  logic        first_iter;

  assign slot_wrap  = (slot_q == ii);
  assign last_iter  = (iter_q == iterations - 16'd1);
  assign first_iter = (iter_q == 16'd0);
  assign advance    = issuing_q & !stall & !r_wait & !hold & !stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q    <= '0;
      iter_q    <= '0;
      issuing_q <= 1'b0;
    end else if (start) begin
      slot_q    <= '0;
      iter_q    <= '0;
      issuing_q <= (iterations != 16'd0);
    end else if (stop) begin
      issuing_q <= 1'b0;
    end else if (advance) begin
      if (slot_wrap) begin
        slot_q <= '0;
        iter_q <= iter_q + 16'd1;
        if (last_iter) begin
          issuing_q <= 1'b0;
        end
      end else begin
        slot_q <= slot_q + 4'd1;
      end
    end
  end

  assign issuing = issuing_q;

  // I STAGE DECODE
  logic [53:0] inst;
  logic [3:0]  i_alu_op;
  logic        i_alu_active;
  logic        i_alu_write;
  logic        i_dense;
  logic        i_sparse;
  logic        i_mac_write;
  logic        i_clear;
  logic [2:0]  i_in_src;
  logic [4:0]  i_take;
  logic [7:0]  i_out_sel;
  logic [3:0]  i_out_en;
  logic        i_in_used;
  logic [4:0]  i_needs;

  assign inst = slot_inst[slot_q];

  assign i_alu_op     = inst[3:0];
  assign i_alu_active = (i_alu_op != 4'd0) & (i_alu_op <= 4'd11);
  assign i_alu_write  = i_alu_active & (32'(inst[7:4]) < RF_ENTRIES);
  assign i_dense      = (inst[27:26] == 2'd1);
  assign i_sparse     = (inst[27:26] == 2'd2);
  assign i_mac_write  = (i_dense | i_sparse) & (32'(inst[32:29]) < RF_ENTRIES);
  assign i_clear      = inst[28] & first_iter;
  assign i_in_src     = inst[39:37];
  assign i_take       = inst[44:40];
  assign i_out_sel    = (inst[53] & !last_iter) ? 8'd0 : inst[52:45];
  assign i_in_used    = i_dense | (i_alu_active & (inst[17:16] == 2'd2));

  for (genvar d = 0; d < 4; d++) begin : g_out_en
    assign i_out_en[d] = (i_out_sel[2*d +: 2] != 2'd0);
  end

  // Output d passes input d ^ 2 (north output takes the south input).
  assign i_needs[0] = (i_in_used & (i_in_src[2:1] == 2'd0)) | i_take[0];
  for (genvar d = 0; d < 4; d++) begin : g_needs
    assign i_needs[d+1] = (i_in_used & (i_in_src == 3'(d + 2))) | i_take[d+1] | (i_out_sel[2*(d^2) +: 2] == 2'd2);
  end

  // R STAGE
  logic       r_valid;
  logic [3:0] r_alu_op;
  logic       r_alu_write;
  logic [3:0] r_alu_dst;
  logic       r_dense;
  logic       r_sparse;
  logic       r_mac_write;
  logic       r_clear;
  logic [3:0] r_mac_acc;
  logic [4:0] r_take;
  logic [4:0] r_needs;
  logic [3:0] r_out_en;
  logic       r_first;

  always_ff @(posedge dp_clk) begin
    if (!rst_n) begin
      r_first     <= 1'b0;
      r_valid     <= 1'b0;
      r_alu_op    <= '0;
      r_alu_write <= 1'b0;
      r_alu_dst   <= '0;
      r_alu_a     <= '0;
      r_alu_b     <= '0;
      r_alu_bsel  <= '0;
      r_imm       <= '0;
      r_dense     <= 1'b0;
      r_sparse    <= 1'b0;
      r_mac_write <= 1'b0;
      r_clear     <= 1'b0;
      r_mac_acc   <= '0;
      r_mac_w     <= '0;
      r_in_src    <= '0;
      r_take      <= '0;
      r_needs     <= '0;
      r_out_sel   <= '0;
      r_out_en    <= '0;
    end else if (hold) begin
      r_first     <= 1'b1;
      r_clear     <= 1'b0;
    end else if (r_wait) begin
      r_first     <= 1'b0;
    end else begin
      r_first     <= 1'b1;
      r_valid     <= issuing_q & !stop;
      r_alu_op    <= i_alu_op;
      r_alu_write <= i_alu_write;
      r_alu_dst   <= inst[7:4];
      r_alu_a     <= inst[11:8];
      r_alu_b     <= inst[15:12];
      r_alu_bsel  <= inst[17:16];
      r_imm       <= inst[25:18];
      r_dense     <= i_dense;
      r_sparse    <= i_sparse;
      r_mac_write <= i_mac_write;
      r_clear     <= i_clear;
      r_mac_acc   <= inst[32:29];
      r_mac_w     <= inst[36:33];
      r_in_src    <= i_in_src;
      r_take      <= i_take;
      r_needs     <= i_needs;
      r_out_sel   <= i_out_sel;
      r_out_en    <= i_out_en;
    end
  end

  // X STAGE
  logic       x_valid;
  logic       x_alu_write;
  logic [3:0] x_alu_dst;
  logic       x_mac;
  logic       x_mac_write;
  logic [7:0] x_out_sel;
  logic [3:0] x_out_en;

  always_ff @(posedge dp_clk) begin
    if (!rst_n) begin
      x_valid     <= 1'b0;
      x_alu_op    <= '0;
      x_alu_write <= 1'b0;
      x_alu_dst   <= '0;
      x_sparse    <= 1'b0;
      x_mac       <= 1'b0;
      x_mac_write <= 1'b0;
      x_clear     <= 1'b0;
      x_mac_acc   <= '0;
      x_out_sel   <= '0;
      x_out_en    <= '0;
    end else begin
      x_valid     <= r_leave;
      x_alu_op    <= r_alu_op;
      x_alu_write <= r_leave & r_alu_write & !hold;
      x_alu_dst   <= r_alu_dst;
      x_sparse    <= r_sparse;
      x_mac       <= r_leave & (r_dense | r_sparse);
      x_mac_write <= r_leave & r_mac_write;
      x_clear     <= r_clear;
      x_mac_acc   <= r_mac_acc;
      x_out_sel   <= r_out_sel;
      x_out_en    <= (r_leave & !hold) ? r_out_en : 4'd0;
    end
  end

  // A STAGE
  logic       a_valid;
  logic       a_alu_write;
  logic [3:0] a_alu_dst;
  logic       a_mac_write;
  logic [3:0] a_mac_acc;
  logic [3:0] a_out_en;

  always_ff @(posedge dp_clk) begin
    if (!rst_n) begin
      a_valid     <= 1'b0;
      a_alu_write <= 1'b0;
      a_alu_dst   <= '0;
      a_mac       <= 1'b0;
      a_mac_write <= 1'b0;
      a_mac_acc   <= '0;
      a_out_sel   <= '0;
      a_out_en    <= '0;
    end else begin
      a_valid     <= x_valid;
      a_alu_write <= x_alu_write;
      a_alu_dst   <= x_alu_dst;
      a_mac       <= x_mac;
      a_mac_write <= x_mac_write;
      a_mac_acc   <= x_mac_acc;
      a_out_sel   <= x_out_sel;
      a_out_en    <= x_out_en;
    end
  end

  // DEFERRED ACCUMULATE
  // An issue that reaches A while the next one still waits in R would show its accumulate to ports 0 to 2 of the
  // issue after that one slot early. Its write is held until that issue has read, and port 3 sees it meanwhile.
  logic       deferred_valid;
  logic [3:0] deferred_addr;
  logic       defer_slot;
  logic       commit;

  assign defer_slot = r_valid & !x_valid;
  assign a_defer    = a_valid & a_mac_write & defer_slot;
  assign commit     = deferred_valid & !defer_slot;

  always_ff @(posedge dp_clk) begin
    if (!rst_n) begin
      deferred_valid <= 1'b0;
      deferred_addr  <= '0;
    end else if (a_defer) begin
      deferred_valid <= 1'b1;
      deferred_addr  <= a_mac_acc;
    end else if (commit) begin
      deferred_valid <= 1'b0;
    end
  end

  assign pipe_busy = r_valid | x_valid | a_valid | deferred_valid;

  // WAIT AND STALL
  // An issue that waits in R holds I and R while the older issues drain behind bubbles. An output without room
  // stalls the whole datapath through its clock gate. Both come from own flops or the sparse unit's flops.
  logic inputs_missing;
  logic outputs_full;
  logic r_blocked;
  logic r_squash;

  assign inputs_missing = |(r_needs & ~in_valid);
  assign outputs_full   = |(a_out_en & out_full);

  assign r_blocked = r_valid & ((inputs_missing & (!r_sparse | match_last)) | (r_sparse & !match_ready));
  assign r_wait    = r_blocked & !abort;
  assign stall     = !abort & a_valid & outputs_full;

  // After a stop an issue still waiting in R is dropped, because its inputs may never come.
  assign r_squash = r_blocked & abort;
  assign r_leave  = r_valid & !r_wait & !r_squash;

  // A sparse issue that leaves matches of its pair repeats from R as a copy that only accumulates.
  assign hold = r_valid & r_sparse & match_ready & !match_last & !abort;

  assign match_take = r_leave & r_sparse & match_ready & !stall;

  // ACCUMULATOR FORWARDING
  assign x_forward_alu = x_valid & x_alu_write & (x_alu_dst == x_mac_acc);
  assign x_forward_acc = a_valid & a_mac_write & (a_mac_acc == x_mac_acc);
  assign x_forward_deferred = deferred_valid & (deferred_addr == x_mac_acc);

  // BYPASS AND TAKES
  // Ports 0 to 2 are sampled in the first cycle of an issue in R, so a wait does not change what they see. The
  // issue in X at that time is the previous one, and its ALU result is bypassed into ports 0 and 1.
  assign r_capture  = r_first;
  assign r_bypass_a = x_valid & x_alu_write & (x_alu_dst == r_alu_a);
  assign r_bypass_b = x_valid & x_alu_write & (x_alu_dst == r_alu_b);

  assign in_take  = (r_leave & !hold & !stall) ? (r_take & in_valid) : 5'd0;
  assign out_load = (a_valid & !stall) ? (a_out_en & ~out_full) : 4'd0;

  // REGISTER FILE WRITES
  // The ALU result is written from its register in A and forwarded to the reads of that cycle, which shows the same
  // values as a write at the end of X. Both writes of a cycle then come from one issue, so the accumulate wins.
  assign write0_enable = a_valid & a_alu_write & !stall;
  assign write0_addr   = a_alu_dst;
  assign write1_enable   = ((a_valid & a_mac_write & !defer_slot) | commit) & !stall;
  assign write1_addr     = deferred_valid ? deferred_addr : a_mac_acc;
  assign write1_deferred = deferred_valid;

endmodule
