module txll_sram_2p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // The macro's result is undefined for a read and a write of one word on one
  // edge. rst_n serves this check alone, which waits until the synchronised
  // reset has been low on two edges in a row, because the enables are
  // arbitrary before that.
  bit reset_low = 1'b0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= rst_n === 1'b0;
    if (reset_low && rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk)
    if (reset_seen && rst_n === 1'b1 && read_enable && write_enable)
      assert (read_address != write_address);

endmodule
