diff -ruN a/rtl/txll_apb_regs.sv b/rtl/txll_apb_regs.sv
--- a/rtl/txll_apb_regs.sv
+++ b/rtl/txll_apb_regs.sv
@@ -32,6 +32,7 @@
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_CTRL = 10'h001;
   localparam logic [9:0] WORD_STATUS = 10'h002;
+  localparam logic [3:0] REVISION = 4'd2;
   localparam logic [9:0] WORD_FLITS = 10'h004;
   localparam logic [9:0] WORD_CTRL_FLITS = 10'h005;
   localparam logic [9:0] WORD_LINES = 10'h006;
@@ -110,7 +111,7 @@
 
   // read data
   assign ctrl_value = {16'b0, ctrl_q[8:1], 6'b0, ctrl_q[9], ctrl_q[0]};
-  assign status_value = {30'b0, ctrl_in_flight, core_in_reset};
+  assign status_value = {24'b0, REVISION, 2'b0, ctrl_in_flight, core_in_reset};
   assign flit_value = snapshot_copy_q[31:0];
   assign control_flit_value = snapshot_copy_q[63:32];
   assign line_value = snapshot_copy_q[95:64];
diff -ruN a/rtl/txll_scheduler.sv b/rtl/txll_scheduler.sv
--- a/rtl/txll_scheduler.sv
+++ b/rtl/txll_scheduler.sv
@@ -48,8 +48,6 @@
     else
       stall_q <= arb_stall;
 
-  assign event_stall = stall_q;
-
   // staging state
   logic [1:0] full;
   logic [1:0] headed;
@@ -120,6 +118,9 @@
   assign send_flit = send_all_data | send_protocol | send_control;
   assign take_returns = send_protocol | send_control;
 
+  // stall counted only where the scheduler would otherwise have sent
+  assign event_stall = stall_q & tx_enable & (any_message | owed_some | returns_waiting);
+
   // aging
   logic [CHANNELS-1:0] aged;
   logic [CHANNELS-1:0] available;
diff -ruN a/model/txll_ref.py b/model/txll_ref.py
--- a/model/txll_ref.py
+++ b/model/txll_ref.py
@@ -259,6 +259,7 @@
         self.owed = deque()
 
         self.stall = False
+        self.stalls = 0
         self.ages = {channel: 0 for channel in CHANNELS}
         self.decision = None
         self.slot = None
@@ -341,8 +342,15 @@
             flit.ak = 1
             self.acks -= 1
 
+    # the scheduler's send condition with the stall taken out
+    def sendable(self):
+        return (any(self.legal_counts().values()) or self.owed_chunks() > 0
+                or any(self.returns.values()) or self.acks > 0)
+
     def decide(self):
         if self.stall:
+            if self.sendable():
+                self.stalls += 1
             return None
         if self.owed_chunks() >= LINE_CHUNKS:
             decision = Decision('all-data')
@@ -1224,6 +1232,31 @@
     test.check('flits resume three edges after arb_stall falls',
                resume + 3 in bench.flit_edges and resume + 2 not in bench.flit_edges)
 
+    # STALLS counts a stall only where a flit would have gone
+    bench = Bench()
+    bench.run(4, lambda _: {'stall': True})
+    test.check('stall with nothing queued not counted', bench.transmitter.stalls == 0,
+               f'{bench.transmitter.stalls}')
+    for _ in range(4):
+        bench.header('req')
+    bench.run(12, lambda _: {'stall': True})
+    test.check('stall with headers but no credit not counted', bench.transmitter.stalls == 0,
+               f'{bench.transmitter.stalls}')
+    bench.run(1, lambda _: {'stall': True, 'grant': {'req': 4}})
+    bench.run(6, lambda _: {'stall': True})
+    bench.run(10)
+    counted = bench.transmitter.stalls
+    test.check('stall with credited headers counted', 0 < counted <= 7, f'{counted}')
+    bench.run(5, lambda _: {'stall': True})
+    bench.run(1)
+    test.check('stall after the queue drained not counted', bench.transmitter.stalls == counted,
+               f'{bench.transmitter.stalls}')
+    bench.run(1, lambda _: {'stall': True, 'freed': {'rsp': 1}})
+    bench.run(4, lambda _: {'stall': True})
+    bench.run(1)
+    test.check('stall with a return waiting counted', bench.transmitter.stalls > counted,
+               f'{bench.transmitter.stalls}')
+
     counter_hold_cases(test)
 
     print(f'FIGURE flits_per_kcycle {flits}')
