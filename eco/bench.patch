# ==============================================================================
# bench.patch  Testbench reference and runs for the inclusive threshold
# ==============================================================================
--- a/tb/fec_rx_tb.sv
+++ b/tb/fec_rx_tb.sv
@@ -379,12 +379,12 @@
       list_tie_at_cut = 0;
       list_pair_tie   = 0;
       list_displaced  = 0;
-      if (!config_value[7] || threshold == 0)
+      if (!config_value[7])
         return;
 
       // sorted by reliability, then position
       for (int i = 0; i < SYMBOLS; i++) begin
-        if (list_rel[i] < threshold) begin
+        if (list_rel[i] <= threshold) begin
           list_candidates++;
           slot = list_count;
           while (slot > 0 && list_rel[list_pos[slot - 1]] > list_rel[i])
@@ -409,7 +409,7 @@
         for (int j = 0; j < LIST_SIZE; j++)
           selected[list_pos[j]] = 1;
         for (int i = 0; i < SYMBOLS; i++) begin
-          if (list_rel[i] < threshold && !selected[i] && list_rel[i] == list_rel[list_pos[LIST_SIZE - 1]]) begin
+          if (list_rel[i] <= threshold && !selected[i] && list_rel[i] == list_rel[list_pos[LIST_SIZE - 1]]) begin
             list_tie_at_cut = 1;
             if (i % 6 == 5 && selected[i - 1] && list_rel[i - 1] == list_rel[i])
               list_pair_tie = 1;
@@ -594,6 +594,70 @@
       plan_used[p][position] = 1;
     endfunction
 
+    // A move at rho 0 lands on the threshold only when it goes up, so a
+    // sample below level 3 is taken for it.
+    function void plan_wrong_at(int p, int position, int rho);
+      int j;
+      j = random_range(0, 4);
+      for (int n = 0; n < 4 && rho == 0 && sample_level(plan_tx[p][position], j) == 3; n++)
+        j = (j + 1) % 5;
+      plan_sample_wrong(p, position, j, rho);
+    endfunction
+
+    // lane b takes the second symbol of a pair beat, 6g + 5
+    function int plan_lane_position(int p, int lane);
+      int position;
+      do
+        position = 6 * random_range(0, 59) + ((lane == 1) ? 5 : random_range(0, 4));
+      while (plan_used[p][position]);
+      plan_used[p][position] = 1;
+      return position;
+    endfunction
+
+    // Wrong symbols at reliability t - 1 and t, right ones at t + 1, one of
+    // each in lane a and lane b, and clean errors up to 2e + f = 34 when
+    // the rule holds. Symbol 0 is the wrong one of lane a at t.
+    function int plan_rule(int t);
+      int p;
+      int wrong;
+      p = plan_new();
+      plan_wrong_at(p, 0, t);
+      plan_wrong_at(p, plan_lane_position(p, 1), t);
+      wrong = 2;
+      if (t > 0) begin
+        plan_wrong_at(p, plan_lane_position(p, 0), t - 1);
+        plan_wrong_at(p, plan_lane_position(p, 1), t - 1);
+        wrong = 4;
+      end
+      plan_sample_right(p, plan_lane_position(p, 0), random_range(0, 4), t + 1);
+      plan_sample_right(p, plan_lane_position(p, 1), random_range(0, 4), t + 1);
+      for (int n = 0; n < (PARITY - wrong) / 2; n++)
+        plan_error_clean(p, plan_position(p, 0, SYMBOLS - 1));
+      return p;
+    endfunction
+
+    // All-zero codeword on the rail, reliability 63, except fifteen symbols
+    // at 61 or 62 in both lanes. Symbols 0 to high - 1 are among the
+    // fifteen, so high is the first symbol at 63.
+    function int plan_rail(int high);
+      int p;
+      int position;
+      p = plan_new();
+      for (int i = 0; i < SYMBOLS; i++) begin
+        plan_tx[p][i] = 0;
+        plan_rx[p][i] = 0;
+      end
+      plan_used[p][high] = 1;
+      for (int n = 0; n < 15; n++) begin
+        position = (n < high) ? n : plan_lane_position(p, n % 2);
+        plan_sample_right(p, position, random_range(0, 4), (n % 4 < 2) ? 62 : 61);
+      end
+      for (int s = 0; s < SAMPLES; s++)
+        if (plan_place[p][s] == PLACE_CLEAN)
+          plan_place[p][s] = PLACE_EXTREME;
+      return p;
+    endfunction
+
     function int plan_mixed(int errors, int wrong_erasures, int right_erasures, int rho_low, int rho_high);
       int p;
       p = plan_new();
@@ -1036,6 +1100,12 @@
     int stat_miscorrected;
     int stat_late_rail;
     int stat_late_spread;
+    int stat_near_threshold [0:3][0:2][0:1];
+    int stat_first_pending;
+
+    // configuration that the marker holds, and held before this codeword
+    bit [7:0] marker_config;
+    bit [7:0] pk_previous;
 
     function void packer_complete(int c0);
       bit [9:0]  received [0:SYMBOLS-1];
@@ -1050,6 +1120,9 @@
       int        first_count;
       bit        erased [0:SYMBOLS-1];
       bit [7:0]  chosen;
+      bit        listed [0:SYMBOLS-1];
+      int        relation;
+      int        rule_class;
 
       // symbols and reliabilities
       for (int i = 0; i < SYMBOLS; i++) begin
@@ -1099,6 +1172,22 @@
       if (list_displaced)
         stat_displaced++;
 
