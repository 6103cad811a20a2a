diff -ru a/rtl/apb_config.sv b/rtl/apb_config.sv
--- a/rtl/apb_config.sv
+++ b/rtl/apb_config.sv
@@ -29,6 +29,7 @@
   output logic [13:0]  cfg_pt_band0,
   output logic [13:0]  cfg_pt_band1,
   output logic [13:0]  cfg_pt_band2,
+  output logic [13:0]  cfg_pt_keep,
   output logic [11:0]  cfg_eta_bands,
   output logic [207:0] cfg_median,
   output logic [159:0] cfg_rms_inv,
@@ -64,6 +65,7 @@
   localparam logic [9:0] INDEX_PT_BAND1  = 10'd11;
   localparam logic [9:0] INDEX_PT_BAND2  = 10'd12;
   localparam logic [9:0] INDEX_ETA_BANDS = 10'd13;
+  localparam logic [9:0] INDEX_PT_KEEP   = 10'd14;
 
   // Crossing signals
   logic        request;
@@ -127,7 +129,7 @@
     if (apb_index == INDEX_CTRL || apb_index == INDEX_STATUS || apb_index == INDEX_DROPS) begin
       select_core_register = 1'b1;
     end
-    if (apb_index >= INDEX_DR2_MIN && apb_index <= INDEX_ETA_BANDS) begin
+    if (apb_index >= INDEX_DR2_MIN && apb_index <= INDEX_PT_KEEP) begin
       select_core_register = 1'b1;
     end
     if (apb_index >= 10'd16 && apb_index <= 10'd47) begin
@@ -281,6 +283,7 @@
   logic        select_pt_band1;
   logic        select_pt_band2;
   logic        select_eta_bands;
+  logic        select_pt_keep;
   logic        select_median;
   logic        select_rms_inv;
   logic        select_map;
