--- a/model/tex_sampler_model.sv
+++ b/model/tex_sampler_model.sv
@@ -215,9 +215,6 @@
 
   class tex_sampler_model;
 
-    // Set in the later revision, where border taps are never pending and never read
-    bit         border_skip;
-
     // Texel store image, by bank and word
     bit [63:0]  memory  [16][256];
     bit         written [16][256];
@@ -280,8 +277,7 @@
     int         stat_dropped;
     int         stat_withdrawn;
 
-    function new(input bit skip_border = 1'b0);
-      border_skip = skip_border;
+    function new();
       for (int b = 0; b < 16; b++)
         for (int w = 0; w < 256; w++) begin
           memory[b][w]  = '0;
@@ -389,7 +385,6 @@
       bit [15:0]  served;
       bit [15:0]  denied;
       bit [15:0]  remaining;
-      bit [15:0]  skip;
       bit [1:0]   claim_row;
       bit [7:0]   claim_word;
       bit         leave;
@@ -423,8 +418,8 @@
       leave = 1'b0;
       remaining = '0;
       if (stage2 != null) begin
-        skip = border_skip ? stage2.border : 16'h0000;
-        eligible = first_cycle ? (16'hffff & ~skip) : pending;
+        // Border taps never enter the pending set, so they take no bank
+        eligible = first_cycle ? ~stage2.border : pending;
         if (first_cycle)
           stage2.bank_conflict = stage2.conflicts(eligible);
         served = '0;
--- a/tb/tex_sampler_tb.sv
+++ b/tb/tex_sampler_tb.sv
@@ -202,7 +202,6 @@
   string        test_name      = "workload";
   int           seed           = 1;
   int           error_limit    = 1;
-  int           border_skip    = 0;
   real          period_ns      = 0.941;
   int           clk_high_ps    = 470;
   int           clk_low_ps     = 471;
@@ -369,6 +368,7 @@
   bit [9:0]   pin_beat_addresses  [$];
   longint     pin_return_cycles   [$];
   bit [511:0] pin_return_data     [$];
+  bit [15:0]  pin_return_border   [$];
   bit         pin_req_valid_at    [longint];
   bit         pin_fill_valid_at   [longint];
   bit         pin_fill_ready_in   [longint];
@@ -537,6 +537,7 @@
       if (ret_valid === 1'b1) begin
         pin_return_cycles.push_back(cycle);
         pin_return_data.push_back(ret_data);
+        pin_return_border.push_back(ret_border);
       end
     end
     pin_rst_n      = rst_n === 1'b1;
@@ -1357,15 +1358,11 @@
     endcase
   endfunction
 
-  function automatic bit [15:0] eligible_taps(input tex_quad quad);
-    return (border_skip != 0) ? ~quad.border : 16'hffff;
-  endfunction
-
   function automatic bit request_conflicts(input tex_request request);
     tex_quad quad;
     quad = new(request, 0);
     quad.map_banks(model.swizzle);
-    return quad.conflicts(eligible_taps(quad));
+    return quad.conflicts(~quad.border);
   endfunction
 
   function automatic tex_request simple_quad(input int slot, input int component);
@@ -1514,6 +1511,19 @@
     return request;
   endfunction
 
+  // Offset quad of a 32 x 32 texture with its taps placed by hand
+  function automatic tex_request placed_quad(input int slot, input int u [4], input int v [4],
+                                             input int du [4], input int dv [4], input bit [31:0] modes);
+    tex_request request;
+    request = simple_quad(slot, pick(0, 3));
+    for (int p = 0; p < 4; p++)
+      request.set_pixel(p, u[p], v[p]);
+    for (int k = 0; k < 4; k++)
+      request.set_offset(k, du[k], dv[k]);
+    request.address_mode = modes;
+    return request;
+  endfunction
+
   function automatic tex_request mixed_quad(input bit [3:0] slot_mask);
     int slot;
     int component;
@@ -1615,6 +1625,7 @@
     pin_beat_addresses.delete();
     pin_return_cycles.delete();
     pin_return_data.delete();
+    pin_return_border.delete();
     pin_req_valid_at.delete();
     pin_fill_valid_at.delete();
     pin_fill_ready_in.delete();
@@ -1735,6 +1746,30 @@
     end
   endtask
 
+  // Border flags of one returned quad, and zero in each of its border lanes
+  task automatic check_border_return(input string test, input int quad, input bit [15:0] border);
+    bit [511:0] returned;
+    if (quad >= pin_return_data.size()) begin
+      mismatch($sformatf("%s: quad %0d of the test never returned", test, quad));
+      return;
+    end
+    returned = pin_return_data[quad];
+    verify(pin_return_border[quad] === border,
+           $sformatf("%s: quad %0d returns ret_border %h, expected %h", test, quad, pin_return_border[quad], border));
+    for (int t = 0; t < 16; t++)
+      if (border[t])
+        verify(returned[32 * t +: 32] === 32'h0,
+               $sformatf("%s: quad %0d border tap %0d returns %h", test, quad, t, returned[32 * t +: 32]));
+  endtask
+
+  // The design's returns may trail the model's when the two disagree on the quad timing
+  task automatic wait_pin_returns(input string test, input int count);
+    for (int waited = 0; waited < 64 && pin_return_cycles.size() < count; waited++)
+      @(posedge clk);
+    verify(pin_return_cycles.size() == count,
+           $sformatf("%s: %0d of %0d quads returned", test, pin_return_cycles.size(), count));
+  endtask
+
   task automatic settled_counter(input int which, output bit [31:0] value);
     wait_idle();
     ring_wait_cycles(WRITE_EFFECT_RING_CYCLES + 1);
@@ -2096,9 +2131,120 @@
     wait_idle();
   endtask
 
+  // Border taps take no bank. The offsets (0, -8) to (0, 4) put the four taps of a pixel
+  // in one bank column on four words. Q0 has twelve border taps on banks 0 and 3, and its
+  // four clamped taps share one texel of bank 0. Q1 and Q4 hold border taps alone, Q2 is
+  // an aligned block, and Q3 puts border taps on the texels and the banks of taps that
+  // merge or replay. Q5 has border taps 8 to 15 alone on the bank row that a beat claims
+  // in its first cycle, and a reader of the beat follows. A single border tap taken as
+  // eligible thus costs a replay in Q0 for taps 0 to 7 and a deferral in Q5 for taps 8 to
+  // 15. The figures are counted by hand from the bank map with swizzle off.
+  task automatic test_border_taps();
+    string      test;
+    int         column [4]          = '{0, 0, 0, 0};
+    int         steps [4]           = '{-8, -4, 0, 4};
+    tex_request request [6];
+    bit [15:0]  border [6]          = '{16'h0fff, 16'hffff, 16'h0000, 16'h7b0b, 16'hffff, 16'hff00};
+    int         replays [6]         = '{0, 0, 0, 2, 0, 0};
+    bit [31:0]  expected_counts [5] = '{32'd7, 32'd2, 32'd22, 32'd0, 32'd61};
+    bit [31:0]  counts [5];
+    string      names [5]           = '{"QUADS", "REPLAYS", "MERGED", "FILL_DEFERRALS", "BORDER_TAPS"};
+    longint     start;
+    longint     expected;
+    longint     last;
+    bit [1:0]   slot;
+    bit [9:0]   address;
+    bit [255:0] data;
+
+    test = "border taps";
+    wait_idle();
+    require(!model.swizzle && model.counter_enable, "swizzle off and counting on");
+    clear_counters();
+
+    // Five quads offered back to back
+    request[0] = placed_quad(0, '{-1, -1, 32, 4}, '{8, 24, 12, -50}, column, steps, 32'haaff_ffff);
+    request[1] = placed_quad(2, '{-1, -1, -5, -5}, '{8, 24, 9, 25}, column, steps, 32'hffff_ffff);
+    request[2] = block_quad(1, pick(0, 3));
+    request[3] = placed_quad(1, '{-2, 0, -3, 40}, '{5, 5, 1, 6}, '{0, 0, 4, 0}, '{0, 4, 0, 0}, 32'hbfff_c0cf);
+    request[4] = placed_quad(3, '{40, 40, -3, -3}, '{9, 25, 10, 26}, column, steps, 32'hffff_ffff);
+    start_pins();
+    start = model.edge_count + 3;
+    for (int j = 0; j < 5; j++)
+      push_quad(request[j], start);
+    wait_idle();
+    wait_pin_returns(test, 5);
+    pins_on = 1'b0;
+
+    // A design that disagrees on the quad timing takes the quads at other edges, and the
+    // checks below then stop at the missing returns
+    if (pin_return_cycles.size() == 5) begin
+      require(pin_quad_edges.size() == 5, "every quad of the test accepted");
+      for (int j = 0; j < 5; j++)
+        require(pin_quad_edges[j] == start + j, "quads accepted back to back");
+
+      // Each quad arbitrates right after the one before it, with its own replays only
+      expected = start + 6;
+      for (int j = 0; j < 5; j++) begin
+        expected += 1 + replays[j];
+        verify(pin_return_cycles[j] == expected,
+               $sformatf("%s: quad %0d, accepted at edge %0d, returns in cycle %0d, expected %0d with %0d replays",
+                         test, j, pin_quad_edges[j], pin_return_cycles[j], expected, replays[j]));
+        check_border_return(test, j, border[j]);
+      end
+      for (int j = 1; j < 5; j += 3)
+        verify(pin_return_data[j] === '0, $sformatf("%s: quad %0d of border taps alone returns data", test, j));
+
+      // Q1 and Q4 are alone on their slots, so the busy bit covers acceptance to the one
+      // arbitration cycle
+      for (int j = 1; j < 5; j += 3) begin
+        slot = request[j].slot;
+        last = pin_last_cycle(j);
+        for (longint n = pin_quad_edges[j] - 1; n <= last + 1; n++)
+          verify(pin_busy_in[n][slot] == (n >= pin_quad_edges[j] && n <= last),
+                 $sformatf("%s: fill_slot_busy[%0d] %b in cycle %0d, quad %0d accepted at edge %0d and leaving in cycle %0d",
+                           test, slot, pin_busy_in[n][slot], n, j, pin_quad_edges[j], last));
+      end
+    end
+
+    // Q5 and a beat that claims bank row 1 in Q5's first cycle
+    address = {2'd3, 5'd1, 3'd0};
+    data = random_beat_data();
+    request[5] = placed_quad(0, '{2, 7, -1, 40}, '{100, -50, 13, 13}, column, steps, 32'hffff_aaaa);
+    start_pins();
+    start = model.edge_count + 3;
+    push_quad(request[5], start);
+    push_beat(address, data, 1'b1, 1'b1, start + 1);
+    push_quad(beat_reader(address, 2), start + 3);
+    wait_idle();
+    wait_pin_returns(test, 2);
+    pins_on = 1'b0;
+
+    if (pin_return_cycles.size() == 2) begin
+      require(pin_quad_edges.size() == 2 && pin_beat_edges.size() == 1, "every quad and beat of the test transferred");
+      require(pin_quad_edges[0] == start && pin_beat_edges[0] == start + 1, "beat accepted in Q5's first cycle");
+      verify(pin_return_cycles[0] == start + 7,
+             $sformatf("%s: Q5, accepted at edge %0d, returns in cycle %0d, expected %0d without a deferral", test,
+                       start, pin_return_cycles[0], start + 7));
+      for (longint n = start + 1; n <= start + 3; n++)
+        verify(pin_fill_ready_in[n], $sformatf("%s: fill_ready low in cycle %0d after the claim beside Q5", test, n));
+      check_border_return(test, 0, border[5]);
+      check_beat_read(test, 1, data, 2'd2, "the beat");
+    end
+
+    // Counters of the seven quads
+    for (int c = 0; c < 5; c++) begin
+      settled_counter(c, counts[c]);
+      verify(counts[c] == expected_counts[c],
+             $sformatf("%s: %s reads %0d, expected %0d", test, names[c], counts[c], expected_counts[c]));
+    end
+    $display("INFO %s: QUADS %0d REPLAYS %0d MERGED %0d FILL_DEFERRALS %0d BORDER_TAPS %0d", test, counts[0],
+             counts[1], counts[2], counts[3], counts[4]);
+  endtask
+
   task automatic run_conflicts();
     set_control(2'b10);
     preload();
+    test_border_taps();
 
     for (int b = 0; b < 16; b++)
       push_quad(one_bank_quad(b % 4, b % 4, b));
@@ -3347,7 +3493,6 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("error_limit=%d", error_limit));
-    void'($value$plusargs("border_skip=%d", border_skip));
     if ($value$plusargs("node_id=%h", node))
       ring_node_id = node[7:0];
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -3370,7 +3515,7 @@
     for (int s = 0; s < 4; s++)
       last_beat_edge[s] = -1;
 
-    model = new(border_skip != 0);
+    model = new();
     image = new();
     history_last = register_image();
     history.push_back('{stamp: 0.0, value: history_last});
