diff -ruN a/model/rip_group_model.sv b/model/rip_group_model.sv
--- a/model/rip_group_model.sv
+++ b/model/rip_group_model.sv
@@ -66,6 +66,7 @@
     int            apb_tile;
     int            apb_word;
     rip_setting    apb_settings[$];
+    rip_setting    apb_controls[$];
     int            apb_transfers;
 
     function new();
@@ -346,20 +347,21 @@
           target = TARGET_ERROR;
         else if (word_writable(word))
           target = TARGET_BROADCAST;
-        else
+        else if (word == 0)
           target = TARGET_OPEN;
       end else if (address >= 16'h8000) begin
         tile = (address - 16'h8000) >> 12;
         word = (address & 16'h0fff) >> 2;
         if (word == 0)
           target = write ? TARGET_OPEN : TARGET_TILE;
-        else if (word <= 5 || word_writable(word))
+        else if (word_writable(word))
           target = TARGET_TILE;
       end
     endfunction
 
     function bit word_writable(int word);
-      return (word >= 1 && word <= 5) || (word >= 16'h100 && word < 16'h100 + (1 << address_bits));
+      return (word >= 1 && word <= CONTROL_WORD)
+             || (word >= 16'h100 && word < 16'h100 + (1 << address_bits));
     endfunction
 
     function bit overlaps_reset(int first, int last, output bit certain);
@@ -389,6 +391,7 @@
       apb_data = data;
       apb_start = cycle;
       apb_settings.delete();
+      apb_controls.delete();
       decode(address, write, apb_target, apb_tile, apb_word);
       if (!write)
         return;
@@ -402,17 +405,29 @@
           apb_settings.push_back(common.threshold);
         end
         TARGET_TILE, TARGET_BROADCAST:
-          if (apb_word >= 16'h100)
-            foreach (tiles[t])
-              if (apb_target == TARGET_BROADCAST || t == apb_tile) begin
+          foreach (tiles[t])
+            if (apb_target == TARGET_BROADCAST || t == apb_tile) begin
+              if (apb_word >= 16'h100) begin
                 setting = tiles[t].route[apb_word - 16'h100];
                 setting.write(data & 255, cycle);
                 apb_settings.push_back(setting);
-              end
+              end else if (apb_word == CONTROL_WORD)
+                apb_controls.push_back(tiles[t].control);
+            end
         default: ;
       endcase
     endfunction
 
+    // A CONTROL write opens its window at the access phase, since heads
+    // presented before it must still take the old value.
+    function void apb_access(int cycle);
+      foreach (apb_controls[s]) begin
+        apb_controls[s].write(apb_data & 1, cycle);
+        apb_settings.push_back(apb_controls[s]);
+      end
+      apb_controls.delete();
+    endfunction
+
     function void apb_end(int cycle, logic [31:0] read_data, bit slave_error);
       bit in_reset;
       bit certain;
@@ -514,7 +529,9 @@
             if (read_data[31:16] != 0 || int'(read_data) < low || int'(read_data) > high)
               error(cycle, $sformatf("%s: tile %0d register %0d read %0d, expected %0d to %0d",
                                      name, apb_tile, apb_word, read_data, low, high));
-          end else
+          end else if (apb_word == CONTROL_WORD)
+            check_setting(cycle, tile.control, read_data, name);
+          else
             check_setting(cycle, tile.route[apb_word - 16'h100], read_data, name);
         end
         default: ;
diff -ruN a/model/rip_model_pkg.sv b/model/rip_model_pkg.sv
--- a/model/rip_model_pkg.sv
+++ b/model/rip_model_pkg.sv
@@ -7,7 +7,8 @@
   localparam int COUNT_CEILING = 1023;
   localparam int COUNT_SHOWN = 63;
   localparam int MAX_ROUTE_ENTRIES = 256;
-  localparam logic [31:0] ID_VALUE = 32'h5249_5001;
+  localparam logic [31:0] ID_VALUE = 32'h5249_5002;
+  localparam int CONTROL_WORD = 6;
 
   // flit timing, in cycles after the link cycle
   localparam int BODY_REQUEST = 3;
@@ -60,6 +61,7 @@
     int phase;
     int entry;
     bit eligible;
+    bit nonmin_without_control;
   } route_option_t;
 
   typedef struct {
@@ -67,6 +69,7 @@
     int destination;
     bit nonmin;
     bit eligible;
+    bit nonmin_without_control;
   } head_record_t;
 
   function automatic logic [31:0] flit_crc(logic [1:0] vc, logic head, logic tail,
diff -ruN a/model/rip_tile_model.sv b/model/rip_tile_model.sv
--- a/model/rip_tile_model.sv
+++ b/model/rip_tile_model.sv
@@ -43,6 +43,7 @@
     int          address_bits;
     rip_common   common;
     rip_setting  route[MAX_ROUTE_ENTRIES];
+    rip_setting  control;
 
     tile_state_t state;
     int          stop_cycle;
@@ -88,6 +89,7 @@
       address_bits = 7;
       for (int e = 0; e < MAX_ROUTE_ENTRIES; e++)
         route[e] = new(0);
+      control = new(0);
       crc_errors = new();
       overruns = new();
       discards = new();
@@ -148,7 +150,9 @@
 
     // resets
 
+    // CONTROL may clear in any cycle of rst_n, and is 0 once it has ended
     function void stop(int cycle);
+      control.write(0, cycle);
       if (state == TILE_RUN) begin
         state = TILE_STOPPING;
         stop_cycle = cycle;
@@ -159,6 +163,7 @@
     endfunction
 
     function void release_reset(int cycle);
+      control.settle(cycle);
       if (state == TILE_STOPPING)
         enter_reset(cycle);
       state = TILE_STARTING;
@@ -335,6 +340,7 @@
       int candidates[$];
       int adaptive_values[$];
       int threshold_values[$];
+      int control_values[$];
       int read_cycle;
       int count_cycle;
       int select_cycle;
@@ -354,6 +360,9 @@
       common.adaptive.possible(select_cycle, adaptive_values);
       common.threshold.possible(select_cycle, threshold_values);
 
+      // the window of a CONTROL write is kept in link cycles
+      control.possible(packet.link_cycle, control_values);
+
       foreach (minimal[m]) begin
         foreach (phases[p]) begin
           lfsr = lfsr_at(read_cycle, phases[p]);
@@ -382,19 +391,21 @@
                   congested_values.push_back(0);
                   congested_values.push_back(1);
                 end
-                foreach (congested_values[g]) begin
-                  option.minport = minimal[m].minport;
-                  option.miss = minimal[m].miss;
-                  option.phase = phases[p];
-                  option.entry = minimal[m].entry;
-                  option.eligible = adaptive_values[a][0] && min_valid && min_adaptive
-                                    && cand_valid && cand_port != minimal[m].minport;
-                  option.nonmin = adaptive_values[a][0] && min_valid && min_adaptive
-                                  && cand_valid && cand_port != minimal[m].minport
-                                  && congested_values[g];
-                  option.port = option.nonmin ? cand_port : minimal[m].minport;
-                  add_option(packet, option);
-                end
+                foreach (congested_values[g])
+                  foreach (control_values[h]) begin
+                    bit usable;
+                    usable = adaptive_values[a][0] && min_valid && min_adaptive && cand_valid
+                             && cand_port != minimal[m].minport;
+                    option.minport = minimal[m].minport;
+                    option.miss = minimal[m].miss;
+                    option.phase = phases[p];
+                    option.entry = minimal[m].entry;
+                    option.nonmin_without_control = usable && congested_values[g];
+                    option.eligible = usable && !control_values[h][0];
+                    option.nonmin = option.nonmin_without_control && !control_values[h][0];
+                    option.port = option.nonmin ? cand_port : minimal[m].minport;
+                    add_option(packet, option);
+                  end
               end
         end
       end
@@ -495,8 +506,11 @@
           record.destination = entry.packet.destination;
           record.nonmin = nonmin;
           record.eligible = 1;
-          foreach (entry.packet.options[o])
+          record.nonmin_without_control = 1;
+          foreach (entry.packet.options[o]) begin
             record.eligible &= entry.packet.options[o].eligible;
+            record.nonmin_without_control &= entry.packet.options[o].nonmin_without_control;
+          end
           head_log.push_back(record);
         end
       end else if (!entry.packet.route_known() || entry.packet.options[0].port != port
diff -ruN a/tb/rip_top_tb.sv b/tb/rip_top_tb.sv
--- a/tb/rip_top_tb.sv
+++ b/tb/rip_top_tb.sv
@@ -830,6 +830,8 @@
       model.apb_begin(cycle, write, address, data);
     @(negedge apb_clk);
     apb_penable <= 1;
+    if (judged)
+      model.apb_access(cycle);
     waits = 0;
     forever begin
       #4.0;
@@ -1872,7 +1874,9 @@
     apb_transfer(0, 16'h0500, 0, read_data, slave_error);
     apb_transfer(0, 16'h2000, 0, read_data, slave_error);
     apb_transfer(0, broadcast_address(16'h100), 0, read_data, slave_error);
-    apb_transfer(0, tile_address(1, 6), 0, read_data, slave_error);
+    apb_transfer(0, tile_address(1, 7), 0, read_data, slave_error);
+    apb_transfer(1, tile_address(1, 7), 1, read_data, slave_error);
+    apb_transfer(1, broadcast_address(7), 1, read_data, slave_error);
     apb_transfer(1, tile_address(1, 16'h0ff), 1, read_data, slave_error);
     apb_transfer(0, tile_address(6, 16'h100 + (1 << address_bits)), 0, read_data, slave_error);
     apb_transfer(1, tile_address(7, 16'h3ff), 3, read_data, slave_error);
@@ -2238,6 +2242,7 @@
     for (int t = 0; t < TILES; t++) begin
       apb_check(tile_address(t, 1));
       apb_check(tile_address(t, 3));
+      apb_check(tile_address(t, CONTROL_WORD));
       apb_check(tile_address(t, 16'h100));
     end
 
@@ -2258,6 +2263,370 @@
     finish_run();
   endtask
 
+  // minimal-only routing per tile (CONTROL)
+
+  localparam int HELD_TILE = 0;
+  localparam int SECOND_HELD_TILE = 6;
+  localparam int HOT_ENTRIES = 4;
+  localparam int HOT_BASE = 40;
+  localparam int COLD_PORTS = 16;
+  localparam int CONTROL_THRESHOLD = 20;
+  localparam int CONTROL_TAKEN = 50;
+
+  // entries below HOT_ENTRIES lead to outputs that other groups keep
+  // congested, and the others to idle outputs, which serve as candidates
+  task automatic program_control_routes(int count);
+    for (int e = 0; e < count; e++)
+      apb_write(broadcast_address(16'h100 + e), e < HOT_ENTRIES ? route_value(HOT_BASE + e, 1, 1)
+                                                                : route_value(e % COLD_PORTS, 1, 1));
+  endtask
+
+  task automatic congest(int delta, int repeats);
+    for (int c = 0; c < repeats; c++)
+      for (int k = 0; k < HOT_ENTRIES; k++)
+        others.add_delta(cycle + 2 + c, HOT_BASE + k, delta);
+    wait_cycles(repeats + 8);
+  endtask
+
+  function void start_head_logs();
+    foreach (model.tiles[t]) begin
+      model.tiles[t].log_heads = 1;
+      model.tiles[t].head_log.delete();
+    end
+  endfunction
+
+  function automatic void count_heads(int tile, output int nonmin, output int held);
+    nonmin = 0;
+    held = 0;
+    foreach (model.tiles[tile].head_log[h]) begin
+      nonmin += model.tiles[tile].head_log[h].nonmin;
+      held += model.tiles[tile].head_log[h].nonmin_without_control
+              && !model.tiles[tile].head_log[h].nonmin;
+    end
+  endfunction
+
+  // Only a head that would go nonminimal without CONTROL shows which value it
+  // took. Gives the link cycles of the first head that took the new value and
+  // of the last head before it that took the old one.
+  function automatic void control_boundary(int tile, bit value, output int first_new,
+                                           output int last_old);
+    head_record_t heads[$];
+    foreach (model.tiles[tile].head_log[h])
+      if (model.tiles[tile].head_log[h].nonmin_without_control)
+        heads.push_back(model.tiles[tile].head_log[h]);
+    heads.sort(record) with (record.link_cycle);
+    last_old = -1;
+    first_new = -1;
+    foreach (heads[h])
+      if (heads[h].nonmin != value) begin
+        if (first_new < 0)
+          first_new = heads[h].link_cycle;
+      end else begin
+        if (first_new >= 0)
+          model.error(cycle, $sformatf("tile %0d: the head of link cycle %0d took the old CONTROL after the head of cycle %0d took the new",
+                                       tile, heads[h].link_cycle, first_new));
+        last_old = heads[h].link_cycle;
+      end
+  endfunction
+
+  // The top checks the core reset after the fifth clk edge that follows the
+  // apb_clk edge sampling the access phase, and its configuration register
+  // puts the request on every cfg_in at the next edge. The tile rule then sets
+  // the first link cycle of the new value to the cycle that edge opens. A
+  // synchronizer resolves late in simulation only when the two edges coincide,
+  // and the request is then allowed one cycle later.
+  localparam int CONFIG_EDGE = 6;
+  localparam real EDGE_COINCIDENCE_NS = 0.005;
+
+  int  access_edge_cycle;
+  bit  access_edge_close;
+  bit  access_phase_seen;
+  real clk_edge_time;
+
+  always @(posedge clk)
+    clk_edge_time = $realtime;
+
+  always @(posedge apb_clk) begin
+    if (apb_psel && apb_penable && !access_phase_seen) begin
+      access_edge_cycle = cycle;
+      access_edge_close = $realtime - clk_edge_time < EDGE_COINCIDENCE_NS
+                          || $realtime - clk_edge_time > period_ns - EDGE_COINCIDENCE_NS;
+    end
+    access_phase_seen = apb_psel && apb_penable;
+  end
+
+  // the core and counter resets end in the clk cycle before the setup phase
+  // of a CONTROL read, which must complete and read the expected value
+  task automatic release_with_read(bit core, int tile, bit expected);
+    logic [31:0] read_data;
+    bit slave_error;
+    @(posedge apb_clk);
+    #(4.9 - period_ns);
+    fork
+      begin
+        if (core)
+          core_reset_request = 0;
+        else
+          counter_reset_request = 0;
+        @(negedge clk);
+      end
+      apb_transfer(0, tile_address(tile, CONTROL_WORD), 0, read_data, slave_error);
+    join
+    if (slave_error || read_data != expected)
+      model.error(cycle, $sformatf("first access after %s: CONTROL of tile %0d read %0d with apb_pslverr %0d, expected %0d",
+                                   core ? "rst_n" : "cnt_rst_n", tile, read_data, slave_error, expected));
+  endtask
+
+  task automatic run_control();
+    logic [31:0] read_data;
+    bit slave_error;
+    bit held[TILES];
+    bit values[8] = '{0, 1, 0, 1, 0, 1, 1, 0};
+    int sharp_boundaries[2];
+    int nonmin;
+    int held_heads;
+    int fewest = -1;
+    wrck_running = 1;
+    power_up();
+    // no traffic has run since the counter reset, so every count is zero
+    model.counts_settled(cycle);
+
+    // register map, one tile and all
+    apb_check(ADDRESS_ID);
+    check_tile_registers(CONTROL_WORD, CONTROL_WORD);
+    apb_write(tile_address(HELD_TILE, CONTROL_WORD), 32'hffff_ffff);
+    check_tile_registers(CONTROL_WORD, CONTROL_WORD);
+    apb_write(tile_address(HELD_TILE, CONTROL_WORD), 32'hffff_fffe);
+    apb_check(tile_address(HELD_TILE, CONTROL_WORD));
+    apb_write(broadcast_address(CONTROL_WORD), 1);
+    check_tile_registers(CONTROL_WORD, CONTROL_WORD);
+    apb_write(tile_address(SECOND_HELD_TILE, CONTROL_WORD), 0);
+    check_tile_registers(CONTROL_WORD, CONTROL_WORD);
+    apb_write(broadcast_address(CONTROL_WORD), 32'h0000_fffe);
+    check_tile_registers(CONTROL_WORD, CONTROL_WORD);
+    apb_transfer(0, broadcast_address(CONTROL_WORD), 0, read_data, slave_error);
+    apb_transfer(0, tile_address(2, CONTROL_WORD + 1), 0, read_data, slave_error);
+    apb_transfer(1, tile_address(2, CONTROL_WORD + 1), 1, read_data, slave_error);
+    apb_transfer(1, broadcast_address(CONTROL_WORD + 1), 1, read_data, slave_error);
+    apb_check(tile_address(2, CONTROL_WORD));
+
+    // the words beside CONTROL and the route entry at the same low offset
+    apb_write(tile_address(3, 16'h100 + CONTROL_WORD), route_value(1, 1, 1));
+    apb_write(tile_address(3, 5), 1);
+    apb_write(tile_address(3, 4), 1);
+    apb_check(tile_address(3, CONTROL_WORD));
+    apb_write(tile_address(3, CONTROL_WORD), 1);
+    apb_check(tile_address(3, 16'h100 + CONTROL_WORD));
+    apb_write(tile_address(3, 5), 0);
+    apb_write(tile_address(3, 16'h100 + CONTROL_WORD), route_value(0, 0, 0));
+    apb_check(tile_address(3, CONTROL_WORD));
+    apb_write(tile_address(3, CONTROL_WORD), 0);
+    check_tile_registers(CONTROL_WORD, CONTROL_WORD);
+
+    // one tile held minimal under congestion while the others adapt
+    program_control_routes(1 << address_bits);
+    apb_write(ADDRESS_ADAPTIVE, 1);
+    apb_write(ADDRESS_THRESHOLD, CONTROL_THRESHOLD);
+    congest(56, 3);
+    apb_write(tile_address(HELD_TILE, CONTROL_WORD), 1);
+    apb_write(broadcast_address(16'h100 + HOT_ENTRIES), route_value(HOT_BASE, 1, 0));
+    apb_write(broadcast_address(4), 0);
+    apb_write(broadcast_address(5), 0);
+    destinations(0, HOT_ENTRIES + 1);
+    start_head_logs();
+    grant_mode(GRANT_RANDOM, 70);
+    traffic(1, 100, 1, 4);
+    wait_cycles(600);
+    drain();
+    apb_check(ADDRESS_ADAPTIVE);
+    for (int t = 0; t < TILES; t++) begin
+      count_heads(t, nonmin, held_heads);
+      if (t == HELD_TILE && (nonmin != 0 || held_heads < CONTROL_TAKEN))
+        model.error(cycle, $sformatf("held tile %0d: %0d nonminimal heads, %0d kept minimal by CONTROL",
+                                     t, nonmin, held_heads));
+      if (t != HELD_TILE && nonmin < CONTROL_TAKEN)
+        model.error(cycle, $sformatf("tile %0d took only %0d nonminimal routes beside a held tile", t,
+                                     nonmin));
+      if (t == HELD_TILE)
+        $display("held tile %0d: %0d of %0d heads kept minimal by CONTROL", t, held_heads,
+                 model.tiles[t].head_log.size());
+      else if (fewest < 0 || nonmin < fewest)
+        fewest = nonmin;
+      apb_read(tile_address(t, 5), read_data);
+      if ((t == HELD_TILE) != (read_data == 0))
+        model.error(cycle, $sformatf("tile %0d NONMIN is %0d with CONTROL %0d", t, read_data,
+                                     t == HELD_TILE));
+      apb_read(tile_address(t, 4), read_data);
+      if (read_data == 0)
+        model.error(cycle, $sformatf("tile %0d counted no ROUTE_MISSES with CONTROL %0d", t,
+                                     t == HELD_TILE));
+    end
+    $display("every other tile took at least %0d nonminimal routes", fewest);
+    apb_write(broadcast_address(16'h100 + HOT_ENTRIES), route_value(HOT_ENTRIES, 1, 1));
+    destinations(0, HOT_ENTRIES);
+
+    // writes in mid-traffic, with a head on every link in every cycle, judged
+    // by the model against the window at the APB ports and here against the
+    // cycle at the tile's cfg_in
+    foreach (held[t])
+      held[t] = t == HELD_TILE;
+    traffic(1, 100, 1, 1);
+    grant_mode(GRANT_NOW);
+    wait_cycles(60);
+    foreach (values[w]) begin
+      bit broadcast;
+      int first_new;
+      int last_old;
+      int request_cycle;
+      int late_cycles;
+      int ready_cycle;
+      int boundary;
+      int boundary_tile;
+      int sharp_tiles;
+      broadcast = w >= 6;
+      boundary = -1;
+      sharp_tiles = 0;
+      start_head_logs();
+      wait_cycles($urandom_range(20, 5));
+      apb_write(broadcast ? broadcast_address(CONTROL_WORD) : tile_address(HELD_TILE, CONTROL_WORD),
+                values[w]);
+      request_cycle = access_edge_cycle + CONFIG_EDGE;
+      late_cycles = access_edge_close ? 1 : 0;
+      ready_cycle = model.tiles[HELD_TILE].control.last_cycle;
+      wait_cycles(40);
+      for (int t = 0; t < TILES; t++) begin
+        if (!(broadcast || t == HELD_TILE) || held[t] == values[w])
+          continue;
+        held[t] = values[w];
+        control_boundary(t, values[w], first_new, last_old);
+        if (first_new < 0) begin
+          model.error(cycle, $sformatf("tile %0d: no head took CONTROL %0d", t, values[w]));
+          continue;
+        end
+        if (first_new < request_cycle || last_old > request_cycle + late_cycles - 1)
+          model.error(cycle, $sformatf("tile %0d: CONTROL %0d from the head of link cycle %0d, last old head in cycle %0d, request on cfg_in in cycle %0d",
+                                       t, values[w], first_new, last_old, request_cycle));
+        if (last_old != first_new - 1)
+          continue;
+        sharp_boundaries[values[w]]++;
+        if (!broadcast)
+          $display("CONTROL %0d on tile %0d: request on cfg_in in cycle %0d, first head in link cycle %0d (selector cycle %0d), apb_pready %0d cycles later",
+                   values[w], t, request_cycle, first_new, first_new + SELECT_CYCLE,
+                   ready_cycle - first_new);
+        if (boundary < 0) begin
+          boundary = first_new;
+          boundary_tile = t;
+        end else if (first_new != boundary)
+          model.error(cycle, $sformatf("broadcast CONTROL reached tile %0d from link cycle %0d, tile %0d from %0d",
+                                       t, first_new, boundary_tile, boundary));
+        sharp_tiles++;
+      end
+      if (broadcast) begin
+        if (sharp_tiles == 0)
+          model.error(cycle, $sformatf("no tile met heads in adjacent link cycles at the boundary of a broadcast CONTROL %0d",
+                                       values[w]));
+        else
+          $display("broadcast CONTROL %0d on %0d tiles: request on cfg_in in cycle %0d, first head in link cycle %0d",
+                   values[w], sharp_tiles, request_cycle, boundary);
+      end
+    end
+    for (int v = 0; v < 2; v++)
+      if (sharp_boundaries[v] == 0)
+        model.error(cycle, $sformatf("no boundary of CONTROL %0d met heads in adjacent link cycles", v));
+
+    // apb_rst_n, cnt_rst_n and test_wrstn alone in mid-traffic leave CONTROL as it is
+    apb_write(tile_address(HELD_TILE, CONTROL_WORD), 1);
+    apb_write(tile_address(SECOND_HELD_TILE, CONTROL_WORD), 1);
+    grant_mode(GRANT_RANDOM, 70);
+    traffic(1, 100, 1, 4);
+    wait_cycles(100);
+
+    // apb_rst_n ends 1 ns before a falling edge of apb_clk, so that the first
+    // rising edge after it already samples the next setup phase
+    @(posedge apb_clk);
+    #4.0;
+    apb_rst_n = 0;
+    #60.0;
+    apb_rst_n = 1;
+    apb_check(tile_address(HELD_TILE, CONTROL_WORD));
+    apb_check(tile_address(SECOND_HELD_TILE, CONTROL_WORD));
+    wait_cycles(100);
+
+    // apb_rst_n in the middle of a CONTROL write leaves either value, which
+    // the read after it fixes for the model
+    fork
+      apb_transfer(1, tile_address(SECOND_HELD_TILE, CONTROL_WORD), 0, read_data, slave_error);
+      begin
+        @(posedge apb_penable);
+        #12.0;
+        apb_rst_n = 0;
+        #60.0;
+        apb_rst_n = 1;
+      end
+    join
+    apb_check(tile_address(SECOND_HELD_TILE, CONTROL_WORD));
+    apb_write(tile_address(SECOND_HELD_TILE, CONTROL_WORD), 1);
+    wait_cycles(100);
+
+    counter_reset_request = 1;
+    wait_cycles(24);
+    release_with_read(0, HELD_TILE, 1);
+    apb_check(tile_address(SECOND_HELD_TILE, CONTROL_WORD));
+    wait_cycles(200);
+    drain();
+    model.counts_settled(cycle);
+    congest(56, 3);
+    traffic(1, 100, 1, 4);
+    wait_cycles(100);
+
+    @(posedge apb_clk);
+    #1.0;
+    test_wrstn = 0;
+    #23.0;
+    test_wrstn = 1;
+    wir_shift_known = 0;
+    bypass_bit = 0;
+    bypass_known = 1;
+    wrck_select = 0;
+    apb_check(tile_address(HELD_TILE, CONTROL_WORD));
+    apb_check(tile_address(SECOND_HELD_TILE, CONTROL_WORD));
+    wait_cycles(100);
+
+    // rst_n alone in mid-traffic clears CONTROL on every tile
+    apb_write(broadcast_address(CONTROL_WORD), 1);
+    wait_cycles(100);
+    core_reset_request = 1;
+    wait_cycles(100);
+    release_with_read(1, HELD_TILE, 0);
+    wait_link_up();
+    check_tile_registers(CONTROL_WORD, CONTROL_WORD);
+
+    // the tile adapts again once the configuration is written anew
+    program_control_routes(32);
+    apb_write(ADDRESS_ADAPTIVE, 1);
+    apb_write(ADDRESS_THRESHOLD, CONTROL_THRESHOLD);
+    start_head_logs();
+    wait_cycles(400);
+    count_heads(HELD_TILE, nonmin, held_heads);
+    if (nonmin == 0)
+      model.error(cycle, $sformatf("tile %0d took no nonminimal route after rst_n", HELD_TILE));
+    drain();
+    congest(-56, 6);
+    check_tile_registers(4, CONTROL_WORD);
+
+    // heads around the threshold, with the hot counts from two below it
+    congest(CONTROL_THRESHOLD - 2, 1);
+    start_head_logs();
+    traffic(1, 5, 1, 1);
+    wait_cycles(400);
+    drain();
+    count_heads(1, nonmin, held_heads);
+    $display("tile 1: %0d of %0d heads nonminimal with counts from %0d and THRESHOLD %0d", nonmin,
+             model.tiles[1].head_log.size(), CONTROL_THRESHOLD - 2, CONTROL_THRESHOLD);
+    congest(-56, 1);
+    finish_run();
+  endtask
+
   // run selection
 
   initial begin
@@ -2326,6 +2695,7 @@
       "stall":     run_stall();
       "long_counts": run_long_counts();
       "test_exit": run_test_exit();
+      "control":   run_control();
       default: begin
         $display("error: unknown test %s", test_name);
         $display("BENCH FAIL");
