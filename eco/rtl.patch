diff -ruN a/rtl/apb_config.sv b/rtl/apb_config.sv
--- a/rtl/apb_config.sv
+++ b/rtl/apb_config.sv
@@ -29,6 +29,8 @@
   output logic [13:0]  cfg_pt_band0,
   output logic [13:0]  cfg_pt_band1,
   output logic [13:0]  cfg_pt_band2,
+  output logic [13:0]  cfg_pt_keep,
+  output logic         cfg_pt_keep_enabled,
   output logic [11:0]  cfg_eta_bands,
   output logic [207:0] cfg_median,
   output logic [159:0] cfg_rms_inv,
@@ -64,6 +66,7 @@
   localparam logic [9:0] INDEX_PT_BAND1  = 10'd11;
   localparam logic [9:0] INDEX_PT_BAND2  = 10'd12;
   localparam logic [9:0] INDEX_ETA_BANDS = 10'd13;
+  localparam logic [9:0] INDEX_PT_KEEP   = 10'd14;
 
   // Crossing signals
   logic        request;
@@ -127,7 +130,7 @@
     if (apb_index == INDEX_CTRL || apb_index == INDEX_STATUS || apb_index == INDEX_DROPS) begin
       select_core_register = 1'b1;
     end
-    if (apb_index >= INDEX_DR2_MIN && apb_index <= INDEX_ETA_BANDS) begin
+    if (apb_index >= INDEX_DR2_MIN && apb_index <= INDEX_PT_KEEP) begin
       select_core_register = 1'b1;
     end
     if (apb_index >= 10'd16 && apb_index <= 10'd47) begin
@@ -281,6 +284,7 @@
   logic        select_pt_band1;
   logic        select_pt_band2;
   logic        select_eta_bands;
+  logic        select_pt_keep;
   logic        select_median;
   logic        select_rms_inv;
   logic        select_map;
@@ -303,13 +307,15 @@
   assign select_pt_band1  = access_index == INDEX_PT_BAND1;
   assign select_pt_band2  = access_index == INDEX_PT_BAND2;
   assign select_eta_bands = access_index == INDEX_ETA_BANDS;
+  assign select_pt_keep   = access_index == INDEX_PT_KEEP;
   assign select_median    = access_index[9:4] == 6'd1;
   assign select_rms_inv   = access_index[9:4] == 6'd2;
   assign select_map       = access_index[9] | access_index[8];
   assign table_class      = access_index[3:0];
 
   assign idle_register = select_dr2_min | select_dr2_max | select_pt_band0 | select_pt_band1
-                       | select_pt_band2 | select_eta_bands | select_median | select_rms_inv;
+                       | select_pt_band2 | select_eta_bands | select_pt_keep | select_median
+                       | select_rms_inv;
 
   // Weight-map reads are refused as well as writes while running, because
   // the macros are single-port and read every cycle in operation
@@ -365,6 +371,21 @@
     end
   end
 
+  // Hard-neutral keep threshold
+  logic [13:0] pt_keep_rdata;
+
+  pt_keep_register u_pt_keep (
+    .clk       (clk),
+    .rst       (rst),
+    .test_se   (test_se),
+    .write     (write_allowed & select_pt_keep),
+    .read      (select_pt_keep & ~access_write),
+    .wdata     (access_wdata[13:0]),
+    .threshold (cfg_pt_keep),
+    .enabled   (cfg_pt_keep_enabled),
+    .rdata     (pt_keep_rdata)
+  );
+
   // Read data
   logic [31:0] read_value;
 
@@ -412,7 +433,7 @@
     if (access_write || (execute && refused)) begin
       response_rdata <= 32'd0;
     end else begin
-      response_rdata <= read_value;
+      response_rdata <= read_value | {18'd0, pt_keep_rdata};
     end
   end
 
diff -ruN a/rtl/completion_buffer.sv b/rtl/completion_buffer.sv
--- a/rtl/completion_buffer.sv
+++ b/rtl/completion_buffer.sv
@@ -8,6 +8,8 @@
   input  logic         reset_n_pin,
   input  logic         test_se,
   input  logic         port_open,
+  input  logic [13:0]  cfg_pt_keep,
+  input  logic         cfg_pt_keep_enabled,
 
   // Issued beat, t+2
   input  logic         issue_valid,
@@ -55,6 +57,8 @@
   } issue_fields_t;
 
   typedef struct packed {
+    logic        keep0;
+    logic        keep1;
     logic [7:0]  weight0;
     logic [12:0] alpha0;
     logic [7:0]  weight1;
@@ -188,6 +192,25 @@
     end
   end
 
+  // PT_KEEP changes only while the engine is idle, so the ECO's constraints
+  // give its paths to the product registers and the entries two cycles. No
+  // join may come in the two cycles after a change. The two history
+  // registers serve this assertion only, and synthesis removes them.
+  logic [14:0] pt_keep_seen1;
+  logic [14:0] pt_keep_seen2;
+
+  always_ff @(posedge clk) begin
+    pt_keep_seen1 <= {cfg_pt_keep_enabled, cfg_pt_keep};
+    pt_keep_seen2 <= pt_keep_seen1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_n_pin && !rst) begin
+      assert (!(join_valid && ({cfg_pt_keep_enabled, cfg_pt_keep} != pt_keep_seen1
+                               || pt_keep_seen1 != pt_keep_seen2)));
+    end
+  end
+
   // ==========================================================================
   // pT fetch and weighting
   // ==========================================================================