@@ -303,13 +306,15 @@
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
@@ -379,6 +384,7 @@
       INDEX_PT_BAND1:  read_value = {18'd0, cfg_pt_band1};
       INDEX_PT_BAND2:  read_value = {18'd0, cfg_pt_band2};
       INDEX_ETA_BANDS: read_value = {20'd0, cfg_eta_bands};
+      INDEX_PT_KEEP:   read_value = {18'd0, cfg_pt_keep};
       default: begin
         read_value = 32'd0;
         if (select_median) begin
@@ -445,6 +451,7 @@
   logic pt_band1_clk;
   logic pt_band2_clk;
   logic eta_bands_clk;
+  logic pt_keep_clk;
 
   clock_gate u_dr2_min_gate (
     .clk       (clk),
@@ -488,6 +495,13 @@
     .gated_clk (eta_bands_clk)
   );
 
+  clock_gate u_pt_keep_gate (
+    .clk       (clk),
+    .enable    (rst | (write_allowed & select_pt_keep)),
+    .test_se   (test_se),
+    .gated_clk (pt_keep_clk)
+  );
+
   always_ff @(posedge dr2_min_clk) begin
     if (rst) begin
       cfg_dr2_min <= 17'd5;
@@ -536,6 +550,14 @@
     end
   end
 
+  always_ff @(posedge pt_keep_clk) begin
+    if (rst) begin
+      cfg_pt_keep <= 14'd0;
+    end else begin
+      cfg_pt_keep <= access_wdata[13:0];
+    end
+  end
+
   // Median and RMS tables
   for (genvar k = 0; k < 16; k++) begin : class_entry
     logic        median_clk;
diff -ru a/rtl/completion_buffer.sv b/rtl/completion_buffer.sv
--- a/rtl/completion_buffer.sv
+++ b/rtl/completion_buffer.sv
@@ -8,6 +8,7 @@
   input  logic         reset_n_pin,
   input  logic         test_se,
   input  logic         port_open,
+  input  logic [13:0]  cfg_pt_keep,
 
   // Issued beat, t+2
   input  logic         issue_valid,
@@ -220,6 +221,12 @@
     return compress(level3[21:0], level3[43:22], level2b[43:22]);
   endfunction
 
+  // Hard-neutral keep: a neutral at or above a non-zero PT_KEEP leaves
+  // with its own pT and weight 255
+  function automatic logic keep_rule(input logic [13:0] pt, input logic [13:0] threshold);
+    return (threshold != 14'd0) && (pt >= threshold);
+  endfunction
+
   logic [13:0]        entry_pt0 [ENTRIES];
   logic [13:0]        entry_pt1 [ENTRIES];
   logic [ENTRIES-1:0] fetch_ring;
@@ -260,6 +267,12 @@
   logic [21:0] product_sum1;
   logic [13:0] weighted_pt0;
   logic [13:0] weighted_pt1;
+  logic [43:0] weighed0;
+  logic [43:0] weighed1;
+  logic        join_keep0;
+  logic        join_keep1;
+  logic        product_keep0;
+  logic        product_keep1;
   logic        product_clk;
 
   always_ff @(posedge clk) begin
@@ -277,9 +290,19 @@
     .gated_clk (product_clk)
   );
 
+  // A kept neutral's product is its pT shifted into the weighted field.
+  // The carry row is cleared, so the low sum bits can't carry into the
+  // field and are left as they are.
+  assign weighed0   = weigh(fetch_pt0, join_weight0);
+  assign weighed1   = weigh(fetch_pt1, join_weight1);
+  assign join_keep0 = keep_rule(fetch_pt0, cfg_pt_keep);
+  assign join_keep1 = keep_rule(fetch_pt1, cfg_pt_keep);
+
   always_ff @(posedge product_clk) begin
-    product0 <= weigh(fetch_pt0, join_weight0);
-    product1 <= weigh(fetch_pt1, join_weight1);
+    product0      <= join_keep0 ? {22'd0, fetch_pt0, weighed0[7:0]} : weighed0;
+    product1      <= join_keep1 ? {22'd0, fetch_pt1, weighed1[7:0]} : weighed1;
+    product_keep0 <= join_keep0;
+    product_keep1 <= join_keep1;
   end
 
   assign product_sum0 = product0[21:0] + product0[43:22];
@@ -485,14 +508,27 @@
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
 
+  // A kept neutral's entry holds its pT, which is at least PT_KEEP, while
+  // any other weighted pT lies below its own pT and so below PT_KEEP. The
+  // rule is therefore applied again to the entry's pT, ahead of the bypass
+  // select, since the bypassed sum arrives too late for a compare.
+  assign leave_keep0   = bypass ? product_keep0 : keep_rule(out_pt0, cfg_pt_keep);
+  assign leave_keep1   = bypass ? product_keep1 : keep_rule(out_pt1, cfg_pt_keep);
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
diff -ru a/rtl/puppi_top.sv b/rtl/puppi_top.sv
--- a/rtl/puppi_top.sv
+++ b/rtl/puppi_top.sv
@@ -109,6 +109,7 @@
   logic [13:0]  cfg_pt_band0;
   logic [13:0]  cfg_pt_band1;
   logic [13:0]  cfg_pt_band2;
+  logic [13:0]  cfg_pt_keep;
   logic [11:0]  cfg_eta_bands;
   logic [207:0] cfg_median;
   logic [159:0] cfg_rms_inv;
@@ -150,6 +151,7 @@
     .cfg_pt_band0  (cfg_pt_band0),
     .cfg_pt_band1  (cfg_pt_band1),
     .cfg_pt_band2  (cfg_pt_band2),
+    .cfg_pt_keep   (cfg_pt_keep),
     .cfg_eta_bands (cfg_eta_bands),
     .cfg_median    (cfg_median),
     .cfg_rms_inv   (cfg_rms_inv),
@@ -823,6 +825,7 @@
     .reset_n_pin   (rst_n),
     .test_se       (test_se),
     .port_open     (port_open),
+    .cfg_pt_keep   (cfg_pt_keep),
     .issue_valid   (issue_valid),
     .issue_first   (issue_first),
     .issue_event   (issue_event),
