module txll_credit
  import txll_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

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
  input  logic                   rx_open,

  // consumption
  input  logic [4:0]             req_dequeue,
  input  logic [4:0]             rsp_dequeue,
  input  logic [4:0]             ndr_dequeue,
  input  logic                   dh_launch,
  input  logic                   drs_launch,

  // flags for the scheduler and the read launch
  output logic [4:1]             req_credit_ge,
  output logic [4:1]             rsp_credit_ge,
  output logic [4:1]             ndr_credit_ge,
  output logic                   dh_credit_ok,
  output logic                   drs_credit_ok,

  // counters for the registers
  output logic [CREDIT_BITS-1:0] credit_req,
  output logic [CREDIT_BITS-1:0] credit_rsp,
  output logic [CREDIT_BITS-1:0] credit_ndr,
  output logic [CREDIT_BITS-1:0] credit_dh,
  output logic [CREDIT_BITS-1:0] credit_drs,

  // returns for the flit header
  input  logic                   take_returns,
  output logic                   returns_waiting,
  output logic [3:0]             return_rsp,
  output logic [3:0]             return_req,
  output logic [3:0]             return_data,
  output logic                   return_ack
);

  // port registers
  logic [3:0] txcrd_req_q;
  logic [3:0] txcrd_rsp_q;
  logic [3:0] txcrd_dh_q;
  logic [3:0] txcrd_ndr_q;
  logic [3:0] txcrd_drs_q;
  logic [3:0] rxcrd_req_q;
  logic [3:0] rxcrd_rsp_q;
  logic [3:0] rxcrd_data_q;
  logic       ack_q;
  logic       counted;

  always_ff @(posedge clk) begin
    txcrd_req_q <= rx_txcrd_req;
    txcrd_rsp_q <= rx_txcrd_rsp;
    txcrd_dh_q <= rx_txcrd_dh;
    txcrd_ndr_q <= rx_txcrd_ndr;
    txcrd_drs_q <= rx_txcrd_drs;
    rxcrd_req_q <= rx_rxcrd_req;
    rxcrd_rsp_q <= rx_rxcrd_rsp;
    rxcrd_data_q <= rx_rxcrd_data;
    ack_q <= rx_ack;
  end

  // Counting starts at the first edge that samples the D2H request ready
  // high, so the samples of that edge already count.
  always_ff @(posedge clk)
    if (!rst_n)
      counted <= 1'b0;
    else
      counted <= counted | rx_open;

  // header-class credits
  function automatic logic [4:1] credit_flags(input logic [CREDIT_BITS:0] base, input int taken);
    logic [4:1] flags;
    for (int k = 1; k <= 4; k++)
      flags[k] = base >= (CREDIT_BITS + 1)'(taken + k);
    return flags;
  endfunction

  // Counters take each header dequeue one edge late, so the scheduler's
  // dequeue only loads a small register here. The flags allow for the
  // dequeue still pending.
  logic [CREDIT_BITS-1:0] req_q;
  logic [CREDIT_BITS-1:0] rsp_q;
  logic [CREDIT_BITS-1:0] ndr_q;
  logic [CREDIT_BITS-1:0] dh_q;
  logic [CREDIT_BITS-1:0] drs_q;
  logic [2:0]             req_pending;
  logic [2:0]             rsp_pending;
  logic [2:0]             ndr_pending;
  logic [CREDIT_BITS:0]   req_base;
  logic [CREDIT_BITS:0]   rsp_base;
  logic [CREDIT_BITS:0]   ndr_base;
  logic [CREDIT_BITS:0]   dh_base;
  logic [CREDIT_BITS:0]   drs_base;

  function automatic logic [2:0] binary(input logic [4:0] one_hot);
    logic [2:0] count;
    count = '0;
    for (int d = 1; d <= 4; d++)
      count |= one_hot[d] ? 3'(d) : 3'd0;
    return count;
  endfunction

  function automatic logic [CREDIT_BITS:0] grant(input logic [3:0] value);
    return (CREDIT_BITS + 1)'(counted ? value : 4'd0);
  endfunction

  assign req_base = {1'b0, req_q} + grant(txcrd_req_q) - (CREDIT_BITS + 1)'(req_pending);
  assign rsp_base = {1'b0, rsp_q} + grant(txcrd_rsp_q) - (CREDIT_BITS + 1)'(rsp_pending);
  assign ndr_base = {1'b0, ndr_q} + grant(txcrd_ndr_q) - (CREDIT_BITS + 1)'(ndr_pending);
  assign dh_base = {1'b0, dh_q} + grant(txcrd_dh_q);
  assign drs_base = {1'b0, drs_q} + grant(txcrd_drs_q);

  logic [4:1] req_ge_next;
  logic [4:1] rsp_ge_next;
  logic [4:1] ndr_ge_next;

  always_comb begin
    req_ge_next = '0;
    rsp_ge_next = '0;
    ndr_ge_next = '0;
    for (int d = 0; d <= 4; d++) begin
      req_ge_next |= req_dequeue[d] ? credit_flags(req_base, d) : '0;
      rsp_ge_next |= rsp_dequeue[d] ? credit_flags(rsp_base, d) : '0;
      ndr_ge_next |= ndr_dequeue[d] ? credit_flags(ndr_base, d) : '0;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      req_q <= '0;
      rsp_q <= '0;
      ndr_q <= '0;
      dh_q <= '0;
      drs_q <= '0;
      req_pending <= '0;
      rsp_pending <= '0;
      ndr_pending <= '0;
      req_credit_ge <= '0;
      rsp_credit_ge <= '0;
      ndr_credit_ge <= '0;
      dh_credit_ok <= 1'b0;
      drs_credit_ok <= 1'b0;
    end else begin
      req_q <= CREDIT_BITS'(req_base);
      rsp_q <= CREDIT_BITS'(rsp_base);
      ndr_q <= CREDIT_BITS'(ndr_base);
      dh_q <= CREDIT_BITS'(dh_base - (CREDIT_BITS + 1)'(dh_launch));
      drs_q <= CREDIT_BITS'(drs_base - (CREDIT_BITS + 1)'(drs_launch));
      req_pending <= binary(req_dequeue);
      rsp_pending <= binary(rsp_dequeue);
      ndr_pending <= binary(ndr_dequeue);
      req_credit_ge <= req_ge_next;
      rsp_credit_ge <= rsp_ge_next;
      ndr_credit_ge <= ndr_ge_next;
      dh_credit_ok <= dh_base > (CREDIT_BITS + 1)'(dh_launch);
      drs_credit_ok <= drs_base > (CREDIT_BITS + 1)'(drs_launch);
    end

  assign credit_req = req_q;
  assign credit_rsp = rsp_q;
  assign credit_ndr = ndr_q;
  assign credit_dh = dh_q;
  assign credit_drs = drs_q;

  // return accumulators
  logic [CREDIT_BITS-1:0] owed_req;
  logic [CREDIT_BITS-1:0] owed_rsp;
  logic [CREDIT_BITS-1:0] owed_data;
  logic [ACK_BITS-1:0]    owed_ack;

  function automatic logic [3:0] at_most_15(input logic [CREDIT_BITS-1:0] value);
    return (value > CREDIT_BITS'(15)) ? 4'd15 : value[3:0];
  endfunction

  logic [3:0]             send_req;
  logic [3:0]             send_rsp;
  logic [3:0]             send_data;
  logic                   send_ack;
  logic [CREDIT_BITS-1:0] kept_req;
  logic [CREDIT_BITS-1:0] kept_rsp;
  logic [CREDIT_BITS-1:0] kept_data;
  logic [ACK_BITS-1:0]    kept_ack;
  logic [CREDIT_BITS-1:0] left_req;
  logic [CREDIT_BITS-1:0] left_rsp;
  logic [CREDIT_BITS-1:0] left_data;
  logic [ACK_BITS-1:0]    left_ack;

  assign send_req = at_most_15(owed_req);
  assign send_rsp = at_most_15(owed_rsp);
  assign send_data = at_most_15(owed_data);
  assign send_ack = owed_ack != '0;

  // both outcomes are prepared, the flit decision picks one
  assign kept_req = owed_req + CREDIT_BITS'(counted ? rxcrd_req_q : 4'd0);
  assign kept_rsp = owed_rsp + CREDIT_BITS'(counted ? rxcrd_rsp_q : 4'd0);
  assign kept_data = owed_data + CREDIT_BITS'(counted ? rxcrd_data_q : 4'd0);
  assign kept_ack = owed_ack + ACK_BITS'(counted & ack_q);
  assign left_req = kept_req - CREDIT_BITS'(send_req);
  assign left_rsp = kept_rsp - CREDIT_BITS'(send_rsp);
  assign left_data = kept_data - CREDIT_BITS'(send_data);
  assign left_ack = kept_ack - ACK_BITS'(send_ack);

  logic waiting_kept;
  logic waiting_left;

  assign waiting_kept = (kept_req != '0) | (kept_rsp != '0) | (kept_data != '0) | (kept_ack != '0);
  assign waiting_left = (left_req != '0) | (left_rsp != '0) | (left_data != '0) | (left_ack != '0);

  always_ff @(posedge clk)
    if (!rst_n) begin
      owed_req <= '0;
      owed_rsp <= '0;
      owed_data <= '0;
      owed_ack <= '0;
      returns_waiting <= 1'b0;
    end else if (take_returns) begin
      owed_req <= left_req;
      owed_rsp <= left_rsp;
      owed_data <= left_data;
      owed_ack <= left_ack;
      returns_waiting <= waiting_left;
    end else begin
      owed_req <= kept_req;
      owed_rsp <= kept_rsp;
      owed_data <= kept_data;
      owed_ack <= kept_ack;
      returns_waiting <= waiting_kept;
    end

  // fields for the flit decided at this edge
  always_ff @(posedge clk)
    if (take_returns) begin
      return_req <= send_req;
      return_rsp <= send_rsp;
      return_data <= send_data;
      return_ack <= send_ack;
    end

endmodule
