diff -ru a/nautical_cc_tb.sv b/nautical_cc_tb.sv
--- a/nautical_cc_tb.sv
+++ b/nautical_cc_tb.sv
@@ -16,6 +16,8 @@
   localparam logic [5:0] ADDR_STATUS = 6'd4;
   localparam logic [5:0] ADDR_WEIGHTS = 6'd5;
 
+  localparam logic [7:0] REVISION = 8'h02;
+
   localparam logic [15:0] RESET_WEIGHTS = 16'h1111;
 
   // cfg_clk edges at which cfg_ack must still be high after cfg_req changes:
@@ -1251,11 +1253,11 @@
     settings_t now;
     now = epoch_settings[epoch_settings.size() - 1];
     case (addr)
-      ADDR_ID: return {16'h0000, 8'h01, 8'(lanes)};
+      ADDR_ID: return {16'h0000, REVISION, 8'(lanes)};
       ADDR_CONTROL: return now.control;
       ADDR_CLUSTER: return now.cluster;
       ADDR_PARTITION: return now.partition;
-      ADDR_STATUS: return {8'(drop_count), 12'(lines_count), 12'(good_count)};
+      ADDR_STATUS: return {(drop_count > 255) ? 8'hff : 8'(drop_count), 12'(lines_count), 12'(good_count)};
       ADDR_WEIGHTS: return weights_mode ? {16'd0, weight_epochs[weight_epochs.size() - 1]} : 32'd0;
       default: return 32'd0;
     endcase
@@ -1820,6 +1822,127 @@
     check_status("drained");
   endtask
 
+  // Dropped-tile count
+  function automatic void queue_dropped(int count);
+    int lengths [7] = '{1, 1, 2, 5, 15, 17, 20};
+    for (int k = 0; k < count; k++)
+      queue_beats(urange(0, tiles - 1), lengths[k % 7], 0, 0, 0);
+  endfunction
+
+  task automatic check_dropped(input int expected, input string what, input bit align = 1);
+    logic [31:0] data;
+    logic [31:0] model;
+    cfg_read(ADDR_STATUS, data, align);
+    model = expected_register(ADDR_STATUS);
+    if (data[31:24] !== 8'(expected))
+      fail($sformatf("%s: dropped field %0d after %0d drops, expected %0d", what, data[31:24],
+                     drop_count, expected));
+    if (data !== model)
+      fail($sformatf("%s: STATUS %08h (good %0d, lines %0d, dropped %0d), expected %08h", what, data,
+                     data[11:0], data[23:12], data[31:24], model));
+    else
+      note($sformatf("%s: STATUS good %0d, lines %0d, dropped %0d after %0d drops", what, data[11:0],
+                     data[23:12], data[31:24], drop_count));
+  endtask
+
+  task automatic saturation_checks();
+    logic [31:0] data;
+    logic [31:0] low;
+    logic [31:0] high;
+
+    // Clear STATUS between tiles, whatever the run left in it
+    wait_drained(20000);
+    note("rst_n low between tiles to clear STATUS");
+    pulse_rst(40.7);
+    wait_cycles(8);
+    check_dropped(0, "after the opening reset");
+
+    // Count to the top, with good tiles among the drops
+    for (int round = 0; round < 5; round++) begin
+      queue_dropped(50);
+      queue_busy(2);
+    end
+    queue_dropped(4);
+    note("254 short and long tiles with 10 good tiles among them");
+    wait_drained(20000);
+    check_dropped(254, "after 254 drops");
+    queue_dropped(1);
+    wait_drained(2000);
+    check_dropped(255, "after 255 drops");
+    queue_dropped(1);
+    wait_drained(2000);
+    check_dropped(255, "after 256 drops");
+
+    // Past 300, then more drops with good tiles
+    for (int round = 0; round < 3; round++) begin
+      queue_dropped(20);
+      queue_busy(2);
+    end
+    wait_drained(20000);
+    check_dropped(255, "past 300 drops");
+    for (int round = 0; round < 4; round++) begin
+      queue_busy(3);
+      queue_dropped(25);
+    end
+    wait_drained(20000);
+    check_dropped(255, "after further drops");
+
+    // rst_n between tiles
+    note("rst_n low between tiles with the count at 255");
+    pulse_rst(42.3);
+    @(posedge cfg_clk);
+    #1;
+    check_dropped(0, "first access after rst_n between tiles", 0);
+    queue_dropped(3);
+    queue_busy(4);
+    wait_drained(5000);
+    check_dropped(3, "after rst_n between tiles");
+
+    // rst_n in the middle of a tile, with the source finishing the tile afterwards
+    queue_dropped(260);
+    wait_drained(20000);
+    check_dropped(255, "before the mid-tile reset");
+    queue_busy(12);
+    wait_source_tiles(source_tiles_sent + 2, 2000);
+    while (frame_beats != 6)
+      tick();
+    note($sformatf("rst_n low after pixel 5 of case %0d with the count at 255", frame_case));
+    #0.1;
+    pulse_rst(41.3);
+
+    // Read STATUS while the rest of the cut tile arrives. Each field may be sampled at any
+    // point between the request and the acknowledge.
+    @(posedge cfg_clk);
+    #1;
+    low = expected_register(ADDR_STATUS);
+    cfg_read(ADDR_STATUS, data, 0);
+    high = expected_register(ADDR_STATUS);
+    if (data[31:24] < low[31:24] || data[31:24] > high[31:24] || data[23:12] < low[23:12] ||
+        data[23:12] > high[23:12] || data[11:0] < low[11:0] || data[11:0] > high[11:0])
+      fail($sformatf("first access after the mid-tile reset: STATUS %08h, expected %08h to %08h", data,
+                     low, high));
+    else
+      note($sformatf("first access after the mid-tile reset: STATUS good %0d, lines %0d, dropped %0d",
+                     data[11:0], data[23:12], data[31:24]));
+    if (cut_tile_beats < 6 || cut_tile_beats > 8)
+      fail($sformatf("the reset found %0d beats of the tile, expected 6 to 8", cut_tile_beats));
+    wait_drained(10000);
+    check_dropped(1, "after the mid-tile reset");
+
+    // cfg_rst_n alone, with short and long tiles still arriving at 255
+    queue_dropped(340);
+    wait_source_tiles(source_tiles_sent + 260, 8000);
+    note("cfg_rst_n low with drops arriving at 255");
+    pulse_cfg_rst(42.0);
+    @(posedge cfg_clk);
+    #1;
+    check_dropped(255, "first access after cfg_rst_n", 0);
+    if (source_queue.size() == 0)
+      fail("bench: the drops ended before the access after cfg_rst_n");
+    wait_drained(10000);
+    check_dropped(255, "after cfg_rst_n");
+  endtask
+
   // Error weights
   function automatic int weight_config(string name);
     for (int k = CONFIGS; k < config_count; k++)
@@ -2308,6 +2431,7 @@
     logic [31:0] id;
     int load_errors;
     longint frozen_cycles;
+    longint saturation_start;
 
     errors = 0;
     error_prints = 0;
@@ -2435,8 +2559,8 @@
 
     // Lane count from the ID register, then the matching cases
     cfg_read(ADDR_ID, id);
-    if (id[31:16] != 16'h0000 || id[15:8] != 8'h01 || id[7:0] < 3 || id[7:0] > 5)
-      fail($sformatf("ID %08h: expected revision 01 and 3 to 5 lanes", id));
+    if (id[31:16] != 16'h0000 || id[15:8] != REVISION || id[7:0] < 3 || id[7:0] > 5)
+      fail($sformatf("ID %08h: expected revision %02h and 3 to 5 lanes", id, REVISION));
     lanes = (id[7:0] >= 3 && id[7:0] <= 5) ? int'(id[7:0]) : 4;
     lane_mask = (32'd1 << lanes) - 1;
     reset_settings.control = lane_mask;
@@ -2458,6 +2582,7 @@
         "degenerate": test_degenerate();
         "idle_reset": test_idle_reset();
         "credits": test_credits();
+        "saturation": note("no frozen part in this test");
         default: fail({"unknown test ", test_name});
       endcase
     end
@@ -2484,6 +2609,14 @@
       $display("FIGURE weights_cycles %0d", cycle - frozen_cycles);
     end
 
+    // Saturating dropped count, after the weights part
+    if (($test$plusargs("saturation") || test_name == "saturation") && errors == load_errors) begin
+      note("saturation part");
+      saturation_start = cycle;
+      saturation_checks();
+      $display("FIGURE saturation_cycles %0d", cycle - saturation_start);
+    end
+
     if (source_queue.size() != 0 || expect_queue.size() != 0)
       fail($sformatf("ended with %0d tiles unsent and %0d lines outstanding", source_queue.size(),
                      expect_queue.size()));
