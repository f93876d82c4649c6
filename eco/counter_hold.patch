diff -ruN a/model/txll_ref.py b/model/txll_ref.py
--- a/model/txll_ref.py
+++ b/model/txll_ref.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import math
 import random
 import sys
 from collections import deque
@@ -770,6 +771,155 @@
     return worst
 
 
+# counter hold
+
+CORE_PERIOD_NS = 0.941
+PCLK_PERIOD_NS = 10.0
+COUNTERS = ('flits', 'ctrl_flits', 'lines', 'stalls')
+COUNTER_WRAP = 1 << 32
+# edges between a counter's own event and the edge at which the bench sees it at the lanes
+HOLD_SLACK = 4
+# events that a counter may run ahead of the bench's count
+SNAPSHOT_SLACK = 4
+
+
+def edges_within(pclk_cycles, core_cycles, period_ns=CORE_PERIOD_NS, pclk_ns=PCLK_PERIOD_NS):
+    return math.ceil(pclk_cycles * pclk_ns / period_ns) + core_cycles
+
+
+class HoldWindow:
+    def __init__(self, open_edge, close_edge, before):
+        self.open_edge = open_edge
+        self.close_edge = close_edge
+        self.value = before
+        self.seen = {before}
+
+
+class CounterHold:
+    """FLITS, CTRL_FLITS, LINES and STALLS as bounded from outside, on clk_core edges.
+
+    Writes and resets come in time order, events in any order. The core copy of count_hold is known
+    outside the windows that writes and resets open. Inside one it may be any value seen there,
+    widened by HOLD_SLACK edges.
+    """
+
+    def __init__(self, period_ns=CORE_PERIOD_NS, pclk_ns=PCLK_PERIOD_NS):
+        self.copy_edges = edges_within(4, 4, period_ns, pclk_ns)
+        self.core_return_edges = edges_within(8, 4, period_ns, pclk_ns)
+        self.apb_return_edges = edges_within(12, 4, period_ns, pclk_ns)
+        self.lookback = edges_within(12, 2, period_ns, pclk_ns)
+        self.windows = []
+        self.core_copy = 0
+        self.target = 0
+        self.resets = []
+        self.events = []
+        self.anchors = []
+
+    def last_value(self):
+        return self.windows[-1].value if self.windows else self.core_copy
+
+    def merges(self, open_edge):
+        return bool(self.windows) and open_edge <= self.windows[-1].close_edge + 2 * HOLD_SLACK
+
+    def open(self, open_edge, close_edge, value):
+        if self.merges(open_edge):
+            window = self.windows[-1]
+            window.close_edge = max(window.close_edge, close_edge)
+        else:
+            window = HoldWindow(open_edge, close_edge, self.last_value())
+            self.windows.append(window)
+        window.value = value
+        window.seen.add(value)
+
+    # a refused write changes nothing
+    def write(self, start, end, value, refused=False):
+        if refused:
+            self.open(start, end, self.last_value())
+        else:
+            self.target = value
+            self.open(start, end + self.copy_edges, value)
+
+    def core_reset(self, effect, end):
+        self.open(effect, effect, 0)
+        self.resets.append(effect)
+        self.open(end, end + self.core_return_edges, self.target)
+
+    def apb_reset(self, end):
+        self.target = 0
+        self.open(end, end + self.apb_return_edges, 0)
+
+    def event(self, edge, counter, count=1):
+        self.events.append((edge, COUNTERS.index(counter), count))
+
+    # a set read while the hold is surely set is the count from then on
+    def anchor(self, edge, counter, value):
+        if self.possible(edge) != {1}:
+            raise ModelError(f'{counter} anchored at edge {edge} while the hold may be clear')
+        self.anchors.append((edge, COUNTERS.index(counter), value))
+
+    def possible(self, edge):
+        value = self.core_copy
+        for window in self.windows:
+            if edge < window.open_edge - HOLD_SLACK:
+                return {value}
+            if edge <= window.close_edge + HOLD_SLACK:
+                return set(window.seen)
+            value = window.value
+        return {value}
+
+    def bounds(self, counter, edge):
+        which = COUNTERS.index(counter)
+        epoch = max((effect for effect in self.resets if effect <= edge), default=-1)
+        low = high = 0
+        for anchor_edge, anchor_counter, value in self.anchors:
+            if anchor_counter == which and epoch < anchor_edge <= edge:
+                epoch = anchor_edge
+                low = high = value
+        for event_edge, event_counter, count in self.events:
+            if event_counter != which or event_edge > edge or event_edge <= epoch:
+                continue
+            values = self.possible(event_edge)
+            if values != {1}:
+                high += count
+            if values == {0}:
+                low += count
+        return low, high
+
+    def read_range(self, counter, start, end):
+        low, _ = self.bounds(counter, start - self.lookback)
+        _, high = self.bounds(counter, end)
+        return low, high + SNAPSHOT_SLACK
+
+    def read_matches(self, counter, start, end, value):
+        low, high = self.read_range(counter, start, end)
+        return (value - low) % COUNTER_WRAP <= high - low
+
+
+class CoreCounters:
+    """The four counters as the core keeps them, given the edges at which its copy changes."""
+
+    def __init__(self):
+        self.copy_changes = []
+        self.resets = []
+        self.events = []
+
+    def counts(self, edge):
+        values = [0] * len(COUNTERS)
+        for event_edge, which, count in self.events:
+            if event_edge > edge or any(effect >= event_edge for effect in self.resets if effect <= edge):
+                continue
+            if self.copy_at(event_edge) == 0:
+                values[which] = (values[which] + count) % COUNTER_WRAP
+        return values
+
+    def copy_at(self, edge):
+        value = 0
+        for change_edge, change_value in sorted(self.copy_changes):
+            if change_edge <= edge:
+                value = change_value
+        return value
+
+
 # self-test
 
 class SelfTest:
@@ -814,6 +964,144 @@
     return flit, owed
 
 
+def counter_hold_cases(test):
+    hold = CounterHold()
+    test.check('copy window at the nominal clocks', hold.copy_edges == 47, f'{hold.copy_edges}')
+    test.check('core reset bound at the nominal clocks', hold.core_return_edges == 90, f'{hold.core_return_edges}')
+
+    # no hold: the bounds are the events
+    for edge in range(100, 200):
+        hold.event(edge, 'flits')
+    test.check('no hold counts every event', hold.bounds('flits', 300) == (100, 100), f'{hold.bounds("flits", 300)}')
+
+    # set in traffic: events of the copy window are uncertain, later ones are never counted
+    hold.write(300, 320, 1)
+    for edge in range(300, 600):
+        hold.event(edge, 'flits')
+        if edge % 10 == 0:
+            hold.event(edge, 'stalls')
+    low, high = hold.bounds('flits', 599)
+    test.check('hold set in traffic', (low, high) == (100, 100 + (320 + 47 + 4) - 300 + 1), f'{(low, high)}')
+    test.check('held counters keep one value', hold.bounds('flits', 599) == hold.bounds('flits', 450))
+    test.check('held stalls', hold.bounds('stalls', 599) == (0, 8), f'{hold.bounds("stalls", 599)}')
+
+    # cleared: counting resumes from the held value
+    hold.write(600, 620, 0)
+    for edge in range(600, 800):
+        hold.event(edge, 'flits')
+    low, high = hold.bounds('flits', 799)
+    test.check('counting resumes from the held value', (low, high) == (100 + 799 - (620 + 47 + 4), 172 + 4 + 200),
+               f'{(low, high)}')
+
+    # merged writes: set then cleared in flight leave one window, then counting
+    hold = CounterHold()
+    hold.write(100, 120, 1)
+    hold.write(121, 141, 0)
+    test.check('merged writes open one window', len(hold.windows) == 1 and hold.windows[0].close_edge == 141 + 47)
+    for edge in range(50, 400):
+        hold.event(edge, 'flits')
+    test.check('the last write reaches the core', hold.possible(300) == {0} and hold.possible(150) == {0, 1})
+    hold.write(400, 420, 1)
+    hold.write(421, 441, 1)
+    test.check('a write that keeps the hold keeps it', hold.possible(600) == {1})
+
+    # a refused write changes nothing
+    hold = CounterHold()
+    hold.write(100, 120, 1, refused=True)
+    test.check('refused write changes nothing', hold.possible(110) == {0} and hold.target == 0)
+
+    # core reset: counters clear and the hold returns within the bound
+    hold = CounterHold()
+    hold.write(100, 120, 1)
+    for edge in list(range(50, 400)) + list(range(461, 1000)):
+        hold.event(edge, 'flits')
+    hold.core_reset(400, 460)
+    low, high = hold.bounds('flits', 999)
+    test.check('core reset clears and counts until the hold returns', (low, high) == (0, 90 + HOLD_SLACK),
+               f'{(low, high)}')
+    test.check('the hold returns after the core reset', hold.possible(460 + 90 + HOLD_SLACK + 1) == {1})
+
+    # APB reset: the cleared hold reaches the core and the counters count from the held value
+    hold = CounterHold()
+    hold.write(100, 120, 1)
+    for edge in range(50, 1200):
+        hold.event(edge, 'lines')
+    hold.apb_reset(500)
+    low, high = hold.bounds('lines', 1199)
+    test.check('apb reset clears the hold', hold.target == 0 and hold.possible(500 + 132 + HOLD_SLACK + 1) == {0})
+    test.check('counters hold until the copy after the apb reset', hold.possible(450) == {1})
+    test.check('apb reset bounds', (low, high) == (46 + 1199 - (500 + 132 + 4), 46 + 76 + 141 + 1199 - 636),
+               f'{(low, high)}')
+
+    # the held set once read is where counting resumes
+    hold = CounterHold()
+    hold.write(100, 120, 1)
+    for edge in range(50, 600):
+        hold.event(edge, 'lines')
+    hold.anchor(300, 'lines', 60)
+    hold.write(400, 420, 0)
+    test.check('counting resumes from the read held set',
+               hold.bounds('lines', 599) == (60 + 599 - (420 + 47 + 4), 60 + 599 - 396 + 1), f'{hold.bounds("lines", 599)}')
+    try:
+        hold.anchor(590, 'lines', 0)
+        test.check('no anchor while the hold is clear', False)
+    except ModelError:
+        test.check('no anchor while the hold is clear', True)
+
+    # wrap
+    hold = CounterHold()
+    hold.event(10, 'flits', COUNTER_WRAP + 5)
+    test.check('counters wrap', hold.read_matches('flits', 400, 420, 5))
+
+    # the core's counters lie within the bounds for any copy edge inside each window
+    generator = random.Random(11)
+    for trial in range(200):
+        hold = CounterHold()
+        core = CoreCounters()
+        edge = 20
+        quiet = []
+        for step in range(6):
+            kind = generator.choice(('write', 'write', 'write', 'core', 'apb'))
+            edge += generator.randrange(30, 200)
+            if kind == 'write':
+                start = edge
+                end = start + generator.randrange(15, 30)
+                value = generator.randrange(2)
+                hold.write(start, end, value)
+                core.copy_changes.append((generator.randrange(start, end + hold.copy_edges + 1), value))
+                edge = end + hold.copy_edges
+            elif kind == 'core':
+                end = edge + generator.randrange(10, 60)
+                hold.core_reset(edge, end)
+                core.resets.append(edge)
+                quiet.append((edge - HOLD_SLACK - 1, end + HOLD_SLACK + 1))
+                core.copy_changes.append((edge, 0))
+                core.copy_changes.append((generator.randrange(end, end + hold.core_return_edges + 1), hold.target))
+                edge = end + hold.core_return_edges
+            else:
+                hold.apb_reset(edge)
+                core.copy_changes.append((generator.randrange(edge, edge + hold.apb_return_edges + 1), 0))
+                edge += hold.apb_return_edges
+        offset = generator.randrange(-HOLD_SLACK, HOLD_SLACK + 1)
+        for event_edge in range(0, edge + 200):
+            if generator.random() < 0.6 and not any(low <= event_edge <= high for low, high in quiet):
+                which = generator.choice(COUNTERS)
+                hold.event(event_edge, which)
+                core.events.append((event_edge + offset, COUNTERS.index(which), 1))
+        for probe in range(0, edge + 200, 37):
+            if any(low <= probe <= high for low, high in quiet):
+                continue
+            counts = core.counts(probe + offset)
+            for which in COUNTERS:
+                low, high = hold.bounds(which, probe)
+                value = counts[COUNTERS.index(which)]
+                if not low <= value <= high:
+                    test.check(f'core counters within the hold bounds, trial {trial}', False,
+                               f'{which} at edge {probe} is {value}, bounds {low} to {high}')
+                    return
+    test.check('core counters within the hold bounds', True)
+
+
 def selftest():
     test = SelfTest()
     generator = random.Random(5)
