--- a/tb/wqu_model_pkg.sv
+++ b/tb/wqu_model_pkg.sv
@@ -7,8 +7,8 @@
   localparam int QUEUES = 512;
   localparam int BANKS = 4;
 
-  localparam logic [31:0] ID_A0 = 32'h5751_00A0;
-  localparam logic [31:0] ID_B0 = 32'h5751_00B0;
+  // The ID register is in the top, which revision b0 leaves as it is.
+  localparam logic [31:0] ID = 32'h5751_00A0;
 
   localparam logic [1:0] OP_CLAIM = 2'd0;
   localparam logic [1:0] OP_PUBLISH = 2'd1;
@@ -45,6 +45,7 @@
   int unsigned max_errors /*verilator public_flat_rw*/ = 20;
   longint unsigned cycle /*verilator public_flat_rw*/ = 0;
   longint unsigned rcycle /*verilator public_flat_rw*/ = 0;
+  // revision under test, set by +rev=a0 (default) or +rev=b0
   bit rev_b0 /*verilator public_flat_rw*/ = 0;
   longint unsigned rng /*verilator public_flat_rw*/ = 64'h9E37_79B9_7F4A_7C15;
   bit verbose /*verilator public_flat_rw*/ = 0;
@@ -183,6 +184,11 @@
   int q_queued [QUEUES];
   bit q_frozen [QUEUES];
 
+  // A queue whose cursors a test writes over the ring while its requests are
+  // in flight. Its answers are kept for the test's own serial check, and here
+  // only their form and the counters are judged.
+  bit q_racing [QUEUES];
+
   // AXI reads per queue
   int q_reads_out [QUEUES];
   int unsigned q_reads [QUEUES];
@@ -325,6 +331,8 @@
   longint unsigned responses_total /*verilator public_flat_rw*/ = 0;
   longint unsigned granted_total /*verilator public_flat_rw*/ = 0;
   longint unsigned staged_total /*verilator public_flat_rw*/ = 0;
+  longint unsigned short_total /*verilator public_flat_rw*/ = 0;
+  longint unsigned short_granted_total /*verilator public_flat_rw*/ = 0;
   longint unsigned claims_total /*verilator public_flat_rw*/ = 0;
   longint unsigned accepts_total /*verilator public_flat_rw*/ = 0;
   int latency_limit /*verilator public_flat_rw*/ = 0;
@@ -494,6 +502,7 @@
       q_sync[q] = 0;
       q_queued[q] = 0;
       q_frozen[q] = 0;
+      q_racing[q] = 0;
       q_cfg_busy[q] = 0;
       q_cfg_until[q] = 0;
       q_next_base[q] = 0;
@@ -666,7 +675,7 @@
       if (q_claims_inflight[q] > 0) merge_possible[qbank(q)]++;
       q_claims_inflight[q]++;
     end
-    if (d[31:24] == 0 && op <= OP_PUBLISH && enabled(q)) begin
+    if (d[31:24] == 0 && op <= OP_PUBLISH && enabled(q) && !q_racing[q]) begin
       if (op == OP_CLAIM) q_cu[q] += d[16:11];
       else q_pu[q] += d[16:11];
     end
@@ -737,13 +746,15 @@
       if (st != ST_ERROR || g != 0 || old != 0 || staged || desc != 0)
         fail($sformatf("expected an error answer: %s", what));
       cnt_errors[b]++;
+    end else if (q_racing[q]) begin
+      check_racing(q, op, n, r, what);
     end else if (op == OP_CLAIM) begin
       check_claim(port, q, n, low_c, low_p, r, what);
     end else begin
       check_publish(port, q, n, low_c, low_p, r, what);
     end
 
-    if (q_inflight[q] == 0) settle(q);
+    if (q_inflight[q] == 0 && !q_racing[q]) settle(q);
   endfunction
 
   function automatic void check_claim(int port, int q, int n, logic [31:0] low_c, logic [31:0] low_p, logic [111:0] r, string what);
@@ -813,7 +824,11 @@
     end
     pq_cend[port][q] = (pq_cend_valid[port][q]) ? smax(pq_cend[port][q], last) : last;
     pq_cend_valid[port][q] = 1;
-    if (st != ST_OK) cnt_refusals[b]++;
+    if (st != ST_OK) begin
+      cnt_refusals[b]++;
+      short_total++;
+      if (g > 0) short_granted_total++;
+    end
 
     if (staged) begin
       if (g == 0) fail($sformatf("staged answer with nothing granted: %s", what));
@@ -828,6 +843,54 @@
     end
   endfunction
 
