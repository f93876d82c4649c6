module txll_apb_regs (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  output logic        ctrl_tx_enable,
  output logic [7:0]  ctrl_age_limit,
  input  logic        event_flit,
  input  logic        event_control_flit,
  input  logic        event_line,
  input  logic        event_stall,
  input  logic [9:0]  credit_req,
  input  logic [9:0]  credit_rsp,
  input  logic [9:0]  credit_ndr,
  input  logic [9:0]  credit_dh,
  input  logic [9:0]  credit_drs
);

  localparam logic [31:0] BLOCK_ID = 32'h5458_4C4C;
  localparam logic [8:0]  CTRL_RESET = {8'd8, 1'b1};

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [3:0] REVISION = 4'd2;
  localparam logic [9:0] WORD_FLITS = 10'h004;
  localparam logic [9:0] WORD_CTRL_FLITS = 10'h005;
  localparam logic [9:0] WORD_LINES = 10'h006;
  localparam logic [9:0] WORD_STALLS = 10'h007;
  localparam logic [9:0] WORD_TXCRD0 = 10'h008;
  localparam logic [9:0] WORD_TXCRD1 = 10'h009;

  localparam int SNAPSHOT_BITS = 4 * 32 + 5 * 10;

  // crossing signals
  logic                     ctrl_request_q;
  logic                     ctrl_request_sync;
  logic                     ctrl_ack_q;
  logic                     ctrl_ack_sync;
  logic                     ctrl_stale_q;
  logic                     ctrl_stale_sync;
  logic [9:0]               ctrl_send_q;
  logic                     snapshot_request_q;
  logic                     snapshot_request_sync;
  logic                     snapshot_ack_q;
  logic                     snapshot_ack_sync;
  logic [SNAPSHOT_BITS-1:0] snapshot_q;
  logic                     core_running_sync;

  // pclk side
  logic [9:0]               ctrl_q;
  logic                     ctrl_dirty_q;
  logic                     ctrl_launch;
  logic                     ctrl_in_flight;
  logic                     core_in_reset;
  logic                     snapshot_launch;
  logic                     snapshot_arrived;
  logic [SNAPSHOT_BITS-1:0] snapshot_copy_q;
  logic [9:0]               word;
  logic                     access;
  logic                     known;
  logic                     core_register;
  logic                     error;
  logic                     ctrl_write;
  logic [31:0]              ctrl_value;
  logic [31:0]              status_value;
  logic [31:0]              flit_value;
  logic [31:0]              control_flit_value;
  logic [31:0]              line_value;
  logic [31:0]              stall_value;
  logic [31:0]              txcrd0_value;
  logic [31:0]              txcrd1_value;
  logic [31:0]              read_value;

  // core side
  logic                     ctrl_take;
  logic                     count_hold_q;
  logic                     snapshot_take;
  logic [3:0]               event_q;
  logic [31:0]              flit_count_q;
  logic [31:0]              control_flit_count_q;
  logic [31:0]              line_count_q;
  logic [31:0]              stall_count_q;

  // apb decode
  assign word = apb_paddr[11:2];
  assign access = apb_psel & apb_penable;
  assign core_in_reset = ~core_running_sync;

  always_comb begin
    case (word)
      WORD_ID, WORD_CTRL, WORD_STATUS, WORD_FLITS, WORD_CTRL_FLITS,
      WORD_LINES, WORD_STALLS, WORD_TXCRD0, WORD_TXCRD1: known = 1'b1;
      default: known = 1'b0;
    endcase
  end

  assign core_register = known & (word != WORD_ID) & (word != WORD_STATUS);
  assign error = ~known | (apb_pwrite & (word != WORD_CTRL)) | (core_register & core_in_reset);
  assign ctrl_write = access & apb_pwrite & ~error;

  // read data
  assign ctrl_value = {16'b0, ctrl_q[8:1], 6'b0, ctrl_q[9], ctrl_q[0]};
  assign status_value = {24'b0, REVISION, 2'b0, ctrl_in_flight, core_in_reset};
  assign flit_value = snapshot_copy_q[31:0];
  assign control_flit_value = snapshot_copy_q[63:32];
  assign line_value = snapshot_copy_q[95:64];
  assign stall_value = snapshot_copy_q[127:96];
  assign txcrd0_value = {2'b0, snapshot_copy_q[157:128]};
  assign txcrd1_value = {12'b0, snapshot_copy_q[177:158]};

  always_comb begin
    case (word)
      WORD_ID: read_value = BLOCK_ID;
      WORD_CTRL: read_value = ctrl_value;
      WORD_STATUS: read_value = status_value;
      WORD_FLITS: read_value = flit_value;
      WORD_CTRL_FLITS: read_value = control_flit_value;
      WORD_LINES: read_value = line_value;
      WORD_STALLS: read_value = stall_value;
      WORD_TXCRD0: read_value = txcrd0_value;
      WORD_TXCRD1: read_value = txcrd1_value;
      default: read_value = '0;
    endcase
  end

  // apb response
  // The synchronised reset is itself a flop output and the port never adds
  // wait states, so pready is that reset alone.
  assign apb_prdata = (access & ~apb_pwrite & ~error) ? read_value : '0;
  assign apb_pslverr = access & error;
  assign apb_pready = prst_n;

  // control register
  always_ff @(posedge pclk)
    if (!prst_n)
      ctrl_q <= {1'b0, CTRL_RESET};
    else if (ctrl_write)
      ctrl_q <= {apb_pwdata[1], apb_pwdata[15:8], apb_pwdata[0]};

  // ctrl copy, pclk side
  // A four-phase handshake that is started again after a write, after an APB
  // reset and while the core reports a lost copy after a core reset.
  assign ctrl_launch = prst_n & ~ctrl_request_q & ~ctrl_ack_sync & (ctrl_dirty_q | ctrl_stale_sync);
  assign ctrl_in_flight = ctrl_dirty_q | (ctrl_request_q & ~ctrl_ack_sync) | ctrl_stale_sync;

  always_ff @(posedge pclk)
    if (!prst_n) begin
      ctrl_request_q <= 1'b0;
      ctrl_dirty_q <= 1'b1;
    end else begin
      if (ctrl_launch)
        ctrl_request_q <= 1'b1;
      else if (ctrl_ack_sync)
        ctrl_request_q <= 1'b0;
      if (ctrl_write)
        ctrl_dirty_q <= 1'b1;
      else if (ctrl_launch)
        ctrl_dirty_q <= 1'b0;
    end

  // The sent value loads only while request and acknowledge are both low and
  // has no reset, so it is stable whenever the core can take it, APB reset
  // included. An age limit of 0 is sent as 1.
  always_ff @(posedge pclk)
    if (ctrl_launch) begin
      ctrl_send_q[0] <= ctrl_q[0];
      ctrl_send_q[8:1] <= (ctrl_q[8:1] == 8'd0) ? 8'd1 : ctrl_q[8:1];
      ctrl_send_q[9] <= ctrl_q[9];
    end

  txll_sync u_ctrl_ack_sync (
    .clk (pclk),
    .d   (ctrl_ack_q),
    .q   (ctrl_ack_sync)
  );

  txll_sync u_ctrl_stale_sync (
    .clk (pclk),
    .d   (ctrl_stale_q),
    .q   (ctrl_stale_sync)
  );

  txll_sync u_core_running_sync (
    .clk (pclk),
    .d   (rst_n),
    .q   (core_running_sync)
  );

  // ctrl copy, core side
  txll_sync u_ctrl_request_sync (
    .clk (clk),
    .d   (ctrl_request_q),
    .q   (ctrl_request_sync)
  );

  // The acknowledge follows the request through a core reset as well, so the
  // APB side never waits on a core held in reset. A copy that arrives in reset
  // is dropped and the stale flag asks for it again.
  always_ff @(posedge clk)
    ctrl_ack_q <= ctrl_request_sync;

  assign ctrl_take = ctrl_request_sync & ~ctrl_ack_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      ctrl_tx_enable <= CTRL_RESET[0];
      ctrl_age_limit <= CTRL_RESET[8:1];
      ctrl_stale_q <= 1'b1;
      count_hold_q <= 1'b0;
    end else if (ctrl_take) begin
      ctrl_tx_enable <= ctrl_send_q[0];
      ctrl_age_limit <= ctrl_send_q[8:1];
      ctrl_stale_q <= 1'b0;
      count_hold_q <= ctrl_send_q[9];
    end

  // event counters
  // While the hold is set no event reaches the counters, so they keep one value.
  always_ff @(posedge clk)
    if (!rst_n)
      event_q <= '0;
    else if (count_hold_q)
      event_q <= '0;
    else
      event_q <= {event_stall, event_line, event_control_flit, event_flit};

  always_ff @(posedge clk)
    if (!rst_n) begin
      flit_count_q <= '0;
      control_flit_count_q <= '0;
      line_count_q <= '0;
      stall_count_q <= '0;
    end else begin
      flit_count_q <= flit_count_q + 32'(event_q[0]);
      control_flit_count_q <= control_flit_count_q + 32'(event_q[1]);
      line_count_q <= line_count_q + 32'(event_q[2]);
      stall_count_q <= stall_count_q + 32'(event_q[3]);
    end

  // counter snapshot, core side
  txll_sync u_snapshot_request_sync (
    .clk (clk),
    .d   (snapshot_request_q),
    .q   (snapshot_request_sync)
  );

  always_ff @(posedge clk)
    snapshot_ack_q <= snapshot_request_sync;

  assign snapshot_take = snapshot_request_sync & ~snapshot_ack_q;

  // The snapshot has no reset, so it stays stable from the acknowledge until
  // the next request while the APB side copies it. In a core reset it keeps
  // running and records the cleared counters.
  always_ff @(posedge clk)
    if (snapshot_take)
      snapshot_q <= {credit_drs, credit_dh, credit_ndr, credit_rsp, credit_req,
                     stall_count_q, line_count_q, control_flit_count_q, flit_count_q};

  // counter snapshot, pclk side
  assign snapshot_launch = ~snapshot_request_q & ~snapshot_ack_sync;
  assign snapshot_arrived = snapshot_request_q & snapshot_ack_sync;

  always_ff @(posedge pclk)
    if (!prst_n)
      snapshot_request_q <= 1'b0;
    else if (snapshot_launch)
      snapshot_request_q <= 1'b1;
    else if (snapshot_arrived)
      snapshot_request_q <= 1'b0;

  always_ff @(posedge pclk)
    if (!prst_n)
      snapshot_copy_q <= '0;
    else if (snapshot_arrived)
      snapshot_copy_q <= snapshot_q;

  txll_sync u_snapshot_ack_sync (
    .clk (pclk),
    .d   (snapshot_ack_q),
    .q   (snapshot_ack_sync)
  );

endmodule
