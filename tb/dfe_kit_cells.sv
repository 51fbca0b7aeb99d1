// Kit cells that the RTL instantiates, for the bench's own builds; sign-off brings its own.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
