// Ports of the kit's clock gate cell, read as a black box by the formal flow
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
