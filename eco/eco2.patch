diff --git a/design.json b/design.json
index 89804a3..c726c6e 100644
--- a/design.json
+++ b/design.json
@@ -65,18 +65,18 @@
   ],
   "seconds": 40,
   "plusargs": [
-   "+test=workload",
-   "+test=flow +seed=1",
-   "+test=last_frame",
-   "+test=empty_slice",
-   "+test=core_reset",
-   "+test=link_reset",
-   "+test=both_resets +seed=1",
-   "+test=both_resets +seed=2",
-   "+test=both_resets +seed=3",
-   "+test=conflicts",
-   "+test=packets",
-   "+test=pace"
+   "+test=workload +rounding=even",
+   "+test=flow +seed=1 +rounding=even",
+   "+test=last_frame +rounding=even",
+   "+test=empty_slice +rounding=even",
+   "+test=core_reset +rounding=even",
+   "+test=link_reset +rounding=even",
+   "+test=both_resets +seed=1 +rounding=even",
+   "+test=both_resets +seed=2 +rounding=even",
+   "+test=both_resets +seed=3 +rounding=even",
+   "+test=conflicts +rounding=even",
+   "+test=packets +rounding=even",
+   "+test=pace +rounding=even"
   ]
  },
  "spec": "doc/specification.rst",
diff --git a/designs/ssb_slice.json b/designs/ssb_slice.json
index bc7d791..b8b7ef8 100644
--- a/designs/ssb_slice.json
+++ b/designs/ssb_slice.json
@@ -54,18 +54,18 @@
   "seconds": 40,
   "instance": "dut.u_slice0",
   "plusargs": [
-   "+test=workload",
-   "+test=flow +seed=1",
-   "+test=last_frame",
-   "+test=empty_slice",
-   "+test=core_reset",
-   "+test=link_reset",
-   "+test=both_resets +seed=1",
-   "+test=both_resets +seed=2",
-   "+test=both_resets +seed=3",
-   "+test=conflicts",
-   "+test=packets",
-   "+test=pace"
+   "+test=workload +rounding=even",
+   "+test=flow +seed=1 +rounding=even",
+   "+test=last_frame +rounding=even",
+   "+test=empty_slice +rounding=even",
+   "+test=core_reset +rounding=even",
+   "+test=link_reset +rounding=even",
+   "+test=both_resets +seed=1 +rounding=even",
+   "+test=both_resets +seed=2 +rounding=even",
+   "+test=both_resets +seed=3 +rounding=even",
+   "+test=conflicts +rounding=even",
+   "+test=packets +rounding=even",
+   "+test=pace +rounding=even"
   ]
  },
  "spec": "doc/specification.rst",
