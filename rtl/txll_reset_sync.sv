module txll_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic synced_rst_n;

  txll_sync u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (synced_rst_n)
  );

  // shift mode drives the resets straight from the pin
  assign rst_n_out = scan_mode ? rst_n_in : synced_rst_n;

endmodule
