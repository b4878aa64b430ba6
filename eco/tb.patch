diff -ru a/nautical_cc_tb.sv b/nautical_cc_tb.sv
--- a/nautical_cc_tb.sv
+++ b/nautical_cc_tb.sv
@@ -6,12 +6,17 @@
 
   localparam int MAX_TILES = 512;
   localparam int CONFIGS = 4;
+  localparam int WEIGHT_CONFIGS = 10;
+  localparam int MAX_CONFIGS = CONFIGS + WEIGHT_CONFIGS;
 
   localparam logic [5:0] ADDR_ID = 6'd0;
   localparam logic [5:0] ADDR_CONTROL = 6'd1;
   localparam logic [5:0] ADDR_CLUSTER = 6'd2;
   localparam logic [5:0] ADDR_PARTITION = 6'd3;
   localparam logic [5:0] ADDR_STATUS = 6'd4;
+  localparam logic [5:0] ADDR_WEIGHTS = 6'd5;
+
+  localparam logic [15:0] RESET_WEIGHTS = 16'h1111;
 
   // cfg_clk edges at which cfg_ack must still be high after cfg_req changes:
   // the input register, the request level and two synchronizer stages back
@@ -24,6 +29,7 @@
   localparam int KIND_GRADIENT = 4;
   localparam int KIND_EDGE = 5;
   localparam int KIND_QUADRANTS = 6;
+  localparam int KIND_COVERAGE = 7;
 
   // Ports
   logic clk;
@@ -134,9 +140,9 @@
   string case_dir;
   logic [127:0] tile_mem [0:MAX_TILES*16-1];
   logic [33:0] addr_mem [0:MAX_TILES-1];
-  logic [127:0] line_mem [0:CONFIGS*MAX_TILES*4-1];
+  logic [127:0] line_mem [0:MAX_CONFIGS*MAX_TILES*4-1];
   int kind_of [0:MAX_TILES-1];
-  string config_name [0:CONFIGS-1];
+  string config_name [0:MAX_CONFIGS-1];
   int config_by_name_reset;
   int config_by_name_tuned;
   int config_by_name_single;
@@ -148,9 +154,18 @@
     logic [31:0] partition;
   } settings_t;
 
-  settings_t config_settings [0:CONFIGS-1];
+  settings_t config_settings [0:MAX_CONFIGS-1];
   settings_t reset_settings;
 
+  // Weighted cases, loaded after the frozen part of a run
+  bit weights_mode;
+  int config_count;
+  int frozen_tiles;
+  int config_tiles [0:MAX_CONFIGS-1];
+  logic [15:0] config_weights [0:MAX_CONFIGS-1];
+  logic [127:0] weight_tile_mem [0:MAX_TILES*16-1];
+  logic [33:0] weight_addr_mem [0:MAX_TILES-1];
+
   function automatic logic [127:0] expected_beat(int config_index, int case_index, int beat);
     return line_mem[(config_index * MAX_TILES + case_index) * 4 + beat];
   endfunction
@@ -167,22 +182,65 @@
     return (control == 0) ? 32'd1 : control;
   endfunction
 
-  function automatic int config_of(settings_t value);
-    for (int k = 0; k < CONFIGS; k++)
-      if (config_settings[k] == value)
+  function automatic int common_factor(logic [15:0] weights);
+    int factor;
+    int a;
+    int b;
+    int r;
+    factor = 0;
+    for (int ch = 0; ch < 4; ch++) begin
+      a = factor;
+      b = int'(weights[4*ch +: 4]);
+      while (b != 0) begin
+        r = a % b;
+        a = b;
+        b = r;
+      end
+      factor = a;
+    end
+    return factor;
+  endfunction
+
+  // One enabled lane wins whatever its total, and weights with a common factor k make every
+  // total k times larger, which keeps the order and the ties. Equal non-zero weights therefore
+  // give the lines of the reset weights.
+  function automatic logic [15:0] effective_weights(settings_t value, logic [15:0] weights);
+    logic [31:0] enable;
+    logic [15:0] result;
+    int factor;
+    enable = lane_enable(value.control);
+    if ((enable & (enable - 1)) == 0)
+      return RESET_WEIGHTS;
+    factor = common_factor(weights);
+    if (factor <= 1)
+      return weights;
+    for (int ch = 0; ch < 4; ch++)
+      result[4*ch +: 4] = 4'(int'(weights[4*ch +: 4]) / factor);
+    return result;
+  endfunction
+
+  function automatic int config_of(int case_index, settings_t value, logic [15:0] weights);
+    for (int k = 0; k < config_count; k++)
+      if (case_index < config_tiles[k] && config_settings[k] == value &&
+          effective_weights(config_settings[k], config_weights[k]) == effective_weights(value, weights))
         return k;
     return -1;
   endfunction
 
   // A flat tile gives one color, choice 0 and a zero-error lane 0 under any thresholds,
-  // so only the lane enable mask reaches its line.
-  function automatic int predict_config(int case_index, settings_t value);
+  // so only the lane enable mask reaches its line. Lane 0 wins any tie, so the weights
+  // matter only while it is disabled.
+  function automatic int predict_config(int case_index, settings_t value, logic [15:0] weights);
     int k;
-    k = config_of(value);
+    logic [31:0] enable;
+    k = config_of(case_index, value, weights);
     if (k >= 0 || kind_of[case_index] != KIND_FLAT)
       return k;
