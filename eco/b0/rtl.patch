--- a/rtl/bank/wqu_bank.sv
+++ b/rtl/bank/wqu_bank.sv
@@ -91,6 +91,7 @@
   logic [3:0][6:0] g3_tag;
   logic [3:0][2:0] g3_port;
   logic [3:0]   g3_grant;
+  logic [3:0]   g3_partial;
   logic [15:1][7:0] g3_sums;
   logic [31:0]  g3_c;
   logic [31:0]  g3_a;
@@ -260,6 +261,7 @@
     .g3_tag           (g3_tag),
     .g3_port          (g3_port),
     .g3_grant         (g3_grant),
+    .g3_partial       (g3_partial),
     .g3_sums          (g3_sums),
     .g3_c             (g3_c),
     .g3_a             (g3_a),
@@ -331,6 +333,7 @@
     .g3_tag        (g3_tag),
     .g3_port       (g3_port),
     .g3_grant      (g3_grant),
+    .g3_partial    (g3_partial),
     .g3_sums       (g3_sums),
     .g3_c          (g3_c),
     .g3_a          (g3_a),
--- a/rtl/bank/wqu_bank_cursor.sv
+++ b/rtl/bank/wqu_bank_cursor.sv
@@ -8,6 +8,12 @@
 // register. B2 takes its compares against the A that the group ahead starts from, and
 // B3 adds the change that group made to A, which is the step of the cursor register.
 // So every group is decided in its one cycle in B3, whatever A is.
