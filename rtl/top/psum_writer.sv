// Partial-sum writer with a line queue per column on the bottom row's south links.
module psum_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // JOB CONTROL
  input  logic         start,
  input  logic [63:0]  psum_base,
  input  logic         flush,
  output logic         drained,

  // SOUTH LINKS OF THE BOTTOM ROW
  input  logic [3:0]   word_valid,
  input  logic [127:0] word_data,
  output logic [3:0]   word_ready,

  // WRITE PINS
  output logic         sp_wr_valid,
  input  logic         sp_wr_ready,
  output logic [15:0]  sp_wr_addr,
  output logic [127:0] sp_wr_data
);

  // COLUMN QUEUES
  logic [3:0]   line_valid;
  logic [3:0]   line_take;
  logic [3:0]   column_empty;
  logic [127:0] line_data [4];
  logic [15:0]  line_address [4];

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [255:0] words;
    logic [2:0]  count [2];
    logic [2:0]  count_next [2];
    logic [2:0]  write_pointer;
    logic [2:0]  write_pointer_next;
    logic        read_slot;
    logic        ready_q;
    logic        accept;
    logic        take;
    logic        write_slot;
    logic        partial;
    logic [15:0] address;

    assign accept     = word_valid[column] & ready_q;
    assign take       = line_take[column];
    assign write_slot = write_pointer[2];
    assign partial    = (count[read_slot] != 3'd4);

    // Two slots of four words. A slot is one line, so a line never wraps.
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      logic        word_load;
      logic        word_clk;
      logic [31:0] word_q;

      // The gate also opens during reset, like every gate of the design.
      assign word_load = (accept & (write_pointer == 3'(entry))) | !rst_n;

      cgra_clock_gate u_gate (
        .clk    (clk),
        .enable (word_load),
        .scan_en(scan_en),
        .gclk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= word_data[32*column +: 32];
      end

      assign words[32*entry +: 32] = word_q;
    end

    always_comb begin
      count_next[0]      = count[0];
      count_next[1]      = count[1];
      write_pointer_next = write_pointer;
      if (accept) begin
        count_next[write_slot] = count[write_slot] + 3'd1;
        write_pointer_next     = write_pointer + 3'd1;
      end
      if (take) begin
        count_next[read_slot] = 3'd0;
      end
      if (take & partial) begin
        write_pointer_next = {!read_slot, 2'b00};
      end
    end

    // A partial line leaves only once the link has been closed, so no word can join it on the way out.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[0]      <= '0;
        count[1]      <= '0;
        write_pointer <= '0;
        read_slot     <= 1'b0;
        ready_q       <= 1'b0;
      end else begin
        count[0]      <= count_next[0];
        count[1]      <= count_next[1];
        write_pointer <= write_pointer_next;
        if (take) begin
          read_slot <= !read_slot;
        end
        ready_q <= !flush & (count_next[write_pointer_next[2]] != 3'd4);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        address <= '0;
      end else if (start) begin
        address <= psum_base[16*column +: 16];
      end else if (take) begin
        address <= address + 16'd1;
      end
    end

    // Unused words of a partial line are written as zero.
    for (genvar word = 0; word < 4; word++) begin : g_word
      assign line_data[column][32*word +: 32] = (count[read_slot] > word) ? words[32*{read_slot, 2'(word)} +: 32] : 32'd0;
    end

    assign line_valid[column]   = (count[read_slot] == 3'd4) | (flush & !ready_q & (count[read_slot] != 3'd0));
    assign column_empty[column] = (count[0] == 3'd0) & (count[1] == 3'd0);
    assign line_address[column] = address;
    assign word_ready[column]   = ready_q;
  end

  // ROUND-ROBIN SELECT
  logic [1:0] next_column;
  logic [1:0] chosen;
  logic       found;
  logic       emit;
  logic       skid_valid;

  always_comb begin
    chosen = next_column;
    found  = 1'b0;
    for (int offset = 0; offset < 4; offset++) begin
      if (!found & line_valid[next_column + 2'(offset)]) begin
        chosen = next_column + 2'(offset);
        found  = 1'b1;
      end
    end
  end

  assign emit      = found & !skid_valid;
  assign line_take = emit ? (4'b0001 << chosen) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_column <= '0;
    end else if (emit) begin
      next_column <= chosen + 2'd1;
    end
  end

  // OUTPUT AND SKID REGISTERS
  logic         out_valid;
  logic [143:0] out_line;
  logic [143:0] skid_line;
  logic [143:0] new_line;
  logic         out_free;

  assign new_line = {line_address[chosen], line_data[chosen]};
  assign out_free = !out_valid | sp_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid  <= skid_valid | emit;
        skid_valid <= 1'b0;
      end else if (emit) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_line <= skid_valid ? skid_line : new_line;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      skid_line <= new_line;
    end
  end

  assign sp_wr_valid = out_valid;
  assign sp_wr_addr  = out_line[143:128];
  assign sp_wr_data  = out_line[127:0];
  assign drained     = (&column_empty) & !out_valid & !skid_valid;

endmodule
