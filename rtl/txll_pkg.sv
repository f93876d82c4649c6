package txll_pkg;

  // message widths, valid bit included
  localparam int REQ_BITS = 79;
  localparam int RSP_BITS = 20;
  localparam int DH_BITS = 17;
  localparam int NDR_BITS = 30;
  localparam int DRS_BITS = 40;

  localparam int LINE_BITS = 512;
  localparam int CHUNK_BITS = 128;
  localparam int SLOT_BITS = 128;
  localparam int PAYLOAD_BITS = 512;
  localparam int CRC_BITS = 16;
  localparam int LANE_BITS = 132;
  localparam int CREDIT_BITS = 10;
  localparam int ACK_BITS = 8;

  localparam int RING_ENTRIES = 64;
  localparam int RING_INDEX_BITS = 6;

  // channel numbering, also the aging priority
  localparam int CHANNELS = 5;
  localparam int CH_REQ = 0;
  localparam int CH_RSP = 1;
  localparam int CH_NDR = 2;
  localparam int CH_DRS = 3;
  localparam int CH_DH = 4;

  // ring select, also SRAM address bit 6
  localparam logic RING_D2H = 1'b0;
  localparam logic RING_DRS = 1'b1;

  // header slot formats
  localparam logic [2:0] FMT_H0 = 3'd0;
  localparam logic [2:0] FMT_H1 = 3'd1;
  localparam logic [2:0] FMT_H2 = 3'd2;
  localparam logic [2:0] FMT_H3 = 3'd3;
  localparam logic [2:0] FMT_H4 = 3'd4;
  localparam logic [2:0] FMT_H5 = 3'd5;

  // generic slot formats
  localparam logic [2:0] FMT_G0 = 3'd0;
  localparam logic [2:0] FMT_G1 = 3'd1;
  localparam logic [2:0] FMT_G2 = 3'd2;
  localparam logic [2:0] FMT_G3 = 3'd3;
  localparam logic [2:0] FMT_G4 = 3'd4;
  localparam logic [2:0] FMT_G5 = 3'd5;
  localparam logic [2:0] FMT_G6 = 3'd6;

  // flit header fields
  localparam int HDR_TYPE = 0;
  localparam int HDR_AK = 2;
  localparam int HDR_SLOT0 = 5;
  localparam int HDR_SLOT1 = 8;
  localparam int HDR_SLOT2 = 11;
  localparam int HDR_SLOT3 = 14;
  localparam int HDR_RSP_CRD = 20;
  localparam int HDR_REQ_CRD = 24;
  localparam int HDR_DATA_CRD = 28;

  // field offsets within a header slot
  localparam int H0_DH = 32;
  localparam int H0_RSP0 = 49;
  localparam int H0_RSP1 = 69;
  localparam int H0_NDR = 89;
  localparam int H1_REQ = 32;
  localparam int H1_DH = 111;
  localparam int H2_DH0 = 32;
  localparam int H2_DH1 = 49;
  localparam int H2_DH2 = 66;
  localparam int H2_DH3 = 83;
  localparam int H2_RSP = 100;
  localparam int H3_DRS = 32;
  localparam int H3_NDR = 72;
  localparam int H4_NDR0 = 32;
  localparam int H4_NDR1 = 62;
  localparam int H5_DRS0 = 32;
  localparam int H5_DRS1 = 72;

  // field offsets within a generic slot
  localparam int G1_RSP0 = 0;
  localparam int G1_RSP1 = 20;
  localparam int G1_RSP2 = 40;
  localparam int G1_RSP3 = 60;
  localparam int G2_REQ = 0;
  localparam int G2_DH = 79;
  localparam int G2_RSP = 96;
  localparam int G3_DH0 = 0;
  localparam int G3_DH1 = 17;
  localparam int G3_DH2 = 34;
  localparam int G3_DH3 = 51;
  localparam int G3_RSP = 68;
  localparam int G4_DRS = 0;
  localparam int G4_NDR0 = 40;
  localparam int G4_NDR1 = 70;
  localparam int G5_NDR = 0;
  localparam int G5_DRS0 = 30;
  localparam int G5_DRS1 = 70;
  localparam int G6_DRS0 = 0;
  localparam int G6_DRS1 = 40;
  localparam int G6_DRS2 = 80;

  // What one slot of a decided flit carries. A start is the queue head
  // that fills the channel's first field in the slot. DRS and DH messages
  // only ever sit in one slot of a flit, so they always start at head 0.
  typedef struct packed {
    logic       chunk;
    logic [2:0] chunk_index;
    logic [2:0] format;
    logic [2:0] req_count;
    logic [2:0] rsp_count;
    logic [2:0] ndr_count;
    logic [1:0] drs_count;
    logic [1:0] dh_count;
    logic [1:0] req_start;
    logic [1:0] rsp_start;
    logic [1:0] ndr_start;
  } slot_plan_t;

  // generic slots after a header slot without a data header
  typedef struct packed {
    slot_plan_t slot1;
    slot_plan_t slot2;
    slot_plan_t slot3;
  } generic_plan_t;

  // what the generic slots take, without their layout
  typedef struct packed {
    logic [1:0] cache_slots;
    logic [2:0] req;
    logic [2:0] ndr;
    logic [1:0] drs;
    logic [1:0] new_chunks;
  } generic_take_t;

  function automatic logic [2:0] min1(input logic [2:0] value);
    return (value != 3'd0) ? 3'd1 : 3'd0;
  endfunction

  function automatic logic [2:0] min2(input logic [2:0] value);
    return (value > 3'd2) ? 3'd2 : value;
  endfunction

  function automatic logic [2:0] min3(input logic [2:0] value);
    return (value > 3'd3) ? 3'd3 : value;
  endfunction

  // Messages left after a header slot without a data header fill the
  // generic slots in two groups. CXL.cache uses G1 and G2 (no D2H data
  // header is ever left for them), CXL.mem uses G4, G5 and G6. Within a
  // group the slot counts never rise, so taking the densest slot each time
  // is a merge of the two runs, ties to CXL.cache, and a DRS header ends it.
  // The merge is written in closed form: each CXL.mem slot lands behind the
  // CXL.cache slots that are at least as dense.
  function automatic generic_take_t take_generic(
    input logic [2:0] req,
    input logic [2:0] rsp,
    input logic [2:0] ndr,
    input logic [1:0] drs,
    input logic [1:0] owed_chunks
  );
    generic_take_t take;
    logic [1:0]    free;
    logic          response_run;
    logic          response_alone;
    logic [1:0]    cache_slots;
    logic [1:0]    dense_slots;
    logic [1:0]    denser_slots;
    logic [1:0]    ahead;
    logic [1:0]    mem_slots;
    logic          first_mem;
    logic          second_mem;
    logic          data;

    free = 2'd3 - owed_chunks;
    response_run = rsp >= 3'd2;
    response_alone = rsp == 3'd1 && req == 3'd0;

    // CXL.cache slots, and those that carry two or three messages
    cache_slots = 2'(min3(response_run ? req + 3'd1 : response_alone ? 3'd1 : req));
    dense_slots = 2'(response_run || (rsp == 3'd1 && req != 3'd0));
    denser_slots = 2'(rsp >= 3'd3);

    take = '0;
    if (drs == 2'd0) begin
      first_mem = ndr != 3'd0 && ((ndr >= 3'd2) ? 3'(dense_slots) + 3'd1 <= 3'(free)
                                                : 3'(cache_slots) + 3'd1 <= 3'(free));
      second_mem = ndr >= 3'd3 && ((ndr == 3'd4) ? 3'(dense_slots) + 3'd2 <= 3'(free)
                                                  : 3'(cache_slots) + 3'd2 <= 3'(free));
      mem_slots = 2'(first_mem) + 2'(second_mem);
      take.ndr = second_mem ? ndr : first_mem ? min2(ndr) : 3'd0;
      take.cache_slots = (cache_slots < free - mem_slots) ? cache_slots : free - mem_slots;
    end else begin
      if (drs == 2'd1)
        ahead = (ndr == 3'd0) ? cache_slots : (ndr == 3'd1) ? dense_slots : denser_slots;
      else
        ahead = (ndr == 3'd0) ? dense_slots : denser_slots;
      data = 3'(ahead) + 3'd1 <= 3'(free);
      take.cache_slots = data ? ahead : (cache_slots < free) ? cache_slots : free;
      if (data) begin
        take.ndr = (drs == 2'd1) ? min2(ndr) : min1(ndr);
        take.drs = drs;
        take.new_chunks = free - ahead - 2'd1;
      end
    end
    take.req = (take.cache_slots == 2'd0) ? 3'd0
             : response_run ? 3'(take.cache_slots) - 3'd1
             : (rsp == 3'd1 && req == 3'd0) ? 3'd0
             : 3'(take.cache_slots);
    return take;
  endfunction

  // slot layout of the same merge, for the decision register
  function automatic generic_plan_t layout_generic(
    input logic [2:0] req,
    input logic [2:0] rsp,
    input logic [2:0] ndr,
    input logic [1:0] drs,
    input logic [1:0] owed_chunks,
    input logic       drs_half,
    // verilator lint_off UNUSEDSIGNAL
    input generic_take_t take,
    // verilator lint_on UNUSEDSIGNAL
    input logic [1:0] req_header,
    input logic [1:0] rsp_header,
    input logic [1:0] ndr_header
  );
    generic_plan_t plan;
    logic          response_run;
    logic          response_alone;
    logic [1:0]    cache_slots;
    logic [1:0]    dense_slots;
    logic [1:0]    denser_slots;
    logic [2:0]    first_place;
    logic [2:0]    second_place;
    logic [2:0]    data_place;
    logic          first_mem;
    logic          second_mem;
    logic          first_request;
    slot_plan_t    step;
    logic [2:0]    place;
    logic [2:0]    cache_index;

    response_run = rsp >= 3'd2;
    response_alone = rsp == 3'd1 && req == 3'd0;
    cache_slots = 2'(min3(response_run ? req + 3'd1 : response_alone ? 3'd1 : req));
    dense_slots = 2'(response_run || (rsp == 3'd1 && req != 3'd0));
    denser_slots = 2'(rsp >= 3'd3);
    first_request = !response_run && !response_alone && req != 3'd0;

    // where each CXL.mem slot lands among the free slots
    first_place = (ndr >= 3'd2) ? 3'(dense_slots) : 3'(cache_slots);
    second_place = ((ndr == 3'd4) ? 3'(dense_slots) : 3'(cache_slots)) + 3'd1;
    if (drs == 2'd1)
      data_place = (ndr == 3'd0) ? 3'(cache_slots) : (ndr == 3'd1) ? 3'(dense_slots) : 3'(denser_slots);
    else
      data_place = (ndr == 3'd0) ? 3'(dense_slots) : 3'(denser_slots);
    first_mem = drs == 2'd0 && take.ndr != 3'd0;
    second_mem = drs == 2'd0 && ndr >= 3'd3 && take.ndr == ndr;

    plan = '0;
    for (int s = 1; s <= 3; s++) begin
      step = '0;
      step.format = FMT_G1;
      place = 3'(s - 1) - 3'(owed_chunks);
      cache_index = place - 3'(first_mem && first_place < place) - 3'(second_mem && second_place < place);
      if (s <= int'(owed_chunks)) begin
        step.chunk = 1'b1;
        step.format = FMT_G0;
      end else if (take.drs != 2'd0 && place > data_place) begin
        step.chunk = 1'b1;
        step.format = FMT_G0;
        step.chunk_index = {drs_half, 2'(place - data_place - 3'd1)};
      end else if (take.drs != 2'd0 && place == data_place) begin
        step.format = (drs == 2'd1) ? FMT_G4 : (ndr != 3'd0) ? FMT_G5 : FMT_G6;
        step.ndr_count = take.ndr;
        step.drs_count = drs;
        step.ndr_start = ndr_header;
      end else if (first_mem && place == first_place) begin
        step.format = FMT_G4;
        step.ndr_count = min2(ndr);
        step.ndr_start = ndr_header;
      end else if (second_mem && place == second_place) begin
        step.format = FMT_G4;
        step.ndr_count = ndr - 3'd2;
        step.ndr_start = ndr_header + 2'd2;
      end else if (cache_index < 3'(take.cache_slots)) begin
        if (cache_index == 3'd0) begin
          step.format = (response_run || response_alone) ? FMT_G1 : FMT_G2;
          step.rsp_count = rsp;
          step.req_count = 3'(first_request);
          step.rsp_start = rsp_header;
          step.req_start = req_header;
        end else begin
          step.format = FMT_G2;
          step.req_count = 3'd1;
          step.req_start = req_header + 2'(first_request) + 2'(cache_index) - 2'd1;
        end
      end
      case (s)
        1: plan.slot1 = step;
        2: plan.slot2 = step;
        default: plan.slot3 = step;
      endcase
    end
    return plan;
  endfunction

endpackage
