// ---------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v  Behavioural model of the kit's clock gate
// ---------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // Enable latch, open while the clock is low
  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
