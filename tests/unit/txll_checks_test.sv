`timescale 1ps / 1ps

module txll_checks_test;

  localparam int DEPTH = 4;

  logic        clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rst_n;
  logic        write_enable = 1'b1;
  logic [6:0]  write_address = 7'd3;
  logic [63:0] write_data = 64'h0123_4567_89AB_CDEF;
  logic        read_enable = 1'b1;
  logic [6:0]  read_address = 7'd3;
  logic [63:0] read_data;
  logic        push = 1'b1;
  logic [7:0]  push_data = 8'h10;
  logic [4:0]  dequeue = 5'b10000;
  logic [2:0]  count;
  logic [4:1]  count_ge;
  logic [7:0]  head [4];
  string       violation = "none";
  int          passed = 0;
  int          failed = 0;

  always #470 clk = ~clk;

  txll_reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  txll_sram_2p u_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  txll_hdr_queue #(
    .WIDTH (8),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .push      (push),
    .push_data (push_data),
    .dequeue   (dequeue),
    .count     (count),
    .count_ge  (count_ge),
    .head      (head)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%0t ps FAIL %s", $time, what);
    end
  endtask

  task automatic step;
    @(posedge clk);
    #1;
  endtask

  initial begin
    void'($value$plusargs("violate=%s", violation));

    // before the synchronised reset is known
    // The SRAM sees a read and a write of word 3 and the queue a push with a
    // dequeue of four on every edge, against X or random state. None of this
    // may trip a check.
    repeat (3) step();
    check(rst_n === 1'b0, "synchronised reset low from the third edge");

    write_enable = 1'b0;
    read_enable = 1'b0;
    push = 1'b0;
    dequeue = 5'b00001;
    step();
    check(count == 3'd0, "queue empty in reset");
    core_rst_n = 1'b1;
    repeat (2) step();
    check(rst_n === 1'b1, "synchronised reset released after two edges");

    // ordinary traffic
    push = 1'b1;
    for (int i = 0; i < DEPTH; i++) begin
      push_data = 8'h10 + 8'(i);
      step();
    end
    push = 1'b0;
    check(count == 3'(DEPTH), "queue full");
    check(head[0] == 8'h10, "oldest entry at the head");

    dequeue = 5'b00100;
    step();
    dequeue = 5'b00001;
    check(count == 3'(DEPTH - 2), "two entries left after a dequeue of two");
    check(head[0] == 8'h12, "third entry at the head");

    write_enable = 1'b1;
    write_address = 7'd5;
    write_data = 64'hFEED_F00D_0000_0005;
    step();
    read_enable = 1'b1;
    read_address = 7'd5;
    write_address = 7'd6;
    write_data = 64'hFEED_F00D_0000_0006;
    step();
    write_enable = 1'b0;
    read_enable = 1'b0;
    check(read_data == 64'hFEED_F00D_0000_0005, "word 5 read while word 6 is written");

    // one violation after reset, chosen by +violate=
    if (violation == "collision") begin
      write_enable = 1'b1;
      read_enable = 1'b1;
      write_address = 7'd9;
      read_address = 7'd9;
      step();
      write_enable = 1'b0;
      read_enable = 1'b0;
    end else if (violation == "overflow") begin
      push = 1'b1;
      repeat (3) step();
      push = 1'b0;
    end else if (violation == "underflow") begin
      dequeue = 5'b01000;
      step();
      dequeue = 5'b00001;
    end else if (violation != "none") begin
      check(1'b0, {"unknown violation ", violation});
    end
    repeat (2) step();

    $display("txll_checks: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "txll_checks failed");
    $finish;
  end

endmodule
