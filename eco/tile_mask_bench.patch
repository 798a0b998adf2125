diff -ruN a/tb/ecf_tb.sv b/tb/ecf_tb.sv
--- a/tb/ecf_tb.sv
+++ b/tb/ecf_tb.sv
@@ -23,6 +23,7 @@
   localparam logic [11:0] STATUS = 12'h008;
   localparam logic [11:0] TILE_ERROR = 12'h00c;
   localparam logic [11:0] INFO = 12'h010;
+  localparam logic [11:0] TILE_MASK = 12'h014;
 
   localparam int INJECT_DROP_VALID = 1;
   localparam int INJECT_SET_MARKER = 2;
@@ -131,6 +132,7 @@
   realtime run_time [$];
   bit run_value [$];
   config_t run_settings [$];
+  logic [NUM_TILES-1:0] run_masks [$];
   int core_reset_cycles [$];
   realtime core_reset_times [$];
   realtime core_release_times [$];
@@ -180,7 +182,11 @@
       pending_t item;
       item = status_pending[bit_index][entry];
       if (item.ends <= moment) begin
-        if (item.certain && !item.cleared)
+        int masked;
+        masked = bit_index < NUM_TILES ? fabric_mask_state(bit_index, item.from, item.ends) : 0;
+        if (masked == 1)
+          ;
+        else if (item.certain && !item.cleared && masked == 0)
           status_value[bit_index] = 1;
         else if (status_value[bit_index] != 1)
           status_value[bit_index] = 2;
@@ -199,12 +205,18 @@
     status_pending[bit_index].push_back(item);
   endfunction
 
+  // an event still in flight that the mask has held off so far cannot have landed yet
+  function automatic bit held_off(int bit_index, pending_t item, realtime moment);
+    return bit_index < NUM_TILES && fabric_mask_state(bit_index, item.from, moment) == 1;
+  endfunction
+
   function automatic void status_clear(int bit_index, realtime moment);
     bit straddled;
     status_settle(bit_index, moment);
     straddled = 0;
     foreach (status_pending[bit_index][entry])
-      if (status_pending[bit_index][entry].from <= moment) begin
+      if (status_pending[bit_index][entry].from <= moment &&
+          !held_off(bit_index, status_pending[bit_index][entry], moment)) begin
         status_pending[bit_index][entry].cleared = 1;
         straddled = 1;
       end
@@ -214,7 +226,8 @@
   function automatic int status_expect(int bit_index, realtime moment);
     status_settle(bit_index, moment);
     foreach (status_pending[bit_index][entry])
-      if (status_pending[bit_index][entry].from <= moment)
+      if (status_pending[bit_index][entry].from <= moment &&
+          !held_off(bit_index, status_pending[bit_index][entry], moment))
         return status_value[bit_index] == 1 ? 1 : 2;
     return status_value[bit_index];
   endfunction
@@ -260,6 +273,49 @@
     return moment > low && moment <= high;
   endfunction
 
+  // TILE_MASK as the fabric side holds it, changed at the hclk edge of each write
+  realtime mask_time [$];
+  logic [NUM_TILES-1:0] mask_value [$];
+
+  // 0 or 1 when the bit holds that value all through [low, high], else 2
+  function automatic int fabric_mask_state(int tile, realtime low, realtime high);
+    bit value;
+    value = 0;
+    foreach (mask_time[index])
+      if (mask_time[index] <= low - HCLK_PERIOD)
+        value = mask_value[index][tile];
+    foreach (mask_time[index])
+      if (mask_time[index] > low - HCLK_PERIOD && mask_time[index] < high + HCLK_PERIOD &&
+          mask_value[index][tile] != value)
+        return 2;
+    return value;
+  endfunction
+
+  // the core's copy of TILE_MASK, captured when its RUN rises, as seen in the output
+  // register at the given moment: 0 or 1, or 2 while a capture may still be arriving
+  function automatic int core_mask_state(int tile, realtime moment);
+    bit value;
+    bit settled;
+    value = 0;
+    settled = 1;
+    foreach (run_time[index])
+      if (run_value[index]) begin
+        if (run_time[index] + 5.5 * clk_period <= moment)
+          value = run_masks[index][tile];
+        else if (run_time[index] + 2.5 * clk_period < moment && run_masks[index][tile] != value)
+          settled = 0;
+      end
+    return settled ? value : 2;
+  endfunction
+
+  function automatic bit word_matches(logic [31:0] word, logic [31:0] expected, int masked);
+    if (masked == 1)
+      return word === masked_word(expected);
+    if (masked == 2)
+      return word === expected || word === masked_word(expected);
+    return word === expected;
+  endfunction
+
   function automatic int locked_expect(realtime moment);
     realtime low;
     low = moment - STATUS_LAG - 4 * clk_period;
