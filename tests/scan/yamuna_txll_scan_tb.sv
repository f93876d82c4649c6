`timescale 1ns/1ps

module yamuna_txll_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARKER = 64;
  localparam int TAIL = 32;

  // shift at 100 MHz, clk_core and pclk together
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  yamuna_txll dut (
    .clk_core         (clk),
    .core_rst_n       (1'b1),
    .pclk             (clk),
    .presetn          (1'b1),
    .scan_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .tl_d2h_req_valid (1'b0),
    .tl_d2h_req_ready (),
    .tl_d2h_req_hdr   (78'd0),
    .tl_d2h_rsp_valid (1'b0),
    .tl_d2h_rsp_ready (),
    .tl_d2h_rsp_hdr   (19'd0),
    .tl_s2m_ndr_valid (1'b0),
    .tl_s2m_ndr_ready (),
    .tl_s2m_ndr_hdr   (29'd0),
    .tl_s2m_drs_valid (1'b0),
    .tl_s2m_drs_ready (),
    .tl_s2m_drs_hdr   (39'd0),
    .tl_data_valid    (1'b0),
    .tl_data_ready    (),
    .tl_data_line     (512'd0),
    .tl_data_drs      (1'b0),
    .tl_data_dh       (16'd0),
    .rx_txcrd_req     (4'd0),
    .rx_txcrd_rsp     (4'd0),
    .rx_txcrd_dh      (4'd0),
    .rx_txcrd_ndr     (4'd0),
    .rx_txcrd_drs     (4'd0),
    .rx_rxcrd_req     (4'd0),
    .rx_rxcrd_rsp     (4'd0),
    .rx_rxcrd_data    (4'd0),
    .rx_ack           (1'b0),
    .arb_stall        (1'b0),
    .lane0_data       (),
    .lane1_data       (),
    .lane2_data       (),
    .lane3_data       (),
    .lane0_valid      (),
    .lane1_valid      (),
    .lane2_valid      (),
    .lane3_valid      (),
    .lck0             (),
    .lck1             (),
    .lck2             (),
    .lck3             (),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (),
    .apb_pready       (),
    .apb_pslverr      ()
  );

  int       length [CHAINS];
  bit       inverts [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  bit [31:0] lfsr [CHAINS];
  int       cycles;
  int       passed = 0;
  int       failed = 0;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given_length;
      int given_inverts;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("inverts%0d=%%d", chain), given_inverts)) begin
        $display("scan: FAIL no length or parity given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      inverts[chain] = given_inverts[0];
      if (length[chain] + MARKER + TAIL > cycles)
        cycles = length[chain] + MARKER + TAIL;
      lfsr[chain] = 32'h1234_5678 + 32'(chain) * 32'h0101_0101;
    end

    // A random marker followed by zeros, so only the marker's stretch of each
    // chain toggles. Each bit enters before a rising edge and is read back
    // before the edge that comes its chain's length later.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0400_0007 : 32'h0);
        scan_in[chain] = cycle < MARKER ? lfsr[chain][0] : 1'b0;
      end
      sent.push_back(scan_in);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int                errors;
      logic [CHAINS-1:0] read_back;
      logic [CHAINS-1:0] shifted_in;
      errors = 0;
      for (int cycle = length[chain]; cycle < length[chain] + MARKER + TAIL; cycle++) begin
        read_back = seen[cycle];
        shifted_in = sent[cycle - length[chain]];
        if (read_back[chain] !== (shifted_in[chain] ^ inverts[chain]))
          errors++;
      end
      if (errors == 0) begin
        passed++;
      end else begin
        failed++;
        $display("scan: FAIL chain %0d: %0d of %0d bits wrong after %0d shifts",
                 chain, errors, MARKER + TAIL, length[chain]);
      end
      $display("scan: chain %0d length %0d inverted %0d, %0d bits checked, %0d wrong",
               chain, length[chain], inverts[chain], MARKER + TAIL, errors);
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
