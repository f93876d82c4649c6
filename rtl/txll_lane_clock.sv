module txll_lane_clock (
  input  logic clk,
  input  logic scan_mode,
  output logic lane_clock
);

  // inverts the clock and holds it low in shift
  NOR2x2_ASAP7_75t_L u_nor (
    .A (clk),
    .B (scan_mode),
    .Y (lane_clock)
  );

endmodule
