diff --git a/rtl/slc_data.sv b/rtl/slc_data.sv
index 84b2280..9d476f0 100644
--- a/rtl/slc_data.sv
+++ b/rtl/slc_data.sv
@@ -181,6 +181,7 @@ module slc_data
   logic [63:0]           land_check;
   logic [3:0]            bank_awake [2];
   logic [3:0]            merge_awake;
+  logic [3:0]            buffer_awake;
   logic                  local_rst_n;
 
   // the reset is taken into a local flop first because of its fan-out, which includes the memories' enables
@@ -456,7 +457,8 @@ module slc_data
     .wb_last(wb_last),
     .wb_done(wb_done),
     .line_free(line_free),
-    .line_filled(line_filled)
+    .line_filled(line_filled),
+    .awake_groups(buffer_awake)
   );
 
   // retention
@@ -482,7 +484,7 @@ module slc_data
     .wake_valid(wake_valid),
     .wake_group(wake_group),
     .sleep_group(sleep_group),
-    .awake_groups(bank_awake[0] | bank_awake[1] | merge_awake),
+    .awake_groups(bank_awake[0] | bank_awake[1] | merge_awake | buffer_awake),
     .ret_req(ret_req)
   );
 
diff --git a/rtl/slc_data_buffer.sv b/rtl/slc_data_buffer.sv
index 90cc2d6..03c36aa 100644
--- a/rtl/slc_data_buffer.sv
+++ b/rtl/slc_data_buffer.sv
@@ -50,7 +50,8 @@ module slc_data_buffer
   input  logic                  wb_done,
 
   output logic [BUF_LINES-1:0]  line_free,
-  output logic [BUF_LINES-1:0]  line_filled
+  output logic [BUF_LINES-1:0]  line_filled,
+  output logic [3:0]            awake_groups
 );
 
   logic                  fill_valid_q;
@@ -222,6 +223,19 @@ module slc_data_buffer
     end
   end
 
+  // groups that an allocation or a busy line keeps awake
+  always_comb begin
+    awake_groups = '0;
+    if (alloc_valid) begin
+      awake_groups[alloc_set[6:5]] = 1'b1;
+    end
+    for (int l = 0; l < BUF_LINES; l++) begin
+      if (busy[l]) begin
+        awake_groups[line_set[l][6:5]] = 1'b1;
+      end
+    end
+  end
+
   // fill line to its row
   always_comb begin
     lookup_set = '0;
