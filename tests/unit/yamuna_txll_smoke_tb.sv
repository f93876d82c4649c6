`timescale 1ps/1ps

module yamuna_txll_smoke_test
  import txll_pkg::*;
;

  localparam int CORE_HALF = 470;
  localparam int APB_HALF = 5000;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;

  always #CORE_HALF clk_core = ~clk_core;
  always #APB_HALF pclk = ~pclk;

  // ports
  logic          tl_d2h_req_valid = 1'b0;
  logic          tl_d2h_req_ready;
  logic [77:0]   tl_d2h_req_hdr = '0;
  logic          tl_d2h_rsp_valid = 1'b0;
  logic          tl_d2h_rsp_ready;
  logic [18:0]   tl_d2h_rsp_hdr = '0;
  logic          tl_s2m_ndr_valid = 1'b0;
  logic          tl_s2m_ndr_ready;
  logic [28:0]   tl_s2m_ndr_hdr = '0;
  logic          tl_s2m_drs_valid = 1'b0;
  logic          tl_s2m_drs_ready;
  logic [38:0]   tl_s2m_drs_hdr = '0;
  logic          tl_data_valid = 1'b0;
  logic          tl_data_ready;
  logic [511:0]  tl_data_line = '0;
  logic          tl_data_drs = 1'b0;
  logic [15:0]   tl_data_dh = '0;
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
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("yamuna_txll_smoke: FAIL %s at %0t", what, $time);
    end
  endtask

  // edge counter
  int edge_number = 0;

  always @(posedge clk_core)
    edge_number <= edge_number + 1;

  // expected traffic, per channel in order
  logic [78:0]  sent_req [$];
  logic [19:0]  sent_rsp [$];
  logic [29:0]  sent_ndr [$];
  logic [39:0]  sent_drs [$];
  logic [16:0]  sent_dh [$];
  logic [511:0] sent_d2h_line [$];
  logic [511:0] sent_drs_line [$];
  int           latency_header = 0;
  int           last_chunk_edge = 0;
  int           first_flit_edge = 0;

  // owed chunks, in order of their headers
  logic [127:0] owed_chunk [$];
  int           flits = 0;
  int           req_seen_edge = 0;
  int           lines_done = 0;
  int           flit_mark = -1;
  int           control_flits = 0;
  int           returned_req = 0;
  int           returned_rsp = 0;
  int           returned_data = 0;
  int           acks = 0;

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

  task automatic take_line(input bit drs);
    logic [511:0] line;
    if (drs) begin
      line = sent_drs_line.pop_front();
    end else begin
      line = sent_d2h_line.pop_front();
    end
    for (int c = 0; c < 4; c++)
      owed_chunk.push_back(line[128*c +: 128]);
  endtask

  // message decode, channel 0 Req, 1 Rsp, 2 NDR, 3 DRS, 4 DH
  task automatic take_message(input int channel, input logic [127:0] slot, input int offset);
    logic [78:0] bits;
    bits = 79'(slot >> offset);
    case (channel)
      0: begin
        if (bits[0]) begin
          check(sent_req.size() > 0 && bits == sent_req.pop_front(), "Req order");
          req_seen_edge = edge_number;
        end
      end
      1: begin
        if (bits[0]) begin
          check(sent_rsp.size() > 0 && bits[19:0] == sent_rsp.pop_front(), "Rsp order");
        end
      end
      2: begin
        if (bits[0]) begin
          check(sent_ndr.size() > 0 && bits[29:0] == sent_ndr.pop_front(), "NDR order");
        end
      end
      3: begin
        if (bits[0]) begin
          check(sent_drs.size() > 0 && bits[39:0] == sent_drs.pop_front(), "DRS order");
          take_line(1'b1);
        end
      end
      default: begin
        if (bits[0]) begin
          check(sent_dh.size() > 0 && bits[16:0] == sent_dh.pop_front(), "DH order");
          take_line(1'b0);
        end
      end
    endcase
  endtask

  task automatic take_chunk(input logic [127:0] slot);
    logic [127:0] expected;
    check(owed_chunk.size() > 0, "chunk owed");
    if (owed_chunk.size() > 0) begin
      expected = owed_chunk.pop_front();
      check(slot == expected, "chunk data");
      last_chunk_edge = edge_number;
      if (owed_chunk.size() % 4 == 0)
        lines_done++;
    end
  endtask

  task automatic decode_header_slot(input logic [2:0] format, input logic [127:0] slot);
    case (format)
      3'd0: begin
        take_message(4, slot, 32);
        take_message(1, slot, 49);
        take_message(1, slot, 69);
        take_message(2, slot, 89);
      end
      3'd1: begin
        take_message(0, slot, 32);
        take_message(4, slot, 111);
      end
      3'd2: begin
        take_message(4, slot, 32);
        take_message(4, slot, 49);
        take_message(4, slot, 66);
        take_message(4, slot, 83);
        take_message(1, slot, 100);
      end
      3'd3: begin
        take_message(3, slot, 32);
        take_message(2, slot, 72);
      end
      3'd4: begin
        take_message(2, slot, 32);
        take_message(2, slot, 62);
      end
      3'd5: begin
        take_message(3, slot, 32);
        take_message(3, slot, 72);
      end
      default: check(1'b0, "header slot format");
    endcase
  endtask

  task automatic decode_generic_slot(input logic [2:0] format, input logic [127:0] slot);
    case (format)
      3'd1: begin
        take_message(1, slot, 0);
        take_message(1, slot, 20);
        take_message(1, slot, 40);
        take_message(1, slot, 60);
      end
      3'd2: begin
        take_message(0, slot, 0);
        take_message(4, slot, 79);
        take_message(1, slot, 96);
      end
      3'd3: begin
        take_message(4, slot, 0);
        take_message(4, slot, 17);
        take_message(4, slot, 34);
        take_message(4, slot, 51);
        take_message(1, slot, 68);
      end
      3'd4: begin
        take_message(3, slot, 0);
        take_message(2, slot, 40);
        take_message(2, slot, 70);
      end
      3'd5: begin
        take_message(2, slot, 0);
        take_message(3, slot, 30);
        take_message(3, slot, 70);
      end
      3'd6: begin
        take_message(3, slot, 0);
        take_message(3, slot, 40);
        take_message(3, slot, 80);
      end
      default: check(1'b0, "generic slot format");
    endcase
  endtask

  // arb_stall as sampled at the last edges
  logic [3:0] stall_seen = '0;

  always @(posedge clk_core)
    stall_seen <= {stall_seen[2:0], arb_stall};

  // lane monitor, sampled between edges
  always @(negedge clk_core) begin
    logic [527:0] flit;
    logic [2:0]   format;
    if (core_rst_n && lane_valid != 4'b0000) begin
      check(lane_valid == 4'b1111, "lane valids together");
      check(!stall_seen[3], "flit three edges after stall");
      flit = {lane_data[3], lane_data[2], lane_data[1], lane_data[0]};
      if (flits == flit_mark)
        first_flit_edge = edge_number;
      flits++;
      check(flit[527:512] == serial_crc(flit[511:0]), "CRC");
      if (owed_chunk.size() >= 4) begin
        for (int s = 0; s < 4; s++)
          take_chunk(flit[128*s +: 128]);
      end else if (flit[0]) begin
        control_flits++;
        returned_req += int'(flit[27:24]);
        returned_rsp += int'(flit[23:20]);
        returned_data += int'(flit[31:28]);
        acks += int'(flit[2]);
        check(flit[511:32] == '0 && flit[19:3] == '0 && flit[1] == 1'b0, "control flit empty");
      end else begin
        returned_req += int'(flit[27:24]);
        returned_rsp += int'(flit[23:20]);
        returned_data += int'(flit[31:28]);
        acks += int'(flit[2]);
        decode_header_slot(flit[7:5], flit[127:0]);
        for (int s = 1; s < 4; s++) begin
          format = flit[8 + 3*(s-1) +: 3];
          if (owed_chunk.size() > 0) begin
            check(format == 3'd0, "G0 while owed");
            take_chunk(flit[128*s +: 128]);
          end else begin
            decode_generic_slot(format, flit[128*s +: 128]);
          end
        end
      end
    end
  end

  // drivers, all at the falling edge
  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic send_req(input logic [77:0] header);
    tl_d2h_req_valid = 1'b1;
    tl_d2h_req_hdr = header;
    @(posedge clk_core);
    while (!tl_d2h_req_ready) @(posedge clk_core);
    sent_req.push_back({header, 1'b1});
    @(negedge clk_core);
    tl_d2h_req_valid = 1'b0;
  endtask

  task automatic send_rsp(input logic [18:0] header);
    tl_d2h_rsp_valid = 1'b1;
    tl_d2h_rsp_hdr = header;
    @(posedge clk_core);
    while (!tl_d2h_rsp_ready) @(posedge clk_core);
    sent_rsp.push_back({header, 1'b1});
    @(negedge clk_core);
    tl_d2h_rsp_valid = 1'b0;
  endtask

  task automatic send_ndr(input logic [28:0] header);
    tl_s2m_ndr_valid = 1'b1;
    tl_s2m_ndr_hdr = header;
    @(posedge clk_core);
    while (!tl_s2m_ndr_ready) @(posedge clk_core);
    sent_ndr.push_back({header, 1'b1});
    @(negedge clk_core);
    tl_s2m_ndr_valid = 1'b0;
  endtask

  task automatic send_drs(input logic [38:0] header);
    tl_s2m_drs_valid = 1'b1;
    tl_s2m_drs_hdr = header;
    @(posedge clk_core);
    while (!tl_s2m_drs_ready) @(posedge clk_core);
    sent_drs.push_back({header, 1'b1});
    @(negedge clk_core);
    tl_s2m_drs_valid = 1'b0;
  endtask

  task automatic send_line(input bit drs, input logic [511:0] line, input logic [15:0] header);
    tl_data_valid = 1'b1;
    tl_data_drs = drs;
    tl_data_line = line;
    tl_data_dh = header;
    @(posedge clk_core);
    while (!tl_data_ready) @(posedge clk_core);
    if (drs) begin
      sent_drs_line.push_back(line);
    end else begin
      sent_d2h_line.push_back(line);
      sent_dh.push_back({header, 1'b1});
    end
    @(negedge clk_core);
    tl_data_valid = 1'b0;
  endtask

  function automatic logic [511:0] pattern_line(input int seed);
    logic [511:0] line;
    for (int i = 0; i < 16; i++)
      line[32*i +: 32] = 32'(seed * 32'h9E37_79B9 + i * 32'h0101_0101);
    return line;
  endfunction

  int stream_start;
  int aged_edge;
  int stream_edge;
  int stream_rate = 0;
  int given_req = 0;
  int given_rsp = 0;
  int given_data = 0;
  int given_acks = 0;

  // single message latency: edges from its transfer to the lane register
  int transfer_edge;

  task automatic measure(input int kind);
    flit_mark = flits;
    transfer_edge = edge_number;
    case (kind)
      0: send_ndr(29'h1234567);
      1: begin
        fork
          send_drs(39'h55_1234_5678);
          send_line(1'b1, pattern_line(7), 16'h0);
        join
      end
      default: send_line(1'b0, pattern_line(9), 16'hBEEF);
    endcase
    transfer_edge = edge_number;
    wait_edges(12);
    latency_header = first_flit_edge - transfer_edge;
    check(flits > flit_mark && latency_header <= 7, "header latency 7");
    if (kind != 0) begin
      check(owed_chunk.size() == 0 && last_chunk_edge - transfer_edge <= 9, "line latency 9");
      $display("yamuna_txll_smoke: kind %0d header %0d line %0d edges", kind, latency_header,
               last_chunk_edge - transfer_edge);
    end else begin
      $display("yamuna_txll_smoke: kind %0d header %0d edges", kind, latency_header);
    end
  endtask

  // Reference for the generic slots: the densest format slot by slot, ties
  // to CXL.cache, a DRS header ending the run. The scheduler uses a closed
  // form, which is compared here for every input it can see.
  typedef struct packed {
    generic_plan_t layout;
    logic [2:0]    req;
    logic [2:0]    rsp;
    logic [2:0]    ndr;
    logic [1:0]    drs;
    logic [1:0]    new_chunks;
  } reference_plan_t;

  function automatic reference_plan_t reference_plan(
    input logic [2:0] req,
    input logic [2:0] rsp,
    input logic [2:0] ndr,
    input logic [1:0] drs,
    input logic [1:0] owed_chunks,
    input logic       drs_half
  );
    reference_plan_t plan;
    logic [2:0]      cache_count [4];
    logic [2:0]      cache_format [4];
    logic [2:0]      cache_req [4];
    logic [2:0]      cache_rsp [4];
    logic [2:0]      mem_count [4];
    logic [2:0]      mem_format [4];
    logic [2:0]      mem_ndr [4];
    logic [1:0]      mem_drs [4];
    int              cache_next;
    int              mem_next;
    logic            data_started;
    logic [1:0]      new_index;
    slot_plan_t      step;

    for (int i = 0; i < 4; i++) begin
      cache_count[i] = '0;
      cache_format[i] = FMT_G1;
      cache_req[i] = '0;
      cache_rsp[i] = '0;
      mem_count[i] = '0;
      mem_format[i] = FMT_G4;
      mem_ndr[i] = '0;
      mem_drs[i] = '0;
    end

    // every CXL.cache slot choice, densest first
    if (rsp >= 3'd2 || (rsp == 3'd1 && req == 3'd0)) begin
      cache_count[0] = rsp;
      cache_rsp[0] = rsp;
      for (int i = 1; i < 3; i++)
        if (req >= 3'(i)) begin
          cache_count[i] = 3'd1;
          cache_format[i] = FMT_G2;
          cache_req[i] = 3'd1;
        end
    end else begin
      for (int i = 0; i < 3; i++)
        if (req >= 3'(i + 1)) begin
          cache_count[i] = 3'd1;
          cache_format[i] = FMT_G2;
          cache_req[i] = 3'd1;
        end
      if (rsp == 3'd1) begin
        cache_count[0] = 3'd2;
        cache_rsp[0] = 3'd1;
      end
    end

    // every CXL.mem slot choice
    if (drs == 2'd0) begin
      mem_count[0] = min2(ndr);
      mem_ndr[0] = min2(ndr);
      mem_count[1] = (ndr > 3'd2) ? ndr - 3'd2 : 3'd0;
      mem_ndr[1] = mem_count[1];
    end else if (drs == 2'd1) begin
      mem_count[0] = 3'd1 + min2(ndr);
      mem_ndr[0] = min2(ndr);
      mem_drs[0] = 2'd1;
    end else begin
      mem_count[0] = 3'd2 + min1(ndr);
      mem_format[0] = (ndr != 3'd0) ? FMT_G5 : FMT_G6;
      mem_ndr[0] = min1(ndr);
      mem_drs[0] = 2'd2;
    end

    plan = '0;
    cache_next = 0;
    mem_next = 0;
    data_started = 1'b0;
    new_index = '0;
    for (int s = 1; s <= 3; s++) begin
      step = '0;
      step.format = FMT_G1;
      if (s <= int'(owed_chunks)) begin
        step.chunk = 1'b1;
        step.format = FMT_G0;
      end else if (data_started) begin
        step.chunk = 1'b1;
        step.format = FMT_G0;
        step.chunk_index = {drs_half, new_index};
        new_index = new_index + 2'd1;
      end else if (cache_count[cache_next] >= mem_count[mem_next]) begin
        step.format = cache_format[cache_next];
        step.req_count = cache_req[cache_next];
        step.rsp_count = cache_rsp[cache_next];
        plan.req += cache_req[cache_next];
        plan.rsp += cache_rsp[cache_next];
        cache_next++;
      end else begin
        step.format = mem_format[mem_next];
        step.ndr_count = mem_ndr[mem_next];
        step.drs_count = mem_drs[mem_next];
        plan.ndr += mem_ndr[mem_next];
        plan.drs += mem_drs[mem_next];
        data_started = drs != 2'd0;
        mem_next++;
      end
      case (s)
        1: plan.layout.slot1 = step;
        2: plan.layout.slot2 = step;
        default: plan.layout.slot3 = step;
      endcase
    end
    plan.new_chunks = new_index;
    return plan;
  endfunction

  // start of each channel's fields in a slot: heads taken by the slots before it
  function automatic bit starts_follow(input generic_plan_t layout, input int req_header,
                                       input int rsp_header, input int ndr_header);
    slot_plan_t [2:0] slot;
    int         req;
    int         rsp;
    int         ndr;
    bit         good;
    slot[0] = layout.slot1;
    slot[1] = layout.slot2;
    slot[2] = layout.slot3;
    req = req_header;
    rsp = rsp_header;
    ndr = ndr_header;
    good = 1'b1;
    for (int s = 0; s < 3; s++) begin
      if (slot[s].req_count != 3'd0 && int'(slot[s].req_start) != req)
        good = 1'b0;
      if (slot[s].rsp_count != 3'd0 && int'(slot[s].rsp_start) != rsp)
        good = 1'b0;
      if (slot[s].ndr_count != 3'd0 && int'(slot[s].ndr_start) != ndr)
        good = 1'b0;
      req += int'(slot[s].req_count);
      rsp += int'(slot[s].rsp_count);
      ndr += int'(slot[s].ndr_count);
    end
    return good;
  endfunction

  function automatic generic_plan_t without_starts(input generic_plan_t layout);
    generic_plan_t result;
    result = layout;
    result.slot1.req_start = '0;
    result.slot1.rsp_start = '0;
    result.slot1.ndr_start = '0;
    result.slot2.req_start = '0;
    result.slot2.rsp_start = '0;
    result.slot2.ndr_start = '0;
    result.slot3.req_start = '0;
    result.slot3.rsp_start = '0;
    result.slot3.ndr_start = '0;
    return result;
  endfunction

  task automatic check_generic_plans();
    reference_plan_t expected;
    generic_take_t   take;
    generic_plan_t   layout;
    int              mismatches;
    int              combinations;
    mismatches = 0;
    combinations = 5 * 5 * 5 * 3 * 4 * 4;
    // one flat loop over a variable bound, so no simulator unrolls it
    for (int index = 0; index < combinations; index++) begin
      int req;
      int rsp;
      int ndr;
      int drs;
      int owed;
      int header;
      int req_header;
      int rsp_header;
      int ndr_header;
      req = index % 5;
      rsp = (index / 5) % 5;
      ndr = (index / 25) % 5;
      drs = (index / 125) % 3;
      owed = (index / 375) % 4;
      header = index / 1500;
      // header slot takes as after H0, H1 or H4, or none, at most four per channel
      req_header = (header == 1) ? 1 : 0;
      rsp_header = (header == 0) ? 2 : 0;
      ndr_header = (header == 0) ? 1 : (header == 2) ? 2 : 0;
      if (req + req_header <= 4 && rsp + rsp_header <= 4 && ndr + ndr_header <= 4) begin
        expected = reference_plan(3'(req), 3'(rsp), 3'(ndr), 2'(drs), 2'(owed), 1'(header));
        take = take_generic(3'(req), 3'(rsp), 3'(ndr), 2'(drs), 2'(owed));
        layout = layout_generic(3'(req), 3'(rsp), 3'(ndr), 2'(drs), 2'(owed), 1'(header), take,
                                2'(req_header), 2'(rsp_header), 2'(ndr_header));
        if (expected.req != take.req || expected.ndr != take.ndr || expected.drs != take.drs
            || expected.new_chunks != take.new_chunks
            || expected.rsp != ((take.cache_slots == 2'd0) ? 3'd0 : 3'(rsp))
            || expected.layout != without_starts(layout)
            || !starts_follow(layout, req_header, rsp_header, ndr_header)) begin
          if (mismatches < 5)
            $display("yamuna_txll_smoke: generic plan differs for %0d %0d %0d %0d %0d %0d",
                     req, rsp, ndr, drs, owed, header);
          mismatches++;
        end
      end
    end
    check(mismatches == 0, "generic plan closed form");
  endtask

  initial begin
    check_generic_plans();
    wait_edges(6);
    // presetn takes effect at its second sampled pclk edge, and a core that leaves reset
    // first copies CTRL from an APB side that has not been reset
    repeat (3) @(posedge pclk);
    @(negedge clk_core);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    wait (tl_d2h_req_ready);
    @(negedge clk_core);
    check(!$isunknown({tl_d2h_req_ready, tl_d2h_rsp_ready, tl_s2m_ndr_ready, tl_s2m_drs_ready,
                       tl_data_ready, lane_valid, scan_out}), "controls known after reset");
    for (int n = 0; n < 4; n++)
      check(!$isunknown(lane_data[n]), "lane data known after reset");

    // credits and returns
    rx_txcrd_req = 4'd8;
    rx_txcrd_rsp = 4'd8;
    rx_txcrd_dh = 4'd8;
    rx_txcrd_ndr = 4'd8;
    rx_txcrd_drs = 4'd8;
    @(negedge clk_core);
    rx_txcrd_req = 4'd0;
    rx_txcrd_rsp = 4'd0;
    rx_txcrd_dh = 4'd0;
    rx_txcrd_ndr = 4'd0;
    rx_txcrd_drs = 4'd0;
    rx_rxcrd_req = 4'd3;
    rx_ack = 1'b1;
    @(negedge clk_core);
    rx_rxcrd_req = 4'd0;
    rx_ack = 1'b0;
    wait_edges(10);
    check(control_flits == 1 && returned_req == 3 && acks == 1, "control flit with returns");

    // one message at a time
    measure(0);
    measure(1);
    measure(2);

    // every channel at once
    fork
      for (int i = 0; i < 3; i++)
        send_req(78'(64'hA000_0000_0000_0000 + i));
      for (int i = 0; i < 4; i++)
        send_rsp(19'(19'h50000 + i));
      for (int i = 0; i < 3; i++)
        send_ndr(29'(29'h0ABC_0000 + i));
      for (int i = 0; i < 2; i++)
        send_drs(39'(39'h12_0000_0000 + i));
      begin
        send_line(1'b1, pattern_line(100), 16'h0);
        send_line(1'b0, pattern_line(200), 16'hD001);
        send_line(1'b1, pattern_line(300), 16'h0);
        send_line(1'b0, pattern_line(400), 16'hD002);
      end
    join
    wait_edges(40);

    check(sent_req.size() == 0 && sent_rsp.size() == 0 && sent_ndr.size() == 0, "headers sent");
    check(sent_drs.size() == 0 && sent_dh.size() == 0, "data headers sent");
    check(sent_drs_line.size() == 0 && sent_d2h_line.size() == 0 && owed_chunk.size() == 0, "lines sent");

    // random traffic with stalls, credits trickling in and returns owed
    fork
      begin
        for (int i = 0; i < 120; i++) begin
          send_req({14'h2AAA, 32'(i), 32'($urandom)});
          wait_edges($urandom_range(0, 3));
        end
      end
      begin
        for (int i = 0; i < 160; i++) begin
          send_rsp(19'($urandom));
          wait_edges($urandom_range(0, 2));
        end
      end
      begin
        for (int i = 0; i < 140; i++) begin
          send_ndr(29'($urandom));
          wait_edges($urandom_range(0, 2));
        end
      end
      begin
        for (int i = 0; i < 60; i++) begin
          send_drs({7'h55, 32'($urandom)});
          wait_edges($urandom_range(0, 6));
        end
      end
      begin
        int drs_lines;
        drs_lines = 0;
        for (int i = 0; i < 110; i++) begin
          if (drs_lines < 60 && $urandom_range(0, 1) == 1) begin
            send_line(1'b1, pattern_line(1000 + i), 16'h0);
            drs_lines++;
          end else begin
            send_line(1'b0, pattern_line(2000 + i), 16'($urandom));
          end
          wait_edges($urandom_range(0, 2));
        end
        while (drs_lines < 60) begin
          send_line(1'b1, pattern_line(3000 + drs_lines), 16'h0);
          drs_lines++;
        end
      end
      begin
        for (int i = 0; i < 900; i++) begin
          rx_txcrd_req = 4'($urandom_range(0, 1));
          rx_txcrd_rsp = 4'($urandom_range(0, 1));
          rx_txcrd_ndr = 4'($urandom_range(0, 1));
          rx_txcrd_dh = 4'($urandom_range(0, 1));
          rx_txcrd_drs = 4'($urandom_range(0, 1));
          rx_rxcrd_req = 4'($urandom_range(0, 2));
          rx_rxcrd_rsp = 4'($urandom_range(0, 2));
          rx_rxcrd_data = 4'($urandom_range(0, 2));
          rx_ack = ($urandom_range(0, 3) == 0);
          arb_stall = ($urandom_range(0, 9) == 0);
          given_req += int'(rx_rxcrd_req);
          given_rsp += int'(rx_rxcrd_rsp);
          given_data += int'(rx_rxcrd_data);
          given_acks += int'(rx_ack);
          @(negedge clk_core);
        end
        rx_txcrd_req = 4'd15;
        rx_txcrd_rsp = 4'd15;
        rx_txcrd_ndr = 4'd15;
        rx_txcrd_dh = 4'd15;
        rx_txcrd_drs = 4'd15;
        rx_rxcrd_req = 4'd0;
        rx_rxcrd_rsp = 4'd0;
        rx_rxcrd_data = 4'd0;
        rx_ack = 1'b0;
        arb_stall = 1'b0;
        @(negedge clk_core);
        rx_txcrd_req = 4'd0;
        rx_txcrd_rsp = 4'd0;
        rx_txcrd_ndr = 4'd0;
        rx_txcrd_dh = 4'd0;
        rx_txcrd_drs = 4'd0;
      end
    join
    wait_edges(200);

    check(sent_req.size() == 0 && sent_rsp.size() == 0 && sent_ndr.size() == 0, "random headers sent");
    check(sent_drs.size() == 0 && sent_dh.size() == 0, "random data headers sent");
    check(sent_drs_line.size() == 0 && sent_d2h_line.size() == 0 && owed_chunk.size() == 0,
          "random lines sent");
    check(returned_req == 3 + given_req && returned_rsp == given_rsp && returned_data == given_data,
          "credits returned");
    check(acks == 1 + given_acks, "acks returned");

    // a stream of DRS lines alone
    rx_txcrd_drs = 4'd15;
    rx_txcrd_req = 4'd1;
    wait_edges(8);
    rx_txcrd_drs = 4'd0;
    rx_txcrd_req = 4'd0;
    stream_start = lines_done;
    fork
      for (int i = 0; i < 100; i++)
        send_drs({7'h33, 32'(i)});
      for (int i = 0; i < 100; i++)
        send_line(1'b1, pattern_line(5000 + i), 16'h0);
      begin
        wait (lines_done == stream_start + 10);
        stream_edge = edge_number;
        wait (lines_done == stream_start + 90);
        stream_rate = 80000 / (edge_number - stream_edge);
      end
      begin
        // a request among the lines leaves through the age rule
        wait (lines_done == stream_start + 20);
        @(negedge clk_core);
        send_req(78'h1_2345_6789);
        aged_edge = edge_number;
        while (sent_req.size() != 0)
          @(negedge clk_core);
        check(req_seen_edge - aged_edge <= 8 + 8, "aged request");
        $display("yamuna_txll_smoke: request among lines after %0d edges", req_seen_edge - aged_edge);
      end
    join
    wait_edges(40);
    check(owed_chunk.size() == 0 && sent_drs.size() == 0, "DRS stream sent");
    check(stream_rate >= 800, "DRS lines per kcycle");
    $display("yamuna_txll_smoke: DRS stream %0d lines per kcycle", stream_rate);
    check(scan_out == 8'd0, "scan out");

    $display("yamuna_txll_smoke: %0d flits, %0d control", flits, control_flits);
    $display("yamuna_txll_smoke: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("yamuna_txll_smoke: FAIL timeout");
    $display("yamuna_txll_smoke: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
