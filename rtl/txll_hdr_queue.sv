module txll_hdr_queue #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 16,
  parameter int HEADS = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic [4:0]            dequeue,
  output logic [COUNT_BITS-1:0] count,
  output logic [4:1]            count_ge,
  output logic [WIDTH-1:0]      head [HEADS]
);

  logic [DEPTH-1:0]      write_pointer;
  logic [DEPTH-1:0]      read_pointer;
  logic [WIDTH-1:0]      entry [DEPTH];
  logic [COUNT_BITS-1:0] count_q;
  logic [4:1]            count_ge_q;

  // entries, one gated clock each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    txll_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= push_data;

    assign entry[i] = stored;
  end

  // one-hot pointers
  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer, input int step);
    logic [DEPTH-1:0] result;
    for (int i = 0; i < DEPTH; i++)
      result[(i + step) % DEPTH] = pointer[i];
    return result;
  endfunction

  // The read pointer and the count take each dequeue one edge late, so the
  // scheduler's dequeue only loads a small register here. Heads, count and
  // flags allow for the dequeue still pending.
  logic [4:0]       pending;
  logic [DEPTH-1:0] head_pointer;

  always_comb begin
    head_pointer = '0;
    for (int d = 0; d <= 4; d++)
      head_pointer |= pending[d] ? rotate(read_pointer, d) : '0;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      pending <= 5'd1;
    end else begin
      if (push)
        write_pointer <= rotate(write_pointer, 1);
      read_pointer <= head_pointer;
      pending <= dequeue;
    end

  // heads, read through the one-hot pointer
  for (genvar j = 0; j < HEADS; j++) begin : g_head
    logic [DEPTH-1:0] select;

    assign select = rotate(head_pointer, j);

    always_comb begin
      head[j] = '0;
      for (int i = 0; i < DEPTH; i++)
        head[j] |= select[i] ? entry[i] : '0;
    end
  end

  // count and flags
  logic [COUNT_BITS-1:0] pending_count;
  logic [COUNT_BITS-1:0] settled;
  logic [COUNT_BITS:0]   base;
  logic [4:1]            count_ge_next;

  always_comb begin
    pending_count = '0;
    for (int d = 1; d <= 4; d++)
      pending_count |= pending[d] ? COUNT_BITS'(d) : '0;
  end

  assign settled = count_q - pending_count;
  assign base = {1'b0, settled} + (COUNT_BITS + 1)'(push);

  // Each flag value is prepared for every dequeue amount, and the
  // scheduler's one-hot dequeue only picks one.
  always_comb begin
    count_ge_next = '0;
    for (int d = 0; d <= 4; d++) begin
      logic [4:1] flags;
      for (int k = 1; k <= 4; k++)
        flags[k] = (base >= (COUNT_BITS + 1)'(d + k));
      count_ge_next |= dequeue[d] ? flags : '0;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      count_q <= '0;
      count_ge_q <= '0;
    end else begin
      count_q <= COUNT_BITS'(base);
      count_ge_q <= count_ge_next;
    end

  assign count = settled;
  assign count_ge = count_ge_q;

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
      assert (!(push && settled == COUNT_BITS'(DEPTH)));
      for (int d = 1; d <= 4; d++)
        if (dequeue[d])
          assert (settled >= COUNT_BITS'(d));
    end

endmodule