-    for (int j = 0; j < CONFIGS; j++)
-      if (lane_enable(config_settings[j].control) == lane_enable(value.control))
+    enable = lane_enable(value.control);
+    for (int j = 0; j < config_count; j++)
+      if (case_index < config_tiles[j] && lane_enable(config_settings[j].control) == enable &&
+          (enable[0] || effective_weights(config_settings[j], config_weights[j]) ==
+                        effective_weights(value, weights)))
         return j;
     return -1;
   endfunction
@@ -196,6 +254,7 @@
       "gradient": return KIND_GRADIENT;
       "edge": return KIND_EDGE;
       "quadrants": return KIND_QUADRANTS;
+      "coverage": return KIND_COVERAGE;
       default: return -1;
     endcase
   endfunction
@@ -209,6 +268,7 @@
       KIND_GRADIENT: return "gradient";
       KIND_EDGE: return "edge";
       KIND_QUADRANTS: return "quadrants";
+      KIND_COVERAGE: return "coverage";
       default: return "unknown";
     endcase
   endfunction
@@ -336,9 +396,153 @@
                 if (expected_beat(j, t, b) !== expected_beat(k, t, b))
                   fail($sformatf("flat tile %0d has different lines under %s and %s", t,
                                  config_name[j], config_name[k]));
+    frozen_tiles = tiles;
+    config_count = CONFIGS;
+    for (int k = 0; k < CONFIGS; k++) begin
+      config_tiles[k] = tiles;
+      config_weights[k] = RESET_WEIGHTS;
+    end
     note($sformatf("%0d tiles, %0d configs", tiles, configs_read));
   endtask
 
+  // The weighted cases repeat the frozen tiles and add their own after them
+  task automatic load_weight_cases();
+    int fd;
+    int index;
+    int matched;
+    int count;
+    int read_configs;
+    int mismatches;
+    int code;
+    int k;
+    int reset_index;
+    string name;
+    string folder;
+    string path;
+    logic [31:0] control;
+    logic [31:0] cluster;
+    logic [31:0] partition;
+    logic [31:0] weights;
+    settings_t read_settings;
+
+    folder = $sformatf("tests/cases/weights/lanes%0d", lanes);
+    note($sformatf("reading weighted cases from %s", folder));
+
+    // Read tile kinds
+    path = {folder, "/kinds.txt"};
+    fd = $fopen(path, "r");
+    if (fd == 0) begin
+      fail({"cannot open ", path});
+      return;
+    end
+    count = 0;
+    while (!$feof(fd)) begin
+      matched = $fscanf(fd, "%d %s\n", index, name);
+      if (matched != 2)
+        break;
+      if (index != count || count >= MAX_TILES) begin
+        fail($sformatf("%s: unexpected tile number %0d", path, index));
+        break;
+      end
+      code = kind_code(name);
+      if (code < 0 || (count < frozen_tiles && code != kind_of[count]))
+        fail($sformatf("%s: tile %0d is %s, not as in the frozen cases", path, count, name));
+      else
+        kind_of[count] = code;
+      count++;
+    end
+    $fclose(fd);
+    if (count <= frozen_tiles) begin
+      fail($sformatf("%s: %0d tiles, expected more than the %0d frozen ones", path, count,
+                     frozen_tiles));
+      return;
+    end
+
+    // Read configurations, with WEIGHTS in the last column
+    path = {folder, "/configs.txt"};
+    fd = $fopen(path, "r");
+    if (fd == 0) begin
+      fail({"cannot open ", path});
+      return;
+    end
+    void'($fgets(name, fd));
+    read_configs = 0;
+    reset_index = -1;
+    while (!$feof(fd) && read_configs < WEIGHT_CONFIGS) begin
+      matched = $fscanf(fd, "%d %s %h %h %h %h\n", index, name, control, cluster, partition, weights);
+      if (matched != 6)
+        break;
+      k = CONFIGS + read_configs;
+      config_name[k] = name;
+      read_settings = '{control, cluster, partition};
+      config_settings[k] = mask_settings(read_settings);
+      config_weights[k] = weights[15:0];
+      config_tiles[k] = count;
+      if (config_settings[k] != read_settings || weights[31:16] != 16'd0)
+        fail($sformatf("%s: config %s has bits outside the registers", path, name));
+      if (name == "reset")
+        reset_index = k;
+      read_configs++;
+    end
+    $fclose(fd);
+    if (read_configs == 0) begin
+      fail({path, ": no configs"});
+      return;
+    end
+
+    // Read tiles and addresses, the frozen ones unchanged
+    path = {folder, "/tiles.hex"};
+    if (count_lines(path) != count * 16) begin
+      fail($sformatf("%s: expected %0d lines, found %0d", path, count * 16, count_lines(path)));
+      return;
+    end
+    $readmemh(path, weight_tile_mem, 0, count * 16 - 1);
+    path = {folder, "/addrs.hex"};
+    if (count_lines(path) != count) begin
+      fail($sformatf("%s: expected %0d lines, found %0d", path, count, count_lines(path)));
+      return;
+    end
+    $readmemh(path, weight_addr_mem, 0, count - 1);
+    mismatches = 0;
+    for (int t = 0; t < frozen_tiles; t++) begin
+      if (weight_addr_mem[t] !== addr_mem[t])
+        mismatches++;
+      for (int p = 0; p < 16; p++)
+        if (weight_tile_mem[t * 16 + p] !== tile_mem[t * 16 + p])
+          mismatches++;
+    end
+    if (mismatches != 0)
+      fail($sformatf("%s: %0d pixels or addresses differ from the frozen cases", folder, mismatches));
+    for (int t = frozen_tiles; t < count; t++) begin
+      addr_mem[t] = weight_addr_mem[t];
+      for (int p = 0; p < 16; p++)
+        tile_mem[t * 16 + p] = weight_tile_mem[t * 16 + p];
+    end
+
+    // Read lines
+    for (int j = CONFIGS; j < CONFIGS + read_configs; j++) begin
+      path = {folder, "/lines_", config_name[j], ".hex"};
+      if (count_lines(path) != count * 4)
+        fail($sformatf("%s: expected %0d lines, found %0d", path, count * 4, count_lines(path)));
+      else
+        $readmemh(path, line_mem, j * MAX_TILES * 4, j * MAX_TILES * 4 + count * 4 - 1);
+    end
+
+    // Reset weights must give the frozen lines
+    if (reset_index < 0 || config_settings[reset_index] != config_settings[config_by_name_reset] ||
+        config_weights[reset_index] != RESET_WEIGHTS)
+      fail({folder, ": no config reset with the register reset values"});
+    else
+      for (int t = 0; t < frozen_tiles; t++)
+        for (int b = 0; b < 4; b++)
+          if (expected_beat(reset_index, t, b) !== expected_beat(config_by_name_reset, t, b))
+            fail($sformatf("tile %0d: weighted reset line differs from the frozen one", t));
+
+    tiles = count;
+    config_count = CONFIGS + read_configs;
+    note($sformatf("%0d tiles, %0d weighted configs", tiles, read_configs));
+  endtask
+
   // Clocks
   real clk_high_ns;
   real clk_low_ns;
@@ -415,6 +619,7 @@
   logic [33:0] frame_addr;
   longint frame_first_cycle;
   int frame_low_epoch;
+  int frame_low_weight;
   int good_count;
   int lines_count;
   int drop_count;
@@ -425,6 +630,7 @@
     logic [33:0] addr;
     logic [63:0] first_cycle;
     logic [15:0] low_epoch;
+    logic [15:0] low_weight;
     logic [31:0] sequence_number;
   } expect_t;
 
