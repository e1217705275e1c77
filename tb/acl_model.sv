package acl_model;

  import acl_pkg::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int ENTRIES = STAGES * 256;
  localparam bit [31:0] ALL_ONES = 32'hffff_ffff;
  localparam longint WINDOW_BYTES_MAX = 64'h7fff_ffff;

  // fixed pipeline, in clk cycles from the edge that accepts the header
  localparam int HEADER_TO_ACTION = 12;
  localparam int HEADER_TO_ACTION_LIMIT = 13;
  localparam int HIT_LEAVES = 8;
  localparam int CROSSING_LIMIT = 12;

  // Window membership is only known to a few cycles, because the close travels through the tick
  // register, the window counter and the flip queue. An update whose hit left the partition at h is
  // surely after a close sampled at edge E when h >= E + UPDATE_AFTER, and may be after it when
  // h >= E - UPDATE_BEFORE. A packet whose flag was read at h (the cycle its hit would leave) surely
  // sees the flags cleared when h >= E + FLAG_AFTER, and may see them cleared when h >= E + FLAG_BEFORE,
  // which is the header accepted at E - 4. Flips queued ahead of the close delay it past FLAG_BEFORE, so a
  // bench that keeps the flip queues empty around a close may narrow flag_after to FLAG_BEFORE.
  localparam int UPDATE_AFTER = 2;
  localparam int UPDATE_BEFORE = 24;
  localparam int FLAG_AFTER = 26;
  localparam int FLAG_BEFORE = 4;

  // With the bank queues empty an update is made three cycles after its hit leaves, and one made in
  // cycle E + 2 or later falls in the window that a close sampled at edge E opens. A bench that keeps
  // every queue empty around a close may set update_exact to hold the model to that edge.
  localparam int UPDATE_EXACT = 1;

  // the flip test: window bytes at or above the threshold
  function automatic bit reaches(longint bytes, longint threshold);
    return bytes >= threshold;
  endfunction

  // register map
  localparam int TARGET_HUB = 0;
  localparam int TARGET_COUNTER = 5;

  typedef enum int {
    ACCESS_BAD,
    HUB_DEFAULT,
    HUB_WINDOW,
    MATCH_STAGING,
    MATCH_PROFILE,
    MATCH_ENABLE,
    MATCH_FIELD,
    MATCH_ACTION,
    COUNTER_READ,
    COUNTER_BURST,
    COUNTER_THRESHOLD,
    COUNTER_CLEAR
  } access_t;

  typedef struct {
    access_t kind;
    int stage;
    int index;
    int sub;
  } decoded_t;

  typedef struct {
    longint seq;
    bit [255:0] header;
    bit [13:0] length;
    longint accept;
    bit optional;
  } packet_t;

  typedef struct {
    bit [31:0] action;
    bit [3:0] hit;
    bit [31:0] index;
  } result_t;

  typedef struct {
    access_t kind;
    int stage;
    int index;
    int sub;
    bit [255:0] old_value;
    bit [255:0] new_value;
    bit known_before;
    longint finish;
  } change_t;

  typedef struct {
    longint accept;
    longint act;
    bit [27:0] packets;
    bit [35:0] bytes;
  } count_point_t;

  typedef struct {
    longint low;
    longint high;
    longint sure_ready;
    longint maybe_time;
    bit burst_seen;
    bit hit_crossing;
  } window_t;

  typedef struct {
    int entry;
    longint length;
    longint act;
    longint latest;
  } spread_t;

  class counter_read;
    int entry;
    bit burst;
    bit [63:0] data;
    longint start;
    longint finish;
    bit [31:0] threshold;
    int first_window;
    window_t snapshot [$];
  endclass

  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    // lo to hi inclusive
    function int range(int lo, int hi);
      bit [63:0] value;
      value = next();
      return lo + int'(value[62:31] % 32'(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int i = 0; i < 4; i++) value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  function automatic decoded_t decode(bit write, bit [15:0] address);
    decoded_t d;
    int target;
    int offset;
    int op;
    d.kind = ACCESS_BAD;
    d.stage = 0;
    d.index = 0;
    d.sub = 0;
    target = int'(address[15:13]);
    offset = int'(address[12:0]);
    if (target == TARGET_HUB) begin
      if (offset == 0) d.kind = HUB_DEFAULT;
      else if (offset == 1) d.kind = HUB_WINDOW;
    end else if (target >= 1 && target <= 4) begin
      d.stage = target - 1;
      if (offset < 4) begin
        d.kind = MATCH_STAGING;
        d.index = offset;
      end else if (offset >= 'h10 && offset < 'h10 + FIELDS) begin
        d.kind = MATCH_PROFILE;
        d.index = offset - 'h10;
      end else if (offset >= 'h20 && offset < 'h24) begin
        d.kind = MATCH_ENABLE;
        d.index = offset - 'h20;
      end else if (offset >= 'h400 && offset < 'h400 + 64 * FIELDS) begin
        if (write) begin
          d.kind = MATCH_FIELD;
          d.index = (offset - 'h400) / 64;
          d.sub = (offset - 'h400) % 64;
        end
      end else if (offset >= 'h800 && offset < 'h800 + RULES) begin
        d.kind = MATCH_ACTION;
        d.index = offset - 'h800;
      end
    end else if (target == TARGET_COUNTER) begin
      op = int'(address[12:10]);
      d.stage = int'(address[9:8]);
      d.index = int'(address[7:0]);
      if (d.index < RULES) begin
        if (op == 0 && !write) d.kind = COUNTER_READ;
        if (op == 1 && !write) d.kind = COUNTER_BURST;
        if (op == 2 && write) d.kind = COUNTER_THRESHOLD;
        if (op == 3 && write) d.kind = COUNTER_CLEAR;
      end
    end
    return d;
  endfunction

  function automatic bit [15:0] counter_address(int op, int stage, int rule);
    return {3'(TARGET_COUNTER), 3'(op), 2'(stage), 8'(rule)};
  endfunction

  function automatic bit [15:0] match_address(int stage, int offset);
    return {3'(stage + 1), 13'(offset)};
  endfunction

  class reference_model;

    // lookup state, as of the newest request sent
    bit [5:0] profile [STAGES][FIELDS];
    bit [255:0] enable [STAGES];
    bit [255:0] field [STAGES][FIELDS][64];
    bit field_known [STAGES][FIELDS][64];
    bit [63:0] action [STAGES][256];
    bit action_known [STAGES][256];
    bit [31:0] default_action;

    // registers that no lookup reads
    bit [255:0] staging [STAGES];
    bit [3:0] staging_known [STAGES];
    bit [15:0] window_length;
    int tick_count;

    // Every lookup-affecting write is a version; the old one stays possible until its response.
    change_t changes [$];
    longint version;
    longint view;
    longint change_start [$];

    // counters
    count_point_t history [ENTRIES][$];
    bit [31:0] threshold [ENTRIES];
    bit [31:0] threshold_next [ENTRIES];
    bit threshold_busy [ENTRIES];
    window_t windows [longint];
    longint closes [$];
    longint reset_time;
    counter_read pending_reads [$];

    // A backed-up bank queue delays updates past the usual band, so the bench widens it while the
    // ingress has stalled recently, and no crossing is then taken as sure.
    int update_slack;
    int flag_after;
    bit update_exact;
    spread_t spreads [$];

    // outputs of the last check
    bit crossing_missed;
    bit burst_unexpected;
    string detail;

    // statistics
    longint burst_seen;
    longint burst_required;
    longint updates_counted;
    longint crossing_samples;
    longint crossing_fastest;
    longint crossing_slowest;

    function new();
      for (int s = 0; s < STAGES; s++) begin
        for (int f = 0; f < FIELDS; f++) begin
          for (int v = 0; v < 64; v++) begin
            field[s][f][v] = '0;
            field_known[s][f][v] = 0;
          end
        end
        for (int r = 0; r < 256; r++) begin
          action[s][r] = '0;
          action_known[s][r] = 0;
        end
        staging[s] = '0;
        staging_known[s] = '0;
      end
      version = 0;
      view = 0;
      burst_seen = 0;
      burst_required = 0;
      updates_counted = 0;
      crossing_samples = 0;
      update_slack = 0;
      flag_after = FLAG_AFTER;
      update_exact = 0;
      crossing_fastest = NEVER;
      crossing_slowest = 0;
      core_reset(0);
    endfunction

    // registers and counter state go back to their reset values; SRAM words stay
    function void core_reset(longint now);
      for (int s = 0; s < STAGES; s++) begin
        for (int f = 0; f < FIELDS; f++) profile[s][f] = '0;
        enable[s] = '0;
        staging_known[s] = '0;
      end
      default_action = '0;
      window_length = '0;
      tick_count = 0;
      changes.delete();
      change_start.delete();
      view = version;
      for (int e = 0; e < ENTRIES; e++) begin
        count_point_t base;
        base.accept = now;
        base.act = now;
        base.packets = '0;
        base.bytes = '0;
        history[e].delete();
        history[e].push_back(base);
        threshold[e] = ALL_ONES;
        threshold_next[e] = ALL_ONES;
        threshold_busy[e] = 0;
      end
      windows.delete();
      pending_reads.delete();
      spreads.delete();
      reset_time = now;
    endfunction

    // versions

    function void apply_change(change_t c, bit forward);
      bit [255:0] value;
      value = forward ? c.new_value : c.old_value;
      case (c.kind)
        MATCH_PROFILE: profile[c.stage][c.index] = value[5:0];
        MATCH_ENABLE: enable[c.stage][64*c.index +: 64] = value[63:0];
        MATCH_FIELD: begin
          field[c.stage][c.index][c.sub] = value;
          field_known[c.stage][c.index][c.sub] = forward ? 1'b1 : c.known_before;
        end
        MATCH_ACTION: begin
          action[c.stage][c.index] = value[63:0];
          action_known[c.stage][c.index] = forward ? 1'b1 : c.known_before;
        end
        HUB_DEFAULT: default_action = value[31:0];
        default: ;
      endcase
    endfunction

    function longint first_version();
      return version - longint'(changes.size()) + 1;
    endfunction

    function void set_view(longint v);
      int position;
      change_t c;
      while (view > v) begin
        position = int'(view - first_version());
        c = changes[position];
        apply_change(c, 0);
        view--;
      end
      while (view < v) begin
        view++;
        position = int'(view - first_version());
        c = changes[position];
        apply_change(c, 1);
      end
    endfunction

    // versions possibly seen by a packet accepted at accept and acted at act
    function void version_range(longint accept, longint act, output longint low, output longint high);
      longint oldest;
      int position;
      bit more;
      oldest = first_version();
      high = version;
      more = 1;
      while (more) begin
        more = 0;
        if (high >= oldest) begin
          position = int'(high - oldest);
          if (change_start[position] > act) begin
            high--;
            more = 1;
          end
        end
      end
      low = high;
      more = 1;
      while (more) begin
        more = 0;
        if (low >= oldest) begin
          position = int'(low - oldest);
          if (changes[position].finish >= accept) begin
            low--;
            more = 1;
          end
        end
      end
    endfunction

    function void prune(longint now);
      change_t c;
      longint t;
      while (changes.size() > 0 && changes[0].finish < now - 4000) begin
        c = changes.pop_front();
        t = change_start.pop_front();
      end
    endfunction

    function void add_change(access_t kind, int stage, int index, int sub, bit [255:0] after, longint now);
      change_t c;
      set_view(version);
      c.kind = kind;
      c.stage = stage;
      c.index = index;
      c.sub = sub;
      c.new_value = after;
      c.finish = NEVER;
      c.known_before = 1;
      case (kind)
        MATCH_PROFILE: c.old_value = 256'(profile[stage][index]);
        MATCH_ENABLE: c.old_value = 256'(enable[stage][64*index +: 64]);
        MATCH_FIELD: begin
          c.old_value = field[stage][index][sub];
          c.known_before = field_known[stage][index][sub];
        end
        MATCH_ACTION: begin
          c.old_value = 256'(action[stage][index]);
          c.known_before = action_known[stage][index];
        end
        HUB_DEFAULT: c.old_value = 256'(default_action);
        default: c.old_value = '0;
      endcase
      changes.push_back(c);
      change_start.push_back(now);
      version++;
      view = version;
      apply_change(c, 1);
    endfunction

    // lookup

    function void lookup_stage(int s, bit [255:0] header, output bit hit, output bit [7:0] index, output bit unknown);
      bit [255:0] vector;
      bit [255:0] doubt;
      bit [5:0] key;
      bit [257:0] padded;
      vector = enable[s];
      for (int r = RULES; r < 256; r++) vector[r] = 1'b0;
      doubt = '0;
      // offset 63 takes two zero bits above the header, and Verilator reads whatever lies past a vector
      padded = {2'b00, header};
      for (int f = 0; f < FIELDS; f++) begin
        key = padded[4 * int'(profile[s][f]) +: 6];
        if (!field_known[s][f][key]) doubt = vector;
        vector = vector & field[s][f][key];
      end
      hit = 0;
      index = '0;
      unknown = 0;
      for (int chunk = 0; chunk < 4 && !hit; chunk++) begin
        if (vector[64*chunk +: 64] != 0) begin
          for (int b = 0; b < 64; b++) begin
            if (vector[64*chunk + b]) begin
              hit = 1;
              index = 8'(64 * chunk + b);
              break;
            end
          end
        end
      end
      if (doubt != 0) unknown = 1;
      if (hit && !action_known[s][index]) unknown = 1;
    endfunction

    function void lookup(bit [255:0] header, output bit [3:0] hit, output bit [31:0] index, output bit unknown);
      bit stage_hit;
      bit [7:0] stage_index;
      bit stage_unknown;
      unknown = 0;
      for (int s = 0; s < STAGES; s++) begin
        lookup_stage(s, header, stage_hit, stage_index, stage_unknown);
        hit[s] = stage_hit;
        index[8*s +: 8] = stage_hit ? stage_index : 8'h00;
        unknown = unknown | stage_unknown;
      end
    endfunction

    // windows

    function int closes_up_to(longint t);
      int low;
      int high;
      int middle;
      low = 0;
      high = closes.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (closes[middle] <= t) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    function longint window_key(int e, int w);
      return (longint'(e) << 32) | longint'(w);
    endfunction

    function window_t get_window(int e, int w);
      window_t fresh;
      longint key;
      key = window_key(e, w);
      if (windows.exists(key)) return windows[key];
      fresh.low = 0;
      fresh.high = 0;
      fresh.sure_ready = NEVER;
      fresh.maybe_time = NEVER;
      fresh.burst_seen = 0;
      fresh.hit_crossing = 0;
      return fresh;
    endfunction

    function void put_window(int e, int w, window_t state);
      windows[window_key(e, w)] = state;
    endfunction

    // The walk starts from a key that exists, because Verilator's next() finds nothing after a
    // missing key, which left every window of a cleared entry in place.
    function void wipe_entry(int e);
      longint key;
      longint end_key;
      end_key = window_key(e + 1, 0);
      key = window_key(e, 0);
      if (!windows.exists(key)) windows[key] = get_window(e, 0);
      while (key < end_key) begin
        longint doomed;
        doomed = key;
        if (!windows.next(key)) key = end_key;
        windows.delete(doomed);
      end
    endfunction

    function void tick(longint edge_time);
      spread_t keep [$];
      window_t state;
      int e;
      if (window_length == 0) return;
      tick_count++;
      // a length written below the count closes at the next tick
      if (tick_count >= int'(window_length)) begin
        closes.push_back(edge_time);
        tick_count = 0;
        // updates that may still land this late count towards the new window too
        foreach (spreads[i]) begin
          if (spreads[i].latest >= edge_time) begin
            e = spreads[i].entry;
            state = get_window(e, closes.size());
            state.high = state.high + spreads[i].length;
            if (state.high > WINDOW_BYTES_MAX) state.high = WINDOW_BYTES_MAX;
            if (reaches(state.high, longint'(threshold[e])) || (threshold_busy[e] && reaches(state.high, longint'(threshold_next[e]))))
              if (state.maybe_time == NEVER) state.maybe_time = spreads[i].act;
            put_window(e, closes.size(), state);
            keep.push_back(spreads[i]);
          end
        end
        spreads = keep;
      end
    endfunction

    // With every bank queue and flip queue empty and no close on its way, each flip made in the current
    // window has reached its stage, so an entry whose bytes surely passed its threshold bursts from now on.
    function void flips_settled(longint now);
      longint key;
      window_t state;
      int e;
      if (!windows.first(key)) return;
      do begin
        if (int'(key & 64'hffff_ffff) == closes.size()) begin
          e = int'(key >> 32);
          state = windows[key];
          if (!threshold_busy[e] && reaches(state.low, longint'(threshold[e])) && state.sure_ready > now) begin
            state.sure_ready = now;
            windows[key] = state;
          end
        end
      end while (windows.next(key));
    endfunction

    function bit must_burst(int s, int r, longint act);
      int window_low;
      int window_high;
      window_t state;
      longint flag_read;
      flag_read = act - (HEADER_TO_ACTION - HIT_LEAVES);
      window_low = closes_up_to(flag_read - flag_after);
      window_high = closes_up_to(flag_read - FLAG_BEFORE);
      if (window_low != window_high) return 0;
      state = get_window(s * 256 + r, window_low);
      return act >= state.sure_ready;
    endfunction

    // the first burst action after a crossing by a hit, counted from the cycle that hit left its partition
    function void crossing_sample(int s, int r, longint act);
      int window_low;
      int window_high;
      window_t state;
      longint flag_read;
      longint latency;
      flag_read = act - (HEADER_TO_ACTION - HIT_LEAVES);
      window_low = closes_up_to(flag_read - flag_after);
      window_high = closes_up_to(flag_read - FLAG_BEFORE);
      if (window_low != window_high) return;
      state = get_window(s * 256 + r, window_low);
      if (state.burst_seen || state.sure_ready == NEVER || state.hit_crossing == 0) return;
      state.burst_seen = 1;
      put_window(s * 256 + r, window_low, state);
      latency = act - (state.sure_ready - CROSSING_LIMIT);
      if (latency > CROSSING_LIMIT || latency < 0) return;
      crossing_samples++;
      if (latency < crossing_fastest) crossing_fastest = latency;
      if (latency > crossing_slowest) crossing_slowest = latency;
    endfunction

    function bit may_burst(int s, int r, longint act);
      int window_low;
      int window_high;
      window_t state;
      longint flag_read;
      flag_read = act - (HEADER_TO_ACTION - HIT_LEAVES);
      window_low = closes_up_to(flag_read - flag_after);
      window_high = closes_up_to(flag_read - FLAG_BEFORE);
      for (int w = window_low; w <= window_high; w++) begin
        state = get_window(s * 256 + r, w);
        if (state.maybe_time < act) return 1;
      end
      return 0;
    endfunction

    function void count_update(int s, int r, bit [13:0] length, longint accept, longint act);
      int e;
      int window_low;
      int window_high;
      longint leave;
      longint low_threshold;
      longint high_threshold;
      count_point_t point;
      window_t state;
      e = s * 256 + r;
      updates_counted++;
      point = history[e][$];
      point.accept = accept;
      point.act = act;
      point.packets = point.packets + 1;
      point.bytes = point.bytes + 36'(length);
      history[e].push_back(point);
      while (history[e].size() > 400) void'(history[e].pop_front());
      low_threshold = longint'(threshold[e]);
      high_threshold = longint'(threshold[e]);
      if (threshold_busy[e]) begin
        if (longint'(threshold_next[e]) < low_threshold) low_threshold = longint'(threshold_next[e]);
        if (longint'(threshold_next[e]) > high_threshold) high_threshold = longint'(threshold_next[e]);
      end
      leave = act - (HEADER_TO_ACTION - HIT_LEAVES);
      window_low = closes_up_to(leave - UPDATE_AFTER);
      window_high = closes_up_to(leave + UPDATE_BEFORE + update_slack);
      if (update_exact && update_slack == 0) begin
        window_low = closes_up_to(leave + UPDATE_EXACT);
        window_high = window_low;
      end
      if (update_slack > 0) begin
        spread_t spread;
        spread.entry = e;
        spread.length = longint'(length);
        spread.act = act;
        spread.latest = leave + UPDATE_BEFORE + update_slack;
        spreads.push_back(spread);
      end
      for (int w = window_low; w <= window_high; w++) begin
        state = get_window(e, w);
        state.high = state.high + longint'(length);
        if (state.high > WINDOW_BYTES_MAX) state.high = WINDOW_BYTES_MAX;
        if (window_low == window_high) begin
          state.low = state.low + longint'(length);
          if (state.low > WINDOW_BYTES_MAX) state.low = WINDOW_BYTES_MAX;
        end
        if (reaches(state.high, low_threshold) && state.maybe_time == NEVER) state.maybe_time = act;
        if (window_low == window_high && update_slack == 0 && reaches(state.low, high_threshold) && state.sure_ready == NEVER) begin
          state.sure_ready = leave + CROSSING_LIMIT;
          state.hit_crossing = state.maybe_time == act;
        end
        put_window(e, w, state);
      end
    endfunction

    // act checking

    function bit action_allowed(bit [3:0] hit, bit [31:0] index, bit [31:0] seen, longint act, output bit missed, output bit unexpected);
      int s;
      int r;
      bit [63:0] word;
      bit sure;
      bit maybe;
      missed = 0;
      unexpected = 0;
      if (hit == 0) return seen == default_action;
      s = 0;
      while (!hit[s]) s++;
      r = int'(index[8*s +: 8]);
      word = action[s][r];
      sure = must_burst(s, r, act);
      maybe = may_burst(s, r, act);
      if (seen == word[31:0] && seen == word[63:32]) return 1;
      if (seen == word[31:0]) begin
        missed = sure;
        return !sure;
      end
      if (seen == word[63:32]) begin
        unexpected = !maybe;
        return maybe;
      end
      return 0;
    endfunction

    // Returns "" when the act matches a possible version; counts the updates it carries.
    function string check_act(packet_t p, result_t seen, longint act);
      longint low;
      longint high;
      bit [3:0] hit;
      bit [31:0] index;
      bit unknown;
      bit missed;
      bit unexpected;
      bit matched;
      string text;
      int winner;
      crossing_missed = 0;
      burst_unexpected = 0;
      detail = "";
      version_range(p.accept, act, low, high);
      if (low < first_version() - 1) low = first_version() - 1;
      matched = 0;
      text = "";
      for (longint v = high; v >= low && !matched; v--) begin
        set_view(v);
        lookup(p.header, hit, index, unknown);
        if (unknown) begin
          text = {text, $sformatf(" [version %0d reads an unwritten word]", v)};
        end else if (hit == seen.hit && index == seen.index) begin
          if (action_allowed(hit, index, seen.action, act, missed, unexpected)) begin
            matched = 1;
          end else begin
            if (missed) crossing_missed = 1;
            if (unexpected) burst_unexpected = 1;
            if (hit != 0) begin
              winner = 0;
              while (!hit[winner]) winner++;
              text = {text, $sformatf(" [version %0d: action %08h, stage %0d rule %0d normal %08h burst %08h, burst required %0d allowed %0d]",
                                      v, seen.action, winner, index[8*winner +: 8], action[winner][index[8*winner +: 8]][31:0],
                                      action[winner][index[8*winner +: 8]][63:32], must_burst(winner, int'(index[8*winner +: 8]), act),
                                      may_burst(winner, int'(index[8*winner +: 8]), act))};
            end else begin
              text = {text, $sformatf(" [version %0d: action %08h, default %08h]", v, seen.action, default_action)};
            end
          end
        end else begin
          text = {text, $sformatf(" [version %0d: expected hit %b index %08h]", v, hit, index)};
        end
      end
      set_view(version);
      if (!matched) begin
        detail = $sformatf("packet %0d accepted %0d: seen hit %b index %08h action %08h;%s",
                           p.seq, p.accept, seen.hit, seen.index, seen.action, text);
        if (!p.optional && p.accept > reset_time) begin
          for (int s = 0; s < STAGES; s++) begin
            if (seen.hit[s]) count_update(s, int'(seen.index[8*s +: 8]), p.length, p.accept, act);
          end
        end
        return detail;
      end
      crossing_missed = 0;
      burst_unexpected = 0;
      if (seen.hit != 0) begin
        winner = 0;
        while (!seen.hit[winner]) winner++;
        if (must_burst(winner, int'(seen.index[8*winner +: 8]), act)) burst_required++;
        if (seen.action != action[winner][seen.index[8*winner +: 8]][31:0]) begin
          burst_seen++;
          crossing_sample(winner, int'(seen.index[8*winner +: 8]), act);
        end
      end
      if (!p.optional && p.accept > reset_time) begin
        for (int s = 0; s < STAGES; s++) begin
          if (seen.hit[s]) count_update(s, int'(seen.index[8*s +: 8]), p.length, p.accept, act);
        end
      end
      return "";
    endfunction

    // configuration

    function bit [1:0] expected_status(bit write, bit [15:0] address);
      decoded_t d;
      d = decode(write, address);
      return d.kind == ACCESS_BAD ? 2'd2 : 2'd0;
    endfunction

    function void request_sent(bit write, bit [15:0] address, bit [63:0] data, longint now);
      decoded_t d;
      int e;
      d = decode(write, address);
      if (!write || d.kind == ACCESS_BAD) return;
      e = d.stage * 256 + d.index;
      case (d.kind)
        HUB_DEFAULT: add_change(HUB_DEFAULT, 0, 0, 0, 256'(data[31:0]), now);
        HUB_WINDOW: window_length = data[15:0];
        MATCH_STAGING: begin
          staging[d.stage][64*d.index +: 64] = data;
          staging_known[d.stage][d.index] = 1;
        end
        MATCH_PROFILE: add_change(MATCH_PROFILE, d.stage, d.index, 0, 256'(data[5:0]), now);
        MATCH_ENABLE: add_change(MATCH_ENABLE, d.stage, d.index, 0, 256'(data), now);
        MATCH_FIELD: add_change(MATCH_FIELD, d.stage, d.index, d.sub, staging[d.stage], now);
        MATCH_ACTION: add_change(MATCH_ACTION, d.stage, d.index, 0, 256'(data), now);
        COUNTER_THRESHOLD: begin
          window_t state;
          threshold_next[e] = data[31:0];
          threshold_busy[e] = 1;
          // the write may flip the rule long before its response comes back
          for (int w = closes_up_to(now); w <= closes.size(); w++) begin
            state = get_window(e, w);
            if (reaches(state.high, longint'(data[31:0])) && state.maybe_time > now) state.maybe_time = now;
            put_window(e, w, state);
          end
        end
        default: ;
      endcase
    endfunction

    function void close_change(longint finish);
      if (changes.size() > 0 && changes[$].finish == NEVER) changes[$].finish = finish;
    endfunction

    // a write's response arrived
    function string write_done(bit [15:0] address, bit [63:0] data, bit [1:0] status, bit [63:0] response_data,
                               longint start, longint finish);
      decoded_t d;
      int e;
      int window_low;
      int window_high;
      window_t state;
      d = decode(1, address);
      close_change(finish);
      if (status != expected_status(1, address)) return $sformatf("write %04h: status %0d, expected %0d", address, status, expected_status(1, address));
      if (response_data != 0) return $sformatf("write %04h: response data %016h, expected 0", address, response_data);
      e = d.stage * 256 + d.index;
      if (d.kind == COUNTER_THRESHOLD) begin
        flush_reads(finish);
        threshold[e] = data[31:0];
        threshold_busy[e] = 0;
        window_low = closes_up_to(start);
        window_high = closes_up_to(finish + 2);
        for (int w = window_low; w <= window_high; w++) begin
          state = get_window(e, w);
          if (reaches(state.high, longint'(data[31:0])) && state.maybe_time == NEVER) state.maybe_time = start;
          if (window_low == window_high && reaches(state.low, longint'(data[31:0])) && state.sure_ready == NEVER)
            state.sure_ready = finish + HEADER_TO_ACTION;
          put_window(e, w, state);
        end
      end
      if (d.kind == COUNTER_CLEAR) begin
        count_point_t base;
        flush_reads(finish);
        wipe_entry(e);
        threshold[e] = ALL_ONES;
        base.accept = finish;
        base.act = finish;
        base.packets = '0;
        base.bytes = '0;
        history[e].delete();
        history[e].push_back(base);
      end
      return "";
    endfunction

    // a write answered with status 1 (aborted by a core reset)
    function void write_aborted(bit [15:0] address, longint finish);
      decoded_t d;
      d = decode(1, address);
      close_change(finish);
      if (d.kind == MATCH_FIELD) field_known[d.stage][d.index][d.sub] = 0;
      if (d.kind == MATCH_ACTION) action_known[d.stage][d.index] = 0;
    endfunction

    function string read_done(bit [15:0] address, bit [1:0] status, bit [63:0] data, longint start, longint finish);
      decoded_t d;
      bit [63:0] expected;
      bit check;
      counter_read pending;
      d = decode(0, address);
      if (status != expected_status(0, address)) return $sformatf("read %04h: status %0d, expected %0d", address, status, expected_status(0, address));
      if (d.kind == ACCESS_BAD) begin
        if (data != 0) return $sformatf("read %04h: bad address, data %016h, expected 0", address, data);
        return "";
      end
      check = 1;
      expected = '0;
      set_view(version);
      case (d.kind)
        HUB_DEFAULT: expected = 64'(default_action);
        HUB_WINDOW: expected = 64'(window_length);
        MATCH_STAGING: begin
          expected = staging[d.stage][64*d.index +: 64];
          check = staging_known[d.stage][d.index];
        end
        MATCH_PROFILE: expected = 64'(profile[d.stage][d.index]);
        MATCH_ENABLE: expected = enable[d.stage][64*d.index +: 64];
        MATCH_ACTION: begin
          expected = action[d.stage][d.index];
          check = action_known[d.stage][d.index];
        end
        COUNTER_READ, COUNTER_BURST: begin
          pending = new();
          pending.entry = d.stage * 256 + d.index;
          pending.burst = d.kind == COUNTER_BURST;
          pending.data = data;
          pending.start = start;
          pending.finish = finish;
          pending.threshold = threshold[pending.entry];
          pending.first_window = closes_up_to(start);
          for (int w = pending.first_window; w <= closes_up_to(finish + 2); w++)
            pending.snapshot.push_back(get_window(pending.entry, w));
          pending_reads.push_back(pending);
          check = 0;
        end
        default: check = 0;
      endcase
      if (d.kind == MATCH_ENABLE) begin
        for (int b = 0; b < 64; b++) begin
          if (64 * d.index + b >= RULES) begin
            expected[b] = data[b];
          end
        end
      end
      if (check && data != expected) return $sformatf("read %04h: data %016h, expected %016h", address, data, expected);
      return "";
    endfunction

    // counter reads are checked once every packet accepted old_value their response has been counted
    function string check_counter_read(counter_read p);
      int low;
      int high;
      int e;
      bit [63:0] word;
      string text;
      bit quiet;
      bit exact;
      bit found;
      longint limit;
      window_t state;
      e = p.entry;
      low = 0;
      high = 0;
      for (int i = 0; i < history[e].size(); i++) begin
        if (history[e][i].act <= p.start || i == 0) low = i;
        if (history[e][i].accept <= p.finish || i == 0) high = i;
      end
      if (!p.burst) begin
        for (int i = low; i <= high; i++) begin
          word = {history[e][i].packets, history[e][i].bytes};
          if (word == p.data) return "";
        end
        text = $sformatf("counter read stage %0d rule %0d: packets %0d bytes %0d, expected one of",
                         e / 256, e % 256, p.data[63:36], p.data[35:0]);
        for (int i = low; i <= high && i < low + 8; i++)
          text = {text, $sformatf(" (%0d, %0d)", history[e][i].packets, history[e][i].bytes)};
        return text;
      end
      if (p.data[62:31] != p.threshold)
        return $sformatf("burst read stage %0d rule %0d: threshold %08h, expected %08h", e / 256, e % 256, p.data[62:31], p.threshold);
      quiet = high == low;
      exact = quiet;
      limit = 0;
      found = 0;
      foreach (p.snapshot[i]) begin
        state = p.snapshot[i];
        if (state.high > limit) limit = state.high;
        if (state.low != state.high) exact = 0;
        if (longint'(p.data[30:0]) == state.low && state.low == state.high) begin
          if (p.data[63] && state.maybe_time != NEVER) found = 1;
          if (!p.data[63] && state.sure_ready == NEVER) found = 1;
        end
      end
      if (exact && !found) begin
        text = $sformatf("burst read stage %0d rule %0d: flip_sent %0d window bytes %0d, expected",
                         e / 256, e % 256, p.data[63], p.data[30:0]);
        foreach (p.snapshot[i]) begin
          state = p.snapshot[i];
          text = {text, $sformatf(" (window %0d: bytes %0d, flip_sent %s)", p.first_window + i, state.low,
                                  state.sure_ready != NEVER ? "1" : (state.maybe_time != NEVER ? "0 or 1" : "0"))};
        end
        return text;
      end
      if (longint'(p.data[30:0]) > limit && quiet)
        return $sformatf("burst read stage %0d rule %0d: window bytes %0d above the most possible %0d",
                         e / 256, e % 256, p.data[30:0], limit);
      return "";
    endfunction

    // the act monitor calls this with the acceptance time of the oldest packet still in flight
    string read_errors [$];

    function void flush_reads(longint oldest_in_flight);
      counter_read keep [$];
      string text;
      foreach (pending_reads[i]) begin
        if (oldest_in_flight > pending_reads[i].finish) begin
          text = check_counter_read(pending_reads[i]);
          if (text != "") read_errors.push_back(text);
        end else begin
          keep.push_back(pending_reads[i]);
        end
      end
      pending_reads = keep;
    endfunction

    // expected counter word after all updates so far
    function bit [63:0] counter_word(int s, int r);
      count_point_t point;
      point = history[s * 256 + r][$];
      return {point.packets, point.bytes};
    endfunction

  endclass

  // Rules as the bench writes them. Every field sits on an even nibble offset, so the header is a row of
  // byte slots, and every slot carries one of a few key values. Only the words of those values are written
  // and read, which keeps the set-up through the ring short. Fields 0 to 3 of the four stages take slots of
  // their own, so a header can hit any chosen rule in every stage at once. The first key value is the miss
  // value, never accepted in field 0.
  class rule_book;
    bit active [STAGES][256];
    bit [5:0] value [STAGES][256][4];
    bit [5:0] care [STAGES][256][4];
    int reject [STAGES][256][FIELDS];
    bit [5:0] offset [STAGES][FIELDS];
    bit [5:0] keys [$];
    int active_list [STAGES][$];

    function new();
      for (int s = 0; s < STAGES; s++) begin
        for (int r = 0; r < 256; r++) begin
          active[s][r] = 0;
          for (int f = 0; f < FIELDS; f++) reject[s][r][f] = -1;
        end
      end
    endfunction

    function void place_fields(rng random, int key_count);
      int slots [$];
      int pick;
      bit [63:0] used;
      bit [5:0] key;
      bit [1:0] high_bits [2];
      bit [1:0] low_bits [2];
      for (int i = 0; i < 32; i++) slots.push_back(2 * i);
      for (int s = 0; s < STAGES; s++) begin
        for (int f = 0; f < 4; f++) begin
          pick = random.range(0, slots.size() - 1);
          offset[s][f] = 6'(slots[pick]);
          slots.delete(pick);
        end
      end
      for (int s = 0; s < STAGES; s++) begin
        for (int f = 4; f < FIELDS; f++) offset[s][f] = 6'(2 * random.range(0, 31));
        offset[s][FIELDS - 1] = 6'(2 * random.range(0, 30) + 1);
      end
      // keys share two top-bit pairs and two bottom-bit pairs, so the odd-offset field takes at most four values
      keys.delete();
      used = '0;
      high_bits[0] = 2'(random.next());
      high_bits[1] = high_bits[0] ^ 2'(random.range(1, 3));
      low_bits[0] = 2'(random.next());
      low_bits[1] = low_bits[0] ^ 2'(random.range(1, 3));
      while (keys.size() < key_count) begin
        key = {high_bits[random.range(0, 1)], 2'(random.next()), low_bits[random.range(0, 1)]};
        if (!used[key]) begin
          used[key] = 1;
          keys.push_back(key);
        end
      end
    endfunction

    // Values a field can take. The last field of every stage sits on an odd offset, across two slots: it
    // reads the top two bits of one key, two zero bits and the low two bits of the next slot's key.
    function void field_values(int s, int f, ref int values [$]);
      bit [63:0] seen;
      bit [5:0] v;
      values.delete();
      if (offset[s][f][0] == 1'b0) begin
        foreach (keys[i]) values.push_back(int'(keys[i]));
        return;
      end
      seen = '0;
      foreach (keys[i]) begin
        foreach (keys[j]) begin
          v = {keys[j][1:0], 2'b00, keys[i][5:4]};
          if (!seen[v]) values.push_back(int'(v));
          seen[v] = 1;
        end
      end
    endfunction

    function void refresh(int s);
      active_list[s].delete();
      for (int i = 0; i < 256; i++) if (active[s][i]) active_list[s].push_back(i);
    endfunction

    // exact rules unless ternary_percent says otherwise
    function void make_rule(rng random, int s, int r, int ternary_percent, int reject_percent);
      active[s][r] = 1;
      for (int f = 0; f < 4; f++) begin
        value[s][r][f] = (f == 0) ? keys[random.range(1, keys.size() - 1)] : keys[random.range(0, keys.size() - 1)];
        care[s][r][f] = 6'h3f;
        if (f > 0 && random.chance(ternary_percent)) care[s][r][f] = 6'(random.next()) & 6'(random.next());
      end
      for (int f = 4; f < FIELDS; f++) begin
        int values [$];
        field_values(s, f, values);
        reject[s][r][f] = random.chance(reject_percent) ? values[random.range(0, values.size() - 1)] : -1;
      end
      refresh(s);
    endfunction

    function void drop_rule(int s, int r);
      active[s][r] = 0;
      refresh(s);
    endfunction

    function bit accepts(int s, int r, int f, int v);
      if (!active[s][r]) return 0;
      if (f == 0 && v == int'(keys[0])) return 0;
      if (f < 4) return ((6'(v) ^ value[s][r][f]) & care[s][r][f]) == 0;
      return reject[s][r][f] != v;
    endfunction

    function bit [255:0] word(int s, int f, int v);
      bit [255:0] result;
      result = '0;
      for (int i = 0; i < active_list[s].size(); i++) result[active_list[s][i]] = accepts(s, active_list[s][i], f, v);
      return result;
    endfunction

    // the rule a stage picks for a header, as the written tables will decide it
    function int winner(int s, bit [255:0] header);
      bit match;
      for (int i = 0; i < active_list[s].size(); i++) begin
        match = 1;
        for (int f = 0; f < FIELDS; f++)
          if (!accepts(s, active_list[s][i], f, int'(header[4 * int'(offset[s][f]) +: 6]))) match = 0;
        if (match) return active_list[s][i];
      end
      return -1;
    endfunction

    // a rule that no lower rule shadows for every header
    function bit hittable(rng random, int s, int r);
      int target [STAGES];
      for (int k = 0; k < STAGES; k++) target[k] = -2;
      target[s] = r;
      for (int tries = 0; tries < 40; tries++)
        if (winner(s, header_for(random, target, random.wide())) == r) return 1;
      return 0;
    endfunction

    // targets: rule index to hit, -1 for a miss, -2 for no preference
    function bit [255:0] header_for(rng random, int target [STAGES], bit [255:0] base);
      bit [255:0] header;
      bit [5:0] field_value;
      bit [5:0] choice;
      header = base;
      for (int slot = 0; slot < 32; slot++) header[8 * slot +: 8] = {2'b00, keys[random.range(1, keys.size() - 1)]};
      for (int s = 0; s < STAGES; s++) begin
        for (int f = 0; f < 4; f++) begin
          if (target[s] >= 0) begin
            field_value = value[s][target[s]][f];
            for (int tries = 0; tries < 8; tries++) begin
              choice = keys[random.range(0, keys.size() - 1)];
              if (((choice ^ value[s][target[s]][f]) & care[s][target[s]][f]) == 0 && !(f == 0 && choice == keys[0]))
                field_value = choice;
            end
            header[4 * int'(offset[s][f]) +: 6] = field_value;
          end else if (target[s] == -1 && f == 0) begin
            header[4 * int'(offset[s][f]) +: 6] = keys[0];
          end
        end
      end
      return header;
    endfunction
  endclass

endpackage
