module txll_scheduler
  import txll_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // control
  input  logic             arb_stall,
  input  logic             tx_enable,
  input  logic [7:0]       age_limit,
  output logic             event_stall,

  // queue heads and credits
  input  logic [4:1]       req_queue_ge,
  input  logic [4:1]       rsp_queue_ge,
  input  logic [4:1]       ndr_queue_ge,
  input  logic [4:1]       req_credit_ge,
  input  logic [4:1]       rsp_credit_ge,
  input  logic [4:1]       ndr_credit_ge,
  input  logic             returns_waiting,
  output logic [4:0]       req_dequeue,
  output logic [4:0]       rsp_dequeue,
  output logic [4:0]       ndr_dequeue,
  output logic [4:0]       drs_dequeue,
  output logic [4:0]       dh_dequeue,
  output logic             take_returns,

  // lines
  input  logic             read_data_valid,
  input  logic             read_data_ring,
  input  logic             read_data_valid_next,
  input  logic             read_data_ring_next,
  output logic [1:0]       stage_load,

  // decision register
  output logic             flit_valid,
  output logic             flit_all_data,
  output logic             flit_control,
  output slot_plan_t [3:0] flit_slot
);

  // arb_stall port register
  logic stall_q;

  always_ff @(posedge clk)
    if (!rst_n)
      stall_q <= 1'b0;
    else
      stall_q <= arb_stall;

  // staging state
  logic [1:0] full;
  logic [1:0] headed;
  logic [1:0] ring;
  logic       older;
  logic [2:0] pointer;

  // channel availability, as at-least flags
  logic [4:1] req_ge;
  logic [4:1] rsp_ge;
  logic [4:1] ndr_ge;
  logic [2:1] drs_ge;
  logic [2:1] dh_ge;

  assign req_ge = req_queue_ge & req_credit_ge;
  assign rsp_ge = rsp_queue_ge & rsp_credit_ge;
  assign ndr_ge = ndr_queue_ge & ndr_credit_ge;

  // Lines in the packer path and owed chunks. These flags are kept in
  // registers, loaded from the next staging state, so the decision starts
  // from flops rather than from gates on the staging state.
  logic       free_half;
  logic       load_half;
  logic       read_data_usable;
  logic [1:0] first_half;
  logic       owed_some;
  logic       owed_four;
  logic [1:0] owed;

  assign load_half = full[0];
  assign read_data_usable = read_data_valid & free_half;
  assign stage_load[0] = read_data_usable & ~load_half;
  assign stage_load[1] = read_data_usable & load_half;

  function automatic logic [2:0] level(input logic [4:1] flags);
    return flags[4] ? 3'd4 : flags[3] ? 3'd3 : flags[2] ? 3'd2 : flags[1] ? 3'd1 : 3'd0;
  endfunction

  logic [2:0] req_available;
  logic [2:0] rsp_available;
  logic [2:0] ndr_available;
  logic [1:0] drs_available;
  logic [1:0] dh_available;
  logic [1:0] drs_generic;
  logic [2:1] drs_lines;
  logic [2:1] dh_lines;

  assign req_available = level(req_ge);
  assign rsp_available = level(rsp_ge);
  assign ndr_available = level(ndr_ge);
  assign drs_available = 2'(level({2'b00, drs_lines}));
  assign dh_available = 2'(level({2'b00, dh_lines}));

  logic current;

  assign current = pointer[2];

  // flit kind
  logic go;
  logic any_message;
  logic send_all_data;
  logic send_protocol;
  logic send_control;
  logic send_flit;

  assign go = ~stall_q & tx_enable;
  assign any_message = req_ge[1] | rsp_ge[1] | ndr_ge[1] | drs_ge[1] | dh_ge[1];
  assign send_all_data = go & owed_four;
  assign send_protocol = go & ~owed_four & (any_message | owed_some);
  assign send_control = go & ~owed_some & ~any_message & returns_waiting;
  assign send_flit = send_all_data | send_protocol | send_control;
  assign take_returns = send_protocol | send_control;

  // stall counted only where the scheduler would otherwise have sent
  assign event_stall = stall_q & tx_enable & (any_message | owed_some | returns_waiting);

  // aging
  logic [CHANNELS-1:0] aged;
  logic [CHANNELS-1:0] available;
  logic [CHANNELS-1:0] aged_first;

  assign available[CH_REQ] = req_ge[1];
  assign available[CH_RSP] = rsp_ge[1];
  assign available[CH_NDR] = ndr_ge[1];
  assign available[CH_DRS] = drs_ge[1];
  assign available[CH_DH] = dh_ge[1];

  // Aged channels take turns, starting after the one that had the last
  // header slot. A fixed order would let a low channel whose head ages again
  // before every header slot (age_limit 1) keep every slot from the others.
  logic [CHANNELS-1:0] aged_ready;
  logic [CHANNELS-1:0] after_served;
  logic [CHANNELS-1:0] aged_turn;

  assign aged_ready = aged & available;
  assign aged_turn = aged_ready & after_served;

  always_comb begin
    aged_first = '0;
    for (int c = CHANNELS - 1; c >= 0; c--)
      if (aged_ready[c])
        aged_first = CHANNELS'(1) << c;
    if (aged_turn != '0) begin
      aged_first = '0;
      for (int c = CHANNELS - 1; c >= 0; c--)
        if (aged_turn[c])
          aged_first = CHANNELS'(1) << c;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      after_served <= '0;
    else if (send_protocol & (aged_first != '0))
      for (int c = 0; c < CHANNELS; c++)
        after_served[c] <= (aged_first & ((CHANNELS'(1) << c) - CHANNELS'(1))) != '0;

  // While an aged head waits, a flit starts at most one line, and only in its
  // header slot. Two new lines leave up to eight chunks owed, and the two
  // all-data flits that follow would push the aged heads past their bound.
  logic aged_waiting;

  assign aged_waiting = aged_ready != '0;
  assign dh_lines = {dh_ge[2] & ~aged_waiting, dh_ge[1]};
  assign drs_lines = {drs_ge[2] & ~aged_waiting, drs_ge[1]};
  assign drs_generic = aged_waiting ? 2'd0 : drs_available;

  // header slot: messages per format, as at-least flags
  logic [4:1] header_count [6];

  assign header_count[0] = {dh_ge[1] & rsp_ge[2] & ndr_ge[1],
                            (rsp_ge[2] & (dh_ge[1] | ndr_ge[1])) | (dh_ge[1] & rsp_ge[1] & ndr_ge[1]),
                            rsp_ge[2] | (dh_ge[1] & (rsp_ge[1] | ndr_ge[1])) | (rsp_ge[1] & ndr_ge[1]),
                            dh_ge[1] | rsp_ge[1] | ndr_ge[1]};
  assign header_count[1] = {2'b00, req_ge[1] & dh_ge[1], req_ge[1] | dh_ge[1]};
  assign header_count[2] = {1'b0, dh_lines[2] & rsp_ge[1], dh_lines[2] | (dh_ge[1] & rsp_ge[1]), dh_ge[1] | rsp_ge[1]};
  assign header_count[3] = {2'b00, drs_ge[1] & ndr_ge[1], drs_ge[1] | ndr_ge[1]};
  assign header_count[4] = {2'b00, ndr_ge[2], ndr_ge[1]};
  assign header_count[5] = {2'b00, drs_lines[2], drs_ge[1]};

  // formats an aged channel allows
  logic [5:0] allowed;

  always_comb begin
    case (1'b1)
      aged_first[CH_REQ]: allowed = 6'b000010;
      aged_first[CH_RSP]: allowed = 6'b000101;
      aged_first[CH_NDR]: allowed = 6'b011001;
      aged_first[CH_DRS]: allowed = 6'b101000;
      aged_first[CH_DH]: allowed = 6'b000111;
      default: allowed = 6'b111111;
    endcase
  end

  // ties go to the earlier format in the order H0, H1, H2, H5, H3, H4
  function automatic int tie_rank(input int format);
    case (format)
      3: return 4;
      4: return 5;
      5: return 3;
      default: return format;
    endcase
  endfunction

  function automatic logic at_least(input logic [4:1] first, input logic [4:1] second);
    return (first | ~second) == 4'b1111;
  endfunction

  function automatic logic more(input logic [4:1] first, input logic [4:1] second);
    return first[1] & at_least({1'b1, first[4:2]}, second);
  endfunction

  logic [5:0] header_select;

  always_comb begin
    for (int f = 0; f < 6; f++) begin
      header_select[f] = allowed[f];
      for (int g = 0; g < 6; g++)
        if (g != f) begin
          if (tie_rank(g) < tie_rank(f))
            header_select[f] &= ~allowed[g] | more(header_count[f], header_count[g]);
          else
            header_select[f] &= ~allowed[g] | at_least(header_count[f], header_count[g]);
        end
    end
  end

  // The header slot decides which of eight cases the flit falls in. Five
  // carry a data header there, so the generic slots only hold data, and for
  // the other three the generic slots are planned from what is left.
  logic h0_data;
  logic h1_data;
  logic h2_data;
  logic h3_data;
  logic h5_data;
  logic h0_plain;
  logic h1_plain;
  logic h4_plain;
  logic slot0_data;
  logic slot0_ring;

  assign h0_data = header_select[0] & dh_ge[1];
  assign h1_data = header_select[1] & dh_ge[1];
  assign h2_data = header_select[2];
  assign h3_data = header_select[3];
  assign h5_data = header_select[5];
  assign h0_plain = header_select[0] & ~dh_ge[1];
  assign h1_plain = header_select[1] & ~dh_ge[1];
  assign h4_plain = header_select[4];
  assign slot0_data = h0_data | h1_data | h2_data | h3_data | h5_data;
  assign slot0_ring = h3_data | h5_data;

  // what the header slot takes
  logic [2:0] slot0_req;
  logic [2:0] slot0_rsp;
  logic [2:0] slot0_ndr;
  logic [1:0] slot0_drs;
  logic [1:0] slot0_dh;

  always_comb begin
    slot0_req = '0;
    slot0_rsp = '0;
    slot0_ndr = '0;
    slot0_drs = '0;
    slot0_dh = '0;
    case (1'b1)
      header_select[0]: begin
        slot0_dh = 2'(dh_ge[1]);
        slot0_rsp = min2(rsp_available);
        slot0_ndr = 3'(ndr_ge[1]);
      end
      header_select[1]: begin
        slot0_req = 3'(req_ge[1]);
        slot0_dh = 2'(dh_ge[1]);
      end
      header_select[2]: begin
        slot0_dh = dh_available;
        slot0_rsp = 3'(rsp_ge[1]);
      end
      header_select[3]: begin
        slot0_drs = 2'(drs_ge[1]);
        slot0_ndr = 3'(ndr_ge[1]);
      end
      header_select[4]: begin
        slot0_ndr = min2(ndr_available);
      end
      default: begin
        slot0_drs = drs_available;
      end
    endcase
  end

  // generic slots for each header slot without data
  logic [2:0] req_after_h1;
  logic [2:0] rsp_after_h0;
  logic [2:0] ndr_after_h0;
  logic [2:0] ndr_after_h4;

  assign req_after_h1 = level({1'b0, req_ge[4:2]});
  assign rsp_after_h0 = level({2'b00, rsp_ge[4:3]});
  assign ndr_after_h0 = level({1'b0, ndr_ge[4:2]});
  assign ndr_after_h4 = level({2'b00, ndr_ge[4:3]});

  generic_take_t take_after_h0;
  generic_take_t take_after_h1;
  generic_take_t take_after_h4;

  assign take_after_h0 = take_generic(req_available, rsp_after_h0, ndr_after_h0, drs_generic, owed);
  assign take_after_h1 = take_generic(req_after_h1, rsp_available, ndr_available, drs_generic, owed);
  assign take_after_h4 = take_generic(req_available, rsp_available, ndr_after_h4, drs_generic, owed);

  // dequeue counts, one-hot, from the case that applies
  function automatic logic [4:0] one_hot(input logic [2:0] count);
    return 5'(5'd1 << count);
  endfunction

  logic [4:0] req_case [8];
  logic [4:0] rsp_case [8];
  logic [4:0] ndr_case [8];
  logic [4:0] drs_case [8];
  logic [4:0] dh_case [8];
  logic [7:0] case_select;

  assign case_select = {h4_plain, h1_plain, h0_plain, h5_data, h3_data, h2_data, h1_data, h0_data};

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      req_case[c] = one_hot(slot0_req);
      rsp_case[c] = one_hot(slot0_rsp);
      ndr_case[c] = one_hot(slot0_ndr);
      drs_case[c] = one_hot(3'(slot0_drs));
      dh_case[c] = one_hot(3'(slot0_dh));
    end

    req_case[5] = one_hot(take_after_h0.req);
    rsp_case[5] = one_hot((take_after_h0.cache_slots != 2'd0) ? rsp_available : min2(rsp_available));
    ndr_case[5] = one_hot(min1(ndr_available) + take_after_h0.ndr);
    drs_case[5] = one_hot(3'(take_after_h0.drs));
    dh_case[5] = 5'd1;

    req_case[6] = one_hot(3'd1 + take_after_h1.req);
    rsp_case[6] = one_hot((take_after_h1.cache_slots != 2'd0) ? rsp_available : 3'd0);
    ndr_case[6] = one_hot(take_after_h1.ndr);
    drs_case[6] = one_hot(3'(take_after_h1.drs));
    dh_case[6] = 5'd1;

    req_case[7] = one_hot(take_after_h4.req);
    rsp_case[7] = one_hot((take_after_h4.cache_slots != 2'd0) ? rsp_available : 3'd0);
    ndr_case[7] = one_hot(min2(ndr_available) + take_after_h4.ndr);
    drs_case[7] = one_hot(3'(take_after_h4.drs));
    dh_case[7] = 5'd1;
  end

  always_comb begin
    req_dequeue = send_protocol ? 5'd0 : 5'd1;
    rsp_dequeue = send_protocol ? 5'd0 : 5'd1;
    ndr_dequeue = send_protocol ? 5'd0 : 5'd1;
    drs_dequeue = send_protocol ? 5'd0 : 5'd1;
    dh_dequeue = send_protocol ? 5'd0 : 5'd1;
    for (int c = 0; c < 8; c++)
      if (send_protocol & case_select[c]) begin
        req_dequeue |= req_case[c];
        rsp_dequeue |= rsp_case[c];
        ndr_dequeue |= ndr_case[c];
        drs_dequeue |= drs_case[c];
        dh_dequeue |= dh_case[c];
      end
  end

  // headers of lines sent in this flit
  logic [1:0] new_lines;
  logic       new_ring;
  logic [1:0] new_chunks;

  always_comb begin
    new_lines = slot0_drs | slot0_dh;
    new_ring = slot0_ring;
    new_chunks = 2'd3 - owed;
    case (1'b1)
      h0_plain: begin
        new_lines = take_after_h0.drs;
        new_ring = RING_DRS;
        new_chunks = take_after_h0.new_chunks;
      end
      h1_plain: begin
        new_lines = take_after_h1.drs;
        new_ring = RING_DRS;
        new_chunks = take_after_h1.new_chunks;
      end
      h4_plain: begin
        new_lines = take_after_h4.drs;
        new_ring = RING_DRS;
        new_chunks = take_after_h4.new_chunks;
      end
      default: ;
    endcase
  end

  // slot layout, off the loop
  generic_plan_t plan_after_h0;
  generic_plan_t plan_after_h1;
  generic_plan_t plan_after_h4;
  generic_plan_t plan_chosen;
  logic [2:0]    header_format;

  assign plan_after_h0 = layout_generic(req_available, rsp_after_h0, ndr_after_h0, drs_generic, owed,
                                        first_half[RING_DRS], take_after_h0, 2'd0,
                                        2'(min2(rsp_available)), 2'(ndr_ge[1]));
  assign plan_after_h1 = layout_generic(req_after_h1, rsp_available, ndr_available, drs_generic, owed,
                                        first_half[RING_DRS], take_after_h1, 2'd1, 2'd0, 2'd0);
  assign plan_after_h4 = layout_generic(req_available, rsp_available, ndr_after_h4, drs_generic, owed,
                                        first_half[RING_DRS], take_after_h4, 2'd0, 2'd0,
                                        2'(min2(ndr_available)));

  always_comb begin
    case (1'b1)
      h1_plain: plan_chosen = plan_after_h1;
      h4_plain: plan_chosen = plan_after_h4;
      default: plan_chosen = plan_after_h0;
    endcase
  end

  assign header_format = {header_select[5] | header_select[4], header_select[3] | header_select[2],
                          header_select[5] | header_select[3] | header_select[1]};

  slot_plan_t [3:0] slot_next;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    slot_plan_t from_plan;
    slot_plan_t value;

    if (s == 1) begin : g_first
      assign from_plan = plan_chosen.slot1;
    end else if (s == 2) begin : g_second
      assign from_plan = plan_chosen.slot2;
    end else begin : g_third
      assign from_plan = plan_chosen.slot3;
    end

    always_comb begin
      value = '0;
      if (owed_four) begin
        value.chunk = 1'b1;
        value.chunk_index = pointer + 3'(s);
      end else if (s == 0) begin
        value.format = header_format;
        value.req_count = slot0_req;
        value.rsp_count = slot0_rsp;
        value.ndr_count = slot0_ndr;
        value.drs_count = slot0_drs;
        value.dh_count = slot0_dh;
      end else if (s <= int'(owed)) begin
        value.chunk = 1'b1;
        value.format = FMT_G0;
        value.chunk_index = pointer + 3'(s - 1);
      end else if (slot0_data) begin
        value.chunk = 1'b1;
        value.format = FMT_G0;
        value.chunk_index = {first_half[slot0_ring], 2'(s - 1 - int'(owed))};
      end else begin
        value = from_plan;
      end
    end

    assign slot_next[s] = value;
  end

  // next staging state
  logic [1:0] headed_new;
  logic [1:0] released;
  logic       new_first;

  assign new_first = first_half[new_ring];
  assign headed_new[0] = send_protocol & (((new_lines != 2'd0) & ~new_first) | ((new_lines == 2'd2) & new_first));
  assign headed_new[1] = send_protocol & (((new_lines != 2'd0) & new_first) | ((new_lines == 2'd2) & ~new_first));
  assign released[0] = (send_all_data | send_protocol) & owed_some & ~current;
  assign released[1] = (send_all_data | send_protocol) & owed_some & current;

  logic [1:0] full_next;
  logic [1:0] headed_next;
  logic [1:0] ring_next;
  logic       older_next;
  logic [2:0] pointer_next;

  always_comb begin
    full_next = (full & ~released) | stage_load;
    headed_next = (headed & ~released) | headed_new;
    ring_next = ring;
    older_next = older;
    for (int h = 0; h < 2; h++)
      if (stage_load[h]) begin
        ring_next[h] = read_data_ring;
        older_next = (full[1-h] & ~released[1-h]) ? 1'(1 - h) : 1'(h);
      end
    pointer_next = pointer;
    if (send_all_data)
      pointer_next = {~pointer[2], pointer[1:0]};
    else if (headed_new != 2'b00)
      pointer_next = {new_first, new_chunks};
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      full <= '0;
      headed <= '0;
      ring <= '0;
      older <= 1'b0;
      pointer <= '0;
    end else begin
      full <= full_next;
      headed <= headed_next;
      ring <= ring_next;
      older <= older_next;
      pointer <= pointer_next;
    end

  // flags of the next state
  logic [2:1] dh_ge_next;
  logic [2:1] drs_ge_next;
  logic [1:0] first_half_next;
  logic       free_half_next;
  logic       owed_some_next;
  logic       owed_four_next;
  logic [1:0] owed_next;

  assign free_half_next = ~full_next[0] | ~full_next[1];

  for (genvar r = 0; r < 2; r++) begin : g_ring_lines
    logic       waiting0;
    logic       waiting1;
    logic       from_register;
    logic [2:1] lines;

    assign waiting0 = full_next[0] & ~headed_next[0] & (ring_next[0] == 1'(r));
    assign waiting1 = full_next[1] & ~headed_next[1] & (ring_next[1] == 1'(r));
    assign from_register = read_data_valid_next & free_half_next & (read_data_ring_next == 1'(r));
    assign lines[1] = waiting0 | waiting1 | from_register;
    assign lines[2] = (waiting0 & waiting1) | ((waiting0 | waiting1) & from_register);
    assign first_half_next[r] = (waiting0 & waiting1) ? older_next : waiting0 ? 1'b0
                              : waiting1 ? 1'b1 : full_next[0];

    if (r == 0) begin : g_d2h
      assign dh_ge_next = lines;
    end else begin : g_drs
      assign drs_ge_next = lines;
    end
  end

  assign owed_some_next = headed_next[pointer_next[2]];
  assign owed_four_next = owed_some_next & (headed_next[~pointer_next[2]] | pointer_next[1:0] == 2'd0);
  assign owed_next = owed_some_next ? 2'd0 - pointer_next[1:0] : 2'd0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      dh_ge <= '0;
      drs_ge <= '0;
      first_half <= '0;
      free_half <= 1'b1;
      owed_some <= 1'b0;
      owed_four <= 1'b0;
      owed <= '0;
    end else begin
      dh_ge <= dh_ge_next;
      drs_ge <= drs_ge_next;
      first_half <= first_half_next;
      free_half <= free_half_next;
      owed_some <= owed_some_next;
      owed_four <= owed_four_next;
      owed <= owed_next;
    end

  // age counters
  logic [7:0] limit;

  assign limit = (age_limit == 8'd0) ? 8'd1 : age_limit;

  logic [CHANNELS-1:0] sent;

  assign sent[CH_REQ] = ~req_dequeue[0];
  assign sent[CH_RSP] = ~rsp_dequeue[0];
  assign sent[CH_NDR] = ~ndr_dequeue[0];
  assign sent[CH_DRS] = ~drs_dequeue[0];
  assign sent[CH_DH] = ~dh_dequeue[0];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_age
    logic [7:0] waited;
    logic       clear;
    logic       count_up;
    logic       reached_now;
    logic       reached_next;

    assign clear = ~available[c] | sent[c];
    assign count_up = send_flit & available[c] & ~sent[c];
    assign reached_now = waited >= limit;
    assign reached_next = (waited == 8'hFF) | (waited + 8'd1 >= limit);

    always_ff @(posedge clk)
      if (!rst_n) begin
        waited <= '0;
        aged[c] <= 1'b0;
      end else if (clear) begin
        waited <= '0;
        aged[c] <= 1'b0;
      end else if (count_up) begin
        if (waited != 8'hFF)
          waited <= waited + 8'd1;
        aged[c] <= reached_next;
      end else begin
        aged[c] <= reached_now;
      end
  end

  // decision register
  always_ff @(posedge clk)
    if (!rst_n) begin
      flit_valid <= 1'b0;
      flit_all_data <= 1'b0;
      flit_control <= 1'b0;
    end else begin
      flit_valid <= send_flit;
      flit_all_data <= send_all_data;
      flit_control <= send_control;
    end

  for (genvar s = 0; s < 4; s++) begin : g_decision
    always_ff @(posedge clk)
      flit_slot[s] <= slot_next[s];
  end

  // registered flags against the staging state they stand for
  function automatic logic [2:1] lines_now(input logic r);
    logic waiting0;
    logic waiting1;
    logic from_register;
    waiting0 = full[0] & ~headed[0] & (ring[0] == r);
    waiting1 = full[1] & ~headed[1] & (ring[1] == r);
    from_register = read_data_usable & (read_data_ring == r);
    return {(waiting0 & waiting1) | ((waiting0 | waiting1) & from_register), waiting0 | waiting1 | from_register};
  endfunction

  // Checks start once the synchronised reset has been low on two edges in a
  // row. Until then the state is arbitrary (X in Icarus, random values in
  // a Verilator run), and so are the first two outputs of the synchroniser,
  // which are its own start values rather than samples of the port.
  bit reset_low = 1'b0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= rst_n === 1'b0;
    if (reset_low && rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk)
    if (reset_seen && rst_n === 1'b1) begin
      assert (dh_ge == lines_now(RING_D2H) && drs_ge == lines_now(RING_DRS));
      assert (owed_four == (headed[current] & (headed[~current] | pointer[1:0] == 2'd0)));
      assert (!owed_some || owed_four || owed == 2'd0 - pointer[1:0]);
      assert (!(headed[~current] && !headed[current]));
      assert ((headed & ~full) == 2'b00);
      assert (owed_some == headed[current]);
      assert (free_half == (full != 2'b11));
      assert (!(send_protocol && !slot0_data && (header_select[2] || header_select[3] || header_select[5])));
      assert (!(stage_load != 2'b00 && full == 2'b11));
    end

  // an aged head misses at most eight decisions
  for (genvar c = 0; c < CHANNELS; c++) begin : g_aged_wait
    int unsigned missed = 0;

    always_ff @(posedge clk)
      if (rst_n !== 1'b1 || !aged[c] || !available[c] || sent[c])
        missed <= 0;
      else if (send_flit)
        missed <= missed + 1;

    always_ff @(posedge clk)
      if (reset_seen && rst_n === 1'b1)
        assert (missed <= 8);
  end

endmodule
