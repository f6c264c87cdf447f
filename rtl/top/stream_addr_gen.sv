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
  logic        valid_q;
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
  logic        room;
  logic        issue_more;

  assign next_in_row = address + 16'd1;
  assign next_row    = row_address + stride;
  assign row_end     = (inner_left == 16'd1);
  assign last        = row_end & (outer_left == 16'd1);

  // A raised request counts as outstanding already, so eight reads are never exceeded.
  assign room       = valid_q ? (outstanding < 4'd7) : (outstanding < 4'd8);
  assign issue_more = active & !cancel & room;

  assign request_fire = valid_q & sp_rd_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      valid_q     <= 1'b0;
      address     <= '0;
      row_address <= '0;
      stride      <= '0;
      inner_count <= '0;
      inner_left  <= '0;
      outer_left  <= '0;
    end else if (load) begin
      active      <= (load_inner != 16'd0) & (load_outer != 16'd0);
      valid_q     <= 1'b0;
      address     <= load_base;
      row_address <= load_base;
      stride      <= load_stride;
      inner_count <= load_inner;
      inner_left  <= load_inner;
      outer_left  <= load_outer;
    end else if (request_fire) begin
      valid_q <= issue_more & !last;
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
    end else begin
      valid_q <= valid_q | issue_more;
      if (cancel & !valid_q) begin
        active <= 1'b0;
      end
    end
  end

  assign sp_rd_req_valid = valid_q;
  assign sp_rd_req_addr  = address;
  assign idle            = !active & !valid_q;

endmodule
