--- a/tb/puppi_tb.sv
+++ b/tb/puppi_tb.sv
@@ -2017,6 +2017,77 @@
   endtask
 
   // ==========================================================================
+  // PT_KEEP rewrite between two bursts
+  // ==========================================================================
+
+  logic [43:0] first_config_words [MAX_CONFIG];
+
+  // The second case may differ from the first in PT_KEEP alone, so that
+  // the rewrite is the only write between the bursts
+  function automatic void compare_configurations(string first_case, int first_count);
+    if (config_count != first_count) begin
+      fail($sformatf("case %s has %0d configuration writes, case %s %0d", case_name, config_count, first_case, first_count));
+      return;
+    end
+    for (int i = 0; i < config_count; i++)
+      if (config_words[i] != first_config_words[i] &&
+          !(config_words[i][43:32] == ADDR_PT_KEEP && first_config_words[i][43:32] == ADDR_PT_KEEP))
+        fail($sformatf("case %s differs from case %s in configuration write %0d beyond PT_KEEP", case_name, first_case, i));
+  endfunction
+
+  // PT_KEEP of the first case, traffic, idle, PT_KEEP of the second case,
+  // traffic again, each burst judged against its own case
+  task automatic test_rewrite();
+    string       first_case;
+    string       second_case;
+    int          first_count;
+    int          events_before;
+    logic [31:0] first_keep;
+    logic [31:0] second_keep;
+
+    if (!$value$plusargs("second=%s", second_case)) begin
+      fail("the rewrite test needs +second=CASE");
+      finish_run();
+    end
+    first_case = case_name;
+    first_keep = register_value(ADDR_PT_KEEP);
+
+    // First burst, with a refused write while running
+    streams_start(random_range(0, 30));
+    wait_events(1, 2000);
+    write_expect(ADDR_PT_KEEP, first_keep ^ 32'h1, 1'b1, "PT_KEEP write while running");
+    read_expect(ADDR_PT_KEEP, first_keep & 32'h3FFF, 1'b0, "PT_KEEP after a refused write");
+    wait_events(expected_events, expected_events * 250 + 2000);
+    disable_engine();
+    wait_idle(3000);
+
+    // Second case, with PT_KEEP written again while idle
+    stream_on[CHG]     = 1'b0;
+    stream_on[NEU]     = 1'b0;
+    first_config_words = config_words;
+    first_count        = config_count;
+    case_name          = second_case;
+    load_case();
+    compare_configurations(first_case, first_count);
+    second_keep = register_value(ADDR_PT_KEEP);
+    write_expect(ADDR_PT_KEEP, second_keep, 1'b0, "PT_KEEP rewrite while idle");
+    read_expect(ADDR_PT_KEEP, second_keep & 32'h3FFF, 1'b0, "PT_KEEP after the rewrite");
+
+    // Second burst
+    for (int s = 0; s < 2; s++) begin
+      stream_pointer[s] = 0;
+      stream_pass[s]    = 0;
+    end
+    next_expected = 0;
+    events_before = events_checked;
+    enable_engine();
+    streams_start(random_range(0, 30));
+    wait_events(events_before + expected_events, expected_events * 250 + 2000);
+    $display("rewrite: PT_KEEP 0x%04h for %0d events of case %s, then 0x%04h for %0d events of case %s",
+             first_keep, events_before, first_case, second_keep, events_checked - events_before, second_case);
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
 
@@ -2150,6 +2221,7 @@
       "apb_reset":   test_apb_reset();
       "both_resets": test_both_resets();
       "drain":       test_drain();
+      "rewrite":     test_rewrite();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     if (rst_n && presetn)
