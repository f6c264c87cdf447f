// Read-data ingress of one stream, from the scratchpad pins to the column distributor and the top registers.
module stream_ingress (
  input  logic        clk,
  input  logic        rst_n,

  // READ DATA PINS
  input  logic        sp_rd_valid,
  input  logic [63:0] sp_rd_data,
  output logic        sp_rd_ready,

  // READ REQUESTS
  input  logic        request_fire,
  output logic [3:0]  outstanding,

  // JOB CONTROL
  input  logic        job_start,
  input  logic        discard,
  input  logic        descriptor_mode,

  // DESCRIPTOR AND TOP CONFIGURATION
  output logic        descriptor_header,
  output logic [15:0] descriptor_beats,
  output logic        config_valid,
  output logic [39:0] config_data,
  output logic        config_last,

  // COLUMN
  output logic        column_valid,
  output logic [2:0]  column_kind,
  output logic [3:0]  column_rows,
  output logic [63:0] column_data,
  input  logic        column_ready,

  // STATUS
  output logic        header_error,
  output logic        stale_error,
  output logic        empty
);

  localparam logic [2:0] KIND_TOP_CONFIG = 3'd5;

  // SKID BUFFER
  logic [1:0]  entry_valid;
  logic [63:0] entry_data [2];
  logic        write_pointer;
  logic        read_pointer;
  logic        ready_q;
  logic        accept;
  logic        push;
  logic        pop;
  logic [1:0]  entry_valid_next;
  logic        expected;

  assign accept = sp_rd_valid & ready_q;
  assign push   = accept & expected;

  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      ready_q <= !(&entry_valid_next);
    end
  end

  // A free entry follows the pins every cycle, so the pin valid never reaches a data enable.
  always_ff @(posedge clk) begin
    if (!entry_valid[0]) begin
      entry_data[0] <= sp_rd_data;
    end
    if (!entry_valid[1]) begin
      entry_data[1] <= sp_rd_data;
    end
  end

  assign sp_rd_ready = ready_q;
  assign empty       = !(|entry_valid);

  // OUTSTANDING READS
  // The count follows the request and data handshakes one cycle late, from flags, so neither pin reaches the
  // adder. The next count is exact for the cycle, so it decides whether a beat is expected.
  logic [3:0] outstanding_q;
  logic [3:0] outstanding_next;
  logic       push_q;

  always_comb begin
    case ({request_fire, push_q})
      2'b10:   outstanding_next = outstanding_q + 4'd1;
      2'b01:   outstanding_next = outstanding_q - 4'd1;
      default: outstanding_next = outstanding_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      push_q        <= 1'b0;
    end else begin
      outstanding_q <= outstanding_next;
      push_q        <= push;
    end
  end

  assign expected    = (outstanding_next != 4'd0);
  assign outstanding = outstanding_next;

  // A beat with no read outstanding is taken off the pins and dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_error <= 1'b0;
    end else begin
      stale_error <= accept & !expected;
    end
  end

  // HEADER DECODE
  logic        head_valid;
  logic [63:0] head;
  logic [2:0]  head_kind;
  logic [3:0]  head_rows;
  logic [15:0] head_beats;
  logic        head_bad;

  assign head_valid = entry_valid[read_pointer];
  assign head       = entry_data[read_pointer];
  assign head_kind  = head[2:0];
  assign head_rows  = head[6:3];
  assign head_beats = head[31:16];

  // Kinds 6 and 7 are never valid. Top configuration belongs to the descriptor, which carries nothing else.
  assign head_bad = (head_kind[2:1] == 2'b11) | ((head_kind == KIND_TOP_CONFIG) != descriptor_mode);

  // PACKET STATE
  logic        in_payload;
  logic        to_config;
  logic        halted;
  logic [2:0]  kind_q;
  logic [3:0]  rows_q;
  logic [15:0] remaining;
  logic        dropping;
  logic        header_pop;
  logic        payload_pop;
  logic        last_payload;

  assign dropping     = discard | halted;
  assign pop          = head_valid & (dropping | !in_payload | to_config | column_ready);
  assign header_pop   = pop & !dropping & !in_payload;
  assign payload_pop  = pop & !dropping & in_payload;
  assign last_payload = (remaining == 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_payload <= 1'b0;
      to_config  <= 1'b0;
      halted     <= 1'b0;
      kind_q     <= '0;
      rows_q     <= '0;
      remaining  <= '0;
    end else if (job_start) begin
      in_payload <= 1'b0;
      halted     <= 1'b0;
    end else if (header_pop) begin
      if (head_bad) begin
        halted <= 1'b1;
      end else if (head_beats != 16'd0) begin
        in_payload <= 1'b1;
        to_config  <= (head_kind == KIND_TOP_CONFIG);
        kind_q     <= head_kind;
        rows_q     <= head_rows;
        remaining  <= head_beats;
      end
    end else if (payload_pop) begin
      remaining <= remaining - 16'd1;
      if (last_payload) begin
        in_payload <= 1'b0;
      end
    end
  end

  assign header_error = header_pop & head_bad;

  // OUTPUTS
  assign descriptor_header = header_pop & !head_bad & descriptor_mode;
  assign descriptor_beats  = head_beats;

  assign config_valid = payload_pop & to_config;
  assign config_data  = head[39:0];
  assign config_last  = config_valid & last_payload;

  assign column_valid = head_valid & !dropping & in_payload & !to_config;
  assign column_kind  = kind_q;
  assign column_rows  = rows_q;
  assign column_data  = head;

endmodule
