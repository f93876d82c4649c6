module txll_stage
  import txll_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [1:0]            load,
  input  logic [LINE_BITS-1:0]  line,
  output logic [CHUNK_BITS-1:0] chunk [8]
);

  // half h holds chunks 4h to 4h+3
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic                 half_clock;
    logic [LINE_BITS-1:0] half_line;

    txll_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[h]),
      .test_enable (scan_en),
      .gated_clk   (half_clock)
    );

    always_ff @(posedge half_clock)
      half_line <= line;

    for (genvar c = 0; c < 4; c++) begin : g_chunk
      assign chunk[4*h + c] = half_line[CHUNK_BITS*c +: CHUNK_BITS];
    end
  end

endmodule