@@ -936,6 +1224,8 @@
     test.check('flits resume three edges after arb_stall falls',
                resume + 3 in bench.flit_edges and resume + 2 not in bench.flit_edges)
 
+    counter_hold_cases(test)
+
     print(f'FIGURE flits_per_kcycle {flits}')
     print(f'FIGURE lines_per_kcycle {lines}')
     for kind in ('req', 'rsp', 'ndr', 'dh', 'drs'):
diff -ruN a/rtl/txll_apb_regs.sv b/rtl/txll_apb_regs.sv
--- a/rtl/txll_apb_regs.sv
+++ b/rtl/txll_apb_regs.sv
@@ -48,7 +48,7 @@
   logic                     ctrl_ack_sync;
   logic                     ctrl_stale_q;
   logic                     ctrl_stale_sync;
-  logic [8:0]               ctrl_send_q;
+  logic [9:0]               ctrl_send_q;
   logic                     snapshot_request_q;
   logic                     snapshot_request_sync;
   logic                     snapshot_ack_q;
@@ -57,7 +57,7 @@
   logic                     core_running_sync;
 
   // pclk side
-  logic [8:0]               ctrl_q;
+  logic [9:0]               ctrl_q;
   logic                     ctrl_dirty_q;
   logic                     ctrl_launch;
   logic                     ctrl_in_flight;
@@ -83,6 +83,7 @@
 
   // core side
   logic                     ctrl_take;
+  logic                     count_hold_q;
   logic                     snapshot_take;
   logic [3:0]               event_q;
   logic [31:0]              flit_count_q;
@@ -108,7 +109,7 @@
   assign ctrl_write = access & apb_pwrite & ~error;
 
   // read data
