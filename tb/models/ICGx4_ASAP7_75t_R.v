module ICGx4_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open;

  // the clock tree builds every gate at this drive. as for ICGx1, the kit's
  // model shares a file with flop models that lose data in this simulator,
  // so this latch stands in for it
  always @(CLK or ENA or SE) begin
    if (!CLK) open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