+//
+// Revision b0 trims the first claim that does not fit to what the older grants left,
+// and the claims behind it get nothing. B3 cuts the prefix sums of the claim counts
+// at A, so the group takes min(total, A) and every claim starts where the older ones
+// ended. B4 gets each claim's granted count and a flag for each claim granted less
+// than it asked for.
 module wqu_bank_cursor (
   input  logic             clk,
   input  logic             rst_n,
@@ -40,6 +46,7 @@
   output logic [3:0][6:0]  g3_tag,
   output logic [3:0][2:0]  g3_port,
   output logic [3:0]       g3_grant,
+  output logic [3:0]       g3_partial,
   output logic [15:1][7:0] g3_sums,
   output logic [31:0]      g3_c,
   output logic [31:0]      g3_a,
@@ -100,6 +107,12 @@
   logic [15:1]      exceeds;
   logic [15:0][7:0] step;
   logic [3:0]       grant;
+  logic [3:0]       group_fits;
+  logic [15:1][7:0] taken_sums;
+  logic [15:1][7:0] group_sums;
+  logic [15:0][7:0] taken_step;
+  logic [3:0][5:0]  granted;
+  logic [3:0]       partial;
   logic             fits;
   logic [31:0]      cur_c;
   logic [31:0]      cur_a;
@@ -219,14 +232,61 @@
   assign disabled = g2_code_q == 5'd0;
 
   // B3: grant decision
+  // A group without claims takes its counts whole.
   wqu_bank_grant u_grant (
+    .claims    (g2_kind_q == CLAIM),
     .exceeds   (exceeds),
     .slots     (g2_slots_q),
+    .fits      (group_fits),
     .grant     (grant)
   );
 
   assign step = {g2_sums_q, 8'd0};
 
+  // B3: prefix sums cut at A
+  // A trimmed group has A below its total, so below 256, and the low byte of A before
+  // the group is exact. The cut sums give the step of the cursor register and the sums
+  // of B4. The published flag keeps the full sums, which keeps the cut off its path.
+  // The cut takes only the bits that its total can have (claims 0 to k ask for at most
+  // 63 (k + 1)), so bits 7:6 of claim 0's sum and bit 7 of claims 0 and 1 stay 0 as in
+  // a0, where synthesis removes their registers.
+  localparam logic [3:0][7:0] TOTAL_BITS = {8'hff, 8'hff, 8'h7f, 8'h3f};
+
+  always_comb begin
+    taken_sums = g2_sums_q;
+    for (int k = 0; k < 4; k++) begin
+      if (!group_fits[k]) begin
+        taken_sums[(2 << k) - 1] = avail_low[7:0] & TOTAL_BITS[k];
+      end
+    end
+  end
+
+  assign taken_step = {taken_sums, 8'd0};
+
+  // B3: granted counts
+  // Each claim gets the difference of two cut sums: its count while the group fits,
+  // what is left of A for the trimmed claim, and 0 behind it. Every grant is below 64.
+  always_comb begin
+    granted[0] = taken_sums[1][5:0];
+    partial[0] = g2_slots_q[0] && !group_fits[0] && g2_count_q[0] != 6'd0;
+    for (int k = 1; k < 4; k++) begin
+      granted[k] = taken_sums[(2 << k) - 1][5:0] - taken_sums[(1 << k) - 1][5:0];
+      partial[k] = g2_slots_q[k] && !group_fits[k] && g2_count_q[k] != 6'd0;
+    end
+  end
+
+  // B3: sums for B4
+  // The sum of a single claim's mask is its granted count. Slots fill from claim 0,
+  // so B4 reads only the prefix masks, and this changes no response. It keeps each
+  // count and its own mask's sum equal, as in a0, whose netlist holds them in one
+  // register.
+  always_comb begin
+    group_sums = taken_sums;
+    for (int k = 1; k < 4; k++) begin
+      group_sums[1 << k] = 8'(granted[k]);
+    end
+  end
+
   // B3: cursors before the group
   assign cur_c = g2_bypass_q ? d1_c : g2_c_q;
   assign cur_a = g2_bypass_q ? d1_a : g2_a_q;
@@ -274,7 +334,9 @@
   // B3: new cursor register
   // The step of A is one less than the change, so that the resolving add always takes
   // a carry in of one. A claim group stores T as the step of C and ~T as the step of
-  // A, so that A - T needs no add here.
+  // A, so that A - T needs no add here. A trimmed group has T = A, which leaves A at 0
+  // and C at P. Its published flag compares A with the group's full count, which
+  // exceeds A, so it comes out false as it must.
   always_comb begin
     new_c_base = cur_c;
     new_c_step = 8'd0;
@@ -282,8 +344,8 @@
     new_a_step = 10'h3ff;
     new_published = avail_large || left_published[0];
     if (g2_kind_q == CLAIM && !disabled) begin
-      new_c_step = step[grant];
-      new_a_step = {2'b11, ~step[grant]};
+      new_c_step = taken_step[grant];
+      new_a_step = {2'b11, ~taken_step[grant]};
       new_published = avail_large || left_published[grant];
     end
     if (g2_kind_q == PUBLISH && !disabled && fits) begin
@@ -321,6 +383,7 @@
   end
 
   // B3 group register
+  // A claim group goes to B4 decided: every claim in the grant, with its granted count
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       g3_valid <= 1'b0;
@@ -333,11 +396,12 @@
     g3_kind <= g2_kind_q;
     g3_queue <= g2_queue_q;
     g3_slots <= g2_slots_q;
-    g3_count <= g2_count_q;
+    g3_count <= granted;
     g3_tag <= g2_tag_q;
     g3_port <= g2_port_q;
     g3_grant <= grant;
-    g3_sums <= g2_sums_q;
+    g3_partial <= partial;
+    g3_sums <= group_sums;
     g3_c <= cur_c;
     g3_a <= cur_a;
     g3_base <= g2_base_q;
@@ -351,6 +415,11 @@
       assert (!(g2_valid_q && g2_kind_q == CONFIG && g2_bypass_q));
       assert (!(g2_valid_q && g2_bypass_q && g3_valid && g3_kind == CONFIG));
       assert (d1_a_step_q[9] == d1_a_step_q[8]);
+      // The narrow cuts and the single-claim sums of B4 rely on these two
+      assert (!g2_valid_q || ((g2_slots_q + 4'd1) & g2_slots_q) == 4'd0);
+      for (int k = 0; k < 4; k++) begin
+        assert (!g2_valid_q || group_fits[k] || (avail_low[7:0] & ~TOTAL_BITS[k]) == 8'd0);
+      end
     end
   end
 
--- a/rtl/bank/wqu_bank_grant.sv
+++ b/rtl/bank/wqu_bank_grant.sv
@@ -1,25 +1,22 @@
-// Grant decision of revision a0: each claim of the group, in age order, is granted
-// whole when it fits in what the older grants left, and refused otherwise. exceeds[m]
-// is set when the claims in mask m together exceed A.
+// Grant decision of revision b0: every claim of the group takes effect, in age order.
+// Claims are granted whole while they fit in A, the first one that does not fit is
+// trimmed to what the older grants left, and every younger claim gets nothing. So
+// grant is the group itself, and fits[k] is set when claims 0 to k fit together.
+// exceeds[m] is set when the claims in mask m together exceed A, and only the masks
+// of runs from the oldest claim are read.
 module wqu_bank_grant (
+  input  logic        claims,
   input  logic [15:1] exceeds,
   input  logic [3:0]  slots,
+  output logic [3:0]  fits,
   output logic [3:0]  grant
 );
 
-  logic [15:1] fits;
-  logic        first;
-  logic        second;
-  logic        third;
-  logic        fourth;
+  logic unused;
 
-  // fits[m]: the claims in mask m fit together
-  assign fits = ~exceeds;
+  assign fits = claims ? ~{exceeds[15], exceeds[7], exceeds[3], exceeds[1]} : 4'hf;
+  assign grant = slots;
 
-  assign first = slots[0] && fits[1];
-  assign second = slots[1] && fits[{2'b01, first}];
-  assign third = slots[2] && fits[{1'b1, second, first}];
-  assign fourth = slots[3] && fits[{1'b1, third, second, first}];
-  assign grant = {fourth, third, second, first};
+  assign unused = ^{exceeds[14:8], exceeds[6:4], exceeds[2]};
 
 endmodule
--- a/rtl/bank/wqu_bank_result.sv
+++ b/rtl/bank/wqu_bank_result.sv
@@ -1,5 +1,7 @@
 // Responses of the B4 group, without the descriptor that the SRAMs return in B5, and
-// the counter events they cause.
+// the counter events they cause. In revision b0 a claim group arrives decided: every
+// claim is in the grant with its granted count, the sums stop at A, and partial marks
+// the claims granted less than they asked for.
 module wqu_bank_result (
   input  logic             clk,
   input  logic             rst_n,
@@ -11,6 +13,7 @@
   input  logic [3:0][6:0]  g3_tag,
   input  logic [3:0][2:0]  g3_port,
   input  logic [3:0]       g3_grant,
+  input  logic [3:0]       g3_partial,
   input  logic [15:1][7:0] g3_sums,
   input  logic [31:0]      g3_c,
   input  logic [31:0]      g3_a,
@@ -46,7 +49,7 @@
   localparam logic [1:0] CONFIG = 2'd3;
 
   localparam logic [1:0] OK = 2'd0;
-  localparam logic [1:0] REFUSED = 2'd1;
+  localparam logic [1:0] PARTIAL = 2'd1;
   localparam logic [1:0] FULL = 2'd2;
   localparam logic [1:0] ERROR = 2'd3;
 
@@ -84,7 +87,7 @@
   always_comb begin
     for (int k = 0; k < 4; k++) begin
       granted_some[k] = claims && !disabled && g3_slots[k] && g3_grant[k] && g3_count[k] != 6'd0;
-      refused[k] = claims && !disabled && g3_slots[k] && !g3_grant[k];
+      refused[k] = claims && !disabled && g3_slots[k] && (!g3_grant[k] || g3_partial[k]);
       low_water[k] = granted_some[k] && g3_a[31:17] == 15'd0
                      && g3_a[16:0] < {1'b0, g3_watermark} + 17'(through[k]);
     end
@@ -98,7 +101,7 @@
     end
     if (claims && !disabled) begin
       for (int k = 0; k < 4; k++) begin
-        status[k] = g3_grant[k] ? OK : REFUSED;
+        status[k] = g3_grant[k] && !g3_partial[k] ? OK : PARTIAL;
         granted[k] = g3_grant[k] ? g3_count[k] : 6'd0;
         old[k] = g3_c + 32'(prior[k]);
       end