-  assign ctrl_value = {16'b0, ctrl_q[8:1], 7'b0, ctrl_q[0]};
+  assign ctrl_value = {16'b0, ctrl_q[8:1], 6'b0, ctrl_q[9], ctrl_q[0]};
   assign status_value = {30'b0, ctrl_in_flight, core_in_reset};
   assign flit_value = snapshot_copy_q[31:0];
   assign control_flit_value = snapshot_copy_q[63:32];
@@ -142,9 +143,9 @@
   // control register
   always_ff @(posedge pclk)
     if (!prst_n)
-      ctrl_q <= CTRL_RESET;
+      ctrl_q <= {1'b0, CTRL_RESET};
     else if (ctrl_write)
-      ctrl_q <= {apb_pwdata[15:8], apb_pwdata[0]};
+      ctrl_q <= {apb_pwdata[1], apb_pwdata[15:8], apb_pwdata[0]};
 
   // ctrl copy, pclk side
   // A four-phase handshake that is started again after a write, after an APB
@@ -174,6 +175,7 @@
     if (ctrl_launch) begin
       ctrl_send_q[0] <= ctrl_q[0];
       ctrl_send_q[8:1] <= (ctrl_q[8:1] == 8'd0) ? 8'd1 : ctrl_q[8:1];
+      ctrl_send_q[9] <= ctrl_q[9];
     end
 
   txll_sync u_ctrl_ack_sync (
@@ -214,16 +216,21 @@
       ctrl_tx_enable <= CTRL_RESET[0];
       ctrl_age_limit <= CTRL_RESET[8:1];
       ctrl_stale_q <= 1'b1;
+      count_hold_q <= 1'b0;
     end else if (ctrl_take) begin
       ctrl_tx_enable <= ctrl_send_q[0];
       ctrl_age_limit <= ctrl_send_q[8:1];
       ctrl_stale_q <= 1'b0;
+      count_hold_q <= ctrl_send_q[9];
     end
 
   // event counters
+  // While the hold is set no event reaches the counters, so they keep one value.
   always_ff @(posedge clk)
     if (!rst_n)
       event_q <= '0;
+    else if (count_hold_q)
+      event_q <= '0;
     else
       event_q <= {event_stall, event_line, event_control_flit, event_flit};
 
diff -ruN a/tb/txll_tb_pkg.sv b/tb/txll_tb_pkg.sv
--- a/tb/txll_tb_pkg.sv
+++ b/tb/txll_tb_pkg.sv
@@ -16,7 +16,8 @@
 
   localparam logic [31:0] ID_VALUE = 32'h5458_4C4C;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0801;
-  localparam logic [31:0] CTRL_MASK = 32'h0000_FF01;
+  localparam logic [31:0] CTRL_MASK = 32'h0000_FF03;
+  localparam logic [31:0] CTRL_HOLD = 32'h0000_0002;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
diff -ruN a/tb/yamuna_txll_tb.sv b/tb/yamuna_txll_tb.sv
--- a/tb/yamuna_txll_tb.sv
+++ b/tb/yamuna_txll_tb.sv
@@ -130,6 +130,9 @@
   // edges without stall or reset before a return check applies
   localparam int RETURN_WINDOW = 12;
   localparam int SNAPSHOT_SLACK = 4;
+  // edges between a counter's own event and the bench's, and the lag of the hold bounds behind the monitor
+  localparam int HOLD_SLACK = 4;
+  localparam int HOLD_LAG = 8;
   localparam int HDR_QUEUE_DEPTH = 24;
 
   localparam int CREDIT_NONE = 0;
@@ -175,6 +178,14 @@
     longint total;
   } grant_t;
 
+  // edges over which the core copy of count_hold may take either of the values seen, then settles to value
+  typedef struct {
+    int open_edge;
+    int close_edge;
+    bit value;
+    bit [1:0] seen;
+  } hold_window_t;
+
   typedef struct {
     logic [127:0] chunk;
     int line_edge;
@@ -188,6 +199,7 @@
   real half_low_ns;
   real quarter_ns;
   string test_name;
+  string first_test;
   int unsigned seed;
   int max_errors;
   int errors;
@@ -336,6 +348,21 @@
   longint last_counter_read[4];
   int ctrl_effect_edge = 0;
 
+  // counter hold: what the core copy can be, and the counts that it lets through
+  hold_window_t hold_windows[$];
+  bit hold_target = 0;
+  bit hold_core = 0;
+  int hold_prior_close;
+  bit hold_prior_value;
+  int hold_done_edge = -1;
+  int hold_done_state;
+  longint hold_low[4];
+  longint hold_high[4];
+  longint hold_low_history[4][COUNT_HISTORY];
+  longint hold_high_history[4][COUNT_HISTORY];
+  longint held_set[4];
+  bit held_valid;
+
   function automatic logic [31:0] random32();
     prng_state ^= prng_state << 13;
     prng_state ^= prng_state >> 17;
@@ -458,6 +485,121 @@
     endcase
   endfunction
 
+  // counter hold bounds
+
+  function automatic int copy_edges();
+    return $rtoi($ceil(40.0 / period_ns)) + 4;
+  endfunction
+
+  function automatic int core_return_edges();
+    return $rtoi($ceil(80.0 / period_ns)) + 4;
+  endfunction
+
+  // the APB side sends CTRL within 8 pclk cycles of presetn ending, and the copy lands within 4 more and 4 edges
+  function automatic int apb_return_edges();
+    return $rtoi($ceil(120.0 / period_ns)) + 4;
+  endfunction
+
+  function automatic bit hold_last_value();
+    if (hold_windows.size() != 0) return hold_windows[hold_windows.size() - 1].value;
+    return hold_core;
+  endfunction
+
+  // a window that starts within reach of the last one extends it
+  function automatic bit hold_merge(int open_edge);
+    return hold_windows.size() != 0 && open_edge <= hold_windows[hold_windows.size() - 1].close_edge + 2 * HOLD_SLACK;
+  endfunction
+
+  function automatic void hold_open(int open_edge, int close_edge, bit value);
+    hold_window_t window;
+    if (hold_merge(open_edge)) begin
+      window = hold_windows.pop_back();
+      window.close_edge = most(window.close_edge, close_edge);
+    end else begin
+      window.open_edge = open_edge;
+      window.close_edge = close_edge;
+      window.seen = 2'b00;
+      window.seen[hold_last_value()] = 1'b1;
+    end
+    window.value = value;
+    window.seen[value] = 1'b1;
+    hold_windows.push_back(window);
+  endfunction
+
+  function automatic void hold_write_begin(int start_edge);
+    hold_window_t window;
+    hold_prior_close = -FOREVER;
+    hold_prior_value = hold_last_value();
+    if (hold_merge(start_edge)) begin
+      window = hold_windows.pop_back();
+      hold_prior_close = window.close_edge;
+    end else begin
+      window.open_edge = start_edge;
+      window.value = hold_prior_value;
+      window.seen = 2'b00;
+      window.seen[hold_prior_value] = 1'b1;
+    end
+    window.close_edge = FOREVER;
+    hold_windows.push_back(window);
+  endfunction
+
+  // a refused write changes nothing, an accepted one reaches the core within 4 pclk and 4 clk_core cycles
+  function automatic void hold_write_end(bit value, bit error, int end_edge);
+    hold_window_t window;
+    window = hold_windows.pop_back();
+    if (!error) hold_target = value;
+    window.value = error ? hold_prior_value : value;
+    window.seen[window.value] = 1'b1;
+    window.close_edge = most(hold_prior_close, error ? end_edge : end_edge + copy_edges());
+    hold_windows.push_back(window);
+  endfunction
+
+  // 0 clear, 1 set, 2 either
+  function automatic int hold_state(int d);
+    while (hold_windows.size() != 0 && d > hold_windows[0].close_edge + HOLD_SLACK) begin
+      hold_core = hold_windows[0].value;
+      void'(hold_windows.pop_front());
+    end
+    if (hold_windows.size() != 0 && d >= hold_windows[0].open_edge - HOLD_SLACK) begin
+      if (hold_windows[0].seen == 2'b11) return 2;
+      return int'(hold_windows[0].seen[1]);
+    end
+    return int'(hold_core);
+  endfunction
+
+  // events of edge d count in the upper bound unless the hold is surely set, and in the lower one
+  // only while it is surely clear
+  function automatic void hold_account(int d);
+    int state;
+    longint delta;
+    if (d < 0) return;
+    state = hold_state(d);
+    hold_done_state = state;
+    for (int i = 0; i < 4; i++) begin
+      if (d <= history_epoch_edge) begin
+        hold_low[i] = 0;
+        hold_high[i] = 0;
+      end else begin
+        delta = counter_at(i, d) - counter_at(i, d - 1);
+        if (state != 1) hold_high[i] += delta;
+        if (state == 0) hold_low[i] += delta;
+      end
+      hold_low_history[i][d % COUNT_HISTORY] = hold_low[i];
+      hold_high_history[i][d % COUNT_HISTORY] = hold_high[i];
+    end
+    hold_done_edge = d;
+  endfunction
+
+  function automatic longint hold_bound(bit upper, int which, int edge_number);
+    if (edge_number <= history_epoch_edge) return 0;
+    if (edge_number > hold_done_edge) begin
+      fail($sformatf("hold bound at edge %0d asked before it is known (edge %0d)", edge_number, hold_done_edge));
+      edge_number = hold_done_edge;
+    end
+    return upper ? hold_high_history[which][edge_number % COUNT_HISTORY] :
+                   hold_low_history[which][edge_number % COUNT_HISTORY];
+  endfunction
+
   // scoreboard
 
   function automatic void clear_scoreboard();
@@ -1001,6 +1143,8 @@
       if (core_high == 2) begin
         core_in_reset = 0;
         core_end_edge = k;
+        // the APB side sends CTRL again, so a set hold returns
+        hold_open(k, k + core_return_edges(), hold_target);
       end
     end
   endfunction
@@ -1155,6 +1299,7 @@
     for (int n = 0; n < 4; n++) lane_edges_seen[n] = 0;
     if (core_in_reset && m == core_effect_edge) begin
       clear_scoreboard();
+      hold_open(m, m, 0);
       age_low = least(age_low, 8);
       // registers without reset may hold power-up values for a few edges after the first reset
       if (!started) checks_from_edge = m + 4;
@@ -1163,6 +1308,7 @@
     flit_history[m % COUNT_HISTORY] = flit_count;
     control_history[m % COUNT_HISTORY] = control_flit_count;
     line_history[m % COUNT_HISTORY] = line_count;
+    hold_account(m - HOLD_LAG);
     sample_core_reset(m + 1);
     sample_transfers(m + 1);
     sample_receive(m + 1);
@@ -1339,6 +1485,7 @@
           pclk_in_reset = 1;
           age_low = least(age_low, 8);
           pclk_effect_edge = pclk_edges + 1;
+          hold_target = 0;
         end
       end else begin
         if (pclk_started || pclk_edges + 1 > pclk_effect_edge + 1) begin
@@ -1347,6 +1494,10 @@
         if (pclk_high == 2) begin
           pclk_in_reset = 0;
           pclk_end_edge = pclk_edges + 1;
+          if (pclk_started) begin
+            hold_open(edge_count, edge_count + apb_return_edges(), 0);
+            for (int i = 0; i < 4; i++) last_counter_read[i] = 0;
+          end
           pclk_started = 1;
         end
       end
@@ -1358,6 +1509,7 @@
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error);
     int waits;
+    bit ctrl_write;
     @(negedge pclk);
     apb_psel = 1;
     apb_penable = 0;
@@ -1365,6 +1517,8 @@
     apb_paddr = address;
     apb_pwdata = write ? data : random32();
     apb_start_edge = edge_count;
+    ctrl_write = write && address[11:2] == ADDR_CTRL[11:2];
+    if (ctrl_write) hold_write_begin(apb_start_edge);
     @(negedge pclk);
     apb_penable = 1;
     waits = 0;
@@ -1382,6 +1536,7 @@
     read_data = apb_prdata;
     error = apb_pslverr;
     apb_end_edge = edge_count;
+    if (ctrl_write) hold_write_end(data[1], error, apb_end_edge);
     #2.0;
     apb_psel = 0;
     apb_penable = 0;
@@ -1448,8 +1603,9 @@
     age_low = most(1, int'(ctrl_value[15:8]));
   endtask
 
-  // counter read while it may count: compare with the bench counts around the access
-  task automatic apb_check_counter(input int which);
+  // a counter read lies between the events surely counted by the oldest snapshot it can return
+  // and those possibly counted by the access end, which the hold bounds give HOLD_LAG edges later
+  task automatic read_counter(input int which, output longint value);
     logic [11:0] address;
     logic [31:0] read_data;
     bit error;
@@ -1458,13 +1614,15 @@
     int lookback;
     address = ADDR_FLITS + 12'(4 * which);
     apb_read(address, read_data, error);
+    value = read_data;
     if (error) begin
       fail($sformatf("counter at offset %h read with PSLVERR", address));
       return;
     end
+    wait_edges(HOLD_LAG + 2);
     lookback = $rtoi($ceil(120.0 / period_ns)) + 2;
-    low = counter_at(which, apb_start_edge - lookback);
-    high = counter_at(which, apb_end_edge) + SNAPSHOT_SLACK;
+    low = hold_bound(0, which, apb_start_edge - lookback);
+    high = hold_bound(1, which, apb_end_edge) + SNAPSHOT_SLACK;
     // snapshots read zero after presetn until the first new one lands
     if (read_data == 0 && pclk_edges <= pclk_end_edge + 12) begin
       last_counter_read[which] = 0;
@@ -1478,17 +1636,34 @@
     last_counter_read[which] = read_data;
   endtask
 
+  task automatic apb_check_counter(input int which);
+    longint value;
+    read_counter(which, value);
+  endtask
+
   task automatic check_counters();
     logic [31:0] credits0;
     logic [31:0] credits1;
+    logic [31:0] read_data;
+    bit error;
+    string names[4];
+    names = '{"FLITS", "CTRL_FLITS", "LINES", "STALLS"};
     repeat (14) @(posedge pclk);
     credits0 = {2'b0, 10'(granted[CH_NDR] - sent[CH_NDR]), 10'(granted[CH_RSP] - sent[CH_RSP]),
                 10'(granted[CH_REQ] - sent[CH_REQ])};
     credits1 = {12'b0, 10'(granted[CH_DRS] - sent[CH_DRS]), 10'(granted[CH_DH] - sent[CH_DH])};
-    apb_expect(0, ADDR_FLITS, 0, 32'(flit_count), 0, "FLITS");
-    apb_expect(0, ADDR_CTRL_FLITS, 0, 32'(control_flit_count), 0, "CTRL_FLITS");
-    apb_expect(0, ADDR_LINES, 0, 32'(line_count), 0, "LINES");
-    apb_expect(0, ADDR_STALLS, 0, 32'(stall_count), 0, "STALLS");
+    // a hold cleared in traffic leaves a range that no read can narrow
+    for (int i = 0; i < 4; i++) begin
+      if (hold_low[i] == hold_high[i]) begin
+        apb_expect(0, ADDR_FLITS + 12'(4 * i), 0, 32'(hold_low[i]), 0, names[i]);
+      end else begin
+        apb_read(ADDR_FLITS + 12'(4 * i), read_data, error);
+        if (error || longint'(read_data) < hold_low[i] || longint'(read_data) > hold_high[i]) begin
+          fail($sformatf("%s reads %0d with PSLVERR %0d, bench counts %0d to %0d", names[i], read_data, error,
+                         hold_low[i], hold_high[i]));
+        end
+      end
+    end
     apb_expect(0, ADDR_TXCRD0, 0, credits0, 0, "TXCRD0");
     apb_expect(0, ADDR_TXCRD1, 0, credits1, 0, "TXCRD1");
   endtask
@@ -1685,7 +1860,7 @@
     wait (pclk_started && !core_in_reset && receive_counting);
     wait_edges(4);
     // the apb run reads the counters at their reset values first
-    if (test_name != "apb") measure_return_latency();
+    if (first_test != "apb") measure_return_latency();
   endtask
 
   // the return path has a fixed latency, measured with one ack on the idle link
@@ -2890,7 +3065,301 @@
   endtask
 
 
+  // counter hold
+
+  task automatic read_counter_set(output longint values[4]);
+    for (int i = 0; i < 4; i++) read_counter(i, values[i]);
+  endtask
+
+  function automatic void bench_counts(output longint counts[4]);
+    counts[0] = flit_count;
+    counts[1] = control_flit_count;
+    counts[2] = line_count;
+    counts[3] = stall_count;
+  endfunction
+
+  // reads that start 12 pclk cycles after STATUS bit 1 reads 0 see one set
+  task automatic settle_hold();
+    wait_ctrl_copied();
+    repeat (12) @(posedge pclk);
+  endtask
+
+  // every round of four reads returns the first round's set while traffic and stalls go on
+  task automatic held_rounds(input int rounds, input string what);
+    longint values[4];
+    longint start_counts[4];
+    longint end_counts[4];
+    bench_counts(start_counts);
+    for (int round = 0; round < rounds; round++) begin
+      read_counter_set(values);
+      if (!held_valid) begin
+        held_set = values;
+        held_valid = 1;
+      end else if (values != held_set) begin
+        fail($sformatf("%s: round %0d reads %0d %0d %0d %0d, held set %0d %0d %0d %0d", what, round, values[0],
+                       values[1], values[2], values[3], held_set[0], held_set[1], held_set[2], held_set[3]));
+      end
+      repeat (pick(2, 15)) @(posedge pclk);
+    end
+    bench_counts(end_counts);
+    $display("%s: held %0d flits, %0d control flits, %0d lines, %0d stalls over %0d rounds, %0d %0d %0d %0d meanwhile",
+             what, held_set[0], held_set[1], held_set[2], held_set[3], rounds, end_counts[0] - start_counts[0],
+             end_counts[1] - start_counts[1], end_counts[2] - start_counts[2], end_counts[3] - start_counts[3]);
+    if (end_counts[3] == start_counts[3] || (end_counts[0] == start_counts[0] && ctrl_value[0])) begin
+      fail($sformatf("%s: no events while held", what));
+    end
+
+    // the held set is now known, so counting resumes from it exactly
+    if (hold_done_state == 1) begin
+      for (int i = 0; i < 4; i++) begin
+        hold_low[i] = held_set[i];
+        hold_high[i] = held_set[i];
+      end
+    end
+  endtask
+
+  // counting again from the held set: the first reads lie above it, and later ones grow with the traffic
+  task automatic check_resumed(input string what);
+    longint first[4];
+    longint later[4];
+    read_counter_set(first);
+    for (int i = 0; i < 4; i++) begin
+      if (first[i] < held_set[i]) begin
+        fail($sformatf("%s: counter %0d reads %0d below the held %0d", what, i, first[i], held_set[i]));
+      end
+    end
+    wait_edges(250);
+    read_counter_set(later);
+    if (later[0] <= first[0] || later[3] <= first[3]) begin
+      fail($sformatf("%s: FLITS %0d to %0d and STALLS %0d to %0d, not counting", what, first[0], later[0], first[3],
+                     later[3]));
+    end
+    $display("%s: counting again, FLITS %0d then %0d from the held %0d", what, first[0], later[0], held_set[0]);
+    held_valid = 0;
+  endtask
+
+  task automatic modify_ctrl(input logic [31:0] clear, input logic [31:0] set);
+    logic [31:0] read_data;
+    bit error;
+    apb_read(ADDR_CTRL, read_data, error);
+    if (error || read_data != ctrl_value) begin
+      fail($sformatf("CTRL reads %h before a change, expected %h", read_data, ctrl_value));
+    end
+    write_ctrl((read_data & ~clear) | set);
+  endtask
+
+  task automatic hold_traffic();
+    return_mode = RETURN_ANY;
+    return_pct = 30;
+    ack_pct = 20;
+    set_credits(CREDIT_AMPLE);
+    set_offers(35, 35, 1 << 20);
+    stall_mode = STALL_RANDOM;
+    stall_pct = 4;
+    stall_max = 5;
+  endtask
+
+  // merged writes: STATUS bit 1 stays high until the last one is acknowledged
+  task automatic write_ctrl_pair(input logic [31:0] first, input logic [31:0] second);
+    write_ctrl(first);
+    write_ctrl(second);
+    apb_expect(0, ADDR_STATUS, 0, 32'h0000_0002, 0, "STATUS after two quick CTRL writes");
+    apb_expect(0, ADDR_CTRL, 0, second & CTRL_MASK, 0, "CTRL after two quick writes");
+  endtask
+
+  task automatic run_count_hold();
+    longint values[4];
+    hold_traffic();
+    wait_edges(200);
+    read_counter_set(values);
+
+    // hold set in mid-traffic, bit 1 read back
+    write_ctrl(32'h0000_0803);
+    apb_expect(0, ADDR_CTRL, 0, 32'h0000_0803, 0, "CTRL with count_hold");
+    settle_hold();
+    held_valid = 0;
+    held_rounds(5, "hold in traffic");
+
+    // read, modify and write of age_limit and tx_enable keeps the hold
+    modify_ctrl(32'h0000_FF00, 32'h0000_2000);
+    apb_expect(0, ADDR_CTRL, 0, 32'h0000_2003, 0, "CTRL after age_limit changes");
+    settle_hold();
+    held_rounds(3, "hold after age_limit changes");
+    modify_ctrl(32'h0000_0001, 32'h0);
+    settle_hold();
+    held_rounds(3, "hold with tx_enable 0");
+    modify_ctrl(32'h0, 32'h0000_0001);
+    settle_hold();
+    held_rounds(2, "hold after tx_enable returns");
+
+    modify_ctrl(CTRL_HOLD, 32'h0);
+    settle_hold();
+    check_resumed("hold cleared");
+
+    // writes while a copy is in flight: the last one reaches the core
+    write_ctrl_pair(32'h0000_2003, 32'h0000_2001);
+    settle_hold();
+    check_resumed("hold set and cleared in flight");
+    write_ctrl_pair(32'h0000_2003, 32'h0000_4003);
+    settle_hold();
+    held_rounds(3, "age_limit changed while the hold is in flight");
+    write_ctrl_pair(32'h0000_4002, 32'h0000_4001);
+    settle_hold();
+    check_resumed("hold cleared while tx_enable 0 is in flight");
+    write_ctrl_pair(32'h0000_4001, 32'h0000_4003);
+    settle_hold();
+    held_rounds(2, "hold set behind a copy in flight");
+    write_ctrl_pair(32'h0000_0803, 32'h0000_0802);
+    settle_hold();
+    held_rounds(3, "tx_enable 0 while the hold is in flight");
+    write_ctrl(32'h0000_0801);
+    settle_hold();
+    check_resumed("hold and tx_enable restored");
+    wait_edges(100);
+  endtask
+
+  // the hold comes back at the latest edge at which a counter reached its held value
+  function automatic int hold_return_edge(int from);
+    int return_edge;
+    return_edge = from;
+    for (int i = 0; i < 4; i++) begin
+      for (int e = from; e <= hold_done_edge; e++) begin
+        if (counter_at(i, e) >= held_set[i]) begin
+          if (e > return_edge) return_edge = e;
+          break;
+        end
+      end
+    end
+    return return_edge;
+  endfunction
+
+  task automatic run_count_hold_resets();
+    logic [31:0] read_data;
+    logic [31:0] written;
+    bit error;
+    int return_edge;
+    longint values[4];
+    hold_traffic();
+    wait_edges(200);
+
+    // core reset with the hold set
+    write_ctrl(32'h0000_0803);
+    settle_hold();
+    held_valid = 0;
+    held_rounds(2, "hold before the core reset");
+    @(posedge clk_core);
+    #(period_ns * 0.37);
+    core_rst_n = 0;
+    wait (core_in_reset);
+    wait (edge_count > core_effect_edge + 30);
+    check_status(1, "STATUS in core reset");
+    apb_expect(0, ADDR_FLITS, 0, 0, 1, "FLITS in core reset");
+    // the copy cannot land before the reset ends, so stall cycles right after it are counted
+    wait (edge_count > core_effect_edge + 60);
+    stall_mode = STALL_FORCE;
+    stall_force = 1;
+    @(posedge clk_core);
+    #(period_ns * 0.55);
+    core_rst_n = 1;
+    wait (!core_in_reset);
+    @(posedge clk_core);
+
+    // first pclk cycle after the reset: a read, modify and write may still see the core in reset
+    written = 32'h0000_1003;
+    apb_access(1, ADDR_CTRL, written, read_data, error);
+    if (!error) ctrl_value = written;
+    $display("CTRL write in the first pclk cycle after the core reset: PSLVERR %0d, %0d edges after the reset ends",
+             error, apb_end_edge - core_end_edge);
+    stall_mode = STALL_RANDOM;
+    repeat (3) @(posedge pclk);
+    apb_expect(0, ADDR_CTRL, 0, error ? 32'h0000_0803 : written, 0, "CTRL after a write at the core reset end");
+    settle_hold();
+    held_valid = 0;
+    held_rounds(3, "hold after the core reset");
+    return_edge = hold_return_edge(core_end_edge + 1);
+    $display("core reset: hold back about %0d edges after the reset ends, %0d flits, %0d control flits, %0d lines, %0d stalls",
+             return_edge - core_end_edge, held_set[0], held_set[1], held_set[2], held_set[3]);
+    if (return_edge - core_end_edge > core_return_edges() + HOLD_SLACK) begin
+      fail($sformatf("core reset: counters count %0d edges after the reset ends, bound %0d", return_edge - core_end_edge,
+                     core_return_edges()));
+    end
+    if (held_set[3] == 0) fail("core reset: no stall counted between the reset end and the return of the hold");
+    modify_ctrl(CTRL_HOLD, 32'h0);
+    settle_hold();
+    check_resumed("hold cleared after the core reset");
+
+    // a hold in flight when the core reset takes effect is sent again after it
+    write_ctrl(32'h0000_0803);
+    @(posedge clk_core);
+    #(period_ns * 0.37);
+    core_rst_n = 0;
+    wait (core_in_reset);
+    wait (edge_count > core_effect_edge + 40);
+    @(posedge clk_core);
+    #(period_ns * 0.55);
+    core_rst_n = 1;
+    wait (!core_in_reset);
+    repeat (2) @(posedge pclk);
+    settle_hold();
+    held_valid = 0;
+    held_rounds(3, "hold in flight at the core reset");
+    return_edge = hold_return_edge(core_end_edge + 1);
+    $display("core reset, hold in flight: hold back about %0d edges after the reset ends, %0d flits, %0d control flits, %0d lines, %0d stalls",
+             return_edge - core_end_edge, held_set[0], held_set[1], held_set[2], held_set[3]);
+    if (return_edge - core_end_edge > core_return_edges() + HOLD_SLACK) begin
+      fail($sformatf("core reset, hold in flight: counters count %0d edges after the reset ends, bound %0d",
+                     return_edge - core_end_edge, core_return_edges()));
+    end
+
+    // APB reset with the hold set: CTRL clears and the counters count again
+    read_counter_set(values);
+    @(posedge pclk);
+    #6.1;
+    presetn = 0;
+    wait (pclk_in_reset);
+    repeat (5) @(posedge pclk);
+    #1.7;
+    presetn = 1;
+    wait (!pclk_in_reset);
+    ctrl_value = CTRL_RESET;
+
+    // first pclk cycle after the reset: zero until a snapshot lands, then the held set or more
+    apb_read(ADDR_FLITS, read_data, error);
+    if (error) fail("FLITS read in the first pclk cycle after presetn gives PSLVERR");
+    if (read_data != 0 && longint'(read_data) < held_set[0]) begin
+      fail($sformatf("FLITS reads %0d in the first pclk cycle after presetn, below the held %0d", read_data,
+                     held_set[0]));
+    end
+    $display("FLITS in the first pclk cycle after presetn: %0d, held %0d", read_data, held_set[0]);
+    apb_expect(0, ADDR_CTRL, 0, CTRL_RESET, 0, "CTRL after presetn");
+    wait_ctrl_copied();
+    repeat (12) @(posedge pclk);
+    check_resumed("hold cleared by presetn");
+    wait_edges(100);
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload": run_workload();
+      "drs_stream": run_drs_stream();
+      "latency": run_latency();
+      "random": run_random();
+      "late_drs": run_late_drs();
+      "core_reset": run_core_reset();
+      "apb_reset": run_apb_reset();
+      "apb": run_apb();
+      "starve": run_starve();
+      "idle_credit": run_idle_credit();
+      "model_cases": run_model_cases();
+      "count_hold": run_count_hold();
+      "count_hold_resets": run_count_hold_resets();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
+    string tests[$];
+    int from;
     errors = 0;
     started = 0;
     checks_from_edge = FOREVER;
@@ -2917,6 +3386,14 @@
     end
     for (int n = 0; n < 4; n++) lane_edges_seen[n] = 0;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    // one run can take several tests, separated by commas
+    from = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 5;
     if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 30000.0;
@@ -2929,28 +3406,19 @@
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
     init_inputs();
     // runs that set exact credit counts grant nothing while the reset ends
-    if (test_name == "apb" || test_name == "latency" || test_name == "model_cases") set_credits(CREDIT_NONE);
-    if (test_name == "late_drs") begin
+    first_test = tests[0];
+    if (first_test == "apb" || first_test == "latency" || first_test == "model_cases") set_credits(CREDIT_NONE);
+    if (first_test == "late_drs") begin
       credit_mode[CH_DRS] = CREDIT_NONE;
       credit_mode[CH_DH] = CREDIT_NONE;
     end
     settings_ready = 1;
 
     start_run();
-    case (test_name)
-      "workload": run_workload();
-      "drs_stream": run_drs_stream();
-      "latency": run_latency();
-      "random": run_random();
-      "late_drs": run_late_drs();
-      "core_reset": run_core_reset();
-      "apb_reset": run_apb_reset();
-      "apb": run_apb();
-      "starve": run_starve();
-      "idle_credit": run_idle_credit();
-      "model_cases": run_model_cases();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[i]) begin
+      if (i > 0) drain($sformatf("end of %s", tests[i - 1]));
+      run_test(tests[i]);
+    end
     finish_run();
   end
 
