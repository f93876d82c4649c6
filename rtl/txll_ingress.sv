module txll_ingress
  import txll_pkg::*;
#(
  parameter int DEPTH = 16,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // transaction layer
  input  logic                  tl_d2h_req_valid,
  output logic                  tl_d2h_req_ready,
  input  logic [REQ_BITS-2:0]   tl_d2h_req_hdr,
  input  logic                  tl_d2h_rsp_valid,
  output logic                  tl_d2h_rsp_ready,
  input  logic [RSP_BITS-2:0]   tl_d2h_rsp_hdr,
  input  logic                  tl_s2m_ndr_valid,
  output logic                  tl_s2m_ndr_ready,
  input  logic [NDR_BITS-2:0]   tl_s2m_ndr_hdr,
  input  logic                  tl_s2m_drs_valid,
  output logic                  tl_s2m_drs_ready,
  input  logic [DRS_BITS-2:0]   tl_s2m_drs_hdr,
  input  logic                  tl_data_valid,
  output logic                  tl_data_ready,
  input  logic [LINE_BITS-1:0]  tl_data_line,
  input  logic                  tl_data_drs,
  input  logic [DH_BITS-2:0]    tl_data_dh,

  // occupancy behind the ports
  input  logic [COUNT_BITS-1:0] req_count,
  input  logic [COUNT_BITS-1:0] rsp_count,
  input  logic [COUNT_BITS-1:0] ndr_count,
  input  logic [COUNT_BITS-1:0] drs_count,
  input  logic [COUNT_BITS-1:0] dh_count,
  input  logic [RING_INDEX_BITS:0] d2h_ring_count,
  input  logic [RING_INDEX_BITS:0] drs_ring_count,

  // registered messages
  output logic                  req_push,
  output logic [REQ_BITS-1:0]   req_message,
  output logic                  rsp_push,
  output logic [RSP_BITS-1:0]   rsp_message,
  output logic                  ndr_push,
  output logic [NDR_BITS-1:0]   ndr_message,
  output logic                  drs_push,
  output logic [DRS_BITS-1:0]   drs_message,
  output logic                  line_push,
  output logic                  line_drs,
  output logic [LINE_BITS-1:0]  line_data,
  output logic                  dh_push,
  output logic [DH_BITS-1:0]    dh_message
);

  logic req_ready_q;
  logic rsp_ready_q;
  logic ndr_ready_q;
  logic drs_ready_q;
  logic data_ready_q;

  // ready outputs drop with the reset itself
  assign tl_d2h_req_ready = req_ready_q & rst_n;
  assign tl_d2h_rsp_ready = rsp_ready_q & rst_n;
  assign tl_s2m_ndr_ready = ndr_ready_q & rst_n;
  assign tl_s2m_drs_ready = drs_ready_q & rst_n;
  assign tl_data_ready = data_ready_q & rst_n;

  // header registers
  logic [REQ_BITS-2:0] req_hdr_q;
  logic [RSP_BITS-2:0] rsp_hdr_q;
  logic [NDR_BITS-2:0] ndr_hdr_q;
  logic [DRS_BITS-2:0] drs_hdr_q;

  always_ff @(posedge clk) begin
    req_hdr_q <= tl_d2h_req_hdr;
    rsp_hdr_q <= tl_d2h_rsp_hdr;
    ndr_hdr_q <= tl_s2m_ndr_hdr;
    drs_hdr_q <= tl_s2m_drs_hdr;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      req_push <= 1'b0;
      rsp_push <= 1'b0;
      ndr_push <= 1'b0;
      drs_push <= 1'b0;
      line_push <= 1'b0;
    end else begin
      req_push <= tl_d2h_req_valid & req_ready_q;
      rsp_push <= tl_d2h_rsp_valid & rsp_ready_q;
      ndr_push <= tl_s2m_ndr_valid & ndr_ready_q;
      drs_push <= tl_s2m_drs_valid & drs_ready_q;
      line_push <= tl_data_valid & data_ready_q;
    end

  assign req_message = {req_hdr_q, 1'b1};
  assign rsp_message = {rsp_hdr_q, 1'b1};
  assign ndr_message = {ndr_hdr_q, 1'b1};
  assign drs_message = {drs_hdr_q, 1'b1};

  // line register, loaded only on a transfer
  logic                 line_clock;
  logic [DH_BITS-2:0]   dh_q;

  txll_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (tl_data_valid & data_ready_q),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_data <= tl_data_line;
    line_drs <= tl_data_drs;
    dh_q <= tl_data_dh;
  end

  assign dh_push = line_push & ~line_drs;
  assign dh_message = {dh_q, 1'b1};

  // Ready is granted only with room for the message in the ingress register
  // and one more, because a transfer can still happen at the edge that
  // registers a falling ready. Dequeues in flight are not credited.
  function automatic logic has_room(input int used, input int size);
    return used + 1 <= size;
  endfunction

  always_ff @(posedge clk)
    if (!rst_n) begin
      req_ready_q <= 1'b0;
      rsp_ready_q <= 1'b0;
      ndr_ready_q <= 1'b0;
      drs_ready_q <= 1'b0;
      data_ready_q <= 1'b0;
    end else begin
      req_ready_q <= has_room(int'(req_count) + int'(req_push) + int'(req_ready_q), DEPTH);
      rsp_ready_q <= has_room(int'(rsp_count) + int'(rsp_push) + int'(rsp_ready_q), DEPTH);
      ndr_ready_q <= has_room(int'(ndr_count) + int'(ndr_push) + int'(ndr_ready_q), DEPTH);
      drs_ready_q <= has_room(int'(drs_count) + int'(drs_push) + int'(drs_ready_q), DEPTH);
      data_ready_q <= has_room(int'(d2h_ring_count) + int'(line_push) + int'(data_ready_q), RING_ENTRIES)
                    & has_room(int'(drs_ring_count) + int'(line_push) + int'(data_ready_q), RING_ENTRIES)
                    & has_room(int'(dh_count) + int'(line_push) + int'(data_ready_q), DEPTH);
    end

endmodule
