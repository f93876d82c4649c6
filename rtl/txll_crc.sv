module txll_crc (
  input  logic [511:0] payload,
  output logic [15:0]  crc
);

  localparam logic [15:0] POLYNOMIAL = 16'hF053;
  localparam logic [15:0] INITIAL = 16'hFFFF;

  // The serial register runs once at elaboration on symbolic inputs, so the
  // row of crc[bit] lists the payload bits that feed it, with bit 512 for the
  // constant from the initial value. Each output is then one XOR reduction,
  // which synthesis builds as a balanced tree rather than a 512-deep chain.
  function automatic logic [512:0] crc_row(input logic [3:0] bit_index);
    logic [512:0] state [16];
    logic [512:0] feedback;
    for (int j = 0; j < 16; j++)
      state[j] = {INITIAL[j], 512'b0};
    for (int i = 0; i < 512; i++) begin
      feedback = state[15];
      feedback[i] = ~feedback[i];
      for (int j = 15; j > 0; j--)
        state[j] = state[j-1] ^ (POLYNOMIAL[j] ? feedback : '0);
      state[0] = POLYNOMIAL[0] ? feedback : '0;
    end
    return state[bit_index];
  endfunction

  for (genvar j = 0; j < 16; j++) begin : g_bit
    localparam logic [512:0] ROW = crc_row(4'(j));
    assign crc[j] = ^({1'b1, payload} & ROW);
  end

endmodule