+      // Symbols at T - 1, T and T + 1, by configuration class (E = 0, T = 0,
+      // T = 63, others) and lane, where the list shows their candidacy
+      rule_class = !chosen[7] ? 0 : (chosen[5:0] == 0) ? 1 : (chosen[5:0] == 63) ? 2 : 3;
+      for (int i = 0; i < SYMBOLS; i++)
+        listed[i] = 0;
+      for (int j = 0; j < list_count; j++)
+        listed[list_pos[j]] = 1;
+      for (int i = 0; i < SYMBOLS; i++) begin
+        relation = list_rel[i] - int'(chosen[5:0]) + 1;
+        if (relation >= 0 && relation <= 2 && (listed[i] || list_count < LIST_SIZE)) begin
+          stat_near_threshold[rule_class][relation][(i % 6 == 5) ? 1 : 0]++;
+          if (i == 0 && listed[0] != (pk_previous[7] && list_rel[0] <= int'(pk_previous[5:0])))
+            stat_first_pending++;
+        end
+      end
+
       // erased second symbols of a beat, rail samples last or all different
       for (int n = 0; n < list_count; n++) begin
         position = list_pos[n];
@@ -1185,6 +1274,8 @@
         else
           foreach (core_configs[n])
             pk_configs.push_back(core_configs[n]);
+        pk_previous = marker_config;
+        marker_config = pk_configs[0];
       end else if (pk_open) begin
         pk_v++;
       end else begin
@@ -1214,6 +1305,7 @@
         pk_open = 0;
         pk_after_last = 0;
         config_touch(CONFIG_RESET);
+        marker_config = CONFIG_RESET;
       end else begin
         packer_beat(cycle - 2);
       end
@@ -2214,12 +2306,39 @@
       require(stat_passed == stat_completed, "every list case correctable");
     endtask
 
-    // marking off, thresholds 0, 1 and 63
+    // Codewords with symbols at the threshold and next to it. Each first
+    // one has symbol 0 at the threshold, which the marker judges by the
+    // pending value. Reliabilities 61 to 63 need rail samples at 63, so
+    // level 1 is lifted near 0, in two steps that keep its samples on the
+    // right side of threshold 1, and threshold 0 then stays at -65 or above.
+    task rule_codewords(bit [7:0] config_value);
+      int threshold;
+      threshold = config_value[5:0];
+      if (threshold <= 22) begin
+        send_codeword(plan_rule(threshold));
+      end else if (threshold >= 62) begin
+        set_targets(-96, -12, 32, 96);
+        wait_ns(SETTLE_NS);
+        set_targets(-96, 2, 32, 96);
+        wait_ns(SETTLE_NS);
+        send_codeword(plan_rail((threshold == 62) ? 4 : 0));
+        send_codeword(plan_rail((threshold == 62) ? 5 : 4));
+        send_codeword(plan_rail((threshold == 62) ? 0 : 5));
+        wait_stimulus();
+        set_targets(-96, -32, 32, 96);
+        wait_ns(SETTLE_NS);
+      end else begin
+        stimulus_fail($sformatf("no rule codewords for threshold %0d", threshold));
+      end
+    endtask
+
+    // marking off, thresholds 0, 1, 62 and 63
     task corner_case(bit [7:0] written, bit [7:0] read_back, int kind);
       int p;
       config_write(written);
       config_expect(read_back);
       wait_ns(SETTLE_NS);
+      rule_codewords(read_back);
       case (kind)
         0: begin
           send_codeword(plan_band(20));
@@ -2245,6 +2364,7 @@
     endtask
 
     task run_config_corners();
+      string where;
       run_start(3, VALID_15_OF_16);
       corner_case(8'h14, 8'h14, 0);
       corner_case(8'h80, 8'h80, 1);
@@ -2258,6 +2378,18 @@
       require(stat_disabled >= 6, "codewords with marking disabled");
       require(stat_threshold_zero >= 3, "codewords with threshold 0");
       require(stat_threshold_max >= 4, "codewords with threshold 63");
+      for (int lane = 0; lane < 2; lane++)
+        for (int relation = 0; relation < 3; relation++) begin
+          where = $sformatf("reliability %s in lane %s", (relation == 0) ? "T - 1" : (relation == 1) ? "T" : "T + 1",
+                            (lane == 1) ? "b" : "a");
+          require(stat_near_threshold[0][relation][lane] >= 1, {where, " with marking disabled"});
+          require(stat_near_threshold[3][relation][lane] >= 1, {where, " at a threshold of 1 to 62"});
+          if (relation > 0)
+            require(stat_near_threshold[1][relation][lane] >= 1, {where, " at threshold 0"});
+          if (relation < 2)
+            require(stat_near_threshold[2][relation][lane] >= 1, {where, " at threshold 63"});
+        end
+      require(stat_first_pending >= 4, "symbol 0 judged by a value that the codeword before did not use");
     endtask
 
     // Core reset at its minimum with the stimulus cut at the fall; a codeword
@@ -2782,6 +2914,13 @@
       stat_miscorrected = 0;
       stat_late_rail = 0;
       stat_late_spread = 0;
+      for (int c = 0; c < 4; c++)
+        for (int r = 0; r < 3; r++)
+          for (int lane = 0; lane < 2; lane++)
+            stat_near_threshold[c][r][lane] = 0;
+      stat_first_pending = 0;
+      marker_config = CONFIG_RESET;
+      pk_previous = CONFIG_RESET;
       checking = 0;
       check_reset_before = 1;
       out_serial = -1;
