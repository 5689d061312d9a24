--- a/rtl/sf_regs.sv
+++ b/rtl/sf_regs.sv
@@ -63,6 +63,10 @@
   logic        way_disable_all_ones;
   logic        way_disable_refused;
   logic        status_refused;
+  logic [1:0][1:0] corrected_counted;
+  logic [1:0][1:0] uncorrectable_counted;
+  logic        status_corrected;
+  logic        status_uncorrectable;
 
   logic        inject_clk;
   logic        inject_armed_bit;
@@ -132,7 +136,7 @@
       ADDR_SLICE_INFO:        read_value = {15'b0, init_done, 3'b0, 5'(BIQ_DEPTH), 5'b0, slice_id};
       ADDR_WAY_DISABLE0:      read_value = {24'b0, way_disable[0]};
       ADDR_WAY_DISABLE1:      read_value = {24'b0, way_disable[1]};
-      ADDR_STATUS:            read_value = {31'b0, status_refused};
+      ADDR_STATUS:            read_value = {29'b0, status_uncorrectable, status_corrected, status_refused};
       ADDR_ERR_INJECT:        read_value = {15'b0, inject_double, inject_bit_b, inject_bit_a, inject_way, inject_array, inject_bank, inject_armed_bit};
       ADDR_ECC_COUNT:         read_value = ecc_count_word[0][0];
       ADDR_ECC_COUNT + 16'h4: read_value = ecc_count_word[0][1];
@@ -184,6 +188,28 @@
     end
   end
 
+  // error summary
+  // an error counted at the edge of a clearing write keeps its bit set
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      status_corrected <= 1'b0;
+    end else if (|corrected_counted) begin
+      status_corrected <= 1'b1;
+    end else if (write_status & access_wdata[1]) begin
+      status_corrected <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      status_uncorrectable <= 1'b0;
+    end else if (|uncorrectable_counted) begin
+      status_uncorrectable <= 1'b1;
+    end else if (write_status & access_wdata[2]) begin
+      status_uncorrectable <= 1'b0;
+    end
+  end
+
   // error injection
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -300,6 +326,8 @@
       end
 
       assign ecc_count_word[b][a] = {uncorrectable_count, corrected_count};
+      assign corrected_counted[b][a] = ecc_event[b][a] & |ecc_corrected[b][a];
+      assign uncorrectable_counted[b][a] = ecc_event[b][a] & |ecc_uncorrectable[b][a];
 
       // last error
       // a write clears the fields unless an event of the same cycle records new ones
