--- a/rtl/xtc_top_ahb.sv
+++ b/rtl/xtc_top_ahb.sv
@@ -32,14 +32,16 @@
 
   logic        transfer;
   logic        address_error;
+  logic        command_write;
   logic        data_valid;
   logic        data_write;
   logic [1:0]  data_address;
   logic        data_address_error;
-  logic        error_second;
+  logic        response_ready;
+  logic        response_error;
+  logic        command_wait;
   logic        target_error;
   logic        command_error;
-  logic        error_first;
   logic        write_accept;
   logic        read_accept;
   logic        wdata_write;
@@ -55,6 +57,7 @@
                        | (haddr[1:0] != 2'b00)
                        | (haddr[11:4] != 8'b0)
                        | (hwrite & (haddr[3:2] == MB_RDATA));
+  assign command_write = hwrite & (haddr[3:2] == MB_CMD);
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -70,41 +73,49 @@
     end
   end
 
-  // data phase
-  // TARGET is only known from hwdata, so this error is decided in the data
-  // phase and reaches hreadyout and hresp through logic
+  // response
+  // A write of MB_CMD waits one cycle, so that its TARGET check reads hwdata
+  // from a register edge rather than through to hreadyout and hresp.
   assign target_error = hwdata[12] & (hwdata[11:8] != 4'b0);
-  assign command_error = data_write
-                       & (data_address == MB_CMD)
-                       & (busy | core_not_ready | target_error);
-  assign error_first = hresetn
-                     & data_valid
-                     & ~error_second
-                     & (data_address_error | command_error);
+  assign command_error = busy | core_not_ready | target_error;
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
-      error_second <= 1'b0;
+      response_ready <= 1'b1;
+      response_error <= 1'b0;
+      command_wait <= 1'b0;
+    end else if (command_wait) begin
+      response_ready <= ~command_error;
+      response_error <= command_error;
+      command_wait <= 1'b0;
+    end else if (!response_ready) begin
+      response_ready <= 1'b1;
+      response_error <= 1'b1;
+    end else if (transfer && address_error) begin
+      response_ready <= 1'b0;
+      response_error <= 1'b1;
+    end else if (transfer && command_write) begin
+      response_ready <= 1'b0;
+      response_error <= 1'b0;
+      command_wait <= 1'b1;
     end else begin
-      error_second <= error_first;
+      response_ready <= 1'b1;
+      response_error <= 1'b0;
     end
   end
 
-  assign hreadyout = ~error_first;
-  assign hresp = error_first | (error_second & hresetn);
+  assign hreadyout = response_ready;
+  assign hresp = response_error;
 
   assign write_accept = hresetn
                       & data_valid
                       & data_write
-                      & ~data_address_error
-                      & ~error_second
-                      & ~command_error;
-  assign read_accept = hresetn
-                     & data_valid
+                      & ~data_address_error;
+  assign read_accept = data_valid
                      & ~data_write
                      & ~data_address_error;
 
-  assign command_start = write_accept & (data_address == MB_CMD);
+  assign command_start = hresetn & command_wait & ~command_error;
   assign wdata_write = write_accept & (data_address == MB_WDATA);
   assign clear_core_reset = write_accept & (data_address == MB_STATUS) & hwdata[4];
   assign command_next = {hwdata[16], hwdata[12:8], hwdata[4:0]};
