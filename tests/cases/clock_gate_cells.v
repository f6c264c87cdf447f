// Kit clock gates for simulation: the enable is latched while CLK is low.
module ICGx1_ASAP7_75t_L (input ENA, input SE, input CLK, output GCLK);
  reg enabled;
  always @* if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx1_ASAP7_75t_R (input ENA, input SE, input CLK, output GCLK);
  reg enabled;
  always @* if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx1_ASAP7_75t_SL (input ENA, input SE, input CLK, output GCLK);
  reg enabled;
  always @* if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
