// Flop register file with four read ports, two write ports and a clock gate per entry.
module tile_regfile #(
  parameter int ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  read0_addr,
  input  logic [3:0]  read1_addr,
  input  logic [3:0]  read2_addr,
  input  logic [3:0]  read3_addr,
  output logic [31:0] read0_data,
  output logic [31:0] read1_data,
  output logic [31:0] read2_data,
  output logic [31:0] read3_data,

  input  logic        write0_enable,
  input  logic [3:0]  write0_addr,
  input  logic [31:0] write0_data,
  input  logic        write1_enable,
  input  logic [3:0]  write1_addr,
  input  logic [31:0] write1_data
);

  logic [31:0] entry [16];

  // ENTRIES
  for (genvar i = 0; i < 16; i++) begin : g_entry
    if (i < ENTRIES) begin : g_real
      logic        hit0;
      logic        hit1;
      logic        entry_clk;
      logic [31:0] value;

      assign hit0 = write0_enable & (write0_addr == 4'(i));
      assign hit1 = write1_enable & (write1_addr == 4'(i));

      cgra_clock_gate u_gate (
        .clk     (clk),
        .enable  (hit0 | hit1 | !rst_n),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      // Port 1 wins a shared entry. The gate only opens on a hit, so no hold path is needed.
      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          value <= '0;
        end else if (hit1) begin
          value <= write1_data;
        end else begin
          value <= write0_data;
        end
      end

      assign entry[i] = value;
    end else begin : g_absent
      assign entry[i] = '0;
    end
  end

  // READ PORTS
  // A port 0 write is seen by every read port in its own cycle.
  logic [31:0] forward_value [16];

  for (genvar i = 0; i < 16; i++) begin : g_forward
    assign forward_value[i] = (write0_enable & (write0_addr == 4'(i)) & (i < ENTRIES)) ? write0_data : entry[i];
  end

  assign read0_data = forward_value[read0_addr];
  assign read1_data = forward_value[read1_addr];
  assign read2_data = forward_value[read2_addr];
  assign read3_data = forward_value[read3_addr];

endmodule
