module txll_lane_tx #(
  // verilator lint_off UNUSEDPARAM
  parameter int LANE = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         flit_valid,
  input  logic [131:0] flit_bits,
  output logic [131:0] lane_data,
  output logic         lane_valid,
  output logic         lane_clock
);

  logic         load;
  logic         lane_valid_q;
  logic [131:0] lane_data_q;

  assign load = rst_n & flit_valid;

  // data is zero while valid is low
  always_ff @(posedge clk) begin
    lane_valid_q <= load;
    lane_data_q <= flit_bits & {132{load}};
  end

  assign lane_data = lane_data_q;
  assign lane_valid = lane_valid_q;

  txll_lane_clock u_lane_clock (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .lane_clock (lane_clock)
  );

endmodule
