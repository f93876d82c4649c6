diff -ruN a/tb/txll_tb_pkg.sv b/tb/txll_tb_pkg.sv
--- a/tb/txll_tb_pkg.sv
+++ b/tb/txll_tb_pkg.sv
@@ -18,6 +18,7 @@
   localparam logic [31:0] CTRL_RESET = 32'h0000_0801;
   localparam logic [31:0] CTRL_MASK = 32'h0000_FF03;
   localparam logic [31:0] CTRL_HOLD = 32'h0000_0002;
+  localparam logic [31:0] STATUS_REVISION = 32'h0000_0020;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
diff -ruN a/tb/yamuna_txll_tb.sv b/tb/yamuna_txll_tb.sv
--- a/tb/yamuna_txll_tb.sv
+++ b/tb/yamuna_txll_tb.sv
@@ -162,6 +162,22 @@
   localparam int KIND_CONTROL = -2;
   localparam int KIND_DATA = -1;
 
+  // first cycles after a core reset that ends at edge E: offers and reports from E + 2, and the first
+  // stall counted for each kind
+  localparam int RESET_OFFER_EDGE = 2;
+  localparam int RESET_HEADER_EDGE = 3;
+  localparam int RESET_RETURN_EDGE = 3;
+  localparam int RESET_DATA_EDGE = 6;
+
+  // traffic offered after a core reset in the stall reset test, besides the header channels
+  localparam int RESET_RETURN = 3;
+  localparam int RESET_ACK = 4;
+  localparam int RESET_DH = 5;
+  localparam int RESET_DRS = 6;
+  localparam int RESET_OWED = 7;
+  localparam int RESET_NOTHING = 8;
+  localparam int RESET_KINDS = 9;
+
   typedef struct {
     logic [78:0] bits;
     int edge_number;
@@ -254,6 +270,8 @@
   int age_setting;
   logic [4:0] offered_at_reset;
   int credit_once[CHANNELS];
+  int return_once[3];
+  bit ack_once;
   bit replace_offer[5];
   int case_origin;
 
@@ -286,7 +304,12 @@
   longint acks_returned;
   longint acks_history[HISTORY];
   bit stall_history[HISTORY];
+  bit stall_sampled[HISTORY];
   int last_stall_edge;
+  int stall_rise_edge;
+  int last_chunk_edge;
+  int last_transfer_edge[6];
+  int last_return_report_edge;
   int tx_block_from_edge;
   int tx_block_until_edge;
   int tx_off_from_edge;
@@ -294,11 +317,14 @@
   longint flit_count;
   longint control_flit_count;
   longint line_count;
-  longint stall_count;
+  longint stall_cycles;
+  longint stall_low;
+  longint stall_high;
   longint flit_history[COUNT_HISTORY];
   longint control_history[COUNT_HISTORY];
   longint line_history[COUNT_HISTORY];
-  longint stall_count_history[COUNT_HISTORY];
+  longint stall_low_history[COUNT_HISTORY];
+  longint stall_high_history[COUNT_HISTORY];
   int history_epoch_edge;
   bit latency_check[CHANNELS];
   bit line_latency_check[CHANNELS];
@@ -363,6 +389,13 @@
   longint held_set[4];
   bit held_valid;
 
+  // stall rule episodes
+  longint stalls_expected;
+  longint episode_low;
+  longint episode_high;
+  int episode_expected;
+  bit episode_held;
+
   function automatic logic [31:0] random32();
     prng_state ^= prng_state << 13;
     prng_state ^= prng_state >> 17;
@@ -473,7 +506,7 @@
     return acks_history[edge_number % HISTORY];
   endfunction
 
-  function automatic longint counter_at(int which, int edge_number);
+  function automatic longint counter_at(bit upper, int which, int edge_number);
     int slot;
     if (edge_number <= history_epoch_edge) return 0;
     slot = edge_number % COUNT_HISTORY;
@@ -481,7 +514,7 @@
       0: return flit_history[slot];
       1: return control_history[slot];
       2: return line_history[slot];
-      default: return stall_count_history[slot];
+      default: return upper ? stall_high_history[slot] : stall_low_history[slot];
     endcase
   endfunction
 
@@ -580,8 +613,9 @@
         hold_low[i] = 0;
         hold_high[i] = 0;
       end else begin
-        delta = counter_at(i, d) - counter_at(i, d - 1);
+        delta = counter_at(1, i, d) - counter_at(1, i, d - 1);
         if (state != 1) hold_high[i] += delta;
+        delta = counter_at(0, i, d) - counter_at(0, i, d - 1);
         if (state == 0) hold_low[i] += delta;
       end
       hold_low_history[i][d % COUNT_HISTORY] = hold_low[i];
@@ -634,7 +668,10 @@
     flit_count = 0;
     control_flit_count = 0;
     line_count = 0;
-    stall_count = 0;
+    stall_cycles = 0;
+    stall_low = 0;
+    stall_high = 0;
+    last_chunk_edge = edge_count;
     for (int i = 0; i < 6; i++) accepted[i] = 0;
     for (int i = 0; i < 4; i++) last_counter_read[i] = 0;
     history_epoch_edge = edge_count;
@@ -685,6 +722,7 @@
     chunk_t item;
     int latency;
     item = owed.pop_front();
+    last_chunk_edge = e;
     if (slot != item.chunk) begin
       fail($sformatf("slot %0d: %s line chunk %0d differs, expected %h got %h", slot_number,
                      channel_name(item.channel), item.index, item.chunk, slot));
@@ -1133,6 +1171,13 @@
         core_in_reset = 1;
         core_effect_edge = k;
         core_end_edge = FOREVER;
+        // the core copy of CTRL takes its reset value, tx_enable set, until CTRL is sent again
+        if (!ctrl_value[0] && started) begin
+          tx_off_until_edge = k;
+          tx_block_from_edge = k;
+          tx_block_until_edge = FOREVER;
+          tx_off_from_edge = FOREVER;
+        end
       end
     end else begin
       if (!scan_mode && started && k >= checks_from_edge) begin
@@ -1145,6 +1190,7 @@
         core_end_edge = k;
         // the APB side sends CTRL again, so a set hold returns
         hold_open(k, k + core_return_edges(), hold_target);
+        if (!ctrl_value[0] && started) tx_off_from_edge = k + core_return_edges() + 3;
       end
     end
   endfunction
@@ -1178,6 +1224,10 @@
     ready_seen[OFFER_DATA] = tl_data_ready;
     if (require_data_ready && !tl_data_ready) fail("tl_data_ready low before either ring is full");
     if (k == core_effect_edge) offered_at_reset = {tl_d2h_req_valid, tl_d2h_rsp_valid, tl_s2m_ndr_valid, tl_s2m_drs_valid, tl_data_valid};
+    for (int h = 0; h < 5; h++) begin
+      if (transfer[h]) last_transfer_edge[h] = k;
+    end
+    if (transfer[OFFER_DATA] && tl_data_drs) last_transfer_edge[BUDGET_DRS_LINE] = k;
     for (int h = 0; h < 4; h++) begin
       if (transfer[h]) begin
         budget[h]--;
@@ -1276,14 +1326,67 @@
       reported[2] += rx_rxcrd_data;
       acks_reported += rx_ack;
       if (rx_ack) last_ack_report_edge = k;
-      if (arb_stall) stall_count++;
+      if (rx_rxcrd_rsp != 0 || rx_rxcrd_req != 0 || rx_rxcrd_data != 0) last_return_report_edge = k;
+      if (arb_stall) stall_cycles++;
     end
+    stall_sampled[k % HISTORY] = receive_counting && arb_stall;
+    if (arb_stall && k - 1 > last_stall_edge) stall_rise_edge = k;
     stall_history[k % HISTORY] = arb_stall;
     if (arb_stall) last_stall_edge = k;
     for (int c = 0; c < CHANNELS; c++) granted_history[c][k % HISTORY] = granted[c];
     for (int r = 0; r < 3; r++) reported_history[r][k % HISTORY] = reported[r];
     acks_history[k % HISTORY] = acks_reported;
-    stall_count_history[k % COUNT_HISTORY] = stall_count;
+  endfunction
+
+  // core copy of tx_enable at the decision of the flit that lane edge e would carry: 0 clear, 1 set, 2 either
+  function automatic int tx_state(int e);
+    if (e >= tx_off_from_edge && e <= tx_off_until_edge) return 0;
+    if (e >= tx_block_from_edge && e <= tx_block_until_edge) return 2;
+    return 1;
+  endfunction
+
+  // the oldest line of a ring can be read once it is in its ring with its header queued and its credit
+  // usable, and a decision three edges after the read can send it. Staging holds only such lines and owed
+  // chunks, so with no chunk sent in the last three edges a line is surely in the path, and otherwise it
+  // may still be on its way.
+  function automatic bit data_sendable(bit upper, int d);
+    bit possible;
+    possible = 0;
+    if (dh_lines.size() != 0 && dh_lines[0].edge_number <= d - 4 && granted_at(CH_DH, d - 5) > sent[CH_DH]) begin
+      possible = 1;
+    end
+    if (drs_lines.size() != 0 && expected_drs.size() != 0 && drs_lines[0].edge_number <= d - 4 &&
+        expected_drs[0].edge_number <= d - 4 && granted_at(CH_DRS, d - 5) > sent[CH_DRS]) begin
+      possible = 1;
+    end
+    if (!possible) return 0;
+    return upper || last_chunk_edge <= d - 3;
+  endfunction
+
+  // the scheduler's send condition at decision edge d, once the flits decided before it are seen
+  function automatic bit sendable(bit upper, int d);
+    if (owed.size() != 0) return 1;
+    for (int c = CH_REQ; c <= CH_NDR; c++) begin
+      if (known_legal(c, d + 2) > 0) return 1;
+    end
+    for (int r = 0; r < 3; r++) begin
+      if (reported_at(r, d + 2 - return_latency) > returned[r]) return 1;
+    end
+    if (acks_at(d + 2 - return_latency) > acks_returned) return 1;
+    return data_sendable(upper, d);
+  endfunction
+
+  // a stall sampled at edge s counts where the decision at s + 1 would have sent a flit
+  function automatic void judge_stall(int s);
+    int state;
+    if (s < 0) return;
+    if (s > history_epoch_edge && stall_sampled[s % HISTORY]) begin
+      state = tx_state(s + 3);
+      if (state == 1 && sendable(0, s + 1)) stall_low++;
+      if (state != 0 && sendable(1, s + 1)) stall_high++;
+    end
+    stall_low_history[s % COUNT_HISTORY] = stall_low;
+    stall_high_history[s % COUNT_HISTORY] = stall_high;
   endfunction
 
   task automatic monitor();
@@ -1305,6 +1408,7 @@
       if (!started) checks_from_edge = m + 4;
       started = 1;
     end
+    judge_stall(m - 2);
     flit_history[m % COUNT_HISTORY] = flit_count;
     control_history[m % COUNT_HISTORY] = control_flit_count;
     line_history[m % COUNT_HISTORY] = line_count;
@@ -1436,6 +1540,12 @@
     rx_rxcrd_req = 4'(return_amount(1));
     rx_rxcrd_data = 4'(return_amount(2));
     rx_ack = chance(ack_pct) && (acks_reported - acks_returned < 250) && (return_class < 0 || return_class == 3);
+    if (return_once[0] > 0) rx_rxcrd_rsp = 4'(return_once[0]);
+    if (return_once[1] > 0) rx_rxcrd_req = 4'(return_once[1]);
+    if (return_once[2] > 0) rx_rxcrd_data = 4'(return_once[2]);
+    if (ack_once) rx_ack = 1;
+    for (int r = 0; r < 3; r++) return_once[r] = 0;
+    ack_once = 0;
   endfunction
 
   function automatic void drive_stall();
@@ -1496,6 +1606,11 @@
           pclk_end_edge = pclk_edges + 1;
           if (pclk_started) begin
             hold_open(edge_count, edge_count + apb_return_edges(), 0);
+            // the core keeps tx_enable clear until the reset value of CTRL reaches it
+            if (!ctrl_value[0]) begin
+              tx_off_until_edge = edge_count;
+              tx_block_until_edge = edge_count + apb_return_edges() + 4;
+            end
             for (int i = 0; i < 4; i++) last_counter_read[i] = 0;
           end
           pclk_started = 1;
@@ -1562,8 +1677,9 @@
     logic [31:0] read_data;
     bit error;
     apb_access(0, ADDR_STATUS, 0, read_data, error);
-    if (error || read_data[31:2] != 0 || read_data[0] != core_reset) begin
-      fail($sformatf("%s: STATUS reads %h with PSLVERR %0d, bit 0 expected %0d", what, read_data, error, core_reset));
+    if (error || (read_data & ~32'h0000_0003) != STATUS_REVISION || read_data[0] != core_reset) begin
+      fail($sformatf("%s: STATUS reads %h with PSLVERR %0d, bit 0 expected %0d and revision 2", what, read_data, error,
+                     core_reset));
     end
   endtask
 
@@ -1596,6 +1712,9 @@
     bit error;
     for (int i = 0; i < 30; i++) begin
       apb_read(ADDR_STATUS, read_data, error);
+      if (!error && (read_data & ~32'h0000_0003) != STATUS_REVISION) begin
+        fail($sformatf("STATUS reads %h, revision field expected 2", read_data));
+      end
       if (!read_data[1]) break;
       if (i == 29) fail("STATUS bit 1 stays high after a CTRL write");
     end
@@ -1742,7 +1861,8 @@
     if (!link_idle()) fail("messages or returns left at the end of the run");
     check_counters();
     $display("%s: %0d flits, %0d control flits, %0d lines, %0d stall cycles, longest wait with a credit %0d edges",
-             test_name, flit_count, control_flit_count, line_count, stall_count, worst_wait);
+             test_name, flit_count, control_flit_count, line_count, stall_cycles, worst_wait);
+    $display("%s: %0d to %0d stall cycles counted in STALLS", test_name, stall_low, stall_high);
     $display("%s: density judged on %0d header slots and %0d generic slots, %0d empty lane cycles judged", test_name,
              header_checks, generic_checks, idle_checks);
 
@@ -1812,6 +1932,7 @@
       exact_line_latency[c] = 0;
       credit_once[c] = 0;
       starve_limit[c] = 0;
+      last_transfer_edge[c] = -FOREVER;
       worst_latency[c] = 0;
       worst_line_latency[c] = 0;
     end
@@ -1828,6 +1949,12 @@
     return_class = -1;
     core_end_edge = FOREVER;
     last_stall_edge = -100;
+    stall_rise_edge = -100;
+    last_chunk_edge = 0;
+    last_return_report_edge = -100;
+    last_transfer_edge[BUDGET_DRS_LINE] = -FOREVER;
+    for (int r = 0; r < 3; r++) return_once[r] = 0;
+    ack_once = 0;
     tx_block_from_edge = FOREVER;
     tx_block_until_edge = -100;
     tx_off_from_edge = FOREVER;
@@ -2315,7 +2442,7 @@
     wait_edges(300);
     stall_mode = STALL_OFF;
     wait_edges(50);
-    if (stall_count == 0) fail("no stall before the core reset");
+    if (stall_low == 0) fail("no counted stall before the core reset");
 
     // DRS lines held in their ring without credits, and every channel offering across the reset edge
     credit_mode[CH_DRS] = CREDIT_NONE;
@@ -2375,7 +2502,7 @@
     if (receive_first_edge <= core_end_edge) fail("receive counting started inside the reset");
     apb_expect(0, ADDR_CTRL, 0, 32'h0000_0301, 0, "CTRL after the core reset");
     wait_ctrl_copied();
-    apb_expect(0, ADDR_STATUS, 0, 0, 0, "STATUS after the CTRL copy");
+    apb_expect(0, ADDR_STATUS, 0, STATUS_REVISION, 0, "STATUS after the CTRL copy");
 
     credit_mode[CH_DRS] = CREDIT_AMPLE;
     set_offers(50, 50, 1 << 20);
@@ -2431,7 +2558,7 @@
 
     apb_expect(0, ADDR_ID, 0, ID_VALUE, 0, "ID after presetn");
     apb_read(ADDR_STATUS, read_data, error);
-    if (error || read_data[31:2] != 0 || read_data[0]) fail($sformatf("STATUS after presetn reads %h", read_data));
+    if (error || (read_data & ~32'h0000_0002) != STATUS_REVISION) fail($sformatf("STATUS after presetn reads %h", read_data));
     for (int i = 0; i < 4; i++) last_counter_read[i] = 0;
     apb_check_counter(0);
     wait_ctrl_copied();
@@ -2478,7 +2605,7 @@
     apb_expect(0, ADDR_CTRL, 0, CTRL_RESET, 0, "CTRL reset value");
     check_status(0, "STATUS reset value");
     wait_ctrl_copied();
-    apb_expect(0, ADDR_STATUS, 0, 0, 0, "STATUS once CTRL is copied");
+    apb_expect(0, ADDR_STATUS, 0, STATUS_REVISION, 0, "STATUS once CTRL is copied");
     for (int i = 0; i < 6; i++) apb_expect(0, ADDR_FLITS + 12'(4 * i), 0, 0, 0, "counter reset value");
     apb_expect(0, 12'h003, 0, ID_VALUE, 0, "ID with paddr[1:0] set");
     apb_expect(0, 12'h006, 0, CTRL_RESET, 0, "CTRL with paddr[1:0] set");
@@ -2494,16 +2621,16 @@
     read_only = '{ADDR_ID, ADDR_STATUS, ADDR_FLITS, ADDR_CTRL_FLITS, ADDR_LINES, ADDR_STALLS, ADDR_TXCRD0, ADDR_TXCRD1};
     foreach (read_only[i]) apb_expect(1, read_only[i], 32'hFFFF_FFFF, 0, 1, "read-only write");
     apb_expect(0, ADDR_ID, 0, ID_VALUE, 0, "ID after writes");
-    apb_expect(0, ADDR_STATUS, 0, 0, 0, "STATUS after writes");
+    apb_expect(0, ADDR_STATUS, 0, STATUS_REVISION, 0, "STATUS after writes");
     check_counters();
     apb_expect(0, ADDR_CTRL, 0, CTRL_RESET, 0, "CTRL after writes elsewhere");
 
     // CTRL fields and the copy in flight
     apb_expect(1, ADDR_CTRL, 32'hFFFF_FFFF, 0, 0, "CTRL write");
-    apb_expect(0, ADDR_STATUS, 0, 32'h0000_0002, 0, "STATUS right after a CTRL write");
+    apb_expect(0, ADDR_STATUS, 0, STATUS_REVISION | 32'h0000_0002, 0, "STATUS right after a CTRL write");
     apb_expect(0, ADDR_CTRL, 0, CTRL_MASK, 0, "CTRL unused bits");
     wait_ctrl_copied();
-    apb_expect(0, ADDR_STATUS, 0, 0, 0, "STATUS after the CTRL copy");
+    apb_expect(0, ADDR_STATUS, 0, STATUS_REVISION, 0, "STATUS after the CTRL copy");
     apb_expect(1, 12'h005, 32'h0000_5A00, 0, 0, "CTRL write with paddr[1:0] set");
     apb_expect(0, ADDR_CTRL, 0, 32'h0000_5A00, 0, "CTRL read back");
     apb_expect(1, ADDR_CTRL, 32'h0000_A501, 0, 0, "CTRL write");
@@ -2544,7 +2671,7 @@
     quiet_receive();
     wait_edges(20);
     check_counters();
-    if (stall_count == 0 || control_flit_count == 0 || line_count == 0) fail("counter traffic too thin");
+    if (stall_low == 0 || control_flit_count == 0 || line_count == 0) fail("counter traffic too thin");
 
     // tx_enable stops flits without losing any, and the last of two quick writes holds
     set_credits(CREDIT_AMPLE);
@@ -3075,7 +3202,7 @@
     counts[0] = flit_count;
     counts[1] = control_flit_count;
     counts[2] = line_count;
-    counts[3] = stall_count;
+    counts[3] = ctrl_value[0] ? stall_low : stall_cycles;
   endfunction
 
   // reads that start 12 pclk cycles after STATUS bit 1 reads 0 see one set
@@ -3122,7 +3249,9 @@
   task automatic check_resumed(input string what);
     longint first[4];
     longint later[4];
+    longint counted;
     read_counter_set(first);
+    counted = stall_low;
     for (int i = 0; i < 4; i++) begin
       if (first[i] < held_set[i]) begin
         fail($sformatf("%s: counter %0d reads %0d below the held %0d", what, i, first[i], held_set[i]));
@@ -3130,7 +3259,7 @@
     end
     wait_edges(250);
     read_counter_set(later);
-    if (later[0] <= first[0] || later[3] <= first[3]) begin
+    if (later[0] <= first[0] || (later[3] <= first[3] && stall_low > counted)) begin
       fail($sformatf("%s: FLITS %0d to %0d and STALLS %0d to %0d, not counting", what, first[0], later[0], first[3],
                      later[3]));
     end
@@ -3163,7 +3292,7 @@
   task automatic write_ctrl_pair(input logic [31:0] first, input logic [31:0] second);
     write_ctrl(first);
     write_ctrl(second);
-    apb_expect(0, ADDR_STATUS, 0, 32'h0000_0002, 0, "STATUS after two quick CTRL writes");
+    apb_expect(0, ADDR_STATUS, 0, STATUS_REVISION | 32'h0000_0002, 0, "STATUS after two quick CTRL writes");
     apb_expect(0, ADDR_CTRL, 0, second & CTRL_MASK, 0, "CTRL after two quick writes");
   endtask
 
@@ -3224,7 +3353,7 @@
     return_edge = from;
     for (int i = 0; i < 4; i++) begin
       for (int e = from; e <= hold_done_edge; e++) begin
-        if (counter_at(i, e) >= held_set[i]) begin
+        if (counter_at(1, i, e) >= held_set[i]) begin
           if (e > return_edge) return_edge = e;
           break;
         end
@@ -3338,6 +3467,484 @@
     wait_edges(100);
   endtask
 
+  // stall rule: arb_stall held high while one kind of traffic waits, or nothing can be sent
+
+  task automatic episode_begin();
+    wait_link_idle(400, "stall episode");
+    new_case();
+    episode_low = stall_low;
+    episode_high = stall_high;
+    stall_mode = STALL_FORCE;
+    stall_force = 0;
+  endtask
+
+  // offers made after edge e - 1 transfer at edge e on an idle link
+  function automatic void expect_transfer(int index, int e, string what);
+    if (last_transfer_edge[index] != case_origin + e) begin
+      fail($sformatf("%s: transfer %0d at edge %0d, planned for %0d", what, index, last_transfer_edge[index] - case_origin, e));
+    end
+  endfunction
+
+  // the stall counts from edge count_from until it drops, and never for FOREVER
+  task automatic episode_stalled(input int count_from, input string what);
+    int expected;
+    wait_edges(6);
+    expected = 0;
+    if (count_from <= last_stall_edge) expected = last_stall_edge - most(count_from, stall_rise_edge) + 1;
+    if (stall_low - episode_low != expected || stall_high - episode_high != expected) begin
+      fail($sformatf("%s: bench counts %0d to %0d stalls, %0d expected", what, stall_low - episode_low,
+                     stall_high - episode_high, expected));
+    end
+    if (!episode_held) stalls_expected += expected;
+    episode_expected = expected;
+  endtask
+
+  task automatic episode_read(input string what);
+    longint value;
+    string held;
+    wait_link_idle(400, what);
+    stall_mode = STALL_OFF;
+    repeat (14) @(posedge pclk);
+    read_counter(3, value);
+    held = "";
+    if (episode_held) held = ", held";
+    $display("%s: %0d stall cycles, %0d counted, STALLS %0d%s", what, last_stall_edge - stall_rise_edge + 1,
+             episode_expected, value, held);
+    if (value != stalls_expected) fail($sformatf("%s: STALLS reads %0d, expected %0d", what, value, stalls_expected));
+  endtask
+
+  task automatic episode_stall_window(input int rise, input int fall);
+    case_edge(rise);
+    stall_force = 1;
+    case_edge(fall);
+    stall_force = 0;
+  endtask
+
+  // nothing waits: no traffic
+  task automatic episode_idle();
+    episode_begin();
+    episode_stall_window(0, 60);
+    episode_stalled(FOREVER, "stall with no traffic");
+    episode_read("stall with no traffic");
+  endtask
+
+  // messages of one channel without a transmit credit
+  task automatic episode_no_credit(input int channel);
+    string what;
+    what = $sformatf("stall with %s waiting without credit", channel_name(channel));
+    episode_begin();
+    if (granted[channel] != sent[channel]) fail($sformatf("%s: %0d credits held", what, granted[channel] - sent[channel]));
+    case_edge(0);
+    stall_force = 1;
+    case_edge(8);
+    case (channel)
+      CH_DH: offer_lines(0, 1);
+      CH_DRS: begin
+        offer_headers(CH_DRS, 1);
+        offer_lines(1, 1);
+      end
+      default: offer_headers(channel, 2);
+    endcase
+    case_edge(60);
+    stall_force = 0;
+    case_edge(80);
+    if (queued(channel) == 0) fail($sformatf("%s: nothing queued", what));
+    episode_stalled(FOREVER, what);
+    credit_once[channel] = channel == CH_DH || channel == CH_DRS ? 1 : 2;
+    episode_read(what);
+  endtask
+
+  // a DRS header with its credit whose line has not arrived
+  task automatic episode_drs_without_line();
+    string what;
+    what = "stall with a DRS header waiting for its line";
+    episode_begin();
+    case_edge(-6);
+    credit_once[CH_DRS] = 1;
+    case_edge(0);
+    stall_force = 1;
+    case_edge(8);
+    offer_headers(CH_DRS, 1);
+    case_edge(60);
+    stall_force = 0;
+    case_edge(70);
+    expect_transfer(CH_DRS, 8, what);
+    episode_stalled(FOREVER, what);
+    offer_lines(1, 1);
+    episode_read(what);
+  endtask
+
+  // traffic of every kind, with credits, returns and an ack, while CTRL.tx_enable is clear
+  task automatic episode_tx_off();
+    string what;
+    what = "stall with traffic while tx_enable is clear";
+    modify_ctrl(32'h0000_0001, 32'h0);
+    wait_ctrl_copied();
+    wait (edge_count > tx_off_from_edge);
+    episode_begin();
+    case_edge(-6);
+    for (int c = 0; c < CHANNELS; c++) credit_once[c] = 1;
+    case_edge(0);
+    stall_force = 1;
+    case_edge(8);
+    for (int c = CH_REQ; c <= CH_DRS; c++) offer_headers(c, 1);
+    offer_lines(0, 1);
+    offer_lines(1, 1);
+    return_once[0] = 2;
+    return_once[1] = 3;
+    return_once[2] = 4;
+    ack_once = 1;
+    case_edge(60);
+    stall_force = 0;
+    case_edge(90);
+    episode_stalled(FOREVER, what);
+    modify_ctrl(32'h0, 32'h0000_0001);
+    episode_read(what);
+    wait_ctrl_copied();
+  endtask
+
+  // one message with its credit: a header, a D2H data header with its line, or a DRS header and line
+  task automatic episode_message(input int channel, input int line_edge);
+    string what;
+    int count_from;
+    what = $sformatf("stall with a %s message waiting", channel_name(channel));
+    if (channel == CH_DRS) what = $sformatf("%s, line at edge %0d", what, line_edge);
+    episode_begin();
+    case_edge(-6);
+    credit_once[channel] = 1;
+    case_edge(0);
+    stall_force = 1;
+    for (int e = 1; e <= 20; e++) begin
+      case_edge(e);
+      if (e == 8 && channel != CH_DH) offer_headers(channel, 1);
+      if (e == 8 && channel == CH_DH) offer_lines(0, 1);
+      if (e == line_edge && channel == CH_DRS) offer_lines(1, 1);
+    end
+    case_edge(60);
+    stall_force = 0;
+    case (channel)
+      CH_DH: begin
+        expect_transfer(OFFER_DATA, 8, what);
+        count_from = case_origin + 11;
+      end
+      CH_DRS: begin
+        expect_transfer(CH_DRS, 8, what);
+        expect_transfer(BUDGET_DRS_LINE, line_edge, what);
+        count_from = case_origin + most(8, line_edge) + 3;
+      end
+      default: begin
+        expect_transfer(channel, 8, what);
+        count_from = case_origin + 9;
+      end
+    endcase
+    episode_stalled(count_from, what);
+    episode_read(what);
+  endtask
+
+  // the stall rises just after a D2H data header is decided, so only its last chunk waits
+  task automatic episode_owed();
+    string what;
+    what = "stall with a chunk owed";
+    episode_begin();
+    case_edge(-6);
+    credit_once[CH_DH] = 1;
+    case_edge(8);
+    offer_lines(0, 1);
+    episode_stall_window(12, 60);
+    expect_transfer(OFFER_DATA, 8, what);
+    wait_edges(2);
+    if (last_header_edge[CH_DH] != case_origin + 14 || owed.size() != 1) begin
+      fail($sformatf("%s: data header on the lanes at edge %0d with %0d chunks owed, expected edge 14 and 1", what,
+                     last_header_edge[CH_DH] - case_origin, owed.size()));
+    end
+    episode_stalled(case_origin + 12, what);
+    episode_read(what);
+  endtask
+
+  // returns of one class or one ack, with nothing else waiting
+  task automatic episode_return(input int kind);
+    string what;
+    int report_edge;
+    case (kind)
+      0: what = "stall with response credit returns waiting";
+      1: what = "stall with request credit returns waiting";
+      2: what = "stall with data credit returns waiting";
+      default: what = "stall with an ack waiting";
+    endcase
+    episode_begin();
+    case_edge(0);
+    stall_force = 1;
+    case_edge(8);
+    if (kind == 3) ack_once = 1;
+    else return_once[kind] = kind + 2;
+    case_edge(60);
+    stall_force = 0;
+    report_edge = kind == 3 ? last_ack_report_edge : last_return_report_edge;
+    if (report_edge != case_origin + 8) fail($sformatf("%s: reported at edge %0d, planned for 8", what, report_edge - case_origin));
+    episode_stalled(report_edge + return_latency - 3, what);
+    episode_read(what);
+  endtask
+
+  task automatic stall_episodes();
+    episode_idle();
+    for (int c = 0; c < CHANNELS; c++) episode_no_credit(c);
+    episode_drs_without_line();
+    episode_tx_off();
+    for (int c = 0; c < CHANNELS; c++) episode_message(c, 8);
+    episode_message(CH_DRS, 20);
+    episode_message(CH_DRS, 3);
+    episode_owed();
+    for (int kind = 0; kind < 4; kind++) episode_return(kind);
+  endtask
+
+  // the hold set and cleared while a request waits behind the stall: bounds only, from the copy windows
+  task automatic hold_across_stall();
+    longint value;
+    string what;
+    what = "hold set and cleared behind a stall";
+    episode_begin();
+    case_edge(-6);
+    credit_once[CH_REQ] = 1;
+    case_edge(0);
+    stall_force = 1;
+    case_edge(8);
+    offer_headers(CH_REQ, 1);
+    wait_edges(40);
+    modify_ctrl(32'h0, CTRL_HOLD);
+    wait_edges(150);
+    modify_ctrl(CTRL_HOLD, 32'h0);
+    wait_edges(150);
+    stall_force = 0;
+    wait_link_idle(400, what);
+    stall_mode = STALL_OFF;
+    settle_hold();
+    read_counter(3, value);
+    $display("%s: %0d stall cycles counted, STALLS grew by %0d", what, stall_low - episode_low, value - stalls_expected);
+    if (value - stalls_expected >= stall_low - episode_low) fail($sformatf("%s: STALLS grew by every stall cycle", what));
+    if (value <= stalls_expected) fail($sformatf("%s: no stall counted", what));
+    stalls_expected = value;
+  endtask
+
+  task automatic run_stall_rule();
+    case_reset();
+    stalls_expected = 0;
+    episode_held = 0;
+    stall_episodes();
+
+    // the same with the hold set, and again once it is cleared
+    modify_ctrl(32'h0, CTRL_HOLD);
+    settle_hold();
+    episode_held = 1;
+    stall_episodes();
+    modify_ctrl(CTRL_HOLD, 32'h0);
+    settle_hold();
+    episode_held = 0;
+    stall_episodes();
+    hold_across_stall();
+    stall_mode = STALL_OFF;
+  endtask
+
+  // traffic held behind a stall in mid-traffic, then the stall stays high across a reset
+  task automatic stall_backlog();
+    stall_mode = STALL_OFF;
+    stop_offers = 0;
+    set_credits(CREDIT_AMPLE);
+    return_mode = RETURN_ANY;
+    return_pct = 30;
+    ack_pct = 30;
+    set_offers(60, 60, 1 << 20);
+    wait_edges(100);
+    stall_mode = STALL_FORCE;
+    stall_force = 1;
+    wait_edges(40);
+  endtask
+
+  // nothing is offered or reported after the reset until the kind under test, at E + RESET_OFFER_EDGE
+  task automatic quiet_behind_stall();
+    stop_offers = 1;
+    set_offers(0, 0, 0);
+    set_credits(CREDIT_NONE);
+    return_mode = RETURN_NONE;
+    ack_pct = 0;
+  endtask
+
+  // core reset in mid-traffic with arb_stall high across its end; one kind of traffic is offered at
+  // E + RESET_OFFER_EDGE, and STALLS must count from the edge that the specification gives for it
+  task automatic core_reset_stalled(input int kind);
+    logic [31:0] read_data;
+    bit error;
+    longint value;
+    int first;
+    int drop;
+    string what;
+    case (kind)
+      RESET_NOTHING: what = "nothing offered";
+      RESET_OWED: what = "chunks owed";
+      RESET_RETURN: what = "a return";
+      RESET_ACK: what = "an ack";
+      RESET_DH: what = "a D2H data line";
+      RESET_DRS: what = "a DRS header and line";
+      default: what = $sformatf("a %s header", channel_name(kind));
+    endcase
+    what = $sformatf("core reset, stall held, then %s", what);
+    stall_backlog();
+    @(posedge clk_core);
+    #(period_ns * 0.37);
+    core_rst_n = 0;
+    wait (core_in_reset);
+    quiet_behind_stall();
+    wait (edge_count > core_effect_edge + 4);
+    check_status(1, $sformatf("%s: STATUS in the core reset", what));
+    wait (edge_count > core_effect_edge + 50);
+    @(posedge clk_core);
+    #(period_ns * 0.55);
+    core_rst_n = 1;
+    wait (!core_in_reset);
+    case_origin = core_end_edge;
+    stop_offers = 0;
+
+    // the stall drops early for owed chunks, so that the data header is decided
+    case_edge(1);
+    if (kind == RESET_OWED) stall_force = 0;
+    case_edge(RESET_OFFER_EDGE);
+    case (kind)
+      RESET_NOTHING: ;
+      RESET_RETURN: return_once[1] = 5;
+      RESET_ACK: ack_once = 1;
+      RESET_DH, RESET_OWED: begin
+        credit_once[CH_DH] = 1;
+        offer_lines(0, 1);
+      end
+      RESET_DRS: begin
+        credit_once[CH_DRS] = 1;
+        offer_headers(CH_DRS, 1);
+        offer_lines(1, 1);
+      end
+      default: begin
+        credit_once[kind] = 1;
+        offer_headers(kind, 1);
+      end
+    endcase
+    case (kind)
+      RESET_NOTHING: first = FOREVER;
+      RESET_RETURN, RESET_ACK: first = RESET_RETURN_EDGE;
+      RESET_DH, RESET_DRS: first = RESET_DATA_EDGE;
+      RESET_OWED: first = RESET_DATA_EDGE + 1;
+      default: first = RESET_HEADER_EDGE;
+    endcase
+    if (kind == RESET_OWED) begin
+      case_edge(first);
+      stall_force = 1;
+    end
+
+    // STATUS in the first pclk cycle after the reset: bit 0 may still show it
+    @(posedge pclk);
+    apb_read(ADDR_STATUS, read_data, error);
+    if (error || (read_data & ~32'h0000_0003) != STATUS_REVISION) begin
+      fail($sformatf("%s: STATUS reads %h with PSLVERR %0d in the first pclk cycle after the reset", what, read_data, error));
+    end
+
+    drop = 60;
+    case_edge(drop);
+    stall_force = 0;
+    case (kind)
+      RESET_NOTHING: ;
+      RESET_RETURN, RESET_ACK: begin
+        if ((kind == RESET_ACK ? last_ack_report_edge : last_return_report_edge) != case_origin + RESET_OFFER_EDGE) begin
+          fail($sformatf("%s: reported at E + %0d", what,
+                         (kind == RESET_ACK ? last_ack_report_edge : last_return_report_edge) - case_origin));
+        end
+      end
+      RESET_DH, RESET_OWED: expect_transfer(OFFER_DATA, RESET_OFFER_EDGE, what);
+      RESET_DRS: begin
+        expect_transfer(CH_DRS, RESET_OFFER_EDGE, what);
+        expect_transfer(BUDGET_DRS_LINE, RESET_OFFER_EDGE, what);
+      end
+      default: expect_transfer(kind, RESET_OFFER_EDGE, what);
+    endcase
+    if (kind == RESET_OWED && last_header_edge[CH_DH] <= case_origin) begin
+      fail($sformatf("%s: no data header decided before the stall at E + %0d", what, first));
+    end else if (kind == RESET_OWED && last_header_edge[CH_DH] != case_origin + first + 2) begin
+      fail($sformatf("%s: data header on the lanes at E + %0d, expected E + %0d", what, last_header_edge[CH_DH] - case_origin,
+                     first + 2));
+    end
+    wait_link_idle(400, what);
+    stall_mode = STALL_OFF;
+    settle_hold();
+    read_counter(3, value);
+    first = first == FOREVER ? drop : first;
+    $display("%s: STALLS %0d, bench counts %0d to %0d, expected %0d from E + %0d", what, value, stall_low, stall_high,
+             drop - first, first);
+    if (value != drop - first) begin
+      fail($sformatf("%s: STALLS reads %0d, expected %0d (stall from E + %0d to E + %0d)", what, value, drop - first,
+                     first, drop - 1));
+    end
+  endtask
+
+  // presetn in mid-traffic with traffic waiting behind the stall: the core counts on, and with tx_enable
+  // clear it starts counting once the reset value of CTRL reaches it
+  task automatic apb_reset_stalled(input bit tx_off);
+    logic [31:0] read_data;
+    bit error;
+    longint count_before;
+    longint cycles_before;
+    longint value;
+    string what;
+    what = tx_off ? "presetn with tx_enable clear, stall held" : "presetn, stall held";
+    drain(what);
+    quiet_receive();
+    if (tx_off) begin
+      modify_ctrl(32'h0000_0001, 32'h0);
+      wait_ctrl_copied();
+      wait (edge_count > tx_off_from_edge);
+    end
+    settle_hold();
+    read_counter(3, count_before);
+    episode_low = stall_low;
+    episode_high = stall_high;
+    cycles_before = stall_cycles;
+    stall_backlog();
+    presetn = 0;
+    wait (pclk_in_reset);
+    repeat (5) @(posedge pclk);
+    #1.7;
+    presetn = 1;
+    wait (!pclk_in_reset);
+    ctrl_value = CTRL_RESET;
+
+    // first pclk cycle after the reset: STATUS, then STALLS, zero until a new snapshot lands
+    apb_read(ADDR_STATUS, read_data, error);
+    if (error || (read_data & ~32'h0000_0002) != STATUS_REVISION) begin
+      fail($sformatf("%s: STATUS reads %h with PSLVERR %0d in the first pclk cycle after presetn", what, read_data, error));
+    end
+    apb_read(ADDR_STALLS, read_data, error);
+    if (error || (read_data != 0 && longint'(read_data) < count_before)) begin
+      fail($sformatf("%s: STALLS reads %0d with PSLVERR %0d after presetn, %0d before it", what, read_data, error,
+                     count_before));
+    end
+    wait_edges(tx_off ? 200 : 60);
+    stall_force = 0;
+    wait_edges(4);
+    drain(what);
+    quiet_receive();
+    settle_hold();
+    read_counter(3, value);
+    $display("%s: %0d stall cycles, %0d to %0d counted, STALLS %0d from %0d", what, stall_cycles - cycles_before,
+             stall_low - episode_low, stall_high - episode_high, value, count_before);
+    if (!tx_off && (stall_low != stall_high - episode_high + episode_low || value != count_before + stall_low - episode_low)) begin
+      fail($sformatf("%s: STALLS reads %0d, expected %0d", what, value, count_before + stall_low - episode_low));
+    end
+    if (tx_off && (value == count_before || value - count_before >= stall_cycles - cycles_before)) begin
+      fail($sformatf("%s: STALLS grew by %0d over %0d stall cycles", what, value - count_before, stall_cycles - cycles_before));
+    end
+  endtask
+
+  task automatic run_stall_resets();
+    for (int kind = 0; kind < RESET_KINDS; kind++) core_reset_stalled(kind);
+    apb_reset_stalled(0);
+    apb_reset_stalled(1);
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": run_workload();
@@ -3353,6 +3960,8 @@
       "model_cases": run_model_cases();
       "count_hold": run_count_hold();
       "count_hold_resets": run_count_hold_resets();
+      "stall_rule": run_stall_rule();
+      "stall_resets": run_stall_resets();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