@@ -260,6 +283,10 @@
   logic [21:0] product_sum1;
   logic [13:0] weighted_pt0;
   logic [13:0] weighted_pt1;
+  logic [43:0] weighed0;
+  logic [43:0] weighed1;
+  logic        join_keep0;
+  logic        join_keep1;
   logic        product_clk;
 
   always_ff @(posedge clk) begin
@@ -277,9 +304,29 @@
     .gated_clk (product_clk)
   );
 
+  // A kept neutral's product is its pT shifted into the weighted field.
+  // The carry row is cleared, so the low sum bits can't carry into the
+  // field and are left as they are. Bit 21 of the sum row is zero for any
+  // pT x w, so the pT's top bit goes to the carry row's bit 21 instead.
+  assign weighed0   = weigh(fetch_pt0, join_weight0);
+  assign weighed1   = weigh(fetch_pt1, join_weight1);
+  keep_compare u_join_keep0 (
+    .pt        (fetch_pt0),
+    .threshold (cfg_pt_keep),
+    .enabled   (cfg_pt_keep_enabled),
+    .keep      (join_keep0)
+  );
+
+  keep_compare u_join_keep1 (
+    .pt        (fetch_pt1),
+    .threshold (cfg_pt_keep),
+    .enabled   (cfg_pt_keep_enabled),
+    .keep      (join_keep1)
+  );
+
   always_ff @(posedge product_clk) begin
