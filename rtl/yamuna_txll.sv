module yamuna_txll
  import txll_pkg::*;
#(
  parameter int HDR_QUEUE_DEPTH = 24
) (
  // clocks and resets
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // scan
  input  logic                   scan_mode,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]             scan_out,

  // transaction layer
  input  logic                   tl_d2h_req_valid,
  output logic                   tl_d2h_req_ready,
  input  logic [REQ_BITS-2:0]    tl_d2h_req_hdr,
  input  logic                   tl_d2h_rsp_valid,
  output logic                   tl_d2h_rsp_ready,
  input  logic [RSP_BITS-2:0]    tl_d2h_rsp_hdr,
  input  logic                   tl_s2m_ndr_valid,
  output logic                   tl_s2m_ndr_ready,
  input  logic [NDR_BITS-2:0]    tl_s2m_ndr_hdr,
  input  logic                   tl_s2m_drs_valid,
  output logic                   tl_s2m_drs_ready,
  input  logic [DRS_BITS-2:0]    tl_s2m_drs_hdr,
  input  logic                   tl_data_valid,
  output logic                   tl_data_ready,
  input  logic [LINE_BITS-1:0]   tl_data_line,
  input  logic                   tl_data_drs,
  input  logic [DH_BITS-2:0]     tl_data_dh,

  // receive side
  input  logic [3:0]             rx_txcrd_req,
  input  logic [3:0]             rx_txcrd_rsp,
  input  logic [3:0]             rx_txcrd_dh,
  input  logic [3:0]             rx_txcrd_ndr,
  input  logic [3:0]             rx_txcrd_drs,
  input  logic [3:0]             rx_rxcrd_req,
  input  logic [3:0]             rx_rxcrd_rsp,
  input  logic [3:0]             rx_rxcrd_data,
  input  logic                   rx_ack,

  // ARB/MUX
  input  logic                   arb_stall,

  // lanes
  output logic [LANE_BITS-1:0]   lane0_data,
  output logic [LANE_BITS-1:0]   lane1_data,
  output logic [LANE_BITS-1:0]   lane2_data,
  output logic [LANE_BITS-1:0]   lane3_data,
  output logic                   lane0_valid,
  output logic                   lane1_valid,
  output logic                   lane2_valid,
  output logic                   lane3_valid,
  output logic                   lck0,
  output logic                   lck1,
  output logic                   lck2,
  output logic                   lck3,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

  localparam int COUNT_BITS = $clog2(HDR_QUEUE_DEPTH + 1);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic rst_n;
  logic prst_n;

  txll_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  txll_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (prst_n)
  );

  // ingress
  logic                      req_push;
  logic [REQ_BITS-1:0]       req_message;
  logic                      rsp_push;
  logic [RSP_BITS-1:0]       rsp_message;
  logic                      ndr_push;
  logic [NDR_BITS-1:0]       ndr_message;
  logic                      drs_push;
  logic [DRS_BITS-1:0]       drs_message;
  logic                      dh_push;
  logic [DH_BITS-1:0]        dh_message;
  logic                      line_push;
  logic                      line_drs;
  logic [LINE_BITS-1:0]      line_data;
  logic [COUNT_BITS-1:0]     req_count;
  logic [COUNT_BITS-1:0]     rsp_count;
  logic [COUNT_BITS-1:0]     ndr_count;
  logic [COUNT_BITS-1:0]     drs_count;
  logic [COUNT_BITS-1:0]     dh_count;
  logic [RING_INDEX_BITS:0]  d2h_ring_count;
  logic [RING_INDEX_BITS:0]  drs_ring_count;

  txll_ingress #(
    .DEPTH (HDR_QUEUE_DEPTH)
  ) u_ingress (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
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
    .req_count        (req_count),
    .rsp_count        (rsp_count),
    .ndr_count        (ndr_count),
    .drs_count        (drs_count),
    .dh_count         (dh_count),
    .d2h_ring_count   (d2h_ring_count),
    .drs_ring_count   (drs_ring_count),
    .req_push         (req_push),
    .req_message      (req_message),
    .rsp_push         (rsp_push),
    .rsp_message      (rsp_message),
    .ndr_push         (ndr_push),
    .ndr_message      (ndr_message),
    .drs_push         (drs_push),
    .drs_message      (drs_message),
    .line_push        (line_push),
    .line_drs         (line_drs),
    .line_data        (line_data),
    .dh_push          (dh_push),
    .dh_message       (dh_message)
  );

  // header queues
  logic [4:0]          req_dequeue;
  logic [4:0]          rsp_dequeue;
  logic [4:0]          ndr_dequeue;
  logic [4:0]          drs_dequeue;
  logic [4:0]          dh_dequeue;
  logic [4:1]          req_queue_ge;
  logic [4:1]          rsp_queue_ge;
  logic [4:1]          ndr_queue_ge;
  logic [REQ_BITS-1:0] req_head [4];
  logic [RSP_BITS-1:0] rsp_head [4];
  logic [NDR_BITS-1:0] ndr_head [4];
  logic [DRS_BITS-1:0] drs_head [2];
  logic [DH_BITS-1:0]  dh_head [2];

  txll_hdr_queue #(
    .WIDTH (REQ_BITS),
    .DEPTH (HDR_QUEUE_DEPTH)
  ) u_req_queue (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (req_push),
    .push_data (req_message),
    .dequeue   (req_dequeue),
    .count     (req_count),
    .count_ge  (req_queue_ge),
    .head      (req_head)
  );

  txll_hdr_queue #(
    .WIDTH (RSP_BITS),
    .DEPTH (HDR_QUEUE_DEPTH)
  ) u_rsp_queue (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rsp_push),
    .push_data (rsp_message),
    .dequeue   (rsp_dequeue),
    .count     (rsp_count),
    .count_ge  (rsp_queue_ge),
    .head      (rsp_head)
  );

  txll_hdr_queue #(
    .WIDTH (NDR_BITS),
    .DEPTH (HDR_QUEUE_DEPTH)
  ) u_ndr_queue (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (ndr_push),
    .push_data (ndr_message),
    .dequeue   (ndr_dequeue),
    .count     (ndr_count),
    .count_ge  (ndr_queue_ge),
    .head      (ndr_head)
  );

  // data headers go by their lines, so their at-least flags are not needed
  // verilator lint_off PINCONNECTEMPTY
  txll_hdr_queue #(
    .WIDTH (DRS_BITS),
    .DEPTH (HDR_QUEUE_DEPTH),
    .HEADS (2)
  ) u_drs_queue (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (drs_push),
    .push_data (drs_message),
    .dequeue   (drs_dequeue),
    .count     (drs_count),
    .count_ge  (),
    .head      (drs_head)
  );

  txll_hdr_queue #(
    .WIDTH (DH_BITS),
    .DEPTH (HDR_QUEUE_DEPTH),
    .HEADS (2)
  ) u_dh_queue (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (dh_push),
    .push_data (dh_message),
    .dequeue   (dh_dequeue),
    .count     (dh_count),
    .count_ge  (),
    .head      (dh_head)
  );
  // verilator lint_on PINCONNECTEMPTY

  // credits
  logic [4:1]             req_credit_ge;
  logic [4:1]             rsp_credit_ge;
  logic [4:1]             ndr_credit_ge;
  logic                   dh_credit_ok;
  logic                   drs_credit_ok;
  logic                   dh_launch;
  logic                   drs_launch;
  logic [CREDIT_BITS-1:0] credit_req;
  logic [CREDIT_BITS-1:0] credit_rsp;
  logic [CREDIT_BITS-1:0] credit_ndr;
  logic [CREDIT_BITS-1:0] credit_dh;
  logic [CREDIT_BITS-1:0] credit_drs;
  logic                   take_returns;
  logic                   returns_waiting;
  logic [3:0]             return_rsp;
  logic [3:0]             return_req;
  logic [3:0]             return_data;
  logic                   return_ack;

  txll_credit u_credit (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .rx_txcrd_req    (rx_txcrd_req),
    .rx_txcrd_rsp    (rx_txcrd_rsp),
    .rx_txcrd_dh     (rx_txcrd_dh),
    .rx_txcrd_ndr    (rx_txcrd_ndr),
    .rx_txcrd_drs    (rx_txcrd_drs),
    .rx_rxcrd_req    (rx_rxcrd_req),
    .rx_rxcrd_rsp    (rx_rxcrd_rsp),
    .rx_rxcrd_data   (rx_rxcrd_data),
    .rx_ack          (rx_ack),
    .rx_open         (tl_d2h_req_ready),
    .req_dequeue     (req_dequeue),
    .rsp_dequeue     (rsp_dequeue),
    .ndr_dequeue     (ndr_dequeue),
    .dh_launch       (dh_launch),
    .drs_launch      (drs_launch),
    .req_credit_ge   (req_credit_ge),
    .rsp_credit_ge   (rsp_credit_ge),
    .ndr_credit_ge   (ndr_credit_ge),
    .dh_credit_ok    (dh_credit_ok),
    .drs_credit_ok   (drs_credit_ok),
    .credit_req      (credit_req),
    .credit_rsp      (credit_rsp),
    .credit_ndr      (credit_ndr),
    .credit_dh       (credit_dh),
    .credit_drs      (credit_drs),
    .take_returns    (take_returns),
    .returns_waiting (returns_waiting),
    .return_rsp      (return_rsp),
    .return_req      (return_req),
    .return_data     (return_data),
    .return_ack      (return_ack)
  );

  // data buffer and staging
  logic                 read_data_valid;
  logic                 read_data_ring;
  logic                 read_data_valid_next;
  logic                 read_data_ring_next;
  logic [LINE_BITS-1:0] read_data_line;
  logic [1:0]           stage_load;
  logic [CHUNK_BITS-1:0] chunk [8];

  txll_data_buffer #(
    .DEPTH (HDR_QUEUE_DEPTH)
  ) u_data_buffer (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .line_push       (line_push),
    .line_drs        (line_drs),
    .line_data       (line_data),
    .drs_header_push (drs_push),
    .d2h_ring_count  (d2h_ring_count),
    .drs_ring_count  (drs_ring_count),
    .dh_credit_ok    (dh_credit_ok),
    .drs_credit_ok   (drs_credit_ok),
    .dh_launch       (dh_launch),
    .drs_launch      (drs_launch),
    .read_data_drain (stage_load != 2'b00),
    .read_data_valid      (read_data_valid),
    .read_data_ring       (read_data_ring),
    .read_data_valid_next (read_data_valid_next),
    .read_data_ring_next  (read_data_ring_next),
    .read_data_line       (read_data_line)
  );

  txll_stage u_stage (
    .clk     (clk_core),
    .scan_en (scan_en),
    .load    (stage_load),
    .line    (read_data_line),
    .chunk   (chunk)
  );

  // scheduler
  logic       ctrl_tx_enable;
  logic [7:0] ctrl_age_limit;
  logic       event_stall;
  logic       flit_valid;
  logic       flit_all_data;
  logic       flit_control;
  slot_plan_t [3:0] flit_slot;

  txll_scheduler u_scheduler (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .arb_stall       (arb_stall),
    .tx_enable       (ctrl_tx_enable),
    .age_limit       (ctrl_age_limit),
    .event_stall     (event_stall),
    .req_queue_ge    (req_queue_ge),
    .rsp_queue_ge    (rsp_queue_ge),
    .ndr_queue_ge    (ndr_queue_ge),
    .req_credit_ge   (req_credit_ge),
    .rsp_credit_ge   (rsp_credit_ge),
    .ndr_credit_ge   (ndr_credit_ge),
    .returns_waiting (returns_waiting),
    .req_dequeue     (req_dequeue),
    .rsp_dequeue     (rsp_dequeue),
    .ndr_dequeue     (ndr_dequeue),
    .drs_dequeue     (drs_dequeue),
    .dh_dequeue      (dh_dequeue),
    .take_returns    (take_returns),
    .read_data_valid      (read_data_valid),
    .read_data_ring       (read_data_ring),
    .read_data_valid_next (read_data_valid_next),
    .read_data_ring_next  (read_data_ring_next),
    .stage_load           (stage_load),
    .flit_valid      (flit_valid),
    .flit_all_data   (flit_all_data),
    .flit_control    (flit_control),
    .flit_slot       (flit_slot)
  );

  // packer
  logic                    payload_valid;
  logic [PAYLOAD_BITS-1:0] payload;
  logic                    event_flit;
  logic                    event_control_flit;
  logic                    event_line;

  txll_packer u_packer (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .req_head           (req_head),
    .rsp_head           (rsp_head),
    .ndr_head           (ndr_head),
    .drs_head           (drs_head),
    .dh_head            (dh_head),
    .flit_valid         (flit_valid),
    .flit_all_data      (flit_all_data),
    .flit_control       (flit_control),
    .flit_slot          (flit_slot),
    .chunk              (chunk),
    .return_rsp         (return_rsp),
    .return_req         (return_req),
    .return_data        (return_data),
    .return_ack         (return_ack),
    .payload_valid      (payload_valid),
    .payload            (payload),
    .event_flit         (event_flit),
    .event_control_flit (event_control_flit),
    .event_line         (event_line)
  );

  // CRC and lanes
  logic [CRC_BITS-1:0]              crc;
  logic [PAYLOAD_BITS+CRC_BITS-1:0] flit;

  txll_crc u_crc (
    .payload (payload),
    .crc     (crc)
  );

  assign flit = {crc, payload};

  txll_lane_tx #(
    .LANE (0)
  ) u_lane0 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .flit_valid (payload_valid),
    .flit_bits  (flit[0 +: LANE_BITS]),
    .lane_data  (lane0_data),
    .lane_valid (lane0_valid),
    .lane_clock (lck0)
  );

  txll_lane_tx #(
    .LANE (1)
  ) u_lane1 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .flit_valid (payload_valid),
    .flit_bits  (flit[LANE_BITS +: LANE_BITS]),
    .lane_data  (lane1_data),
    .lane_valid (lane1_valid),
    .lane_clock (lck1)
  );

  txll_lane_tx #(
    .LANE (2)
  ) u_lane2 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .flit_valid (payload_valid),
    .flit_bits  (flit[2*LANE_BITS +: LANE_BITS]),
    .lane_data  (lane2_data),
    .lane_valid (lane2_valid),
    .lane_clock (lck2)
  );

  txll_lane_tx #(
    .LANE (3)
  ) u_lane3 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .flit_valid (payload_valid),
    .flit_bits  (flit[3*LANE_BITS +: LANE_BITS]),
    .lane_data  (lane3_data),
    .lane_valid (lane3_valid),
    .lane_clock (lck3)
  );

  // registers
  txll_apb_regs u_apb_regs (
    .pclk               (pclk),
    .prst_n             (prst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk_core),
    .rst_n              (rst_n),
    .ctrl_tx_enable     (ctrl_tx_enable),
    .ctrl_age_limit     (ctrl_age_limit),
    .event_flit         (event_flit),
    .event_control_flit (event_control_flit),
    .event_line         (event_line),
    .event_stall        (event_stall),
    .credit_req         (credit_req),
    .credit_rsp         (credit_rsp),
    .credit_ndr         (credit_ndr),
    .credit_dh          (credit_dh),
    .credit_drs         (credit_drs)
  );

endmodule
