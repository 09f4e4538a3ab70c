diff -ru a/rtl/rvq_packer.sv b/rtl/rvq_packer.sv
--- a/rtl/rvq_packer.sv
+++ b/rtl/rvq_packer.sv
@@ -39,6 +39,7 @@
   logic [1:0][15:0][31:0] entry_path;
   logic [1:0][15:0]       entry_scale;
   logic [1:0]             entry_kv;
+  logic [1:0]             entry_set;
   logic [1:0]             entry_full;
   logic                   fill_entry;
   logic                   send_entry;
@@ -109,6 +110,7 @@
       if (index == 4'd15) begin
         entry_scale[fill_entry] <= scale_seen;
         entry_kv[fill_entry] <= current_kv;
+        entry_set[fill_entry] <= current_set;
       end
     end
   end
@@ -121,7 +123,7 @@
     case (beat)
       2'd0: beat_data = {1'b0, entry_path[send_entry][7:0]};
       2'd1: beat_data = {1'b0, entry_path[send_entry][15:8]};
-      default: beat_data = {1'b1, 239'd0, entry_kv[send_entry], entry_scale[send_entry]};
+      default: beat_data = {1'b1, 238'd0, entry_set[send_entry], entry_kv[send_entry], entry_scale[send_entry]};
     endcase
   end
 
