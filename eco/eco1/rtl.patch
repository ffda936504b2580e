--- a/rtl/topk_ring_station.sv
+++ b/rtl/topk_ring_station.sv
@@ -116,7 +116,7 @@
   assign start_write = write_frame && ring_i_addr == ADDR_COMMAND && ring_i_data[0];
   assign config_write = write_frame && ring_i_addr == ADDR_CONFIG;
   assign status_write = write_frame && ring_i_addr == ADDR_STATUS;
-  assign bad_addr = serve && ring_i_addr > ADDR_COUNT;
+  assign bad_addr = write_frame && ring_i_addr > ADDR_COUNT;
   assign k_legal = ring_i_data[15:SLOT_W] == '0 && ring_i_data[SLOT_W-1:0] != '0;
 
   // Report BUSY while a START handshake is in flight
@@ -208,7 +208,7 @@
     read_data = '0;
     case (ring_i_addr)
       ADDR_ID: begin
-        read_data = {16'h544B, 8'h01, 4'h0, ring_id};
+        read_data = {16'h544B, 8'h02, 4'h0, ring_id};
       end
       ADDR_CONFIG: begin
         read_data = {15'd0, cfg_desc, 7'd0, cfg_k};