@@ -501,6 +557,8 @@
     int tag [NUM_TILES];
     int chunk;
     logic [31:0] words [NUM_TILES][PASSES];
+    logic [31:0] expected [NUM_TILES][PASSES];
+    int masking [NUM_TILES][PASSES];
   } window_log_t;
 
   window_log_t window_log [$];
@@ -700,6 +758,7 @@
   record_t window_record;
   int window_misses [4];
   logic [31:0] window_words [NUM_TILES][PASSES];
+  int window_masking [NUM_TILES][PASSES];
 
   int windows_checked = 0;
   int words_checked = 0;
@@ -729,12 +788,13 @@
         shown = 0;
         for (int tile = 0; tile < NUM_TILES; tile++)
           for (int pass = 0; pass < PASSES; pass++)
-            if (window_words[tile][pass] !== window_record.words[best][tile][32*pass +: 32] && shown < 4) begin
+            if (!word_matches(window_words[tile][pass], window_record.words[best][tile][32*pass +: 32],
+                              window_masking[tile][pass]) && shown < 4) begin
               shown++;
-              $display("bench:   tile %0d pass %0d cycle %0d lane %0d: expected %h (%s), got %h (%s)",
+              $display("bench:   tile %0d pass %0d cycle %0d lane %0d: expected %h (%s) mask state %0d, got %h (%s)",
                        tile, pass, window_cycle + 6*pass + tile/2, tile % 2,
                        window_record.words[best][tile][32*pass +: 32],
-                       describe_word(window_record.words[best][tile][32*pass +: 32]),
+                       describe_word(window_record.words[best][tile][32*pass +: 32]), window_masking[tile][pass],
                        window_words[tile][pass], describe_word(window_words[tile][pass]));
             end
       end
@@ -744,6 +804,9 @@
       entry.error = window_record.error;
       entry.tag = window_record.tag;
       entry.chunk = window_record.chunk;
+      for (int tile = 0; tile < NUM_TILES; tile++)
+        for (int pass = 0; pass < PASSES; pass++)
+          entry.expected[tile][pass] = window_record.words[best][tile][32*pass +: 32];
     end else begin
       mismatches += NUM_TILES * PASSES;
       entry.start_cycle = -1;
@@ -751,9 +814,13 @@
       entry.settings = '0;
       entry.error = '0;
       entry.chunk = -1;
-      for (int tile = 0; tile < NUM_TILES; tile++)
+      for (int tile = 0; tile < NUM_TILES; tile++) begin
         entry.tag[tile] = -1;
+        for (int pass = 0; pass < PASSES; pass++)
+          entry.expected[tile][pass] = 'x;
+      end
     end
+    entry.masking = window_masking;
     entry.window_cycle = window_cycle;
     entry.latency = window_cycle + 1 - entry.start_cycle;
     entry.option = best;
@@ -792,8 +859,10 @@
     for (int option = 0; option < 4; option++)
       window_misses[option] = 0;
     for (int tile = 0; tile < NUM_TILES; tile++)
-      for (int pass = 0; pass < PASSES; pass++)
+      for (int pass = 0; pass < PASSES; pass++) begin
         window_words[tile][pass] = 'x;
+        window_masking[tile][pass] = 0;
+      end
     while (records.size() > 0) begin
       int latency;
       latency = now + 1 - records[0].start_cycle;
@@ -854,10 +923,11 @@
         tile = 2*pair + lane;
         word = clu_data[32*lane +: 32];
         window_words[tile][pass] = word;
+        window_masking[tile][pass] = core_mask_state(tile, $realtime);
         words_checked++;
         if (window_matched)
           for (int option = 0; option < window_record.options; option++)
-            if (word !== window_record.words[option][tile][32*pass +: 32])
+            if (!word_matches(word, window_record.words[option][tile][32*pass +: 32], window_masking[tile][pass]))
               window_misses[option]++;
         if (measure_on && word[30:28] == 0 && word[27:24] < NUM_TILES) begin
           int tile_field;
@@ -942,6 +1012,7 @@
 
   bit shadow_run = 0;
   config_t shadow_config = '0;
+  logic [NUM_TILES-1:0] shadow_mask = '0;
   bit slave_known = 0;
   bit hresetn_at_edge = 0;
   int hrst_left = 10;
@@ -995,6 +1066,7 @@
           run_time.push_back(moment);
           run_value.push_back(wdata[0]);
           run_settings.push_back(shadow_config);
+          run_masks.push_back(shadow_mask);
         end
         shadow_run = wdata[0];
       end
@@ -1007,6 +1079,11 @@
         for (int tile = 0; tile < NUM_TILES; tile++)
           if (wdata[tile])
             status_clear(tile, moment);
+      10'h005: begin
+        mask_time.push_back(moment);
+        mask_value.push_back(wdata[NUM_TILES-1:0]);
+        shadow_mask = wdata[NUM_TILES-1:0];
+      end
       default: ;
     endcase
   endfunction
@@ -1039,6 +1116,7 @@
         return;
       end
       10'h004: expected = 32'(NUM_TILES);
+      10'h005: expected = 32'(shadow_mask);
       default: expected = '0;
     endcase
     if (data !== expected)
@@ -1073,13 +1151,14 @@
         data_done = 1;
     end else if (data_valid) begin
       bit expect_error;
-      expect_error = data_phase.write && data_phase.addr[11:2] == 10'h001 && shadow_run;
+      expect_error = data_phase.write && (data_phase.addr[11:2] == 10'h001 || data_phase.addr[11:2] == 10'h005) &&
+                     shadow_run;
       if (ahb_hreadyout === 1) begin
         data_done = 1;
         data_error = ahb_hresp === 1;
         if (expect_error && (!data_error_first || ahb_hresp !== 1))
-          fail($sformatf("write of %h to CONFIG with RUN set: response hreadyout %b hresp %b, first ERROR cycle %0d",
-                         data_phase.wdata, ahb_hreadyout, ahb_hresp, data_error_first));
+          fail($sformatf("write of %h to %h with RUN set: response hreadyout %b hresp %b, first ERROR cycle %0d",
+                         data_phase.wdata, data_phase.addr, ahb_hreadyout, ahb_hresp, data_error_first));
         if (!expect_error && ahb_hresp !== 0)
           fail($sformatf("%s of %h: unexpected response hresp %b", data_phase.write ? "write" : "read",
                          data_phase.addr, ahb_hresp));
@@ -1162,9 +1241,15 @@
         run_time.push_back(edge_time);
         run_value.push_back(0);
         run_settings.push_back(shadow_config);
+        run_masks.push_back(shadow_mask);
+      end
+      if (shadow_mask != '0) begin
+        mask_time.push_back(edge_time);
+        mask_value.push_back('0);
       end
       shadow_run = 0;
       shadow_config = '0;
+      shadow_mask = '0;
       for (int bit_index = 0; bit_index < STATUS_BITS; bit_index++)
         status_value[bit_index] = 0;
       slave_known = 1;
@@ -1238,14 +1323,14 @@
     ahb_wait(id);
   endtask
 
-  // RUN cleared, CONFIG and RUN set back to back, none presented before the given time
-  task automatic reconfigure_at(config_t settings, realtime earliest);
+  // RUN cleared, one register written and RUN set back to back, none presented before the given time
+  task automatic rewrite_stopped(logic [11:0] addr, logic [31:0] wdata, realtime earliest);
     request_t request;
     int id;
     request = make_request(CTRL, 1, 0);
     request.not_before = earliest;
     void'(ahb_push(request));
-    request = make_request(CONFIG, 1, config_word(settings));
+    request = make_request(addr, 1, wdata);
     request.not_before = earliest;
     void'(ahb_push(request));
     request = make_request(CTRL, 1, 1);
@@ -1254,6 +1339,10 @@
     ahb_wait(id);
   endtask
 
+  task automatic reconfigure_at(config_t settings, realtime earliest);
+    rewrite_stopped(CONFIG, config_word(settings), earliest);
+  endtask
+
   task automatic core_reset(int length);
     wait_clk(1);
     rst_from = cycle + 1;
@@ -2224,6 +2313,7 @@
       expect_read(CONFIG, '1, 0, "CONFIG after both resets");
       expect_read(TILE_ERROR, '1, 0, "TILE_ERROR after both resets");
       expect_read(INFO, '1, NUM_TILES, "INFO after both resets");
+      expect_read(TILE_MASK, '1, 0, "TILE_MASK after both resets");
       expect_read(STATUS, 32'h4, 0, "LOCK_LOST after both resets");
       settings = make_config($urandom_range(0, 1023), $urandom_range(0, 7));
       configure(settings);
@@ -2363,6 +2453,7 @@
     expect_read(STATUS, '1, 32'h2, "STATUS reset value");
     expect_read(TILE_ERROR, '1, 0, "TILE_ERROR reset value");
     expect_read(INFO, '1, NUM_TILES, "INFO");
+    expect_read(TILE_MASK, '1, 0, "TILE_MASK reset value");
 
     // writable bits, read-only bits, unmapped addresses, ignored address and size bits
     ahb_write(CONFIG, '1);
@@ -2373,9 +2464,15 @@
     ahb_write(INFO, 0);
     expect_read(STATUS, '1, 32'h2, "STATUS after writes to read-only bits");
     expect_read(INFO, '1, NUM_TILES, "INFO after a write");
+    ahb_write(TILE_MASK, '1);
+    expect_read(TILE_MASK, '1, 32'((1 << NUM_TILES) - 1), "TILE_MASK written with all ones");
+    ahb_write(TILE_MASK, 32'h0000_0a5c);
+    expect_read(TILE_MASK, '1, 32'h0000_0a5c, "TILE_MASK written with a pattern");
+    ahb_write(TILE_MASK | 12'h003, 32'hffff_f000);
+    expect_read(TILE_MASK | 12'h001, '1, 0, "TILE_MASK through address bits 1:0");
     foreach (ids[index]) begin
       logic [11:0] addr;
-      addr = index < 4 ? 12'h014 + 12'(4 * index) : 12'h800 + 12'(index * 12'h0fc);
+      addr = index < 4 ? 12'h018 + 12'(4 * index) : 12'h800 + 12'(index * 12'h0fc);
       ahb_write(addr, '1);
       expect_read(addr, '1, 0, "unmapped address");
     end
@@ -2501,6 +2598,208 @@
     drain();
   endtask
 
+  // tile mask
+
+  task automatic remask_at(logic [NUM_TILES-1:0] mask, realtime earliest);
+    rewrite_stopped(TILE_MASK, 32'(mask), earliest);
+  endtask
+
+  // per tile, over the windows that started after a moment: words that the model
+  // flags with cluster valid or region error, and output words that carry either
+  int model_flagged [NUM_TILES];
+  int output_flagged [NUM_TILES];
+  int flag_windows;
+
+  function automatic void count_flags(realtime after);
+    flag_windows = 0;
+    for (int tile = 0; tile < NUM_TILES; tile++) begin
+      model_flagged[tile] = 0;
+      output_flagged[tile] = 0;
+    end
+    foreach (window_log[index])
+      if (window_log[index].matched && window_log[index].start_time > after) begin
+        flag_windows++;
+        for (int tile = 0; tile < NUM_TILES; tile++)
+          for (int pass = 0; pass < PASSES; pass++) begin
+            if ((window_log[index].expected[tile][pass] & MASKED_FIELDS) != 0)
+              model_flagged[tile]++;
+            if ((window_log[index].words[tile][pass] & MASKED_FIELDS) != 0)
+              output_flagged[tile]++;
+          end
+      end
+  endfunction
+
+  // masked tiles leave no flag, the others every flag of the model, over three windows at least
+  task automatic expect_masked(logic [NUM_TILES-1:0] mask, realtime after, string what);
+    int flagged;
+    count_flags(after);
+    while (flag_windows < 3) begin
+      wait_windows(1);
+      count_flags(after);
+    end
+    flagged = 0;
+    for (int tile = 0; tile < NUM_TILES; tile++) begin
+      if (mask[tile]) begin
+        flagged += model_flagged[tile];
+        if (output_flagged[tile] != 0)
+          fail($sformatf("%s: masked tile %0d left %0d words with cluster valid or region error", what, tile,
+                         output_flagged[tile]));
+      end else if (output_flagged[tile] != model_flagged[tile])
+        fail($sformatf("%s: tile %0d left %0d flagged words, the model %0d", what, tile, output_flagged[tile],
+                       model_flagged[tile]));
+    end
+    if (mask != '0 && flagged == 0)
+      fail($sformatf("%s: the masked tiles had no flagged word to clear", what));
+  endtask
+
+  // region error on each listed stream in one crossing
+  task automatic stream_errors(logic [NUM_TILES-1:0] streams);
+    int word0;
+    word0 = next_word0(cycle + 4);
+    for (int tile = 0; tile < NUM_TILES; tile++)
+      if (streams[tile])
+        inject(tile, word0 + 3 + 2 * tile, INJECT_DROP_VALID);
+    wait (cycle > word0 + WORDS + LATENCY + WINDOW);
+    wait_hclk(8);
+  endtask
+
+  // words of the regions in error after a moment: region error on the listed tiles only
+  task automatic expect_error_words(logic [NUM_TILES-1:0] errors, logic [NUM_TILES-1:0] shown, realtime after,
+                                    string what);
+    bit [NUM_TILES-1:0] seen;
+    seen = '0;
+    foreach (window_log[index])
+      if (window_log[index].matched && window_log[index].start_time > after)
+        for (int tile = 0; tile < NUM_TILES; tile++)
+          if (window_log[index].error[tile]) begin
+            seen[tile] = 1;
+            for (int pass = 0; pass < PASSES; pass++)
+              if (window_log[index].words[tile][pass][31] !== shown[tile] ||
+                  (window_log[index].words[tile][pass][23] !== 0))
+                fail($sformatf("%s: tile %0d pass %0d of a region in error left %s", what, tile, pass,
+                               describe_word(window_log[index].words[tile][pass])));
+          end
+    if (seen != errors)
+      fail($sformatf("%s: regions in error on tiles %b, expected %b", what, seen, errors));
+  endtask
+
+  task automatic test_tile_mask();
+    realtime since;
+    result_t first;
+    result_t second;
+    bring_up(make_config(60, 2));
+    wait_windows(3);
+    since = $realtime;
+    wait_windows(3);
+    expect_masked('0, since, "no tile masked");
+
+    // tile 5 masked in mid-run
+    remask_at(12'h020, 0);
+    since = run_time[run_time.size() - 1];
+    expect_read(TILE_MASK, '1, 32'h020, "TILE_MASK with tile 5 masked");
+    wait_windows(4);
+    expect_masked(12'h020, since, "tile 5 masked");
+
+    // stream errors of the masked tile 5 and of tile 8
+    ahb_write(TILE_ERROR, '1);
+    since = $realtime;
+    stream_errors(12'h120);
+    expect_read(TILE_ERROR, '1, 32'h100, "TILE_ERROR after errors of tiles 5 and 8 with tile 5 masked");
+    expect_error_words(12'h120, 12'h100, since, "errors of tiles 5 and 8 with tile 5 masked");
+    ahb_write(TILE_ERROR, '1);
+
+    // tile 5 unmasked again reports its errors
+    remask_at('0, 0);
+    wait_windows(1);
+    since = $realtime;
+    stream_errors(12'h020);
+    expect_read(TILE_ERROR, '1, 32'h020, "TILE_ERROR after an error of tile 5 unmasked");
+    expect_error_words(12'h020, 12'h020, since, "error of tile 5 unmasked");
+
+    // every tile masked, with errors on two streams, and the bit of tile 5 kept until cleared
+    remask_at('1, 0);
+    since = run_time[run_time.size() - 1];
+    expect_read(TILE_ERROR, '1, 32'h020, "TILE_ERROR bit of tile 5 after masking it");
+    ahb_write(TILE_ERROR, '1);
+    wait_windows(3);
+    stream_errors(12'h804);
+    expect_read(TILE_ERROR, '1, 0, "TILE_ERROR after errors with every tile masked");
+    expect_masked('1, since, "every tile masked");
+    expect_error_words(12'h804, 12'h000, since, "errors with every tile masked");
+
+    // a write while RUN is set is refused, and one behind RUN cleared is taken
+    pair(make_request(CTRL, 1, 1), make_request(TILE_MASK, 1, 32'h0f0), first, second);
+    if (first.error || !second.error)
+      fail("TILE_MASK write with RUN set was not refused");
+    expect_read(TILE_MASK, '1, 32'(12'hfff), "TILE_MASK after a refused write");
+    pair(make_request(CTRL, 1, 0), make_request(TILE_MASK, 1, 32'h0f0), first, second);
+    if (first.error || second.error)
+      fail("TILE_MASK write right behind clearing RUN was refused");
+    since = $realtime;
+    pair(make_request(TILE_MASK, 1, 32'h00f), make_request(CTRL, 1, 1), first, second);
+    if (first.error || second.error)
+      fail("TILE_MASK then RUN was refused");
+    expect_read(TILE_MASK, '1, 32'h00f, "TILE_MASK written right before RUN");
+    wait_windows(4);
+    expect_masked(12'h00f, since, "tiles 0 to 3 masked");
+
+    // the mask changed while a region is in flight, captured in the middle of its window
+    for (int trial = 0; trial < 2; trial++) begin
+      int region_start;
+      realtime region_time;
+      realtime rise;
+      int under_old;
+      int under_new;
+      logic [NUM_TILES-1:0] mask;
+      mask = trial == 0 ? '1 : '0;
+      @(start_event);
+      region_start = last_start_cycle;
+      region_time = last_start_time;
+      remask_at(mask, region_time + (47 + 15 - 4) * clk_period - 4.0 * HCLK_PERIOD);
+      rise = run_time[run_time.size() - 1];
+      note($sformatf("capture %0.1f cycles into the window of the region started in cycle %0d",
+                     (rise - region_time) / clk_period + 4 - 47, region_start));
+      wait_windows(3);
+      under_old = 0;
+      under_new = 0;
+      foreach (window_log[index])
+        if (window_log[index].matched && window_log[index].start_cycle == region_start)
+          for (int tile = 0; tile < NUM_TILES; tile++)
+            for (int pass = 0; pass < PASSES; pass++)
+              if ((window_log[index].expected[tile][pass] & MASKED_FIELDS) != 0) begin
+                if (window_log[index].masking[tile][pass] == (mask[tile] ? 0 : 1))
+                  under_old++;
+                if (window_log[index].masking[tile][pass] == (mask[tile] ? 1 : 0))
+                  under_new++;
+              end
+      if (under_old == 0 || under_new == 0)
+        fail($sformatf("region from cycle %0d: %0d flagged words under the old mask and %0d under the new",
+                       region_start, under_old, under_new));
+      expect_masked(mask, rise, $sformatf("regions after the capture of %h", mask));
+    end
+
+    // a fabric reset clears TILE_MASK, and the regions in flight keep the core's copy
+    remask_at(12'h0f0, 0);
+    since = run_time[run_time.size() - 1];
+    expect_masked(12'h0f0, since, "tiles 4 to 7 masked");
+    @(start_event);
+    since = last_start_time - (2 * WINDOW + 1) * clk_period;
+    fabric_reset(8);
+    expect_read(TILE_MASK, '1, 0, "TILE_MASK after a fabric reset");
+    wait_clk(LATENCY + 2 * WINDOW + 20);
+    expect_masked(12'h0f0, since, "regions in flight at a fabric reset");
+
+    // a core reset alone keeps TILE_MASK
+    ahb_write(TILE_MASK, 32'h0a5);
+    core_reset(32);
+    expect_read(TILE_MASK, '1, 32'h0a5, "TILE_MASK after a core reset alone");
+    ahb_write(TILE_MASK, 0);
+    configure(make_config(60, 2));
+    since = run_time[run_time.size() - 1];
+    expect_masked('0, since, "mask cleared");
+    drain();
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": test_workload();
@@ -2514,6 +2813,7 @@
       "stream_faults": test_stream_faults();
       "reset_crossing": test_reset_crossing();
       "registers": test_registers();
+      "tile_mask": test_tile_mask();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2562,6 +2862,7 @@
     run_time.push_back(0);
     run_value.push_back(0);
     run_settings.push_back('0);
+    run_masks.push_back('0);
 
     void'($value$plusargs("test=%s", test_name));
     verbose = $test$plusargs("verbose");
diff -ruN a/tb/ecf_tb_pkg.sv b/tb/ecf_tb_pkg.sv
--- a/tb/ecf_tb_pkg.sv
+++ b/tb/ecf_tb_pkg.sv
@@ -8,6 +8,7 @@
   localparam int PASSES = 5;
   localparam int ET_MAX = 1023;
   localparam int CLUSTER_MAX = 4095;
+  localparam logic [31:0] MASKED_FIELDS = 32'h8080_0000;
 
   typedef logic [10*CRYSTALS-1:0] region_t;
   typedef logic [32*PASSES-1:0] passes_t;
@@ -112,6 +113,11 @@
     return words;
   endfunction
 
+  // a masked tile's word leaves with cluster valid and region error cleared
+  function automatic logic [31:0] masked_word(logic [31:0] word);
+    return word & ~MASKED_FIELDS;
+  endfunction
+
   function automatic string describe_word(logic [31:0] word);
     return $sformatf("et %0d eta %0d phi %0d lower %0d upper %0d valid %0d tile %0d pass %0d error %0d",
                      word[11:0], word[15:12], word[20:16], word[21], word[22], word[23],
diff -ruN a/model/ecf_model.py b/model/ecf_model.py
--- a/model/ecf_model.py
+++ b/model/ecf_model.py
@@ -12,6 +12,7 @@
 CROSSING_CYCLES = 30
 ET_LIMIT = 4095
 OUTPUT_DELAY = 48
+MASKED_FIELDS = 1 << 31 | 1 << 23
 
 
 def crystal_index(eta, phi):
@@ -96,20 +97,31 @@
                for word, (valid, marker) in enumerate(stream))
 
 
-def merge_crossing(tile_words, num_tiles):
+def masked_word(word):
+    return word & ~MASKED_FIELDS
+
+
+def merge_crossing(tile_words, num_tiles, mask=0):
     cycles = []
     for number in range(PASSES):
         for phase in range(PHASES):
-            lanes = [tile_words[tile][number] if tile < num_tiles else None
+            lanes = [None if tile >= num_tiles
+                     else masked_word(tile_words[tile][number]) if mask >> tile & 1
+                     else tile_words[tile][number]
                      for tile in (2 * phase, 2 * phase + 1)]
             cycles.append((lanes[0], lanes[1], number == 0 and phase == 0))
     return cycles
 
 
-def top_crossing(regions, streams, threshold, factor):
+def top_crossing(regions, streams, threshold, factor, mask=0):
     tile_words = [find_clusters(ets, threshold, factor, tile, region_in_error(stream))
                   for tile, (ets, stream) in enumerate(zip(regions, streams))]
-    return merge_crossing(tile_words, len(regions))
+    return merge_crossing(tile_words, len(regions), mask)
+
+
+def reported_errors(streams, mask=0):
+    return sum(1 << tile for tile, stream in enumerate(streams)
+               if region_in_error(stream) and not mask >> tile & 1)
 
 
 def crossing_phase(counts, num_tiles):
@@ -369,6 +381,16 @@
     check("merge, pass 1 phase 2", merged[8], (0x14E30000, 0x15E30000, False))
     check("merge, lane 1 beyond the last tile", merged[28], (0x48EC0000, None, False))
     check("merge, both lanes beyond the last tile", merged[29], (None, None, False))
+    check("errors reported, tile 3 in error", reported_errors(streams), 0x008)
+
+    # tile mask
+    merged = top_crossing([zero] * 9, streams, 0, 0, mask=0x008)
+    check("mask, tile 3 in error and masked", merged[1], (0x02E00000, 0x03600000, False))
+    check("mask, tile 3 masked in pass 1", merged[7], (0x12E30000, 0x13630000, False))
+    check("errors reported, tile 3 masked", reported_errors(streams, 0x008), 0)
+    merged = top_crossing([zero] * 9, streams, 0, 0, mask=0x1FF)
+    check("mask, every tile masked, first pair", merged[0], (0x00600000, 0x01600000, True))
+    check("mask, every tile masked, lane 1 beyond the last tile", merged[28], (0x486C0000, None, False))
 
     # streams to lanes
     data = [[0] * CRYSTALS_PER_WORD for _ in range(8)]
