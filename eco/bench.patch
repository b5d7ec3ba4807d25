diff -ruN a/model/eland_model.sv b/model/eland_model.sv
--- a/model/eland_model.sv
+++ b/model/eland_model.sv
@@ -56,7 +56,8 @@
     bit [31:0]  index [LANES][INDEX_WORDS];
     bit [3:0]   threshold;
     bit [7:0]   dead_mask;
-    bit         dead_cap;
+    bit         enable;
+    bit         dead_cap;               // CTRL[1], ECO revision
 
     lane_mode_t mode [LANES];
     bit [7:0]   next_tag [LANES];       // first tag after the discarded end-of-event word
@@ -88,6 +89,7 @@
     function void reset();
       threshold = THRESHOLD_RESET;
       dead_mask = '0;
+      enable = 1'b0;
       dead_cap = 1'b0;
       for (int lane = 0; lane < LANES; lane++) begin
         mode[lane] = LANE_DISCARD;
@@ -115,10 +117,20 @@
       index[lane][address] = word;
     endfunction
 
-    function void set_config(bit [3:0] threshold, bit [7:0] dead_mask, bit dead_cap = 1'b0);
+    function void set_config(bit [3:0] threshold, bit [7:0] dead_mask);
       this.threshold = threshold;
       this.dead_mask = dead_mask;
-      this.dead_cap = dead_cap;
+    endfunction
+
+    // CTRL write: enable always follows the data, dead_cap only while drained.
+    function void write_control(bit [31:0] data, bit drained);
+      enable = data[0];
+      if (drained)
+        dead_cap = data[1];
+    endfunction
+
+    function bit [31:0] control_value();
+      return {30'h0, dead_cap, enable};
     endfunction
 
     // Enable set again before the lanes had started: every lane repeats its discard.
diff -ruN a/tb/eland_bench_if.sv b/tb/eland_bench_if.sv
--- a/tb/eland_bench_if.sv
+++ b/tb/eland_bench_if.sv
@@ -118,6 +118,8 @@
   realtime     last_end_time = 0.0;
   bit          record_shows = 1'b0;
   longint      show_edge [int];
+  bit          record_roads = 1'b0;
+  bit [63:0]   recorded_roads [$];
 
   // Transfers are committed at the rising edge, so that a reset asserted between the falling
   // and the rising edge cancels them exactly as it does in the design.
@@ -149,6 +151,8 @@
         problem = model.check_road(road_transfer_word);
         if (problem != "")
           fail(problem);
+        if (record_roads)
+          recorded_roads.push_back(road_transfer_word);
         if (road_transfer_word[63]) begin
           end_words++;
           last_end_time = $realtime;
diff -ruN a/tb/eland_bench_pkg.sv b/tb/eland_bench_pkg.sv
--- a/tb/eland_bench_pkg.sv
+++ b/tb/eland_bench_pkg.sv
@@ -134,13 +134,21 @@
       apb_check(ADDRESS_DEAD_MASK, {24'h0, dead_mask});
     endtask
 
-    task set_enable(bit enable);
+    // A CTRL write. Where the bench cannot tell whether the block is drained it writes
+    // dead_cap unchanged, so that either outcome is the same.
+    task write_control(bit enable, bit dead_cap, bit drained = 1'b0, bit [29:0] unused = '0);
+      bit [31:0] data = {unused, dead_cap, enable};
       if (enable)
         bus.ready_must_be_low = 1'b0;
-      apb_write(ADDRESS_CTRL, {31'h0, enable});
+      apb_write(ADDRESS_CTRL, data);
+      bus.model.write_control(data, drained);
       config_enable = enable;
     endtask
 
+    task set_enable(bit enable);
+      write_control(enable, bus.model.dead_cap);
+    endtask
+
     function bit [15:0] index_address(int lane, int word);
       return ADDRESS_INDEX + 16'(lane << 11) + 16'(word << 2);
     endfunction
@@ -1046,7 +1054,7 @@
             bus.model.set_config(data[3:0], config_dead_mask);
           end
           apb_check(ADDRESS_DEAD_MASK, {24'h0, config_dead_mask});
-          apb_check(ADDRESS_CTRL, 32'h0);
+          apb_check(ADDRESS_CTRL, bus.model.control_value());
         end else begin
           if (done && !write && !error && data !== {28'h0, previous})
             bus.fail($sformatf("offset %0.1f: read cut by the core reset gave %08h without pslverr",
@@ -1318,16 +1326,9 @@
       apb_write(probe_address, probe_word);
     endtask
 
-    task disable_mid_event(bit [3:0] threshold, bit [7:0] dead_mask);
-      bit [31:0] status;
-      bit [31:0] index_word;
-      bit [7:0]  low_bound;
-      bit [7:0]  high_bound;
-      bit [7:0]  stop_tag;
-      longint    words_before [4];
-      int        tries = 0;
-      wait_cycles($urandom_range(200, 50));
-      // Hold the links inside an event, so that the block cannot drain previous the checks below.
+    // Holds the links inside an event, so that the block cannot drain before the checks that follow.
+    task hold_inside_event();
+      int tries = 0;
       do begin
         int offered = 0;
         bus.link_hold = 4'b1111;
@@ -1343,6 +1344,17 @@
         end
         tries++;
       end while (bus.link_hold == 4'b0000 && tries < 50);
+    endtask
+
+    task disable_mid_event(bit [3:0] threshold, bit [7:0] dead_mask);
+      bit [31:0] status;
+      bit [31:0] index_word;
+      bit [7:0]  low_bound;
+      bit [7:0]  high_bound;
+      bit [7:0]  stop_tag;
+      longint    words_before [4];
+      wait_cycles($urandom_range(200, 50));
+      hold_inside_event();
       low_bound = newest_accepted_tag(bus.model.output_tag());
       set_enable(1'b0);
       high_bound = newest_accepted_tag(low_bound);
@@ -1394,7 +1406,7 @@
       apb_write(probe_address, probe_word);
       apb_check(probe_address, probe_word);
       set_threshold(threshold, dead_mask);
-      apb_check(ADDRESS_CTRL, 32'h0);
+      apb_check(ADDRESS_CTRL, bus.model.control_value());
     endtask
 
     // Offers the queued words and waits until every link has taken them.
@@ -1692,8 +1704,10 @@
       apb_check(ADDRESS_THRESHOLD, 32'h9);
       apb_write(ADDRESS_DEAD_MASK, 32'hFFFF_FF5A);
       apb_check(ADDRESS_DEAD_MASK, 32'h5A);
+      // The block is drained here, so the ECO revision takes dead_cap.
       apb_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
-      apb_check(ADDRESS_CTRL, 32'h0);
+      bus.model.write_control(32'hFFFF_FFFE, 1'b1);
+      apb_check(ADDRESS_CTRL, bus.model.control_value());
       apb_check(ADDRESS_HIT_COUNT, 32'h0);
       // Index words of every lane, addressed by paddr[12:11] and [10:2].
       for (int lane = 0; lane < 4; lane++)
@@ -1833,7 +1847,7 @@
       apb_write(ADDRESS_ID, 32'h1, 1'b1);
       apb_check(ADDRESS_THRESHOLD, 32'h6);
       apb_check(ADDRESS_DEAD_MASK, 32'h0);
-      apb_check(ADDRESS_CTRL, 32'h1);
+      apb_check(ADDRESS_CTRL, bus.model.control_value());
       wait_idle();
       check_counters();
       bus.end_case();
@@ -2095,6 +2109,276 @@
         short_events_rate();
     endtask
 
+    // ECO REVISION
+    // A directed pattern is the only valid entry of its cell on every layer, from superstrip 40
+    // on, so that each of its hits updates it alone.
+    int        directed_superstrip [int];
+    bit [7:0]  sent_flags [int];
+    bit [23:0] sent_slots [int];                   // slot of the first hit on each layer
+
+    function void place_pattern(int pattern);
+      int superstrip = 40 + directed_superstrip.num();
+      directed_superstrip[pattern] = superstrip;
+      for (int layer = 0; layer < 8; layer++) begin
+        for (int position = 0; position < 8; position++)
+          cell_entry[layer][superstrip][position] = make_entry(1'b0, 2'($urandom_range(3, 0)),
+                                                               2'($urandom_range(3, 0)), 9'($urandom()));
+        cell_entry[layer][superstrip][pattern % 8] = make_entry(1'b1, 2'($urandom_range(3, 0)),
+                                                                2'($urandom_range(3, 0)), 9'(pattern));
+        cell_used[layer][superstrip] = 1'b1;
+      end
+    endfunction
+
+    task begin_directed_event();
+      bus.recorded_roads.delete();
+      bus.record_roads = 1'b1;
+      foreach (directed_superstrip[pattern]) begin
+        sent_flags[pattern] = '0;
+        sent_slots[pattern] = '0;
+      end
+    endtask
+
+    // Offers one hit at a time, each after the previous one has left its bank's update stage, so
+    // that the pattern's updates happen in the order given, across lanes too.
+    task send_updates(int pattern, int layers [$]);
+      foreach (layers[i]) begin
+        int layer = layers[i];
+        int superstrip = directed_superstrip[pattern];
+        bit [15:0] entry = cell_entry[layer][superstrip][pattern % 8];
+        bit [2:0] slot = $urandom_range(7, 0);
+        bit [7:0] flags = sent_flags[pattern];
+        bit [23:0] slots = sent_slots[pattern];
+        bus.link_queue[layer / 2].push_back(make_hit(traffic_tag, 3'(layer), 6'(superstrip),
+                                                     matching_fine(entry), slot));
+        if (!flags[layer]) begin
+          flags[layer] = 1'b1;
+          slots[3 * layer +: 3] = slot;
+        end
+        sent_flags[pattern] = flags;
+        sent_slots[pattern] = slots;
+        wait_links_taken();
+        wait_cycles(20);
+      end
+    endtask
+
+    task end_directed_event();
+      for (int lane = 0; lane < 4; lane++)
+        bus.link_queue[lane].push_back(make_end(traffic_tag));
+      traffic_tag++;
+      wait_idle(2000, "directed event");
+      bus.record_roads = 1'b0;
+    endtask
+
+    // Exactly one road of the pattern in the event, with these flags and count and the slots of
+    // the first hits, or none when flags is 0.
+    function void check_directed_road(int pattern, bit [7:0] flags, bit [3:0] count);
+      int found = 0;
+      bit [23:0] slots = '0;
+      for (int layer = 0; layer < 8; layer++)
+        if (flags[layer])
+          slots[3 * layer +: 3] = sent_slots[pattern][3 * layer +: 3];
+      foreach (bus.recorded_roads[i]) begin
+        road_t road = bus.recorded_roads[i];
+        if (road.end_of_event || road.pattern != 9'(pattern))
+          continue;
+        found++;
+        if (road.flags != flags || road.count != count || road.slots != slots)
+          bus.fail($sformatf("dead_cap %0b: pattern %0d fired with flags %02h count %0d slots %06h, expected flags %02h count %0d slots %06h",
+                             bus.model.dead_cap, pattern, road.flags, road.count, road.slots, flags,
+                             count, slots));
+      end
+      if (flags == '0 && found != 0)
+        bus.fail($sformatf("dead_cap %0b: pattern %0d fired, expected no road", bus.model.dead_cap,
+                           pattern));
+      else if (flags != '0 && found != 1)
+        bus.fail($sformatf("dead_cap %0b: pattern %0d gave %0d roads, expected one",
+                           bus.model.dead_cap, pattern, found));
+    endfunction
+
+    task check_stopping();
+      bit [31:0] status;
+      apb_read(ADDRESS_STATUS, status);
+      if (status[0] || !status[1] || !status[2])
+        bus.fail($sformatf("STATUS %08h while stopping", status));
+    endtask
+
+    task hold_for_control_writes();
+      hold_inside_event();
+      if (bus.link_hold != 4'b1111)
+        bus.fail("the links could not be held inside an event");
+    endtask
+
+    // At threshold 7 with layers 2 and 5 dead the base count needs five of the six live layers
+    // and the ECO count all six. Patterns 303 and 404 also have hits on the dead layers.
+    task eco_two_dead_layers();
+      int five_live [$] = '{0, 1, 3, 4, 6};
+      int six_live [$] = '{0, 1, 3, 4, 6, 7};
+      int five_live_dead [$] = '{2, 0, 1, 5, 3, 4, 7};
+      int six_live_dead [$] = '{0, 2, 1, 3, 4, 6, 5, 7};
+      bus.begin_case("eco_threshold_7_two_dead_layers");
+      set_threshold(4'd7, 8'b0010_0100);
+      for (int dead_cap = 0; dead_cap < 2; dead_cap++) begin
+        if (dead_cap == 1) begin
+          set_enable(1'b0);
+          wait_drained();
+        end
+        write_control(1'b1, dead_cap[0], 1'b1);
+        apb_check(ADDRESS_CTRL, {30'h0, dead_cap[0], 1'b1});
+        if (dead_cap == 0) begin
+          queue_preamble();
+          wait_idle(2000, "alignment");
+        end
+        begin_directed_event();
+        send_updates(101, five_live);
+        send_updates(202, six_live);
+        send_updates(303, five_live_dead);
+        send_updates(404, six_live_dead);
+        end_directed_event();
+        if (dead_cap == 0) begin
+          check_directed_road(101, 8'h5B, 4'd7);
+          check_directed_road(202, 8'h5B, 4'd7);
+          check_directed_road(303, 8'hBF, 4'd7);
+          check_directed_road(404, 8'h5F, 4'd7);
+        end else begin
+          check_directed_road(101, 8'h00, 4'd0);
+          check_directed_road(202, 8'hDB, 4'd7);
+          check_directed_road(303, 8'h00, 4'd0);
+          check_directed_road(404, 8'hFF, 4'd7);
+        end
+      end
+      check_counters();
+      bus.end_case();
+    endtask
+
+    // CTRL writes while the block runs and while it stops. Two dead layers at threshold 5 make
+    // the ECO count need four live layers where the base count needs three, so the roads show
+    // which dead_cap the banks use.
+    task eco_control_writes();
+      bus.begin_case("eco_control_writes_while_running_dead_cap_1");
+      set_enable(1'b0);
+      wait_drained();
+      set_threshold(4'd5, 8'b1000_0001);
+      write_control(1'b1, 1'b1, 1'b1);
+      apb_check(ADDRESS_CTRL, 32'h3);
+      queue_equal_events(24, 6, 3);
+      wait_cycles(150);
+      write_control(1'b1, 1'b0, 1'b0, 30'($urandom()));
+      apb_check(ADDRESS_CTRL, 32'h3);
+      write_control(1'b1, 1'b1, 1'b0);
+      apb_check(ADDRESS_CTRL, 32'h3);
+      hold_for_control_writes();
+      write_control(1'b0, 1'b0, 1'b0);
+      apb_check(ADDRESS_CTRL, 32'h2);
+      check_stopping();
+      write_control(1'b0, 1'b1, 1'b0, 30'($urandom()));
+      apb_check(ADDRESS_CTRL, 32'h2);
+      write_control(1'b0, 1'b0, 1'b0);
+      apb_check(ADDRESS_CTRL, 32'h2);
+      check_stopping();
+      bus.link_hold = 4'b0000;
+      wait_drained();
+      apb_check(ADDRESS_CTRL, 32'h2);
+      bus.end_case();
+
+      bus.begin_case("eco_control_writes_while_running_dead_cap_0");
+      write_control(1'b0, 1'b0, 1'b1);
+      apb_check(ADDRESS_CTRL, 32'h0);
+      set_enable(1'b1);
+      queue_equal_events(16, 6, 3);
+      wait_cycles(100);
+      write_control(1'b1, 1'b1, 1'b0, 30'($urandom()));
+      apb_check(ADDRESS_CTRL, 32'h1);
+      hold_for_control_writes();
+      write_control(1'b0, 1'b1, 1'b0);
+      apb_check(ADDRESS_CTRL, 32'h0);
+      check_stopping();
+      // Enable set again before the drain: the block runs on and dead_cap is kept.
+      write_control(1'b1, 1'b1, 1'b0);
+      apb_check(ADDRESS_CTRL, 32'h1);
+      bus.link_hold = 4'b0000;
+      wait_idle();
+      check_counters();
+      check_running_status();
+      bus.end_case();
+    endtask
+
+    // At threshold 3 with layers 2, 5 and 6 dead the first hit, on dead layer 2, brings the base
+    // count to 3. The ECO count reaches 3 on the second live layer, and the later hits give no
+    // second road. Pattern 150 is hit on dead layers only.
+    task eco_dead_layers_first();
+      int dead_first [$] = '{2, 0, 3, 5, 4, 6};
+      int dead_only [$] = '{2, 5, 6};
+      bus.begin_case("eco_threshold_reached_by_dead_layers");
+      for (int dead_cap = 1; dead_cap >= 0; dead_cap--) begin
+        set_enable(1'b0);
+        wait_drained();
+        if (dead_cap == 1)
+          set_threshold(4'd3, 8'b0110_0100);
+        write_control(1'b1, dead_cap[0], 1'b1);
+        apb_check(ADDRESS_CTRL, {30'h0, dead_cap[0], 1'b1});
+        begin_directed_event();
+        send_updates(77, dead_first);
+        send_updates(150, dead_only);
+        end_directed_event();
+        if (dead_cap == 1) begin
+          check_directed_road(77, 8'h0D, 4'd3);
+          check_directed_road(150, 8'h00, 4'd0);
+        end else begin
+          check_directed_road(77, 8'h04, 4'd3);
+          check_directed_road(150, 8'h04, 4'd3);
+        end
+      end
+      check_counters();
+      bus.end_case();
+    endtask
+
+    // Random traffic with dead_cap set, from no dead layer to all eight, and thresholds that the
+    // ECO count can never reach.
+    task eco_thresholds_and_masks();
+      bit [3:0] thresholds [8] = '{4'd7, 4'd4, 4'd1, 4'd2, 4'd9, 4'd15, 4'd6, 4'd3};
+      bit [7:0] masks [8] = '{8'h24, 8'h1F, 8'hFF, 8'hFF, 8'hFF, 8'h66, 8'h00, 8'h81};
+      foreach (thresholds[i]) begin
+        bus.begin_case($sformatf("eco_dead_cap_threshold_%0d_dead_mask_%02h", thresholds[i],
+                                 masks[i]));
+        wait_drained_after_disable();
+        set_threshold(thresholds[i], masks[i]);
+        write_control(1'b1, 1'b1, 1'b1);
+        queue_equal_events(3, 6, 2);
+        wait_idle();
+        check_counters();
+        bus.end_case();
+      end
+    endtask
+
+    task test_eco();
+      build_pool(4, 0, CARE_MIXED);
+      place_pattern(101);
+      place_pattern(202);
+      place_pattern(303);
+      place_pattern(404);
+      place_pattern(77);
+      place_pattern(150);
+
+      bus.begin_case("eco_control_writes_while_drained");
+      load_cells();
+      check_index_readback(4);
+      write_control(1'b0, 1'b1, 1'b1, 30'($urandom()));
+      apb_check(ADDRESS_CTRL, 32'h2);
+      write_control(1'b0, 1'b0, 1'b1, 30'($urandom()));
+      apb_check(ADDRESS_CTRL, 32'h0);
+      write_control(1'b0, 1'b1, 1'b1);
+      apb_check(ADDRESS_CTRL, 32'h2);
+      write_control(1'b0, 1'b0, 1'b1);
+      apb_check(ADDRESS_CTRL, 32'h0);
+      apb_check(ADDRESS_STATUS, 32'h1);
+      bus.end_case();
+
+      eco_two_dead_layers();
+      eco_control_writes();
+      eco_dead_layers_first();
+      eco_thresholds_and_masks();
+    endtask
+
     // MAIN
     task run();
       int seed;
@@ -2117,6 +2401,7 @@
         "control": begin bus.cycle_limit = 80000; test_control(); end
         "errors": begin bus.cycle_limit = 60000; test_errors(); end
         "review": begin bus.cycle_limit = 120000; test_review(); end
+        "eco": begin bus.cycle_limit = 80000; test_eco(); end
         default: bus.fail($sformatf("unknown test %s", bus.test_name));
       endcase
       bus.finish_bench();
