diff -ruN a/rtl/eland_bank.sv b/rtl/eland_bank.sv
--- a/rtl/eland_bank.sv
+++ b/rtl/eland_bank.sv
@@ -12,6 +12,7 @@
   input  queue_entry_t [LANE_COUNT-1:0][1:0] queue_data,
   output logic [LANE_COUNT-1:0]              credit_return,
   input  logic [3:0]                         threshold,
+  input  logic [2:0]                         count_correction,
   input  logic [7:0]                         dead_mask,
   input  logic                               start,
   input  logic                               start_page,
@@ -317,7 +318,7 @@
     assign read_road[page] = (read_update && (read_page == page)) || (read_close && (read_close_page == page));
 
     assign road_entry[page].token = close_here;
-    assign road_entry[page].count = new_count;
+    assign road_entry[page].count = new_count - 4'(count_correction);
     assign road_entry[page].slots = new_word.slots;
     assign road_entry[page].flags = new_word.flags;
     assign road_entry[page].local_pattern = write_local;
diff -ruN a/rtl/eland_prf.sv b/rtl/eland_prf.sv
--- a/rtl/eland_prf.sv
+++ b/rtl/eland_prf.sv
@@ -70,7 +70,8 @@
 
   // CONTROL SIGNALS
   logic        enable;
-  logic [3:0]  threshold;
+  logic [3:0]  count_threshold;
+  logic [2:0]  count_correction;
   logic [7:0]  dead_mask;
   logic        discard;
   logic        start;
@@ -174,7 +175,8 @@
       .queue_write   (bank_queue_write[bank]),
       .queue_data    (bank_queue_data[bank]),
       .credit_return (bank_credit_return[bank]),
-      .threshold     (threshold),
+      .threshold     (count_threshold),
+      .count_correction (count_correction),
       .dead_mask     (dead_mask),
       .start         (start),
       .start_page    (start_tag[0]),
@@ -274,7 +276,8 @@
     .response_read_data (response_read_data),
     .response_error     (response_error),
     .enable             (enable),
-    .threshold          (threshold),
+    .count_threshold    (count_threshold),
+    .count_correction   (count_correction),
     .dead_mask          (dead_mask),
     .drained            (drained),
     .started            (started),
diff -ruN a/rtl/eland_registers.sv b/rtl/eland_registers.sv
--- a/rtl/eland_registers.sv
+++ b/rtl/eland_registers.sv
@@ -13,7 +13,8 @@
   output logic [31:0]                      response_read_data,
   output logic                             response_error,
   output logic                             enable,
-  output logic [3:0]                       threshold,
+  output logic [3:0]                       count_threshold,
+  output logic [2:0]                       count_correction,
   output logic [7:0]                       dead_mask,
   input  logic                             drained,
   input  logic                             started,
@@ -209,6 +210,8 @@
   logic control_clk;
   logic threshold_clk;
   logic dead_mask_clk;
+  logic [3:0] threshold;
+  logic dead_cap;
 
   eland_clock_gate u_control_gate (
     .clk         (clk),
@@ -225,6 +228,14 @@
     end
   end
 
+  always_ff @(posedge control_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dead_cap <= 1'b0;
+    end else if (drained) begin
+      dead_cap <= request_write_data[1];
+    end
+  end
+
   eland_clock_gate u_threshold_gate (
     .clk         (clk),
     .enable      ((accepted_write & select_threshold) | ~rst_n),
@@ -255,6 +266,25 @@
     end
   end
 
+  // DEAD-LAYER COUNT
+  // With dead_cap set a pattern counts popcount(flags & ~dead_mask) + (dead_mask != 0), which is the
+  // base count popcount(flags | dead_mask) less the dead layers beyond the first. The banks keep the
+  // base count in their update loop and compare it with the threshold raised by that correction, and
+  // the correction is taken off the count that a road carries.
+  logic [3:0] dead_layers;
+  logic [4:0] raised_threshold;
+
+  always_comb begin
+    dead_layers = 4'd0;
+    for (int layer = 0; layer < LAYER_COUNT; layer++) begin
+      dead_layers = dead_layers + 4'(dead_mask[layer]);
+    end
+  end
+
+  assign count_correction = (dead_cap && dead_layers != 4'd0) ? 3'(dead_layers - 4'd1) : 3'd0;
+  assign raised_threshold = 5'(threshold) + 5'(count_correction);
+  assign count_threshold = raised_threshold[4] ? 4'hF : raised_threshold[3:0];
+
   // READ MULTIPLEXER
   always_comb begin
     read_value = 32'd0;
@@ -262,7 +292,7 @@
       read_value = ID_VALUE;
     end
     if (select_control) begin
-      read_value = {31'd0, enable};
+      read_value = {30'd0, dead_cap, enable};
     end
     if (select_status) begin
       read_value = {16'd0, event_tag, lane_stopped, 1'b0, stopping && !drained, started, drained};