diff --git a/rtl/ssb_lane.v b/rtl/ssb_lane.v
index 5ddb6a7..db0f004 100644
--- a/rtl/ssb_lane.v
+++ b/rtl/ssb_lane.v
@@ -143,11 +143,40 @@ module ssb_lane (
     wire signed [18:0] sin_low_full = sin_pixel * sin_low_bits;
     // verilator lint_on UNUSEDSIGNAL
 
+    // sticky bits of both products
+    // The low byte of a product is zero exactly when the trailing zeros of the
+    // pixel's and the table value's low bytes add up to 8 or more. A sign keeps
+    // the trailing zeros, so both products take the pixel's from fold_cos_pixel.
+    wire [8:0] pixel_below;
+    wire [8:0] cos_below;
+    wire [8:0] sin_below;
+    wire [8:0] cos_pairs;
+    wire [8:0] sin_pairs;
+
+    assign pixel_below[0] = 1'b0;
+    assign cos_below[0] = 1'b0;
+    assign sin_below[0] = 1'b0;
+
+    genvar k;
+    generate
+        for (k = 1; k <= 8; k = k + 1) begin : g_below
+            assign pixel_below[k] = pixel_below[k - 1] | fold_cos_pixel[k - 1];
+            assign cos_below[k] = cos_below[k - 1] | fold_cos[k - 1];
+            assign sin_below[k] = sin_below[k - 1] | fold_sin[k - 1];
+        end
+        for (k = 0; k <= 8; k = k + 1) begin : g_pairs
+            assign cos_pairs[k] = pixel_below[k] | cos_below[8 - k];
+            assign sin_pairs[k] = pixel_below[k] | sin_below[8 - k];
+        end
+    endgenerate
+
     reg        product_valid;
     reg [17:0] product_cos_high;
     reg [17:0] product_cos_low;
     reg [17:0] product_sin_high;
     reg [17:0] product_sin_low;
+    reg        product_cos_sticky;
+    reg        product_sin_sticky;
     reg [7:0]  product_frequency;
     reg        product_parity;
 
@@ -161,6 +190,8 @@ module ssb_lane (
         product_cos_low <= cos_low_full[17:0];
         product_sin_high <= sin_high_full[17:0];
         product_sin_low <= sin_low_full[17:0];
+        product_cos_sticky <= &cos_pairs;
+        product_sin_sticky <= &sin_pairs;
         product_frequency <= fold_frequency;
         product_parity <= fold_parity;
     end
@@ -173,11 +204,13 @@ module ssb_lane (
 
     ssb_rounder u_cos_rounder (
         .product(cos_product),
+        .sticky (product_cos_sticky),
         .rounded(cos_rounded)
     );
 
     ssb_rounder u_sin_rounder (
         .product(sin_product),
+        .sticky (product_sin_sticky),
         .rounded(sin_rounded)
     );
 
diff --git a/rtl/ssb_rounder.v b/rtl/ssb_rounder.v
index ae5413f..c46b889 100644
--- a/rtl/ssb_rounder.v
+++ b/rtl/ssb_rounder.v
@@ -1,11 +1,13 @@
-// Product rounding to 14 bits, half up: floor((product + 256) / 512)
+// Product rounding to 14 bits, half to even. The lane forms sticky, the OR of
+// product[7:0], a stage early, so those bits are never read here.
 module ssb_rounder (
     // verilator lint_off UNUSEDSIGNAL
     input  wire [22:0] product,
     // verilator lint_on UNUSEDSIGNAL
+    input  wire        sticky,
     output wire [13:0] rounded
 );
 
-    assign rounded = product[22:9] + {13'd0, product[8]};
+    assign rounded = product[22:9] + {13'd0, product[8] & (product[9] | sticky)};
 
 endmodule
diff --git a/tb/ssb_rounder_tb.sv b/tb/ssb_rounder_tb.sv
new file mode 100644
index 0000000..ce879ec
--- /dev/null
+++ b/tb/ssb_rounder_tb.sv
@@ -0,0 +1,102 @@
+// Rounder of the ECO revision against round half to even, over every product
+module ssb_rounder_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int MAX_FAILURES = 10;
+
+  logic [22:0] product = 23'd0;
+  logic sticky = 1'b0;
+  wire [13:0] rounded;
+
+  ssb_rounder dut (
+    .product(product),
+    .sticky (sticky),
+    .rounded(rounded)
+  );
+
+  int failures = 0;
+  int checks = 0;
+
+  // The definition: b = floor(P / 512) and r = P mod 512. SystemVerilog
+  // division truncates toward zero, so negative products take the floor by hand.
+  function automatic int half_even(input int value);
+    int low;
+    int rest;
+    low = value >= 0 ? value / 512 : -((511 - value) / 512);
+    rest = value - 512 * low;
+    if (rest > 256 || (rest == 256 && low % 2 != 0)) begin
+      return low + 1;
+    end
+    return low;
+  endfunction
+
+  // Fourteen bits, as the accumulators take them
+  function automatic int wrap14(input int value);
+    logic signed [13:0] bits;
+    bits = value[13:0];
+    return int'(bits);
+  endfunction
+
+  task automatic check(input int value, input logic [7:0] low_byte, input int expected, input string where);
+    product = {value[22:8], low_byte};
+    sticky = value[7:0] != 8'd0;
+    #1;
+    checks++;
+    if (int'($signed(rounded)) != wrap14(expected)) begin
+      failures++;
+      if (failures <= MAX_FAILURES) begin
+        $display("BENCH FAIL %s: P = %0d (low byte driven %0d, sticky %0b) rounds to %0d, expected %0d",
+                 where, value, low_byte, sticky, $signed(rounded), wrap14(expected));
+      end
+    end
+  endtask
+
+  // Rows of the specification's table of halves and range ends: P and the
+  // ECO revision's result, wrapped where the table says so
+  int table_product [13] = '{256, 768, 2304, -256, -768, -2304, 4129024, -4129024,
+                             4189185, -4189185, 4194048, -4194048, -4194304};
+  int table_rounded [13] = '{0, 2, 4, 0, -2, -4, 8064, -8064,
+                             8182, -8182, -8192, -8192, -8192};
+
+  initial begin
+    int halves;
+    halves = 0;
+
+    // every 23-bit product
+    for (int value = -(1 << 22); value < (1 << 22); value++) begin
+      if (value - 512 * (value >>> 9) == 256) begin
+        halves++;
+      end
+      check(value, value[7:0], half_even(value), "sweep");
+    end
+    $display("INFO %0d products, %0d of them halves", checks, halves);
+
+    // The low byte must come only through sticky: the same products with
+    // their low byte replaced
+    for (int high = 0; high < (1 << 15); high++) begin
+      for (int low = 0; low < 256; low += 85) begin
+        check((high << 8) - (1 << 22) + low, ~low[7:0], half_even((high << 8) - (1 << 22) + low), "low byte");
+        check((high << 8) - (1 << 22) + low, 8'd0, half_even((high << 8) - (1 << 22) + low), "low byte");
+      end
+    end
+
+    foreach (table_product[i]) begin
+      check(table_product[i], table_product[i][7:0], table_rounded[i], "table");
+      if (wrap14(half_even(table_product[i])) != table_rounded[i]) begin
+        failures++;
+        $display("BENCH FAIL table: P = %0d, the definition gives %0d, the table %0d",
+                 table_product[i], wrap14(half_even(table_product[i])), table_rounded[i]);
+      end
+    end
+
+    $display("INFO %0d checks", checks);
+    if (failures > 0) begin
+      $display("BENCH FAIL: %0d failure(s)", failures);
+    end else begin
+      $display("BENCH PASS");
+    end
+    $finish;
+  end
+
+endmodule
