module txll_packer
  import txll_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // queue heads, captured with the decision
  input  logic [REQ_BITS-1:0]     req_head [4],
  input  logic [RSP_BITS-1:0]     rsp_head [4],
  input  logic [NDR_BITS-1:0]     ndr_head [4],
  input  logic [DRS_BITS-1:0]     drs_head [2],
  input  logic [DH_BITS-1:0]      dh_head [2],

  // decision register
  input  logic                    flit_valid,
  input  logic                    flit_all_data,
  input  logic                    flit_control,
  input  slot_plan_t [3:0]        flit_slot,

  // staging and returns
  input  logic [CHUNK_BITS-1:0]   chunk [8],
  input  logic [3:0]              return_rsp,
  input  logic [3:0]              return_req,
  input  logic [3:0]              return_data,
  input  logic                    return_ack,

  // slot register
  output logic                    payload_valid,
  output logic [PAYLOAD_BITS-1:0] payload,
  output logic                    event_flit,
  output logic                    event_control_flit,
  output logic                    event_line
);

  // Only two data headers of a channel can be in one flit, because staging
  // holds two lines, so only two heads of those queues are captured.
  logic [REQ_BITS-1:0] req_message [4];
  logic [RSP_BITS-1:0] rsp_message [4];
  logic [NDR_BITS-1:0] ndr_message [4];
  logic [DRS_BITS-1:0] drs_message [2];
  logic [DH_BITS-1:0]  dh_message [2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      req_message[j] <= req_head[j];
      rsp_message[j] <= rsp_head[j];
      ndr_message[j] <= ndr_head[j];
    end
    for (int j = 0; j < 2; j++) begin
      drs_message[j] <= drs_head[j];
      dh_message[j] <= dh_head[j];
    end
  end

  // fields of each slot, in field order
  logic [SLOT_BITS-1:0] slot [4];
  logic [3:0]           last_chunk;

  // which captured head fills field j of a channel: one-hot, empty past the count
  function automatic logic [3:0] field_select(input logic [1:0] start, input logic [2:0] count, input int j);
    logic [3:0] select;
    select = '0;
    for (int i = 0; i < 4; i++)
      select[i] = (3'(j) < count) && (i == int'(start) + j);
    return select;
  endfunction

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic [REQ_BITS-1:0] req [4];
    logic [RSP_BITS-1:0] rsp [4];
    logic [NDR_BITS-1:0] ndr [4];
    logic [DRS_BITS-1:0] drs [4];
    logic [DH_BITS-1:0]  dh [4];

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        logic [3:0] req_select;
        logic [3:0] rsp_select;
        logic [3:0] ndr_select;
        logic [3:0] drs_select;
        logic [3:0] dh_select;
        req_select = field_select(flit_slot[s].req_start, flit_slot[s].req_count, j);
        rsp_select = field_select(flit_slot[s].rsp_start, flit_slot[s].rsp_count, j);
        ndr_select = field_select(flit_slot[s].ndr_start, flit_slot[s].ndr_count, j);
        drs_select = field_select(2'd0, 3'(flit_slot[s].drs_count), j);
        dh_select = field_select(2'd0, 3'(flit_slot[s].dh_count), j);
        req[j] = '0;
        rsp[j] = '0;
        ndr[j] = '0;
        drs[j] = '0;
        dh[j] = '0;
        for (int i = 0; i < 4; i++) begin
          req[j] |= req_select[i] ? req_message[i] : '0;
          rsp[j] |= rsp_select[i] ? rsp_message[i] : '0;
          ndr[j] |= ndr_select[i] ? ndr_message[i] : '0;
        end
        for (int i = 0; i < 2; i++) begin
          drs[j] |= drs_select[i] ? drs_message[i] : '0;
          dh[j] |= dh_select[i] ? dh_message[i] : '0;
        end
      end
    end

    // formats
    logic [SLOT_BITS-1:0] fields;

    always_comb begin
      fields = '0;
      if (s == 0) begin
        case (flit_slot[s].format)
          FMT_H0: begin
            fields[H0_DH +: DH_BITS] = dh[0];
            fields[H0_RSP0 +: RSP_BITS] = rsp[0];
            fields[H0_RSP1 +: RSP_BITS] = rsp[1];
            fields[H0_NDR +: NDR_BITS] = ndr[0];
          end
          FMT_H1: begin
            fields[H1_REQ +: REQ_BITS] = req[0];
            fields[H1_DH +: DH_BITS] = dh[0];
          end
          FMT_H2: begin
            fields[H2_DH0 +: DH_BITS] = dh[0];
            fields[H2_DH1 +: DH_BITS] = dh[1];
            fields[H2_DH2 +: DH_BITS] = dh[2];
            fields[H2_DH3 +: DH_BITS] = dh[3];
            fields[H2_RSP +: RSP_BITS] = rsp[0];
          end
          FMT_H3: begin
            fields[H3_DRS +: DRS_BITS] = drs[0];
            fields[H3_NDR +: NDR_BITS] = ndr[0];
          end
          FMT_H4: begin
            fields[H4_NDR0 +: NDR_BITS] = ndr[0];
            fields[H4_NDR1 +: NDR_BITS] = ndr[1];
          end
          FMT_H5: begin
            fields[H5_DRS0 +: DRS_BITS] = drs[0];
            fields[H5_DRS1 +: DRS_BITS] = drs[1];
          end
          default: ;
        endcase
      end else begin
        case (flit_slot[s].format)
          FMT_G1: begin
            fields[G1_RSP0 +: RSP_BITS] = rsp[0];
            fields[G1_RSP1 +: RSP_BITS] = rsp[1];
            fields[G1_RSP2 +: RSP_BITS] = rsp[2];
            fields[G1_RSP3 +: RSP_BITS] = rsp[3];
          end
          FMT_G2: begin
            fields[G2_REQ +: REQ_BITS] = req[0];
            fields[G2_DH +: DH_BITS] = dh[0];
            fields[G2_RSP +: RSP_BITS] = rsp[0];
          end
          FMT_G3: begin
            fields[G3_DH0 +: DH_BITS] = dh[0];
            fields[G3_DH1 +: DH_BITS] = dh[1];
            fields[G3_DH2 +: DH_BITS] = dh[2];
            fields[G3_DH3 +: DH_BITS] = dh[3];
            fields[G3_RSP +: RSP_BITS] = rsp[0];
          end
          FMT_G4: begin
            fields[G4_DRS +: DRS_BITS] = drs[0];
            fields[G4_NDR0 +: NDR_BITS] = ndr[0];
            fields[G4_NDR1 +: NDR_BITS] = ndr[1];
          end
          FMT_G5: begin
            fields[G5_NDR +: NDR_BITS] = ndr[0];
            fields[G5_DRS0 +: DRS_BITS] = drs[0];
            fields[G5_DRS1 +: DRS_BITS] = drs[1];
          end
          FMT_G6: begin
            fields[G6_DRS0 +: DRS_BITS] = drs[0];
            fields[G6_DRS1 +: DRS_BITS] = drs[1];
            fields[G6_DRS2 +: DRS_BITS] = drs[2];
          end
          default: ;
        endcase
      end
    end

    // chunk crossbar
    logic [CHUNK_BITS-1:0] data;

    always_comb begin
      data = '0;
      for (int i = 0; i < 8; i++)
        if (flit_slot[s].chunk_index == 3'(i))
          data = chunk[i];
    end

    assign slot[s] = flit_slot[s].chunk ? data : (flit_control ? '0 : fields);
    assign last_chunk[s] = flit_slot[s].chunk & (flit_slot[s].chunk_index[1:0] == 2'd3);
  end

  // flit header
  logic [31:0] flit_header;

  always_comb begin
    flit_header = '0;
    flit_header[HDR_TYPE] = flit_control;
    flit_header[HDR_AK] = return_ack;
    if (!flit_control) begin
      flit_header[HDR_SLOT0 +: 3] = flit_slot[0].format;
      flit_header[HDR_SLOT1 +: 3] = flit_slot[1].format;
      flit_header[HDR_SLOT2 +: 3] = flit_slot[2].format;
      flit_header[HDR_SLOT3 +: 3] = flit_slot[3].format;
    end
    flit_header[HDR_RSP_CRD +: 4] = return_rsp;
    flit_header[HDR_REQ_CRD +: 4] = return_req;
    flit_header[HDR_DATA_CRD +: 4] = return_data;
  end

  logic [PAYLOAD_BITS-1:0] payload_next;

  always_comb begin
    payload_next = {slot[3], slot[2], slot[1], slot[0]};
    if (!flit_all_data)
      payload_next[31:0] = flit_header;
    if (flit_control)
      payload_next[PAYLOAD_BITS-1:32] = '0;
  end

  // slot register
  always_ff @(posedge clk)
    if (!rst_n) begin
      payload_valid <= 1'b0;
      event_control_flit <= 1'b0;
      event_line <= 1'b0;
    end else begin
      payload_valid <= flit_valid;
      event_control_flit <= flit_valid & flit_control;
      event_line <= flit_valid & (last_chunk != 4'b0000);
    end

  always_ff @(posedge clk)
    payload <= payload_next;

  assign event_flit = payload_valid;

endmodule
