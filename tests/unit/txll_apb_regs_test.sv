`timescale 1ps / 1ps

module txll_apb_regs_test;

  localparam time PCLK_PERIOD = 10000;
  localparam time CLK_PERIOD = 940;
  localparam int MAX_CYCLES = 400000;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_FLITS = 12'h010;
  localparam logic [11:0] ADDRESS_CTRL_FLITS = 12'h014;
  localparam logic [11:0] ADDRESS_LINES = 12'h018;
  localparam logic [11:0] ADDRESS_STALLS = 12'h01C;
  localparam logic [11:0] ADDRESS_TXCRD0 = 12'h020;
  localparam logic [11:0] ADDRESS_TXCRD1 = 12'h024;
  localparam logic [31:0] STATUS_REVISION = 32'h0000_0020;

  logic        pclk = 1'b0;
  logic        clk = 1'b0;
  logic        presetn = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        prst_n;
  logic        rst_n;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        tx_enable;
  logic [7:0]  age_limit;
  logic        event_flit = 1'b0;
  logic        event_control_flit = 1'b0;
  logic        event_line = 1'b0;
  logic        event_stall = 1'b0;
  logic [9:0]  credit_req = '0;
  logic [9:0]  credit_rsp = '0;
  logic [9:0]  credit_ndr = '0;
  logic [9:0]  credit_dh = '0;
  logic [9:0]  credit_drs = '0;

  int          passed = 0;
  int          failed = 0;

  always #(PCLK_PERIOD / 2) pclk = ~pclk;
  always #(CLK_PERIOD / 2) clk = ~clk;

  txll_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (1'b0),
    .rst_n_out (prst_n)
  );

  txll_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  txll_apb_regs dut (
    .pclk               (pclk),
    .prst_n             (prst_n),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (pwrite),
    .apb_paddr          (paddr),
    .apb_pwdata         (pwdata),
    .apb_prdata         (prdata),
    .apb_pready         (pready),
    .apb_pslverr        (pslverr),
    .clk                (clk),
    .rst_n              (rst_n),
    .ctrl_tx_enable     (tx_enable),
    .ctrl_age_limit     (age_limit),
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

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%0t ps FAIL %s", $time, what);
    end
  endtask

  // pready follows the synchronised reset
  always @(negedge pclk)
    if (prst_n !== 1'bx && pready !== prst_n) begin
      failed++;
      $display("%0t ps FAIL pready %b with prst_n %b", $time, pready, prst_n);
    end

  // core copy held while the APB side is in reset
  logic [8:0] core_ctrl_at_reset;
  bit         core_ctrl_watched = 1'b0;
  bit         core_ctrl_moved = 1'b0;
  always @(posedge clk)
    if (core_ctrl_watched && prst_n === 1'b0 && {age_limit, tx_enable} !== core_ctrl_at_reset)
      core_ctrl_moved = 1'b1;

  // history of the flit counter, one entry per clk edge
  int unsigned flit_history [MAX_CYCLES];
  int          cycle = 0;
  always @(posedge clk) begin
    if (cycle < MAX_CYCLES)
      flit_history[cycle] = dut.flit_count_q;
    cycle++;
  end

  // one transfer, entered and left just after a pclk rising edge
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error, output int waits);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    waits = 0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1)
        break;
      waits++;
      @(posedge pclk);
      #1;
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic expected_error, input string what);
    logic [31:0] value;
    logic        error;
    int          waits;
    apb(1'b0, address, '0, value, error, waits);
    check(value === expected && error === expected_error && waits == 0,
          $sformatf("%s: read %h error %b waits %0d, expected %h error %b", what, value, error,
                    waits, expected, expected_error));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic expected_error, input string what);
    logic [31:0] value;
    logic        error;
    int          waits;
    apb(1'b1, address, data, value, error, waits);
    check(error === expected_error && waits == 0,
          $sformatf("%s: write error %b waits %0d, expected error %b", what, error, waits,
                    expected_error));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    int   waits;
    apb(1'b0, address, '0, value, error, waits);
    check(error === 1'b0 && waits == 0, $sformatf("read %h: error %b waits %0d", address, error, waits));
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  // polls STATUS until the copy has landed
  task automatic wait_ctrl_landed(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read(ADDRESS_STATUS, status);
      polls++;
    end while (status[1] && polls < 50);
    check(status[1:0] == 2'b00, $sformatf("%s: STATUS %h after %0d polls", what, status, polls));
  endtask

  // waits for the core copy, in pclk cycles since the call
  task automatic wait_core_ctrl(input logic [8:0] expected, input int limit, input string what);
    int cycles;
    cycles = 0;
    while ({age_limit, tx_enable} !== expected && cycles < 200) begin
      @(posedge pclk);
      cycles++;
    end
    #1;
    check({age_limit, tx_enable} === expected && cycles <= limit,
          $sformatf("%s: core copy %h after %0d pclk cycles, expected %h within %0d", what,
                    {age_limit, tx_enable}, cycles, expected, limit));
  endtask

  task automatic pulse_events(input int flits, input int control_flits, input int lines, input int stalls);
    for (int n = 0; n < flits; n++) begin
      @(posedge clk);
      #1;
      event_flit = 1'b1;
      event_control_flit = n < control_flits;
      event_line = n < lines;
      event_stall = n < stalls;
    end
    @(posedge clk);
    #1;
    event_flit = 1'b0;
    event_control_flit = 1'b0;
    event_line = 1'b0;
    event_stall = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] previous;
    logic        error;
    int          waits;
    int          start_cycle;
    int          oldest;

    // both resets, with an access already waiting on the APB side
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    core_rst_n = 1'b1;
    psel = 1'b1;
    paddr = ADDRESS_ID;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    while (prst_n !== 1'b1) begin
      @(posedge pclk);
      #1;
    end
    @(negedge pclk);
    check(pready === 1'b1 && pslverr === 1'b0 && prdata === 32'h5458_4C4C,
          "access held over the end of the APB reset completes in the first cycle");
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;

    // reset values
    read_expect(ADDRESS_ID, 32'h5458_4C4C, 1'b0, "ID");
    read_expect(ADDRESS_CTRL, 32'h0000_0801, 1'b0, "CTRL reset");
    wait_ctrl_landed("after reset");
    check(tx_enable === 1'b1 && age_limit === 8'd8, "core copy of CTRL after reset");
    read_expect(ADDRESS_FLITS, 32'h0, 1'b0, "FLITS reset");
    read_expect(ADDRESS_TXCRD1, 32'h0, 1'b0, "TXCRD1 reset");

    // CTRL copy
    apb(1'b1, ADDRESS_CTRL, 32'hFFFF_5A00, value, error, waits);
    check(error === 1'b0, "CTRL write");
    read_expect(ADDRESS_CTRL, 32'h0000_5A00, 1'b0, "CTRL read back");
    wait_core_ctrl({8'h5A, 1'b0}, 4, "CTRL copy");
    wait_ctrl_landed("CTRL copy");

    apb(1'b1, ADDRESS_CTRL, 32'h0000_0300, value, error, waits);
    apb(1'b1, ADDRESS_CTRL, 32'h0000_0401, value, error, waits);
    read(ADDRESS_STATUS, value);
    check(value[1] === 1'b1, "STATUS bit 1 after back-to-back writes");
    wait_ctrl_landed("merged writes");
    check({age_limit, tx_enable} === {8'h04, 1'b1}, "last of merged writes reaches the core");

    apb(1'b1, ADDRESS_CTRL, 32'h0000_0000, value, error, waits);
    wait_ctrl_landed("age limit 0");
    read_expect(ADDRESS_CTRL, 32'h0000_0000, 1'b0, "CTRL with age limit 0");
    check({age_limit, tx_enable} === {8'h01, 1'b0}, "age limit 0 reaches the core as 1");

    // errors
    write_expect(ADDRESS_ID, 32'h1234_5678, 1'b1, "write ID");
    write_expect(ADDRESS_STATUS, 32'h3, 1'b1, "write STATUS");
    write_expect(ADDRESS_FLITS, 32'h1, 1'b1, "write FLITS");
    write_expect(ADDRESS_TXCRD1, 32'h1, 1'b1, "write TXCRD1");
    write_expect(12'h00C, 32'h1, 1'b1, "write 0x00C");
    read_expect(12'h00C, 32'h0, 1'b1, "read 0x00C");
    read_expect(12'h028, 32'h0, 1'b1, "read 0x028");
    read_expect(12'hFFC, 32'h0, 1'b1, "read 0xFFC");
    read_expect(12'h403, 32'h0, 1'b1, "read 0x403");
    read_expect(12'h003, 32'h5458_4C4C, 1'b0, "ID with low address bits set");
    read_expect(ADDRESS_ID, 32'h5458_4C4C, 1'b0, "ID unchanged");
    write_expect(12'h006, 32'h0000_2A01, 1'b0, "CTRL with low address bits set");
    read_expect(ADDRESS_CTRL, 32'h0000_2A01, 1'b0, "CTRL after write with low address bits");
    wait_ctrl_landed("CTRL 0x2A01");

    // counters and credits
    credit_req = 10'h3A5;
    credit_rsp = 10'h15A;
    credit_ndr = 10'h2C3;
    credit_dh = 10'h0F0;
    credit_drs = 10'h30F;
    pulse_events(1000, 300, 200, 50);
    wait_pclk(20);
    read_expect(ADDRESS_FLITS, 32'd1000, 1'b0, "FLITS");
    read_expect(ADDRESS_CTRL_FLITS, 32'd300, 1'b0, "CTRL_FLITS");
    read_expect(ADDRESS_LINES, 32'd200, 1'b0, "LINES");
    read_expect(ADDRESS_STALLS, 32'd50, 1'b0, "STALLS");
    read_expect(ADDRESS_TXCRD0, {2'b0, 10'h2C3, 10'h15A, 10'h3A5}, 1'b0, "TXCRD0");
    read_expect(ADDRESS_TXCRD1, {12'b0, 10'h30F, 10'h0F0}, 1'b0, "TXCRD1");

    // snapshot age and order while counting every cycle
    @(posedge clk);
    #1;
    event_flit = 1'b1;
    wait_pclk(30);
    previous = '0;
    for (int n = 0; n < 40; n++) begin
      start_cycle = cycle;
      read(ADDRESS_FLITS, value);
      oldest = start_cycle - int'((12 * PCLK_PERIOD) / CLK_PERIOD);
      check(value >= previous, $sformatf("FLITS %0d after %0d goes backward", value, previous));
      check(value >= flit_history[oldest],
            $sformatf("FLITS %0d older than 12 pclk cycles (%0d then)", value, flit_history[oldest]));
      previous = value;
      wait_pclk(n % 3);
    end

    // core reset alone, in traffic, with a non-default CTRL in the core
    check({age_limit, tx_enable} === {8'h2A, 1'b1}, "core copy before core reset");
    @(posedge clk);
    #1;
    core_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    check(tx_enable === 1'b1 && age_limit === 8'd8, "core copy at reset values in core reset");
    wait_pclk(40);
    read_expect(ADDRESS_STATUS, STATUS_REVISION | 32'h3, 1'b0, "STATUS in core reset");
    read_expect(ADDRESS_CTRL, 32'h0, 1'b1, "CTRL read in core reset");
    write_expect(ADDRESS_CTRL, 32'h0000_7700, 1'b1, "CTRL write in core reset");
    read_expect(ADDRESS_FLITS, 32'h0, 1'b1, "FLITS in core reset");
    read_expect(ADDRESS_TXCRD0, 32'h0, 1'b1, "TXCRD0 in core reset");
    read_expect(ADDRESS_ID, 32'h5458_4C4C, 1'b0, "ID in core reset");
    @(posedge clk);
    #1;
    core_rst_n = 1'b1;
    wait_core_ctrl({8'h2A, 1'b1}, 20, "CTRL sent again after core reset");
    wait_ctrl_landed("after core reset");
    read_expect(ADDRESS_CTRL, 32'h0000_2A01, 1'b0, "CTRL kept over core reset");
    read(ADDRESS_FLITS, value);
    check(value < 32'd200, $sformatf("FLITS %0d restarts after core reset", value));

    // short core reset that the APB side may not see
    @(posedge clk);
    #1;
    core_rst_n = 1'b0;
    @(posedge clk);
    #1;
    core_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    check(tx_enable === 1'b1 && age_limit === 8'd8, "core copy at reset values after short reset");
    wait_core_ctrl({8'h2A, 1'b1}, 20, "CTRL sent again after short core reset");

    // APB reset alone, in traffic
    wait_pclk(5);
    read(ADDRESS_FLITS, previous);
    core_ctrl_at_reset = {age_limit, tx_enable};
    core_ctrl_watched = 1'b1;
    presetn = 1'b0;
    wait_pclk(10);
    check(pready === 1'b0, "pready low in APB reset");
    check(!core_ctrl_moved, "core keeps CTRL in APB reset");
    core_ctrl_watched = 1'b0;
    presetn = 1'b1;
    while (prst_n !== 1'b1) begin
      @(posedge pclk);
      #1;
    end
    start_cycle = cycle;
    read_expect(ADDRESS_ID, 32'h5458_4C4C, 1'b0, "access in the first cycle after APB reset");
    read_expect(ADDRESS_CTRL, 32'h0000_0801, 1'b0, "CTRL after APB reset");
    wait_core_ctrl({8'h08, 1'b1}, 6, "CTRL sent again after APB reset");
    wait_pclk(12);
    read(ADDRESS_FLITS, value);
    check(value > previous, "counters run through APB reset");
    check(tx_enable === 1'b1, "core enabled after APB reset");

    // core reset while the copy of a write is in flight
    apb(1'b1, ADDRESS_CTRL, 32'h0000_3300, value, error, waits);
    core_rst_n = 1'b0;
    wait_pclk(6);
    core_rst_n = 1'b1;
    wait_core_ctrl({8'h33, 1'b0}, 30, "CTRL in flight at core reset arrives afterwards");
    wait_ctrl_landed("after core reset with copy in flight");

    event_flit = 1'b0;
    $display("txll_apb_regs: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "txll_apb_regs failed");
    $finish;
  end

  initial begin
    #(200_000_000);
    $fatal(1, "txll_apb_regs: time-out");
  end

endmodule
