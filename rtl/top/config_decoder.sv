// Top registers written by the payload of top configuration packets.
module config_decoder (
  input  logic         clk,
  input  logic         rst_n,

  // CONFIGURATION BEATS
  input  logic         config_valid,
  input  logic [7:0]   config_address,
  input  logic [15:0]  config_value,
  input  logic         abort,

  // TOP REGISTERS
  output logic [63:0]  stream_base,
  output logic [63:0]  stream_stride,
  output logic [63:0]  stream_inner,
  output logic [63:0]  stream_outer,
  output logic [63:0]  psum_base,
  output logic [15:0]  descriptor_address,

  // STATUS
  output logic         address_error
);

  localparam logic [7:0] ADDR_PSUM_BASE  = 8'h10;
  localparam logic [7:0] ADDR_DESCRIPTOR = 8'h14;

  logic [7:0]  address;
  logic [15:0] value;
  logic [1:0]  index;
  logic        stream_write;
  logic        psum_write;
  logic        descriptor_write;
  logic        write_ok;

  assign address = config_address;
  assign value   = config_value;
  assign index   = address[3:2];

  // The error and the abort come a cycle and two after a bad address, so the beats behind it are blocked here.
  assign write_ok = config_valid & !address_error & !abort;

  assign stream_write     = write_ok & (address[7:4] == 4'h0);
  assign psum_write       = write_ok & (address[7:2] == ADDR_PSUM_BASE[7:2]);
  assign descriptor_write = write_ok & (address == ADDR_DESCRIPTOR);

  // REGISTER WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_base        <= '0;
      stream_stride      <= '0;
      stream_inner       <= '0;
      stream_outer       <= '0;
      psum_base          <= '0;
      descriptor_address <= '0;
      address_error      <= 1'b0;
    end else begin
      // Constant part-selects per stream, so that every reader of the RTL sizes them alike.
      for (int k = 0; k < 4; k++) begin
        if (stream_write && index == 2'(k)) begin
          case (address[1:0])
            2'd0:    stream_base[16*k +: 16]   <= value;
            2'd1:    stream_stride[16*k +: 16] <= value;
            2'd2:    stream_inner[16*k +: 16]  <= value;
            default: stream_outer[16*k +: 16]  <= value;
          endcase
        end
        if (psum_write && address[1:0] == 2'(k)) begin
          psum_base[16*k +: 16] <= value;
        end
      end
      if (descriptor_write) begin
        descriptor_address <= value;
      end
      address_error <= write_ok & !stream_write & !psum_write & !descriptor_write;
    end
  end

endmodule
