// verilator lint_off DECLFILENAME
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module NOR2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = ~(A | B);

endmodule