@@ -433,6 +639,7 @@
   int line_beat;
   bit line_unexpected;
   int candidate_epoch [$];
+  int candidate_weight [$];
   int candidate_config [$];
   int lines_checked;
   int tile_sequence;
@@ -446,6 +653,16 @@
   bit access_in_flight;
   int write_epoch;
 
+  // WEIGHTS epochs, kept apart because the weights are copied at the combine, not at launch
+  logic [15:0] weight_epochs [$];
+  int weight_started;
+  int weight_done;
+  int last_weight;
+  bit weight_write_in_flight;
+  int weight_write_epoch;
+  logic [15:0] weight_write_data;
+  bit cut_weight_write;
+
   // What the last rst_n cut
   int cut_line_beats;
   int cut_tile_beats;
@@ -458,6 +675,9 @@
   longint line_done_cycle [$];
   longint line_latency [$];
   int line_config [$];
+  int line_weight_low [$];
+  int line_weight_high [$];
+  int line_weight_value [$];
 
   // Line sink
   int sink_stall_percent;
@@ -519,6 +739,17 @@
       epoch_started = 1;
       write_epoch = 1;
     end
+    cut_weight_write = weight_write_in_flight;
+    weight_epochs.delete();
+    weight_epochs.push_back(RESET_WEIGHTS);
+    weight_started = 0;
+    weight_done = 0;
+    last_weight = 0;
+    if (weight_write_in_flight) begin
+      weight_epochs.push_back(weight_write_data);
+      weight_started = 1;
+      weight_write_epoch = 1;
+    end
   endfunction
 
   function automatic string beat_text(int config_index, int case_index, int beat);
@@ -531,9 +762,14 @@
   // Check one transferred line beat
   function automatic void check_line_beat();
     int keep_epoch [$];
+    int keep_weight [$];
     int keep_config [$];
     int first;
+    int first_weight;
     int config_index;
+    int low;
+    int high;
+    int same;
 
     if (line_beat == 0) begin
       line_unexpected = 0;
@@ -543,17 +779,24 @@
       end else begin
         line_current = expect_queue[0];
         candidate_epoch.delete();
+        candidate_weight.delete();
         candidate_config.delete();
         first = int'(line_current.low_epoch);
         if (last_epoch > first)
           first = last_epoch;