+  // The cursors of a racing queue are not tracked, so a staged descriptor is
+  // judged by its old C alone and the low-water count may or may not move.
+  function automatic void check_racing(int q, logic [1:0] op, int n, logic [111:0] r, string what);
+    int b;
+    int g;
+    int st;
+    logic [31:0] old;
+    b = qbank(q);
+    g = r[101:96];
+    st = r[110:109];
+    old = r[95:64];
+
+    if (op == OP_PUBLISH) begin
+      if (r[111] || r[63:0] != 0) fail($sformatf("publish answered with a descriptor: %s", what));
+      if (st == ST_OK && g == n) cnt_publishes[b]++;
+      else if (st == ST_FULL && g == 0 && n > 0) cnt_full[b]++;
+      else fail($sformatf("publish answered with status %0d and %0d accepted: %s", st, g, what));
+      return;
+    end
+
+    cnt_claims[b]++;
+    claims_total++;
+    if (st == ST_OK) begin
+      if (g != n) fail($sformatf("claim answered ok with granted %0d for count %0d: %s", g, n, what));
+    end else if (st == ST_SHORT) begin
+      if (rev_b0 ? g >= n : g != 0 || n == 0) fail($sformatf("claim answered status 1 with granted %0d for count %0d: %s", g, n, what));
+      cnt_refusals[b]++;
+      short_total++;
+      if (g > 0) short_granted_total++;
+    end else begin
+      fail($sformatf("claim answered with status %0d: %s", st, what));
+    end
+    if (g > 0) begin
+      cnt_grants[b]++;
+      granted_total++;
+      if (q_wm[q] != 0) lw_max[b]++;
+    end
+    if (r[111]) begin
+      if (g == 0) fail($sformatf("staged answer with nothing granted: %s", what));
+      else if (r[63:0] != desc_value(q, q_epoch[q], old))
+        fail($sformatf("staged descriptor differs from the one written for index %h (%h): %s", old, desc_value(q, q_epoch[q], old), what));
+      staged_total++;
+      q_staged[q]++;
+    end else if (r[63:0] != 0) begin
+      fail($sformatf("unstaged answer with a nonzero descriptor: %s", what));
+    end
+  endfunction
+
   function automatic void check_publish(int port, int q, int n, logic [31:0] low_c, logic [31:0] low_p, logic [111:0] r, string what);
     int b;
     int g;
@@ -1122,7 +1185,7 @@
           default: kind = EXP_ANY;
         endcase
       end
-      4: v0 = rev_b0 ? ID_B0 : ID_A0;
+      4: v0 = ID;
       default: return RING_BAD;
     endcase
     if (reg_alt.exists(a)) kind = EXP_ANY;
