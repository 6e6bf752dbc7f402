--- a/rtl/pot_pkg.sv
+++ b/rtl/pot_pkg.sv
@@ -175,6 +175,7 @@
   parameter logic [11:0] REG_FLAG_COUNT = 12'h050;
   parameter logic [11:0] COEF_BASE = 12'h800;
 
-  parameter logic [31:0] BLOCK_ID = 32'h504F_5401;
+  // The low byte counts the steppings.
+  parameter logic [31:0] BLOCK_ID = 32'h504F_5402;
 
 endpackage
--- a/rtl/track_arbiter.sv
+++ b/rtl/track_arbiter.sv
@@ -1,5 +1,6 @@
 // The arbiter grants the tracklets of a pass one a cycle, best quality first,
-// so that no cluster serves two tracks. When it takes a pass it copies every
+// so that no cluster serves two tracks. Ties in quality go round-robin, from
+// the lane after the event's last grant. When it takes a pass it copies every
 // lane's tracklet and registers the conflict and order matrices and the
 // initial eligibility, which leaves only the eligible vector in the grant
 // loop. Clusters granted in earlier passes of the event are marked in a
@@ -158,7 +159,38 @@
     end
   end
 
-  assign grant_vec = fit_credit ? lowest : '0;
+  // Round-robin tie rule
+  // after_last marks the lanes above the event's last grant. It is clear
+  // before an event's first grant and after a grant in the last lane, and the
+  // search then starts at lane 0.
+  logic [LANES-1:0] after_last;
+  logic [LANES-1:0] top_after;
+  logic [LANES-1:0] first_after;
+  logic [LANES-1:0] pick;
+  logic [LANES-1:0] after_next;
+
+  assign top_after = top_vec & after_last;
+
+  always_comb begin
+    logic seen;
+    seen = 1'b0;
+    for (int i = 0; i < LANES; i++) begin
+      first_after[i] = top_after[i] & !seen;
+      seen = seen | top_after[i];
+    end
+  end
+
+  assign pick = top_after != '0 ? first_after : lowest;
+  assign grant_vec = fit_credit ? pick : '0;
+
+  always_comb begin
+    logic below;
+    below = 1'b0;
+    for (int i = 0; i < LANES; i++) begin
+      after_next[i] = below;
+      below = below | grant_vec[i];
+    end
+  end
 
   always_comb begin
     for (int j = 0; j < LANES; j++) begin
@@ -203,6 +235,18 @@
     end
   end
 
+  // The pointer carries across the passes of an event and is cleared with
+  // its token.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      after_last <= '0;
+    end else if (token_now) begin
+      after_last <= '0;
+    end else if (granting) begin
+      after_last <= after_next;
+    end
+  end
+
   // grant and pattern
   logic [MID_PLANES-1:0] granted_hit;
   logic [LANES-1:0]      granted_lanes;
--- a/tb/pot_trigger_tb.sv
+++ b/tb/pot_trigger_tb.sv
@@ -9,7 +9,7 @@
   localparam int FLAG_SPACING = 2;
 
   // The second stepping's bench sets this, so that its model breaks ties round-robin.
-  localparam bit ROUND_ROBIN = 1'b0;
+  localparam bit ROUND_ROBIN = 1'b1;
 
   typedef pot_model #(LANES, ROUND_ROBIN) model_t;
 
