diff --git a/design.json b/design.json
index dcebd29..459f69e 100644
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
index 8fcc0f8..e4deb75 100644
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
diff --git a/tb/ssb_lane_tb.sv b/tb/ssb_lane_tb.sv
new file mode 100644
index 0000000..a69b9e8
--- /dev/null
+++ b/tb/ssb_lane_tb.sv
@@ -0,0 +1,206 @@
+// Lane of the ECO revision: sticky bits and half-even products
+module ssb_lane_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int MAX_FAILURES = 10;
+  localparam int LATENCY = 4;
+
+  logic core_clk = 1'b0;
+  logic reset = 1'b1;
+  logic entry_valid = 1'b0;
+  logic [15:0] entry = 16'd0;
+  logic [11:0] pixel = 12'd0;
+  logic [15:0] phase_x = 16'd0;
+  wire push;
+  wire [36:0] push_data;
+  wire [1:0] frame_busy;
+
+  ssb_lane dut (
+    .core_clk   (core_clk),
+    .reset      (reset),
+    .slice_id   (3'd0),
+    .entry_valid(entry_valid),
+    .entry      (entry),
+    .pixel      (pixel),
+    .parity     (1'b0),
+    .phase_x    (phase_x),
+    .phase_y    (16'd0),
+    .push       (push),
+    .push_data  (push_data),
+    .frame_busy (frame_busy)
+  );
+
+  always #0.5 core_clk = ~core_clk;
+
+  int failures = 0;
+
+  task automatic fail(input string message);
+    failures++;
+    if (failures <= MAX_FAILURES) begin
+      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
+    end
+  endtask
+
+  // Round half to even from the definition, b = floor(P / 512) and
+  // r = P mod 512, then the 14 bits that the lane keeps
+  function automatic int half_even(input int value);
+    int low;
+    int rest;
+    logic signed [13:0] bits;
+    low = value >= 0 ? value / 512 : -((511 - value) / 512);
+    rest = value - 512 * low;
+    if (rest > 256 || (rest == 256 && low % 2 != 0)) begin
+      low++;
+    end
+    bits = low[13:0];
+    return int'(bits);
+  endfunction
+
+  // Quarter-wave table as the interface specification defines it, rounded
+  // half away from zero
+  int table_value [256];
+
+  initial begin
+    real pi;
+    pi = 3.14159265358979323846;
+    foreach (table_value[i]) begin
+      table_value[i] = int'($floor(1023.0 * $sin(pi / 2.0 * (real'(i) + 0.5) / 256.0) + 0.5));
+    end
+  end
+
+  // Byte pairs
+  // The fold registers are forced, so every pair of low bytes of pixel and
+  // table value reaches the product stage, with the upper bits and the signs
+  // varied. The sticky registers must equal the OR of the low product byte,
+  // both as the lane's own full product gives it and as computed here.
+  logic [12:0] cos_pixel;
+  logic [12:0] sin_pixel;
+  logic [9:0] cos_table;
+  logic [9:0] sin_table;
+
+  task automatic byte_pairs();
+    int cos_product;
+    int sin_product;
+    int rounded_cos;
+    int rounded_sin;
+    for (int pixel_byte = 0; pixel_byte < 256; pixel_byte++) begin
+      for (int table_byte = 0; table_byte < 256; table_byte++) begin
+        @(negedge core_clk);
+        cos_pixel = {5'(pixel_byte * 7 + table_byte), 8'(pixel_byte)};
+        sin_pixel = (table_byte % 3 == 0) ? -cos_pixel : cos_pixel;
+        cos_table = {2'(table_byte + pixel_byte / 3), 8'(table_byte)};
+        sin_table = {2'(table_byte / 5), 8'(table_byte + 1)};
+        @(posedge core_clk);
+        #0.1;
+        cos_product = int'($signed(cos_pixel)) * int'(cos_table);
+        sin_product = int'($signed(sin_pixel)) * int'(sin_table);
+        if (dut.product_cos_sticky !== (dut.cos_product[7:0] != 8'd0)
+            || dut.product_cos_sticky !== ((pixel_byte * table_byte) % 256 != 0)) begin
+          fail($sformatf("cosine sticky %b for pixel byte %0d and table byte %0d, product %0d",
+                         dut.product_cos_sticky, pixel_byte, table_byte, cos_product));
+        end
+        if (dut.product_sin_sticky !== (dut.sin_product[7:0] != 8'd0)
+            || dut.product_sin_sticky !== ((sin_product & 255) != 0)) begin
+          fail($sformatf("sine sticky %b for pixel %0d and table value %0d, product %0d",
+                         dut.product_sin_sticky, $signed(sin_pixel), sin_table, sin_product));
+        end
+        rounded_cos = int'($signed(push_data[13:0]));
+        rounded_sin = int'($signed(push_data[27:14]));
+        if (rounded_cos != half_even(cos_product) || rounded_sin != half_even(sin_product)) begin
+          fail($sformatf("products %0d and %0d round to %0d and %0d, expected %0d and %0d",
+                         cos_product, sin_product, rounded_cos, rounded_sin,
+                         half_even(cos_product), half_even(sin_product)));
+        end
+      end
+    end
+    @(negedge core_clk);
+    release dut.fold_cos_pixel;
+    release dut.fold_sin_pixel;
+    release dut.fold_cos;
+    release dut.fold_sin;
+  endtask
+
+  // Every pixel at every phase
+  // Frequency 1 (qx = 1, qy = 0) with weight 0 makes the phase phase_x, so
+  // phase_x = phase << 6 walks all 1,024 table phases. The expected pair of
+  // each entry waits in a queue until the lane pushes it.
+  int expected_cos [$];
+  int expected_sin [$];
+  int pushes = 0;
+  int halves = 0;
+
+  always @(posedge core_clk) begin
+    if (push && expected_cos.size() > 0) begin
+      pushes++;
+      if (int'($signed(push_data[13:0])) != expected_cos[0]
+          || int'($signed(push_data[27:14])) != expected_sin[0]) begin
+        fail($sformatf("push %0d: got %0d and %0d, expected %0d and %0d", pushes,
+                       $signed(push_data[13:0]), $signed(push_data[27:14]), expected_cos[0], expected_sin[0]));
+      end
+      void'(expected_cos.pop_front());
+      void'(expected_sin.pop_front());
+    end
+  end
+
+  task automatic every_product();
+    int index;
+    int direct;
+    int mirror;
+    int cosine;
+    int sine;
+    for (int value = 0; value < 4096; value++) begin
+      for (int phase = 0; phase < 1024; phase++) begin
+        @(negedge core_clk);
+        entry_valid = 1'b1;
+        entry = {8'd1, 8'd0};
+        pixel = value[11:0];
+        phase_x = 16'(phase << 6);
+        index = phase % 256;
+        direct = table_value[index];
+        mirror = table_value[255 - index];
+        case (phase / 256)
+          0: begin cosine = mirror; sine = direct; end
+          1: begin cosine = -direct; sine = mirror; end
+          2: begin cosine = -mirror; sine = -direct; end
+          default: begin cosine = direct; sine = -mirror; end
+        endcase
+        if ((value * cosine) % 512 == 256 || (value * cosine) % 512 == -256) begin
+          halves++;
+        end
+        expected_cos.push_back(half_even(value * cosine));
+        expected_sin.push_back(half_even(value * sine));
+      end
+    end
+    @(negedge core_clk);
+    entry_valid = 1'b0;
+    repeat (LATENCY + 1) @(negedge core_clk);
+  endtask
+
+  initial begin
+    repeat (3) @(negedge core_clk);
+    reset = 1'b0;
+
+    force dut.fold_cos_pixel = cos_pixel;
+    force dut.fold_sin_pixel = sin_pixel;
+    force dut.fold_cos = cos_table;
+    force dut.fold_sin = sin_table;
+    byte_pairs();
+    $display("INFO 65536 byte pairs through the product stage");
+
+    repeat (LATENCY + 1) @(negedge core_clk);
+    every_product();
+    if (pushes != 4096 * 1024 || expected_cos.size() != 0) begin
+      fail($sformatf("%0d pushes for %0d entries", pushes, 4096 * 1024));
+    end
+    $display("INFO %0d entries of every pixel and phase, %0d cosine products on a half", pushes, halves);
+
+    if (failures > 0) begin
+      $display("BENCH FAIL: %0d failure(s)", failures);
+    end else begin
+      $display("BENCH PASS");
+    end
+    $finish;
+  end
+
+endmodule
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
