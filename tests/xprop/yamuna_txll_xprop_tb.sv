`timescale 1ps/1ps

module yamuna_txll_xprop_tb;

  localparam int CORE_HALF = 470;
  localparam int APB_HALF = 5000;

  // Every register starts at X. Payloads are X whenever their valid is low,
  // so a control path that samples a payload it should ignore shows up too.
  logic          clk_core = 1'b0;
  logic          pclk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          presetn = 1'b0;

  always #CORE_HALF clk_core = ~clk_core;
  always #APB_HALF pclk = ~pclk;

  logic          tl_d2h_req_valid = 1'b0;
  logic          tl_d2h_req_ready;
  logic [77:0]   tl_d2h_req_hdr = 'x;
  logic          tl_d2h_rsp_valid = 1'b0;
  logic          tl_d2h_rsp_ready;
  logic [18:0]   tl_d2h_rsp_hdr = 'x;
  logic          tl_s2m_ndr_valid = 1'b0;
  logic          tl_s2m_ndr_ready;
  logic [28:0]   tl_s2m_ndr_hdr = 'x;
  logic          tl_s2m_drs_valid = 1'b0;
  logic          tl_s2m_drs_ready;
  logic [38:0]   tl_s2m_drs_hdr = 'x;
  logic          tl_data_valid = 1'b0;
  logic          tl_data_ready;
  logic [511:0]  tl_data_line = 'x;
  logic          tl_data_drs = 1'bx;
  logic [15:0]   tl_data_dh = 'x;
  logic [3:0]    rx_txcrd_req = '0;
  logic [3:0]    rx_txcrd_rsp = '0;
  logic [3:0]    rx_txcrd_dh = '0;
  logic [3:0]    rx_txcrd_ndr = '0;
  logic [3:0]    rx_txcrd_drs = '0;
  logic [3:0]    rx_rxcrd_req = '0;
  logic [3:0]    rx_rxcrd_rsp = '0;
  logic [3:0]    rx_rxcrd_data = '0;
  logic          rx_ack = 1'b0;
  logic          arb_stall = 1'b0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'bx;
  logic [11:0]   apb_paddr = 'x;
  logic [31:0]   apb_pwdata = 'x;
  logic [131:0]  lane_data [4];
  logic [3:0]    lane_valid;
  logic [3:0]    lane_clock;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [7:0]    scan_out;

  yamuna_txll dut (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .tl_d2h_req_valid (tl_d2h_req_valid),
    .tl_d2h_req_ready (tl_d2h_req_ready),
    .tl_d2h_req_hdr   (tl_d2h_req_hdr),
    .tl_d2h_rsp_valid (tl_d2h_rsp_valid),
    .tl_d2h_rsp_ready (tl_d2h_rsp_ready),
    .tl_d2h_rsp_hdr   (tl_d2h_rsp_hdr),
    .tl_s2m_ndr_valid (tl_s2m_ndr_valid),
    .tl_s2m_ndr_ready (tl_s2m_ndr_ready),
    .tl_s2m_ndr_hdr   (tl_s2m_ndr_hdr),
    .tl_s2m_drs_valid (tl_s2m_drs_valid),
    .tl_s2m_drs_ready (tl_s2m_drs_ready),
    .tl_s2m_drs_hdr   (tl_s2m_drs_hdr),
    .tl_data_valid    (tl_data_valid),
    .tl_data_ready    (tl_data_ready),
    .tl_data_line     (tl_data_line),
    .tl_data_drs      (tl_data_drs),
    .tl_data_dh       (tl_data_dh),
    .rx_txcrd_req     (rx_txcrd_req),
    .rx_txcrd_rsp     (rx_txcrd_rsp),
    .rx_txcrd_dh      (rx_txcrd_dh),
    .rx_txcrd_ndr     (rx_txcrd_ndr),
    .rx_txcrd_drs     (rx_txcrd_drs),
    .rx_rxcrd_req     (rx_rxcrd_req),
    .rx_rxcrd_rsp     (rx_rxcrd_rsp),
    .rx_rxcrd_data    (rx_rxcrd_data),
    .rx_ack           (rx_ack),
    .arb_stall        (arb_stall),
    .lane0_data       (lane_data[0]),
    .lane1_data       (lane_data[1]),
    .lane2_data       (lane_data[2]),
    .lane3_data       (lane_data[3]),
    .lane0_valid      (lane_valid[0]),
    .lane1_valid      (lane_valid[1]),
    .lane2_valid      (lane_valid[2]),
    .lane3_valid      (lane_valid[3]),
    .lck0             (lane_clock[0]),
    .lck1             (lane_clock[1]),
    .lck2             (lane_clock[2]),
    .lck3             (lane_clock[3]),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  // checks
  int  passed = 0;
  int  failed = 0;
  int  flits = 0;
  bit  checking = 1'b0;

  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(tl_d2h_req_ready)) names = {names, " tl_d2h_req_ready"};
    if ($isunknown(tl_d2h_rsp_ready)) names = {names, " tl_d2h_rsp_ready"};
    if ($isunknown(tl_s2m_ndr_ready)) names = {names, " tl_s2m_ndr_ready"};
    if ($isunknown(tl_s2m_drs_ready)) names = {names, " tl_s2m_drs_ready"};
    if ($isunknown(tl_data_ready)) names = {names, " tl_data_ready"};
    for (int lane = 0; lane < 4; lane++) begin
      if ($isunknown(lane_valid[lane])) names = {names, $sformatf(" lane%0d_valid", lane)};
      if ($isunknown(lane_clock[lane])) names = {names, $sformatf(" lck%0d", lane)};
      if (lane_valid[lane] === 1'b1 && $isunknown(lane_data[lane]))
        names = {names, $sformatf(" lane%0d_data", lane)};
    end
    if ($isunknown(apb_pready)) names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr)) names = {names, " apb_pslverr"};
    for (int chain = 0; chain < 8; chain++)
      if ($isunknown(scan_out[chain])) names = {names, $sformatf(" scan_out[%0d]", chain)};
    return names;
  endfunction

  task automatic sample(input string clock_name);
    string names;
    names = unknown_outputs();
    if (names == "") begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("xprop: FAIL unknown after the %s edge at %0t ps:%s", clock_name, $time, names);
    end
  endtask

  always @(clk_core)
    if (checking) begin
      #1;
      sample("clk_core");
    end

  always @(pclk)
    if (checking) begin
      #1;
      sample("pclk");
    end

  always @(posedge clk_core)
    if (checking && lane_valid === 4'b1111)
      flits++;

  // stimulus
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
  endtask

  initial begin
    // both resets take effect within three edges of their own clock
    repeat (3) @(posedge pclk);
    checking = 1'b1;
    @(posedge pclk);
    #1;
    core_rst_n = 1'b1;
    presetn = 1'b1;

    // idle, then a credit grant, one D2H request and one register read
    repeat (20) @(posedge clk_core);
    #1;
    rx_txcrd_req = 4'd1;
    @(posedge clk_core);
    #1;
    rx_txcrd_req = 4'd0;
    tl_d2h_req_valid = 1'b1;
    tl_d2h_req_hdr = 78'h2A_5555_AAAA_0F0F_F0F0;
    @(posedge clk_core);
    while (tl_d2h_req_ready !== 1'b1) @(posedge clk_core);
    #1;
    tl_d2h_req_valid = 1'b0;
    tl_d2h_req_hdr = 'x;
    apb_read(12'h000);
    repeat (40) @(posedge clk_core);

    if (flits == 0) begin
      failed++;
      $display("xprop: FAIL no flit left the lanes");
    end
    $display("xprop: flits %0d, samples %0d", flits, passed + failed);
    $display("xprop: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
