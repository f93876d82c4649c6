module txll_crc_test;

  logic [511:0] payload;
  logic [15:0]  crc;
  int           passed = 0;
  int           failed = 0;
  logic [527:0] vectors [64];

  txll_crc dut (
    .payload (payload),
    .crc     (crc)
  );

  function automatic logic [15:0] serial_crc(input logic [511:0] data);
    logic [15:0] value;
    logic        feedback;
    value = 16'hFFFF;
    for (int i = 0; i < 512; i++) begin
      feedback = data[i] ^ value[15];
      value = {value[14:0], 1'b0} ^ (feedback ? 16'hF053 : 16'h0000);
    end
    return value;
  endfunction

  task automatic check(input logic [511:0] data, input bit show);
    logic [15:0] expected;
    payload = data;
    #1;
    expected = serial_crc(data);
    if (crc === expected) begin
      passed++;
    end else begin
      failed++;
      $display("txll_crc mismatch: payload %h crc %h expected %h", data, crc, expected);
    end
    if (show)
      $display("txll_crc vector: payload %0h crc %h", data, crc);
  endtask

  initial begin
    logic [511:0] data;

    // fixed vectors
    check('0, 1'b1);
    check(512'h1, 1'b1);
    check({512{1'b1}}, 1'b1);
    for (int i = 0; i < 512; i += 37)
      check(512'h1 << i, 1'b0);

    // vectors written by the reference model
    for (int n = 0; n < 64; n++)
      vectors[n] = 'x;
    $readmemh("tests/cases/crc_vectors.hex", vectors);
    foreach (vectors[n]) begin
      if ($isunknown(vectors[n])) begin
        failed++;
        $display("txll_crc: reference vector %0d missing", n);
      end else begin
        payload = vectors[n][511:0];
        #1;
        if (crc === vectors[n][527:512])
          passed++;
        else begin
          failed++;
          $display("txll_crc: reference vector %0d gives %h, expected %h", n, crc, vectors[n][527:512]);
        end
      end
    end

    // random payloads
    for (int n = 0; n < 400; n++) begin
      for (int w = 0; w < 16; w++)
        data[32*w +: 32] = $urandom;
      check(data, 1'b0);
    end

    $display("txll_crc: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "txll_crc failed");
    $finish;
  end

endmodule
