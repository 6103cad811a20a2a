--- a/tb/puppi_tb.sv
+++ b/tb/puppi_tb.sv
@@ -53,6 +53,7 @@
   localparam logic [11:0] ADDR_PT_BAND1  = 12'h02C;
   localparam logic [11:0] ADDR_PT_BAND2  = 12'h030;
   localparam logic [11:0] ADDR_ETA_BANDS = 12'h034;
+  localparam logic [11:0] ADDR_PT_KEEP   = 12'h038;
   localparam logic [11:0] ADDR_MEDIAN    = 12'h040;
   localparam logic [11:0] ADDR_RMS_INV   = 12'h080;
   localparam logic [11:0] ADDR_WMAP0     = 12'h400;
@@ -1320,6 +1321,7 @@
     read_expect(ADDR_PT_BAND1,  32'd20, 1'b0, "PT_BAND1 after reset");
     read_expect(ADDR_PT_BAND2,  32'd40, 1'b0, "PT_BAND2 after reset");
     read_expect(ADDR_ETA_BANDS, 32'd0, 1'b0, "ETA_BANDS after reset");
+    read_expect(ADDR_PT_KEEP,   32'd0, 1'b0, "PT_KEEP after reset");
     if (tables)
       for (int k = 0; k < 16; k++) begin
         read_expect(ADDR_MEDIAN + 12'(4 * k), 32'd0, 1'b0, "MEDIAN after reset");
@@ -1439,12 +1441,12 @@
     logic [11:0] address;
     logic [31:0] value;
     logic [31:0] mask;
-    logic [11:0] addresses [8];
-    logic [31:0] masks     [8];
+    logic [11:0] addresses [9];
+    logic [31:0] masks     [9];
     addresses = '{ADDR_DR2_MIN, ADDR_DR2_MAX, ADDR_PT_BAND0, ADDR_PT_BAND1, ADDR_PT_BAND2, ADDR_ETA_BANDS,
-                   ADDR_MEDIAN + 12'd12, ADDR_RMS_INV + 12'd36};
-    masks     = '{32'h1FFFF, 32'h1FFFF, 32'h3FFF, 32'h3FFF, 32'h3FFF, 32'hFFF, 32'h1FFF, 32'h3FF};
-    for (int i = 0; i < 8; i++) begin
+                   ADDR_PT_KEEP, ADDR_MEDIAN + 12'd12, ADDR_RMS_INV + 12'd36};
+    masks     = '{32'h1FFFF, 32'h1FFFF, 32'h3FFF, 32'h3FFF, 32'h3FFF, 32'hFFF, 32'h3FFF, 32'h1FFF, 32'h3FF};
+    for (int i = 0; i < 9; i++) begin
       address = addresses[i];
       mask    = masks[i];
       value   = register_value(address);
@@ -1475,7 +1477,7 @@
   task automatic test_apb();
     logic [31:0] status;
     logic [11:0] unmapped [10];
-    unmapped = '{12'h008, 12'h00C, 12'h01C, 12'h038, 12'h03C, 12'h0C0, 12'h100, 12'h3FC, 12'hC00, 12'hFFC};
+    unmapped = '{12'h008, 12'h00C, 12'h01C, 12'h238, 12'h03C, 12'h0C0, 12'h100, 12'h3FC, 12'hC00, 12'hFFC};
 
     // Idle: unmapped addresses, read-only registers, field widths
     foreach (unmapped[i])
@@ -1508,12 +1510,26 @@
     write_expect(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0, "CTRL write with ENABLE clear");
     read_expect(ADDR_CTRL, 32'h0, 1'b0, "CTRL keeps bit 0 only");
 
-    // Enabled with no input: the engine aligns
+    // Hard-neutral threshold
+    write_expect(ADDR_PT_KEEP, 32'hFFFF_FFFF, 1'b0, "idle write of all ones");
+    read_expect(ADDR_PT_KEEP, 32'h3FFF, 1'b0, "PT_KEEP keeps bits 13:0");
+    write_expect(ADDR_PT_KEEP, 32'hC3A5_2B5D, 1'b0, "idle write");
+    read_expect(ADDR_PT_KEEP, 32'h2B5D, 1'b0, "PT_KEEP read back");
+
+    // The core reset is made at speed, since rst_min_ns would fall short of
+    // 16 periods of the slower configuration clock. It clears PT_KEEP, and
+    // the restart writes the case's registers again.
     core_clock_at_speed();
-    enable_engine();
+    core_reset_pulse();
+    restart_after_core_reset();
+    read_expect(ADDR_PT_KEEP, register_value(ADDR_PT_KEEP) & 32'h3FFF, 1'b0, "PT_KEEP of the case");
+
+    // Enabled with no input: the engine aligns
     read_status(status);
     if (!status[STATUS_ALIGNING] || status[STATUS_IDLE])
       fail($sformatf("STATUS reads 0x%08h when enabled without input; ALIGNING expected", status));
+    write_expect(ADDR_PT_KEEP, register_value(ADDR_PT_KEEP) ^ 32'h1, 1'b1, "PT_KEEP write while aligning");
+    read_expect(ADDR_PT_KEEP, register_value(ADDR_PT_KEEP) & 32'h3FFF, 1'b0, "PT_KEEP after a rejected write");
     streams_start(random_range(0, 30));
     wait_events(1, 2000);
 
@@ -1686,6 +1702,12 @@
       write_expect(address, original, 1'b0, "restore");
       write_expect(address + 12'd4, register_value(address + 12'd4), 1'b0, "restore");
     end
+
+    // PT_KEEP lies in the core domain, so an APB reset alone leaves it
+    write_expect(ADDR_PT_KEEP, 32'h0000_1C47, 1'b0, "idle write");
+    apb_reset_in_transfer(2, ADDR_CTRL, 32'h0, ADDR_PT_KEEP, 32'h0000_1C47);
+    write_expect(ADDR_PT_KEEP, register_value(ADDR_PT_KEEP), 1'b0, "restore");
+    read_expect(ADDR_PT_KEEP, register_value(ADDR_PT_KEEP) & 32'h3FFF, 1'b0, "restore");
   endtask
 
   task automatic check_phantom(input logic [11:0] address, input logic [31:0] original, input logic [31:0] abandoned);
