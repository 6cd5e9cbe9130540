// yosys read_liberty leaves the clock gate out
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