-        for (int e = first; e <= epoch_started; e++) begin
-          config_index = predict_config(int'(line_current.case_index), epoch_settings[e]);
-          if (config_index >= 0) begin
-            candidate_epoch.push_back(e);
-            candidate_config.push_back(config_index);
+        first_weight = int'(line_current.low_weight);
+        if (last_weight > first_weight)
+          first_weight = last_weight;
+        for (int e = first; e <= epoch_started; e++)
+          for (int w = first_weight; w <= weight_started; w++) begin
+            config_index = predict_config(int'(line_current.case_index), epoch_settings[e],
+                                          weight_epochs[w]);
+            if (config_index >= 0) begin
+              candidate_epoch.push_back(e);
+              candidate_weight.push_back(w);
+              candidate_config.push_back(config_index);
+            end
           end
-        end
         if (candidate_epoch.size() == 0) begin
           fail($sformatf("tile %0d (case %0d): no settings in force are predictable",
                          line_current.sequence_number, line_current.case_index));
@@ -573,6 +816,7 @@
       for (int k = 0; k < candidate_epoch.size(); k++)
         if (line_data === expected_beat(candidate_config[k], int'(line_current.case_index), line_beat)) begin
           keep_epoch.push_back(candidate_epoch[k]);
+          keep_weight.push_back(candidate_weight[k]);
           keep_config.push_back(candidate_config[k]);
         end
       if (keep_epoch.size() == 0) begin
@@ -585,6 +829,7 @@
         line_unexpected = 1;
       end else begin
         candidate_epoch = keep_epoch;
+        candidate_weight = keep_weight;
         candidate_config = keep_config;
       end
     end
@@ -595,8 +840,27 @@
         if (!line_unexpected) begin
           last_epoch = candidate_epoch[0];
           line_config.push_back(candidate_config[0]);
+          low = candidate_weight[0];
+          high = candidate_weight[0];
+          foreach (candidate_weight[k]) begin
+            if (candidate_weight[k] < low)
+              low = candidate_weight[k];
+            if (candidate_weight[k] > high)
+              high = candidate_weight[k];
+          end
+          last_weight = low;
+          line_weight_low.push_back(low);
+          line_weight_high.push_back(high);
+          same = int'(weight_epochs[candidate_weight[0]]);
+          foreach (candidate_weight[k])
+            if (int'(weight_epochs[candidate_weight[k]]) != same)
+              same = -1;
+          line_weight_value.push_back(same);
         end else begin
           line_config.push_back(-1);
+          line_weight_low.push_back(-1);
+          line_weight_high.push_back(-1);
+          line_weight_value.push_back(-1);
         end
         line_done_cycle.push_back(cycle);
         line_latency.push_back(cycle - longint'(line_current.first_cycle));
@@ -624,6 +888,7 @@
       frame_first_cycle = cycle;
       frame_consistent = 1;
       frame_low_epoch = epoch_done;
+      frame_low_weight = weight_done;
     end
     if (int'(source_beat.case_index) != frame_case || int'(source_beat.pixel) != frame_beats)
       frame_consistent = 0;
@@ -635,6 +900,7 @@
         expect_queue.push_back('{case_index: 16'(frame_case), addr: frame_addr,
                                  first_cycle: 64'(frame_first_cycle),
                                  low_epoch: 16'(frame_low_epoch),
+                                 low_weight: 16'(frame_low_weight),
                                  sequence_number: 32'(tile_sequence)});
         tile_sequence++;
         good_count++;
@@ -792,7 +1058,10 @@
   logic previous_cfg_ack;
   logic [31:0] previous_cfg_rdata;
 
+  longint cfg_cycle;
+
   always @(posedge cfg_clk) begin
+    cfg_cycle++;
     cfg_rst_low_edges = (cfg_rst_n !== 1'b1) ? cfg_rst_low_edges + 1 : 0;
     rst_low_cfg_edges = (rst_n !== 1'b1) ? rst_low_cfg_edges + 1 : 0;
     if (cfg_rst_low_edges == 4)
@@ -876,6 +1145,13 @@
       write_epoch = epoch_started;
       write_in_flight = 1;
     end
+    if (write && addr == ADDR_WEIGHTS && weights_mode) begin
+      weight_write_data = wdata[15:0];
+      weight_epochs.push_back(wdata[15:0]);
+      weight_started = weight_epochs.size() - 1;
+      weight_write_epoch = weight_started;
+      weight_write_in_flight = 1;
+    end
 
     // Wait for the acknowledge
     waited = 0;
@@ -891,6 +1167,11 @@
           epoch_done = write_epoch;
           write_in_flight = 0;
         end
+        // Let the caller read WEIGHTS back, because the cut write may or may not have landed
+        if (weight_write_in_flight) begin
+          weight_done = weight_write_epoch;
+          weight_write_in_flight = 0;
+        end
         return;
       end
       if (cfg_ack === 1'b1)
@@ -901,6 +1182,7 @@
         cfg_req = 1'b0;
         access_in_flight = 0;
         write_in_flight = 0;
+        weight_write_in_flight = 0;
         return;
       end
     end
@@ -911,6 +1193,10 @@
       epoch_done = write_epoch;
       write_in_flight = 0;
     end
+    if (weight_write_in_flight) begin
+      weight_done = weight_write_epoch;
+      weight_write_in_flight = 0;
+    end
 
     // Release the request and wait for the acknowledge to fall
     #1;
@@ -970,6 +1256,7 @@
       ADDR_CLUSTER: return now.cluster;
       ADDR_PARTITION: return now.partition;
       ADDR_STATUS: return {8'(drop_count), 12'(lines_count), 12'(good_count)};
+      ADDR_WEIGHTS: return weights_mode ? {16'd0, weight_epochs[weight_epochs.size() - 1]} : 32'd0;
       default: return 32'd0;
     endcase
   endfunction
@@ -1533,10 +1820,494 @@
     check_status("drained");
   endtask
 
+  // Error weights
+  function automatic int weight_config(string name);
+    for (int k = CONFIGS; k < config_count; k++)
+      if (config_name[k] == name)
+        return k;
+    fail({"no weighted config ", name});
+    return config_by_name_reset;
+  endfunction
+
+  function automatic logic [15:0] current_weights();
+    return weight_epochs[weight_epochs.size() - 1];
+  endfunction
+
+  // Write junk into bits 31:16, which WEIGHTS must ignore
+  task automatic write_weights(input logic [15:0] weights);
+    cfg_write_reg(ADDR_WEIGHTS, {16'(rand32()), weights});
+  endtask
+
+  // Write only the registers that differ, so that no mixed settings are ever in force
+  task automatic set_weighted(input int config_index);
+    settings_t now;
+    now = epoch_settings[epoch_settings.size() - 1];
+    if (now.cluster != config_settings[config_index].cluster)
+      cfg_write_reg(ADDR_CLUSTER, config_settings[config_index].cluster);
+    if (now.partition != config_settings[config_index].partition)
+      cfg_write_reg(ADDR_PARTITION, config_settings[config_index].partition);
+    if (now.control != config_settings[config_index].control)
+      cfg_write_reg(ADDR_CONTROL, config_settings[config_index].control);
+    if (current_weights() != config_weights[config_index])
+      write_weights(config_weights[config_index]);
+    note($sformatf("settings now %s, WEIGHTS %04h", config_name[config_index],
+                   config_weights[config_index]));
+  endtask
+
+  function automatic void queue_busy_below(int count, int limit);
+    int t;
+    for (int k = 0; k < count; k++) begin
+      do t = urange(0, limit - 1); while (kind_of[t] == KIND_FLAT);
+      queue_tile(t);
+    end
+  endfunction
+
+  task automatic weights_workload();
+    set_weighted(weight_config("mixed"));
+    line_done_cycle.delete();
+    line_latency.delete();
+    for (int t = 0; t < tiles; t++)
+      queue_tile(t);
+    note($sformatf("%0d tiles back to back under weights mixed", tiles));
+    wait_drained(20 * tiles * 16);
+    report_throughput("weighted_", 16);
+    check_status("after the weighted workload");
+  endtask
+
+  task automatic weights_cases();
+    for (int k = CONFIGS; k < config_count; k++) begin
+      set_weighted(k);
+      sink_stall_percent = 5 * (k % 4);
+      for (int t = 0; t < tiles; t++)
+        queue_tile(t);
+      wait_drained(40 * tiles * 16);
+    end
+    sink_stall_percent = 0;
+    set_weighted(weight_config("reset"));
+    check_status("after the weighted cases");
+  endtask
+
+  task automatic weights_stalls();
+    int plain [$];
+    logic [15:0] weights;
+    int largest;
+
+    // Weights alone change in traffic, so both sides of every write stay predictable
+    for (int k = CONFIGS; k < config_count; k++)
+      if (config_settings[k] == reset_settings)
+        plain.push_back(k);
+    set_weighted(weight_config("reset"));
+    source_gap_percent = 20 + 5 * (seed % 3);
+    source_gap_max = 6;
+    sink_stall_percent = 35 + 10 * (seed % 3);
+    sink_burst_percent = 2;
+    queue_busy(16);
+    for (int round = 0; round < 12; round++) begin
+      wait_source_tiles(source_tiles_sent + urange(1, 4), 4000);
+      // Scale a weighted config by a random factor
+      weights = effective_weights(reset_settings, config_weights[plain[urange(0, plain.size() - 1)]]);
+      largest = 1;
+      for (int ch = 0; ch < 4; ch++)
+        if (int'(weights[4*ch +: 4]) > largest)
+          largest = int'(weights[4*ch +: 4]);
+      weights = weights * 16'(urange(1, 15 / largest));
+      note($sformatf("WEIGHTS %04h in traffic", weights));
+      write_weights(weights);
+      queue_busy(urange(5, 9));
+    end
+    wait_drained(60 * 16 * 80);
+
+    // A single enabled lane wins under any weights
+    set_config(config_by_name_single);
+    queue_busy_below(8, frozen_tiles);
+    for (int round = 0; round < 4; round++) begin
+      queue_busy_below(12, frozen_tiles);
+      wait_source_tiles(source_tiles_sent + urange(2, 5), 4000);
+      cfg_write_reg(ADDR_WEIGHTS, rand32());
+      check_register(ADDR_WEIGHTS, "random WEIGHTS in traffic");
+    end
+    wait_drained(60 * 16 * 30);
+    sink_stall_percent = 0;
+    sink_burst_percent = 0;
+    source_gap_percent = 0;
+    set_weighted(weight_config("reset"));
+    check_status("after weights in traffic");
+  endtask
+
+  task automatic weights_registers();
+    logic [31:0] patterns [4] = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a};
+    int mixed;
+    int alpha;
+    int ramp;
+    int subset;
+    int start;
+    int mixed_only;
+    int alpha_only;
+    int late;
+    longint first_edge;
+    logic [15:0] phases;
+    logic [31:0] unused;
+    bit done;
+
+    // Read back, bits 31:16 reading 0
+    foreach (patterns[k]) begin
+      cfg_write_reg(ADDR_WEIGHTS, patterns[k]);
+      check_register(ADDR_WEIGHTS, $sformatf("WEIGHTS written %08h", patterns[k]));
+    end
+    for (int a = 0; a <= 4; a++)
+      check_register(6'(a), "after WEIGHTS writes");
+    cfg_write_reg(ADDR_CONTROL, 32'hffff_fffe);
+    cfg_write_reg(ADDR_CLUSTER, 32'h0000_0155);
+    cfg_write_reg(ADDR_PARTITION, 32'h02aa_0155);
+    check_register(ADDR_WEIGHTS, "WEIGHTS after writes to the other settings");
+    set_weighted(weight_config("reset"));
+    for (int a = 0; a <= 5; a++)
+      check_register(6'(a), "restored");
+
+    // WEIGHTS written 128 times in traffic, alternating alpha and mixed. Requests are 17
+    // cfg_clk cycles apart, which is 187 clk cycles or 11 more than a whole number of tile
+    // intervals, so the accesses walk through every cycle of the interval.
+    mixed = weight_config("mixed");
+    alpha = weight_config("alpha");
+    set_weighted(mixed);
+    sink_stall_percent = 30;
+    sink_burst_percent = 2;
+    start = line_weight_value.size();
+    phases = '0;
+    late = 0;
+    queue_busy(16);
+    wait_source_tiles(source_tiles_sent + 2, 4000);
+    first_edge = cfg_cycle + 1;
+    for (int k = 0; k < 128; k++) begin
+      if (source_queue.size() < 16)
+        queue_busy(16);
+      if (cfg_cycle >= first_edge + 17 * k)
+        late++;
+      while (cfg_cycle < first_edge + 17 * k)
+        @(posedge cfg_clk);
+      #1;
+      phases[int'((cycle - frame_first_cycle) % 16)] = 1'b1;
+      cfg_access(1, ADDR_WEIGHTS, {16'(rand32()), config_weights[(k % 2 == 0) ? alpha : mixed]},
+                 unused, done);
+      if (!done)
+        fail($sformatf("WEIGHTS write %0d in traffic did not complete", k));
+    end
+    wait_drained(40000);
+    mixed_only = 0;
+    alpha_only = 0;
+    for (int k = start; k < line_weight_value.size(); k++) begin
+      if (line_weight_value[k] == int'(config_weights[mixed]))
+        mixed_only++;
+      if (line_weight_value[k] == int'(config_weights[alpha]))
+        alpha_only++;
+    end
+    note($sformatf("128 WEIGHTS writes in traffic: %0d lines only mixed, %0d only alpha, requests on %0d of 16 cycles of the tile interval, %0d late",
+                   mixed_only, alpha_only, $countones(phases), late));
+    if (mixed_only == 0 || alpha_only == 0)
+      fail("the WEIGHTS writes in traffic were not seen on both sides");
+    if (phases != 16'hffff)
+      fail($sformatf("WEIGHTS requests met only cycles %04h of the tile interval", phases));
+
+    // WEIGHTS and CONTROL close together, in both orders
+    ramp = weight_config("ramp");
+    subset = weight_config("subset");
+    set_weighted(ramp);
+    queue_busy(30);
+    wait_source_tiles(source_tiles_sent + 8, 4000);
+    note("CONTROL then WEIGHTS in traffic");
+    cfg_write_reg(ADDR_CONTROL, config_settings[subset].control);
+    write_weights(config_weights[mixed]);
+    queue_busy(20);
+    wait_source_tiles(source_tiles_sent + 12, 4000);
+    note("WEIGHTS then CONTROL in traffic");
+    write_weights(config_weights[ramp]);
+    cfg_write_reg(ADDR_CONTROL, config_settings[ramp].control);
+    queue_busy(10);
+    wait_drained(40000);
+    sink_stall_percent = 0;
+    sink_burst_percent = 0;
+    set_weighted(weight_config("reset"));
+    check_status("after WEIGHTS in traffic");
+  endtask
+
+  task automatic weights_reset_traffic();
+    logic [31:0] data;
+    bit done;
+    real access_ns;
+    real latest_ns;
+    real delay_ns;
+    real release_time;
+    int alpha;
+    int mixed;
+
+    // rst_n with tiles in flight under weights alpha
+    alpha = weight_config("alpha");
+    mixed = weight_config("mixed");
+    set_weighted(alpha);
+    queue_busy(20);
+    wait_source_tiles(source_tiles_sent + 9, 3000);
+    note("rst_n low with tiles in flight under weights alpha");
+    #0.1;
+    pulse_rst(42.7);
+    @(posedge cfg_clk);
+    #1;
+    check_register(ADDR_WEIGHTS, "first access after rst_n", 0);
+    queue_busy(8);
+    wait_drained(10000);
+    check_status("after rst_n under weights alpha");
+
+    // Cut writes of WEIGHTS with rst_n, each landing after the release
+    check_register(ADDR_ID, "timed access");
+    access_ns = last_ack_time - last_request_time;
+    latest_ns = access_ns - 31.0;
+    if (latest_ns < 2.0)
+      fail("acknowledge too fast to place a reset inside an access");
+    for (int k = 0; k < 2; k++) begin
+      queue_busy(10);
+      wait_source_tiles(source_tiles_sent + 4, 3000);
+      delay_ns = 2.0 + (latest_ns - 2.0) * k;
+      note($sformatf("rst_n low %0.1f ns into a write of WEIGHTS", delay_ns));
+      @(posedge cfg_clk);
+      #1;
+      fork
+        cfg_access(1, ADDR_WEIGHTS, {16'(rand32()), config_weights[k == 0 ? alpha : mixed]}, data, done);
+        begin
+          #(delay_ns);
+          pulse_rst(44.6);
+          release_time = $realtime;
+        end
+      join
+      if (!cut_weight_write)
+        fail("the reset did not find the WEIGHTS write in flight");
+      if (!done)
+        fail("WEIGHTS write cut by rst_n did not complete");
+      if (last_ack_time < release_time)
+        fail("cfg_ack rose before rst_n was released");
+      check_register(ADDR_WEIGHTS, "WEIGHTS written across rst_n");
+      queue_busy(6);
+      wait_drained(20000);
+    end
+    set_weighted(weight_config("reset"));
+    check_status("after rst_n during WEIGHTS writes");
+  endtask
+
+  task automatic weights_reset_access();
+    logic [31:0] data;
+    bit done;
+    logic [15:0] old_weights;
+    logic [15:0] new_weights;
+    logic [15:0] expected_weights;
+    real access_ns;
+    real latest_ns;
+    real delay_ns;
+    real cut_ns;
+    bit dropped;
+    string side;
+    string outcome;
+    int mixed;
+    int alpha;
+
+    // cfg_rst_n alone keeps WEIGHTS, with tiles flowing
+    mixed = weight_config("mixed");
+    alpha = weight_config("alpha");
+    set_weighted(mixed);
+    queue_busy(12);
+    wait_source_tiles(source_tiles_sent + 4, 3000);
+    note("cfg_rst_n low with WEIGHTS written");
+    pulse_cfg_rst(41.0);
+    @(posedge cfg_clk);
+    #1;
+    check_register(ADDR_WEIGHTS, "first access after cfg_rst_n", 0);
+    wait_drained(10000);
+
+    // cfg_rst_n at six points of a WEIGHTS write's crossing, with tiles flowing. Each
+    // leaves the old or the new value.
+    check_register(ADDR_ID, "timed access");
+    access_ns = last_ack_time - last_request_time;
+    latest_ns = access_ns - 31.0;
+    if (latest_ns < 2.0)
+      fail("acknowledge too fast to place a reset inside an access");
+    for (int k = 0; k < 6; k++) begin
+      old_weights = current_weights();
+      new_weights = (old_weights == config_weights[alpha]) ? config_weights[mixed] : config_weights[alpha];
+      delay_ns = 1.0 + (latest_ns - 1.0) * k / 5.0;
+      queue_busy(8);
+      wait_source_tiles(source_tiles_sent + 2, 3000);
+      note($sformatf("cfg_rst_n low %0.1f ns into a write of WEIGHTS %04h over %04h", delay_ns,
+                     new_weights, old_weights));
+      @(posedge cfg_clk);
+      #1;
+      fork
+        cfg_access(1, ADDR_WEIGHTS, {16'(rand32()), new_weights}, data, done);
+        begin
+          #(delay_ns);
+          pulse_cfg_rst(42.0);
+        end
+      join
+      if (done)
+        fail("WEIGHTS write completed across cfg_rst_n");
+      wait (cfg_rst_n === 1'b1);
+      @(posedge cfg_clk);
+      #1;
+      cfg_read(ADDR_WEIGHTS, data, 0);
+      if (data !== {16'd0, old_weights} && data !== {16'd0, new_weights}) begin
+        fail($sformatf("WEIGHTS %08h after a write cut by cfg_rst_n, expected %04h or %04h", data,
+                       old_weights, new_weights));
+      end else begin
+        note(data[15:0] == new_weights ? "the cut write landed" : "the cut write was dropped");
+        if (data[15:0] != new_weights) begin
+          weight_epochs.push_back(old_weights);
+          weight_started = weight_epochs.size() - 1;
+          weight_done = weight_started;
+        end
+      end
+    end
+
+    // cfg_rst_n 5 ns before and 5 ns after the last cfg_clk edge ahead of cfg_req. The port
+    // registers cfg_req at the next edge and raises the request level at the one after, and
+    // a level that is high for a cfg_clk cycle always reaches the clk side. A pin sampled low
+    // at the edge ahead of cfg_req resets the port at the edge that would raise the level, so
+    // the write is dropped. A pin that falls after that edge resets the port one edge later,
+    // once the level has risen, so the write lands.
+    for (int k = 0; k < 2; k++) begin
+      dropped = (k == 0);
+      old_weights = current_weights();
+      new_weights = (old_weights == config_weights[alpha]) ? config_weights[mixed] : config_weights[alpha];
+      expected_weights = dropped ? old_weights : new_weights;
+      cut_ns = dropped ? 5.0 : 15.0;
+      side = "after";
+      outcome = "landed";
+      if (dropped) begin
+        side = "before";
+        outcome = "dropped";
+      end
+      queue_busy(8);
+      wait_source_tiles(source_tiles_sent + 2, 3000);
+      note($sformatf("cfg_rst_n low 5.0 ns %s the cfg_clk edge ahead of a write of WEIGHTS %04h over %04h",
+                     side, new_weights, old_weights));
+      @(posedge cfg_clk);
+      fork
+        begin
+          @(posedge cfg_clk);
+          #1;
+          cfg_access(1, ADDR_WEIGHTS, {16'(rand32()), new_weights}, data, done);
+        end
+        begin
+          #(cut_ns);
+          pulse_cfg_rst(42.0);
+        end
+      join
+      if (done)
+        fail("WEIGHTS write completed across cfg_rst_n");
+
+      // Hold the tiles framed from here on to the old value
+      if (dropped) begin
+        weight_epochs.push_back(old_weights);
+        weight_started = weight_epochs.size() - 1;
+        weight_done = weight_started;
+      end
+
+      // Read back the one value this cut allows
+      wait (cfg_rst_n === 1'b1);
+      @(posedge cfg_clk);
+      #1;
+      cfg_read(ADDR_WEIGHTS, data, 0);
+      if (data !== {16'd0, expected_weights})
+        fail($sformatf("WEIGHTS %08h after cfg_rst_n %s the edge ahead of the write, expected %04h (write %s)",
+                       data, side, expected_weights, outcome));
+      else
+        note({"the cut write ", outcome});
+    end
+    wait_drained(20000);
+    set_weighted(weight_config("reset"));
+    check_status("after cfg_rst_n during WEIGHTS writes");
+  endtask
+
+  task automatic weights_idle_reset();
+    int tuned_ramp;
+    int subset;
+
+    // Every setting away from its reset value, then rst_n alone
+    tuned_ramp = weight_config("tuned_ramp");
+    subset = weight_config("subset");
+    set_weighted(tuned_ramp);
+    cfg_write_reg(ADDR_CONTROL, config_settings[subset].control);
+    for (int a = 0; a <= 5; a++)
+      check_register(6'(a), "written before rst_n");
+    pulse_rst(46.0);
+    wait_cycles(20);
+    for (int a = 0; a <= 5; a++)
+      check_register(6'(a), "after rst_n alone");
+
+    // cfg_rst_n alone keeps them
+    set_weighted(tuned_ramp);
+    cfg_write_reg(ADDR_CONTROL, config_settings[subset].control);
+    pulse_cfg_rst(45.0);
+    wait_cycles(20);
+    for (int a = 0; a <= 5; a++)
+      check_register(6'(a), "after cfg_rst_n alone");
+
+    // Both together
+    fork
+      pulse_rst(50.0);
+      pulse_cfg_rst(44.0);
+    join
+    wait_cycles(20);
+    for (int a = 0; a <= 5; a++)
+      check_register(6'(a), "after both resets");
+    queue_busy(8);
+    wait_drained(5000);
+    check_status("after the weights resets");
+  endtask
+
+  task automatic weights_credits();
+    int blocked;
+    int waited;
+    int start;
+    int good_before;
+    int old_epoch;
+    int new_epoch;
+    int index;
+
+    // The 32 lines in the queue were combined before the write, the 16 tiles behind them after it
+    set_weighted(weight_config("mixed"));
+    start = line_weight_low.size();
+    good_before = good_count;
+    sink_hold = 1;
+    queue_busy(64);
+    blocked = 0;
+    waited = 0;
+    while (blocked < 200) begin
+      tick();
+      blocked = (tile_valid === 1'b1 && tile_ready === 1'b0) ? blocked + 1 : 0;
+      waited++;
+      if (waited > 5000) begin
+        fail("tile_ready never fell with the output stalled");
+        break;
+      end
+    end
+    if (good_count - good_before != 48)
+      fail($sformatf("%0d tiles accepted with the output stalled, expected 48", good_count - good_before));
+    old_epoch = weight_started;
+    write_weights(config_weights[weight_config("alpha")]);
+    new_epoch = weight_started;
+    sink_hold = 0;
+    wait_drained(20000);
+    for (int k = start; k < line_weight_low.size(); k++) begin
+      index = k - start;
+      if (index < 32 ? line_weight_low[k] != old_epoch : line_weight_high[k] != new_epoch)
+        fail($sformatf("line %0d after the stall does not match the %s weights; the switch belongs at line 32",
+                       index, index < 32 ? "old" : "new"));
+    end
+    set_weighted(weight_config("reset"));
+    check_status("after the WEIGHTS switch at the credit limit");
+  endtask
+
   // Main sequence
   initial begin
     logic [31:0] id;
     int load_errors;
+    longint frozen_cycles;
 
     errors = 0;
     error_prints = 0;
@@ -1625,6 +2396,17 @@
     epoch_started = 0;
     epoch_done = 0;
     last_epoch = 0;
+    weights_mode = $test$plusargs("weights");
+    weight_epochs.delete();
+    weight_epochs.push_back(RESET_WEIGHTS);
+    weight_started = 0;
+    weight_done = 0;
+    last_weight = 0;
+    weight_write_in_flight = 0;
+    weight_write_epoch = 0;
+    weight_write_data = RESET_WEIGHTS;
+    cut_weight_write = 0;
+    frame_low_weight = 0;
 
     // Inputs idle, both resets low from the start
     rst_n = 1'b0;
@@ -1679,6 +2461,28 @@
         default: fail({"unknown test ", test_name});
       endcase
     end
+    frozen_cycles = cycle;
+
+    // Error weights, after the frozen part of the run
+    if (weights_mode && errors == load_errors) begin
+      note("error weights part");
+      load_weight_cases();
+      if (errors == load_errors) begin
+        check_register(ADDR_WEIGHTS, "WEIGHTS before any write");
+        case (test_name)
+          "workload": weights_workload();
+          "stalls": weights_stalls();
+          "registers": weights_registers();
+          "reset_traffic": weights_reset_traffic();
+          "reset_access": weights_reset_access();
+          "degenerate": weights_cases();
+          "idle_reset": weights_idle_reset();
+          "credits": weights_credits();
+          default: note("no weights checks in this test");
+        endcase
+      end
+      $display("FIGURE weights_cycles %0d", cycle - frozen_cycles);
+    end
 
     if (source_queue.size() != 0 || expect_queue.size() != 0)
       fail($sformatf("ended with %0d tiles unsent and %0d lines outstanding", source_queue.size(),
@@ -1690,7 +2494,7 @@
       note($sformatf("data outputs unknown on %0d edges, last at cycle %0d", unknown_data_edges,
                      unknown_data_last));
     note($sformatf("%0d lines checked", lines_checked));
-    $display("FIGURE cycles %0d", cycle);
+    $display("FIGURE cycles %0d", frozen_cycles);
     finish_run();
   end
 
