--- a/rtl/counter_rmw.sv
+++ b/rtl/counter_rmw.sv
@@ -80,10 +80,10 @@
   assign window_next = window_sum[31] ? {31{1'b1}} : window_sum[30:0];
 
   // The test takes the sum before saturation, which differs only against thresholds the saturated
-  // count cannot pass, and so keeps the saturation out of the loop.
-  assign threshold_reachable = (threshold < 32'h7fff_ffff);
+  // count cannot reach (2^31 and above), and so keeps the saturation out of the loop.
+  assign threshold_reachable = (threshold < 32'h8000_0000);
   assign crossed = threshold_reachable
-                   && (({2'd0, window_in} + {19'd0, compute_len}) > {1'b0, threshold});
+                   && (({2'd0, window_in} + {19'd0, compute_len}) >= {1'b0, threshold});
   assign testing = (compute_kind == KIND_UPDATE) || (compute_kind == KIND_THRESHOLD);
   assign flip = testing && crossed && !sent_in;
   assign clear = (compute_kind == KIND_CLEAR);
--- a/tb/acl_model.sv
+++ b/tb/acl_model.sv
@@ -25,6 +25,16 @@
   localparam int FLAG_AFTER = 26;
   localparam int FLAG_BEFORE = 4;
 
+  // With the bank queues empty an update is made three cycles after its hit leaves, and one made in
+  // cycle E + 2 or later falls in the window that a close sampled at edge E opens. A bench that keeps
+  // every queue empty around a close may set update_exact to hold the model to that edge.
+  localparam int UPDATE_EXACT = 1;
+
+  // the flip test: window bytes at or above the threshold
+  function automatic bit reaches(longint bytes, longint threshold);
+    return bytes >= threshold;
+  endfunction
+
   // register map
   localparam int TARGET_HUB = 0;
   localparam int TARGET_COUNTER = 5;
@@ -239,6 +249,7 @@
     // ingress has stalled recently, and no crossing is then taken as sure.
     int update_slack;
     int flag_after;
+    bit update_exact;
     spread_t spreads [$];
 
     // outputs of the last check
@@ -277,6 +288,7 @@
       crossing_samples = 0;
       update_slack = 0;
       flag_after = FLAG_AFTER;
+      update_exact = 0;
       crossing_fastest = NEVER;
       crossing_slowest = 0;
       core_reset(0);
@@ -513,18 +525,19 @@
       windows[window_key(e, w)] = state;
     endfunction
 
+    // The walk starts from a key that exists, because Verilator's next() finds nothing after a
+    // missing key, which left every window of a cleared entry in place.
     function void wipe_entry(int e);
       longint key;
       longint end_key;
       end_key = window_key(e + 1, 0);
       key = window_key(e, 0);
-      if (windows.exists(key) || windows.next(key)) begin
-        while (key < end_key) begin
-          longint doomed;
-          doomed = key;
-          if (!windows.next(key)) key = end_key;
-          windows.delete(doomed);
-        end
+      if (!windows.exists(key)) windows[key] = get_window(e, 0);
+      while (key < end_key) begin
+        longint doomed;
+        doomed = key;
+        if (!windows.next(key)) key = end_key;
+        windows.delete(doomed);
       end
     endfunction
 
@@ -545,7 +558,7 @@
             state = get_window(e, closes.size());
             state.high = state.high + spreads[i].length;
             if (state.high > WINDOW_BYTES_MAX) state.high = WINDOW_BYTES_MAX;
-            if (state.high > longint'(threshold[e]) || (threshold_busy[e] && state.high > longint'(threshold_next[e])))
+            if (reaches(state.high, longint'(threshold[e])) || (threshold_busy[e] && reaches(state.high, longint'(threshold_next[e]))))
               if (state.maybe_time == NEVER) state.maybe_time = spreads[i].act;
             put_window(e, closes.size(), state);
             keep.push_back(spreads[i]);
@@ -566,7 +579,7 @@
         if (int'(key & 64'hffff_ffff) == closes.size()) begin
           e = int'(key >> 32);
           state = windows[key];
-          if (!threshold_busy[e] && state.low > longint'(threshold[e]) && state.sure_ready > now) begin
+          if (!threshold_busy[e] && reaches(state.low, longint'(threshold[e])) && state.sure_ready > now) begin
             state.sure_ready = now;
             windows[key] = state;
           end
@@ -651,6 +664,10 @@
       leave = act - (HEADER_TO_ACTION - HIT_LEAVES);
       window_low = closes_up_to(leave - UPDATE_AFTER);
       window_high = closes_up_to(leave + UPDATE_BEFORE + update_slack);
+      if (update_exact && update_slack == 0) begin
+        window_low = closes_up_to(leave + UPDATE_EXACT);
+        window_high = window_low;
+      end
       if (update_slack > 0) begin
         spread_t spread;
         spread.entry = e;
@@ -667,8 +684,8 @@
           state.low = state.low + longint'(length);
           if (state.low > WINDOW_BYTES_MAX) state.low = WINDOW_BYTES_MAX;
         end
-        if (state.high > low_threshold && state.maybe_time == NEVER) state.maybe_time = act;
-        if (window_low == window_high && update_slack == 0 && state.low > high_threshold && state.sure_ready == NEVER) begin
+        if (reaches(state.high, low_threshold) && state.maybe_time == NEVER) state.maybe_time = act;
+        if (window_low == window_high && update_slack == 0 && reaches(state.low, high_threshold) && state.sure_ready == NEVER) begin
           state.sure_ready = leave + CROSSING_LIMIT;
           state.hit_crossing = state.maybe_time == act;
         end
@@ -812,7 +829,7 @@
           // the write may flip the rule long before its response comes back
           for (int w = closes_up_to(now); w <= closes.size(); w++) begin
             state = get_window(e, w);
-            if (state.high > longint'(data[31:0]) && state.maybe_time > now) state.maybe_time = now;
+            if (reaches(state.high, longint'(data[31:0])) && state.maybe_time > now) state.maybe_time = now;
             put_window(e, w, state);
           end
         end
@@ -845,8 +862,8 @@
         window_high = closes_up_to(finish + 2);
         for (int w = window_low; w <= window_high; w++) begin
           state = get_window(e, w);
-          if (state.high > longint'(data[31:0]) && state.maybe_time == NEVER) state.maybe_time = start;
-          if (window_low == window_high && state.low > longint'(data[31:0]) && state.sure_ready == NEVER)
+          if (reaches(state.high, longint'(data[31:0])) && state.maybe_time == NEVER) state.maybe_time = start;
+          if (window_low == window_high && reaches(state.low, longint'(data[31:0])) && state.sure_ready == NEVER)
             state.sure_ready = finish + HEADER_TO_ACTION;
           put_window(e, w, state);
         end
--- a/tb/manas_acl_tb.sv
+++ b/tb/manas_acl_tb.sv
@@ -2051,6 +2051,279 @@
     end
   endtask
 
+  // Flip test at equality. The cases run with no other traffic and the ticks off, so every queue
+  // is empty and the model is held to the edges of each close.
+  localparam longint SATURATING_UPDATES = 131080;
+
+  // hits on one rule with the given lengths, each followed by spacing - 1 empty cycles
+  task automatic plan_lengths(int s, int r, int lengths [$], int spacing);
+    planned_t p;
+    int target [STAGES];
+    for (int k = 0; k < STAGES; k++) target[k] = configured[k] ? -1 : -2;
+    target[s] = r;
+    foreach (lengths[i]) begin
+      p.valid = 1;
+      p.length = 14'(lengths[i]);
+      if (!header_for_targets(target, p.header)) fail($sformatf("no header hits stage %0d rule %0d alone", s, r));
+      plan.push_back(p);
+      p.valid = 0;
+      repeat (spacing - 1) plan.push_back(p);
+    end
+  endtask
+
+  // Three hits of length 0, which leave the window bytes as they are, must all take the burst action
+  // or all the normal one. The model requires or forbids each of them.
+  task automatic probe_burst(int s, int r, bit want, string label);
+    longint required;
+    longint seen;
+    required = model.burst_required;
+    seen = model.burst_seen;
+    plan_lengths(s, r, '{0, 0, 0}, 3);
+    play_plan(HEADER_TO_ACTION + 10);
+    if (want && model.burst_required - required != 3)
+      fail($sformatf("%s: %0d of 3 hits on stage %0d rule %0d required to burst", label, model.burst_required - required, s, r));
+    if (!want && model.burst_seen != seen)
+      fail($sformatf("%s: stage %0d rule %0d took its burst action", label, s, r));
+  endtask
+
+  task automatic expect_burst_word(int s, int r, bit flip_sent, longint window_bytes, string label);
+    bit [63:0] data;
+    bit [63:0] want;
+    want = {flip_sent, model.threshold[s * 256 + r], 31'(window_bytes)};
+    read_register(counter_address(1, s, r), data);
+    if (data != want)
+      fail($sformatf("%s: stage %0d rule %0d burst word %016h, expected %016h", label, s, r, data, want));
+  endtask
+
+  task automatic fresh_window();
+    longint close_at;
+    close_window(close_at);
+    wait_for_cycle(close_at + 40);
+  endtask
+
+  // a header accepted at a chosen edge took the burst action or the normal one
+  task automatic expect_action(int s, int r, longint accept, bit burst, string label);
+    bit [63:0] word;
+    bit [31:0] want;
+    word = model.action[s][r];
+    want = burst ? word[63:32] : word[31:0];
+    if (!watched.exists(accept))
+      fail($sformatf("%s: no header was accepted at %0d", label, accept));
+    else if (watched[accept].hit != 4'(1 << s) || watched[accept].index[8*s +: 8] != 8'(r) || watched[accept].action != want)
+      fail($sformatf("%s: header accepted at %0d: hit %b index %08h action %08h, expected rule %0d with its %s action %08h",
+                     label, accept, watched[accept].hit, watched[accept].index, watched[accept].action, r,
+                     burst ? "burst" : "normal", want));
+  endtask
+
+  // a header that hits rule r of stage s and rule q of stage t, as the rule book decides
+  function automatic bit hits_both(int s, int r, int t, int q);
+    int target [STAGES];
+    bit [255:0] header;
+    for (int k = 0; k < STAGES; k++) target[k] = -2;
+    target[s] = r;
+    target[t] = q;
+    for (int tries = 0; tries < 40; tries++) begin
+      header = rules.header_for(random, target, random.wide());
+      if (rules.winner(s, header) == r && rules.winner(t, header) == q) return 1;
+    end
+    return 0;
+  endfunction
+
+  task automatic run_threshold_equal();
+    int s;
+    int x;
+    int y;
+    longint close_at;
+    planned_t p;
+    int target [STAGES];
+    s = 1;
+    x = choose_rule(s);
+    drain();
+    ticks_off();
+    set_window(1);
+    write_register(counter_address(3, s, x), '0);
+    set_threshold(s, x, 3000);
+
+    // one byte below, then equal, with the array read between updates
+    fresh_window();
+    plan_lengths(s, x, '{1000, 1000, 999}, 8);
+    play_plan(HEADER_TO_ACTION + 10);
+    probe_burst(s, x, 0, "window 2999 against 3000");
+    expect_burst_word(s, x, 0, 2999, "window 2999 against 3000");
+    plan_lengths(s, x, '{1}, 1);
+    play_plan(HEADER_TO_ACTION + 10);
+    probe_burst(s, x, 1, "window 3000 after an update");
+    expect_burst_word(s, x, 1, 3000, "window 3000 after an update");
+
+    // back to back through both forwarding registers, and after two empty cycles
+    for (int pass = 0; pass < 5; pass++) begin
+      int lengths [$];
+      int spacing;
+      string label;
+      case (pass)
+        0: begin lengths = '{1000, 2000}; spacing = 1; end
+        1: begin lengths = '{1000, 1000, 1000}; spacing = 1; end
+        2: begin lengths = '{1000, 1999, 1}; spacing = 1; end
+        3: begin lengths = '{500, 1500, 1000}; spacing = 2; end
+        default: begin lengths = '{2000, 1000}; spacing = 3; end
+      endcase
+      label = $sformatf("%0d updates %0d cycles apart", lengths.size(), spacing);
+      fresh_window();
+      plan_lengths(s, x, lengths, spacing);
+      play_plan(HEADER_TO_ACTION + 10);
+      probe_burst(s, x, 1, label);
+      expect_burst_word(s, x, 1, 3000, label);
+    end
+
+    // Around a close at t, updates are made in cycles t - 3 to t + 11 from headers accepted back to
+    // back from t - 14. The one made in t + 1 (header t - 10) is the last of the old window, and the one
+    // made in t + 2 (header t - 9) the first of the new. In the first pass the old window reaches 3000 at
+    // header t - 14, whose flag headers t - 7 to t - 5 read. In the second it reaches 3000 at header t - 10,
+    // whose flip carries the old epoch and reaches the stage behind the close, so no header reads it.
+    // Header t - 9 then reaches 3000 on its own, and headers from t - 2 on read the new flag.
+    for (int pass = 0; pass < 2; pass++) begin
+      int lengths [$];
+      fresh_window();
+      if (pass == 0) plan_lengths(s, x, '{2000}, 1);
+      else plan_lengths(s, x, '{2500}, 1);
+      play_plan(HEADER_TO_ACTION + 10);
+      if (pass == 0) lengths = '{1000, 16, 16, 16, 0, 3000};
+      else lengths = '{0, 0, 0, 0, 500, 3000};
+      repeat (9) lengths.push_back(0);
+      model.update_exact = 1;
+      model.flag_after = FLAG_BEFORE;
+      close_window(close_at);
+      wait_for_cycle(close_at - 16);
+      #(0.1 * period_ns);
+      for (longint a = close_at - 14; a <= close_at; a++) watching[a] = 1;
+      plan_lengths(s, x, lengths, 1);
+      wait_for_cycle(close_at + 40);
+      model.update_exact = 0;
+      model.flag_after = FLAG_AFTER;
+      for (longint a = close_at - 7; a <= close_at; a++)
+        expect_action(s, x, a, a >= close_at - 2 || (pass == 0 && a <= close_at - 5), $sformatf("close at %0d", close_at));
+      expect_burst_word(s, x, 1, 3000, "first update of a window");
+    end
+
+    // Equal before a rule clear, and on the first update after it and its threshold. The clear is then
+    // sent as the equal update is accepted, so that it follows the flip in the bank queue.
+    fresh_window();
+    plan_lengths(s, x, '{1000, 2000}, 4);
+    play_plan(HEADER_TO_ACTION + 10);
+    probe_burst(s, x, 1, "window 3000 before a clear");
+    write_register(counter_address(3, s, x), '0);
+    probe_burst(s, x, 0, "after the clear");
+    expect_burst_word(s, x, 0, 0, "after the clear");
+    set_threshold(s, x, 3000);
+    plan_lengths(s, x, '{3000}, 1);
+    play_plan(HEADER_TO_ACTION + 10);
+    probe_burst(s, x, 1, "first update after the clear");
+    expect_burst_word(s, x, 1, 3000, "first update after the clear");
+    fresh_window();
+    plan_lengths(s, x, '{1000, 2000}, 1);
+    wait (plan.size() == 0);
+    write_register(counter_address(3, s, x), '0);
+    probe_burst(s, x, 0, "clear behind the flip");
+    expect_burst_word(s, x, 0, 0, "clear behind the flip");
+
+    // threshold writes against 5000 bytes: above, equal, below and 0
+    for (int pass = 0; pass < 4; pass++) begin
+      bit [31:0] value;
+      value = pass == 0 ? 5001 : (pass == 1 ? 5000 : (pass == 2 ? 4999 : 0));
+      fresh_window();
+      set_threshold(s, x, ALL_ONES);
+      plan_lengths(s, x, '{2000, 3000}, 4);
+      play_plan(HEADER_TO_ACTION + 10);
+      set_threshold(s, x, value);
+      probe_burst(s, x, value <= 5000, $sformatf("threshold write %0d", value));
+      expect_burst_word(s, x, value <= 5000, 5000, $sformatf("threshold write %0d", value));
+    end
+
+    // An untouched entry takes its bytes as 0 whatever the array holds (5000 here), so a write of 1 does
+    // not flip and a write of 0 does. A touched entry at 0 bytes flips at a write of 0, and with the
+    // threshold at 0 the first update of a window flips with length 0.
+    fresh_window();
+    set_threshold(s, x, 1);
+    probe_burst(s, x, 0, "threshold write 1 on an untouched entry");
+    expect_burst_word(s, x, 0, 0, "threshold write 1 on an untouched entry");
+    set_threshold(s, x, 0);
+    probe_burst(s, x, 1, "threshold write 0 at 0 bytes");
+    fresh_window();
+    plan_lengths(s, x, '{5000}, 1);
+    play_plan(HEADER_TO_ACTION + 10);
+    fresh_window();
+    set_threshold(s, x, 0);
+    probe_burst(s, x, 1, "threshold write 0 on an untouched entry");
+    expect_burst_word(s, x, 1, 0, "threshold write 0 on an untouched entry");
+    fresh_window();
+    plan_lengths(s, x, '{0}, 1);
+    play_plan(HEADER_TO_ACTION + 10);
+    probe_burst(s, x, 1, "update of length 0 at threshold 0");
+    expect_burst_word(s, x, 1, 0, "update of length 0 at threshold 0");
+
+    // a read first in a window makes no flip test, and the next update flips
+    fresh_window();
+    expect_burst_word(s, x, 0, 0, "read first at threshold 0");
+    plan_lengths(s, x, '{0}, 1);
+    play_plan(HEADER_TO_ACTION + 10);
+    probe_burst(s, x, 1, "update of length 0 after a read");
+
+    // Saturation. A rule of stage 2 on another bank takes every update beside x. Both windows reach
+    // 2^31 - 1 exactly, then pass it, where y flips at 2^31 - 1 and x at 2^31 + 5 never does.
+    y = -1;
+    for (int tries = 0; tries < 64 && y < 0; tries++) begin
+      int r;
+      r = rule_window[2] + random.range(0, 63);
+      if (r >= RULES || rules.active[2][r] || bank_of(2, r) == bank_of(s, x)) continue;
+      make_distinct_rule(2, r);
+      if (hits_both(s, x, 2, r)) y = r;
+      else rules.drop_rule(2, r);
+    end
+    if (y < 0) begin
+      fail($sformatf("no rule of stage 2 that one header hits together with stage %0d rule %0d", s, x));
+      return;
+    end
+    setup_stage(2);
+    fresh_window();
+    set_threshold(s, x, 32'h8000_0005);
+    set_threshold(2, y, 32'h7fff_ffff);
+    for (int k = 0; k < STAGES; k++) target[k] = configured[k] ? -1 : -2;
+    target[s] = x;
+    target[2] = y;
+    if (!header_for_targets(target, p.header)) fail($sformatf("no header hits stage %0d rule %0d and stage 2 rule %0d", s, x, y));
+    p.valid = 1;
+    p.length = 14'(16383);
+    for (longint i = 0; i < SATURATING_UPDATES; i++) begin
+      plan.push_back(p);
+      if (plan.size() >= 2000) wait (plan.size() < 1000);
+    end
+    p.length = 14'(7);
+    plan.push_back(p);
+    play_plan(HEADER_TO_ACTION + 10);
+    expect_burst_word(s, x, 0, 64'h7fff_ffff, "2^31 - 1 bytes against 2^31 + 5");
+    probe_burst(2, y, 1, "2^31 - 1 bytes against 2^31 - 1 after an update");
+    expect_burst_word(2, y, 1, 64'h7fff_ffff, "2^31 - 1 bytes against 2^31 - 1 after an update");
+    p.length = 14'(16383);
+    repeat (4) plan.push_back(p);
+    play_plan(HEADER_TO_ACTION + 10);
+    probe_burst(s, x, 0, "saturated window against 2^31 + 5");
+
+    // threshold writes against the saturated window, 2^31 - 1 last as it flips
+    for (int pass = 0; pass < 3; pass++) begin
+      bit [31:0] value;
+      string label;
+      value = pass == 0 ? 32'h8000_0000 : (pass == 1 ? ALL_ONES : 32'h7fff_ffff);
+      label = $sformatf("saturated window, threshold write %08h", value);
+      set_threshold(s, x, value);
+      if (pass < 2) begin
+        plan_lengths(s, x, '{16383, 16383}, 1);
+        play_plan(HEADER_TO_ACTION + 10);
+      end
+      probe_burst(s, x, pass == 2, label);
+      expect_burst_word(s, x, pass == 2, 64'h7fff_ffff, label);
+    end
+  endtask
+
   // an exact key of its own, so that a header can hit each rule of the stage alone
   task automatic make_distinct_rule(int s, int r);
     bit clash;
@@ -3438,7 +3711,10 @@
       "bank_stall": fork run_bank_stall(); join
       "install": fork run_install(); join
       "read_race": fork run_read_race(); join
-      "burst": fork run_burst(); join
+      "burst": begin
+        fork run_burst(); join
+        fork run_threshold_equal(); join
+      end
       "idle_windows": begin
         fork run_idle_windows(); join
         fork run_dense(); join
