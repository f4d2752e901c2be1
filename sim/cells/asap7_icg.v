// Functional model of the ASAP7 clock gate ICGx1_ASAP7_75t_R
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  // Yosys read_liberty skips this cell, because its Liberty gives the latch
  // as a statetable. The latch is open while CLK is low, as the cell's
  // state_function says.
  reg enable_latched;

  always @(*) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
