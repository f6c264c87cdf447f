// Read-address generator of one stream, with base, stride and two nested counts.
module stream_addr_gen (
  input  logic        clk,
  input  logic        rst_n,

  // RUN SETUP
  input  logic        load,
  input  logic [15:0] load_base,
  input  logic [15:0] load_stride,
  input  logic [15:0] load_inner,
  input  logic [15:0] load_outer,
  input  logic        cancel,

  // REQUEST PINS
  output logic        sp_rd_req_valid,
  output logic [15:0] sp_rd_req_addr,
  input  logic        sp_rd_req_ready,

  // STATUS
  input  logic [3:0]  outstanding,
  output logic        request_fire,
  output logic        idle
);

  // COUNTERS
  logic        active;
  logic [15:0] address;
  logic [15:0] row_address;
  logic [15:0] stride;
  logic [15:0] inner_count;
  logic [15:0] inner_left;
  logic [15:0] outer_left;

  // NEXT VALUES
  logic [15:0] next_in_row;
  logic [15:0] next_row;
  logic        row_end;
  logic        last;
  logic [3:0]  claimed;
  logic        room;
  logic        push;

  // REQUEST BUFFER
  logic        out_valid;
  logic [15:0] out_address;
  logic        skid_valid;
  logic [15:0] skid_address;
  logic        out_free;
  logic        fire_q;

  assign next_in_row = address + 16'd1;
  assign next_row    = row_address + stride;
  assign row_end     = (inner_left == 16'd1);
  assign last        = row_end & (outer_left == 16'd1);

  // Buffered requests count as outstanding already, so eight reads are never exceeded.
  assign claimed = outstanding + 4'(out_valid) + 4'(skid_valid);
  assign room    = (claimed < 4'd8);
  assign push    = active & !cancel & room & !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      address     <= '0;
      row_address <= '0;
      stride      <= '0;
      inner_count <= '0;
      inner_left  <= '0;
      outer_left  <= '0;
    end else if (load) begin
      active      <= (load_inner != 16'd0) & (load_outer != 16'd0);
      address     <= load_base;
      row_address <= load_base;
      stride      <= load_stride;
      inner_count <= load_inner;
      inner_left  <= load_inner;
      outer_left  <= load_outer;
    end else if (push) begin
      if (last) begin
        active <= 1'b0;
      end
      if (row_end) begin
        address     <= next_row;
        row_address <= next_row;
        inner_left  <= inner_count;
        outer_left  <= outer_left - 16'd1;
      end else begin
        address    <= next_in_row;
        inner_left <= inner_left - 16'd1;
      end
    end else if (cancel) begin
      active <= 1'b0;
    end
  end

  // The pin ready reaches only the output register, the skid flag and the fire flag. A cancel drops the skid
  // entry, which the pins have not seen, and keeps a raised request until its handshake.
  assign out_free = !out_valid | sp_rd_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      fire_q     <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid  <= (skid_valid | push) & !cancel;
        skid_valid <= 1'b0;
      end else if (cancel) begin
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
      fire_q <= out_valid & sp_rd_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_address <= skid_valid ? skid_address : address;
    end
    if (push) begin
      skid_address <= address;
    end
  end

  assign sp_rd_req_valid = out_valid;
  assign sp_rd_req_addr  = out_address;
  assign request_fire    = fire_q;
  assign idle            = !active & !out_valid & !skid_valid;

endmodule
