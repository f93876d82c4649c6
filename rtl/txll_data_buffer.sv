module txll_data_buffer
  import txll_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // lines from the ingress register
  input  logic                     line_push,
  input  logic                     line_drs,
  input  logic [LINE_BITS-1:0]     line_data,
  input  logic                     drs_header_push,
  output logic [RING_INDEX_BITS:0] d2h_ring_count,
  output logic [RING_INDEX_BITS:0] drs_ring_count,

  // transmit credits, spent when a read launches
  input  logic                     dh_credit_ok,
  input  logic                     drs_credit_ok,
  output logic                     dh_launch,
  output logic                     drs_launch,

  // read-data register toward staging
  input  logic                     read_data_drain,
  output logic                     read_data_valid,
  output logic                     read_data_ring,
  output logic                     read_data_valid_next,
  output logic                     read_data_ring_next,
  output logic [LINE_BITS-1:0]     read_data_line
);

  localparam int RING_COUNT_BITS = RING_INDEX_BITS + 1;

  // ring pointers and counts
  logic [RING_INDEX_BITS-1:0] write_index [2];
  logic [RING_INDEX_BITS-1:0] launch_index [2];
  logic [RING_COUNT_BITS-1:0] held [2];
  logic [RING_COUNT_BITS-1:0] unlaunched [2];
  logic [RING_COUNT_BITS-1:0] drs_header_lead;

  // read pipeline: launch register, SRAM output, read-data register
  logic                       launch_valid;
  logic                       launch_ring;
  logic [RING_INDEX_BITS-1:0] launch_address;
  logic                       sram_valid;
  logic                       sram_ring;

  logic sram_to_register;
  logic sram_free;
  logic launch_moves;
  logic launch_free;

  assign sram_to_register = sram_valid & (~read_data_valid | read_data_drain);
  assign sram_free = ~sram_valid | sram_to_register;
  assign launch_moves = launch_valid & sram_free;
  assign launch_free = ~launch_valid | launch_moves;

  // ring choice
  logic d2h_has_line;
  logic drs_has_line;
  logic d2h_eligible;
  logic drs_eligible;
  logic launch;
  logic launch_drs;

  // a line written at this edge can be launched at the same edge
  assign d2h_has_line = (unlaunched[0] != '0) | (line_push & ~line_drs);
  assign drs_has_line = (unlaunched[1] != '0) | (line_push & line_drs);

  // a DRS line waits for its header
  assign d2h_eligible = d2h_has_line & dh_credit_ok;
  assign drs_eligible = drs_has_line & drs_credit_ok & ((drs_header_lead != '0) | drs_header_push);

  // oldest line first when both rings are eligible
  logic d2h_older;

  assign launch = launch_free & (d2h_eligible | drs_eligible);
  assign launch_drs = drs_eligible & (~d2h_eligible | ~d2h_older);
  assign dh_launch = launch & ~launch_drs;
  assign drs_launch = launch & launch_drs;

  // Each unlaunched D2H line keeps the count of older DRS lines not yet
  // launched, so the next D2H line is the older head when its count is
  // zero. Its header waits in the data-header queue until sent, which caps
  // the unlaunched D2H lines at DEPTH.
  logic [DEPTH-1:0]           older_write;
  logic [DEPTH-1:0]           older_read;
  logic [RING_COUNT_BITS-1:0] older_drs [DEPTH];
  logic [DEPTH-1:0]           older_none;
  logic                       older_none_head;
  logic                       d2h_write;

  assign d2h_write = line_push & ~line_drs;

  for (genvar i = 0; i < DEPTH; i++) begin : g_older
    logic [RING_COUNT_BITS-1:0] count;

    assign count = (d2h_write & older_write[i]) ? unlaunched[1] : older_drs[i];
    assign older_none[i] = older_drs[i] == '0;

    always_ff @(posedge clk)
      older_drs[i] <= count - RING_COUNT_BITS'(drs_launch & (count != '0));
  end

  always_comb begin
    older_none_head = 1'b0;
    for (int i = 0; i < DEPTH; i++)
      older_none_head |= older_read[i] & older_none[i];
  end

  // a line written at this edge is the head only when no other waits
  assign d2h_older = (unlaunched[0] != '0) ? older_none_head : (unlaunched[1] == '0);

  always_ff @(posedge clk)
    if (!rst_n) begin
      older_write <= DEPTH'(1);
      older_read <= DEPTH'(1);
    end else begin
      if (d2h_write)
        older_write <= {older_write[DEPTH-2:0], older_write[DEPTH-1]};
      if (dh_launch)
        older_read <= {older_read[DEPTH-2:0], older_read[DEPTH-1]};
    end

  // next state of the read-data register, for the scheduler's flags
  assign read_data_valid_next = sram_to_register | (read_data_valid & ~read_data_drain);
  assign read_data_ring_next = sram_to_register ? sram_ring : read_data_ring;

  always_ff @(posedge clk)
    if (!rst_n) begin
      launch_valid <= 1'b0;
      sram_valid <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      if (launch_free)
        launch_valid <= launch;
      if (launch_moves)
        sram_valid <= 1'b1;
      else if (sram_to_register)
        sram_valid <= 1'b0;
      if (sram_to_register)
        read_data_valid <= 1'b1;
      else if (read_data_drain)
        read_data_valid <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (launch) begin
      launch_ring <= launch_drs;
      launch_address <= launch_index[launch_drs];
    end
    if (launch_moves)
      sram_ring <= launch_ring;
    if (sram_to_register)
      read_data_ring <= sram_ring;
  end

  // pointers and counts per ring
  for (genvar r = 0; r < 2; r++) begin : g_ring
    logic write;
    logic read;
    logic launched;

    assign write = line_push & (line_drs == 1'(r));
    assign read = launch_moves & (launch_ring == 1'(r));
    assign launched = launch & (launch_drs == 1'(r));

    always_ff @(posedge clk)
      if (!rst_n) begin
        write_index[r] <= '0;
        launch_index[r] <= '0;
        held[r] <= '0;
        unlaunched[r] <= '0;
      end else begin
        if (write)
          write_index[r] <= write_index[r] + 1'b1;
        if (launched)
          launch_index[r] <= launch_index[r] + 1'b1;
        held[r] <= held[r] + RING_COUNT_BITS'(write) - RING_COUNT_BITS'(read);
        unlaunched[r] <= unlaunched[r] + RING_COUNT_BITS'(write) - RING_COUNT_BITS'(launched);
      end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      drs_header_lead <= '0;
    else
      drs_header_lead <= drs_header_lead + RING_COUNT_BITS'(drs_header_push) - RING_COUNT_BITS'(drs_launch);

  assign d2h_ring_count = held[0];
  assign drs_ring_count = held[1];

  // SRAM k holds bits 64k+63 to 64k of every line
  logic [LINE_BITS-1:0] sram_data;
  logic [6:0]           write_address;
  logic [6:0]           read_address;

  assign write_address = {line_drs, write_index[line_drs]};
  assign read_address = {launch_ring, launch_address};

  for (genvar k = 0; k < 8; k++) begin : g_sram
    txll_sram_2p u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_enable  (line_push),
      .write_address (write_address),
      .write_data    (line_data[64*k +: 64]),
      .read_enable   (launch_moves),
      .read_address  (read_address),
      .read_data     (sram_data[64*k +: 64])
    );
  end

  // read-data register
  logic read_data_clock;

  txll_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (sram_to_register),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock)
    read_data_line <= sram_data;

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
      assert (!(line_push && launch_moves && write_address == read_address));
      assert (!(read_data_drain && !read_data_valid));
      assert (!(line_push && held[line_drs] == RING_COUNT_BITS'(RING_ENTRIES)));
      assert (!(d2h_write && unlaunched[0] == RING_COUNT_BITS'(DEPTH)));
    end

endmodule
