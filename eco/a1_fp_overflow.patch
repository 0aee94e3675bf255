--- a/rtl/acc_engine.sv
+++ b/rtl/acc_engine.sv
@@ -441,6 +441,7 @@
     .writeback_error             (writeback_error),
     .writeback_error_line        (writeback_error_line),
     .read_error                  (read_error),
+    .overflow_event              (|lane_overflow),
     .table_request               (table_request),
     .table_write                 (table_write),
     .table_checkpoint            (table_checkpoint),
--- a/rtl/acc_registers.sv
+++ b/rtl/acc_registers.sv
@@ -24,6 +24,7 @@
   input  logic         writeback_error,
   input  logic [47:6]  writeback_error_line,
   input  logic         read_error,
+  input  logic         overflow_event,
   output logic         table_request,
   output logic         table_write,
   output logic         table_checkpoint,
@@ -192,6 +193,7 @@
   logic flush_busy;
   logic axi_write_error;
   logic axi_read_error;
+  logic fp_overflow;
 
   assign write_go = decode_go && allowed && access_write;
 
@@ -229,6 +231,17 @@
     end
   end
 
+  // Sticky FP overflow, on the free-running clock like the error bits
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fp_overflow <= 1'b0;
+    end else if (overflow_event) begin
+      fp_overflow <= 1'b1;
+    end else if (status_clear && access_data[3]) begin
+      fp_overflow <= 1'b0;
+    end
+  end
+
   // The address is held until the next request is captured, two cycles at least
   assign descriptor_invalidate_index = access_address[10:5];
 
@@ -325,6 +338,8 @@
   logic [31:0] status_value;
   logic [31:0] register_value;
   logic [31:0] table_value;
+  logic [31:0] response_value;
+  logic        overflow_read;
 
   assign write_error_sticky = axi_write_error;
 
@@ -352,18 +367,28 @@
     .gated_clk   (response_clk)
   );
 
-  always_ff @(posedge response_clk) begin
+  always_comb begin
     if (response_fail) begin
-      response_data <= 32'd0;
+      response_value = 32'd0;
     end else if (access_write) begin
-      response_data <= access_data;
+      response_value = access_data;
     end else if (table_finish) begin
-      response_data <= table_value;
+      response_value = table_value;
     end else begin
-      response_data <= register_value;
+      response_value = register_value;
     end
   end
 
+  // STATUS bit 3 joins behind the response mux, so that the metal fix adds one
+  // leg at the bit's holding register instead of reworking the mux. A STATUS
+  // read never fails and never finishes a table access, so the leg needs no
+  // more qualification than this.
+  assign overflow_read = fp_overflow && select_status && !access_write;
+
+  always_ff @(posedge response_clk) begin
+    response_data <= response_value | {28'd0, overflow_read, 3'd0};
+  end
+
   always_ff @(posedge clk) begin
     if (handshake_reset) begin
       response_error <= 1'b0;
Only in fp: acc_registers.sv.orig
