`timescale 1ps / 1ps

module txll_sram_2p_test;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic [63:0] read_data;
  logic [63:0] expected [128];
  int          passed = 0;
  int          failed = 0;

  always #470 clk = ~clk;

  txll_sram_2p dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%0t ps FAIL %s", $time, what);
    end
  endtask

  initial begin
    logic [63:0] held;

    @(posedge clk);
    #1;
    rst_n = 1'b1;

    // fill every word
    for (int address = 0; address < 128; address++) begin
      @(posedge clk);
      #1;
      write_enable = 1'b1;
      write_address = 7'(address);
      write_data = {$urandom, $urandom};
      expected[address] = write_data;
    end
    @(posedge clk);
    #1;
    write_enable = 1'b0;

    // read back while other words are written
    for (int address = 0; address < 128; address++) begin
      read_enable = 1'b1;
      read_address = 7'(address);
      write_enable = 1'b1;
      write_address = 7'(address) + 7'd64;
      write_data = {$urandom, $urandom};
      @(posedge clk);
      #1;
      check(read_data === expected[address],
            $sformatf("word %0d read %h expected %h", address, read_data, expected[address]));
      expected[write_address] = write_data;
    end
    write_enable = 1'b0;

    // the output holds while no read is enabled
    held = read_data;
    read_enable = 1'b0;
    read_address = 7'd5;
    repeat (3) @(posedge clk);
    #1;
    check(read_data === held, "read data holds without a read");

    read_enable = 1'b1;
    @(posedge clk);
    #1;
    check(read_data === expected[5], "word 5 after the overwrite");

    $display("txll_sram_2p: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "txll_sram_2p failed");
    $finish;
  end

endmodule