--- a/tb/wqu_tb.sv
+++ b/tb/wqu_tb.sv
@@ -1,6 +1,6 @@
 `timescale 1ns/1ps
 
-// Top-level testbench of the work queue unit; +test=NAME selects the case
+// Top-level testbench of the work queue unit; +test=NAME[,NAME] selects the cases, +rev=b0 the revision
 module wqu_tb;
   import wqu_model_pkg::*;
   import wqu_test_pkg::*;
@@ -130,6 +130,7 @@
   // ------------------------------------------------------------------- main
   initial begin
     string test_name;
+    string rev_name;
     int unsigned seed;
     int unsigned wd_us;
     int hi_ps;
@@ -140,19 +141,23 @@
     $timeformat(-9, 1, " ns", 0);
     model_init();
     test_name = "semantics";
+    rev_name = "a0";
     seed = 1;
     wd_us = 200;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", clk_period_ns));
     void'($value$plusargs("watchdog_us=%d", wd_us));
+    void'($value$plusargs("rev=%s", rev_name));
+    if (rev_name == "b0") rev_b0 = 1;
+    else if (rev_name != "a0") fail($sformatf("unknown revision %s", rev_name));
     verbose = $test$plusargs("verbose");
     seed_random(seed);
     salt = 16'(rand64());
     ring_phase_ns = real'(urand(10000)) / 1000.0;
     hi_ps = int'(clk_period_ns * 500.0);
     lo_ps = int'(clk_period_ns * 1000.0) - hi_ps;
-    info($sformatf("test %s, seed %0d, clk %0.3f ns, ring_clk phase %0.3f ns", test_name, seed, clk_period_ns, ring_phase_ns));
+    info($sformatf("test %s, revision %s, seed %0d, clk %0.3f ns, ring_clk phase %0.3f ns", test_name, rev_name, seed, clk_period_ns, ring_phase_ns));
 
     fork
       // Power-on reset
--- a/tb/wqu_test_pkg.sv
+++ b/tb/wqu_test_pkg.sv
@@ -5,6 +5,23 @@
 package wqu_test_pkg;
   import wqu_model_pkg::*;
 
+  // one request or cursor write of a queue, for the serial checks
+  localparam int STEP_CLAIM = 0;
+  localparam int STEP_PUBLISH = 1;
+  localparam int STEP_WRITE_P = 2;
+  localparam int STEP_WRITE_C = 3;
+  localparam int RING_STREAM = PORTS;
+  localparam int STREAMS = PORTS + 1;
+
+  typedef struct {
+    int kind;
+    int port;
+    int n;
+    int id;
+    logic [31:0] value;
+    logic [111:0] r;
+  } step_t;
+
   class wqu_test;
     logic [31:0] bad_depth [10] = '{32'd1, 32'd2, 32'd3, 32'd6, 32'd5, 32'd12, 32'd131072, 32'h8000_0000, 32'hFFFF_FFFF, 32'h0001_0004};
     logic [15:0] bad_addr [10] = '{16'h0C08, 16'h0C0F, 16'h0C3F, 16'h0C43, 16'h0C7F, 16'h0C81, 16'h0CFF, 16'h1000, 16'h8000, 16'hFFFF};
@@ -376,10 +393,8 @@
         fail($sformatf("ring: ID read answered status %0d", st));
         return;
       end
-      if (v == ID_A0) rev_b0 = 0;
-      else if (v == ID_B0) rev_b0 = 1;
-      else fail($sformatf("ID register reads %h, which is neither revision", v));
-      info($sformatf("revision %s (ID %h)", rev_b0 ? "b0" : "a0", v));
+      if (v != ID) fail($sformatf("ID register reads %h, expected %h", v, ID));
+      info($sformatf("revision %s, ID %h", rev_b0 ? "b0" : "a0", v));
     endtask
 
     task startup();
@@ -2380,6 +2395,741 @@
       check_counters();
     endtask
 
+    // ------------------------------------------------------------- revision b0
+    // Requests of the serial check under way, and the order it found. Members,
+    // because the streams of a race add to them from another process.
+    step_t steps [$];
+    int serial [$];
+    int stream_at [$];
+    int stream_first [STREAMS];
+    int stream_size [STREAMS];
+    int head [STREAMS];
+    bit race_stop;
+    int race_claims;
+    int race_after;
+    bit trim_seen [2][4];
+
+    // granted count of a claim of n with a entries available
+    function int grant_of(int n, int a);
+      if (n <= a) return n;
+      return rev_b0 ? a : 0;
+    endfunction
+
+    function int add_claim(int port, int q, int n);
+      step_t st;
+      st.kind = STEP_CLAIM;
+      st.port = port;
+      st.n = n;
+      st.value = 0;
+      st.r = '0;
+      st.id = push_req(port, OP_CLAIM, q, n, 0, 1);
+      q_used[q] = 1;
+      steps.push_back(st);
+      return steps.size() - 1;
+    endfunction
+
+    function int add_publish(int port, int q, int n);
+      step_t st;
+      st.kind = STEP_PUBLISH;
+      st.port = port;
+      st.n = n;
+      st.value = 0;
+      st.r = '0;
+      st.id = push_publish(port, q, n, 1);
+      q_used[q] = 1;
+      steps.push_back(st);
+      return steps.size() - 1;
+    endfunction
+
+    function void add_write(bit consumer, logic [31:0] v);
+      step_t st;
+      st.kind = consumer ? STEP_WRITE_C : STEP_WRITE_P;
+      st.port = RING_STREAM;
+      st.n = 0;
+      st.id = 0;
+      st.value = v;
+      st.r = '0;
+      steps.push_back(st);
+    endfunction
+
+    task collect();
+      foreach (steps[i]) begin
+        logic [111:0] r;
+        if (steps[i].kind > STEP_PUBLISH) continue;
+        wait_rsp(steps[i].id, r);
+        steps[i].r = r;
+      end
+    endtask
+
+    function string step_text(int i);
+      step_t st;
+      st = steps[i];
+      case (st.kind)
+        STEP_CLAIM: return $sformatf("port %0d claim of %0d: %s", st.port, st.n, rsp_text(st.r));
+        STEP_PUBLISH: return $sformatf("port %0d publish of %0d: %s", st.port, st.n, rsp_text(st.r));
+        STEP_WRITE_P: return $sformatf("ring write of P to %h", st.value);
+        default: return $sformatf("ring write of C to %h", st.value);
+      endcase
+    endfunction
+
+    // What step i does at cursors c and p: -1 if its answer cannot come from
+    // there, 0 if it leaves them, 1 if it moves them (to the new c and p). A
+    // ring write counts as a move even where it writes the value already
+    // there, because it cannot be moved ahead of the steps around it.
+    function int try_step(int i, int depth, inout logic [31:0] c, inout logic [31:0] p);
+      step_t st;
+      int g;
+      int code;
+      int a;
+      int want;
+      st = steps[i];
+      g = st.r[101:96];
+      code = st.r[110:109];
+      a = sdiff(p, c);
+      case (st.kind)
+        STEP_CLAIM: begin
+          if (st.r[95:64] != c || a < 0) return -1;
+          want = grant_of(st.n, a);
+          if (g != want || code != ((want == st.n) ? ST_OK : ST_SHORT)) return -1;
+          if (g == 0) return 0;
+          c += g;
+          return 1;
+        end
+        STEP_PUBLISH: begin
+          if (st.r[95:64] != p) return -1;
+          if (a + st.n > depth) return (code == ST_FULL && g == 0) ? 0 : -1;
+          if (code != ST_OK || g != st.n) return -1;
+          if (g == 0) return 0;
+          p += g;
+          return 1;
+        end
+        STEP_WRITE_P: begin
+          p = st.value;
+          return 1;
+        end
+        default: begin
+          c = st.value;
+          return 1;
+        end
+      endcase
+    endfunction
+
+    // Steps that leave the cursors can go first wherever they fit, since they
+    // commute with every later step. Returns how many were taken.
+    function int take_still(logic [31:0] c, logic [31:0] p, int depth);
+      int taken;
+      bit more;
+      taken = 0;
+      more = 1;
+      while (more) begin
+        more = 0;
+        for (int s = 0; s < STREAMS; s++) begin
+          logic [31:0] c1;
+          logic [31:0] p1;
+          c1 = c;
+          p1 = p;
+          if (head[s] < stream_size[s] && try_step(stream_at[stream_first[s] + head[s]], depth, c1, p1) == 0) begin
+            serial.push_back(stream_at[stream_first[s] + head[s]]);
+            head[s]++;
+            taken++;
+            more = 1;
+          end
+        end
+      end
+      return taken;
+    endfunction
+
+    // Find one serial order of steps, each port's requests and the ring writes
+    // in the order they were sent, in which every answer is the one that the
+    // revision under test gives at its place. A depth-first search over the
+    // steps that move a cursor, which are seldom ambiguous.
+    function bit serial_check(logic [31:0] c0, logic [31:0] p0, int depth, string what,
+                              output logic [31:0] c_end, output logic [31:0] p_end);
+      logic [31:0] frame_c [$];
+      logic [31:0] frame_p [$];
+      int frame_head [$];
+      int frame_next [$];
+      int frame_len [$];
+      int budget;
+      int deepest;
+      logic [31:0] deep_c;
+      logic [31:0] deep_p;
+
+      c_end = c0;
+      p_end = p0;
+      serial.delete();
+      stream_at.delete();
+      for (int s = 0; s < STREAMS; s++) begin
+        stream_first[s] = stream_at.size();
+        foreach (steps[i]) if (steps[i].port == s) stream_at.push_back(i);
+        stream_size[s] = stream_at.size() - stream_first[s];
+        head[s] = 0;
+      end
+      void'(take_still(c0, p0, depth));
+      frame_c.push_back(c0);
+      frame_p.push_back(p0);
+      for (int s = 0; s < STREAMS; s++) frame_head.push_back(head[s]);
+      frame_next.push_back(0);
+      frame_len.push_back(serial.size());
+      deepest = serial.size();
+      deep_c = c0;
+      deep_p = p0;
+      budget = 200000;
+
+      while (frame_c.size() != 0) begin
+        int top;
+        int pick;
+        bit done;
+        logic [31:0] c;
+        logic [31:0] p;
+        top = frame_c.size() - 1;
+        done = 1;
+        for (int s = 0; s < STREAMS; s++) begin
+          head[s] = frame_head[top * STREAMS + s];
+          if (head[s] < stream_size[s]) done = 0;
+        end
+        if (done) begin
+          c_end = frame_c[top];
+          p_end = frame_p[top];
+          return 1;
+        end
+        budget--;
+        if (budget == 0) begin
+          fail($sformatf("%s: serial check undecided after 200000 steps over %0d requests", what, steps.size()));
+          return 0;
+        end
+
+        pick = -1;
+        for (int s = frame_next[top]; s < STREAMS && pick < 0; s++) begin
+          c = frame_c[top];
+          p = frame_p[top];
+          if (head[s] < stream_size[s] && try_step(stream_at[stream_first[s] + head[s]], depth, c, p) == 1) pick = s;
+        end
+        if (pick < 0) begin
+          void'(frame_c.pop_back());
+          void'(frame_p.pop_back());
+          repeat (STREAMS) void'(frame_head.pop_back());
+          void'(frame_next.pop_back());
+          void'(frame_len.pop_back());
+          continue;
+        end
+
+        frame_next[top] = pick + 1;
+        while (serial.size() > frame_len[top]) void'(serial.pop_back());
+        serial.push_back(stream_at[stream_first[pick] + head[pick]]);
+        head[pick]++;
+        void'(take_still(c, p, depth));
+        frame_c.push_back(c);
+        frame_p.push_back(p);
+        for (int s = 0; s < STREAMS; s++) frame_head.push_back(head[s]);
+        frame_next.push_back(0);
+        frame_len.push_back(serial.size());
+        if (serial.size() > deepest) begin
+          deepest = serial.size();
+          deep_c = c;
+          deep_p = p;
+        end
+      end
+
+      fail($sformatf("%s: no serial order of the %0d requests gives these answers from C %h and P %h (revision %s); the longest order found takes %0d and ends at C %h and P %h",
+                     what, steps.size(), c0, p0, rev_b0 ? "b0" : "a0", deepest, deep_c, deep_p));
+      foreach (steps[i]) if (i < 40) $display("  step %0d: %s", i, step_text(i));
+      return 0;
+    endfunction
+
+    // The answers to one claim alone on an idle queue follow from the bench's cursors.
+    task claim_alone(int port, int q, int n, string what, output logic [111:0] r);
+      logic [31:0] c;
+      int a;
+      int g;
+      c = q_cf[q];
+      a = sdiff(q_pf[q], c);
+      g = grant_of(n, a);
+      gpc_do(port, OP_CLAIM, q, n, r);
+      expect_rsp(r, (g == n) ? ST_OK : ST_SHORT, g, c, $sformatf("%s, claim of %0d with %0d available", what, n, a));
+      if (g == 0) expect_staged(r, 0, what);
+    endtask
+
+    // publishes and claims of up to 63 that bring an idle queue to avail entries
+    task steer_to(int q, int avail);
+      logic [111:0] r;
+      int a;
+      a = sdiff(q_pf[q], q_cf[q]);
+      while (a != avail) begin
+        if (a < avail) gpc_publish(a % PORTS, q, (avail - a > 63) ? 63 : avail - a, r);
+        else gpc_do(a % PORTS, OP_CLAIM, q, (a - avail > 63) ? 63 : a - avail, r);
+        a = sdiff(q_pf[q], q_cf[q]);
+      end
+    endtask
+
+    task read_counters(int b, output logic [31:0] v [8]);
+      for (int k = 0; k < 8; k++) read_counter(b, k, v[k]);
+    endtask
+
+    // Claims one at a time on idle queues: a = 0, n = a and n = a + 1 for
+    // small and large a, the counters of a partial grant, a staged one, and a
+    // disabled queue.
+    task test_b0_edges();
+      int sizes [13] = '{1, 2, 3, 4, 5, 7, 8, 15, 16, 31, 32, 47, 62};
+      int high [10] = '{63, 64, 127, 252, 253, 254, 255, 256, 257, 300};
+      int q;
+      int qw;
+      int qs;
+      int qd;
+      int b;
+      logic [111:0] r;
+      logic [31:0] c;
+      logic [31:0] start [8];
+      logic [31:0] finish [8];
+      int want [8];
+      string what;
+
+      // an empty queue just below the cursor wrap
+      q = pick_queue(urand(4));
+      c = 32'hFFFF_FFFF - 32'(urand(8));
+      setup_queue(q, 1024, c, c);
+      claim_alone(0, q, 1, "empty queue", r);
+      claim_alone(1, q, 63, "empty queue", r);
+      claim_alone(2, q, 0, "empty queue", r);
+      claim_alone(3, q, 2, "empty queue, again", r);
+
+      // n = a + 1 and n = a, at every place in a line and across the wrap
+      foreach (sizes[i]) begin
+        int a;
+        a = sizes[i];
+        what = $sformatf("a = %0d", a);
+        gpc_publish(i % PORTS, q, a, r);
+        claim_alone((i + 1) % PORTS, q, a + 1, {what, ", n = a + 1"}, r);
+        if (!rev_b0) claim_alone((i + 2) % PORTS, q, a, {what, ", n = a after the refusal"}, r);
+        claim_alone((i + 3) % PORTS, q, 1, {what, ", drained"}, r);
+        gpc_publish((i + 4) % PORTS, q, a, r);
+        claim_alone((i + 5) % PORTS, q, a, {what, ", n = a"}, r);
+        claim_alone((i + 6) % PORTS, q, 0, {what, ", claim of 0 when drained"}, r);
+        claim_alone((i + 7) % PORTS, q, a, {what, ", n = a when drained"}, r);
+      end
+
+      // around A = 256, where the bank's compare of the low byte of A must not trim
+      foreach (high[i]) begin
+        what = $sformatf("A = %0d", high[i]);
+        steer_to(q, high[i]);
+        claim_alone(i % PORTS, q, 63, what, r);
+        while (sdiff(q_pf[q], q_cf[q]) > 0) begin
+          int a;
+          a = sdiff(q_pf[q], q_cf[q]);
+          claim_alone((i + 1) % PORTS, q, (a >= 63) ? 63 : a + 1, what, r);
+          if (a < 63 && !rev_b0) claim_alone((i + 2) % PORTS, q, a, {what, ", the rest after the refusal"}, r);
+        end
+        claim_alone((i + 3) % PORTS, q, 63, {what, ", drained"}, r);
+      end
+
+      // A partial grant counts as a grant and as a refusal, and leaves A at 0,
+      // below the watermark. An empty answer counts as a refusal only.
+      qw = pick_queue(urand(4));
+      b = qbank(qw);
+      setup_queue(qw, 16, 32'h10, 32'h15, 4);
+      wait_idle();
+      read_counters(b, start);
+      claim_alone(0, qw, 9, "watermark 4", r);
+      claim_alone(1, qw, 3, "watermark 4", r);
+      claim_alone(2, qw, 0, "watermark 4", r);
+      read_counters(b, finish);
+      want = '{0, 0, 0, 0, 0, 0, 0, 0};
+      if (rev_b0) begin
+        want[0] = 1;
+        want[1] = 2;
+        want[5] = 1;
+      end else begin
+        want[0] = 1;
+        want[1] = 1;
+        want[5] = 1;
+      end
+      foreach (want[k])
+        if (k != 7 && finish[k] - start[k] != 32'(want[k]))
+          fail($sformatf("bank %0d counter %0d moved by %0d over a claim of 9 with 5 available, one of 3 and one of 0, expected %0d",
+                         b, k, finish[k] - start[k], want[k]));
+
+      // a partial grant in a line that was read before it is staged
+      qs = pick_queue(urand(4));
+      c = {30'(rand32()), 2'b01};
+      setup_queue(qs, 16, c, c + 3);
+      wait_axi_quiet(50);
+      claim_alone(3, qs, 5, "line of C fetched", r);
+      expect_staged(r, rev_b0, "line of C fetched, claim of 5 with 3 available");
+      claim_alone(4, qs, 2, "line of C fetched, after it", r);
+      expect_staged(r, !rev_b0, "line of C fetched, claim of 2 after it");
+
+      // A disabled queue answers error and keeps its cursors, also with
+      // entries left between them.
+      qd = pick_queue(urand(4));
+      c = rand32();
+      setup_queue(qd, 0, c, c + 32'd20);
+      gpc_do(5, OP_CLAIM, qd, 7, r);
+      expect_rsp(r, ST_ERROR, 0, 0, "claim of 7 on a disabled queue with 20 between its cursors");
+      gpc_do(6, OP_CLAIM, qd, 63, r);
+      expect_rsp(r, ST_ERROR, 0, 0, "claim of 63 on a disabled queue with 20 between its cursors");
+      gpc_do(7, OP_PUBLISH, qd, 5, r);
+      expect_rsp(r, ST_ERROR, 0, 0, "publish of 5 on a disabled queue with 20 between its cursors");
+
+      check_queue_regs(q);
+      check_queue_regs(qw);
+      check_queue_regs(qs);
+      check_queue_regs(qd);
+      check_counters();
+    endtask
+
+    // Ports 0 to 3 send their requests while ports 4 to 7 keep the bank's
+    // window full of publishes to disabled queues, which never merge, so the
+    // claims wait there together and the bank merges them. The bank's merge
+    // counter then tells how many were decided with an older one.
+    task window_trial(int q, int fill [$], int ports [$], int ops [$], int counts [$], string what, output int merges, output bit ok);
+      logic [31:0] m0;
+      logic [31:0] m1;
+      logic [31:0] c0;
+      logic [31:0] p0;
+      logic [31:0] c_end;
+      logic [31:0] p_end;
+      int b;
+
+      b = qbank(q);
+      wait_idle();
+      read_counter(b, 2, m0);
+      c0 = q_cf[q];
+      p0 = q_pf[q];
+      steps.delete();
+      for (int p = 4; p < PORTS; p++) repeat (12) void'(push_req(p, OP_PUBLISH, fill[p - 4], 1));
+      clk_wait(8);
+      foreach (ports[i]) begin
+        if (ops[i] == OP_CLAIM) void'(add_claim(ports[i], q, counts[i]));
+        else void'(add_publish(ports[i], q, counts[i]));
+      end
+      collect();
+      wait_idle();
+      read_counter(b, 2, m1);
+      merges = int'(m1 - m0);
+      ok = serial_check(c0, p0, q_depth[q], what, c_end, p_end);
+      if (ok && (c_end != q_cf[q] || p_end != q_pf[q]))
+        fail($sformatf("%s: the serial order ends at C %h and P %h, the bench's cursors at %h and %h", what, c_end, p_end, q_cf[q], q_pf[q]));
+    endtask
+
+    // place of the first claim in the serial order that got less than it asked for
+    function int short_place(output int g);
+      int k;
+      k = 0;
+      g = 0;
+      foreach (serial[i]) begin
+        step_t st;
+        st = steps[serial[i]];
+        if (st.kind != STEP_CLAIM) continue;
+        if (st.r[101:96] < st.n) begin
+          g = st.r[101:96];
+          return k;
+        end
+        k++;
+      end
+      return -1;
+    endfunction
+
+    // Merged groups of four claims that cross P. With four equal counts n and
+    // A = k * n + r, the claim at age place k gets r, partial when r > 0, and
+    // the younger ones get nothing. With r = 0 the claim at place k gets 0.
+    task test_b0_groups();
+      int q;
+      int b;
+      int fill [$];
+      int merges;
+      bit ok;
+      int unmerged;
+      int with_publish;
+      int ports [$];
+      int ops [$];
+      int counts [$];
+      logic [31:0] c;
+      string what;
+
+      b = urand(4);
+      q = pick_queue(b);
+      c = rand32();
+      setup_queue(q, 1024, c, c);
+      for (int i = 0; i < 4; i++) fill.push_back(pick_queue(b));
+      foreach (trim_seen[e, k]) trim_seen[e][k] = 0;
+      unmerged = 0;
+
+      for (int exact = 0; exact < 2; exact++) begin
+        for (int k = 0; k < 4; k++) begin
+          for (int attempt = 0; attempt < 4 && !trim_seen[exact][k]; attempt++) begin
+            int n;
+            int a;
+            int g;
+            int place;
+            n = urange(2, 63);
+            a = k * n + (exact ? 0 : urange(1, n - 1));
+            what = $sformatf("bank %0d, four claims of %0d with %0d available", b, n, a);
+            steer_to(q, a);
+            ports = '{0, 1, 2, 3};
+            ops = '{OP_CLAIM, OP_CLAIM, OP_CLAIM, OP_CLAIM};
+            counts = '{n, n, n, n};
+            window_trial(q, fill, ports, ops, counts, what, merges, ok);
+            if (!ok) continue;
+            place = short_place(g);
+            if (merges != 3) begin
+              unmerged++;
+              continue;
+            end
+            if (place != k || g != (rev_b0 ? a - k * n : 0))
+              fail($sformatf("%s: the claim at place %0d got %0d, expected place %0d to get %0d", what, place, g, k, rev_b0 ? a - k * n : 0));
+            trim_seen[exact][k] = 1;
+          end
+        end
+      end
+      foreach (trim_seen[e, k])
+        if (!trim_seen[e][k]) fail($sformatf("bank %0d: no merged group of four had its %s claim at place %0d", b, e ? "emptied" : "trimmed", k));
+
+      // A just at and past the four counts, and mixed counts with zeros
+      for (int t = 0; t < 10; t++) begin
+        int sum;
+        int a;
+        ports = '{0, 1, 2, 3};
+        ops = '{OP_CLAIM, OP_CLAIM, OP_CLAIM, OP_CLAIM};
+        counts.delete();
+        sum = 0;
+        for (int i = 0; i < 4; i++) begin
+          counts.push_back(chance(15) ? 0 : urange(1, 63));
+          sum += counts[i];
+        end
+        a = (t < 2) ? sum + t : urand(sum + 1);
+        steer_to(q, a);
+        what = $sformatf("bank %0d, claims of %0d, %0d, %0d and %0d with %0d available", b, counts[0], counts[1], counts[2], counts[3], a);
+        window_trial(q, fill, ports, ops, counts, what, merges, ok);
+        if (merges != 3) unmerged++;
+      end
+
+      // A publish in the window among the claims. Port 0's claim is older than
+      // its own publish and asks for more than A, and the claims of ports 1 and
+      // 2 fall before or after the publish.
+      with_publish = 0;
+      for (int t = 0; t < 8; t++) begin
+        int a;
+        int n;
+        a = urand(12);
+        n = urange(a + 1, 40);
+        steer_to(q, a);
+        ports = '{0, 0, 1, 2};
+        ops = '{OP_CLAIM, OP_PUBLISH, OP_CLAIM, OP_CLAIM};
+        counts = '{n, urange(1, 30), urange(1, 20), urange(1, 20)};
+        what = $sformatf("bank %0d, claim of %0d with %0d available and a publish of %0d behind it", b, n, a, counts[1]);
+        window_trial(q, fill, ports, ops, counts, what, merges, ok);
+        foreach (serial[i]) begin
+          if (steps[serial[i]].kind == STEP_PUBLISH) break;
+          if (steps[serial[i]].kind == STEP_CLAIM && steps[serial[i]].port != 0) with_publish++;
+        end
+      end
+      info($sformatf("bank %0d: %0d trials without a group of four; %0d claims of ports 1 and 2 fell ahead of a publish", b, unmerged, with_publish));
+      check_counters();
+    endtask
+
+    // Every port sends a burst of claims to one queue, so that groups of the
+    // queue issue back to back and each decides on the cursor written in the
+    // cycle before. Below A = 256 the bank replays such a group.
+    task stream_trial(int q, int burst, int lo, int hi, int publishers, string what);
+      logic [31:0] c0;
+      logic [31:0] p0;
+      logic [31:0] c_end;
+      logic [31:0] p_end;
+      c0 = q_cf[q];
+      p0 = q_pf[q];
+      steps.delete();
+      for (int k = 0; k < burst; k++) begin
+        for (int p = 0; p < PORTS; p++) begin
+          if (p >= PORTS - publishers) void'(add_publish(p, q, urange(1, 8)));
+          else void'(add_claim(p, q, urange(lo, hi)));
+        end
+      end
+      collect();
+      wait_idle();
+      if (serial_check(c0, p0, q_depth[q], what, c_end, p_end))
+        if (c_end != q_cf[q] || p_end != q_pf[q])
+          fail($sformatf("%s: the serial order ends at C %h and P %h, the bench's cursors at %h and %h", what, c_end, p_end, q_cf[q], q_pf[q]));
+    endtask
+
+    task test_b0_stream();
+      int qs [BANKS];
+      string what;
+
+      for (int b = 0; b < BANKS; b++) begin
+        logic [31:0] c;
+        c = rand32();
+        qs[b] = pick_queue(b);
+        setup_queue(qs[b], 1024, c, c);
+      end
+      for (int t = 0; t < 24; t++) begin
+        int q;
+        int a;
+        int lo;
+        int hi;
+        int publishers;
+        q = qs[t % BANKS];
+        publishers = 0;
+        case (t % 6)
+          0: begin a = urange(127, 255); lo = 1; hi = 63; end
+          1: begin a = urange(20, 60); lo = 1; hi = 4; end
+          2: begin a = urange(256, 320); lo = 32; hi = 63; end
+          3: begin a = urange(500, 700); lo = 48; hi = 63; end
+          4: begin a = urange(0, 8); lo = 1; hi = 8; end
+          default: begin a = urange(5, 40); lo = 1; hi = 16; publishers = 2; end
+        endcase
+        steer_to(q, a);
+        what = $sformatf("queue %0d, bursts of claims of %0d to %0d from %0d ports with %0d available", q, lo, hi, PORTS - publishers, a);
+        stream_trial(q, urange(3, 5), lo, hi, publishers, what);
+      end
+      check_counters();
+    endtask
+
+    // Ports 0 to 3 keep claiming from one queue while the ring writes first P
+    // and then C of that queue, so that claims sit right behind each write.
+    task race_trial(int q);
+      logic [31:0] c0;
+      logic [31:0] p0;
+      logic [31:0] c_end;
+      logic [31:0] p_end;
+      logic [31:0] rd;
+      int x;
+      int y;
+      int st;
+      string what;
+
+      wait_queue_idle(q);
+      c0 = q_cf[q];
+      p0 = q_pf[q];
+      x = urange(1, 200);
+      y = urange(1, x);
+      what = $sformatf("queue %0d, claims around ring writes of P to %h and C to %h", q, p0 + x, p0 + x - y);
+      fill_descs(q, p0, p0 + x);
+      steps.delete();
+      race_stop = 0;
+      race_claims = 0;
+      q_racing[q] = 1;
+      q_next_base[q] = q_base[q];
+      q_next_depth[q] = q_depth[q];
+      q_cfg_busy[q] = 1;
+      fork
+        begin
+          while (!race_stop) begin
+            for (int p = 0; p < 4; p++) begin
+              if (gpc_fifo[p].size() == 0) begin
+                void'(add_claim(p, q, urange(1, 16)));
+                race_claims++;
+              end
+            end
+            @(clk_tick);
+          end
+        end
+        begin
+          clk_wait(urange(10, 40));
+          ring_access(1, cursor_of(q, 0), p0 + x, 1, st, rd);
+          if (st != RING_OK) fail($sformatf("%s: the write of P answered status %0d", what, st));
+          add_write(0, p0 + x);
+          clk_wait(urange(10, 60));
+          ring_access(1, cursor_of(q, 1), p0 + x - y, 1, st, rd);
+          if (st != RING_OK) fail($sformatf("%s: the write of C answered status %0d", what, st));
+          add_write(1, p0 + x - y);
+          clk_wait(urange(10, 60));
+          race_stop = 1;
+        end
+      join
+      collect();
+      wait_queue_idle(q);
+      q_racing[q] = 0;
+      race_after = 0;
+      if (serial_check(c0, p0, q_depth[q], what, c_end, p_end)) begin
+        int writes;
+        writes = 0;
+        foreach (serial[i]) begin
+          if (steps[serial[i]].kind > STEP_PUBLISH) writes++;
+          else if (writes == 2 && steps[serial[i]].r[101:96] > 0) race_after++;
+        end
+        if (race_after == 0) fail($sformatf("%s: no claim was granted after the write of C", what));
+      end else begin
+        // go on from the cursors the block holds
+        ring_access(0, cursor_of(q, 0), 0, 1, st, p_end);
+        ring_access(0, cursor_of(q, 1), 0, 1, st, c_end);
+      end
+      cursor_sync(q, p_end, c_end);
+      q_cfg_busy[q] = 0;
+      q_cfg_until[q] = cycle + 64;
+      reg_check(cursor_of(q, 0));
+      reg_check(cursor_of(q, 1));
+      info($sformatf("%s: %0d claims, %0d granted after the write of C", what, race_claims, race_after));
+    endtask
+
+    task test_b0_ring();
+      int q;
+      logic [31:0] c;
+      q = pick_queue(urand(4));
+      c = rand32();
+      setup_queue(q, 256, c, c);
+      for (int t = 0; t < 3; t++) race_trial(q);
+      check_counters();
+    endtask
+
+    // Claim-heavy random traffic on shallow queues, where most groups cross P.
+    task test_b0_random();
+      int qs [$];
+      int depths [5] = '{4, 8, 16, 32, 64};
+      longint unsigned short_before;
+      longint unsigned granted_before;
+      logic [31:0] v;
+      int st;
+
+      for (int i = 0; i < 8; i++) begin
+        int d;
+        logic [31:0] c;
+        qs.push_back(pick_queue(i % 4));
+        d = depths[urand(5)];
+        c = rand32();
+        setup_queue(qs[i], d, c, c + 32'(urand(d + 1)), urand(d + 1));
+      end
+      short_before = short_total;
+      granted_before = short_granted_total;
+      axi_lat_min = 1;
+      axi_lat_max = 80;
+      axi_err_pct = 3;
+      mix_error_pct = 2;
+      mix_publish_pct = 46;
+      traffic_q = qs;
+      traffic_ports = 8'hFF;
+      traffic_pct = 80;
+      traffic_mode = TRAFFIC_RANDOM;
+      for (int i = 0; i < 12; i++) begin
+        ring_wait(urange(20, 60));
+        case (urand(3))
+          0: reg_read(cursor_of(qs[urand(qs.size())], urand(2)), v, st);
+          1: reg_read(ADDR_COUNTERS + 16'(urand(64)), v, st);
+          default: begin
+            int q;
+            int d;
+            logic [31:0] c;
+            q = qs[urand(qs.size())];
+            q_frozen[q] = 1;
+            wait_queue_idle(q);
+            d = depths[urand(5)];
+            c = rand32();
+            setup_queue(q, d, c, c + 32'(urand(d + 1)), urand(d + 1));
+            q_frozen[q] = 0;
+          end
+        endcase
+      end
+      traffic_mode = TRAFFIC_OFF;
+      wait_idle();
+      mix_publish_pct = 40;
+      axi_err_pct = 0;
+      axi_default();
+      if (short_total == short_before) fail("random b0 traffic: no claim answered status 1");
+      if (rev_b0 && short_granted_total == granted_before) fail("random b0 traffic: no partial grant with entries granted");
+      info($sformatf("random b0 traffic: %0d claims answered status 1, %0d of them with entries granted",
+                     short_total - short_before, short_granted_total - granted_before));
+      check_counters();
+    endtask
+
     // ------------------------------------------------------------------ finish
     task finish_run();
       int t;
@@ -2402,7 +3152,16 @@
     endtask
 
     // ------------------------------------------------------------------- run
-    task run(string name);
+    task run(string names);
+      string list [$];
+      int from;
+      from = 0;
+      for (int i = 0; i <= names.len(); i++) begin
+        if (i == names.len() || names.getc(i) == ",") begin
+          list.push_back(names.substr(from, i - 1));
+          from = i + 1;
+        end
+      end
       for (int q = 0; q < QUEUES; q++) begin
         q_taken[q] = 0;
         q_used[q] = 0;
@@ -2410,8 +3169,14 @@
         q_cfg_base[q] = 0;
       end
       startup();
+      foreach (list[i]) run_one(list[i]);
+      finish_run();
+    endtask
+
+    task run_one(string name);
+      info($sformatf("test %s", name));
       ring_fwd_on = name != "workload";
-      latency_limit = (name == "latency" || name == "semantics" || name == "stream") ? 12 : 0;
+      latency_limit = (name == "latency" || name == "semantics" || name == "stream" || name == "b0_edges") ? 12 : 0;
       case (name)
         "workload": test_workload();
         "latency": test_latency();
@@ -2425,9 +3190,13 @@
         "reset_sweep": test_reset_sweep();
         "random": test_random(0);
         "short": test_random(1);
+        "b0_edges": test_b0_edges();
+        "b0_groups": test_b0_groups();
+        "b0_stream": test_b0_stream();
+        "b0_ring": test_b0_ring();
+        "b0_random": test_b0_random();
         default: fail($sformatf("unknown test %s", name));
       endcase
-      finish_run();
     endtask
 
   endclass