-    product0 <= weigh(fetch_pt0, join_weight0);
-    product1 <= weigh(fetch_pt1, join_weight1);
+    product0 <= join_keep0 ? {fetch_pt0[13], 22'd0, fetch_pt0[12:0], weighed0[7:0]} : weighed0;
+    product1 <= join_keep1 ? {fetch_pt1[13], 22'd0, fetch_pt1[12:0], weighed1[7:0]} : weighed1;
   end
 
   assign product_sum0 = product0[21:0] + product0[43:22];
@@ -348,6 +395,8 @@
     );
 
     always_ff @(posedge joined_clk) begin
+      joined.keep0   <= join_keep0;
+      joined.keep1   <= join_keep1;
       joined.weight0 <= join_weight0;
       joined.alpha0  <= join_alpha0;
       joined.weight1 <= join_weight1;
@@ -485,14 +534,25 @@
   logic        bypass;
   logic [13:0] leave_pt0;
   logic [13:0] leave_pt1;
+  logic        leave_keep0;
+  logic        leave_keep1;
+  logic [7:0]  leave_weight0;
+  logic [7:0]  leave_weight1;
 
   assign bypass    = product_valid & (complete_count == 5'd1);
   assign leave_pt0 = bypass ? weighted_pt0 : out_pt0;
   assign leave_pt1 = bypass ? weighted_pt1 : out_pt1;
 
+  // The keep decision travels in the entry beside the weight, written in
+  // the join cycle, so a bypassed beat finds it there too
+  assign leave_keep0   = out_join.keep0;
+  assign leave_keep1   = out_join.keep1;
+  assign leave_weight0 = out_join.weight0 | {8{leave_keep0}};
+  assign leave_weight1 = out_join.weight1 | {8{leave_keep1}};
+
   always_ff @(posedge out_data_clk) begin
-    jet_data[63:0]   <= {out_event, out_join.alpha0, out_join.weight0, out_fields.pid0, 1'b0, out_fields.phi0, out_fields.eta0, leave_pt0};
-    jet_data[127:64] <= {out_event, out_join.alpha1, out_join.weight1, out_fields.pid1, 1'b0, out_fields.phi1, out_fields.eta1, leave_pt1};
+    jet_data[63:0]   <= {out_event, out_join.alpha0, leave_weight0, out_fields.pid0, leave_keep0, out_fields.phi0, out_fields.eta0, leave_pt0};
+    jet_data[127:64] <= {out_event, out_join.alpha1, leave_weight1, out_fields.pid1, leave_keep1, out_fields.phi1, out_fields.eta1, leave_pt1};
   end
 
   clock_gate u_out_flag_gate (
diff -ruN a/rtl/keep_compare.sv b/rtl/keep_compare.sv
--- a/rtl/keep_compare.sv
+++ b/rtl/keep_compare.sv
@@ -0,0 +1,49 @@
+// ============================================================================
+// keep_compare.sv  Hard-neutral keep rule on one pT
+// ============================================================================
+
+module keep_compare (
+  input  logic [13:0] pt,
+  input  logic [13:0] threshold,
+  input  logic        enabled,
+  output logic        keep
+);
+
+  // The compare sits in the join cycle after the pT fetch, so it is built
+  // as a tree of bit pairs (four levels) instead of a borrow chain
+  logic [15:0] greater0;
+  logic [15:0] equal0;
+  logic [7:0]  greater1;
+  logic [7:0]  equal1;
+  logic [3:0]  greater2;
+  logic [3:0]  equal2;
+  logic [1:0]  greater3;
+  logic [1:0]  equal3;
+  logic        greater4;
+  logic        equal4;
+
+  // Bit flags
+  assign greater0 = {2'b00, pt & ~threshold};
+  assign equal0   = {2'b11, ~(pt ^ threshold)};
+
+  // Pair merges, upper half first
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      greater1[i] = greater0[2 * i + 1] | (equal0[2 * i + 1] & greater0[2 * i]);
+      equal1[i]   = equal0[2 * i + 1] & equal0[2 * i];
+    end
+    for (int i = 0; i < 4; i++) begin
+      greater2[i] = greater1[2 * i + 1] | (equal1[2 * i + 1] & greater1[2 * i]);
+      equal2[i]   = equal1[2 * i + 1] & equal1[2 * i];
+    end
+    for (int i = 0; i < 2; i++) begin
+      greater3[i] = greater2[2 * i + 1] | (equal2[2 * i + 1] & greater2[2 * i]);
+      equal3[i]   = equal2[2 * i + 1] & equal2[2 * i];
+    end
+    greater4 = greater3[1] | (equal3[1] & greater3[0]);
+    equal4   = equal3[1] & equal3[0];
+  end
+
+  assign keep = enabled & (greater4 | equal4);
+
+endmodule
diff -ruN a/rtl/pt_keep_register.sv b/rtl/pt_keep_register.sv
--- a/rtl/pt_keep_register.sv
+++ b/rtl/pt_keep_register.sv
@@ -0,0 +1,37 @@
+// ============================================================================
+// pt_keep_register.sv  PT_KEEP threshold register and read-back
+// ============================================================================
+
+module pt_keep_register (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        test_se,
+  input  logic        write,
+  input  logic        read,
+  input  logic [13:0] wdata,
+  output logic [13:0] threshold,
+  output logic        enabled,
+  output logic [13:0] rdata
+);
+
+  logic threshold_clk;
+
+  clock_gate u_gate (
+    .clk       (clk),
+    .enable    (rst | write),
+    .test_se   (test_se),
+    .gated_clk (threshold_clk)
+  );
+
+  always_ff @(posedge threshold_clk) begin
+    if (rst) begin
+      threshold <= 14'd0;
+    end else begin
+      threshold <= wdata;
+    end
+  end
+
+  assign enabled = threshold != 14'd0;
+  assign rdata   = read ? threshold : 14'd0;
+
+endmodule
diff -ruN a/rtl/puppi_top.sv b/rtl/puppi_top.sv
--- a/rtl/puppi_top.sv
+++ b/rtl/puppi_top.sv
@@ -109,6 +109,8 @@
   logic [13:0]  cfg_pt_band0;
   logic [13:0]  cfg_pt_band1;
   logic [13:0]  cfg_pt_band2;
+  logic [13:0]  cfg_pt_keep;
+  logic         cfg_pt_keep_enabled;
   logic [11:0]  cfg_eta_bands;
   logic [207:0] cfg_median;
   logic [159:0] cfg_rms_inv;
@@ -150,6 +152,8 @@
     .cfg_pt_band0  (cfg_pt_band0),
     .cfg_pt_band1  (cfg_pt_band1),
     .cfg_pt_band2  (cfg_pt_band2),
+    .cfg_pt_keep   (cfg_pt_keep),
+    .cfg_pt_keep_enabled (cfg_pt_keep_enabled),
     .cfg_eta_bands (cfg_eta_bands),
     .cfg_median    (cfg_median),
     .cfg_rms_inv   (cfg_rms_inv),
@@ -823,6 +827,8 @@
     .reset_n_pin   (rst_n),
     .test_se       (test_se),
     .port_open     (port_open),
+    .cfg_pt_keep   (cfg_pt_keep),
+    .cfg_pt_keep_enabled (cfg_pt_keep_enabled),
     .issue_valid   (issue_valid),
     .issue_first   (issue_first),
     .issue_event   (issue_event),
